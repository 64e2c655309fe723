Release 2.2: the top laid out again and signed off
==================================================

Release 2.2 mends two faults of release 2.1's top RTL, the crossbar's conflict flag and the status snapshot's clock
gate (Hinsdale-RIM specification, section Release 2.2). Neither is in the partition, so the partition's sources,
constraints and flow are release 2.1's. The top was built again from synthesis with ``make GRADE=1200lp CORR_VIEW=routed
final-top``, which gives layout g1200lp-r5, rather than an ECO on g1200lp-r4: the machine had been replaced and held
no build, so g1200lp-r4 would have had to be rebuilt first, and the flow from synthesis to GDS takes under ten minutes.

Layout g1200lp-r5
-----------------

The partition built in under three minutes and the top in about five, with no overflow, no router violation and no
antenna violation. A first try put ``in_valid[r]`` into the arbitration term itself. That is the same function, but
synthesis then no longer merged the crossbar's route registers with release 2.0's copy in the crossbar proof, which
failed in reset on a read word; the mend that keeps ``beaten`` and qualifies only the flag (``lost = in_valid &
beaten``) passes it, and the first top run was stopped at placement and started again with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - g1200lp-r4 (release 2.1)
     - g1200lp-r5 (release 2.2)
   * - top synthesized cells
     - 19,508
     - 19,536
   * - top wire
     - 768,696 um
     - 763,907 um
   * - top setup, hold slack (sign-off)
     - +35.8, +7.0 ps
     - +26.4, +5.6 ps
   * - flat timing, setup SS, hold FF
     - +31.8, +6.0 ps
     - +26.6, +6.0 ps
   * - block power at TT, as the sign-off counts it
     - 265.81 mW
     - 265.77 mW
   * - block without SRAMs, workload, between occasions
     - 139.39, 8.31 mW
     - 139.36, 8.47 mW
   * - static drop at the top, VDD / VSS
     - 1.17% / 1.31%
     - 1.17% / 1.31%

The worst setup path at SS is the ``m_axis_tready`` input into the report's beat counter (``u_report.beat_phase[1]``),
against its block port budget, and the worst hold path at FF the ``apb_paddr[11]`` input into the register block's
port register. Both are port paths whose budgets are the interface's, which a new placement moves by a few
picoseconds.

Sign-off runs
-------------

::

    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    PASS  crossings    2 of 2 items passed
            qualified/u_status.snapshot: 73 crossings
    PASS  mutants      2 of 2 items passed

g1200lp-corr-s6 is a release run of the partition against the recorded figures (+37.2 / +6.8 ps, 0.28%, 31.55 mW,
as g1200lp-corr-s1). g1200lp-top-s6 is a recording run of the top, which wrote the top's figures to
``runs/signoff.csv``. The crossing check passed with the snapshot's waiver and its reason unchanged. The top's draw
caught 26 of 30 and 19 of 20 mutants. Top 15 survived (a CONFLICT clear taken from the held command whether executed
or not), and ``make sticky-check`` was added to kill it.

Other steps
-----------

In the same build folder: flat timing g1200lp-f6 (func SS +26.6 / +14.4 ps, FF +146.5 / +6.0 ps, shift SS +518.7 /
+14.4 ps, FF +670.4 / +6.0 ps) with its two fault runs caught, the port budget split, which now reads
``rim_corr_func_1200lp.sdc`` and gives ``part_id`` its 48 ps hold budget, the scan shift of both levels (110 chains,
44,731 flops) with its three fault runs caught, the chain port check of every release with its seven fault runs, and
``make check-released-all`` with its fault run, which rebuilt releases 1.0 to 2.0 on this machine to all twelve
released checksums in 15 minutes. The hand-off reproduced both sign-off powers and gave 211.36 mW for the block with
each SRAM counted once, 83.57 mW between occasions (8.47 mW without the SRAMs, at most 9.05) and 46.76 uJ for a 500 us
slot.

The port budget split's own check fails as it must when a scene reads another file: an ``alone_hold`` scene given
``rim_corr_func_1200.sdc`` printed that name, and the rule's check for ``rim_corr_func_1200lp.sdc`` failed.

Release sign-off
----------------

``make signoff`` ran on a clean checkout of commit ``bd524c2`` (a clone with its own empty build folder), beside the
last steps in the working build and two CI runs, and passed all 21 steps in one run from 00:06:31 to 03:16:12 (190
minutes), exit status 0, memory up to 20.6 GB of 48. It rebuilt releases 1.0 to 2.0 to their twelve released
checksums, with the fault run, built both levels of release 2.2 and gave SIGNOFF PASS in release runs compared with the
recorded figures, g1200lp-corr-s7 and g1200lp-top-s7, with the figures above. Flat timing (g1200lp-f7, the same
slacks as g1200lp-f6), the port budget split, the scan shift of both levels, the hand-off with the power between
occasions, the own checks, the power by class and by unit, the clock gates and trees and the RTL's gate shares passed,
each with its fault runs. Its layouts equal g1200lp-r5 of the working build byte for byte::

    8e6b3797a08925e4eef25c1d386308534d414535c059ed96f4d9319277496a97  build/g1200lp/rim_corr/final.def
    c009af2647de272b142c81b5f12928b3895be6b58be0821942483981880c8c73  build/g1200lp/rim_corr/final.v
    8ec8c56b7d67e0ab92b0a98994a2c160a4acc472e9ba052940fcfb0d2fe2b28d  build/g1200lp/route_top/final.def
    9d62d301047cb1b6c11d9acaa50e5ebff1dece1467a838e6f32f73a3f9b4b03b  build/g1200lp/route_top/final.v
    ad1adb4517d4fabcdac844337781580158ef413f5231eeea0771df64a691db04  build/g1200lp/route_top/final.gds

::

    check-released-all: a changed copy fails as it must
    SIGNOFF PASS rim_corr_1200lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rim_top_1200lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing PASSED: 2 modes x 2 corners
    SCAN SHIFT PASS: 110 chains, 44731 flops, 564 edges
    same views: 4 views equal release 1.0's (rim_corr.lef, rim_corr_pins.csv, rim_top.lef, rim_top_pins.csv) PASS

The commits after ``bd524c2`` change documents, records and the notes of two scripts only. ``make ci`` passed on
clean clones of ``bd524c2`` (2,362 s) and ``ba1a53e`` (2,245 s), each beside a sign-off run. ``make signoff-all`` was
not run: the release runs of releases 1.0 to 2.0 now fail on the locked bench's probe items that ``tb/pending`` lists.
