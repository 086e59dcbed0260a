Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading
the requirements and the plan alone and working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the
specification and the bench run (``+test=NAME``) or flow run that covers it.
Rows R1 to R10 come from the first review and S1 to S6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A chain extended on the last valid line of a frame is never closed,
       so its segment comes after the trailer, never, or joined to the next
       frame.
     - high
     - An end-of-frame token follows the last line's end-of-line token. The
       chain table closes every chain on it and the merge window empties
       before the trailer.
     - ``last_line`` (a chain to the last interior line, then 10,000 idle
       cycles, and two identical frames)
   * - R2
     - A registered ``m_axis_seg_tready`` (or ``ring_out_ready``) sends a
       descriptor twice or loses one.
     - high
     - The ready input drives the load enable of a two-entry output stage
       directly.
     - ``backpressure`` (one-cycle ready pulses and long holds on both
       outputs, exactly-once scoreboard, stability checks)
   * - R3
     - Ready outputs stay high for edges after a reset pin falls, and are
       unknown at power-up.
     - high
     - Revised by S4. Both domains enter reset at the second edge with the
       pin low, and their valid and ready outputs are gated by the
       synchronizer output from then on. The two edges before are
       specified.
     - ``main_reset``, ``ring_reset`` (monitor on every handshake from the
       third edge with the pin low), four-state reset simulation, and the
       gate-level runs from random and all-ones starts with the power-up
       order of the interface
   * - R4
     - A stale acknowledge after a ring reset is taken for a new commit, so
       the new set is never applied.
     - high
     - The main domain acknowledges on copying into its pending set, and
       the ring side leaves reset waiting for the acknowledge to fall.
     - ``ring_reset`` (commit, ring reset, commit again, commits with no
       video)
   * - R5
     - Two unmatched runs after a stall open in the same entry, or evict the
       same victim.
     - high
     - The open target is computed in the cycle of the open from the table
       state, and closes are finished before the run that causes them.
     - ``back_to_back_opens`` (table free and full)
   * - R6
     - New settings take effect while the previous frame is still in the
       back end.
     - medium
     - Each frame's settings travel with its start token and marker, so
       every unit switches when the frame reaches it.
     - ``settings`` (back-to-back frames under backpressure with changed
       thresholds and minimum length, tags checked)
   * - R7
     - A main reset leaves a partly sent frame without a trailer.
     - medium
     - An abort trailer is sent after every main reset, power-up included.
     - ``main_reset``
   * - R8
     - An accumulated pixel count wraps the 13-bit length field.
     - medium
     - The length is the L1 distance between the endpoints (at most 7,921).
       With the suppression of the specification a level ramp no longer
       gives one run per line, so the case survives as a full-width
       regression.
     - ``ramp``, ``full_width``, ``last_line`` (a leaning edge through a
       4,095-line frame, length 4,100); model self-test of the 7,921 bound
   * - R9
     - The chain-table loop budget left out about 350 ps.
     - medium
     - The loop is budgeted at about 1,000 ps with a two-level find-first,
       no grant into a clock-gate enable and a compact table region.
     - placed timing at SS (runs/)
   * - R10
     - The oldest-chain victim had no time or cell budget.
     - medium
     - A queue of entry indices in opening order.
     - synthesis cell count and placed timing (runs/)
   * - S1
     - The same picture gives different segments depending on stalls,
       because closing races with opening, and a full table marked for
       closing leaves a run with no target.
     - high
     - Tokens are processed strictly in order. The closes that a run or
       end-of-line token causes are finished, lowest index first, before
       the token itself is taken.
     - ``back_to_back_opens`` (a full table, an end of line that closes
       every entry, a run that passes 50 chains and opens in the first freed
       entry, run once at full rate and once with the input held for
       thousands of cycles)
   * - S2
     - The opening-order queue overflows, or names a reopened entry as the
       oldest.
     - high
     - A closed entry's index is removed from the queue and later indices
       move up, so the queue holds each open entry once.
     - ``overflow`` (a long chain opened first, more than ENTRIES short
       chains reopening entries beside it, then overflow, and a close of a
       recent chain at every queue length)
   * - S3
     - With three frames in flight two copies of the settings are too few.
     - medium
     - Settings travel with each frame, so no unit keeps more than its own
       current copy.
     - ``settings`` (three frames behind a held segment stream, minimum
       lengths 10 then 30, a length-20 segment in the middle frame)
   * - S4
     - An asynchronous reset drops valid and ready in mid-cycle at running
       neighbours.
     - medium
     - Assertion is synchronized as well as release, and both the port
       gating and the internal reset come from the synchronizer.
     - ``main_reset``, ``ring_reset``
   * - S5
     - A second commit during an unfinished handshake is torn or lost.
     - medium
     - A new offer changes the held set only while both handshakes are
       idle. An earlier commit is deferred and carried out then. A ring
       reset reloads the held set at any time; with ``clk`` at least five
       times as fast as ``ring_clk``, the main domain has copied an offer
       before a ``ring_clk`` edge can change it.
     - ``settings`` (two commits while ``rst_n`` is held low, the second
       deferred), ``ring_reset``
   * - S6
     - Reading a word ahead fails for 16-pixel lines and for short last
       words.
     - medium
     - Widths are multiples of 16 from 32 to 3840, so every line fills
       whole words.
     - ``malformed`` (three 32-wide and three 48-wide frames back to back
       at full rate), ``workload``

Spare cells and moved clock gates
---------------------------------

The spare-cell islands and the move of the chain table's clock gates to
their registers were reviewed in the same way, against the requirements,
the plan and the placed and tree-stage databases of spare-01 and cts-03.
No detailed route had been run on either change when the review was made.
Rows G1 to G6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The double-spacing rule is carried on the six root and trunk clock
       nets into the detailed route, which route-09 never ran. A spacing
       marker left by the router stops the routing stage.
     - medium
     - The trial's global route is routed in detail and extracted before
       the rule is kept in the flow, and the documents follow the result.
     - cts-04 (routed with the rule: 0 router violations, RC correlation
       passes, trunk capacitance below the estimate)
   * - G2
     - The global route's clock derates (1.237 and 1.661, fit-01) were
       fitted to subtrees whose gate drove up to 64 um of wire. After the
       move the gates' output nets are 7.1 um long on average and the
       distance sits on the nets into the gates, which the class leaves out.
     - medium
     - The derates are fitted again on a routed block of the new tree and
       judged by the stage margins.
     - open: ``stage_margins`` passes on cts-04, but ``make fit-margins``
       stopped there with GRT-0263, so the derates are not yet refitted
   * - G3
     - The move's costs were not recorded: 20 ps more insertion delay at SS,
       2,891 hold buffers at the tree stage against 2,563, 5,067 um more
       enable wire and 4,198 um less gate output wire, 10,086 um more
       global-route wire.
     - low
     - The run record gives them beside the gains.
     - cts-03
   * - G4
     - The floorplan check pools the close path with the merge and the
       segment output, so the close path's three islands could be missing
       or misplaced and the check would pass. The 24 western bits of
       ``record_data_q`` have two islands within 45 um.
     - medium
     - Each group is held to its own supply of spare flip-flops and gates
       near its registers.
     - spare-02
   * - G5
     - Stitching a spare flip-flop into a chain inverts that chain's scan
       output, because every flip-flop shifts through QN, and the floorplan
       check then counted it on the chain but not as a scan flop.
     - low
     - The procedure for taking a spare states the polarity and the length
       change, and the check counts a spare as a scan flop once it is off
       its tie net.
     - spare-02
   * - G6
     - The island table and the 45 um reach were taken at placement. On
       release 1.1's final block, with spare-01's islands, the worst cell
       is 42.97 um from an island.
     - low
     - ``make signoff`` holds the final block to the same check, and the
       island table is taken from the release run's final block.
     - ``check_final.log`` of the release run
