# Blockages of the abstract: the L itself, with a lane from each notch pin to the notch edge

# The abstract writer blocks each layer over the whole bounding box, notch included, and the pins on
# the notch edges stand back from the edge, so no wire from the notch could reach them. Each
# blockage is therefore redrawn as the die outline, less a lane in front of every pin that does not
# touch the bounding box. A lane is wider than the pin by one spacing on each side.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Edges of the outline: vertical {x y_low y_high} and horizontal {y x_low x_high}
set vertical {}
set horizontal {}
foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $from x1 y1
  lassign $to x2 y2
  if {$x1 == $x2} {
    lappend vertical [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } else {
    lappend horizontal [list $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}

# Lanes by layer, {x_low y_low x_high y_high}, toward the nearest edge of the outline within 1 um
set reach [expr {1 * $dbu}]
set lanes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set tech_layer [$box getTechLayer]
      set layer [$tech_layer getName]
      set spacing [$tech_layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      if {$left == 0 || $bottom == 0 || $right == $die_width || $top == $die_height} continue
      set best {}
      foreach edge $vertical {
        lassign $edge x low high
        if {$low > $bottom || $high < $top} continue
        if {$x >= $right && $x - $right <= $reach} {
          lappend best [list [expr {$x - $right}] $right [expr {$bottom - $spacing}] $x [expr {$top + $spacing}]]
        } elseif {$x <= $left && $left - $x <= $reach} {
          lappend best [list [expr {$left - $x}] $x [expr {$bottom - $spacing}] $left [expr {$top + $spacing}]]
        }
      }
      foreach edge $horizontal {
        lassign $edge y low high
        if {$low > $left || $high < $right} continue
        if {$y >= $top && $y - $top <= $reach} {
          lappend best [list [expr {$y - $top}] [expr {$left - $spacing}] $top [expr {$right + $spacing}] $y]
        } elseif {$y <= $bottom && $bottom - $y <= $reach} {
          lappend best [list [expr {$bottom - $y}] [expr {$left - $spacing}] $y [expr {$right + $spacing}] $bottom]
        }
      }
      if {![llength $best]} {
        error "views: pin [$bterm getName] lies more than 1 um inside the outline"
      }
      dict lappend lanes $layer [lrange [lindex [lsort -real -index 0 $best] 0] 1 end]
    }
  }
}

# A layer's blockage as rectangles: horizontal slabs of the outline, less the lanes that span them,
# with equal neighbouring rectangles joined
proc blockage {layer} {
  upvar 1 outline outline vertical vertical lanes lanes dbu dbu
  set layer_lanes [expr {[dict exists $lanes $layer] ? [dict get $lanes $layer] : {}}]
  set cuts [lmap point $outline { lindex $point 1 }]
  foreach lane $layer_lanes {
    lappend cuts [lindex $lane 1] [lindex $lane 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set open {}
  set rectangles {}
  foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings [lsort -integer [lmap edge $vertical {
      lassign $edge x low high
      if {$low < $middle && $high > $middle} { set x } else continue
    }]]
    set spans {}
    foreach {x0 x1} $crossings {
      set pieces [list [list $x0 $x1]]
      foreach lane $layer_lanes {
        lassign $lane lane_left lane_bottom lane_right lane_top
        if {$lane_bottom > $y0 || $lane_top < $y1} continue
        set pieces [concat {*}[lmap piece $pieces {
          lassign $piece a b
          if {$lane_right <= $a || $lane_left >= $b} { list $piece } else {
            set kept {}
            if {$lane_left > $a} { lappend kept [list $a $lane_left] }
            if {$lane_right < $b} { lappend kept [list $lane_right $b] }
            set kept
          }
        }]]
      }
      lappend spans {*}$pieces
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $y0
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rectangles [list {*}$span $start $y0] }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list {*}$span $start [lindex $cuts end]]
  }
  lmap rectangle $rectangles {
    lassign $rectangle x0 x1 bottom top
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($top) / $dbu}]
  }
}

# Each whole-box RECT under OBS becomes the layer's blockage.
set source [open $views/$design.lef]
set text [read $source]
close $source
set lines {}
set in_obs 0
set layer ""
set redrawn 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent name]} {
    set layer $name
    # Near the outline the block has only minimum-width wires on the pin layers, so their blockage
    # keeps the spacing of minimum-width metal. Counted as wide metal, it would close the lanes.
    if {[dict exists $lanes $layer]} {
      set line [format "%sLAYER %s DESIGNRULEWIDTH %.3f ;" $indent $layer [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]]
    }
  }
  if {$in_obs && [regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> right top] \
      && round($right * $dbu) == $die_width && round($top * $dbu) == $die_height} {
    lappend lines {*}[blockage $layer]
    incr redrawn
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  lappend lines $line
}
if {!$redrawn} { error "views: the abstract has no blockage over the whole box to redraw" }
set out [open $views/$design.lef w]
puts -nonewline $out [join $lines \n]
close $out
