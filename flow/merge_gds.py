# Stream a final DEF to GDS and fill in the cells' and blocks' layouts.
# Run as: klayout -zz -r merge_gds.py -rd def_file=FINAL.def -rd out=OUT.gds -rd blocks="A.gds B.gds"
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
block_gds = [path for path in blocks.split() if path]  # noqa: F821

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "SL", "R")]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")]
    + [path.replace("final.gds", f"views/{os.path.basename(os.path.dirname(path))}.lef") for path in block_gds]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# Cell and block layouts replace the abstracts of the same name.
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "SL", "R")]
sources += block_gds
for path in sources:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

# The SRAM models have no layout; their abstracts stay as drawn in the LEF.
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
if missing:
    print("no layout for: " + " ".join(sorted(missing)[:20]))
# No timestamps, so that a rebuild from the same DEF gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)  # noqa: F821
