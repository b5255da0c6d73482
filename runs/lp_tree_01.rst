Low-power build: clk_a's low phase at the sinks
===============================================

With the first gates (correlator, capture unit, tone generator; commit
b99fb47) the level's tree gave a shortest low phase of 418.3 ps at SS in
func_A, under the release's 419.1 ps. The new floor of the ``clock_phase``
check (``CHECK_PHASE_FLOOR_PS``, 419.1 ps for the level) failed there. Each
trial below ran the level from synthesis to the final database (about four
minutes at 8 threads) and then ``make checks-lp``. The trials ran in scratch
builds, and the table gives the commit that each setting landed in.

We traced the rising and falling arrivals stage by stage to the worst sink,
with OCV off as the check has it. The clock mux's AO222x2 output cell costs
about 16 ps of the low phase on its own. Its falling delay spreads by 13 to
15 ps between its timing arcs, and the spread grows with its load. Each
buffer after it costs 1.3 to 4 ps, the most at BUFx4 and at long wires. The
wrapper's ICGx1 cost 7.8 ps at its stage, and its slow branches made the tree
builder pad the ungated branches with more stages.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Tree (gates in the RTL)
     - Low phase (ps)
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - Release's settings, first gates (b99fb47)
     - 418.3
     - 233.3
     - 15.2
     - floor missed
   * - Root BUFx24, buffers BUFx6f to BUFx24
     - 413.5
     - 252.7
     - 22.7
     - worse
   * - Inverters (CKINVDC) in place of buffers
     - 398.0
     - 297.3
     - 26.3
     - worse
   * - Root BUFx6f in place of BUFx12f
     - 419.9
     - 237.3
     - 18.4
     - hclk mux copied by the builder, chain check failed
   * - Root BUFx6f, no copies of the muxes (f56fa47)
     - 420.0
     - 238.4
     - 18.5
     - every check passed
   * - The same, every gate (2d072ca)
     - 414.9
     - 255.1
     - 28.8
     - floor missed
   * - Gates resized to ICGx4 before the tree
     - 415.0
     - 269.5
     - 30.8
     - floor missed
   * - ICGx4, no BUFx4 in the tree (8d90582)
     - 418.8
     - 249.1
     - 20.5
     - floor missed by 0.3 ps
   * - ICGx4, buffers BUFx8 and BUFx12f
     - 418.7
     - 244.2
     - 20.2
     - floor missed
   * - ICGx4, buffers BUFx12f and BUFx16f
     - 417.5
     - 249.2
     - 20.2
     - floor missed
   * - ICGx4, leaf buffers resized to BUFx12f after the tree
     - 418.6
     - 258.7
     - 27.7
     - floor missed
   * - ICGx4, leaf buffers resized to BUFx16f after the tree
     - 417.9
     - 269.1
     - 31.9
     - floor missed
   * - ICGx4, root BUFx4
     - 417.9
     - 256.6
     - 22.2
     - floor missed

The level keeps the setting of 8d90582. Its worst 84 sinks, all under 419.1
ps, are ungated sequencer registers (``set_span0``, ``set_span1``,
``read_span``, ``latency1``) on seven leaf buffers at the end of the deepest
branches, eight stages from the root. In a copy of the final database, timed
with its parasitics unchanged, resizing those seven leaves to BUFx12f gave
418.6 ps, and resizing their two parents to BUFx8 or BUFx12f gave 417.5 and
418.7 ps, because each larger cell loads the stage before it. The floor
stays missed by 0.3 ps. The ``clock_phase`` check of the level fails on it,
and the miss is listed in the README. Sign-off's pulse-width checks pass on
the level.
