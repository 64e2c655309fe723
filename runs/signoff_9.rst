Sign-off of every release in one run
====================================

``make signoff-all`` ran once on a clean checkout of commit ``79471a6`` (a clone with its own empty build folder),
with the order of ``aa3ceb6``: release 2.1's check of releases 1.0 to 2.0 against their twelve released checksums
first, then the releases' sign-off runs in two chains (1.0, 1.1, 1.2 and 2.0, 2.1), each release's other steps
behind its runs, three jobs at once, and one lock on the tops' scan shift simulations. No other make, sign-off or CI
run went on beside it; proofs and rule checks of the RTL, each under three minutes, ran in another checkout.

It began at 10:45:30 and ended at 15:16:09 (16,239 s, 271 minutes) with ``make signoff-all: every step passed`` and
exit status 0. Memory peaked at 39.5 GB of 48 (11:33, three sign-off runs side by side), read every 20 s. The scan
shift of release 1.0's top, which hit its limit in the run of ``runs/signoff_8.rst``, waited for the lock while
release 2.0's ran and then passed.

::

    check-released-all: a changed copy fails as it must
    SIGNOFF PASS rim_corr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rim_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    SCAN SHIFT PASS: 110 chains, 48539 flops, 564 edges
    SIGNOFF PASS rim_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS: 110 chains, 44731 flops, 564 edges
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    check-released: a changed copy fails as it must
    SIGNOFF PASS rim_corr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    make signoff-all: every step passed

.. list-table:: Release runs
   :header-rows: 1

   * - Release
     - Configuration
     - Run
     - Setup, hold
     - Drop, worst rail
     - Power at TT
   * - 1.0
     - ``rim_corr``
     - corr-s8
     - +4.9, +3.7 ps
     - 0.35% of 1%
     - 33.04 mW
   * - 1.0
     - ``rim_top``
     - top-s7
     - +60.8, +4.4 ps
     - 1.37% of 2%
     - 277.95 mW
   * - 1.1
     - ``rim_top_eco``
     - eco-s4
     - +59.6, +5.4 ps
     - 1.37% of 2%
     - 277.97 mW
   * - 1.2
     - ``rim_corr_spare``
     - spare-corr-s4
     - +4.8, +4.1 ps
     - 0.35% of 1%
     - 33.04 mW
   * - 1.2
     - ``rim_top_spare``
     - spare-top-s4
     - +59.8, +5.4 ps
     - 1.37% of 2%
     - 277.97 mW
   * - 2.0
     - ``rim_corr_1200``
     - g1200-corr-s4
     - +2.6, +5.2 ps
     - 0.47% of 1%
     - 36.94 mW
   * - 2.0
     - ``rim_top_1200``
     - g1200-top-s4
     - +43.9, +2.6 ps
     - 1.53% of 2%
     - 311.43 mW
   * - 2.1
     - ``rim_corr_1200lp``
     - g1200lp-corr-s5
     - +37.2, +6.8 ps
     - 0.28% of 1%
     - 31.55 mW
   * - 2.1
     - ``rim_top_1200lp``
     - g1200lp-top-s5
     - +35.8, +7.0 ps
     - 1.31% of 2%
     - 265.81 mW

Every run is a release run (``report.json`` with ``release`` true), and each figure that ``runs/signoff.csv`` records
for its configuration equals the run's to 0.1% (setup and hold slack, drop and power among them), read from each
run's ``report.json``. Flat timing passed for every release, with its fault run: release 1.0 +19.4 / +5.2 ps
(flat-13), release 1.1 +19.4 / +5.2 ps (flat-14), release 1.2 +19.4 / +5.2 ps (flat-15), release 2.0 +17.3 / +6.5 ps
(g1200-f6) and release 2.1 +31.8 / +6.0 ps (g1200lp-f5), setup at SS and hold at FF in ``func``. The port budget
split, the scan shift of both levels, the own checks, the hand-off views and, where a release has them, the power by
class, the spare reach, the views that must equal release 1.0's and release 2.1's power between occasions, by unit,
clock gates, clock trees and RTL activity passed with their fault runs.

Chain ports
-----------

``make chain-ports chain-ports-fault`` ran afterwards on the same build folder, from a clean checkout of commit
``e623c36``, which adds the check and changes nothing that the build reads. Both levels of every release hold all
four rules (each partition: 12 ``scan_in`` bits reaching 12 scan inputs under ``scan_en``, 12 ``scan_out`` bits
driven by chain ends; each top: 26 ``scan_in`` bits reaching 14 scan inputs and the partitions' ``scan_in`` pins, 96
partition ``scan_out`` bits reaching only ``scan_out`` ports, 110 ``scan_out`` bits), and each of the seven fault
runs on release 2.1's netlists failed on its rule::

    == release 1.0
    chain ports: in, select, out hold PASS
    chain ports: in, select, out and end hold PASS
    ...
    == release 2.1
    chain ports: in, select, out hold PASS
    chain ports: in, select, out and end hold PASS
    chain ports fault corr-in: failed on rule in as it must
    ...
    chain ports fault top-end: failed on rule end as it must
