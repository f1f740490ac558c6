Interface
=========

The slice ``tlsrx`` sits between the TCP offload (west) and the AES-GCM
decryption pipeline (east) of one 100G port. Firmware reaches it over
AXI4-Lite and an event port on the north edge. Every port is synchronous to
``clk_core`` except the AXI4-Lite port, which is synchronous to ``clk_cfg``.
``clk_cfg`` is made inside the block from ``clk_core`` and rises on every
second ``clk_core`` rising edge. The output ``cfg_phase`` tells the chip which
edges these are.

Byte order
----------

Byte lane ``i`` of a 128-bit beat is bits ``[8i+7:8i]``. Lane 0 carries the
byte with the lowest TCP sequence number. Every 128-bit word that holds a key,
an IV, the hash subkey or an event uses the same order: byte ``i`` of the
value as the standard writes it (the first byte of a key, a nonce or a block)
is bits ``[8i+7:8i]``. Multi-byte integers in registers (sequence numbers,
TCP positions, lengths) are plain binary, least significant bit at bit 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - 1.06 GHz clock from the chip's spine, at the southwest corner
   * - ``rst_core_n``
     - in
     - ``clk_core``
     - Synchronous reset of the ``clk_core`` domain, active low
   * - ``rst_cfg_n``
     - in
     - ``clk_core``
     - Synchronous reset of the ``clk_cfg`` domain, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk_core``
     - Ingress handshake. A beat moves on a rising edge with both high
   * - ``in_data[127:0]``
     - in
     - ``clk_core``
     - Segment bytes, lane 0 first
   * - ``in_bytes[4:0]``
     - in
     - ``clk_core``
     - Valid bytes, 1 to 16, from lane 0 upwards
   * - ``in_flow[7:0]``
     - in
     - ``clk_core``
     - Flow index
   * - ``in_seq[31:0]``
     - in
     - ``clk_core``
     - TCP sequence number of lane 0
   * - ``in_loss``
     - in
     - ``clk_core``
     - The beat is the first after one or more lost segments of its flow
   * - ``in_last``
     - in
     - ``clk_core``
     - Last beat of a segment
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk_core``
     - Egress handshake
   * - ``out_data[127:0]``, ``out_bytes[4:0]``, ``out_flow[7:0]``, ``out_last``
     - out
     - ``clk_core``
     - The ingress beat, unchanged
   * - ``out_rec_offset[14:0]``
     - out
     - ``clk_core``
     - Offset of lane 0's byte in its record, counted modulo 32,768 from the
       first byte of the record's header (Record headers gives the case of a
       length field of 32,768 or more). 0 where ``out_decrypt`` is low
   * - ``out_decrypt``
     - out
     - ``clk_core``
     - Lane 0's record is to be decrypted
   * - ``out_split``
     - out
     - ``clk_core``
     - A record header starts in this beat, at lane ``out_split_lane``
   * - ``out_split_lane[3:0]``
     - out
     - ``clk_core``
     - Lane of that header's first byte. 0 when ``out_split`` is low
   * - ``out_split_decrypt``
     - out
     - ``clk_core``
     - The record that starts at ``out_split_lane`` is to be decrypted
   * - ``out_rec_seq[63:0]``
     - out
     - ``clk_core``
     - Record sequence number of the record that starts at
       ``out_split_lane`` when ``out_split`` is high, else of lane 0's
       record. Valid where the matching decrypt flag is high, 0 otherwise
   * - ``out_resume``
     - out
     - ``clk_core``
     - The record that starts at ``out_split_lane`` is the first one
       decrypted after a loss. Only with ``out_split`` and
       ``out_split_decrypt``
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - ``clk_core``
     - Event handshake
   * - ``evt_data[127:0]``
     - out
     - ``clk_core``
     - Event word (see Events)
   * - ``cfg_phase``
     - out
     - ``clk_core``
     - High in each ``clk_core`` cycle that ends on a ``clk_cfg`` rising
       edge. Low while ``rst_cfg_n`` is low and in the first cycle after it
       rises
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``clk_cfg``
     - AXI4-Lite read data
   * - ``test_mode``
     - in
     - static
     - Test mode. Opens the ``clk_cfg`` divider's clock gate
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk_core``
     - Scan chains 0 to 15

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. The chip's interconnect
leaves them unconnected.

Ingress
-------

A beat is taken on a rising edge of ``clk_core`` where ``in_valid`` and
``in_ready`` are both high. Beats of one flow arrive in TCP order. Within a
flow, the next beat's ``in_seq`` equals this beat's ``in_seq + in_bytes``
unless the next beat has ``in_loss`` high. Beats of different flows may be
interleaved at segment boundaries only (after ``in_last``).

``in_ready`` depends on registered state only. It is low while the
``clk_core`` domain is in reset, during the context sweep after it, when the
egress buffer has no room for another beat, in cycles that the context
and candidate memories need for write-back after a change of flow, and from
a request's second aborted apply until the request is applied (specification,
Pipeline). With
segments of 64 bytes or more and ``out_ready`` held high, ``in_ready`` stays
high.

Egress
------

Every accepted beat leaves on the egress port in the order of arrival, with
``out_data``, ``out_bytes``, ``out_flow`` and ``out_last`` unchanged. A beat
taken at edge *n* is first presented on the egress port after edge *n* + 6
when the egress buffer is empty. ``out_valid`` is never dropped before
``out_ready``, and the egress fields stay stable while ``out_valid`` is high
and ``out_ready`` low. The egress buffer holds 8 beats, and ingress is
throttled by credit so that a beat is never held inside the pipeline.

The record fields describe the beat as follows.

* In ``TRACK``, lane 0's record is known. ``out_rec_offset`` counts from its
  header, ``out_decrypt`` is high and ``out_rec_seq`` is its sequence number.
* A header at a known boundary (in ``TRACK``, or the resume point) that starts
  in the beat sets ``out_split`` and ``out_split_lane``. Headers found while
  searching do not. The record's bytes run from that lane to the header's
  offset plus 5 plus its length. Because the smallest AES-GCM record and its
  header take 22 bytes, at most one header starts in a beat.
* After a loss that reaches past the flow's next header, and until the
  resume, ``out_decrypt`` and ``out_split_decrypt`` are low and
  ``out_rec_offset`` and ``out_rec_seq`` are 0.
* After a loss that ends at or before the flow's next header, the rest of the
  damaged record goes out with ``out_decrypt`` low, and the header at the
  known position is the resume point.
* The resume point has ``out_split``, ``out_split_decrypt`` and
  ``out_resume`` high, with the record's sequence number on ``out_rec_seq``.

A flow in ``OFF`` passes its beats with every record field 0.

Flow states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - ``OFF``
     - 0
     - Not programmed. Beats pass undecrypted
   * - ``TRACK``
     - 1
     - Framing known. Records are marked for decryption
   * - ``SEARCH``
     - 2
     - After a loss past the next header. Headers are searched and chained
   * - ``CHECK``
     - 3
     - ``SEARCH`` while the tag checker holds one of the flow's chains. Not
       stored in the context memory; read back as 3 while the check runs

Firmware moves a flow from ``OFF`` to ``TRACK`` by writing its context word.

Record headers
--------------

A header is 5 bytes: content type, version (0x03 0x03) and a 16-bit length,
most significant byte first. A position is a header candidate in ``SEARCH``
when all of these hold.

.. list-table::
   :header-rows: 1

   * - Version
     - Content type
     - Length
   * - TLS 1.3
     - 0x17
     - 17 to 16,640
   * - TLS 1.2
     - 0x14 to 0x17
     - 24 to 18,432

In ``TRACK`` the length field at the known position is taken as it stands,
and the next header is expected 5 plus that length bytes after it. The record
length kept in ``rec_len`` is taken modulo 32,768 (a length field of 32,768
gives a ``rec_len`` of 5), and the next header is still placed by the whole
field. For a length field of 32,768 or more, which TLS forbids,
``out_rec_seq`` and ``out_rec_offset`` of a beat whose lane 0 lies 32,768
bytes or more before the next header are not defined.

Resynchronization
-----------------

The sequence below is the normal recovery of one flow.

1. A beat with ``in_loss`` high arrives for a flow in ``TRACK`` whose
   ``in_seq`` lies past the flow's next header position *N* (modulo 2^32). The
   flow enters ``SEARCH``. *N* and the record sequence at *N* stay in the
   context as the last known boundary. Every candidate slot is cleared.
2. A slot claims the candidates that it predicts unless it is held (step
   6). Every header candidate that no slot claims takes a
   free slot, which records the header's position as its anchor and predicts
   the next header at the candidate's position plus 5 plus its length. A
   candidate that held slots predict but none claims marks the slot that it
   takes as a relay, until the slot is freed. A candidate found while every
   slot is busy is dropped. A slot freed by a beat takes a candidate only
   from the flow's next beat, so a candidate of that beat that finds no other
   free slot is dropped.
3. A slot whose predicted header arrives as a candidate advances and counts
   one more record. A slot whose predicted position passes without a
   candidate is freed. A chain counts at most 2,046 headers after its anchor,
   and is freed at the header that would be its 2,047th, which it still
   claims. The next candidate then takes a free slot as a new chain.
4. A slot is confirmed when its chain holds ``CONFIRM_DEPTH`` headers (2 in
   this design). The record at its next predicted header is then tag-checked
   if the checker is free, else the slot keeps chaining and tries at its next
   header. A chain is not checked at the header where it is freed.
5. The check tests 8 sequence hypotheses. A match with hypothesis *s* sets the
   flow to ``TRACK``, with *N* at the slot's next predicted header when the
   result is applied, and the sequence there equal to *s* plus the number of
   records from the checked record to that header (1 when it is the header
   right after the checked record). That header is the resume point. If that
   header started in a beat that has passed, its record goes out undecrypted
   and the header after it is the resume point, with its own sequence. The
   same holds for a resume command.
6. No match moves that slot's window and retries at a later record of the
   same chain, up to 4 checks a chain. A chain whose checks are used up is
   held: it keeps chaining but is not checked again and claims nothing, and
   an event reports its anchor. Other slots go on searching and checking.
7. A header that only held chains predict starts a relay chain in a free
   slot (step 2), anchored on that header. A relay claims its candidates
   until it is held, and is confirmed and checked like any chain. Its match
   resumes the flow. When its checks are used up, its event reports its own
   anchor and the next header that meets a free slot starts another relay,
   so behind its held chains a flow has one relay that claims, and every
   held chain posts one type 2 event. A held chain whose anchor is no record
   boundary (a header-like pattern in the payload) either loses its slot at
   a missed header or, once one of its headers is a record header, predicts
   only record headers, and a relay that starts after that is anchored on a
   record header. The flow then resumes on that relay's match or by a resume
   command at the anchor that its event reports.
8. When every slot holds a held chain, no chain starts until firmware answers
   an event, a loss or a context write clears the slots, or the chain
   anchored first reaches its count limit (step 3). Firmware that finds no
   record header among the anchors that a flow's events report can write the
   flow's context in ``SEARCH``, which clears the slots, so that the search
   starts again from the flow's next beat.

A loss whose ``in_seq`` lies at or before *N* keeps ``TRACK``. The rest of the
record holding the hole goes out undecrypted, and the header at *N* is the
resume point, with the sequence that the context holds for *N*.

A loss in ``SEARCH`` clears every slot and goes on searching. Every slot is
cleared when the flow leaves ``SEARCH``, by a resume or a context write.

Hypotheses
~~~~~~~~~~

For a chain with anchor *A*, the last known boundary *N* with sequence *Q*,
the last tracked record length *L* (header included) and *k* records from the
anchor to the checked record (at most 2,046, the most that a chain counts),
the estimate is::

    E = Q + floor((A - N) / L) + k

Check *r* of a chain (0 to 3) tests the 8 sequence numbers from ``W(r)`` to
``W(r) + 7``, with ``W(0) = E - 3``, ``W(1) = E + 5``, ``W(2) = E - 11`` and
``W(3) = E + 13``, each clamped below at *Q*.

For TLS 1.3 the nonce of hypothesis *s* is the 96-bit IV xor *s* (as 8 bytes,
most significant first, in bytes 4 to 11) and the AAD is the 5-byte header.
For TLS 1.2 the nonce is the 4-byte salt followed by the record's first 8
payload bytes, and the AAD is *s* (8 bytes, most significant first), then
content type, version and the plaintext length (record length minus 24).

Check time-out
~~~~~~~~~~~~~~

The checker serves one chain at a time. A check ends with a result when the
checked record's last byte has passed and the tag is computed. It is
abandoned, with no result and no retry counted, when the flow has a new loss,
when firmware writes the flow's context, or when no beat of the flow has
arrived for 4,096 cycles while another flow's confirmed chain was refused.
A resume command for the flow that answers OKAY also abandons its check, and a
command for another flow leaves it running. The abandoned chain stays
confirmed and can be checked again at a later record. A result whose chain's
slot was freed after the check began, at a missed header or at the count
limit, is dropped.

Context and candidate words
---------------------------

Flow context word (two 256x64 macros, bits 63:0 in the first and 127:64 in
the second).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - ``TRACK``
     - ``SEARCH``
   * - 31:0
     - ``next_hdr``
     - TCP position *N* of the next header
     - Last known boundary *N*
   * - 95:32
     - ``rec_seq``
     - Sequence number of the record at *N*
     - Sequence at the last known boundary
   * - 97:96
     - ``state``
     - 1
     - 2
   * - 98
     - ``tls13``
     - 1 for TLS 1.3, 0 for TLS 1.2
     - same
   * - 99
     - ``skip``
     - The record before *N* is undecrypted after a loss
     - 0
   * - 111:100
     - ``straddle``
     - Bits 3:0 unused, bits 11:4 the last byte of the flow
     - Partial headers at the flow's end, with the last byte or a partial
       header's content type (see below)
   * - 126:112
     - ``rec_len``
     - Length of the record before *N*, header included. After a resume, the
       search's *L* until the header at *N* passes
     - Last tracked record length *L*. 0 is taken as 1 in the estimate
   * - 127
     - ``pending_len``
     - The header at *N* started but its length is not complete
     - 0

In ``SEARCH``, bit *i* of the straddle's bits 3:0 is set when a header
candidate may start *i* + 1 bytes before the flow's next byte, because the
type and version bytes sent so far agree with the header rule. A type byte is
never 0x03, so at most one of these bits is set, or bits 0 and 3 together.
The content type of a partial header is kept as follows, so that a header
completed in a later beat is checked with its own type.

.. list-table::
   :header-rows: 1

   * - Partial header from
     - Bits 3:0
     - Bits 2:1
     - Bits 11:4
   * - None, or 1 byte back
     - 0000 or 0001
     - 0
     - The last byte, which is the type where bit 0 is set
   * - 2 or 3 bytes back
     - 0010 or 0100
     - As bits 3:0
     - That header's content type. The last byte is 0x03
   * - 4 bytes back
     - 1xx0 or 1xx1
     - Bits 1:0 of that header's content type, whose bits 7:2 are 000101
       for every accepted type
     - The last byte

In ``TRACK`` bits 3:0 are clear and bits 11:4 hold the last byte, so a resume
or a match stores 0x03 there where the ``SEARCH`` form held a type.

Candidate word (three 256x128 macros). Slot *i* of the 4 slots takes 80 bits
at ``80*i`` of the 320-bit row, macro ``j`` holding bits ``128*j+127:128*j``.
Bits 383:320 of the third macro are written as 0. In ``tlsrx_s8`` the 8 slots
fill the 640 bits of five macros in the same way.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - Slot in use
   * - 1
     - ``held``
     - Checks used up. Chains on, is not checked and claims nothing
   * - 33:2
     - ``next_pos``
     - TCP position of the next predicted header
   * - 65:34
     - ``anchor``
     - TCP position of the chain's first header
   * - 76:66
     - ``count``
     - Headers chained after the anchor, 0 to 2,046 (Resynchronization,
       step 3)
   * - 78:77
     - ``retries``
     - Checks done on this chain
   * - 79
     - ``relay``
     - The chain started on a candidate that only held chains predicted
       (Resynchronization, step 7)

Registers
---------

Registers are 32 bits at 4-byte addresses. An address not listed reads 0 and
answers SLVERR. Bits that a register does not list read 0. Writes with
``axi_wstrb`` other than 0xF, and writes to the read-only registers, answer
SLVERR and change nothing. A write to ``CMD`` with
target 6 or 7 updates ``CMD``, sets the error bit of ``CMD_STATUS`` and answers
SLVERR.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x544C5303 in both products. The low byte is the revision (see
       below)
   * - 0x0004
     - ``STATUS``
     - RO
     - Bit 0 ``ready`` (the ``clk_core`` domain is out of reset and swept),
       bit 1 ``cmd_busy``, bits 11:8 ``SLOTS`` (4 in ``tlsrx``, 8 in
       ``tlsrx_s8``), bits 23:16 event queue level
   * - 0x0010 to 0x001C
     - ``DATA0`` to ``DATA3``
     - RW
     - Staged 128-bit word, bits 31:0 in ``DATA0``
   * - 0x0020
     - ``CMD``
     - RW
     - Bits 7:0 flow, bits 10:8 target, bit 16 write (1) or read (0). A write
       to ``CMD`` starts the command
   * - 0x0024
     - ``CMD_STATUS``
     - RO
     - Bit 0 busy, bit 1 error of the last command, bit 2
       ``not_searching`` (see below)
   * - 0x0030
     - ``RESUME_POS``
     - RW
     - TCP position for a resume command
   * - 0x0034, 0x0038
     - ``RESUME_SEQ_LO``, ``RESUME_SEQ_HI``
     - RW
     - Record sequence at that position

Command targets: 0 context word, 1 key bits 127:0, 2 key bits 255:128, 3 IV
word, 4 hash subkey, 5 resume command. A read command copies the word into
``DATA0`` to ``DATA3``. A write command writes ``DATA0`` to ``DATA3``. Target
5 takes ``RESUME_POS`` and the sequence registers instead of the staged word.
Target 5 ignores bit 16. The write that starts a command answers once the
command has completed in the ``clk_core`` domain, OKAY, or SLVERR for an
unknown target, a resume command that is refused (below), or a command cut
off by ``rst_core_n``. A write to any register while a command runs waits for
it.

IV word (target 3): bits 95:0 the TLS 1.3 IV, or the TLS 1.2 salt in bits
31:0; bit 96 ``tls13``; bit 97 ``key_256``. Bits 127:98 are stored as written
and not used. Hash subkey (target 4): *H*, the AES encryption of the zero
block under the flow's key.

A firmware context write to a flow whose context is held in the pipeline is
applied to the pipeline's copy, so the next beat of the flow uses it. A tag
check result for a flow whose context was written after the check began is
dropped.

A resume command (target 5) names a flow, a TCP position *P* and a sequence
*S*. If one of the flow's held chains has anchor *P*, the flow enters
``TRACK`` with *N* at that chain's next predicted header and the sequence
*S* plus the number of records from the anchor to that header (the chain's
count plus one). The command is refused, answers SLVERR and changes nothing
when no held chain has anchor *P* and whenever the flow is not in ``SEARCH``.
A chain freed at its count limit (Resynchronization, step 3) has left its
slot, so a command at its anchor is refused.

A context read returns the flow's current context word, taken from the
pipeline's copy when the flow is held there.

Bit 2 of ``CMD_STATUS`` gives the cause of a refused resume command. It is 1
when the last command was a resume command that answered SLVERR while the
flow's state, as a context read in the same cycle would return it, was
``OFF`` or ``TRACK``. It is 0 when a resume command was refused while that
state was ``SEARCH`` or ``CHECK`` (no held chain has anchor *P*, or a ``CHECK`` state that a
context write stored), and 0 after every other
command, a command cut off by ``rst_core_n`` included. A write of all four
bytes to ``CMD`` clears it when the command starts, and ``rst_cfg_n`` clears
it.

The low byte of ``ID`` is the revision, set by tie cells so that a metal-only
change can raise it. It names the function that firmware sees, not the layout
or the speed grade. Release 1.1 read 0x544C5301. The base layers of release
1.2 read 0x544C5302 and have no ``not_searching`` bit (bit 2 of
``CMD_STATUS`` reads 0). Release 1.2, a metal-only change of those base
layers, reads 0x544C5303 and has the bit. Release 1.3 has new base layers
with release 1.2's function and both speed grades, and reads 0x544C5303,
because firmware sees no change.

The eight-slot derivative ``tlsrx_s8`` has the same function and revision, so
it also reads 0x544C5303. Firmware tells the two products apart by
``STATUS.SLOTS``, which reads 4 in ``tlsrx`` and 8 in ``tlsrx_s8``. Every
other port and register behaves the same in both, cycle for cycle. The
derivative keeps up to eight candidates live per flow, so a flow whose payload
mimics many headers keeps more chains there.

Events
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Type: 1 resumed, 2 chain exhausted
   * - 15:8
     - Flow
   * - 63:32
     - Type 2: the chain's anchor position. Type 1: 0
   * - Every other bit
     - 0

The event queue has 4 entries and posts its events in order. Every resume
(after a tag check, after a loss that ended before *N*, or by a resume
command) sets a pending bit of the flow, and a pending bit becomes a type 1
event when the queue has room. Several resumes of one flow before its event is
posted give one event. The checker holds one entry whenever the queue has room
for it, while idle or checking, and starts a check only with that entry. Type
1 events therefore fill at most 3 entries, and a type 2 event always has room.
``STATUS`` bits 23:16 count queued events only, so they read at most 3 while
the queue holds no type 2 event. Beats are never held for the event port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
     - Clears the pipeline, egress buffer, checker, engine and event
       queue. The context sweep then writes 0 (``OFF``, no chains) to the
       context and candidate words of all 256 flows, in the 256 cycles after
       the first edge that samples ``rst_core_n`` high. ``in_ready``,
       ``out_valid`` and ``evt_valid`` are low from the cycle after the first
       edge that samples ``rst_core_n`` low until the sweep ends. A memory
       command in progress ends with SLVERR
   * - ``rst_cfg_n`` alone
     - 4 ``clk_core`` cycles
     - Clears the AXI4-Lite port and registers. The ``clk_core`` domain runs
       on. A command completes there when the first edge that samples
       ``rst_cfg_n`` low comes 5 or more ``clk_core`` cycles after the edge on
       which the ``CMD`` write's address and data have both transferred, and
       is dropped when it comes 4 cycles or less after that edge
   * - Both
     - 4 ``clk_core`` cycles
     - Both of the above. ``clk_cfg`` runs at the ``clk_core`` rate while
       both are low, so that every ``clk_cfg`` register takes its reset.
       ``cfg_phase`` is low

While ``rst_core_n`` is low or the sweep runs, ``axi_awready``, ``axi_wready``
and ``axi_arready`` are low. ``axi_bvalid`` and ``axi_rvalid`` that are
already high stay high until their handshake. Only ``rst_cfg_n`` clears them.
In the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises, the AXI ready
outputs are high if the ``clk_core`` domain is ready. In the first
``clk_core`` cycle after the sweep ends, ``in_ready`` is high.
