Verification
============

``tlsrx`` is verified by its unit testbenches, by the self-checking top-level
testbench that sign-off runs on the RTL and the netlists, and by three checks
of its own for what sign-off does not measure: the outputs after each reset in
four-state simulation, scan shift through every chain, and the unit testbenches
in both simulators. Their output goes to ``build/checks/``. Each prints one
verdict line per run and exits non-zero on any failure, on a missing input or
when a tool cannot run.

The simulator's options for netlists and for a random start are taken from the
tools' make include (``SIM_NETLIST``, and ``SIM_RANDOM_START`` with
``RANDOM_SEED`` and ``RANDOM_MODULE``). A run that needs an option the include
does not define fails.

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
``tb/models``. The synthesized netlist (``build/synth/tlsrx.v``) and the final
netlist (``build/layout/final.v``, or ``final.def`` read with OpenROAD) run from
X on the PDK's cell models, read from the platform at run time, with timing
blocks off. Each LVT and SLVT cell is mapped to the RVT model of the same
function. A netlist that is not built yet is reported as skipped.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Time
     - Result
   * - RTL
     - X
     - 0.3 s
     - Pass, digest ``90406930``
   * - RTL, seeds 1 to 3
     - Random
     - 0.4 s each
     - Pass, same digest
   * - Synthesized netlist
     - X
     - 3.1 s
     - Pass, same digest
   * - Synthesized netlist, seed 1
     - Random
     - 42 s
     - Pass, same digest
   * - Placed netlist (``6_detail_place.def``)
     - X
     - 3.3 s
     - Pass, same digest
   * - Placed netlist, seed 1
     - Random
     - 60 s
     - Pass, same digest

The final netlist has not been written yet. The placed netlist was run in its
place with ``--final`` to show that the layout's netlists pass. ``design.json``
does not list ``rtl/tlsrx_cfg_bridge.sv`` yet, which ``tlsrx_cfg_regs``
instantiates, so the RTL runs above were made with ``--rtl`` on a copy whose
file list adds it. The check as committed fails to elaborate until the file
list names it.

The check was seen to fail on a copy of the RTL in which the reset of the event
queue's ``filled`` register was removed. The run from X failed in the first
cycle after the power-up reset, and seed 1 passed alone with another digest::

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

On the placed netlist of stage 6 (11,688 flip-flops) the check passed in
2.4 s with 1,542 shifts. Chains 0 to 7 hold 731 flip-flops and invert, chains
8 to 15 hold 730 and do not invert.

The check was seen to fail on two copies of that netlist. With the scan input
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

.. list-table::
   :header-rows: 1

   * - Bench
     - Simulator
     - Verilator
   * - ``aes``
     - Pass, 0.3 s
     - Pass, 33 s
   * - ``config/config``
     - Pass, 0.4 s
     - Fail, 38 s, one of 50,518 checks (a write to ``CMD`` answered OKAY)
   * - ``config/event_queue``
     - Pass, 0.1 s
     - Pass, 10 s
   * - ``header_search``
     - Pass, 0.2 s
     - Pass, 12 s
   * - ``pipeline``
     - Pass, 1.2 s
     - Fail, 33 s, 2 errors
   * - ``tag_checker``
     - Pass, 0.8 s
     - Pass, 25 s

That run of the working files took 2 min 33 s and gave 4 passed, 2 failed. The
``config`` and ``pipeline`` benches and the RTL under them were being changed
at the time. The script was seen to fail with ``+break_expected``, which the
``aes`` and ``config/event_queue`` benches take to expect one wrong value, and
both failed in both simulators::

   FAIL aes                  simulator FAIL    0.1 s, verilator FAIL   27.3 s
   FAIL config/event_queue   simulator FAIL    0.1 s, verilator FAIL   14.9 s
   0 passed, 2 failed

Top-level testbench
-------------------

The top-level testbench (``tb/tlsrx_tb.sv``) runs the ten runs that
``design.json`` lists. Eight read a case folder that ``model/gen_cases.py``
generates with the reference model, and ``resets`` and ``review`` make their
own traffic. The case files and the rules by which the testbench judges them
are described in the document Test cases.

.. list-table:: Runs in Verilator, as sign-off ran them
   :header-rows: 1

   * - Run
     - Traffic
     - Time
   * - ``workload``
     - 64 flows, 64-byte segments, no loss
     - 0.5 s
   * - ``recovery13``, ``recovery12``
     - Loss recovery of TLS 1.3 and TLS 1.2 flows
     - 1.2 s, 1.5 s
   * - ``nomatch``, ``timeout``, ``events``, ``shorts``
     - Exhaustion, check time-out, event queue, short segments
     - 0.2 s, 0.4 s, 0.1 s, 0.2 s
   * - ``resets``, ``review``
     - Resets in traffic, design review cases, register rules
     - 0.1 s, 0.2 s
   * - ``protocol``
     - Counterexamples of the protocol models
     - 1.9 s

The ten runs took 6.4 s together, against a budget of 40 s.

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

The model's self-test now also runs every recovery case with one latency per
key size and with random latencies for each check, and holds them to the
committed deadlines and event ranges. On the former ``recovery13`` and
``recovery12`` it reported six late resumes in four flows, flow 9 at beat
8540 among them.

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

``signoff run signoff/tlsrx.toml`` was run with ``--only lock,design,bench``,
``--only coverage`` and ``--only mutants``, each into its own folder, on two
cores.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Final run
     - Time (final)
   * - ``lock``, ``design``, ``bench``
     - Bench fail (``recovery13``)
     - Pass, 10 runs
     - 2 min 2 s
   * - Coverage, lines
     - 99.70 % (1,312 of 1,316)
     - 100 % (1,316 of 1,316)
     - 2 min 6 s
   * - Coverage, branches
     - 99.02 % (605 of 611)
     - 99.84 % (610 of 611)
     -
   * - Mutants, all (bar 26 of 30)
     - 26 of 30
     - 27 of 30
     - 13 min 42 s
   * - Mutants, control (bar 14 of 20)
     - 14 of 20
     - 17 of 20
     -

The branch that stays uncovered is the wait of ``PHASE_FOLD`` in the tag
checker for a busy multiplier stage. ``PHASE_FOLD`` follows ``PHASE_LOAD_H``,
which follows ``PHASE_WAIT`` only with the stage idle, and neither launches a
multiply, so the stage is always idle there. It is not excluded, because an
exclusion by its text would also remove the covered waits of the other
phases.

Six mutants survive the final run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``slot_here`` of one slot ignores validity and state
     - A free slot's stale prediction must land in the beat of a true
       candidate. The first protocol case caught it by such a coincidence
   * - ``boundary_started`` bit 10 of ``boundary`` inverted
     - Acts only when *N* lies 1,024 to 1,027 bytes ahead of a beat, and no
       run was found in which the wrong pending bit reaches an output
   * - A resume command on the live path does not count as a rewrite
     - Only cancels a check of the resumed flow earlier. The result of that
       check is dropped in ``TRACK`` either way
   * - A fetch does not wait for the flow's first beat at S1
     - The pipeline model found this wait never needed (Protocol models,
       Decisions)
   * - The write-back buffer does not shift on a drain
     - Needs two buffer entries and a drain while the second one is the
       only copy of its flow. ``protocol`` and ``shorts`` reach two entries
       without it
   * - ``source`` of one slot and lane inverted
     - Not found: the slot and lane of the cell are not named in the report,
       and runs that use every slot pass
