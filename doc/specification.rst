Hinsdale-RIM specification
==========================

Hinsdale-RIM detects remote interference in a TDD base station. It searches a window of four-antenna baseband samples for up
to eight programmable Gold-sequence reference signals at 512 delay hypotheses, sums the correlation power over the antennas
and over several occasions, and reports each candidate's peak against its mean. The SoC carries two of these blocks, one per
carrier. It is built in ASAP7 at 1.0625 GHz, and as a second grade at 1.2 GHz (release 2.0), as a shared top ``rim_top`` and eight copies of one hardened correlator partition
``rim_corr``, with all 24 SRAMs inside the partitions.

What is seen at the ports (formats, registers, fixed latencies, reset effects and the outcome of every conflict) is in the
Hinsdale-RIM interface document. This document is the plan behind it: the data flow and schedule, the partition and top
pipelines, clocking, floorplan, power and scan, and the budgets they rest on.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``clk_core``
     - 941 ps (1.0625 GHz), or 833 ps (1.2 GHz) in the grade of release 2.0, at SS, 0.63 V, 100 C, with 5% OCV; hold
       also at FF. Uncertainty 30 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns, asynchronous to ``clk_core``
   * - Modes
     - ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at 10 ns
   * - Scan
     - full scan, chains of at most 500 flops, clock gating throughout
   * - Port delays
     - ``s_axis_`` 400 ps in and out, ``m_axis_`` 500 ps in and out, APB 4 ns each way
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
   * - Partition utilization
     - 50%, which sets the partition outline at RTL freeze
   * - Channels
     - plain channels between partitions at most 12 um wide
   * - Layers
     - partitions M1 to M6, top M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail in all, shared as 1% inside a partition and 2% at the top
   * - Occasion
     - 524,288 / ``LANES`` MAC cycles (65,536 at eight lanes, 61.7 us), inside one 500 us slot
   * - Report
     - a fixed number of cycles after the window's last sample, at most the occasion time plus 1,000 cycles
   * - Crossbar read
     - at most 9 cycles, identical for all 64 requester-bank pairs
   * - Power, release 2.1
     - at TT in the workload as the sign-off counts it, the partition at most 35.159 mW and the block at most
       295.608 mW; the block without its SRAMs at most 142.44 mW in the workload and at most half of release 2.0's
       between occasions

Sizing
------

The sizing parameter is ``LANES``, the lanes per partition, set in ``rim_pkg`` and never overridden at an instance. The plan
had eight lanes (four antennas by two adjacent delays), with four to sixteen allowed after trial synthesis, against an
estimate of about 23,000 cells per partition and 14,000 in the top's own logic. Trial synthesis of the partition gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Occasion at ``C`` = 8
   * - 4
     - 9,941
     - 2,585
     - 131,072 MAC cycles
   * - 8
     - 14,308
     - 3,508
     - 65,536 MAC cycles
   * - 16
     - 22,647
     - 5,301
     - 32,768 MAC cycles

Sixteen lanes come nearest the planned 23,000 cells, so ``LANES`` is 16: four antennas by four adjacent delays, and an
occasion of 32,768 MAC cycles (30.8 us). The define ``RIM_LANES`` sets it for the partition unit testbench, which also runs
the partition at four and eight lanes.

The top's own logic came out at 18,849 cells (6,131 registers) against the estimate of 14,000 (run top-p3). Most of it is
register width that the plan fixes: the crossbar's centre registers (1,914 flops for eight 96-bit words in and out plus
requests), the report buffer of 17 beats with its staging slots (1,875) and the merge pipeline (1,459). The whole block is
then about 8 x 22,075 + 18,849 = 195,000 cells, near the planned 198,000.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The partition outline is 129.22 by 100.17 um (core 127.06 by
98.01 um, 12,453 um2), sized for 50% utilization of the synthesized partition with its SRAMs. The block outline that
follows is 554.31 by 277.02 um: four partitions a row, 11.6 um channels and a 74.5 um spine. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and is recorded in ``runs/``.

Data flow
---------

Samples arrive on ``s_axis`` at 3.84 Msps, one 96-bit word per sample, and the ring writer stores them in a ring of 2,048
samples spread over eight banks of 256 words, one bank in each partition. Sample ``i`` goes to bank ``(i + i/64) mod 8`` at
address ``(i/8) mod 256``. Partition ``p`` searches delays ``64p`` to ``64p + 63`` and always reads sample
``base + 64p + n``, so its bank is ``(b0 + p) mod 8`` for a common ``b0``. In every cycle the eight partitions therefore
read eight different banks, the crossbar carries a rotation, and no arbitration is needed in normal operation.

For example, with ``W`` = 100 and ``n`` = 0, partition 0 reads sample 100 (bank ``(100 + 1) mod 8`` = 5, address 12) and
partition 3 reads sample 292 (bank ``(292 + 4) mod 8`` = 0, address 36).

A pass is one candidate ``k`` over ``D = LANES/4`` adjacent delays for 256 samples. Each lane is one antenna at one delay and
does one complex multiply-accumulate per cycle: a 12-bit sample times the conjugate of a 4-bit chip, into 25-bit
accumulators. The conjugate is formed in 5 bits, since negating a chip of -8 in 4 bits gives -8 again. Passes run delay
group outer and candidate inner, so the eight passes of a group read the same words. The ``D-1`` head words of a group are
captured while the previous group streams, and group 0's are read in a fixed start-up phase, so every pass takes exactly 256
cycles. One occasion is 8 x 64 x 4 x 256 / ``LANES`` = 524,288 / ``LANES`` MAC cycles at eight candidates.

At the end of a pass the accumulators move to holding registers. A shared pipelined magnitude unit squares them, sums the
four antennas (the exact power needs 50 bits), shifts the sum right by the SCALE setting and saturates it to 32 bits. The
result is added with saturation to the partial sum of entry ``(k, delay)``, held in word ``(64k + delay)/2`` of the 256x64
partial-sum SRAM (even delay in the low half). That SRAM has no write mask, so every update is a read-modify-write that keeps
the other half, and the first occasion of an accumulation adds to zero instead of the stored value. During the last
occasion a local search keeps each candidate's peak, the lowest delay that reaches it, and the 38-bit sum of its 64 entries.

After the last occasion the top reads the eight partitions' results over ``pk_`` (three 32-bit words a candidate, the sum's
upper six bits in the delay word), merges them (the lowest delay wins a tie), keeps a 41-bit sum over 512 delays, applies the
threshold test and sends the report.

Write slots
-----------

The banks are single-port, so the ring writer needs bank cycles while the partitions read. Every sample goes over the
``ld_`` bus to a one-word pending register beside its bank at any time. A bank writes its pending word in any cycle in which
no read reaches it. During an occasion the reads leave such a cycle only at a write slot: the sequencer raises ``seq_hold``
once every 1,024 cycles, every partition skips one request, and every bank with a pending word writes it three cycles later.
At 3.84 Msps at most four samples arrive between slots, and four consecutive samples always fall in four different banks, so
the pending registers never overflow. A faster stream is held off with ``s_axis_tready``, which follows a copy of the
pending registers kept at the ring writer. Because the slots are fixed, the occasion's length and the report latency do not
depend on the arrival pattern.

At most eight samples a slot can be stored during an occasion (520 over the longest one), fewer than the 767 of a window, so
a window that starts during an occasion can never complete before that occasion ends.

Crossbar and the 9-cycle read
-----------------------------

Every read takes the same path, the local bank included. Counting rising edges from the requester's request register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request (``xrq_``)
     - requester partition, at its port
   * - 1
     - request in
     - top, crossbar centre
   * - 2
     - bank select out
     - top, crossbar centre
   * - 3
     - bank request (``xbq_``)
     - bank partition, at its port
   * - 4
     - SRAM read (218 ps nominal, derated)
     - bank partition
   * - 5
     - bank data (``xbd_``)
     - bank partition, at its port
   * - 6
     - data in
     - top, crossbar centre
   * - 7
     - data out
     - top, crossbar centre
   * - 8
     - read data (``xrd_``)
     - requester partition, at its port

That is eight edges, one under the bound, for every pair. Each crossing between a partition port and the centre must close
in one cycle at the farthest partition, about 275 um of wire. A repeater stage cannot be added to one crossing alone, since a
read makes four crossings and all pairs must match. If a crossing misses, a centre register moves and the total stays at
eight.

Timing budget
-------------

At the slow corner a stage of 941 ps loses 30 ps of uncertainty, about 55 ps of clock-to-output and 20 ps of setup, and 5%
OCV on the data and on the unshared part of the clock (about 50 ps together). That leaves about 750 ps of logic and wire a
stage. A crossing between the centre and the farthest partition needs about 360 ps of it for 275 um of buffered wire on M4
and M5.

The partition's ports are registered on both sides, so its budget is a share of one stage: the partition has 170 ps from
the mean clock arrival to an output pin and 170 ps from an input pin to its port register (input and output delays of
771 ps), and the top the rest of the cycle for the wire to the centre. These were the first budgets. Flat timing of the
routed levels then showed the top's wires using 438 to 595 ps of their 771, so the budgets were rebalanced once, each
port group halfway between what the top uses and what the partition can give:

.. list-table:: Partition port budgets in func mode, outside the partition (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Outside
   * - ``rst_n``
     - in
     - 649
   * - ``xrq_*``
     - out
     - 676
   * - ``xrd_*``
     - in
     - 674
   * - ``xbq_*``
     - in
     - 675
   * - ``xbd_*``
     - out
     - 657
   * - ``ld_*``
     - in
     - 684
   * - ``seq_*``, ``cfg_*``
     - in
     - 682
   * - ``pk_*``
     - out
     - 609
   * - ``part_id``, scan
     - both
     - 771

Hold budgets stay at 0 ps, and shift mode keeps 8 ns outside. The budgets are in the partition's constraints and
sign-off configuration, and ``make port-budgets`` measures the split again on any new layout.

The lane's 12-bit by 5-bit complex multiply and 25-bit accumulate are split over two stages, and the replica fan-out gets its
own register stages. The sample inputs (400 ps outside) and the report outputs (500 ps outside) are registered at the port
with nothing in front of them. ``m_axis_tready`` must reach the enables of the 66 report output registers within about
410 ps, so the report's output stage sits at the east pins with its own buffer tree. Logic is mapped to LVT first and to
SLVT only where a path needs it, under the 35% cap. Hold is checked at FF with 8 ps of uncertainty, and the SRAM pins need
about 50 ps of hold at every corner.

Clocks and resets
-----------------

``clk_core`` is the only clock inside a partition. It enters at the south edge, rises through the centre channel of the south
row to the spine centre, and runs along the spine as a balanced trunk to the eight partition clock pins and the top's leaf
clusters. The trunk is balanced to the partitions' own insertion delay from their timing views, so that the crossbar registers
at the centre and the partitions' port registers see the same edge within the port-skew limit. SRAM clock pins hang on the
register tree. ``pclk`` is a small local tree at the APB block.

Port budgets count from the mean clock arrival at the port registers. The neighbouring blocks must therefore see a clock
matched to this block's insertion delay at each corner; the integration notes give the figures.

Both resets are asynchronous at the ports and synchronized per domain with two plain flops, since ASAP7's scan flops have no
asynchronous reset and every register uses a synchronous reset or none. ``preset_n`` is also synchronized into ``clk_core``
and joins the core reset, so a register reset alone cannot leave the core running on settings that the registers no longer
show. The partitions' ``rst_n`` comes from a register after the core reset synchronizer, so each partition is single-clock and
fully synchronous. Every clock gate is open while its domain is in reset, so gated registers reset too. Datapath registers
(lanes, crossbar words, SRAM paths) are not reset.

Each reset must be low for at least 48 ns with both clocks running. The core's reset state crosses to ``pclk`` through a
two-flop synchronizer and must be seen there; four ``pclk`` periods (40 ns) cover the synchronizer and its phase, and eight
``clk_core`` periods (7.5 ns) cover the core's own synchronizer and the register that drives ``rst_n``.

Floorplan
---------

The block is a 2:1 rectangle, wide east-west, since the front end sits west and the L1 controller east. Four partitions form
a north row in R0 and four a south row in MX, so every partition's port edge faces a horizontal spine between the rows. The
spine holds all top logic: the ring writer at the west end next to the sample pins, the crossbar and sequencer at the centre,
the peak merge and report at the east end next to the report pins, and the APB block at the centre of its south side. APB,
scan, clock and reset pins sit on the south edge, and their wires rise through the channels of the south row. Channels between
partitions in a row are plain and at most 12 um wide.

The spine's height is set by routing, not by cell area. About 850 crossbar wires cross its centre line from each side, plus
the ``ld_`` bus (about 110), the four ``pk_`` buses of one half (132) and ``seq_`` and ``cfg_``: 1,100 to 1,350 wires on the
horizontal layers M2, M4 and M6 (pitches 36, 48 and 64 nm). A partition of area ``A`` at 50% utilization for 23,000 cells and
2,808 um2 of SRAM is about 12,500 um2. With a 12 um channel and a 2:1 outline, a partition of height ``h`` leaves a spine of
``2A/h + 18 - 2h``, so partitions of about 128 by 98 um give a spine of 70 to 80 um. The first placement and global route
settle the spine and the partition outline together, and the congestion at the spine's centre is the figure that decides.

Inside a partition (R0) the 256x128 bank stands at the east edge with its pins facing west, close to the port edge, because
it serves the crossbar. The replica and partial-sum SRAMs stack at the west edge in MY with their pins facing east. The lanes
fill the middle, and a strip of about 12 um along the port edge holds the port registers. All crossbar, load and control
ports sit on the south edge on M5, ordered so that the mirrored south row lines up with the top's buses, with the clock pin in
the middle of that edge.

Power
-----

Partitions use M1 to M6 and bring their power pins out on M6 straps. The top routes signals on M1 to M7 and carries power
straps of 0.544 um every 10.8 um on M7. Its mesh on M8 and M9, which carry no signals, has straps 2 um wide (the layers'
widest) every 10 um for each rail, since each partition draws about 48 mA through it and the first mesh of 1.6 um straps
40 um apart dropped over 10%. The top is fed at bumps rather than along whole straps, so that the analysis shows a real
drop: a 12 um bump on a 40 um grid for each rail, in four rows, each centred between two M9 straps of its rail. The static drop is shared as 1% inside a
partition and 2% at the top, since the two add. SRAM power is taken as 4 mW per 256x128 and 2.5 mW per 256x64; figures that
rest on these abstract SRAM models are estimates.

Scan
----

Scan flops replace every register after the floorplan, and the chains are stitched by placement after a first global
placement. Each partition has ``CORR_SCAN_CHAINS`` chains of at most 500 flops. Because the partitions are identical, chain
``i`` of all eight shares one ``scan_in``, and every partition chain has its own ``scan_out``. The top has separate chains for
``clk_core`` and ``pclk``. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so a
chain inverts its data at every flop.

Correlator partition
--------------------

A partition owns one ring bank and searches 64 of the 512 delays (``64 * part_id`` to ``64 * part_id + 63``) for up to
eight candidates. In each occasion it reads its part of the window over the crossbar, one sample word a cycle, and
correlates it in ``LANES`` lanes against the replica store. Each lane handles one antenna at one delay, so a pass covers
``D = LANES / 4`` adjacent delays of one candidate. The power of every delay and candidate is added into the partial-sum
store, and during the last occasion of an accumulation a local search keeps each candidate's peak, the delay of the peak
and the sum over the 64 delays. The top reads these results over ``pk_`` after the last occasion.

The ports and their behaviour are those of the Hinsdale-RIM interface, section Partition ports. This section describes
how the partition meets them. Edge numbers count rising edges of ``clk_core``.

Blocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``rim_corr_ports``
     - input port registers, ``rst_n`` included
   * - ``rim_corr_bank``
     - ``xbq_`` and ``xbd_`` port registers, the 256x128 ring bank and the pending sample register
   * - ``rim_corr_requester``
     - read schedule, ``xrq_`` port registers, probe requests, the occasion flags and the word tags
   * - ``rim_corr_replica``
     - 256x64 replica store, chip select and conjugate, alignment delay and fan-out copies
   * - ``rim_corr_taps``
     - sample taps, head words and the lane control stages
   * - ``rim_corr_lane``
     - one antenna at one delay: chip copy, four products, two 25-bit sums, holding pair
   * - ``rim_corr_magnitude``
     - shared squarer, 50-bit power, scale and saturation
   * - ``rim_corr_update``
     - 256x64 partial-sum store and its read-modify-write, ``pk_done``
   * - ``rim_corr_search``
     - peak, peak delay and 38-bit sum of each candidate
   * - ``rim_corr_readout``
     - ``pk_`` port registers, readout sequence and probe echo

Read schedule
~~~~~~~~~~~~~

An occasion reads ``R = (D - 1) + 256 * C * 64 / D`` words. Partition ``p`` reads sample ``s = (W + 64p + offset) mod
2048`` from bank ``(s + s/64) mod 8`` at address ``(s/8) mod 256``. Because all partitions use the same offset in the
same cycle, the eight partitions read eight different banks in every cycle.

The schedule starts with ``D - 1`` head words (offsets 0 to ``D - 2``). It then runs passes, delay group ``g`` outer (0
to ``64/D - 1``) and candidate ``k`` inner (0 to ``C - 1``). Each pass streams exactly 256 words, offsets ``D*g + D - 1``
to ``D*g + D + 254``, and all passes of one group read the same words. Lane delay ``i`` of the group needs sample
``D*g + i + n`` for chip ``n``, which is the word streamed ``D - 1 - i`` words earlier. The older words come from the
head words at the first word of each pass.

The head words of group ``g + 1`` (offsets ``D*(g+1)`` to ``D*(g+1) + D - 2``) are words 1 to ``D - 1`` of every pass of
group ``g``. They are captured during the last pass of the group (``k = C - 1``), after that pass has used the old head
words at its first word. The head words of group 0 are read in the fixed start-up phase. At ``LANES`` = 4 there are no
head words.

A ``seq_hold`` sampled at edge ``e`` while requests remain stops the schedule for one cycle, so no request is registered
at edge ``e + 1``, and the schedule resumes one cycle later.

Word tags
~~~~~~~~~

Every request registers a tag at the same edge as ``xrq_`` and the tag moves down a pipeline of eight stages, so it
reaches the last stage at the edge that registers the word in ``xrd_``. The tag says whether the word is a stream word,
the first or last word of its pass, and whether it is captured as a head word (and which one). Lanes accumulate only
when ``xrd_valid`` is high as well. A word that does not come back (a crossbar conflict, which is a programming error)
is skipped, and the following words keep their place in the schedule.

The replica store is read in the cycle of the request, with the chip number ``n`` of the request as its address. The
chip then takes a fixed path that meets the sample at the lanes.

Pipeline
~~~~~~~~

The table follows one word requested at edge ``e0``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Sample path
     - Chip path
   * - ``e0``
     - ``xrq_`` request, tag stage 0
     - replica store read at chip ``n``, candidate ``k`` registered
   * - ``e0 + 1``
     - crossbar (top)
     - chip of candidate ``k`` selected, Q negated in five bits
   * - ``e0 + 2`` to ``e0 + 6``
     - crossbar and bank read
     - alignment delay
   * - ``e0 + 7``
     - crossbar (top)
     - root copy
   * - ``e0 + 8``
     - ``xrd_`` port register, tag stage 8
     - one copy for each delay of the pass
   * - ``e0 + 9``
     - taps, lane control stage
     - lane copy
   * - ``e0 + 10``
     - four products in every lane
     -
   * - ``e0 + 11``
     - 25-bit sums updated
     -

The conjugate chip is ``cI + j * nQ`` with ``nQ = -cQ`` in five bits, because negating -8 in four bits gives -8. The
lane forms ``xI*cI``, ``xQ*nQ``, ``xQ*cI`` and ``xI*nQ`` (16 bits each) and adds ``xI*cI - xQ*nQ`` to the real sum and
``xQ*cI + xI*nQ`` to the imaginary sum. The first word of a pass adds to zero. The sums cannot overflow 25 bits.

The chip reaches the lanes through registered copies (one root, one copy for each delay, one in each lane), so no net
drives all lanes in one stage. Synthesis must keep these copies apart, and they carry a ``keep`` attribute.

Magnitude and partial sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The last word of a pass updates the sums at ``e0 + 11``, and at ``h = e0 + 12`` every lane moves its two sums into a
holding pair. The pairs form a chain (delay 0 first, antennas 0 to 3, real before imaginary) that shifts one value a
cycle into the magnitude unit, so value ``q`` (0 to ``8D - 1``) leaves the chain after edge ``h + q``. The unit has these
stages for value ``q`` of delay ``i = q / 8``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Stage
   * - ``h + q + 1``
     - absolute value, 24 bits
   * - ``h + q + 2``
     - six products of the 8-bit pieces
   * - ``h + q + 3``
     - square, 48 bits
   * - ``h + q + 4``
     - 50-bit power of delay ``i`` (the first value of a delay adds to zero)
   * - ``h + 8i + 12``
     - power shifted right by ``8 * S[5:3]``
   * - ``h + 8i + 13``
     - shifted by ``S[2:0]`` and saturated to the 32-bit term

Entry ``(k, d)`` of the partial sums sits in half ``d[0]`` of word ``32k + d/2`` (even delays in the low half). The store
has no write mask, so every term is a read-modify-write of its word that keeps the other half. For delay ``i`` of a pass
the word is read at edge ``h + 8i + 12`` and registered at ``h + 8i + 13``. The new entry is ``t`` in the first occasion
of an accumulation and ``min(P + t, 2^32 - 1)`` otherwise, and the word is written at edge ``h + 8i + 15``. The next
delay's read comes at ``h + 8i + 20``, after that write, which matters because two delays of one pass can share a word.
Reads and writes never fall in the same cycle, and the store is used by nothing else.

During the last occasion the search takes each entry at its write edge. Entries of one candidate arrive in rising delay
order, so the peak is replaced only by a larger value and keeps the lowest delay that reaches it. The first entry of a
candidate (delay 0) starts its peak and its sum.

Occasion length
~~~~~~~~~~~~~~~

``seq_start`` is sampled at edge ``s``. The schedule is loaded at ``s + 1``, the first request is registered at ``s +
2`` and the last at ``s + 1 + R + H``, where ``H`` is the number of holds sampled while requests remain. The last
partial-sum write is made at edge ``s + R + H + 8D + 20``, and ``pk_done`` is registered at that edge.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``C``
     - ``R``
     - Holds (one each 1,024 cycles)
     - Last write after ``s``
   * - 4
     - 8
     - 131,072
     - 128
     - 131,228
   * - 8
     - 8
     - 65,537
     - 64
     - 65,637
   * - 16
     - 8
     - 32,771
     - 32
     - 32,855

At ``LANES`` = 8 and ``C`` = 8 the fill after the MAC cycles is therefore 37 cycles and the holds add 64.

Ring bank
~~~~~~~~~

A request registered in ``xbq_`` at edge 3 is read at edge 4 and the word is registered in ``xbd_`` at edge 5, with
``xbd_valid`` high exactly when a read was made. A sample for this bank (``ld_kind`` 0, ``ld_bank`` equal to the
partition) is held in the pending register one edge after its load-bus port register, and is written in the first cycle
in which no read is made. The write slots of the sequencer guarantee such a cycle every 1,024 cycles during an
occasion. The 96-bit word fills the low bits of the 128-bit macro, and the upper 32 bits are written as zero.

Replica words (``ld_kind`` 1) are written one edge after their port register. A replica word is ignored while an
occasion runs, which means that its port register is loaded at edge ``s + 1`` or later and no later than the edge that
registers ``pk_done``.

Readout and probe echo
~~~~~~~~~~~~~~~~~~~~~~

``seq_readout`` sampled at edge ``r`` starts the readout at ``r + 1``. Words are registered in ``pk_data`` with
``pk_valid`` high at edges ``r + 2`` to ``r + 25``, three for each candidate as the interface gives them. Candidates at or
above ``C`` read as 0.

A probe (``ld_kind`` 2) is registered in ``xrq_`` one edge after its port register, at edge ``e0``. From ``e0 + 1`` a
counter holds the number of edges since ``e0``. If ``xrd_valid`` was registered at edge ``e0 + L`` with ``L`` up to 15,
the latency is ``L`` and the word is kept in the newest sample tap. The four echo words are registered at edges
``e0 + 16`` to ``e0 + 19``. A word that arrives at edge ``e0 + 15`` still counts. Without a word the latency and the
word read as 0.

``pk_data`` keeps its last word while ``pk_valid`` is low, except in and just after a reset, as the interface's
result port rule gives.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Registers that load on an enable sit behind the clock gate wrapper, whose test enable is ``scan_en``. Every gate is open
while ``rst_n`` (registered) is low, so the registers behind it reset too.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Gate opens for
   * - schedule state, request address
     - a schedule step or a probe
   * - word tags, chip path, lane chip copies
     - an occasion
   * - sample taps
     - a returned word
   * - head words
     - a captured head word, one gate each
   * - lane products, lane sums
     - a valid word at that stage
   * - holding pairs
     - the end of a pass and the shifts after it
   * - magnitude stages
     - a value in that stage
   * - partial-sum address, old word, write word
     - a read or a term
   * - search registers
     - an entry of that candidate in the last occasion, one gate a candidate
   * - pending sample, bank data port register
     - a sample for this bank, a bank read
   * - ``pk_data``
     - a readout or echo word

Control registers take the synchronous reset. Datapath registers (taps, head words, lane products and sums, holding
pairs, magnitude stages, partial-sum words, search results, ``pk_data``, ``xbd_data``) take none. Input port registers
take none either, so that nothing stands in front of them, and the top must hold the partition's inputs at rest
(``xrq``, ``xbq``, ``ld`` and ``seq`` strobes low) while ``rst_n`` is low. A reset abandons the running occasion,
readout or probe. The memories keep their contents, and a read-modify-write that the reset cuts short is simply not
written.

The RTL of every release keeps four clock and scan rules, for both levels read together as one flat design:

* clock: every register, clock gate and SRAM macro takes its clock straight from ``clk_core`` or ``pclk`` or from a
  clock gate's output, with no logic on the way;
* edge: every register is clocked on the rising edge;
* shift: every clock gate whose output reaches a register has ``scan_en`` itself as its test enable, so that the gate
  passes every edge in shift and the chains behind it shift. Release 2.1's SRAM gates reach only their macros, which
  are in no chain, and keep their test enable low;
* latch: the RTL holds no latch of its own; the kit's clock gate holds the only ones.

``make clock-rules`` checks them on releases 1.0, 1.1 (which 1.2 shares), 2.0 and 2.1, and ``make clock-rules-fault``
damages a copy once for each rule, which must fail on that rule. The benches need not see a break of these rules: a
gate clocked by the inverted clock, or a test enable inverted, can leave what every register holds at each rising edge
of a functional run unchanged.

Choices the interface leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition registers ``rst_n`` in a port register like every other input, so a reset takes effect one edge after
  ``rst_n`` is sampled low.
* A probe is served whenever it arrives. The top sends probes only while the detector is disabled and idle, so the
  partition has no guard against a probe during an occasion.
* ``pk_done`` is registered at the edge of the last partial-sum write, so it is high in the cycle after that write.
* ``pk_data`` holds its last word between transfers outside a reset, and search results of candidates below ``C`` are undefined until a
  last occasion has run.
* The SRAM models return the old word on a write and keep their output while the macro is not enabled. The design uses a
  read only in the cycle after it, so it does not depend on the second point.

Top level
---------

The top level ``rim_top`` holds everything outside the eight partitions: the ring writer, the crossbar, the window
sequencer, the peak merge, the report buffer, the APB registers and the crossings between ``pclk`` and ``clk_core``.
Its logic sits in the spine between the two rows of partitions. The ring writer is placed at the west end beside the
sample pins, the crossbar and the sequencer at the centre, the merge and the report at the east end beside the report
pins, and the registers at the centre of the south side. This section describes the top as it is built in ``rtl/``.
Port behaviour is given in the Hinsdale-RIM interface, and only the top's own timing and choices are added here.

Blocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Place
     - Contents
   * - ``rim_ring_writer``
     - west
     - ``s_axis`` port registers and ready, ring index, bank and address of each sample, pending-register mirror,
       probe commands, replica writes onto the load bus, load bus west and centre stages
   * - ``rim_xbar``
     - centre
     - request in, bank select out, data in and data out registers, arbitration, sticky conflict flag
   * - ``rim_sequencer``
     - centre
     - enable, probe mode, committed settings, window and accumulation state, ``seq_`` and ``cfg_`` outputs,
       write slots, occasion count, IGNORED counter
   * - ``rim_merge``
     - east
     - two ``pk_`` register stages, peak merge, 41-bit sums, threshold product and test
   * - ``rim_report``
     - east
     - staging slots, report buffer, drop and overflow, probe responses, ``m_axis`` output register
   * - ``rim_regs``
     - south centre
     - APB port registers and registers in ``pclk``
   * - ``rim_handshake_command``
     - south centre
     - request and acknowledge crossing of CONTROL, CLEAR and replica writes
   * - ``rim_handshake_status``
     - south centre
     - continuous status copy from ``clk_core`` to ``pclk``
   * - ``rim_reset_sync``
     - south centre
     - reset synchronizers of both domains, partition reset register, core confirmation
   * - ``rim_sync``
     - anywhere
     - two-flop synchronizer, used for every single-bit crossing

Every ``clk_core`` module registers the synchronized core reset once more at its own boundary, so all of them, the
partitions' ``rst_n`` and the core's running flag leave reset at the same edge. Every register that loads on an enable
of more than one bit sits behind ``rim_clock_gate`` with ``scan_en`` as its test enable, and every gate's enable
includes the local reset, so gated registers are reset too. Data registers (crossbar words, load bus data, readout
words, report slots) have no reset.

Crossbar read
~~~~~~~~~~~~~

Edges count rising edges of ``clk_core`` from the requester's request register. The same path serves every
requester and bank, the requester's own bank included.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Place and contents
   * - 0
     - ``xrq_``
     - requester partition port
   * - 1
     - request in
     - centre, valid, bank and address of all eight requesters
   * - 2
     - bank select out
     - centre, valid and address of each bank's winner, driving ``xbq_``, and the route of each granted read
   * - 3
     - ``xbq_``
     - bank partition port
   * - 4
     - SRAM read
     - bank partition
   * - 5
     - ``xbd_``
     - bank partition port
   * - 6
     - data in
     - centre, eight words with their valid, and the route of each read as a one-hot bank select
   * - 7
     - data out
     - centre, each requester's word, driving ``xrd_``
   * - 8
     - ``xrd_``
     - requester partition port

Arbitration is done between edges 1 and 2. A requester is beaten when a lower requester asks for the same bank in the
same cycle, and a beaten requester is not routed, so its ``xrd_valid`` stays low at edge 8. A valid requester that is
beaten sets the sticky conflict flag. An idle requester keeps its last bank, and it neither beats nor sets the flag
(releases before 2.2 let it set the flag, see section Release 2.2). The route of each granted read passes four registers (edges 2 to 5) and becomes the one-hot
select at edge 6. ``xrd_valid`` is the routed bank's ``xbd_valid``. The four crossings between a partition port and
the centre have nothing but wire between registers.

Load bus and samples
~~~~~~~~~~~~~~~~~~~~

A beat accepted at edge ``a`` is decoded from the port registers and sent on the load bus.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - ``a``
     - ``s_axis`` port registers (west)
   * - ``a+1``
     - load bus west stage
   * - ``a+2``
     - load bus centre stage, which drives the ``ld_`` ports of all eight partitions, the sequencer and the east copy
   * - ``a+3``
     - partition ``ld_`` port registers, and the east copy of a probe command

Sample ``i`` goes to bank ``(i[2:0] + i[8:6]) mod 8`` at address ``i[10:3]``. The sequencer recovers the ring index
of a sample on the bus as ``{ld_addr, ld_bank - ld_addr[5:3]}``. The window-start flag and the strobe of an ignored
probe beat travel beside the bus to the centre and are not sent to the partitions.

``s_axis_tready`` comes from a register and is never high in two cycles running. A beat taken at edge ``a`` is
decoded only in the following cycle, and it may be a probe after which no beat may be taken, so the register cannot
offer the next edge as well. This limits the input to one beat every two cycles, about 530 million beats a second.
Besides that, ready is low during a core reset, while a probe is in flight, and while the bank of the next ring index
still holds an unwritten sample.

The ring writer keeps a mirror of each bank's pending register. A bank's flag is set when a sample for it leaves the
west stage and is cleared when the crossbar's bank select register has shown the bank without a read at an edge at
least three edges after that. By then the sample has reached the partition's pending register, and the partition
writes it two edges later, in the cycle with no read. Between occasions this frees a bank five edges after its
sample left. During an occasion it frees every bank once per write slot, which takes the eight samples that can arrive
between two slots. At 3.84 Msps at most four samples arrive between slots, and they go to four banks, so ready never
falls for this reason at the specified rate.

A replica write arrives at the ring writer as a request from the command crossing and takes the load bus west stage
in the first cycle in which no accepted beat needs it (at most one cycle later, because beats come at most every other
cycle). Its data and index are read straight from the ``pclk`` command bundle, which is held stable until the
acknowledge.

Windows and accumulations
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer watches the samples at the load bus centre stage. Its window slot has three states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning and exit
   * - idle
     - no window. A flagged sample is accepted here when the detector is enabled or a running accumulation still
       needs windows, and the slot becomes collecting.
   * - collecting
     - counting samples ``W+1`` to ``W+766``. On ``W+766`` the occasion starts in the same cycle if the partitions
       are free, and the slot becomes idle, or else the slot becomes waiting.
   * - waiting
     - the last sample has passed but the partitions are still busy with an occasion or a readout. The occasion starts
       as soon as they are free.

Accepting a flag records ``W``, whether the window is the first of its accumulation and whether it is the last
(``windows taken = OCCASIONS``). A flag accepted while the detector is enabled and no accumulation needs windows starts
a new accumulation, even if the previous one's last occasion or report is still running. Every flag that is not
accepted, and every ignored probe beat, adds one to IGNORED, which saturates at 255.

The partitions are free when no occasion runs and no readout has been started in the last 27 cycles. At eight lanes
they are always free when a window's last sample arrives. During an occasion the pending registers let at most eight
samples into the ring per write slot, about 530 samples in 65,600 cycles, fewer than a window's 767, so the next
window cannot complete before the occasion ends. The waiting state matters only at four lanes, where an occasion is
long enough for a whole window to arrive during it, and there the report latency grows by the wait.

The detector is busy while an accumulation needs windows, while the window slot is not idle, while an occasion runs,
and from the readout until the report is in the buffer or dropped. Disabling keeps the accumulation taking its
remaining windows.

Occasion, write slots and OCCASION_CYCLES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a window whose last sample is accepted at edge ``a``, ``seq_start`` is registered at ``a+3`` with ``seq_first``,
``seq_last`` and ``seq_base``, and the partitions sample it at ``s = a+4``. The occasion thus starts exactly four
edges after its last sample.

``seq_hold`` is registered so that the partitions sample it at edges ``s + 1024k`` for ``k`` = 1, 2 and so on, until
the sequencer sees ``pk_done``. The partitions then register no request at ``s + 1024k + 1``, the bank select register
shows no read at ``s + 1024k + 3``, and every bank writes its pending sample at ``s + 1024k + 5``.

The sequencer's occasion count starts at -2 on the edge that registers ``seq_start``. When the centre's register of the
eight ``pk_done`` bits shows all of them high, the count equals ``d - s``, where ``d`` is the edge at which the
partitions register ``pk_done``. That value is OCCASION_CYCLES. With the partition RTL as it stands, at eight lanes,

  OCCASION_CYCLES = 8,200 C + 37

which is 8,192 MAC cycles and eight holds per candidate, plus 37 cycles of fill (65,637 at ``C`` = 8). At sixteen
lanes it is ``4,100 C + 55`` (32,855 at ``C`` = 8). The count has ``OCCASION_CYCLE_BITS`` bits (17 at eight lanes,
16 at sixteen), which ``rim_pkg`` derives from twice the MAC schedule.

Readout, merge and report
~~~~~~~~~~~~~~~~~~~~~~~~~

After the last occasion of an accumulation, ``seq_readout`` is registered at ``d+2`` and the partitions sample it at
``r = d+3``. Their words pass two register stages on the way east, stage A between each partition and the east end
and stage B at the east end, so the peak word of candidate ``k`` is in stage B at ``t(k) = d + 7 + 3k``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step for one candidate
   * - ``t``
     - peak words of all partitions in stage B
   * - ``t+1``
     - pairwise maxima of the peaks, lower partition on a tie
   * - ``t+2``
     - maxima of pairs, and the delay and sum bits 37:32 of every partition held
   * - ``t+3``
     - peak and winning partition, and pairwise sums of the 38-bit partition sums
   * - ``t+4``
     - candidate's peak and delay (the winner's delay), sums of pairs
   * - ``t+5``
     - 41-bit sum
   * - ``t+6``
     - ``T * sum`` as a carry-save pair (sixteen rows reduced by three levels of 4:2 compression)
   * - ``t+7``
     - ``T * sum`` as one 57-bit number
   * - ``t+8``
     - ``peak * 2^13 > T * sum`` and ``k < C``, written with peak, delay and sum into staging slot ``k``

A tie between partitions goes to the lower one, which holds the lower delay, because each partition already reports
the lowest delay that reaches its own peak. The product is below ``2^57``, so carries out of bit 56 are dropped in the
carry-save rows.

The eighth candidate is staged at ``d+36``. At ``d+37`` the report moves into the buffer if the buffer is free, and at
``d+38`` the header enters the output register. A testbench sees the first beat valid at edge ``d+39``.
Counted from the edge that accepts the last sample to the edge at which a bench first samples the beat, that is

  4 + OCCASION_CYCLES + 39 = OCCASION_CYCLES + 43

one more than REPORT_LATENCY as section Fixed latencies defines it

which at eight lanes is ``8,200 C + 80`` (65,680 at ``C`` = 8, 144 cycles over the 65,536 of the MAC schedule) and
at sixteen lanes ``4,100 C + 98`` (32,898 at ``C`` = 8). The report always merges all eight candidates, so the part
after the occasion depends neither on ``C`` nor on ``LANES``.

Probe path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - ``a``
     - probe beat accepted, decoded in the next cycle against the probe permission (probe mode, disabled, idle)
   * - ``a+2``
     - probe command on the load bus centre stage
   * - ``a+4``
     - read requests registered in the named partitions (``e0``)
   * - ``a+12``
     - read data in the requesters' ``xrd_`` registers
   * - ``a+20`` to ``a+23``
     - echo words in the partitions' ``pk_`` registers
   * - ``a+23`` to ``a+26``
     - echo words shifted into the staging slots, one slot for each partition
   * - ``a+27``
     - response moved into the report buffer
   * - ``a+28``
     - first beat in the output register

Counted the same way the probe takes 29 edges, so PROBE_LATENCY is 28. Ready stays low from the probe until the ring writer hears
that the response's last beat was accepted, which takes two register stages from the east end, so the next beat is
taken at the earliest four edges after that. A probe that names no partition ends at once without a response.

Report buffer and output
~~~~~~~~~~~~~~~~~~~~~~~~

The staging area has eight slots of 106 bits (flag, nine middle bits, 32 high bits, 64 low bits). A candidate fills
slot ``k`` with detect, delay, peak and sum. A probe shifts its four echo words through every slot (status and
latency, then word bits 31:0, 63:32 and 95:64), and slot ``r`` then holds requester ``r``'s response. The buffer holds
a copy of the eight slots and a header (kind, ``C`` or the probe's bank, OCCASIONS, sequence number, ``W``, and from
release 1.1 the committed TAG), with a mask of the slots still to send.

A complete report moves into the buffer when the buffer is free, and is dropped otherwise. The buffer is free from the
cycle after the edge that accepts its last beat, so a report completing at that very edge is dropped. The sequence
number advances for every report, dropped or not. A probe response waits in staging until the buffer is free, and no
report can arrive meanwhile, because ready is low while the probe is in flight.

Beats leave through one output register at the east pins. Its clock gate is enabled by ``!m_axis_tvalid ||
m_axis_tready``, and the slot pointer and a few flags are the only other loads of ``m_axis_tready``. The budget from
the pin is 941 - 30 - 500 = 411 ps for the port buffer, one OR gate and the gate's enable setup, less the earlier
arrival of the clock at the gate than at the 66 registers behind it. Synthesis puts the enable about 100 ps after the
pin.

Registers and clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every APB input is registered first, and ``pready``, ``pslverr`` and ``prdata`` come from registers. A transfer is
decoded in the cycle after its setup phase is sampled, so an access that needs no handshake completes with one wait
state. After a ``pclk`` reset a transfer may also start from an access-phase sample, since its setup phase may have
fallen into the reset. The sample taken in the cycle in which a transfer completes is never taken as a new one.

Writes of CONTROL, CLEAR and REPLICA_HI cross to the core. The register block loads the command bundle (kind, write
data, replica index) one ``pclk`` cycle before it toggles the request, and holds it until the acknowledge. The
settings and the replica staging register cannot change meanwhile, because APB accesses are serial. The core side
synchronizes the request and executes the command. It then waits six ``clk_core`` cycles, so that a clear can reach
the east end and come back into the status bundle, or, for a replica write, until the ring writer has sent the word.
Then it toggles the acknowledge and records the detector's busy state with it. The access completes when the
synchronized acknowledge matches the request. In simulation a command has six cycles of access phase, within the
eight that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Crossing
     - Scheme
     - Qualified by
   * - command request toggle
     - synchronizer
     -
   * - command acknowledge toggle
     - synchronizer
     -
   * - command bundle and settings
     - held data
     - execution of a newly seen request (core) and the replica insertion that follows from it
   * - busy at acknowledge
     - held data
     - synchronized acknowledge (``pclk``)
   * - status request toggle
     - synchronizer
     -
   * - status acknowledge toggle
     - synchronizer
     -
   * - status snapshot
     - held data
     - synchronized request (``pclk``), taken at the edge that toggles the acknowledge
   * - core running flag
     - synchronizer
     -
   * - ``rst_core_n``, ``preset_n``
     - reset
     - two plain flops in each domain that they reset

The status bundle holds ENABLED, BUSY, OVERFLOW, CONFLICT, the occasions done, IGNORED, OCCASION_CYCLES and the
command acknowledge. The core loads a new snapshot whenever the previous one has been acknowledged, and only at the
edge that toggles the request, so a snapshot never changes while its request is outstanding, in a core reset as well
(releases before 2.2 reload it at every edge of a core reset, see section Release 2.2). This gives a new
copy every three ``pclk`` cycles, at most about seven cycles old when read. A snapshot is taken into the copy only if
the acknowledge it carries equals the current request, that is, if it was taken after the last command finished. The
acknowledge of a CONTROL write itself sets ENABLED and BUSY in the copy, and that of a CLEAR clears the chosen bits.
Settings and replica writes are refused while CONTROL.ENABLE or the copy's BUSY is set. This is safe because the copy
never shows a state older than the last command, and a disabled detector that was idle cannot become busy.

Resets
~~~~~~

Each reset level passes two plain flops in each domain that it resets. In ``clk_core`` the two synchronized levels
are combined in a register, so either reset resets the core. Each module, the partitions' ``rst_n`` register and the
core running flag are one more edge behind. ``s_axis_tready`` and ``m_axis_tvalid`` therefore fall at the fifth
``clk_core`` edge after a reset falls at the latest, and ``apb_pready`` is low from the fourth ``pclk`` edge after
``preset_n`` falls until at least three cycles after it rises.

The ``pclk`` side watches the core running flag through a synchronizer and confirms the core only after it has seen
it high for three cycles. Until then STATUS reads CORE_RESET and zeros (releases before 2.3 could return the old
fields once, see section Release 2.3), CONTROL is cleared, a waiting command is
answered with ``pslverr``, and CONTROL, CLEAR and REPLICA_HI are refused. The confirmation lands at least 52 ns after
the reset rises, so an access that starts within two ``pclk`` cycles after either reset rises is always refused.

The core side of each crossing holds its registers through a core reset and realigns them to the other side's toggle
when the reset ends. A command caught by the reset is therefore never executed, and its acknowledge does not change
until after the reset, when ``pclk`` has seen the reset and answered the access with an error. The ``pclk`` side keeps
its toggles, so nothing needs to be undone there.

The design relies on each reset being low long enough for the ``pclk`` synchronizers to see it, which needs about two ``pclk``
periods plus four ``clk_core`` edges (about 24 ns). The interface's minimum of 48 ns leaves twice that. Nothing else
depends on the reset length. One ``clk_core`` edge of local reset resets every core register, gated ones included.

Register stages on long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No signal crosses more than one distance from the centre to a far partition or an end of the spine (about 275 um)
between registers.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal
     - Stages
   * - load bus
     - west stage, centre stage, partition ports
   * - ``seq_``, ``cfg_``, ``xbq_``, ``xrd_``, partition reset
     - centre register to partition ports
   * - ``xrq_``, ``xbd_``, ``pk_done``
     - partition ports to centre registers
   * - ``pk_valid``, ``pk_data``
     - partition ports, stage A, stage B at the east end
   * - probe command to the report
     - centre stage, east copy
   * - bank busy, probe permission, replica request
     - centre registers to west registers
   * - probe done
     - east register, middle register, west register
   * - replica done
     - west register to centre register
   * - report done, overflow
     - east registers to centre registers
   * - settings, report ``W``, overflow clear
     - centre registers to east registers

Synthesis figures
~~~~~~~~~~~~~~~~~

These figures are release 1.0's. A quick synthesis of the top at eight lanes, with the partitions as black boxes, at the slow corner with LVT and SLVT
cells, gives 18,153 cells, 6,102 of them registers, and 3,060 um2, with 38 clock gates. The clock of 941 ps is met by
the synthesis estimate.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
   * - ``rim_xbar``
     - 6,553
     - 1,914
   * - ``rim_merge``
     - 5,290
     - 1,459
   * - ``rim_report``
     - 3,892
     - 1,875
   * - ``rim_ring_writer``
     - 892
     - 384
   * - ``rim_regs``
     - 644
     - 222
   * - ``rim_sequencer``
     - 602
     - 166
   * - crossings, resets and clock gates
     - 280
     - 82

To find the stages with least margin, synthesis also runs at 800 ps. The worst are then the merge's carry-save product
(the sixteen threshold bits each load a row of 41 gates) at about -5 ps, and its first level of 39-bit sums and its
peak comparisons at a few ps of slack, so each has about 140 ps to spare at 941 ps. The paths from ``m_axis_tready``
keep about 100 ps at 941 ps, because their 500 ps port budget does not shrink with the period.

Choices where the interface is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``s_axis_tready`` is never high in two cycles running (see Load bus and samples).
* REPORT_LATENCY and PROBE_LATENCY count edges at which a testbench samples the two events. The output register is
  loaded one edge earlier.
* OCCASION_CYCLES counts from the edge at which the partitions sample ``seq_start`` to the edge at which they register
  ``pk_done``.
* The report buffer includes the output register. A report that completes at the edge that accepts the last beat of
  the previous one is dropped.
* A flag accepted while the detector is enabled and the previous accumulation no longer needs windows starts a new
  accumulation at once.
* Setting ENABLE means writing it as 1 while it reads 0. Writing 1 while enabled changes nothing and commits no
  settings.
* A REPLICA_LO write is refused like a REPLICA_HI write while the detector is enabled or busy.
* Commands answered with an error because the core entered reset may have been executed already if the reset came
  after the core took them (a replica word may then be written).
* STATUS can be up to three snapshots old for a few cycles after a command, while snapshots taken before it are
  dropped. Back-to-back commands can hold the copy back for longer.

Fixed latencies
---------------

At sixteen lanes, with the RTL as it stands, the fixed latencies of the Hinsdale-RIM interface are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - At ``C`` = 8
   * - OCCASION_CYCLES
     - 4,100 ``C`` + 55
     - 32,855
   * - ``REPORT_LATENCY``
     - OCCASION_CYCLES + 42 = 4,100 ``C`` + 97
     - 32,897
   * - ``PROBE_LATENCY``
     - 28
     - 28

The report therefore leaves 129 cycles after the 32,768 MAC cycles of an occasion at eight candidates, well inside the
1,000 allowed. Both latencies count clock edges from the edge that accepts the beat to the edge that registers the first
output beat as valid; the top-level testbench measures them so (the workload and probe runs). The edge tables of
section Top level count one edge later, at the edge where a bench first samples the beat. At four lanes an
occasion is long enough for the next window to complete during it, and the report latency of that window then grows
by the wait; at eight and sixteen lanes that cannot happen.

Release 1.1
-----------

The SoC carries two copies of the block, one per carrier, and both send their reports to one L1 controller. A report of
release 1.0 holds nothing that tells the two copies apart. Release 1.1 adds a carrier tag: software gives each copy a TAG
of its own, every report carries it, and software checks each report against the carrier it expects, so a report from
the wrong copy or from a copy that was programmed for the other carrier is caught.

The tag is a setting like the others. The register CARRIER (0x028, bits 7:0) is held in ``pclk``, and a write to it is
refused while the detector is enabled or busy. When ENABLE goes from 0 to 1 the sequencer commits it with the rest of the
settings bundle, so it stays fixed for the whole accumulation. The committed tag is copied to the east end beside
OCCASIONS (``tag_east``) and is loaded into the report buffer's header (``buffer_tag``) with the other header fields
when a report moves into the buffer. Beat 0 carries it in bits 23:16, which were 0 in release 1.0, and bits 15:11 stay
0. ID reads 0x5249_4D02.

The change is made as an ECO on the routed top of release 1.0. It adds four 8-bit registers (CARRIER, the committed
tag, its copy at the east end and the header field) and the clock gate of CARRIER, and no port. The partitions, the
pins, the latencies and the timing of every report stay as in release 1.0.

Release 1.2
-----------

Release 1.1 is with chip integration, and neither level holds a spare cell. A logic fault found after the masks are made
would then need every layer again. Release 1.2 adds clusters of spare cells to the released layouts of both levels, so
that a small fix can be made by changing metal and vias only. Function, ports, outline, pins and every released cell
stay as in release 1.1, and the partition views are written again from the partition with its spares.

Spare cells
~~~~~~~~~~~

The spare kinds come from the fixes that a block like this needs after silicon and from the cells that both
netlists already use. Most fixes are a missing term in an enable or a decode, an inverted condition, or a state bit
that the RTL forgot (a sticky flag, a delayed strobe). The netlists are mostly SDFHx1 flops, INVx1, BUFx2, NAND2x1,
NOR2x1, AOI21x1 and the AO/OA families, with 100 ICGx1 clock gates in each partition and 59 at the top. Every cluster
holds the same 25 LVT cells:

.. list-table:: One spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - What a fix uses it for
   * - Scan flop
     - SDFHx1_ASAP7_75t_L
     - 4
     - a new state bit, a delayed or sticky signal
   * - Clock gate
     - ICGx1_ASAP7_75t_L
     - 1
     - a register of its own with an enable, as every setting register has
   * - Inverter
     - INVx1_ASAP7_75t_L, INVx4_ASAP7_75t_L
     - 2, 1
     - an inverted condition, a stronger driver
   * - Buffer
     - BUFx2_ASAP7_75t_L, BUFx6f_ASAP7_75t_L
     - 2, 1
     - a hold delay, a long or heavy net
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 3, 3
     - a missing term in an enable or a decode
   * - AOI21, OAI21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 2, 2
     - set and clear terms of a state bit, a mux leg
   * - XOR2, XNOR2
     - XOR2x1_ASAP7_75t_L, XNOR2x1_ASAP7_75t_L
     - 1, 1
     - a compare, a parity or an edge detect
   * - Tie cells
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1, 1
     - the cluster's own constants

The flops are the design's own scan flop, which has no reset pin. Every register of the design takes its reset as a
synchronized level on its data input (see Resets), so a spare flop takes its reset as a data term through the cluster's
AOI or OAI gates. All spares
are LVT, like the design's flops and most of its logic, so that a fix has the same leakage and the SLVT share does not
move.

Each cluster makes up about 1% of the cells that it serves. A fix should find a cluster close to the logic it joins, so
every placed standard cell of a level (fill and tap cells aside) must lie within 30 um of a spare cell in the partition
and within 40 um at the top, where the wires are longer and less dense. The count starts from 1% of the level's placed cells (25
cells a cluster), and at least 9 clusters in the partition and 12 at the top. The places are planned on the released
layout: the count starts there and grows by one until every cell lies within the limit less 3 um of a cluster centre,
which leaves room for the cluster's own spread. Each centre is found by a few Lloyd rounds and then pulled towards its
farthest cell, and finally set on the nearest placed cell, so that a cluster always lands among rows and never on an
SRAM or a partition. At the top, two clusters are fixed: one at the centroid of the ``pclk`` register file (``u_regs``)
and one at that of the report (``u_report``), since register and report fixes are the most likely there.

.. list-table:: Spare clusters (plans from corr-r4 and eco-r1)
   :header-rows: 1

   * - Level
     - Placed cells
     - Clusters
     - Spare cells
     - Share
     - Farthest cell from a cluster centre
   * - ``rim_corr``
     - 24,538
     - 10
     - 250
     - 1.0%
     - 20.7 um (limit 30 um)
   * - ``rim_top``
     - 26,546
     - 19
     - 475
     - 1.8%
     - 36.3 um (limit 40 um)

The partition needs no more than its 1% count. The top needs nearly twice that, because its own logic lies in a spine
510 um long and about 70 um high and in the channels beside it, and a 40 um reach covers only about 65 um of such a
strip with two rows of clusters. The clusters go into free sites with every released cell locked, and the fill around
them is taken out and put back afterwards.

Every spare input is tied to its own cluster's tie cells: the NAND2 inputs high and all others low, clock pins
included, so that each cluster offers both constants and nothing toggles. Outputs are left open. The spares carry
dont_touch in the database, so that no later repair sizes or removes them. Spare flops and the spare clock gate are off
the clock tree and outside the scan chains. A fix that uses a spare flop puts its clock pin on a leaf of its own clock's
tree and the flop into a chain of that clock, in the fix's own ECO, so that full scan of the functional flops stands
before and after the fix.

Trial on release 1.2: STATUS.ERROR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds clusters of spare cells to the top. To see that a functional change can be made in them with metal
alone, one small change is tried on 1.2's routed top. It is not released, so the interface document, the ID and the
benches stay as in release 1.1.

The trial gives STATUS a sticky ERROR bit. It is set at the ``pclk`` edge that completes an access with ``pslverr``,
and only the register reset clears it, so software can see whether any access was refused since ``preset_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Register
     - Bits
     - Contents
   * - STATUS (0x00C)
     - ``24`` ERROR
     - set by an access that completes with ``pslverr``, cleared by ``preset_n`` only, reset 0

The interface requires STATUS to read 0 apart from CORE_RESET while the core is in reset. ERROR is not cleared by a
core reset, so the trial breaks that rule once an access has been refused. The benches of release 1.1 check it and the
reserved bits, and fail on the trial's RTL, so the trial is judged by equivalence and timing alone.

The change is ``eco/trial.patch``, applied after release 1.1's patch. In gates it is one flop and three gates, which
read only each other and nets that the routed top already has. The flop's next state is AOI21 of its own QN, the QN of
``apb_pslverr`` and the register reset. Bit 24 of ``apb_prdata``, which was tied low, becomes NOR2 of the flop's QN and
the inverted STATUS read strobe, the net that also gates IGNORED into bits 23:16. The flop hangs on a ``pclk`` leaf and
joins the ``pclk`` scan chain. All four cells are spare cells of the cluster beside the register file, so no cell is
added, moved or resized.

Release 2.0: the 1.2 GHz grade
------------------------------

Some SoCs run the core clock at 1.2 GHz. Release 2.0 is a second grade of the same block for them: release 1.1's
function with ``clk_core`` at 833 ps, with the same cycle at every port, the same outlines, pins and pin order at both
levels, and every other target unchanged. Integration picks the grade by its clock. It is a full implementation of both
levels from release 1.1's RTL, not an ECO, and ``make GRADE=1200`` builds it in ``build/g1200`` while releases 1.0 to
1.2 keep their own sources, scripts and folders.

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

A stage of 833 ps loses the same 30 ps of uncertainty, 55 ps of clock-to-output, 20 ps of setup and about 45 ps of OCV
as at 941 ps, which leaves about 680 ps of logic and wire, 108 ps less than before. The port budgets of the sample,
report and APB ports are absolute (400, 500 and 4,000 ps) and do not change. A crossing between the spine and a
partition loses the full 108 ps. Release 1.0's split gave both sides of each port group the same margin, so the grade's
first budgets took 54 ps from each side. Flat timing of the grade's first layouts then moved each group once more, as
in release 1.0 (table below).

Paths by class
~~~~~~~~~~~~~~

Before anything changed, both levels of release 1.1's function were synthesized and laid out at 833 ps with release
1.0's flow, constraints, scan flops, clock gates, OCV and uncertainty (run g1200-r1), and every endpoint's setup slack
at SS was counted by the class of logic that it ends in (``make GRADE=1200 endpoint-classes``). Synthesis reads the period
from the constraints, so it maps for 833 ps on its own. No endpoint of either level failed, at placement (ideal clocks)
or after routing (extracted wires).

.. list-table:: Endpoints of the partition by setup slack at SS, run g1200-r1 after routing (ps)
   :header-rows: 1

   * - Class
     - < 10
     - 10 to 25
     - 25 to 50
     - 50 to 100
     - >= 100
     - Worst at placement
     - Worst routed
   * - Lane product and accumulate
     - 0
     - 0
     - 100
     - 354
     - 2,394
     - +31.1
     - +26.9
   * - SRAM reads and writes
     - 0
     - 0
     - 9
     - 0
     - 757
     - +130.1
     - +28.6
   * - Power sum and local search
     - 0
     - 1
     - 9
     - 58
     - 875
     - +48.7
     - +24.6
   * - Crossbar requests and returns
     - 2
     - 15
     - 231
     - 98
     - 117
     - +76.5
     - +9.3
   * - Taps and peak readout
     - 0
     - 0
     - 0
     - 34
     - 733
     - +77.7
     - +59.1
   * - Scan hops (SI pins) and scan ports
     - 13
     - 11
     - 0
     - 0
     - 5,289
     - +38.9
     - +3.0

.. list-table:: Endpoints of the top by setup slack at SS, run g1200-r1 after routing (ps)
   :header-rows: 1

   * - Class
     - < 50
     - 50 to 100
     - >= 100
     - Worst at placement
     - Worst routed
   * - Crossbar requests and returns across the spine
     - 0
     - 0
     - 3,858
     - +191.1
     - +155.7
   * - Sequencer
     - 0
     - 0
     - 220
     - +165.9
     - +176.1
   * - Merge and threshold
     - 0
     - 31
     - 1,443
     - +99.9
     - +82.3
   * - Report
     - 1
     - 17
     - 1,958
     - +102.3
     - +45.3
   * - APB, handshakes, resets and clock gate enables
     - 0
     - 2
     - 436
     - +148.8
     - +61.3
   * - Sample ring
     - 0
     - 0
     - 460
     - +154.4
     - +138.4

The top's crossbar endpoints are timed against the partitions' timing views here; the crossings themselves are judged
by flat timing, which passed in every run of the grade.

The same count on the layouts that were signed off (run g1200-r3, with the grade's port budgets and the spare clusters)
gives no failing endpoint either:

.. list-table:: Worst setup slack at SS by class after routing, before (g1200-r1) and after (g1200-r3) (ps)
   :header-rows: 1

   * - Class
     - g1200-r1
     - g1200-r3
     - Endpoints under 25 ps, r1 / r3
   * - Partition: lane product and accumulate
     - +26.9
     - +22.6
     - 0 / 9
   * - Partition: SRAM reads and writes
     - +28.6
     - +106.6
     - 0 / 0
   * - Partition: power sum and local search
     - +24.6
     - +17.3
     - 1 / 1
   * - Partition: crossbar requests and returns
     - +9.3
     - +6.4
     - 17 / 3
   * - Partition: taps and peak readout
     - +59.1
     - +74.6
     - 0 / 0
   * - Partition: scan hops and scan ports
     - +3.0
     - +4.9
     - 24 / 23
   * - Top: crossbar across the spine
     - +155.7
     - +142.2
     - 0 / 0
   * - Top: sequencer
     - +176.1
     - +141.5
     - 0 / 0
   * - Top: merge and threshold
     - +82.3
     - +57.1
     - 0 / 0
   * - Top: report
     - +45.3
     - +48.3
     - 0 / 0
   * - Top: APB, handshakes, resets, clock gate enables
     - +61.3
     - +72.8
     - 0 / 0
   * - Top: sample ring
     - +138.4
     - +74.7
     - 0 / 0

The three crossbar endpoints under 10 ps in g1200-r3 are the registers of the partition index ``part_id``, which the top
ties and which keep the default budget of 170 ps inside.

What limits each class, and what was done about it:

* Lane product and accumulate. The product's last sum is a chain of about 13 full adders (about 40 ps each at SS)
  after the chip's sign handling, and the 25-bit three-operand accumulate follows the same pattern one stage later.
  Both close with 20 to 30 ps to spare, so the adders keep the structure that synthesis picks. A parallel-prefix final
  adder is the first change if the lanes need more, since it cuts the chain to about six gates without moving a
  register.
* SRAM reads and writes. The SRAMs have a typical view only, with 10% derate, and their pins all sit on one edge. The
  worst paths are read data into the bank's output registers, which are placed beside the pins. Nothing changed.
* Power sum and local search. The magnitude's cross products end in chains of full adders and majority gates (about
  16 gates), and the search's comparisons are short. They close with about 20 ps; nothing changed.
* Crossbar requests and returns. These paths are a port register and a buffer, so their slack is the port budget. The
  budget split (crossing budgets) gives them 66 to 95 ps more inside the partition, which the top's wires can spare.
* Taps, peak readout, sequencer, merge, threshold, report, APB and the sample ring keep 45 ps or more and stay as they
  are. The report's worst path is still ``m_axis_tready`` into the output stage's clock gate, whose 500 ps budget does
  not shrink with the period.
* Scan hops and scan ports are timed in functional mode too, because the partition's constraints only hold
  ``scan_en`` low. Their slack depends on where the chain's next flop stands. They are not functional paths and are
  left to placement.

So the grade needs no RTL change, no logic moved between registers and no new floorplan. Its RTL is release 1.1's,
file for file, and the locked benches run on it unchanged. What changes is what synthesis and layout do at the shorter
period, the port budgets and the placement of the spare cells.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the first layouts (run g1200-b1) showed the top's wires using 346 to 453 ps, and each group moved
halfway between what the top uses and what the partition gives, which leaves 92 to 136 ps of margin on each side.
Release 1.0 kept every input's hold budget at 0 ps, which makes the partition pad each input path as if the top could
change the data at the very edge of the mean clock arrival. In the grade each input group's earliest change is half of
the earliest change that flat timing found at FF in any copy (``make GRADE=1200 port-budgets``, scenes ``alone_hold``,
``flat_hold`` and ``split_hold``), so both levels keep the same hold margin.

.. list-table:: Partition port budgets of the grade in func mode (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Outside
     - Earliest change
   * - ``rst_n``
     - in
     - 529
     - 48
   * - ``xrq_*``
     - out
     - 528
     - 
   * - ``xrd_*``
     - in
     - 525
     - 18
   * - ``xbq_*``
     - in
     - 534
     - 28
   * - ``xbd_*``
     - out
     - 515
     - 
   * - ``ld_*``
     - in
     - 545
     - 20
   * - ``seq_*``, ``cfg_*``
     - in
     - 544
     - 25
   * - ``pk_*``
     - out
     - 481
     - 
   * - ``part_id``, scan
     - both
     - 663
     - 0

The hold budgets took the partition's input-port hold buffers from 662 to 312 (all hold buffers 1,571 to 1,213, runs
g1200-r1 and g1200-r3, ``scripts/hold_classes.py``).

Layout of the grade
~~~~~~~~~~~~~~~~~~~

Both levels are built from their floorplans with the flow of release 1.0. The partition keeps the outline that release
1.0's netlist sized at RTL freeze. The grade's netlist is sized for the shorter period and fills 51.1% of that core (the
floorplan stage allows two points over the 50% that sized it). The partition's pins are placed by rule and come out as
release 1.0's. The block's pins are placed from release 1.0's pin plan (``flow/rim_top/pins_release_1.0.csv``, written
by ``scripts/pin_plan.py`` from 1.0's routed top), since the top's pin placer follows the netlist. The LEFs and pin
orders of both levels must equal release 1.0's (``make GRADE=1200 check-same-views``, against ``runs/views_1.0.sha256``).

The spare clusters of release 1.2 are placed in the flow: the placement stage of each level plans them on the legal
placement with ``flow/lib/spare_plan.py``, places them with every other cell locked, and keeps them out of the clock
tree, the chains and repair. The reach is measured to the nearest cluster's logic cells, not to its tie cells.

CARRIER's clock gate drives its eight flops through a clock buffer, which the tree builder adds in a full build.

Release 2.1: power of the 1.2 GHz grade
---------------------------------------

Release 2.1 is the 1.2 GHz grade with its power recovered. It has release 2.0's function, the same cycle at every port,
the same clock, outline, block pins and pin order, and every target of release 2.0, and it must draw less: the
partition at most 35.159 mW and the block at most 295.608 mW in the workload as the sign-off counts it, the block's
power other than the SRAMs at most 142.44 mW (90% of release 2.0's 158.27 mW), and between occasions at most half of
release 2.0's. ``make GRADE=1200lp`` built it in ``build/g1200lp`` (until release 2.2 took its place) from release 2.0's sources with the files of
``rtl_1200lp/`` laid over them, and releases 1.0 to 2.0 keep their own sources and rebuild to their released checksums
(``runs/released.sha256``, ``make check-released-all``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.0's sign-off power was split by RTL unit and by class before anything changed (``make power-units
clock-gates clock-trees rtl-activity``, runs g1200-corr-s1 and g1200-top-s1, record ``runs/power_units_1.rst``). Three
findings set the plan.

* The partition's workload keeps it busy for 96% of the cycles, and its clock gates are open for as long. The lanes
  draw 12.8 mW of the partition's 17.79 mW that is not the SRAMs, the four products alone 7.9 mW: 64 product flops a
  lane, clocked in every busy cycle, and four multipliers each ending in its own 16-bit adder.
* Each SRAM's timing view charges 3.23 mW to its clock pin, enabled or not. The partial-sum store is enabled in 3% of
  the cycles and the other two in 97%, so a partition pays 10.15 mW for its SRAM views in the workload and 10.07 mW
  between occasions.
* The top keeps 3,079 flops on the ungated clock. The merge's 985 flops change in fewer than one cycle in 6,000, and
  the crossbar's 1,536 data flops load in every cycle, valid or not. Between occasions the top's own logic draws 8.39 of
  the block's 18.09 mW, and each partition 1.21 mW, most of it in the clock tree above the lanes' gates.

The register and bus figures per cycle come from the RTL's workload runs (``make rtl-activity``), since toggle rates
alone cannot tell in how many cycles some register behind a gate changes. Between occasions neither the top's buses nor
the partitions' ports toggle while their valid is low; the partition's own bench does drive random data on its load
bus then, so its workload counts 0.26 mW in ``load_data`` that the block never sees.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Change
     - Evidence
   * - lane
     - Each part's two products are summed before the product register, which holds two 17-bit terms in place of
       four 16-bit products (34 flops for 64), and synthesis builds each term as one sum of products. The accumulation
       adds one term in place of two.
     - ``release_lane`` with ``product_width`` and ``chip_range`` (below)
   * - lanes
     - One clock gate ahead of the 64 gates of the sixteen lanes, open whenever one of them is: while an occasion runs,
       a product or accumulation is enabled, a pass ends, the holding chain shifts, or in reset.
     - ``release_lane_gate``
   * - SRAM wrappers
     - A clock gate on each SRAM's clock, open with its chip enable. A disabled SRAM holds its output and contents, so
       the gate drops only edges at which the macro does nothing.
     - ``tests/equiv/sram_gate.sh``
   * - partition port registers
     - The load word loads with ``ld_valid``, and the read word with ``xrd_valid`` or in reset.
     - ``release_ports``
   * - crossbar
     - Each bank's word loads with its valid word, a route to it or a reset, and each partition's read word with a
       route or a reset, so the data buses hold still between reads.
     - ``release_xbar``
   * - merge
     - Stage A loads with a valid word or in reset, and the peak, sum and product stages run only while a readout is in
       the merge, from a word in stage A to the last step.
     - ``release_merge``, ``release_report``

The terms are formed in 17 bits, while release 2.0 formed each product in 16. They agree because the conjugate chip's
Q is never -16: the replica path forms it as ``0 - Q`` from a four-bit Q, every stage to the lanes copies it, and a
reset of the interface's length (at least 48 ns, 57 cycles) opens every gate on that path for long enough to flush it
(``chip_range``, proved with a free replica word). ``product_width`` shows that a 12-bit sample times a five-bit chip
part other than -16 is the same in 16 and 17 bits, and ``release_lane`` that the lane with its terms taken from 16-bit
products equals release 2.0's lane after reset, for any sequence of enables.

Where a register now loads less often, the value that it no longer takes is never read:

* ``load_data`` is read only with ``load_valid``: the replica store writes with ``load_valid`` and a replica kind, the
  bank takes a sample with ``load_valid`` and its own bank, and the requester takes a probe mask with ``load_valid``
  and a probe kind.
* ``read_data`` is read by the taps with ``read_valid`` or in reset, and by the readout only through ``read_valid``.
* a partition reads ``xrd_data`` only when it is valid or the partition is in reset, and the partitions leave reset one
  cycle after the crossbar. ``release_xbar`` models the partition's port registers and their reset and proves that
  every word that they pass on is release 2.0's.
* the merge's results are read by the report only with ``result_valid`` and its echo words with ``echo_valid``.
  ``release_merge`` proves that each stage that a result reads was open for its whole depth before, so it holds the
  value that it would hold had it run in every cycle. The report also loads its staging registers in reset, but every
  slot is written again by the results of candidates 0 to 7 or by a probe echo before the buffer can take it.
  ``release_report`` proves this on two copies of the report that see the merge's words alike only with their valid
  flags and outside the report's reset: every output stays equal, and ``m_axis_tdata`` whenever ``m_axis_tvalid`` is
  high. The proof takes the merge's index and ``echo_valid`` as the merge forms them, and it assumes that no result
  arrives during a probe frame, which rests on the top sending probes only while the detector is disabled and idle.
  That is not proved at the top; ``make report-probe-check`` binds an assertion of it, and of echo words only in a
  probe frame, into the report in every run of the top-level bench.
  Note that while ``m_axis_tvalid`` is low after a reset, until the first report or response moves into the buffer,
  ``m_axis_tdata`` holds a header beat with the slot flags that the buffer took in reset.

Each proof is an SBY job of ``tests/equiv/proofs.toml``, run by ``make mutant-proofs`` in CI, and each has a fault run
on a damaged copy that must end in a counterexample (``make mutant-proofs-fault``). The SRAM gate is shown by a
random-access bench of both wrappers (200,000 cycles, 33,522 reads, no difference) and fails on a gate that opens only
on writes.

What stays
~~~~~~~~~~

* The sample taps, the sums and the holding pair. Their gates are open only when their registers load, and their data
  changes in nearly every such cycle.
* The lanes' chip copies. They keep the chip's fan-out local; the critical path of the lane starts at them.
* The report's output register, whose gate is open whenever ``m_axis_tready`` is high. Gating it further would change
  ``m_axis_tdata`` while ``m_axis_tvalid`` is low, a block port.
* The crossbar's route and address registers (about 350 flops at the top), for 0.2 to 0.3 mW.
* Flow-level recovery, tried and not taken: the router's power recovery after the tree took every change back, as it
  saved no area (run g1200lp-x1); a power weight in synthesis on the workload's port activity saved 0.09 mW a
  partition (g1200lp-x2); RVT flops in place of LVT would save 0.24 mW a partition at most, by an analysis of the
  final netlist, for a third threshold voltage in the layout.

Figures
~~~~~~~

The release's figures, from its recording runs g1200lp-corr-s1 and g1200lp-top-s1 on layout g1200lp-r4, its runs
between occasions g1200lp-i1 (``make GRADE=1200lp CORR_VIEW=routed idle-power-grade``), and release 2.0's from
g1200-corr-s1, g1200-top-s1 and its runs between occasions g1200-i1 on its final databases:

.. list-table:: Power at TT (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.0
     - Release 2.1
     - Target
   * - partition, workload, as the sign-off counts it
     - 36.94
     - 31.55
     - at most 35.159
   * - block, workload, as the sign-off counts it
     - 311.43
     - 265.81
     - at most 295.608
   * - block without SRAMs, workload
     - 158.27
     - 139.39
     - at most 142.44
   * - block without SRAMs, between occasions
     - 18.09
     - 8.31
     - at most 9.05
   * - SRAM views, workload, a partition (left out above)
     - 10.15
     - 6.80
     -
   * - block, clocks stopped (leakage, SRAMs' views included)
     - 3.47
     - 3.51
     -

.. list-table:: Block without SRAMs by class (mW)
   :header-rows: 1

   * - Class
     - Workload, 2.0
     - Workload, 2.1
     - Between occasions, 2.0
     - Between occasions, 2.1
   * - clock network
     - 27.84
     - 25.42
     - 9.14
     - 5.26
   * - flops
     - 65.85
     - 52.92
     - 8.40
     - 2.44
   * - hold buffers
     - 2.39
     - 1.65
     - 0.02
     - 0.02
   * - other logic
     - 62.20
     - 59.40
     - 0.53
     - 0.59
   * - total
     - 158.27
     - 139.39
     - 18.09
     - 8.31

One 500 us slot holding one window and one occasion (32,768 cycles at 833 ps, 27.3 us, at the workload's power, and
the rest at the power between occasions) takes 46.69 uJ of the block as the sign-off counts it (89.19 uJ in release
2.0), and 7.73 uJ without the SRAMs (12.87 uJ). The workload's power is averaged over the whole sign-off run, which
includes its set-up, so the occasion's share is an estimate.

.. list-table:: Partition by unit, workload, SRAMs left out (mW)
   :header-rows: 1

   * - Unit
     - 2.0
     - 2.1
   * - lane products (terms in 2.1)
     - 7.92
     - 6.07
   * - lane sums
     - 3.51
     - 3.45
   * - lane holding pair
     - 0.40
     - 0.43
   * - lane chip copies
     - 0.95
     - 0.94
   * - sample taps
     - 2.07
     - 2.19
   * - chip path
     - 0.55
     - 0.41
   * - port registers
     - 1.01
     - 0.86
   * - crossbar request, return and bank ports
     - 0.99
     - 0.96
   * - magnitude, partial-sum store, search, readout
     - 0.39
     - 0.44
   * - total
     - 17.79
     - 15.75

At the top the merge fell from 2.40 to 0.24 mW and the crossbar spine from 9.71 to 9.67 mW: its data words now load
in 61% of the workload's cycles, where they loaded in all, but the gates' enables and the hold buffers that the gated
registers needed (the top's hold buffers rose from 700 to 1,423) took back most of it. The top's own logic draws
13.43 mW (15.93). Between occasions the crossbar and merge gates take the top's own logic from 8.39 to 2.69 mW, and the
lane gate and the read word a partition's from 1.21 to 0.70 mW.

.. list-table:: Clock trees (``make clock-trees``)
   :header-rows: 1

   * - Figure
     - Partition 2.0
     - Partition 2.1
     - Top 2.0
     - Top 2.1
   * - buffers above and below the gates
     - 54 / 423
     - 65 / 413
     - 228 / 345
     - 119 / 577
   * - clock gates
     - 100
     - 106
     - 51
     - 69
   * - flops on the ungated clock
     - 292
     - 100
     - 3,079
     - 607
   * - clock network power, workload (mW)
     - 3.05
     - 2.83
     - 3.48
     - 2.77
   * - mean insertion SS / FF, flow on extracted wires (ps)
     - 189.2 / 110.5
     - 222.5 / 128.5
     - 350.7 / 209.6
     - 392.4 / 237.5
   * - block, every register, SS / TT / FF (ps)
     -
     -
     - 352.2 / 263.6 / 214.5
     - 388.5 / 290.1 / 235.6

Timing of release 2.1
~~~~~~~~~~~~~~~~~~~~~

The gate ahead of the lanes puts one more cell into the tree of more than a third of the partition's flops, so the
registers' mean clock arrival at SS moved from 189.2 to 222.5 ps and at FF from 110.5 to 128.5 ps. The port
budgets count from that mean, and the port registers, on the ungated tree, now sit further ahead of it. That left the
partition index (``part_id``) and the chain ends, whose hold budget was 0 ps, with less than a cell's delay between hold
at FF and setup at SS (setup -0.7 ps at sign-off in the first recording run). Release 2.1's constraints therefore give
``part_id``, which the top ties to a constant, rst_n's earliest change of 48 ps, and take the setup paths of the chain
ports out of the functional mode by a false path, as the top's constraints do for the whole chain; setup of the chains
is timed in shift. Their hold stays in the functional constraints, because the flow repairs the chains' hold there with
``scan_en`` high (a first try with the whole path false left 12 chain heads 38 ps short of hold in shift). With
``scan_en`` held low no output depends on a scan input, which the sign-off's equivalence and RTL checks prove with
``scan_en`` at 0. ``make chain-ports`` shows the wiring that the false paths rest on in the final netlists of every
release, at both levels: each ``scan_in`` bit reaches only the scan inputs of flops whose scan enable is ``scan_en``
itself (or, at the top, the partitions' ``scan_in`` pins), each ``scan_out`` bit is driven only by a chain's last flop
or a partition's ``scan_out``, and at the top a partition's ``scan_out`` reaches only the top's ``scan_out`` ports or
scan inputs. ``make chain-ports-fault`` rewires release 2.1's netlists once for each of these rules, and each must
fail.

Release 2.2: two faults mended
------------------------------

Release 2.2 is release 2.1 with two faults mended in its RTL (``rtl_1200lp/``). It keeps release 2.1's ports, cycles,
clock, outline, pins, constraints and limits, and its top was laid out again (run g1200lp-r5) on release 2.1's
partition, whose sources, constraints and flow are unchanged. Releases 1.0 to 2.0 were left as built, and are
withdrawn since release 2.3.

The crossbar's conflict flag took every beaten requester, and ``beaten`` was formed from the bank that each requester
last asked for, valid or not. A lone probe requester ``r`` therefore set STATUS.CONFLICT whenever a requester above it
had last read the same bank, although no data went wrong. In release 2.2 the flag takes only the beaten requesters that
are valid (``lost = in_valid & beaten``), and the grant is unchanged. The locked top-level testbench checks this in its
probe test: after the 64 pairs, requester 0 alone reads bank 7, which every other requester read last, and CONFLICT must
stay clear. The crossbar proof (``release_xbar``) holds release 2.2's flag to the interface's rule, set when two or more
valid requests meet at one bank in one cycle and by nothing else, and its fault run with release 2.1's term must fail.

The status snapshot's clock gate opened at every edge of a core reset, so the snapshot took the cleared status two
edges after the modules' local reset while the ``pclk`` side, which learns of the reset only through the running
flag's synchronizer and confirmation register 20 to 33 ns later, could still take it into its copy registers. Those
registers have no synchronizer, because their data must be held, so a ``pclk`` edge close to that ``clk_core`` edge
could take a mixture of old and new bits, or go metastable into the refusal of writes. In release 2.2 the gate opens
only at the edge that toggles the request (``send``). The ``pclk`` copy reads zeros while the core is unconfirmed, so
nothing needs the snapshot to change in reset. An assertion bound into the status crossing in every run of the top-level
bench (``make status-snapshot-check``) shows that the snapshot changes only at an edge that toggles its request or while
no request is outstanding. Four of the ten runs meet a core reset with a request outstanding, and with release 2.1's
crossing in the same bench three of them fail (``make status-snapshot-check-fault``).

Release 2.3: STATUS in a core reset, and one release for both grades
--------------------------------------------------------------------

Release 2.3 is release 2.2 with one more fault of the top's RTL mended, in ``rtl_1200lp/rim_regs.sv``. It keeps
release 2.2's ports, cycles, clock, outline, pins, constraints and limits, and its top was laid out again (run
g1200lp-r6) on the same partition. It is the one release of the block, for both grades: it is signed off at 833 ps
against the 1.2 GHz grade's limits and at 941 ps against the specification's own. Releases 1.0 to 2.2 are withdrawn.

The register block's STATUS read took CORE_RESET straight from ``core_ready``, while the copy registers behind the
other fields clear at the first ``pclk`` edge that sees ``core_ready`` low. A read that takes its data at that edge
therefore returned CORE_RESET together with the fields from before the reset. For example, with the detector enabled
and three probe beats ignored, STATUS reads 0x0003_0001, and the read that takes its data at the edge after
``core_ready`` falls returned 0x0003_0005 instead of 0x0000_0004. OCCASION_CYCLES had the same fault. Releases before
2.2 showed it less often, because their snapshot reloaded in the reset and the copy often held zeros already. In release 2.3
both reads are masked while ``core_ready`` is low, so STATUS reads exactly 0x0000_0004 and OCCASION_CYCLES reads 0
whenever the core is in reset or unconfirmed. A testbench of the top (``make status-reset-check``) reads STATUS and
OCCASION_CYCLES back to back across 96 resets of either or both kinds at random phases, with ENABLED set and IGNORED
non-zero before each (in every fourth also OCCASIONS_DONE and OCCASION_CYCLES), and checks every read against the rule. About 35 of its reads
fall on the edge where the reset arrives. With release 2.2's read mux it fails 41 reads, all at that edge.

At 1.0625 GHz the same layouts are timed with release 1.0's top constraints and with partition constraints that keep
each port group's time inside at the 1.2 GHz grade's value, so the 108 ps that the longer period adds all go to the
top's wires. A partition port group with ``outside`` at 833 ps therefore has ``outside + 108`` at 941 ps (``rst_n``
637 ps, ``xrq`` 636, ``xrd`` 633, ``xbq`` 642, ``xbd`` 623, ``ld`` 653, ``seq`` 652, ``pk`` 589, others 771), and the
hold budgets are unchanged. The block's port budgets are the interface's and do not depend on the period.
