import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, and a DEF streamed
# from elsewhere would lose its vias, so every LEF is given by full path.
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
config.read_lef_with_def = False

# cell layouts from the kit's GDS, never from the LEF abstracts
cell_gds = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must have come with its drawn layout; klayout ignores
# sys.exit, so a failure leaves by os._exit
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr, flush=True)
    os._exit(1)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {layout.cells()} cells, written to {gds_file}")
