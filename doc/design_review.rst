Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and then corrected. Each row gives the failing
case, its severity, the fix in the plan, the bench run, own check or flow run
that covers it, and its result. Bench runs are named by their ``+test``
argument, and every one of the twelve passed in the bench check of run 09. A
row whose cover does not exist or does not pass yet is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-01
     - Both resets low hold the divider, so no ``clk_cfg`` edge samples
       ``rst_cfg_n`` and the AXI outputs keep their power-up values
     - High
     - The divider's enable register is held at 1 during a joint reset, so
       ``clk_cfg`` runs at the ``clk_core`` rate
     - ``resets``, ``review``; own four-state reset check
     - Pass (run 09, and own check on its build)
   * - DR-02
     - ``rst_core_n`` alone low while firmware programs a key:
       ``axi_awready`` stays high and the command is lost
     - High
     - AXI request ready outputs low while the ``clk_core`` domain is in reset
       or sweeping; a command cut off ends with SLVERR
     - ``resets``, ``review``
     - Pass (run 09)
   * - DR-03
     - One flow alone never changes, so a tag check result written to memory
       is never read and the next write-back overwrites it
     - High
     - The front end is the only writer of the context memory and applies
       results and firmware writes to the live registers of a flow in flight
     - ``recovery13`` (flow alone), ``review`` (writes to a flow in the
       pipeline), ``protocol``. The pipeline model runs outside sign-off
     - Pass (run 09). Model: no error (Protocol models)
   * - DR-04
     - A header split across a segment end loses its length's high byte in
       ``TRACK``, and every later boundary of the flow is wrong
     - High
     - The context keeps a straddle state with the last byte, in ``TRACK``
       and ``SEARCH``, built over as many beats as needed
     - ``review``, ``recovery13``, ``recovery12`` (splits at each inner
       position, short last beats)
     - Pass (run 09)
   * - DR-05
     - The AXI port on the internal ``clk_cfg`` had neither that clock nor its
       phase at the boundary
     - Medium
     - Output ``cfg_phase``, a ``clk_core`` register marking ``clk_cfg`` edges,
       with a 500 ps budget
     - Every bench run checks ``cfg_phase`` against the AXI4-Lite outputs.
       The 500 ps budget is in the constraints and is timed in sign-off
     - Pass (run 09)
   * - DR-06
     - 4 KB records and 46,000 lost bytes: a window from the least record
       count never holds the right sequence
     - High
     - Window of 8 around an estimate from the last tracked record length and
       the records counted since the loss; moved windows on retry
     - ``recovery13``, ``recovery12`` (records of 100 B to 16 KB, 46,000
       bytes lost over 4 KB records), ``nomatch``
     - Pass (run 09)
   * - DR-07
     - In ``SEARCH`` the 32-bit field held carried bytes, so the last known
       boundary was lost
     - High
     - The next-header field keeps *N*; a 12-bit straddle state replaces raw
       bytes; every state's bit map is specified
     - ``review`` (*N* kept after a loss past it). The bit map in the
       interface document (Context and candidate words) is a specification,
       not a test. The pipeline model runs outside sign-off
     - Pass (run 09). Model: no error (Protocol models)
   * - DR-08
     - One lost segment inside a 16 KB record started a search, and the flow
       resumed two records late
     - Medium
     - A loss that ends at or before *N* keeps ``TRACK``, sends the rest of
       the record undecrypted and resumes at *N*
     - ``review``, ``events``, ``shorts``
     - Pass (run 09)
   * - DR-09
     - The IV word held only the salt, so TLS 1.3 nonces were wrong
     - Low
     - The IV word holds the 96-bit IV (TLS 1.3) or the salt (TLS 1.2), with
       version and key size
     - ``recovery13`` with AES-128 and AES-256
     - Pass (run 09)
   * - DR-10
     - A flat GF(2^128) multiplier exceeds the cell plan, and a deep Karatsuba
       misses the period
     - Medium
     - Karatsuba multiplier over two stages, two accumulators on alternate
       blocks multiplying by *H*\ :sup:`2`
     - Cell count by unit after the first synthesis; routed setup at SS
     - 20,381 cells in the tag checker (run 01); every path met, worst
       +15.1 ps (run 09)
   * - DR-11
     - A core sized from the synthesized area ends above 48% utilization
     - Medium
     - Utilization is defined on the final layout; the frozen outline comes
       from the first routed area
     - Own utilization check on the final layout
     - 48.05% (own check, run 09)
   * - DR-12
     - Ten columns with a 10-um channel each do not fit the core width
     - Medium
     - Mirrored pairs share one 15-um channel: 242 um of wall
     - Own floorplan check on the placed design; global and detailed
       routing. With 4 slots the wall has 8 columns and 4 channels
       (193.76 um)
     - Pass (own check, run 09). No overflow after global routing, 0
       routing and DRC violations (run 09)

Second review
-------------

These cases were found by reading the plan. Each is settled in the interface
document and tested as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2-1
     - A flow under check stops sending mid-record. The checker never
       finishes, and every other flow waits with decryption off
     - High
     - A check is abandoned after 4,096 cycles without a beat of its flow once
       another flow was refused, and at once on a new loss or a context write;
       no retry is counted
     - ``timeout``
     - Pass (run 09)
   * - R2-2
     - During a joint reset ``cfg_phase`` marks every ``clk_core`` cycle, so the
       chip's master runs at twice its rate
     - Medium
     - ``cfg_phase`` is held low while ``rst_cfg_n`` is low; ``clk_cfg`` still
       runs at full rate inside the block to take the reset
     - ``resets``, ``review``
     - Pass (run 09)
   * - R2-3
     - ``rst_core_n`` alone withdraws an ``axi_rvalid`` that was waiting for
       ``axi_rready``
     - High
     - The core reset and the sweep hold only the request ready outputs low;
       response valids stay until accepted; only ``rst_cfg_n`` clears them
     - ``resets``
     - Pass (run 09)
   * - R2-4
     - A false chain inside a 16 KB record uses up the flow's retries, so the
       true boundary is never checked
     - High
     - Retries count per chain; an exhausted chain is held and reported, and
       the other slots go on searching and checking
     - ``recovery13`` (imitation chains), ``nomatch``
     - Pass (run 09)
   * - R2-5
     - Firmware answers an exhaustion event 2 us later, after the stream has
       passed the position it names
     - Medium
     - The event gives the chain's anchor; the held chain keeps counting
       records; a resume command gives the sequence at the anchor and the
       block adds the count
     - ``nomatch``, ``resumes``
     - Pass (run 09)
   * - R2-6
     - Resumes without a tag check post events with the queue full, so an
       event is lost or ingress stalls
     - High
     - A pending bit per flow is set at each resume and posted when the queue
       has room; repeated resumes merge into one event
     - ``events``
     - Pass (run 09)
