# Every Vt of one kit corner, the SRAM's typical view and the lane's view of
# that corner. The standard cells come first, so that their units (ps, fF)
# hold for the constraints.
proc corner_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_64x64.lib
  set lane $::env(LANE_VIEWS)/dmt_lane_$corner.lib
  if {![file exists $lane]} {
    error "no timing view of the lane at $corner: $lane"
  }
  lappend files $lane
  return $files
}

# With several corners in one session the constraints are read for the slow
# role, whose SRAM derates are the late ones.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  set ::SIGNOFF_CORNER [lindex $corners 0]
  set ::SIGNOFF_ROLE [expr {[llength $corners] == 1 && $corners eq "FF" ? "fast" : "slow"}]
}
