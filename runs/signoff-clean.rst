Sign-off from a clean checkout
==============================

Cause
-----

The whole sign-off had passed on the layout of the run record Route with the
core sized for 54% when routed, built by ``make gds`` in a working build
folder. Nothing showed that a clean checkout rebuilds that layout, and the
Makefile left the thread count at 4 where the layout had been built at 8.

Fix
---

Before the run, the outline was frozen as figures of the flow settings
(``DIE_AREA``, ``CORE_AREA``), the thread count was pinned at 8 in the
Makefile, synthesis was made to rerun on the content of its inputs rather
than their dates, and the locked limits with the ``die_area_um2`` goal were
copied into ``signoff/``. Then a fresh clone of commit 381272d, with
``build/`` a link to an empty folder outside the checkout and an empty
``HOME``, ran ``make signoff`` end to end on 8 threads.

Result
------

The rebuilt layout equals the one of Route sized byte for byte: the
synthesized netlist, ``final.def``, ``final.v`` and ``final.spef`` are
identical files, and ``final.gds`` differs only in the time stamps of its
library and structure records. Every figure of the sign-off report equals the
one recorded in ``runs/signoff.csv``::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    goals: die_area_um2 28659 (at most 28660)

A second build of the same commit on 4 threads gave the same netlist and the
same database at every stage (``1_floorplan.odb`` to ``10_detail_route.odb``),
the same final DEF, netlist and SPEF, and the same GDS but for its time
stamps. The thread count therefore changes only the run time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 8 threads
   * - Synthesis
     - 31 s
   * - Floorplan, grid, scan swap
     - 12 s
   * - Global placement and scan stitch
     - 44 s
   * - Detailed placement and repair
     - 54 s
   * - Clock trees
     - 2 min 47 s
   * - Repair after the trees
     - 2 min 24 s
   * - Global route and repair
     - 2 min 3 s
   * - Detailed route, fill
     - 1 min 28 s
   * - GDS merge
     - 1 min 46 s
   * - Sign-off command, whole
     - 76 min (machine load 20 to 28 from other runs)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route sized
     - Clean rebuild
   * - Placed cells (sign-off count)
     - 74,960
     - 74,960
   * - Wire length
     - 397,365 um
     - 397,365 um
   * - Setup slack, worst mode and corner
     - +47.0 ps
     - +47.0 ps
   * - Hold slack, worst mode and corner
     - +10.1 ps (FF)
     - +10.1 ps (FF)
   * - Static drop, worst rail
     - 2.15%
     - 2.15%
   * - Die area
     - 28,659.1 um2
     - 28,659.1 um2
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0

What failed or went unchecked
-----------------------------

* The own checks stopped at the layout check, which found no placed facts:
  ``make gds`` never wrote the placed design's report, which the working
  folder had from an earlier ``make place``. ``make signoff`` and
  ``make release`` now build it first (commit 19b4dfa). The other five own
  checks passed. On the same build, with the Makefile and checks of commit
  24beb9f, ``make own-checks`` then passed all ten (the six above, the Gray
  pointer report, the latency simulation at 105 cycles after each of ten
  resets on RTL and routed netlist, the hand-off views and the parent-level
  check)::

      check-layout       pass        1  106 passed, 0 failed
      latency            pass       63  CHECK PASS latency
      check-parent       pass       47  Parent: all 6 sessions agree with the block
      own-checks: 10 passed, 0 failed
* The clone stood outside the project's parent folder, so the sign-off's lock
  comparison had nothing to compare and read not applicable. The release run
  is made from a clone beside the locked limits.
* The release bars were not run on this build, because the layout changed
  after it (hold repair with delay cells, run record Closure report). They
  are run on the release build, run record Release 1.0.
