# Clock balance guard of the ECO
#
# The tree stage gives the balance (cts_post.tcl). Should the routed layout still clock a register
# more than ECO_CLOCK_SPREAD ns ahead of the latest, that register gets a buffer of its own beside it
# on its clock pin, and the repairs of the same round then see the moved edges: hold into the
# register and setup out of it. The round's log line and 6_eco_changes.rpt name every such edit.

source $::env(FLOW_DIR)/clock_arrival.tcl

# {pin slow fast} of every register of the clock, outside the SRAMs, earliest first (ns)
proc ::eco_register_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock slow]} {
      continue
    }
    lappend arrivals [list $pin [expr {[dict get $found $clock slow] * 1e9}] \
      [expr {[dict get $found $clock fast] * 1e9}]]
  }
  return [lsort -real -index 1 $arrivals]
}

# Registers clocked more than the spread ahead of the latest one, as {pin slow} pairs
proc ::eco_early_registers {clock spread} {
  set arrivals [::eco_register_arrivals $clock]
  set latest [lindex $arrivals end 1]
  set floor [expr {$latest - $spread}]
  set early {}
  foreach entry $arrivals {
    lassign $entry pin slow
    if {$slow >= $floor} {
      break
    }
    lappend early $pin $slow
  }
  puts [format "eco: %s registers from %.3f to %.3f ns (slow), spread %.3f, %d before %.3f" $clock \
    [lindex $arrivals 0 1] $latest [expr {$latest - [lindex $arrivals 0 1]}] [expr {[llength $early] / 2}] $floor]
  return $early
}

# A buffer beside each early register on its clock pin
#
# The buffer's input takes over the wire to the register, so its gate must be no smaller than the
# register's clock pin (0.242 um2 on sg13g2_sdfrbpq_1): with sg13g2_buf_1 (0.181 um2) the antenna
# repair hung four diodes on a trunk net and put its buffer over the fanout limit (11 of 8).
# sg13g2_buf_4 has 0.315 um2. A register that is still early at the next measurement gets a second
# buffer on the short net behind the first.
proc ::eco_delay_registers {early master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers {}
  foreach {pin slow} $early {
    set name [sta::get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set drivers [[[$inst findITerm [$pin port_name]] getNet] getName] 1
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $master \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clock_balance_$::eco_balanced -net_name clock_balance_$::eco_balanced
    incr ::eco_balanced
    puts [format "eco: %s on the clock pin of %s, which the tree clocked at %.3f ns (slow)" $master $name $slow]
  }
  ::eco_rule_trunks [dict keys $drivers]
}
set ::eco_balanced 0

# The trunk rule on each named clock net that now drives clock buffers and gates only
#
# The tree stage puts every clock net above the leaves on clock_trunk (cts_post.tcl), and make
# clock-rule holds the final layout to it. A leaf whose registers were all early drives only the new
# buffers, and so becomes such a net. Antenna diodes count as no load. The net is rerouted in the
# same round, since its pins changed.
proc ::eco_rule_trunks {names} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "eco: the database has no rule clock_trunk"
  }
  foreach name $names {
    set net [$block findNet $name]
    set nodes 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
        incr nodes
      } elseif {![string match sg13g2_antenna* [$master getName]]} {
        incr sinks
      }
    }
    if {$nodes && !$sinks && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      puts "eco: $name now drives $nodes clock buffers and no register, so it takes clock_trunk"
    }
  }
}

# Hold guard of the ECO
#
# repair_timing sees a hold path through placement estimates once it has changed a net nearby, so
# an endpoint that the extracted timing holds under the target can stay there (in run 19, an SRAM
# data input at +0.017 ns, fast corner). Each data pin whose hold slack at any corner is under the
# target on the extracted timing, and whose setup slack at the slow corner leaves the room, gets a
# delay cell of its own on its net ahead of the round's repairs.

# {pin worst-hold-slack setup-slack} of those pins, from the timing as annotated; pins without the room
# are listed and left
proc ::eco_hold_pins {target room} {
  set short {}
  foreach corner {slow typ fast} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $target] {
      lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach {name slack} $found {
      if {![dict exists $short $name] || [dict get $short $name] > $slack} {
        dict set short $name $slack
      }
    }
  }
  set pins {}
  dict for {name slack} $short {
    set setup [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]] 0]
    set setup_slack [expr {$setup eq "" ? 1e9 : [get_property $setup slack]}]
    if {$setup_slack < $room} {
      puts [format "eco: hold at %s is %.4f ns, but its setup slack of %.3f ns leaves no room for a delay cell" \
        $name $slack $setup_slack]
      continue
    }
    lappend pins [list $name $slack $setup_slack]
  }
  puts "eco: [llength $pins] data pins under $target ns of hold with room for a delay cell"
  return $pins
}

# A delay cell beside the driver of each pin, driving that pin alone
proc ::eco_delay_data {pins master} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach entry $pins {
    lassign $entry name slack setup_slack
    set pin [get_pins $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [llength [get_cells -quiet -of_objects $driver]]} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    } else {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $master \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name hold_eco_$::eco_held -net_name hold_eco_$::eco_held
    incr ::eco_held
    puts [format "eco: %s on %s, hold %.4f ns, setup %.3f ns (slow)" $master $name $slack $setup_slack]
  }
}
set ::eco_held 0
