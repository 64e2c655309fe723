Release 2.1 sign-off
====================

``make signoff`` ran on a clean checkout of the release commit ``09b7812`` (a clone with its own empty build folder) and
passed every one of its 21 steps in one run of 169 minutes, beside other runs on the machine. It rebuilt releases 1.0,
1.1, 1.2 and 2.0 and found all twelve released checksums (``make check-released-all``, whose fault run failed as it
must), built both levels of release 2.1, which gave layouts g1200lp-r4 again byte for byte (the partition's and the
top's final DEF and netlist, and the top's GDS), and signed off both as release runs (g1200lp-corr-s3,
g1200lp-top-s3). Flat timing (g1200lp-f3), the port budget split, the scan shift of both levels, the hand-off views
with the power between occasions and the slot energy, the own checks, the power by class and by unit, the clock gates
and trees and the RTL's gate shares followed, each with its fault run.

An earlier clean run of the same commit (g1200lp-corr-s2, g1200lp-top-s2, g1200lp-f2) stopped when the machine's disk
filled during the top's sign-off. Its remaining steps were resumed by hand in the same checkout, so that run did not
count as one ``make signoff``. Its figures equal those below.

::

    build/g1200/route_top/final.v: OK
    check-released-all: a changed copy fails as it must
    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3115 s
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss  setup WNS      31.8 TNS         0.0  hold WNS     17.6 TNS        0.0 ps  unannotated 0
    func   ff  setup WNS     148.9 TNS         0.0  hold WNS      6.0 TNS        0.0 ps  unannotated 0
    SCAN SHIFT PASS: 110 chains, 44731 flops, 564 edges
    ir VDD: partition 0.277% (its own limit 1%) + top 1.173% (its own limit 2%) = 1.450%, 10.15 mV (at most 3%) PASS
    same views: 4 views equal release 1.0's (rim_corr.lef, rim_corr_pins.csv, rim_top.lef, rim_top_pins.csv) PASS
    level          workload mW     idle mW   occasion uJ     rest uJ     slot uJ     mean mW
    block               265.81       83.42         7.256      39.431      46.686       93.37

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` 2.1 (g1200lp-corr-s3)
     - ``rim_top`` 2.1 (g1200lp-top-s3)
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
record checks passed. The block's power without the SRAMs between occasions is 8.31 mW (80.31 mW with each SRAM once,
less 72.00 mW of SRAMs). Commits after ``09b7812`` change documents, the tools' notes, CI, the proofs and the order in
which ``make signoff-all`` runs the steps; none changes a step of ``make signoff``.
