Release 1.2: balancing the write registers' clock branches
==========================================================

Record 25 left release 1.2 one target short: ``core_clk``'s skew was
0.624 ns at the slow corner against the specification's limit of
0.60 ns (run 77). The latest sinks were the bank pairs' write registers
and the earliest the banks' clock pins. This record finds the cause,
tries the tree builder's own remedies, adds a balancing step to the
clock-tree stage, and repairs a setup miss that the new tree uncovered in
the routed ECO.

The cause
---------

A copy of the clock report's script that lists every sink and traces its
clock path back to the port was run on run 77's final layout and
parasitics (slow corner, sinks' arrivals midway between early and late):

* 8 sinks at 2.25 to 2.35 ns: the bank SRAMs, the history SRAM and
  pipeline 0's sine table. They are the earliest, by about 0.1 ns.
* The bulk of the registers at 2.35 to 2.55 ns.
* The write registers of pairs 1 to 3 at 2.59 to 2.87 ns, and two
  carrier-entry groups of pipeline 1 at up to 2.85 ns.

Pair 3's path runs through the window buffer's root gate (1.15 ns), five
trunk stages to a buffer near bank 4 (2.02 ns), the pair's leaf gate
(2.35 ns, 0.33 ns through the ``sg13g2_slgcp_1``) and four inverter
stages of the pair's own branch, whose 75 flops span 250 um along the
channel (3.02 ns late arrival). The tree builder took the leaf gates of
pairs 1, 2 and 3 as three sinks of one leaf net, whose wire reached from
y = 300 um to y = 1,290 um, and so clocked each gate at the level of the
registers beside it, while the gate and its branch add about 1.0 ns
after it. The tree builder balances branches behind gates only coarsely.

The tree builder's remedies
---------------------------

Runs 81 to 86 took run 77's placement (``place.odb`` of ``ae28f6d``,
unchanged since) through the clock-tree stage with one change each. Runs
81 and 85 stopped after the tree and read the skew on the placement's
estimate (the report setup's default wire values); runs 82, 83 and 86
went on through routing, the ECO and ``make clock-report``, three side by
side at five or six threads. Run 84 started from run 77's routed layout.

=== ================================================ ======================= ======================
Run Change                                           Skew (ns)               Largest insertion (ns)
=== ================================================ ======================= ======================
81  none (the release's tree)                        0.479 estimated         2.291 estimated
81  the tree builder's repair of the built tree,     0.369 estimated         2.437 estimated
    judged by skew
81  sink clusters of at most 100 um                  0.438 estimated         2.219 estimated
81  buffers alone, no inverters                      0.458 estimated         2.325 estimated
82  sink clusters of at most 100 um                  0.870 routed            3.029 routed
83  the tree builder's repair of the built tree      0.559 routed            3.109 routed
84  the same repair on run 77's routed layout        no change kept          no change kept
85  leaf gates' branches built first, then trunks    2.109 and 0.535 est.
86  wires at the fitted values while the tree is     0.516 routed            3.159 routed
    built (as global route estimates them)
=== ================================================ ======================= ======================

Run 77's routed figures were 0.624 and 2.873 ns. The repair of the tree
(run 83) and the fitted wire values (run 86) both brought skew under the
limit, but lengthened the whole tree, so that the largest insertion went
over its limit of 3.0 ns. The repair of the routed tree (run 84) kept no
round for ``core_clk``: its one round took skew from 589 to 601 ps by the
tool's own measure and was undone. Building the leaf gates' branches
first and the trunks with the gates' output nets named (run 85, first
figure) left the root gates' branches unbalanced against each other;
building the trunks without that list (second figure) did not improve on
the release's tree. In every routed run the latest sinks were still the
write registers of pairs 1 to 3.

The balancing step
------------------

``flow/balance_gates.tcl`` runs in the clock-tree stage after the tree
is built. For each leaf gate of ``core_clk`` whose latest register comes
more than 0.03 ns after the clock's 99th percentile, it walks up the tree
from the gate's clock net and moves the gate's clock pin to the nearest
net of the same polarity that is early enough, within 700 um of that
net's driver. It adds no cell, and removes a tree cell that then drives
nothing. It runs twice, on wires estimated with the per-corner values
that global route uses (record 24), because the default values read the
write registers' branches about 0.6 ns earlier than routing gave them.

Run 87 ran the step on run 81's first tree. It moved the gates of pairs 1
to 3 and of three carrier entries of pipeline 1, then pair 2's once more.
The latest register went from 3.080 to 2.891 ns on the fitted wire
values (the 99th percentile from 2.861 to 2.830 ns), and the estimated
skew on the report's default values from 0.479 to 0.435 ns. Pair 3 found
no earlier net within 700 um in the second pass.

The first release run
---------------------

Run 88 is ``make signoff`` on a clean checkout of ``e34a369`` beside the
specification's lock. (A first start on ``991a79a`` stopped in the
clock-tree stage on the step's message, which printed the reach as an
integer; ``e34a369`` mends only that.) The step moved the same gates as
in run 87, since the stages before it were run 77's. The clock report,
run by hand on the final layout, passed at the slow corner:

::

   clock      sinks sram buffers ins_min ins_mean ins_max    skew  target s/i   limit s/i result
   core_clk   21711   11   12-17   2.234   2.470   2.770   0.536     0.5/2.7     0.6/3.0 pass

Pairs 1 and 3 were still the latest (2.69 to 2.77 ns), and the banks the
earliest (2.234 ns). Global route gave +0.244 ns with 305 tracks of
overflow (run 77: +0.041 ns and 241 tracks).

Sign-off's slack check failed, on one end: pipeline 1's sine-table read
path, from the table SRAM's ``A_DOUT[16]`` to ``table_word[16]``, at
-0.232 ns at the slow corner. The ECO's second ``func`` round had left
it at +0.091 ns before its repair and +0.322 ns after it, on its
estimate. The second ``shift`` round, which repairs only load and slew
and cannot see ``func``'s setup paths, then found a load over its limit
on that net and put two ``sg13g2_buf_1`` on the path. Run 88 was stopped
after the slack check; its other checks up to then had passed.

``54863c2`` adds a last ``func`` round (``eco3_func``) on the extraction
of the second ``shift`` round's wires: load and slew without margin,
then setup with 0.2 ns in hand and hold, as the other rounds do. Run 89
took run 88's build folder through the ECO rounds again on ``54863c2``
(``make final-timing``).

The last round resized five cells on that path and changed six in all;
the table path then met at +0.290 ns at the slow corner, and it is the
worst ``func`` setup end. The routed ECO added 16 cells over its five
rounds (8, 1 and 4 hold buffers, 1 and 2) and resized 23. The flow's
final timing, each mode and corner in a session of its own:

====== ====== ================= ================
Mode   Corner Setup WNS (ns)    Hold WNS (ns)
====== ====== ================= ================
func   slow   +0.290            +0.189
func   fast   +3.055            +0.058
shift  slow   +26.545           +0.189
shift  fast   +29.316           +0.030
====== ====== ================= ================

The clock report on run 89's layout, by hand, passed at both corners:
``core_clk`` 0.536 ns and 2.770 ns slow, 0.298 ns and 1.186 ns fast.

The release run
---------------

Run 90 is one ``make signoff`` on a clean checkout of ``54863c2`` in a
folder beside the specification's lock, so that sign-off's lock
comparison ran. Its final DEF is run 89's byte for byte. Sign-off gave
SIGNOFF PASS, 29 checks passed, the rest not applicable:

::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=5.9444e+06 ... cell_area_um2=3.0078e+06 wire_length_um=1.2311e+07
            power_mw=35.369 period_ns=8 setup_slack_ns=0.2909 hold_slack_ns=0.027178

The project's scan, reset, clock-tree, crossing, power and equivalence
scripts ran after it in the same command:

::

   SCAN PASS
   RESET PASS
   clock trees func slow: PASS
   clock trees func fast: PASS
   Gray crossings slow: PASS
   Gray crossings fast: PASS
   idle to full standard-cell power: 9.767912e-03 W / 1.063576e-01 W = 9.18% (limit 15.0%)
   sustained standard-cell power: 1.063576e-01 W (limit 0.152 W)
   POWER PASS
   equivalence: verdict EQUIVALENT, 73893 points compared, 6 s, 763 MB
   EQUIVALENCE PASS

The scan flush traced 23,090 scan flops in 13 chains. The command took
125 minutes, beside run 89's ECO, run 91 and a CI rehearsal.

The clock-tree stage's repair now runs on the fitted wire values that
the balancing step sets. It made 2,788 fewer fanout buffers and 851 more
remapped cells than run 77's (counted by name prefix in the two final
DEFs), and sign-off's cell area fell from 3,020,090 to 3,007,790 um2.
Global route gave +0.244 ns and 305 tracks of overflow, in the same
places as run 77's 241. Counted by 100 um bin, the bin at the east end
of the channel of banks 2 and 3 (x 1,000 to 1,100 um, y 1,200 to
1,300 um) holds 82 tracks, against 39 in run 77.

Run 91 built the hand-off views on run 89's build folder
(``make handoff``), read them back and routed the test top of record 16
to the abstract. The functional models' port windows lie within
0.018 ns of the block's own timing, and the shift models' within
0.055 ns. The test top reached all 332 block pins with no router, check
or antenna violation. ``scan_clk`` presents 0.133 pF at the slow corner
(0.189 pF on run 77's layout). The floorplan check on run 89's placement
passed at 62.0%.

=================================== ================ ================ ================
Figure, ``func`` slow unless named  Release 1.1      Run 77           Release 1.2
                                    (runs 52, 53)                     (run 90)
=================================== ================ ================ ================
global route, setup WNS             +0.326 ns        +0.041 ns        +0.244 ns
global route overflow               607 tracks       241 tracks       305 tracks
routed before the ECO, setup WNS    +0.412 ns        +0.268 ns        +0.196 ns
cells added by the routed ECO       19               5                16
routed wire                         11.99 m          12.30 m          12.31 m
detailed-route violations           0                0                0
sign-off setup slack                +0.425 ns        +0.282 ns        +0.291 ns
sign-off hold slack                 +0.019 ns        +0.026 ns        +0.027 ns
sign-off ``power_mw``               35.33 mW         35.32 mW         35.37 mW
sign-off ``cell_area_um2``          2,998,800        3,020,090        3,007,790
``core_clk`` skew, insertion, slow  0.383, 2.544 ns  0.624, 2.873 ns  0.536, 2.770 ns
``core_clk`` skew, insertion, fast  0.246, 1.163 ns  0.291, 1.198 ns  0.298, 1.186 ns
=================================== ================ ================ ================

``core_clk`` meets its limits at both corners and misses the
specification's target at the slow corner by 0.036 ns of skew and
0.070 ns of insertion. Pairs 1 and 3 remain the latest sinks. Release
1.2 is signed off, and ``core_clk_skew`` leaves ``signoff/pending``.

Run 92 is CI (``.ci/run``) on a clean clone of ``54863c2`` with an empty
HOME. It passed in 32 minutes, beside the end of run 90, and its final
DEF is run 90's byte for byte.

Run 93 took run 89's build folder through the ECO rounds and final views
again on ``9d29956``, whose ``flow/eco.tcl`` differs from ``54863c2``'s
in one comment. Its final DEF is run 90's byte for byte.

Run 94 ran the clock-tree stage again in run 89's folder after the
balancing step took the flow's own ``net_driver`` in place of a copy of
it; its DEF is run 90's clock-tree DEF byte for byte.
