Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault below was shown by
a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan added cases R1 to R4, which the specification
settles.

================================================================= ======== ==================================================================== =====================================================
Failing case                                                      Severity Fix                                                                  Covered by
================================================================= ======== ==================================================================== =====================================================
1. A sample arriving 200 ns before release passes a late test     high     Per-carrier written, fetch and keep pointers. A fetch never passes   bench run ``read_lead``, ring protocol model
against release time, but its ring word was already prefetched,            the written pointer, and a word behind the fetch pointer is late
so the DFE gets data 43.75 us old with no error                            and dropped
2. Twelve carriers on one grid with every ring in bank 0 read     high     Word ``w`` of carrier ``c`` in bank ``(w + c) mod 8``, and a write   bench run ``same_grid``, ring protocol model
one bank for 12 cycles while the in-order queue head waits, so             queue that issues its oldest entry whose bank is free
about four words are lost
3. Inferred gates without a test pin stop scan shift: an          high     Every gate, root or inferred, is ``sg13g2_slgcp_1`` with SCE on      floorplan and scan check, scan shift simulation
elastic-buffer entry's gate opens on one edge in sixteen                   ``scan_en``, and ``sg13g2_lgcp_1`` is excluded from synthesis
4. Scan flops add 16.3 um2 each, taking 62% utilization to        high     Utilization and the outline are measured on the scan-inserted        floorplan and scan check on the placed design
about 71% before the clock tree                                            placed design, and the first die grows to about 2,550 by 2,100 um
5. An early bank clock of 0.5 ns on top of 0.5 ns of register     high     No planned offset. Banks are balanced with their read flops inside   clock-tree report, sign-off setup on bank read paths
skew gives 1.0 ns of sink spread against a 0.6 ns limit                    the skew budget, and the skew report counts SRAM clock pins
6. With one lane reset the other three keep arriving, the         medium   A reset, an elastic-buffer error or a loss of alignment on any lane  bench run ``reset_lane``, lane protocol model
earliest deskew FIFO overflows in about 6 words, and realigning            flushes all four deskew FIFOs and aborts every frame in progress
one lane alone misaligns the columns
7. An 820 um bank column leaves about 74 tracks a side against    medium   A 900 um column with 50 um spines, 20 um between pairs, and a        first global route with its congestion map
77 or more wires in each spine, and 49 um of height for every gap          taller die
8. The root gates see the clock almost 3 ns before the leaves,    medium   Root above the column's east side near the centre line, a 2.7 ns     clock-tree report at both corners
and a west root is 3.66 mm from the far corner, so insertion               stage budget and root gates at the head of each branch
reaches 2.7 to 2.9 ns with no margin
9. A north strip of 820 by 100 um holds about 0.05 mm2 of cells   medium   Register file and APB bridge move into the east region beside the    first placement's utilization by region
against 0.09 mm2 for the register file and bridge                          tracking loop, and the strip grows to about 150 um
10. In ``shift`` every domain is on ``scan_clk``, and paths from  medium   Hold repair in ``shift`` on those paths, balanced across each Gray   sign-off hold in ``shift`` at the fast corner,
a lane tree (1.2 ns) into the core tree (2.7 ns) miss hold by              bus                                                                  crossing report
about 1 ns
11. A pipeline much larger than planned makes the nearest-size    low      ``PIPES`` is chosen between 2 and 3                                  first synthesis's cell count by unit
rule choose ``PIPES = 1``, which cannot carry twelve carriers
12. In ``test_mode`` each reset bypass drives its domain          low      Reset crossings for ``func`` only, and a ``shift`` entry of scheme   sign-off crossing check in both modes
straight from its port, which the reset scheme rejects                     other with the bypass as its reason
R1. A lane reset at word 120 of a frame for words 100 to 149      high     Ring positions follow the header timestamps. A header that jumps     bench run ``gap``, ring protocol model
leaves words 120 to 149 unwritten. If the next frame's header              ahead records the missing words as a gap, and fetches inside it
moves the written pointer past the gap, old samples from the               count underruns. A second gap merges into the record
previous lap are released. If it continues at word 120, every
later sample leaves 3.9 us early
R2. Words 10 and 11 of a carrier are queued, 10 is blocked by a   high     The written pointer advances only over consecutive completed words,  ring protocol model, window buffer assertion
read of its bank and 11 issues. A written pointer defined as the           and the late test is repeated when a queued word issues
last word written then lets the next fetch of word 10 return the
previous lap with no underrun counted
R3. Nothing loads the sine tables or sets the tracking state in   medium   Software loads each table over APB, and the pipeline's root gate     bench run ``tracking``
SRAM. A table write while the pipeline's root gate is closed is            opens for a pending table access. Enabling a carrier writes its
lost, and a new carrier starts from random delay and drift                 loop state and clears its history before its first header
R4. A lane reset asserts asynchronously just before a core edge   medium   The core side of an elastic buffer is cleared synchronously from     bench run ``reset_lane``, lane protocol model
and changes the read pointer and word mux inside the setup window          the lane reset through a ``sync_2ff``, and popped words pass two
of deskew flops, which can store a mixed word before the flush             stages that this clear discards
================================================================= ======== ==================================================================== =====================================================
