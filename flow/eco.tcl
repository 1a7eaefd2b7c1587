# Timing ECO of the routed database against extracted parasitics at the slow, typical and fast corners
source $::env(FLOW_DIR)/eco_setup.tcl
source $::env(FLOW_DIR)/eco_balance.tcl
source $::env(FLOW_DIR)/sram_diodes.tcl

::eco_read_design $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
# Fill goes before anything is estimated, or the estimator's state stops the repairs (EST-0104).
remove_fillers
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Placement, masters and pins before a round's edits
proc ::eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

# Instances that are new or took another master
proc ::eco_edited {block snapshot} {
  set cells [lindex $snapshot 0]
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
      dict set edited $name [list new $master]
    } elseif {[lindex [dict get $cells $name] 0] ne $master} {
      dict set edited $name [list resized [lindex [dict get $cells $name] 0] $master]
    }
  }
  return $edited
}

# Nets whose pins changed, moved or changed shape since the snapshot
proc ::eco_touched_nets {block snapshot} {
  lassign $snapshot cells nets
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
    set hit [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
    foreach pin $pins {
      if {$hit} {
        break
      }
      set hit [dict exists $moved [lindex [split $pin /] 0]]
    }
    if {$hit} {
      lappend touched $net
    }
  }
  return $touched
}

proc ::eco_route {round pass} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc_${round}_$pass.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }

  # Read back from the database, some routed wires at macro and port pins come out diagonal
  # (DRT-1010), and without those nets the route ended its first pass with 200,000 markers. The first route of the session therefore
  # lays every signal net again from its guides. Later routes keep the router's own copy.
  if {![info exists ::eco_routed]} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::eco_routed 1
  }
  detailed_route {*}$arguments
  return [detailed_route_num_drvs]
}

# Extracted parasitics of the database as it stands
#
# Extraction drops the routed wires' patches, so it runs on a saved copy in a session of its own.
# Placement estimates serve only the nets that the repairs change afterwards.
proc ::eco_measure {stem} {
  set database $::env(OBJECTS_DIR)/$stem.odb
  write_db $database
  set ::env(ECO_EXTRACT_DB) $database
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $::env(FLOW_DIR)/eco_extract.tcl \
    >& $::env(LOG_DIR)/6_eco_extract_$stem.log
  file delete $database
  estimate_parasitics -placement
  ::eco_annotate $::env(OBJECTS_DIR) $stem
}

# Parasitics and constraints
set ::clock_tree_built 1
::eco_measure eco_0
read_sdc $::env(ECO_SDC)
# The SDC's port loads count only once the parasitics are read again.
::eco_annotate $::env(OBJECTS_DIR) eco_0

# Repair rounds
#
# A round repairs, legalizes only new and resized cells, routes and measures. Rounds stop once
# everything passes or when a round gains nothing. The tree stage balances the clock. Should a
# register still be clocked over ECO_CLOCK_SPREAD ahead of the latest at the last measurement, it gets
# a buffer of eco_balance.tcl ahead of the round's repairs, and rounds go on while any is. So do they
# while a data pin with room for it holds less than ECO_HOLD_TARGET of hold on the extracted timing:
# it gets a delay cell of its own (eco_balance.tcl).
set changes [open $::env(REPORTS_DIR)/6_eco_changes.rpt w]
set figures [::eco_figures]
set start [clock seconds]
puts "eco: round 0, [::eco_summary $figures]"
puts $changes "round 0: [::eco_summary $figures]"
set round 0
set stopped ""
set early [::eco_early_registers pix_clk $::env(ECO_CLOCK_SPREAD)]
set held [::eco_hold_pins $::env(ECO_HOLD_TARGET) $::env(ECO_HOLD_SETUP_ROOM)]
while {(![::eco_clean $figures] || [llength $early] || [llength $held]) && $round < $::env(ECO_ROUNDS)} {
  incr round
  set round_start [clock seconds]
  set snapshot [::eco_snapshot $block]
  global_route -start_incremental
  ::eco_delay_registers $early $::env(ECO_BALANCE_BUFFER)
  set balanced [llength $early]
  ::eco_delay_data $held $::env(ECO_HOLD_CELL)
  set delayed [llength $held]

  # Margins cover the estimates of changed nets, which read up to half the routed capacitance on long nets.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_TARGET) + 0.05}] -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) -verbose
  foreach pass {1 2} {
    set repaired [::eco_figures]
    set short [lmap corner {slow typ fast} {expr {[lindex [dict get $repaired $corner min] 0] < 0.0 ? $corner : [continue]}}]
    if {![llength $short]} {
      break
    }
    puts "eco: hold still short at $short, repairing again"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) -verbose
  }

  # A new gate on an SRAM output takes a diode too
  ::sram_diodes $block sram_diode_eco$round

  # Legalize the new and resized cells only
  set edited [::eco_edited $block $snapshot]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute the touched nets
  set touched [::eco_touched_nets $block $snapshot]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set markers [::eco_route $round 1]

  # Antenna repair, rerouting after each
  set pass 1
  while {[check_antennas] > 0 && $pass < 4} {
    repair_antennas sg13g2_antennanp
    incr pass
    set markers [::eco_route $round $pass]
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$round.log]

  # Measure the routed round
  ::eco_measure eco_$round
  set previous $figures
  set figures [::eco_figures]
  set early [::eco_early_registers pix_clk $::env(ECO_CLOCK_SPREAD)]
  set held [::eco_hold_pins $::env(ECO_HOLD_TARGET) $::env(ECO_HOLD_SETUP_ROOM)]
  set added [llength [lmap {name change} $edited {expr {[lindex $change 0] eq "new" ? $name : [continue]}}]]
  set resized [expr {[dict size $edited] - $added}]
  set summary [format "round %d: %s, %d cells added, %d resized, %d nets rerouted, %d DRC markers, %d antenna nets, %d s" \
    $round [::eco_summary $figures] $added $resized [llength $touched] $markers $antennas \
    [expr {[clock seconds] - $round_start}]]
  puts "eco: $summary"
  puts $changes $summary
  dict for {name change} $edited {
    puts $changes "  $name $change"
  }
  flush $changes

  # A round that improves neither the total slack, nor the setup slack short of the target, nor the
  # electrical count ends the repairs.
  set gain 0.0
  foreach {corner side} {slow max slow min typ min fast min} {
    set gain [expr {$gain + [lindex [dict get $figures $corner $side] 1] - [lindex [dict get $previous $corner $side] 1]}]
  }
  set target $::env(ECO_SETUP_TARGET)
  set gain [expr {$gain + min([lindex [dict get $figures slow max] 0], $target) \
    - min([lindex [dict get $previous slow max] 0], $target)}]
  set fewer 0
  foreach check {slew capacitance fanout} {
    incr fewer [expr {[dict get $previous $check] - [dict get $figures $check]}]
  }
  if {$gain <= 0.0 && $fewer <= 0 && !$balanced && !$delayed && ![::eco_clean $figures]} {
    set stopped "round $round gained nothing"
    break
  }
}
if {$stopped ne ""} {
  puts "eco: stopped, $stopped"
  puts $changes "stopped: $stopped"
}
if {[llength $early]} {
  puts "eco: [expr {[llength $early] / 2}] pix_clk registers still clocked over $::env(ECO_CLOCK_SPREAD) ns ahead of the latest"
}
if {[llength $held]} {
  puts "eco: [llength $held] data pins still under $::env(ECO_HOLD_TARGET) ns of hold"
}
::clock_balance_report eco_$round
puts $changes "clock edits: $::eco_balanced"
puts $changes "hold delay cells: $::eco_held"
puts "eco: [expr {[::eco_clean $figures] ? "clean" : "not clean"}] after $round rounds, [expr {[clock seconds] - $start}] s"
close $changes

# Fill, supply connections and the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
::sram_diode_report $block $::env(REPORTS_DIR)/6_eco_sram_diodes.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
