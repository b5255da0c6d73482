Low-power build: clock gates and the workload power
===================================================

Each step below ran the level from synthesis to the final database (about
four minutes at 8 threads), so every change was judged on the routed
database with sign-off's power check (``signoff run signoff/iqc_lp.toml
--only power``) rather than at placement. The release's figures are its power
check on the released database (53.065 mW). ``scripts/power_by_unit.py``
gives the tables from each check's instance table. The check adds 30.0 mW of
fixed macro budgets, which the component rows leave out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Workload power at TT (mW)
     - Release
     - No gate (aec0025)
     - First gates (b99fb47)
     - Every gate (413d5cf)
   * - Clock tree
     - 4.17
     - not kept
     - 2.98
     - 1.92
   * - Flip-flops
     - 9.76
     - not kept
     - 6.76
     - 3.63
   * - Combinational
     - 3.92
     - not kept
     - 3.93
     - 3.87
   * - Macros, with the budgets
     - 35.22
     - not kept
     - 35.22
     - 35.22
   * - power_mw
     - 53.07
     - 52.80
     - 48.90
     - 44.64

The first column after the release is the level with only the scan enable
patch, from its first whole sign-off run, whose power table was not kept. The
first gates are the correlator's, the capture unit's and the tone generator's.
The last column adds the solver's, the fit's, the sequencer's and the
coefficient store's, with the tree of lp_tree_01, and is the level's recorded
sign-off run (lp_signoff_01).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Flip-flop power by unit (mW)
     - Flip-flops
     - Release
     - First gates
     - Every gate
     - Gated flip-flops
   * - Correlator
     - 2,250
     - 3.39
     - 1.30
     - 1.30
     - 2,243
   * - Fit
     - 1,271
     - 1.64
     - 1.64
     - 0.24
     - 1,271
   * - Sequencer
     - 882
     - 1.17
     - 1.17
     - 0.54
     - 497
   * - Solver
     - 911
     - 1.15
     - 1.15
     - 0.09
     - 911
   * - Tone generator
     - 545
     - 1.10
     - 0.87
     - 0.87
     - 539
   * - Capture unit
     - 757
     - 1.05
     - 0.37
     - 0.38
     - 681
   * - AHB (hclk)
     - 291
     - 0.14
     - 0.14
     - 0.14
     - 0
   * - Coefficient store
     - 147
     - 0.08
     - 0.08
     - 0.04
     - 93

The level's correlator has 2,250 flip-flops against the release's 2,245: a
4-bit drain counter and the flag that opens the lane sums' gate. The gated
counts are the register bits behind each gate in the level's synthesis
(``make lp-gate-share``); the shares of cycles in which each gate is open are
in the specification, section The low-power build.

A gated flip-flop still draws power from its data and leakage, so the
tone generator, open 63% of the workload's cycles, keeps 0.87 of its 1.10 mW.
The clock tree gained 108 buffers (443 against 335), and its power fell from
4.17 to 1.92 mW, since the buffers under a closed gate do not switch. The
combinational power barely moved, because the logic's inputs were already
still while its registers were idle.

Not done: a threshold-voltage swap (leakage outside the macros is under
0.1 mW at TT) and the removal of repair buffers (0.45 mW in all), since the
power was met with 3.4 mW in hand.
