Hinsdale-RIM 1.2
================

Withdrawn: release 1.2 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 1.2 is release 1.1 with spare cells at both levels, so that a logic fix found after the masks are made can
be made by changing metal and vias only. Function, ports, outline, pins, ID (0x5249_4D02) and every released cell stay
as in release 1.1. The partition holds 10 clusters of 25 spare cells and the top 19, each cluster with four scan flops,
a clock gate, inverters and buffers in two sizes, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2 and its own tie cells, all LVT.
The Hinsdale-RIM specification, section Spare cells, gives the plan and its reasons.

The spares were added by an ECO at each level: on release 1.0's routed partition (corr-r4) and on release 1.1's final
top (eco-r1) with the partition's views written again. A trial change on a copy of 1.2's top (a sticky STATUS.ERROR
bit, not released) was made in four spare cells and twelve rerouted nets without a cell added, removed or moved, and
passed the sign-off's equivalence, ``[frozen]`` and timing checks (``runs/trial_1.rst``). The release also corrects the
block's power, which the sign-off gives with each SRAM counted twice.

Its figures were made by ``make signoff`` on a clean checkout of commit ``ee47064``. That run rebuilt release 1.0's
partition and release 1.1's top, found both equal to the released databases, added the spares and signed off both
levels as release runs, with flat timing, the own checks, the scan shift, the hand-off views and the power by class
(``runs/signoff_5.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 18 18 20

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - spare-corr-r1 on corr-r4
     - spare-corr-s2
     - SIGNOFF PASS, release run
     - +4.8 ps, +4.1 ps
     - 0.35% / 0.30% of 1%
   * - ``rim_top``
     - spare-top-r1 on eco-r1
     - spare-top-s2
     - SIGNOFF PASS, release run
     - +59.8 ps, +5.4 ps
     - 1.23% / 1.37% of 2%

The slacks are the worst over both modes and the SS, TT and FF corners. Flat timing of both levels gives +19.4 ps of
setup and +5.2 ps of hold (flat-9), as in release 1.1. The recording runs spare-corr-s1 and spare-top-s1 gave the
same figures. Each configuration's ``[frozen]`` table holds the ports, pins,
pin order, outline and placement of its start, and its targets were set from the plan before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rim_corr`` target
     - spare-corr-s2
     - ``rim_top`` target
     - spare-top-s2
   * - Cells added
     - at most 250
     - 250
     - at most 475
     - 475
   * - Cells removed, moved, resized
     - 0
     - 0
     - 0
     - 0
   * - Nets routed again
     - at most 120
     - 38
     - at most 228
     - 64

Every placed standard cell lies within 19.2 um of a spare in the partition (limit 30 um) and within 32.6 um at the top
(limit 40 um), and the top has a cluster beside the ``pclk`` register file and one beside the report (own check
``make check-spares-corr check-spares-top``). The maps are ``doc/images/rim_corr_spares.png`` and
``doc/images/rim_top_spares.png``, and ``doc/spares/`` holds copies of the hand-off's spare lists.

Power
-----

The sign-off adds the specification's figure for each SRAM to the power that the SRAM's abstract Liberty view already
gives, about 3 mW each, so it counts every SRAM twice. With each SRAM counted once at the specification's figure, a
partition draws 24.02 mW and the block 205.77 mW at TT in the workload, against the sign-off's 33.04 mW and 277.97 mW
(``make power-classes``, from spare-corr-s1 and spare-top-s1). The drop was judged at the higher power, which is
conservative. The Hinsdale-RIM integration notes, section Power and drop, break the figure down by class. The release
notes of 1.0 and 1.1 carry an erratum with their own corrected figures (205.74 mW and 205.76 mW).

Changed views
-------------

``make handoff-spare`` writes release 1.2's views to ``build/spare/handoff/rim_top``, with the same checks and fault
runs as before, and checks that the kept views and the partition's LEF equal release 1.0's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Release 1.2
   * - ``rim_top.gds``, ``rim_corr.gds``
     - replaced: the spare cells, their tie wires and the fill around them at both levels
   * - ``rim_top.v``
     - replaced: the spares at both levels
   * - ``rim_top.spef``, ``rim_corr.spef``
     - replaced: extracted from the new layouts
   * - ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``
     - replaced: written from the new netlists and parasitics
   * - ``rim_top.sdc``, ``rim_top_shift.sdc``
     - written again from the same constraints
   * - ``timing/``
     - replaced: the reports of every mode and corner and the sign-off figures of release 1.2
   * - ``rim_corr_spares.csv``, ``rim_top_spares.csv``
     - new: every spare with its cell, place, orientation and cluster
   * - ``rim_top.lef``, ``rim_top_pins.csv``, ``rim_corr_pins.csv``, ``rim_corr_budgets.csv``
     - unchanged, equal to release 1.0's

Open items
----------

Release 1.1's open items stand (see the Hinsdale-RIM integration notes, section Open items). Release 1.2 adds three:
the spare stages never needed their repair step, so their rule of repairing only what they touched is untried; a spare
cell's own faults are not testable by scan until a fix uses it; and the trial's goals were compared by hand, because
the locked limits add goals on the bench's figures that a run of the logic and timing groups does not give.
