Integration notes
=================

``batis_duc`` is a hard block for one transmit path of the radio unit SoC,
which places eight of them. It is one flat ASAP7 block with its own clocks,
resets and scan chains, built with one carrier. These notes give what you need
to place it, feed it and time it in the SoC. Figures come from the routed
design of the run record First route, and from ``make views`` on that design.
The block is not signed off yet. That run record lists what its sign-off run
failed.

Outline and pins
----------------

The die is 210.06 x 131.49 um (core 205.74 x 127.17 um), the long side east
to west. The block uses M1 to M7. Its abstract blocks every one of these
layers over the whole outline, so you route over the block on M8 and above
only. Every signal pin is a small rectangle at the die edge, 0.024 by
0.084 um on M4 and M5 and 0.032 by 0.07 um on M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - ``thru_in[271:0]``
     - M4, M6
     - y = 103.38 to 129.42
   * - west
     - ``s_carrier_*``
     - M4, M6
     - y = 81.13 to 101.10
   * - east
     - ``thru_out[271:0]``, each bit at the height of its ``thru_in``
     - M4, M6
     - y = 103.38 to 129.42
   * - south
     - ``m_dac_*``
     - M5
     - x = 25.64 to 29.96
   * - south
     - ``laneK_clk``, ``laneK_rst_n``, ``laneK_data[39:0]``
     - M5
     - x = 46.19 to 83.44
   * - south
     - ``sysref``
     - M5
     - x = 93.04
   * - north
     - ``ring_*``
     - M5
     - x = 65.20 to 74.99
   * - north
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - M5
     - x = 85.07 to 89.10
   * - north
     - ``core_clk``, ``test_clk``
     - M5
     - x = 105.04 and 106.04

The order of the lane pins, which the PHY routing needs, is in the lane
interface timing guide, section Pin order.

The supply pins are vertical M7 straps, 0.544 um wide, 19 for each net on a
10.8 um pitch, running from y = 2.151 to 129.339 um. VDD straps are centred
at x = 4.16 + 10.8 n um and VSS straps at x = 5.504 + 10.8 n um (n = 0 to
18). The SoC's M8 straps must cross them every 21.6 um, VDD straps at
y = 5.4 + 21.6 m um and VSS straps at y = 16.2 + 21.6 m um (m = 0 to 5).
That gives 114 feed points on each net, and the block's static drop was
judged with sources at those points alone.

Clocks
------

The clocks are asynchronous to each other. Each clock port has a clock mux at
its pin that selects ``test_clk`` while ``test_mode`` is 1. The insertion is
the latest arrival of the rising edge at any register or memory clock pin,
counted from the port with the late derate, and the skew is the spread of
those arrivals (``make clock-report``, in the run record First route).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - ``core_clk``
     - 904.2 ps
     - func
     - 293.3
     - 171.9
     - 24.9
   * - ``lane0_clk``
     - 8.138 ns
     - func
     - 175.3
     - 106.6
     - 5.5
   * - ``lane1_clk``
     - 8.138 ns
     - func
     - 155.0
     - 91.3
     - 5.2
   * - ``lane2_clk``
     - 8.138 ns
     - func
     - 155.7
     - 90.7
     - 3.2
   * - ``lane3_clk``
     - 8.138 ns
     - func
     - 161.5
     - 94.9
     - 4.8
   * - ``ring_clk``
     - 10 ns
     - func
     - 153.2
     - 89.8
     - 5.2
   * - ``test_clk``
     - 10 ns
     - shift
     - 311.5
     - 186.9
     - 26.7

The sign-off run of the same design gives a mean arrival of 255 ps for
``core_clk`` and 274 ps for ``test_clk`` at SS. The timing views carry the
insertion as clock tree arcs, which count from the pin without a driver.
Balance the SoC's trees against these arcs.

.. list-table:: Clock tree arcs of the timing views, rising edge at 20 ps of slew (ps)
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - ``core_clk``
     - 237.3
     - 274.5
     - 144.2
     - 163.1
   * - ``lane0_clk``
     - 147.9
     - 162.0
     - 91.4
     - 100.9
   * - ``lane1_clk``
     - 128.3
     - 142.2
     - 77.9
     - 86.1
   * - ``lane2_clk``
     - 130.6
     - 142.4
     - 78.4
     - 85.4
   * - ``lane3_clk``
     - 136.4
     - 148.7
     - 81.4
     - 89.7
   * - ``ring_clk``
     - 127.7
     - 141.1
     - 77.1
     - 84.9
   * - ``test_clk``
     - 251.6
     - 290.2
     - 152.4
     - 176.8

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
its contents. The first stage lies within 15 um of the west pins and the
second within 15 um of the east pins, and each side has 450 ps of the core
period outside the block.

Static IR drop
--------------

The statement of work allows a static drop of 3% of the supply on each rail,
shared between the levels because their drops add. The block's sign-off
judges its own drop from the feed points above at SS, with 2 mW on each SRAM
(an estimate), against the whole 3%. The sign-off run of the run record First
route passed that check, but its figure is not recorded, so the share that is
left for the SoC's grid up to the M7 pins is not yet stated. Until it is, you
must keep the sum of the SoC's drop to the feed points and the block's drop
within 3% of the supply on each rail.

Views
-----

``make views`` writes the hand-off views from the routed design as it stands
into ``build/views`` and never reruns a layout stage. It takes about two and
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
functional views timed a setup slack of +39.5 ps at SS and a hold slack of
+26.1 ps at SS, +16.7 ps at TT and +10.3 ps at FF.

Netlist, parasitics, layout and chain list are copies of the final ones, and
the check compares each with its source. The check then reads the abstract
and all six timing views in a fresh session. It requires VDD and VSS on M7
alone, the same signal pins in every view as in the abstract, setup and hold
arcs from every lane data pin to its lane clock in the functional views and
from every scan input to ``test_clk`` in the shift views, and clock tree arcs
in every view. It first runs on a copy of the SS functional view with one
lane data pin renamed, and must fail there (``lane2_data[7] has no setup arc
to lane2_clk``).

The views were not checked against flat timing of the block inside a parent,
and the abstract was not used to route a parent.
