Rectangular derivative: floorplan and placement
===============================================

The derivative's first placement (``make rect-place`` at 8 threads, in about
a minute with synthesis) took ECO 2's patched copy through synthesis, the
rectangle's floorplan (``flow/rect/floorplan.tcl``), the low-power build's
grid, scan swap, placement, stitch and spare stage. Its synthesis equals ECO
2's byte for byte. A first try had synthesized the release's RTL, because the
level's rule named ECO 2's copy as an input without passing it to synthesis,
and was thrown away; its figures are not used here. The floorplan log::

   outline: cells 6643.0 um2 (placed 7112.0 um2 with growth and spares), macros 10743.2 um2,
     core 33065.2 um2 at 54%, die 218.484 x 156.060 um = 34096.6 um2
   floorplan: bank band from x = 55.93 to 182.40 um, 54.85 um west of it
   floorplan: 18 macros placed
   floorplan: 479 rows cut back in the west corners, reach 250.0 um from the clock pins

The die area is 34,096.6 um2 against the goal of 34,600 um2 (review R2). The
rows left cover 15,715 um2, so the placed cells fill them to about 45%.

.. image:: rect_place_01.png
   :width: 840

The banks stand against the east strip with their pins in the three channels,
and the capture's write and read registers sit in the channels. The
correlator spreads along the band under the banks and up the east strip north
of the clock pins, next to the loopback pins. The tone generator takes the
southeast corner by the tone pins, and the fit and solver sit along the south
edge between the normal-equation and coefficient macros. The AHB slave sits
beside the register file and sequencer, east of the southwest corner, which
has no rows beyond the reach. The west edge holds the solver's share of the
RF control path and the scan ports.

Placed timing at SS, with the flow constraints and placement's wire
estimates, had func_A setup +16.9 ps, func_B +333.5 ps and hold +29.6 ps,
with no negative endpoint. The worst func_A paths are the solver's complex
product and the correlator's accumulators::

   Startpoint: u_solver.t3_im[13]$_SDFFE_PP0P_
   Endpoint: u_solver.s_re[24]$_SDFFE_PP0P_                           16.9   slack (MET)
   Startpoint: u_correlator.lanes[1].total_i_re[11]$_SDFFE_PP0P_
   Endpoint: u_correlator.lanes[1].total_i_re[43]$_SDFFE_PP0P_        17.2   slack (MET)

The spare stage placed 33 clusters, 29 on a grid of 30.9 by 30.8 um and four
around the tone engine at (156.30, 37.98) um, 0.81% of the cell area, with
the farthest row site 24.19 um from a cluster. ``make check-floorplan-rect``
passed on the placed DEF, with 6,652 clk_dp sinks and the farthest 244.6 um
from the clock pins.

Not checked at this stage: routing, which followed in rect_01.
