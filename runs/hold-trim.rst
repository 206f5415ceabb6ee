Hold repair trimmed
===================

Cause
-----

The routed design of release 1.0 carries 2,253 hold buffers. Clock repair
adds 1,560 of them to reach ``HOLD_SLACK_MARGIN`` (10 ps) on placement
estimates, and global route adds 693 more. Of the global route buffers, 487
are not repairs. Once every endpoint meets the margin on the global route
estimate, the hold repair goes on to pad the 1,219 endpoints that meet it
narrowly, with 487 buffers and 68 resized cells. That raises the worst
estimated hold slack at FF from 10.005 ps to 10.066 ps only. Trial 4 of
the run record Closure report turned the padding off at global route and met the
margin there, but was not routed. The clock repair stage does not pad.

The port classes stay. The shift-mode port budgets start at 0 ns, because the
neighbouring blocks shift on ``test_clk`` as well, so the buffers behind the
lane, ring, carrier and through-bus inputs repair real misses.

Fix
---

Turning the padding off needs an option of the layout tool, so the hold
repair of the global route stage now comes from a hook in the tools folder
when ``GLOBAL_ROUTE_HOLD_TCL`` names one (tools commit 574b0f3, flow commit
4bc0dd5). The hook repairs only the endpoints under the margin. The stage
stops at once when the variable names a file that does not exist::

    Global route: FAIL GLOBAL_ROUTE_HOLD_TCL names tools/no_such_hook.tcl, which is missing or unreadable

``HOLD_SLACK_MARGIN`` stays at 10 ps, for the reasons given under Margin.

Runs
----

Every run started from the same ``8_clock_repair.odb`` of the release 1.0
build and ran the global route, detailed route and finish stages on 4
threads, with the Makefile's settings and ``INPUT_DB`` and ``OUTPUT_DB`` as
its stage rule gives them. The run with padding gave a final DEF and netlist
equal byte for byte to those of release 1.0, which was built on 8 threads.
The run without padding was repeated through global route with the committed
scripts, and its database was again equal byte for byte. A third run left
the padding out and raised the margin to 12 ps at global route only.

Each routed design was read with ``make closure-report`` (``CLOSURE_DIR`` in
the run's own folder), which times one corner a session, and with ``signoff
run ... --only slack,electrical`` on a copy of the sign-off configuration
whose ``def`` and ``gds`` name the run's views. The sign-off figures with
padding are those of the run record Release 1.0. The flow's own
``reports/routed_summary.txt`` gives the same hold figures as the closure
report, except shift at FF (+9.3 ps with padding, +7.4 ps with the 12 ps
margin).

The closure report of the run without padding, at FF (``Repair`` counts the
buffers of clock repair, ``Route`` those of global route)::

    Class          Buffers  Repair   Route   Ends  Shift Min slack  Mean slk Mean skew  Leaf split Mean dist
    scan_hop           233     206      27    233     13      11.2      22.8      14.1     233/233       2.6
    scan_port           10       6       4     10     10      10.0      16.2         -           -         -
    thru_in            353     318      35    272    353      15.1      22.0         -           -         -
    port_in            524     514      10    328    517       7.2      28.8         -           -         -
    macro_in           604     476     128    339      5       7.9      27.3      19.9     604/604      32.7
    register_pair       42      40       2     39     41      13.8      20.8      26.1       42/42       1.8
    total             1766

.. list-table::
   :header-rows: 1

   * - Figure
     - With padding (release 1.0)
     - Without padding
     - Without padding, 12 ps margin
   * - Hold buffers
     - 2,253
     - 1,766
     - 1,965
   * - Other port, through bus in, macro input
     - 638, 548, 610
     - 524, 353, 604
     - 558, 466, 607
   * - Scan hop, register pair, scan port
     - 331, 110, 16
     - 233, 42, 10
     - 278, 44, 12
   * - Hold buffers added at global route
     - 693
     - 206
     - 405
   * - Placed instances
     - 73,275
     - 72,788
     - 72,987
   * - Utilization, routed
     - 53.04%
     - 52.94%
     - 52.98%
   * - Hold WNS at FF, func and shift, flow
     - +9.6 ps, +9.6 ps
     - +7.2 ps, +7.9 ps
     - +7.7 ps, +7.6 ps
   * - Hold WNS at SS, func and shift, flow
     - +29.1 ps, +29.1 ps
     - +25.6 ps, +25.6 ps
     - +28.9 ps, +28.9 ps
   * - Setup WNS, func SS, flow
     - +36.1 ps
     - +37.1 ps
     - +36.9 ps
   * - Setup and hold slack, sign-off
     - +46.3 ps, +9.7 ps
     - +47.7 ps, +4.4 ps
     - +47.3 ps, +4.2 ps
   * - Setup and hold TNS, every scene
     - 0
     - 0
     - 0
   * - Gcell edges over the adjusted capacity after global route
     - 21
     - 22
     - 20
   * - Router violations, slew and capacitance violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Hold repair at global route
     - 8.0 s
     - 1.6 s
     - 3.1 s
   * - Global route, detailed route and finish stages
     - 81.4 s, 52.0 s, 10.6 s
     - 77.5 s, 55.1 s, 10.3 s
     - 80.6 s, 53.5 s, 9.7 s

Hold is met at both corners in both modes, on the flow's extracted wires and
at sign-off. Every class shrank, the through-bus inputs and scan hops most.
The macro inputs kept almost all their buffers, because nearly all of them
repair real misses of the 50 ps that the memories ask. The hold repair at
global route took 1.6 s instead of 8.0 s, and the stage times moved by a few
seconds either way.

The worst endpoint in the flow is the reset pin of the second stage of the
lane 1 reset synchronizer (``g_lane[1].u_lane_reset_sync.u_second_stage/RESETN``),
at +10.7 ps on the global route estimate and +7.2 ps extracted. Sign-off reads
less, at a write data input of the second accumulator bank::

    PASS  slack        42 of 42 items passed, 1279 s
    figures: period_ns=0.9042 setup_slack_ns=0.047691 hold_slack_ns=0.004424
    hold/func/FF 0.004424 ns (at least 0), u_welch.u_power_accumulator.write_high_q[12]$_DFF_P_/QN to u_welch.u_acc_bank1.u_macro/wd_in[44]

The flow reads +8.8 ps at that pin. Timed in the flow on the parasitics that
sign-off extracted at FF, the same routed design reads +4.5 ps there, so the
difference lies in the extraction, not in the timer. Over the 280 memory
inputs under 30 ps, sign-off's extraction gives 2.3 ps less hold slack on
average and 5.7 ps at most. Register inputs differ by 0.4 ps on average. The
padding had covered this on the write data of ``u_acc_bank1``, and the 12 ps
margin at global route does not (+4.2 ps at ``wd_in[50]``).

Margin
------

The margin at global route must cover the slack that its estimate promises
and the extracted wires do not give. The closure report compares the two at
FF on every endpoint under a window on the estimate. It was run with the
window at 30 ps, as in the run record Closure report, and at 15 ps, which
holds the endpoints that the repair leaves near the margin:

.. list-table::
   :header-rows: 1

   * - Run, window
     - Endpoints
     - P99 gap
     - Largest gap
     - Gaps over 5 ps
     - Gaps over 10 ps
   * - With padding, 30 ps
     - 13,678
     - 3.8 ps
     - 9.7 ps
     - 57
     - 0
   * - Without padding, 30 ps
     - 13,973
     - 3.8 ps
     - 10.6 ps
     - 61
     - 1
   * - With padding, 15 ps
     - 215
     - 3.2 ps
     - 3.6 ps
     - 0
     - 0
   * - Without padding, 15 ps
     - 587
     - 3.6 ps
     - 6.3 ps
     - 2
     - 0

The largest gaps lie on memory inputs with plenty of slack, for example
(without padding, 30 ps window)::

         Gap   Global Extracted  Kind   Endpoint
        10.6     26.0      15.4  macro  u_welch.u_acc_bank0.u_macro/addr_in[4]
         9.0     27.3      18.3  macro  u_welch.u_acc_bank0.u_macro/addr_in[7]
         8.8     28.6      19.8  macro  u_welch.u_window_ram.u_macro/wd_in[30]

Near the margin the largest gap is 6.3 ps (15 ps window)::

         Gap   Global Extracted  Kind   Endpoint
         6.3     14.2       7.9  macro  u_welch.u_acc_bank1.u_macro/wd_in[23]
         5.9     13.7       7.9  scan   u_lane_align.lane_ok_q[1]$_SDFF_PP0_/SI
         4.9     14.9      10.0  scan   u_welch.u_fft.u_stage3.delay_q[60][21]$_DFFE_PP_/SI

With the 12 ps margin the worst endpoint was a scan input at +14.9 ps on the
estimate and +7.6 ps extracted, a gap of 7.3 ps. The gap at one endpoint
therefore moves by a few picoseconds from one route to the next, and the
larger margin lifted neither the flow's worst hold slack nor sign-off's. The largest
gap seen near the margin in the three runs is 7.3 ps, which 10 ps covers with
2.7 ps to spare, so the margin stays at 10 ps.

The margin is not meant to cover the further 2 to 6 ps that sign-off's
extraction takes from the memory inputs. If a later layout misses hold at
sign-off on those pins, the ECO stage, which can read sign-off's parasitics
through ``ECO_SPEF``, is where to repair it. That was not tried.

Settings
--------

The hook takes effect once the Makefile exports ``GLOBAL_ROUTE_HOLD_TCL`` as
``tools/global_route_hold.tcl`` and the global route stamp lists the variable
and the hook file, so that the stage reruns when either changes.

What was not checked
--------------------

Of the sign-off groups, only slack and electrical were run on the two routed
designs without padding. DRC, LVS, antennas, IR drop, the bench on the
netlist, equivalence and the scan shift check were not run on them. The
netlist without padding is that of release 1.0 without 487 hold cells and
with 68 hold cells at the size they had before the padding, and its scan
chains are those of release 1.0. The ECO stages still repair hold with
padding. Every setting was routed once. The global route estimate in the
closure report is made again on the routed netlist, not taken from the global
route stage. The comparison with sign-off's parasitics was timed in a session
of its own at FF only. The classes follow the worst hold path through each
buffer, and all figures on paths through the memories rest on their
typical-only views and are estimates. The release 1.2 design was not laid out
with the hook.
