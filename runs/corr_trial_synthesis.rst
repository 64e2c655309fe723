Partition trial synthesis
=========================

The partition was synthesized at the slow corner with LVT and SLVT cells, registers kept, at four, eight and sixteen lanes,
to choose ``LANES`` against the planned 23,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Area (um2, SRAMs included)
   * - 4
     - 9,941
     - 2,585
     - 4,168
   * - 8
     - 14,308
     - 3,508
     - 4,774
   * - 16
     - 22,647
     - 5,301
     - 5,942

Sixteen lanes come nearest the plan, so ``LANES`` is 16. At eight lanes the first version missed 941 ps by 60 to 90 ps in
three stages (the lane's complex multiply, the squarer split at 12 bits, and the scale-and-saturate). The lane now forms
four separate 16-bit products that feed a three-operand accumulate, the squarer uses six 8-bit piece products, and the
scale is split into a coarse and a fine stage. After that the layout estimate met 700 ps at eight lanes.

The flow's own synthesis of the committed RTL at sixteen lanes (run ``corr-p2``) gives 22,075 cells, 5,301 of them
registers, 6,169 um2 with the SRAMs, and 941 ps met by the layout estimate with 1 ps to spare.

The first placement attempt (``corr-p1``) stopped at scan stitching: 5,301 flops do not fit ten chains of 500. The
partition now has twelve chains (``CORR_SCAN_CHAINS``), which changes the top's scan ports to 23 inputs and 107 outputs.

corr-p2 placement
-----------------

With twelve chains of at most 442 flops the partition placed in a 127.1 x 98.0 um core (12,453 um2), sized for 50% from
the synthesized netlist and 54.3% after placement repair, with 10.1% SLVT cells. Setup met with +29.8 ps at worst and
hold with +7.3 ps. The worst ten paths are output-port paths and one lane sum:

.. code-block:: text

   u_readout.pk_data[11]  -> pk_data[11]                     29.8
   u_bank.xbd_data[87]    -> xbd_data[87]                    30.3
   u_readout.pk_data[12]  -> pk_data[12]                     31.6
   u_lane.first (delay 1, antenna 0) -> u_lane.sum_real[24]  31.9
   u_bank.xbd_data[73]    -> xbd_data[73]                    33.5

The output paths use 110 ps of the 170 ps that the partition keeps of each crossing cycle (clock to QN, an inverter and
the port buffer). The placed netlist was proved equal to the RTL with scan held off.
