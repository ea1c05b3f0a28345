#!/usr/bin/env python3
"""Assembler for Rigel-DSP bundles."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from typing import Dict, List, Tuple

from rigel_model import (
    LS0, LS1, LS_LOOP, LS_OPS, M0, M2, MAC_OPS, SLOT_NAMES, TEMPLATES, WORDS,
    WORDS_PER_SYLLABLES, decode_loop, field_op, split_bundle, syllable_reads,
    syllable_writes,
)

TEMPLATE_OF_SLOTS = {slots: number for number, slots in enumerate(TEMPLATES)}

SYLLABLE_PATTERN = re.compile(
    r"^(?:\((p\d+)\)\s*)?(ls0|ls1|m0|m1|m2)\s*:\s*(?:\((p\d+)\)\s*)?([a-z0-9]+)\s*(.*)$",
    re.IGNORECASE)
LABEL_PATTERN = re.compile(r"^([A-Za-z_][\w.]*)\s*:(?!\S)\s*(.*)$")
MEMORY_PATTERN = re.compile(r"^\(a(\d+)\)\s*(?:([+-])\s*(\S+))?$")


class AsmError(Exception):
    """A source line that cannot be assembled. The message names the line."""


@dataclass
class Image:
    """Assembled program.

    program   1024 program words, word address = 4 * line + word
    data      data word address (0..1023, bank Y from 512) -> 32-bit value
    labels    label -> word address
    bundles   (word address, length in words) of every bundle, in layout order
    hazards   (word address, text) for each read that may fall within three
              bundles of a write along fall-through and loop paths. Whether
              it occurs depends on the predicates, which the model knows.
    """
    program: List[int] = field(default_factory=lambda: [0] * WORDS)
    data: Dict[int, int] = field(default_factory=dict)
    labels: Dict[str, int] = field(default_factory=dict)
    bundles: List[Tuple[int, int]] = field(default_factory=list)
    hazards: List[Tuple[int, str]] = field(default_factory=list)
    listing: List[str] = field(default_factory=list)


class _Source:
    def __init__(self, number, text):
        self.number = number
        self.text = text

    def error(self, message):
        return AsmError(f"line {self.number}: {message}: {self.text.strip()}")


def _number(text, labels, line):
    text = text.strip()
    if text in labels:
        return labels[text]
    try:
        return int(text, 0)
    except ValueError:
        raise line.error(f"bad number or unknown label '{text}'") from None


def _ranged(value, low, high, what, line):
    if not low <= value <= high:
        raise line.error(f"{what} {value} outside {low}..{high}")
    return value


def _register(text, prefix, count, line):
    match = re.fullmatch(prefix + r"(\d+)", text.strip())
    if not match or int(match.group(1)) >= count:
        raise line.error(f"expected {prefix}0..{prefix}{count - 1}, got '{text.strip()}'")
    return int(match.group(1))


def _operands(text, count, line):
    parts = [part.strip() for part in text.split(",")] if text.strip() else []
    if len(parts) != count:
        raise line.error(f"expected {count} operand(s)")
    return parts


def _parse_syllables(text, line):
    """[(slot, pred, mnemonic, operand text)] of one bundle line."""
    result = []
    for part in text.split(";"):
        match = SYLLABLE_PATTERN.match(part.strip())
        if not match:
            raise line.error(f"cannot parse syllable '{part.strip()}'")
        pred_before, slot_name, pred_after, mnemonic, operands = match.groups()
        if pred_before and pred_after:
            raise line.error("two predicates on one syllable")
        pred_text = (pred_before or pred_after or "").lower()
        pred = _register(pred_text, "p", 8, line) if pred_text else 0
        result.append((SLOT_NAMES.index(slot_name.lower()), pred, mnemonic.lower(), operands))
    return result


def _encode_ls(slot, pred, mnemonic, operands, labels, bundle_starts, bundle_lengths,
               next_word, line):
    if mnemonic not in LS_OPS and mnemonic != "loop":
        raise line.error(f"'{mnemonic}' is not a load/store operation")
    if mnemonic in ("halt", "loop"):
        if slot != LS0:
            raise line.error(f"{mnemonic} is only allowed in ls0")
        if pred:
            raise line.error(f"{mnemonic} takes no predicate")

    op = LS_OPS.get(mnemonic, LS_LOOP)
    head = (pred << 21) | (op << 16)

    if mnemonic in ("nop", "halt"):
        _operands(operands, 0, line)
        return head

    if mnemonic in ("ld", "ldl", "ldh", "lds", "st"):
        register_text, memory_text = _operands(operands, 2, line)
        register = _register(register_text, "r", 16, line)
        match = MEMORY_PATTERN.match(memory_text)
        if not match:
            raise line.error(f"expected (aN)+m, got '{memory_text}'")
        pointer = _ranged(int(match.group(1)), 0, 3, "pointer", line)
        step = 0
        if match.group(2):
            step = _number(match.group(3), {}, line)
            if match.group(2) == "-":
                step = -step
        _ranged(step, -128, 127, "post-modify step", line)
        return head | (register << 12) | (pointer << 10) | (step & 0xFF)

    if mnemonic == "li":
        register_text, value_text = _operands(operands, 2, line)
        register = _register(register_text, "r", 16, line)
        value = _ranged(_number(value_text, labels, line), -2048, 2047, "immediate", line)
        return head | (register << 12) | (value & 0xFFF)

    if mnemonic in ("setp", "setb", "setl"):
        pointer_text, value_text = _operands(operands, 2, line)
        pointer = _register(pointer_text, "a", 4, line)
        value = _ranged(_number(value_text, labels, line), 0, 1023, "immediate", line)
        return head | (pointer << 10) | value

    if mnemonic == "pset":
        pred_text, value_text = _operands(operands, 2, line)
        target = _register(pred_text, "p", 8, line)
        value = _ranged(_number(value_text, labels, line), 0, 1, "predicate value", line)
        return head | (target << 12) | value

    level_text, count_text, end_text = _operands(operands, 3, line)
    level = _ranged(_number(level_text, {}, line), 0, 1, "loop level", line)
    count = _ranged(_number(count_text, labels, line), 0, 255, "loop count", line)
    if end_text not in labels:
        raise line.error(f"unknown loop end label '{end_text}'")
    end_start = labels[end_text]
    if end_start not in bundle_starts:
        raise line.error(f"label '{end_text}' does not start a bundle")
    end = end_start + bundle_lengths[end_start] - 1
    if end < next_word:
        raise line.error("loop end lies before the loop body")
    return ((pred << 21) | ((LS_LOOP | (count >> 5)) << 16) | (level << 15)
            | ((count & 0x1F) << 10) | end)


def _encode_mac(pred, mnemonic, operands, labels, line):
    if mnemonic not in MAC_OPS:
        raise line.error(f"'{mnemonic}' is not a MAC slot operation")
    head = (pred << 21) | (MAC_OPS[mnemonic] << 16)

    if mnemonic == "nop":
        _operands(operands, 0, line)
        return head

    if mnemonic in ("mac", "msu", "mul"):
        index_text, a_text, b_text = _operands(operands, 3, line)
        index = _ranged(_number(index_text, {}, line), 0, 1, "accumulator", line)
        a = _register(a_text, "r", 16, line)
        b = _register(b_text, "r", 16, line)
        return head | (a << 8) | (b << 4) | index

    if mnemonic == "ext":
        rd_text, index_text = _operands(operands, 2, line)
        rd = _register(rd_text, "r", 16, line)
        index = _ranged(_number(index_text, {}, line), 0, 1, "accumulator", line)
        return head | (rd << 12) | index

    if mnemonic in ("shl2", "shr2"):
        rd_text, a_text, shift_text = _operands(operands, 3, line)
        rd = _register(rd_text, "r", 16, line)
        a = _register(a_text, "r", 16, line)
        shift = _ranged(_number(shift_text, labels, line), 0, 15, "shift", line)
        return head | (rd << 12) | (a << 8) | shift

    first, a_text, b_text = _operands(operands, 3, line)
    if mnemonic in ("cmplt", "cmpeq"):
        target = _register(first, "p", 8, line)
    else:
        target = _register(first, "r", 16, line)
    a = _register(a_text, "r", 16, line)
    b = _register(b_text, "r", 16, line)
    return head | (target << 12) | (a << 8) | (b << 4)


def _bundle_words(template, syllables):
    bits = template
    for k, syllable in enumerate(syllables):
        bits |= syllable << (4 + 24 * k)
    length = WORDS_PER_SYLLABLES[len(syllables)]
    return [(bits >> (32 * k)) & 0xFFFFFFFF for k in range(length)]


def _find_hazards(image, mac_slots):
    starts = dict(image.bundles)
    info = {}
    loop_ends = {}
    for address, length in image.bundles:
        _, _, syllables = split_bundle(image.program, address)
        reads = set()
        writes = set()
        for slot, syllable in syllables.items():
            reads |= syllable_reads(slot, syllable, mac_slots)
            writes |= syllable_writes(slot, syllable, mac_slots)
        successors = []
        ls0 = syllables.get(LS0)
        halt = ls0 is not None and field_op(ls0) == LS_OPS["halt"]
        if not halt and address + length in starts:
            successors.append(address + length)
        if ls0 is not None and field_op(ls0) & 0x18 == LS_LOOP:
            level, count, end = decode_loop(ls0)
            loop_ends.setdefault(end, []).append(address + length)
            if count == 0:
                successors = [end + 1] if end + 1 in starts else []
        info[address] = (length, reads, writes, successors)

    for address, (length, _, _, successors) in info.items():
        for body_start in loop_ends.get(address + length - 1, []):
            if body_start in starts and body_start not in successors:
                successors.append(body_start)

    found = set()
    for writer, (_, _, writes, _) in info.items():
        if not writes:
            continue
        frontier = [(successor, 1) for successor in info[writer][3]]
        while frontier:
            reader, distance = frontier.pop()
            common = info[reader][1] & writes
            for kind, index in sorted(common):
                found.add((reader, f"reads {kind}{index} {distance} bundle(s) after "
                                   f"the write at word {writer}"))
            if distance < 3:
                frontier.extend((successor, distance + 1) for successor in info[reader][3])
    return sorted(found)


def assemble(source: str, mac_slots: int = 3) -> Image:
    """Assemble source text into an Image. Raises AsmError on the first bad line."""
    if mac_slots not in (2, 3):
        raise ValueError("mac_slots must be 2 or 3")

    lines = [_Source(number, text) for number, text in enumerate(source.splitlines(), 1)]

    # First pass: layout and labels
    labels = {}
    layout = []
    word = 0
    for line in lines:
        text = re.split(r"#|//", line.text, maxsplit=1)[0].strip()
        while True:
            match = LABEL_PATTERN.match(text)
            if not match or match.group(1).lower() in SLOT_NAMES:
                break
            if match.group(1) in labels:
                raise line.error(f"label '{match.group(1)}' defined twice")
            labels[match.group(1)] = word
            text = match.group(2).strip()
        if not text:
            continue

        if text.startswith("."):
            directive, _, rest = text.partition(" ")
            if directive == ".org":
                word = _ranged(_number(rest, {}, line), 0, WORDS - 1, "address", line)
            elif directive == ".align":
                if rest.strip():
                    raise line.error(".align takes no operand")
                padding = -word % 4
                position = len(layout)
                loop_length = 0

                # Padding after a LOOP bundle would join every iteration of
                # the body, so it goes in front of the LOOP bundle instead.
                if layout and layout[-1][0] is not None and any(
                        entry[2] == "loop" for entry in layout[-1][2]):
                    loop_address, loop_length, loop_syllables, loop_line = layout[-1]
                    layout[-1] = (loop_address + padding, loop_length, loop_syllables, loop_line)
                    for name, value in labels.items():
                        if value >= loop_address:
                            labels[name] = value + padding
                    position -= 1
                    word = loop_address

                layout[position:position] = [
                    (word + k, 1, [(LS0, 0, "nop", "")], line) for k in range(padding)]
                word += padding + loop_length
            elif directive == ".data":
                layout.append((None, 0, rest, line))
            else:
                raise line.error(f"unknown directive {directive}")
            continue

        syllables = _parse_syllables(text, line)
        slots = tuple(sorted(slot for slot, *_ in syllables))
        if len(set(slots)) != len(slots):
            raise line.error("two syllables for one slot")
        if slots not in TEMPLATE_OF_SLOTS:
            names = " ".join(SLOT_NAMES[slot] for slot in slots)
            raise line.error(f"no template for slots {names}")
        if mac_slots == 2 and M2 in slots:
            raise line.error("m2 does not exist with two MAC slots")
        length = WORDS_PER_SYLLABLES[len(slots)]
        if word + length > WORDS:
            raise line.error("bundle runs past the end of the program buffer")
        layout.append((word, length, syllables, line))
        word += length

    # Second pass: encoding
    image = Image(labels=labels)
    bundle_lengths = {address: length for address, length, _, _ in layout if address is not None}
    used = [False] * WORDS
    for address, length, syllables, line in layout:
        if address is None:
            _data_directive(image, syllables, line)
            continue
        encoded = {}
        for slot, pred, mnemonic, operands in syllables:
            if slot in (LS0, LS1):
                encoded[slot] = _encode_ls(slot, pred, mnemonic, operands, labels,
                                           bundle_lengths, bundle_lengths,
                                           address + length, line)
            else:
                encoded[slot] = _encode_mac(pred, mnemonic, operands, labels, line)
        slots = tuple(sorted(encoded))
        template = TEMPLATE_OF_SLOTS[slots]
        words = _bundle_words(template, [encoded[slot] for slot in slots])
        for k, value in enumerate(words):
            if used[address + k]:
                raise line.error(f"word {address + k} is already used")
            used[address + k] = True
            image.program[address + k] = value
        image.bundles.append((address, length))
        text = " ".join(f"{encoded[slot]:06x}" for slot in slots)
        image.listing.append(f"{address:4d}  t{template:<2d}  {text:<34s} {line.text.strip()}")

    image.hazards = _find_hazards(image, mac_slots)
    return image


def _data_directive(image, text, line):
    fields = text.split()
    if len(fields) < 2 or fields[0].upper() not in ("X", "Y"):
        raise line.error(".data needs a bank (X or Y), an address and values")
    offset = _ranged(_number(fields[1], {}, line), 0, 511, "bank address", line)
    base = offset + (512 if fields[0].upper() == "Y" else 0)
    for k, value_text in enumerate(fields[2:]):
        value = _ranged(_number(value_text, {}, line), -(1 << 31), (1 << 32) - 1, "value", line)
        address = base + k
        if address - (base - offset) > 511:
            raise line.error(".data runs past the end of the bank")
        image.data[address] = value & 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description="Assemble a Rigel-DSP program and print its listing.")
    parser.add_argument("source")
    parser.add_argument("--mac-slots", type=int, default=3, choices=(2, 3))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        source = handle.read()
    try:
        image = assemble(source, arguments.mac_slots)
    except AsmError as error:
        print(f"{arguments.source}: {error}", file=sys.stderr)
        return 1

    print("word  tmpl syllables")
    for entry in image.listing:
        print(entry)
    for address, text in image.hazards:
        print(f"{arguments.source}: warning: word {address} {text}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
