Release 1.5: clock-pin slew and the tree's leaf slew aim
========================================================

Release 1.5's first layout (record 30, run 118) failed sign-off on the
slew of 13 clock pins at the typical corner, and ``make power`` missed its
limit by 0.40 mW. These runs mend the routed clock stage and set the
tree builder's slew aim, on the same RTL, outline and placement. All ran
at eight threads.

The unit bench of the window buffer
-----------------------------------

CI on release 1.5's last commit failed in the window buffer's unit bench
at both pipeline counts: its test of an out-of-order write still
expected the earlier read rule, under which a read of word 11 returned
*unwritten* while word 10 of the same carrier waited in the write queue.
Under release 1.5's rule a read waits only for its own word, so word 11,
which had completed its write, comes back valid with its data. The test
now expects that and checks that word 10 still waits in the queue when
word 11 is read (``bae352e``). It fails on the queue of the earlier rule
(``64c9931``'s parent) at both pipeline counts and passes on release
1.5's.

CI on a clean clone of ``bae352e`` with an empty HOME (run 126) then
passed in 88 minutes on a busy machine, and its final DEF is run 118's
byte for byte.

Two mutants that sign-off's bench leaves alive were made by hand on the
same statements, in every instance, and run on the unit benches. Bit 11
of the write queue's copy of each entry's fetch pointer stuck at 1
(survivor 6) fails the window unit bench at both pipeline counts ("bank
4 read without a ready request"). A carrier's ``running`` register held
at 1 (survivor 29) fails the carrier unit bench at seeds 1 to 3 (``FP``
one word ahead of the model's). Sign-off's mutant count runs only the
top-level bench, so it does not count these.

The routed clock stage
----------------------

On run 118 the 13 pins hung on ``clkbuf900048``, the last buffer of a
chain in front of seven write-queue flops that a leaf of ``sg13g2_buf_8``
had driven over about 470 um. Read on run 118's routed clock stage with
its extraction, those pins saw 0.325 ns at the slow corner and 0.214 ns
at the typical one (on the slow corner's wires), and the chains' next
groups 0.248 and 0.228 ns at the slow corner. The stage now sizes each
chain's last buffer up one drive step a round (``sg13g2_buf_2``, ``_4``,
``_8``, ``_16``), up to three rounds, while a pin of its group reads more
than 0.20 ns at the slow corner on wires estimated from the placement,
and legalizes the resized buffers beside the locked cells (``bddce05``).

Run 122 is ``make flow`` of a working tree of ``bddce05`` on run 116's
build folder, which took the routed stages from the clock stage on. The
stage put the same 56 buffers in front of 51 groups and took five last
buffers to ``sg13g2_buf_4``, those of the groups read at 0.207 to 0.286
ns. The final timing met setup by 0.213 ns and hold by 0.021 ns, and the
clock report passed with ``core_clk`` at 0.582 ns of skew at the slow
corner. Run 122 was not signed off: run 123 below replaced it as the
release layout.

The tree's leaf slew aim
------------------------

The tree builder aimed its leaves at 93.6 ps on register clock pins at
the slow corner, a figure it takes from the libraries. The clock-pin
limit is 150 ps at the typical corner, where the slews read about two
thirds of the slow corner's, so the leaves were held to about 60 ps at
the typical corner and their drivers were sized for it. A register's
clock-pin energy in the kit's typical Liberty moves by about 2.5%
between 0.1 and 0.33 ns of input slew. A walk of run 118's core clock
tree with the workload's activity put 2.64 mW in the always-running top
(172 cells, 15 levels) and 12.5 mW behind the seven root gates, most of
it in the last two levels, whose drivers are ``sg13g2_buf_4`` and
``sg13g2_buf_2``.

The settings now give the tree builder a slew aim of 0.15 ns at the slow
corner (``tree_max_slew``, passed as ``-max_slew``; ``9550284`` and
``07313f4``). On run 116's placement the core clock tree has 4,920
buffers against 5,613, 1.03 m of wire against 1.06 m, and 466 ps of
skew against 530 ps, with its largest slew at a register 182.7 ps at the
slow corner. The workload's activity of run 120 on the placed trees,
with wires estimated from the placement, gave:

============================= ================== ==================
Placed tree, typical corner   Run 116            Run 123
============================= ================== ==================
clock cells                   6,144, 17.24 mW    5,523, 15.62 mW
clock group                   18.32 mW           16.69 mW
all cells and SRAMs           104.35 mW          102.60 mW
============================= ================== ==================

Run 123 is ``make flow`` of a working tree of ``07313f4``'s content from
synthesis on (synthesis was taken from run 116's build folder, whose RTL
and synthesis script it shares). Placement is run 116's. Global route met
setup by 0.015 ns and overflowed by 356 tracks (466 on run 116). The
routed clock stage moved only three SRAM clock pins that arrived before
the earliest flop, with 5 buffers, and took one last buffer to
``sg13g2_buf_4``. The ECO rounds changed 29 cells (266 on run 118). The
final timing met setup by 0.203 ns (mode ``func``, slow corner) and
hold by 0.038 ns (``func``) and 0.020 ns (``shift``) at the fast corner.
The route check and the clock report passed:

======== ===================================== =====================================
Clock    Run 118, slow: min, mean, max, skew   Run 123, slow: min, mean, max, skew
======== ===================================== =====================================
core_clk 2.272, 2.396, 2.856, 0.584            2.189, 2.326, 2.602, 0.413
======== ===================================== =====================================

At the fast corner ``core_clk`` spreads over 0.247 ns with 1.147 ns of
insertion (0.313 and 1.222 on run 118).

Sign-off on run 123 (run 125, ``--record``, from a working tree of
``07313f4``'s content) passed 28 checks and failed ``clocks`` on the slew
of 7 clock pins at the typical corner:

::

    FAIL  clocks       23 of 25 items passed, 2331 s
            fail slew/func/typ_1p20V_25C: 179.49 ps (at most 150), g_pipe[0].u_interp_pipe.g_carrier[1].u_carrier.g_entry[1].word[34]$_DFF_PN0_/CLK; 7 of 23408 pins over
            fail slew/shift/typ_1p20V_25C: 179.49 ps (at most 150), g_pipe[0].u_interp_pipe.g_carrier[1].u_carrier.g_entry[1].word[34]$_DFF_PN0_/CLK; 7 of 23408 pins over

Its ``power_mw`` read 34.40 mW, its setup and hold slack +0.205 and
+0.016 ns, and its cell area 3,020,022 um2. The worst pins hang on a
leaf of ``sg13g2_inv_16`` whose three flops of a pipeline's tap cache lie
up to 770 um apart, at 0.240 ns on the routed wires at the slow corner:
a larger driver cannot mend such a leaf. The tree builder meets its aim
on the wires it estimates, and a routed leaf can come out slower.

Slow leaves on the routed layout
--------------------------------

The routed clock stage now starts by sizing up, one drive step a round,
the driver of every register clock pin that reads more than the aim on
the routed wires at the slow corner, and puts each such pin of a leaf
whose driver has no larger drive behind a buffer of its own beside it
(``d70a0c8``). A first form of the stage, never committed, put all the
pins over the aim of such a leaf behind one buffer at their centre; on
run 123's routed database that buffer was taken up to ``sg13g2_buf_16``
for three pins about 770 um apart, so the stage was stopped there and
each pin got a buffer of its own. Run 124 is the routed stages of
``d70a0c8`` on run 123's build folder: the stage sized up five leaf drivers and split the leaf
above. Its final layout, read with its extraction at the slow corner,
still had four pins of another leaf of ``sg13g2_inv_16`` at 0.196 to
0.199 ns, which read 0.171 to 0.175 ns at the typical corner on the same
wires: on a long leaf wire, whose resistance sets the slew, the typical
corner reads up to three quarters of the slow corner, not the two thirds
that the aim of 0.20 ns allowed for. Its sign-off was stopped, and its
clock report read 0.472 ns of ``core_clk`` skew at the slow corner.

The stage now aims at 0.18 ns (``1a7a13a``). Run 127 is the routed
stages of ``1a7a13a`` on run 123's build folder, the release layout. The
stage sized up eight leaf drivers, split two leaves (seven pins, each now
behind an ``sg13g2_buf_4``), and put 6 buffers in front of three SRAM
clock pins that came before the earliest flop, two of them taken to
``sg13g2_buf_4``. The ECO rounds changed 34 cells. The final timing met
setup by 0.247 ns (mode ``func``, slow corner) and hold by 0.028 ns
(``func``) and 0.020 ns (``shift``) at the fast corner.

The clock report passed at both corners:

======== ===================================== =====================================
Clock    Run 118, slow: min, mean, max, skew   Run 127, slow: min, mean, max, skew
======== ===================================== =====================================
core_clk 2.272, 2.396, 2.856, 0.584            2.189, 2.327, 2.662, 0.473
======== ===================================== =====================================

At the fast corner ``core_clk`` spreads over 0.270 ns with 1.169 ns of
insertion. ``rx_clk2``'s insertion at the slow corner is 1.314 ns, over
its target of 1.2 ns and within its limit of 1.5 ns (1.077 ns on run
118). The largest clock-pin slew at the typical corner, read on the
slow corner's wires, was 0.132 ns before sign-off.

Sign-off and the project's scripts
----------------------------------

Run 128 is sign-off (``--record``) on run 127's views from a working
tree of ``1a7a13a``'s content:

::

    PASS  clocks       25 of 25 items passed, 2256 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The largest clock-pin slew at the typical corner is 117.58 ps, on a
tap-cache flop of pipeline 0.

======================================= ================== ================== ==================
Figure (sign-off)                       Run 119            Run 125            Run 128
======================================= ================== ================== ==================
setup, hold slack                       +0.174, +0.021 ns  +0.205, +0.016 ns  +0.254, +0.016 ns
clock-pin slew, typical                 197 ps (13 over)   179 ps (7 over)    118 ps (none over)
``scan_clk`` port skew, shift, slow     0.114 ns           0.110 ns           0.111 ns
``power_mw``                            35.51 mW           34.40 mW           34.41 mW
cell area                               3,006,738 um2      3,020,022 um2      3,020,223 um2
wire                                    12.58 m            12.50 m            12.50 m
mutants, all and control                86.7%, 85.0%       86.7%, 85.0%       86.7%, 85.0%
======================================= ================== ================== ==================

Sign-off's clock power fell from 11.39 mW on run 116 (record 30) to
10.35 mW. The cell area rose by 13,500 um2 against run 118 and stays
9,800 um2 inside its goal; its share by stage was not traced.

``make power`` on run 127 (run 129) passes:

::

    idle to full standard-cell power: 9.078566e-03 W / 1.057706e-01 W = 8.58% (limit 15.0%)
    sustained standard-cell power: 1.057706e-01 W (limit 0.107 W)
    POWER PASS

The sustained figure fell from 107.40 mW on run 118 to 105.77 mW. Its
testbench on the RTL was built in another build folder from the same
RTL and bench and copied in, and the netlist's bench was built for run
127's netlist.

Run 130 built the hand-off views on run 127's build folder and read them
back within 0.018 ns in mode ``func`` and 0.035 ns in mode ``shift``;
the test top reached 332 of 332 pins with no violation, and ``scan_clk``
presents 0.110 pF (slow) and 0.090 pF (fast). The project's other
scripts passed on it: the route check, the clock and crossing reports at
both corners, the scan flush of 23,274 flops in 13 chains, the reset
states of the RTL and the netlist, the checks that catch their broken
copies, and equivalence with the RTL and its fault run. Equivalence
first stopped because the copied build folder lacked synthesis's stage
hints; with them copied from run 116's synthesis, which run 123 shares,
it passed. Synthesis, placement and global route are run 123's, whose
floorplan check and early sign-off are those of CI on run 116's
placement (run 126), which is the same placement byte for byte.

Run 131 is ``make flow`` of a clean clone of ``1a7a13a`` from synthesis
on, at eight threads: its final DEF and netlist are run 127's byte for
byte, so the stages that runs 123 and 127 took in separate build folders
come out the same from one build. Run 132 is CI on a clean clone of
``36df232`` with an empty HOME: it passed in 91 minutes, every bench run
included, and its final DEF is run 127's byte for byte.
