# ECO 2 on the low-power build's routed database: the strobe hold-off, built from spare cells

source flow/settings.tcl
source flow/eco2_settings.tcl
read_libraries
read_db $eco_start
set block [ord::get_db_block]
set registers [eco_registers]

proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "no register $name" }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

# A net of the start database: qn:REG and clock:REG are a register's output and clock, d:REG the
# logic now on its D pin, net:NAME a net by name.
proc standing_net {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    qn { return [pin_net [register $name] QN] }
    d { return [pin_net [register $name] D] }
    clock { return [pin_net [register $name] CLK] }
    found {
      upvar #0 ${name}_net net
      return $net
    }
    net {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { error "no net $name" }
      return $net
    }
  }
  return ""
}

# Two nets are found from the logic that reads them, since repair names them anew in every build:
# tone_running is the one net that tone_busy's D and the wave gate's enable both read, through
# buffers, and the tone generator's reset is the enable's other input.
proc driver_inputs {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {![$other isOutputSignal]} continue
    set inputs {}
    foreach input [[$other getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    return $inputs
  }
  error "[[$iterm getInst] getName] has no driven [[$iterm getMTerm] getName]"
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc buffer_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}
proc found_nets {} {
  set block [ord::get_db_block]
  set gate [$block findInst u_tone_gen.u_gate_wave.u_cell]
  if {$gate eq "NULL"} { error "no wave clock gate" }
  set enable [driver_inputs [$gate findITerm ENA]]
  set busy [driver_inputs [[register u_sequencer.tone_busy] findITerm D]]
  set common {}
  foreach net $enable {
    foreach other $busy {
      if {[buffer_root $net] eq [buffer_root $other]} { lappend common $net }
    }
  }
  if {[llength $enable] != 2 || [llength $common] != 1} {
    error "tone_running is not found: enable inputs [lmap net $enable {$net getName}]"
  }
  set running [buffer_root [lindex $common 0]]
  set reset [lsearch -inline -not -exact $enable [lindex $common 0]]
  set inverter [driver $running]
  if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "tone_running [$running getName] is not driven by an inverter"
  }
  return [list $running [[$inverter findITerm A] getNet] $reset]
}

# tone_running is read in both polarities: its complement feeds the inverter that drives it and
# the start and idle terms.
lassign [found_nets] tone_running_net tone_running_n_net reset_net
set tone_running_inverter [driver $tone_running_net]

# The change, with the patched RTL's drain count of five bits: drain[4] is a spare flop on the
# low bits' clock leaf, the low bits reload 11 (1011) when drain[4] is set and they are zero, and
# tone_running also holds while drain[4] is set. Each line is a new net, the spare kind that
# drives it, and the net on each input; an input not named stays on the tie cell.
set eco_logic {
  either_01       nand2 {A qn:u_tone_gen.drain[0] B qn:u_tone_gen.drain[1]}
  either_23       nand2 {A qn:u_tone_gen.drain[2] B qn:u_tone_gen.drain[3]}
  low_zero        nor2  {A either_01 B either_23}
  low_nonzero     inv   {A low_zero}
  stopping        aoi22 {A1 qn:u_sequencer.tone_stop A2 qn:u_sequencer.tone_stop B1 qn:u_tone_gen.starting B2 qn:u_tone_gen.running}
  reset_n         inv   {A found:reset}
  held            nor2  {A drain_4_n B found:reset}
  drain_4_d       ao22  {A1 reset_n A2 stopping B1 held B2 low_nonzero}
  drain_4_n       dff   {D drain_4_d CLK clock:u_tone_gen.drain[0]}
  drain_0_d       ao22  {A1 d:u_tone_gen.drain[0] A2 d:u_tone_gen.drain[0] B1 low_zero B2 held}
  drain_1_d       ao22  {A1 d:u_tone_gen.drain[1] A2 d:u_tone_gen.drain[1] B1 low_zero B2 held}
  drain_3_d       ao22  {A1 d:u_tone_gen.drain[3] A2 d:u_tone_gen.drain[3] B1 low_zero B2 held}
  drain_4         inv   {A drain_4_n}
  tone_running_n  nor2  {A found:tone_running B drain_4}
  tone_running    inv   {A tone_running_n}
}

# Standing pins moved onto new nets: three D pins, and every load of tone_running in either
# polarity but the inverter between them
set eco_moves {
  d:u_tone_gen.drain[0] drain_0_d
  d:u_tone_gen.drain[1] drain_1_d
  d:u_tone_gen.drain[3] drain_3_d
  found:tone_running    tone_running
  found:tone_running_n  tone_running_n
}

# Nets read, and the new nets
set nets [dict create]
foreach {name kind pins} $eco_logic {
  dict set nets $name [odb::dbNet_create $block $eco_net_prefix$name]
}
proc resolve {reference} {
  global nets
  if {[dict exists $nets $reference]} { return [dict get $nets $reference] }
  set net [standing_net $reference]
  if {$net eq ""} { error "no net for $reference" }
  return $net
}

# Free spares by kind, with their centres
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp $eco_spare_pattern [$inst getName] -> kind]} {
    set output [$inst findITerm [dict get $eco_spare_pins $kind output]]
    if {[$output getNet] eq "NULL"} { dict lappend free $kind $inst }
  }
}

# Targets: the mean centre of the standing cells on each new cell's nets, taken a few times over
# since new cells pull on each other. Clock and tie nets do not pull.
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
foreach {name kind pins} $eco_logic {
  dict set anchors $name {}
  dict set partners $name {}
  set references [dict values $pins]
  foreach {other other_kind other_pins} $eco_logic {
    if {$name in [dict values $other_pins]} { dict lappend partners $name $other }
  }
  foreach reference $references {
    if {[dict exists $nets $reference]} {
      dict lappend partners $name $reference
    } elseif {![string match clock:* $reference]} {
      foreach iterm [[standing_net $reference] getITerms] {
        dict lappend anchors $name [centre [$iterm getInst]]
      }
    }
  }
}
foreach {from to} $eco_moves {
  foreach iterm [[standing_net $from] getITerms] {
    dict lappend anchors $to [centre [$iterm getInst]]
  }
  if {[string match d:* $from]} { dict lappend anchors $to [centre [register [lindex [split $from :] 1]]] }
}
set target [dict create]
set all [mean [concat {*}[dict values $anchors]]]
foreach {name kind pins} $eco_logic {
  set points [dict get $anchors $name]
  dict set target $name [expr {[llength $points] ? [mean $points] : $all}]
}
for {set pass 0} {$pass < 8} {incr pass} {
  set next [dict create]
  foreach {name kind pins} $eco_logic {
    set points [dict get $anchors $name]
    foreach other [dict get $partners $name] { lappend points [dict get $target $other] }
    dict set next $name [mean $points]
  }
  set target $next
}

# Each new net takes the nearest free spare of its kind.
set unit [expr {double([$block getDefUnits])}]
set used {}
set touched [dict create]
foreach {name kind pins} $eco_logic {
  lassign [dict get $target $name] tx ty
  set best {}
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {(abs($x - $tx) + abs($y - $ty)) / $unit}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {![llength $best]} { error "no free spare of kind $kind for $name" }
  lassign $best distance inst
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]

  # Spares and their tie nets are dont_touch against repair, so that mark is lifted for the
  # edit and set again after it.
  $inst setDoNotTouch 0
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $pin ni [dict get $eco_spare_pins $kind inputs]} { error "$kind has no input $pin" }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![regexp $eco_spare_tie_pattern [$tie getName]]} { error "[$inst getName]/$pin is not on a tie net" }
    dict set touched [$tie getName] 1
    set tie_kept [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $tie_kept
    set net [resolve $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  [$inst findITerm [dict get $eco_spare_pins $kind output]] connect [dict get $nets $name]
  $inst setDoNotTouch [expr {$kind ne "dff"}]
  dict set touched $eco_net_prefix$name 1
  lappend used [list $name [$inst getName] [[$inst getMaster] getName] $distance]
}

# Standing input pins move onto the new nets: a register's D pin, or every load of a net but the
# spares that now read it and the inverter that drives tone_running.
set moved {}
foreach {from to} $eco_moves {
  set old [standing_net $from]
  set new [dict get $nets $to]
  if {[string match d:* $from]} {
    set iterms [list [[register [lindex [split $from :] 1]] findITerm D]]
  } else {
    set iterms {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp $eco_spare_pattern [[$iterm getInst] getName]]} continue
      if {[$iterm getInst] eq $tone_running_inverter} continue
      lappend iterms $iterm
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new
    lappend moved [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$new getName]]
  }
  dict set touched [$old getName] 1
  dict set touched [$new getName] 1
}

# Every new net has one driver and a load, and no standing cell moved or changed master.
dict for {name net} $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads < 1} { error "net $eco_net_prefix$name has $drivers drivers and $loads loads" }
}
check_placement
write_db $build/eco2_edit.odb
write_verilog $build/eco2_edit.v
set list [open $eco_net_list w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

# Stage report: spares used and their distance from the logic they join, pins moved, nets touched
file mkdir $build/reports
set report [open $build/reports/eco2_edit.txt w]
puts $report "spares_used [llength $used]"
puts $report "  (net spare master distance_from_target_um)"
foreach line $used { puts $report "  [lrange $line 0 2] [format %.1f [lindex $line 3]]" }
puts $report "pins_moved [llength $moved]"
foreach line $moved { puts $report "  $line" }
puts $report "nets_touched [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
close $report
