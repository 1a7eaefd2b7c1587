# Route of the changed nets, with every other signal net held as fixed special wiring
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_feco_held.odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -verbose

set arguments [list -output_drc $::env(REPORTS_DIR)/6_feco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
set markers [detailed_route_num_drvs]
puts "feco: detailed route of the changed nets, $markers DRC markers"
if {$markers > 0} {
  error "feco: $markers DRC markers after the route"
}
write_db $::env(RESULTS_DIR)/6_feco_routed.odb
