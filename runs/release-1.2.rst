Release 1.2
===========

Cause
-----

Release 1.1 drew 62.85 mW at the workload (SS). Its breakdown (run record
Power of release 1.1) put 20.8 mW in the memory clock pins, which the memory
view charges on every core edge whatever the enable, and 10.6 mW in the clock
pins of registers, most of which held through a feedback gate on a clock that
ticks every cycle. About 7,500 AO32 and 4,500 OAI22 cells of the synthesized
netlist were largely those feedback gates. Global route padded about 1,200
hold endpoints that already met the margin, and the layout had no spare
cells. The routed netlist stopped at the first reset when simulated from
unknown values.

Change
------

Release 1.2 keeps the function of release 1.1 cycle for cycle and lays it out
anew in the same outline, ports, pin shapes and pin order:

* 64 clock gates beside the two branch gates of release 1.1, one level below
  the core root, never in series, each with ``scan_en`` on its test enable and
  its enable ORed with the core reset (specification, section Clock gating):
  six memory gates, 23 estimator bank gates (the FFT delay lines of stages 3
  to 9 among them) and 35 core bank gates (carrier path, register file, loop
  controller, lane alignment, combiner). The banks load on every edge that
  their gate passes, so their hold gates go.
* The crossing FIFOs pass each side's registered reset to the other side, and
  a side in reset that sees the other side in reset raises its flag at once
  (specification, section Resets).
* Global route repairs only the hold endpoints under its margin (run record
  Hold repair trimmed), and repairs slew once more after it.
* Eighteen groups of spare cells, 216 cells (floorplan guide, section Spare
  cells).
* The floorplan puts every signal pin back where release 1.1 has it, from
  ``flow/pins.txt``.

Development layouts
-------------------

The first layout of the gated RTL, judged by a whole sign-off run in the
development build, failed three checks:

* frozen: 309 pins had moved. The pin placer follows the netlist, and the new
  netlist moved every lane, ring and carrier pin within its region::

      pin  core_rst_n  M5  88.416 133.836 88.44 133.92   (release 1.1)
      pin  core_rst_n  M5  91.68 133.836 91.704 133.92   (first layout)

  The floorplan now writes each pin's shape from the list of release 1.1's
  pins (``make pins-file``) after the placer, and fails on a port the list
  lacks.
* electrical: 44 hold delay cells on the accumulator banks' shared write data
  broke the 320 ps slew limit at SS by up to 104 ps (``hold8155/Y 0.424 ns``).
  The slew repair of global route ran before the hold repair inserted them, so
  global route now repairs slew again with a 10% margin and then hold.
* crossings: the lane alignment's new gated last slot
  (``u_lane_align.last_slot_q``) was missing from the qualified lane
  crossing.

The same run had found the memory clock pins hung on the register tree: the
clock tree stage unhooks macro clock pins and hangs them on the nearest
register's trunk, which took the new memory gates out of the clock path. The
stage now leaves a macro behind its own gate. The four-state latency run of
the RTL also failed once, because the estimator's ``scan_en`` input was left
open in the top level for three commits, which the two-state bench read as 0.
``make lint`` now fails on any open instance pin, in CI.

Run
---

A fresh clone of 4c684a7 beside the locked limits, with ``build/`` a link to
an empty folder outside the checkout, an empty ``HOME`` and the environment
cleared but for ``PATH``, on 8 threads (release 1.1 on 6 beside it):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis to GDS
     - 9 min 45 s
     - 63,114 cells synthesized, 69,698 placed instances, 0 router
       violations
   * - release 1.1 from commit a4e0dec to its views
     - 7 min 49 s
     - DEF and netlist equal byte for byte to the release 1.1 build
   * - whole sign-off with ``--record``, beside the own checks
     - 38 min 36 s
     - ``SIGNOFF PASS``, 29 checks; own checks 10 of 11
   * - ``make release`` at 2d02474, which adds the record and the layout picture
     - 43 min 35 s
     - ``SIGNOFF PASS`` under the release bars, 30 checks, lock compared,
       record 20 of 20; own checks 10 of 11, as above

A whole ``make signoff`` from an empty build therefore takes about 49
minutes: 10 to the GDS, with release 1.1 built beside it, then 39 of
sign-off, with the own checks beside it.

A first try of the clone stopped at the GDS merge of release 1.1, whose own
Makefile has no default for ``PYTHON_EXE`` in a cleared environment. The
Makefile now passes it down (commit 4c684a7), and the clone ran again: release
1.2's stages were kept, release 1.1 was built again from its commit, beside
nothing else.

The recording run::

    PASS  frozen       4 of 4 items passed, 628 s
    PASS  slack        42 of 42 items passed, 573 s
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  power        8 of 8 items passed, 1160 s
    PASS  rtl          7 of 7 items passed, 1559 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batis_duc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals: power_mw 47.255 (at most 57), cell_area_um2 10984 (at most 11150)

The release run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 669 s
    PASS  slack        42 of 42 items passed, 731 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks beside the recording run::

    check-scan-shift    pass      5  CHECK PASS scan-shift
    check-reset-x       pass      2  CHECK PASS reset-x
    check-gray-skew     pass      9  CHECK PASS gray-skew
    check-slvt          pass      6  CHECK PASS slvt
    check-size          pass      6  CHECK PASS size
    check-layout        pass      1  110 passed, 0 failed
    gray-skew-report    pass     14  result: pass
    latency             pass   1524  CHECK PASS latency
    views               pass    112  (lane timing table)
    check-parent        FAIL     30  CHECK FAIL parent: 1 of 6 parent sessions failed
    check-views-against pass     88  views-against: abstract and 6 Liberty views agree on pins and arcs

Power
-----

From ``make power-report`` on the sign-off run of each release, at the
workload and SS (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 1.2
   * - register clock pins
     - 10.63
     - 7.45
   * - register data
     - 5.03
     - 4.69
   * - combinational logic
     - 7.86
     - 7.40
   * - hold and port buffers
     - 0.61
     - 0.60
   * - clock tree cells and wires
     - 5.02
     - 4.21
   * - memory clock pins
     - 20.83
     - 10.04
   * - memory access and leakage
     - 0.87
     - 0.87
   * - memory estimate (2 mW a macro)
     - 12.00
     - 12.00
   * - total
     - 62.85
     - 47.25

The largest changes by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - power accumulator (with both banks)
     - 7.05
     - 2.23
   * - FFT stage 2 (with its two-port delay)
     - 6.56
     - 4.48
   * - FFT stage 1 (with its delay)
     - 3.59
     - 2.47
   * - overlap and feed (with its macro)
     - 3.85
     - 2.46
   * - window (with its macro)
     - 3.77
     - 1.81
   * - FFT stages 3 to 9
     - 7.16
     - 5.79
   * - carrier 0 channel filter
     - 2.06
     - 1.32
   * - clock tree
     - 5.02
     - 4.21
   * - register file, loop controller, lane alignment, combiner
     - 1.35
     - 0.49

Each accumulator bank's clock pin fell from 2.98 to about 0.66 mW. The FFT
delay lines are clocked on 67.6% of the cycles instead of 83.4%, and the
filter history on 4.9% instead of 83.7%. The memories now draw 22.9 mW, 12 of
it the specification's estimate.

Cells and hold buffers
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells (sign-off size)
     - 66,685
     - 63,114
   * - registers
     - 14,964
     - 15,011
   * - clock gates
     - 2
     - 66
   * - placed instances (cells and macros)
     - 73,290
     - 69,698
   * - spare cells
     - 0
     - 216
   * - cell area
     - 11,608.1 um2
     - 10,984.4 um2
   * - utilization, routed
     - 53.05%
     - 50.76%
   * - wire length
     - 393,439 um
     - 374,616 um

Hold buffers by class, from ``make closure-report`` at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - scan hop
     - 331
     - 837
   * - scan port
     - 16
     - 13
   * - through bus in
     - 548
     - 281
   * - other ports
     - 638
     - 512
   * - macro input
     - 610
     - 586
   * - register pair
     - 110
     - 125
   * - total
     - 2,253
     - 2,354

The trimmed padding took 393 cells out of the port classes. The scan hops took
506 more, because the bank gates split the core tree into many more leaves:
5,725 of 14,979 scan hops now join flops on different clock leaves, with
16.8 ps of skew on average, and a hop has no logic to absorb it. No count
goal was set (design review P4).

Slack
-----

Sign-off slack in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - setup, func, SS / TT / FF
     - +46.3 / +180.1 / +247.8
     - +46.7 / +218.6 / +274.3
   * - hold, func, SS / TT / FF
     - +29.6 / +17.4 / +9.7
     - +23.6 / +15.4 / +5.7
   * - setup, shift, SS / TT / FF
     - +3577.9 / +3945.3 / +4144.0
     - +3504.8 / +3903.9 / +4124.4
   * - hold, shift, SS / TT / FF
     - +29.6 / +17.4 / +9.7
     - +22.4 / +15.4 / +6.7

Hold at FF lost 4.0 ps. The trimmed padding no longer covers the gap between
the layout's extraction and sign-off's on the memory inputs (run record Hold
repair trimmed), and the worst hold end is now a scan input of an FFT delay
line (``scan_in[14]`` to ``u_stage3.delay_q[32][13]``).

Clocks and other targets
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``core_clk`` skew, insertion (SS)
     - 21.0 ps, 278.1 ps
     - 20.0 ps, 289.4 ps
   * - ``test_clk`` skew, insertion (SS)
     - 21.0 ps, 298.7 ps
     - 20.0 ps, 307.4 ps
   * - lane and ring clocks, worst insertion (SS)
     - 
     - 167.4 ps (``lane0_clk``), skew 5.5 ps at most
   * - Gray pointer spread and datapath, SS
     - 34.1 ps, 202.5 ps
     - 31.1 ps, 201.3 ps
   * - static drop, VDD and VSS
     - 1.98%, 2.15%
     - 1.52%, 2.00%
   * - SLVT share
     - 0.07%
     - 0.36%
   * - observation latency, ten resets, RTL and netlist
     - 105, spread 0 (netlist from a random start only)
     - 105, spread 0, netlist from unknown values and from a random start
   * - DRC markers in the 14 stock rules (not judged)
     - 28,986
     - 30,027

Every domain stays within the insertion budget of the floorplan guide. The
gates add about 11 ps to the core tree and 9 ps to ``test_clk``.

What failed or went unchecked
-----------------------------

* The parent-level check fails in one of its six sessions: at FF in the
  functional mode, the timing view gives the ring outputs
  (``ring_out_data[*]``) 10.8 ps less setup and hold than the block's own
  timing, over the check's 7.6 ps tolerance. The ring budget leaves more than
  4 ns of slack either way. The view is the layout tool's model of the ring
  output register and its port buffer, and release 1.1's view agreed within
  the tolerance. Not mended in this release.
* Of the 30 mutants drawn over all modules, 27 are caught, and of the 20 drawn
  in control logic, 18. The window rounding bit 9 is the known equivalent
  one. A test
  enable stuck at 1 on a memory stage's even-word gate and the FFT two-port's
  gate enable stuck at 1 change only when a bank or macro is clocked. The
  gated unit benches check every bank clock edge, but were not run against
  these mutants. Two control mutants (the ring's spectrum request stuck at 1
  in the choice of the read bank, and the Q filter history not cleared by a
  core reset) are missed by the locked top-level bench. The carrier path's
  gated bench catches the second.
* Seven locked unit benches no longer build against the gated units, and the
  Welch copy fails its ``settle_late`` run (testbench guide, section Unit
  benches of release 1.2).
* The frozen comparison keeps ports, pins, pin order and outline. The clock
  tree and placement are new by design.
* Power, drop and memory timing rest on the memories' typical-only views and
  2 mW a macro, and the activity comes from a run without cell delays.
