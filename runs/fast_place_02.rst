Grade placement with setup repair
=================================

The grade's scan stitch stage is the release's with setup repair of the
placement after it (``flow/fast/scan_stitch.tcl``, 10 ps margin, placement
parasitics, ideal clocks), then legalization and the supply checks again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed, func_A at SS
     - fast_place_01
     - with repair
     - with repair, buffers kept
   * - Worst setup (ps)
     - -78.7
     - -6.9
     - -4.3
   * - Total negative slack (ps)
     - -1,836.0
     - -18.2
     - -20.7
   * - Failing endpoints
     - 87
     - 6
     - 6
   * - Hold (ps)
     - 10.3
     - 10.3
     - 10.6

The last repair inserted 538 buffers and resized 6,929 cells, 5,661 of them
to another threshold. What was left were two CORDIC stages, at -4.3 ps in the
correlator's lane 0 and -4.2 ps in the tone generator, well inside the 5% of
the period. The fit's multiplier and the solver closed. No path called for a
change of the RTL.

The first version of the repair removed 838 buffers, one of them the port
buffer of ``hwdata[11]``, which sign-off's electrical check then failed
(``fast_layout_01``). The repair now runs with ``-skip_buffer_removal``, which
is the right column. The placed database is proved equal to the grade's
synthesis (``make build/equivalence/fast_placed.pass``, EQUIVALENT).
