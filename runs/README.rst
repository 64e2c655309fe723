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

Records: ``corr_trial_synthesis.rst`` (trial synthesis and corr-p1, corr-p2), ``corr_route_1.rst`` (corr-r1), ``corr_signoff_1.rst``
(corr-s1), ``top_placement.rst`` (top-p1 to top-p3), ``top_route_1.rst`` (top-r1), ``flat_timing_1.rst`` (flat-1).
