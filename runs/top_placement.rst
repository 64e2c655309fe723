Top placement
=============

The top was synthesized with the eight partitions as macros, from a LEF and SS, TT and FF timing views written from the
placed partition (corr-p2), and placed in a 554.3 x 277.0 um outline: four partitions of 129.2 x 100.2 um in a north row
in R0, four in a south row in MX, 11.6 um channels and a 74.5 um spine. Synthesis gave 18,849 cells of the top's own
logic, 6,131 of them registers, against the planned 14,000 (the crossbar alone holds 1,914 registers, the merge 1,459 and
the report buffer 1,875). The clock was met by the synthesis estimate with 2 ps to spare.

top-p1
------

Fence regions held only the named registers of each unit (ring writer, crossbar, sequencer, merge, report, registers).
The placer then kept every other cell out of the regions, and that logic piled up along their edges: 4.6% of the die was
over capacity at global route, and slack on the routed wires was -316 ps.

Fix: every unnamed cell now joins the unit of most of its neighbours, and the regions are removed after global
placement, so they only guide it.

top-p2
------

Scan stitching stopped: the top has 5,888 ``clk_core`` flops and ten chains of 500 hold 5,000. The top now has thirteen
``clk_core`` chains (``TOP_CORE_SCAN_CHAINS``) and one ``pclk`` chain.

top-p3
------

Placed with thirteen chains of 487 to 491 flops and a ``pclk`` chain of 243. Setup met with +88.6 ps at placement and
+96.1 ps on global-route wires, hold +26.7 ps. Global route used 799 mm of wire with no overflow; the tightest gcell was
at 102% of what detailed routing can fill, and no part of the die was above 100%. Layer use: M4 22.8%, M6 20.6%, M2
12.8%, M3 8.5%, M5 7.2%, M7 1.9%.

The four crossings between the partition ports and the crossbar centre, with slack on global-route wires (R10):

.. list-table::
   :header-rows: 1

   * - Crossing
     - ``u_corr0``
     - ``u_corr3``
   * - request
     - +628.0
     - +381.3
   * - bank request
     - +630.7
     - +436.0
   * - bank data
     - +458.8
     - +419.3
   * - read data
     - +423.0
     - +422.6

``m_axis_tready`` keeps +214.4 ps to its worst endpoint (R11). ``u_corr3`` is slower than ``u_corr0`` on the request side
because the partition puts its crossbar pins on the east half of its edge, away from the centre for the east column.

Unchecked: clock trees, hold at FF, routed parasitics and the views of a routed partition. The partition views are
written with ideal clocks (about 99 ps clock to pin, no insertion delay), so these crossing figures will move once the
trees are built. The congestion picture (``doc/images/rim_top_congestion.png``) comes from OpenROAD's own global route of
the same placement, which is more pessimistic than the router's figures and shows the M7 strap columns as full.
