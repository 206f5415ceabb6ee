Carrier count from the first synthesis
======================================

The plan sets ``NUM_CARRIERS`` to the value of 1 to 3 whose size lies nearest
the statement of work's 50,000 placed instances. The full design was
synthesized at one and at two carriers from the same RTL (commit 15fa000,
SS corner, RVT and LVT, 904.2 ps), before any placement.

.. list-table::
   :header-rows: 1

   * - NUM_CARRIERS
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack (ps, ideal clocks)
   * - 1
     - 65,582
     - 14,964
     - 12,515
     - -152
   * - 2
     - 81,540
     - 17,609
     - 14,568
     - -91

A carrier path is about 11,300 cells, so three carriers would give about
92,900. One carrier lies nearest 50,000, so the block is built with one.

By unit at two carriers, the estimator is 34,747 cells against the plan's
estimate of 17,000. Most of the difference is the FFT's flip-flop delay lines
of stages 3 to 9 (4,064 bits, each with a hold multiplexer because the
pipeline advances only on valid samples) and its three general twiddle
multipliers. The four lane FIFOs are 2,220 cells each, since their 16 words of
34 bits are flip-flops read through a multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit (two carriers)
     - Cells
   * - ``welch`` with ``fft512``
     - 34,747
   * - ``carrier_path``, each
     - 11,000 to 11,700
   * - ``async_fifo`` of a lane, each
     - 2,220
   * - ``loop_ctrl``
     - 2,212
   * - ``regfile``
     - 2,073
   * - ``thru_pipe``
     - 1,088
   * - ``lane_rx``, each
     - 970 to 1,000
   * - ``ring_node``
     - 967
   * - ``lane_align``
     - 949
   * - ``async_fifo`` of the ring, each
     - 890
   * - ``combiner``
     - 637
   * - ``carrier_ingress``
     - 507

The placed count, with port, hold and tree buffers, is recorded with the first
placement.
