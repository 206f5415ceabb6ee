First route
===========

The placed design of the reset bypass run was taken through clock trees,
repair, global and detailed routing, fill and the GDS merge with the new
stages (``make gds`` on 8 threads). The netlist is that of RTL commit
ff9c0db at one carrier. Every stage from the clock trees on times the
functional and the shift constraints as committed, each at SS and FF, and the
routed design is timed on wires extracted with the platform's rules.

Trials of the clock tree
------------------------

A first tree was built with the placement's buffers left on ``test_clk``.
That input is data in the functional mode, so placement had given it a port
buffer (``BUFx2``, RVT) and setup repair two more. The tree builder put them
ahead of the core clock mux, so ``test_clk`` reached the mux through four
cells, and the core registers saw it 406.7 ps after the pin at SS, over the
350 ps limit. The clock tree stage now takes those buffers off before it
builds the trees, and the mux is reached through the root buffer and one more
cell.

Each macro clock pin was first hung on the leaf net of its nearest register.
A memory clock pin loads 25 fF, so the leaf that took ``u_acc_bank0`` reached
a slew of 98 ps, and that memory became the latest pin of the core tree. Each
macro clock pin now gets a buffer of its own, of the leaf's cell and driven
from the net above the leaf.

.. list-table:: Clock trees at SS, placement parasitics
   :header-rows: 1

   * - Tree
     - ``test_clk`` insertion
     - ``core_clk`` insertion
     - ``core_clk`` skew
   * - Buffers left on ``test_clk``, macros unhooked
     - 406.7 ps
     - 298.2 ps
     - (early to late window 52.8 ps)
   * - Buffers taken off, macros on the leaf nets
     - 346.7 ps
     - 318.8 ps (``u_acc_bank0``)
     - 43.2 ps
   * - Buffers taken off, a buffer for each macro pin
     - 328.6 ps
     - 304.8 ps
     - 24.1 ps

The placement stage also freed the platform's barred weak drives whenever it
freed SLVT cells for its last setup repair: 3,700 of the 5,457 SLVT cells of
the earlier placement were such drives. It now bars them again, and the
routed design holds 8 SLVT cells.

Result
------

Stage times on 8 threads: clock trees 84 s, repair 65 s, global route 49 s,
detailed route 31 s, fill and views 6 s, GDS merge 75 s. The trees hold 716
buffers. Hold repair added 3,294 buffers after the trees and 923 on the global
routes, most of them on scan paths in shift mode and on the through-bus
inputs. Global routing left no overflow (three gcell edges over the adjusted
capacity, all with free tracks), and the detailed route ended with no
violation. From ``reports/routed_summary.txt``::

    Detailed route: placed_instances         75104
    Detailed route: cell_area_um2            11890.2
    Detailed route: utilization_pct          56.17
    Detailed route: slvt_pct                 0.01
    Detailed route: router_violations        0

.. list-table:: Slack on the extracted design (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, SS
     - 39.0
     - 0
     - 26.1
     - 0
   * - func, FF
     - 240.4
     - 0
     - 10.3
     - 0
   * - shift, SS
     - 3,531.2
     - 0
     - 26.1
     - 0
   * - shift, FF
     - 4,124.9
     - 0
     - 10.3
     - 0

``make clock-report`` on ``final.odb`` and ``final.spef``:

.. list-table:: Clock trees on the extracted design (ps)
   :header-rows: 1

   * - Domain
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - ``core_clk``
     - 293.3
     - 24.9
     - 171.9
     - 11.9
   * - ``lane0_clk``
     - 175.3
     - 5.5
     - 106.6
     - 4.4
   * - ``lane1_clk``
     - 155.0
     - 5.2
     - 91.3
     - 3.8
   * - ``lane2_clk``
     - 155.7
     - 3.2
     - 90.7
     - 2.6
   * - ``lane3_clk``
     - 161.5
     - 4.8
     - 94.9
     - 3.9
   * - ``ring_clk``
     - 153.2
     - 5.2
     - 89.8
     - 3.7
   * - ``test_clk`` (shift, every register)
     - 311.5
     - 26.7
     - 186.9
     - 18.1

The report failed, as it must, with limits of 1 ps and 100 ps (24 figures
over). The sign-off command's slack and electrical groups passed on
``final.def``::

    PASS  electrical   13 of 13 items passed, 578 s
    PASS  slack        42 of 42 items passed, 582 s
    figures: period_ns=0.9042 setup_slack_ns=0.040154 hold_slack_ns=0.009951

A second run of its placement, macros, grid, routing and clocks groups
passed as well::

    PASS  placement    4 of 4 items passed, 70 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  macros       19 of 19 items passed, 565 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  clocks       25 of 25 items passed, 2552 s

It gives a clock skew of 27.6 ps, registers on port paths within 17.8 ps of
their mean arrival and a clock pin slew of 26.9 ps at TT. The mean arrival of
``core_clk`` at SS is 255 ps and that of ``test_clk`` in shift 274 ps.

The sign-off's slack figures agree with the flow's within 1.2 ps: setup +40.2 ps at SS,
hold +26.2 ps at SS, +16.6 ps at TT and +10.0 ps at FF in both modes. Paths
through the memories rest on their typical views and are estimates. A trial
of ``make eco`` on a copy of this design, where nothing failed, added 590 hold
buffers (hold at FF went from +10.3 to +12.3 ps), unrouted 193 nets, routed
them with no violation and wrote the views and the GDS again in 2 min 27 s.

A whole sign-off run on the same ``final.def`` and ``final.gds`` passed equiv,
gatesim, lvs, drc, power and ir among the layout's groups. Its DRC ran the
deck on 62 of the die's 308 windows and found 28,796 markers, all in 13 rules
that stock blocks break as well (via widths under wide metal, M1, M4 and M5
spacing, and rules inside the cells), so none was judged. The LVS traced the
GDS's metal and vias to every cell pin, with the memories as black boxes. The
same run failed structure (the 32 unread inputs of the unused carrier slot)
and crossings (the lane and ring FIFO crossings have no entry in the sign-off
configuration), which the layout does not decide. Antennas were not checked,
since the kit has no rules.
