# Abstract LEF and netlists of the final database
read_db $::env(VIEWS_DB)
set work $::env(VIEWS_WORK)

write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# Simulation and timing netlist without the cells that have no signal pin (fill)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -not -inline -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "views_layout: left out of the simulation netlist: $physical"
write_verilog -remove_cells $physical $work/disparity_estimator.v

# Netlist for LVS at chip level: every cell with its supply pins
write_verilog -include_pwr_gnd $work/disparity_estimator.pg.v
