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

Power change review
-------------------

The clock-gating plan of release 1.1 (specification, Power) was reviewed
against the requirements before the RTL was changed. Release 1.0's own layout
(run 09) gave the timing figures. Cases worked without a fault: a firmware key
write while a check reads the key store, each reset alone and both together
with the memory sweep after them, the gate latch at power-up, a flow change on
consecutive beats, two flows alternating beat by beat, scan shift and capture
through the gates, and hold at FF on the enable paths.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P-01
     - A firmware context write to the live flow while ingress is idle: the
       live registers change through the applied request with no beat at S3,
       so an enable of "a flow entering S2 or a beat at S3" leaves them stale
       and a read-back returns the old word
     - High
     - The live registers' enable included a request applied; after P-08 they
       are on the free clock
     - ``protocol``, ``tracker``, ``resumes`` (each failed without the term);
       equivalence of the tracker with release 1.0
     - Pass
   * - P-02
     - A firmware read of a key: the held word loads at the bridge's start and
       again at its finish with the read data, so a start-only enable returns
       the firmware's own data words
     - High
     - The held word has its own gate, enabled at start or finish
     - ``review``; equivalence of the configuration registers with release 1.0
     - Pass
   * - P-03
     - Two events queued and drained one at a time: entries 0 to 2 shift on
       every pop, so a push-only enable shows the first event twice
     - High
     - Entries 0 to 2 are enabled by a push into them or a pop
     - ``events``; equivalence of the event queue with release 1.0
     - Pass
   * - P-04
     - Nothing showed that each enable is the old load condition; P-01 to
       P-03 are such faults
     - Medium
     - Each changed unit was checked for equivalence with its release 1.0 RTL
       (clock gates taken as enables); the check was seen to fail on P-01
     - Unit equivalence, one run outside make
     - Pass for every unit alone; the header search and tracker together and
       the whole design did not finish, so the header search's S3 length and
       type, now loaded only with a beat, rest on the bench
   * - P-05
     - A memory gate in front of the channel buffer adds about 45 ps, taking
       insertion to about 335 ps and skew to about 80 ps
     - Medium
     - The gate, ``ICGx4_ASAP7_75t_SL``, stands at the channel's mouth in
       place of the two channel buffers and drives the channel and the pin.
       With the buffers kept, a trial layout clocked the memories at up to
       364 ps; fed from one level higher, the long feed broke the 100 ps
       clock slew limit
     - Own clock-tree check
     - Pass: 305.2 ps insertion, 27.1 ps skew, memories 279.6 to 300.0 ps (own check, run 12 build)
   * - P-06
     - Paths from the candidate memories into the tag checker had 30.5 ps at
       SS, and lose the gate's delay
     - Medium
     - As P-05; the paths are repaired with the rest
     - Sign-off setup at SS
     - Pass: setup +8.6 ps at SS (run 12); the worst path is the slot loop
   * - P-07
     - The plan said a later memory clock adds hold at the memory inputs; it
       takes hold away (23.0 ps at FF in release 1.0)
     - Medium
     - Text corrected; hold is repaired at both corners with the flow's margins
     - Sign-off hold at FF
     - Pass: hold +11.7 ps at FF (run 12)
   * - P-08
     - Slot-loop paths from the apply registers to the live registers had
       6.7 ps, with 21 ps of common-path credit that two separate gates reduce
     - Medium
     - The live and retired registers stay on the free clock. Behind a gate,
       a trial layout clocked them 68 ps before the apply registers, and the
       loop missed by 18.5 ps at SS
     - Sign-off setup at SS
     - Pass: +8.6 ps at SS on the slot loop (run 12)
   * - P-09
     - The enable budgets were wrong: gated branches are 100 to 145 ps, the
       gate's setup 55 to 65 ps, ``out_ready`` leaves about 200 ps and the
       memory enable the least
     - Medium
     - Budgets restated from release 1.0's figures; the memory gate sits at the
       end of the channel, which gives its enable the channel's delay
     - Sign-off setup at SS on the gates' enable pins
     - Pass: the worst enable path, ``evt_ready`` to an event queue gate, has +11.4 ps of setup at SS (run 12)
   * - P-10
     - Banks enabled in nearly every workload cycle save no power there
     - Medium
     - They stay gated for idle traffic; the power goal is judged on the
       workload run
     - Sign-off power goal
     - Pass: 34.6 mW (run 12)
   * - P-11
     - An enable held at 1 changes no function, and nothing sees it
     - Medium
     - A memory's gate held open is caught by the own memory clock check
       (``make gate-checks``); register gates held open are left to sign-off's
       mutant proofs
     - Own memory clock check, seen to fail on a gate held open
     - Pass for the memories; register gates open
   * - P-11a
     - Sign-off's design check refuses a bench file that binds into the
       design, so the memory clock check cannot run inside the bench runs
     - Medium
     - The check runs as an own check with the same bench runs
     - ``make gate-checks``
     - Pass
   * - P-12
     - The 100 ps clock slew limit was not stated, and a gate of drive 1 with
       ten loads and no subtree gives 167 ps at SS
     - Low
     - Limit stated under Clock tree and scan; the own clock-slew check
       measures every tree pin
     - Own clock-slew check, both modes, three corners
     - Pass: 82.7 ps at most (run 12 build)
   * - P-13
     - The request word loads on a firmware command only, and the AXI
       address and data hold during ``rst_cfg_n``
     - Low
     - Enables written as such
     - Unit equivalence
     - Pass
   * - P-14
     - Chains stitched by location join flip-flops of different gated
       branches, whose hold loses common-path credit
     - Medium (raised: a trial layout stitched by location needed 6,245 hold
       buffers, most on scan inputs)
     - Within a region, the flip-flops behind one gate follow each other in
       the chain; the same trial then needed 1,492
     - Sign-off hold in both modes; cell counts in the run record
     - Pass: 1,590 hold cells, hold +11.7 ps at FF in both modes (run 12)
   * - P-15
     - The egress head's data select on ``store_read`` keeps ``out_ready`` on
       the data path
     - Low
     - None needed; the select is unchanged from release 1.0
     - Sign-off setup at SS
     - Pass: setup at SS (run 12)

Spare cell and ECO review
-------------------------

The spare cell and ECO plan of release 1.2 (specification, Spare cells and
ECOs) and the new ``CMD_STATUS`` bit (interface, Registers) were reviewed
against the requirements before any RTL or flow change. Release 1.1's layout
(run 12) gave the figures. Cases worked without a fault: the state that the
returned context word shows against the state that decided a refusal, on the
live and the fetched path, every other command target, a partial write and a
write to ``CMD`` while busy, a command cut off by ``rst_core_n``,
``rst_cfg_n`` in mid-command, the first access after each reset, a spare
flip-flop's hold and scan shift, the ECO register's synchronous reset, the
grid and instance counts, the utilization (48.40% estimated) and the spare
flip-flops' clock power (about 0.05 mW).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R-01
     - A reach of 24 um from every placed cell to a spare of each type fails
       on release 1.1's layout: 935 cells in the pin channels lie up to 108 um
       from the nearest grid point, and 210 cells between the last row of
       points and the macro wall up to 28.3 um
     - High
     - The bound is 30 um, for the cluster's own extent and the strip under
       the wall; cells in the pin channels are not counted, and a patch
       there takes the clusters below the channel's mouth
     - The spares stage measures every placed cell and fails over 30 um
       (run 14: 28.4 um, 231 channel cells left out)
     - Pass
   * - R-02
     - The patch budget used the wire alone: an x1 gate driving a 48 um net
       at SS takes about 69 ps, so a stage costs about 80 ps, and two stages
       after the gate that drives ``axi_rdata[2]/D`` (153.9 ps of setup
       slack) would miss
     - Medium
     - The specification gives the stage cost from the library; AO21 joins
       the cluster, so a new term costs the path it joins one gate, and each
       patch endpoint must keep the ECO's margins
     - Sign-off timing of the ECO'd layout at SS and FF in both modes (run
       15: ``axi_rdata[2]/D`` +144.4 ps at SS, +65.5 ps hold at FF); a
       first patch that took gates 80 um away failed the slew limit
     - Pass
   * - R-03
     - Only one grid point lies within the ``clk_cfg`` registers' area, so the
       die would hold one ``clk_cfg`` spare flip-flop and this ECO would use
       it; the Floorplan section placed the configuration registers at the
       east end, but they sit under the key macros
     - Medium
     - Clusters within one pitch of the ``clk_cfg`` area get a second
       flip-flop, 8 in all, and the stage fails with fewer; the Floorplan
       text is corrected
     - The spares stage's count (run 14: 8 on ``clk_cfg``, 16.7 ps of
       ``clk_cfg`` skew)
     - Pass
   * - R-04
     - Every net that the ECO touches is routed again below M5, but 6,696
       signal nets reach M6 or M7, among them the ``rst_cfg_n`` trunk and the
       AXI address nets out of the north input buffers; rerouting one of
       them changes a layer that the ECO keeps
     - Medium
     - A signal is taken from its own net, from a net behind buffers or
       inverter pairs of it, or from a net found by its function, whose
       wires stay on M1 to M5, and the ECO routes on M2 to M5. Within M1 to
       M4, 12 of this patch's 31 signals had no such net
     - The ECO stage's tap choice, and sign-off's frozen check of V5, M6,
       V6 and M7 (run 15), which failed on a first ECO routed in the
       base's database
     - Pass
   * - R-05
     - A context write can store ``CHECK`` for a flow that no check holds; a
       resume then answers SLVERR, and the first wording ("not in SEARCH")
       gave bit 2 as 1 while the planned RTL gives 0
     - Low
     - The interface defines bit 2 by the state that a context read returns:
       1 for ``OFF`` and ``TRACK``, 0 for ``SEARCH`` and ``CHECK``
     - ``resumes`` writes ``CHECK`` to flow 95 and resumes it (CMD_STATUS
       2)
     - Pass
   * - R-06
     - One cluster cannot hold this patch: the register's logic takes the
       cluster's only NAND3 and both inverters, so the read path takes gates
       from a cluster 24 um away
     - Low
     - The patch takes each gate from the nearest free spare of its type,
       over several clusters, and is timed on the routed layout
     - Sign-off timing of the ECO'd layout (run 15): the patch takes four
       clusters
     - Pass

Speed grade review
------------------

The RTL change of release 1.3 (specification, Speed grades, Slot loop and
Other short paths) was reviewed against release 1.2's function and the targets
at 893 ps, before its layout. The revision that synthesis meets at 893 ps (53,783
cells) ran all twelve bench runs in Verilator beside release 1.2's RTL, with
every port compared in every cycle, and passed them with no difference. It also
passed the unit benches. The event queue ran beside release 1.2's queue for
24,000 cycles at each of three seeds. Port paths, the clock crossings, hold and
the spares' reach were read from a trial layout at 893 ps of an earlier revision
of the change (55,997 cells), and from release 1.2's RTL laid out at 893 ps.
Cases worked without a fault:

* A short record whose next header lies in the flow's next beat, with all four
  slots live. ``live_search`` and the boundary are in the live registers at the
  next edge (by hand, and in the pipeline bench's short-record run).
* A loss in mid-chain, in ``TRACK`` and in ``SEARCH``. No request meets a loss
  beat, so the loss terms may start from the live registers (by hand, and the
  recovery runs beside release 1.2).
* Two flows alternating beat by beat. ``s2_live`` equals the old flow compare
  in every case, bubbles included (by hand, and the protocol and review runs
  beside release 1.2).
* The event port with ``evt_ready`` toggling in each cycle at a full queue, and
  a push beside a pop at each level (by simulation, about 4,300 pops at a full
  queue for each seed).
* Port budgets at SS on the trial layout, with ``evt_ready`` to the queue's head
  +27.3 ps, ``out_ready`` to the egress buffer's gates +48.5 ps, ``in_valid``
  to ``in_ready_q`` +58.6 ps, AXI4-Lite inputs +140.5 ps, resets +71.8 ps,
  outputs +43.2 ps or more.
* ``clk_cfg`` at 1,786 ps on the trial layout, with ``clk_core`` to ``clk_cfg``
  +71.8 ps, ``clk_cfg`` to ``clk_core`` +128.4 ps, the divider's gate enable
  +389.7 ps. The divider and the bridge do not change.
* Hold at FF, +12.1 ps at worst on the trial layout, the new registers
  included.
* The pass-through stays at 6 cycles and the throughput at 1.0 beat a cycle
  (``workload``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S-01
     - The outline stays release 1.1's, but the trial layout at 893 ps holds
       9,357 um2 of cells and 160 um2 of taps beside 11,236 um2 of macros,
       which is 49.26% of the 42,130 um2 core and over the band's 48.5%.
       Release 1.2's RTL laid out at 893 ps already reached 48.62%, because
       repair at the faster clock adds buffers, and the change adds about 3%
       of cell area on top
     - High
     - Derive the outline again from a trial pass of release 1.3 at 893 ps
       (about 43,200 um2 of core at 48%, a die near 46,900 um2 at 1.6:1, within
       47,700 um2), and lay the spare grid over the new core
     - The own utilization check on the final layout, and the floorplan check
       of CI
     - Fixed without a new outline, since the die is to stay at 45,746 um2:
       the RTL was trimmed by 273.7 um2 and setup repair no longer rebuilds
       logic, so run 20 fills 48.38% of the same core
   * - S-02
     - The spares stage measures the reach on its own database only. On the
       trial layout's final database the hold buffer ``hold10580``, which
       repair placed later, lies 30.02 um from the nearest ``OAI22x1``, while
       the stage reported 28.27 um as its worst. Cells of the clock tree and of
       timing and hold repair are never measured, and the detailed placer
       moves the spares after the measurement
     - Low
     - Measure the reach and the clusters without logic again on the final
       database, with every standard cell and each spare where it lies, and
       fail the build over 30 um
     - That measurement on the next layout, seen to fail once on a database
       with one cluster removed
     - Fixed: ``make check-spare-reach`` on the final layout (worst 29.11 um,
       XOR2x1, on run 20; fails at 31.54 um with a cluster removed). The stage
       now holds itself to 28 um and centres each cluster on its point
   * - S-03
     - The thermometer ranks stop at 4 and ``rank_is`` takes only ranks below
       4. With ``SLOTS`` set to 5 or more, which the Units section allows, a
       fifth unclaimed candidate never takes a fifth free slot and is dropped
       while a slot is free. At 4 slots the function is release 1.2's
     - Low
     - Size the codes and ``rank_is`` by ``SLOTS``, or stop elaboration when
       ``SLOTS`` is not 4 and say so in the Slot loop section
     - The pipeline bench elaborated with ``SLOTS`` 8, or the elaboration
       check seen to fail at 5
     - Fixed: the codes, ``rank_is`` and the ranks are sized by ``SLOTS``;
       the netlist at 4 slots is unchanged (51,365 cells)
   * - S-04
     - Timing of the enables says that ``out_ready`` reaches the egress
       buffer's gates with about 200 ps to spare. At 893 ps the trial layout
       leaves 48.5 ps, and release 1.2's RTL laid out at 893 ps left 7.9 ps to
       those gates and 3.4 ps from ``out_ready`` through the credit count to
       ``in_ready_q``, a path across the die that the text does not name
     - Low
     - Give the figures at 893 ps and name the path to ``in_ready_q``. If it
       misses, form the credit compare for each outcome of ``accept`` and
       ``egress_take`` before them, as the event queue does for ``evt_ready``
     - Sign-off's port budgets at the faster grade
     - Fixed: the text gives run 23's figures at SS, 893 ps (``out_ready`` to
       the gates +84.3 ps, ``in_valid`` to ``in_ready_q`` +65.7 ps), and no
       change of the credit compare was needed
   * - S-05
     - Other short paths gives the synthesis estimate of an earlier revision
       (55,997 cells, 18,893 um2, +3.1%). The reviewed revision gives 53,783
       cells and 18,774 um2 at high effort, and at the tool's default effort
       misses 893 ps by 39 ps on ``live`` to ``apply_rec_seq`` (a resume's
       anchor compare, the picked count and the 8-bit sum whose carry selects
       56 bits)
     - Low
     - Give the figures of the revision that is committed and state that its
       estimate rests on high effort
     - The synthesis stage's estimate in CI
     - Fixed: the Slot loop and Other short paths sections give the committed
       revision's figures (51,365 cells, 18,499.9 um2, met with 2 ps at high
       effort)

Derivative review
-----------------

The plan of the eight-slot derivative (specification, Eight-slot derivative)
was reviewed against the requirements before its layout, with the trial
synthesis of run 26 and the slice's runs as the only figures. Cases worked
without a fault:

* The outline. 8,766.1 um2 of synthesized cells grown by 1.259 give
  11,038.6 um2, and with 14,044.8 um2 of macros 48% asks for 52,257 um2. The
  core of 667 rows and 5,370 sites is 52,222.5 um2 (48.03%), and the die of
  299.92 x 187.45 um is 56,220 um2 at 1.6000:1.
* The macro wall. 10 x 16.72 + 5 x 15 = 242.2 um leaves 47.78 um at the east
  end, and a wall top at 184.320 um leaves a band of 96.0 um.
* The candidate memory's field table. The macro boundaries at bits 128, 256,
  384 and 512 fall inside slots 1, 3, 4 and 6, and every row's width holds.
* The setup margin, 50 x 1.67 = 84 ps at SS, so 35 ps over the typical view.
* Grid track shares, with the slice's straps and pitches, 11.4% of M6 and
  20.1% of M7, and the static IR drop, which grows to about 0.46% by the
  strap currents and lengths, against 3%.
* Pin counts against the edges. No edge uses more than 9% of its tracks.
* Port budgets. The north edge lies 87.13 um above the band (87.11 um in the
  slice), and ``out_ready`` to ``in_ready_q`` gains about 18 ps of wire against
  about 53 ps in hand at 943 ps.
* Scan, 16 chains of 728 flip-flops or so, 7.3 us a load at 100 MHz, and the
  spares' reach, with 4 rows and 12 columns of grid points within 26 um of
  every cell.
* Power, about 43 mW against the goal of 50 mW.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D-01
     - A 22-byte record whose next header lies at byte 6 of the flow's next
       beat, with all eight slots live. The slot loop's paths from
       ``request_word`` to ``apply_ahead`` and from ``apply_track`` or
       ``s3_scan`` to ``live`` must settle in 943 ps, and run 26 estimates
       them 40 ps short. In the slice the layout gained only 7 to 17 ps over
       the estimate, and the derivative spreads the front end and tracker
       under six columns, about 48 um (29 ps at SS) more of select wire
     - High
     - Close the loop in the layout without changing the slice's RTL: setup
       repair of high effort that rebuilds cones from their own leaves and
       goes on past paths out of reach (specification, Size and timing)
     - Sign-off setup at SS on the derivative; the bench's ``slots`` run at
       eight slots with a short record at every slot
     - Fixed: +20.1 ps at global route (run 28) and +24.4 ps of setup at SS in sign-off (run 30), with ``slots`` passing at eight slots
   * - D-02
     - Memory-launched paths at SS. The margins scale the memories' checks
       but leave their clock-to-output at the 10% derate, 239.8 ps, where the
       kit's delay ratio gives 305.2 ps. Every memory-launched path is thus
       timed up to 65 ps optimistic, and the candidate memory to tag checker
       path of release 1.0 would have missed by 34.9 ps
     - High
     - From release 1.5 the constraints of every configuration scale the
       macros' clock-to-output, setup and hold to the corner by derates
       (specification, Memory timing), and the design closes under them
       (Memory timing review)
     - Sign-off setup and hold at SS and FF of all three configurations;
       the memory paths by class (``make memory-paths``)
     - Closed in release 1.5 (runs 33 to 36): clock-to-output 336.5 ps at SS
   * - D-03
     - Candidate memory 4 to the context memory's write data at SS. In the
       slice's wall order candidate macro 4's channel lies 96.9 um from the
       context macros' pins, 48.4 um further than in the slice, which with the
       35 ps setup margin leaves about -10 ps
     - Medium
     - Put the context macros in the fourth column, between candidate macros
       2 and 3, so that every candidate channel lies one channel from them
     - Runs 27 and 28; the floorplan check's macro order
     - Fixed: -94.1 ps at placement in the slice's order (run 27), +33.0 ps
       in the new order (run 28); the worst memory-launched path keeps +24.4 ps at SS in sign-off (run 30)
   * - D-04
     - The outline rests on the slice's growth from synthesis to routing
       (1.259). The band allows 1.228 to 1.287 only, and the derivative misses
       its clock in synthesis and adds hold margins at 1,390 memory inputs,
       either of which adds cells
     - Medium
     - Keep the outline and measure the final utilization, since the die
       limit leaves room to grow the core once if it is missed
     - The own utilization check on the final layout
     - Fixed: 48.40% on the final layout (run 30), in the band with the kept outline
   * - D-05
     - Payload of repeated ``17 03 03`` after a loss fills all eight slots in
       two beats. No bench or model run reaches slots 4 to 7, writes back the
       slots that straddle macros, loses a segment inside the chains or frees
       and reuses slots 6 and 7
     - Medium
     - Size the model by ``SLOTS`` and add derivative runs with that payload,
       a loss in mid-chain, slots 7 and 8 taken, chained and freed, and each
       straddling slot written back and read again
     - The derivative's bench runs ``slots`` and ``held`` from ``tests/cases/s8``, in the bench, coverage and mutants of ``signoff/tlsrx_s8.toml``
     - Fixed: every run passes at eight slots (run 30)
   * - D-06
     - The farthest flip-flop lies 47.7 um further from the south-west pin
       and the hash subkey macro's channel 66.8 um further, which at 0.33 to
       0.59 ps/um puts the insertion delay at 339 to 357 ps against 350 ps
     - Medium
     - The slice's tree, with the trunk on M5 and M6 under its rule, measured
       against 350 ps at every corner
     - The own clock-tree check on the final layout
     - Fixed: 324.4 ps and a skew of 29.5 ps, memories 307.3 to 320.2 ps (run 30); 341.4 ps on run 28's layout
   * - D-07
     - A 50 ps hold that scales like a register's hold is about 93 ps at SS,
       23 ps more than the margin allows
     - Low
     - Keep 20 ps, which FF needs, and show that every memory input keeps
       23 ps of hold at SS
     - The own timing of the final layout at SS, memory inputs
     - Fixed: hold at SS is +28.9 ps at worst over every endpoint, memory inputs included (run 30), over the 23 ps
   * - D-08
     - The size and timing figures rest on run 26, which had no record
     - Low
     - Record runs 26 onwards
     - runs/
     - Fixed: runs 26 to 32

Memory timing review
--------------------

The change of release 1.5 (specification, Memory timing, and the commit
register under Pipeline) was reviewed against the requirements, the memory
timing section and a description of the planned change alone, with release
1.4's layouts under the new memory timing (run 33) as the only figures. Cases
worked without a fault:

* A firmware register write to the key store while a write-back is pending.
  The key store shares no memory, port or select with the front end's
  memories, so neither can delay or corrupt the other.
* The credit and ``in_ready``. The commit register takes the port only in
  the cycles that the apply's write-back took, or in cycles that no sweep,
  read, drain or fetch takes, so the schedule of every other access and the
  buffer count are unchanged.
* Request timing at the ports. ``fw_done``, the tag checker's result
  hand-shake and ``rewrite_valid`` keep their cycles, and a firmware read
  after a write to the same flow returns the commit's word.
* A write-back that waits without bound behind reads and drains. Every reader
  of the flow's word (the merge at S1 and a request's fetch) bypasses it, and
  reset drops it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M-01
     - A run's first beat of the applied flow at S0 in the cycle after the
       apply, two cycles after it, and after a flow in between (F, G, F).
       The memory holds the old word until the commit is written, so S1 must
       take the commit's word. Dropping the commit when S1 takes it leaves
       F, G, F with the old word once G's run has pushed F's newer word out
     - High
     - The merge at S1 takes, in order, the live registers, the buffer, the
       commit register and the memory; the commit is dropped only when its
       flow is pushed into the buffer, so the buffer's newer word can never
       be overwritten by it
     - The pipeline unit bench's commit cases and its newest-word check at
       every merge; the formal proof's ordering and bypass properties; the
       port comparison with release 1.4 at 4 and 8 slots
     - Fixed: the unit bench fails a copy that drops the commit at S1 and
       passes the design; 24 of 24 runs equal to release 1.4 at every output
       port in every cycle
   * - M-02
     - The next request fetches the commit's flow while the commit is
       pending. The fetch reads the memory's older word
     - High
     - Whether the commit holds the request's flow is registered in every
       cycle, so also at a fetch repeated after an abandoned apply, and the
       apply then takes the commit's word, for the update and for firmware's
       read data
     - The pipeline unit bench's fetch case with a read back; the formal
       proof's fetch bypass property
     - Fixed: both pass (the proof by induction; the PDR engine does not
       decide these properties within 600 s)
   * - M-03
     - A loss beat of the flow, and a reset, taken with the commit register
       full. A loss that wrote the memory directly would be undone by the
       later commit write, and a commit write after the reset sweep would
       bring back a word of before the reset
     - Medium
     - No loss path writes the memories: a loss acts on the merged or live
       word. Reset clears the commit's valid bit, and no commit writes while
       the sweep runs
     - The pipeline unit bench's loss and reset cases; the proof's sweep
       property; the four-state reset check on both netlists
     - Fixed: all pass
   * - M-04
     - Setup at SS at 893 ps from the candidate memories to the context
       memories' write data: -104.8 ps on release 1.4's layout. The commit
       register keeps a select on the memories' read data (its bypass at the
       fetch), which costs about one gate
     - High
     - The write-back ends at the commit register, beside the compare; the
       select stays, since its control is a register; the memories are
       clocked one tree level ahead of the registers beside them
     - Sign-off setup at SS of ``tlsrx_fast``; the memory paths by class
     - Fixed: the path ends at the commit register and keeps +11.4 ps at
       893 ps at SS (run 35); sign-off setup at SS +15.0 ps at 893 ps
       (run 36)
   * - M-05
     - Other memory-launched paths, which the same select and clock-to-output
       reach: the resume's compare into the tag checker's cancel (-39.1 ps at
       893 ps in run 33) and into the tracker's apply registers (-7.4 ps in
       the derivative)
     - High
     - As M-04; both paths keep their cycle
     - Sign-off setup at SS of all three configurations
     - Fixed: every memory-to-register path meets at SS (run 35); sign-off
       setup +65.0 ps and +15.0 ps for the slice's grades and +18.4 ps for
       the derivative (run 36)
   * - M-06
     - The derivative's wall: candidate memories 0 and 4 stand about 129 um
       apart, and a memory-to-memory path in one cycle keeps about 461 ps for
       logic and wire at 943 ps, where release 1.4's needed about 523 ps
     - High
     - No memory-to-memory path remains in one cycle: the read ends at the
       commit register and the write starts from it
     - The memory paths by class on the derivative's layout
     - Fixed: no memory-to-memory path at SS or FF (run 35)
   * - M-07
     - Hold at FF at every memory write-data input with the new hold of
       54 ps. Clocking the memories earlier adds hold margin at their inputs
       but takes it from memory-launched hold paths, and the layout's
       sessions judge hold at SS with the FF figure
     - Medium
     - Hold repair at FF buffers the memory inputs where the tree gives no
       room; sign-off judges hold at SS with the SS figure
     - Sign-off hold at FF and SS; the memory paths by class
     - Fixed: hold at the memory inputs keeps +12.3 ps at FF and +72.6 ps
       at SS in the slice (run 35); sign-off hold +10.0 ps at FF and
       +27.8 ps at SS in the slice, +9.2 ps at FF and +34.1 ps at SS in the derivative (run 36)
   * - M-08
     - A gate fed one tree level earlier moves by a whole level, about 30 to
       45 ps at SS. Paths into the memories lose it, and so do the memory
       clock gates' enable checks
     - Medium
     - Measure the shift and the margins of the paths into the memories and
       of the gates' enable checks
     - The own clock-tree check (memory arrivals); sign-off setup including
       clock gating checks
     - Fixed: the slice's memories arrive at 282.3 to 292.4 ps against
       registers up to 322.2 ps, and its paths into the memories keep
       +53.7 ps at 893 ps; in the derivative, where the four key-store gates
       together broke the 100 ps clock transition, only the front end's
       memories are moved (294.5 to 328.1 ps against 338.7 ps); sign-off's
       slack, including the gating checks, passes (run 36)
   * - M-09
     - Scan: the commit register's 458 (slice) or 778 (derivative) flip-flops
       join the chains, and the memories are written during shift as before
     - Low
     - The flip-flops are swapped and stitched like every other; the
       memories hold nothing across a test, since the reset sweep clears
       them
     - The own scan flush on the final netlists; the floorplan check's chain
       balance
     - Fixed: 16 chains of 651 to 652 (slice) and 778 to 779 (derivative)
       flip-flops, flushed on the final netlists (run 36)
