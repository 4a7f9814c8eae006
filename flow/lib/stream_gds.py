import os
import pya

def path_list(text):
    return [os.path.abspath(name) for name in text.split()]

# the kit's technology with the LEF files and layer map given by full path,
# so that the DEF is read with its vias wherever it lies.
kit_lyt = os.path.abspath(tech)
technology = pya.Technology()
technology.load(kit_lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = path_list(lefs)
lefdef.map_file = os.path.join(os.path.dirname(kit_lyt), lefdef.map_file)
lefdef.read_lef_with_def = False
technology.load_layout_options = options
technology.save(os.path.abspath(lyt))

streamed = pya.Layout()
streamed.read(os.path.abspath(globals()["def"]), options)
top = streamed.top_cell()

# every cell of the DEF takes its drawn layout from the first file that
# holds it. The files are read apart, because a cell found in two of them
# would otherwise get the shapes of both.
libraries = []
for name in path_list(cells):
    libraries.append(pya.Layout())
    libraries[-1].read(name)
missing = []
for cell in list(streamed.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith(lefdef.via_cellname_prefix):
        continue
    drawn = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if drawn is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
if missing:
    raise RuntimeError("no layout for " + " ".join(sorted(missing)))

vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith(lefdef.via_cellname_prefix))
if vias == 0:
    raise RuntimeError("the DEF gave no via cells")
# without time stamps the same DEF always gives the same file.
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
streamed.write(os.path.abspath(gds), saving)
print("stream: %s, %d drawn cells, %d via cells" % (gds, streamed.cells() - vias - 1, vias))
