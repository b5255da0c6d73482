# Layout settings of the rectangular derivative: the low-power build's, then the rectangle's own.
# Its stages run in a folder of the level's build whose flow/settings.tcl is this file.

source flow/lp/settings.tcl

# Floorplan
# The spare clusters take about 1% of the cell area, and the rectangle is sized with them.
set spare_area_share 0.01
# The outline is frozen where the 54% rule put it at the level's RTL freeze, on ECO 2's netlist,
# so that a later change of the RTL keeps the die and its pins. Synthesis of ECO 3's copy came
# out 1.4% larger, and the rule would have grown the die with it.
set frozen_die_size {218.484 156.060}
# Results table and its halo under the bank band
set south_band_least 48.0
# The east strip holds the clock root, the loopback registers and the capture's packing, the tone
# generator and the tone engine.
set east_strip_width 35.0
# hclk logic alone in the southwest corner, so that no clk_dp sink stands there
set ahb_corner_width 40.0
set tone_table_height 0.22
set rf_pin_height 0.36
set east_pin_gap 4.0
set east_pin_end 4.0
# Farthest clk_dp sink from the clock pins, rectilinear, against about 295 um to the west corners
set clock_sink_reach 250.0
