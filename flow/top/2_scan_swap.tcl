set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/1_floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop that can shift, with its scan input open until stitching
set swapped 0
set kept [dict create]
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne "NULL"} {
    lappend flops [list $inst $twin]
  }
}
# The clock switch's select and its test-mode count must keep their functional
# values through shift (Specification, Clocks), so they stay plain flops.
set unscanned {*.u_phy_rate.clock_rate* *.u_phy_rate.test_count*}
set unscanned_kept 0

foreach flop $flops {
  lassign $flop inst twin
  set root [clock_root [$inst findITerm CLK]]
  if {![shifts_in_test $root]} {
    dict incr kept $root
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $unscanned {string match $pattern $name}] 1] >= 0} {
    incr unscanned_kept
    continue
  }
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped"
dict for {root count} $kept {
  puts "  $count flops on $root kept, since that clock does not run in shift mode"
}
puts "  $unscanned_kept flops of the clock switches' selects kept, as they hold pll_a through shift"

write_db $build/2_scan_swap.odb
