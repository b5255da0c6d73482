First detailed route
===================

The first detailed route of the full design ran on the placed database of the
floorplan as committed at ef4b2dd, behind the clock trees and the repair of
``flow/cts.tcl`` and ``flow/repair.tcl``. Global routing had no overflow, with 15
gcell edges over the adjusted capacity (the 25% margin) and free tracks on each.

The router stopped before its first iteration, with no access to 2,822 macro
pins, on every kind of macro. Each macro pin is an M4 rectangle at the macro's
left or right edge, with its centre 12 nm above a multiple of the 48 nm M4
pitch from the macro's lower edge. The M4 tracks lie at 12 nm plus a multiple of
48 nm from the die's corner, so a pin meets a track only where the macro's lower
edge lies on a multiple of 48 nm. The floorplan put every macro on the row grid
(1.08 um plus a multiple of 0.27 um), where the lower edges came out 24 nm
(bottom row, tone table) or 30 nm (upper banks) off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Lower edge (um)
     - Off the M4 grid (nm)
     - Placed now
   * - Capture banks, lower row
     - 1.080
     - 24
     - 1.080, upside down
   * - Capture banks, upper row
     - 43.470
     - 30
     - 43.200, upright
   * - Results table, coefficient files
     - 1.080
     - 24
     - 1.080, upside down
   * - Normal-equation files (28 um tall)
     - 1.080
     - 24
     - 2.160, upright
   * - Tone table
     - 78.840
     - 24
     - 78.840, upside down

Rows and M4 tracks meet every eight rows (2.16 um). A macro turned upside down
has its pins at its height less the offset, which for the macros whose height is
a multiple of 48 nm puts them on the tracks from 1.08 um. The floorplan now picks
the first row at or above its target where the pins lie on the tracks, upright or
flipped, and keeps the pins facing their channel. The upper bank row lost its
spare row (``bank_row_gap`` 0), since the next aligned row would have reached
into the notch, and the die came out 241.920 x 172.800 um in place of 242.676 x
173.340 um.

The second route left four M4 spacing markers, each between two capture bank
groups that stood back to back 0.02 um apart once each bank was snapped to the
site grid (the bank width, 16.72 um, is no whole number of sites). The groups
now stand ``bank_group_gap`` (0.078 um, one site and the M4 spacing) apart, and
the third route finished with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First route
     - Macros on the tracks
     - Groups apart
   * - Pins without access
     - 2,822
     - 0
     - 0
   * - Markers after detailed routing
     - not routed
     - 4 (M4 spacing)
     - 0
   * - Detailed route, 8 threads
     - stopped
     - 11 s
     - 11 s

``make check-floorplan`` and ``make check-floorplan-selftest`` pass on the new
floorplan (utilization of the L 53.7%), and the placed netlist is still proved
equal to the synthesized one.
