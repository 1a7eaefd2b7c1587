# Antenna diodes at the SRAMs
#
# OpenROAD's antenna check sees only the SRAM abstracts' gate areas, and the kit's deck, read strictly,
# joins a driver only through the metal that reaches it. Each SRAM input therefore gets an
# sg13g2_antennanp just outside the macro's halo in front of the pin, and so does each gate that an
# SRAM output drives, beside that gate. A pin that has a diode of its own within the reach (beyond
# the halo at a macro) keeps it, so the ECO can call this again after its repairs. The caller
# legalizes. At the window SRAMs' pin rows legalization moved diodes by up to 35 um.

set ::sram_diode_cell sg13g2_antennanp
set ::sram_diode_reach 40.0

proc ::sram_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && ![[$load getInst] isBlock] && ![::sram_diode_is $load]} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

proc ::sram_diode_is {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Distance in um from a pin to a diode, less the halo of a macro pin
proc ::sram_diode_gap {iterm diode} {
  lassign [::sram_diode_centre $iterm] x y
  lassign [::sram_diode_centre $diode] dx dy
  set gap [expr {abs($dx - $x) + abs($dy - $y)}]
  set halo [[$iterm getInst] getHalo]
  if {[[$iterm getInst] isBlock] && $halo ne "NULL"} {
    set gap [expr {max(0, $gap - [$halo yMax])}]
  }
  return [expr {$gap / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each pin's own diode within the reach: a maximum matching of pins to diodes on each net
proc ::sram_diode_match {block} {
  set by_net {}
  foreach iterm [::sram_diode_pins $block] {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set matched {}
  set unmatched {}
  dict for {name pins} $by_net {
    set diodes [lmap other [[[lindex $pins 0] getNet] getITerms] {
      expr {[::sram_diode_is $other] ? $other : [continue]}
    }]
    set ::sram_diode_near {}
    foreach pin $pins {
      set near {}
      foreach diode $diodes {
        set gap [::sram_diode_gap $pin $diode]
        if {$gap <= $::sram_diode_reach} {
          lappend near [list $gap $diode]
        }
      }
      dict set ::sram_diode_near $pin [lmap pair [lsort -real -index 0 $near] {lindex $pair 1}]
    }
    set ::sram_diode_owner {}
    foreach pin $pins {
      set ::sram_diode_seen {}
      ::sram_diode_augment $pin
    }
    set gaps {}
    dict for {diode pin} $::sram_diode_owner {
      dict set gaps $pin [::sram_diode_gap $pin $diode]
    }
    foreach pin $pins {
      if {[dict exists $gaps $pin]} {
        lappend matched $pin [dict get $gaps $pin]
      } else {
        lappend unmatched $pin
      }
    }
  }
  return [list $matched $unmatched]
}

# One augmenting path from a pin, nearest diodes first
proc ::sram_diode_augment {pin} {
  foreach diode [dict get $::sram_diode_near $pin] {
    if {[dict exists $::sram_diode_seen $diode]} {
      continue
    }
    dict set ::sram_diode_seen $diode 1
    if {![dict exists $::sram_diode_owner $diode] || [::sram_diode_augment [dict get $::sram_diode_owner $diode]]} {
      dict set ::sram_diode_owner $diode $pin
      return 1
    }
  }
  return 0
}

proc ::sram_diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a new diode starts before legalization: in front of a macro pin outside the halo, or on a gate
proc ::sram_diode_site {iterm height} {
  lassign [::sram_diode_centre $iterm] x y
  set inst [$iterm getInst]
  if {![$inst isBlock]} {
    set box [$inst getBBox]
    return [list $x [$box yMin]]
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] - $margin - $height}]]
  }
  return [list $x [expr {[$box yMax] + $margin}]]
}

proc ::sram_diodes {block stem} {
  set master [[ord::get_db] findMaster $::sram_diode_cell]
  if {$master eq "NULL"} {
    error "sram_diodes: no master $::sram_diode_cell"
  }
  set port [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}
  }] 0]
  set core [$block getCoreArea]
  lassign [::sram_diode_match $block] matched unmatched
  set added 0
  foreach iterm $unmatched {
    set name "${stem}_[incr added]"
    while {[$block findInst $name] ne "NULL"} {
      set name "${stem}_[incr added]"
    }
    set diode [odb::dbInst_create $block $master $name]
    lassign [::sram_diode_site $iterm [$master getHeight]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm [$port getName]] connect [$iterm getNet]
  }
  puts "sram_diodes: [llength $unmatched] diodes added, [expr {[llength $matched] / 2}] pins kept theirs"
  return [llength $unmatched]
}

# Each pin's distance to its diode once legalized, beyond the halo at a macro; a pin without one stops the flow
proc ::sram_diode_report {block file} {
  lassign [::sram_diode_match $block] matched unmatched
  set out [open $file w]
  set worst {macro 0.0 gate 0.0}
  set count {macro 0 gate 0}
  foreach {iterm gap} $matched {
    set kind [expr {[[$iterm getInst] isBlock] ? "macro" : "gate"}]
    dict incr count $kind
    dict set worst $kind [expr {max([dict get $worst $kind], $gap)}]
    puts $out [format "%6.1f  %s/%s" $gap [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach iterm $unmatched {
    puts $out [format "  none  %s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  close $out
  puts [format "sram_diodes: %d SRAM inputs with a diode within %.1f um of the halo, %d gates on SRAM outputs within %.1f um, %d pins without" \
    [dict get $count macro] [dict get $worst macro] [dict get $count gate] [dict get $worst gate] [llength $unmatched]]
  if {[llength $unmatched]} {
    error "sram_diodes: no diode within $::sram_diode_reach um of [llength $unmatched] pins, first [[[lindex $unmatched 0] getInst] getName]/[[[lindex $unmatched 0] getMTerm] getName]"
  }
}
