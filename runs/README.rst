Runs
====

One line for each run that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, on ideal clocks before the clock tree; hold is at SS too until the tree is built. Overflow is the global
router's, DRC is the router's count once routed. Each run's record is beside this page.

.. list-table::
   :header-rows: 1
   :widths: 11 12 12 9 9 9 10 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - corr-p1
     - ``rim_corr``
     - scan stitch (stopped)
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 5,301 flops, ten chains too few
   * - corr-p2
     - ``rim_corr``
     - placement
     - 0 (worst +29.8)
     - 0
     - +7.3
     - not run
     - not run
     - 127.1 x 98.0 um core, 54.3% placed
   * - corr-r1
     - ``rim_corr``
     - routed, GDS
     - 0 (worst +0.5 at sign-off)
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 57.2% of core, 3,724 hold buffers
   * - corr-s1
     - ``rim_corr``
     - sign-off, SIGNOFF PASS
     - +0.5
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 27,133 cells, 57.2% of core
   * - top-p1
     - ``rim_top``
     - global route estimate
     - -316
     - n/a
     - n/a
     - 4.6% of die
     - not run
     - fenced placement
   * - top-p2
     - ``rim_top``
     - scan stitch (stopped)
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - 5,888 clk_core flops, ten chains too few
   * - top-p3
     - ``rim_top``
     - global route estimate
     - 0 (worst +96.1 on routed wires)
     - 0
     - +26.7
     - 0
     - not run
     - 554.3 x 277.0 um die, spine 74.5 um
   * - top-r1
     - ``rim_top``
     - routed, GDS
     - 0 (worst +48.0 at sign-off)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 47,753 cells, 8,031 hold buffers

   * - flat-1
     - both, flat
     - routed, extracted
     - 0 (worst +19.3)
     - 0
     - +9.7 (FF)
     - n/a
     - n/a
     - func and shift, SS and FF

   * - top-s1
     - ``rim_top``
     - sign-off, FAIL
     - +48.0
     - 0
     - +9.5 (FF)
     - 0
     - 59,063 (V6 spacing)
     - IR drop 10.7%, unread APB offset
   * - budgets-1
     - partition ports
     - flat, split
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outside 609 to 684 ps, was 771
   * - corr-r2
     - ``rim_corr``
     - routed, GDS
     - +1.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - core one site narrower than frozen
   * - corr-r3
     - ``rim_corr``
     - routed, GDS
     - +5.3
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - frozen outline, 49.96% at synthesis
   * - corr-s3
     - ``rim_corr``
     - sign-off, SIGNOFF PASS
     - +5.4
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 26,680 cells, 56.6% of core
   * - top-r2
     - ``rim_top``
     - routed, GDS
     - +72.4
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - on corr-r2
   * - top-r3
     - ``rim_top``
     - routed (stopped)
     - +74.0
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - M8 and M9 mesh
   * - top-r4
     - ``rim_top``
     - routed, GDS
     - +91.0
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - shift hold -5.9 ps flat
   * - top-r5
     - ``rim_top``
     - routed, GDS
     - +104.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 46,244 cells
   * - flat-2
     - both, flat
     - routed, extracted
     - 0 (worst +19.5)
     - 0
     - +10.2 (FF)
     - n/a
     - n/a
     - func and shift, SS and FF

   * - corr-s4
     - ``rim_corr``
     - make signoff, SIGNOFF PASS
     - +5.4
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - layout identical to corr-r3
   * - top-s2
     - ``rim_top``
     - sign-off, SIGNOFF PASS
     - +96.0
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - top-r5; stale typical view

   * - top-s3
     - ``rim_top``
     - clean checkout, SIGNOFF PASS
     - +96.0
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - every corner's view rebuilt

   * - ir-1
     - ``rim_top``
     - routed, power and drop
     - +102.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - M7 straps over the partitions; drop 1.24% VDD, 1.38% VSS
   * - top-x1
     - ``rim_top``
     - routed, GDS
     - +78.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - scan order by leaf, no crosstalk cures; 2,643 hold buffers
   * - top-x2
     - ``rim_top``
     - routed, GDS
     - +54.6
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - no cures at any stage, hold margin 6 ps; 3,534 hold buffers
   * - top-x3
     - ``rim_top``
     - routed, GDS
     - +72.2
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - hold margin 10 ps; 3,516 hold buffers
   * - corr-r4
     - ``rim_corr``
     - routed, GDS
     - +4.9
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - scan order by leaf, hold repair of failing ends; 1,274 hold buffers
   * - top-x4
     - ``rim_top``
     - routed, GDS
     - +93.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - on corr-r4, hold repair of failing ends; 759 hold buffers; sign-off hold +1.2
   * - corr-x5
     - ``rim_corr``
     - routed, sign-off slack
     - +0.2
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 8 ps hold pass on extracted wires; not kept
   * - top-x5
     - ``rim_top``
     - routed, sign-off slack
     - +102.5
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 9 ps hold pass on extracted wires; 797 hold buffers
   * - flat-3
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +2.5 (FF)
     - n/a
     - n/a
     - corr-r4 and top-x4, func and shift, SS and FF
   * - top-r6
     - ``rim_top``
     - routed, GDS
     - +58.8
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - top-x5 with ir-1's straps; 734 hold buffers
   * - corr-v1
     - ``rim_corr``
     - sign-off, layout and timing checks
     - +4.9
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - corr-r4, 24,538 cells; recorded in a full run after it
   * - top-v1
     - ``rim_top``
     - sign-off, layout and timing checks
     - +60.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - top-r6, 26,362 cells; drop 1.23% VDD, 1.37% VSS
   * - corr-s5
     - ``rim_corr``
     - clean checkout, release, SIGNOFF PASS
     - +4.9
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - corr-r4 rebuilt, commit 593d7c4
   * - top-s4
     - ``rim_top``
     - clean checkout, release, SIGNOFF PASS
     - +60.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - top-r6 rebuilt, commit 593d7c4
   * - flat-4
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - corr-r4 and top-r6, func and shift, SS and FF
   * - eco-x1
     - ``rim_top`` 1.1
     - ECO, sign-off without benches
     - +59.6
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - first ECO on top-r6: GDS under the wrong name, 91 nets without parasitics (new register names)
   * - eco-r1
     - ``rim_top`` 1.1
     - ECO, routed, GDS
     - +58.5
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - on top-r6: 294 cells added (21 hold buffers), 110 removed, 0 moved
   * - eco-s1
     - ``rim_top`` 1.1
     - sign-off, recording run, SIGNOFF PASS
     - +59.6
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - eco-r1; 774 nets routed again; drop 1.23% VDD, 1.37% VSS
   * - flat-5
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - corr-r4 and eco-r1, func and shift, SS and FF
   * - corr-s6
     - ``rim_corr``
     - clean checkout, release, SIGNOFF PASS
     - +4.9
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - corr-r4 rebuilt, commit 3a3e973
   * - top-s5
     - ``rim_top``
     - clean checkout, release, SIGNOFF PASS
     - +60.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - top-r6 rebuilt, commit 3a3e973
   * - flat-6
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - corr-r4 and top-r6, commit 3a3e973
   * - eco-s2
     - ``rim_top`` 1.1
     - clean checkout, release, SIGNOFF PASS
     - +59.6
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - eco-r1 rebuilt on top-r6, commit 3a3e973
   * - flat-7
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - corr-r4 and eco-r1, commit 3a3e973
   * - spare-corr-r1
     - ``rim_corr`` 1.2
     - spare cells on corr-r4, routed, extracted
     - +4.9
     - 0
     - +5.3 (FF)
     - n/a
     - 0
     - 250 spares in 10 clusters, 24,788 cells, 4,105 um2
   * - spare-corr-s1
     - ``rim_corr`` 1.2
     - SIGNOFF PASS, recorded
     - +4.8
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 250 added, 38 nets routed again
   * - spare-top-r1
     - ``rim_top`` 1.2
     - spare cells on eco-r1, routed, extracted
     - +58.5
     - 0
     - +5.8 (FF)
     - n/a
     - 0
     - 475 spares in 19 clusters, 27,021 cells, 4,425 um2
   * - spare-top-s1
     - ``rim_top`` 1.2
     - SIGNOFF PASS, recorded
     - +59.8
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 475 added, 64 nets routed again
   * - flat-8
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - spare-corr-r1 and spare-top-r1
   * - spare-corr-s2
     - ``rim_corr`` 1.2
     - clean checkout, release, SIGNOFF PASS
     - +4.8
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - spare-corr-r1 rebuilt on corr-r4, commit ee47064
   * - spare-top-s2
     - ``rim_top`` 1.2
     - clean checkout, release, SIGNOFF PASS
     - +59.8
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - spare-top-r1 rebuilt on eco-r1, commit ee47064
   * - flat-9
     - both, flat
     - routed, extracted
     - 0 (worst +19.4)
     - 0
     - +5.2 (FF)
     - n/a
     - n/a
     - spare-corr-r1 and spare-top-r1, commit ee47064
   * - trial-r1
     - ``rim_top`` trial
     - spare cells rewired on release 1.2's top, routed, extracted
     - 0 (worst +58.5)
     - 0
     - +5.8 (FF)
     - n/a
     - 0
     - four spare cells used, 12 nets routed again, no cell changed
   * - trial-s1
     - ``rim_top`` trial
     - sign-off of logic and timing, SIGNOFF PARTIAL
     - +59.8
     - 0
     - +5.4 (FF)
     - n/a
     - n/a
     - trial-r1 on release 1.2's top
   * - g1200-p1
     - ``rim_corr``, ``rim_top`` 2.0
     - placement at 833 ps, release 1.0's flow
     - +31.1 / +99.9
     - 0
     - +7.7 / +40.0 (SS)
     - n/a
     - n/a
     - 23,639 and 18,938 cells synthesized; partition fills 51.1% of the frozen core
   * - g1200-r1
     - ``rim_corr``, ``rim_top`` 2.0
     - routed, extracted
     - +3.0 / +45.3
     - 0
     - +1.2 / +9.2 (FF)
     - 0
     - 0
     - no class fails (endpoint count by class); 1,571 partition hold buffers
   * - g1200-r1b
     - ``rim_top`` 2.0
     - routed, pins from release 1.0's plan
     - +40.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - all 389 signal pins as release 1.0's
   * - g1200-f1
     - both levels 2.0
     - flat timing of g1200-r1b
     - +24.6
     - 0
     - +5.3 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200-b1
     - ``rim_corr`` 2.0
     - port budget split on g1200-r1b
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - outside 481 to 545 ps; input hold budgets 18 to 48 ps
   * - g1200-r2
     - ``rim_corr``, ``rim_top`` 2.0
     - routed, extracted, g1200-b1 budgets
     - +0.4 / +25.0
     - 0
     - +4.8 / +9.1 (FF)
     - 0
     - 0
     - flat timing g1200-f2: +17.9 / +7.7 ps
   * - g1200-x1
     - ``rim_corr``, ``rim_top`` 2.0
     - routed, spare clusters on the first budgets
     - +2.3 / +24.7
     - 0
     - +1.1 / +9.1 (FF)
     - 0
     - 0
     - spare stage tried in a separate build; the top lost 20 ps
   * - g1200-r3
     - ``rim_corr``, ``rim_top`` 2.0
     - routed, GDS, budgets and spare clusters
     - +4.9 / +48.3
     - 0
     - +4.4 / +9.1 (FF)
     - 0
     - 0
     - 10 and 20 clusters of 25 spares; 1,213 partition hold buffers (312 at inputs); 4,278 and 4,442 um2
   * - g1200-f3
     - both levels 2.0
     - flat timing of g1200-r3
     - +17.3
     - 0
     - +6.5 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200-corr-x1
     - ``rim_corr`` 2.0
     - whole sign-off of g1200-r1, SIGNOFF FAIL (record)
     - +4.9
     - 0
     - +3.4
     - n/a
     - n/a
     - constraints changed during the run; a shakedown only
   * - g1200-corr-s1
     - ``rim_corr`` 2.0
     - recording sign-off of g1200-r3, SIGNOFF PASS
     - +2.6
     - 0
     - +5.2
     - n/a
     - 0
     - a first recording run failed shift-mode hold at the inputs (-21.8 ps)
   * - g1200-top-s1
     - ``rim_top`` 2.0
     - recording sign-off of g1200-r3, SIGNOFF PASS
     - +43.9
     - 0
     - +2.6
     - n/a
     - 0
     - drop 1.37% / 1.53%; 311.43 mW at the sign-off
   * - g1200-corr-s2
     - ``rim_corr`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff, 0a99b8e)
     - +2.6
     - 0
     - +5.2
     - n/a
     - 0
     - g1200-r3 rebuilt byte for byte
   * - g1200-top-s2
     - ``rim_top`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff, 0a99b8e)
     - +43.9
     - 0
     - +2.6
     - n/a
     - 0
     - g1200-r3 rebuilt byte for byte
   * - g1200-f4
     - both levels 2.0
     - flat timing in make signoff
     - +17.3
     - 0
     - +6.5 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-r1
     - ``rim_corr``, ``rim_top`` 2.1
     - routed, terms of two 16-bit products, SRAM, port, crossbar and merge gates
     - +1.7 / +19.3
     - 0
     - +2.8 / +9.0 (FF)
     - n/a
     - n/a
     - partition 16.39 mW without SRAMs (17.79 in 2.0)
   * - g1200lp-x1
     - ``rim_corr`` 2.1
     - r1 with the router's power recovery after the tree
     - +1.6
     - 0
     - +2.8 (FF)
     - n/a
     - n/a
     - every change taken back
   * - g1200lp-x2
     - ``rim_corr`` 2.1
     - r1 with a power weight in synthesis
     - +0.9
     - 0
     - +1.8 (FF)
     - n/a
     - n/a
     - 16.30 mW, not kept
   * - g1200lp-r2
     - ``rim_corr`` 2.1
     - routed, each term one sum of products
     - +5.5
     - 0
     - +4.6 (FF)
     - n/a
     - n/a
     - 15.50 mW
   * - g1200lp-r3
     - ``rim_corr`` 2.1
     - routed, lane gate and read word gate
     - +0.3
     - 0
     - +1.4 (FF)
     - n/a
     - n/a
     - 15.88 mW, 0.65 mW between occasions
   * - g1200lp-corr-s0
     - ``rim_corr`` 2.1
     - sign-off of g1200lp-r3, SIGNOFF FAIL
     - -0.7
     - -1.4
     - +2.1
     - n/a
     - n/a
     - part_id ports; chain ends at 0 ps hold budget
   * - g1200lp-r4
     - ``rim_corr``, ``rim_top`` 2.1
     - routed, GDS, part_id hold budget, chain ports' functional setup out
     - +31.8 / +45.3
     - 0
     - +6.0 / +9.1 (FF)
     - 0
     - 0
     - the release's layouts
   * - g1200lp-corr-s1
     - ``rim_corr`` 2.1
     - recording sign-off of g1200lp-r4, SIGNOFF PASS
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - 31.55 mW
   * - g1200lp-top-s1
     - ``rim_top`` 2.1
     - recording sign-off of g1200lp-r4, SIGNOFF PASS
     - +35.8
     - 0
     - +7.0
     - n/a
     - 0
     - 265.81 mW
   * - g1200lp-f1
     - both levels 2.1
     - flat timing of g1200lp-r4
     - +31.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-corr-s2
     - ``rim_corr`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff, 09b7812)
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - g1200lp-r4 rebuilt byte for byte
   * - g1200lp-top-s2
     - ``rim_top`` 2.1
     - release sign-off, SIGNOFF PASS (resumed make signoff, 09b7812)
     - +35.8
     - 0
     - +7.0
     - n/a
     - 0
     - g1200lp-r4 rebuilt byte for byte
   * - g1200lp-f2
     - both levels 2.1
     - flat timing in make signoff
     - +31.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-corr-s3
     - ``rim_corr`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff, 09b7812, one run)
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - g1200lp-r4 rebuilt byte for byte
   * - g1200lp-top-s3
     - ``rim_top`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff, 09b7812, one run)
     - +35.8
     - 0
     - +7.0
     - n/a
     - 0
     - g1200lp-r4 rebuilt byte for byte
   * - g1200lp-f3
     - both levels 2.1
     - flat timing in make signoff
     - +31.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - corr-s7
     - ``rim_corr`` 1.0
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +4.9
     - 0
     - +3.7
     - n/a
     - 0
     - corr-r4 rebuilt byte for byte
   * - top-s6
     - ``rim_top`` 1.0
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +60.8
     - 0
     - +4.4
     - n/a
     - 0
     - top-r6 rebuilt
   * - eco-s3
     - ``rim_top`` 1.1
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31, run again by hand)
     - +59.6
     - 0
     - +5.4
     - n/a
     - 0
     - first try killed when memory ran out
   * - spare-corr-s3
     - ``rim_corr`` 1.2
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31, by hand)
     - +4.8
     - 0
     - +4.1
     - n/a
     - 0
     - spare-corr-r1 rebuilt
   * - spare-top-s3
     - ``rim_top`` 1.2
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31, by hand)
     - +59.8
     - 0
     - +5.4
     - n/a
     - 0
     - spare-top-r1 rebuilt
   * - g1200-corr-s3
     - ``rim_corr`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +2.6
     - 0
     - +5.2
     - n/a
     - 0
     - g1200-r3 rebuilt
   * - g1200-top-s3
     - ``rim_top`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +43.9
     - 0
     - +2.6
     - n/a
     - 0
     - g1200-r3 rebuilt
   * - g1200lp-corr-s4
     - ``rim_corr`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - g1200lp-r4 rebuilt
   * - g1200lp-top-s4
     - ``rim_top`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff-all, 4fdad31)
     - +35.8
     - 0
     - +7.0
     - n/a
     - 0
     - g1200lp-r4 rebuilt
   * - flat-10, flat-11, flat-12, g1200-f5, g1200lp-f4
     - both levels 1.0 to 2.1
     - flat timing in make signoff-all
     - +19.4, +19.4, +19.4, +17.3, +31.8
     - 0
     - +5.2, +5.2, +5.2, +6.5, +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - corr-s8
     - ``rim_corr`` 1.0
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +4.9
     - 0
     - +3.7
     - n/a
     - 0
     - corr-r4 rebuilt byte for byte
   * - top-s7
     - ``rim_top`` 1.0
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +60.8
     - 0
     - +4.4
     - n/a
     - 0
     - top-r6 rebuilt
   * - eco-s4
     - ``rim_top`` 1.1
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +59.6
     - 0
     - +5.4
     - n/a
     - 0
     - eco-r1 rebuilt
   * - spare-corr-s4
     - ``rim_corr`` 1.2
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +4.8
     - 0
     - +4.1
     - n/a
     - 0
     - spare-corr-r1 rebuilt
   * - spare-top-s4
     - ``rim_top`` 1.2
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +59.8
     - 0
     - +5.4
     - n/a
     - 0
     - spare-top-r1 rebuilt
   * - g1200-corr-s4
     - ``rim_corr`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +2.6
     - 0
     - +5.2
     - n/a
     - 0
     - g1200-r3 rebuilt
   * - g1200-top-s4
     - ``rim_top`` 2.0
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +43.9
     - 0
     - +2.6
     - n/a
     - 0
     - g1200-r3 rebuilt
   * - g1200lp-corr-s5
     - ``rim_corr`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - g1200lp-r4 rebuilt
   * - g1200lp-top-s5
     - ``rim_top`` 2.1
     - release sign-off, SIGNOFF PASS (make signoff-all as one run, 79471a6)
     - +35.8
     - 0
     - +7.0
     - n/a
     - 0
     - g1200lp-r4 rebuilt
   * - flat-13, flat-14, flat-15, g1200-f6, g1200lp-f5
     - both levels 1.0 to 2.1
     - flat timing in make signoff-all as one run
     - +19.4, +19.4, +19.4, +17.3, +31.8
     - 0
     - +5.2, +5.2, +5.2, +6.5, +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200-i1, g1200lp-i1
     - both levels 2.0, 2.1
     - power between occasions (tests/idle)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - block without SRAMs 18.09 and 8.31 mW
   * - g1200lp-r5
     - ``rim_corr``, ``rim_top`` 2.2
     - routed, GDS, top laid out again with the two faults mended
     - +26.6 / +21.0
     - 0
     - +6.8 / +9.1 (FF)
     - 0
     - 0
     - the release's layouts
   * - g1200lp-corr-s6
     - ``rim_corr`` 2.2
     - release sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - 31.55 mW
   * - g1200lp-top-s6
     - ``rim_top`` 2.2
     - recording sign-off of g1200lp-r5, SIGNOFF PASS
     - +26.4
     - 0
     - +5.6
     - n/a
     - 0
     - 265.77 mW
   * - g1200lp-f6
     - both levels 2.2
     - flat timing of g1200lp-r5
     - +26.6
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-corr-s7
     - ``rim_corr`` 2.2
     - release sign-off, SIGNOFF PASS (make signoff, bd524c2)
     - +37.2
     - 0
     - +6.8
     - n/a
     - 0
     - g1200lp-r5 rebuilt byte for byte
   * - g1200lp-top-s7
     - ``rim_top`` 2.2
     - release sign-off, SIGNOFF PASS (make signoff, bd524c2)
     - +26.4
     - 0
     - +5.6
     - n/a
     - 0
     - g1200lp-r5 rebuilt byte for byte
   * - g1200lp-f7
     - both levels 2.2
     - flat timing in make signoff
     - +26.6
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-r6
     - ``rim_corr``, ``rim_top`` 2.3
     - routed, GDS, top laid out again with the STATUS read mended; partition g1200lp-r5's
     - +26.6 / +41.6
     - 0
     - +6.8 / +9.1 (FF)
     - 57 congested gcells at global route
     - 0
     - the release's layouts
   * - g1200lp-top-s8
     - ``rim_top`` 2.3, 833 ps
     - recording sign-off of g1200lp-r6, SIGNOFF PASS
     - +39.7
     - 0
     - +7.6
     - n/a
     - 0
     - 265.70 mW
   * - g1200lp-f8
     - both levels 2.3, 833 ps
     - flat timing of g1200lp-r6
     - +31.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1062lp-corr-s1
     - ``rim_corr`` 2.3, 941 ps
     - recording sign-off against the specification's limits, SIGNOFF PASS
     - +55.8
     - 0
     - +6.8
     - n/a
     - 0
     - 29.01 mW
   * - g1062lp-top-s1
     - ``rim_top`` 2.3, 941 ps
     - recording sign-off against the specification's limits, SIGNOFF PASS
     - +147.7
     - 0
     - +7.6
     - n/a
     - 0
     - 244.24 mW
   * - g1062lp-f1
     - both levels 2.3, 941 ps
     - flat timing of g1200lp-r6 with release 1.0's top constraints
     - +139.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF
   * - g1200lp-corr-s8, g1200lp-top-s9
     - both levels 2.3, 833 ps
     - release sign-offs, SIGNOFF PASS (make signoff, 022ce17)
     - +37.2 / +39.7
     - 0
     - +6.8 / +7.6
     - n/a
     - 0
     - g1200lp-r6 rebuilt byte for byte
   * - g1062lp-corr-s2, g1062lp-top-s2
     - both levels 2.3, 941 ps
     - release sign-offs, SIGNOFF PASS (make signoff, 022ce17)
     - +55.8 / +147.7
     - 0
     - +6.8 / +7.6
     - n/a
     - 0
     - 29.01 / 244.24 mW
   * - g1200lp-f9, g1062lp-f2
     - both levels 2.3
     - flat timing in make signoff, 833 and 941 ps
     - +31.8 / +139.8
     - 0
     - +6.0 (FF)
     - n/a
     - n/a
     - func and shift at SS and FF

Records: ``corr_trial_synthesis.rst`` (trial synthesis and corr-p1, corr-p2), ``corr_route_1.rst`` (corr-r1), ``corr_signoff_1.rst``
(corr-s1), ``top_placement.rst`` (top-p1 to top-p3), ``top_route_1.rst`` (top-r1), ``flat_timing_1.rst`` (flat-1), ``top_signoff_1.rst`` (top-s1),
``port_budgets_1.rst`` (budgets-1), ``corr_route_2.rst`` (corr-r2, corr-r3, corr-s3), ``top_route_2.rst`` (top-r2 to
top-r5), ``flat_timing_2.rst`` (flat-2), ``signoff_2.rst`` (make signoff: corr-s4, top-s2, top-s3 and the own checks),
``top_ir_1.rst`` (ir-1), ``buffers_1.rst`` (top-x1 to top-x5, corr-r4, corr-x5, flat-3, top-r6, corr-v1, top-v1),
``signoff_3.rst`` (release 1.0: corr-s5, top-s4, flat-4 and the own checks), ``eco_1.rst`` (release 1.1's ECO: eco-x1,
eco-r1, eco-s1, flat-5), ``signoff_4.rst`` (release 1.1: corr-s6, top-s5, flat-6, eco-s2, flat-7 and the own checks),
``spares_1.rst`` (release 1.2's spare cells: spare-corr-r1, spare-corr-s1, spare-top-r1, spare-top-s1, flat-8),
``signoff_5.rst`` (release 1.2: spare-corr-s2, spare-top-s2, flat-9 and the own checks),
``trial_1.rst`` (trial on release 1.2: trial-x1, trial-r1, trial-s1), ``grade_1.rst`` (the 1.2 GHz grade: g1200-p1
to g1200-f3, g1200-corr-x1, g1200-corr-s1, g1200-top-s1), ``signoff_6.rst`` (release 2.0: g1200-corr-s2, g1200-top-s2,
g1200-f4 and the own checks), ``power_units_1.rst`` (release 2.0's power by unit), ``power_recovery_1.rst`` (release
2.1: g1200lp-r1 to g1200lp-r4, g1200lp-x1, g1200lp-x2, g1200lp-corr-s0, g1200lp-corr-s1, g1200lp-top-s1, g1200lp-f1,
g1200-i1, g1200lp-i1), ``signoff_7.rst`` (release 2.1: g1200lp-corr-s2, g1200lp-top-s2, g1200lp-f2, g1200lp-corr-s3, g1200lp-top-s3,
g1200lp-f3), ``signoff_8.rst`` (every release: corr-s7, top-s6, eco-s3, spare-corr-s3, spare-top-s3,
g1200-corr-s3, g1200-top-s3, g1200lp-corr-s4, g1200lp-top-s4, flat-10 to flat-12, g1200-f5, g1200lp-f4),
``signoff_9.rst`` (every release in one run: corr-s8, top-s7, eco-s4, spare-corr-s4, spare-top-s4, g1200-corr-s4,
g1200-top-s4, g1200lp-corr-s5, g1200lp-top-s5, flat-13 to flat-15, g1200-f6, g1200lp-f5, and the chain ports),
``signoff_10.rst`` (release 2.2: g1200lp-r5, g1200lp-corr-s6, g1200lp-top-s6, g1200lp-f6, g1200lp-corr-s7,
g1200lp-top-s7, g1200lp-f7), ``signoff_11.rst`` (release 2.3: g1200lp-r6,
g1200lp-top-s8, g1200lp-f8, g1062lp-corr-s1, g1062lp-top-s1, g1062lp-f1, g1200lp-corr-s8, g1200lp-top-s9, g1062lp-corr-s2,
g1062lp-top-s2, g1200lp-f9, g1062lp-f2).
