# Floorplan of the rectangular derivative: outline, macros, taps and pins

source flow/settings.tcl
read_libraries
read_verilog $synth_netlist
link_design $design
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Area to place
# As for the L: synthesized cells with the scan swap's growth and placement's, plus the spare
# clusters at their planned share of the cells, plus the macros, at the target utilization.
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
set placed_area [expr {$cell_area * $placement_growth * (1.0 + $spare_area_share)}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]

# Outline
# The core is the die less core_margin on every edge: (1.4 H - 2m)(H - 2m) is solved for H, then H
# is rounded up to two rows and W to two sites.
set m $core_margin
set height [expr {(($aspect_ratio + 1) * 2*$m + sqrt(pow(($aspect_ratio + 1) * 2*$m, 2) - 4 * $aspect_ratio * (4*$m*$m - $core_area))) / (2 * $aspect_ratio)}]
set height [expr {ceil($height / (2*$row_height)) * 2*$row_height}]

# The bank band and the macros of the south band under it set the least height.
set bank_band_height [expr {2 * ceil(42.0 / $row_height) * $row_height + $bank_row_gap}]
set least_height [expr {ceil(($bank_band_height + $south_band_least + 2*$m) / (2*$row_height)) * 2*$row_height}]
if {$least_height > $height} {
  puts [format "outline: the bank band and south band set the height, %.3f um in place of %.3f um" $least_height $height]
  set height $least_height
}
set width [expr {ceil($aspect_ratio * $height / (2*$site_width)) * 2*$site_width}]
puts [format "outline: cells %.1f um2 (placed %.1f um2 with growth and spares), macros %.1f um2, core %.1f um2 at %.0f%%, die %.3f x %.3f um = %.1f um2" \
  $cell_area $placed_area $macro_area $core_area [expr {100 * $target_utilization}] $width $height [expr {$width * $height}]]

# Frozen outline
if {[info exists frozen_die_size]} {
  lassign $frozen_die_size width height
  set frozen_core [expr {($width - 2*$m) * ($height - 2*$m)}]
  puts [format "outline: frozen at %.3f x %.3f um = %.1f um2, core %.1f um2 at %.1f%%" \
    $width $height [expr {$width * $height}] $frozen_core [expr {100 * ($placed_area + $macro_area) / $frozen_core}]]
}

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl

# Macros, by kind and index
proc by_index {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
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

# The router reaches a macro pin only on an M4 track, and rows and tracks meet every eight rows. A
# macro takes the nearest row from y in the given direction (1 up, -1 down) where its pins lie on
# the tracks, upright or upside down.
proc place_on_grid {inst x y orientation {direction 1}} {
  global site_width row_height core_margin
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  set master [$inst getMaster]
  set upright [pin_height $master]
  set flipped [expr {[$master getHeight] - $upright}]
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  set rows [expr {($y - $core_margin) / $row_height}]
  set rows [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  set y [expr {$core_margin + $rows * $row_height}]
  for {set row 0} {$row < 8} {incr row} {
    set base [expr {round(($y + $direction * $row * $row_height) * $dbu)}]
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

# Capture banks: north band, against the east strip
# Bank i belongs to set i/6 and slot (i mod 6)/2, set 0 in the upper row. Each pair of banks turns
# its pins into the channel between them, and slot 0 stands next to the strip.
set bank_width 16.72
set bank_height 42.0
set banks [by_index fakeram_256x64]
if {[llength $banks] != 12} { error "floorplan: expected 12 capture banks, found [llength $banks]" }
set group_width [expr {2*$bank_width + $bank_channel + $bank_group_gap}]
set strip_west [expr {$width - $m - $east_strip_width}]
set row_top [expr {$height - $m}]
foreach set {0 1} {
  set lowest $row_top
  foreach bank [lrange $banks [expr {6 * $set}] [expr {6 * $set + 5}]] index [lsearch -all [lrange $banks 0 5] *] {
    set slot [expr {$index / 2}]
    set x [expr {$strip_west - ($slot + 1) * $group_width + $bank_group_gap}]
    if {$index % 2} {
      place_on_grid $bank [expr {$x + $bank_width + $bank_channel}] [expr {$row_top - $bank_height}] R0 -1
    } else {
      place_on_grid $bank $x [expr {$row_top - $bank_height}] MY -1
    }
    set lowest [expr {min($lowest, double([[$bank getBBox] yMin]) / $dbu)}]
  }
  set row_top [expr {$lowest - $bank_row_gap}]
}
set band_west [expr {$strip_west - 3*$group_width}]
puts [format "floorplan: bank band from x = %.2f to %.2f um, %.2f um west of it" $band_west $strip_west [expr {$band_west - $m}]]

# South band along the south edge, west to east: the AHB corner, results table, normal equations,
# coefficients. The two-port macros face each other across a channel like the banks.
set south_west [expr {$m + $ahb_corner_width}]
set results [by_index fakeram7_64x256]
place_on_grid [lindex $results 0] $south_west $m MY

set normal [by_index fakeregfile_64x64]
set normal_x [expr {$south_west + 0.45 * ($strip_west - $south_west)}]
place_on_grid [lindex $normal 0] $normal_x $m MY
place_on_grid [lindex $normal 1] [expr {$normal_x + 8.36 + $bank_channel}] $m R0

set coefficients [by_index fakeregfile_32x46]
set coef_x [expr {$strip_west - 2*6.08 - $bank_channel - 2*$macro_halo_x}]
place_on_grid [lindex $coefficients 0] $coef_x $m MY
place_on_grid [lindex $coefficients 1] [expr {$coef_x + 6.08 + $bank_channel}] $m R0

# Tone table in the east strip, south of the clock root beside the tone engine
set tones [by_index fakeram7_64x28]
place_on_grid [lindex $tones 0] [expr {$strip_west + $macro_halo_x}] [expr {$tone_table_height * $height}] R0

# Macro check: each inside the core, on the grid and apart from the others
set core_box [list [expr {round($m*$dbu)}] [expr {round($m*$dbu)}] [expr {round(($width-$m)*$dbu)}] [expr {round(($height-$m)*$dbu)}]]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { error "floorplan: macro [$inst getName] lies outside the core" }
  if {($x0 - $cx0) % round($site_width*$dbu) || ($y0 - $cy0) % round($row_height*$dbu)} { error "floorplan: macro [$inst getName] is off the placement grid" }
  foreach other $placed {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { error "floorplan: macros [$inst getName] and $name overlap" }
  }
  lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]
}
puts "floorplan: [llength $placed] macros placed"

# West corners without rows
# The clock pins stand at the middle of the east edge, and every clk_dp sink must lie within
# clock_sink_reach of them, rectilinear. Rows go from the northwest corner west of the bank band, and
# from the southwest corner wherever the reach ends, so that no cell of any clock can stand there.
set clock_x $width
set clock_y [expr {$height / 2}]
set band_bottom $row_top
set site_step [expr {round($site_width * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  set y [expr {double($y0) / $dbu}]
  set sites [$row getSiteCount]
  set limit [expr {$clock_x - $clock_sink_reach + abs($clock_y - ($y < $clock_y ? $y : $y + $row_height))}]
  if {$y + $row_height > $band_bottom} { set limit [expr {max($limit, $band_west - $macro_halo_x)}] }
  set cut [expr {int(ceil(($limit * $dbu - $x0) / $site_step))}]
  if {$cut <= 0} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$cut < $sites} {
    odb::dbRow_create $block $name $site [expr {$x0 + $cut * $site_step}] $y0 $orient HORIZONTAL [expr {$sites - $cut}] $site_step
  }
  incr cut_rows
}
puts "floorplan: $cut_rows rows cut back in the west corners, reach [format %.1f $clock_sink_reach] um from the clock pins"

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

# East edge, facing the front end: clocks and datapath reset at the middle, the loopback stream
# north of them, strobe and tone south of them
set east_x [expr {$width - 0.15}]
set middle [expr {$height / 2}]
set clock_pins {clk_a clk_b hclk scan_clk dp_rst_n}
place_pin_row $clock_pins $horizontal_pin_layer $east_x [on_track [expr {$middle - 2 * 0.960}] 0.012 0.048] 0 0.960

set loopback_pins [concat lb_valid [bus lb_data 32]]
set stream_pitch [on_track [expr {($height/2 - $east_pin_gap - $east_pin_end) / [llength $loopback_pins]}] 0 0.048]
place_pin_row $loopback_pins $horizontal_pin_layer $east_x [on_track [expr {$middle + $east_pin_gap}] 0.012 0.048] 0 $stream_pitch

set tone_pins [concat tdd_strobe tone_valid [bus tone_data 32]]
place_pin_row $tone_pins $horizontal_pin_layer $east_x [on_track [expr {$middle - $east_pin_gap}] 0.012 0.048] 0 [expr {-$stream_pitch}]

# South edge: AHB-Lite on the west half by the slave's corner, the coefficient read port east of it
set ahb_pins [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready hresetn \
  hreadyout hresp [bus hrdata 32] irq]
set coef_pins [concat coef_rd_en [bus coef_rd_addr 5] [bus coef_rd_tx 46] [bus coef_rd_rx 46] coef_rd_valid [bus coef_ready 4]]
set south_pitch [on_track [expr {($strip_west - 4.0) / ([llength $ahb_pins] + [llength $coef_pins] + 8)}] 0 0.048]
place_pin_row $ahb_pins $vertical_pin_layer [on_track 4.0 0.012 0.048] 0.15 $south_pitch 0
place_pin_row $coef_pins $vertical_pin_layer [on_track [expr {$strip_west - [llength $coef_pins] * $south_pitch}] 0.012 0.048] 0.15 $south_pitch 0

# West edge: RF control, the scan ports north of them
set rf_pins [concat [bus rf_chain 2] [bus rf_lo_phase 2] rf_lb_en]
place_pin_row $rf_pins $horizontal_pin_layer 0.15 [on_track [expr {$rf_pin_height * $height}] 0.012 0.048] 0 0.960
set scan_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_pin_row $scan_pins $horizontal_pin_layer 0.15 [on_track [expr {$rf_pin_height * $height + 8}] 0.012 0.048] 0 0.960

foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} { error "floorplan: port [$port getName] has no side" }
}

write_db $build/floorplan.odb
