Flat timing, second run
=======================

Run ``flat-2`` timed the routed top of run top-r5 flat with its eight routed partitions of run corr-r3, as run flat-1
did (``make flat-timing``: both final netlists, the top's SPEF and each partition's SPEF read with ``-path``, one
session per mode and corner). ``make signoff`` ran it again on the same layouts rebuilt in ``build/rim_corr`` and
``build/route_top``, whose DEF files are byte for byte those of corr-r3 and top-r5, with the same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +19.5
     - +28.3
   * - func
     - FF
     - +231.4
     - +10.2
   * - shift
     - SS
     - +632.8
     - +28.3
   * - shift
     - FF
     - +777.0
     - +10.2

Every loaded net was annotated. The worst setup path is still inside a partition, a lane's product to its real sum.

One change to the script: the block's ports now count from the mean clock arrival at the top's own registers, as at the
top's sign-off, where each partition is a macro, and as the integration notes ask of the neighbours' clocks. Flat, the
mean over every register includes the partitions' 42,000, whose insertion is lower, and put the ports' reference 25 to
50 ps early. The script reads the ports' constraints from a copy that takes its reference register among the top's own
(5,888 ``clk_core`` registers, mean 364.2 ps at SS on top-r4) and prints it.

On top-r4 both references gave the same two hold misses in shift mode (-5.9 ps at SS, -7.3 ps at FF), from ``scan_in[12]``
and ``scan_in[13]`` to their first flops, which the flow had never repaired (see ``top_route_2.rst``). top-r5 repairs them.

The port budget split measured again on these layouts (``make port-budgets``) leaves each group 85 to 133 ps of margin
on both sides. It would now move the groups by -38 to +8 ps, since the partition spent part of its new input slack in
synthesis. The budgets are rebalanced once and stay as run budgets-1 set them.

The fault run (``make flat-timing-fault``) fails, as it must, on a run without ``u_corr3``'s SPEF and on one with
``clk_core`` cut to 500 ps.
