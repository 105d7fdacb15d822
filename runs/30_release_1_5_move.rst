Release 1.5: late words written, fetch pointer after a move, starting carriers
==============================================================================

Release 1.4's two mends left faults of their own. A move of a carrier's
position backwards to the tracking loop's ``d`` set ``KP`` below ``FP``.
Words between that had been dropped as late were fetched again and came
back valid with the previous lap's data, and before ``START`` the words
between arrived after ``FP`` had passed them, so they were dropped and the
first samples were underruns. With three pipelines at the stated sum of
5.3 samples, a carrier that started beside one at 2.3 was served only in
turn with carriers that fetch ahead of need, and its first samples could
be underruns. These runs lay out the mended RTL on release 1.4's outline
and flow. All ran at eight threads.

The mends
---------

* A word that arrives behind ``FP`` is queued and written like any other.
  It counts as late only once its carrier has released a sample, and a
  queued word is written even when ``FP`` passes it while it waits. A
  move backwards therefore reads every word with its own data, and
  headers before ``START`` lose no word (specification, Pointers).
* In the cycle after a move, ``FP`` goes back to ``KP`` unless the cache
  holds four valid words (Fetching and scheduling).
* A read returns *unwritten* only when its own word waits in the write
  queue (Reads). The ring model found that a late word, which now waits
  for its bank, otherwise held back every read of its carrier while that
  carrier's ready flag let the reads take its bank.
* Starting carriers form a group of their own in the fetch, after the
  critical and urgent carriers and before those that fetch ahead of need.

Each fault has bench runs that fail on release 1.4's RTL at seed 1 and
pass on release 1.5's:

===================== ======================================= ================================= ========
Run                   Input                                   Release 1.4                       1.5
===================== ======================================= ================================= ========
``stale_after_move``  TRACK set after 40 open-loop headers    13 wrong samples (2,577 to        pass
                      on a carrier whose taps run 3,000 Tc    2,589), each with a tap of the
                      ahead of its writes                     previous lap
``stale_after_drift`` TRACK cleared, DRIFT runs the taps      27 and 29 wrong samples from      pass
                      ahead for four headers, TRACK set again sample 764
``seat_before_start`` 17 or 18 headers before START, frames   5 to 7 underruns from sample 0    pass
                      in real time, four sessions             in every session
``start_beside_fast`` PIPES = 3, four carriers started over   5 underruns from sample 0 of the  pass
                      4,000 Tc beside one at 2.3, 240         last carrier to start, in session
                      sessions                                2
===================== ======================================= ================================= ========

``start_beside_fast`` finds the fault seldom: at 80 sessions seeds 2 to 4
passed on release 1.4, and seed 1 fails in one session of 240. The other
three fail at seeds 1 and 2. The window unit bench reads a late word
again after its pointer moves back, and checks that a word behind ``FP``
before the first release is not counted.

The ring protocol model follows the new rules (``LATE_WRITTEN`` and
``EXACT_PROBE``). Its wait bound leaves out late words, for which no read
waits, and the ready-flag run uses a queue of two entries, because at
three it ran past 15 minutes.

Layout
------

Run 115 was ``make flow`` on a working tree of ``2dedf36`` with the
global-route change below. It met setup by 0.199 ns and hold at both
corners, and the routed ECO's shift round changed 47 cells. A change of
the RTL during its last step made it build again from synthesis, and it
was stopped there, so its views are not complete.

Release 1.4's sign-off failed on the port skew of ``scan_clk`` in mode
``shift``, because global route's area recovery, which times only the
functional mode, shrank the delay cells that the shift stage puts ahead
of the shorter domains' clock muxes. The recovery now keeps those cells
as it keeps the earlier hold cells (``flow/groute.tcl``), and the routed
ECO's shift round repairs far fewer paths.

Run 116 is ``make flow`` on a checkout of ``64c9931``. Synthesis gave
158,248 cells (158,183 on release 1.4), and the floorplan check reads
62.2%. Global route missed setup by 0.018 ns on one endpoint (the APB
bridge's register address to the register file's read data) with 466
tracks of overflow, 370 of them at the south end of the bank column. The
routed layout met setup by 0.214 ns before the ECO, and the ECO rounds
changed 182 cells (47 in the shift rounds, against 468 on run 112). The
final timing met setup by 0.188 ns. Sign-off on it (run 117) passed
every check, and its only failures were the pending rows of the port
skew of ``scan_clk`` and of ``power_mw``, under which nothing failed any
more: ``scan_clk``'s port registers spread over 0.138 ns in mode
``shift`` at the slow corner, ``power_mw`` read 35.48 mW and the cell
area 3,005,750 um2. The project's scripts passed except the clock
report::

    core_clk   21895   11   12-15   2.187   2.394   2.855   0.669     0.5/2.7     0.6/3.0 FAIL

The earliest sinks were the tracking loop's history SRAM (2.187 ns) and
banks 0 and 1 (2.227 ns), each behind one of the routed stage's buffers,
and then a few leaves of flops in the tracking loop and pipeline 1 from
2.245 ns. The latest were the write registers of bank pair 3 (2.855
ns), so even without the SRAMs the skew was 0.61 ns. The routed stage
now moves every core_clk sink that arrives more than 0.55 ns before the
latest one, and every SRAM clock pin before the earliest flop, behind a
chain of ``sg13g2_buf_2`` beside its leaf's driver, one for each 0.1 ns
that it lacks, and never past the latest sink (``46a28d3``). One buffer
had added about 0.11 ns on run 116.

Run 118 is the release layout: the routed stages of ``46a28d3`` on run
116's build folder. The stage put 56 buffers in front of 51 groups of
clock pins (three in front of the history SRAM, which lacked 0.209 ns).
The routed layout met setup by 0.110 ns and missed hold by 0.116 ns on
156 endpoints before the ECO, and the ECO rounds changed 266 cells (191
in the first functional round, 56 in the first shift round). The final
timing meets setup by 0.172 ns (mode ``func``, slow corner) and hold by
0.021 ns (fast corner). The clock report passes at both corners:

======== ===================================== =====================================
Clock    Run 116, slow: min, mean, max, skew   Run 118, slow: min, mean, max, skew
======== ===================================== =====================================
core_clk 2.187, 2.394, 2.855, 0.669            2.272, 2.396, 2.856, 0.584
======== ===================================== =====================================

At the fast corner ``core_clk`` spreads over 0.313 ns with 1.222 ns of
insertion.

Power
-----

A comparison of release 1.4's layout (run 112) with release 1.3's first
(run 96), cell by cell from sign-off's power table and from ``make
power``'s activity recomputed per instance, put most of release 1.4's
rise in the always-running top of the core clock tree: 216 buffers
against 174 for the same 574 sinks, 0.48 mW in both figures, because the
tree builder padded the ungated sinks further to match deeper gated
branches. The routed ECO's 433 shift hold cells added 0.21 mW to ``make
power``. The carriers' position clock gates, the start subtractors and
the SRAM clock buffers together came to less than 0.25 mW. Gating the
start subtractors' input with the seat request was tried in synthesis
and added about 7,800 um2 of cells, so it was taken back.

On run 116 the top of the tree has 171 buffers (239 on the trial run
115), and sign-off's ``power_mw`` read 35.48 mW (run 117), clock power
11.39 mW against 11.99 on run 112. ``make power`` on run 118 (run 120):

::

    idle to full standard-cell power: 9.630327e-03 W / 1.074010e-01 W = 8.97% (limit 15.0%)
    sustained standard-cell power: 1.074010e-01 W (limit 0.107 W)
    POWER FAIL: the sustained power is above 0.107 W

The sustained figure fell from 108.45 to 107.40 mW and still misses its
limit by 0.40 mW. Run 118 added 56 clock buffers in front of early
leaves and 84 more ECO cells than run 116. ``make power`` was not run on
run 116, so their share was not measured. The miss stands in
``signoff/pending``.

Sign-off and the project's scripts
----------------------------------

Run 119 is sign-off (``--record``) on run 118's views from a checkout of
``46a28d3``. A first start ran out of memory beside ``make power`` and was
killed by the kernel; the second passed 28 checks and failed one:

::

    FAIL  clocks       23 of 25 items passed, 2026 s
            fail slew/func/typ_1p20V_25C: 196.99 ps (at most 150), u_window_buffer.u_queue.entry_valid[5]$_DFFE_PN0P_/CLK; 13 of 23408 pins over
            fail slew/shift/typ_1p20V_25C: 196.99 ps (at most 150), u_window_buffer.u_queue.entry_valid[5]$_DFFE_PN0P_/CLK; 13 of 23408 pins over
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL twb (not signed off): 28 passed; failed: clocks

The 13 pins hang on ``clkbuf900048``, the last buffer of a chain that the
routed clock stage put in front of a leaf of the write queue's flops. The
chain stands beside the leaf's driver, so its ``sg13g2_buf_2`` drives the
leaf's whole wire. Sizing the last buffer by its load, or placing it
among its pins, was not run, and the two items stand in
``signoff/pending``. Release 1.5 is not signed off.

======================================= ================== ==================
Figure (sign-off)                       Run 112            Run 119
======================================= ================== ==================
setup, hold slack                       +0.234, +0.022 ns  +0.174, +0.021 ns
``scan_clk`` port skew, shift, slow     1.847 ns           0.114 ns
``power_mw``                            36.12 mW           35.51 mW
cell area                               3,028,230 um2      3,006,738 um2
wire                                    13.03 m            12.58 m
mutants, all and control                83.3%, 85.0%       86.7%, 85.0%
======================================= ================== ==================

Run 121 built the hand-off views on run 118's build folder and read them
back within 0.022 ns in mode ``func`` and 0.050 ns in mode ``shift``;
the test top reached 332 of 332 pins with no violation, and ``scan_clk``
presents 0.096 pF (slow) and 0.078 pF (fast). The project's other
scripts passed on it: the crossing report at both corners, the scan
flush of 23,274 flops in 13 chains, the reset states of the RTL and the
netlist, equivalence and its fault run, the route check and the
floorplan check (62.2%). The bench list of the final tree passed: 26
runs at two pipelines and the two at three.

Not run: a CI rehearsal on a clean clone, and ``make flow`` of the final
commit from scratch, which would check that run 118's stages come out the
same from synthesis on.
