# Functional ECO of apb_registers on the routed release 1.1 database
#
# The APB side ignores the configuration acknowledge until its settle wait is over. One sg13g2_and2_1
# gates the synchronized acknowledge with the settled decode, and takes over every functional load of
# the acknowledge. The scan input that the chain hangs on the acknowledge stays where it is.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(FECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set log [open $::env(REPORTS_DIR)/6_feco_changes.rpt w]

proc ::feco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "feco: net $name is not in the base database"
  }
  return $net
}

proc ::feco_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

proc ::feco_log {stream text} {
  puts "feco: $text"
  puts $stream $text
}

# Nets of the change, as the base netlist names them
#
# The settled decode is the AND of the four counter bits, which synthesis left on one net. The
# equivalence check of sign-off proves the result against the changed RTL's own synthesis.
set acknowledge [::feco_net $block u_apb/config_ack_sync]
set settled [::feco_net $block $::env(FECO_SETTLED_NET)]
set loads {}
foreach iterm [$acknowledge getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  lappend loads $iterm
}
set expected [lsort $::env(FECO_LOADS)]
set found [lsort [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
if {$found ne $expected} {
  error "feco: the acknowledge drives $found, expected $expected"
}
set touched [list $acknowledge $settled]

# The busy NOR's output pin sits next to the input pin that moves to the new net, and held as special
# wiring its net left the router a Metal2 spacing error at that pin (runs/16), so it is routed again too
set beside [::feco_net $block $::env(FECO_BESIDE_NET)]
set drivers [lmap iterm [$beside getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
if {[llength $drivers] != 1 || [lsearch -glob $expected "[lindex $drivers 0]/*"] < 0} {
  error "feco: [$beside getName] is driven by $drivers, not by a cell whose input moves to the new net"
}
foreach net $touched {
  ::feco_log $log "net [$net getName] before: [::feco_pins $net]"
}

# Gate and its net
set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] u_apb/eco_config_ack_seen]
set seen [odb::dbNet_create $block u_apb/config_ack_seen]
$seen setSigType SIGNAL
[$gate findITerm A] connect $acknowledge
[$gate findITerm B] connect $settled
[$gate findITerm X] connect $seen
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $seen
}
lappend touched $seen
::feco_log $log "cell [$gate getName] sg13g2_and2_1 added"

# Free sites beside the pins
#
# The gate goes into the run of fill cells nearest the centre of its pins, in the pins' rows or the
# rows next to them. Only the fill cells under the gate are taken out, and the rest of the run is
# filled again by the flow's filler_placement.
set xs {}
set ys {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set target_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set target_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set width [[$gate getMaster] getWidth]
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fills $inst
  }
}
set rows {}
foreach inst $fills {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
set best {}
set best_cost {}
dict for {y cells} $rows {
  if {abs($y - $target_y) > 20000} {
    continue
  }
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    set start [lindex $cells $first 0]
    set end $start
    set run {}
    for {set next $first} {$next < $count && [lindex $cells $next 0] == $end} {incr next} {
      set end [expr {$end + [lindex $cells $next 1]}]
      lappend run [lindex $cells $next 2]
      if {$end - $start >= $width} {
        break
      }
    }
    if {$end - $start < $width} {
      continue
    }
    set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $start $y $run]
    }
  }
}
if {$best eq ""} {
  error "feco: no run of fill cells wide enough near ($target_x, $target_y)"
}
lassign $best x y run
set orient [[lindex $run 0] getOrient]
foreach inst $run {
  ::feco_log $log "fill [$inst getName] [[$inst getMaster] getName] removed at [$inst getLocation]"
  odb::dbInst_destroy $inst
}
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
global_connect
::feco_log $log "cell [$gate getName] placed at $x $y $orient, [expr {$best_cost / 1000.0}] um from the pins' centre"
check_placement -verbose

# Changed nets lose their wires, and the route stage lays them again
#
# The route stage holds the clock nets as special wiring, which carries no rule, so the changed nets
# take the clock trunk rule themselves to keep its spacing from the clock.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "feco: the base has no clock_trunk rule"
}
lappend touched $beside
set names {}
foreach net $touched {
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
  ::feco_log $log "net [$net getName] to route: [::feco_pins $net]"
}

close $log
set stream [open $::env(RESULTS_DIR)/6_feco_nets.txt w]
puts $stream [join $names \n]
close $stream
write_db $::env(RESULTS_DIR)/6_feco_placed.odb
