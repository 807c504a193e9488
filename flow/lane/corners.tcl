# every Vt at one kit corner (SS, TT or FF), in the library versions that
# sign-off reads
proc corner_libraries {corner} {
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc open_corners {stage corners} {
  read_corners $corners
  read_db $::lane_dir/$stage.odb
  read_constraints
}
