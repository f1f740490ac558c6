Integration notes
=================

The chip holds four slices, one per 100G port. Each is a flat hard block on
ASAP7 with the routing stack cut to M1 to M7, so the chip's own M8 and M9 may
run over it. Its behaviour at the ports is in the interface document
(Interface), and its port budgets and other targets are in the specification
(Targets).

Release 1.3 is one layout signed off at two speed grades (Speed grades). Its
sources carry the function of release 1.2, so ``ID`` reads 0x544C5303 and bit
2 of ``CMD_STATUS`` is present, and the ports behave as in release 1.2 cycle
for cycle. The outline and the supply straps are those of release 1.2. The
signal pins keep their edges and layers but not their positions, because the
pins are placed from the new netlist. The spare cells and the revision ties
are laid out again with the new logic (specification, Spare cells and ECOs).

Sign-off figures are those of the final layout of release 1.3, runs 22
(mission grade) and 23 (faster grade).
The other figures are from own checks on the same build, and each is given with
the command or check that made it.

Release 1.4 adds a second product beside the slice ``tlsrx``, the eight-slot
derivative ``tlsrx_s8``, with 8 candidate slots, 11 SRAM macros, an outline of
its own and the mission clock alone. A chip uses one product or the other, and
both can stand in one library (Eight-slot derivative). The slice of release
1.4 is the layout of release 1.3, and the sections before Eight-slot
derivative describe it. The slice's rebuild with this release's flow, in the
build of run 30, gave the same placed and final DEF as runs 20 to 24.

Release 1.5 times the SRAM macros at each corner by the kit's ratios (Memory
timing) and closes both products under it. The ports behave as in release 1.4
cycle for cycle at both slot counts. Both outlines grow by about 2%, the pins
keep the edges, order and layers of release 1.4's slice in both products, and
the spare cells and revision ties are laid out again. Its sign-off figures are
those of run 36, from a clean clone; where a section below still gives an
earlier run's figure, it says which.

Release 1.6 mends seven rules that release 1.5 broke at the ports (interface,
Resets, Registers, Resynchronization, Context and candidate words), so the
ports differ from release 1.5's where the mends act: in the cycle after a
``clk_core`` reset edge, after a request's second aborted apply, and in the
resumes, events and context reads of the cases that the mends name. Both
products are laid out again on release 1.5's outlines and pins, with the
memories' clock gates on their leaf nets. Its sign-off figures are those of
run 41, from a clean clone. Every sign-off run passes, but the derivative's
timing models differ from the block's hold at two ports by more than the
comparison allows (Timing model), so the
release is not signed off.

Release 1.7 changes two rules of the candidate tracker (interface,
Resynchronization, steps 2, 4, 7 and 8), so the ports differ from release
1.6's in the events and resumes of flows whose chains reach the count limit
or are held behind a relay. Both products are laid out again on release 1.6's
outlines and pins, and its sign-off figures are those of run 43. Every
sign-off run passes, but in both products the timing models ask more hold
than the block at one to three ports, beyond what the comparison allows
(Timing model), so the release is not signed off.

Release 1.8 builds the short paths of ``in_valid``, ``out_ready`` and
``evt_ready`` in the front end, the egress buffer and the event queue so that
the timing models agree with the block's own timing (Timing model), and gives
every input a kept buffer at the clock tree stage. The ports behave as in
release 1.7 cycle for cycle at both slot counts (verification, Port trace).
Both products are laid out again on release 1.7's outlines and pins, and its
sign-off figures are those of run 44, from a clean clone. Every sign-off run
and every own check passes.

Outline
-------

The block is a rectangle of 273.568 x 170.980 um (46,775 um2), exactly 1.6:1,
as the size in the LEF abstract gives it and the specification derives it
(Floorplan). Releases 1.0 to 1.4 were 270.544 x 169.090 um; release 1.5's
cells asked for a larger core at the same utilization. The core runs from
(5.184, 4.320) to (268.650, 167.940) um. The
SRAM macros stand in one wall along the north edge, 84 um deep, and the logic
lies in the band south of it, with ingress at the west end and egress at the
east end. The outline check (``make check-outline``) gave 1.600:1 and a
utilization of 48.32% on release 1.8's layout (run 44).

The abstract obstructs every layer from M1 to M7, and the threshold-voltage
implant layers, over the whole outline. The chip therefore places no cell and
routes no wire below M8 over the block, and reaches the block only at its pin
shapes. The abstract check (``make check-abstract``) loaded it unchanged into
the seven-layer technology, with 692 pins and 785 shapes on 13 layers.

.. list-table::
   :header-rows: 1

   * - Obstruction layers
     - Rectangles a layer
     - Extent (um)
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7
     - 1
     - (0.000, 0.000) to (273.568, 170.980)

Speed grades
------------

The chip chooses a speed grade by the period that it gives ``clk_core``. Both
grades use the same layout and the same views, and each has its own functional
constraints and its own sign-off.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_cfg``
     - Functional constraints
     - Sign-off configuration
   * - ``tlsrx`` (mission)
     - 943 ps (1.06 GHz)
     - 1,886 ps
     - ``constraints/tlsrx_func.sdc``
     - ``signoff/tlsrx.toml``
   * - ``tlsrx_fast``
     - 893 ps (1.12 GHz)
     - 1,786 ps
     - ``constraints/tlsrx_fast_func.sdc``
     - ``signoff/tlsrx_fast.toml``

Each grade's file sets the period and reads
``constraints/tlsrx_func_common.sdc``, which holds every other functional
constraint, so the port budgets, uncertainty, derates and transition limits are
the same at both grades. ``make build/constraints/tlsrx_func.sdc`` and ``make
build/constraints/tlsrx_fast_func.sdc`` write each grade's constraints as one
file. The shift mode (``constraints/tlsrx_shift.sdc``, 10 ns) serves both
grades. Synthesis and layout work at the faster grade.

The views are one GDS, one LEF abstract and one Liberty model per corner, and
they serve both grades. The models define no clock. Each holds the block's own
minimum period of ``clk_core`` (883.2 ps in the slow model, 729.2 ps in the
typical and 652.7 ps in the fast), which the chip's timing checks against the
period that it applies.

For the block's sign-off in the chip, the chip applies its grade's functional
constraints with the common file. For the top, it reads the Liberty models
under its own clock. The AXI4-Lite budget stays 940 ps at both grades, so a
chip that runs the faster grade must meet it on its side of the bridge within a
``clk_cfg`` period of 1,786 ps (Configuration port).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tlsrx_fast``, 893 ps (run 23)
     - ``tlsrx``, 943 ps (run 22)
   * - Setup at SS, ``clk_core``
     - +15.3 ps, ``evt_ready`` to the event queue's head
     - +65.3 ps, the same path
   * - Setup at SS, ``clk_cfg``
     - +100.9 ps, ``rst_cfg_n`` to ``axi_rdata[16]``
     - +150.9 ps, the same path
   * - Hold at FF
     - +8.6 ps, ``held_word[108]`` to a key memory's data input (estimate)
     - +8.6 ps
   * - Power, workload at TT
     - 36.48 mW (estimate)
     - 35.48 mW (estimate)
   * - Static IR drop
     - 0.39% (estimate)
     - 0.37% (estimate)

Every port budget is met at both grades, the AXI4-Lite ports against
``clk_cfg`` at 1,786 ps and 1,886 ps. At the faster grade the ports keep the
least margin on ``evt_ready`` (+15.3 ps), ``in_valid`` to ``in_ready_q``
(+65.7 ps) and ``out_ready`` to the egress buffer's gates (+84.3 ps).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/backend/tlsrx.gds``
   * - LEF abstract
     - ``build/backend/tlsrx.lef``
   * - Liberty timing model, one per corner
     - ``build/backend/tlsrx_slow.lib``, ``tlsrx_typical.lib``,
       ``tlsrx_fast.lib``
   * - Final netlist, SPEF
     - ``build/backend/final.v``, ``tlsrx.spef``
   * - SDC by grade and mode
     - ``constraints/tlsrx_func.sdc``, ``tlsrx_fast_func.sdc`` (each reading
       ``tlsrx_func_common.sdc``) and ``tlsrx_shift.sdc``
   * - SDC as the layout timed it (faster grade, shift)
     - ``build/backend/tlsrx_func.sdc``, ``tlsrx_shift.sdc``
   * - Seven-layer kit set-up script
     - ``kit/setup.tcl``

``make`` builds the files under ``build/backend`` from the sources, and the
derivative's under ``build/tlsrx_s8/backend`` (Eight-slot derivative). ASAP7's
extraction rules have one model, so one SPEF serves every corner. Each Liberty
model is written in a session with one corner loaded, from the constraints
without their ``set_driving_cell`` lines, so that the fast model holds the fast
clock-to-output delays and no driver of the clock port is counted into the
arcs. How the slow model compares with the block's own timing is given under
Timing model.

Pins
----

Every signal pin is one rectangle on the outline. The table lists each port or
bus by edge with its layers and the span that it takes along the edge, counted
from the southwest corner (x on the south and north edges, y on the west and
east edges). The bits of neighbouring buses are interleaved, so spans overlap.
The pin, supply and obstruction tables are generated from the LEF abstract of
this build by ``scripts/pin_table.py`` (``python3 scripts/pin_table.py
build/backend/tlsrx.lef``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layers
     - From (um)
     - To (um)
   * - West
     - ``in_data[127:0]``
     - input
     - M4, M6
     - 19.200
     - 31.584
   * - West
     - ``in_last``
     - input
     - M6
     - 20.608
     - 20.640
   * - West
     - ``in_bytes[4:0]``
     - input
     - M4
     - 30.048
     - 31.992
   * - West
     - ``in_seq[31:0]``
     - input
     - M4, M6
     - 32.064
     - 36.128
   * - West
     - ``in_flow[7:0]``
     - input
     - M4, M6
     - 32.256
     - 33.720
   * - West
     - ``in_valid``
     - input
     - M4
     - 33.408
     - 33.432
   * - West
     - ``in_ready``
     - output
     - M6
     - 33.600
     - 33.632
   * - West
     - ``in_loss``
     - input
     - M6
     - 34.240
     - 34.272
   * - South
     - ``clk_core``
     - input
     - M5
     - 6.000
     - 6.024
   * - South
     - ``rst_core_n``
     - input
     - M7
     - 15.808
     - 15.840
   * - South
     - ``rst_cfg_n``
     - input
     - M5
     - 15.936
     - 15.960
   * - South
     - ``scan_in[15:0]``
     - input
     - M5
     - 18.624
     - 251.208
   * - South
     - ``scan_out[15:0]``
     - output
     - M5
     - 22.656
     - 255.192
   * - South
     - ``scan_en``
     - input
     - M5
     - 29.424
     - 29.448
   * - South
     - ``test_mode``
     - input
     - M7
     - 114.304
     - 114.336
   * - East
     - ``out_last``
     - output
     - M4
     - 15.504
     - 15.528
   * - East
     - ``out_data[127:0]``
     - output
     - M4, M6
     - 15.600
     - 33.288
   * - East
     - ``out_flow[7:0]``
     - output
     - M4, M6
     - 30.960
     - 33.576
   * - East
     - ``out_bytes[4:0]``
     - output
     - M4, M6
     - 31.232
     - 33.192
   * - East
     - ``out_rec_offset[14:0]``
     - output
     - M4, M6
     - 33.664
     - 36.648
   * - East
     - ``out_split_lane[3:0]``
     - output
     - M4
     - 34.944
     - 36.888
   * - East
     - ``out_valid``
     - output
     - M4
     - 35.568
     - 35.592
   * - East
     - ``out_ready``
     - input
     - M6
     - 35.712
     - 35.744
   * - East
     - ``out_split_decrypt``
     - output
     - M4
     - 35.856
     - 35.880
   * - East
     - ``out_resume``
     - output
     - M4
     - 35.952
     - 35.976
   * - East
     - ``out_split``
     - output
     - M6
     - 36.096
     - 36.128
   * - East
     - ``out_rec_seq[63:0]``
     - output
     - M4, M6
     - 36.480
     - 44.952
   * - East
     - ``out_decrypt``
     - output
     - M6
     - 37.120
     - 37.152
   * - North
     - ``evt_data[127:0]``
     - output
     - M5, M7
     - 103.296
     - 130.200
   * - North
     - ``cfg_phase``
     - output
     - M5
     - 114.432
     - 114.456
   * - North
     - ``axi_wready``
     - output
     - M7
     - 114.944
     - 114.976
   * - North
     - ``axi_bresp[1:0]``
     - output
     - M5, M7
     - 115.056
     - 115.360
   * - North
     - ``axi_wvalid``
     - input
     - M5
     - 115.440
     - 115.464
   * - North
     - ``axi_bready``
     - input
     - M7
     - 115.584
     - 115.616
   * - North
     - ``axi_wdata[31:0]``
     - input
     - M5, M7
     - 115.728
     - 134.040
   * - North
     - ``axi_bvalid``
     - output
     - M5
     - 116.208
     - 116.232
   * - North
     - ``axi_rvalid``
     - output
     - M7
     - 116.352
     - 116.384
   * - North
     - ``axi_rready``
     - input
     - M7
     - 116.608
     - 116.640
   * - North
     - ``axi_rdata[31:0]``
     - output
     - M5, M7
     - 116.880
     - 134.424
   * - North
     - ``axi_awvalid``
     - input
     - M5
     - 118.128
     - 118.152
   * - North
     - ``axi_awready``
     - output
     - M5
     - 118.272
     - 118.296
   * - North
     - ``evt_valid``
     - output
     - M7
     - 118.528
     - 118.560
   * - North
     - ``evt_ready``
     - input
     - M5
     - 118.656
     - 118.680
   * - North
     - ``axi_arready``
     - output
     - M7
     - 118.784
     - 118.816
   * - North
     - ``axi_arvalid``
     - input
     - M7
     - 119.040
     - 119.072
   * - North
     - ``axi_rresp[1:0]``
     - output
     - M5, M7
     - 120.192
     - 134.568
   * - North
     - ``axi_wstrb[3:0]``
     - input
     - M5, M7
     - 120.576
     - 121.128
   * - North
     - ``axi_araddr[15:0]``
     - input
     - M5, M7
     - 121.344
     - 126.744
   * - North
     - ``axi_awaddr[15:0]``
     - input
     - M5, M7
     - 123.264
     - 128.928

Bits 7:4, 31:16 and 127:64 of ``evt_data`` are 0 in every event type
(Interface, Events). They are driven by constants and have no arc in the
timing model.

Power
-----

The supply pins are the M7 straps of the block's grid, ``VDD`` and ``VSS`` in
pairs, running south to north over the core. The chip's M8 straps cross them
and connect to them through V7 vias wherever they cross, and M9 feeds M8.
Below M7 the block's grid runs on M5 and M6 straps and the M1 and M2 rails.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x (um)
     - y (um)
   * - ``VDD``
     - M7
     - 41
     - 0.544
     - 6.400
     - 8.144 to 264.688
     - 4.311 to 167.949
   * - ``VSS``
     - M7
     - 41
     - 0.544
     - 6.400
     - 7.312 to 263.856
     - 4.311 to 167.949

The grid takes at most 35% of M7 tracks and 20% of M6 tracks. The grid track
check (``make check-grid-tracks``) counted 820 of 4,071 M7 tracks (20.1%) and
288 of 2,527 M6 tracks (11.4%) on this build. The block's own static drop is
held to 3% per rail. The drop in the chip's M8 and M9 adds to it, so the
chip's grid above the block has only the rest of the chip's drop budget. For
the IR analysis each SRAM macro counts 2.0 mW (256x128) or 1.2 mW (256x64),
16.4 mW for the nine.

Each memory is clocked only in the cycles that access it, so the block's power
follows the traffic. The memory duty rises with the number of flows that start
or end a run, and idle banks stop. In the workload run the five context and
candidate memories are clocked in 39.4% of the cycles and the four key-store
memories in none, because a tag check reads the key store once (``make
gate-checks`` on the RTL of release 1.3, Verification, Clock gating). In that
run the block takes 36.48 mW at the faster grade (run 23) and 35.48 mW at the
mission grade (run 22), of which the memories take 23.79 and 23.46 mW, the
clock tree 2.49 and 2.36 mW and leakage 1.31 mW; release 1.2 took 34.80 mW at
943 ps. The static drop is 0.39% and 0.37% of the supply. The block's power is
an estimate, because the memories have typical-only views.

Clock
-----

``clk_core`` enters on M5 at (6.000, 0.000) um on the south edge, next to the
southwest corner where the chip's clock spine ends. The block's tree is built
from that pin. The clock figures are the same at both grades, since the
period does not change the tree's delays.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Source
   * - Latest ``clk_core`` pin (``u_cfg_regs.write_data[1]``)
     - 322.7 ps (limit 350 ps)
     - Clock tree check, functional constraints
   * - ``clk_core`` skew over 9,953 registers and 9 memories
     - 35.4 ps, from 287.3 to 322.7 ps, memories 311.2 to 317.0 ps (limit
       80 ps)
     - Clock tree check, functional constraints
   * - ``clk_cfg`` skew over 350 registers
     - 23.5 ps, from 299.3 to 322.7 ps (limit 80 ps, latest pin 420 ps)
     - Clock tree check, functional constraints
   * - Largest clock transition
     - 72.5 ps (64.1 ps at TT, 62.0 ps at FF), limit 100 ps
     - Clock slew check, both grades and shift mode
   * - Mean register arrival
     - 287.3 ps (184.2 ps at FF)
     - Functional constraints
   * - Mean register arrival, ideal edge at the pin
     - 268.0 ps (175.3 ps at FF)
     - Constraints of the views
   * - Latest sink and earliest register in the slow model
     - 287.5 ps and 245.7 ps, without derate
     - ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs

The clock tree check (``make check-clock-tree``) reads late arrivals with the
derates of the constraints, and gave the same figures under each grade's
constraints. The clock slew check (``make check-clock-slew``) read every pin of
the tree at three corners, 11,430 pins in functional mode and 11,028 in shift
mode, and found none over its limit. A mean register arrival is midway between
the early and the late arrival, taken over the clock pins that the budgets
count (9,612 on ``clk_core`` and 350 on ``clk_cfg``). The means were read on
the same build with ``mean_clock_arrival``, the procedure behind the
constraints' ``at_mean_arrival``, in a timing session of the final DEF and SPEF
at each corner, outside make.

The clock tree check and the functional constraints put the specification's
driving cell (``BUFx4_ASAP7_75t_L``) on ``clk_core``. It adds 19.3 ps to the
mean arrival at SS and 8.9 ps at FF, which the chip's own driver replaces. The
other figures have an ideal edge at the pin, as the timing model does.

The port budgets count from the mean clock arrival at the block's registers,
midway between the early and the late arrival, at every corner. The chip's
registers that face the block must therefore see their clock edge when the
block's registers see theirs. The chip balances the ``clk_core`` pin as a sink
with an insertion delay of its own equal to the mean arrival from an ideal edge
(268.0 ps at SS, 175.3 ps at FF). Any error in that balance comes off every
port budget alike.

``clk_cfg`` is made inside the block and never leaves it. Its registers' mean
arrival from an ideal edge at ``clk_core`` is 268.4 ps at SS and 172.8 ps at
FF.

The memories and 40 register banks are clocked through clock gates
(``ICGx*`` cells), each the root of a gated branch of the tree. The branches
are balanced with the free leaves inside the skew above, and each gate's test
enable is ``scan_en``, so every gate passes every edge in shift mode. The gates
need nothing from the chip.

Configuration port
------------------

The chip's AXI4-Lite master runs on ``clk_core`` with ``cfg_phase`` as its
enable. A transfer starts and is sampled only in cycles where ``cfg_phase`` is
high, which are the cycles ending on a ``clk_cfg`` rising edge. The master's
outputs change at those edges and are sampled at the next one, two ``clk_core``
cycles later, and the block's ``axi_*`` outputs behave alike. The chip times the
paths between its master and the ``axi_*`` pins as two-cycle paths on
``clk_core`` (setup multiplier 2, hold multiplier 1). The timing model relates
the ``axi_*`` arcs to ``clk_core``, so without that setting the chip would check
them in one cycle. At the faster grade the two cycles are 1,786 ps, of which
the chip's side has the 940 ps of the budget, as at the mission grade.

``cfg_phase`` itself is a one-cycle ``clk_core`` output with the event port's
budget. It is low while ``rst_cfg_n`` is low and in the first cycle after it
rises, so the master sees no phase mark then.

``ID`` reads 0x544C5303 in release 1.3, as in release 1.2. Its low byte is the
revision, which names the function that firmware sees and not the layout or the
speed grade (interface, Registers). Bit 2 of ``CMD_STATUS``
(``not_searching``), which release 1.2 added, tells a resume command refused
because the flow was not in ``SEARCH`` from one whose position matched no held
chain.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are synchronous to ``clk_core``, active low,
and enter on the south edge next to the clock pin. The chip drives each from a
``clk_core`` register, and both have a budget of 380 ps. Each must
stay low for at least 4 ``clk_core`` cycles, alone or together. What each
reset clears is given in the interface document (Resets).

After ``rst_core_n`` rises the block writes ``OFF`` to all 256 flow contexts,
which takes 256 cycles. ``in_ready``, ``out_valid``, ``evt_valid``,
``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low until the sweep
ends, and ``STATUS.ready`` then reads 1. ``in_ready`` is high in the first
``clk_core`` cycle after the sweep.

Scan
----

Scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]`` on the south edge,
shifted at 10 ns with ``test_mode`` and ``scan_en`` high. ``test_mode`` opens
the ``clk_cfg`` divider's gate, so both clock domains shift on ``clk_core``.
The kit's scan flip-flop has only an inverted output, so a chain of an even
number of flip-flops passes its data unchanged and one of an odd number
inverts it. The scan flush (Verification, Scan flush) on the final netlist of
this build (``make signoff-scan``) measured the chains below, 9,953
flip-flops in 1,326 shifts. The 70 spare flip-flops, 52 on ``clk_core`` and 18
on ``clk_cfg``, are in the chains, so an ECO register made from one needs no
change of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Data at ``scan_out``
   * - 0
     - 623
     - Inverted
   * - 1 to 15
     - 622
     - Unchanged

The chains are stitched by placement, so the chip's pattern generator must use
the block's final netlist.

Memory timing
-------------

The SRAM macros have typical-only views. From release 1.5 the functional
constraints of every configuration scale the macros' clock-to-output, setup
and hold to the corner whose libraries are loaded, as derates on the two
macro cells (specification, Memory timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Clock to output, late and early
     - 336.5 and 196.2 ps
     - 239.8 and 196.2 ps
     - 239.8 and 147.0 ps
   * - Setup
     - 85.5 ps
     - 50 ps
     - 50 ps
   * - Hold
     - 84.0 ps
     - 50 ps
     - 54.0 ps

The block's timing views are written one corner a session from the same
constraints, so their arcs into and out of the block carry these figures where
a path starts or ends at a memory. A chip that times the block flat, from its
netlist and SPEF, applies the grade's functional constraints with the common
file and one corner loaded a session, so that the memories are timed the same
way. Loading the kit's slow and fast libraries in one session gives the slow
figures to late delays and setup and the fast ones to early delays and hold,
as the layout's own sessions do.

Timing model
------------

The Liberty model relates every arc to the ``clk_core`` pin with an ideal
edge there. It leaves out the port budgets and the mean-arrival reference of
the block's constraints, so the chip's own external delays apply to it
unchanged. ``make compare-views`` times the final layout with its SPEF, the
constraints that the views were written from and propagated clocks at one
corner, and sets that corner's model's arcs beside the block's own figures for
a few ports of each interface. It runs at SS, TT and FF for each grade, with
that grade's constraints less their driving cells, and ``make signoff`` runs
every one of these comparisons. Each writes
``build/views/compare_GRADE-CORNER.log`` (``compare_tlsrx-slow.log`` for the
mission grade at SS). For an input the block's figure is the data delay
from the port plus the flip-flop's setup or hold time, less the capture clock's
latency, as the timing report gives it. For an output it is the arrival at the
port. For ``clk_core`` it is the latest and the earliest arrival at the clock
pin of any register or memory, which the model's clock tree paths both count;
where the memories are clocked ahead, the earliest can be a memory's. The
timer reads the model in a session of its own, on one instance of its cell at
the slews and loads of that timing. Each cell gives the rise and the fall
figure, in ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Block
     - Model
     - Difference
     - Residual
   * - ``in_valid``
     - Setup
     - 149.0 / 143.3
     - 119.0 / 113.3
     - -30.0
     - 0.0
   * - ``in_valid``
     - Hold
     - 161.0 / 189.3
     - 151.0 / 179.3
     - -10.0
     - 0.0
   * - ``in_ready``
     - Clock to output, late
     - 574.5 / 563.7
     - 547.8 / 537.5
     - -26.7 / -26.2
     - 0.7
   * - ``out_valid``
     - Clock to output, late
     - 464.9 / 461.4
     - 443.2 / 439.9
     - -21.7 / -21.5
     - 0.5
   * - ``out_valid``
     - Clock to output, early
     - 402.2 / 398.8
     - 423.4 / 419.8
     - 21.2 / 21.0
     - 0.0
   * - ``evt_data[8]``
     - Clock to output, late
     - 545.5 / 535.0
     - 520.0 / 510.0
     - -25.6 / -25.0
     - 0.4 / 0.5

The table shows ten of the 66 arcs that the comparison reads for 16 ports, on
the layout of release 1.3 at SS under the mission grade's constraints. Under
the faster grade's constraints all 66 figures are the same, because no arc
depends on the period. All 66 agree within 2 ps once the two causes below are
set aside.

The difference is the model's figure less the block's. It has two causes, and
the residual is what remains once both are set aside.

Setup constraints are 30.0 ps lower in the model and hold constraints 10.0 ps
lower, which is the clock uncertainty of the block's constraints. The model
leaves it out, and the chip's own uncertainty applies once at each check.

The model's delays carry no on-chip variation derate, while the block's timing
derates late delays by 1.05 and early ones by 0.95. The late clock-to-output
arcs are therefore 21.5 to 27.9 ps lower than the block's and the early ones
20.9 to 27.1 ps higher, and the insertion arcs 14.4 ps lower and 12.3 ps
higher. With the derate set aside, the block agrees with the model within
0.7 ps. The constraint arcs, on the other hand, hold the derated data and clock
paths. The chip must therefore derate the delays of the ``tlsrx`` instances by
5%, as sign-off does for its own cells, and must leave their timing checks as
they are, with no ``set_timing_derate -cell_check`` on them.

Each output pin of the model carries the capacitance of its net inside the
block (0.48 fF for ``out_valid``, 1.65 fF for ``evt_data[8]`` on the north
edge), and its delay tables start at that value, so the chip's load adds to
it. The comparison reads the tables at the sum.

The slews at the ports are 0 in this timing, because the constraints of the
views set no driving cell. The functional constraints put
``BUFx4_ASAP7_75t_L`` on every input, ``clk_core`` included, and that driver's
delay and slew move the block's clock arrivals (Clock). The views are written
without it, and the chip's driver of ``clk_core`` takes its place.

The comparison fails when a file, port or arc is missing, when the model's
library is not that of the corner compared, and when a residual exceeds 2 ps.
On the build of release 1.3 it was seen to fail with a port that does not
exist (``in_bogus`` among the compared ports, "no port in_bogus in the
layout") and with the fast model in place of the slow one ("holds library
tlsrx_fast, not the slow corner's tlsrx_slow"). Release 1.3's ``make signoff``
compared the slow model alone. Its typical and fast models were compared
outside ``make signoff``, by the same script on the same build under both
grades' constraints, and their 66 arcs each also agree within 2 ps once
uncertainty and derate are set aside (residuals up to 1.0 ps at TT and 1.1 ps
at FF).

The layout tool's model writer times two inputs of one gate that the same
port reaches as switching together, while the block's own timing does so
only where their arrivals lie close. Where they lie apart, the writer's early
delay through that gate is shorter than the block's, and the model asks up to
about 8 ps more hold at that port than the block at SS. The ports' shortest
paths are therefore built so that each port reaches one input of each gate
before a register (specification, Other short paths):

* ``out_ready`` reaches the egress buffer's ``head_valid`` at one input of
  one gate, and the buffer's pointers and count only at the enables of their
  clock gates. A gate is clocked ahead of its registers, so the hold of its
  enable never sets the port's figure.
* ``in_valid`` reaches ``s0_valid``, ``last_valid`` and S0's clock gate. The
  flow compare of a beat taken reads ``s0_flow``, which holds the flow of the
  last beat taken, and ``s0_first`` loads behind S0's gate.
* ``evt_ready`` moves no read pointer: the entry after the event queue's
  head is found from the write pointer and the level.

A port still meets itself at a gate in two places: the front end's credit
count, which ``in_valid`` and ``out_ready`` both move, and the event queue's
head and level, which ``evt_ready`` selects between outcomes formed before it.
On release 1.8's layouts (run 44) these gates set no port's figure or see
their inputs arrive together, and all 66 arcs agree within 2 ps at SS, TT and
FF under both grades. The largest residual is at ``out_ready``'s hold
(rising), where the model asks 1.3 ps less than the block at SS, 0.7 ps at TT
and 0.4 ps at FF. A new layout can move these gates, and ``make
compare-views`` then shows it.

Eight-slot derivative
---------------------

``tlsrx_s8`` keeps 8 candidate slots per flow where the slice keeps 4, so its
candidate memory takes five macros and the block 11 in all (specification,
Eight-slot derivative). It is built from the slice's sources with other
defines, and its ports, registers and events are the slice's, cycle for
cycle. Firmware tells the two products apart by ``STATUS.SLOTS`` (interface,
Registers). The sections above apply to the derivative except where this
section gives its own figures and files.

The derivative has one speed grade, the mission grade, with ``clk_core`` at
943 ps and ``clk_cfg`` at 1,886 ps. Its functional constraints
(``constraints/tlsrx_s8_func.sdc``) set that period and read
``constraints/tlsrx_func_common.sdc`` as the slice's grades do, so the port
budgets, uncertainty, derates and transition limits are the slice's. They add
the memory margins given below. ``make TOP=tlsrx_s8
build/tlsrx_s8/constraints/tlsrx_s8_func.sdc`` writes them as one file. The
shift mode is the slice's (``constraints/tlsrx_shift.sdc``). The derivative is
signed off by ``signoff/tlsrx_s8.toml`` in both modes, on its own layout.

The layout that is signed off is that of commit 3ec6727 (run 30), built into
``build/tlsrx_s8/backend``. The SHA-256 of its ``final.def`` begins with
b7ef93fc. Run 28 was an earlier layout of the derivative, whose placer chose
its own order of pins along each edge, and no figure of this section comes
from it. The layout figures in this section are from the own
checks on run 30's layout (``make TOP=tlsrx_s8 BUILD=build/tlsrx_s8 -k
own-checks``).

Sign-off
~~~~~~~~

Run 30 signed off the derivative's layout in both modes, with ``clk_core`` at
943 ps. The power and the static drop are estimates (Estimates).

.. list-table::
   :header-rows: 1

   * - Figure of run 30
     - Value
   * - Setup at SS
     - +24.4 ps, from candidate memory 0 to candidate memory 4
   * - Setup at SS at the context memory's write data
     - +28.0 ps, from candidate memory 4
   * - Hold at FF
     - +10.2 ps with the memories' hold margin of 20 ps counted, from
       ``u_cfg_regs.held_word[72]`` to the key memory
       ``u_key_store.u_key_low``
   * - Hold at SS
     - +28.9 ps
   * - Scan shift setup at SS
     - +5,238.8 ps
   * - Power in the workload run at TT
     - 45.70 mW (goal 50 mW)
   * - Static IR drop
     - 0.63% of the supply, 4.4 mV (limit 3%)
   * - DRC
     - 0 markers
   * - LVS and routing
     - Passed
   * - Utilization
     - 48.40%
   * - Cells
     - 64,076 synthesized, 76,312 placed with fill, taps and decap aside

The own checks on run 30's layout gave the figures below. Those of the
outline, the pins, the grid, the clock tree, the timing models and the scan
chains are given in the parts that follow.

.. list-table::
   :header-rows: 1

   * - Own check on run 30's layout
     - Figure
     - Limit
   * - SLVT share (``make TOP=tlsrx_s8 signoff-slvt``)
     - 16.2% of instances
     - 28%
   * - Spare reach
     - 28.46 um at most, 67 clusters, none without a cell within 30 um
     - 30 um
   * - Spare cells
     - 1,148, of which 76 are flip-flops (9 on ``clk_cfg``)
     -
   * - Four-state reset check (``make TOP=tlsrx_s8 signoff-reset``)
     - 8 runs passed, digest c62bb0fd
     -
   * - Clock gating (``make TOP=tlsrx_s8 signoff-gating``)
     - 9,041 of 11,663 flip-flops behind a clock gate
     -
   * - M8, M9, V7, V8 shapes in the GDS
     - None
     - None

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/tlsrx_s8/backend/tlsrx_s8.gds``
   * - LEF abstract
     - ``build/tlsrx_s8/backend/tlsrx_s8.lef``
   * - Liberty timing model, one per corner
     - ``build/tlsrx_s8/backend/tlsrx_s8_slow.lib``, ``tlsrx_s8_typical.lib``,
       ``tlsrx_s8_fast.lib``
   * - Final netlist, DEF, SPEF
     - ``build/tlsrx_s8/backend/final.v``, ``final.def``, ``tlsrx_s8.spef``
   * - SDC by mode
     - ``constraints/tlsrx_s8_func.sdc`` (reading ``tlsrx_func_common.sdc``)
       and ``constraints/tlsrx_shift.sdc``
   * - SDC as the layout timed it
     - ``build/tlsrx_s8/backend/tlsrx_s8_func.sdc``, ``tlsrx_s8_shift.sdc``
   * - Seven-layer kit set-up script
     - ``kit/setup.tcl``

The netlist's top module, the DEF's design, the GDS top cell, the LEF macro,
the Liberty cell and the SPEF's design are all named ``tlsrx_s8``, and the
Liberty libraries are ``tlsrx_s8_slow``, ``tlsrx_s8_typical`` and
``tlsrx_s8_fast``. No view of the derivative therefore takes a name of the
slice's, and one chip library can hold both products. Below the top cell the
two GDS of run 30's build share 236 cells (the kit's cells, the memories'
empty cells and the vias), and each of them has the same content in both, as
a comparison of the two files outside make showed.

Outline
~~~~~~~

The derivative is a rectangle of 302.944 x 189.340 um (57,359 um2), 1.600:1,
as its DEF and its LEF abstract give it (299.920 x 187.450 um in release 1.4).
The core runs from (5.184, 4.320) to (298.242, 186.300) um, 674 rows of 5,427
sites. The 11 macros stand in one wall along the north edge, 84 um deep, from
x = 5.184 to 247.384 um, and the logic lies in the band south of it, 97.9 um
tall. West to east the wall holds
candidate macros 0 to 2, the two context macros stacked, candidate macros 3
and 4, the two key macros, the IV macro and the hash subkey macro. The
outline check (``make TOP=tlsrx_s8 check-outline``) gave 1.600:1 and a
utilization of 48.04% on release 1.8's layout (run 44).

The abstract obstructs the same layers as the slice's over the whole outline.
The abstract check (``make TOP=tlsrx_s8 check-abstract``) loaded it unchanged
into the seven-layer technology, with 692 pins and 793 shapes on 13 layers.

.. list-table::
   :header-rows: 1

   * - Obstruction layers
     - Rectangles a layer
     - Extent (um)
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7
     - 1
     - (0.000, 0.000) to (302.944, 189.340)

Pins
~~~~

Every port stands on the same edge as in the slice, in the same order along
it and on the same layer. ``flow/pin_order.txt``, written by
``scripts/pin_order.py`` from the final DEF of release 1.4's slice, gives each
pin's edge, order and layer, and from release 1.5 both products follow it.
The floorplan keeps each port group in that order, places ``scan_en`` and
``test_mode`` between the same scan pins as in the slice, and then moves each
pin, where it stands, onto its listed layer. ``make check-floorplan`` fails if
the placed pins depart from the list in edge, order or layer, for either
product. A chip therefore wires either product, of release 1.4 or 1.5, in the
same order on the same layers. Only the coordinates differ, and the chip takes
them from each product's abstract. The pin, supply and
obstruction tables of this section are generated from the derivative's LEF
abstract by ``scripts/pin_table.py`` (``python3 scripts/pin_table.py
build/tlsrx_s8/backend/tlsrx_s8.lef``), as the slice's are.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layers
     - From (um)
     - To (um)
   * - West
     - ``in_data[127:0]``
     - input
     - M4, M6
     - 24.816
     - 41.376
   * - West
     - ``in_last``
     - input
     - M6
     - 26.752
     - 26.784
   * - West
     - ``in_bytes[4:0]``
     - input
     - M4
     - 39.312
     - 41.880
   * - West
     - ``in_seq[31:0]``
     - input
     - M4, M6
     - 41.984
     - 47.392
   * - West
     - ``in_flow[7:0]``
     - input
     - M4, M6
     - 42.240
     - 44.184
   * - West
     - ``in_valid``
     - input
     - M4
     - 43.776
     - 43.800
   * - West
     - ``in_ready``
     - output
     - M6
     - 44.032
     - 44.064
   * - West
     - ``in_loss``
     - input
     - M6
     - 44.928
     - 44.960
   * - South
     - ``clk_core``
     - input
     - M5
     - 6.000
     - 6.024
   * - South
     - ``rst_core_n``
     - input
     - M7
     - 15.808
     - 15.840
   * - South
     - ``rst_cfg_n``
     - input
     - M5
     - 15.936
     - 15.960
   * - South
     - ``scan_in[15:0]``
     - input
     - M5
     - 20.496
     - 278.952
   * - South
     - ``scan_out[15:0]``
     - output
     - M5
     - 24.480
     - 282.936
   * - South
     - ``scan_en``
     - input
     - M5
     - 57.072
     - 57.096
   * - South
     - ``test_mode``
     - input
     - M7
     - 130.304
     - 130.336
   * - East
     - ``out_last``
     - output
     - M4
     - 30.960
     - 30.984
   * - East
     - ``out_data[127:0]``
     - output
     - M4, M6
     - 31.104
     - 48.792
   * - East
     - ``out_flow[7:0]``
     - output
     - M4, M6
     - 46.464
     - 49.032
   * - East
     - ``out_bytes[4:0]``
     - output
     - M4, M6
     - 46.720
     - 48.648
   * - East
     - ``out_rec_offset[14:0]``
     - output
     - M4, M6
     - 49.152
     - 52.104
   * - East
     - ``out_split_lane[3:0]``
     - output
     - M4
     - 50.448
     - 52.392
   * - East
     - ``out_valid``
     - output
     - M4
     - 51.072
     - 51.096
   * - East
     - ``out_ready``
     - input
     - M6
     - 51.200
     - 51.232
   * - East
     - ``out_split_decrypt``
     - output
     - M4
     - 51.312
     - 51.336
   * - East
     - ``out_resume``
     - output
     - M4
     - 51.456
     - 51.480
   * - East
     - ``out_split``
     - output
     - M6
     - 51.584
     - 51.616
   * - East
     - ``out_rec_seq[63:0]``
     - output
     - M4, M6
     - 51.968
     - 60.456
   * - East
     - ``out_decrypt``
     - output
     - M6
     - 52.608
     - 52.640
   * - North
     - ``evt_data[127:0]``
     - output
     - M5, M7
     - 168.864
     - 189.048
   * - North
     - ``cfg_phase``
     - output
     - M5
     - 177.216
     - 177.240
   * - North
     - ``axi_wready``
     - output
     - M7
     - 177.600
     - 177.632
   * - North
     - ``axi_bresp[1:0]``
     - output
     - M5, M7
     - 177.696
     - 177.888
   * - North
     - ``axi_wvalid``
     - input
     - M5
     - 177.984
     - 178.008
   * - North
     - ``axi_bready``
     - input
     - M7
     - 178.048
     - 178.080
   * - North
     - ``axi_wdata[31:0]``
     - input
     - M5, M7
     - 178.176
     - 191.928
   * - North
     - ``axi_bvalid``
     - output
     - M5
     - 178.560
     - 178.584
   * - North
     - ``axi_rvalid``
     - output
     - M7
     - 178.624
     - 178.656
   * - North
     - ``axi_rready``
     - input
     - M7
     - 178.816
     - 178.848
   * - North
     - ``axi_rdata[31:0]``
     - output
     - M5, M7
     - 179.040
     - 192.216
   * - North
     - ``axi_awvalid``
     - input
     - M5
     - 180.000
     - 180.024
   * - North
     - ``axi_awready``
     - output
     - M5
     - 180.096
     - 180.120
   * - North
     - ``evt_valid``
     - output
     - M7
     - 180.288
     - 180.320
   * - North
     - ``evt_ready``
     - input
     - M5
     - 180.384
     - 180.408
   * - North
     - ``axi_arready``
     - output
     - M7
     - 180.480
     - 180.512
   * - North
     - ``axi_arvalid``
     - input
     - M7
     - 180.672
     - 180.704
   * - North
     - ``axi_rresp[1:0]``
     - output
     - M5, M7
     - 181.504
     - 192.312
   * - North
     - ``axi_wstrb[3:0]``
     - input
     - M5, M7
     - 181.824
     - 182.232
   * - North
     - ``axi_araddr[15:0]``
     - input
     - M5, M7
     - 182.400
     - 186.456
   * - North
     - ``axi_awaddr[15:0]``
     - input
     - M5, M7
     - 183.840
     - 188.064

Power
~~~~~

The supply pins are M7 straps of ``VDD`` and ``VSS`` in pairs, with the slice's
width and pitch over the wider core, and the grid below them is the slice's
(Power).

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - x (um)
     - y (um)
   * - ``VDD``
     - M7
     - 46
     - 0.544
     - 6.400
     - 8.144 to 296.688
     - 4.311 to 186.309
   * - ``VSS``
     - M7
     - 46
     - 0.544
     - 6.400
     - 7.312 to 295.856
     - 4.311 to 186.309

The grid track check (``make TOP=tlsrx_s8 check-grid-tracks``) counted 900 of
4,531 M7 tracks (19.9%) and 322 of 2,814 M6 tracks (11.4%) on run 30's layout.
For the IR analysis the 11 macros count 20.4 mW (specification, Eight-slot
derivative). In the workload run of run 30 the derivative takes 45.70 mW at
TT, and its static drop is 0.63% of the supply (4.4 mV). Both are estimates.

Clock
~~~~~

``clk_core`` enters at the slice's point, (6.000, 0.000) um on M5, and the
tree is built from it as in the slice. The checks read run 30's layout under
the derivative's functional constraints, with the specification's driving
cell on ``clk_core`` as for the slice.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Source
   * - Latest ``clk_core`` pin (``u_front_end.buffer_entry[2].word[588]``)
     - 324.4 ps (limit 350 ps)
     - Clock tree check
   * - ``clk_core`` skew over 11,663 registers and 11 memories
     - 29.5 ps, from 294.9 to 324.4 ps, memories 307.3 to 320.2 ps (limit
       80 ps)
     - Clock tree check
   * - ``clk_cfg`` skew over 341 registers
     - 22.5 ps, from 299.8 to 322.3 ps (limit 80 ps, latest pin 420 ps)
     - Clock tree check
   * - Largest clock transition
     - 72.3 ps (58.3 ps at TT, 56.4 ps at FF), limit 100 ps
     - Clock slew check, both modes
   * - Mean ``clk_core`` register arrival
     - 285.6 ps (220.5 ps at TT, 185.8 ps at FF)
     - Sign-off, run 30
   * - Mean ``clk_cfg`` register arrival
     - 289.9 ps (221.7 ps at TT, 185.0 ps at FF)
     - Sign-off, run 30

The insertion delay of ``clk_core`` lies 25.6 ps under its limit, against
27.3 ps in the slice. The clock slew check read every pin of the tree at three
corners, 13,297 pins in functional mode and 12,912 in shift mode, and found
none over its limit.

The port budgets count from the mean clock arrival at the block's registers,
as in the slice. The means in the table carry the specification's driving
cell on ``clk_core``, as the functional constraints do. The chip balances the
derivative's ``clk_core`` pin as a sink with an insertion delay equal to the
derivative's own mean arrival from an ideal edge, at SS and at FF, which
leaves out that driver as for the slice (Clock). It does not use the slice's
figures.

Memory timing
~~~~~~~~~~~~~

From release 1.5 the memories are timed as in the slice (Memory timing), and
the derivative's constraints carry no margin of their own.

Timing model
~~~~~~~~~~~~

The derivative's models are written as the slice's are, one corner to a
session, from its functional constraints less their driving cells, and the
slice's notes under Timing model apply to them. On run 30's layout each holds
the block's own minimum period of ``clk_core`` (923.9 ps in the slow model,
771.4 ps in the typical and 693.7 ps in the fast), which the chip's timing
checks against the 943 ps that it applies. The chip derates the delays of
each ``tlsrx_s8`` instance by 5% and leaves their timing checks as they are,
as for the slice.

``make signoff`` compares the derivative's three models with its own timing
under its functional constraints less their driving cells, on the same ports
and arcs and with the same bound of 2 ps as the slice's
(``build/tlsrx_s8/views/compare_tlsrx_s8-slow.log`` and the same for
``typical`` and ``fast``). On release 1.8's layout (run 44) the 66 arcs of 16
ports agree within 2 ps at the slow, typical and fast corners once
uncertainty and derate are set aside, with residuals up to 0.8 ps, 0.6 ps and
0.4 ps.

Scan
~~~~

The derivative's 16 chains are shifted as the slice's (Scan). On the final
netlist of run 30 (``build/tlsrx_s8/backend/final.v``) they hold 11,663
flip-flops, of which 76 are spares, 67 on ``clk_core`` and 9 on ``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Data at ``scan_out``
   * - 0 to 14
     - 729
     - Inverted
   * - 15
     - 728
     - Unchanged

The scan flush through every chain of this netlist is one of the derivative's
own checks (``make TOP=tlsrx_s8 signoff-scan``), and on run 30's layout it
passed in 1,538 shifts. The chains are stitched by placement, so the chip's
pattern generator must use the derivative's final netlist.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change of the derivative starts from its final database,
``build/tlsrx_s8/backend/final.odb``, as the slice's does (Metal-only
changes). The ECO read-back check on the derivative's base (``make
TOP=tlsrx_s8 BUILD=build/tlsrx_s8 eco-readback-check``) passed on the final
DEF of run 30's layout, with a largest difference of 0.00 ps over 12,015 clock
pins (run 31).

Estimates
---------

The SRAM macros have typical-only timing and power views, whose delays the
functional constraints derate by 10% at every corner. The figures that rest on
them are estimates:

* the clock arrivals at the memories under Clock (311.2 to 317.0 ps), loaded
  as their typical views give them
* the block's power, whose memory share is the views' clock-pin energy
* the memories' 16.4 mW in the IR analysis, taken from the specification
  rather than from a power view

The latest clock pin and both ends of the skew under Clock are registers, so
the insertion delay and the skew do not rest on the memories' views.

The derivative's figures rest on the same views in the same way. The clock
arrivals at its memories (307.3 to 320.2 ps on run 30's layout), its power and
its memories' share of the IR analysis are estimates, and its latest clock pin
and both ends of its skew are registers.

Metal-only changes
------------------

A metal-only change starts from the final database of the release that it
changes, ``build/backend/final.odb``, which ``make`` builds from the sources.
In releases 1.3 and 1.4 ``eco/`` holds no patch, so ``make`` builds no ECO.
The release commit is kept as it is, and ``make eco-readback-check`` must pass
on it. That check reads the base's final DEF back into a database through the
ECO's load step, compares the clock arrival at every clock pin with the base
database's, and fails when one differs by more than 1 ps. On the final layout
of release 1.3 it passed, with a largest difference of 0.00 ps over 10,312
clock pins (run on copies of the final DEF and database, outside the build
folder).

The RTL, testbench, model and case changes form one patch in ``eco/``
(``NAME.patch``, with paths from the repository root, applied with ``-p1``).
The patch also raises the revision and the ``ID`` that the benches expect.
``eco/patch.tcl`` lists the gates on spare types, the taps that they read,
the base pins that move to patch nets, any new register and the revision bits
that move to their other tie. ``make eco`` then runs these steps:

#. the patched copy of the sources and its synthesis
#. the mapping of the patch onto spare cells
#. routing of the touched nets on M2 to M5, with the clock nets and every net
   above M5 held
#. the splice of the new wiring into the patched database
#. the database read back from DEF
#. the final views, and the list of the masks that change
   (``build/eco/backend/masks.txt``)

The ECO is signed off with a configuration of its own. It has the same limits
and a ``[frozen]`` table that holds the base layers, ports, pins and outline,
and V5, M6, V6 and M7, to ``build/backend/final.def``, as release 1.2's
configuration did (commit 44c4116, ``signoff/tlsrx.toml``).

Rebuilding releases
-------------------

Release 1.8 is rebuilt from a clean clone of its release commit 46677ac,
whose layouts are those of commit 3f87ef4, which run 44 laid out from an empty
build folder and signed off. Release 1.7
is rebuilt from a clean clone of its release commit 012af9d, whose layouts are
those of commit c8a449c, release 1.6 from a clean clone of its release commit
6408aa5, whose layouts are those of commit 1653400, release 1.5 from a clean clone of
commit 4c692c5, whose layouts are those of commit 107f4ec, and release 1.4
from a clean clone of commit 93c930a, each into a build folder of its own. ``make``
builds the slice into ``build`` and then the derivative into
``build/tlsrx_s8``, and ``make TOP=tlsrx_s8`` builds the derivative alone, in
the same folder. ``make -k signoff`` signs off ``tlsrx`` and then
``tlsrx_fast`` and runs the slice's own checks, and then signs off
``tlsrx_s8`` and runs every own check on the derivative's layout. The runs go
one after the other. ``SIGNOFF_FLAGS=--release`` applies the release bars to
every sign-off run, and ``make -k TOP=tlsrx_s8 signoff`` signs off the
derivative alone.

Each earlier release is rebuilt from a clean clone of its commit with
``make`` and signed off with ``make -k signoff SIGNOFF_FLAGS=--release``. The
netlists differ between releases, so each needs a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What ``make`` builds
     - Runs
   * - 1.8
     - 46677ac
     - Both products' layouts with the ports' short paths rebuilt
     - 44 (clean clone, empty build folder, ``--record``)
   * - 1.7
     - 012af9d
     - Both products' layouts with the tracker's chain mends
     - 42, 43 (43: clean clone, ``--record``)
   * - 1.6
     - 6408aa5
     - Both products' layouts with the port mends, memory clock gates on their leaf nets
     - 40, 41 (41: clean clone, ``--record``)
   * - 1.5
     - 4c692c5
     - Both products' layouts under the scaled memory timing
     - 33 to 38 (38: clean clone)
   * - 1.4
     - 93c930a
     - The slice's layout of release 1.3 and the derivative's own
     - 30, 31, 32 (clean clone)
   * - 1.3
     - 53929a1
     - The one layout of both speed grades
     - 22, 23, 24 (clean clone)
   * - 1.2
     - 44c4116
     - The base layers, then the metal-only ECO on them
     - 15, 16 (clean clone)
   * - 1.1
     - 66dfaec
     - The layout
     - 12, 13 (clean clone)
   * - 1.0
     - 2c1ef75
     - The layout
     - 09, 10 (clean clone)
