Protocol models
===============

Two Murphi models check the rules that carry lane words to the frame
parser and sample words through the window buffer to the pipelines. The
lane model follows two lanes from the far end through their elastic
buffers into the deskew unit. The ring model follows two carriers through
the write queue and the write register into their rings and out through
the fetches of both interpolator pipelines, cycle by cycle. Both are small
instances of the design in the Inveraray-TWB specification (sections
Elastic buffers, Deskew, Frames and Window buffer), cut down until the
checker can visit every state.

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

The figures below are from four threads. The lane runs' figures are
from an earlier run of the script on three cores and were not repeated,
since the lane model did not change. The ring runs took about twenty
minutes on a machine busy with other work. Because the threads race, a
counterexample can come out a cycle or two longer or shorter from one run
to the next.

================================== =========================================================== =================================
Run                                Constants changed                                           Result
================================== =========================================================== =================================
``lanes``                          none                                                        passes, 9,589,949 states in 77 s
``ring``                           none                                                        passes, 3,965,283 states in 276 s
``ring_direct_write``              ``REGISTERED_WRITE=false LOOKAHEAD_GRANT=false WAIT_MAX=9`` passes, 3,530,597 states in 257 s
``ring_ready_grant``               ``CHOSEN_GRANT=true READY_GRANT=true QUEUE=2``              passes, 4,010,832 states in 139 s
                                   ``GAP_MAX=1 LEAD=4``
``lanes_marker_spacing``           ``FAULTS=1 ALIGN_MIN=6``                                    counterexample after 14 cycles
``lanes_marker_livelock``          ``FAULTS=1 ALIGN_MIN=7 ALIGN_MAX=7``                        counterexample after 24 cycles
``lanes_overflow_keeps_words``     ``FAULTS=1 OVERFLOW_DISCARD=false``                         counterexample after 8 cycles
``lanes_reset_missed``             ``FAULTS=1 READ_RESET_ASYNC=false``                         counterexample after 6 cycles
``lanes_reset_restart``            ``FAULTS=1 READ_RESET_ASYNC=false RESET_EDGES=2``           counterexample after 7 cycles
``lanes_toggle_cleared``           ``TOGGLE_KEPT=false``                                       counterexample after 4 cycles
``lanes_marker_bound``             ``FAULTS=1 MARKER_BOUND=2``                                 counterexample after 16 cycles
``lanes_overflow_bound``           ``FAULTS=1 DESKEW_OVERFLOWS=1``                             counterexample after 19 cycles
``ring_naive_wp``                  ``NAIVE_WP=true EXACT_PROBE=false``                         counterexample after 10 cycles
``ring_overrun_passed``            ``DROP_TO_GAP=false``                                       counterexample after 8 cycles
``ring_retry_holds_bank``          ``VALID_READS_ONLY=false QUEUE=2 GAP_MAX=1 LEAD=4``         counterexample after 16 cycles
``ring_grant_current_read``        ``LOOKAHEAD_GRANT=false``                                   counterexample after 6 cycles
``ring_lookahead_direct_write``    ``REGISTERED_WRITE=false``                                  counterexample after 4 cycles
``ring_grant_any_read``            ``GRANT_ANY_READ=true QUEUE=2 GAP_MAX=1 LEAD=4``            counterexample after 14 cycles
``ring_chosen_grant``              ``CHOSEN_GRANT=true QUEUE=2 GAP_MAX=1 LEAD=4``              counterexample after 14 cycles
``ring_chosen_grant_retry_reads``  ``CHOSEN_GRANT=true VALID_READS_ONLY=false``                counterexample after 14 cycles
                                   ``QUEUE=2 GAP_MAX=1 LEAD=4``
================================== =========================================================== =================================

The counterexample runs stop within two and a half minutes. The two
bound runs show that the lane model's recovery bounds cannot be
tightened. The ring's wait bound was tight too before late words were
written: with the write register it was ten cycles, and ``WAIT_MAX=9``
gave a counterexample after 24 cycles, and with the direct write it was
nine. Those bound runs were not repeated with late words written, and
are left out of the script. ``ring_direct_write`` keeps the direct write
checked with its own bound. ``ring_retry_holds_bank`` uses a smaller
queue and shorter gaps only to find its trace sooner.
``ring_grant_any_read`` uses them because at full size it ran past 15
minutes (25 million states) without a result, and the two
``ring_chosen_grant`` runs use them for the same reason. Under the chosen
grant no wait bound holds, because the word waits until a release.

``ring_ready_grant`` checks the rule of the RTL with a queue of two
entries, gaps of one word and the parser at most four words ahead of KP.
With a queue of three it ran past 15 minutes without a result once late
words were written, so the model does not show the RTL's rule with a
full queue. The figures of the ring runs above are from the model with
late words written (``LATE_WRITTEN``) and a read that waits only for its
own word (``EXACT_PROBE``), run on a busy machine.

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
decision, when FP is written. The write queue grants its oldest entry
whose bank the read decided in that cycle will not take. A word that
arrives behind FP is queued and written like any other
(``LATE_WRITTEN``), as in the RTL. The granted word is held for one cycle
in the write register and reaches its bank in the next cycle, together
with that read. A read returns *unwritten* when its own word waits in the
queue (``EXACT_PROBE``), and a word in the write register no longer
does. With ``EXACT_PROBE`` false a read returns *unwritten* when any
earlier word of its carrier waits, which is the rule of WP as the oldest
queued word. Set ``REGISTERED_WRITE`` and
``LOOKAHEAD_GRANT`` to false for the direct write, which writes the word
in the cycle of its grant and grants against the read in the bank in that
cycle.

Set ``CHOSEN_GRANT`` for the grant against the chosen carrier. Each
pipeline chooses its carrier in the cycle before its slot, from the
carriers that want a word in that cycle, and in the slot it reads that
carrier's FP word only if the carrier still wants it. The grant in the slot
cycle keeps free the bank of the chosen carrier's FP word whenever a
carrier is chosen, whether or not the read goes ahead and whatever its
status. Set ``READY_GRANT`` as well for the rule of the RTL. A ready flag,
registered in the cycle before the slot, is set when the carrier's FP word
had arrived and did not wait in the queue. The grant keeps the chosen
carrier's bank free only while the flag is set, and a read takes its bank
only while it is set. A read without the flag returns *unwritten*, even if
its word was written in the meantime. A carrier in the model wants a word
while ``FP < KP + 2``.

============================ ==================== ===============
Quantity                     Design               Model
============================ ==================== ===============
carriers                     12                   2
pipelines                    2                    2
words in a ring              336                  4
banks                        8                    2
write queue entries          8                    3
write registers              4, one per bank pair 1
fetch cache words            4                    2
words needed by a sample     2 or 3               2
read latency                 4 cycles             4 cycles
gap                          up to 335 words      up to 3 words
============================ ==================== ===============

Word numbers are kept as offsets from the carrier's KP, so the model has
no word-number wrap. The model checks that:

* a read whose status is valid returns the word written for it, never
  another lap, so every other read gives a zero sample that counts as an
  underrun,
* no bank is read and written in the same cycle,
* no write lands on a ring word that an unreleased sample still needs,
* a queued word leaves the queue only by its write, and no word at or
  after FP waits more than ten cycles after its arrival for its bank
  write, counting only cycles in which no sample is released (a run of
  releases can move both fetch pointers along one bank in a model with
  two banks). A late word is left out of that bound, because its
  carrier's reads of the words after it can keep its bank, and no read
  waits for it,
* no state is without a successor.

A word in the write register is covered by the same checks. Its write is
checked in the cycle in which it reaches the bank, and its cycle in the
register counts toward its wait.

Reads never wait, because a pipeline reads only in its own slot and the
model has no way to delay it. The gap case is part of every run: a frame
is aborted mid-way and the next header jumps ahead, and fetches inside the
gap return *gap*, never an old lap.

The model leaves out the sample position arithmetic (a release moves KP by
exactly one word), the release schedule (a sample may fall due in any
cycle), more than one carrier per pipeline, enable and disable, the 16-bit
word-number wrap and the separate ring index, counter values, and the
tracking loop. It also leaves out the RTL's limit of reads in flight for
each carrier (two, of FP and the word after it, and one while the carrier
retries), so a carrier can be chosen in every slot of its pipeline. In
the RTL a retrying carrier is chosen in at most one slot of three, and the
model's carrier stands for a pipeline with three or more carriers that
want words in one bank. The RTL's read of the word after FP, which takes
its bank under the ready flag of FP, is not modelled.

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
Retry reads of unwritten words keep a bank busy forever      Window buffer, Reads                  ``VALID_READS_ONLY``, or
                                                                                                   ``READY_GRANT`` in the RTL
A late word that holds back its carrier's reads keeps its    Window buffer, Reads                  ``EXACT_PROBE``
own bank busy
A registered write granted against the bank being read       Window buffer, Writes                 ``LOOKAHEAD_GRANT``
meets the next cycle's read in its bank
A look-ahead grant that also tests reads which take no bank  Window buffer, Writes                 ``GRANT_ANY_READ=false``
keeps a bank from writes until a release
A grant against the chosen carrier keeps a bank from writes  Window buffer, Writes, and            ``CHOSEN_GRANT=false``, or
while that carrier retries                                   Fetching and scheduling               ``READY_GRANT`` in the RTL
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
written and returns the previous lap. The rule of the specification, in
which a read of a word that waits in the queue returns *unwritten*,
passes. ``ring_naive_wp`` runs with ``EXACT_PROBE`` false, since the
naive WP is only read under the older rule.

**Dropped words.** An overrun or a full-queue drop is never written, and
its ring word still holds the previous lap, which the next fetch reads as
valid. Such a drop must join the gap record as a missing word does, so
that its fetch returns *gap* and its samples count as underruns. A late
word is written, because a move of the position backwards can fetch it
again, and the model has no such move.

**Late word holding its carrier's reads.** With late words written, a
late word waits for its bank like any other. If it held back every read
of its carrier, as WP as the oldest queued word does, the carrier's ready
flag would still let those reads take their banks, and in the model with
two banks the late word's bank is then kept busy by its own carrier's
retries. A first form of the model, which still bounded the wait of late
words, found one waiting past the bound in that way. Under
``EXACT_PROBE`` a read waits only for its own word and the carrier's
fetch pointer moves on. No read waits for a late word, so the bound
leaves late words out, and the model does not show that a late word is
written within any bound.

**Retry reads.** If every read takes its bank, including a retry that
returns *unwritten*, and both pipelines retry words that lie in one bank,
that bank is read in every cycle, and a queued write to it never issues.
The write can be the word that pipeline is waiting for, or a late word
that holds WP back. It waits until a release gives the word up,
so a word that arrived in time is lost. The model passes when a read whose
status is not valid leaves its bank free. Its status is known from WP and
the gap record without the bank, and its data is zero. With that rule no
queued write waited more than nine cycles without a release, or ten with
the write register. The RTL reads under a ready flag instead (see Chosen
grant), which leaves the bank of a word that has not arrived free in the
same way.

**Write register.** With the registered write, a word granted in cycle
``k`` reaches its bank in cycle ``k + 1``, so the grant must keep free the
bank that is read in ``k + 1``. That is the bank of the read decided in
cycle ``k``. A grant that tests the bank being read in cycle ``k``, as the
grant of the direct write does, fails within six cycles. In the shortest
trace, carrier 1's word 0 is granted, and is written in the next cycle. In
that cycle carrier 0's word 1 is granted, because the read in the bank in
that cycle has status *gap* and takes no bank. In the same cycle pipeline
1 decides a read of carrier 1's word 0, with status valid because the word
has left the queue. Carrier 1's word ``w`` and carrier 0's word ``w + 1``
lie in one bank, so the read and the write of carrier 0's word 1 meet
there in the cycle after. The look-ahead grant passes. It is not safe for
the direct write, which fails the same way after five cycles, so the grant
test must change together with the write.

A read decided while its word waits in the write register gets status
valid from the queue, and takes the bank one cycle later, after the write.
The model found no read that returns another lap this way. The
specification's definition of WP, under which every word before WP has
completed its bank write, must allow for the word in the write register.
The register also adds one cycle to a word's wait, which raises the tight
bound in the model from nine to ten cycles. Note that the grant now
depends on the read decided in its own cycle, status included, because
only a read with status valid takes its bank.

**Grant against retries.** The look-ahead grant must keep free only a bank
that the next read will take. If it keeps free the bank of the slot's next
word whether or not that word is read with status valid, the retry reads
described above come back through the grant. In a counterexample of 14
cycles with the sizes of ``ring_retry_holds_bank``, carrier 1's word 0
waits in the queue while pipeline 0 retries a word of carrier 0 that has
not yet arrived. Both words lie in one bank, and pipeline 1 retries word 0
itself, so that bank is kept from writes in every cycle and word 0 waits
until a release. The model passes when the grant tests only a read that is
fetched in its cycle and takes its bank, which is a wanted word with
status valid. The bench test Retries on one bank covers this case as well.

**Chosen grant.** The RTL cannot test the read itself, because whether the
chosen carrier still wants its word, and the word's status, are known too
late in the cycle to reach the write registers. A grant that keeps free
the bank of the chosen carrier's FP word whenever a carrier is chosen
(``CHOSEN_GRANT``) never lets a write meet a read in its bank, but it has
no wait bound. It tests the chosen carrier whatever the status of its
word, so it keeps the bank of a retried word from writes even where the
read takes no bank, as ``GRANT_ANY_READ`` does. Both ``ring_chosen_grant``
runs end in the loop of ``ring_retry_holds_bank``. One carrier's FP word
waits in the queue, and the other carrier's FP word, which lies in the same
bank, has not arrived. Each pipeline chooses its carrier in every slot and
retries, so the grant keeps that bank from writes in every cycle, and the
queued word waits until a release gives it up. In ``ring_chosen_grant``
(17 cycles) both reads return *unwritten* and take no bank, and the grant
alone holds the bank. In ``ring_chosen_grant_retry_reads`` (14 cycles)
every read takes its bank, and the reads hold the bank themselves.

The RTL's grant (``READY_GRANT``) tests a ready flag for each carrier,
registered in the cycle before the slot, so that the path to the write
registers starts at a flop and not at the status test. The flag is set
when the carrier's FP word has arrived and does not wait in the queue. The
grant keeps the chosen carrier's bank free only while the flag is set, and
the read takes its bank only while it is set, so a read and a write still
never meet. A flag that is a cycle old can only turn a read into a retry,
when the word became ready in the cycle before the slot, or keep a bank
from writes for one cycle after FP has jumped. The flag tests the queue
because a carrier that keeps retrying its own queued word would otherwise
hold that word's bank. It does not test the gap record, so in the RTL a
read of a missing word that the parser has passed takes its bank once, as
a valid read does, and FP then moves on. ``ring_ready_grant`` passes with the wait
bound of ten cycles.

Note that the model lets a carrier retry in every slot of its pipeline. In
the RTL, which holds a retrying carrier to one read in flight, the loop of the
chosen grant needs three or more carriers of each pipeline that wait on
words of one bank, such as carriers left enabled without frames while
their beam is away.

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
  number when none is queued. The parser's next word moves past a dropped
  word as well. The RTL's WP moves only with queued words, so its ready
  flag stays clear for a dropped word at FP, which then reads as a gap
  without taking its bank, as a retried word does.
* FP is written at the end of the cycle in which the response is used,
  with no bypass into that cycle's fetch decision. A pipeline that fetches
  for one carrier in consecutive slots therefore reads the same word three
  times before FP moves, and each of those reads takes its bank. The RTL
  instead holds each carrier to two reads in flight, of FP and the word
  after it, and to one while it retries, which the model leaves out.
* A response carries its word number, and only a response for FP is used.
  Repeated reads and reads of words already given up are dropped.
* A release gives up every tap word not yet fetched, and a response for
  FP in the same cycle is still kept.
* The arrival tests use FP and KP at the start of the arrival cycle. A
  word can issue from the cycle after it arrives. The queue is full when
  it has no free entry after that cycle's issue.
* A late word is queued and written like any other word, and the model
  does not count it.
* A word in the write register does not hold back a read of itself.
* A gap that arrives while the record is not empty extends the record to
  the new end. The model forgets the record once FP, and so KP, has passed
  its end. The RTL keeps it longer, for a move of the position backwards
  (Inveraray-TWB specification, Gaps), and the model has no such move.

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

**Write register against the next read.** Enable carriers 0 and 1 on one
grid with equal ``DELAY``, fill the rings, and let frames arrive inside
the read lead, so that pipeline 1 reads each word of carrier 1 soon after
it is granted. Give carrier 0 a one-word gap at word ``w``, so that its
read of ``w`` takes no bank, and send carrier 1's word ``w`` one cycle
before carrier 0's word ``w + 1``. Repeat with the offset between the two
carriers' frames swept over 16 cycles. Expected: every DFE sample of both
carriers is its input sample or a zero counted as an underrun, and none
carries the marker pattern.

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

**Idle carriers on one bank.** Enable carriers 0 to 5 on one ``START``
without frames, with ``T(0)`` chosen so that the first tap word of each
lies in one bank, and enable carrier 7 beside them, with its ``START``
2,000 Tc later. Send four 256-word frames of carrier 7 back to back
3,024 Tc before the others' ``START``, so that they arrive while the six
carriers retry. Repeat with ``PIPES = 3``. Expected:
``QUEUE_OVERRUN_COUNT`` stays 0, and every sample of carrier 7 is its
input sample or a zero counted for an overrun word.
