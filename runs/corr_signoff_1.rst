Partition sign-off
==================

Run ``corr-s1`` is the first whole sign-off of the partition, on the routed layout of run ``corr-r1``
(``build/rim_corr/final.def`` and ``final.gds``), with every check of the command at both corners and in both modes. It
gave SIGNOFF PASS, with ``record`` not applicable on the first run, which wrote ``runs/signoff.csv``. The same run without
``--record`` had failed only on ``record``, for want of that file.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed     (16042 markers in 11 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed     (SRAMs as black boxes; ASAP7 has no LVS deck, metal traced to pins)
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rim_corr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.5 ps
   * - Hold slack, worst mode and corner
     - +1.9 ps
   * - Clock insertion delay (TT), skew, port skew
     - 201.0 ps at SS (147.8 at TT), 18.4 ps, 5.2 ps
   * - Clock-pin slew at TT
     - 39.3 ps (limit 60)
   * - Static IR drop
     - 0.28% (1.98 mV), against the partition's share of 1%
   * - Power on the workload
     - 33.4 mW, 18.0 of it the SRAMs' estimate
   * - Coverage
     - 100% of lines, 98.9% of branches
   * - Mutants
     - 86.7% of 30, 85% of 20 in control logic
   * - Cells, utilization
     - 27,133 placed, 57.2%

The power and IR-drop figures rest on the abstract SRAM models (4 mW per 256x128 and 2.5 mW per 256x64) and are
estimates. The rtl check rests on 20,000 random cycles for 820 of 16,335 compare points (the lanes' products, which
synthesis restructured). Equivalence and the rtl check compare with ``scan_en`` at 0 only; the scan shift simulation
(``make scan-shift-corr``) passed on the same netlist, all twelve chains at their listed lengths.

The margins are thin. Setup and hold are closest on the input ports, whose budgets (771 ps outside) leave a window of
about 40 ps between hold at FF and setup at SS; the budgets are to be rebalanced once from flat timing at the top.
Seven mutants survive the partition bench and are listed here for better tests. Five are reset terms of clock-gate
enables (in the search, a lane's accumulate and hold gates, and the magnitude unit's term gate), one inverts a gate's
test enable, and one holds bit 35 of the search's selected 38-bit sum at 0, which the saturate case should reach and
does not: that one points at a gap in the bench, not at a redundant cell.
