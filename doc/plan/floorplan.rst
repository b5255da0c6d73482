Floorplan as built
==================

The flow builds the L as a polygon die with six corners, and its core is the die
less 1.08 um on every edge, the notch edges included. Rows, taps, the power grid
and placement all stay inside the L, so nothing needs a blockage over the notch.
Only the signal pins on the notch edges need care: the router counts the notch as
an obstruction, so those pins stand 0.15 um back from the edge. The scripts are
``flow/floorplan.tcl`` and ``flow/pdn.tcl``, with their figures in
``flow/settings.tcl``.

Outline
-------

The outline follows from the synthesized netlist, scaled to what placement will
hold, at 54% of the L core:

   core area = (cell area x 1.06 + macro area) / 0.54

The cell area counts every flop at the size of its scan version. The factor 1.06
covers what placement adds to the cells: on the first full netlist, timing-driven
global placement grew the cell area by 4.1%, and port buffers and repair by 0.7%.
The taps (about 200 um2) fit in what the rounding of the outline adds.

With *W* = 1.4 *H* and a core margin *m*, the L core holds
(*W* - 2\ *m*)(*H*/2 - 2\ *m*) + (*W*/2 - 2\ *m*)(*H*/2), which the script solves
for *H*. It then rounds *H* up to two rows and *W* to two sites, so that both
arms end on the placement grid.

The long arm must also hold the two rows of capture banks, 84.27 um with the row
between them. Where 54% would give a shorter die, the bank rows set the height and
the floorplan log says so.

The outline is derived from the frozen netlist (two correlator lanes, 44,351
synthesized cells), as the flow's floorplan log gives it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Synthesized cell area, flops at scan size
     - 6,648 um2
   * - Macro area
     - 10,743 um2
   * - L core for 54%: (6,648 x 1.06 + 10,743) / 0.54
     - 32,944 um2
   * - Bounding box (1.4:1)
     - 251.748 x 179.820 um (45,269 um2)
   * - Notch
     - *x* > 125.874 um, *y* > 89.910 um (11,317 um2)
   * - Die, the L
     - 33,952 um2
   * - Utilization of the L after routing (cells, taps and macros)
     - 54.1%

The first one-lane synthesis (37,038 cells) gave a die of 242.676 x 173.340 um
by the same rule.

Macros
------

Macros are found by their kit cell and placed in the order of their instance
names, on the site and row grid, each with a keep-out of 1.08 um to the sides and
0.54 um above and below.

The 12 capture banks stand in two rows of six at the west end of the long arm.
Bank *i* belongs to set *i*/6 and slot (*i* mod 6)/2, as the capture unit numbers
them. Slot *c* of both sets sits at channel *c*, set 0 in the upper row, so each
channel serves one slot of both sets. The two banks of a slot turn their pins
(all on one edge of the macro) into an 8.64 um channel between them, the left one
mirrored. Back to back the groups stand 0.078 um apart. Each macro sits on the
first row where its M4 pins meet the M4 tracks, turned upside down where that
row needs it, because a macro placed off the tracks left 2,822 pins that the
router could not reach. The field is 126.24 um wide, a few
microns more than the west arm, so its east end lies under the notch.

The southeast arm holds, from west to east along the south edge, the results
table, the two normal-equation files facing each other across a channel, and the
two coefficient files facing each other next to the coefficient port. The tone
table sits under the notch's horizontal edge, beside the sequencer and the tone
generator.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Edge
     - Layer
     - Pins
   * - Notch, vertical edge
     - M4
     - ``clk_a``, ``clk_b``, ``hclk``, ``scan_clk``, ``dp_rst_n`` next to the
       inner corner, then ``lb_data``, ``lb_valid``
   * - Notch, horizontal edge
     - M5
     - ``tdd_strobe`` next to the inner corner, then ``tone_data``,
       ``tone_valid``
   * - West
     - M4
     - RF control, level with the west arm
   * - South, under the southeast arm
     - M5
     - AHB-Lite, then the coefficient read port
   * - North edge of the west arm
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps at 5.4 um, and M7 straps of 0.544 um
at 21.6 um, share their layers with signals. M8 and M9 straps of 1.6 um at 21.6 um
carry power alone, and the M9 straps are the block's supply pins. Over each macro
an M5 grid picks up the macro's M4 supply pins, at 2.7 um over the capture banks
and 5.4 um over the others. The M6 to M7 and M8 to M9 vias use cut pitches of
0.078 and 0.114 um, which keep the via arrays to the deck's spacing. Signals route
on M2 to M7; M1 holds the cells' pins and the rails.

Scan
----

Plain flops become SDFH flops after the power grid, under their own names, with
their scan enable on ``scan_en``. After global placement the flops of each tree
are cut into vertical strips of equal count, one for each chain, and each strip is
stitched from south to north. Chains 0 and 1 take the hclk tree and chains 2 to
15 the clk_dp tree. The clock mux flops, the reset synchronizers and the
synchronizers' flops have no scan version and stay out. A chain never ends on a
synchronizer's first stage.

Check
-----

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF
and the settings. It holds the utilization of the L to 54% within 2 points, keeps
every cell out of the macros' keep-outs, puts each pin on the edge that the table
above gives (the clock pins and ``dp_rst_n`` within 12 um of the notch's inner
corner), wants every capture bank to face a partner across a channel of 6 to 11
um, traces the 16 chains from ``scan_in`` to ``scan_out`` and each flop's clock
back to its root, and finds no signal above M7 and only supplies on M8 and M9.
``make check-floorplan-selftest`` damages copies of the DEF one way each (a pin
on the wrong edge, a bank turned away, a flop in a keep-out, a signal on M8, a cut
chain, a chain flop on the other tree, and extra macros) and passes only if every
copy fails.
