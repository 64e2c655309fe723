Top clock tree and routing
==========================

Run ``top-r1`` took the top through the clock tree, routing and fill to ``final.def``, ``final.odb`` and ``final.gds``
in ``build/route_top``, on views of the routed partition (``corr-r1``). It is started with
``make CORR_VIEW=routed final-top``. The three new stages are ``flow/rim_top/cts.tcl``, ``route.tcl`` and
``final.tcl``, and like the partition's they time SS and FF together. The sign-off's five layout checks pass on the
final DEF, with setup met by 48.0 ps at SS and hold by 9.5 ps at FF.

Partition views
---------------

``flow/rim_top/abstract_routed.tcl`` writes the LEF and one Liberty view a corner from the partition's ``final.odb``
and its SPEF, each in a session of its own, from the partition's SDC without ``set_driving_cell``. The tree is marked
as built before the SDC is read, so the views carry the partition's insertion delay as a clock tree path:

.. list-table::
   :header-rows: 1

   * - View
     - SS
     - TT
     - FF
   * - Clock tree path, over the input slew range (ps)
     - 195.9 to 224.6
     - 146.3 to 164.5
     - 118.4 to 130.0

``CORR_VIEW`` picks the views. It is ``placed`` by default, so ``make ci`` still builds ``build/rim_top`` from the
placed partition, and ``routed`` moves the whole top, synthesis included, to ``build/route_top``. The routed LEF has the
same outline, pins and obstructions (M1 to M6) as the placed one. With ideal clocks the clock tree path does not count,
so synthesis and placement come out close to ``top-p3``: 18,818 cells, 6,131 of them registers, setup +76.1 ps and hold
+34.1 ps at placement, and +87.2 ps on global-route wires.

Clock tree
----------

``clk_core`` enters at the foot of the centre channel, which has no rows. The trunk is one wire up the channel to a
root buffer (``BUFx16f``) at the spine centre, at (276.6, 138.5) um. Every sink is moved to the buffer's output, and the
trunk net and the buffer are marked ``dont_touch``, so the tree builder builds below the buffer and leaves the trunk as
it is. The builder balances the partitions' clock pins by the clock tree path of their views. ``pclk`` gets a small
tree of its own, rooted at the foot of the spine above the centre channel.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Leaves
     - Wire (mm)
   * - ``clk_core``
     - 656
     - 12
     - 434
     - 28.1
   * - ``pclk``
     - 46
     - 6
     - 33
     - 0.9

The first tree listed the root net and the clock gates' outputs under ``-clk_nets``. The builder then did not balance
the trees behind the gates against the rest, and gated registers came up to 275 ps late at SS (481 to 757 ps). Without
the list the spread is 19 ps.

The table compares the partitions' clock pins with the mean arrival at the top's registers. The gap should equal the
views' clock tree path (about 201 ps at SS and 118 ps at FF), so that the crossbar and the partitions' port registers
see the same edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers SS (ps)
     - Partition pins SS (ps)
     - Gap SS (ps)
     - Top registers FF (ps)
     - Partition pins FF (ps)
     - Gap FF (ps)
   * - Tree built
     - 414.2 to 432.8, mean 419.7
     - 223.7 to 232.9
     - 186.8 to 196.0
     - 256.6 to 271.9, mean 262.7
     - 144.9 to 155.6
     - 107.1 to 117.8
   * - Global route, repaired
     - 397.5 to 429.7, mean 406.1
     - 210.2 to 217.9
     - 188.2 to 195.8
     - 241.9 to 261.6, mean 250.1
     - 133.2 to 142.8
     - 107.2 to 116.9
   * - Final, extracted
     - 340.5 to 373.8, mean 363.4
     - 180.5 to 186.4
     - 177.0 to 182.9
     - 203.6 to 224.2, mean 218.0
     - 111.2 to 116.3
     - 101.7 to 106.8

On extracted wires the partitions' port registers see the edge 18 to 24 ps after the top's mean at SS, and 11 to 16 ps
after it at FF. The builder balanced them within 5 to 14 ps on its own estimate, and extraction made the top's tree
faster than the trunk to the partitions. The crossings have enough slack for this (table below). ``pclk`` has a mean
insertion of 174.8 ps at SS and 103.0 ps at FF, with its registers within 6 ps.

The sign-off reads a clock skew of 33.1 ps, and a worst port skew of 10.1 ps at SS in the functional mode (limit
47 ps). Its mean insertion of
``clk_core`` is 381.1, 286.4 and 233.3 ps at SS, TT and FF, and that of ``pclk`` 177.2 ps at SS. The worst clock-pin
slew is 36.4 ps at TT.

Port buffers
------------

The first sign-off run failed ``electrical`` on one item: ``m_axis_tready`` drove logic with no buffer. Setup repair in
the placement stage (``7_place``) removes that port's buffer, in ``build/rim_top`` as well. The tree stage now gives a
buffer back to every port that has none, and keeps all port buffers with ``dont_touch``. It found three ports:
``apb_paddr[0]``, ``apb_paddr[1]`` and ``m_axis_tready``. With its buffer, the setup slack of ``m_axis_tready`` on
extracted wires fell from +120.4 to +52.9 ps, and it is now the worst path of the top.

Routing
-------

Global routing runs on M2 to M7 with the partition's adjustments (0.5 on M2, 0.3 on M3, 0.2 above). Clock nets keep to
M4 to M7, and nothing is routed above M7, which holds the straps. The route has no overflow against the real tracks.
Against the adjusted capacity, 50 gcell edges exceed it by 51 tracks (88 on 86 edges after repair), all with free
tracks left. The tightest gcell is at 83% of what the detailed router can fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Global route usage
     - 27.5%
     - 12.9%
     - 32.1%
     - 10.9%
     - 28.1%
     - 2.6%
   * - Routed wire (mm)
     - 185.2
     - 104.2
     - 230.9
     - 80.6
     - 112.6
     - 35.4

Timing on global routes was nearly met (-2.3 ps of hold at FF before repair, +26.0 ps of setup at SS), so detailed
routing went ahead. The stage stops there if either is worse than -10 ps. The detailed router's violations fell from
2,391 to 0 in six passes, and the repair round on extracted wires routed from 22 to 0. The antenna check finds nothing,
as at the partition.

Repair on global routes inserted 10,939 buffers in 9,766 nets. The router reports 10,077 nets into or over the
partitions that need sharper edges, which is its own guard against coupling, not a limit of the Liberty or the SDC.
Hold repair added 8,031 buffers over the run: 3,740 at the tree (3,696 of them in the pass with ``scan_en`` held
low), and 3,638 on global routes in the pass with ``scan_en`` held high, on the scan hops. The top grew from 28,829 cells at placement to 32,523 after the
tree and 47,753 routed (5,973 um2).

The whole run takes about a minute (tree 16 s, routing 36 s, fill, extraction and GDS 15 s). The sign-off's five checks
took 12 minutes on six jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS worst (ps)
     - Hold SS worst (ps)
     - Setup FF worst (ps)
     - Hold FF worst (ps)
   * - Placement (ideal clocks, SS only)
     - +76.1
     - +34.1
     -
     -
   * - Tree built, before repair
     - +36.4
     - -32.9
     - +205.9
     - -28.0
   * - Tree repaired
     - +11.4
     - +19.4
     - +180.5
     - +6.1
   * - Global route
     - +26.0
     - +8.4
     - +192.4
     - -2.3
   * - Global route, repaired
     - +30.5
     - +10.6
     - +193.6
     - -0.4
   * - Detailed route, extracted
     - +45.7
     - +11.9
     - +207.6
     - +0.4
   * - Final, extracted after the repair round
     - +45.7
     - +27.7
     - +207.6
     - +9.7
   * - Sign-off (functional mode)
     - +48.0
     - +27.2
     - +206.9
     - +9.5

Total negative slack is 0 at every stage from the repaired tree on, but for -2.3 ps and -0.4 ps of hold at FF on global
routes. The crossings of the corner partitions and the report handshake, on the final extracted wires, with the
tree-built figures for comparison:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup SS
     - Hold FF
     - Setup SS, tree built
     - Hold FF, tree built
   * - ``u_corr0`` request
     - +612.4
     - +44.1
     - +616.8
     - +60.4
   * - ``u_corr0`` bank request
     - +522.1
     - +78.5
     - +527.7
     - +89.8
   * - ``u_corr0`` bank data
     - +380.7
     - +41.3
     - +418.9
     - +27.3
   * - ``u_corr0`` read data
     - +200.3
     - +91.5
     - +302.8
     - +103.8
   * - ``u_corr3`` request
     - +215.4
     - +194.4
     - +345.5
     - +176.0
   * - ``u_corr3`` bank request
     - +198.3
     - +237.5
     - +307.0
     - +203.3
   * - ``u_corr3`` bank data
     - +289.4
     - +68.2
     - +389.4
     - +59.6
   * - ``u_corr3`` read data
     - +247.1
     - +72.8
     - +279.8
     - +85.8
   * - ``m_axis_tready``
     - +52.9
     - +31.0
     - +49.6
     - -6.6

The sign-off's verdict on the final DEF, and its worst items:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL rim_top (not signed off): 5 passed; not run: lock, design, bench, ...

   setup/func/SS   0.047989 ns  m_axis_tready to u_report.u_output_gate.u_cell/ENA
   hold/func/FF    0.009475 ns  u_xbar.in_data[89]$_DFF_P_/QN to u_xbar.route_select[11]$_DFF_P_/SI
   hold/shift/SS   0.020228 ns  scan_in[12] to u_ring_writer.beat_data[49]$_DFF_P_/SI

The first run, before the port buffers, read ``FAIL electrical 12 of 13`` (``port_buffers``: ``m_axis_tready``), with
the other four passing, setup at +112.4 ps and hold at +1.0 ps (``scan_in[12]`` in shift at FF).

The sign-off is run with ``-D top_build=build/route_top`` (``make CORR_VIEW=routed signoff-layout-top``), so that it
reads this run's DEF, netlist and partition views. ``signoff/rim_top.toml`` is unchanged.

GDS
---

``final.gds`` (184 MB) is streamed by the partition's ``stream.py`` from the final DEF, with the kit's cell GDS and the
partition's ``final.gds`` read into the same layout. KLayout adds a cell that both files hold to the one already read,
so every kit cell and technology via that the top shares with the partition holds its shapes twice (an ``INVx1`` has
104 shapes for 52). The shapes coincide, so the geometry is right, but the file is larger than it needs to be. Reading
the partition's GDS with ``cell_conflict_resolution`` set to skip cells already present would cure it, which is a
change to ``stream.py``.

Open items
----------

* Hold at FF is thin (+9.5 ps at sign-off), on crossbar scan hops. As at the partition, the chains are stitched by
  placement before the tree, and 3,638 hold buffers sit on scan hops. Restitching in leaf order would save most of them.
* The partitions' port registers are 11 to 24 ps late against the top's mean on extracted wires. Taking that much
  delay out of the partitions' branches, judged on extracted wires, would bring them back.
* The 10,939 buffers against coupling over the partitions are not asked for by any limit. Turning that guard off is a
  setting of the router.
* The placement stage drops the ``m_axis_tready`` port buffer in ``build/rim_top`` too. The tree stage restores it here,
  but the placed top that ``make ci`` builds still lacks it.
* Not run: drc, lvs, grid, ir, antenna, power, macros, levels, equivalence of the routed netlist and flat timing
  through the partitions. The top is timed by the partition's views only. The GDS was checked for shapes on M2 to M6
  and V1 to V5 only, by ``stream.py``.
