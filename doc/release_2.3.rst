Hinsdale-RIM 2.3
================

Hinsdale-RIM 2.3 is the block for both grades: SoCs that run ``clk_core`` at 1.2 GHz (833 ps) and SoCs that run it
at 1.0625 GHz (941 ps) take the same layout and views. It is release 2.2 with one more fault of the top mended, laid
out once for 833 ps and signed off at both periods, at 833 ps against the limits of the 1.2 GHz grade and at 941 ps
against the specification's own. Its ports, registers, ID (0x5249_4D02), the cycle at every port, outline, LEF, pins
and pin order at both levels are release 2.2's, and so release 1.0's. It replaces every earlier release in the SoC
without any change around it.

What changed
------------

A STATUS read that shows CORE_RESET now reads 0 in every other field, and an OCCASION_CYCLES read while the core is in
reset reads 0, from the first read that the reset reaches (Hinsdale-RIM specification, section Release 2.3). The read
took CORE_RESET straight from the ``pclk`` side's ``core_ready``, while the copy behind the other fields clears one
``pclk`` edge later, so a read that took its data at that edge returned CORE_RESET with the fields from before the
reset (0x0003_0005 where 0x0000_0004 was due, with ENABLED set and three beats ignored). Both reads are now masked
while ``core_ready`` is low. The change is in ``rtl_1200lp/rim_regs.sv``, and ``make status-reset-check`` tests it.

The partition's sources, constraints and layout are release 2.2's. The top was laid out again from synthesis with the
release's flow and constraints (layout g1200lp-r6), and no earlier ECO or metal change is needed to build it.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 18 16 10

   * - Level
     - Period
     - Limits
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Drop, VDD / VSS
   * - ``rim_corr``
     - 833 ps
     - 1.2 GHz grade
     - g1200lp-corr-s6, g1200lp-corr-s8
     - SIGNOFF PASS, release runs
     - +37.2 ps, +6.8 ps
     - 0.28% / 0.28%
   * - ``rim_top``
     - 833 ps
     - 1.2 GHz grade
     - g1200lp-top-s8, g1200lp-top-s9
     - SIGNOFF PASS, recording run and release run
     - +39.7 ps, +7.6 ps
     - 1.17% / 1.31%
   * - ``rim_corr``
     - 941 ps
     - specification
     - g1062lp-corr-s1, g1062lp-corr-s2
     - SIGNOFF PASS, recording run and release run
     - +55.8 ps, +6.8 ps
     - 0.25% / 0.25%
   * - ``rim_top``
     - 941 ps
     - specification
     - g1062lp-top-s1, g1062lp-top-s2
     - SIGNOFF PASS, recording run and release run
     - +147.7 ps, +7.6 ps
     - 1.08% / 1.20%

The drop limits are 1% in a partition and 2% at the top at both periods. Flat timing of both levels passes with
+31.8 ps of setup at SS and +6.0 ps of hold at FF at 833 ps (g1200lp-f8), and +139.8 ps and +6.0 ps at 941 ps
(g1062lp-f1). The top's worst setup path at both periods is the ``m_axis_tready`` input into the report's output clock
gate, against its block port budget, and the partition's at 941 ps a port path too, whose time inside the partition
does not grow with the period. Hold does not depend on the period. The port budget split ran at both periods from the
release's own constraints, and the mutant draws and their survivors are release 2.2's. ``make signoff`` on a clean
checkout of ``022ce17`` rebuilt g1200lp-r6 byte for byte and repeated all four runs as release runs with the same
figures (g1200lp-corr-s8, g1200lp-top-s9, g1062lp-corr-s2, g1062lp-top-s2), with flat timing g1200lp-f9 and
g1062lp-f2 and every other step passing (``runs/signoff_11.rst``).

At TT in the workload the block draws 265.70 mW at 833 ps as the sign-off counts it, within the grade's 295.608 mW,
and 211.29 mW with each SRAM counted once, of which 139.29 mW is not the SRAMs' (at most 142.44 mW). Between occasions
the block draws 8.40 mW besides the SRAMs (at most 9.05 mW), and a 500 us slot with one occasion takes 46.73 uJ as the
sign-off counts it. At 941 ps the sign-off gives 244.24 mW for the block and 29.01 mW for a partition. The power by
class, between occasions and by unit is in the hand-off's ``power/`` folder.

Withdrawn releases
------------------

Releases 1.0 to 2.2 are withdrawn and must not be integrated. Each of them can return CORE_RESET together with the
fields from before a core reset. Releases 1.0 to 2.1 also set STATUS.CONFLICT on a probe that names one requester, and
their status snapshot can change in a core reset while ``pclk`` takes it. Release 2.3 serves both of their grades with
the same outline, pins and port budgets, so no SoC needs them.

Their build and sign-off steps stay in the tree, outside ``make signoff`` and CI. ``make signoff`` last rebuilt
releases 1.0 to 2.0 to their released checksums at commit ``bd524c2``, release 2.2 builds at commit ``e4b4413`` and
release 2.1 at ``82b040c``, and ``make signoff-all`` last signed off releases 1.0 to 2.1 at ``79471a6``, before the
locked bench's probe check. ``tb/pending`` still lists the probe items of releases 1.0 to 2.0.

Views
-----

``make GRADE=1200lp CORR_VIEW=routed handoff-grade`` writes the release's views to ``build/g1200lp/handoff/rim_top``,
with the same files and checks as release 2.2's and one more, ``rim_top_1062.sdc``, the functional constraints at
941 ps as at that grade's sign-off. The partition's LEF and pins, the block's LEF and pin order are release 1.0's.

Open items
----------

* The STATUS-in-reset bench is one seeded simulation of the RTL, not a proof, and is not run on the netlists. No
  reset in it is shorter than the interface's 48 ns or meets a CONTROL write that waits for its handshake.
* The hand-off's timing models are written at 833 ps only. A comparison by hand with models written at 941 ps found
  them equal (SS byte for byte, TT and FF within 0.0002 ps), and ``make`` does not repeat it.
* The open items of releases 2.1 and 2.2 that concern the RTL and the flow stand (README, section Open items).
