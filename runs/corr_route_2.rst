Partition, second layout
========================

The partition's constraints changed with the port budget rebalance (run budgets-1), so it was built again from
synthesis with the same flow. Two runs followed.

Run ``corr-r2`` took the new budgets alone. Synthesis gave 22,166 cells for 22,075 before, and since the floorplan then
sized the core from the synthesized area, the core came out one site narrower (127.01 um for 127.06). That moved the
partition's pins and straps, and with them the block outline (554.26 um for 554.31), against the outline frozen at RTL
freeze. Its sign-off (corr-s2) passed every check but ``record``.

Run ``corr-r3`` holds the core at the frozen 127.062 um and checks that cells and SRAMs still fill 50% of it within a
point (49.96%). Its layout is the one signed off. The same flow, run again by ``make signoff`` in ``build/rim_corr``,
gave a byte-identical DEF and netlist.

.. list-table:: Flow figures on extracted wires (ps)
   :header-rows: 1

   * - Run
     - Core (um)
     - Setup SS
     - Hold FF
     - Insertion SS / FF
   * - corr-r1 (771 ps everywhere)
     - 127.06 x 98.01
     - +0.5 (sign-off)
     - +1.9 (sign-off)
     - 201.0 / 118.1
   * - corr-r2
     - 127.01 x 98.01
     - +1.3
     - +9.1
     - 185.7 / 107.5
   * - corr-r3
     - 127.06 x 98.01
     - +5.3
     - +7.0
     - 185.2 / 107.8

With the inputs' budgets eased by 87 to 122 ps, the worst setup path is no longer a port but a lane's product to its
real sum, as in flat timing. Sign-off run corr-s3 on corr-r3 gave SIGNOFF PASS and recorded its figures
(``runs/signoff.csv``). The partition's timing views are the same as before the rebalance, since a timing model does not
carry the port budgets.
