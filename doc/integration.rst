Integration notes
=================

Hinsdale-RIM reaches the SoC as one hardened block, ``rim_top``, with its eight ``rim_corr`` partitions merged into its
layout. The SoC carries two copies, one per carrier. Ports, registers and programming are given in the Hinsdale-RIM
interface document, and this note adds what the SoC must provide around the block and what it can rely on. The figures
come from the layouts of runs corr-r4 (partition) and top-r6 (top) and from their sign-off runs corr-s5 and top-s4.

Releases
--------

Release 2.3 is the one release to integrate, for both grades. A SoC that runs ``clk_core`` at 1.2 GHz (833 ps) and
one that runs it at 1.0625 GHz (941 ps) take the same views, which ``make GRADE=1200lp CORR_VIEW=routed
handoff-grade`` writes to ``build/g1200lp/handoff/rim_top``. The block is signed off at both periods, and the hand-off
holds the functional constraints of each (section Release 2.3). Releases 1.0 to 2.2 are withdrawn and must not be
integrated. Each of them can return STATUS.CORE_RESET together with the fields from before a core reset, and releases
1.0 to 2.1 also set STATUS.CONFLICT on a probe of one requester and let the status snapshot change in a core reset.

The sections below describe release 1.0's block and then what each later release changed. Release 2.3 carries every
change up to it, so where a section and a later one differ, the later one holds.

Outline and pins
----------------

The block is 554.31 x 277.02 um (153,555 um2), a 2:1 rectangle that is wide east-west, and the top's sign-off holds it
to at most 153,556 um2. Each partition inside is 129.22 x 100.17 um. The block routes signals on M1 to M7, and M8 and
M9 carry its supply mesh. Its signal pins sit on three edges, with the sample stream facing the front end in the west
and the report stream facing the L1 controller in the east.

.. list-table::
   :header-rows: 1
   :widths: 12 64 10 14

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 100
     - M4
   * - south
     - ``clk_core``, ``pclk``, ``rst_core_n``, ``preset_n``, ``apb_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 222
     - M3, M5
   * - east
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 67
     - M4
   * - north
     - none
     - 0
     -

The position, layer and direction of every pin are in the pin-order files of the hand-off, ``rim_top_pins.csv`` for
the block and ``rim_corr_pins.csv`` for a partition (all 415 of its pins on M5 along its south edge). Both list the
pins edge by edge (west, south, east, north), each edge from its low end.

Clocks
------

``clk_core`` runs at 1.0625 GHz (941 ps) or, in the faster grade, at 1.2 GHz (833 ps), and ``pclk`` at 100 MHz. The
two are asynchronous. The APB ports belong to
``pclk`` and every other data port to ``clk_core``. The block's port budgets count from the mean clock arrival at its
port registers, not from its clock pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, in and out
   * - ``s_axis_*``
     - ``clk_core``
     - 400 ps
   * - ``m_axis_*``
     - ``clk_core``
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns

The neighbours' registers on these interfaces must therefore see their clock with the same insertion delay as the
block's port registers at each corner. This reference is the mean clock arrival at the port registers in sign-off run
top-s4, over 171 ``clk_core`` and 79 ``pclk`` registers in functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` (ps)
     - ``pclk`` (ps)
   * - SS
     - 357.4
     - 191.8
   * - TT
     - 268.4
     - 139.5
   * - FF
     - 218.8
     - 110.1

The sign-off holds every ``clk_core`` port register within 47.05 ps of that mean (5% of the period) and every ``pclk``
port register within 500 ps. In top-s4 the farthest ``clk_core`` port register was 7.4 ps from the mean. A neighbour
clocked from an earlier point of the SoC's tree must take the difference out of its own budget. The hand-off Liberty
models carry the block's insertion delay in their clock paths and clocked arcs, so a timer that uses them sees the same
reference.

Inside the block the ``clk_core`` trunk is balanced to the partitions' own insertion delay, which is 185.1, 135.7 and
108.0 ps at a partition's port registers at SS, TT and FF (corr-s5). Integration needs only the block's figures above.

Resets
------

``rst_core_n`` and ``preset_n`` are asynchronous and active low, and each is synchronized inside in every domain that it
resets. Both clocks must run while a reset is asserted, and each reset must stay low for at least 48 ns (four ``pclk``
and eight ``clk_core`` periods) so that every synchronizer and handshake sees it.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Resets
     - Keeps
   * - ``rst_core_n``
     - the core and the eight partitions: the detector is disabled, any accumulation, window, probe or report is
       abandoned, and the ring index, sticky bits, IGNORED and the report sequence number return to 0
     - the ring, replica and partial-sum memories and all settings
   * - ``preset_n``
     - the registers, to their reset values, and the core as ``rst_core_n`` does
     - the memories

``s_axis_tready`` and ``m_axis_tvalid`` fall at the fifth ``clk_core`` edge after either reset falls at the latest, and
stay low until the core leaves reset. ``apb_pready`` is low from the fourth ``pclk`` edge after ``preset_n`` falls until
at least three ``pclk`` cycles after it rises. STATUS.CORE_RESET reads 1 until the core is confirmed running, and an
access that needs the core and starts within two ``pclk`` cycles after either reset rises completes with ``pslverr``.
After either reset the detector stays disabled until software enables it again.

Scan
----

Scan is full and muxed. Shift runs with ``scan_en`` at 1 and both clocks at 10 ns, and the shift constraints give every
port 4 ns outside the block. ``scan_en`` must be 0 in functional operation. ASAP7's scan flop (SDFH) has only an
inverted output, so a chain inverts its data once at every flop, and the pattern generator must count that.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Chains
     - ``scan_in``
     - ``scan_out``
     - Flops per chain
   * - partition, 12 in each copy
     - 0 to 11, chain ``i`` shared by all eight copies
     - ``12p + i`` for chain ``i`` of partition ``p`` (0 to 95)
     - 442, and 439 in chain 11
   * - top, 13 on ``clk_core``
     - 12 to 24
     - 96 to 108
     - 453, and 452 in the chain to ``scan_out`` 108
   * - top, 1 on ``pclk``
     - 25
     - 109
     - 243

That makes 110 chains with 48,539 flops in the block, with the lengths of runs corr-r4 and top-r6. Because the eight
copies of a partition chain share their ``scan_in``, they load the same pattern and unload it on eight separate
``scan_out`` pins.

Release 1.1's 32 new flops are scan flops in chains of their own clock (run eco-r1). The ``pclk`` chain grows from 243
to 251 flops, and the ``clk_core`` chains to ``scan_out`` 100, 102 and 105 from 453 to 461, which makes 48,571 flops in
the block. Patterns must be generated again from release 1.1's netlist.

The chains are stitched by placement before the clock tree is built. Once the tree exists, every chain is walked again
leaf by leaf of the tree, keeping its flops and its length, so that fewer hops cross between leaves and need hold
buffers. The order of the flops within a chain is therefore the one in the hand-off netlist (``rim_top.v``), not the one
of the placement's stitch, and patterns must be generated from the netlist.

Supply
------

The block has one supply, VDD and VSS. Its supply pins are its M9 straps, 2 um wide and 10 um apart for each rail over
the whole die, with VDD and VSS interleaved 5 um apart, and the SoC feeds them from above. The static drop in the next
section was analysed with ideal supplies at the feed points that the top's sign-off configuration gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Feed plan of top-s4
   * - Bump pad
     - 12 um, centred between two M9 straps of its rail
   * - East-west pitch
     - 40 um for each rail, each VSS pad 15 um east of a VDD pad
   * - Rows
     - four, 69.3 um apart (centres at y = 34.6, 103.9, 173.1 and 242.4 um)
   * - Pads in a row
     - 14 for VDD (the first at x = 13.8 um) and 13 for VSS (the first at x = 28.8 um)
   * - Feed points
     - three, 6 um apart, along each of the two straps under a pad, which gives 336 for VDD and 312 for VSS

The SoC's bump plan must feed the M9 straps at least this densely, or the drop must be analysed again on its plan.

Power and drop
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Partition (spare-corr-s1)
     - Top (spare-top-s1)
     - Sum
     - Limit
   * - Power at TT, workload, each SRAM once
     - 24.02 mW each
     - 205.77 mW for the block
     -
     -
   * - Power as the sign-off gives it
     - 33.04 mW each
     - 277.97 mW for the block
     -
     -
   * - Static drop, VDD
     - 0.35% (2.42 mV)
     - 1.23% (8.6 mV)
     - 1.57%
     - 1% in a partition, 2% at the top, 3% in all
   * - Static drop, VSS
     - 0.30% (2.12 mV)
     - 1.37% (9.6 mV)
     - 1.67%
     - 1% in a partition, 2% at the top, 3% in all

The block's power is that of the bench run ``workload`` at TT, with each of the eight partitions counted at the power
of its own workload run. The activity comes from a simulation without cell delays, so glitch power is left out. The
figure to plan with is the first row. The sign-off adds the specification's figure for each SRAM (4 mW for a 256x128,
2.5 mW for a 256x64) to the power that the SRAM's abstract Liberty view gives it, about 3 mW each, mostly internal
power at its clock pin, so it counts every SRAM twice: 18.03 mW of SRAM power in a partition for the 9.0 mW specified.
The sign-off's per-instance report of a partition (spare-corr-s1) gives the three SRAMs 9.03 mW of their own: 8.57 mW
internal (2.86 mW each, whatever the size), 0.39 mW leakage and 0.07 mW for the read-data nets that they drive. The
other 9.0 mW is the specification's figure added on top.
``make power-classes`` reads the sign-off's per-instance power report, reproduces its figures to 1 nW, and counts each
SRAM once at the specification's figure. The drop was judged at the sign-off's higher power, which is conservative.

.. list-table:: Power by class at TT, each SRAM once (release 1.2 from spare-corr-s1 and spare-top-s1, release 1.1 from corr-s6 and eco-s2)
   :header-rows: 1

   * - Class
     - Partition
     - Top's own logic, 1.2
     - Block, 1.2
     - Block, 1.1
   * - SRAMs, at the specification's figure
     - 9.00 mW
     - 0
     - 72.00 mW
     - 72.00 mW
   * - Clock network (tree buffers, clock gates, clock nets)
     - 2.47 mW
     - 2.65 mW
     - 22.42 mW
     - 22.42 mW
   * - Flops
     - 6.78 mW
     - 5.70 mW
     - 59.91 mW
     - 59.91 mW
   * - Hold buffers
     - 0.35 mW
     - 0.03 mW
     - 2.82 mW
     - 2.82 mW
   * - Other logic
     - 5.42 mW
     - 5.23 mW
     - 48.61 mW
     - 48.61 mW
   * - Spare cells (leakage only)
     - under 0.01 mW
     - under 0.01 mW
     - under 0.01 mW
     - none
   * - Total
     - 24.02 mW
     - 13.62 mW
     - 205.77 mW
     - 205.76 mW

The partition's figures are the same in both releases to 0.01 mW. Release 1.0 gives 205.74 mW for the block (corr-s6
and top-s5). The partition's drop is measured from its own M6 supply pins and the
top's from the feed points above, and the two add. Power and drop rest on the abstract SRAM models and are estimates
until the SRAMs are characterized.

Two copies in one SoC
---------------------

Each copy is complete in itself, with its own clocks, resets, APB port, streams, scan ports and supply feed. The block
has no parameter, strap or identity input (each partition's ``part_id`` is tied inside), and nothing is shared between
the copies, so the second carrier needs only a second instance of the same views. Both copies read the same ID
(0x5249_4D01 in release 1.0, 0x5249_4D02 in release 1.1), so software tells them apart by their APB base addresses.

From release 1.1 software also gives each copy its own TAG in the CARRIER register before it enables the copy, for
example 0x01 for the first carrier and 0x02 for the second. TAG 0 is CARRIER's reset value, so it should be given to
neither copy, and the L1 controller can then refuse a report with TAG 0 as coming from a copy that was not programmed. Every report then carries its copy's TAG in bits 23:16 of
its first beat, and the L1 controller, which receives the reports of both copies, checks each one against the carrier
it expects. CARRIER reads 0 after a register reset, so software writes it again after every ``preset_n``, as it does
the other settings. Nothing changes at the block's ports for this, because the TAG is programmed over APB.

Hand-off views
--------------

``make handoff`` writes these views to ``build/handoff/rim_top``, with a README that names the layout and sign-off runs,
the commit and the check that each view passed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rim_top.gds``
     - layout of the block with the eight partitions and the kit's cells merged in. The SRAM cells
       (``fakeram_256x128``, ``fakeram_256x64``) are empty and take the SoC's SRAM layout.
   * - ``rim_corr.gds``
     - layout of one partition, merged the same way, for checks of a single ``rim_corr``
   * - ``rim_top.lef``
     - abstract with the signal pins, the VDD and VSS straps on M9 and every layer obstructed over the block
   * - ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``
     - timing models of the functional mode
   * - ``rim_top.v``
     - hierarchical netlist, module ``rim_corr`` and then ``rim_top``, with the SRAMs as black boxes
   * - ``rim_top.spef``, ``rim_corr.spef``
     - parasitics of each level from one extraction corner, which serves SS, TT and FF. ``rim_corr.spef`` is read once
       for each of ``u_corr0`` to ``u_corr7`` with ``read_spef -path``.
   * - ``rim_top.sdc``, ``rim_top_shift.sdc``
     - constraints of the functional and shift modes as at sign-off
   * - ``rim_corr_budgets.csv``
     - the partition's port budgets for each mode and port group
   * - ``rim_top_pins.csv``, ``rim_corr_pins.csv``
     - pin order of both levels
   * - ``timing/``
     - flat timing report of both levels for each mode and corner (``timing_func_SS.rpt`` and so on), with a summary
       and the sign-off's figures

Shift mode has no Liberty model, so scan is timed with the netlist, both SPEF files and ``rim_top_shift.sdc``. The
models leave out the false paths to ``scan_out`` and the hold cuts between the two clocks, so they can be tighter than
the block. The SDC files set no clock latency and must be used with propagated clocks.

Release 1.1
-----------

Release 1.1 is an ECO on the routed top of release 1.0 that changes only the top's own logic. Integration replaces the
views that hold that logic and keeps the others, which equal those of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Views
     - Files
   * - replaced
     - ``rim_top.gds``, ``rim_top.v``, ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``, ``rim_top.spef``,
       the ``timing/`` reports and the folder's ``README.rst``
   * - written again, same constraints
     - ``rim_top.sdc``, ``rim_top_shift.sdc``, whose reference registers are found again in release 1.1's netlist. The
       new path from CARRIER into the core crosses from ``pclk`` to ``clk_core`` like the other settings and is bounded
       by the same maximum delay between the clocks.
   * - kept
     - ``rim_top.lef``, ``rim_top_pins.csv``, and the partition's views ``rim_corr.gds``, ``rim_corr.spef``,
       ``rim_corr_pins.csv`` and ``rim_corr_budgets.csv``

The outline, the pins and their order, the ports and the partitions do not change, so the SoC floorplan and its routing to
the block stay as they are. ``make handoff-eco`` writes release 1.1's views to ``build/eco/handoff/rim_top`` with the
same checks as release 1.0's, and fails unless each kept view equals release 1.0's byte for byte.

Release 1.1's figures are from its ECO layout eco-r1 and its sign-off run eco-s1. The clock reference is unchanged: the
5,002 port registers of the partitions and the centre have a mean insertion of 347.7, 260.3 and 211.7 ps at SS, TT and
FF, as in release 1.0. The top has +59.6 ps of setup and +5.4 ps of hold slack, draws 277.97 mW at TT in the workload
and drops 1.23% on VDD and 1.37% on VSS. Its synthesized logic is 18,877 cells, and 26,546 cells are placed.

Release 1.2
-----------

Release 1.2 adds clusters of spare cells to both levels for fixes in metal only, and changes no function, port, pin or
released cell. The partition holds 10 clusters (250 cells) and the top 19 (475 cells), each of the same 25 LVT cells
(four scan flops, a clock gate, inverters and buffers in two sizes, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2 and its own
tie cells). Every placed standard cell lies within 19.2 um of a spare in a partition and within 32.6 um at the top. The
spares are tied, off the clock tree and outside the scan chains, and carry dont_touch. The hand-off lists each one
(``rim_corr_spares.csv``, ``rim_top_spares.csv``: instance, cell, lower-left corner in um, orientation, cluster), and
``doc/images/rim_corr_spares.png`` and ``doc/images/rim_top_spares.png`` show where they are. A partition's spares
appear in each of ``u_corr0`` to ``u_corr7`` under the same names.

Because the partition's layout changed, integration now replaces the partition's views as well as the top's:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Views
     - Files
   * - replaced
     - ``rim_top.gds``, ``rim_corr.gds``, ``rim_top.v``, ``rim_top.spef``, ``rim_corr.spef``, ``rim_top_SS.lib``,
       ``rim_top_TT.lib``, ``rim_top_FF.lib``, the ``timing/`` reports and the folder's ``README.rst``
   * - written again, same constraints
     - ``rim_top.sdc``, ``rim_top_shift.sdc``
   * - new
     - ``rim_corr_spares.csv``, ``rim_top_spares.csv``
   * - kept
     - ``rim_top.lef``, ``rim_top_pins.csv``, ``rim_corr_pins.csv`` and ``rim_corr_budgets.csv``, equal to release
       1.0's byte for byte

``make handoff-spare`` writes release 1.2's views to ``build/spare/handoff/rim_top`` with the same checks as before, and
fails unless each kept view equals release 1.0's and the partition's LEF equals release 1.0's. Release 1.2's timing
is that of release 1.1 within 0.4 ps: +59.8 ps of setup and +5.4 ps of hold at the top (spare-top-s1), +4.8 ps and
+4.1 ps in a partition (spare-corr-s1), and +19.4 ps and +5.2 ps in flat timing of both levels (flat-8).

A fix after the masks starts from ``flow/rim_top/trial.tcl``, which made a trial change on a copy of release 1.2 in
metal only (see the Hinsdale-RIM specification, section Trial on release 1.2: STATUS.ERROR). It rewires the spares of
the cluster nearest the logic, hangs a used spare flop on a leaf of its clock and puts it into a chain of that clock,
and reroutes only the changed nets. A fix changes the chain list, and its own hand-off says so.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is a second grade of the block for SoCs that run ``clk_core`` at 1.2 GHz (833 ps). Its function, registers,
ID and the cycle at every port are release 1.1's (release 1.2's spare cells included), and ``pclk`` stays at 100 MHz.
Integration picks the grade by its clock. Its outline, LEF, pins and pin order are release 1.0's byte for byte, so it
drops into the same place in the SoC floorplan, and the block's port budgets (400, 500 and 4,000 ps outside) are the
same. Every other view is the grade's own, written by ``make GRADE=1200 CORR_VIEW=routed handoff-grade`` to
``build/g1200/handoff/rim_top``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Views
     - Files
   * - the grade's own
     - ``rim_top.gds``, ``rim_corr.gds``, ``rim_top.v``, ``rim_top.spef``, ``rim_corr.spef``, ``rim_top_SS.lib``,
       ``rim_top_TT.lib``, ``rim_top_FF.lib``, ``rim_top.sdc`` and ``rim_top_shift.sdc`` (``clk_core`` at 833 ps),
       ``rim_corr_budgets.csv`` (the grade's partition budgets), the ``timing/`` reports, ``rim_corr_spares.csv``,
       ``rim_top_spares.csv`` and the folder's ``README.rst``
   * - equal to release 1.0's
     - ``rim_top.lef``, ``rim_top_pins.csv``, ``rim_corr_pins.csv``, and the partition's LEF inside the block

The clock reference of the grade is the mean clock arrival at the block's port registers in its sign-off run
g1200-top-s1: ``clk_core`` 361.7, 269.8 and 218.3 ps and ``pclk`` 184.2, 135.8 and 108.7 ps at SS, TT and FF. The
sign-off holds each ``clk_core`` port register within 41.65 ps of that mean (5% of 833 ps), and the farthest was
11.9 ps from it. Inside the block a partition's port registers see 187.7, 138.0 and 110.0 ps (g1200-corr-s1).

The grade's static drop is 0.47% VDD and 0.34% VSS in a partition and 1.37% and 1.53% at the top, 1.85% and 1.87%
summed, at the sign-off's power (g1200-corr-s1, g1200-top-s1).

At TT in the workload, with each SRAM counted once at the specification's figure, the grade draws 230.27 mW in the
block and 26.79 mW in a partition (release 1.2: 205.77 mW and 24.02 mW), by class in the hand-off's ``power/`` folder
and in the release note of 2.0. The sign-off gives 311.43 mW and 36.94 mW, since it counts each SRAM twice.

Both grades keep the spare clusters of release 1.2's plan, placed by the grade's own flow: 10 clusters of 25 cells in
each partition and 20 at the top, with every placed cell within 26.7 um of a spare's logic cell in a partition and
32.5 um at the top. The hand-off lists them as for release 1.2. The scan chains are the grade's own (12 of at most 442 flops
in a partition, and at the top 13 ``clk_core`` chains of at most 455 and a ``pclk`` chain of 251, 110 block chains with
48,571 flops in all), so a tester program of release 1.1 or 1.2 must be generated again.

Release 2.1: the 1.2 GHz grade with its power recovered
-------------------------------------------------------

Release 2.1 has release 2.0's function, registers, ID, ports, cycle at every port, clock, outline, LEF, pins and pin
order, and the same block port budgets, so integration picks 2.0 or 2.1 by power alone. ``make GRADE=1200lp
CORR_VIEW=routed handoff-grade`` writes its views to ``build/g1200lp/handoff/rim_top``: the same files as release 2.0's,
each the release's own but for the LEFs and pin orders (``make GRADE=1200lp check-same-views``), and in ``power/`` also
the power between occasions (``between_occasions.txt``), the clock-stopped floor (``floor.txt``) and the energy of one
slot (``slot_energy.txt``). Nothing in the partition's LEF or pins changed, and no new port was needed.

What integration sees differently:

* The clock goes deeper into each partition, so the clock reference of the block (the mean arrival at its port
  registers, g1200lp-top-s1) is ``clk_core`` 404.2, 303.5 and 247.0 ps and ``pclk`` 198.1, 145.0 and 115.5 ps at SS,
  TT and FF (release 2.0: 361.7, 269.8, 218.3 and 184.2, 135.8, 108.7 ps). The farthest ``clk_core`` port register is
  7.1 ps from the mean. A partition's port registers see 221.6, 161.7 and 128.3 ps (g1200lp-corr-s1).
* The partition's budgets (``rim_corr_budgets.csv``) give ``part_id`` a hold budget of 48 ps, which its constant tie
  meets, and leave the chain ports' setup out of the functional mode; shift times it.
* ``xrd_data`` holds its last word between reads, where release 2.0 drove zeros, and ``ld_data`` of each partition
  is taken only with ``ld_valid``; a partition reads neither while its valid is low.
* The scan chains hold 44,731 flops (3,840 fewer), in 110 block chains of at most 455, so a tester program of release
  2.0 must be generated again.
* Drop: 0.28% VDD and 0.28% VSS in a partition, 1.17% and 1.31% at the top, 1.45% and 1.59% summed.

At TT in the workload the block draws 265.81 mW as the sign-off counts it (311.43 mW in release 2.0), 211.40 mW with
each SRAM once (230.27 mW), and between occasions 83.42 mW (170.69 mW), of which 8.31 mW is not the SRAMs' (18.09 mW).

Release 2.2: two faults mended
------------------------------

Release 2.2 replaces release 2.1 with nothing changed around it. It has release 2.1's ports, registers, ID, cycle at
every port, clock, outline, LEF, pins, pin order, block port budgets and partition budgets, and the same files in
``build/g1200lp/handoff/rim_top``. Two things behave differently at the ports (Hinsdale-RIM release 2.2 note): a probe
that names one requester leaves STATUS.CONFLICT clear, and a STATUS or OCCASION_CYCLES read around a core reset
returns a state that the core held. The partition is release 2.1's, and the top was laid out again (g1200lp-r5), so
integration sees these differences from release 2.1:

* The clock reference of the block (g1200lp-top-s6) is ``clk_core`` 423.5, 316.6 and 256.0 ps and ``pclk`` 183.7,
  135.4 and 108.3 ps at SS, TT and FF (release 2.1: 404.2, 303.5, 247.0 and 198.1, 145.0, 115.5 ps). The farthest
  ``clk_core`` port register is 13.3 ps from the mean. A partition's port registers see 221.6, 161.7 and 128.3 ps, as
  in release 2.1.
* The top's scan chains are stitched anew by the new placement (still 110 block chains and 44,731 flops), so a tester
  program of release 2.1 must be generated again.
* The top keeps +26.4 ps of setup, on ``m_axis_tready``, and +5.6 ps of hold at FF, on ``apb_paddr`` (release 2.1:
  +35.8 and +7.0 ps), both against the block's port budgets.
* Drop and power are as in release 2.1 within 0.1%: 1.17% VDD and 1.31% VSS at the top, 265.77 mW as the sign-off
  counts it and 211.36 mW with each SRAM counted once.

Release 2.3: one release for both grades
----------------------------------------

Release 2.3 replaces every earlier release with nothing changed around it. It has release 2.2's ports, registers, ID,
cycle at every port, outline, LEF, pins, pin order, block port budgets and partition budgets, and the same files in
``build/g1200lp/handoff/rim_top`` with one more, ``rim_top_1062.sdc``. At the ports, a STATUS read that shows
CORE_RESET reads 0 in every other field, and OCCASION_CYCLES reads 0 while the core is in reset (Hinsdale-RIM release
2.3 note). The partition is release 2.2's, and the top was laid out again (g1200lp-r6), so integration sees these
differences from release 2.2:

* The clock reference of the block (g1200lp-top-s8) is ``clk_core`` 425.2, 320.4 and 261.1 ps and ``pclk`` 190.3,
  140.3 and 112.8 ps at SS, TT and FF. The farthest ``clk_core`` port register is 6.0 ps from the mean. A partition's
  port registers see 221.6, 161.7 and 128.3 ps, as before. The reference does not depend on the period.
* The top's scan chains are stitched anew by the new placement (still 110 block chains and 44,731 flops), so a tester
  program of an earlier release must be generated again.
* The top keeps +39.7 ps of setup and +7.6 ps of hold at 833 ps, and +147.7 ps and +7.6 ps at 941 ps, with the
  block's port budgets of 400, 500 and 4,000 ps outside at both periods.

A SoC at 1.0625 GHz times the block with ``rim_top_1062.sdc`` in place of ``rim_top.sdc``. It differs only in
``clk_core``'s period and the bound on resets and crossings, both 941 ps, and it is written from the constraints of the
941 ps sign-off run g1062lp-top-s1 and checked the same way. The shift constraints, the partition's views and the
pins are the same for both grades, and so are the timing models: written once more with the 941 ps constraints, they
equalled the hand-off's byte for byte at SS and within 0.0002 ps at TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 833 ps
     - 941 ps
   * - Power at TT in the workload, as the sign-off counts it
     - 265.70 mW (g1200lp-top-s8)
     - 244.24 mW (g1062lp-top-s1)
   * - Static drop at the top, VDD / VSS
     - 1.17% / 1.31%
     - 1.08% / 1.20%
   * - Static drop in a partition, VDD / VSS
     - 0.28% / 0.28%
     - 0.25% / 0.25%
   * - Power at TT in the workload, each SRAM once
     - 211.29 mW, of which 139.29 mW is not the SRAMs'
     - not measured
   * - Between occasions, besides the SRAMs
     - 8.40 mW
     - not measured

Open items
----------

* The clock reference (the mean insertion delay at the block's port registers at each corner, section Clocks) has
  still to be agreed with integration.
* Seven mutants survive the benches, two in the top and five in the partition (runs top-s4 and corr-s5), and two more
  are proved equal to the RTL from reset. The test plan gives the reason for each survivor.
* Two lines of the sequencer (a window waiting for its occasion) cannot be reached at sixteen lanes and stay uncovered,
  which leaves 99.8% of lines and 99.7% of branches covered (run top-s4).
* Hold slack is thin: +3.7 ps in a partition (corr-s5), +4.4 ps at the top (top-s4) and +5.2 ps in flat timing of
  both levels (run flat-4), on top of the 8 ps of hold uncertainty.
* A partition's inputs have hold budgets of 0 ps, which leave about 630 hold buffers at each partition's input
  registers.
* The constraints set no clock-pin slew limit of their own. The sign-off holds clock-pin slew at TT to 60 ps, and it is
  40.6 ps at the top (top-s4) and 37.8 ps in a partition (corr-s5).
* The top's own logic is 19,197 cells (top-s4) against the estimate of 14,000 (see the Hinsdale-RIM specification,
  section Sizing).
* Release 1.1 keeps these items. Its top has +5.4 ps of hold and 54.3 ps of clock-pin slew at TT, at CARRIER's flops
  behind their own clock gate (run eco-s1). No mutant that the sign-off draws falls in the tag's logic, and one fault
  put in by hand (the header built from the east copy of the tag) passes the bench (see the Hinsdale-RIM test plan,
  section Release 1.1).
* Release 1.2 keeps these items. The sign-off's power counts each SRAM twice (see Power and drop); the figures to plan
  with are those with each SRAM counted once. The spare stages never needed their repair step, so their rule of
  repairing only what they touched is untried, and a spare cell's own faults are not testable by scan until a fix uses
  it. The trial's sign-off ran the logic and timing groups only, and its goals were compared by hand, because the
  locked limits add goals on the bench's figures that a partial run does not give.
