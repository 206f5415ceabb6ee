Placement with the reset bypass in kit cells
============================================

Cause
-----

In the placements at one and two carriers every failing setup endpoint
started at a reset port (``core_rst_n`` at -217 ps, ``ring_rst_n`` at up to
-483 ps). The reset synchronizer's test-mode bypass,
``test_mode ? !rst_n_async : second_qn``, was merged by synthesis into OA222
and AO222 gates with the raw reset on two inputs, so case analysis on
``test_mode`` could not stop the raw reset in functional mode. The ring node
also gated its output slot combinationally with the synchronized reset, which
put the ring reset onto ``ring_out_*`` within one 10 ns cycle of port budgets.

Fix
---

The bypass is now two inverters and an AO22 instantiated from the kit (commit
ff9c0db), as in the clock mux, and the ring node drives its outputs from
registers that clear at the first ring edge of a reset (commit e1a64ab). No
constraint changed.

Result
------

RTL commit ff9c0db, one carrier, ``make place`` on 8 threads (1 min 10 s from
the netlist), SS, functional constraints as committed, ideal clocks, placement
parasitics::

    Report placed: setup_wns_ps       40.6
    Report placed: setup_tns_ps       0.0
    Report placed: hold_wns_ps        3.2
    Report placed: placed_instances   70207
    Report placed: utilization_pct    53.44
    Report placed: slvt_pct           7.77

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs/place-one-carrier.rst)
     - After
   * - Setup WNS
     - -217.0 ps
     - +40.6 ps
   * - Setup TNS
     - -13,884 ps
     - 0
   * - Failing endpoints
     - 569
     - 0
   * - Hold WNS (ideal clocks)
     - -2.8 ps
     - +3.2 ps
   * - Placed instances
     - 69,875
     - 70,207
   * - SLVT share
     - 12.65%
     - 7.77%

The worst paths are now register to register, in the carrier path's
multiply-accumulate byte products (+40.6 ps) and the estimator's window
multiplier (+45.5 ps). Clock trees, hold at FF and shift-mode timing were not
run.
