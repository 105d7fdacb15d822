Tie cells, the outline at RTL freeze and the hold ECO
=====================================================

The first whole sign-off (08_first_signoff) failed its electrical check
on 15 byte-mask pins of the tracking history SRAM. These runs found the
cause, fixed it in the floorplan stage, set the die to the outline that
62% utilization gives, and added a hold ECO on the routed layout. All ran
from an empty build folder at 8 threads. The RTL is unchanged since
``21d9a9e``.

Cause of the slew miss
----------------------

The flow was first run again on ``520acb7`` and gave the figures of
``ed20b15`` exactly (``core_clk`` +0.265 ns). Tracing the failing pins back
showed 17 levels of inverters and buffers between them and the one
``sg13g2_tiehi`` of synthesis, which held 6,108 pins (the reset pins of
the flops without reset, and the SRAMs' mask, test and delay pins). A tie
cell has no timing arcs, so the timer gives every net behind it a slew of
zero, and neither the placement repair nor the flow's own slew report
ever saw these nets. Sign-off computes their slews and found the
``sg13g2_inv_1`` at the end of one branch too weak for 15 SRAM pins and
their wire.

The fix gives every constant input its own tie cell in the floorplan
stage (``repair_tie_fanout``), before timing-driven placement can buffer
a shared one, and keeps the tie nets from later repairs (``dont_touch``).
Two steps were needed on the way:

* With the ties made at placement, only 5 ties were added, because the
  timing-driven global placement had already built the buffer trees.
* With the ties made in the floorplan, two trees came back, each a
  ``sg13g2_inv_1`` on 16 pins of the history SRAM. Synthesis had put 25
  buffers behind its ties, and each buffer counted as one load. The
  floorplan stage now hangs those buffers' loads on the ties, all but
  the 13 scan-out port buffers, which scan stitching rewires. That run's
  ``--only electrical,slack`` sign-off failed on 30 pins (worst
  ``A_BIST_BM[34]`` at 1.058 ns against 0.5952 ns, slow corner), with all
  slack met.

The final layout has 8,155 tie cells and no cell behind a tie.

Outline at RTL freeze
---------------------

With one tie for each constant input, the floorplan check gave 63.2% on
the die of 2,840 by 2,190 um (cells 2,883,940 um2 over 4,559,848 um2 of
core less macros and halos). The macros with their halos take
1,547,063 um2. At 62% the free area must be 4,651,516 um2, so the core
must be 6,198,579 um2. At the ratio of the old die (1.297:1), with the
same margins round the core, that gives 2,861 by 2,206 um. The die is now
2,862 by 2,207 um (6.316 mm2, 1.297:1), and the floorplan check reads
61.9% (cells 2,885,803 um2 over 4,661,378 um2).

Scan-shift hold and the ECO
---------------------------

On the larger die, the routed layout missed hold in scan shift by
0.116 ns (slow) and 0.083 ns (fast) at the inputs of lane 3 and the first
synchronizer stages of lanes 1 and 3, which the shift stage had met on
placement estimates. Two faults in the timing sessions were found on the
way. The constraints pick each port budget's reference clock pin from
the clock arrivals at the time they are read, and the final timing, the
shift stage, the global-route stage and the hand-off views read them
before the parasitics. Each now reads them after the wires are
estimated or the SPEF is read.

A new stage (``flow/eco.tcl``) extracts the routed layout, reads its
SPEF and the shift constraints, and repairs hold with the fill taken out.
Cells that were there are locked while the new ones are legalized, and
only the nets of new, resized or moved cells lose their wires before the
incremental global route and the detailed route. The first version added
1,828 hold buffers for 39 endpoints, because the repair also padded ends
that met the margin. With the router's options that pad only the ends
that miss the margin and move no placed cell (tools/, router options),
at a margin of 0.05 ns it added 12 buffers, but sign-off's electrical and slack checks on that
layout still read -0.016 ns at seven lane 2 inputs in shift and four
load misses up to 360 fF against 300 fF. The stage now repairs load and
slew on the extracted wires first and keeps 0.1 ns of hold in hand: 3
buffers and 12 resized cells for load, 268 hold buffers, 213 nets
rerouted.

Lane 3 clock tree
-----------------

On this layout the clock report fails one limit: ``rx_clk3`` reaches its
sinks in 1.474 to 1.501 ns at the slow corner, against at most 1.5 ns
(the other lanes 1.08 to 1.30 ns). Nothing keeps a lane's logic beside
its pins. The placer put lane 3's receive registers and elastic buffer at
y 1,640 to 2,192 um, in the strip's north end, while its clock pin stands
at y 261 um, so its tree runs 1,400 um north through eight levels. Lanes
0 and 2 are also displaced, by less.

One run put each lane's receive logic, elastic buffer and reset
synchronizer into an inclusive region, the quarter of the lane strip
beside its pins (2,036 cells each). Placement met timing with every lane
in its band, but global route then overflowed by 21,938 tracks, worst
near (403, 893) um at the west edge of the bank column, and ``core_clk``
read -14.6 ns after repair. That run was stopped and the regions were
left out; the lane 3 insertion stays open.

Results
-------

=========================================== ====================== ======================
Item                                        Before (``ed20b15``)   After
=========================================== ====================== ======================
die                                         2,840 x 2,190 um       2,862 x 2,207 um
utilization at start                        62.3%                  61.9%
standard cells, fill left out               203,459                204,789
tie cells                                   1,990                  8,155
global-route overflow (adjusted capacity)   329 tracks             567 tracks
router and antenna violations               0, 0                   0, 0
``core_clk`` setup, slow, extracted         +0.265 ns              +0.015 ns
hold, fast, func and shift                  +0.052, +0.028 ns      +0.053, +0.046 ns
sign-off electrical                         15 pins over           every limit met
=========================================== ====================== ======================

The electrical figure is from the second whole sign-off (record 10).

Setup on ``core_clk`` is thin. Its worst paths are the window buffer's
read-bank registers to the bank SRAMs' data inputs through long chains
of repair buffers, as in earlier runs; they read -0.333 ns at global
route and met after extraction.
