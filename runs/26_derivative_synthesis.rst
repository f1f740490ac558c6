Derivative's synthesis at 943 ps
================================

The sources of commit 5bcd5bc were synthesized with ``TLSRX_SLOTS=8`` and
``TLSRX_TOP=tlsrx_s8`` by the slice's synthesis script at high effort, with 8
threads. The trial took the mission grade's functional constraints
(``constraints/tlsrx_func.sdc``). The build of commit 7c19aba takes the
derivative's own (``constraints/tlsrx_s8_func.sdc``), which add the memories'
check margins (specification, Memory margins). Neither relaxes the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial, mission constraints
     - Build, derivative's constraints
     - Slice at 893 ps (run 18)
   * - Cells
     - 64,104
     - 64,087
     - 51,365
   * - Registers
     - 11,587
     - 11,587
     - 9,883
   * - Area of cells and memories
     - 22,810.9 um2
     - 22,814.4 um2
     - 18,499.9 um2
   * - Estimated worst slack
     - -39.6 ps
     - -65.5 ps
     - +2.0 ps

The count lies 3.4% over the planned size of about 62,000, since each slot
beyond the fourth costs about 3,185 cells rather than 2,650. The
specification's size is corrected to about 64,000, and the limit of 124,000
cells holds. Nothing was padded or cut.

The four worst estimated paths of each build:

.. list-table::
   :header-rows: 1

   * - Build
     - Path
     - Slack
   * - Trial
     - ``u_front_end/request_word[29]`` to ``u_candidate_tracker/apply_ahead[2]``
     - -39.6 ps
   * - Trial
     - ``u_candidate_tracker/apply_track`` to ``u_candidate_tracker/live[247]``
     - -39.1 ps
   * - Trial
     - ``u_candidate_tracker/apply_track`` to ``u_candidate_tracker/live[282]``
     - -39.0 ps
   * - Trial
     - ``u_candidate_tracker/s3_scan`` to ``u_candidate_tracker/live[315]``
     - -38.9 ps
   * - Build
     - ``u_candidate_tracker/live[488]`` to ``u_tag_checker/quotient[31]``
     - -65.5 ps
   * - Build
     - ``u_candidate_tracker/apply_write`` to ``u_candidate_tracker/apply_ahead[16]``
     - -61.5 ps
   * - Build
     - ``u_candidate_tracker/base_retired`` to ``u_candidate_tracker/s3_gap[31]``
     - -61.3 ps
   * - Build
     - ``u_aes_engine/wide`` to ``u_aes_engine/round_key[3][3]``
     - -58.0 ps

Every path that binds is in the slot loop or reads a slot's registers, where
the selects of eight slots of 80 bits load single inverters with 14 to 50
pins. Once the clock is out of reach, synthesis builds the rest of the netlist
for the period that it reaches, so the AES round key, which met 893 ps in the
slice, shows -58.0 ps too. The two builds differ by 26 ps in the estimate,
which is the spread that a change of the constraints' text gives to the same
RTL. The layout closes the difference (run 28).

The same script without the defines gives the slice's netlist of release 1.3
byte for byte (sha256 5c462c68...).
