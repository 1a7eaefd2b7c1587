# Scan chains, stitched by location after global placement
#
# Chain 0 holds every apb_pclk flop and chains 1 to 7 the pix_clk flops, in equal shares, so no chain
# mixes clocks. Each pixel chain takes one horizontal band of the block and runs east along its lower
# half and back west along its upper half, which brings both of its ends near the scan pins on the
# west edge.
# The RTL drives every scan_out low through a tie cell, which is replaced here by a buffer from the
# chain's last flop.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pixel_chains 7
set column_width [expr {round(20 * $micron)}]
set first_stage_pattern $::env(SYNC_FIRST_STAGE)

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Snake through columns of one half band: lower half eastward, upper half westward.
proc snake {flops direction column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] [expr {$direction * $along}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc u_turn {flops column_width} {
  set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1]}]]
  set half [expr {[llength $by_height] / 2}]
  set lower [lmap item [lrange $by_height 0 [expr {$half - 1}]] {lindex $item 0}]
  set upper [lmap item [lrange $by_height $half end] {lindex $item 0}]
  return [concat [snake $lower 1 $column_width] [snake $upper -1 $column_width]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name input output near} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Chains by clock and place
set apb_flops [scan_flops apb_pclk]
set pixel_flops [scan_flops pix_clk]
foreach inst $apb_flops {
  if {$inst in $pixel_flops} {
    error "scan_stitch: [$inst getName] is clocked by both apb_pclk and pix_clk"
  }
}
set chains [list [u_turn $apb_flops $column_width]]
set by_height [lsort -integer -index 1 [lmap inst $pixel_flops {list $inst [lindex [$inst getLocation] 1]}]]
set count [llength $by_height]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set first [expr {$chain * $count / $pixel_chains}]
  set last [expr {($chain + 1) * $count / $pixel_chains - 1}]
  lappend chains [u_turn [lmap item [lrange $by_height $first $last] {lindex $item 0}] $column_width]
}

# A flop whose reset pin is driven by the reset tree, not by a tie cell
proc has_async_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Each chain ends on a flop with an asynchronous reset, the one nearest the chain's end, so that its
# scan_out is known from reset on in functional mode (a flop without reset holds an unknown value
# until its first load). A synchronizer's first stage is never taken.
proc end_on_reset_flop {flops chain pattern} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {[has_async_reset $inst] && ![regexp $pattern [$inst getName]]} {
      set moved [expr {[llength $flops] - 1 - $index}]
      puts "scan_stitch: chain $chain ends on [$inst getName] ($moved places from the end of the snake)"
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  error "scan_stitch: chain $chain has no flop with an asynchronous reset to end on"
}
set ended {}
foreach flops $chains {
  lappend ended [end_on_reset_flop $flops [llength $ended] $first_stage_pattern]
}
set chains $ended

# Every scan flop in exactly one chain
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
if {$scan_flop_count != [llength $apb_flops] + [llength $pixel_flops]} {
  error "scan_stitch: $scan_flop_count scan flops, but [llength $apb_flops] on apb_pclk and [llength $pixel_flops] on pix_clk"
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  foreach end [list $first $last] {
    if {[regexp $first_stage_pattern [$end getName]]} {
      error "scan_stitch: chain $chain would end on synchronizer stage [$end getName]"
    }
  }

  # scan_in to the first flop, through a port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set chain_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_buffer "scan_in_buffer_$chain" $in_net $chain_net [port_location $scan_in]
  [$first findITerm SCD] connect $chain_net

  # flop to flop
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    [$inst findITerm SCD] connect [output_net [lindex $flops [expr {$index - 1}]]]
  }

  # last flop to scan_out, replacing the RTL's constant driver
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      # A port buffer from buffer_ports stands between the tie cell and the port
      set tie_net [[$inst findITerm A] getNet]
      set tie ""
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "L_LO"} {
          set tie [$iterm getInst]
        }
      }
      if {$tie eq ""} {
        error "scan_stitch: scan_out\[$chain\] is buffered from [$tie_net getName], not from a constant"
      }
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [output_net $last]
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } elseif {$master eq "sg13g2_tielo"} {
      odb::dbInst_destroy $inst
      add_buffer "scan_out_buffer_$chain" [output_net $last] $out_net [port_location $scan_out]
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName] ($master), not by a constant"
    }
  }
  if {![llength $drivers]} {
    add_buffer "scan_out_buffer_$chain" [output_net $last] $out_net [port_location $scan_out]
  }

  puts $report [format "chain %d  %-4s %5d flops  %s ... %s" $chain [expr {$chain ? "pix_clk" : "apb_pclk"}] \
    [llength $flops] [$first getName] [$last getName]]
  puts $order "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    puts $order "  [$inst getName]"
  }
}
close $report
close $order
global_connect
puts "scan_stitch: [llength $chains] chains, [expr {[llength $apb_flops] + [llength $pixel_flops]}] flops"
