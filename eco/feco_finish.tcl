# Antenna check and fill of the released database
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_feco_released.odb
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_feco_antennas.log]
puts "feco: antenna check, $antennas nets"
if {$antennas > 0} {
  error "feco: $antennas antenna nets after the route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_final.odb
