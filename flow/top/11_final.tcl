set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)

read_db $build/10_reroute.odb

# every row filled, taps kept
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/11_final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics for the project's own flat timing of both levels; cuts take the
# ohms of the platform's setRC.tcl, as sign-off's extraction does
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
