Release 1.1 ECO: the carrier tag on release 1.0's top
=====================================================

Release 1.1 adds the CARRIER register and the tag in every report's first beat (see the specification, section
Release 1.1). The change was made as an ECO on release 1.0's final top (layout top-r6), so the partitions, the outline,
the pins and every released cell stay where they are. ``make eco-top`` patches a copy of the RTL with ``eco/rtl.patch``,
synthesizes the patched top with release 1.0's script, lists the fan-in cones of the changed registers
(``flow/rim_top/eco_cones.py``) and runs the ECO stage (``flow/rim_top/eco.tcl``) on 1.0's database and parasitics.
The layout that it made is run eco-r1, and its recording sign-off run is eco-s1, which gave SIGNOFF PASS with every
check (a recording run is not a release run, so its record check was not applicable)::

    PASS  frozen       6 of 6 items passed, 264 s
    PASS  slack        36 of 36 items passed, 608 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS rim_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

What changed
------------

The patch adds four 8-bit registers (CARRIER in ``pclk``, the committed tag in the sequencer, its copy at the east end
and the report buffer's header field) and CARRIER's clock gate, and changes the next state of 19 released registers:
``apb_prdata[7:0]`` (the CARRIER read and the new ID), ``apb_pslverr`` (address 0x028 is now mapped) and
``m_axis_tdata[23:16]`` (the tag). Their cones hold 240 gates. The stage copies those gates in beside the released
logic, moves the 19 data pins over to them and sweeps what is left without a load, which took out 110 released cells.
No other register's next state changed, and the sign-off's equivalence check compares every register of the final
netlist with the patched RTL's synthesized netlist, so a register that the list had missed would have failed there.

New cells are placed at the mean of the pins that they connect and then legalized with every released cell locked;
the fillers in a window of three cell widths and three rows around each of them make room, and the gaps left are
filled again at the end. The new flops go into a scan chain of their own clock after the nearest flop whose chain has
room (CARRIER into the ``pclk`` chain, which grew from 243 to 251 flops, and three ``clk_core`` chains from 453 to 461),
and onto existing leaves: the committed tag under the sequencer's settings gate, the header field under the report's
header gate, the east copy on the free-running tree, at most two new flops to a leaf. CARRIER has a clock gate in the
RTL, like every setting register, and that gate is the one new clock cell. Its clock pin hangs on an existing ``pclk``
leaf, so no tree buffer was added or moved. Only the nets whose pins changed lost their wires and were routed again.
Timing was then repaired with every released cell and every untouched net set dont_touch, apart from the 15
released flops that now follow a new flop in a chain, whose scan inputs needed hold buffers.

Results
-------

.. list-table:: The ECO's figures from the sign-off's ``[frozen]`` check (eco-s1) against the targets set before the run
   :header-rows: 1

   * - Figure
     - Target
     - eco-s1
   * - Cells added
     - at most 330 (273 in the cones, 20% for repair)
     - 294 (273 and 21 hold buffers)
   * - Cells removed
     - at most 273
     - 110, each listed under ``[frozen] except``
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets routed again
     - at most 1,050
     - 774 (715 whose pins changed, 59 that the router moved as neighbours)

.. list-table:: Before (release 1.0, top-s4) and after (release 1.1, eco-s1)
   :header-rows: 1

   * - Figure
     - top-s4
     - eco-s1
   * - Setup slack, worst mode and corner
     - +60.8 ps
     - +59.6 ps
   * - Hold slack
     - +4.4 ps
     - +5.4 ps
   * - Power at TT, workload
     - 277.9 mW
     - 277.97 mW
   * - Static drop, VDD / VSS
     - 1.23% / 1.37%
     - 1.23% / 1.37%
   * - Placed cells (fill aside), cell area
     - 26,362, 4,332 um2
     - 26,546, 4,356 um2
   * - Flat timing, both levels, setup / hold
     - +19.4 / +5.2 ps (flat-4)
     - +19.4 / +5.2 ps (flat-5, ``make flat-timing-eco``)

The ECO stage ran in 23 s on six threads, and ``make eco-top`` from a clean ECO folder (patch, synthesis, cones, stage
and GDS) in 51 s. The same machine rebuilt the top from the partition's views to GDS (``make final-top`` into an empty
folder, with a sign-off run beside it) in 133 s, byte for byte the released database. The ECO's database is the same
on every run too.

What failed on the way
----------------------

* The first run stopped in the sweep of dead logic, which read a net it had just destroyed.
* Windows of 6 um around each new cell took out 30,829 fillers for 36 um2 of new cells; windows of three cell widths
  and three rows took out 5,589 and still left every new cell within 1.5 um of its first place.
* The trace of the scan chains stopped at a clock-type inverter (``CKINVDCx20``) that timing repair had put on a shared
  QN net after the chains were ordered; the ECO traces through it.
* The first sign-off of eco-r1 (a run of every check but the benches, before the bench patch) found the GDS streamed
  under the partition's name, so DRC and LVS could not run, and 91 nets with partial parasitics: the new registers
  had been named with bare brackets, while the database escapes them, so the parasitics written from the layout did
  not match their pins. With those pins unannotated, a new scan hop (``tag_east[0]`` to ``g_slot[1].buffer_mid[1]``)
  missed hold at FF by 2.3 ps, and power and drop stopped on the release 1.0 bench. The stream, the names and the bench
  were fixed, and the hop was repaired once the flop after it was left free for repair.
* With all eight flops of a register on one leaf, the header gate's leaf carried three times its load, and the
  released flops on it lost 5 ps of hold (+3.5 ps at FF in a sign-off run). Spread at most two to a leaf, the stage's
  own worst hold at FF is 5.8 ps, and eco-s1 reads +5.4 ps.

The clock-pin slew at TT is 54.3 ps of 60 at CARRIER's flops (40.6 ps in top-s4): the eight flops hang on their ICGx1
gate with no buffer, since the larger gates are kept out of the flow. Flat timing of both levels gives the same worst
setup and hold as release 1.0 (flat-5 against flat-4), the scan shift of all 110 chains passes with the 32 new flops
among them, and the own checks of SLVT share, channels, summed drop and port clocks pass, each with its fault run.
Their figures are release 1.0's but for the SLVT share (top 0.92% against 0.93%, block 11.64% against 11.65%).

Not reached: the sign-off's mutant draw has none in the tag's logic, and one fault put in by hand passes the bench (see
the test plan, section Release 1.1).
