Proof of mutant 27 on ECO 2's copy
==================================

Sign-off's mutant run of ECO 2's copy, and the rectangular derivative's,
which reads the same RTL, leaves three survivors: 27 in the draw over all
modules, and 91 and 97 in the control draw. 91 was proved equivalent at the
ports in run proofs_02. The two others are::

    27,all,survived,,".../eco2/src/rtl/iqc_fit.v:480: bit 1 of a constant inverted in
      'if (!rst_n) begin', in the logic of u_fit.mul_x (Yosys's $mux, pin A, bit 1 of 17)"
    97,control,survived,,".../eco2/src/rtl/iqc_sequencer.v:993: bit 10 of the value after
      'if (!rst_n) begin' stuck at 0, in the logic of u_sequencer.latency1 (Yosys's $mux, pin Y, bit 10 of 16)"

We looked for a stimulus that shows either of them at the ports and found
none, so neither gets a new bench test. Mutant 27 resets ``mul_x`` to 2.
``mul_x`` is read only by ``product``, and until the first operand load
after a reset ``mul_y`` is still 0, so the product is 0 whatever ``mul_x``
holds. The load then gives both designs the same factor. Mutant 97 is the
release's survivor of the same name, and the argument of *Holsworthy-IQC
verification*, section Mutants (Result latency bit 10), carries over. The
copy keeps two lanes, and ECO 2's patches leave the latency counters and
the way they are sampled as they were. Every unmutated bench run in the
derivative's sign-off run (136 logs) prints a worst result latency of 862
cycles, below the 1,024 at which the mutant differs.

The step of 27 that needs the fit's behaviour is now a proof,
``tests/proofs/fit_operand.sv``: from the first reset on, until the first
operand load after the last reset, ``mul_y`` and ``product`` are 0. It runs
on the copy, on the copy with mutant 27 (a patch written by hand, the reset
value ``17'sd2``), and on the copy with a planted fault that leaves
``mul_y`` out of the reset. ``make proofs`` ran all 16 runs one at a time,
with the files of commit ac0273e and after ``make eco2-copy``, in 5 min
58 s while a release run loaded the machine, and exited 0::

    proofs on rtl, each also on RTL with its planted fault:
    PROOF fit_rx_read proof PASS proved in 4 s
    PROOF fit_rx_read fault PASS counterexample at fit_rx_read.sv:24.25-24.46 step 967 in 55 s
    PROOF capture_go proof PASS proved in 2 s
    PROOF capture_go fault PASS counterexample at capture_go.sv:11.9-11.48 step 18 in 3 s
    PROOF capture_copy proof PASS proved in 12 s
    PROOF capture_copy fault PASS counterexample at capture_copy.sv:22.30-22.55 step 20 in 3 s
    PROOF capture_first_cycle proof PASS proved in 1 s
    PROOF capture_first_cycle fault PASS counterexample at capture_first_cycle.sv:19.9-19.35 step 2 in 1 s
    proofs on build/eco2/src/rtl, each also on RTL with its planted fault and fit_floor fit_operand on its mutant:
    PROOF fit_requests proof PASS proved in 1 s
    PROOF fit_requests fault PASS counterexample at fit_requests.sv:19.9-19.45 step 17 in 3 s
    PROOF fit_floor proof PASS proved in 7 s
    PROOF fit_floor fault PASS counterexample at fit_floor.sv:26.9-26.42 step 935 in 246 s
    PROOF fit_floor mutant PASS proved in 8 s
    PROOF fit_operand proof PASS proved in 4 s
    PROOF fit_operand fault PASS counterexample at fit_operand.sv:25.9-25.33 step 1 in 3 s
    PROOF fit_operand mutant PASS proved in 5 s

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - proofs_02
     - This run
     - Change
   * - runs
     - 13
     - 16
     - ``fit_operand`` proof, fault and mutant
   * - ``fit_floor`` fault
     - step 935, 104 s
     - step 935, 246 s
     - same verdict, slower on the loaded machine
   * - ``capture_copy`` fault
     - step 22
     - step 20
     - same verdict
   * - whole target
     - 224 s
     - 358 s
     -

The planted fault of ``fit_operand`` is met in the first cycle out of
reset, where ``mul_y`` holds its free start value. It shows that the check
fails when ``mul_y`` can be nonzero before a load, and not that it would
see a load of ``mul_y`` without ``mul_x``.

Not checked here: no proof was run for 97, whose bound needs the
correlator, the solver and the sequencer together over some 860 cycles.
Its argument rests on reasoning and on the 862-cycle figure, and the
release's bit-9 fault of the PERF0 check was not run on ECO 2's copy. The
proofs use one clock with the clock gates passing it through, and the
macros' read data is free. The mutant task uses the hand-written patch,
not sign-off's mutated netlist. Nothing in ECO 2's patches, the locked
bench or the sign-off configurations was changed, and sign-off's mutant
check still counts 27, 91 and 97 as survivors.
