# Clock edits of the ECO's first round, ahead of its repairs
#
# Port buffer. The tree builder hangs the root buffer of pix_clk and the SRAM branch's delay buffer
# straight on the port, and the root stands in the middle of the die, 1.1 mm from the pin on the west
# edge. Whatever drives the port at the chip then drives that millimetre of wire, which a timing
# model of the block can hold only as a lumped pin capacitance: on run 10's layout the model's pix_clk
# insertion read 95 ps (slow) off flat timing. A buffer beside the pin takes the wire, so that the
# port sees one input pin and a few microns of wire.
#
# Register balance. After the non-default rules came off the clock nets, a few registers hung near
# the SRAM clock taps are clocked well ahead of the rest: on run 10's layout u_bank1/write_q at
# 2.025 ns (slow) against the latest register at 2.401, 0.376 ns of spread, while the next earliest
# register sat at 2.137. Each register more than ECO_CLOCK_SPREAD ns ahead of the latest gets a
# buffer of its own on its clock pin, beside it. The repairs of the same round then see the moved
# edges: hold into the delayed register and setup out of it.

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
    lappend arrivals [list [sta::get_full_name $pin] [expr {[dict get $found $clock slow] * 1e9}] \
      [expr {[dict get $found $clock fast] * 1e9}]]
  }
  return [lsort -real -index 1 $arrivals]
}

proc ::eco_port_buffer {port master} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set term [$block findBTerm $port]
  set pin [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  # Just inside the core, level with the pin; the legalizer finds the site.
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2)) / double($micron)}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2)) / double($micron)}]
  set loads [lmap iterm [[$term getNet] getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -net [[$term getNet] getName] -buffer_cell $master -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_tree
  puts "eco: $master ${port}_port_buffer at ([format %.1f $x], [format %.1f $y]) now drives [join $loads {, }]"
}

proc ::eco_balance_registers {clock spread master} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set arrivals [::eco_register_arrivals $clock]
  set latest [lindex $arrivals end 1]
  set floor [expr {$latest - $spread}]
  puts [format "eco: %s registers from %.3f to %.3f ns (slow), spread %.3f; buffers for those before %.3f" \
    $clock [lindex $arrivals 0 1] $latest [expr {$latest - [lindex $arrivals 0 1]}] $floor]
  set count 0
  set moved {}
  foreach entry $arrivals {
    lassign $entry name slow fast
    if {$slow >= $floor} {
      break
    }
    set inst [$block findInst [file dirname $name]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [get_pins $name] -buffer_cell $master \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clock_balance_$count -net_name clock_balance_$count
    lappend moved $name $slow
    incr count
  }
  set now [dict create {*}[concat {*}[lmap entry [::eco_register_arrivals $clock] {lrange $entry 0 1}]]]
  foreach {name slow} $moved {
    puts [format "eco: %s %s %.3f -> %.3f ns (slow, placement estimates)" $master $name $slow [dict get $now $name]]
  }
  set values [dict values $now]
  puts [format "eco: %s registers now from %.3f to %.3f ns (slow, placement estimates)" $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc ::eco_balance_clocks {} {
  ::eco_port_buffer pix_clk $::env(ECO_PORT_BUFFER)
  ::eco_balance_registers pix_clk $::env(ECO_CLOCK_SPREAD) $::env(ECO_BALANCE_BUFFER)
}
