proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set failures 0
proc miss {rule text} {
  incr ::failures
  puts "FAIL  $rule: $text"
}
proc good {rule text} {
  puts "ok    $rule: $text"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# buffer and inverter masters, looked up once each
set kinds [dict create]
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::kinds $name]} {
    set cell [get_lib_cells -quiet $name]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc is_buffer {inst} {
  return [expr {[cell_kind $inst] eq "buffer"}]
}

proc is_inverter {inst} {
  return [expr {[cell_kind $inst] eq "inverter"}]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# converters, lane clock, resets and the rate handshake south, everything else north
proc expected_edge {level name} {
  if {$level eq "lane"} {
    set south {lane_clk lane_rst_n dac_data* adc_data* rate_sel rate_ack}
  } else {
    set south {pll_a pll_b phy_rst_n dac_data_* adc_data_* phy_rate_*}
  }
  foreach pattern $south {
    if {[string match $pattern $name]} {
      return south
    }
  }
  return north
}

proc main {} {
  suppress_message STA 1212
  set level [setting CHECK_LEVEL]
  set platform [setting PLATFORM_DIR]
  if {$level ni {lane top}} {
    error "CHECK_LEVEL must be lane or top"
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "top"} {
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef [setting LANE_LEF]
  }
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  if {$level eq "top"} {
    read_liberty $lib_dir/fakeregfile_64x64.lib
  }
  read_def [setting CHECK_DEF]
  set ::env(SIGNOFF_MODE) full
  set ::SIGNOFF_MODE full
  read_sdc [setting CHECK_SDC]

  set block [ord::get_db_block]
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_middle [expr {($die_x0 + $die_x1) / 2}]
  puts "checking $level [$block getName]: die [format {%.3f x %.3f} $die_width [expr {$die_y1 - $die_y0}]] um"

  # utilization of cells, taps and macros over the core
  set target [dict get {lane 58.0 top 52.0} $level]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100 * $used / [area $core]}]
  set text [format "%.1f%% against %.0f%%, allowed %.0f to %.0f" $utilization $target [expr {$target - 1}] [expr {$target + 4}]]
  if {$utilization < $target - 1 || $utilization > $target + 4} {
    miss utilization $text
  } else {
    good utilization $text
  }

  # outline
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmt_lane" && [regexp {^u_lane_([0-9]+)$} [$inst getName] -> lane]} {
      dict set lanes $lane [box_um [$inst getBBox]]
    }
  }
  if {$level eq "lane"} {
    set ratio [expr {($die_y1 - $die_y0) / $die_width}]
    set text [format "die is 1:%.2f, north-south" $ratio]
    if {$ratio < 2.85 || $ratio > 3.15} {
      miss outline $text
    } else {
      good outline $text
    }
  } else {
    set problems {}
    if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
      lappend problems "lanes found: [lsort -integer [dict keys $lanes]]"
    }
    set first_y [lindex [dict get $lanes 0] 1]
    set previous ""
    set channels {}
    foreach lane [lsort -integer [dict keys $lanes]] {
      lassign [dict get $lanes $lane] x0 y0 x1 y1
      set ratio [expr {($y1 - $y0) / ($x1 - $x0)}]
      if {$ratio < 2.85 || $ratio > 3.15} {
        lappend problems [format "u_lane_%d is 1:%.2f" $lane $ratio]
      }
      if {abs($y0 - $first_y) > 0.001} {
        lappend problems [format "u_lane_%d stands at y %.3f, not in the row at %.3f" $lane $y0 $first_y]
      }
      if {$y0 - $die_y0 < 8.0 || $y0 - $die_y0 > 10.0} {
        lappend problems [format "u_lane_%d starts %.3f um above the south edge, not above an 8 um strip" $lane [expr {$y0 - $die_y0}]]
      }
      if {$previous ne ""} {
        set channel [expr {$x0 - [lindex $previous 2]}]
        lappend channels [format %.3f $channel]
        if {$channel < 10.0 || $channel > 12.0} {
          lappend problems [format "channel west of u_lane_%d is %.3f um" $lane $channel]
        }
      }
      set previous [list $x0 $y0 $x1 $y1]
    }
    set row_middle [expr {([lindex [dict get $lanes 0] 0] + [lindex [dict get $lanes 7] 2]) / 2}]
    if {abs($row_middle - $die_middle) > 2.0} {
      lappend problems [format "row is centred at x %.3f, the die at %.3f" $row_middle $die_middle]
    }
    if {[llength $problems]} {
      foreach problem $problems {
        miss lanes $problem
      }
    } else {
      good lanes "eight lanes of 1:3 in one row above the strip, lane 0 west, channels [join [lsort -unique $channels] {, }] um"
    }

    # SRAMs
    set problems {}
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
      }
      incr count
      if {![regexp {^u_port_([0-9]+)[./]u_(tx|rx)_sram[./]u_mem$} [$inst getName] -> lane side] || ![dict exists $lanes $lane]} {
        lappend problems "[$inst getName] belongs to no lane"
        continue
      }
      lassign [dict get $lanes $lane] x0 y0 x1 y1
      lassign [box_um [$inst getBBox]] sx0 sy0 sx1 sy1
      set middle [expr {($x0 + $x1) / 2}]
      set orient [$inst getOrient]
      if {$side eq "tx" && ($orient ne "MY" || $sx0 < $x0 || $sx1 > $middle)} {
        lappend problems "[$inst getName] is $orient over x $sx0 to $sx1, not MY in the west half of u_lane_$lane"
      }
      if {$side eq "rx" && ($orient ne "R0" || $sx0 < $middle || $sx1 > $x1)} {
        lappend problems "[$inst getName] is $orient over x $sx0 to $sx1, not R0 in the east half of u_lane_$lane"
      }
      if {$sy0 < $y1 || $sy0 > $y1 + 10.0} {
        lappend problems [format "%s starts at y %.3f, not just above u_lane_%d (%.3f)" [$inst getName] $sy0 $lane $y1]
      }
    }
    if {$count != 16} {
      lappend problems "$count SRAMs, not 16"
    }
    if {[llength $problems]} {
      foreach problem $problems {
        miss srams $problem
      }
    } else {
      good srams "16 SRAMs above their lanes, TX mirrored in the west half, RX in the east half"
    }
  }

  # pins
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend problems "$name has no pin"
      continue
    }
    lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set distances [list [expr {$py0 - $die_y0}] south [expr {$die_y1 - $py1}] north \
      [expr {$px0 - $die_x0}] west [expr {$die_x1 - $px1}] east]
    set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    set want [expected_edge $level $name]
    if {$edge ne $want} {
      lappend problems "$name is on the $edge edge, not $want"
      continue
    }
    if {$level eq "lane"} {
      if {[string match txm_* $name] && $x > $die_middle} {
        lappend problems [format "%s at x %.3f is not in the west half" $name $x]
      }
      if {[string match rxm_* $name] && $x < $die_middle} {
        lappend problems [format "%s at x %.3f is not in the east half" $name $x]
      }
      if {$name eq "lane_clk" && abs($x - $die_middle) > 0.1 * $die_width} {
        lappend problems [format "lane_clk at x %.3f is not near the middle of the edge" $x]
      }
    } else {
      if {[regexp {^[ad][ad]c_data_([0-9]+)\[} $name -> lane] && [dict exists $lanes $lane]} {
        lassign [dict get $lanes $lane] x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} {
          lappend problems [format "%s at x %.3f is not under u_lane_%d" $name $x $lane]
        }
      }
      if {$name in {pll_a pll_b} && abs($x - $die_middle) > 0.05 * $die_width} {
        lappend problems [format "%s at x %.3f is not near the middle of the edge" $name $x]
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      miss pins $problem
    }
  } else {
    good pins "every signal pin on its edge"
  }

  # routing layers
  set layers [setting CHECK_LAYERS]
  set ceiling [dict get {lane M6 top M7} $level]
  set tech [[ord::get_db] getTech]
  set problems {}
  if {![regexp {^(M[0-9])-(M[0-9])$} $layers -> low high]} {
    lappend problems "flow setting '$layers' is no layer range"
  } else {
    if {$high ne $ceiling} {
      lappend problems "flow routes up to $high, not $ceiling"
    }
    if {[[$tech findLayer $low] getRoutingLevel] < 1 || [[$tech findLayer $low] getRoutingLevel] > [[$tech findLayer $high] getRoutingLevel]} {
      lappend problems "flow range $layers runs the wrong way"
    }
    set top_level [[$tech findLayer $ceiling] getRoutingLevel]
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      miss layers $problem
    }
  } else {
    good layers "signal routing $layers, pins at or below $ceiling"
  }

  # keep-outs and the south strip
  if {$level eq "lane"} {
    good keepouts "none at this level"
  } else {
    set problems {}
    set blockages {}
    foreach blockage [$block getBlockages] {
      lappend blockages [box_um [$blockage getBBox]]
    }
    set regions {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend regions [box_um $box]
      }
    }
    set strip_top [lindex [dict get $lanes 0] 1]
    set lane_top [lindex [dict get $lanes 0] 3]
    set ordered [lsort -integer [dict keys $lanes]]
    for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
      set west [dict get $lanes [lindex $ordered $index]]
      set east [dict get $lanes [lindex $ordered [expr {$index + 1}]]]
      set channel [list [lindex $west 2] $strip_top [lindex $east 0] $lane_top]
      set covered 0.0
      foreach box $blockages {
        set covered [expr {$covered + [overlap $box $channel]}]
      }
      if {$covered < 0.95 * [area $channel]} {
        lappend problems [format "channel east of u_lane_%d is %.0f%% blocked" [lindex $ordered $index] [expr {100 * $covered / [area $channel]}]]
      }
    }
    set strip [list $die_x0 $die_y0 $die_x1 [expr {$strip_top - 0.27}]]
    set covered 0.0
    foreach box [concat $blockages $regions] {
      set covered [expr {$covered + [overlap $box $strip]}]
    }
    if {$covered < 0.95 * [area $strip]} {
      lappend problems [format "south strip is %.0f%% kept for its own cells" [expr {100 * $covered / [area $strip]}]]
    }

    # the lane clock switches and converter port buffers sit in the strip under their lanes
    set strays 0
    foreach inst [$block getInsts] {
      set lane ""
      if {![regexp {^u_port_([0-9]+)[./]u_lane_clock[./]} [$inst getName] -> lane]} {
        if {![is_buffer $inst]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          foreach bterm [$net getBTerms] {
            regexp {^[ad][ad]c_data_([0-9]+)\[} [$bterm getName] -> lane
          }
        }
      }
      if {$lane eq "" || ![dict exists $lanes $lane]} {
        continue
      }
      lassign [dict get $lanes $lane] x0 y0 x1 y1
      lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
      if {$cy1 > $strip_top || $cx0 < $x0 || $cx1 > $x1} {
        incr strays
        if {$strays <= 10} {
          lappend problems [format "%s at (%.3f %.3f) is not in the strip under u_lane_%d" [$inst getName] $cx0 $cy0 $lane]
        }
      }
    }
    if {$strays > 10} {
      lappend problems "[expr {$strays - 10}] more cells out of the strip"
    }
    if {[llength $problems]} {
      foreach problem $problems {
        miss keepouts $problem
      }
    } else {
      good keepouts "channels blocked, strip kept for the lane clock switches and converter buffers"
    }
  }

  # scan chains
  set problems {}
  set chains [dict get {lane {0 1 2 3} top {32 33 34 35}} $level]
  set seen [dict create]
  foreach chain $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set ended 0
    while {!$ended} {
      set next [chain_step $net scan_out\[$chain\]]
      if {[llength $next] != 1} {
        lappend problems "chain $chain splits or stops after [llength $flops] flops ([llength $next] ways on)"
        break
      }
      set next [lindex $next 0]
      if {$next eq "port"} {
        set ended 1
        break
      }
      if {[dict exists $seen [$next getName]]} {
        lappend problems "chain $chain meets [$next getName] twice"
        break
      }
      dict set seen [$next getName] $chain
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      continue
    }
    set domains [lsort -unique [lmap flop $flops {clock_domain $flop}]]
    if {[llength $flops] == 0} {
      lappend problems "chain $chain holds no flop"
    } elseif {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
      lappend problems "chain $chain mixes clock domains: [join $domains {, }]"
    }
    set rising 0
    foreach flop $flops {
      if {[string match SDFH* [[$flop getMaster] getName]]} {
        set rising 1
      } elseif {$rising} {
        lappend problems "chain $chain has falling-edge [$flop getName] behind a rising-edge flop"
        break
      }
    }
    puts [format "      chain %d: %d flops on %s" $chain [llength $flops] [join $domains {, }]]
  }
  set enable [[$block findBTerm scan_en] getNet]
  set loose 0
  set unenabled 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    if {![dict exists $seen [$inst getName]]} {
      incr loose
    }
    if {[buffered_source [[$inst findITerm SE] getNet]] ne $enable} {
      incr unenabled
    }
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  if {$unenabled} {
    lappend problems "$unenabled scan flops whose SE is not scan_en"
  }
  if {$level eq "top"} {
    dict for {lane box} $lanes {
      set inst [$block findInst u_lane_$lane]
      for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $lane + $chain}]
        set source [buffered_source [[$inst findITerm scan_in\[$chain\]] getNet]]
        if {$source ne [[$block findBTerm scan_in\[$bit\]] getNet]} {
          lappend problems "u_lane_$lane/scan_in\[$chain\] is not fed from scan_in\[$bit\]"
        }
        set ends [chain_step [[$inst findITerm scan_out\[$chain\]] getNet] scan_out\[$bit\]]
        if {$ends ne "port"} {
          lappend problems "u_lane_$lane/scan_out\[$chain\] does not reach scan_out\[$bit\]"
        }
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      miss scan $problem
    }
  } else {
    good scan "[llength $chains] chains, one clock domain each, every scan flop stitched"
  }
}

# the next flop of a chain by its SI pin, or the chain's output port, through buffers
proc chain_step {net port {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 20} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      lappend found {*}[chain_step [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
    }
  }
  return $found
}

# the net ahead of buffers and pairs of inverters; hold repair in shift mode
# leaves chains of up to about 50 buffers on scan_en, so the walk allows 256
proc buffered_source {net} {
  set inverted 0
  set source $net
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    if {!$inverted} {
      set source $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $source}]
}

proc clock_domain {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  return [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] +]
}

if {[catch {main} message]} {
  puts "FAIL  check: $message"
  exit 1
}
if {$failures} {
  puts "$failures misses"
  exit 1
}
puts "floorplan check passed"
exit 0
