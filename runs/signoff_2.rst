Sign-off of both levels
=======================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels in ``build/rim_corr`` and ``build/route_top`` from the
committed flow, and ran every step on them. The layouts came out byte for byte those of runs corr-r3 and top-r5. The
partition's sign-off (run corr-s4) passed. The top's first sign-off in this run read a drop of 2.22% on VDD against
1.90% on VSS, because a VDD bump covered one M9 strap and a VSS bump two. It was stopped once the bumps were centred
between two straps of their rail (a change of the feed points only: the grid stage wrote an identical database). The
top's sign-off was then run again by its own target (``make CORR_VIEW=routed signoff-top SIGNOFF_FLAGS=--record``, run
top-s2), and the summed drop check after it. All the other steps ran once, in the make signoff run.

::

    SIGNOFF PASS rim_corr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 2332 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rim_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's partition view at the typical corner was not rebuilt in that run: the layout stages read only the slow and
fast views, and ``make signoff-top`` did not ask for the typical one, so top-s2 read the typical view of the first
partition (corr-r1). On a clean checkout of commit ``fa1f5a6`` (a clone with its own build folder), ``make signoff``
found this: the top's sign-off stopped at every check that reads the typical view. With ``signoff-top`` now building
every corner's view (commit ``05139f5``), the top's sign-off ran again in that clean build (run top-s3), with
``--record``. It gave SIGNOFF PASS with the same figures as top-s2 but the power (281.316 mW against 281.324), and
its figures are those in ``runs/signoff.csv``. In the same clean build the partition's sign-off (corr-s4 again) passed
its record check against the recorded figures, both layouts came out byte for byte those of corr-r3 and top-r5, and
flat timing, the port budget split, the own checks, the scan shift of both levels with their fault runs and the
hand-off views all ran and passed; the summed drop check ran after top-s3.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` (corr-s4)
     - ``rim_top`` (top-s2, top-s3)
   * - Setup slack, worst mode and corner
     - +5.4 ps
     - +96.0 ps (partitions by their timing views)
   * - Hold slack
     - +5.8 ps
     - +10.5 ps
   * - Port registers from their mean, ``clk_core`` at SS
     - 5.6 ps of 47.05
     - 7.5 ps of 47.05
   * - Clock-pin slew at TT
     - 37.6 ps of 60
     - 34.8 ps of 60
   * - Static drop, VDD / VSS
     - 0.39% / 0.35% of 1%
     - 1.95% / 1.89% of 2%
   * - Power at TT, workload
     - 33.2 mW
     - 281.3 mW (281.316 in top-s3)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.8% / 99.7%
   * - Mutants caught, all / control
     - 90% / 85%
     - 93.3% / 95%
   * - Synthesized cells
     - 22,163
     - 18,808 (top's own)

The own checks:

::

    flat timing: func ss setup 19.5 hold 28.3, func ff 231.4 / 10.2, shift ss 632.8 / 28.3, shift ff 777.0 / 10.2 ps: PASSED
    vt block: SLVT 20,253 of 259,684 cells (top and 8 partitions), 7.80% (at most 35%) PASS
    utilization outline: 3413.1 um2 of synthesized cells and 2809.0 um2 of SRAM in 127.062 x 98.010 um of core, 49.96% PASS
    channels u_corr0 to u_corr1: 11.610 um (at most 12 um) PASS          (and the five others alike)
    ir VDD: partition 0.385% + top 1.955% = 2.341%, 16.40 mV (at most 3%) PASS
    ir VSS: partition 0.351% + top 1.892% = 2.243%, 15.66 mV (at most 3%) PASS
    port clock ss spread: 9.0 ps from the mean (at most 47.05 ps) PASS; tt 8.7 ps PASS; ff 10.1 ps PASS
    SCAN SHIFT PASS: 12 chains, 5301 flops (partition)
    SCAN SHIFT PASS: 110 chains, 48539 flops, 564 edges (block)

Each fault run failed its check as it must: flat timing without one partition's SPEF and with a 500 ps clock; SLVT,
utilization, channels, summed drop and port clocks each on a damaged input; the partition's scan shift with a flop
skipped and with a clock gate's test enable tied low; the block's with a flop skipped in the top, one skipped in one
partition copy, and a top clock gate's test enable tied low. ``make handoff`` wrote and checked every view.

What was not run or not judged
------------------------------

- The DRC deck ran on 314 of the top's 1,568 windows, the sign-off's sample; 321,582 markers of 15 rules that stock
  blocks break too are not judged.
- There is no LVS deck for ASAP7: the sign-off traces the GDS's metal and vias to the cells' pins, and the partitions
  at the top only to their pins.
- The top's drop counts each partition's 33.2 mW as one load on its instance, and the summed check adds the partition's
  own drop to the top's worst, which lies at a partition.
- Power and drop rest on the SRAMs' abstract power (4 and 2.5 mW) and are estimates. Paths through the SRAMs use their
  typical-only views with a 10% derate.
- The top's slack times the partitions by their Liberty views; flat timing covers the paths inside them.
- Two lines of ``rim_sequencer`` (a window waiting for its occasion) are not covered; they cannot be reached at sixteen
  lanes, and coverage is over the bar without an exclusion.
