# Global-route capacity by layer
#
# Metal2 carries most pin access, and the detailed router slows down most where it is crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets without non-default rules
# Hold repair's incremental route stopped with GRT-0183 (heap underflow in 3D maze routing) on a
# clock-gate root net that kept the tree's non-default rule. The clock nets take the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt_pre: non-default rule taken off $ndr_nets nets"
