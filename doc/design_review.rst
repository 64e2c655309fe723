Design review
=============

The plan was read against the requirements by reviewers with no part in it. Each finding below came with a concrete failing
case, was checked, and changed the plan. The last column names the test or run that shows the fix holds. The second table
holds four further cases found by a later reading of the plan, and the third the review of release 1.1's carrier tag.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - About 237 samples arrive during an eight-lane occasion. With one ``ld_`` word a cycle and one bank written per slot,
       the slots cost about 237 extra cycles (474 at four lanes), plus the head words and the drain.
     - high
     - Each bank has a one-word pending register filled over ``ld_`` at any time. A slot every 1,024 cycles lets every bank
       write its pending word at once. Four consecutive samples fall in four banks, so nothing overflows at 3.84 Msps.
       Group 0's head words are read in a fixed start-up phase.
     - Bench run ``workload`` (``occasion_cycles``, ``report_latency_cycles`` against the locked goals); bench run ``ring``
       (a sample offered every cycle during an occasion, the ring read back by probes, ``s_axis_tready`` checked)
   * - R2
     - At four lanes a pass makes one entry, and entries (k,0) and (k,1) share a 64-bit word. Writing the word without reading
       it first loses the neighbour, so every even delay held only later occasions.
     - high
     - Every partial-sum update is a read-modify-write that keeps the other half. The first occasion adds to zero.
     - Partition unit bench at ``LANES`` = 4, 8 and 16 with two occasions against the reference model, in CI
   * - R3
     - The host rewrites candidate 5 during occasion 2. Groups correlate against a mix of old and new chips and a false
       detection can be reported without any flag.
     - high
     - A detector enable. Settings and replica writes are accepted only while disabled and idle, otherwise ``pslverr``.
       Enabling commits all settings as one bundle.
     - Bench run ``lockout``: replica words and every setting written mid-accumulation, ``pslverr`` expected, report
       unchanged
   * - R4
     - ``rst_core_n`` low for three cycles during a replica write. The ``pclk`` side misses it, keeps showing old settings,
       and later accumulations run on reset values.
     - high
     - ``rst_core_n`` lasts at least 48 ns. The core's reset state is synchronized into ``pclk``, accesses that need the
       core get ``pslverr`` meanwhile, and the detector stays disabled until software enables it again.
     - Bench runs ``resets`` (each reset alone mid-traffic at minimum length, both together, an access in the first cycle
       after each), ``reset_sweep`` (every cycle of a handshake) and ``reset_random`` (random start)
   * - R5
     - A report-buffer count behind a clock gate that opens only on push or pop stays unknown through reset, so
       ``m_axis_tvalid`` is unknown in a four-state simulation.
     - high
     - Every clock gate is open while its domain is in reset.
     - Four-state reset check (no control output unknown after reset); bench runs ``resets`` and ``reset_random`` (core
       reset mid-occasion)
   * - R6
     - A window flag 200 samples after the previous one, or ``m_axis_tready`` low across two reports. The plan said nothing
       about either.
     - medium
     - A flag is accepted only when no window is collecting or waiting; others are counted. A report that finds the buffer
       occupied is dropped with a sticky overflow bit, and the sequencer never stalls.
     - Bench run ``lockout`` (flag inside a collecting window) and ``overflow`` (``m_axis_tready`` held low across two
       reports)
   * - R7
     - A probe from partition 2 to bank 5 during an occasion meets bank 5's normal reader. Started from APB, its start moves
       by a ``clk_core`` cycle with the clock phase, so equal pairs measure differently.
     - high
     - Probe beats on ``s_axis_tuser[1]``, accepted only in probe mode with the detector disabled and idle, never stored in
       the ring, answered on ``m_axis`` after a fixed ingress and egress.
     - Bench run ``probe`` over all 64 pairs on RTL and netlists (``xbar_latency_min_cycles``, ``xbar_latency_max_cycles``,
       ``xbar_pairs`` against the locked goals)
   * - R8
     - The spine centre also carries ``ld_``, ``pk_``, ``seq_``, ``cfg_`` and scan, about 1,355 wires needing 72 to 88 um,
       where a 2:1 outline with 104 um partitions left 50 um.
     - high
     - ``pk_`` narrowed to 32 bits read serially, scan and APB moved to the south channels, the spine estimated at 70 to
       80 um with partitions of about 128 by 98 um, settled at the first global route.
     - Top global route with no overflow and the congestion map at the spine centre, in the run record
   * - R9
     - 3,300 to 6,000 flops a partition and 1,700 crossbar flops need about 60 chains of 500, so one chain per domain and
       partition group cannot hold them, and about 250 scan pins would reach the SoC.
     - medium
     - Chain ``i`` of all eight partitions shares one ``scan_in``, every partition chain has its own ``scan_out``, and the
       top has its own chains per domain.
     - Scan shift simulation through every chain; the floorplan and scan check in CI (chains of at most 500)
   * - R10
     - A read crosses between a partition and the centre four times and all 64 pairs must match, so one repeater stage costs
       four cycles and gives 12.
     - high
     - No repeater fallback. Each crossing closes in one cycle at the farthest partition; if one misses, a centre register
       moves and the total stays at eight.
     - Placed and flat timing of the crossings from ``u_corr0`` and ``u_corr3`` to the centre, in the run records
   * - R11
     - With the report output registered, ``m_axis_tready`` must reach 66 register enables within about 411 ps after its
       500 ps input delay.
     - medium
     - The report's output stage sits at the east pins with its own buffer tree, and the path is budgeted.
     - Placed timing of the ``m_axis_tready`` paths in the first top run record
   * - R12
     - The plan left 870 ps a stage, which removes only the data OCV.
     - low
     - About 750 ps a stage after clock-to-output, setup, uncertainty and OCV on data and the unshared clock.
     - Placed timing at the slow corner within about 5% of the period

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - OCCASIONS is 4 and the detector is disabled after the first occasion. Flags were ignored while disabled, so the other
       three windows were never taken, no report left and the detector never became idle, so every later settings write
       failed.
     - high
     - While disabled, flags are still accepted until the running accumulation has all its windows. Enabling again before
       idle is refused with ``pslverr``.
     - Bench run ``lockout``: OCCASIONS 4, disabled after the first occasion, report and idle expected, early enable
       refused
   * - S2
     - The report output may use 411 ps from clock pin to data pin, but the clock's insertion delay to the east end is about
       450 ps before any partition tree, and the sample inputs need hold delay equal to the whole insertion. Ideal clocks
       hide both.
     - high
     - Port budgets count from the mean clock arrival at the port registers (the sign-off's rule), so the neighbour blocks'
       clocks are matched to this block's insertion delay at each corner. That is a requirement on integration, stated in
       the integration notes with the measured insertion delay per corner.
     - Port timing with propagated clocks at both corners in sign-off; insertion delay per corner in the run records
   * - S3
     - The detector is enabled between two occasions and only ``preset_n`` is asserted. The enable bit clears, but the core
       runs on with its old settings while software loads new replicas, and a wrong report leaves.
     - high
     - ``preset_n`` is synchronized into ``clk_core`` and resets the core as well, which abandons the accumulation. Core
       accesses are refused until the core confirms that it runs again.
     - Bench run ``resets``: register reset between two occasions, no report, core disabled, first access after the reset
       refused
   * - S4
     - A partition sums 64 entries of 32 bits, which needs 38 bits. Read out in one 32-bit word, entries averaging 2^27
       give a sum of 2^33 whose low 32 bits are 0, so every candidate passes the threshold on noise.
     - high
     - The 38-bit partition sum goes over ``pk_`` with its upper six bits in the delay word, and the merge keeps 41 bits.
     - Bench run ``saturate``: every entry saturated, the 41-bit sums and the threshold result checked against the model

Release 1.1 review
------------------

The carrier tag's plan (the interface, the specification's section Release 1.1, the integration notes and the RTL
patch) was read against the change's requirements by a reviewer with no part in it, who worked the cases through the
patched RTL in simulation beside release 1.0. No fault was found in the RTL. The CARRIER crossing under the settings
handshake, writes during and after either reset, a commit while a report waits for the consumer, probe responses, the
register map and ``pslverr``, and the timing of every beat and APB completion came out as specified, and the only
differences from release 1.0 were header bits 23:16 and the accesses to 0x028. The five findings were in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The SoC keeps release 1.0's scan patterns with release 1.1's netlist. The notes did not say whether the 32 new
       flops were in the chains, so the patterns would unload shifted data or the tag path would go untested.
     - medium
     - The integration notes, section Scan, give the new chain lengths and ask for patterns from 1.1's netlist.
     - ``make scan-shift-eco`` (110 chains, 48,571 flops)
   * - T2
     - The table of replaced and kept views left out the SDC files, the timing reports and the folder's README, and did
       not say whether the constraints cover the new path from CARRIER into the core.
     - medium
     - Every hand-off file is in the table. The SDC files are written again from the same constraints, and the new
       path is bounded like the other settings.
     - ``make handoff-eco`` and its comparison with 1.0's views; sign-off checks ``crossings`` and ``constrained``
       (eco-s1)
   * - T3
     - The integration notes gave only release 1.0's runs, so the clock reference, hold slack and power of 1.1 were
       not known.
     - low
     - The notes name eco-r1 and eco-s1 and give 1.1's figures.
     - eco-s1, ``make own-checks-eco``
   * - T4
     - The specification's report buffer header and its synthesis figures still read as release 1.0.
     - low
     - The header lists the TAG, and the synthesis figures are marked as release 1.0's.
     - none needed
   * - T5
     - Software gives one copy TAG 0, which is also CARRIER's reset value. After ``preset_n`` the other copy is enabled
       again without CARRIER being written, and its reports read as the first copy's.
     - low
     - The integration notes keep TAG 0 for neither copy, so that the L1 controller can refuse it.
     - bench run ``resets`` (a report after ``preset_n`` carries TAG 0)
