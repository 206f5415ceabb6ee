Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the statement of work and the plan. A second review of the plan
added cases S1 to S6. Each row gives the failing case, its severity, the fix
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the testbench guide, unit benches by their file in
``tb/unit/``, the project's own checks by their make target and layout runs by
their record in ``runs/``. Every cover named in the first and second reviews
passes on the design of release 1.0.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Replaying the old hop and then taking the new hop as it arrived needed
       832 cycles of FFT input per 576-cycle hop, so 112 samples a segment had
       no slot.
     - serious
     - Every sample is written to the overlap buffer and the new hop is read
       back at one sample a cycle until it catches up, then taken as
       released. A segment takes 576 cycles.
     - ``test=workload``: every average against the model,
       ``FIGURE obs_cycles_per_sample`` of 2.25
   * - R2
     - A crossing FIFO with one side reset replayed stale ring requests after
       a core reset, and a lane reset made a multi-bit Gray jump.
     - serious
     - Either domain's reset empties both sides of the FIFO, and each side
       stays idle until the other confirms that it is empty.
     - ``test=reset_core`` (core and ring reset alone, with a carrier beat and
       a ring request in the first cycle after), ``test=reset_lanes`` (each
       lane alone), ``fifo_tb`` (thousands of resets on either side)
   * - R3
     - Clock gate enables that reset to 0 left gated logic at its power-up
       state, and window writes with the estimator gated were lost.
     - serious
     - Each gate enable is ORed with its domain's synchronized reset, and all
       six macros sit on the ungated core branch, enabled by ``ce_in``.
     - ``test=window`` (load and readback with the estimator disabled),
       sign-off gatesim (every run on both netlists from random and all-ones
       starts), ``make check-reset-x``
   * - R4
     - Back-to-back requests to one node left no slot for replies, and the
       ninth overtook the first as an error reply.
     - serious
     - A node puts its oldest reply into the slot that it empties, and the
       master keeps at most four requests unanswered.
     - ``test=ring`` (256-word back-to-back window load, full list)
   * - R5
     - The NCO add and its table lookup in one stage (about 730 ps) fitted an
       850 ps logic budget that the flops' timing does not leave.
     - serious
     - Stages are planned at about 600 ps of unloaded logic, and the NCO add
       and lookup sit in separate stages.
     - ``runs/place-reset-bypass.rst`` (+40.6 ps placed),
       ``runs/route-sized.rst`` (routed, SS)
   * - R6
     - The six macros did not fit in two columns under the north corridor.
     - serious
     - Three columns in data-flow order, all pins west, channels of 18 um
       or more.
     - ``make check-layout-global`` in CI (keep-outs, orientation, pin sides,
       channels)
   * - R7
     - An RVT clock tree from the north pin reached the far corners after
       more than 350 ps.
     - moderate
     - LVT clock cells, ``test_clk`` beside ``core_clk`` and an insertion
       budget of 75, 125, 25 and 90 ps.
     - ``make clock-report`` on the routed design, both modes, SS and FF
   * - R8
     - The unit estimates omitted port, hold and tree buffers.
     - moderate
     - Estimates corrected, and placed instances counted at the first
       synthesis and placement before ``NUM_CARRIERS`` is set.
     - ``runs/num-carriers.rst``, ``make check-size``
   * - R9
     - In shift, crossings missed hold because ``test_clk`` reached the core
       later than the lanes and the ring.
     - moderate
     - The ``test_clk`` branches into the lane and ring muxes are delayed to
       the core's insertion.
     - routed shift-mode hold at SS and FF (``runs/route-sized.rst``),
       sign-off slack
   * - R10
     - A latency measured from the lane pins moves with the applied skew.
     - moderate
     - The latency is measured from the transmitter's SYSREF-aligned send
       time, and the latency run fails on any spread.
     - ``test=latency`` on the RTL and, through sign-off gatesim, on both
       netlists
   * - R11
     - Throughput goals in MS/s allowed one lost sample in thousands.
     - moderate
     - Goals are cycles per sample with exact bounds, and the workload fails
       on any lost or inserted sample.
     - ``test=workload``
   * - R12
     - The first average after a step used segments made with the old setting.
     - moderate
     - A settling time register, and segments are discarded until one starts
       late enough (see S3).
     - ``test=loop`` against the model
   * - R13
     - A full spectrum readback meets a bank swap.
     - minor
     - A hold bit stops the swap, and the average counter shows each swap.
     - ``test=window`` (readback under HOLD and across the first swap after
       HOLD clears)
   * - R14
     - A registered ``s_carrier_tready`` accepted a beat that the reset then
       lost.
     - minor
     - ``tready`` and the ring node's take logic are gated by the
       synchronized reset itself.
     - ``test=reset_core`` and ``carrier_ingress_tb`` (tready low in the
       cycle the reset rises)
   * - R15
     - The locked cell ceiling is twice the requirement's size.
     - minor
     - None. The ceiling stands, and the size is held by the placed-instance
       count against 50,000 and the choice of ``NUM_CARRIERS``.
     - ``runs/num-carriers.rst`` and the README's target table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset with four reads outstanding erased the requests, and the
       master waited for replies that never came.
     - serious
     - The ring node keeps its list of taken requests in the ring domain,
       reset only by the ring reset, and answers each with error code 2 in
       order after a core reset.
     - ``test=reset_core`` (four listed requests answered with error 2 in
       order), ``ring_node_tb``
   * - S2
     - A K28.3 marker in the last octet of every multiframe destroyed Q[15:8]
       of one sample a lane.
     - serious
     - K28.3 marks multiframes only during the start sequence. In data it
       replaces the last octet only when that octet is 0x7C, and decodes back
       to it. Alignment is kept by counting words.
     - ``test=lane_errors`` (markers in data, spectrum against the model),
       ``lane_tb``
   * - S3
     - The first segment after settling replayed a hop released before the
       settling time ended.
     - serious
     - A segment is accepted only when its oldest sample was released at
       least the settling time after the setting took effect.
     - ``test=loop`` (where each average starts, against the model, which
       applies the same rule), ``welch_tb`` (one cycle either side of the
       threshold)
   * - S4
     - A reset of one domain asserted asynchronously inside another domain
       that was still running.
     - serious
     - No raw or foreign reset reaches a running domain. A FIFO side learns of
       the other side's reset only through its own synchronizer, and the Gray
       pointers cross with three stages, so the running side is idle before
       it sees cleared pointers.
     - ``fifo_tb``, ``test=reset_core``, ``test=reset_lanes``, sign-off
       crossings
   * - S5
     - After a realign, lanes could start on different multiframes and
       overflow their buffers.
     - moderate
     - No lane chooses a start multiframe. The core keeps a multiframe start
       at the head of each buffer, drops an old one at 15 words, and releases
       only when every head is a start at the programmed LMFC count.
     - ``test=reset_lanes``, ``lane_tb`` (ten resets, random phases and
       skews, late synchronizer captures)
   * - S6
     - The estimator joined samples from before and after a held release into
       one segment.
     - moderate
     - A release break abandons the current average, and the estimator refills
       the overlap buffer with a full hop before its next segment.
     - ``welch_tb`` (release break), ``test=reset_average`` (each lane reset
       in mid-traffic, first average after the refill against the model in
       all 512 bins)

Release 1.1
-----------

Release 1.1 changes one point of the RTL of release 1.0, as an ECO on its
routed design, and looks into a second failing case that it leaves open.
Neither came from a review of the plan. They are listed here in the same
form. Their covers are runs on the release 1.1 design, and this table does
not record their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Lane 2 overfilled in mid-traffic. Its buffer refuses the words that
       arrive while it is full, and FLAGS 23:20 stays clear, so no flag
       reports the lost words as dropped.
     - moderate
     - A word that a full buffer refuses flips the lane's drop toggle, which
       sets the lane's bit of FLAGS 23:20 (specification, section Lane words
       dropped).
     - the overflow case of the testbench (testbench guide, section Release
       1.1 additions), the reference model's flag check
   * - E2
     - A four-state simulation of the routed netlist from unknown values
       stops 0.147 us in with ``ring_out_valid`` unknown. The crossing
       FIFOs' reset handshake registers (``flag_q``, ``wait_q`` and
       ``pending_q`` of each side) have no reset, and each side's flag is
       cleared only by the other side's acknowledge, so the unknown values
       never leave the loop in gate-level simulation. The ring node's list
       entry states, first taken for the cause, are not: the netlist passes
       with them unknown once the handshake registers start at 0.
     - minor
     - None in release 1.1. The handshake carries a reset of one domain
       across to the other, so it must outlast a reset of either side, and
       no reset of its own can give it a known state without changing the
       reset protocol. Giving the acknowledge a reset made the first ring
       read after the reset fail with the core-reset code in the latency
       run of the testbench. Real silicon starts the loop in some legal
       state, from which every reset converges.
     - the latency check from unknown values, which fails and is listed
       open, and the same check from a random start, which passes

Release 1.2
-----------

Release 1.2 lays the release 1.1 function out anew to recover power. The
first six rows are findings on release 1.1 that led to it. Cases P1 to P5
come from a review of the release 1.2 plan before design work, by a reviewer
who looked for failures across the whole design. The covers are runs on the
release 1.2 design, and the run record Release 1.2 gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Enable registers hold through a feedback gate on a clock that ticks
       every cycle: the channel filter and interpolator load once a sample,
       the FFT delay lines on 512 of 576 cycles, the register file and loop
       controller rarely. About 7,500 AO32 and 4,500 OAI22 cells of release
       1.1 are largely those gates, and every flop's clock pin is charged on
       every edge.
     - moderate
     - Each such bank has its own clock gate on the ungated core clock,
       enabled by its load condition (and the branch enable inside a gated
       branch), ORed with the synchronized reset, with ``scan_en`` on the
       test enable. The bank loads on every edge that its gate passes, so the
       hold gates go (specification, section Clock gating).
     - every testbench run, the gated unit benches, the power breakdown of
       the run record
   * - F2
     - The memory view charges a macro's clock pin on every edge whatever
       its enable, and all six macros sat on the ungated branch: 20.8 mW of
       release 1.1's 62.9 mW, the idle accumulator bank included.
     - moderate
     - Each macro has its own clock gate at the level of the branch gates,
       opened by its access of that cycle, ring accesses included.
     - the power breakdown, ``welch_tb`` (no macro clock edge without
       an access)
   * - F3
     - Hold repair at global route padded about 1,200 endpoints that already
       met its margin, with 487 buffers that routed timing did not need.
     - minor
     - The global route stage repairs only endpoints under the margin (flow
       guide, section Repair and routing). The margin stays at 10 ps.
     - run record Hold repair trimmed, hold buffers by class in the run
       record Release 1.2
   * - F4
     - The layout had no spare cells, so any later fix needed new base
       layers.
     - minor
     - Eighteen fixed groups of spare cells, one within 30 um of every row
       point (floorplan guide, section Spare cells).
     - ``make check-layout`` (spare groups, cells, ties and spread), which
       fails on the bad layout of ``tests/cases``
   * - F5
     - E2 of release 1.1: the routed netlist simulated from unknown values
       stops at the first reset, because the crossing FIFOs' reset handshake
       registers have no defined state.
     - minor
     - Each side passes its registered reset to the other side through a
       synchronizer, and a side in reset that sees the other side in reset
       raises its flag at once with its wait and pending registers cleared
       (specification, section Resets).
     - ``handshake_tb``, the latency check from unknown values on the
       routed netlist
   * - F6
     - Mutant 30 of release 1.1 (the NCO's frequency select inverted)
       survived on reasoning only.
     - minor
     - A sequential equivalence proof shows that it changes no output of
       the carrier path's NCO (run record Mutant 30 proof).
     - ``make mutant-proof``, which also fails on a mutant that changes the
       outputs
   * - P1
     - New bank gates opened by ``test_mode``: in the ``test_mode`` run
       (``test_mode`` 1, ``scan_en`` 0) the register file would load on
       every ``test_clk`` edge and lose the value written before a core
       reset.
     - serious
     - Every new gate takes ``scan_en`` on its test enable, as the existing
       gates do, and its enable is ORed with the domain's synchronized reset
       (R3).
     - ``test=test_mode``, shift-mode timing with every gate open
   * - P2
     - A plain reset of the crossing handshake registers: a second reset
       during the wait meets the old acknowledge still high, the flag clears
       within about 5 ns, under one lane cycle, and the other side never
       sees it.
     - serious
     - The wait rule stays for a reset of one side alone. Only a side that
       is in reset and sees the other side in reset raises its flag at once,
       because both sides are then idle at the same edge. The unknown-value
       run is judged with the power-up resets asserted together.
     - ``handshake_tb`` (a second reset of each side during its wait, a
       reset of the other side during it, both during it and both at one
       edge, at lane, ring and core clock ratios), which fails 8 of 10 runs
       on a plain reset, and the latency check from unknown values
   * - P3
     - Holding memory enables low saves nothing in the memory view, which
       charges the clock pin on every edge, so a 10% goal needed 22% of the
       rest, while the FFT delay lines load on 512 of 576 cycles.
     - moderate
     - Each macro has its own clock gate opened by its access (F2). The goal
       is 57.0 mW, and the channel filter and interpolator sample registers,
       which load once a sample, are gated too.
     - the power breakdown by unit and kind, before and after
   * - P4
     - A goal of 1,100 hold buffers by lifting the shift-mode input minimum:
       the locked shift budgets start at 0 ns, since the neighbouring blocks
       shift on ``test_clk`` too, so about 1,200 port buffers are real.
     - moderate
     - No constraint change. Only the padding at global route that routing
       shows unneeded is dropped (F3), and hold buffers are counted by class
       with no count goal.
     - hold buffers by class in the run record Release 1.2
   * - P5
     - A bank gate behind the estimator's gate puts two gates in series.
       With an ICGx1 and a buffer level after it, ``test_clk`` (298.7 ps in
       release 1.1) passes 350 ps of insertion.
     - serious
     - No gate sits behind another. A bank gets its own gate at the branch
       gate's level, enabled by the branch and bank enables together, and
       insertion is budgeted per domain before synthesis (floorplan guide,
       section Clocking).
     - ``make clock-report``: insertion and skew in every domain and mode

Release 1.3
-----------

Release 1.3 changes the rule of the lane word-dropped flags as a metal-only
change of the release 1.2 layout. Cases M1 to M4 come from a review of the
release 1.3 plan by a reviewer who looked for failures in operation, at
limits and mode changes, and against the budgets. The rule itself held in
ordinary operation: an overflowing lane's lost word sits 13 to 16 words deep,
so its flag is set at least 117 cycles before the break that it causes. Rows
F7 to F9 are findings on release 1.2 that this release settles. The covers
are runs on the release 1.3 design, and the run record Release 1.3 gives
their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A new bench run for the case: the design file already lists the
       twelve runs that the sign-off command allows, and the change's patched
       copy takes its run list from the base.
     - moderate
     - The case goes inside the lane reset run, as release 1.1's overflow
       case did.
     - ``test=reset_lanes`` on the patched sources, which fails eight checks
       on release 1.2's RTL (the testbench guide lists them)
   * - M2
     - Two lanes' gates sit in a second spare group 35 to 45 um away, and
       ``released`` gains new branches while it also feeds the release break
       logic, the buffer read enables and three clock gate enables. No cell
       may be added or resized, so a slew or setup loss there could not be
       repaired.
     - moderate
     - The new branch is driven by a spare BUFx4, so ``released`` gains one
       pin. Groups are chosen by route length, and every path through a
       rerouted net is judged for slew, load, setup and hold at SS, TT and
       FF in both modes.
     - ``make check-touched`` (18 nets, worst setup 164.6 ps at SS, worst
       hold 29.1 ps at FF), the sign-off command's electrical and slack
       checks on the change
   * - M3
     - A SYSREF re-phase whose new match finds the old-phase starts 13 to 15
       words deep restarts the release on nearly full buffers, so lanes
       refuse words while ``released`` is 1 and their flags are set again.
       The existing re-phase check (+100 cycles) misses this band, and two
       checks masked bits 23:20.
     - moderate
     - The specification names the case (real losses during a release, with
       ``sysref_phase`` giving the cause). The lane reset run adds a re-phase
       inside the band (51 cycles) and keeps the one outside it, and the
       masked checks require the new rule's values.
     - ``test=reset_lanes`` and ``test=lane_errors`` on the patched sources
   * - M4
     - Synthesis may fold the event's XOR into the flag's next-state gate, so
       that no event net exists to cut. The spares hold no XOR, and the
       existing ECO stage adds cells and removes gates, which breaks the
       no-cell goals and the equal base layers.
     - serious
     - A spare mapping stage that never adds, moves or removes a cell finds
       the event net of each lane in the routed netlist (an inverted XOR2
       output in release 1.2) and gates it with a spare NAND2 and INVx2 pair
       (flow guide, section Metal-only ECO on spare cells). It fails when no
       spare lies within reach, which a 5 um reach shows.
     - the sign-off command's frozen comparison (base layers, ports, pins,
       pin order, outline and clock tree unchanged; 0 cells added, removed,
       moved or resized; 18 nets rerouted) and its equivalence of the routed
       netlist with the resynthesized release 1.3 RTL
   * - F7
     - The parent-level check failed with release 1.2's views in the
       functional mode at FF: the ring outputs' reference arrivals lay
       10.8 ps from the view's against a bound of 7.6 ps.
     - minor
     - The view was right. The block's reference took a clock reconvergence
       credit (13.8 ps) where a ring output register shares a leaf buffer
       with the reference register, which the parent cannot take. The check
       now bounds the arrivals without that credit, with its derivation in
       the own checks guide.
     - ``make check-parent`` (six sessions pass on releases 1.2 and 1.3,
       and a view with the ring tree 10 ps late fails), run record Parent
       check of the ring outputs at FF
   * - F8
     - Four mutants of release 1.2 survived the sign-off bench: the ring's
       spectrum request stuck at 1 in the read bank choice (98), the Q
       filter history not cleared by a core reset (99), a memory stage's
       even-word gate test enable stuck at 1 (25) and the FFT two-port gate
       enable stuck at 1 (30).
     - minor
     - No output differs under the inputs that the specification allows.
       98 reaches the readback register only in reset, and the next request
       overwrites it. 99 shows only under a core reset of one edge, shorter
       than the four cycles specified. 25 and 30 change only clock edges,
       which the bench cannot name inside the design. The ``reset_core`` run
       adds a four-cycle core reset with both carrier paths running, which
       catches a filter reset that shifts zeros in. The mutants stay listed
       with these reasons.
     - ``test=reset_core``; the sign-off command's mutant check on the
       release 1.3 sources (27 of 30, 18 of 20, the same survivors)
   * - F9
     - Seven locked unit benches no longer built against the gated units,
       and the Welch copy's ``settle_late`` failed.
     - minor
     - With the lock lifted each unit has one bench, which builds against
       the gated unit with its old checks and the gate checks. The Welch
       failure was a race in the bench, which wrote its inputs at the clock
       edge. Every input now reaches the design 1 ps after the edge, and
       ``settle_late`` still fails alone on an estimator whose settling ends
       a cycle early.
     - the unit bench runners (testbench guide, section on the unit benches)

Release 1.4
-----------

Release 1.4 lays the block out anew at two carriers as ``batis_duc_2c``.
Cases D1 to D5 come from a review of the release 1.4 plan by a reviewer who
looked for failures in operation at two carriers, at limits and mode changes,
and against the budgets. The ingress slots, the combiner's saturation, carrier
1's registers, the loop latency, the cell count, the through-bus traverse and
the clock tree of a die about 5% larger each way were found sound. F10 to F12
are findings on release 1.3 read as a hand-off. Rows name runs on the release
1.4 design, and the run record Release 1.4 gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative kept the module and cell name ``batis_duc``, so an SoC
       that places one-carrier and two-carrier paths would get two LEF
       macros, Liberty cells, GDS structures and netlist modules of one name
       with different outlines, and the parent check, which linked one
       master, could not see it.
     - serious
     - The derivative is ``batis_duc_2c``, a top that holds ``batis_duc`` at
       two carriers. Every view carries its name, and the bench takes the
       block's name from a define of its design file. The parent-level check
       places one block of each kind and checks the names of each block's
       abstract, Liberty and netlist before it reads them.
     - ``make check-parent`` (six sessions pass on both blocks; swapped views
       and a renamed view that collides fail), views named ``batis_duc_2c``
   * - D2
     - The drop was judged on the one-carrier feed list, whose points end at
       x = 210.7 um and y = 124.2 um, so the east straps and top rows of the
       larger die got no source, and the integration notes gave the SoC
       0.85% on the basis of the one-carrier block's 2.15%.
     - serious
     - The derivative's feed list is written from its own DEF at the 21.6 um
       pitch (``make feeds-file``), and its configuration holds the drop
       within 2.15% per rail as a goal, so the SoC's share holds for either
       block. The integration notes give its figures.
     - the sign-off command's ir check and goals on ``batis_duc_2c``
   * - D3
     - With release 1.3's patches folded into ``rtl/``, its patch step finds
       every hunk applied and exits 1, so CI and ``make signoff`` stop, and
       its frozen start would become a layout of the release 1.3 RTL rather
       than release 1.2's.
     - serious
     - Release 1.3 is rebuilt from its commit in a clone of its own with that
       commit's Makefile, ECO stage and configuration. The current tree's CI
       and sign-off targets no longer run its patch step.
     - ``make signoff-1.3`` and ``make release-1.3`` (the DEF equals the
       released one's digest, SIGNOFF PASS)
   * - D4
     - Every run enabled and disabled both carriers together, so at two
       carriers no run showed a disabled path adding zero while the other
       transmits, or a disabled carrier neither judged nor stepped and
       reading 0 in LOOP_STATUS.
     - moderate
     - The loop run disables carrier 1 alone after average 14, with its bands
       set to carrier 0's, so that a controller that judged it would fail it
       whenever carrier 0 fails. Over four averages, two of which would fail
       carrier 1 and one of which steps carrier 0, it checks the DAC words
       against carrier 0 alone, LOOP_STATUS bit 1 clear and FILTER 1 and GAIN
       1 unchanged, then enables carrier 1 again and requires its own NCO
       phase and settings.
     - ``test=loop`` at two carriers; ``make bench-loop-bad`` (a controller
       that judges carrier 1 sets LOOP_STATUS bit 1, one that steps it
       changes FILTER 1)
   * - D5
     - The 6 by 3 spare grid leaves row points 29.4 to 30.4 um from a group in
       the planned cores, against the 30 um rule, before groups that fall on
       memories move.
     - minor
     - The grid is 6 by 4 in the derivative's core (pitches 36.5 and
       33.8 um).
     - ``make check-layout`` (spare spread: farthest row point 26.7 um from a
       group)
   * - F10
     - The ``reset_core`` run's 24 resets changed ``core_rst_n`` in the same
       time step as a core clock edge and queued the ring reads at a ring
       clock edge, so the order of evaluation decided whether the reads left
       at that edge and whether the reset synchronizer saw the new level. A
       probe that moved the reset by 1 ps gave three or four normal replies.
     - minor
     - The reads are queued and the reset is asserted and released at falling
       edges. The results are the same 0, 100 and 300 ps after the falling
       edge, and the check itself is unchanged.
     - ``test=reset_core``; ``make bench-reset-core-bad`` (a ring node that
       keeps a waiting request across a core reset fails in the 24 resets)
   * - F11
     - ``carrier_chain_tb`` and ``ring_path_tb`` made no checks of their
       own clock gates, and the FFT and Welch unit benches checked only that
       a bank holds while its gate is closed.
     - minor
     - The FFT bench checks that its seven gated clocks tick exactly on their
       load edges, which a memory gate held open fails (the kind of surviving
       mutant 30). The Welch bench checks twelve gated clocks the same way
       and the overlap and window macro clocks at every access, which a low
       word gate without the estimator enable fails (the kind of surviving
       mutant 20 at two carriers). ``carrier_chain_tb`` and ``ring_path_tb``
       have no gate checks of their own: the chain's branch gate is the
       bench's own, and ``regfile_tb`` covers the ring path's gates. The
       testbench guide lists them.
     - the FFT unit runner (3 of 3), the Welch unit runner (10 of 10);
       ``make bench-fft-gate-bad``, ``make bench-welch-gate-bad``
   * - F12
     - Release 1.3's change recut twelve masks (M2 to M7, V1 to V6), where a
       metal change is usually confined to the fewest layers.
     - minor
     - None in release 1.4, whose layout is new. Two trials of the change on
       release 1.2 with the touched nets held to M2 to M4 did not confine it:
       the router reroutes a touched net whole, and ``released`` already
       spans M2 to M7. The flow guide states it for the next metal-only
       change.
     - run record Release 1.4, section Masks of a metal-only change

Release 1.5
-----------

Release 1.5 takes area out of ``batis_duc_2c`` at its causes and lays release
1.4's function out again in a smaller outline. Cases A1 to A3 come from a
review of the release 1.5 plan. F13 to F15 are findings on release 1.4 read
as a hand-off, and F16 to F19 came up while the change was made. Rows name
runs on the release 1.5 design, and the run record Release 1.5 gives their
results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - A1
     - Word gates built by the existing rule (enable ORed with the domain's
       synchronized reset) open on a core reset and load every reply word
       with the current reply while the ring side, which learns of the reset
       two ring edges later, can still pop one; a ring or lane reset likewise
       fills the request or lane FIFO with copies of one word.
     - serious
     - Each storage word's gate is enabled by a write accepted into that
       word, takes ``scan_en`` on its test enable and has no reset term. The
       lane FIFOs' gates are on the lane clocks, the request FIFO's on the
       ring clock and the reply FIFO's on the core clock.
     - FIFO unit bench (word clocks tick exactly on their writes and never
       in the write side's reset, words read back across each side's reset);
       ``make bench-fifo-gate-bad`` (copies with the reset term and without
       the word select fail all six runs); top bench ``reset_core`` and
       ``reset_lanes`` on the RTL and both netlists
   * - A2
     - A take-back chosen by setup slack alone finds the ``scan_en`` and
       reset trees, the slew and fanout buffers and every hold cell, and
       removing them fails the electrical checks and hold at FF.
     - moderate
     - Only cells that setup repair resized or inserted, from the record
       that each repair writes, are candidates; hold cells, port buffers,
       clock cells and electrical buffers never are. A resized cell goes back
       to its master only while every path through it keeps 10% of its
       capture clock's period at SS in both modes, and a removed buffer goes
       back in when its driver loses that margin. Electrical and hold repair
       then run again in both modes at both corners, and the cells they put
       back are counted.
     - sizing stage report; sign-off slack and electrical checks
   * - A3
     - The control draw passes at its bar, so a mutant in the changed FIFO
       text that only the handshake window shows would leave it below the
       bar with the top bench locked.
     - moderate
     - The mutant check ran on the FIFO change before any layout work. Its
       first run fell to 12 of 20: mutants 94 and 100, proved equivalent in
       release 1.4, went unproved (F16). With the storage as one packed
       register per word the draw is 14 of 20 again, all 26 of 30.
     - CI mutant check at two carriers
   * - F13
     - In release 1.4's pin list most of slot 1's bits lay north of slot 0
       and slot 0's bits in no order, while path 1 was placed south of path 0,
       so most of path 1's inputs crossed path 0.
     - minor
     - The derivative's own pin list lays each slot out in bit order beside
       its path, slot 1 south of slot 0 with the handshake pins between.
       The corridor's west part is fenced for the ring-side registers, so no
       carrier path register lies under the through bus.
     - ``make check-layout`` (slots in bit order, slot 1 south of slot 0,
       both paths below the corridor)
   * - F14
     - The crossing FIFOs wrote 2,560 storage bits through hold multiplexers
       (2,468 flops after synthesis, 2,468 multiplexers and 322 inverters,
       322 um\ :sup:`2`).
     - minor
     - Case A1's word gates. The routed storage has no multiplexer.
     - ``make area-table``
   * - F15
     - The flow grew release 1.4 by 6.0% from synthesis: timing-driven
       placement kept 2,743 buffers of its own repair passes
       (235.5 um\ :sup:`2`), setup repair sized paths that met timing, and
       550 hold cells sat on memory inputs.
     - minor
     - Placement keeps no buffer of its passes, setup repair changes only
       failing paths' cells, the sizing stage takes back what setup repair
       spent with margin to spare, and the macro gates sit one tree level
       higher. Growth stays at 6.0%, since the placement stage's own slew
       and fanout buffers and the sized word gates take part of the room,
       but the routed cells are 12,578.0 um\ :sup:`2` against 13,006.9.
     - ``make area-table``; sizing stage report
   * - F16
     - Written per word on sixteen gated clocks, the storage array became a
       memory with several write clocks, which the sign-off's prover cannot
       model, so survivors went unproved and the control draw fell to 12 of
       20.
     - moderate
     - The storage is one packed register per word. No function changed.
     - mutant check at two carriers (control 14 of 20)
   * - F17
     - The tree builder gave each storage word gate a subtree of three to
       nine large buffers, 271 in all (about 88 um\ :sup:`2` over release
       1.4's tree).
     - minor
     - On the lane and ring clocks the clock tree stage drives each word's
       flops from its gate. The reply FIFO keeps its subtrees.
     - ``make clock-report`` among the own checks of ``make signoff`` and
       ``make release``
   * - F18
     - Removing inserted buffers in one batch took a path from +17 to
       -106 ps at SS.
     - minor
     - The sizing stage removes buffers one at a time and puts one back when
       its driver loses the margin.
     - sizing stage report
   * - F19
     - The specification said a macro gate opens when the macro is read or
       written in that cycle. The overlap and window gates also open on their
       early enables, a few idle cycles per access.
     - minor
     - The specification now states the early enables. Gating changes no
       output, and the Welch unit bench bounds those idle ticks by the early
       enables, so a fault that opens either gate more often than they allow
       fails it, while one inside the early terms is not seen.
     - Welch unit bench (six macro clocks checked)

Release 1.6
-----------

Release 1.6 builds the block at three carriers as ``batis_duc_3c``. Cases T1
to T3 come from a review of the release 1.6 plan. F20 to F24 are findings on
release 1.5 read as a hand-off, and F25 to F27 came up while the change was
made. Rows name runs on the release 1.6 design, and the run record Release
1.6 gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - T1
     - A core reset after beat 0 of an instant and before beat 1: the source
       holds beat 1 (``tlast``) valid across the reset, since
       ``s_carrier_tready`` is low. After the reset the ingress expects beat
       0, so the held beat set ``carrier_framing`` although the source framed
       correctly.
     - moderate
     - Until the first complete instant after a core reset, a beat with
       ``tlast`` where beat 0 is expected is taken and dropped without a
       flag. Nothing changes at one and two carriers, where every beat
       carries ``tlast``.
     - ingress unit bench (held beat dropped, framing after the first
       complete instant); ``make bench-ingress-align-bad``; top bench
       ``reset_core`` at three carriers (FLAGS and the first DAC words)
   * - T2
     - The bench's carrier cadence figure divided the accept window by
       accepted beats, so at three carriers it read 9.00, and a source paced
       at half the required rate would read 18.00 and pass.
     - moderate
     - The figure counts complete instants (accepted beats with ``tlast``).
     - top bench workload at three carriers (``carrier_cycles_per_sample``
       18.00); the bench's cadence check on a half-rate source
   * - T3
     - Path 2 beside slot 0 had no room: release 1.5's west half below the
       corridor was full at two carriers, and the larger outline adds about
       half a path there, so path logic would land in the corridor east of
       the fence or over the lanes' capture registers.
     - serious
     - Region plan by unit before placement (floorplan guide, section Region
       plan): ring FIFOs and the corridor units' logic in the corridor fence,
       lanes moved 24 um east with their pins, guides for the three paths by
       slot, the ingress at its pins and the combiner at the DAC pins.
     - ``make check-layout`` (every path below the corridor, beside its slot
       and clear of the lanes' capture registers)
   * - F20
     - Release 1.5's hold cells rose from 1,498 to 1,605 (register pairs 107
       to 245, scan hops 112 to 157, input ports 399 to 571), and only 138
       of the port cells were traced.
     - minor
     - Hold cells are given by class against release 1.5 with the cause of
       every class that rises (run record Release 1.6).
     - ``make area-table``
   * - F21
     - Release 1.5's latest register was 333.3 ps from ``test_clk``, 16.7 ps
       inside the 350 ps limit, and the three-carrier die is larger.
     - moderate
     - The tree was planned before it was built (floorplan guide, section
       Clocking). The routed design reaches 323.2 ps from ``test_clk`` and
       314.5 ps from ``core_clk``.
     - ``make clock-report`` among the own checks of ``make signoff`` and
       ``make release``, which fail above 80 ps of skew or 350 ps of
       insertion in any domain
   * - F22
     - Release 1.5's release run passed 17 of 18 own checks; after the fault
       of ``bench-fifo-gate-bad`` was fixed, no whole own-checks run
       followed.
     - minor
     - The own checks run whole beside the release run of release 1.6.
     - ``make own-checks``
   * - F23
     - Mutant 23 of the two-carrier draw, the request FIFO's read flag on a
       second core reset during its wait, survived releases 1.4 and 1.5,
       since the locked bench had no case for it.
     - minor
     - The ``reset_core`` run gains a case for it (testbench guide).
     - mutant check at three carriers
   * - F24
     - ``ring_path_tb`` failed from random initial values before its first
       ring reset.
     - minor
     - The cause was the bench: its reset ports started low, and the cell
       models take their asynchronous set and reset only on an edge. The
       ports now start high and fall at 0.1 ns, and answers are checked
       from the first edge in reset.
     - ring runner from random initial values, seeds 1 to 4
   * - F25
     - At three carriers the loop controller's two-bit carrier index can
       name a fourth entry, and synthesis warned that reads of the carrier
       arrays could pass their end (simulation unknown, netlist any value).
     - minor
     - The carrier inputs are padded to a power of two with zero entries. The
       index never passes the last carrier, so no output changes.
     - loop controller unit bench at one and three carriers; top bench
       ``loop``
   * - F26
     - The ingress's sample phase counter drove the filter taps of all three
       paths, up to 120 um away through three levels of buffers: placed
       setup -138.9 ps on the filter operands.
     - moderate
     - Each path loads its own copy of the phase one cycle ahead and decodes
       it locally. The copy equals the phase in every cycle after a reset.
     - carrier chain unit bench at two and three carriers; top bench;
       placed setup -44.7 ps on other paths, routed +14.7 ps
   * - F27
     - A register of the estimator's settle counter sat in the gap between
       the path 0 guide and the corridor fence, 75 um from the logic it
       feeds (placed setup -120.7 ps).
     - minor
     - Paths 0 and 2 stop 10 um west of the first channel, which leaves a
       lane for the units that run north and south between the loop
       controller and the estimator.
     - placed and routed timing

Release 1.7
-----------

Release 1.7 is a new layout of ``batis_duc_3c`` with the two findings below
mended. Both came up on the release 1.6 design read as a hand-off. The
one-carrier and two-carrier blocks share the lane alignment RTL, and release
1.8 lays them out with the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - F28
     - A lane that left data state (lane resync, or four code errors on one
       lane) and linked again without a lane reset kept a multiframe start
       from before the break at its buffer head. The first release after
       the link came back started on it, and broke one multiframe later.
     - serious
     - While no release runs, the core empties the buffer of every lane
       that is out of data state (specification, Release into the core).
     - Bench ``lane_errors`` run (relink after lane resync and after sync
       loss on one lane), ``make bench-relink-bad``; on the netlists of
       releases 1.3, 1.5 and 1.8, ``make release-1.8-relink-netlists``
   * - F29
     - The clock skew and insertion targets were measured by a separate
       report outside ``make signoff``, ``make release`` and the ECO's own
       checks, and the sign-off command bounds neither, so a rebuild over
       either limit passed every gate.
     - moderate
     - The clock report is one of the own checks of every sign-off run.
     - ``make clock-report``, release run

Release 1.8
-----------

Release 1.8 lays out ``batis_duc`` and ``batis_duc_2c`` again from the RTL
of releases 1.3 and 1.5 with the F28 mend, in copies of their commits with
their own flows. The two-carrier layout showed two more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - F30
     - Release 1.5's flow on the mended two-carrier netlist put the test
       clock's lane and ring branches late and read ``test_clk`` insertion
       of 360.7 ps at SS. The branch balance of release 1.7, which centres
       each domain on the core, left lane 2 12 ps late between two tree
       nets (352.3 ps).
     - moderate
     - The two-carrier copy's clock tree stage moves each lane and ring mux
       to the latest tree net that ends its domain no later than the core's
       latest register (335.7 ps, skew 61.6 ps).
     - ``make release-1.8-clock-report-2c``, release run
   * - F31
     - In the same layout, a lane FIFO word gate that placement had sized at
       x4 drive in RVT drove its word's flops without a subtree, at a clock
       slew of 65.8 ps at TT against the sign-off's 60 ps.
     - minor
     - The two-carrier copy's clock tree stage sizes every storage word gate
       to the x8 gate of its threshold voltage.
     - sign-off ``clocks``, release run
