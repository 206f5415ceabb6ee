Power breakdown of release 1.1
==============================

This record splits the workload power of the release 1.1 routed design
(62.85 mW at SS, sign-off run ``signoff/full`` of the release build) by unit,
by kind and by register bank, to show where clock gating in release 1.2 can
save power. The figures come from one run of ``make power-report`` on that
build, with these inputs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - File of the release 1.1 build
   * - Routed design
     - ``signoff/full/layout/final.def`` (the same bytes as ``eco/pnr/final.def``)
   * - Parasitics
     - ``signoff/full/parasitics/SS.spef``
   * - Activity
     - ``signoff/full/activity/activity.tcl``, from the testbench's workload run
       (35,129 core cycles)
   * - Per-instance power
     - ``signoff/full/power/instances.tsv``, with the port loads and memory
       views of the same folder

The command was::

   make power-report POWER_SIGNOFF=<release 1.1 build>/signoff/full

Method
------

Every figure is the sign-off command's own per-instance power, regrouped. The
script never recomputes the total. It recomputes only registers and memories,
which must agree with the sign-off table within 1% (37.364 mW against
37.364 mW here), and then recomputes them again with every pin except the
clock pins held still. What remains is the power of the clock pins (internal
power of the clock input and its clock-to-output arcs while the output stays
constant). The rest of a register's power is listed as register data.

Cells are assigned to units as follows:

* Registers, memories and every other cell with a hierarchical name go by
  their name.
* The clock network is every cell found by tracing back from the clock pins
  of registers, clock gates and memories to the clock ports. It holds the
  clock tree buffers, the two clock gates and the six clock muxes. The
  switching power of these cells is the power of the clock network wires.
* Hold buffers (``hold*``) and port buffers (``input*``, ``output*``) are
  taken by name from the flow's repair and buffering steps.
* Anonymous logic goes to the one unit whose registers or memories its
  output cone reaches. Where the output cone reaches two units or none, the
  input cone decides in the same way. Otherwise the cell stays unattributed.

Of 73,290 cells, 52,528 were assigned by their output cone, 1,305 by their
input cone, and 548 (0.010 mW, below 0.1% of the total) stayed unattributed.

Results
-------

.. list-table:: Power by kind
   :header-rows: 1
   :widths: 34 12 12 12 12 10

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Register clock pins
     - 10.631
     - 0
     - 0
     - 10.631
     - 16.9
   * - Register data
     - 3.100
     - 1.855
     - 0.077
     - 5.031
     - 8.0
   * - Combinational logic
     - 3.150
     - 4.532
     - 0.177
     - 7.859
     - 12.5
   * - Hold buffers
     - 0.091
     - 0.106
     - 0.005
     - 0.201
     - 0.3
   * - Port buffers
     - 0.125
     - 0.284
     - 0.001
     - 0.410
     - 0.7
   * - Clock tree cells (buffers, gates, muxes)
     - 1.701
     - 0
     - 0.019
     - 1.720
     - 2.7
   * - Clock network wires
     - 0
     - 3.300
     - 0
     - 3.300
     - 5.3
   * - Memory clock pins
     - 20.830
     - 0
     - 0
     - 20.830
     - 33.1
   * - Memory access pins and leakage
     - 0.064
     - 0.034
     - 0.773
     - 0.872
     - 1.4
   * - Memory estimate (2 mW per macro)
     -
     -
     -
     - 12.000
     - 19.1
   * - Total
     -
     -
     -
     - 62.855
     - 100.0

The sign-off groups are recovered from these rows: registers 15.66 mW (clock
pins and data), clock network 5.02 mW (cells and wires), memories 33.70 mW.
Combinational logic here is 8.47 mW of the sign-off's logic group less the
hold and port buffers.

In the table by unit, a unit's memory column holds its macros, and the FFT
stages 1 and 2 hold their delay memories.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 10 10 10 8

   * - Unit
     - Flops
     - Registers (mW)
     - Logic (mW)
     - Memory (mW)
     - Total (mW)
     - Share (%)
   * - Band integration
     - 246
     - 0.217
     - 0.028
     - 0.000
     - 0.245
     - 0.4
   * - Carrier 0 channel filter
     - 1332
     - 1.345
     - 0.718
     - 0.000
     - 2.063
     - 3.3
   * - Carrier 0 interpolator
     - 562
     - 0.736
     - 0.625
     - 0.000
     - 1.360
     - 2.2
   * - Carrier 0 mixer and gain
     - 281
     - 0.363
     - 0.343
     - 0.000
     - 0.705
     - 1.1
   * - Carrier 0 NCO
     - 128
     - 0.116
     - 0.067
     - 0.000
     - 0.183
     - 0.3
   * - Carrier 0 path control
     - 4
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0
   * - Carrier ingress
     - 73
     - 0.085
     - 0.053
     - 0.000
     - 0.139
     - 0.2
   * - Clock tree
     - 0
     - 0.000
     - 5.021
     - 0.000
     - 5.021
     - 8.0
   * - Combiner
     - 170
     - 0.191
     - 0.030
     - 0.000
     - 0.221
     - 0.4
   * - FFT input and output
     - 42
     - 0.069
     - 0.007
     - 0.000
     - 0.076
     - 0.1
   * - FFT stage 1
     - 243
     - 0.288
     - 0.176
     - 3.125
     - 3.589
     - 5.7
   * - FFT stage 2
     - 242
     - 0.275
     - 0.181
     - 6.105
     - 6.561
     - 10.4
   * - FFT stage 3
     - 2088
     - 2.840
     - 0.364
     - 0.000
     - 3.204
     - 5.1
   * - FFT stage 4
     - 1064
     - 1.473
     - 0.265
     - 0.000
     - 1.738
     - 2.8
   * - FFT stage 5
     - 550
     - 0.760
     - 0.158
     - 0.000
     - 0.918
     - 1.5
   * - FFT stage 6
     - 294
     - 0.388
     - 0.157
     - 0.000
     - 0.545
     - 0.9
   * - FFT stage 7
     - 164
     - 0.219
     - 0.095
     - 0.000
     - 0.315
     - 0.5
   * - FFT stage 8
     - 100
     - 0.144
     - 0.120
     - 0.000
     - 0.264
     - 0.4
   * - FFT stage 9
     - 66
     - 0.106
     - 0.072
     - 0.000
     - 0.178
     - 0.3
   * - FFT twiddle multipliers
     - 920
     - 1.536
     - 2.431
     - 0.000
     - 3.967
     - 6.3
   * - Hold buffers
     - 0
     - 0.000
     - 0.201
     - 0.000
     - 0.201
     - 0.3
   * - Lane 0 FIFO
     - 594
     - 0.106
     - 0.011
     - 0.000
     - 0.116
     - 0.2
   * - Lane 0 receiver
     - 93
     - 0.018
     - 0.017
     - 0.000
     - 0.035
     - 0.1
   * - Lane 0 synchronizers
     - 14
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0
   * - Lane 1 FIFO
     - 594
     - 0.106
     - 0.013
     - 0.000
     - 0.119
     - 0.2
   * - Lane 1 receiver
     - 93
     - 0.019
     - 0.016
     - 0.000
     - 0.035
     - 0.1
   * - Lane 1 synchronizers
     - 14
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0
   * - Lane 2 FIFO
     - 594
     - 0.104
     - 0.011
     - 0.000
     - 0.116
     - 0.2
   * - Lane 2 receiver
     - 93
     - 0.018
     - 0.017
     - 0.000
     - 0.035
     - 0.1
   * - Lane 2 synchronizers
     - 14
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0
   * - Lane 3 FIFO
     - 594
     - 0.105
     - 0.016
     - 0.000
     - 0.121
     - 0.2
   * - Lane 3 receiver
     - 93
     - 0.019
     - 0.017
     - 0.000
     - 0.036
     - 0.1
   * - Lane 3 synchronizers
     - 14
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0
   * - Lane alignment
     - 268
     - 0.307
     - 0.070
     - 0.000
     - 0.377
     - 0.6
   * - Loop controller
     - 343
     - 0.360
     - 0.011
     - 0.000
     - 0.371
     - 0.6
   * - Memory estimate
     - 0
     - 0.000
     - 0.000
     - 12.000
     - 12.000
     - 19.1
   * - Overlap and feed
     - 443
     - 0.533
     - 0.198
     - 3.120
     - 3.851
     - 6.1
   * - Port buffers
     - 0
     - 0.000
     - 0.410
     - 0.000
     - 0.410
     - 0.7
   * - Power accumulator
     - 673
     - 0.673
     - 0.152
     - 6.229
     - 7.054
     - 11.2
   * - Register file
     - 337
     - 0.364
     - 0.012
     - 0.000
     - 0.377
     - 0.6
   * - Reset synchronizers
     - 4
     - 0.003
     - 0.001
     - 0.000
     - 0.003
     - 0.0
   * - Ring FIFOs
     - 448
     - 0.252
     - 0.007
     - 0.000
     - 0.259
     - 0.4
   * - Ring node
     - 334
     - 0.036
     - 0.010
     - 0.000
     - 0.046
     - 0.1
   * - Through bus
     - 544
     - 1.186
     - 0.929
     - 0.000
     - 2.115
     - 3.4
   * - Unattributed
     - 0
     - 0.000
     - 0.010
     - 0.000
     - 0.010
     - 0.0
   * - Welch control
     - 61
     - 0.058
     - 0.001
     - 0.000
     - 0.059
     - 0.1
   * - Window
     - 136
     - 0.196
     - 0.452
     - 3.122
     - 3.770
     - 6.0
   * - Total
     - 14964
     - 
     - 
     - 
     - 62.855
     - 100.0


Memories
--------

Every macro is clocked on every core cycle, because the macros sit on the
ungated core clock. The memory views charge their clock pin on every edge,
whether or not the chip enable is asserted, so 20.83 mW of the 33.70 mW is
clock pin power. The enable duty below is the share of time that the enable
is high in the workload activity (read from the activity file, not from the
report).

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 12 16

   * - Macro
     - Cell
     - Clock pins (mW)
     - Access (mW)
     - Enable duty (%)
   * - ``u_welch.u_acc_bank0.u_macro``
     - fakeram_256x64
     - 2.976
     - 0.141
     - 22.6
   * - ``u_welch.u_acc_bank1.u_macro``
     - fakeram_256x64
     - 2.976
     - 0.137
     - 21.5
   * - ``u_welch.u_fft.u_fft_delay1_ram.u_macro``
     - fakeram7_128x64
     - 2.976
     - 0.150
     - 67.4
   * - ``u_welch.u_fft.u_fft_delay2_ram.u_macro``
     - fakeregfile_64x64
     - 5.951
     - 0.154
     - 33.7 (read), 33.7 (write)
   * - ``u_welch.u_overlap_ram.u_macro``
     - fakeram7_128x64
     - 2.976
     - 0.145
     - 47.5
   * - ``u_welch.u_window_ram.u_macro``
     - fakeram7_256x32
     - 2.976
     - 0.147
     - 34.4

Register banks
--------------

A bank is every flop of one register name, with the bit and generate indices
merged. Clocked is the share of the root clock's cycles on which the bank's
clock pins see an edge (83.7% behind the carrier clock gate and 83.4% behind
the estimator clock gate in this workload). Changed is the share of root
cycles on which a flop's output changes, averaged over the bank, and the last
column is the same for its busiest bit. A bank loads on at least as many
cycles as its busiest bit changes, so that column is a lower bound of the
load share. The load enable itself is not traced through the logic.

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 10 9 9 10

   * - Bank
     - Flops
     - Clock pins (mW)
     - Data (mW)
     - Clocked (%)
     - Changed (%)
     - Busiest bit (%)
   * - ``u_welch.u_fft.u_stage3.delay_q``
     - 2048
     - 1.666
     - 1.123
     - 83.4
     - 28.3
     - 33.8
   * - ``u_welch.u_fft.u_stage4.delay_q``
     - 1024
     - 0.832
     - 0.588
     - 83.4
     - 30.3
     - 36.9
   * - ``u_welch.u_fft.u_stage5.delay_q``
     - 512
     - 0.416
     - 0.294
     - 83.4
     - 31.0
     - 36.4
   * - ``u_welch.u_fft.u_stage6.delay_q``
     - 256
     - 0.208
     - 0.130
     - 83.4
     - 29.6
     - 35.1
   * - ``u_welch.u_fft.u_stage7.delay_q``
     - 128
     - 0.104
     - 0.065
     - 83.4
     - 29.4
     - 34.3
   * - ``u_welch.u_fft.u_stage8.delay_q``
     - 64
     - 0.052
     - 0.038
     - 83.4
     - 31.3
     - 36.8
   * - ``u_welch.u_fft.u_stage9.delay_q``
     - 32
     - 0.026
     - 0.015
     - 83.4
     - 22.1
     - 26.0
   * - channel filter ``history_q``
     - 992
     - 0.801
     - 0.029
     - 83.7
     - 1.4
     - 1.7
   * - interpolator ``history_q``
     - 192
     - 0.155
     - 0.006
     - 83.7
     - 1.6
     - 2.1
   * - NCO ``phase_q``
     - 32
     - 0.026
     - 0.005
     - 83.7
     - 7.5
     - 13.9
   * - ``u_thru_pipe.input_stage_q``
     - 272
     - 0.261
     - 0.439
     - 100.0
     - 50.0
     - 50.7
   * - ``u_thru_pipe.output_stage_q``
     - 272
     - 0.261
     - 0.224
     - 100.0
     - 50.0
     - 50.7
   * - ``g_lane[*].u_lane_fifo.storage_q``
     - 2112
     - 0.233
     - 0.017
     - 100.0
     - 2.3
     - 4.9
   * - ``u_reply_fifo.storage_q``
     - 180
     - 0.182
     - 0.001
     - 100.0
     - 0.1
     - 0.6
   * - ``u_lane_align.slot_q``
     - 128
     - 0.124
     - 0.026
     - 100.0
     - 11.0
     - 22.6
   * - ``u_welch.queue_word_q`` and ``buffer_word_q``
     - 256
     - 0.219
     - 0.040
     - 83.4
     - 7.6, 9.1
     - 19.3, 21.9
   * - Power accumulator ``add_power_q``, ``pending_power_q``, ``read_power_q``
     - 192
     - 0.170
     - 0.015
     - 83.4
     - 3.9
     - 15.6
   * - Band integration (six banks of 41)
     - 246
     - 0.216
     - 0.001
     - 83.4
     - 0.0 to 0.6
     - 2.4
   * - Register file, banks of 16 flops or more
     - 233
     - 0.245
     - 0.001
     - 100.0
     - 0.0 to 0.4
     - 2.3
   * - Loop controller, banks of 16 flops or more
     - 319
     - 0.331
     - 0.004
     - 100.0
     - 0.0 to 12.5
     - 99.7 (the ``now_q`` counter)
   * - Welch control ``settle_count_q``, ``avg_count_q``
     - 32
     - 0.031
     - 0
     - 83.4 and 100.0
     - 0.0 to 0.2
     - 1.7

Where clock gating can save power
---------------------------------

Clock gating of a bank removes the clock pin power of the cycles on which the
gate is closed, and part of the clock wire power of the leaf nets behind it.
It leaves register data, logic and the memory estimate alone. The rows that
it should reduce are these:

* Memory clock pins (20.83 mW). Gating each macro's clock with its own enable
  would leave each macro its enable duty of the 2.98 mW that a clock pin
  takes now (22% to 67%). That is about 7.8 mW in place of 20.83 mW, a
  saving of about 13 mW, provided that the views charge only the edges that
  pass the gate. This is the largest single item.
* FFT stages 3 to 9 delay lines (3.30 mW of clock pins, 4,064 flops). They
  change on about 30% of cycles. Their load share is not measured, so the
  saving is bounded by the share of cycles with no valid sample.
* Channel filter and interpolator histories (0.96 mW of clock pins). Their
  busiest bits change on 2% of cycles, since the history shifts once a
  carrier sample (one beat in 18 cycles), so most of this can go.
* Register file, loop controller, band integration, reply FIFO storage and
  the lane alignment slots (1.10 mW together). They are clocked on every
  cycle and change almost never.
* Lane FIFO storage (0.23 mW at the lane clock).

The through bus (0.52 mW of clock pins) changes on half of its cycles and
gains little. Clock tree cells and wires (5.02 mW) fall with every gated leaf
net, which this record does not estimate.

Not measured
------------

* The load enable of each bank is not traced. The load share is bounded from
  below by the busiest bit's change share.
* The memory figures rest on the memory views' flat clock pin energy and on
  the 2 mW a macro estimate, so they are estimates.
* Only the SS corner and the one workload of the testbench were used. Glitch
  power is absent, because the activity comes from a cycle-based simulation.
* The memory enable duties were read from the activity file and not computed
  by the script.
* Release 1.2 has not been measured yet.
