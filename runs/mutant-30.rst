Mutant 30 proof
===============

Mutant
------

Mutant 30 of the sign-off draw inverts bit 0 at the output of the select that
feeds ``frequency_q`` in the NCO (``nco.sv`` line 33, Yosys's ``$mux``, pin Y,
bit 0 of 32). The hold is inverted as well as the load, so the bit toggles on
every path clock edge between two instants. The mutant text is
``tests/cases/mutants/nco_hold``::

    frequency_q <= ((sample_phase == 5'd0) ? frequency : frequency_q) ^ 32'd1;

The testbench does not catch it, and the equivalence tool gave no answer at
the carrier unit (9 and 15 minutes) or at ``batis_duc`` (22 minutes), so it
survived on reasoning alone (testbench guide, section Mutation results).

Claim and setup
---------------

The proof compares two carrier paths, one with the mutated NCO, on the same
inputs. After a reset, ``active`` and ``out_valid`` are equal at every path
clock edge, and each NCO output (sine and cosine magnitude and sign) is equal
from its first write after the reset. The NCO output registers have no reset,
so before that write both are unknown.

The miter is ``checks/mutant_proof/nco_miter.sv``. You should know what it
assumes:

* One step is one edge of the gated path clock. The gate passes a core edge
  only while ``reset``, ``enable`` or ``active`` is set, so every step has one
  of them set.
* The sample phase at an edge is the next count of the phase counter (0 to
  17, and 0 after a reset edge), except where ``active`` was clear after the
  previous edge. Core edges can be missing there, so the phase may take any
  value from 0 to 17.
* The first edge is a reset edge. Every other input is free at every edge.
* The channel filter, interpolator and mixer are replaced by stand-ins
  (``observation_stubs.sv``) because nothing that reaches the NCO depends on
  them. The mixer stand-in passes the NCO outputs to ``out_i`` and ``out_q``.

The helper relations below the outputs are proved along with them and make
the property inductive. The main one holds the mutated bit against the
reference: while ``take_q`` is set it is inverted after an even sample phase
and equal after an odd one, so ``frequency_step_q`` copies it right at phase
0. A copy made after a stopped path clock is wrong, but ``take_delay_q`` is
then clear and the copy is replaced before any phase step uses it.

A second mutant, ``tests/cases/mutants/nco_load22``, inverts bit 22 of the
loaded frequency only. It changes the table address and must give a
counterexample.

Command
-------

::

    make mutant-proof MUTANT_PROOF_REVISION=495a48c

The target builds both miters from the RTL with ``prepare.py``, runs the
``outputs`` and ``prove`` tasks of ``carrier_nco.sby`` on ``nco_load22`` and
requires both to fail, then runs ``prove`` (k-induction, depth 4, Yices) and
``cover`` on ``nco_hold`` and passes only when both pass. Each sby call has a
time-out of ``MUTANT_PROOF_TIMEOUT`` (600 s), and any verdict but the expected
one fails. Without ``MUTANT_PROOF_REVISION`` the working files in ``rtl/``
are used.

Results
-------

The run took 23 s of wall time on one thread per sby task. ``nco.sv`` and
``carrier_path.sv`` of commit 495a48c are those of commit 78f5d9c.

::

    Mutant proof: nco_load22 prove FAIL, outputs FAIL
    [carrier_nco_outputs] summary:   failed assertion ... nco_miter.sv:121.7-121.40 step 31
    Mutant proof: nco_hold prove PASS, cover PASS
    [carrier_nco_prove] summary: successful proof by k-induction.
    [carrier_nco_cover] summary:   reached cover statement ... nco_miter.sv:128.5-128.83 step 26
    [carrier_nco_cover] summary:   reached cover statement ... nco_miter.sv:129.5-129.77 step 27
    Mutant proof: PASS, nco_hold (mutant 30) changes no output of the carrier path's NCO

The bad mutant's sine output differs at step 31, the shortest depth found by
the bounded check. The covers show a phase step with both outputs compared,
and the same after a gap in the path clock, so the assumptions leave the
compared behaviour reachable.

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Result
     - Time
   * - Equivalence tool, carrier unit
     - carrier path with its gate
     - no answer
     - 9 min, 15 min
   * - abc pdr, no helper relations
     - carrier unit with a latch model of the clock gate, two steps a cycle
     - no answer, stopped at the time-out
     - 20 min
   * - abc pdr, no helper relations
     - one step per path clock edge
     - no answer, stopped
     - 4 min
   * - k-induction with helper relations
     - one step per path clock edge
     - proved
     - 1 s

Open
----

* The proof covers functional mode only (``test_enable`` low).
* The clock gate cell is taken to pass the clock exactly when its enable,
  sampled by the edge, is set. No cell model was read.
* The working ``rtl/nco.sv`` is being changed to gate the NCO's own registers,
  and the select of mutant 30 no longer exists there. On that file
  ``prepare.py`` finds no text of ``nco_load22.old`` and the target fails. The
  mutant texts and the miter must follow that change before the target can run
  on the working files, and the next sign-off draw will not contain this
  mutant.
