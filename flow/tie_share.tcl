# Tie cells shared by nearby pins, after spare_cells.tcl
#
# repair_tie_fanout gave every tied pin a tie cell of its own. Ties on output ports stay as they are,
# since the load outside the block is not known.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set max_fanout $::env(TIE_MAX_FANOUT)
set max_distance [expr {round($::env(TIE_MAX_DISTANCE) * $micron)}]

# Groups are built TIE_DISTANCE_MARGIN inside the limit, because legalisation moves a tie that lands
# among placed cells by up to 31 um, and later repair moves the cells again.
set reach [expr {round(($::env(TIE_MAX_DISTANCE) - $::env(TIE_DISTANCE_MARGIN)) * $micron)}]
if {$reach <= 0} {
  error "tie_share: TIE_DISTANCE_MARGIN leaves no distance"
}

set tie_ports {}
foreach {polarity setting} {high TIE_HIGH_CELL_AND_PORT low TIE_LOW_CELL_AND_PORT} {
  lassign $::env($setting) master_name port
  dict set tie_ports $master_name [list $polarity $port]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tied pins by polarity, and the tie cells that go
set ties_before 0
set port_ties {}
set old_ties {}
set pins {high {} low {}}
set held {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tie_ports $master_name]} {
    continue
  }
  incr ties_before
  lassign [dict get $tie_ports $master_name] polarity port
  set net [[$inst findITerm $port] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    lappend port_ties $inst
    continue
  }
  lappend old_ties $inst
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {![$iterm isInputSignal]} {
      error "tie_share: [$net getName] of [$inst getName] also reaches [$load getName]/[[$iterm getMTerm] getName], which is no input"
    }
    dict lappend pins $polarity [list {*}[pin_centre $iterm] $iterm]

    # odb refuses to rewire a dont_touch instance, so the flag is lifted until the end
    if {[$load isDoNotTouch]} {
      $load setDoNotTouch 0
      lappend held $load
    }
  }
}
foreach inst $old_ties {
  set net [[$inst findITerm [lindex [dict get $tie_ports [[$inst getMaster] getName]] 1]] getNet]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# Row places for the ties: range of the left edge, row bottom and top, orientation
set tie_width [[[ord::get_db] findMaster [lindex [dict keys $tie_ports] 0]] getWidth]
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set hard [$blockage getBBox]
    if {[$blockage isSoft] || [$hard yMin] >= [$box yMax] || [$hard yMax] <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$hard xMin] > $x0} {
        lappend cut [list $x0 [expr {min($x1, [$hard xMin])}]]
      }
      if {[$hard xMax] < $x1} {
        lappend cut [list [expr {max($x0, [$hard xMax])}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $tie_width} {
      lappend stretches [list $x0 [expr {$x1 - $tie_width}] [$box yMin] [$box yMax] [$row getOrient]]
    }
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Lower left corner, orientation and centre of a tie whose centre comes nearest x y
proc tie_place {x y stretches tie_width} {
  set best ""
  foreach stretch $stretches {
    lassign $stretch x0 x1 y0 y1 orient
    set left [expr {min(max($x - $tie_width / 2, $x0), $x1)}]
    set centre [list [expr {$left + $tie_width / 2}] [expr {($y0 + $y1) / 2}]]
    set distance [manhattan $centre [list $x $y]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0 $orient $centre]
    }
  }
  return [lrange $best 1 end]
}

# Centre and radius of the smallest Manhattan circle around points {x y ...}
proc manhattan_circle {points} {
  set first [lindex $points 0]
  set u0 [set u1 [expr {[lindex $first 0] + [lindex $first 1]}]]
  set v0 [set v1 [expr {[lindex $first 0] - [lindex $first 1]}]]
  foreach point $points {
    lassign $point x y
    set u0 [expr {min($u0, $x + $y)}]
    set u1 [expr {max($u1, $x + $y)}]
    set v0 [expr {min($v0, $x - $y)}]
    set v1 [expr {max($v1, $x - $y)}]
  }
  set u [expr {($u0 + $u1) / 2.0}]
  set v [expr {($v0 + $v1) / 2.0}]
  return [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}] [expr {max($u1 - $u0, $v1 - $v0) / 2.0}]]
}

# Groups of at most TIE_MAX_FANOUT pins: from the westmost open pin, its nearest open neighbours
# while their Manhattan circle stays within reach, then the tie on the row place nearest the
# circle's centre, and the furthest pins dropped until every pin is within reach of the tie
set groups {}
foreach polarity {high low} {
  set points [lsort -integer -index 0 [lsort -integer -index 1 [dict get $pins $polarity]]]
  array unset bucket
  array unset taken
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) $index
  }
  for {set seed 0} {$seed < [llength $points]} {incr seed} {
    if {[info exists taken($seed)]} {
      continue
    }
    set seed_point [lindex $points $seed]
    lassign $seed_point x y
    set near {}
    for {set bx [expr {$x / $reach - 2}]} {$bx <= $x / $reach + 2} {incr bx} {
      for {set by [expr {$y / $reach - 2}]} {$by <= $y / $reach + 2} {incr by} {
        if {![info exists bucket($bx,$by)]} {
          continue
        }
        foreach index $bucket($bx,$by) {
          if {$index != $seed && ![info exists taken($index)]} {
            set distance [manhattan $seed_point [lindex $points $index]]
            if {$distance <= 2 * $reach} {
              lappend near [list $distance $index]
            }
          }
        }
      }
    }
    set members [list $seed]
    foreach candidate [lsort -integer -index 0 $near] {
      if {[llength $members] >= $max_fanout} {
        break
      }
      set index [lindex $candidate 1]
      set trial [lmap member [concat $members $index] {lindex $points $member}]
      if {[lindex [manhattan_circle $trial] 2] <= $reach} {
        lappend members $index
      }
    }

    while {1} {
      set circle [manhattan_circle [lmap member $members {lindex $points $member}]]
      set place [tie_place {*}[lrange $circle 0 1] $stretches $tie_width]
      set output [lindex $place 3]
      set by_distance [lsort -integer -index 0 -decreasing [lmap member $members {
        list [manhattan $output [lindex $points $member]] $member
      }]]
      if {[lindex $by_distance 0 0] <= $reach} {
        break
      }
      if {[llength $members] == 1} {
        set iterm [lindex $seed_point 2]
        error "tie_share: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no free row place within [format %.1f [expr {double($reach) / $micron}]] um"
      }

      # The seed stays, so that every pin gets a group
      set dropped [lindex [lsearch -inline -not -exact -index 1 $by_distance $seed] 1]
      set members [lsearch -all -inline -not -exact $members $dropped]
    }
    foreach member $members {
      set taken($member) 1
    }
    lappend groups [list $polarity $place [lmap member $members {lindex $points $member 2}]]
  }
}

# New tie cells
set masters {}
dict for {master_name entry} $tie_ports {
  dict set masters [lindex $entry 0] [list [[ord::get_db] findMaster $master_name] [lindex $entry 1]]
}
set number 0
set new_ties {}
set new_nets {}
foreach group $groups {
  lassign $group polarity place iterms
  lassign [dict get $masters $polarity] master port
  # Instances and nets share one name space in the written Verilog, so the net takes a name of its own
  while {[$block findInst "tie_${polarity}_$number"] ne "NULL" || [$block findNet "tie_${polarity}_${number}_net"] ne "NULL"} {
    incr number
  }
  set name "tie_${polarity}_$number"
  incr number
  set tie [odb::dbInst_create $block $master $name]
  lassign $place left bottom orient
  $tie setOrient $orient
  $tie setLocation $left $bottom
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm $port] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend new_ties [list $tie $port]
  dict set new_nets "${name}_net" $polarity
}
foreach inst $held {
  $inst setDoNotTouch 1
}

# Fanout and distance of every tie, and no input left open
set report [open $::env(REPORTS_DIR)/tie_share.rpt w]
puts $report "Tie cells: at most $max_fanout pins within $::env(TIE_MAX_DISTANCE) um, built within [format %.1f [expr {double($reach) / $micron}]] um"
puts $report [format "%-14s %9s %9s %6s %9s  %s" tie x_um y_um pins far_um "furthest pin"]
set worst_fanout 0
set worst_distance 0
set faults {}
set tied_pins 0
foreach entry $new_ties {
  lassign $entry tie port
  set output [$tie findITerm $port]
  set source [pin_centre $output]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  set furthest 0
  set furthest_pin ""
  foreach iterm $loads {
    set distance [manhattan $source [pin_centre $iterm]]
    if {$distance >= $furthest} {
      set furthest $distance
      set furthest_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  incr tied_pins [llength $loads]
  set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
  set worst_distance [expr {max($worst_distance, $furthest)}]
  if {[llength $loads] > $max_fanout || $furthest > $max_distance} {
    lappend faults "[$tie getName] drives [llength $loads] pins, the furthest [format %.1f [expr {double($furthest) / $micron}]] um away"
  }
  puts $report [format "%-14s %9.2f %9.2f %6d %9.1f  %s" [$tie getName] [expr {double([lindex $source 0]) / $micron}] \
    [expr {double([lindex $source 1]) / $micron}] [llength $loads] [expr {double($furthest) / $micron}] $furthest_pin]
}
set collected 0
foreach polarity {high low} {
  foreach point [dict get $pins $polarity] {
    incr collected
    set iterm [lindex $point 2]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $new_nets [$net getName]] || [dict get $new_nets [$net getName]] ne $polarity} {
      lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a new tie $polarity net"
    }
  }
}
if {$tied_pins != $collected} {
  lappend faults "$collected tied pins were collected, but the new ties drive $tied_pins"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach inst $port_ties {
  puts $report "[$inst getName] stays on port [[lindex [[[$inst findITerm [lindex [dict get $tie_ports [[$inst getMaster] getName]] 1]] getNet] getBTerms] 0] getName]"
}
set ties_after [expr {[llength $new_ties] + [llength $port_ties]}]
set summary [format "tie_share: %d ties before, %d after (%d on ports), %d pins, worst fanout %d, worst distance %.1f um" \
  $ties_before $ties_after [llength $port_ties] $tied_pins $worst_fanout [expr {double($worst_distance) / $micron}]]
puts $report $summary
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report
if {[llength $faults]} {
  error "tie_share: [llength $faults] faults, first: [lindex $faults 0]"
}
global_connect
puts $summary
