Release 1.1 layout
==================

Release 1.1 keeps the floorplan of release 1.0 and changes the netlist
that it lays out: the leaf clock gates of record 20, the scan flop without
``Q_N`` (``sg13g2_sdfrbpq_1``, 63.5 um2 against 68.9 um2 for
``sg13g2_sdfrbp_1``, whose ``Q_N`` no flop used, record 19) and the write
queue kept as its own level in synthesis, so that its logic carries the
queue's name and a placement region can hold it. This record gives the
floorplans that were tried for the write path and the read side's
congestion, and the run that was kept (run 45).

Floorplans tried
----------------

Every run below took the flow of its commit to global route, in
``func`` at the slow corner with the capacity adjustments of 0.3, 0.5
and 0.15 (``route_adjust_low``, ``route_adjust_metal2``,
``route_adjust_upper``). Overflow is the global route's total over the
adjusted capacity. Runs 36 and 37 are in record 21.

=== ============================================================ ========== ============ ========== ============
Run Floorplan and netlist                                        After tree Global route Overflow   Tightest
                                                                 WNS (ns)   WNS (ns)     (tracks)   gcell
=== ============================================================ ========== ============ ========== ============
27  release 1.0 (run 26's layout)                                +0.638     -0.728       612        118%
38  gated netlist, queue in a region east of the read spine,     +0.266     -0.912       64,097     748%
    deskew unit in a region of the lane strip
39  as run 38, with both spines on the column's east side        +0.323     -4.743       45,359     583%
40  gated netlist, deskew unit in a region of the lane strip     +0.045     -6.642       42,984     546%
41  netlist of ``3a20178`` with the new scan flop and queue      +0.272     -0.023       84         112%
    level, release floorplan
42  gated netlist, release floorplan                             +0.347     +0.060       669        119%
43  as run 42, queue in a region east of the read spine          +0.348     -0.338       1,251      118%
=== ============================================================ ========== ============ ========== ============

The region for the deskew unit, which was to keep the pipelines' cells
out of the lane strip, broke every run that had it (38 to 40). With it
the global route reported 4,501,668 tracks of capacity against
4,299,637 without it, and overflowed over every bank and channel, with
the rebuffers of the repairs and the deskew unit's gated clocks among the
nets there. The cause was not found, so no region beyond the lane
regions was kept.

Moving the queue out of the channels (runs 38 and 43) did not clear the
read side. With the queue beside the read spine the write bus enters
every channel from the east where the read data leaves, and the
tightest gcell stayed at the east end of the channel of banks 4 and 5
(1,066, 835 um in run 43). Run 41 shows that the gated netlist itself
adds most of the overflow of run 42 on the same floorplan: 84 tracks
without the leaf gates, 669 with them.

Runs 36 to 44 ran on working trees after ``3a20178``, with the regions and
the spines' side set by variables that were not kept. Run 42's floorplan was kept, because its global route meets the slack
target and its overflow is that of release 1.0. The write path still
crosses the bank column twice (deskew unit to parser, and queue to the
write spine), and global route still overflows. Both stay open in
``signoff/pending``.

The estimate at global route
----------------------------

Release 1.0's routed timing before the ECO read 1.23 ns worse than its
global route on the same path (the queue's ``entry_live[2]`` to
``A_ADDR[8]`` of bank 5), every cell of the path slower, not one long
net. Run 44 timed release 1.0's global route again with the router's
estimate from the kit's extraction rules in place of the layers' RC:

============================================== ==============
Estimate of that path                          Slack (ns)
============================================== ==============
layers' RC with ``estimate_cap_fit`` (flow)    -0.82
kit's extraction rules                         -3.16
extraction of the routed layout (run 26)       -1.959
============================================== ==============

The rules read the path 1.2 ns worse than the routed wires, which would
make global route repair paths that route clean, so the estimate was not
changed. A fit of the layers' capacitance to long nets is left open.

The kept run
------------

Run 45 is ``make flow`` on the commit that names it, in
``build/twb``. It reproduced run 42 to global route (the same placed
DEF). The routed repair then needed a second pair of rounds, because the
first pair's new wires came out slower than its estimate: after the
first pair the final timing read -0.072 ns in ``func`` at the slow corner
(5 ends) and -0.018 ns of hold in ``shift`` at the fast corner (19 scan
ends). ``flow/eco.tcl`` now runs each mode twice, the second time on the
extraction of the first pair's wires (``eco2_func`` and ``eco2``).

The second round keeps 0.2 ns of setup in hand, since the first round's
repaired paths came out up to 0.12 ns slower once routed. It resized
1,994 cells and added 2 buffers, and the final timing then met both
modes at both corners.

=================================== ============== ==============
Figure, ``func`` slow unless named  Release 1.0    Run 45
=================================== ============== ==============
after the tree, setup WNS           +0.638 ns      +0.347 ns
global route, setup WNS             -0.728 ns      +0.060 ns
global route, failing ends          3              0
global route overflow               612 tracks     669 tracks
routed before the ECO, setup WNS    -1.959 ns      -0.746 ns
routed before the ECO, failing ends 552            90
cells added by the routed ECO       2,163          92
final setup WNS                     +0.071 ns      +0.149 ns
final hold WNS, ``shift`` fast      +0.019 ns      +0.024 ns
routed wire                         12.05 m        12.02 m
detailed-route violations           0              0
=================================== ============== ==============

The ECO added 79 buffers and 2 hold buffers in the first ``func`` round,
6 cells in the first ``shift`` round, and 2 and 3 buffers in the second
pair. Global route meets its slack target, and the ECO stays within a few
hundred cells. The overflow (669 tracks, against none) and the step from
global route to the routed wires (0.81 ns, against 0.15 ns) are missed,
and stay in ``signoff/pending``.

Not run: the measurement of record 19 on this layout (``make measure``),
and the kit's extra DRC rules.
