#!/usr/bin/env python3
"""Find nets of a flat netlist that compute given functions of ports and register outputs."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rigel_netlist import KIT, Netlist, NetlistError  # noqa: E402

LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SAMPLES = 4096
SEED = 1931


def cell_functions(path):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    text = path.read_text()
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body_start = cell.end()
        depth = 1
        index = body_start
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[body_start:index]
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2)
            expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(\w+)'", r"~\1", expression)
            functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


def signatures(netlist, functions, ports):
    """Bit-parallel values of every net over random samples. Register and
    macro outputs are free variables, like the ports."""
    mask = (1 << SAMPLES) - 1
    rng = random.Random(SEED)
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[netlist.net(name)] = ports[name] if name in ports else rng.getrandbits(SAMPLES)
    for net in ("1'b0", "1'b1"):
        values[net] = 0 if net.endswith("0") else mask

    pending = []
    for instance in netlist.instances:
        table = functions.get(instance.cell)
        pins = netlist.directions[instance.cell]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = {pin for pin, direction in pins.items() if direction == "input"}
        sequential = table is None or not set(outputs) <= set(table) or any(
            not set(re.findall(r"[A-Za-z_]\w*", table[pin])) <= inputs for pin in outputs)
        if sequential:
            for pin in outputs:
                for bit in instance.nets.get(pin, []):
                    values.setdefault(bit, rng.getrandbits(SAMPLES))
            continue
        pending.append(instance)

    # Evaluate in order of readiness
    while pending:
        left = []
        for instance in pending:
            pins = netlist.directions[instance.cell]
            inputs = {}
            ready = True
            for pin, direction in pins.items():
                if direction != "input":
                    continue
                bits = instance.nets.get(pin, [])
                if not bits:
                    inputs[pin] = 0
                elif bits[0] in values:
                    inputs[pin] = values[bits[0]]
                else:
                    ready = False
                    break
            if not ready:
                left.append(instance)
                continue
            for pin, expression in functions[instance.cell].items():
                for bit in instance.nets.get(pin, []):
                    values[bit] = eval(expression, {}, inputs) & mask
        if len(left) == len(pending):
            raise NetlistError(f"{len(left)} cells could not be evaluated, for example {left[0].display_name()}")
        pending = left
    return values, mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--show", type=int, default=8, help="nets listed for each function")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    functions = cell_functions(LIBERTY)

    # APB samples: addresses at and near the registers half the time
    rng = random.Random(SEED + 1)
    address_bits = [0] * 12
    ports = {}
    for sample in range(SAMPLES):
        if rng.random() < 0.5:
            address = rng.choice(range(0, 0x40))
        else:
            address = rng.getrandbits(12) & rng.choice((0xFFF, 0x03F, 0x01C, 0xFE3))
        for bit in range(12):
            if address >> bit & 1:
                address_bits[bit] |= 1 << sample
    for bit in range(12):
        ports[f"apb_paddr[{bit}]"] = address_bits[bit]
    for port in ("apb_psel", "apb_penable", "apb_pwrite"):
        ports[port] = rng.getrandbits(SAMPLES)
    values, mask = signatures(netlist, functions, ports)

    def net(name):
        key = netlist.net(name)
        if key not in values:
            raise NetlistError(f"net {name} not found")
        return values[key]

    address = [net(f"apb_paddr[{bit}]") for bit in range(12)]
    upper_zero = mask
    for bit in list(range(5, 12)) + [0, 1]:
        upper_zero &= ~address[bit] & mask

    def at(offset):
        value = upper_zero
        for bit in (2, 3, 4):
            value &= address[bit] if offset >> bit & 1 else ~address[bit] & mask
        return value

    # A transfer's first cycle, or an access phase not yet answered
    respond = net("apb_psel") & (~net("apb_penable") | ~net("apb_pready")) & mask
    write = respond & net("apb_pwrite")
    read_only = at(0x004) | at(0x010) | at(0x014) | at(0x018)
    low_select = (~address[4] & ~address[3] & address[2]) | (address[4] & ~(address[3] & address[2]))
    targets = {
        "write_access": write,
        "address_zero_outside_4_2": upper_zero,
        "address_zero_11_5": mask & ~(address[5] | address[6] | address[7] | address[8] | address[9] | address[10] | address[11]),
        "address_zero_1_0": mask & ~(address[0] | address[1]),
        "read_only_select": read_only,
        "read_only_write": write & read_only,
        "write_zero_outside_4_2": write & upper_zero,
        "select_4_2": low_select & mask,
        "status": at(0x004), "cycles": at(0x010), "id": at(0x014), "revision": at(0x018),
    }
    targets["respond"] = respond
    # Every decode of the form "address bits outside 4:2 zero, and 4:2 in a set"
    for subset in range(1, 256):
        offsets = [index * 4 for index in range(8) if subset >> index & 1]
        value = 0
        for offset in offsets:
            value |= at(offset)
        targets.setdefault("offsets " + " ".join(f"0x{offset:03X}" for offset in offsets), value)
    # Nets that are a product of address literals, in either polarity
    cubes = {}
    for name, value in values.items():
        for polarity, ones in (("=", value), ("~", ~value & mask)):
            if ones == 0 or ones == mask:
                continue
            literals = []
            product = mask
            for bit in range(12):
                if ones & address[bit] == ones:
                    literals.append(f"a{bit}")
                    product &= address[bit]
                elif ones & ~address[bit] & mask == ones:
                    literals.append(f"!a{bit}")
                    product &= ~address[bit] & mask
            if product == ones and literals:
                cubes.setdefault(" ".join(literals), []).append(polarity + " " + name)
    print(f"address products: {len(cubes)}")
    for literals, names in sorted(cubes.items(), key=lambda item: len(item[0])):
        print(f"  {literals}: {', '.join(sorted(names)[:arguments.show])}")
    by_value = {}
    for name, value in values.items():
        by_value.setdefault(value, []).append(name)
    for target, value in targets.items():
        same = sorted(by_value.get(value, []))
        inverse = sorted(by_value.get(~value & mask, []))
        if target.startswith("offsets") and not same and not inverse:
            continue
        print(f"{target}: {len(same)} nets, {len(inverse)} inverted")
        for name in same[:arguments.show]:
            print(f"  = {name}")
        for name in inverse[:arguments.show]:
            print(f"  ~ {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
