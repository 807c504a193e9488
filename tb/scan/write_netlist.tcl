set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$::env(LANE_LEF) ne ""} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
