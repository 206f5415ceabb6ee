Lane interface timing
=====================

The PHY delivers each observation lane to ``batis_duc`` on the south edge as
a recovered clock ``laneK_clk``, a reset ``laneK_rst_n`` and a 40-bit word
``laneK_data[39:0]`` (K is 0 to 3). Each lane is captured by its own clock
in a domain of its own, asynchronous to the core and to the other lanes. This
guide gives the pin order of the lanes and the timing that the PHY must meet
at those pins.

The figures come from ``make views`` on the release build (run record
Release 1.0), timed on its extracted wires with the functional constraints.

Capture
-------

Every lane word is captured on the rising edge of its own ``laneK_clk`` as it
arrives at the pin. The PHY launches a word on one rising edge and the block
captures it on the next, 8.138 ns later. The specification allows the word to
reach the data pins from 0.4 ns at the earliest to 2.85 ns at the latest after
the launching edge at the clock pin. These limits are set as the minimum and
maximum input delay of ``laneK_data`` against ``laneK_clk``, with no clock
latency added on the launch side.

``laneK_rst_n`` is active low. It is asserted asynchronously, must be held for
at least four cycles of ``laneK_clk`` and is released through the lane's own
reset synchronizer. Its release is timed against ``laneK_clk`` with a
budget of 4,069 ps, like the other ports of the lane domain.

Requirement at the pins
-----------------------

The table gives, for each lane and corner, the worst setup and hold slack over
the 40 data pins with the specification's input delays, and the setup and
hold that the pins therefore need. Setup at the pin is the period less the
latest arrival that still passes, so data must be stable that long before the
capturing edge at ``laneK_clk``. Hold at the pin is the earliest change after
the edge that still passes. A negative hold means that the data may change
before the edge. The window is their sum.

The figures include the setup uncertainty (244.2 ps), the hold uncertainty
(8 ps) and the 5% derates of the constraints. They count the port driver of
the constraints (``BUFx4_ASAP7_75t_R``, 1 to 7 ps) as part of the arrival.

.. list-table:: Lane data at the pins (ps)
   :header-rows: 1

   * - Corner
     - Lane
     - Setup slack
     - Hold slack
     - Setup at pin
     - Hold at pin
     - Window
   * - SS
     - 0
     - 4,935.0
     - 374.7
     - 353.0
     - 25.3
     - 378.2
   * - SS
     - 1
     - 4,931.8
     - 377.3
     - 356.2
     - 22.7
     - 378.9
   * - SS
     - 2
     - 4,934.7
     - 391.1
     - 353.3
     - 8.9
     - 362.3
   * - SS
     - 3
     - 4,938.9
     - 377.9
     - 349.1
     - 22.1
     - 371.2
   * - FF
     - 0
     - 5,012.5
     - 366.5
     - 275.5
     - 33.5
     - 309.0
   * - FF
     - 1
     - 5,011.1
     - 364.5
     - 276.9
     - 35.5
     - 312.4
   * - FF
     - 2
     - 5,011.3
     - 373.8
     - 276.7
     - 26.2
     - 303.0
   * - FF
     - 3
     - 5,013.6
     - 366.8
     - 274.4
     - 33.2
     - 307.6

Over both corners and all lanes, data must be stable from 356.2 ps before to
35.5 ps after the rising edge of ``laneK_clk`` at the pin, a window of
391.7 ps. The specification's limits keep the data stable for 5.688 ns around
that edge (from 2.85 ns after the launching edge to 0.4 ns after the capturing
one), so about 4.9 ns of setup and 0.36 ns of hold remain in every lane.

Most of the setup at the pin is the setup uncertainty. Hold repair also put
two or three delay cells (``HB1xp67`` to ``HB4xp67``) on every lane data
input, between the port buffer and the capture register, because in scan
shift these pins count from the mean ``test_clk`` arrival with a minimum delay
of 0, and the lane registers see ``test_clk`` later than that mean. The
functional minimum of 0.4 ns alone would need none. The cell counts were read
from the routed netlist of the release build, and their delay was not
measured.

Liberty arcs
------------

The functional timing views (``batis_duc_func_ss.lib``, ``_tt`` and ``_ff``,
see the integration notes, section Views) model each lane pin as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Arcs
   * - ``laneK_data[39:0]``
     - ``setup_rising`` and ``hold_rising`` to ``laneK_clk``, rise and fall
   * - ``laneK_rst_n``
     - ``setup_rising`` and ``hold_rising`` to ``laneK_clk``, release (rise) only
   * - ``laneK_clk``
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` (insertion),
       ``min_pulse_width`` and ``minimum_period``

The views were written without a port driver and without clock uncertainty,
so that the parent adds its own. The arcs are therefore smaller than the
requirement at the pins by the uncertainty. The table gives the worst pin of
each lane, the larger of rise and fall for data, at 20 ps of slew on both the
clock and the data pin.

.. list-table:: Lane arcs of the timing views (ps)
   :header-rows: 1

   * - Corner
     - Lane
     - Data setup
     - Data hold
     - Reset setup
     - Reset hold
   * - SS
     - 0
     - 112.0
     - 10.6
     - 19.2
     - 58.1
   * - SS
     - 1
     - 113.0
     - 8.8
     - 22.0
     - 53.4
   * - SS
     - 2
     - 112.3
     - -4.8
     - 17.4
     - 59.0
   * - SS
     - 3
     - 106.9
     - 7.8
     - 8.7
     - 65.6
   * - TT
     - 0
     - 60.2
     - 16.6
     - 3.1
     - 50.3
   * - TT
     - 1
     - 59.9
     - 16.3
     - 4.6
     - 47.1
   * - TT
     - 2
     - 59.8
     - 5.8
     - 4.0
     - 51.8
   * - TT
     - 3
     - 57.9
     - 15.6
     - -1.9
     - 57.3
   * - FF
     - 0
     - 34.9
     - 21.6
     - -6.8
     - 46.7
   * - FF
     - 1
     - 35.4
     - 23.7
     - -5.9
     - 44.5
   * - FF
     - 2
     - 36.1
     - 14.2
     - -4.5
     - 45.2
   * - FF
     - 3
     - 33.2
     - 21.0
     - -8.9
     - 49.7

.. list-table:: Lane clock pins in the timing views (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion, earliest
     - Insertion, latest
     - Least period
   * - SS
     - ``lane0_clk``
     - 140.3
     - 153.3
     - 2,418.1
   * - SS
     - ``lane1_clk``
     - 128.4
     - 141.8
     - 2,414.7
   * - SS
     - ``lane2_clk``
     - 123.1
     - 135.2
     - 2,418.9
   * - SS
     - ``lane3_clk``
     - 136.9
     - 151.3
     - 2,317.5
   * - FF
     - ``lane0_clk``
     - 84.2
     - 92.3
     - 1,286.9
   * - FF
     - ``lane1_clk``
     - 77.8
     - 86.0
     - 1,294.3
   * - FF
     - ``lane2_clk``
     - 74.8
     - 82.4
     - 1,301.2
   * - FF
     - ``lane3_clk``
     - 82.1
     - 91.0
     - 1,251.9

Pin order
---------

Every lane pin is on M5 on the south edge (y = 0), 0.024 um wide and
0.084 um deep, on a pitch of 0.096 um or a multiple of it. Lane K lies within
its own 11.5 um from x = 45 um, west to east in lane order. The placer
ordered the pins within each lane to shorten the wires to the lane's capture
registers, so bit order is not kept. The DAC stream lies to the west
(x = 26.8 to 30.0 um) and ``sysref`` to the east (x = 93.04 um). The table
gives each lane's pins from west to east, with the x position of each pin's
centre, as ``make views`` lists them from the final DEF of the release build
(``lane_pins.rst`` in the views folder).

=====  ====================  =======  ====================  =======  ====================  =======  ====================  =======
Order  Lane 0 pin            x (um)   Lane 1 pin            x (um)   Lane 2 pin            x (um)   Lane 3 pin            x (um)
=====  ====================  =======  ====================  =======  ====================  =======  ====================  =======
1      ``lane0_data[14]``    48.204   ``lane1_rst_n``       62.988   ``lane2_data[10]``    68.076   ``lane3_clk``         79.500
2      ``lane0_data[13]``    48.300   ``lane1_data[9]``     63.084   ``lane2_data[11]``    68.172   ``lane3_data[0]``     79.596
3      ``lane0_data[15]``    48.396   ``lane1_data[8]``     63.180   ``lane2_data[12]``    68.268   ``lane3_data[10]``    79.692
4      ``lane0_data[11]``    48.492   ``lane1_data[7]``     63.276   ``lane2_data[13]``    68.364   ``lane3_data[11]``    79.788
5      ``lane0_data[10]``    48.588   ``lane1_data[6]``     63.372   ``lane2_data[14]``    68.460   ``lane3_data[12]``    79.884
6      ``lane0_data[12]``    48.684   ``lane1_data[5]``     63.468   ``lane2_data[15]``    68.556   ``lane3_data[13]``    79.980
7      ``lane0_data[23]``    49.068   ``lane1_data[4]``     63.564   ``lane2_data[16]``    68.652   ``lane3_data[14]``    80.076
8      ``lane0_data[24]``    49.164   ``lane1_data[3]``     63.660   ``lane2_data[17]``    68.748   ``lane3_data[15]``    80.172
9      ``lane0_data[25]``    49.356   ``lane1_data[39]``    63.756   ``lane2_data[18]``    68.844   ``lane3_data[16]``    80.268
10     ``lane0_data[20]``    49.548   ``lane1_data[38]``    63.852   ``lane2_data[19]``    68.940   ``lane3_data[17]``    80.364
11     ``lane0_data[22]``    49.740   ``lane1_data[37]``    63.948   ``lane2_data[0]``     69.036   ``lane3_data[18]``    80.460
12     ``lane0_data[21]``    49.836   ``lane1_data[36]``    64.044   ``lane2_data[20]``    69.132   ``lane3_data[19]``    80.556
13     ``lane0_data[29]``    51.948   ``lane1_data[35]``    64.140   ``lane2_data[21]``    69.228   ``lane3_data[1]``     80.652
14     ``lane0_data[18]``    52.044   ``lane1_data[34]``    64.236   ``lane2_data[1]``     69.324   ``lane3_data[20]``    80.748
15     ``lane0_data[17]``    52.140   ``lane1_data[33]``    64.332   ``lane2_data[22]``    69.420   ``lane3_data[21]``    80.844
16     ``lane0_data[28]``    52.236   ``lane1_data[32]``    64.428   ``lane2_data[23]``    69.516   ``lane3_data[22]``    80.940
17     ``lane0_data[27]``    52.428   ``lane1_data[31]``    64.524   ``lane2_data[24]``    69.612   ``lane3_data[23]``    81.036
18     ``lane0_data[19]``    52.524   ``lane1_data[30]``    64.620   ``lane2_data[25]``    69.708   ``lane3_data[24]``    81.132
19     ``lane0_data[26]``    52.620   ``lane1_data[2]``     64.716   ``lane2_data[26]``    69.804   ``lane3_data[25]``    81.228
20     ``lane0_data[16]``    52.716   ``lane1_data[29]``    64.812   ``lane2_data[27]``    69.900   ``lane3_data[26]``    81.324
21     ``lane0_rst_n``       53.388   ``lane1_data[28]``    64.908   ``lane2_data[28]``    69.996   ``lane3_data[27]``    81.420
22     ``lane0_data[9]``     53.484   ``lane1_data[27]``    65.004   ``lane2_data[29]``    70.092   ``lane3_data[28]``    81.516
23     ``lane0_data[8]``     53.580   ``lane1_data[26]``    65.100   ``lane2_data[2]``     70.188   ``lane3_data[29]``    81.612
24     ``lane0_data[7]``     53.676   ``lane1_data[25]``    65.196   ``lane2_data[3]``     70.284   ``lane3_data[2]``     81.708
25     ``lane0_data[6]``     53.772   ``lane1_data[24]``    65.292   ``lane2_data[4]``     70.380   ``lane3_data[30]``    81.804
26     ``lane0_data[5]``     53.868   ``lane1_data[23]``    65.388   ``lane2_data[5]``     70.476   ``lane3_data[31]``    81.900
27     ``lane0_data[4]``     53.964   ``lane1_data[22]``    65.484   ``lane2_data[6]``     70.572   ``lane3_data[32]``    81.996
28     ``lane0_data[3]``     54.060   ``lane1_data[21]``    65.580   ``lane2_data[7]``     70.668   ``lane3_data[33]``    82.092
29     ``lane0_data[32]``    54.156   ``lane1_data[20]``    65.676   ``lane2_data[8]``     70.764   ``lane3_data[34]``    82.188
30     ``lane0_data[31]``    54.252   ``lane1_data[1]``     65.772   ``lane2_data[9]``     70.860   ``lane3_data[35]``    82.284
31     ``lane0_data[30]``    54.348   ``lane1_data[19]``    65.868   ``lane2_data[32]``    71.244   ``lane3_data[36]``    82.380
32     ``lane0_data[34]``    54.444   ``lane1_data[18]``    65.964   ``lane2_data[34]``    71.340   ``lane3_data[37]``    82.476
33     ``lane0_data[33]``    54.540   ``lane1_data[17]``    66.060   ``lane2_data[33]``    71.436   ``lane3_data[38]``    82.572
34     ``lane0_data[35]``    54.636   ``lane1_data[16]``    66.156   ``lane2_data[35]``    71.532   ``lane3_data[39]``    82.668
35     ``lane0_data[39]``    54.732   ``lane1_data[15]``    66.252   ``lane2_data[31]``    72.300   ``lane3_data[3]``     82.764
36     ``lane0_data[38]``    54.828   ``lane1_data[14]``    66.348   ``lane2_data[30]``    72.492   ``lane3_data[4]``     82.860
37     ``lane0_data[37]``    54.924   ``lane1_data[13]``    66.444   ``lane2_data[36]``    72.972   ``lane3_data[5]``     82.956
38     ``lane0_data[36]``    55.020   ``lane1_data[12]``    66.540   ``lane2_data[37]``    73.068   ``lane3_data[6]``     83.052
39     ``lane0_data[2]``     55.116   ``lane1_data[11]``    66.636   ``lane2_data[38]``    73.164   ``lane3_data[7]``     83.148
40     ``lane0_data[1]``     55.212   ``lane1_data[10]``    66.732   ``lane2_data[39]``    73.260   ``lane3_data[8]``     83.244
41     ``lane0_data[0]``     55.308   ``lane1_data[0]``     66.828   ``lane2_clk``         73.644   ``lane3_data[9]``     83.340
42     ``lane0_clk``         55.404   ``lane1_clk``         66.924   ``lane2_rst_n``       78.444   ``lane3_rst_n``       83.436
=====  ====================  =======  ====================  =======  ====================  =======  ====================  =======

Checks
------

``make views`` fails when a lane has no constrained path from its data pins
or a negative slack at SS or FF. On the layout of the run record First route,
with the maximum input delay raised to 8 ns in a copy of the constraints, it
failed at SS on every lane (setup slack -221.0 to -231.8 ps), while the setup
at the pins stayed as measured on that layout. This probe was not repeated on
the current layout. The view check fails when a functional view lacks the setup or hold
arc of any lane data pin (see the integration notes, section Views).

What was not done: ``make views`` does not measure the lane timing at TT.
The integration notes, section Parent-level check, give the worst lane slacks
at TT from the block's own timing and from the views in a parent.
