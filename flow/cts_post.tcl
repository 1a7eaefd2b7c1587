# After the tree: the SDC with the built tree, SRAM clock taps, setup and hold repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_arrival.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Port buffer
# The tree builder puts the pix_clk root buffer in the middle of the die, 1.1 mm from the pin on the
# west edge, so the chip would drive that wire through the port. A strong buffer beside the pin
# takes it, and the timing model then holds a pin capacitance of one input and a few microns.
set port [$block findBTerm pix_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2)) / double($micron)}]
set port_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($micron)}]
insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_PORT_BUFFER) -location [list $port_x $port_y] \
  -buffer_name pix_clk_port_buffer -net_name pix_clk_port_tree
set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
[[$port_buffer findITerm X] getNet] setSigType CLOCK
puts [format "cts_post: %s %s at (%.1f, %.1f)" $::env(CLOCK_PORT_BUFFER) [$port_buffer getName] $port_x $port_y]

# Tree nodes and registers of a clock net
# A node is a clock buffer, inverter or gate whose output drives something. The tree builder's
# dummy loads have no output net and count as neither.
proc ::clock_net_loads {net} {
  set nodes 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr nodes
        }
      }
      continue
    }
    lappend registers $iterm
  }
  return [list $nodes $registers]
}

# A buffer at the centre of some clock pins, which it then drives on a net of its own
proc ::clock_pins_behind {iterms master buffer_name net_name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $iterms]}]
    set y [expr {$y + $inst_y / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Registers on trunk nets
# Where the sink clustering leaves a lone register, the tree builder hangs it straight on the trunk
# net above the leaf buffers, a leaf buffer ahead of its neighbours and up to 400 um from the trunk
# buffer. Each gets a buffer of its own beside it. Its input takes over that wire, so its gate must
# be no smaller than the register's clock pin, or antenna repair hangs diodes on the trunk.
set trunk_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [::clock_net_loads $net] nodes registers
  if {!$nodes || ![llength $registers]} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(CLOCK_TRUNK_LOAD_BUFFER) \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clock_trunk_load_$trunk_loads -net_name clock_trunk_load_$trunk_loads
    [$iterm getNet] setSigType CLOCK
    puts "cts_post: $pin hung on trunk net [$net getName], now behind a buffer on [[$iterm getNet] getName]"
    incr trunk_loads
  }
}
estimate_parasitics -placement

# Registers on long branch nets
# The tree builder hangs a few registers on branch nets over a millimetre long, where their clock
# pins see about 0.2 ns of slew at the slow corner and sign-off allows 0.15 ns at the typical one.
# The registers of each such net get a buffer of their own beside them.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set branch 0
dict for {net_name pins} $slow_pins {
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  ::clock_pins_behind $iterms $::env(SRAM_CLOCK_BUFFER) clock_branch_buffer_$branch clock_branch_$branch
  puts "cts_post: [llength $iterms] clock pins of $net_name behind clock_branch_buffer_$branch"
  incr branch
}

# Long leaf nets
# The tree builder stops splitting a small gated tree once it has eight sinks or fewer, wherever
# they lie, and its last buffer may stand far from them, so a few u_sequencer leaf nets ran up to
# 1.2 mm. A leaf net whose driver and registers span more than CLOCK_LEAF_SPAN has its registers
# grouped by CLOCK_LEAF_CLUSTER squares, and each group gets a buffer of its own beside it, so the
# long wire becomes a trunk net on the rule and every leaf stays local.
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $micron)}]
set leaf_cluster [expr {round($::env(CLOCK_LEAF_CLUSTER) * $micron)}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [::clock_net_loads $net] nodes registers
  if {$nodes || ![llength $registers]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set xs [lmap inst [concat $driver [lmap iterm $registers {$iterm getInst}]] {lindex [$inst getLocation] 0}]
  set ys [lmap inst [concat $driver [lmap iterm $registers {$iterm getInst}]] {lindex [$inst getLocation] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $leaf_span} {
    continue
  }
  set clusters [dict create]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend clusters "[expr {$x / $leaf_cluster}] [expr {$y / $leaf_cluster}]" $iterm
  }
  dict for {key iterms} $clusters {
    ::clock_pins_behind $iterms $::env(CLOCK_TRUNK_LOAD_BUFFER) clock_leaf_buffer_$split clock_leaf_$split
    incr split
  }
  puts [format "cts_post: leaf net %s over %.0f um, %d registers in %d groups" [$net getName] \
    [expr {$span / double($micron)}] [llength $registers] [dict size $clusters]]
}

# Clock fanout
# Now and then the tree builder hangs more than the fanout limit of 8 on one tree buffer (16 last-level
# buffers on one root in this placement). The loads of such a net are sorted along its longer side
# and cut into runs of at most 8, and each run gets a buffer at its centre, sized with the tree below.
set clock_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set places [lmap iterm $loads {concat [[$iterm getInst] getLocation] [list $iterm]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set places [lsort -integer -index $axis $places]
  set runs [expr {([llength $places] + 7) / 8}]
  set size [expr {([llength $places] + $runs - 1) / $runs}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set run [lmap place [lrange $places $first [expr {$first + $size - 1}]] {lindex $place 2}]
    ::clock_pins_behind $run $::env(SRAM_CLOCK_BUFFER) clock_fanout_buffer_$clock_fanout clock_fanout_$clock_fanout
    incr clock_fanout
  }
  puts "cts_post: [llength $loads] loads on [$net getName], now behind $runs buffers"
}
global_connect
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_sizing.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

source $::env(FLOW_DIR)/sram_clock.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_sizing.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

# Clock trunk rule
# Every clock net above the leaves, from the port to the leaf buffers and clock gates, takes twice
# the minimum spacing at minimum width, as derived in the physical plan. Leaf nets keep the default
# rule, so that the register rows keep their pin access.
create_ndr -name clock_trunk -width {Metal1 0.16 Metal2:Metal5 0.2} -spacing {Metal1 0.36 Metal2:Metal5 0.42}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [::clock_net_loads $net] nodes registers
  if {$nodes && ![llength $registers]} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "cts_post: $trunks clock trunk nets on clock_trunk"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
::clock_balance_report cts
