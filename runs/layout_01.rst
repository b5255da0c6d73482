First layouts through GDS
=========================

The first complete runs of ``make final gds`` went into a scratch build, each
about four minutes on 8 threads from synthesis on. Sign-off then ran on them in
parts (``--only timing,layout`` and ``--only decks,logic,timing``), with a copy of
the configuration whose files named the scratch build. Every run's timing below
is sign-off's, on its own extraction, with the flow's figures beside it where they
differ.

Layout 1
--------

Routing, placement, grid, macros, parasitics, corners, clocks, sdc, constrained
and exceptions passed. Four findings:

* ``removal/shift/FF``: -0.3 ps from ``u_clocks.hresetn_held`` to the clk_dp
  reset synchronizer's ``RESETN``. In shift both trees run on scan_clk, and the
  hclk tree (99 ps at FF) reaches the launching flop well before the clk_dp tree
  (145 ps) reaches the capturing one. The flow SDC holds scan_clk low, so the
  flow's own repair never saw these paths, which missed by 29.1 ps at FF with no
  shift repair at all. Layout 1 had a hold repair with the shift constraints at
  placement (``flow/repair_shift.tcl``, 71 buffers), which left +0.2 ps by the
  flow's reading after routing. The ECO now runs a second pass with the shift
  constraints on the routed database.
* ``port_buffers``: scan_clk met the two clock roots with no buffer. The tree
  builder leaves it alone, since the flow holds it low, and placement's port
  buffers skip ports under case analysis. ``flow/cts.tcl`` now inserts a clock
  buffer at the port.
* ``slew/*/SS``: 320.9 ps at ``u_clocks.u_hclk_mux.u_root/A2`` against 320. A2
  is NOT test_mode, from an INVx1 135 um away. test_mode is held in every mode,
  so the repair took its nets for constants. Slew and load now keep a 10% margin,
  and the repairs free test_mode from case analysis while they mend slew; the
  inverter's net then gets a buffer (177 ps at A2 by the flow's reading).
* ``power`` and ``ir`` could not run: the workload failed on the final netlist,
  as the bench's port checker found ``scan_out`` toggling outside shift (124,889
  reports). The stitched chains drive each scan_out from their last flop, while
  the RTL ties it low. The bench now leaves scan_out alone outside shift (commit
  877aea2), and both checks pass on the committed flow's layout.

Layout 2
--------

With the shift pass and the port buffer, ``slack`` passed at every mode and
corner (setup +35.7 ps, hold +9.4 ps), and drc, lvs, equiv and rtl passed. The
slew miss grew to 357.9 ps at the same pin before the test_mode change went in.
structure and crossings failed on the copy's configuration only, which predated
the entries for ``htrans[0]`` and the crossings.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout 1
     - Layout 2
     - Committed flow
   * - Worst setup, sign-off (ps)
     - +35.1
     - +35.7
     - +35.7
   * - Worst hold, sign-off (ps)
     - -0.3 (shift FF)
     - +9.4
     - +10.2
   * - Slew misses (pins)
     - 1
     - 4
     - 0
   * - Hold buffers added by the ECO (flow, shift)
     - 197
     - 204, 160
     - 204, 151
