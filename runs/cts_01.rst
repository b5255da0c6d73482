Clock trees with the macros on their gates
==========================================

Every macro clock pin sits behind one of the design's clock gates: one gate for
each capture bank pair, one for each other macro port, one for both coefficient
write ports on clk_dp and one for both coefficient read ports on hclk. We tried
the trees both ways on the same placed database: with the macros' clock pins
taken off their gates while the trees were built and put back after, and with
the pins left on.

Taken off, the gates became plain sinks among the flops. Put back, each ICGx1
then drove two macro pins of 25 fF and their wire from the flops' latency onward,
and the macros came last by about 280 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_dp in func_A, placement estimates
     - Pins off, put back after
     - Pins left on
   * - Insertion at SS (ps)
     - 161.3 to 513.1
     - 174.6 to 221.4
   * - Skew at SS (ps)
     - 351.8
     - 46.8
   * - Skew at FF (ps)
     - 186.8
     - 35.9
   * - hclk skew at SS, coefficient read ports included (ps)
     - 281.3
     - 28.6
   * - Worst setup at SS before repair (ps)
     - -184.2
     - -28.4
   * - Worst hold at SS before repair (ps)
     - -212.0
     - -27.0

With the pins on, the tree builder starts each gate early by the gate's own delay
(the gates see clk_a up to 80 ps before the last register), so the macros land
among the flops and no macro tree forms. The stock builder's fault that taking the
pins off works around, a macro tree clocked well before the flops, does not
arise. The flow therefore leaves the pins on their gates.

Tree as built by ``flow/cts.tcl``
---------------------------------

The root of clk_dp is the AO222 at the notch's inner corner. The tree builder took
5,564 clk_dp sinks under clk_a, with BUFx12f at the root and BUFx4 to BUFx12f in
the tree, all SLVT, and a skew limit of 60 ps. Nets that drive clock buffers
alone form the trunk. They route on M5 to M7 under a rule of double spacing there,
and clock wires are estimated with M5's resistance. scan_clk, which the flow
holds low, gets a clock buffer at its port. scan_en keeps the buffer tree that
placement built, which reaches the 5,942 SE pins (5,930 scan flops and the 12
clock gates) in at most 17 levels.

The budget is 350 ps of insertion and 80 ps of skew over every flop and macro
clock pin of clk_dp, at every corner. On the final database and its extracted
parasitics, with the sign-off constraints of each mode:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - clk_dp, rising edge
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func_A insertion
     - 180.6 to 234.2
     - 136.6 to 178.2
     - 111.9 to 149.2
   * - func_A skew
     - 53.7
     - 41.7
     - 37.3
   * - func_B insertion
     - 189.4 to 245.1
     - 143.3 to 186.6
     - 117.4 to 156.1
   * - func_B skew
     - 55.8
     - 43.3
     - 38.7
   * - hclk insertion
     - 145.0 to 174.0
     - 109.9 to 132.2
     - 90.8 to 109.9

These are ``report_clock_latency`` over every sink of the mode's clock, the
clock mux's own flops and the macro pins behind their gates included, from the
reports that ``make final`` writes for each mode and corner.
