Write path west of the bank column
==================================

The release layout sends each word from the deskew unit in the lane
strip east across the bank column to the frame parser, back to the write
queue in the column and down the write spine on the column's west side
(record 19). This record tries the floorplan of the Inveraray-TWB
specification, Floorplan, which puts the parser beside the deskew unit:
the strip beside the lane regions was widened and the parser, the write
queue with the window buffer's arrival registers and the carriers' base
registers, which only the parser reads in full, were kept in it. The
outline, the pins' edges and the lane order were not changed. The RTL was
that of ``3a20178`` with the scan flop of record 22, and synthesis kept
the write queue as its own level, so that its logic carries its name.

Runs 36 and 37 widened the strip from 200 um to 380 um and 440 um (the
bank column from x 340 um to 520 um and 580 um). A first placement with
only the queue's registers in the strip read -6.40 ns, because its logic
stood far from them, which the queue's own level mended. Both runs were
taken to global route on four threads:

====================================== ============= ============= ==============
Figure                                 Release 1.0   Run 36        Run 37
====================================== ============= ============= ==============
strip beside the lane regions          200 um        380 um        440 um
placement, ``core_clk`` setup WNS      +0.407 ns     -4.385 ns     -5.678 ns
after the tree, ``core_clk`` setup WNS +0.638 ns     +0.020 ns     +0.030 ns
global route, setup WNS                -0.728 ns     -4.123 ns     -10.327 ns
global route, failing ends             3             806           6,231
global route overflow                  612 tracks    145,562       139,076
tightest gcell                         118%          2,127%        1,847%
die above 100%                         0.8%          26.4%         27.1%
global route wire                      15.86 m       22.49 m       22.66 m
====================================== ============= ============= ==============

The congestion lies over the banks, where each SRAM blocks Metal1 to
Metal4 and only Metal5 is left for wires from east to west, and in the
channels between them. With the parser, its registers and the queue west
of the column, the buses that cross it are the pipelines' base bits and
fetch pointers (12 x 16 bits into the queue), the read side's probe of
the queue, which must go and return within one cycle, the parser's time
stamps to the tracking loop, the carrier starts and enables, and the
register file's write and read-back buses, several times the 130 bits
that cross as built (record 19, Cost of the moves). The estimate there
gave at least 435 bits even with a read-back multiplexer of the parser's
own, and the route shows that the column cannot carry them.

The move is not kept. Meeting the floorplan of the specification would
need the registers that the parser and the queue share with the east
region to be duplicated or sent across in fewer bits (for example the
base of one carrier at a time), which changes the register file and the
queue, and was not tried in this release. Record 22 gives the other
floorplans tried for release 1.1 and the one that was kept.

Not run: detailed routing, timing at the fast corner and any check of
the function, since the RTL was unchanged.
