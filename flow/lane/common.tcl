proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

set platform [setting PLATFORM_DIR]
set lane_dir [setting LANE_DIR]
set sdc_file [setting LANE_SDC]
set_thread_count [setting THREADS 4]

# slow corner, every Vt
proc read_libraries {} {
  set lib_dir $::platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}

proc open_stage {stage} {
  read_libraries
  read_db $::lane_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::lane_dir/$stage.odb
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db] getDbuPerMicron])}]
}

# wiring edits also reach cells that repairs must leave alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  $inst setDoNotTouch $held
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the cells from a DAC port back to its launch flop, the flop last; at a
# gate with more inputs the walk follows the one that reaches a flop, since
# the port's reset gate also takes lane_rst_n
proc dac_launch_path {port} {
  set cells {}
  set net [[[block] findBTerm $port] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[reaches_flop [$iterm getNet] 4]} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  error "dac_launch_path: no launch flop behind $port"
}

proc reaches_flop {net depth} {
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} { return 0 }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_flop [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
