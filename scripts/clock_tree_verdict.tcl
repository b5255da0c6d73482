# clk_dp insertion delay or skew, worst over both functional modes and three corners, or the
# shortest phase at the sinks, which has no limit there unless CHECK_PHASE_FLOOR_PS gives one

set limits [dict create insertion 350.0 skew 80.0 phase none]
set modes {func_A func_B}
set corners {SS TT FF}

set quantity [lindex $argv 0]
set figure_files [lrange $argv 1 end]
if {![dict exists $limits $quantity]} {
  puts "FAULT no quantity '$quantity'"
  puts "VERDICT clock_tree FAIL unread none"
  exit 1
}
set limit [dict get $limits $quantity]
if {$quantity eq "phase" && [info exists ::env(CHECK_PHASE_FLOOR_PS)] && $::env(CHECK_PHASE_FLOOR_PS) ne ""} {
  set limit $::env(CHECK_PHASE_FLOOR_PS)
}

# One line a mode and corner from scripts/clock_tree.tcl
set seen [dict create]
foreach path $figure_files {
  if {[catch {open $path} channel]} {
    puts "FAULT no figures in $path"
    continue
  }
  set text [string trim [read $channel]]
  close $channel
  if {![regexp {^(\S+) (\S+) insertion_ps ([0-9.]+) skew_ps ([0-9.]+) } $text -> mode corner insertion skew]} {
    puts "FAULT cannot read $path"
    continue
  }
  set phase none
  if {[regexp { high_ps (-?[0-9.]+) high_pin (\S+) low_ps (-?[0-9.]+) low_pin (\S+)} $text -> high high_pin low low_pin]} {
    set phase [expr {min($high, $low)}]
  }
  dict set seen "$mode $corner" [dict create insertion $insertion skew $skew phase $phase]
  puts "MEASURE $text"
}

# Phases: every mode and corner must give both, and the figure is the shortest. A phase that is
# not positive is no phase, because the late opening edge then comes after the early closing one.
if {$quantity eq "phase"} {
  set shortest 1e9
  set status PASS
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $seen "$mode $corner"]} {
        puts "FAULT $mode at $corner was not measured"
        set status FAIL
        continue
      }
      set figure [dict get $seen "$mode $corner" phase]
      if {$figure eq "none"} {
        puts "FAULT $mode at $corner gave no high and low phase at the sinks"
        set status FAIL
        continue
      }
      set shortest [expr {min($shortest, $figure)}]
      if {$figure <= 0} {
        puts "FAULT $mode at $corner: a phase of $figure ps at the sinks, the edges cross"
        set status FAIL
      }
    }
  }
  if {$shortest == 1e9} {
    set shortest unread
  } elseif {$limit ne "none" && $shortest < $limit} {
    puts "FAULT the shortest phase at the sinks, $shortest ps, is below the floor of $limit ps"
    set status FAIL
  }
  puts "VERDICT clock_phase $status $shortest $limit"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

set worst -1.0
set status PASS
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $seen "$mode $corner"]} {
      puts "FAULT $mode at $corner was not measured"
      set status FAIL
      continue
    }
    set figure [dict get $seen "$mode $corner" $quantity]
    set worst [expr {max($worst, $figure)}]
    if {$figure > $limit} {
      puts "FAULT $mode $corner: $quantity $figure ps over the limit of $limit ps"
      set status FAIL
    }
  }
}
if {$worst < 0} {
  set worst unread
}
puts "VERDICT clock_$quantity $status $worst $limit"
exit [expr {$status eq "PASS" ? 0 : 1}]
