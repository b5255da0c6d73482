Rectangular derivative: clock tree trial
========================================

The trial measured the level's clk_dp tree on its database after the tree
stage (``build/rect/layout/cts.odb``), before any routing, with the project's
tree script (``scripts/clock_tree.tcl``, as ``make checks`` runs it) at SS, TT
and FF in func_A and func_B, on placement's wire estimates. The same
measurement on the low-power build's tree stage gives the comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clk_dp tree, SS
     - Low-power build (L)
     - Derivative, trial
     - Derivative, final
   * - Insertion, func_A / func_B (ps)
     - 248.6 / 260.1
     - 288.3 / 291.2
     - 284.7 at most
   * - Skew (ps)
     - 15.2
     - 15.6
     - 23.8
   * - Shortest clk_a low phase at the sinks (ps)
     - 419.3
     - 423.2
     - 420.9
   * - Tree cells / sinks
     - 422 / 6,651
     - 324 / 6,652
     - 
   * - Farthest sink from the clock pins (um)
     - about 216
     - 244.6
     - 244.6

At FF the trial gave 176.9 / 184.3 ps of insertion and 14.6 ps of skew. The
worst insertion is 58.8 ps under the 350 ps limit, so it is not within 30 ps
of it and no clk_dp logic had to move (review R1). The final column is ``make
checks-rect`` on the routed database with its parasitics (rect_01).

The specification's estimate from the low-power tree's stage delays was about
259 ps, taking a third of the tree as growing with the branch. The trial came
31 ps above the low-power build's own tree measured the same way, for a
farthest sink only 29 um farther, so that share underestimates this tree. The
latest sinks are the capture unit's read registers in the channels
(``u_capture.read_channel[2].read_data``), not the farthest flops. The extra
delay was not traced stage by stage.
