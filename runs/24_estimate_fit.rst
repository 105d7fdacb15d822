Global route's estimate fitted to the extraction
================================================

Record 22 left two layout targets of release 1.1 open besides the write
path: global route overflowed by 669 tracks, and the routed timing
before the repair read 0.81 ns worse than global route's (run 45). This
record gives two more floorplans tried for the overflow, a measure of
global route's wire capacitance against the routed extraction, and the
layout that the fitted estimate gave (run 52), which replaces run 45 as
release 1.1's.

Where the overflow lies
-----------------------

Of run 45's 669 tracks, 639 lie in one place: horizontal edges at
x 1,000 to 1,200 um and y 800 to 900 um, the east end of the channel of
banks 4 and 5, where the channel-end blockage starts (x 1,083 um). The
nets over those edges (427, read from ``groute_overflow.rpt`` and traced
to their drivers in the global-routed database) are banks 4 and 5's read
data and its repair buffers on their way east to pipeline 1's band,
nets of the window buffer's own logic, and the write queue's nets. The
queue's cells stand in two groups: about 2,000 of its 4,922 cells east
of the read spine at x 1,200 to 1,400 um and y 600 to 1,000 um, level
with that channel, and the rest spread over the column's north half,
the clock strip and the lane strip. Its nets between the two groups cross the column through the
same channel as the read data.

Two floorplans were tried on the working tree of ``a5aa1d9``, each taken
to global route in ``func`` at the slow corner with the adjustments of
0.3, 0.5 and 0.15 (the variables were not kept):

=== =========================================================== ========== ============ ========== =========
Run Floorplan                                                   After tree Global route Overflow   Tightest
                                                                WNS (ns)   WNS (ns)     (tracks)   gcell
=== =========================================================== ========== ============ ========== =========
45  release floorplan (record 22)                               +0.347     +0.060       669        119%
47  channel of banks 4 and 5 at 140 um (others 80 um), the      +0.420     -0.605       746        123%
    pairs below moved down 60 um
48  write queue in an inclusive region over the clock strip and -0.818     -0.826       15,579     366%
    the channel of banks 0 and 1
=== =========================================================== ========== ============ ========== =========

The taller channel (run 47) did not clear it: the tightest gcells stayed
at its east end (1,051, 792 um). The queue's region (run 48)
crowded the read registers of bank 1 out of its channel: bank 1's
``A_DOUT`` then drove 0.19 pF to its register, the tree's timing failed
at 163 ends, and the route overflowed round the region. Neither was kept.
With record 22's runs 36 to 40 and 43, seven floorplans have now missed
the overflow target. Its cause, the queue's place and the read data of
two banks in one channel, stays in ``signoff/pending``.

The estimate
------------

``make estimate-fit`` (``flow/estimate_fit.py`` and
``flow/estimate_caps.tcl``) takes a fixed sample of 2,000 signal nets of
a routed layout (1,500 of 200 um of routed wire and more, 500 of 20 to
200 um, clock nets left out), reads each one's wire capacitance at the
slow corner from global route's estimate and from the routed extraction,
and groups them by routed length. Run 50 ran it on run 45's build
(``de45c61``), first with the estimate of that commit (each layer's LEF
capacitance times 1.10), then with the fit below on the same global
route:

====================== ===== ==================== ==================== ==============
Routed length (um)     Nets  Routed / estimate,   Routed / estimate,   Routed fF/um
                             fit 1.10             fit 1.75             (slow)
====================== ===== ==================== ==================== ==============
20 to 100              425   1.281                0.806                0.188
100 to 200             75    1.475                0.927                0.181
200 to 500             985   1.631                1.025                0.190
500 to 1,000           407   1.662                1.045                0.187
1,000 and more         108   1.587                0.997                0.178
====================== ===== ==================== ==================== ==============

The extraction gives about 0.18 fF/um at the slow corner on every layer
(a least-squares fit over all nets of 20 um and more read 0.15 to
0.18 fF/um on Metal2 to Metal5, unscaled), where the estimate at 1.10
gave 0.11. Long nets therefore read 1.6 times their estimate, which is
the step from global route to the routed wires. The fit of 1.10 came from a
sample of 40 nets (record 14), too few to show the long nets apart.
``estimate_cap_fit`` is now 1.75, set for the long nets; the short nets
then read 20% over their wires, which costs a little repair.

``flow/estimate_fit.py compare`` stops on a log that lacks a net of the
sample or its closing count; on a route log cut after 3,000 lines it
exited 1 with ``1834 nets without a wire capacitance``.

Run 51 took run 45's clock-tree stage through global route, detailed
routing and the first ``func`` repair round with the fit, in a build
folder of its own: global route +0.326 ns with 607 tracks of overflow,
and routed before the repair +0.412 ns. Its repair round padded 121
ends that met hold narrowly with 104 hold buffers, which run 52's same
round on the same wires did not do; the cause was not found.

The floorplan check
-------------------

Run 49 ran ``flow/check_floorplan`` on the floorplan of a die 2,500 um
wide (``DIE_WIDTH=2500``), as a bad input for the check's upper bound
on utilization, which record 22 had made one-sided. It failed as it
must: ``FAIL utilization 70.9% is more than 3.0 above 62.0%`` (its scan
findings are those of a floorplan before stitching).

The release layout
------------------

Run 52 is the flow of one ``make signoff`` on a clean checkout of
``54b51df``, which sets the fit. Its stages through the clock tree are
those of run 45 (its placed, clock-tree and shift-hold DEFs are
byte-identical to run 45's), and its global route reproduced run 51's. Run 53 is the sign-off and the
project's scripts of that same command on run 52's views (135 minutes in
all, with the runs of this record's measurement beside it). Run 54 then
built the hand-off views on that build (``make handoff``), read them
back (``make handoff-readback``) and routed the test top of record 16 to
the new abstract (``make handoff-pin-access``); ``make handoff`` ran
beside the project's scripts of run 53, and both ran the crossing report
on the same files, with the same result.

=================================== ============== ============== ==============
Figure, ``func`` slow unless named  Release 1.0    Run 45         Run 52
                                    (run 26/27)    (run 46)       (run 53)
=================================== ============== ============== ==============
global route, setup WNS             -0.728 ns      +0.060 ns      +0.326 ns
global route overflow               612 tracks     669 tracks     607 tracks
tightest gcell                      118%           119%           117%
routed before the ECO, setup WNS    -1.959 ns      -0.746 ns      +0.412 ns
routed before the ECO, failing ends 552            90             0
cells added by the routed ECO       2,163          92             19
final setup WNS (flow)              +0.071 ns      +0.149 ns      +0.414 ns
final hold WNS, ``shift`` fast      +0.019 ns      +0.024 ns      +0.021 ns
routed wire                         12.05 m        12.02 m        11.99 m
detailed-route violations           0              0              0
sign-off setup slack                +0.071 ns      +0.149 ns      +0.425 ns
sign-off hold slack                 +0.019 ns      +0.022 ns      +0.019 ns
sign-off ``power_mw``               76.5 mW        35.2 mW        35.3 mW
sign-off ``cell_area_um2``          3,235,600      2,972,900      2,998,800
``make power`` workload, typical    168.8 mW       104.1 mW       105.5 mW
idle standard cells                 9.21 mW        9.52 mW        9.51 mW
idle to full                        5.46%          9.14%          9.02%
``core_clk`` tree, slow             0.413 ns skew, 0.415 ns skew, 0.383 ns skew,
                                    2.222 ns max   2.597 ns max   2.544 ns max
Gray bus delay, slow                3.439 ns       3.831 ns       3.889 ns
Gray bus spread, slow               0.712 ns       0.455 ns       0.522 ns
hand-off read-back, largest         0.019 ns,      0.018 ns,      0.019 ns,
difference, func and shift          0.034 ns       0.053 ns       0.055 ns
=================================== ============== ============== ==============

The ECO's first ``func`` round added 3 buffers and resized 8 cells, the
first ``shift`` round added 16 hold buffers and resized 24, and the
second pair found nothing to repair. Global route's repair does the work
instead, against run 45's on the same placement: its load and slew repair
inserted 1,746 buffers (1,249), its setup repair inserted 5,619 and
removed 1,488 (3,788 and 834) and resized 21,222 cells (11,594), and its
hold repair added 2,628 hold buffers (1,755). The sign-off cell area
rose by 25,900 um2 (0.9%) and the workload power by 1.4 mW against run
45; both stay within their targets.

``make estimate-fit``'s scripts on run 52's build read the routed wires
of long nets at 1.06 to 1.08 times the estimate of its global route
(nets of 200 um and more), and those of 20 to 100 um at 0.83.

Sign-off, run 53:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 875 s
   PASS  slack        39 of 39 items passed, 1711 s
   PASS  power        8 of 8 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 2061 s
   PASS  lvs          12 of 12 items passed, 2154 s
   PASS  ir           2 of 2 items passed, 2201 s
   PASS  routing      6 of 6 items passed, 2680 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS twb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock comparison was not applicable in the clean checkout's folder,
which has no copy of the specification's lock beside it. Run alone in
the project's workspace on the same files (``signoff run --only lock``),
it passed, 3 of 3 items. The goals read ``power_mw`` 35.333 (at most
76.5) and ``cell_area_um2`` 2.9988e+06 (at most 3.14e+06). The project's
scripts of the same command:

.. code-block:: text

   SCAN PASS
   RESET PASS
   clock trees func slow: PASS
   clock trees func fast: PASS
   Gray crossings slow: PASS
   Gray crossings fast: PASS
   idle to full standard-cell power: 9.509050e-03 W / 1.054638e-01 W = 9.02% (limit 15.0%)
   sustained standard-cell power: 1.054638e-01 W (limit 0.152 W)
   POWER PASS
   EQUIVALENCE PASS

Run 54:

.. code-block:: text

   check_abstract: PASS build/twb/handoff/twb.lef
   readback_gds: PASS in 19 s
   largest difference func slow  +0.019 ns
   largest difference func fast  +0.008 ns
   largest difference shift slow +0.055 ns
   largest difference shift fast +0.029 ns
   pin_access: 332 of 332 block pins reached
   pin_access: 0 nets over the antenna ratios
   pin_access: PASS, 332 block pins reached

The mutant check caught the same survivors as run 46 (numbers 1, 15, 29
and 30, and number 110 in control logic), and the bench's runs took 43 s
against sign-off's guide of 40 s.

The measurement of record 19
----------------------------

Run 55 is ``make measure`` on run 52's build and the trace of run 53's
power run. Standard-cell power of the sustained workload at the typical
corner and cell area, by group, against release 1.0 (record 19, run 33):

==================================== ============ ============ ============== ==============
Group                                Power, 1.0   Power, 1.1   Area, 1.0      Area, 1.1
                                     (mW)         (mW)         (1000 um2)     (1000 um2)
==================================== ============ ============ ============== ==============
clock tree                           38.48        19.92        87.52          101.02
registers                            93.12        48.24        1,578.03       1,455.31
logic                                21.31        20.78        1,206.76       1,067.62
remapped logic                       0.63         1.20         24.00          51.77
buffers added by the stages          15.30        15.33        279.75         263.55
ties and antenna cells               0.00         0.00         59.54          59.52
all standard cells                   168.84       105.47       3,235.60       2,998.79
==================================== ============ ============ ============== ==============

The leaf gates halve the clock tree's and the registers' power. Of the
added buffers, global route's now take 54.65 thousand um2 and 3.88 mW
(7,155 cells), with 2,718 hold buffers (21.60 thousand um2, 0.34 mW),
and the routed ECO 0.24 thousand um2. Routed wire is 11,990 mm (release
1.0: 12,053 mm). The bits that cross the bank column are, as in record
19, mostly the scan enable, the reset, the parser's column bus (45 bits)
and three of the queue's bits to the banks' ``A_DIN``
(``build/measure/unit_pairs.rpt``).

Run 52 replaces run 45 as release 1.1's layout. The write path (twice
across the column) and the overflow (607 tracks) stay open in
``signoff/pending``; the step from global route to the routed wires and
the ECO's size meet their targets.

Run 56 is ``.ci/run`` on a clean clone of ``cb2a193`` with an empty
``HOME``, alone on the machine: it passed (``ci: exit 0``) in 30
minutes, and its final DEF is byte-identical to run 52's.

Not run: the kit's extra DRC rules and metal density.
