set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The timer is brought up to date first: pin arrivals read from a stale
# graph crash the session.
report_worst_slack -max

# limits in ps; a limit left empty is reported and not judged
set limits {}
foreach {name variable} {dac CLOCK_DAC_INSERTION insertion CLOCK_MAX_INSERTION skew CLOCK_MAX_SKEW slew CLOCK_MAX_SLEW} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set limits $name $::env($variable)
  }
}

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set dac_flops {}
foreach pin [get_fanin -to [get_ports dac_data*] -flat -startpoints_only] {
  if {[dict exists $registers [get_full_name $pin]]} {
    dict set dac_flops [get_full_name $pin] 1
  }
}
if {![dict size $dac_flops]} {
  puts "FAIL  no register launches dac_data"
  exit 1
}

# the tree from each clock's source port, through buffers and inverters;
# polarity counts the inversions up to each pin
set failures {}
set rows {}
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
  set falling_pins {}
  foreach pin [all_registers -fall_clock $clock_name -clock_pins] {
    dict set falling_pins [get_full_name $pin] 1
  }
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend rows [list [get_full_name $source] port "" [get_property $source slew_max]]
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    lappend frontier [list [get_nets [$port_net getName]] 0]
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net polarity
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
          set falling [dict exists $falling_pins $name]
          set edge [expr {$falling ^ $polarity ? "fall" : "rise"}]
          set start [expr {$falling ? $fall : $rise}]
          set insertion [expr {[get_property $pin arrival_max_$edge] - $start}]
          lappend sinks [list $name $insertion]
          lappend rows [list $name sink $insertion [get_property $pin slew_max]]
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend rows [list $name tree "" [get_property $pin slew_max]]
          set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
          lappend rows [list [get_full_name $output] tree "" [get_property $output slew_max]]
          lappend next [list [get_nets -of_objects $output] [expr {$polarity ^ [get_property $cell is_inverter]}]]
        } else {
          lappend failures "tree: $name ([get_name $cell]) is neither a register nor a buffer or inverter"
        }
      }
    }
    set frontier $next
  }
}
if {[llength $sinks] != [dict size $registers]} {
  lappend failures "tree: [llength $sinks] of [dict size $registers] register clock pins reached"
}

# figures
set ranked [lsort -real -index 1 $sinks]
lassign [lindex $ranked 0] early_pin early
lassign [lindex $ranked end] late_pin late
set dac 0.0
set dac_pin ""
foreach sink $sinks {
  lassign $sink name insertion
  if {[dict exists $dac_flops $name] && $insertion > $dac} {
    set dac $insertion
    set dac_pin $name
  }
}
set slew_row [lindex [lsort -real -index 3 $rows] end]
set figures [list dac $dac $dac_pin insertion $late $late_pin skew [expr {$late - $early}] "$late_pin to $early_pin" \
  slew [lindex $slew_row 3] [lindex $slew_row 0]]

set out [open $report.txt w]
puts $out "clock tree, mode $mode, corner $corner: [llength $sinks] register clock pins, [dict size $dac_flops] DAC launch flops, [llength $rows] pins in the tree"
puts $out [format "%-10s %8.1f ps  %s" "least" $early $early_pin]
foreach {name value where} $figures {
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
    set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} { lappend failures [format "%s %.1f ps over %.1f ps at %s" $name $value $limit $where] }
    puts $out [format "%-10s %8.1f ps  limit %6.1f  %-4s  %s" $name $value $limit $verdict $where]
  } else {
    puts $out [format "%-10s %8.1f ps  not judged   %s" $name $value $where]
  }
}
foreach failure $failures {
  puts $out "FAIL  $failure"
}
close $out

set table [open $report.tsv w]
puts $table "pin\tkind\tinsertion_ps\tslew_ps"
foreach row $rows {
  lassign $row name kind insertion slew
  puts $table [format "%s\t%s\t%s\t%.1f" $name $kind [expr {$insertion eq "" ? "" : [format %.1f $insertion]}] $slew]
}
close $table

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  exit 1
}
