The 1.2 GHz grade: measurement and layouts
==========================================

The grade is release 1.1's function with ``clk_core`` at 833 ps (``make GRADE=1200``, the specification's section
Release 2.0). We first built both levels with release 1.0's flow and constraints at the new period and nothing else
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

The hold budgets halved the input-port hold buffers. The partition's setup moved between +0.4 and +4.9 ps from run to
run with the same constraints, so we read it as noise of the flow's repair, which stops once the period is met.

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
