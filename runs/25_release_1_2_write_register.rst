Release 1.2: the outline at 62% and the registered write bus
============================================================

Release 1.1 started placement at 56.6% on the outline of RTL freeze, and
its global route overflowed by 607 tracks at the east end of the channel
of banks 4 and 5, where those banks' read data met the nets between the
write queue's two groups of cells (record 24). Release 1.2 derives the
outline again at 62% and changes the window buffer so that the queue
stands as one group and only a registered bus reaches the banks.

The write register
------------------

Each bank pair has a write register (row, word and the pair's two bank
enables, 75 flops behind one leaf clock gate), and a word that the queue
issues is written to its bank one cycle later. The grant must then keep
clear of the bank read in the next cycle. A first version tested the bank
of the read request itself, which needs the pipelines' want test. On the
first placement (run 58) that path, from a carrier's tap number through
the want test, the grant and 2.2 ns of bus to pair 3's register, missed by
0.530 ns. The grant now tests the bank of the carrier that the slot's
pipeline has chosen (``rd_chosen``, the fetch unit's choice register),
whether or not the read goes ahead, and the same path met at placement
(-0.097 ns before repair, +0.328 ns after the tree).

Two readings of the change against the specification found no fault in
the write register or the grant. They led to the choice above, and to
corrections of the specification: writes may follow ``FP`` by up to three
cycles, a word issued at a carrier enable is still written, a chosen
carrier that gives up its read holds its bank for a cycle, and an entry
that issues in its first cycle has only the arrival's late test (which
the RTL already did).

The ring protocol model (Protocol models, Ring model) now carries the
write register. The look-ahead grant passes with a wait bound of 10
cycles, the old grant test with a registered write gives a read and a
write of one bank in one cycle after 6 cycles, and the look-ahead test
with a direct write fails after 5. The RTL's grant on the chosen carrier
(``CHOSEN_GRANT``) passes every safety check, and at full size with the
wait count held at zero, but has no wait bound: a carrier that keeps
retrying an unwritten word in a bank holds a queued write to that bank
until a release. That is the retry finding that the specification already
states for reads, and it stays a finding.

The window unit bench has a test of a word issued the cycle before a read
of its bank, and an assertion on the bank macros' pins that fails if a
bank is read and written in one cycle or written at another row than the
issued word's. A copy of the RTL whose grant tests the bank being read
fails both (cycle 421 at ``PIPES = 2``). A copy that blocks nothing fails
at cycle 188, and one without ``rd_chosen`` fails every interpolator run.
``make unit`` passes 80 of 80 runs and the locked testbench 12 of 12.

Global route capacity
---------------------

Record 24 noted that global route reported about 200,000 more Metal4
tracks whenever the floorplan was rebuilt with changed variables. The
cause is the router, not the floorplan. When a congested route stops
gaining, the router moves Metal4 off its 0.48 um tracks to the least
pitch its rules allow and routes again, and says so once:

::

   [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, ...

Its capacity table then gives Metal4 1,529,403 tracks in place of
1,324,530, and the total rises from 4,299,637 to 4,501,668, the two
figures of record 22. A die of 2,900 by 2,230 um, a die 2,500 um wide and
run 47's channel kept the on-track figures. Global route now keeps to the
tracks (tools/), so every figure below from run 62 on is counted against
the same capacity for the same die. On release 1.1's layout the change
gives a byte-identical global route. Runs 58 to 61 took the switch, so
their overflow is counted against the larger capacity.

Floorplans
----------

Every run below is the flow from the floorplan to global route in
``func`` at the slow corner, with the fixed adjustments (0.3, 0.5 and
0.15), on the netlist of the write register with the chosen-carrier
grant. The variants were set by the environment variables that
``flow/settings.tcl`` reads. Runs 59 to 74 ran two or three side by side
at five or six threads each.

=== ================================================================ ========== ============ ============
Run Floorplan                                                        After tree Global route Overflow
                                                                     WNS (ns)   WNS (ns)     (tracks)
=== ================================================================ ========== ============ ============
58  2,770 x 2,146 um die, pair registers at the west ends, queue     +0.328     -1.106       2,188
    region 350 x 550 um east of the column
59  queue and the window buffer's write-side registers in one region +0.285     -0.569       5,329
    500 x 440 um under the north edge
60  queue alone, 400 x 350 um under the north edge                   +0.408     -1.175       2,338
61  60, with the bus buffered at the top of the write spine          +0.307     +0.067       1,826
62  61, lane strip 300 um                                            +0.396     +0.100       1,816
63  62, sine tables in the middle of their bands                     +0.442     -0.477       1,880
64  63, tables 100 um from the east edge                             +0.348     -0.095       1,383
65  62, tables at the bands' outer corners, 100 um from the edge     +0.354     -0.000       517
66  65, lane strip 270 um                                            +0.472     +0.342       417
67  66, an inclusive region for each pipeline's band                 stopped
68  65, with the same regions                                        stopped
69  66, channel of banks 4 and 5 at 110 um                           +0.512     +0.041       241
70  66, queue region 150 um further east                             +0.481     +0.013       752
71  69 and 70                                                        +0.212     +0.177       396
72  69, channel of banks 2 and 3 at 100 um                           +0.431     +0.074       456
73  channels of 90, 90, 110 and 80 um                                +0.435     -0.050       810
74  channels of 80, 100, 120 and 80 um, clock strip 130 um           +0.357     +0.050       275
=== ================================================================ ========== ============ ============

In run 58, 23 of the nets at the east end of the channel of banks 0 and 1
were the write bus, and 46 more ran along that channel. The router took
the shortest way from the queue to pair 0's register, through the channel,
although the queue stood under the north edge. From run 61 on the flow
buffers each of the 85 nets into the write registers once, with a fixed
buffer at the top of the write spine in the clock strip, and the channel's
east end then held read data alone.

With the east region at 71% (run 62), the overflow moved to pipeline 1's
sine table, which stood at the boundary between the two pipelines' bands.
The nets between the register file and the pipelines went round it on
both sides, and the 60 um between the table and the east edge overflowed
in the vertical direction. Moving the tables to the bands' middles moved
the congestion with them (runs 63 and 64). At the bands' outer corners,
with 100 um to the edge, nothing passes round them (run 65). Giving the
east region 60 um of the lane strip (run 66) then took the deskew strip
to 71% and the east region to 69%.

Inclusive regions for the pipeline bands (runs 67 and 68) stopped
placement: the placer closes a region that holds cells to every other
cell (``GPL-9040``), so the register file, the tracking loop and the
parser had 698,216 um2 of rows for 1,164,625 um2 of cells. The same
behaviour explains why record 22's region for the deskew unit broke every
run that had it.

Run 69 is the release floorplan. Its 241 tracks (tightest gcell 115%)
lie at the east ends of the channels of banks 2 to 5, where the read data
and the window buffer's response data leave for the pipelines, and at the
read spine's north end, where the parser's nets meet the clock strip.
Wider channels elsewhere (runs 72 to 74) moved the overflow without
removing it. The global-route target stays open in ``signoff/pending``
with its best figure.

The floorplan check
-------------------

Run 57 ran the two-sided floorplan check on release 1.1's layout (the
flow of ``258fec5``): ``FAIL utilization 56.6% is more than 0.5 from
62.0%``. On run 69's placement it passed at 62.0%.

Mutant survivors
----------------

Sign-off's mutant check on the working tree of this change, before
``tb_gap_hold`` was an extra bench (run 75, ``--only mutants``), caught
26 of 30 over all modules and 19 of 20 in the control logic, with
survivors 1, 15, 30, 31 and 110. The window buffer change added no
survivor, and the draw numbered the carrier survivors 30 and 31 (29 and
30 before). Each survivor now has a test at the level where it can be
seen, which fails on a copy of the RTL with the mutation and passes on
the RTL:

======== ================================================= ==================================================
Survivor Mutation                                          Test
======== ================================================= ==================================================
1        ``drain_deskew != 0`` stuck at 0                  ``tests/unit/top/tb_root_gates.sv``: every root
                                                           gate's enable against a model of its drain count
30       ``~issue`` inverted in ``running & behind &       ``tests/unit/interp/tb_carrier.sv``: FP, KP and
         ~issue``                                          want of one carrier against a cycle model
31       a carrier's ``running`` stuck at 1                the same bench, stopping a carrier in an issue
110      a constant of the gap record's compare narrowed   ``tests/unit/top/tb_gap_hold.sv``, at the ports
15       ``error_shifted[41]`` stuck at 0                  equivalent: ``tests/unit/run.sh proofs`` proves it
                                                           equal to the RTL, and bit 40 different
======== ================================================= ==================================================

Sign-off's mutated design is one flat netlist, so an extra bench sees
only the ports. Survivors 1, 30 and 31 change nothing there and stay in
sign-off's count. ``tb_gap_hold`` is counted as an extra bench from this
release on, and it failed on sign-off's own mutated netlist for 110.
Sign-off's prover did not decide 15 within its time, so 15 stays a
survivor in its count. Run 76 (``make signoff-ci`` on ``23492ff``, the
checks that CI runs) caught 26 of 30 over all modules (25 by the locked
testbench alone) and 20 of 20 in the control logic, with survivors 1, 15,
30 and 31.

The release layout
------------------

Run 77 is one ``make signoff`` on a clean checkout of ``ae28f6d`` in a
folder beside the specification's lock, so that sign-off's lock
comparison ran. Its flow reproduced run 69 from placement to global
route, at eight threads where run 69 had five. A first such run on
``23492ff`` was stopped: its write bus buffers had the names of their
nets, which sign-off's netlist reader refuses, so the gate simulation,
equivalence and parasitics checks failed on them. ``ae28f6d`` renames
the buffers and changes nothing else.

Sign-off gave SIGNOFF PASS, 29 checks passed, the rest not applicable:

::

   PASS  lock         3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=5.9444e+06 ... cell_area_um2=3.0201e+06 wire_length_um=1.2304e+07
            power_mw=35.323 period_ns=8 setup_slack_ns=0.2821 hold_slack_ns=0.026497

The project's scan check failed in run 77: its chain tracer followed a
scan flop's enable through at most 64 buffers, and the global-route
repair had strung 71 cells on one branch of the ``scan_en`` tree, so
1,087 flops whose enable does reach ``scan_en`` were reported off it.
The flush itself passed on all 13 chains. ``dceef0c`` lets the tracer
follow any number of buffers and inverters. On a copy of run 77's
netlist with one enable moved to a data net it still fails
(``FAULT 1 scan flops with SCE not on scan_en``), and on run 77's netlist
it passes (run 79, ``make scan-shift`` on run 77's build folder). The
71-cell branch was left as it is, since it meets timing in both modes.

Run 78 built the hand-off views on run 77's build folder
(``make handoff``), read them back and routed the test top of record 16
to the new abstract. The functional models' port windows lie within
0.018 ns of the block's own timing, and the shift models' within
0.070 ns (``dfe`` and ``scan_out`` outputs at the slow corner, against
0.055 ns in release 1.1). The test top reached all 332 block pins with no
router, check or antenna violation. ``scan_clk`` now presents 0.189 pF
at the slow corner, against 0.073 pF in release 1.1.

=================================== ================ ================
Figure, ``func`` slow unless named  Release 1.1      Release 1.2
                                    (runs 52, 53)    (run 77)
=================================== ================ ================
die                                 2,862 x 2,207 um 2,770 x 2,146 um
utilization at start                56.6%            62.0%
global route, setup WNS             +0.326 ns        +0.041 ns
global route overflow               607 tracks       241 tracks
tightest gcell                      117%             115%
routed before the ECO, setup WNS    +0.412 ns        +0.268 ns
cells added by the routed ECO       19               5
routed wire                         11.99 m          12.30 m
detailed-route violations           0                0
sign-off setup slack                +0.425 ns        +0.282 ns
sign-off hold slack                 +0.019 ns        +0.026 ns
sign-off ``power_mw``               35.33 mW         35.32 mW
sign-off ``cell_area_um2``          2,998,800        3,020,090
sign-off ``die_area_um2``           6,316,430        5,944,420
scan flops                          22,790           23,090
=================================== ================ ================

Of the project's own scripts on run 77, the four-state reset runs, the
crossing report, the power script and the equivalence proof passed:

::

   idle to full standard-cell power: 9.771823e-03 W / 1.059602e-01 W = 9.22% (limit 15.0%)
   sustained standard-cell power: 1.059602e-01 W (limit 0.152 W)
   POWER PASS
   equivalence: verdict EQUIVALENT, 73893 points compared, 7 s, 770 MB
   EQUIVALENCE PASS

The project's clock-tree script failed on run 77 at the slow corner:

::

   clock      sinks sram buffers ins_min ins_mean ins_max    skew  target s/i   limit s/i result
   core_clk   21711   11   12-17   2.248   2.483   2.873   0.624     0.5/2.7     0.6/3.0 FAIL

The latest sinks are the bank pairs' write registers behind their leaf
gates at the channels' west ends (2.856 to 2.873 ns, 15 buffer levels),
and the earliest the banks' clock pins (2.248 ns, 12 levels), read from a
copy of the report script that lists every sink. At the fast corner the
skew is 0.291 ns and passes. Release 1.1 had 0.383 ns. The tree builder
balanced the gated branches of the four new gates, which stand at the
far ends of the write spine, no closer than this. No fix was run before
the end of this record: the gated branches need balancing against the
banks in the clock-tree stage, followed by a new layout and sign-off.
The miss stays in ``signoff/pending``, and release 1.2 is not signed off.
