#!/usr/bin/env python3
"""Hold a placed Rigel-DSP database and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py DATABASE [--settings flow/settings.tcl]
Runs itself under 'openroad -python' when plain Python has no odb module.
"""
import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = {
    "pb0.sram": "R0", "pb1.sram": "R0",
    "dx0.sram": "MX", "dx1.sram": "R0",
    "dy0.sram": "MX", "dy1.sram": "R0",
}
TOLERANCE = 0.01  # um



def held_spare(inst):
    """A spare flop of the base layout, whose clock comes from a tie cell."""
    if not inst.getName().startswith("spare_"):
        return False
    net = inst.findITerm("CLK").getNet()
    if net is None:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")

def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = shlex.split(value[1:-1])
        else:
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def wire_above(wire, level):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return False
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > level:
                return True


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def buffered_nets(net):
    """The net and every net that buffers and delay cells repeat it on."""
    found = [net]
    index = 0
    while index < len(found):
        for iterm in found[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst):
                output = inst.findITerm("X").getNet()
                if output is not None and output not in found:
                    found.append(output)
        index += 1
    return found


def scan_loads(net):
    """Scan flops whose scan data input the net reaches, through repeaters."""
    return [iterm.getInst() for repeated in buffered_nets(net) for iterm in repeated.getITerms()
            if iterm.getMTerm().getName() == "SCD"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    arguments = parser.parse_args()
    settings = read_settings(pathlib.Path(arguments.settings))
    check = Check()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Outline
    aspect = core_width / core_height
    check.expect(1.4 <= aspect <= 1.6, f"core aspect {aspect:.2f} is about 1.5, long side south")
    check.expect(abs(core_width - settings["core_width"]) < 1.0
                 and abs(core_height - settings["core_height"]) < 4.0,
                 f"core {core_width:.2f} x {core_height:.2f} um matches the settings")

    # Utilization, cells and macros over the core
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * cell_area / area(core)
    target = settings["target_utilization"]
    check.expect(target - 8.0 <= utilization <= target + 1.0,
                 f"utilization {utilization:.1f}% within 8 points below and 1 above {target:.0f}%")

    # SRAMs: orientation, position, pin faces
    boxes = {}
    for name, orientation in MACROS.items():
        inst = block.findInst(name)
        if inst is None:
            check.expect(False, f"{name} exists")
            continue
        boxes[name] = box_um(inst.getBBox(), dbu)
        check.expect(inst.getOrient() == orientation, f"{name} is {orientation} (found {inst.getOrient()})")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        pin_ys = []
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                found, x, y = iterm.getAvgXY()
                if found:
                    pin_ys.append(y / dbu)
        face = "south" if orientation == "R0" else "north"
        edge = boxes[name][1] if face == "south" else boxes[name][3]
        check.expect(pin_ys and all(abs(y - edge) < 1.0 for y in pin_ys),
                     f"{name} pins face {face}")
    if len(boxes) == len(MACROS):
        pb0, pb1 = boxes["pb0.sram"], boxes["pb1.sram"]
        check.expect(abs(pb0[3] - core[3]) < TOLERANCE and abs(pb1[3] - core[3]) < TOLERANCE,
                     "pb0 and pb1 are flush with the north edge")
        gap = pb1[0] - pb0[2]
        check.expect(abs(gap - settings["program_buffer_gap"]) < 0.5, f"pb0 to pb1 gap {gap:.2f} um")
        for bank, west in (("x", True), ("y", False)):
            lower, upper = boxes[f"d{bank}0.sram"], boxes[f"d{bank}1.sram"]
            side = core[0] if west else core[2]
            lower_edge = lower[0] if west else lower[2]
            upper_edge = upper[0] if west else upper[2]
            check.expect(abs(lower[1] - core[1]) < TOLERANCE, f"d{bank}0 is flush with the south edge")
            check.expect(abs(lower_edge - side) < TOLERANCE and abs(upper_edge - side) < TOLERANCE,
                         f"bank {bank} is flush with the {'west' if west else 'east'} edge")
            channel = upper[1] - lower[3]
            check.expect(abs(channel - settings["bank_channel"]) < 0.5, f"bank {bank} channel {channel:.2f} um")

    # Halos: no row within the halo of a macro, and rows in each bank channel
    halo = settings["sram_pin_halo"]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    for name, box in boxes.items():
        grown = (box[0] - settings["sram_halo"] + TOLERANCE, box[1] - halo + TOLERANCE,
                 box[2] + settings["sram_halo"] - TOLERANCE, box[3] + halo - TOLERANCE)
        check.expect(not any(overlap(row, grown) for row in rows), f"{name} halo holds no row")
    for bank in "xy":
        if f"d{bank}0.sram" not in boxes:
            continue
        lower, upper = boxes[f"d{bank}0.sram"], boxes[f"d{bank}1.sram"]
        channel = (lower[0], lower[3], lower[2], upper[1])
        height = sum(row[3] - row[1] for row in rows
                     if overlap(row, channel) and row[0] <= channel[0] + 20 and row[2] >= channel[2] - 20)
        # Rows snap to their pitch, so up to one row is lost at each halo edge
        row_height = rows[0][3] - rows[0][1]
        expected = settings["bank_channel"] - 2 * halo - 2 * row_height
        check.expect(height >= expected - TOLERANCE, f"bank {bank} channel has {height:.1f} um of rows (>= {expected:.1f})")

    # Keep-outs: the program buffer gap and the register-file fence
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    if "pb0.sram" in boxes:
        gap_box = (boxes["pb0.sram"][2], boxes["pb0.sram"][1], boxes["pb1.sram"][0], core[3])
        inside = [inst.getName() for inst in cells if overlap(box_um(inst.getBBox(), dbu), gap_box)]
        check.expect(not inside, f"no cell in the program buffer gap ({len(inside)} found)")
    region = block.findRegion("regfile")
    check.expect(region is not None, "register-file region exists")
    if region is not None:
        check.expect(str(region.getRegionType()) == "EXCLUSIVE", "register-file region is exclusive")
        fence = box_um(region.getBoundaries()[0], dbu)
        group = block.findGroup("regfile")
        members = {inst.getName() for inst in group.getInsts()} if group else set()
        intruders = 0
        member_area = 0.0
        for inst in cells:
            bbox = box_um(inst.getBBox(), dbu)
            centre = ((bbox[0] + bbox[2]) / 2, (bbox[1] + bbox[3]) / 2)
            within = fence[0] <= centre[0] < fence[2] and fence[1] <= centre[1] < fence[3]
            spare = inst.getName().startswith("spare_") and inst.getPlacementStatus() == "FIRM"
            if within and inst.getName() not in members and not inst.getMaster().isFiller() and not spare:
                intruders += 1
            if within and inst.getName() in members:
                member_area += area(bbox)
        check.expect(intruders == 0, f"no other unit's cell inside the register-file fence ({intruders} found)")
        density = 100.0 * member_area / area(fence)
        cap = 100.0 * settings["regfile_density_cap"]
        check.expect(density <= cap, f"register-file density {density:.1f}% within {cap:.0f}%")

    # Pin sides
    sides = {"south": settings["south_pins"] + settings["centre_pins"],
             "west": settings["west_pins"], "east": settings["east_pins"]}
    centre_x = (core[0] + core[2]) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = bterm.getFirstPinLocation()
        x, y = x / dbu, y / dbu
        side = ("south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0
                else "west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else "inside")
        wanted = [edge for edge, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted or side != wanted[0]:
            check.expect(False, f"port {name} on the {side} edge, wanted {wanted}")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["centre_pins"]):
            check.expect(abs(x - centre_x) < 20.0, f"port {name} at the south centre ({x:.1f} um)")
    check.expect(True, "every other port is on its edge")

    # Scan chains
    chains = int(settings["scan_chains"])
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") and not held_spare(inst)}
    seen = set()
    lengths = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        while net is not None:
            nexts = scan_loads(net)
            if len(nexts) != 1:
                break
            last = nexts[0]
            if last.getName() in seen:
                break
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        out = block.findBTerm(f"scan_out[{chain}]")
        ends = (out is not None and last is not None and out.getNet() is not None
                and out.getNet() in buffered_nets(last.findITerm("Q").getNet()))
        check.expect(ends, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
        if last is not None:
            check.expect(not re.search(r"stage\\?\[\d+\\?\]", last.getName()),
                         f"chain {chain} does not end on a synchronizer")
        lengths.append(length)
    check.expect(lengths and max(lengths) - min(lengths) <= 1,
                 f"chains balanced within one flop ({min(lengths, default=0)} to {max(lengths, default=0)})")
    check.expect(seen == scan_flops, f"every scan flop is on a chain ({len(seen)} of {len(scan_flops)})")

    # Routing layers: signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
    check.expect(settings["min_routing_layer"] == "Metal2" and settings["max_routing_layer"] == "Metal5",
                 "signal routing layers Metal2 to Metal5 in the settings")
    tech = db.getTech()
    top_signal = tech.findLayer("Metal5").getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getName() == "TopMetal2":
                        high.append(net.getName())
            continue
        wire = net.getWire()
        if wire is not None and wire_above(wire, top_signal):
            high.append(net.getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > top_signal:
                        high.append(bterm.getName())
    check.expect(not high, f"no signal above Metal5 and no supply on TopMetal2 ({len(high)} found)")
    supply_layers = {box.getTechLayer().getName()
                     for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.expect(supply_layers == {"TopMetal1"}, f"supply pins on TopMetal1 ({sorted(supply_layers)})")

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} of the targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
