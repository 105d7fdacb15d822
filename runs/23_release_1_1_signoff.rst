Release 1.1 sign-off
====================

Run 46 is ``make views`` and the sign-off command on the views of run 45
(``de45c61``), with the project's own scripts run beside it on the same
layout: ``make power``, ``make equivalence``, ``make scan-shift``,
``make reset-states``, ``make clock-report`` and ``make crossing-report``,
then ``make handoff`` and ``make handoff-readback``.

==================================== =================== ===================
Figure                               Release 1.0 (run 27) Release 1.1 (run 46)
==================================== =================== ===================
sign-off verdict                     SIGNOFF PASS        SIGNOFF PASS
sign-off ``power_mw``                76.5 mW             35.2 mW
sign-off ``cell_area_um2``           3,235,600 um2       2,972,900 um2
workload standard cells, ``make      168.8 mW            104.1 mW
power`` (typical)
idle standard cells                  9.21 mW             9.52 mW
idle to full                         5.46%               9.14%
``core_clk`` tree, slow              0.413 ns skew,      0.415 ns skew,
                                     2.222 ns max        2.597 ns max
Gray bus delay, slow                 3.439 ns            3.831 ns
Gray bus spread, slow                0.712 ns            0.455 ns
hand-off read-back, largest          0.019 ns (func),    0.018 ns (func),
difference                           0.034 ns (shift)    0.053 ns (shift)
==================================== =================== ===================

``make power`` on release 1.0's netlist with the new ceiling of 152 mW
failed as it must (``POWER FAIL: the sustained power is above 0.152 W``,
168.8 mW), and passed on release 1.1's. The equivalence proof, the scan
flush through all 13 chains and the four-state reset run passed, and so
did the clock and crossing reports at both corners.

The mutant check caught 26 of 30 and 19 of 20 in control logic with the
block-level bench of record 20, and sign-off notes 95% in control logic
by the design's own bench alone. Its survivors are numbers 1, 15, 29 and
30 (records 11, 13 and 20) and number 110 in control logic.

The shift models' read-back difference grew from 0.034 to 0.053 ns at
the slow corner. It stays within the views' purpose but was not
analysed further.

Lines of the sign-off log:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  power        8 of 8 items passed, 2710 s
   PASS  gatesim      24 of 24 items passed, 2733 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  ir           2 of 2 items passed, 3026 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS twb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that changed in ``runs/signoff.csv``: setup slack 0.148964 ns
(0.071284), hold slack 0.021748 ns (0.018789), ``power_mw`` 35.1719
(76.5074), ``cell_area_um2`` 2.97288e+06 (3.2356e+06), ``synth_cells``
153,220 (172,164), wire 12.02 m (12.05 m).

Not run: the kit's extra DRC rules and metal density, and the measurement
of record 19 on this layout.
