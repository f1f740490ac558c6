Verification
============

``tlsrx`` is verified by its unit testbenches, by the self-checking top-level
testbench that sign-off runs on the RTL and the netlists, by two proofs of the
RTL, and by checks of its own for what sign-off does not measure: the outputs
after each reset in four-state simulation, scan shift through every chain, the
unit testbenches in both simulators and every memory clock edge against an
access. Their output goes under ``BUILD`` (``build`` unless set). Each prints
one verdict line per run and exits non-zero on any failure, on a missing input
or when a tool cannot run.

The simulator's options for netlists and for a random start are taken from the
tools' make include (``SIM_NETLIST``, and ``SIM_RANDOM_START`` with
``RANDOM_SEED`` and ``RANDOM_MODULE``). A run that needs an option the include
does not define fails.

A figure that names no other build was made on the RTL of release 1.3 (commit
5a8ac66) or, for a netlist, on its final layout. Sign-off's own figures for
that layout are those of runs 22 and 23.

Reset check
-----------

``scripts/check_reset_x.sh`` simulates ``tlsrx`` with the testbench
``tests/reset_x/tb_reset_x.sv``. Both resets are low from time 0 for 4
``clk_core`` cycles with every input known. Then ``rst_core_n`` alone,
``rst_cfg_n`` alone and both together are each asserted for 4 cycles, the
minimum length, once in each ``clk_cfg`` phase. Every reset falls during an
AXI4-Lite access (a command write, a ``STATUS`` read or a ``DATA0`` write) and
during ingress traffic of 64-byte segments from four flows in turn, with flows
1 and 2 in ``TRACK``, a loss on flow 2 every 128 beats and egress backpressure
in one cycle of five. After each reset the testbench waits for the sweep, reads
``ID`` and ``STATUS``, writes two context words and runs a context read
command.

From the end of the power-up reset, these outputs are sampled at every falling
edge of ``clk_core`` and must be neither X nor Z.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known
   * - ``in_ready``, ``out_valid``, ``evt_valid``, ``cfg_phase``, ``axi_awready``,
       ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - Always
   * - ``axi_bresp``
     - While ``axi_bvalid`` is high
   * - ``axi_rresp``, ``axi_rdata``
     - While ``axi_rvalid`` is high
   * - ``out_data`` to ``out_resume``
     - While ``out_valid`` is high
   * - ``evt_data``
     - While ``evt_valid`` is high

The testbench also fails when an output that the interface's reset table holds
low is not low in the last cycle of a reset, when ``in_ready`` has not risen
320 cycles after ``rst_core_n`` rises (the 256-cycle sweep and a margin), when
``out_valid`` or ``evt_valid`` rises before it, and when an AXI4-Lite transfer
that no ``rst_cfg_n`` cuts is not completed in 640 cycles.

The same testbench is then run from random two-state starts of ``tlsrx``,
three seeds on the RTL and one on each netlist. Every egress beat, event and
AXI4-Lite response after the first reset is folded with its cycle into a 32-bit
digest, and all runs of one design must print the same digest. A register
without a reset that reaches an output is found this way even where four-state
simulation resolves its X optimistically.

The RTL run takes the files that ``design.json`` lists and the models in
``tb/models``. The synthesized netlist and the final netlist are named with
``--synth`` and ``--final``, which ``make signoff`` sets to
``build/synth/tlsrx.v`` and the back end's ``final.v``. Without them the check
takes ``build/synth/tlsrx.v`` and ``build/layout/final.v``, or ``final.def``
read with OpenROAD. The netlists run from X on the PDK's cell models, read
from the platform at run time, with timing blocks off. Each LVT and SLVT cell
is mapped to the RVT model of the same function. A netlist that is not built
yet is reported as skipped.

On the final layout of release 1.3, ``make signoff-reset`` (``bash
scripts/check_reset_x.sh --rtl . --synth build/synth/tlsrx.v --final
build/backend/final.v``) gave the runs below, all with the digest
``efa7dcfd`` of release 1.2. Release 1.0's build (commit 0ff1c79, run 09) gave
``34ef92bb`` in all 8 runs, as did release 1.1's (commit 09c1201, run 12).

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Result
   * - RTL
     - X
     - Pass, digest ``efa7dcfd``
   * - RTL, seeds 1 to 3
     - Random
     - Pass, same digest
   * - Synthesized netlist
     - X
     - Pass, same digest
   * - Synthesized netlist, seed 1
     - Random
     - Pass, same digest
   * - Final netlist
     - X
     - Pass, same digest
   * - Final netlist, seed 1
     - Random
     - Pass, same digest

The check was seen to fail on a copy of release 1.0's RTL in which the reset of
the event queue's ``filled`` register was removed. The run from X failed in the
first cycle after the power-up reset, and seed 1 passed alone with another
digest::

   RESET X FAIL cycle 4 (after the power-up reset): evt_valid is X
   RESET X FAIL cycle 3 (after the power-up reset): out_valid 0 evt_valid x during the sweep
   PASS rtl-random1               0.3 s  digest 14c16930
   FAIL rtl: the outputs after reset depend on the start state (2 different digests)

Scan flush
----------

``scripts/check_scan_flush.sh`` simulates the stitched netlist with the
testbench ``tests/scan/tb_scan_flush.sv``. It takes the netlist named on its
command line, else ``build/layout/final.v`` or ``final.def``, else the
highest-numbered layout stage whose netlist connects all 16 ``scan_in`` ports.
It fails when there is none. The netlist runs from X on the PDK's cell models
as in the reset check, with ``test_mode`` and ``scan_en`` high and the clock at
10 ns.

With *N* flip-flops in the netlist, every chain must hold ``floor(N/16)`` or
one more, with exactly ``N mod 16`` longer chains. Each ``scan_in`` is driven
with 0011 repeated for one chain length and a margin, then with random bits for
as long again. Each chain's length is the only delay at which its
``scan_out`` follows its ``scan_in`` over the whole run, all bits with the same
polarity and none unknown, so the X state of every flip-flop is flushed and each
chain's length is measured rather than assumed. An ``SDFHx*`` flip-flop has only
the QN output, so a chain may invert. The polarity of each chain is reported.

On the final layout of release 1.3, ``make signoff-scan`` (``bash
scripts/check_scan_flush.sh build/backend/final.v``) passed on the final
netlist, 9,953 flip-flops with the 70 spare flip-flops, in 1,326 shifts. Chain
0 holds 623 flip-flops and inverts, chains 1 to 15 hold 622 and do not invert.

The check was seen to fail on two copies of an earlier placed netlist of stage
6 (11,688 flip-flops, chains of 730 and 731). With the scan input
of the 50th flip-flop of chain 5 tied to 0, and with the same pin moved to the
net that feeds the 41st, it reported::

   SCAN FAIL chain  5: scan_out never follows scan_in
   SCAN FAIL chain  5: 722 flip-flops, expected 730 or 731

Unit testbenches
----------------

``scripts/run_unit_benches.sh`` runs each file list under ``tests/unit`` as
one bench, named after its folder for ``files.f`` and ``FOLDER/LIST`` for any
other list. A folder without a list runs its ``run.sh``. The bench's top is the
last module of its own files. Each bench runs in the simulator (seed 1) and in
Verilator (``--binary --timing``, 2 build jobs), and passes when both runs exit
0 and print a ``PASS`` line and no ``FAIL``. Plusargs on the command line go to
every run, and names select benches. The script prints one line per bench and
``N passed, N failed``.

Release 1.3 adds or extends these benches for the restructured slot loop and
the paths around it (specification, Slot loop and Other short paths):

* ``arithmetic`` compares ``prefix_sum`` and ``prefix_sum3`` of ``tlsrx_pkg``
  with plain addition. It runs a carry through every bit from the carry input
  and from each position, the tracker's differences that wrap at 17 and 32
  bits, and 20,000 random operand sets with long runs of ones.
* ``config/event_queue`` tests the ring. A pop alone enables no entry's clock
  gate, a pop beside a push enables exactly one, the event pushed in a pop
  cycle becomes the head, and after the ring wraps a pop makes the second
  entry the head.
* ``pipeline`` checks which candidate each free slot takes. The n-th
  unpredicted candidate of a beat, in lane order, must start a chain in the
  n-th free slot. Losses are followed by one candidate and then three with one
  slot taken, by two and then two more, and by six in one beat at lanes 0, 3,
  6, 9, 12 and 15. A context write puts the next header 2^28 bytes past the
  flow's next beat and a loss lands on it, so that both terms of the boundary
  sum have bit 28 set while the sequence numbers wrap. Runs of records of the
  least length after a loss count the slots that move a header into the
  flow's very next beat and meet it there.
* ``slot_count`` runs the pipeline bench in both simulators with
  ``TLSRX_SLOTS`` defined as 8, as the derivative's build defines it, and
  fails unless both pass at that slot count. There a fifth and a sixth
  candidate must take the fifth and sixth free slots (design review, S-03).

Chains of more records than a byte counts (interface, Context and candidate
words) are covered by two benches:

* ``pipeline`` restarts flows on runs of records of 22 to 32 bytes. A held
  chain runs on for 300 records, and the resume command at its anchor must
  give the exact sequence at the chain's next header. Two more held chains
  run on for 2,046 records. The command at the first one's anchor comes
  before its 2,047th header and must give the exact sequence there, and the
  command at the second one's anchor comes after that header, which freed the
  chain, and must answer with an error. A true chain is refused while the
  checker stands busy for another flow, for 300 records and for 2,046, and is
  checked at the next header. The match is applied two headers later, so it
  must resume the flow after 300. After 2,046 the first of those headers
  frees the chain under check, so the match must be dropped, the flow's next
  check must be that of the chain anchored at the header after it, and that
  chain must resume the flow. The checker stand-in fails every check whose
  count is above 2,046 or differs from the records between the anchor and the
  checked header, and the allocation check fails where a slot keeps its chain
  at the header after a count of 2,046 or holds a larger count.
* ``tag_checker`` has checks with counts of 300, 1,000 and 2,046, the last
  with the largest quotient.

On the RTL of commit 4e8a936, whose count saturates at 255, the pipeline bench
failed with the resumed sequence 44 records short, and the tag checker bench
missed the match of the check with a count of 300. With 11-bit counts
``bash scripts/run_unit_benches.sh`` gave 8 passed, 0 failed, the pipeline
bench with 68,406 beats at 4 slots and at 8.

The relay chains behind held chains (interface, Resynchronization) are covered
by the pipeline bench. Its check of the allocation takes a held slot, relay
or not, as claiming nothing, and requires a chain that starts at a header
that only held slots predict to be a relay. In the relay test the last record
before a loss is 120 bytes and the lost ones are 60, and a header planted four
bytes after the loss, in the lost ciphertext, predicts the first whole record
40 bytes on. The checker stand-in misses every check of a chain whose anchor is
no record header, so that chain is held. A relay must then start and resume the
flow by its own check. With its checks missed as well, the held relay must get
a relay of its own, and a resume command at the anchor of a held relay's event
must resume the flow. On the RTL of commit e9b120e, where a held chain claims
its headers, the flow never resumed and no relay started.

On the RTL of release 1.6 (commit bfc7c6d), where a held relay claims its
headers and a count saturates at 2,047, the bench with the count limit and
relays of held relays failed in the simulator with 6,592 errors (with its
limit of 20 errors raised in a copy): 6,487 allocations against held relays
that claimed, a slot kept at the header after a count of 2,046 and counts of
2,047, a single check after the chain refused for 2,046 records and no resume,
and no relay behind the held relay. The ``slot_count`` bench failed on the
mended RTL (commit f6476db) at 8 slots before this change, because its
allocation check still took a held relay as claiming. With the change
``tests/unit/pipeline/run.sh`` and ``tests/unit/slot_count/run.sh`` passed in
both simulators on that RTL, at 4 slots and at 8.

A second long held chain gets its resume command while its short records
stream, so that the command is mostly applied in a beat that advances the
chain, where the tracker adds the count after the beat. Over seeds 1 to 12 in
both simulators that happened in 18 of 24 runs, and every run passed.
Sign-off's mutant draw on this RTL left a carry of that sum (``low_sum_up``)
alive, because no run of the top-level bench then applied such a request in a
beat that advances its chain. The rule test ``resume_on_header`` does so now
(Rule tests). With
relay chains ``bash scripts/run_unit_benches.sh`` gave 8 passed, 0 failed, the
pipeline bench with 72,400 beats at 4 slots and at 8.

.. list-table::
   :header-rows: 1

   * - Bench
     - Simulator
     - Verilator, build included
   * - ``aes``
     - Pass, 0.2 s, 305 checks
     - Pass, 23.2 s
   * - ``arithmetic``
     - Pass, 0.2 s, 44,388 checks
     - Pass, 15.2 s
   * - ``config/config``
     - Pass, 0.3 s, 60,420 checks
     - Pass, 42.7 s, 60,086 checks
   * - ``config/event_queue``
     - Pass, 0.1 s, 10,187 checks
     - Pass, 12.3 s
   * - ``header_search``
     - Pass, 0.2 s
     - Pass, 11.6 s
   * - ``pipeline``
     - Pass, 1.6 s, 61,545 beats, 17 headers met in the flow's next beat
     - Pass, 45.5 s, 66,376 beats
   * - ``slot_count`` (8 slots)
     - Pass, 61,545 beats
     - Pass, 65,387 beats, 61.8 s for both
   * - ``tag_checker``
     - Pass, 0.6 s
     - Pass, 18.5 s

The table gives the run of ``bash scripts/run_unit_benches.sh`` on the RTL of
release 1.3, in a copy of the working tree of commit 5a8ac66, which took 3 min
54 s and gave 8 passed, 0 failed. The pipeline bench's new tests fail on the
two mutants that survived sign-off's draw on this RTL (Mutants and coverage).
On the frozen RTL of release 1.0 (commit bee8a88) the six benches of that
time passed, and so they did on release 1.1's RTL (commit ddca335). The script
was seen to fail on commit bee8a88 with ``+break_expected``, which the ``aes``
and ``config/event_queue`` benches take to expect one wrong value, and both
failed in both simulators::

   FAIL aes                  simulator FAIL    0.1 s, verilator FAIL   22.1 s
   FAIL config/event_queue   simulator FAIL    0.1 s, verilator FAIL    8.7 s
   0 passed, 2 failed

The ``header_search`` bench compares every output, beat by beat, with a
reference over each flow's byte stream. It plants headers, near misses and
filler in four flows, with short beats and losses, and checks the straddle in
the form that the context word keeps. The content type at positions -4 to -2 is
compared where a header matches there, and the bench fails unless a TLS 1.2
type other than 0x17 is met at one of them. Context writes are issued as the
front end issues them, with a continuing beat of the flow at S2 or with no
beat, and a quarter of them are ``TRACK`` words whose bits 3:0 must be
ignored. Other requests, and writes not issued, are driven in the remaining
cycles.

Before it drove requests, the bench failed in the simulator on the header
search of release 1.5 with 866 wrong types and 5,177 wrong straddles. With the
write's select removed from the mended header search it fails with 3,316
errors.

Top-level testbench
-------------------

The top-level testbench (``tb/tlsrx_tb.sv``) runs the twelve runs that
``design.json`` lists. Ten read a case folder that ``model/gen_cases.py``
generates with the reference model, and ``resets`` and ``review`` make their
own traffic. ``review`` goes on with twelve rule tests (Rule tests below), since
sign-off takes twelve runs at most. The case files and the rules by which the
testbench judges them are described in the document Test cases.
``design_fast.json``, which the faster grade's sign-off reads, lists the same
runs with that grade's clock.

.. list-table:: Runs in Verilator, as sign-off ran them
   :header-rows: 1

   * - Run
     - Traffic
     - Time
   * - ``workload``
     - 64 flows, 64-byte segments, no loss
     - 0.60 s
   * - ``recovery13``, ``recovery12``
     - Loss recovery of TLS 1.3 and TLS 1.2 flows
     - 1.70 s, 1.69 s
   * - ``nomatch``, ``timeout``, ``events``, ``shorts``
     - Exhaustion, check time-out, event queue, short segments
     - 0.42 s, 0.55 s, 0.18 s, 0.21 s
   * - ``resets``, ``review``
     - Resets in traffic, design review cases, register rules, context
       writes against a run's first beat
     - 0.29 s, 0.42 s
   * - ``protocol``
     - Counterexamples of the protocol models
     - 2.81 s
   * - ``tracker``
     - Slot 2 of the candidate tracker, context read with *N* 1,022 bytes
       past the first byte of the flow's last beat
     - 0.37 s
   * - ``resumes``
     - Resume commands while a check of the same flow or of another flow
       runs, and a context write for another flow while a check runs
     - 1.46 s

The times are Verilator's wall times for each run of ``signoff run
signoff/tlsrx.toml -j 4 --only design,bench,coverage`` on the RTL of release
1.3, in a copy of the working tree of commit 5a8ac66 beside a whole sign-off
of another configuration. All twelve passed, with 1.0 beat a cycle in
``workload`` and a pass-through of 6 cycles. They add up to 10.7 s, against a
budget of 40 s. On the frozen RTL of release 1.0 they added up to 5.7 s on an
idle machine.

Rule tests
~~~~~~~~~~

After its own checks, ``review`` runs twelve tests, each on flows of its own,
and prints one line ``verdict NAME PASS`` or ``verdict NAME FAIL`` for the
review and for each test. Every failure message begins with the name of the
test that owns its flow or phase. ``+test=corners`` runs the twelve tests
alone. Streams
that must pass a tag check carry AES-GCM tags, which the testbench computes
with AES-128 and GHASH of its own under the sequence number of each record.

.. list-table::
   :header-rows: 1

   * - Test
     - Traffic
     - Passes when
   * - ``core_reset``
     - ``rst_core_n`` alone for 4 cycles, from an idle slice while one-beat
       segments start (falling 1 to 4 cycles after ``in_valid`` rises), with
       beats in the egress buffer and ``out_ready`` low, and with a resume
       event waiting and ``evt_ready`` low
     - ``in_ready``, ``out_valid`` and ``evt_valid`` are low from the cycle
       after the first edge that samples ``rst_core_n`` low
   * - ``split_type``
     - Nine TLS 1.2 flows lose six records past *N*. The third header of the
       chain, the first checked, has type 0x14, 0x15 or 0x16 and its first
       2, 3 or 4 bytes end a beat. A tenth flow of type 0x17 is the control
     - Each flow matches in window 0 and resumes at the next header with its
       exact sequence, and posts one type 1 event
   * - ``busy_request``
     - Segments of 48, then 16, then 32 bytes, from four flows in turn, two in
       ``TRACK`` and two in ``OFF``. Meanwhile firmware stages a word, writes
       it to flow 94, sends a resume command for a flow in ``OFF`` and reads
       flow 94 back
     - Each write answers within 300 cycles while the segments stream, the
       resume command answers SLVERR with ``CMD_STATUS`` at 6, and the word
       reads back
   * - ``long_count``
     - Flow 110's chain is held, then 260 to 400 more records of 22 to 32
       bytes pass before a resume command at its anchor. Flow 111 does the
       same with 2,110 records. Flow 113's confirmed chain is refused for
       about 300 records while a check of flow 112 holds the checker through
       a record of 14,000 bytes
     - Flow 110 resumes at the chain's next header with exact sequences, the
       command for flow 111 answers SLVERR with ``CMD_STATUS`` at 2, and flow
       113 matches and resumes with exact sequences
   * - ``false_header``
     - A TLS 1.3 and a TLS 1.2 flow lose records shorter than their last
       tracked record of 120 bytes, and the loss ends 40 bytes before the
       first real header, with 0x17 0x03 0x03 and a length that points at it
       4 bytes after the loss. Firmware sends a resume command for each held
       chain whose anchor is a record start, and ignores any other
     - The flow resumes within 80 records of that header, with exact
       sequences from then on
   * - ``live_write``
     - A flow in ``SEARCH`` stops after 1, 2 or 3 bytes of a header, and no
       other flow follows. Firmware writes its context word with straddle
       0x550, and the flow sends one byte, next or after another flow's beat
     - A context read gives the written word with the straddle that follows
       from 0x550 and that byte (0x030 or 0x000)
   * - ``live_version``
     - A flow in ``SEARCH`` stops in a record body, and no other flow
       follows. Firmware reads its context word and writes it back with the
       other ``tls13`` and the straddle as read (0x5A0) or 0x550. The flow
       then sends bytes that end in 0x16 0x03 or 0x15 0x03 0x03, next or
       after another flow's beat
     - A context read gives the written word with the straddle that the new
       version's header rule gives (0x030 for TLS 1.3, 0x162 or 0x154 for
       TLS 1.2)
   * - ``resume_on_header``
     - Eight TLS 1.3 flows each hold a chain after a loss and then send
       records of 22 bytes in one segment. The resume command at the
       chain's anchor is written to ``CMD`` 20 cycles after a ``clk_cfg``
       edge, and the records start 0 to 7 cycles after that edge, one cycle
       later in each flow. The anchor's sequence is 1 below a multiple of
       2,048 in even flows and 41 to 53 below one in odd flows
     - Each flow resumes at the first header after the beat in which the
       command is applied, with *S* plus the records from the anchor on
       ``out_rec_seq`` there and on every later record. At least one flow's
       beat before its resume point carries a header, so that the command
       was applied in the beat of the chain's header
   * - ``write_back``
     - Five tracked flows take turns in 24 rounds of one beat of one flow,
       four beats of a second and one beat of a third. A context write to
       flow 155, staged before, is written to ``CMD`` on a ``clk_cfg`` edge,
       and the segments start 0 to 7 cycles after it
     - Flow 155 reads back each round's word, the flow of the one-beat
       segment reads its context from the stream after each round, every
       flow does so at its next header at the end, and every beat's record
       fields match the stream
   * - ``count_limit``
     - Flow 160's check holds the checker through a record of 8,000 bytes,
       with one beat of it every 700 records of flow 161. Flow 161, whose
       records are all of one size, loses three records past *N*, and its
       chains are refused from record 11 to record 2,099. After flow 160's result is
       applied, flow 161's next record is sent alone, and 200 more follow
     - Flow 161 resumes at the header after that record with its exact
       sequence, and posts one type 1 event and no type 2 event
   * - ``late_answer``
     - A TLS 1.2 flow is tracked through a record of 600 bytes and loses 40
       short ones, so that no window holds the truth. Slow records follow
       until every slot holds a chain, then 2,000 records at full rate and
       slow ones again. Firmware answers the first chain and its relay 2,050
       records after the relay's anchor, and the next held chain at once
     - Every slot holds a chain after the slow records, both late commands
       answer SLVERR with ``CMD_STATUS`` at 2, a chain begun after the count
       limit is held, and its command resumes the flow at the first header
       not yet sent, with exact sequences from then on
   * - ``relay_pattern``
     - A TLS 1.3 and a TLS 1.2 flow lose a record of 1,700 bytes after one
       of 120, so that the true sequence from the next record on lies 13
       below the estimate. The loss ends 4 bytes before the first of 14
       patterns in its body, each pointing at the next and the last at the
       next record. Each header up to the tenth record is sent alone, with
       700 or 300 idle cycles after it. Firmware answers only held chains
       anchored at a record start
     - Chains are held at patterns 1, 7 and 13 and at the fifth record, and
       the command at that record resumes the flow at the eleventh, with
       exact sequences from then on

In every run the testbench also holds ``in_ready``, ``out_valid`` and
``evt_valid`` low from the cycle after the first edge that samples
``rst_core_n`` low, where it used to allow one cycle more. A held chain may be
followed by relay chains that use up their checks too, and by chains begun
after a count limit. For flow 5 of the review, the flows of ``long_count``
and ``resume_on_header`` and the flow of ``late_answer``, every type 2 event
after the first held chain's must name a record start after the anchor of the
event before it. Fewer than ``SLOTS`` of the chains held before it may lie
within 2,047 records of its anchor, because a chain's slot is freed at that
count.

On release 1.5's RTL (commit 4e8a936) all six tests failed at both slot
counts, in Verilator and in the simulator, and ``resets`` and ``review``
failed the reset rule as well (75 and 3 failures), while the other ten runs
of each product passed. ``signoff run ... --only bench`` counted 15.6 s of
simulation for the slice and 26.7 s for the derivative, on a machine shared
with other jobs, against the budget of 40 s.

.. list-table:: Rule tests on release 1.5's RTL, 4 slots, Verilator
   :header-rows: 1

   * - Test
     - First failure
   * - ``core_reset``
     - ``in_ready`` high before edge *e* + 1 with one-beat segments, and
       ``out_valid`` and ``evt_valid`` high there with the egress buffer and
       an event waiting
   * - ``split_type``
     - Nine flows miss, hold their chains and post a type 2 event. The
       control resumes
   * - ``busy_request``
     - The context write and the resume command answer only after the
       segments pause, at each segment size
   * - ``long_count``
     - Flow 110 resumes with sequence *S* + 256. The command for flow 111
       answers OKAY. Flow 113 holds its chain
   * - ``false_header``
     - Only the chain at the false header posts a type 2 event, and neither
       flow resumes
   * - ``live_write``
     - Straddles 0x032, 0x034 and 0x008 where 0x030, 0x030 and 0x000 are
       due, for the byte sent next. After another flow's beat they are right

``live_version`` checks that a context write to a flow held in the pipeline
sets the header rule of the flow's next beat. Its eight flows cover every
combination of version change (TLS 1.2 to 1.3 and back), ending pattern and
order. The pattern is sent alone as a segment, or at the end of a segment
of 17 bytes, so that its last byte is a beat of its own and the partial header
crosses the beat in the straddle. The three bytes before the write are 0x5A,
so the straddle reads 0x5A0 under either rule. On the RTL of commit 735a47d
the test failed at 4 and at 8 slots, in Verilator and in the simulator, on six
of its eight flows. The flows that continue their run kept the old version's
rule, and the two TLS 1.3 flows written as TLS 1.2 after another flow's beat
kept the last byte (0x03) where the partial header's type is due::

   BENCH FAIL at cycle 3925: live_version: flow 130 in SEARCH, TLS 1.2 written as TLS 1.3 with straddle 5a0, bytes 16 03 next: context reads 005b03260000000295c003d00417602b with straddle 032, expected 005b03060000000295c003d00417602b with straddle 030
   BENCH FAIL at cycle 4897: live_version: flow 134 in SEARCH, TLS 1.3 written as TLS 1.2 with straddle 5a0, bytes 16 03 next: context reads 003e030200000002cf36cfcfec70e666 with straddle 030, expected 003e162200000002cf36cfcfec70e666 with straddle 162
   BENCH FAIL at cycle 5385: live_version: flow 136 in SEARCH, TLS 1.3 written as TLS 1.2 with straddle 550, bytes 16 03 after another flow's beat: context reads 004b032200000001779a058cdb2e4d78 with straddle 032, expected 004b162200000001779a058cdb2e4d78 with straddle 162
   verdict live_version FAIL (6 failures)

On the RTL of commit 11e71cf, which has the straddle's mends but not the
version's, only the four flows that continue their run failed, flow 130 with
straddle 162 where 030 is due. On the current RTL the test passes at both
slot counts, and the twelve runs of each product pass in Verilator (``signoff
run ... --only lock,design,bench``, 17.4 s of simulation for the slice and
23.1 s for the derivative) and in the simulator.

``resume_on_header`` and ``write_back`` answer the two mutants that survived
sign-off's check on commit 1653400, which only the pipeline unit bench
reached. A resume command applied in a beat that advances its chain takes the
tracker's ``low_sum_up``, the sum with the count after the beat. The command's
write and the records are both timed from a ``clk_cfg`` edge, so the eight
commands are applied in eight consecutive beats of the records. In a run with
a temporary monitor on the tracker, six of them were applied in the beat of
the chain's header, four of which the testbench tells from the ports. In
``write_back`` the segments of rounds 3, 11 and 19 start 3 cycles after the
edge, and the write is fetched with the one-beat flow's beat at S3. Its apply
then holds off one drain and the third flow's first beat the next, so entry 1
of the write-back buffer holds the one-beat flow's word for a second cycle.
The monitor saw that in those three rounds only.

Each test was seen to fail on a copy of the RTL with its mutant written in by
hand, at 4 and at 8 slots, in ``corners`` and ``review`` in Verilator and in
``corners`` in the simulator, while the other tests passed. The carry mutant was written at
bit 1 of the first level, the term that sign-off's netlist selects.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Mutant
     - Failures
     - First failure (``corners``, Verilator)
   * - ``spans[position] & carries[source]`` stuck at 1 in ``low_sum_up``
     - 592 in ``resume_on_header``
     - ``beat 17015 flow 140: out_resume with sequence 10937399358, the
       record's is 10937399354``
   * - ``entry_push[1]`` stuck at 1
     - 159 in ``write_back`` (187 in ``review``, and 166 in ``corners`` in
       the simulator)
     - ``round 3: flow 153 after its one-beat segment reads
       0048bc01...e50f424c, expected 0062a601...e50f42ae``

On the unmodified RTL both tests pass at both slot counts, in Verilator and in
the simulator. They add about 22,000 cycles to ``review``, which took 3.95 s
in Verilator within sign-off's bench.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Command
     - Commit 1653400
     - With the two tests
   * - ``signoff run signoff/tlsrx.toml --only bench,mutants -j 4``
     - Bench passed, 18.6 s of simulation. Mutants 29 of 30 and 19 of 20,
       with these two survivors
     - Not run
   * - ``signoff run signoff/tlsrx.toml --only
       lock,design,bench,coverage,mutants -j 4``
     - Not run
     - Pass. 20.1 s of simulation, lines 100 % (1,482 of 1,482), branches
       100 % (650 of 650), mutants 30 of 30 and 20 of 20, both caught by
       ``review``, 4 min 43 s
   * - ``signoff run signoff/tlsrx_s8.toml --only bench -j 3``
     - Not run
     - Pass, 24.5 s of simulation

``count_limit``, ``late_answer`` and ``relay_pattern`` cover the two rules of
the candidate tracker that commit f6476db changed. A chain is freed at the
header that would be its 2,047th after the anchor, and a held chain, relay or
not, claims no header, so a held relay gets a relay of its own in a free slot.

``count_limit`` holds the checker with flow 160's long record, whose beats
come at most about 1,700 cycles apart, so that the check is never abandoned.
Flow 161's first chain, anchored at record 9, reaches its count limit at
record 2,056 and is freed there, and the chain anchored at record 2,057 is
refused in turn. Its estimate is exact, so its first check, at record 2,100,
matches. The test fails if flow 160's beats come 4,096 cycles apart.

``late_answer`` sends its slow records 200 cycles apart, so that every check's
result is applied before the next header and each chain spans six records.
Once the first chain's count limit passes, each freed slot takes a new relay,
which is held six records later. The late commands are sent with the traffic
stopped. Firmware then stops the traffic at the flow's next record start and
answers the first type 2 event that follows, so the resume point is that
record's header. At both slot counts firmware answered the chain anchored
2,054 records after the first anchor, 2,048 records after the first relay's.

``relay_pattern`` paces its headers in the same way, so that a chain is
confirmed at its second header and checked at the next four. The chain of
pattern 1 is held, and patterns 7 and 13 start relays of relays. The relay at
pattern 13 checks the first four records, two headers or more after its
anchor, with its sequence 13 or more below the estimate. The next relay is
anchored at the fifth record and held, and firmware resumes the flow at the
eleventh.

On release 1.6's RTL (commit bfc7c6d) the three tests failed at 4 and at 8
slots in ``corners`` and ``review`` in Verilator, while the other nine tests
and the review passed. The first failures at 4 slots follow, and at 8 slots
they differ only in the slot count that the second line names::

   BENCH FAIL at cycle 110023: count_limit: flow 161 still searches 200 records after the checker was freed, 2291 records after its loss
   BENCH FAIL at cycle 123114: late_answer: flow 165 held 2 chains in the 60 slow records after its loss, where each of its 4 slots holds one
   BENCH FAIL at cycle 139705: late_answer: flow 165 held no further chain in the 104 records after the late commands, and still searches
   BENCH FAIL at cycle 157636: relay_pattern: flow 170 still searches 80 records after its first record header, and no held chain named a record start
   BENCH FAIL at cycle 165982: relay_pattern: flow 171 still searches 80 records after its first record header, and no held chain named a record start

.. list-table:: Verdicts in ``corners``, Verilator
   :header-rows: 1

   * - Test
     - Commit bfc7c6d, 4 and 8 slots
     - Commit f6476db, 4 and 8 slots
   * - ``count_limit``
     - 1,697 failures. Flow 161 never resumes, and every beat after the
       resume point fails its record fields
     - Pass
   * - ``late_answer``
     - 4 failures. Two chains held, no chain after the late commands, no
       resume
     - Pass
   * - ``relay_pattern``
     - 10 failures. Only the chains at patterns 1 and 7 are held, and
       neither flow resumes
     - Pass

The simulator gave the same verdicts on both commits at both slot counts,
with ``TLSRX_S8`` and ``TLSRX_SLOTS`` defined by hand for the derivative, and
``signoff run signoff/tlsrx_s8.toml --only bench -j 3`` passed ``review``. With
the three tests ``review`` runs about 190,000 cycles, which took 1.5 s in the
simulator and 3.9 s in Verilator. The runs that read case files were not
judged here.

Port trace
~~~~~~~~~~

A change meant to keep the ports as they were is checked against the RTL of a
reference commit by ``tests/bench/port_trace/run.sh``. It takes the reference's
sources from git, gives every module of that copy a prefix, and builds both
copies under one top of the product's name, which the top-level testbench then
drives. Every output port of the current RTL is compared with the reference's
at each falling edge of ``clk_core``, and a run passes only with
``BENCH PASS`` and no mismatch. It runs the twelve runs of ``design.json`` and
of ``design_s8.json``, the latter with the derivative's defines, in the
four-state simulator. The reference is commit 5f17312 unless
``--reference`` names another.

With ``--bad`` the current copy frees no slot whose predicted header is
missing, and the script passes only if runs of both products show port
mismatches. On the slot-loop changes after release 1.4 it caught that copy in
the slice's ``protocol`` run and in the derivative's ``slots`` and ``held``
runs, which the testbench failed as well.

On release 1.5's RTL (commit 93fd47a, with the commit register and the slot
loop's fixes), all 24 runs, 12 of each product, matched release 1.4 at every
output port in every cycle (``THREADS=2 bash tests/bench/port_trace/run.sh
slice derivative``). ``tests/bench/writeback_diff.sh`` (``make
writeback-diff``) compares the front end alone, in lockstep with release 1.4's
front end under the same stimulus; its reference top is the work tree's with
the base's front end, so that units changed since the base keep their ports.
On the release RTL it passed 12 of 12 runs at each slot count, and it failed
on a copy whose merge at S1 ignores the commit register (``review`` run,
``s2_context`` at cycle 17152). A copy that cannot be built fails the check
rather than counting as the expected failure. Neither runs in CI, since each takes 6 to 20 minutes.

Release 1.8 rebuilds the short paths of ``in_valid``, ``out_ready`` and
``evt_ready`` in the front end, egress buffer and event queue and means to
keep every port as release 1.7 had it (integration notes, Timing model). On
its RTL (run 44), ``tests/bench/port_trace/run.sh --reference 012af9d slice
derivative`` matched release 1.7 at every output port in every cycle of all
24 runs, and its bad copy, whose tracker frees no slot whose header is
missing, showed mismatches in 3 runs of the slice and 5 of the derivative.
``REF=110dafc bash tests/bench/writeback_diff.sh 4 8`` ran the front end in
lockstep with release 1.7's and passed 12 of 12 runs at each slot count with
every port alike; a base from commit 637d108 on already stores the
straddle's last byte and is taken as it stands.

Equivalence with a base
~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-base`` (``tools/equiv_base.sh``) compares units of the work
tree with the RTL of a base commit, release 1.7's (012af9d) unless
``EQUIV_BASE_REF`` names another. The equivalence checker reads the base's
unit as a reference and the work tree's unit as synthesized with its
registers kept, and compares the two from a reset of two cycles, with
registers free, so that registers may be added, removed or moved behind a
clock gate, clock gates taken as enables and ``scan_en`` held at 0. A
register that no reset sets may hold, after the reset, what the comparison
picks, and the verdict line says so. Where the base's reference leaves a
value open (an x), the work tree's unit may hold any value there. On release
1.8's RTL (run 44) ``make equiv-base`` proved the event queue equivalent in
14 s and the resume marker with the egress buffer in 4 s. The front end gave
no answer within the budget of 1,800 s (1,147 s of search), and a separate
run of 2,234 s gave none either: the search finds no relation for release
1.7's ``last_flow``, which has no partner in release 1.8. The port trace and
the write-back diff above are therefore the front end's checks against
release 1.7. ``make equiv-base-bad`` breaks the event queue's head after a pop
and must fail; it gave NOT-EQUIVALENT in 1 s. Neither runs in CI.

Recovery deadlines
~~~~~~~~~~~~~~~~~~

``recovery13`` failed with flow 9 resuming at beat 8540 against a deadline of
beat 8453. The RTL was traced through the checker's start, refusal and result
signals. Flow 9's true chain was refused eleven times, by checks of flows 10,
7, 8 and 7 that each started at a header of a confirmed chain while the
checker was idle, and its first check matched and resumed it at the first
chain header after the result. No rule of the interface was broken. AES-128
checks ended 442 cycles and AES-256 checks 570 cycles after the record.

The deadline was at fault. It was the latest resume of six model runs, each
with one result latency for every check, and a mix of latencies changes which
chain the checker serves next. A model run with 440 cycles for AES-128 checks
and 570 for AES-256 resumed flow 9 at beat 8540, as the RTL did. The model now
bounds each resume over every order of service, by the argument in Test cases
(Deadlines): a true chain is refused only while another chain's check runs,
each check ends at most 1,200 cycles after its record, and each chain is
checked no more often than its windows allow. Exhaustion events of chains that
may or may not use up their checks got a range from 0, and the recovery cases
got more records after their losses so that every bound falls inside them.

.. list-table:: Flow 9 of ``recovery13``
   :header-rows: 1

   * - Case
     - Loss
     - Resume in the RTL
     - Deadline
   * - Before
     - Beat 8144
     - Beat 8540
     - Beat 8453 (fail)
   * - After
     - Beat 8418
     - Beat 8623
     - Beat 10127

The model's self-test now also runs the cases with searching flows
(``recovery13``, ``recovery12``, ``timeout``, ``protocol``, ``tracker`` and
``resumes``) with one latency per key size and with random latencies for each
check, and holds them to the committed deadlines and event ranges. On the
former ``recovery13`` and ``recovery12`` it reported six late resumes in four
flows, flow 9 at beat 8540 among them. With the cases of this revision,
``python3 tests/model/test_model.py`` gave 15 passed, 0 failed in 18 s.

Relay chains (interface, Resynchronization) give a held chain up to four more
checks, which can refuse other chains, and a second type 2 event at an anchor
that depends on the order of service. The model bounds them as Test cases
(Events) describes, and the cases were written again:

.. list-table:: Cases changed by relay chains
   :header-rows: 1

   * - Case
     - Change
   * - ``recovery13``
     - Deadlines of flows 7, 8 and 9 from beats 10362, 10536 and 10127 to
       10974, 11235 and 10702, the FREE beats that follow, and type 2 lines
       for relay anchors
   * - ``recovery12``
     - Deadlines of flows 24 and 25 from beats 10135 and 10261 to 10551 and
       10759, the FREE beats that follow, and type 2 lines for relay anchors
   * - ``nomatch``
     - The flow pauses at its 51st record instead of its 35th, so that no
       relay check runs when its context is read
   * - ``protocol``
     - Flows 62 and 63 reach the barrier at their 59th record instead of
       their 41st, so that their true chains are held by then in every order
   * - ``resumes``, ``s8/held``
     - Type 2 lines for relay anchors

With these cases ``python3 tests/model/test_model.py`` gave 18 passed, 0
failed.

The count limit and relays of held relays (commit f6476db) give a held chain
up to one relay for each free slot, each with four checks of its own that can
refuse other chains, and a type 2 event at every anchor where one may start.
The model now counts a chain and its relays as one rival, with their checks
added, because a search over each relay alone ran past half an hour for
``recovery13``. On f6476db the former cases failed ``nomatch`` on a context
read (``CHECK`` where the case expected ``SEARCH``, since a third relay's
check ran), and the cases were written again:

.. list-table:: Cases changed by the count limit and relays of held relays
   :header-rows: 1

   * - Case
     - Change
   * - ``recovery13``, ``recovery12``
     - Three window-edge flows have 200 records after the hole instead of
       120, so that every bound falls inside the case. The edge that no
       window reaches has 150, and seven imitation headers after its anchor
       hold every other slot to its end, so that it has no relay. Deadlines,
       FREE beats and type 2 lines follow.
   * - ``nomatch``
     - The flow has 100 records and pauses at its 91st instead of its 51st,
       once its true chain and three relays are held in every order, so that
       no check runs when its context is read
   * - ``protocol``
     - Flows 62 and 63 reach the barrier at their 91st record instead of
       their 59th, so that their true chains are held by then in every order,
       and four imitation headers after each anchor hold the derivative's
       spare slots past the barrier
   * - ``resumes``
     - Flows 90, 92 and 93 carry seven imitation headers in the record after
       their anchor, which keep every spare slot of either product until the
       last record that they reach, so that no relay runs when the imitation
       chain is checked
   * - ``s8/held``
     - Type 2 lines for relays of held relays

The self-test gained two items on one searching flow: a chain at a count of
2,046 is freed at its next header, which starts no chain, and the header after
it starts a new one; a header that only a held relay predicts starts a relay.
``nomatch`` must also show a relay that follows a held relay in every run.
All three failed on the former model.

Relays now depend on the slot count, and the slice's cases that the
derivative's bench reads must give the same truth, deadlines and events at 8
slots. Where a held chain in them had room for more relays at 8 slots, single
imitation headers after its anchor hold the slots that only the derivative
has, or every other slot, up to the last record that their length reaches or
past the end of the search. A build with 4 slots keeps those that find a free
slot and drops the rest, so such a chain has the same relays in both
products.

With these cases on the RTL of commit f6476db, ``python3
tests/model/test_model.py`` gave 20 passed, 0 failed, every run of
``tests/bench/run.sh verilator`` passed at 4 slots (24.9 s for the twelve),
and ``signoff run signoff/tlsrx_s8.toml --only bench`` passed all 15 items at
8 slots, among them the ten runs that read a case folder.

Protocol counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~

``protocol`` carries the three counterexamples of the protocol models. An
imitation chain under check loses its slot to the true chain in each of the
four slots, and the results are dropped: three flows resume on the true chain,
and with a zero hash subkey an event tally finds no exhaustion event after
three checks of the true chain. Two chains are held. After a context write a
resume command with the held anchor answers SLVERR, sets the error bit of
``CMD_STATUS`` and leaves the written context, and a resume command to the
other flow, still searching, answers OKAY and resumes it. Two tracked flows
then send one-beat runs in the orders A, B; A, B, B and A, B, B, B with headers
split across two runs of a flow.

The run was seen to fail on three copies of the RTL, each with one rule
removed:

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Reported
   * - A freed slot ends ``check_alive`` (candidate tracker)
     - Flow 60 not resumed, an exhaustion event with its true anchor
   * - Slots cleared by a context write and resume commands only in
       ``SEARCH`` (both guards, tracker and front end)
     - The resume command answered OKAY, ``CMD_STATUS`` 0, out_resume on
       flow 62
   * - S2 takes a run's first state from the tracker's view
     - Flow 64's split headers: wrong ``out_split`` and sequence

``shorts`` passed on the third copy.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the RTL of release 1.3, ``signoff run signoff/tlsrx.toml -j 4 --only
design,bench,coverage``, in a copy of the working tree of commit 5a8ac66,
reached 100% of lines (1,421 of 1,421) and 100% of branches (620 of 620). No
branch is left uncovered. The one that earlier releases left, the wait of
``PHASE_FOLD`` in the tag checker for a busy multiplier stage, was removed
after a proof showed that the stage is always idle there (Formal proofs).

Sign-off's mutant check on the working tree just before commit c01c7a8 (the
same RTL but for the slot ranks, which that commit sizes by ``SLOTS``) caught
28 of 30 mutants drawn over all modules (93.3%) and 19 of 20 in control logic
(95%). The whole sign-off of run 22, on the RTL of commit c01c7a8, caught 29
of 30 (96.7%) and 19 of 20; its survivors are the lost carry below and the
write-back buffer's ``entry_push[1]``, which the pipeline unit bench kills as
in earlier releases. The two survivors of the first draw lie in the slot loop: a second free slot that never takes the second
candidate, and a lost carry at bit 28 of the loss boundary's prefix adder. The
top-level testbench is locked, so the tests that kill them were added to the
pipeline unit bench. The rank limit at four slots that the design review found
(S-03) is tested by the same bench at 8 slots. Sign-off's report names only a
mutant's source line, so each fault below was written by hand into a copy of
the tracker and run in the simulator (seed 1) on the bench of commit 5a8ac66.
Every copy failed, and the RTL passes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Test
     - Reported
   * - A free slot of rank 1 never takes a candidate (``rank_is``)
     - ``pipeline``, candidates of one beat against the free slots
     - ``free slot 2 (rank 1) did not take the candidate at lane 10``
   * - The carry into bit 28 of the loss boundary's prefix adder is lost
       (``loss_boundary``)
     - ``pipeline``, a loss onto a header 2^28 bytes ahead
     - Flow 159 not resumed at its boundary
   * - Ranks capped at 4 with ``SLOTS`` at 8
     - ``slot_count``
     - ``free slot 4 (rank 4) did not take the candidate at lane 12``

The candidate tracker's ``check_lost`` term for a rewrite, ``rewrite_valid &&
rewrite_flow == check_flow``, passed every test of CI with ``==`` written as
``!=``. A context write, or a resume command that answers OKAY, for another
flow then drops the result of the running check, and its flow is checked
again at a later header. Flow 91 of ``resumes`` meets this, as flow 92's
resume command lands while 91's check runs, but flow 91 stops inside its
checked record there, so its bound allows for an abandoned check, and the
later resume that the fault gives (beat 3385 instead of 3335) lies before its
deadline (beat 3464). A write for the check's own flow also cancels the check
in the tag checker (``chk_cancel``), so no result follows in either form.
Flow 96 of ``resumes`` now stops where its first checked record ends, a
context write for flow 95 follows at once, and tracked flow 97 sends for
longer than any result latency before flow 96 sends the next header of its
chain, where it resumes. The header after that one is its deadline (Test
cases, Cases). The generator rejects the case unless every model run checks
flow 96 once, on that record, and the barrier's first step is the write; that
test returns false on the built case with one run's check taken out. The runs
below (run 45, commit 2f337cf) are on release 1.8's RTL, and on a copy of it
with the fault.

.. list-table:: Rewrite of another flow during a check
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``resumes``, RTL with the term inverted, Verilator and the four-state
       simulator
     - Fail, 197 failures: beat 5801 and the rest of the record go out
       without the decrypt flag, ``loss at beat 5655 of flow 96: no resume by
       beat 5800 (none later)`` and ``0 events of type 1 flow 96 anchor 0,
       expected 1 to 1``
   * - ``signoff run signoff/tlsrx.toml -j 4 --only bench`` on that copy,
       and the same for ``signoff/tlsrx_s8.toml``
     - SIGNOFF FAIL for both: bench 14 of 15 items, ``resumes`` the one
       failed run, first at beat 5801 of flow 96, with no resume by beat 5800
   * - ``resumes``, RTL
     - Pass in both simulators; flow 96 resumes at beat 5787, deadline 5800
   * - ``bash tests/bench/run.sh both``, RTL
     - 24 of 24 runs pass
   * - ``signoff run signoff/tlsrx.toml -j 4 --only bench,coverage,mutants``
       and the same for ``signoff/tlsrx_s8.toml``
     - Pass for both. Bench 15 of 15 items (12 runs); lines 100% (1,473 of 1,473),
       branches 100% (644 of 644); mutants 30 of 30 over all modules and 20
       of 20 in control logic

The model takes a check result that falls in a wait or a gap at the next beat
of any flow, so its runs can resume a flow later than the design does, and the
generator then rejects the case as a resume after its bound. The bound and the
FREE windows do not rest on the runs' resume beats. Flow 97's beats keep the
count of cycles moving in ``resumes`` for that reason.

Release 1.0's mutants
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tlsrx.toml`` was run with ``--only mutants`` before and
after the directed runs below, and with ``--only coverage`` and ``--only
lock,design,bench`` after them, each into its own folder. The run before was
made on commit 162fd76 with two jobs. The runs after were made with the files
described here on top of commit bee8a88, whose RTL is the same, with four jobs
for the mutants and two for the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
     - Time
   * - ``lock``, ``design``, ``bench``
     - After
     - Pass, 12 runs
     - 1 min 31 s
   * - Coverage, lines
     - After
     - 100 % (1,316 of 1,316)
     - 1 min 41 s
   * - Coverage, branches
     - After
     - 99.84 % (610 of 611)
     -
   * - Mutants, all (bar 26 of 30)
     - Before
     - 27 of 30
     - 11 min 28 s
   * -
     - After
     - 30 of 30
     - 5 min 41 s
   * - Mutants, control (bar 14 of 20)
     - Before
     - 17 of 20
     -
   * -
     - After
     - 19 of 20
     -

Both mutant runs drew the same mutants. In each, sign-off replaced two of the
draw over all modules and one in control logic that its proof showed to change
no output.


Six mutants survived the run before. Each is one gate on a bit of the
mutant select vector in the netlist that sign-off writes
(``mutants/mutated.v``), and the slot, lane or buffer entry that a mutant
changes was read there from the nets of that gate, since the report names
only the source line.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Directed test
     - After
   * - ``slot_here`` of slot 2 ignores ``s3_valid``, the state and the
       slot's validity (tracker, line 370)
     - ``tracker``, flow 80. Slot 2 is free after a second loss and still
       predicts the next true header, which must start a new chain
     - Caught, flow 80 not resumed by beat 490
   * - Bit 10 of ``boundary`` inverted in ``boundary_started`` (tracker,
       line 343)
     - ``tracker``, flow 82. Context read with *N* 1,022 bytes past the
       first byte of the flow's last beat (the mutant acts at 1,020 to 1,023)
     - Caught, ``DATA3`` reads ``85e19e01`` (``pending_len`` set), expected
       ``05e19e01``
   * - A resume command on the live registers does not count as a rewrite
       (tracker, line 263)
     - ``resumes``, flows 90 and 91. The command leaves flow 90's check
       running, so flow 91's first check is refused until the time-out
     - Caught, flow 91 resumed at beat 3720, deadline 3443
   * - A fetch does not wait for a first beat of its flow at S1 (front end,
       line 301)
     - ``review``. A context write to ``OFF`` against the release of a run
       of flow 31, in 24 steps of one cycle
     - Caught, flow 31 still marked after the write
   * - The write-back buffer does not shift entry 2 into entry 1 on a drain
       (front end, line 397)
     - None. Equivalent, see below
     - Survives
   * - ``source`` of slot 2, lane 0 inverted (tracker, line 413)
     - ``tracker``, flow 81. The true chain can advance only in slot 2
     - Caught, flow 81 resumed at beat 1277, deadline 816

Each directed test was seen to fail on its mutant in the run after, and every
run passes without one. ``resumes`` also carries the resume commands that
arrive while a check runs. In a run of the RTL with a temporary monitor on the
checker, flow 93's command (applied to its fetched word) and flow 90's command
(applied to the live registers) each found the checker busy with a check of
their own flow and cancelled it. Flow 92's command found flow 91's check
running and left it, and that check's result then resumed flow 91. The
reference model abandons a check on such a command, as the interface document
specifies (Check time-out), and its recovery bound no longer lets a check
refuse the headers of beats behind the barrier of a command that abandons it.
All earlier case folders were generated again unchanged.

The S1 wait was listed as one of the conditions that the pipeline model never
needed (Protocol models, Decisions), but that model's condition is a fetch's
wait for any first beat at S1, which the RTL does not have. The mutant removes
the RTL's wait for a first beat of the request's own flow. A copy of the
pipeline model without either wait still found no error (2,247,422 states,
302 s on one thread), because the model pushes a fetched and changed word into
the write-back buffer, where S1 finds it. The RTL writes that word straight to
the memory, after the run's read at S0, and S1 does not see it, so the run
goes on from the old word and later writes it back over the change.
``review`` reaches that cycle within its 24 steps.

The buffer mutant changes only entry 1 in a drain while three entries are
held, and the buffer never holds three. ``in_ready`` is high only while the
entries and the first beats in S0 to S3 number two or fewer, so a first beat
taken then makes three at most, and a push only turns a first beat at S3 into
an entry. These together therefore never exceed three. A third entry needs a
push without a drain while two are held. A drain is held off only by a read
for a first beat at S0, which with the first beat at S3 and two entries makes
four, or by the write of a fetched word, whose fetch needed an empty buffer in
the cycle before, so that at most one entry is held then. With at most two
entries, entry 1 after a drain is either past the count or written by a push
in the same cycle, and the merge at S1, the fetch wait and the memory write
read only entries below the count.

The buffer never holds three entries, which ``make formal`` proves (Formal
proofs). The drain mutant of release 1.0 is therefore equivalent.

Formal proofs
-------------

``make formal`` runs two proofs with the formal tools on the units as they
stand (``tests/formal``). Each reads its unit with every clock gate modelled as
the cell's latch and AND gate on a free clock and every input free,
``scan_en`` included, so it rests on no assumption about the neighbouring
units. The properties hold from the first reset on, and a step is half a clock
cycle. Property-directed reachability (abc pdr) and k-induction (smtbmc with
z3, depth 4) must each prove every property, and the script fails when an
engine gives no answer or a property is missing from the result.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Proof
     - Properties
   * - ``front_end_buffer``
     - The write-back buffer's entries and the first beats in S0 to S3
       number three or fewer, and two or fewer while ``in_ready`` is high. At
       most one entry is held while a fetched word is applied.
       ``buffer_count`` never reaches three. The memory read data is free.
       The commit register, by induction alone (pdr does not decide it in
       600 s): it is empty and never writes in the sweep, and is loaded only
       empty or writing; for one flow, any, the commit register and the
       buffer never both hold it, the one that holds it or else the memory
       holds its newest word (sweep, push or apply), a first beat at S1 of a
       flow that the live registers do not hold merges the newest word, and
       a request applies to it. These rest on ``scan_en`` low, on the
       tracker's live flow being the flow of the newest first beat past S3,
       and on the memory returning that flow's word in the cycle after its
       read; words are followed by ``rec_len[1:0]``, which every store moves
       with the rest of the word
   * - ``tag_checker_fold``
     - A beat is held only in ``PHASE_STREAM``. The multiplier stage is idle
       whenever the phase is ``PHASE_FOLD``, and the fold's multiply is
       launched there. The tag compare is left free, which only adds
       behaviour, and the unit's own concurrent assertion, which rests on the
       key store's timing, is left out

``make formal-bad`` repeats both proofs on broken copies, and fails unless
reachability finds a trace to the broken property and induction does not
close. The front end's copy admits a first beat when three are already
counted. The tag checker's copy launches the fold's multiply in
``PHASE_LOAD_H`` already, so the stage is busy in ``PHASE_FOLD``.

On the RTL of release 1.3, in a copy of the working tree of commit 5a8ac66,
``make formal THREADS=4`` passed both proofs with both engines in 8 s, and
``make formal-bad THREADS=4`` failed both copies as it must, in 2 min 54 s.

.. list-table::
   :header-rows: 1

   * - Proof
     - ``make formal``
     - ``make formal-bad``
   * - ``front_end_buffer``
     - pdr and induction pass, 2 s
     - ``never_three`` fails at step 527 (about 260 cycles after reset, most
       of them the context sweep), induction does not close, 161 s
   * - ``tag_checker_fold``
     - pdr and induction pass, 4 s
     - ``fold_stage_idle`` fails at step 77, induction does not close, 13 s

Clock gating
------------

Release 1.1 put the memories and 30 register banks behind clock gates
(specification, Power). The function does not change, so the top-level
testbench and its cases stayed as they were, and four checks were added
around them.

Each changed unit was checked for equivalence with its release 1.0 RTL by the
equivalence checker, with clock gates taken as enables, in runs outside make
during the change. The front end, tracker, resume marker with the egress
buffer, event queue, configuration registers and key store each passed alone.
The check reported a difference for a tracker whose live registers lacked the
applied request in their enable. The whole design did not finish within
1,500 s. Later, the tracker's live, retired and S3 registers and the header
search's S3 registers went back to release 1.0's text (specification, Register
clock gating), and those units were not compared again. The memory gates
cannot be compared this way, since the macros' clock pins differ. The four-state
reset check gave the same digest of every output as in release 1.0
(34ef92bb) on the RTL and both netlists.

``make gate-checks`` runs the twelve bench runs in Verilator with a checker
bound into every memory (``tests/bench/tlsrx_gate_checks.sv``). It fails a run
when a memory's clock rises while ``ce_in`` is low after reset, and prints
each memory's clock edges and accesses. Sign-off's bench may not bind into the
design, so the checker runs beside it, and CI runs it. ``make
gate-checks-bad`` holds every memory's gate open, and all twelve runs then
fail. The access duty of each memory, in percent of ``clk_core`` cycles, was:

.. list-table::
   :header-rows: 1

   * - Memory
     - ``workload``
     - ``recovery13``
     - ``recovery12``
     - ``shorts``
     - ``resets``
   * - Context and candidate (5 macros)
     - 39.4
     - 1.0
     - 0.9
     - 24.4
     - 83.5
   * - Key, IV and hash subkey (4 macros)
     - 0.0
     - 0.2
     - 0.1 or less
     - 0.1 or less
     - 0.0

The front end's memories are read for each first beat of a run and written
back for each run that ends, so their duty follows the segment length. The
key store is read once for each tag check. The figures are from ``make
gate-checks THREADS=4`` on the RTL of release 1.3, in a copy of the working tree
of commit 5a8ac66, where all twelve runs passed. On release 1.1's RTL (commit
09c1201) they were the same but for ``resets``, whose context and candidate
memories were clocked in 85.8% of the cycles.

The whole sign-off of release 1.1 (run 12) caught 30 of 30 mutants over all
modules and 19 of 20 in control logic, and coverage reached 100% of lines and
99.83% of branches (the ``PHASE_FOLD`` wait, since removed). Sign-off set aside
97 control mutants that change only a memory's idle pins, which include the
memory gates' enables, so the memory clock check above is what sees those. One
mutant survived, and a draw on the RTL of commit a7f3d71, before the slot
loop's registers went back to the free clock, left a second:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Answer
   * - ``entry_push[1]`` stuck at 1 (front end): entry 1 of the write-back
       buffer reloads the live word in every cycle
     - Entry 1 stays a second cycle only when a fetched request's write-back
       and a new first beat hold off two drains in a row. The pipeline unit
       testbench's ``write_between_evictions`` brings that about in 28 rounds
       and checks the evicted flow's context against the stream. It fails on
       the mutant (the context is one record behind) and passes on the RTL.
       The top-level testbench was locked for that release, so sign-off's
       count still showed the survivor. The rule test ``write_back`` (Rule
       tests) now kills it in the top-level testbench as well.
   * - Bit 0 of S3 type position -2 stuck at 1 (header search, commit
       a7f3d71 only)
     - Equivalent after reset. The gated register loaded the constant 0x17 at
       every reset edge and every beat, so its bit 0 was 1 in every state after
       the first reset. A formal proof of that passed once outside make, and
       failed on a copy whose gate lacked the reset in its enable. The header
       search's S3 registers are back on the free clock in release 1.1.

Command status and revision
---------------------------

Release 1.2 added bit 2 of ``CMD_STATUS`` (``not_searching``) and the
revision in the low byte of ``ID`` (interface, Registers) as a metal-only
change. From release 1.3 the function and its tests are part of the sources,
and release 1.3's base layers read 0x544C5303. Every bench that reads ``ID``
expects 0x544C5303, and the reference model gives each
``CMD_STATUS`` read of a case program its value, with bit 2 set only after a
resume command refused for a flow in ``OFF`` or ``TRACK``. A command that must
leave bit 2 at 0 is issued right after one that set it, so a bit that is not
cleared is seen. The ``protocol`` case's read after the refused command for
flow 62, now in ``TRACK``, changes from 2 to 6. The twelve runs of
``design.json`` are unchanged in number.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - Tests of bit 2 and ``ID``
   * - ``config/config``
     - The pipeline stand-in refuses a resume command unless the flow's stored
       state is 2 or 3 and returns the context word with its answer. A resume
       command in each of the four states, at a held and an unknown position.
       Each other target, read and write, and targets 6 and 7. Writes to
       ``CMD`` with each strobe other than 0xF. Reads while a slow context
       read and a slow refused resume are busy (1, then 0 and 6). A resume
       command cut off by ``rst_core_n`` at each of its four steps (2).
       ``rst_cfg_n`` at three steps of a refused resume, which the pipeline
       then takes once (0 after the reset). ``ID`` and ``CMD_STATUS`` as the
       read held through each reset in both phases (6 after ``rst_core_n``
       alone, else 0). The random traffic predicts bit 2 from the stand-in's
       state
   * - ``resumes``, ``nomatch``
     - Generated. Before any beat, resume commands for flow 95 (never
       programmed) and flow 90 (in ``TRACK``) set bit 2, and a context read and
       write, a write and a read of targets 1 to 4, and targets 6 and 7 clear
       it. A context word with state 3 written to flow 95 reads back as
       written, and the resume command that follows is refused with bit 2 at 0
       before a write of 0 puts the flow back in ``OFF``. Flow 93's context
       reads back with state 3, and a resume command at a wrong position is
       then refused with bit 2 at 0. So are commands at a wrong position for
       flows 92 and 7 in ``SEARCH``. The commands that resume flows 90, 92 and
       93 give 0, and one more for flow 93 after its resume gives 6 (the case
       descriptions in Test cases give the order)
   * - ``review``
     - After a refused resume for a flow in ``OFF``, writes to ``CMD`` with
       each strobe other than 0xF leave ``CMD`` and ``CMD_STATUS`` (6) as
       they were. ``CMD_STATUS`` is read back to back from before a context
       write, a refused resume and a hash read until their responses, and must
       read the old value, then 1, then the new value (0, 6 and 0)
   * - ``resets``
     - Each reset case sets bit 2 first and reads ``ID`` or ``CMD_STATUS`` in
       the first clk_cfg cycle after ``rst_cfg_n`` rises, or first after the
       sweep (6 after ``rst_core_n`` alone, else 0). Resume commands for a flow
       in ``OFF`` cut by ``rst_core_n`` 0 to 24 edges after they are taken
       read 2 when cut and 6 when answered before the reset (at 11, 16, 20
       and 24 edges). ``rst_cfg_n`` is asserted at the first busy read of a context
       write and of a refused resume for a flow in ``TRACK``. The first read
       after the reset gives 0, the written word reads back, and the refused
       resume left the context unchanged

The runs below were made on the RTL of release 1.2, the sources with its
patch applied, when the change was made. On release 1.3 the same tests pass
with the rest of the unit benches and the twelve runs. The RTL of release
1.2's base layers (``ID`` 0x544C5302, no bit 2) was run the same way from a
copy of the working tree in which only ``rtl/`` was replaced. Each sign-off
run wrote to its own folder with ``--out``.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Command
     - Release 1.2
     - Base layers
   * - ``bash scripts/run_unit_benches.sh config``
     - 2 passed. ``config/config``: 60,420 checks, 0.4 s, and 60,086 in
       Verilator, 66 s
     - ``config/config`` failed, 202 of 60,420 checks (198 of 60,086 in
       Verilator). ``config/event_queue`` passed
   * - ``signoff run signoff/tlsrx.toml -j 4 --only lock,design,bench``
     - Pass, 12 runs, 7.7 s of Verilator together, 56 s in all
     - All 12 runs failed (``lock`` not applicable in the copy)
   * - ``signoff run signoff/tlsrx.toml -j 4 --only
       lock,design,bench,coverage,mutants``
     - Pass. Lines 100 % (1,331 of 1,331), branches 99.83 % (590 of 591),
       mutants 30 of 30 and 19 of 20 in control logic, 6 min 25 s
     - Not run
   * - ``make gate-checks THREADS=4``
     - Pass, 12 runs
     - Not run
   * - ``make formal THREADS=4``
     - Pass, both engines
     - Not run

On release 1.2's base layers every run failed first at the ``ID`` read after
its first reset. ``resets``, ``review``, ``resumes`` and ``protocol`` also
failed on bit 2, and the unit testbench failed on every bit 2 check that
expects 1::

   BENCH FAIL at cycle 274: register 0000 reads 544c5302, expected 544c5303 (mask ffffffff)
   BENCH FAIL at cycle 153566: register 0024 reads 00000002, expected 00000006 (mask ffffffff)
   BENCH FAIL at cycle 1434: first read of 0024 after a reset answered 0 with 00000002, expected 00000006
   FAIL 3529000 read 0024: got 00000002 expected 00000006
   FAIL 5393000 CMD_STATUS after a write to CMD with strobe 00000000: got 00000000000000000000000000000002 expected 00000000000000000000000000000006

The draw of sign-off's mutants took two in the configuration registers, both
caught, and none on the lines of bit 2. The survivor is the front end's
``entry_push[1]`` of release 1.1 (Clock gating). Eight copies of the
configuration registers, each with one fault in bit 2, were run in the
simulator on the unit testbench and on ``resets``, ``review``, ``resumes``,
``protocol`` and ``nomatch``. Each failed the unit testbench and one or more
top-level runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Unit testbench
     - Top-level runs failed
   * - Not cleared when a command starts
     - 13 checks, first after target 6
     - ``resets``, ``review``, ``resumes``
   * - Set for ``OFF`` only
     - 21 checks
     - ``resets``, ``resumes``, ``protocol``
   * - Set without the error
     - 181 checks
     - ``review``, ``resumes``
   * - Not cleared by ``rst_cfg_n``
     - 9 checks (X after power-up)
     - ``resets``
   * - Set for ``CHECK`` too
     - 4 checks
     - ``resumes``
   * - Cleared by a write to ``CMD`` with any strobe
     - 30 checks
     - ``review``
   * - Set when ``rst_core_n`` cuts a resume command
     - 14 checks
     - ``resets``
   * - State taken from the staged word, not the answer
     - 73 checks
     - ``resets``, ``review``, ``resumes``

Eight-slot derivative
---------------------

``tlsrx_s8`` is built from the same sources with ``TLSRX_S8`` defined and
``TLSRX_SLOTS`` at 8, and ``design_s8.json`` gives its bench the same defines.
The top-level testbench instantiates the module that ``TLSRX_TOP`` names,
which the package sets to the product's top and the testbench to ``tlsrx``
where it is absent. In every run but ``resets`` the testbench fails when
``STATUS.SLOTS`` differs from the package's ``SLOTS``. On a copy of the RTL
whose ``STATUS`` gave 4 slots in an 8-slot build, ``nomatch`` failed with
``STATUS gives 4 slots, the build has 8``.

The derivative's bench keeps ten of the slice's runs, whose case folders the
model checks with the same truth at 8 slots, and adds ``slots`` and ``held``,
whose cases are described in the document Test cases (Eight-slot cases).
``nomatch`` and ``tracker`` are left out to stay within twelve runs, and
``held`` repeats their checks with the chains in the upper slots. A beat
holds at most six header candidates, one every three bytes, so slots 6 and 7
are reached only across beats, which both cases do with single imitation
headers in earlier records.

.. list-table:: Runs of ``design_s8.json`` in Verilator
   :header-rows: 1

   * - Run
     - Traffic
     - Time
   * - ``workload``
     - 64 flows, 64-byte segments, no loss
     - 1.22 s
   * - ``recovery13``, ``recovery12``
     - Loss recovery of TLS 1.3 and TLS 1.2 flows
     - 2.22 s, 2.23 s
   * - ``shorts``, ``events``, ``timeout``
     - Short segments, event queue, check time-out
     - 0.43 s, 0.31 s, 0.98 s
   * - ``resets``, ``review``
     - Resets in traffic, design review cases
     - 0.42 s, 0.86 s
   * - ``protocol``, ``resumes``
     - Counterexamples of the protocol models, resume commands during checks
     - 3.99 s, 2.19 s
   * - ``slots``
     - The true chain in each slot with all eight live, records whose next
       header lies in the flow's next beat, freed imitation chains in slots 4
       to 7, losses in mid-chain, a match in slot 7 applied to the memory word
     - 1.31 s
   * - ``held``
     - A chain held in each slot, resume commands to live and stored words,
       a candidate dropped in the beat that frees a slot, a stale slot 7
     - 2.39 s

The times are each run's wall time in ``signoff run signoff/tlsrx_s8.toml -j 6
--only lock,design,bench`` on commit 2266731, on a machine shared with other
jobs. All three checks passed, and all twelve runs with 1.0 beat a cycle in
``workload`` and a pass-through of 6 cycles. Sign-off counted 18.15 s of
simulation against the budget of 40 s. The twelve runs also passed in the
simulator, from ``tests/bench/tlsrx_tb.f`` with both defines added.
``signoff run signoff/tlsrx.toml -j 6 --only lock,design,bench`` passed the
slice's twelve runs on commit 21b159d in 14.33 s of simulation and on commit
023d6f5 in 15.53 s. On commit 21b159d, ``bash scripts/run_unit_benches.sh``
gave 8 passed, 0 failed, with ``slot_count`` building the pipeline bench with
``TLSRX_SLOTS`` at 8, and ``python3 tests/model/test_model.py`` gave 17
passed, 0 failed.

Each new run was seen to fail on copies of the RTL of commit 21b159d with one
fault, built at 8 slots and run in Verilator. A limit of six on the rank that
a free slot accepts is not among them, since no beat brings a seventh
candidate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - ``slots``
     - ``held``
   * - Slots 6 and 7 never take a candidate
     - Fails, flow 55 never resumes
     - Fails, the resume command of slot 7's flow answers SLVERR
   * - A slot freed by a beat takes a candidate of that beat
     - Passes
     - Fails, no exhaustion event for flow 102's anchor
   * - A loss clears slots 0 to 3 only
     - Passes
     - Fails, the command after slot 6's second loss answers OKAY
   * - Resume commands do not find slots 6 and 7, in the tracker and in the
       front end
     - Passes
     - Fails, the resume command of slot 7's flow answers SLVERR

``signoff run signoff/tlsrx_s8.toml -j 6 --only coverage,mutants`` on commit
2266731 reached 100% of lines (1,421 of 1,421) and of branches (620 of 620)
at 8 slots, and its mutant check passed.

.. list-table:: Mutants of the derivative
   :header-rows: 1
   :widths: 16 14 40 30

   * - Draw
     - Caught
     - Survived
     - Replaced
   * - All modules
     - 30 of 30
     - None
     - One proved equivalent, one set aside by rule
   * - Control logic
     - 19 of 20
     - ``entry_push[1]`` of the front end's write-back buffer stuck at 1
     - One set aside by rule

On the RTL of commit 21b159d, whose top took its name from a macro, the same
check compiled the RTL's own ``tlsrx_s8`` before the mutated one, ran every
mutant unmutated and caught 0 of 30. The figures above follow commit 12bf86c,
which writes the name out. Two mutants of the same draw survived earlier
versions of ``held`` in a copy of the tree with the name written out, and
were answered there. A stuck carry in the prefix sum that places slot 7's
next header when a flow is loaded from the memory word at S2 was killed by
two-beat runs of another flow between the held flows' segments, since one
run between them leaves the flow in the view. An inverted lane term in the
select of slot 2's new chain was killed by an exhaustion event whose anchor
is held in slot 2.

``entry_push[1]`` stuck at 1 overwrites the second entry of the write-back
buffer, which holds a word only while a write-back blocks the drain between
two evictions. No case run can time a command against traffic, since the
program waits for the egress port before each step. The rule test
``write_back`` in ``review`` does, and kills the mutant at 8 slots as at 4
(Rule tests). So does the pipeline unit bench: on a copy of the front end with
the fault, built with ``TLSRX_SLOTS`` at 8, it reported ``flow 3 after a write
between evictions: context 10a5d801..., expected 0054e401...``.

The function checks of the derivative's sign-off, run again with
``--record`` on the same commit (run 30, 14 threads), caught 29 of 30 over all
modules and 19 of 20 in control logic. Its survivor over all modules,
``u_candidate_tracker.s3_valid`` stuck at 1 where it selects ``post_base``
between ``s3_next_base`` and ``live_base``, lived through every run there, and
no bench kills it yet. The same run passed the bench and gate-level
simulation (24 of 24, the synthesized and the final netlist from three random
starts and from all ones).
S3 holds no beat with ``s3_next_base`` apart from ``live_base`` only after a
reset taken while a beat is at S2, which the pipeline unit bench now takes
(``reset_with_beat_at_s2``), and its check that ``live_base`` holds in every
cycle without a beat at S3 or a run entering at S2 kills the survivor: on a copy
of the RTL with the mutant applied by hand it failed at 4 and at 8 slots in the
four-state simulator and in Verilator (``live base moved from abc63e74 to
abc63e84 in a cycle without a beat at S3``).

The tracker has since registered that select's result as ``next_base``, and
``live_base``, ``s3_next_base`` and ``post_base`` are gone (Specification,
Slot loop). The bench's check now holds ``next_base`` in every cycle where S3
takes no beat, or sets it to the base that an entering run starts from. On a
copy of the tracker that loads ``next_base`` from a beat at S2 in reset, it
failed at 4 and at 8 slots in the four-state simulator and in Verilator
(``next base abc63e84, expected abc63e74 after a cycle without a beat taken
at S2``).

A later control draw of the derivative's mutant check left
``request_slot == 4'(slot)`` in the front end's ``chain_pick`` stuck at 0 for
slot 7 alive. A check result for a chain in slot 7 is then lost when it is
applied to the fetched context word, while every flow of ``slots`` that
resumed from slot 7 took its result in the live registers. Flow 57 of
``slots`` now pauses behind another flow while its match comes back (Test
cases, Eight-slot cases). On a copy of the RTL with the term held at 0 for slot
7 only, ``slots`` failed in Verilator and in the four-state simulator with
``loss at beat 9845 of flow 57: no resume by beat 9939 (resumed at beat
10202)``, after beat 9940 went out without its decrypt flag. The RTL passes
both, and ``signoff run signoff/tlsrx_s8.toml --only bench`` passed its twelve
runs with 22.3 s of simulation. ``signoff run signoff/tlsrx_s8.toml --only
bench,coverage,mutants`` then drew the same mutants and caught every one, 100%
of the draw over all modules and 100% in control logic, with 100% of lines and
branches covered (run 44).

Continuous integration
----------------------

CI runs ``bash .ci/run``, which runs each test that ``make print-tests`` lists
and counts one verdict line for each. Every test runs on the sources of the
landing, so the memory clock check and the proofs run on the release's RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it runs
   * - ``bench``
     - ``signoff run signoff/tlsrx.toml --only
       lock,design,bench,coverage,mutants``
   * - ``gates``
     - ``make gate-checks`` (Clock gating)
   * - ``formal``
     - ``make formal``, both proofs (Formal proofs)
   * - ``grades``
     - The faster grade's configuration against the lock, ``make
       check-design-files``, and both grades' functional constraints written
       as one file each
   * - ``synth``
     - Synthesis
   * - ``layout``
     - The layout through detailed placement and its netlist
   * - ``early``, ``early-fast``
     - ``signoff run --early`` on the placed DEF under each grade's
       configuration, side by side
   * - ``equivalence``
     - The placed netlist against the RTL in the equivalence checker
   * - ``floorplan``
     - ``make check-floorplan`` on the placed database
