Release 2.0's power by unit, clock gates and clock trees
========================================================

The power by class of release 2.0 (the release note, section Power) says what kind of cell draws the power. Here we
split the same figures of g1200-corr-s1 and g1200-top-s1 by RTL unit, look at what each clock gate saves, and
describe both clock trees. Everything is at TT in the sign-off's workload, and every SRAM counts once at the
specification's figure.

A named register, clock gate or macro belongs to the unit of its instance name. A cell that the tools made (buffers,
the synthesized logic, the clock tree, hold buffers) is shared equally among the units whose registers, gates, macros
or partition pins its outputs reach. The class sums of both tables equal those of ``make power-classes`` to 1 nW, and
the scripts fail when they do not.

Commands
--------

With the sign-off folders of both levels and the grade's sources in place:

::

    make power-units clock-gates clock-trees rtl-activity power-units-fault \
      UNITS_CORR_SIGNOFF=... UNITS_TOP_SIGNOFF=... UNITS_SOURCE=...

On the saved runs these took 31 s, 18 s, 31 s, 113 s and 87 s. The tables are in ``build/g1200/power_units``. The
fault run damages the netlist, the power table, the activity, the DEF, the views, the dump and the RTL in 18 ways, and
each copy fails with its own message.

Partition by unit
-----------------

::

    mW                                   clock   flops   hold   logic   total
    lane products                        0.789   2.626  0.006   4.501   7.922
    lane sums                            0.678   1.523  0.003   1.300   3.505
    lane holding pair                    0.141   0.227  0.004   0.031   0.402
    lane chip copies                     0.453   0.391  0.004   0.105   0.953
    chip path                            0.102   0.242  0.118   0.091   0.553
    sample taps                          0.316   1.210  0.011   0.531   2.067
    magnitude stages                     0.054   0.089  0.002   0.052   0.197
    power sum and partial-sum store      0.058   0.017  0.002   0.004   0.080
    local search                         0.019   0.005  0.000   0.004   0.028
    crossbar request port                0.128   0.188  0.000   0.032   0.348
    crossbar return and bank port        0.130   0.283  0.022   0.203   0.639
    port registers                       0.133   0.621  0.125   0.135   1.014
    readout                              0.045   0.011  0.000   0.029   0.085
    SRAMs (specification)                                                 9.000
    total                                3.045   7.433  0.297   7.018  26.793

The lanes take 12.8 mW, almost half of the partition, and the products alone 7.9 mW. Spare cells and fill draw under
1 uW.

Top by unit
-----------

::

    mW                                   clock   flops   hold   logic   total
    crossbar spine                       1.572   4.448  0.008   3.682   9.710
    ring writer                          0.157   0.132  0.003   0.015   0.307
    sequencer                            0.172   0.060  0.003   0.006   0.241
    merge and threshold                  0.898   1.489  0.000   0.012   2.398
    report                               0.454   0.194  0.000   0.007   0.656
    registers                            0.119   0.061  0.000   0.004   0.185
    top cells at the partitions' pins    0.104   0.000  0.000   2.330   2.434
    top's own cells                      3.477   6.382  0.014   6.056  15.930
    rim_corr x 8 (SRAMs once)           24.361  59.464  2.372  56.143 214.344
    block                               27.838  65.847  2.386  62.199 230.274

Clock gates
-----------

In the partition every lane gate but the holding pair's is open in 96% of cycles, as are the taps', the chip path's
and the bank's. Those gates save little in the workload, because the correlator streams the whole time. The holding
pair's gates open in 12% of cycles, the magnitude stages' in 12% and the store's in 1.5%. At the top most gates open
in well under 1% of cycles. The report's output gate is the exception. Its enable (``load_output``) holds whenever
``m_axis_tready`` is high, so it is open in every cycle while its 66 registers hardly ever change.

Toggle rates give each flop's share of cycles with a change, but not the share in which any flop behind a gate
changes. The RTL's workload runs were therefore simulated with a value change dump. The enable shares of the RTL equal
the netlist's open shares to three places for all 92 named gates of the partition and 39 of the top.

=====================================  =====  =====  ==============  ==============
gate (RTL)                             bits   open   change          idle
=====================================  =====  =====  ==============  ==============
u_taps.u_tap_gate                        384  0.963  0.963           0.000
u_bank.u_data_gate                        96  0.964  0.858           0.107
lane u_product_gate (each of 16)          65  0.963  0.963           0.000
lane u_accumulate_gate (each)             50  0.963  0.960           0.003
lane u_hold_gate (first to last)          50  0.124  0.124 to 0.011  0.000 to 0.113
u_report.u_output_gate (top)              66  1.000  0.000           1.000
u_ring_writer.u_port_gate (top)           98  0.218  0.020           0.198
u_regs.u_read_gate (top, pclk)            32  0.061  0.002           0.059
=====================================  =====  =====  ==============  ==============

Open is the share of cycles with the enable high, change the share with at least one register of the gate's clock
changing, and idle the share open without a change. The holding pair shifts its sums towards the magnitude unit, so
the lanes at the far end of the chain hold zeros for most of each shift.

Registers on ungated clocks
---------------------------

The partition has 292 flops on the ungated clock (0.71 mW), mostly its port registers. The top has 3,079 (6.21 mW).
The crossbar's data registers (``in_data``, ``read_data``, 1,536 flops, 3.72 mW) change in 30% of cycles. The merge's
data and sum registers (``data_a``, ``sum_1``, ``peak_1``, ``carry_save`` and the later stages, 985 flops and
1.49 mW) change in under 0.02% of cycles, so a gate there would save most of their power.

Clock trees
-----------

==============================  ===================  =================================
                                partition            top
==============================  ===================  =================================
tree cells                      477 buffers          626 (clk_core 573, pclk 53)
gates                           100                  59 (8 on pclk)
buffers above and below gates   54 / 423             263 / 363
levels to a flop, gated         5 to 7               8 to 11
levels to a flop, ungated       5                    9 to 11
other sinks                     3 SRAMs, level 4     8 partitions, level 3
routed clock wire               1,940 + 8,769 um     10,360 + 18,261 um
internal / switching (mW)       1.307 / 1.736        1.387 / 2.087
==============================  ===================  =================================

Every USE CLOCK net of each DEF connects exactly what the netlist's clock nets connect. The flops' own internal
power, clock pins included, counts under flops (6.33 mW in a partition, 5.52 mW at the top).

Buses while their valid is low
------------------------------

At the top no data bus toggles while its valid is low. The load bus changes in 2.2% of cycles and the crossbar's data
lanes in 61% of lane-cycles, always with their valid high (under 0.2% of the bits otherwise). The partition's own
bench is different. It drives new random data onto ``ld_data`` and ``ld_addr`` in the 97% of cycles in which
``ld_valid`` is low, and onto ``xrd_data`` in the 4% in which ``xrd_valid`` is low. The partition's sign-off power
therefore counts about 48 bits a cycle into the port registers (0.26 mW for ``load_data`` alone) that the block never
sees.

Unchecked
---------

The partitions' insides were left out of the top's dump, so the partition's gate shares are those of its own bench.
The equal share of a cell among the units it reaches is a convention, and the root of each clock tree, which reaches
every unit, is split evenly among them.
