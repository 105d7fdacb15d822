Protocol models
===============

Two Murphi models check the rules that carry lane words to the frame
parser and sample words through the window buffer to the pipelines. The
lane model follows two lanes from the far end through their elastic
buffers into the deskew unit. The ring model follows two carriers through
the write queue into their rings and out through the fetches of both
interpolator pipelines, cycle by cycle. Both are small instances of the
design in the Inveraray-TWB specification (sections Elastic buffers,
Deskew, Frames and Window buffer), cut down until the checker can visit
every state.

Each model carries a few constants under the heading "Rules under test".
With the values in the files, both models pass. Setting one of them back
to the rule that the specification states, or to the naive rule, gives a
counterexample. The findings below say which rules the specification
still has to take over.

Running the models
------------------

Run ``make model``, or ``model/murphi/run.sh`` directly. The script needs
Rumur (Debian package ``rumur``) and a C compiler. For every run it writes
the model with that run's constants to ``build/model/``, generates the
checker, compiles it with ``-O2 -mcx16``, and runs it on four threads with
a limit of five minutes. It prints one PASS or FAIL line for each run and
exits with a non-zero status if any run fails, including a run that cannot
start because a tool is missing. A run that must end in a counterexample
fails if the counterexample does not appear, or if it shows a different
error. The trace of each run is in ``build/model/NAME.log``.

The whole script takes about six minutes. The figures below are from four
threads on the build machine. Because the threads race, a
counterexample can come out a cycle or two longer or shorter from one run
to the next.

============================== =================================================== ================================
Run                            Constants changed                                   Result
============================== =================================================== ================================
``lanes``                      none                                                passes, 9,589,949 states in 78 s
``ring``                       none                                                passes, 3,564,790 states in 174 s
``lanes_marker_spacing``       ``FAULTS=1 ALIGN_MIN=6``                            counterexample after 13 cycles
``lanes_marker_livelock``      ``FAULTS=1 ALIGN_MIN=7 ALIGN_MAX=7``                counterexample after 23 cycles
``lanes_overflow_keeps_words`` ``FAULTS=1 OVERFLOW_DISCARD=false``                 counterexample after 8 cycles
``lanes_reset_missed``         ``FAULTS=1 READ_RESET_ASYNC=false``                 counterexample after 6 cycles
``lanes_reset_restart``        ``FAULTS=1 READ_RESET_ASYNC=false RESET_EDGES=2``   counterexample after 7 cycles
``lanes_toggle_cleared``       ``TOGGLE_KEPT=false``                               counterexample after 4 cycles
``lanes_marker_bound``         ``FAULTS=1 MARKER_BOUND=2``                         counterexample after 16 cycles
``lanes_overflow_bound``       ``FAULTS=1 DESKEW_OVERFLOWS=1``                     counterexample after 19 cycles
``ring_naive_wp``              ``NAIVE_WP=true``                                   counterexample after 11 cycles
``ring_overrun_passed``        ``DROP_TO_GAP=false``                               counterexample after 8 cycles
``ring_retry_holds_bank``      ``VALID_READS_ONLY=false QUEUE=2 GAP_MAX=1 LEAD=4`` counterexample after 14 cycles
============================== =================================================== ================================

The counterexample runs stop within a minute. The two bound runs show that
the lane model's recovery bounds cannot be tightened. The ring's wait bound
is tight too, since ``WAIT_MAX=8`` gives a counterexample, but that run
takes two and a half minutes and is left out of the script. The last run
uses a smaller queue and shorter gaps only to find its trace sooner.

Lane model
----------

The model (``model/murphi/lanes.m``) advances in core clock periods. In
each period the far end sends one column, which reaches each lane after
that lane's fixed skew, and then the core edge clocks every synchronizer,
the elastic-buffer read side, its two output stages and the deskew unit.
Columns are data, ALIGN or SKIP words. ``lane_rx`` deletes SKIP words and
writes the others into the lane's elastic buffer, whose write pointer
reaches the core through two flops. The deskew unit follows the rules of
the specification: discard to ALIGN, pop all lanes together, consume ALIGN
columns, treat a mixed column as a loss of alignment, and flush every lane
on any fault.

Two kinds of fault are injected, up to two per run at any time: a lane
reset, and an elastic-buffer overflow that drops one word. A reset clears
the write side at once, and the jump of the write pointer to zero may be
captured by the core as any value. A level or toggle synchronizer may
capture the old value at the first edge after its input changes.

============================ ================== ===============
Quantity                     Design             Model
============================ ================== ===============
lanes                        4                  2
elastic-buffer entries       16                 4
deskew FIFO words            32                 4
lane skew                    24 words           0 to 2 words
ALIGN spacing, non-skip      not stated         8 to 10 columns
faults in one run            any                2
lane reset, shortest         one lane period    one core edge
============================ ================== ===============

The model checks that:

* every column leaving the deskew unit holds words of one far-end column,
  in order, with none lost or repeated, except across a flush, which
  aborts the frame in progress and so accounts for the words it discards,
* no stale elastic-buffer word and no SKIP word reaches a deskew FIFO head,
* the lane never writes an elastic-buffer entry that the core has not read,
* the core counts no overflow that did not happen,
* after the last fault the link is aligned and a data column leaves before
  the far end has sent three more ALIGN columns, with at most two deskew
  FIFO overflows on the way.

The model leaves out the core reset, frames and the parser, SOF and EOF
words, code errors, the core's spare cycles (lane and core run at one
rate, and skips give the only gaps), metastability of the Gray pointer
except at the reset jump, the lane side's own full test, and more than two
faults in one run. An injected overflow drops exactly one word, and the
next overflow on that lane waits until the core has seen the first.

Ring model
----------

The model (``model/murphi/ring.m``) advances in core cycles. Carrier
``c`` belongs to pipeline ``c``, and word ``w`` of carrier ``c`` lies in
bank ``(w + c) mod BANKS``. In each cycle the parser can hand one word or
a gap to either carrier, and each pipeline can release a sample, which
gives up any of its tap words not yet fetched and moves KP on by one word.
Pipeline ``p`` decides a fetch of FP only in cycles of parity ``p``. The
read status comes from WP and the gap record of that cycle. The bank is
accessed in the next cycle, and the response is used four cycles after the
decision, when FP is written. The write queue issues its oldest entry
whose bank is not being read, with the late test repeated at issue.

============================ ================== ===============
Quantity                     Design             Model
============================ ================== ===============
carriers                     12                 2
pipelines                    2                  2
words in a ring              336                4
banks                        8                  2
write queue entries          8                  3
fetch cache words            4                  2
words needed by a sample     2 or 3             2
read latency                 4 cycles           4 cycles
gap                          up to 335 words    up to 3 words
============================ ================== ===============

Word numbers are kept as offsets from the carrier's KP, so the model has
no word-number wrap. The model checks that:

* a read whose status is valid returns the word written for it, never
  another lap, so every other read gives a zero sample that counts as an
  underrun,
* no write lands on a ring word that an unreleased sample still needs,
* a queued word leaves the queue only by its write or by a late count,
  and no queued write waits more than nine cycles for its bank, counting
  only cycles in which no sample is released (a run of releases can move
  both fetch pointers along one bank in a model with two banks),
* no state is without a successor.

Reads never wait, because a pipeline reads only in its own slot and the
model has no way to delay it. The gap case is part of every run: a frame
is aborted mid-way and the next header jumps ahead, and fetches inside the
gap return *gap*, never an old lap.

The model leaves out the sample position arithmetic (a release moves KP by
exactly one word), the release schedule (a sample may fall due in any
cycle), more than one carrier per pipeline, enable and disable, the 16-bit
word-number wrap and the separate ring index, counter values, and the
tracking loop.

Findings
--------

============================================================ ===================================== =========================================
Finding                                                      Specification section                 Rule the model passes with
============================================================ ===================================== =========================================
ALIGN columns closer than the FIFO depth plus the skew       Lane words, Deskew                    ALIGN columns at least 64 non-skip
let lanes align on different markers                                                               columns apart
Words ahead of an overflow realign the lane after the flush  Elastic buffers, Deskew               ``OVERFLOW_DISCARD``
A lane reset seen through a level synchronizer can be        Elastic buffers, Resets               ``READ_RESET_ASYNC``
missed, or cleared after the lane has restarted
A lane reset that clears the overflow toggle is counted      Elastic buffers                       ``TOGGLE_KEPT``
as an overflow
WP held to the last word written lets a read return the      Window buffer, Pointers               ``NAIVE_WP=false``, as specified
previous lap
A word dropped ahead of FP is later read as valid            Window buffer, Pointers               ``DROP_TO_GAP``
Retry reads of unwritten words keep a bank busy forever      Window buffer, Reads                  ``VALID_READS_ONLY``
============================================================ ===================================== =========================================

**Marker spacing.** A flush cuts the lanes at different far-end columns,
because their words are up to the skew apart, so one lane can keep ALIGN
column ``k`` while another has lost it. The first waits at ``k`` and the
second at ``k + 1``. When the waiting lane's FIFO does not overflow before
``k + 1`` arrives, the unit aligns the lanes one marker apart, and with
frames of equal length no mixed column ever shows it. A little closer to
the limit, the waiting lane overflows each time and the flush splits the
next marker again, so alignment never returns. The smallest spacing that
passed was FIFO depth plus skew plus 2 or less in every size tried:

=========== ==== ============================
FIFO words  Skew Smallest spacing that passes
=========== ==== ============================
3           1    5
4           1    6
4           2    8
5           2    9
5           3    10
=========== ==== ============================

For 32 words and 24 words of skew that is 58 columns, plus the few words
of extra skew that a lane carries while its elastic buffer refills after a
reset. The specification lets the far end send ALIGN columns between all
frames, which puts them as little as six columns apart. It should require
at least 64 non-skip columns between ALIGN columns. Even then a flush that
splits a marker costs a deskew FIFO overflow, which is counted, before a
later marker aligns the lanes.

**Overflow.** The overflow toggle reaches the core a few cycles after the
drop, while the words written ahead of the drop still wait in the elastic
buffer. The flush empties the deskew FIFOs, those words follow, and when
one of them is an ALIGN word the lane aligns on it with a word missing
behind it. The model passes when the read side, on seeing the overflow,
discards every word up to its synchronized write pointer and its two
output stages, as a lane reset does.

**Lane reset.** The specification has the core see a lane reset through a
``sync_2ff`` and clear its read side synchronously. The reset from the
lane's ``reset_sync`` can last as little as one lane period, which spans a
single core edge, and a capture at that edge may resolve to the old value.
The core then never clears its read pointer, keeps reading from where it
was while the write side starts again at zero, and passes stale words to
the deskew unit. A reset seen for two cycles still leaves the write side
running against a read pointer that the core has not yet cleared, so the
write side sees a full buffer. The model passes when the lane reset also
resets the buffer's read side and its two output stages at once, through a
``reset_sync`` on ``core_clk``, and the deskew unit flushes while that
read-side reset lasts, seen through a ``sync_2ff``. That reset ends two
core edges after the lane reset, so the synchronizer cannot miss it.

**Overflow toggle.** If the lane reset clears the overflow toggle, the
core sees the toggle change and counts an overflow that never happened.
The toggle must keep its value through a lane reset.

**Written pointer.** The naive rule, WP one past the last word written,
fails as found in review. Carrier 1's words 2 and 3 are queued. Word 2
waits because its bank is being read, word 3 issues and moves WP past word
2, and pipeline 1's fetch of word 2 reaches the bank before word 2 is
written and returns the previous lap. WP as the specification defines it
passes.

**Dropped words.** The specification defines WP as the word before which
every word has completed its write or lies in the gap record. A word
dropped as late, as an overrun or at a full queue does neither, so by that
definition WP would stop at it for good. The model lets WP pass dropped
words. That is safe for a late word, which lies behind FP and is never read
again. An overrun or a full-queue drop lies ahead of FP, and its ring word
still holds the previous lap, which the next fetch reads as valid. Such a
drop must join the gap record as a missing word does, so that its fetch
returns *gap* and its samples count as underruns.

**Retry reads.** As specified, every read takes its bank, including a
retry that returns *unwritten*. When both pipelines retry words that lie
in one bank, that bank is read in every cycle, and a queued write to it
never issues. The write can be the word that pipeline is waiting for, or a
late word that holds WP back. It waits until a release gives the word up,
so a word that arrived in time is lost. The model passes when a read whose
status is not valid leaves its bank free. Its status is known from WP and
the gap record without the bank, and its data is zero. With that rule no
queued write waited more than nine cycles without a release.

Decisions
---------

The specification leaves these points open, and the models settle them as
follows. The RTL should make the same choices or the models should be
changed to match.

Lanes:

* A flush also discards the words that arrive at the deskew FIFOs in its
  cycle. The unit pops before it pushes, so a word is at the head from the
  cycle after it arrives.
* While not aligned, a lane discards at most one word per cycle.
* A deskew FIFO overflow is a push into a full FIFO in a cycle without a
  pop, and it flushes like any other fault.

Ring:

* The read status is taken in the slot cycle, from WP and the gap record
  of that cycle, and travels with the read.
* WP is the carrier's oldest queued word, or the parser's next word
  number when none is queued.
* FP is written at the end of the cycle in which the response is used,
  with no bypass into that cycle's fetch decision. A pipeline that fetches
  for one carrier in consecutive slots therefore reads the same word three
  times before FP moves, and each of those reads takes its bank. Each
  pipeline should turn to its next carrier in every slot, as "carrier by
  carrier" in the specification should be read, or keep a separate issue
  pointer.
* A response carries its word number, and only a response for FP is used.
  Repeated reads and reads of words already given up are dropped.
* A release gives up every tap word not yet fetched, and a response for
  FP in the same cycle is still kept.
* The arrival tests use FP and KP at the start of the arrival cycle. A
  word can issue from the cycle after it arrives. The queue is full when
  it has no free entry after that cycle's issue.
* A late entry leaves the queue only when it is chosen for issue, so it
  still waits for its bank.
* A gap that arrives while the record is not empty extends the record to
  the new end. The record empties once FP, and so KP, has passed its end.

Bench tests
-----------

Each counterexample gives one test, stated here in the design's own sizes.
A test that fills the rings first writes every ring word with a lap of a
marker pattern that no input frame carries.

**Overflow after an ALIGN column.** Run all lanes without skew in steady
traffic. Raise ``rx_clk0`` above ``core_clk`` until lane 0's elastic
buffer fills, so that the first word dropped is the first data word after
an ALIGN column, then return it to nominal. Expected: ``EB_OVERFLOW_COUNT0``
counts the drops, the frame in progress is aborted, no column with words
from different far-end columns reaches the parser, and the link is aligned
with a good frame within three ALIGN columns of the last drop.

**Shortest lane reset.** In steady traffic, pulse ``rx0_rst_n`` for less
than one lane period, at 16 phases across one ``core_clk`` period. Repeat
with a pulse of two core cycles. Expected: every pulse aborts the frame in
progress and clears ``LINK_STATUS`` aligned, no stale or misaligned column
reaches the parser, ``EB_OVERFLOW_COUNT0`` is unchanged, and the link
realigns within three ALIGN columns with the next frame good.

**Overflow then lane reset.** Cause one overflow on lane 0 as above, read
``EB_OVERFLOW_COUNT0`` as 1, then reset lane 0. Repeat with the reset
asserted one to four core cycles after the drop. Expected: the count stays
1.

**Reset against close markers.** Delay lane 3 by 24 words against the
others, and send ALIGN columns at the smallest spacing the far end may use.
Reset lane 3 so that its release falls at each offset from 0 to 64 cycles
after an ALIGN column reaches lane 0. Expected: no misaligned column
reaches the parser, and the link is aligned within three ALIGN columns with
at most two deskew FIFO overflows counted. With ALIGN columns 40 columns
apart, the specification as it stands passes misaligned columns, and at a
spacing just under the limit it never realigns.

**Written pointer behind a blocked word.** Enable carriers 0 and 1 on one
grid with equal ``DELAY``, fill the rings, and let frames arrive inside
the read lead, so that pipeline 1 fetches carrier 1's words as they are
written. Carrier 0's frame comes first, so that pipeline 0 reads carrier
0's word ``w + 1``, in the bank of carrier 1's word ``w``, in the cycle
that would write ``w``. Expected: every DFE sample of carrier 1 is its input
sample or a zero counted as an underrun, and none carries the marker
pattern.

**Overrun then fetch.** Fill the rings, then send carrier 0 a frame whose
last words lie 336 or more words ahead of KP when they arrive. Expected:
``OVERRUN_COUNT`` counts those words, their samples leave as zeros counted
as underruns, and none carries the marker pattern.

**Retries on one bank.** Enable only carriers 0 and 1, on one grid, with
carrier 1's ``DELAY`` 256 Tc larger, so that the two pipelines wait on
words in the same bank. Start fetching before the first frame arrives, and
let each frame arrive at least 1,024 Tc before the release of its first
sample. Expected: no underrun, late or overrun count, and every DFE sample
equal to its input sample.
