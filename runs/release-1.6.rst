Release 1.6
===========

Cause
-----

The statement of work accepts one to three carriers, and the SoC's transmit
paths that carry three carriers need the block at three. That count had
never run above the unit benches: the top-level bench refused a PARAMS count
of 3, and no model case, netlist or layout existed. Release 1.6 builds the
RTL of record at ``NUM_CARRIERS`` 3 as ``batis_duc_3c`` in its own outline
at 54%, against every target of ``batis_duc_2c``. Releases 1.3 and 1.5 stay
as released and are rebuilt from their commits.

Every figure below comes from the development build of the design at commit
d53973e (layout flow of 72e634b, RTL of 71de3b1) unless a line says
otherwise.

RTL at three carriers
---------------------

Three changes were made to the RTL, none of which changes an output at one
or two carriers:

* The ingress drops a last beat that arrives where beat 0 is expected until
  the first complete instant after a core reset, without a framing flag
  (case T1).
* The loop controller's carrier reads are padded to a power of two. At three
  carriers synthesis warned that its two-bit index could read past the end of
  the carrier arrays (finding F25)::

      Warning: [SV-276] rtl/loop_ctrl.sv:173: this read of lower_sum can pass the end of [2:0]: simulation gives x there, the netlist any value

* Each carrier path loads its own copy of the sample phase one cycle ahead
  (finding F26). The first placement showed the ingress's phase counter
  driving the filter taps of all three paths through three levels of slew
  buffers::

      u_duc.u_carrier_ingress.phase_q[2]$_SDFF_PP0_/QN ... load_slew15525 load_slew15526 load_slew15527
      -138.9   slack (VIOLATED)   (u_duc.g_carrier[1]...u_multiply_accumulate.operand_a_q[13])

  With the copy, placed setup at SS went to -45.7 ps on other paths, and
  synthesis fell from 84,199 to 82,930 cells.

Cells by unit
-------------

The first three-carrier synthesis gave 84,150 cells (15,238.6 um\ :sup:`2`
with the macros), against about 82,500 expected. A build that keeps the
units' borders of the release RTL (``make synth-by-unit``, 84,017 cells)
gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``welch`` with ``fft512``
     - 34,028
   * - ``carrier_path``, each of three
     - 10,342 to 10,394
   * - ``async_fifo`` of a lane, each of four
     - 1,135 to 1,154
   * - ``regfile``
     - 2,158
   * - ``loop_ctrl``
     - 2,111
   * - ``ring_node``
     - 1,388
   * - ``thru_pipe``
     - 1,088
   * - ``lane_rx``, each of four
     - 972 to 1,019
   * - ``lane_align``
     - 956
   * - ``carrier_ingress``
     - 743
   * - ``combiner``
     - 696
   * - ``async_fifo`` of the ring, each of two
     - 522 and 532
   * - top-level glue
     - 173

Outline
-------

The outline was derived from the three-carrier netlist with the padded loop
controller (84,199 cells) with release 1.5's growth of 6.0% and frozen before
placement::

    Floorplan: cells 14109.6 um2, macros 2712.0 um2, 54% outline 527 rows of 4258 sites
    Floorplan: derived die 234.252 x 146.610 um (34343.7 um2), frozen die 234.252 x 146.610 um (34343.7 um2)

The die is 34,343.7 um\ :sup:`2` (release 1.5: 30,011.8), inside the plan's
expected 32,000 to 34,000 um\ :sup:`2` range by its upper end, and held as a
goal at most 34,344. Routed utilization is 53.41%, since the release RTL is
1,269 cells smaller than the netlist that sized the outline (84,199 cells,
after the loop controller's padding).

Region plan and floorplan
-------------------------

The floorplan guide gives each unit's region with its area at release 1.5's
placed density (section Region plan, case T3). The west half below the
corridor grew by about 2,700 um\ :sup:`2`, short of a path's 3,400, so the
ring FIFOs and the corridor units' logic went into the corridor fence, the
lanes moved 24 um east with their pins, and each path got a guide beside its
slot for global placement. The placement trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the trial above
     - Setup SS, placed (ps)
     - Finding
   * - phase fanout
     - guides for the three paths and the ingress
     - -138.9
     - phase counter drives every path's taps (F26)
   * - phase copy
     - each path copies the phase
     - -45.7
     - 106 registers of path 1 over lane 0's capture registers
   * - path 1 above the lanes
     - path 1's guide keeps above y = 12 um
     - -120.7
     - estimator settle counter caught between a guide and the fence (F27)
   * - lane for control
     - paths 0 and 2 stop at x = 112 um
     - -44.7
     - DAC output port at -44.7 ps, combiner spread along the paths
   * - combiner guide
     - combiner guided to the DAC pins
     - -57.2
     - release layout; worst paths in the estimator's buffer control

The layout check passes 129 of 129 on the placed design::

    PASS carrier path 0 below corridor: 2331 registers up to y 113.13, corridor from y 116.54
    PASS carrier path 1 clear of the lanes: 0 registers over the lanes' capture registers
    PASS carrier path 0 beside slot 0: registers y 88.02 to 110.97, slot y 82.09 to 94.00
    PASS carrier path 1 beside slot 1: registers y 15.66 to 56.43, slot y 30.06 to 41.96
    PASS carrier path 2 beside slot 0: registers y 62.10 to 83.97, slot y 82.09 to 94.00
    PASS spare spread: farthest row point at (78.79, 37.66) 26.17 um from a group, at most 30.0 um, over 979 row spans

.. image:: ../doc/layout.png
   :width: 480

Clocks
------

The tree was planned before it was built (floorplan guide, section
Clocking): the muxes and root buffers stay at the north centre, with five
levels, and the latest core sink was expected about 10 ps after release
1.5's. The clock tree stage read 294.9 to 316.8 ps on ``core_clk`` before
routing. On the routed design ``make clock-report`` gives:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion SS, 1.5 (ps)
     - Skew SS, 1.5 (ps)
     - Insertion SS, 1.6 (ps)
     - Skew SS, 1.6 (ps)
   * - ``core_clk``
     - 309.5
     - 43.3
     - 314.5
     - 47.6
   * - ``test_clk``
     - 333.3
     - 48.2
     - 323.2
     - 48.7
   * - ``lane0_clk`` to ``lane3_clk``
     - not recorded
     - not recorded
     - 186.0 to 203.8
     - 21.6 to 37.2
   * - ``ring_clk``
     - not recorded
     - not recorded
     - 219.0
     - 41.0

Each path has its branch gate and ten bank gates, no register sits behind
two gates and no gate drives another (layout check).

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
   * - scan hop
     - 157
     - 159
   * - scan port
     - 13
     - 9
   * - through bus in
     - 305
     - 435
   * - other input ports
     - 571
     - 541
   * - memory inputs
     - 314
     - 229
   * - register pairs
     - 245
     - 210
   * - total
     - 1,605
     - 1,583

The classes come from ``make area-table``. One class rose: the through-bus
inputs, by 130. The die is 15 um wider and the west stage registers lie
farther from the clock root, so the clock reaches them later at FF (the
release 1.5 rebuild and this design, timed alike at FF)::

    release 1.5: u_duc.u_thru_pipe.input_stage_q[0]/CLK 171.2 ps, [100] 170.1 ps, [200] 169.3 ps
    release 1.6: u_duc.u_thru_pipe.input_stage_q[0]/CLK 175.2 ps, [100] 179.0 ps, [200] 176.7 ps

The ports' minimum input delay is 0, so every bit needs 6 to 9 ps more hold
delay. The rises of release 1.5 (register pairs, scan hops and input ports)
fell or stayed here, but their causes in release 1.5 were not traced beyond
the 138 input port cells of its test clock branch.

Slack by mode and corner
------------------------

From the first whole sign-off on this design:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +21.5
     - +186.1
     - +251.3
     - +24.3
     - +15.1
     - +6.6
   * - shift
     - +3,489.9
     - +3,898.2
     - +4,115.8
     - +24.3
     - +15.1
     - +6.6

Release 1.5 had +27.9 ps setup at SS and +7.8 ps hold at FF.

Drop and power
--------------

The feed points were written from this design's own DEF (``make
feeds-file``, 154 on VDD and 126 on VSS). The worst static drop is 1.62%
(10.22 mV) against the goal of 2.15% (release 1.5: 1.39%, 8.77 mV). Power at
the workload at SS is 54.19 mW (release 1.5: 50.45 mW), 3.7 mW more with the
third path, of which the macros take 22.96 mW and the clock 5.46 mW.

Sign-off
--------

The first whole sign-off on this design ran while the top-level bench was
being changed for three carriers, in 26 minutes::

    PASS  slack        42 of 42 items passed, 468 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  clocks       25 of 25 items passed, 1536 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL batis_duc_3c (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing, power and drawn check passed. The bench runs ``loop``
and ``setting_changes`` failed on the working copy of the bench, which was
then being written, and coverage, mutants and the gate-level runs failed
with them. The record check fails until a run with ``--record`` is
committed.

The own checks ran beside it and passed 17 of 18 (the ingress check joined
them after this run). ``bench-loop-bad`` failed because the unchanged design
failed the same working copy's ``loop`` run. The latency simulation took
990 s, and the parent-level check placed the three blocks in all six
sessions::

    Parent: all 6 sessions agree with all 3 blocks

Release 1.5 rebuilds from its commit with its routed DEF's digest::

    Release 1.5: the rebuilt DEF equals the released one (sha256 3140a56b91cedffacf72a1df3a0342f8edd402de6381465d252366a97a2d48e8)

Release build
-------------

The release build is a fresh clone beside the locked limits, with ``build/``
a link to an empty folder outside the checkout, run with a cleared
environment (``PATH``, an empty ``HOME`` and ``TERM``) on the Makefile's 8
threads. Releases 1.5 and 1.3 were rebuilt there first with their released
digests::

    Release 1.5: the rebuilt DEF equals the released one (sha256 3140a56b91cedffacf72a1df3a0342f8edd402de6381465d252366a97a2d48e8)
    Release 1.3: the rebuilt DEF equals the released one (sha256 f05660293bfa547010e646b8b655dd6c649bb9985082a59823fed31028bfbc1c)

At 83a68d8, ``make signoff SIGNOFF_RECORD=--record`` built ``batis_duc_3c``
from the empty folder, with a routed DEF byte for byte that of the
development build, and gave SIGNOFF PASS in 32 minutes::

    PASS  bench        21 of 21 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 857 s
    SIGNOFF PASS batis_duc_3c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed 18 of 19. ``bench-loop-bad`` failed because that
commit's check still took carrier 1 as the disabled carrier, which ad4a0cb
fixed. The figures were committed as the record (8ea094c). At 8ea094c,
``make release`` in the same clone gave SIGNOFF PASS under the release bars
in 46 minutes, with the stages up to date and the whole own checks in the
same run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_3c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 21 passed, 0 failed

Then ``make release-1.5`` ran release 1.5's own ``make release`` in its
clone, which rebuilt release 1.3 inside it for its parent-level check, and
gave SIGNOFF PASS under the release bars in 38 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own-checks: 18 passed, 0 failed

The lock reads not applicable there, since its clone lies outside the locked
limits' folder.

The mutant check at three carriers catches 26 of 30 (bar 85%) and 14 of 20 in
the control draw with 2 proved equivalent (bar 70%), both exactly at their
bars. Ten mutants survive (testbench guide). The ``reset_core`` run catches
mutant 23 of this draw, the request FIFO's read flag on a second core reset.

Build time
----------

On 8 threads from synthesis, the development build took about 20 s of
synthesis, 4 minutes to the placed design, 1.5 minutes through the clock
tree and global route and 3 minutes through detailed routing, the GDS and
the views. In the release clone the whole build from the empty folder with
the sign-off command and the own checks took 32 minutes, and the release run
46 minutes, of which the latency simulation took 18.

What failed or went unchecked
-----------------------------

* Ten mutants of the three-carrier draw survive with no better test, and
  both draws sit exactly at their bars.
* The causes of release 1.5's rises in register pairs, scan hops and input
  ports were not traced.
* Lane and ring clock insertion of release 1.5 were not recorded, so those
  rows have no figure to compare with.
* At one and two carriers only the RTL runs of the bench were made.
