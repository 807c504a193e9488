import fnmatch
import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lane_lef = os.environ["LANE_LEF"]
lane_gds = os.environ["LANE_GDS"]

# The fakeregfile is a model with an abstract and no drawn layout, so its
# instances stay empty cells.
allow_empty = ["fakeregfile_*"]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, and a DEF streamed
# from elsewhere would lose its vias, so every LEF is given by full path.
config.lef_files = ([f"{platform}/lef/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [f"{platform}/lef/fakeregfile_64x64.lef", lane_lef])
config.read_lef_with_def = False

# cells and the lane from their drawn layouts, never from the LEF abstracts
config.macro_layout_files = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")) + [lane_gds]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# KLayout ignores sys.exit, so a failure leaves by os._exit
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if (layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
                 and not any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in allow_empty))
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}", flush=True)
    os._exit(1)
lane = layout.cell("dmt_lane")
if lane is None or lane.is_empty():
    print("gds: the lane has no layout", flush=True)
    os._exit(1)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {layout.cells()} cells, written to {gds_file}")
