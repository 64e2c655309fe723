Hinsdale-RIM 1.0
================

Withdrawn: release 1.0 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 1.0 is the remote-interference reference-signal detector of the TDD base-station SoC, delivered as the
hardened ASAP7 block ``rim_top``. A shared top and eight correlator partitions (``rim_corr``) run at 1.0625 GHz and
search four antennas for up to eight Gold candidates at 512 delays. The SoC carries two copies, one per carrier. Its
figures were made by ``make signoff`` on a clean checkout of commit ``593d7c4``, and the commits after it add only the
records of that run, the documents and the script that lists exit criterion 2 from it.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 18 20 24

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - corr-r4
     - corr-s5
     - SIGNOFF PASS, release run
     - +4.9 ps, +3.7 ps
     - 0.35% / 0.30% of 1%
   * - ``rim_top``
     - top-r6
     - top-s4
     - SIGNOFF PASS, release run
     - +60.8 ps, +4.4 ps
     - 1.23% / 1.37% of 2%

The slacks are the worst over both modes and the SS, TT and FF corners, and the top's sign-off times each partition by
its own timing views. The block draws 277.9 mW at TT in the workload (top-s4). Power and drop rest on the abstract SRAM
models and are estimates.

Since the previous sign-off (runs corr-s4 and top-s3) the router no longer adds buffers against crosstalk at the
partitions' edges and repairs hold only at the ends that miss it, and the scan chains are ordered within the clock
tree's leaves, which takes most hold buffers off the scan hops. Together these took the top from 46,244 placed cells
(top-r5) to 26,362 (top-r6). Four more M7 straps over each partition column took the top's drop from 1.95% / 1.89%
(top-s3) to the figures above with the same feed points.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/rim_top``. Each view is checked as it is written, and
``make handoff-fault`` shows every check rejecting a damaged copy.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents
     - Check
   * - ``rim_top.gds``
     - block layout with the partitions and the kit's cells merged, SRAM cells empty
     - one top cell, outline and placed cells as in the routed DEF, eight partitions each holding its SRAMs, no other
       empty cell
   * - ``rim_corr.gds``
     - layout of one partition
     - one top cell, outline and placed cells as in its DEF, SRAMs present
   * - ``rim_top.lef``
     - abstract, signal pins and the M9 supply straps
     - pins match the RTL's ports by name and direction, size equals the die, one power and one ground pin
   * - ``rim_top_SS.lib``, ``rim_top_TT.lib``, ``rim_top_FF.lib``
     - timing models, functional mode
     - read back by the timer without an error or warning, pins match the RTL, setup, hold and clock-to-output arcs
       present
   * - ``rim_top.v``
     - hierarchical netlist of both levels
     - both modules, eight partitions, every master known, SRAMs as black boxes
   * - ``rim_top.spef``, ``rim_corr.spef``
     - parasitics of each level, one extraction corner
     - design name matches, nets present
   * - ``rim_top.sdc``, ``rim_top_shift.sdc``
     - constraints of both modes
     - a flat session at SS with the written file finds the sign-off's reference registers and slacks
   * - ``rim_corr_budgets.csv``
     - the partition's port budgets
     - every port but the clock in exactly one group, with a late and an early delay in each mode
   * - ``rim_top_pins.csv``, ``rim_corr_pins.csv``
     - pin order of both levels
     - one placed pin for every port of the RTL, with the RTL's direction
   * - ``timing/``
     - flat timing reports for each mode and corner, summary, sign-off figures
     - every section and line read, every mode and corner present

How the SoC uses them, and the clock, reset, scan and supply requirements, are given in the Hinsdale-RIM integration
notes.

Open items
----------

The open items are listed in the Hinsdale-RIM integration notes, section Open items. The one that concerns integration
is the agreement of the clock reference at the block's ports. The others are seven surviving mutants (two more are
proved), two sequencer lines that sixteen lanes cannot reach, the thin hold slack after the buffer fixes, the partition's
0 ps input hold budgets and the hold buffers they take, the absence of a clock-pin slew limit of the project's own, and
the top's logic above its cell estimate.

Erratum
-------

The power figure above counts each SRAM twice. The sign-off adds the specification's figure for an SRAM (4 mW for a
256x128, 2.5 mW for a 256x64) to the power that the SRAM's own Liberty view gives, about 3 mW each, so a partition shows
18.0 mW of SRAM power for 9.0 mW specified. With every SRAM counted once at the specification's figure, a partition
draws 24.02 mW and the block 205.74 mW at TT in the workload (from runs corr-s6 and top-s5, see the Hinsdale-RIM 1.2
release note). The drop was judged at the higher power, which is conservative.
