Testbench findings on the first full RTL
========================================

The first runs of the eleven-run testbench on the full RTL failed in
several places. Each was traced to its cause and fixed at that cause;
no check was weakened.

===================== =========================================== ==========================================
Run                   What the bench saw                          Cause and fix
===================== =========================================== ==========================================
same_grid, read_lead  carrier 0's first 63 samples were zero      The parser runs on the branch that lane
and gap                                                           traffic opens, so a carrier started while
                                                                  the lanes carried only skips never saw its
                                                                  start. The branch now opens for a start
                                                                  (commit ``d193294``).
apb_errors            an enable with T(0) just below 128 Tc was   The register file refused only negative
                      accepted                                    positions (commit ``7d8afea``).
idle                  ``LOOP_GAIN`` and ``FRAME_LOG2`` read zero  Flops behind a closed gate saw no clock
                      after reset                                 and no reset edge in two-state
                                                                  simulation. Gates stand open in reset
                                                                  (commit ``dde2237``).
reset_lane            carrier 6 released 67 samples built from    After a lane reset the deskew unit paired
                      two frames                                  markers of two different columns, 37
                                                                  columns apart. The cure is the marker
                                                                  spacing of 64 columns (next row). The
                                                                  32-cycle pairing window of commit
                                                                  ``21d9a9e`` alone does not cure it: the
                                                                  lane unit test pairs columns 3034 and 3071
                                                                  with or without it at a spacing of 37, and
                                                                  the old deskew also passes at 64. It is
                                                                  kept as the specification's rule, and is
                                                                  not shown to be needed
gap                   more frames lost after a marker fault than  The far end now spaces markers 64 columns
                      expected, once markers were spaced          apart as the specification asks, so
                                                                  realignment takes longer; the bench's
                                                                  realignment allowance grew to 320 cycles
===================== =========================================== ==========================================

After these, all eleven runs pass (``tb/run_bench.sh``, 15 s of CPU in
all). From the workload run: 184.32 Msps to the DFE against at least
184, and 15 cycles of worst release latency (16 in the same_grid and
read_lead runs) against at most 22.

The first mutant run gave 19 of 30 mutants caught over all modules (bar
26) in 376 s; the survivors and what was done about them are in the
README and ``signoff/pending``.
