Crosstalk and hold buffers
==========================

After corr-r3 and top-r5 about a quarter of the top's placed cells and a good share of the partition's were buffers
that the netlist did not have. This record follows the two large kinds, crosstalk buffers at the top and hold
buffers at both levels, to their causes. Hold buffers are counted as the instances that hold repair inserted and
that the final netlist still holds (``hold*``), sorted by ``scripts/hold_classes.py`` by the path that each chain of
them pads: a scan hop (the chain ends on a flop's SI), an input port, a crossing between a partition and the spine,
an SRAM pin, or other register-to-register paths. Runs named top-x were built only to judge a change and were not
signed off.

Crosstalk buffers
-----------------

top-r5's routing log had the cause in the repair's own table::

   [INFO RSZ-9972] Found 10679 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 3808 instances.
   [INFO RSZ-0038] Inserted 11666 buffers in 10491 nets.

The router's repair buffers every net that runs into a partition pin or over a partition against noise from its
neighbours, whether or not a slew or capacitance limit asks for it. The same cure ran at placement (289 nets) and after
the tree (79 nets). Turning the sign-off aim off or its coupling down had left the count as it was, since these cures
run without the aim. The router has a setting that ends them (see ``tools/README.rst``), which is now sourced by every
layout stage of both levels. The partition had no such net. With it, global-route repair at the top inserted 1 buffer
(top-x1), and 12 to 24 in the later runs, all for slew and capacitance.

Nothing in the sign-off asks for the cures. Without them the top still routes with no overflow and no router violation,
and the sign-off's slack and electrical checks pass (slew, capacitance and fanout against Liberty's and the SDC's limits,
top-x4 and the sign-off runs of top-r6 below). Flat timing of both levels passes in func and shift at SS and FF (run
flat-3 on top-x4 and corr-r4: +19.4 ps setup, +2.5 ps hold; flat-4 on top-r6 and corr-r4: +19.4 ps, +5.2 ps).

Hold buffers
------------

.. list-table:: Hold buffers by class in the final netlists
   :header-rows: 1

   * - Class
     - corr-r3
     - corr-r4
     - top-r5
     - top-r6
   * - scan hop
     - 1,883
     - 199
     - 3,826
     - 323
   * - input port
     - 696
     - 627
     - 245
     - 132
   * - partition to spine
     - n/a
     - n/a
     - 800
     - 76
   * - into SRAM
     - 192
     - 83
     - 0
     - 0
   * - other
     - 638
     - 365
     - 1,063
     - 203
   * - all
     - 3,409
     - 1,274
     - 5,934
     - 734

Over the block (eight partitions and the top) that is 33,206 hold buffers before and 10,926 after.

Scan hops were the largest class at both levels. In corr-r3, 2,831 hops joined flops on the same leaf of the clock tree
and none of them had a hold buffer, while 2,412 hops joined flops on different leaves and 1,850 of those had one. The
chains are stitched by location after global placement, before the tree exists, so about half of the hops crossed
leaves and saw the skew between them and the derates on their own clock paths. Once the tree is built, each chain is
now walked again leaf by leaf (``flow/lib/scan_order.tcl``). Each chain keeps its flops, its ends and so its length,
and the last flop stays last, so no chain ends on a synchroniser's first stage. Hops across leaves fell from 2,442 to
500 in the partition and from 3,952 to 587 at the top. The scan shift simulation of every chain passes on both levels.

The second cause lay in hold repair itself. Without a setting of the router's own it also pads ends that already meet
the margin but lie near it. At the top one pass found 86 ends under its margin and inserted 1,812 buffers (top-x3).
Hold repair now pads only the ends under its margin (top-x4). The margins were kept as they were (6 ps after the tree,
10 ps on global routes, 5 ps on extracted wires, then 1 ps in a last pass that may take setup slack), except one. On
top-x4 the sign-off read the sample input ports' hold at +1.2 ps where the flow read +5.3 ps, so the top's functional
pass on extracted wires keeps 9 ps (top-x5: +4.2 ps at sign-off). The same step in the partition (8 ps, corr-x5) took
setup at sign-off from +4.9 to +0.2 ps for a gain of 2.5 ps of hold, and was not kept.

Lowering the top's global-route margin from 10 to 6 ps changed nothing (top-x2 against top-x3: 3,534 and 3,516 hold
buffers), so that margin was not the cause. The flow sets no sign-off aim, so no margin is counted twice under it.

The input port class stays. The partition's hold budgets are 0 ps at every input (see the specification, section
Port budgets), and its input registers lie within about 10 ps of the mean clock arrival that the budget counts from,
so with the 8 ps of hold uncertainty most of them need a buffer. The crossings between partitions and the spine fell
from 800 to 76 without a change of their own. The clock paths of a partition's registers and the spine's registers
share only the root, and the 5% derate on the rest (about 250 ps at FF) costs their hold checks up to about 25 ps, but
after the two fixes above few of these ends missed.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Top hold buffers
     - Top cells
     - Setup SS (ps)
     - Hold FF (ps)
   * - top-r5
     - before
     - 5,934
     - 46,252
     - +104.8
     - +10.4
   * - top-x1
     - scan order by leaf, no crosstalk cures at global route
     - 2,643
     - 31,643
     - +78.9
     - +11.3
   * - top-x2
     - no crosstalk cures at any stage, global-route hold margin 6 ps
     - 3,534
     - 29,414
     - +54.6
     - +12.0
   * - top-x3
     - as top-x2 with the margin at 10 ps
     - 3,516
     - 29,396
     - +72.2
     - +11.9
   * - top-x4
     - hold repair of failing ends only, on corr-r4
     - 759
     - 26,536
     - +93.0
     - +5.3
   * - top-x5
     - 9 ps in the functional hold pass on extracted wires
     - 797
     - 26,574
     - +93.0
     - +9.1
   * - top-r6
     - as top-x5, with the M7 straps of run ir-1, at the flow's thread count
     - 734
     - 26,370
     - +58.8
     - +9.1

Slacks in this table are the flow's own on extracted wires. Cells exclude fillers and taps. top-x1 to top-x5 ran at
four threads, and the layout moves with the thread count, so top-r6 differs from top-x5 by more than its straps.

Sign-off figures
----------------

The layouts corr-r4 and top-r6 went through the sign-off's layout and timing checks (runs corr-v1 and top-v1, without
the function checks), against corr-s4 on corr-r3 and top-s3 on top-r5. The sign-off's placed cells leave out fillers.

.. list-table::
   :header-rows: 1

   * - Figure
     - corr-s4
     - corr-v1
     - top-s3
     - top-v1
   * - Placed cells
     - 26,680
     - 24,538
     - 46,244
     - 26,362
   * - Cell area (um2)
     - 4,238.3
     - 4,069.3
     - 5,836.6
     - 4,331.7
   * - Power at TT, workload (mW)
     - 33.20
     - 33.04
     - 281.3
     - 277.9
   * - Wire length (um)
     - 135,209
     - 137,322
     - 745,037
     - 748,700
   * - Setup slack (ps)
     - +5.4
     - +4.9
     - +96.0
     - +60.8
   * - Hold slack (ps)
     - +5.8
     - +3.7
     - +10.5
     - +4.4

The electrical check (slew, capacitance, fanout) passes on top-v1 as on top-s3. Hold slack is thinner than before at
both levels, because the repair no longer pads ends that already meet its margin: +3.7 ps in the partition and +4.4 ps
at the top at FF, and +5.2 ps in flat timing (flat-4), against the 8 ps of uncertainty that each check already holds. The
release runs corr-s5 and top-s4 gave the same figures as corr-v1 and top-v1.
The top's setup slack fell from +96.0 to +60.8 ps with the crosstalk buffers gone, and stays well above the partition's.

Not checked
-----------

The classes come from the netlist's connections, not from timing: a chain of hold buffers is put in the class of its
own start and end, and a path through logic counts as other even when it starts at a port or a partition.
