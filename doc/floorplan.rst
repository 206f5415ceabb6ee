Floorplan, clocking and power
=============================

This guide gives the physical plan of ``batis_duc_2c``, Batis-DUC at two
carriers, which this tree lays out, and derives its main sizes. The
one-carrier block ``batis_duc`` (release 1.3) follows the same plan in its own
outline, and its figures stand beside the derivative's where they differ.
Figures marked as measured come from the routed design of the release 1.4
build (run record Release 1.4).

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - One carrier
     - Two carriers
     - Run record
   * - Cells synthesized, first synthesis
     - 65,582
     - 81,540
     - Carrier count from the first synthesis
   * - Cells synthesized, release RTL
     - 63,132 (release 1.3)
     - 75,612 (release 1.4)
     - Release 1.3, Release 1.4
   * - Placed instances, routed (measured)
     - 69,698
     - 81,672
     - Release 1.2, Release 1.4

Placed instances are the standard cells and macros without tap, fill and decap
cells. Placement adds port buffers, the clock trees and hold buffers to the
synthesized cells. The second carrier path adds about 10,200 cells, and the
bank gates of release 1.2 take back most of the rest of the first synthesis's
difference. The specification, section Size, breaks the cells down by unit.

Outline
-------

The die and core were frozen before placement, from the first two-carrier
netlist of release 1.4 (74,805 cells). The flow settings of the floorplan stage hold them as
figures, so every rebuild keeps this outline.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``DIE_AREA``
     - 0 0 223.236 139.320
     - die, 223.236 x 139.320 um
   * - ``CORE_AREA``
     - 2.16 2.16 221.076 137.160
     - core, 218.916 x 135.000 um, 500 rows of 4,054 sites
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
     - 7.8
     - growth from the synthesized cells to the routed design (%)

The die is 31,101.2 um\ :sup:`2` with a ratio of 1.602 and the long side
east to west. The sign-off configuration holds it as a goal
(``die_area_um2`` at most 31,102). The one-carrier block's die is
214.002 x 133.920 um.

The core is sized so that standard cells, taps and macros fill 54% of it once
the design is routed, with its clock trees and hold buffers. The synthesized
cells are measured at the area of their scan twins, the growth measured from
synthesis to the routed design of release 1.2 is added, then the
2,712 um\ :sup:`2` of the six macros, and the sum is divided by 0.54. The die
is the core with a 2.16 um margin, in the ratio 1.6 to 1 with the long side
east to west, rounded to whole rows and sites. Release 1.2 synthesized to
10,278.8 um\ :sup:`2` at scan twins' area and routed to 10,984.4 um\ :sup:`2`
of cells and 96.4 um\ :sup:`2` of taps, a growth of 7.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells at their scan twins' area
     - 12,287.4 um\ :sup:`2`
   * - Growth, release 1.2 synthesized to routed
     - 7.8%
   * - Macro area
     - 2,712 um\ :sup:`2`
   * - Core for 54%
     - 29,551.5 um\ :sup:`2`, rounded to 218.916 x 135.000 um
       (29,553.7 um\ :sup:`2`)
   * - Die
     - 223.236 x 139.320 um (ratio 1.602)
   * - Utilization, placed (measured)
     - 52.53%
   * - Utilization, routed (measured)
     - 53.54%

The floorplan stage still derives the 54% outline from the netlist that it
reads, in the same way, and reports how far that outline lies from the frozen
die in width, height and area: 0.00% on the netlist it was frozen from, and
+0.51% on the release netlist (75,612 cells, 12,367.2 um\ :sup:`2` at scan
twins' area), whose carrier ingress counts by cases. A netlist that
grows therefore shows in that report and in the utilization, while the
outline stays. The stage stops before it places anything when the frozen
outline can no longer hold the design:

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
     - x = 130.90 um
   * - 2
     - ``u_fft_delay1_ram`` (fakeram7_128x64)
     - ``u_fft_delay2_ram`` (fakeregfile_64x64)
     - x = 167.62 um
   * - 3
     - ``u_acc_bank0`` (fakeram_256x64)
     - ``u_acc_bank1`` (fakeram_256x64)
     - x = 204.36 um

The tallest column (two 42 um banks and a 2 um gap) ends at y = 89.52 um,
which leaves a corridor of 47.6 um along the north edge with no macro in it.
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
traverse of about 210 um is one full cycle on M4 and M6 in the corridor.

Every pin keeps its side and its order within its interface from the
one-carrier block's list, which release 1.1 placed. ``make pins-file`` moves
that list to this outline (``flow/pin_move.py``): west and east pins move up
with the through-bus pins by 5.376 um, 28 pairs of M4 and M6 tracks, the
clock, reset and test pins of the north centre move with the middle by
4.608 um, and the ring pins in the north-west and every south pin stay where
they were. The floorplan stage places the 962 pins as the moved list gives
them.

Placement by unit
-----------------

Placement follows the data flow from the pins. The table gives where each
unit's registers lie in the placed design (mean and the middle 80%, um),
measured on the register names, since synthesis leaves the logic unnamed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x
     - y
   * - carrier path 0
     - 2,326
     - 49 (24 to 76)
     - 102 (75 to 128)
   * - carrier path 1
     - 2,326
     - 31 (7 to 66)
     - 65 (42 to 91)
   * - carrier ingress
     - 137
     - 7 (3 to 10)
     - 96 (83 to 106)
   * - combiner
     - 172
     - 35 (26 to 48)
     - 33 (25 to 39)
   * - lanes and their FIFOs
     - 2,845
     - 66 (17 to 105)
     - 22 (5 to 41)
   * - lane alignment
     - 274
     - 94 (36 to 118)
     - 35 (19 to 61)
   * - estimator
     - 7,613
     - 162 (121 to 198)
     - 85 (29 to 128)
   * - loop controller
     - 369
     - 102 (89 to 116)
     - 69 (50 to 96)
   * - register file
     - 461
     - 101 (91 to 110)
     - 70 (55 to 88)
   * - ring node
     - 334
     - 76 (68 to 84)
     - 126 (117 to 135)

Both carrier paths fill the west half, path 0 north of path 1, beside the
carrier stream pins (y = 89.0 to 109.0 um), and the combiner lies south-west
of them, above the DAC pins. The top of path 0 reaches into the corridor's
west end, under the through bus, which crosses on M4 and M6. The register file
sits between the carrier paths, the lanes and the estimator, whose settings it
holds, rather than in the north-west. The one-carrier pin order puts most of
slot 1 (``s_carrier_tdata[58:32]``) north of slot 0, so the two slots' pins
share the 20 um band and neither path lies beside its own slot alone.
Placement follows the netlist and is not steered by unit: an earlier netlist
of the same function placed path 1 north of path 0. Fencing the units into
the plan's places was tried and dropped, because the placer keeps every
other cell out of a unit's region, so the regions kept out the units' own
logic, which synthesis leaves unnamed, and the spare groups, and detailed
placement failed on 36 overlapping spare cells (run record Release 1.4,
section Floorplan).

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

Twenty-four groups of spare cells serve later metal-only changes. Each group
holds two INVx2, two NAND2x1, two NOR2x1, one AO22x1 (a 2:1 multiplexer with a
spare inverter on the select, since the design has no MUX2 cell), one BUFx4
for a long net and two SDFHx1, the design's flop, with a TIELO that ties every
input and a TIEHI left free as a spare constant. That is 288 cells, all RVT,
named ``spare_`` followed by the group and cell. The groups lie on a 6 x 4
grid over the core (pitches 36.5 and 33.8 um), moved to the nearest row with
room where a point falls on a memory, a halo or a through-bus stage region,
so that every row point lies within 30 um of a group. The one-carrier block's
6 x 3 grid would leave points 29 to 30 um from a group in this core; the
6 x 4 grid leaves at most 26.7 um (measured). The stitch stage places them
fixed after the chains, so they join no chain, no clock tree and no repair,
and the layout check counts them and measures the spread. None is used.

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
each lane clock and one on ``ring_clk``. The core chains hold 970 flops each,
each lane chain 659 and the ring chain 562.

Once the clock trees are built, each chain is ordered again by clock leaf
(``flow/scan_order.tcl``): it keeps its flops and its tail, which is never a
synchronizer's first stage, its flops are grouped by the leaf buffer that
clocks them, the groups are taken in the order in which the placed chain
first reaches them, and the flops of a group in their placed order. A hop
then crosses from one leaf to another only at a group's end, where the skew
between two leaves needs a hold buffer in shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First two-carrier netlist, placed order
     - First two-carrier netlist, by leaf
     - Release 1.4, by leaf
   * - scan hops
     - 14,979
     - 17,728
     - 17,728
     - 17,728
   * - hops across clock leaves
     - 5,725
     - 7,034
     - 1,093
     - 1,107
   * - hold buffers on scan hops
     - 837
     - 1,152
     - 147
     - 112
