Derivative's first sign-off checks
==================================

Run 28's layout (commit bd8c563) went through every layout, logic and timing
check of ``signoff run signoff/tlsrx_s8.toml --only ...`` with 8 threads, in
48 minutes. The function checks waited for the derivative's bench. Twenty
checks ran and one failed:

.. code-block:: text

   PASS  size, structure, equiv, crossings, rtl, lvs, placement, grid, macros
   PASS  parasitics, slack (36 of 36), corners, drc, exceptions, constrained, clocks, sdc
   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

The setup repair of high effort (run 28) had taken out the buffer behind
``out_ready``, which it judged not to pay. The slice's repair never removes a
port's buffer. Commit cd1c0bc has that repair keep every port's buffer.

The derivative's placer had also chosen its own order of pins along each
edge, so a chip could not take either product on the same wiring. Commit
3ec6727 takes the order from the slice's final layout and checks it. The
build of both changes, in a folder outside the checkout, gave:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Pin order
   * - Run 28
     - +29.8 ps
     - +12.1 ps
     - the placer's own
   * - Port buffers kept
     - +8.0 ps
     - +12.0 ps
     - the placer's own
   * - Port buffers kept, slice's pin order
     - +19.1 ps
     - +12.2 ps
     - the slice's, 692 pins (``scripts/pin_order.py``)

The input buffers stand at their pins under the kept buffers, which costs the
port paths some 20 ps. The pin order checker failed on run 28's layout, at its
first west pin, before it passed on the new one.
