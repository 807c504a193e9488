set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set view $::env(VIEW)
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]

if {$view eq "lef"} {
  read_db $build/11_final.odb
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# one corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] corners.tcl]
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build/11_final.odb

set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]

# The port budgets take their reference pin from the routed tree, so the
# parasitics come first. They are read again after the constraints, because a
# load set later is timed wrongly until then.
if {$view eq "lib"} {
  # drivers would count into every arc of the view
  set ::env(SDC_VIEWS) 1
}
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

switch $view {
  lib {
    write_timing_model -library_name dmt_dsp_$corner -cell_name dmt_dsp $out
  }
  sdc {
    write_sdc -digits 4 $out
  }
  sdf {
    # The simulation drives test_mode, scan_en and scan_clk, so their case
    # analysis is lifted and every arc through them gets a delay.
    unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
    write_sdf -divider . -digits 2 -compute_unused_arcs $out
  }
  default {
    error "views.tcl: unknown view '$view'"
  }
}
report_parasitic_annotation
