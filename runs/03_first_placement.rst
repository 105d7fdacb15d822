First placement on the designed floorplan
=========================================

The first cut of 2,550 by 2,100 um held the scan-inserted cells at 76.7%
utilization against the 62% start. The die was widened and raised to
2,840 by 2,190 um (1.297:1), which gives 62.0% (2.83 mm2 of cells over
4.56 mm2 of core less macros and halos). The floorplan and its sizes are
in the floorplan document.

=================================== ============================= ==============
Item                                After placement               After global route
=================================== ============================= ==============
``core_clk`` WNS                    -0.552 ns                     -0.128 ns
``core_clk`` TNS                    -3.42 ns                      -0.54 ns
lane clocks, ``pclk``               met, 3.28 ns or more to spare
global-route overflow                                             3,033 tracks
=================================== ============================= ==============

The worst paths were about 30 gates deep, inside the frame parser::

    Startpoint: u_frame_parser.column_data[25]$_DFF_P_
    Endpoint: u_frame_parser.ts_value[21]$_DFFE_PP_
                                         -0.552   slack (VIOLATED)

and from the ``air_time`` register to each carrier's fetch-start compare.
Both were fixed in the RTL (record 04). The overflow lay at the east
ends of the bank channels, where the read data turns into the read
spine; partial blockages at the channel ends and the tracking SRAM moved
to the east end of the north edge reduced it in later runs.

The floorplan check was seen to fail on a bad input: with ``rx0_data[3]``
moved into lane 3's stretch of the west edge it stopped with "lanes 0 and
1 out of order" and exit status 1.
