Low-power build: spare cell clusters
====================================

The level gained its spare clusters in a stage of its own between the scan
stitch and the clock tree (``flow/lp/spares.tcl``, commit 2c946d3).
``make lp-final lp-gds`` then ran the level from the stitched placement to the
GDS at 8 threads, in about four minutes. Commit 424af01 corrected the stage's
area report, and the level rebuilt from it gave the same final DEF and netlist
byte for byte. The stage printed::

   spares: threshold mix of 46587 logic cells: L 10803 R 30533 SL 5251
   spares: grid of 7 by 5, 35.66 by 35.53 um
   spares: dense group about (142.30, 72.42) um
   spares: farthest sample (250.64, 1.22) at 25.26 um
   spares: 33 clusters, 57.26 um2, 0.81% of the cell area, thresholds L 107 R 303 SL 52

The 33 clusters are 29 on the grid and four about the tone engine, and the
specification's section The low-power build lists them. Repair left the tie
nets alone, as their dont_touch asks::

   [WARNING RSZ-9918] 33 constant output(s), such as spare_c00_tie/L, hold too many pins
   or too much wire and were left so.

``signoff run signoff/iqc_lp.toml --only logic,timing,layout --out
build/signoff/spares_try -j 8`` on that database ended::

   SIGNOFF PARTIAL iqc_lp (not signed off): 20 passed; not applicable: antenna; not run:
   lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals,
   faults, record

Every check that looks at the spares passed. Structure found no unlisted
constant output, unread input or undriven net, because the spares' outputs
have no net. Equivalence proved all 7,092 registers and 170 outputs equal to
the synthesized netlist, and the RTL check proved every clock and reset, with
585 of 23,124 compare points on random cycles (575 before). The constrained
check found no unclocked register pin and no unconstrained endpoint, since
the tie cell holds each spare flip-flop's clock at a constant. The clock
checks count 7,098 clock pins per mode as before, and placement found the
FIRM spares legal.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Low-power build, sign-off figures
     - Before (lp_signoff_01)
     - With spares
   * - Setup at SS, func_A / func_B / shift (ps)
     - 32.0 / 265.6 / 512.8
     - 36.1 / 271.5 / 534.2
   * - Hold at FF, func_A / func_B / shift (ps)
     - 16.8 / 16.8 / 16.8
     - 16.8 / 16.8 / 17.4
   * - clk_dp skew at SS, func_A / func_B (ps)
     - 20.5 / 20.5
     - 21.0 / 21.0
   * - clk_dp insertion at SS, func_A / func_B (ps)
     - 237.9 / 249.1
     - 238.1 / 250.2
   * - Shortest low phase at the sinks, SS, func_A (ps)
     - 418.8
     - 418.9
   * - Workload power at TT (mW)
     - 44.635
     - 44.627
   * - Static IR drop, VDD (%)
     - 2.26
     - 2.26
   * - Placed cells
     - 51,213
     - 51,540
   * - Utilization of the L (floorplan check)
     - 54.7%
     - 54.9%
   * - SLVT share of the logic cells
     - 12.07%
     - 11.79%

The skew, insertion and phase figures are from ``make checks-lp``, the rest
from sign-off. On the database with spares it gave::

   CHECK clock_insertion PASS 250.2 350.0
   CHECK clock_skew PASS 21.0 80.0
   CHECK clock_phase FAIL 418.9 419.1
   CHECK slvt_share PASS 11.79 35
   CHECK floorplan_def PASS 54.9 54+-2
   CHECK spare_cells PASS 25.26 30.0

The strobe-to-tone, clock pulse, scan shift and reset checks on the RTL and
the netlist passed as well. The project's own proof of the final netlist
against the level's synthesis (``build/equivalence/lp_final.pass``) ended
EQUIVALENT, register by register. The phase floor is still missed, now by 0.2 ps
(lp_tree_01). ``make checks-lp-selftest`` ran the spare check on two damaged
copies of the final DEF, and it failed on both as it must: without cluster 00
the farthest site is 46.20 um from a cluster, and with every spare moved
onto cluster 00 it is 241.44 um.

``make doc/layout_lp.png`` drew the level's picture from the final DEF, with
each cluster as a red square.

A second run on the same database, ``signoff run signoff/iqc_lp.toml --only
gatesim,drc,lvs --out build/signoff/spares_extra -j 8``, passed all three in
15 minutes. The bench passed on the synthesized and final netlists from three
random starts and from all ones, so the spare flip-flops, whose state never
changes with their clock held low, reach no output. The DRC deck ran its 258 rules on
94 of the die's 468 windows, as it does by default, and judged nothing beyond
the 16 rules that stock blocks break too. The GDS held every cell and wire of
the database, and the traced metal showed no short and no open net.

Not run on this database: sign-off's bench, coverage, mutants, goals and
record, the mode-switch simulation, the idle power estimate and the hand-off
views.

Whole sign-off
--------------

After the stage joined the main line, ``make lp-final lp-gds`` rebuilt the
level with a final DEF equal byte for byte to this run's, and
``signoff run signoff/iqc_lp.toml --record`` ended::

   SIGNOFF PASS iqc_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +36.1 ps and hold +16.8 ps, 44.627 mW of workload power, lines
97.55% and branches 95.16% covered, and mutants 29 of 30 and 19 of 20 killed.
``make checks-lp`` passed but for ``clock_phase`` (418.9 against 419.1 ps),
with ``spare_cells`` at 25.26 um, ``make checks-lp-selftest`` saw each
damaged input fail, and ``make mode-switch-lp`` passed (``CHECK mode_switch
PASS 452.1 452``).
