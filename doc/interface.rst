Batis-DUC interface guide
=========================

This guide gives what you see at the ports and registers of ``batis_duc``. The
function behind them, with its arithmetic, is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1105.92 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``thru_in``
     - in
     - 272
     - core
     - west
     - through bus from the fronthaul block
   * - ``thru_out``
     - out
     - 272
     - core
     - east
     - through bus, ``thru_in`` two cycles later
   * - ``s_carrier_tdata``
     - in
     - 64
     - core
     - west
     - two carrier slots a beat
   * - ``s_carrier_tvalid``, ``s_carrier_tlast``
     - in
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``s_carrier_tready``
     - out
     - 1
     - core
     - west
     - AXI4-Stream
   * - ``m_dac_tdata``
     - out
     - 32
     - core
     - south
     - composite sample, Q in 31:16, I in 15:0
   * - ``m_dac_tvalid``
     - out
     - 1
     - core
     - south
     - AXI4-Stream
   * - ``m_dac_tready``
     - in
     - 1
     - core
     - south
     - AXI4-Stream
   * - ``sysref``
     - in
     - 1
     - core
     - south
     - one-cycle pulse that sets the LMFC
   * - ``laneK_clk`` (K = 0 to 3)
     - in
     - 1
     -
     - south
     - recovered lane clock, 122.88 MHz
   * - ``laneK_rst_n``
     - in
     - 1
     - async
     - south
     - lane reset, active low
   * - ``laneK_data``
     - in
     - 40
     - lane K
     - south
     - four 8b/10b symbols, symbol 0 in 9:0
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring
     - north
     - slot from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring
     - north
     - slot to the next node
   * - ``ring_node_id``
     - in
     - 3
     - static
     - north
     - this node's number
   * - ``test_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - selects ``test_clk`` into every domain and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - test
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - test
     - north
     - 20 scan chains: 15 core, one for each lane, one ring

In the RTL the scan outputs are tied low. Scan flops and chains are inserted
by the flow.

Streams
-------

The carrier and DAC streams follow AXI4-Stream. A transfer happens in a cycle
with ``tvalid`` and ``tready`` both high. The carrier slot layout and the
outcome of a starved input or a stalled DAC sink are in the specification,
sections Carrier input and Combiner and DAC stream. ``m_dac_tvalid`` stays
high, and ``m_dac_tdata`` stable, until the word is taken.

Ring
----

The configuration ring is a daisy chain of nodes clocked by ``ring_clk``. Each
cycle a node receives one slot and sends one slot, a cycle later. A ring word
has four fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 47:46
     - kind
     - 0 write request, 1 read request, 2 reply, 3 error reply
   * - 45:43
     - node
     - the addressed node in a request, the answering node in a reply
   * - 42:32
     - address
     - word address (below)
   * - 31:0
     - data
     - write data, read data or error code

A slot with ``ring_in_valid`` low is empty. The node passes every other node's
words on unchanged, and every reply (kind 2 or 3) as well, whatever its node
field, so a reply that carries this node's number and arrives on ``ring_in``
leaves unchanged in the next slot. When a request addressed to it arrives, the
node takes it and sends its oldest waiting reply in that slot, or an empty
slot. A waiting reply also goes into the first empty slot that reaches the
node. Replies leave in the order in which their requests were taken. A reply carries the request's
address, and its data is the read data, or for a write the whole data word of
the request. A request that the node takes while the core is in reset gets its
error reply in a later empty slot, never in its own.

The node keeps a list of up to four requests taken and not yet answered. The
ring master must keep at most four requests unanswered for each node. A
request that finds the list full is answered at once, in its own slot, with an
error reply (code 1), which can overtake earlier replies.

Error codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - the node's request list is full
   * - 2
     - the core is in reset, or was reset after the request was taken
       (sections Where requests meet and Reset of one domain)
   * - 3
     - the address is not mapped, or the register is read-only
   * - 4
     - the access is refused while the loop or the estimator is enabled

Registers
---------

Registers are 32 bits at word addresses. Unused bits read as 0 and are ignored
on writes. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x42445543
     -
   * - 0x001
     - PARAMS
     - RO
     - NUM_CARRIERS
     - 1:0 carriers built
   * - 0x002
     - CONTROL
     - RW
     - 0
     - 0 estimator enable, 1 loop enable, 2 hold, 3 lane resync (while set,
       every lane stays in code-group hunt), 6:4 carrier enable (bit 4 + c
       for carrier c). The bits of carriers at or above NUM_CARRIERS read as
       0, and a write to them is accepted and changes nothing.
   * - 0x003
     - STATUS
     - RO
     - 0
     - 0 released, 4:1 lane in data state, 8 active bank, 9 settling
   * - 0x004
     - FLAGS
     - RW1C
     - 0
     - 0 carrier_underrun, 1 carrier_framing, 2 dac_overflow, 3
       release_break, 4 sysref_phase, 11:8 lane code error, 15:12
       lane_align_error, 19:16 lane sync lost (only four consecutive code
       errors after code-group sync set it, not lane resync or an alignment
       error), 23:20 lane word dropped while released (STATUS bit 0)
   * - 0x005
     - AVG_COUNT
     - RO
     - 0
     - 15:0 bank swaps since reset
   * - 0x006
     - AVG_SEGMENTS
     - RW
     - 4
     - 8:0 segments per average, 1 to 256
   * - 0x007
     - SETTLE_CYCLES
     - RW
     - 1024
     - 15:0 core cycles
   * - 0x008
     - RELEASE_DELAY
     - RW
     - 32
     - 8:0 LMFC count of the release, 0 to 287
   * - 0x009
     - ACLR_LIMIT
     - RW
     - 530
     - 15:0 ratio in units of 2**-24 (530 is -45 dBc)
   * - 0x00A
     - LOOP_LATENCY
     - RO
     - 0
     - 15:0 core cycles, last step
   * - 0x00B
     - LOOP_STATUS
     - RO
     - 0
     - 2:0 last result for each carrier (1 failed), 15:8 averages judged
   * - 0x00C
     - GAIN_STEP
     - RW
     - 1024
     - 15:0
   * - 0x00D
     - GAIN_MIN
     - RW
     - 8192
     - 15:0
   * - 0x00E
     - GAIN_MAX
     - RW
     - 32768
     - 15:0
   * - 0x00F
     - RELEASE_TIME
     - RO
     - 0
     - 31:0 ``R + 1 + 288m`` for the last release start at LMFC count
       ``R``, ``m`` multiframes after SYSREF set the LMFC, saturating
       (specification, section Release into the core)
   * - 0x100
     - RELEASE_SAMPLE
     - RO
     - 0
     - 31:0 the first sample of lane 0 at the last release start
   * - 0x010 + 16c
     - FILTER c
     - RW
     - 0
     - 1:0 coefficient set, refused while the loop is enabled
   * - 0x011 + 16c
     - GAIN c
     - RW
     - 32768
     - 15:0 Q1.15, refused while the loop is enabled
   * - 0x012 + 16c
     - FREQ c
     - RW
     - 0
     - 31:0 NCO phase increment
   * - 0x013 + 16c
     - CHAN_BAND c
     - RW
     - 0x00000001
     - 8:0 lo, 24:16 hi (reset is an empty band)
   * - 0x014 + 16c
     - LOWER_BAND c
     - RW
     - 0x00000001
     - as CHAN_BAND
   * - 0x015 + 16c
     - UPPER_BAND c
     - RW
     - 0x00000001
     - as CHAN_BAND
   * - 0x016 + 16c
     - CHAN_SUM c
     - RO
     - 0
     - 31:0 of the 41-bit sum
   * - 0x017 + 16c
     - CHAN_SUM_HIGH c
     - RO
     - 0
     - 8:0 bits 40:32 of the sum
   * - 0x018 to 0x01B + 16c
     - LOWER_SUM, LOWER_SUM_HIGH, UPPER_SUM, UPPER_SUM_HIGH c
     - RO
     - 0
     - as CHAN_SUM
   * - 0x200 to 0x2FF
     - WINDOW
     - RW
     - kept
     - word w: 15:0 coefficient 2w, 31:16 coefficient 2w+1
   * - 0x400 to 0x5FF
     - SPECTRUM
     - RO
     - kept
     - address 0x400 + k reads bin k of the idle bank

Carrier registers stand at 0x010 + 16c for carrier c. A carrier ``c``
at or above NUM_CARRIERS has no registers. AVG_SEGMENTS
written with 0 or more than 256 in bits 8:0 is refused with code 3.
RELEASE_DELAY written above 287 in bits 8:0 is refused with code 3. Other
bits of these writes are ignored. ``carrier_underrun`` is set only while at
least one carrier is enabled. The window and bank contents are kept through
a core reset and are undefined after power-up.

Flag timing
~~~~~~~~~~~

A lane event reaches FLAGS through the lane's event toggle, a two-stage
synchronizer in the core clock and the sticky flag register. For a word that
a full lane buffer refuses, the timing is as follows, with the lane clock edge
that refuses the word as edge 0 and core edges counted from the first one
after it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - lane edge 0
     - the word is refused and the lane's drop toggle flips
   * - core edge 1
     - the first synchronizer stage takes the toggle
   * - core edge 2
     - the second stage presents it to the register file as an event
   * - core edge 3
     - the lane's bit of FLAGS 23:20 is set if STATUS bit 0 (``released``)
       is 1 in the cycle between core edges 2 and 3
   * - core edge 3 and later
     - a FLAGS read in the cycle that starts here, or later, returns the bit

The bit is therefore set 2 to 3 core cycles (1.81 to 2.71 ns) after the lane
edge. The first stage can resolve late and take the toggle at core edge 2,
which adds one cycle, so allow 2 to 4 core cycles. The register file reads
FLAGS in the cycle after it takes a request from the ring crossing, and a
read in a cycle that starts at core edge 3 or later returns the bit.

The register file samples ``released`` at the same edge as the event, and an
event in a cycle with ``released`` at 0 is discarded, not held. ``released``
rises at the edge that ends the cycle of the first take of a release, and
falls at the edge that ends the cycle in which the core decides a break. The
``release_break`` flag is set one edge later. For an event presented in
the cycle between core edges 2 and 3 of the table, the outcome is:

.. list-table::
   :header-rows: 1

   * - Cycle of the event
     - Bit of FLAGS 23:20
   * - the cycle in which the core starts a release with its first take, or
       earlier
     - not set
   * - the first cycle of a release, and every later one up to the cycle of
       the break decision
     - set
   * - the cycle after the break decision, and later
     - not set
   * - a cycle in which a RW1C write to FLAGS clears the bit, with
       ``released`` at 1
     - set, the event wins (section Where requests meet)
   * - a cycle in which a RW1C write to FLAGS clears the bit, with
       ``released`` at 0
     - cleared, and the event is discarded

The specification, section Lane words dropped, gives the outcome of each
release break cause, of lane and core resets and of a SYSREF re-phase.

At the ring, the register file reads a request 3 to 4 core cycles after the
ring edge that follows the one at which the node takes it, one more when a
synchronizer resolves late, and later when other requests are ahead of it. A
FLAGS read that the node takes at or after the lane edge 0 of a word refused
during a release therefore always returns the bit. One that the node takes
12.7 ns (a ring cycle and three core cycles) or more before it, with no
request ahead of it, never does. Between these points either outcome is
correct.

Where requests meet
-------------------

Ring requests to the core are executed one at a time in the order taken. The
outcomes where a request meets other activity are fixed as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write to FILTER or GAIN while CONTROL bit 1 (loop) is set
     - refused with code 4, setting unchanged. The loop writes a step only
       while the bit is set in the cycle it writes.
   * - ring access to WINDOW while CONTROL bit 0 (estimator) is set
     - refused with code 4, reads included, because the estimator reads the
       window every sample
   * - ring read of SPECTRUM when the banks swap
     - the read returns the bank that is idle in the cycle the core executes
       it. A readback of many bins that spans a swap mixes two averages
       unless HOLD is set, and AVG_COUNT shows that a swap came between.
   * - a request that finds the node's list full
     - error reply code 1 in its own slot
   * - RELEASE_DELAY write while a release runs
     - a new value breaks the release at the first LMFC count equal to it,
       because no multiframe start is taken there. The core then aligns
       again, and the release starts at the new count once every lane's
       multiframe start lies in the release window there (specification,
       section Release into the core). A write of the current value changes
       nothing.
   * - SYSREF again at the current LMFC phase
     - no effect
   * - SYSREF at another phase
     - LMFC re-phased, ``sysref_phase`` set, release break
   * - ``m_dac_tready`` low
     - up to four composite samples wait in the FIFO. Later ones are
       dropped and ``dac_overflow`` is set.
   * - no carrier sample at a sample instant
     - every enabled path takes zero and ``carrier_underrun`` is set
   * - CONTROL write that clears the estimator enable while a segment is in
       the FFT
     - the average is abandoned. The idle bank is kept.
   * - a core reset with requests taken and not answered
     - each that the node has not answered when it sees the reset is
       answered with error code 2 in order, and so is every new request
       until the crossings run again (section Reset of one domain). The node
       sees the reset at the second ring edge after the core's first edge in
       reset, so a reply that is already in the reply crossing can still leave as a
       plain reply up to the third ring edge after ``core_rst_n`` falls (the
       fourth when the first stage of the node's synchronizer resolves
       late). A request answered with code 2 may have been executed before
       the reset, if its reply had not left the node. A core reset keeps the
       window, so write again every WINDOW word whose write got code 2.
   * - RW1C write to FLAGS in the cycle in which a new event of a bit it
       clears arrives
     - the event wins and the bit stays set. The write clears every other
       bit that it names, and a later event sets its bit again. A lane word
       dropped event counts only while ``released`` is 1 (section Flag
       timing).

Reset of one domain
-------------------

The outcome of each domain's reset is in the specification, section Resets. A
port never accepts a transfer while the logic behind it is in reset. An access
in the first cycle after a reset ends is handled as follows: the first carrier
beat is accepted once ``s_carrier_tready`` rises, the first ring request after
``ring_rst_n`` rises is taken by the node and answered, and a ring request
just after ``core_rst_n`` rises gets code 2 while the crossings' reset
handshake runs.

The node answers with code 2 until it sees, through its own synchronizers,
that the core side of both ring crossings has dropped its reset flag. The core
side drops it at the third core edge after ``core_rst_n`` rises (the fourth
when the core's reset synchronizer resolves late), or once it has seen the
node acknowledge the reset if that comes later. Counting the first ring
edge after a change of ``core_rst_n`` as edge 1, a request that the node takes
on ring edge 1 or 2 after the rise always gets code 2, and one taken on edge 3
gets either reply, depending on the phases of the clocks. After a short reset
the acknowledge can come after the rise, and code 2 can then go on up to
ring edge 6 after ``core_rst_n`` fell. Each first stage of the node's
synchronizers that resolves late adds one edge, so code 2 is possible up to
edge 4 after the rise or edge 8 after the fall, whichever is later. Every
request that the node takes after both is handled normally.
