Bench seeds, release latency and queue overrun
==============================================

These runs took the top-level bench of ``7d4f247`` through eight seeds,
held each released sample to the latency that the specification states,
added a write-queue overrun with an exact count, and looked at two of the
four surviving mutants. The RTL is unchanged since ``21d9a9e``. The runs
named ``f691372`` below used this record's bench changes alone, before
the fast-carrier check of record 13 joined the same bench file; on main,
``f691372`` holds both.

The apb_errors run at seed 2
----------------------------

The apb_errors run at ``+seed=2`` was listed as failing on carrier 0,
sample 117. On ``7d4f247`` it passes in every way that was tried: the
bench script's build with Verilator seeds 1, 2, 3 and 5 and random
register starts 0 to 2, sign-off's bench check with that run's plusargs
set to seed 2, and a four-state run of the same bench. The failure was
not reproduced.

Sample 117 is the one sample of that run whose sine-table word changes
while it issues. The run rewrites table word 148 of pipeline 0 by an APB
write that spans core cycles 15,431 to 15,453. The sample is due at cycle
15,434 and reaches the port at 15,445, so it issues inside the access.
The block used the old word:

.. code-block:: text

   table 148 written from 15431 to 15453, previous 8f1ec3aa new c3aa8f1e
   c0 k=117 due=15434 seen=15445 lat=11 idx=148 choices=2
   new word gives e1d32213, previous word gives f9d82d19, got f9d82d19

The Inveraray-TWB specification (Fetching and scheduling) and the
Inveraray-TWB interface (Where requests meet) give the new word only to a
sample that issues after the cycle of the table write, and that cycle
lies somewhere inside the access, where the ports do not show it. Either
word is therefore correct for this sample, and the bench accepts either
for every sample whose span from due to release meets the access (up to
four cycles after its end). A bench that gave the new word to every
sample from the start of the access would report exactly this mismatch.
Neither the bench nor the RTL is wrong at ``7d4f247``, and no fix was
made.

Eight seeds
-----------

``make bench-seeds`` (``tb/run_seeds.sh``) builds the bench once, runs
each of the 12 runs of the bench script at ``+seed=1`` to ``+seed=8``,
prints each run and seed as it ends, and exits 1 if any fails. It stays
out of ``make ci``. On the bench of ``7d4f247`` all 96 runs passed, in
about 3 minutes of runs after a 2.5 minute build at two jobs. On the
final bench of this record (``f691372``) all 96 passed again, in 4.7
minutes with the build, and the queue phase read 4 at every seed. No run
and seed fails, so ``signoff/pending`` gains no row.

The script was seen to fail once, on a copy of the sources whose queue
counter is held at zero (below), at seeds 1 and 2:

.. code-block:: text

   test=late_wrap,seed=1            FAIL  [262604.0 ns] ERROR QUEUE_OVERRUN_COUNT read 0 at cycle 32671, ...
   2 of 24 runs failed:

It exited with status 1.

Release latency
---------------

The bench failed a sample only above 22 cycles. The stage table of the
Inveraray-TWB specification (Fetching and scheduling) gives ten stages
without a wait (due compare, issue, five Farrow stages, two rotator
stages and the output register) and up to five cycles of scheduler wait,
counted from the cycle after the ``air_time`` port register. Counted from the cycle in which the bench drives
``air_time``, that is 11 to 16 cycles. The bench now fails a sample below
11 or above 16 cycles, and it accepts each cycle of wait above 11 only if
the same pipeline released a sample of a lower slot in that cycle, since
the scheduler issues the lowest due slot. Each sample's latency is then
exact.

Two faults of the bench showed up on the way, both at a carrier disable:

* A lower slot that is being stopped can issue a sample that never
  reaches the port, which delayed carrier 4 by one cycle in read_lead. A
  stopping lower slot now explains a wait.
* Samples of a carrier being disabled went overdue at 16 cycles while
  the disabling write was still crossing into the core. The bench now
  treats that carrier's samples as optional from the first cycle of the
  write, as it did from its end before.

To see the check fail, the bench's due cycle was moved by one cycle in a
local copy (not committed), and workload and same_grid were run at seed 1.
Both failed in both directions, 40 errors each:

.. code-block:: text

   due one cycle later:   ERROR carrier 0 sample 0: latency 10 cycles, below 11
   due one cycle earlier: ERROR carrier 0 sample 0: latency 12 cycles, but pipeline 0
                          released no lower slot at cycle 16418

The old check passed both shifts, since every latency stayed within 10
to 17 cycles, under 22.

Write-queue overrun
-------------------

The late_wrap run gained a last phase. Six carriers (0, 1, 4, 5, 8 and 9)
are started with a drift one unit short of a whole sample, so they stay
at sample 33 of their rings. Their first sample gives up its missing
taps, and each then retries the next word for good, which lies in bank 2
for all six, so their two pipelines read bank 2 in every cycle. Carrier 3
starts long after the run, so it fetches nothing, and sends twelve
one-word frames at words 15, 23 and on, all in bank 2. The first eight
fill the queue and each later word must be dropped, so
``QUEUE_OVERRUN_COUNT`` must read exactly 4 and carrier 3's
``OVERRUN_COUNT`` must read 0. The earlier reads of the run still expect
0. It reads 4 at every seed. With the counter's input held at zero in a
local copy of the RTL, the run fails:

.. code-block:: text

   QUEUE_OVERRUN_COUNT reads 0, 4 expected
   ERROR QUEUE_OVERRUN_COUNT read 0 at cycle 32671, expected 4 to 4

The old bench read the counter only where it must stay at 0, so it passed
with that fault. The phase adds about 26 us of simulated time to
late_wrap (263 us in all, against a 400 us watchdog).

Surviving mutants 1 and 13
--------------------------

Each mutant was put into a local copy of the RTL by hand, and all 12 runs
of the new bench passed with it at seed 1. Neither can change an output
that the specification defines.

Mutant 1 (``rtl/twb.sv:284``, ``drain_deskew != 0`` stuck at 0) stops the
drain count of the deskew and parser root gate from counting down, so
that gate stays open once it has opened. The flops behind it hold their
values while the gate's enable is low: every input that can move them (a
lane word or reset, a lane fault, a carrier start or enable change, a
frame in progress) is in that enable, and the drain count lets the unit
settle before the gate closes. The extra clock edges therefore load the
values the flops already hold. The mutant costs idle power only, which
the bench cannot see at the ports.

Mutant 13 (``rtl/frame_parser.sv:189``) raises ``load_header`` in the
cycle in which a frame's carrier stops while the parser is inside the
frame. That loads the parser's working carrier, count, word, ring index
and expected time from the column in hand, and the parser goes to IDLE
or HEADER as before. Every way back into a frame body passes a real
header load, which overwrites all of them, and sample words, gaps and
headers leave the parser only inside a body. The only change at the
parser's ports is the carrier field of its word, gap and header buses
while their valid bits are low, and every user of those buses qualifies
them. A SAT comparison of the parser alone against its mutant, from
reset with free inputs, found a difference at the parser's ports 12
cycles after reset, in those carrier fields with the valid bits low. The same comparison held to the valid outputs and the data that
goes with them ran out of time at 14 and at 24 cycles (15 and 25
minutes), so this mutant's equivalence rests on the reasoning above and
is not proved. The apb_errors run stops carrier 3 inside a frame, so
mutant 13 fires in the bench.

``signoff run signoff/twb.toml --only bench,mutants`` on ``f691372`` at one
core took 41 minutes:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 2489 s
         note: survivor 1 (all): rtl/twb.sv:284: 'drain_deskew != 0' stuck at 0, ...
         note: survivor 13 (all): rtl/frame_parser.sv:189: bit 0 of a constant inverted ...
         note: survivor 29 (all): rtl/interp_carrier.sv:183: '~issue' inverted ...
         note: survivor 30 (all): rtl/interp_carrier.sv:212: ... running stuck at 1
   figures: bench_dfe_msps=184.32 bench_latency_cycles=15

That is 26 of 30 caught over all modules (bar 26) and 20 of 20 in control
logic (bar 14), as before. The new checks catch none of the four
survivors. Mutants 29 and 30, in the catch-up logic of the carrier
pipeline, were not looked at here.

Results
-------

========================================== ======================= =======================
Item                                       ``7d4f247``             This record
========================================== ======================= =======================
release latency checked                    at most 22 cycles       11 to 16, each sample
                                                                   exact
``QUEUE_OVERRUN_COUNT`` checked            0 only                  0, then exactly 4
bench runs, seeds 1 to 8                   96 of 96 pass           96 of 96 pass
bench CPU time, 12 runs at seed 1          22.2 s                  20.4 s
mutants caught, all modules (bar 26)       26 of 30                26 of 30
mutants caught, control logic (bar 14)     20 of 20                20 of 20
========================================== ======================= =======================

The CPU times were taken on a shared machine, so their difference is
noise. The mutant figures before are those of the last CI run, on
``ebf4e64``, whose RTL, bench and run list are those of ``7d4f247``.

Not run: sign-off's gate-level bench and coverage checks, and a whole
sign-off. The bench's new checks run in every run, and the queue phase
only in late_wrap.
