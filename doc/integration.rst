=================================
Holsworthy-IQC integration notes
=================================

Holsworthy-IQC is delivered as a flat hard block with its top module
``iqc_top``. It sits against the front end's loopback decimation block, which
fills the notch of its L-shaped outline, takes the loopback stream and the TDD
strobe from it, and returns the tone on the same notch edges. Software reaches
it over AHB-Lite from the south edge, and the chains' correctors read their
coefficients from the same edge. The ports and registers are specified in
*Holsworthy-IQC ports and registers*.

Figures below name the run that made them. ``signoff_03`` is the whole sign-off
of commit bd359a3 (``runs/signoff_03.rst``), and its final database is also the
one that the views and their read-back were made from. The later whole
sign-off runs rebuilt the same database, byte for byte.

Views
=====

``make views`` writes the hand-off views of each level from its final
database: the release's into ``build/views`` from ``build/final``, ECO 1's
into ``build/eco1/views`` and the 1,228.8 MHz grade's into ``build/fast/views``.
``make views-readback``, ``views-readback-eco1`` and ``views-readback-fast``
read them back. Each level keeps its logs and working files in its own
``views_work`` folder. Every view comes from the one database of its level
that sign-off judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``iqc_top.gds``
     - Layout for the chip's merge. The SRAM macros are empty cells, since
       the kit ships no layout for them.
   * - ``iqc_top.lef``
     - Abstract for the chip's floorplan and router, with the signal pins on
       M4 and M5 and the supply pins on M9. Its size is the L's bounding box,
       and every layer is obstructed over the L, with the notch left open.
   * - ``iqc_top_MODE_CORNER.lib``
     - Timing model for each mode (func_A, func_B, shift) at SS, TT and FF,
       written in a session that holds only that corner's libraries. It
       includes the block's clock latency as ``min_clock_tree_path`` and
       ``max_clock_tree_path``. The ports have no driving cell in the model,
       so the chip's own drivers time them.
   * - ``iqc_top.v``
     - Routed netlist for timing, gate-level simulation and equivalence. Fill,
       decap and tap cells are left out, and the scan chains are in it.
   * - ``iqc_top_CORNER.spef``
     - Extracted parasitics. The kit has one set of RC rules, so the three
       files hold the same extraction.
   * - ``iqc_top_MODE_CORNER.sdc``
     - The block's constraints of each mode at SS, TT and FF, written after
       the clock tree in a session that holds only that corner's libraries.
       The port delays refer to the register named by ``-reference_pin``,
       the one whose clock arrival lies nearest the mean at that corner, so
       the chip must time each corner with its own file.
   * - ``MANIFEST.json``
     - The sha256 of each view and of the ``final.odb``, ``final.def`` and
       ``final.spef`` that it came from, with the commit of the checkout that
       wrote the views and whether its tree was clean.

``make views-readback`` reads the views as a chip would. The abstract and each
Liberty view go into the place-and-route tool with the block placed as a macro
in an empty top, whose ports carry every pin. The read-back checks that the LEF
and Liberty pins match (302 signal pins), that the block places, and reports
the arcs of ``lb_valid``, ``tone_valid``, ``hsel`` and ``hreadyout``. The
netlist, the SPEF and each mode's SDC of the corner then go into the timer at
SS and FF. The worst setup and hold slack and the clock latency at the
registers are compared with the final database's own reports, and the target
fails if a figure is missing or differs by more than 5 ps. The comparison is
written to ``build/views/readback.txt``.

On the ``signoff_03`` database every figure agreed exactly except setup at FF,
which was 4.9 ps lower in func_B and 1.2 ps higher in shift. Those worst paths
are port paths, and the SDC views were then written at SS alone. Their port
delays referred to the register whose SS latency lay nearest the mean, while
the final run picks that register again at each corner. Each corner now has
its own SDC view, and on the low-power build every figure agreed exactly
(lp_views_01).

Clocks
======

The chip supplies four clocks. Their periods and uncertainties are in the
specification, section Clocks and modes.

* ``clk_a`` and ``clk_b`` come from the two outputs of the sample PLL. They are
  asynchronous to each other and to ``hclk``. The clock mux hands over between
  them with a handshake on both, so a switch to a held clock stops clk_dp until
  that clock starts (see Rate switch). Every level but ``iqc_rect`` can then
  lose an ABORT (*Holsworthy-IQC ports and registers*, section Requests that
  meet), so with those levels both clocks must keep running whenever software
  may change the rate.
* ``hclk`` is the fabric clock and must be the clock of the AHB master and of
  the correctors that use the coefficient port.
* ``scan_clk`` is used in shift only and may be held low otherwise.

The datapath clock clk_dp is made inside the block and never leaves it. The
datapath ports are therefore timed against clk_a in func_A and clk_b in
func_B, and the chip's front end clocks its side of them with the same clock.

Clock latency
-------------

The table gives the latency from each clock pin to the register and macro
clock pins of its tree, as the final database's timing reports give it. The
figures include the 5% OCV derates and the BUFx2_ASAP7_75t_R that drives each
input in the block's constraints. The latest arrival on the clk_dp tree is at
an SRAM macro's clock pin. Without OCV, the clk_dp figures are what the
project's clock tree check holds to 350 ps (229.8 ps at most in
``signoff_03``). The table is printed by ``python3 scripts/clock_latency.py --reports
build/final/reports --run RUN``.

.. Generated by scripts/clock_latency.py from the final timing reports of signoff_03

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 18 18 18

   * - Mode
     - Clock pin
     - Tree
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func_A
     - ``clk_a``
     - clk_dp
     - 177.5 to 228.9
     - 135.1 to 173.0
     - 111.1 to 143.3
   * - func_A
     - ``hclk``
     - hclk
     - 140.7 to 172.9
     - 107.1 to 132.1
     - 88.9 to 110.2
   * - func_B
     - ``clk_b``
     - clk_dp
     - 187.7 to 241.3
     - 142.6 to 182.4
     - 117.2 to 150.9
   * - func_B
     - ``hclk``
     - hclk
     - 140.7 to 172.9
     - 107.1 to 132.1
     - 88.9 to 110.2
   * - shift
     - ``scan_clk``
     - clk_dp and hclk
     - 155.4 to 244.0
     - 117.6 to 182.0
     - 97.1 to 148.7

Port budgets count from the mean clock arrival at the port registers, so the
chip balances its side of each datapath port to the block's latency, not to
the clock pin. As an example, in the read-back top with the clocks ideal up to
the pins and no delay outside, ``lb_valid`` must not change until 83 ps after
the clk_a edge at the pin at SS (95 ps in func_B), while it may settle as late
as 898 ps after that edge.

Port budgets
============

Each budget is the time outside the block, as an input or output delay against
the mean clock arrival at the port registers. The minimum delay is 0 on every
port. Inputs are driven by a BUFx2_ASAP7_75t_R and outputs drive 5 fF, or 10 fF
on the RF control outputs. ``signoff_03`` met every budget in all three modes.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Ports
     - func_A (ps)
     - func_B (ps)
     - shift (ps)
   * - ``lb_data``, ``lb_valid`` in
     - 407 (clk_a)
     - 610 (clk_b)
     - 2,000 (scan_clk)
   * - ``tdd_strobe`` in
     - 362 (clk_a)
     - 542 (clk_b)
     - 2,000 (scan_clk)
   * - ``tone_data``, ``tone_valid`` out
     - 452 (clk_a)
     - 678 (clk_b)
     - 2,000 (scan_clk)
   * - ``rf_chain``, ``rf_lo_phase``, ``rf_lb_en`` out
     - 497 (clk_a)
     - 746 (clk_b)
     - 2,000 (scan_clk)
   * - AHB-Lite in and out, ``hresetn``, ``irq``
     - 1,250 (hclk)
     - 1,250 (hclk)
     - 2,000 (scan_clk)
   * - Coefficient port in and out
     - 1,130 (hclk)
     - 1,130 (hclk)
     - 2,000 (scan_clk)
   * - ``scan_in``, ``scan_out`` 2 to 15
     - 180 (clk_a)
     - 270 (clk_b)
     - 2,000 (scan_clk)
   * - ``scan_in``, ``scan_out`` 0 and 1
     - 500 (hclk)
     - 500 (hclk)
     - 2,000 (scan_clk)

``dp_rst_n`` is asynchronous and reaches only reset synchronizers. Its arrival
there is bounded to 900 ps from the pin, and it has no hold requirement.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Reset
     - Timing
     - Minimum length
     - Clocks that must run
   * - ``dp_rst_n``
     - asynchronous assert and release
     - 32 ns
     - hclk and the applied sample clock
   * - ``hresetn``
     - asserted and released on hclk
     - 8 hclk cycles
     - hclk and the applied sample clock
   * - both
     - overlapping
     - 8 hclk cycles of overlap
     - hclk, clk_a and clk_b

At power-up both resets are asserted together, with clk_a, clk_b and hclk
running, so that the clock mux leaves its unknown state and settles on clk_a.
They may then be released in either order. STATUS.DP_RESET reads 0 once the
fabric side has released the datapath reset, and the first AHB transfer after
``hresetn`` is answered normally.

Every register except the synchronizers resets synchronously, which is why the
clocks must run during a reset. Neither reset alone changes the rate in use.
Only both together return the block to rate A. The reasons for these lengths
and what a reset of one domain alone does to a run are in *Holsworthy-IQC ports
and registers*, section Resets, and *Holsworthy-IQC specification*, section
Clocks and resets.

Rate switch
===========

Software changes the rate as the testbench does:

1. Write CTRL with RATE set to the new rate (0 for A, 1 for B), START and
   ABORT at 0 and IRQ_EN as it was. The write is answered OKAY at once.
2. Read STATUS every few hclk cycles until RATE_APPLIED equals RATE. The
   sequencer applies the request at an idle point between tones. A tone that
   is armed but not started is dropped, so the strobes may already be stopped,
   as they are for a carrier-plan change. A tone that has started completes
   first without further strobes, unless its third capture is deferred to the
   next strobe (below). With no tone running, no result pending and no fit
   update or solve in progress, RATE_APPLIED follows within 7 hclk
   cycles of the CTRL write. Otherwise that work comes first, a whole chain
   solve at most (*Holsworthy-IQC specification*, section Rate changes). A
   run in progress then restarts from its first chain and first tone.
   If a third capture is deferred to the next strobe, the change waits for
   that strobe. With the strobes stopped, RATE_APPLIED then stays at the old
   rate: write CTRL.ABORT, poll STATUS until BUSY = 0 and ABORTED = 1, and
   start the run again after the switch. ``irq`` follows DONE only, so an
   aborted run raises no interrupt.
3. Wait a little longer than the clock-running detector's window of 16 hclk
   cycles and check that STATUS.DP_CLK_RUN is 1. A 0 means that the selected
   source clock is not running (see below).

COEF_VALID then reads 0, because a rate change clears every chain's
coefficients, and the correctors wait for the next completed update.

A request that returns to the applied rate before the idle point changes
nothing, and a tone that it dropped is armed again. The switch pauses clk_dp for two to three cycles of the new clock
(2.0 to 3.4 ns from A to B, 1.4 to 2.3 ns from B to A), and no clk_dp phase at
the mux's output is shorter than half a clk_a period. *Holsworthy-IQC ports and registers*,
section Requests that meet, gives the outcome where a rate request meets a run
or a coefficient update.

If the selected source clock is held, clk_dp stops at the switch.
STATUS.DP_CLK_RUN falls once no clk_dp activity has been seen for 16 hclk
cycles, table accesses are answered ERROR and START is refused. The block
resumes at the selected rate when the clock starts. A source clock must not
stop while it drives clk_dp, because the mux then cannot leave it, and no reset
recovers that until the clock runs again. The specification's section Clocks and resets describes
held clocks and the clock-running detector.

Scan
====

The block has 16 scan chains, stitched in the layout, so they exist in the
netlist view and not in the RTL, where ``scan_out`` is tied low. No chain
crosses between the two trees.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Chains
     - Tree
     - Flops per chain
     - Port clock in func_A / func_B
   * - 0 and 1
     - hclk
     - 204
     - hclk
   * - 2 to 15
     - clk_dp
     - 472
     - clk_a / clk_b

These are the chains of the placed database of ``signoff_03``, 7,016 flops in
all. Every scan flop inverts, and each chain has an even length, so a pattern
comes out unchanged 204 or 472 cycles after it went in. The clock mux flops,
the reset synchronizers and the other synchronizers' flops are not on any
chain.

In shift, ``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` makes the clk_dp
root pass ``scan_clk`` and the hclk test mux pass it to the hclk tree, so both
trees run on ``scan_clk`` and ``hclk`` must be held low. After raising
``test_mode`` the tester either runs clk_a and clk_b for two cycles, so that
the mux clears its enables, or holds them low through the shift. Sign-off
covers shift at ``scan_clk`` = 100 MHz (10 ns, 300 ps setup uncertainty) with
2 ns outside the block on every port. Capture (``test_mode`` = 1,
``scan_en`` = 0) is not a sign-off mode. In mission mode the chip ties
``test_mode`` and ``scan_en`` low.

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Ports
   * - Notch, vertical edge, from the inner corner up
     - ``clk_a``, ``clk_b``, ``hclk``, ``scan_clk``, ``dp_rst_n``, then
       ``lb_data`` and ``lb_valid``
   * - Notch, horizontal edge, from the inner corner east
     - ``tdd_strobe``, then ``tone_data`` and ``tone_valid``
   * - West, level with the west arm
     - ``rf_chain``, ``rf_lo_phase``, ``rf_lb_en``
   * - South, under the southeast arm
     - the AHB-Lite ports, ``hresetn``, ``irq``, then the coefficient port
   * - North edge of the west arm
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Pins on vertical edges are on M4 and pins on horizontal edges on M5. Pins on
the notch edges stand 0.15 um back from the edge, because the block's router
counts the notch as an obstruction. The abstract leaves a lane open on the
pin's layer from each of these pins to the notch edge, one minimum spacing
wider than the pin on each side. Its M4 and M5 obstructions carry
``DESIGNRULEWIDTH 0.024``, so that a router keeps the minimum spacing to them
rather than that of wide metal. That matches the block, which has only
minimum-width wires on M4 and M5 near its outline. Signals route on M2 to M7,
and M1 holds the cells' pins and the rails. The RF controller is far away, so
the RF control outputs leave from flops at the west edge.

Power
=====

The block is fed over its ``VDD`` and ``VSS`` pins, which are its M9 straps.
M8 and M9 carry the block's power alone, so the chip connects its grid to the
M9 straps and routes no signal across the block.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - Layer
     - Width, spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12, 0.072
     - 5.4
     - straps shared with signals, 2.7 over the capture banks
   * - M6
     - 0.288, 0.096
     - 5.4
     - straps shared with signals
   * - M7
     - 0.544, 0.544
     - 21.6
     - straps shared with signals
   * - M8
     - 1.6, 1.6
     - 21.6
     - power only, east to west
   * - M9
     - 1.6, 1.6
     - 21.6
     - power only, north to south, the block's supply pins

The block's static IR drop is signed off at 3% of the supply per rail, with
ideal supplies at its M9 pins. In ``signoff_03`` it was 2.39% (16.7 mV at the
typical 0.7 V) for a workload power of 53.1 mW at TT, of which 35.2 mW are
the macros. Both figures are estimates, because the macro power rests on
typical-only views and on the fixed budgets of 2.0 mW per capture bank and
1.0 mW per other macro. The chip's own drop down to the M9 pins adds to the
block's, so the chip must share its rail budget between the two levels, as the
specification describes in its section IR drop. If the chip holds 3% from
bump to cell, the grid above the block has what the block leaves, 0.6% at the
``signoff_03`` figure.

Modes and case analysis
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Held by case analysis
     - Clocks
   * - func_A
     - ``test_mode`` = 0, ``scan_en`` = 0, the clock mux's B enable off
     - clk_a as clk_dp, hclk, clk_b on the mux's own synchronizers
   * - func_B
     - ``test_mode`` = 0, ``scan_en`` = 0, the clock mux's A enable off
     - clk_b as clk_dp, hclk, clk_a on the mux's own synchronizers
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan_clk on both trees, functional ports timed against it

The mux's enables are internal, so the chip's timing uses the block's own
constraints or its Liberty view for each mode.

The 1,228.8 MHz grade
=====================

The grade (sign-off level ``iqc_fast``) runs clk_a at 813.8 ps and drops into
the release's place in the chip. Its LEF has the release's outline, pins,
layers and pin order, which its sign-off holds against the release's final
DEF, and every port behaves as in the release, cycle for cycle. What changes
for the chip:

* ``make views-fast`` writes its views into ``build/fast/views``, from the
  database in ``build/fast/final``, with a manifest that names the level
  ``iqc_fast``. Its Liberty and SDC views time clk_a at 813.8 ps, with the
  crossing bounds at 810 ps and the func_A datapath budgets at the same shares
  of the period (loopback 367 ps, strobe 326 ps, tone 407 ps, RF control
  448 ps, scan chains 163 ps). The func_B, fabric and shift budgets are the
  release's.
* The clock mux keeps every clk_dp phase at half a clk_a period or more,
  406.9 ps at the grade. The grade's mode-switch simulation checks that limit
  (``make mode-switch-fast``).
* The macros' power budgets scale with the clock, 2.23 mW for each capture
  bank and 1.12 mW for each other macro.
* ``make views-readback-fast`` read the views back on the database of commit
  998cc3f and passed, with setup at FF 3.7 ps higher in func_A and func_B than
  the final reports and every other figure equal.

The gate count, cell mix and tree differ from the release's, so the grade's
views replace the release's for a chip built at 1,228.8 MHz and are not
mixed with them.

The low-power build
===================

The low-power build (sign-off level ``iqc_lp``) runs at the release's clocks
with clock gates on register groups while they are idle, and drops into the
release's place in the chip. Its LEF has the release's outline, pins, layers
and pin order, which its sign-off holds against the release's final DEF, and
every port behaves as in release 1.1, cycle for cycle. What changes for the
chip:

* ``make views-lp`` writes its views into ``build/lp/views`` from the
  database in ``build/lp/final``, with a manifest that names the level
  ``iqc_lp``. Its SDC views and budgets are the release's.
* Its Liberty views carry its power from its sign-off run: leakage as
  ``cell_leakage_power`` and the workload's energy of a clk_dp cycle as the
  internal power of each rising edge of clk_a (func_A) or clk_b (func_B).
  The figures are at TT whatever the view's corner, the clk_b figure is the
  clk_a one, and the shift views carry leakage alone. Workload power is
  44.6 mW against the release's 53.1 mW, fixed macro budgets included, and
  an idle block with clocks running takes about 4.4 mW against 15.8 mW,
  without the budgets.
* The clock tree holds 36 gates and 422 buffers. Insertion at SS is 250.2 ps
  and skew 21.0 ps, and clk_a's shortest low phase at the sinks is 418.9 ps,
  0.2 ps under the release's (lp_spares_01).
* Every gate is open while ``scan_en`` is high, so scan shift and its
  16 chains are as in the release, stitched over the level's own placement.
* ``make views-readback-lp`` reads its views back as for the release.

The level's views replace the release's for a chip built for low power, and
are not mixed with them.

From release 1.5 the level carries 33 clusters of spare cells for changes in
metal alone (*Holsworthy-IQC specification*, section Spare cells). 29 stand on
a grid of about 36 um over the L's standard-cell rows and four around
(142.3, 72.4) um, between the tone generator and the sequencer, so that no row
site is farther than 25.3 um from a cluster. ``build/lp/place/reports/spares.txt``
lists each cluster's cells and place, and the level's picture marks them in
red. Each cluster has two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an
XOR2, an AO22, a buffer and two D flip-flops, with inputs on the cluster's tie
cell and outputs open. They draw only leakage and are not in the views' timing.

ECO 2 on the low-power build
============================

ECO 2 (sign-off level ``iqc_lp_eco2``) is a metal-only change of the
low-power build's routed database. Outline, pins, pin order and every port's
timing stay the low-power build's. It asks one thing of the front end: every
valid loopback sample of a tone must be back at ``lb_valid`` by the 14th
clk_dp edge after the first edge at which ``tone_valid`` is 0, stalls
included (D = 14, *Holsworthy-IQC ports and registers*, section Loopback
bound). The block then holds off the next tone and a deferred third capture
until no sample of the stopped tone can still arrive. A strobe in the
hold-off is ignored and counted in STROBES_MISSED, so the TDD frame loses a
strobe rather than a result. With the workload's tones this moves the
shortest frame period at which each strobe after a tone starts the chain's
next tone from 2,835 to 2,847 clk_dp cycles. SETTLE_A and SETTLE_B must be at
least 20 at this bound. A front end with a longer return needs a larger D, and
so a longer hold-off, which the change cannot give without a new RTL patch.

The change takes 15 spare cells of clusters 10 and 30 to 32, beside the tone
generator, and one spare flip-flop joins clk_dp's tree as the drain count's
fifth bit. Every other cell, place and wire of the low-power build stays, and
``make views-lp-eco2`` writes the ECO's views into ``build/eco2/views``.

The rectangular derivative
==========================

The derivative (sign-off level ``iqc_rect``) is for a chip whose front end
places the loopback decimation block east of the engine, so the block is a
plain rectangle of 218.484 x 156.060 um (34,096.6 um2) instead of the L. Its
function and every port's behaviour are ECO 2's cycle for cycle, with the
same loopback bound D = 14 and SETTLE minimum of 20, except that it carries
ECO 3, which sends the abort to clk_dp as a level (*Holsworthy-IQC ports and
registers*, section Requests that meet). Its clocks, constraints, port
budgets and power goal are the low-power build's. Its RTL is ECO 3's patched
copy synthesized afresh, so the hold-off is ordinary logic and all 33 spare
clusters are free.

.. image:: layout_rect.png
   :width: 840

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports, in order
   * - East
     - ``clk_a``, ``clk_b``, ``hclk``, ``scan_clk`` and ``dp_rst_n`` at the
       middle of the edge, ``lb_valid`` then ``lb_data`` north of them, and
       ``tdd_strobe``, ``tone_valid`` then ``tone_data`` south of them
   * - South
     - the AHB-Lite ports from the west end (``hsel`` first, ``irq`` last),
       then the coefficient port ending at the east strip
   * - West
     - ``rf_chain``, ``rf_lo_phase`` and ``rf_lb_en`` at 36% of the height,
       then ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` north of
       them

Every pin stands on the die edge, on M4 on the east and west edges and on M5
on the south edge, so the abstract needs no lanes. What differs for the chip
from the low-power build and ECO 2:

* The LEF is the rectangle, and the pin order and sides are those above, not
  the L's. The pin names and directions are unchanged.
* The clock pins are at the middle of the east edge. The floorplan keeps
  every clk_dp sink within 250 um of them, so both west corners hold no
  cells. clk_dp insertion is 278.4 ps at SS and skew 22.7 ps, against 250.2
  and 21.0 ps in the L, and the shortest clk_a low phase at the sinks is
  419.7 ps (rect_02). A chip that balances its own clocks against the block
  must take the derivative's Liberty views, whose clock latency is its own.
* ``make views-rect`` writes the views into ``build/rect/views``, and
  ``make views-readback-rect`` reads them back as for the other levels.
* The spare clusters stand on a grid of about 31 um over the rectangle's rows
  with four beside the tone engine, and ``build/rect/place/reports/spares.txt``
  lists them.

Known limitations
=================

* The kit's macros have only a typical timing view and abstract power, so their
  timing carries a 10% derate and every figure that rests on them is an
  estimate.
* The abstract's size is the L's bounding box, 251.748 x 179.820 um, so a
  tool that checks overlaps by a macro's size sees the decimation block in the
  notch as an overlap. The obstructions themselves leave the notch open.
* clk_dp keeps every phase of its source at the mux, but the tree's rising and
  falling delays differ. At the clk_dp sinks the project's clock check
  (``clock_phase``, *Project checks*, section Clock tree) reads a low phase of
  clk_a down to 419.1 ps at SS and 433.1 ps at FF without OCV, against the
  452.1 ps of a half period. These are the func_A figures of ``make checks``
  on the release 1.0 database. A chip check of duty cycle will therefore see
  the tree's distortion. In func_B the shortest phase is 642.1 ps, at SS.
  Sign-off's pulse-width items, against the cells' minimum widths, pass in
  every mode with at least 373 ps to spare (signoff_03).
* The register that the port delays refer to is chosen when the constraints
  are read, before the parasitics, in the views as in the final reports. Its
  extracted clock arrival can therefore lie a few ps from the mean. In the
  low-power build's shift mode at SS it lies 4.7 ps late.
* Tone frequency words must be nonzero multiples of 1,024 and not half the
  sample rate. Other words are refused.
* A run takes 8 to 64 tones a chain. A fit whose pivot falls below PIVOT_FLOOR
  leaves that chain's coefficients unchanged and sets FIT_FAIL. PIVOT_FLOOR is
  relative to the fit's diagonal load, and its reset value (448, 1.75 times the
  load) rejects a sweep of repeated frequencies.
* Tones in a narrow band (the 100 MHz plans) should be spread evenly over it.
  Bins picked at random leave the fit less pivot margin.
* Changing the rate clears every chain's coefficients and restarts a run in
  progress.
* A strobe that arrives while the sequencer is not armed is ignored, so a slow
  correlator read costs a guard period.
* A corrector must check ``coef_rd_valid``. During an update of its chain the
  port returns no data.
