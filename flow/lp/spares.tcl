# Spare cell clusters of the low-power build, placed on the stitched placement before the tree

source flow/settings.tcl
read_libraries
read_db $build/placed.odb
set_thread_count $threads

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Threshold mix of the logic cells
set logic_cells 0
set mix [dict create]
foreach vt $spare_thresholds { dict set mix $vt 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[matches_any [$master getName] $spare_mix_excluded]} continue
  foreach vt $spare_thresholds {
    if {[string match *_ASAP7_75t_$vt [$master getName]]} {
      dict incr mix $vt
      incr logic_cells
    }
  }
}
puts "spares: threshold mix of $logic_cells logic cells: $mix"

# Free space: row segments and occupied spans by row height, in database units
set segments [dict create]
set row_orient [dict create]
set site_step [expr {round($site_width * $units)}]
set cell_height [expr {round($row_height * $units)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x_end [expr {$x + [$row getSiteCount] * $site_step}]
  dict lappend segments $y [list $x $x_end]
  dict set row_orient $y [$row getOrient]
}
set row_positions [lsort -integer [dict keys $segments]]

set occupied [dict create]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend blocked [list $x0 $y0 $x1 $y1]
    continue
  }
  for {set y $y0} {$y < $y1} {incr y $cell_height} {
    dict lappend occupied $y [list $x0 $x1]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The free spot nearest a point for a cell of a given width, in the rows within reach of it:
# {x y distance}, or {} where none fits.
proc free_spot {px py width reach} {
  global segments occupied row_positions cell_height site_step blocked
  set best {}
  foreach y $row_positions {
    set dy [expr {abs($y + $cell_height / 2 - $py)}]
    if {$dy > $reach} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    foreach segment [dict get $segments $y] {
      lassign $segment origin end
      set start $origin
      foreach span [concat $spans [list [list $end $end]]] {
        lassign $span span_start span_end
        if {$span_end <= $start} continue
        set gap_end [expr {min($span_start, $end)}]
        if {$gap_end - $start >= $width} {
          set x [expr {min(max($px - $width / 2, $start), $gap_end - $width)}]
          set x [expr {$origin + (($x - $origin) / $site_step) * $site_step}]
          if {$x < $start} { incr x $site_step }
          if {$x + $width <= $gap_end} {
            set distance [expr {hypot($x + $width / 2 - $px, $dy)}]
            set clear 1
            foreach box $blocked {
              lassign $box bx0 by0 bx1 by1
              if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $cell_height > $by0} { set clear 0 }
            }
            if {$clear && ($best eq "" || $distance < [lindex $best 2])} { set best [list $x $y $distance] }
          }
        }
        set start [expr {max($start, $span_end)}]
        if {$start >= $end} break
      }
    }
  }
  return $best
}

# Spare masters: each kind's cell at the threshold that lags the mix most so far
set placed_by_vt [dict create]
foreach vt $spare_thresholds { dict set placed_by_vt $vt 0 }
set spare_total 0
proc spare_master {base} {
  global spare_thresholds mix logic_cells placed_by_vt spare_total
  set choice {}
  foreach vt $spare_thresholds {
    set lag [expr {double([dict get $mix $vt]) / $logic_cells * ($spare_total + 1) - [dict get $placed_by_vt $vt]}]
    if {$choice eq "" || $lag > $best_lag} {
      set choice $vt
      set best_lag $lag
    }
  }
  dict incr placed_by_vt $choice
  incr spare_total
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$choice]
  if {$master eq "NULL"} { error "spares: no master ${base}_ASAP7_75t_$choice" }
  return $master
}

# One cluster about a point: the tie cell nearest it, then the cells by falling width, every
# input on the tie net. The tie net and every cell but the flip-flops are dont_touch, because
# the tree builder stops at a dont_touch flip-flop. FIRM placement holds the flip-flops too.
set clusters {}
proc place_cluster {px py group} {
  global block units clusters spare_cells spare_tie spare_search row_orient occupied
  set number [llength $clusters]
  set prefix [format spare_c%02d $number]
  set net [odb::dbNet_create $block ${prefix}_low]
  $net setSigType SIGNAL
  set cells [list [list tie $spare_tie 0]]
  set by_width {}
  foreach {kind base count} $spare_cells {
    set width [[[ord::get_db] findMaster ${base}_ASAP7_75t_R] getWidth]
    for {set index 0} {$index < $count} {incr index} { lappend by_width [list $kind $base $index $width] }
  }
  foreach entry [lsort -integer -decreasing -index 3 $by_width] { lappend cells [lrange $entry 0 2] }
  set x_dbu [expr {round($px * $units)}]
  set y_dbu [expr {round($py * $units)}]
  set bounds {}
  foreach cell $cells {
    lassign $cell kind base index
    set master [spare_master $base]
    set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
    set spot [free_spot $x_dbu $y_dbu [$master getWidth] [expr {round($spare_search * $units)}]]
    if {$spot eq ""} { error "spares: no free site for $name within $spare_search um of ($px, $py)" }
    lassign $spot x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} { $iterm connect $net }
    }
    if {$kind ne "dff"} { $inst setDoNotTouch 1 }
    set box [$inst getBBox]
    lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $net setDoNotTouch 1
  set xs [lmap {x0 y0 x1 y1} $bounds { list $x0 $x1 }]
  set ys [lmap {x0 y0 x1 y1} $bounds { list $y0 $y1 }]
  set center_x [expr {([tcl::mathfunc::min {*}[join $xs]] + [tcl::mathfunc::max {*}[join $xs]]) / 2.0 / $units}]
  set center_y [expr {([tcl::mathfunc::min {*}[join $ys]] + [tcl::mathfunc::max {*}[join $ys]]) / 2.0 / $units}]
  lappend clusters [list $number $group $px $py $center_x $center_y]
}

# The nearest point of the rows to a target inside a box of the grid, or {} where the box holds no row
proc row_point {px py box} {
  global segments cell_height units
  lassign $box bx0 by0 bx1 by1
  set best {}
  dict for {y spans} $segments {
    set row_y [expr {($y + $cell_height / 2.0) / $units}]
    if {$row_y < $by0 || $row_y > $by1} continue
    foreach span $spans {
      lassign $span x0 x1
      set lo [expr {max($x0 / double($units), $bx0)}]
      set hi [expr {min($x1 / double($units), $bx1)}]
      if {$lo >= $hi} continue
      set x [expr {min(max($px, $lo), $hi)}]
      set distance [expr {hypot($x - $px, $row_y - $py)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $row_y $distance] }
    }
  }
  return [lrange $best 0 1]
}

# Grid over the rows' extent at no more than the pitch, a point at the middle of each box. A box
# that holds rows gets a cluster at the point of its rows nearest its middle.
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_min [expr {min($x_min, [$box xMin] / double($units))}]
  set y_min [expr {min($y_min, [$box yMin] / double($units))}]
  set x_max [expr {max($x_max, [$box xMax] / double($units))}]
  set y_max [expr {max($y_max, [$box yMax] / double($units))}]
}
set columns [expr {int(ceil(($x_max - $x_min) / $spare_pitch))}]
set lines [expr {int(ceil(($y_max - $y_min) / $spare_pitch))}]
set step_x [expr {($x_max - $x_min) / $columns}]
set step_y [expr {($y_max - $y_min) / $lines}]
puts [format "spares: grid of %d by %d, %.2f by %.2f um" $columns $lines $step_x $step_y]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set box [list [expr {$x_min + $column * $step_x}] [expr {$y_min + $line * $step_y}] \
      [expr {$x_min + ($column + 1) * $step_x}] [expr {$y_min + ($line + 1) * $step_y}]]
    set point [row_point [expr {$x_min + ($column + 0.5) * $step_x}] [expr {$y_min + ($line + 0.5) * $step_y}] $box]
    if {[llength $point]} { place_cluster {*}$point grid }
  }
}

# Dense group on a circle about the middle of the tone generator and the sequencer's tone state
set centers {}
foreach pattern $spare_dense_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} { error "spares: nothing matches $pattern" }
  lappend centers [list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]]
}
set dense_x [expr {[tcl::mathop::+ {*}[lmap center $centers { lindex $center 0 }]] / [llength $centers]}]
set dense_y [expr {[tcl::mathop::+ {*}[lmap center $centers { lindex $center 1 }]] / [llength $centers]}]
puts [format "spares: dense group about (%.2f, %.2f) um" $dense_x $dense_y]
set pi [expr {acos(-1)}]
for {set index 0} {$index < $spare_dense_clusters} {incr index} {
  set angle [expr {2 * $pi * ($index + 0.5) / $spare_dense_clusters}]
  set target_x [expr {$dense_x + $spare_dense_radius * cos($angle)}]
  set target_y [expr {$dense_y + $spare_dense_radius * sin($angle)}]
  set point [row_point $target_x $target_y [list [expr {$target_x - $spare_dense_radius}] [expr {$target_y - $spare_dense_radius}] \
    [expr {$target_x + $spare_dense_radius}] [expr {$target_y + $spare_dense_radius}]]]
  if {![llength $point]} { error "spares: no rows near the dense group's point ($target_x, $target_y)" }
  place_cluster {*}$point dense
}

# Reach: rows sampled along their length. A cluster is added at the farthest sample while any
# lies beyond the bound less the sampling's margin.
proc farthest_sample {} {
  global segments cell_height units clusters spare_sample
  set worst {0 0 -1}
  dict for {y spans} $segments {
    set row_y [expr {($y + $cell_height / 2.0) / $units}]
    foreach span $spans {
      lassign $span x0 x1
      set x0 [expr {$x0 / double($units)}]
      set x1 [expr {$x1 / double($units)}]
      for {set x $x0} {$x <= $x1 + $spare_sample / 2} {set x [expr {$x + $spare_sample}]} {
        set sample_x [expr {min($x, $x1)}]
        set nearest Inf
        foreach cluster $clusters {
          lassign $cluster number group px py center_x center_y
          set nearest [expr {min($nearest, hypot($sample_x - $center_x, $row_y - $center_y))}]
        }
        if {$nearest > [lindex $worst 2]} { set worst [list $sample_x $row_y $nearest] }
      }
    }
  }
  return $worst
}
while 1 {
  lassign [farthest_sample] far_x far_y reach
  puts [format "spares: farthest sample (%.2f, %.2f) at %.2f um" $far_x $far_y $reach]
  if {$reach <= $spare_reach - $spare_sample} break
  place_cluster $far_x $far_y fill
}

# Cluster list and area
file mkdir $build/reports
set report [open $build/reports/spares.txt w]
puts $report "cluster group target_x target_y center_x center_y"
foreach cluster $clusters {
  puts $report [format "%02d %s %.2f %.2f %.2f %.2f" {*}$cluster]
}
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_c* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
puts $report [format "clusters %d spare_area_um2 %.2f cell_area_um2 %.2f share_pct %.2f threshold_mix %s" \
  [llength $clusters] $spare_area $cell_area [expr {100 * $spare_area / $cell_area}] $placed_by_vt]
close $report
puts [format "spares: %d clusters, %.2f um2, %.2f%% of the cell area, thresholds %s" \
  [llength $clusters] $spare_area [expr {100 * $spare_area / $cell_area}] $placed_by_vt]

check_placement

global_connect
check_supplies
write_db $build/spares.odb
write_def $build/spares.def
