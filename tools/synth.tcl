
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
set lib_dir $platform/lib/NLDM
file mkdir $out

# libraries: slow corner, RVT first for the units, macros last
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SLVT is kept for the clock cells that the RTL places and for the DAC
# launch flops, which layout swaps in. Flops must have a scan twin, so
# DFFHQx4 and DFFLQx4 go, and scan flops and clock gates come from layout.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_SL
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQx4*
}

set_thread_count [setting SYNTH_THREADS 4]

# Logic is optimised across module borders, and every cell keeps the path
# of its module, so that layout finds each unit by name. A level with
# repeated modules goes without, as those would be built once for all places.
set unit_names [setting SYNTH_UNIT_NAMES 0]
if {$unit_names} {
  set_keep_hierarchy -all -across
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} { lappend blackboxes -blackbox $box }
}
read_rtl -top $top {*}$blackboxes {*}[setting SYNTH_SOURCES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/$top.stages

report_results > $out/$top.results.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_cell_usage -flat > $out/$top.cells.txt
report_checks -path_count 20 > $out/$top.paths.txt
if {$unit_names} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
write_register_record $out/$top.registers.tsv
