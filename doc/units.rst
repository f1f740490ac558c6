Unit boundaries
===============

The units meet at the signals below. Names are as in the RTL. Every signal is
on ``clk_core`` unless stated. A pulse is high for one cycle. Parameters and
types are in ``tlsrx_pkg``.

Flow pipeline
-------------

The flow pipeline is ``tlsrx_front_end`` (S0, S1), ``tlsrx_header_search``
(S2), ``tlsrx_candidate_tracker`` (S3) and ``tlsrx_resume_marker`` (S4 to
S6). A beat accepted at S0 advances one stage every cycle and is never held
after S0. Ingress is throttled by credit against the 8-entry egress buffer.

Front end, tracker and resume marker own the context and candidate memories
(``tlsrx_sram_256x64`` twice, ``tlsrx_sram_256x128`` three times), the live
context and slot registers of the flow at S3, write-back and bypass, the
context sweep after reset, and the application of check results and firmware
requests. The signals between these three are theirs to choose.

The context and candidate words of a flow form one 448-bit word at one address
(the context in bits 127:0, the four slots above), held in 512 bits of macro
width. The macros share their address and enable and serve one access a cycle,
in this order: the sweep after ``rst_core_n``, the read for the first beat of a
run at S0, the oldest entry of the write-back buffer, a fetch for a request,
and the write of the commit register. The buffer does not drain in the cycle
in which a fetched word is applied; that cycle is the commit register's. When
the first beat of a run reaches S3, the state of the flow that it replaces is
pushed into the three-entry write-back buffer, which keeps the writes of a flow
in order.

The word read at S0 is captured at S1 from the newest copy: the tracker's view
of the flow that has just left S3, the youngest buffer entry of the flow, the
commit register, or the memory. At S2 the tracker takes the state of a flow that left S3 in the
cycle before from its own registers, and the front end does the same for
``s2_straddle_in`` and ``s2_tls13``.

``in_ready`` is a register, gated with ``rst_n``. It is high when the beats in
S0 to S5 and in the egress buffer leave room for one more, when the write-back
buffer has room for one entry for each first beat in S0 to S3 and for the next
beat, and unless a request's apply has been aborted twice and the request has
not yet been applied. Runs of
four beats or more therefore never lower it. Runs of one beat, with two or four
flows in turn and ``out_ready`` high, are taken at 3 beats in 7 cycles (0.429
beats a cycle). One-beat segments of a single flow form one run and are taken
every cycle.

The tracker keeps positions relative to the flow's next beat: a header's first
byte minus (the beat's sequence minus 4), which is also the lane of its fifth
byte. A slot claims the candidates that it predicts unless it is held. In a
beat, the *n*-th candidate that no slot claims takes the *n*-th slot that was
free before the beat, as a relay if held slots predict it. A slot is freed
when its predicted header is missing, and when that header arrives with a
count of 2,046 (``count_at_limit``). A slot freed in a beat is reused from the
next beat. A check is started for the lowest-numbered confirmed slot, not
held, whose predicted header is reported in the beat and which is not freed
there.

Check results and firmware requests are taken one at a time. A request is
applied to the live registers, before the beat at S3, when its flow is the
live flow and the next beat at S3 continues that run without a loss. When no
copy of the flow is in S1 to S3, in the tracker or in the buffer, its word is
fetched and, in the next cycle, applied and loaded into the commit register
(flow and word). A read for S0 in that cycle wins, and the request is fetched
again. The commit register writes the memories in the next apply cycle, which
the port always leaves free, or in an earlier cycle without the sweep, a read
for S0, a drain or a fetch; so it never holds two words. A fetch of the flow
that it still holds takes its word in place of the memory's, for the apply and
for ``fw_rdata``. It is cleared by reset, and when its flow, read into the
pipeline since, is pushed into the write-back buffer, whose newer word would
otherwise be overwritten. Otherwise the request waits. A result is dropped when its chain's slot was
freed, or its flow lost data or was rewritten, after the check started; a
loss, a context write or a resume command also pulses ``chk_cancel`` for the
flow under check. A match or a resume command sets ``TRACK`` with *N* at the
chain's next predicted header, ``skip`` set so that this header becomes the
resume point, and the record sequence of that header: *s* + 1 + (``count`` -
*k*) for a result, *S* + 1 + ``count`` for a command. The slots are cleared.
A miss raises ``retries``, or sets ``held`` after the fourth check.
``resume_valid`` pulses at S5 for every beat that carries ``out_resume``.

.. list-table:: Signals between front end and tracker
   :header-rows: 1

   * - Signal
     - Dir (tracker)
     - Meaning
   * - ``s2_flow``, ``s2_seq``, ``s2_last``
     - in
     - The beat at S2, with the header search's inputs
   * - ``s2_context``, ``s2_slots``
     - in
     - The word captured at S1, for the first beat of a run
   * - ``s1_flow``
     - in
     - The flow of the beat at S1
   * - ``s2_live``
     - out
     - The beat at S2 finds its flow in ``live_*``, a register set at S1.
       The front end reads it for ``s2_straddle_in`` and ``s2_tls13``
   * - ``live_valid``, ``live_flow``, ``live_context``, ``live_slots``
     - out
     - The newest state of the flow that is in the tracker or has just
       left S3, in the memory word's format
   * - ``req_issue``, ``req_op``, ``req_slot``, ``req_seq``, ``req_word``
     - in
     - Pulse: apply a request to the live registers in the next cycle.
       ``req_op`` 0 context read, 1 context write, 2 resume command, 4 miss,
       5 match; ``req_seq`` is the sequence before ``count`` is added.
       ``req_word`` holds in that next cycle, where a context write takes
       its fields
   * - ``req_done``, ``req_error``
     - out
     - Pulse: the request was applied; a resume command was refused
   * - ``check_alive``
     - out
     - The chain under check still exists and its flow was not rewritten
   * - ``rewrite_valid``, ``rewrite_flow``
     - in
     - Pulse: a fetched word of the flow was rewritten

.. list-table:: Signals between tracker and resume marker
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``mark_valid``, ``mark_data``, ``mark_bytes``, ``mark_flow``,
       ``mark_seq``, ``mark_last``
     - The beat at S3
   * - ``mark_track``, ``mark_skip``
     - The flow is in ``TRACK``; the record before *N* is not decrypted
   * - ``mark_split``, ``mark_distance``
     - The header at *N* starts in the beat; *N* minus the beat's sequence
   * - ``mark_rec_len``, ``mark_rec_seq``
     - Length of the record before *N* and sequence of the record at *N*

``egress_take`` from the resume marker counts the beats that leave the egress
port, for the credit.

Header search
-------------

``tlsrx_header_search`` is one stage. Its outputs are registered and line up
with the beat at S3. Positions are byte offsets from lane 0 of the beat at S2:
-4 to -1 are the last bytes of the flow's earlier beats. A header at position
*p* is reported in the beat that holds its fifth byte, and only there.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``s2_valid``
     - in
     - A beat is at S2
   * - ``s2_data[127:0]``, ``s2_bytes[4:0]``
     - in
     - The beat's bytes
   * - ``s2_first``
     - in
     - First beat of a run of this flow. ``s2_straddle_in`` replaces the
       unit's own straddle register
   * - ``s2_loss``
     - in
     - The beat follows a hole. The straddle is taken as empty
   * - ``s2_tls13``
     - in
     - Header rule of TLS 1.3 (else TLS 1.2). The front end keeps it for a
       run from the run's first beat, and a context write issued for the run's
       flow replaces it from the beat at S2 in the issue cycle on
   * - ``s2_straddle_in[11:0]``
     - in
     - The flow's straddle from its context
   * - ``req_issue``, ``req_op[2:0]``, ``req_word[127:0]``
     - in
     - The request that the tracker applies in the next cycle. A context
       write replaces the straddle
   * - ``s3_match[19:0]``
     - out
     - Bit *p* + 4: a header candidate starts at *p* and its fifth byte is in
       this beat
   * - ``s3_complete[19:0]``
     - out
     - Bit *p* + 4: the fifth byte of position *p* is in this beat
   * - ``s3_length[19:0][15:0]``
     - out
     - Raw length field of the header at *p*, where ``s3_complete`` is set
   * - ``s3_type[19:0][7:0]``
     - out
     - Content type at *p*: the byte at *p* where ``s3_complete`` is set,
       and at -4 to -2 the header's type where ``s3_match`` is set
   * - ``s3_straddle[11:0]``
     - out
     - Straddle after this beat. The next beat of the same run uses it

Straddle: the context word's field in its ``SEARCH`` form (interface,
Context and candidate words). Bit *i* of 3:0 is a partial header match
starting *i* + 1 bytes before the flow's next byte (type and version bytes
seen so far agree with the rule). A header that starts in a short earlier beat
is carried by these bits across as many beats as needed. Where bit 3 is set,
bits 2:1 hold the low bits of that header's type and are read as no match.
Where bit 1 or 2 is set alone, bits 11:4 hold the partial header's type and
the flow's last byte is 0x03. The straddle register holds through cycles
without a beat.

A context write is issued only to the flow at S3 or in the live registers,
never with a first beat or a loss at S2, so a beat at S2 in that cycle
continues the flow's run. The written straddle, with bits 3:0 cleared in a
``TRACK`` word, replaces the straddle for that beat, whose results the tracker
takes at S3 after the write. With no beat at S2 it is loaded into the straddle
register. Either way the flow's next beat starts from the written word, as it
does after another flow's beat, when the word comes through the context. A
resume or a match sets ``TRACK``, where the partial matches are not read, and
the header search keeps them. They decode to the same last byte that the
context word then holds.

``s3_type`` at positions -4 to -2 therefore gives the header's own content
type, for TLS 1.2 as for TLS 1.3, and ``s3_length`` at -4 takes its high byte
from the straddle's last byte. A header that starts at lane 12 or later is
reported in a later beat, at a negative position, so bits 19:16 of every
output are always 0.

Tag checker
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``chk_start``
     - in
     - Pulse at S3: start a check on the record whose header's fifth byte is
       in this beat. Only while ``chk_ready``
   * - ``chk_flow[7:0]``, ``chk_slot[3:0]``
     - in
     - Flow and slot of the chain
   * - ``chk_hdr_pos[31:0]``
     - in
     - TCP position of the checked header
   * - ``chk_type[7:0]``, ``chk_length[15:0]``
     - in
     - Its content type and length field
   * - ``chk_tls13``
     - in
     - Version of the flow
   * - ``chk_base_seq[63:0]``
     - in
     - *Q*, the sequence at the last known boundary
   * - ``chk_boundary[31:0]``
     - in
     - *N*, the TCP position of the flow's next record boundary
   * - ``chk_last_len[14:0]``
     - in
     - *L*, never 0
   * - ``chk_count[10:0]``
     - in
     - *k*, records from the anchor to the checked record
   * - ``chk_retry[1:0]``
     - in
     - *r*, checks done on the chain
   * - ``chk_anchor[31:0]``
     - in
     - *A*, for the exhaustion event
   * - ``chk_ready``
     - out
     - A check may start: idle, last result taken, event entry reserved
   * - ``chk_busy``, ``chk_owner[7:0]``
     - out
     - A check or its result holds the checker, for flow ``chk_owner``
   * - ``chk_cancel``
     - in
     - Pulse: abandon the check of ``chk_owner`` (new loss or firmware
       write). No result follows
   * - ``chk_refused``
     - in
     - Pulse: another flow's confirmed chain found the checker busy
   * - ``tap_valid``, ``tap_flow[7:0]``, ``tap_seq[31:0]``,
       ``tap_bytes[4:0]``, ``tap_data[127:0]``
     - in
     - Every beat at S4. The beat of ``chk_start`` is on the tap one cycle
       later
   * - ``res_valid``
     - out
     - A result is held until ``res_take``
   * - ``res_match``, ``res_flow[7:0]``, ``res_slot[3:0]``,
       ``res_seq[63:0]``, ``res_count[10:0]``, ``res_retry[1:0]``
     - out
     - Match, chain, sequence of the checked record, and the check's
       ``chk_count`` and ``chk_retry``
   * - ``res_take``
     - in
     - Pulse: the result was applied or dropped
   * - ``key_req``, ``key_flow[7:0]``
     - out
     - Read the flow's key, IV and hash subkey
   * - ``key_valid``, ``key_data[255:0]``, ``iv_data[127:0]``,
       ``hash_data[127:0]``
     - in
     - Pulse with the words
   * - ``aes_start``, ``aes_key[255:0]``, ``aes_key_256``,
       ``aes_block[127:0]``
     - out
     - Encrypt one block
   * - ``aes_busy``, ``aes_done``, ``aes_result[127:0]``
     - in
     - Engine state, pulse at the end, and the result (stable until the
       next start)
   * - ``evt_room``
     - in
     - An event entry can be reserved
   * - ``evt_reserve``, ``evt_release``
     - out
     - Pulses: take an entry, give it back unused
   * - ``evt_post``, ``evt_word[127:0]``
     - out
     - Pulse: post an event into the reserved entry

The fields of a check (``chk_flow`` to ``chk_anchor``) are read in the cycle
of ``chk_start`` only, and the tracker drives them for the chosen chain in that
cycle alone. The checker forms the lost bytes *A* - *N* from its own copies of
``chk_anchor`` and ``chk_boundary`` in the first step of its division, which
needs only the top bit of the difference, so that no subtraction follows the
tracker's choice of a slot.

The checker takes the record's payload from the first beat of ``chk_owner``
on the tap after ``chk_start``, starting at the lane after the header's fifth
byte, and from the flow's following beats in order until ``chk_length`` bytes
have passed. Beats of other flows, and the flow's bytes after the record, are
ignored. The last 16 bytes are the tag, and the 8 bytes that open a TLS 1.2
payload are its explicit nonce.

``key_req`` is raised one cycle after ``chk_start`` to load the hash subkey,
and again before every AES start. ``aes_start`` is high in the cycle of
``key_valid``, and ``aes_key``, ``aes_key_256`` and ``aes_block`` are valid in
that cycle only, built from the key store's words. A request is made only
while ``aes_busy`` is low and no other request is pending, which relies on
``aes_busy`` being high from the cycle after ``start`` until ``done``.

A TLS 1.2 check ends within about 100 cycles of the record's last byte. A
TLS 1.3 check runs one AES block per hypothesis tested and ends within about
600 cycles (AES-256, no match). The result has ``res_seq`` equal to the
matching hypothesis. With ``res_match`` low, ``res_seq`` is the last
hypothesis tested and carries no meaning.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``chk_cancel`` while a result is held
     - Ignored. The front end drops the result with ``res_take``
   * - Time-out
     - Counted from the first ``chk_refused`` after the last beat of
       ``chk_owner`` on the tap. The check is abandoned in the 4,096th cycle
       after that pulse unless a beat of the flow arrives in it or earlier
   * - End of a check
     - ``evt_post`` (no match at ``chk_retry`` 3) or ``evt_release`` follows
       one cycle later. ``evt_reserve`` for the next check can be high in the
       same cycle as ``evt_release``

AES engine
----------

``tlsrx_aes_engine`` encrypts one block with AES-128 or AES-256, one column a
cycle, with the round keys computed on the fly. Its registers are behind its
own clock gate, open from ``start`` to ``done``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``
     - in
     - Pulse, ignored while ``busy``
   * - ``key[255:0]``, ``key_256``
     - in
     - Key, byte 0 at bits 7:0; AES-128 uses bits 127:0. Read at ``start``
   * - ``block_in[127:0]``
     - in
     - Plaintext block, read at ``start``
   * - ``busy``, ``done``
     - out
     - Running; pulse when ``block_out`` is ready
   * - ``block_out[127:0]``
     - out
     - Ciphertext, stable until the next ``start``
   * - ``scan_en``
     - in
     - Test enable of the clock gate

The datapath follows the 32-bit architecture with eight S-boxes and gated
data registers that "Low-Power Implementation of a High-Throughput Multi-core
AES Encryption Architecture" reviews in Section I (its reference [3]), with
one clock gate for the whole engine as in its Section II-A. The round keys are
expanded on chip while the block is encrypted, as in the key expansion unit of
"Design and Implementation of Low Power AES Based Crypto-Processor" (Proposed
Crypto-Processor Design).

The state is held as four 32-bit columns. Each step takes column 0 through
four S-boxes, MixColumns and the round key word, and enters the result as
column 3 while the other columns move down by one. Round 0 bypasses the
S-boxes and MixColumns, and the last round bypasses MixColumns. ShiftRows is
applied to the whole state, as wiring, when the last column of a round enters,
so the next round starts from shifted columns and no second copy of the state
is needed. The key register holds eight words with the word in use first. Each
step derives the word *Nk* places on (RotWord, SubWord and Rcon, or SubWord
alone at word 4 of 8 in AES-256) with the other four S-boxes. They read the
last word of the key register, which takes every new word at both key lengths
and, at ``start``, the last word of an AES-128 key too, so that the key length
selects nothing ahead of them.

.. list-table::
   :header-rows: 1

   * - Key size
     - Steps
     - ``done`` for a ``start`` in cycle *n*
   * - AES-128
     - 44
     - Cycle *n* + 45
   * - AES-256
     - 60
     - Cycle *n* + 61

``busy`` is high from the cycle after ``start`` up to the cycle before
``done``, so a ``start`` in the cycle of ``done`` is taken. The state, key,
Rcon and step registers run on the engine's clock gate, which is enabled by
``start`` or ``busy``. ``busy`` and ``done`` run on ``clk``. The S-box is
computed in GF((2^4)^2) with Y^2 + Y + {c} over GF(2^4) modulo x^4 + x + 1,
mapped in and out by fixed binary matrices, with the affine transform folded
into the output matrix.

Key store
---------

``tlsrx_key_store`` holds the key (two 256x128), IV and hash subkey
memories. A ``key_req`` gives ``key_valid`` two cycles later with all three
words. Firmware commands use the memories in cycles that the checker leaves
free, the checker having priority.

A ``key_req`` in cycle *n* is registered at the end of that cycle, the four
memories are read at the end of cycle *n* + 1, and ``key_valid`` is high in
cycle *n* + 2. ``key_data``, ``iv_data`` and ``hash_data`` are the macros'
read data, valid only in the ``key_valid`` cycle. The memories and the command
targets are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Target
     - Word
   * - ``u_key_low``
     - 1
     - Key bits 127:0
   * - ``u_key_high``
     - 2
     - Key bits 255:128
   * - ``u_iv``
     - 3
     - IV word
   * - ``u_hash``
     - 4
     - Hash subkey

Firmware commands come from the configuration bridge on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (key store)
     - Meaning
   * - ``store_valid``, ``store_ready``
     - in, out
     - Request handshake. ``store_ready`` is low in a cycle with ``key_req``
   * - ``store_write``, ``store_target[2:0]``, ``store_flow[7:0]``,
       ``store_wdata[127:0]``
     - in
     - Read (0) or write (1), target 1 to 4, flow and word. Stable until
       ``store_done``
   * - ``store_done``, ``store_rdata[127:0]``
     - out
     - Pulse, and the word read, valid with the pulse only

A command taken in cycle *n* reads or writes its memory at the end of cycle
*n* + 1 and raises ``store_done`` in cycle *n* + 2, the same timing as a
checker read. A checker read that follows a firmware write of the same word
returns the new word.

Configuration
-------------

``tlsrx_cfg_regs`` runs on ``clk_cfg``. Requests to the ``clk_core`` domain
stay asserted until acknowledged. Toward the flow pipeline:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (pipeline)
     - Meaning
   * - ``fw_valid``, ``fw_ready``
     - in, out
     - Request handshake on ``clk_core``
   * - ``fw_op[1:0]``
     - in
     - 0 context read, 1 context write, 2 resume command
   * - ``fw_flow[7:0]``
     - in
     - Flow
   * - ``fw_wdata[127:0]``
     - in
     - Context word; for a resume, the position in 31:0 and the sequence in
       95:32
   * - ``fw_done``, ``fw_error``, ``fw_rdata[127:0]``
     - out
     - Pulse at completion, error flag, context word read
   * - ``core_ready``
     - out
     - The ``clk_core`` domain is out of reset and swept
   * - ``resume_valid``, ``resume_flow[7:0]``
     - out
     - Pulse: set the flow's pending resume event

Memory commands of targets 0 and 5 go to the flow pipeline and those of
targets 1 to 4 to the key store, through a small bridge on ``clk_core`` inside
``tlsrx_cfg_regs``. The registers raise ``request`` on ``clk_cfg`` and hold
it, the bridge raises ``complete`` on ``clk_core`` and holds it until
``request`` falls, and a new command waits until the bridge is idle. Because
both levels are held until the other side answers, each is seen at an edge of
the other clock whatever the phase, and no signal crosses as a pulse. The
bridge copies the target, flow and word when it takes ``request``, drives
``fw_*`` or ``store_*`` from the copy, and keeps the word read until the
registers take it into ``DATA0`` to ``DATA3``. In release 1.2 the same word
gives the cause of a refused resume command: when the command ends with an
error, ``cmd_not_searching`` takes whether the returned state was ``OFF`` or
``TRACK`` (bits 97:96 of the context word), and it is cleared when a command
starts, when a command is cut off, and by ``rst_cfg_n``. The low byte of
``ID`` comes from ``tlsrx_revision``, whose tie cells give 0x02 in the base
layers and 0x03 after the metal-only change.

``tlsrx_cfg_regs`` and ``tlsrx_clock_divider`` take ``rst_core_n`` and
``rst_cfg_n`` from the ports, not from a registered copy, so that they act at
the edges that sample the ports. The ``clk_cfg`` registers use ``rst_cfg_n``
as a synchronous reset at ``clk_cfg`` edges, as a path timed from
``clk_core``. A reset of the minimum 4 ``clk_core`` cycles is seen at two
``clk_cfg`` edges or more, because the divider keeps toggling through a reset
of either domain alone and runs at the ``clk_core`` rate while both are
asserted. The ready outputs close on ``rst_core_n`` low or ``core_ready`` low.
Since they are registers, a ready output that is high can still take a
transfer at the first ``clk_cfg`` edge that sees ``rst_core_n`` low. A command
written so is cut off and answered SLVERR like one outstanding when the reset
came.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Write to ``ID``, ``STATUS`` or ``CMD_STATUS``
     - SLVERR, nothing changes
   * - ``CMD`` with target 6 or 7
     - ``CMD`` is written, SLVERR, ``CMD_STATUS`` error set, no request
   * - Read during a command
     - Answered at once. ``STATUS`` and ``CMD_STATUS`` show the command
       busy
   * - Read command answered SLVERR
     - ``DATA0`` to ``DATA3`` keep their values
   * - ``rst_cfg_n`` during a command
     - The response is lost. The bridge finishes the copied command, and the
       next command starts once the bridge is idle

Toward the key store and from the event queue:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (registers)
     - Meaning
   * - ``store_*``
     - out, in
     - Firmware commands of targets 1 to 4 (see Key store)
   * - ``evt_level[2:0]``
     - in
     - Events in the queue, for ``STATUS`` bits 23:16

``tlsrx_event_queue`` keeps the 256 pending bits, the 4-entry queue and the
reservation, and drives ``evt_valid`` and ``evt_data``. The queue is a ring
that a push writes at its write pointer, and ``evt_data`` comes from a head
register that copies the oldest entry, ``level`` entries behind the write
pointer, so ``evt_ready`` moves the level and the head and enables no entry's
clock. Each cycle the scan
looks at one group of 32 pending bits and takes the lowest set bit as a type 1
event if the queue has room beyond the reserved entries. The group pointer
moves on after an event or past an empty group, so every group is visited in
turn. Only the type, flow and anchor fields of an event are stored.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``evt_reserve``
     - Taken only in a cycle with ``evt_room`` high. It is counted before a
       type 1 event of the same cycle, which then waits
   * - ``evt_post`` and a scanned event in one cycle
     - The posted event is queued and the scan tries again later
   * - Resume of a flow in the cycle its pending bit is taken
     - The bit is set again and a second event follows
   * - ``evt_reserve`` with ``evt_release`` or ``evt_post``
     - Both counted in the same cycle

``tlsrx_clock_divider`` makes ``clk_cfg`` with ``tlsrx_clock_gate`` from
``clk_core`` and drives ``cfg_phase``. Its enable register toggles every
cycle and is set while both resets are low. ``cfg_phase`` is a register that
is high in the cycle whose enable is 1, which is the cycle that ends on a
``clk_cfg`` edge. It is low from the cycle after ``rst_cfg_n`` is sampled low
up to the first cycle after it is sampled high again. The ``clk_cfg`` edge that
ends that first cycle, if it is one, is left unmarked because the ``clk_cfg``
registers leave their reset only there, so every marked edge finds the ready
outputs valid.
