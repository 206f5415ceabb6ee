Placement at one carrier
========================

The build was set to one carrier, so the placement of the first run was
repeated on the RTL at commit 2c20047, synthesized at ``NUM_CARRIERS`` 1 by
the project's synthesis script into the layout build folder. Timing is at SS
with the functional constraints as committed, ideal clocks and placement
parasitics. Run time from the floorplan to the placed reports was 1 min 19 s
on 4 threads. Port buffers are kept through repair as ``dont_touch``
instances, so every switching port has one.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two carriers (first placement)
     - One carrier
   * - Synthesized cells
     - 80,945
     - 65,405 (14,964 registers)
   * - Placed instances (cells and macros, no taps)
     - 85,664
     - 69,202 (69,196 cells, 6 macros)
   * - Taps
     - 3,635
     - 3,246
   * - Standard-cell area after repair
     - 13,324 um2
     - 10,871 um2
   * - Die
     - 225.666 x 141.210 um
     - 210.060 x 131.220 um
   * - Core
     - 221.346 x 136.890 um
     - 205.740 x 126.900 um
   * - Utilization
     - 53.28%
     - 52.39%
   * - SLVT instances
     - 11.86%
     - 18.59%
   * - Setup WNS / TNS
     - -223.0 ps / -18,974.7 ps
     - -482.7 ps / -37,179.6 ps
   * - Failing endpoints
     - 959
     - 489
   * - Gcell edges over capacity in a trial global route
     - 1
     - 2

The memory columns stand at x = 117.72, 154.44 and 191.18 um, the memories
end at y = 89.52 um and the through-bus corridor above them is 39.54 um deep.
The 14,952 scan flops are in 20 chains: 15 on ``core_clk`` of 784 or 785
flops, one of 656 on each lane clock and one of 556 on ``ring_clk``. The
floorplan and scan check passed all 106 of its checks. The 32 inputs of the
unused second carrier slot (``s_carrier_tdata[63:32]``) drive nothing and get
no port buffer.

Failing paths
-------------

As at two carriers, every failing endpoint starts at a reset port. The worst
now run from ``ring_rst_n`` to the ring outputs, which the ring node gates by
its reset, and from ``core_rst_n`` to the DAC stream::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: ring_out_data[10] (output port clocked by ring_clk)
    5000.0 5000.0 v input external delay
      47.4 5181.9 v output562/Y (BUFx2_ASAP7_75t_R)
    -5000.0 4700.0   output external delay
              -482.7   slack (VIOLATED)

    m_dac_tdata[19] (output)              467.00  756.31 -289.31 (VIOLATED)

The ring budget of 5 ns on each side of the block leaves nothing for a path
from an input port to an output port through logic, so these paths, like the
core ones, can only be met by blocking the test-mode bypass. The same netlist
placed with the reset ports untimed in a copy of the constraints (see the
first placement) meets setup everywhere:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT
   * - Functional constraints as committed
     - -482.7
     - -37,179.6
     - 489
     - 18.59%
   * - Reset ports untimed (copy)
     - +43.3
     - 0
     - 0
     - 6.60%

The worst paths are then in the channel filter, the window multiplier and the
FFT twiddles::

    g_carrier[0].u_carrier_path.u_channel_filter.g_lane[1].u_multiply_accumulate.
      low_low_q[15]$_DFF_P_/D                                          834.66  791.38  43.29 (MET)
    u_welch.u_window_multiplier.product_q_q[20]$_DFF_P_/D              835.14  791.17  43.97 (MET)
    u_welch.u_fft.u_twiddle1.u_multiplier.qi_q[29]$_DFF_P_/D           831.87  786.97  44.90 (MET)

Port buffers are fixed, so the reset paths cannot be sped up by sizing them,
which does not change the diagnosis. ``scan_en`` reaches all 14,954
scan-enable pins (the flops and both clock gates) through a buffer tree that
repair builds, about 14 levels deep and none driving more than 98 pins. The
layout picture in the documents is from this run.

Not checked
-----------

Hold with a clock tree, the shift mode, routing and the sign-off checks were
not run.
