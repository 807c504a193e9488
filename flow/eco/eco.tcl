source [file join [file dirname [info script]] .. top edits.tcl]

proc count_changes {before} {
  set added 0
  set resized 0
  set moved 0
  set after [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master_name x y
    if {$master_name ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

# worst slack at each corner of the loaded mode
proc slack_line {stage} {
  foreach corner {SS FF} {
    puts [format "%s %s: %s worst setup %.1f, worst hold %.1f, setup tns %.1f" $stage $::env(SIGNOFF_MODE) $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -max -corner $corner]]
  }
}


# repair_design on the nets that break a limit of the kit or the constraints
# (slew, capacitance, fanout) at the loaded parasitics, and on no other net.
# On every net it also buffers wires into or over the lanes for sharper
# edges against crosstalk (RSZ-9972), which neither the specification nor
# sign-off asks for: 2,462 nets and 2,819 buffers on the patch of run eco-11,
# against 124 nets and 128 buffers on the release top alone. Nets that are
# held already stay held. The slew limit is judged, and repaired to, at the
# fraction given of the kit's, and set back after: sign-off's extraction of
# run eco-16 read 55 pins over the limit that the layout's estimate had put
# under it. Returns the number of nets repaired.
proc repair_limits {report {slew_share 1.0}} {
  # The test controls are freed from their case analysis meanwhile: on a
  # held net the layout's timer gives no real slew (33 ps on net1461 of run
  # eco-17, where sign-off read 333 ps on its new scan-enable loads), and
  # sign-off judges those nets too.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set limit ""
  if {$slew_share < 1.0} {
    # the kit's slew limit, from the worst pin's line of the full report
    report_check_types -max_slew > $report
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {$limit eq "" && [regexp {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> limit]} {
        break
      }
    }
    close $channel
    if {$limit eq ""} {
      error "repair_limits: no slew limit in $report"
    }
    set_max_transition [expr {$limit * $slew_share}] [current_design]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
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
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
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
  if {[dict size $bad] == 0} {
    restore_limits $limit
    return 0
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && ![dict exists $bad [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -case_ports -slew_margin 5
  foreach net $held {
    $net setDoNotTouch 0
  }
  restore_limits $limit
  return [dict size $bad]
}

# the slew limit and the constraints' case analysis as they were
proc restore_limits {limit} {
  if {$limit ne ""} {
    set_max_transition $limit [current_design]
  }
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# The release's cells, those of the start database that neither the patch
# nor a repair added, are held (dont_touch) while a repair pass works on the
# ECO's own cells alone. new_cells is a dict of the names of the cells that
# the ECO added. Cells held already stay held. Returns the cells held.
proc hold_release {new_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED"
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc free_release {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# names of the cells listed as "added NAME ..." in a file of a stage
proc read_added {file} {
  set names [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
      dict set names [lindex $line 1] 1
    }
  }
  close $channel
  if {[dict size $names] == 0} {
    error "no added cells in $file"
  }
  return $names
}

# the ECO's cells of this stage, for the later stages
proc write_added {file before new_cells} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name] || ![dict exists $before $name]} {
      puts $channel "added $name [[$inst getMaster] getName]"
    }
  }
  close $channel
}
