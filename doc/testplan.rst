Hinsdale-RIM test plan
======================

Two testbenches check the design against the Hinsdale-RIM interface and the reference model. The top-level testbench
drives the whole block, and the partition testbench drives one correlator partition at its ports in place of the top.

Top-level testbench
-------------------

The testbench ``tb/rim_tb.sv`` drives one ``rim_top`` (instance ``dut``) at its ports and checks every output against the
Hinsdale-RIM interface and against reports computed by the reference model. It is written from the interface alone and
never looks inside the design. Each run ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the reason, the
``clk_core`` edge and the time, and stops.

How the bench is built
~~~~~~~~~~~~~~~~~~~~~~

The file holds three parts. The interface ``rim_tb_bus`` carries the port signals, both clocks and every monitor that
watches the design on a rising edge: edge counters, reset tracking, the output checks, a shadow of the ring filled from
each accepted sample, and the report-stream monitor. The class ``rim_tb_bench`` holds the procedures (APB master, stream
driver, case feeding and the runs). They drive inputs on falling edges only and take every time stamp from the
monitors, so no procedure races the design at a rising edge. The module ``rim_tb`` connects the two to ``dut`` and reads
the case files. The procedures sit in a class because Verilator inlines every task called from a module into one
function, which made the bench take half an hour to compile. As class methods it compiles in seconds.

Expected reports come from the case folders in ``tests/cases`` (see ``model/README.rst``). The bench changes only the
report sequence number and the window start ``W`` of beat 0, because a case may be fed from a ring position other than 0
and several times in one run. It also recomputes each detect bit from the peak, sum and ``T`` of the case, so a case
file that disagrees with the threshold rule fails as well.

Window flags are offered where the case puts them, so in a case without a gap the next window's flag falls on the
sample right after the previous window's last sample. The bench feeds samples far faster than 3.84 Msps. At sixteen
lanes the write slots still keep a window from completing during the occasion before it, but at four lanes it could,
and it would then wait for that occasion and its report would come late. The bench therefore holds back the last
sample of a later window of an accumulation until STATUS shows the occasion before it done.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, one of the table below (default ``workload``)
   * - ``+period_ns=P``
     - ``clk_core`` period, default 0.941. The sign-off adds it last.
   * - ``+pclk_phase_ns=P``
     - delay of the first ``pclk`` edge, default 3.7, which moves ``pclk`` against ``clk_core``
   * - ``+seed=N``
     - seed of the bench's own random numbers (samples, probe fields, random resets)
   * - ``+iterations=N``
     - random resets in ``reset_random``, default 4
   * - ``+max_errors=N``
     - failures printed before the run stops, default 1

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Once a reset has been held for eight ``clk_core`` edges, ``s_axis_tready`` and ``m_axis_tvalid`` are never unknown,
  and they stay low for as long as either reset is held. The same holds for ``apb_pready`` and ``apb_pslverr`` on
  ``pclk`` (R5 in a four-state simulator).
* Every APB access checks ``apb_pready`` and ``apb_pslverr`` and, for reads, the data against the register table. A
  write of CONTROL, CLEAR or REPLICA_HI may wait at most 8 ``pclk`` cycles. Every other access must complete with
  exactly one wait state, except within eight ``pclk`` cycles of a register reset, where it may wait longer. While
  ``preset_n`` is low, and for two cycles after it rises, no access may complete. Every STATUS read checks that the
  reserved bits are 0 and that every other field is 0 while CORE_RESET is set.
* Report beats follow each other in consecutive cycles, ``m_axis_tlast`` marks the last one, and a beat that the
  consumer stalls holds its data until it is taken. ``m_axis_tvalid`` falls before the beat is taken only at a reset.
* Every report received with ``m_axis_tready`` held high comes exactly ``REPORT_LATENCY`` after the last sample of its
  last window, and OCCASION_CYCLES then reads exactly its value in the Hinsdale-RIM specification, section Fixed
  latencies. The bench reads it thirteen ``pclk`` cycles after the report, because the copy on ``pclk`` may be twelve
  cycles old.
* After the start-up reset and after every later reset, once the core is confirmed, STATUS and OCCASION_CYCLES read 0,
  as the register table gives for the time before the first occasion completes. Every occasion takes 4,100 ``C`` + 55
  cycles, an odd number, so these reads are the only ones that see bit 0 of the register at 0. The resets run reads
  them after a register reset and after both resets, each of which follows completed occasions.
* Every probe response is one packet of two beats for each requester, with ``m_axis_tlast`` on the second. Unless the
  consumer stalls it, the first beat comes exactly ``PROBE_LATENCY`` after the probe beat.
* At the end of a run no ``m_axis`` beat is left that the run did not expect.
* A watchdog ends a hung run. It allows about twice the longest run, scaled by 16 / ``LANES``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 9 45 12 18

   * - Run
     - Case
     - What it checks
     - Covers
     - Figures
   * - ``workload``
     - workload
     - All eight candidates, two occasions. Samples keep arriving through both occasions (the second window during the
       first occasion, extra samples during the second). The report matches the model. OCCASION_CYCLES lies in 32 C 256
       8 / ``LANES`` plus under 1,000, and CAPABILITY reads ``LANES``, 8 and 8. The report comes after 32,897 cycles.
     - R1
     - ``lanes``, ``occasion_cycles``, ``report_latency_cycles``
   * - ``probe``
     - none
     - The ring is filled with 2,048 random samples, offered without a break and taken exactly every second cycle,
       because no occasion or probe is running. One probe for each of the 64 requester-bank pairs checks the word
       against the shadow of the ring, the latency field (8) and the response time (``PROBE_LATENCY``). A sample offered
       behind a probe is taken only after the whole response has left, with the consumer stalling it. After the 64
       pairs, requester 0 alone reads bank 7, which every other requester read last, and STATUS.CONFLICT must stay
       clear. Two and eight requesters on one bank: the lowest gets the word, the others get zeros, STATUS.CONFLICT is
       set and CLEAR clears it. Probes with CONTROL.PROBE clear or the detector enabled are dropped and counted in
       IGNORED.
     - R7, R10
     - ``xbar_latency_min_cycles``, ``xbar_latency_max_cycles``, ``xbar_pairs``
   * - ``ring``
     - basic
     - The case runs twice, first with no samples during the occasion, then with one sample offered every cycle from the
       window's end to the report. The report, its latency and OCCASION_CYCLES are the same both times. Inside the
       occasion between one and eight samples are taken per write slot. Every sample taken is then read back by a probe.
       Between the two runs a REPLICA_LO write while enabled is refused, and one replica word is rewritten from its high
       half alone, so the second report also shows that the staged low half kept its value.
     - R1
     -
   * - ``lockout``
     - backtoback
     - A flag while disabled and idle is counted and CLEAR clears IGNORED. Mid-accumulation, writes of both replica
       halves, each setting, and ENABLE with PROBE complete with ``pslverr`` and change nothing. The four windows follow
       back to back, so each later flag falls on the sample right after the previous window and must start the next
       window, as the interface's rule for back-to-back windows says. After the first occasion the detector is
       disabled. The other three windows are still taken and the report matches the model. Enabling before idle, PROBE
       changes and writes while busy are refused. A flag inside the second window and a flag right after the last
       window (disabled, no window needed) are ignored, counted, and leave the report unchanged.
     - R3, R6, S1
     -
   * - ``overflow``
     - single
     - Two reports complete while ``m_axis_tready`` is low. The first is delivered intact, the second is dropped,
       OVERFLOW is set, and the next report carries sequence number 2. CLEAR clears OVERFLOW.
     - R6
     -
   * - ``saturate``
     - saturate
     - Every partial sum saturated. The case itself must give peak 2^32 - 1 and sum 512 (2^32 - 1) for each candidate.
       The report is checked at the case's ``T`` (16, no detection) and again at ``T`` = 15 (detection), which are the
       two sides of the threshold's edge.
     - S4
     -
   * - ``registers``
     - none
     - ID (also at byte offsets 1 to 3), CAPABILITY and every reset value. Writes to read-only and unmapped addresses and
       reads of write-only ones are refused. The ranges and reserved bits of every setting and of CONTROL. Settings,
       both replica halves and PROBE are locked while enabled. IGNORED saturates at 255. With the core held in reset,
       CONTROL, CLEAR and REPLICA_HI are refused, settings are accepted and kept, STATUS reads CORE_RESET alone and
       OCCASION_CYCLES reads 0. OCCASION_CYCLES also reads 0 after start-up and after the core reset, before any
       occasion.
     - R3, R4
     -
   * - ``resets``
     - single
     - First three core resets of 48 ns, each followed by STATUS reads back to back from the first, second or third
       ``pclk`` cycle after the release. A read shows the confirmation one ``pclk`` edge after it, so the read that
       first shows CORE_RESET clear must have raised ``pready`` at least 62 ns after the release (the confirmation comes
       no earlier than 52 ns, Hinsdale-RIM specification, section Resets). Then a core reset of 48 ns in the middle of
       an occasion, a register reset of 48 ns between two occasions of an accumulation, and both resets together with a
       report waiting and the next occasion running. After each, an access started in the first ``pclk`` cycle (or
       during the register reset) is refused, CONTROL reads 0, settings keep their values after a core reset and return
       to reset values after a register reset, the waiting report is gone, and the next accumulation gives the model's
       report with sequence number 0 from ring index 0. STATUS must show CORE_RESET for a core reset of minimum length.
     - R4, R5, S3
     -
   * - ``reset_sweep``
     - single
     - A core reset of 48 ns at every ``clk_core`` cycle of a replica write, from its setup phase to past its end. Each
       write completes within 8 cycles, with ``pslverr`` for the early offsets and without it for the late ones, with one
       change between them. A register reset at every ``pclk`` cycle of a replica write, and a core reset at every
       ``pclk`` cycle of an enable. After each reset the core is confirmed, CONTROL reads 0 and STATUS 0, and at the end
       an accumulation matches the model.
     - R4
     -
   * - ``reset_random``
     - single
     - Four resets of random kind (core, register or both), time and length (48 to 120 ns) in random traffic of samples,
       flags and a randomly stalled consumer. After each, an enable in the first ``pclk`` cycle is refused, registers and
       STATUS read their reset values and no report leaves. At the end an accumulation matches the model. The sign-off
       runs it with ``+seed=1 +pclk_phase_ns=8.35``.
     - R4, R5
     -

Choices the interface leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The fixed latencies are given at sixteen lanes only. Built for another ``LANES``, the bench skips the exact checks of
  ``REPORT_LATENCY`` and OCCASION_CYCLES and keeps the looser ones of the workload run.
* When a core reset meets a replica write that the core has already taken, the write may end with ``pslverr`` and still
  have changed the word. The sweep checks the outcome and the handshake, not the word.

Partition testbench
-------------------

The testbench ``tb/rim_corr_tb.sv`` drives one ``rim_corr`` (instance ``dut``) and plays the top around it: the crossbar
with its own requests and the other partitions' reads of its bank, the load bus and the sequencer with its write slots.
It checks every output at every tick against the Hinsdale-RIM interface, section Partition ports, and the readout
words against the case's ``partitions.hex``. Inputs change on falling edges. The bench keeps a shadow of all eight
banks, and it checks a read of its own bank only when the word's sample has had three ticks in the pending register and
a free bank cycle since, so it never counts on a faster pending register than the interface promises.

Every run takes the same steps: a reset of ten ticks, the 256 replica words (with junk above bit 63), the first window,
six probes while idle, the occasions and readout of every accumulation, and six probes at the end. During the first
occasion a replica word with a wrong value is sent, which the partition must ignore. The sign-off builds the bench at
sixteen lanes, and ``tests/run_corr_tb.sh`` builds it at four, eight and sixteen and starts it from random values.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* ``xbd_valid`` is high exactly three ticks after a bank request, and ``xbd_data`` matches the shadow.
* No request is registered in the cycle after ``seq_hold``. During an occasion every request reads one of the 319
  samples that the partition's 64 delays need, and outside one only the expected probe requests come.
* A probe's four echo words come 16 to 19 edges after its request, with the latency and word, or zeros for a word that
  the crossbar dropped. ``pk_valid`` is high only when a word is due.
* ``pk_data`` keeps its word while ``pk_valid`` is low, at every edge from the first reset on except those that follow
  an edge which sampled ``rst_n`` low (Hinsdale-RIM interface, section Partition ports, result port). So the check
  also covers the edges right after a reset is released, where the value left by the reset must hold.
* ``pk_done`` comes once for every occasion. The occasion takes at least its 65,536 ``C`` / ``LANES`` MAC cycles plus
  the holds inside them, and fewer than 1,000 cycles more.
* The readout's 24 words match the case. A watchdog ends a hung run.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Meaning
   * - ``+case=NAME``
     - case folder in ``tests/cases``
   * - ``+part=N``
     - partition number, which also picks the own bank
   * - ``+hold_phase=N``
     - tick within each 1,024 at which ``seq_hold`` is raised, default 700
   * - ``+reset_tick=N``
     - reset the partition ``N`` ticks into the first occasion (above 300, after the ignored replica write); 0, the
       default, for none
   * - ``+reset_ticks=N``
     - length of that reset, default 10

Runs
~~~~

The sign-off runs the first six rows (``designs/rim_corr.json``), and the script runs them at eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it adds
   * - ``+case=basic +part=0``
     - two candidates, one occasion
   * - ``+case=multi +part=3``
     - three occasions that add up, with noise
   * - ``+case=saturate +part=7``
     - every partial sum saturated, two candidates
   * - ``+case=workload +part=6``
     - eight candidates, two occasions
   * - ``+case=saturate_all +part=2``
     - every partial sum of all eight candidates saturated, and in the second occasion saturated by the addition, so
       the search's sum of every candidate carries into bit 35 and beyond
   * - ``+case=multi +part=5 +reset_tick=1310``
     - a reset in mid-traffic: ten ticks of reset 1,310 ticks into the first occasion, while the lanes stream, the
       magnitude unit and the partial-sum update work on the fifth pass and a sample is on its way to the bank. The
       inputs are held at rest as the top holds them, and ``xrq_valid``, ``xbd_valid``, ``pk_valid`` and ``pk_done``
       must be low from the second edge of the reset on. The accumulation then runs again from its first window, which
       is still in the ring, and its readout must match the model. This shows that the ring and the replica store keep
       their contents and that the first occasion adds to zero over the partial sums that the aborted one left. A
       sample that was still pending is sent again, because the reset may drop it.
   * - 4 lanes: ``fourlane`` parts 1, 2 and 4 (holds at ticks 700, 3 and 1,023), ``saturate`` part 5, ``twoacc`` part
       3, and ``fourlane`` part 6 with a reset at tick 2,000
     - the schedule without head words, holds at the edges of the slot period, two accumulations
   * - 16 lanes: ``sixteenlane`` parts 0, 5 and 7 (holds at 700, 700 and 17), ``fourlane`` part 2, ``twoacc`` part 6,
       and ``twoacc`` part 4 with a reset at tick 1,310
     - peaks at delays 0 and 448 and across partitions, two accumulations after a reset

Release 1.1
-----------

The benches of release 1.1 are those above with one patch (``eco/bench.patch``), which ``make eco-source`` applies with
the RTL patch to a copy of the tree under ``build/eco/src``. The sign-off of release 1.1 runs the top-level bench there
with the same ten runs. The bench reads its cases from the tree that holds its own source file, so the copy's bench reads
the copy's cases although the simulator starts in the project's root.

The reference model puts the case's TAG into bits 23:16 of every header beat, and every case has a TAG of its own, none
of them 0 (0xFF in ``saturate``, 0x01 in ``fourlane``). ``settings.hex`` holds it as a fifth line, so the partition
bench reads five lines as well and ignores the last. The top-level bench writes CARRIER with the other settings of a
case and checks beat 0 whole, so bits 23:16 must carry the TAG and bits 15:11 must read 0 in every report. A run that
commits another TAG on purpose replaces bits 23:16 of the expected header with it. ID must read 0x5249_4D02. The
model's own test adds a hand-computed header with TAG 0xA5, and one with every field at its largest value, where TAG
must not reach bits 15:11 or the sequence number.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks added in release 1.1
   * - ``registers``
     - CARRIER reads 0 after start-up, keeps bits 7:0 of a write of all ones, and is refused with ``pslverr`` and keeps
       its value while the detector is enabled. Written during a core reset, it keeps the value after the release.
       Address 0x028 leaves the list of unmapped addresses, and 0x030 joins it.
   * - ``ring``
     - With the detector enabled after the first report, a write of CARRIER is refused and the value stays. The
       detector is then disabled, CARRIER is written with the inverse of the case's TAG and the detector enabled
       again, and the second report must carry the new TAG.
   * - ``lockout``
     - CARRIER writes are refused while the detector is enabled and busy, and again while it is disabled and still
       busy. CARRIER keeps its value, and the report carries the case's TAG.
   * - ``overflow``
     - After the second report is dropped, the detector is disabled, CARRIER is written with 0x3C and the detector
       enabled, while the first report still waits for the consumer. That report must keep the case's TAG, and the
       report after the overflow must carry 0x3C.
   * - ``resets``
     - CARRIER keeps the case's TAG through the core reset in mid-occasion, and the next report carries it. After the
       register reset CARRIER reads 0, and the next accumulation is enabled without writing it, so its report must
       carry TAG 0. CARRIER is written again before both resets, and reads 0 after them.
   * - ``reset_sweep``, ``reset_random``
     - Every check of the register defaults after a register reset includes CARRIER at 0.

Three weaknesses of these checks are known. The sign-off draws the same mutants from the patched RTL as from release
1.0's, and none of them falls in the tag's logic, so the mutant figures of release 1.1 say nothing about it. Of five
faults put into the tag's path by hand, four fail the bench (CARRIER without its reset, CARRIER never refused, the tag
never committed, one bit of ``tag_east`` stuck at 0), and one passes: the header built from ``tag_east`` in place of
``buffer_tag``. The two differ only when a commit lands in the one cycle between a report's move into the buffer and
its header's load into the output register, which no run times. The committed TAG's own reset to 0 cannot be seen at
the ports, because no report can be made between a reset and the next commit, so a fault there is not caught either.

Release 1.2
-----------

Release 1.2 changes no function. Its benches, model and cases are release 1.1's, and the sign-off runs them on both
levels' final netlists with the spare cells (gatesim) and proves each netlist equal to its synthesized one (equiv),
which the spares cannot change because no functional net reaches them.

The spare flops and spare clock gates sit outside the scan chains, with every input tied to their cluster's tie cells
and their outputs open. They have no function, so no pattern needs to reach them, and a fault inside a spare cannot
change the block's behaviour until a fix connects it. Every functional flop stays in its chain: the spare stages add no
functional flop and touch no scan net, and the scan shift simulation of release 1.2 flushes every chain on the netlists
with spares (the partition's 12 chains, and all 110 block chains with 48,571 flops). Full scan of the functional flops
therefore stands. A fix that uses a spare flop puts it into a chain of its own clock in that fix's own ECO, and its
chain list replaces the released one, as the trial change on a copy of release 1.2 shows (see the Hinsdale-RIM
specification, section Release 1.2).

The spare check (``make check-spares-corr``, ``make check-spares-top``) reads each level's final DEF and fails unless
every cluster holds its 25 cells, every spare input is on its cluster's tie net, no spare output is loaded, the level has
at least its planned count of clusters and every placed standard cell lies within 30 um (partition) or 40 um (top) of a
spare. At the top it also needs a cluster within 40 um of the centroids of ``u_regs`` and ``u_report``. Its fault run
(``make check-spares-fault``) removes the cluster that serves the most cells, moves one spare input onto a functional
net and removes a tie cell, and each copy must fail.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, changes no RTL, bench, model or case. ``make GRADE=1200 grade-source`` copies release
1.1's patched RTL, benches, model and cases to ``build/g1200/src`` and lays the grade's own files (``rtl_1200/``) over
them; that folder holds none, so the grade's RTL is release 1.1's file for file and no equivalence proof between the
two is needed. The sign-off runs the locked benches unchanged on the grade's RTL and on both netlists of each level
(bench, gatesim), with every fixed latency checked by the benches as before: the crossbar read takes 8 cycles for all
64 pairs, the probe echo 28 cycles, and a report of eight candidates 32,897 cycles (g1200-top-s1). Its mutant draw,
coverage and equivalence checks run on the grade's netlists as on release 1.1's, and CI holds both of the grade's
configurations to their locked limits and sources (lock and design checks).

The scan shift simulation flushes all 12 partition chains and all 110 block chains of the grade (48,571 flops), with the
spare flops outside them. Its fault run now damages a clock gate that clocks something: on the grade's top the gate
that it took first was a spare, whose damaged copy shifted correctly. The grade's own checks add two. The spare reach
is measured to the nearest cluster's logic cells (``make GRADE=1200 CORR_VIEW=routed check-spares-corr-grade
check-spares-top-grade``), and its fault run also moves every logic spare onto one cluster and leaves the tie cells in
place, which the reach to any spare cell would pass. The views that must equal release 1.0's (``make GRADE=1200
CORR_VIEW=routed check-same-views``) are compared with release 1.0's sums, and its fault run changes one byte in a copy
of each.

Release 2.1
-----------

Release 2.1 changes the RTL of the lanes, the partition's port registers, the SRAM wrappers, the crossbar and the merge
(``rtl_1200lp/``, laid over release 2.0's sources by ``make GRADE=1200lp grade-source``). The locked benches run
unchanged on its RTL and on both netlists of each level, with every fixed latency as before (g1200lp-corr-s1,
g1200lp-top-s1), and the sign-off's mutant draw, coverage and equivalence checks run on it as on every release. CI runs
the partition testbench at 4, 8 and 16 lanes on the release's RTL.

Each change is checked against release 2.0's unit from reset by an SBY job of ``tests/equiv/proofs.toml`` (``make
mutant-proofs``), and each job has a fault run on a damaged copy that must end in a counterexample (``make
mutant-proofs-fault``), both in CI:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Proof
     - Claim
     - Fault run
   * - ``release_ports``
     - every port register equal after reset; the load word whenever ``load_valid``; the read word whenever
       ``read_valid`` or in reset
     - read word not loaded in reset; load word one cycle late
   * - ``release_xbar``
     - every crossbar output equal after reset, and each read word equal whenever a partition's port register takes
       it (valid, or the partition in reset a cycle after the crossbar)
     - read words not loaded in reset
   * - ``release_merge``
     - every stage that a result reads ran for its whole depth before; stage B takes only words that stage A loaded
     - stages stopped before the last step
   * - ``chip_range``
     - no chip on the replica path has -16 as its conjugate Q after a 12-cycle reset, for any replica word
     - conjugate formed with a stuck sign; a claim that every chip is zero
   * - ``product_width``
     - a 12-bit sample times a chip part other than -16 is the same in 16 and 17 bits
     - -16 allowed
   * - ``release_lane``
     - the lane's sums and holding pair equal release 2.0's for any sequence of enables after reset, given
       ``product_width``
     - real term with the wrong sign
   * - ``release_lane_gate``
     - the gate ahead of the lanes is open whenever a lane's gate is, in any state
     - the holding chain's shift left out
   * - ``release_report``
     - every output of two copies of the report equal after reset, ``m_axis_tdata`` while ``m_axis_tvalid`` is high,
       when the copies see the merge's words alike only with their valid flags outside reset; no result during a
       probe frame is assumed, and asserted in the top-level bench (below)
     - results taken after candidate 6; a probe response taken after three echo words

Proofs that hold SRAMs read them through a free model (``tests/equiv/sram_free.sv`` and its 128-bit twin) whose read
word is marked free in every step. The SystemVerilog reader keeps the mark but ties the word to an undefined constant,
which later passes may fold, so ``prove.py`` cuts every marked wire loose and drives it with a free value; the fault
run ``fault_chip_range_word_zero`` claims that the replica path carries only zeros and must fail. Until this was found,
the marked words reached the prover as undefined constants. Every proof and fault run gave the same verdict again once
they were free, so no earlier result changed.

What ``release_report`` assumes of the merge's words, no result while a probe frame is open and echo words only in
one, is not proved at the top. ``tests/assertions/report_probe_check.sv`` asserts both in the report, bound in, and
``make report-probe-check`` runs the release's top-level bench with it in every run that the design description
lists (ten). It passes only if every run passes with no miss and one run shows both probe frames and results; the
``ring`` run does, with 2,875 cycles of probe frames and 16 results. ``make report-probe-check-fault`` watches the frame
inverted and must fail. This is a check in simulation, not a proof.

The SRAM clock gate is checked by ``tests/equiv/sram_gate.sh``: release 2.0's and 2.1's wrappers of both SRAM sizes on
200,000 cycles of random accesses, with the read word compared in every cycle; its fault run opens the gate on writes
only and must fail. This is a simulation, not a proof. The report's staging registers load in reset while the merge's
words may be stale, and ``release_report`` proves by induction that no such value reaches a valid output. Its fault
runs compare the outputs alone, so that each counterexample is a difference at a port (a slot flag in the header or in
a probe beat). While ``m_axis_tvalid`` is low after a reset, ``m_axis_tdata`` is not compared, as it holds the slot
flags from the reset until the first report or response.

The sign-off's mutant draw on release 2.1 (g1200lp-corr-s1, g1200lp-top-s1) catches 26 of 30 and 17 of 20 in the
partition and 26 of 30 and 19 of 20 at the top, above the bars. Seven survivors fall in a changed unit. Top 8, top 14
and partition 32 are proved equal to release 2.1's RTL, partition 93 and 109 are proved equal wherever the holding
chain is read outside reset, and partition 5 and 29 break a clock and scan rule, which ``make clock-rules`` checks
(section Clock and scan rules). The sign-off's draw does not run that check, so its figures stay as given:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mutant
     - Change
     - Why the benches pass
   * - top 8
     - ``pass_end`` left out of the lane gate's enable
     - a pass ends while its occasion runs, and the occasion term opens the gate too; proved by
       ``lane_gate_pass_end_lp``
   * - top 14
     - a lane's product gate always open
     - as release 2.0's mutant 12, proved on release 2.1's lane by ``lane_product_open_lp``
   * - partition 29
     - the partial-sum store's clock gate clocked on the falling edge
     - the store then works half a cycle early, which a simulation without delays cannot tell from the right edge;
       caught by the clock rule (fault run ``clock_store_gate_inverted``)
   * - partition 5
     - a lane gate's test enable inverted
     - the holding pair also shifts whenever the lane clock runs, which moves only zeros once a pass has left the chain
       (as release 2.0's mutant 5), and stands still in shift, which the benches do not run; caught by the shift
       rule (fault run ``shift_hold_gate_inverted``)
   * - partition 32
     - the reset term left out of a lane's accumulate gate
     - the first word of a pass replaces what a reset leaves in the sums, as for release 2.0's mutant 31; proved by
       ``lane_accumulate_reset_lp``
   * - partition 93, 109
     - the reset term left out of a lane's holding-pair gate
     - a pass end loads every pair before the magnitude unit shifts the chain; proved by ``lane_hold_reset_lp``. In
       reset the pair stands still while the magnitude unit takes the chain's word, so what a reset leaves in
       ``pk_data`` and in a readout with no last occasion differs, as for release 2.0's 93 and 109

The proofs of the survivors work as those of release 2.0's (section Mutants that no test reaches), with both copies
read from ``rtl_1200lp/`` and the mutant's edit as the draw made it. ``make mutant-proofs`` and ``make
mutant-proofs-fault`` run them with the others:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Proof
     - Claim
     - Fault run
   * - ``lane_gate_pass_end_lp``
     - the lane gate without ``pass_end`` is open whenever a gate inside a lane is, from reset with every functional
       input of the partition free
     - the mutant with passes of 16 chips, so that an occasion can end just before a pass end
   * - ``lane_product_open_lp``
     - the holding pair equal after reset, given ``pass_rule``
     - products loaded only in reset
   * - ``lane_accumulate_reset_lp``
     - as ``lane_product_open_lp``
     - as ``lane_product_open_lp``
   * - ``lane_hold_reset_lp``
     - the holding pair equal once a pass end has loaded it since the last reset, given ``pass_rule``
     - the pair takes the chain in place of the imaginary sum at a pass end
   * - ``lane_product_open_gated_lp``
     - top 14 behind the lane gate: the holding pair equal after reset, given ``pass_rule`` and ``release_lane_gate``
     - a lane gate that need not open for a product

The lane proofs take the lane on the core clock. In the partition, top 14's product register loads whenever the gate
ahead of the lanes is open rather than in every cycle. ``lane_product_open_gated_lp`` gives the mutant's product gate
a free level in place of its enable, high whenever one of the lane's own gates is open, as ``release_lane_gate`` proves
of the lane gate, and free otherwise, and proves the holding pair equal to the design's. The lane's other gates need no
such level, since each of their enables already implies it; the mutants that shut a gate (partition 32, 93 and 109)
are not changed by it either.

The workload between occasions has benches of its own at both levels (``tests/idle``, ``make idle-bench`` with a fault
run each): reset, the workload case's registers and replicas loaded, then 128 samples at the line rate with no
occasion, and checks that none ran. The power by unit and the RTL's gate shares (``make power-units rtl-activity``)
fail on 18 damaged inputs (``make power-units-fault``), and the measures between occasions on theirs (``make
idle-power-fault``).

Release 2.2
~~~~~~~~~~~

Release 2.2 mends two faults of release 2.1, each with a test that fails on the RTL before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - What it checks
     - Before the mend
   * - ``probe`` run of the top-level bench
     - a lone requester on the bank that every other requester read last leaves STATUS.CONFLICT clear
     - fails in releases 1.0 to 2.1 with ``read of 00c: 00000010, expected 00000000 under mask 00000010``
   * - ``release_xbar`` proof
     - release 2.2's crossbar equals release 2.0's but for the conflict flag, which follows the interface's rule (set
       when two or more valid requests meet at one bank in one cycle, and by nothing else)
     - ``fault_release_xbar_idle_conflict``, release 2.2's crossbar with the earlier flag term, gives a counterexample
       on the flag
   * - ``make status-snapshot-check``
     - an assertion bound into the status crossing in all ten runs of the top-level bench: the snapshot changes only at
       an edge that toggles its request or while no request is outstanding, and at least one run meets a core reset with
       a request outstanding (the ``registers``, ``resets``, ``reset_sweep`` and ``reset_random`` runs do)
     - ``make status-snapshot-check-fault`` runs the same bench on the crossing of releases 1.0 to 2.1, and the
       ``resets``, ``reset_sweep`` and ``reset_random`` runs fail

The sign-off's mutant draw on release 2.2's top (g1200lp-top-s6) catches 26 of 30 and 19 of 20, as on release 2.1,
and the partition's is release 2.1's. Top 1, 8, 14 and 91 survive with the reasons and proofs given above and under
Release 2.1. Top 15 survives too: the command crossing takes CONFLICT's clear from the held command whether it was
executed or not, so after one CLEAR of CONFLICT a later conflict shows for one ``clk_core`` cycle only, and the
locked bench's single read after the eight-requester conflict happened to take that cycle. The sticky status bench
kills it:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - What it checks
     - Fault run
   * - ``make sticky-check``
     - ``tests/sticky/sticky_tb.sv`` on release 2.2's RTL: CONFLICT set twice by a probe of two requesters with a
       CLEAR between, then by one of eight, and IGNORED twice by a probe while CONTROL.PROBE is clear, each read eight
       times over four status ages after it is set and after it is cleared (74 STATUS reads)
     - ``make sticky-check-fault`` applies top mutant 15's edit, and every read after the second conflict fails

A request is outstanding, for the assertion, while the request, its ``pclk`` copy and the acknowledge do not all agree.
The assertion reads the design's own registers, so it is a simulation check of the rule in the runs that the bench
makes, not a proof. The crossing check of the sign-off still waives ``u_status.snapshot`` with the reason that the core
holds it until it is acknowledged, which release 2.2's RTL now keeps in reset as well.

Releases 1.0 to 2.0 are left as built and still rebuild from their own sources. With the locked bench their ``probe``
run fails, and so do the coverage and mutant checks of their tops, which need every run to pass first. Each such item
is listed with its reason in ``tb/pending``. Release 2.1 is replaced by release 2.2, whose sources it shared, and no
longer builds from this tree.

Release 2.3
~~~~~~~~~~~

Release 2.3 mends one fault of release 2.2, with a test that fails on the RTL before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - What it checks
     - Before the mend
   * - ``make status-reset-check``
     - ``tests/status_reset/status_reset_tb.sv`` on release 2.3's RTL: 96 resets (about two thirds of ``rst_core_n``,
       the rest of ``preset_n`` or both) at random phases of both clocks and lengths from 48 to 600 ns, with STATUS
       read back to back across each. Before each reset the detector is enabled and one to four probe beats are
       ignored, and every fourth round also completes an occasion, so that OCCASIONS_DONE and OCCASION_CYCLES are
       non-zero. Every STATUS read with CORE_RESET set must read exactly 0x0000_0004, every OCCASION_CYCLES read taken
       while the core is in reset must read 0, and the first STATUS read after the reset must read 0. The run fails
       unless at least 50 reads show CORE_RESET, 5 fall on the ``pclk`` edge where the reset arrives, 3 occasions are
       read before a reset and 5 OCCASION_CYCLES reads fall in a reset.
     - ``make status-reset-check-fault`` puts back release 2.2's read of both registers, and 41 reads fail, all at the
       edge where the reset arrives (STATUS 0x0003_0005, 0x0002_0107 and the like; OCCASION_CYCLES 0x0000_103b)

The bench reads the ``pclk`` side's ``core_ready`` inside the block, to tell which edge took each read's data and
whether the core was then in reset. The ports cannot show this, and the check that CORE_RESET equals that signal at
the edge keeps the bench's model of the edge honest. It is a simulation of the RTL at one seed, not a proof, and it
runs on the RTL only. No reset is shorter than the interface's 48 ns, and none falls while a CONTROL write waits for
its handshake. The sign-off's mutant draws on release 2.3 are release 2.2's: the top's catches 26 of 30 and 19 of 20
(g1200lp-top-s8), with the same survivors (1, 8, 14, 15 and 91, each with its proof, test or reason above), and the
partition's 26 of 30 and 17 of 20 (g1200lp-corr-s6, g1062lp-corr-s1).

Releases 1.0 to 2.2 are withdrawn. The four-state reset check (``make xcheck``) now runs on release 2.3's RTL, and
CI no longer runs the sign-off checks of the withdrawn releases.

Cases
-----

Both benches use cases of the reference model, and every command that makes one is in ``tests/cases/regenerate.sh``.
``backtoback`` and ``single`` were made for the top-level bench and ``saturate_all`` for the partition bench. The table
lists the cases of the top-level runs and of the partition runs in the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Case
     - C
     - Occasions
     - Use
   * - workload
     - 8
     - 2
     - eight candidates at different delays, some below threshold
   * - basic
     - 2
     - 1
     - an occasion long enough to count write slots in the ``ring`` run
   * - saturate
     - 2
     - 1
     - every sample and chip at full scale, ``S`` = 0
   * - backtoback
     - 1
     - 4
     - windows with no gap between them, so each later flag falls right after a window
   * - single
     - 1
     - 1
     - the shortest accumulation, for the reset and overflow runs
   * - multi
     - 3
     - 3
     - three occasions with noise, for the partition's plain and reset runs
   * - saturate_all
     - 8
     - 2
     - ``saturate`` with all eight candidates and a second occasion, so that each candidate's 38-bit sum passes 2^35
       in the partition's search and every partial sum saturates in the addition as well

Fault runs
----------

``tests/run_bench_faults.sh`` shows that the reset checks of both benches, and the tag check of release 1.1, can fail.
It copies the RTL, applies one patch of ``tests/faults`` to the copy, runs the bench on it and passes only if the bench
fails with the expected message. For release 1.1 it lays the patched copy with ``make eco-source``, runs the patched
bench on that copy as it is, which must pass, and then on a second copy with the fault patch applied on top.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Patch
     - Fault
     - Caught by
   * - ``pk_data_after_reset``
     - ``pk_data`` is inverted at the edge after the partition leaves reset
     - partition bench at sixteen lanes, at the release of the first reset: ``pk_data changed ... with pk_valid low``
   * - ``occasion_cycles_kept``
     - OCCASION_CYCLES powers up at 0 but keeps its count through a reset
     - top-level bench, run ``resets``, at the read of OCCASION_CYCLES (address 0x024) after the register reset
       between two occasions, which gives 4,155, the count of the occasion before
   * - ``eco_tag_zero``
     - release 1.1's report header sends 0 in bits 23:16 again, as release 1.0 did
     - release 1.1's top-level bench, run ``ring``, at beat 0 of the first report (``beat 0 is 0101020100000064,
       expected 0101020100a50064``)

Mutants that no test reaches
----------------------------

The sign-off's mutant check draws 50 mutants for each level, and nine survive the benches, six in the partition and
three in the top. Most are reset terms of clock-gate enables in front of datapath registers. The gates are open in
reset so that the registers with a reset of their own behind them (schedule state, settings, handshake state) are
reset. A datapath register has no reset, so an open gate in reset only loads it with whatever its input holds. A
survivor is proved equal to the design where the proof stays small, and the others have their reasons. Every output of
the partition was also traced at every tick with each of the partition's mutants, in the reset run above and in a
workload run reset 5,000 ticks into its first occasion, each once more with a readout started right after the reset.
The traces differ from the design's only where the table says.

Proofs
~~~~~~

A proof in ``tests/equiv`` compares part of the RTL with a copy that carries the mutant's edit (``proofs.toml`` lists
the edits). Both copies start from the same arbitrary state and take a reset of four edges. After that every input is
free, later resets of any length included, and the part's outputs must agree at every edge. The prover is SBY, with
abc pdr or k-induction, both unbounded, and only its PASS counts. For the prover each gated register is written as a
register with the gate's enable. Once identical logic of the two copies is merged, every multiplier is cut to a free
value that both copies share, which can only add behaviours.

A lane reaches the ports only through its holding pair, which loads the sums at a pass end. The sums of a lane mutant
differ after a reset only until the first word of a pass is added, which replaces them. So ``check_lane`` compares the
holding pair of the lane and its mutant behind the taps, every input free, under one rule: after a reset, a pass ends
only once its first word has been summed. ``check_pass_rule`` proves that rule of the requester and taps, given that
the crossbar returns every read of an occasion (Hinsdale-RIM interface, section Partition ports). abc pdr did not
settle the rule within 25 minutes, because of the requester's counters, so the check writes out its strengthening (a
last word in flight has its first word summed or ahead of it) and proves it by k-induction.

The flow's equivalence checker was tried first on the lane, the taps and the requester together, in its mode for two
designs after a reset, and found no relation between the registers within its budget, so the open prover stands in
(see Tools, section Notes).

``make mutant-proofs`` runs the proofs and fails unless each ends in PASS. ``make mutant-proofs-fault`` runs two
deliberate faults, a requester with the first-word and last-word tags swapped and a lane whose products load only in
reset, and passes only if each ends in a counterexample. Each takes under a minute.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Proof or reason
   * - Partition 31: lane accumulate gate not opened by the reset
     - proved
     - ``lane_accumulate_reset``, with ``pass_rule``
   * - Top 12: lane product gate of partition 5 always open
     - proved
     - ``lane_product_open``, with ``pass_rule``
   * - Partition 0: search, candidate 1's gate not opened by the reset
     - open
     - The reset loads every candidate's peak, delay and sum from the entry that the update holds in reset, and the
       mutant keeps candidate 1's old results. The first entry of a candidate in a last occasion replaces them, and the
       top reads results only after a last occasion. Only a readout with no last occasion since the reset shows the
       difference, and the interface leaves those words undefined, so no test can check them. A proof would have to
       mask that readout over the whole partition.
   * - Partition 5: test enable of a lane's holding gate inverted, so the gate is always open
     - caught by the shift rule
     - ``make clock-rules`` fails on it (fault run ``shift_hold_gate_inverted_1_0``): the gate is shut in shift, so
       the chains through the pair would not shift. In a functional run the pair shifts in every cycle. The holding
       chain is empty whenever it does not shift, because 32 shifts follow every pass end and a reset of 32 edges or
       more empties it, as the top's reset of at least 48 ns does. The extra shifts then move zeros. After a shorter
       reset, as in the partition bench, words may stay in the chain, and the difference reaches only what the next
       reset loads (``pk_data`` and the search registers), which the interface leaves undefined. Its functional
       equality is not proved: a proof of the sixteen lanes with the count of shifts tied to the empty end of the
       chain did not finish within fifteen minutes.
   * - Partition 92: magnitude term gate with the reset term inverted, open in every cycle outside reset and shut in
       reset
     - open
     - The update takes the term only at the edge after ``term_valid`` rises, where both hold the term loaded at the
       edge before. In reset the update and the search load from the term, so only what a reset leaves in ``pk_data``
       and in a readout with no last occasion differs, both undefined by the interface.
   * - Partition 93 and 109: holding gate of one lane not opened by the reset (two lanes)
     - open
     - In reset the pair stands still while the lanes below it shift, so they fill with its word, which the magnitude
       unit squares in reset. A pass end loads every pair before the next shift, so again only what a reset leaves in
       ``pk_data`` and in a readout with no last occasion differs.
   * - Top 1: chip gate of partition 0's replica store open outside reset and shut in reset
     - open
     - The chip path shifts in every cycle outside reset and stands still in reset. The lanes load the chip copies in
       reset and in the first eight edges of an occasion with other words, but the first product of an occasion uses
       a chip read in it, and what a reset leaves in the sums is replaced as for the lane mutants. Not proved: the
       harness also needs the rule that ``pk_done`` comes only after the last streamed word has left the taps, whose
       proof takes in the magnitude and update control.
   * - Top 91: output of the sequencer's ``running_last`` inverted
     - open
     - The inverted output also feeds the register's hold path, so between occasion starts the flag toggles in every
       cycle. It is read once, at the occasion's end, OCCASION_CYCLES + 2 edges after the start. OCCASION_CYCLES is
       4,100 ``C`` + 55, an odd number, so the flag then equals the value loaded at the start. The mutant is equal to
       the design as long as every occasion takes an odd number of cycles, which the top-level bench checks exactly
       in every occasion. A proof would need the partitions' schedule inside the top.

Clock and scan rules
--------------------

A mutant that clocks a gate on the inverted clock, or inverts a gate's test enable, can leave every value that the
registers take at the rising edges of a functional run unchanged, so no bench and no proof of equal function sees
it. ``tests/clock_rules/check_clock_rules.py`` reads a release's RTL of both levels as one flat design and checks the
rules of the specification (section Correlator partition, Clock gating and reset): each register, gate and SRAM macro
clocked straight from ``clk_core``, ``pclk`` or a gate's output, every register on the rising edge, every gate in front
of registers with ``scan_en`` itself as its test enable, and no latch in the RTL. ``make clock-rules`` runs it on
releases 1.0, 1.1 (which 1.2 shares), 2.0 and 2.1, and ``make clock-rules-fault`` runs each fault of
``tests/clock_rules/faults.toml``, which must fail on the rule that it names; both run in CI.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Fault run
     - Rule
     - Damage
   * - ``shift_hold_gate_inverted``
     - shift
     - release 2.1's lanes with the holding gate's test enable inverted, as release 2.1's partition mutant 5
   * - ``shift_hold_gate_inverted_1_0``
     - shift
     - the same in release 1.0, as its partition mutant 5
   * - ``clock_store_gate_inverted``
     - clock
     - release 2.1's 256x64 SRAM gate on the inverted clock, as release 2.1's partition mutant 29
   * - ``edge_sync_falling``
     - edge
     - the synchronizer clocked on the falling edge
   * - ``latch_sync``
     - latch
     - the synchronizer's stages written as latches

The check reads the RTL only, not the netlists or the layout, whose chains the scan shift simulation flushes.

Chain ports
-----------

The functional constraints take the paths from ``scan_in`` and to ``scan_out`` out of timing (both levels in releases
1.0 to 2.0, and the partition's setup too in release 2.1). ``tests/chain_ports/check_chain_ports.py`` reads a level's
final netlist and shows the wiring that these false paths rest on: each ``scan_in`` bit reaches, through buffers and
inverters only, nothing but the scan inputs of flops whose scan enable is ``scan_en`` itself through buffers and pairs
of inverters (or, at the top, the partitions' ``scan_in`` pins); each ``scan_out`` bit is driven only by a chain's
last flop or a partition's ``scan_out``; and at the top each partition's ``scan_out`` reaches only the top's
``scan_out`` ports or scan inputs. ``make chain-ports`` runs it on both levels of releases 1.0 to 2.1, and ``make
chain-ports-fault`` rewires release 2.1's netlists as read, once for each rule and level (a scan input also taken at
a flop's data input, a scan enable tied to a data net, a ``scan_out`` driven from a data net, and a gate of the top
moved onto a partition's ``scan_out``), and each must fail on its rule. Both read the netlists that ``make
signoff-all`` builds, so they run after it and not in CI.
