Whole sign-off runs
===================

The sign-off command was run whole twice, each time on the routed design of
the run record of its layout, in both modes at SS, TT and FF.

First run
---------

On the layout of First route (RTL commit ff9c0db), 47 minutes::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 32 unread inputs not listed under [[allow]]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 3080 crossings with no [[crossing]] entry
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       runs/signoff.csv has no row for batis_duc
    SIGNOFF FAIL batis_duc (not signed off): 25 passed

The unread inputs are bits 63:32 of the carrier beat, the second carrier's
slot, which a one-carrier build ignores as the interface guide states; they
are listed under ``[[allow]]`` with that reason. The crossings are the Gray
pointers, reset handshake flags, lane status and event toggles and the lane
resync level (scheme synchroniser), the FIFO words (scheme qualified) and the
six reset ports (scheme reset, functional mode), each listed with its reason.
The mutant survivors got stronger bench runs (``release_window``,
``test_mode``, a paced carrier source, in-phase SYSREF before a lane reset,
sync loss on every lane), after which 27 of 30 and 20 of 20 are caught. The
three left change no output (see the testbench guide). A separate run of the
ir check with feeds only at the M8 crossings then read 3.64%, which led to the
layout of Route sized.

Second run
----------

On the layout of Route sized (RTL commit ff9c0db, flow commit b64d7d0,
``make gds`` on 8 threads), with ``--record``, 55 minutes::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       25 of 25 items passed
    figures: ... die_area_um2=28659 core_area_um2=27175 cell_area_um2=11784
      power_mw=63.329 period_ns=0.9042 setup_slack_ns=0.046995
      hold_slack_ns=0.010067
    SIGNOFF PASS batis_duc: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (4 checks)
     - PASS (28 checks)
   * - Setup slack
     - +40.2 ps
     - +47.0 ps
   * - Hold slack
     - +10.0 ps
     - +10.1 ps
   * - Static drop, worst rail
     - 2.93% (fed over the whole pins)
     - 2.15% (fed at the M8 crossings)
   * - Utilization
     - 56.17%
     - 53.70%
   * - Mutants caught, all and control
     - 23 of 30, 15 of 20
     - 27 of 30, 20 of 20
   * - Clock skew, clock slew at TT
     - 27.6 ps, 26.9 ps
     - 23.9 ps, 26.6 ps

Notes of the passing run that bound what it shows: the memories have typical
views only, so paths through them, their power and the drop are estimates;
the DRC deck ran on 62 of the die's 308 windows, and 28,859 markers lie in 14
rules that stock blocks break too, which are not judged; LVS traces metal and
vias to the cell pins, with the memories as black boxes; 897 of 45,732
compare points of the RTL check rest on 20,000 random cycles; the scan
outputs and shift mode are left to the project's scan shift check.
