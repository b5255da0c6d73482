# Scan swap: plain flops become SDFH with their scan enable on scan_en

source flow/settings.tcl
read_libraries
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]

# Each flop keeps its name, so that equivalence checking pairs it with the RTL register.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![matches_any [$master getName] $scan_flops] || [matches_any [$inst getName] $unscanned]} continue
  set scan_master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for [$master getName]" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
if {!$swapped} { error "scan_swap: no flop was swapped" }

write_db $build/swap.odb
