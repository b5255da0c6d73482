ECO 2 on the low-power build's routed database
==============================================

ECO 2 holds both arming transitions of the sequencer until no loopback
sample of the stopped tone can still arrive (*Holsworthy-IQC specification*,
section ECO 2: strobe hold-off). The RTL change is ``eco/eco2/rtl.patch``: the
tone generator's drain count gains a fifth bit, which reloads the low four
bits once with 11, so ``tone_running`` holds for 22 edges after a stop instead
of 10. The ECO is a script on the low-power build's routed database with its
spare cells (``build/lp/final/final.odb``, run lp_spares_01), in metal alone.
``make final``, ECO 1's and the grade's databases are not inputs of it.

The change at gate level
------------------------

``flow/eco2_edit.tcl`` reads the drain count, ``starting``, ``running`` and
the sequencer's ``tone_stop`` through their QN nets, and finds two nets from
the logic that reads them: ``tone_running`` is the one net that ``tone_busy``'s
D and the wave gate's enable both read, and the tone generator's reset is the
enable's other input. It then takes, nearest first, a free spare of each kind
that the logic table names, lifts its inputs off the cluster's tie net, and
moves three D pins and every load of ``tone_running`` (in both polarities) onto
the spares' outputs. No cell is added, moved or resized, and no fill changes.
Only the nets whose pins changed lose their wires and are routed again.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 14

   * - New net
     - Spare
     - Master
     - From its logic (um)
   * - either_01, either_23
     - spare_c31_nand2_0, _1
     - NAND2x1 (R, L)
     - 3.7, 1.9
   * - low_zero, held
     - spare_c31_nor2_1, _0
     - NOR2x1 (R)
     - 2.0, 3.6
   * - low_nonzero, reset_n
     - spare_c31_inv_0, _1
     - INVx1 (R)
     - 1.4, 5.0
   * - stopping
     - spare_c31_aoi22_0
     - AOI22x1 (R)
     - 2.1
   * - drain_4_d
     - spare_c31_ao22_0
     - AO22x1 (R)
     - 1.3
   * - drain_4_n (``drain[4]``)
     - spare_c31_dff_1
     - DFFHQNx1 (R)
     - 2.6
   * - drain_0_d, drain_1_d, drain_3_d
     - spare_c30_ao22_0, spare_c32_ao22_0, spare_c10_ao22_0
     - AO22x1 (R, L, SL)
     - 14.4, 16.3, 18.4
   * - drain_4, tone_running_n, tone_running
     - spare_c32_inv_1, spare_c32_nor2_1, spare_c32_inv_0
     - INVx1, NOR2x1, INVx1 (R)
     - 8.0, 8.0, 8.9

The distance is from the spare's middle to the mean place of the standing
cells on its nets, as ``build/eco2/layout/reports/eco2_edit.txt`` gives it.
Three of the four clusters used are the dense group beside the tone engine,
and the fourth AO22 came from grid cluster 10, 18.4 um away. The spare flop
``spare_c31_dff_1`` is clocked from ``clknet_leaf_48``, the ungated clk_dp
leaf of the drain count's own flops. The shortest low phase of the tree is on
another leaf (``clknet_leaf_53``, at ``u_sequencer.set_span1[10]``), and it
stayed at 418.9 ps with the new sink. It is off the scan
chains, so scan does not test it, and it is the one exception of the frozen
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Spares used
     - 15: INVx1 4, NOR2x1 3, AO22x1 4, NAND2x1 2, AOI22x1 1, DFFHQNx1 1
   * - Pins moved
     - 8: the D pins of ``drain[0]``, ``drain[1]`` and ``drain[3]``, three
       loads of ``tone_running`` and two of its complement
   * - Nets with changed pins
     - 33: 15 new, 14 standing, 4 tie nets
   * - Nets rerouted (sign-off's frozen check)
     - 33, against the goal's 45
   * - Route violations
     - 0
   * - Cells added, moved (sign-off)
     - 0, 0
   * - Equivalence
     - the patched RTL's synthesis against the patched RTL (mode replace),
       then the ECO's netlist against that synthesis register by register
       (mode strict), both ``EQUIVALENT (exit 0)``; the spare flop is paired
       with ``drain[4]``

Timing before and after
-----------------------

The whole design's worst setup and hold did not move in any mode or corner,
since the changed paths are short. ``make eco2-paths`` times the paths into
the drain count, the spare flop, ``tone_busy`` and the wave gate's enable on
both databases (worst slack in ps).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Whole design, setup / hold
     - Changed endpoints before
     - Changed endpoints after
   * - func_A SS
     - +28.8 / +39.1 (both)
     - +242.4 / +118.9
     - +159.5 / +103.7
   * - func_A FF
     - +274.4 / +17.0 (both)
     - +548.7 / +50.4
     - +513.9 / +42.4
   * - func_B SS
     - +262.5 / +39.1 (both)
     - +680.5 / +118.9
     - +597.6 / +103.7
   * - func_B FF
     - +463.8 / +17.0 (both)
     - +986.8 / +50.4
     - +952.0 / +42.4
   * - shift SS
     - +523.9 / +39.8 (both)
     - +9,065.2 / +118.9
     - +8,982.3 / +103.7
   * - shift FF
     - +695.0 / +17.8 (both)
     - +9,371.5 / +50.4
     - +9,336.7 / +42.4

The whole-design figures are the flow's corner reports
(``build/lp/final/reports`` and ``build/eco2/final/reports``). Sign-off's own
figures are below.

Sign-off
--------

``signoff run signoff/iqc_lp_eco2.toml --record`` on the ECO's database
ended::

   SIGNOFF PASS iqc_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Low-power build (lp_spares_01)
     - ECO 2
   * - Setup at SS, func_A / func_B / shift (ps)
     - +36.1 / +271.5 / +534.2
     - +36.1 / +271.5 / +533.7
   * - Hold at FF, every mode (ps)
     - +16.8
     - +16.8
   * - Workload power (mW)
     - 44.627
     - 44.631
   * - Clock tree / flip-flops / logic / macros (mW)
     - 1.91 / 3.63 / 3.87 / 35.22
     - 1.91 / 3.63 / 3.87 / 35.22
   * - Lines / branches covered, mutants all and control
     - 97.55% / 95.16%, 29 of 30, 19 of 20
     - 97.56% / 95.19%, 29 of 30, 18 of 20

The project's checks on the ECO's database (``make checks-eco2``) passed but
for ``clock_phase``: the shortest clk_a low phase at the sinks is 418.9 ps,
as on the low-power build, against the floor of 419.1 ps. Insertion is
250.2 ps, skew 21.0 ps, and the scan shift went through all 16 chains. The
mode-switch simulation passed on the routed netlist (``CHECK mode_switch
PASS 452.1 452``), and ``make strobe-interval-eco2`` passed all 85 runs.

What failed or went unchecked
-----------------------------

* ``clock_phase`` misses its floor by 0.2 ps, the low-power build's own miss,
  which the ECO neither causes nor mends. It stands in ``tb/pending``.
* The spare flop is not tested by scan. A stuck fault on it shows as a
  hold-off of 10 or 22 edges, which the bench's strobe-interval run catches in
  simulation only.
* Mutant 91 of the control set, ``!fit_clear && fit_update`` stuck at 0 in
  the fit's ``floor_value``, survives on this level's draw. The fit is the
  low-power build's, whose draw set it aside by rule, and no test was added
  for it in this run.
* The bench's loopback model never returns a sample later than D, so a front
  end that breaks the bound is not tried.
* The edit finds ``tone_running`` and the reset by the logic that reads them.
  A rebuilt database whose synthesis drives ``tone_running`` other than by an
  inverter stops the edit with an error rather than editing a wrong net.
