"""Bundle-level reference model of the Rigel-DSP core."""

from collections import deque
from typing import List, NamedTuple

WORDS = 1024
DATA_WORDS = 1024
MASK32 = 0xFFFFFFFF

SLOT_NAMES = ("ls0", "ls1", "m0", "m1", "m2")
LS0, LS1, M0, M1, M2 = range(5)

# Template number -> slots in syllable order
TEMPLATES = (
    (LS0,), (LS1,), (M0,), (M1,), (M2,),
    (LS0, LS1), (LS0, M0), (M0, M1), (M1, M2),
    (LS0, LS1, M0), (LS0, M0, M1), (M0, M1, M2),
    (LS0, LS1, M0, M1), (LS0, M0, M1, M2), (LS1, M0, M1, M2),
    (LS0, LS1, M0, M1, M2),
)
WORDS_PER_SYLLABLES = (0, 1, 2, 3, 4, 4)

# MAC slot opcodes
MAC_OPS = {
    "nop": 0x00, "mac": 0x01, "msu": 0x02, "mul": 0x03, "ext": 0x04,
    "add2": 0x05, "sub2": 0x06, "shl2": 0x07, "shr2": 0x08,
    "cmplt": 0x09, "cmpeq": 0x0A,
}

# Load/store slot opcodes
LS_OPS = {
    "nop": 0x00, "ld": 0x01, "ldl": 0x02, "ldh": 0x03, "lds": 0x04,
    "st": 0x05, "li": 0x06, "setp": 0x08, "setb": 0x09, "setl": 0x0A,
    "pset": 0x0B, "halt": 0x10,
}
LS_LOOP = 0x18
LS_MEMORY_OPS = (0x01, 0x02, 0x03, 0x04, 0x05)


class HazardError(Exception):
    """A bundle reads a register or predicate written one to three bundles earlier."""


class IllegalProgramError(HazardError):
    """The program breaks an ISA rule (for example a predicated LOOP)."""


class Pointer(NamedTuple):
    pointer: int
    base: int
    length: int


class Result(NamedTuple):
    """State after a run.

    data      1024 data words (bank X 0..511, bank Y 512..1023), unsigned 32 bit
    regs      16 registers, unsigned 32 bit
    preds     8 predicate bits, preds[0] is always 1
    acc       acc[slot][lane][index], signed 40-bit values, one entry per MAC slot
    pointers  pointers[agu][n] = Pointer(pointer, base, length), LS0 uses AGU 0
    bundles   number of bundles issued, the HALT bundle included
    macs      lane multiplies with a true predicate (MAC, MSU, MUL count two)
    conflicts bundles in which LS0 and LS1 access one macro
    halted    True when a HALT ended the run, False when max_bundles did
    trace     word address of every issued bundle, in issue order
    """
    data: List[int]
    regs: List[int]
    preds: List[int]
    acc: List[List[List[int]]]
    pointers: List[List[Pointer]]
    bundles: int
    macs: int
    conflicts: int
    halted: bool
    trace: List[int]


# Arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, 16)


def sat40(value):
    return clamp(value, 40)


def prod(x, y):
    """Q1.15 x Q1.15 -> Q1.31. Only -1 x -1 saturates, to 0x7FFFFFFF."""
    return clamp(to_signed(x, 16) * to_signed(y, 16) * 2, 32)


def extract(value):
    """40-bit accumulator -> 16 bits, rounded half to even on bits [15:0], then saturated.

    The increment is taken without wrap, so the largest accumulator gives 32767.
    """
    value = to_signed(value, 40)
    upper = value >> 16
    fraction = value & 0xFFFF
    if fraction > 0x8000 or (fraction == 0x8000 and upper & 1):
        upper += 1
    return clamp(upper, 16)


def lane(word, index):
    return to_signed(word >> (16 * index), 16)


def pack(lane0, lane1):
    return ((lane1 & 0xFFFF) << 16) | (lane0 & 0xFFFF)


def post_modify(pointer, base, length, step):
    """Pointer after post-modify by a signed step, circular when length != 0."""
    if length == 0:
        return (pointer + step) % DATA_WORDS
    offset = (pointer - base) % DATA_WORDS
    position = offset + step
    if position >= length:
        position -= length
    elif position < 0:
        position += length
    return (base + position) % DATA_WORDS


def macro_of(address):
    """(bank, macro) of a data word address: bank 0 = X, macro 0 = even."""
    return (address >> 9) & 1, address & 1


# Syllable fields

def field_pred(syllable):
    return (syllable >> 21) & 0x7


def field_op(syllable):
    return (syllable >> 16) & 0x1F


def field_rd(syllable):
    return (syllable >> 12) & 0xF


def field_ra(syllable):
    return (syllable >> 8) & 0xF


def field_rb(syllable):
    return (syllable >> 4) & 0xF


def field_aux(syllable):
    return syllable & 0xF


def field_ptr(syllable):
    return (syllable >> 10) & 0x3


def field_imm10(syllable):
    return syllable & 0x3FF


def is_loop(op):
    return op & 0x18 == LS_LOOP


def decode_loop(syllable):
    """(level, count, end word) of a LOOP syllable."""
    op = field_op(syllable)
    level = (syllable >> 15) & 1
    count = ((op & 0x7) << 5) | ((syllable >> 10) & 0x1F)
    return level, count, field_imm10(syllable)


def split_bundle(words, address):
    """Template, length and {slot: syllable} of the bundle at a word address."""
    template = words[address % WORDS] & 0xF
    slots = TEMPLATES[template]
    length = WORDS_PER_SYLLABLES[len(slots)]
    bits = 0
    for k in range(length):
        bits |= words[(address + k) % WORDS] << (32 * k)
    syllables = {}
    for k, slot in enumerate(slots):
        syllables[slot] = (bits >> (4 + 24 * k)) & 0xFFFFFF
    return template, length, syllables


def syllable_effective(slot, syllable, mac_slots=3):
    """False for a syllable that executes as NOP whatever its predicate."""
    op = field_op(syllable)
    if slot in (LS0, LS1):
        if op in (0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x08, 0x09, 0x0A, 0x0B):
            return True
        return False
    if slot - M0 >= mac_slots:
        return False
    return 0x01 <= op <= 0x0A


def syllable_reads(slot, syllable, mac_slots=3):
    """Registers ('r', n) and predicates ('p', n) that a syllable reads in RD.

    The predicate field counts as a read unless it names P0. LOOP and HALT read nothing.
    """
    if not syllable_effective(slot, syllable, mac_slots):
        return set()
    reads = set()
    pred = field_pred(syllable)
    if pred:
        reads.add(("p", pred))
    op = field_op(syllable)
    if slot in (LS0, LS1):
        if op == LS_OPS["st"]:
            reads.add(("r", field_rd(syllable)))
        return reads
    if op in (0x01, 0x02, 0x03, 0x05, 0x06, 0x09, 0x0A):
        reads.add(("r", field_ra(syllable)))
        reads.add(("r", field_rb(syllable)))
    elif op in (0x07, 0x08):
        reads.add(("r", field_ra(syllable)))
    return reads


def syllable_writes(slot, syllable, mac_slots=3):
    """Registers and predicates that a syllable writes at WB when its predicate is true."""
    if not syllable_effective(slot, syllable, mac_slots):
        return set()
    op = field_op(syllable)
    if slot in (LS0, LS1):
        if op in (0x01, 0x02, 0x03, 0x04, 0x06):
            return {("r", field_rd(syllable))}
        if op == LS_OPS["pset"] and field_rd(syllable) & 0x7:
            return {("p", field_rd(syllable) & 0x7)}
        return set()
    if op in (0x04, 0x05, 0x06, 0x07, 0x08):
        return {("r", field_rd(syllable))}
    if op in (0x09, 0x0A) and field_rd(syllable) & 0x7:
        return {("p", field_rd(syllable) & 0x7)}
    return set()


class _LoopLevel:
    def __init__(self):
        self.active = False
        self.start = 0
        self.end = 0
        self.remaining = 0


class Machine:
    """Architectural state of one core, bit exact, one bundle at a time.

    program   1024 program words, word address = 4 * line + word
    data      1024 data words, bank X is 0..511 and bank Y 512..1023

    Register and predicate writes are held in a queue and become visible to
    the fourth bundle after their writer. Accumulators, AGU registers and
    memory are updated at once, LS0 before LS1. State other than the loop
    unit is kept from one run to the next, as it is in the core.
    """

    def __init__(self, mac_slots=3):
        if mac_slots not in (2, 3):
            raise ValueError("mac_slots must be 2 or 3")
        self.mac_slots = mac_slots
        self.program = [0] * WORDS
        self.data = [0] * DATA_WORDS
        self.reset()

    def reset(self):
        """Core reset: registers, predicates, accumulators and AGUs to 0. Memories keep their contents."""
        self.regs = [0] * 16
        self.preds = [1] + [0] * 7
        self.acc = [[[0, 0], [0, 0]] for _ in range(self.mac_slots)]
        self.agu = [[[0, 0, 0] for _ in range(4)] for _ in range(2)]

    def load(self, image):
        """Copy an assembler Image (program words and .data words) into the memories."""
        self.program = [word & MASK32 for word in image.program]
        for address, value in image.data.items():
            self.data[address] = value & MASK32

    def run(self, start_word, max_bundles=100000):
        """Issue bundles from start_word until a HALT or max_bundles and return a Result.

        Raises HazardError for a read one to three bundles after a write and
        IllegalProgramError for a bundle that breaks an ISA rule.
        """
        pending = deque()
        loops = [_LoopLevel(), _LoopLevel()]
        address = start_word % WORDS
        issued = 0
        macs = 0
        conflicts = 0
        halted = False
        trace = []

        while issued < max_bundles:
            template, length, syllables = split_bundle(self.program, address)
            last_word = (address + length - 1) % WORDS
            trace.append(address)

            # Reads against the last three bundles
            for slot, syllable in syllables.items():
                for item in syllable_reads(slot, syllable, self.mac_slots):
                    for distance, writes in enumerate(reversed(pending), start=1):
                        if item in writes:
                            raise HazardError(
                                f"bundle at word {address} ({SLOT_NAMES[slot]}) reads "
                                f"{item[0]}{item[1]} written {distance} bundle(s) earlier")

            writes, halt, loop, bundle_macs, conflict = self._execute(address, syllables)
            macs += bundle_macs
            conflicts += conflict
            issued += 1

            pending.append(writes)
            if len(pending) > 3:
                self._commit(pending.popleft())

            # Loop unit
            next_address = (address + length) % WORDS
            for level in loops:
                if level.active and level.end == last_word and loop is not None:
                    raise IllegalProgramError(
                        f"LOOP bundle at word {address} ends an active loop")
            if loop is not None:
                level_index, count, end = loop
                if end < next_address:
                    raise IllegalProgramError(
                        f"LOOP at word {address} ends at word {end}, before its body")
                level = loops[level_index]
                level.start = next_address
                level.end = end
                level.remaining = count
                level.active = count > 0
                if count == 0:
                    next_address = (end + 1) % WORDS
            else:
                for level in (loops[1], loops[0]):
                    if level.active and level.end == last_word:
                        if level.remaining > 1:
                            level.remaining -= 1
                            next_address = level.start
                            break
                        level.active = False

            if halt:
                halted = True
                break
            address = next_address

        while pending:
            self._commit(pending.popleft())

        return Result(
            data=list(self.data),
            regs=list(self.regs),
            preds=list(self.preds),
            acc=[[list(entry) for entry in slot] for slot in self.acc],
            pointers=[[Pointer(*entry) for entry in agu] for agu in self.agu],
            bundles=issued,
            macs=macs,
            conflicts=conflicts,
            halted=halted,
            trace=trace,
        )

    def _commit(self, writes):
        for (kind, index), value in writes.items():
            if kind == "r":
                self.regs[index] = value & MASK32
            elif index:
                self.preds[index] = value & 1

    def _execute(self, address, syllables):
        regs = self.regs
        preds = self.preds
        writes = {}
        halt = False
        loop = None
        macs = 0
        accesses = []

        # Load/store slots
        for slot in (LS0, LS1):
            if slot not in syllables:
                continue
            syllable = syllables[slot]
            op = field_op(syllable)
            pred = field_pred(syllable)

            if slot == LS0 and (op == LS_OPS["halt"] or is_loop(op)):
                if pred:
                    raise IllegalProgramError(
                        f"LOOP or HALT at word {address} names predicate p{pred}")
                if op == LS_OPS["halt"]:
                    halt = True
                else:
                    loop = decode_loop(syllable)
                continue

            if not syllable_effective(slot, syllable) or not preds[pred]:
                continue

            rd = field_rd(syllable)
            agu = self.agu[slot][field_ptr(syllable)]
            if op in LS_MEMORY_OPS:
                pointer = agu[0]
                accesses.append(pointer)
                if op == LS_OPS["st"]:
                    self.data[pointer] = regs[rd]
                else:
                    word = self.data[pointer]
                    if op == LS_OPS["ld"]:
                        value = word
                    elif op == LS_OPS["ldl"]:
                        value = pack(word, word)
                    elif op == LS_OPS["ldh"]:
                        value = pack(word >> 16, word >> 16)
                    else:
                        value = to_signed(word, 16) & MASK32
                    writes[("r", rd)] = value
                step = to_signed(field_imm10(syllable), 8)
                agu[0] = post_modify(agu[0], agu[1], agu[2], step)
            elif op == LS_OPS["li"]:
                writes[("r", rd)] = to_signed(syllable, 12) & MASK32
            elif op == LS_OPS["setp"]:
                agu[0] = field_imm10(syllable)
            elif op == LS_OPS["setb"]:
                agu[1] = field_imm10(syllable)
            elif op == LS_OPS["setl"]:
                agu[2] = field_imm10(syllable)
            elif op == LS_OPS["pset"]:
                if rd & 0x7:
                    writes[("p", rd & 0x7)] = syllable & 1

        conflict = len(accesses) == 2 and macro_of(accesses[0]) == macro_of(accesses[1])

        # MAC slots
        for slot in (M0, M1, M2):
            if slot not in syllables:
                continue
            syllable = syllables[slot]
            if not syllable_effective(slot, syllable, self.mac_slots):
                continue
            if not preds[field_pred(syllable)]:
                continue

            op = field_op(syllable)
            accumulators = self.acc[slot - M0]
            a = regs[field_ra(syllable)]
            b = regs[field_rb(syllable)]
            aux = field_aux(syllable)
            rd = field_rd(syllable)

            if op in (0x01, 0x02, 0x03):
                for index in (0, 1):
                    product = prod(lane(a, index), lane(b, index))
                    if op == 0x01:
                        total = sat40(accumulators[index][aux & 1] + product)
                    elif op == 0x02:
                        total = sat40(accumulators[index][aux & 1] - product)
                    else:
                        total = product
                    accumulators[index][aux & 1] = total
                macs += 2
            elif op == 0x04:
                writes[("r", rd)] = pack(extract(accumulators[0][aux & 1]),
                                         extract(accumulators[1][aux & 1]))
            elif op == 0x05:
                writes[("r", rd)] = pack(sat16(lane(a, 0) + lane(b, 0)),
                                         sat16(lane(a, 1) + lane(b, 1)))
            elif op == 0x06:
                writes[("r", rd)] = pack(sat16(lane(a, 0) - lane(b, 0)),
                                         sat16(lane(a, 1) - lane(b, 1)))
            elif op == 0x07:
                writes[("r", rd)] = pack(sat16(lane(a, 0) << aux),
                                         sat16(lane(a, 1) << aux))
            elif op == 0x08:
                writes[("r", rd)] = pack(lane(a, 0) >> aux, lane(a, 1) >> aux)
            elif op in (0x09, 0x0A):
                if op == 0x09:
                    flag = int(lane(a, 0) < lane(b, 0))
                else:
                    flag = int(a == b)
                if rd & 0x7:
                    writes[("p", rd & 0x7)] = flag

        return writes, halt, loop, macs, int(conflict)
