# Release database with the D pin of next_valid, a register whose D net ECO 1 edits, left open

source flow/settings.tcl
source flow/eco1_settings.tcl
read_libraries
read_db release.odb

[[dict get [eco_registers] next_valid] findITerm D] disconnect
write_db $build/final.odb
