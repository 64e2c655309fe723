Hinsdale-RIM interface
======================

This document gives everything that can be seen at the ports of ``rim_top`` and ``rim_corr``: signals, word formats,
registers, fixed latencies, and the outcome wherever two requests can meet on one resource. The testbench is written from
it. Sizes are those of the package ``rim_pkg`` (``LANES`` = 16, eight partitions, eight candidates, 512 delays).

Block ports
-----------

All ports of ``rim_top`` except the APB ports and ``pclk`` belong to ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock, 941 ps, or 833 ps in the 1.2 GHz grade
   * - ``pclk``
     - in
     - 1
     - register clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``preset_n``
     - in
     - 1
     - register reset, active low, asynchronous to both clocks
   * - ``s_axis_tdata``
     - in
     - 96
     - one sample of four antennas
   * - ``s_axis_tuser``
     - in
     - 2
     - bit 0 window start, bit 1 probe beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - report and probe response beats
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a report or probe response
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control (AMBA APB, no ``pprot`` or ``pstrb``)
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - completion and error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - ``TOP_SCAN_IN``
     - chain inputs: partition chains first (shared by all eight copies), then the top's ``clk_core`` chains, then its ``pclk`` chain
   * - ``scan_out``
     - out
     - ``TOP_SCAN_OUT``
     - chain outputs: partition 0 chains, partition 1 chains, and so on, then the top's ``clk_core`` chains, then its ``pclk`` chain

A transfer is accepted only on a rising edge of its clock with both handshake signals high. Input ports are sampled into port
registers with no logic in front of them, and outputs come straight from registers.

Sample words
------------

A sample word holds four antennas of 12-bit two's complement I and Q.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``24a+11 : 24a``
     - I of antenna ``a`` (0 to 3)
   * - ``24a+23 : 24a+12``
     - Q of antenna ``a``

Each accepted beat with ``s_axis_tuser[1]`` low is a sample and is stored in the ring at the next ring index. The ring index
counts samples modulo 2,048 and is 0 after a core reset. Sample ``i`` goes to bank ``(i + i/64) mod 8`` at address
``(i/8) mod 256``. A sample beat with ``s_axis_tuser[0]`` high is the first sample of a window (``W`` below). A beat with
``s_axis_tuser[1]`` high is a probe beat (see Diagnostic reads); it is never stored and its ``tuser[0]`` is ignored.

``s_axis_tready`` comes from a register and never depends on the beat offered. It is never high in two cycles running,
because a beat is decoded only in the cycle after it is taken and may be a probe, after which nothing may be taken. The
block therefore takes at most one beat every two cycles (about 530 million a second, far above 3.84 Msps). Besides that,
ready is low while the core is in reset, while the bank of the next ring index still holds an unwritten sample, and while
a probe is in flight. At 3.84 Msps it never falls for the second reason, because a bank takes a new sample in every
write slot.

Replica words
-------------

Replica word ``n`` (0 to 255) holds chip ``n`` of all eight candidates. Chips are 4-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``8k+3 : 8k``
     - I of candidate ``k`` (0 to 7)
   * - ``8k+7 : 8k+4``
     - Q of candidate ``k``

Detection
---------

A window starting at sample ``W`` is correlated at delays ``d`` = 0 to 511 against candidates ``k`` = 0 to ``C-1``, where
``C`` is the CANDIDATES setting. With ``x`` the sample at ring index ``(W + d + n) mod 2048`` on antenna ``a`` and ``c`` chip
``n`` of candidate ``k``, the coherent sums over ``n`` = 0 to 255 are

* ``re(a,d,k) = sum(x_I * c_I + x_Q * c_Q)``
* ``im(a,d,k) = sum(x_Q * c_I - x_I * c_Q)``

which is the sample times the conjugate chip. Every product and sum is exact (the accumulators have 25 bits and cannot
overflow). The power of one occasion is ``p(d,k) = sum over a of (re^2 + im^2)``, an exact integer below 2^50. Its scaled
term is ``t(d,k) = min(p >> S, 2^32 - 1)``, where ``S`` is the SCALE setting. The partial sum after the first occasion of an
accumulation is ``P = t``, and after each later one ``P = min(P + t, 2^32 - 1)``.

After the last occasion of an accumulation, for each candidate ``k < C``:

* ``peak(k)`` is the largest ``P(d,k)`` over all 512 delays, and ``delay(k)`` the lowest ``d`` that reaches it.
* ``sum(k)`` is the sum of ``P(d,k)`` over all 512 delays (41 bits, exact).
* ``detect(k)`` is 1 when ``peak(k) * 2^13 > T * sum(k)``, where ``T`` is the THRESHOLD setting. Because the mean is
  ``sum / 512``, this is ``peak > (T / 16) * mean``, so ``T`` is the multiple of the mean in units of 1/16.

The reference model in ``model/`` computes exactly these figures and the report below.

Reports
-------

A report is one AXI4-Stream packet of ``1 + 2C`` beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``63:56``
     - type, 0x01
   * - 0
     - ``55:48``
     - detect mask (bit ``k`` = ``detect(k)``, 0 for ``k >= C``)
   * - 0
     - ``47:40``
     - ``C``
   * - 0
     - ``39:32``
     - occasions accumulated (OCCASIONS setting)
   * - 0
     - ``31:24``
     - report sequence number, 0 for the first report after a core reset, then counting modulo 256 over every report
       produced, including dropped ones
   * - 0
     - ``23:16``
     - TAG committed with the settings (release 1.1, see Operation). Release 1.0 sends 0.
   * - 0
     - ``15:11``
     - 0
   * - 0
     - ``10:0``
     - ``W`` of the last occasion's window
   * - ``2k+1``
     - ``63``
     - ``detect(k)``
   * - ``2k+1``
     - ``62:59``, ``58:56``
     - 0, ``k``
   * - ``2k+1``
     - ``55:41``, ``40:32``
     - 0, ``delay(k)``
   * - ``2k+1``
     - ``31:0``
     - ``peak(k)``
   * - ``2k+2``
     - ``63:41``, ``40:0``
     - 0, ``sum(k)``

``m_axis_tlast`` is high on the last beat only. The report buffer holds one whole report. When a report is complete and
the buffer still holds any beat of an earlier report, the new report is dropped, the sequence number still advances, and
the sticky bit STATUS.OVERFLOW is set. The sequencer never waits for the consumer.

With ``m_axis_tready`` held high, the first beat of a report is valid exactly ``REPORT_LATENCY`` cycles after the edge that
accepted the last sample (``W + 766``) of the accumulation's last window, and the other beats follow in consecutive cycles.
``REPORT_LATENCY`` is a constant of the design for a given ``LANES`` and ``C`` (see Fixed latencies).

Diagnostic reads
----------------

With CONTROL.PROBE set and the detector disabled and idle, a probe beat makes chosen partitions read one bank word across
the crossbar, and the words come back on ``m_axis``. Its ``tdata`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``7:0``
     - requester mask (bit ``r`` = partition ``r`` reads)
   * - ``10:8``
     - bank
   * - ``23:16``
     - bank address
   * - others
     - ignored

Each requester in the mask issues its read in the same cycle. When two or more read one bank in one cycle, the lowest
requester index is served and the others get no data, and the sticky bit STATUS.CONFLICT is set. The response has two
beats for each requester in the mask, in ascending requester order, and each requester's pair is one packet (``tlast`` on
its second beat):

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - first
     - ``63:56``
     - type, 0x02
   * - first
     - ``55``
     - word received
   * - first
     - ``54:51``, ``50:48``
     - 0, requester
   * - first
     - ``47:43``, ``42:40``
     - 0, bank
   * - first
     - ``39:32``
     - read latency in ``clk_core`` cycles, measured by the requester from its request register to its read-data
       register (0 when no word was received)
   * - first
     - ``31:0``
     - word bits 95:64
   * - second
     - ``63:0``
     - word bits 63:0

A requester that received no word returns zeros in its word and latency. While a probe is in flight ``s_axis_tready`` is
low, so a second probe or a sample waits until the whole response has left. A probe beat that arrives when CONTROL.PROBE is
clear, or while the detector is enabled or busy, is consumed, ignored and counted in STATUS.IGNORED.

With ``m_axis_tready`` held high, the first beat of the response is valid exactly ``PROBE_LATENCY`` cycles after the
edge that accepted the probe beat, and requester ``r``'s beats follow those of the requesters below it in consecutive
cycles. The crossbar latency inside that figure is the same for all 64 requester-bank pairs. A response that waits
behind a report has its first beat valid two edges after the edge that takes the report's last beat.

Registers
---------

Registers are 32 bits on ``pclk``. Settings are held in ``pclk`` and are sent to the core as one bundle when the detector is
enabled. Reserved bits read 0 and ignore writes. Release 1.1 adds the CARRIER register and changes the ID, and every other
register is as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5249_4D01 in release 1.0, 0x5249_4D02 in release 1.1
   * - 0x004
     - CAPABILITY
     - RO
     - ``7:0`` ``LANES``, ``15:8`` partitions (8), ``23:16`` candidates (8), ``31:24`` 0
   * - 0x008
     - CONTROL
     - RW
     - ``0`` ENABLE, ``1`` PROBE, reset 0
   * - 0x00C
     - STATUS
     - RO
     - ``0`` ENABLED (core), ``1`` BUSY, ``2`` CORE_RESET, ``3`` OVERFLOW, ``4`` CONFLICT, ``15:8`` occasions done in
       the running accumulation (0 from its report, in the buffer or dropped, until the next occasion completes), ``23:16`` IGNORED (saturates at 255)
   * - 0x010
     - CLEAR
     - WO
     - write 1 to clear: ``3`` OVERFLOW, ``4`` CONFLICT, ``16`` IGNORED
   * - 0x014
     - CANDIDATES
     - RW
     - ``3:0`` ``C``, 1 to 8, reset 8
   * - 0x018
     - SCALE
     - RW
     - ``5:0`` ``S``, reset 0
   * - 0x01C
     - OCCASIONS
     - RW
     - ``7:0`` occasions per accumulation, 1 to 255, reset 1
   * - 0x020
     - THRESHOLD
     - RW
     - ``15:0`` ``T``, reset 0x0080 (eight times the mean)
   * - 0x024
     - OCCASION_CYCLES
     - RO
     - ``clk_core`` cycles of the last completed occasion, from its start to its last partial-sum write. It reads 0
       after either reset until an occasion completes.
   * - 0x028
     - CARRIER
     - RW
     - ``7:0`` TAG, reset 0. Release 1.1 only, unmapped in release 1.0.
   * - 0x800 + 8n
     - REPLICA_LO(n)
     - WO
     - replica word ``n`` bits 31:0, held in a staging register which ``preset_n`` leaves undefined
   * - 0x804 + 8n
     - REPLICA_HI(n)
     - WO
     - replica word ``n`` bits 63:32; writes the whole word, with the staged low half, to every partition

An access completes with ``pslverr`` in these cases, and then changes nothing:

* a write to a read-only or unmapped address, or a read of a write-only or unmapped address;
* a write of CANDIDATES with bits 3:0 outside 1 to 8, or of OCCASIONS with bits 7:0 at 0;
* a write of CANDIDATES, SCALE, OCCASIONS, THRESHOLD, CARRIER, REPLICA_LO or REPLICA_HI while the detector is enabled or
  busy;
* a write of CONTROL that sets ENABLE (writes 1 while it reads 0) while the detector is busy (still finishing after a disable), writes ENABLE and PROBE
  both as 1, or changes PROBE while the detector is enabled or busy;
* a write of CONTROL, CLEAR or REPLICA_HI while the core is in reset or not yet confirmed out of it (STATUS.CORE_RESET).

Settings writes are accepted during a core reset, since the detector is then disabled and idle. Writes of CONTROL, CLEAR
and REPLICA_HI cross to ``clk_core`` and back with a request and acknowledge handshake, and ``pready`` stays low until
the acknowledge returns (at most 8 ``pclk`` cycles). If the core enters reset while such an access waits, the access
completes with ``pslverr``. Such an access may already have taken effect if the core took it before the reset (a replica
word may then be written), so software repeats it after the reset (after ``preset_n``, a REPLICA_HI together with its
REPLICA_LO). Other accesses, refused commands included, complete with exactly one wait state. STATUS and OCCASION_CYCLES
read a copy that the core sends to ``pclk`` continuously by the same kind of handshake, so a read is never more than 12
``pclk`` cycles old. While the core is in reset that copy reads CORE_RESET set and every other field 0.

Operation
---------

Writing CONTROL.ENABLE from 0 to 1 commits CANDIDATES, SCALE, OCCASIONS, THRESHOLD and CARRIER to the core. The detector
is then enabled. The first window-start flag accepted while it is enabled and idle starts an accumulation of OCCASIONS
windows. Each window of 767 samples (``W`` to ``W + 766``) is processed in one occasion, which starts a fixed number of
cycles after the window's last sample is accepted. After the last occasion the top merges the eight partitions' results and sends the
report. The detector is busy from the accepted flag until the report is in the report buffer (or dropped).

A window-start flag is accepted only when no window is collecting samples or waiting for its occasion, and only while the
detector is enabled or a running accumulation still needs windows. A window collects from its flag through its last sample.
It waits for its occasion only while the partitions are still busy with an earlier occasion or readout, which cannot happen
at eight or sixteen lanes (see the specification, section Fixed latencies). So windows may follow back to back: a flag on
the sample right after a window's last sample starts the next window. Every other flag is counted in STATUS.IGNORED and the
sample is stored as usual.

Writing ENABLE to 0 disables the detector. A running accumulation still takes its remaining windows, runs its occasions
and reports, and the detector becomes idle after that. Enabling again before it is idle is refused with ``pslverr``.
Until those windows arrive it stays busy; only a reset ends the accumulation sooner.

Every report carries in beat 0 the TAG that was committed by the enable that started its accumulation. A new TAG therefore
takes effect only after a disable, a write of CARRIER while the detector is idle, and a new enable. For example, with
CARRIER at 0x5A when the detector is enabled, every report reads 0x5A in bits 23:16, even one that is still waiting for
the consumer after software has committed another TAG.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - From and to
   * - crossbar read
     - 8
     - requester's request register to its read-data register, every requester-bank pair
   * - OCCASION_CYCLES
     - 65,536 ``C`` / ``LANES`` + holds + fill
     - occasion start to its last partial-sum write (32,768 plus under 1,000 at ``C`` = 8 and sixteen lanes)
   * - ``REPORT_LATENCY``
     - fixed
     - last sample of the last window accepted to the first report beat valid
   * - ``PROBE_LATENCY``
     - fixed
     - probe beat accepted to the first response beat valid

Both count clock edges from the edge that accepts the beat to the edge that registers the first output beat valid. Their values are in the Hinsdale-RIM
specification, section Fixed latencies (at sixteen lanes, ``REPORT_LATENCY`` = 4,100 ``C`` + 97 and ``PROBE_LATENCY`` =
28).

Resets
------

Both resets are asynchronous inputs, synchronized inside to the clocks that they reset, so both clocks must run while a
reset is asserted. Each must stay low for at least 48 ns (four ``pclk`` periods and eight ``clk_core`` periods), which lets
every synchronizer and handshake see it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Resets the core and the eight partitions: the detector is disabled, any accumulation, window, probe and report is
       abandoned (``m_axis_tvalid`` falls, the report buffer empties), the ring index, sticky bits, IGNORED and the report
       sequence number return to 0. Ring, replica and partial-sum memories keep their contents. On the ``pclk`` side
       CONTROL.ENABLE and CONTROL.PROBE clear and STATUS.CORE_RESET is set, from at most six ``pclk`` cycles after the
       reset falls, until the core is confirmed running again.
       Settings keep their values.
   * - ``preset_n``
     - Resets the registers to their reset values and also resets the core as ``rst_core_n`` does, so the core never runs
       on with settings that the registers no longer show.

CARRIER is a setting like the others. It keeps its value through ``rst_core_n`` and returns to 0 with ``preset_n``. The
TAG committed in the core returns to 0 after either reset, but no report can be made with it, because after either reset
the detector stays disabled and any report left in the core is abandoned. The first report after a reset thus carries
the TAG of the next enable: the value that CARRIER kept after a core reset, or 0 after a register reset unless software
writes CARRIER again first.

The logic behind a port is in reset from the synchronized reset on. ``s_axis_tready`` and ``m_axis_tvalid`` are low from
the fifth ``clk_core`` edge after either reset falls until the core leaves reset, and no transfer is taken while the
core is in reset. ``apb_pready`` is low from the fourth ``pclk`` edge after ``preset_n`` falls until at least three
``pclk`` cycles after it rises, so an access waits. An access that needs the core and starts within two ``pclk`` cycles
after either reset rises completes with ``pslverr``, because the core is not yet confirmed. The core is confirmed, and
STATUS.CORE_RESET clears, at most nine ``pclk`` cycles after the later reset rises. After either reset the detector
stays disabled until software enables it again, which resends the settings.

Partition ports
---------------

``rim_corr`` has one clock, ``clk_core``, and a synchronous active-low reset ``rst_n`` that the top drives from a register.
Every input goes straight into a port register and every output comes straight from one. Edge numbers below count rising
edges of ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``part_id``
     - in
     - 3
     - partition index, tied at the top
   * - ``xrq_valid``, ``xrq_bank``, ``xrq_addr``
     - out
     - 1, 3, 8
     - read request to the crossbar
   * - ``xrd_valid``, ``xrd_data``
     - in
     - 1, 96
     - read data, 8 edges after the request
   * - ``xbq_valid``, ``xbq_addr``
     - in
     - 1, 8
     - bank read request from the crossbar
   * - ``xbd_valid``, ``xbd_data``
     - out
     - 1, 96
     - bank read data, 2 edges after ``xbq_`` is sampled
   * - ``ld_valid``, ``ld_kind``, ``ld_bank``, ``ld_addr``, ``ld_data``
     - in
     - 1, 2, 3, 8, 96
     - load bus, broadcast to all partitions
   * - ``seq_start``, ``seq_first``, ``seq_last``, ``seq_base``
     - in
     - 1, 1, 1, 11
     - occasion start pulse, first and last occasion of the accumulation, window start ``W``
   * - ``seq_hold``
     - in
     - 1
     - write slot: no read request in the next cycle
   * - ``seq_readout``
     - in
     - 1
     - start of the result readout
   * - ``cfg_candidates``, ``cfg_shift``
     - in
     - 4, 6
     - ``C`` and ``S``, stable from before ``seq_start`` to ``pk_done``
   * - ``pk_valid``, ``pk_data``
     - out
     - 1, 32
     - result and probe words
   * - ``pk_done``
     - out
     - 1
     - one-cycle pulse after the occasion's last partial-sum write
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``CORR_SCAN_CHAINS``, ``CORR_SCAN_CHAINS``
     - scan

**Crossbar read.** A request registered in ``xrq_`` at edge 0 is taken by the top at edge 1, switched at edge 2 and
registered in the bank partition's ``xbq_`` port register at edge 3. The bank is read at edge 4 and the word registered in
``xbd_`` at edge 5, taken by the top at edge 6, switched at edge 7 and registered in the requester's ``xrd_`` port register
at edge 8. ``xbd_valid`` is high exactly when a read was made.

**Load bus.** ``ld_kind`` 0 is a sample for bank ``ld_bank`` at ``ld_addr``: the partition whose ``part_id`` equals
``ld_bank`` holds it in its pending register and writes it to the bank in the first cycle in which no bank read is made.
A sample to a full pending register replaces the held one, which the top never allows. Kind 1 writes ``ld_data[63:0]`` to
replica word ``ld_addr`` in every partition, and is ignored during an occasion. Kind 2 is a probe: every partition whose bit
is set in ``ld_data[7:0]`` registers a read request of bank ``ld_bank`` at ``ld_addr`` at the next edge.

**Occasion.** ``seq_start`` sampled at an edge starts the partition's fixed schedule for window ``seq_base``. A
``seq_hold`` sampled at edge ``e`` means that no request is registered at edge ``e+1`` and the schedule resumes one cycle
later. The top asserts it once every 1,024 cycles of an occasion, which makes the write slots. ``pk_done`` pulses once per
occasion.

**Readout.** ``seq_readout`` sampled at edge ``r`` makes the partition send 24 words with ``pk_valid`` high after edges
``r+2`` to ``r+25``: for each candidate ``k`` = 0 to 7 the peak, then ``{sum[37:32], 17'b0, delay[8:0]}``, then
``sum[31:0]``, where the peak, delay (0 to 511, including ``64 * part_id``) and the 38-bit sum are over this partition's 64
delays of the last occasion's partial sums. Candidates at or above ``C`` read as 0. A readout with no last occasion since
the partition's reset sends words of no defined value, because the reset loads the search registers.

**Probe echo.** A partition that registered a probe request at edge ``e0`` sends four words with ``pk_valid`` high after
edges ``e0+16`` to ``e0+19``: ``{got, 23'b0, latency[7:0]}``, then the word's bits 31:0, 63:32 and 95:64. ``latency`` is the
number of edges from ``e0`` to the edge that registered ``xrd_valid`` high, watched for 15 edges. ``got`` is 1 when it was
seen; otherwise ``latency`` and the word are 0.

**Result port.** ``pk_data`` changes only at an edge that registers ``pk_valid`` high, and keeps its word while
``pk_valid`` is low, with one exception for a reset. At every edge that follows an edge which sampled ``rst_n`` low,
``pk_data`` may take any value, because the reset opens the gate of its register. It then keeps the value left by the
edge that samples ``rst_n`` high until the next word. For example, with ``rst_n`` sampled low at edges 100 to 109,
``pk_data`` may change at edges 101 to 110 and holds from edge 110 on. The top reads ``pk_data`` only with ``pk_valid``,
so nothing may rely on its value between a reset and the first word after it.
