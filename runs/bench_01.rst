Testbench change for the shared clock edges and the strobe length
=================================================================

Release 1.2's grade failed its heldclock run at clk_a 813.8 ps, and its review
found 4-cycle strobes lost in the clk_dp pause of a rate switch (*Holsworthy-IQC
design review*, section 1,228.8 MHz grade, G1 and G2). The bench was changed at
commit 26f9765, as *Holsworthy-IQC verification*, section Testbench
change for release 1.3, describes. This record holds the seed regression before
and after, run with ``make seed-regression`` (6 jobs, 300 s time-out a run).

Before: release 1.2's bench
---------------------------

``make seed-regression BENCH_REV=v1.2 REGRESSION_RUNS="heldclock modeswitch
samefreq_band100 resets coef_update rate_drop"`` ran the runs that G1 and G2
touch, 530 runs in 5 min 34 s, and 398 passed (``seed_regression_v1.2.csv``).
Each class below is that of the run's first error.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 10 22 24

   * - Set, clk_a
     - Run
     - Seeds
     - Passed
     - Failure class (count)
     - Example seed and first error
   * - grade, 904.2 ps
     - all six
     - 40 each
     - 40 each
     -
     -
   * - grade, 813.8 ps
     - heldclock, modeswitch, samefreq_band100, resets, coef_update
     - 40 each
     - 20 each
     - shared-edge attribution, G1 (20 each)
     - 1: "a datapath output changed on the other clock during a tone"
   * - grade, 813.8 ps
     - rate_drop
     - 40
     - 9
     - G1 (20), strobe lost in the switch pause, G2 (11)
     - 1 as above; 2: "request against the strobe: STROBES_MISSED 6, the
       bench saw 7 strobes start no tone"
   * - release, 904.2 ps
     - heldclock, samefreq_band100, resets, coef_update
     - 10 each
     - 10 each
     -
     -
   * - release, 904.2 ps
     - modeswitch
     - 10
     - 9
     - strobes held with a tone armed (1)
     - 8: "rate 1 not applied at an idle point (STATUS 00001011)"

The G1 failures are exactly the seeds whose clk_b offset is an odd number of
picoseconds (1, 3, 6, 8, 11, ... 39), at which clk_a and clk_b rise together
every 551.892 ns. Each first error comes 10 ps after such an edge, where the
port checker counted a clk_b change for clk_a. G2 fails in seeds 2, 9, 12, 15,
17, 23, 25, 28, 30, 33 and 38 at 813.8 ps, and G1's first errors hide it in 9
more. At the release, modeswitch seed 8 requests rate B after a tone, once the
next tone is armed, and holds the strobes. Release 1.0 keeps that tone for its
strobe (*Holsworthy-IQC specification*, section Rate changes, subsection
Release 1.0), so the bench's 40 us wait ran out. This is a fault of the bench,
not of the design: the same seed passes on ECO 1, which drops the armed tone.

``make seed-regression BENCH_REV=bae3652``, the last commit before the change,
whose bench equals release 1.2's, ran all 1,070 runs in 6 min 52 s: 938
passed, and the rest failed only in these classes and seeds
(``seed_regression_v1.2_all.csv``).

After: release 1.3's bench
--------------------------

``make seed-regression BENCH_REV=e60e42d``, the bench of the commit tagged
``v1.3``, ran every run of both ``design.json`` lists, 1,070 runs in 8 min 4 s,
and all passed (``seed_regression_1.3.csv``). The longest run was 9 s.
``make seed-regression-selftest`` then counted a log cut before its verdict
and a removed log as failures, and failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Set, clk_a
     - Runs
     - Seeds
     - Passed
   * - grade (ECO 1's RTL and bench), 904.2 ps
     - 12
     - 1 to 40
     - 480 of 480
   * - grade, 813.8 ps
     - 12
     - 1 to 40
     - 480 of 480
   * - release, 904.2 ps
     - 11
     - 1 to 10
     - 110 of 110

No failure is left to explain, and none is a design fault, so ``tb/pending``
is empty. In the sign-off runs of seed 4 the pause sweep made 432 trials at
813.8 ps and 436 at 904.2 ps, and lost no strobe of the ports' minimum length.

Not checked
-----------

* The regression runs in the project's simulator. Sign-off's simulator ran the
  sign-off seeds only, and its random waits differ, so the sweep's counts of
  lost shorter strobes differ between the two for the same seed (10 and 7 in
  the grade's modeswitch run).
* The classes go by the first error of a run, so a run with two causes is
  counted once.
