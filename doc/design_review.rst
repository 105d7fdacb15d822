Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault below was shown by
a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added cases R1 to R4, which the specification
settles.

Cases L1 and L2 were found on the layout after RTL freeze. Each is a
fault of the flow that a run showed, and each fix changes the flow, not
the RTL. Case L3 was found on the global-route overflow of release 1.1
and changes the RTL of the window buffer for release 1.2. Cases T1 to
T5 were found by tests on release 1.2's RTL, and release 1.3 mends them
(runs/, record 27). T1 is the part of L3 that the chosen grant left open.
Cases T6 and T7 were found on release 1.3's RTL, and release 1.4 mends
them (runs/, record 29). T6 is the part of T2 that release 1.3 left
open. Cases T8 to T10 were found on release 1.4's RTL, and release 1.5
mends them (runs/, record 30). T8 and T9 are what the mends of T6 and T7
left, and the ring model found T10 in the mend of T8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by

   * - 1
     - A sample arriving 200 ns before release passes a late test against
       release time, but its ring word was already prefetched, so the DFE
       gets data 43.75 us old with no error
     - high
     - Per-carrier written, fetch and keep pointers. A fetch never passes
       the written pointer, and a word behind the fetch pointer is late and
       dropped
     - bench run ``read_lead``, ring protocol model

   * - 2
     - Twelve carriers on one grid with every ring in bank 0 read one bank
       for 12 cycles while the in-order queue head waits, so about four
       words are lost
     - high
     - Word ``w`` of carrier ``c`` in bank ``(w + c) mod 8``, and a write
       queue that issues its oldest entry whose bank is free
     - bench run ``same_grid``, ring protocol model

   * - 3
     - Inferred gates without a test pin stop scan shift: an elastic-buffer
       entry's gate opens on one edge in sixteen
     - high
     - Every gate, root or inferred, is ``sg13g2_slgcp_1`` with SCE on
       ``scan_en``, and ``sg13g2_lgcp_1`` is excluded from synthesis
     - floorplan and scan check, scan shift simulation

   * - 4
     - Scan flops add 16.3 um2 each, taking 62% utilization to about 71%
       before the clock tree
     - high
     - Utilization and the outline are measured on the scan-inserted placed
       design, and the first die grows to about 2,550 by 2,100 um
     - floorplan and scan check on the placed design

   * - 5
     - An early bank clock of 0.5 ns on top of 0.5 ns of register skew
       gives 1.0 ns of sink spread against a 0.6 ns limit
     - high
     - No planned offset. Banks are balanced with their read flops inside
       the skew budget, and the skew report counts SRAM clock pins
     - clock-tree report, sign-off setup on bank read paths

   * - 6
     - With one lane reset the other three keep arriving, the earliest
       deskew FIFO overflows in about 6 words, and realigning one lane
       alone misaligns the columns
     - medium
     - A reset, an elastic-buffer error or a loss of alignment on any lane
       flushes all four deskew FIFOs and aborts every frame in progress
     - bench run ``reset_lane``, lane protocol model

   * - 7
     - An 820 um bank column leaves about 74 tracks a side against 77 or
       more wires in each spine, and 49 um of height for every gap
     - medium
     - A 900 um column with 50 um spines, 20 um between pairs, and a taller
       die
     - first global route with its congestion map

   * - 8
     - The root gates see the clock almost 3 ns before the leaves, and a
       west root is 3.66 mm from the far corner, so insertion reaches 2.7
       to 2.9 ns with no margin
     - medium
     - Root above the column's east side near the centre line, a 2.7 ns
       stage budget and root gates at the head of each branch
     - clock-tree report at both corners

   * - 9
     - A north strip of 820 by 100 um holds about 0.05 mm2 of cells against
       0.09 mm2 for the register file and bridge
     - medium
     - Register file and APB bridge move into the east region beside the
       tracking loop, and the strip grows to about 150 um
     - first placement's utilization by region

   * - 10
     - In ``shift`` every domain is on ``scan_clk``, and paths from a lane
       tree (1.2 ns) into the core tree (2.7 ns) miss hold by about 1 ns
     - medium
     - Hold repair in ``shift`` on those paths, balanced across each Gray
       bus
     - sign-off hold in ``shift`` at the fast corner, crossing report

   * - 11
     - A pipeline much larger than planned makes the nearest-size rule
       choose ``PIPES = 1``, which cannot carry twelve carriers
     - low
     - ``PIPES`` is chosen between 2 and 3
     - first synthesis's cell count by unit

   * - 12
     - In ``test_mode`` each reset bypass drives its domain straight from
       its port, which the reset scheme rejects
     - low
     - Reset crossings for ``func`` only, and a ``shift`` entry of scheme
       other with the bypass as its reason
     - sign-off crossing check in both modes

   * - R1
     - A lane reset at word 120 of a frame for words 100 to 149 leaves
       words 120 to 149 unwritten. If the next frame's header moves the
       written pointer past the gap, old samples from the previous lap are
       released. If it continues at word 120, every later sample leaves 3.9
       us early
     - high
     - Ring positions follow the header timestamps. A header that jumps
       ahead records the missing words as a gap, and fetches inside it
       count underruns. A second gap merges into the record
     - bench run ``gap``, ring protocol model

   * - R2
     - Words 10 and 11 of a carrier are queued, 10 is blocked by a read of
       its bank and 11 issues. A written pointer defined as the last word
       written then lets the next fetch of word 10 return the previous lap
       with no underrun counted
     - high
     - The written pointer advances only over consecutive completed words,
       and the late test is repeated when a queued word issues
     - ring protocol model, window buffer assertion

   * - R3
     - Nothing loads the sine tables or sets the tracking state in SRAM. A
       table write while the pipeline's root gate is closed is lost, and a
       new carrier starts from random delay and drift
     - medium
     - Software loads each table over APB, and the pipeline's root gate
       opens for a pending table access. Enabling a carrier writes its loop
       state and clears its history before its first header
     - bench run ``tracking``

   * - R4
     - A lane reset asserts asynchronously just before a core edge and
       changes the read pointer and word mux inside the setup window of
       deskew flops, which can store a mixed word before the flush
     - medium
     - The core side of an elastic buffer is cleared synchronously from the
       lane reset through a ``sync_2ff``, and popped words pass two stages
       that this clear discards
     - bench run ``reset_lane``, lane protocol model

   * - L1
     - Synthesis ties every constant input to one ``sg13g2_tiehi``, which
       holds 6,108 pins (the reset pins of the flops without reset, and the
       SRAMs' mask, test and delay pins), and placement hangs them behind a
       buffer tree of 17 levels. A tie cell has no timing arc, so the timer
       gives every net behind it zero slew and no repair looks at them.
       Sign-off then finds one ``sg13g2_inv_1`` driving 15 byte-mask pins
       of the tracking history SRAM at 0.973 ns against 0.5952 ns
     - high
     - Every constant input gets its own tie cell in the floorplan stage,
       before timing-driven placement can buffer a shared one. The loads of
       the buffers that synthesis put behind its ties move onto the ties,
       and the tie nets are kept out of later repairs. Once the first global
       placement has spread the cells, up to eight standard-cell pins in a
       40 um square share one tie at their centre; the SRAMs' pins keep
       their own
     - sign-off electrical check (runs/, records 09, 10 and 28)

   * - L2
     - The flow times both corners on the nominal extraction, while
       sign-off extracts the slow corner with maximum RC and the fast
       corner with minimum RC (the nominal capacitance times 1.12 and
       0.88). The path from the window buffer's read-bank register to bank
       7's data inputs reads +0.015 ns in the flow and -0.058 ns at
       sign-off, so the flow's repair stops short of a real violation
     - high
     - From global route on, the flow reads parasitics scaled for each
       corner, extracted on the routed stages by the open tool that
       sign-off extracts with, and times the cells with the Liberty that
       sign-off reads, so repair and the flow's timing reports see what
       sign-off sees (within 4 ps)
     - sign-off slack at the slow and fast corners (runs/, records 14
       and 15)

   * - L3
     - The write queue drives the banks directly, so placement splits its
       cells into a group east of the read spine and a group over the
       column's north half. The nets between the two groups cross the
       column at the east end of the channel of banks 4 and 5, beside
       those banks' read data, and global route overflows there by 607
       tracks after seven floorplans (runs/, records 19 and 24). With a
       write register at each bank pair, a word issued in the cycle before
       a read of its bank meets that read in the bank
     - medium
     - Each bank pair has a write register at its channel's west end, and
       the queue stands as one group beside the parser. The queue issues
       against the bank of the carrier that the slot's pipeline has chosen
       (``rd_chosen``), which covers the read of the next cycle whether or
       not it goes ahead, but only while that carrier's registered ready
       flag is set, and a read takes its bank under the same flag, so a
       carrier that retries an unwritten word leaves its bank to writes
       (Protocol models, Findings)
     - ring protocol model runs ``ring``, ``ring_grant_current_read``,
       ``ring_chosen_grant`` and ``ring_ready_grant``, window unit tests
       "write issued the cycle before a read of its bank", "grant against
       the chosen carrier" and "retries of an unwritten word leave its bank
       to writes", and the unit bench's bank-pin and grant assertions

   * - T1
     - Six carriers left enabled without frames retry unwritten words of
       one bank, and the chosen grant keeps that bank from writes in every
       cycle, so a healthy carrier's queued words for it wait until the
       queue overruns and about 200 of its samples are released as
       underruns
     - high
     - The grant and the reads follow each carrier's ready flag (L3)
     - bench run ``retry_bank``, ring model run ``ring_ready_grant``

   * - T2
     - The loop's ``d`` takes the unlimited correction while the pipeline
       applies it limited to 64 Tc, so after a larger error the pipeline
       stays behind ``d`` for good and keeps releasing underruns
     - high
     - ``d`` advances by the limited correction (Tracking loop)
     - bench run ``track_settle``, model check ``tracking_closed_loop``

   * - T3
     - A core reset inside the setup window of a pclk edge is captured
       apart by the bridge's registers, which can leave ``request`` high
       with the handshake at its end, so that every later APB access waits
       until presetn
     - high
     - The core's reset state enters pclk through a synchronizer that
       presetn sets, ``request`` falls on every way out of its state, and
       the answer data have no reset
     - control unit tests ``core_reset_capture`` and ``core_reset_answer``

   * - T4
     - A carrier stepping 1.5 to 2.6 samples beside five carriers of step
       1 in its pipeline misses most of its fetches, because one read in
       flight and plain round robin do not cover the wait for its slot
     - high
     - Two reads in flight for each carrier, and need-first service
       (Fetching and scheduling)
     - bench run ``fast_shared``, pipeline unit test ``shared``

   * - T5
     - A lane reset clears the overflow toggle while the core side keeps
       its last value, so a toggle synchronizer that resolves a cycle
       before the lane-up flag's counts an overflow that did not happen
     - medium
     - The toggle has no lane reset and is cleared only while the write
       side sees the core in reset
     - lanes unit run ``reset_overflow``, lane model ``lanes_toggle_cleared``

   * - T6
     - In closed loop the pipeline takes only the corrections that reach a
       sample, while ``d`` takes all of them. Headers before START replace
       each other's pending correction, corrections of an open-loop spell
       or one dropped by clearing ``TRACK`` never reach the pipeline, and
       the loop, which measures against ``d``, never sees the difference,
       so a carrier keeps releasing underruns once ``d`` has settled
     - high
     - An update that would lose a correction, or the first one after
       ``TRACK`` was clear, moves the position to ``d`` (Tracking loop)
     - bench runs ``track_early``, ``track_late`` and ``track_again``

   * - T7
     - With three pipelines a carrier at 2.3 samples beside three of step
       1 misses fetches while another carrier of its pipeline starts,
       because the starting carrier's first words count as critical about
       60 cycles before its first sample
     - high
     - A carrier has no precedence before its first sample since the
       enable (Fetching and scheduling)
     - bench run ``fast_start``

   * - T8
     - A move of the position backwards to ``d`` sets ``KP`` below ``FP``.
       The words between that were dropped as late are fetched again and
       returned as valid with the previous lap's data, and before ``START``
       the words between arrive after ``FP`` passed them and are dropped
       as late, so the first samples are underruns
     - high
     - A late word is counted and still written, no word counts as late
       before the carrier's first sample, and ``FP`` goes back to ``KP``
       after a move unless the cache holds four valid words (Pointers,
       Fetching and scheduling)
     - bench runs ``stale_after_move``, ``stale_after_drift`` and
       ``seat_before_start``, window unit test

   * - T9
     - With three pipelines at the stated sum of 5.3 samples, the last
       carrier of a pipeline to start beside one at 2.3 gets 3 of the 21
       read slots before its first sample, because it is served only in
       turn with carriers that fetch ahead of need, and its first five
       samples are underruns
     - high
     - Starting carriers form a group of their own, served after the
       critical and urgent ones and before the rest (Fetching and
       scheduling)
     - bench run ``start_beside_fast``

   * - T10
     - With late words written, a late word waits for its bank. While it
       waits, every read of its carrier returns *unwritten*, because a
       queued word holds ``WP`` back, yet the carrier's ready flag lets
       those reads take their banks, its own among them. The ring model
       found the late word waiting past the bound that every other
       write keeps
     - medium
     - A read waits only for its own word in the queue (Reads)
     - ring model ``ring_ready_grant``
