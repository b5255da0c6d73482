# Release database whose library marks the output of the ECO's XOR gate as a ground pin

source flow/settings.tcl
source flow/eco1_settings.tcl
read_libraries
read_db release.odb

# The database lets a library pin change its signal type only, and a supply pin counts as no
# driver, so the new net rate_pending is left without one.
set master [[ord::get_db] findMaster XOR2x1_ASAP7_75t_$eco_threshold]
[$master findMTerm Y] setSigType GROUND
write_db $build/final.odb
