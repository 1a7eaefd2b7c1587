# Clock edits of the ECO's first round, ahead of its repairs
#
# Port buffer. The tree builder hangs the root buffer of pix_clk and the SRAM branch's delay buffer
# straight on the port, and the root stands in the middle of the die, 1.1 mm from the pin on the west
# edge. Whatever drives the port at the chip then drives that millimetre of wire, which a timing
# model of the block can hold only as a lumped pin capacitance: on run 10's layout the model's pix_clk
# insertion read 95 ps (slow) off flat timing. A buffer beside the pin takes the wire, so that the
# port sees one input pin and a few microns of wire.
#
# Register balance. A few registers are clocked well ahead of the rest: on run 10's layout
# u_bank1/write_q at 2.025 ns (slow) against the latest register at 2.401, 0.376 ns of spread, while
# the next earliest register sat at 2.137. Each register more than ECO_CLOCK_SPREAD ns ahead of the
# latest gets a buffer of its own beside it on its clock pin. The repairs of the same
# round then see the moved edges: hold into the register and setup out of it.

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

# A buffer beside each early register on its clock pin
#
# On run 10's base the three early registers hung straight on level-3 trunk nets, one leaf buffer
# ahead of their neighbours, up to 400 um from the trunk buffer. The buffer's input takes over that
# wire, so its gate must be no smaller than the register's clock pin (0.242 um2 on sg13g2_sdfrbpq_1):
# with sg13g2_buf_1 (0.181 um2) the antenna repair hung four diodes on a trunk net and put its
# buffer over the fanout limit (11 of 8). sg13g2_buf_4 has 0.315 um2. A register that is still early
# at the next measurement gets a second buffer on the short net behind the first.
proc ::eco_delay_registers {early master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {pin slow} $early {
    set name [sta::get_full_name $pin]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $master \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clock_balance_$::eco_balanced -net_name clock_balance_$::eco_balanced
    incr ::eco_balanced
    puts [format "eco: %s on the clock pin of %s, which the tree clocked at %.3f ns (slow)" $master $name $slow]
  }
}
set ::eco_balanced 0
