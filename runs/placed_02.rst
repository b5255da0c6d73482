Placement after the hresetn and synthesis fixes
===============================================

The first placement (``placed_01``) missed setup in both functional modes by
861 ps, on the path from the ``hresetn`` port into the clock mux's reset flops
and the clk_dp reset synchronizer::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_clocks.u_clock_mux.reset_b_first
    slack (VIOLATED)   -860.9

The port carries the AHB input delay of 1,250 ps, while the crossing into the
other domains is bounded at one clk_a period (900 ps). No layout can meet that,
so the RTL now takes ``hresetn`` into those synchronizers from one ``hclk_int``
flop (``u_clocks.hresetn_held``, commit 2671bfb). The flop drives asynchronous
resets, so it stays off the scan chains.

With that path gone, synthesis still missed its own estimate by 44 ps (FLOW-040),
and the placed worst path in func_A was the correlator's start-phase adder at
-49.2 ps, built as a ripple of full adders. Synthesis at high effort (commit
445501b) rebuilt it and the other long adders, and the cell count fell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - placed_01
     - after the hresetn flop
     - placed_02
   * - Synthesized cells
     - 37,038
     - 37,189
     - 34,831
   * - func_A worst setup (ps)
     - -860.9
     - -49.2
     - -2.6
   * - func_A total negative slack (ps)
     - -3,411.1
     - -158.3
     - -2.6
   * - func_B worst setup (ps)
     - -860.9
     - +366.0
     - +391.3
   * - Hold, both modes (ps)
     - +14.3
     - +12.2
     - +12.9
   * - Utilization of the L
     - 53.8%
     - 53.3%
     - 53.4%

``placed_02`` is the clean-checkout CI run of commit 0a7568e (``make ci``, 7 min
on 15 cores): SS with 5% OCV and 10% on the macros, ideal clocks, no timing
repair. The worst func_A path left runs from the correlator's partial products
(``lanes[0].im_cos_low``) to its tone sum, 2.6 ps short, which the repair after
the clock tree takes. The target for the trial netlist (within 5% of the period,
-45 ps) is met in both modes.
