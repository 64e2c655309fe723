Sign-off of every release
=========================

``make signoff-all`` ran once on a clean checkout of commit ``4fdad31`` (a clone with its own empty build folder),
the first run of its side-by-side order: release 2.1's check of releases 1.0 to 2.0 against their twelve released
checksums first, then the releases' sign-off runs in two chains (1.0, 1.1, 1.2 and 2.0, 2.1), each release's other
steps behind its runs, four jobs at once. Release 2.1's own ``make signoff`` (``runs/signoff_7.rst``) and a CI run
went on in other checkouts beside it for its first two and a half hours.

Every sign-off run of every release gave SIGNOFF PASS as a release run, with the figures of its recording run in
``runs/signoff.csv``, but ``make signoff-all`` did not pass as one run. Three steps failed for the machine and not for
the design:

* Release 1.1's top sign-off (``signoff-eco``) was killed in its last check, when the machine's 48 GB of memory ran
  out with three top sign-off runs and two hand-offs going (47.9 GB used at 07:33). Make then skipped release 1.1's
  and 1.2's later jobs, since a failed job stops the jobs after it.
* The scan shift of release 1.0's and release 2.0's tops ran side by side beside three sign-off runs and stopped at
  the simulation's limit of half an hour (exit status 124). Alone they take about 14 minutes.

These steps, and the jobs that make had skipped, were run by hand in the same checkout with the step lists of the
Makefile (``RELEASE_1_1_SIGNOFF`` and the others), in the same order, and all passed. The listing gives the failed lines
and the passes that followed. Commit ``aa3ceb6`` lowers ``SIGNOFF_JOBS`` to 3 and gives the tops' scan shift
simulations one lock. That order has not yet run as a whole.

::

    check-released-all: a changed copy fails as it must
    SIGNOFF PASS rim_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make[2]: *** [flow/rim_top/eco.mk:102: signoff-eco] Killed
    SCAN SHIFT FAIL: simulation exit status 124, see build/scan_shift_top/final/run.log
    SIGNOFF PASS rim_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN SHIFT PASS: 110 chains, 48539 flops, 564 edges
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    SIGNOFF PASS rim_corr_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rim_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
     - corr-s7
     - +4.9, +3.7 ps
     - 0.35% of 1%
     - 33.04 mW
   * - 1.0
     - ``rim_top``
     - top-s6
     - +60.8, +4.4 ps
     - 1.37% of 2%
     - 277.95 mW
   * - 1.1
     - ``rim_top_eco``
     - eco-s3
     - +59.6, +5.4 ps
     - 1.37% of 2%
     - 277.97 mW
   * - 1.2
     - ``rim_corr_spare``
     - spare-corr-s3
     - +4.8, +4.1 ps
     - 0.35% of 1%
     - 33.04 mW
   * - 1.2
     - ``rim_top_spare``
     - spare-top-s3
     - +59.8, +5.4 ps
     - 1.37% of 2%
     - 277.97 mW
   * - 2.0
     - ``rim_corr_1200``
     - g1200-corr-s3
     - +2.6, +5.2 ps
     - 0.47% of 1%
     - 36.94 mW
   * - 2.0
     - ``rim_top_1200``
     - g1200-top-s3
     - +43.9, +2.6 ps
     - 1.53% of 2%
     - 311.43 mW
   * - 2.1
     - ``rim_corr_1200lp``
     - g1200lp-corr-s4
     - +37.2, +6.8 ps
     - 0.28% of 1%
     - 31.55 mW
   * - 2.1
     - ``rim_top_1200lp``
     - g1200lp-top-s4
     - +35.8, +7.0 ps
     - 1.31% of 2%
     - 265.81 mW

Flat timing passed for every release, with its fault run: release 1.0 +19.4 / +5.2 ps (flat-10), release 1.1 +19.4 /
+5.2 ps (flat-11), release 1.2 +19.4 / +5.2 ps (flat-12), release 2.0 +17.3 / +6.5 ps (g1200-f5) and release 2.1 +31.8 / +6.0 ps
(g1200lp-f4). The scan shift of both levels, the own checks, the hand-off views and, where a release has them, the
power by class, the spare reach, the views that must equal release 1.0's and release 2.1's power between occasions and
by unit passed with their fault runs. ``make signoff-all`` began at 05:07 and ended at 09:38 (271 minutes), failing on the three steps above. The steps run
by hand ended at 10:05, all passed.
