Batis-DUC specification
=======================

Batis-DUC up-converts ``NUM_CARRIERS`` carriers (1 to 3, built with 1, section
Size) into one composite I/Q stream for the DAC link layer, and measures the
adjacent-channel leakage of the transmitted signal through an observation
receiver. A loop controller steps each carrier's channel filter and gain once
per averaged spectrum. Three flat ASAP7 blocks carry this function:
``batis_duc`` with one carrier and ``batis_duc_2c`` with two (release 1.8),
and ``batis_duc_3c`` with three (release 1.7). Each derivative holds
``batis_duc`` as ``u_duc`` and passes every port through. All
are clocked at 1105.92 MHz (904.2 ps). Ports, registers and the ring protocol are
in the interface guide. This document gives the function, the numbers and the
behaviour that a testbench needs.

Every sample rate is an integer division of the core clock, so rate changes use
clock enables and the block has no divided clock.

Cadences
--------

.. list-table::
   :header-rows: 1

   * - Stream
     - Rate
     - Core cycles
   * - carrier input, one sample per carrier
     - 61.44 MS/s
     - 18
   * - DAC output, composite I/Q
     - 184.32 MS/s
     - 6
   * - one lane word (four octets, one I/Q sample)
     - 122.88 MHz
     - 9
   * - observation samples released into the core
     - 491.52 MS/s
     - 4 every 9
   * - Welch hop of 256 samples
     -
     - 576
   * - multiframe (32 lane words on each lane)
     -
     - 288

A free-running core counter, the sample phase (0 to 17), is cleared by the core
reset. A sample instant is a cycle at phase 0. DAC samples are produced at
phases 0, 6 and 12. A free-running local multiframe counter (LMFC, 0 to 287) is
set by SYSREF.

Sample formats
--------------

Every I/Q sample is two's complement, 16 bits each for I and Q. Where a sample
is packed into 32 bits, I is in bits 15:0 and Q in bits 31:16. This holds for
the carrier slots, the DAC word and the observation samples.

Rounding and saturation are written below as ``round15(x) = (x + 2**14) >> 15``
with an arithmetic shift (floor), and ``sat16`` clips to -32768 and 32767.

Carrier input
-------------

A carrier beat on ``s_carrier_tdata`` holds two carrier slots of 32 bits. Beat
``b`` of a sample instant holds carrier ``2b`` in bits 31:0 and carrier ``2b+1``
in bits 63:32. A sample instant takes ``ceil(NUM_CARRIERS/2)`` beats, and
``s_carrier_tlast`` is asserted on the last of them. An unused slot is ignored.

The ingress holds up to two sample instants. ``s_carrier_tready`` is asserted
while there is room for a whole instant and the core is out of reset. At each
sample instant the oldest held instant is taken, whether or not any path is
enabled, and every enabled carrier path uses it. If no
complete instant is held, each path takes a zero sample and the sticky
``carrier_underrun`` flag is set. A beat with ``tlast`` where it is not
expected, or without it where it is, sets ``carrier_framing`` and the ingress
drops the partial instant and starts again with the next beat as beat 0.

At three carriers beat 0 holds carriers 0 and 1, and beat 1 holds carrier 2 in
bits 31:0, with bits 63:32 ignored and ``tlast`` asserted. A core reset can
fall between the two beats while the source holds beat 1 valid, because
``s_carrier_tready`` is low during the reset. After the reset that beat
arrives with ``tlast`` where beat 0 is expected. Until the first complete
instant after a core reset, such a beat is accepted and dropped without
setting ``carrier_framing``. At one and two carriers every beat carries
``tlast``, so this rule changes nothing there.

Carrier path
------------

Each carrier path contains a channel filter, a 3x interpolator, an NCO mixer
and a gain, in that order. The filter choice, gain and NCO frequency of a path,
and its enable bit in CONTROL (bits 6:4), are taken into the path at a sample
instant, so a change never splits a sample. Settings taken at the instant of
input ``x[n]`` apply to that sample all the way down the pipeline: the enable
decides whether the path takes ``x[n]`` and adds outputs ``3n`` to ``3n+2`` to
the composite, the filter set forms ``y[n]``, and the gain and frequency serve
those outputs. A disabled path holds its delay lines and NCO phase, adds zero
to the composite samples of that time and resumes from its state when enabled
again. Its clock is gated while disabled.
A starved instant gives every enabled path a zero input, and its delay lines
and NCO advance as usual.

Channel filter
~~~~~~~~~~~~~~

The filter is a 31-tap symmetric FIR at 61.44 MS/s with one of four fixed
coefficient sets (0 the widest, 3 the sharpest). Coefficients are 16-bit Q1.15
with a DC gain of exactly 32768, and only the 16 unique taps ``h[0..15]`` are
stored (``h[30-k] = h[k]``). For input ``x[n]`` (zero before the first sample),
each of I and Q is::

    y[n] = sat16(round15(sum(h[k] * x[n-k] for k in 0..30)))

The table gives the unique taps of each set.

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``h[k]``, set 0
     - ``h[k]``, set 1
     - ``h[k]``, set 2
     - ``h[k]``, set 3
   * - 0
     - 115
     - -21
     - -3
     - 1
   * - 1
     - -74
     - -46
     - 10
     - 7
   * - 2
     - -268
     - 18
     - 45
     - 2
   * - 3
     - -44
     - 153
     - 36
     - -36
   * - 4
     - 424
     - 127
     - -87
     - -86
   * - 5
     - 340
     - -201
     - -230
     - -49
   * - 6
     - -462
     - -466
     - -115
     - 161
   * - 7
     - -820
     - -83
     - 358
     - 414
   * - 8
     - 212
     - 783
     - 723
     - 321
   * - 9
     - 1422
     - 925
     - 231
     - -397
   * - 10
     - 562
     - -500
     - -1128
     - -1344
   * - 11
     - -2020
     - -2215
     - -1953
     - -1362
   * - 12
     - -2417
     - -1353
     - -338
     - 652
   * - 13
     - 2462
     - 3431
     - 4089
     - 4536
   * - 14
     - 10061
     - 9605
     - 9095
     - 8485
   * - 15
     - 13782
     - 12454
     - 11302
     - 10158

Interpolator
~~~~~~~~~~~~

The interpolator raises the rate by 3 with an 18-tap polyphase prototype
``g[0..17]``. The prototype is symmetric (``g[17-k] = g[k]``), and each of
its three phases (the columns below) sums to 32768::

    z[3n+p] = sat16(round15(sum(g[3j+p] * y[n-j] for j in 0..5)))   p = 0, 1, 2

.. list-table::
   :header-rows: 1

   * - ``j``
     - ``g[3j]``
     - ``g[3j+1]``
     - ``g[3j+2]``
   * - 0
     - 163
     - 776
     - 743
   * - 1
     - -1278
     - -4151
     - -3295
   * - 2
     - 5368
     - 19759
     - 31067
   * - 3
     - 31067
     - 19759
     - 5368
   * - 4
     - -3295
     - -4151
     - -1278
   * - 5
     - 743
     - 776
     - 163

NCO and mixer
~~~~~~~~~~~~~

The NCO has a 32-bit phase accumulator. Output sample ``m`` of the path uses
phase ``p[m]``, and ``p[m+1] = p[m] + freq`` modulo 2**32, with ``p = 0`` after
the core reset. The ``freq`` of that step is the one taken with the input of
output ``m``, so after a change at instant ``n`` the output ``3n`` still has a
phase advanced by the old value and ``p[3n+1]`` is the first to move by the new
one. The top 10 bits give the quadrant ``q = p[31:30]`` and index
``i = p[29:22]`` into a 256-entry quarter-wave table
``S[i] = round(32767 * sin(2*pi*(i + 0.5)/1024))``::

    sin: q=0 S[i], q=1 S[255-i], q=2 -S[i], q=3 -S[255-i]
    cos: the sine of quadrant q+1 (modulo 4) at the same i

The mixer rotates the interpolated sample::

    u_i = sat16(round15(z_i * cos - z_q * sin))
    u_q = sat16(round15(z_i * sin + z_q * cos))

Gain
~~~~

The gain is unsigned Q1.15 (0 to 65535, 32768 is unity)::

    v = sat16(round15(u * gain))

Combiner and DAC stream
-----------------------

The combiner adds the outputs of all carrier paths for each DAC sample and
saturates the sum to 16 bits, with no scaling. Composite sample ``m`` of the
DAC stream is the sum of output sample ``m`` of each path. Each composite sample
enters a four-word FIFO that drives ``m_dac_*``. If the FIFO is full when a
sample arrives, that sample is dropped and the sticky ``dac_overflow`` flag is
set, even if the head word leaves in the same cycle. The DAC stream is
therefore exact and in order until the sink holds ``m_dac_tready`` low for
more than three sample periods. While the core is in reset ``m_dac_tvalid``
is low, and ``m_dac_tdata`` is zero whenever ``m_dac_tvalid`` is low.

After a core reset all delay lines are zero, so every composite sample is zero
until the first held carrier sample has been taken.

Observation lanes
-----------------

Each lane delivers 40 bits per lane clock, four 8b/10b symbols with symbol 0 in
bits 9:0 (the earliest). The symbols are already aligned to the 10-bit
boundaries. Within a symbol, code bit ``a`` (the first on the line) is bit 0
and bit ``j`` is bit 9, and octet bits A to H are bits 0 to 7. Lane ``k`` carries observation samples ``4n+k``. Octets 0 to 3 of a
lane word are I[7:0], I[15:8], Q[7:0] and Q[15:8].

Link start
~~~~~~~~~~

A lane decodes every symbol with its running disparity. A symbol that is not a
valid code, or that has the wrong disparity, counts as a code error and sets the
lane's sticky error flag. The link starts in three steps:

1. Code-group sync. The lane hunts for K28.5. Four consecutive K28.5 symbols
   give code-group sync. Four consecutive code errors lose it, and the lane
   hunts again. Code errors are counted only while the lane has code-group
   sync. While the lane hunts, a K28.5 of the wrong running disparity is taken
   as a K28.5 and counts toward the four, and any other symbol starts the
   count again.
2. Initial alignment. After sync, the first symbol that is not K28.5 must be
   K28.0 at symbol 0 of a word. Any other symbol there, K28.0 at symbol 1 to 3
   included, sets the sticky ``lane_align_error`` flag and the lane hunts
   again. The K28.0 starts the first of four alignment multiframes, each of 32
   words with K28.0 as its first octet and K28.3 as its last. The lane sets its
   multiframe word counter (0 to 31) at that K28.0. A K28.0 or K28.3 that is
   missing from its place, or that stands in another position, sets the sticky
   ``lane_align_error`` flag and the lane hunts again. Other octets of the
   alignment multiframes carry no meaning and are not checked.
3. Data. Words after the fourth alignment multiframe carry samples. The lane
   writes every data word into its elastic buffer with a flag that marks word 0
   of each multiframe (the multiframe start) and a flag for a code error in the
   word.

In data, the transmitter sends the last octet of a multiframe (Q[15:8] of word
31) as K28.3 when its value is 0x7C, and as a data symbol otherwise. The
receiver decodes K28.3 at that position as 0x7C, so no sample is damaged by the
marker. Alignment is kept by counting words. A K28.3 in any other data
position, or any other control symbol in data, is a code error and decodes to
its octet value. The octet of an invalid code is undefined, and the word
carries its code-error flag. The running disparity after any received code is
the one that its sub-blocks give.

Release into the core
~~~~~~~~~~~~~~~~~~~~~

Each lane's elastic buffer is a 16-entry asynchronous FIFO. Before release, the
core drops words from the head of each buffer until the head is a multiframe
start, and keeps it there. If a buffer holds 15 words with a start at its head,
that start is dropped too, so that the head moves to the next multiframe. The
buffer of a lane that is out of data state (sync lost, lane resync set, an
alignment error) is emptied, as a lane reset empties it (section Resets), so a
link that starts again without a reset never releases a word written before it
went down.

Release starts at the first LMFC count equal to ``release_delay`` (register
RELEASE_DELAY, 0 to 287) at which every lane's buffer has a multiframe start at
its head. From then on, one word is taken from each lane at every ninth cycle
from that count, and the four samples of a slot (lanes 0 to 3) enter the core
on four consecutive cycles. Because the release point is fixed to the LMFC and
the transmitter is aligned to the same SYSREF, the latency from the
transmitter's send time to the release is identical after every reset, for any
lane phases and for lane skew inside the release window below.

The window follows from the delays of the lane and of the buffer. For one
lane, let ``D`` be the number of core cycles from the start of the LMFC count
at which the transmitter sends a multiframe start to the start of LMFC count
``release_delay``, and let the lane clock edge that drives the start onto
``laneK_data`` come ``f`` cycles after the start of the send count
(``0 <= f < 9``). The lane writes the start into its buffer three lane cycles
after that edge, and the core sees it at the buffer head through the
three-stage pointer synchronizer and its head register, so the start can be
released at a count with ``D`` of at least ``30 + floor(f)``. The later words
of the multiframe follow every 9 cycles, so at the count the start lies
``1 + floor((D - 30 - floor(f)) / 9)`` words deep. The lane side sees the
takes through its own three-stage synchronizer, three to four lane cycles
late, so from ``D = 143 + floor(f)`` it finds the buffer full at a write
during the release and refuses the word.

Each pointer synchronizer can also resolve late and take the pointer one edge
of its own clock later. When the core side's write pointer synchronizer
resolves late, the core sees the start and every later word one core cycle
later. The lowest ``D`` then becomes ``31 + floor(f)``, and the start is
dropped from a full buffer only from ``157 + floor(f)``. When the lane side's
read pointer synchronizer resolves late, the lane sees the takes one lane
cycle (9 core cycles) later, so it refuses words from ``D = 134 + floor(f)``.
The other synchronizers of the lane and of its buffer move none of these
bounds. Because the latency must be identical after every reset, the window
must hold for either resolution, and the table gives both outcomes where they
differ. The outcome at the count for each lane is:

.. list-table::
   :header-rows: 1

   * - ``D`` (core cycles)
     - Outcome
   * - below ``30 + floor(f)``
     - The start has not reached the buffer head, and no release starts at
       this count.
   * - ``30 + floor(f)``
     - Either outcome can occur. The release starts with the buffer 1 word
       deep and the lane refuses no word, or, when the write pointer
       synchronizer resolves late, no release starts at this count.
   * - ``31 + floor(f)`` to ``133 + floor(f)``
     - The release starts with the buffer 1 to 12 words deep, and the lane
       refuses no word.
   * - ``134 + floor(f)`` to ``142 + floor(f)``
     - The release starts with the buffer 12 or 13 words deep. Either outcome
       can occur. The lane refuses no word, or, when the read pointer
       synchronizer resolves late, it refuses words as in the next row.
   * - ``143 + floor(f)`` to ``155 + floor(f)``
     - The release starts with the buffer 13 or 14 words deep, and the lane
       refuses words during it. That sets the lane's bit of FLAGS 23:20 and
       breaks the release at a later count (section Lane words dropped).
   * - ``156 + floor(f)``
     - Either outcome can occur. The buffer has reached 15 words before the
       count and dropped the start, and no release starts, or, when the
       write pointer synchronizer resolves late, the release starts and the
       lane refuses words as in the row above.
   * - ``157 + floor(f)`` and more
     - The buffer has reached 15 words before the count and dropped the
       start, and no release starts.

For any lane phase and either resolution, a release therefore starts and
runs without loss when ``release_delay`` lies 39 to 133 cycles after the send
count of every lane's multiframe start. This window is 94 cycles wide, so the
lanes tolerate up to 10 lane cycles of skew, against the 3 that the statement
of work asks for.

After a core reset no release starts before the first SYSREF pulse has set
the LMFC. To make the latency observable, the core captures a cycle count
(RELEASE_TIME) and the first released sample of lane 0 (RELEASE_SAMPLE) at
every release start. RELEASE_TIME counts core cycles from the cycle in which
``sysref`` is high, for the pulse that last set or re-phased the LMFC, to the
cycle of the LMFC count ``release_delay`` at which the release starts. A
release at LMFC count ``R``, ``m`` multiframes after that pulse set the LMFC,
therefore reads ``R + 1 + 288m``. A pulse at the current phase does not restart
the count, and the count saturates at 2**32 - 1. A transmitter that marks each
multiframe in its first sample can then compute the latency of every
alignment.

The release stops (a release break) when a lane buffer is empty at a take, when
the word taken at LMFC count ``release_delay`` is not a multiframe start on
every lane, when that count comes between two takes (after RELEASE_DELAY has
changed), when a lane leaves data state, when a lane or the core side of a
buffer is in reset, or when SYSREF re-phases the LMFC. A break sets the sticky
``release_break`` flag, clears the released status, and the core aligns again
as above.

Lane words dropped
~~~~~~~~~~~~~~~~~~

A data word that a lane cannot write into its buffer is lost. The lane side
refuses a word in two cases:

* its side of the buffer is idle, as it is after a reset of the lane or the
  core until the buffer's reset handshake has finished (section Resets);
* the buffer is full as the lane side sees it. The core's reads reach the lane
  side through a three-stage pointer synchronizer, so a word can be refused
  while the core has already taken one.

Each refused word flips the lane's drop toggle, which crosses into the core as
an event. The event sets the lane's bit of FLAGS 23:20 (lane word dropped) only
if it reaches the register file while STATUS bit 0 (``released``) is 1, so the
flag reports words lost from a running release. An event that arrives while no
release runs is discarded and is not held for a later release. While a buffer
stays full during a release, every further refused word sets the flag again,
also after a clear. The interface guide, sections Flag timing and Where
requests meet, gives the cycle in which ``released`` is sampled, the first
cycle at which a ring read sees the flag and the outcome of a clear in the
cycle of a new drop.

Words refused while no release runs set no flag. A lane refuses them while its
buffer side is idle after a reset, and the lanes that keep running refuse them
once their buffers fill while the core realigns after a release break. The
``release_break`` flag and the lane status bits (STATUS 4:1) report those
periods. Words that the core discards from a buffer head while it aligns
(section Release into the core) have been written and set no flag either.

.. list-table::
   :header-rows: 1

   * - Case
     - Bits of FLAGS 23:20 that are set
   * - A lane's buffer is full during a release, for example because the lane
       runs faster than the takes, or because its ``D`` lies
       ``143 + floor(f)`` to ``155 + floor(f)`` cycles, or ``134 + floor(f)``
       to ``156 + floor(f)`` when a pointer synchronizer resolves late
       (section Release into the core)
     - That lane's bit. The lost word shifts the lane's later words by one
       place, so the release breaks at the first take at LMFC count
       ``release_delay`` after the lost word's place has reached the buffer
       head. That place is 12 to 16 words deep when the word is refused, so
       the break comes at least 12 takes (108 cycles) after the event, which
       reaches the register file within 4 cycles. The other lanes' words
       refused during the realignment set no flag.
   * - A buffer is empty at a take (a lane clock stopped or slow)
     - None
   * - The word taken at LMFC count ``release_delay`` is not a multiframe
       start on every lane, and no lane lost a word during the release
     - None
   * - A lane leaves data state (sync lost, lane resync set)
     - None
   * - Reset of lane K
     - None, neither for lane K's words while its buffer side is idle nor for
       the other lanes' words during the realignment
   * - Core reset
     - None. FLAGS are held at 0 through the reset, and ``released`` stays 0
       until the release starts again, so no word refused around the reset
       sets a flag.
   * - SYSREF re-phase with every lane's ``D`` at the new count
       ``31 + floor(f)`` to ``133 + floor(f)``
     - None. The release starts again on the old-phase starts.
   * - SYSREF re-phase with every lane's ``D`` at the new count
       ``31 + floor(f)`` to ``155 + floor(f)``, and some lanes'
       ``134 + floor(f)`` or more
     - The bit of every lane whose ``D`` is ``143 + floor(f)`` or more, with
       ``sysref_phase``. For a lane whose ``D`` is ``134 + floor(f)`` to
       ``142 + floor(f)`` either outcome can occur, and its bit is set only
       when its read pointer synchronizer resolves late.
   * - SYSREF re-phase with every lane's ``D`` at the new count
       ``30 + floor(f)`` to ``156 + floor(f)``, and some lane's
       ``30 + floor(f)`` or ``156 + floor(f)``
     - Either outcome can occur, depending on how that lane's write pointer
       synchronizer resolves. No release starts on the old-phase starts and
       no bit is set, or the release starts again as in the two rows above,
       and a lane whose ``D`` is ``156 + floor(f)`` sets its bit.
   * - SYSREF re-phase with some lane's ``D`` at the new count below
       ``30 + floor(f)``, or ``157 + floor(f)`` or more
     - None. No release starts on the old-phase starts.

One case sets the flags of lanes with healthy links. After a SYSREF re-phase
the transmitter keeps sending its multiframe starts in the old phase until it
follows the new one. Each lane's ``D`` and ``f`` are then counted, as in
section Release into the core, from the LMFC count of the old phase at which
the transmitter sends a multiframe start to the new LMFC count
``release_delay``. If every lane's start is at its buffer head at that count
and some lanes' ``D`` lies ``134 + floor(f)`` to ``156 + floor(f)`` cycles, the
release can start again on nearly full buffers, and those lanes can refuse
words while ``released`` is 1 (from ``143 + floor(f)`` to ``155 + floor(f)``
they always do). These words are lost from a running release, so their flags
are set, and ``sysref_phase`` gives the cause. For any lane phase and either
resolution, a lane whose ``D`` is 151 to 155 cycles at such a restart sets its
bit, and one whose ``D`` is 39 to 133 cycles never does. With lane skew the
lanes whose starts are sent last have the smallest ``D`` and can lose
nothing.

SYSREF
~~~~~~

``sysref`` is a single-cycle pulse in the core domain. The first pulse after a
core reset sets the LMFC to 0 on the following cycle. A later pulse that
arrives when the LMFC would be 0 anyway changes nothing. A later pulse at any
other count re-phases the LMFC, sets the sticky ``sysref_phase`` flag and, if
a release is running, causes a release break. Note that after a re-phase the
release normally starts again only once the transmitter sends its multiframe
starts in the new phase, so that they reach the buffer heads inside the release
window. It also starts again on the old-phase starts if every lane's ``D`` at
the new LMFC count ``release_delay`` lies ``31 + floor(f)`` to
``155 + floor(f)`` cycles (section Release into the core). If some lane's
``D`` is ``30 + floor(f)`` or ``156 + floor(f)`` and the others lie inside
that band, either outcome can occur, depending on how that lane's write
pointer synchronizer resolves. Section Lane words dropped gives the outcome
when the buffers are nearly full. A pulse that sets or re-phases the LMFC
restarts the count of RELEASE_TIME (section Release into the core).

Welch estimator
---------------

The estimator forms segments of 512 released samples with a hop of 256, applies
the window, takes a 512-point FFT and adds the power of every bin into the
active accumulator bank.

Segments
~~~~~~~~

When the estimator is enabled, and again after each release break, it waits for
the first sample of a released multiframe and starts counting samples there
(sample 0). The first 256 samples only fill the overlap buffer. Segment ``s``
(from 0) is samples ``256s`` to ``256s + 511``. Every segment is processed, so
the estimator takes 256 samples every 576 cycles on average (2.25 cycles a
sample). A release break, or disabling the estimator, abandons the current
average, and the bank being accumulated is written from its first segment again.

Window
~~~~~~

The window RAM holds 512 unsigned Q0.16 coefficients ``w[n]``. Software loads
it through the ring while the estimator is disabled. The periodic Hann window
``w[n] = floor(65535 * (1 - cos(2*pi*n/512)) / 2 + 1/2)`` is the expected load.
Each windowed sample is::

    xw[n] = (x[n] * w[n] + 2**15) >> 16     (I and Q alike)

FFT
~~~

The FFT is a radix-2 squared decimation-in-frequency transform with a
butterfly scaling of one half in each of its nine stages. Its exact arithmetic
is the following, on an array ``x[0..511]`` of complex integers. ``>> 1`` is an
arithmetic shift of each of the real and imaginary parts. ``-j * c`` is
``(c_q, -c_i)``.

::

    for p in 0..3:                           # stage pairs, blocks of M samples
        M = 512 >> (2 * p)
        for each block at offset o (o = 0, M, 2M, ...):
            for n in 0..M/2-1:               # BF2I, span M/2
                a, c = x[o+n], x[o+n+M/2]
                x[o+n], x[o+n+M/2] = (a + c) >> 1, (a - c) >> 1
            for h in 0..1:                   # BF2II, span M/4, -j on the second half
                for n in 0..M/4-1:
                    a, c = x[o+h*M/2+n], x[o+h*M/2+n+M/4]
                    if h == 1: c = -j * c
                    x[o+h*M/2+n], x[o+h*M/2+n+M/4] = (a + c) >> 1, (a - c) >> 1
            for q in 0..3:                   # twiddles
                for n in 0..M/4-1:
                    k = n * (0, 2, 1, 3)[q] * (512 / M)
                    x[o+q*M/4+n] = cmul(x[o+q*M/4+n], W[k])
    for m in 0..255:                         # stage 9, span 1
        a, c = x[2m], x[2m+1]
        x[2m], x[2m+1] = (a + c) >> 1, (a - c) >> 1
    X[bitrev9(i)] = x[i]

The twiddle table is ``W[k] = (round(32767 cos(2 pi k/512)),
round(-32767 sin(2 pi k/512)))``, and every twiddle multiplies, ``k = 0``
included::

    cmul(a, w) = (sat16(round15(a_i*w_i - a_q*w_q)), sat16(round15(a_i*w_q + a_q*w_i)))

The pipeline produces its outputs in bit-reversed order, so output ``n`` of a
segment is bin ``bitrev9(n)``. Outputs ``2m`` and ``2m+1`` are bins ``k`` and
``k+256`` of one accumulator word.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

The power of bin ``k`` is ``P[k] = X_i[k]**2 + X_q[k]**2`` (32 bits,
unsigned, since both parts may be -32768). An average is ``AVG_SEGMENTS`` consecutive segments (1 to 256). The
first segment of an average writes ``P[k]`` into the active bank, and each
further one adds ``P[k]`` with saturation at 2**32 - 1. Each bank word holds
bin ``k`` in bits 31:0 and bin ``k+256`` in bits 63:32, at address ``k``
(0 to 255).

When the last segment of an average has been written, the banks swap: the
finished bank becomes the idle bank that software reads, and the average
counter (AVG_COUNT) increments. While the HOLD bit is set the banks do not
swap, and the next average is written over the active bank again. The counter
increments only at a swap. HOLD is read when the last word of an average is
written. A release break or a disable abandons every average whose last word
has not been written, with no swap and no decision of the loop.

Band sums
~~~~~~~~~

Each carrier, enabled or not, has three bands of bins: its channel and its
lower and upper adjacent channels, each an inclusive range ``lo..hi`` of bin numbers (0 to
511, an empty band when ``lo > hi``). While the last segment of an average is
written, every final bin value is added into the 41-bit sums of the bands that
contain it. The sums of the last average are readable in the registers.

Three-carrier frequency plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload of the testbench sets the bands below at three carriers. Every
band lies inside the 512 bins, and no band overlaps the channel of another
carrier. Carriers 0 and 1 keep the bands of the one-carrier and two-carrier
workload, so carrier 2 takes the bins above carrier 1's upper band, with a
narrower channel. Adjacent bands of neighbouring carriers may share bins
(bin 224 here).

.. list-table::
   :header-rows: 1

   * - Carrier
     - Channel
     - Lower adjacent
     - Upper adjacent
   * - 0
     - 96..160
     - 32..95
     - 161..224
   * - 1
     - 288..352
     - 224..287
     - 353..416
   * - 2
     - 448..479
     - 417..447
     - 480..511

Loop controller
---------------

When an average is complete and the loop is enabled, the loop controller checks
each enabled carrier ``c`` with its channel sum ``C`` and adjacent sums ``L`` and
``U`` against ACLR_LIMIT (an unsigned ratio in units of 2**-24). The carrier
fails when::

    L * 2**24 > C * ACLR_LIMIT    or    U * 2**24 > C * ACLR_LIMIT

A failing carrier takes one step down: the next sharper filter if its filter is
below 3, otherwise its gain falls to ``max(gain - GAIN_STEP, min(gain,
GAIN_MIN))``. A passing carrier takes one step up, to ``min(gain + GAIN_STEP,
max(gain, GAIN_MAX))``. A gain is therefore never moved against the direction
of its step, even when it lies outside GAIN_MIN to GAIN_MAX. A carrier whose
setting does not change takes no step. A disabled carrier is neither judged
nor stepped, and its result bit is 0. With HOLD set the band sums are still
formed and every finished average is still judged.

The new settings of every carrier take effect together at the next sample
instant. The cycle count from
the release of the last sample of the average into the core to that instant is
the loop latency, at most 900 cycles, and is readable in LOOP_LATENCY.

Settling
~~~~~~~~

After any carrier's setting has changed, the estimator discards segments until
one whose oldest sample was released at least SETTLE_CYCLES core cycles after
the new setting took effect. STATUS bit 9 (settling) is set from that moment
until SETTLE_CYCLES cycles have passed. During a continuous release, sample ``n`` after
the first enters the core ``9*(n//4) + n%4`` cycles after it, so segment
``s`` starts 576 ``s`` cycles after segment 0. The next average starts with that segment. Without
a change the next average starts with the next segment.

Resets
------

Each clock domain has its own active-low reset port, asserted asynchronously
and released through a synchronizer. A reset must be held for at least four
cycles of its clock. The through bus has no reset and keeps passing data in
every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Registers, counters and sticky flags of the core return to their reset
       values, and every carrier path and the estimator restart. The ring
       node answers every request that it took and has not answered when it
       sees the reset, and every new one, with an error reply (code 2) in
       order until it sees the core side of both ring crossings run again.
       That is up to the third ring edge after ``core_rst_n`` rises, or the
       sixth after it fell if that is later, and up to the fourth or the
       eighth when the node's synchronizers resolve late (interface guide,
       sections Where requests meet and Reset of one domain). Lane words are
       dropped until release starts again. The SRAM contents
       (window and banks) are kept.
   * - ``laneK_rst_n``
     - Lane K returns to code-group hunt and its buffer is emptied. Data
       words that the lane decodes while its side of the buffer is idle are
       dropped, and they set no flag because no release runs then. The core
       takes a release break and aligns again once lane K is in data.
   * - ``ring_rst_n``
     - The ring node empties its queues and sends empty slots until its reset
       synchronizer lets go, two ring edges after the port rises. Requests
       that arrive on those two edges are taken and answered. Requests that the core has taken still complete in the
       core, and their replies are dropped. The states of the node's request
       list entries have no reset. The reset empties the list, and an entry
       is written before it is read.

A crossing FIFO is emptied on both sides when either of its domains is reset.
Each side learns of the other's reset only through a synchronizer of its own
clock, and stays idle until the other side has confirmed that it is empty, so
no running domain sees a reset edge that is not aligned to its clock.
Each side of a crossing FIFO has a flag, a wait and a pending register, and
an acknowledge register that follows the other side's synchronized flag. A
reset raises the flag, which holds until the other side acknowledges it after
the reset has ended. The side then waits until the acknowledge falls, so the
next flag can only be answered by a fresh acknowledge. A reset during the wait
is kept and flagged after it. Each side also passes its own reset, registered,
to the other side through a two-stage synchronizer. A side that is in reset
and sees the other side in reset raises its flag at once and clears its wait
and pending registers.

This is safe because the other side left its reset at most one cycle of its
own clock and three of this side's clock earlier. After a reset, a side stays
idle until its flag has been acknowledged and that acknowledge has fallen
again, which takes at least three cycles of each clock. Both sides are
therefore idle at that edge with both pointers cleared, and the other side
cannot run again while it sees this side's flag, which holds through this
side's reset. A reset of one side alone keeps the wait rule. When both resets
are asserted together, every handshake register takes a known value after
about four cycles of the slower clock and four of the faster one, so a
four-state simulation from unknown values passes the first reset (integration
notes, section Resets).

No port accepts a transfer while the logic behind it is in reset:
``s_carrier_tready`` is low and ring requests get error replies from the node
while the core is in reset, and lane words are dropped while a lane or the core
is in reset.

Clock gating
------------

Each carrier path and the estimator have a branch gate on the core clock,
open while the unit is enabled or still holds data in flight. Inside and
beside them, every register bank that loads on a minority of cycles and each
SRAM macro has a gate of its own, so a bank is clocked only on the cycles on
which it loads. Every gate sits on the ungated core clock, one level below the
root, and never behind another gate. A bank inside a gated branch is enabled
by the branch enable and its own load together. Every gate's enable is ORed
with the core's synchronized reset, so gated logic sees clock edges during
reset, and its test enable is ``scan_en``, so the chains shift through every
gate while ``test_mode`` alone opens none.

The crossing FIFOs' storage words are the one exception to the reset rule.
Each word has a gate of its own on its write clock (the lane clock for a lane
FIFO, the ring clock for the request FIFO, the core clock for the reply FIFO),
opened only by a write accepted into that word. The gate takes no reset term,
because storage has no reset and the other side may still read a word for two
of its own edges before the reset handshake stops it. A word is written on the
edge at which its Gray write pointer moves.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated banks
     - Gate opens when
   * - carrier path, each
     - filter and interpolator histories, NCO phase, sample-instant
       settings, output slots
     - the bank loads, with the path enabled
   * - estimator
     - FFT delay lines of stages 3 to 9, even, odd and read words of both
       memory stages, accumulator words, feed words, ring replies, band sums
     - the bank loads, with the estimator enabled
   * - estimator macros (six)
     - overlap buffer, window, both FFT delays, both accumulator banks
     - the macro is read or written in that cycle, ring accesses included;
       the overlap and window gates also open on the cycles in which an
       access may start (their early enables)
   * - register file
     - request, reply and setting registers
     - a request is taken, a reply written or a setting changed
   * - loop controller
     - operands, multiplier, prepared outcomes, new settings, time stamps
     - a judgement runs
   * - lane alignment
     - sample slots and release registers
     - a word may be taken or the release moves
   * - combiner
     - DAC queue and composite word
     - a composite sample is formed or leaves
   * - crossing FIFOs (six)
     - each storage word, 72 words in all
     - a write is accepted into that word, never by reset

Gating changes no output of the block in any cycle. A bank that is not
clocked keeps its value, as a register with a hold multiplexer would.

Size
----

``batis_duc`` is built with one carrier, ``batis_duc_2c`` with two and
``batis_duc_3c`` with three. The statement of work estimates the block
at about 50,000 placed instances. The measured size below replaces that
estimate as the planned size of the block. The placed count is that of the
release build, whose hold repair uses delay cells. The run record Route with
the core sized for 54% when routed gives 74,966 before that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run record
   * - Cells synthesized, one carrier
     - 65,582
     - Carrier count from the first synthesis
   * - Cells synthesized, two carriers
     - 81,540
     - Carrier count from the first synthesis
   * - Cells synthesized, one carrier, frozen RTL (commit ff9c0db)
     - 66,851
     - Whole sign-off runs, section Second run
   * - Placed instances, one carrier, routed
     - 73,275
     - Release 1.0
   * - Cells synthesized, two carriers, release 1.5 (``batis_duc_2c``)
     - 71,133
     - Release 1.5
   * - Placed instances, two carriers, release 1.5, routed
     - 76,504
     - Release 1.5
   * - Cell area, two carriers, release 1.5, routed
     - 12,578.0 um\ :sup:`2` in a 219.240 x 136.890 um die
     - Release 1.5
   * - Cells synthesized, three carriers, first synthesis
     - 84,150
     - Release 1.6
   * - Cells synthesized, three carriers, release 1.6 (``batis_duc_3c``)
     - 82,930
     - Release 1.6
   * - Placed instances, three carriers, routed (development build)
     - 88,389
     - Release 1.6
   * - Cells synthesized, three carriers, release 1.7 (``batis_duc_3c``)
     - 83,168
     - Release 1.7
   * - Placed instances, three carriers, release 1.7, routed
     - 88,668
     - Release 1.7
   * - Cells synthesized, one carrier, release 1.8 (``batis_duc``)
     - 62,631
     - Release 1.8
   * - Placed instances, one carrier, release 1.8, routed
     - 68,919
     - Release 1.8
   * - Cells synthesized, two carriers, release 1.8 (``batis_duc_2c``)
     - 71,099
     - Release 1.8
   * - Placed instances, two carriers, release 1.8, routed
     - 76,167
     - Release 1.8

Placed instances are the standard cells and macros of the routed design
without tap, fill and decap cells. One carrier is the accepted count nearest
the estimate. A third carrier path adds about 10,300 cells and its share of
the ingress, combiner, register file and loop controller about 1,500. No logic was added to reach a size, and no unit was
cut down to approach the estimate.

The block is larger than estimated mainly because of the Welch estimator,
which synthesizes to about 34,700 cells at two carriers against an estimate
of 17,000. Most of the difference is the FFT's delay lines of stages 3 to 9
(4,064 bits) and its three general twiddle multipliers. The delay lines are
flip-flops, and each of them needs a hold multiplexer because the pipeline
advances only on valid samples. The lane FIFOs had no estimate of their own.
Each holds 16 words of 34 bits in flip-flops read through a multiplexer, about
2,200 cells a lane up to release 1.4. From release 1.5 each word is written
on a gated clock of its own, so the storage needs no hold multiplexer.

The table gives the synthesized cells by unit. The one-carrier column comes
from the run record First full synthesis (RTL commit 03ab481), from a build
that keeps the units' borders, so it adds up to 66,181 cells against 65,405
flat. The two-carrier column comes from the run record Carrier count from the
first synthesis (RTL commit 15fa000). The two builds differ in carrier count
and in RTL, so the smaller units differ between them by up to about 500 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate, two carriers
     - One carrier
     - Two carriers
   * - ``welch`` with ``fft512``
     - 17,000
     - 32,851 (with the six macros)
     - 34,747
   * - ``carrier_path``, each
     - 11,000
     - 10,866
     - 11,000 to 11,700
   * - ``async_fifo`` of a lane, each of four
     - none
     - 2,219 to 2,236
     - 2,220
   * - ``loop_ctrl``
     - 1,500
     - 1,873
     - 2,212
   * - ``regfile``
     - 3,000
     - 1,586
     - 2,073
   * - ``ring_node``
     - 800
     - 1,367
     - 967
   * - ``thru_pipe``
     - 1,100
     - 1,088
     - 1,088
   * - ``lane_rx``, each of four
     - 1,500
     - 976 to 1,013
     - 970 to 1,000
   * - ``lane_align``
     - 1,200
     - 937
     - 949
   * - ``async_fifo`` of the ring, each of two
     - none
     - 870 to 872
     - 890
   * - ``combiner``
     - 600
     - 546
     - 637
   * - ``carrier_ingress``
     - 600
     - 281
     - 507
   * - top-level glue
     - none
     - 165
     - not given

The next table compares the release RTL at one, two and three carriers, from
builds that keep the units' borders (``make synth-by-unit``): release 1.3's
RTL at one carrier (63,360 cells, 63,132 flat), ``batis_duc_2c`` of release
1.4 (75,312 cells, 74,805 flat) and ``batis_duc_3c`` of release 1.6 (commit
71de3b1, 84,017 cells, 82,930 flat). From release 1.5 the crossing FIFOs
write their storage on word clock gates, so their figures fall by about
1,100 cells against release 1.4. Release 1.2's clock gates took the
hold multiplexers out of the FFT's delay lines, so the estimator is about
2,900 cells smaller than in the first synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3, one carrier
     - Release 1.4, two carriers
     - Release 1.6, three carriers
   * - ``welch`` with ``fft512``
     - 30,618
     - 31,893
     - 34,028
   * - ``carrier_path``, each
     - 10,536
     - 10,160 and 10,207
     - 10,342 to 10,394
   * - ``async_fifo`` of a lane, each of four
     - 2,236 to 2,259
     - 2,240 to 2,248
     - 1,135 to 1,154
   * - ``loop_ctrl``
     - 1,736
     - 1,970
     - 2,111
   * - ``regfile``
     - 1,318
     - 1,690
     - 2,158
   * - ``ring_node``
     - 1,398
     - 1,428
     - 1,388
   * - ``thru_pipe``
     - 1,088
     - 1,088
     - 1,088
   * - ``lane_rx``, each of four
     - 977 to 1,003
     - 961 to 979
     - 972 to 1,019
   * - ``lane_align``
     - 961
     - 948
     - 956
   * - ``async_fifo`` of the ring, each of two
     - 905 and 906
     - 885 and 892
     - 522 and 532
   * - ``combiner``
     - 484
     - 604
     - 696
   * - ``carrier_ingress``
     - 282
     - 506
     - 743
   * - top-level glue
     - 177
     - 170
     - 173

Release 1.5 of ``batis_duc_2c`` synthesizes to 71,133 cells, 4,473 fewer
than release 1.4, because the crossing FIFOs' storage needs no hold
multiplexers. Its routed cells by unit and by kind are in the run record
Release 1.5, section Area table.

Placement adds port buffers, clock trees and hold buffers to the synthesized
cells. The floorplan guide derives the outline from these sizes.
