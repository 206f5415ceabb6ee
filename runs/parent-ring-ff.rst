Parent check of the ring outputs at FF
======================================

Cause
-----

On the views of release 1.2 the parent-level check failed in the functional
session at FF, and only there, on 22 of the 49 ring outputs (release build,
``build/parent/parent_func_ff.log``)::

    Parent: func  ff     ring_out       setup     4594.5    4587.7    -6.8     -10.8    -0.2
    Parent: func  ff     ring_out       hold        48.6      43.1    -5.5      10.5     0.2
    CHECK FAIL parent: func ff, reference differences 44 (first: ring_out_data[39] setup reference 81.2 ps against the block's 92.0 ps, limit 7.6 ps)

The model difference of those ports was 0.2 ps, so the view's clock-to-output
arcs agree with the block. The whole 10.8 ps lay in the reference, the clock
arrival at the register on the other side of the port.

The view is right. It is written in a session that reads the 19 FF libraries
and nothing else (``batis_duc_func_ff.log``), and ``make views`` in another
build folder wrote all six timing views, the abstract and the lane tables
byte for byte equal to those of the release build. With the derates off and
an ideal clock port, the block's 564 ring registers arrive at 76.68 to
83.49 ps, which are the view's ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``ring_clk`` at zero slew. The 92 ps is the late
arrival at the block's reference register, with the 5% derate and the port
driver in front of it (92.20 ps), and no view carries that.

The 10.8 ps is clock reconvergence credit. The block's constraints count the
ring budgets from the register nearest the mean arrival of the session's
corner. At FF that is ``u_ring_node.held_request_q[1][18]``, on the leaf
buffer ``clkbuf_leaf_11__015369_``, which also clocks 22 ring output
registers, ``ring_out_data[39]`` among them. Their paths share the clock path
down to the leaf buffer with the reference register, and the block credits
them 13.78 ps. The other 27 outputs share only the path to the root buffer
and get 9.05 ps. The block's setup reference of ``ring_out_data[39]`` is
therefore 78.21 + 13.78 = 91.99 ps, which is the late arrival of its reference
register. The SoC register of the parent shares no tree with the block, so
the parent credits only its port driver. The check's bound allowed for the
view's insertion range and for slews, but not for that credit.

Release 1.2 changed nothing on the ring side but the layout. The ring RTL and
constraints are those of release 1.1, and the output path is the same in both
(``SDFHx1`` output ``QN``, an ``INVx1`` and the ``BUFx2`` port buffer). The
64 new clock gates all lie on ``core_clk``. The ring tree has none, only the
port buffer, the clock mux, the root buffer and the leaf buffers. The new
placement rebuilt that tree with 19 leaf buffers under the root instead of
15. In release 1.1 the FF reference register (``u_request_fifo.storage_q[3][25]``)
shared no leaf with an output register, so every ring output got the
root-level credit of 8.65 ps. In release 1.2 the reference registers at SS
and TT sit on leaves without output registers too, and every output gets
16.64 ps and 11.77 ps.

.. list-table:: Ring output credit in the block's own timing (ps)
   :header-rows: 1

   * - Release, corner
     - Reference register
     - Outputs on its leaf
     - Credit there
     - Credit elsewhere
   * - 1.1 FF
     - ``u_request_fifo.storage_q[3][25]``
     - 0
     - 
     - 8.65
   * - 1.2 SS
     - ``u_request_fifo.u_read_gray_sync.stage_q[1][1]``
     - 0
     - 
     - 16.64
   * - 1.2 TT
     - ``u_reply_fifo.u_write_gray_sync.stage_q[2][0]``
     - 0
     - 
     - 11.77
   * - 1.2 FF
     - ``u_ring_node.held_request_q[1][18]``
     - 22
     - 13.78
     - 9.05

Fix
---

The check now writes each port's setup and hold credits into its slack files
and bounds the reference difference after taking each side's credit out
(commit 7863e04). The model difference is taken as before, with the credit
still in the reference. The bound and its derivation stay as they were and
now hold for what they describe, the arrivals. The own checks guide, section
Parent-level check, gives the derivation. A fifth bad input delays the
``ring_clk`` tree arcs of the FF functional view by 10 ps, where the block's
credit is largest, and must fail::

    Check parent: the bad input gave CHECK FAIL parent: func ff, reference differences 102 (first: ring_rst_n hold reference 90.1 ps against the block's 78.2 ps, credits 0.0 and 0.0 ps, arrivals 11.9 ps apart, limit 8.1 ps)

The other four bad inputs fail as before, the SS session with the TT view on
1,432 reference differences and the one without the derate on all 710 output
checks. Neither the views nor their scripts changed.

Run
---

The pnr and synthesis folders of the release 1.2 build were copied into a
build folder of their own, ``make views`` rewrote the views there (2 min 5 s
on 4 threads), and ``make check-parent`` at 7863e04 read them (36 s). The
ring figures at FF after the fix::

    Parent: func  ff     ring_in        setup     4112.5    4115.4     3.0      -2.8     0.0     0.2
    Parent: func  ff     ring_in        hold        13.5      16.0     2.5       2.4     0.0     0.1
    Parent: func  ff     ring_out       setup     4594.5    4587.7    -6.8       2.4    13.2    -0.2
    Parent: func  ff     ring_out       hold        48.6      43.1    -5.5      -2.8   -13.2     0.2
    Parent: func ff passed

The columns are the worst block and parent slacks, their difference, and the
largest reference, credit and model differences over the interface's ports.
The ring outputs now show the reference differences of the ring inputs,
2.4 ps on the early arrival and -2.8 ps on the late one, because both count
from the same registers.

.. list-table:: The six sessions before (release build) and after the fix
   :header-rows: 1

   * - Session
     - Before
     - Reference before, of bound (ps)
     - After
     - Reference after, of bound (ps)
   * - func SS
     - pass
     - -10.8 of 12.8 (``ring_out_valid``)
     - pass
     - -5.1 of 12.8 (``ring_out_valid``)
   * - func TT
     - pass
     - -7.6 of 9.5 (``ring_out_valid``)
     - pass
     - -3.6 of 9.5 (``ring_out_valid``)
   * - func FF
     - fail, 44
     - -10.8 of 7.6 (``ring_out_data[39]``)
     - pass
     - -2.8 of 7.6 (``ring_rst_n``)
   * - shift SS
     - pass
     - -22.2 of 31.6 (``scan_out[7]``)
     - pass
     - -8.3 of 31.6 (``scan_in[19]``)
   * - shift TT
     - pass
     - -18.2 of 24.1 (``scan_out[17]``)
     - pass
     - -5.4 of 24.1 (``scan_out[14]``)
   * - shift FF
     - pass
     - -7.1 of 20.5 (``scan_out[12]``)
     - pass
     - -5.1 of 20.5 (``scan_out[14]``)

Each reference figure is the one nearest its bound in the session. Before the
fix every session used 34% to 142% of its bound, mostly on credit. After it
none uses more than 40%. The shift outputs carry the largest credit, 30.4 ps
at SS.

Own checks
----------

``make own-checks`` ran three times on the same copy of the release 1.2
build, on 4 threads, about 22 minutes each:

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Failed check
   * - fresh clone at 7863e04
     - 11 of 11
     - none
   * - fresh clone at a1f80f5
     - 10 of 11
     - layout: ``spare use: no list of used spares``
   * - shared checkout while commits landed
     - 10 of 11
     - latency: the RTL ran at 7863e04, the netlists at ecb49aa and 2ff94fa

The layout check of commit e02c2ad wants the list of used spares in the
placement facts, and the release 1.2 build wrote its facts before that
commit. The latency check refuses runs from different commits by design. In the
failed run, as at 7863e04, every run of the RTL and the netlist read
105 cycles after each of the ten resets.
The parent-level check passed in all three.

Not checked
-----------

The release 1.3 views were not timed. Its routed design comes from the ECO
stage, which is a layout run, and none was at hand. The change reroutes
signal nets in the core and leaves the clock tree frozen, so the ring
registers and their credits should stay as above, but that is not shown. The
integration notes, section Parent-level check, still describe the reference
difference with the credits in it and four bad inputs.
