Release 2.0 sign-off
====================

``make signoff`` ran on a clean checkout of commit ``0a99b8e`` (a clone with its own empty build folder). It built both
levels of the 1.2 GHz grade from release 1.1's sources at 833 ps, which gave layouts g1200-r3 again byte for byte (the
partition's and the top's final DEF and netlist), and signed off both as release runs (g1200-corr-s2 and
g1200-top-s2), with flat timing (g1200-f4), the port budget split, the scan shift of both levels, the hand-off views
with the spare lists, maps and power by class, and the own checks, each with its fault runs. Every step passed, and the
whole run took 89 minutes on this machine.

::

    PASS  slack        36 of 36 items passed, 94 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rim_corr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 602 s
    PASS  drc          3 of 3 items passed, 2345 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rim_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss  setup WNS      17.3 TNS         0.0  hold WNS     17.4 TNS        0.0 ps  unannotated 0
    shift  ff  setup WNS     663.5 TNS         0.0  hold WNS      6.5 TNS        0.0 ps  unannotated 0
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    same views: 4 views equal release 1.0's (rim_corr.lef, rim_corr_pins.csv, rim_top.lef, rim_top_pins.csv) PASS

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` 2.0 (g1200-corr-s2)
     - ``rim_top`` 2.0 (g1200-top-s2)
   * - Setup slack, worst mode and corner
     - +2.6 ps
     - +43.9 ps
   * - Hold slack
     - +5.2 ps
     - +2.6 ps
   * - Static drop, VDD / VSS
     - 0.47% / 0.34% of 1%
     - 1.37% / 1.53% of 2%
   * - Power at TT, workload, sign-off (each SRAM once)
     - 36.94 mW (26.79 mW)
     - 311.43 mW (230.27 mW)
   * - Cells synthesized, placed
     - 23,683, 26,587
     - 18,926, 26,794
   * - Die area against its goal
     - 12,944 of 12,945 um2
     - 153,555 of 153,556 um2
   * - Crossbar read, occasion, report (bench)
     - 
     - 8 cycles for all 64 pairs, 32,855, 32,897

The figures equal those of the recording runs g1200-corr-s1 and g1200-top-s1 in ``runs/signoff.csv``, and both
record checks passed. The own checks gave the same figures as on g1200-r3 (``runs/grade_1.rst``): SLVT 10.78% of the
block, channels 11.61 um, summed drop 1.85% VDD and 1.87% VSS, port registers within 13.7 ps of their mean, spare reach
26.7 um and 32.5 um to logic spares, and the four views equal to release 1.0's. Each fault run failed as it must.

After this run one change followed, to the hand-off only: the power fault runs had written their damaged copies into
the hand-off folder's ``power/``. The power by class is now made in ``build/g1200/power`` and copied to the hand-off
(commit ``6276893``), which was run by hand on g1200-r3 with the fault run; ``make signoff`` was not run again after it.
``make signoff-all`` was not run at this commit.
