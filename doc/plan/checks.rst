Project checks
==============

Sign-off measures timing, power, layout and the testbench, but not every target
of the specification. The targets it leaves out are held by the project's own
checks, which read the design's database, netlist or a simulation of it.
``make checks`` runs them all and ``make checks-selftest`` runs each on a damaged
input. They check the final database once ``build/final/final.odb`` exists, and
until then the placed database with the clock tree of ``make cts`` or, before
that, of ``make cts-trial`` (``CHECK_STAGE`` chooses). Each check prints one
line ``CHECK name PASS|FAIL figure limit``, writes that line with its figures to
``build/checks/name.txt`` and fails when its target is missed or when it cannot
run. A missing input, a run that crashes or times
out and a bench that ends without a verdict are all failures.

A level with a clock of its own sets three make variables. ``CHECK_SDC_DIR``
names the folder of its mode constraints, which the clock tree runs read in
place of ``constraints/``. ``CHECK_CLK_A_PERIOD_NS`` and
``CHECK_PULSE_LIMIT_NS`` reach the benches as defines and replace the
release's clk_a period of 904.2 ps and pulse limit of 452 ps, which stay the
defaults. ``make checks-fast`` and ``make mode-switch-fast`` check the
1,228.8 MHz grade this way, with clk_a at 813.8 ps, a limit of 406.9 ps (half
that period) and the grade's constraints, in ``build/fast/checks``. They check
only the grade's final database, and fail when it is missing rather than take
the release's placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 24 18 18

   * - Check
     - Target
     - Reads
     - Placed database
     - Final database
   * - ``clock_insertion``
     - at most 350 ps
     - clock tree database, func_A and func_B at SS, TT and FF
     - 243.8 ps (func_B, SS)
     - 229.8 ps (func_B, SS)
   * - ``clock_skew``
     - at most 80 ps
     - the same
     - 16.3 ps (FF)
     - 18.9 ps (SS)
   * - ``clock_phase``
     - none at the sinks, figures only
     - the same
     - not run
     - 419.1 ps low (func_A, SS), from the run given under Clock tree
   * - ``slvt_share``
     - at most 35% of the cells
     - DEF
     - 10.75%
     - 13.65%
   * - ``floorplan_def``
     - the floorplan check's targets
     - DEF, through ``scripts/check_floorplan.py``
     - pass, 53.7% of the L
     - pass, 54.4% of the L
   * - ``strobe_to_tone_rtl``, ``strobe_to_tone_netlist``
     - exactly L_TONE = 12 edges, at most 16
     - RTL, netlist
     - 12 and 12
     - 12 and 12
   * - ``clock_pulse_rtl``, ``clock_pulse_netlist``
     - every clk_dp phase at least 452 ps
     - RTL, netlist
     - 452.1 ps, both
     - 452.1 ps, both
   * - ``scan_shift``
     - all 16 chains shift
     - netlist and the stitcher's chain report
     - 16 of 16
     - 16 of 16
   * - ``reset_x_rtl``, ``reset_x_netlist``
     - no unknown output after the resets
     - RTL, netlist
     - 0 unknown samples, both
     - 0 unknown samples, both
   * - ``mode_switch`` (``make mode-switch``)
     - every clk_dp phase at least 452 ps, and results equal to the model
       across each rate switch
     - netlist
     - not run
     - 452.1 ps, 20 of 20 runs equal

The placed figures were taken on ``build/place`` with the trial clock tree
(``make cts-trial``) and placement estimates of the wires with the one-lane
netlist. The final figures come from ``make checks`` and ``make mode-switch`` in
the whole sign-off run ``signoff_04`` (``runs/signoff_04.rst``), on
``build/final`` with its SPEF. Both rest on the macros' typical-only Liberty, so
the clock figures are estimates. Each pulse-width run saw 10 rate changes.

On the final DEF the floorplan check leaves out fillers, decaps and taps from
the utilization, and traces the scan chains through the buffers and inverter
pairs that repair put into the scan paths.

Clock tree
----------

``scripts/clock_tree.tcl`` runs in the layout tool, once for each functional mode
and corner: it reads the database, the mode's constraints and the corner's
Liberty (the macros keep their single typical view), and takes the wires from a
SPEF, from extraction when the database is routed, or from placement estimates.
It walks the tree from ``u_clocks/u_clock_mux/u_root/Y`` through buffers,
inverters and clock gates to every register and macro clock pin behind it, 5,560
on the placed database, and takes the rising edge's arrival at each from the
clock port. The mux's own flops sit on clk_a and clk_b ahead of the root, so they
are not sinks. The derates of the constraints are set to 1 first, because OCV is
a timing margin on top of the tree's own skew.

Insertion delay is the latest arrival. Skew is the spread between the earliest
and the latest arrival over all sinks, taken on the late and on the early
analysis, the larger of the two. This is stricter than the skew between pairs of
registers that share a path. ``scripts/clock_tree_verdict.tcl`` then takes the
worst of the six runs and fails on a mode and corner that did not run.

The same runs take the high and low phase of clk_dp at every sink from the
rise and fall arrivals. A high phase runs from the late rising edge to the
early falling edge, and a low phase from the late falling edge to the early
rising edge one period later, which is how the timer's pulse-width check pairs
them. The run prints the shortest high and the shortest low phase with the sink
of each. Every low phase in the table below is shorter than half a period
(452.1 ps for clk_a), because the tree's falling edges are slower than its
rising ones. The specification's 452 ps bound holds at the mux in the
mode-switch simulation and sets nothing at the sinks, so ``clock_phase``
judges no limit. It fails when a mode and corner gives no phase: a run that
failed, a sink without all four arrivals, or a phase that is not positive, as
on a database without a tree, where the edges of far-apart sinks cross. Its
figure is the shortest phase of the six runs.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Shortest high (ps)
     - Sink
     - Shortest low (ps)
     - Sink
   * - func_A, SS
     - 440.7
     - ``u_coef_store.u_rx.u_macro/wclk``
     - 419.1
     - ``u_solver.rho1_re[9]$_SDFFE_PP0P_/CLK``
   * - func_A, TT
     - 445.3
     - ``u_capture.bank_macro[10].u_sram.u_macro/clk``
     - 428.5
     - ``u_solver.rho1_re[9]$_SDFFE_PP0P_/CLK``
   * - func_A, FF
     - 447.6
     - ``u_capture.bank_macro[10].u_sram.u_macro/clk``
     - 433.1
     - ``u_coef_store.u_rx.u_macro/wclk``
   * - func_B, SS
     - 667.8
     - ``u_coef_store.u_rx.u_macro/wclk``
     - 642.1
     - ``u_solver.rho1_re[9]$_SDFFE_PP0P_/CLK``
   * - func_B, TT
     - 671.6
     - ``u_capture.bank_macro[10].u_sram.u_macro/clk``
     - 652.6
     - ``u_solver.rho1_re[9]$_SDFFE_PP0P_/CLK``
   * - func_B, FF
     - 673.7
     - ``u_capture.bank_macro[10].u_sram.u_macro/clk``
     - 657.7
     - ``u_coef_store.u_rx.u_macro/wclk``

These figures come from ``make checks`` on the release 1.0 database
(``final.odb`` sha256 13b4c0e0..., the database of ``signoff_03`` and
``signoff_04``) with its SPEF and without OCV, and rest on the macros'
typical-only Liberty, so they are estimates.

SLVT share
----------

``scripts/check_slvt.py`` counts the DEF's components by the Vt suffix of their
kit cell. The share is taken over the logic cells. Taps, fillers and decaps are
left out, because taps and fillers have no transistors, a decap's leakage is
gate leakage whatever its Vt, and their number follows the free area rather
than the logic. Counting them would lower the share (the placed DEF has 5,243
taps, and the share over all standard cells is 9.42%). Macros have no Vt and are
left out too.

Simulations
-----------

The benches in ``tb/own`` run in the simulator in four states from X, on the RTL
and on the netlist, with the kit's cell models and their timing off. The models
are written for RVT only, so ``scripts/cell_models.py`` writes a copy of them for
each Vt suffix into ``build/checks``. In that copy each flop and latch output has
10 ps of delay. With zero-delay flops, a flop whose clock arrives a few delta
cycles later behind the tree would take its neighbour's new value. In a netlist
the benches find clk_dp as the net on the root cell's output
(``scripts/netlist_net.py``).

The benches program a run of the minimal case's eight tones over AHB-Lite after
both resets at their minimum lengths (``dp_rst_n`` 32 ns, ``hresetn`` 8 hclk
cycles), and wait for STATUS.DP_RESET to clear before the tone table is written.

* ``strobe_to_tone_tb`` raises ``tdd_strobe`` 500 clk_dp edges after START and
  counts from the edge at which the strobe's pin flop takes 1 to the edge after
  which ``tone_valid`` is 1. It fails on any count other than 12.
* ``clock_pulse_tb`` runs the eight tones on all four chains with the loopback
  closed six cycles after the tone, strobes every 2,600 edges, and writes
  CTRL.RATE at random points, each request held until STATUS.RATE_APPLIED shows
  it, with register and tone-table reads between. It measures every high and low
  phase of clk_dp after ``dp_rst_n`` is released, and fails on fewer than four
  rate changes. Each phase is rounded to the simulator's 100 fs step before it
  meets the limit, because the grade's limit equals its clk_a half period and
  the difference of two float times can fall just below it. clk_a and clk_b
  are exactly 3:2, so the bench stretches one clk_b low phase in 16 by a random
  amount to sweep their phase relation.
* ``scan_shift_tb`` holds clk_a, clk_b and hclk low, sets ``test_mode`` and
  ``scan_en``, and shifts a random pattern through all 16 chains for the longest
  chain plus 96 cycles. Chain lengths come from
  ``build/place/reports/scan_chains.txt``. Every SDFH inverts, so a chain of *n*
  flops returns the pattern *n* cycles later, inverted when *n* is odd.
* ``reset_x_tb`` samples the control outputs every 20 ps from each reset's
  release (``hreadyout``, ``hresp``, ``irq``, ``coef_rd_valid``, ``coef_ready``
  from ``hresetn``, and ``tone_valid``, ``rf_chain``, ``rf_lo_phase``,
  ``rf_lb_en`` from ``dp_rst_n``), ``tone_data`` while ``tone_valid`` is 1,
  ``hrdata`` of every read, and the coefficient data while ``coef_rd_valid`` is
  1.

Self-tests
----------

Each self-test runs the check on a damaged input and passes only if the check
measures its figure and fails on it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Damaged input
     - Seen to fail with
   * - ``clock_insertion``
     - the placed database, whose clk_dp has no tree
     - 11,718.8 ps
   * - ``clock_skew``
     - the first tree with its most loaded buffer (46 loads) cut to BUFx2
       (``scripts/unbalance_clock_tree.tcl``), whose insertion delay stays
       within 350 ps
     - 101.0 ps at SS
   * - ``clock_phase``
     - the placed database, whose clk_dp has no tree
     - a phase of -3,777.8 ps (func_A, SS), no phase in any mode and corner
   * - ``slvt_share``
     - the DEF with every RVT cell renamed SLVT
     - 78.7%
   * - ``strobe_to_tone``
     - RTL with one more valid stage in the tone generator
       (``tests/cases/checks/l_tone_moved.patch``)
     - 13 edges
   * - ``clock_pulse``
     - RTL whose mux sides do not wait for the other's enable
       (``mux_without_break_before_make.patch``)
     - a 303.7 ps phase
   * - ``scan_shift``
     - the netlist with ``scan_in[7]`` tied to 0
     - 15 of 16 chains
   * - ``reset_x``
     - RTL with ``rf_chain``'s next value left out of the reset
       (``rf_chain_without_reset.patch``)
     - ``rf_chain`` unknown from 35.5 ns

Gaps
----

The pulse-width benches run with zero-delay gates, so the clk_dp phases they
measure are those of the mux's logic and not of the routed cells. Skew inside
the root cell and the tree's duty-cycle distortion are not simulated. In
``reset_x_tb`` no chain has coefficients after the resets, so ``coef_rd_valid``
stays 0 and the coefficient data is not seen valid. ``clock_pulse_tb`` does not
compare results with the reference model across a switch, which the
testbench's modeswitch run does.
