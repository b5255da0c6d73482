Release 1.3 run
===============

A fresh clone of commit e60e42d, tagged ``v1.3``, with an empty ``HOME`` on 15
cores, ran::

   make signoff SIGNOFF_FLAGS=--release                                      # 62 min 5 s
   make views views-readback views-readback-eco1 views-readback-fast picture  # 5 min 37 s

The first rebuilt the three levels from the RTL to the GDS and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels

``tb/pending`` is empty and ``signoff/pending`` is not present, so every check
ran with the release bars. It is the grade's first SIGNOFF PASS: its bench,
coverage, mutants and gate simulation pass with the bench of release 1.3
(``bench_01``). The project's checks (75 lines ending PASS) and the
mode-switch simulations passed on all three databases, and the target exited
0.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - iqc
     - iqc_eco1
     - iqc_fast
   * - Setup at SS, func_A / func_B / shift (ps)
     - 31.5 / 281.4 / 568.4
     - 31.5 / 281.3 / 568.0
     - 29.3 / 216.7 / 451.4
   * - Hold (ps)
     - 17.1
     - 17.1
     - 17.0
   * - Mutants killed, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 97.55% / 95.92%
     - 97.56% / 95.93%
     - 97.56% / 95.81%
   * - Planted faults caught
     - 10 of 10
     - 1 of 1
     - 2 of 2
   * - Shorter strobe lost in the pause sweep (phases, figure only)
     - 14
     - 14
     - 10
   * - clk_dp skew / insertion (ps), SLVT share
     - 18.9 / 229.8, 13.65%
     - 18.9 / 229.8, 13.64%
     - 19.9 / 234.9, 16.31%
   * - IR drop, power (estimates)
     - 2.39%, 53.1 mW
     - 2.39%, 53.1 mW
     - 2.60%, 59.1 mW
   * - clk_dp pulse in the mode-switch simulation (limit)
     - 452.1 ps (452)
     - 452.1 ps (452)
     - 406.9 ps (406.9)
   * - ``final.odb`` sha256
     - 13b4c0e0...
     - f3f4859b...
     - 67129763...

The three databases equal those of releases 1.0, 1.1 and 1.2 byte for byte,
built through the stage template that now serves the release and the grade.
The survivors are the three mutants that the verification document keeps
(section Mutants). The second command wrote each level's views with its
manifest and read each back within 5 ps of its final reports, and the three
pictures equal the committed ones.

From its 3rd to its 27th minute the seed regressions of ``bench_01`` ran
beside it on 6 cores, in another build, so its times are a little long. CI was
not part of this run; it ran on the commit that followed with this record.
