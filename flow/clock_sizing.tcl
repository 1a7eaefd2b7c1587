# Clock buffer sizing
#
# The tree builder drives every level with its root buffer, so most clock buffers are far larger
# than their loads need, and the clock network drew a quarter of the block's power. Each tree
# buffer gets the smallest size whose output transition stays within CLOCK_BUFFER_SLEW at the slow
# corner: all start at their smallest, and those over the limit step up until none is. Buffers
# above the last level start at CLOCK_TRUNK_MIN_SIZE, which holds the tree's latency, and with it
# the derated part of every path, close to what it was.
set clock_sizes $::env(CLOCK_BUFFER_SIZES)
set trunk_min [lsearch -exact $clock_sizes $::env(CLOCK_TRUNK_MIN_SIZE)]
set slew_limit $::env(CLOCK_BUFFER_SLEW)

set tree_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $clock_sizes $master] < 0} {
    continue
  }
  if {![regexp {^(clkbuf_|delaybuf_|clock_fanout_buffer_)} [$inst getName]]} {
    continue
  }
  lappend tree_buffers [$inst getName]
}

proc ::clock_buffer_slew {name} {
  return [get_property [get_pins $name/X] slew_max]
}

# A second pass after the SRAM taps keeps the sizes and only steps up the buffers that the taps
# loaded beyond the limit
if {![info exists ::clock_sized]} {
  foreach name $tree_buffers {
    if {[regexp {(__f_|_leaf_)} $name]} {
      replace_cell $name [lindex $clock_sizes 0]
    } else {
      replace_cell $name [lindex $clock_sizes $trunk_min]
    }
  }
  set ::clock_sized 1
  estimate_parasitics -placement
}
set step 0
while {1} {
  set over {}
  foreach name $tree_buffers {
    if {[::clock_buffer_slew $name] > $slew_limit} {
      lappend over $name
    }
  }
  if {![llength $over]} {
    break
  }
  set raised 0
  foreach name $over {
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch -exact $clock_sizes $master]
    if {$index < [llength $clock_sizes] - 1} {
      replace_cell $name [lindex $clock_sizes [expr {$index + 1}]]
      incr raised
    }
  }
  incr step
  puts "clock_sizing: step $step, [llength $over] buffers over $slew_limit ns, $raised raised"
  if {!$raised} {
    puts "clock_sizing: [llength $over] buffers stay over the limit at the largest size"
    break
  }
}

set counts [dict create]
foreach name $tree_buffers {
  dict incr counts [get_property [get_cells $name] ref_name]
}
puts "clock_sizing: [llength $tree_buffers] tree buffers, $counts"
