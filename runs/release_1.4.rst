Release 1.4
===========

A fresh clone of 9db92f4 (tagged ``v1.4``) with an empty ``HOME`` ran ``make
signoff SIGNOFF_FLAGS=--release`` in 86 min 5 s, with CI on another clone of
the same commit beside it for its first 18 minutes. The four sign-off runs
ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three released databases are unchanged (final.odb sha256 13b4c0e0...,
f3f4859b... and 67129763...), and the low-power build's equals the one of its
recorded run (f2098b00...). The low-power build's power is 44.635 mW, setup
+32.0 ps and hold +16.8 ps, as in lp_signoff_01.

The project's checks passed on the release's, ECO 1's and the grade's
databases. On the low-power build every check passed but ``clock_phase``::

   CHECK clock_phase FAIL 418.8 419.1

which fails ``make checks-lp`` and with it the make target (exit 2), as
lp_tree_01 records. The mode-switch simulation passed on all four databases
(``CHECK mode_switch PASS 452.1 452``, 406.9 ps in the grade), and the unit
proofs of the low-power build and the netlist proofs of every level passed
before the sign-off runs.

CI on a fresh clone of 9db92f4 with an empty ``HOME``: ``ci: 14 passed, 0
failed`` in 17 min 41 s.

Then ``make views views-readback views-readback-eco1 views-readback-fast
views-readback-lp picture`` ran for 9 min 30 s. The views and read-backs of
the release, ECO 1 and the grade passed, every figure within 5 ps. The
low-power build's views were written, its Liberty views with its power, and
its read-back failed on one figure::

   shift   FF      setup WNS                      684.9      678.2    -6.7  FAIL

a setup slack of 678 ps read back 6.7 ps lower than the final report, beyond
the 5 ps tolerance; every other figure of the level agreed. make stopped
there, so ``make picture`` did not run, and ``doc/layout_lp.png`` was not
made. Both are open.
