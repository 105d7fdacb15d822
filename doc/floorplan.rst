Inveraray-TWB floorplan
=======================

The block is laid out from west to east in the order of its data: the lane
strip receives the four lanes, the bank column holds the window buffer, and
the east region holds the tracking loop, the register file and the
interpolator pipelines that drive the DFE. This document gives the
floorplan and clocking as the layout scripts in ``flow/`` build them, with
the sizes derived from the macros and the placed cell area. The figures
are for ``PIPES = 2``. The requirement for each size is in the
Inveraray-TWB specification, Floorplan.

.. figure:: twb_layout.png
   :width: 100%

   The placed stage of release 1.6's layout (run 134, whose placement run
   137 keeps), drawn by
   ``make picture``.

Die and core
------------

============================ =======================================
Item                         Value
============================ =======================================
die                          2,770 by 2,146 um (5.94 mm2, 1.29:1)
core                         (10.08, 11.34) to (2,760.00, 2,135.70) um
rows                         562, CoreSite 0.48 by 3.78 um
utilization at start         62.3% on release 1.6 (62% planned)
============================ =======================================

Utilization is the standard-cell area with the scan flops and the tie
cells in, over the core area less the macros and their halos. From
release 1.3 on, nearby standard-cell pins share their ties, so the
placed ties are fewer than the constant inputs. Cells that
placement and repair add (port buffers, repair buffers, later the clock
tree) are left out. Release 1.2 derives the outline by the method of RTL
freeze from its own placed netlist, which carries the leaf clock gates,
the smaller scan flop and the bank pairs' write registers: 2,660,879 um2
of such cells (the netlist of run 58 placed on release 1.1's die, where it read 57.1%),
and the macros with their halos take 1,547,063 um2 of the core. At 62%
the free area must be 4,291,740 um2, so the core must be 5,838,803 um2.
At 1.29:1, with one row and a few sites of margin round the core, the die
is 2,770 by 2,146 um, and the floorplan check reads 62.0%. The bank
column still fits its height, with 13 um of rows below the lowest bank.

At RTL freeze the outline was 2,862 by 2,207 um (6.32 mm2) for 2.88 mm2
of cells. Release 1.1 kept it while the leaf gates and the smaller scan
flop took 8% of the cell area away, so its placement started at 56.6%.
If the cell area changes, set ``die_width`` and ``die_height`` in
``flow/settings.tcl`` (or ``DIE_WIDTH`` and ``DIE_HEIGHT`` on the make
command line) and keep the ratio at 1.3:1 or below. The floorplan check
reports the figure after every placement and fails when it is more than
0.5 points from 62%, unless ``signoff/pending`` lists
``floorplan_utilization``. On release 1.1's layout it failed as it must:
``FAIL utilization 56.6% is more than 0.5 from 62.0%`` (run 57).
Releases 1.3 to 1.6 keep release 1.2's outline, since the
``die_area_um2`` goal holds it. Release 1.3's mends brought about 26,000
um2 of cells, and the ties that nearby pins now share took about 38,000
um2 away. Release 1.4's mends bring about 21,000 um2 more, and the check
reads 62.2% on release 1.5 (2,670,454 um2, run 116, whose placement run
123 repeats; runs/, records 30 and 31) and 62.3% on release 1.6
(2,674,928 um2, run 134, whose placement run 137 keeps; record 32).

Regions
-------

================ ============================= ==============================================
Region           Place (um)                    Contents
================ ============================= ==============================================
lane strip       x 10 to 280                   lanes 0 to 3 from north to south, deskew
bank column      x 280 to 1,180                eight window-buffer banks, their read and write
                                               registers
clock strip      above the column, 150 high    core clock root and trunk, ``air_time`` register,
                                               the write bus buffers at its west end
east region      x 1,190 to 2,760              write queue, parser, tracking loop, register
                                               file, APB bridge, pipelines
================ ============================= ==============================================

Lane strip
----------

Each lane's own-clock logic must stand beside its pins, or its clock tree
runs the length of the strip. With nothing to hold it there, placement
put lane 3's receive registers and elastic buffer 1,400 um north of its
clock pin, and its insertion reached 1.50 ns (run 15). The strip is
therefore split across its width. Against the west edge, each lane has
an inclusive placement region a quarter of the core height tall
(531 um), level with its pins, and 130 um wide. It holds the lane's receive logic,
its whole elastic buffer (the entries, both pointer sides and their
synchronizers) and its reset synchronizer, about 2,040 cells and
0.040 mm2, so the region starts at 57% before the clock tree and repair
add their cells. Because the regions are inclusive, other cells may
still enter them.

The rest of the strip, 140 um by the core height (0.30 mm2), is left to
the deskew unit (0.21 mm2, 71%), whose four lane FIFOs take their words
from the elastic buffers' core side at the regions' east edge. The frame
parser (0.15 mm2) does not fit beside it, and placement puts it east of
the bank column (its cells centre at about 1,550 um, 1,630 um in run 26).
A strip of 380 or 440 um holding the parser, the write queue and the
carriers' base registers was tried for release 1.1. The buses between
those units and the east region then had to cross the column over the
banks, where only Metal5 is free, and global route overflowed by about
140,000 tracks (runs/, record 21). Release 1.2 narrows the strip from
330 to 270 um and gives the 60 um to the east region (runs/, record 25).
A first try gave each lane the whole quarter of the strip. That left no
room for the deskew unit, which spread into the bank column's west spine,
and global route overflowed by 21,938 tracks (run 16).

With the narrow regions, every lane tree of the closing layout (run 26)
is under the plan's target of 1.2 ns of insertion and 0.35 ns of skew at
the slow corner. The Inveraray-TWB specification, Clock trees, gives
the figures. Global route overflow fell from 567 tracks (run 15) to 239
(run 23).

The bank column is 900 um wide: a 784.48 um bank, a 50 um write spine on
its west side and a 50 um read spine on its east side, and 7.8 um on each
side between spine and bank. Nothing runs north and south over a bank,
because the SRAMs block Metal1 to Metal4, so every bus past the banks
uses the spines on Metal2 and Metal4. The spines are partial placement
blockages at 20% so that they hold only the buffers of those buses.

The banks stand as four facing pairs. The upper bank of each pair is R0,
with its pins on its lower edge, and the lower bank is MX, with its pins on
its upper edge, so that both face the channel between them. The channels
are 80 um high, except that of banks 4 and 5, which is 110 um. A channel
holds each bank's address multiplexer and read registers, and at its west
end the pair's write register (row, word and two bank enables, 75 flops),
which an inclusive region 300 um wide over the write spine and the
channel's west end keeps there. The two ends of every channel are partial
blockages at 30% over 100 um, since the spine buses turn into the channel
there. Pairs stand 20 um apart, back to back.

The write queue stands as one group in an inclusive region 400 by 350 um
in the north-west corner of the east region, beside the parser, and its
granted word, row and bank enables go on to the four write registers.
The flow buffers each of those 85 nets once at the top of the write spine,
in the clock strip, with a fixed buffer, so that the bus crosses the column
through the strip and runs down the write spine to each channel's west
end. A channel's east end then carries the read data alone.

The column height is four pairs of 2 x 191.34 um, channels of 350 um in
all and three gaps of 20 um, 1,940.7 um, and the clock strip adds 150 um.
The core is 2,124.4 um high, so about 30 um of rows remain below the
lowest bank.

The east region is 1,570 um wide. The tracking-loop SRAM stands at the
east end of the north edge, with the register file and the APB bridge
between it and the clock strip, so that the strip opens straight into the
register file. Below them the region is split into one band a pipeline,
pipeline 0 to the north. Each pipeline's sine table stands 100 um from the
east edge, beside the rotator and the DFE pins, at the outer corner of its
band: pipeline 0's at the top of its band and pipeline 1's at the bottom.
A table at the boundary between the bands made the nets between the
pipelines and the register file go round it, and global route overflowed
on both its sides (runs 62 to 64).

Start densities
~~~~~~~~~~~~~~~

Each region's start density is its own cells' area, with scan flops and
ties, over its rows less macros and halos. The figures below were derived
from the placed netlist of run 58 before the release floorplan was run,
first on the plan's widths and then on the release's.

================================ ============== ============== =============
Region                           Cells (mm2)    Plan widths    Release
================================ ============== ============== =============
each lane region, 130 by 531 um  0.040          57%            57%
deskew strip                     0.210          49% (200 um)   71% (140 um)
bank column, less banks, halos   0.165          28%            28%
east region, less SRAMs, halos   2.033          68%            66%
east region with the write queue 2.126          71%            69%
================================ ============== ============== =============

The east region stood at 61% in release 1.1 and at 66% in release 1.0.

Macros
------

Macros are found by their cell name and instance path, and are never
rotated. Places are the lower-left corners, snapped to the site and row
grid.

=========================================== ================ ================== ===========
Instance                                    Cell             Place (um)         Orientation
=========================================== ================ ================== ===========
``u_window_buffer.g_bank[0].u_sram.u_mem``  512x64           337.92, 1,795.50   R0
``u_window_buffer.g_bank[1].u_sram.u_mem``  512x64           337.92, 1,523.34   MX
``u_window_buffer.g_bank[2].u_sram.u_mem``  512x64           337.92, 1,311.66   R0
``u_window_buffer.g_bank[3].u_sram.u_mem``  512x64           337.92, 1,039.50   MX
``u_window_buffer.g_bank[4].u_sram.u_mem``  512x64           337.92, 827.82     R0
``u_window_buffer.g_bank[5].u_sram.u_mem``  512x64           337.92, 525.42     MX
``u_window_buffer.g_bank[6].u_sram.u_mem``  512x64           337.92, 313.74     R0
``u_window_buffer.g_bank[7].u_sram.u_mem``  512x64           337.92, 41.58      MX
``u_tracking_loop.u_history.u_mem``         256x64           1,965.60, 2,007.18 R0
``g_pipe[0].u_interp_pipe.u_table.u_mem``   256x32           2,243.52, 1,867.32 R0
``g_pipe[1].u_interp_pipe.u_table.u_mem``   256x32           2,243.52, 22.68    R0
=========================================== ================ ================== ===========

Each bank has a halo of 6 um on its pin side, 10 um on its back and 4 um
on its west and east sides. The other SRAMs have 10 um all round. The
rows under macros and halos are removed.

Pins
----

Signal pins lie on Metal2 (north and south edges) and Metal3 (west and
east edges). Each group below is kept together and in order within its
stretch of edge.

=================================================== ====== ====================================
Pins                                                Edge   Place
=================================================== ====== ====================================
``rx_clkN``, ``rxN_rst_n``, ``rxN_data``, ``rxN_k`` west   middle half of lane N's quarter of
                                                           the core height, lane 0 northmost,
                                                           the clock in the middle of its word
``dfe_iq``, ``dfe_tag``, ``dfe_valid`` of pipe p    east   level with pipeline p's band,
                                                           pipeline 0 northmost
``air_time``                                        north  over the bank column
``core_clk``, ``core_rst_n``                        north  above the column's east side
``pclk``, ``presetn``, APB                          north  over the register file
``scan_in``, ``scan_out`` of chains 0 to 3          south  under the lane strip
``scan_clk``, ``test_mode``, ``scan_en``            south  under the lane strip's east end
``scan_in``, ``scan_out`` of chains 4 to 12         south  under the east region
=================================================== ====== ====================================

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left to the
chip.

============================ ==========================================================
Layer                        Use
============================ ==========================================================
Metal1                       rails on every row, 0.44 um
TopMetal1                    vertical straps, 2.2 um, every 75.6 um for each net, from
                             13.6 um, joined to the rails by via stacks. These are the
                             block's ``VDD`` and ``VSS`` pins.
Metal5                       horizontal straps over every SRAM, 2.0 um, every 24 um,
                             joined to the SRAM's Metal4 supply pins (``VDD!``,
                             ``VDDARRAY!``, ``VSS!``) below and to TopMetal1 above
============================ ==========================================================

The Metal5 straps take about a sixth of the Metal5 tracks over a bank,
which leaves the rest for the signals that cross the column from east to
west. The static IR drop limit is 3% on each rail.

Clocking
--------

Every clock enters on its own pin and passes a ``clock_mux`` that selects
``scan_clk`` in test mode. The ``core_clk`` pin and mux stand at the north
edge above the east side of the bank column, so that the trunk runs along
the clock strip west to the lane strip's core side and south down the read
spine, and east into the east region. Each lane clock enters on the west
edge beside its lane. ``pclk`` enters over the register file beside the
APB bridge. The root clock gates are placed at the head of their region's
branch. The trees are built after placement, and the Inveraray-TWB
specification, Clock trees, gives their measured insertion and skew.

Scan
----

Every flop except the two stages of each ``sync_2ff`` and ``reset_sync`` is
swapped for ``sg13g2_sdfrbpq_1`` after the macros and pins are placed, and
before the power grid. A flop whose ``Q_N`` is used would take
``sg13g2_sdfrbp_1``, but synthesis maps every flop to one with ``Q`` alone,
so the smaller cell serves all of them (63.5 um2 against 68.9 um2). After global placement the flops are sorted by the
clock mux at the head of their tree and stitched by location, in 40 um
horizontal stripes that turn at each end.

======== =========== =============================
Chains   Domain      Flops (run 137)
======== =========== =============================
0 to 3   lane 0 to 3 342 each
4        ``pclk``    82
5 to 12  core        2,731
======== =========== =============================

``scan_en`` reaches every scan flop and every clock gate's test pin through
a buffer tree that placement repair builds.

Building and checking
---------------------

``make floorplan``, ``make place`` and ``make groute`` build the stages in
``build/twb/``, each from the last one's database, and each writes its
database and a DEF. ``make picture`` draws the layout from the placement
and the congestion map from the global route, and draws them again only
when one of the two stages changes. ``make check-floorplan`` holds the placed
design to this document and to ``flow/settings.tcl``. It fails on any of
the following:

* utilization more than 0.5 points from 62%,
* a macro without a halo, or rotated (anything but R0 and MX),
* missing spine or channel-end blockages,
* a signal pin off its edge, above Metal5 or out of lane or pipeline
  order, or a supply pin off TopMetal1,
* supply wiring on TopMetal2,
* a scan chain that does not run from its ``scan_in`` to its
  ``scan_out``, mixes domains, passes a synchronizer stage, or a scan flop
  in no chain,
* a clock gate whose test pin is not on ``scan_en``, directly or through
  buffers and inverter pairs, or any ``sg13g2_lgcp_1``.

Results
-------

The figures below are from release 1.6's layout, run 137 (``make
flow`` of ``b312787`` from the clock tree on, on the build folder of run
134, which is ``make flow`` of ``90aac05`` from synthesis on), from
release 1.5's, run 127 (the routed stages of ``1a7a13a`` on the build
folder of run 123), and from release 1.4's, run 112 (``make flow`` on a
checkout of ``a148b4e``), all with ``PIPES = 2``. Release 1.3's are in
runs/, record 28, release 1.2's in record 26, release 1.1's in record 24,
and release 1.0's in record 14. Utilization is counted as in Die and
core. Global route keeps to its tracks from release 1.2 on, so its
overflow is counted against the same capacity as every floorplan tried
for it (runs/, records 25 to 28).

======================================== ====================== ====================== ======================
Item                                     Release 1.4 (run 112)  Release 1.5 (run 127)  Release 1.6 (run 137)
======================================== ====================== ====================== ======================
die                                      2,770 x 2,146 um       2,770 x 2,146 um       2,770 x 2,146 um
cells from synthesis                     158,183                158,248                158,824
utilization at start, with scan flops    62.2%                  62.2%                  62.3%
utilization with placement's cells       66.6%                  66.5%                  66.6%
global-route overflow                    255 tracks             356 tracks             1,104 tracks
detailed routing                         0 violations, 13.03 m  0 violations, 12.50 m  0 violations, 13.00 m
======================================== ====================== ====================== ======================

The overflow is counted against the adjusted capacity before detailed
routing, which clears it. Of release 1.6's 1,104 tracks, 852 lie at the
north-east end of the bank column (x 900 to 1,300 um, y 1,500 to 2,200
um), where the write queue and the window buffer's carrier state lie
beside the banks' read data, and 22 in the band at the south end of the
bank column that held 309 of release 1.5's 356. The first layout of the
same RTL (run 134) overflowed by 841 tracks, 625 of them in the same
place. The overflow is listed open in ``signoff/pending`` (runs/, record
32). The picture below is the routed layout of run 137.

.. image:: twb_routed.png
   :width: 100%

The congestion map below marks the gcells that the global route of run 137
left over the adjusted capacity.

.. figure:: twb_congestion.png
   :width: 100%

   Global-route overflow of release 1.6's layout (run 137), drawn by
   ``make picture``.
