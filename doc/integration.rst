Integration notes
=================

``batis_duc`` is a hard block for one transmit path of the radio unit SoC,
which places eight of them. It is one flat ASAP7 block with its own clocks,
resets and scan chains, built with one carrier. These notes give what you need
to place it, feed it and time it in the SoC. Figures come from the release
build (run record Release 1.0): the routed design of commit 83761d3, built
from a fresh clone, with its ``make views``, ``make clock-report``,
``make check-parent`` and whole sign-off run. The sign-off command passes
whole on that design. Transmit paths that carry two or three carriers place
``batis_duc_2c`` or ``batis_duc_3c`` instead, whose differences the next
sections give.

Placing the two-carrier block
-----------------------------

``batis_duc_2c`` (releases 1.4 and 1.5) is the block at two carriers, under
a name of its own, so an SoC can place both blocks without a collision of LEF macros,
Liberty cells, GDS structures or netlist modules. Its ports, clocks, modes,
resets, scan chains, register map and port budgets are those of
``batis_duc``, and its views are named ``batis_duc_2c``. Everything below
this section holds for it except what the table states. The table's figures
come from the release 1.4 build (run record Release 1.4), and the next section
gives what changed in release 1.5.

.. list-table::
   :header-rows: 1

   * - Item
     - ``batis_duc`` (release 1.3)
     - ``batis_duc_2c`` (release 1.4)
   * - Die, core
     - 214.002 x 133.920 um, core 209.682 x 129.600 um
     - 223.236 x 139.320 um, core 218.916 x 135.000 um
   * - ``thru_in``, ``thru_out`` (y)
     - 105.87 to 131.92 um
     - 111.25 to 137.29 um
   * - ``s_carrier_*`` (y)
     - 83.63 to 103.60 um, bits 63:32 not read
     - 89.00 to 108.97 um, every bit read (slot 1 is carrier 1)
   * - ``thru_out`` edge (x)
     - 214.00 um
     - 223.24 um
   * - ``core_clk``, ``test_clk`` (x)
     - 107.00 and 108.01 um
     - 111.61 and 112.62 um
   * - ``core_rst_n``, ``test_mode``, ``scan_*`` (x)
     - 87.08 to 126.92 um
     - 91.69 to 131.53 um
   * - south and ring pins
     - as listed below
     - the same places
   * - M7 supply straps
     - 20 VDD and 20 VSS, y = 2.151 to 131.769 um
     - 21 VDD (x = 4.16 + 10.8 n, n = 0 to 20) and 20 VSS
       (x = 5.504 + 10.8 n, n = 0 to 19), y = 2.151 to 137.169 um
   * - Feed points of the SoC's M8 straps
     - 120 on each net
     - 147 on VDD (m = 0 to 6) and 120 on VSS (m = 0 to 5)
   * - Static drop at SS, worst
     - 1.98% VDD, 2.15% VSS
     - 1.61% (10.15 mV) on the worst rail, goal 2.15%
   * - Power at the workload, SS
     - 47.25 mW
     - 50.62 mW
   * - Clock insertion at SS, ``core_clk`` and ``test_clk``
     - 289.4 and 307.4 ps
     - 291.5 and 307.7 ps

Every pin keeps its side and its order within its interface. West and east
pins lie 5.376 um higher than on ``batis_duc``, the pins of the north edge's
middle 4.608 um further east, and the ring pins and every south pin where they
are. The feed points follow the same rule as for ``batis_duc``: VDD straps
crossed at y = 5.4 + 21.6 m um and VSS straps at y = 16.2 + 21.6 m um. The
block's drop is held within 2.15% on each rail, so the SoC's share of 0.85%
holds for either block.


Changes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 of ``batis_duc_2c`` keeps release 1.4's function, ports, modes,
register map and port budgets, and is laid out again in a smaller outline.
A parent that placed release 1.4 sees the changes in the table. Every pin
keeps its side. Every pin of an interface moves by the same amount, except
the carrier stream, which is now laid out by slot.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Die, core
     - 223.236 x 139.320 um, core 218.916 x 135.000 um
     - 219.240 x 136.890 um, core 214.920 x 132.570 um
   * - ``thru_in``, ``thru_out`` (y)
     - 111.25 to 137.29 um
     - 108.75 to 134.80 um (2.496 um lower)
   * - ``thru_out`` edge (x)
     - 223.24 um
     - 219.24 um
   * - ``s_carrier_tdata[31:0]`` (y)
     - among 89.00 to 108.97 um, in no order, on M4 and M6
     - 94.00 (bit 0) down to 82.10 um (bit 31), 0.384 um apart, M4
   * - ``s_carrier_tvalid``, ``tready``, ``tlast`` (y)
     - 89.49, 89.29 and 89.39 um
     - 68.36, 67.98 and 67.60 um, M4
   * - ``s_carrier_tdata[63:32]`` (y)
     - 107.63 to 108.97 um and among slot 0's pins
     - 53.96 (bit 32) down to 42.06 um (bit 63), 0.384 um apart, M4
   * - north edge pins (y)
     - 139.28 um
     - 136.85 um
   * - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``,
       ``scan_*`` (x)
     - as listed for release 1.4
     - 1.968 um further west (``core_clk`` at 109.64 um)
   * - ``ring_*`` (x), every south pin
     - as listed
     - the same x
   * - M7 supply straps
     - 21 VDD and 20 VSS, y = 2.151 to 137.169 um
     - 20 VDD and 20 VSS at the same x, y = 2.151 to 134.739 um
   * - Feed points of the SoC's M8 straps
     - 147 on VDD (m = 0 to 6), 120 on VSS
     - 120 on VDD (m = 0 to 5), 120 on VSS
   * - Cell area, routed
     - 13,006.9 um\ :sup:`2`
     - 12,578.0 um\ :sup:`2`
   * - Static drop at SS, worst rail
     - 1.61% (10.15 mV)
     - 1.39% (8.77 mV), goal 2.15%
   * - Power at the workload, SS
     - 50.62 mW
     - 50.45 mW
   * - Clock insertion at SS, ``core_clk`` and ``test_clk``
     - 291.5 and 307.7 ps
     - 309.5 and 333.3 ps
   * - Skew at SS, ``core_clk`` and ``test_clk``
     - 18.0 and 22.6 ps
     - 43.3 and 48.2 ps

The larger insertion and skew come from the macro gates, which now clock the
six memories ahead of their registers, and from the test clock's branch into
the core mux. A parent balanced to release 1.4's insertion must take release
1.5's from its Liberty views, which carry the new tree. The figures come from
the release 1.5 sign-off and ``make clock-report`` (run record Release 1.5).
The parent-level results below are release 1.4's. The parent-level check of
release 1.5, with release 1.3's ``batis_duc`` beside it, runs among the own
checks of its release build.

Placing the three-carrier block
-------------------------------

``batis_duc_3c`` (release 1.7) is the block at three carriers, for the SoC's
transmit paths that carry three. Its ports, clocks, modes, resets, scan
chains, register map and port budgets are those of ``batis_duc_2c``, with
carrier 2's registers at 0x030 to 0x03F and PARAMS reading 3, and its views
are named ``batis_duc_3c``. A sample instant takes two carrier beats: beat 0
holds carriers 0 and 1, and beat 1 holds carrier 2 in bits 31:0 with
``tlast`` (specification, section Carrier input). The table gives what
differs for a parent from release 1.5 of ``batis_duc_2c``. Figures come from
the development build at commit 34aae90, its ``make clock-report`` and its
whole sign-off (run record Release 1.7). Release 1.7 keeps release 1.6's
outline, pins, straps and feed points. A lane that links again without a
lane reset now has its buffer emptied, so its first release takes a fresh
multiframe (specification, section Release into the core).

.. list-table::
   :header-rows: 1

   * - Item
     - ``batis_duc_2c`` (release 1.5)
     - ``batis_duc_3c`` (release 1.7)
   * - Die, core
     - 219.240 x 136.890 um, core 214.920 x 132.570 um
     - 234.252 x 146.610 um, core 229.932 x 142.290 um
   * - ``thru_in``, ``thru_out`` (y)
     - 108.75 to 134.80 um
     - 118.53 to 144.61 um (9.792 um higher)
   * - ``thru_out`` edge (x)
     - 219.24 um
     - 234.25 um
   * - ``s_carrier_tdata[31:0]`` (y)
     - 94.00 (bit 0) down to 82.10 um (bit 31)
     - the same places
   * - ``s_carrier_tvalid``, ``tready``, ``tlast`` (y)
     - 68.36, 67.98 and 67.60 um
     - 62.40, 62.02 and 61.63 um (5.952 um lower)
   * - ``s_carrier_tdata[63:32]`` (y)
     - 53.96 (bit 32) down to 42.06 um (bit 63)
     - 41.95 down to 30.05 um (12.0 um lower)
   * - ``laneK_*``, ``sysref`` (x)
     - 48.19 to 93.05 um
     - 72.19 to 117.05 um (24.0 um further east)
   * - ``m_dac_*`` (x)
     - 26.78 to 29.95 um
     - the same places
   * - north edge pins (y)
     - 136.85 um
     - 146.57 um
   * - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``,
       ``scan_*`` (x)
     - ``core_clk`` at 109.64 um
     - 7.488 um further east (``core_clk`` at 117.12 um)
   * - ``ring_*`` (x)
     - as listed
     - the same x
   * - M7 supply straps
     - 20 VDD and 20 VSS, y = 2.151 to 134.739 um
     - 22 VDD (x = 4.16 + 10.8 n, n = 0 to 21) and 21 VSS
       (x = 5.504 + 10.8 n, n = 0 to 20), y = 2.16 to 144.45 um
   * - Feed points of the SoC's M8 straps
     - 120 on VDD, 120 on VSS
     - 154 on VDD (m = 0 to 6), 126 on VSS (m = 0 to 5)
   * - Cell area, routed
     - 12,578.0 um\ :sup:`2`
     - 14,690.5 um\ :sup:`2`
   * - Static drop at SS, worst rail
     - 1.39% (8.77 mV)
     - 1.64% (10.33 mV), goal 2.15%
   * - Power at the workload, SS
     - 50.45 mW
     - 54.61 mW
   * - Clock insertion at SS, ``core_clk`` and ``test_clk``
     - 309.5 and 333.3 ps
     - 326.5 and 324.9 ps
   * - Skew at SS, ``core_clk`` and ``test_clk``
     - 43.3 and 48.2 ps
     - 65.1 and 65.1 ps

Every pin keeps its side and its order within its interface. The feed points
follow the same rule: VDD straps crossed at y = 5.4 + 21.6 m um and VSS
straps at y = 16.2 + 21.6 m um. The drop is held within the one-carrier
block's published share of 2.15%, so the SoC's share of 0.85% holds for every
block. Power rises by 4.2 mW with the third path at the workload. A parent
that places one block of each kind runs the parent-level check (section
Parent-level check), which places release 1.8's ``batis_duc`` and
``batis_duc_2c`` and this block side by side.

Release 1.8 of the one- and two-carrier blocks
----------------------------------------------

Release 1.8 lays out ``batis_duc`` and ``batis_duc_2c`` again with the lane
alignment mend of release 1.7: a lane that links again without a lane reset
has its buffer emptied, so its first release takes a fresh multiframe
(specification, section Release into the core). Function, ports, modes,
register map, port budgets, outline, pins, straps and feed points stay those
of releases 1.3 and 1.5, and the sign-off holds ports, pins, pin order and
outline to the released layouts. A parent takes the new abstracts and timing
views, whose figures change as the table gives. The figures come from the
development run of release 1.8 (run record Release 1.8).

.. list-table::
   :header-rows: 1

   * - Item
     - ``batis_duc`` 1.3
     - ``batis_duc`` 1.8
     - ``batis_duc_2c`` 1.5
     - ``batis_duc_2c`` 1.8
   * - Setup at SS, hold at FF
     - +46.7 and +5.9 ps
     - +31.8 and +6.3 ps
     - +27.9 and +7.8 ps
     - +34.6 and +7.8 ps
   * - Clock insertion at SS, ``core_clk`` and ``test_clk``
     - 289.4 and 307.4 ps
     - 301.0 and 330.8 ps
     - 309.5 and 333.3 ps
     - 310.7 and 335.7 ps
   * - Skew at SS, ``core_clk`` and ``test_clk``
     - 20.1 and 20.0 ps
     - 21.3 and 24.9 ps
     - 43.3 and 48.2 ps
     - 29.8 and 61.6 ps
   * - Cell area, routed
     - 10,984.4 um\ :sup:`2`
     - 10,891.3 um\ :sup:`2`
     - 12,578.0 um\ :sup:`2`
     - 12,588.1 um\ :sup:`2`
   * - Static drop at SS, worst rail
     - 2.00%
     - 1.65% (10.39 mV)
     - 1.39% (8.77 mV)
     - 1.39% (8.76 mV)
   * - Power at the workload, SS
     - 47.25 mW
     - 46.95 mW
     - 50.45 mW
     - 50.93 mW

A parent balanced to the insertion of releases 1.3 and 1.5 must take release
1.8's from its Liberty views. The parent-level check (section Parent-level
check) places both blocks of release 1.8 beside ``batis_duc_3c`` and passes
in all six sessions.

Outline and pins
----------------

The die is 214.00 x 133.92 um (core 209.68 x 129.60 um), the long side east
to west. The block uses M1 to M7. Its abstract blocks every one of these
layers over the whole outline, so you route over the block on M8 and above
only. Every signal pin is a small rectangle at the die edge, 0.024 by
0.084 um on M4 and M5 and 0.032 by 0.07 um on M6. The positions in the table
are pin centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - ``thru_in[271:0]``
     - M4, M6
     - y = 105.87 to 131.92
   * - west
     - ``s_carrier_*``
     - M4, M6
     - y = 83.63 to 103.60
   * - east
     - ``thru_out[271:0]``, each bit at the height of its ``thru_in``
     - M4, M6
     - y = 105.87 to 131.92
   * - south
     - ``m_dac_*``
     - M5
     - x = 26.80 to 29.96
   * - south
     - ``laneK_clk``, ``laneK_rst_n``, ``laneK_data[39:0]``
     - M5
     - x = 48.20 to 83.44
   * - south
     - ``sysref``
     - M5
     - x = 93.04
   * - north
     - ``ring_*``
     - M5
     - x = 67.12 to 76.91
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[9]``, ``core_rst_n``
     - M5
     - x = 87.08 to 88.43
   * - north
     - ``scan_out[19:0]``
     - M5
     - x = 92.94 to 95.34
   * - north
     - ``core_clk``, ``test_clk``
     - M5
     - x = 107.00 and 108.01
   * - north
     - ``scan_in[19:10]``, ``scan_in[8:0]``
     - M5
     - x = 124.14 to 126.92

The order of the lane pins, which the PHY routing needs, is in the lane
interface timing guide, section Pin order.

The supply pins are vertical M7 straps, 0.544 um wide, 20 for each net on a
10.8 um pitch, running from y = 2.151 to 131.769 um. VDD straps are centred
at x = 4.16 + 10.8 n um and VSS straps at x = 5.504 + 10.8 n um (n = 0 to
19). The SoC's M8 straps must cross them every 21.6 um, VDD straps at
y = 5.4 + 21.6 m um and VSS straps at y = 16.2 + 21.6 m um (m = 0 to 5).
That gives 120 feed points on each net, and the block's static drop was
judged with sources at those points alone (section Static IR drop).

Clocks
------

The clocks are asynchronous to each other. Each clock port has a clock mux at
its pin that selects ``test_clk`` while ``test_mode`` is 1. The insertion is
the latest arrival of the rising edge at any register or memory clock pin,
counted from the port with the late derate, and the skew is the spread of
those arrivals (``make clock-report`` on the release build).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
     - Skew FF (ps)
   * - ``core_clk``
     - 904.2 ps
     - func
     - 278.1
     - 170.7
     - 21.0
     - 17.6
   * - ``lane0_clk``
     - 8.138 ns
     - func
     - 166.4
     - 97.7
     - 5.5
     - 3.7
   * - ``lane1_clk``
     - 8.138 ns
     - func
     - 154.0
     - 90.9
     - 4.6
     - 3.7
   * - ``lane2_clk``
     - 8.138 ns
     - func
     - 147.2
     - 87.2
     - 3.0
     - 3.1
   * - ``lane3_clk``
     - 8.138 ns
     - func
     - 164.1
     - 96.3
     - 7.3
     - 4.7
   * - ``ring_clk``
     - 10 ns
     - func
     - 153.5
     - 90.3
     - 3.7
     - 4.6
   * - ``test_clk``
     - 10 ns
     - shift
     - 298.7
     - 181.7
     - 21.0
     - 17.6

The whole sign-off run of the release build gives a mean arrival at the port
registers of 243.6 ps for ``core_clk`` and 265.2 ps for ``test_clk`` at SS,
and 134 to 152 ps for the lane clocks and 140 ps for ``ring_clk``. The timing views carry the
insertion as clock tree arcs, which count from the pin without a driver.
Balance the SoC's trees against these arcs.

.. list-table:: Clock tree arcs of the timing views, rising edge at 20 ps of slew (ps)
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - TT earliest
     - TT latest
     - FF earliest
     - FF latest
   * - ``core_clk``
     - 225.2
     - 260.2
     - 169.4
     - 197.6
     - 138.0
     - 162.0
   * - ``lane0_clk``
     - 140.3
     - 153.3
     - 104.9
     - 114.6
     - 84.2
     - 92.3
   * - ``lane1_clk``
     - 128.4
     - 141.8
     - 96.2
     - 106.1
     - 77.8
     - 86.0
   * - ``lane2_clk``
     - 123.1
     - 135.2
     - 92.4
     - 101.4
     - 74.8
     - 82.4
   * - ``lane3_clk``
     - 136.9
     - 151.3
     - 102.2
     - 113.2
     - 82.1
     - 91.0
   * - ``ring_clk``
     - 128.6
     - 140.8
     - 95.4
     - 105.2
     - 76.6
     - 85.2
   * - ``test_clk``
     - 241.5
     - 276.5
     - 181.3
     - 209.5
     - 147.5
     - 171.3

The arcs of ``test_clk`` are in the shift views, the others in the functional
views (``clock_arcs.txt``).

Port budgets
------------

The budgets are the specification's. An input delay is the time that the SoC
takes before the pin, and an output delay the time that it takes after the
pin. They count from the mean clock arrival at the block's registers of the
port's clock. Lane data is the exception, which counts from its lane clock at
the pin. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input
and 5 fF on every output. Every minimum delay is 0 unless the table gives one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``thru_in``, ``thru_out``
     - ``core_clk``
     - 450
     - 450
   * - ``s_carrier_*``
     - ``core_clk``
     - 360
     - 360
   * - ``m_dac_*``
     - ``core_clk``
     - 410
     - 410
   * - ``sysref``
     - ``core_clk``
     - 400
     -
   * - ``core_rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 452.1
     - 452.1
   * - ``laneK_data``
     - ``laneK_clk`` at the pin
     - 400 to 2,850
     -
   * - ``laneK_rst_n``, ``scan_in[15+K]``, ``scan_out[15+K]``
     - ``laneK_clk``
     - 4,069
     - 4,069
   * - ``ring_*``, ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - every port in scan shift
     - ``test_clk``
     - 5,000
     - 5,000

The constraints of each mode that ``make views`` writes name, for each
budget, a register clock pin of the routed netlist near the mean arrival, so
that flat timing of the SoC can use them as they stand. The lane interface
timing guide gives the setup and hold that the lane data pins need.

Resets
------

Each clock domain has its own reset port. Every reset is active low, asserted
asynchronously, and must be held for at least four cycles of its clock. The
block releases it through a reset synchronizer of that clock, and the release
is timed like the other ports of that domain (section Port budgets). What each
reset does to the function is in the specification, section Resets.

After power-up, hold every reset low together until the reset handshakes of
the crossing FIFOs have settled. Their registers start in any state, and a
side's flag can wait for the peer's acknowledge to fall before it rises: two
synchronizer stages and the acknowledge register of the slower clock, then
two stages and the flag register of the faster one. The peer then
acknowledges the flag in another three cycles of the slower clock, seen two
cycles of the faster one later. That gives six cycles of the slower clock and
five of the faster one for each crossing, 65 ns for the ring and the core in
functional mode and 11 test_clk cycles (110 ns) in scan test mode, where
test_clk clocks every domain. A shorter first reset can leave a flag raised,
and the first ring request after it is then answered with the core-reset
error (code 2), as the gate-level run of the test mode test showed from a
random start (run record Release 1.1). From release 1.2 the handshake
registers also take known values while the resets are asserted together, so a
four-state simulation from unknown values passes the first reset when you
hold every reset for that time. If the resets are asserted together for less,
such a simulation can stay unknown.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Least assertion
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles, 3.62 ns
   * - ``laneK_rst_n``
     - ``laneK_clk``
     - 4 cycles, 32.6 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles, 40 ns

Note that the through bus has no reset and keeps passing data while the core
is in reset. In test mode each reset port bypasses its synchronizer, so the
reset ports must be held at 1 while the chains shift.

Scan
----

The block has 20 scan chains, each within one clock domain. They shift at
100 MHz on ``test_clk`` with ``test_mode`` and ``scan_en`` at 1 and every
reset port held inactive (at 1). ``test_mode`` selects ``test_clk`` into
every domain, and ``scan_en`` opens every clock gate. The scan flops have an
inverted output only, so a chain of odd length returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Flops in each (polarity at ``scan_out``)
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 784 (true) in chains 0, 5 and 10, 785 (inverted) in the others
   * - 15 to 18
     - ``lane0_clk`` to ``lane3_clk``
     - ``scan_in[18:15]``, ``scan_out[18:15]``
     - 656 (true)
   * - 19
     - ``ring_clk``
     - ``scan_in[19]``, ``scan_out[19]``
     - 556 (true)

``make views`` copies the list of each chain's flops in shift order, with its
length and polarity (``scan_chains.txt``). In the functional mode
``test_mode`` and ``scan_en`` must be 0.

Through bus
-----------

``thru_in[271:0]`` enters on the west edge and leaves as ``thru_out[271:0]``
on the east edge at the same heights, exactly two ``core_clk`` cycles later.
The bus has two register stages and no reset, and the block does not look at
its contents. The first stage is placed in a 15 um wide region at the west
core edge (x = 2.16 to 17.16 um) and the second in one at the east core edge
(x = 196.84 to 211.84 um). Each side has 450 ps of the core period outside
the block.

Power
-----

At the workload the block draws 47.3 mW at SS in the functional mode, against
62.9 mW in release 1.1. The sign-off command took the activity from the
testbench's workload run (``test=workload``) on the routed netlist with
``core_clk`` at 904.2 ps, and the power from the extracted parasitics. Its
figure, from the whole sign-off run of the release 1.2 build, is 47.25 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - registers
     - 15.7
     - 12.1
   * - logic
     - 8.5
     - 8.0
   * - clock trees and gates
     - 5.0
     - 4.2
   * - memories
     - 33.7
     - 22.9
   * - total
     - 62.9
     - 47.3

The memories have a typical view only. Their share is the power of that view
plus the 2 mW a memory that the specification takes as an estimate, so the
total is an estimate too. The activity comes from a simulation without cell
delays, so glitch power is left out. The run record Release 1.2 splits the
power by unit and kind.

Static IR drop
--------------

The statement of work allows a static drop of 3% of the supply on each rail,
and the drops of the levels add, so the 3% is shared between the block and
the SoC. The block's sign-off judges its own drop at SS and at the workload's
power (section Power), with ideal sources at the 120 feed points of each net
(section Outline and pins) and no other feed. It passed that check with the
figures below, both worst at the supply pins of ``u_fft_delay2_ram``.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the supply
     - Left for the SoC
   * - VDD
     - 12.5 mV
     - 1.98%
     - 1.02% (6.4 mV)
   * - VSS
     - 13.6 mV
     - 2.15%
     - 0.85% (5.3 mV)

The SoC's grid, from its supplies down to the block's M7 pins at the feed
points, may therefore drop at most the share that is left: 0.85% of the
0.63 V supply on VSS and 1.02% on VDD. Plan for 0.85% on both rails if you
budget them alike. The block's figures rest on the memories' estimated power,
so they are estimates too.

RTL freeze
----------

The RTL is frozen at commit ff9c0db, the last change to it. A later change to
the RTL needs a reason from a report, a review or a failing test, and that
reason is recorded in a run record. The outline was frozen with the RTL and is
set as figures in the flow (``DIE_AREA`` and ``CORE_AREA``), so every rebuild
keeps it. The floorplan guide, section Outline, shows how it was found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 214.002 x 133.920 um (28,659.1 um\ :sup:`2`, the specification's goal
       is at most 28,660 um\ :sup:`2`)
   * - Core
     - 209.682 x 129.600 um
   * - Utilization
     - 54% target, 53.04% routed (release build)

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed design of release 1.0, with no new
floorplan, placement or clock tree, so the outline, pins and ports are those
of release 1.0. Its changes were patches to a copy of the release 1.0
sources, and its commit (a4e0dec) still rebuilds it. From release 1.2 the
sources in ``rtl/``, ``tb/`` and ``model/`` hold the function of release 1.1.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A lane word that a full lane buffer refuses sets the lane's bit of
       FLAGS 23:20 (lane word dropped).
     - In release 1.0 such a word was lost without a flag, so a buffer
       overflow was never reported as a drop.

The specification, section Lane words dropped, gives the new behaviour, and
the interface guide, section Flag timing, the timing of the flag at the ring.
Software that expects FLAGS 23:20 to set only around resets must now also
expect them when a lane buffer overflows.

The hand-off views of release 1.1 (``make eco-views``) equal those of release
1.0 in the abstract, the lane pin list and the lane timing tables. Arcs of the
Liberty views moved by at most 1.6 ps (the lane reset arcs, whose logic the
change touches, and the clock figures), and the parent-level check passes with
them (run record Release 1.1). Figures that this guide gives for the release
build are those of release 1.0 unless it says otherwise.

A gate-level simulation of release 1.0 or 1.1 from unknown values stops at
the first reset, because the reset handshake registers of the six crossing
FIFOs (``flag_q``, ``wait_q`` and ``pending_q`` under each
``u_read_handshake`` and ``u_write_handshake``) have no defined state there.
To run those netlists at the parent, start the 36 flops at 0, or every flop
at random values. From release 1.2 the netlist runs from unknown values once
every reset is held low together for the time in section Resets.

Release 1.2 keeps the function of release 1.1 cycle for cycle and is laid out
anew for power, in the same outline, with every port, pin shape and pin order
of release 1.1 (the sign-off command's frozen comparison with release 1.1's
routed design finds no change). What the parent sees:

.. list-table::
   :header-rows: 1

   * - View
     - Change against release 1.1
   * - abstract (LEF)
     - equal in outline, class, site and every pin's shape; the obstructions
       follow the new layout
   * - timing views (Liberty)
     - the same pins and arcs in all six views (1,866 arcs in the functional
       mode, 1,834 in shift). Values move with the new layout by up to
       84.6 ps in delay, 55.4 ps in transition and 146.9 ps in a constraint
       (``ring_in_data[10]`` setup at SS, inside its 5 ns budget), and pin
       capacitance by up to 4.6 fF
   * - power
     - 47.3 mW at the workload and SS, 15.6 mW less
   * - clocks
     - ``core_clk`` insertion 289.4 ps and ``test_clk`` 307.4 ps at SS (278.1
       and 298.7 before), skew at most 20.0 ps
   * - netlist
     - 64 more clock gates, 216 spare cells (``spare_*``), new cell and net
       names throughout

``make check-views-against`` compares the views with release 1.1's, which
``make base-release`` rebuilds from that release's commit, and prints every
change. With release 1.2's views the parent-level check of section
Parent-level check first failed in the functional mode at FF, where the ring
outputs' reference arrivals lay 10.8 ps from the view's against a 7.6 ps
bound. The block's reference took a clock reconvergence credit where a ring
output register shares a leaf buffer with the register that launches it,
which a parent cannot take, so the check now bounds the arrivals without that
credit and passes in all six sessions (run record Parent check of the ring
outputs at FF).

Release 1.3 changes one rule of the lane word-dropped flags, after the base
layers of release 1.2 are committed. A lane's bit of FLAGS 23:20 is set only
by a word lost while STATUS bit 0 (``released``) is 1, so a release break no
longer flags the lanes that keep running (specification, section Lane words
dropped, and the interface guide, section Flag timing). Firmware that resets a
lane's PHY on its dropped flag now resets only the lane that lost words during
a running release. After a SYSREF re-phase whose new phase finds the old
multiframe starts deep in the buffers, lanes still lose words during the
restarted release and their flags are set, with ``sysref_phase`` giving the
cause.

The change is built from nine spare cells that release 1.2 already holds, so
no cell is added, removed, moved or resized and the base layers are equal
(the sign-off command's frozen comparison with release 1.2's routed design
finds no change in base layers, ports, pins, pin order, outline or clock
tree). What the parent sees:

.. list-table::
   :header-rows: 1

   * - View
     - Change against release 1.2
   * - function
     - FLAGS 23:20 as above; every other register, port and cycle is that of
       release 1.2
   * - masks
     - metal M2 to M7 and vias V1 to V6 change on 18 nets; M1 and every base
       layer are equal
   * - abstract (LEF)
     - equal
   * - timing views (Liberty)
     - the same pins and arcs in all six views, values within 0.24 ps
   * - power
     - 47.255 mW at the workload and SS, as release 1.2 to the last figure
   * - netlist
     - nine ``spare_*`` cells wired in, nine new nets
       (``released_spare_branch``, ``laneN_drop_event_inner`` and
       ``laneN_drop_event_gated``)

``make check-views-against`` with ``BASE_VIEWS`` on release 1.2's views
(``make signoff`` passes ``build/views``) prints every change, and the
parent-level check passes in all six sessions with the release 1.3 views (run
record Release 1.3).

Views
-----

``make views`` writes the hand-off views from the routed design as it stands
into ``build/views`` and never reruns a layout stage. For release 1.1, ``make
eco-views`` writes them from the changed design into ``build/eco/views``. It takes about two and
a half minutes on 4 threads. Run it again after ``make eco``, which rewrites
the final design.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``batis_duc.lef``
     - abstract: pins, supply pins on M7, M1 to M7 blocked over the outline
   * - ``batis_duc_func_ss.lib``, ``_tt``, ``_ff``
     - timing views of the functional mode
   * - ``batis_duc_shift_ss.lib``, ``_tt``, ``_ff``
     - timing views of scan shift
   * - ``batis_duc.v``
     - routed netlist without taps and fill
   * - ``batis_duc.spef``
     - extracted parasitics
   * - ``batis_duc.gds``
     - layout, the memories as abstracts
   * - ``batis_duc.func.sdc``, ``batis_duc.shift.sdc``
     - constraints of each mode on the routed netlist
   * - ``scan_chains.txt``
     - flops of each scan chain in shift order
   * - ``lane_pins.txt``, ``lane_arcs.txt``, ``clock_arcs.txt``, ``lane_timing_ss.txt``, ``lane_timing_ff.txt``
     - the tables of the lane interface timing guide and of the section Clocks above

Each timing view is written in a session that has only its corner's
libraries loaded, because with several corners loaded every view would get
the slow clock-to-output. Each is written from a copy of the mode's
constraints without ``set_driving_cell``, because the model would otherwise
count the clock port's driver into every arc. The clocks are propagated on the
extracted wires, and the views carry no clock uncertainty. The crossing
bounds (``set_max_delay`` between the domains) are left out of the views.
Each runs between registers inside the block, so no port arc depends on
them. Paths through the memories rest on their single typical
view and are estimates. Inside the block, the sessions that wrote the
functional views of the release build timed a setup slack of +36.1 ps at SS
and a hold slack of +29.1 ps at SS, +17.9 ps at TT and +9.6 ps at FF.

Netlist, parasitics, layout and chain list are copies of the final ones, and
the check compares each with its source. The check then reads the abstract
and all six timing views in a fresh session. It requires VDD and VSS on M7
alone, the same signal pins in every view as in the abstract, setup and hold
arcs from every lane data pin to its lane clock in the functional views and
from every scan input to ``test_clk`` in the shift views, and clock tree arcs
in every view. It first runs on a copy of the SS functional view with one
lane data pin renamed, and must fail there (``lane2_data[7] has no setup arc
to lane2_clk``).

Not checked
-----------

The sign-off passed on this design, but the following was not checked or
rests on estimates:

* The memories have a single typical view. Paths through them, their power
  and the static drop are estimates.
* The DRC deck ran on 62 of the die's 308 windows. 28,988 markers in 14 rules
  that stock blocks break too were not judged. The memories were black boxes,
  taken as the pins of their abstracts.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the cell
  pins without extracting devices, and the memories were black boxes.

Parent-level check
------------------

``make check-parent`` places one block of each kind in a small parent level,
times their ports from the parent's side with the hand-off views, as the SoC
will, and compares every figure with each block's own timing. The parent
(``checks/parent/parent.v``) contains ``batis_duc`` of release 1.8 as
``u_c1``, ``batis_duc_2c`` of release 1.8 as ``u_c2`` and ``batis_duc_3c`` of
this tree as ``u_c3``, side by side. Release 1.8 comes from ``make
release-1.8-gds``. Each block has
its own parent ports and clocks, named like its pins with the prefix ``c1_``,
``c2_`` or ``c3_`` (``c3_core_clk``, ``c3_thru_in[271:0]``). Each of six
sessions reads the abstracts and timing views of all three blocks for one
mode at one corner,
because with several corners loaded a view can take another corner's delays.
It floorplans a die with 20 um around each block, places the blocks as macros
and checks that every pin of each lies on the edge from which the parent
routes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count in each block
   * - west
     - ``thru_in``, ``s_carrier_*``
     - 339
   * - east
     - ``thru_out``
     - 272
   * - south
     - ``m_dac_*``, ``laneK_*``, ``sysref``
     - 203
   * - north
     - ``ring_*``, ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 148

Before it reads any view, the session checks the names that each block's
abstract, timing view and netlist define. Every file must define exactly the
master of its instance, and no name may be defined by files of two blocks.
The router's timing engine reads a second master of one name with no more
than a warning, keeping the first abstract and mixing the pins of the first
timing view with the delays of the last, so the SoC would time one block
from the other's view. The two derivatives have the same ports, so only
their names tell them apart. If you integrate several blocks, make the same
check on the files that your own flow reads.

The session then reads the parent constraints of its mode
(``checks/parent/func.sdc`` or ``shift.sdc``), which set the same constraints
on each block's ports, and writes the setup and hold slack of every port.
These constraints carry the specification's budgets (section Port budgets)
with the block's port driver, 5 fF loads and clock uncertainties. Lane data
counts from its lane clock at the pin, 0.4 to 2.85 ns. Every other budget
counts from an SoC register whose tree is balanced to the block's. That
register sees the clock at the block's clock pin plus the midpoint of that
block's view's clock tree arcs, with the 5% early and late derates of the
block's own constraints. The parent's wires are ideal.

The timing views are written without OCV derates, as is usual for a block
model. The parent constraints therefore derate the cell delays of both
instances like those of any other cell, by 0.95 early and 1.05 late, the
figures of the blocks' own constraints. A block derates cell and net delays
on clock and data paths alike, and every clock-to-output arc of a view holds
both, so one cell delay derate on the instance stands for them. A cell delay
derate leaves the view's setup and hold arcs unchanged. When you time the
blocks from the views, you must derate each instance with your own OCV
figures in the same way. Without a derate the outputs of the two-carrier
block at SS were 13.8 to 32.5 ps optimistic (the fourth bad input of the own
checks guide, section Parent-level check).

Each block's figures come from its own timing of the same ports at the same
corner. A session for each block, mode and corner reads the netlist and
parasitics of that block's views folder with the mode's constraints of its
own release (``constraints/`` of the release 1.8 copies for ``batis_duc``
and ``batis_duc_2c``).

Tolerance
~~~~~~~~~

Two things differ between a port's slack in the block and in the parent.

The first is the register on the other side of the port. The block counts
each budget of a clock from one of its own registers near the mean arrival,
at that register's late arrival for setup and its early arrival for hold, and
it credits an output path with the clock path that this register shares with
the launching register. The parent counts from the SoC register described
above. Both sessions report this reference arrival for every port, with the
reconvergence credit of each output path, and the check takes the difference
out of the slack difference. The reference difference is bounded on its own,
after each side's credit is taken out, by half the range of the view's clock
tree arcs plus 5% of their midpoint. The own checks guide (section
Parent-level check) derives the bound and gives it for each block, clock and
corner.

The second is the boundary model with its driver and load, allowed 5 ps
(``PARENT_MODEL_TOLERANCE``). In the block the port driver feeds the routed
port net (6.2 fF of wire on ``sysref`` in the release build, with its
resistance), and in the parent it feeds the view's lumped pin capacitance.
That moves the driver's delay and the slew at the first cell by up to about
2 ps. The view keeps one arc for each pin and edge, the worst over every path
from the pin, at slews of 0, 5, 10, 20 and 40 ps, and the parent interpolates
between these points, which allows another 3 ps.

A port passes when its slack difference, with the reference difference taken
out, lies within 5 ps and the reference difference lies within its bound.
Before the six sessions the check must fail on seven bad inputs of the
two-carrier block, among them its views renamed to ``batis_duc`` and the
one-carrier views given in their place (own checks guide, section
Parent-level check).

Results
~~~~~~~

In the development run of release 1.8 the check passed in all six sessions
with the two blocks of release 1.8 and release 1.7's ``batis_duc_3c``, with
every model difference within 3.0 ps (own checks guide, section Parent-level
check). The worst parent setup at SS was 82.5 ps (``batis_duc_3c``,
``m_dac_tready``) and the worst parent hold at FF 7.4 ps
(``batis_duc_3c``, ring inputs). The rest of this section gives the earlier,
fuller run of release 1.4 with two blocks.

The figures come from ``make check-parent`` on the working tree of release
1.4 at commit 7b4e447, with the views then in ``build/2c/views`` and those
of the release 1.3 rebuild. Each block session took 3 to 15 s on 8 threads
and each parent session about 1 s. Every abstract pin lay on its edge, and every port
that is constrained in a block was constrained in the parent and the other
way round. In ``batis_duc`` these are 876 of 908 functional ports and 915 of
955 in shift, in ``batis_duc_2c`` 908 and 947, because it reads the upper half
of ``s_carrier_tdata``. Every reference difference stayed at least 4.8 ps
inside its bound.

The one-carrier block passes in all six sessions, with every model difference
within 2.0 ps. The two-carrier block fails in four sessions on one check. The
setup of ``c2_s_carrier_tlast`` is 8.0 ps (functional) and 8.4 ps (shift)
better in the parent than in the block at SS, 5.9 and 6.2 ps at TT, and 4.0
and 4.4 ps at FF, against the 5 ps allowed. Its worst path in the block runs
through the output-to-output arc of a full adder (``CI`` to ``CON`` to ``SN``),
and the view holds the adder's direct ``CI`` to ``SN`` path, 7.6 ps shorter at
SS. Until the views are written again with that path, take the setup of
``s_carrier_tlast`` on ``batis_duc_2c`` as 8.4 ps worse than its view gives at
SS. Every other check of the block agrees within 1.2 ps.

.. list-table:: Worst parent slack of each interface, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Mode
     - Interface
     - ``batis_duc`` setup
     - ``batis_duc`` hold
     - ``batis_duc_2c`` setup
     - ``batis_duc_2c`` hold
   * - func
     - ``thru_in``
     - 205.9
     - 21.1
     - 198.4
     - 18.8
   * - func
     - ``thru_out``
     - 173.1
     - 34.5
     - 170.8
     - 36.5
   * - func
     - ``s_carrier_tdata``, ``tvalid``, ``tlast``
     - 154.2
     - 13.5
     - 137.7
     - 17.1
   * - func
     - ``s_carrier_tready``
     - 180.4
     - 84.8
     - 62.4
     - 60.8
   * - func
     - ``m_dac_tdata``, ``tvalid``
     - 119.8
     - 32.3
     - 146.8
     - 39.3
   * - func
     - ``m_dac_tready``
     - 109.3
     - 27.7
     - 89.8
     - 28.0
   * - func
     - ``sysref``
     - 287.4
     - 22.2
     - 288.8
     - 21.2
   * - func
     - ``laneK_data``, worst lane
     - 4,931.6
     - 350.0
     - 4,944.3
     - 355.1
   * - func
     - ``ring_*`` inputs
     - 3,492.2
     - 16.0
     - 3,655.1
     - 14.7
   * - func
     - ``ring_out_*``
     - 4,455.5
     - 43.1
     - 4,466.1
     - 45.5
   * - shift
     - ``scan_in``
     - 4,454.0
     - 8.1
     - 4,427.4
     - 12.8
   * - shift
     - ``scan_out``
     - 4,390.8
     - 50.1
     - 4,387.1
     - 46.5
   * - shift
     - other inputs
     - 3,485.9
     - 13.5
     - 3,652.8
     - 16.6
   * - shift
     - other outputs
     - 4,395.2
     - 31.5
     - 4,397.8
     - 35.0

The check did not cover the following:

* The parent's wires are ideal. No parent was routed to the abstracts, and no
  parasitics of a parent were extracted.
* The blocks have separate clocks and ports in the parent, so no path runs
  between them. A through bus from one block into the other was not timed.
* The GDS structure names of the two blocks were not compared, only the
  names in their abstracts, timing views and netlists.
* Core reset, lane resets and the scan ports in the functional mode were not
  compared, nor the clock tree arcs' use by a clock tree builder.
* The SoC register's insertion is the view's midpoint, not the arrival of a
  built SoC tree.
* Only the blocks' own derates of 5% were applied to the instances. The
  memories' 10% was not applied, and the worst output paths were not searched
  for memories at any corner of the two-carrier block.
