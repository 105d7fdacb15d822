Release 1.3: five RTL faults mended and the block laid out again
================================================================

Release 1.3 mends five faults in release 1.2's RTL, adds a test for each
that fails on release 1.2 and passes on release 1.3, and lays the block
out once more on release 1.2's outline and flow. Run 95 was a trial
layout of a working tree, and run 96 is the release layout and its
sign-off.

The faults and their tests
--------------------------

============================== ============================================== ===========================================
Fault                          Mend                                           Test, and what it gave on release 1.2
============================== ============================================== ===========================================
Retrying carriers held a       Each carrier has a ready flag (FP below WP),   Bench run ``retry_bank``: the queue overrun
bank's writes back until the   registered every cycle. A read takes its bank  counter read 5 and carrier 7 released 21
write queue overran            and the grant keeps the chosen carrier's bank  underruns from sample 291. Window unit
                               free only under that flag                      bench: grant against the flag in every
                                                                              cycle. Ring model ``ring_ready_grant``
                                                                              passes its ten-cycle wait bound
The loop's ``d`` took the      ``d`` advances by the correction limited to    Bench run ``track_settle``: 108
unlimited correction, the      plus or minus 64 Tc, the one the pipeline      underruns in 770 samples after header 40.
pipeline the limited one       applies. Model and tracking vectors follow     Model check ``tracking_closed_loop``
A core reset during an APB     The core's reset state enters pclk through a   Control unit tests ``core_reset_capture``
access could hang the APB      synchronizer that presetn sets. ``request``    (no ``apb_ready`` in 100 pclk cycles
port until presetn             falls on every way out of its state, and the   after the reset) and ``core_reset_answer``
                               answer data have no reset                      (a read answered at the reset's edge
                                                                              returned zeros without ``apb_slverr``)
A carrier stepping above       Two reads in flight for each carrier (FP and   Bench run ``fast_shared``: 310 of 402
about 1.15 samples missed its  the word after it, one while it retries), and  samples at step 2.6 and 390 of 402 at
fetches when it shared its     need-first service: critical carriers, then    1.5 released as underruns. Pipeline unit
pipeline                       urgent ones, then the rest, each in turn       test ``shared`` at two and three pipelines
A lane reset could count an    The overflow toggle has no lane reset. It is   Lanes unit run ``reset_overflow`` at seeds
elastic-buffer overflow that   cleared only while the write side sees the     1 to 3: the count went from 1 to 2 over
did not happen                 core in reset                                  the lane reset
============================== ============================================== ===========================================

The tests were written apart from the mends, from the specification and
the fault reports. The figures in the last column are those of the tests
on release 1.2's RTL (``b890c5c``). On release 1.3's RTL the bench's 15
runs pass (run 96's sign-off ran them all), and the unit tests pass.

Three of the bench's existing runs followed the old behaviour and were
brought into line with the specification. ``tracking`` and ``idle``
check the bench's own loop model, which now limits ``d`` as the
specification does and keeps the arrival latencies that a clipped
correction leaves open. ``reset_core`` judges an access during a core
reset by the pclk edges after the reset reaches the bridge, which the
synchronizer now sets. ``late_wrap`` ended by filling the write queue
with retries, which no longer hold a bank. It now overruns the queue
behind ready reads of carriers stepping 16 samples per output sample, a
step that the specification allows and that releases underruns. This
setup depends on the 8 ns core period and two pipelines, and the step
fails outright at other pipeline counts.

One mend was tried and taken back. A closed-loop update that arrives
before the previous one is applied still replaces it, so a correction of
two headers processed before START stays in ``d`` and never reaches the
pipeline. Adding the corrections in each carrier's step cost 41,500 um2
of synthesis area, and the tracking run then released carrier 1's
samples 1 to 5 as zeros where exact values were due; the cause was not
traced. The specification states the rule as it stands, and the README
lists it.

Run 95, trial layout
--------------------

Run 95 took the tree of ``6301cb7`` with the window buffer's mend and a
working copy of the pipelines' fetch through the flow at eight threads.
Global route gave +0.022 ns with 406 tracks of overflow, and the routed
layout +0.060 ns before the ECO and +0.174 ns before its last round. The
floorplan check failed on a start of 62.6%.

Run 96, release layout
----------------------

Run 96 is ``make flow`` on a clean checkout of ``ac453b3`` (28 minutes at
eight threads), then sign-off and the project's scripts on that build
folder at ``6869711``, whose commits after ``ac453b3`` change no layout
stage (the final timing reports were made again with the path-delay
list below). Synthesis gave 156,391 cells, 146,238 without buffers and ties
(143,845 for release 1.2).

Global route missed by 0.185 ns on five endpoints (TNS -0.63 ns). The
three worst run from pipeline 1's carrier 3 ``tap_number`` to the window
buffer's start-word registers of carrier 7, across the block. Routing and extraction gave +0.127 ns before the ECO, which changed 29
cells, with no router violation.

The floorplan check reads 62.6% (2,688,736 um2 of cells over 4,294,757
um2), against 62.0% within 0.5 points. The outline is release 1.2's, held
by the ``die_area_um2`` goal, so the start stays open in
``signoff/pending``, and the check now passes a listed miss and fails on
any other.

Global route's overflow rose to 958 tracks, two thirds of it at the read
spine's north end (x 1,000 to 1,200 um, y 1,600 to 2,150 um). Detailed
routing cleared it.

``core_clk``'s tree misses its skew limit at the slow corner. A copy of
the clock report that lists every sink gave:

* bank pair 1's write registers at 1.982 to 2.469 ns: in its second
  pass the balancing step moved the pair's leaf gate 0.748 ns up the
  tree for 0.074 ns of lateness, because it takes the first net of its
  polarity that covers the lateness and does not bound the overshoot,
* pair 3's at 2.596 to 2.836 ns, the latest,
* every other sink at 2.100 ns (the tracking loop's history SRAM) to
  2.742 ns (start-word registers of the window buffer).

A bound on the overshoot would not by itself meet 0.60 ns, since the
other sinks spread over 0.642 ns. It was not tried in this release.

In shift mode the bridge's core-up synchronizer now takes ``core_rst_n``
through the reset bypass. The reset ports' ``set_max_delay`` times that
path (4.06 ns slack at the slow corner), but ``check_setup`` lists the
endpoint as unconstrained, since it counts only clocked arrivals, and
the routed check failed on it. The final timing now writes the listed
endpoints that a path delay times, with their slack, and the routed
check passes those with positive slack. With that line removed from the
report, the check failed again as before.

=================================== ================ ================
Figure, ``func`` slow unless named  Release 1.2      Release 1.3
                                    (run 90)         (run 96)
=================================== ================ ================
floorplan check, start              62.0%            62.6%
global route, setup WNS             +0.244 ns        -0.185 ns
global route overflow               305 tracks       958 tracks
routed before the ECO, setup WNS    +0.196 ns        +0.127 ns
cells changed by the routed ECO     16               29
detailed-route violations           0                0
sign-off setup slack                +0.291 ns        +0.210 ns
sign-off hold slack                 +0.027 ns        +0.029 ns
sign-off ``power_mw``               35.37 mW         35.36 mW
sign-off ``cell_area_um2``          3,007,790        3,043,000
``core_clk`` skew, insertion, slow  0.536, 2.770 ns  0.855, 2.836 ns
``core_clk`` skew, insertion, fast  0.298, 1.186 ns  0.354, 1.158 ns
scan flops, chains                  23,090, 13       23,214, 13
``make power``, sustained           106.36 mW        106.94 mW
``make power``, idle ratio          9.18%            8.74%
=================================== ================ ================

Run 97 built the hand-off views on a copy of run 96's build folder, read
them back and routed the test top to the new abstract. The functional
models' port windows lie within 0.018 ns of the block's own timing, and
the shift models' within 0.091 ns (0.055 ns on release 1.2's layout).
The test top reached all 332 block pins with no router, check or
antenna violation. ``scan_clk`` presents 0.216 pF at the slow corner
(0.133 pF on release 1.2's layout).

Run 98 is CI (``.ci/run``) on a clean clone of ``a2232fa`` with an empty
HOME. It passed in 41 minutes, beside run 96's sign-off and run 97, and
its final DEF is run 96's byte for byte. Its mutant check caught 83.3%
in the whole design and 90.0% in the control logic, and both bars pass.
Survivors 6 (a stuck bit of the write queue's copy of a fetch pointer)
and 110 (a stuck bit of a start fetch pointer) are new with the mends
and have no better test yet.

Run 96's sign-off passed 28 checks and failed one: the goal on
``cell_area_um2`` of at most 3,030,000 um2, which release 1.2 set, read
3,043,000 um2. ::

    FAIL  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 3.043e+06 (at most 3.03e+06)
    SIGNOFF FAIL twb (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The miss now stands in ``signoff/pending``. The mutant check caught
83.3% in the whole design and 90.0% in the control logic, and gate-level
simulation passed 24 of 24 runs on the synthesized and final netlists.
The project's scripts on run 96: scan flush, reset states, crossings,
equivalence and power pass (106.94 mW sustained against 107 mW, 8.74%
idle), and the clock report fails on ``core_clk``'s skew.
