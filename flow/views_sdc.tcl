# Standalone SDC of one mode (VIEWS_MODE) at one corner (VIEWS_CORNER), from the routed database
source flow/eco_setup.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

foreach library [::eco_libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc flow/disparity_estimator_$mode.sdc

# Port slacks under the project's constraints, which the standalone SDC must reproduce (views-check)
source flow/views_ports.tcl
::views_port_slacks $::env(VIEWS_SLACKS)

# Slew of every input under its project driver, which the timing model is written at (views_model.tcl)
set stream [open $::env(VIEWS_SLEWS) w]
foreach port [lsort -dictionary [lmap object [all_inputs] { get_full_name $object }]] {
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property [get_ports $port] slew_${side}_$edge]
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $port]
    }
  }
}
close $stream

# Port delays resolved against the clock arrival at their reference pins
# OpenSTA takes the late arrival at the reference pin for -max delays and the early one for -min,
# for input and output delays alike.
set effective $::env(VIEWS_SDC).effective
write_sdc -no_timestamp -digits 6 $effective
set stream [open $effective]
set lines [split [read $stream] \n]
close $stream

proc ::reference_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name scene edge
    if {$name eq $clock && $edge eq "rise"} {
      lappend times $seconds
    }
  }
  if {![llength $times]} {
    error "no rising $clock arrival at reference pin $pin_name"
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
}

set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$}
set resolved 0
set out [open $::env(VIEWS_SDC) w]
puts $out "# Standalone $mode constraints of disparity_estimator at the $corner corner, written by flow/views_sdc.tcl (make views)"
foreach line $lines {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp $pattern $line -> command direction delay clock side pin ports]} {
    set arrival [::reference_arrival $pin $clock $side]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $delay $clock $side $ports]
    incr resolved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "reference pin left in: $line"
  }
  puts $out $line
}
close $out
file delete $effective
puts "views_sdc: $mode $corner, $resolved port delays resolved"
