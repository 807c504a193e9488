# libraries at the typical corner

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# netlists and constraints

read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dmt_dsp

set ::env(SIGNOFF_MODE) full
set ::env(SIGNOFF_ROLE) typical
read_sdc $::env(POWER_SDC)

# Clock pins take the slews of the tree that the netlist holds. A placed
# netlist has none, so its clock nets carry slews of several ns, and the
# activity on them is cut to one edge a slew.
set_propagated_clock [all_clocks]

set lanes {}
foreach cell [get_cells -filter "ref_name == dmt_lane" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  puts "FAIL  netlist: [llength $lanes] lane instances, expected 8"
  exit 1
}

# parasitics

if {$::env(POWER_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $::env(POWER_LANE_SPEF)
  }
}
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
set parasitics [list [expr {$::env(POWER_LANE_SPEF) eq "" ? "none" : "spef"}] \
  [expr {$::env(POWER_TOP_SPEF) eq "" ? "none" : "spef"}]]

# leaf cells of each level

set levels [concat top $lanes]
set physical_only {}
foreach level $levels {
  set pattern [expr {$level eq "top" ? "*" : "$level/*"}]
  set leaves($level) {}
  foreach cell [get_cells $pattern] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_property $cell ref_name]
    if {![info exists timed($name)]} {
      set timed($name) [llength [get_lib_cells -quiet */$name]]
    }
    if {!$timed($name)} {
      lappend physical_only $name
      continue
    }
    lappend leaves($level) $cell
  }
}
set physical_only [lsort -unique $physical_only]
puts "cells without a timing view, left out: $physical_only"
foreach name $physical_only {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    puts "FAIL  netlist: $name has no timing view and is not a physical-only cell"
    exit 1
  }
}

# The groups follow report_power: macros, then cells whose outputs all carry
# a clock, then cells with a state, then the rest.
proc cell_group {cell} {
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    return macro
  }
  set clock 1
  set state 0
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "internal"} {
      set state 1
    } elseif {$direction eq "output" && [llength [get_property $pin clocks]] == 0} {
      set clock 0
    }
  }
  if {$clock} {
    return clock
  }
  return [expr {$state ? "sequential" : "combinational"}]
}

# activity of the window

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr annotated $count
  }
}
if {$unannotated < 0} {
  puts "FAIL  annotation: no count of unannotated pins in the report"
  exit 1
}
sta::redirect_file_begin $::env(POWER_RESULT).unannotated
report_activity_annotation -report_unannotated
sta::redirect_file_end

# power by level and group

set scene [sta::cmd_scene]
lassign [sta::design_power $scene] \
  - - - - - - - sequential - - - combinational - - - clock - - - macro

# the clock network is known only once power has been found
foreach level $levels {
  foreach group {clock sequential combinational macro} {
    foreach part {internal switching leakage} {
      set power($level,$group,$part) 0.0
    }
  }
  foreach cell $leaves($level) {
    set group [cell_group $cell]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set power($level,$group,internal) [expr {$power($level,$group,internal) + $internal}]
    set power($level,$group,switching) [expr {$power($level,$group,switching) + $switching}]
    set power($level,$group,leakage) [expr {$power($level,$group,leakage) + $leakage}]
  }
}

# the sums of the levels must give the groups of report_power, to 1%
# because that report adds in single precision
foreach {group design} [list clock $clock sequential $sequential combinational $combinational macro $macro] {
  set sum 0.0
  foreach level $levels {
    foreach part {internal switching leakage} {
      set sum [expr {$sum + $power($level,$group,$part)}]
    }
  }
  if {abs($sum - $design) > 0.01 * abs($design) + 1e-12} {
    puts [format "FAIL  groups: %s sums to %.4e W over the levels, report_power gives %.4e W" $group $sum $design]
    exit 1
  }
}

sta::redirect_file_begin $::env(POWER_RESULT).rpt
report_power
report_power -instances [get_cells $lanes]
sta::redirect_file_end

# results in mW

set out [open $::env(POWER_RESULT) w]
puts $out "parasitics $parasitics"
puts $out "annotated $annotated $unannotated"
foreach level $levels {
  foreach group {clock sequential combinational macro} {
    puts $out [format "power %s %s %.6e %.6e %.6e" $level $group \
      [expr {1e3 * $power($level,$group,internal)}] [expr {1e3 * $power($level,$group,switching)}] \
      [expr {1e3 * $power($level,$group,leakage)}]]
  }
}

close $out
puts "wrote $::env(POWER_RESULT)"
