First placement of the full design
==================================

The RTL at commit 15fa000 was synthesized at ``NUM_CARRIERS`` 2 by the
project's synthesis script into the layout build folder, then taken through
floorplan, power grid, scan swap, global placement, scan stitch, detailed
placement and setup repair (``make place``). Timing is at SS with the
functional constraints as committed at f80ab75, ideal clocks and placement
parasitics. Run time from the floorplan to the placed reports was 1 min 31 s
on 4 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Synthesized cells
     - about 53,800
     - 80,945 (17,518 registers)
   * - Placed instances (cells and macros, no taps)
     - about 55,500
     - 85,664 (85,658 cells, 6 macros)
   * - Standard-cell area after repair
     - about 9,700 um2
     - 13,324 um2
   * - Die
     - about 192 x 120 um
     - 225.666 x 141.210 um
   * - Core
     -
     - 221.346 x 136.890 um
   * - Utilization (cells, taps and macros over the core)
     - 54%
     - 53.28%
   * - SLVT instances
     - at most 28%
     - 11.86%
   * - Setup WNS / TNS
     - -45 ps at worst
     - -223.0 ps / -18,974.7 ps
   * - Gcell edges over capacity in a trial global route
     -
     - 1

The floorplan and scan check passed all 106 of its checks. The 17,506 scan
flops are in 20 chains: 15 on ``core_clk`` of 961 or 962 flops, one of 656 on
each lane clock and one of 465 on ``ring_clk``.

Failing paths
-------------

All 959 failing endpoints start at ``core_rst_n``. The worst ends at an output
port::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: m_dac_tdata[21] (output port clocked by core_clk)
    m_dac_tdata[21] (output)              467.00  690.05 -223.05 (VIOLATED)

The path runs from the port through the test-mode bypass of the core reset
synchronizer, which synthesis merged into the surrounding gates, to the reset
gating of the DAC stream and of ``s_carrier_tready``, and to the synchronous
resets of the carrier filters, the combiner, the register file and the
estimator. With ``test_mode`` at 0 the bypass never passes the port, but the
merged gates do not block the path under case analysis. The port has a
452.1 ps input delay and the outputs a 410 ps or 360 ps output delay, so no
placement can meet it.

Diagnosis and fix
-----------------

The miss is in the constraints and the RTL, not the layout. To measure what
the layout reaches without it, the same netlist was placed again with one line
added to a copy of the functional constraints in the build folder,
``set_false_path -from [get_ports {core_rst_n lane*_rst_n ring_rst_n}]``, the
exception that the synthesis script already applies. That copy is not a
project file and the line is not proposed as it stands, because a full false
path also removes the bound that the asynchronous reset ports must keep.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT
   * - Functional constraints as committed
     - -223.0
     - -18,974.7
     - 959
     - 11.86%
   * - Reset ports untimed (copy)
     - +36.8
     - 0
     - 0
     - 7.74%

With the reset ports untimed, the worst path is inside the FFT's third twiddle
multiplier::

    u_welch.u_fft.u_twiddle3.u_multiplier.qq_q[29]$_DFF_P_/D  833.43  796.61  36.82 (MET)

The fix belongs to the constraints and the reset synchronizer, either a
bypass kept as its own cell so that case analysis blocks it, or an exception
on the bypass that keeps a bound on the port.

An earlier pass of the same run (before ``set_opt_config -keep_port_buffers``)
left 11 ports without a buffer of their own, since setup repair removed the
buffer of ``core_rst_n`` and replaced four ``scan_in`` buffers by inverters.
The report now fails on such a port, and this run has none.

Not checked
-----------

Hold (the 7.6 ps miss is with ideal clocks), the shift mode, the clock tree,
routing and every sign-off check were not run here. The congestion figure
comes from a trial global route in the report step, which the routing stage
does not reuse.
