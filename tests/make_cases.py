#!/usr/bin/env python3
"""Build the testbench input files tests/cases/*.hex.

Every program in tests/cases/*.s is assembled and run on the reference model.
The bench loads it through the fill port, starts it over APB and, after
`done`, reads data memory back through the fill port and compares it with the
model's final memory. Programs use `{count}`-style fields that are filled in
here, and `{dump}`, which becomes the epilogue below that stores the
registers, the accumulators (extracted) and the predicates to bank Y words
960 to 986 before the HALT.

Each hex file holds one record per line, 48 hex digits (192 bits), read with
$readmemh. Lines starting with // are comments.

    bits       field
    [191:184]  kind
    [183:168]  address (fill word address, APB offset, start word or run index)
    [167:152]  gap: clock cycles to wait before a background operation
    [151:128]  aux
    [127:64]   data
    [63:0]     mask

    kind  name            meaning
    0x01  WRITE           fill write of data to address, byte strobes in mask[7:0]
    0x02  READ            fill read of address, compared with data where mask is 1
    0x03  RUN             start at word address and wait for done; aux[15:0] is the
                          delay before the queued background operations start;
                          data holds the model's bundles [63:32] and MACs [31:0]
    0x04  BG_WRITE        queued fill write, issued during the next RUN or STEP
    0x05  BG_READ         queued fill read, issued during the next RUN or STEP
    0x06  BG_TIMED_READ   queued read whose latency, less the idle latency of its
                          class aux[23:16] (0 data bank, 1 program buffer), must
                          lie in aux[7:0] .. aux[15:8]
    0x07  TIMED_READ      read with the core idle that sets the idle latency of
                          class aux[23:16]
    0x08  DELTA           CYCLES of run aux[7:0] less run address must lie in
                          data[31:0] .. data[63:32] (runs counted from 0)
    0x09  RATE            MACs per cycle between runs address and aux[7:0], printed
                          as FIGURE macs_per_cycle when aux[8] is set, failing
                          below mask[15:0] / 100
    0x0A  SYNC            wait for every outstanding read response
    0x0B  CONFIG          aux[7:0]: percentage of cycles with fill_rsp_ready low
    0x0C  PREFIX          data word address of group aux[7:0], final value
                          data[31:0], initial value mask[31:0]
    0x0D  PREFIX_CHECK    every group is a run of final values followed by initial
                          ones, all groups of equal length; aux[0] demands a run
                          shorter than the group and longer than zero
    0x0E  APB_WRITE       data[31:0] with strobes aux[3:0]; aux[8] is the expected pslverr
    0x0F  APB_READ        compared with data[31:0] under mask[31:0]; aux[8] as above
    0x10  STEP            bench procedure aux[7:0] with address and data as arguments
    0x11  START           CTRL.START at word address without waiting; aux[8] as above
    0x12  WAIT_DONE       wait for done
    0x13  IDLE            wait aux clock cycles
    0x14  PORTS           done and irq compared with data[1:0] under mask[1:0]
    0x15  HOLD            hold fill_rsp_ready low for aux cycles, without waiting
    0x16  BG_DRAIN_READ   queued read of a macro that the program uses up to its HALT
                          bundle; done must rise at least aux[7:0] cycles after the
                          latest response of such a read that waited, less the idle
                          latency of class aux[23:16]
    0x17  HELD_PAIR       fill read of address with fill_rsp_ready held low for
                          aux[7:0] cycles from its issue, then a read of address+1
                          that waits behind it; the second response, counted from
                          the first, sets the idle figure of class aux[23:16];
                          data is the first word and mask the second
    0x18  BG_HELD_PAIR    the same pair queued for the next run, where the second
                          response must come exactly aux[15:8] cycles later than
                          the idle figure
    0x19  REVISION        APB read of address, compared whole with the value that
                          rigel_pkg gives and with data[31:0] under mask[31:0]
    0x1A  UNCHANGED_WRITE APB read of address, a write of data[31:0] with strobes
                          aux[3:0] and pslverr aux[8], then a read that must
                          return what the first one did
    0xFF  END

Procedures of STEP (data[15:0] is a delay in clock cycles from the START write):

    1  start at address, HALT command after data[15:0] cycles, wait for done
    2  start at address, rst_n low after data[15:0] cycles for the APB and port
       checks plus data[31:16] cycles, then a fill write and read from the
       first cycle after it
    3  start at address, presetn low after data[15:0] cycles for data[31:16] pclk
       cycles while APB traffic runs, an APB access in the first cycle after it,
       then wait for done
    4  reset at minimum length: data[0] rst_n, data[1] presetn, data[2] random
       traffic and a started core first
    5  START of the loaded program at address, then data[17:16] (1 rst_n,
       2 presetn) at minimum length data[15:0] cycles after the START write
    6  IRQ_ENABLE set and START at address, with presetn falling in the access
       phase of the START write, then wait for done and demand irq
    7  scan_mode to data[0] with pclk stopped while it is set, and with
       data[1] presetn low for 11 clk cycles (the 80 ns minimum) after the switch
    8  APB transfer to address held through presetn: data[36] write of
       data[31:0] with strobes data[35:32], or a read that must return
       data[31:0]; presetn falls data[55:48] / 10 ns after a pclk rising edge
       and data[47:44] pclk cycles before the setup phase (data[39:38] = 0),
       that many ns into the setup cycle (1) or after the edge that ends the
       setup phase (2), and stays low for data[43:40] pclk cycles. The access
       phase must be answered without an error at the fourth pclk edge after
       the release. No run may start, or with data[37] one run of the START
       launched before the reset, whose program counts its runs in the low word
       of fill row mask[9:0], and irq must then rise with done
    9  APB write of data[31:0] with strobes data[35:32] to address, or with
       data[38] a read that must return data[31:0] under mask[63:32], after
       presetn has been low for data[47:44] pclk cycles and rose just after pclk
       edge 0. The setup phase is sampled at edge data[41:40] and must be
       answered at edge 4, with apb_pslverr as data[37]. With data[36] the write
       is a START, and exactly one run must follow, of a program that counts its
       runs in the low word of fill row mask[9:0]. With data[39] a run is in
       progress, which must last past the answer and end with CYCLES equal to
       the cycles that done was low, and no run may start
"""

import argparse
import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from rigel_asm import assemble  # noqa: E402
from rigel_model import (HazardError, LS0, LS1, M0, M1, M2, Machine,  # noqa: E402
                         TEMPLATES, WORDS_PER_SYLLABLES, field_op, is_loop, post_modify,
                         split_bundle)

CASES = os.path.join(HERE, "cases")
MAC_SLOTS = 2

KIND = {
    "WRITE": 0x01, "READ": 0x02, "RUN": 0x03, "BG_WRITE": 0x04, "BG_READ": 0x05,
    "BG_TIMED_READ": 0x06, "TIMED_READ": 0x07, "DELTA": 0x08, "RATE": 0x09,
    "SYNC": 0x0A, "CONFIG": 0x0B, "PREFIX": 0x0C, "PREFIX_CHECK": 0x0D,
    "APB_WRITE": 0x0E, "APB_READ": 0x0F, "STEP": 0x10, "START": 0x11,
    "WAIT_DONE": 0x12, "IDLE": 0x13, "PORTS": 0x14, "HOLD": 0x15, "BG_DRAIN_READ": 0x16,
    "HELD_PAIR": 0x17, "BG_HELD_PAIR": 0x18, "REVISION": 0x19, "UNCHANGED_WRITE": 0x1A,
    "END": 0xFF,
}

CTRL, STATUS, START_PC, IRQ_ENABLE, CYCLES, ID = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
REVISION = 0x018
READ_ONLY = (STATUS, CYCLES, ID, REVISION)
RIGEL_ID = 0x52494745
BASE_RELEASE = 0x00010500
METAL_REVISION = 0x00
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
RECORDS = 32768

DUMP = """
# dump
ls0: setl a3, 0 ; ls1: setl a3, 0
ls0: setp a3, 960 ; ls1: setp a3, 961
ls0: nop
ls0: st r0, (a3)+2 ; ls1: st r1, (a3)+2
ls0: st r2, (a3)+2 ; ls1: st r3, (a3)+2
ls0: st r4, (a3)+2 ; ls1: st r5, (a3)+2
ls0: st r6, (a3)+2 ; ls1: st r7, (a3)+2
ls0: st r8, (a3)+2 ; ls1: st r9, (a3)+2
ls0: st r10, (a3)+2 ; ls1: st r11, (a3)+2
ls0: st r12, (a3)+2 ; ls1: st r13, (a3)+2
ls0: st r14, (a3)+2 ; ls1: st r15, (a3)+2
m0: ext r0, 0 ; m1: ext r1, 0
m0: ext r2, 1 ; m1: ext r3, 1
ls0: li r4, 0 ; ls1: li r5, 0
ls0: li r6, 0 ; ls1: li r7, 0
ls0: li r8, 0 ; ls1: li r9, 0
ls0: li r10, 0
ls0: (p1) li r4, 1 ; ls1: (p2) li r5, 1
ls0: (p3) li r6, 1 ; ls1: (p4) li r7, 1
ls0: (p5) li r8, 1 ; ls1: (p6) li r9, 1
ls0: (p7) li r10, 1
ls0: nop
ls0: nop
ls0: nop
ls0: st r0, (a3)+2 ; ls1: st r1, (a3)+2
ls0: st r2, (a3)+2 ; ls1: st r3, (a3)+2
ls0: st r4, (a3)+2 ; ls1: st r5, (a3)+2
ls0: st r6, (a3)+2 ; ls1: st r7, (a3)+2
ls0: st r8, (a3)+2 ; ls1: st r9, (a3)+2
ls0: st r10, (a3)+2
ls0: halt
"""


def pattern(address):
    """Initial content of data word address, distinct for every word."""
    value = (address * 0x9E3779B1 + 0x6A09E667) & MASK32
    return value ^ (value >> 15)


def x_row(row):
    return 0x200 + row


def y_row(row):
    return 0x300 + row


class Bench:
    """Records for one run of the bench, with the model and a copy of what the DUT holds."""

    def __init__(self, name, seed=0):
        self.name = name
        self.lines = [f"// generated by tests/make_cases.py, run {name}"]
        self.machine = Machine(mac_slots=MAC_SLOTS)
        self.machine.data = [pattern(address) for address in range(1024)]
        self.program_words = [None] * 512
        self.data_words = [None] * 1024
        self.background = []
        self.runs = []
        self.checked = list(self.machine.data)
        self.random = random.Random(seed)

    # Records

    def record(self, kind, address=0, gap=0, aux=0, data=0, mask=0):
        value = ((KIND[kind] << 184) | ((address & 0xFFFF) << 168) | ((gap & 0xFFFF) << 152)
                 | ((aux & 0xFFFFFF) << 128) | ((data & MASK64) << 64) | (mask & MASK64))
        self.lines.append(f"{value:048x}")

    def comment(self, text):
        self.lines.append(f"// {text}")

    def write(self, folder=CASES):
        self.record("END")
        records = sum(not line.startswith("//") for line in self.lines)
        if records > RECORDS:
            raise RuntimeError(f"{self.name}: {records} records, the bench holds {RECORDS}")
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path

    # Memory image

    def program(self, source_name, **fields):
        with open(os.path.join(CASES, source_name)) as handle:
            text = handle.read()
        fields.setdefault("dump", DUMP)
        return self.load(assemble(text.format(**fields), MAC_SLOTS), f"{source_name} {fields_text(fields)}")

    def load(self, image, title):
        self.comment(f"load {title}")
        self.image = image
        self.machine.program = list(image.program)
        for address, value in image.data.items():
            self.machine.data[address] = value
        words = image.program
        for line in range(256):
            for half in range(2):
                value = words[4 * line + 2 * half] | (words[4 * line + 2 * half + 1] << 32)
                if self.program_words[2 * line + half] != value:
                    self.record("WRITE", 2 * line + half, data=value, mask=0xFF)
                    self.program_words[2 * line + half] = value
        for row in range(512):
            value = self.row_value(row)
            if (self.data_words[2 * row], self.data_words[2 * row + 1]) != (value & MASK32, value >> 32):
                self.record("WRITE", 0x200 + row, data=value, mask=0xFF)
                self.data_words[2 * row] = value & MASK32
                self.data_words[2 * row + 1] = value >> 32
        return image

    def row_value(self, row):
        data = self.machine.data
        return data[2 * row] | (data[2 * row + 1] << 32)

    def forget(self, rows=None):
        """The DUT content of these data rows (all rows and the program buffer if None) is unknown."""
        if rows is None:
            self.program_words = [None] * 512
            rows = range(512)
        for row in rows:
            self.data_words[2 * row] = None
            self.data_words[2 * row + 1] = None
            self.checked[2 * row] = None
            self.checked[2 * row + 1] = None

    # Background fill traffic

    def traffic(self, rows, count, reads=True, gap=(0, 3)):
        """Random writes and reads to the given fill addresses, queued for the next run."""
        for _ in range(count):
            address = self.random.choice(rows)
            wait = self.random.randint(*gap)
            if reads and self.random.random() < 0.4:
                self.background.append(("BG_READ", wait, address, None))
            else:
                value = self.random.getrandbits(64)
                strobes = 0xFF if self.random.random() < 0.7 else self.random.randint(1, 0xFF)
                self.background.append(("BG_WRITE", wait, address, (value, strobes)))

    def emit_background(self):
        """Write the queued traffic and apply it to the model after the run."""
        updates = []
        shadow = {}
        for kind, wait, address, payload in self.background:
            if kind == "BG_WRITE":
                value, strobes = payload
                old = shadow.get(address, self.fill_value(address))
                new = merge(old, value, strobes)
                shadow[address] = new
                self.record("BG_WRITE", address, gap=wait, data=value, mask=strobes)
            elif kind == "BG_READ":
                self.record("BG_READ", address, gap=wait, data=shadow.get(address, self.fill_value(address)),
                            mask=MASK64)
            elif kind == "BG_HELD_PAIR":
                hold, extra, klass = payload
                self.record("BG_HELD_PAIR", address, gap=wait, aux=hold | (extra << 8) | (klass << 16),
                            data=shadow.get(address, self.fill_value(address)),
                            mask=shadow.get(address + 1, self.fill_value(address + 1)))
            elif kind == "BG_DRAIN_READ":
                distance, klass = payload
                self.record("BG_DRAIN_READ", address, gap=wait, aux=distance | (klass << 16),
                            data=shadow.get(address, self.fill_value(address)), mask=MASK64)
            else:
                low, high, klass = payload
                self.record("BG_TIMED_READ", address, gap=wait, aux=low | (high << 8) | (klass << 16),
                            data=shadow.get(address, self.fill_value(address)), mask=MASK64)
        self.background = []
        return shadow

    def fill_value(self, address):
        if address < 0x200:
            value = self.program_words[address]
            assert value is not None
            return value
        return self.row_value(address - 0x200)

    def apply_fill(self, address, value):
        if address < 0x200:
            self.program_words[address] = value
            return
        row = address - 0x200
        self.machine.data[2 * row] = value & MASK32
        self.machine.data[2 * row + 1] = value >> 32
        self.data_words[2 * row] = value & MASK32
        self.data_words[2 * row + 1] = value >> 32

    # Runs

    def run(self, start=0, delay=40, expect_halt=True):
        before = list(self.machine.data)
        result = self.machine.run(start)
        if expect_halt and not result.halted:
            raise RuntimeError(f"{self.name}: program did not halt")
        shadow = self.emit_background()
        self.record("RUN", start, aux=delay, data=(result.bundles << 32) | result.macs)
        for address, value in shadow.items():
            self.touch_check(address, before, result)
            self.apply_fill(address, value)
        self.record_changes(before)
        self.runs.append(result)
        self.comment(f"run {len(self.runs) - 1}: {result.bundles} bundles, {result.macs} MACs, "
                     f"{result.conflicts} conflicts")
        return len(self.runs) - 1

    def touch_check(self, address, before, result):
        if address >= 0x200:
            row = address - 0x200
            for word in (2 * row, 2 * row + 1):
                if result.data[word] != before[word]:
                    raise RuntimeError(f"{self.name}: background traffic meets a program store at {word}")

    def record_changes(self, before):
        for row in range(512):
            for word in (2 * row, 2 * row + 1):
                if self.machine.data[word] != before[word]:
                    self.data_words[word] = self.machine.data[word]

    def delta(self, first, second, low, high=None):
        high = low if high is None else high
        self.record("DELTA", first, aux=second, data=low | (high << 32))

    def check_changed(self):
        """Read back every data row that differs from what the last check saw."""
        for row in range(512):
            pair = (self.machine.data[2 * row], self.machine.data[2 * row + 1])
            if (self.checked[2 * row], self.checked[2 * row + 1]) != pair:
                self.record("READ", 0x200 + row, data=self.row_value(row), mask=MASK64)
                self.checked[2 * row], self.checked[2 * row + 1] = pair
        self.record("SYNC")

    def check_all(self, program=False):
        if program:
            for address in range(512):
                self.record("READ", address, data=self.program_words[address], mask=MASK64)
        for row in range(512):
            self.record("READ", 0x200 + row, data=self.row_value(row), mask=MASK64)
        self.checked = list(self.machine.data)
        self.record("SYNC")

    # APB

    def apb_write(self, offset, value, strobes=0xF, error=0):
        self.record("APB_WRITE", offset, aux=strobes | (error << 8), data=value)

    def apb_read(self, offset, value, mask=MASK32, error=0):
        self.record("APB_READ", offset, aux=error << 8, data=value, mask=mask)

    def unchanged_write(self, offset, value, strobes=0xF, error=0):
        self.record("UNCHANGED_WRITE", offset, aux=strobes | (error << 8), data=value)

    def revision_read(self, whole=False):
        self.record("REVISION", REVISION, data=BASE_RELEASE | METAL_REVISION,
                    mask=MASK32 if whole else 0xFFFFFF00)


def fields_text(fields):
    return " ".join(f"{key}={value}" for key, value in fields.items() if key != "dump")


def merge(old, value, strobes):
    for byte in range(8):
        if strobes >> byte & 1:
            old = (old & ~(0xFF << (8 * byte))) | (value & (0xFF << (8 * byte)))
    return old


# Runs of the bench

FREE_X = [x_row(row) for row in range(64, 200)]
FREE_Y = [y_row(row) for row in range(64, 200)]


def case_workload():
    bench = Bench("workload", seed=11)
    bench.record("CONFIG", aux=0)
    bench.program("workload.s", count=16)
    first = bench.run()
    bench.program("workload.s", count=116)
    second = bench.run()
    bench.delta(first, second, 400)
    bench.record("RATE", first, aux=second, mask=400)

    # the same pair with fill traffic to other rows of both banks
    bench.program("workload.s", count=16)
    bench.traffic(FREE_X + FREE_Y, 60, gap=(0, 1))
    first = bench.run()
    bench.program("workload.s", count=116)
    bench.traffic(FREE_X + FREE_Y, 240, gap=(0, 1))
    second = bench.run()
    bench.delta(first, second, 400)
    bench.record("RATE", first, aux=second | (1 << 8), mask=400)
    bench.check_all()
    return bench


def case_conflicts():
    bench = Bench("conflicts", seed=12)
    bench.program("conflict_mix.s")
    mix = bench.run()
    assert bench.runs[mix].conflicts >= 10
    bench.check_changed()

    bench.program("conflict_loop.s", count=20)
    short = bench.run()
    bench.check_changed()
    bench.program("conflict_loop.s", count=120)
    long = bench.run()
    bench.delta(short, long, 200)
    bench.check_changed()

    bench.program("conflict_three.s", count=10)
    short = bench.run()
    bench.program("conflict_three.s", count=60)
    long = bench.run()
    bench.delta(short, long, 50 * 7)
    bench.check_changed()

    # forced grants on dx0 at every phase of the eight-cycle body
    bench.program("conflict_pairs.s", count=60)
    quiet = bench.run()
    bench.check_changed()
    for index in range(12):
        address = x_row(128 + 5 * index)
        bench.background.append(("BG_WRITE", 20 + index % 8, address,
                                 (bench.random.getrandbits(64), 0xFF)))
    forced = bench.run(delay=60)
    bench.delta(quiet, forced, 12)
    bench.check_changed()

    # forced grants that meet a conflict, bound of 17 cycles
    bench.record("TIMED_READ", x_row(130), aux=0, data=bench.row_value(130), mask=MASK64)
    bench.record("SYNC")
    bench.program("conflict_loop.s", count=255)
    for index in range(4):
        bench.background.append(("BG_TIMED_READ", 40 + index, x_row(131 + index), (16, 17, 0)))
    bench.run(delay=40)
    bench.check_all()
    return bench


def move_loop_end(image, label, end):
    """Set the end word of the LOOP at label, also to a word that ends no bundle, which the assembler refuses."""
    address = image.labels[label]
    _, _, syllables = split_bundle(image.program, address)
    if LS0 not in syllables or not is_loop(field_op(syllables[LS0])):
        raise RuntimeError(f"no LOOP at {label}")
    image.program[address] = image.program[address] & ~(0x3FF << 4) | (end << 4)


def case_loops():
    bench = Bench("loops", seed=13)
    bench.program("loop_aligned.s", count=10)
    short = bench.run()
    bench.program("loop_aligned.s", count=60)
    long = bench.run()
    bench.delta(short, long, 50 * 4)
    bench.check_changed()

    bench.program("loop_unaligned.s", count=10)
    short = bench.run()
    bench.check_changed()
    bench.program("loop_unaligned.s", count=60)
    long = bench.run()
    bench.delta(short, long, 50 * 5)
    bench.check_changed()

    runs = {}
    for count in (0, 1, 2, 200):
        bench.program("loop_short.s", count=count)
        runs[count] = bench.run()
        bench.check_changed()
    bench.delta(runs[2], runs[200], 198)

    for outer, inner in ((0, 5), (1, 1), (2, 2), (1, 0), (3, 0), (2, 200), (150, 2), (5, 1)):
        bench.program("loop_nested.s", outer=outer, inner=inner)
        bench.run()
        bench.check_changed()

    # One more inner pass in each of 20 outer passes costs the body rate alone.
    # The inner body is one four-word bundle, one cycle aligned and two unaligned.
    # From count 1 to 2 the inner level starts to loop back on the line that
    # also ends the outer level, and that must not cost the outer level its
    # predicted loop-back.
    runs = {}
    for inner in (1, 2, 3):
        image = bench.program("loop_nested.s", outer=20, inner=inner)
        runs[inner] = bench.run()
        bench.check_changed()
    rate = 1 if image.labels["both_end"] % 4 == 0 else 2
    bench.delta(runs[1], runs[2], 20 * rate)
    bench.delta(runs[2], runs[3], 20 * rate)

    runs = {}
    for outer, inner in ((3, 4), (1, 0), (0, 3), (2, 1), (40, 2), (30, 2), (30, 3)):
        bench.program("loop_levels.s", outer=outer, inner=inner)
        runs[outer, inner] = bench.run()
        bench.check_changed()

    # The outer end bundle crosses into a line tagged with level 1. One more
    # pass of the aligned inner body moves that line to another queue entry
    # and must cost its three bundles alone. With 30 outer passes both runs
    # conflict on every outer end bundle, so their stalls are the same.
    bench.delta(runs[30, 2], runs[30, 3], 30 * 3)

    # Six one-word bundles over two lines keep the queue full while AL works
    # through a line. Either level runs the body at one bundle a cycle.
    runs = {}
    for level, count in ((0, 10), (0, 30), (1, 30)):
        image = bench.program("loop_midline.s", level=level, count=count)
        runs[level, count] = bench.run()
        bench.check_changed()
    assert image.labels["midline"] % 4 == 0 and image.labels["midline_end"] % 4 == 1
    bench.delta(runs[0, 10], runs[0, 30], 20 * 6)
    bench.delta(runs[0, 30], runs[1, 30], 0)

    # Four bundles over two lines, the end bundle crossing into the second.
    # Fetch predicts the loop-back on the line that holds the end word, so
    # either level runs the body at one bundle a cycle.
    runs = {}
    for level, count in ((0, 10), (0, 30), (1, 30)):
        image = bench.program("loop_span.s", level=level, count=count)
        runs[level, count] = bench.run()
        bench.check_changed()
    assert image.labels["span"] % 4 == 0 and image.labels["span_end"] % 4 == 3
    bench.delta(runs[0, 10], runs[0, 30], 20 * 4)
    bench.delta(runs[0, 30], runs[1, 30], 0)

    # The same LOOP with its end on the first word of the crossing bundle, so
    # the end never matches and the body runs once. With a count above 1
    # fetch still predicts a loop-back in the first line, and the crossing
    # bundle costs a refetch with prediction off, five bubbles.
    with open(os.path.join(CASES, "loop_span.s")) as handle:
        source = handle.read()
    runs = {}
    for count in (1, 2, 200):
        image = assemble(source.format(level=0, count=count, dump=DUMP), MAC_SLOTS)
        move_loop_end(image, "span_loop", image.labels["span_end"])
        bench.load(image, f"loop_span.s level=0 count={count} with its end inside the end bundle")
        runs[count] = bench.run()
        bench.check_changed()
    bench.delta(runs[1], runs[2], 5)
    bench.delta(runs[2], runs[200], 0)

    # Three bundles over three lines, two of them crossing a line, so the
    # queue stays full. Fetch must reload the entry that AL frees in the same
    # cycle, or a crossing bundle waits for its second line.
    runs = {}
    for count in (20, 60):
        image = bench.program("loop_crossing.s", count=count)
        runs[count] = bench.run()
        bench.check_changed()
    assert image.labels["crossing"] % 4 == 3 and image.labels["crossing_end"] % 4 == 3
    bench.delta(runs[20], runs[60], 40 * 3)
    bench.check_all()
    return bench


def case_fill():
    bench = Bench("fill", seed=14)
    bench.program("hog_x.s", count=255)
    bench.check_all(program=True)

    # read after write to one address, with byte strobes
    for address in (0x1F3, x_row(210), y_row(211), x_row(212) ^ 1):
        value = bench.random.getrandbits(64)
        bench.record("WRITE", address, data=value, mask=0xFF)
        bench.record("READ", address, data=value, mask=MASK64)
        for strobes in (0x0F, 0xF0, 0x81, 0x3C):
            update = bench.random.getrandbits(64)
            value = merge(value, update, strobes)
            bench.record("WRITE", address, data=update, mask=strobes)
            bench.record("READ", address, data=value, mask=MASK64)
        bench.apply_fill(address, value)
    bench.record("SYNC")

    # responses in order with fill_rsp_ready held low
    bench.record("HOLD", aux=60)
    for address in (x_row(210), 0x1F3, y_row(211), x_row(213), 0x010, y_row(214)):
        bench.record("READ", address, data=bench.fill_value(address), mask=MASK64)
    bench.record("SYNC")

    # forced data-bank grants: the 16-cycle wait and one stall cycle each
    bench.record("TIMED_READ", x_row(150), aux=0, data=bench.row_value(150), mask=MASK64)
    bench.record("SYNC")
    quiet = bench.run()
    bench.check_changed()
    for index in range(10):
        bench.background.append(("BG_WRITE", 20 + index % 3, x_row(100 + 3 * index),
                                 (bench.random.getrandbits(64), 0xFF)))
    writes = bench.run(delay=40)
    bench.check_changed()
    for index in range(3):
        bench.background.append(("BG_TIMED_READ", 40 + index, x_row(140 + index), (16, 16, 0)))
    reads = bench.run(delay=40)
    bench.delta(quiet, writes, 10)
    bench.delta(quiet, reads, 3)
    bench.check_changed()

    # a read behind an untaken response counts its 16 cycles from the cycle it may start
    bench.record("HELD_PAIR", x_row(170), aux=40 | (2 << 16), data=bench.row_value(170),
                 mask=bench.row_value(171))
    bench.record("SYNC")
    bench.background.append(("BG_HELD_PAIR", 40, x_row(170), (40, 16, 2)))
    held = bench.run()
    bench.delta(quiet, held, 2)
    bench.check_changed()

    # done only after the HALT bundle has left WB, four stages after its last dx0 access
    bench.record("TIMED_READ", x_row(150), aux=0, data=bench.row_value(150), mask=MASK64)
    bench.record("SYNC")
    bench.program("drain_x.s", count=12)
    for index in range(24):
        bench.background.append(("BG_DRAIN_READ", 0, x_row(160 + index % 8), (4, 0)))
    bench.run(delay=30)
    bench.check_changed()

    # forced program-buffer grants during an aligned loop
    image = bench.program("pb_loop.s", count=250)
    bench.record("TIMED_READ", 0x1F0, aux=1 << 16, data=bench.fill_value(0x1F0), mask=MASK64)
    bench.record("SYNC")
    body = image.labels["line"] // 2
    bench.background.append(("BG_TIMED_READ", 40, 0x1F1, (16, 17, 1)))
    bench.background.append(("BG_TIMED_READ", 40, 0x1F2, (16, 17, 1)))
    bench.background.append(("BG_READ", 0, body, None))
    bench.background.append(("BG_READ", 0, body + 1, None))
    for index in range(4):
        bench.background.append(("BG_WRITE", index, 0x180 + 7 * index, (bench.random.getrandbits(64), 0xFF)))
    bench.run(delay=40)
    bench.check_changed()

    # traffic and back-pressure during the FIR loop
    bench.record("CONFIG", aux=35)
    bench.program("workload.s", count=60)
    bench.traffic(FREE_X + FREE_Y + list(range(0x100, 0x140)), 160, gap=(0, 4))
    bench.run()
    bench.record("CONFIG", aux=0)
    bench.check_all(program=True)
    return bench


def case_simple(name, programs):
    bench = Bench(name, seed=15)
    for source, fields in programs:
        bench.program(source, **fields)
        bench.run()
        bench.check_changed()
    return bench


def case_bypass():
    bench = case_simple("bypass", [("bypass.s", {})])
    bench.check_all()
    return bench


def case_agu():
    bench = case_simple("agu", [("agu_steps.s", {})])
    bench.check_all()
    return bench


def case_predicates():
    bench = case_simple("predicates", [("predicates.s", {})])
    bench.program("pred_loop.s", count=20)
    short = bench.run()
    bench.program("pred_loop.s", count=120)
    long = bench.run()
    bench.delta(short, long, 100)
    bench.check_all()
    return bench


# Bundles with an M2 syllable, which the assembler rejects with two MAC slots.
# Each replaces the placeholder of the same length at its label in arith.s.
M2_BUNDLES = {
    "m2_alone": [(M2, "add2 r6, r15, r15")],
    "m2_pair": [(M1, "sub2 r7, r15, r14"), (M2, "add2 r7, r14, r14")],
    "m2_three": [(M0, "mul 1, r15, r14"), (M1, "add2 r13, r14, r15"), (M2, "mul 0, r15, r15")],
    "m2_ls0": [(LS0, "li r8, 0x777"), (M0, "ext r9, 1"), (M1, "cmpeq p5, r15, r15"),
               (M2, "cmpeq p4, r14, r14")],
    "m2_ls1": [(LS1, "li r10, 0x688"), (M0, "add2 r11, r15, r14"), (M1, "ext r12, 0"),
               (M2, "sub2 r11, r14, r15")],
    "m2_all": [(LS0, "pset p6, 1"), (LS1, "li r5, -0x199"), (M0, "sub2 r0, r15, r14"),
               (M1, "cmplt p7, r14, r15"), (M2, "ext r12, 0")],
}

SLOT_PREFIX = {LS0: "ls0", LS1: "ls1", M0: "m0", M1: "m1", M2: "m0"}


def encode_syllable(slot, text):
    """A syllable taken from a one-syllable bundle. MAC syllables encode alike in every slot."""
    words = assemble(f"{SLOT_PREFIX[slot]}: {text}", MAC_SLOTS).program
    _, _, syllables = split_bundle(words, 0)
    return next(iter(syllables.values()))


def bundle_words(syllables):
    slots = tuple(slot for slot, _ in syllables)
    bits = TEMPLATES.index(slots)
    for index, (slot, text) in enumerate(syllables):
        bits |= encode_syllable(slot, text) << (4 + 24 * index)
    return [(bits >> (32 * index)) & MASK32 for index in range(WORDS_PER_SYLLABLES[len(slots)])]


def arith_image(bundles):
    with open(os.path.join(CASES, "arith.s")) as handle:
        image = assemble(handle.read().format(dump=DUMP), MAC_SLOTS)
    for label, syllables in bundles.items():
        words = bundle_words(syllables)
        address = image.labels[label]
        _, length, _ = split_bundle(image.program, address)
        if length != len(words):
            raise RuntimeError(f"placeholder at {label} is {length} words, its bundle {len(words)}")
        image.program[address:address + length] = words
    return image


def final_data(image, mac_slots, start_data):
    machine = Machine(mac_slots=mac_slots)
    machine.program = list(image.program)
    machine.data = list(start_data)
    for address, value in image.data.items():
        machine.data[address] = value
    return machine.run(0).data


def case_arith():
    bench = Bench("arith", seed=15)
    image = arith_image(M2_BUNDLES)

    # Every M2 syllable must change the results if it were executed, or the run
    # could not tell it from a NOP.
    executed = final_data(image, 3, bench.machine.data)
    for label, syllables in M2_BUNDLES.items():
        bundles = dict(M2_BUNDLES)
        bundles[label] = [(slot, "nop" if slot == M2 else text) for slot, text in syllables]
        if final_data(arith_image(bundles), 3, bench.machine.data) == executed:
            raise RuntimeError(f"the M2 syllable at {label} has no visible effect")

    bench.load(image, "arith.s with M2 bundles")
    bench.run()
    bench.check_all()
    return bench


def halt_prefix(bench, before, iterations):
    """PREFIX records for the count program: one X and one Y word per iteration."""
    data = bench.machine.data
    for group, base in ((0, 0), (1, 512)):
        for index in range(iterations):
            address = base + index
            bench.record("PREFIX", address, aux=group, data=data[address], mask=before[address])
    bench.record("PREFIX_CHECK", aux=1)


# Unused offsets, unaligned addresses in every register's word among them
UNUSED = (0x001, 0x005, 0x006, 0x007, 0x009, 0x00D, 0x011, 0x012, 0x013, 0x015, 0x016, 0x017,
          0x019, 0x01A, 0x01B, 0x01C, 0x020, 0x100, 0xFFC)

# Data and strobes of the writes to every read-only register, pstrb = 0 among them
READ_ONLY_WRITES = ((0xFFFFFFFF, 0xF), (0x00000000, 0xF), (0xFFFFFFFF, 0x0), (0x00000007, 0x1),
                    (0xA5A55A5A, 0xA), (0x00000000, 0x0))


def read_only_writes(bench, offset):
    for value, strobes in READ_ONLY_WRITES:
        bench.unchanged_write(offset, value, strobes, error=1)


def case_apb():
    bench = Bench("apb", seed=16)

    # registers after reset, strobes, read-only and unused offsets
    bench.apb_read(ID, RIGEL_ID)
    bench.revision_read(whole=True)
    bench.apb_read(STATUS, 0, 0x1F)
    bench.apb_read(CTRL, 0)
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.apb_write(START_PC, 0xFFFFFFFF, 0x1)
    bench.apb_read(START_PC, 0x0FF)
    bench.apb_write(START_PC, 0x00000300, 0x2)
    bench.apb_read(START_PC, 0x3FF)
    bench.apb_write(START_PC, 0x00000000, 0xC)
    bench.apb_read(START_PC, 0x3FF)
    bench.apb_write(START_PC, 0x00000155, 0xF)
    bench.apb_read(START_PC, 0x155)
    bench.apb_write(IRQ_ENABLE, 0x1, 0x2)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.apb_write(IRQ_ENABLE, 0x1, 0x1)
    bench.apb_read(IRQ_ENABLE, 1)
    bench.apb_write(IRQ_ENABLE, 0x0, 0xF)
    bench.apb_read(IRQ_ENABLE, 0)
    for offset in READ_ONLY:
        read_only_writes(bench, offset)
    bench.apb_read(ID, RIGEL_ID)
    bench.revision_read(whole=True)
    bench.apb_read(STATUS, 0, 0x1F)
    bench.apb_read(CYCLES, 0)
    for offset in UNUSED:
        bench.apb_write(offset, 0xFFFFFFFF)
        bench.apb_read(offset, 0)
    for offset in (0x005, 0x011, 0x015, 0x019, 0x01C):
        bench.apb_write(offset, 0x00000007, 0x0)
        bench.apb_write(offset, 0x00000007, 0x1)
        bench.apb_read(offset, 0)
    bench.apb_read(START_PC, 0x155)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.apb_read(STATUS, 0, 0x1F)

    # IRQ enable, clear, and clear by the next start; CYCLES through DELTA
    bench.apb_write(IRQ_ENABLE, 1)
    bench.program("loop_short.s", count=2)
    first = bench.run()
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(STATUS, 0b01010, 0x1F)

    # after a run STATUS and CYCLES hold values that a write could spoil
    for offset in READ_ONLY:
        read_only_writes(bench, offset)
    for offset in (0x005, 0x011):
        bench.apb_write(offset, 0xFFFFFFFF)
        bench.apb_read(offset, 0)
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(STATUS, 0b01010, 0x1F)

    # CTRL writes without IRQ_CLEAR, or without its strobe, and a HALT while stopped
    bench.apb_write(CTRL, 0b000)
    bench.apb_write(CTRL, 0b010)
    bench.apb_write(CTRL, 0b111, 0x2)
    bench.apb_write(CTRL, 0b111, 0x0)
    bench.record("IDLE", aux=30)
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(STATUS, 0b01010, 0x1F)
    bench.apb_write(CTRL, 0b100)
    bench.record("IDLE", aux=30)
    bench.record("PORTS", data=0b01, mask=0b11)
    bench.apb_read(STATUS, 0b00010, 0x1F)
    bench.program("loop_short.s", count=200)
    bench.record("START", 0)
    bench.record("IDLE", aux=40)
    bench.record("PORTS", data=0b00, mask=0b11)
    bench.apb_read(STATUS, 0b00001, 0x1B)
    bench.record("WAIT_DONE")
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.machine.run(0)
    bench.record_changes([None] * 1024)
    bench.check_changed()
    bench.apb_write(IRQ_ENABLE, 0)
    bench.program("loop_short.s", count=2)
    third = bench.run()
    bench.record("PORTS", data=0b01, mask=0b11)
    bench.program("loop_short.s", count=200)
    fourth = bench.run()
    bench.delta(third, fourth, 198)
    bench.check_changed()

    # a START right behind an IRQ_CLEAR waits until the clear has crossed
    bench.apb_write(IRQ_ENABLE, 1)
    bench.program("loop_short.s", count=2)
    bench.record("SYNC")
    bench.apb_write(START_PC, 0)
    bench.apb_write(CTRL, 0b100)
    bench.apb_write(CTRL, 0b001)
    bench.record("WAIT_DONE")
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.machine.run(0)
    bench.record_changes([None] * 1024)
    bench.check_changed()
    bench.apb_write(IRQ_ENABLE, 0)

    # START while a start is pending and while running
    bench.program("apb_count.s", count=200)
    bench.record("START", 0)
    bench.apb_write(CTRL, 1, error=1)
    bench.record("IDLE", aux=60)
    bench.apb_read(STATUS, 0b00001, 0x13)
    bench.apb_write(CTRL, 1, error=1)

    # read-only writes with command bits set leave the run alone
    for offset in READ_ONLY:
        bench.apb_write(offset, 0x00000007, 0x1, error=1)
        bench.apb_write(offset, 0xFFFFFFFF, 0x0, error=1)
    bench.apb_read(STATUS, 0b00001, 0x13)
    bench.record("WAIT_DONE")
    bench.machine.run(0)
    bench.record_changes([None] * 1024)
    bench.check_changed()

    # HALT command between bundles: both banks hold the same number of iterations
    bench.program("apb_count.s", count=250)
    for address in range(250):
        bench.machine.data[address] = (pattern(address) + 1) & MASK32
        bench.machine.data[512 + address] = (pattern(512 + address) + 3) & MASK32
    bench.load(bench.image, "apb_count.s with fresh count rows")
    before = list(bench.machine.data)
    bench.machine.run(0)
    bench.record("STEP", 0, aux=1, data=300)
    halt_prefix(bench, before, 250)
    bench.apb_read(STATUS, 0b00010, 0x1F)
    bench.machine.data = before
    bench.forget(range(0, 125))
    bench.forget(range(256, 256 + 125))
    bench.forget(range(480, 512))
    bench.program("reset_short.s")
    bench.run()
    bench.check_changed()

    # APB on clk in scan_mode, where presetn reaches the registers without its synchronizer
    bench.record("STEP", aux=7, data=0b01)
    bench.apb_read(ID, RIGEL_ID)
    bench.revision_read()
    bench.apb_write(START_PC, 0x2B5)
    bench.apb_write(IRQ_ENABLE, 1)
    bench.apb_read(START_PC, 0x2B5)
    bench.apb_read(IRQ_ENABLE, 1)
    bench.record("STEP", aux=7, data=0b11)
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.apb_read(STATUS, 0b00010, 0x1F)
    bench.apb_write(IRQ_ENABLE, 1)
    bench.program("loop_short.s", count=2)
    bench.run()
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(STATUS, 0b01010, 0x1F)
    bench.apb_write(START_PC, 0x1C3, 0x1)
    bench.apb_read(START_PC, 0x0C3)
    bench.record("STEP", aux=7, data=0b00)
    bench.apb_read(START_PC, 0x0C3)
    bench.apb_read(IRQ_ENABLE, 1)
    bench.apb_write(CTRL, 0b100)
    bench.apb_write(IRQ_ENABLE, 0)
    bench.check_all()
    return bench


def case_resets():
    bench = Bench("resets", seed=17)
    bench.program("reset_short.s")
    bench.run()
    bench.check_changed()

    # rst_n alone with the core and the fill port busy, at eight phases of the store loop
    for delay in range(200, 208):
        bench.program("apb_count.s", count=250)
        bench.traffic(FREE_X + FREE_Y, 80, reads=True, gap=(0, 2))
        bench.emit_background()
        bench.record("STEP", 0, aux=2, data=delay | (40 << 16))
        preserved_after_core_reset(bench)

    # presetn alone while the core runs and the fill port is busy
    bench.apb_write(IRQ_ENABLE, 1)
    bench.apb_write(START_PC, 0x2A)
    bench.program("apb_count.s", count=120)
    bench.traffic(FREE_X + FREE_Y, 60, reads=True, gap=(0, 2))
    shadow = bench.emit_background()
    before = list(bench.machine.data)
    bench.machine.run(0)
    for address, value in shadow.items():
        bench.apply_fill(address, value)
    bench.record("STEP", 0, aux=3, data=150 | (4 << 16))
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.apb_read(STATUS, 0b01010, 0x1F)
    bench.record_changes(before)
    bench.check_changed()
    bench.apb_write(CTRL, 0b100)

    # presetn after a START has crossed but before the core copies IRQ_ENABLE
    bench.program("reset_short.s")
    before = list(bench.machine.data)
    bench.machine.run(0)
    bench.record("STEP", 0, aux=6)
    bench.record("PORTS", data=0b11, mask=0b11)
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)
    bench.record_changes(before)
    bench.check_changed()
    bench.apb_write(CTRL, 0b100)

    # minimum lengths, alone and together, from a random state
    for which in (0b101, 0b110, 0b111, 0b001, 0b010):
        bench.record("STEP", 0, aux=4, data=which)
        if which & 0b100:
            bench.forget()
        if which & 0b001:
            bench.machine.reset()
        if which & 0b010:
            bench.apb_read(START_PC, 0)
            bench.apb_read(IRQ_ENABLE, 0)
        bench.program("reset_short.s")
        bench.run()
        bench.check_changed()

    # a reset in each cycle of the START crossing
    for which in (1, 2):
        for offset in range(16):
            bench.record("STEP", 0, aux=5, data=offset | (which << 16))
            if which == 1:
                bench.machine.reset()
            bench.run()
            bench.check_changed()

    held_transfers(bench)
    release_transfers(bench)
    bench.check_all(program=True)
    return bench


ENTRY_COUNTERS = {0x000: 440, 0x100: 442, 0x200: 444}


def held_reset(bench, offset, value, strobes=0xF, write=True, phase=0, length=4, delay=2.5,
               skip=0, launched=None):
    setting = (value | (strobes << 32) | (write << 36) | ((launched is not None) << 37)
               | (phase << 38) | (length << 40) | (skip << 44) | (round(10 * delay) << 48))
    row = x_row(ENTRY_COUNTERS[launched] // 2) if launched is not None else 0
    bench.record("STEP", offset, aux=8, data=setting, mask=row)


def after_held_reset(bench, done_irq, launched=None):
    """APB registers at reset values, the ports as given and no run from any entry but the launched one."""
    if done_irq is None:
        bench.record("PORTS", data=0b01, mask=0b01)
        bench.apb_read(STATUS, 0b00010, 0x17)
    else:
        bench.record("PORTS", data=done_irq, mask=0b11)
        bench.apb_read(STATUS, done_irq << 1 & 0b10 | done_irq << 2 & 0b1000, 0x1F)
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)
    for entry, word in ENTRY_COUNTERS.items():
        if entry != launched:
            bench.record("READ", x_row(word // 2), data=bench.row_value(word // 2), mask=MASK64)
    bench.record("SYNC")


def held_transfers(bench):
    """A master that keeps its transfer up through presetn, against the entry points of entry_count.s."""
    bench.program("entry_count.s")
    bench.apb_write(IRQ_ENABLE, 1)
    bench.run(0x200)
    bench.check_changed()
    bench.record("PORTS", data=0b11, mask=0b11)

    # START write begun in the reset, with launch values 0x200 and 1 from the run before
    for length, delay, skip in ((4, 2.5, 0), (5, 7.5, 1), (6, 13.5, 0)):
        held_reset(bench, CTRL, 0x1, 0x1, phase=0, length=length, delay=delay, skip=skip)
        after_held_reset(bench, 0b11)

    # configuration writes and reads, begun in the reset or cut by it
    held_reset(bench, START_PC, 0x2B5, 0xF, phase=0, length=5, delay=4.5, skip=1)
    after_held_reset(bench, 0b11)
    bench.apb_write(START_PC, 0x155)
    held_reset(bench, START_PC, 0x0CA, 0x3, phase=1, length=4, delay=2.5)
    after_held_reset(bench, 0b11)
    held_reset(bench, START_PC, 0x3C3, 0xF, phase=2, length=6, delay=12.5)
    after_held_reset(bench, 0b11)
    held_reset(bench, IRQ_ENABLE, 0x1, 0x1, phase=0, length=4, delay=8.5)
    after_held_reset(bench, 0b11)
    held_reset(bench, ID, RIGEL_ID, write=False, phase=0, length=4, delay=1.5)
    bench.apb_write(START_PC, 0x155)
    held_reset(bench, START_PC, 0, write=False, phase=2, length=5, delay=6.5)
    after_held_reset(bench, 0b11)

    # START write whose setup cycle the reset cuts, so its launch edge lies in the reset
    for length, delay in ((5, 2.5), (6, 7.5)):
        bench.apb_write(START_PC, 0x100)
        bench.apb_write(IRQ_ENABLE, 1)
        held_reset(bench, CTRL, 0x1, 0x1, phase=1, length=length, delay=delay)
        after_held_reset(bench, 0b11)

    # START write launched before the reset cuts its access phase: the launched run or none
    for length, delay in ((4, 1.5), (5, 8.5), (6, 16.5), (4, 18.5)):
        bench.apb_write(START_PC, 0x100)
        bench.apb_write(IRQ_ENABLE, 1)
        bench.apb_write(CTRL, 0b100)
        bench.record("IDLE", aux=30)
        bench.record("PORTS", data=0b01, mask=0b11)
        held_reset(bench, CTRL, 0x1, 0x1, phase=2, length=length, delay=delay, launched=0x100)
        after_held_reset(bench, None, launched=0x100)

    # the count of the launched program is known only to the bench, so its row is written again
    bench.forget([ENTRY_COUNTERS[0x100] // 2])
    bench.load(bench.image, "entry_count.s again")
    bench.program("reset_short.s")
    bench.run()
    bench.check_changed()


def release_write(bench, offset, value, strobes, setup_edge, length, counter=None, error=0,
                  busy=False):
    setting = (value | (strobes << 32) | ((counter is not None) << 36) | (error << 37)
               | (busy << 39) | (setup_edge << 40) | (length << 44))
    row = x_row(counter // 2) if counter is not None else 0
    bench.record("STEP", offset, aux=9, data=setting, mask=row)


def release_read(bench, offset, value, setup_edge, length, mask=MASK32, busy=False):
    setting = value | (1 << 38) | (busy << 39) | (setup_edge << 40) | (length << 44)
    bench.record("STEP", offset, aux=9, data=setting, mask=mask << 32)


def after_entry_run(bench, entry, done_irq):
    """The model's run from entry, then the ports, STATUS and every entry counter."""
    before = list(bench.machine.data)
    bench.machine.run(entry)
    bench.record_changes(before)
    bench.record("IDLE", aux=30)
    bench.record("PORTS", data=done_irq, mask=0b11)
    bench.apb_read(STATUS, done_irq << 1 & 0b10 | done_irq << 2 & 0b1000, 0x1F)
    for word in ENTRY_COUNTERS.values():
        bench.record("READ", x_row(word // 2), data=bench.row_value(word // 2), mask=MASK64)
    bench.record("SYNC")


def release_transfers(bench):
    """Transfers whose setup phase falls in the first pclk edges after presetn rises, which act as any other."""
    bench.program("entry_count.s")
    entries = (0x100, 0x200)
    index = 0
    for length in (4, 6, 9):
        for setup_edge in (1, 2, 3):
            # START_PC, then the first transfer after it starts the core
            entry = entries[index % 2]
            index += 1
            release_write(bench, START_PC, entry, 0x3, setup_edge, length)
            bench.apb_read(START_PC, entry)
            bench.apb_read(IRQ_ENABLE, 0)
            bench.apb_write(CTRL, 0x1)
            bench.record("WAIT_DONE")
            after_entry_run(bench, entry, 0b01)

            # START from the START_PC of the reset
            release_write(bench, CTRL, 0x1, 0x1, setup_edge, length, counter=ENTRY_COUNTERS[0])
            after_entry_run(bench, 0, 0b01)
            bench.apb_read(START_PC, 0)

    # IRQ_ENABLE, seen through the irq of the next run
    for setup_edge, length in ((1, 6), (2, 9), (3, 4)):
        release_write(bench, IRQ_ENABLE, 0x1, 0x1, setup_edge, length)
        bench.apb_read(IRQ_ENABLE, 1)
        bench.apb_read(START_PC, 0)
        bench.apb_write(CTRL, 0x1)
        bench.record("WAIT_DONE")
        after_entry_run(bench, 0, 0b11)

    # read-only registers, with their error
    for offset, setup_edge, length in ((STATUS, 1, 4), (ID, 2, 6), (REVISION, 1, 9)):
        release_write(bench, offset, 0x0, 0xF, setup_edge, length, error=1)
    bench.apb_read(STATUS, 0b01010, 0x1F)
    bench.apb_read(ID, RIGEL_ID)
    bench.revision_read(whole=True)
    bench.apb_write(CTRL, 0b100)
    bench.apb_write(IRQ_ENABLE, 0)

    # reads, where START_PC and IRQ_ENABLE were set before the reset and read their reset value
    registers = (STATUS, ID, START_PC, IRQ_ENABLE)
    index = 0
    for length in (4, 6, 9):
        for setup_edge in (1, 2, 3):
            offset = registers[index % len(registers)]
            if offset == START_PC:
                bench.apb_write(START_PC, 0x155 + index)
            if offset == IRQ_ENABLE:
                bench.apb_write(IRQ_ENABLE, 1)
            value = {STATUS: 0b00010, ID: RIGEL_ID, START_PC: 0, IRQ_ENABLE: 0}[offset]
            release_read(bench, offset, value, setup_edge, length)
            index += 1
    bench.apb_read(START_PC, 0)
    bench.apb_read(IRQ_ENABLE, 0)

    # START and STATUS read during a run, which the reset does not stop
    bench.program("apb_count.s", count=60)
    windows = [(False, 4, 1), (False, 4, 2), (False, 4, 3), (False, 6, 2), (False, 9, 1),
               (False, 9, 3), (True, 4, 1), (True, 6, 3), (True, 9, 2)]
    for read, length, setup_edge in windows:
        before = list(bench.machine.data)
        bench.machine.run(0)
        bench.record("START", 0)
        if read:
            release_read(bench, STATUS, 0b00001, setup_edge, length, busy=True)
        else:
            release_write(bench, CTRL, 0x1, 0x1, setup_edge, length, error=1, busy=True)
        bench.record_changes(before)
        bench.record("PORTS", data=0b01, mask=0b11)
        bench.apb_read(STATUS, 0b00010, 0x1F)
        bench.apb_read(START_PC, 0)
        bench.check_changed()


def preserved_after_core_reset(bench):
    """After a core reset in mid-run, rows outside the program's and the traffic's reach are intact."""
    bench.machine.reset()
    busy = set(range(0, 125)) | set(range(256, 256 + 125)) | set(range(480, 512))
    busy |= {address - 0x200 for address in FREE_X + FREE_Y}
    for address in range(512):
        bench.record("READ", address, data=bench.program_words[address], mask=MASK64)
    for row in range(512):
        if row not in busy:
            bench.record("READ", 0x200 + row, data=bench.row_value(row), mask=MASK64)
    bench.record("SYNC")
    for row in busy:
        bench.machine.data[2 * row] = pattern(2 * row)
        bench.machine.data[2 * row + 1] = pattern(2 * row + 1)
    bench.forget(sorted(busy))


# Constrained-random programs

class RandomProgram:
    """Straight-line code with every bundle length at every line offset, stalls included.

    The generator tracks pointers and PSET predicates itself so that it knows
    which bundles conflict, and keeps every read four bundles away from the
    last write of its register or predicate.
    """

    SLOT_SETS = [slots for slots in TEMPLATES if M2 not in slots]
    LENGTH = (0, 1, 2, 3, 4, 4)

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.index = 0
        self.word = 0
        self.reg_written = [-10] * 16
        self.pred_written = [-10] * 8
        self.pred_value = [1, 0, 0, 0, 0, 0, 0, 0]
        self.pred_known = [True] * 5 + [False] * 3
        self.agu = [[[0, 0, 0] for _ in range(3)] for _ in range(2)]
        self.conflicts = 0
        self.conflict_cover = set()
        self.after_cover = set()
        self.last_conflict = False
        self.pending_pred = {}

    def emit(self, text, slots, writes_r=(), writes_p=(), conflict=False):
        length = self.LENGTH[len(slots)]
        offset = self.word % 4
        if conflict:
            self.conflicts += 1
            self.conflict_cover.add((length, offset))
        if self.last_conflict:
            self.after_cover.add((length, offset))
        self.last_conflict = conflict
        self.lines.append(text)
        for register in writes_r:
            self.reg_written[register] = self.index
        for pred in writes_p:
            self.pred_written[pred] = self.index
        self.index += 1
        self.word += length

    def readable(self, register):
        return self.index - self.reg_written[register] >= 4

    def pick_read(self):
        choices = [register for register in range(16) if self.readable(register)]
        return self.rng.choice(choices) if choices else None

    def pick_pred(self, known=False):
        choices = [pred for pred in range(8) if self.index - self.pred_written[pred] >= 4
                   and (self.pred_known[pred] or not known)]
        weights = [6 if pred == 0 else 1 for pred in choices]
        return self.rng.choices(choices, weights)[0]

    def setup(self):
        for register in range(0, 16, 2):
            self.emit(f"ls0: li r{register}, {self.rng.randint(-2048, 2047)} ; "
                      f"ls1: li r{register + 1}, {self.rng.randint(-2048, 2047)}",
                      (LS0, LS1), writes_r=(register, register + 1))
        for pointer in range(3):
            regions = [(self.rng.randrange(0, 256), self.rng.randrange(16, 128)) for _ in range(2)]
            bank = [pointer % 2, self.rng.randint(0, 1) if pointer == 2 else pointer % 2]
            for slot in (0, 1):
                start, length = regions[slot]
                base = bank[slot] * 512 + start
                self.agu[slot][pointer] = [base, base, length]
            self.emit(f"ls0: setb a{pointer}, {self.agu[0][pointer][1]} ; "
                      f"ls1: setb a{pointer}, {self.agu[1][pointer][1]}", (LS0, LS1))
            self.emit(f"ls0: setl a{pointer}, {self.agu[0][pointer][2]} ; "
                      f"ls1: setl a{pointer}, {self.agu[1][pointer][2]}", (LS0, LS1))
            self.emit(f"ls0: setp a{pointer}, {self.agu[0][pointer][0]} ; "
                      f"ls1: setp a{pointer}, {self.agu[1][pointer][0]}", (LS0, LS1))
        for pred in range(1, 8, 2):
            values = [self.rng.randint(0, 1), self.rng.randint(0, 1)]
            second = pred + 1
            if second < 8:
                self.emit(f"ls0: pset p{pred}, {values[0]} ; ls1: pset p{second}, {values[1]}",
                          (LS0, LS1), writes_p=(pred, second))
                self.pred_value[pred], self.pred_value[second] = values
            else:
                self.emit(f"ls0: pset p{pred}, {values[0]}", (LS0,), writes_p=(pred,))
                self.pred_value[pred] = values[0]
        for index in (0, 1):
            self.emit(" ; ".join(f"m{slot}: mul {index}, r{self.pick_read()}, r{self.pick_read()}"
                                 for slot in range(MAC_SLOTS)), (M0, M1))

    def ls_syllable(self, slot, writes_r, writes_p, accesses, force_macro=None):
        rng = self.rng
        name = f"ls{slot}"
        choice = rng.random()
        if choice < 0.7 or force_macro is not None:
            pointer = rng.randrange(3)
            pred = self.pick_pred(known=True)
            if force_macro is not None:
                pred = 0
                if force_macro is not True:
                    for candidate in rng.sample(range(3), 3):
                        if macro(self.agu[slot][candidate][0]) == force_macro:
                            pointer = candidate
                            break
            step = rng.choice((-2, -1, 1, 1, 2, 2, 3, 0))
            take = self.pred_value[pred]
            state = self.agu[slot][pointer]
            if rng.random() < 0.3:
                register = self.pick_read()
                if register is None:
                    return f"{name}: nop"
                text = f"st r{register}, (a{pointer}){step:+d}"
            else:
                register = rng.randrange(16)
                operation = rng.choice(("ld", "ld", "ldl", "ldh", "lds"))
                text = f"{operation} r{register}, (a{pointer}){step:+d}"
                writes_r.append(register)
            if take:
                accesses.append(state[0])
                state[0] = post_modify(state[0], state[1], state[2], step)
            return f"({'p%d' % pred}) {name}: {text}" if pred else f"{name}: {text}"
        if choice < 0.85:
            register = rng.randrange(16)
            writes_r.append(register)
            return f"{name}: li r{register}, {rng.randint(-2048, 2047)}"
        pred = rng.randint(1, 4)
        value = rng.randint(0, 1)
        if pred in writes_p:
            return f"{name}: nop"
        writes_p.append(pred)
        self.pending_pred[pred] = value
        return f"{name}: pset p{pred}, {value}"

    def mac_syllable(self, slot, writes_r, writes_p):
        rng = self.rng
        name = f"m{slot - M0}"
        pred = self.pick_pred()
        prefix = f"(p{pred}) " if pred else ""
        a = self.pick_read()
        b = self.pick_read()
        if a is None or b is None:
            return f"{name}: nop"
        operation = rng.choice(("mac", "mac", "msu", "mul", "ext", "add2", "sub2", "shl2", "shr2",
                                "cmplt", "cmpeq"))
        if operation in ("mac", "msu", "mul"):
            return f"{prefix}{name}: {operation} {rng.randint(0, 1)}, r{a}, r{b}"
        if operation in ("cmplt", "cmpeq"):
            target = rng.randint(5, 7)
            if target in writes_p:
                return f"{name}: nop"
            writes_p.append(target)
            return f"{prefix}{name}: {operation} p{target}, r{a}, r{b}"
        register = rng.randrange(16)
        writes_r.append(register)
        if operation == "ext":
            return f"{prefix}{name}: ext r{register}, {rng.randint(0, 1)}"
        if operation in ("shl2", "shr2"):
            return f"{prefix}{name}: {operation} r{register}, r{a}, {rng.randint(0, 15)}"
        return f"{prefix}{name}: {operation} r{register}, r{a}, r{b}"

    def bundle(self, want_conflict):
        slots = self.rng.choice(self.SLOT_SETS)
        if want_conflict:
            slots = self.rng.choice([s for s in self.SLOT_SETS if LS0 in s and LS1 in s])
        writes_r = []
        writes_p = []
        accesses = []
        self.pending_pred = {}
        texts = []
        for slot in slots:
            if slot == LS0:
                texts.append(self.ls_syllable(0, writes_r, writes_p, accesses,
                                              force_macro=True if want_conflict else None))
            elif slot == LS1:
                target = macro(accesses[0]) if want_conflict and accesses else None
                texts.append(self.ls_syllable(1, writes_r, writes_p, accesses, force_macro=target))
            else:
                texts.append(self.mac_syllable(slot, writes_r, writes_p))
        conflict = len(accesses) == 2 and macro(accesses[0]) == macro(accesses[1])
        self.emit(" ; ".join(texts), slots, writes_r=writes_r, writes_p=writes_p, conflict=conflict)
        for pred, value in self.pending_pred.items():
            self.pred_value[pred] = value

    def build(self, minimum=200):
        self.setup()
        wanted_conflicts = {(length, offset) for length in (2, 3, 4) for offset in range(4)}
        wanted_after = {(length, offset) for length in (1, 2, 3, 4) for offset in range(4)}
        count = 0
        while count < minimum or not (wanted_conflicts <= self.conflict_cover
                                      and wanted_after <= self.after_cover):
            self.bundle(self.rng.random() < 0.35)
            count += 1
            if self.word > 940:
                raise RuntimeError("random program does not reach its coverage")
        return "\n".join(self.lines) + "\n" + DUMP


def macro(address):
    return (address >> 9) & 1, address & 1


def case_random(seed):
    bench = Bench(f"random_{seed}", seed=100 + seed)
    rng = random.Random(seed)
    for attempt in range(20):
        generator = RandomProgram(rng)
        try:
            source = generator.build()
            image = assemble(source, MAC_SLOTS)
            trial = Machine(mac_slots=MAC_SLOTS)
            trial.program = list(image.program)
            trial.data = list(bench.machine.data)
            result = trial.run(0)
            break
        except (HazardError, RuntimeError):
            continue
    else:
        raise RuntimeError("no legal random program")
    if result.conflicts != generator.conflicts:
        raise RuntimeError("the generator and the model disagree on the conflicts")
    bench.load(image, f"random program, seed {seed}, {generator.index} bundles")
    bench.comment(f"conflicts cover (length, offset) {sorted(generator.conflict_cover)}")
    bench.record("CONFIG", aux=25)
    rows = [x_row(row) for row in range(192, 224)] + [y_row(row) for row in range(192, 224)]
    bench.traffic(rows, 150, gap=(0, 6))
    bench.run()
    bench.record("CONFIG", aux=0)
    bench.check_all()
    return bench


BUILDERS = {
    "workload": case_workload, "conflicts": case_conflicts, "loops": case_loops,
    "fill": case_fill, "bypass": case_bypass, "predicates": case_predicates,
    "arith": case_arith, "agu": case_agu, "apb": case_apb, "resets": case_resets,
    "random_1": lambda: case_random(1), "random_2": lambda: case_random(2),
}


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/*.hex from the programs and the model.")
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="build into a temporary folder and fail when a committed file differs")
    arguments = parser.parse_args()
    names = arguments.runs or list(BUILDERS)
    if not arguments.check:
        for name in names:
            bench = BUILDERS[name]()
            path = bench.write()
            print(f"{os.path.relpath(path)}: {len(bench.lines) - 1} records, {len(bench.runs)} runs")
        return 0

    stale = []
    with tempfile.TemporaryDirectory() as folder:
        for name in names:
            fresh = BUILDERS[name]().write(folder)
            committed = os.path.join(CASES, f"{name}.hex")
            if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                stale.append(os.path.relpath(committed))
    for path in stale:
        print(f"{path} differs from what make_cases.py builds")
    if stale:
        print("rebuild with: python3 tests/make_cases.py")
        return 1
    print(f"{len(names)} case files match their sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
