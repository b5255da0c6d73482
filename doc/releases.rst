========
Releases
========

Holsworthy-IQC is handed to chip integration as a flat hard block with its top
``iqc_top``, at up to six sign-off levels: the release (``iqc``), ECO 1 on
the release's routed database (``iqc_eco1``), the 1,228.8 MHz grade
(``iqc_fast``), the low-power build (``iqc_lp``), ECO 2 on the low-power
build's routed database (``iqc_lp_eco2``) and the rectangular derivative
(``iqc_rect``). A release is one commit. A fresh
clone of it, with an empty ``HOME`` on 15 cores, rebuilds every level from the
RTL to the GDS with ``make signoff SIGNOFF_FLAGS=--release``, and then writes
the views and the pictures. With ``--release`` a pending item fails its
check. A level is signed off only where its sign-off ends SIGNOFF PASS.

Each release below names the run behind it. The record of every run named
here is in ``runs/`` under the run's name, with its row in the run table.

Release 1.0
===========

Release 1.0 is commit eca4441, tagged ``v1.0``, and its run is
``release_1.0``. It is the design of ``signoff_04`` with make's stage rules
keyed on the content of the source files.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command on the fresh clone
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 18 min 27 s
   * - ``make views views-readback picture``
     - 2 min 0 s

The first command rebuilt every stage and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All eleven project checks and the mode-switch simulation passed after it
(``CHECK mode_switch PASS 452.1 452``). An earlier release run on 084238b,
made before the stage rules changed, took 17 min 19 s and 2 min 2 s and built
the same final database. That database (``final.odb`` sha256 13b4c0e0...) is
the one of ``signoff_03`` and ``signoff_04``, so their layout figures stand
for the release. The views were read back within 4.9 ps of the final reports,
the redrawn pictures (``doc/layout.png`` and the routed view
``doc/layout_routed.png``) equalled the committed ones, and CI passed on a
clean clone of the commit in 8 min 50 s.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Release 1.0
     - Run
   * - Setup at SS, func_A / func_B / shift (sign-off)
     - +31.5 / +281.4 / +568.4 ps
     - ``signoff_04``
   * - Hold at FF, every mode (sign-off)
     - +17.1 ps
     - ``signoff_04``
   * - clk_dp skew / insertion (project check)
     - 18.9 / 229.8 ps
     - ``signoff_03``
   * - SLVT share of cells
     - 13.65%
     - ``signoff_03``
   * - Static IR drop, power on the workload (estimates)
     - 2.39%, 53.1 mW
     - ``signoff_03``
   * - Synthesized / placed cells, utilization of the L
     - 44,351 / 49,498, 54.4%
     - ``signoff_04``, ``signoff_03``
   * - Die area (bounding box of the L)
     - 45,269 um2
     - ``signoff_04``
   * - Planted faults caught, mutants killed (all / control)
     - 9 of 9, 29 of 30 / 18 of 20
     - ``signoff_04``

The views are build products and are not committed. ``make views`` at the
tag writes them again, with the checksums of ``build/views/MANIFEST.json``
unchanged except the GDS's, whose records carry the time they were written.
Commits after the tag changed documents and test code only (a clk_dp phase
watcher shared by the project's own benches, the self-test runner and a shared
rate-switch step in the testbench). No RTL, constraint, flow or sign-off
file changed.

Release 1.0 is the first hand-off, so integration receives:

* the views of ``make views``, which are GDS, LEF abstract, Liberty of each
  mode at SS, TT and FF, the routed netlist, SPEF and the SDC of each mode,
  with a manifest of checksums (*Holsworthy-IQC integration notes*, section
  Views),
* the ports and registers of *Holsworthy-IQC ports and registers*, with clk_a
  at 904.2 ps, clk_b at 1,356.3 ps and hclk at 2.5 ns,
* latencies in clk_dp cycles of 12 from strobe to first tone sample, 1,024 to
  1,536 for a capture set read and 862 from a tone's last sample to its result
  (``signoff_04``),
* a rate switch that needs a further strobe while a tone is armed
  (*Holsworthy-IQC specification*, section Rate changes, subsection
  Release 1.0).

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, at commit 18e7347, tagged ``v1.1``.
Its run is ``release_1.1``, and the ECO's own record is ``eco1_01``.

ECO 1 lets a rate request drop a tone that is armed and has not started, so a
rate switch needs no further strobe. The released RTL and scripts are
unchanged, and ``make final`` still builds the 1.0 database byte for byte.
The change and its tests are patches in ``eco/eco1/``, which make applies to
a copy in ``build/eco1/src``. A script on the routed 1.0 database
(``flow/eco1_*.tcl``) adds the gates, routes the touched nets and writes the
ECO's database, which ``signoff/iqc_eco1.toml`` signs off with a ``[frozen]``
table and goals of its own. Its review is in *Holsworthy-IQC design review*,
section ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command on the fresh clone
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 30 min 20 s
   * - ``make views picture``
     - 2 min 46 s

The first command rebuilt both levels from the RTL to the GDS, the ECO from
the rebuilt 1.0 database, and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

At the ECO ``frozen`` passed 6 of 6, ``goals`` 8 of 8, ``faults`` 1 of 1 and
``record`` 22 of 22. All twelve project checks and the mode-switch simulation
passed on both databases (``CHECK mode_switch PASS 452.1 452`` twice), the
ECO's with the strobes stopped at two of its switches. Both final databases
equal those of the working build byte for byte (``final.odb`` sha256
13b4c0e0... and f3f4859b...), and the pictures came out the same as the
committed ones. The views' read-back was not run for the ECO in this run.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Release 1.0
     - ECO 1
     - Run
   * - Setup at SS, func_A (sign-off)
     - +31.5 ps
     - +31.5 ps
     - ``signoff_04``, ``eco1_01``
   * - Setup at SS, func_A / func_B / shift (final reports)
     - +30.2 / +267.6 / +560.9 ps
     - unchanged
     - ``eco1_01``
   * - Hold at FF (sign-off)
     - +17.1 ps
     - +17.1 ps
     - ``signoff_04``, ``eco1_01``
   * - Cells added / removed / resized / moved
     -
     - 28 / 0 / 0 / 0 (goals 40, none, none, 0)
     - ``eco1_01``
   * - Nets rerouted
     -
     - 62 (goal 80)
     - ``eco1_01``
   * - ``[frozen]`` kept
     -
     - ports, pins, pin order, outline, clock tree, placement
     - ``eco1_01``
   * - RATE_APPLIED after the CTRL write, nothing else in hand
     - needs a strobe when a tone is armed
     - 5 hclk cycles (bound 7)
     - ``eco1_01``
   * - Mutants killed, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - ``signoff_04``, ``eco1_01``
   * - Planted faults caught
     - 9 of 9
     - 1 of 1 (``eco1_drop_keeps_set``)
     - ``release_1.1``

For chip integration:

* Ports, pins, outline and timing views are the release's.
* The rate-switch procedure of *Holsworthy-IQC integration notes*, section
  Rate switch, works with the strobes stopped, except while a third capture
  waits for its strobe, where ABORT is the way out.
* RATE_APPLIED follows the CTRL write within 7 hclk cycles when no other
  work is in hand. Every other latency is the release's.
* ``make views`` writes the ECO's views into ``build/eco1/views``, with a
  manifest that names its level and database.

Release 1.2
===========

Release 1.2 is commit 759f6bd, tagged ``v1.2``, and adds the 1,228.8 MHz
grade. Its run is ``release_1.2``. The grade's own records are
``fast_place_01`` and ``fast_place_02`` (placement) and ``fast_layout_01``
and ``fast_layout_02`` (layout and sign-off).

The grade runs clk_a at 1,228.8 MHz (813.8 ps) for the 400 MHz carrier plans,
with clk_b, hclk and scan_clk unchanged. It is ECO 1's design in the
release's outline, macro places, pins and pin order, and behaves at every
port as the release does, cycle for cycle. ``make fast-copy`` builds its
sources in ``build/fast/src`` from the release's sources and ECO 1's
patches, with the bench at 813.8 ps. Its constraints are in
``constraints/fast/``, and its layout runs the release's scripts in a folder
of its own, with the grade's settings and scripts from ``flow/fast/`` in
their place (``grade/fast.mk``). No RTL changed. With the release's flow the
placement missed setup by 78.7 ps (``fast_place_01``). A setup repair of the
placement before the tree, the one step that the grade adds, brought it to
-4.3 ps (``fast_place_02``), and the routed database meets timing
(``fast_layout_02``). The specification's section The 1,228.8 MHz grade gives
the budgets at 813.8 ps and the reasons. ``doc/layout_fast.png`` is the
grade's placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command on the fresh clone
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 64 min 18 s
   * - ``make views views-readback views-readback-eco1 views-readback-fast picture``
     - 6 min 22 s

The first command rebuilt the three levels from the RTL to the GDS and
ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL iqc_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

The grade fails only on the heldclock run of ``tb/pending`` and the three
checks that need it, because the release bars admit no pending item, and the
target therefore exits 1. Every other check of the grade passed, the frozen
pins, the goals and its planted fault included. Without ``--release`` its
sign-off ends SIGNOFF OPEN (``fast_layout_02``). The project's twelve checks
and the mode-switch simulation passed on all three databases, the grade's at
its 406.9 ps limit. The second command wrote and read back each level's views
within 5 ps of its final reports, and the three pictures equal the committed
ones. The release's and the ECO's final databases equal those of 1.0 and 1.1
byte for byte, and the grade's (``final.odb`` sha256 67129763...) equals that
of the working build.

The grade's figures beside ECO 1's, whose design it carries:

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - ECO 1
     - Grade
     - Run
   * - clk_a
     - 904.2 ps
     - 813.8 ps
     -
   * - Setup at SS, func_A (sign-off)
     - +31.5 ps
     - +29.3 ps
     - ``release_1.2``
   * - Setup at SS, func_A / func_B / shift (final reports)
     - +30.2 / +267.6 / +560.9 ps
     - +22.4 / +204.2 / +449.7 ps
     - ``eco1_01``, ``fast_layout_02``
   * - Hold at FF (sign-off)
     - +17.1 ps
     - +17.0 ps
     - ``release_1.2``
   * - clk_dp skew / insertion (project check)
     - 18.9 / 229.8 ps (the release's tree, frozen)
     - 19.9 / 234.9 ps
     - ``signoff_03``, ``fast_layout_02``
   * - Clock skew / latency (sign-off)
     - 52.1 / 243.2 ps
     - 49.5 / 259.3 ps
     - ``fast_layout_02``
   * - SLVT share of cells
     - 13.65% (release 1.0)
     - 16.31%
     - ``signoff_03``, ``fast_layout_02``
   * - Static IR drop, power on the workload (estimates)
     - 2.39%, 53.1 mW
     - 2.60%, 59.1 mW
     - ``release_1.2``
   * - Synthesized / placed cells
     - 43,892 / 49,526
     - 46,147 / 52,360
     - ``eco1_01``, ``fast_layout_02``
   * - Utilization of the L
     - 54.4%
     - 55.1%
     - ``release_1.2``
   * - clk_dp pulse in the mode-switch simulation
     - 452.1 ps (limit 452)
     - 406.9 ps (limit 406.9)
     - ``release_1.1``, ``fast_layout_02``

For chip integration:

* Pins, pin order, layers and outline are the release's, which the grade's
  sign-off holds against the release's final DEF.
* ``make views-fast`` writes the grade's views into ``build/fast/views``. Its
  Liberty and SDC views time clk_a at 813.8 ps, with the crossing bounds at
  810 ps and the func_A port budgets at the release's shares of the period
  (loopback 367 ps, strobe 326 ps, tone 407 ps, RF control 448 ps). These
  views replace the release's for a chip built at 1,228.8 MHz and are not
  mixed with them (*Holsworthy-IQC integration notes*, section The
  1,228.8 MHz grade).
* The macros' power budgets scale with the clock, to 2.23 mW for each capture
  bank and 1.12 mW for each other macro.
* *Holsworthy-IQC ports and registers*, section Datapath ports, now asks for a
  TDD strobe of at least 5 clk_a or 3 clk_b cycles, for the release too,
  because a shorter one can fall into the clk_dp pause of an A-to-B switch.
* Every port-visible latency is the release's, in clk_dp cycles: 12 from
  strobe to first tone, 1,024 to 1,536 for a set read, 862 for a result, and
  RATE_APPLIED within 7 hclk cycles (5 in the bench, ``fast_layout_02``).

The grade is not signed off. At 813.8 ps the bench's clk_a and clk_b edges
fall on the same picosecond every 552 ns when clk_b's offset is odd, and its
port checker then counts a clk_b change as clk_a's. The testbench is locked
for the grade, so the heldclock run fails, and coverage, mutants and gate
simulation, which need every run to pass, stand in ``tb/pending`` with it
(``fast_layout_01``, *Holsworthy-IQC design review*, section 1,228.8 MHz
grade, G1).

Commits after the tag changed documents, the make rules of the GDS merge and
the pictures, and the testbench. They belong to release 1.3.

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

Release 1.6
===========

Release 1.6 is commit f105447, tagged ``v1.6``, and its run is
``release_1.6``. It adds the rectangular derivative ``iqc_rect`` for a second
chip whose front end places the loopback decimation block east of the engine:
ECO 2's RTL synthesized afresh and laid out on a 218.484 x 156.060 um
rectangle, with the clock pins at the middle of the east edge and no rows in
the west corners beyond 250 um of them. Its function, ports, constraints and
power goal are ECO 2's and the low-power build's. The five older levels'
databases are unchanged.

A fresh clone with an empty ``HOME`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 140 min 37 s and ended::

   SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_lp_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS iqc_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All six levels are signed off, and the five older final databases are
unchanged byte for byte. The project's checks passed on the derivative, whose
shortest clk_a low phase at the sinks is 420.9 ps, and ``tb/pending`` still
lists the one miss of the low-power build and ECO 2 (418.9 ps against
419.1 ps), for which the make target exits 2. The mode-switch simulation
passed on all six databases in 74 to 151 s each, on one simulator thread
(``release_1.6``). Release 1.5's open items were also worked: the cause of
the mode-switch run's varying time, proofs for the surviving mutants 91 and
27, the hold-off's reset benches as project runs, and a seed regression of
the low-power build and ECO 2.

For chip integration, the older levels are unchanged. The derivative has its
own LEF (the rectangle), pin sides and order, and clock latency, which the
integration notes' section The rectangular derivative gives, and its views
are in ``build/rect/views``. Its ports behave as ECO 2's, so the front end
must return every loopback sample within D = 14 clk_dp edges, and SETTLE_A
and SETTLE_B must be at least 20.

ECO 3 after release 1.6
=======================

ECO 3 is not a release. It sends the abort from the AHB slave to the
sequencer as a level held until the done event, in place of a toggle
(*Holsworthy-IQC ports and registers*, section Requests that meet). On a level
without it an ABORT written while BUSY = 1 is lost when a switch to a held
source clock has stopped clk_dp and either a START waits beside the abort,
whose toggle the start then consumes in the same clk_dp cycle, or a second
ABORT cancels the toggle. The run then goes on to DONE.

Only the rectangular derivative carries ECO 3. Its database was laid out
again from ECO 3's copy and signed off at commit c822832 (``rect_02``), with
the outline and pins of release 1.6. The databases below are frozen and keep
the fault, so with them both source clocks must keep running whenever
software may change the rate, as the integration notes of releases 1.0 to
1.6 asked:

* ``iqc``, ``iqc_eco1``, ``iqc_fast`` and ``iqc_lp``, as in releases 1.0 to
  1.6;
* ``iqc_lp_eco2``, whose metal-only database keeps the low-power build's
  sequencer and slave;
* ``iqc_rect`` as tagged ``v1.6`` (``final.odb`` sha256 c183d434...).

For chip integration, the derivative's views and timing change with its new
database (``make views-rect``), while its pins, outline and constraints are
those of release 1.6.

