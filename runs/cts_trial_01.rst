Clock tree trial on the first placement
=======================================

``flow/cts.tcl`` built the trees on the placed database of ``placed_01`` with the
merged flow constraints, in which clk_a and clk_b both pass the clock mux. The
buffers are SLVT (BUFx12f at the root, BUFx4 to BUFx12f in the tree) and clock
wires are estimated with M5's resistance and capacitance. No timing or hold
repair followed, and nothing was routed, so every figure below is an estimate
from placement, at SS with OCV.

The tree builder took the clk_dp sinks under clk_a (5,524 sinks, 206 buffers,
10 levels), the four B-side mux flops under clk_b, and 442 sinks under hclk. It
did not stop: with no clock created on the mux output before the tree, the
CTS-0114 case of two generated clocks on one pin does not arise.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clk_dp, rising edge, all sinks
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - func_A (clk_a)
     - 180.2 to 230.9
     - 50.7
     - 350 and 80
   * - func_B (clk_b)
     - 194.3 to 242.6
     - 48.3
     - 350 and 80

The sinks include the capture banks' clock pins behind their gates and the mux's
own flops. The hclk tree spans 148.8 to 179.4 ps. These latencies come from
``report_clock_latency`` with the sign-off constraints of each mode, read on the
tree with ``clock_tree_built`` set. R6's own measurement at SS, TT and FF, from
the routed tree, is still to do.

Flow constraints behind the tree
--------------------------------

The first try of the flow SDC stopped the rate clocks on the mux output pin
itself, so that the generated clocks took over there. The masters then no longer
reached their generated clocks' source::

    [WARNING STA-1062] generated clock clk_dp_a has a pin with no way from its master clk_a

The masters now stop on the loads of the mux output. Timed with the flow SDC
behind the tree, clk_dp_a and clk_dp_b are both present and the worst setup slack
is -54.7 ps, on the solver's product as before the tree. A second read of the
flow SDC in the session that built the tree failed, because a delay against
clk_dp_a would have replaced the one against clk_a; timing behind the tree now
runs in a session of its own.

In func_A and func_B the worst slack is the hresetn crossing of ``placed_01``
(-1,033.9 ps). Hold, unrepaired, is -23.1 and -25.2 ps.

Open findings
-------------

OpenROAD's own ``check_setup``, on a DEF of this database with the func_A
constraints, reports 5,516 clk_dp sinks with multiple clocks once clk_b is
defined, though each of those pins shows clk_a alone as its clock and clk_b
reaches only the B-side flops and the mux's B1 pin. Disabling the B1 and B2 arcs
of the mux root, or holding B1 low, leaves the count unchanged. The same check is
clean on the placed database before the tree, and in the layout tool behind the
tree. Sign-off's constrained check runs ``check_setup`` in OpenROAD, so this may
fail it on the routed database; the cause is not found yet.

Behind the tree the layout tool's ``check_setup`` names the unread input
``htrans[0]`` as an unconstrained endpoint; OpenROAD does not.
