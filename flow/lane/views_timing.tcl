source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set view [setting VIEW]
set out [setting VIEW_OUT]
set corner [setting VIEW_CORNER]
file mkdir [file dirname $out]

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $lane_dir/[setting LANE_FINAL].odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [setting LANE_SPEF]

switch $view {
  sdc {
    write_sdc -digits 4 $out
  }
  sdf {
    # the simulation drives test_mode and scan_en, so every arc through them
    # gets a delay
    unset_case_analysis [get_ports {test_mode scan_en}]
    write_sdf -divider . -digits 2 -compute_unused_arcs $out
  }
  default {
    error "views_timing.tcl: unknown view '$view'"
  }
}
report_parasitic_annotation
