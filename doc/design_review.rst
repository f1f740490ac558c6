Design review
=============

The plan was reviewed against the requirements by reviewers with no part in
it, who worked concrete cases through it. Each row gives the failing case, its
severity, the fix in the plan and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument. A row whose cover does not
exist or does not pass yet is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Both resets low hold the divider, so no ``clk_cfg`` edge samples
       ``rst_cfg_n`` and the AXI outputs keep their power-up values
     - High
     - The divider's enable register is held at 1 during a joint reset, so
       ``clk_cfg`` runs at the ``clk_core`` rate
     - ``resets``; four-state reset check
   * - DR-02
     - ``rst_core_n`` alone low while firmware programs a key:
       ``axi_awready`` stays high and the command is lost
     - High
     - AXI request ready outputs low while the ``clk_core`` domain is in reset
       or sweeping; a command cut off ends with SLVERR
     - ``resets``
   * - DR-03
     - One flow alone never changes, so a tag check result written to memory
       is never read and the next write-back overwrites it
     - High
     - The front end is the only writer of the context memory and applies
       results and firmware writes to the live registers of a flow in flight
     - ``recovery13`` (single-flow loss), ``protocol``, pipeline model
   * - DR-04
     - A header split across a segment end loses its length's high byte in
       ``TRACK``, and every later boundary of the flow is wrong
     - High
     - The context keeps a straddle state with the last byte, in ``TRACK``
       and ``SEARCH``, built over as many beats as needed
     - ``review`` (splits at each inner position, short last beats)
   * - DR-05
     - The AXI port on the internal ``clk_cfg`` had neither that clock nor its
       phase at the boundary
     - Medium
     - Output ``cfg_phase``, a ``clk_core`` register marking ``clk_cfg`` edges,
       with a 500 ps budget
     - ``resets`` (``cfg_phase`` against handshakes); constraints
   * - DR-06
     - 4 KB records and 46,000 lost bytes: a window from the least record
       count never holds the right sequence
     - High
     - Window of 8 around an estimate from the last tracked record length and
       the records counted since the loss; moved windows on retry
     - ``recovery13``, ``recovery12`` (records of 100 B to 16 KB)
   * - DR-07
     - In ``SEARCH`` the 32-bit field held carried bytes, so the last known
       boundary was lost
     - High
     - The next-header field keeps *N*; a 12-bit straddle state replaces raw
       bytes; every state's bit map is specified
     - Interface (Context and candidate words); pipeline model
   * - DR-08
     - One lost segment inside a 16 KB record started a search, and the flow
       resumed two records late
     - Medium
     - A loss that ends at or before *N* keeps ``TRACK``, sends the rest of
       the record undecrypted and resumes at *N*
     - ``review``, ``events``
   * - DR-09
     - The IV word held only the salt, so TLS 1.3 nonces were wrong
     - Low
     - The IV word holds the 96-bit IV (TLS 1.3) or the salt (TLS 1.2), with
       version and key size
     - ``recovery13`` with AES-128 and AES-256
   * - DR-10
     - A flat GF(2^128) multiplier exceeds the cell plan, and a deep Karatsuba
       misses the period
     - Medium
     - Karatsuba multiplier over two stages, two accumulators on alternate
       blocks multiplying by *H*\ :sup:`2`
     - First synthesis count by unit (run 01: 20,000 cells); routed timing of
       the multiplier at SS met (run 05)
   * - DR-11
     - A core sized from the synthesized area ends above 48% utilization
     - Medium
     - Utilization is defined on the final layout; the frozen outline comes
       from the first routed area
     - Own utilization check on the routed layout: 46.2% (run 05)
   * - DR-12
     - Ten columns with a 10-um channel each do not fit the core width
     - Medium
     - Mirrored pairs share one 15-um channel: 242 um of wall
     - Floorplan check; routed without overflow or markers (runs 04, 05).
       With 4 slots the wall has 8 columns and 4 channels

Second review
-------------

These cases were found by reading the plan. Each is settled in the interface
document and tested as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A flow under check stops sending mid-record. The checker never
       finishes, and every other flow waits with decryption off
     - High
     - A check is abandoned after 4,096 cycles without a beat of its flow once
       another flow was refused, and at once on a new loss or a context write;
       no retry is counted
     - ``timeout``
   * - R2-2
     - During a joint reset ``cfg_phase`` marks every ``clk_core`` cycle, so the
       chip's master runs at twice its rate
     - Medium
     - ``cfg_phase`` is held low while ``rst_cfg_n`` is low; ``clk_cfg`` still
       runs at full rate inside the block to take the reset
     - ``resets``
   * - R2-3
     - ``rst_core_n`` alone withdraws an ``axi_rvalid`` that was waiting for
       ``axi_rready``
     - High
     - The core reset and the sweep hold only the request ready outputs low;
       response valids stay until accepted; only ``rst_cfg_n`` clears them
     - ``resets``
   * - R2-4
     - A false chain inside a 16 KB record uses up the flow's retries, so the
       true boundary is never checked
     - High
     - Retries count per chain; an exhausted chain is held and reported, and
       the other slots go on searching and checking
     - ``recovery13`` (imitation chains), ``nomatch``
   * - R2-5
     - Firmware answers an exhaustion event 2 us later, after the stream has
       passed the position it names
     - Medium
     - The event gives the chain's anchor; the held chain keeps counting
       records; a resume command gives the sequence at the anchor and the
       block adds the count
     - ``nomatch``
   * - R2-6
     - Resumes without a tag check post events with the queue full, so an
       event is lost or ingress stalls
     - High
     - A pending bit per flow is set at each resume and posted when the queue
       has room; repeated resumes merge into one event
     - ``events``
