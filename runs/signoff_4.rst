Release 1.1 sign-off
====================

``make signoff`` ran on a clean checkout of commit ``3a3e973`` (a clone with its own empty build folder). It rebuilt
release 1.0's two levels to GDS (layouts corr-r4 and top-r6 again, byte for byte) and signed them off as release runs
(corr-s6 and top-s5), with flat timing (flat-6), the port budget split, the own checks, the scan shift of both levels,
the hand-off views and every fault run. It then applied release 1.1's ECO to that top (layout eco-r1 again) and ran the
ECO's sign-off as a release run (eco-s2), flat timing (flat-7), the own checks, the scan shift of every block chain and
release 1.1's hand-off views, each with its fault runs. Every step passed. The ECO's figures in ``runs/signoff.csv``
were written by its recording run eco-s1 on the same layout, and the release run's record check passed.

::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rim_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 285 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  drc          3 of 3 items passed, 2124 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rim_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` (corr-s6)
     - ``rim_top`` 1.0 (top-s5)
     - ``rim_top`` 1.1 (eco-s2)
   * - Setup slack, worst mode and corner
     - +4.9 ps
     - +60.8 ps
     - +59.6 ps
   * - Hold slack
     - +3.7 ps
     - +4.4 ps
     - +5.4 ps
   * - Clock-pin slew at TT, of 60 ps
     - 37.8 ps
     - 40.6 ps
     - 54.3 ps
   * - Static drop, VDD / VSS
     - 0.35% / 0.30% of 1%
     - 1.23% / 1.37% of 2%
     - 1.23% / 1.37% of 2%
   * - Power at TT, workload
     - 33.04 mW
     - 277.95 mW
     - 277.97 mW
   * - Placed cells, cell area
     - 24,538, 4,069 um2
     - 26,362, 4,332 um2
     - 26,546, 4,356 um2
   * - Synthesized cells
     - 22,163
     - 19,197 (top's own)
     - 18,877 (top's own, patched RTL)
   * - ``[frozen]`` figures
     - n/a
     - n/a
     - 294 cells added, 110 removed, 0 moved, 0 resized, 774 nets routed again

Flat timing of release 1.0 (flat-6) and of release 1.1 (flat-7), both levels, func and shift at SS and FF::

    flat-6  func   ss  setup WNS      19.4  hold WNS     18.4 ps     func   ff  hold WNS      5.2 ps
    flat-7  func   ss  setup WNS      19.4  hold WNS     17.5 ps     func   ff  hold WNS      5.2 ps
    flat timing PASSED: 2 modes x 2 corners          (each)

The own checks of release 1.1 (on eco-r1 with the partitions of corr-r4) give release 1.0's figures but for the SLVT
share, each with its fault run failing as it must::

    vt block: SLVT 25,949 of 222,850 cells (top and 8 partitions), 11.64% (at most 35%) PASS
    channels u_corr0 to u_corr1: 11.610 um (at most 12 um) PASS          (and the five others alike)
    ir VDD: partition 0.345% + top 1.228% = 1.574%, 11.02 mV (at most 3%) PASS
    ir VSS: partition 0.303% + top 1.372% = 1.675%, 11.72 mV (at most 3%) PASS
    port clock ss spread: 14.3 ps from the mean (at most 47.05 ps) PASS; tt 13.3 ps PASS; ff 13.0 ps PASS
    SCAN SHIFT PASS: 110 chains, 48571 flops, 564 edges
    release check: 6 views equal those of build/handoff/rim_top: rim_top.lef rim_top_pins.csv rim_corr_pins.csv rim_corr.gds rim_corr.spef rim_corr_budgets.csv

The whole run took 155 minutes on this machine, the release 1.1 steps 76 of them.

What was not run or not judged
------------------------------

Everything listed for release 1.0 in ``signoff_3.rst`` holds for both releases here: the DRC deck's sample of windows,
no LVS deck for ASAP7, each partition as one load in the top's drop, the SRAMs' abstract power, partitions timed by
their views at the top, two unreachable sequencer lines and the surviving mutants. For release 1.1, the sign-off's
mutant draw holds none in the tag's logic, and the bench does not tell a header built from the east copy of the tag
from one built from the buffered copy (see the test plan, section Release 1.1).
