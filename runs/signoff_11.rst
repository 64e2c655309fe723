Release 2.3: STATUS in a core reset, and one release for both grades
====================================================================

Release 2.2 could return STATUS.CORE_RESET together with the fields from before a core reset. The read mux took
CORE_RESET straight from ``core_ready``, and the copy registers behind the other fields clear one ``pclk`` edge later,
so a read that took its data at that edge returned, for example, 0x0003_0005 (ENABLED, CORE_RESET, IGNORED = 3) where
0x0000_0004 was due. OCCASION_CYCLES had the same fault. Release 2.3 masks both reads while ``core_ready`` is low
(Hinsdale-RIM specification, section Release 2.3). The same read is in every earlier release, and releases 1.0 to 2.1
also carry the two faults that release 2.2 mended, so releases 1.0 to 2.2 were withdrawn rather than mended one by
one. Release 2.3 takes the 1.0625 GHz grade as well: its layouts, built for 833 ps, are signed off a second time at
941 ps against the specification's own limits.

Test
----

``tests/status_reset/status_reset_tb.sv`` drives 96 resets (66 of ``rst_core_n``, 15 of ``preset_n``, 15 of both) at
random phases and reads STATUS and OCCASION_CYCLES back to back across each. The first run of the bench on release
2.2's RTL, through the fault mode that puts the old read back into a copy of release 2.3's, failed as the fault
predicts::

    STATUS_RESET: round 18: STATUS read 00030005 with CORE_RESET set at the first edge in reset, expected 00000004
    STATUS_RESET: round 16: OCCASION_CYCLES read 0000103b with the core in reset at the first edge in reset, expected 0
    STATUS_RESET: 96 resets (66 core, 15 register, 15 both), 5842 STATUS reads, 667 with CORE_RESET, 35 at the first
    edge in reset, 24 occasions read before a reset, 126 OCCASION_CYCLES reads in reset, 6 at the first edge, 41 failures

With release 2.3's read the same run passes with 0 failures, and seeds 2 to 9 passed as well (run by hand, not in
CI). Every failure of the fault run lies on the ``pclk`` edge where the reset first arrives.

Layout g1200lp-r6
-----------------

The change is in the top's register block only, so the partition was not touched: its layouts are g1200lp-r5's byte
for byte (and so release 2.1's). The top was built again from synthesis with ``make GRADE=1200lp CORR_VIEW=routed
final-top`` in about three minutes, with no router violation and no antenna violation. The global router's report
counted 57 congested gcells (68 in g1200lp-r5).

.. list-table::
   :header-rows: 1

   * - Figure
     - g1200lp-r5 (release 2.2)
     - g1200lp-r6 (release 2.3)
   * - top synthesized cells
     - 19,536
     - 19,456
   * - top wire
     - 763,907 um
     - 769,848 um
   * - top setup, hold slack at 833 ps (sign-off)
     - +26.4, +5.6 ps
     - +39.7, +7.6 ps
   * - flat timing at 833 ps, setup SS, hold FF
     - +26.6, +6.0 ps
     - +31.8, +6.0 ps
   * - block power at TT, as the sign-off counts it
     - 265.77 mW
     - 265.70 mW
   * - block without SRAMs, workload, between occasions
     - 139.36, 8.47 mW
     - 139.29, 8.40 mW
   * - static drop at the top, VDD / VSS
     - 1.17% / 1.31%
     - 1.17% / 1.31%
   * - block SLVT share
     - 14.94%
     - 15.39%
   * - spare reach, partition / top
     - 26.5 / 32.0 um
     - 26.46 / 34.39 um

Sign-off at both periods
------------------------

Recording runs on g1200lp-r6 in the working build, each SIGNOFF PASS::

    SIGNOFF PASS rim_top_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (g1200lp-top-s8)
    SIGNOFF PASS rim_corr_1062lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (g1062lp-corr-s1)
    SIGNOFF PASS rim_top_1062lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (g1062lp-top-s1)

.. list-table::
   :header-rows: 1

   * - Level
     - 833 ps (1.2 GHz grade's limits)
     - 941 ps (specification's limits)
   * - partition setup, hold
     - +37.2, +6.8 ps (g1200lp-corr-s6)
     - +55.8, +6.8 ps
   * - top setup, hold
     - +39.7, +7.6 ps
     - +147.7, +7.6 ps
   * - flat setup SS, hold FF
     - +31.8, +6.0 ps (g1200lp-f8)
     - +139.8, +6.0 ps (g1062lp-f1)
   * - partition power at TT
     - 31.55 mW
     - 29.01 mW
   * - block power at TT
     - 265.70 mW
     - 244.24 mW
   * - static drop, partition and top, VDD / VSS
     - 0.28 / 0.28%, 1.17 / 1.31%
     - 0.25 / 0.25%, 1.08 / 1.20%

At 941 ps the partition's worst setup path is a port path, whose time inside stays at its 833 ps value, so its slack
grows by 18.6 ps and not by the 108 ps that the internal paths gain (``ld_valid`` into the load gate). The top's
worst setup path at both periods is the ``m_axis_tready`` input into the report's output clock gate, against its block
budget, so it gains the whole 108 ps. Its worst hold path at FF lies inside the report, from a staging register to a
buffer register (+7.6 ps). Hold does not depend on the period, and the mutant
draws are those of release 2.2 with the same survivors (top 1, 8, 14, 15 and 91, killed or argued in the test plan).

The hand-off's timing models are written with the 833 ps constraints. Written once more by hand at each corner with
the 941 ps constraints, SS was byte for byte the same and TT and FF differed in two values each by at most 0.00013 ps,
so one set of models serves both grades. ``make`` does not repeat that comparison.

Release sign-off
----------------

``make signoff`` ran on a clean checkout of commit ``022ce17`` (a clone with its own empty build folder) and passed all
29 steps in one run from 05:40:12 to 08:05:27 (145 minutes), exit status 0. Memory reached 43.9 GB of 48 while the
working build's hand-off ran beside it (stopped at 06:34 to leave room, after the peak at 06:21). The
run built both levels in six minutes, byte for byte the layouts of g1200lp-r6::

    8e6b3797a08925e4eef25c1d386308534d414535c059ed96f4d9319277496a97  build/g1200lp/rim_corr/final.def
    c009af2647de272b142c81b5f12928b3895be6b58be0821942483981880c8c73  build/g1200lp/rim_corr/final.v
    8f0bafb9b29dfaec8cc9f13dc62eb1f894e061b95dc64c620386874f9ed88243  build/g1200lp/route_top/final.def
    6ac9954b392230a750c3af65457d4773e7d8f9f159bf385d4244f35876ce208a  build/g1200lp/route_top/final.v
    ed0405b3334d116d1b921c97446ecf5068ae325a1bcc48d3b4c00dd4e3e059ad  build/g1200lp/route_top/final.gds

and then gave SIGNOFF PASS in four release runs compared with the recorded figures, g1200lp-corr-s8 and
g1200lp-top-s9 at 833 ps, g1062lp-corr-s2 and g1062lp-top-s2 at 941 ps, each with the figures of the tables above::

    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rim_corr_1062lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1062lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing PASSED: 2 modes x 2 corners      (g1200lp-f9 +31.8 / +6.0 ps, g1062lp-f2 +139.8 / +6.0 ps)
    SCAN SHIFT PASS: 110 chains, 44731 flops, 564 edges
    sdc check: same reference registers and slacks as with the sign-off's SDC at SS, setup 139.8 ps, hold 17.5 ps
    same views: 4 views equal release 1.0's (rim_corr.lef, rim_corr_pins.csv, rim_top.lef, rim_top_pins.csv) PASS

The port budget split at both periods, the scan shift with its fault runs, the chain ports' wiring with its seven
fault runs, the hand-off (with ``rim_top_1062.sdc``, 211.29 mW for the block with each SRAM once, 8.40 mW between
occasions besides the SRAMs, 46.73 uJ for a slot), the own checks, the power by class and by unit, the clock gates and
trees and the RTL's gate shares passed, each with its fault runs where it has them. ``make ci`` passed on a clean
clone of ``73cb2aa`` in 1,755 s with an empty home folder, beside the last hour of this run; the commits after
``022ce17`` change comments, notes and documents only. Releases 1.0 to 2.2 were not built: they are withdrawn, and
their steps are outside ``make signoff``.
