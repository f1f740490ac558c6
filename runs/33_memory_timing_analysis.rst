Release 1.4 under the scaled memory timing
==========================================

Release 1.4's layouts were timed, unchanged, under the memory timing of commit
8defd67 (specification, Memory timing): the slice's layout (final DEF
3f8bfb29...) with the mission grade's constraints at 943 ps and the fast
grade's at 893 ps, and the derivative's (b7ef93fc...) at 943 ps, each at SS and
at FF. ``scripts/memory_paths.tcl`` ran in openroad, one session for each
configuration and corner, six sessions of 3 threads side by side. Each read the
kit's LEFs, the final DEF, one corner's libraries with the macros' views, the
parasitics of the layout's last sign-off (``build/signoff/NAME/parasitics``)
and the configuration's functional constraints:

.. code-block:: text

   LAYOUT_TECH_LEF=$TECH_LEF LAYOUT_CELL_LEFS="$CELL_LEFS" LAYOUT_MACRO_LEFS="$MACRO_LEFS" \
     CHECK_DEF=build/tlsrx_s8/backend/final.def CHECK_LIBS="$LIBS_SLOW $MACRO_LIBS" \
     CHECK_SPEF=build/signoff/tlsrx_s8/parasitics/SS.spef CHECK_SDC=constraints/tlsrx_s8_func.sdc CHECK_CORNER=SS \
     openroad -no_init -no_splash -threads 3 -exit scripts/memory_paths.tcl

The script sorts the failing endpoints into classes by the kind of cell at
each end (a memory macro or a register) and reports the worst path of each
class stage by stage. Sign-off's own slack check on the derivative's layout
with the same constraints (``signoff run signoff/tlsrx_s8.toml --only slack``)
gave the same worst path and count: -72.8 ps, 677 endpoints.

The timer applies the scaled figures
------------------------------------

Lines of the derivative's session at SS (derates 1.5435 late and 0.90 early on
the macros' delays, 1.71 on setup, 1.68 on hold) and at FF (1.10, 0.6745,
0.76, 1.08), for ``candidate_memory[0]`` (256x128) and ``context_memory[0]``
(256x64). The views give 218 ps of clock-to-output and 50 ps of setup and
hold:

.. code-block:: text

   SS, 256x128
    336.5  651.6 ^ u_front_end.candidate_memory[0].u_memory.u_macro/rd_out[117] (fakeram_256x128)   late
    196.2  469.7 v u_front_end.candidate_memory[0].u_memory.u_macro/rd_out[15] (fakeram_256x128)    early
    -85.5 1112.4   library setup time
     84.0  367.5   library hold time
   SS, 256x64
    336.5  647.7 ^ u_front_end.context_memory[0].u_memory.u_macro/rd_out[37] (fakeram_256x64)       late
    196.2  466.7 ^ u_front_end.context_memory[0].u_memory.u_macro/rd_out[18] (fakeram_256x64)       early
    -85.5 1138.7   library setup time
     84.0  364.5   library hold time
   FF, 256x128
    239.8  451.2 v u_front_end.candidate_memory[0].u_memory.u_macro/rd_out[46] (fakeram_256x128)    late
    147.0  331.3 v u_front_end.candidate_memory[0].u_memory.u_macro/rd_out[15] (fakeram_256x128)    early
    -38.0 1078.5   library setup time
     54.0  248.3   library hold time
   FF, 256x64
    239.8  447.4 v u_front_end.context_memory[0].u_memory.u_macro/rd_out[62] (fakeram_256x64)       late
    147.0  328.4 ^ u_front_end.context_memory[0].u_memory.u_macro/rd_out[18] (fakeram_256x64)       early
    -38.0 1082.6   library setup time
     54.0  245.3   library hold time

Sign-off's constraint check on the derivative's layout (``signoff run
signoff/tlsrx_s8.toml --only sdc``, 45 minutes) then failed one item of 20:

.. code-block:: text

   fail derate/func: fakeram_256x128 -late -cell_check, fakeram_256x64 -late -cell_check: the derate helps, by 24%

The FF setup ratio of 0.76 eases the check below the view's 50 ps, which
sign-off admits for no derate. From the commit after this record the setup
check keeps at least the view's figure at every corner, so FF setup stays at
50 ps; the FF lines above show the 38.0 ps of commit 8defd67. Nothing else in
this record depends on it, since no FF setup path comes near failing.

Failing endpoints by class
--------------------------

Setup at SS; nothing fails at FF, and no hold path fails at either corner.
Slack is the worst of the class; the last rows give each configuration's worst
hold.

.. list-table::
   :header-rows: 1

   * - Class
     - ``tlsrx``, 943 ps
     - ``tlsrx_fast``, 893 ps
     - ``tlsrx_s8``, 943 ps
   * - Memory to memory, setup at SS
     - -54.8 ps, 147 endpoints
     - -104.8 ps, 390 endpoints
     - -72.8 ps, 674 endpoints
   * - Memory to register, setup at SS
     - +10.9 ps
     - -39.1 ps, 53 endpoints
     - -7.4 ps, 3 endpoints
   * - Register to memory, setup at SS
     - +82.2 ps
     - +32.2 ps
     - +85.4 ps
   * - Register to register, setup at SS
     - +75.6 ps
     - +25.6 ps
     - +30.5 ps
   * - Hold at memory inputs, FF
     - +4.6 ps
     - +4.6 ps
     - +26.2 ps
   * - Hold at memory inputs, SS
     - +70.0 ps
     - +70.0 ps
     - +85.0 ps
   * - Memory to register hold, FF
     - +134.8 ps
     - +134.8 ps
     - +140.1 ps
   * - Whole design, hold at FF
     - +4.6 ps (memory input)
     - +4.6 ps (memory input)
     - +10.6 ps (register)

Before this memory timing, release 1.4 signed off these layouts at +65.3,
+15.3 and +24.4 ps of setup and +8.6, +8.6 and +10.2 ps of hold (runs 22, 23
and 30; the derivative's hold with its 20 ps pin margin).

Worst paths
-----------

Memory to memory, the slice at 893 ps. The fetched candidate word's anchor is
compared with a request's (XNOR to AND3), the matching slot's count enters
the record sequence through an adder, and the sum reaches the context
memory's write data across the memory select, in the same cycle:

.. code-block:: text

   314.9  314.9   clock network delay (propagated)
   336.5  651.4 ^ candidate_memory[0].u_memory.u_macro/rd_out[61] (fakeram_256x128)
    20.7  672.1 ^ _10606_/Y (XNOR2x1_ASAP7_75t_SL)
    31.7  703.8 ^ _10719_/Y (AND4x1_ASAP7_75t_SL)
    35.9  739.7 ^ _10724_/Y (AND5x2_ASAP7_75t_SL)
    34.9  774.7 ^ _10983_/Y (AND3x4_ASAP7_75t_SL)
    16.9  791.5 v _11031_/Y (NOR2x2_ASAP7_75t_SL)
    34.8  826.3 v _09832_/Y (AO22x2_ASAP7_75t_SL)
    ... 9 stages of the count's carry into the record sequence ...
    28.9 1088.6 ^ rebuffer8058/Y (BUFx3_ASAP7_75t_SL)
    64.6 1153.2 ^ context_memory[0].u_memory._345_/Y (AO331x2_ASAP7_75t_SL)
    15.5 1168.7 ^ context_memory[0].u_memory.u_macro/wd_in[61] (fakeram_256x64)
   272.1 1165.1   clock network delay (propagated)
   -30.0 1135.1   clock uncertainty
    14.4 1149.4   clock reconvergence pessimism
   -85.5 1063.9   library setup time
         -104.8   slack (VIOLATED)

The derivative's worst path is the same apply, from candidate memory 0 to the
write data of candidate memory 4 (-72.8 ps), 129 um east of it.

Memory to register, the slice at 893 ps. The same compare decides whether a
resume rewrites the flow (``rewrite_valid``), which cancels the tag checker's
check and, through its abandon term (55 loads), the record sequence's
registers:

.. code-block:: text

   336.5  651.4 ^ candidate_memory[0].u_memory.u_macro/rd_out[61] (fakeram_256x128)
    ... the anchor compare, as above, to 791.5 ...
    53.0  933.6 v _11182_/Y (AO221x2_ASAP7_75t_SL)
    21.9  955.5 ^ u_tag_checker._14215_/Y (AOI221x1_ASAP7_75t_SL)
    43.5 1075.3 ^ rebuffer3106/Y (BUFx6f_ASAP7_75t_SL)    55 loads
    34.2 1162.5 ^ u_tag_checker._14381_/Y (OA331x1_ASAP7_75t_L)
     7.3 1169.9 v u_tag_checker._14382_/Y (INVx1_ASAP7_75t_SL)
   264.4 1157.4   clock network delay (propagated)
   -11.0 1130.8   library setup time
          -39.1   slack (VIOLATED)

The derivative's worst memory-to-register path ends in the tracker's
``apply_retry`` (-7.4 ps).

Clock arrival at the memories
-----------------------------

In the derivative's layout at SS the memories' clock pins arrive at 302 to
313 ps, inside the registers' 290 to 319 ps (mean 308 ps), so the tree clocks
them with the registers. The 42 to 50 ps between a memory's launch and a
register's capture in the paths above is the on-chip variation of the clock
paths (5% late at the launch, 5% early at the capture) less the common path's
pessimism.

Plan
----

- Memory to memory: no layout closes -104.8 ps at 893 ps on a path whose
  compare, carry and select are logic of one cycle. The write-back gets a
  register (the commit register, specification, Pipeline), so the path ends at
  a register next to the compare: the macro's 85.5 ps setup becomes a
  register's, and the last select and wire to the far macro (80 ps) leave the
  cycle.
- Memory to register: the compare-to-cancel path (-39.1 ps at 893 ps) keeps
  its cycle, because a cancel taken a cycle later would let a check finish
  that is cancelled today. It is left to
  the layout, with the memories' clocks brought a buffer's delay ahead of the
  registers, and to setup repair.
- Hold: every class passes; the memory inputs keep +4.6 ps at FF in the slice,
  and hold repair buffers them again in the new layouts.

Not run: the timing at TT, the shift mode, and the hand-off views; the
analysis reads release 1.4's parasitics and does not extract again.
