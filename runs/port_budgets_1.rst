Port budget rebalance
=====================

Run ``budgets-1`` rebalanced the partition's port budgets once from flat timing, as the specification asks
(section Hierarchy). ``make port-budgets`` (``scripts/port_budgets.tcl``) timed the routed partition of run
corr-r1 alone on its own constraints, and the routed top of run top-r1 flat with its eight partitions, both at SS
in func mode with extracted parasitics. For every partition pin, the top side's share is its budget less the slack
that flat timing adds to the partition's own (``used = budget + alone - flat``, worst copy of eight), and the most
that the partition can give is its budget plus its own slack. The new budget of a group lies halfway between the
two, so that the top's wires and the partition keep the same margin.

Before, every port had 771 ps outside and 170 ps inside, from the estimate of the top's longest wire. The
partition's input ports were its worst paths (``xbq_addr[2]`` at +0.2 ps alone), while flat timing showed
180 ps and more on every crossing.

.. list-table:: Budgets of run budgets-1 (ps, func mode at SS)
   :header-rows: 1

   * - Group
     - Ports
     - Top side uses
     - Partition gives
     - Outside before
     - Outside after
     - Margin each side
   * - ``rst_n``
     - 1
     - 523.2
     - 775.9
     - 771
     - 649
     - 126
   * - ``xrq_*`` (out)
     - 12
     - 570.4
     - 782.6
     - 771
     - 676
     - 106
   * - ``xrd_*``
     - 97
     - 576.7
     - 771.3
     - 771
     - 674
     - 97
   * - ``xbq_*``
     - 9
     - 579.8
     - 771.2
     - 771
     - 675
     - 95
   * - ``xbd_*`` (out)
     - 97
     - 537.2
     - 777.9
     - 771
     - 657
     - 120
   * - ``ld_*``
     - 110
     - 595.0
     - 773.9
     - 771
     - 684
     - 89
   * - ``seq_*``, ``cfg_*``
     - 26
     - 589.6
     - 774.8
     - 771
     - 682
     - 92
   * - ``pk_*`` (out)
     - 34
     - 438.1
     - 781.3
     - 771
     - 609
     - 171

``part_id`` is tied at the top and is not timed flat, and the scan ports are false paths in func mode: both keep
771 ps. Shift mode keeps 8 ns outside. Hold budgets stay at 0 ps (``-min 0``), which flat timing does not loosen.
The new budgets are in the partition's func constraints and in its sign-off configuration.

After the change the partition was built again from synthesis (run corr-r2, its constraints changed) and the top
on its views (run top-r2). The partition's worst setup path is then inside (+1.3 ps at the flow's final report),
no longer at a port. The partition's timing views did not change with the budgets: the fast view written from
the new constraints is byte for byte the old one.
