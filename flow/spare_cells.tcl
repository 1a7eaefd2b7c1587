# Spare cell groups, after scan_stitch.tcl
#
# Every square of SPARE_GRID_PITCH with at least a quarter of its area free gets one group. A quarter,
# not a half, so that the strips between the window SRAM halos and the centre rows, where the bank
# slices sit, get groups of their own.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_GRID_PITCH) * $micron)}]
set halo [expr {round($::env(SPARE_SRAM_HALO) * $micron)}]

# Group content in placement order: name in the group, master
set group_cells {
  nand2_1 sg13g2_nand2_2
  nand2_2 sg13g2_nand2_2
  nor2_1 sg13g2_nor2_2
  nor2_2 sg13g2_nor2_2
  inv_1 sg13g2_inv_2
  inv_2 sg13g2_inv_2
  and2 sg13g2_and2_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  flop sg13g2_sdfrbpq_1
}
set group_width 0
dict for {name master_name} $group_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name"
  }
  incr group_width [$master getWidth]
}
set tie_master [[ord::get_db] findMaster [lindex $::env(TIE_LOW_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIE_LOW_CELL_AND_PORT) 1]

# Keep-outs: each SRAM with the larger of its own halo and SPARE_SRAM_HALO, and hard blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margins [list $halo $halo $halo $halo]
  set own [$inst getHalo]
  if {$own ne "NULL"} {
    set margins [lmap margin $margins own_margin [list [expr {-[$own xMin]}] [expr {-[$own yMin]}] [$own xMax] [$own yMax]] {
      expr {max($margin, $own_margin)}
    }]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free stretches of the rows: x0 x1 y0 y1 orient
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$kx0 > $x0} {
        lappend cut [list $x0 [expr {min($x1, $kx0)}]]
      }
      if {$kx1 < $x1} {
        lappend cut [list [expr {max($x0, $kx1)}] $x1]
      }
    }
    set pieces [lmap piece $cut {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
  }
  foreach piece $pieces {
    lappend stretches [list {*}$piece $y0 $y1 [$row getOrient]]
  }
}

# Squares and their free area
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set least_free [expr {0.25 * $pitch * $pitch}]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set sx0 [expr {[$core xMin] + $column * $pitch}]
    set sy0 [expr {[$core yMin] + $line * $pitch}]
    set sx1 [expr {min($sx0 + $pitch, [$core xMax])}]
    set sy1 [expr {min($sy0 + $pitch, [$core yMax])}]
    set free 0.0
    foreach stretch $stretches {
      lassign $stretch x0 x1 y0 y1
      set width [expr {min($x1, $sx1) - max($x0, $sx0)}]
      set height [expr {min($y1, $sy1) - max($y0, $sy0)}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + double($width) * $height}]
      }
    }
    if {$free < $least_free} {
      continue
    }

    # The square's centre, or the nearest free place in the square that holds the group in one row
    set cx [expr {($sx0 + $sx1) / 2}]
    set cy [expr {($sy0 + $sy1) / 2}]
    set best ""
    foreach stretch $stretches {
      lassign $stretch x0 x1 y0 y1 orient
      set low [expr {max($x0, $sx0)}]
      set high [expr {min($x1, $sx1) - $group_width}]
      if {$high < $low || $y0 < $sy0 || $y1 > $sy1} {
        continue
      }
      set x [expr {min(max($cx - $group_width / 2, $low), $high)}]
      set distance [expr {abs($x + $group_width / 2 - $cx) + abs(($y0 + $y1) / 2 - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y0 $orient]
      }
    }
    if {$best eq ""} {
      error "spare_cells: square x${column}y${line} has [format %.0f [expr {$free / $micron / $micron}]] um2 free but no row stretch that holds a group"
    }
    lappend groups [list $column $line $free {*}[lrange $best 1 end]]
  }
}

# Cells, inputs tied low, outputs open
# tie_share.tcl gives these inputs their final tie cells along with every other tied pin.
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "Spare groups: one in every $::env(SPARE_GRID_PITCH) um square with a quarter of it free, $::env(SPARE_SRAM_HALO) um from the SRAMs"
puts $report [format "%-12s %9s %9s %10s  %s" group left_um bottom_um free_um2 cells]
set cell_count 0
set cell_area 0
set gates {}
foreach group $groups {
  lassign $group column line free x y orient
  set prefix "spare_x${column}y${line}"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_net"]
  [$tie findITerm $tie_port] connect $tie_net
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set names {}
  dict for {name master_name} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      lappend gates $inst
    }
    incr x [$master getWidth]
    incr cell_count
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    lappend names $name
  }
  puts $report [format "%-12s %9.2f %9.2f %10.0f  %s" $prefix [expr {double([lindex $group 3]) / $micron}] \
    [expr {double($y) / $micron}] [expr {$free / $micron / $micron}] [join $names " "]]
}
set area_um2 [expr {double($cell_area) / $micron / $micron}]
puts $report [format "%d groups of %d cells, %d cells, %.1f um2" [llength $groups] [dict size $group_cells] $cell_count $area_um2]
close $report

# Supplies first, since global_connect skips dont_touch instances. A spare flop stays free of
# dont_touch, which stops the clock tree builder (ODB-0370).
global_connect
foreach inst $gates {
  $inst setDoNotTouch 1
}
puts [format "spare_cells: %d groups, %d cells, %.1f um2" [llength $groups] $cell_count $area_um2]
