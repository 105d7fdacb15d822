Second whole sign-off
=====================

The flow of ``3dd0ee0`` ran from an empty build folder at 8 threads, and
the whole sign-off ran on its views (``make views``, then ``signoff run
signoff/twb.toml --record``) in about 62 minutes. The run wrote
runs/signoff.csv.

Excerpt of the sign-off report:

.. code-block:: text

   PASS  lock 2/2, design 14/14, bench 21/21, size 2/2, coverage 13/13, structure 7/7,
         antenna 1/1, equiv 6/6, mutants 2/2, grid 7/7, placement 3/3, crossings 10/10,
         macros 15/15, power 8/8, gatesim 24/24, parasitics 3/3, corners 12/12, ir 2/2,
         rtl 7/7, lvs 12/12, drc 3/3, exceptions 3/3, constrained 19/19, clocks 25/25,
         sdc 28/28, routing 6/6, goals 2/2
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row twb:electrical:slew/*: remove the row
   FAIL  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.05796 ns (at least 0), u_window_buffer.read_bank[5]$_DFF_PN0_/Q
              to u_window_buffer.g_bank[7].u_sram.u_mem/A_DIN[53]; 2 of 46575 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.004488 ns (at least 0), rx2_data[4] to
              g_lane[2].u_lane_rx.port_word[4]$_DFF_PN0_/D; 1 of 46569 endpoints miss
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row twb:record:*: remove the row
   figures: bench_dfe_msps=184.32 bench_latency_cycles=15 synth_cells=1.7216e+05
            die_area_um2=6.3164e+06 cell_area_um2=3.2326e+06 power_mw=76.673
            setup_slack_ns=-0.05796 hold_slack_ns=-0.004488 ir_drop_pct=0.072
   SIGNOFF FAIL twb (not signed off): 27 passed; failed: slack, electrical, record

The slew miss of the first sign-off is gone, and every load and slew
limit is met. Electrical and record failed only on rows of
``signoff/pending`` that nothing matched any more, and those rows were
removed after the run. The two slack misses are listed in their place.
The setup miss runs from a read-bank register of the window buffer
through a long chain of repair buffers to bank 7's data inputs, where the
flow's own extraction reads +0.015 ns and sign-off, which takes the slow
corner's wire capacitance 12% higher, reads -0.058 ns. The hold miss is
at one lane 2 input in shift, 0.0045 ns short.

Project scripts on the same layout
----------------------------------

========================================= ===================================================
Script                                    Result
========================================= ===================================================
clock trees, slow (``make clock-report``) FAIL: ``rx_clk3`` insertion 1.474 to 1.501 ns
                                          against at most 1.5 ns; ``core_clk`` 2.230 ns and
                                          0.353 ns skew, other lanes at most 1.295 ns,
                                          ``pclk`` 0.633 ns
clock trees, fast                         pass: ``core_clk`` 1.042 ns and 0.207 ns skew,
                                          lanes at most 0.712 ns, ``pclk`` 0.271 ns
Gray crossings (``make crossing-report``) pass: spread at most 0.790 ns and delay at most
                                          3.665 ns (slow), 0.352 ns and 1.601 ns (fast)
equivalence (``make equivalence``)        EQUIVALENCE PASS: 3,324 points in 51 s, then
                                          72,090 points in 7 s
idle power (``power/run_power.sh`` on the POWER PASS: idle 9.82 mW, workload 168.8 mW of
views)                                    standard-cell power at the typical corner, 5.81%
========================================= ===================================================

A later attempt split the ECO into a functional session (setup with
0.15 ns in hand) and a shift session with a hold margin of 0.15 ns. The
functional repair resized 80 cells and gained nothing (``core_clk``
+0.000 ns), and the shift repair padded 3,811 endpoints with 3,385 hold
buffers, so it was dropped without a sign-off run.

CI on a clean clone of ``ebf4e64`` (``.ci/run`` with an empty HOME)
passed in 31 minutes. Its final DEF is byte for byte the one that this
sign-off read.
