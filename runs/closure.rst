Closure report of the routed design
===================================

The routed design of the run record Route sized carries 3,944 hold buffers,
5.3% of its 74,966 placed instances. This record reads where they sit and why,
the worst setup paths of each group, and the measured error of the flow's hold
estimates, and it gives the trials made to lower the buffer count. One of them,
the hold delay cells, was kept.

Reading a routed design
-----------------------

``make closure-report`` runs ``flow/closure_report.tcl`` on ``FINAL_DB`` and
``FINAL_SPEF``, in one session at SS and one at FF, each with both modes. It
writes ``closure_ss.txt`` and ``closure_ff.txt`` to ``CLOSURE_DIR`` (by
default the reports folder of ``PNR_DIR``). The hold buffers are split by the
repair that added them through the names left in ``8_clock_repair.odb``. You
can read another build without writing into it, for example::

    make closure-report PNR_DIR=build/pnr CLOSURE_DIR=build/closure THREADS=4

Each hold buffer is sorted by the worst hold path through it:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst hold path through the buffer
   * - scan hop
     - register to the ``SI`` pin of the next flop of its chain
   * - scan port
     - from ``scan_in`` or to ``scan_out``
   * - through bus in, out
     - from ``thru_in`` or to ``thru_out``
   * - other port
     - from any other input or to any other output
   * - macro input
     - register to a memory pin
   * - register pair
     - register to the ``D`` pin of a register

The target first runs the report with a hold buffer name that matches nothing,
and it must fail there.

Setup by group
--------------

On the routed design of Route sized, extracted, ``func`` at SS (the ten worst
paths of every group are in ``closure_ss.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ps)
     - Stages
     - What limits it
   * - window multiplier
     - +43.1
     - 22
     - logic depth, 707 ps of cells and 5 ps of wire from ``feed_stage_odd_q``
   * - FFT twiddles
     - +47.1
     - 18
     - logic depth, 696 ps of cells in ``u_twiddle2``
   * - carrier multiply-accumulate
     - +65.1
     - 13
     - logic depth, 654 ps of cells in the first filter lane
   * - accumulator read-add-write
     - +98.0
     - 19
     - the add and saturation stage (``memory_word_q`` to ``write_high_q``),
       while the macro legs keep +284 ps into the banks and +379 ps out of
       them
   * - input ports
     - +63.5
     - 10
     - the 410 ps budget of ``m_dac_tready``, then 314 ps of logic into the
       DAC queue
   * - output ports
     - +106.9
     - 12
     - the 410 ps budget of ``m_dac_tdata``, from the core reset synchronizer
   * - crossings
     - +667.6
     - 3
     - the 900 ps bound, against a path of about 230 ps

The ten worst paths of the design are all logic-bound:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Group
   * - +43.1, +47.1, +49.1, +52.3, +52.4, +52.7
     - window multiplier (``product_q_q``)
   * - +47.1, +49.7, +52.6
     - FFT twiddles (``u_twiddle2``)
   * - +47.9
     - loop controller (``gain_step`` to ``lowered_q``)

Wires take at most 10 ps of the logic paths and 26 ps of the output paths, so
the floorplan does not limit setup. The macro access is not the binding leg of
the accumulator loop.

Hold buffers by class
---------------------

At FF, where hold binds (SS leaves every endpoint more than 28 ps), on the
routed design of Route sized:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Clock repair
     - Global route
     - Endpoints
     - Worst path in shift
     - Mean skew (ps)
   * - other port
     - 1,401
     - 1,084
     - 317
     - 326
     - 1,387
     - 
   * - through bus in
     - 1,098
     - 833
     - 265
     - 272
     - 1,098
     - 
   * - macro input
     - 894
     - 844
     - 50
     - 336
     - 1
     - +19.4
   * - scan hop
     - 376
     - 208
     - 168
     - 350
     - 22
     - +13.9
   * - register pair
     - 152
     - 65
     - 87
     - 100
     - 145
     - +23.8
   * - scan port
     - 23
     - 8
     - 15
     - 14
     - 23
     - 
   * - total
     - 3,944
     - 3,042
     - 902
     - 
     - 
     - 

Skew is the capture clock's early arrival less the launch clock's, after the
common part of the tree is credited back. No buffer sits on a through-bus
output or another output.

The causes, largest first:

* The other ports take the most. The shift constraints time every input from
  the mean ``test_clk`` arrival with a minimum delay of 0, and ``test_clk``
  reaches the lane and ring registers through their delayed mux branches, 31
  to 36 ps after the reference register at FF. With 8 ps of uncertainty, about
  7.5 ps of hold time and the 10 ps margin, a lane bit needs some 50 ps after
  its port buffer. The lane data (930 buffers on 160 bits), ``ring_in_data``
  (326) and ``s_carrier_tdata`` (100) take most of them. In the functional
  mode the lane data arrive at least 400 ps after their own clock and need
  none.
* The first stage of the through bus sits at the west edge and gets its clock
  about 26 ps after the mean arrival that the port budget counts from (162 ps
  against 136 ps at FF), so each of the 272 bits takes four buffers in both
  modes, shift being 4 ps the tighter.
* The memories ask 50 ps of hold, and their clock pins, on the ungated branch
  behind a buffer of their own, see the edge about 19 ps after the registers
  that drive them, most of which are on the estimator's gated branch. The 336
  pins take 2.7 buffers each.
* Of 14,905 scan hops between registers, 5,796 join flops on different clock
  leaves. 361 of the 374 hops with a buffer are such hops, with 14 ps of skew
  on average. A hop has no logic in it to absorb that skew.
* 145 of the 152 register pairs are the Gray pointer and handshake crossings,
  which shift mode times as paths of ``test_clk`` between the core tree and
  the lane and ring trees.
* 845 of the 902 buffers of global route were not repairs of misses. After
  reaching the margin, the layout tool's hold repair pads a further 1,260
  endpoints that meet it narrowly. Port chains end well above the margin (the
  other ports average +47.6 ps at FF), and in the chains looked at
  (``thru_in[112]``, ``lane2_data[33]``, ``ring_in_data[5]``) the last buffers
  came from this padding.

Estimate against extraction
---------------------------

The margin must cover the slack that the repair's estimate promises and the
extracted wires do not give. The report times the routed design three ways,
with the placement estimate that clock repair uses, with the global route
estimate and on the extracted wires. At FF, on the endpoints under 30 ps on
each estimate::

    Estimate   Kind     Ends     Mean      P50      P90      P99      Max   Over 5  Over 10
    placement  all     12860      0.2      0.2      1.1      2.7     21.1       15        2
    global     all     13137     -0.1     -0.0      0.9      3.6      8.1       53        0
    global     macro     130      2.9      3.0      5.4      6.8      8.1       16        0

Global route is the last repair, so its estimate is the one the margin must
cover. Its error reaches 8.1 ps, and 53 endpoints are off by more than 5 ps,
the memory inputs most often (16 of 130). The 10 ps of ``HOLD_SLACK_MARGIN``
on top of the 8 ps of uncertainty therefore has about 2 ps to spare, and a 5
ps margin would leave 53 endpoints exposed to a miss of up to 3 ps.

Electrical and router checks
----------------------------

On the routed design of Route sized, in both modes at SS and FF, the report
finds no slew or capacitance violation (worst slew 187.5 ps against 320 ps,
worst load 10.3 fF against 23.0 fF), and the router's violation report lists
none. Neither the libraries nor the constraints set a fanout limit, so fanout
is not checked, as the sign-off run notes too.

Trials
------

Each trial started from the stage databases of a rerun of Route sized at 4
threads with the flow of commit 046e521, whose stage logs match those of
Route sized through global route. It is judged at global route, on the
estimates of that stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers, repair and route
     - Setup WNS func SS (ps)
     - Hold WNS FF, SS (ps)
     - Gcell edges over capacity
     - Kept
   * - Route sized
     - 3,042 and 3,944
     - +37.7
     - +10.6, +29.9
     - 17
     - 
   * - 1, ``HOLD_SLACK_MARGIN`` of 5 ps
     - 2,976 and 3,880
     - +35.8
     - +9.2, +27.0
     - 18
     - no
   * - 2, hold delay cells
     - 1,560 and 2,253
     - +35.7
     - +10.1, +30.4
     - 16
     - yes
   * - 3, as 2 with scan order by clock leaf
     - 1,384 and 2,575
     - +27.9
     - +10.4, +30.3
     - 12
     - no
   * - 4, as 2 without padding at global route
     - 1,560 and 1,766
     - +35.7
     - +10.0, +24.8
     - 16
     - not in the flow
   * - 5, as 2 with memory clocks one level up
     - 1,382 and 2,459
     - +34.3
     - +10.1, +30.1
     - 22
     - no

Shift mode keeps more than 3.5 ns of setup slack in every trial, and its hold
equals the functional figure at each corner.

1. A 5 ps margin saved 64 buffers (1.6%) and left hold at +9.2 ps, because most
   buffers repair true misses of up to 55 ps and the padding at global route
   tops the rest up anyway. The measured gap does not justify it.
2. The hold repair of both stages may use the HB delay cells, which the
   flow's bar on fractional drives keeps out everywhere else. HB4xp67 gives
   about twice the delay of BUFx4 for the same area, so every class needs
   fewer cells. Kept (commit ef55b2e) and routed, see below.
3. After the trees, each chain was rewired so that it visits its clock leaves
   one after another, keeping its flops and its tail. Hops across leaves fell
   from 5,806 to 972, and clock repair needed 176 fewer buffers. Setup lost
   7.8 ps, probably because the jumps between leaves hang longer scan wires on
   functional outputs, and global route added 498 more buffers than trial 2.
4. The padding of narrow endpoints at global route was turned off by an
   option of the layout tool, which the flow scripts may not name. The margin
   was still met (+10.0 ps at FF) with 487 fewer buffers than trial 2. It was
   not routed, so its hold on extracted wires is unknown.
5. Each memory clock buffer was fed from the net above the leaf's parent, one
   stage earlier. Clock repair needed 178 fewer buffers, but global route
   started from hold 5 ps worse than in trial 2 (-5.4 against -0.4 ps at FF),
   padded 1,066 endpoints with 1,008 buffers and ended with 206 more buffers
   than trial 2.

Result
------

Trial 2 was routed to the end in ``build/h_closure/final`` (``make gds`` on 4
threads, with stage scripts whose commands equal those of commit ef55b2e) and
read with ``make closure-report`` and ``make clock-report``. Its
routed design was checked with ``signoff run ... --only slack,electrical``,
using a copy of the sign-off configuration whose ``def`` and ``gds`` point to
that build::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.9042 setup_slack_ns=0.046268 hold_slack_ns=0.009732

.. list-table::
   :header-rows: 1

   * - Figure
     - Route sized
     - Hold delay cells
   * - Hold buffers
     - 3,944
     - 2,253
   * - Other port, through bus in, macro input
     - 1,401, 1,098, 894
     - 638, 548, 610
   * - Scan hop, register pair, scan port
     - 376, 152, 23
     - 331, 110, 16
   * - Placed instances
     - 74,966
     - 73,275
   * - Utilization, routed
     - 53.70%
     - 53.04%
   * - Setup WNS, func SS, flow on extracted wires
     - +43.1 ps
     - +36.1 ps
   * - Hold WNS, func FF and shift FF, flow
     - +9.9 ps, +8.0 ps
     - +9.6 ps, +9.3 ps
   * - Setup and hold slack, sign-off
     - +47.0 ps, +10.1 ps
     - +46.3 ps, +9.7 ps
   * - ``core_clk`` insertion and skew, SS
     - 277.4 ps, 20.8 ps
     - 278.1 ps, 21.0 ps
   * - SLVT share
     - 0.01%
     - 0.07%
   * - Router violations, slew and capacitance violations
     - 0, 0, 0
     - 0, 0, 0

The flow reads the new worst setup path 7 ps lower. It is again a window
multiplier path from ``feed_stage_odd_q``, with about 20 ps more cell delay
after a different sizing, and it holds no hold cell. Sign-off, which extracts
afresh, reads setup 0.7 ps and hold 0.4 ps lower than before. The one clear
cost is on port paths that now carry HB cells, which are slower at SS for the
delay they add at FF: ``m_dac_tready`` into the DAC queue fell from +63.5 to
+43.8 ps.

Recommended settings
--------------------

* ``HOLD_SLACK_MARGIN`` stays at 10 ps, since the global route estimate was
  measured up to 8.1 ps optimistic.
* The hold delay cells should become a Makefile setting of the clock repair,
  global route and ECO stages, so that their stamps follow it. The ECO stage
  does not use them yet.
* The padding at global route (trial 4) is worth a further 487 buffers. It
  needs an option of the layout tool in the tools folder and a routed run with
  sign-off slack before it is taken.

What was not checked
--------------------

Trials 1, 3, 4 and 5 were judged at global route only and were not routed. The
design with the hold delay cells was not run through the whole sign-off: DRC,
LVS, IR drop, the bench on its netlist, equivalence and the scan shift check
were not run on it. Its chains are those of Route sized, and its netlist
differs from that design in buffers, delay cells and cell sizes only. The
classes follow the worst path through each buffer, so a buffer shared by
several endpoints counts once, in the class of its worst one. All figures on
paths through the memories rest on their typical-only views and are estimates.
