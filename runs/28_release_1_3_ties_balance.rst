Release 1.3: shared tie cells and a timed balancing step
========================================================

Run 96 (record 27) missed sign-off's cell area goal by 13,000 um2, and
``core_clk``'s tree missed its skew limit at the slow corner. These runs
take two changes of the flow into one new layout of release 1.3's RTL,
which they leave as it is: tie cells shared by nearby pins, and a
balancing step that times each of its moves before keeping it. All ran
at eight threads.

Tie cells
---------

The floorplan stage gives every constant input its own tie cell, so that
timing-driven placement cannot build a buffer tree behind a shared one
(record 09). Run 96's final netlist holds 8,529 ties (61,900 um2).
6,410 of them drive the reset pins of scan flops whose registers have no
reset, since every scan flop of the library has one. Record 19 had
estimated 50,956 um2 for one tie in each 40 um square of tied pins.

The placement stage now joins them after scan stitching, on the first
global placement (``flow/share_ties.tcl``): in each 40 um square, one
tie of each kind drives up to eight standard-cell pins (the library's
default fanout limit) and stands at their centre, and its net stays out
of later repairs as before. The SRAMs' pins keep their own ties, since
the slew miss of record 09 was on SRAM pins behind a buffer tree. On run
101, 6,440 pins that had their own ties share 1,191, and 5,249 ties
(38,100 um2) are gone; the final netlist has 3,280. Sign-off's
electrical check passes on runs 99 and 101. The floorplan check, which
reads the placed cells before placement's own additions, now reads
61.7% (2,651,092 um2 over 4,294,757 um2), inside 62% within 0.5 points.

The balancing step
------------------

The clock-tree stage's balancing step moves the clock pin of a late leaf
gate to an earlier net of the same polarity (record 26). On run 96 it
took the first net up the tree that covered the lateness, and moved bank
pair 1's gate 0.748 ns for 0.074 ns (record 27). On this placement the
tree builder's own tree ends at 3.136 ns before the step (2.983 ns on
run 96's), with bank pairs 0 and 1 the latest.

* Run 99 (``6118f02``) bounded each move by a floor, the arrival that
  1% of the clock's registers precede, so that no branch's earliest
  register comes before it. Its first pass moved the gates of pairs 0
  and 1 onto one net, which came later with both loads on it; the second
  moved pair 0's gate 0.946 ns further and left pair 1 0.349 ns late.
  The clock report read 0.919 ns of skew and 3.119 ns of insertion.
* Run 100 (``1a132be``) timed each move again with the gate's load on
  its new net and kept it only if the branch ended earlier and still
  started after the floor. On the way up from each gate no net did, and
  pairs 0 and 1 stayed at 3.136 ns. It was stopped at global route.
* Run 101 (``0d85201``) takes its candidates from the whole subtree of
  the gate (behind the same root gate, so behind the same enables)
  within reach, ranked by how far their arrival misses the lateness (0.1
  ns weighing as 100 um) and by distance, and tries up to six. Its first
  pass moved pair 0's gate (0.182 ns earlier at its latest register) and
  pair 2's (0.105 ns); in its second no candidate helped pairs 0, 1 and
  3, which stayed 0.062, 0.112 and 0.041 ns past the 99% point.

Run 101's clock report gives ``core_clk`` 2.212 to 3.046 ns at the slow
corner: 0.833 ns of skew against 0.60 ns, and 3.046 ns of insertion
against 3.0 ns. The fast corner passes (0.389 ns, 1.307 ns), as do the
other trees. A copy of the clock report that lists the extreme sinks
gave the tracking loop's history SRAM as the earliest (2.212 ns), then
pipeline 0's sine table (2.322 ns) and its scheduler's tap registers
(2.350 ns), and as the latest the window buffer's start-word registers
of carrier 7 (3.040 to 3.046 ns) and its end-word registers (3.004 ns).
After routing, the bank pairs are no longer the latest; why carrier 7's
word registers are was not traced. The step no longer overshoots, but it
does not reach the spread that the tree builder leaves, and the limit
stays open.

Two clock-tree stages started by hand from run 99's placement, without
the router's options file that the Makefile exports, built another tree
(latest 2.929 ns) and are not counted.

Run 101
-------

Run 101 is ``make flow`` on a checkout of ``0d85201`` with run 96's
synthesized netlist (the RTL and synthesis script are those of
``ac453b3``); the floorplan and every later stage ran in the checkout.
Sign-off (``--record``) and the project's scripts ran on its build
folder.

=================================== ================ ================
Figure, ``func`` slow unless named  Release 1.3      Release 1.3
                                    (run 96)         (run 101)
=================================== ================ ================
floorplan check, start              62.6%            61.7%
tie cells in the final netlist      8,529            3,280
global route, setup WNS             -0.185 ns        -0.033 ns
global route overflow               958 tracks       699 tracks
routed before the ECO, setup WNS    +0.127 ns        +0.249 ns
cells changed by the routed ECO     29               34
detailed-route violations           0                0
sign-off setup slack                +0.210 ns        +0.239 ns
sign-off hold slack                 +0.029 ns        +0.044 ns
sign-off ``power_mw``               35.36 mW         35.28 mW
sign-off ``cell_area_um2``          3,043,000        3,015,856
``core_clk`` skew, insertion, slow  0.855, 2.836 ns  0.833, 3.046 ns
``core_clk`` skew, insertion, fast  0.354, 1.158 ns  0.389, 1.307 ns
scan flops, chains                  23,214, 13       23,214, 13
``make power``, sustained           106.94 mW        106.96 mW
``make power``, idle ratio          8.74%            8.87%
=================================== ================ ================

Global route's one miss runs, as on run 96, from pipeline 1's carrier 3
``tap_number`` to the window buffer's start-word registers of carrier
7. Of the overflow, 397 tracks lie at the read spine's north end (x
1,000 to 1,200 um, y 1,600 to 2,150 um), 152 along the boundary between
the pipelines' bands (x 1,500 to 2,600 um, y 800 to 1,500 um) and 36 at
the east ends of the bank channels; run 96 had 520, 133 and 67 in the
same boxes. Detailed routing cleared it.

Sign-off ran three times on run 101's build folder. The first was
stopped by the machine's memory limit after its slack check had passed
(30 checks run), while the power run, the project's other scripts and a
CI run shared the machine; that CI run stopped when the disk filled. The
second, run alone on the checkout of ``0d85201``, passed 28 checks and
failed only the pending list's row on the cell area, since the goal
itself now passes: ::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/cell_area_um2: nothing fails under the pending row twb:goals:cell_area_um2: remove the row

With the rows of the cell area and the floorplan's start removed
(``658df74``), the third gave: ::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the second run: setup +0.239 ns, hold +0.044
ns, 35.28 mW and 3,015,856 um2 of cells, 12.54 m of wire. The mutant
check caught 83.3% in the whole design and 90.0% in the control logic,
with survivors 1, 6, 15, 31 and 110 as on run 96, and gate-level
simulation passed 24 of 24 runs. The project's scripts on run 101: scan
flush, reset states, crossings, equivalence, the floorplan check, the
routed check and power pass (106.96 mW sustained against 107 mW, 8.87%
idle), and the clock report fails on ``core_clk``'s slow skew and
insertion.

Run 102 built the hand-off views on run 101's build folder, read them
back and routed the test top to the abstract. The functional models'
port windows lie within 0.018 ns of the block's own timing, and the
shift models' within 0.096 ns. The test top reached all 332 block
pins with no router, check or antenna violation. ``scan_clk`` presents
0.224 pF at the slow corner.

Run 103 is CI (``.ci/run``) on a clean clone of ``658df74`` with an
empty HOME. It passed in 34 minutes, and its final DEF is run 101's
byte for byte.

Run 104 is CI on a clean clone of ``bbcd81e`` with an empty HOME. It
passed in 34 minutes with run 101's final DEF byte for byte; the
bit-40 proof took 72 s there, so its retry was used. An attempt before
it, in which two CI runs were started in one clone by mistake, failed
on files that each wrote under the other and is not counted.
