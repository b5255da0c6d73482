========
Releases
========

Holsworthy-IQC is handed to chip integration as a flat hard block with its top
``iqc_top``, at up to five sign-off levels: the release (``iqc``), ECO 1 on
the release's routed database (``iqc_eco1``), the 1,228.8 MHz grade
(``iqc_fast``), the low-power build (``iqc_lp``) and ECO 2 on the low-power
build's routed database (``iqc_lp_eco2``). A release is one commit. A fresh
clone of it, with an empty ``HOME`` on 15 cores, rebuilds every level from the
RTL to the GDS with ``make signoff SIGNOFF_FLAGS=--release``, and then writes
the views and the pictures. With ``--release`` a pending item fails its
check. A level is signed off only where its sign-off ends SIGNOFF PASS.

Release 1.5
===========

Release 1.5 is commit b6a7dfa, tagged ``v1.5``, and its run is
``release_1.5``. It gives the low-power build 33 clusters of spare cells for
fixes in metal alone, and makes the first such fix, ECO 2, on its routed
database as level ``iqc_lp_eco2``. ECO 2 holds off the next tone and a
deferred third capture until the front end's loopback bound D = 14 has
passed, so a strobe that comes while samples of a stopped tone are still in
the channel is ignored and counted in STROBES_MISSED instead of shifting the
next tone's captures. The release's, ECO 1's and the grade's databases are
unchanged.

A fresh clone with an empty ``HOME`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 119 min 16 s and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_lp_eco2: 31 passed; not applicable: antenna, rebuilt, levels

All five levels are signed off. ``tb/pending`` lists the one miss of the
project's own checks: the shortest clk_a low phase at the sinks of the
low-power build and of ECO 2 is 418.9 ps against the release's 419.1 ps, so
``clock_phase`` fails there and the make target exits 2. The mode-switch
simulation passed on all five databases, and every level's views read back
within 5 ps of its reports (``release_1.5``).

For chip integration, the release, ECO 1 and the grade are unchanged but for
their views, which now have an SDC for each mode at each corner
(lp_views_01). The low-power build keeps its pins, budgets and power, with
spare clusters placed as the integration notes' section The low-power build
gives. ECO 2 needs the front end to return every loopback sample within
D = 14 clk_dp edges of the first edge at which ``tone_valid`` is 0, and
SETTLE_A and SETTLE_B of at least 20. Its views are in ``build/eco2/views``.

Release 1.4
===========

Release 1.4 is commit 9db92f4, tagged ``v1.4``, and its run is
``release_1.4``. It adds the low-power build (``iqc_lp``): ECO 1's design with
24 clock gates on register groups while their units are idle, in the
release's outline, pins and macro places, at 44.64 mW of workload power
against the release's 53.07 mW. The release's, ECO 1's and the grade's
databases are unchanged.

A fresh clone with an empty ``HOME`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 86 min 5 s and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``tb/pending`` is empty, so all four levels are signed off. The project's
checks passed on the three earlier databases and on the low-power build but
for its clock phase (418.8 ps against the release's 419.1 ps), and the
mode-switch simulation passed on all four. The low-power build's views read
back within 5 ps but for its shift setup at FF (6.7 ps), and its picture was
not made (``release_1.4``).

For chip integration, the release, ECO 1 and the grade are unchanged. The
low-power build has the release's pins and timing budgets, its own views in
``build/lp/views`` whose Liberty carries its power, and the integration
notes' section The low-power build.

Release 1.3
===========

Release 1.3 is commit e60e42d, tagged ``v1.3``, and its run is
``release_1.3``. It signs off the 1,228.8 MHz grade, which release 1.2 left
one step short, and changes nothing in the design: the RTL, constraints,
floorplan and layout scripts are those of release 1.2, and the three final
databases equal those of releases 1.0, 1.1 and 1.2 byte for byte.

The change is in the testbench (*Holsworthy-IQC verification*, section
Testbench change for release 1.3, and ``bench_01``). At an instant where clk_a
and clk_b rise together, which happens every 551.892 ns at 813.8 ps, the
bench now takes the clock it runs clk_dp on, and every TDD strobe is held for
the ports' minimum of 5 clk_a or 3 clk_b cycles. The modeswitch run ends with a
sweep of strobes of exactly that minimum across the clk_dp pause of rate
switches, and catches the planted fault of a strobe that is neither counted
nor started. A seed regression, ``make seed-regression``, runs seeds 1 to 40
of every run at both clk_a periods on the grade's RTL and seeds 1 to 10 on the
release's. The make rules build the release and the grade from one stage
template and the equivalence proofs from one function, and ``.ci/run`` counts
the steps it ran.

A fresh clone with an empty ``HOME`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 62 min 5 s and ``make views views-readback
views-readback-eco1 views-readback-fast picture`` in 5 min 37 s, and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels

``tb/pending`` is empty, so all three levels are signed off. The project's
checks and the mode-switch simulations passed on all three databases, every
view read back within 5 ps, and the three ``final.odb`` files have the sha256
sums of release 1.2 (13b4c0e0..., f3f4859b... and 67129763...). The grade's
mutants and coverage, unmeasured at 1.2, are 29 of 30 and 18 of 20, and
97.56% of lines and 95.81% of branches (``release_1.3``).

For chip integration nothing changes from release 1.2: pins, timing views,
latencies and the ports document's rules are the same, and the grade's views
are now those of a signed-off level.
