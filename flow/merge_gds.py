# ------------------------------------------------------------------------------
# merge_gds.py
# Hardened blocks' layouts merged into the top's GDS
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/merge_gds.py -rd top=TOP.gds -rd blocks="A.gds ..."
#         -rd out=OUT.gds
#
# The flow streams the top with each block as an empty cell, which is filled
# here from the block's own GDS. A block's GDS holds its own copies of the
# standard cells and of the vias that its DEF named. A plain merge adds the
# shapes of a copy to the cell of that name, so that every standard cell is
# drawn twice, and a via of the same name but another size gets both shapes.
# A cell that the top already holds with the same drawing is shared. Where the
# top's cell of that name differs, the top's is renamed with its design's name
# as a suffix, so that the block is drawn exactly as in its own GDS.

import pya

layout = pya.Layout()
layout.read(top)
design = layout.top_cell().name


def drawing(source, cell):
    shapes = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    children = [(source.cell(inst.cell_index).name, str(inst.cell_inst)) for inst in cell.each_inst()]
    return sorted(shapes), sorted(children)


def transfer(source, cell, taken):
    if cell.cell_index() in taken:
        return taken[cell.cell_index()]
    existing = layout.cell(cell.name)
    if existing is not None and not existing.is_empty():
        if drawing(layout, existing) == drawing(source, cell):
            taken[cell.cell_index()] = existing.cell_index()
            return existing.cell_index()
        existing.name = cell.name + "_" + design
        existing = None
    target = existing if existing is not None else layout.create_cell(cell.name)
    for index in source.layer_indexes():
        if not cell.shapes(index).is_empty():
            target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for inst in cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = transfer(source, source.cell(inst.cell_index), taken)
        target.insert(array)
    taken[cell.cell_index()] = target.cell_index()
    return target.cell_index()


for block in blocks.split():
    source = pya.Layout()
    source.read(block)
    block_top = source.top_cell()
    if layout.cell(block_top.name) is None:
        raise RuntimeError("merge_gds: the top places no cell " + block_top.name)
    transfer(source, block_top, {})

layout.write(out)
