# A copy of a clock tree database in which the clock buffer with the most sinks is cut to the smallest size

set database $::env(CHECK_DB)
set ::env(FLOW_BUILD) [file dirname $database]
source flow/settings.tcl
read_libraries
read_db $database

set block [ord::get_db_block]
set largest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set loads [llength [[$output getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set largest $inst
  }
}
if {$largest eq ""} { error "unbalance_clock_tree: no clock buffer in $database" }

set master [[$largest getMaster] getName]
$largest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "unbalance_clock_tree: [$largest getName] with [expr {$most - 1}] loads goes from $master to BUFx2_ASAP7_75t_R"
write_db $::env(CHECK_OUT)
