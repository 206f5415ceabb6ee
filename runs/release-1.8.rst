Release 1.8
===========

Cause
-----

Release 1.7 mended a fault of the lane alignment (design review F28) in
``batis_duc_3c`` alone. ``batis_duc`` (release 1.3) and ``batis_duc_2c``
(release 1.5) share that alignment and were still handed off from layouts
in which a lane that links again without a lane reset releases a multiframe
left in its buffer from before the link went down. The top-level testbench
shows it on their routed netlists, in the relink cases of the lane error
run (``make release-1.8-relink-netlists``)::

    relink-1.5: BENCH FAIL lane_errors: relink after lane resync: RELEASE_SAMPLE
    00270fbc, expected 00620f2c, the start of multiframe 147 sent 72 cycles
    before the LMFC match at cycle 42747, which starts multiframe 140, sent
    2016 cycles earlier, before the link went down
    relink-1.3: BENCH FAIL lane_errors: relink after lane resync: RELEASE_SAMPLE
    ff201238, expected 004e0f5e, the start of multiframe 146 sent 72 cycles
    before the LMFC match at cycle 42459, which starts multiframe 139, sent
    2016 cycles earlier, before the link went down

Fix
---

Release 1.8 lays out both blocks again with the mend and nothing else in
their function. Each block is built in a copy of its release commit with
that commit's own flow, outline, pins and straps, and the patches of
``eco/release-1.8`` (flow guide, section Release 1.8). The one-carrier copy
of 64fe918 first takes release 1.3's own change of the word-dropped flags,
which its commit keeps as a patch on release 1.2, so its layout is a new
layout of release 1.3's function with release 1.2's flow and no metal-only
step. Both copies take ``lane_align.patch``, the one term
``!lane_ok_q[lane]`` of release 1.7. The sign-off runs from this tree, with
its testbench, on the copies' builds (``signoff/batis_duc_1_8.toml`` and
``signoff/batis_duc_2c_1_8.toml``), and a ``[frozen]`` table holds each new
layout's ports, pins, pin order and outline to the routed DEF of its
release, rebuilt from its commit with the released digest.

The one-carrier layout met every target at once. The two-carrier layout took
three more runs.

Two-carrier layout
------------------

The first layout of the mended netlist, with release 1.5's flow unchanged,
failed the clock report::

    test_clk   ss      17766     360.7     301.7      59.0     257.5  FAIL
    Clock report: FAIL test_clk ss: insertion 360.7 ps over 350 ps at
    u_duc.g_lane[0].u_lane_fifo.u_read_status_sync.stage_q[1][0]$_DFF_P_/CLK

Release 1.5, rebuilt from its commit, reads 333.3 ps. The core mux's test
input sat on the root buffer at 50 ps as before, so the change lay in the
lane and ring branches, which the tree builder had delayed, as in the first
layout of release 1.7 (F30). The copy took release 1.7's branch balance
(``2c/test_clock_balance.patch``), which centres each domain's range on the
core's. Lane 2 then lay between two tree nets, 12 ps late on its own and
20 ps early on the next one up, kept its own and ended the layout at
352.3 ps. The copy's stage now takes, for each lane and ring mux, the latest
net above it that ends the domain no later than the core's latest register,
and the third layout read 337.6 ps with 57.6 ps of skew.

Its sign-off failed one item::

    FAIL  clocks       23 of 25 items passed
          fail slew/func/TT: 65.77 ps (at most 60), u_duc.g_lane[3].u_lane_fifo.storage_q[304]$_DFF_P_/CLK; 33 of 17760 pins over

The clock tree stage takes out the subtree under each storage word gate of
the lane and request FIFOs, so the gate drives its word's flops itself, but
placement had sized the gate for the short net to its subtree. Lane 3's word
8 gate was an ``ICGx4DC`` in RVT, where release 1.5's weakest were x4 in LVT
and SLVT (F31). The copy's clock tree stage now gives every storage word gate
the x8 gate of its own threshold voltage (``2c/word_gate_size.patch``, 17 of
68 gates). The fourth layout is the release.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - ``test_clk`` insertion, skew (ps)
     - Result
   * - release 1.5's flow
     - +15.5
     - +6.3
     - 360.7, 59.0
     - clock report fails
   * - balance, centring rule
     - +20.6
     - -0.1
     - 352.3, 63.2
     - clock report fails
   * - balance, latest net
     - +22.3
     - +6.8
     - 337.6, 57.6
     - sign-off fails on clock slew at TT
   * - word gates at x8
     - +28.2
     - +8.6
     - 335.7, 61.6
     - sign-off passes (SIGNOFF PASS, 29 checks)

Setup and hold in this table are the flow's routed summary. The last layout
also shows a side effect that was not traced: the repair at global routing
swapped about 7,700 cells between threshold voltages, so the SLVT share
rose from 0.23% to 4.89%, against 28% allowed.

Relink on the netlists
----------------------

``make release-1.8-relink-netlists`` runs the lane error test of the
top-level testbench on four routed netlists, each with the kit's cell models
and no cell delays, about four minutes each:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Must
     - Result
   * - release 1.8, ``batis_duc_2c``
     - pass
     - BENCH PASS
   * - release 1.8, ``batis_duc``
     - pass
     - BENCH PASS
   * - release 1.5, ``batis_duc_2c``
     - stop at the first relink case
     - RELEASE_SAMPLE 00270fbc, expected 00620f2c
   * - release 1.3, ``batis_duc``
     - stop at the first relink case
     - RELEASE_SAMPLE ff201238, expected 004e0f5e

The sign-off's bench and gate-level checks of each block run the whole
testbench, the relink cases among them, on the RTL and on the netlists of
release 1.8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``batis_duc`` 1.3
     - ``batis_duc`` 1.8
     - ``batis_duc_2c`` 1.5
     - ``batis_duc_2c`` 1.8
   * - Setup at SS (func)
     - +46.7 ps
     - +31.8 ps
     - +27.9 ps
     - +34.6 ps
   * - Hold at FF
     - +5.9 ps
     - +6.3 ps
     - +7.8 ps
     - +7.8 ps
   * - ``test_clk`` insertion and skew, SS
     - 307.4 and 20.0 ps
     - 330.8 and 24.9 ps
     - 333.3 and 48.2 ps
     - 335.7 and 61.6 ps
   * - ``core_clk`` insertion and skew, SS
     - 289.4 and 20.1 ps
     - 301.0 and 21.3 ps
     - 309.5 and 43.3 ps
     - 310.7 and 29.8 ps
   * - Gray buses, spread and datapath (SS)
     - 31.1 and 201.3 ps
     - 34.8 and 196.4 ps
     - 35.3 and 198.6 ps
     - 93.2 and 223.8 ps
   * - Synthesized cells
     - 63,132
     - 62,631
     - 71,133
     - 71,099
   * - Placed instances
     - 69,698
     - 68,919
     - 76,504
     - 76,167
   * - Cell area, routed
     - 10,984.4 um\ :sup:`2`
     - 10,891.3 um\ :sup:`2`
     - 12,578.0 um\ :sup:`2`
     - 12,588.1 um\ :sup:`2`
   * - Utilization
     - 50.76%
     - 50.41%
     - 54.01%
     - 54.04% routed
   * - SLVT share
     - 0.36%
     - 0.08%
     - 0.23%
     - 4.89%
   * - Static drop, worst rail
     - 2.00%
     - 1.65% (10.39 mV)
     - 1.39% (8.77 mV)
     - 1.39% (8.76 mV)
   * - Power at the workload, SS
     - 47.25 mW
     - 46.95 mW
     - 50.45 mW
     - 50.93 mW
   * - Observation latency, spread
     - 105 cycles, 0
     - 105 cycles, 0
     - 105 cycles, 0
     - 105 cycles every time, spread 0

The one-carrier netlist has 501 cells fewer than release 1.3's synthesis.
The difference is spread over the mapping of logic across the design, mostly
AO32 cells and inverters, and the sign-off's equivalence check proves the
netlist equal to the patched RTL. Setup at SS lost 14.9 ps against release 1.3, whose
metal-only change kept release 1.2's placement, on a new placement of
release 1.2's flow.

Sign-off
--------

The whole sign-off of each block with ``--record`` on the development builds
passed beside the own checks of release 1.8::

    PASS  frozen       4 of 4 items passed, 198 s
    PASS  bench        21 of 21 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  clocks       25 of 25 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS batis_duc-1.8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 214 s
    PASS  bench        21 of 21 items passed, 714 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  clocks       25 of 25 items passed, 2194 s
    PASS  mutants      2 of 2 items passed, 2423 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS batis_duc_2c-1.8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The one-carrier run took 34 minutes and the two-carrier run 41, each on 5
cores. Mutants at one carrier: all 27 of 30 and control 18 of 20, survivors
23, 25 and 30 and control 98 and 99. At two carriers: all 27 of 30 and
control 15 of 20, survivors 9, 21 and 28 and control 90, 100, 105, 107 and
108, the classes of the three-carrier block's survivors. The equivalence
check left 906 of 45,879 and 1,226 of 54,126 compare points on random
cycles, the registers of the carrier filters' multiply-accumulate.

Release build
-------------

The release build is a fresh clone beside the locked limits, with
``build/`` a link to an empty folder outside the checkout, a cleared
environment (only ``PATH``, an empty ``HOME`` and ``TERM``) and the
Makefile's 8 threads. The clone was made at 6eba999, and ``make gds views
release-1.8-gds release-1.3-def release-1.5-def`` built there from the empty
folder, in 30 minutes beside the last development checks: ``batis_duc_3c``,
both copies of release 1.8 and releases 1.3 and 1.5 with their released
digests. The clone then moved to c35ec6f, which adds the sign-off record and
changes no build input, and ``make release-1.8`` found every stage up to
date. The routed DEFs are byte for byte those of the development builds:

.. list-table::
   :header-rows: 1

   * - Block
     - Routed DEF, sha256
   * - ``batis_duc`` 1.8
     - 6e299409dafbb589cd2727a166ce96144a2c84d97e6621303c7fb39a8eaa03ae
   * - ``batis_duc_2c`` 1.8
     - 0e7d049124f0d7f3a64f65500428c75f5b2ad49ad8f54228446334ccc5ff96d2
   * - ``batis_duc_3c`` 1.7
     - b758eb4b... (release 1.7's)

Under the release bars, in 64 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 1991 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc-1.8: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 2270 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_2c-1.8: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 6 passed, 0 failed

The lock check compares the three locked limits files, none missing or
changed. ``.ci/run`` in a clean clone at dd0910b with an empty ``HOME``
passed in 9 minutes 34 seconds.

What failed or went unchecked
-----------------------------

* The first three layouts of the two-carrier block failed the clock report
  or the sign-off, as the table above shows, and were not released.
* The threshold voltage swaps at global routing of the released two-carrier
  layout (7,700 cells, SLVT 4.89%) were not traced, nor the rise of its
  Gray pointer spread to 93.2 ps on lane 1's write pointer (release 1.5:
  35.3 ps, limit 200 ps).
* Mutant survivors of release 1.8 have no better tests yet: five at one carrier and eight at two (section Sign-off).
* Release 1.8's blocks keep the RTL of releases 1.3 and 1.5 beside the mend,
  so the later changes of this tree's RTL at one and two carriers are not
  in them.
