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

# the hardened lane, without views until its layout writes them
[[macro]]
name = "dmt_lane"

[[mode]]
name = "full"
sdc = ["constraints/dmt_dsp.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/dmt_dsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_dsp.sdc"]

# shift gives every data port a fifth of the scan clock's period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
