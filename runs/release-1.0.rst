Release 1.0
===========

Cause
-----

The clean rebuild (run record Sign-off from a clean checkout) showed that a
fresh clone reproduces a signed-off layout exactly. Since then the hold repair
frees the delay cells (run record Closure report), which changes the layout,
and the testbench gained the setting change and lane reset average runs. The
release is built and signed off once more from a fresh clone with both.

Run
---

A fresh clone beside the locked limits, with ``build/`` a link to an empty
folder outside the checkout and an empty ``HOME``, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make gds``
     - 24beb9f
     - 8 min
     - routed design, 73,275 placed instances, 0 router violations
   * - ``signoff run ... --record`` (whole)
     - 83761d3
     - 54 min
     - ``SIGNOFF PASS``, 28 checks, figures written to ``runs/signoff.csv``
   * - ``make own-checks``
     - 83761d3
     - 31 min
     - 10 of 10 pass
   * - ``make release``
     - 92961ad
     - 52 min
     - ``SIGNOFF PASS`` under the release bars, 29 checks; own checks
       stopped at the latency check
   * - ``make own-checks``
     - 8e967ae
     - 5 min
     - 10 of 10 pass

The commits after 24beb9f change no input of a layout stage, so ``make`` ran
no layout stage again: each stage is keyed on the content of its script,
inputs and settings. The sign-off command refuses ``--record`` in a release
run, so the figures were recorded in a whole run of their own first. The
first try of ``make release`` stopped at once on that refusal, and its own
checks ran on.

The release run, with the lock compared and the figures held to the record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        21 of 21 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 1580 s
    PASS  slack        42 of 42 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1753 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that ran beside it failed on the latency check, which counted
twelve resets where it expected ten: the latency run of the testbench now
begins with the two bring-ups of the release window test. The check was
changed to take the last ten resets before the spread figure, with its bad
logs altering and dropping readings among those ten (commit 8e967ae, which
changes nothing else). ``make own-checks`` then passed on the same build.

The recording run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batis_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    ir: 1.9808 % (at most 3), 12.5 mV at u_welch.u_fft.u_fft_delay2_ram.u_macro (162.562, 39.84)
    ir: 2.1519 % (at most 3), 13.6 mV at u_welch.u_fft.u_fft_delay2_ram.u_macro (162.562, 39.84)
    goals: die_area_um2 28659 (at most 28660)

The own checks at 8e967ae::

    check-scan-shift   pass        7  CHECK PASS scan-shift
    check-reset-x      pass        3  CHECK PASS reset-x
    check-gray-skew    pass       12  CHECK PASS gray-skew
    check-slvt         pass       11  CHECK PASS slvt
    check-size         pass        9  CHECK PASS size
    check-layout       pass        1  106 passed, 0 failed
    gray-skew-report   pass       17  result: pass
    latency            pass      185  CHECK PASS latency
    views              pass        1  (lane timing table)
    check-parent       pass       36  Parent: all 6 sessions agree with the block

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route sized
     - Release 1.0
   * - Placed instances (no fill or taps)
     - 74,966
     - 73,275
   * - Hold buffers
     - 3,944
     - 2,253
   * - Utilization, routed
     - 53.70%
     - 53.04%
   * - Setup slack, sign-off, worst
     - +47.0 ps
     - +46.3 ps
   * - Hold slack, sign-off, worst (FF)
     - +10.1 ps
     - +9.7 ps
   * - Setup slack, flow, func SS
     - +43.1 ps
     - +36.1 ps
   * - Wire length
     - 397,365 um
     - 393,328 um
   * - Power at the workload, SS
     - 63.3 mW
     - 62.9 mW
   * - Static drop, VDD and VSS
     - 1.98%, 2.15%
     - 1.98%, 2.15%
   * - ``core_clk`` insertion and skew, SS
     - 277.4 ps, 20.8 ps
     - 278.1 ps, 21.0 ps
   * - ``test_clk`` insertion and skew, SS
     - 299.6 ps, 22.4 ps
     - 298.7 ps, 21.0 ps
   * - Gray pointer spread and datapath, SS
     - 36.0 ps, 203.2 ps
     - 33.8 ps, 202.5 ps
   * - Observation latency, ten resets, RTL and netlist
     - 105 cycles, spread 0
     - 105 cycles, spread 0
   * - DRC markers in the 14 stock rules (not judged)
     - 28,859
     - 28,988

What failed or went unchecked
-----------------------------

* Antenna reads not applicable, because the kit has no antenna rules.
* The DRC deck ran on 62 of the die's 308 windows, and the markers of 14 rules
  that stock blocks break too are not judged. LVS traces metal and vias to the
  cells' pins and extracts no device, and the memories are black boxes in
  both.
* Paths through the memories, their power and the drop rest on typical-only
  views and 2 mW a macro, so they are estimates.
* 897 of 45,732 RTL compare points rest on 20,000 random cycles.
