Hinsdale-RIM 2.1
================

Withdrawn: release 2.1 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 2.1 is the 1.2 GHz grade of the block with its power recovered. Its function, registers, ID
(0x5249_4D02), ports and the cycle at every port are release 2.0's: the crossbar read takes 8 cycles for all 64
requester-bank pairs, the probe echo 28, and a report 4,100 cycles a candidate plus 97. Its clock (``clk_core`` at
833 ps), outline, LEF, pins and pin order at both levels are release 2.0's, and so release 1.0's. Integration picks
2.0 or 2.1 by power: both fit the same place in the SoC with the same clock.

What changed is inside both levels (Hinsdale-RIM specification, section Release 2.1). Each lane sums its two products
of each part before the product register, which holds 34 flops in place of 64, and one clock gate ahead of the lanes
stops their clock tree between occasions. Each SRAM's clock runs only in the cycles that access it, since the SRAM's
view charges power at every edge. The partitions' load and read words, the crossbar's data words and the merge's stages
load only when what they hold is read. Every change is proved against release 2.0 from reset, or for the SRAM gate
shown on random accesses, each with a fault run. The partition's constraints give the tied partition index a hold
budget and take the chain ports' functional setup out, as the top's constraints do.

``make GRADE=1200lp`` built the release in ``build/g1200lp`` until release 2.2 took its place, and ``make signoff`` signed it off from a clean checkout
after rebuilding releases 1.0 to 2.0 to their released checksums. Its figures here are those of the recording runs g1200lp-corr-s1 and g1200lp-top-s1 on layout g1200lp-r4
(``runs/power_recovery_1.rst``). ``make signoff`` on a clean checkout of the release commit ``09b7812`` passed every
step in one run of 169 minutes. It rebuilt releases 1.0 to 2.0 to their checksums, rebuilt g1200lp-r4 byte for byte
and gave SIGNOFF PASS in release runs of both levels (g1200lp-corr-s3, g1200lp-top-s3) with the same figures, and flat
timing, the port budget split, the scan shift, the hand-off, the own checks and the power steps passed with their fault
runs (``runs/signoff_7.rst``). ``make signoff-all`` on a clean checkout of ``79471a6`` signed off releases 1.0 to 2.1
in one run of 271 minutes: every release run gave SIGNOFF PASS with its recorded figures (g1200lp-corr-s5 and
g1200lp-top-s5 for this release) and every other step passed (``runs/signoff_9.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 16 22

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - g1200lp-r4
     - g1200lp-corr-s1
     - SIGNOFF PASS
     - +37.2 ps, +6.8 ps
     - 0.28% / 0.28% of 1%
   * - ``rim_top``
     - g1200lp-r4
     - g1200lp-top-s1
     - SIGNOFF PASS
     - +35.8 ps, +7.0 ps
     - 1.17% / 1.31% of 2%

Release 2.0 had +2.6 / +5.2 ps in the partition and +43.9 / +2.6 ps at the top. The partition's setup margin grew
because its worst endpoints were the tied partition index and the chain ends, which release 2.1's constraints treat as
the top does; the top lost 8 ps of setup to the deeper partition tree and gained 4.4 ps of hold. Flat timing of both
levels passes with +31.8 ps of setup and +6.0 ps of hold (+17.3 / +6.5 in release 2.0). The own checks pass: SLVT
16.65% / 3.54% / 14.96% of the partition's, top's and block's cells, channels 11.61 um, port registers within 13.7 ps
of their mean arrival, summed drop 1.45% / 1.59%, 110 chains of at most 455 flops, spare reach 26.46 and 30.50 um, and
the views equal to release 1.0's.

The lane gate puts one more cell ahead of most of the partition's registers, so the block's clock insertion rose at
every corner: at SS from 352.2 to 388.5 ps, at TT from 263.6 to 290.1 ps and at FF from 214.5 to 235.6 ps (mean over
every register, flat, hand-off ``timing/summary.csv``).

Power
-----

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - partition, workload, as the sign-off counts it (at most 35.159)
     - 36.94
     - 31.55
   * - block, workload, as the sign-off counts it (at most 295.608)
     - 311.43
     - 265.81
   * - block, workload, each SRAM once
     - 230.27
     - 211.40
   * - block without SRAMs, workload (at most 142.44)
     - 158.27
     - 139.39
   * - block without SRAMs, between occasions (at most 9.05)
     - 18.09
     - 8.31
   * - block, one 500 us slot, as the sign-off counts it
     - 89.19 uJ
     - 46.69 uJ
   * - block without SRAMs, one 500 us slot
     - 12.87 uJ
     - 7.73 uJ

By class, in the workload and between occasions, and by unit, the specification has the tables (section Release 2.1).
The sign-off's figure falls further than the rest because the SRAM views now see a clock edge only when accessed: a
partition's three views draw 6.80 mW where they drew 10.15 mW.

Views
-----

``make GRADE=1200lp CORR_VIEW=routed handoff-grade`` wrote the release's views to ``build/g1200lp/handoff/rim_top``
with every view of release 2.0 and the same checks and fault runs. Its ``power/`` folder also holds the power between
occasions by class (``between_occasions.txt``), the clock-stopped floor (``floor.txt``) and the energy of one slot
(``slot_energy.txt``). The partition's LEF and pins are unchanged, so the integration notes for release 2.0 hold.

Open items
----------

* The report's staging registers still load in reset, when the merge's words may be stale. ``release_report`` proves
  that no such value reaches an output while ``m_axis_tvalid`` is high, assuming that no result arrives during a probe
  frame, which is not proved at the top; an assertion bound into the report checks it in all ten runs of the top-level
  bench (``make report-probe-check``), one of which holds both probe frames and results. While ``m_axis_tvalid`` is
  low after a reset, ``m_axis_tdata`` shows a header beat with the slot flags taken in reset, until the first report
  or response.
* The SRAM clock gates are shown equal to release 2.0's wrappers on 200,000 random accesses, not proved.
* The partition's constraints differ from release 2.0's in ``part_id``'s hold budget and the chain ports' functional
  setup; integration keeps ``part_id`` tied, as before. The wiring that the chain ports' false path rests on is checked
  on the final netlists (``make chain-ports``, ``runs/signoff_9.rst``).
* Flow-level power recovery and RVT flops were tried or estimated and not taken (``runs/power_recovery_1.rst``).
* Seven of the sign-off's mutants in changed units survive the benches. Five are proved equal to the release's RTL,
  partition 93 and 109 only where the holding chain is read outside reset. Partition 5 (a lane gate's test enable
  inverted) and 29 (the partial-sum store's gate clocked on the falling edge) break the shift and clock rules that
  ``make clock-rules`` checks on the RTL (test plan, section Clock and scan rules); their functional equality is not
  proved, and the test plan gives their reasons (section Release 2.1).
* The open items of release 2.0 stand, but its thin partition setup (now +37.2 ps) and top hold (now +7.0 ps).
* Replaced by release 2.2, which mends two faults of this release: a probe whose mask names one requester sets
  STATUS.CONFLICT when a higher requester last read the same bank, and the status snapshot reloads at every edge of a
  core reset while ``pclk`` may still take it (Hinsdale-RIM release 2.2 note). Release 2.1 shares its sources with
  release 2.2 and builds only at commits before 2.2, such as ``82b040c``.
