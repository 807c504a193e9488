# times in ps, loads in fF

set mode full
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {full reduced shift}} {
  error "dmt_dsp.sdc: unknown mode '$mode'"
}
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
set lanes 8

# clocks

# The PLLs run in every mode. In shift their legs are held closed, and only
# the switches' own flops run on them.
create_clock -name pll_a -period 888.9 [get_ports pll_a]
create_clock -name pll_b -period 1333.3 [get_ports pll_b]
set_clock_uncertainty -setup 26.7 [get_clocks pll_a]
set_clock_uncertainty -setup 40 [get_clocks pll_b]
set_clock_uncertainty -hold 8 [get_clocks {pll_a pll_b}]

if {$mode eq "shift"} {
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set fabric scan_clk

  # scan_clk and the PLLs are asynchronous, and every crossing between them
  # has its own bound below
  set_clock_groups -asynchronous -allow_paths -name clock_domains \
    -group [get_clocks scan_clk] -group [get_clocks pll_a] -group [get_clocks pll_b]
} else {
  create_clock -name fab_clk -period 1000 [get_ports fab_clk]
  set_clock_uncertainty -setup 30 [get_clocks fab_clk]
  set_clock_uncertainty -hold 8 [get_clocks fab_clk]
  set fabric fab_clk
  set lane_master [expr {$mode eq "full" ? "pll_a" : "pll_b"}]
  set lane_margin [expr {$mode eq "full" ? 26.7 : 40}]

  # Each lane clock is named at the output of its switch's OR3 cell, the
  # lane_clk_N of the specification. The mode's PLL is its master, since only
  # that leg is open while the lane runs in the mode.
  for {set n 0} {$n < $lanes} {incr n} {
    set switch [get_cells -filter "ref_name =~ OR3x*" u_port_${n}?u_lane_clock?*]
    if {[llength $switch] != 1} {
      error "dmt_dsp.sdc: lane $n has [llength $switch] OR3 cells in its clock switch"
    }
    set pin [get_pins -of_objects $switch -filter "direction == output"]
    create_generated_clock -name lane_clk_$n -combinational -source [get_ports $lane_master] \
      -master_clock $lane_master $pin
    set_clock_uncertainty -setup $lane_margin [get_clocks lane_clk_$n]
    set_clock_uncertainty -hold 8 [get_clocks lane_clk_$n]
  }

  # The PLLs and the fabric clock are asynchronous to each other, and each
  # lane clock runs with its master. Paths stay timed, because every crossing
  # has its own bound below.
  set other [expr {$mode eq "full" ? "pll_b" : "pll_a"}]
  set_clock_groups -asynchronous -allow_paths -name clock_domains \
    -group [concat [get_clocks $lane_master] [get_clocks lane_clk_*]] \
    -group [get_clocks $other] -group [get_clocks fab_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. Their delays and checks take the kit's
# cell-delay ratio to TT, the median over every delay table of the RVT
# libraries (corner_ratio.py: 1.45 at SS, 0.73 at FF), and never less than
# 10% either way. The timer scales a setup check by the late derate and a
# hold check by the early one, so both checks take the late factor.
switch $role {
  slow    { set sram_late 1.45; set sram_early 0.90 }
  fast    { set sram_late 1.10; set sram_early 0.73 }
  default { set sram_late 1.10; set sram_early 0.90 }
}
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late $sram_late -cell_delay $sram
set_timing_derate -early $sram_early -cell_delay $sram
set_timing_derate -late $sram_late -cell_check $sram
set_timing_derate -early $sram_late -cell_check $sram

# test controls

# test_mode and scan_en are static within a mode, and test_mode also sets
# the fabric clock mux to scan_clk in shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads

set clock_ports [get_ports {pll_a pll_b fab_clk scan_clk}]
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  foreach port [all_inputs] {
    if {[get_name $port] ni {pll_a pll_b fab_clk scan_clk}} {
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
    }
  }
}
set_load [expr {$mode eq "shift" ? 10 : 5}] [get_ports dac_data_*]
set_load 10 [get_ports {s_axis_tready m_axis_t* ahb_hrdata* ahb_hreadyout ahb_hresp irq phy_rate_? scan_out*}]

# The converters count from the PLL pin in full and reduced. Their delays
# name the mode's PLL clock, whose edge is at its pin, since against
# lane_clk_N the timer would add the insertion from the PLL pin to the
# switch output to their outside edge. Every other port, and the converters
# in shift, where every data port has a fifth of the period, count from the
# mean clock arrival at the fabric registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $fabric]
set shift_budget 1000

# converters
for {set n 0} {$n < $lanes} {incr n} {
  if {$mode eq "shift"} {
    set against $outside
    set dac $shift_budget
    set adc $shift_budget
  } else {
    set against [list -clock $lane_master]
    set dac [expr {$mode eq "reduced" ? 533 : 356}]
    set adc [expr {$mode eq "reduced" ? 600 : 400}]
  }
  set_output_delay {*}$against -max $dac [get_ports dac_data_$n*]
  set_output_delay {*}$against -min 0 [get_ports dac_data_$n*]
  set_input_delay {*}$against -max $adc [get_ports adc_data_$n*]
  set_input_delay {*}$against -min 0 [get_ports adc_data_$n*]
}

# host and AHB
set host_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* ahb_*}]
set host_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* ahb_* irq}]
set host_budget [expr {$mode eq "shift" ? $shift_budget : 550}]
set_input_delay {*}$outside -max $host_budget $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $host_budget $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# scan and test ports

set test_inputs [get_ports {test_mode scan_en scan_in*}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $shift_budget $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max $shift_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_input_delay {*}$outside -max $shift_budget [get_ports fab_clk]
  set_input_delay {*}$outside -min 0 [get_ports fab_clk]
} else {
  # Outside shift scan_en is 0, so the scan inputs reach no register and the
  # scan outputs carry nothing that is read. The delays only give each port a
  # clock. The ports of the lanes' chains (0 to 31) cross between the fabric
  # clock and the lane clocks, and keep a bound of one lane period with no
  # hold check. Those of the top's chains are not timed.
  set_input_delay {*}$outside 0 $test_inputs
  set_output_delay {*}$outside 0 [get_ports scan_out*]
  set lane_scan_inputs {}
  set lane_scan_outputs {}
  for {set bit 0} {$bit < 4 * $lanes} {incr bit} {
    lappend lane_scan_inputs [get_ports scan_in\[$bit\]]
    lappend lane_scan_outputs [get_ports scan_out\[$bit\]]
  }
  set_max_delay 888.9 -ignore_clock_latency -from $lane_scan_inputs
  set_false_path -hold -from $lane_scan_inputs
  set_max_delay 888.9 -ignore_clock_latency -to $lane_scan_outputs
  set_false_path -hold -to $lane_scan_outputs

  # The top's own chains exist once the layout flow has swapped in its scan
  # flops and stitched them. Before that their ports reach nothing.
  if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]] > 0} {
    set_false_path -from [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
    set_false_path -to [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
  }
}

# Outside shift scan_clk is held low, as test_mode changes only while it is
# low. In shift fab_clk is an input like any other, whose mux test_mode keeps
# closed.
if {$mode eq "shift"} {
  # The fabric clock mux, the cell that fab_clk reaches through its port
  # buffer, is built as a product of sums. With test_mode at 1 the only term
  # that still holds fab_clk also holds scan_clk, so fab_clk cannot change the
  # mux's output, and its arcs through the mux are disabled. Timed, fab_clk
  # would be data that gates scan_clk.
  set fabric_net [get_nets fab_clk]
  while {1} {
    set fabric_mux_pins [get_pins -of_objects $fabric_net -filter "direction == input"]
    set fabric_mux [lsort -unique [lmap pin $fabric_mux_pins {get_name [get_cells -of_objects $pin]}]]
    if {[llength $fabric_mux] != 1} {
      error "dmt_dsp.sdc: fab_clk reaches [llength $fabric_mux] cells, not the mux alone"
    }
    set fabric_cell [get_cells -of_objects [lindex $fabric_mux_pins 0]]
    if {![string match BUF* [get_property $fabric_cell ref_name]]} {
      break
    }
    set fabric_net [get_nets -of_objects [get_pins -of_objects $fabric_cell -filter "direction == output"]]
  }
  set_disable_timing $fabric_mux_pins

  # Each PLL leg's gate is closed in shift, as test_mode, synchronized in the
  # leg's own clock, clears its enable. The legs' arcs are disabled, so the
  # PLLs, which keep running, do not reach the lane clocks.
  set pll_gates [get_cells {u_port_*?u_lane_clock?u_gate_a?u_icg u_port_*?u_lane_clock?u_gate_b?u_icg}]
  if {[llength $pll_gates] != 2 * $lanes} {
    error "dmt_dsp.sdc: found [llength $pll_gates] PLL leg gates, not [expr {2 * $lanes}]"
  }
  set_disable_timing -from CLK -to GCLK $pll_gates
} else {
  set_case_analysis 0 [get_ports scan_clk]
}

# resets and crossings

set_input_delay -clock $fabric 0 [get_ports {fab_rst_n phy_rst_n}]

# fab_rst_n and phy_rst_n assert asynchronously and are released through
# reset synchronizers. The bound keeps their trees within one lane period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {fab_rst_n phy_rst_n}]
set_false_path -hold -from [get_ports {fab_rst_n phy_rst_n}]

# PHY rate handshake: the delays only give each port a clock
set rate_requests [get_ports phy_rate_?]
set rate_acks [get_ports phy_rate_ack_*]
set_output_delay -clock $fabric 0 $rate_requests
set_input_delay -clock $fabric 0 $rate_acks

# phy_rate_N is a level from u_port_N.u_phy_rate.request that the PHY reads
# through its own synchronizer. phy_rate_ack_N is a level from the PHY that
# u_port_N.u_phy_rate.u_ack_sync takes, and lane N's control synchronizer
# through the lane's rate_ack pin. Each bound keeps the wire within the 400 of
# a crossing within the top, so the level is at the pin or at the
# synchronizer within 400 of its edge, and neither has a hold check.
set_max_delay 400 -ignore_clock_latency -to $rate_requests
set_false_path -hold -to $rate_requests
set_max_delay 400 -ignore_clock_latency -from $rate_acks
set_false_path -hold -from $rate_acks

# Every signal that crosses between clocks ends at the first stage of a
# synchronizer, at the top or inside a lane. Each Gray word and level must
# settle within one period of the faster clock (888.9). A crossing within the
# top has 400 of it. In shift scan_clk runs every flop but those of the lane
# clock switches, so only the switches' synchronizers take crossings there.
set first_stages {}
foreach cell [get_cells {*.stage1?*}] {
  if {$mode eq "shift" && ![string match *u_lane_clock* [get_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] eq "D"} { lappend first_stages $pin }
  }
}
set_max_delay 400 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Each lane gates its DAC port with lane_rst_n, which forces 0 while the
# lane is in reset and opens while the DAC flop is still held at 0 for 22
# lane cycles, so no edge of the reset is ever sampled at the port.
set_false_path -through [get_pins u_lane_*/lane_rst_n] -to [get_ports dac_data_*]

# A crossing into or out of a lane has the whole period, from the launching
# flop to the first stage, and the top takes what the lane leaves. The lane's
# view counts the lane's own part: its path from an input pin to its
# synchronizer as a setup check at the pin, and its clock tree and launch path
# in the arcs to its outputs. The lane bounds those paths to 400 ps itself.
# lane_rst_n comes from u_reset_ctrl.lane_release through the reset gate in the strip,
# and the bound from fab_rst_n and phy_rst_n above still holds on their paths
# to the same pins.
set lane_outputs [get_pins "u_lane_*/sts_* u_lane_*/tx_rptr* u_lane_*/rx_wptr* u_lane_*/rate_sel"]
set_max_delay 888.9 -ignore_clock_latency -through $lane_outputs -to $first_stages
if {$mode ne "shift"} {
  set lane_inputs [get_pins "u_lane_*/ctl_* u_lane_*/tx_wptr* u_lane_*/rx_rptr* u_lane_*/lane_rst_n"]
  set_max_delay 888.9 -ignore_clock_latency -to $lane_inputs
  set_false_path -hold -to $lane_inputs

  # cfg_* are quasi-static: software changes them only while the lane is
  # disabled or in reset, so they settle long before the lane leaves reset
  set lane_config [get_pins "u_lane_*/cfg_*"]
  set_max_delay 888.9 -ignore_clock_latency -to $lane_config
  set_false_path -hold -to $lane_config
}
