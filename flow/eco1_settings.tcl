# ECO 1 settings, sourced after flow/settings.tcl by each stage of the ECO

# The ECO starts from the released routed database, two folders above its own stage folders.
set eco_start [file join [file dirname [file dirname $build]] final final.odb]
set eco_release_reports [file join [file dirname [file dirname $build]] final reports]

# Cells and nets take names of their own, since a netlist reader may refuse a cell and a net of one name.
set eco_cell_prefix eco1_gate_
set eco_net_prefix eco1_
set eco_filler_prefix eco1_fill_

# New cells take the threshold of the sequencer's own logic.
set eco_threshold R

# Fill is searched this far (um) around each new cell's target.
set eco_search_window 12.0

# Registers whose D pin the change edits, and those it reads
set eco_endpoints {armed tone_state[0] next_valid prefetch_wait arm_index[0] arm_index[1] arm_index[2]
  arm_index[3] arm_index[4] arm_index[5] arm_index[6] set_open[0] set_open[1]}
set eco_sources {u_rate_sync.stable rate_applied tone_state[0] tone_state[1] tone_state[2] tone_state[3]
  strobe_pin strobe_last armed capture_set tone_number[0] tone_number[1] tone_number[2] tone_number[3]
  tone_number[4] tone_number[5] rst_n}

# Sequencer registers by their RTL name, without the synthesis suffix or escapes
proc eco_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_sequencer\.(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
      if {[dict exists $registers $name]} { error "register u_sequencer.$name is found twice" }
      dict set registers $name $inst
    }
  }
  return $registers
}

proc eco_cells {} {
  global eco_cell_prefix
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $eco_cell_prefix* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets with a pin on a new cell: the new nets and every standing net that gained or lost a pin
proc eco_nets {} {
  set nets [dict create]
  foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}
