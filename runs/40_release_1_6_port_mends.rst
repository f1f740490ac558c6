Release 1.6: mends at the ports
===============================

Seven rules of the interface failed on the RTL of release 1.5 (commit
4e8a936) at 4 and at 8 slots. Each has a test of its own in the top-level
testbench, run inside the ``review`` run and alone as ``+test=corners``, which
prints one verdict line a test.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
     - Cause
     - Mend
   * - ``core_reset``
     - ``in_ready``, ``out_valid`` and ``evt_valid`` low from the cycle after
       the first edge that samples ``rst_core_n`` low (interface, Resets)
     - the units reset from ``core_reset_n``, a register of the port, one
       edge late
     - e85821c: the three handshakes are gated with that register, inside
       their units
   * - ``split_type``
     - the TLS 1.2 AAD holds the record's content type (interface,
       Hypotheses)
     - the straddle kept the last byte only, so a header that began 2 to 4
       bytes before a beat was reported as type 0x17
     - 637d108: the straddle keeps the partial header's type in its 12 bits
   * - ``busy_request``
     - a request is fetched in a free cycle and applied in the next, which
       the port leaves free (specification, Pipeline)
     - a first beat taken in the fetch cycle aborts the apply, and 1 to 3
       beat segments of alternating flows aborted every fetch
     - 12f0667: after a second abort, ``in_ready`` stays low until the
       request ends
   * - ``long_count``
     - a resume and a match set S plus the records counted from the anchor
       (interface, Registers, Resynchronization, Hypotheses)
     - the count saturated at 255
     - e9b120e: 11 bits, exact to 2,046, refused at 2,047
   * - ``false_header``
     - flows resynchronize with payload that mimics headers (requirements,
       exit criterion 2)
     - a held chain with a false anchor claimed every real header after it
     - 4517ef3: a held chain that is not a relay leaves its headers to one
       relay chain
   * - ``live_write``
     - a context write to the flow in the pipeline reaches its next beat
       (interface, Registers)
     - the header search took the straddle from its own register within a
       run
     - 0489769: the written straddle replaces it
   * - ``live_version``
     - the same, for the word's ``tls13`` bit
     - the front end kept a run's version from the run's first beat
     - cb54111: the written ``tls13`` replaces it

Failing runs before, in Verilator, with the testbench of commit d448d7e on the
RTL of commit 4e8a936 (``tests/bench/run.sh verilator +test=corners``, 4
slots) and through sign-off's bench (``signoff run signoff/tlsrx_s8.toml
--only bench``, 8 slots, ``review`` run):

.. code-block:: text

   4 slots                                    8 slots
   verdict core_reset FAIL (7 failures)       verdict core_reset FAIL (7 failures)
   verdict split_type FAIL (531 failures)     verdict split_type FAIL (525 failures)
   verdict busy_request FAIL (6 failures)     verdict busy_request FAIL (6 failures)
   verdict long_count FAIL (41 failures)      verdict long_count FAIL (42 failures)
   verdict false_header FAIL (4 failures)     verdict false_header FAIL (4 failures)
   verdict live_write FAIL (3 failures)       verdict live_write FAIL (3 failures)
   verdict live_version FAIL (6 failures)     verdict live_version FAIL (6 failures)

First lines, 4 slots:

.. code-block:: text

   core_reset: one-beat segments, rst_core_n low 1 cycles after in_valid rose: in_ready 1 out_valid 0
     evt_valid 0 before edge e+1, where edge e first sampled rst_core_n low, so a beat is taken
   live_write: flow 60 stopped 1 bytes into a header, straddle written as 550, one byte 03 next:
     context reads ... with straddle 032, expected ... with straddle 030
   live_version: flow 130 in SEARCH, TLS 1.2 written as TLS 1.3 with straddle 5a0, bytes 16 03 next:
     context reads ... with straddle 032, expected ... with straddle 030

``live_version`` also fails on commit 11e71cf, which holds every mend but the
last: four of its eight flows keep the old version's header rule. On commit
d448d7e every verdict passes at both slot counts, in Verilator and in the
four-state simulator, and every other bench run passes (``signoff run ...
--only lock,design,bench``, 12 of 12 runs in each product).

Design decisions
----------------

- Reset gating: the gate is inside each unit, so that the front end's
  ``accept``, the egress buffer's pop and the event queue's pop see the port's
  own handshake.
- Aborted applies: holding ``in_ready`` after the first abort lowered it with
  segments of 64 bytes in the ``resets`` run, which the interface forbids
  (Ingress). Segments of 4 beats or more always leave the fetch after a first
  abort a free apply cycle, so the hold starts at the second.
- Straddle: with bit 3 set, bits 2:1 hold the low bits of that partial
  header's type; with bit 1 or 2 set alone, bits 11:4 hold its type, since the
  last byte is then the version byte 0x03. The tracker and the front end store
  the true last byte when a flow goes to ``TRACK``.
- Counts: the slot's count takes three of its four reserved bits. A chain
  whose count saturates is neither checked nor resumed, and a match on it is
  dropped.
- Relay chains: the fourth reserved bit marks a relay. A held chain with a
  true anchor also gets one, so a flow can post a second type 2 event; the
  generated cases allow it where it can happen (recovery13, recovery12,
  nomatch, protocol, resumes and the derivative's held).

Synthesis at 893 ps (slice): worst estimated slack +0.07 ps on commit 4e8a936,
+3.8 ps with the mends of the reset, the aborted apply and the straddle, and
+5.0 ps with the counts and relays (55,088 cells). A layout of the
intermediate RTL, before the count sum moved to a prefix adder, missed setup
at SS by 10.7 ps on the path from a candidate memory through the anchor
compare and the 9-bit count sum to ``commit_word``; with the prefix adder the
same flow gave +14.8 ps.

Layout trials
-------------

Each trial is a full layout of the working tree at 8 threads (about 4
minutes a product) with the own checks after it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (flow)
     - Largest clock slew (own check)
     - Outcome
   * - slice, memories one level ahead (release 1.5's flow)
     - +14.8 ps at 893 ps
     - 182.0 ps at ``u_key_store.u_hash.u_gate.u_icg/CLK``, 10 pins over 100 ps
     - six memory gates along the wall hung on one net from a buffer at the
       middle of the die
   * - derivative, the same
     - +15.9 ps at 943 ps
     - 131.0 ps, 7 pins over
     - the same, with the driver upsized
   * - slice, each gate on the nearest net of that level, two a net
     - +8.2 ps
     - 152.1 ps, 10 pins over; ``clk_core`` insertion 355.8 ps, skew 80.2 ps
     - not adopted
   * - slice, gates on their leaf nets (``memory_clock_levels`` 0)
     - +9.6 ps
     - 83.8 ps
     - adopted (commit 1653400)
   * - derivative, the same
     - +7.3 ps
     - 89.5 ps
     - adopted
   * - derivative, also a port buffer beside every input pin whose one
       buffer lay further than 10 um
     - 
     - 
     - timing-model residuals 5.2, 5.7 and 5.5 ps, as without it; not
       adopted

Weaknesses found and not mended:

- A chain whose count saturates before it is held keeps claiming its headers,
  so its flow searches until a loss or a context write.
- The model cannot bound a flow that resumes on a relay's own match, so the
  case generator rejects such cases, and the generated cases allow up to
  about 50 relay event lines a held chain.
- The testbench's firmware writes only while a flow's traffic is stopped, so
  a context write issued with a beat of the flow at S2 in the same cycle is
  reached by the pipeline and header search unit benches only.
- Sign-off's mutants leave a carry in the tracker's ``low_sum_up`` alive: no
  top-level run applies a match or resume in a beat that advances its chain
  (the pipeline unit bench does, in 18 of 24 runs).
- ``ID`` still reads 0x544C5303, although firmware sees the relay events, the
  refusals at 2,047 records and the new straddle encoding.
