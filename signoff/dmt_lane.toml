include = "signoff/dmt_lane.limits.toml"
design = "designs/dmt_lane.json"

# the lane holds no memory, but the top around it in the bench does
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow, after synthesis"

# layout files and modes of the lane's flow
[files]
synth = "build/synth/dmt_lane.v"
def = "build/lane/dmt_lane.def"
gds = "build/lane/dmt_lane.gds"

# the lane is fed where the top's M7 straps cross its M6 straps, at lane 0's
# phase; the other lanes see the same pitch shifted
[power]
# from flow/lane/power_sources.py: the top's M7 straps every 10.88 um (VDD from 2.512, VSS from 1.424) across the lane's M6 straps
sources.VDD = [["M6", 2.512, 2.517], ["M6", 13.392, 2.517], ["M6", 24.272, 2.517], ["M6", 35.152, 2.517], ["M6", 46.032, 2.517], ["M6", 56.912, 2.517], ["M6", 2.512, 7.917], ["M6", 13.392, 7.917], ["M6", 24.272, 7.917], ["M6", 35.152, 7.917], ["M6", 46.032, 7.917], ["M6", 56.912, 7.917], ["M6", 2.512, 13.317], ["M6", 13.392, 13.317], ["M6", 24.272, 13.317], ["M6", 35.152, 13.317], ["M6", 46.032, 13.317], ["M6", 56.912, 13.317], ["M6", 2.512, 18.717], ["M6", 13.392, 18.717], ["M6", 24.272, 18.717], ["M6", 35.152, 18.717], ["M6", 46.032, 18.717], ["M6", 56.912, 18.717], ["M6", 2.512, 24.117], ["M6", 13.392, 24.117], ["M6", 24.272, 24.117], ["M6", 35.152, 24.117], ["M6", 46.032, 24.117], ["M6", 56.912, 24.117], ["M6", 2.512, 29.517], ["M6", 13.392, 29.517], ["M6", 24.272, 29.517], ["M6", 35.152, 29.517], ["M6", 46.032, 29.517], ["M6", 56.912, 29.517], ["M6", 2.512, 34.917], ["M6", 13.392, 34.917], ["M6", 24.272, 34.917], ["M6", 35.152, 34.917], ["M6", 46.032, 34.917], ["M6", 56.912, 34.917], ["M6", 2.512, 40.317], ["M6", 13.392, 40.317], ["M6", 24.272, 40.317], ["M6", 35.152, 40.317], ["M6", 46.032, 40.317], ["M6", 56.912, 40.317], ["M6", 2.512, 45.717], ["M6", 13.392, 45.717], ["M6", 24.272, 45.717], ["M6", 35.152, 45.717], ["M6", 46.032, 45.717], ["M6", 56.912, 45.717], ["M6", 2.512, 51.117], ["M6", 13.392, 51.117], ["M6", 24.272, 51.117], ["M6", 35.152, 51.117], ["M6", 46.032, 51.117], ["M6", 56.912, 51.117], ["M6", 2.512, 56.517], ["M6", 13.392, 56.517], ["M6", 24.272, 56.517], ["M6", 35.152, 56.517], ["M6", 46.032, 56.517], ["M6", 56.912, 56.517], ["M6", 2.512, 61.917], ["M6", 13.392, 61.917], ["M6", 24.272, 61.917], ["M6", 35.152, 61.917], ["M6", 46.032, 61.917], ["M6", 56.912, 61.917], ["M6", 2.512, 67.317], ["M6", 13.392, 67.317], ["M6", 24.272, 67.317], ["M6", 35.152, 67.317], ["M6", 46.032, 67.317], ["M6", 56.912, 67.317], ["M6", 2.512, 72.717], ["M6", 13.392, 72.717], ["M6", 24.272, 72.717], ["M6", 35.152, 72.717], ["M6", 46.032, 72.717], ["M6", 56.912, 72.717], ["M6", 2.512, 78.117], ["M6", 13.392, 78.117], ["M6", 24.272, 78.117], ["M6", 35.152, 78.117], ["M6", 46.032, 78.117], ["M6", 56.912, 78.117], ["M6", 2.512, 83.517], ["M6", 13.392, 83.517], ["M6", 24.272, 83.517], ["M6", 35.152, 83.517], ["M6", 46.032, 83.517], ["M6", 56.912, 83.517], ["M6", 2.512, 88.917], ["M6", 13.392, 88.917], ["M6", 24.272, 88.917], ["M6", 35.152, 88.917], ["M6", 46.032, 88.917], ["M6", 56.912, 88.917], ["M6", 2.512, 94.317], ["M6", 13.392, 94.317], ["M6", 24.272, 94.317], ["M6", 35.152, 94.317], ["M6", 46.032, 94.317], ["M6", 56.912, 94.317], ["M6", 2.512, 99.717], ["M6", 13.392, 99.717], ["M6", 24.272, 99.717], ["M6", 35.152, 99.717], ["M6", 46.032, 99.717], ["M6", 56.912, 99.717], ["M6", 2.512, 105.117], ["M6", 13.392, 105.117], ["M6", 24.272, 105.117], ["M6", 35.152, 105.117], ["M6", 46.032, 105.117], ["M6", 56.912, 105.117], ["M6", 2.512, 110.517], ["M6", 13.392, 110.517], ["M6", 24.272, 110.517], ["M6", 35.152, 110.517], ["M6", 46.032, 110.517], ["M6", 56.912, 110.517], ["M6", 2.512, 115.917], ["M6", 13.392, 115.917], ["M6", 24.272, 115.917], ["M6", 35.152, 115.917], ["M6", 46.032, 115.917], ["M6", 56.912, 115.917], ["M6", 2.512, 121.317], ["M6", 13.392, 121.317], ["M6", 24.272, 121.317], ["M6", 35.152, 121.317], ["M6", 46.032, 121.317], ["M6", 56.912, 121.317], ["M6", 2.512, 126.717], ["M6", 13.392, 126.717], ["M6", 24.272, 126.717], ["M6", 35.152, 126.717], ["M6", 46.032, 126.717], ["M6", 56.912, 126.717], ["M6", 2.512, 132.117], ["M6", 13.392, 132.117], ["M6", 24.272, 132.117], ["M6", 35.152, 132.117], ["M6", 46.032, 132.117], ["M6", 56.912, 132.117], ["M6", 2.512, 137.517], ["M6", 13.392, 137.517], ["M6", 24.272, 137.517], ["M6", 35.152, 137.517], ["M6", 46.032, 137.517], ["M6", 56.912, 137.517], ["M6", 2.512, 142.917], ["M6", 13.392, 142.917], ["M6", 24.272, 142.917], ["M6", 35.152, 142.917], ["M6", 46.032, 142.917], ["M6", 56.912, 142.917], ["M6", 2.512, 148.317], ["M6", 13.392, 148.317], ["M6", 24.272, 148.317], ["M6", 35.152, 148.317], ["M6", 46.032, 148.317], ["M6", 56.912, 148.317], ["M6", 2.512, 153.717], ["M6", 13.392, 153.717], ["M6", 24.272, 153.717], ["M6", 35.152, 153.717], ["M6", 46.032, 153.717], ["M6", 56.912, 153.717], ["M6", 2.512, 159.117], ["M6", 13.392, 159.117], ["M6", 24.272, 159.117], ["M6", 35.152, 159.117], ["M6", 46.032, 159.117], ["M6", 56.912, 159.117], ["M6", 2.512, 164.517], ["M6", 13.392, 164.517], ["M6", 24.272, 164.517], ["M6", 35.152, 164.517], ["M6", 46.032, 164.517], ["M6", 56.912, 164.517], ["M6", 2.512, 169.917], ["M6", 13.392, 169.917], ["M6", 24.272, 169.917], ["M6", 35.152, 169.917], ["M6", 46.032, 169.917], ["M6", 56.912, 169.917], ["M6", 2.512, 175.317], ["M6", 13.392, 175.317], ["M6", 24.272, 175.317], ["M6", 35.152, 175.317], ["M6", 46.032, 175.317], ["M6", 56.912, 175.317], ["M6", 2.512, 180.717], ["M6", 13.392, 180.717], ["M6", 24.272, 180.717], ["M6", 35.152, 180.717], ["M6", 46.032, 180.717], ["M6", 56.912, 180.717], ["M6", 2.512, 186.117], ["M6", 13.392, 186.117], ["M6", 24.272, 186.117], ["M6", 35.152, 186.117], ["M6", 46.032, 186.117], ["M6", 56.912, 186.117]]
sources.VSS = [["M6", 12.304, 2.133], ["M6", 23.184, 2.133], ["M6", 34.064, 2.133], ["M6", 44.944, 2.133], ["M6", 55.824, 2.133], ["M6", 12.304, 7.533], ["M6", 23.184, 7.533], ["M6", 34.064, 7.533], ["M6", 44.944, 7.533], ["M6", 55.824, 7.533], ["M6", 12.304, 12.933], ["M6", 23.184, 12.933], ["M6", 34.064, 12.933], ["M6", 44.944, 12.933], ["M6", 55.824, 12.933], ["M6", 12.304, 18.333], ["M6", 23.184, 18.333], ["M6", 34.064, 18.333], ["M6", 44.944, 18.333], ["M6", 55.824, 18.333], ["M6", 12.304, 23.733], ["M6", 23.184, 23.733], ["M6", 34.064, 23.733], ["M6", 44.944, 23.733], ["M6", 55.824, 23.733], ["M6", 12.304, 29.133], ["M6", 23.184, 29.133], ["M6", 34.064, 29.133], ["M6", 44.944, 29.133], ["M6", 55.824, 29.133], ["M6", 12.304, 34.533], ["M6", 23.184, 34.533], ["M6", 34.064, 34.533], ["M6", 44.944, 34.533], ["M6", 55.824, 34.533], ["M6", 12.304, 39.933], ["M6", 23.184, 39.933], ["M6", 34.064, 39.933], ["M6", 44.944, 39.933], ["M6", 55.824, 39.933], ["M6", 12.304, 45.333], ["M6", 23.184, 45.333], ["M6", 34.064, 45.333], ["M6", 44.944, 45.333], ["M6", 55.824, 45.333], ["M6", 12.304, 50.733], ["M6", 23.184, 50.733], ["M6", 34.064, 50.733], ["M6", 44.944, 50.733], ["M6", 55.824, 50.733], ["M6", 12.304, 56.133], ["M6", 23.184, 56.133], ["M6", 34.064, 56.133], ["M6", 44.944, 56.133], ["M6", 55.824, 56.133], ["M6", 12.304, 61.533], ["M6", 23.184, 61.533], ["M6", 34.064, 61.533], ["M6", 44.944, 61.533], ["M6", 55.824, 61.533], ["M6", 12.304, 66.933], ["M6", 23.184, 66.933], ["M6", 34.064, 66.933], ["M6", 44.944, 66.933], ["M6", 55.824, 66.933], ["M6", 12.304, 72.333], ["M6", 23.184, 72.333], ["M6", 34.064, 72.333], ["M6", 44.944, 72.333], ["M6", 55.824, 72.333], ["M6", 12.304, 77.733], ["M6", 23.184, 77.733], ["M6", 34.064, 77.733], ["M6", 44.944, 77.733], ["M6", 55.824, 77.733], ["M6", 12.304, 83.133], ["M6", 23.184, 83.133], ["M6", 34.064, 83.133], ["M6", 44.944, 83.133], ["M6", 55.824, 83.133], ["M6", 12.304, 88.533], ["M6", 23.184, 88.533], ["M6", 34.064, 88.533], ["M6", 44.944, 88.533], ["M6", 55.824, 88.533], ["M6", 12.304, 93.933], ["M6", 23.184, 93.933], ["M6", 34.064, 93.933], ["M6", 44.944, 93.933], ["M6", 55.824, 93.933], ["M6", 12.304, 99.333], ["M6", 23.184, 99.333], ["M6", 34.064, 99.333], ["M6", 44.944, 99.333], ["M6", 55.824, 99.333], ["M6", 12.304, 104.733], ["M6", 23.184, 104.733], ["M6", 34.064, 104.733], ["M6", 44.944, 104.733], ["M6", 55.824, 104.733], ["M6", 12.304, 110.133], ["M6", 23.184, 110.133], ["M6", 34.064, 110.133], ["M6", 44.944, 110.133], ["M6", 55.824, 110.133], ["M6", 12.304, 115.533], ["M6", 23.184, 115.533], ["M6", 34.064, 115.533], ["M6", 44.944, 115.533], ["M6", 55.824, 115.533], ["M6", 12.304, 120.933], ["M6", 23.184, 120.933], ["M6", 34.064, 120.933], ["M6", 44.944, 120.933], ["M6", 55.824, 120.933], ["M6", 12.304, 126.333], ["M6", 23.184, 126.333], ["M6", 34.064, 126.333], ["M6", 44.944, 126.333], ["M6", 55.824, 126.333], ["M6", 12.304, 131.733], ["M6", 23.184, 131.733], ["M6", 34.064, 131.733], ["M6", 44.944, 131.733], ["M6", 55.824, 131.733], ["M6", 12.304, 137.133], ["M6", 23.184, 137.133], ["M6", 34.064, 137.133], ["M6", 44.944, 137.133], ["M6", 55.824, 137.133], ["M6", 12.304, 142.533], ["M6", 23.184, 142.533], ["M6", 34.064, 142.533], ["M6", 44.944, 142.533], ["M6", 55.824, 142.533], ["M6", 12.304, 147.933], ["M6", 23.184, 147.933], ["M6", 34.064, 147.933], ["M6", 44.944, 147.933], ["M6", 55.824, 147.933], ["M6", 12.304, 153.333], ["M6", 23.184, 153.333], ["M6", 34.064, 153.333], ["M6", 44.944, 153.333], ["M6", 55.824, 153.333], ["M6", 12.304, 158.733], ["M6", 23.184, 158.733], ["M6", 34.064, 158.733], ["M6", 44.944, 158.733], ["M6", 55.824, 158.733], ["M6", 12.304, 164.133], ["M6", 23.184, 164.133], ["M6", 34.064, 164.133], ["M6", 44.944, 164.133], ["M6", 55.824, 164.133], ["M6", 12.304, 169.533], ["M6", 23.184, 169.533], ["M6", 34.064, 169.533], ["M6", 44.944, 169.533], ["M6", 55.824, 169.533], ["M6", 12.304, 174.933], ["M6", 23.184, 174.933], ["M6", 34.064, 174.933], ["M6", 44.944, 174.933], ["M6", 55.824, 174.933], ["M6", 12.304, 180.333], ["M6", 23.184, 180.333], ["M6", 34.064, 180.333], ["M6", 44.944, 180.333], ["M6", 55.824, 180.333], ["M6", 12.304, 185.733], ["M6", 23.184, 185.733], ["M6", 34.064, 185.733], ["M6", 44.944, 185.733], ["M6", 55.824, 185.733]]

[[timing.offset]]
name = ["u_tx_prefix.dac_data*"]
reason = "the DAC launch flops hang on a buffer of their own two levels up the tree, so they are clocked about 50 ps ahead of the mean and dac_data meets the top's 356 ps budget at the pll pin"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no test logic of its own: in shift the top's clock switch gives lane_clk the scan clock, and scan_en alone steers the chains"

[[allow]]
what = "unread_input"
names = ["txm_rdata[62]", "txm_rdata[63]"]
reason = "bits 63:62 of every SRAM word are 0 (Specification, Points and words), so the fetch reads only the three points in bits 59:0 and the code in bits 61:60"

[[retimed]]
registers = ["u_equalizer.u_despread.*"]
reason = "synthesis drops the five low bits of every despread output register, on which no slicer threshold depends (all are multiples of 32), so the check cannot pair the registers around them; the routed netlist is proved equal to the RTL with registers free (make lane-route-equivalence)"

# inputs that the interface calls asynchronous or quasi-static
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "the lane reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rate", "ctl_rx_restart", "ctl_tx_train", "tx_wptr", "rx_rptr", "rate_ack"]
reason = "fabric levels and Gray FIFO pointers from the fab_clk side, and the PHY's rate acknowledge, each bit through sync_2ff"

[[crossing]]
scheme = "static"
from = ["cfg_*"]
reason = "configuration registers that software changes only while the lane is disabled or in reset (Interface, Lane ports)"

[[mode]]
name = "full"
sdc = ["constraints/dmt_lane.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/dmt_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_lane.sdc"]

# Port budgets that the lane's constraints derive from the top's. They count
# from the clock edge at the lane_clk pin, where the top's timing meets the
# lane's view, so the lane's own insertion falls inside each budget.
[[timing.port]]
name = ["adc_data"]
modes = ["full", "shift"]
input_ns = [-0.18, 0.36]
against = "pin"

[[timing.port]]
name = ["adc_data"]
modes = ["reduced"]
input_ns = [-0.18, 0.56]
against = "pin"

[[timing.port]]
name = ["dac_data"]
modes = ["full", "shift"]
output_ns = [0.0, 0.616]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["dac_data"]
modes = ["reduced"]
output_ns = [0.0, 0.793]
against = "pin"
load_ff = 5.0

# read data from the typical-only SRAM: 218 x 0.73 - 30 + 5 and 218 x 1.45 + 30 + 30 ps
[[timing.port]]
name = ["txm_rdata"]
input_ns = [0.13414, 0.3761]
against = "pin"

[[timing.port]]
name = ["txm_ren", "txm_raddr", "rxm_wen", "rxm_waddr", "rxm_wdata"]
output_ns = [-0.08, 0.1325]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
input_pct = [20, 20]
against = "pin"

[[timing.port]]
name = ["scan_out"]
output_pct = [20, 20]
against = "pin"

[[timing.port]]
name = ["lane_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
