ECO read-back and trial on release 1.5's bases
==============================================

Read-back
---------

``make eco-readback-check`` and ``make TOP=tlsrx_s8 BUILD=build/tlsrx_s8
eco-readback-check`` read each final DEF of run 35's build (04db9d9e..., the clean clone's, and
c742b900...) back through the
ECO's load step and compared the clock arrival at every clock pin with the
database that the flow wrote:

.. code-block:: text

   PASS eco readback: largest arrival difference 0.00 ps at u_tag_checker.window_step[1]$_DFFE_PP_/CLK (clk_core), over 10771 clock pins (limit 1 ps)
   PASS eco readback: largest arrival difference 0.00 ps at u_tag_checker.window_step[1]$_DFFE_PP_/CLK (clk_core), over 12818 clock pins (limit 1 ps)

Trial revision patch on the slice
---------------------------------

The trial of run 25 was repeated on the slice's new base: release 1.3's
``eco/revision_0x04.patch`` (``ID`` 0x544C5304 in the configuration registers,
the model, the testbench and the cases' expected ``ID`` reads) and its
``eco/patch.tcl`` (revision bits 0 and 1 to their low ties, bit 2 to its high
tie) were copied into the working tree, with run 25's two sign-off
configurations (the base's limits, ``build/eco`` as the design and
``[frozen]`` on the base layers, ports, pins, outline, V5, M6, V6 and M7 of
``build/backend/final.def``). Neither is committed, and ``eco/`` is empty
again in the release. ``make eco THREADS=4`` patched a copy of the sources,
synthesized it, moved the three revision bits to their other ties, and
routed the 3 touched nets with 6,813 nets held as special wires, with 0
violations and no neighbour moved. It used no spare cell. Five masks change
(``build/eco/backend/masks.txt``):

.. code-block:: text

   M1     changed     227506 shapes in the base,      3 added,      3 removed
   M2     changed     813237 shapes in the base,      9 added,     12 removed
   M3     changed     677341 shapes in the base,      3 added,      6 removed
   V1     changed     225639 shapes in the base,      3 added,      3 removed
   V2     changed     300883 shapes in the base,      2 added,      4 removed
   masks unchanged: M4 M5 M6 M7 V3 V4 V5 V6

Partial sign-off runs of the trial, each into a folder of its own:

.. code-block:: text

   signoff run signoff/eco_trial.toml --only frozen,design,bench,slack,electrical -j 4
   PASS  design       14 of 14 items passed, 77 s
   PASS  frozen       8 of 8 items passed, 389 s
   PASS  bench        15 of 15 items passed, 748 s
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   figures: bench_beats_per_cycle=1 bench_latency_cycles=6 period_ns=0.943 setup_slack_ns=0.065011 hold_slack_ns=0.00999
   SIGNOFF PARTIAL eco_trial (not signed off): 5 passed

   signoff run signoff/eco_trial_fast.toml --only slack,electrical -j 4
   figures: period_ns=0.893 setup_slack_ns=0.015011 hold_slack_ns=0.00999
   SIGNOFF PARTIAL eco_trial_fast (not signed off): 2 passed

The patched layout keeps the base's slack at both grades (+65.0 and +15.0 ps
of setup, +10.0 ps of hold), since the three nets are ties.

The trial was not signed off whole, and no patch ran on the derivative's base.
