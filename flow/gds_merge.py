# GDS of the routed block: klayout -zz -rd layout_def=DEF -rd layout_gds=GDS -r flow/gds_merge.py
# The DEF is read with the flow's KLayout technology, and every standard cell's abstract is then
# replaced by its layout from the kit. The RAMs have no layout and keep their LEF pins.
import subprocess
import sys

import pya

settings = subprocess.run(
    ["tclsh"],
    input="source flow/settings.tcl\nputs $platform_dir\nputs $thresholds\nputs $macro_cells\nputs $design\n",
    capture_output=True, text=True, check=True).stdout.splitlines()
platform_dir, thresholds, macro_cells, design = settings[0], settings[1].split(), settings[2].split(), settings[3]

technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so the LEFs are given in full.
options.lefdef_config.lef_files = (
    [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in thresholds]
    + [f"{platform_dir}/lef/{cell}.lef" for cell in macro_cells])
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"top cell {top.name}, expected {design}")

replaced = set()
for vt in thresholds:
    library = pya.Layout()
    library.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used - replaced if name not in macro_cells and not name.startswith("VIA"))
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing[:20])}")

# No time stamps, so that the same DEF always gives the same file, byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(layout_gds)
save_options.gds2_write_timestamps = False
layout.write(layout_gds, save_options)
print(f"wrote {layout_gds}: {len(replaced & used)} cell layouts, RAMs kept as LEF pins")
