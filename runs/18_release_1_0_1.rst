Release 1.0.1: the release layout built again
=============================================

Release 1.0.1 corrects release 1.0 without changing its layout. The
router's options that OpenROAD's commands lack moved out of the layout
scripts into the tool setup (tools/, router options), CI runs its checks
of the sources beside the flow, the layout picture and congestion map are
drawn from the release layout, and the hand-off gained timing models of
mode ``shift`` (record 17) and a routed test top for pin access
(record 16).

Clean build
-----------

A clean clone of ``d6bf2bb``, the first commit with every change that
reaches the flow, ran ``.ci/run`` with an empty build folder and an empty
home folder (run 30). It passed in 1,748 s (29 minutes). Two runs of
four threads each, the pin access and shift model runs, shared the
machine for most of that time. A second clean clone, of ``d24a667``,
which adds the hand-off changes and the pin access target, passed in
1,512 s (25 minutes, run 32) with one report run of four threads beside
it, and built the same final DEF. A third, of ``c3b451b``, which adds
the measurement of record 19 and the picture and hand-off changes, ran
alone on the machine and passed in 1,349 s (22.5 minutes, run 34), with
the same final DEF.

Every stage's DEF came out byte-identical to the build of ``532660d``,
the clean build of release 1.0, so the layout is the one that the third
whole sign-off passed (run 27, record 15). No sign-off ran again.

========================== ========================================================
Stage                      DEF, SHA-256 (first 16 digits), both builds
========================== ========================================================
floorplan                  ``405f698240520297``
placement                  ``afe8868729e7780f``
clock trees, global route, equal
detailed route
final                      ``d504e5063235260e``
========================== ========================================================

The placement stage is the first that reads the router's options from
the tool setup, and the clock-tree and ECO stages read the others. Since
every option list holds the options that the scripts named before, in
the same order, the commands are unchanged.

The options were found by taking every command and option that the
scripts in ``flow/``, ``handoff/`` and ``power/`` give and looking each
up in OpenROAD's own ``help``. Every command is OpenROAD's, and five
options were not: the tree builder's skew bound and its gate cloning
(``flow/cts.tcl``), the port repair under case analysis
(``flow/place.tcl``), and the ECO's fixed cells and its hold padding of
missing ends alone (``flow/eco.tcl``). No script reads a message of the
router, synthesis, the simulator or the equivalence checker. The same
look-up on the scripts added in this release (``handoff/pin_access.tcl``,
``flow/measure_units.tcl``) found only OpenROAD's commands and options,
``drt::check_drc -output_file`` among them, which OpenROAD's help leaves
out but its own script defines. Outside ``tools/``, record 02 quoted a
line of synthesis's log, which now stands in ``tools/logs/``.

CI time
-------

``make ci`` now starts the model checks, the unit tests and sign-off's
lock, design, bench, coverage and mutant checks in the background before
placement, with sign-off on five cores beside the router's eight. The
floorplan check and the early sign-off start when placement ends, and
the scan and reset simulations run beside the equivalence proofs. The
flow sets the time.

============================== ============== ============== ============== ============== ==============
Part                           ``6814b0c``    ``532660d``    run 30         run 32         run 34
============================== ============== ============== ============== ============== ==============
model checks and unit tests    not kept       about 2.5 min  beside the     beside the     beside the
                                                             flow           flow           flow
sign-off's source checks       not kept       5.3 min, 15    13.5 min, 5    12 min, 5      11.5 min, 5
                                              cores          cores          cores          cores
flow, synthesis to GDS         not kept       21 min         26 min         22.5 min       20 min
final checks                   not kept       6 min, in turn 2.5 min        2.5 min        2 min
whole CI                       46 min         35 min         29 min         25 min         22.5 min
============================== ============== ============== ============== ============== ==============

A failure in any group must fail the target. The target ran once for
each group with ``MAKE`` replaced by a stub that fails on that group
alone (the source checks, placement, the placed checks, the flow and
route check, the final simulations, the equivalence proofs), and it
failed every time, and passed with no group failing.

The first two columns are the CI runs that landed those commits. With
the source checks beside it, the flow sets the time. In run 30 the
clock-tree stage took 5 minutes against 4 in the CI of ``532660d``,
because of the other runs on the machine.

Pictures
--------

``make picture`` now draws the layout from the placed stage and the
congestion map from the global route, each in a session of its own, and
draws again only when those stages or the script change. The pictures in
doc/ come from the build of release 1.0 (run 26's layout), whose placed
and global-route DEFs run 30 built again byte for byte. Drawn again from
run 30's build, both matched the committed pictures pixel for pixel, but
not byte for byte, because the converter wrote its run's time into each
file. The pictures are now stripped of those chunks, and a redrawn
picture is the same file. The congestion
map shows 236 markers, nearly all at the east end of the channel between
banks 4 and 5.

Hand-off of the clean build
---------------------------

On run 30's build folder, at ``219413e``, ``make handoff``,
``make handoff-readback``, ``make handoff-pin-access`` and
``make picture`` ran in turn in 39 minutes (run 31). The flow's stages
did not run again, since their content stamps matched. The crossing
report passed at both corners, and every view that the release's
read-back compares came out byte-identical to the views of records 16
and 17 (abstract, the four timing models and both constraint files).

.. code-block:: text

   check_abstract: PASS build/twb/handoff/twb.lef
   readback_gds: PASS in 20 s
   largest difference func slow  +0.019 ns
   largest difference func fast  +0.008 ns
   largest difference shift slow +0.034 ns
   largest difference shift fast +0.017 ns
   pin_access: 332 of 332 block pins reached
   pin_access: PASS, 332 block pins reached

Not run
-------

No sign-off ran on runs 30 to 34, since their layout is that of run 27,
which passed.
