Release 1.1
===========

Cause
-----

Release 1.0 lost a lane word that a full lane buffer refused without a trace:
FLAGS 23:20 (lane word dropped) set only for words met by an idle buffer
side. With lane 2 run a third fast in mid-traffic, the overflow case of the
testbench fails on the release 1.0 RTL::

    [    27.217 us] reset_lanes: lane 2 clock a third fast, burst 1
    [    28.737 us] BENCH FAIL reset_lanes: FLAGS never read a bit of 00f00000 in 1500 cycles

Release 1.0 was signed off, so the change is made as an ECO on its routed
design, the way a late change is made to a signed-off block.

A second failing case was looked into. The routed netlist, run from unknown
values, stops at the first reset with ``ring_out_valid`` unknown. The ring
node's list entry states, which release 1.0's record gave as the cause, are
not: with them unknown and the 36 reset handshake registers of the crossing
FIFOs started at 0, the run passes (run record Latency simulation on the
routed netlist). Those registers have no reset by design, because they carry a
reset of one domain across a reset of the other. A reset of their
acknowledge was tried and made the first ring read after the reset fail with
the core-reset code in the RTL run, so release 1.1 leaves them, and the
failing run stays in the latency check as a listed miss.

Change
------

The lane receiver takes the buffer's full signal and flips its drop toggle for
a word that is refused because the buffer side is idle or the buffer is full
(``eco/release-1.1/rtl.patch``). The testbench patch extends the
``reset_lanes`` run with the overflow case and holds the power-up reset of the
``test_mode`` run for 12 test_clk cycles. The model patch adds the drop and
flag rules.

The ECO stage (flow guide, section Functional ECO) synthesized the patched RTL
and compared it with the routed netlist on 16,384 random patterns. Exactly the
four ``drop_toggle`` registers change. Lanes 0, 2 and 3 each took three new
gates, the old next state corrected by an exclusive OR with a term built from
existing nets. Lane 1's netlist had no net that gives the buffer's full
condition, so nine cells of the new logic were copied, and its three old
next-state gates were removed::

    ECO patch: 4 register inputs change: g_lane[0].u_lane_rx.drop_toggle$_DFFE_PP_/D, ...
    ECO patch: g_lane[0].u_lane_rx.drop_toggle$_DFFE_PP_/D: 3 gate(s), the old function corrected, over 31 nearby nets
    ECO patch: g_lane[1].u_lane_rx.drop_toggle$_DFFE_PP_/D: copy of the new logic
    ECO patch: 18 cells added, 3 removed, 4 pins reconnected, 52 nets touched

The new cells were placed with every start cell locked. The repair of the
touched nets found no slew or capacitance to mend and no hold miss on them.
The one endpoint under the 10 ps hold margin, the scan input of
``u_lane_align.lmfc_q[1]`` at +9.4 ps on placement estimates, lies on an
untouched net and was held, so no cell was added. Then 34 old nets and 18 new
ones were routed, with no router violation.

The first whole sign-off of the changed design failed one check: gatesim,
which starts every flop at random, failed the ``test_mode`` run on both
netlists (seed 1 on the synthesized one, seed 2 on the final one)::

    BENCH FAIL test_mode: first request after ring_rst_n rose: request 680000000000 got e80000000002

The run held every reset for only 4 test_clk cycles from power-up. From some
start states the core side's handshake flag was still raised when the ring
reset ended, so the ring node answered with the core-reset code. The
handshake needs six cycles of the slower and five of the faster clock to
settle (integration notes, section Resets). With 12 and 24 cycles the run
passed on the final netlist at seeds 1 to 3, and the testbench patch now
holds 12.

Run
---

A fresh clone of 1d71504 beside the locked limits, with ``build/`` a link
to an empty folder outside the checkout and an empty ``HOME``, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release 1.0, synthesis to routed views (``make signoff`` first builds
       it)
     - 5 min 37 s
     - routed design of release 1.0, as recorded
   * - patched sources and their synthesis
     - 21 s
     - 66,685 cells
   * - functional patch
     - 66 s
     - 18 cells added, 3 removed
   * - ECO stage
     - 47 s
     - 73,290 placed instances, 0 router violations
   * - GDS
     - 1 min 30 s
     - ``build/eco/pnr/final.gds``
   * - whole sign-off with ``--record``, beside the own checks
     - 48 min
     - ``SIGNOFF PASS``, 29 checks, figures written to ``runs/signoff.csv``;
       own checks 9 of 10, the latency check failing as listed
   * - ``make release`` at a4e0dec, which adds the record
     - 47 min
     - ``SIGNOFF PASS`` under the release bars, 30 checks, record 20 of 20;
       own checks 9 of 10, as above

The routed design of release 1.0 that this clone built equals the one of the
release 1.0 build byte for byte in its DEF, netlist and SPEF, so the ECO
started from the signed-off database.

The ECO stage took 47 s where floorplan to routed views of release 1.0 take
4 min 49 s on the same machine, and the whole change, from the patched sources
to the GDS, about 3 min 40 s.

The recording run, at 1d71504::

    PASS  equiv        6 of 6 items passed, 597 s
    PASS  slack        42 of 42 items passed, 653 s
    PASS  frozen       7 of 7 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batis_duc-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes
    frozen: cells_added=18 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=53
    goals: cells_moved 0 (at most 0), cells_added 18 (at most 60), nets_rerouted 53 (at most 150)

The release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        21 of 21 items passed, 238 s
    PASS  slack        42 of 42 items passed, 715 s
    PASS  frozen       7 of 7 items passed, 733 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks beside the recording run::

    check-scan-shift   pass        7  CHECK PASS scan-shift
    check-reset-x      pass        1  CHECK PASS reset-x
    check-gray-skew    pass       13  CHECK PASS gray-skew
    check-slvt         pass       11  CHECK PASS slvt
    check-size         pass       10  CHECK PASS size
    check-layout       pass        1  106 passed, 0 failed
    gray-skew-report   pass       18  result: pass
    latency            FAIL      184  CHECK FAIL latency: netlist-unknown run ended with [     0.147 us] BENCH FAIL latency: ring_out_vali
    views              pass      261  (lane timing table)
    check-parent       pass       64  Parent: all 6 sessions agree with the block

Figures
-------

Setup and hold slack from the sign-off reports, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - setup, func, SS / TT / FF
     - +46.3 / +180.1 / +247.8
     - +46.3 / +180.1 / +247.8
   * - hold, func, SS / TT / FF
     - +29.6 / +17.4 / +9.7
     - +29.6 / +17.4 / +9.7
   * - setup, shift, SS / TT / FF
     - +3577.9 / +3943.2 / +4144.0
     - +3577.9 / +3945.3 / +4144.0
   * - hold, shift, SS / TT / FF
     - +29.6 / +17.4 / +9.7
     - +29.6 / +17.4 / +9.7

Every figure lies within 5 ps of release 1.0's. The worst paths are the same
paths, because no new cell sits on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 18, 3, 0, 0
   * - Nets routed again
     - 
     - 53
   * - Placed instances (no fill or taps)
     - 73,275
     - 73,290
   * - Utilization, routed
     - 53.04%
     - 53.05%
   * - Cell area
     - 11,606.1 um2
     - 11,608.1 um2
   * - Wire length
     - 393,328 um
     - 393,439 um
   * - Power at the workload, SS
     - 62.85 mW
     - 62.85 mW
   * - Static drop, VDD and VSS
     - 1.98%, 2.15%
     - 1.98%, 2.15%
   * - Clock skew and insertion, every domain
     - ``core_clk`` 21.0 ps, 278.1 ps; ``test_clk`` 21.0 ps, 298.7 ps (SS)
     - the same report, line for line
   * - Gray pointer spread and datapath, SS
     - 33.8 ps, 202.5 ps
     - 34.1 ps, 202.5 ps
   * - SLVT share
     - 0.07%
     - 0.07%
   * - Observation latency, ten resets, RTL and netlist (random start)
     - 105 cycles, spread 0
     - 105 cycles, spread 0
   * - Netlist from unknown values
     - stops at 0.147 us
     - stops at 0.147 us
   * - Parent-level check, six sessions
     - agree
     - agree
   * - Synthesized cells (sign-off size)
     - 66,851
     - 66,685
   * - DRC markers in the 14 stock rules (not judged)
     - 28,988
     - 28,986

What failed or went unchecked
-----------------------------

* The latency check fails on its run of the routed netlist from unknown
  values, as above, so ``make own-checks`` reports 9 of 10.
* The drawn mutant 30 (the NCO frequency register's select) still survives,
  with the same three survivors as in release 1.0.
* Antenna reads not applicable, because the kit has no antenna rules. The
  DRC deck ran on 62 of the die's 308 windows, and the markers of 14 rules
  that stock blocks break too are not judged. LVS extracts no device, and the
  memories are black boxes.
* Paths through the memories, their power and the drop rest on typical-only
  views and 2 mW a macro, so they are estimates.
