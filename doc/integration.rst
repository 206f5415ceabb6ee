Integration notes
=================

``batis_duc`` is a hard block for one transmit path of the radio unit SoC,
which places eight of them. It is one flat ASAP7 block with its own clocks,
resets and scan chains, built with one carrier. These notes give what you need
to place it, feed it and time it in the SoC. Figures come from the routed
design of the run record Route with the core sized for 54% when routed (Route
sized below), and from ``make views`` on that design. The sign-off command
passes whole on that design (run record Whole sign-off runs, section Second
run). That design was built in a working build folder, and its figures will
be replaced by those of a clean rebuild.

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
those arrivals (``make clock-report`` on the routed design of the run record
Route sized).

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
     - 277.4
     - 170.2
     - 20.8
     - 17.3
   * - ``lane0_clk``
     - 8.138 ns
     - func
     - 166.2
     - 97.5
     - 5.3
     - 3.7
   * - ``lane1_clk``
     - 8.138 ns
     - func
     - 155.0
     - 91.7
     - 5.7
     - 4.6
   * - ``lane2_clk``
     - 8.138 ns
     - func
     - 148.9
     - 88.0
     - 3.3
     - 3.2
   * - ``lane3_clk``
     - 8.138 ns
     - func
     - 163.2
     - 95.3
     - 5.7
     - 4.0
   * - ``ring_clk``
     - 10 ns
     - func
     - 153.3
     - 90.2
     - 3.6
     - 4.6
   * - ``test_clk``
     - 10 ns
     - shift
     - 299.6
     - 181.3
     - 22.4
     - 17.3

The whole sign-off run on this layout gives a mean arrival at the port
registers of 243.8 ps for ``core_clk`` and 265.7 ps for ``test_clk`` at SS,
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
     - 225.0
     - 259.5
     - 169.9
     - 197.2
     - 137.9
     - 161.6
   * - ``lane0_clk``
     - 140.3
     - 153.1
     - 104.8
     - 114.4
     - 84.0
     - 92.1
   * - ``lane1_clk``
     - 128.4
     - 142.8
     - 96.3
     - 107.0
     - 77.9
     - 86.8
   * - ``lane2_clk``
     - 124.2
     - 136.6
     - 93.2
     - 102.4
     - 75.4
     - 83.1
   * - ``lane3_clk``
     - 137.0
     - 150.2
     - 101.9
     - 111.8
     - 81.9
     - 90.0
   * - ``ring_clk``
     - 128.5
     - 140.7
     - 95.3
     - 105.2
     - 76.5
     - 85.1
   * - ``test_clk``
     - 241.3
     - 277.3
     - 181.7
     - 209.0
     - 147.3
     - 170.9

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

At the workload the block draws 63.3 mW at SS in the functional mode. The
sign-off command took the activity from the testbench's workload run
(``test=workload``) on the routed netlist with ``core_clk`` at 904.2 ps, and
the power from the extracted parasitics. Its report line, from the whole
sign-off run on the routed design (run record Whole sign-off runs, section
Second run)::

    63.33 mW on the run test=workload, mode func, corner SS

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - registers
     - 15.7
   * - logic
     - 8.9
   * - clock trees and gates
     - 5.0
   * - memories
     - 33.7
   * - total
     - 63.3

The memories have a typical view only. Their share is the power of that view
plus the 2 mW a memory that the specification takes as an estimate, so the
total is an estimate too. The activity comes from a simulation without cell
delays, so glitch power is left out.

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
     - 54% target, 53.70% routed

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
functional views timed a setup slack of +43.1 ps at SS and a hold slack of
+28.5 ps at SS, +17.5 ps at TT and +8.6 ps at FF.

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
* The DRC deck ran on 62 of the die's 308 windows. 28,859 markers in 14 rules
  that stock blocks break too were not judged. The memories were black boxes,
  taken as the pins of their abstracts.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the cell
  pins without extracting devices, and the memories were black boxes.
* At the time of the whole sign-off run the hand-off views had not been tried
  in a parent level. They were not checked against flat timing of the block
  inside a parent, and the abstract was not used to route a parent.
* No ``make signoff`` from a clean checkout has run yet. Every figure here
  comes from the working build of Route sized and the sign-off run on it.

Parent-level check
------------------

``make check-parent`` places the block in a small parent level, times its
ports from the parent's side with the hand-off views, as the SoC will, and
compares every figure with the block's own timing. The parent
(``checks/parent/parent.v``) contains ``batis_duc`` as ``u_duc``, with each
pin wired to a parent port of the same name. Each of six sessions reads the
abstract and one timing view (one mode at one corner, because with several
corners loaded a view can take another corner's delays). It floorplans a die
20 um larger than the block on every side, places ``u_duc`` in the middle as
a macro and checks that every pin lies on the edge from which the parent
routes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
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

The session then reads the parent constraints of its mode
(``checks/parent/func.sdc`` or ``shift.sdc``) and writes the setup and hold
slack of every port. These constraints carry the specification's budgets
(section Port budgets) with the block's port driver, 5 fF loads and clock
uncertainties. Lane data counts from its lane clock at the pin, 0.4 to
2.85 ns. Every other budget counts from an SoC register whose tree is
balanced to the block's. That register sees the clock at the block's clock
pin plus the midpoint of the view's clock tree arcs, with the 5% early and
late derates of the block's own constraints. The parent's wires are ideal.

The timing views are written without OCV derates, as is usual for a block
model. The parent constraints therefore derate the cell delays of ``u_duc``
like those of any other cell, by 0.95 early and 1.05 late, the figures of the
block's own constraints. The block derates cell and net delays on clock and
data paths alike, and every clock-to-output arc of a view holds both, so one
cell delay derate on the instance stands for them. The block gives its
memories twice that derate, but the worst setup and hold path to every output
at SS in both modes passes through no memory. A cell delay derate leaves the
view's setup and hold arcs unchanged, and these already agree with the block
(every input slack was the same with and without it). When you time the block
from the views, you must derate its instance with your own OCV figures in the
same way. Without a derate its outputs were 7.5 to 28.2 ps optimistic
(``make check-parent`` with the scripts of commit 7ff42a2).

The block's figures come from its own timing of the same ports at the same
corner. A session for each mode and corner reads the netlist and parasitics
of the views folder with the mode's constraints. Its lane figures equal those
of the lane interface timing guide.

Tolerance
~~~~~~~~~

Two things differ between a port's slack in the block and in the parent.

The first is the register on the other side of the port. The block counts
each budget of a clock from one of its own registers near the mean arrival,
at that register's late arrival for setup and its early arrival for hold, and
it credits an output path with the clock path that this register shares with
the launching register. The parent counts from the SoC register described
above. Both sessions report this reference arrival for every port, and the
check takes the difference out of the slack difference. The reference
difference is bounded on its own. The block's register arrives within the
view's insertion range, so within half the range of its midpoint. Its early
and late arrivals spread beyond the 5% derate because the early and late
analysis also take smaller and larger slews, which is allowed for with up to
another 5% of the midpoint.

.. list-table:: Bound on the reference difference (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 29.7
     - 22.9
     - 19.3
   * - ``ring_clk``
     - 13.2
     - 10.0
     - 8.4
   * - ``test_clk``
     - 31.2
     - 23.5
     - 19.8
   * - ``laneK_clk`` (data from the pin)
     - 0.5
     - 0.5
     - 0.5

The second is the boundary model with its driver and load, allowed 5 ps
(``PARENT_MODEL_TOLERANCE``). In
the block the port driver feeds the routed port net (6.4 fF on ``sysref``,
with its resistance), and in the parent it feeds the view's lumped pin
capacitance. That moves the driver's delay and the slew at the first cell by
up to about 2 ps. The view keeps one arc for each pin and edge, the worst
over every path from the pin, at slews of 0, 5, 10, 20 and 40 ps, and the
parent interpolates between these points, which allows another 3 ps.

A port passes when its slack difference, with the reference difference taken
out, lies within 5 ps and the reference difference lies within its bound.
The slack difference alone can therefore reach 5 ps plus the bound, for
example 34.7 ps for ``core_clk`` at SS and 5.5 ps for lane data.

Before the six sessions, the check runs four bad inputs and must fail on
each for the stated reason. A copy of the SS functional view without the
setup and hold arcs of ``lane1_data[12]`` fails with ``lane1_data[12] has no
constrained setup path``. A copy of the abstract with ``thru_out[5]`` on the
west edge fails with ``thru_out[5] on the west edge, not east``. The SS
session given the TT view fails with 1,432 reference differences. The SS
session with functional constraints that lack the derate on ``u_duc`` fails
with model differences on all 710 output checks and on no input, the first
being ``thru_out[271]`` in setup, 20.2 ps apart beyond the reference.

Results
~~~~~~~

The figures come from ``make check-parent`` on ``build/views``, the views of
the routed design of the run record Route sized, with the scripts of commit
0e157a5. It took 2 min 17 s on 2 threads, of which each functional block
session took 32 to 33 s, each shift block session 10 to 12 s, and each bad
input and parent session a second or less. A copy of the views written by
``make views`` into another folder from the same routed design (7 min 5 s on
2 threads) is identical to ``build/views``, and the same check on that copy
passed with the same figures (2 min 10 s).

.. list-table:: Worst slack of each interface, block against parent, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Check
     - SS block
     - SS parent
     - TT block
     - TT parent
     - FF block
     - FF parent
   * - ``thru_in``
     - setup
     - 149.1
     - 155.0
     - 248.9
     - 251.1
     - 295.2
     - 297.4
   * - ``thru_in``
     - hold
     - 93.9
     - 108.2
     - 52.0
     - 62.2
     - 28.5
     - 36.6
   * - ``thru_out``
     - setup
     - 177.8
     - 175.8
     - 262.6
     - 261.1
     - 310.0
     - 308.7
   * - ``thru_out``
     - hold
     - 91.9
     - 82.3
     - 61.0
     - 52.1
     - 41.5
     - 34.7
   * - ``s_carrier_tdata``, ``tvalid``, ``tlast``
     - setup
     - 152.0
     - 158.0
     - 273.0
     - 275.4
     - 334.7
     - 336.9
   * - ``s_carrier_tdata``, ``tvalid``, ``tlast``
     - hold
     - 74.1
     - 87.9
     - 46.2
     - 56.1
     - 28.8
     - 36.6
   * - ``s_carrier_tready``
     - setup
     - 194.5
     - 185.4
     - 285.7
     - 283.9
     - 343.9
     - 338.9
   * - ``s_carrier_tready``
     - hold
     - 142.6
     - 125.9
     - 88.1
     - 79.0
     - 62.6
     - 52.0
   * - ``m_dac_tdata``, ``tvalid``
     - setup
     - 109.8
     - 100.7
     - 208.3
     - 206.7
     - 271.8
     - 266.5
   * - ``m_dac_tdata``, ``tvalid``
     - hold
     - 110.3
     - 93.7
     - 65.4
     - 56.5
     - 45.9
     - 35.2
   * - ``m_dac_tready``
     - setup
     - 67.2
     - 73.1
     - 192.1
     - 194.5
     - 256.0
     - 258.1
   * - ``m_dac_tready``
     - hold
     - 89.9
     - 103.7
     - 54.2
     - 64.1
     - 35.0
     - 42.8
   * - ``sysref``
     - setup
     - 251.9
     - 256.7
     - 327.2
     - 328.3
     - 362.1
     - 363.2
   * - ``sysref``
     - hold
     - 85.3
     - 101.0
     - 49.1
     - 60.8
     - 29.6
     - 39.0
   * - ``laneK_data``, worst lane
     - setup
     - 4,901.4
     - 4,901.8
     - 4,965.2
     - 4,965.5
     - 4,993.1
     - 4,993.3
   * - ``laneK_data``, worst lane
     - hold
     - 407.4
     - 407.7
     - 393.1
     - 393.1
     - 380.6
     - 380.7
   * - ``ring_*`` inputs
     - setup
     - 3,542.4
     - 3,548.2
     - 3,919.1
     - 3,923.3
     - 4,126.9
     - 4,130.4
   * - ``ring_*`` inputs
     - hold
     - 44.0
     - 48.9
     - 22.0
     - 24.9
     - 11.7
     - 13.6
   * - ``ring_out_*``
     - setup
     - 4,444.0
     - 4,433.8
     - 4,531.6
     - 4,523.9
     - 4,582.0
     - 4,575.6
   * - ``ring_out_*``
     - hold
     - 118.3
     - 109.4
     - 76.0
     - 69.8
     - 51.7
     - 47.1

.. list-table:: Worst slack in scan shift, block against parent (ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS block
     - SS parent
     - TT block
     - TT parent
     - FF block
     - FF parent
   * - ``scan_in``
     - setup
     - 4,421.2
     - 4,426.6
     - 4,507.6
     - 4,511.9
     - 4,555.9
     - 4,558.5
   * - ``scan_in``
     - hold
     - 40.8
     - 51.3
     - 22.5
     - 31.2
     - 11.2
     - 17.1
   * - ``scan_out``
     - setup
     - 4,345.0
     - 4,351.2
     - 4,461.9
     - 4,467.5
     - 4,527.5
     - 4,530.9
   * - ``scan_out``
     - hold
     - 102.7
     - 90.7
     - 71.4
     - 59.4
     - 48.4
     - 41.3
   * - other inputs
     - setup
     - 3,539.9
     - 3,545.3
     - 3,915.0
     - 3,919.3
     - 4,123.0
     - 4,125.6
   * - other inputs
     - hold
     - 76.4
     - 86.9
     - 46.2
     - 54.9
     - 29.6
     - 35.7
   * - other outputs
     - setup
     - 4,402.6
     - 4,408.7
     - 4,501.5
     - 4,507.0
     - 4,560.0
     - 4,563.5
   * - other outputs
     - hold
     - 98.2
     - 79.8
     - 59.2
     - 50.8
     - 41.1
     - 33.9

Every abstract pin lay on its edge in all six sessions, and every port that
is constrained in the block was constrained in the parent and the other way
round (876 of 908 functional ports and 915 of 955 in shift, the others being
the unused upper half of ``s_carrier_tdata`` and ports held constant by the
mode). The reference differences stayed within their bounds, the largest
being 16.7 ps for ``core_clk``, 10.0 ps for ``ring_clk`` and 23.0 ps for
``test_clk``, all at SS. The next table gives what remained of each slack
difference with the reference taken out.

.. list-table:: Model difference, parent less block, over all ports (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Inputs and lane data
     - Outputs
   * - func
     - SS
     - -0.7 to 3.1
     - -0.4 to 0.4
   * - func
     - TT
     - -1.0 to 3.7
     - -0.4 to 0.3
   * - func
     - FF
     - -0.9 to 2.4
     - -0.3 to 0.3
   * - shift
     - SS
     - -0.5 to 3.5
     - -0.5 to 0.6
   * - shift
     - TT
     - -0.8 to 4.0
     - -0.4 to 0.5
   * - shift
     - FF
     - -0.7 to 2.6
     - -0.4 to 0.4

Every port agrees within the 5 ps at every corner of both modes, so
``make check-parent`` passes. The outputs agree within 0.6 ps because the
block's own 5% derate on ``u_duc`` scales each clock-to-output arc as the block
scales its paths. For ``thru_out[167]`` at SS the view's late arc of 458.0 ps,
derated by 5%, gives 480.9 ps against the block's own 480.6 ps, and its
setup slack lies 0.2 ps from the block's once the reference is taken out. The
inputs keep their differences of up to 4.0 ps, within what the port driver and
the view's slew points allow (section Tolerance).

The check did not cover the following:

* The parent's wires are ideal. No parent was routed to the abstract, and no
  parasitics of a parent were extracted.
* Core reset, lane resets and the scan ports in the functional mode were not
  compared, nor the clock tree arcs' use by a clock tree builder.
* The SoC register's insertion is the view's midpoint, not the arrival of a
  built SoC tree.
* Only the block's own derates of 5% were applied to ``u_duc``. The memories'
  10% was not applied, because no worst output path at SS passes through a
  memory. Paths at TT and FF were not searched for memories.
* Only the views of one routed design were tried.
