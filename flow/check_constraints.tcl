# Constraint check of one mode on the placed database, and its timing at the slow corner
#
# Run through the flow's 'run' target, which sets the flow's environment, with CHECK_MODE (func or
# shift) and optionally CHECK_SDC. Any warning while the SDC is read, such as a name that matches
# nothing, stops the check, and so does any finding of check_setup that set_max_delay does not
# explain. Only the slow corner is loaded, as in sign-off's sessions.
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(FLOW_DIR)/disparity_estimator_$mode.sdc"}]
set report_file $::env(REPORTS_DIR)/place_timing_${mode}_slow.rpt

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# SDC warnings become errors
rename sta::sta_warn sta::sta_warn_logged
proc sta::sta_warn {id message} {
  error "[info script]: STA-$id $message"
}
read_sdc $sdc
rename sta::sta_warn ""
rename sta::sta_warn_logged sta::sta_warn

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, loops
# The resets, and outside shift the scan ports, are bounded by set_max_delay alone. Those ports may
# lack a port delay, and so may the endpoints that only they reach. The only unclocked registers
# allowed are the spare flops.
set bounded_ports {pix_rst_n apb_presetn}
if {$mode ne "shift"} {
  foreach index {0 1 2 3 4 5 6 7} {
    lappend bounded_ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
utl::redirectStringBegin
check_setup -verbose
set findings [split [string trim [utl::redirectStringEnd]] "\n"]
set faults {}
set section ""
foreach line $findings {
  set item [string trim $line]
  if {[string match "Warning:*" $line]} {
    set section $line
    if {![string match "*ports missing set_*_delay*" $line] && ![string match "*unconstrained endpoints*" $line] \
        && ![string match "*unclocked register/latch pins*" $line]} {
      lappend faults $line
    }
  } elseif {[string match "*unclocked register/latch pins*" $section]} {
    # Spare flops hold their clock pin low and sit in reset
    if {![string match "spare_*/CLK" $item]} {
      lappend faults "$section $item"
    }
  } elseif {[string match "*ports missing*" $section]} {
    if {$item ni $bounded_ports} {
      lappend faults "$section $item"
    }
  } elseif {[string match "*unconstrained endpoints*" $section]} {
    set endpoint [get_pins -quiet $item]
    set sources {}
    if {[llength $endpoint]} {
      set sources [lmap pin [get_fanin -to $endpoint -startpoints_only] {get_full_name $pin}]
    }
    set unbounded [lmap source $sources {expr {$source in $bounded_ports ? [continue] : $source}}]
    if {![llength $sources] || [llength $unbounded]} {
      lappend faults "$section $item"
    }
  } else {
    lappend faults $line
  }
}
if {[llength $faults]} {
  puts [join $faults "\n"]
  error "check_constraints: check_setup finds faults in $mode"
}

# Crossings that no bound of the crossings file names would be timed as synchronous
foreach {from to} {apb_pclk pix_clk pix_clk apb_pclk} {
  set unbounded [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_group $to \
    -group_path_count 10 -endpoint_path_count 1]
  if {[llength $unbounded]} {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_group $to -group_path_count 10 -format end
    error "check_constraints: $mode times paths from $from to $to as synchronous"
  }
}

# Placed timing at the slow corner
utl::redirectFileBegin $report_file
puts "Mode $mode, slow corner, after global placement: placement parasitics, ideal clocks"
report_wns
report_tns
puts "\nThe 10 worst setup paths of each path group"
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout}
utl::redirectFileEnd

# Global placement leaves the reset, scan_en and other wide nets unbuffered, which hides everything
# else. The same report follows after repair_design in this session only, which writes nothing back.
set_dont_use $::env(DONT_USE_CELLS)
repair_design
estimate_parasitics -placement
utl::redirectFileAppendBegin $report_file
puts "\n\nMode $mode, slow corner, after global placement and repair_design in the report session only"
report_wns
report_tns
puts "\nThe 10 worst setup paths of each path group"
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout}
utl::redirectFileEnd
puts "check_constraints: $mode passes, timing in $report_file"
