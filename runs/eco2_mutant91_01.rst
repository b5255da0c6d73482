Mutant 91 of ECO 2's control draw
=================================

Sign-off's mutant run of ECO 2's copy (``signoff run signoff/iqc_lp_eco2.toml
--only lock,design,bench,mutants -j 4`` at commit d2b51f5, after ``make
eco2-copy``) leaves mutant 91 of the control draw alive, as the ECO's sign-off
run eco2_01 did::

   PASS  mutants      2 of 2 items passed, 418 s
           note: survivor 91 (control): .../eco2/src/rtl/iqc_fit.v:1197: '!fit_clear && fit_update'
           stuck at 0 as the condition of 'if (!fit_clear && fit_update) begin', in the logic of
           u_fit.floor_value

We looked for a test that catches it and found none. The mutant changes no
output of the design under any input, so it stays a survivor. Nothing was
changed in ECO 2's patches or in the level's configuration.

The mutant
----------

The fit takes its requests in IDLE, in the order clear, update, solve. An
update latches the tone's TX and RX terms and its frequency. A solve latches
the chain and PIVOT_FLOOR's value into ``floor_value``, which the THRESHOLD
step turns into the pivot threshold, in 1/256 of the diagonal load
(*Holsworthy-IQC ports and registers*, section Register map). The mutant
takes the update's priority away from ``floor_value`` alone, so that register
would also load PIVOT_FLOOR in a cycle that brings an update and a solve
together. The fit itself would still run the update.

Why no test catches it
----------------------

Two facts each keep the mutant from reaching an output.

1. The sequencer never raises ``fit_update`` and ``fit_solve`` in one cycle.
   It sets ``fit_update`` only while ``update_pending`` is set, and
   ``fit_solve`` only on ``chain_finished``, which needs ``update_pending``
   clear. Both requests are registers on the same clock, and at any edge
   their next values come from the same ``update_pending``, so the cycle
   that would show the mutant never comes.
2. Even with both requests together, ``floor_value`` is read only in
   THRESHOLD. That state is reached from IDLE only through a solve that comes
   alone, and at that edge both designs load ``floor_value`` from
   PIVOT_FLOOR. A value taken early is overwritten before it is read.

Sign-off's own proof of the mutant gave no answer, so the mutant is counted
as a survivor and not as equivalent. We checked both
facts with a model checker (SymbiYosys 0.68 with Yosys 0.69, engine ``abc
pdr``), each on the unit alone with its inputs free, and each also on RTL
with a planted fault. These runs were made outside the repository, and the
table gives their figures. The same two properties are now committed as
``tests/proofs/fit_requests.sv`` (the sequencer) and
``tests/proofs/fit_floor.sv`` (the fit), with their planted faults and mutant
91 as patches against ECO 2's copy, and ``make proofs`` runs them on that
copy. Their verdicts there are those of the table (run ``proofs_02``).

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Property
     - RTL
     - Result
   * - the sequencer, from its first reset on: never ``fit_update`` and
       ``fit_solve`` together
     - ECO 2's copy
     - proved, 2 s
   * -
     - ``chain_finished`` without ``!update_pending`` (planted fault)
     - counterexample at step 17, 3 s
   * - the fit, from its first reset on: in THRESHOLD, ``floor_value`` equals
       PIVOT_FLOOR as taken by the last solve accepted in IDLE
     - ECO 2's copy
     - proved, 12 s
   * -
     - mutant 91, written by hand
     - proved, 13 s
   * -
     - no load of ``floor_value`` at a solve (planted fault)
     - counterexample at step 935, 211 s

The floor itself is tested by the bench. Run samefreq_band100 takes 64
entries at one frequency. The normal matrix is then of rank one, so its
pivots after the first come close to the diagonal load, and some fall under
the case's floor of 1.75 times the load. The run checks STATUS and the
coefficients against the reference model, which expects that fit to fail.

Runs on the RTL by hand
-----------------------

Each row is the bench built by the simulator from the copy's file list with
its own ``iqc_fit.v``, run with the twelve plusargs of the copy's
``design.json`` and the level's extra run (``+test=strobe_interval
+seed=13``), each with ``+period_ns=0.9042``. Mutant 91 was written by moving
the ``floor_value`` load out of the ``else if`` into an ``if (!fit_clear &&
fit_solve)`` of its own. The fourth row's RTL prints a line whenever the fit
is in IDLE with an update and a solve and no clear. The same line with the
update left out of its condition printed at each solve in run third, so the
print works.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Fit RTL
     - Runs passed
     - First error
   * - ECO 2's copy
     - 13 of 13
     -
   * - mutant 91
     - 13 of 13
     -
   * - no load of ``floor_value`` at a solve
     - 12 of 13
     - samefreq_band100: ``case samefreq: STATUS 00000012 at the end of the
       run, expected 0000011a`` (FIT_FAIL and CHAIN_FAIL clear), then the
       eight taps of chain 0
   * - ECO 2's copy with the print
     - 13 of 13
     - no print in any run

Mutant figures
--------------

No test was added, so there is no second mutant run. The figures of run
eco2_mutant91_01 equal those of eco2_01.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Draw
     - Caught
     - Proved equivalent by sign-off
     - Survivors
   * - all
     - 29 of 30 (96.7%)
     - 1 (29)
     - 27 (reset value of ``u_fit.mul_x``)
   * - control
     - 18 of 20 (90%)
     - 2 (105, 107)
     - 91, and 97 (bit 10 of ``u_sequencer.latency1``)

What failed or went unchecked
-----------------------------

* The run's lock check failed: ``signoff/iqc_rect.limits.toml`` is among the
  locked files but not in this checkout. The design, bench and mutant checks
  passed.
* Mutant 91 stays a survivor here and on any level whose draw picks it, since
  no test at the ports can catch it.
* The model-checker runs use one clock with the clock gates passing it
  through, and leave the macros' read data free. This holds for the
  committed proofs too.
* Survivors 27 and 97 were not looked at in this run.
