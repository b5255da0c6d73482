# ECO 1 on the released routed database: the rate-drop logic, its pins and its placement

source flow/settings.tcl
source flow/eco1_settings.tcl
read_libraries
read_db $eco_start

# The legaliser estimates wire, which without the layers' values would be a guess.
set_parasitics
set block [ord::get_db_block]
set registers [eco_registers]

# Nets read and D nets edited, found from the registers. Every flop here has QN alone.
set present [dict create]
foreach name $eco_sources {
  set iterm [[dict get $registers $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register u_sequencer.$name has no QN net" }
  dict set present qn:$name [$iterm getNet]
}
foreach name $eco_endpoints {
  set iterm [[dict get $registers $name] findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register u_sequencer.$name has no D net" }
  dict set present d:$name [$iterm getNet]
}

# rate_drop = (rate_request_sync ^ rate_applied) & (tone_state == TONE_ARMED) & !tone_start, and
# select = rate_drop & rst_n. A qn: net is a register's complement, a d: net the logic now on its D pin.
set logic {
  rate_pending  XOR2x1  {A qn:u_rate_sync.stable B qn:rate_applied Y rate_pending}
  tone_state_0  INVx1   {A qn:tone_state[0] Y tone_state_0}
  tone_armed    AND4x1  {A tone_state_0 B qn:tone_state[1] C qn:tone_state[2] D qn:tone_state[3] Y tone_armed}
  strobe_last   INVx1   {A qn:strobe_last Y strobe_last}
  no_tone_start OR3x1   {A qn:strobe_pin B qn:armed C strobe_last Y no_tone_start}
  rate_drop_n   NAND3x1 {A rate_pending B tone_armed C no_tone_start Y rate_drop_n}
  select        NOR2x1  {A rate_drop_n B qn:rst_n Y select}
  select_n      INVx1   {A select Y select_n}
  capture_set   INVx1   {A qn:capture_set Y capture_set}
}

# Cleared by a rate drop
set cleared {armed armed_d tone_state[0] tone_state_0_d next_valid next_valid_d prefetch_wait prefetch_wait_d
  arm_index[6] arm_index_6_d}
dict for {register net} $cleared {
  lappend logic $net AND2x2 [list A d:$register B rate_drop_n Y $net]
}

# The set of the dropped tone is released: set_open[capture_set] falls.
lappend logic set_open_0_d OA21x2 {A1 rate_drop_n A2 capture_set B d:set_open[0] Y set_open_0_d}
lappend logic set_open_1_d OA21x2 {A1 rate_drop_n A2 qn:capture_set B d:set_open[1] Y set_open_1_d}

# The arming index returns to the dropped tone's number.
set selected {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend logic tone_number_$bit INVx1 [list A qn:tone_number\[$bit\] Y tone_number_$bit]
  lappend logic arm_index_${bit}_d AO22x1 [list A1 select A2 tone_number_$bit B1 select_n B2 d:arm_index\[$bit\] Y arm_index_${bit}_d]
  lappend selected arm_index\[$bit\] arm_index_${bit}_d
}
set edits [concat $cleared {set_open[0] set_open_0_d set_open[1] set_open_1_d} $selected]

# New nets, cells and pins
set db [ord::get_db]
set nets [dict create]
foreach {name master pins} $logic {
  dict set nets $name [odb::dbNet_create $block $eco_net_prefix$name]
}
set added {}
foreach {name master pins} $logic {
  set cell [$db findMaster ${master}_ASAP7_75t_$eco_threshold]
  if {$cell eq "NULL"} { error "no master ${master}_ASAP7_75t_$eco_threshold" }
  set inst [odb::dbInst_create $block $cell $eco_cell_prefix$name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    $iterm connect [expr {[dict exists $present $net] ? [dict get $present $net] : [dict get $nets $net]}]
  }
  lappend added $inst
}
dict for {register net} $edits {
  set iterm [[dict get $registers $register] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}

# Every new net has one driver and a load.
dict for {name net} $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "net $eco_net_prefix$name has $drivers drivers and $loads loads" }
}

# Placement targets: the mean centre of the cells that share a net with each new cell. New cells
# pull on each other, so the means are taken a few times over.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set anchors [dict create]
set partners [dict create]
foreach inst $added {
  dict set anchors $inst {}
  dict set partners $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[lsearch -exact $added $cell] < 0} {
        dict lappend anchors $inst [centre $cell]
      } else {
        dict lappend partners $inst $cell
      }
    }
  }
}
set target [dict create]
set all [mean [concat {*}[dict values $anchors]]]
foreach inst $added {
  set points [dict get $anchors $inst]
  dict set target $inst [expr {[llength $points] ? [mean $points] : $all}]
}
for {set pass 0} {$pass < 8} {incr pass} {
  set next [dict create]
  foreach inst $added {
    set points [dict get $anchors $inst]
    foreach cell [dict get $partners $inst] { lappend points [dict get $target $cell] }
    dict set next $inst [mean $points]
  }
  set target $next
}

# Free room: the fill of the rows round the targets, joined into runs
set unit [$block getDefUnits]
set margin [expr {round($eco_search_window * $unit)}]
set xs {}
set ys {}
dict for {inst point} $target {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set low_x [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set high_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set low_y [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set high_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![matches_any [[$inst getMaster] getName] $filler_cells]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs [dict create]
dict for {y fills} $rows {
  set list {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $list] && [lindex $list end 1] == $x0} {
      lset list end 1 $x1
    } else {
      lappend list [list $x0 $x1 [$inst getOrient]]
    }
  }
  dict set runs $y $list
}

# Each new cell takes the nearest stretch of fill wide enough, in the row's orientation.
set site [expr {round($site_width * $unit)}]
set removed [dict create]
set placed {}
foreach inst $added {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [dict get $target $inst] tx ty
  set best {}
  dict for {y list} $runs {
    set index 0
    foreach run $list {
      lassign $run x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {round(($tx - $width / 2.0 - $x0) / $site) * $site + $x0}]
        set x [expr {max($x0, min($x, $x0 + (($x1 - $width - $x0) / $site) * $site))}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $height / 2.0 - $ty)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $y $index $x $orient] }
      }
      incr index
    }
  }
  if {![llength $best]} { error "no fill wide enough for [$inst getName] within $eco_search_window um" }
  lassign $best cost y index x orient
  lassign [lindex [dict get $runs $y] $index] x0 x1
  set pieces {}
  if {$x > $x0} { lappend pieces [list $x0 $x $orient] }
  if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1 $orient] }
  dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
  foreach fill [dict get $rows $y] {
    lassign $fill f0 f1 filler
    if {$f0 < $x + $width && $f1 > $x} { dict set removed [$filler getName] [[$filler getMaster] getName] }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed [list [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}] [expr {$cost / $unit}]]
}
dict for {name master} $removed {
  odb::dbInst_destroy [$block findInst $name]
}

# Standing cells are locked while the new ones are legalised, then set back.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
set before {}
foreach inst $added { lappend before [$inst getLocation] }
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }
set moved 0
foreach inst $added location $before {
  if {[$inst getLocation] ne $location} { incr moved }
}

# Fill back the rest of each stretch that a new cell took.
set fills_before [llength [$block getInsts]]
filler_placement -prefix $eco_filler_prefix $filler_cells
set fills_added [expr {[llength [$block getInsts]] - $fills_before}]
global_connect
check_placement
check_supplies
write_db $build/eco1_edit.odb
write_verilog $build/eco1_edit.v

# Stage report: cells added, fill removed, nets touched
file mkdir $build/reports
set report [open $build/reports/eco1_edit.txt w]
set masters [dict create]
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
puts $report "cells_added [llength $added]"
dict for {master count} $masters { puts $report "  $master $count" }
puts $report "cells_moved_by_legalizer $moved"
puts $report "fill_removed [dict size $removed]"
dict for {name master} $removed { puts $report "  $name $master" }
puts $report "fill_added $fills_added"
set touched [eco_nets]
puts $report "nets_touched [llength $touched]"
foreach net [lsort [lmap net $touched {$net getName}]] { puts $report "  $net" }
puts $report "placement (cell master x_um y_um distance_from_target_um)"
foreach line $placed { puts $report "  [lindex $line 0] [lindex $line 1] [lindex $line 2] [lindex $line 3] [format %.2f [lindex $line 4]]" }
close $report
