Proofs of mutant 91 on ECO 2's copy
===================================

ECO 2's surviving control mutant 91 is kept as equivalent at the ports on
the argument of *Holsworthy-IQC verification*, section Mutants (Floor value
taken beside an update). Its two steps were first checked by hand in run
eco2_mutant91_01. This run is ``make proofs`` at commit 2073430, after
``make eco2-copy``, with the two proofs now in ``tests/proofs`` and run on
``build/eco2/src/rtl``. The release's four proofs ran on ``rtl/`` as before.
SymbiYosys 0.68 and Yosys 0.69 (read_slang, engine ``abc pdr``) ran the 13
runs one at a time in 224 s, and the target exited 0::

    proofs on rtl, each also on RTL with its planted fault:
    PROOF fit_rx_read proof PASS proved in 5 s
    PROOF fit_rx_read fault PASS counterexample at fit_rx_read.sv:24.25-24.46 step 967 in 51 s
    PROOF capture_go proof PASS proved in 3 s
    PROOF capture_go fault PASS counterexample at capture_go.sv:11.9-11.48 step 18 in 2 s
    PROOF capture_copy proof PASS proved in 29 s
    PROOF capture_copy fault PASS counterexample at capture_copy.sv:22.30-22.55 step 22 in 4 s
    PROOF capture_first_cycle proof PASS proved in 1 s
    PROOF capture_first_cycle fault PASS counterexample at capture_first_cycle.sv:19.9-19.35 step 2 in 2 s
    proofs on build/eco2/src/rtl, each also on RTL with its planted fault and fit_floor on its mutant:
    PROOF fit_requests proof PASS proved in 2 s
    PROOF fit_requests fault PASS counterexample at fit_requests.sv:19.9-19.45 step 17 in 2 s
    PROOF fit_floor proof PASS proved in 9 s
    PROOF fit_floor fault PASS counterexample at fit_floor.sv:26.9-26.42 step 935 in 104 s
    PROOF fit_floor mutant PASS proved in 9 s

.. list-table::
   :header-rows: 1
   :widths: 18 8 38 36

   * - Proof
     - Step
     - Property
     - Planted fault
   * - ``fit_requests``
     - 91, 1
     - the sequencer never raises ``fit_update`` and ``fit_solve`` together
     - ``chain_finished`` without ``!update_pending``
   * - ``fit_floor``
     - 91, 2
     - in THRESHOLD ``floor_value`` equals PIVOT_FLOOR as taken by the last
       solve accepted alone in IDLE, also on mutant 91
     - no load of ``floor_value`` at a solve

The copy's sequencer uses ``read_done`` before its declaration, and the
reader refused it without ``--allow-use-before-declare``::

    iqc_sequencer.v:284:24: error: identifier 'read_done' used before its declaration

The verdicts and steps of the two new proofs are those of the hand runs. A
first ``make proofs`` on the same proofs, before the change that reports a
failed copy or patch as such, gave the same 13 verdicts in 437 s while other
model-checker runs loaded the machine. Its ``fit_floor``
fault took 311 s, against 104 s here, and ``capture_copy``'s counterexample
came at step 21 instead of 22 (20 in run proofs_01). In the hand runs the
fit's fault with the read data held at 0 had no answer after 235 s, when it
was stopped, while the same run with free data found the counterexample in
211 s, so the committed fault run leaves the data free.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``fit_floor`` planted fault
     - This run
     - First run
   * - Verdict
     - counterexample at step 935
     - counterexample at step 935
   * - Time
     - 104 s
     - 311 s

Not checked here: the proofs use one clock, the clock gates pass it
through, and the macros' read data is free. The run on mutant 91 uses the
mutant written by hand as a patch (the ``floor_value`` load moved into an
``if (!fit_clear && fit_solve)`` of its own), not sign-off's mutated file.
The four release proofs were not run on ECO 2's copy, and the new proofs
were not run on the rectangular derivative's build, which reads the same
RTL.
