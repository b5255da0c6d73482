Seed regression of the low-power build and ECO 2
=================================================

Until this run the low-power build and ECO 2 had passed their 12 bench runs
with sign-off's seeds only. We ran the regression of ``bench_01`` on both, as
bench_01 ran the grade at 904.2 ps: every run of the copy's ``design.json``
over seeds 1 to 40 at clk_a 904.2 ps, 480 runs a copy. The run was made at
commit 8e6a42c, whose RTL, bench, patches, model and cases equal those of
release 1.5 (b6a7dfa). The three bench files are release 1.3's (e60e42d) with
ECO 1's patch, and ECO 2's patch on top for ECO 2.

The two commands were::

   make seed-regression-lp REGRESSION_JOBS=4
   make seed-regression-eco2 REGRESSION_JOBS=4

Each makes its own copy in ``build/regression/worktree/`` with the patches of
``make lp-copy`` or ``make eco2-copy`` in the same order, builds the bench
once and runs 4 simulations at a time with a 300 s time-out. A diff against
``build/lp/src`` and ``build/eco2/src`` found only the copy's folder in the
paths of ``design.json``. The tables ``seed_regression_lp.csv`` and
``seed_regression_eco2.csv`` are the ones the two commands wrote, copied
unchanged.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Passed, low-power build
     - Longest run (s)
     - Passed, ECO 2
     - Longest run (s)
   * - workload
     - 40 of 40
     - 3.1
     - 40 of 40
     - 3.2
   * - third
     - 40 of 40
     - 1.3
     - 40 of 40
     - 1.2
   * - deferred
     - 40 of 40
     - 1.9
     - 40 of 40
     - 2.0
   * - modeswitch
     - 40 of 40
     - 3.5
     - 40 of 40
     - 3.1
   * - resets
     - 40 of 40
     - 3.9
     - 40 of 40
     - 4.2
   * - handshake_resets
     - 40 of 40
     - 1.1
     - 40 of 40
     - 1.4
   * - coef_update
     - 40 of 40
     - 6.9
     - 40 of 40
     - 7.7
   * - status
     - 40 of 40
     - 0.1
     - 40 of 40
     - 0.1
   * - tones64
     - 40 of 40
     - 5.4
     - 40 of 40
     - 6.5
   * - samefreq_band100
     - 40 of 40
     - 5.8
     - 40 of 40
     - 8.1
   * - heldclock
     - 40 of 40
     - 1.8
     - 40 of 40
     - 2.0
   * - rate_drop
     - 40 of 40
     - 8.2
     - 40 of 40
     - 7.1
   * - all 12
     - 480 of 480
     -
     - 480 of 480
     -

The low-power build took 5 min 13 s (5 min 11 s of runs), and ECO 2 took
5 min 53 s (5 min 51 s of runs). Both ended::

   SEED REGRESSION PASS bench worktree: 480 of 480 runs passed

No run failed, so there is no failing seed to diagnose and ``tb/pending`` is
unchanged. The figures printed by the runs are the same on both copies and
agree with their sign-off runs: strobe to first tone 12 cycles in every run,
result latency 862 cycles, set read 1,024 cycles (1,536 in third, deferred
and rate_drop), and the workload 140,816 to 140,819 cycles with 4 strobes
missed. Rate apply took 4 or 5 hclk cycles, against 5 with sign-off's seed. The pause sweep lost the shorter strobe
in 5 to 15 phases, and never one of the ports' minimum length.

``make seed-regression-selftest`` passed after the change to the make
include. On the new target a 1 s time-out (``make seed-regression-lp
REGRESSION_RUNS=workload REGRESSION_LP_SEEDS=1-2 REGRESSION_TIMEOUT=1``)
counted both runs as time-outs and the target failed.

Not checked
-----------

* The runs are RTL simulations in the project's simulator. The netlists were
  not run over these seeds.
* ECO 2's test strobe_interval is not in ``design.json``, so the regression
  does not run it. ``make strobe-interval-eco2`` runs it with seeds 1 to 5.
* ECO 2's RTL is also that of the rectangular derivative, so this table stands
  for its RTL. No copy of the derivative was run.
