First whole sign-off of the routed design
=========================================

``make signoff`` rebuilt the design from synthesis through the GDS with the
committed flow (commit 4ac0d82 for the flow, f05ac46 for the configuration's
files) and ran every group of ``signoff run signoff/iqc.toml``, then the
project's own checks. All 28 judged checks passed, and the one failure was
``record``, since the project had no recorded figures yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iqc: run once with --record, and commit it
    SIGNOFF FAIL iqc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second whole run with ``--record`` on the same files wrote ``runs/signoff.csv``
and ended::

    PASS  slack        72 of 72 items passed, 110 s
    PASS  routing      6 of 6 items passed, 279 s
    PASS  power        5 of 5 items passed, 405 s
    PASS  ir           2 of 2 items passed, 542 s
    PASS  drc          3 of 3 items passed, 570 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 10.5 minutes with the default cores. drc ran the deck on 90 of the
die's 450 windows and left 40,960 markers in the 15 rules that stock blocks
break too. The project's checks all passed on the final database (clk_dp
insertion 233.4 ps and skew 21.1 ps by their own measure, SLVT share 11.76%,
utilization of the L 54.2%, scan shift through 16 of 16 chains).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Synthesized cells
     - 34,813
   * - Placed cells, without fill, decaps and taps
     - 38,490 (cell area 5,601 um2)
   * - Decap and filler cells
     - 73,063
   * - Utilization of the L (cells, taps and macros)
     - 54.2%
   * - Die
     - 241.920 x 172.800 um
   * - Hold buffers (repair, shift repair, ECO flow and shift passes)
     - 648, 71, 204, 151
   * - Global route overflow
     - 0 (54 gcell edges over the 25% adjusted capacity, all with free tracks)
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
   * - Wire length
     - 284,742 um, 395,673 vias
   * - Power on the workload, IR drop
     - 51.3 mW (35.2 mW macros), 2.44% (limit 3%)

Timing
------

Sign-off's slack, on its own extraction, in ps (every total negative slack is 0):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_A
     - +35.7
     - +207.1
     - +283.3
     - +30.0
     - +19.3
     - +10.2
   * - func_B
     - +358.5
     - +436.1
     - +474.6
     - +30.0
     - +19.3
     - +10.2
   * - shift
     - +580.8
     - +669.1
     - +716.2
     - +30.0
     - +19.3
     - +10.2

The flow's own reading (``make final``, the extracted SPEF in one session for
each mode and corner) was within 6.5 ps of these: func_A setup at SS +29.2 ps,
hold at FF +11.8 ps. clk_dp insertion and skew at each corner are in
``cts_01``. Sign-off's clock figures: latest clock latency 242 ps, skew 49.0
ps, port skew 39.2 ps, clock slew 27.6 ps.

Stage times
-----------

On 8 threads, in seconds: synthesis 22, floorplan to scan stitch 12, clock trees
6, repair 28, shift repair 7, global route 14, fill 2, detailed route 13, ECO 21
and 11, final database 16, timing of 9 modes and corners 29, GDS 27, views 90,
equivalence of the final netlist 3. From synthesis to the views about five
minutes.
