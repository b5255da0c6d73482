Rectangular derivative: layout and sign-off
===========================================

``make rect-layout`` took the placement of rect_place_01 through the
low-power build's tree, repair, routing, ECO and final stages at 8 threads,
in about four minutes, and ``signoff run signoff/iqc_rect.toml -j 8
--record`` judged the result. The level's equivalence proofs (``make
build/equivalence/rect_final.pass``) gave EQUIVALENT for the synthesis
against ECO 2's patched RTL, and for the placed and final netlists against
that synthesis, register by register.

First database
--------------

The first routed database met timing and routed without a violation, but
sign-off failed one item::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: hwdata[16],
           hwdata[17], hwdata[1], hwdata[5]
   SIGNOFF FAIL iqc_rect (not signed off): 28 passed; failed: electrical

The port buffers of the stitch stage were all present on the database after
the tree, and gone from these four ports after the repair stage, whose setup
repair takes buffers out where that gains slack. The same scripts kept them on
the L. The level's tree stage (``flow/rect/cts.tcl``) now runs the low-power
build's and then marks every buffer between a port and its logic as
do-not-touch, 297 of them. ``signoff run --only electrical`` on the database
rebuilt from the tree passed 19 of 19, and the full run below followed.

Signed-off database
-------------------

::

   SIGNOFF PASS iqc_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Low-power build (lp_spares_01)
     - Derivative
   * - Setup at SS, func_A / func_B / shift (ps)
     - +36.1 / +271.5 / +534.2
     - +26.0 / +271.1 / +426.9
   * - Hold at SS / FF (ps)
     - 16.8 at FF
     - +40.8 / +17.9
   * - Sign-off's worst setup / hold (ps)
     - +36.1 / +16.8
     - +30.9 / +17.3
   * - Placed cells / utilization / die area
     - 51,540 / 54.9% / 45,269 um2 (L box)
     - 52,846 / 54.7% / 34,097 um2
   * - clk_dp insertion / skew at SS (ps)
     - 250.2 / 21.0
     - 284.7 / 23.8
   * - Shortest clk_a low phase at the sinks, SS (ps)
     - 418.9
     - 420.9
   * - Workload power at TT (mW)
     - 44.63
     - 44.60
   * - Clock tree / flip-flops / logic / macros (mW)
     - 1.91 / 3.63 / 3.87 / 35.22
     - 1.80 / 3.62 / 3.96 / 35.22
   * - Static IR drop, worst rail
     - 2.26%
     - 1.91%
   * - Lines / branches covered, mutants all and control
     - 97.6% / 95.2%, 29 of 30, 19 of 20
     - 97.6% / 95.2%, 29 of 30, 18 of 20
   * - Detailed-route violations
     - 0
     - 0

The per-corner timing comes from the level's final reports and the rest from
the sign-off run, whose rows are in ``runs/signoff.csv``. The component power
is ``make power-by-unit POWER_RUN=build/signoff/iqc_rect``. The tree costs
0.11 mW less than the L's, with 347 buffers, and the logic 0.09 mW more.

``make checks-rect`` on the final database passed all 14 checks::

   CHECK clock_insertion PASS 284.7 350.0
   CHECK clock_skew PASS 23.8 80.0
   CHECK clock_phase PASS 420.9 419.1
   CHECK slvt_share PASS 9.88 35
   CHECK floorplan_def PASS 54.7 54+-2
   CHECK spare_cells PASS 24.17 30.0
   CHECK clock_sink_reach PASS 244.6 250.0

and strobe to tone (12 on RTL and netlist), the clk_dp pulse (452.1 ps),
scan shift (16 chains) and the four-state reset (no unknown output) on RTL
and netlist as well. ``make mode-switch-rect`` passed with 452.1 ps against
452 ps and every round equal to the model. The clock phase at the sinks is
above the release's 419.1 ps here, where the low-power build misses it by
0.2 ps. The tree differs from the L's in its shape (347 buffers against 443),
and which of its stages give back the 2 ps was not traced.

The surviving mutants are those of ECO 2's draw: 27 (the reset value of
``u_fit.mul_x``), 91 (the fit's ``floor_value`` update, equivalent at the
ports, proofs_02) and 97 (bit 10 of a sequencer latency counter). The run
with the hold-off's fault (``eco2_holdoff_short``) failed as it must.

Not checked here: the views, which the release run writes, and the DRC
windows that the deck did not draw (71 of 352).
