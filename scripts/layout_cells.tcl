# Instances and core of a database as a table: utilization.py reads it (openroad -exit)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stream [open $::env(LAYOUT_TABLE) w]

set core [$block getCoreArea]
puts $stream [format "core\t%.4f\t%.4f\t%.4f\t%.4f" [expr {[$core xMin] / double($micron)}] \
  [expr {[$core yMin] / double($micron)}] [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]

# Scan twins of the kit's flops, for the ones that stay plain
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    puts $stream [format "master\t%s\t%s\t%d\t%.4f" [$master getName] [$master getType] [$master isSequential] $area]
  }
}

foreach inst [$block getInsts] {
  puts $stream [format "inst\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Loads of each tie cell, as the floorplan counts them: input pins and ports, the spare cells' inputs left out
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  puts $stream [format "tie\t%s\t%d" [$inst getName] $loads]
}
close $stream
