Release 1.5
===========

A fresh clone of b6a7dfa (tagged ``v1.5``) with an empty ``HOME`` ran ``make
signoff SIGNOFF_FLAGS=--release`` in 119 min 16 s, with CI on another clone of
the same commit beside it for its first 19 minutes and the views of the
integrator's build beside it for 21 minutes. The five sign-off runs ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_lp_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``tb/pending`` holds two rows of the project's own, ``lp_clock_phase`` and
``eco2_clock_phase``, under keys without a colon. The lock check accepted
them, and ``--release`` did not fail on them.

The three older databases are unchanged (final.odb sha256 13b4c0e0...,
f3f4859b... and 67129763...). The low-power build's final.odb (c96e3b46...)
and ECO 2's (8b8a3caf...) equal those of the recorded runs lp_spares_01 and
eco2_01 byte for byte, and so do their DEFs and ECO 2's netlist.

The project's checks passed on the release's, ECO 1's and the grade's
databases. On the low-power build and on ECO 2 every check passed but
``clock_phase``::

   CHECK clock_phase FAIL 418.9 419.1

which fails ``make checks-lp`` and ``make checks-eco2`` and with them the make
target, as tb/pending lists. The spare check passed (``CHECK spare_cells
PASS 25.26 30.0``). The
mode-switch simulation passed on all five databases (``CHECK mode_switch
PASS 452.1 452``, 406.9 ps in the grade), ECO 2's strobe-interval runs passed
all 85 (``CHECK strobe_interval PASS``), and the unit proofs of the
low-power build and the netlist proofs of every level passed before the
sign-off runs. The make target ended with exit 2.

CI on a fresh clone of b6a7dfa with an empty ``HOME``: ``ci: 16 passed, 0
failed`` in 18 min 37 s, beside the release run.

Then ``make views views-readback views-readback-eco1 views-readback-fast
views-readback-lp views-readback-lp-eco2 picture`` ran for 13 min 2 s. Every
level's views were written, each mode with an SDC view at each corner, and
all five read-backs passed::

   Result: PASS, every figure present and within 5.0 ps

The low-power build's picture equals the committed ``doc/layout_lp.png``. The
release's and the grade's pictures differ from the committed ones by a few
bytes, since the picture script now draws the spare clusters' legend only
where a DEF has spares. The committed copies are the ones this run made.

Not run in the release run: a seed regression of the low-power build and of
ECO 2, and the views of the integrator's build were made from the same
databases before it (every read-back passed there too).
