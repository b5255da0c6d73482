Proofs of the surviving mutants 24 and 93
=========================================

Two of the three surviving mutants are kept as equivalent at the ports on an
argument in *Holsworthy-IQC verification*, section Mutants. This run proves
its key steps with SymbiYosys 0.68 and Yosys 0.69 (read_slang, engine
``abc pdr``) on the frozen RTL in ``rtl/``. ``make proofs`` ran the four proofs
of ``tests/proofs`` and, for each, the same proof on a copy of the RTL with a
planted fault, which must give a counterexample. The eight runs took 78 s
together, one at a time on one core each, while a second proof run used
another core::

    PROOF fit_rx_read proof PASS proved in 3 s
    PROOF fit_rx_read fault PASS counterexample at fit_rx_read.sv:24.25-24.46 step 967 in 46 s
    PROOF capture_go proof PASS proved in 2 s
    PROOF capture_go fault PASS counterexample at capture_go.sv:11.9-11.48 step 18 in 2 s
    PROOF capture_copy proof PASS proved in 21 s
    PROOF capture_copy fault PASS counterexample at capture_copy.sv:22.30-22.55 step 20 in 1 s
    PROOF capture_first_cycle proof PASS proved in 1 s
    PROOF capture_first_cycle fault PASS counterexample at capture_first_cycle.sv:19.9-19.35 step 2 in 1 s

That second run was ``make proofs PROOF_RTL=DIR`` on a copy of ``rtl/`` with
ECO 1's RTL patch, which changes only the sequencer. All eight verdicts were
the same there, in 71 s. The patch leaves the places that read
``capture_busy_q`` and the rate-change condition as they were.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 40

   * - Proof
     - Step
     - Property
     - Planted fault
   * - ``fit_rx_read``
     - 24, 2
     - each load of RX read data follows a cycle with ``mem_read_rx`` = 1
     - read step 0 leaves the RX macro unread for an RX start word
   * - ``capture_go``
     - 93, 2
     - no go meets a set busy flag out of reset
     - ``armed`` kept at a tone start
   * - ``capture_copy``
     - 93, 3
     - ``capture_busy_q`` is 0 at a rate change point and at the end of
       RUN_ABORT
     - ``capture_busy`` not cleared by ``run_abort``
   * - ``capture_first_cycle``
     - 93, 4
     - in the capture unit's first cycle out of reset the sequencer is in
       reset and sends no go
     - the sequencer's combined reset without its register

The first ``make proofs`` failed on the fit's planted fault. With the
normal-equation macros' read data free in every cycle, the checker had not
decided it when the 900 s limit ended the run::

    PROOF fit_rx_read fault FAIL exit 124, no verdict after 900 s, see build/proofs/fit_rx_read.fault/sby.log

The first RX start word is loaded only in the second update, 967 cycles after
reset, because the first update finds the right-hand sides empty and reads
nothing. The fault run now holds that read data at 0 (``READ_DATA_ZERO`` in
``tests/proofs/macros.v``). A trace with zero data is one of the free model's
traces, so its counterexample is also one of the proof as it runs on the clean
RTL, which keeps the data free.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``fit_rx_read`` planted fault
     - Read data free
     - Read data 0
   * - Verdict
     - none, stopped at 900 s
     - counterexample at step 967
   * - Time
     - 900 s
     - 46 s

Not checked here: each fit proof asserts three loads, and only the start-word
load is seen to fail. A trial with the last tap's read left out of TAP_WRITE,
which follows a whole solve, gave no answer within 900 s, so that fault is not
part of the run. The proofs use one clock, so the hclk side's toggles and
every other unit's outputs change freely at each clk_dp edge, the clock gates
pass the clock through, and the macros are stand-ins whose read data the
proof leaves free. Steps 1 and 5 of 93 and steps 1, 3 and 4 of 24 are not
proved. Mutant 97 has no proof.
