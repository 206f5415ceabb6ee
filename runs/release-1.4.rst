Release 1.4
===========

Cause
-----

The SoC's transmit paths that carry two carriers need Batis-DUC built at
``NUM_CARRIERS`` 2, which had never been laid out. Release 1.4 is that
derivative, ``batis_duc_2c``: a top that holds ``batis_duc`` at two carriers
as ``u_duc``, with every port passed through, so that its LEF macro, Liberty
cell, GDS structure and netlist module never collide with the one-carrier
block's in an SoC that places both. Its function is release 1.3's: the RTL of
record now carries release 1.3's rule for FLAGS 23:20, whose patches were
folded into ``rtl/``, ``model/`` and ``tb/``. Release 1.3 itself is rebuilt
from its release commit (``make signoff-1.3``).

Outline
-------

The outline was derived and frozen from the first two-carrier synthesis of
the release RTL, before placement (floorplan guide, section Outline). The
growth is the one measured on release 1.2, from its synthesized netlist at
scan twins' area to its routed cells and taps::

    Floorplan: cells 10278.8 um2, macros 2712.0 um2, 54% outline 467 rows of 3785 sites     (release 1.2)
    release 1.2 routed: cells 10984.4 um2, taps 96.4 um2, macros 2712.0 um2 -> growth 7.8%
    Floorplan: cells 12287.4 um2, macros 2712.0 um2, 54% outline 500 rows of 4054 sites     (release 1.4)
    Floorplan: derived die 223.236 x 139.320 um (31101.2 um2), frozen die 223.236 x 139.320 um (31101.2 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die
     - 214.002 x 133.920 um, 28,659.1 um2
     - 223.236 x 139.320 um, 31,101.2 um2
   * - Core rows and sites
     - 480 x 3,883
     - 500 x 4,054
   * - Utilization, placed and routed
     - 50.76% routed
     - 52.53% placed, 53.54% routed
   * - Spare grid, farthest row point
     - 6 x 3, 29.9 um
     - 6 x 4, 26.7 um

Cells by unit
-------------

The first synthesis of ``batis_duc_2c`` gave 74,805 cells (13,630.8 um2),
from which the outline was frozen. The release RTL, whose carrier ingress
counts by cases (section Views), gives 75,612 cells (13,710.6 um2), against
81,540 in the first two-carrier synthesis of the project and 63,132 in
release 1.3's resynthesized RTL. The specification, section Size, gives the cells by unit
of each. The second carrier path adds 10,160 cells, the estimator grows by
1,275 (its band integration reads both carriers' bands) and the register
file, loop controller and ingress by about 1,000 together. The first
two-carrier synthesis had 2,900 more cells in the estimator, which release
1.2's clock gates took out of its delay lines.

Floorplan
---------

The floorplan stage places the memories and pins as in the one-carrier block,
in the new outline: the memory columns at x = 130.90, 167.62 and 204.36 um,
the memories up to y = 89.52 um, a corridor of 47.6 um, the 962 pins of the
one-carrier list moved by ``make pins-file`` (west and east +5.376 um, north
centre +4.608 um) and every pin on its side and in its interface's order. The
layout check passes 115 of 115 on the placed design, with the clock gate
checks added in this release.

On the first two-carrier netlist, placement put carrier path 1 north of path
0 and partly into the corridor's west end. A trial held each unit's registers
in a region of the plan: carrier path 0 in x 2.2 to 81.6 um and y 67.6 to
109.0 um, path 1 below it to y 26.2 um, the combiner in the south-west corner
and the ring node and register file in the corridor's west half::

    Floorplan: 2332 registers of carrier_path0 held in x 2.2 to 81.6 um, y 67.6 to 109.0 um
    Floorplan: 2332 registers of carrier_path1 held in x 2.2 to 81.6 um, y 26.2 to 67.6 um
    [WARNING DPL-0005] Overlap check failed (36).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The placer keeps every cell that is not a member out of a region, so the
regions kept out the units' own logic, which synthesis leaves unnamed, and
the spare groups, whose grid points then fell on other cells. With the
combiner and control regions alone, before the carrier regions matched, the
placed slack fell from +45.3 to +33.5 ps. The regions were dropped. The
release netlist places path 0 north of path 1 (register means at y = 102 and
65 um), the combiner south-west of them above the DAC pins, and the register
file at the middle of the west half, and the floorplan guide gives every
unit's place. Placed slack at SS is +30.6 ps with 2 congested edges, and
utilization 52.53% placed and 53.54% routed.

.. image:: ../doc/layout.png
   :width: 480

Scan order and hold buffers
---------------------------

The chains are stitched by location after global placement. Release 1.2's
order took 837 hold buffers on scan hops, 5,725 of its 14,979 hops crossing
from one clock leaf to another. On the derivative the placed order crossed
leaves on 7,034 of 17,728 hops, and 1,152 hold buffers went on scan hops. The
clock tree stage now orders each chain by clock leaf (floorplan guide,
section Scan)::

    Scan order: chain  0 on core_clk     970 flops on   55 leaves,   55 hops across leaves,  406 before
    Scan order: chain 15 on lane0_clk    659 flops on   20 leaves,   19 hops across leaves,  186 before
    Scan order: 17728 hops, 1093 across leaves, 7034 before

Hold buffers by class, from ``make closure-report`` at FF on the routed
designs: release 1.2 from its run record, the first two-carrier netlist in its
placed order and by leaf, and the release netlist by leaf, whose routed DEF
is byte for byte the release build's:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - First netlist, placed order
     - First netlist, by leaf
     - Release 1.4
   * - scan hop
     - 837
     - 1,152
     - 147
     - 112
   * - scan port
     - 13
     - 12
     - 6
     - 12
   * - through bus in
     - 281
     - 309
     - 322
     - 318
   * - other input ports
     - 512
     - 602
     - 609
     - 428
   * - memory inputs
     - 586
     - 585
     - 619
     - 550
   * - register pairs
     - 125
     - 56
     - 62
     - 78
   * - total
     - 2,354
     - 2,716
     - 1,765
     - 1,498
   * - hops across clock leaves
     - 5,725 of 14,979
     - 7,034 of 17,728
     - 1,093 of 17,728
     - 1,107 of 17,728

In the release design 116 of the 1,107 hops across leaves carry a hold buffer
and no hop within a leaf does. On the first netlist the order by leaf took
769 cells out of the placed instances (82,311 to 81,542) with the placement
unchanged, and setup at SS moved from +40.4 to +16.8 ps, both limited by
logic depth in the FFT's twiddle multipliers.

Timing of the release design
----------------------------

Worst setup slack by group at SS on extracted wires (``make closure-report``);
every group is limited by logic depth or by its port budget:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - FFT twiddle multipliers
     - +22.8
   * - window multiplier
     - +27.7
   * - accumulator read-add-write
     - +57.9
   * - carrier filter multiply-accumulate
     - +59.2
   * - input ports
     - +94.8
   * - output ports
     - +128.9
   * - crossings' maximum delay
     - +680.5

Clock trees, from ``make clock-report`` (ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - ``core_clk``
     - 291.5
     - 18.0
     - 178.1
     - 13.4
   * - ``test_clk`` (shift)
     - 307.7
     - 22.6
     - 186.8
     - 18.5
   * - ``lane0_clk`` to ``lane3_clk``
     - 151.1 to 175.9
     - 2.9 to 5.8
     - 88.8 to 104.0
     - 2.8 to 3.8
   * - ``ring_clk``
     - 150.3
     - 4.2
     - 88.8
     - 3.3

Release 1.3 measured 289.4 ps on ``core_clk`` and 307.4 ps on ``test_clk``:
the larger trunk of the derivative costs 2.1 ps and 0.3 ps.

Views
-----

The parent-level check with one block of each kind failed four of its six
sessions on the first two-carrier views: the setup of ``s_carrier_tlast`` in
the view was 8.0, 5.9 and 4.0 ps earlier than the block's own timing at SS,
TT and FF in the functional mode, against a bound of 5 ps. The block's worst
path from that pin ran through a full adder of the carrier ingress's counter
from one output to the other (``CI`` to ``CON``, then ``CON`` to ``SN``,
70.6 ps at SS), and the timing view was written along the adder's direct
``CI`` to ``SN`` arc (63.0 ps), since the view writer does not follow an arc
that starts at an output. The counter, which added and subtracted two pulses
in one sum, now counts by cases, so synthesis maps it to plain gates; its
function is unchanged. On the release views every session of both blocks
agrees, the worst model difference of ``batis_duc_2c`` being 1.2 ps, and the
derate's bad input misses 710 output checks again, as for one carrier.

Masks of a metal-only change
----------------------------

Release 1.3's change recut twelve masks (M2 to M7, V1 to V6), where a metal
change is usually confined to the fewest layers. Two trials repeated the
change on release 1.2's routed design (rebuilt from its commit) with the
touched nets held to M2 to M4:

* With the detailed router's top layer at M4, it treated the wires above M4
  as violations and ripped up their nets, with 2,046 violations still open at
  its seventh pass, so the trial was stopped.
* With only the global route of the touched nets held to M2 to M4, the
  detailed router still took them up to M6 and M7, and the masks were the
  same twelve::

      Layers: Nets with changed wiring: 16
      Layers: Routing layers changed: M2, M3, M4, M5, M6, M7
      Layers: Via layers changed: V1, V2, V3, V4, V5, V6

The router reroutes a touched net whole, and ``released`` (``_015824_``),
which gains one pin, already spans M2 to M7. Confining a change to the lower
masks needs a router that adds a branch to a routed net without rerouting it,
or a change that touches no net above its layers. Release 1.4 is a new layout
with every mask new, so the finding stays open for the next metal-only
change, and the flow guide says so.

Sign-off
--------

The first release build is a fresh clone of 49c1fb9 beside the locked limits, with
``build/`` a link to an empty folder outside the checkout, run with a cleared
environment on the Makefile's 8 threads. ``make signoff
SIGNOFF_RECORD=--record`` took 75 minutes from the empty folder: synthesis
and layout of ``batis_duc_2c`` in about 8, its views in about 8, release
1.3 rebuilt from its commit in about 10, and the sign-off command in 53
beside the own checks, whose latency simulation alone took 34. Its routed DEF
is byte for byte that of the development build of the same sources. The
development build's first whole sign-off on the first netlist stopped when
the machine ran out of memory with four other runs beside it, after 20 checks
had passed.

::

    PASS  slack        42 of 42 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 2175 s
            note: static, with ideal supplies: VDD at the 147 points of power.sources; VSS at the 120 points of power.sources
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1801 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL batis_duc_2c (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +29.0
     - +214.9
     - +273.6
     - +21.1
     - +13.1
     - +5.3
   * - shift
     - +3,456.1
     - +3,865.7
     - +4,090.0
     - +19.8
     - +11.2
     - +4.9

.. list-table:: Against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power at the workload, SS
     - 47.25 mW
     - 50.62 mW (memories 22.96 mW, clock 4.79 mW)
   * - Static drop, worst rail
     - 2.00%
     - 1.61% (10.15 mV), on its own 147 and 120 feed points
   * - Cell area, placed instances
     - 10,984.4 um2, 69,698
     - 13,006.9 um2, 81,666
   * - Wire length
     - 374,858 um
     - 426,704 um
   * - Own checks
     - 12 of 12
     - 14 of 14 at 87b0cef (10 of 10 at 49c1fb9, before the four runs on
       faulty copies joined)

The power of the second carrier path and the larger clock tree add 3.4 mW.
The memories, which carry 2 mW each on top of their typical view, are the
same six. The drop is lower than the one-carrier block's because the
derivative's 21 VDD straps and taller die give more feed points, and both
figures rest on the memories' estimated power.

The mutant check failed. The draw at two carriers differs from the
one-carrier draw, because the design's top and instance names differ, and it
caught 24 of 30 over all modules against the bar of 26. The control draw
passed. A ring case added to ``test=reset_core`` afterwards catches survivor
11 (the ring node popping a waiting reply when it answers a failed request),
and CI's mutant check at 1f90516 counted 25 of 30, one short of the bar.

A second whole run of ``batis_duc_2c`` at f962135, with the new ring case,
ran in the same clone beside release 1.3's release run. After 20 minutes the
machine ran out of memory, with twelve timing sessions of the two runs and
both sign-off processes at about 8 GB each, and both sign-off processes were
killed. Release 1.3's release run was started again alone and gave SIGNOFF
PASS under the release bars (29 checks, record 20 of 20, own checks 12 of 12,
44 minutes), its DEF equal to the released one's digest.

Mutant check closed
~~~~~~~~~~~~~~~~~~~

Each of the five survivors of 1f90516 was run on the sign-off command's
mutated netlist of that CI build, in all twelve runs. Two gave a case from
the specification that the bench did not drive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Cause of the survival
     - Case added
   * - 10
     - lane 3's K28.5 count at the second symbol of a word neither steps nor
       clears while the lane hunts
     - the three K28.5 case started on symbol 0, so no data symbol fell on
       symbol 1 inside a run of K28.5
     - ``lane_errors``: three K28.5, and three K28.5, a data symbol and one
       K28.5, each started on all four symbols of a word
   * - 17
     - lane 2's reset bypass select inverted, so no reset reaches lane 2 in
       test mode
     - no run reset a lane in test mode
     - ``test_mode``: the lanes reach data state on ``test_clk``, and each
       lane reset alone must take its lane out of data state

The faults then show at the ports::

    lane_errors: three K28.5, a data symbol and one K28.5 from symbol 2 on every hunting lane
    BENCH FAIL lane_errors: three K28.5, a data symbol and one K28.5 while hunting, no alignment error: register 004 reads 000f8f08, expected 000f0f08 (mask 00ffff08)
    BENCH FAIL test_mode: lanes in data while lane2_rst_n is low in test mode: register 003 reads 00000018, expected 00000010 (mask 0000001f)

Survivors 20, 22 and 28 still pass all twelve runs. Mutant 20 takes the
estimator enable out of the accumulator's low word gate, which then reloads
an unchanged word while the estimator is stopped. The Welch unit bench now
checks the ticks of that gate and eleven others, and ``make
bench-welch-gate-bad`` shows it fail on this fault (testbench guide, section
Unit bench gate checks). Mutant 22 raises the request FIFO's read flag at
once on a second core reset during the wait, and mutant 28 takes lane 0's
write pointer synchronizer from three stages to two. Neither changes a port
under the bench's inputs. CI at 6e9630a counted 27 of 30, and the pending
list was removed.

.. list-table:: Mutant check at two carriers
   :header-rows: 1

   * - Run
     - Caught (bar 26)
     - Control (bar 14 of 20)
   * - release build, 49c1fb9
     - 24 of 30
     - 14 of 20
   * - CI, 1f90516 (ring case)
     - 25 of 30
     - 14 of 20
   * - CI, 6e9630a (lane cases)
     - 27 of 30
     - 14 of 20
   * - release build, 87b0cef
     - 27 of 30
     - 14 of 20

Release build at 87b0cef
~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of 87b0cef beside the locked limits, with ``build/`` a link to
an empty folder, a cleared environment and 8 threads, ran ``make signoff
SIGNOFF_RECORD=--record`` in 83 minutes. Its routed DEF is byte for byte that
of 49c1fb9's build, the record file came out unchanged, and every figure
above stands::

    PASS  mutants      2 of 2 items passed, 996 s
    PASS  gatesim      24 of 24 items passed, 1388 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 14 passed, 0 failed

Then ``make release`` in the same clone, on the built design, ran the
sign-off command under the release bars beside the own checks in 64
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 14 passed, 0 failed

Release 1.4 is signed off at commit 87b0cef. In the same clone, ``make
release-1.3`` rebuilt release 1.3 from its commit and gave SIGNOFF PASS
under the release bars in 40 minutes::

    Release 1.3: the rebuilt DEF equals the released one (sha256 f05660293bfa547010e646b8b655dd6c649bb9985082a59823fed31028bfbc1c)
    SIGNOFF PASS batis_duc-1.3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    own-checks: 12 passed, 0 failed

CI (``.ci/run``) at ecf3787 in a clean clone with an empty ``HOME`` passed
in 15 minutes, with the mutant check at 27 of 30.

What failed or went unchecked: three mutants survive above the bar; nothing
checks the floorplan's places by unit; DRC ran on 65 of 322 windows; LVS traced metal
only; 1,228 RTL compare points rest on random cycles.
