Overflow merging and fetch catch-up
===================================

The specification left two behaviours of the frozen RTL open: what the
core side does with a second elastic-buffer overflow inside one
handshake, and how a carrier's fetch pointer behaves when a step of six
samples or more carries the taps past it. Both were read from the RTL,
found sound, written into the specification (Elastic buffers, and
Fetching and scheduling) and into the reference model, and then tested.
No RTL change was needed.

What the RTL does
-----------------

A second overflow before the acknowledge returns is held in the lane
domain and sent as one more toggle when the acknowledge is back, so two
or more overflows in one round trip give exactly two events. Each event
flushes the deskew unit and loads the discard count with 16 again. The
second event arrives five or six core cycles after the first in the
unit runs, well inside the first event's 16 discarded pops, and the buffer
never holds more than 16 words, so no word from before the last drop
can reach the deskew unit. The price is that up to 16 words written
after the drop are discarded as well, which the realignment on the next
marker covers anyway.

An issue that moves ``KP`` past ``FP`` is followed, in the next cycle
without an issue, by ``FP`` jumping to ``KP``. The words in between are
never fetched. A carrier fetches at most one word every six cycles, so
at six or more samples per output sample it cannot bring the two or
three new words that each sample needs, and nearly every sample is a
counted zero. Other carriers of the pipeline keep their read lead.

Tests
-----

* Model: ``overflow_merge``, ``overflow_discard`` and ``fetch_catch_up``
  (``make model-check``), with five new model mutants, all killed.
* Lane unit bench, ``+merge=1`` (three seeds): the core clock is stopped
  and one to seven drops are placed on each lane. It fails when the held
  overflow is dropped (one event for several drops) and when 15 pops
  are discarded instead of 16 (a word from before the drop is
  presented), each tried on a scratch copy of the RTL.
* Interpolator unit bench, ``fast`` (all five pipeline builds): carriers
  at 6, 6.5, 7.25 and 12.3 samples per output sample beside two nominal
  ones. It checks from the pointer ports that ``FP`` equals the old
  ``KP`` one cycle after the taps passed it, and it fails with mutant 29
  in (``FP 124 behind KP 127 did not catch up``).
* Top-level bench, end of the ``tracking`` run: carrier 7 at 7.25
  samples per output sample beside carriers 5, 8 and 11. The run ended
  ``carrier 7: 222 samples, 221 of them zero`` and passed. With carrier
  7 set to 1.25 samples in a scratch copy of the bench it failed, as it
  should (``only 20 of 222 samples zero``).
* Register-file unit bench: the check that ``TRACK_DELAY``,
  ``TRACK_DRIFT`` and ``TRACK_DOPPLER`` store the loop's updates is back.
  Two headers are sent with the air time held, and the registers are
  compared with the specification's update lines. Holding the old
  Doppler in a scratch copy of the register file failed it.

================================== ==================== ====================
Figure                             Before               After
================================== ==================== ====================
unit tests (``make unit``)         64                   72
model checks                       12                   15
model mutants killed               20 of 20             25 of 25
lane unit runs                     38                   41
interpolator unit runs             20                   25
``tracking`` run, simulated time   215 us               243 us
bench, all 12 runs, CPU            not measured         22.8 s
coverage, lines and branches       not measured         98.94% and 98.34%
mutants caught, all and control    not measured         26 of 30, 20 of 20
================================== ==================== ====================

Coverage and mutants are from ``signoff run --only coverage`` (13 of 13
items passed, 44 s) and ``--only mutants`` (2 of 2 items passed,
1,193 s) on ``60cb80f``. The survivors are numbers 1, 13, 29 and 30:

::

   survivor 29 (all): rtl/interp_carrier.sv:183: '~issue' inverted in 'running & behind & ~issue', ...
   survivor 30 (all): rtl/interp_carrier.sv:212: g_pipe[0].u_interp_pipe.g_carrier[3].u_carrier.running stuck at 1

Mutants 29 and 30
-----------------

Neither survivor can be caught at the block's ports. Both were put into
every carrier of a scratch copy of the RTL, and every bench run passed.

* Mutant 29 (``'~issue' inverted`` in ``catch_up``) removes the
  catch-up. At every issue that finds its taps short, ``FP`` is set to
  the taps' first word plus two or three in both designs, so the
  pointers agree again after each issue. Between two issues the intact
  design fetches one word at most: its first read leaves two or three
  cycles after the catch-up and the second word lands 14 cycles after
  the issue, while carrier 7 waits at most three cycles behind the lower
  slots, so its issues are at most 12 cycles apart. No sample can use
  that one word, because every sample that needs it also needs the next
  word, given up at that issue. The DFE outputs and underrun flags are therefore the same, and
  the interpolator unit bench confirms it value for value. The only
  output left is ``LATE_COUNT``, for a word that arrives in the few
  cycles between a catch-up and the next issue and lies between two
  samples' taps. The specification gives no cycle-exact path from the
  lanes to the window buffer, so no bench can place a word there.
* Mutant 30 (``running`` stuck at 1 in carrier 6) differs only while the
  carrier is stopped, since its enable and start rise together and every
  other use of ``running`` is covered by ``cancel``, ``fetch_on`` or the
  start. A stopped carrier can then still catch up. That needs an issue
  of a step of six samples or more in the very cycle the carrier stops,
  and it shows only in the late count of a word still queued for the
  stopped carrier, whose count the specification does not give.

Not checked
-----------

* The restart of the discard count by the second event is not told
  apart from a count that runs on: with the core clock stopped, the
  first event's 16 pops already cover every word from before the drop.
* "Nearly every sample" is checked as at least nine in ten. The step of
  2.7 samples that the fetch can follow is derived, not tested.
* The bench keeps twelve runs, sign-off's limit, so the fast carrier is
  part of the ``tracking`` run and no run was added to the run lists.
* No whole sign-off was run.
