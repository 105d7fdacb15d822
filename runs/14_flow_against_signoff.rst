Flow timing against sign-off
============================

On the layout of ``3dd0ee0`` the flow's routed timing read +0.015 ns of
setup at the slow corner where sign-off read -0.058 ns, and it read no
hold miss in shift where sign-off found one at ``rx2_data[4]``. Before
this run the flow answered such gaps with margins (0.1 ns of hold in the
routed ECO, a fifth of each capacitance limit at global route). This
record finds the causes and makes the flow time the layout as sign-off
does.

Causes
------

The views that sign-off read (``build/views`` of ``3dd0ee0``) were timed
again in sessions of the flow's timer, each time with one input changed,
on the worst setup path (``u_window_buffer.read_bank[5]`` to bank 7's
``A_DIN[53]``, functional mode, slow corner).

============================================== ========================= ===========
Session                                        Parasitics                Setup (ns)
============================================== ========================= ===========
flow as it was, kit's Liberty                  flow's extraction         +0.01 [1]_
flow's timer, kit's Liberty                    flow's, scaled by 1.12    -0.36
open tool's timer, kit's Liberty               flow's, scaled by 1.12    -0.36
flow's timer, kit's Liberty                    sign-off's own SPEF       -0.26
open tool's timer, kit's Liberty               sign-off's own SPEF       -0.26
flow's timer, installed flow's Liberty         flow's, scaled by 1.12    -0.16
flow's timer, installed flow's Liberty         sign-off's own SPEF       -0.06
sign-off                                       its own                   -0.058
============================================== ========================= ===========

.. [1] The worst path of that session was another one (``u_farrow.m3_2``);
   the bank 7 path read better.

Three causes add up, and the two timers agree to the picosecond:

* Corners. Sign-off extracts the layout once and scales every
  capacitance by 1.12 for the slow corner and 0.88 for the fast one (the
  ``C_UNIT`` line of its SPEF files). The flow timed both corners on the
  nominal extraction.
* Liberty. Sign-off times the standard cells with the installed flow's
  copy of their Liberty (release 0.1.3), the flow with the kit's own
  (0.1.4). The SRAM views are the same in both. On this path the kit's
  release reads 0.2 ns slower.
* Extraction. The router's own extraction reads this path 0.1 ns slower
  than the open extraction that sign-off runs, with the same rules.

In shift at the fast corner the scaled extraction alone turned the flow's
+0.05 ns into -0.03 ns at ``rx2_data[4]``, against sign-off's -0.0045 ns,
so the hold gap had the same causes. The port budgets count from the same
reference pin once the parasitics agree.

Fix
---

* The routed stages (route, the functional ECO round and the final
  layout) are extracted by the open tool as sign-off extracts them, and a
  copy of each SPEF is scaled for each corner. The ECO reads both
  corners' copies before its constraints, and the final timing reads the
  one of its corner.
* The flow times the cells with the installed flow's Liberty, which
  sign-off reads. Synthesis keeps the kit's.
* Global route scales its estimated wire capacitance by the same factors
  for each corner. The LEF's area and edge capacitance read about 9%
  below the router's own estimate, which matched the extraction over a
  sample of 40 nets, so the estimate is raised by 1.10 first.
* The ECO is now two rounds, one for each mode: load, slew, setup and
  hold in the functional mode, then hold in shift on the layout that the
  first round routed, each on its own extraction. Its margins drop from
  0.1 ns of hold to 0.02 ns of setup and hold, and those at global route
  from 20% to 10% of each capacitance limit.

Runs
----

The first flow with these changes (run 22) met timing at global route
(``core_clk`` +0.073 ns) but read -1.474 ns on the routed, extracted
layout before the ECO, on register-file and deskew paths whose routed
wires came out up to twice the global route's estimate. The functional
round repaired that to -0.195 ns (14 endpoints), and the worst path was
then one that global route had met by 0.74 ns: the ECO's setup repair
had sized its ``a21oi_2`` down to ``a21oi_1`` to pay for other repairs,
and the router then laid the net again 25% longer. Run 23 repeated the
ECO with no cell sized down and a setup margin of 0.05 ns: 2,048
buffers and 128 upsized cells, and the final timing met in both modes.

Sign-off's slack check on the views of run 23 (``signoff run
--only slack,electrical``) against the flow's final timing, worst
register or macro endpoint of each check:

========================= =============== =============== ===========================================
Check                     Flow (ns)       Sign-off (ns)   Endpoint (both)
========================= =============== =============== ===========================================
setup, func, slow         +0.0391         +0.0507         bank 4 ``read_data[57]``, from the SRAM
hold, func, slow          +0.1969         +0.1968         lane 1 ``u_wr_ptr_sync.stage2[2]``
setup, func, fast         +3.1336         +3.1303         ``air_time_reg[35]``
hold, func, fast          +0.0502         +0.0503         bank 0 ``read_data[36]`` (scan input)
hold, shift, slow         +0.1840         +0.1701         ``u_apb_bridge.held_addr[2]``
hold, shift, fast         +0.0223         +0.0188         lane 0 ``port_word[10]``
========================= =============== =============== ===========================================

Setup in shift is over 3.5 ns at both corners in both tools. The two
agree within 14 ps everywhere and within 4 ps at the fast corner, where
the hold margins are smallest. On the layout of ``3dd0ee0`` they
differed by 73 ps of setup (+0.015 against -0.058 ns) and about 55 ps of
shift hold (+0.05 against -0.0045 ns, the first session of the table
above). The slack check passed with every endpoint met (setup
+0.051 ns, hold +0.019 ns) and failed only on the two rows of
``signoff/pending`` that nothing matched any more, which were then
removed.

The electrical check of that run failed on 40 SRAM pins (the sine tables'
and the history SRAM's BIST data and mask inputs, slew up to 1.43 ns
against 0.595 ns): each was driven by a buffer behind a tie cell. The
floorplan's tie pass took out one level of such buffers only, and
synthesis had left chains of up to four. It now repeats until none is
left (12, 69, 82 and 141 buffers in the four levels). Run 24 is the flow
with that fix. Its netlist placed differently, global route read
-0.728 ns (write queue to bank 5's address) with 612 tracks of overflow,
and the ECO closed it again (+0.063 ns). The flow's own load and slew
report, which reads the same Liberty and parasitics as sign-off, and
sign-off's electrical check both found two pins 16 ps over a cell's
slew limit of 2.507 ns, on nets that the functional round had routed
again after its load repair.

Run 25 repaired load and slew in the shift round too, with the same 5%
margin. That buffered nets of the write queue's bus to bank 6, whose
functional setup the shift round cannot see, and the final timing fell
to -0.354 ns; the run was dropped. Run 26 keeps 15% of each limit in
hand in the functional round and mends only true violations in the
shift round (3 slew violations, 7 buffers):

========================= =============== =============== ===============
Flow's final timing       Run 23          Run 24          Run 26
========================= =============== =============== ===============
setup, func, slow         +0.039          +0.063          +0.071
hold, func, fast          +0.050          +0.055          +0.055
hold, shift, fast         +0.022          +0.022          +0.023
load, slew, fanout        40 SRAM pins    2 slew pins     none
========================= =============== =============== ===============

Run 26 is the layout that the third whole sign-off read (record 15).
