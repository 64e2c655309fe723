The 1.2 GHz grade: measurement and layouts
==========================================

The grade is release 1.1's function with ``clk_core`` at 833 ps (``make GRADE=1200``, the specification's section
Release 2.0). Both levels were first built with release 1.0's flow and constraints at the new period and nothing else
changed, to see which classes of path fail, then set the port budgets from flat timing, and then placed the spare
clusters in the flow. All runs are on this machine at the flow's pinned thread counts.

Measurement (g1200-p1, g1200-r1)
--------------------------------

Synthesis maps for the period that the constraints give. At 833 ps the partition came out at 23,639 cells and 6,311
um2 (release 1.0: 22,166 and 6,165), and the top's own logic at 18,938 cells. The partition's floorplan stage then
found cells and SRAMs filling 51.1% of the frozen core, where release 1.0's check allows one point around 50%; the grade
allows two points over it (``FILL_BAND``), since the outline stays release 1.0's.

Both levels were placed (g1200-p1) and routed (g1200-r1). The endpoint counts by class (``make GRADE=1200
endpoint-classes``) are in the specification, section Paths by class. No endpoint failed at either stage:

::

    rim_corr 7_place   worst slack max 31.07          (ideal clocks)
    rim_top  7_place   worst slack max 99.88
    rim_corr final     extracted setup slow: worst 3.0 ps    hold fast: worst 1.2 ps
    rim_top  final     extracted setup slow: worst 45.3 ps   hold fast: worst 9.2 ps

The partition's worst routed endpoints were scan hops and scan ports, which its functional constraints time with a
port budget of 170 ps inside; the worst functional path was a lane's product (+26.9 ps), a chain of 13 full adders.
A quick sign-off of the partition (slack, electrical, clocks) gave +4.9 ps of setup and +3.4 ps of hold at 833 ps.

The top's pins came out in other places than release 1.0's, because its pin placer follows the netlist. Run g1200-r1b
placed them from release 1.0's plan (``flow/rim_top/pins_release_1.0.csv``); every one of the 389 signal pins then
equals release 1.0's, and the top gave +40.5 ps of setup and +9.1 ps of hold. Flat timing of g1200-r1b passed in func and
shift at SS and FF (g1200-f1: +24.6 ps setup, +5.3 ps hold).

Port budgets (g1200-b1)
-----------------------

The first budgets took 54 ps from each side of release 1.0's split. ``make GRADE=1200 port-budgets`` on g1200-r1b:

::

    group    dir   ports      used     gives    budget       top partition   change
    rst_n    in        1     402.6     656.3       529     126.4     127.3      -66
    xrq      out      12     392.5     663.7       528     135.5     135.7      -94
    xrd      in       97     406.6     645.2       525     118.4     120.2      -95
    xbq      in        9     421.7     646.6       534     112.3     112.6      -87
    xbd      out      97     379.0     651.6       515     136.0     136.6      -88
    ld       in      110     452.8     638.7       545      92.2      93.7      -85
    seq      in       26     441.5     648.3       544     102.5     104.3      -84
    pk       out      34     346.3     615.7       481     134.7     134.7      -74
    group     ports  earliest    budget    margin   change
    rst_n         1      97.9        48      49.9      +48
    xrd          97      37.9        18      19.9      +18
    xbq           9      57.1        28      29.1      +28
    ld          110      41.1        20      21.1      +20
    seq          26      51.9        25      26.9      +25

The second table is new. It reads each input's hold slack at FF alone (with its present hold budget) and flat through
every copy, and puts the earliest time at which the top can change the input after the partition's mean clock arrival
at ``budget + flat - alone``. The new hold budget is half of that, so both levels keep the same hold margin. Both sets
went into the grade's functional constraints and its sign-off configuration.

Layouts with the new budgets (g1200-r2) and with spares (g1200-r3)
------------------------------------------------------------------

.. list-table:: Flow figures on extracted wires (ps)
   :header-rows: 1

   * - Run
     - Partition setup SS, hold FF
     - Top setup SS, hold FF
     - Flat timing setup, hold
     - Partition hold buffers (input ports)
   * - g1200-r1, r1b
     - +3.0, +1.2
     - +40.5, +9.1
     - +24.6, +5.3 (g1200-f1)
     - 1,571 (662)
   * - g1200-r2, budgets of g1200-b1
     - +0.4, +4.8
     - +25.0, +9.1
     - +17.9, +7.7 (g1200-f2)
     - not counted
   * - g1200-r3, with spare clusters
     - +4.9, +4.4
     - +48.3, +9.1
     - +17.3, +6.5 (g1200-f3)
     - 1,213 (312)

The hold budgets halved the input-port hold buffers. The partition's setup moved from +0.4 ps (g1200-r2) to +4.9 ps
(g1200-r3). Both runs have the same constraints, but they are not the same layout: g1200-r3's placement stage adds the
250 spare cells, whose clusters move the cells around them, so placement, clock tree and repair all start from another
point. The 4.5 ps is therefore the effect of the spares on this one layout, not a spread measured between runs that
differ only in a seed (the flow is deterministic and has no seed of its own); an earlier version of this record called
it noise of the repair, which was not shown.

Run g1200-r3 places the spare clusters in the placement stage of each level (the specification, section Layout of the
grade): 10 clusters of 25 cells in the partition (1.02% of its placed cells) and 20 at the top (1.99%), planned on the
legal placement and placed with every other cell locked. The partition's 40 spare flops and the top's 80 stay out of
the chains (scan shift of the partition: 12 chains of 442 flops, 40 spare flops outside them). A first try of the spare
stage on g1200-r1's budgets (g1200-x1) had cost the top 20 ps of setup (+24.7 against +45.3 ps without spares), most
of it through a different clock tree around the clusters; on the new budgets the top came out at +48.3 ps.

Reach, measured to the nearest cluster's logic cells (``make GRADE=1200 CORR_VIEW=routed check-spares-corr-grade
check-spares-top-grade``), with the fault runs caught:

::

    spares distance: 26337 cells checked, worst clkbuf_sram_0 (BUFx4_ASAP7_75t_L) at 26.73 um from spare_c03_oai21_1,
      cluster c03 (at most 30), measured to logic spares PASS
    spares distance: 26294 cells checked, worst rebuffer3906 (INVx3_ASAP7_75t_SL) at 32.54 um from spare_c10_xor2_0,
      cluster c10 (at most 40), measured to logic spares PASS
    spares near u_regs/: centroid of 249 cells at (269.58, 112.27), cluster c00 at 1.17 um (at most 40) PASS
    spares near u_report/: centroid of 1910 cells at (497.51, 136.20), cluster c01 at 1.21 um (at most 40) PASS

The fault runs remove a cluster, move a spare input, remove a tie cell and move every logic spare onto one cluster;
each is caught at both levels.

In the full build CARRIER's clock gate drives its eight flops through a clock buffer (``clkbuf_0__07309_``, BUFx12f),
which release 1.1's ECO had left out.

Sign-off (g1200-corr-s1, g1200-top-s1)
--------------------------------------

A first full sign-off of the partition on g1200-r1 (g1200-corr-x1) passed every group but the record, which had no row
yet; its constraints were changed to the g1200-b1 budgets while it ran, so only its bench, coverage, mutant, gate-level
and layout groups count. The first recording run on g1200-r3 then failed hold in shift mode:

::

    FAIL  slack        33 of 36 items passed, 89 s
            fail hold/shift/SS: -0.021769 ns (at least 0), rst_n to u_ports.reset_n$_DFF_P_/D; 37 of 10953 endpoints miss
            fail hold/shift/FF: -0.020111 ns (at least 0), rst_n to u_ports.reset_n$_DFF_P_/D; 232 of 10953 endpoints miss

The new hold budgets were in the functional mode only, while shift mode still read 0 ps at the inputs, and the flow
repairs hold against the functional constraints. The path from a top register to a partition pin is the same in both
modes, so both mode files now read the budgets from one file (``constraints/rim_corr_hold_1200.sdc``). The partition
built again byte for byte, and its recording run passed:

::

    SIGNOFF PASS rim_corr_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=23683 die_area_um2=12944 core_area_um2=12453 cell_area_um2=4278 wire_length_um=1.4169e+05
      power_mw=36.938 period_ns=0.833 setup_slack_ns=0.002633 hold_slack_ns=0.005206
    SIGNOFF PASS rim_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=311.43 period_ns=0.833 setup_slack_ns=0.043884 hold_slack_ns=0.002639 ...
      xbar_latency_spread_cycles=0 report_excess_cycles=129 occasion_excess_cycles=87

The top's worst hold path is ``s_axis_tdata[93]`` into ``u_ring_writer.beat_data[93]`` at FF (+2.6 ps), a block input
with the interface's 0 ps hold budget. Static drop: partition 0.47% VDD and 0.34% VSS, top 1.37% and 1.53%. As in every
release, the partition's rtl check rests on 20,000 random cycles for 825 of its 16,335 compare points (the lanes'
products). The bench's figures on the RTL and both netlists (``scripts/exit_criteria.py`` on g1200-top-s1) give 8
cycles for all 64 pairs in every probe run and 32,855-cycle occasions with 32,897-cycle reports in every workload run.

Checks on the signed-off layouts
--------------------------------

All with their fault runs, each of which failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing (g1200-f3)
     - +17.3 ps setup, +6.5 ps hold, func and shift at SS and FF
   * - port budget split again on g1200-r3
     - both sides keep 91 to 163 ps of setup margin; the inputs' earliest change is 36.9 to 122.8 ps after the mean
       arrival against budgets of 18 to 48 ps
   * - SLVT share
     - partition 11.75%, top 3.08%, block 10.78%
   * - outline and fill
     - 49.96% with release 1.0's netlist; the grade's netlist 51.15%, 56.91% routed
   * - channels
     - 11.61 um
   * - summed drop
     - 1.85% VDD, 1.87% VSS
   * - port clocks
     - 13.7 ps from the mean at SS (limit 41.65 ps)
   * - scan shift
     - partition 12 chains (5,301 flops), block 110 chains (48,571 flops), at most 455 a chain
   * - spare reach
     - 26.7 um and 32.5 um to logic spares
   * - views equal to release 1.0's
     - ``rim_top.lef``, ``rim_top_pins.csv``, ``rim_corr_pins.csv``, ``rim_corr.lef``
   * - power by class, each SRAM once
     - partition 26.79 mW, block 230.27 mW (sign-off 36.94 and 311.43 mW)

The scan shift fault run first passed a damaged copy of the grade's top: it had tied the test enable of a spare clock
gate, which clocks nothing. It now damages only a gate whose clock output has a load, and all three damaged copies
fail.

Releases 1.0 and 1.1 still rebuild to their released checksums after the scripts changed for the grade (``make
CORR_VIEW=routed check-released`` rebuilt corr-r4 and eco-r1 and found all four files equal).
