# Release database with the QN pin of rate_applied, a register that ECO 1 reads, left open

source flow/settings.tcl
source flow/eco1_settings.tcl
read_libraries
read_db release.odb

[[dict get [eco_registers] rate_applied] findITerm QN] disconnect
write_db $build/final.odb
