Hand-off views and their read-back
==================================

``make handoff`` built the views for the chip from the routed layout of
``3dd0ee0``, the layout of run 15 that the second whole sign-off read.
The flow stages were not run again (``make -o`` on ``final.def`` and
``final.gds``). That flow writes only the nominal ``final.spef``, so
``final_slow.spef`` and ``final_fast.spef`` were made from it for this
run by setting its ``C_UNIT`` to 1.12 and 0.88 pF, as sign-off's maximum
and minimum RC corners take it. The four timing sessions (two modes, two
corners) took one to two minutes each on three cores, and the crossing
report about eight minutes a corner. ``make handoff-readback`` then read
every view back in the open tools. It ran twice, before and after the
comments on the registers behind each port group were added to the
constraints, and gave the same figures both times.

Views
-----

=================================== ==================================================
View                                Result
=================================== ==================================================
GDS                                 copy of ``final.gds``, 486 cells
abstract                            334 pins, obstructions on Metal1 to Metal5,
                                    check passed
timing models, slow and fast        functional mode, each from its own session
netlist, SPEF of each corner        copies
constraints, functional and shift   generated, both read in the test top
crossing report, slow and fast      PASS at both corners
=================================== ==================================================

The abstract check on the written file:

.. code-block:: text

   check_abstract: die 2862.000 by 2207.000 um, 334 pins
   check_abstract: macro twb, 334 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
   check_abstract: 332 signal pins on their edges
   check_abstract: VDD has 39 shapes on TopMetal1
   check_abstract: VSS has 38 shapes on TopMetal1
   check_abstract: PASS build/twb/handoff/twb.lef

The abstract as first written also closed TopMetal1 over the whole block,
on top of the supply straps, which would keep the chip's TopVia2 off the
``VDD`` and ``VSS`` pins. The check failed on it, and the hand-off script
now takes that obstruction out. TopMetal1 carries no signal wiring in the
layout.

One number for both corners
---------------------------

The block's port budgets count from the mean clock arrival at its
registers, which at the slow corner is more than twice that at the fast
one (``core_clk`` 2.116 and 0.902 ns). The first constraints for the chip
took the slow corner's arrival for every ``-max`` number and the fast
corner's for every ``-min`` number. Timed in the test top at the slow
corner, the time bus then missed hold:

.. code-block:: text

   Startpoint: air_time[52] (input port clocked by core_clk)
      0.90    0.90 v input external delay
      1.34    1.41   library hold time
             -0.49   slack (VIOLATED)

The slow model asks the time bus to hold until about 1.4 ns after the
clock at the pin, and the fast corner's 0.902 ns promised less. Each
number now takes the tighter of the two corners: the smaller for ``-max``
and the larger for ``-min``. The time bus must then arrive within
4.902 ns and hold until 2.116 ns.

The numbers take the mean over all of a clock's registers, from which
the block's own budgets count. The comment above each group also gives
the mean over the registers behind the group's own ports. The two lie
within 56 ps of each other, the widest at the ``core_clk`` scan input
``scan_in[9]`` (2.074 and 0.846 ns against 2.116 and 0.902 ns).

========================= ================================== ==================
Test top                  slow arrival for -max, fast for    tighter corner
                          -min                               (now)
========================= ================================== ==================
worst hold slack, slow    -0.49 ns                           +0.73 ns
worst hold slack, fast    not run                            +0.21 ns
setup misses, both        none at slow, fast not run         none
========================= ================================== ==================

Read-back
---------

KLayout read the GDS in 13 s and found one top cell, ``twb``, with the
DEF's die (0, 0) to (2,862, 2,207) um as its outline, shapes on every
metal that the DEF wires, and nothing on TopMetal2 or TopVia2.

The test top (``handoff/top.v``) is 3,062 by 2,407 um with the block's
abstract placed 100 um inside it and the top's pins placed next to the
block's. It was timed with the model of each corner against
``handoff/top.sdc``, which takes ``twb_func.sdc`` unchanged. There was no
setup or hold miss at either corner. The reset inputs and ``scan_clk``
stayed untimed, since the block's constraints give them no input delay
(the reset inputs are bounded by a ``set_max_delay`` from the pin), and
``apb_enable``, which the APB bridge does not read, has no arc.

The block's own timing came from the hand-off netlist and the SPEF of
each corner with ``constraints/twb_func.sdc``, about nine minutes and
2.6 GB a corner. The SPEF left 22,797 drivers unannotated, all of them
pins that drive nothing: 22,788 unused ``Q_N`` outputs of flops and 9
unused SRAM data outputs. For each group of ports the session gives,
against the clock at the pin, the latest input arrival that meets setup
and the earliest that meets hold, and an output's latest and earliest
change. The test top gives the same from the model. Excerpt of
``windows.rpt``:

.. code-block:: text

   group    dir clock    corn window      block    model    diff  ports
   lane0    in  rx_clk0  slow latest      7.012    7.010  -0.002   18/18
   lane1    in  rx_clk1  slow earliest    0.012    0.008  -0.004   18/18
   air_time in  core_clk slow earliest    1.396    1.390  -0.006   64/64
   dfe      out core_clk slow latest      3.585    3.599  +0.014   74/74
   dfe      out core_clk fast latest      1.507    1.513  +0.006   74/74
   apb_in   in  pclk     slow earliest   -0.198   -0.211  -0.014   46/46
   apb_out  out pclk     slow earliest    1.558    1.576  +0.018   34/34

=========== ============ ================== ==================
Ports       Clock        Largest difference Largest difference
                         slow (ns)          fast (ns)
=========== ============ ================== ==================
lanes 0-3   ``rx_clkN``  0.004              0.001
time bus    ``core_clk`` 0.006              0.003
DFE         ``core_clk`` 0.015              0.008
APB inputs  ``pclk``     0.014              0.004
APB outputs ``pclk``     0.018              0.007
=========== ============ ================== ==================

The model's windows differ from the block's by 18 ps at most. Outputs
read up to 18 ps later in the top and the earliest input arrivals up to
14 ps earlier, because the top puts its own driving cell and about
100 um of estimated wire ahead of each of the block's pins, clock and
data alike (0.02 ns at the slow corner, against 0.01 ns for the driving
cell alone at the block's own pin), and a wire after each output pin.
The fast model's outputs change 0.9 to 2.1 ns earlier than the slow
model's, so it did not take the slow corner's clock-to-output.

Checks seen to fail
-------------------

* The abstract check failed on the first abstract (TopMetal1 obstruction)
  and on a copy with ``dfe_valid[0]`` moved 61 um in from the east edge,
  the Metal3 obstruction removed and a TopMetal2 obstruction added, with
  three problems.
* The GDS read-back failed on a copy of the DEF with another design name
  (no such top cell) and on one with a die 93 um taller (outline differs).
* The constraint generator failed on a copy of the functional constraints
  that computes a budget with ``mean_clock_arrival``, and on an insertion
  file without ``core_clk``.

Not run or unchecked
--------------------

* ``make handoff`` from a clean checkout, which would run synthesis and
  the flow again. The views came from the build folder of ``3dd0ee0``.
* The per-corner SPEF views here are header rewrites of the nominal
  extraction, made by hand. The flow of a later commit writes them.
* The shift constraints were read once by hand in the test top, without
  error, but not timed, since the timing model holds only the functional
  mode.
* The crossing report times both corners on the nominal extraction, as
  ``make crossing-report`` does.
* The writer of the timing model leaves out the block's exceptions that
  end at a clock (the crossing bounds), which can only make the model
  tighter. No port window differed for it.
* The top was not routed, so neither router DRC against the abstract nor
  the chip's grid on the TopMetal1 pins was tried.

Release layout
--------------

``make handoff`` and ``make handoff-readback`` ran again on a clean
clone of ``6814b0c`` after ``.ci/run`` had built its flow (the layout of
run 26, which the third whole sign-off read, record 15), with the
read-back scripts of ``c8843e7``. Every view was built and the abstract
check passed. The GDS check passed. A first read-back timed the block
with the kit's own Liberty while the timing models had been made with
the Liberty that the flow and sign-off read (record 14), and the port
windows differed by up to 0.168 ns (APB inputs, slow). With the same
Liberty on both sides the largest difference is 0.019 ns:

========================== ======== ========
Ports                      Slow     Fast
========================== ======== ========
lanes against ``rx_clkN``  0.004    0.003
``air_time``               0.006    0.001
DFE against ``core_clk``   0.019    0.008
APB inputs against pclk    0.001    0.001
APB outputs against pclk   0.018    0.007
========================== ======== ========
