Gray pointer skew on the routed design
======================================

Each of the six crossing FIFOs sends a write pointer and a read pointer in
Gray code, so the block has twelve pointer buses. The specification limits
each bus to 200 ps of spread between the arrivals of its bits at the first
synchronizer stage, counted from the launching clock's edge so that the clock
tree to each launch flop is included, and to 900 ps of datapath delay. ``make gray-skew-report`` measures both at SS and
at FF with the method of ``make check-gray-skew`` and writes one row a bus
and corner (``checks/README.rst``).

Run
---

``make gray-skew-report`` on 3 threads in a clean checkout of commit 89f59c5,
on the routed design of ``runs/route-sized.rst`` with its extracted
parasitics and propagated clocks, 31 s in all. The head of the report::

    Commit: 89f59c5
    Input: build/pnr/final.def, sha256 7ee777551428, written 2026-12-21 11:37
    Input: build/pnr/final.spef, sha256 1ea414409c53, written 2026-12-21 11:38
    Gray pointer buses: build/pnr/final.def, parasitics from build/pnr/final.spef, clocks propagated
    Limits: spread 200 ps, datapath 900 ps

and its last lines::

    worst at ss: spread 36.0 ps (g_lane[2].u_lane_fifo write), datapath 203.2 ps (u_request_fifo read)
    worst at ff: spread 17.1 ps (g_lane[2].u_lane_fifo write), datapath 95.7 ps (u_request_fifo read)
    result: pass

Before the measurement, the target ran the bad case of the skew check (lane
0's ``write_gray_q[2]`` moved to the north-east corner of the placed core), which
failed as it must, and its report marked that bus::

    ss     g_lane[0].u_lane_fifo write         5      350.6        469.6  FAIL

Results
-------

Spread and datapath delay in ps. Lane buses have 5 bits, ring buses 3.

.. list-table::
   :header-rows: 1

   * - Bus
     - Spread, SS
     - Datapath, SS
     - Spread, FF
     - Datapath, FF
   * - ``g_lane[0].u_lane_fifo`` write
     - 6.2
     - 171.3
     - 2.7
     - 79.7
   * - ``g_lane[0].u_lane_fifo`` read
     - 17.6
     - 177.2
     - 4.1
     - 85.4
   * - ``g_lane[1].u_lane_fifo`` write
     - 35.6
     - 169.7
     - 16.9
     - 78.6
   * - ``g_lane[1].u_lane_fifo`` read
     - 2.8
     - 165.6
     - 1.6
     - 80.1
   * - ``g_lane[2].u_lane_fifo`` write
     - 36.0
     - 167.2
     - 17.1
     - 77.9
   * - ``g_lane[2].u_lane_fifo`` read
     - 13.5
     - 190.6
     - 8.3
     - 92.4
   * - ``g_lane[3].u_lane_fifo`` write
     - 30.2
     - 165.3
     - 14.2
     - 77.0
   * - ``g_lane[3].u_lane_fifo`` read
     - 21.7
     - 180.3
     - 10.0
     - 87.8
   * - ``u_request_fifo`` write
     - 34.9
     - 166.0
     - 16.7
     - 77.4
   * - ``u_request_fifo`` read
     - 7.2
     - 203.2
     - 3.9
     - 95.7
   * - ``u_reply_fifo`` write
     - 29.7
     - 196.3
     - 6.7
     - 91.5
   * - ``u_reply_fifo`` read
     - 28.6
     - 160.3
     - 13.7
     - 75.2

Every bus passes at both corners. The worst spread is 36.0 ps of the 200 ps
limit and the worst datapath delay 203.2 ps of 900 ps, both at SS. The same
figures at SS came out of ``make check-gray-skew`` on this layout in
``runs/route-sized.rst``, which recorded the SS worst only.

Not checked
-----------

The report takes the late clock arrival at each launch flop and the
maximum-delay path to its first stage, at SS and FF with extracted
parasitics. It does not time the TT corner, and it does not measure the
reset handshake flags or the FIFO words, which the functional constraints
bound with the same 900 ps maximum delay and the sign-off timing checks
against it.

Release 1.0 build
-----------------

``make own-checks`` wrote the same report on the release build (commit
83761d3, routed design with the hold delay cells, ``final.def`` sha256
b0657cf9d885, ``final.spef`` sha256 baca3d7d905d). Every bus passes at both
corners::

    ss     g_lane[0].u_lane_fifo write         5        5.9        137.0  pass
    ss     g_lane[0].u_lane_fifo read          5       24.8        202.3  pass
    ss     g_lane[1].u_lane_fifo write         5        5.2        171.6  pass
    ss     g_lane[1].u_lane_fifo read          5       25.0        194.1  pass
    ss     g_lane[2].u_lane_fifo write         5       33.8        169.2  pass
    ss     g_lane[2].u_lane_fifo read          5        6.8        172.1  pass
    ss     g_lane[3].u_lane_fifo write         5       31.2        166.3  pass
    ss     g_lane[3].u_lane_fifo read          5       15.7        179.2  pass
    ss     u_request_fifo write                3        4.4        168.7  pass
    ss     u_request_fifo read                 3       27.2        198.2  pass
    ss     u_reply_fifo write                  3       31.4        202.5  pass
    ss     u_reply_fifo read                   3       29.2        160.8  pass

    worst at ss: spread 33.8 ps (g_lane[2].u_lane_fifo write), datapath 202.5 ps (u_reply_fifo write)
    worst at ff: spread 14.6 ps (g_lane[2].u_lane_fifo write), datapath 95.0 ps (g_lane[0].u_lane_fifo read)
    result: pass
