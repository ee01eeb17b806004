Surviving mutants
=================

The sign-off's mutants check passes on the release 1.0 RTL with 29 of 30
mutants caught over all modules and 19 of 20 in control logic. The two that
survive are proved unable to change an output, so no test can kill them.
The probe run was made on commit 7df46e0, whose RTL is that of commit
ee83264, and took 474 s:

::

   signoff run signoff/katsura_siso.toml --only mutants -j 4 --out build/signoff/mutants-probe

   PASS  mutants      2 of 2 items passed, 474 s
           note: survivor 0 (all): rtl/siso_bist_march.sv:135: engines[0].u_engine.u_march.start stuck at 0 in '!start', in the logic of engines[0].u_engine.u_march.dp_check
           note: survivor 91 (control): rtl/siso_engine_ctrl.sv:471: engines[1].u_engine.u_ctrl.acquisition_exists stuck at 1 in 'acquisition_exists && acquisition_closed', in the logic of engines[1].u_engine.u_ctrl.free_stop_valid

Each mutant sits on one input of one operator, in one instance only. Its
patch in ``tests/proofs/`` writes it as a change of one source line.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Instance
     - Line as mutated
     - Settled by
   * - 0 (all)
     - ``engines[0].u_engine.u_march``
     - 135: ``dp_check <= dp_check_sampled && !1'b0;``
       (``march_dp_check_start.patch``)
     - proof ``march-start``
   * - 91 (control)
     - ``engines[1].u_engine.u_ctrl``
     - 471: ``free_stop_valid <= 1'b1 && acquisition_closed;``
       (``ctrl_free_stop_exists.patch``)
     - proofs ``window-contract`` and ``window-exists``

Why the bench cannot reach them
-------------------------------

Mutant 0 keeps a start from clearing a metric-store read check that is in
flight, so it differs from the original only when start is high in the
cycle after a read. The BIST controller raises start only in its HOLD
state, which it reaches only after every march of the previous run has
dropped busy, and a march holds busy until its last compare.

Mutant 91 differs only when the acquisition reader has caught up with the
input while the live window is closed but not valid. The window control
enters that state only after an own word that arrives while no window is
open. The distributor never sends such a word, and the window control's own
check at line 225 of ``siso_engine_ctrl.sv``, which every bench run
evaluates, reports one.

Proofs
------

``make proof-mutants`` runs the three proofs of
``tests/proofs/prove_mutants.py`` with Yosys and SBY (ABC's property
directed reachability, a complete proof for every depth) and fails unless
each ends PASS. A timeout, an undecided proof or a run without an assertion
fails. Each harness puts the original module and its mutated copy side by
side on the same inputs and asserts in every cycle that all outputs are
equal. The mutated copy is the patch applied to a copy of the module under
``build/proofs/CASE``, renamed ``NAME_mutant``. Reset is held in the first
cycle and may assert again at any later cycle. Whatever lies outside a
harness is a free input, which only adds behaviour, so equality in the
harness gives equality at the block's outputs. In ``march-start`` the
controller takes busy and fail from the original march. The mutant matches
them in every cycle, so the block with the mutant runs as the block without
it.

* ``march-start`` holds ``siso_bist_ctrl`` with two engines, both engines'
  marches and the mutant on the inputs of engine 0.
* ``window-contract`` holds the distributor, a copy of the entry registers
  of ``siso_engine`` and the window control of engine 1. It proves that
  the check at line 225 holds in every reachable state. The engines'
  returns to the distributor are left free.
* ``window-exists`` holds the window control and its mutant on free
  inputs, and takes the original's check at line 225 as an assumption.
  Signal correspondence (ABC's ``scorr``) merges the registers that both
  copies share before the search.

The window control keeps each window descriptor behind a
``siso_clock_gate``. The harnesses read ``tests/proofs/sg13g2_slgcp_1.sv``,
a latch and AND model of the kit's cell (enable latched while CLK is low),
and the prover turns every gated flop into an enabled flop on clk.

Results of ``make proof-mutants`` on commit 4dff729 (``build/proofs``),
5.5 minutes in all:

.. list-table::
   :header-rows: 1

   * - Case
     - Asserted
     - Result
   * - ``march-start``
     - mutant's outputs equal engine 0's march
     - PASS after 8 s, proved in frame 200
   * - ``window-contract``
     - no own word outside an open window (line 225)
     - PASS after 317 s, converged in frame 2
   * - ``window-exists``
     - mutant's outputs equal the window control's
     - PASS after 6 s, converged in frame 2

An earlier run of the same target took 222 s for ``window-contract``, so
the time of that proof varies with the load on the machine. The limit of
each case is 1,800 s.

Failing cases
-------------

``make proof-mutants-fails`` runs the same harnesses on four bad inputs
(``build/proofs/bad``, commit 4dff729) and passes only when each ends in a
counterexample. ``window-free`` is mutant 91 itself without the
assumption, which shows that the proof rests on the word order and not on
the harness.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Counterexample
   * - ``march-sampled``
     - ``dp_check_sampled`` stuck at 1 at line 135
       (``tests/cases/proof_march_dp_check_sampled.patch``)
     - step 3
   * - ``window-target``
     - distributor line 387 with ``head.first`` stuck at 1, so an own word
       goes to the engine chosen for a first word
       (``tests/cases/proof_distributor_target_first.patch``)
     - step 18, at line 225 of ``siso_engine_ctrl.sv``
   * - ``window-free``
     - mutant 91 with words in any order
     - step 10
   * - ``window-closed``
     - ``acquisition_closed`` stuck at 0 at line 471
       (``tests/cases/proof_ctrl_free_stop_closed.patch``)
     - step 6

Not done or not checked
-----------------------

* A single equivalence proof of the distributor with both copies of the
  window control had not finished after 25 minutes and was stopped, which
  is why the proof is split at the word order. The search without
  signal correspondence had not ended ``window-exists`` after 10 minutes.
* ``window-contract`` copies the entry registers of ``siso_engine``
  instead of reading the engine, so a change to them is not seen there.
* The sign-off's mutants check takes no proof from the project and still
  lists both survivors, so its figures stay 29 of 30 and 19 of 20.
* ``make proof-mutants`` is not part of CI.
* The proofs ran on the release 1.0 RTL only. The first ECO's patches
  leave the files that the proofs read as they are, except
  ``siso_pkg.sv``, which only gains the clamp's constants. Its change to
  ``siso_engine.sv`` leaves the entry registers that ``window-contract``
  copies as they are.
