# Picture of the spare cell clusters and metal revision pairs of a database.
# A spare cell that is wired to anything but its cluster's ties is drawn as used.
# openroad -python -exit flow/scripts/spare_image.py DATABASE IMAGE.png
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

MARK = 6.0


def in_use(inst):
    cluster = "_".join(inst.getName().split("_")[:2])
    if inst.getMaster().getName().startswith("sg13g2_antenna"):
        return any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isInputSignal())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not net.getName().startswith(cluster + "_tie")):
            return True
        if iterm.isOutputSignal() and net is not None and not inst.getMaster().getName().startswith("sg13g2_tie"):
            return True
    return False


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("rigel")
    logic = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spare = layout.layer(3, 0)
    used = layout.layer(4, 0)
    revision = layout.layer(5, 0)
    outline = layout.layer(6, 0)
    labels = layout.layer(7, 0)

    def box(rect, grow=0.0):
        margin = int(grow * dbu)
        return kdb.Box(rect.xMin() - margin, rect.yMin() - margin, rect.xMax() + margin, rect.yMax() + margin)

    counts = {"clusters": set(), "spare cells": 0, "used": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isFiller():
            continue
        if master.isBlock():
            top.shapes(macros).insert(box(inst.getBBox()))
            rect = inst.getBBox()
            top.shapes(labels).insert(kdb.Text(name.split(".")[0], (rect.xMin() + rect.xMax()) // 2,
                                               (rect.yMin() + rect.yMax()) // 2))
        elif name.startswith("spare_"):
            counts["clusters"].add(name.split("_")[1])
            counts["spare cells"] += 1
            top.shapes(spare).insert(box(inst.getBBox(), MARK))
            if in_use(inst):
                counts["used"] += 1
                top.shapes(used).insert(box(inst.getBBox(), MARK))
        elif "g_metal_revision" in name:
            top.shapes(revision).insert(box(inst.getBBox(), MARK))
        else:
            top.shapes(logic).insert(box(inst.getBBox()))

    frame = box(block.getDieArea())
    top.shapes(outline).insert(kdb.Region(frame) - kdb.Region(frame.enlarged(-3 * dbu, -3 * dbu)))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")

    def style(layer, colour):
        node = klay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    style(logic, "#d8d8d8")
    style(macros, "#f0f0f0")
    style(spare, "#3366aa")
    style(used, "#cc3311")
    style(revision, "#228833")
    style(outline, "#000000")
    style(labels, "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 900, 610)
    print(f"clusters {len(counts['clusters'])}, spare cells {counts['spare cells']}, used {counts['used']}")


main()
