Floorplan, clocking and power
=============================

This guide gives the physical plan of ``batis_duc_2c``, Batis-DUC at two
carriers, which this tree lays out, and derives its main sizes. The
one-carrier block ``batis_duc`` (release 1.3) follows the same plan in its own
outline, and its figures stand beside the derivative's where they differ.
Figures marked as measured come from the routed design of release 1.5 (run
record Release 1.5), with release 1.4's beside them where they changed.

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
     - 75,612 (release 1.4), 71,133 (release 1.5)
     - Release 1.3, Release 1.4, Release 1.5
   * - Placed instances, routed (measured)
     - 69,698
     - 81,672 (release 1.4), 76,504 (release 1.5)
     - Release 1.2, Release 1.4, Release 1.5

Placed instances are the standard cells and macros without tap, fill and decap
cells. Placement adds port buffers, the clock trees and hold buffers to the
synthesized cells. The second carrier path adds about 10,200 cells, and the
bank gates of release 1.2 take back most of the rest of the first synthesis's
difference. The specification, section Size, breaks the cells down by unit.

Outline
-------

The die and core of release 1.5 were frozen before placement, from the
release 1.5 netlist (71,133 cells), whose crossing FIFOs write their storage
on word clock gates. The flow settings of the floorplan stage hold them as
figures, so every rebuild keeps this outline.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``DIE_AREA``
     - 0 0 219.240 136.890
     - die, 219.240 x 136.890 um
   * - ``CORE_AREA``
     - 2.16 2.16 217.080 134.730
     - core, 214.920 x 132.570 um, 491 rows of 3,980 sites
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
     - 6.0
     - growth from the synthesized cells to the routed design (%)

The die is 30,011.8 um\ :sup:`2` with a ratio of 1.602 and the long side
east to west. The sign-off configuration holds it as a goal
(``die_area_um2`` at most 30,012), below the locked goal of release 1.4's
outline (31,102). Release 1.4's die was 223.236 x 139.320 um and the
one-carrier block's is 214.002 x 133.920 um.

The core is sized so that standard cells, taps and macros fill 54% of it once
the design is routed, with its clock trees and hold buffers. The synthesized
cells are measured at the area of their scan twins, the growth measured from
synthesis to the routed design of release 1.4 is added, then the
2,712 um\ :sup:`2` of the six macros, and the sum is divided by 0.54. The die
is the core with a 2.16 um margin, in the ratio 1.6 to 1 with the long side
east to west, rounded to whole rows and sites. Release 1.4 synthesized to
12,367.2 um\ :sup:`2` at scan twins' area and routed to 13,006.9 um\ :sup:`2`
of cells and 104.8 um\ :sup:`2` of taps, a growth of 6.0% (``make
area-table`` on its release build). Release 1.2's 7.8% is no longer used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Synthesized cells at their scan twins' area
     - 12,287.4 um\ :sup:`2`
     - 11,957.8 um\ :sup:`2`
   * - Growth
     - 7.8% (release 1.2)
     - 6.0% (release 1.4)
   * - Macro area
     - 2,712 um\ :sup:`2`
     - 2,712 um\ :sup:`2`
   * - Core for 54%
     - 218.916 x 135.000 um
     - 214.920 x 132.570 um
   * - Die
     - 223.236 x 139.320 um (31,101.2 um\ :sup:`2`)
     - 219.240 x 136.890 um (30,011.8 um\ :sup:`2`)
   * - Utilization, placed (measured)
     - 52.53%
     - 52.70%
   * - Utilization, routed (measured)
     - 53.54%
     - 53.97%

The floorplan stage still derives the 54% outline from the netlist that it
reads, in the same way, and reports how far that outline lies from the frozen
die in width, height and area (0.00% on the release 1.5 netlist). A netlist
that grows therefore shows in that report and in the utilization, while the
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
     - x = 126.90 um
   * - 2
     - ``u_fft_delay1_ram`` (fakeram7_128x64)
     - ``u_fft_delay2_ram`` (fakeregfile_64x64)
     - x = 163.62 um
   * - 3
     - ``u_acc_bank0`` (fakeram_256x64)
     - ``u_acc_bank1`` (fakeram_256x64)
     - x = 200.36 um

The tallest column (two 42 um banks and a 2 um gap) ends at y = 89.52 um,
which leaves a corridor of 45.2 um along the north edge with no macro in it.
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
     - below the through bus, by slot: slot 0 (bits 31:0) centred at
       y = 88 um beside path 0, ``tvalid``, ``tready`` and ``tlast`` at
       y = 67.6 to 68.4 um, slot 1 (bits 63:32) centred at y = 48 um beside
       path 1, each slot in bit order from the north on every fourth M4
       track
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

Every pin except the carrier stream keeps its side and its order within its
interface from the one-carrier block's list, which release 1.1 placed.
``make pins-file`` moves that list to this outline (``flow/pin_move.py``):
west and east pins move up with the through-bus pins by 2.880 um, 15 pairs of
M4 and M6 tracks, the clock, reset and test pins of the north centre move
with the middle by 2.640 um, and the ring pins in the north-west and every
south pin stay where they were. Against release 1.4 the through bus lies
2.496 um lower and the north centre 1.968 um further west. The same step
lays the carrier stream out by slot (``CARRIER_SLOT_CENTRES``), each slot's
32 bits 0.384 um apart on M4, so that each carrier path takes its inputs from
the pins beside it. The floorplan stage places the 962 pins as the list gives
them, and the layout check requires each slot in bit order, slot 1 south of
slot 0 and the handshake pins between them.

The corridor under the through bus (from 2 um below its lowest pin to the
north edge) holds no carrier path register. Without a fence, placement put
830 of path 0's 2,326 registers there, since the two paths and the lanes fill
the west half below it. A region over the corridor's west part, from the end
of the west through-bus stage region to the first memory channel
(x = 17.16 to 106.90 um), holds the registers of the ring node, the register
file and the loop controller, which serve the ring pins on the north edge.
The placer keeps every other cell out of a region, so the carrier paths stay
below it. The logic of the three units, which synthesis leaves unnamed, sits
just below the region, and the spare groups may stand in it. The layout
check measures the highest carrier path register against the corridor.

Placement by unit
-----------------

Placement follows the data flow from the pins. The table gives where each
unit's registers lie in the routed design (mean and the middle 80%, um),
measured on the register names, since synthesis leaves the logic unnamed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x
     - y
   * - carrier path 0
     - 2,315
     - 38 (8 to 83)
     - 79 (62 to 98)
   * - carrier path 1
     - 2,315
     - 33 (7 to 68)
     - 36 (8 to 59)
   * - carrier ingress
     - 137
     - 5 (2 to 6)
     - 64 (37 to 90)
   * - combiner
     - 170
     - 38 (30 to 52)
     - 27 (20 to 33)
   * - lanes and their FIFOs
     - 2,828
     - 88 (63 to 107)
     - 34 (10 to 62)
   * - lane alignment
     - 271
     - 98 (91 to 108)
     - 53 (21 to 92)
   * - estimator
     - 7,578
     - 161 (118 to 193)
     - 72 (17 to 122)
   * - loop controller
     - 362
     - 82 (36 to 105)
     - 115 (107 to 128)
   * - register file
     - 442
     - 91 (77 to 103)
     - 113 (107 to 118)
   * - ring node
     - 334
     - 61 (47 to 74)
     - 110 (107 to 113)
   * - request and reply FIFOs
     - 460
     - 66 (53 to 78)
     - 94 (88 to 99)

Both carrier paths fill the west half below the corridor, path 0 beside
slot 0 and path 1 beside slot 1 to the south, and the combiner lies
south-west of them, above the DAC pins. The highest register of path 0 ends
at y = 105.8 um, below the corridor's floor at 106.75 um. The ring node,
register file and loop controller hold the corridor's west part, beside the
ring pins, with the ring FIFOs below them. The lanes and their FIFOs moved
east of release 1.4's place (mean x = 88 against 66 um), since the two
carrier paths now reach down to the south edge west of them. Release 1.4's
table (run record Release 1.4) placed path 0 north of path 1 with its top in
the corridor and the register file in the middle of the west half.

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

Each word of the six crossing FIFOs has a gate of its own on its write clock,
72 in all, with no reset term (specification, section Clock gating). The tree
builder gives every word gate a subtree, three to nine large buffers for 33
or 44 flops, 271 buffers in all. On the lane and ring clocks, whose periods
leave nanoseconds to spare, the clock tree stage removes those buffers and
drives each word's flops straight from its gate (259 buffers under 57 gates),
which the repair then sizes for the load. The reply FIFO's four words on the
core clock keep their subtrees.

Each macro gate is a sink at leaf level, so the macro saw the clock after the
gate and its buffer, about 20 ps after the registers that drive its inputs,
and its 50 ps hold arc then needed hold cells on nearly every input of the
FFT delay and overlap memories. The clock tree stage moves each macro gate
one level up the tree, keeping the buffer that drives the macro's pin. The
paths into the macros keep over 200 ps of setup slack at SS. Hold cells on
memory inputs fell from 471 to 318 (550 in release 1.4). A first try that
also removed the buffer behind the gate gained nothing, because the gate then
drove the macro's pin over the wire from its own place (48.8 ps against
12.1 ps for the gate alone).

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
