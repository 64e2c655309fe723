Top sign-off, first whole run
=============================

Run ``top-s1`` was the first whole sign-off of ``rim_top``: the routed top of run top-r1 with its merged GDS, the
routed partition's GDS and its own sign-off run (corr-s1), in both modes at every corner, with ``patience = 4`` and
8 jobs. It took 55 minutes, most of it in DRC (3,282 s).

::

    FAIL  structure    5 of 6 items passed, 46 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  ir           0 of 2 items passed, 1374 s
            fail drop/VDD: 10.74 % (at most 2), 75.2 mV at u_corr6 (347.571, 51.186)
            fail drop/VSS: 10.343 % (at most 2), 72.4 mV at u_corr6 (347.571, 51.57)
    FAIL  drc          3 of 4 items passed, 3282 s
            fail rule/V6.S.1-2-3: 59063 of 'Min. spacing between V6 : 45nm' at (187.19, 146.34) in rim_top ...
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rim_top (not signed off): 26 passed; failed: structure, ir, drc, record

Everything else passed: bench, coverage and mutants on the RTL, gate-level simulation of both netlists, equivalence,
the RTL check, crossings, placement, macros, grid, routing, LVS, parasitics, slack in both modes at every corner
(+48.0 ps setup, +9.5 ps hold), clocks, electrical, SDC, exceptions, the goals (crossbar latency 8 cycles for all 64
pairs, report 129 cycles and occasion 87 cycles over the occasion time) and the levels check. ``record`` failed only
because the top had no figures in ``runs/signoff.csv`` yet.

Causes and fixes
----------------

The two APB address bits below the word are not decoded, since every register is a 32-bit word. They are now listed
as unread inputs with that reason.

The V6 spacing markers all lie in the spine, where the rails' via stacks from M2 up to the M7 straps end in V6 arrays
at the default 34 nm cut spacing. The partitions' M6 to M7 vias already had the wider pitch, and the same pitch now
applies to the spine's stacks.

The drop is worst inside the partitions: the top's own cells next to them dropped about 10 mV (1.4%), while the
partitions' supply nodes dropped 46 mV in the north row and 72 to 75 mV in the south row. Each partition draws about
48 mA, which has to cross M9 and M8 straps of 1.6 um, 40 um apart for each rail, and the feed points were single points
on the straps. The M8 and M9 straps are now 2 um wide (the layers' widest) and 10 um apart for each rail, since no
signal uses those layers, and each feed point is now a bump on a 40 um grid for each rail that feeds the straps under
it at three points (first 16 um wide; in run top-s2 12 um, centred between two straps of its rail).

The sign-off counts each partition's 33.45 mW as one load on the instance, and reports the instance's supply node at
its centre. How that node joins the partition's 23 M6 straps at the top was not established. With the stronger mesh the
top's drop came to 1.95% (run top-s2, ``signoff_2.rst``).
