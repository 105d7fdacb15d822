Pin access of the hand-off abstract
===================================

A test top was routed to every signal pin of the hand-off abstract of
the release layout (run 28), which is the abstract that ``make handoff`` built at
``532660d`` from the final DEF of ``6814b0c``. ``handoff/pin_access.tcl``
reads the abstract and ``handoff/top.v``, places the block with a margin
round it, puts each top pin on the edge of its block pin, routes the 332
signal nets on Metal2 to Metal5, checks the routed top, and follows each
net's metal from the top pin to the block pin. The whole script took
0.5 s on four threads and 124 MB, so every pin was routed and no pin
group had to be picked out.

Test top
--------

============================== ============================================
Item                           Value
============================== ============================================
top                            3,063.6 by 2,408.6 um
block                          origin at (100.8, 100.8) um, 30 times the
                               least common multiple of the Metal2 and
                               Metal3 pitches, so its pins stay on tracks
top pins                       80 west and 74 east on Metal3, 149 north
                               and 29 south on Metal2, each opposite its
                               block pin
rows                           cut 10 um round the block
routing layers                 Metal2 to Metal5
============================== ============================================

Results
-------

============================== ============================================
Check                          Result
============================== ============================================
nets routed                    332 of 332, none open
block pins reached             332 of 332
global route overflow          none
router's violations            0
check of the routed top        0
antenna violations             0 after the route
wire                           33,468 um (Metal2 17,934, Metal3 13,335,
                               Metal4 327, Metal5 1,869), 174 vias
============================== ============================================

.. code-block:: text

   pin_access: router report, 0 violations
   pin_access: check report, 0 violations
   pin_access: 332 nets on 332 block signal pins, 332 routed, 0 open
   pin_access: 332 of 332 block pins reached
   pin_access: 0 nets over the antenna ratios
   pin_access: PASS, 332 block pins reached

Since the abstract closes Metal1 to Metal5 over the whole block, every
pin is entered on its own layer from outside the outline. A via onto a
pin would put its other metal inside the obstruction.

Antennas
--------

On the global routes the router counted 32 nets over the kit's
cumulative area ratio of 200, with lane inputs, ``air_time`` and
``apb_wdata`` bits among them. 197 of the block's 211 inputs have no
diode inside the block, 136 of those drive a gate of 0.109 um2, and the
abstract gives some lane inputs a cumulative ratio of about 195 from
the block's own metal alone. A few micrometres of the top's wire then
break the ratio, and 100 um of Metal2 or Metal3 adds about 180 by
itself. The router cured every net with 22 layer jumpers and 10 diodes.

The first run put three of those diodes against the block's west edge,
where their Metal1 touched the block's Metal1 obstruction. The router's
report left these out, because its count skips violations between cells
and blockages. The check of the routed top listed them:

.. code-block:: text

   violation type: Short
   	srcs: inst:u_twb
   	bbox = (100.8000, 366.4400) - (100.8000, 366.8800) on Layer Metal1

The script now cuts the top's rows 10 um round the block, and checks the
routed top as well as reading the router's report.

========================== ============ =================
Run                        Router       Check of the top
========================== ============ =================
rows up to the block       0            6 shorts
rows cut 10 um round it    0            0
========================== ============ =================

Other placements and routers
----------------------------

In a second run each edge's top pins were held to the middle fifth of
that edge, so most wires turn and change layer in the margin before
they reach the block. It gave 100,422 um of wire and 1,347 vias, 332 of
332 pins reached and no violation in either report. 97 nets broke the
antenna ratio on the global routes and were cured with 88 jumpers and
23 diodes.

The same script, unchanged, also passed in the open tools' router in
2.6 s. Every net was one straight wire on its pin's layer (33,330 um, no
via). Its antenna check found no violation on those uncured wires and
added no diode, which suggests that it leaves out the ratios that the
abstract gives for the block's own metal.

Check seen to fail
------------------

A copy of the abstract with the Metal3 shape of ``rx0_data[3]`` moved
50 um in from the west edge, inside the block's Metal3 obstruction, was
made outside the checkout for this run. The global route left 7 gcells
of overflow on that net, and the router stopped after 31 rounds with one
short left, the wire from the top pin through the obstruction to the
moved shape. The run took 29 s and exited 1:

.. code-block:: text

   pin_access: global route report, 7 violations
   pin_access:   Horizontal congestion        7
   FAIL the global route report holds 7 violations
   pin_access: router report, 1 violations
   pin_access:   Short on Metal3              1
   FAIL the router report holds 1 violations
   pin_access: check report, 1 violations
   pin_access:   Short on Metal3              1
   FAIL the check report holds 1 violations
   FAIL block pin rx0_data[3] is reached only through Horizontal congestion, Short
   pin_access: 332 nets on 332 block signal pins, 332 routed, 0 open
   pin_access: 331 of 332 block pins reached
   pin_access: 1 not reached: rx0_data[3]
   pin_access: 32 nets over the antenna ratios
   FAIL 32 nets break the antenna rules
   pin_access: FAIL, 5 findings

The router's report:

.. code-block:: text

   violation type: Short
   	srcs: net:rx0_data[3] inst:u_twb
   	bbox = (100.8000, 1891.1600) - (151.5200, 1891.3600) on Layer Metal3

The route did not close, so the antenna cure did not run and the 32 nets
stayed over the ratio. In another copy of the script, one net's wire was
taken out after the route and another's was cut 50 um short of its
block pin. That run failed with ``net air_time[0] is not routed``,
``block pin dfe_iq[0] is not reached from top pin dfe_iq[0]`` and
``net dfe_iq[0] is open at u_twb/dfe_iq[0]``.

Not run or unchecked
--------------------

* The top has no supply, so the chip's grid on the ``VDD`` and ``VSS``
  straps (TopMetal1, reached from TopMetal2) was not tried. The diodes
  that the router added have no supply in the test top either.
* Only the router's rules were checked, against the abstract. The kit's
  DRC deck was not run on a merge of the top with the block's GDS, so
  the block's own metal at its outline is seen only through the
  obstruction.
* The routed top was not timed, and its wires were not extracted.
* The antenna figures are the router's. The two routers' antenna checks
  disagree on these pins, and which of them reads the abstract's ratios
  as the kit's deck would was not settled.
