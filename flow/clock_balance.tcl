# Clock balance after sizing
#
# Sized trees no longer meet at the same latency: the tree builder balanced them with its own
# buffers. Each group of pix_clk registers that sits more than CLOCK_BALANCE_SPREAD ns ahead of the
# latest register gets a delay buffer at its root, the clock pin of its clock gate or the input of
# its leaf buffer, as long as that keeps the group's latest register within the spread. Rounds go on
# until no group can move.
source $::env(FLOW_DIR)/clock_arrival.tcl
set balance_spread $::env(CLOCK_BALANCE_SPREAD)
set balance_cell $::env(CLOCK_BALANCE_BUFFER)
set balance_delay $::env(CLOCK_BALANCE_STEP)
set micron [[ord::get_db_block] getDbUnitsPerMicron]

# Root pin of a register's group: the clock pin of the nearest clock gate above it, or else the
# input of its leaf buffer
proc ::balance_root {iterm} {
  set net [$iterm getNet]
  set leaf_input ""
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {$leaf_input eq ""} {
      set leaf_input $input
    }
    set net [$input getNet]
  }
  return $leaf_input
}

if {![info exists ::clock_balanced]} {
  set ::clock_balanced 0
}
set target ""
for {set round 1} {$round <= 12} {incr round} {
  sta::worst_slack_cmd max
  set groups [dict create]
  set latest 0.0
  foreach pin [sta::all_registers -clock pix_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found pix_clk slow]} {
      continue
    }
    set slow [expr {[dict get $found pix_clk slow] * 1e9}]
    set latest [expr {max($latest, $slow)}]
    set root [::balance_root $iterm]
    if {$root eq ""} {
      continue
    }
    dict lappend groups $root $slow
  }
  # The first round's latest register is the target of every round, so no group overtakes it
  if {$target eq ""} {
    set target $latest
  }
  set floor [expr {$target - $balance_spread}]
  set moved 0
  dict for {root arrivals} $groups {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$earliest >= $floor || $last + $balance_delay > $target} {
      continue
    }
    set inst [$root getInst]
    lassign [$inst getLocation] x y
    set pin "[$inst getName]/[[$root getMTerm] getName]"
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $balance_cell \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clock_balance_$::clock_balanced -net_name clock_balance_$::clock_balanced
    [$root getNet] setSigType CLOCK
    incr ::clock_balanced
    incr moved
  }
  estimate_parasitics -placement
  puts [format "clock_balance: round %d, latest %.3f ns (target %.3f), %d groups, %d delayed" $round $latest $target \
    [dict size $groups] $moved]
  if {!$moved} {
    break
  }
}
puts "clock_balance: $::clock_balanced delay buffers"
