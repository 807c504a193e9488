set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set mode $::env(SIGNOFF_MODE)

source [file join [file dirname [info script]] corners.tcl]
read_corners {SS FF}
read_db $build/$::env(REPAIR_FROM).odb

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# Shift, repaired after full, only gets hold cells, and sizes nothing down:
# its wide setup slack would let the repair slow the crossings of full.
estimate_parasitics -placement
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only -skip_size_down
} else {
  repair_design -case_ports
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only
}
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "repair %s: %s worst setup %.1f, worst hold %.1f, setup tns %.1f" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}

write_db $build/8_repair_$mode.odb
