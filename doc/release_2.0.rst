Hinsdale-RIM 2.0
================

Withdrawn: release 2.0 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 2.0 is the 1.2 GHz grade of the block, for SoCs that run ``clk_core`` at 833 ps. Its function, registers,
ID (0x5249_4D02), ports and the cycle at every port are release 1.2's: the crossbar read takes 8 cycles for all 64
requester-bank pairs, the probe echo 28, and a report 4,100 cycles a candidate plus 97 (32,897 for eight). Its outline,
LEF, pins and pin order at both levels are release 1.0's byte for byte, so it drops into the same place in the SoC
floorplan. Integration picks the grade by its clock: releases 1.0 to 1.2 are the 1.0625 GHz grade, release 2.0 the
1.2 GHz grade. ``pclk`` stays at 100 MHz, and the uncertainty, OCV and corners are unchanged.

Both levels were built in full at 833 ps from release 1.1's RTL with the flow of release 1.0, not by an ECO. The grade
needed no RTL change, since no endpoint of either level failed at 833 ps (Hinsdale-RIM specification, section Release
2.0). What changed is the implementation: the partition's port budgets, set again from flat timing with hold budgets
at its inputs; the block's pins, placed from release 1.0's plan; and the spare clusters of release 1.2's plan, placed by
each level's placement stage. ``make GRADE=1200`` builds the grade in ``build/g1200``, and ``make signoff`` signs it off
from a clean checkout. Its figures were made by ``make signoff`` on a clean checkout of commit ``0a99b8e``, which built
both levels (layouts g1200-r3 again, byte for byte) and signed them off as release runs, with flat timing, the port
budget split, the scan shift, the hand-off views and the own checks, each with its fault runs (``runs/signoff_6.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 18 18 22

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - g1200-r3
     - g1200-corr-s2
     - SIGNOFF PASS, release run
     - +2.6 ps, +5.2 ps
     - 0.47% / 0.34% of 1%
   * - ``rim_top``
     - g1200-r3
     - g1200-top-s2
     - SIGNOFF PASS, release run
     - +43.9 ps, +2.6 ps
     - 1.37% / 1.53% of 2%

The slacks are the worst over both modes and the SS, TT and FF corners; the recording runs g1200-corr-s1 and
g1200-top-s1 gave the same figures. Flat timing of both levels passes in func and shift at SS and FF with +17.3 ps of
setup and +6.5 ps of hold (g1200-f3, and g1200-f4 in the release run). Against release 1.2 (partition +4.8 / +4.1
ps, top +59.8 / +5.4 ps, flat +19.4 / +5.2 ps) the grade keeps less setup margin in the partition and at the top, more
hold margin in the partition and in flat timing, and less hold margin at the top, where the worst hold path is a sample
input into the ring writer's port register (``s_axis_tdata`` to ``u_ring_writer.beat_data``), whose budget is the
interface's 0 ps.

The slack at SS by class of path, before any change (g1200-r1) and on the signed-off layouts (g1200-r3), is in the
specification, section Paths by class. No class fails in either.

The own checks pass on the grade's layouts: SLVT 11.75% of the partition's cells, 3.08% of the top's and 10.78% of the
block's (at most 35%); channels of 11.61 um (at most 12); port registers within 13.7 ps of their mean clock arrival (at
most 41.65 ps); summed drop 1.85% VDD and 1.87% VSS (at most 3%); chains of at most 455 flops, and the scan shift of
all 12 partition chains and all 110 block chains (48,571 flops); spare reach 26.7 um in the partition and 32.5 um at
the top, measured to the nearest cluster's logic cells (at most 30 and 40 um). Each has its fault run. The outline
check holds the outline against release 1.0's netlist, which sized it at RTL freeze (49.96%), and reports that the
grade's own netlist fills 51.15% of it.

Power
-----

At TT in the workload, with each SRAM counted once at the specification's figure, a partition draws 26.79 mW and the
block 230.27 mW, against 24.02 mW and 205.77 mW for release 1.2 (``make GRADE=1200 CORR_VIEW=routed power-classes``,
from g1200-corr-s1 and g1200-top-s1). The sign-off's own figures, which count each SRAM twice, are 36.94 mW and
311.43 mW. The block's figure by class:

.. list-table:: Block power at TT by class (mW)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 2.0
   * - SRAMs (specification)
     - 72.00
     - 72.00
   * - clock network
     - 22.42
     - 27.84
   * - flops
     - 59.91
     - 65.85
   * - hold buffers
     - 2.82
     - 2.39
   * - other logic
     - 48.61
     - 62.20
   * - spare cells
     - under 0.01
     - under 0.01
   * - total
     - 205.77
     - 230.27

The logic draws 18% more (158.3 mW against 133.8 mW) for 13% more clock, the rest in the larger and faster cells that
the shorter period needs, and the hold buffers draw less because of the partition's input hold budgets.
The drop was judged at the sign-off's higher power.

Views
-----

``make GRADE=1200 CORR_VIEW=routed handoff-grade`` writes the grade's views to ``build/g1200/handoff/rim_top`` with the
same checks and fault runs as release 1.0's, and ``make GRADE=1200 CORR_VIEW=routed check-same-views`` fails unless the
block's LEF, both pin orders and the partition's LEF equal release 1.0's (``runs/views_1.0.sha256``, with a fault run).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Release 2.0
   * - ``rim_top.gds``, ``rim_corr.gds``
     - the grade's layouts of both levels
   * - ``rim_top.v``
     - the grade's netlists of both levels
   * - ``rim_top.spef``, ``rim_corr.spef``
     - extracted from the grade's layouts
   * - ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``
     - timing models at 833 ps
   * - ``rim_top.sdc``, ``rim_top_shift.sdc``
     - the grade's constraints (``clk_core`` at 833 ps, crossings bounded to 833 ps)
   * - ``rim_corr_budgets.csv``
     - the grade's partition budgets, with the inputs' hold budgets
   * - ``timing/``
     - flat timing reports of every mode and corner, and the grade's sign-off figures
   * - ``rim_corr_spares.csv``, ``rim_top_spares.csv``, ``rim_corr_spares.png``, ``rim_top_spares.png``
     - every spare with its cell, place, orientation and cluster, and maps of the clusters
   * - ``power/``
     - power at TT by class with each SRAM counted once, for a partition and for the block
   * - ``rim_top.lef``, ``rim_top_pins.csv``, ``rim_corr_pins.csv``
     - equal to release 1.0's byte for byte

Open items
----------

* The partition keeps +2.6 ps of setup, on scan hops and the tied partition index, and the top +2.6 ps of hold, on the
  sample inputs' port registers with the interface's 0 ps hold budget (release 1.2: +5.4 ps).
* The grade's netlist fills 51.15% of the partition's core, which release 1.0's netlist sized at 50%; the outline stays.
* The spare clusters change the top's clock tree; on the first budgets that cost 20 ps of setup (g1200-x1), for a cause
  inside the tree builder that was not found.
* The open items of releases 1.0 to 1.2 stand, except CARRIER's clock-pin slew, which the full build's clock buffer
  removes. ``make signoff-all`` was not run at the release commit.
* Left as built, with two faults that release 2.2 mends (Hinsdale-RIM release 2.2 note, section Releases left as
  built). A probe whose mask names one requester sets STATUS.CONFLICT when a higher requester last read the same bank,
  and the status snapshot reloads at every edge of a core reset while ``pclk`` may still take it. The locked bench's
  probe run now fails on this release, and its coverage and mutant checks cannot run; ``tb/pending`` lists the three.
