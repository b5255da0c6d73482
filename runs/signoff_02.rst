Whole sign-off at two correlator lanes, from a clean checkout
=============================================================

``signoff_01`` signed off the one-lane design, but it placed 38,490 cells against
the plan's 49,000. The plan had reserved about 8,400 hold buffers for the macro
inputs, and repair needed about 1,100 in all, so the projection that had chosen
one lane no longer held. Two lanes add about 10,000 cells, and ``LANES`` became 2
(commit ba8f8cb, the RTL freeze).

A fresh clone of ba8f8cb ran ``make signoff`` with an empty ``HOME``, 16 minutes
on 15 cores. Every judged check passed, and ``record`` failed only because the
recorded figures were those of one lane::

    fail bench_set_read_cycles: 1024, recorded as 2048 (within 41)
    fail synth_cells: 44351, recorded as 34813 (within 696)
    SIGNOFF FAIL iqc (not signed off): 28 passed; failed: record; ...

A second run with ``--record`` on the same build (13 minutes) wrote
``runs/signoff.csv`` and ended::

    PASS  slack        72 of 72 items passed, 165 s
    PASS  ir           2 of 2 items passed, 536 s
    PASS  drc          3 of 3 items passed, 602 s
    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` passed all eleven of the project's checks on the same database.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - signoff_01 (one lane)
     - signoff_02 (two lanes)
   * - Synthesized cells
     - 34,813
     - 44,351
   * - Placed cells (sign-off's count)
     - 38,490
     - 48,301
   * - Cell area
     - 5,601 um2
     - 6,979 um2
   * - Die (bounding box)
     - 241.920 x 172.800 um
     - 251.748 x 179.820 um
   * - Utilization of the L (project check)
     - 54.2%
     - 54.1%
   * - Setup at SS, func_A / func_B / shift
     - +35.7 / +358.5 / +580.8 ps
     - +31.5 / +279.0 / +568.6 ps
   * - Hold, worst (FF)
     - +10.2 ps
     - +9.1 ps
   * - clk_dp insertion and skew (project check, SS)
     - 233.4 ps, 21.1 ps
     - 229.8 ps, 18.9 ps
   * - SLVT share of logic cells
     - 11.76%
     - 13.99%
   * - Power on the workload, IR drop
     - 51.3 mW, 2.44%
     - 53.0 mW, 2.39%
   * - set_read_cycles, result_latency_cycles
     - 2,048, 1,373
     - 1,024, 862
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0

Sign-off's own utilization figure (40.3%) divides by the bounding box of the
core, notch included, so it is not the L's. The macro timing, power and IR
figures rest on typical-only SRAM views and are estimates. Hold at FF has 9 ps
to spare.
