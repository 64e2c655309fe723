Release 1.2: spare cells at both levels
=======================================

Release 1.2 puts clusters of spare cells into the released layouts, so that a fix after the masks can be made in metal
only. Each level has its own ECO stage: ``flow/rim_corr/spares.tcl`` on release 1.0's routed partition (corr-r4) and
``flow/rim_top/spares.tcl`` on release 1.1's final top (eco-r1), with the partition views written again from the
partition with its spares. ``flow/lib/spare_plan.py`` plans the clusters on the released layout first (see the
Hinsdale-RIM specification, section Spare cells). Both stages run at six threads and repeat byte for byte: a second run
of each gave the same DEF, netlist and views.

The partition's layout is spare-corr-r1 and its sign-off spare-corr-s1 (``signoff/rim_corr_spare.toml``); the top's are
spare-top-r1 and spare-top-s1 (``signoff/rim_top_spare.toml``). Both sign-off runs recorded their figures in
``runs/signoff.csv`` and passed::

    PASS  frozen       5 of 5 items passed, 87 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rim_corr_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed, 256 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  drc          3 of 3 items passed, 2117 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS rim_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The stage
---------

Each cluster's 25 cells and its two tie nets are created unplaced, the fill in a window of eight rows around the
cluster's planned place is removed, and the cells start in a block there. ``detailed_placement`` then places them with
every other cell locked. No spare landed more than 6.0 um from its planned place at either level. The tie nets are the
only new nets, and an incremental global route and a detailed route join them. The fill goes back in, the database is
written, and timing is read again on extracted wires. The stage fails if any released cell moved or changed, or if any
slack went negative. Nothing was left to repair, since the spares drive nothing and the tie nets time nothing.

The router started on the partition with 45 violations around the new tie nets and cleared them in three passes, and on
the top with 102 that it cleared in four. To do so it moved the wires of 18 neighbours in the partition and 26 at the
top, which the sign-off counts as rerouted.

.. list-table:: ``[frozen]`` figures against the targets set from the plan
   :header-rows: 1

   * - Figure
     - ``rim_corr`` target
     - spare-corr-s1
     - ``rim_top`` target
     - spare-top-s1
   * - Cells added
     - at most 250 (10 clusters)
     - 250
     - at most 475 (19 clusters)
     - 475
   * - Cells removed, moved, resized
     - 0
     - 0, 0, 0
     - 0
     - 0, 0, 0
   * - Nets routed again
     - at most 120 (20 tie nets, 10 neighbours a cluster)
     - 38 (20 tie nets, 18 neighbours)
     - at most 228 (38 tie nets, 10 neighbours a cluster)
     - 64 (38 tie nets, 26 neighbours)
   * - Ports, pins, pin order, outline, placement
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - corr-s6 (1.0)
     - spare-corr-s1
     - eco-s2 (1.1)
     - spare-top-s1
   * - Setup slack, worst
     - +4.9 ps
     - +4.8 ps
     - +59.6 ps
     - +59.8 ps
   * - Hold slack, worst
     - +3.7 ps
     - +4.1 ps
     - +5.4 ps
     - +5.4 ps
   * - Power at TT, sign-off's figure
     - 33.043 mW
     - 33.044 mW
     - 277.965 mW
     - 277.975 mW
   * - Static drop, worst rail
     - 0.345%
     - 0.345%
     - 1.372%
     - 1.372%
   * - Placed cells
     - 24,538
     - 24,788
     - 26,546
     - 27,021
   * - Cell area
     - 4,069.3 um2
     - 4,105.4 um2
     - 4,356.1 um2
     - 4,424.8 um2
   * - Signal wire
     - 137,322 um
     - 137,613 um
     - 754,684 um
     - 755,166 um

The small moves of slack come from the neighbours' new wires. The spares add about 1 uW of leakage to each partition and
the top, and the top's 10 uW more is mostly the eight partitions' own increase. Flat timing of both levels (flat-8)
gives +19.4 ps of setup and +5.2 ps of hold, as release 1.1 (flat-7).

Spare distance
--------------

The own spare check reads each final DEF. Every cluster is complete and tied, and the farthest placed cell lies 19.2 um
from a spare in the partition (limit 30 um) and 32.6 um at the top (limit 40 um). The clusters beside ``u_regs`` and
``u_report`` lie 1.3 and 0.9 um from those modules' centroids. The maps are ``doc/images/rim_corr_spares.png`` and
``doc/images/rim_top_spares.png``.

Time
----

The partition's stage, plan included, takes 10 s of wall time. The top's takes 9 s from the first spare to the last
fill, and about a minute with reading, extraction and the timing reports.

Not done
--------

The stages never needed their repair step, so the rule that repair touches only what the stage touched was not put to a
test here. The spares' own stuck-at faults are not testable by scan, as the test plan says.
