# Floorplan: L-shaped die, macros, taps and pins

source flow/settings.tcl
read_libraries
read_verilog $synth_netlist
link_design $design
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area to place
# The die is sized from the synthesized cells, their growth by the scan swap and by the buffers and
# resizing of timing-driven placement (placement_growth), and the macros.
set db [ord::get_db]
set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_R] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_R] getWidth]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[matches_any [$master getName] $scan_flops] && ![matches_any [$inst getName] $unscanned]} {
    set cell_area [expr {$cell_area + double($scan_growth) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]

# Outline
# The L core is the die less core_margin on every edge, the notch edges included. Its area
# (W-2m)(H/2-2m) + (W/2-2m)(H/2) with W = 1.4 H is solved for H, then H is rounded up to
# two rows and W to two sites so that both arms end on the row and site grid.
set m $core_margin
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$aspect_ratio * $height}]
  set area [expr {($width - 2*$m) * ($height/2 - 2*$m) + ($width/2 - 2*$m) * ($height/2)}]
  if {$area < $core_area} { set low $height } else { set high $height }
}
set height [expr {ceil($high / (2*$row_height)) * 2*$row_height}]

# The long arm must hold the two rows of capture banks, which sets the least height.
set bank_rows_height [expr {2 * ceil(42.0 / $row_height) * $row_height + $bank_row_gap}]
set least_height [expr {ceil((2 * ($bank_rows_height + 2*$m)) / (2*$row_height)) * 2*$row_height}]
if {$least_height > $height} {
  puts [format "outline: the bank rows set the height, %.3f um in place of %.3f um" $least_height $height]
  set height $least_height
}
set width [expr {ceil($aspect_ratio * $height / (2*$site_width)) * 2*$site_width}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline: cells %.1f um2, macros %.1f um2, L core %.1f um2, die %.3f x %.3f um, notch above (%.3f, %.3f)" \
  $cell_area $macro_area $core_area $width $height $notch_x $notch_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width-$m}] $m [expr {$width-$m}] [expr {$notch_y-$m}] \
    [expr {$notch_x-$m}] [expr {$notch_y-$m}] [expr {$notch_x-$m}] [expr {$height-$m}] $m [expr {$height-$m}]]
source $platform/openRoad/make_tracks.tcl

# Macros, by kind and index
proc by_index {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Centre of the macro's first signal pin on M4, in database units from its lower edge
proc pin_height {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  error "floorplan: [$master getName] has no signal pin on M4"
}

# The router reaches a macro pin only on an M4 track, and rows and tracks meet every eight rows. A macro
# therefore takes the first row at or above y where its pins lie on the tracks, upright or upside down.
proc place_on_grid {inst x y orientation} {
  global site_width row_height core_margin
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  set master [$inst getMaster]
  set upright [pin_height $master]
  set flipped [expr {[$master getHeight] - $upright}]
  set x [expr {$core_margin + [snap [expr {$x - $core_margin}] $site_width]}]
  set y [expr {$core_margin + [snap [expr {$y - $core_margin}] $row_height]}]
  for {set row 0} {$row < 8} {incr row} {
    set base [expr {round(($y + $row * $row_height) * $dbu)}]
    foreach {turn pin} [list $orientation $upright [dict get {R0 MX MY R180} $orientation] $flipped] {
      if {($base + $pin - $track_origin) % $track_step == 0} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {double($base) / $dbu}]] -orientation $turn -exact
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "floorplan: no row near $y puts the pins of [$inst getName] on the M4 tracks"
}

set bank_width 16.72
set bank_height 42.0
set banks [by_index fakeram_256x64]
if {[llength $banks] != 12} { error "floorplan: expected 12 capture banks, found [llength $banks]" }

# Capture banks: bank i belongs to set i/6 and slot (i mod 6)/2. Slot c of both sets sits at channel c,
# set 0 in the upper row, and each pair of banks turns its pins into the channel between them.
# Back to back, the groups stand apart by bank_group_gap, which keeps their M4 obstructions a spacing
# apart once each bank is snapped to the site grid.
set group_width [expr {2*$bank_width + $bank_channel + $bank_group_gap}]
set upper_y [expr {$m + ceil($bank_height / $row_height) * $row_height + $bank_row_gap}]
foreach bank $banks index [lsearch -all $banks *] {
  set slot [expr {($index % 6) / 2}]
  set x [expr {$m + $slot * $group_width}]
  set y [expr {$index < 6 ? $upper_y : $m}]
  if {$index % 2} {
    place_on_grid $bank [expr {$x + $bank_width + $bank_channel}] $y R0
  } else {
    place_on_grid $bank $x $y MY
  }
}
set field_east [expr {$m + 3*$group_width}]

# Southeast arm, west to east along the south edge: results table, normal equations, coefficients.
# The two-port macros face each other across a channel like the banks.
set arm_west [expr {$field_east + 10*$macro_halo_x}]
set arm_east [expr {$width - $m}]
set results [by_index fakeram7_64x256]
place_on_grid [lindex $results 0] $arm_west $m MY

set normal [by_index fakeregfile_64x64]
set normal_x [expr {$arm_west + 0.45 * ($arm_east - $arm_west)}]
place_on_grid [lindex $normal 0] $normal_x $m MY
place_on_grid [lindex $normal 1] [expr {$normal_x + 8.36 + $bank_channel}] $m R0

set coefficients [by_index fakeregfile_32x46]
set coef_x [expr {$arm_east - 2*6.08 - $bank_channel - 2*$macro_halo_x}]
place_on_grid [lindex $coefficients 0] $coef_x $m MY
place_on_grid [lindex $coefficients 1] [expr {$coef_x + 6.08 + $bank_channel}] $m R0

# Tone table under the notch's horizontal edge, next to the sequencer and tone generator
set tones [by_index fakeram7_64x28]
place_on_grid [lindex $tones 0] [expr {$arm_west + 20}] [expr {$notch_y - $m - 6.0 - $macro_halo_y - $row_height}] R0

# Macro check: each inside the L core, on the grid and apart from the others
set core_box [list [expr {round($m*$dbu)}] [expr {round($m*$dbu)}] [expr {round(($width-$m)*$dbu)}] [expr {round(($height-$m)*$dbu)}]]
set notch_corner [list [expr {round(($notch_x-$m)*$dbu)}] [expr {round(($notch_y-$m)*$dbu)}]]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { error "floorplan: macro [$inst getName] lies outside the core" }
  if {$x1 > [lindex $notch_corner 0] && $y1 > [lindex $notch_corner 1]} { error "floorplan: macro [$inst getName] reaches into the notch" }
  if {($x0 - $cx0) % round($site_width*$dbu) || ($y0 - $cy0) % round($row_height*$dbu)} { error "floorplan: macro [$inst getName] is off the placement grid" }
  foreach other $placed {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "floorplan: macros [$inst getName] and $name overlap" }
  }
  lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]
}
puts "floorplan: [llength $placed] macros placed"

# Taps, with the halos kept free of rows
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins, by side
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_pin_row {ports layer x y dx dy} {
  set length 0.3
  set size [expr {$dx == 0 ? [list $length 0.024] : [list 0.024 $length]}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# The router counts the notch as an obstruction, so pins on its edges stand back by notch_pin_setback.
set inside_notch_x [expr {$notch_x - $notch_pin_setback - 0.15}]
set inside_notch_y [expr {$notch_y - $notch_pin_setback - 0.15}]

# Notch, vertical edge: clocks and datapath reset at the inner corner, then the loopback stream
set clock_pins {clk_a clk_b hclk scan_clk dp_rst_n}
set loopback_pins [concat [bus lb_data 32] lb_valid]
place_pin_row $clock_pins $horizontal_pin_layer $inside_notch_x [on_track [expr {$notch_y + 2}] 0.012 0.048] 0 0.960
place_pin_row $loopback_pins $horizontal_pin_layer $inside_notch_x [on_track [expr {$notch_y + 10}] 0.012 0.048] 0 \
  [on_track [expr {($height - $notch_y - 16) / [llength $loopback_pins]}] 0 0.048]

# Notch, horizontal edge: TDD strobe at the inner corner, then the tone
set tone_pins [concat tdd_strobe [bus tone_data 32] tone_valid]
place_pin_row $tone_pins $vertical_pin_layer [on_track [expr {$notch_x + 4}] 0.012 0.048] $inside_notch_y \
  [on_track [expr {($width - $notch_x - 12) / [llength $tone_pins]}] 0 0.048] 0

# West edge: RF control, level with the west arm
set rf_pins [concat [bus rf_chain 2] [bus rf_lo_phase 2] rf_lb_en]
place_pin_row $rf_pins $horizontal_pin_layer 0.15 [on_track [expr {0.75 * $height}] 0.012 0.048] 0 0.960

# South edge under the southeast arm: AHB-Lite, then the coefficient read port
set fabric_pins [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready hresetn \
  hreadyout hresp [bus hrdata 32] irq coef_rd_en [bus coef_rd_addr 5] [bus coef_rd_tx 46] [bus coef_rd_rx 46] \
  coef_rd_valid [bus coef_ready 4]]
place_pin_row $fabric_pins $vertical_pin_layer [on_track [expr {$notch_x + 2}] 0.012 0.048] 0.15 \
  [on_track [expr {($width - $notch_x - 6) / [llength $fabric_pins]}] 0 0.048] 0

# North edge of the west arm: scan
set scan_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_pin_row $scan_pins $vertical_pin_layer [on_track [expr {0.2 * $notch_x}] 0.012 0.048] [expr {$height - 0.15}] \
  [on_track [expr {0.6 * $notch_x / [llength $scan_pins]}] 0 0.048] 0

foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "floorplan: port [$port getName] has no side" }
}

write_db $build/floorplan.odb
