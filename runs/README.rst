Runs
====

One row a run that decided something. Slack is at the slow corner in ``func``
(setup) and at the fast corner (hold); the placed rows use ideal clocks, the
routed rows extracted wires. Area is the core's utilization by cells, taps and
macros.

``layout.png`` is the picture of the release 1.8 build (run 44, commit 3f87ef4) (``build/backend/tlsrx.png``,
written by ``flow/picture.tcl``), scaled to 640 pixels wide with 64 colors by
ImageMagick (``convert tlsrx.png -resize 640x -colors 64 -strip layout.png``).
``spares.png`` is ``build/backend/spares.png`` of the same build, scaled
the same way, with the spare cells marked by ``scripts/mark_spares.py``.
``layout_s8.png`` is the derivative's picture of the same build
(``build/tlsrx_s8/backend/tlsrx_s8.png``), scaled the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - 6e769b4
     - synthesis, 8 and 4 slots
     - -876 ps (estimate)
     - 
     - 
     - 
     - 
     - 69,332 / 58,744 instances
   * - 02 placement, 8 slots
     - 7f59c2c
     - detailed placement
     - -291.5 ps
     - -236,706 ps
     - 
     - 15 tracks (trial)
     - 
     - 45.87%
   * - 03 placement, 4 slots
     - 4066717
     - detailed placement
     - +6.3 ps
     - 0
     - 
     - 
     - 
     - 45.66%
   * - 04 first routed pass
     - 3483dde
     - ECO on the routed database
     - +0.1 ps
     - 0
     - +7.1 ps
     - none
     - 1
     - 46.25%
   * - 05 first whole sign-off
     - d66a598
     - sign-off, both modes, three corners
     - -3.0 ps
     - -3.0 ps
     - +8.4 ps
     - none
     - 0
     - 46.20%
   * - 06 second whole sign-off
     - fbf3112
     - sign-off, both modes, three corners
     - -3.4 ps
     - -3.4 ps
     - +8.4 ps
     - none
     - 0
     - 46.20%
   * - 07 slack after the flip-flop swap
     - dfe69f5
     - sign-off, slack check only
     - +7.7 ps
     - 0
     - +6.0 ps
     - 
     - 
     - 46.20%
   * - 08 outline at 48%
     - bee8a88
     - sign-off, both modes, three corners
     - +17.7 ps
     - 0
     - +7.2 ps
     - none
     - 0
     - 48.04%
   * - 09 release sign-off
     - 0ff1c79
     - sign-off, both modes, three corners
     - +15.1 ps
     - 0
     - +7.5 ps
     - none
     - 0
     - 48.05%
   * - 10 release, clean clone
     - 2c1ef75
     - sign-off with the release bars, own checks
     - +15.1 ps
     - 0
     - +7.5 ps
     - none
     - 0
     - 48.05%
   * - 11 first sign-off with clock gating
     - 2c9688f
     - sign-off, both modes, three corners
     - +8.8 ps
     - 0
     - +7.5 ps
     - none
     - 0
     - 47.96%
   * - 12 release 1.1 sign-off
     - 09c1201
     - sign-off, both modes, three corners
     - +8.6 ps
     - 0
     - +11.7 ps
     - none
     - 0
     - 48.18%
   * - 13 release 1.1, clean clone
     - 66dfaec
     - sign-off with the release bars, own checks
     - +8.6 ps
     - 0
     - +11.7 ps
     - none
     - 0
     - 48.18%
   * - 14 release 1.2 base layers sign-off
     - 0f44cce
     - sign-off, both modes, three corners, own checks
     - +3.8 ps
     - 0
     - +11.1 ps
     - none
     - 0
     - 48.35%
   * - 15, third attempt: ECO sign-off failed on one corner spacing
     - 58c8242
     - sign-off, 28 passed, routing failed (record in run 15)
     - +3.2 ps
     - 0
     - +11.1 ps
     - none
     - 1 (Corner_Spacing, M5)
     - 48.35%
   * - 15 release 1.2 ECO sign-off (fourth attempt)
     - 7c1c725
     - sign-off, both modes, three corners, frozen, own checks
     - +3.2 ps
     - 0
     - +11.1 ps
     - none
     - 0
     - 48.35%
   * - 16 release 1.2, clean clone
     - 44c4116
     - sign-off with the release bars, own checks
     - +3.2 ps
     - 0
     - +11.1 ps
     - none
     - 0
     - 48.35%
   * - 17 release 1.2's RTL at 893 ps
     - ce780b2
     - routed, flow's extraction
     - -53.7 ps
     - -21,021 ps
     - +9.6 ps
     - 4 tracks
     - 0
     - 48.8% (placer)
   * - 18 slot loop restructured, two trials
     - working tree before c01c7a8
     - routed, flow's extraction
     - +9.8 and +10.1 ps
     - 0
     - +12.1 ps
     - 11 tracks or less
     - 0
     - 49.26% and 49.2%
   * - 19 release 1.3 RTL, setup repair with remap
     - c01c7a8 (flow before 058538f)
     - routed, flow's extraction
     - +10.8 ps
     - 0
     - +12.2 ps
     - 
     - 0
     - 48.45%
   * - 20 release 1.3 layout, setup repair without remap
     - c01c7a8
     - routed, flow's extraction
     - +9.8 ps
     - 0
     - +12.3 ps
     - 17 tracks
     - 0
     - 48.38%
   * - 21 release 1.3, faster grade, first whole sign-off
     - c01c7a8, configuration 5a8ac66
     - sign-off, 27 passed, the die goal failed at its bound (record in run 23)
     - +15.3 ps
     - 0
     - +8.6 ps
     - none
     - 0
     - 48.38%
   * - 22 release 1.3, mission grade (943 ps) sign-off
     - c01c7a8, configuration 7c775c2
     - sign-off, both modes, three corners, 28 passed
     - +65.3 ps
     - 0
     - +8.6 ps
     - none
     - 0
     - 48.38%
   * - 23 release 1.3, faster grade (893 ps) sign-off
     - c01c7a8, configuration 7c775c2
     - sign-off, both modes, three corners, 28 passed
     - +15.3 ps
     - 0
     - +8.6 ps
     - none
     - 0
     - 48.38%
   * - 24 release 1.3, clean clone
     - 53929a1
     - sign-off of both grades with the release bars, own checks
     - +15.3 ps (893 ps), +65.3 ps (943 ps)
     - 0
     - +8.6 ps
     - none
     - 0
     - 48.38%
   * - 25 metal-only ECO trial on release 1.3's base
     - bda6c32 with a trial patch
     - ECO, frozen, slack and electrical checks at both grades
     - +65.3 ps (943 ps), +15.3 ps (893 ps)
     - 0
     - +8.6 ps
     - none
     - 0
     - 48.38%
   * - 26 derivative's synthesis
     - 5bcd5bc, 7c19aba
     - synthesis at 943 ps, 8 slots
     - -39.6 / -65.5 ps (estimate)
     - 
     - 
     - 
     - 
     - 64,104 / 64,087 cells
   * - 27 derivative's first layout
     - 7c19aba
     - global route
     - -113.9 ps
     - -20,774 ps
     - +9.1 ps
     - 9 edges, free tracks
     - 
     - 47.43% (placer)
   * - 28 derivative's layout
     - 273d870, bd8c563
     - routed, flow's extraction
     - +29.8 ps
     - 0
     - +12.1 ps
     - 6 edges, free tracks
     - 0
     - 48.34%
   * - 29 derivative's first sign-off checks
     - bd8c563
     - 20 checks of sign-off; port buffer missing at ``out_ready``
     - +29.8 ps (flow)
     - 0
     - 
     - 
     - 0
     - 48.34%
   * - 30 derivative's sign-off
     - 3ec6727 (layout), 12bf86c (function checks)
     - whole sign-off with ``--record``; function checks again after the RTL top's names
     - +24.4 ps
     - 0
     - +10.2 ps
     - none
     - 0
     - 48.40%
   * - 31 derivative's ECO read-back
     - 3ec6727
     - read-back of the final DEF
     - 
     - 
     - 
     - 
     - 
     - 
   * - 32 release 1.4, clean clone
     - d88e277
     - sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with the release bars, own checks
     - +65.3 ps (tlsrx), +15.3 ps (tlsrx_fast), +24.4 ps (tlsrx_s8)
     - 0
     - +8.6 ps, +8.6 ps, +10.2 ps
     - none
     - 0
     - 48.38%, 48.40%
   * - 33 release 1.4 under the scaled memory timing
     - 8defd67 (constraints), layouts of release 1.4
     - analysis of the routed layouts at SS and FF, by class of path
     - -54.8 ps (tlsrx), -104.8 ps (tlsrx_fast), -72.8 ps (tlsrx_s8)
     - 
     - +4.6 ps, +4.6 ps, +10.6 ps
     - 
     - 
     - 48.38%, 48.40%
   * - 34 release 1.5 synthesis
     - 93fd47a
     - synthesis of both products
     - +0.07 ps at 893 ps (tlsrx), +5.2 ps (tlsrx_s8), estimates
     - 
     - 
     - 
     - 
     - 54,019 / 66,723 cells
   * - 35 release 1.5 layouts
     - 93fd47a to a860ea4
     - routed, flow's extraction; three passes
     - +6.6 ps at 893 ps (tlsrx), +26.8 ps (tlsrx_s8)
     - 0
     - +11.8 ps, +12.0 ps
     - none
     - 
     - 48.06%, 47.99%
   * - 36 release 1.5 sign-off
     - a860ea4 (slice, clean clone), 107f4ec (derivative)
     - whole sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with ``--record``, own checks
     - +65.0 ps (tlsrx), +15.0 ps (tlsrx_fast), +18.4 ps (tlsrx_s8)
     - 0
     - +10.0 ps, +10.0 ps, +9.2 ps
     - none
     - 0
     - 48.06%, 47.93%
   * - 37 release 1.5 ECO read-back and trial
     - 107f4ec
     - read-back of both final DEFs; revision patch on the slice's base, partial sign-off
     - +65.0 ps, +15.0 ps (trial)
     - 0
     - +10.0 ps
     - 
     - 
     - 
   * - 38 release 1.5, clean clone; CI alone
     - a5ceab5 (CI, first release run), 4c692c5 (release run)
     - sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with the release bars, own checks; ``.ci/run`` alone, 15.0 min
     - +65.0 ps (tlsrx), +15.0 ps (tlsrx_fast), +18.4 ps (tlsrx_s8)
     - 0
     - +10.0 ps, +10.0 ps, +9.2 ps
     - none
     - 0
     - 48.06%, 47.93%
   * - 39 derivative, normal setup repair effort (trial)
     - 4c692c5 with one setting changed
     - routed; sign-off slack and electrical only
     - +29.4 ps (tlsrx_s8)
     - 0
     - +11.2 ps
     - 
     - 
     - 
   * - 40 release 1.6 port mends and layout trials
     - 4e8a936 (failing), d448d7e (passing); layouts of 11e71cf, 295a6ea and 1653400
     - bench; routed layouts of the working tree
     - -10.7 ps (count sum before the prefix adder), +14.8 ps (tlsrx_fast, memories ahead, 182 ps clock slew), +9.6 ps (tlsrx_fast, gates on leaf nets), +7.3 ps (tlsrx_s8)
     - -325.9 ps, then 0
     - 
     - none
     - 
     - 
   * - 41 release 1.6 sign-off, clean clone
     - 1653400
     - sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with ``--record``, own checks
     - +69.4 ps (tlsrx), +19.4 ps (tlsrx_fast), +17.3 ps (tlsrx_s8)
     - 0
     - +7.3 ps, +7.3 ps, +10.8 ps
     - none
     - 0
     - 48.29%, 48.06%
   * - 42 release 1.7 chain mends and layouts
     - bfc7c6d (failing), f6476db (passing); layouts of abd930d
     - bench; routed layouts in the working build and in a clean clone, the same DEFs
     - +4.1 ps (tlsrx_fast), +5.0 ps (tlsrx_s8), sign-off timing alone
     - 0
     - +11.1 ps, +9.1 ps
     - none
     - 
     - 48.43%, 48.15%
   * - 43 release 1.7 sign-off, clean clone
     - c8a449c
     - sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with ``--record``, own checks
     - +54.1 ps (tlsrx), +4.1 ps (tlsrx_fast), +5.0 ps (tlsrx_s8)
     - 0
     - +11.1 ps, +11.1 ps, +9.1 ps
     - none
     - 0
     - 48.43%, 48.15%
   * - 44 release 1.8 port paths, scratch layouts
     - 537dadb, 3f87ef4
     - RTL of the ports' short paths, laid out in a scratch build in five steps; timing models compared at SS, TT and FF
     - +11.9 ps (tlsrx_fast), +28.0 ps (tlsrx_s8), the layout's own
     - 
     - 
     - none
     - 
     - 
   * - 44 release 1.8 sign-off, clean clone
     - 3f87ef4
     - both layouts from an empty folder, sign-off of ``tlsrx``, ``tlsrx_fast`` and ``tlsrx_s8`` with ``--record``, own checks
     - +63.6 ps (tlsrx), +13.6 ps (tlsrx_fast), +38.4 ps (tlsrx_s8)
     - 0
     - +7.6 ps, +7.6 ps, +6.1 ps
     - none
     - 0
     - 48.32%, 48.04%
   * - 45 rewrite of another flow during a check
     - 2f337cf
     - bench, coverage and mutants of ``tlsrx`` and ``tlsrx_s8``; bench on a copy with the fault, which fails
     - 
     - 
     - 
     - 
     - 
     - 
