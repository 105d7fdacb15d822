Inveraray-TWB integration
=========================

``twb`` is one flat hard block on IHP SG13G2. It sits between the chip's
four SerDes lanes and its DFE, takes each lane on its own recovered
clock, does its work on the 125 MHz core clock, and is set up over APB
on ``pclk``. You connect the SerDes on its west edge, the DFE on its east
edge, and the clock generator, the air-interface time bus and the APB
on its north edge. The test ports are on the south edge.

Its views come from release 1.6's routed layout, run 137 (``make flow``
of ``b312787`` from the clock tree on, runs/, record 32). Sign-off on it
gives SIGNOFF PASS (run 141), so release 1.6 is signed
off. The outline, the pin table, the clock figures
and the hand-off read-back below are from run 137. Figures that name runs
52 to 55 are release 1.1's, on the former outline, and were not measured
again. Release 1.6 mends one fault of release 1.5's RTL on release 1.2's
outline: after a move of a carrier's position backwards, a sample that
needs a word the ring does not hold from the current lap is now zero and
counted as an underrun. It keeps the pin edges, pin groups and their
order, ports, registers and function of the earlier releases, and its
pins moved along their stretches of edge with the netlist (below). The
items that stay open are listed at the end.

Ports and registers are given in the Inveraray-TWB interface, and the
function behind them in the Inveraray-TWB specification.

Outline and pins
----------------

The die is 2,770 by 2,146 um (5.944 mm2, 1.291:1) with its origin at the
lower-left corner. The core runs from (10.08, 11.34) to
(2,760.00, 2,135.70) um. Signals use Metal1 to Metal5 inside the block,
the power grid uses Metal5 and TopMetal1, and TopMetal2 is left to the
chip. The abstract blocks Metal1 to Metal5 over the whole block and
leaves TopMetal1 open only at the supply straps, so you can route over it
on TopMetal2 only.

Signal pins lie on Metal2 on the north and south edges and on Metal3 on
the west and east edges. Each group below is kept together and in order.
The places are those of the layout of run 137, read from its DEF by
``handoff/pin_places.py``, and the abstract gives each pin's shape and
place. The pin placer sets each group inside the
stretch that the floorplan gives it, so the places follow the netlist:
every group lies elsewhere along its stretch than in release 1.1
(run 52), whose places are in the last column.

===== ====== ===================================================== ======= ========================= =========================
Edge  Layer  Pins                                                  Count   Place along the edge (um) Release 1.1 (um)
===== ====== ===================================================== ======= ========================= =========================
west  Metal3 lane 0: ``rx0_data``, ``rx0_k``, ``rx0_rst_n``,       20      y 1,737.5 to 1,753.5      y 2,043.3 to 2,059.3
             ``rx_clk0``
west  Metal3 lane 1                                                20      y 1,455.3 to 1,471.3      y 1,368.8 to 1,384.7
west  Metal3 lane 2                                                20      y 924.4 to 940.4          y 942.1 to 958.0
west  Metal3 lane 3                                                20      y 146.6 to 162.5          y 360.8 to 376.7
east  Metal3 pipeline 0: ``dfe_iq[31:0]``, ``dfe_tag[3:0]``,       37      y 1,253.7 to 1,283.9      y 1,239.4 to 1,269.7
             ``dfe_valid[0]``
east  Metal3 pipeline 1: ``dfe_iq[63:32]``, ``dfe_tag[7:4]``,      37      y 576.7 to 606.9          y 414.5 to 444.8
             ``dfe_valid[1]``
north Metal2 ``air_time``                                          64      x 940.3 to 1,000.8         x 1,072.8 to 1,133.3
north Metal2 ``core_rst_n``, ``core_clk``                          2       x 1,165.9 to 1,166.9      x 1,225.4 to 1,226.4
north Metal2 ``pclk``, ``presetn``, APB                            83      x 1,738.1 to 1,816.8      x 1,938.7 to 2,017.4
south Metal2 ``scan_in``, ``scan_out`` of chains 0 to 3            8       x 192.5 to 199.2          x 253.0 to 259.7
south Metal2 ``scan_clk``, ``test_mode``, ``scan_en``              3       x 267.4 to 269.3          x 327.8 to 329.8
south Metal2 ``scan_in``, ``scan_out`` of chains 4 to 12           18      x 1,230.2 to 1,246.6      x 1,291.7 to 1,308.0
===== ====== ===================================================== ======= ========================= =========================

Each lane's clock pin stands in the middle of its word, between
``rxN_rst_n`` and the K flags. With ``VDD`` and ``VSS`` the block has
334 pins.

The abstract closes Metal1 to Metal5 over the whole block, so you reach
each signal pin on its own layer from outside the outline. A via onto a
pin would put its other metal inside the obstruction. A test top routed
all 332 signal pins this way on Metal2 to Metal5 with no router
violation, both with its pins opposite the block's and with them held to
the middle of each edge (runs/, record 16), and, with its pins opposite
the block's, again on release 1.1's abstract (run 54, record 24). The abstract gives each pin's
antenna figures. Most inputs drive one gate of 0.109 um2 with no diode
inside the block, and some lane inputs already carry a cumulative
antenna ratio of about 195 against the kit's 200, so your router must
read those figures and add a layer jump or a diode near such pins. On
the test top 32 nets needed one.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. The SRAMs'
array and periphery supplies are joined to the same grid inside the
block. Its supply pins are the vertical TopMetal1 straps of its grid,
2.2 um wide at a pitch of 75.6 um for each net. ``VSS`` straps are
centred from x 23.68 um and ``VDD`` straps from x 61.48 um, and both run
the height of the core.

========== ============ =============================================
Net        Pin shapes   Form
========== ============ =============================================
``VDD``    39           37 full-height straps and two short ones at
                        x 2,827.9 um, beside the sine-table SRAMs
``VSS``    38           full-height straps
========== ============ =============================================

Connect every strap from TopMetal2. The block's drop was computed with
every pin shape held at the ideal supply, so a strap that you leave
unconnected raises it.

The specification allows a static IR drop of 3% of the supply (36 mV)
on each rail, and the chip's drop and the block's add. Sign-off computed
the block's own drop at the power of its workload run (35.3 mW at the
typical corner) on the layout of run 52 (run 53, runs/, record 24).

========== ================= ====== =====================================
Rail       Drop              Limit  Worst place (um)
========== ================= ====== =====================================
``VDD``    0.072%, 0.87 mV   3%     lane 1 elastic-buffer cell at
                                    (11.0, 1,126.0)
``VSS``    0.054%, 0.65 mV   3%     lane 2 reset synchronizer flop at
                                    (64.4, 562.9)
========== ================= ====== =====================================

At sustained full load on all twelve carriers the standard cells draw
105.5 mW at the typical corner (``make power`` on the same layout,
run 53; 168.8 mW in release 1.0), about 88 mA. Scaled to that power, the
block's drop is about 0.22%, which is an estimate and was not run. With
0.3% of the limit left to the block, the chip's grid must hold its own
drop to the block's pins within 2.7% (32.4 mV) on each rail at the
block's full-load current.

Clocks
------

Every clock enters on its own pin and passes a ``clock_mux`` that
selects ``scan_clk`` while ``test_mode`` is high. The functional clocks
have no phase relation to one another, and every crossing between them
is synchronized inside the block.

============== ======= ======================= =====================================================
Clock          Edge    Frequency               Relation and source
============== ======= ======================= =====================================================
``rx_clk0..3`` west    122.88 MHz +/-100 ppm   recovered by each lane's SerDes, one frequency at
                                               unknown phase, asynchronous to the other clocks
``core_clk``   north   125 MHz                 from the chip's clock generator, and the clock of
                                               ``air_time`` and the DFE ports
``pclk``       north   50 MHz                  APB clock, asynchronous to the other clocks
``scan_clk``   south   25 MHz                  mode ``shift`` only, every domain on it
============== ======= ======================= =====================================================

``core_clk`` must stay at least 1.5% faster than the fastest lane
clock, because each elastic buffer is read on every cycle in which it
holds a word and runs near empty only while the core side is faster. At
125 MHz against 122.88 MHz +100 ppm the margin is 1.7%. The block is
timed with a setup uncertainty of 3% of each period and 50 ps for hold,
which must cover the jitter of your clocks.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Use these figures to balance the chip's trees against the block. A
sink's insertion is its clock arrival from the block's clock pin, midway
between early and late arrival, and skew is the spread over every flop
and SRAM clock pin of the tree. The figures were read by
``make clock-report`` in mode ``func`` on release 1.6's layout (run 137,
runs/, record 32), in ns. Every tree meets its limits at both corners.

============== ====== ============================ ============================
Clock          Sinks  Slow: min, mean, max, skew   Fast: min, mean, max, skew
============== ====== ============================ ============================
``rx_clk0``    358    1.055, 1.099, 1.138, 0.083   0.439, 0.456, 0.468, 0.029
``rx_clk1``    358    1.043, 1.139, 1.199, 0.156   0.436, 0.466, 0.491, 0.055
``rx_clk2``    358    1.015, 1.057, 1.107, 0.092   0.427, 0.444, 0.458, 0.031
``rx_clk3``    358    1.131, 1.168, 1.204, 0.073   0.465, 0.480, 0.496, 0.032
``core_clk``   21,919 2.294, 2.422, 2.719, 0.425   0.899, 1.011, 1.199, 0.300
``pclk``       92     0.904, 0.911, 0.928, 0.023   0.393, 0.398, 0.410, 0.017
============== ====== ============================ ============================

The port budgets count from the mean clock arrival over all the
registers of the clock, which sign-off measured on release 1.1's layout
(run 53). The table below is release 1.1's and was not measured again. The offset is the largest
distance of one port register from that mean, in ns.

============== ========= =============== =============== ===============
Clock          Port      Slow: mean,     Fast: mean,     Typical: mean,
               registers offset          offset          offset
============== ========= =============== =============== ===============
``rx_clk0``    20        1.134, 0.032    0.471, 0.015    0.711, 0.022
``rx_clk1``    20        1.070, 0.018    0.447, 0.007    0.674, 0.014
``rx_clk2``    20        1.045, 0.012    0.436, 0.006    0.656, 0.005
``rx_clk3``    20        1.015, 0.012    0.424, 0.007    0.638, 0.011
``core_clk``   154       2.304, 0.186    0.989, 0.053    1.470, 0.096
``pclk``       82        0.599, 0.004    0.264, 0.006    0.383, 0.005
``scan_clk``   316       4.773, 0.186    1.843, 0.240    2.892, 0.194
============== ========= =============== =============== ===============

For ``core_clk`` and ``pclk``, balance the chip's flops that drive and
take these ports against that mean arrival, since any difference comes
out of the port budget. The lane inputs count from the lane clock at the
block's pin, so the lane trees need no balancing against the SerDes, but
their insertion must stay inside the 1.6 ns minimum input delay.
``scan_clk`` reaches each domain through that domain's functional tree,
with delay added ahead of the shorter domains' muxes, so its insertion in
``shift`` is longer than that of any functional tree.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously
and released through a ``reset_sync`` of its own domain, so each reset
can be asserted and released on its own, at any time. Inside the
block, the path from each reset pin to its synchronizer is held to 8 ns.
While ``test_mode`` is high, each ``reset_sync`` passes its pin straight
through, so the reset pins drive their domains directly.

================ ============== ============================================================
Reset            Domain         A reset of this domain alone
================ ============== ============================================================
``rxN_rst_n``    lane ``N``     Lane ``N`` ignores its port and its elastic buffer is
                                cleared. The deskew unit flushes all four lanes and the
                                parser aborts its frame, so no frame is parsed while the
                                reset lasts. The link realigns on the next ALIGN column
                                after release, and the carriers stay enabled.
``core_rst_n``   ``core_clk``   Every core register returns to its reset value, every
                                carrier is disabled and ``dfe_valid`` is low. Lane words
                                are dropped until about 18 core cycles after release, and
                                APB accesses end with ``apb_slverr`` until the core has
                                left reset. Software must then set the block up again.
``presetn``      ``pclk``       The APB bridge is cleared. An access in flight to the core
                                completes there and its answer is discarded. The core and
                                its carriers keep running.
================ ============== ============================================================

No port accepts a transfer while the logic behind it is in reset. The
testbench's runs ``reset_lane``, ``reset_core`` and ``reset_apb`` each
reset one domain alone in mid-traffic, and they passed in sign-off's
bench check and in its gate-level runs on the synthesized and final
netlists from four starting states (run 53, runs/, record 24). The
Inveraray-TWB specification, Resets, gives each case cycle by cycle.

Port budgets
------------

These are the specification's budgets. Each input delay is the time
after the clock edge at which the chip's data reaches the block's pin,
latest (max) and earliest (min). An output's max is the chip's longest
path from the pin to its capture flop plus that flop's setup, and its
min the shortest path less the hold. Every input is timed with an
``sg13g2_buf_4`` driving it, and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 14 14

   * - Ports
     - Clock
     - Counted from
     - Input (ns)
     - Output (ns)
   * - ``rxN_data``, ``rxN_k``
     - ``rx_clkN``
     - the clock at the block's pin
     - 1.6 to 2.85
     -
   * - ``air_time``
     - ``core_clk``
     - mean arrival at the clock's registers
     - 0 to 4.0
     -
   * - ``dfe_iq``, ``dfe_tag``, ``dfe_valid``
     - ``core_clk``
     - mean arrival at the clock's registers
     -
     - 0 to 3.6
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``
     - ``pclk``
     - mean arrival at the clock's registers
     - 0 to 10.0
     -
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``
     - mean arrival at the clock's registers
     -
     - 0 to 10.0

The block's own constraints add budgets that the specification does not
set. In mode ``func`` each ``scan_in`` and ``scan_out`` is timed at 2.0 ns
against the clock of its chain's domain. In mode ``shift`` every port
except the clocks and resets is timed at 8.0 ns against ``scan_clk``. The
reset pins are asynchronous and have no budget.

On the layout of run 137, sign-off's worst setup slack is 0.008 ns and
its worst hold slack 0.023 ns. The flow's own final timing on the same
layout puts its worst setup end (+0.007 ns, mode ``func``, slow corner)
on pipeline 1's sine-table read register, and the next ones on the bank
read registers, all driven by SRAMs, whose paths are nearly all the
macros' own delay. On run 77's layout the worst port paths in ``func``
at the slow corner kept 2.22 ns of output setup (to ``scan_out[5]``) and
0.51 ns of output hold (to ``dfe_iq[51]``); they were not read again.

If your drivers are weaker than ``sg13g2_buf_4`` or your loads heavier
than 10 fF, the block's port paths must be timed again in the chip, with
the timing model of the mode or with the netlist and its parasitics.

Crossings
---------

Every crossing between clocks is inside the block, and the
Inveraray-TWB specification, Crossings, lists each one with its scheme.
The constraints bound each crossing path to one core period (8 ns,
clock latency ignored) and drop its hold check. The eight Gray pointer
buses of the elastic buffers are checked further by the crossing report,
one file for each corner (``crossings_slow.rpt`` and
``crossings_fast.rpt``).

The report opens with the layout, corner, mode and parasitics it read.
Then, for each bus, a line per bit names the launch flop and the first
synchronizer stage, and gives three times in ns. The latency is the
launch clock's insertion at the launch flop. The early and late times are
the data's arrival at the synchronizer's input, counted from the source
clock's edge at its pin, latency included. The line ``spread and delay``
closes each bus. The spread is the latest late arrival less the earliest
early arrival over the bus, and must stay under 2.0 ns. The delay is the
latest late arrival, and must stay under the source clock's period. A
summary table and the verdict (``Gray crossings slow: PASS``) end the
file.

On release 1.1's layout (run 53, runs/, record 24) every bus passed at
both corners, in ns:

============== ========== ========== ========== ========== ========
Bus            Spread,    Delay,     Spread,    Delay,     Period
               slow       slow       fast       fast
============== ========== ========== ========== ========== ========
lane 0 write   0.305      2.339      0.122      0.968      8.137
lane 0 read    0.345      3.061      0.142      1.279      8.000
lane 1 write   0.328      2.368      0.130      0.986      8.137
lane 1 read    0.522      3.203      0.213      1.340      8.000
lane 2 write   0.408      2.387      0.159      0.989      8.137
lane 2 read    0.410      3.282      0.168      1.363      8.000
lane 3 write   0.411      2.325      0.164      0.969      8.137
lane 3 read    0.457      3.889      0.193      1.624      8.000
============== ========== ========== ========== ========== ========

A write bus runs from a lane clock to ``core_clk`` and a read bus back.

APB
---

The bridge is an APB3 slave on ``pclk``. It takes an access on
``apb_sel`` in the access's first (setup) cycle and does not read
``apb_enable``. Each access crosses into the core and back, so
``apb_ready`` rises some ``pclk`` cycles after the access starts, within
the bounds that the Inveraray-TWB interface gives (APB), and stays high
for one cycle. ``apb_rdata`` and ``apb_slverr`` are valid in that cycle.
``apb_slverr`` is set for an unaligned or unmapped address, a write to a
read-only register, a refused carrier enable, and any access while the
core is in reset, without reaching the core. The Inveraray-TWB interface
(APB) gives when such an access ends. A read that ends with an error returns zero.

``apb_ready`` is registered and never rises in the setup cycle, so it is
safe to leave ``apb_enable`` unread for a master that keeps the APB
protocol:

* one setup cycle with ``apb_enable`` low, then ``apb_enable`` high from
  the second cycle until ``apb_ready``,
* ``apb_sel``, ``apb_addr``, ``apb_write`` and ``apb_wdata`` held from the
  setup cycle until ``apb_ready``, because the bridge may take the address
  and data some cycles after the setup cycle,
* no access abandoned before ``apb_ready``.

A master that drops ``apb_sel`` early, or keeps it high with
``apb_enable`` after ``apb_ready``, is not supported. In the second case
the bridge starts a new access.

Scan
----

The block has full scan. Every flop except the 134 synchronizer flops
(both stages of each ``sync_2ff`` and ``reset_sync``) is a scan flop,
stitched by location into 13 chains that never mix domains. Every clock
gate is an ``sg13g2_slgcp_1`` with its test pin on ``scan_en``.

======== ============== ============================= ==============================
Chain    Domain         ``scan_in``, ``scan_out``     Flops, release 1.6 (run 137)
======== ============== ============================= ==============================
0 to 3   lane 0 to 3    south, under the lane strip   342 each
4        ``pclk``       south, under the east region  82
5 to 12  ``core_clk``   south, under the east region  2,731 each
all                                                   23,298, a load of 2,731 cycles
                                                      (109.2 us at 25 MHz)
======== ============== ============================= ==============================

To shift, hold ``test_mode`` high (it is static) and ``scan_en`` high,
and clock ``scan_clk`` at 25 MHz. ``test_mode`` puts every domain on
``scan_clk`` and bypasses the reset synchronizers, and ``scan_en`` opens
every clock gate. Keep the six reset pins high while you shift, because
they reach their flops directly.

The modes that are timed are ``func`` and ``shift``. A capture cycle
(``test_mode`` high, ``scan_en`` low) is not constrained as a mode of its
own. ``make scan-shift`` simulates a flush through every chain on the
final netlist without delays, and it passed on the netlist of run 137
(runs/, record 32).

To time shift across the chip, you read ``twb_shift_slow.lib`` or
``twb_shift_fast.lib`` with ``twb_shift.sdc``, in place of the netlist
and its parasitics.

Views
-----

``make handoff`` writes the views into ``build/twb/handoff/``.

=========================== =============================== =====================================================
File                        Corner or mode                  Content
=========================== =============================== =====================================================
``twb.gds``                 all                             layout, standard cells and SRAMs merged
``twb.lef``                 all                             abstract: outline, pins, obstructions
``twb.v``                   all                             netlist of the routed layout, scan stitched
``twb_slow.lib``            slow, 1.08 V, 125 C             timing model, mode ``func``
``twb_fast.lib``            fast, 1.32 V, -40 C             timing model, mode ``func``
``twb_shift_slow.lib``      slow, 1.08 V, 125 C             timing model, mode ``shift``
``twb_shift_fast.lib``      fast, 1.32 V, -40 C             timing model, mode ``shift``
``twb_slow.spef``           slow, capacitance x 1.12        parasitics of the routed layout
``twb_fast.spef``           fast, capacitance x 0.88        parasitics of the routed layout
``twb_func.sdc``            mode ``func``                   the block's clocks, case analysis, exceptions and
                                                            port budgets, reading no other file
``twb_shift.sdc``           mode ``shift``                  the same for scan shift
``crossings_slow.rpt``      slow                            Gray crossing report
``crossings_fast.rpt``      fast                            Gray crossing report
=========================== =============================== =====================================================

The SPEF files are one nominal extraction of the layout with every
capacitance scaled for its corner, as sign-off reads the layout. The
timing models are made without the driving cells of the block's own
constraints, since your drivers take their place. Every arc of a shift
model is on ``scan_clk``, and the model holds only while ``test_mode``
and ``scan_en`` are high, which it neither shows nor checks (Hand-off
views, Timing models). Sign-off also ran the typical corner (1.2 V,
25 C), which is used for power and clock slew and has no view of its own.

Open items
----------

These items stay open on release 1.6's layout of run 137.

* After a move of a carrier's position to the tracking loop's ``d``
  (the first update after you set its ``TRACK_ENABLE`` bit while it
  runs), up to seven samples can be underruns (specification, Tracking
  loop). Set the bit before the enable, or start the carrier with
  ``DELAY`` near the arrival latency plus 2,048 Tc, to avoid the move.
  After a move backwards, the samples that need a word which the ring
  does not hold from the current lap are zero and counted as underruns,
  and once two gaps of a carrier lie within a ring of each other, a move
  backwards past the later one also zeroes the written words below it
  (specification, Gaps).
* ``make power`` gives 105.93 mW of sustained standard-cell power at the
  typical corner against the project's limit of 107 mW, and an idle
  ratio of 8.89% (run 139, runs/, record 32).
* Not run: the kit's extra DRC rules and the metal density check.
  Sign-off runs only the kit's main rules on a design of over 10,000
  cells.
* Power, and with it the IR drop, is computed from the nominal
  extraction at the typical corner only.
* The write path still crosses the bank column twice (deskew unit to
  parser, and write queue to the write spine through the clock strip),
  and global route overflows by 1,104 tracks, mostly at the north-east
  end of the bank column. Detailed routing clears it. The write queue's bus to the bank pairs'
  write registers, and several other paths that cross more than 1 mm of
  the block, run through chains of repair buffers. They meet timing in
  both modes at both corners.
* The APB bridge does not read ``apb_enable``, which is allowed for a
  master that keeps the protocol (see APB above). Sign-off lists it as an
  unread input.
* The hand-off views of this layout were built by ``make handoff`` and
  read back (run 140, on run 137's build folder): the functional
  models' port windows lie within 0.018 ns of the block's own timing at
  both corners, and the shift models' within 0.060 ns (runs/, record 32).
  The test top of record 16 routed all 332 signal pins of this abstract
  with no router or check violation and no net over the antenna ratios
  (run 140). Your grid on the TopMetal1 pins is untried.
* The other measured figures of this guide that name runs 52 to 55 are
  release 1.1's and were not measured again on later layouts.

The views change with any change to the layout, and every figure in
this guide must then be read again.
