Release layout measurements
===========================

This record measures the release layout by unit and by group, so that
the rework of the write path (deskew unit, frame parser, the window
buffer's write queue and the write spine) and of the read side's
congestion starts from known figures (run 33). It measured the layout of
``6814b0c`` (run 26) as the flow of ``532660d`` rebuilt it
byte-identically in ``build/twb``, and the sustained workload's trace
on its routed netlist (``build/power/gate/workload.vcd``, the window
from 135,633 to 146,340 ns of ``build/power/gate/workload.log``, 1,338
core cycles), from which ``make power`` gave 168.83 mW of standard-cell
power at the typical corner.
Nothing under ``build/`` was written.

Running the measurement
-----------------------

Two scripts take the measurement, and neither changes the flow.
``make measure`` runs both into ``build/measure`` once the power run
has left its trace.
``flow/measure_units.tcl`` is a power session in OpenROAD with the
Liberty, parasitics and scope of the power check (the kit's typical
corner, ``final.spef``, ``twb_tb/dut``). It writes each cell's power,
group and clock and output activity to ``cell_power.tsv``.
``flow/measure_layout.py`` reads that table with the stage netlists,
``final.def``, ``groute.def`` and ``groute_overflow.rpt``, and writes
``measure_layout.rpt`` and ``unit_pairs.rpt``. Run both from the
checkout:

.. code-block:: sh

   MEASURE_OUT=build/measure openroad -threads 4 -no_init -exit flow/measure_units.tcl
   python3 flow/measure_layout.py --power build/measure/cell_power.tsv --out build/measure

================ ==================================== ======================================
Variable         Default                              Use
================ ==================================== ======================================
``MEASURE_DEF``  ``build/twb/final.def``              layout of the power session
``MEASURE_SPEF`` ``build/twb/final.spef``             nominal extraction
``MEASURE_VCD``  ``build/power/gate/workload.vcd``    trace, or ``idle.vcd`` for the idle run
``MEASURE_OUT``  ``build/measure``                    output folder of the session
``BUILD_DIR``    ``build/twb``                        stage netlists and DEFs of the script
================ ==================================== ======================================

The power session took 9 min 41 s and 3.5 GB of memory (``time -v``),
of which the trace took 36 s to read, and the script takes about 70 s.
Without ``--power`` the script gives every table except those of power. Every figure below
comes from ``measure_layout.rpt`` of this run unless another report is
named.

Units and groups
----------------

A cell's unit is the first level of its instance path. The root holds
the ``twb`` module's own cells and the wrappers at that level (clock
muxes, root clock gates, reset synchronizers). Two parts of the window
buffer are also given on their own, the banks (``g_bank``, their read
registers and the SRAMs) and the write queue. Synthesis named only the
queue's registers after ``u_queue`` and its logic after the window
buffer, so the script takes into the queue the window buffer's logic
that only the queue's registers or the banks' data inputs use, or that
takes at least half of its inputs from the queue (4,572 cells). These
two rows hold synthesized cells and ties only.

A stage added a cell when its name first appears in that stage's
netlist. Tie cells carry their flop's name and so its unit. Every other
added cell takes the unit that holds at least half of the synthesized
cells it serves, counted forward through other added cells. Where no
unit holds half (the trunks of the clock, reset and scan-enable trees)
the cell is counted as shared, and a cell that serves only ports takes
its driver's unit.

The clock tree is every cell that a clock reaches through buffers,
inverters, muxes and the clock pins of clock gates, 6,024 cells with
the gates and muxes. The power session's clock network differs from it
in three static cells on the scan clock's path (0.9 nW). Registers and logic are
the synthesized cells. Remapped logic is the gates that the shift-hold
and global-route repairs rebuilt (``remap`` cells).

=========== ======= ====== ======= =======
Netlist     Cells   Added  Removed Resized
=========== ======= ====== ======= =======
synth       172,175
floorplan   180,075 8,206  306     22,790
place       194,770 30,623 15,928  3,065
cts         199,113 9,039  4,696   4,097
shift_hold  197,415 3,726  5,424   5,429
groute      203,629 7,692  1,478   3,763
route       203,639 10     0       0
eco_func    205,883 2,244  0       1,242
eco         205,922 39     0       48
final       205,922 0      0       0
=========== ======= ====== ======= =======

The floorplan's resized cells are the scan swap, and placement removed
most of synthesis's own buffers (15,928 cells) before it buffered the
netlist again.

Power
-----

Standard-cell power of the sustained workload at the typical corner, in
mW:

======================= ===== ========= ===== ======== ======= ====== =====
Unit                    Clock Registers Logic Remapped Buffers Cells  SRAMs
======================= ===== ========= ===== ======== ======= ====== =====
``g_lane[*]``           2.78  5.76      0.59  0.01     0.84    9.99
``u_deskew``            4.85  10.63     0.62  0.01     0.99    17.09
``u_frame_parser``      3.09  8.67      0.29  0.01     0.80    12.85
``u_window_buffer``     5.52  13.44     0.94  0.30     4.07    24.28  6.73
of which the queue            4.94      0.30  0.03             5.27
of which the banks            2.03                             2.03   6.73
``u_tracking_loop``     1.91  3.41      0.14  0.01     0.09    5.57   0.17
``u_reg_file``          0.35  0.08      0.02           0.02    0.46
``u_apb_bridge``        0.64  0.65                             1.28
``g_pipe[0]``           9.00  24.83     9.29  0.14     4.18    47.44  1.77
``g_pipe[1]``           9.44  25.02     9.41  0.15     4.28    48.30  1.78
root                    0.64  0.63      0.01           0.02    1.30
shared                  0.27                                   0.27
total                   38.48 93.12     21.31 0.63     15.30   168.84 10.46
======================= ===== ========= ===== ======== ======= ====== =====

Ties and antenna cells take under 0.01 mW. The buffers column is every
buffer that a stage after synthesis added:

================ ====== ===== ========
Added in         Cells  mW    um2
================ ====== ===== ========
place            24,175 9.72  174,750
cts              2,369  1.09  16,260
shift_hold       1,941  0.60  14,780
groute           7,051  2.55  52,680
eco_func         2,244  1.33  20,900
eco              35     0.01  380
total            37,815 15.30 279,750
================ ====== ===== ========

Of these, 1,840 are hold buffers (0.41 mW, 16,598 um2).

The cells add up to 168.837 mW, which is also the sum of the power
report's own group rows:

.. code-block:: text

   measure: registers 93.115 mW, logic 37.245 mW, clock network 38.477 mW, SRAMs 10.461 mW
   measure: report groups Sequential 93.116, Combinational 37.244, Clock 38.477, Macro 10.461 mW
   measure: standard cells 168.837 mW by cell, 168.826 mW by the report

``make power`` takes the report's Total row less its Macro row,
168.826 mW. That Total row lies 0.011 mW under the sum of the report's
own group rows, so the tables here are 0.011 mW (0.007%) above ``make
power``. No cell is missing: all 205,922 cells have a line in
``power_instances.rpt``. The same session on ``idle.vcd`` gave
9.214 mW, as ``make power`` does, and the script on that table puts
most of it in the lanes (5.79 mW), the APB bridge (1.28 mW) and the root
(1.27 mW).

Area
----

Cell area in 1,000 um2 (the ties column holds 14 antenna cells too):

======================= ===== ========= ======== ======== ======= ===== ======== ========
Unit                    Clock Registers Logic    Remapped Buffers Ties  Cells    SRAMs
======================= ===== ========= ======== ======== ======= ===== ======== ========
``g_lane[*]``           15.04 117.87    38.65    0.25     13.87   8.42  194.10
``u_deskew``            6.97  176.92    67.17    0.49     15.26   17.65 284.46
``u_frame_parser``      4.34  98.08     43.67    0.50     14.18   8.91  169.69
``u_window_buffer``     7.29  162.38    76.37    1.70     41.89   20.90 310.53   1,200.82
of which the queue            62.61     42.15    0.60             4.70  110.06
of which the banks            35.30                               15.73 51.04    1,200.82
``u_tracking_loop``     2.44  52.13     72.05    3.04     12.99   1.55  144.20   93.18
``u_reg_file``          24.33 366.86    191.96   3.09     59.63         645.87
``u_apb_bridge``        1.32  11.63     2.86              1.91    0.33  18.06
``g_pipe[0]``           12.41 292.16    354.60   7.24     58.90   0.84  726.15   49.49
``g_pipe[1]``           12.13 292.18    356.76   7.66     56.69   0.84  726.26   49.49
root                    0.93  7.81      2.67     0.04     2.11    0.09  13.65
shared                  0.31                              2.30          2.61
total                   87.52 1,578.03  1,206.76 24.00    279.75  59.54 3,235.60 1,392.98
======================= ===== ========= ======== ======== ======= ===== ======== ========

The total is sign-off's ``cell_area_um2=3.2356e+06`` (record 15).

Wire
----

Routed wire of the final DEF by the unit of each net's driver, in mm:

=================== ======= ======== ===== ========
Unit                Nets    Signal   Clock Total
=================== ======= ======== ===== ========
``g_lane[*]``       9,650   382.2    65.5  447.7
``u_deskew``        15,823  570.6    52.2  622.7
``u_frame_parser``  9,648   619.9    36.8  656.7
``u_window_buffer`` 19,794  1,583.4  63.1  1,646.5
``u_tracking_loop`` 10,870  632.6    22.2  654.8
``u_reg_file``      35,958  3,134.2  268.7 3,402.8
``u_apb_bridge``    824     52.7     7.3   60.0
``g_pipe[0]``       51,711  2,080.4  96.1  2,176.5
``g_pipe[1]``       51,333  2,088.5  98.2  2,186.7
root                685     120.8    10.7  131.4
shared              241     42.3     7.1   49.4
ports               211     16.7     0.7   17.4
undriven            13      0.0      0.0   0.0
total               206,761 11,324.1 728.5 12,052.6
=================== ======= ======== ===== ========

The total is the router's own (``Total wire length = 12052643 um`` in
``build/twb/eco.log``): Metal2 2,604.5 mm, Metal3 3,917.1 mm, Metal4
3,147.5 mm and Metal5 2,383.6 mm.

Crossings of the bank column
----------------------------

The script follows each bit from its first driver through the buffers
that stages added to every cell that uses it. A bit crosses the bank
column (x 340 to 1,240 um, the Inveraray-TWB floorplan, Regions) when
its pins or its wire lie on both sides of it. Its pair is its driver's
unit and the unit that holds most of its users on the far side.

=========================== =========================== ==== ======= ======= ==========================================
Driver                      User                        Bits Wire mm Buffers Main buses
=========================== =========================== ==== ======= ======= ==========================================
``scan_en``, ``scan_in``    scan chains                 4    395.7   4,051   ``scan_en`` to 22,791 pins
root                        resets                      1    270.3   3,587   core reset, 16,564 pins
``g_pipe[1]``               ``g_pipe[1]``               34   176.6   1,011   carrier entries' logic, ``issue_taps``
parser's column registers   ``u_frame_parser``          57   132.5   102     ``column_data[63:0]`` (55 bits)
write queue                 write queue                 15   113.3   607     the queue's logic
``u_window_buffer``         ``g_pipe[0]``               9    23.6    62      ``resp_data``
21 other pairs                                          52   92.0    114     27 bits of scan chain among them
total                                                   172  1,204.0 9,534
=========================== =========================== ==== ======= ======= ==========================================

Few bits cross, because little besides the lanes and the deskew unit
stands west of the column (``measure_layout.rpt``, cells west of the
bank column). The parser has 233 cells there, among them 63 of its
``column_data`` registers, and its input bus crosses once, inside the
parser, from its column registers at x 339 um to its logic at
x 1,105 um on average. Pipeline 1 has 1,179 cells west of the column
(x 146 to 340 um, y 11 to 1,074 um, 233 of them carrier entry
registers), and 34 of its own bits cross the column and back through
1,011 buffers. The window buffer has 677 cells there, 71 of them write
queue ``entry_data`` registers at the column's west edge.

The write path, pair by pair (``measure_layout.rpt``, the write path
table; the mean x is that of drivers and of users):

=========================== =========================== ==== ======= ======= ====== ====== ===============================
Driver                      User                        Bits Wire mm Buffers From x To x   Main buses
=========================== =========================== ==== ======= ======= ====== ====== ===============================
``u_deskew``                parser's column registers   73   5.0     2       320    323    ``out_data``, ``out_k``
parser's column registers   ``u_frame_parser``          74   144.7   113     339    1,105  ``column_data``, ``column_k``
``u_frame_parser``          ``u_window_buffer``         138  22.8    209     980    1,004  ``wr_data``, ``gap_hi``
``u_frame_parser``          write queue                 3    0.9     4       1,590  1,438  logic
``u_window_buffer``         write queue                 164  49.0    186     1,042  1,013  ``arrival_data``
write queue                 banks                       80   224.2   704     643    790    ``A_DIN`` (64), ``A_MEN``, ``A_WEN``
write queue                 ``u_window_buffer``         20   29.8    22      894    886    queue status
``u_window_buffer``         banks                       80   10.5    28      793    790    ``A_ADDR`` (72), ``A_REN``
=========================== =========================== ==== ======= ======= ====== ====== ===============================

The parser's output registers (``wr_data`` and the rest) stand in the
column at about x 980 um, beside the window buffer's arrival registers.
The queue's bus to the eight banks costs the most. Its 80 bits (64 of
them data) each reach eight SRAMs along the write spine, through 704
buffers and 224.2 mm of wire.

Global route congestion
-----------------------

``groute_overflow.rpt`` lists 236 gcells, 612 tracks over the adjusted
capacity, which the global route's own summary also gives. By place,
with the unit of the driver of each net that passes them:

===================================== ====== ========== =========== ================== =======================================
Place                                 Gcells Horizontal Tracks over Worst gcell        Nets by driver unit
===================================== ====== ========== =========== ================== =======================================
channel of banks 4 and 5, east mouth  146    146        433         29/22 at 1156, 875 window buffer 69%, queue 22%, banks 7%
channel of banks 4 and 5, middle      33     33         80          28/22 at 1076, 875 window buffer 68%, queue 24%, banks 5%
read spine                            24     18         46          20/13 at 1184, 803 window buffer 66%, queue 22%, banks 10%
over ``g_bank[4]``                    16     16         33          22/17 at 1177, 889 window buffer 78%, banks 22%
east region                           17     16         20          27/25 at 2372,     tracking loop 100%
                                                                    2056
total                                 236    229        612
===================================== ====== ========== =========== ================== =======================================

Nearly all of it (592 of 612 tracks) lies where the channel of banks 4
and 5 meets the read spine. The named nets there are mostly the write
queue's age matrix:

.. code-block:: text

   channel of banks 4 and 5, east mouth  u_window_buffer.u_queue.entry_older[*][*] (270);
       u_window_buffer.arrival_ring[*] (28); u_window_buffer.g_bank[*].read_data[*] (28);
       clknet_leaf_66__951955548412_ (14); u_window_buffer.u_queue.entry_valid[*] (14)

The read side's congestion is therefore the write queue's own wiring
meeting bank 4's and 5's read data at the read spine.

Cost of the moves
-----------------

Bits between the parser and each other unit (scan, clock and reset left
out; ``unit_pairs.rpt`` has every pair):

=================== ======== ======= ======= ==========================================================
Other unit          Bits out Bits in Wire mm Main buses
=================== ======== ======= ======= ==========================================================
``u_reg_file``      3        672     63.8    in ``g_carrier[*].base_reg`` (12 x 56)
``u_window_buffer`` 141      3       29.1    out ``wr_data`` (64), ``gap_hi``, ``gap_lo``, ``wr_word`` (16 each)
``u_tracking_loop`` 85       7       15.5    out ``ts_value`` (63), ``ts_carrier`` (4), 17 of logic
``u_deskew``        0        75      5.1     in ``out_data`` (64), ``out_k`` (8), ``flush``, ``out_valid``
root                12       27      37.3    in ``carrier_enable_unit``, ``carrier_start_unit`` (12 each)
``g_pipe[0]``       9        11      8.1     logic
``g_pipe[1]``       15       5       18.6    logic
=================== ======== ======= ======= ==========================================================

Bits between the write queue and each other unit:

=================== ======== ======= ======= ==========================================================
Other unit          Bits out Bits in Wire mm Main buses
=================== ======== ======= ======= ==========================================================
``u_window_buffer`` 20       164     78.8    in ``arrival_data`` (64), ``read_word`` (15)
banks               80       0       224.2   out ``A_DIN`` (64), ``A_MEN``, ``A_WEN`` (8 each)
``g_pipe[0]``       0        78      26.4    in ``fetch_ptr`` (53)
``g_pipe[1]``       0        73      19.9    in ``fetch_ptr`` (44)
root                1        66      18.8    the carriers' ``fetch_ptr`` glue, ``carrier_start_unit``
``u_reg_file``      12       0       16.9    out ``late`` (12)
``u_frame_parser``  0        3       0.9     logic
=================== ======== ======= ======= ==========================================================

Of the 672 base bits, 567 come from registers that only the parser
reads outside the register file. The other 105 are read by the
pipelines too. The 567 registers and the 1,209 cells of logic that serve
only them exchange 34 bits with the rest of the register file (the APB
write side) and send it 619 bits of read-back.

Each candidate was costed from the bits' pins, with the moved cells at
one place: the parser at (265, 1,160) um, west of the column level with
the deskew unit, and the write queue with the window buffer's arrival
registers at (300, 1,090) um, beside the write spine. Wire is each
bit's half-perimeter scaled to routed wire as built (1.02 for crossing
buses of at most four users, 1.37 for the write path). A bit past the
write spine reaches from west of the column to beyond x 390 um. The
rows with their own read-back mux replace the moved registers' 619
read-back bits by one 32-bit word.

================================================ ======= ============ ======== ======== ==========
Candidate                                        Cells   Bits past    Crossing Crossing Write path
                                                 moved   write spine  bits     wire mm  wire mm
================================================ ======= ============ ======== ======== ==========
as built                                         0       421          130      266.7    486.9
parser west                                      9,648   1,292        902      2,052.9  589.8
parser and its registers west                    11,424  1,408        1,018    2,356.1  589.8
same, with their own read-back mux               11,424  825          435      1,011.3  589.8
parser, write queue and arrival west             16,427  1,749        1,405    2,993.3  609.8
parser, its registers, queue and arrival west    18,203  1,865        1,521    3,296.5  609.8
same, with their own read-back mux               18,203  1,282        938      1,951.7  609.8
================================================ ======= ============ ======== ======== ==========

Moving the parser alone brings the 672 base bits across the column,
about 1.8 m of wire more. With the parser's own registers and a local
read-back mux beside it, 435 bits cross. Among them are the 105 shared
base bits, the APB write side (63 bits) and the 32-bit read-back word,
the parser's 62 bits into the window buffer, 27 bits of carrier enables
and starts, and pipeline 1's 33 stray bits. Moving the queue and its
arrival registers too brings the pipelines' pointers across (155 and
153 bits), with 156 bits from the rest of the window buffer and 64 from
the root. It also makes the write path longer (609.8 against 486.9 mm),
because the queue's bus to the banks and its status bits then start
west of the banks they serve.

Recoverable items
-----------------

Estimated savings, ranked by power and then by area
(``measure_layout.rpt``, the table of items and the register table by
unit; the activities come from ``cell_power.tsv``):

=== ====================================================== ====== ============ ======== =====================================
No. Item                                                   Cells  Area saving  Power    Source
                                                                  (um2)        saving
                                                                               (mW)
=== ====================================================== ====== ============ ======== =====================================
1   leaf clock gates on registers whose output never       6,301  0            34.3     output density 0 with the clock
    changed in the window, with the leaf clock                                          running; internal power 27.8 mW,
    buffers' share                                                                      leaf share 7.4 mW, less one gate
                                                                                        a 16 registers
2   leaf clock gates on registers that change on fewer     6,645  0            22.3     output density under 1% of the
    than 1% of their clock edges                                                        clock's, 90% of their 24.8 mW of
                                                                                        internal power
3   ``sg13g2_sdfrbpq_1`` for every ``sg13g2_sdfrbp_1``,    22,721 123,675      13.7     typical Liberty, Q 0.105 against
    whose Q_N is unused                                                                 0.019 pJ an edge, 159.2 G edges/s
4   the write path's added buffers, at most                1,787  15,921       3.25     trees of the write path table
5   buffers of the other crossing data bits                735    6,764        0.80     trees of the crossing table
6   pipeline 1's cells placed back east of the column      1,013  7,444        0.69     buffers of the g_pipe crossings
7   gates with the same cell and inputs as another         1,060  6,376        0.55     same cell and input nets
8   registers with the same data, clock and reset          34     2,344        0.19     24 of them in the parser
9   one tie cell for each 40 um square of tied pins        8,193  50,956       0.0      1,172 squares against 8,193 ties
=== ====================================================== ====== ============ ======== =====================================

By area the order is items 3, 9, 4, 6, 5, 7 and 8. The area saving of
items 1 and 2 is given as nil: the gates add about 31 um2 for each 16
registers, and the load muxes that gated enable flops no longer need are
not counted.

Items 1 and 2 are clock power of registers that switch without new data.
Of their registers 5,184 and 6,551 are enable flops (``$_DFFE_`` in
their names, ``measure_layout.rpt``), so the enables that a leaf gate
needs exist already.
The largest groups are listed below (``measure_layout.rpt``, registers
by unit). The register file's 1,122 held registers cost only 0.02 mW,
because its groups are gated already (record 02).

=================== ========= ======== ====== ======== ====== ======== ========================================
Unit                Registers Internal Held   Internal Seldom Internal Largest held group
                              mW              mW              mW
=================== ========= ======== ====== ======== ====== ======== ========================================
``g_pipe[0]``       4,237     23.47    1,174  6.33     1,771  6.37     ``release_time`` (336)
``g_pipe[1]``       4,237     23.60    1,175  6.35     1,750  6.34     ``release_time`` (336)
``u_window_buffer`` 2,355     13.00    1,170  6.38     118    0.50     queue ``entry_data`` (320)
``u_deskew``        2,566     10.49    89     0.48     2,352  8.96     FIFO storage
``u_frame_parser``  1,422     8.39     833    4.48     251    1.11     ``expected_time`` (571)
``u_tracking_loop`` 756       3.40     352    1.89     394    1.46     queue ``entry_latency`` (152)
``g_lane[*]``       1,744     5.41     120    0.73     0      0.00     ``rd_discard``
=================== ========= ======== ====== ======== ====== ======== ========================================

For item 3 the power table agrees with the Liberty: the internal power
of the 16,184 running scan flops rises by 0.109 pJ for each output edge,
against the Liberty's 0.105 pJ for Q of ``sg13g2_sdfrbp_1``.

Two groups are measured but their saving is not estimated: the reset
and scan-enable trees (7,767 buffers, 59,565 um2, static in the
workload), and the hold buffers (1,840, 16,598 um2, 0.41 mW).

Not measured
------------

* Power is for the typical corner on the nominal extraction, over the
  one sustained window above. Neither the slow nor the fast corner was
  measured.
* The moves were costed from pin places with each moved group at one
  point. No placement, route or timing was run for them, and the
  lane strip's growth that a parser beside the deskew unit needs is
  not modelled.
* The savings of items 1 to 3 are estimates from this window's
  activity and the Liberty. No netlist with the gates or with the
  smaller scan flop was built, and their timing is not known. A register
  that held still in 1,338 cycles may still change once a frame.
* The write queue's logic is assigned by the rule above, since its
  names do not say so. Buffers and clock cells stay with the window
  buffer in every table.
* The crossing table counts only bits with pins or wire on both sides
  of the column. Bits that end inside it, such as the queue's bus to
  the banks, appear in the write path table and in the column of bits
  past the write spine instead.
* The byte-identity of the rebuild with ``6814b0c`` was not checked
  again in this run. Record 18 gives it (runs 30 and 32).
