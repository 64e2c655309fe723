Flat timing
===========

Run ``flat-1`` timed the routed top of run ``top-r1`` flat with its eight routed partitions (run ``corr-r1``):
both final netlists linked, the top's SPEF and each partition's SPEF read with ``-path u_corr0`` to ``u_corr7``, the top's
SDC of each mode with propagated clocks, one session per mode and corner (``make flat-timing``,
``scripts/flat_timing.tcl``). Every loaded net was annotated, and all of it met:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +19.3
     - +27.7
   * - func
     - FF
     - +203.5
     - +9.7
   * - shift
     - SS
     - +609.5
     - +20.5
   * - shift
     - FF
     - +765.7
     - +9.7

The worst setup path lies inside a partition (``u_corr0``, a lane's product to its real sum). The worst hold path at FF
is a crossbar centre register (``u_xbar.in_data[89]`` to ``u_xbar.route_select[11]``). The crossings of the farthest
partitions, in func mode:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``u_corr0`` to centre
     - +382.6
     - +624.4
     - +70.2
     - +40.7
   * - centre to ``u_corr0``
     - +180.3
     - +523.9
     - +154.4
     - +71.6
   * - ``u_corr3`` to centre
     - +217.3
     - +543.3
     - +117.3
     - +67.6
   * - centre to ``u_corr3``
     - +197.0
     - +524.9
     - +159.3
     - +73.7

The check fails on a run that leaves out ``u_corr3``'s SPEF (29,590 unannotated drivers) and on one with ``clk_core`` cut
to 500 ps (setup WNS -421.7 ps), as ``make flat-timing-fault`` requires.

Flat and stand-alone partition timing differ: the partition alone has +0.5 ps of setup and +1.9 ps of hold at sign-off,
flat gives +19.3 and over +9.7. The stand-alone worst paths are the partition's input ports under their budgets, which
flat timing replaces with the real wires; the two levels' constraints were not otherwise reconciled. The one-time
rebalance of the partition's port budgets from these figures is not done yet. Unloaded drivers (the unused
upper 32 bits of the bank and half-adder carry pins, 449 in all) are left out of the annotation check, and both SPEFs are
the router's own extraction.
