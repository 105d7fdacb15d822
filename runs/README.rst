Runs
====

One row for each run that decided something, newest last. Timing is
``core_clk`` at the slow corner with ideal clocks (no tree is built yet),
5% derates and the specification's uncertainties. Hold, DRC counts and
routed area wait for the clock tree and detailed routing. Area is the
standard-cell area of the placed design with scan flops, placement's
buffers left out.

=== ======================== ============ ========== ========== ==== ============ ===== ============ ======================
Run Commit                   Stage        WNS (ns)   TNS (ns)   Hold Overflow     DRC   Area (mm2)   Record
=== ======================== ============ ========== ========== ==== ============ ===== ============ ======================
1   ``fd9c492`` and control  synthesis    -1.39      -524                                3.90         01_first_synthesis
2   ``cbf55ff``              synthesis                                                               02_clock_gate_inference
3   ``d779b90``              placement                                                   76.7% util.  03_first_placement
4   ``d779b90``              placement    -0.552     -3.42                               2.83         03_first_placement
5   ``d779b90``              global route -0.128     -0.54           3,033 tracks        2.83         03_first_placement
6   ``5929a7a``              placement    -1.782                                         2.83         04_pipeline_timing
7   ``5929a7a``              global route -0.111                     not kept            2.83         04_pipeline_timing
8   ``d6938b9``              placement    +0.385     0                                   2.84         04_pipeline_timing
9   ``21d9a9e``              global route -0.054     -0.06           1,173 tracks        2.84         06_ci_rehearsal
10  ``523c058``              routed       +0.011                     648 tracks   0     3.22         07_first_route
11  ``ed20b15``              routed       +0.265                     329 tracks   0     3.22         08_first_signoff
12  ``520acb7``              routed       +0.265                     329 tracks   0     3.22         09_ties_outline_eco
13  ties in floorplan        routed       +0.141                     306 tracks   0                  09_ties_outline_eco
14  2,862 x 2,207 um         global route -0.137     -0.37           560 tracks                      09_ties_outline_eco
15  ties, ECO                routed       +0.015                     567 tracks   0     3.23         09_ties_outline_eco
16  lane regions             global route -14.555    -14604          21,938                          09_ties_outline_eco
17  ECO at 0.05 ns           routed       +0.015                     567 tracks   0                  09_ties_outline_eco
18  ECO split by mode        routed       +0.000                     567 tracks   0                  10_second_signoff
19  ``60cb80f``              RTL tests                                                                13_open_behaviour_tests
20  ``3dd0ee0`` views        hand-off                                                                12_handoff_readback
21  ``f691372``              bench                                                                   11_bench_seeds
22  ``fedb8e4``, sizing down routed       -0.195     -0.86           239 tracks   0                  14_flow_against_signoff
23  ``fedb8e4``              routed       +0.039                     239 tracks   0                  14_flow_against_signoff
24  ``70c6cb5``              routed       +0.063                     612 tracks                      14_flow_against_signoff
25  ``5c711b3``              routed       -0.354                     612 tracks                      14_flow_against_signoff
26  ``6814b0c``              routed       +0.071                     612 tracks   0                  14_flow_against_signoff
27  ``6814b0c``              sign-off     +0.071                     612 tracks   0     3.24         15_third_signoff
28  ``532660d`` views        pin access                              none         0                  16_pin_access
29  ``532660d`` views        hand-off                                                                17_shift_timing_models
30  ``d6bf2bb``              routed       +0.071                     612 tracks   0                  18_release_1_0_1
31  ``219413e``              hand-off                                                                18_release_1_0_1
32  ``d24a667``              routed       +0.071                     612 tracks   0                  18_release_1_0_1
33  ``532660d`` build        measurement                             612 tracks         3.24         19_release_measurements
34  ``c3b451b``              routed       +0.071                     612 tracks   0                  18_release_1_0_1
35  ``ae598b3``              synthesis                                                               20_leaf_clock_gates
36  strip 380 um             global route -4.123     -326.39         145,562                         21_write_path_west
37  strip 440 um             global route -10.327    -8138.23        139,076                         21_write_path_west
38  queue east, deskew reg.  global route -0.912     -13.15          64,097                          22_release_1_1_layout
39  both spines east         global route -4.743     -1334.20        45,359                          22_release_1_1_layout
40  deskew region            global route -6.642     -2972.63        42,984                          22_release_1_1_layout
41  ``3a20178``, no gates    global route -0.023     -0.02           84                              22_release_1_1_layout
42  gated, 1.0 floorplan     global route +0.060     0               669                             22_release_1_1_layout
43  queue east               global route -0.338     -1.31           1,251                           22_release_1_1_layout
44  ``532660d`` build        estimate     -0.82                                                      22_release_1_1_layout
45  ``de45c61``              routed       +0.149                     669 tracks   0                  22_release_1_1_layout
46  ``de45c61`` views        sign-off     +0.149                     669 tracks   0     2.97         23_release_1_1_signoff
47  channel 4/5 at 140 um    global route -0.605     -0.61           746                             24_estimate_fit
48  queue in clock strip     global route -0.826     -49.75          15,579                          24_estimate_fit
49  2,500 um die             floorplan                                                   70.9% util.  24_estimate_fit
50  ``de45c61`` build        estimate                                                                24_estimate_fit
51  fit 1.75 on run 45       routed       +0.412     0               607 tracks   0                  24_estimate_fit
52  ``54b51df`` clean        routed       +0.414     0               607 tracks   0                  24_estimate_fit
53  ``54b51df`` views        sign-off     +0.425     0               607 tracks   0     3.00         24_estimate_fit
54  ``54b51df`` views        hand-off                                                                24_estimate_fit
55  ``54b51df`` build        measurement                             607 tracks         3.00         24_estimate_fit
56  ``cb2a193`` CI           routed       +0.414     0               607 tracks   0                  24_estimate_fit
57  ``258fec5`` build        floorplan                                                   56.6% util.  25_release_1_2_write_register
58  2,770 x 2,146 um         global route -1.106     -3.19           2,188                           25_release_1_2_write_register
59  queue and write side     global route -0.569     -5.02           5,329                           25_release_1_2_write_register
60  queue region north       global route -1.175     -7.09           2,338                           25_release_1_2_write_register
61  bus buffered in strip    global route +0.067     0               1,826                           25_release_1_2_write_register
62  lane strip 300 um        global route +0.100     0               1,816                           25_release_1_2_write_register
63  tables mid-band          global route -0.477     -2.47           1,880                           25_release_1_2_write_register
64  tables 100 um from edge  global route -0.095     -0.09           1,383                           25_release_1_2_write_register
65  tables at outer corners  global route -0.000     0               517                             25_release_1_2_write_register
66  lane strip 270 um        global route +0.342     0               417                             25_release_1_2_write_register
67  pipeline band regions    placement    stopped                                                    25_release_1_2_write_register
68  pipeline band regions    placement    stopped                                                    25_release_1_2_write_register
69  channel 4/5 at 110 um    global route +0.041     0               241                             25_release_1_2_write_register
70  queue 150 um east        global route +0.013     0               752                             25_release_1_2_write_register
71  69 and 70                global route +0.177     0               396                             25_release_1_2_write_register
72  channel 2/3 at 100 um    global route +0.074     0               456                             25_release_1_2_write_register
73  channels 90, 90, 110, 80 global route -0.050     -0.05           810                             25_release_1_2_write_register
74  channels, strip 130 um   global route +0.050     0               275                             25_release_1_2_write_register
75  working tree, mutants    sign-off                                                                25_release_1_2_write_register
76  ``23492ff`` CI checks    sign-off                                                                25_release_1_2_write_register
77  ``ae28f6d`` clean        sign-off     +0.282     0               241 tracks   0     3.02         25_release_1_2_write_register
78  ``ae28f6d`` views        hand-off                                                                25_release_1_2_write_register
79  ``dceef0c`` on run 77    scan flush                                                              25_release_1_2_write_register
80  ``9bbf964`` CI           routed       +0.268     0               241 tracks   0                  25_release_1_2_write_register
81  tree variants, estimate  clock tree                                                              26_release_1_2_clock_balance
82  clusters of 100 um       routed                                                                  26_release_1_2_clock_balance
83  repair of the tree       routed                                                                  26_release_1_2_clock_balance
84  repair on run 77         routed                                                                  26_release_1_2_clock_balance
85  two-pass trees           clock tree                                                              26_release_1_2_clock_balance
86  fitted wires in tree     routed                                                                  26_release_1_2_clock_balance
87  balancing step           clock tree                                                              26_release_1_2_clock_balance
88  ``e34a369`` clean        sign-off     -0.232     -0.23           305 tracks   0                  26_release_1_2_clock_balance
89  ``54863c2`` on run 88    routed       +0.290     0               305 tracks   0                  26_release_1_2_clock_balance
90  ``54863c2`` clean        sign-off     +0.291     0               305 tracks   0     3.01         26_release_1_2_clock_balance
91  run 89's views           hand-off                                                                26_release_1_2_clock_balance
92  ``54863c2`` CI           routed       +0.290     0               305 tracks   0                  26_release_1_2_clock_balance
93  ``9d29956`` on run 89    routed                                                                  26_release_1_2_clock_balance
94  ``b8669b5`` on run 89    clock tree                                                              26_release_1_2_clock_balance
95  ``6301cb7`` working tree routed       +0.174     0               406 tracks   0                  27_release_1_3_faults
96  ``ac453b3`` clean        sign-off     +0.210     0               958 tracks   0     3.04         27_release_1_3_faults
97  run 96's views           hand-off                                                                27_release_1_3_faults
98  ``a2232fa`` CI           routed       +0.200     0               958 tracks   0                  27_release_1_3_faults
99  ``6118f02`` trial        routed       +0.235     0               611 tracks   0     2.99         28_release_1_3_ties_balance
100 ``1a132be`` trial        clock tree                                                              28_release_1_3_ties_balance
101 ``0d85201``              sign-off     +0.239     0               699 tracks   0     3.02         28_release_1_3_ties_balance
102 run 101's views          hand-off                                                                28_release_1_3_ties_balance
103 ``658df74`` CI           routed       +0.236     0               699 tracks   0                  28_release_1_3_ties_balance
104 ``bbcd81e`` CI           routed       +0.236     0               699 tracks   0                  28_release_1_3_ties_balance
105 ``742ed2a``              routed       +0.261     0               254 tracks   0                  29_release_1_4_seat
106 working tree             routed       +0.241     0               254 tracks   0                  29_release_1_4_seat
107 ``c1f477f`` on run 105   sign-off     +0.276     0               254 tracks   0     3.04         29_release_1_4_seat
108 run 105's clock tree     global route +0.06      0                                  3.02         29_release_1_4_seat
109 ``98a882d`` on run 105   routed       +0.203     0               275 tracks   0                  29_release_1_4_seat
110 working tree on run 105  routed       +0.235     0               255 tracks   0                  29_release_1_4_seat
111 working tree on run 105  global route -1.989     -70.43          241 tracks                      29_release_1_4_seat
112 ``a148b4e`` on run 105   sign-off     +0.234     0               255 tracks   0     3.03         29_release_1_4_seat
113 run 112's views          hand-off                                                                29_release_1_4_seat
114 ``85a781c`` CI           routed       +0.235     0               255 tracks   0                  29_release_1_4_seat
115 working tree of 2dedf36  routed       +0.199     0               1,297 tracks 0                  30_release_1_5_move
116 ``64c9931``              routed       +0.188     0               466 tracks   0                  30_release_1_5_move
117 run 116                  sign-off     +0.189     0               466 tracks   0     3.01         30_release_1_5_move
118 ``46a28d3`` on run 116   routed       +0.172     0               466 tracks   0                  30_release_1_5_move
119 run 118                  sign-off     +0.174     0               466 tracks   0     3.01         30_release_1_5_move
120 run 118                  power                                                                   30_release_1_5_move
121 run 118                  hand-off                                                                30_release_1_5_move
122 ``bddce05`` on run 116   routed       +0.213     0               466 tracks   0                  31_release_1_5_clock_tree
123 ``07313f4``              routed       +0.203     0               356 tracks   0                  31_release_1_5_clock_tree
124 ``d70a0c8`` on run 123   routed       +0.203     0               356 tracks   0                  31_release_1_5_clock_tree
125 run 123                  sign-off     +0.205     0               356 tracks   0     3.02         31_release_1_5_clock_tree
126 ``bae352e`` CI           routed       +0.172     0               466 tracks   0                  31_release_1_5_clock_tree
127 ``1a7a13a`` on run 123   routed       +0.247     0               356 tracks   0                  31_release_1_5_clock_tree
128 run 127                  sign-off     +0.254     0               356 tracks   0     3.02         31_release_1_5_clock_tree
129 run 127                  power                                                                   31_release_1_5_clock_tree
130 run 127                  hand-off                                                                31_release_1_5_clock_tree
131 ``1a7a13a``              routed       +0.247     0               356 tracks   0                  31_release_1_5_clock_tree
132 ``36df232`` CI           routed       +0.247     0               356 tracks   0                  31_release_1_5_clock_tree
133 ``fc7ad48``              routed       +0.247     0               356 tracks   0                  32_release_1_6_gap_record
134 ``90aac05``              routed       -0.102     -0.37           841 tracks   0                  32_release_1_6_gap_record
135 ECO on run 134           routed       -0.021     -0.02           841 tracks                      32_release_1_6_gap_record
136 ``69e1065`` on run 134   routed       +0.014     0               841 tracks                      32_release_1_6_gap_record
137 ``b312787`` on run 134   routed       +0.007     0               1,104 tracks 0                  32_release_1_6_gap_record
138 run 137                  sign-off     +0.008     0               1,104 tracks 0     3.02         32_release_1_6_gap_record
139 run 137                  power                                                                   32_release_1_6_gap_record
140 run 137                  hand-off                                                                32_release_1_6_gap_record
141 run 137                  sign-off     +0.008     0               1,104 tracks 0     3.02         32_release_1_6_gap_record
=== ======================== ============ ========== ========== ==== ============ ===== ============ ======================

Runs 8 and 9 are one flow run; run 9 was repeated on a clean checkout
and gave the same figures (06_ci_rehearsal). Testbench and mutant runs
are in 05_testbench_findings and 11_bench_seeds. Run 19 is the bench
at eight seeds, with no layout.

Runs 10 and 11 give routed, extracted timing at the slow corner; overflow is the global route's count against the adjusted
capacity before detailed routing. Routed hold at the fast corner was
+0.052 ns (func) in both runs; the Hold column is too narrow for it.

Run 3 was the first cut of 2,550 by 2,100 um. Runs 13 and 14 ran on
working trees between ``520acb7`` and the commit that adds record 09;
run 13 failed sign-off's electrical check on 30 SRAM pins, and run 14
was stopped in detailed routing once run 13 showed the same tie fault.
Run 15 is the flow of ``3dd0ee0``, the layout that the second whole
sign-off read. Run 17 was the ECO before it, with a hold margin of
0.05 ns and no load repair, whose sign-off electrical and slack checks
failed. Runs 16 and 18 ran on working trees after ``3dd0ee0`` and were
dropped: run 16 added lane regions and was stopped after global route,
and run 18 split the ECO by mode with margins of 0.15 ns.

Run 19 is no flow run. It ran the unit tests, the model checks, the
bench and sign-off's coverage check on the RTL of ``21d9a9e``.

Run 20 built the hand-off views from the build folder of run 15 and read
them back. It changed no layout, so its figures are the port windows in
record 12.

Run 21 is no flow run either. It ran the bench at eight seeds and
sign-off's bench and mutant checks after the bench's latency and queue
checks were tightened (record 11).

Runs 22 to 26 give the flow's final timing, which reads the open
extraction scaled for the slow corner and the Liberty that sign-off
reads (record 14). Run 22 ran on the working tree of ``fedb8e4`` before
its ECO stopped sizing cells down, and run 25 was dropped.

Run 27 is the third whole sign-off on the layout of run 26, with
SIGNOFF PASS; its WNS is sign-off's own (setup +0.071 ns, hold
+0.019 ns) and its area sign-off's cell area.

Run 28 routed a test top to the pins of the hand-off abstract of the
release layout; its overflow and DRC columns are the top's. Run 29 wrote
the timing models of mode shift from the same views and read them back.
Runs 30, 32 and 34 are CI on clean clones, whose flow built the final DEF of
run 26 byte for byte, so their timing is run 26's. Run 31 built the
hand-off views on run 30's build folder and read them back.

Run 33 measured the release layout by unit and group on the build of
``532660d`` and the power run's trace. It changed nothing.

Run 35 is no flow run. It synthesized the RTL with leaf clock gates and
ran the unit tests, the bench and sign-off's function checks on it.

Runs 36 to 44 ran on working trees after ``3a20178`` and are not kept as
layouts. Their WNS is the global route's in ``func`` at the slow corner
(run 44 times release 1.0's global route with another estimate). Run 45
is release 1.1's layout, with the final timing of the flow.

Runs 47 to 49 ran on the working tree of ``a5aa1d9`` with variables that
were not kept (record 24). Run 50 is ``make estimate-fit``'s scripts on
run 45's build. Run 51 took run 45's clock-tree stage through global
route, routing and the first ``func`` repair round with the fitted
estimate; its WNS is the routed timing before the repair. Run 52 is the
flow of one ``make signoff`` on a clean checkout of ``54b51df``, and run
53 the sign-off and the project's scripts of that same command; run 54
built the hand-off views on that build and read them back, and routed
the test top to the new abstract. Run 55 measured that layout by unit
and group (``make measure``). Run 56 is CI on a clean clone, whose
final DEF is run 52's byte for byte.

Runs 57 to 78 are release 1.2's (record 25). Run 57 is the floorplan check
on release 1.1's layout, which fails on its 56.6% start. Runs 58 to 74
ran on working trees between ``c65ddb3`` and ``23492ff``, with the
floorplan variants set by environment variables, and are not kept as
layouts except that run 69's variant became the release floorplan. Their
WNS is global route's in ``func`` at the slow corner. Runs 58 to 61
counted their overflow against the capacity of the router's closer
Metal4 pitch; from run 62 on global route keeps to its tracks. Run 75 is
sign-off's mutant check alone on the working tree, and run 76 the checks
that CI runs from sign-off (``make signoff-ci``). Run 77 is one
``make signoff`` on a clean checkout of ``ae28f6d`` with the
specification's lock beside it; its WNS is sign-off's and its global
route and ECO are those of run 69. Run 78 built the hand-off views on
that build folder, read them back and routed the test top to the new
abstract. Run 79 is the scan flush with the corrected chain tracer of
``dceef0c`` on run 77's netlist. Run 80 is CI on a clean clone of
``9bbf964`` with an empty HOME (33 minutes), whose final DEF is run 77's
byte for byte.

Runs 81 to 94 are record 26's. Runs 81 to 87 started from run 77's
placement; runs 81, 85 and 87 stopped after the clock tree and read it
on the placement's estimate, and runs 82, 83 and 86 ran three side by
side at five or six threads. Run 84 started from run 77's routed layout.
Run 88 is ``make signoff`` on a clean checkout of ``e34a369``; its WNS
is the flow's final timing on the one end that sign-off's slack check
failed, and it was stopped after that check. Run 89 took run 88's build
folder through the ECO rounds again on ``54863c2``. Run 90 is one
``make signoff`` on a clean checkout of ``54863c2`` with the
specification's lock beside it; its WNS is sign-off's, and its final DEF
is run 89's byte for byte. Run 91 built the hand-off views on run 89's
build folder, read them back and routed the test top to the abstract.
Run 92 is CI on a clean clone of ``54863c2`` with an empty HOME (32
minutes, beside the end of run 90), whose final DEF is run 90's byte for
byte; its WNS is the flow's final timing. Run 93 repeated the ECO
rounds and final views on ``9d29956`` in run 89's folder, after a
comment change, and gave run 90's final DEF byte for byte.

Runs 95 and 96 are record 27's. Run 95 is a trial layout of ``6301cb7``
with the window buffer's mend and a working copy of the pipelines'
fetch; its WNS is the last ECO round's before it ran. Run 96 is
``make flow`` on a clean checkout of ``ac453b3`` with the
specification's lock beside it, then sign-off (``--record``) and the
project's scripts on that build folder at ``6869711``, whose
commits after ``ac453b3`` change no layout stage (the final timing
reports were made again with ``b02d0ca``'s path-delay list); its WNS is
sign-off's. Run 97 built the hand-off views on a copy of run 96's build
folder, read them back and routed the test top to the abstract.
Run 98 is CI on a clean clone of ``a2232fa`` with an empty HOME (41
minutes, beside run 96's sign-off and run 97), whose final DEF is run
96's byte for byte; its WNS is the flow's final timing.

Runs 99 to 103 are record 28's. Run 99 is ``make flow`` on a checkout
of ``6118f02`` with run 96's synthesized netlist; its WNS is the flow's
final timing and its area sign-off's cell area from a partial run
(``--only slack,electrical,placement,goals,clocks``). Run 100 took the
same netlist through the clock-tree stage of ``1a132be`` and was stopped
at global route. Run 101 is ``make flow`` on a checkout of ``0d85201``
with run 96's synthesized netlist, then sign-off (``--record``) and the
project's scripts on that build folder; its WNS is sign-off's. Run 102
built the hand-off views on run 101's build folder, read them back and
routed the test top to the abstract. Run 103 is CI on a clean clone of
``658df74`` with an empty HOME (34 minutes), whose final DEF is run
101's byte for byte; its WNS is the flow's final timing. Run 104 is CI
on a clean clone of ``bbcd81e``, the commit that names release 1.3,
with an empty HOME (34 minutes), whose final DEF is run 101's byte for
byte. Two CI attempts failed and are not rows: one on ``0d85201`` beside
run 101's sign-off and power run stopped when the disk filled, and one
on ``bbcd81e`` was spoiled by a second CI started in the same clone.

Runs 105 to 113 are record 29's. Run 105 is ``make flow`` of
``742ed2a``, the mended RTL with release 1.3's flow, in a build folder
whose stages all ran again; its WNS is the flow's final timing. Runs 106
to 112 take run 105's stages up to the clock tree as they are, since
their inputs did not change, and run the later stages again in the same
folder. Run 106 put the SRAM clock buffers after the ECO rounds and was
taken back. Run 107 (``c1f477f``) puts them before the ECO rounds; its
WNS and area are those of a partial sign-off (``--only
slack,electrical,placement,goals,clocks``). Run 108 is global route
alone on a copy of run 105's shift-hold stage, with the area recovery
added by hand; its WNS is global route's and its area run 107's less
the cells it took away. Runs 109 and 110 took the recovery through
routing and were stopped in the ECO rounds; their WNS is the routed
timing before the ECO. Run 111 was stopped after global route. Run 112
(``a148b4e``) is the release layout; sign-off (``--record``) and the
project's scripts ran on its build folder, and its WNS is sign-off's.
Run 113 built the hand-off views on run 112's build folder, read them
back and routed the test top to the abstract.
Run 114 is CI on a clean clone of ``85a781c`` with an empty HOME (50
minutes, every bench run included), whose final DEF is run 112's byte
for byte; its WNS is the flow's final timing.

Runs 115 to 121 are record 30's. Run 115 is ``make flow`` on a working
tree of ``2dedf36`` with global route's recovery keeping the scan clock
delay cells, stopped after its final timing when an edit of the RTL made
its last step build again from synthesis; its WNS is the flow's final
timing and its overflow global route's. Run 116 is ``make flow`` on a
checkout of ``64c9931``; its WNS is the flow's final timing. Run 117 is
sign-off (``--record``) and the project's scripts on run 116's build
folder. Run 118 takes run 116's build folder from the routed clock stage
on with the flow files of ``46a28d3``; its WNS is the flow's final
timing. Run 119 is sign-off (``--record``) on run 118's views from a
checkout of ``46a28d3``, run 120 is ``make power`` on run 118, and run
121 built the hand-off views on run 118's build folder, read them back,
routed the test top to the abstract and ran the project's other scripts.

Runs 122 to 130 are record 31's. Run 122 is ``make flow`` of a working
tree of ``bddce05`` on run 116's build folder, which took the routed
stages from the clock stage on. Run 123 is ``make flow`` of a working
tree of ``07313f4``'s content with run 116's synthesis copied in, which
took every stage from the floorplan on. Run 124 is ``make flow`` of a
working tree of ``d70a0c8``'s content on a copy of run 123's build
folder, which took the routed stages from the clock stage on; its
sign-off was stopped. Run 125 is sign-off (``--record``) on run 123's
views from a working tree of ``07313f4``'s content. Run 126 is CI on a
clean clone of ``bae352e`` with an empty HOME (88 minutes on a busy
machine), whose final DEF is run 118's byte for byte; its WNS is the
flow's final timing. Run 127 is ``make flow`` of a working tree of
``1a7a13a``'s content on another copy of run 123's build folder, from
the clock stage on. Run 128 is sign-off (``--record``) on run 127's
views, run 129 ``make power`` on run 127, and run 130 built the hand-off
views on run 127's build folder, read them back, routed the test top to
the abstract and ran the project's other scripts. Run 131 is ``make flow`` of
a clean clone of ``1a7a13a``, whose final DEF is run 127's byte for
byte. Run 132 is CI on a
clean clone of ``36df232`` with an empty HOME (91 minutes, every bench
run included), whose final DEF is run 127's byte for byte. The WNS of runs 122 to 124, 127 and 131 is the flow's final
timing, and that of runs 125 and 128 sign-off's.

Runs 133 to 141 are record 32's. Run 133 is ``make flow`` of a working
tree of ``fc7ad48``'s content on this machine, release 1.5's flow, whose
figures are run 127's. Run 134 is ``make flow`` of a working tree of
``90aac05`` from synthesis on. Run 135 took run 134's routed database
through the ECO rounds again, keeping the SRAM read paths that meet setup
out of the setup repair, and run 136 did so with ``69e1065``; its
sign-off was run for the electrical, slack and clock checks alone, and
electrical failed. Run 137 is ``make flow`` of a working tree of
``b312787`` on run 134's build folder, from the clock tree on. Run 138 is
sign-off (``--record``) on run 137's views from a working tree of
``4146db6``, run 139 ``make power`` on run 137, run 140 the project's
other scripts and the hand-off on run 137's build folder, and run 141 the
whole sign-off again (``--record``) from a working tree of ``b83c567``.
The WNS of runs 133 to 137 is the flow's final timing, and that of runs
138 and 141 sign-off's.
