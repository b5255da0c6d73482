Release 1.6
===========

A fresh clone of f105447 (tagged ``v1.6``) with an empty ``HOME`` ran ``make
signoff SIGNOFF_FLAGS=--release`` in 140 min 37 s, with CI on other clones
beside it in its first 23 minutes and from its 35th to its 55th minute. The six sign-off runs ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_lp_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The five older databases are unchanged (final.odb sha256 13b4c0e0...,
f3f4859b..., 67129763..., c96e3b46... and 8b8a3caf...). The derivative's
final.odb (c183d434...) and final DEF equal those of its recorded run rect_01
byte for byte.

The project's checks passed on every database but for ``clock_phase`` on the
low-power build and on ECO 2, as ``tb/pending`` lists::

   CHECK clock_phase FAIL 418.9 419.1

On the derivative all 14 checks passed, among them::

   CHECK clock_insertion PASS 284.7 350.0
   CHECK clock_skew PASS 23.8 80.0
   CHECK clock_phase PASS 420.9 419.1
   CHECK spare_cells PASS 24.17 30.0
   CHECK clock_sink_reach PASS 244.6 250.0

Every check line now gives its run time. The mode-switch simulation passed on
all six databases, on one simulator thread, against its 1,200 s limit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Pulse (limit)
     - Run time
   * - ``iqc``
     - 452.1 ps (452)
     - 80 s
   * - ``iqc_eco1``
     - 452.1 ps (452)
     - 74 s
   * - ``iqc_fast``
     - 406.9 ps (407)
     - 80 s
   * - ``iqc_lp``
     - 452.1 ps (452)
     - 89 s
   * - ``iqc_lp_eco2``
     - 452.1 ps (452)
     - 81 s
   * - ``iqc_rect``
     - 452.1 ps (452)
     - 151 s

ECO 2's strobe-interval runs (36 s), the hold-off's tone generator bench and
its reset runs (17 s) passed, and the unit proofs of the low-power build and
the netlist proofs of every level, the derivative's among them, passed before
the sign-off runs. The make target ended with exit 2, for ``clock_phase``.

CI on a fresh clone of f105447 with an empty ``HOME``: ``ci: 19 passed, 0
failed`` in 1,375 s (22.9 min), over the 20-minute aim, beside the release
run. Main's next commits run the four early sign-off runs side by side in one
step, and CI on a fresh clone of 5c4b1ad gave ``ci: 16 passed, 0 failed`` in
1,188 s, also beside the release run.

Then ``make views views-readback views-readback-eco1 views-readback-fast
views-readback-lp views-readback-lp-eco2 views-readback-rect picture`` ran in
the same clone for 16 min 54 s. Every level's views were written, and all six
read-backs passed::

   Result: PASS, every figure present and within 5.0 ps

The pictures of the five older levels equal the committed ones. The
derivative's differs: the copy in the tagged commit was drawn from its first
routed database, before the port buffers were held (rect_01), so the picture
that this run drew is committed after the tag.

Not run in the release run: ``make proofs``, the seed regressions and the
self-tests, which ran on their own (proofs_02, proofs_03, bench_02).
