Integration notes
=================

The chip holds four slices of ``tlsrx``, one per 100G port. Each is a flat
hard block on ASAP7 with the routing stack cut to M1 to M7, so the chip's own
M8 and M9 may run over it. Its behaviour at the ports is in the interface
document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/backend``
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

``make backend`` (or ``make``) builds them all. ASAP7's extraction rules have
one model, so one SPEF serves every corner.

Each Liberty model is written in a session with one corner loaded, from the
constraints without their ``set_driving_cell`` lines, so that the fast model
holds the fast clock-to-output delays and the clock port's driver is not
counted twice. Views that rest on the SRAM macros' typical-only models are
estimates there.

Clocking
--------

``clk_core`` enters at the southwest corner, where the chip's clock spine
ends. Its insertion delay inside the block is at most 350 ps, and the port
budgets count from the mean clock arrival at the block's port registers, so
the chip balances the block's clock pin against its own registers by that
figure.

``clk_cfg`` is made inside the block and never leaves it. The chip's AXI4-Lite
master runs on ``clk_core`` with ``cfg_phase`` as its enable: a transfer
starts and is sampled only in cycles where ``cfg_phase`` is high, which are
the cycles ending on a ``clk_cfg`` rising edge. ``cfg_phase`` is low while
``rst_cfg_n`` is low, so the master then sees no edges.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are synchronous to ``clk_core``, active low,
and registered at the block's edge. Each must stay low for at least 4
``clk_core`` cycles. After ``rst_core_n`` rises the block sweeps its flow
contexts for 256 cycles, and ``STATUS.ready`` rises when it is done.

Power
-----

The supply pins are on M7. The grid uses at most 35% of M7 tracks and 20% of
M6 tracks, and the block's own static drop is at most 3% per rail, which is
its share of the chip's drop budget. The SRAM macros count 2.0 mW (256x128)
and 1.2 mW (256x64) each in that analysis.

Test
----

Scan has 16 chains, ``scan_in[i]`` to ``scan_out[i]`` on the south edge,
shifted at 10 ns with ``test_mode`` and ``scan_en`` high. ``test_mode`` opens
the ``clk_cfg`` divider's gate, so both clock domains shift on ``clk_core``.
The kit's scan flip-flop has only an inverted output, so a chain of 620
flip-flops (chains 0 to 7) passes its data unchanged and a chain of 619
(chains 8 to 15) inverts it. The chip's pattern generator must use the block's
netlist.
