Low-power build: views read-back at shift FF
============================================

``make views-lp views-readback-lp`` on the level's final database of release
1.4 (``final.odb`` sha256 f2098b00a3b2), from commit 821c13e, wrote the views
and failed its read-back on one figure, as in release 1.4::

   shift   FF      setup WNS                      684.9      678.2    -6.7  FAIL

Both worst paths run from ``dp_rst_n`` to the recovery check of
``u_clocks.u_dp_reset.stable$_DFF_PN0_`` under the 900 ps bound on the raw
reset. Their cells, delays, slews and the recovery time (8.7 ps, the SLVT
DFFASRHQNx1) are equal, and so are the latencies and every other figure of the
level. Only the input delay differs. The final report at FF gives::

                        0.0  152.1 ^ input external delay
                       17.3    1.2  223.8 ^ u_clocks.u_dp_reset.stable$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
                             684.9   slack (MET)

and the read-back gives::

   0.0  158.9 ^ input external delay
   1.2  230.6 ^ u_clocks.u_dp_reset.stable$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
        678.2   slack (MET)

Cause
-----

The port delays refer to the register whose clock arrival lies nearest the
mean, and the constraints choose that register whenever they are read. The
SDC views were written in a session of SS alone, so every corner's read-back
used the SS choice, ``u_fit.u_divider.difference[10]$_SDFFE_PP0P_/CLK``. The
final report at FF is made in a session of FF, which chooses
``u_capture.lb_data_q[10]$_DFF_P_/CLK``. The choice is made before the
parasitics are read, and there both registers lie within 0.3 ps of their
corner's mean. With the extraction they lie 5.7 ps apart at FF (146.2 ps
against 140.5 ps midway between early and late arrival of scan_clk), and
their input delays 6.8 ps apart.

Loading all three corners in the SDC session, so that one register would
serve every corner, was tried and dropped. It chose the same SS register, and
the view then named the macros' per-corner library copies in its derates
(``fakeram7_64x256_FF``), which a session of one corner cannot read.

Fix
---

Each mode now has an SDC view at each corner (``iqc_top_MODE_CORNER.sdc``),
written in a session of that corner alone, as the final reports are, and the
read-back reads the view of its corner. The register of each view is then the
one that the final report of that corner uses.

The effect of the old views was measured on the new ones by timing each FF
read-back with the SS view in its place, which gives the old figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setup WNS at FF (ps)
     - Final report
     - SS view (before)
     - Own corner's view (after)
   * - ``iqc_lp`` func_A
     - 259.3
     - 259.3
     - 259.3
   * - ``iqc_lp`` func_B
     - 463.4
     - 464.9
     - 463.4
   * - ``iqc_lp`` shift
     - 684.9
     - 678.2 (FAIL)
     - 684.9
   * - ``iqc`` func_A
     - 260.1
     - 260.1
     - 260.1
   * - ``iqc`` func_B
     - 480.1
     - 475.2
     - 480.1
   * - ``iqc`` shift
     - 704.8
     - 706.0
     - 704.8

After the change ``make views-readback-lp`` and ``make views-readback``, on
the release's database of the same build, both passed with all 48 compared figures
equal to the reports. The macro read-back, which takes only the clocks from the
SDC view, gave the same figures as before.

Not checked, and open
---------------------

ECO 1's and the grade's views were not rebuilt, because their final databases
were not at hand. Their read-back runs the same scripts.

The register is still chosen before the parasitics are read, in the final
reports as in the views. On the extracted arrival the low-power build's SS
choice lies 4.7 ps after the mean (241.4 ps against 236.8 ps), so the port
budgets there are measured from a point a few ps off the mean.
