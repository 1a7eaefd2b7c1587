# Corners, libraries and extracted parasitics shared by the ECO and its timing report

# Liberty of each corner
# The typical views sit beside the slow ones under the same names.
proc ::eco_libraries {corner} {
  switch $corner {
    slow {
      return $::env(SLOW_LIB_FILES)
    }
    typ {
      return [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)]
    }
    fast {
      return $::env(FAST_LIB_FILES)
    }
  }
}

proc ::eco_read_design {odb} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach library [::eco_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
}

# Extraction as sign-off does it
#
# The database carries setRC's via resistances, so the tech LEF's values stand in during extraction.
# The kit's rules are nominal: slow reads them at 1.12 times the capacitance (max RC) and fast at
# 0.88 (min RC).
proc ::eco_extract {folder stem} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }

  set nominal $folder/${stem}_typ.spef
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open $folder/${stem}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
  }
}

proc ::eco_annotate {folder stem} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $folder/${stem}_$corner.spef
  }
}

# Worst and total slack of each corner and side, in ns, and the electrical violations
proc ::eco_figures {} {
  set figures {}
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set figures $corner $side [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [::eco_fanout_violations]
  return $figures
}

# Fanout violations as sign-off counts them: an antenna diode on a net is no load. The timer counts
# the diodes that the antenna repair hangs on a net, so each pin that it reports over its limit is
# counted again without them. A pin that can't be looked up stays a violation.
proc ::eco_fanout_violations {} {
  utl::redirectStringBegin
  report_check_types -max_fanout -violators
  set text [utl::redirectStringEnd]
  set count 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set limit [lindex $line 1]
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![string is double -strict $limit]} {
      puts "eco: fanout of $name not recounted"
      incr count
      continue
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$loads > $limit} {
      incr count
    } else {
      puts "eco: $name drives $loads loads besides antenna diodes, within its fanout limit of $limit"
    }
  }
  return $count
}

proc ::eco_summary {figures} {
  set words {}
  lassign [dict get $figures slow max] wns tns
  lappend words [format "setup slow %.3f/%.3f" $wns $tns]
  foreach corner {slow typ fast} {
    lassign [dict get $figures $corner min] wns tns
    lappend words [format "hold %s %.3f/%.3f" $corner $wns $tns]
  }
  lappend words "slew [dict get $figures slew] cap [dict get $figures capacitance] fanout [dict get $figures fanout]"
  return [join $words ", "]
}

# Clean means no violation anywhere, and setup at the slow corner at least ECO_SETUP_TARGET, the margin
# that the block keeps for its release
proc ::eco_clean {figures} {
  if {[lindex [dict get $figures slow max] 0] < $::env(ECO_SETUP_TARGET)} {
    return 0
  }
  foreach corner {slow typ fast} {
    foreach side {max min} {
      if {[lindex [dict get $figures $corner $side] 0] < 0} {
        return 0
      }
    }
  }
  return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] == 0}]
}
