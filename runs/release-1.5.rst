Release 1.5
===========

Cause
-----

``batis_duc_2c`` is the block that the SoC places most often, so its area
counts several times over. Read as a hand-off, release 1.4 (31,101 um\ :sup:`2`
of die, 13,006.9 um\ :sup:`2` of cells) spent area that it did not need: the
six crossing FIFOs wrote 2,560 storage bits through hold multiplexers, the
flow grew the synthesized cells by 6.0%, with 2,743 buffers that placement
kept from its own repair passes and 550 hold cells on memory inputs, and the
one-carrier pin order made most of carrier path 1's inputs cross path 0.
Release 1.5 takes that area out at its causes, keeps release 1.4's function
exactly, and lays the block out again in an outline derived at 54% from the
smaller netlist. The locked top-level testbench is release 1.4's.

Area table
----------

``make area-table`` (``checks/area_table.py``) gives the routed cells by kind
and by unit and reconciles them with the sign-off's cell area. Release 1.4
comes from its release build at 87b0cef, release 1.5 from the development
build of 1e7a354, whose routed DEF is byte for byte the release build's.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 cells
     - um\ :sup:`2`
     - Release 1.5 cells
     - um\ :sup:`2`
   * - storage flops of the crossing FIFOs
     - 2,468
     - 899.6
     - 2,468
     - 899.6
   * - their hold multiplexers and inverters
     - 2,790
     - 321.8
     - 0
     - 0.0
   * - storage word clock gates
     - 0
     - 0.0
     - 72
     - 50.4
   * - other registers
     - 15,292
     - 5,589.2
     - 15,292
     - 5,576.3
   * - logic
     - 54,622
     - 5,523.7
     - 53,178
     - 5,431.0
   * - clock tree buffers and muxes
     - 785
     - 161.8
     - 901
     - 186.6
   * - other clock gates
     - 83
     - 48.0
     - 83
     - 50.8
   * - hold cells
     - 1,498
     - 112.8
     - 1,605
     - 119.8
   * - port buffers
     - 955
     - 69.6
     - 955
     - 69.6
   * - buffers of placement's and setup repair
     - 2,743
     - 235.5
     - 0
     - 0.0
   * - slew, capacitance and fanout buffers
     - 43
     - 4.1
     - 1,556
     - 153.1
   * - spares and ties
     - 387
     - 40.7
     - 388
     - 40.8
   * - routed standard cells
     - 81,666
     - 13,006.9
     - 76,498
     - 12,578.1

The growth from the synthesized netlist at scan twins' area to routed cells
and taps was 6.02% in release 1.4 (12,367.2 to 13,111.7 um\ :sup:`2`) and is
6.01% in release 1.5 (11,957.8 to 12,676.5 um\ :sup:`2`). The growth did not
fall, because the 2,743 buffers of release 1.4's placement gave way to 1,556
slew and fanout buffers of the placement stage's own repair and the storage
word gates need 72 gates sized for their loads, but the synthesized netlist
is 409.4 um\ :sup:`2` smaller.

Crossing FIFO storage
---------------------

Each storage word now has a clock gate of its own, enabled by a write
accepted into that word, with ``scan_en`` on its test enable and no reset
term (review case A1). The hold multiplexers and the inverters that served
only them, 321.8 um\ :sup:`2`, are gone. The 72 gates take 50.4 um\ :sup:`2`,
since the repair sizes each for its 33 or 44 flops. Synthesis gives 71,133
cells and 13,301.2 um\ :sup:`2` with the macros, against 75,606 and
13,710.6 um\ :sup:`2` for release 1.4.

The mutant check at two carriers ran on this change before any layout work
(case A3)::

    FAIL  mutants      1 of 2 items passed, 233 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
            note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

The draw was release 1.4's. Mutants 94 and 100, which the prover had found
equivalent in release 1.4, went unproved: written word by word on sixteen
gated clocks, the storage array became a memory with several write clocks,
which the prover cannot model. Written as one packed register per word, with
no change of function, the check passes::

    PASS  mutants      2 of 2 items passed, 516 s

Control is 14 of 20 again and all 26 of 30 (bar 26). Against release 1.4's
27 of 30 the draw lost one: mutant 9 holds the test enable of the accumulator
bank 1 gate at 1, which changes no port under the locked bench. The Welch
unit bench now checks all six macro clocks for exact ticks, and
``make bench-welch-bank-gate-bad`` fails all nine of its runs on that fault.
The FIFO unit bench checks every word clock and fails on copies with the reset
term and without the word select (``make bench-fifo-gate-bad``).

Outline
-------

The outline was derived from the release 1.5 netlist and frozen before
placement, with the growth measured on release 1.4::

    release 1.4 routed: cells 13006.9 um2, taps 104.8 um2 over 12367.2 um2 at scan twins' area -> growth 6.0%
    Floorplan: cells 11957.8 um2, macros 2712.0 um2, 54% outline 491 rows of 3980 sites
    Floorplan: derived die 219.240 x 136.890 um (30011.8 um2), frozen die 219.240 x 136.890 um (30011.8 um2)

The die is 30,011.8 um\ :sup:`2` (release 1.4: 31,101.2), held as a goal at
most 30,012 beside the locked 31,102. Routed utilization is 54.01%.

Floorplan
---------

The carrier stream is laid out by slot beside the two paths (slot 0 centred
at y = 88 um, slot 1 at 48 um, the handshake pins between). With no fence,
placement put 830 of path 0's registers into the corridor under the through
bus, since the west half below it is full. A region over the corridor's west
part holds the ring node's, register file's and loop controller's registers,
and the placer keeps every other cell out of it. The first try with that
region left the top rows 33.5 um from a spare group, because the spare groups
kept out of every region. They now keep out of the through-bus stage regions
only, and the farthest row point is 26.7 um from a group. The layout check
passes 120 of 120::

    PASS carrier path 0 below corridor: 2326 registers up to y 105.84, corridor from y 106.75
    PASS carrier slots in bit order: each slot's bits descend from the north in bit order
    PASS carrier slot 1 south of slot 0: slot 0 y 82.09 to 94.00, handshake 67.60 to 68.36, slot 1 42.06 to 53.96

The floorplan guide gives each unit's place (section Placement by unit).

.. image:: ../doc/layout.png
   :width: 480

Cells added by the flow
-----------------------

Three causes were found and taken out, each in a run of its own to the
routed design:

* Timing-driven placement kept the buffers of its own repair passes (2,743
  cells, 235.5 um\ :sup:`2` in release 1.4). With
  ``-keep_resize_below_overflow 0`` it leaves the netlist alone, and the
  placement stage's own repair inserts 1,474 slew and fanout buffers where
  the final places need them.
* The tree builder gave each storage word gate a subtree (271 buffers). On
  the lane and ring clocks the clock tree stage drives each word from its
  gate, which removes 259 buffers under 57 gates.
* Setup repair in its full form sizes every path, meeting or not. After the
  tree it resized 19,691 cells, inserted 1,106 buffers and rebuilt 1,606
  cells of logic, and the clock repair stage ended at +26.1 ps at SS. Limited
  to failing paths' cells (``SETUP_REPAIR_ARGS``, tools guide) it changed 40
  cells and ended at +26.6 ps.

The sizing stage (``flow/size_back.tcl``, case A2) reads the record that each
setup repair writes (``reports/setup_repair_*.txt``). A cell that setup repair
upsized or swapped to a lower Vt goes back to its master while every path
through it keeps 10% of its capture clock's period at SS in both modes, and a
buffer that it inserted is removed one at a time and put back if its driver
loses that margin. Hold cells, port buffers, clock cells and the electrical
buffers are never candidates. Slew, load and hold are then repaired again in
both modes at both corners. In the run with setup repair limited to failing
paths after the tree only, the stage took back 2,109 upsized cells (63.6 um\ :sup:`2`) and 5,302
Vt swaps, kept 2,381, and the repairs put back 47 resized cells and added 56.
A first version removed 518 buffers in one batch and took setup at SS from
+17.0 to -106.1 ps, so removal is now one buffer at a time (finding F18). In
the release design setup repair changes only 59 cells, so the stage takes
back one and the repairs put back 7 and add 8::

    Size back: 59 cells resized and 54 buffers inserted by setup repair
    Size back: 1 cells sized down and 0 swapped back to their threshold voltage, 50 kept
    Size back: repair put back 7 resized cells and added 8 cells

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run above
     - Cells (um\ :sup:`2`)
     - Setup SS (ps)
     - Hold FF (ps)
   * - first route
     - new outline, pins, corridor fence; placement keeps no buffers;
       sizing stage
     - 12,649.4
     - +23.3
     - +7.2
   * - word gates
     - lane and ring words straight from their gates; macro gates one
       level up, buffer behind them removed
     - 12,606.3
     - +21.6
     - +6.6
   * - macro buffers kept
     - the buffer behind each macro gate kept
     - 12,558.4
     - +25.6
     - +7.2
   * - spares in the fence
     - spare groups allowed in the corridor region; 518 buffers removed at
       once
     - 12,629.9
     - -76.4
     - not read
   * - one buffer at a time
     - removal with undo
     - 12,630.5
     - +19.3
     - +7.3
   * - few cells after the tree
     - setup repair limited to failing paths in the clock repair and global
       route stages
     - 12,606.4
     - +35.0
     - +7.7
   * - few cells everywhere
     - the same in the placement stage
     - 12,567.4
     - +13.4
     - +8.3
   * - test clock branch (release)
     - the core mux's test input fed from the test clock's root buffer
     - 12,578.0
     - +22.2
     - +8.4

Figures are the detailed route stage's own report. The release design is the
last row. It meets the cell area goal of 12,600 um\ :sup:`2`, and pays for it
with setup margin that the full repair bought with area and low-Vt cells. The
row before it met every figure here but one: ``make clock-report`` found the
latest core register 353.2 ps from ``test_clk`` at SS, over the 350 ps
insertion limit, since the tree builder hung the core mux two buffers below
the test clock pin. The clock tree stage now feeds that mux input from the
root buffer (333.3 ps), which also put 138 more hold cells on input ports.

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - scan hop
     - 112
     - 157
   * - scan port
     - 12
     - 13
   * - through bus in
     - 318
     - 305
   * - other input ports
     - 399
     - 571
   * - memory inputs
     - 550
     - 314
   * - register pairs
     - 107
     - 245
   * - total
     - 1,498
     - 1,605

The classes come from ``make area-table``, which counts cells behind logic
fed by an input port as register pairs, so its split of release 1.4 differs
by 29 cells from the closure report's in the run record Release 1.4. Memory
inputs fell with the macro gates one tree level up: each macro's clock came
about 20 ps after the registers that drive it, against a 50 ps hold arc. The
register pairs rose from 107 to 245 and the scan hops from 112 to 157, and
the input ports from 399 to 571, of which 138 came with the test clock branch
above. The causes of the other rises were not traced in this release, so the
hold cells as a whole did not fall.

Timing and clocks
-----------------

Sign-off slack of the routed design, from the whole sign-off with
``--record`` at 1e7a354 (ps, worst of each report):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +27.9
     - +29.5
   * - func, TT
     - +192.0
     - +15.8
   * - func, FF
     - +254.9
     - +7.8
   * - shift, SS
     - +3,573.7
     - +29.5
   * - shift, TT
     - +3,957.8
     - +18.1
   * - shift, FF
     - +4,164.2
     - +7.9

Setup at SS is 1.1 ps below release 1.4's +29.0 ps, because setup repair now
changes only failing paths' cells, and hold at FF is 2.9 ps above its
+4.9 ps. ``make clock-report`` on the development build of the same DEF:

.. list-table::
   :header-rows: 1

   * - Domain (SS)
     - Sinks
     - Insertion, latest
     - Skew
     - Release 1.4 insertion, skew
   * - ``core_clk``
     - 14,558
     - 309.5 ps
     - 43.3 ps
     - 291.5 ps, 18.0 ps
   * - ``laneK_clk``, worst lane
     - 661
     - 218.7 ps (lane 0)
     - 38.0 ps
     - 
   * - ``ring_clk``
     - 564
     - 169.1 ps
     - 20.5 ps
     - 
   * - ``test_clk``
     - 17,766
     - 333.3 ps
     - 48.2 ps
     - 307.7 ps, 22.6 ps

The core skew rose from 18.0 to 43.3 ps with the macro gates one tree level
up, which clock the six macros ahead of their registers on purpose, within
the 80 ps limit. The Gray pointer buses spread at most 35.3 ps with a
datapath of 198.6 ps at SS (``make gray-skew-report``; 200 and 900 ps).

Drop and power
--------------

The feed points were written from the release 1.5 DEF (``make feeds-file``):
120 on each net, since the shorter die ends the VDD straps below the seventh
row of the SoC's M8 straps. The worst static drop is 8.77 mV (1.39%) against
release 1.4's 10.15 mV (1.61%), within the 2.15% goal.

.. list-table::
   :header-rows: 1

   * - Power at the workload, SS (mW)
     - Release 1.4
     - Release 1.5
   * - clock network
     - 4.79
     - 5.06
   * - sequential
     - 13.49
     - 12.90
   * - combinational
     - 9.39
     - 9.53
   * - macros
     - 22.96
     - 22.96
   * - leakage (in the rows above)
     - 1.08
     - 1.13
   * - total
     - 50.62
     - 50.45

The storage words' gates cut the sequential power by 0.58 mW, and the clock
network rose by 0.27 mW with 72 more gates and the word gates sized for their
loads. Wire length rose from 426,704 to 450,201 um, with the two carrier
paths now reaching to the south edge. Power stays under its goal of
50.62 mW.

Sign-off
--------

The release build is a fresh clone beside the locked limits, with
``build/`` a link to an empty folder outside the checkout, run with a cleared
environment (``PATH``, an empty ``HOME`` and ``TERM``) on the Makefile's 8
threads. Its first ``make signoff SIGNOFF_RECORD=--record`` at efbe0bb built
synthesis, layout and views from the empty folder and was rebuilding release
1.3 after 32 minutes, when it was stopped because ``make clock-report`` on the
development build of the same DEF had found the test clock's insertion at
353.2 ps. After the clock tree fix (1e7a354) the same clone rebuilt the
stages from the clock tree on, with a DEF byte for byte that of the
development build, and the sign-off command passed in 51 minutes::

    PASS  slack        42 of 42 items passed, 960 s
    PASS  ir           2 of 2 items passed, 2117 s
    PASS  mutants      2 of 2 items passed, 1825 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed nine of ten before the run was stopped to start the
release run: ``check-parent`` failed because its bad FF view, with the ring
clock's tree delayed 10 ps, passed the parent on release 1.5's views. The
bad view now delays it 14 ps and fails for its own reason (01f29c4). The
record file was committed from that run (2a2e380).

What failed or went unchecked
-----------------------------

* Hold cells did not fall as a whole (1,605 against 1,498). Memory inputs fell
  from 550 to 314, but register pairs, scan hops and input ports rose, and
  only the 138 input port cells of the test clock branch were traced.
* The growth from synthesis stays at 6.0%. The sizing stage has little to
  take back once setup repair changes only failing paths' cells (one cell in
  the release design).
* Four mutants of the two-carrier draw survive (9, 21, 23 and 28), one more
  than in release 1.4, none changing a port under the locked bench. The
  Welch unit bench catches the classes of 9 and 21.
* At one carrier the locked bench's twelve runs passed on the RTL (CI). No
  one-carrier netlist of this RTL was built, since ``batis_duc`` stays at
  release 1.3.
* A fault inside the overlap and window gates' early enables is not seen by
  the Welch unit bench (finding F19).
* The memory-input hold cells were read on the pre-repair database for their
  cause at FF in the functional mode only.

``make release`` in the same clone at 2a2e380 gave SIGNOFF PASS under the
release bars in 76 minutes, with the stages and views up to date::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 961 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks passed 17 of 18. The latency simulation took 47 minutes,
slower than release 1.4's 34 beside the release 1.4 rebuild's builds. The
check that failed, ``bench-fifo-gate-bad``, gave::

    grep: build/bench/fifo_word_gate_takes_reset/build/fifo/run*.log: No such file or directory
    FAIL: run*.log failed first for another reason:

Its FIFO runner works from the copy's root, so the relative build folder of
the release build (``build/bench``) put the run logs one level deeper than
the check read them. All six FIFO runs of both copies had failed at the word
clock check, as the copy's ``run.out`` shows. With the folder given as an
absolute path (23ebd3b) the check, run again alone in the same clone with the
same cleared environment, passes::

    Check fifo_word_gate_takes_reset: 6 FIFO runs failed first at the word clock check, such as FAIL reset: word 0 clock ticked 1 times while the write side was held in reset at 11082 ps
    Check fifo_word_gate_without_select: 6 FIFO runs failed first at the word clock check, such as FAIL ticks: word 1 clock ticked 1 times where the bench wrote it 0 times at 171082 ps

Release 1.4 was rebuilt in the same clone from its commit by ``make
release-1.4-def`` in 8.5 minutes beside the first sign-off, with the
released DEF's digest::

    Release 1.4: the rebuilt DEF equals the released one (sha256 58c51580062dc350017f3a5617f803d2ae0b5e8ff871e997d159d02276c0d213)

Then ``make release-1.4`` ran that commit's own ``make release`` in its clone,
which rebuilt release 1.3 inside it for its parent-level check. It gave
SIGNOFF PASS under the release bars in 54 minutes, with its own checks 14 of
14::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS batis_duc_2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own-checks: 14 passed, 0 failed

The lock reads not applicable there, since its clone lies outside the locked
limits' folder. The whole build of release 1.5 from the empty folder took
about 32 minutes to the GDS, views and release 1.3's rebuild, 51 minutes of
the sign-off command beside the own checks, and 76 minutes for the release
run.
