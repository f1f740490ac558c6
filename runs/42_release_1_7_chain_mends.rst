Release 1.7: chains that can no longer lead to a resume
=======================================================

Two mends of release 1.6 stopped short at one cause. A chain whose count had
saturated at 2,047 was never checked again and could not be resumed, yet
unless held it claimed every header that it predicted, so no other chain
started on its flow. A held relay claimed as well, so a relay anchored on a
header-like pattern kept every real header from later chains. In both cases
the flow searched until its next loss or a context write, and firmware was
either never told or had no record sequence to answer with.

Commit f6476db mends both in the candidate tracker of both products. A chain
is freed at the header that would be its 2,047th after the anchor, which it
still claims and which is not checked, so the next header starts a new chain.
A held chain claims no header, relay or not, so a header that only held
chains predict starts a relay, and a held relay gets a relay of its own in a
free slot. The front end's refusal of a saturated count and the request
stage's saturation terms are gone, since no valid slot holds 2,047.

Tests
-----

Three rule tests in the top-level testbench (``+test=corners`` and the
``review`` run, commit 8464a6a) cover the mends. Each fails on release 1.6's
RTL (commit bfc7c6d) and passes on commit f6476db at 4 and at 8 slots, in
Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - bfc7c6d, 4 and 8 slots
     - f6476db, 4 and 8 slots
   * - ``count_limit``
     - a chain refused at every header while another flow's long record holds
       the checker, until its count passes 2,046
     - 1,697 failures (1,608 in the four-state simulator)
     - pass
   * - ``late_answer``
     - a held chain and its relays answered 2,050 records late, then a
       chain begun after the count limit answered at once
     - 4 failures
     - pass
   * - ``relay_pattern``
     - fourteen header-like patterns in a lost record's body, each pointing
       at the next and the last at the next real header
     - 10 failures
     - pass

First failures on bfc7c6d, 4 slots:

.. code-block:: text

   BENCH FAIL at cycle 110023: count_limit: flow 161 still searches 200 records after the checker was freed, 2291 records after its loss
   BENCH FAIL at cycle 139705: late_answer: flow 165 held no further chain in the 104 records after the late commands, and still searches
   BENCH FAIL at cycle 157636: relay_pattern: flow 170 still searches 80 records after its first record header, and no held chain named a record start

On f6476db every verdict of ``corners`` passes at both slot counts. The
generated cases whose flows hold relays of relays were regenerated with the
model's new rules (verification, Generated cases).

Layout
------

``make -k all THREADS=8`` laid out both products from the new netlists, in
the working build and again in a clean clone of commit abd930d into an empty
build folder (8 min 12 s for the slice's layout from its synthesized netlist).
Both gave the same final DEFs (slice 1202495e..., derivative e6f990da...).
The layout's own slow-corner setup WNS was +0.4 ps (slice at 943 ps) and
+0.1 ps (derivative), and sign-off's timing alone
(``signoff run ... --only timing``) gave:

.. code-block:: text

   tlsrx_fast  setup +4.1 ps  hold +11.1 ps
   tlsrx_s8    setup +5.0 ps  hold +9.1 ps

No ECO or metal change was needed.

Timing models
-------------

``make compare-views`` now fails in both products. Once the 10 ps of hold
uncertainty is set aside, the slice's models ask 8.5, 5.0 and 3.6 ps more
hold than the block at ``out_ready`` (rising) at SS, TT and FF, and the
derivative's up to 5.7, 3.5 and 2.6 ps at ``in_valid`` and 2.4 and 2.3 ps at
``evt_ready`` (SS, TT). Every other arc agrees within 2 ps.

Tracing the arcs gate by gate found the cause in the layout tool's model
writer. Where one port reaches two inputs of one gate, it times the two as
switching together, although their arrivals lie apart (8 to 47 ps at the
slice's AO33 before the egress buffer's ``head_valid``, about 95 ps at the
derivative's AO32 before ``u_front_end.s0_first``), and its early delay
through the gate is then shorter than the block's. With joint switching off in
both the model writer's session and the block's, every arc agreed within
0.7 ps. Turning it off in the model writer alone is no cure: ``evt_ready``,
whose two inputs do switch together, then comes out 15.4 ps optimistic in
setup and 6.1 ps in hold at SS. The models are pessimistic as written, so the
three comparisons stand as listed misses with a tool cause (``tb/pending``).
