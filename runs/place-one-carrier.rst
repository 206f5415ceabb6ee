Placement at one carrier
========================

The build was set to one carrier, so the placement of the first run was
repeated on the RTL at commit 355512e, synthesized at ``NUM_CARRIERS`` 1 by
the project's synthesis script into the layout build folder. Timing is at SS
with the functional constraints as committed, ideal clocks and placement
parasitics. Run time from the floorplan to the placed reports was 1 min 17 s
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
     - 65,582 (14,964 registers)
   * - Placed instances (cells and macros, no taps)
     - 85,664
     - 69,980 (69,974 cells, 6 macros)
   * - Taps
     - 3,635
     - 3,246
   * - Standard-cell area after repair
     - 13,324 um2
     - 11,131 um2
   * - Die
     - 225.666 x 141.210 um
     - 210.330 x 131.220 um
   * - Core
     - 221.346 x 136.890 um
     - 206.010 x 126.900 um
   * - Utilization
     - 53.28%
     - 53.31%
   * - SLVT instances
     - 11.86%
     - 12.64%
   * - Setup WNS / TNS
     - -223.0 ps / -18,974.7 ps
     - -266.3 ps / -49,845.1 ps
   * - Failing endpoints
     - 959
     - 1,697
   * - Gcell edges over capacity in a trial global route
     - 1
     - 1

The memory columns stand at x = 117.99, 154.71 and 191.45 um, the memories
end at y = 89.52 um and the through-bus corridor above them is 39.54 um deep.
The 14,952 scan flops are in 20 chains: 15 on ``core_clk`` of 784 or 785
flops, one of 656 on each lane clock and one of 556 on ``ring_clk``. The
floorplan and scan check passed all 106 of its checks. The 32 inputs of the
unused second carrier slot (``s_carrier_tdata[63:32]``) drive nothing and get
no port buffer.

Failing paths
-------------

As at two carriers, every failing endpoint starts at ``core_rst_n``::

    m_dac_tdata[25] (output)              467.00  733.28 -266.28 (VIOLATED)

The same netlist placed with the reset ports untimed in a copy of the
constraints (see the first placement) meets setup everywhere:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT
   * - Functional constraints as committed
     - -266.3
     - -49,845.1
     - 1,697
     - 12.64%
   * - Reset ports untimed (copy)
     - +41.9
     - 0
     - 0
     - 8.61%

The worst paths are then in the estimator and the mixer::

    u_welch.u_window_multiplier.product_i_q[31]$_DFF_P_/D              841.90  799.97  41.93 (MET)
    g_carrier[0].u_carrier_path.u_mixer_gain.u_multiply_accumulate.
      high_low_q[16]$_DFF_P_/D                                         827.01  784.49  42.52 (MET)
    u_welch.u_fft.u_twiddle3.u_multiplier.qq_q[27]$_DFF_P_/D           834.52  787.67  46.85 (MET)

The fixed port buffer of ``core_rst_n`` makes the reset paths slower than
with a buffer that repair may size (-217.0 ps, 569 endpoints, in an earlier
pass of this run), which does not change the diagnosis. ``scan_en`` reaches
all 14,954 scan-enable pins (the flops and both clock gates) through a buffer
tree of 14 levels, none driving more than 98 pins. The layout picture in the
documents is from this run.

Not checked
-----------

Hold with a clock tree, the shift mode, routing and the sign-off checks were
not run.
