Parser, fetch and rotator paths
===============================

Three RTL changes took the worst ``core_clk`` path at placement from
-0.552 ns to +0.385 ns. None changes an output value: the unit benches
gave identical logs, and lockstep runs of old against new found no
difference.

* The parser's 56-bit timestamp subtract fed the state decision and 120
  flop enables. It is now a 9-bit subtract on the low bits with equal and
  one-apart compares of the upper 47 bits, and those registers load on
  every timestamp column (commit ``5929a7a``).
* The fetch start compared ``air_time + 1024`` through an adder; it now
  compares bit slices (same commit).
* The sine table's read data went straight into the rotator's products,
  and the Farrow sums fed the rotator in the same cycle (-1.78 ns after
  one placement). The table word is now registered at the macro and
  again beside the multipliers, and the filter takes five stages
  (commit ``d6938b9``). Release latency grew from 13 to 15 cycles, the
  specification's stage-table total; the bench counts 16 from the port.

======================= ============ ============== ================
Run                     Synthesis    Placement WNS  Global route WNS
======================= ============ ============== ================
before (``d779b90``)    -1.64 ns     -0.731 ns      +0.386 ns
parser and fetch        -1.55 ns     -1.782 ns      -0.111 ns
all three (``d6938b9``) -1.48 ns     +0.385 ns      -0.054 ns
======================= ============ ============== ================

Placement varies by several tenths of a nanosecond between runs on
nearly the same netlist, so single runs are compared with care. The two
paths left at global route (-0.054 ns) run from the window buffer's read
bank register to a bank SRAM's pins.
