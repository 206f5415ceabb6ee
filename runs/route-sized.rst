Route with the core sized for 54% when routed
=============================================

Cause
-----

The first route (``runs/route-first.rst``) sized the core for 54% with 4% of
growth over the synthesized cells, but the clock trees and about 4,200 hold
buffers raised the routed design to 56.17%, over the target of the statement
of work. The whole sign-off run on that layout with the feed points of the
plan (the parent's M8 straps crossing the M7 supply pins every 21.6 um) read a
static drop of 3.64% on VDD and 3.63% on VSS, over the 3% limit::

    Net              : VDD
    Worstcase IR drop: 2.29e-02 V
    Percentage drop  : 3.64 %

The standard cells saw at most 6.3 mV. The worst point was the supply pin of
``u_fft_delay2_ram`` (the 8.36 um wide register file), then the other
memories: each memory draws its 2 mW through thin M4 bars, and the core's M5
straps at 5.4 um crossed the register file only twice.

Fix
---

The floorplan now adds 9% for placement repair, clock trees and hold repair
(the growth measured from the synthesized cells to the routed design of the
first route), and the memory grid gets M5 straps of its own at a 1.08 um
pitch, joined to the M4 bars below and the M6 straps above (flow commit
b64d7d0). The placement check lets a placement sit up to five points under
the target, since the target holds after routing. Nothing else changed.

Result
------

``make gds`` on 8 threads, RTL commit ff9c0db, from synthesis to GDS in
about 14 minutes. Routed design, extracted parasitics::

    placed_instances 74966
    utilization_pct 53.70
    router_violations 0
    func_ss_setup_wns_ps 43.1
    func_ff_hold_wns_ps 9.9
    shift_ff_hold_wns_ps 8.0

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - Die
     - 210.06 x 131.49 um
     - 214.00 x 133.92 um
   * - Utilization, routed
     - 56.17%
     - 53.70%
   * - Placed instances (no fill or taps)
     - 75,104
     - 74,966
   * - Setup WNS, func SS
     - +39.0 ps
     - +43.1 ps
   * - Hold WNS, worst mode at FF
     - +10.3 ps
     - +8.0 ps (shift)
   * - ``core_clk`` insertion and skew, SS
     - 293.3 ps, 24.9 ps
     - 277.4 ps, 20.8 ps
   * - ``test_clk`` insertion and skew, SS
     - 311.5 ps, 26.7 ps
     - 299.6 ps, 22.4 ps
   * - Gray pointer spread and datapath, worst at SS
     - not run on routed wires
     - 36.0 ps, 203.2 ps
   * - Gcell edges over capacity at global route
     - 3
     - 17 (all cleared by detailed routing)
   * - Router violations
     - 0
     - 0
   * - Static IR drop, feeds at the M8 crossings
     - 3.64%
     - 1.98% (VDD), 2.15% (VSS)

The whole sign-off run on this layout, with feeds only at the M8 crossings
(``signoff/power_feeds.toml``), read::

    Net              : VDD
    Worstcase IR drop: 1.25e-02 V
    Percentage drop  : 1.98 %
    Net              : VSS
    Percentage drop  : 2.15 %

The memories' power is the 2 mW a macro that the specification takes as an
estimate, so the drop is an estimate too.

Hold repair added 3,042 buffers after the clock trees and 902 at global
route, most of them on scan paths in shift mode and on the through-bus
inputs. The 17 congested gcell edges lie at the east end of the corridor,
where ``thru_out`` leaves the block, and the detailed router cleared them.
The ECO stage was not needed and was not run on this layout.
