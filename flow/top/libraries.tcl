# The standard cells are read first, so that their units (ps, fF) hold for the constraints.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""} {
  read_liberty $::env(LANE_LIB)
}

set mode $::env(SIGNOFF_MODE)
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
