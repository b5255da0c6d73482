# Clock trees of the rectangular derivative: the low-power build's, then the port buffers held

source flow/lp/cts.tcl

# Setup repair behind the tree takes buffers out where that gains slack, and on the rectangle it
# took four hwdata port buffers, leaving logic on the ports (rect_01). Every buffer between a port
# and its logic is therefore kept as placed.
set held 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "cts: $held port buffers held"
write_db $build/cts.odb
