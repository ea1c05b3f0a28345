# Layout picture of a placed or routed database, cells coloured by unit.
# openroad -python -exit flow/scripts/layout_image.py DATABASE IMAGE.png
#
# Synthesis is flat, so only flops and clock gates keep their module's name.
# A nameless cell takes the unit of the named cells that its outputs reach,
# within a few levels of logic.
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("u_execute.u_regfile.", "register file", "#cc3311"),
    ("u_execute.", "execute", "#ee7733"),
    ("u_frontend.", "front end", "#3366aa"),
    ("u_memory.", "memory", "#228833"),
    ("u_control.", "control", "#aa3377"),
]
# The SRAM wrappers' input flops belong to the unit that uses the macro
WRAPPERS = {"pb0.": "u_frontend.", "pb1.": "u_frontend.",
            "dx0.": "u_memory.", "dx1.": "u_memory.", "dy0.": "u_memory.", "dy1.": "u_memory."}
OTHER = "#b0b0b0"
DEPTH = 4


def unit_of_name(name):
    for wrapper, unit in WRAPPERS.items():
        if name.startswith(wrapper):
            name = unit
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isFiller() and not inst.getMaster().isBlock()]
    units = {inst.getName(): unit_of_name(inst.getName()) for inst in cells}

    # Nameless cells, by the units that their outputs reach
    def reached(inst):
        seen = {inst.getName()}
        frontier = [inst]
        for _ in range(DEPTH):
            votes = {}
            following = []
            for current in frontier:
                for iterm in current.getITerms():
                    if not iterm.isOutputSignal() or iterm.getNet() is None:
                        continue
                    for load in iterm.getNet().getITerms():
                        sink = load.getInst()
                        name = sink.getName()
                        if name in seen:
                            continue
                        seen.add(name)
                        unit = units.get(name)
                        if unit is not None:
                            votes[unit] = votes.get(unit, 0) + 1
                        else:
                            following.append(sink)
            if votes:
                return max(votes, key=votes.get)
            frontier = following
        return None

    for inst in cells:
        if units[inst.getName()] is None and not inst.getMaster().getName().startswith("sg13g2_buf_16"):
            units[inst.getName()] = reached(inst)

    # One layer a unit
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("rigel")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other = layout.layer(20, 0)
    macros = layout.layer(30, 0)
    outline = layout.layer(40, 0)
    labels = layout.layer(50, 0)

    def box(rect):
        return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    for inst in cells:
        unit = units[inst.getName()]
        top.shapes(other if unit is None else layers[unit]).insert(box(inst.getBBox()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            top.shapes(macros).insert(box(inst.getBBox()))
            centre = inst.getBBox()
            top.shapes(labels).insert(kdb.Text(inst.getName().split(".")[0],
                                               (centre.xMin() + centre.xMax()) // 2,
                                               (centre.yMin() + centre.yMax()) // 2))
    # Outlines as thin frames, since a hollow layer style does not survive the export
    frames = [box(block.getDieArea())]
    region = block.findRegion("regfile")
    if region is not None:
        frames += [box(fence) for fence in region.getBoundaries()]
    for frame in frames:
        ring = kdb.Region(frame) - kdb.Region(frame.enlarged(-3 * dbu, -3 * dbu))
        top.shapes(outline).insert(ring)

    # Unit names at the centre of their cells
    for index, (_, title, _) in enumerate(UNITS):
        points = [inst.getBBox() for inst in cells if units[inst.getName()] == index]
        if points:
            x = sorted((rect.xMin() + rect.xMax()) // 2 for rect in points)[len(points) // 2]
            y = sorted((rect.yMin() + rect.yMax()) // 2 for rect in points)[len(points) // 2]
            top.shapes(labels).insert(kdb.Text(title, x, y))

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

    for layer, (_, _, colour) in zip(layers, UNITS):
        style(layer, colour)
    style(other, OTHER)
    style(macros, "#e8e8e8")
    style(outline, "#000000")
    style(labels, "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 900, 610)

    counts = {}
    for unit in units.values():
        key = "other" if unit is None else UNITS[unit][1]
        counts[key] = counts.get(key, 0) + 1
    print(", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


main()
