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

The list entries turned out not to be the registers at the cause. The
section Start from unknown values below traces the unknown to the reset
handshakes of the crossing FIFOs, and the release build's netlist passes from
unknown values once those registers alone start known.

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

Start from unknown values
-------------------------

``make latency`` now runs the netlist twice, from unknown values
(``netlist-unknown``) and from a random start drawn from ``LATENCY_SEED``
(``netlist-random``), and judges both against the RTL. Release 1.1 resets the
ring node's list entries so that the first of the two could pass.

Both runs were made at commit 30e0467 with 4 simulator threads and a load
average of about 3. The first took the routed netlist of the release build.
No routed netlist of release 1.1 exists yet, so the second took a netlist
synthesized with ``make synth`` from the copied and patched sources of
release 1.1 (66,695 cells), with that copy's RTL and testbench given as
``RTL_FILES`` and ``BENCH_FILE``. In both runs the three bad logs failed as
they must::

    Check latency: the bad input gave CHECK FAIL latency: netlist-random reset 4 latency 106 cycles, 105 in the RTL, and 2 more
    Check latency: the bad input gave CHECK FAIL latency: netlist-unknown reset 7 gave 0 latency readings, expected 1
    Check latency: the bad input gave CHECK FAIL latency: netlist-unknown run ended with [     0.147 us] BENCH FAIL latency: ring_out_valid is unknown

The release build's routed netlist, in 23.7 s for the whole target::

    run              commit   start                     seconds  readings  spread  source
    rtl              30e0467  unknown values                2.4        10       0  38 RTL files in rtl
    netlist-unknown  30e0467  unknown values                3.5         0       -  /var/cache/release-build/pnr/final.v sha256 7549f052ea42, written 2026-12-21 15:19
    netlist-random   30e0467  random from seed 1           12.9        10       0  /var/cache/release-build/pnr/final.v sha256 7549f052ea42, written 2026-12-21 15:19
    changed from the commit: none
    not in the repository: none
    result: FAIL, netlist-unknown run ended with [     0.147 us] BENCH FAIL latency: ring_out_valid is unknown

The synthesized netlist of release 1.1, in 20.3 s::

    run              commit   start                     seconds  readings  spread  source
    rtl              30e0467  unknown values                3.2        10       0  38 RTL files in build/eco/source/rtl
    netlist-unknown  30e0467  unknown values                2.7         0       -  /var/cache/h_lat/b/synth/batis_duc.synth.v sha256 e1d016c29fa0, written 2026-12-21 18:59
    netlist-random   30e0467  random from seed 1           10.2        10       0  /var/cache/h_lat/b/synth/batis_duc.synth.v sha256 e1d016c29fa0, written 2026-12-21 18:59
    changed from the commit: none
    not in the repository: 38 in build/eco/source/rtl, 1 in build/eco/source/tb
    result: FAIL, netlist-unknown run ended with [     0.147 us] BENCH FAIL latency: ring_out_valid is unknown

Both runs from a random start gave 105 cycles after every reset, with the
multiframes and lane skews of the RTL, and the RTL of release 1.1 gave the
same readings as that of release 1.0. The run from seed 1 on the release
build's netlist took 12.9 s here, against 1296.7 s in the release build's own
checks.

Cause
~~~~~

The failing run of release 1.1 was repeated with a value dump, and the
unknown was followed back through the synthesized netlist. At 0.146 us the D
input of ``ring_out_valid`` is unknown through ``count_q``, ``head_q`` and the
``entry_state_q`` flops. The entries do take their reset value, but
their D inputs turn unknown at 0.0968 us, when the ring reset ends, through
``core_down`` (``request_peer_reset`` or ``reply_peer_reset``). These come
from the ring side's status synchronizers of the two ring crossings, whose
first stage reads ``flag_q`` of the core side's reset handshake, unknown from
time 0 onwards. The same trace on the release build's routed netlist shows the
same handshake registers unknown throughout.

Every ``flag_q`` and ``wait_q`` of the six crossing FIFOs (the ring request
and reply FIFOs and the four lane buffers, both sides of each) stays unknown
in the netlist. They have no reset (``fifo_handshake``, the first
``always_ff`` block, whose ``if (flag_q)`` and ``else if (wait_q)`` decide
every update). Each side's flag is cleared only by the peer's acknowledge,
which is the peer's own synchronized flag, so from unknown values the cell
models never leave the unknown state. In the RTL an ``if`` on an unknown takes
its ``else`` branch, so the reset sets ``flag_q`` at the first core edge
(0.452 ns in the RTL's value dump) and the handshake then runs.

To confirm this, copies of the two netlists were simulated with the named
flops replaced by a flop model that starts at 0, every other flop still
starting unknown. These copies are diagnostics only and are not part of the
check.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops that start at 0
     - Result from unknown values
   * - release build, routed
     - none
     - stops 0.147 us in, ``ring_out_valid`` unknown
   * - release build, routed
     - ``flag_q``, ``wait_q`` and ``pending_q`` of every handshake (36)
     - ten readings of 105 cycles, ``BENCH PASS``
   * - release 1.1, synthesized
     - none
     - stops 0.147 us in, ``ring_out_valid`` unknown
   * - release 1.1, synthesized
     - ``flag_q``, ``wait_q`` and ``pending_q`` of every handshake (36)
     - ten readings of 105 cycles, ``BENCH PASS``
   * - release 1.1, synthesized
     - ``flag_q`` and ``wait_q`` of every handshake (24)
     - ten readings of 105 cycles, ``BENCH PASS``
   * - release 1.1, synthesized
     - the 12 handshake flops of the two ring crossings
     - stops 12.567 us in: ``STATUS never showed the release``

The release build's routed netlist passes with its list entries still
without reset, so a list entry reset is not what the unknown-value run
needs, and it did not make that run pass on the synthesized netlist. Release
1.1 therefore leaves the list entries without reset (design review, row E2). The run from unknown values stays a failing case of
``make latency`` until the handshakes of all six crossings start from a known
state in four-state simulation.

Release 1.1 routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 clone (run record Release 1.1) ran ``make latency`` on the
changed design through ``make own-checks-eco``, at a4e0dec::

    run              commit   start                     seconds  readings  spread
    rtl              a4e0dec  unknown values                2.9        10       0
    netlist-unknown  a4e0dec  unknown values                3.6         0       -
    netlist-random   a4e0dec  random from seed 1          205.3        10       0

The RTL and the random start gave 105 cycles after every reset, and the run
from unknown values stopped at 0.147 us with ``ring_out_valid`` unknown, as
in release 1.0. The check fails and stays listed.

Not checked
~~~~~~~~~~~

The synthesized netlist has no scan chains, hold buffers or clock trees. The start at 0 of the
diagnostic copies is one start state of the handshake registers, not all of
them, and the random start covers one more draw for each seed run.
