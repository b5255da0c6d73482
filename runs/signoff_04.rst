Closure at the frozen outline
=============================

This run signs off the closed design and records its figures. Since ``signoff_03``
the sign-off configuration plants nine faults for the design review's
findings, the bench catches mutant 95, the locked limits hold the outline as a
goal (die area at most 45,300 um2), and ``make signoff`` also runs the
mode-switch simulation. The flow and constraints are those of ``signoff_03``.

A fresh clone of 014a013 ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``HOME`` in 18 min 27 s on 15 cores, while CI ran beside it. Every
judged check passed, ``record`` wrote the figures instead of comparing them,
and the project checks and the mode-switch simulation passed after it::

    PASS  slack        72 of 72 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 75 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK mode_switch PASS 452.1 452

The final database is the same file as in ``signoff_03`` (``final.odb`` sha256
13b4c0e0...), so every layout figure of that record stands. The goals read
1,536 set-read cycles at most (a set with a third capture), a result latency of
862, a strobe-to-tone latency of 12 and a die area of 45,269 um2 against
45,300. Each planted fault failed its named run:

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Fault
     - Caught by
     - First error
   * - ``r1_ready_at_update_start``
     - coef_update
     - a burst of eight reads mixes old and new coefficients
   * - ``r2_late_hreset``
     - resets
     - CTRL written in the first transfer after ``hresetn`` reads back wrong
   * - ``r3_busy_from_datapath``
     - status
     - START then a TONE_COUNT write both answered OKAY
   * - ``r4_rate_mid_tone``
     - modeswitch
     - ``rf_lb_en`` low at the first tone sample
   * - ``r5_start_toggle_own_reset``
     - handshake_resets
     - ``dp_rst_n`` during a START: no run expected
   * - ``r8_read_stall``
     - workload
     - wrong results entries, then a slot read span of 2,045
   * - ``s1_valid_kept_on_rate_switch``
     - modeswitch
     - coefficients read valid for a chain without coefficients
   * - ``s2_load_first_entry_only``
     - samefreq_band100
     - FIT_FAIL on the minimal case
   * - ``s4_no_wait_state``
     - status
     - ``access 008: 0 wait states, 1 expected``

Mutants: 29 of 30 and 18 of 20, with 24, 93 and 97 left, as
*Holsworthy-IQC verification*, section Mutants, gives. Coverage: lines 97.6%,
branches 95.7%.

Final paths
-----------

The worst path of each mode, from sign-off's reports (setup at SS, hold at
FF, 5% OCV). Delays are in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 12 32

   * - Mode
     - Check
     - Path
     - Slack
     - Class
   * - func_A
     - setup, SS
     - ``u_fit.u_normal_tx.u_macro`` (read data bit 36) to ``u_fit.empty``
     - +31.5
     - macro read into the pivot check
   * - func_B
     - setup, SS
     - ``haddr[9]`` to ``u_ahb.hrdata[15]``
     - +281.4
     - port (AHB, 1,250 ps outside)
   * - shift
     - setup, SS
     - ``dp_rst_n`` to ``u_clocks.u_clock_mux.reset_b_first``
     - +568.4
     - crossing (reset into the mux's synchronizer, 900 ps bound)
   * - every mode
     - hold, FF
     - ``u_correlator.lanes[0].u_cordic.x_stage[0]`` ``QN`` to
       ``u_correlator.lanes[0].u_cordic.y_stage[3]`` ``SI``
     - +17.1
     - scan stitch on one clock leaf

The func_A path starts at the clk_dp edge at the TX normal-equation file
(219 ps of tree, through the fit's clock gate), spends 240 ps in the macro's
read access (a typical-only view with the 10% derate, so an estimate), and
then 556 ps in 20 cells, the first 15 of them AND-OR gates (OA22, OA222 and
OA331) in a row::

     2.2   219.2 ^ u_fit.u_normal_tx.u_macro/rclk (fakeregfile_64x64)
   239.8   459.0 ^ u_fit.u_normal_tx.u_macro/rdata_out[36] (fakeregfile_64x64)
    28.7   487.7 ^ _058928_/Y (OA22x2_ASAP7_75t_SL)
    29.5   517.2 ^ _058945_/Y (OA331x1_ASAP7_75t_SL)
   ...
    33.4   881.8 ^ _073199_/Y (OA222x2_ASAP7_75t_SL)
    35.7   917.5 ^ _073200_/Y (OA331x2_ASAP7_75t_SL)
    21.5  1014.7 ^ _079686_/Y (AO32x1_ASAP7_75t_SL)
          1014.7   data arrival time
          1046.2   data required time
            31.5   slack (MET)

This is the pivot check of the fit's solve (PIVOT_CHECK): the pivot word read
from the macro is compared with the threshold as a signed 32-bit number in the
same cycle, and synthesis built the comparison as a ripple of AND-OR gates.
The next two paths, into ``u_fit.state``, are the same check (+33.1 and
+36.1 ps), and the tone generator's CORDIC follows at +40.5 ps. If a faster
grade were wanted, we would first register the pivot word in PIVOT_CHECK and
compare in a following state, which takes the 240 ps access out of the cycle
for one more cycle per pivot (8 per solve). Failing that, a comparison written
as a subtraction, which synthesis maps onto a faster adder, would shorten the
chain itself.

The hold path is the ``QN`` of one CORDIC flop wired straight to the ``SI`` of
the next flop in its scan chain, both on ``clkbuf_leaf_125``. The capture
clock arrives 19 ps after the launch clock, the reconvergence credit takes
back 18.6 ps of it, and 8 ps of hold uncertainty come on top::

    115.8 ^ u_correlator.lanes[0].u_cordic.x_stage[0]$_DFF_P_/CLK
     32.4 v .../QN
          148.3   data arrival time
    135.1 ^ u_correlator.lanes[0].u_cordic.y_stage[3]$_DFF_P_/CLK
      8.0   clock uncertainty
    -18.6   clock reconvergence pessimism
      6.7   library hold time
          131.2   data required time
           17.1   slack (MET)

It is timed in every mode, because the scan mux of the SDFH is timed whatever
``scan_en`` holds, and it is a real path only in shift. The ECO now keeps
15 ps of hold in hand at FF (``signoff_03``), twice the old margin.
