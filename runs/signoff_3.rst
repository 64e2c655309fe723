Release 1.0 sign-off
====================

``make signoff`` ran on a clean checkout of commit ``593d7c4`` (a clone with its own empty build folder). It rebuilt
both levels to GDS (layouts corr-r4 and top-r6, the same figures as the runs of that name), gave each level's sign-off
as a release run, and ran flat timing, the port budget split, the own checks, the scan shift of both levels, the
hand-off views and every fault run. Every step passed. The figures in ``runs/signoff.csv`` had been written by
recording runs on the same layouts (corr-v1 and top-v1 in the run table, and a full recording run of the partition),
since a release run compares with the record and cannot write it. Both release runs passed their record check.

::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS rim_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``rim_corr`` (corr-s5)
     - ``rim_top`` (top-s4)
   * - Setup slack, worst mode and corner
     - +4.9 ps
     - +60.8 ps (partitions by their timing views)
   * - Hold slack
     - +3.7 ps
     - +4.4 ps
   * - Port registers from their mean, ``clk_core`` at SS
     - 5.6 ps of 47.05
     - 7.4 ps of 47.05
   * - Clock-pin slew at TT
     - 37.8 ps of 60
     - 40.6 ps of 60
   * - Static drop, VDD / VSS
     - 0.35% / 0.30% of 1%
     - 1.23% / 1.37% of 2%
   * - Power at TT, workload
     - 33.04 mW
     - 277.9 mW
   * - Placed cells, cell area
     - 24,538, 4,069 um2
     - 26,362, 4,332 um2
   * - Die area against its goal
     - 12,944 of 12,945 um2
     - 153,555 of 153,556 um2
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.8% / 99.7%
   * - Mutants caught, all / control
     - 90% / 85% (27 of 30, 17 of 20)
     - 93.3% / 95% (28 of 30, 19 of 20)
   * - Synthesized cells
     - 22,163
     - 19,197 (top's own)

Exit criterion 2, from the bench's FIGURE lines in the top's sign-off folder (``scripts/exit_criteria.py``, which
fails on a folder without them)::

    source               run                    pairs latency min latency max    occasion      report
    RTL                  probe                     64           8           8           -           -
    RTL                  workload                   -           -           -       32855       32897
    synthesized netlist  probe.ones                64           8           8           -           -
    synthesized netlist  workload.ones              -           -           -       32855       32897
    final netlist        probe.seed1               64           8           8           -           -
    final netlist        workload.seed3             -           -           -       32855       32897
    exit criteria PASS: crossbar latency and occasion time on the RTL and both netlists

Every run on each netlist (all ones and three random starts, for ``probe`` and ``workload``) gave the same figures;
six of the eighteen lines are shown. The crossbar's read latency is 8 cycles for all 64 pairs, against at most 9 and
equal, and an occasion takes 32,855 cycles, against 32,768 + 1,000.

The own checks and flat timing (run flat-4)::

    func   ss  setup WNS      19.4 TNS         0.0  hold WNS     18.4 TNS        0.0 ps  unannotated 0
    func   ff  setup WNS     211.0 TNS         0.0  hold WNS      5.2 TNS        0.0 ps  unannotated 0
    shift  ss  setup WNS     643.8 TNS         0.0  hold WNS     18.4 TNS        0.0 ps  unannotated 0
    shift  ff  setup WNS     780.8 TNS         0.0  hold WNS      5.2 TNS        0.0 ps  unannotated 0
    flat timing PASSED: 2 modes x 2 corners
    vt block: SLVT 25,948 of 222,666 cells (top and 8 partitions), 11.65% (at most 35%) PASS
    utilization outline: 3413.1 um2 of synthesized cells and 2809.0 um2 of SRAM in 127.062 x 98.010 um of core, 49.96% PASS
    channels u_corr0 to u_corr1: 11.610 um (at most 12 um) PASS          (and the five others alike)
    ir VDD: partition 0.345% + top 1.228% = 1.574%, 11.02 mV (at most 3%) PASS
    ir VSS: partition 0.303% + top 1.372% = 1.675%, 11.72 mV (at most 3%) PASS
    port clock ss spread: 14.3 ps from the mean (at most 47.05 ps) PASS; tt 13.3 ps PASS; ff 13.0 ps PASS
    SCAN SHIFT PASS: 12 chains, 5301 flops (partition)
    SCAN SHIFT PASS: 110 chains, 48539 flops, 564 edges (block)

Each fault run failed its check as it must: flat timing without one partition's SPEF and with a 500 ps clock; SLVT,
utilization, channels, summed drop and port clocks each on a damaged input; the partition's scan shift with a flop
skipped and with a clock gate's test enable tied low; the block's likewise in the top and in one partition copy; and
the hand-off's GDS, timing report and timing folder checks on damaged copies. ``make handoff`` wrote and checked every
view, the timing reports of both modes at SS, TT and FF among them::

    timing check: func SS, setup 19.4 ps (0 failing), hold 18.4 ps (0 failing)
    timing check: func TT, setup 155.5 ps (0 failing), hold 12.6 ps (0 failing)
    timing check: func FF, setup 207.3 ps (0 failing), hold 5.2 ps (0 failing)
    timing check: shift SS, setup 643.8 ps (0 failing), hold 18.4 ps (0 failing)
    timing check: shift TT, setup 735.6 ps (0 failing), hold 12.6 ps (0 failing)
    timing check: shift FF, setup 780.8 ps (0 failing), hold 5.2 ps (0 failing)
    timing check: 6 reports (func shift at SS TT FF) and the summary agree, worst setup 19.4 ps

The whole run took 101 minutes on this machine.

The SLVT share rose from 7.80% to 11.65% of the block's cells because the buffers that left were LVT: the partition
holds 3,213 SLVT cells of 24,538 (13.09%) against about 2,230 of 26,680 before.

The port budget split, run again on these layouts, would move each group's outside time down by 50 to 107 ps. The
cause was not looked into. The budgets were rebalanced once (budgets-1), as the specification asks, and were not
changed again, and every port passes with them at both levels.

What was not run or not judged
------------------------------

- The DRC deck ran on 314 of the top's 1,568 windows and 36 of the partition's 143, the sign-off's sample; the markers
  of rules that stock blocks break too are not judged.
- There is no LVS deck for ASAP7: the sign-off traces the GDS's metal and vias to the cells' pins, and the partitions
  at the top only to their pins.
- The top's drop counts each partition's 33.04 mW as one load on its instance, fed at the midpoints of its M6 straps,
  and the summed check adds the partition's own drop to the top's worst.
- Power and drop rest on the SRAMs' abstract power (4 and 2.5 mW) and are estimates. Paths through the SRAMs use their
  typical-only views with a 10% derate.
- The top's slack times the partitions by their Liberty views; flat timing covers the paths inside them.
- Two lines of ``rim_sequencer`` (a window waiting for its occasion) are not covered; they cannot be reached at sixteen
  lanes, and coverage is over the bar without an exclusion.
- Nine mutants survive the sign-off's benches (six in the partition, three at the top). Two of them are proved equal
  to the RTL from reset by ``make mutant-proofs``, outside the sign-off; the test plan gives the others' reasons.
