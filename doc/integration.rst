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

Clocks
======

The chip supplies four clocks. Their periods and uncertainties are in the
specification, section Clocks and modes.

* ``clk_a`` and ``clk_b`` come from the two outputs of the sample PLL. They are
  asynchronous to each other and to ``hclk``. Both must keep running whenever
  software may change the rate, because the clock mux hands over between them
  with a handshake on both.
* ``hclk`` is the fabric clock and must be the clock of the AHB master and of
  the correctors that use the coefficient port.
* ``scan_clk`` is used in shift only and may be held low otherwise.

The datapath clock clk_dp is made inside the block and never leaves it. The
datapath ports are therefore timed against clk_a in func_A and clk_b in
func_B, and the chip's front end clocks its side of them with the same clock.
The block's tree reaches every register within 350 ps of its clock pins, and
its Liberty view gives the latency at each port.

If software selects a rate whose clock is held, clk_dp stops at the switch.
STATUS.DP_CLK_RUN then reads 0, the table bridge answers ERROR, and the block
resumes when the clock starts. A source clock must not stop while it drives
clk_dp, because the mux then cannot leave it, and no reset recovers that until
the clock runs again.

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

The reasons for these lengths, and what a reset of one domain alone does to a
run, are in *Holsworthy-IQC ports and registers*, section Resets. The two
resets may be released in either order. Neither reset alone changes the rate
in use. Only both together return the block to rate A.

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

Pins on vertical edges are on M4 and pins on horizontal edges on M5. Signals
route on M2 to M7, and M1 holds the cells' pins and the rails. The RF
controller is far away, so the RF control outputs leave from flops at the west
edge. Their budget assumes a 10 fF load, and the other outputs 5 fF.

Power
=====

The block is fed over its VDD and VSS pins on M9. M8 and M9 carry the block's
power alone, so the chip connects its grid to those pins and routes no signal
across the block. Its static IR drop is signed off at 3% of the supply per rail
with ideal supplies at the M9 pins. The chip's own drop down to those pins adds
to it, so the chip must share its rail budget between the two levels, as the
specification describes in its section IR drop.

Views
=====

The block is handed off as these views, all from the one database that passes
sign-off. The Makefile does not build them yet. It takes the design from RTL
to the placed database so far.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - layout for the chip's merge
   * - LEF
     - abstract for the chip's floorplan and router
   * - Liberty
     - timing and power for each mode and corner
   * - Netlist
     - the routed netlist for gate-level simulation and equivalence
   * - SPEF
     - extracted parasitics for the chip's timing
   * - SDC
     - the constraints of each mode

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

The chip ties ``test_mode`` and ``scan_en`` low in mission mode. After raising
``test_mode``, the tester either runs clk_a and clk_b for two cycles, so that
the mux clears its enables, or holds them low through the shift. The mux's
enables are internal, so the chip's timing uses the block's own constraints or
its Liberty view for each mode.

Known limitations
=================

* The kit's macros have only a typical timing view and abstract power, so their
  timing carries a 10% derate and every figure that rests on them is an
  estimate.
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
* The scan outputs are tied low in the RTL. The chains exist only in the
  netlist after stitching.
