# what each pin of a net sits on, to find the nets that a stage changed
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc write_nets {file nets} {
  set channel [open $file w]
  foreach name [lsort -unique $nets] {
    puts $channel $name
  }
  close $channel
}

# masters and places of every cell, to hold the unchanged ones in place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $states
}

# Cells that a stage neither added nor resized are LOCKED while the placer
# legalizes, so that only the new and resized ones move, and PLACED again.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# repair_design on the nets that break a slew or capacitance limit at the
# loaded parasitics, and on no other net, since on every net it also buffers
# wires into or over the lanes against crosstalk, which no limit asks for.
# The test controls are freed from their case analysis meanwhile: on a held
# net the timer gives no real slew, and sign-off judges those nets too. The
# slew limit is judged and repaired at the share given of the kit's, to keep
# a margin against sign-off's extraction. Returns the number of nets repaired.
proc repair_limits {report slew_share} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew > $report
  set limit ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> limit]} {
      break
    }
  }
  close $channel
  if {$limit eq ""} {
    error "repair_limits: no slew limit in $report"
  }
  set_max_transition [expr {$limit * $slew_share}] [current_design]

  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set bad [dict create]
  set violations 0
  set parsed 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr violations
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    incr parsed
    set pattern [string map {[ \\[ ] \\]} $name]
    set objects [get_pins -quiet $pattern]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $pattern]
    }
    if {[llength $objects] == 0} {
      error "repair_limits: no pin or port $name in $report"
    }
    foreach net [get_nets -quiet -of_objects $objects] {
      dict set bad [get_full_name $net] 1
    }
  }
  if {$parsed != $violations} {
    error "repair_limits: $parsed of the $violations violations in $report read"
  }

  if {[dict size $bad] > 0} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isDoNotTouch] && ![dict exists $bad [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design -case_ports
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  set_max_transition $limit [current_design]
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  return [dict size $bad]
}
