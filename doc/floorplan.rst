Floorplan, clocking and power
=============================

This guide gives the physical plan of ``batis_duc`` and derives its main
sizes. Figures marked as measured come from the routed design of the release
build (run record Release 1.0, one carrier, RTL commit ff9c0db).

Size
----

The block is built with one carrier, and its measured size is the planned
size, in place of the statement of work's estimate of about 50,000 placed
instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run record
   * - Cells synthesized, one carrier
     - 65,582
     - Carrier count from the first synthesis
   * - Cells synthesized, two carriers
     - 81,540
     - Carrier count from the first synthesis
   * - Placed instances, one carrier, routed (measured)
     - 73,275
     - Release 1.0

Placed instances are the standard cells and macros without tap, fill and decap
cells. Placement adds port buffers, the clock trees and about 2,300 hold
buffers (most of them ``HB`` delay cells) to the synthesized cells. The Welch
estimator alone synthesizes to about 34,700 cells against an estimate of
17,000, mostly in the FFT's flip-flop delay lines with their hold
multiplexers. Nothing was added or cut to approach the estimate, and one
carrier is the accepted count nearest it.
The specification, section Size, breaks the cells down by unit.

Outline
-------

The die and core were frozen with the RTL at commit ff9c0db. The flow
settings of the floorplan stage hold them as figures, so every rebuild keeps
this outline.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``DIE_AREA``
     - 0 0 214.002 133.920
     - die, 214.002 x 133.920 um
   * - ``CORE_AREA``
     - 2.16 2.16 211.842 131.760
     - core, 209.682 x 129.600 um, 480 rows of 3,883 sites
   * - ``CORE_UTILIZATION``
     - 54
     - utilization from which the outline is derived (%)
   * - ``DIE_ASPECT_RATIO``
     - 0.625
     - height over width
   * - ``CORE_MARGIN``
     - 2.16
     - margin from die to core (um)
   * - ``PLACE_GROWTH``
     - 9
     - growth from the synthesized cells to the routed design (%)

The die is 28,659.1 um\ :sup:`2`, within the specification's goal of at most
28,660 um\ :sup:`2`, with a ratio of 1.598 and the long side east to west.

The frozen figures were found as follows. The core is sized so that standard
cells, taps and macros fill 54% of it once the design is routed, with its
clock trees and hold buffers. The synthesized cells are measured at the area
of their scan twins, 9% is added for placement repair, port buffers, clock
trees and hold repair, the 2,712 um\ :sup:`2` of the six macros are added and
the sum is divided by 0.54. The die is then the core with a 2.16 um margin, in
the ratio 1.6 to 1 with the long side east to west, rounded to whole rows and
sites. The growth of 9% is the one measured from the synthesized netlist to
the routed design in the run record First route, where a growth of 4% left
the routed design at 56.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells at their scan twins' area
     - 10,976 um\ :sup:`2`
   * - Macro area
     - 2,712 um\ :sup:`2`
   * - Core for 54%
     - 27,178 um\ :sup:`2`, rounded to 209.682 x 129.600 um
       (27,174.8 um\ :sup:`2`)
   * - Die
     - 214.002 x 133.920 um (ratio 1.598)
   * - Standard-cell area, routed (measured)
     - 11,606 um\ :sup:`2`
   * - Utilization, routed (measured)
     - 53.04%

The floorplan stage still derives the 54% outline from the netlist that it
reads, in the same way, and reports how far that outline lies from the frozen
die in width, height and area. A netlist that grows therefore shows in that
report and in the utilization, while the outline stays. The stage stops
before it places anything when the frozen outline can no longer hold the
design:

* its ratio lies more than 1% from 1.6 to 1, or its long side runs north to
  south,
* the core reaches outside the die, or is not a whole number of rows and
  sites,
* the three memory columns, stacked with their gaps and halo, reach above the
  lowest through-bus pins, so they would enter the corridor,
* the three columns with their channels reach west of the lane and SYSREF
  pins on the south edge.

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
``core_clk`` and ``test_clk`` enter side by side. The lane clocks enter on the
south edge beside their data, so each lane's capture flops and its short tree
sit above their pins.

Clock gates sit one level below the root of the core tree and never behind
one another. Each carrier path and the estimator have a branch gate, each of
the six macros has a gate opened by its access in that cycle, and each
register bank that loads on a minority of cycles has a gate of its own
(specification, section Clock gating). A bank inside a gated branch takes its
gate at the branch gate's level, enabled by the branch enable and its own load
together, so every register and macro of the core sees exactly one gate
between the root and its clock pin.

The insertion budget is set per domain before synthesis, at SS, from each
clock pin. Every core path is budgeted with the gate's share, since the tree
builder balances ungated leaves against gated ones.
``test_clk`` enters every domain through the same muxes, so in shift mode the
core budget applies to every domain, and its branches into the lane and ring
muxes are delayed to match.

.. list-table::
   :header-rows: 1

   * - Part of the path (SS)
     - ``core_clk``
     - ``test_clk``
     - ``laneK_clk``, ``ring_clk``
   * - port buffer and clock mux
     - 75
     - 75
     - 75
   * - trunk
     - 125
     - 125
     - 60
   * - clock gate or buffer level
     - 25
     - 25
     - none
   * - branch and leaf
     - 90
     - 90
     - 90
   * - total, against the 350 ps limit
     - 315
     - 315
     - 225

Release 1.1 measured 278.1 ps on ``core_clk`` and 298.7 ps on ``test_clk``,
whose branches into the lane and ring trees carry the added delay. Clock
buffers, muxes and gates are LVT. Skew is bounded at 80 ps in every domain.

Spare cells
-----------

Eighteen groups of spare cells serve later metal-only changes. Each group
holds two INVx2, two NAND2x1, two NOR2x1, one AO22x1 (a 2:1 multiplexer with a
spare inverter on the select, since the design has no MUX2 cell), one BUFx4
for a long net and two SDFHx1, the design's flop, with a TIELO that ties every
input and a TIEHI left free as a spare constant. That is 216 cells and
27.3 um2, all RVT, named ``spare_`` followed by the group and cell. The groups
lie on a 6 x 3 grid over the core (pitches 34.95 and 43.20 um), moved to the
nearest row with room where a point falls on a memory, a halo or the through
bus corridor, so that every row point lies within 30 um of a group. The stitch
stage places them fixed after the chains, so they join no chain, no clock tree
and no repair, and the layout check counts them and measures the spread.

Release 1.3 wires in nine of them (the BUFx4 and two INVx2 and NAND2 pairs of
group 2_1, beside the register file's flags, and two pairs of group 3_1), so
171 spares and every tie cell stay free for later changes.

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
the narrow register file showed the worst drop of the block (run record
Route with the core sized for 54% when routed).

Scan
----

Every flip-flop except those of the reset synchronizers is swapped for a scan
flop after the floorplan. The chains are stitched by location after global
placement, each within one clock domain: 15 chains on ``core_clk``, one for
each lane clock and one on ``ring_clk``. In the measured run the core chains
hold 784 or 785 flops, each lane chain 656 and the ring chain 556.
