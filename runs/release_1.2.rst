Release 1.2 run
===============

A fresh clone of commit 759f6bd, with an empty ``HOME`` on 15 cores, ran::

   make signoff SIGNOFF_FLAGS=--release                                      # 64 min 18 s
   make views views-readback views-readback-eco1 views-readback-fast picture  # 6 min 22 s

The first rebuilt the three levels from the RTL to the GDS and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL iqc_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

With the release bars a pending row does not count, so the grade's four open
items of ``tb/pending`` fail: the heldclock run, and coverage, mutants and
gate simulation, which need it (``runs/fast_layout_01.rst``). Every other
check of the grade passed, the frozen pins, the goals and its planted fault
included. The target therefore exits 1. The project's twelve checks and the
mode-switch simulation passed on all three databases, the grade's at its
406.9 ps limit and both ECO databases with the strobes stopped at two
switches.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - iqc
     - iqc_eco1
     - iqc_fast
   * - Verdict with ``--release``
     - PASS
     - PASS
     - FAIL (heldclock)
   * - Setup / hold slack (ps)
     - 31.5 / 17.1
     - 31.5 / 17.1
     - 29.3 / 17.0
   * - IR drop, power (estimates)
     - 2.39%, 53.1 mW
     - 2.39%, 53.1 mW
     - 2.60%, 59.1 mW
   * - ``final.odb`` sha256
     - 13b4c0e0...
     - f3f4859b...
     - 67129763...

The release's and the ECO's databases equal those of releases 1.0 and 1.1 byte
for byte, and the grade's equals that of the working build
(``runs/fast_layout_02.rst``). The second command wrote the views of each level
with its manifest and read each back within 5 ps of its final reports, and the
three pictures equal the committed ones.
