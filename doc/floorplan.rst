Floorplan, clocking and power
=============================

This guide gives the physical plan of ``batis_duc`` and derives its main
sizes. Figures marked as measured come from the routed run recorded in
``runs/route-sized.rst`` (one carrier, RTL commit ff9c0db). The flow computes
the outline from the netlist at every run, so the figures follow the RTL.

Outline
-------

The core is sized so that standard cells, taps and macros fill 54% of it once
the design is routed, with its clock trees and hold buffers. The floorplan
stage measures the synthesized cells at the area of their scan twins, adds 9%
for placement repair, port buffers, clock trees and hold repair, adds the
2,712 um2 of the six macros and divides by 0.54. The die is then the core with
a 2.16 um margin, in the ratio 1.6 to 1 with the long side east to west. The
growth of 9% is the one measured from the synthesized netlist to the routed
design in ``runs/route-first.rst``, where a growth of 4% left the routed
design at 56.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells at their scan twins' area
     - 10,976 um2
   * - Macro area
     - 2,712 um2
   * - Core
     - 209.68 x 129.60 um
   * - Die
     - 214.00 x 133.92 um (ratio 1.598)
   * - Standard-cell area, routed (measured)
     - 11,784 um2
   * - Utilization, routed (measured)
     - 53.70%
   * - Placed instances, cells and macros without taps, fill or decap
       (measured)
     - 74,966

Memories
--------

The six macros stand in three columns in the south-east, flush with the south
edge, the easternmost column flush with the east edge. Their pins are on the
west edge of each macro (M4), so every macro is placed in its own orientation
(R0) and faces a channel to the west. The columns follow the data flow from
west to east.

.. list-table::
   :header-rows: 1

   * - Column
     - Bottom
     - Top
     - West edge (measured)
   * - 1
     - ``u_overlap_ram`` (fakeram7_128x64)
     - ``u_window_ram`` (fakeram7_256x32)
     - x = 121.66 um
   * - 2
     - ``u_fft_delay1_ram`` (fakeram7_128x64)
     - ``u_fft_delay2_ram`` (fakeregfile_64x64)
     - x = 158.38 um
   * - 3
     - ``u_acc_bank0`` (fakeram_256x64)
     - ``u_acc_bank1`` (fakeram_256x64)
     - x = 195.12 um

The tallest column (two 42 um banks and a 2 um gap) ends at y = 89.52 um,
which leaves a corridor of 42.2 um along the north edge with no macro in it.
Each channel in front of a pin edge is 20 um wide, above the 18 um that keeps
its rows long enough for taps (rows under 14 um get none), and holds the logic
that drives that column. Macro stacks keep a 2 um gap on a 2.16 um step, so
their M4 pins fall on tracks.

Pins and regions
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``thru_in``
     - west
     - top of the edge, alternating M4 and M6
   * - ``thru_out``
     - east
     - the same heights as ``thru_in``
   * - ``s_carrier_*``
     - west
     - below the through bus
   * - ``m_dac_*``
     - south
     - west end, x = 4 to 30 um
   * - ``laneK_*``
     - south
     - 11.5 um a lane from x = 45 um, lanes side by side
   * - ``sysref``
     - south
     - east of the lanes
   * - ``ring_*``
     - north
     - west part
   * - ``core_clk``, ``test_clk``
     - north
     - centre, side by side
   * - ``core_rst_n``, ``test_mode``, ``scan_*``
     - north
     - within 20 um of the centre

The through bus has exactly two register stages. The first is kept within
15 um of the west pins and the second within 15 um of the east pins, so the
traverse of about 200 um is one full cycle on M4 and M6 in the corridor.

Clocking
--------

Every clock port has a ``clock_mux`` at its pin, which selects ``test_clk``
while ``test_mode`` is 1. The core tree starts at the north centre, where
``core_clk`` and ``test_clk`` enter side by side. Clock gates for the carrier
path and the estimator sit near the root. All six macros are clocked from the
ungated branch. The lane clocks enter on the south edge beside their data, so
each lane's capture flops and its short tree sit above its pins.

.. list-table::
   :header-rows: 1

   * - Insertion budget from the ``core_clk`` pin (SS)
     - ps
   * - port buffer and clock mux
     - 75
   * - trunk
     - 125
   * - clock gate
     - 25
   * - branch and leaf
     - 90
   * - total, against the 350 ps limit
     - 315

Clock buffers, muxes and gates are LVT. Skew is bounded at 80 ps in every
domain.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch) carry the current across the core, and M7
straps (0.544 um, 10.8 um pitch) are the block's supply pins. The parent feeds
them from M8 straps that cross every 21.6 um, so the static drop is judged
with sources only at those crossings. The M6 to M7 vias are spaced at 78 nm
to meet the via spacing rule. Each macro draws its current through thin M4
bars, so the macros get M5 straps of their own at a 1.08 um pitch, joined to
the M4 bars below and the M6 straps above. With only the core's 5.4 um straps,
the narrow register file showed the worst drop of the block
(``runs/route-sized.rst``).

Scan
----

Every flip-flop except those of the reset synchronizers is swapped for a scan
flop after the floorplan. The chains are stitched by location after global
placement, each within one clock domain: 15 chains on ``core_clk``, one for
each lane clock and one on ``ring_clk``. In the measured run the core chains
hold 784 or 785 flops, each lane chain 656 and the ring chain 556.
