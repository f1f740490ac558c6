Protocol models
===============

Two Murphi models in ``protocol/`` check the per-flow resynchronization
protocol and the context pipeline that reads and writes its state. The
message model (``tlsrx_messages.m``) takes one message at a time: segments
with and without loss, header candidates, tag check results, check time-outs,
firmware context writes, resume commands and events. The pipeline model
(``tlsrx_pipeline.m``) steps the front end and the tracker one clock cycle at
a time, with the memory, the read data, the word captured at S1, the live and
retired registers, the write-back buffer, the request register and the
checker. Both follow the interface document (Resynchronization, Check
time-out, Registers, Events) and Unit boundaries (Flow pipeline).

Running
-------

``protocol/run_models.sh [BUILD_DIR]`` translates each model with Rumur
(Debian package ``rumur``), compiles the verifier with ``gcc -O2 -mcx16`` and
runs it on two threads. It fails when a tool is missing, a model does not
translate or compile, the verifier reports an error or a cover that is never
hit, or a model runs past 300 s. Build output goes to ``build/protocol``
unless a folder is given.

.. list-table:: Results of ``make model`` with the count limit and relays of held relays (two verifier threads, Rumur 2025.02.02)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``tlsrx_messages``
     - 2 flows, 2 slots, 2 checks a chain, 1 event entry
     - 1,202,401
     - 158 s
     - No error, every cover hit
   * - ``tlsrx_pipeline``
     - 2 flows, 3-entry write-back buffer
     - 2,247,422
     - 117 s
     - No error, every cover hit

Commit 0ff1c79, before relay chains, gave 512,089 states in 52 s for the
message model, and the same states in 154 s for the pipeline model. Commit
bb3534d, with relay chains but before the count limit, gave 494,250 states in
58 s for the message model. The count limit, a choice at every real header,
accounts for the growth.

Message model
-------------

Each flow is ``OFF``, ``TRACK`` or ``SEARCH``. ``CHECK`` is not a state of its
own: it is ``SEARCH`` while the checker's owner is the flow, as in the context
word. A slot holds its chain's header count (saturating at
``CONFIRM_DEPTH``), its checks, ``held``, ``relay`` and three ghost bits: whether the
chain predicts real headers, whether its anchor is a real header, and whether
its prediction still lies ahead of the flow. The stream is not modelled byte
by byte. A segment delivers one of these events to its flow:

* a real header, chained by every slot that predicts it and taken by a free
  slot unless one of them claims it; a held slot claims none, relay or not,
  and the new slot is then a relay (an imitation chain may predict a real
  header by chance and turn genuine); at the same header any genuine chain
  may reach its count limit, which frees its slot after the allocation, and
  it still claims that header unless held;
* an imitation header, chained by an imitation slot or taken by a free slot;
* a predicted position of an imitation slot passing without a header, which
  frees the slot;
* a loss at or before *N*, or past it;
* in ``TRACK``, the header at *N*.

A check starts when a confirmed chain that is not held reaches its next
predicted header and the checker is idle with an event entry reserved, and
ends when that chain's next prediction is reached. Only a check of a real
record may match. A handler that meets a message its state does not expect
stops the run with an error.

The model checks that a resume, by result or by command, lands on a real
header ahead of the flow; that a result finds its chain in its slot unless it
is dropped; that the owner of a running check is searching; that a
reservation exists exactly while a check runs; that an exhaustion event
always has its entry; that after a real header the flow keeps a chain on
real headers that is not held whenever a slot is free; and that at most one
chain anchored on a real header claims the real headers of a flow. Two
liveness properties (from every state the checker can
return to idle and every pending resume event can be posted) stand for
deadlock.

Pipeline model
--------------

A copy of a flow's words holds its state (``TRACK`` or ``SEARCH``) and a ghost
bit that is true while the copy holds every update made to the flow. An
update (a beat at S3, a request applied to the live registers, a fetched word
changed) is allowed only on a fresh copy and makes every other copy stale. A
stale copy keeps no state, so a decision taken on it stops the run as well.
The context and candidate words share one address and one access a cycle, so
the model keeps one word per flow for both.

The schedule is the one in Unit boundaries (Flow pipeline): the read for a
run's first beat at S0, then the oldest write-back entry, then a fetch for a
request; the capture at S1 from the tracker's view, a fetched word being
applied, the youngest buffer entry or the memory; the run's first state at S2
from the tracker's view when its flow has just left S3; the push of the
retired state when the first beat reaches S3; ``in_ready`` as a register with
the buffer room test; requests one at a time, applied to the live registers
before the beat at S3 or fetched, changed and pushed; and ``check_alive``
cleared by a loss, a rewrite, a freed slot or a result applied to the live
registers. The beat's
loss bit is chosen as it enters S2, since nothing before S2 reads it.

The model checks that every flow keeps a fresh copy; that a flow outside the
pipeline has a fresh memory word; that no run starts from a stale word; that
a context read returns a fresh copy; that a result is applied only while its
check stands for the flow, and never dropped while it does; that a running
check belongs to a searching flow; that the buffer never overflows and never
takes two pushes in one cycle; and that a request never waits more than 8
cycles on a pipeline that accepts no beat.

Decisions
---------

The models needed these choices, which the documents left open or which
follow from the design:

* A loss at or before *N* ends with a resume at *N*, which posts a resumed
  event like any other resume.
* A time-out abandons only a running check. A finished result is always
  taken, and the front end applies or drops it.
* Results, context writes and resume commands are applied in the order in
  which the front end takes them. At S3 a request is applied before the beat.
* A resume command abandons a running check of its flow, as a context write
  does.
* The checker holds at most one result, so a new check cannot start while a
  result waits for the front end. ``check_alive`` therefore always refers to
  the check whose result is pending.
* The check of a record ends at its chain's next predicted position. The
  tag's latency is free: the result may arrive after any number of later
  messages or cycles.
* A relay is checked and held like any chain, and once held it claims no
  header, so it gets a relay of its own where a slot is free. A chain of
  relays therefore ends only at the last free slot, or where a chain is freed.
* Counts are not modelled, so the count limit may free any genuine chain at
  any real header, held or not. A relay may then outlive the held chain that
  it follows, which is why no property ties a relay to a held chain.

Counterexamples
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Model
     - Trace
     - Rule that fixed it
   * - Message
     - A flow searches. An imitation header takes slot 0, a second one
       confirms the chain and starts a check. The chain's next predicted
       position passes without a header, so the slot is freed, and the result
       arrives for a slot that no longer holds the chain (a reused slot would
       count a miss on another chain).
     - A result is dropped when its chain's slot was freed after the check
       started.
   * - Message
     - A real chain misses twice and is held, and its anchor is posted.
       Firmware writes the flow's context to ``TRACK``. A resume command
       naming the held anchor then moves *N* to a position that the flow has
       already passed.
     - Every slot is cleared when the flow leaves ``SEARCH`` (match, resume
       command, context write), and a resume command finds a held chain only
       in ``SEARCH``.
   * - Message
     - A flow searches. A real chain misses twice and is held, and the next
       real header finds a free slot but starts no chain, because the held
       chain claims it. Had the chain's anchor been an imitation that joined
       the real headers, its event would name no record, and no chain could
       start on a real header again until the next loss.
     - A held chain that is not a relay claims no header, and a header that
       only held chains predict starts a relay chain (interface,
       Resynchronization).
   * - Pipeline
     - With only the S1 merge of the write-back buffer that the
       specification's Pipeline table names, flows A, B, A in one-beat runs
       accepted in consecutive cycles: A's second run reads memory while A's
       first beat is at S2, and A's words reach the buffer only after that
       run has left S1. The run starts from a stale word.
     - At S2 a run takes its first state from the tracker's view when its
       flow has just left S3.

The model of the schedule in Unit boundaries found no counterexample. Each
rule above is in force there and in the RTL. The top-level bench's ``protocol``
run replays each trace on the RTL (flows 60 to 67 of its case) and passed in
run 09, and an RTL copy with each rule removed fails that run. The pipeline
unit bench replays the relay trace with an anchor planted in the lost bytes
(verification, Unit testbenches), and fails on the RTL of commit e9b120e,
which has no relay.

Three conditions of that schedule were never needed for these properties in
the two-flow model: a fetch's wait for a first beat at S1, a fetch's wait for
buffer entries of its flow (a fetch already needs an empty buffer, because a
waiting entry takes every cycle without a read), and the wait of a live
request for a loss beat at S2. A run with any one of them removed passed. The
buffer never held a third entry, even with the room test relaxed from less
than three to at most three.

What the models leave out
-------------------------

* Bytes, positions and lengths. Chains are abstract, and the hypotheses
  window appears only as the freedom of a real record's check to miss.
* The context sweep after reset, the event queue beyond one entry, the
  ordering of events, and firmware's own use of the events.
* Four checks a chain: the message model holds a chain after two, which
  reaches the same states of ``held``.
* Relays of imitation chains. An imitation header takes a free slot as a
  plain chain even where a held imitation chain predicts it. Such a relay
  claims no header once held, like any held chain, so it keeps no real header
  from a relay.
* The count itself. The count limit is a free choice, so the model does not
  check that it frees a chain exactly at the header that would be its
  2,047th, nor that a resume command after that header is refused. The
  pipeline unit bench covers both, and the rule test ``count_limit`` the
  chain that starts after the freed one (verification, Unit testbenches and
  Rule tests).
* More than two flows and two slots. The pipeline model has no slots at all;
  a freed slot is a choice at S3. With two slots a held relay gets a relay of
  its own only once the count limit has freed the chain before it, and longer
  chains of relays are left to the pipeline unit bench and the rule test
  ``relay_pattern``. A run with three slots, before the count limit was
  added, explored 2,000,000 states and did not finish in 300 s.
* The egress credit. ``out_ready`` is taken as always high, so ``in_ready``
  depends only on the write-back buffer.
* Progress under unending traffic. The pipeline model checks that a request
  completes once the pipeline is quiet, not that it completes while beats
  keep arriving.

Runs on broken models
---------------------

Each check was seen to fail on a copy of a model with one rule removed (the
copies are not kept):

.. list-table::
   :header-rows: 1

   * - Removed rule
     - Reported
   * - A freed slot marks its check's result for dropping
     - result for a chain that has left its slot
   * - A held chain claims the real headers that it predicts, and no relay
       starts
     - a real header is left to held chains
   * - A held relay claims the real headers that it predicts (the rule of
       release 1.6)
     - a real header is left to held chains, once a chain freed at its count
       limit has left a slot beside a held relay
   * - Slots are cleared when the flow leaves ``SEARCH``
     - resume command accepted outside SEARCH
   * - S2 takes the run's first state from the tracker's view
     - new run starts from a stale copy
   * - S1 takes the tracker's view, a fetched word or a buffer entry (each
       removed alone)
     - new run starts from a stale copy
   * - A freed slot clears ``check_alive``
     - stale tag check result applied
   * - A limit of 2 s instead of 300 s
     - ran past 2 s, exit 1
   * - Missing ``rumur`` on the path
     - ``rumur not found``, exit 1
   * - A model that does not parse
     - does not translate, exit 1
