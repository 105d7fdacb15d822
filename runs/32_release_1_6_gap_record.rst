Release 1.6: gap record kept for moves backwards
================================================

Release 1.5 writes every word that arrives late, so a move of a
carrier's position backwards reads such a word with its own data. Words
that are never written in the current lap of the ring (a missing frame,
an overrun or a word dropped at a full write queue) were marked only by
the carrier's gap record, and the record emptied once ``KP`` reached
``GAP_HI``. A move backwards after that read those ring words as valid,
with the previous lap's data. These runs mend that in the window buffer,
lay the block out once from synthesis on and sign it off again. All
layout runs used eight threads.

The fault
---------

With one carrier in open loop whose taps run ahead of its writes
(``DELAY`` about 3,000 Tc short of the arrival latency plus 2,048 Tc),
setting its ``TRACK_ENABLE`` bit just before the far end leaves a frame
out makes the next header both a legal gap and the first update in
closed loop. The gap reached the window buffer after ``KP`` had passed
the missing words, so the record emptied at once, and the move to ``d``
took ``KP`` and ``FP`` back into them. The samples whose taps lay in the
missing words came out as interpolations of the previous lap's samples.

A second form of the same cause: a word whose ring index already holds
the next lap (``w + 336`` written) was also read as valid after a move
backwards, because nothing compared a read with ``WP`` from below.

The mend
--------

The window buffer now keeps a carrier's gap record after ``KP`` has
passed ``GAP_HI``, until a queued word takes ``WP`` to ``GAP_HI + 336``,
when the ring holds none of its words any more. A gap that arrives while
``KP`` lies below ``GAP_HI`` merges as before. A gap that arrives once
``KP`` has passed it starts a plain record of its own and marks that an
older gap lies below it, so the words between the two gaps stay valid for
the samples still to come. That record takes floor form (every word below
``GAP_HI`` reads as *gap*) once ``KP`` passes its ``GAP_HI``, or when the
pipeline signals a move backwards while ``KP`` is still below it. A read
of a word below ``WP - 336`` returns *gap*, and ``WP`` moves only with
queued words, so an overrun does not make the words it did not overwrite
look overwritten. Each pipeline drives a new internal signal
(``move_back``) in the cycle in which a carrier's move backwards is
taken. Ports, registers, latency and throughput are unchanged
(specification, Gaps).

Each carrier gains two flops (the floor form and the older-gap mark), and
the buffer gains a 12-bit comparison of each queued word with its
carrier's ``GAP_HI`` and a 16-bit comparison of each read with
``WP - 336``. Synthesis gave 158,824 cells (158,248 on release 1.5) and
window buffer cells of 1,343,473 um2 with its SRAMs (1,338,334).

Tests
-----

The bench run ``move_into_gap`` (at ``PIPES = 2``, and at ``PIPES = 3``
with ``+pipes=3``) builds the case above in two sessions, on carriers 3
and 8, each with a random ``GD`` of 1 to 3, ``GS = 6``, frames of 32
words and ``DELAY`` 2,500 to 3,500 Tc below the arrival latency plus
2,048 Tc. ``TRACK`` is set after 41 headers and the next frame is left
out. Every sample is checked against the input, any sample whose taps
reach a missing word after the move must be zero, and the move may add at
most seven other underruns. On the new RTL carrier 3 lost words 1,312 to
1,343 and moved back 22.07 samples, with 15 zero samples and no other
underrun; carrier 8 moved back 19.81 samples, with 18 zero samples and no
other. On release 1.5's RTL the run fails in both sessions of both builds
(32 and 36 errors), with samples such as carrier 3's sample 2,702, which
interpolates the previous lap's ``x(2010)`` in place of ``x(2682)``.

The bench's model of the gap record now keeps a record for a ring past
its ``GAP_HI``, and marks the words a ring below a new gap uncertain once
its carrier can take a move backwards, since a record in floor form reads
them as gap after the move. No other run reaches those cases. All 30
runs of ``tb/run_bench.sh`` pass on the new RTL.

The window unit bench drives ``KP``, ``FP`` and ``move_back`` directly.
Its new tests, each of which fails on release 1.5's buffer unless noted:

===================================================== ========================================
Test                                                  Release 1.5's buffer
===================================================== ========================================
record kept after ``KP`` passes it                    fails, word 120 valid, gap expected
gap after ``KP`` moved back below a kept record        fails, word 20 valid
merges
floor form once ``KP`` passes the second record       fails, word 16 valid
floor form after ``move_back`` with ``KP`` below it   fails, word 16 valid
word below ``WP - 336`` reads as gap                  fails, word 16 valid
record empties at ``WP = GAP_HI + 336``, kept one     fails, words 350 to 354 valid
word short of it
an overrun leaves ``WP``                              fails, ``WP`` 437 after the overrun of 436
an overrun while a record is kept notes the older     passes on the RTL, fails with the
gap, and the neighbouring carrier keeps its record    mutant below at both pipeline counts
second gap after ``KP`` passed the first starts a     passes, as on release 1.5
record of its own
late and overrun words (reordered)                    passes, as on release 1.5
===================================================== ========================================

The overrun test was added for a mutant that sign-off's count left alive
on an early form of these tests (run 134's sources): the comparison of
the dropped word's carrier, in the logic of the older-gap mark, with bit
0 of the carrier number inverted. The window unit bench fails with that
mutant at both pipeline counts (43 errors each), on the neighbouring
carrier's valid words and on the older gap that stays valid.

Layout
------

Run 133 is ``make flow`` of a working tree of ``fc7ad48``'s content, release
1.5's flow on this machine. Its final setup slack (+0.247 ns), global-route
overflow (356 tracks) and cell area (3,020,223 um2) are run 127's.

Run 134 is ``make flow`` of a working tree of ``90aac05`` from synthesis
on. Synthesis gave 158,824 cells with 23,432 registers. At placement the
design's area was 3,546 um2 larger than on run 133. Global route met setup
by 0.050 ns and overflowed by 841 tracks (356 on run 133). Detailed
routing had no violation. The ECO rounds then took the final setup slack to
-0.102 ns on six ends, all read registers at the bank macros' pins:

::

    eco_func before   core_clk  setup  +0.017  hold -0.050
    eco2_func before  core_clk  setup  -0.443  (a sine table's read path)
    eco3_func before  core_clk  setup  -0.563
    final             core_clk  setup  -0.102  (6 ends, g_bank[0..3].read_data)

A bank's read path met setup by 0.230 ns after the routed clock stage,
with two buffers. The rounds' setup repair, which keeps 0.2 ns in hand
from the second round on, added two pairs of inverters on the macro's
output net, and each came out slower once routed. The shift round's load
repair put four ``sg13g2_buf_1`` on a sine table's read path, whose net
from the pin runs around the macro to a far antenna diode, and the
functional rounds rebuffered it into a chain that doubled back around the
macro.

The routed ECO now keeps the SRAM read paths that meet setup out of the
functional rounds' setup repair (``69e1065``). Run 135 took run 134's
routed database through the rounds again with that rule: the final setup
slack was -0.021 ns on one end, the sine table's read path with 14
buffers. The last round then also took the buffers out of a read path
that still missed setup, and run 136 met setup by 0.014 ns, but sign-off's
electrical check, run on its own, failed on the two table pins left
driving their wires directly (145 and 92 fF against 64 fF), and on a
clock leaf with nine loads. The clock tree's balancing step had moved two
gates' clock pins onto that leaf.

The last round now puts one ``sg13g2_buf_8`` at the macro's pin of such a
path in place of its chain, and the balancing step moves no clock pin
onto a net that already has eight loads, the cells' fanout limit
(``b312787``). Run 137 is ``make flow`` of a working tree of ``b312787``
on run 134's build folder, from the clock tree on. No gate was moved onto
a full net, the read paths met setup, so the last round found no chain to
replace, and the ECO rounds changed 58 cells. Global route met setup by
0.029 ns and overflowed by 1,104 tracks, 852 of them at the north-east
end of the bank column (x 900 to 1,300 um, y 1,500 to 2,200 um), where
the write queue and the window buffer's carrier state lie, and detailed
routing had no violation. The final timing met setup by 0.007 ns
(``func``, slow corner) and hold by 0.023 ns (``func``) and 0.023 ns
(``shift``) at the fast corner. The cell area is 3,015,478 um2.

Sign-off and the project's scripts
----------------------------------

Run 138 is sign-off (``--record``) on run 137's views from a working tree
of ``4146db6``. It passed 28 checks and failed ``rtl`` alone:

::

    FAIL  rtl  5 of 6 items passed, 5865 s
      fail registers: 156 of 23439 registers' next states differ from the RTL:
           u_window_buffer.gap_below[0], u_window_buffer.gap_below[10], ...

The 24 registers that its proof found different are the window buffer's
new gap flags, ``gap_floor`` and ``gap_below``, which synthesis splits
into one-bit registers by carrier, as it does ``gap_open``, whose array
the configuration already lists under ``[[retimed]]`` for that reason.
The project's equivalence proof (``make equivalence``, run 140) proves
the final netlist equal to the RTL, these registers included. The two new
arrays are now listed beside ``gap_open`` (``b83c567``). Run 141 is the
whole sign-off again (``--record``) on the same views, from a working
tree of ``b83c567``: SIGNOFF PASS, 29 checks.

================================== ================== ==================
Figure (sign-off)                  Run 128 (1.5)      Run 138
================================== ================== ==================
setup, hold slack                  +0.254, +0.016 ns  +0.008, +0.023 ns
clock-pin slew, typical            118 ps             110 ps
``scan_clk`` port skew, shift      0.111 ns           0.277 ns
``power_mw``                       34.41 mW           34.80 mW
cell area                          3,020,223 um2      3,015,480 um2
wire                               12.50 m            13.00 m
mutants, all and control           86.7%, 85.0%       86.7%, 80.0%
================================== ================== ==================

Survivor 92 of sign-off's mutant draw lies in the new logic: the dropped
word's carrier comparison, in the logic of the older-gap mark, with bit
0 of the carrier inverted. Sign-off's 12 bench runs make no overrun
while a record is kept. The window unit bench now does and fails with
that mutant (above), which sign-off does not count.

Run 139 is ``make power`` on run 137, which passes: 105.93 mW of
sustained standard-cell power at the typical corner against 107 mW
(105.77 mW on release 1.5), and an idle ratio of 8.89% (8.58%):

::

    idle to full standard-cell power: 9.420880e-03 W / 1.059318e-01 W = 8.89% (limit 15.0%)
    sustained standard-cell power: 1.059318e-01 W (limit 0.107 W)
    POWER PASS

Run 140 ran the project's other scripts on run 137's build folder, all of
which passed: the floorplan check (62.3%), the route check, the clock and
crossing reports at both corners, the scan flush of 23,298 flops in 13
chains (core chains of 2,731), the reset states, the broken-copy checks
of both, the equivalence proof and its fault run, and the hand-off: its
views read back within 0.018 ns (functional, slow), 0.008 ns
(functional, fast), 0.060 ns (shift, slow) and 0.037 ns (shift, fast),
and the test top reached all 332 pins with no violation. ``scan_clk``
presents 0.149 pF at the slow corner and 0.121 pF at the fast one in the
shift models (0.110 and 0.090 pF on release 1.5).

Seen and not mended
-------------------

* Global route overflows by 1,104 tracks (356 on release 1.5), 852 of them
  at the north-east end of the bank column, where the window buffer's
  carrier state, which grew, lies beside the write queue. Detailed routing
  clears it. The cause was not traced further.
* The flow's final setup slack is 0.007 ns and sign-off's 0.008 ns. The
  last ECO round's replacement of a read path's chain did not act on run
  137, because no read path missed; its first form acted on run 136.
* ``rx_clk3``'s insertion (1.204 ns) and ``core_clk``'s (2.719 ns) lie
  over their targets at the slow corner, within their limits. The scan
  clock's port skew in shift rose from 0.111 to 0.277 ns, within 1.2 ns.
* The release layout was made in one build folder, from synthesis on
  (run 134) and then from the clock tree on (run 137). A clean
  ``make flow`` of the release commit was not run here.
* The ring protocol model takes no move backwards and does not cover the
  kept record. The bench's ``move_into_gap`` cannot see ``KP``, and the
  unit test of floor form by ``KP`` moves ``KP`` back without a move
  signal (README, Open items).
