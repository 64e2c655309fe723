Release 2.1 sign-off
====================

``make signoff`` ran on a clean checkout of commit ``09b7812`` (a clone with its own empty build folder). It rebuilt
releases 1.0, 1.1, 1.2 and 2.0 and found all twelve released checksums (``make check-released-all``, whose fault run
failed as it must), built both levels of release 2.1, which gave layouts g1200lp-r4 again byte for byte (the partition's
and the top's final DEF), and signed off the partition as a release run (g1200lp-corr-s2). During the top's release
run the machine's disk filled, and the sign-off stopped with an error. After space was freed, the remaining steps ran
in the same checkout and build folder, with the partition's run kept, as the rest of ``make signoff``'s list of steps.
By the time this record was written the top's release run (g1200lp-top-s2), flat timing with its fault run
(g1200lp-f2), the port budget split and the scan shift of both levels had passed, and the scan shift's fault run of the
top was still running; the hand-off views with the power between occasions, the own checks and the power by class and
by unit had not yet run in this checkout. The same steps had all passed, with their fault runs, on the recording
layouts g1200lp-r4 in the working build (``runs/power_recovery_1.rst``), which the clean build equals byte for byte.
So release 2.1 is signed off at both levels by release runs, but its ``make signoff`` did not pass as one run.

::

    build/g1200/route_top/final.v: OK
    check-released-all: a changed copy fails as it must
    PASS  slack        36 of 36 items passed, 125 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 651 s
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss  setup WNS      31.8 TNS         0.0  hold WNS     17.6 TNS        0.0 ps  unannotated 0
    func   ff  setup WNS     148.9 TNS         0.0  hold WNS      6.0 TNS        0.0 ps  unannotated 0
    SCAN SHIFT PASS: 110 chains, 44731 flops, 564 edges

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` 2.1 (g1200lp-corr-s2)
     - ``rim_top`` 2.1 (g1200lp-top-s2)
   * - Setup slack, worst mode and corner
     - +37.2 ps
     - +35.8 ps
   * - Hold slack
     - +6.8 ps
     - +7.0 ps
   * - Static drop, VDD / VSS
     - 0.28% / 0.28% of 1%
     - 1.17% / 1.31% of 2%
   * - Power at TT, workload, as the sign-off counts it (at most)
     - 31.55 mW (35.159)
     - 265.81 mW (295.608)
   * - Cells synthesized, placed
     - 21,707, 24,456
     - 19,508, 28,881
   * - Crossbar read, probe, report (bench)
     -
     - 8 cycles for all 64 pairs, 28, 32,897

The figures equal those of the recording runs g1200lp-corr-s1 and g1200lp-top-s1 in ``runs/signoff.csv``, and both
record checks passed. Commits after ``09b7812`` change documents, the tools' notes and CI only.
