Hinsdale-RIM 1.1
================

Withdrawn: release 1.1 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 1.1 is release 1.0 with a carrier tag. The SoC carries two copies of the block, one per carrier, and both
send their reports to one L1 controller. Software now gives each copy a TAG of its own in the CARRIER register (0x028),
the TAG is committed with the other settings when ENABLE goes from 0 to 1, and every report carries it in bits 23:16
of its first beat. ID reads 0x5249_4D02. Ports, latencies and the report's timing are those of release 1.0. The
Hinsdale-RIM interface gives the register and the report format, and the specification, section Release 1.1, the
design.

The change was made as an ECO on release 1.0's final top, so the partitions, the outline, the pins and every placed cell
of 1.0 stay as they were (see ``runs/eco_1.rst``). Its figures were made by ``make signoff`` on a clean checkout of
commit ``3a3e973``, which rebuilt release 1.0 and signed it off as before, then applied the ECO and signed off release 1.1.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 18 20 20

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - corr-r4, unchanged
     - corr-s6
     - SIGNOFF PASS, release run
     - +4.9 ps, +3.7 ps
     - 0.35% / 0.30% of 1%
   * - ``rim_top`` 1.0
     - top-r6
     - top-s5
     - SIGNOFF PASS, release run
     - +60.8 ps, +4.4 ps
     - 1.23% / 1.37% of 2%
   * - ``rim_top`` 1.1
     - eco-r1 on top-r6
     - eco-s2
     - SIGNOFF PASS, release run
     - +59.6 ps, +5.4 ps
     - 1.23% / 1.37% of 2%

The slacks are the worst over both modes and the SS, TT and FF corners. Release 1.1 draws 277.97 mW at TT in the
workload (277.9 mW in release 1.0), and flat timing of both levels gives +19.4 ps of setup and +5.2 ps of hold, as in
release 1.0 (flat-7 and flat-6). Power and drop rest on the abstract SRAM models and are estimates.

The ECO's sign-off keeps release 1.0's limits, modes, corners, macros and port budgets, and its ``[frozen]`` table
holds the ports, pins, pin order, outline and placement of 1.0's final top. Its targets were set from the change's size
before the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cells added
     - at most 330
     - 294
   * - Cells removed
     - at most 273
     - 110
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets routed again
     - at most 1,050
     - 774

Changed views
-------------

``make handoff-eco`` writes release 1.1's views to ``build/eco/handoff/rim_top``, with the same checks and fault runs as
release 1.0's, and checks that the views which integration keeps are equal, byte for byte, to release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Release 1.1
   * - ``rim_top.gds``
     - replaced: the ECO's cells and wires
   * - ``rim_top.v``
     - replaced: the new registers and cones, the removed cells
   * - ``rim_top.spef``
     - replaced: extracted from the ECO's layout
   * - ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``
     - replaced: written from the ECO's netlist and parasitics
   * - ``rim_top.sdc``, ``rim_top_shift.sdc``
     - written again from the same constraints (their reference registers are found anew)
   * - ``timing/``
     - replaced: the reports of every mode and corner and the sign-off figures of release 1.1
   * - ``rim_top.lef``, ``rim_top_pins.csv``
     - unchanged, equal to release 1.0's
   * - ``rim_corr.gds``, ``rim_corr.spef``, ``rim_corr_pins.csv``, ``rim_corr_budgets.csv``
     - unchanged, equal to release 1.0's

Open items
----------

Release 1.0's open items stand (see the Hinsdale-RIM integration notes, section Open items). Release 1.1 adds three
weaknesses of its checks, listed in the test plan: the sign-off draws no mutant in the tag's logic, a header built from
the east copy of the tag in place of the buffered one passes the bench, and the committed tag's own reset cannot be
seen at the ports.

Erratum
-------

The power figure above counts each SRAM twice. The sign-off adds the specification's figure for an SRAM (4 mW for a
256x128, 2.5 mW for a 256x64) to the power that the SRAM's own Liberty view gives, about 3 mW each, so a partition shows
18.0 mW of SRAM power for 9.0 mW specified. With every SRAM counted once at the specification's figure, a partition
draws 24.02 mW and the block 205.76 mW at TT in the workload (from runs corr-s6 and eco-s2, see the Hinsdale-RIM 1.2
release note). The drop was judged at the higher power, which is conservative.
