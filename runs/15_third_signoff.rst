Third whole sign-off
====================

``make signoff`` ran on the flow of ``6814b0c`` (run 26, record 14):
the views, then ``signoff run signoff/twb.toml --record``, then the
project's own scripts. The sign-off command took 53 minutes and wrote
runs/signoff.csv. At the same time ``.ci/run`` ran on a clean clone of
``6814b0c`` with an empty home folder and passed in 2,786 s (46 min),
and its flow built a final DEF byte-identical to the one that sign-off
read.

Excerpt of the sign-off report:

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, bench 21/21, coverage 13/13, structure 7/7,
         antenna 1/1, equiv 6/6, mutants 2/2, grid 7/7, placement 3/3, crossings 10/10,
         gatesim 24/24, macros 15/15, parasitics 3/3, electrical 19/19, slack 39/39,
         corners 12/12, power 8/8, rtl 7/7, ir 2/2, lvs 12/12, drc 3/3, exceptions 3/3,
         clocks 25/25, constrained 19/19, sdc 28/28, routing 6/6, goals 3/3
   N/A   frozen, rebuilt, levels, faults, record
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
               capacitance times 1.12 and 0.88
         note: the kit's extra rules were not run: decks.extra_rules is false in a
               design of over 10,000 cells
         note: density was not checked
   figures: bench_dfe_msps=184.32 bench_latency_cycles=15 synth_cells=1.7216e+05
            die_area_um2=6.3164e+06 cell_area_um2=3.2356e+06 power_mw=76.507
            setup_slack_ns=0.071284 hold_slack_ns=0.018789 ir_drop_pct=0.059
   SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that applies passed, the outline goal among them
(``die_area_um2`` 6,316,430 um2 against at most 6,317,000), and
``signoff/pending`` is empty. The worst setup path runs from
``carrier_start_unit[0]`` to a pipeline's ``due`` register (+0.071 ns,
functional mode, slow corner), and the worst hold from ``rx0_data[9]``
to lane 0's ``port_word[9]`` (+0.019 ns, shift, fast corner). The
mutant check caught 26 of 30 (bar 26); the survivors are numbers 1, 13,
29 and 30, each argued in records 11 and 13.

The flow's final timing of run 26 against sign-off's slack check, worst
register or macro endpoint of each check, in ns:

========================= =========== =========== ==========================================
Check                     Flow        Sign-off    Endpoint (both)
========================= =========== =========== ==========================================
setup, func, slow         +0.0708     +0.0713     a pipeline's ``due`` register
hold, func, slow          +0.1846     +0.1850     lane 1 ``u_lane_reset_sync.stage2``
setup, func, fast         +3.1224     +3.1189     ``air_time_reg[0]``
hold, func, fast          +0.0553     +0.0554     lane 1 ``u_lane_reset_sync.stage2``
hold, shift, slow         +0.1846     +0.1850     lane 1 ``u_lane_reset_sync.stage2``
hold, shift, fast         +0.0225     +0.0188     lane 0 ``port_word[9]``
========================= =========== =========== ==========================================

Setup in shift is 3.5 ns or more at both corners; the flow's list of its
worst ends gives recovery paths there, which sign-off reports apart, so
that row is left out.

Project scripts on the same layout
----------------------------------

========================================= ===================================================
Script                                    Result
========================================= ===================================================
scan flush (``make scan-shift``)          SCAN PASS, 13 chains, 22,790 scan flops
four-state reset (``make reset-states``)  RESET PASS on the RTL and the final netlist
clock trees (``make clock-report``)       pass at both corners: lanes at most 1.195 ns and
                                          0.109 ns skew, ``core_clk`` 2.222 ns and
                                          0.413 ns, ``pclk`` 0.607 ns and 0.008 ns (slow)
Gray crossings (``make crossing-report``) pass: spread at most 0.712 ns and delay at most
                                          3.439 ns (slow), 0.228 ns and 1.442 ns (fast)
idle power (``make power``)               POWER PASS: idle 9.21 mW, workload 168.83 mW of
                                          standard-cell power at the typical corner, 5.46%
equivalence (``make equivalence``)        EQUIVALENCE PASS: 3,324 points in 38 s, then
                                          72,090 points in 5 s
========================================= ===================================================

The ``core_clk`` figures are those of the clock report of this layout
(``build/twb/reports/clock_tree_func_slow.rpt``: 21,411 sinks, 1.809 to
2.222 ns, 0.413 ns of skew). An earlier version of this record gave
2.217 and 0.408 ns, which no report of this layout gives.

Before and after
----------------

================================ ======================= =======================
Item                             Record 10 (``3dd0ee0``) This run (``6814b0c``)
================================ ======================= =======================
sign-off                         FAIL, 27 passed         PASS, 29 passed
worst setup (sign-off)           -0.058 ns               +0.071 ns
worst hold (sign-off)            -0.0045 ns              +0.019 ns
flow against sign-off, setup     +0.015 against -0.058   +0.071 against +0.071
flow against sign-off, hold      about +0.05 against     +0.023 against +0.019
(shift, fast)                    -0.0045
largest lane insertion (slow)    1.501 ns                1.195 ns
global route overflow            567 tracks              612 tracks
cell area                        3.2326 mm2              3.2356 mm2
static IR drop                   0.072%                  0.059%
idle to full power               5.81%                   5.46%
CI on a clean clone              31 min                  46 min
================================ ======================= =======================

Not run or open
---------------

The kit's extra DRC rules and the metal density check were not run, as
the note above says. Power is at the typical corner on the nominal
extraction. CI now takes 46 minutes against about 31 before, because the
flow extracts three routed stages in the open tool and the ECO routes
twice; the aim of about 30 minutes is missed. The write queue's bus to
the banks meets timing after the ECO's buffering (+0.55 ns or more on
banks 5 and 7, with 38 to 60 repair cells on each path) but was not
restructured, and several other paths that cross more than 1 mm through
repair buffers (``carrier_start_unit`` and ``air_time_reg`` into the
pipelines, the register file's read mux) were left as they are, since
they meet timing with the flow and sign-off in agreement.
