First routed grade and its sign-off
===================================

The grade's layout ran from the repaired placement of ``fast_place_02`` (its
middle column) through the release's tree, repair, routing, ECO and final
stages, in 3 min 7 s at 8 threads. The final reports gave func_A setup at SS
+22.0 ps and hold at FF +17.7 ps. ``signoff run signoff/iqc_fast.toml`` took
24 min 17 s and ended SIGNOFF FAIL, with 24 checks passed::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[11]
    FAIL  bench        17 of 18 items passed
            fail run/test=heldclock,seed=11: BENCH FAIL
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed

Sign-off's setup slack was 26.7 ps and hold 16.1 ps.

The port buffer of ``hwdata[11]`` had been taken out by the placement repair
and the net rebuffered, so an OR5 gate sat on the port. The repair now keeps
every buffer (``fast_place_02``).

The heldclock run fails at 813.8 ps only. The bench's half periods round to
407 and 678 ps, so clk_a and clk_b rising edges fall on the same picosecond
every 552 ns when clk_b's offset is odd, as it is for seed 11. A copy of the
bench with a print at each such edge showed 96 of them, and each of the 10
reports "a datapath output changed on the other clock during a tone" came 10
ps after one. The port checker counts a change at a shared edge as clk_a's.
No output changed off a clk_b edge. The testbench is locked for the grade, so
the run stays in ``tb/pending``, and coverage, mutants and gate simulation,
which need every run to pass, stand there with it. The grade's review (G1 in
the design review) found the same cause and more seeds that fail from it.
