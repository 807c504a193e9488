set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/3_global_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# follows buffers from a lane pin to the port behind it, upstream from an input and downstream from an output
proc buffered_port {iterm} {
  set upstream [$iterm isInputSignal]
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      if {$upstream && [$other isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {!$upstream && [$other isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# lane chains through each lane's scan pins
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_([0-9]+)$} [$inst getName] -> lane]} {
    continue
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $lane + $chain}]
    foreach {pin port} [list scan_in\[$chain\] scan_in\[$bit\] scan_out\[$chain\] scan_out\[$bit\]] {
      set iterm [$inst findITerm $pin]
      set found [buffered_port $iterm]
      if {$found eq $port} {
        continue
      }
      if {$found ne "" || [$iterm getNet] ne "NULL"} {
        error "[$inst getName]/$pin reaches '$found', not $port"
      }
      $iterm connect [port_net $port]
      puts "  connected [$inst getName]/$pin to $port"
    }
  }
}

# top chains by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
set chain_count 4
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains need more than $chain_count chains: [dict keys $domains]"
}
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}

# one chain for each domain, the rest by size
set shares [dict create]
dict for {domain flops} $domains {
  dict set shares $domain 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set best ""
  set best_load 0
  dict for {domain flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr shares $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each domain is cut into columns of equal count, and each column is walked in rows from the north
set band [expr {round(5.0 * $dbu)}]
set chains {}
dict for {domain flops} $domains {
  set columns [dict get $shares $domain]
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_column [expr {int(ceil(double([llength $placed]) / $columns))}]
  set orders {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set rows [dict create]
    foreach member $members {
      dict lappend rows [expr {-([lindex $member 2] / $band)}] $member
    }
    set order {}
    set westward 0
    foreach row [lsort -integer [dict keys $rows]] {
      set walk [lsort -integer -index 1 [dict get $rows $row]]
      if {$westward} {
        set walk [lreverse $walk]
      }
      set westward [expr {!$westward}]
      foreach member $walk {
        lappend order [lindex $member 0]
      }
    }
    lappend orders $order
  }

  # each synchronizer's second stage follows its first, even from another
  # column, so that the first stage feeds nothing but the second, scan input
  # included
  set where [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    foreach inst [lindex $orders $column] {
      dict set where [$inst getName] $column
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    foreach inst [lindex $orders $column] {
      if {![first_sync_stage $inst]} {
        continue
      }
      set partner [regsub {([./])stage1(\\?\[[0-9]+\\?\])?([$].*)?$} [$inst getName] {\1stage2\2\3}]
      if {![dict exists $where $partner]} {
        continue
      }
      set from [dict get $where $partner]
      set second [[ord::get_db_block] findInst $partner]
      set source [lindex $orders $from]
      set source [lreplace $source [lsearch -exact $source $second] [lsearch -exact $source $second]]
      lset orders $from $source
      set target [lindex $orders $column]
      set target [linsert $target [expr {[lsearch -exact $target $inst] + 1}] $second]
      lset orders $column $target
      dict set where $partner $column
    }
  }

  foreach order $orders {
    # falling-edge flops lead, and no chain ends on a synchronizer's first stage
    set falling {}
    set rising {}
    foreach inst $order {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]
    if {[first_sync_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![first_sync_stage $inst]} {
          set order [concat [lreplace $order $index $index] [list $inst]]
          break
        }
      }
    }
    lappend chains [list $domain $order]
  }
}

# stitch
set chain 32
foreach entry $chains {
  lassign $entry domain order
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # the tie cell that held the port low goes, with the buffers behind it
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set next NULL
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  insert_buffer -net [get_nets -of_objects [get_ports scan_in\[$chain\]]] -buffer_cell BUFx3_ASAP7_75t_L \
    -buffer_name scan_in_buffer -net_name scan_in_net
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -load_pins [get_ports scan_out\[$chain\]] \
    -buffer_name scan_out_buffer -net_name scan_out_net
  puts [format "  chain %d: %5d flops on %s" $chain [llength $order] $domain]
  incr chain
}

write_db $build/4_scan_stitch.odb
