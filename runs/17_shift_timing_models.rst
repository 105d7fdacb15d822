Timing models of scan shift
===========================

The hand-off now carries a timing model of mode ``shift`` at each
corner, ``twb_shift_slow.lib`` and ``twb_shift_fast.lib``, beside the
functional models ``twb_slow.lib`` and ``twb_fast.lib``. Until now the
chip had to time scan shift on the block's netlist and parasitics. The
models were written (run 29) from the release layout, the views of the build of
``532660d``, whose final DEF is that of ``6814b0c`` (run 26, which the
third whole sign-off read, record 15).

The hand-off's timing sessions (``flow/handoff.tcl``) ran by hand on a
copy of that build folder, one mode and one corner a session, on four
threads with two sessions side by side. ``make handoff`` was not run on
that folder, because its content stamps would have started the flow
from synthesis.

Views written
-------------

============ =========================== =========
Session      Writes                      Wall time
============ =========================== =========
shift, slow  ``twb_shift_slow.lib``      24 s
shift, fast  ``twb_shift_fast.lib``      23 s
func, slow   ``twb_slow.lib``, abstract  105 s
func, fast   ``twb_fast.lib``            100 s
============ =========================== =========

The functional sessions ran again with the changed script. Their models,
the abstract and the insertion files of both modes came out the same,
byte for byte, as those of the release build, and the constraints for
the chip made from them again matched ``twb_func.sdc`` and
``twb_shift.sdc``.

Every arc of the shift models is on ``scan_clk``. The scan clock's path
through the delay cells, each domain's ``clock_mux`` and the domain's
tree is folded into each arc, as in the functional models.

============================================ =========================================
Pins                                         Arcs in both shift models
============================================ =========================================
``scan_in``, lane, time bus and APB inputs   setup and hold against ``scan_clk``
``scan_out``, DFE and APB outputs            from ``scan_clk``
the six reset inputs                         setup against ``scan_clk``
``scan_clk``                                 clock tree path, period and pulse width
``rx_clk0`` to ``rx_clk3``, ``core_clk``,    none
``pclk``, ``test_mode``, ``scan_en``,
``apb_enable``
============================================ =========================================

``write_timing_model`` keeps none of the case analysis. The models were
written with ``test_mode`` and ``scan_en`` held high, yet neither pin has
an arc or a condition, so a model in a chip session cannot tell whether
the chip holds them. The clock muxes do not appear either. The
functional clock pins carry no arc in shift and are not marked as clocks,
and in the same way ``scan_clk`` has no arc in the functional models.
``apb_enable`` has no arc in either mode, since the APB bridge does not
read it. The Hand-off views guide, Timing models, states these limits
for the chip.

Read-back
---------

The read-back scripts now take the mode from ``MODE``. The block session
reads ``twb_shift.sdc`` of the constraints folder, and the test top
reads the shift model of the corner with ``twb_shift.sdc`` of the
hand-off as it stands. In shift the port groups are timed against
``scan_clk``, and ``scan_in`` and ``scan_out`` are two more groups. The
top met setup at both corners. Its worst hold slack was 0.27 ns at the
slow corner (``air_time[11]``) and 0.08 ns at the fast one
(``dfe_valid[1]``). The top's ``check_setup`` listed the six reset
inputs and the six functional clock pins without an input delay, and the
block's reset pins as unconstrained endpoints. The functional top lists
the reset inputs and ``scan_clk`` in the same way.

Port windows in shift, against ``scan_clk`` at the pin, in ns:

======== ======== ======== ======== ====== ======== ======== ======
Group    Window   Block,   Model,   Diff.  Block,   Model,   Diff.
                  slow     slow            fast     fast
======== ======== ======== ======== ====== ======== ======== ======
lane 0   latest   41.606   41.614   +0.008 40.049   40.055   +0.006
lane 0   earliest 3.689    3.699    +0.010 1.639    1.646    +0.008
lane 1   latest   41.541   41.548   +0.007 40.022   40.028   +0.006
lane 1   earliest 3.674    3.682    +0.008 1.622    1.630    +0.008
lane 2   latest   41.638   41.645   +0.007 40.066   40.072   +0.006
lane 2   earliest 3.676    3.684    +0.008 1.625    1.632    +0.007
lane 3   latest   41.650   41.656   +0.006 40.051   40.056   +0.005
lane 3   earliest 3.657    3.669    +0.012 1.601    1.610    +0.009
air_time latest   41.653   41.673   +0.020 39.898   39.909   +0.011
air_time earliest 3.926    3.941    +0.015 1.569    1.580    +0.011
DFE      latest   5.705    5.739    +0.033 2.264    2.281    +0.017
DFE      earliest 4.545    4.578    +0.034 1.821    1.838    +0.017
APB in   latest   39.246   39.255   +0.009 38.989   38.997   +0.008
APB in   earliest 3.908    3.918    +0.010 1.587    1.596    +0.009
APB out  latest   5.602    5.625    +0.023 2.239    2.254    +0.015
APB out  earliest 4.727    4.751    +0.024 1.890    1.904    +0.014
scan_in  latest   40.042   40.047   +0.004 39.318   39.326   +0.008
scan_in  earliest 3.750    3.763    +0.014 1.632    1.642    +0.010
scan_out latest   8.118    8.140    +0.021 3.027    3.040    +0.014
scan_out earliest 5.310    5.333    +0.024 2.085    2.102    +0.017
======== ======== ======== ======== ====== ======== ======== ======

Every port of every group was timed on both sides, apart from
``apb_enable`` (46 of the 47 APB inputs). The differences are taken
from the unrounded windows. The largest is 0.034 ns at the slow corner,
on the DFE outputs' earliest change, and 0.017 ns at the fast corner.
The functional figures equal those of the release layout's read-back in
record 12:

============ ===================== ==========
Mode, corner Record 12             This run
============ ===================== ==========
func, slow   0.019                 0.019
func, fast   0.008                 0.008
shift, slow  no model              0.034
shift, fast  no model              0.017
============ ===================== ==========

Larger differences in shift
---------------------------

In shift every difference is positive. The model's outputs change later
than the block's, and its input windows lie later. For ``dfe_valid[0]``
at the slow corner, the block's own paths and the top's read:

.. code-block:: text

   block  0.09    0.09 ^ scan_clk (in)
   block  0.00    4.82 v dfe_valid[0] (out)
   top    0.10    0.10 ^ scan_clk (in)
   top    4.75    4.85 v u_twb/dfe_valid[0] (twb)

``scan_clk`` has a long net inside the block, from its pin on the south
edge to an ``sg13g2_buf_8`` and an ``sg13g2_dlygate4sd3_1``, with
0.063 pF of wire at the slow corner (``core_clk`` has 0.003 pF). The
models give the pin 0.073 pF at the slow corner and 0.060 pF at the fast
one. In the top the read-back's ``sg13g2_buf_4`` drives that as one load,
and the edge at the block's pin took 0.149 ns against 0.049 ns at
``core_clk``. That is the likely cause of the larger differences, but no
run separated it. Because the outputs' earliest change is late in the
model, Hand-off views, Timing models, asks the chip to keep 0.034 ns of
hold margin at the flops that capture the block's outputs in shift.

Run times
---------

============= ========== ======= ===================
Session       Wall time  Memory  Threads
============= ========== ======= ===================
block, func   461, 480 s 2.2 GB  4, two side by side
block, shift  221, 222 s 2.3 GB  4, two side by side
top, any      1 s        0.1 GB  4
============= ========== ======= ===================

Not run or unchecked
--------------------

* ``make handoff`` and ``make handoff-readback`` as targets. Every
  session ran by its own command line, and the Makefile's rules were
  only expanded by ``make -n``. The GDS read-back was not run again,
  since the GDS did not change.
* No chip has read the shift models. A wrong value on ``test_mode`` or
  ``scan_en`` cannot be seen with them.
* The cause of the larger shift differences was not confirmed by a run
  of its own.
* Capture (``test_mode`` high, ``scan_en`` low) has no constraints and
  so no model.
* Sign-off does not judge a block's Liberty against its layout, so this
  read-back is the only check of the models.
* The read-back's test top was not routed, as in record 12.
