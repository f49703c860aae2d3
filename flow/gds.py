import pya

# the layer map and reader settings come from the platform's technology file; its LEF paths count from the
# DEF's folder, so the LEF files are named here by full path, or the GDS loses its vias with only a warning
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.00025
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# placement blockages and regions have no mask layer, and the technology file would give them a stray one
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# cells come from the kit's GDS through their FOREIGN names; the fakeram macros have no layout and stay empty
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = cell_gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    raise RuntimeError(f"the DEF's top cell is {top.name}, not {top_name}")

# pin shapes also as drawn metal, so that a wire ending on a pin meets metal under every deck
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != options.lefdef_config.pins_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"gds: {layout.cells()} cells, {copied} pin shapes copied to drawn metal, empty cells: {', '.join(empty) or 'none'}")

# no time stamps, so that two builds of one DEF give the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
