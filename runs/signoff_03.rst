Hold margin in the ECO stage, and the stale hresetn exception
============================================================

``signoff_02`` passed with 9.1 ps of hold at FF. The worst hold path was a scan
stitch, the ``QN`` of one correlator flop wired straight to the ``SI`` of its
neighbour on the same clock leaf, with no cell between. Sign-off already
charges it the 8 ps hold uncertainty and 5% OCV, but the kit has one set of RC
rules, so the fast corner reads the same extraction as the slow one and no
capacitance spread is covered. We raised the ECO stage's hold margin from 5 to
15 ps (``eco_hold_margin``), about twice the uncertainty, and let the ECO
re-route its nets.

The same rebuild dropped the implementation constraints' false path from
``hresetn`` to every clock but hclk. On the frozen netlist ``hresetn`` reaches
413 endpoints, all on hclk, because it enters the other domains through
``hresetn_held``, so the exception matched nothing. The specification's table of
timing exceptions (*Holsworthy-IQC specification*, clocks section, Timing
exceptions) gives what each remaining one matches.

A fresh clone of bd359a3 ran ``make signoff`` with an empty ``HOME`` in
20 min 47 s, with other runs sharing the cores. It ended::

    PASS  slack        72 of 72 items passed, 261 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and all eleven project checks passed. The ECO found 156 endpoints under the new
margin in its flow pass and 35 in its shift pass::

    [INFO RSZ-0046] Found 156 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1157 hold buffers.
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 392 hold buffers.

Most of them went onto scan stitches (672 of the block's 2,338 delay cells
drive an ``SI`` pin directly), and the router re-routed them with no violation.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff_02 (ba8f8cb)
     - signoff_03 (bd359a3)
   * - Hold, worst (FF, every mode)
     - +9.1 ps
     - +17.1 ps
   * - Setup at SS, func_A / func_B / shift
     - +31.5 / +279.0 / +568.6 ps
     - +31.5 / +281.4 / +568.4 ps
   * - Placed cells (sign-off's count)
     - 48,301
     - 49,498
   * - Cell area
     - 6,979 um2
     - 7,048 um2
   * - SLVT share (project check)
     - 13.99%
     - 13.65%
   * - Utilization of the L (project check)
     - 54.1%
     - 54.4%
   * - clk_dp insertion and skew (project check)
     - 229.8 ps, 18.9 ps
     - 229.8 ps, 18.9 ps
   * - Power on the workload, IR drop
     - 53.0 mW, 2.39%
     - 53.1 mW, 2.39%
   * - Die area (bounding box of the L)
     - 45,269 um2
     - 45,269 um2

The worst setup path is unchanged, so the hold buffers took nothing from it.
The control mutants read 17 of 20. Besides the two known survivors, mutant 97
(bit 10 of the reset value of the sequencer's ``latency1`` register stuck at 0)
survived. It had survived the ``--record`` run on the ``signoff_02`` build as
well, whose control figure the README did not carry. No planted faults were
listed yet.

``make views``, ``make views-readback``, ``make picture`` and ``make mode-switch``
ran afterwards on a copy of this build in a clone of f047f5c, whose flow and
constraints are those of bd359a3. The read-back agreed with the final reports
within 4.9 ps (setup at FF in func_B, a port path), and the mode-switch
simulation passed with 10 switches each way and a narrowest clk_dp phase of
452.1 ps, in 1 min 49 s for all four targets.
