Grade layout with the port buffers kept
=======================================

The grade at commit 998cc3f: placement repair with the buffers kept, then the
release's stages. Synthesis, layout, GDS and the three equivalence proofs
took 4 min 23 s at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup / hold (ps)
     - SS
     - TT
     - FF
   * - func_A
     - 22.4 / 39.4
     - 193.6 / 26.4
     - 227.3 / 17.6
   * - func_B
     - 204.2 / 39.4
     - 415.0 / 26.4
     - 457.8 / 17.6
   * - shift
     - 449.7 / 39.4
     - 543.4 / 26.4
     - 610.6 / 17.6

``signoff run signoff/iqc_fast.toml --record`` ended SIGNOFF OPEN: 26 checks
passed, and bench, coverage, mutants and gatesim are open on the heldclock run
of ``tb/pending`` alone (``fast_layout_01``). Electrical passed 19 of 19,
frozen 4 of 4 (ports, pins, pin order and outline equal to the release's),
goals 11 of 11 and the planted fault ``g2_gap_strobe_not_counted`` was caught
by rate_drop seed 12. Sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Grade
   * - Setup slack, func_A SS (ps)
     - 31.5
     - 29.3
   * - Hold slack (ps)
     - 17.1
     - 17.0
   * - Clock skew / latency (ps)
     - 52.1 / 243.2
     - 49.5 / 259.3
   * - Placed cells
     - 49,526
     - 52,360
   * - Power (mW)
     - 53.1
     - 59.1
   * - IR drop
     - 2.39%
     - 2.60%

The bench's figures equal the release's in clk_dp cycles: strobe to first tone
12, set read 1,024 to 1,536, result latency 862, RATE_APPLIED 5 hclk cycles.
The workload took 140,820 cycles against 140,819, one more, because its start
crosses from hclk, and results polled over AHB show 888 cycles against 895.

``make checks-fast`` passed its 12 checks: clk_dp insertion 234.9 ps, skew
19.9 ps, shortest phase at the sinks 373.7 ps, SLVT 16.31% of cells, the L at
55.1%, 16 of 16 chains, strobe to tone 12 on the RTL and the netlist, and a
shortest clk_dp phase of 406.9 ps. ``make mode-switch-fast`` passed with
406.9 ps over 20 switches, two of them with the strobes stopped.
``make views-fast views-readback-fast`` wrote the grade's views and read them
back within 5 ps (setup at FF 3.7 ps higher than the final reports).
