Floorplan, clocking and power
=============================

This guide gives the physical plan of ``batis_duc_3c``, Batis-DUC at three
carriers, which this tree lays out, and derives its main sizes. The
one-carrier block ``batis_duc`` (release 1.3) and the two-carrier block
``batis_duc_2c`` (release 1.5) follow the same plan in their own outlines and
are rebuilt from their release commits. Figures marked as measured come from
the routed design of the development build at commit d53973e (run record
Release 1.6), with release 1.5's beside them where they changed.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - One carrier
     - Two carriers
     - Three carriers
   * - Cells synthesized, release RTL
     - 63,132 (release 1.3)
     - 71,133 (release 1.5)
     - 82,930
   * - Placed instances, routed (measured)
     - 69,698
     - 76,504
     - 88,389

Placed instances are the standard cells and macros without tap, fill and decap
cells. Placement adds port buffers, the clock trees and hold buffers to the
synthesized cells. The third carrier path adds about 10,300 cells and its
share of the ingress, combiner, register file and loop controller about
1,500. The specification, section Size, breaks the cells down by unit.

Outline
-------

The die and core were frozen before placement, derived from the first
three-carrier netlist with the padded loop controller (84,199 cells; the
first synthesis gave 84,150) by the method below. The flow settings
of the floorplan stage hold them as figures, so every rebuild keeps this
outline.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Meaning
   * - ``DIE_AREA``
     - 0 0 234.252 146.610
     - die, 234.252 x 146.610 um
   * - ``CORE_AREA``
     - 2.16 2.16 232.092 144.450
     - core, 229.932 x 142.290 um, 527 rows of 4,258 sites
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

The core is sized so that standard cells, taps and macros fill 54% of it once
the design is routed, with its clock trees and hold buffers. The synthesized
cells are measured at the area of their scan twins, the growth measured from
synthesis to the routed design of release 1.5 (6.0%, run record Release 1.5)
is added, then the 2,712 um\ :sup:`2` of the six macros, and the sum is
divided by 0.54. The die is the core with a 2.16 um margin, in the ratio 1.6
to 1 with the long side east to west, rounded to whole rows and sites::

    Floorplan: cells 14109.6 um2, macros 2712.0 um2, 54% outline 527 rows of 4258 sites
    Floorplan: derived die 234.252 x 146.610 um (34343.7 um2), frozen die 234.252 x 146.610 um (34343.7 um2)

The die is 34,343.7 um\ :sup:`2` with a ratio of 1.598. The sign-off
configuration holds it as a goal (``die_area_um2`` at most 34,344). Release
1.5's die is 219.240 x 136.890 um and the one-carrier block's
214.002 x 133.920 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Synthesized cells at their scan twins' area
     - 11,957.8 um\ :sup:`2`
     - 14,109.6 um\ :sup:`2`
   * - Growth
     - 6.0% (release 1.4)
     - 6.0% (release 1.5)
   * - Macro area
     - 2,712 um\ :sup:`2`
     - 2,712 um\ :sup:`2`
   * - Core for 54%
     - 214.920 x 132.570 um
     - 229.932 x 142.290 um
   * - Die
     - 219.240 x 136.890 um (30,011.8 um\ :sup:`2`)
     - 234.252 x 146.610 um (34,343.7 um\ :sup:`2`)
   * - Utilization, routed (measured)
     - 53.97%
     - 53.41%

The floorplan stage still derives the 54% outline from the netlist that it
reads and reports how far that outline lies from the frozen die. The release
RTL synthesizes to 82,930 cells, 1,269 fewer than the netlist that sized the outline, since
each carrier path now decodes its own copy of the sample phase, so the
routed utilization ends below 54%. The stage stops before it places anything
when the frozen outline can no longer hold the design:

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
     - x = 141.91 um
   * - 2
     - ``u_fft_delay1_ram`` (fakeram7_128x64)
     - ``u_fft_delay2_ram`` (fakeregfile_64x64)
     - x = 178.63 um
   * - 3
     - ``u_acc_bank0`` (fakeram_256x64)
     - ``u_acc_bank1`` (fakeram_256x64)
     - x = 215.37 um

The tallest column (two 42 um banks and a 2 um gap) ends at y = 89.52 um,
which leaves a corridor of 54.9 um along the north edge with no macro in it.
Each channel in front of a pin edge is 20 um wide, above the 18 um that keeps
its rows long enough for taps (rows under 14 um get none), and holds the logic
that drives that column. Macro stacks keep a 2 um gap on a 2.16 um step, so
their M4 pins fall on tracks.

Pins
----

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
       y = 88 um between paths 0 and 2, ``tvalid``, ``tready`` and ``tlast``
       at y = 61.6 to 62.4 um, slot 1 (bits 63:32) centred at y = 36 um
       beside path 1, each slot in bit order from the north on every fourth
       M4 track
   * - ``m_dac_*``
     - south
     - west end, x = 4 to 30 um
   * - ``laneK_*``
     - south
     - 11.5 um a lane from x = 69 um, lanes side by side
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
traverse of about 225 um is one full cycle on M4 and M6 in the corridor.

Every pin keeps its side and its order within its interface from the
one-carrier block's list, which release 1.1 placed. ``make pins-file`` moves
that list to this outline (``flow/pin_move.py``): west and east pins move up
with the through-bus pins, the clock, reset and test pins of the north centre
move with the middle, the ring pins in the north-west and the DAC pins stay,
and the lane and SYSREF pins move 24 um east (500 M5 tracks), so that the
lanes' capture registers sit east of the third path. The same step lays the
carrier stream out by slot (``CARRIER_SLOT_CENTRES``). Carrier ``c`` arrives
in slot ``c`` mod 2, so slot 0 feeds paths 0 and 2 and lies between them,
and slot 1 feeds path 1 to the south. The integration notes list every pin
that moved against release 1.5. The layout check requires each slot in bit
order, slot 1 south of slot 0 and the handshake pins between them.

Region plan
-----------

Release 1.5 filled the west half below the through-bus corridor with two
paths, the lanes, the ring FIFOs and the logic of the corridor units, and
placed 830 of path 0's registers in the corridor until a fence kept them
out. The three-carrier outline adds about 2,700 um\ :sup:`2` to that half
against about 3,400 um\ :sup:`2` for a path. Before placement each unit was
therefore given a region, with its area counted at release 1.5's placed
density (the unit's synthesized area at scan twins' area with 6.0% growth,
over 0.55), and units were moved out of the west half until three paths fit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Area at 0.55 (um\ :sup:`2`)
     - Region (x and y, um)
   * - carrier path 0
     - 3,410
     - x 8 to 112, y 86 to 113, beside slot 0
   * - carrier path 2
     - 3,410
     - x 8 to 112, y 60 to 86, beside slot 0
   * - carrier path 1
     - 3,410
     - x 8 to 65, y 12 to 60, beside slot 1
   * - carrier ingress
     - 230
     - x 2.16 to 8, y 28 to 96, at the carrier pins
   * - combiner
     - 230
     - x 8 to 40, y 2.16 to 12, at the DAC pins
   * - lanes, their FIFOs and the lane alignment
     - 3,380
     - x 65 to 122, y 2 to 60, above the lane pins, unfenced
   * - ring node, register file, loop controller and ring FIFOs
     - 2,190
     - corridor x 17.16 to 121.91, y 116.27 to 144.45 (fence)
   * - through-bus stages
     - 400
     - within 15 um of their pins in the corridor (fences)
   * - estimator
     - 10,480
     - east of x = 122, around and above the memory columns, unfenced

Against release 1.5 the ring FIFOs moved from the west half into the
corridor fence with the ring node, register file and loop controller, and
the fence now takes their logic too, so that none of it stays below the
corridor. The lanes moved 24 um east with their pins, and the estimator's
logic that sat between the lanes and the memories moved into the first
channel and above the memories. Paths 0 and 2 stop 10 um west of the first
channel, so that the lane alignment and the estimator's control can run
north and south between them and the loop controller.

Synthesis names a unit's registers and clock gates but not its logic, so the
floorplan stage traces each unit's logic back from its registers and puts a
logic cell in the unit's region when it feeds that unit alone
(``flow/floorplan.tcl``). The placer keeps every other cell out of a region,
and the repairs after placement insert their buffers outside every region, so
the carrier path, ingress and combiner regions guide global placement only
and are removed once it has placed them. The corridor and through-bus fences
stay. The layout check measures each path against the corridor, against its
slot (the middle 80% of its register heights within 5 um of the slot's pins)
and against the lanes' capture registers (the middle 80% of each lane's
capture registers in each direction).

Placement by unit
-----------------

The table gives where each unit's registers lie in the routed design (mean
and the middle 80%, um), measured on the register names.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x
     - y
   * - carrier path 0
     - 2,320
     - 53 (14 to 98)
     - 99 (88 to 111)
   * - carrier path 2
     - 2,320
     - 53 (14 to 97)
     - 73 (62 to 84)
   * - carrier path 1
     - 2,320
     - 33 (11 to 58)
     - 36 (16 to 56)
   * - carrier ingress
     - 203
     - 6 (3 to 7)
     - 69 (31 to 93)
   * - combiner
     - 170
     - 24 (16 to 33)
     - 7 (3 to 11)
   * - lanes and their FIFOs
     - 2,828
     - 91 (68 to 113)
     - 30 (10 to 53)
   * - lane alignment
     - 271
     - 91 (60 to 114)
     - 58 (20 to 115)
   * - estimator
     - 7,824
     - 169 (125 to 206)
     - 86 (26 to 131)
   * - loop controller
     - 382
     - 95 (78 to 115)
     - 134 (127 to 140)
   * - register file
     - 547
     - 93 (72 to 110)
     - 122 (117 to 129)
   * - ring node
     - 334
     - 59 (47 to 68)
     - 136 (130 to 143)
   * - request and reply FIFOs
     - 460
     - 59 (44 to 73)
     - 125 (119 to 134)

The three paths lie in bands beside their slots, path 0 to the north and
path 2 below it on either side of slot 0, path 1 beside slot 1 to the south.
The highest register of path 0 ends at y = 113.1 um, below the corridor's
floor at 116.5 um, and no path register lies over the lanes' capture
registers. The combiner lies at the DAC pins and the ingress at the carrier
pins.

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

Release 1.5 reached 333.3 ps from ``test_clk`` at SS, and the three-carrier
die is 15.0 um wider and 9.7 um taller, so the tree was planned before it
was built. The core mux and the root buffers stay at the north centre beside
the clock pins, since the sinks spread over the whole core (x 2 to 232 um,
y 2 to 144 um) and their mean lies within 25 um of the centre in x. The
farthest core sink lies about 255 um from the root along the trunk against
about 240 um in release 1.5, so with the same five levels (port buffer and
mux, root, trunk, gate level, leaf) the latest core sink was expected about
10 ps later than release 1.5's 309.5 ps, and the test clock's core branch,
fed from the test clock's root buffer since release 1.5, about 10 ps later
than the core clock. The clock tree stage reports each domain's latest sink
before routing (``7_clock_tree.log``, core clock 294.9 to 316.8 ps), and the
clock report on the routed design gives these figures at SS:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion, release 1.6 (ps)
     - Skew, release 1.6 (ps)
     - Insertion, release 1.7 (ps)
     - Skew, release 1.7 (ps)
   * - ``core_clk``
     - 314.5
     - 47.6
     - 326.5
     - 65.1
   * - ``test_clk``
     - 323.2
     - 48.7
     - 324.9
     - 65.1
   * - ``lane0_clk`` to ``lane3_clk``
     - 186.0 to 203.8
     - 21.6 to 37.2
     - 188.7 to 209.2
     - 20.9 to 35.9
   * - ``ring_clk``
     - 219.0
     - 41.0
     - 223.6
     - 39.8

The tree builder delays ``test_clk`` into the lane and ring muxes so that
their short trees end with the core's, but that balance is not stable: in
release 1.7 a netlist 244 cells larger than release 1.6's put lane 3 22 ps
after the latest core register, and shift-mode skew reached 86.0 ps after
routing. The clock tree stage therefore balances those branches itself once
the tree is built and edited. It measures, in shift mode at SS with estimated
wires, the earliest and latest arrival below each mux, and moves the test
input of each lane and ring mux to the net of the test clock tree above it
whose arrival brings the middle of that domain's range nearest the middle of
the core's. Buffers left without loads are removed, and the stage stops if
the core mux is not driven by the test clock's root buffer. The stage log
gives the ranges before and after (``Clock balance:`` lines in
``7_clock_tree.log``).

Every domain stays within 80 ps of skew and 350 ps of insertion, and the
clock report that checks it is one of the own checks of every sign-off run.
Clock buffers, muxes and gates are LVT.

Spare cells
-----------

Twenty-four groups of spare cells serve later metal-only changes. Each group
holds two INVx2, two NAND2x1, two NOR2x1, one AO22x1 (a 2:1 multiplexer with a
spare inverter on the select, since the design has no MUX2 cell), one BUFx4
for a long net and two SDFHx1, the design's flop, with a TIELO that ties every
input and a TIEHI left free as a spare constant. That is 288 cells, all RVT,
named ``spare_`` followed by the group and cell. The groups lie on a 6 x 4
grid over the core (pitches 38.3 and 35.6 um), moved to the nearest row with
room where a point falls on a memory, a halo or a through-bus stage region,
so that every row point lies within 30 um of a group. In the three-carrier
core the 6 x 4 grid leaves at most 26.2 um (measured), so it stays. The stitch stage places them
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
each lane clock and one on ``ring_clk``. The core chains hold 1,154 or 1,155 flops each,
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
