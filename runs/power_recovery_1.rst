Power recovery of the 1.2 GHz grade (release 2.1)
=================================================

Release 2.0's power by unit (``runs/power_units_1.rst``) put 12.8 mW of a partition's 17.79 mW that is not the SRAMs
into the lanes, 10.15 mW into the SRAM views' clock pins whatever the enable, and 8.39 mW of the top's own 15.93 mW
into registers and clock that run between occasions. Each change below was made at that cause, judged at placement or
after the tree on both power and timing, and routed only when it met both. The partition's power figures are the
sign-off's power check on each layout (``signoff run signoff/rim_corr_1200lp.toml --only power``), split by class with
each SRAM once.

Partition trials
----------------

.. list-table:: Partition at TT in the workload (mW) and flow slack on extracted wires (ps)
   :header-rows: 1

   * - Run
     - Change
     - Not SRAMs
     - Sign-off
     - Setup, hold
   * - g1200-r3
     - release 2.0
     - 17.79
     - 36.94
     - +4.9, +4.4
   * - g1200lp-r1
     - products summed into 17-bit terms before the register, each product still 16 bits; SRAM clock gates; load word
       gated
     - 16.39
     - 32.19
     - +1.7, +2.8
   * - g1200lp-x1
     - r1 with the router's power recovery after the tree
     - taken back by the router (no area saved)
     - -
     - -
   * - g1200lp-x2
     - r1 with a power weight in synthesis on the workload's port activity
     - 16.30
     - 32.11
     - +0.9, +1.8
   * - g1200lp-r2
     - each term written as one sum of two products, so synthesis builds one tree and one adder
     - 15.50
     - 31.31
     - +5.5, +4.6
   * - g1200lp-r3
     - r2 with a clock gate ahead of the lanes and the read word gated
     - 15.88
     - 31.68
     - +0.3, +1.4
   * - g1200lp-r4
     - r3 with ``part_id``'s hold budget and the chain ports' functional setup set apart
     - 15.75
     - 31.55
     - +31.8, +6.0

Summing the products first removed 30 of each lane's 64 product flops, but the first form kept four 16-bit products,
each with its own final adder, and synthesis built them as radix-4 products for speed: the lanes' logic rose by
0.6 mW. Written as one sum of products per part (r2), each term became one tree with one adder, 0.9 mW below r1 and
faster. The gate ahead of the lanes and the gated read word (r3) cost 0.38 mW in the workload, where the lanes run,
and save 0.52 mW a partition between occasions (1.17 to 0.65 mW), which the target between occasions needs. The router's own power recovery took every
change back, and the synthesis weight saved 0.09 mW for 2 ps of setup, so neither was kept. Swapping every flop to RVT,
analysed on r1's netlist with the same activity, would save 0.24 mW a partition, for a third threshold voltage in the
layout; it was not tried in the flow.

Timing after the lane gate
--------------------------

The lane gate moved the registers' mean clock arrival by about 28 ps at SS and 14 ps at FF. The port budgets count from
that mean, so the port registers on the ungated tree lost the difference. In r3 the partition index and the chain ends,
both with a 0 ps hold budget, were left with 3 to 4 ps between hold at FF and setup at SS, and the sign-off read
-0.7 ps of setup at ``part_id[1]`` (run g1200lp-corr-s0). A first fix took the whole chain paths out of the functional
mode; the flow then no longer padded the chain heads for shift, and the sign-off read -38 ps of hold in shift at 12
chain heads (g1200lp-corr-s0b, stopped). Release 2.1's constraints now give ``part_id``, a constant in the block, a hold
budget of 48 ps, and take only the chain ports' setup out of the functional mode; shift times it. That layout (r4) is
the release's.

Top and block
-------------

The top's changes (crossbar data words and merge stages loaded only when read) went into every top layout from
g1200lp-r1 on. On the final layouts:

.. list-table:: Release 2.1 against release 2.0 (power at TT, mW; slack in ps)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - partition sign-off run
     - g1200-corr-s1: PASS, +2.6 / +5.2, 36.94
     - g1200lp-corr-s1: PASS, +37.2 / +6.8, 31.55
   * - top sign-off run
     - g1200-top-s1: PASS, +43.9 / +2.6, 311.43
     - g1200lp-top-s1: PASS, +35.8 / +7.0, 265.81
   * - flat timing, setup / hold
     - +17.3 / +6.5
     - +31.8 / +6.0 (g1200lp-f1)
   * - block without SRAMs, workload
     - 158.27
     - 139.39
   * - top's own logic, workload
     - 15.93
     - 13.43
   * - block without SRAMs, between occasions
     - 18.09 (g1200-i1)
     - 8.31 (g1200lp-i1)
   * - static drop, partition / top / summed (VDD, VSS)
     - 0.47/0.34, 1.37/1.53, 1.85/1.87%
     - 0.28/0.28, 1.17/1.31, 1.45/1.59%

``make GRADE=1200lp CORR_VIEW=routed`` with ``power-classes``, ``power-units``, ``clock-trees``, ``idle-power-grade``
and ``own-checks-grade`` gives these figures, the last with SLVT at 16.65% of the partition's cells, 3.54% of the
top's and 14.96% of the block's, channels of 11.61 um, port registers within 13.7 ps of their mean arrival, 110 chains
of at most 455 flops (44,731 flops, 3,840 fewer than release 2.0's with the product flops), spare reach 26.46 um and
30.50 um to logic spares, and the LEFs and pin orders equal to release 1.0's.

Between occasions the block's sign-off power is 83.42 mW, of which 72 mW is the specification's SRAM figure and 3.10 mW
the SRAM views (80.60 mW in release 2.0, when every SRAM clock ran). Stopped, the block leaks 3.51 mW, 3.09 of it in
the SRAM views.

Unchecked
---------

The between-occasion benches (``tests/idle``) are the project's own, and their window (128 samples at the line rate
after eight of warm-up) is a choice. The SRAM gate is shown on random accesses, not proved. The report's staging
registers load in reset while the merge's product may be stale, and that they are written again before use rests on
the report's RTL, not on a proof.

