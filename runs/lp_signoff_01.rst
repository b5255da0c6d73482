Low-power build: recorded sign-off
==================================

``signoff run signoff/iqc_lp.toml --record -j 8`` on the level's database of
commit 8d90582 (every gate, the tree of lp_tree_01), in 23 minutes, ended::

   SIGNOFF PASS iqc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Faults are not applicable because the level's review found no serious fault,
and record wrote the level's 22 rows into ``runs/signoff.csv``, committed in
9db92f4. An earlier whole run on the same database, without ``--record``,
ended with only record failing, and the first run of the level, with the scan
enable patch alone, failed its power goal at 52.80 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup / hold (ps), sign-off
     - SS
     - TT
     - FF
   * - func_A
     - 32.0 / 38.8
     - 191.9 / 26.3
     - 262.3 / 16.8
   * - func_B
     - 265.6 / 38.8
     - 443.9 / 26.3
     - 480.1 / 16.8
   * - shift
     - 512.8 / 40.0
     - 623.5 / 27.1
     - 681.7 / 16.8

Figures from the report: power 44.635 mW (logic 9.419 mW, macros 35.217 mW
with their budgets), 44,312 synthesized and 51,213 placed cells, die area
45,269 um2, static IR drop 2.26%, coverage 97.55% of lines and 95.16% of
branches, mutants 29 of 30 and 19 of 20 in control (survivors 27 in the fit
and 97 in the sequencer). Bench figures equal the release's: strobe to first
tone 12, set read 1,024 to 1,536, result latency 862, RATE_APPLIED 5 hclk
cycles. The clock-gating checks of the 24 new gates are among sign-off's
slack items and pass. Its equivalence check notes that 575 of 23,124
compare points rest on random cycles, as for the release; the project's
proofs of the level's synthesis, placed and final netlists are full.

``make checks-lp`` on the same database::

   CHECK clock_insertion PASS 249.1 350.0
   CHECK clock_skew PASS 20.5 80.0
   CHECK clock_phase FAIL 418.8 419.1
   CHECK slvt_share PASS 12.07 35
   CHECK floorplan_def PASS 54.7 54+-2
   CHECK strobe_to_tone_netlist PASS 12 16
   CHECK clock_pulse_netlist PASS 452.1 452
   CHECK scan_shift PASS 16 16
   CHECK reset_x_netlist PASS 0 0

The RTL checks (strobe to tone, clock pulse, unknowns after reset) passed too.
The phase floor is missed by 0.3 ps (lp_tree_01). ``make lp-gate-share``
measured the gates' shares of the workload's 144,214 clk_dp cycles, which
the specification's section The low-power build lists. ``make idle-power``
and ``idle-power-lp`` estimated the idle block, clocks running and no run, at
15.76 mW for the release and 4.37 mW for the level, without the macros'
budgets, over a 5 us window with every pin annotated.

The unit proofs against ECO 1 (``make lp-unit-proofs``) gave EQUIVALENT for
the solver, fit, sequencer and coefficient store. The correlator's proof gave
NOT-EQUIVALENT at ``corr_i_im[0]``, from any power-up and also with 12 cycles
of reset, with the lane sums as suspects. Replayed in simulation, the
difference needs a read response while the correlator is idle, which loads
ECO 1's read-data register but not the level's, and a later slot whose first
response is missing. The capture unit answers each read exactly two cycles
later and clears both on the run reset, so the block cannot do this. With the
read channel modelled that way in the wrapper, the proof was undecided after
900 s. A side-by-side simulation of both correlators with the capture unit's
responses, 12 million cycles over eight seeds with aborts and short resets,
showed no difference. The capture unit's was undecided
(no difference found after a reset), and the tone generator's was undecided
in both modes within its 10-minute budget. A proof of the whole design against
ECO 1, with every gate in, was undecided as well.
