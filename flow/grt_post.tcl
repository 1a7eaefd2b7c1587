# Antenna diodes at the SRAMs
source $::env(FLOW_DIR)/sram_diodes.tcl
set block [ord::get_db_block]
global_route -start_incremental
::sram_diodes $block sram_diode
detailed_placement
global_connect
global_route -end_incremental

# Antenna repair on the global routes
#
# The margin leaves room for the detailed routes, which run longer than the guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
::sram_diode_report $block $::env(REPORTS_DIR)/grt_sram_diodes.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

# Clock balance on the global routes
source $::env(FLOW_DIR)/clock_arrival.tcl
estimate_parasitics -global_routing
::clock_balance_report grt
