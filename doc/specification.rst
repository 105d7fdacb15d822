Inveraray-TWB specification
===========================

Inveraray-TWB is the fronthaul timing-window buffer of a satellite-access
radio unit. It receives four SerDes lanes, each on its own recovered clock,
moves their words into the 125 MHz core clock, aligns the lanes, parses
carrier frames into a window buffer of eight SRAM banks, and releases each
carrier's samples to the DFE at their air-interface time. On the way out,
every sample passes an interpolator pipeline that applies the carrier's
delay, drift and Doppler correction. The block is built on IHP SG13G2 as
one flat level, ``twb``.

Ports and registers are given in the interface document (Inveraray-TWB
interface). This document gives the function, the formats, the rules that
the testbench checks, and the clocking and floorplan.

Size
----

The top module has one parameter.

========== =========================================== ========= =======
Parameter  Meaning                                     Value     Range
========== =========================================== ========= =======
``PIPES``  interpolator pipelines                      2         1 to 3
========== =========================================== ========= =======

There are always twelve carriers. Carrier ``c`` belongs to pipeline
``c mod PIPES`` and takes slot ``c div PIPES`` in it, so a pipeline holds
six carriers with ``PIPES = 2`` and four with ``PIPES = 3``. Each pipeline
takes one complex sample per cycle, 125 Msps, against 92.16 Msps for six
carriers at 15.36 Msps. One pipeline can carry only seven carriers, so
with ``PIPES = 1`` the enable of an eighth is refused. ``PIPES`` is chosen
from the first full synthesis as 2 or 3, whichever brings the block nearer
105,000 cells. The block has
9 + ``PIPES`` SRAMs.

Data flow
---------

============================ ================== ====================================================
Unit                         Clock              Function
============================ ================== ====================================================
``lane_rx`` (x4)             ``rx_clkN``        registers the lane word at the port, deletes skip words
``elastic_buffer`` (x4)      ``rx_clkN``, core  16 words of 18 bits, Gray pointers, presents words to the core
``deskew``                   core               32-word FIFO per lane, aligns the lanes on marker columns
``frame_parser``             core               splits frames into headers and sample words
``window_buffer``            core               eight 512x64 banks, one write queue, ``PIPES`` read ports
``tracking_loop``            core               measures arrival latency, updates delay, drift and Doppler
``interp_pipe`` (x PIPES)    core               schedules, fetches, interpolates, rotates, drives the DFE
``apb_bridge``               ``pclk``, core     APB slave and a four-phase handshake into the core
``reg_file``                 core               configuration, status, counters, sine-table access
============================ ================== ====================================================

Lane words
----------

Each lane delivers one 16-bit word per ``rx_clkN`` cycle with two K flags
(``rxN_k[1]`` for bits 15:8, ``rxN_k[0]`` for bits 7:0). The block uses
four control words, each a K code repeated in both bytes with both flags
set.

======== ============ ================= ===============================================
Word     Data         K code            Meaning
======== ============ ================= ===============================================
SKIP     ``16'h1C1C`` K28.0, K28.0      rate-matching filler, deleted in ``lane_rx``
ALIGN    ``16'h7C7C`` K28.3, K28.3      alignment marker
SOF      ``16'hFBFB`` K27.7, K27.7      start of frame
EOF      ``16'hFDFD`` K29.7, K29.7      end of frame
======== ============ ================= ===============================================

A word with both flags clear is data. Any other word with a flag set is a
code error. ``lane_rx`` deletes SKIP words and writes every other word,
with its flags, into the lane's elastic buffer. The far end sends SKIP and
ALIGN words in the same column of all four lanes, so deleting skips never
changes the lane-to-lane alignment. It sends an ALIGN column at least once
every 4,096 columns, only between frames, and never less than 64
columns (skip columns included) after the previous one. A lane may be up
to 24 words behind another, so this keeps a lane's next marker more than
the 32-cycle pairing window away from another lane's copy of the
previous one (see Deskew).

Elastic buffers
---------------

Each lane has a 16-entry buffer of 18-bit words in flip-flops. The write
pointer counts in the lane clock and the read pointer in the core clock,
both as 5-bit Gray codes, and each crosses through a ``sync_2ff``. The
core side pops a word in every cycle in which the buffer is not empty, as
seen through the synchronized write pointer. Because ``core_clk`` is at
least 1.5% faster than any lane clock, the buffer runs near empty. A
write into a full buffer is dropped and counted as an overflow, which the
core sees through a toggle synchronizer.

Popped words pass two more register stages before they reach the deskew
unit, and the synchronized write pointer is registered once more before
it is compared. These stages give the synchronized lane reset time to
discard any word read after the lane's write pointer was reset (see
Resets).

Overflow events cross as a toggle with an acknowledge back to the lane
clock. The first overflow is sent at once. Overflows that follow before
its acknowledge returns, about three core and three lane cycles later,
are held and sent together as one more event when it returns. Two or
more overflows within one round trip therefore count exactly two events,
and the counter counts events, not dropped words. While the core clock
is stopped the acknowledge cannot return, so all the overflows of that
time fall into one round trip.

The core counts an event whenever the synchronized toggle differs from
the last value it saw, so the toggle changes only for an overflow or
while the core's read side is held clear. It has no lane reset and keeps
its value through one. It is cleared while the write side sees the core
in reset, and the read side, held clear by its own flag until 16 core
cycles after release, takes the cleared value without counting it. For
the same reason the lane reset does not clear the write side's
synchronizer of that flag. The clear needs a running lane clock. If the
toggle is set and the lane clock starts, without a lane reset, within
about three lane cycles of the end of the core's hold, one event can
still be counted.

Each event flushes the deskew unit, and the buffer empties its output
stages and discards the next 16 pops, so the deskew unit never aligns
on words from before the gap. The second event of a round trip reaches
the core within eight core cycles of the first, while the first one's
pops are still being discarded, and starts the count of 16 again. The
buffer never holds more than 16 words, so no word written before the
last held overflow reaches the deskew unit. Words written after it can
be discarded too, up to 16 pops after the second event.

Deskew
------

The deskew unit has a 32-word FIFO for each lane and an ``aligned`` state.

1. While not aligned, each lane discards words from its FIFO head until
   the head is an ALIGN word. When all four heads are ALIGN words, the
   four are popped together and the unit becomes aligned. Once the first
   lane's head is an ALIGN word, the others must show theirs within 32
   cycles. If they do not, every lane whose head is an ALIGN word drops
   it and the search goes on. Together with the marker spacing of Lane
   words, this keeps markers of different columns from being paired
   after a flush that caught some lanes' copies of a marker and not
   others. The spacing does the main work: with markers 37 columns apart
   and more than 6 words of skew, no window can tell the columns apart.
2. While aligned, one column is popped in every cycle in which all four
   FIFOs hold a word. A column is the four lane words side by side, lane 0
   in bits 15:0 and lane ``N`` in bits ``16N+15:16N``, with the K flags of
   lane ``N`` in bits ``2N+1:2N`` of the K vector.
3. An ALIGN column is consumed and not passed on. A popped column in which
   some lanes carry ALIGN and others do not is a loss of alignment.

A loss of alignment, a FIFO overflow, an elastic-buffer overflow on any
lane, or any lane in reset flushes all four FIFOs, leaves the unit not
aligned, and sends a flush to the parser, which aborts the frame in
progress. The flush is asserted in every cycle in which the FIFOs are
cleared, so it stays high while a lane is in reset. A loss of alignment
is reported one cycle after the mixed column and flushes one cycle
later. A word that arrives at a full FIFO is an overflow even when the
head leaves in that cycle. The link then realigns on the next ALIGN
column. After an elastic-buffer overflow it realigns on the first ALIGN
column that no lane's buffer discards (Elastic buffers). On a link
without frames every discarded pop is an ALIGN word, and a second
overflow event starts the count of 16 again, so that column can be 25
ALIGN columns after the first one discarded. With 32 words per FIFO and
up to 24 words of lane skew, the earliest lane holds at most 25 words
when the latest lane's marker arrives.

Frames
------

A frame is a sequence of columns between an SOF column and an EOF
column. Every column of a frame must carry the same kind of word on all
four lanes (all control words alike, or all data).

====== ================ ============================================================
Column Content          Fields
====== ================ ============================================================
0      SOF on all lanes
1      carrier header   lane 0 bits 15:12 ``4'hA``, bits 3:0 carrier; lane 1 sample words in the frame
2      timestamp header the 64-bit timestamp of the frame's first sample, lane 0 least significant
3 ...  sample words     two samples per column (see Sample format)
last   EOF on all lanes
====== ================ ============================================================

The sample-word count in lane 1 of the carrier header is 1 to 256. The
parser counts a frame as good when its EOF column follows exactly that
many sample words. It aborts a frame, drops what remains of it and counts
a frame error when:

* a column inside the frame has a control word or mixed kinds,
* the carrier field is 12 or more, the type nibble is not ``4'hA``, or
  the sample-word count is outside 1 to 256,
* EOF arrives early or late,
* the deskew unit flushes.

An SOF inside a frame aborts it and starts a new frame. After any other
abort the parser waits for the next SOF without further counts. Sample
words already written before an abort stay written. A frame belongs to
its carrier from its carrier header on. Frames of a disabled carrier, or
of a carrier that is started while its frame is in progress, are dropped
without a count. A carrier header that fails the tests above counts a
frame error whether or not its carrier is enabled. A frame dropped for
its timestamp counts only the timestamp error. Bits 7:0 of ``BASE`` are
ignored.

Sample format
-------------

A sample is 16-bit signed I and 16-bit signed Q, each Q1.15. A sample word
is 64 bits holding two consecutive samples, the earlier one in bits 63:32.
Within a sample, I is in the upper 16 bits.

Timestamps and sample grid
--------------------------

``air_time`` is a 64-bit count of the basic time unit
Tc = 1/(480,000 x 4,096) s. One sample period at 15.36 Msps is 128 Tc and
one sample word is 256 Tc. One core cycle (8 ns) is about 15.73 Tc.

Every carrier has a base time ``BASE`` (a register, a multiple of 256 Tc).
Input sample ``n`` of the carrier, counted from ``BASE``, has timestamp
``BASE + 128 n``, and its word number is ``n div 2``. Word numbers are
kept modulo 65,536 and compared by their 16-bit difference, which is valid
while two word numbers are less than 32,768 apart.

Window buffer
-------------

Ring layout
~~~~~~~~~~~

Each carrier owns a ring of 336 words (672 samples, 43.75 us). Word
number ``w`` of carrier ``c`` lies at ring index ``r = w mod 336``, in
bank ``(r + c) mod 8`` at row ``42 c + (r div 8)``. Consecutive words fall
in consecutive banks, and carriers on one sample grid read different
banks. Rows 504 to 511 of each bank are unused. The parser and the
pipelines never compute ``w mod 336`` from a word number: each keeps the
ring index beside the word number and advances both together, wrapping the
index at 336.

Writes
~~~~~~

The parser hands each sample word to the window buffer with its carrier,
word number and ring index. On arrival the word is tested against the
carrier's pointers (below), then enters an eight-entry write queue. The
queue stands beside the parser, east of the bank column, and each bank
pair has a write register of its own at the west end of its channel,
which holds the word, the row and the pair's two bank enables. An entry
that issues in one cycle is taken into its pair's register at the end of
that cycle and written to its bank in the next. In every cycle the queue
therefore issues its oldest entry that is dropped or whose bank is not the
bank that the pipeline owning the cycle's read slot may read in the next
cycle. That is the bank of the next word of the carrier that the pipeline
has chosen for the slot (``rd_chosen``) while that carrier is ready (see
Reads), and no bank otherwise. The test holds whether or not the chosen
carrier still wants the word, because the want test is too late in the
cycle to reach the write registers, so a bank can be kept from writes in a
cycle in which it is not read. Only entries of that one bank are passed
over. An entry is written even when ``FP`` has passed it while it waited.
If the queue is full when a word arrives, the word is dropped and counted
as an overrun.

Pointers
~~~~~~~~

Each carrier has:

* the written pointer ``WP``: one past the last word that arrived and was
  queued. Every word before ``WP`` has completed its bank write, stands in
  a write register, waits in the write queue, or lies in the carrier's gap
  record.
  A word in a write register is written at the next clock edge, at which
  no read of its bank takes place.
* the fetch pointer ``FP``, kept by the carrier's pipeline: the next word
  that the pipeline will fetch. Every word before ``FP`` has been fetched
  or given up, and ``FP`` moves back only after a move of the position
  (Tracking loop).
* the keep pointer ``KP``, kept by the pipeline: the oldest word still
  needed for a sample that is not yet released.
* the gap record: one range ``[GAP_LO, GAP_HI)`` of words that will never
  be written, or empty, in plain or floor form (Gaps).

A word ``w`` arriving from the parser is:

* an overrun, and dropped, when ``w >= KP + 336``,
* queued otherwise, and counted as late when ``w < FP`` and the carrier
  has released a sample since its enable.

A late word is still written, so a move of the position backwards (see
Tracking loop) reads it with its own data, and it is counted as it leaves
the queue. Before its first sample a carrier moves ``FP`` back with each
move of the position, so no word counts as late then. An overrun or a
word dropped at a full queue does not move ``WP``, and it joins the gap
record by the rules of Gaps, so a read of it returns *gap* and never the
previous lap. The arrival tests use ``FP`` and ``KP`` of the cycle in
which the word enters the buffer.

Reads
~~~~~

Pipeline ``p`` may read only in cycles where a free-running cycle count
modulo ``max(2, PIPES)`` equals ``p``, so no two reads meet and a read
never waits. A read outside its slot gets no response. The status is
decided in the cycle of the address register. A read of word ``w`` returns, after a fixed latency, the word
and a status:

* *gap*, with zero data, when ``w`` lies in the gap record, or when
  ``w < WP - 336``, because the ring index of such a word holds a later
  word,
* *unwritten*, with zero data, when ``w >= WP``, when ``w`` waits in the
  write queue, or when the carrier was not ready in the cycle before the
  slot (below),
* *valid* otherwise.

The read latency is four cycles: the address register, the bank, the
read register at the bank's pins, and the bank select register. Each
carrier has a ready flag, registered in every cycle, which is set when
``FP`` lies below ``WP`` and the word at ``FP`` does not wait in the
write queue, so that it has completed its write or lies in a gap that a
later queued word has passed. A read of a gap word without the flag still
returns *gap*. A
read, of ``FP`` or of the word after it, takes its bank only if its
carrier's flag was set in the cycle before the slot, so a carrier that
retries a word that has not arrived, or that waits in the queue, leaves
the bank to writes. The grant keeps free the bank of the chosen
carrier's next read under the same flag, so a read and a write never
meet in a bank. Because the flag is a cycle old, a word that becomes
ready in the cycle before the slot is read as *unwritten* and retried,
and after ``FP`` jumps a read can take its bank for one cycle for a word
that is not valid. A chosen and ready carrier that gives up its read (at
a disable, a start, an *unwritten* response, or when an issue moves
``KP`` past ``FP``) keeps its bank from writes for that one cycle.

A write and a read of the same ring word therefore never meet, because a
word is read as valid only after its write completed. A queued word holds
back the reads of itself alone. A late word can wait for the bank that
its carrier's reads keep taking, and if it held back the reads of the
words after it, neither would go ahead. Words ``w`` and ``w + 336`` share
a bank and a write register, so they are written in order. A late word
``w`` lies below ``KP + 4``, so the ring index it overwrites holds
``w - 336``, which no sample needs any more.

Gaps
~~~~

The parser keeps, for each carrier, the timestamp that the next
contiguous sample word would carry. When a timestamp header differs from
it by ``D`` Tc:

* ``D = 0``: the frame continues the ring.
* ``D`` a positive multiple of 256 and less than 336 x 256: the
  ``D / 256`` words from the expected word number on are missing. The
  parser advances its word number and ring index past them and sends the
  range to the window buffer as a gap. Fetches inside the gap return
  *gap*, so each missing sample is released as zero and counted as an
  underrun.
* anything else: the frame is dropped and counted as a timestamp error,
  and the expected timestamp is unchanged.

After a link outage longer than one ring (43.75 us), every later header
of a carrier is a timestamp error, so software must disable and enable
the carrier again, with a new ``BASE`` and ``START``.

An overrun or a word ``w`` dropped at a full queue is a gap
``[w, w + 1)`` of its own. The gap record holds one range, and a move of
the position backwards (Tracking loop) can reach its words after ``KP``
has passed them, so the record is kept until the ring no longer holds any
of its words:

* A gap that arrives while the record is empty starts a plain record
  ``[GAP_LO, GAP_HI)``.
* A gap that arrives while ``KP`` lies below ``GAP_HI`` merges: the record
  becomes ``[GAP_LO, new GAP_HI)``, and the words written between the two
  gaps are then also released as zero and counted as underruns.
* A gap that arrives once ``KP`` is at or past ``GAP_HI`` starts a plain
  record of its own, and the record notes that an older gap lies below
  it. Once ``KP`` is at or past the new ``GAP_HI``, or when a move of the
  position backwards is taken while ``KP`` is still below it, the record
  takes floor form: every word below ``GAP_HI`` reads as *gap*. Until then
  the words below the new gap stay valid, so a gap that follows another
  zeroes no word that ``KP`` has not passed, unless a move backwards is
  taken in between. After a move backwards past a record in floor form,
  the words below its plain range are released as zero and counted as
  underruns, even where they were written.
* The record empties when a word is queued that takes ``WP`` to
  ``GAP_HI + 336`` or beyond. The ring indexes of all its words then hold
  later words, and a read of any of them returns *gap* by the rule of
  Reads.

A record kept after ``KP`` has passed it changes no read that a sample
uses until the position moves backwards, because a sample uses only words
at or after ``KP``, and so does the rule for words below ``WP - 336``. A word that was never written in the current lap of the ring (a
missing word, an overrun or a word dropped at a full queue) therefore
reads as *gap* after any move that Tracking loop allows, and so does a
word whose ring index already holds the next lap.

When a carrier is enabled, its expected timestamp becomes ``BASE``, its
word number, ring index, ``WP`` and gap record are cleared, words of the
carrier still in flight are discarded without a count, and the pipeline
sets ``FP`` and ``KP`` from its start position within four cycles, before
the carrier's first word can reach the buffer. A word that issued in the
cycle of the enable or the cycle before is still written from its write
register or counted as late, which is harmless because ``WP`` and the gap record are cleared
and the new first word reaches a bank at least three cycles later.

Interpolator pipeline
---------------------

Release grid
~~~~~~~~~~~~

Output sample ``k`` of carrier ``c`` has release time
``R(k) = START + 128 k``, where ``START`` is the carrier's start time
register. The sample is due in the first cycle in which the registered
``air_time`` is at least ``R(k)``. Its latency is counted from that cycle
to the cycle in which it stands on the DFE port, and is at most 22 core
cycles.

Position accumulator
~~~~~~~~~~~~~~~~~~~~

Each carrier keeps its input position ``T(k)``, the input time that output
sample ``k`` interpolates at, in Tc with 16 fractional bits, relative to
``BASE``. It is held as a ring sample index ``N`` (0 to 671) and a 23-bit
fraction ``F`` (7 bits of Tc within the sample, then 16 bits below a Tc).

At enable, ``T(0) = (START - BASE) x 2^16 - DELAY``, where ``DELAY`` is
the carrier's delay register in 2^-16 Tc (48 bits, unsigned). ``T(0)``
must lie in ``[128, 672 x 128)`` Tc, or the enable is refused with an APB
error. The lower bound keeps the first tap ``x(n-1)`` at or after
``BASE``. Then

``T(k+1) = T(k) + 128 x 2^16 - DRIFT - CORR``

where ``DRIFT`` is the carrier's drift in 2^-16 Tc per sample (signed, 32
bits) and ``CORR`` is a pending one-shot correction from the tracking
loop (zero in open loop). In closed loop an update can instead move the
position to the loop's delay (Tracking loop). The step is computed exactly, in at least 33
bits, and is always less than 258 samples in magnitude, so one
correction of 672 keeps ``N`` in range. ``N`` wraps at 672. The update happens in one
cycle, when sample ``k`` issues.
The step must not be negative. The outcome of a step backwards is not
specified. A move to the loop's delay can go backwards (Fetching and
scheduling).

The absolute sample number ``n = floor(T / 128)`` gives the four taps
``x(n-1)``, ``x(n)``, ``x(n+1)``, ``x(n+2)`` and the fractional delay
``mu``, the top 16 bits of ``F``, as an unsigned Q0.16.

Cubic Farrow filter
~~~~~~~~~~~~~~~~~~~

The filter is the cubic Lagrange interpolator between ``x(n)`` and
``x(n+1)``, applied to I and Q alike. With ``a = x(n-1)``, ``b = x(n)``,
``c = x(n+1)``, ``d = x(n+2)``, all 16-bit signed:

::

    D1 = -2a - 3b + 6c - d          (20-bit signed)
    D2 =  3a - 6b + 3c
    D3 =  -a + 3b - 3c + d
    M2 = (mu * mu) >> 16            (16-bit unsigned)
    M3 = (M2 * mu) >> 16
    P1 = (D1 * mu) >>> 16           (arithmetic shifts, floor)
    P2 = (D2 * M2) >>> 16
    P3 = (D3 * M3) >>> 16
    S  = P1 + P2 + P3
    Y  = b + ((S * 10923 + 32768) >>> 16)
    y  = Y saturated to [-32768, 32767]

10923 is 2^16 / 6 rounded.

Phase rotator
~~~~~~~~~~~~~

Each carrier keeps a 32-bit phase ``PHI``, zero at enable, advanced by the
Doppler step ``DOPPLER`` (signed 32 bits, 2^-32 turns per sample) when
sample ``k`` issues, after being used for it. The pipeline's table holds
256 words, word ``i`` being ``{cos, sin}`` of ``2 pi i / 256`` as two
Q1.15 values, cosine in bits 31:16. Software loads the table. With
``i = PHI[31:24]`` and the table word ``{C, S}``:

::

    I_out = sat16((I*C - Q*S + 2^14) >>> 15)
    Q_out = sat16((I*S + Q*C + 2^14) >>> 15)

An underrun sample (a tap from a word whose status is not *valid*, or a
tap not fetched by the time the sample issues) is released as I = Q = 0,
still rotated (giving zero), and counted once per sample as an underrun.

Fetching and scheduling
~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a cache of four consecutive sample words ending just
before ``FP``. The pipeline fetches the words from ``FP`` on while they
lie below ``WP`` (as the window buffer reports it through the read
status) and below ``KP + 4``, in its own read slots, carrier by carrier.
After enable, fetching starts once the registered ``air_time`` reaches
``R(0) - 1024`` Tc. The window buffer's read status decides a word: a
*gap* or *unwritten* status stores a zero word marked not valid, except
that an *unwritten* status is retried in the next slot for that carrier,
and the word is given up as not valid only when a sample that needs it
issues.

A carrier has at most two reads in flight, for ``FP`` and the word after
it, and their responses return in order. An *unwritten* response drops
the read behind it, and the carrier then retries with one read in flight
until a response finds its word written, a response dropped by a jump
included, so that a carrier that retries takes no more slots than with a
single read. A carrier starts that way after enable as well. A carrier
that does not retry can read in every slot of its pipeline.

The pipeline chooses a carrier in the cycle before its slot, by the
sample that needs the carrier's next word:

1. Critical carriers, whose next sample needs the word, or whose sample
   after the next needs it when the next issues in that cycle.
2. Urgent carriers, one of whose next two samples can need the word when
   the taps are taken to advance by the whole step plus one sample.
3. Starting carriers, whose first sample since the enable has not yet
   issued.
4. Every other carrier that wants a word.

The first group that holds a carrier is served, and within it the
carriers are served in turn, from the slot after the one served last. A
starting carrier is neither critical nor urgent, because its first sample
can still be up to 1,024 Tc away, but it comes before the carriers that
fetch ahead of need. A carrier whose step is three samples or more is
neither critical nor urgent either.
A carrier that retries is never critical, and it is urgent only while
none of its samples has given a tap up since a response last found a
word written, because a carrier that fetches far ahead of the writes
retries as well. The pipeline takes the chosen carrier's next word with
the choice and reads it in the slot if that carrier still wants it. A
carrier wants no word in the cycle after a jump of ``FP`` or an
*unwritten* response that makes it retry, because the word taken with
the choice may then be stale. The pipeline signals the choice on
``rd_chosen``, with the carrier and its next word's ring index on
``rd_carrier`` and ``rd_ring``, throughout the slot.

An issue moves ``KP`` on by the step. When the taps advance by six
samples or more, ``KP`` can pass ``FP``. In the next cycle in which the
carrier does not issue, ``FP`` then moves to ``KP`` (catch-up). The same
happens when ``KP`` lies more than four words below ``FP``, and in the
cycle after a move to the loop's delay unless the cache holds four valid
words or the carrier issues in that cycle. In a catch-up forwards the words between are never fetched, the
reads in flight are dropped, and the cache holds none of the new taps. A
catch-up backwards fetches the words from ``KP`` on again, and those that
arrived late were still written (Pointers), so each returns its own
data. If the carrier issues in that
cycle instead, the sample gives its taps up as above. At six or more
samples per output sample every sample needs two or three words that the
one before did not, and at most one of them can be fetched before the
one before issues. The rest must be read and returned within the 8.1
cycles or so between releases, and a sample that misses them gives its
taps up, so the next sample starts with none of its words. Such a
carrier therefore releases nearly all its samples as underruns for as
long as the step lasts, each one zero and counted, while the other
carriers of its pipeline keep their read lead. A carrier that steps
three samples or more is served without precedence, so it can miss taps
as well whenever other carriers of its pipeline fetch.

In each cycle the scheduler issues the lowest-slot carrier that is due.
A carrier is not due in the cycle in which it takes a move to the loop's
delay. With at most six carriers due at once, the last waits five
cycles, or six when its own move falls in its turn.

======================================================================================================================== ======
Stage                                                                                                                    Cycles
======================================================================================================================== ======
due compare on the registered ``air_time``                                                                               1
scheduler wait, worst case                                                                                               6
issue (taps and ``mu``)                                                                                                  1
Farrow differences and ``M2``, products by ``mu`` and ``M2``, product by ``M3`` with the sum, scaling by 1/6, saturation 5
rotator products, sums and rounding                                                                                      2
output register with saturation                                                                                          1
total                                                                                                                    16
======================================================================================================================== ======

The count starts in the cycle after the ``air_time`` port register, so a
testbench that counts from the port sees one cycle more (17 at most). The
sine and cosine word is read two cycles after issue and registered at
the table's pins and again beside the multipliers, inside the Farrow
stages, so it adds no stage. A sample that issues after the cycle of an
APB table write sees the new word. When a sample issues with a tap
missing, the fetch pointer moves past the word of ``x(n+2)`` and a
response for a word given up is dropped.

Read lead
~~~~~~~~~

A word is fetched about two sample periods before the first sample that
needs it issues. A word that is written at least 1,024 Tc (about 65
cycles) before the release of the first output sample that needs it is
therefore always used, as long as the carrier's step is at most 2.7
samples and the steps of the enabled carriers of its pipeline add up to
at most 8.0 samples with ``PIPES`` of 1 or 2, or 5.3 samples with
``PIPES = 3``. The read slots carry two samples each, 8.14 samples per
sample period with a slot every two cycles and 5.43 with one every
three, and the limits keep a little of that in hand. A word that arrives
after the fetch pointer passed it is late. The samples that issued
before it arrived are underruns, and it is still written.

Tracking loop
-------------

When a timestamp header of an enabled carrier is parsed, the tracking
loop takes the registered ``air_time`` ``A`` of that cycle and the header
timestamp ``H``, and measures the arrival latency
``m = sat32(A - H)``, in Tc, where ``A - H`` is the wrapped 64-bit
difference taken as signed. It keeps, per carrier, 16 history words and
its state in the 256x64 SRAM.
A header whose frame is dropped for its timestamp does not update the
loop.

State per carrier: delay estimate ``d`` (48-bit signed, 2^-16 Tc), drift
``s`` (32-bit signed, 2^-16 Tc per sample), Doppler step ``f`` (32-bit
signed), a header count ``h`` (0 to 16) and a history index ``j`` (4
bits). Each header, in order of arrival, runs these lines in sequence, so
that ``e`` uses the old ``d`` while ``d`` and ``f`` use the new ``s``:

::

    e  = sat32((((m + 2048) << 16) - d) >>> 8)      error, 2^-8 Tc, exact before the shift
    if h == 16:
        s_meas = sat32(((m - m16) << 16) >>> (4 + L))   m16: the latency 16 headers ago
        s  = sat32(s + ((s_meas - s) >>> GS))
    c  = clamp((e << 8) >>> GD, -2^22, 2^22)         correction, 2^-16 Tc, plus or minus 64 Tc
    d  = d + (s << L) + c                             wraps at 48 bits
    f  = sat32((s * DOPPLER_GAIN) >>> 16)
    h  = min(h + 1, 16)
    j  = j + 1 (mod 16)

The loop steers ``d`` toward the arrival latency plus a margin of 2,048
Tc, twice the read lead, so that in closed loop each word is written
about 1,000 Tc before it is first fetched.

``L`` is the log2 frame length in samples (register ``FRAME_LOG2``), and
``GD`` and ``GS`` are the loop gains (register ``LOOP_GAIN``).
``DOPPLER_GAIN`` is a signed 16-bit per-carrier register. All shifts of
signed values are arithmetic. ``m`` is stored in history slot ``j`` after
the old value ``m16`` is read from it.

When the carrier is enabled, the loop first writes its state
(``d = DELAY``, ``s = DRIFT``, ``f = DOPPLER``, ``h = 0``, ``j = 0``) and clears its 16
history words, before any header of that carrier is processed. The
registers ``TRACK_DELAY``, ``TRACK_DRIFT`` and ``TRACK_DOPPLER`` show the
latest state.

With the carrier's ``TRACK`` bit set (closed loop), each update also goes
to the pipeline: ``DRIFT`` and ``DOPPLER`` are replaced by ``s`` and ``f``
from the next sample that issues, and ``CORR = c`` is applied once at
that sample. Because ``d`` advances by the same limited ``c``, the
pipeline's delay stays within one frame's drift of ``d``, and an error
larger than 64 Tc is removed at 64 Tc per header.

An update that would lose a correction moves the position to ``d``
instead, so that ``d`` and the pipeline's delay never part. This is the
case when the previous update's correction has not yet reached a sample
(two headers before a sample issues, as before ``START``), and for the
first update after the carrier's ``TRACK`` bit was clear (``TRACK`` set
on an enabled carrier, or set again). The next sample ``k`` that issues
then has

``T(k) = (R(k) - BASE) x 2^16 - d``

with ``s`` and ``f`` in use from that sample. The position moves by the
difference between that value and its own, taken modulo 2^17 Tc as a
signed value, so it reaches ``d`` when the move is shorter than 512
samples. The pipeline computes the move in the cycle of the update and
takes it in the next cycle, in which the carrier issues no sample. A
sample that issues in the cycle of the update keeps its old position. A
carrier enabled with its ``TRACK`` bit set starts in step, with
``d = DELAY``. Before ``START`` the moves must keep ``T(0)`` within the
enable rule's range, as ``DELAY`` must, and otherwise the outcome is not
specified.

A move that takes the taps out of the cache starts a catch-up (Fetching
and scheduling), and the samples that issue before the new taps are
fetched are underruns. A move backwards can do so from half a sample on,
when the first tap crosses into an earlier word, and a move forwards from
a little over two samples. After such a move, up to seven samples can be
underruns, whatever the size of the move. Moves forwards of up to two
samples cost none.

With ``TRACK`` clear (open loop), the pipeline uses the registers alone,
a correction not yet applied is dropped, and the loop only measures.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============== ======== ==================== ==============================
Clock          Edge     Period               Domain
============== ======== ==================== ==============================
``rx_clk0..3`` west     8.137 ns             lane write side
``core_clk``   north    8.0 ns               core
``pclk``       north    20.0 ns              APB bridge, pclk side
``scan_clk``   south    40.0 ns, shift only  every flop in mode ``shift``
============== ======== ==================== ==============================

Each clock passes a ``clock_mux`` that selects ``scan_clk`` while
``test_mode`` is high. The modes are ``func`` and ``shift``. In ``shift``,
``test_mode`` and ``scan_en`` are high and every flop is on ``scan_clk``.

Clock trees
~~~~~~~~~~~

Each functional clock has its own tree behind its ``clock_mux``. A sink's
insertion is its clock arrival from the block's clock pin, midway between
the early and late arrival, and the tree's skew is the spread of these
over every flop and SRAM clock pin of the tree, gated ones included. The
tree is built for the target, and ``make clock-report`` holds it to the
limit at the slow and the fast corner.

Each entry gives the skew, then the largest insertion, in ns. The
measured figures are from release 1.6's layout (run 137), read by
``make clock-report`` in mode ``func`` (runs/, record 32). Release 1.5's
layout is in record 31, its first layout in record 30, release 1.4's in
record 29, release 1.3's
in record 28, release 1.2's in record 26, release 1.1's in record 24 and
release 1.0's in record 15.

============== ============ ============ ============== ==============
Tree           Target       Limit        Measured, slow Measured, fast
============== ============ ============ ============== ==============
``rx_clk0``    0.35, 1.2    0.5, 1.5     0.083, 1.138   0.029, 0.468
``rx_clk1``    0.35, 1.2    0.5, 1.5     0.156, 1.199   0.055, 0.491
``rx_clk2``    0.35, 1.2    0.5, 1.5     0.092, 1.107   0.031, 0.458
``rx_clk3``    0.35, 1.2    0.5, 1.5     0.073, 1.204   0.032, 0.496
``core_clk``   0.5, 2.7     0.6, 3.0     0.425, 2.719   0.300, 1.199
``pclk``       0.4, 2.2     0.6, 2.7     0.023, 0.928   0.017, 0.410
``scan_clk``   see below    none         see below      see below
============== ============ ============ ============== ==============

Every tree meets its limit at both corners, and its target but for
``rx_clk3``'s insertion at the slow corner (1.204 ns against 1.2) and
``core_clk``'s (2.719 ns against 2.7). The tree
builder aims each leaf at 0.15 ns of slew on its register clock pins at
the slow corner, where the limit is 0.15 ns at the typical corner, and
it bounds each tree's skew at 0.3 ns. After the tree is built, the
clock-tree stage moves the clock pin of each leaf gate whose registers
come late to another net of the same polarity behind the same root
gate, and keeps a move only if, timed again, the branch ends earlier
without its earliest register coming before the clock's 1% point
(records 26 and 28). It moves no clock pin onto a net that already has
eight loads, the cells' fanout limit. On the routed layout, before the ECO rounds, a
routed clock stage first sizes up the driver of every register clock
pin that reads more than 0.18 ns of slew at the slow corner, and puts
each such pin of a leaf whose driver is already the largest behind a
buffer of its own beside it, since one leaf can hold flops that lie
hundreds of microns apart. It then moves every sink that arrives more
than 0.55 ns before the latest one, and every SRAM clock pin that
arrives before the earliest flop, behind a chain of buffers beside its
leaf's driver, one buffer for each 0.1 ns that it lacks, because an SRAM
alone on a short leaf otherwise sets the tree's early end. On release
1.6's layout the stage sized up eight leaf drivers, split one leaf and
put 8 buffers in front of seven early clock pins.

The lane trees are kept short because the lane inputs' minimum delay of 1.6 ns, counted at the
clock pin, must cover the insertion. To keep them short, each lane's
own-clock logic is placed in a region beside its pins (Inveraray-TWB
floorplan, Lane strip).

In ``shift``, ``scan_clk`` reaches each domain through that domain's
mux and functional tree. The flow adds delay ahead of the muxes of the
shorter domains until each domain's mean arrival lies within 0.1 ns of
the latest. The specification sets no limit on this tree beyond
sign-off's bound on the spread over port registers, which is 1.2 ns in
``shift``. The clock report was not run in ``shift``. On release 1.1's
layout (run 53), sign-off gave the mean arrival of ``scan_clk`` as 4.773 ns slow and
1.843 ns fast, and its 316 port registers lay within 0.186 ns and
0.240 ns of that mean. They were not read again for release 1.2.

Clock gating
~~~~~~~~~~~~

The core tree has root gates for each pipeline, the tracking loop, the
deskew unit with the parser, and the window buffer. A root gate's enable
is computed one cycle early and comes straight from a flop placed beside
the gate. Leaf gates are instantiated in the RTL, each in front of a group
of registers that loads seldom, and each opens only in the cycles in which
its group can load, so the group needs no load multiplexer. A gate in
front of registers with an asynchronous reset also stands open while the
reset is asserted, because two-state simulation gives a flop behind a
closed gate no reset edge. Every gate is an ``sg13g2_slgcp_1`` with its
SCE pin on ``scan_en``, 419 in all with two pipelines.

=================== ==============================================================
Root gate           Enabled while
=================== ==============================================================
deskew and parser   any elastic buffer is not empty, a deskew FIFO holds a word,
                    the parser is inside a frame, or a lane fault is pending
window buffer       any carrier is enabled, or the write queue or a write register holds a word
pipeline ``p``      any of its carriers is enabled, or a table access is pending
tracking loop       any carrier is enabled, or a header or an init is pending
=================== ==============================================================

=================================== ============= ===================================================
Leaf gate in front of               Gates         Open when
=================================== ============= ===================================================
elastic-buffer entries              16 per lane   that entry is written
deskew FIFO entries                 32 per lane   that entry is written
deskew column register              1             a column is popped
parser position of a carrier        1 per carrier the carrier starts or its frame advances
parser stamp and frame position     3             a stamp column, a header or an advance
write-queue entry, tag and payload  2 per entry   the entry is allocated
bank pair write word and row        1 per pair    a word that is not dropped issues to that pair's banks
written pointer and gap bounds      2 per carrier the carrier starts or its word arrives, or a gap
                                                  is recorded for it
tracking queue entries              1 per entry   that entry is written
tracking loop working registers     9             their update step, or the start of an init or
                                                  update
carrier sample words                4 per carrier a valid word is taken into that entry
carrier release time and position   1 per carrier the carrier starts or issues a sample
carrier drift and Doppler in use    1 per carrier the carrier starts or takes an update, or in open
                                                  loop a register differs from the value in use
carrier step                        1 per carrier the carrier starts, issues or takes an update, or
                                                  in open loop the step from ``DRIFT`` differs
carrier fetch pointer               1 per carrier the carrier starts, jumps or takes a word
register file                       49            a write, an update or a counted event
=================================== ============= ===================================================

With every carrier off and only SKIP words on the lanes, only the lane
port registers, the core trunk up to the root gates, the register file and
the APB bridge are clocked.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released
through a ``reset_sync`` of its own domain: ``rx0_rst_n`` to
``rx3_rst_n``, ``core_rst_n`` and ``presetn``, all active low. In
``test_mode`` each ``reset_sync`` passes its port straight through.

================ ===========================================================================
Reset            Effect
================ ===========================================================================
``rxN_rst_n``    Lane ``N`` ignores its port and its buffer's write side is cleared at once,
                 except the overflow toggle, which keeps its value.
                 The write side holds a flag for 10 lane cycles after release, which the
                 core side sees through a ``sync_2ff`` and uses to clear its read side
                 synchronously, discarding words in its two output stages. Deskew flushes
                 all four lanes and the parser aborts its frame. Lane words are written
                 from the first cycle after release. The link realigns on the next ALIGN
                 column, or on the one after it when the other lanes' marker arrived
                 during the flush.
``core_rst_n``   Every core register and the read sides of the elastic buffers are cleared.
                 The read side holds a flag for 16 core cycles after release, which the lane
                 write sides see through a ``sync_2ff``, and they stay cleared while it
                 lasts, so lane words are dropped until about 18 core cycles after release
                 and the overflow toggles are cleared. Carriers are disabled and
                 ``dfe_valid`` is low. The APB bridge sees the reset through a
                 ``sync_2ff`` on ``pclk``, two or three ``pclk`` edges after it reaches the
                 bridge. From then until the core has left reset, every APB access ends in
                 its second cycle with ``apb_slverr``. An access in flight, or one that
                 starts before the bridge has seen the reset, ends with ``apb_slverr`` by
                 the fourth ``pclk`` edge after the reset reaches the bridge. An access
                 that the core had already answered ends as answered (a read returns its
                 data, a write ends without ``apb_slverr``), because the reset does not
                 clear the answer.
``presetn``      The APB bridge is cleared. An access in flight to the core completes there
                 and its answer is discarded. The core keeps running. For two ``pclk``
                 cycles after release the bridge takes the core to be up, and an access
                 that starts then waits until it sees the core idle, or in reset.
================ ===========================================================================

No port accepts a transfer while the logic behind it is in reset: lane
words are ignored, APB accesses are answered with an error, and the DFE
ports hold ``dfe_valid`` low.

Crossings
~~~~~~~~~

=============================================== ===================================== ==============
Crossing                                        Scheme                                Bound
=============================================== ===================================== ==============
elastic-buffer write pointer, lane to core      Gray code, ``sync_2ff``               8.0 ns, spread under 2.0 ns
elastic-buffer read pointer, core to lane       Gray code, ``sync_2ff``               as above
elastic-buffer words, lane to core              qualified by the write pointer        8.0 ns
elastic-buffer overflow, lane to core           toggle, ``sync_2ff``                  8.0 ns
elastic-buffer overflow acknowledge, back       level, ``sync_2ff``                   8.0 ns
lane reset into core, core reset into lane      level, ``sync_2ff``                   8.0 ns
APB request and acknowledge                     ``sync_2ff``, four-phase              8.0 ns
APB address, write and read data                qualified by request or acknowledge   8.0 ns
core reset state into ``pclk``                  level, ``sync_2ff``, set by presetn   8.0 ns
resets, mode ``func``                           ``reset_sync``                        8.0 ns
resets, mode ``shift``                          test-mode bypass                      none
=============================================== ===================================== ==============

The spread of a Gray bus is the difference between its bits' arrival
times at the first synchronizer stage, launch clock latency included.

The APB acknowledge is the core side's three-bit handshake state. Its
four access states (IDLE, TAKEN, ANSWER, RELEASE) form a Gray cycle, and
a core reset moves it to a fifth state, RESET, which differs from TAKEN
in two bits and from ANSWER in three. A capture during that jump can
show IDLE or an unused code, never ANSWER. While its request is up, the
APB side ends the access with ``apb_slverr`` when it sees any state
other than IDLE, TAKEN or ANSWER. RESET waits, as RELEASE does, for the
request to be seen low, so a request left up across a core reset is
never taken.

Floorplan
---------

The die is sized for 62% utilization at the start of placement, and
release 1.2's is 2,770 by 2,146 um, which release 1.5 keeps at 62.2%
(floorplan check, run 116).
From west to east the block follows
the data: a lane strip about 270 um wide with the four lanes from north
to south and the deskew unit beside them, a bank column about 900 um wide
with the eight banks as four facing pairs (upper bank R0 with its pins
down, lower bank MX with its pins up, channels of 80 um between them and
110 um for banks 4 and 5, 20 um between pairs, 50 um spines down both
sides), and an east region holding the write queue and the parser next to
the column, the tracking loop and its SRAM at the north edge with the APB
bridge and register file beside it, then pipeline 0 in the north half and
pipeline 1 in the south half, each with its sine table beside its
rotator. Each bank pair's write register stands at its channel's west end
on the write spine. A strip about 150 um high above the bank column
carries the core clock root and trunk and the queue's bus to the write
spine. Macros are never rotated.

Lanes and their clocks are on the west edge in lane order (lane 0
northmost), the DFE ports on the east edge (pipeline 0 northmost), APB,
time bus, ``core_clk`` and ``pclk`` on the north edge, and the test ports
on the south edge. Signals use Metal1 to Metal5. The power grid uses
Metal5 and TopMetal1, with Metal5 straps across each SRAM's Metal4 supply
pins and ``VDD`` and ``VSS`` pins on TopMetal1.
