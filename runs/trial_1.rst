Trial on release 1.2: STATUS.ERROR in spare cells
=================================================

A metal-only change was tried on release 1.2's routed top to see that its spare cells can carry a functional fix. The
change is the sticky STATUS.ERROR bit of the specification, section Trial on release 1.2: STATUS.ERROR. It is not
released. ``flow/rim_top/trial.mk`` patches a copy of the RTL with release 1.1's patches and ``eco/trial.patch``,
synthesizes it with release 1.1's script and settings (the sign-off's reference for equivalence), and runs
``flow/rim_top/trial.tcl`` on a copy of 1.2's final top. The stage rewires spare cells only, routes the nets whose pins
changed and extracts. The layout is run trial-r1 and its sign-off, of the logic and timing groups only, is trial-s1::

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       6 of 6 items passed, 176 s
    PASS  slack        36 of 36 items passed, 353 s
    SIGNOFF PARTIAL rim_top_trial (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Size, structure, crossings, rtl, parasitics, electrical, corners, clocks, constrained, exceptions and sdc passed too.

What changed
------------

Synthesis of the patched top gives the new register ``u_regs.error_seen`` an AOI21 of its own QN, the QN of
``apb_pslverr`` and the reset as its next state, and turns the tied-low ``apb_prdata[24]`` into a NOR2 of that QN and
the complement of the STATUS read strobe. The stage builds the same from four spare cells of the cluster beside the
register file (``spare_c00``). The routed top has the strobe but not its complement, so an inverter gives it. Each
role takes the free spare of its kind nearest the cells that it joins. The distance below is from the spare's centre
to the farthest cell on its nets, along x plus y.

.. list-table:: Spare cells used (``trial.spares.txt``)
   :header-rows: 1

   * - Spare
     - Cell
     - Role
     - Farthest joined cell
   * - ``spare_c00_dff_3``
     - SDFHx1
     - ``error_seen``
     - 15.55 um (``apb_prdata[24]``, ``apb_pslverr``)
   * - ``spare_c00_aoi21_0``
     - AOI21x1
     - next state from QN, the QN of ``apb_pslverr`` and the reset
     - 5.26 um
   * - ``spare_c00_nor2_2``
     - NOR2x1
     - read data into ``apb_prdata[24]``
     - 10.66 um
   * - ``spare_c00_inv1_1``
     - INVx1
     - STATUS read strobe, inverted
     - 18.17 um (the strobe's driver)

The flop hangs on ``clknet_leaf_9_pclk``, the nearest ungated ``pclk`` leaf, and follows ``u_reset_sync.u_running.q``
in the ``pclk`` chain, which grows from 251 to 252 flops. It takes that flop's scan enable (``net128``) and feeds the
scan input of ``u_reset_sync.u_running.first_stage``. No hold buffer was needed, so the cluster's buffers stay free.

Twelve nets changed their pins and lost their wires: the four new ones (``trial_error_seen_n``,
``trial_error_seen_next``, ``trial_status_read_n``, ``trial_read_data_24``), the tie net ``spare_c00_lo``, the three
nets that the gates read (``_06042_``, ``eco_08400``, ``_08574_``), ``net7248``, whose tie cell no longer drives
``apb_prdata[24]``, the clock leaf, the scan hop ``_05976_`` and the scan enable ``net128``. The router moved no
neighbour. The comparison of the DEF's routing with 1.2's (``scripts/route_layers.py``) finds the same twelve nets, and
the sign-off's ``[frozen]`` check counts twelve as well. Only the scan enable, which is routed again whole, reaches M6
and M7.

.. list-table:: Layers whose wires changed, all of them in the twelve nets (``trial.routing.txt``)
   :header-rows: 1

   * - Layer
     - Nets
     - Before
     - After
   * - M2
     - 12
     - 41.97 um
     - 56.17 um
   * - M3
     - 12
     - 43.24 um
     - 61.63 um
   * - M4
     - 7
     - 44.44 um
     - 65.24 um
   * - M5
     - 2
     - 6.81 um
     - 8.92 um
   * - M6
     - 1
     - 39.06 um
     - 32.48 um
   * - M7
     - 1
     - 11.97 um
     - 8.19 um
   * - V1 to V6
     - 11, 12, 7, 2, 1, 1
     - 94, 120, 51, 17, 14, 12 vias
     - 98, 143, 57, 17, 13, 10 vias

M1, M8, M9 and the supply nets are unchanged, and so is every cell, fill included.

Results
-------

.. list-table:: ``[frozen]`` figures of trial-s1 against the targets set before the run
   :header-rows: 1

   * - Figure
     - Target
     - trial-s1
   * - Cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - Nets routed again
     - at most 30 (12 whose pins change)
     - 12
   * - Ports, pins, pin order, outline, placement, base layers
     - unchanged
     - 0 changes each

.. list-table:: Timing before (1.2's final top, as the stage reads it) and after
   :header-rows: 1

   * - Figure
     - 1.2 top
     - trial-r1
     - trial-s1
   * - Setup, worst
     - +58.5 ps (SS)
     - +58.5 ps (SS)
     - +59.8 ps
   * - Hold, worst
     - +5.8 ps (FF)
     - +5.8 ps (FF)
     - +5.4 ps (FF)
   * - Hold into and out of the new flop
     - n/a
     - +10.6 and +12.1 ps (FF)
     - within the above

The stage ran in 16 s on four threads, with detailed routing in 4.4 s (six violations in the first pass, none from the
fourth). From an empty folder, the patched copy, synthesis, the stage, the GDS and the routing comparison took 56 s,
and the result was the same as the first run's. trial-s1 took 502 s with four jobs. The GDS holds 1.2's partition GDS.

What failed on the way
----------------------

* The stage was first written on a copy of release 1.1's top with one cluster added by hand (run trial-x1, in the build
  folder only), since 1.2's top was not out yet. There the scan hookup record called a method on a chain's name, and
  the stage stopped. trial-x1 then passed the same sign-off groups, with 13 nets routed again (one neighbour).
* On 1.2's top the first run stopped with an error from the database on the first rewired pin, because the spare
  stage leaves spare cells dont_touch. The stage now lifts the flag for each change and sets it again.
* The goals check cannot run with the logic and timing groups alone, as the locked limits add goals on the bench's
  figures (it reported errors for them on trial-x1). The trial's five goals passed there, and trial-s1's figures are
  compared by hand above.
* Fault runs were made by hand, with copies of the stage that were not kept. With the NOR2 moved by one site, the
  stage's own check of changed cells stopped it (``FLOW FAILED: cells changed: spare_c00_nor2_0``, on trial-x1). The
  routing comparison exited 1 on an unknown via name and on a cut-off DEF. With the NOR2's second input on the QN of
  ``apb_pslverr``, the sign-off's equivalence failed at ``u_regs.apb_prdata[24]``.

``make trial-top`` then writes the trial's chain list from release 1.1's and the stage's hookup record
(``trial.hookups.txt``), with the ``pclk`` chain one flop longer, and ``make scan-shift-trial`` flushes every block
chain through the trial's netlist::

    netlist build/trial/final.v: 8 partitions of 5301 scan flops in 12 chains, 6164 own scan flops in 14 chains, 26 scan
    inputs, 110 scan outputs; spare flops outside the chains: 40 a partition, 75 at the top
    SCAN SHIFT PASS: 110 chains, 48572 flops, 564 edges

A second run of the stage and its sign-off in the project's own build folder gave the same twelve nets, the same
``[frozen]`` figures and the same slacks (trial-s1 above).

Not checked: the benches and gate-level runs (release 1.1's benches read STATUS bits 31:24 as reserved), the layout
and deck groups, and flat timing.
