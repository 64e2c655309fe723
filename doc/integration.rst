Integration notes
=================

Hinsdale-RIM is delivered as one hardened block, ``rim_top``, with its eight ``rim_corr`` partitions merged into its GDS. The
SoC instantiates two copies, one per carrier. These notes list what the SoC must provide and what it can rely on.

Placement and pins
------------------

The block is a 2:1 rectangle, wide east-west. The sample stream (``s_axis_``) enters on the west edge next to the decimator,
the report stream (``m_axis_``) leaves on the east edge towards the L1 controller, and APB, scan, clocks and resets are on the
south edge. Signal pins use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, and the SoC feeds it through
bumps or straps above the M9 straps, with feed points at most 100 um apart for each rail.

Clocks
------

``clk_core`` runs at 1.0625 GHz and ``pclk`` at 100 MHz, asynchronous to each other. In scan shift both run at 100 MHz.
The port budgets (400 ps on ``s_axis_``, 500 ps on ``m_axis_``, 4 ns on APB) count from the mean clock arrival at the block's
port registers, not from the clock pin. The clock that times the decimator's and the L1 controller's registers must therefore
arrive with the same insertion delay as this block's port registers at each corner, within the port-skew limit. The figures
per corner are in the block's timing reports, and the hand-off Liberty carries them in its arcs. A SoC that clocks its
neighbours from an earlier point of the tree must add that difference to its own budget.

Inside a partition the mean insertion delay at its port registers is 183.3 ps at SS, 134.6 ps at TT and 107.1 ps at FF
(sign-off run corr-s4). At the block's port registers the mean insertion delay is 385.2 ps at SS, 288.2 ps at TT and
234.0 ps at FF (sign-off run top-s3), and these are the figures that the neighbours' clocks must match. ``make handoff``
writes the block's views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of both modes, the partition's budgets
and the pin order of both levels) to ``build/handoff/rim_top`` with a README that names the runs they come from.

Resets
------

``rst_core_n`` and ``preset_n`` are asynchronous, active low, and synchronized inside the block. Each must be held low for at
least 48 ns while both clocks run. ``preset_n`` also resets the core. After either reset the detector is disabled until
software enables it again, and register accesses that need the core complete with ``pslverr`` until STATUS.CORE_RESET reads 0.

Scan
----

Scan is full and muxed, with ``scan_en`` at 1 for shift. Chains hold at most 500 flops. The first ``CORR_SCAN_CHAINS``
``scan_in`` pins each feed the same chain of all eight partitions, and every partition chain has its own ``scan_out``. The top
has its own chains for ``clk_core`` and ``pclk``. ASAP7's scan flop has an inverted output, so each chain inverts its data
once per flop; the pattern generator must count that.

Software
--------

Replicas and settings can be written only while the detector is disabled and idle. Enabling the detector sends the settings
to the core as one bundle. Replica word ``n`` is written low half first, then high half, since the high-half write sends the
whole word. The report and probe formats are in the Hinsdale-RIM interface document.

Estimates
---------

Power and IR-drop figures rest on the abstract SRAM models (4 mW per 256x128 and 2.5 mW per 256x64) and are estimates until
the SRAMs are characterized.

The block drew 281 mW at TT in the workload of sign-off run top-s3, each partition 33.2 mW of it. The static drop was analysed
with ideal supplies at bumps of 12 um on a 40 um grid for each rail, in four rows about 70 um apart, each bump over two
M9 straps of its rail (the feed points in the top's sign-off configuration). The SoC's bump plan must feed the M9 straps
at least as densely, or the drop must be analysed again on its plan.
