Release 1.3
===========

Cause
-----

In release 1.2 every word that a lane buffer refused set the lane's bit of
FLAGS 23:20, also while no release ran. After a release break the lanes that
keep running fill their buffers while the core realigns and refuse a word or
two, so every healthy lane was flagged, and the SoC's firmware, which takes a
dropped flag as a fault of the lane's link, reset their PHYs. The base layers
of release 1.2 are committed, so the new rule had to be built from the spare
cells that the layout already holds.

Change
------

A lane's drop event sets its flag only while STATUS bit 0 (``released``) is 1
in the event's cycle (specification, section Lane words dropped). In the RTL
each lane's event is ANDed with ``released`` (``eco/release-1.3/rtl.patch``).
The model, the testbench and the register file's unit bench follow in patches
of the same folder, and ``rtl/``, ``model/``, ``tb/`` and the flow stay those
of release 1.2, so that ``make gds`` still rebuilds its routed design.

The layout change is made by the spare mapping stage (flow guide, section
Metal-only ECO on spare cells) on release 1.2's routed database. Synthesis
had not folded the event into the flag's next-state gate: each lane's event
is the output of an XOR2 of the synchronized toggle (through an inverter) and
the seen register's QN, and so is the inverted event::

    Spare mapping: u_regfile.lane_flags_q[12] event net _022934_ from XOR2x2_ASAP7_75t_R _073276_, inverted, 2 loads
    Spare mapping: u_regfile.lane_flags_q[13] event net _022935_ from XOR2x2_ASAP7_75t_R _073277_, inverted, 2 loads
    Spare mapping: u_regfile.lane_flags_q[14] event net _022936_ from XOR2x2_ASAP7_75t_R _073278_, inverted, 2 loads
    Spare mapping: u_regfile.lane_flags_q[15] event net _022937_ from XOR2x2_ASAP7_75t_R _073279_, inverted, 2 loads
    Spare mapping: u_lane_align.released_q net _015824_, 7 loads

An inverter makes each event true, a NAND2 with the buffered ``released``
gives the inverted gated event, and the two pins of the flag's next-state
gate that read the event now read it. The AO22 multiplexer that the plan
keeps for a folded event was not needed. A spare BUFx4 joins ``_015824_``, the
true copy of ``released`` that also feeds the release break logic, the buffer
read enables and three clock gate enables, so that net gains one pin.

.. list-table:: Spares used, groups chosen by route length (287.8 um of half-perimeter)
   :header-rows: 1

   * - Spare
     - Group
     - Reach (um)
     - Joins
   * - ``spare_2_1_bufx4_0``
     - 2_1
     - 32.84
     - ``_015824_`` to ``released_spare_branch``
   * - ``spare_2_1_invx2_0``, ``spare_2_1_nand2x1_0``
     - 2_1
     - 14.16
     - lane 0
   * - ``spare_3_1_invx2_0``, ``spare_3_1_nand2x1_0``
     - 3_1
     - 36.56
     - lane 1
   * - ``spare_2_1_invx2_1``, ``spare_2_1_nand2x1_1``
     - 2_1
     - 27.66
     - lane 2
   * - ``spare_3_1_invx2_1``, ``spare_3_1_nand2x1_1``
     - 3_1
     - 38.67
     - lane 3

The reach is the largest Manhattan distance from the spare to the pins that
its pair joins, against 60 um. Group 2_1 lies at (86.1, 66.7) um beside the
register file's flags, and group 3_1 at (120.0, 70.2) um. With a reach of
5 um the stage stops, as it must::

    Spare mapping: no free nand2x1 and invx2 within 5 um of the event net _022934_ of u_regfile.lane_flags_q[12] (nearest group 2_1 at 14.16 um)

Sixteen nets changed pins: the four event nets, eight new nets
(``laneN_drop_event_inner`` and ``laneN_drop_event_gated``),
``released_spare_branch``, ``_015824_`` and the tie nets of groups 2_1 and
3_1. The router rerouted them and two neighbours, ``_004244_`` (M3 to M5) and
``_019200_`` (M2 and M3), in 2 s of detailed routing with no violation.

.. list-table:: Nets rerouted (``reports/eco_layers.txt``)
   :header-rows: 1

   * - Net
     - Why
     - Layers
   * - ``_022934_``, ``_022935_``, ``_022936_``, ``_022937_``
     - lane 0 to 3 event, now read by the spare inverter alone
     - M2 to M5, and M6 and M7 for lane 0, M6 for lane 3
   * - ``lane0_drop_event_inner`` to ``lane3_drop_event_inner``
     - new, inverter to NAND2 inside a group
     - M2 (and M3 for lane 3)
   * - ``lane0_drop_event_gated`` to ``lane3_drop_event_gated``
     - new, NAND2 to the two pins of the flag's next-state gate
     - M2 to M6 (M2 to M5 for lane 3)
   * - ``released_spare_branch``
     - new, BUFx4 to the four NAND2s
     - M2 to M7
   * - ``_015824_``
     - ``released``, one pin more (the BUFx4)
     - M2 to M6
   * - ``spare_2_1_low``, ``spare_3_1_low``
     - tie nets that lost the used spares' inputs
     - M2 to M4
   * - ``_004244_``, ``_019200_``
     - neighbours that the router moved
     - M3 to M5, M2 and M3

.. list-table:: Layers changed against release 1.2 (``reports/eco_layers.txt``)
   :header-rows: 1

   * - Layer
     - Nets
   * - M2, M3, M4, M5, M6, M7
     - 17, 15, 13, 11, 7, 2
   * - V1, V2, V3, V4, V5, V6
     - 16, 14, 13, 11, 7, 2
   * - M1 and every base layer
     - none; no cell placed differently or of another master

The masks to recut are therefore M2 to M7 and V1 to V6.

Touched paths
-------------

``make check-touched`` times every path through the 18 rerouted nets, each
corner in a session of its own with both modes. The worst of each net family
in the functional mode (shift has more than 8.9 ns of setup slack):

.. list-table:: Slack of the touched paths, functional mode (ps)
   :header-rows: 1

   * - Net
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Slew slack SS
   * - ``_015824_`` (``released``, one pin more)
     - 294.9
     - 574.9
     - 176.9
     - 111.1
     - 74.6
     - 240.3
   * - ``released_spare_branch``
     - 443.4
     - 666.5
     - 210.0
     - 133.7
     - 89.4
     - 268.9
   * - ``_022934_`` (lane 0 event)
     - 527.6
     - 703.4
     - 156.4
     - 100.1
     - 67.4
     - 284.7
   * - ``lane3_drop_event_gated``
     - 443.4
     - 666.5
     - 216.2
     - 138.0
     - 94.5
     - 213.7
   * - ``_004244_`` (neighbour)
     - 164.6
     - 503.7
     - 100.8
     - 62.6
     - 40.0
     - 217.3
   * - ``_019200_`` (neighbour)
     - 263.2
     - 546.7
     - 58.3
     - 40.3
     - 29.1
     - 297.5

Every touched path meets slew, load, setup and hold at SS, TT and FF in both
modes with the spare drives alone, so no miss is listed.

Development runs
----------------

A whole ``make signoff`` in the development build gave layout, timing, power
and frozen results equal to the release build's below. Its bench, coverage,
mutant and gate-level checks failed on a half-written case of the
``reset_core`` run that the copy of the sources had taken up, and its
latency check refused to judge simulations of different commits, as it must.
Two faults of the new work showed:

* ``check-touched`` read no Liberty at TT and FF, because the corner was a
  shell variable where make had already expanded the library list. The
  corners are now expanded by make.
* The gate-level runs of the patched ``reset_lanes`` failed from the start
  seeded 2::

      BENCH FAIL reset_lanes: lane word dropped bits 0000 after a SYSREF re-phase by 51 cycles, inside the deep-buffer band, expected at least 0001

  The gate-level runs reseed the lane skews, and that start drew 1 2 2 3. The
  deep-buffer band moves one lane word (9 cycles) later with each cycle of
  skew that every lane has. A sweep on the RTL found flags for offsets 58 to
  69 at a least skew of 1, against 40 to 52 at 0. The offset inside the band
  is now 51 cycles plus 9 for each cycle of the least skew, and the run
  passes on the RTL from seeds 1 to 100 (least skews 0 to 3).

Sign-off
--------

The release build is a fresh clone of 953c8c6 beside the locked limits, with
``build/`` a link to an empty folder outside the checkout, run with a cleared
environment (only ``PATH``, an empty ``HOME`` and ``TERM``) on the Makefile's
8 threads. ``make signoff SIGNOFF_RECORD=--record`` took 49 minutes from the
empty folder: release 1.2 to its GDS in about 5, its views and release 1.3 to
its GDS in about 4, and the sign-off command in 40 beside the own checks. Its
release 1.2 DEF and its release 1.3 DEF are byte for byte those of the
development build.

::

    PASS  frozen       6 of 6 items passed, 554 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18 ...
    SIGNOFF PASS batis_duc-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own-checks: 12 passed, 0 failed

At 64fe918, which adds the sign-off record of that run and the layout
picture, ``make release`` in a fresh clone of the same kind took 47 minutes
and exited 0: SIGNOFF PASS for ``batis_duc-1.3`` under the release bars, 30
checks passed, the lock compared and the record 20 of 20, with own checks 12
of 12.

.. list-table:: Worst slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 46.7
     - 218.0
     - 274.5
     - 23.0
     - 14.7
     - 5.9
   * - shift
     - 3,504.1
     - 3,904.0
     - 4,123.6
     - 21.7
     - 15.5
     - 5.9

The worst paths are those of release 1.2 (the FFT twiddle multiplier for
setup at SS, a scan input hop into an FFT delay line for hold at FF), since
no touched net lies on them.

.. list-table:: Own checks of the changed design
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, unknown outputs after reset, Gray skew, SLVT, size
     - pass (SLVT 0.36%, Gray spread 31.1 ps and datapath 201.3 ps at SS)
   * - layout
     - 111 of 111, 9 spares used and 171 free
   * - Gray report, latency
     - pass, 105 cycles after each of ten resets in the RTL and the netlist
       from unknown values and from a random start
   * - views, parent-level check
     - pass, all six sessions
   * - views against release 1.2
     - abstract equal, the same pins and arcs, largest change 0.24 ps
       (``thru_out[202]`` clock-to-output at FF in shift)
   * - touched nets
     - 18 nets, every path met at SS, TT and FF in both modes

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power at the workload, SS
     - 47.2546 mW
     - 47.2547 mW
   * - Synthesized cells (the RTL of the release)
     - 63,114
     - 63,132
   * - Placed instances, cell area
     - 69,698, 10,984.4 um2
     - the same
   * - Wire length
     - 374,616 um
     - 374,858 um
   * - Setup SS, hold FF
     - +46.7 ps, +5.7 ps
     - +46.7 ps, +5.9 ps
   * - IR drop VDD, VSS
     - 1.52%, 2.00%
     - 1.52%, 2.00%
   * - ``core_clk`` insertion and skew at SS
     - 289.4 ps, 20.0 ps
     - 289.4 ps, 20.1 ps
   * - RTL points on random cycles, DRC stock markers
     - 906, 30,027
     - 904, 30,037

The hold at FF moved by 0.2 ps on a path that no touched net reaches, with the
new extraction of the whole design. The sign-off command proved the routed
netlist equal to the resynthesized release 1.3 RTL (15,017 registers, 355
outputs, 485 macro inputs) and to the RTL, with 904 points of the carrier
filter's multiply-accumulate on random cycles as before.

Not checked
-----------

* The deep-buffer band's depth of 13 to 15 words is the plan's figure. The
  bench cannot see buffer levels, so it places the re-phase by offset and
  lane skew, not by depth.
* The four surviving mutants of release 1.2 survive the release 1.3 draw too
  (testbench guide, section Release 1.3).
