include = "signoff/dmt_dsp.limits.toml"
design = "designs/dmt_dsp.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow, after synthesis"

# layout files and modes of the top's flow
[files]
synth = "build/synth/dmt_dsp.v"
def = "build/top/final.def"
gds = "build/top/dmt_dsp.gds"

# the hardened lane, by the views of its routed layout
[[macro]]
name = "dmt_lane"
lef = "build/lane/views/dmt_lane.lef"
gds = "build/lane/dmt_lane.gds"
lib = { SS = "build/lane/views/dmt_lane_SS.lib", TT = "build/lane/views/dmt_lane_TT.lib", FF = "build/lane/views/dmt_lane_FF.lib" }

[[mode]]
name = "full"
sdc = ["constraints/dmt_dsp.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/dmt_dsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_dsp.sdc"]

# crossings between the fabric, the PLLs and the lanes
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.rate_sel", "u_lane_*.rx_wptr", "u_lane_*.tx_rptr", "u_lane_*.sts_*", "u_port_*.u_phy_rate.clock_rate", "u_port_*.u_lane_clock.open_a", "u_port_*.u_lane_clock.open_b", "u_regs.lane_enable"]
reason = "Gray FIFO pointers and status levels from each lane, the rate a lane asks for, the rate that each clock switch is set to, each leg's open flop and the lane enables, each bit through sync_2ff, or sync_2ff_clr where phy_rst_n clears it"

[[crossing]]
scheme = "other"
from = ["phy_rate_ack_*"]
to = ["u_lane_*.rate_ack"]
reason = "the PHY's rate acknowledge, a level that each lane takes through sync_2ff inside, which the lane's own run lists"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_ack_*"]
to = ["u_port_*.u_phy_rate.u_ack_sync.stage*"]
reason = "the PHY's rate acknowledge, an asynchronous level (Interface, Top ports), through sync_2ff on fab_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_reset_ctrl.u_fab_sync.stage*"]
reason = "the fabric reset asserts asynchronously and is released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_port_*.u_lane_clock.u_run_sync_a.stage*", "u_port_*.u_lane_clock.u_run_sync_b.stage*", "u_reset_ctrl.u_phy_sync.stage*"]
reason = "the PHY reset clears each switch's run synchronizers, which close the legs at their next edges, and is released to the fabric through reset_sync"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_reset_ctrl.host_open"]
reason = "host_open, which gates ahb_hreadyout, s_axis_tready, m_axis_tvalid and irq, clears with fab_rst_n and is set from the fabric reset synchronizer's output, which is still 0 when fab_rst_n rises, so it opens one fab_clk edge after the fabric leaves reset"

[[crossing]]
scheme = "other"
from = ["u_reset_ctrl.lane_release"]
to = ["dac_data_*"]
reason = "each lane gates its DAC port with lane_rst_n, which forces 0 while the lane is in reset and opens while the DAC flop is still held at 0 for 22 lane cycles, so no edge of the reset reaches the converter"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "phy_rst_n", "u_reset_ctrl.lane_release"]
to = ["u_lane_*.lane_rst_n"]
reason = "each lane's reset asserts asynchronously and is released through the lane's own reset synchronizer, which the lane's own run lists"

[[crossing]]
scheme = "other"
from = ["u_regs.ctl_rate", "u_regs.ctl_rx_restart", "u_regs.ctl_tx_train", "u_port_*.u_tx_mapper.wptr_gray", "u_port_*.u_rx_demapper.rptr_gray"]
to = ["u_lane_*.ctl_*", "u_lane_*.tx_wptr", "u_lane_*.rx_rptr"]
reason = "fabric levels and Gray FIFO pointers that each lane takes through sync_2ff inside, which the lane's own run lists"

[[crossing]]
scheme = "static"
from = ["u_regs.rx_bitload", "u_regs.train"]
to = ["u_lane_*.cfg_*"]
reason = "configuration registers that software changes only while the lane is disabled or in reset (Interface, Lane control)"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_lane_*.scan_out"]
to = ["u_lane_*.scan_in", "scan_out"]
reason = "the lanes' scan chains carry nothing outside shift, where scan_en is 0, and in shift every flop they reach runs on scan_clk"

# what the register file leaves unread or constant (Interface, Registers)
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "ahb_hresp is always low (OKAY)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "the slave decodes ahb_haddr[11:2] and defines only 32-bit accesses, so neither the byte address nor the size is read"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ and SEQ alike, which share ahb_htrans[1], and IDLE and BUSY, with that bit low, start none"

# The shift hold on the scan inputs into the lanes comes back to the 8 ps of
# the layouts before release 1.0 (2.3 ps in release 1.0).
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

# The PLLs keep running in shift, where only the lane clock switches' own
# flops use them, with the periods and margins of full and reduced.
[[timing.clock]]
name = ["pll_a"]
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["pll_b"]
modes = ["shift"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.0400]

# shift gives every data port a fifth of the scan clock's period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# feed points of the top's grid, as flow/top/1_floorplan.tcl writes them to
# build/top/power_sources.toml: every 40 um along each M7 strap
[power]
sources.VDD = [
  ["M7", 3.088, 20.000],
  ["M7", 3.088, 60.000],
  ["M7", 3.088, 100.000],
  ["M7", 3.088, 140.000],
  ["M7", 3.088, 180.000],
  ["M7", 3.088, 220.000],
  ["M7", 3.088, 260.000],
  ["M7", 13.968, 20.000],
  ["M7", 13.968, 60.000],
  ["M7", 13.968, 100.000],
  ["M7", 13.968, 140.000],
  ["M7", 13.968, 180.000],
  ["M7", 13.968, 220.000],
  ["M7", 13.968, 260.000],
  ["M7", 24.848, 20.000],
  ["M7", 24.848, 60.000],
  ["M7", 24.848, 100.000],
  ["M7", 24.848, 140.000],
  ["M7", 24.848, 180.000],
  ["M7", 24.848, 220.000],
  ["M7", 24.848, 260.000],
  ["M7", 35.728, 20.000],
  ["M7", 35.728, 60.000],
  ["M7", 35.728, 100.000],
  ["M7", 35.728, 140.000],
  ["M7", 35.728, 180.000],
  ["M7", 35.728, 220.000],
  ["M7", 35.728, 260.000],
  ["M7", 46.608, 20.000],
  ["M7", 46.608, 60.000],
  ["M7", 46.608, 100.000],
  ["M7", 46.608, 140.000],
  ["M7", 46.608, 180.000],
  ["M7", 46.608, 220.000],
  ["M7", 46.608, 260.000],
  ["M7", 57.488, 20.000],
  ["M7", 57.488, 60.000],
  ["M7", 57.488, 100.000],
  ["M7", 57.488, 140.000],
  ["M7", 57.488, 180.000],
  ["M7", 57.488, 220.000],
  ["M7", 57.488, 260.000],
  ["M7", 68.368, 20.000],
  ["M7", 68.368, 60.000],
  ["M7", 68.368, 100.000],
  ["M7", 68.368, 140.000],
  ["M7", 68.368, 180.000],
  ["M7", 68.368, 220.000],
  ["M7", 68.368, 260.000],
  ["M7", 79.248, 20.000],
  ["M7", 79.248, 60.000],
  ["M7", 79.248, 100.000],
  ["M7", 79.248, 140.000],
  ["M7", 79.248, 180.000],
  ["M7", 79.248, 220.000],
  ["M7", 79.248, 260.000],
  ["M7", 90.128, 20.000],
  ["M7", 90.128, 60.000],
  ["M7", 90.128, 100.000],
  ["M7", 90.128, 140.000],
  ["M7", 90.128, 180.000],
  ["M7", 90.128, 220.000],
  ["M7", 90.128, 260.000],
  ["M7", 101.008, 20.000],
  ["M7", 101.008, 60.000],
  ["M7", 101.008, 100.000],
  ["M7", 101.008, 140.000],
  ["M7", 101.008, 180.000],
  ["M7", 101.008, 220.000],
  ["M7", 101.008, 260.000],
  ["M7", 111.888, 20.000],
  ["M7", 111.888, 60.000],
  ["M7", 111.888, 100.000],
  ["M7", 111.888, 140.000],
  ["M7", 111.888, 180.000],
  ["M7", 111.888, 220.000],
  ["M7", 111.888, 260.000],
  ["M7", 122.768, 20.000],
  ["M7", 122.768, 60.000],
  ["M7", 122.768, 100.000],
  ["M7", 122.768, 140.000],
  ["M7", 122.768, 180.000],
  ["M7", 122.768, 220.000],
  ["M7", 122.768, 260.000],
  ["M7", 133.648, 20.000],
  ["M7", 133.648, 60.000],
  ["M7", 133.648, 100.000],
  ["M7", 133.648, 140.000],
  ["M7", 133.648, 180.000],
  ["M7", 133.648, 220.000],
  ["M7", 133.648, 260.000],
  ["M7", 144.528, 20.000],
  ["M7", 144.528, 60.000],
  ["M7", 144.528, 100.000],
  ["M7", 144.528, 140.000],
  ["M7", 144.528, 180.000],
  ["M7", 144.528, 220.000],
  ["M7", 144.528, 260.000],
  ["M7", 155.408, 20.000],
  ["M7", 155.408, 60.000],
  ["M7", 155.408, 100.000],
  ["M7", 155.408, 140.000],
  ["M7", 155.408, 180.000],
  ["M7", 155.408, 220.000],
  ["M7", 155.408, 260.000],
  ["M7", 166.288, 20.000],
  ["M7", 166.288, 60.000],
  ["M7", 166.288, 100.000],
  ["M7", 166.288, 140.000],
  ["M7", 166.288, 180.000],
  ["M7", 166.288, 220.000],
  ["M7", 166.288, 260.000],
  ["M7", 177.168, 20.000],
  ["M7", 177.168, 60.000],
  ["M7", 177.168, 100.000],
  ["M7", 177.168, 140.000],
  ["M7", 177.168, 180.000],
  ["M7", 177.168, 220.000],
  ["M7", 177.168, 260.000],
  ["M7", 188.048, 20.000],
  ["M7", 188.048, 60.000],
  ["M7", 188.048, 100.000],
  ["M7", 188.048, 140.000],
  ["M7", 188.048, 180.000],
  ["M7", 188.048, 220.000],
  ["M7", 188.048, 260.000],
  ["M7", 198.928, 20.000],
  ["M7", 198.928, 60.000],
  ["M7", 198.928, 100.000],
  ["M7", 198.928, 140.000],
  ["M7", 198.928, 180.000],
  ["M7", 198.928, 220.000],
  ["M7", 198.928, 260.000],
  ["M7", 209.808, 20.000],
  ["M7", 209.808, 60.000],
  ["M7", 209.808, 100.000],
  ["M7", 209.808, 140.000],
  ["M7", 209.808, 180.000],
  ["M7", 209.808, 220.000],
  ["M7", 209.808, 260.000],
  ["M7", 220.688, 20.000],
  ["M7", 220.688, 60.000],
  ["M7", 220.688, 100.000],
  ["M7", 220.688, 140.000],
  ["M7", 220.688, 180.000],
  ["M7", 220.688, 220.000],
  ["M7", 220.688, 260.000],
  ["M7", 231.568, 20.000],
  ["M7", 231.568, 60.000],
  ["M7", 231.568, 100.000],
  ["M7", 231.568, 140.000],
  ["M7", 231.568, 180.000],
  ["M7", 231.568, 220.000],
  ["M7", 231.568, 260.000],
  ["M7", 242.448, 20.000],
  ["M7", 242.448, 60.000],
  ["M7", 242.448, 100.000],
  ["M7", 242.448, 140.000],
  ["M7", 242.448, 180.000],
  ["M7", 242.448, 220.000],
  ["M7", 242.448, 260.000],
  ["M7", 253.328, 20.000],
  ["M7", 253.328, 60.000],
  ["M7", 253.328, 100.000],
  ["M7", 253.328, 140.000],
  ["M7", 253.328, 180.000],
  ["M7", 253.328, 220.000],
  ["M7", 253.328, 260.000],
  ["M7", 264.208, 20.000],
  ["M7", 264.208, 60.000],
  ["M7", 264.208, 100.000],
  ["M7", 264.208, 140.000],
  ["M7", 264.208, 180.000],
  ["M7", 264.208, 220.000],
  ["M7", 264.208, 260.000],
  ["M7", 275.088, 20.000],
  ["M7", 275.088, 60.000],
  ["M7", 275.088, 100.000],
  ["M7", 275.088, 140.000],
  ["M7", 275.088, 180.000],
  ["M7", 275.088, 220.000],
  ["M7", 275.088, 260.000],
  ["M7", 285.968, 20.000],
  ["M7", 285.968, 60.000],
  ["M7", 285.968, 100.000],
  ["M7", 285.968, 140.000],
  ["M7", 285.968, 180.000],
  ["M7", 285.968, 220.000],
  ["M7", 285.968, 260.000],
  ["M7", 296.848, 20.000],
  ["M7", 296.848, 60.000],
  ["M7", 296.848, 100.000],
  ["M7", 296.848, 140.000],
  ["M7", 296.848, 180.000],
  ["M7", 296.848, 220.000],
  ["M7", 296.848, 260.000],
  ["M7", 307.728, 20.000],
  ["M7", 307.728, 60.000],
  ["M7", 307.728, 100.000],
  ["M7", 307.728, 140.000],
  ["M7", 307.728, 180.000],
  ["M7", 307.728, 220.000],
  ["M7", 307.728, 260.000],
  ["M7", 318.608, 20.000],
  ["M7", 318.608, 60.000],
  ["M7", 318.608, 100.000],
  ["M7", 318.608, 140.000],
  ["M7", 318.608, 180.000],
  ["M7", 318.608, 220.000],
  ["M7", 318.608, 260.000],
  ["M7", 329.488, 20.000],
  ["M7", 329.488, 60.000],
  ["M7", 329.488, 100.000],
  ["M7", 329.488, 140.000],
  ["M7", 329.488, 180.000],
  ["M7", 329.488, 220.000],
  ["M7", 329.488, 260.000],
  ["M7", 340.368, 20.000],
  ["M7", 340.368, 60.000],
  ["M7", 340.368, 100.000],
  ["M7", 340.368, 140.000],
  ["M7", 340.368, 180.000],
  ["M7", 340.368, 220.000],
  ["M7", 340.368, 260.000],
  ["M7", 351.248, 20.000],
  ["M7", 351.248, 60.000],
  ["M7", 351.248, 100.000],
  ["M7", 351.248, 140.000],
  ["M7", 351.248, 180.000],
  ["M7", 351.248, 220.000],
  ["M7", 351.248, 260.000],
  ["M7", 362.128, 20.000],
  ["M7", 362.128, 60.000],
  ["M7", 362.128, 100.000],
  ["M7", 362.128, 140.000],
  ["M7", 362.128, 180.000],
  ["M7", 362.128, 220.000],
  ["M7", 362.128, 260.000],
  ["M7", 373.008, 20.000],
  ["M7", 373.008, 60.000],
  ["M7", 373.008, 100.000],
  ["M7", 373.008, 140.000],
  ["M7", 373.008, 180.000],
  ["M7", 373.008, 220.000],
  ["M7", 373.008, 260.000],
  ["M7", 383.888, 20.000],
  ["M7", 383.888, 60.000],
  ["M7", 383.888, 100.000],
  ["M7", 383.888, 140.000],
  ["M7", 383.888, 180.000],
  ["M7", 383.888, 220.000],
  ["M7", 383.888, 260.000],
  ["M7", 394.768, 20.000],
  ["M7", 394.768, 60.000],
  ["M7", 394.768, 100.000],
  ["M7", 394.768, 140.000],
  ["M7", 394.768, 180.000],
  ["M7", 394.768, 220.000],
  ["M7", 394.768, 260.000],
  ["M7", 405.648, 20.000],
  ["M7", 405.648, 60.000],
  ["M7", 405.648, 100.000],
  ["M7", 405.648, 140.000],
  ["M7", 405.648, 180.000],
  ["M7", 405.648, 220.000],
  ["M7", 405.648, 260.000],
  ["M7", 416.528, 20.000],
  ["M7", 416.528, 60.000],
  ["M7", 416.528, 100.000],
  ["M7", 416.528, 140.000],
  ["M7", 416.528, 180.000],
  ["M7", 416.528, 220.000],
  ["M7", 416.528, 260.000],
  ["M7", 427.408, 20.000],
  ["M7", 427.408, 60.000],
  ["M7", 427.408, 100.000],
  ["M7", 427.408, 140.000],
  ["M7", 427.408, 180.000],
  ["M7", 427.408, 220.000],
  ["M7", 427.408, 260.000],
  ["M7", 438.288, 20.000],
  ["M7", 438.288, 60.000],
  ["M7", 438.288, 100.000],
  ["M7", 438.288, 140.000],
  ["M7", 438.288, 180.000],
  ["M7", 438.288, 220.000],
  ["M7", 438.288, 260.000],
  ["M7", 449.168, 20.000],
  ["M7", 449.168, 60.000],
  ["M7", 449.168, 100.000],
  ["M7", 449.168, 140.000],
  ["M7", 449.168, 180.000],
  ["M7", 449.168, 220.000],
  ["M7", 449.168, 260.000],
  ["M7", 460.048, 20.000],
  ["M7", 460.048, 60.000],
  ["M7", 460.048, 100.000],
  ["M7", 460.048, 140.000],
  ["M7", 460.048, 180.000],
  ["M7", 460.048, 220.000],
  ["M7", 460.048, 260.000],
  ["M7", 470.928, 20.000],
  ["M7", 470.928, 60.000],
  ["M7", 470.928, 100.000],
  ["M7", 470.928, 140.000],
  ["M7", 470.928, 180.000],
  ["M7", 470.928, 220.000],
  ["M7", 470.928, 260.000],
  ["M7", 481.808, 20.000],
  ["M7", 481.808, 60.000],
  ["M7", 481.808, 100.000],
  ["M7", 481.808, 140.000],
  ["M7", 481.808, 180.000],
  ["M7", 481.808, 220.000],
  ["M7", 481.808, 260.000],
  ["M7", 492.688, 20.000],
  ["M7", 492.688, 60.000],
  ["M7", 492.688, 100.000],
  ["M7", 492.688, 140.000],
  ["M7", 492.688, 180.000],
  ["M7", 492.688, 220.000],
  ["M7", 492.688, 260.000],
  ["M7", 503.568, 20.000],
  ["M7", 503.568, 60.000],
  ["M7", 503.568, 100.000],
  ["M7", 503.568, 140.000],
  ["M7", 503.568, 180.000],
  ["M7", 503.568, 220.000],
  ["M7", 503.568, 260.000],
  ["M7", 514.448, 20.000],
  ["M7", 514.448, 60.000],
  ["M7", 514.448, 100.000],
  ["M7", 514.448, 140.000],
  ["M7", 514.448, 180.000],
  ["M7", 514.448, 220.000],
  ["M7", 514.448, 260.000],
  ["M7", 525.328, 20.000],
  ["M7", 525.328, 60.000],
  ["M7", 525.328, 100.000],
  ["M7", 525.328, 140.000],
  ["M7", 525.328, 180.000],
  ["M7", 525.328, 220.000],
  ["M7", 525.328, 260.000],
  ["M7", 536.208, 20.000],
  ["M7", 536.208, 60.000],
  ["M7", 536.208, 100.000],
  ["M7", 536.208, 140.000],
  ["M7", 536.208, 180.000],
  ["M7", 536.208, 220.000],
  ["M7", 536.208, 260.000],
  ["M7", 547.088, 20.000],
  ["M7", 547.088, 60.000],
  ["M7", 547.088, 100.000],
  ["M7", 547.088, 140.000],
  ["M7", 547.088, 180.000],
  ["M7", 547.088, 220.000],
  ["M7", 547.088, 260.000],
  ["M7", 557.968, 20.000],
  ["M7", 557.968, 60.000],
  ["M7", 557.968, 100.000],
  ["M7", 557.968, 140.000],
  ["M7", 557.968, 180.000],
  ["M7", 557.968, 220.000],
  ["M7", 557.968, 260.000],
  ["M7", 568.848, 20.000],
  ["M7", 568.848, 60.000],
  ["M7", 568.848, 100.000],
  ["M7", 568.848, 140.000],
  ["M7", 568.848, 180.000],
  ["M7", 568.848, 220.000],
  ["M7", 568.848, 260.000],
  ["M7", 579.728, 20.000],
  ["M7", 579.728, 60.000],
  ["M7", 579.728, 100.000],
  ["M7", 579.728, 140.000],
  ["M7", 579.728, 180.000],
  ["M7", 579.728, 220.000],
  ["M7", 579.728, 260.000],
  ["M7", 590.608, 20.000],
  ["M7", 590.608, 60.000],
  ["M7", 590.608, 100.000],
  ["M7", 590.608, 140.000],
  ["M7", 590.608, 180.000],
  ["M7", 590.608, 220.000],
  ["M7", 590.608, 260.000],
  ["M7", 601.488, 20.000],
  ["M7", 601.488, 60.000],
  ["M7", 601.488, 100.000],
  ["M7", 601.488, 140.000],
  ["M7", 601.488, 180.000],
  ["M7", 601.488, 220.000],
  ["M7", 601.488, 260.000],
  ["M7", 612.368, 20.000],
  ["M7", 612.368, 60.000],
  ["M7", 612.368, 100.000],
  ["M7", 612.368, 140.000],
  ["M7", 612.368, 180.000],
  ["M7", 612.368, 220.000],
  ["M7", 612.368, 260.000],
  ["M7", 623.248, 20.000],
  ["M7", 623.248, 60.000],
  ["M7", 623.248, 100.000],
  ["M7", 623.248, 140.000],
  ["M7", 623.248, 180.000],
  ["M7", 623.248, 220.000],
  ["M7", 623.248, 260.000],
  ["M7", 634.128, 20.000],
  ["M7", 634.128, 60.000],
  ["M7", 634.128, 100.000],
  ["M7", 634.128, 140.000],
  ["M7", 634.128, 180.000],
  ["M7", 634.128, 220.000],
  ["M7", 634.128, 260.000],
  ["M7", 645.008, 20.000],
  ["M7", 645.008, 60.000],
  ["M7", 645.008, 100.000],
  ["M7", 645.008, 140.000],
  ["M7", 645.008, 180.000],
  ["M7", 645.008, 220.000],
  ["M7", 645.008, 260.000],
  ["M7", 655.888, 20.000],
  ["M7", 655.888, 60.000],
  ["M7", 655.888, 100.000],
  ["M7", 655.888, 140.000],
  ["M7", 655.888, 180.000],
  ["M7", 655.888, 220.000],
  ["M7", 655.888, 260.000],
  ["M7", 666.768, 20.000],
  ["M7", 666.768, 60.000],
  ["M7", 666.768, 100.000],
  ["M7", 666.768, 140.000],
  ["M7", 666.768, 180.000],
  ["M7", 666.768, 220.000],
  ["M7", 666.768, 260.000],
  ["M7", 677.648, 20.000],
  ["M7", 677.648, 60.000],
  ["M7", 677.648, 100.000],
  ["M7", 677.648, 140.000],
  ["M7", 677.648, 180.000],
  ["M7", 677.648, 220.000],
  ["M7", 677.648, 260.000],
  ["M7", 688.528, 20.000],
  ["M7", 688.528, 60.000],
  ["M7", 688.528, 100.000],
  ["M7", 688.528, 140.000],
  ["M7", 688.528, 180.000],
  ["M7", 688.528, 220.000],
  ["M7", 688.528, 260.000],
  ["M7", 699.408, 20.000],
  ["M7", 699.408, 60.000],
  ["M7", 699.408, 100.000],
  ["M7", 699.408, 140.000],
  ["M7", 699.408, 180.000],
  ["M7", 699.408, 220.000],
  ["M7", 699.408, 260.000],
  ["M7", 710.288, 20.000],
  ["M7", 710.288, 60.000],
  ["M7", 710.288, 100.000],
  ["M7", 710.288, 140.000],
  ["M7", 710.288, 180.000],
  ["M7", 710.288, 220.000],
  ["M7", 710.288, 260.000],
  ["M7", 721.168, 20.000],
  ["M7", 721.168, 60.000],
  ["M7", 721.168, 100.000],
  ["M7", 721.168, 140.000],
  ["M7", 721.168, 180.000],
  ["M7", 721.168, 220.000],
  ["M7", 721.168, 260.000],
  ["M7", 732.048, 20.000],
  ["M7", 732.048, 60.000],
  ["M7", 732.048, 100.000],
  ["M7", 732.048, 140.000],
  ["M7", 732.048, 180.000],
  ["M7", 732.048, 220.000],
  ["M7", 732.048, 260.000],
  ["M7", 742.928, 20.000],
  ["M7", 742.928, 60.000],
  ["M7", 742.928, 100.000],
  ["M7", 742.928, 140.000],
  ["M7", 742.928, 180.000],
  ["M7", 742.928, 220.000],
  ["M7", 742.928, 260.000],
  ["M7", 753.808, 20.000],
  ["M7", 753.808, 60.000],
  ["M7", 753.808, 100.000],
  ["M7", 753.808, 140.000],
  ["M7", 753.808, 180.000],
  ["M7", 753.808, 220.000],
  ["M7", 753.808, 260.000],
  ["M7", 764.688, 20.000],
  ["M7", 764.688, 60.000],
  ["M7", 764.688, 100.000],
  ["M7", 764.688, 140.000],
  ["M7", 764.688, 180.000],
  ["M7", 764.688, 220.000],
  ["M7", 764.688, 260.000],
  ["M7", 775.568, 20.000],
  ["M7", 775.568, 60.000],
  ["M7", 775.568, 100.000],
  ["M7", 775.568, 140.000],
  ["M7", 775.568, 180.000],
  ["M7", 775.568, 220.000],
  ["M7", 775.568, 260.000]
]
sources.VSS = [
  ["M7", 2.000, 20.000],
  ["M7", 2.000, 60.000],
  ["M7", 2.000, 100.000],
  ["M7", 2.000, 140.000],
  ["M7", 2.000, 180.000],
  ["M7", 2.000, 220.000],
  ["M7", 2.000, 260.000],
  ["M7", 12.880, 20.000],
  ["M7", 12.880, 60.000],
  ["M7", 12.880, 100.000],
  ["M7", 12.880, 140.000],
  ["M7", 12.880, 180.000],
  ["M7", 12.880, 220.000],
  ["M7", 12.880, 260.000],
  ["M7", 23.760, 20.000],
  ["M7", 23.760, 60.000],
  ["M7", 23.760, 100.000],
  ["M7", 23.760, 140.000],
  ["M7", 23.760, 180.000],
  ["M7", 23.760, 220.000],
  ["M7", 23.760, 260.000],
  ["M7", 34.640, 20.000],
  ["M7", 34.640, 60.000],
  ["M7", 34.640, 100.000],
  ["M7", 34.640, 140.000],
  ["M7", 34.640, 180.000],
  ["M7", 34.640, 220.000],
  ["M7", 34.640, 260.000],
  ["M7", 45.520, 20.000],
  ["M7", 45.520, 60.000],
  ["M7", 45.520, 100.000],
  ["M7", 45.520, 140.000],
  ["M7", 45.520, 180.000],
  ["M7", 45.520, 220.000],
  ["M7", 45.520, 260.000],
  ["M7", 56.400, 20.000],
  ["M7", 56.400, 60.000],
  ["M7", 56.400, 100.000],
  ["M7", 56.400, 140.000],
  ["M7", 56.400, 180.000],
  ["M7", 56.400, 220.000],
  ["M7", 56.400, 260.000],
  ["M7", 67.280, 20.000],
  ["M7", 67.280, 60.000],
  ["M7", 67.280, 100.000],
  ["M7", 67.280, 140.000],
  ["M7", 67.280, 180.000],
  ["M7", 67.280, 220.000],
  ["M7", 67.280, 260.000],
  ["M7", 78.160, 20.000],
  ["M7", 78.160, 60.000],
  ["M7", 78.160, 100.000],
  ["M7", 78.160, 140.000],
  ["M7", 78.160, 180.000],
  ["M7", 78.160, 220.000],
  ["M7", 78.160, 260.000],
  ["M7", 89.040, 20.000],
  ["M7", 89.040, 60.000],
  ["M7", 89.040, 100.000],
  ["M7", 89.040, 140.000],
  ["M7", 89.040, 180.000],
  ["M7", 89.040, 220.000],
  ["M7", 89.040, 260.000],
  ["M7", 99.920, 20.000],
  ["M7", 99.920, 60.000],
  ["M7", 99.920, 100.000],
  ["M7", 99.920, 140.000],
  ["M7", 99.920, 180.000],
  ["M7", 99.920, 220.000],
  ["M7", 99.920, 260.000],
  ["M7", 110.800, 20.000],
  ["M7", 110.800, 60.000],
  ["M7", 110.800, 100.000],
  ["M7", 110.800, 140.000],
  ["M7", 110.800, 180.000],
  ["M7", 110.800, 220.000],
  ["M7", 110.800, 260.000],
  ["M7", 121.680, 20.000],
  ["M7", 121.680, 60.000],
  ["M7", 121.680, 100.000],
  ["M7", 121.680, 140.000],
  ["M7", 121.680, 180.000],
  ["M7", 121.680, 220.000],
  ["M7", 121.680, 260.000],
  ["M7", 132.560, 20.000],
  ["M7", 132.560, 60.000],
  ["M7", 132.560, 100.000],
  ["M7", 132.560, 140.000],
  ["M7", 132.560, 180.000],
  ["M7", 132.560, 220.000],
  ["M7", 132.560, 260.000],
  ["M7", 143.440, 20.000],
  ["M7", 143.440, 60.000],
  ["M7", 143.440, 100.000],
  ["M7", 143.440, 140.000],
  ["M7", 143.440, 180.000],
  ["M7", 143.440, 220.000],
  ["M7", 143.440, 260.000],
  ["M7", 154.320, 20.000],
  ["M7", 154.320, 60.000],
  ["M7", 154.320, 100.000],
  ["M7", 154.320, 140.000],
  ["M7", 154.320, 180.000],
  ["M7", 154.320, 220.000],
  ["M7", 154.320, 260.000],
  ["M7", 165.200, 20.000],
  ["M7", 165.200, 60.000],
  ["M7", 165.200, 100.000],
  ["M7", 165.200, 140.000],
  ["M7", 165.200, 180.000],
  ["M7", 165.200, 220.000],
  ["M7", 165.200, 260.000],
  ["M7", 176.080, 20.000],
  ["M7", 176.080, 60.000],
  ["M7", 176.080, 100.000],
  ["M7", 176.080, 140.000],
  ["M7", 176.080, 180.000],
  ["M7", 176.080, 220.000],
  ["M7", 176.080, 260.000],
  ["M7", 186.960, 20.000],
  ["M7", 186.960, 60.000],
  ["M7", 186.960, 100.000],
  ["M7", 186.960, 140.000],
  ["M7", 186.960, 180.000],
  ["M7", 186.960, 220.000],
  ["M7", 186.960, 260.000],
  ["M7", 197.840, 20.000],
  ["M7", 197.840, 60.000],
  ["M7", 197.840, 100.000],
  ["M7", 197.840, 140.000],
  ["M7", 197.840, 180.000],
  ["M7", 197.840, 220.000],
  ["M7", 197.840, 260.000],
  ["M7", 208.720, 20.000],
  ["M7", 208.720, 60.000],
  ["M7", 208.720, 100.000],
  ["M7", 208.720, 140.000],
  ["M7", 208.720, 180.000],
  ["M7", 208.720, 220.000],
  ["M7", 208.720, 260.000],
  ["M7", 219.600, 20.000],
  ["M7", 219.600, 60.000],
  ["M7", 219.600, 100.000],
  ["M7", 219.600, 140.000],
  ["M7", 219.600, 180.000],
  ["M7", 219.600, 220.000],
  ["M7", 219.600, 260.000],
  ["M7", 230.480, 20.000],
  ["M7", 230.480, 60.000],
  ["M7", 230.480, 100.000],
  ["M7", 230.480, 140.000],
  ["M7", 230.480, 180.000],
  ["M7", 230.480, 220.000],
  ["M7", 230.480, 260.000],
  ["M7", 241.360, 20.000],
  ["M7", 241.360, 60.000],
  ["M7", 241.360, 100.000],
  ["M7", 241.360, 140.000],
  ["M7", 241.360, 180.000],
  ["M7", 241.360, 220.000],
  ["M7", 241.360, 260.000],
  ["M7", 252.240, 20.000],
  ["M7", 252.240, 60.000],
  ["M7", 252.240, 100.000],
  ["M7", 252.240, 140.000],
  ["M7", 252.240, 180.000],
  ["M7", 252.240, 220.000],
  ["M7", 252.240, 260.000],
  ["M7", 263.120, 20.000],
  ["M7", 263.120, 60.000],
  ["M7", 263.120, 100.000],
  ["M7", 263.120, 140.000],
  ["M7", 263.120, 180.000],
  ["M7", 263.120, 220.000],
  ["M7", 263.120, 260.000],
  ["M7", 274.000, 20.000],
  ["M7", 274.000, 60.000],
  ["M7", 274.000, 100.000],
  ["M7", 274.000, 140.000],
  ["M7", 274.000, 180.000],
  ["M7", 274.000, 220.000],
  ["M7", 274.000, 260.000],
  ["M7", 284.880, 20.000],
  ["M7", 284.880, 60.000],
  ["M7", 284.880, 100.000],
  ["M7", 284.880, 140.000],
  ["M7", 284.880, 180.000],
  ["M7", 284.880, 220.000],
  ["M7", 284.880, 260.000],
  ["M7", 295.760, 20.000],
  ["M7", 295.760, 60.000],
  ["M7", 295.760, 100.000],
  ["M7", 295.760, 140.000],
  ["M7", 295.760, 180.000],
  ["M7", 295.760, 220.000],
  ["M7", 295.760, 260.000],
  ["M7", 306.640, 20.000],
  ["M7", 306.640, 60.000],
  ["M7", 306.640, 100.000],
  ["M7", 306.640, 140.000],
  ["M7", 306.640, 180.000],
  ["M7", 306.640, 220.000],
  ["M7", 306.640, 260.000],
  ["M7", 317.520, 20.000],
  ["M7", 317.520, 60.000],
  ["M7", 317.520, 100.000],
  ["M7", 317.520, 140.000],
  ["M7", 317.520, 180.000],
  ["M7", 317.520, 220.000],
  ["M7", 317.520, 260.000],
  ["M7", 328.400, 20.000],
  ["M7", 328.400, 60.000],
  ["M7", 328.400, 100.000],
  ["M7", 328.400, 140.000],
  ["M7", 328.400, 180.000],
  ["M7", 328.400, 220.000],
  ["M7", 328.400, 260.000],
  ["M7", 339.280, 20.000],
  ["M7", 339.280, 60.000],
  ["M7", 339.280, 100.000],
  ["M7", 339.280, 140.000],
  ["M7", 339.280, 180.000],
  ["M7", 339.280, 220.000],
  ["M7", 339.280, 260.000],
  ["M7", 350.160, 20.000],
  ["M7", 350.160, 60.000],
  ["M7", 350.160, 100.000],
  ["M7", 350.160, 140.000],
  ["M7", 350.160, 180.000],
  ["M7", 350.160, 220.000],
  ["M7", 350.160, 260.000],
  ["M7", 361.040, 20.000],
  ["M7", 361.040, 60.000],
  ["M7", 361.040, 100.000],
  ["M7", 361.040, 140.000],
  ["M7", 361.040, 180.000],
  ["M7", 361.040, 220.000],
  ["M7", 361.040, 260.000],
  ["M7", 371.920, 20.000],
  ["M7", 371.920, 60.000],
  ["M7", 371.920, 100.000],
  ["M7", 371.920, 140.000],
  ["M7", 371.920, 180.000],
  ["M7", 371.920, 220.000],
  ["M7", 371.920, 260.000],
  ["M7", 382.800, 20.000],
  ["M7", 382.800, 60.000],
  ["M7", 382.800, 100.000],
  ["M7", 382.800, 140.000],
  ["M7", 382.800, 180.000],
  ["M7", 382.800, 220.000],
  ["M7", 382.800, 260.000],
  ["M7", 393.680, 20.000],
  ["M7", 393.680, 60.000],
  ["M7", 393.680, 100.000],
  ["M7", 393.680, 140.000],
  ["M7", 393.680, 180.000],
  ["M7", 393.680, 220.000],
  ["M7", 393.680, 260.000],
  ["M7", 404.560, 20.000],
  ["M7", 404.560, 60.000],
  ["M7", 404.560, 100.000],
  ["M7", 404.560, 140.000],
  ["M7", 404.560, 180.000],
  ["M7", 404.560, 220.000],
  ["M7", 404.560, 260.000],
  ["M7", 415.440, 20.000],
  ["M7", 415.440, 60.000],
  ["M7", 415.440, 100.000],
  ["M7", 415.440, 140.000],
  ["M7", 415.440, 180.000],
  ["M7", 415.440, 220.000],
  ["M7", 415.440, 260.000],
  ["M7", 426.320, 20.000],
  ["M7", 426.320, 60.000],
  ["M7", 426.320, 100.000],
  ["M7", 426.320, 140.000],
  ["M7", 426.320, 180.000],
  ["M7", 426.320, 220.000],
  ["M7", 426.320, 260.000],
  ["M7", 437.200, 20.000],
  ["M7", 437.200, 60.000],
  ["M7", 437.200, 100.000],
  ["M7", 437.200, 140.000],
  ["M7", 437.200, 180.000],
  ["M7", 437.200, 220.000],
  ["M7", 437.200, 260.000],
  ["M7", 448.080, 20.000],
  ["M7", 448.080, 60.000],
  ["M7", 448.080, 100.000],
  ["M7", 448.080, 140.000],
  ["M7", 448.080, 180.000],
  ["M7", 448.080, 220.000],
  ["M7", 448.080, 260.000],
  ["M7", 458.960, 20.000],
  ["M7", 458.960, 60.000],
  ["M7", 458.960, 100.000],
  ["M7", 458.960, 140.000],
  ["M7", 458.960, 180.000],
  ["M7", 458.960, 220.000],
  ["M7", 458.960, 260.000],
  ["M7", 469.840, 20.000],
  ["M7", 469.840, 60.000],
  ["M7", 469.840, 100.000],
  ["M7", 469.840, 140.000],
  ["M7", 469.840, 180.000],
  ["M7", 469.840, 220.000],
  ["M7", 469.840, 260.000],
  ["M7", 480.720, 20.000],
  ["M7", 480.720, 60.000],
  ["M7", 480.720, 100.000],
  ["M7", 480.720, 140.000],
  ["M7", 480.720, 180.000],
  ["M7", 480.720, 220.000],
  ["M7", 480.720, 260.000],
  ["M7", 491.600, 20.000],
  ["M7", 491.600, 60.000],
  ["M7", 491.600, 100.000],
  ["M7", 491.600, 140.000],
  ["M7", 491.600, 180.000],
  ["M7", 491.600, 220.000],
  ["M7", 491.600, 260.000],
  ["M7", 502.480, 20.000],
  ["M7", 502.480, 60.000],
  ["M7", 502.480, 100.000],
  ["M7", 502.480, 140.000],
  ["M7", 502.480, 180.000],
  ["M7", 502.480, 220.000],
  ["M7", 502.480, 260.000],
  ["M7", 513.360, 20.000],
  ["M7", 513.360, 60.000],
  ["M7", 513.360, 100.000],
  ["M7", 513.360, 140.000],
  ["M7", 513.360, 180.000],
  ["M7", 513.360, 220.000],
  ["M7", 513.360, 260.000],
  ["M7", 524.240, 20.000],
  ["M7", 524.240, 60.000],
  ["M7", 524.240, 100.000],
  ["M7", 524.240, 140.000],
  ["M7", 524.240, 180.000],
  ["M7", 524.240, 220.000],
  ["M7", 524.240, 260.000],
  ["M7", 535.120, 20.000],
  ["M7", 535.120, 60.000],
  ["M7", 535.120, 100.000],
  ["M7", 535.120, 140.000],
  ["M7", 535.120, 180.000],
  ["M7", 535.120, 220.000],
  ["M7", 535.120, 260.000],
  ["M7", 546.000, 20.000],
  ["M7", 546.000, 60.000],
  ["M7", 546.000, 100.000],
  ["M7", 546.000, 140.000],
  ["M7", 546.000, 180.000],
  ["M7", 546.000, 220.000],
  ["M7", 546.000, 260.000],
  ["M7", 556.880, 20.000],
  ["M7", 556.880, 60.000],
  ["M7", 556.880, 100.000],
  ["M7", 556.880, 140.000],
  ["M7", 556.880, 180.000],
  ["M7", 556.880, 220.000],
  ["M7", 556.880, 260.000],
  ["M7", 567.760, 20.000],
  ["M7", 567.760, 60.000],
  ["M7", 567.760, 100.000],
  ["M7", 567.760, 140.000],
  ["M7", 567.760, 180.000],
  ["M7", 567.760, 220.000],
  ["M7", 567.760, 260.000],
  ["M7", 578.640, 20.000],
  ["M7", 578.640, 60.000],
  ["M7", 578.640, 100.000],
  ["M7", 578.640, 140.000],
  ["M7", 578.640, 180.000],
  ["M7", 578.640, 220.000],
  ["M7", 578.640, 260.000],
  ["M7", 589.520, 20.000],
  ["M7", 589.520, 60.000],
  ["M7", 589.520, 100.000],
  ["M7", 589.520, 140.000],
  ["M7", 589.520, 180.000],
  ["M7", 589.520, 220.000],
  ["M7", 589.520, 260.000],
  ["M7", 600.400, 20.000],
  ["M7", 600.400, 60.000],
  ["M7", 600.400, 100.000],
  ["M7", 600.400, 140.000],
  ["M7", 600.400, 180.000],
  ["M7", 600.400, 220.000],
  ["M7", 600.400, 260.000],
  ["M7", 611.280, 20.000],
  ["M7", 611.280, 60.000],
  ["M7", 611.280, 100.000],
  ["M7", 611.280, 140.000],
  ["M7", 611.280, 180.000],
  ["M7", 611.280, 220.000],
  ["M7", 611.280, 260.000],
  ["M7", 622.160, 20.000],
  ["M7", 622.160, 60.000],
  ["M7", 622.160, 100.000],
  ["M7", 622.160, 140.000],
  ["M7", 622.160, 180.000],
  ["M7", 622.160, 220.000],
  ["M7", 622.160, 260.000],
  ["M7", 633.040, 20.000],
  ["M7", 633.040, 60.000],
  ["M7", 633.040, 100.000],
  ["M7", 633.040, 140.000],
  ["M7", 633.040, 180.000],
  ["M7", 633.040, 220.000],
  ["M7", 633.040, 260.000],
  ["M7", 643.920, 20.000],
  ["M7", 643.920, 60.000],
  ["M7", 643.920, 100.000],
  ["M7", 643.920, 140.000],
  ["M7", 643.920, 180.000],
  ["M7", 643.920, 220.000],
  ["M7", 643.920, 260.000],
  ["M7", 654.800, 20.000],
  ["M7", 654.800, 60.000],
  ["M7", 654.800, 100.000],
  ["M7", 654.800, 140.000],
  ["M7", 654.800, 180.000],
  ["M7", 654.800, 220.000],
  ["M7", 654.800, 260.000],
  ["M7", 665.680, 20.000],
  ["M7", 665.680, 60.000],
  ["M7", 665.680, 100.000],
  ["M7", 665.680, 140.000],
  ["M7", 665.680, 180.000],
  ["M7", 665.680, 220.000],
  ["M7", 665.680, 260.000],
  ["M7", 676.560, 20.000],
  ["M7", 676.560, 60.000],
  ["M7", 676.560, 100.000],
  ["M7", 676.560, 140.000],
  ["M7", 676.560, 180.000],
  ["M7", 676.560, 220.000],
  ["M7", 676.560, 260.000],
  ["M7", 687.440, 20.000],
  ["M7", 687.440, 60.000],
  ["M7", 687.440, 100.000],
  ["M7", 687.440, 140.000],
  ["M7", 687.440, 180.000],
  ["M7", 687.440, 220.000],
  ["M7", 687.440, 260.000],
  ["M7", 698.320, 20.000],
  ["M7", 698.320, 60.000],
  ["M7", 698.320, 100.000],
  ["M7", 698.320, 140.000],
  ["M7", 698.320, 180.000],
  ["M7", 698.320, 220.000],
  ["M7", 698.320, 260.000],
  ["M7", 709.200, 20.000],
  ["M7", 709.200, 60.000],
  ["M7", 709.200, 100.000],
  ["M7", 709.200, 140.000],
  ["M7", 709.200, 180.000],
  ["M7", 709.200, 220.000],
  ["M7", 709.200, 260.000],
  ["M7", 720.080, 20.000],
  ["M7", 720.080, 60.000],
  ["M7", 720.080, 100.000],
  ["M7", 720.080, 140.000],
  ["M7", 720.080, 180.000],
  ["M7", 720.080, 220.000],
  ["M7", 720.080, 260.000],
  ["M7", 730.960, 20.000],
  ["M7", 730.960, 60.000],
  ["M7", 730.960, 100.000],
  ["M7", 730.960, 140.000],
  ["M7", 730.960, 180.000],
  ["M7", 730.960, 220.000],
  ["M7", 730.960, 260.000],
  ["M7", 741.840, 20.000],
  ["M7", 741.840, 60.000],
  ["M7", 741.840, 100.000],
  ["M7", 741.840, 140.000],
  ["M7", 741.840, 180.000],
  ["M7", 741.840, 220.000],
  ["M7", 741.840, 260.000],
  ["M7", 752.720, 20.000],
  ["M7", 752.720, 60.000],
  ["M7", 752.720, 100.000],
  ["M7", 752.720, 140.000],
  ["M7", 752.720, 180.000],
  ["M7", 752.720, 220.000],
  ["M7", 752.720, 260.000],
  ["M7", 763.600, 20.000],
  ["M7", 763.600, 60.000],
  ["M7", 763.600, 100.000],
  ["M7", 763.600, 140.000],
  ["M7", 763.600, 180.000],
  ["M7", 763.600, 220.000],
  ["M7", 763.600, 260.000],
  ["M7", 774.480, 20.000],
  ["M7", 774.480, 60.000],
  ["M7", 774.480, 100.000],
  ["M7", 774.480, 140.000],
  ["M7", 774.480, 180.000],
  ["M7", 774.480, 220.000],
  ["M7", 774.480, 260.000]
]
