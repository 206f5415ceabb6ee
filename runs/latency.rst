Latency simulation on the routed netlist
========================================

The specification (section Release into the core) fixes the latency from the
transmitter's send time to the release into the core, whatever the lane
phases and the lane skew. The testbench's latency test resets every domain
ten times with new lane phases and up to three lane words of skew and prints
the latency after each reset. ``make latency`` runs that test on the RTL and
on the routed netlist and compares the two (``checks/README.rst``).

Run
---

``make latency`` with ``LATENCY_SEED=1`` and 3 simulator threads, in a clean
checkout of commit 89f59c5, on the netlist ``build/pnr/final.v`` of the
routed design of ``runs/route-sized.rst`` (74,966 placed instances, sha256
a8fab3541dfc, written 2026-12-21 11:37). The report::

    run      commit   start                     seconds  readings  spread  source
    rtl      89f59c5  unknown values                3.4        10       0  38 RTL files
    netlist  89f59c5  random from seed 1          846.7        10       0  build/pnr/final.v sha256 a8fab3541dfc, written 2026-12-21 11:37
    changed from the commit: none
    result: pass

The whole target took 14 min 16 s. Before the netlist ran, the two bad logs
failed as they must::

    Check latency: the bad input gave CHECK FAIL latency: reset 4 latency 106 cycles in the netlist, 105 in the RTL, and 2 more
    Check latency: the bad input gave CHECK FAIL latency: netlist run has 9 latency readings, expected 10

Every reset gave 105 core cycles in both runs. The lane skews are in lane
words, lanes 0 to 3, and were the same in both runs because the testbench
draws them from its own default seed.

.. list-table::
   :header-rows: 1

   * - Reset
     - RTL (cycles)
     - Netlist (cycles)
     - First released multiframe
     - Lane skews
   * - 1
     - 105
     - 105
     - 23
     - 0 0 3 1
   * - 2
     - 105
     - 105
     - 38
     - 2 3 1 1
   * - 3
     - 105
     - 105
     - 54
     - 2 2 0 1
   * - 4
     - 105
     - 105
     - 70
     - 3 1 0 0
   * - 5
     - 105
     - 105
     - 85
     - 0 3 2 1
   * - 6
     - 105
     - 105
     - 100
     - 1 0 0 2
   * - 7
     - 105
     - 105
     - 116
     - 3 0 1 0
   * - 8
     - 105
     - 105
     - 131
     - 3 1 1 1
   * - 9
     - 105
     - 105
     - 146
     - 0 1 0 0
   * - 10
     - 105
     - 105
     - 161
     - 1 1 2 0

Netlist start state
-------------------

The netlist cannot run from unknown values. With the four-state command that
the scan shift check uses, the test stops at the first reset::

    [     0.147 us] BENCH FAIL latency: ring_out_valid is unknown

The ring node's list entries (``entry_state_q``) have no reset. In the RTL
the empty list (``count_q`` 0) masks them, but synthesis folded that test into
the select logic, and the cell models carry the entries' unknown values
through it into ``count_q`` and ``ring_out_valid`` once the ring reset ends.
This is a limit of four-state simulation of the netlist and not a fault of
the design: the same routed design passed the sign-off command's equivalence
check and its gate-level runs, which start from random states and from all
ones, in the second whole run of ``runs/signoff-first.rst``. The netlist run therefore starts
every cell flop from a random state too.

.. list-table::
   :header-rows: 1

   * - Netlist start
     - Result
     - Simulation time
   * - unknown values
     - stops 0.147 us into the test, ``ring_out_valid`` unknown
     - 4 s
   * - random, seed 1
     - ten readings of 105 cycles, spread 0
     - 846.7 s, and 836.3 s when repeated
   * - random, seed 2
     - ten readings of 105 cycles, spread 0
     - 62.8 s

All three netlist runs were made on commit 89f59c5 with the same netlist, on
a machine with a load average of about 20. Why the start state drawn from
seed 1 makes the simulation more than ten times slower is not known.

Not checked
-----------

The netlist runs have no delays, so they say nothing about timing in the
crossings, which the sign-off timing and the Gray pointer report cover. Each
seed covers one draw of the registers without reset. The lane phases and
skews come from the testbench's default seed in every run, so the ten resets
are the same ten cases on the RTL and on the netlist, and other testbench
seeds were not run on the netlist.

Release 1.0 build
-----------------

``make own-checks`` ran the same target on the release build (commit 83761d3,
routed design with the hold delay cells, 73,275 placed instances), beside the
sign-off command on a loaded machine::

    run      commit   start                     seconds  readings  spread  source
    rtl      83761d3  unknown values                2.1        10       0  38 RTL files
    netlist  83761d3  random from seed 1         1296.7        10       0  build/pnr/final.v sha256 7549f052ea42, written 2026-12-21 15:19
    changed from the commit: none
    result: pass

Every reset again gave 105 core cycles in both runs, with the same multiframes
and lane skews as above.
