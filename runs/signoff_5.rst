Release 1.2 sign-off
====================

``make signoff`` ran on a clean checkout of commit ``ee47064`` (a clone with its own empty build folder). It rebuilt
release 1.0's partition and release 1.1's top and checked them against ``runs/released.sha256``: both DEFs and both
netlists equalled those of corr-r4 and eco-r1, and a changed copy failed the check as it must. The checksums were taken
from the databases that the release runs corr-s6 and eco-s2 had signed off, before the spare stages were written. It then added the spare
cells at both levels, which gave layouts spare-corr-r1 and spare-top-r1 again byte for byte, and signed off both as
release runs (spare-corr-s2 and spare-top-s2), with flat timing (flat-9), the own checks, the scan shift of both levels,
the hand-off views with the spare lists and the power by class, each with its fault runs. Every step passed, and the
whole run took 87 minutes on this machine.

::

    build/rim_corr/final.def: OK
    build/rim_corr/final.v: OK
    build/eco/top/final.def: OK
    build/eco/top/final.v: OK
    PASS  frozen       5 of 5 items passed, 95 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rim_corr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 247 s
    PASS  slack        36 of 36 items passed, 693 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rim_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` 1.2 (spare-corr-s2)
     - ``rim_top`` 1.2 (spare-top-s2)
   * - Setup slack, worst mode and corner
     - +4.8 ps
     - +59.8 ps
   * - Hold slack
     - +4.1 ps
     - +5.4 ps
   * - Static drop, VDD / VSS
     - 0.35% / 0.30% of 1%
     - 1.23% / 1.37% of 2%
   * - Power at TT, workload, as the sign-off gives it
     - 33.04 mW
     - 277.97 mW
   * - Power with each SRAM counted once
     - 24.02 mW
     - 205.77 mW for the block
   * - Placed cells, cell area
     - 24,788, 4,105 um2
     - 27,021, 4,425 um2
   * - ``[frozen]`` figures
     - 250 cells added, none removed, moved or resized, 38 nets routed again
     - 475 cells added, none removed, moved or resized, 64 nets routed again

The release runs' figures are within the record of the recording runs spare-corr-s1 and spare-top-s1, whose figures
they repeat. Flat timing of both levels (flat-9), func and shift at SS and FF::

    func   ss  setup WNS      19.4 TNS         0.0  hold WNS     17.5 TNS        0.0 ps  unannotated 0
    func   ff  setup WNS     211.0 TNS         0.0  hold WNS      5.2 TNS        0.0 ps  unannotated 0
    flat timing PASSED: 2 modes x 2 corners

The own checks, each with its fault run failing as it must::

    vt block: SLVT 25,949 of 225,325 cells (top and 8 partitions), 11.52% (at most 35%) PASS
    channels u_corr0 to u_corr1: 11.610 um (at most 12 um) PASS          (and the five others alike)
    ir VDD: partition 0.345% + top 1.228% = 1.574%, 11.02 mV (at most 3%) PASS
    ir VSS: partition 0.303% + top 1.372% = 1.675%, 11.72 mV (at most 3%) PASS
    port clock ss spread: 14.3 ps from the mean (at most 47.05 ps) PASS; tt 13.3 ps PASS; ff 13.0 ps PASS
    spares distance: 24538 cells checked, worst at 19.21 um from spare_c07_oai21_1 (at most 30) PASS
    spares distance: 26546 cells checked, worst at 32.59 um from spare_c14_tiehi (at most 40) PASS
    SCAN SHIFT PASS: 12 chains, 5301 flops, 564 edges
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges

The hand-off of release 1.2 went to ``build/spare/handoff/rim_top`` with every view's check and fault run, and its kept
views equal release 1.0's::

    release check: 4 views equal those of build/handoff/rim_top: rim_top.lef rim_top_pins.csv rim_corr_pins.csv rim_corr_budgets.csv
    partition LEF: equal to release 1.0's
    spare list: 250 spares in 10 clusters, build/spare/handoff/rim_top/rim_corr_spares.csv
    spare list: 475 spares in 19 clusters, build/spare/handoff/rim_top/rim_top_spares.csv

The power by class reproduced both sign-off reports to 1 nW and gave 24.02 mW a partition and 205.77 mW for the block
with each SRAM counted once, and each of its fourteen damaged copies failed. The trial change is not part of
``make signoff``; its run trial-s1 stands (``runs/trial_1.rst``). ``make signoff-all``, which signs off releases 1.0
and 1.1 as well, was not run at this commit; their last clean run is that of ``runs/signoff_4.rst``.
