Hinsdale-RIM 2.2
================

Withdrawn: release 2.2 must not be integrated. Release 2.3 replaces it (Hinsdale-RIM release 2.3 note, section Withdrawn
releases).

Hinsdale-RIM 2.2 is release 2.1, the 1.2 GHz grade with its power recovered, with two faults mended. Its ports,
registers, ID (0x5249_4D02), the cycle at every port, the clock (``clk_core`` at 833 ps), outline, LEF, pins and pin
order at both levels are release 2.1's, and so release 1.0's. It replaces release 2.1 in the SoC without any change
around it. The ID does not tell the two apart.

What changed
------------

Two faults of the top's RTL are mended in ``rtl_1200lp/`` (Hinsdale-RIM specification, section Release 2.2).

* A probe whose mask names one requester no longer sets STATUS.CONFLICT. The crossbar's flag took every beaten
  requester, and an idle requester keeps the bank that it last asked for, so a lone requester set the flag whenever a
  higher requester had last read the same bank. The flag now takes only valid requesters that lose, and the grant is
  unchanged, so no read word or latency changes.
* The status snapshot no longer changes while its request is outstanding. Its clock gate opened at every edge of a
  core reset, while the ``pclk`` side could still take the snapshot into copy registers that have no synchronizer, so
  a STATUS or OCCASION_CYCLES read could return a value that the core never held. The gate now opens only at the edge
  that toggles the request.

The partition's sources, constraints and flow are release 2.1's, and its sign-off figures equal release 2.1's. The
top was laid out again
from synthesis with the release's flow and constraints (layout g1200lp-r5). Three checks were restored with the mends:
the port budget split now reads the release's own partition constraints, CI builds, proves and early-signs-off
release 2.2 in place of release 1.0, and a bench of the sticky STATUS bits kills the top mutant that the new draw let
survive (Hinsdale-RIM test plan, section Release 2.2). No earlier ECO or metal change is undone or left unused: release
1.1's ECO and release 1.2's spare stages still build those releases.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 16 22

   * - Level
     - Layout
     - Sign-off run
     - Verdict
     - Setup, hold slack
     - Static drop, VDD / VSS
   * - ``rim_corr``
     - g1200lp-r5
     - g1200lp-corr-s6, g1200lp-corr-s7
     - SIGNOFF PASS, release runs
     - +37.2 ps, +6.8 ps
     - 0.28% / 0.28% of 1%
   * - ``rim_top``
     - g1200lp-r5
     - g1200lp-top-s6, g1200lp-top-s7
     - SIGNOFF PASS, recording run and release run
     - +26.4 ps, +5.6 ps
     - 1.17% / 1.31% of 2%

``make signoff`` on a clean checkout of ``bd524c2`` passed every step in one run of 190 minutes: it rebuilt releases
1.0 to 2.0 to their released checksums, rebuilt g1200lp-r5 byte for byte, gave the release runs g1200lp-corr-s7 and
g1200lp-top-s7 with the same figures, and passed flat timing, the port budget split, the scan shift, the hand-off, the
own checks and the power steps with their fault runs (``runs/signoff_10.rst``). Release 2.1 had +35.8 / +7.0 ps at
the top (g1200lp-top-s1). The top's worst setup path is the ``m_axis_tready``
input into the report's beat counter, timed against its block port budget, and its worst hold path at FF the APB
address input into the register block's port register (``apb_paddr[11]``), whose hold budget is the interface's. Flat timing of both levels passes with +26.6 ps of setup at SS and +6.0 ps of
hold at FF (g1200lp-f6; release 2.1 +31.8 / +6.0). The crossing check passes with the snapshot's waiver and its reason
unchanged (73 crossings), which release 2.2's RTL now keeps in a core reset as well. The top's mutant draw catches 26
of 30 and 19 of 20, as in release 2.1, and the bench covers 99.8% of lines and 99.7% of branches.

Power
-----

At TT in the workload the block draws 265.77 mW as the sign-off counts it (265.81 mW in release 2.1) and the partition
31.55 mW, within the release's limits of 295.608 and 35.159 mW. The power by class, between occasions and by unit
is in the hand-off's ``power/`` folder.

Releases left as built
----------------------

Releases 1.0 to 2.0 keep their RTL and layouts, and still rebuild to their released checksums (``make
check-released-all``). Both faults are in each of them. The locked top-level bench now checks the conflict flag in its
probe run, so on those releases the probe run fails on the RTL and on both netlists, and the coverage and mutant
checks of their tops cannot run. ``tb/pending`` lists these items with their reason, so a sign-off run of those
releases ends OPEN, not PASS. Release 2.1 shared its sources with release 2.2 and builds only at commits before
release 2.2, such as ``82b040c``. All of these are now withdrawn, with release 2.2 itself.

Views
-----

``make GRADE=1200lp CORR_VIEW=routed handoff-grade`` writes the release's views to ``build/g1200lp/handoff/rim_top``,
with the same files and checks as release 2.1's. The partition's LEF and pins, the block's LEF and pin order are
release 1.0's.

Open items
----------

* The snapshot assertion is a simulation check in the ten runs of the top-level bench, four of which meet a core reset
  with a request outstanding; it is not a proof.
* The top keeps +5.6 ps of hold at FF, against +7.0 ps in release 2.1.
* The open items of release 2.1 stand.
