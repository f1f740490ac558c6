Cymophane-TLSRX specification
=============================

The slice ``tlsrx`` is one of four identical receive resynchronizers of the
storage DPU, one per 100G port. It sits between the TCP offload and the
AES-GCM decryption pipeline. In normal operation it passes every 128-bit beat
through unchanged and marks each byte with its TLS record, whether the record
is to be decrypted, and the record's 64-bit sequence number. When the TCP
offload reports lost segments on a flow, the framing of that flow is unknown.
The slice then stops marking the flow for decryption, searches the following
bytes for TLS 1.2 and 1.3 AES-GCM record headers, confirms a boundary by
chaining headers through their lengths and by checking one record's GCM tag
against eight sequence-number hypotheses, and resumes decryption at the next
record boundary. The downstream pipeline is told by a marker on the resumed
record, and firmware by an event.

The slice is one flat level on ASAP7 with the routing stack cut to M1 to M7,
and runs at 1.06 GHz, or at 1.12 GHz as the faster speed grade. It holds 9
SRAM macros and 51,365 standard cells after synthesis, 9,883 of them
flip-flops (run 18). The eight-slot derivative ``tlsrx_s8`` holds 11 SRAM
macros (Eight-slot derivative). The behaviour at the ports, the
registers, the memory words and the events are in the interface document
(Interface). The signals between units are in Unit boundaries.

Targets
-------

The third column gives release 1.3 on its final layout, from the whole
sign-offs of runs 22 (943 ps) and 23 (893 ps) and the own checks on that
build. Own checks are the project's scripts for what sign-off does not
measure. Every target holds at both speed grades (Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Target
     - Release 1.3
   * - ``clk_core``
     - 943 ps (1.06 GHz), or 893 ps (1.12 GHz) at the faster grade
     - Setup slack +65.3 ps at 943 ps and +15.3 ps at 893 ps, at SS
   * - ``clk_cfg``
     - 1,886 ps (1,786 ps at the faster grade), divided from ``clk_core`` in
       the block
     - Setup slack +150.9 ps and +100.9 ps at SS
   * - Hold
     - Slack of at least 0 at SS and FF
     - +8.6 ps at FF, +30.6 ps at SS
   * - Scan shift
     - 10 ns, 16 balanced chains
     - Setup slack +5,406.0 ps at SS. 16 chains of 622 and 623 flip-flops,
       flushed (own check)
   * - Timing corner
     - SS, 0.63 V, 100 C, 5% OCV; hold also at FF
     -
   * - Uncertainty
     - 30 ps setup, 10 ps hold
     -
   * - Port budgets
     - ingress and egress 380 ps, event port and ``cfg_phase`` 500 ps,
       AXI4-Lite 940 ps, resets and test inputs 380 ps, all 4.0 ns in shift;
       the same at both grades
     - Met
   * - Insertion delay
     - 350 ps (``clk_cfg`` 420 ps)
     - 322.7 ps, ``clk_cfg`` 322.7 ps (own check, estimate)
   * - Skew
     - 80 ps
     - 35.4 ps, ``clk_cfg`` 23.5 ps (own check, estimate)
   * - Clock transition
     - 100 ps on every clock path, both modes
     - 72.5 ps at SS (own check, three corners)
   * - SLVT share
     - at most 28% of instances
     - 17.0% (own check)
   * - Outline
     - 1.6:1 rectangle, 48% utilization
     - 270.544 x 169.090 um, 1.600:1, 48.38% (own check)
   * - Power grid
     - at most 35% of M7 tracks and 20% of M6 tracks
     - 20.1% of M7, 11.4% of M6 (own check)
   * - Static IR drop
     - 3% per rail
     - 0.39% at 893 ps (estimate)
   * - Power
     - at most 50.0 mW in the workload run at TT
     - 35.5 mW at 943 ps and 36.5 mW at 893 ps (estimates)
   * - Pass-through
     - at most 9 cycles, ingress to egress port register
     - 6 cycles
   * - Throughput
     - one beat a cycle in and out (136 Gb/s, 143 Gb/s at the faster grade)
       for segments of 64 bytes or more
     - 1.0 beat a cycle

The insertion delay and skew are estimates because the latest clock pins are
the memories' clock pins, loaded as their typical-only views give them. The IR
drop counts the memories at the figures under Memories, not from a power view.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Flow front end
     - ``tlsrx_front_end``
     - Ingress port register, context and candidate memory read, bypass
       and write-back, loss detection, context sweep, firmware requests
   * - Header search
     - ``tlsrx_header_search``
     - Header candidates at all 16 offsets of each beat and across beats
   * - Candidate tracker
     - ``tlsrx_candidate_tracker``
     - Live context and ``SLOTS`` slots of the flow at S3, one-cycle loop,
       record boundaries, check dispatch and result application
   * - Tag checker
     - ``tlsrx_tag_checker``
     - Record realignment, GHASH at one multiply a cycle, 8 hypotheses
   * - AES engine
     - ``tlsrx_aes_engine``
     - AES-128/256 tag masks on a 32-bit datapath, clock gated when idle
   * - Key store
     - ``tlsrx_key_store``
     - Key, IV and hash subkey memories
   * - Resume marker
     - ``tlsrx_resume_marker``
     - Record fields, resume marker, checker tap, egress buffer and port
       register
   * - Configuration
     - ``tlsrx_cfg_regs``, ``tlsrx_event_queue``
     - AXI4-Lite registers on ``clk_cfg``, memory commands, event queue
   * - Clocking
     - ``tlsrx_clock_divider``, ``tlsrx_clock_gate``
     - ``clk_cfg`` divider and ``cfg_phase``, clock gate wrapper

``SLOTS`` sets most of the area. It may lie between 4 and 12, and for the
slice is chosen after the first synthesis to bring the instance count nearest 50,000. The
throughput does not depend on it. The candidate memory holds 80 bits a slot,
so it needs ceil(80 x ``SLOTS`` / 128) macros.

The first synthesis of the whole design (run 01) gave 69,332 instances at 8
slots and 58,744 at 4, so each slot costs about 2,650 instances, and 4 slots
come nearest 50,000. ``SLOTS`` is therefore 4, and the candidate memory is
three 256x128 macros (320 bits a flow) in place of the planned five, for 9
macros in all. The instance count stays above the plan because the front end
keeps the whole context and candidate word of a flow in its live, write-back
and pending registers, and the resume marker's egress buffer holds 8 beats.
With 4 slots the loss-recovery cases still resynchronize every flow, and
candidates found while every slot is busy are dropped, as the interface
specifies. The derivative ``tlsrx_s8`` keeps the planned 8 slots and five
candidate macros, 11 macros in all (Eight-slot derivative).

The AES engine follows the 32-bit datapath with clock gating of "Low-Power
Implementation of a High-Throughput Multi-core AES Encryption Architecture"
(Section I and Section II-A) and the on-chip key expansion of "Design and
Implementation of Low Power AES Based Crypto-Processor" (Proposed
Crypto-Processor Design).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Ingress port register. The flow index addresses the context and
       candidate memories when the flow changes
   * - S1
     - Memory read data (218 ps clock to output in the macro model), merged
       with any write-back of the same flow still in flight, in the write-back
       buffer or the commit register
   * - S2
     - Header search over the beat and the flow's straddle state. A run whose
       flow has just left S3 takes its state from the tracker's live copy. A
       context write issued for the live flow replaces the straddle and the
       TLS version
   * - S3
     - Slot update (one-cycle loop) and the record boundary of a tracked flow
   * - S4
     - Record fields and resume marker. The tag checker taps the beat here
   * - S5
     - Egress staging
   * - S6
     - Egress port register, head of the 8-entry egress buffer

A beat accepted at edge *n* is in the egress port register at edge *n* + 6,
inside the limit of 9. Beats are held only at S0. Ingress is throttled by
credit, so that the beats in S0 to S5 and the egress buffer never exceed its
8 entries. Six beats in flight and one or two waiting in the buffer keep one
beat a cycle flowing while ``out_ready`` is high.

The context and candidate memories are single-port. A change of flow needs one
read at S0 and, later, one write-back of the previous flow. With segments of
64 bytes (4 beats) each memory has 4 cycles for one read and one write-back,
so ``in_ready`` stays high. Shorter segments may take ``in_ready`` low for the
write-back cycles. A check result or firmware request whose flow is out of the
pipeline is fetched in a cycle without a read at S0 or a write-back, and
applied in the next cycle, which the port then leaves free. A first beat taken
in the fetch cycle reads the memories in that next cycle, and the apply is
then aborted and the request fetched again. Segments of 4 beats or more
leave the next fetch a free apply cycle, but shorter segments of alternating
flows can abort every fetch, so after a second abort of the same request
``in_ready`` stays low until the request has been applied. The applied word
goes to the commit register and is written to the memories in that free slot
of the next apply, or in any earlier cycle without the sweep, a read, a
write-back or a fetch, never from the memory output in the cycle of its read.
Until then the S1 merge and a fetch of its flow take the commit's word (order
of the merge: live registers, write-back buffer, commit register, memory); the
commit is dropped by reset, and when its flow comes back newer into the
write-back buffer.

Because the smallest AES-GCM record and its header take 22 bytes, the next
header of a chain always lies in a later beat, so each slot advances at most
once a beat. The slot registers of the flow at S3 are updated in a one-cycle
loop, which lets a short record put the next header in the flow's very next
beat.

A slot counts its chain's headers after the anchor in 11 bits
(``COUNT_BITS``), which the 80-bit slot has room for. A chain counts at most
2,046 and is freed at the header that would be its 2,047th, so the count is
always exact and the next header starts a new chain (interface,
Resynchronization). A chain reaches that header only when it stays held or
refused for about 45 KB of the shortest records. The test for the limit
(``count_at_limit``, the count's ten upper bits) comes from the registered
count and joins the lane's miss term in the slot's free decode, so the loop
gains no gate.

The slot's last bit (``relay``) marks a relay chain (interface,
Resynchronization). A held chain claims no header, because its anchor may lie
inside a record even when every later header that it predicts is real, and a
held chain that claimed them would keep every other chain off the true
records. A header that only held chains predict starts a relay in a free
slot, anchored on that header. The relay claims its headers until it is held
in turn, and its own next header then starts the next relay, so a chain of
relays reaches a relay anchored on a record header whenever a free slot is
left. Whether a slot claims is decoded from its registered ``held`` bit beside
``here``, and the relay mark is one more bit of the one-hot select that gives
a new chain its anchor.

Slot loop
~~~~~~~~~

At the faster speed grade (see Speed grades) the slot loop closes at 893 ps.
It keeps its single cycle: the state that the tracker computes for a flow's
beat at S3 is in the live registers at the next edge, where the flow's next
beat at S3 reads it. From release 1.3 every compare, sum and select that does
not depend on the previous beat's result is made in the cycle before, and the
loop starts from registers that already hold the decoded answers.

In each cycle with a beat at S3 the loop computes, in this order:

#. The lanes where slots expect a header (``here``): a slot's ``live_search``
   bit, ``s3_scan`` and the decode of the 4 low bits of its position.
#. For each slot, whether the header search reports a header at its lane
   (the chain advances) or not (the slot is freed), and the lanes that no
   slot claims. A held slot claims none, and the lanes that only held slots
   predict are marked for a relay.
#. The rank of each unclaimed candidate, counted in a prefix network of
   thermometer codes that stop at ``SLOTS``, since only ranks below ``SLOTS`` can meet
   a free slot, and the candidate that each free slot takes.
#. Each slot's next position, the lanes after its own or its new lane, and
   the anchor and relay mark of a new chain, selected one-hot through
   balanced OR trees from values that the beat's registers give.
#. The flow's boundary, record length, record sequence and state after the
   beat, and the ``live_search`` bit of each slot for the next beat.

A slot that advances or starts in a beat therefore has its new position and
its ``live_search`` bit at the next edge, and a short record whose next header
falls in the flow's very next beat is met there. The slot fields take the
result of the beat in every cycle, because without a beat no slot moves. The
fields of a free slot that takes no candidate are never read, so the selects
of a slot's fields wait for its valid bit and not for the allocation.

.. list-table:: Registers that the loop starts from
   :header-rows: 1

   * - Register
     - Holds
     - Formed
   * - ``live_search`` (one a slot)
     - The slot is valid, its flow is in ``SEARCH``, and its next header's
       fifth byte is in the flow's next beat
     - With the slot's position, at the end of the loop or from the word that
       a run's first beat brings
   * - ``s3_scan`` (one copy a slot)
     - A beat is at S3, it is no loss beat, and no request is applied with it
     - At S2
   * - ``s3_shift``
     - The bytes by which the slots' positions move, 0 without a beat at S3
     - At S2
   * - ``s2_live``
     - The beat at S2 finds its flow's state in the tracker's view
     - At S1, from the flow that the live registers hold
   * - ``apply_write``, ``apply_track``, ``apply_hold``, ``apply_retry``,
       ``apply_rec_seq``, ``apply_ahead``
     - A request decoded into its effects on the flow and on one slot, with the
       record sequence of a match and the slot's position after the beat
     - When the request is prepared, one cycle before it is applied
   * - ``apply_boundary_write``, ``apply_boundary_track``,
       ``apply_state_write``, ``apply_state_track``
     - Copies of ``apply_write`` and ``apply_track`` that select the boundary
       alone, or the state and the slots' valid bits alone
     - As the above
   * - ``next_base``
     - The base of the next beat of the flow in the live registers
     - From the beat that S3 takes at the edge, or the base that an entering
       run starts from
   * - ``view_base``
     - The base of the view, live or retired
     - ``next_base`` of the cycle before, since the flow that leaves S3 takes
       the base that the live registers would have kept

The following moved out of the loop or off its longest paths:

* The compare of a slot's position with the next beat, and the checks of the
  flow's state and of the slot's valid bit, which ``live_search`` holds.
* A request's effects. In the loop a request is a two-way select on
  registered values. The record sequence of a match is the request's sequence
  plus the slot's count after the beat, added through the count's 11 bits
  and a carry. Both sums start from the count before the beat, and a header
  of the slot in the beat selects the one that adds 1. A firmware write takes the word's fields from ``req_word`` itself,
  because the front end holds the word from the request to the end of the
  apply (an assertion in the tracker checks it).
* The loss terms. A request is never applied with a loss beat at S3, because
  the front end issues none while the loss is at S2 (an assertion in the
  tracker checks it). The boundary after a loss beat therefore starts from the
  live registers and takes the hole from a register of S3. The boundary is one
  addition, and the boundary less the beat's bytes is one sum of three
  operands.
* The lost bytes of a check. The boundary's position is summed once from the
  live registers and passed to the tag checker with the chosen slot's anchor.
  The checker subtracts its registered copies in the first step of its
  division, which needs only the top bit of the difference. No check starts
  with a loss or a request, so they need neither correction.
* The slot of a request. It is picked one-hot, from the resume compares or
  from ``req_slot``, and its lanes select the header position once for all
  slots. A slot that a request can act on stays valid through the beat, so its
  position never waits for the allocation of free slots.
* The selects of the bases that S2 reads. The base of a run's next beat and
  the base of the view are registers of their own, so the gap that a loss
  beat takes at S2 is summed from registers behind one select.
* The fan-out of the loop's first registers. ``s3_scan`` has one copy for
  each slot's 16 lanes, and the state and valid bits that start the
  allocation take a request through copies of their own.
* The flow compare for a run's first beat, made a cycle early on the beat at
  S1, since the view of the next cycle holds the flow that the live registers
  hold now. The front end reads the same register for the header search's
  straddle.

The loop's sums for the boundary and the record length, the positions that
a run's first beat loads at S2, the count sums of a match or resume command in
the tracker and the front end, and the checker's window estimate are written
as parallel-prefix adders (``prefix_sum`` and ``prefix_sum3`` in
``tlsrx_pkg``). The other sums are plain additions, and synthesis chooses the
form of each for its timing. Where
only the low bits of a wide sum are late, the high bits take an increment of
their own, which the carry selects.

Other short paths
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Change
   * - Event queue
     - ``evt_ready`` to the entries' clock gates
     - The queue is a ring of four entries with a write pointer. A push
       writes the entry at the write pointer, so an entry's gate is enabled
       by a push alone. A head register holds a copy of the oldest entry for
       ``evt_data``, and the entry after it lies ``level`` - 1 entries behind
       the write pointer, so no read pointer follows ``evt_ready``.
       ``evt_ready`` selects between two heads formed before it and moves the
       level
   * - Egress buffer
     - ``out_ready`` to the head's data select
     - The head loads from the store whenever the store holds a beat, so its
       229-bit select waits for the store count
   * - Egress buffer
     - ``out_ready`` to the head's valid bit, pointers and count
     - The valid bit is one sum (a beat in the store, a push, or a valid head
       not taken), so ``out_ready`` reaches one input of one gate before it.
       The pointers and the count load behind clock gates of their own, and
       the count's step is told by the push alone
   * - Front end
     - ``in_valid`` to S0
     - The flow compare of a beat taken reads ``s0_flow``, which holds the
       flow of the last beat taken, and ``s0_first`` loads behind S0's gate,
       so ``in_valid`` reaches one input of each gate before ``s0_valid`` and
       ``last_valid``
   * - Tracker
     - The view's select to S2 and to the front end
     - The tracker and the front end read one view of the retired and live
       registers. A copy of its select register selects the flow and the
       valid bit, which the front end's compares need first. The view's base
       is a register of its own (Slot loop)
   * - Tag checker
     - Record sequence
     - One adder adds the quotient or 1 to the low 33 bits of the sequence,
       and its carry increments the high 31 bits
   * - Tag checker
     - Beat into the realignment buffer
     - The beat is rotated by whole bytes in a barrel of four levels, not as
       the OR of two shifts
   * - Tag checker
     - Product into ``opb``
     - The product enters the last select of ``opb`` alone
   * - Tag checker
     - Check fields into the cipher length
     - The cipher length is computed from the registered length and version,
       so a check's start does not wait for the subtraction
   * - Front end
     - Request sequence, and the record sequence of a fetched word
     - A result's sequence less its count and a firmware sequence, each plus
       one, share one adder. A match adds the chain's count to the low 11
       bits, and the carry selects the increment of the high bits

The ports behave as in release 1.2, cycle for cycle, and the pass-through
stays at 6 cycles. Synthesis at 893 ps found release 1.2's RTL out of reach by
355 ps and built the whole netlist for a relaxed clock. With these changes,
synthesis at high effort (``make synth``) estimates that 893 ps is met with
2 ps to spare, for 51,365 cells against 50,579, 9,883 registers against 9,915,
and 18,499.9 um2 of cells and memories against 18,322 (+1.0%). Synthesis
spends any spare time on area, so the estimate shows almost no margin.

Memories
--------

All macros are the kit's ``fakeram_256x128`` (16.72 x 84.0 um) and
``fakeram_256x64`` (16.72 x 42.0 um), single-port, on ``clk_core``, each behind
a wrapper. Their timing and power views are typical-only. The constraints
scale their timing to each corner (Memory timing), and the power of the
workload run rests on the typical view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word
     - Read by
     - Written by
   * - Candidate list
     - 3 x 256x128, 5 in ``tlsrx_s8``
     - 4 slots of 80 bits, 8 in ``tlsrx_s8``
     - Front end
     - Front end (write-back buffer, commit register, sweep)
   * - Flow context
     - 2 x 256x64
     - Next header, record sequence, state, straddle, record length
     - Front end
     - Front end only (write-back buffer, commit register, sweep)
   * - Key
     - 2 x 256x128
     - AES-128 or AES-256 key
     - Key store, for the checker
     - Firmware
   * - IV
     - 1 x 256x128
     - IV or salt, version, key size
     - Key store
     - Firmware
   * - Hash subkey
     - 1 x 256x128
     - *H*
     - Key store
     - Firmware

The context and candidate memories take one access a cycle, at one address:
the sweep, the read at S0, the write-back buffer's oldest entry, a request's
fetch, or the commit register's write, in that order. Their write data come
from registers only, the buffer's entry 0 or the commit register, so that no
path runs from their read data to their write data.

For IR analysis each 256x128 counts 2.0 mW and each 256x64 1.2 mW, 16.4 mW
in all for the slice and 20.4 mW for the derivative. The word maps are in the interface document (Context and candidate
words).

Memory timing
~~~~~~~~~~~~~

The macros' views give one clock-to-output of 218 ps, a setup and a hold of
50 ps on every input, and flat tables, at every corner. The functional
constraints of every configuration scale these figures to the corner by the
ratios that the kit's own registers show between their SS, TT and FF views.
``scripts/memory_ratios.py`` reads the kit's Liberty files and gives them at
40 ps of clock and data slew and 5.76 fF of load, the larger of rise and fall:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cell
     - SS
     - TT
     - FF
     - SS/TT
     - FF/TT
   * - Clock to output
     - ``DFFHQNx1_ASAP7_75t_L``
     - 92.6 ps
     - 65.1 ps
     - 48.1 ps
     - 1.42
     - 0.74
   * - Setup
     - ``DFFHQNx1_ASAP7_75t_L``
     - 11.4 ps
     - 6.7 ps
     - 4.5 ps
     - 1.71
     - 0.67
   * - Hold
     - ``DFFHQNx1_ASAP7_75t_L``
     - 19.5 ps
     - 13.4 ps
     - 12.5 ps
     - 1.46
     - 0.94
   * - Clock to output
     - ``SDFHx1_ASAP7_75t_R``
     - 124.7 ps
     - 84.9 ps
     - 60.6 ps
     - 1.47
     - 0.71
   * - Setup
     - ``SDFHx1_ASAP7_75t_R``
     - 33.2 ps
     - 22.3 ps
     - 16.9 ps
     - 1.49
     - 0.76
   * - Hold
     - ``SDFHx1_ASAP7_75t_R``
     - 5.2 ps
     - 3.1 ps
     - 3.4 ps
     - 1.68
     - 1.08
   * - Delay
     - ``BUFx4_ASAP7_75t_L``
     - 45.1 ps
     - 34.3 ps
     - 27.1 ps
     - 1.32
     - 0.79
   * - Delay
     - ``INVx2_ASAP7_75t_L``
     - 29.4 ps
     - 22.5 ps
     - 17.2 ps
     - 1.31
     - 0.76
   * - Delay
     - ``NAND2xp5_ASAP7_75t_L``
     - 61.3 ps
     - 44.3 ps
     - 34.1 ps
     - 1.38
     - 0.77

Each memory figure takes the registers' ratio that is worst for its check.
The clock-to-output takes the largest ratio at SS (1.47) and the smallest at
FF (0.71), setup the largest at SS (1.71) and at FF (0.76), and hold the
largest at both (1.68 and 1.08). The gates' delays scale by less than the
registers' clock-to-output, so the registers' ratio is the pessimistic choice
for a read path whose make-up the view does not give. On-chip variation adds
5% to the late and takes 5% from the early delays, as it does for every cell.
At no corner does a memory's delay derate come closer to 1 than the 10% that
an instance with a typical view alone is given, and no check is eased below
the view's own figure, because sign-off counts such a derate as one that
helps. Setup at FF therefore stays at 50 ps, where the ratio would give 38 ps.

.. list-table:: Memory timing by corner
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Clock to output, late (derate)
     - 336.5 ps (1.5435 = 1.47 x 1.05)
     - 239.8 ps (1.10)
     - 239.8 ps (1.10)
   * - Clock to output, early (derate)
     - 196.2 ps (0.90)
     - 196.2 ps (0.90)
     - 147.0 ps (0.6745 = 0.71 x 0.95)
   * - Setup (check derate)
     - 85.5 ps (1.71)
     - 50 ps (1.00)
     - 50 ps (1.00)
   * - Hold (check derate)
     - 84.0 ps (1.68)
     - 50 ps (1.00)
     - 54.0 ps (1.08)

The constraints apply these as derates on the two library cells,
``set_timing_derate -cell_delay`` for the clock-to-output and ``-cell_check``
for setup (late) and hold (early). A derate scales the macro's own arcs, so it
holds on every path into and out of every memory, shows in each path report
as the memory's clock-to-output and library setup or hold time, and reaches
the block's timing views through the timer. A clock uncertainty on the
memories' clock pins, as release 1.4 gave the derivative, adds margin to the
checks alone, leaves the clock-to-output typical and replaces the clock's own
uncertainty, so it is not used.

The constraints find the corner from the libraries that are loaded. Sign-off,
the timing views and every own check load one corner a session and get that
corner's figures. Synthesis and placement load the slow corner. After the
clock tree, the layout's sessions load the slow and the fast corner together,
and a derate cannot differ between them, so late delays and setup take the SS
figures and early delays and hold the FF figures. Those are the figures of
setup at SS and of hold at FF. Hold at SS and setup at FF are then judged with
the other corner's memory figures in the layout's sessions, and exactly in
sign-off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion delay
     - Skew
   * - ``clk_core``
     - Port, southwest corner
     - 943 ps
     - 350 ps
     - 80 ps
   * - ``clk_cfg``
     - ``clk_core`` through the divider's clock gate
     - 1,886 ps
     - 420 ps
     - 80 ps
   * - ``clk_shift``
     - Port ``clk_core`` in shift mode
     - 10 ns
     -
     -

The divider is a clock gate on ``clk_core`` whose enable register toggles every
cycle. ``clk_cfg`` is a generated clock on the gate's output. Paths between
``clk_core`` and ``clk_cfg`` are synchronous and timed as one clock and its
half-rate copy. There is no asynchronous crossing and no synchronizer. A
``clk_core`` signal read in the ``clk_cfg`` domain is held for two cycles or
until acknowledged, so that a ``clk_cfg`` edge sees it.

While both resets are low the enable register is held at 1, so ``clk_cfg`` runs
at the ``clk_core`` rate and every ``clk_cfg`` register takes its reset.
``cfg_phase`` is held low meanwhile, so the chip's AXI master never sees two
phase marks closer than 1,886 ps. The reset rules at the ports are in the
interface document (Resets).

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
   * - ``func``
     - ``constraints/tlsrx_func.sdc`` or ``constraints/tlsrx_fast_func.sdc``,
       by speed grade, and ``constraints/tlsrx_s8_func.sdc`` for the
       derivative
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``constraints/tlsrx_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1; the divider's gate is open, so both
       domains run on ``clk_shift``

Speed grades
------------

The slice has two speed grades on one layout. The grade is a choice of
``clk_core`` period made by the chip, not a property of the part: the same
netlist, DEF, GDS, abstract and timing models serve both, and each grade has
its own functional constraints and its own sign-off.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_cfg``
     - Throughput
     - Functional constraints
   * - ``tlsrx`` (mission)
     - 943 ps (1.06 GHz)
     - 1,886 ps
     - 136 Gb/s
     - ``constraints/tlsrx_func.sdc``
   * - ``tlsrx_fast``
     - 893 ps (1.12 GHz)
     - 1,786 ps
     - 143 Gb/s
     - ``constraints/tlsrx_fast_func.sdc``

Both files set the period and read ``constraints/tlsrx_func_common.sdc``,
which holds every other functional constraint, so the grades cannot drift
apart. ``clk_cfg`` stays ``clk_core`` divided by two. The shift mode
(``constraints/tlsrx_shift.sdc``, 10 ns) is the same for both grades. Every
other target under Targets holds at both grades.

The port budgets stay in picoseconds at both grades (ingress and egress
380 ps, event port and ``cfg_phase`` 500 ps, AXI4-Lite 940 ps, resets and test
inputs 380 ps). They stand for the neighbours' own output and input paths and
the wire between the blocks, which do not get shorter when the clock is
faster. The slice therefore gives up the whole 50 ps at its ports: a
registered ingress input has 893 - 380 - 30 = 483 ps inside the slice at the
faster grade, against 533 ps at the mission grade.

Synthesis and layout work at the faster grade, so the mission grade has at
least 50 ps more setup slack on every path between registers and the same
hold slack. The chip chooses the grade by the clock that it gives ``clk_core``
and applies that grade's constraints and views. A chip that runs the faster
grade must also meet the AXI4-Lite budget at 1,786 ps on its side of the
bridge.

Eight-slot derivative
---------------------

From release 1.4 the block also exists as ``tlsrx_s8``, which keeps 8
candidate slots per flow, as the requirements plan (Requirements, items 2 and
3). It is built from the same sources as the slice with ``SLOTS`` at 8, and no
module is copied. A chip uses one product or the other, and both can stand in
one library, so every view of the derivative is named ``tlsrx_s8``: the
netlist's top, the DEF, the GDS top cell, the LEF macro, the Liberty cell,
the SPEF and the SDC. The derivative has its own outline and one speed grade,
the mission grade (``clk_core`` 943 ps, ``clk_cfg`` 1,886 ps). It is held to
every target under Targets by its own sign-off configuration
(``signoff/tlsrx_s8.toml``), whose limits bound the die at 59,000 um2 and the
cells at 124,000.

Configuration
~~~~~~~~~~~~~

Two defines select the product at build time. ``TLSRX_SLOTS`` sets ``SLOTS``
in ``tlsrx_pkg``, and ``TLSRX_S8`` names the top module of ``tlsrx.sv``
``tlsrx_s8``, where it is ``tlsrx`` without it. The package gives the top's
name to the testbenches as the macro ``TLSRX_TOP``. Without the defines the
sources describe the slice of release 1.3.

.. list-table::
   :header-rows: 1

   * - Product
     - ``TLSRX_SLOTS``
     - ``TLSRX_S8``
     - Macros
     - ``clk_core``
     - Functional constraints
   * - ``tlsrx``
     - 4 (default)
     - not defined
     - 9, three of them candidate
     - 943 ps or 893 ps
     - ``constraints/tlsrx_func.sdc``, ``constraints/tlsrx_fast_func.sdc``
   * - ``tlsrx_s8``
     - 8
     - defined
     - 11, five of them candidate
     - 943 ps
     - ``constraints/tlsrx_s8_func.sdc``

At the ports and registers the derivative behaves as the slice, cycle for
cycle, except that it keeps up to eight candidates live per flow. In a flow
whose payload mimics many headers it therefore keeps more chains, and can
resume at a chain whose first header the slice would have dropped. The
pass-through stays at 6 cycles and the throughput at one beat a cycle.
``STATUS.SLOTS`` reads 8, and ``ID`` reads 0x544C5303 as in the slice
(Interface, Registers).

Size and timing
~~~~~~~~~~~~~~~

Trial synthesis of the derivative at 943 ps, with the slice's script at high
effort (run 26), gives the following against the slice's synthesis (run 18,
at 893 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx`` (run 18)
     - ``tlsrx_s8`` (run 26)
   * - Cells
     - 51,365
     - 64,104
   * - Registers
     - 9,883
     - 11,587
   * - Cells and memories
     - 18,499.9 um2
     - 22,810.9 um2
   * - Memories
     - 11,236 um2
     - 14,044.8 um2
   * - Standard cells
     - 7,263.9 um2
     - 8,766.1 um2

Each slot beyond the fourth costs about 3,185 cells, more than the 2,650
instances that run 01 gave. The derivative is therefore about 64,000 cells,
where run 01's figure predicted about 62,000. The cell limit of 124,000 holds
either way.

The estimate of run 26 misses 943 ps by 40 ps with the mission grade's
constraints and by 66 ps with the derivative's own. Its worst paths are all in
the slot loop or read a slot's registers, where the selects of high fanout span
8 slots of 80 bits: from the front end's ``request_word`` to the tracker's
``apply_ahead``, from ``apply_track`` or ``s3_scan`` to the tracker's ``live``
registers, and from ``live`` to the tag checker's quotient. Once the clock is
out of reach, synthesis builds the rest of the netlist for the period that it
reaches, so paths that meet 893 ps in the slice (the AES round) miss too.

The slot loop and the paths beside it were since restructured in the RTL
for both slot counts (Slot loop), and the AES engine's key schedule keeps its
newest word in ``round_key[7]`` for both key lengths, so that the key length
selects nothing ahead of its S-boxes (Unit boundaries, AES engine).
Synthesis at high effort (``make synth``) then estimates the following, each
product at its own functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx`` at 893 ps, release 1.4
     - ``tlsrx`` at 893 ps, now
     - ``tlsrx_s8`` at 943 ps, release 1.4
     - ``tlsrx_s8`` at 943 ps, now
   * - Worst setup estimate
     - +2 ps
     - +1 ps
     - -66 ps
     - +3 ps
   * - Cells
     - 51,365
     - 52,332
     - 64,087
     - 60,274
   * - Registers
     - 9,883
     - 9,893
     - 11,587
     - 11,601
   * - Cells and memories
     - 18,499.9 um2
     - 18,552.0 um2
     - 22,814.4 um2
     - 22,504.9 um2

The estimate of one text also depends on the order in which synthesis takes
the gates, which its seed draws. With seeds 1 and 2 the derivative meets
943 ps with 11 and 3 ps to spare, and the slice 893 ps with 1 and 4 ps
(51,608 and 51,758 cells). Before the copies of the loop's first registers,
the same two seeds missed 943 ps by 52 and 54 ps in the derivative, because
once the clock is out of reach synthesis builds the whole netlist for a
relaxed one.

These figures were taken before the commit register and the scaled memory
timing. With both, release 1.5's synthesis (run 34) estimates +0.07 ps at
893 ps for the slice (54,019 cells) and +5.2 ps at 943 ps for the derivative
(66,723 cells).

The derivative's layout still uses the setup repair that rebuilds cones of
logic from their own leaves and goes on past the paths that it cannot close at
first (``flow/settings_tlsrx_s8.tcl``), where the slice's repair only sizes and
buffers. With release 1.4's RTL that took the first layout from -113.9 ps at
global route to +20.1 ps (runs 27 and 28), and every port keeps its buffer
under that repair. On release 1.5's layout it rebuilt 2,525 cells by
remapping and 5,449 by rebuffering (run 36); a layout with the slice's
repair was not tried.

Candidate memory
~~~~~~~~~~~~~~~~

Eight slots of 80 bits make 640 bits a flow, which fill ceil(80 x 8 / 128) = 5
macros of 256x128 with no unused bit. The slots are packed in order from bit 0
of macro 0 upward. Slot *i* takes bits ``80*i+79:80*i`` of the 640-bit word,
and macro *j* holds bits ``128*j+127:128*j``, with the fields of each slot as
in the interface document (Context and candidate words). Slots 1, 3, 4 and 6
straddle two macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Macro bits
     - Slot fields
   * - 0
     - 79:0
     - Slot 0, whole
   * -
     - 127:80
     - Slot 1: ``valid``, ``held``, ``next_pos``, ``anchor[13:0]``
   * - 1
     - 31:0
     - Slot 1: ``anchor[31:14]``, ``count``, ``retries``, ``relay``
   * -
     - 111:32
     - Slot 2, whole
   * -
     - 127:112
     - Slot 3: ``valid``, ``held``, ``next_pos[13:0]``
   * - 2
     - 63:0
     - Slot 3: ``next_pos[31:14]``, ``anchor``, ``count``, ``retries``,
       ``relay``
   * -
     - 127:64
     - Slot 4: ``valid``, ``held``, ``next_pos``, ``anchor[29:0]``
   * - 3
     - 15:0
     - Slot 4: ``anchor[31:30]``, ``count``, ``retries``, ``relay``
   * -
     - 95:16
     - Slot 5, whole
   * -
     - 127:96
     - Slot 6: ``valid``, ``held``, ``next_pos[29:0]``
   * - 4
     - 47:0
     - Slot 6: ``next_pos[31:30]``, ``anchor``, ``count``, ``retries``,
       ``relay``
   * -
     - 127:48
     - Slot 7, whole

The macros are 9 x ``fakeram_256x128`` and 2 x ``fakeram_256x64``, which take
9 x 16.72 x 84.0 + 2 x 16.72 x 42.0 = 14,044.8 um2 and count 9 x 2.0 +
2 x 1.2 = 20.4 mW for IR analysis.

Floorplan
~~~~~~~~~

The outline follows the method of the slice (Floorplan). Release 1.5's first
layout of the derivative on release 1.4's outline (run 35) routed 11,547 um2
of cells with taps, and with 14,044.8 um2 of macros a utilization of 48% asks
for a core of 53,317 um2. With 674 rows (181.98 um) and 5,427 sites
(293.058 um) the core is 53,331 um2, or 47.99% for those areas. The core ring
is the slice's on the west (5.184 um), south (4.32 um) and north (3.04 um).
The east ring is 4.702 um, so that the die is exactly 1.6:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 302.944 x 189.340 um, 57,359 um2 (limit 59,000 um2)
   * - Core
     - (5.184, 4.320) to (298.242, 186.300) um, 53,331 um2
   * - Rows
     - 674 of 0.27 um, 5,427 sites each
   * - Utilization band
     - 47.5% to 48.5% of the core, on the final layout

Release 1.4's die was 299.920 x 187.450 um.

The macros form one wall along the north edge, in 10 columns. Alternate
columns are mirrored, so that each pair faces one shared pin channel of 15 um.
The context macros stand in the fourth column, between the candidate macros,
and not at the west end as in the slice. A fetched candidate word reaches the
context memory's write data in the same cycle, and with five candidate columns
the slice's order put candidate macro 4 five columns from the context macros
(-94.1 ps at placement, run 27). In this order every candidate channel lies
one channel from the context macros' pins. The wall is 10 x 16.72 + 5 x 15 = 242.2 um
wide and 84 um tall, and leaves 50.86 um free at the east end. Its top lies
on the 0.096 um grid just below the core's north edge (186.240 um), so the
logic band below it is 97.9 um tall.

.. list-table::
   :header-rows: 1

   * - Columns
     - Macros
     - Logic below
   * - 1 to 3
     - Candidate macros 0 to 2
     - Front end and candidate tracker
   * - 4
     - Two context macros (256x64), stacked
     - Front end
   * - 5, 6
     - Candidate macros 3 and 4
     - Front end and candidate tracker
   * - 7, 8
     - Two key macros
     - Tag checker and AES engine
   * - 9
     - IV macro
     - Tag checker and AES engine
   * - 10
     - Hash subkey macro
     - Tag checker and AES engine

The pins keep the slice's edges, order and layers: ``in_*`` on the west,
``out_*`` on the east, ``axi_*``, ``evt_*`` and ``cfg_phase`` on the north
starting at the key group, ``rst_*`` at the west end of the south edge and
then ``test_mode``, each scan pin below its chain's column, and ``clk_core``
at the southwest corner. Both products take the order and the layer of each
pin from the final layout of release 1.4's slice (Floorplan,
``flow/pin_order.txt``), so a chip wires either product in the same order on
the same layers. Only the coordinates differ.

The power grid has the slice's strap widths, pitches and layers (M5
vertical, M6 horizontal, M7 vertical, supply fed on M7), laid over the new
outline, so its shares of the M6 and M7 tracks are the slice's (11.4% and
20.1% in release 1.3, against 20% and 35%). The static IR drop with 11
macros is judged by sign-off.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as in the slice (Clock tree and scan), from the
southwest pin with the trunk on M5 and M6 under the same non-default rule,
over a die about 11% wider and taller. Release 1.3 reached an insertion delay
of 322.7 ps against 350 ps and a skew of 35.4 ps against 80 ps. The
derivative's figures are given in its runs.

The scan chains are 16, stitched as in the slice, with lengths that differ by
at most one, over about 11,600 flip-flops and the spare flip-flops. The spare
clusters follow the slice's method and cell mix (Spare cells and ECOs), on the
grid of 24 um with a reach of 30 um, so their number grows with the band's
area.

Power
-----

Release 1.0 took 63.2 mW in the workload run at TT (run 10), with the
memories' array power counted at the figures under Memories (16.4 mW). Of the
46.8 mW that the power report gives by instance, the nine macros' clock pins
took 27.2 mW, because each macro's view charges 1.345 pJ on every clock edge
whether or not ``ce_in`` is high. The four key-store macros took 11.9 mW of
that although the workload never reads them. Flip-flops took 10.7 mW,
combinational cells 4.9 mW and the clock tree 4.0 mW. Apart from the AES
engine, the tag checker and the divider, no register bank was behind a clock
gate, so the front end's 2,520 flip-flops took 3.6 mW, the egress buffer's
1,843 took 2.5 mW and the tracker's 1,315 took 1.8 mW. Release 1.1 must stay
at or below 50.0 mW in the same run, with every other target kept. The power
report of run 10 is the reason for each RTL change below.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a clock gate whose enable is the
wrapper's ``enable`` input, the read or write of that cycle, which also drives
``ce_in``. A macro's clock pin therefore rises only at the edge that completes
an access. The enable logic in the front end and the key store does not
change, so neither does the order of accesses.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

A register bank that loads under one condition is clocked through a clock gate
enabled by that condition, and loses the multiplexer that held its value. The
enable is the load condition of release 1.0, with every case in which the bank
changed, written once and read by the gate alone. A bank with a synchronous
reset has the reset ORed into its enable, so that the reset reaches it in every
cycle of reset. A bank loaded under several exclusive conditions keeps its data
select and takes the OR of them. Banks of fewer than 8 bits stay on the free
clock, but for the egress buffer's pointers and count, which are gated so that
``out_ready`` reaches them only at their gates' enables (integration notes,
Timing model). The table gives the flip-flops of each bank after synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Flip-flops
     - Enable
   * - Front end
     - S0, S1 and S2 beat registers
     - 176, 175, 175
     - ``accept``, ``s0_valid``, ``s1_valid``
   * - Front end
     - Write-back buffer entries 0 and 1, entry 2
     - 3 x 456
     - A push into the entry or a drain; entry 2 a push only
   * - Front end
     - Pending word
     - 372
     - A first beat at S1
   * - Front end
     - Request registers, request word
     - 76, 128
     - A result or firmware command picked; a firmware command picked
   * - Candidate tracker
     - Apply registers
     - 209
     - ``req_issue``
   * - Candidate tracker
     - Live and retired flow
     - 18
     - A flow entering S2, or reset
   * - Resume marker
     - S4 and S5 beat registers
     - 245, 229
     - ``mark_valid``, ``s4_valid``
   * - Egress buffer
     - Store entries 0 to 6
     - 7 x 229
     - A store write at that entry's pointer
   * - Egress buffer
     - Head (egress port register)
     - 229
     - The head open and a beat to load, or reset
   * - Egress buffer
     - Write pointer, read pointer, count
     - 3, 3, 4
     - A store write; a store read; one of them alone; each or reset
   * - Event queue
     - Pending bits
     - 256
     - A resume, an event taken from the pending bits, or reset
   * - Event queue
     - Entries 0 to 3
     - 4 x 44
     - A push at that entry's write pointer
   * - Configuration registers
     - Held command, held word (``clk_core``)
     - 12, 128
     - The bridge's start; its start or finish
   * - Configuration registers
     - AXI write address and data (``clk_cfg``)
     - 16, 33
     - Each channel's handshake outside reset

The slot loop's registers stay on the free clock: the tracker's live and
retired registers (808 flip-flops), which close it, and the tracker's S3 beat
registers and the header search's S3 registers (667), which launch it. Behind
gates, a trial layout clocked the live registers 68 ps before the registers
that launch the loop, and another clocked the header search's S3 registers
61 ps after the live registers, and the loop missed setup at SS by 18.5 ps and
13.5 ps in the flow. These banks load in nearly every workload cycle, so their
gates saved little. The other registers left on the free clock are control
registers that load in nearly every cycle, and the configuration data
registers. In all, 7,940 of the 9,914 flip-flops (80.1%) are behind a gate, against
2,325 (23.5%) in release 1.0.

Every gate's test enable is ``scan_en``. In shift mode every gate passes every
edge, so each chain shifts through its gated flip-flops. In capture
(``test_mode`` 1, ``scan_en`` 0) each gate follows its functional enable,
which comes from scanned registers, so a capture cycle is a functional cycle.
``test_mode`` reaches only the divider's gate, as before. No gate has a
reset. Its latch is transparent while the clock is low, so the enable of the
current cycle alone decides the next edge, from the first cycle after power-up
on.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

The gate's latch must see its enable settle before the rising edge at the
gate's clock pin, with a setup of 55 to 65 ps at SS, against 20 to 35 ps for
a flip-flop. A register gate's clock pin is a leaf of the main tree, and the
tree builder balances the subtree below it against the free leaves. In release
1.0 its three gates were clocked 100 to 145 ps before their registers, so an
enable has the period less that branch, the gate's setup and the uncertainty.
Most enables are a register output through a few gates and keep several
hundred picoseconds. The tightest is from a port: ``out_ready`` (380 ps
budget) reaches the egress buffer's gates with 84.3 ps to spare at SS at the
faster grade (run 23). The ingress handshake from ``in_valid`` through the
credit count to ``in_ready_q`` keeps 65.7 ps there.
``evt_ready`` (500 ps) reaches no gate from release 1.3 on, only the event
queue's head and level. Hold on an enable path gains the same branch delay,
since the launching register's clock arrives later than the gate's.

A memory's gate stands at the mouth of the macro's pin channel, clocked from
the net that fed release 1.0's two channel buffers, and drives the wire up the
channel and the clock pin in their place. It is an SLVT cell of drive 4
(``ICGx4_ASAP7_75t_SL``). A gate is slower than a buffer by about one tree
level, so with the buffers kept the memories were clocked up to 364 ps, over
the 350 ps target, and 84.5 ps after the earliest register. The memory clock
matters in both directions. A later memory clock delays the read data, and
the paths from the candidate memories into the tag checker had 30.5 ps at SS
in release 1.0. It also takes hold from the memories' address and data
inputs, whose worst was 23.0 ps at FF. The memory enable (``memory_enable`` in
the front end) is the latest enable, at 955 to 981 ps at the memory pins in
release 1.0.

The own clock-tree check measures skew at the registers and at the memory
clock pins against the 80 ps target, and the insertion delay against 350 ps.
Both modes' constraints limit the transition on clock paths to 100 ps, and
the own clock-slew check measures it at every pin of the tree, in both modes
at every corner (see Clock tree and scan).

Floorplan
---------

The outline is a rectangle of 1.6:1, wider than tall. Utilization counts the
final layout's standard cells (taps included, fill and decap aside) and the
macros over the core. Its target is 48%, held to a band of 47.5% to 48.5% on
the final layout, since an outline sized once at freeze cannot follow every
square micron that timing repair adds or saves afterwards. The die may not
exceed 47,700 um2.

The outline is derived from the cells of a first full pass of the release.
The commit register, the slot loop's copies and the memory timing of release
1.5 left release 1.4's outline at 49.11% (run 35), so the core was sized again
from that pass, which routed 9,454 um2 of cells with taps. The macros take
7 x 16.72 x 84.0 + 2 x 16.72 x 42.0 = 11,236 um2. At 48% the two ask for a
core of 43,104 um2. The core's edges lie on the 0.27 um rows and the 0.054 um
sites. With 606 rows (163.62 um) and 4,879 sites (263.466 um), the core is
43,108 um2, or 48.00% for those areas. The core ring is 5.184 um on the west,
4.32 um on the south and 3.04 um on the north, as in release 1.0, and 4.918 um
on the east, so the die is 273.568 x 170.980 um (46,775 um2), exactly 1.6:1.
Release 1.4's die was 270.544 x 169.090 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 273.568 x 170.980 um, 46,775 um2
   * - Core
     - (5.184, 4.320) to (268.650, 167.940) um, 43,108 um2
   * - Rows
     - 606 of 0.27 um, 4,879 sites each
   * - Utilization band
     - 47.5% to 48.5% of the core

The macros form one wall along the north edge, west to east: the two context
macros stacked in one 84-um column, the three candidate macros, then the two
key macros, the IV and the hash subkey macros. Alternate columns are mirrored
(MY and R0), so that each pair faces one shared pin channel of 15 um. The
wall is 8 x 16.72 + 4 x 15 = 193.76 um wide and 84 um tall, and leaves a
strip of 69.71 um free at the east end. Its top lies on the 0.096 um grid
just below the core's north edge (167.904 um), so that every macro pin stays
on an M4 track. Each group lies directly north of the logic that it feeds.
The logic band below the wall, 79.6 um tall, holds the data flow from west to
east: front end and header search, tracker under the candidate macros, tag
checker and AES engine under the key macros, resume marker and egress at the
east. The configuration registers sit under the key macros (run 12).
The GHASH multiplier is placed at lower density to spread its XOR trees.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``in_*``
   * - East
     - ``out_*``
   * - North
     - ``axi_*``, ``evt_*``, ``cfg_phase``, on M5 to M7 between macro columns
   * - South
     - ``rst_*`` at the west end, ``scan_*``, ``test_mode``
   * - Southwest corner
     - ``clk_core``

The pins keep the edges, the order along each edge and the layers of release
1.4's slice, which ``scripts/pin_order.py`` lists from its final DEF
(``flow/pin_order.txt``). The floorplan places them in that order and then
moves each pin, where it stands, onto its listed layer, and the floorplan
check compares all three, so a chip wires releases 1.4 and 1.5 and both
products in the same order. Only the coordinates follow the outline.

Power grid
----------

M1 and M2 carry the row rails. Straps run on M5 (vertical), M6 (horizontal)
and M7 (vertical). The supply is fed on M7, which carries the block's supply
pins. The grid takes at most 35% of M7 tracks and 20% of M6 tracks. M5 straps
cross the macros to reach their M4 supply pins. M8 and M9 and their vias are
removed from the kit at build time (``kit/``), and the GDS holds no shape on
M8, M9, V7 or V8 (own check, run 12).

Clock tree and scan
-------------------

The tree is built from the southwest pin with a buffered trunk on M5 and M6
under a non-default rule, balanced over the band's registers and the clock
gates. The SRAM clock pins hang on the register tree, not on a separate macro
tree. Each is fed from the net of the leaf driver nearest its pin channel,
through the memory's clock gate at the channel's mouth, with the wire up the
channel on M7. The flow can move each memory's gate from its leaf net to the
net that drives the leaf's buffer after the tree is built
(``memory_clock_levels`` in the flow's settings), so that the memories are
clocked about one buffer's delay ahead of the registers beside them, but the
gates stay on their leaf nets. The nets one level up run from the middle of
the die, and moving the gates there hung up to six of them along the macro
wall on one net, whose clock slew reached 182 ps at SS against the 100 ps
limit. Repair meets the memory-launched paths, which carry the macros' scaled
clock-to-output (Memory timing), without that advance.
Every clock gate is an ICG cell
behind ``tlsrx_clock_gate``, with its test enable on ``scan_en``
(``test_mode`` for the divider). The tree builder builds a subtree below each
register gate. Both modes' constraints limit the transition on clock paths to
100 ps. The library's tables reach 320 ps, and 100 ps keeps the flip-flops'
clock-to-output and setup near their low-slew entries, while the release 1.0
tree reached 77.2 ps at SS.

Every flip-flop is a scan flip-flop, stitched by location into 16 chains whose
lengths differ by at most one, from ``scan_in[i]`` to ``scan_out[i]`` on the
south edge. Within a region of the die, the flip-flops behind one clock gate
follow each other in the chain, in the order of the first of them, because a
link between two gated branches has their skew against its hold. Stitched by
location alone, a trial layout needed 6,245 hold buffers, most of them on scan
inputs. In shift mode the whole design runs on one clock at 100 MHz.

Spare cells and ECOs
--------------------

From release 1.2 the base layers carry spare cells and a revision that metal
can change, so that later functional changes cost metal masks only. A change
of that kind is an ECO on the routed base database: no instance is added,
moved, resized or removed, and only M1 to M5 and V1 to V4 change. M6, M7,
V5 and V6, which hold most of the supply grid, the clock trunk's long runs and
the memories' channel wires, stay as they are.

Spare cells stand in clusters, each of the following 17 cells with the
kit's LVT masters. The mix covers the decode, select and hold logic of a
control-logic patch. A multiplexer is built from AOI22 or OAI22 with an
inverter, a wide AND from NAND3 and NOR3, and a synchronous reset from AOI21
or OAI21. AO21 adds a term to an existing signal in one stage, so that a
patch costs a path that it joins at most one gate. XOR and XNOR serve a
parity or a compare, and the buffer serves a hold fix or a long wire.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``INVx2``
     - 2
     - Inversion, polarity of a flip-flop's QN
   * - ``BUFx2``
     - 1
     - Long wire, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - Two-input logic
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - Decode of an address or a state
   * - ``AO21x1``
     - 1
     - A term added to an existing signal
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Load enable, synchronous reset
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Two-way select
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - Compare, parity
   * - ``SDFHx1``
     - 1, and 1 more near the ``clk_cfg`` registers
     - A new register
   * - ``TIELOx1``
     - 1
     - Ties the cluster's inputs low
   * - ``TIEHIx1``
     - 1
     - A constant one for a patch

A cluster takes 2.10 um2, or 2.46 um2 with the second flip-flop. The spares
stage runs after global placement, so that the placer has already spread the
logic, and puts the clusters where the placed cells are. A square grid of
24 um is laid over the core. A grid point is kept when it lies off the macros
and their halos and its own square holds at least one placed cell, so every
cell of a kept square lies within 24 um (Manhattan) of its point. Each cluster
is placed in four rows of about 2 um centered on its point, and the detailed
placer then moves its cells to free sites. The widest cells are placed first,
each to the shortest row, and each row runs from its narrowest cell to its
widest, so that the origin of every spare lies within 1.27 um of the point
(1.49 um with the second flip-flop).

The grid leaves three kinds of cells farther than 24 um from a kept point: the
cells in the pin channels between the macros (port drivers, memory clock gates
and buffers, and the write-address registers of the AXI4-Lite port), those in
the strip below the macro wall, and those of a square whose point falls on a
macro. Clusters are added for them one at a time. The stage takes the
northmost uncovered cell and places a cluster at the free point within 24 um of
it that covers the most uncovered cells, the nearest such point where several
cover as many. An added cluster must have its rows clear of the macros' halos.
The free area of each pin channel, taken from its soft placement blockage, is
covered as a whole and not only at its cells, because repair later puts buffers
along the channel's wires. Global placement leaves some port drivers over the
macros, next to their pins. Such a cell is counted at the nearest point beside
the macros, where the detailed placer moves it.

Every standard cell of the final layout must lie within 30 um (Manhattan,
between cell origins) of a spare of each type, and no cluster may stand where
no cell lies within 30 um of the center of its cells. Fill, decap and tap cells
and the spares themselves are not measured. The cells of the clock tree and of
timing and hold repair are, and each spare is taken where it finally lies. The
second flip-flop of a ``clk_cfg`` cluster does not count as a spare
``SDFHx1``, because a patch on ``clk_core`` cannot use it. The spare reach
check of the back end (``make check-spare-reach``) measures both rules on the
final DEF. It reports the worst distance for each type with its cell and the
number of clusters without logic in reach, and it fails when either rule is
broken or when the layout has no spares or cannot be read.

The spares stage applies the same two rules, with the same measurement, to
its own database at a tighter bound of 28 um, and fails if either is broken.
Of the 30 um, 24 are the grid's and 1.3 to 1.5 are the spread of a cluster
around its point. The 2 um between the stage's bound and the specification's
are left for what follows the stage. The detailed placer spreads a cluster
over about 6 by 2.5 um where the rows are full, and the tree builder and
repair add cells where the stage saw none.

The bound sets the cost of a patch. A patch net that runs from its driver to a
spare and back is at most 60 um long.
On M2 at SS (46 ohm and 0.18 fF per um) such a wire adds about 15 ps of its own
delay and 11 fF to an x1 driver, which then takes about 80 ps, so a stage costs
about 95 ps and a patch of five stages about 0.5 ns. A gate in the nearest
cluster costs about 50 ps. Each endpoint that a patch reaches must keep the
setup and hold margins of the base's ECO, and the patch chooses its spares to
that end.

With the release 1.3 netlist, 38 of the grid's 45 points off the macros hold
placed logic, and 14 clusters are added for the cells and the pin channels
beyond one pitch. The 52 clusters and 18 more flip-flops make 902 cells, 70 of
them flip-flops, and about 116 um2, which is 1.4% of the 64,700 placed
instances of run 20 (cells, taps and macros, fill aside) and 0.27 points of
utilization. One per cent is the usual floor for a block that has
taped out. Two per cent would take 0.4 points of the utilization band of
47.5% to 48.5%, while the patches expected here (a status bit, a decode, a
field of a register) need under 40 gates each.

Every spare input, and the D pin of each spare flip-flop, is tied to its
cluster's ``TIELOx1``. Spare outputs are left open. A spare flip-flop has
its clock pin on the root net of ``clk_core``. The clusters within one pitch
of the box around the ``clk_cfg`` registers and gates get a second
flip-flop on the root net of ``clk_cfg``, 18 with the release 1.3 netlist,
and the stage fails with fewer than 8. Both are balanced by the tree builder
like any other register.
Every spare flip-flop is stitched into the scan chains with the rest, and its
scan enable joins the scan-enable tree. An ECO register then needs no change
of the clock tree or of the chains, and the scan flush runs through it. Spare
gates and ties are kept from later repair (dont_touch). The flip-flops are
left free, because the tree builder refuses a register that may not be
touched. A register with a synchronous reset, as every register here has, is
built from a spare flip-flop and a gate of its cluster.

The low byte of ``ID`` is the revision. It comes from ``tlsrx_revision``,
which gives each of the eight bits a ``TIEHIx1`` and a ``TIELOx1`` and
connects the bit to one of them. Synthesis and layout keep all 16 cells, and
the spares stage places the open tie of each pair beside the one in use. A
new revision moves a bit's net from one cell of its pair to the other in
metal. The base layers read 0x544C5302.

An ECO is made in these steps, each a stage that make runs from the base's
final database:

#. The changed RTL and tests are a patch in ``eco/``, which make applies to
   a copy of the sources. The copy is synthesized as the base was, and this
   netlist is the one that sign-off compares the ECO'd layout with.
#. The patch is written by hand from the RTL difference as a list of gates
   of the spare types over signals of the base (register outputs, ports,
   and the nets of the pins that it replaces), in ``eco/patch.tcl``.
#. A signal of the base may be taken from its own net or from a net behind
   buffers or pairs of inverters of it. A signal that no register or port
   gives directly, such as the decode of one address, is named by its
   function, and the stage finds the nets that have it by simulating the
   base's netlist over 512 input patterns, the address ports and registers
   taking register addresses. Of the nets that carry a signal, the stage
   takes the one nearest the patch whose wires stay on M1 to M5, because
   every net that gains or loses a pin is routed again. It fails if no such
   net carries a signal. The equivalence check of sign-off proves what the
   simulation only suggests.
#. The new register takes the free spare flip-flop of its clock nearest the
   signals that it reads, and each gate the free spare of its type nearest
   the middle of its nets. The gates' pins move from the tie nets to the
   patch nets, and a revision bit's net from one tie of its pair to the other.
#. The wires of every net whose pins changed are removed and routed again on
   M2 to M5, in a session of the router where the clock nets and every net
   with wires or vias on V5, M6, V6 or M7 are special nets, which the router
   keeps as they are. The other nets stay regular, so every rule is checked
   against them, and the router may move them below M6 on the way. The
   wiring of every regular net is then spliced into the patched database.
#. The final database, the GDS and the views are written from the ECO'd
   database, and the layers of its wiring are compared with the base's to
   list the masks that the ECO changes.

Sign-off of the ECO holds the base layers, ports, pins and outline, and the
unchanged metal and via layers, to the base's final layout. Its equivalence
check compares the ECO'd netlist with the synthesized new RTL.

Verification
------------

The reference model (``model/tlsrx_model.py``) follows this specification and
writes the bench's stimulus and the truth of each stream into
``tests/cases``. The self-checking top-level bench (``tb/tlsrx_tb.sv``) is
written from the interface document. Its workload run of 64-byte segments
prints ``FIGURE beats_per_cycle`` (egress beats over cycles, from the first
egress beat to the last) and ``FIGURE latency_cycles`` (the largest
pass-through seen), and gives the activity for power. The per-flow
resynchronization protocol and the context pipeline are model-checked in
Murphi (``protocol/``, see Protocol models).

In run 15, on release 1.2's RTL, all twelve runs of the bench passed on the
RTL and the netlists.
Coverage reached 100% of lines and 99.8% of branches, and the bench caught 30
of 30 mutants drawn over all modules and 19 of 20 in control logic. Beside
it, ``make gate-checks`` checks every memory clock edge against an access in
the same runs, and ``make formal`` proves the write-back buffer's bound. The
verification document gives the details.

Release
-------

Release 1.8 builds the short paths of ``in_valid``, ``out_ready`` and
``evt_ready`` so that each port reaches one input of each gate before a
register, or a clock gate's enable (Other short paths, Register clock
gating), and the timing models agree with the block's own timing. The ports
behave as in release 1.7 cycle for cycle. Both layouts are made again on the
outlines and pins of release 1.7. Its sign-off is run 44.

Release 1.7 changes two rules of the candidate tracker in both products: a
chain is freed at the header that would be its 2,047th after its anchor, and
a held chain claims no header, so a held relay gets a relay of its own
(Pipeline; interface, Resynchronization). Both layouts are made again on the
outlines and pins of release 1.6. Its sign-off is run 43.

Release 1.6 mends seven rules that release 1.5 broke at its ports, in both
products: the handshakes in the cycle after a ``clk_core`` reset edge, the
content type of a TLS 1.2 header split 2 to 4 bytes before a beat, a request
held back by short segments (Pipeline), counts beyond 255 records, a held
chain with a false anchor, and a context write's straddle and TLS version
within a run. Interface and Unit boundaries give the rules. Both layouts are
made again with the memories' clock gates on their leaf nets (Clock tree and
scan), on the outlines and pins of release 1.5. Its sign-off is run 41.

Release 1.5 times the memories at each corner by the kit's ratios (Memory
timing) in all three configurations and closes them under it, with a commit
register on the request's write-back (Pipeline), the derivative's slot loop
and key schedule fixed at their cause (Slot loop), the memories clocked ahead
of their neighbouring registers (Clock tree and scan) and both outlines grown
to keep 48% (Floorplan, Eight-slot derivative). The ports behave as in
release 1.4 cycle for cycle at both slot counts. Its sign-off is run 36.

Release 1.4 adds the eight-slot derivative ``tlsrx_s8`` (Eight-slot
derivative) and leaves the slice as release 1.3 made it.

Release 1.3 of the slice is one layout, that of commit
c01c7a8 (run 20), signed off at both speed grades (runs 22 and 23, each
SIGNOFF PASS with 28 checks passed). Its function is release 1.2's, merged
into the sources, with ``ID`` 0x544C5303 set by new base layers' revision
ties. The slot loop and the other paths that synthesis put over 893 ps were
restructured (Slot loop, Other short paths), and the spare clusters follow the
placed logic (Spare cells and ECOs).

Release 1.2 (commit 44c4116, runs 14 to 16) was a metal-only ECO on base
layers with spare cells: the patch ``eco/release_1_2.patch`` and its gates
``eco/patch.tcl`` of that commit added bit 2 of ``CMD_STATUS`` and revision
0x03, changing the wiring of M1 to M5 and V1 to V4 only.
Release 1.1 (commit 66dfaec, runs 12 and 13) added clock gating for power, and
release 1.0 (commit 2c1ef75, runs 09 and 10) froze the RTL at commit 08187c3.
Each was reviewed before it changed the design (design review). DRC runs the
deck on sampled windows of the die, LVS traces the metal and vias of the GDS
to the cells' pins because the kit has no LVS deck, and antennas are not
checked because the kit has no antenna rules.
