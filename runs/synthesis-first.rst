First full synthesis
====================

The full RTL was synthesized by ``make synth`` (the synthesis script and
tool versions are in ``tools/``) at the SS corner with RVT and LVT cells,
against the functional constraints at 904.2 ps. The first attempt ran at
two carriers (RTL at commit 15fa000), the recorded build at one carrier (RTL
at commit 03ab481, ``NUM_CARRIERS`` 1, constraints at commit f80ab75). Static
timing of the netlist was then run in OpenSTA with ideal clocks and no wire
load, with ``constraints/func.sdc`` and ``constraints/shift.sdc`` as they
stand after this run.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - One carrier
   * - Cells (macros included)
     - 65,405
   * - Flip-flops
     - 14,964 (12 of them in reset synchronizers)
   * - Macros
     - 6, 2,637 um2
   * - Area, cells and macros
     - 12,495 um2 (9,858 um2 of standard cells)
   * - Slack by the synthesis estimate (wires, tree, port buffers)
     - +11 ps
   * - Register to register, static timing, functional mode
     - +57.7 ps
   * - Setup WNS / TNS, functional mode
     - -496.5 ps / -60,993 ps
   * - Setup WNS, shift mode
     - 0 (no violation)
   * - Hold WNS, ideal clocks (functional / shift)
     - -42.5 ps / -20.3 ps

The cell counts by unit come from a second build that keeps the units'
borders (``make synth-by-unit``), so they add up to 66,181 rather than the
flat 65,405.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``welch`` with ``fft512`` and the six macros
     - 32,851
     - 7,643
   * - ``carrier_path``
     - 10,866
     - 1,644
   * - ``async_fifo`` of a lane, each of four
     - 2,219 to 2,236
     - 323
   * - ``loop_ctrl``
     - 1,873
     - 260
   * - ``regfile``
     - 1,586
     - 219
   * - ``ring_node``
     - 1,367
     - 200
   * - ``thru_pipe``
     - 1,088
     - 182
   * - ``lane_rx``, each of four
     - 976 to 1,013
     - 110 to 112
   * - ``lane_align``
     - 937
     - 134
   * - ``async_fifo`` of the ring, each of two
     - 870 to 872
     - 128
   * - ``combiner``
     - 546
     - 87
   * - ``carrier_ingress``
     - 281
     - 39
   * - top level glue
     - 165
     - 25

First attempt
-------------

The first build at two carriers missed the clock by 225 ps by the synthesis
estimate, and the tool then relaxed the whole clock::

    [FLOW-040] 78412 cells, 17644 of them registers, area 14241.0; the clock of 904 ps is missed by 225 ps
    [FLOW-046] the latest path runs from core_rst_n to m_dac_tdata[4]

Two causes were found. The estimate charged its clock tree latency (188 ps)
against every port budget, although the budgets count from the mean clock
arrival at the registers. And the path from each reset port through the
test-mode bypass around its synchronizer was timed, because synthesis applies
case analysis at the port alone and does not carry ``test_mode`` at 0 through
the bypass gates. The script now sets the clock latency to 0 for synthesis
and leaves the reset ports untimed there. Neither change reaches the
constraint files.

.. list-table::
   :header-rows: 1

   * - Build (two carriers)
     - Cells
     - Slack by the estimate
   * - Before
     - 78,412
     - -225 ps
   * - After
     - 80,945
     - +22 ps

Failing paths
-------------

Of the 940 endpoints that fail setup in the functional mode, 891 start at
``core_rst_n`` and 49 at ``ring_rst_n``::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: ring_out_data[0] (output port clocked by ring_clk)
    -496.48   slack (VIOLATED)
    Startpoint: core_rst_n (input port clocked by core_clk)
    m_dac_tdata[17] (output)              467.00  659.15 -192.15 (VIOLATED)

Synthesis builds the bypass multiplexer of ``reset_sync`` with a consensus
term, an ``OA222x2`` with ``core_rst_n`` on two of its inputs. With
``test_mode`` at 0 its output equals the synchronizer's, but the second input
keeps an arc that case analysis cannot block, so static timing sees the port
reach the DAC stream, ``s_carrier_tready`` and every synchronous reset of the
core, and the ring reset reach ``ring_out_data``. A trial build in the build folder, with the bypass of a copy of
``reset_sync`` written as instantiated ``INVx1`` and ``AO22x1`` cells as
``clock_mux`` does, met setup in the functional mode with no other change
(worst slack +78.7 ps, 67,252 cells). The fix belongs in the reset
synchronizer, so the RTL is left as it is here.

In shift mode the same bypass is the intended path, and it reaches the stream
outputs within one cycle (-550.9 ps against 5 ns in and 5 ns out). The shift
constraints now hold the reset ports inactive, as the tester does during
shift, which leaves no violation.

Equivalence and early checks
----------------------------

``make equivalence`` proved the recorded netlist equal to the RTL of the same
commit in under a minute, and the two-carrier netlist before it. A copy of the
two-carrier netlist with one ``AND2x2`` replaced by an ``OR2x2`` failed (exit 2,
no proof found), and so did an earlier one-carrier netlist against RTL that had
changed since its synthesis (a difference at ``ring_out_data[14]``).

The early sign-off run on the recorded netlist passed ``sdc`` (28 items),
``constrained`` (19) and ``exceptions`` (3) in both modes, with 39 exceptions
covering 706 endpoints::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          28 of 28 items passed
    figures: timed_endpoints=31441 exceptions=39 excepted_endpoints=706 max_delays_ns=0.9

Not checked
-----------

Placement, wires, the clock tree and hold repair were not part of this run,
so the slacks above are no layout figures. The 200 ps spread of the Gray
pointer buses is not measured here.
