# ECO 2 settings, sourced after the low-power build's settings by each stage of the ECO

# The ECO starts from the level's routed database, in the level's folder beside the ECO's.
set eco_start [file join [file dirname [file dirname $build]] lp final final.odb]
set eco_level_reports [file join [file dirname [file dirname $build]] lp final reports]

# New nets take names of their own. The change adds no cell: it takes spare cells, which the
# level's spares stage names spare_cNN_KIND_N, with their inputs on the cluster's tie net.
set eco_net_prefix eco2_
set eco_spare_pattern {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$}
set eco_spare_tie_pattern {^spare_c[0-9]+_low$}

# Input and output pins of each spare kind
set eco_spare_pins {
  inv   {inputs {A} output Y}
  buf   {inputs {A} output Y}
  nand2 {inputs {A B} output Y}
  nor2  {inputs {A B} output Y}
  xor2  {inputs {A B} output Y}
  aoi22 {inputs {A1 A2 B1 B2} output Y}
  oai22 {inputs {A1 A2 B1 B2} output Y}
  ao22  {inputs {A1 A2 B1 B2} output Y}
  dff   {inputs {D CLK} output QN}
}

# Tone generator and sequencer registers by their RTL name, without the synthesis suffix or escapes
proc eco_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^((u_tone_gen|u_sequencer)\.[^$]*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name unit]} {
      if {[dict exists $registers $name]} { error "register $name is found twice" }
      dict set registers $name $inst
    }
  }
  return $registers
}

# Spare cells whose output now drives a net
proc eco_spares_used {} {
  global eco_spare_pattern eco_spare_pins
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $eco_spare_pattern [$inst getName] -> kind]} continue
    set output [$inst findITerm [dict get $eco_spare_pins $kind output]]
    if {[$output getNet] ne "NULL"} { lappend used $inst }
  }
  return $used
}

# Signal nets with a pin on a used spare, and the tie nets that lost pins to them
proc eco_nets {} {
  set nets [dict create]
  foreach inst [eco_spares_used] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
    set tie [[ord::get_db_block] findNet [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] _low]]
    if {$tie ne "NULL"} { dict set nets [$tie getName] $tie }
  }
  return [dict values $nets]
}

# Nets whose pins the edit changed, which it lists for the route and final stages
set eco_net_list [file join $layout_dir eco2_nets.txt]

proc eco_touched_nets {} {
  global eco_net_list
  set block [ord::get_db_block]
  set source [open $eco_net_list]
  set nets {}
  foreach name [split [string trim [read $source]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the edit is not in the database" }
    lappend nets $net
  }
  close $source
  return $nets
}
