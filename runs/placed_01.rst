First placement of the full netlist
===================================

The full RTL (the design at commit 997a1db, ``LANES`` = 1) went through
``make synth floorplan place``, the equivalence proofs and ``make check-floorplan`` in 43 s of wall time on 4
threads, and every step passed. Timing is at SS with 5% OCV and 10% on the
macros, on placement estimates with ideal clocks, before any timing repair.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - func_A
     - func_B
   * - Synthesized cells (registers)
     - 37,038 (5,948)
     -
   * - Placed cells, taps aside (taps)
     - 39,476 (5,244)
     -
   * - Utilization of the L
     - 53.8%
     -
   * - Worst setup slack
     - -860.9 ps
     - -860.9 ps
   * - Worst setup slack, hresetn paths aside
     - -45.3 ps
     - +386.5 ps
   * - Total negative slack, hresetn paths aside
     - -483.4 ps
     - 0
   * - SLVT share of synthesized cells
     - 11.4%
     -

Stage times (s): synthesis 7, floorplan 1, grid 0, scan swap 1, global placement
6, scan stitch with repair and legal placement 3, timing 1 and 2, equivalence 19
(synthesized netlist against the RTL) and 2 (placed netlist against the
synthesized one).

Outline
-------

At 54% without the bank rows' height the first floorplan came out 240.4 x 171.7
um, whose long arm is 0.6 um too low for two rows of capture banks, and the flow
stopped as it should::

    floorplan: macro u_capture.bank_macro\[5\].u_sram.u_macro reaches into the notch

The synthesized cell area (4,705 um2, 5,406 um2 with the flops at scan size) is
below the planned 7,300 um2, so the 54% L is smaller than the plan's. We now size
the core for the area at placement (the factor 1.06 of ``doc/plan/floorplan.rst``)
and let the bank rows set the least height. The die came out 242.676 x 173.340 um,
and the placed utilization of the L is 53.8%.

hresetn
-------

The four worst endpoints in both modes are the reset synchronizers that take
``hresetn`` straight from its port: ``u_clocks.u_h_dp_reset`` on clk_dp and the
mux reset flops ``reset_a_first`` and ``reset_b_first`` behind ``mux_rst_n``::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_clocks.u_clock_mux.reset_b_first$_DFF_N_
              (falling edge-triggered flip-flop clocked by clk_b)
    ...
                                -860.9   slack (VIOLATED)

These are crossings from hclk, so sign-off wants them bounded, and the bound can
be at most 900 ps from the launch. The AHB input delay of ``hresetn`` alone is
1,250 ps, so no layout meets it. Cutting the paths instead fails sign-off's
crossing check, which we saw in a first early run on a development netlist
(``hclk to clk_a: no bound on the paths to ... RESETN``). The constraints
therefore keep the bound, and the cure is in the RTL: a copy of ``hresetn``
registered on hclk for the synchronizers of the other domains would start these
crossings at a flop.

Datapath
--------

Apart from hresetn, func_A misses by at most 45.3 ps, on the solver's
``t3_im`` product (``u_solver.t3_im[7]`` to ``u_solver.t3_im[25]``), which is 5%
of the period, before any repair. func_B meets with 386.5 ps to spare.

Checks that were run
--------------------

``make check-floorplan`` passed (utilization 53.8%, no cell in a keep-out, 302
signal pins on their sides, 12 banks in 6 facing pairs, 16 chains with 5,890
flops, 204 on each hclk chain and 391 or 392 on each clk_dp chain).
``make check-floorplan-selftest`` caught all seven damaged copies. ``signoff run
--early`` on this DEF passed lock, placement (taps) and constrained, and failed
sdc and exceptions: the scan ports in func_A and func_B and every port in shift
have delays that no ``[[timing.port]]`` entry of the configuration covers, and
four exceptions of the shift constraints between clk_a and clk_b matched no path
(test mode keeps each side of the mux from reading the other). With those four
removed, and a copy of the configuration given entries for the scan ports
(func_A 0.18 ns, func_B 0.27 ns) and for every port in shift (2.0 ns), the early
run ended SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passed. Routing, DRC, hold and parasitics were not run.
