Release 1.7
===========

Cause
-----

Two faults were found in release 1.6 of ``batis_duc_3c`` read as a
hand-off.

A lane that left data state without a lane reset (CONTROL bit 3 set and
cleared, or four invalid symbols on one lane) kept the words in its buffer.
Before a release the core drops head words only until the head is a
multiframe start, so an old start stayed at the head of each such buffer,
and once every lane was in data again the first LMFC match released it.
RELEASE_TIME was right and RELEASE_SAMPLE belonged to a multiframe sent
before the link went down. The next match found no start at the head, set
``release_break`` and restarted the release two multiframes late. The
one-carrier and two-carrier blocks share the lane alignment and fail the same
way (finding F28).

Clock skew and insertion were measured by ``make clock-report`` alone, which
neither ``make signoff``, ``make release`` nor an ECO's own checks ran, and
the sign-off command bounds neither figure as the statement of work defines
it. A rebuild over either limit passed every gate (finding F29).

Release 1.7 mends both and is a new layout of ``batis_duc_3c`` from the RTL
of record, in release 1.6's frozen outline with its pins, floorplan and
straps. Every figure below comes from the development build at commit
34aae90 (RTL of bb3f8f0) and its whole sign-off with ``--record`` unless a
line says otherwise.

Lane alignment
--------------

While no release runs, the core now drops the head word of a lane that is
out of data state as well (``rtl/lane_align.sv``, the term
``!lane_ok_q[lane]`` of ``fifo_read_enable``). The lane's data state reaches
the core through a two-stage synchronizer and a register, three core cycles,
while the lane writes its first data word two lane cycles (18 core cycles)
after it enters data state, so no new word is dropped. The last word that a
lane writes after it leaves data state arrives while the state is already low
and is dropped too. Outputs change only in this case.

The lane error run of the top-level bench gained the case: with the release
72 cycles after the send time and no lane skew, the link comes back without a
lane reset once after lane resync held for 200 cycles and once after four
invalid symbols on lane 0 alone. Each first release must take the
multiframe sent 72 cycles before it on every lane (RELEASE_SAMPLE,
RELEASE_TIME and the first average's band sums) and run three multiframes
without a break. On release 1.6's lane alignment (``make bench-relink-bad``)
the run fails::

    BENCH FAIL lane_errors: relink after lane resync: RELEASE_SAMPLE 00270fbc,
    expected 00620f2c, the start of multiframe 147 sent 72 cycles before the
    LMFC match at cycle 42742, which starts multiframe 140, sent 2016 cycles
    earlier, before the link went down

The run passes at one, two and three carriers on the RTL, and at three on
both netlists in the sign-off bench and gate-level checks.

Clock check in the gate
-----------------------

``make clock-report`` is now one of the own checks, which ``make signoff``
and ``make release`` run beside the sign-off command, and it reads the routed
design as it stands, so an ECO's own checks judge the changed design with
it. The sign-off command's own figures were not taken as goals, because they
measure something else: on this design it gives ``clock_latency_ns`` 0.278
and ``clock_skew_ns`` 0.054, against a latest register 326.5 ps from
``core_clk`` and a spread of 65.1 ps in the clock report.

The first layout of the mended RTL showed at once what the gate is for (run
``release-1.7-first-route`` in the runs table, whose figures are the flow's
own routed summary, since its sign-off was stopped once the clock report had
failed). With
a netlist 244 cells larger than release 1.6's, the tree builder put the test
clock's lane and ring branches 20 to 40 ps later than before, and the clock
report failed::

    test_clk   ss      20533     345.9     259.9      86.0     222.8  FAIL
    Clock report: FAIL test_clk ss: skew 86.0 ps over 80 ps, from
    u_duc.u_welch.u_acc_bank0.u_macro/clk to u_duc.g_lane[3].u_lane_fifo.storage_q[32]$_DFF_P_/CLK

Release 1.6's DEF, rebuilt from its commit, gave 323.2 and 48.7 ps, so the
change came from the tree builder's balance, not from the flow. The branch
to lane 3 had gained two buffer levels (mux input at 187.9 ps against 160.6
to 166.2 ps for the other lanes and the ring). The clock tree stage now
balances these branches itself (``flow/test_clock_balance.tcl``): it
measures each domain's ``test_clk`` arrivals in shift mode at SS and moves
each lane and ring mux's test input to the tree net above it that centres
the domain's range on the core's. In this build all five muxes moved to the
net one level up, and four buffers were removed. On the release 1.6 tree
the step moves nothing. Arrivals of ``test_clk`` in shift at SS, routed:

.. list-table::
   :header-rows: 1

   * - Domain below its mux
     - Without the step, earliest to latest (ps)
     - With the step (ps)
   * - core
     - 259.9 to 323.8
     - 259.8 to 324.9
   * - lane 0
     - 303.9 to 339.0
     - 281.2 to 317.1
   * - lane 1
     - 305.3 to 340.0
     - 276.8 to 312.6
   * - lane 2
     - 299.0 to 334.7
     - 270.3 to 305.1
   * - lane 3
     - 324.9 to 345.9
     - 275.4 to 296.3
   * - ring
     - 302.2 to 342.4
     - 266.9 to 306.8
   * - ``test_clk``, insertion and skew
     - 345.9 and 86.0
     - 324.9 and 65.1

The stage also stops if the core mux's test input is not on the test
clock's root buffer, which the earlier edit of the core branch skipped
silently when its pattern did not match.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion SS, 1.6 (ps)
     - Skew SS, 1.6 (ps)
     - Insertion SS, 1.7 (ps)
     - Skew SS, 1.7 (ps)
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

Both core figures rose, since the earliest core pin is still the
accumulator bank 0 macro (261.4 ps), whose gate sits a level up the tree by
design, while the latest register moved out by 12 ps with the new tree.
Every domain keeps at least 14.9 ps of skew margin and 23.5 ps of insertion
margin.

Slack, drop and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup at SS (func)
     - +21.5 ps
     - +17.7 ps
   * - Hold at FF, func and shift
     - +6.6 and +6.6 ps
     - +8.1 and +2.7 ps
   * - Synthesized cells
     - 82,924
     - 83,168
   * - Placed instances
     - 88,389
     - 88,668
   * - Cell area, routed
     - 14,649.6 um\ :sup:`2`
     - 14,690.5 um\ :sup:`2`
   * - Utilization
     - 53.41%
     - 53.53%
   * - SLVT share
     - 0.32%
     - 1.41%
   * - Gray buses, spread and datapath (SS)
     - 25.1 and 205.7 ps
     - 40.9 and 195.8 ps
   * - Static drop, worst rail
     - 1.62% (10.22 mV)
     - 1.64% (10.33 mV)
   * - Power at the workload, SS
     - 54.20 mW
     - 54.61 mW

The worst hold path is now a ring input in shift mode at FF
(``ring_in_data[34]`` to ``u_duc.u_ring_node.held_request_q[0][34]``,
+2.7 ps). The ring registers see ``test_clk`` about 15 ps earlier than in
release 1.6, so hold repair needed fewer cells on those inputs and stopped
at its 10 ps margin on the estimate, which extraction took to 2.7 ps. The
shift-mode hand-off views, written without a driving cell on the inputs,
read -2.1 ps at FF and -0.6 ps at TT on the same paths. The parent-level
check, which times a parent's registers against each block's views, passes,
and its smallest hold figure for the three-carrier block at FF in shift is
3.8 ps.

Sign-off
--------

The whole sign-off with ``--record`` on the development build passed
in 32 minutes, beside the own checks::

    PASS  bench        21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS batis_duc_3c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: all 26 of 30 and control 15 of 20 (release 1.6: 14 of 20). The
survivors are 9, 10, 21 and 29 of the all draw and 90, 100, 105, 107 and 108
of the control draw, the same faults as release 1.6's survivors under the
draw's new numbers (testbench guide).

Release build
-------------

The release build is a fresh clone at 6e52aa2 beside the locked limits, with
``build/`` a link to an empty folder outside the checkout, a cleared
environment (only ``PATH``, an empty ``HOME`` and ``TERM``) and the
Makefile's 8 threads. ``make release`` built the design from the empty
folder, with a routed DEF byte for byte that of the development build
(sha256 b758eb4b...5ce791), rebuilt releases 1.3 and 1.5 from their commits
with their released DEF digests, and ran the sign-off command under the
release bars beside the own checks, in 86 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       25 of 25 items passed, 2101 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_3c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 23 passed, 0 failed

``.ci/run`` in a clean clone at 6e91212 with an empty ``HOME`` passed in
9 minutes 6 seconds.

What failed or went unchecked
-----------------------------

* The first layout of the mended RTL failed the clock report (86.0 ps of
  ``test_clk`` skew), which the gate now catches; it was not signed off.
* The relink case runs on the RTL and on the three-carrier netlists. The
  one-carrier and two-carrier blocks stay at releases 1.3 and 1.5, whose
  released layouts keep the fault until their next layout.
* Hold at FF in shift mode is 2.7 ps, and the hand-off views without a
  driving cell read -2.1 ps on the ring inputs.
* A synchronizer that resolves late is not simulated. The release window
  of the specification allows for it by reasoning on the scratch sweeps of
  the lane alignment, which are not part of the project.
