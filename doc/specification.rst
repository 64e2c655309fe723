Hinsdale-RIM specification
==========================

Hinsdale-RIM detects remote interference in a TDD base station. It searches a window of four-antenna baseband samples for up
to eight programmable Gold-sequence reference signals at 512 delay hypotheses, sums the correlation power over the antennas
and over several occasions, and reports each candidate's peak against its mean. The SoC carries two of these blocks, one per
carrier. We build it in ASAP7 at 1.0625 GHz as a shared top ``rim_top`` and eight copies of one hardened correlator partition
``rim_corr``, with all 24 SRAMs inside the partitions.

What is seen at the ports (formats, registers, fixed latencies, reset effects and the outcome of every conflict) is in the
Hinsdale-RIM interface document. This document is the plan behind it: the data flow and schedule, the partition and top
pipelines, clocking, floorplan, power and scan, and the budgets they rest on.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``clk_core``
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF. Uncertainty 30 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns, asynchronous to ``clk_core``
   * - Modes
     - ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at 10 ns
   * - Scan
     - full scan, chains of at most 500 flops, clock gating throughout
   * - Port delays
     - ``s_axis_`` 400 ps in and out, ``m_axis_`` 500 ps in and out, APB 4 ns each way
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
   * - Partition utilization
     - 50%, which sets the partition outline at RTL freeze
   * - Channels
     - plain channels between partitions at most 12 um wide
   * - Layers
     - partitions M1 to M6, top M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail in all, shared as 1% inside a partition and 2% at the top
   * - Occasion
     - 524,288 / ``LANES`` MAC cycles (65,536 at eight lanes, 61.7 us), inside one 500 us slot
   * - Report
     - a fixed number of cycles after the window's last sample, at most the occasion time plus 1,000 cycles
   * - Crossbar read
     - at most 9 cycles, identical for all 64 requester-bank pairs

Sizing
------

The sizing parameter is ``LANES``, the lanes per partition, set in ``rim_pkg`` and never overridden at an instance. We plan
eight lanes (four antennas by two adjacent delays). Four and sixteen are allowed, and the occasion time scales inversely. The
estimate is about 23,000 cells per partition and 14,000 in the top's own logic. The counts of the first synthesis are in the
run table.

Data flow
---------

Samples arrive on ``s_axis`` at 3.84 Msps, one 96-bit word per sample, and the ring writer stores them in a ring of 2,048
samples spread over eight banks of 256 words, one bank in each partition. Sample ``i`` goes to bank ``(i + i/64) mod 8`` at
address ``(i/8) mod 256``. Partition ``p`` searches delays ``64p`` to ``64p + 63`` and always reads sample
``base + 64p + n``, so its bank is ``(b0 + p) mod 8`` for a common ``b0``. In every cycle the eight partitions therefore
read eight different banks, the crossbar carries a rotation, and no arbitration is needed in normal operation.

For example, with ``W`` = 100 and ``n`` = 0, partition 0 reads sample 100 (bank ``(100 + 1) mod 8`` = 5, address 12) and
partition 3 reads sample 292 (bank ``(292 + 4) mod 8`` = 0, address 36).

A pass is one candidate ``k`` over ``D = LANES/4`` adjacent delays for 256 samples. Each lane is one antenna at one delay and
does one complex multiply-accumulate per cycle: a 12-bit sample times the conjugate of a 4-bit chip, into 25-bit
accumulators. The conjugate is formed in 5 bits, since negating a chip of -8 in 4 bits gives -8 again. Passes run delay
group outer and candidate inner, so the eight passes of a group read the same words. The ``D-1`` head words of a group are
captured while the previous group streams, and group 0's are read in a fixed start-up phase, so every pass takes exactly 256
cycles. One occasion is 8 x 64 x 4 x 256 / ``LANES`` = 524,288 / ``LANES`` MAC cycles at eight candidates.

At the end of a pass the accumulators move to holding registers. A shared pipelined magnitude unit squares them, sums the
four antennas (the exact power needs 50 bits), shifts the sum right by the SCALE setting and saturates it to 32 bits. The
result is added with saturation to the partial sum of entry ``(k, delay)``, held in word ``(64k + delay)/2`` of the 256x64
partial-sum SRAM (even delay in the low half). That SRAM has no write mask, so every update is a read-modify-write that keeps
the other half, and the first occasion of an accumulation adds to zero instead of the stored value. During the last
occasion a local search keeps each candidate's peak, the lowest delay that reaches it, and the 38-bit sum of its 64 entries.

After the last occasion the top reads the eight partitions' results over ``pk_`` (three 32-bit words a candidate, the sum's
upper six bits in the delay word), merges them (the lowest delay wins a tie), keeps a 41-bit sum over 512 delays, applies the
threshold test and sends the report.

Write slots
-----------

The banks are single-port, so the ring writer needs bank cycles while the partitions read. Every sample goes over the
``ld_`` bus to a one-word pending register beside its bank at any time. A bank writes its pending word in any cycle in which
no read reaches it. During an occasion the reads leave such a cycle only at a write slot: the sequencer raises ``seq_hold``
once every 1,024 cycles, every partition skips one request, and every bank with a pending word writes it three cycles later.
At 3.84 Msps at most four samples arrive between slots, and four consecutive samples always fall in four different banks, so
the pending registers never overflow. A faster stream is held off with ``s_axis_tready``, which follows a copy of the
pending registers kept at the ring writer. Because the slots are fixed, the occasion's length and the report latency do not
depend on the arrival pattern.

At most eight samples a slot can be stored during an occasion (520 over the longest one), fewer than the 767 of a window, so
a window that starts during an occasion can never complete before that occasion ends.

Crossbar and the 9-cycle read
-----------------------------

Every read takes the same path, the local bank included. Counting rising edges from the requester's request register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request (``xrq_``)
     - requester partition, at its port
   * - 1
     - request in
     - top, crossbar centre
   * - 2
     - bank select out
     - top, crossbar centre
   * - 3
     - bank request (``xbq_``)
     - bank partition, at its port
   * - 4
     - SRAM read (218 ps nominal, derated)
     - bank partition
   * - 5
     - bank data (``xbd_``)
     - bank partition, at its port
   * - 6
     - data in
     - top, crossbar centre
   * - 7
     - data out
     - top, crossbar centre
   * - 8
     - read data (``xrd_``)
     - requester partition, at its port

That is eight edges, one under the bound, for every pair. Each crossing between a partition port and the centre must close
in one cycle at the farthest partition, about 275 um of wire. A repeater stage cannot be added to one crossing alone, since a
read makes four crossings and all pairs must match. If a crossing misses, a centre register moves and the total stays at
eight.

Timing budget
-------------

At the slow corner a stage of 941 ps loses 30 ps of uncertainty, about 55 ps of clock-to-output and 20 ps of setup, and 5%
OCV on the data and on the unshared part of the clock (about 50 ps together). That leaves about 750 ps of logic and wire a
stage. A crossing between the centre and the farthest partition needs about 360 ps of it for 275 um of buffered wire on M4
and M5.

The partition's ports are registered on both sides, so its budget is a share of one stage: we give the partition 190 ps from
the mean clock arrival to an output pin and 190 ps from an input pin to its port register (input and output delays of
751 ps), and the top the rest of the cycle for the wire to the centre. These budgets are in the partition's sign-off
configuration and are rebalanced once from flat timing.

The lane's 12-bit by 5-bit complex multiply and 25-bit accumulate are split over two stages, and the replica fan-out gets its
own register stages. The sample inputs (400 ps outside) and the report outputs (500 ps outside) are registered at the port
with nothing in front of them. ``m_axis_tready`` must reach the enables of the 66 report output registers within about
410 ps, so the report's output stage sits at the east pins with its own buffer tree. Logic is mapped to LVT first and to
SLVT only where a path needs it, under the 35% cap. Hold is checked at FF with 8 ps of uncertainty, and the SRAM pins need
about 50 ps of hold at every corner.

Clocks and resets
-----------------

``clk_core`` is the only clock inside a partition. It enters at the south edge, rises through the centre channel of the south
row to the spine centre, and runs along the spine as a balanced trunk to the eight partition clock pins and the top's leaf
clusters. The trunk is balanced to the partitions' own insertion delay from their timing views, so that the crossbar registers
at the centre and the partitions' port registers see the same edge within the port-skew limit. SRAM clock pins hang on the
register tree. ``pclk`` is a small local tree at the APB block.

Port budgets count from the mean clock arrival at the port registers. The neighbouring blocks must therefore see a clock
matched to this block's insertion delay at each corner; the integration notes give the figures.

Both resets are asynchronous at the ports and synchronized per domain with two plain flops, since ASAP7's scan flops have no
asynchronous reset and every register uses a synchronous reset or none. ``preset_n`` is also synchronized into ``clk_core``
and joins the core reset, so a register reset alone cannot leave the core running on settings that the registers no longer
show. The partitions' ``rst_n`` comes from a register after the core reset synchronizer, so each partition is single-clock and
fully synchronous. Every clock gate is open while its domain is in reset, so gated registers reset too. Datapath registers
(lanes, crossbar words, SRAM paths) are not reset.

Each reset must be low for at least 48 ns with both clocks running. The core's reset state crosses to ``pclk`` through a
two-flop synchronizer and must be seen there; four ``pclk`` periods (40 ns) cover the synchronizer and its phase, and eight
``clk_core`` periods (7.5 ns) cover the core's own synchronizer and the register that drives ``rst_n``.

Floorplan
---------

The block is a 2:1 rectangle, wide east-west, since the front end sits west and the L1 controller east. Four partitions form
a north row in R0 and four a south row in MX, so every partition's port edge faces a horizontal spine between the rows. The
spine holds all top logic: the ring writer at the west end next to the sample pins, the crossbar and sequencer at the centre,
the peak merge and report at the east end next to the report pins, and the APB block at the centre of its south side. APB,
scan, clock and reset pins sit on the south edge, and their wires rise through the channels of the south row. Channels between
partitions in a row are plain and at most 12 um wide.

The spine's height is set by routing, not by cell area. About 850 crossbar wires cross its centre line from each side, plus
the ``ld_`` bus (about 110), the four ``pk_`` buses of one half (132) and ``seq_`` and ``cfg_``: 1,100 to 1,350 wires on the
horizontal layers M2, M4 and M6 (pitches 36, 48 and 64 nm). A partition of area ``A`` at 50% utilization for 23,000 cells and
2,808 um2 of SRAM is about 12,500 um2. With a 12 um channel and a 2:1 outline, a partition of height ``h`` leaves a spine of
``2A/h + 18 - 2h``, so partitions of about 128 by 98 um give a spine of 70 to 80 um. The first placement and global route
settle the spine and the partition outline together, and the congestion at the spine's centre is the figure we watch.

Inside a partition (R0) the 256x128 bank stands at the east edge with its pins facing west, close to the port edge, because
it serves the crossbar. The replica and partial-sum SRAMs stack at the west edge in MY with their pins facing east. The lanes
fill the middle, and a strip of about 12 um along the port edge holds the port registers. All crossbar, load and control
ports sit on the south edge on M5, ordered so that the mirrored south row lines up with the top's buses, with the clock pin in
the middle of that edge.

Power
-----

Partitions use M1 to M6 and bring their power pins out on M6 straps. The top routes signals on M1 to M7, carries power straps
on M7 and builds its mesh on M8 and M9. The top is fed at bump source points on the M9 straps, at most 100 um apart for each
rail, rather than along whole straps, so that the analysis shows a real drop. The static drop is shared as 1% inside a
partition and 2% at the top, since the two add. SRAM power is taken as 4 mW per 256x128 and 2.5 mW per 256x64; figures that
rest on these abstract SRAM models are estimates.

Scan
----

Scan flops replace every register after the floorplan, and the chains are stitched by placement after a first global
placement. Each partition has ``CORR_SCAN_CHAINS`` chains of at most 500 flops. Because the partitions are identical, chain
``i`` of all eight shares one ``scan_in``, and every partition chain has its own ``scan_out``. The top has separate chains for
``clk_core`` and ``pclk``. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so a
chain inverts its data at every flop.
