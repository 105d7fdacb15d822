First full synthesis and the choice of PIPES
============================================

The whole block was synthesized at the slow corner with both values of
``PIPES`` that the sizing rule allows, on the RTL of commit ``fd9c492``
with the control units in their first form (before the explicit clock
gates of ``b59378c``). Cells are counted by unit from the synthesis
report, buffers and ties apart.

======================== ========== ========== ======================
Unit                     PIPES = 2  PIPES = 3  Note
======================== ========== ========== ======================
lane_rx (x4)             362        362
elastic_buffer           6,575      6,449      four lanes
deskew                   11,674     11,607
frame_parser             7,114      7,222
window_buffer            12,293     12,497
tracking_loop            9,694      9,507
interp_pipe              92,966     114,025    two or three pipelines
reg_file                 29,902     29,967
apb_bridge               574        574
top                      1,614      1,696
all                      172,768    193,906
without buffers and ties 160,859    182,125
======================== ========== ========== ======================

Both are far above the plan's 105,000. ``PIPES = 2`` is nearer, so it is
the built value. A pipeline came out at about 46,000 cells against the
plan's estimate of 35,000, mostly the Farrow products and the per-carrier
state and four-word caches. The register file holds about 5,300 flops for
the register map, against the plan's allowance for control of about
0.09 mm2. Neither was cut: the count follows from the function.

Synthesis's own estimate met 8 ns with 0.07 ns to spare (``PIPES = 2``);
its pre-layout report gave -1.39 ns, which placement later showed to be
pessimistic.
