Partition clock tree and routing
================================

Run ``corr-r1`` took the placed partition (``corr-p2``) through the clock tree, routing and fill to ``final.def``,
``final.odb`` and ``final.gds``, with ``make final-corr``. The three new stages are ``flow/rim_corr/cts.tcl``,
``route.tcl`` and ``final.tcl``. They time the slow (SS) and fast (FF) corners together, and a GDS is streamed from the
final DEF with the kit's layer map and its cells kept as instances. The sign-off's layout checks (slack, electrical,
clocks, routing and placement) then ran on the final DEF, and all five pass, with setup met by 0.5 ps at SS and hold by
1.9 ps at FF.

Clock tree
----------

The tree is built from ``clk_core`` with LVT buffers, a skew bound of 10 ps and a slew aim of 60 ps at SS, with clock
wires estimated on M5. The tree builder would put the three SRAMs on a macro tree of their own, so their clock pins are
taken off for the build. Each SRAM then gets a buffer beside its clock pin. The flow tries the twelve ungated tree
nets nearest to the pin and keeps the one that puts the SRAM's late arrival nearest the registers' mean. All three landed within 5 ps
of it. The registers around the bank are all behind clock gates, so the bank is fed from a net 68 um away.

.. code-block:: text

   SRAM clock: u_bank.u_bank.u_macro from clknet_leaf_27_clk_core, 67.6 um away, late arrival 702.4 ps
   SRAM clock: u_replica.u_store.u_macro from clknet_leaf_26_clk_core, 35.3 um away, late arrival 703.4 ps
   SRAM clock: u_update.u_store.u_macro from clknet_leaf_23_clk_core, 23.2 um away, late arrival 698.3 ps

The tree has 332 buffers in seven levels (268 leaves) and 9.6 mm of wire, plus the three SRAM buffers. The constraints
are read again once the tree is built, so that the port budgets count from the registers' mean arrival. Setup and hold
are then repaired at both corners. Hold is repaired twice, once with ``scan_en`` held high as in shift mode and once
with it low, because the functional constraints leave the scan hops untimed.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - SS
     - TT
     - FF
   * - Mean insertion delay (ps)
     - 201.0
     - 147.8
     - 118.1
   * - Registers' spread, extracted (ps)
     - 191.6 to 209.0
     -
     - 110.1 to 123.2
   * - Port skew (ps)
     - 5.2
     - 5.0
     - 4.6
   * - Worst clock-pin slew (ps)
     - 63.9
     - 39.3
     -

The insertion delays, port skews and the TT slew are the sign-off's figures, the rest the project's own. Port skew is the largest
distance of the 389 port registers from the mean arrival, against the sign-off's limit of 47 ps (5% of the period). The
sign-off reads a clock skew of 18.4 ps between registers, and the TT slew against its limit of 60 ps. The worst SS slew
is at the replica SRAM's clock pin. The insertion delays are the figures that integration needs for balancing the top's
trunk.

Routing
-------

Global routing runs on M2 to M6 with capacity adjustments of 0.5 on M2, 0.3 on M3 and 0.2 on M4 to M6. M2 carries the
followpin rails and most of the pin access. The first routes overflowed by 256 tracks on 213 gcell edges, and a few
rounds of rerouting removed all of it:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Global route usage
     - 17.5%
     - 24.2%
     - 24.2%
     - 15.1%
     - 14.4%
   * - Routed wire (mm)
     - 22.9
     - 40.7
     - 31.9
     - 29.4
     - 14.7

Timing is repaired on the global routes with 10 ps margins, and then the detailed router runs on M2 to M6. Its count of
violations fell from 1,910 to 0 in six passes. One round of repair on extracted wires follows, with an incremental
route, which also ended at 0 violations. The kit's LEF has no antenna rules, so the antenna check finds nothing and no
diodes are added. Fill uses the plain LVT and SLVT filler cells. Decap cells are left out, because after routing they
could break the spacing to M1 wires.

The whole run takes about a minute and a half (tree 20 s, routing 35 s, fill and extraction 10 s, GDS 10 s). The
sign-off's five layout checks took 3.5 minutes on six jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS worst (ps)
     - Setup SS total (ps)
     - Hold FF worst (ps)
     - Hold FF total (ps)
   * - Placement (``corr-p2``, ideal clocks)
     - +29.8
     - 0
     - -14.7
     - -927
   * - Tree built, before repair
     - -8.7
     - -96.2
     - -27.8
     - -7,197
   * - Tree repaired
     - 0.0
     - 0
     - +0.7
     - 0
   * - Global route, repaired
     - -1.0
     - -6.9
     - -0.7
     - -0.7
   * - Detailed route, extracted
     - -0.6
     - -1.2
     - -6.7
     - -13.7
   * - Final, extracted after the repair round
     - +1.4
     - 0
     - +0.9
     - 0
   * - Sign-off
     - +0.5
     - 0
     - +1.9
     - 0

The final layout holds 27,133 cells and 4,279 um2 of cell area, 57.2% of the core with the SRAMs and taps. Of these,
3,724 are hold buffers, and 1,985 of those (155 um2) lie on the scan hops. SLVT cells are 9.3% of the logic cells,
against the cap of 35%. The routed design has 139.6 mm of signal wire and 242,072 vias.

The sign-off's verdict on the final DEF, with the worst items at SS and FF:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PARTIAL rim_corr (not signed off): 5 passed; not run: lock, design, bench, ...

   setup/func/SS         0.000525 ns  xbq_addr[2] to u_bank.request_address[2]$_DFF_P_/D
   output_setup/func/SS  0.031868 ns  u_bank.xbd_data[52]$_DFF_P_/QN to scan_out[10]
   hold/func/FF          0.001942 ns  xrd_data[86] to u_ports.read_data[86]$_DFF_P_/D
   hold/func/TT          0.007933 ns  scan_in[8] to u_bank.xbd_data[11]$_DFF_P_/SI

Input ports
-----------

The last few ps were on paths from an input port to its port register, through the port buffer and hold buffers. The
input delay is counted from the reference register's late clock arrival, and the port register captures on its own early
one. With 5% derates on about 200 ps of insertion, that costs each input path about 20 ps of its 170 ps at SS, and about
12 ps of hold at FF. What is left is a narrow window between hold at FF and setup at SS.

At ``u_ports.load_data[66]``, for example, the capture clock (late-derated) comes 24 ps after the reference register's
(early-derated) at FF. After the first repair on extracted wires, that path still needed 2.2 ps more delay at FF and had
19.6 ps of setup slack at SS. The smallest hold buffer that the flow may use adds 18 ps at FF and 36 ps at SS, so repair
could not place one without breaking setup. Other input registers missed setup in the same way, with hold buffers that
they could not give up.

What closed them is a last hold pass on extracted wires, with a margin of 1 ps, that may take setup slack, followed by a
setup pass. The first changes seven cells and adds one buffer, and the setup pass wins the slack back by resizing 135
cells, 84 of them to the other Vt. The sign-off runs on the way there:

.. list-table::
   :header-rows: 1

   * - Routing stage settings
     - Setup SS (ps)
     - Hold FF (ps)
   * - Hold margin 6 ps on global routes, no repair on extracted wires
     - -3.1 (26 endpoints)
     - -3.6 (3 endpoints)
   * - Margins 10 ps on global routes, one repair round on extracted wires
     - -1.1 (5 endpoints)
     - -1.2 (1 endpoint)
   * - As above, with the last hold pass allowed to take setup (2 ps margin)
     - -0.35 (1 endpoint)
     - +2.9
   * - As above, with a 1 ps margin (this run)
     - +0.5
     - +1.9

Three other settings were also tried, judged on the project's own extracted timing, and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup SS worst (ps)
     - Hold FF worst (ps)
   * - Skew bound 30 ps, slew aim 80 ps (shallower tree, 180 ps insertion)
     - -3.9 (total -116)
     - +1.2
   * - The kit's delay cells (HB) freed for hold repair
     - +0.6
     - -3.4 (total -55)
   * - A second round of repair on extracted wires
     - -0.8
     - -2.2

A shallower tree helps hold but costs setup, because the port registers then spread 24 ps instead of 17.

Earlier attempts
----------------

The first tree had a skew bound of 30 ps, and each SRAM clock pin was hung directly on the nearest ungated leaf net.
Setup then missed by 14 ps at SS, from the register ``u_bank.xbd_data[52]`` (behind a clock gate, 53 ps after the
reference) to ``scan_out[10]``. The bank's clock pin, 42 um from its leaf buffer, had a slew of 114 ps. The next try fed
each SRAM buffer from the net above the nearest ungated leaf. The bank's source was then 98 um away, and its clock came
90 ps after the registers'. Choosing the source by arrival, as above, fixed both.

The first fill stopped because the SLVT rows need the SLVT filler cells too.

Open items
----------

* The margins are thin: 0.5 ps of setup at SS and 1.9 ps of hold at FF, both on input ports. Flat timing at the top
  can read hold inside a block a few ps worse than the block's own timing, so the input ports will need more. The
  specification plans one rebalancing of the port budgets from flat timing, and that is where it would come from.
* Scan hold takes 1,985 hold buffers. The chains are stitched by placement before the tree, so neighbours in a chain
  often sit on different leaves. Stitching again after the tree, in leaf order, would save most of these buffers and
  about 1.2% of the core. That is a change to the scan-stitch stage.
* Not run: drc, lvs, power, ir, grid, macros, antenna, equivalence of the routed netlist, the function checks and the
  timing views for the top. The GDS was streamed and checked for shapes on M2 to M6 and V1 to V5 only.
