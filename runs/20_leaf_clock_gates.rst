Leaf clock gates
================

The measurement of the release layout (record 19) put 93 mW of the
168.8 mW standard-cell power into registers, much of it in registers
that are clocked every cycle while they hold or seldom change: the
carriers' sample words, the deskew FIFOs, the parser's carrier positions,
the write queue and the carriers' accumulators. Synthesis infers no
gates in this design, so 297 leaf gates were instantiated in the RTL,
each in front of one such group and opened only in the cycles in which
the group can load. The load multiplexers inside the gated registers were
removed where the gate's enable equals the load. The specification's
Clock gating section lists the groups. No port behaviour changed, and the
bench was not touched.

Where a value is computed every cycle, the enable covers every cycle in
which it can change. Without tracking, a carrier's drift and Doppler in
use follow the registers, so their gate opens on a start, an update, or
a register that differs from the value in use. The step's gate opens in
the same way when the step from ``DRIFT`` differs from the held one.

Results
-------

Synthesis is ``make synth`` at ``PIPES = 2``. The bench's CPU time is
the sum over its twelve runs from ``make bench``, seed 1, both builds run
one after the other on an idle machine. The coverage and mutant figures
before are those of records 13 and 15.

================================== ==================== ====================
Figure                             Before (``3a20178``) After (``ae598b3``)
================================== ==================== ====================
cells after synthesis              172,175              152,983
registers                          22,922               22,922
clock gates (``sg13g2_slgcp_1``)   118                  415
``sg13g2_mux2`` cells              45                   28
cell area after synthesis          3,903,850 um2        3,750,327 um2
slack estimate of synthesis        +0.27 ns             +0.25 ns
bench, all 12 runs, CPU            18.9 s               54.7 s
coverage, lines and branches       98.94% and 98.34%    98.97% and 98.51%
mutants caught, all and control    26 of 30, 20 of 20   26 of 30, 19 of 20
================================== ==================== ====================

The unit tests (73, with the new block-level run) and the bench pass.
Sign-off's design, bench, coverage and mutant checks pass
(``--only design,bench,coverage,mutants``). The mutant draw changed with
the new expressions. One new survivor held the drift and Doppler gate's
open-loop term at zero in carrier 8. The main bench writes ``DRIFT`` and
``DOPPLER`` in open loop on carrier 1 only, so a new bench
(``tests/unit/top/tb_open_loop.sv``) makes the write on every carrier, and
it fails with that term held at zero. The survivors are numbers 1, 15, 29
and 30::

   survivor 15 (all): rtl/tracking_loop.sv:335: u_tracking_loop.error_shifted[41] stuck at 0 in 'error_shifted[41:31] == '0', ...

Mutant 15 changes no output. ``error_shifted`` lies within -2^40 + 2^19
and 2^40 + 2^19 by the widths of ``measured`` and ``delay_state``, so
whenever bit 41 is set, bit 40 is set as well and both compares are
false. The proof was not finished within sign-off's minute.

Weak points
-----------

* Sign-off counts the new bench for mutants but not at a release. With
  the main bench alone the mutant check catches 25 of 30, one below its
  bar, until the main bench makes an open-loop write on more carriers.
* The simulator takes about three times as long with the added gated
  clocks. Sign-off's build of the bench stays within its
  time, but the twelve runs of ``make bench`` no longer do.
* Synthesis now warns that registers behind a leaf gate inside a gated
  branch may see a pulse. The gate's latch holds the enable while its
  clock is high, so only the enable's hold against the branch clock
  remains, which layout timing checks like that of every other gate.

Not run
-------

No layout, power measurement, gate-level simulation or equivalence
check was run, so the power saved is not yet measured.
