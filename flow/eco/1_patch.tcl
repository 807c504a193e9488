set eco $::env(ECO_TOP)
set here [file dirname [info script]]

source $here/../top/libraries.tcl
source $here/../top/scan.tcl
source $here/../top/clocks.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(TOP_SDC)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set touched [dict create]
set added {}
set removed {}

remove_fillers

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  return $cell
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "the net $name exists already"
  }
  touch $net
  return $net
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "the cell $name exists already"
  }
  lappend ::added $inst
  return $inst
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# registers by their name without the kind of flop that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[regexp {^([^$]+)\$} $name -> register]} {
    dict set registers $register $inst
  } else {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the layout"
  }
  return [dict get $::registers $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

# An input port's signal is taken after its port buffer. A port that had no
# loads gets a buffer once it has them.
set unbuffered_ports {}
proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${name}_port"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {$name ni $::unbuffered_ports} {
    lappend ::unbuffered_ports $name
  }
  return $net
}

# a constant gets a tie cell of its own, placed later beside its load
set tie_count 0
proc tie {bit} {
  set name eco_tie_$::tie_count
  incr ::tie_count
  set inst [new_inst [expr {$bit ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name]
  set net [new_net ${name}_out]
  [$inst findITerm [expr {$bit ? "H" : "L"}]] connect $net
  return $net
}

set built [dict create]
proc signal {reference} {
  lassign [split $reference :] kind
  switch $kind {
    const {
      return [tie [lindex [split $reference :] 1]]
    }
    port {
      return [port_signal [string range $reference 5 end]]
    }
    reg {
      regexp {^reg:(.*):([A-Z]+)$} $reference -> name pin
      return [output_net [register $name] $pin]
    }
    macro - gate {
      regexp {^[a-z]+:(.*):([A-Za-z_0-9\[\]]+)$} $reference -> name pin
      return [output_net [find_inst $name] $pin]
    }
    new {
      regexp {^new:(.*):([A-Z]+)$} $reference -> name pin
      return [output_net [dict get $::built $name] $pin]
    }
  }
  error "unknown signal $reference"
}

# new registers, plain as synthesis gives them
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name clock
  set inst [new_inst $master_name [escaped $name]]
  if {[$inst findITerm QN] ne "NULL"} {
    [$inst findITerm QN] connect [new_net eco_q_[llength $new_flops]]
  }
  dict set registers [lindex [split $name $] 0] $inst
  lappend new_flops [list $inst $clock]
}

# the new cones' cells, then their inputs
foreach entry $eco_cells {
  lassign $entry name master_name origin
  dict set built $name [new_inst $master_name $name]
}
foreach entry $eco_cells {
  lassign $entry name master_name origin pins
  set inst [dict get $built $name]
  foreach {pin reference} $pins {
    connect [$inst findITerm $pin] [signal $reference]
  }
}

# layout gates that the patch keeps with a new function read their rewired
# inputs, remembering what they left
set released {}
set rewired 0
set rewired_pins {}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
  }
  lappend rewired_pins $iterm
  connect $iterm [signal $reference]
  incr rewired
}
puts "eco: $rewired pins of layout gates rewired"

# every changed endpoint onto its new cone, remembering what it left
foreach entry $eco_ends {
  lassign $entry end reference
  set net [signal $reference]
  if {[regexp {^reg:(.*):([A-Z]+)$} $end -> name pin]} {
    set iterm [[register $name] findITerm $pin]
  } elseif {[regexp {^macro:(.*):(.*)$} $end -> name pin]} {
    set iterm [[find_inst $name] findITerm $pin]
  } elseif {[regexp {^port:(.*)$} $end -> name]} {
    # an output port keeps its port buffer, whose input moves
    set bterm [$block findBTerm $name]
    set iterm NULL
    foreach candidate [[$bterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq "NULL"} {
      error "the output port $name has no port buffer"
    }
  } else {
    error "unknown endpoint $end"
  }
  if {$iterm eq "NULL"} {
    error "no pin for $end"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
  }
  connect $iterm $net
}

# registers that the new RTL no longer has leave their chain, which closes
# over them
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in [$inst findITerm SI]
  set output [[$inst findITerm QN] getNet]
  if {$scan_in ne "NULL" && $output ne "NULL"} {
    set feed [$scan_in getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          error "$name is removed but still drives [[$iterm getInst] getName]"
        }
        connect $iterm $feed
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend released [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# gates left without loads go, back through their cones
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
while {[llength $released] > 0} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name] || [$inst isDoNotTouch]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    set released [concat $released $inputs]
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "eco: $swept gates swept"


# New cells start at the mean of the nets they join, in rounds, as cones of
# new cells hang on one another. Clocks and scan come after.
proc point_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fresh [dict create]
foreach inst $added {
  dict set fresh [$inst getName] 1
}
set core [$block getCoreArea]
set spot [dict create]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
  dict set spot [$inst getName] $centre
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $fresh [$other_inst getName]]} {
          lappend points [dict get $spot [$other_inst getName]]
        } else {
          lappend points [point_of $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [point_of $bterm]
      }
      if {[llength $points] == 0 || [llength $points] > 40} {
        continue
      }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0] / double([llength $points])}]
        set sum_y [expr {$sum_y + [lindex $point 1] / double([llength $points])}]
      }
      incr count
    }
    if {$count > 0} {
      dict set spot [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $spot [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# leaves of the tree below a net that feed the given pin of a register, each
# with its driver's place and its parity through the tree's inverters
proc tree_leaves {net pin {parity 0} {depth 0}} {
  set leaves {}
  set feeds 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name] && $depth < 40} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set next [expr {[string match INV* $master_name] ? !$parity : $parity}]
        set leaves [concat $leaves [tree_leaves $output $pin $next [expr {$depth + 1}]]]
      }
    } elseif {[[$iterm getMTerm] getName] eq $pin && [regexp {^(DFF|SDF)} $master_name]} {
      set feeds 1
    }
  }
  if {$feeds} {
    set driver [driver_of $net]
    set place [expr {$driver ne "NULL" ? [point_of [$driver getInst]] : [point_of [lindex [$net getBTerms] 0]]}]
    lappend leaves [list $net $parity {*}$place]
  }
  return $leaves
}

proc nearest_leaf {leaves inst} {
  lassign [point_of $inst] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net parity leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$parity == 0 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the right polarity for [$inst getName]"
  }
  return $best
}

# each new flop on the nearest leaf of its clock's tree, which stays as built;
# a flop behind a new clock gate hangs on the gate's output
set clock_leaves [dict create]
set new_gates [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set new_gates [$inst getName] $inst
  }
}
foreach entry $new_flops {
  lassign $entry inst clock
  if {[regexp {^icg:(.*):GCLK$} $clock -> name] && [dict exists $new_gates [escaped $name]]} {
    connect [$inst findITerm CLK] [output_net [dict get $new_gates [escaped $name]] GCLK]
    continue
  }
  if {![dict exists $clock_leaves $clock]} {
    if {[regexp {^port:(.*)$} $clock -> port]} {
      set root [[$block findBTerm $port] getNet]
    } else {
      regexp {^[a-z]+:(.*):([A-Z]+)$} $clock -> name pin
      set root [[find_inst $name] findITerm $pin]
      set root [$root getNet]
    }
    set leaves [tree_leaves $root CLK]
    if {[llength $leaves] == 0} {
      error "the tree of $clock has no leaf"
    }
    dict set clock_leaves $clock $leaves
  }
  connect [$inst findITerm CLK] [nearest_leaf [dict get $clock_leaves $clock] $inst]
}

# scan swap, as the layout's own stage does it
set scan_enable_leaves [tree_leaves [[$block findBTerm scan_en] getNet] SE]
set unscanned {*.u_phy_rate.clock_rate* *.u_phy_rate.test_count*}
set scanned {}
for {set index 0} {$index < [llength $new_flops]} {incr index} {
  lassign [lindex $new_flops $index] inst clock
  set twin [scan_twin [$inst getMaster]]
  set root [clock_root [$inst findITerm CLK]]
  set name [$inst getName]
  if {$twin eq "NULL" || ![shifts_in_test $root]
      || [lsearch -exact [lmap pattern $unscanned {string match $pattern $name}] 1] >= 0} {
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set position [lsearch -exact $added $inst]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  lset added $position $scan
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  connect [$scan findITerm SE] [nearest_leaf $scan_enable_leaves $scan]
  lappend scanned $scan
  lset new_flops $index 0 $scan
}
puts "eco: [llength $new_flops] flops added, [llength $scanned] of them scan flops"

# The hops from a flop's output to the next scan input or to a scan_out
# port buffer, through the hold buffers of the chain. The new flop takes the
# hops from the first one after which nothing but the chain hangs.
proc scan_hops {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer* [$inst getName]]} {
      return [list $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $depth < 20} {
      set rest [scan_hops [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {[llength $rest] > 0} {
        return [concat [list $iterm] $rest]
      }
    }
  }
  return {}
}

proc chain_hop {hops} {
  set first [expr {[llength $hops] - 1}]
  for {set index [expr {[llength $hops] - 2}]} {$index >= 0} {incr index -1} {
    set buffer [[lindex $hops $index] getInst]
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [[[$buffer findITerm Y] getNet] getBTerms]] > 0} {
      break
    }
    set first $index
  }
  return [lindex $hops $first]
}

# each new scan flop follows the nearest rising-edge flop of its clock on
# the top's chains, never a synchronizer's first stage
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $fresh [$inst getName]]
      && ![first_sync_stage $inst] && [$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend chain_flops [list $inst [clock_root [$inst findITerm CLK]] {*}[point_of $inst]]
  }
}
set stitched [dict create]
foreach scan $scanned {
  if {[first_sync_stage $scan]} {
    error "[$scan getName] is a synchronizer's first stage, which the patch does not stitch"
  }
  set root [clock_root [$scan findITerm CLK]]
  lassign [point_of $scan] x y
  set best ""
  set best_distance 0
  foreach entry $chain_flops {
    lassign $entry inst inst_root inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$inst_root eq $root && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop on $root to stitch [$scan getName] behind"
  }
  # a flop that already leads new ones passes its place to the last of them
  set previous $best
  while {[dict exists $stitched [$previous getName]]} {
    set previous [dict get $stitched [$previous getName]]
  }
  set output [[$previous findITerm QN] getNet]
  set hops [scan_hops $output]
  if {[llength $hops] == 0} {
    error "[$previous getName] leads no scan input"
  }
  set hop [chain_hop $hops]
  connect [$scan findITerm SI] [$hop getNet]
  connect $hop [[$scan findITerm QN] getNet]
  dict set stitched [$previous getName] $scan
}
puts "eco: [llength $scanned] scan flops stitched"

# the top's chains counted from their scan inputs, in the lines of the
# stitch stage's record, which the scan simulation checks
foreach chain {32 33 34 35} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set roots {}
  while {1} {
    set hops [scan_hops $net]
    if {[llength $hops] == 0} {
      error "chain $chain stops after $count flops without reaching its scan output"
    }
    set inst [[lindex $hops end] getInst]
    if {[string match scan_out_buffer* [$inst getName]]} {
      break
    }
    incr count
    set root [clock_root [$inst findITerm CLK]]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $roots] != 1} {
    error "chain $chain runs on [llength $roots] clocks: $roots"
  }
  puts [format "  chain %d: %5d flops on %s" $chain $count [string map {" " _} [lindex $roots 0]]]
}

# ports read for the first time get their buffer
foreach name $unbuffered_ports {
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx3_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net
  set net [[$block findBTerm $name] getNet]
  touch $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend added $inst
    dict set fresh [$inst getName] 1
    touch [[$inst findITerm Y] getNet]
    lassign [point_of [$block findBTerm $name]] x y
    $inst setLocation $x [expr {min($y, [$core yMax] - [dbu 2.0])}]
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $unbuffered_ports] port buffers added"

# Only the new cells move. The placer takes the means above as its start and
# spreads the new cells among the locked ones by wire length, since a mean
# alone left cells of the register read multiplexer far from one another.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_placement -skip_initial_place -density 0.6

# A new load takes its signal from the nearest buffered copy of the net that
# the repair built, not from the root, which the old loads already burden.
# Hold buffers are no copies, as they delay on purpose.
proc signal_copies {net {depth 0}} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $depth < 10
        && ![string match hold* [$inst getName]] && ![dict exists $::fresh [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
        set copies [concat $copies [signal_copies $output [expr {$depth + 1}]]]
      }
    }
  }
  return $copies
}

set moved_loads 0
set load_pins {}
foreach inst $added {
  if {[regexp {^(SDF|DFF|TIE)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    lappend load_pins $iterm
  }
}
# the rewired inputs of kept layout gates are new loads too
set load_pins [concat $load_pins $rewired_pins]
foreach iterm $load_pins {
  lassign [point_of [$iterm getInst]] x y
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set best $net
  set best_distance ""
  foreach copy [signal_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [point_of [$driver getInst]] copy_x copy_y
    set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    connect $iterm $best
    incr moved_loads
  }
}
puts "eco: $moved_loads new loads moved to nearer copies of their signals"

# The clocks were joined before the placer spread the new flops. Now each
# group of new flops that lie together gets a clock buffer of its own, as the
# tree's leaves have, and each new clock gate drives its flops itself. Buffer
# and gate hang on the net that feeds the leaf buffer nearest to them, so
# that they stand beside the leaves of the tree and their flops see the
# leaves' arrival. Run eco-signoff-1 had joined the flops to distant leaves
# with room, and their long wires broke the clock slew and the fabric skew.
# Which feed and which size each driver takes is chosen by arrival below.
set cluster_size 12
set cluster_pitch [dbu 20.0]
set buffer_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_masters {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_drivers {}

proc leaf_feeds {leaves} {
  set feeds {}
  foreach leaf $leaves {
    lassign $leaf net parity leaf_x leaf_y
    set driver [driver_of $net]
    if {$parity != 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    if {$feed eq "NULL"} {
      continue
    }
    lappend feeds [list $feed $master_name $leaf_x $leaf_y $net]
  }
  return $feeds
}

proc nearest_feed {feeds x y} {
  set best ""
  set best_distance 0
  foreach feed $feeds {
    lassign $feed net master_name feed_x feed_y leaf
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  return $best
}

set sinks [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  if {[regexp {^icg:(.*):GCLK$} $clock -> name] && [dict exists $new_gates [escaped $name]]} {
    continue
  }
  dict lappend sinks $clock $inst
}
set clock_buffers 0
set gate_count 0
dict for {clock insts} $sinks {
  set feeds [leaf_feeds [dict get $clock_leaves $clock]]
  if {[llength $feeds] == 0} {
    error "the tree of $clock has no leaf buffer to stand beside"
  }
  # clock gates stand beside the leaves themselves
  set flops {}
  foreach inst $insts {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [point_of $inst] x y
      set loads 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lassign [nearest_feed $feeds $x $y] feed master_name feed_x feed_y leaf
      connect [$inst findITerm CLK] $feed
      lappend clock_drivers [list $inst CLK GCLK [list $feed] $gate_masters]
      [[$inst findITerm GCLK] getNet] setSigType CLOCK
      incr gate_count
    } else {
      lappend flops $inst
    }
  }
  # flops by the square of the grid they lie in, in groups of at most
  # cluster_size, in the order of their place
  set squares [dict create]
  foreach inst $flops {
    lassign [point_of $inst] x y
    dict lappend squares "[expr {$x / $cluster_pitch}] [expr {$y / $cluster_pitch}]" [list $x $y $inst]
  }
  foreach square [lsort [dict keys $squares]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $square]]]
    set groups [expr {([llength $members] + $cluster_size - 1) / $cluster_size}]
    set size [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lassign [nearest_feed $feeds $x $y] feed master_name feed_x feed_y leaf
      set name eco_clock_buffer_$clock_buffers
      set buffer [new_inst [lindex $buffer_masters 0] $name]
      lappend clock_drivers [list $buffer A Y [list $feed $leaf] $buffer_masters]
      dict set fresh $name 1
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      connect [$buffer findITerm A] $feed
      set net [new_net ${name}_out]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach member $group {
        connect [[lindex $member 2] findITerm CLK] $net
      }
      incr clock_buffers
    }
  }
}
puts "eco: $clock_buffers clock buffers for the new flops and $gate_count new clock gates beside the leaves of the tree"

# Run eco-6 hung every driver on the feed of its nearest leaf buffer with
# the leaf's own buffer (BUFx8): at SS its buffered flops then came 10 ps
# before the tree's earliest, and a gate of 24 flops (69 ps from CLK to GCLK)
# put its flops 40 ps after the tree's latest, for 103 ps of fabric skew
# against 80. Run eco-8 let each driver take the feed of its leaf buffer or
# the one a level up, by arrival: skew fell, but a driver on a net a level
# up slowed that net's whole subtree, and an output path of it lost 54 ps.
# So each gate takes the feed of its nearest leaf buffer, and each buffer
# that feed or the leaf itself, with the size whose flops' late clock
# arrival at SS, on the placement's estimate, comes nearest the middle of the
# release leaves'.
proc late_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set best ""
  foreach line [split $text \n] {
    if {[regexp {\(fab_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set best $late
    }
  }
  if {$best eq ""} {
    error "no rising fab_clk arrival at [get_full_name $pin]"
  }
  return $best
}

proc sink_pins {net} {
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# the first flop of each leaf that the new flops left
set release_arrivals {}
dict for {clock leaves} $clock_leaves {
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    foreach pin [sink_pins $net] {
      if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend release_arrivals [late_clock_arrival $pin]
        break
      }
    }
  }
}
set release_arrivals [lsort -real $release_arrivals]
set low [lindex $release_arrivals 0]
set high [lindex $release_arrivals end]
set target [expr {($low + $high) / 2.0}]
puts [format "eco: release leaves' late clock arrival at SS %.1f to %.1f ps on %d leaves, aim %.1f ps" \
  $low $high [llength $release_arrivals] $target]
set worst 0.0
foreach entry $clock_drivers {
  lassign $entry inst input output nets masters
  set pins [sink_pins [[$inst findITerm $output] getNet]]
  set best ""
  foreach net $nets {
    connect [$inst findITerm $input] $net
    foreach master_name $masters {
      $inst swapMaster [master $master_name]
      set miss [expr {abs([mean_arrival $pins] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $master_name]
      }
    }
  }
  lassign $best miss net master_name
  connect [$inst findITerm $input] $net
  $inst swapMaster [master $master_name]
  puts [format "eco: clock driver %s on %s as %s, %d flops, %.1f ps from the aim" [$inst getName] [$net getName] \
    $master_name [llength $pins] $miss]
  set worst [expr {max($worst, $miss)}]
}
puts [format "eco: %d clock drivers sized and hung by arrival, at most %.1f ps from the aim" \
  [llength $clock_drivers] $worst]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# the record of the round, for the later stages and the run record
set channel [open $eco/1_patch.nets w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set channel [open $eco/1_patch.cells w]
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

write_db $eco/1_patch.odb
