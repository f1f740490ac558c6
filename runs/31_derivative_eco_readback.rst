ECO read-back of the derivative's base
======================================

A metal-only change of ``tlsrx_s8`` would start from its final database, read
back from DEF through the ECO's load step. ``make TOP=tlsrx_s8
BUILD=build/tlsrx_s8 eco-readback-check`` ran that step on the derivative's
final DEF of commit 3ec6727 (b7ef93fc...), with 2 threads, and compared the
clock arrival at every clock pin against the database that the flow wrote:

.. code-block:: text

   PASS eco readback: largest arrival difference 0.00 ps at u_tag_checker.window_step[1]$_DFFE_PP_/CLK
   (clk_core), over 12015 clock pins (limit 1 ps)

The derivative's base therefore reads back as the slice's does (0.00 ps on
release 1.3, integration notes, Metal-only changes). No patch was run on it;
the trial patch of run 25 ran on release 1.3's base only.
