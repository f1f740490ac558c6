Integration notes
=================

The chip holds four slices of ``tlsrx``, one per 100G port. Each is a flat
hard block on ASAP7 with the routing stack cut to M1 to M7, so the chip's own
M8 and M9 may run over it. Its behaviour at the ports is in the interface
document (Interface), and its port budgets and other targets are in the
specification (Targets).

Every figure in these notes is from the final layout and hand-off views of
release 1.2, signed off in run 15, or from one of the block's own checks on
that build, which is named where the figure is given. Release 1.2 is a
metal-only change of its base layers (run 14): the base adds spare cells and a
revision that metal can change (specification, Spare cells and ECOs), and the
change adds bit 2 of ``CMD_STATUS`` and revision 0x03 in ``ID``. The ports,
the pins and the outline are those of the base layers. Release 1.1 clocks the
memories and most register banks through clock gates (Power).

Outline
-------

The block is a rectangle of 270.544 x 169.090 um (45,746 um2), exactly 1.6:1,
as the size in the LEF abstract gives it and the specification derives it
(Floorplan). The core runs from (5.184, 4.320) to (265.680, 166.050) um. The
SRAM macros stand in one wall along the north edge, 84 um deep, and the logic
lies in the band south of it, with ingress at the west end and egress at the
east end.

The abstract obstructs every layer from M1 to M7, and the threshold-voltage
implant layers, over the whole outline. The chip therefore places no cell and
routes no wire below M8 over the block, and reaches the block only at its pin
shapes.

.. list-table::
   :header-rows: 1

   * - Obstruction layers
     - Rectangles a layer
     - Extent (um)
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7
     - 1
     - (0.000, 0.000) to (270.544, 169.090)

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/eco/backend``
   * - GDS
     - ``tlsrx.gds``
   * - LEF abstract
     - ``tlsrx.lef``
   * - Liberty timing model, one per corner
     - ``tlsrx_slow.lib``, ``tlsrx_typical.lib``, ``tlsrx_fast.lib``
   * - Final netlist, SPEF
     - ``final.v``, ``tlsrx.spef``
   * - SDC by mode, as timed
     - ``tlsrx_func.sdc``, ``tlsrx_shift.sdc`` (sources in ``constraints/``)
   * - Seven-layer kit set-up script
     - ``kit/setup.tcl``

``make`` builds them all, from the base layers (``build/backend``, the same
views of the base) through the ECO (``build/eco``). ASAP7's extraction rules have
one model, so one SPEF serves every corner. Each Liberty model is written in a
session with one corner loaded, from the constraints without their
``set_driving_cell`` lines, so that the fast model holds the fast
clock-to-output delays and no driver of the clock port is counted into the
arcs. How the slow model compares with the block's own timing is given under
Timing model.

Pins
----

Every signal pin is one rectangle on the outline. The table lists each port or
bus by edge with its layers and the span that it takes along the edge, counted
from the southwest corner (x on the south and north edges, y on the west and
east edges). The bits of neighbouring buses are interleaved, so spans overlap.
The pin, supply and obstruction tables are generated from the LEF abstract by
``scripts/pin_table.py`` (``python3 scripts/pin_table.py
build/eco/backend/tlsrx.lef``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layers
     - From (um)
     - To (um)
   * - West
     - ``in_last``
     - input
     - M6
     - 20.480
     - 20.512
   * - West
     - ``in_data[127:0]``
     - input
     - M4, M6
     - 20.544
     - 29.472
   * - West
     - ``in_bytes[4:0]``
     - input
     - M4, M6
     - 29.088
     - 29.976
   * - West
     - ``in_seq[31:0]``
     - input
     - M4, M6
     - 37.440
     - 54.360
   * - West
     - ``in_flow[7:0]``
     - input
     - M4, M6
     - 43.008
     - 45.856
   * - West
     - ``in_valid``
     - input
     - M4
     - 45.792
     - 45.816
   * - West
     - ``in_ready``
     - output
     - M4
     - 46.080
     - 46.104
   * - West
     - ``in_loss``
     - input
     - M4
     - 46.464
     - 46.488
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
     - 15.872
     - 15.904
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
     - 18.432
     - 248.424
   * - South
     - ``scan_out[15:0]``
     - output
     - M5
     - 22.464
     - 252.408
   * - South
     - ``scan_en``
     - input
     - M5
     - 25.824
     - 25.848
   * - South
     - ``test_mode``
     - input
     - M7
     - 108.800
     - 108.832
   * - East
     - ``out_data[127:0]``
     - output
     - M4, M6
     - 12.160
     - 31.800
   * - East
     - ``out_last``
     - output
     - M6
     - 15.744
     - 15.776
   * - East
     - ``out_flow[7:0]``
     - output
     - M4, M6
     - 22.144
     - 28.056
   * - East
     - ``out_bytes[4:0]``
     - output
     - M4, M6
     - 25.248
     - 28.960
   * - East
     - ``out_rec_offset[14:0]``
     - output
     - M4, M6
     - 26.400
     - 36.312
   * - East
     - ``out_split_lane[3:0]``
     - output
     - M4, M6
     - 27.648
     - 37.152
   * - East
     - ``out_resume``
     - output
     - M6
     - 30.464
     - 30.496
   * - East
     - ``out_split_decrypt``
     - output
     - M6
     - 32.640
     - 32.672
   * - East
     - ``out_rec_seq[63:0]``
     - output
     - M4, M6
     - 33.664
     - 58.584
   * - East
     - ``out_ready``
     - input
     - M4
     - 33.984
     - 34.008
   * - East
     - ``out_split``
     - output
     - M4
     - 34.176
     - 34.200
   * - East
     - ``out_valid``
     - output
     - M6
     - 34.176
     - 34.208
   * - East
     - ``out_decrypt``
     - output
     - M4
     - 35.616
     - 35.640
   * - North
     - ``evt_data[127:0]``
     - output
     - M5, M7
     - 102.144
     - 139.320
   * - North
     - ``cfg_phase``
     - output
     - M5
     - 110.016
     - 110.040
   * - North
     - ``axi_bresp[1:0]``
     - output
     - M7
     - 110.080
     - 110.240
   * - North
     - ``evt_ready``
     - input
     - M5
     - 110.112
     - 110.136
   * - North
     - ``evt_valid``
     - output
     - M5
     - 110.304
     - 110.328
   * - North
     - ``axi_bready``
     - input
     - M7
     - 110.464
     - 110.496
   * - North
     - ``axi_bvalid``
     - output
     - M7
     - 110.976
     - 111.008
   * - North
     - ``axi_rdata[31:0]``
     - output
     - M5, M7
     - 111.616
     - 136.608
   * - North
     - ``axi_arready``
     - output
     - M7
     - 111.744
     - 111.776
   * - North
     - ``axi_rready``
     - input
     - M7
     - 111.872
     - 111.904
   * - North
     - ``axi_awaddr[15:0]``
     - input
     - M5, M7
     - 112.000
     - 126.648
   * - North
     - ``axi_arvalid``
     - input
     - M5
     - 112.032
     - 112.056
   * - North
     - ``axi_rvalid``
     - output
     - M7
     - 112.384
     - 112.416
   * - North
     - ``axi_wdata[31:0]``
     - input
     - M5, M7
     - 112.704
     - 136.152
   * - North
     - ``axi_awvalid``
     - input
     - M5
     - 112.800
     - 112.824
   * - North
     - ``axi_awready``
     - output
     - M5
     - 112.896
     - 112.920
   * - North
     - ``axi_wready``
     - output
     - M7
     - 113.280
     - 113.312
   * - North
     - ``axi_wvalid``
     - input
     - M7
     - 113.408
     - 113.440
   * - North
     - ``axi_rresp[1:0]``
     - output
     - M5, M7
     - 113.920
     - 136.824
   * - North
     - ``axi_araddr[15:0]``
     - input
     - M5, M7
     - 114.336
     - 119.840
   * - North
     - ``axi_wstrb[3:0]``
     - input
     - M5, M7
     - 115.968
     - 116.128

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
     - 4.311 to 166.059
   * - ``VSS``
     - M7
     - 41
     - 0.544
     - 6.400
     - 7.312 to 263.856
     - 4.311 to 166.059

The grid takes at most 35% of M7 tracks and 20% of M6 tracks. The block's own
static drop is held to 3% per rail. The drop in the chip's M8 and M9 adds to
it, so the chip's grid above the block has only the rest of the chip's drop
budget. For the IR analysis each SRAM macro counts 2.0 mW (256x128) or 1.2 mW
(256x64), 16.4 mW for the nine.

The block takes 34.8 mW in the workload run at TT (run 15), those 16.4 mW
included, against 34.6 mW in release 1.1 and 63.2 mW in release 1.0. The
spare cells take 0.07 mW, and the clock tree 0.07 mW more for their 53
flip-flops. The memories' clock pins take
7.0 mW of it, since each memory is clocked only in the cycles that access it:
39.4% of the cycles for the five context and candidate memories in that run,
and none for the four key-store memories, which a tag check reads once. The
power follows the traffic: the memory duty rises with the number of flows that
start or end a run, and idle banks stop. It is an estimate, because the
memories have typical-only views.

Clock
-----

``clk_core`` enters on M5 at (6.000, 0.000) um on the south edge, next to the
southwest corner where the chip's clock spine ends. The block's tree is built
from that pin.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Source
   * - Latest clock pin (``u_tag_checker.acc1[84]``)
     - 320.2 ps (limit 350 ps)
     - Clock tree check, functional constraints
   * - Skew over 9,967 registers and 9 memories
     - 32.8 ps, from 287.4 to 320.2 ps, memories 306.6 to 312.0 ps
       (limit 80 ps)
     - Clock tree check, functional constraints
   * - Mean register arrival
     - 310.2 ps (197.6 ps at FF)
     - Functional constraints
   * - Mean register arrival, ideal edge at the pin
     - 289.4 ps (188.1 ps at FF)
     - Constraints of the views
   * - Latest sink and earliest register in the slow model
     - 285.1 ps and 244.5 ps, without derate
     - ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs

The clock tree check and the functional constraints put the specification's
driving cell (``BUFx4_ASAP7_75t_L``) on ``clk_core``. It adds about 20 ps to
every clock arrival at SS (20.8 ps to the mean), which the chip's own driver
replaces. The other figures have an ideal edge at the pin, as the timing
model does.

The port budgets count from the mean clock arrival at the block's registers,
midway between the early and the late arrival, at every corner. The chip's
registers that face the block must therefore see their clock edge when the
block's registers see theirs. The chip balances the ``clk_core`` pin as a sink
with an insertion delay of its own equal to the mean arrival from an ideal edge
(289.4 ps at SS, 188.1 ps at FF). Any error in that balance comes off every
port budget alike.

``clk_cfg`` is made inside the block and never leaves it. Its registers' mean
arrival from an ideal edge at ``clk_core`` is 286.2 ps at SS.

The memories and 30 register banks are clocked through clock gates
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
them in one cycle.

``cfg_phase`` itself is a one-cycle ``clk_core`` output with the event port's
budget. It is low while ``rst_cfg_n`` is low and in the first cycle after it
rises, so the master sees no phase mark then.

``ID`` reads 0x544C5303 in release 1.2. Its low byte is the revision of the
block's metal layers (0x02 for the base layers, 0x03 for release 1.2), so
firmware can tell the two apart on a chip. Bit 2 of ``CMD_STATUS``
(``not_searching``) tells a resume command refused because the flow was not
in ``SEARCH`` from one whose position matched no held chain (interface,
Registers). Nothing else at the ports differs from release 1.1.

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
this build measured the chains below, 9,967 flip-flops in 1,326 shifts. The
53 spare flip-flops of the base layers are in the chains, so an ECO register
made from one needs no change of the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Data at ``scan_out``
   * - 0 to 14
     - 623
     - Inverted
   * - 15
     - 622
     - Unchanged

The chains are stitched by placement, so the chip's pattern generator must use
the block's final netlist.

Timing model
------------

The Liberty model relates every arc to the ``clk_core`` pin with an ideal
edge there. It leaves out the port budgets and the mean-arrival reference of
the block's constraints, so the chip's own external delays apply to it
unchanged. ``make compare-views`` times the final layout with its SPEF, the
constraints that the views were written from and propagated clocks at SS, and
sets the slow model's arcs beside the block's own figures for a few ports of
each interface. For an input the block's figure is the data delay from the
port plus the flip-flop's setup or hold time, less the capture clock's latency,
as the timing report gives it. For an output it is the arrival at the port.
The model is read at the slews and loads of that timing. Each cell gives the
rise and the fall figure, in ps.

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
     - 195.5 / 206.4
     - 165.5 / 176.4
     - -30.0
     - 0.0
   * - ``in_valid``
     - Hold
     - 147.2 / 161.9
     - 137.2 / 151.9
     - -10.0
     - 0.0
   * - ``in_ready``
     - Clock to output, late
     - 605.0 / 585.7
     - 576.8 / 558.4
     - -28.1 / -27.3
     - 0.7 / 0.6
   * - ``out_valid``
     - Clock to output, late
     - 494.8 / 491.7
     - 471.8 / 468.8
     - -23.0 / -22.9
     - 0.5
   * - ``out_valid``
     - Clock to output, early
     - 427.0 / 423.2
     - 449.5 / 445.5
     - 22.5 / 22.3
     - 0.0
   * - ``evt_data[8]``
     - Clock to output, late
     - 570.5 / 569.1
     - 543.6 / 542.0
     - -26.9 / -27.1
     - 0.3 / 0.0

The table shows ten of the 66 arcs that the comparison reads for 16 ports
(``build/views/compare_slow.log``). All 66 agree within 2 ps once the two
causes below are set aside.

The difference is the model's figure less the block's. It has two causes, and
the residual is what remains once both are set aside.

Setup constraints are 30.0 ps lower in the model and hold constraints 10.0 ps
lower, which is the clock uncertainty of the block's constraints. The model
leaves it out, and the chip's own uncertainty applies once at each check.

The model's delays carry no on-chip variation derate, while the block's timing
derates late delays by 1.05 and early ones by 0.95. The late clock-to-output
arcs are therefore 22.9 to 29.4 ps lower than the block's and the early ones
22.3 to 28.6 ps higher, and the insertion arcs 14.3 ps lower and 12.2 ps
higher. With the derate set aside, the block agrees with the model within
0.7 ps. The
constraint arcs, on the other hand, hold the derated data and clock paths. The
chip must therefore derate the delays of the ``tlsrx`` instances by 5%, as
sign-off does for its own cells, and must leave their timing checks as they
are, with no ``set_timing_derate -cell_check`` on them.

Each output pin of the model carries the capacitance of its net inside the
block (0.4 fF for ``out_valid``, 2.4 fF for ``evt_data[8]`` on the north edge),
and its delay tables start at that value, so the chip's load adds to it. Read
at the external load alone, the event outputs came out 2 to 4 ps low. The
comparison reads the tables at the sum.

The slews at the ports are 0 in this timing, because the constraints of the
views set no driving cell. Timed with the functional constraints instead, whose
``BUFx4_ASAP7_75t_L`` drives every input including ``clk_core``, the block's
figures move 11 to 13 ps from the model beyond the two causes above, with the
model read at the driver's slew. That is the driver's own delay and the effect
of its slew on the tree, and it is why the views are written without the
driver. The chip's driver of ``clk_core`` takes its place.

The comparison fails when a file, port or arc is missing, when the model's
library is not the slow corner's, and when a residual exceeds 2 ps. It was seen
to fail with a port that does not exist (``COMPARE_PORTS="in_valid
in_bogus"``, "no port in_bogus in the layout"), with the fast model
(``COMPARE_LIB=build/backend/tlsrx_fast.lib``, "holds library tlsrx_fast, not
the slow corner's tlsrx_slow"), and with the fast model renamed as the slow
library, whose residuals were 10 to 281 ps. ``make signoff`` compares the slow
model. The typical and fast models were compared outside ``make signoff``, with
``COMPARE_CORNER=typical`` and ``fast`` on the build of run 15, and their 66
arcs each also agree within 2 ps once uncertainty and derate are set aside
(residuals up to 0.5 ps at TT and 0.4 ps at FF).

Estimates
---------

The SRAM macros have typical-only timing and power views, whose delays the
functional constraints derate by 10% at every corner. The figures that rest on them are estimates:

* the latest clock pin and the skew under Clock, whose latest pins are the
  memories' clock pins (279.6 to 300.0 ps), loaded as their typical view gives
  them, and the model's insertion arcs
* the memories' 16.4 mW in the IR analysis, taken from the specification
  rather than from a power view

The port arcs of the timing model do not rest on them. At every port, the
worst setup and hold path at SS starts or ends at a flip-flop.
