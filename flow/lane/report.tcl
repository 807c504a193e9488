source [file dirname [info script]]/common.tcl

set mode [setting SIGNOFF_MODE]
set reports [setting LANE_REPORTS]
file mkdir $reports
open_stage 5_place
estimate_parasitics -placement

# the unit of a pin is the first level of its instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./\\]+)[./\\]} $name -> unit]} { return $unit }
  return top
}

set summary [open $reports/place_$mode.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $summary [format "clock %s period %.1f worst setup slack %s (%.1f%% of the period)" \
    $name $period $worst [expr {$worst eq "none" ? 0 : 100.0 * $worst / $period}]]
  set units {}
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { incr failing }
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $units $key]} { dict set units $key [list 0 $slack] }
    dict set units $key [list [expr {[lindex [dict get $units $key] 0] + 1}] [lindex [dict get $units $key] 1]]
  }
  puts $summary "  failing endpoints: $failing of the [llength $paths] worst; the worst by units:"
  set ranked [lsort -real -index 2 [lmap {key value} $units { list $key {*}$value }]]
  foreach row [lrange $ranked 0 11] {
    puts $summary [format "  %-40s %5d endpoints, worst %.1f" {*}$row]
  }
}
puts $summary "worst hold slack [sta::worst_slack -min]"

# cells by threshold voltage
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr flavours $vt
    incr cells
  }
}
puts $summary [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  {*}[lmap vt {R L SL} { expr {100.0 * [dict get $flavours $vt] / $cells} }]]

# cell places by unit, for the picture, and where each unit lies as shares
# of the die from its south-west corner
if {$mode eq "full"} {
  set table [open $reports/place_cells.csv w]
  puts $table "unit,x0,y0,x1,y1"
  set die [[block] getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  puts $table "die,0,0,$width,$height"
  set units {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set unit top
    regexp {^(u_[^./\\]+)} [$inst getName] -> unit
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    puts $table "$unit,$x0,$y0,$x1,$y1"
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0} }
    lassign [dict get $units $unit] sum sum_x sum_y
    dict set units $unit [list [expr {$sum + $area}] [expr {$sum_x + $area * ($x0 + $x1) / 2}] \
      [expr {$sum_y + $area * ($y0 + $y1) / 2}]]
  }
  close $table
  set total [tcl::mathop::+ {*}[lmap {unit value} $units { lindex $value 0 }]]
  puts $summary "units: share of the cell area, centre as shares of the die width and height"
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] sum sum_x sum_y
    puts $summary [format "  %-14s %5.1f%%  x %.2f  y %.2f" $unit [expr {100 * $sum / $total}] \
      [expr {$sum_x / $sum / $width}] [expr {$sum_y / $sum / $height}]]
  }
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_${mode}_hold.txt
report_tns -digits 1 >> $reports/place_$mode.txt
report_design_area >> $reports/place_$mode.txt

# routing demand before the tree, for the congestion map
if {$mode eq "full"} {
  global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
}
