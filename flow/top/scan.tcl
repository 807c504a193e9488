proc scan_twin {master} {
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavor]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavor]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walks back from a clock pin through buffers, inverters and clock gates to the pin or port that
# makes the clock, so flops behind one lane switch or one test mux share a domain
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unclocked
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set input NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
    } elseif {[regexp {^ICG} $master_name]} {
      set input [$inst findITerm CLK]
    } else {
      return pin:[$inst getName]/[[$driver getMTerm] getName]
    }
    set net [$input getNet]
  }
  return unclocked
}

# in shift mode only scan_clk runs, so a flop on any other clock port cannot shift
proc shifts_in_test {root} {
  return [expr {$root ne "unclocked" && (![string match port:* $root] || $root eq "port:scan_clk")}]
}

# clocks that reach the flop in the loaded mode
proc clock_domain {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# the synchronizer wrappers name their first stage stage1; the database
# keeps the escapes of a bit index
proc first_sync_stage {inst} {
  return [regexp {[./]stage1(\\?\[[0-9]+\\?\])?([$].*)?$} [$inst getName]]
}

# buffers and inverters of the trees behind the given input ports
proc port_trees {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set cells {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}
