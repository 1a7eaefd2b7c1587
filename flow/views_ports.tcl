# Worst setup and hold slack of every signal port, one line each (ns, or none when unconstrained)
proc ::views_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # Ports held by case analysis read as unconstrained
  set constant {}
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend constant [get_full_name $pin]
    }
  }
  $pins finish
  set stream [open $path w]
  foreach port [lsort -dictionary -unique [lmap object [get_ports *] { get_full_name $object }]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    # A port without a cell on its net (an unread input) reads as unconstrained
    set net [get_nets -quiet [list $port]]
    set reached [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      set timed [expr {[llength $reached] && $port ni $constant && [string is double -strict $slack] && abs($slack) < 1e6}]
      lappend slacks [expr {$timed ? [format %.4f $slack] : "none"}]
    }
    puts $stream [join [list $port $direction {*}$slacks] \t]
  }
  close $stream
}
