#!/usr/bin/env python3
"""Writes the top-level testbench's vector files, tests/cases/top/NAME.vec.

Usage: tests/generate_vectors.py [NAME ...]   (default: every run)
"""
import math
import random
import re
import sys
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import bus  # noqa: E402
from model.dmrs import dmrs_sequence  # noqa: E402
from model.lanes import QUEUE_DEPTH, entry_fields  # noqa: E402
from model.top import Gimhaero, Read, Scenario, Write  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
GENERATOR = "tests/generate_vectors.py"

# cycles per element of the QR unit (specification, section Clocks and throughput)
QR_INTERVAL = 94

# full scale of the received parts, in LSBs per unit of channel gain
AMPLITUDE = 1400.0

# carrier rate: one symbol of 288 REs every 35.7 us at 1.0625 GHz
SYMBOL_CYCLES = 37940


def top_lanes():
    text = (ROOT / "rtl" / "gimhaero_mld.sv").read_text()
    found = re.search(r"parameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("no LANES default in rtl/gimhaero_mld.sv")
    return int(found[1])


def mask(symbols):
    value = 0
    for symbol in symbols:
        value |= 1 << symbol
    return value


@dataclass
class Slot:
    n_rb: int = 1
    first_rb: int = 0
    qam256: int = 0
    dmrs: tuple = (2, 11)
    data: tuple = (3, 4, 5, 6, 7, 8)
    n_id: int = 0
    slot_number: int = 0
    llr_scale: int = 16
    noise_override: int = 0
    noise_override_en: int = 0
    snr_db: float = 22.0
    noiseless: bool = False
    channel: str = "random"
    gain: float = 1.0
    seed: int = 1

    def registers(self):
        return [
            (bus.ALLOCATION, self.n_rb | self.first_rb << 16),
            (bus.MODULATION, self.qam256 | self.llr_scale << 8),
            (bus.SYMBOLS, mask(self.dmrs) | mask(self.data) << 16),
            (bus.SCRAMBLING, self.n_id | self.slot_number << 16),
            (bus.NOISE_OVERRIDE, self.noise_override),
            (bus.NOISE_CONTROL, self.noise_override_en),
        ]

    def data_res(self):
        return len(self.data) * 12 * self.n_rb


# constellation, NR Gray mapping
def sign(bit):
    return 1 - 2 * bit


def qam_point(index, qam256):
    count = 8 if qam256 else 6
    b = [(index >> (count - 1 - j)) & 1 for j in range(count)]
    if qam256:
        real = sign(b[0]) * (8 - sign(b[2]) * (4 - sign(b[4]) * (2 - sign(b[6]))))
        imag = sign(b[1]) * (8 - sign(b[3]) * (4 - sign(b[5]) * (2 - sign(b[7]))))
        return complex(real, imag) / math.sqrt(170)
    real = sign(b[0]) * (4 - sign(b[2]) * (2 - sign(b[4])))
    imag = sign(b[1]) * (4 - sign(b[3]) * (2 - sign(b[5])))
    return complex(real, imag) / math.sqrt(42)


# channel
def gaussian(generator, variance):
    deviation = math.sqrt(variance / 2)
    return complex(generator.gauss(0, deviation), generator.gauss(0, deviation))


class Channel:
    """Two-tap 2x2 channel with a slow drift over the slot; [antenna][layer]."""

    def __init__(self, generator, kind):
        self.kind = kind
        self.direct = [[gaussian(generator, 0.8) for _ in range(2)] for _ in range(2)]
        self.echo = [[gaussian(generator, 0.2) for _ in range(2)] for _ in range(2)]
        self.delay = generator.uniform(0.0005, 0.003)
        self.drift = generator.uniform(-0.002, 0.002)

    def at(self, symbol, k):
        turn = complex(math.cos(2 * math.pi * (self.drift * symbol - self.delay * k)),
                       math.sin(2 * math.pi * (self.drift * symbol - self.delay * k)))
        h = [[self.direct[a][t] + self.echo[a][t] * turn for t in range(2)] for a in range(2)]
        if self.kind == "zero_column":
            h[0][1] = h[1][1] = 0
        elif self.kind == "equal_columns":
            h[0][1], h[1][1] = h[0][0], h[1][0]
        elif self.kind in ("weak_layer1", "weak_layer0"):
            # column norms held at 2.5 : 1 on every RE, so r11 of the two orders differ by that factor
            strong, weak = (0, 1) if self.kind == "weak_layer1" else (1, 0)
            ratio = 0.4 * math.hypot(abs(h[0][strong]), abs(h[1][strong])) / math.hypot(abs(h[0][weak]), abs(h[1][weak]))
            h[0][weak] *= ratio
            h[1][weak] *= ratio
        return h


def quantise(value):
    rounded = math.floor(abs(value) + 0.5)
    rounded = rounded if value >= 0 else -rounded
    return max(-32768, min(32767, rounded))


def pack_re(y0, y1):
    parts = (y0.real, y0.imag, y1.real, y1.imag)
    word = 0
    for index, part in enumerate(parts):
        word |= (quantise(part) & 0xFFFF) << (16 * index)
    return word


def slot_waveform(slot):
    """Every RE of the slot in delivery order, and the transmitted point indices of its data REs."""
    generator = random.Random(slot.seed)
    channel = Channel(generator, slot.channel)
    amplitude = AMPLITUDE * slot.gain
    noise_variance = 0.0 if slot.noiseless else amplitude ** 2 * 10 ** (-slot.snr_db / 10)
    count = 8 if slot.qam256 else 6
    words = []
    points = []
    for symbol in range(14):
        sequence = dmrs_sequence(slot.n_id, slot.slot_number, symbol, slot.first_rb, slot.n_rb) \
            if symbol in slot.dmrs else None
        for k in range(12 * slot.n_rb):
            h = channel.at(symbol, k)
            if sequence is not None:
                if k % 2 == 0:
                    m = k // 2
                    pilot = complex(*sequence[m]) / math.sqrt(2)
                    cover = 1 if m % 2 == 0 else -1
                    x = (pilot, pilot * cover)
                else:
                    x = (0, 0)
            else:
                index = (generator.getrandbits(count), generator.getrandbits(count))
                x = (qam_point(index[0], slot.qam256), qam_point(index[1], slot.qam256))
                if symbol in slot.data:
                    points.append(index)
            y = [amplitude * (h[a][0] * x[0] + h[a][1] * x[1]) + gaussian(generator, noise_variance) for a in range(2)]
            words.append(pack_re(y[0], y[1]))
    return words, points


# llr_ready patterns
class Bursts:
    """Seeded llr_ready: runs of high and low cycles of random length."""

    def __init__(self, seed, percent_high, longest):
        self.generator = random.Random(seed)
        self.percent_high = percent_high
        self.longest = longest
        self.value = 1
        self.left = 0

    def __call__(self, cycle):
        if self.left == 0:
            self.value = 1 if self.generator.randrange(100) < self.percent_high else 0
            self.left = self.generator.randint(1, self.longest)
        self.left -= 1
        return self.value


class Windows:
    """llr_ready low in the given cycle windows."""

    def __init__(self, windows):
        self.windows = windows

    def __call__(self, cycle):
        return 0 if any(first <= cycle < stop for first, stop in self.windows) else 1


class Recorder:
    """Wraps the model's bus interface to see, at every aclk edge, the core events and whether a write is performed."""

    def __init__(self, model):
        self.bus = model.bus
        self.edges = []
        self.original = model.bus.step
        model.bus.step = self.step

    def step(self, signals):
        self.edges.append({
            "perform": self.bus.aw_full & self.bus.w_full & (1 - signals["core_in_reset"]),
            "address": self.bus.address,
            "missed": signals["event_missed_slot"],
            "misplaced": signals["event_misplaced_first"],
            "done": signals["event_slot_done"],
            "idle": 1 - signals["start_pending"],
        })
        self.original(signals)

    def edge_cycle(self, index):
        # the bus steps after odd cycles, so edge index i ends cycle 2i + 1
        return 2 * index + 1

    def first(self, key, after=0):
        for index, edge in enumerate(self.edges):
            if edge[key] and self.edge_cycle(index) >= after:
                return self.edge_cycle(index)
        return None

    def performs(self, address):
        return [self.edge_cycle(index) for index, edge in enumerate(self.edges)
                if edge["perform"] and edge["address"] == address]


class Meetings:
    """Wraps the model's R queue and grid macros to see the cycles in which a write meets a read."""

    def __init__(self, model):
        self.reads = []
        self.offers = []
        self.queue = []
        self.grid = []
        lane_zone = model.lane_zone
        queue_step = lane_zone.step
        held = False

        def step(signals):
            nonlocal held
            cycle = lane_zone.cycle
            read = lane_zone._read_request() and not signals["rst_core"]
            full = lane_zone.fill == QUEUE_DEPTH
            if read:
                self.reads.append(cycle)
            if signals["rq_valid"] and not held:
                self.offers.append(cycle)
            # the qr unit offers an entry while the sequencer reads a queue with room
            if signals["rq_valid"] and read and not full:
                self.queue.append(cycle)
            held = bool(signals["rq_valid"]) and (full or read)
            queue_step(signals)

        lane_zone.step = step
        for macro, sram in enumerate(model.front_end.grid):
            self.watch_grid(macro, sram)

    def watch_grid(self, macro, sram):
        grid_step = sram.step
        written = None

        def step(enable, write, address, wdata):
            nonlocal written
            # a read of the word that the cycle before wrote
            if enable and not write and written == address:
                self.grid.append((macro, address))
            written = address if enable and write else None
            grid_step(enable, write, address, wdata)

        sram.step = step


class Entries:
    """Wraps the model's lane zone to keep every entry that the QR unit offers."""

    def __init__(self, model):
        self.fields = []
        lane_zone = model.lane_zone
        queue_step = lane_zone.step

        def step(signals):
            if signals["rq_valid"] and not signals["rst_core"]:
                self.fields.append(entry_fields(signals["rq_entry_a"]))
                self.fields.append(entry_fields(signals["rq_entry_b"]))
            queue_step(signals)

        lane_zone.step = step


class Run:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.core_resets = [(0, 8)]
        self.bus_resets = [(0, 8)]
        self.writes = []
        self.reads = []
        self.elements = []
        self.llr_ready = None
        self.slots = []
        self.figure = None
        self.rate = None
        self.stall_limit = None
        self.result = None
        self.recorder = None
        self.watch = False
        self.meetings = None
        self.keep_entries = False
        self.entries = None

    def write(self, cycle, address, data, strobe=0xF):
        self.writes.append(Write(cycle, address, data, strobe))

    def read(self, cycle, address):
        self.reads.append(Read(cycle, address))

    def configure(self, cycle, slot, start=True, legal=True):
        fields = {"n_rb": slot.n_rb, "first_rb": slot.first_rb, "slot_number": slot.slot_number,
                  "dmrs_mask": mask(slot.dmrs), "data_mask": mask(slot.data)}
        self.expect(bus.config_legal(fields) == legal, f"slot {slot} is {'il' if legal else ''}legal")
        for address, value in slot.registers():
            self.write(cycle, address, value)
        if start:
            self.write(cycle, bus.CTRL, 1)

    def send(self, earliest, slot, spacing=0.0, first=True, count=None, words=None):
        """Append the slot's REs, offered from earliest on; returns the index of its first RE."""
        if words is None:
            words, points = slot_waveform(slot)
            self.slots.append((slot, points))
        start = len(self.elements)
        for index, word in enumerate(words[:count]):
            cycle = earliest + int(index * spacing)
            self.elements.append((cycle, word, 1 if (first and index == 0) else 0))
        return start

    def read_status(self, cycle):
        for address in (bus.STATUS, bus.ERROR, bus.IRQ_STATUS, bus.SLOT_COUNT, bus.NOISE_MEASURED):
            self.read(cycle, address)

    def simulate(self, end_cycle, lanes, record=False):
        scenario = Scenario(end_cycle=end_cycle, core_resets=list(self.core_resets),
                            bus_resets=list(self.bus_resets), writes=sorted(self.writes, key=lambda w: w.cycle),
                            reads=sorted(self.reads, key=lambda r: r.cycle), elements=list(self.elements),
                            llr_ready=self.llr_ready() if self.llr_ready else None)
        model = Gimhaero(lanes=lanes)
        if model.stand_ins:
            raise SystemExit(f"the model stands in for {', '.join(model.stand_ins)}")
        self.recorder = Recorder(model) if record else None
        self.meetings = Meetings(model) if self.watch else None
        self.entries = Entries(model) if self.keep_entries else None
        self.result = model.run(scenario)
        self.end_cycle = end_cycle
        return self.result

    def opened(self, index, lanes, horizon):
        """Cycle in which the start pending for the slot beginning at RE index is used, as software sees it."""
        end = self.elements[index][0] + 4000
        while True:
            self.simulate(min(end, horizon), lanes, record=True)
            if len(self.result.taken) > index:
                cycle = self.recorder.first("idle", after=self.result.taken[index])
                if cycle is not None:
                    return cycle
            if end >= horizon:
                raise SystemExit(f"{self.name}: the slot from RE {index} does not open by cycle {horizon}")
            end *= 2

    def finish(self, margin=400):
        """End the run a margin after its last RE, beat and response; later model events are cut off."""
        result = self.result
        last = max([c for c, _, _ in result.beats] + [c for c, _ in result.bresp] + [c for c, _, _ in result.rresp]
                   + result.taken + [0])
        end = last + margin
        if end > self.end_cycle:
            raise SystemExit(f"{self.name}: activity up to cycle {last} leaves no margin before {self.end_cycle}")
        self.expect(len(result.bresp) == len(self.writes), "a write got no response")
        self.expect(len(result.rresp) == len(self.reads), "a read got no response")
        self.end_cycle = end
        result.irq = [change for change in result.irq if change[0] < end]
        result.elem_ready = [change for change in result.elem_ready if change[0] < end]
        result.llr_ready = [change for change in result.llr_ready if change[0] < end]

    def write_file(self):
        result = self.result
        lines = [f"# generated by {GENERATOR}", f"# {self.name}: {self.title}", f"end {self.end_cycle}",
                 f"check {result.check_from}"]
        lines += [f"rst_n {first} {stop}" for first, stop in self.core_resets]
        lines += [f"aresetn {first} {stop}" for first, stop in self.bus_resets]
        for write in sorted(self.writes, key=lambda w: w.cycle):
            lines.append(f"write {write.cycle} {write.address:03x} {write.data:08x} {write.strobe:x}")
        for read in sorted(self.reads, key=lambda r: r.cycle):
            lines.append(f"read {read.cycle} {read.address:03x}")
        taken = result.taken + [-1] * (len(self.elements) - len(result.taken))
        for (earliest, word, first), cycle in zip(self.elements, taken):
            lines.append(f"re {earliest} {word:016x} {first} {cycle}")
        lines += [f"ready {cycle} {value}" for cycle, value in result.llr_ready]
        lines += [f"elem_ready {cycle} {value}" for cycle, value in result.elem_ready]
        lines += [f"beat {cycle} {data:024x} {last}" for cycle, data, last in result.beats]
        lines += [f"bresp {cycle} {value}" for cycle, value in result.bresp]
        lines += [f"rresp {cycle} {data:08x} {value}" for cycle, data, value in result.rresp]
        lines += [f"irq {cycle} {value}" for cycle, value in result.irq]
        if self.figure:
            lines.append(f"figure {self.figure[0]} {self.figure[1]}")
        if self.rate:
            lines.append(f"rate {self.rate[0]} {self.rate[1]} {self.rate[2]}")
        if self.stall_limit is not None:
            lines.append(f"stall_limit {self.stall_limit}")
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.vec").write_text("\n".join(lines) + "\n")

    # checks of the run's own intent, so that a scenario cannot silently miss its case
    def expect(self, condition, text):
        if not condition:
            raise SystemExit(f"{self.name}: {text}")

    def register_reads(self, address):
        ordered = sorted(self.reads, key=lambda r: r.cycle)
        return [data for read, (_, data, _) in zip(ordered, self.result.rresp) if read.address == address]

    def bit_errors(self):
        """Hard decisions of the LLRs against the transmitted bits, for runs whose slots all complete in order."""
        errors = 0
        bits = 0
        beats = iter(self.result.beats)
        for slot, points in self.slots:
            count = 8 if slot.qam256 else 6
            for point in points:
                beat = next(beats, None)
                if beat is None:
                    break
                data = beat[1]
                for layer in range(2):
                    for j in range(count):
                        llr = (data >> (48 * layer + 6 * j)) & 0x3F
                        llr = llr - 64 if llr >= 32 else llr
                        bit = (point[layer] >> (count - 1 - j)) & 1
                        errors += (llr < 0) != bool(bit) if llr else 0.5
                        bits += 1
        return errors / max(bits, 1)


def detected(slots):
    return sum(slot.data_res() for slot in slots)


def prologue(run):
    run.read(12, bus.ID)
    run.write(12, bus.IRQ_ENABLE, bus.IRQ_SLOT_DONE | bus.IRQ_ERROR)


def chain(run, slots, earliest, lanes, horizon):
    """Send slots back to back; each later start is written once the slot before has used its start."""
    firsts = []
    for index, slot in enumerate(slots):
        firsts.append(run.send(earliest, slot))
        earliest += 14 * 12 * slot.n_rb
        if index + 1 < len(slots):
            run.configure(run.opened(firsts[-1], lanes, horizon) + 20, slots[index + 1])
    return firsts


def settle(run, lanes, horizon, record=False):
    """Simulate until nothing has happened for 1000 cycles before the end, lengthening the run as needed."""
    while True:
        result = run.simulate(horizon, lanes, record)
        last = max([cycle for cycle, _, _ in result.beats] + [cycle for cycle, _ in result.bresp]
                   + [cycle for cycle, _, _ in result.rresp] + result.taken + [0])
        if last + 1000 < horizon:
            return last
        horizon += horizon // 2


def close(run, lanes, horizon, record=False):
    """Read the status registers once the last beat has left, and end the run."""
    settle(run, lanes, horizon, record)
    last = max([cycle for cycle, _, _ in run.result.beats] + run.result.taken)
    run.read_status(last + 100)
    settle(run, lanes, last + 2000, record)
    run.finish()


# runs
def workload(lanes):
    run = Run("workload", "sustained 256-QAM, 24 RBs, ten data symbols, REs offered back to back")
    slot = Slot(n_rb=24, first_rb=51, qam256=1, dmrs=(3, 10), data=(1, 2, 4, 5, 6, 7, 8, 9, 11, 12), n_id=1007,
                slot_number=6, llr_scale=12, snr_db=30.0, seed=11)
    prologue(run)
    run.configure(20, slot)
    run.send(100, slot)
    close(run, lanes, 400000)
    count = slot.data_res()
    run.expect(len(run.result.beats) == count, f"{len(run.result.beats)} beats, {count} expected")
    # steady state: from the end of the first data symbol to the last beat
    run.figure = (288, count - 1)
    return run


def modulation(lanes):
    run = Run("modulation", "back-to-back slots of different modulation, scale and noise, unequal column norms")
    slots = [
        Slot(n_rb=2, first_rb=3, qam256=1, dmrs=(2, 11), data=(3, 4, 5, 6), n_id=501, slot_number=3,
             llr_scale=16, snr_db=27.0, channel="weak_layer1", seed=21),
        Slot(n_rb=2, first_rb=40, qam256=0, dmrs=(2, 11), data=(0, 1, 3, 4, 5, 9, 10, 12), n_id=77, slot_number=4,
             llr_scale=40, snr_db=16.0, channel="weak_layer1", seed=22),
        Slot(n_rb=1, first_rb=200, qam256=0, dmrs=(4,), data=(5, 6, 7, 8, 9, 10), n_id=65535, slot_number=19,
             llr_scale=7, noise_override=900, noise_override_en=1, snr_db=20.0, channel="weak_layer0", seed=23),
        Slot(n_rb=1, first_rb=9, qam256=1, dmrs=(0, 7), data=(1, 2, 8, 9), n_id=12, slot_number=0,
             llr_scale=255, snr_db=24.0, channel="weak_layer0", seed=24),
    ]
    prologue(run)
    run.configure(20, slots[0])
    chain(run, slots, 120, lanes, 120000)
    close(run, lanes, 120000)

    # symbols 3 to 10 of slot 1 all wait for DMRS symbol 11, so 120 of its elements are detected back to back at
    # the specification's rate (section Clocks and throughput)
    first_beat = detected(slots[:1]) + 2 * 24 + 10
    run.rate = (first_beat, first_beat + 100, max(2 * -(-64 // lanes), QR_INTERVAL))
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0], f"error register {errors}")
    run.expect(len(run.result.beats) == detected(slots), "not every slot was detected")
    return run


def backpressure(lanes):
    run = Run("backpressure", "random gaps on elem_valid and random llr_ready")
    slots = [
        Slot(n_rb=2, first_rb=17, qam256=0, dmrs=(2, 9), data=(3, 4, 5, 6, 7, 8, 10, 11), n_id=333, slot_number=9,
             llr_scale=20, snr_db=18.0, seed=31),
        Slot(n_rb=1, first_rb=0, qam256=1, dmrs=(3,), data=(4, 5, 6, 7, 8), n_id=4242, slot_number=10,
             llr_scale=16, snr_db=26.0, seed=32),
        Slot(n_rb=3, first_rb=272, qam256=0, dmrs=(2,), data=(3, 4), n_id=9, slot_number=11,
             llr_scale=24, snr_db=20.0, seed=33),
    ]
    generator = random.Random(34)
    prologue(run)
    run.configure(20, slots[0])
    run.llr_ready = lambda: Bursts(seed=35, percent_high=55, longest=12)
    cycle = 120
    for index, slot in enumerate(slots):
        words, points = slot_waveform(slot)
        run.slots.append((slot, points))
        first_index = len(run.elements)
        for position, word in enumerate(words):
            cycle += generator.choice((0, 0, 0, 1, 1, 2, 5)) if position else 0
            run.elements.append((cycle, word, 1 if position == 0 else 0))
            cycle += 1
        if index + 1 < len(slots):
            settle(run, lanes, 150000)
            run.configure(run.result.taken[first_index] + 20, slots[index + 1])
    close(run, lanes, 150000)
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0], f"error register {errors}")
    run.expect(len(run.result.beats) == detected(slots), "not every slot was detected")
    return run


def resets(lanes):
    run = Run("resets", "core and bus resets alone in mid-traffic, and accesses right after each")
    slots = [
        Slot(n_rb=2, first_rb=5, qam256=0, dmrs=(1, 6), data=(2, 3, 4, 5, 7, 8, 9, 10, 11, 12), n_id=100, slot_number=1,
             llr_scale=16, snr_db=20.0, seed=41),
        Slot(n_rb=1, first_rb=60, qam256=0, dmrs=(2,), data=(3, 4, 5), n_id=101, slot_number=2,
             llr_scale=30, snr_db=20.0, seed=42),
        Slot(n_rb=1, first_rb=61, qam256=1, dmrs=(3,), data=(4, 5), n_id=102, slot_number=3,
             llr_scale=12, snr_db=26.0, seed=43),
        Slot(n_rb=1, first_rb=62, qam256=0, dmrs=(4,), data=(5, 6), n_id=103, slot_number=4,
             llr_scale=18, snr_db=20.0, seed=44),
        Slot(n_rb=1, first_rb=63, qam256=0, dmrs=(2, 9), data=(3, 4, 10), n_id=104, slot_number=5,
             llr_scale=22, snr_db=20.0, seed=45),
        Slot(n_rb=1, first_rb=274, qam256=1, dmrs=(13,), data=(7, 8, 9, 10, 11, 12), n_id=105, slot_number=6,
             llr_scale=16, snr_db=26.0, seed=46),
        Slot(n_rb=1, first_rb=266, qam256=0, dmrs=(3, 10), data=(1, 2, 4, 5, 6, 7, 8, 9, 11, 12), n_id=106,
             slot_number=7, llr_scale=16, snr_db=20.0, seed=47),
    ]
    prologue(run)
    run.configure(20, slots[0])
    horizon = 60000

    # core reset while slot 0 is still received and its first LLRs are detected, with a start written during
    # the reset; the REs come every third cycle so that detection starts before the slot's last RE
    first_0 = run.send(120, slots[0], spacing=3)
    run.configure(200, slots[1], start=False)
    settle(run, lanes, horizon)
    cut = run.result.beats[0][0] + 40
    run.expect(cut < run.result.taken[first_0 + 335], "slot 0 was received before its first beat")
    core_a = (cut, cut + 9)
    run.core_resets.append(core_a)
    run.read(cut + 2, bus.STATUS)
    run.write(cut + 2, bus.CTRL, 1)
    first_1 = run.send(120 + 3 * 336, slots[1])

    # after slot 1, a minimum core reset with a start and an RE in its first cycle after
    settle(run, lanes, horizon)
    quiet = max(cycle for cycle, _, _ in run.result.beats) + 200
    quiet += quiet % 2
    run.configure(quiet - 100, slots[2], start=False)
    core_b = (quiet, quiet + 3)
    run.core_resets.append(core_b)
    run.write(core_b[1], bus.CTRL, 1)
    run.read(core_b[1], bus.STATUS)
    filler, _ = slot_waveform(replace(slots[2], seed=99))
    run.send(core_b[1], slots[2], first=False, count=40, words=filler)
    first_2 = run.send(core_b[1], slots[2])

    # bus reset while slot 2 is active and slot 3's start is pending: slot 2 finishes, slot 3 is missed
    settle(run, lanes, horizon)
    active = run.result.taken[first_2]
    run.configure(active + 20, slots[3])
    settle(run, lanes, horizon)
    bus_cut = max(cycle for cycle, _ in run.result.bresp) + 20
    bus_cut += bus_cut % 2
    bus_reset = (bus_cut, bus_cut + 8)
    run.bus_resets.append(bus_reset)
    run.read(bus_reset[1], bus.ERROR)
    run.write(bus_reset[1], bus.IRQ_ENABLE, bus.IRQ_SLOT_DONE | bus.IRQ_ERROR)
    first_3 = run.send(core_b[1] + 40 + 168, slots[3])

    # clear the missed slot and run a last slot
    settle(run, lanes, horizon)
    missed_end = run.result.taken[-1]
    run.write(missed_end + 40, bus.ERROR, 0x1F)
    run.configure(missed_end + 40, slots[4])
    first_4 = run.send(missed_end + 200, slots[4])

    # two slots back to back: the second one's first RE is taken while the estimator still works on the first
    # one's DMRS symbol 13, and aresetn falls in the cycle after it is taken
    settle(run, lanes, horizon)
    quiet = max(cycle for cycle, _, _ in run.result.beats) + 200
    run.configure(quiet, slots[5])
    firsts = chain(run, slots[5:], quiet + 100, lanes, horizon)
    settle(run, lanes, horizon)
    opener = run.result.taken[firsts[1]]
    run.expect(run.result.taken[firsts[1] - 1] == opener - 1, "the last two slots did not arrive back to back")
    late_bus = opener + 1
    late_bus += late_bus % 2
    late_bus_reset = (late_bus, late_bus + 6)
    run.bus_resets.append(late_bus_reset)
    close(run, lanes, horizon)

    taken = run.result.taken
    # rst_core follows rst_n two edges late
    for first_cycle, stop in run.core_resets:
        inside = [cycle for cycle in taken if first_cycle + 2 <= cycle < stop + 2]
        run.expect(not inside, f"REs taken in cycles {inside} while the core was in reset")
    cut_beats = [cycle for cycle, _, _ in run.result.beats if cycle < cut]
    run.expect(cut_beats, "no beat of slot 0 left before the core reset")
    run.expect(run.register_reads(bus.STATUS)[0] & 4, "the status read during the core reset did not see it")
    run.expect(bus_reset[0] < taken[first_2 + 167], "the bus reset came after slot 2 was received")
    run.expect(taken[first_3] > bus_reset[1], "slot 3 began before the bus reset")
    run.expect(len(run.result.beats) == len(cut_beats) + detected([slots[1], slots[2], slots[4], slots[5], slots[6]]),
               "slots 1, 2, 4, 5 and 6 alone must be detected after the cut")
    run.expect(first_1 < first_4, "slot order")
    run.expect(taken[firsts[1] + 2] > late_bus_reset[0], "slot 6's first RE stopped waiting before the bus reset")
    return run


def config(lanes):
    run = Run("config", "illegal configurations, refused starts, rewrite after start, missed slots")
    base = Slot(n_rb=1, first_rb=30, qam256=0, dmrs=(2, 11), data=(3, 4, 5), n_id=600, slot_number=7,
                llr_scale=16, snr_db=20.0, seed=51)
    illegal = [
        replace(base, n_rb=0),
        replace(base, n_rb=25),
        replace(base, first_rb=252, n_rb=24),
        replace(base, slot_number=20),
        replace(base, dmrs=(2, 4), data=(3, 4)),
        replace(base, dmrs=(), data=(3, 4)),
        replace(base, dmrs=(2,), data=()),
        replace(base, dmrs=(7,), data=(0, 1, 2, 3, 4, 5, 6)),
        replace(base, dmrs=(0, 8), data=(1, 2, 3, 4, 5, 6, 7)),
    ]
    prologue(run)
    cycle = 40
    for slot in illegal:
        run.configure(cycle, slot, legal=False)
        run.read(cycle + 70, bus.ERROR)
        run.write(cycle + 80, bus.ERROR, bus.ERROR_ILLEGAL_CONFIG)
        cycle += 100
    horizon = 40000

    # legal start, a second start refused, then the registers rewritten to an illegal pattern
    slot_a = replace(base, n_rb=2, dmrs=(1, 8), data=(2, 3, 9), seed=52)
    run.configure(cycle, slot_a)
    run.write(cycle, bus.CTRL, 1)
    run.configure(cycle, replace(base, n_rb=25, qam256=1, dmrs=(5,), data=(5, 6), llr_scale=200), start=False,
                  legal=False)
    run.read(cycle + 120, bus.ERROR)
    run.read(cycle + 120, bus.STATUS)
    run.write(cycle + 140, bus.ERROR, bus.ERROR_START_WHILE_PENDING)
    first_a = run.send(cycle + 200, slot_a)

    # slot b's elem_first comes with no start pending, and a start written after it is refused
    settle(run, lanes, horizon)
    slot_b = replace(base, slot_number=8, llr_scale=33, seed=53)
    first_b = run.send(run.result.taken[-1] + 100, slot_b)
    settle(run, lanes, horizon)
    missed = run.result.taken[first_b]
    run.configure(missed + 20, slot_b)
    run.read(missed + 120, bus.ERROR)

    # the next slot is missed too; clearing the error lets a start through
    slot_c = replace(base, slot_number=9, llr_scale=9, seed=54)
    first_c = run.send(missed + 400, slot_c)
    settle(run, lanes, horizon)
    end_c = run.result.taken[-1]
    run.read(end_c + 20, bus.ERROR)
    run.write(end_c + 40, bus.ERROR, bus.ERROR_MISSED_SLOT | bus.ERROR_START_REFUSED)
    slot_d = replace(base, slot_number=10, qam256=1, llr_scale=21, seed=55)
    run.configure(end_c + 60, slot_d)
    first_d = run.send(end_c + 400, slot_d)
    close(run, lanes, horizon)

    errors = run.register_reads(bus.ERROR)
    for index, value in enumerate(errors[:len(illegal)]):
        run.expect(value == bus.ERROR_ILLEGAL_CONFIG, f"illegal configuration {index} gave error {value:#x}")
    after = errors[len(illegal):]
    run.expect(after[0] == bus.ERROR_START_WHILE_PENDING, f"the second start gave error {after[0]:#x}")
    run.expect(after[1] == bus.ERROR_MISSED_SLOT | bus.ERROR_START_REFUSED, f"the late start gave {after[1]:#x}")
    run.expect(after[2] == bus.ERROR_MISSED_SLOT | bus.ERROR_START_REFUSED, f"slot c gave {after[2]:#x}")
    run.expect(after[3] == 0, f"error {after[3]:#x} at the end")
    run.expect(len(run.result.beats) == detected([slot_a, slot_d]), "slots a and d alone must be detected")
    run.expect(first_a < first_b < first_c < first_d, "slot order")
    return run


def first(lanes):
    run = Run("first", "missing and early elem_first")
    base = Slot(n_rb=1, first_rb=2, qam256=0, dmrs=(2, 9), data=(3, 4, 10), n_id=700, slot_number=11,
                llr_scale=16, snr_db=20.0, seed=61)
    horizon = 40000
    prologue(run)
    run.configure(20, base)

    # the FFT's slot loses its elem_first and is dropped; the next one aligns with the same configuration
    run.send(120, base, first=False)
    aligned = replace(base, seed=62)
    first_1 = run.send(120 + 168, aligned)
    settle(run, lanes, horizon)
    cut = replace(base, slot_number=12, llr_scale=24, seed=63)
    run.configure(run.result.taken[first_1] + 20, cut)

    # slot 2 is cut short after 100 REs by an early elem_first, with the next start already pending
    first_2 = run.send(120 + 2 * 168 + 40, cut, count=100)
    settle(run, lanes, horizon)
    following = replace(base, slot_number=13, llr_scale=10, seed=64)
    run.configure(run.result.taken[first_2] + 20, following)
    early = replace(base, slot_number=14, seed=65)
    first_3 = run.send(120 + 2 * 168 + 40 + 100, early)
    settle(run, lanes, horizon)
    run.read(run.result.taken[first_3] + 40, bus.ERROR)
    run.write(run.result.taken[first_3] + 60, bus.ERROR, bus.ERROR_MISPLACED_FIRST)

    # the input realigns on the next elem_first
    first_4 = run.send(run.result.taken[-1] + 1, following)
    close(run, lanes, horizon)
    errors = run.register_reads(bus.ERROR)
    run.expect(errors[0] == bus.ERROR_MISPLACED_FIRST, f"the early elem_first gave error {errors[0]:#x}")
    run.expect(errors[-1] == 0, f"error {errors[-1]:#x} at the end")
    run.expect(len(run.result.beats) == detected([aligned, cut, following]), "wrong number of beats")
    run.expect(first_2 < first_3 < first_4, "slot order")
    return run


def allocation(lanes):
    run = Run("allocation", "1 and 24 RBs, nonzero first RB, DMRS patterns")
    slots = [
        Slot(n_rb=1, first_rb=0, qam256=0, dmrs=(6,), data=(0, 1, 2, 3, 4, 5), n_id=800, slot_number=16,
             llr_scale=16, snr_db=22.0, seed=71),
        Slot(n_rb=24, first_rb=251, qam256=0, dmrs=(2, 4), data=(3,), n_id=801, slot_number=17,
             llr_scale=16, snr_db=22.0, seed=72),
        Slot(n_rb=2, first_rb=137, qam256=0, dmrs=(0, 7), data=(1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 13), n_id=802,
             slot_number=18, llr_scale=16, snr_db=22.0, seed=73),
        Slot(n_rb=3, first_rb=8, qam256=0, dmrs=(5,), data=(1, 2, 3, 4, 6), n_id=803, slot_number=0,
             llr_scale=16, snr_db=22.0, seed=74),
    ]
    prologue(run)
    run.configure(20, slots[0])
    chain(run, slots, 120, lanes, 60000)
    close(run, lanes, 60000)
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0], f"error register {errors}")
    run.expect(len(run.result.beats) == detected(slots), "not every slot was detected")
    return run


def degenerate(lanes):
    run = Run("degenerate", "zero and equal channel columns, a noiseless slot and a noise override of zero")
    slots = [
        Slot(n_rb=1, first_rb=20, qam256=0, dmrs=(2, 11), data=(3, 4, 12), n_id=900, slot_number=1,
             llr_scale=16, snr_db=20.0, channel="zero_column", seed=81),
        Slot(n_rb=1, first_rb=21, qam256=1, dmrs=(2, 11), data=(3, 4), n_id=901, slot_number=2,
             llr_scale=16, snr_db=20.0, channel="equal_columns", seed=82),
        Slot(n_rb=1, first_rb=22, qam256=0, dmrs=(2,), data=(3, 4, 5), n_id=902, slot_number=3,
             llr_scale=1, noiseless=True, seed=83),
        Slot(n_rb=1, first_rb=23, qam256=0, dmrs=(3,), data=(4, 5), n_id=903, slot_number=4,
             llr_scale=1, noise_override=0, noise_override_en=1, snr_db=15.0, seed=84),
        Slot(n_rb=1, first_rb=25, qam256=1, dmrs=(2,), data=(3, 4), n_id=905, slot_number=6,
             llr_scale=16, snr_db=20.0, gain=12.0, seed=86),
        Slot(n_rb=1, first_rb=24, qam256=1, dmrs=(3,), data=(4,), n_id=904, slot_number=5,
             llr_scale=255, noiseless=True, channel="zero_column", seed=85),
    ]
    run.keep_entries = True
    prologue(run)
    run.configure(20, slots[0])
    firsts = chain(run, slots, 120, lanes, 80000)
    settle(run, lanes, 80000)
    for index in firsts[1:]:
        run.read(run.result.taken[index] + 10, bus.NOISE_MEASURED)
    close(run, lanes, 80000)
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0], f"error register {errors}")
    run.expect(len(run.result.beats) == detected(slots), "not every slot was detected")
    noise = run.register_reads(bus.NOISE_MEASURED)
    run.expect(noise[2] == 1 and noise[-1] == 1, f"the noiseless slots did not measure one LSB: {noise}")

    # the slot at twelve times the usual level saturates entry fields and e2 both ways
    values = [value for fields in run.entries.fields for value in fields.values()]
    run.expect(max(values) == (1 << 17) - 1 and min(values) == -(1 << 17), "no entry field saturated both ways")
    e2 = [fields[z2] + sign * 7 * fields["r22"] for fields in run.entries.fields for z2 in ("z2_re", "z2_im")
          for sign in (1, -1)]
    run.expect(max(e2) > 32767 and min(e2) < -32768, f"e2 lies within s16 at every point ({min(e2)} to {max(e2)})")
    return run


def meet(run, lanes, horizon, key, after, address, data):
    """Issue a write whose effect lands on the aclk edge at which the bus first sees a core event."""
    settle(run, lanes, horizon, record=True)
    event = run.recorder.first(key, after=after)
    run.expect(event is not None, f"no {key} event after cycle {after}")
    # issued in cycle c, the write's handshakes end cycle c + 1 and it is performed at the edge ending c + 3
    run.write(event - 3, address, data)
    settle(run, lanes, horizon, record=True)
    run.expect(event in run.recorder.performs(address), f"the write to {address:#x} did not meet the {key} event")
    run.expect(run.recorder.first(key, after=after) == event, f"the write moved the {key} event")
    return event


def registers(lanes):
    run = Run("registers", "accesses that meet on one address or resource, and irq")
    slot = Slot(n_rb=1, first_rb=90, qam256=0, dmrs=(2,), data=(3,), n_id=1000, slot_number=12,
                llr_scale=16, snr_db=20.0, seed=91)
    horizon = 30000
    run.read(12, bus.ID)

    # every register, partial strobes, a read-only and an unmapped address
    for address in bus.MAPPED + (0x020, 0x058, 0xFFC):
        run.read(20, address)
    run.write(20, bus.ALLOCATION, 0xFFFFFFFF, 0x4)
    run.write(20, bus.SCRAMBLING, 0x00ABCD12, 0x3)
    run.write(20, bus.NOISE_OVERRIDE, 0x12345678, 0x9)
    run.write(20, 0x0FC, 0x1)
    run.write(20, bus.ID, 0xFFFFFFFF)
    run.write(20, bus.CTRL, 1)

    # each strobe bit of the configuration registers and IRQ_ENABLE low once
    run.write(60, bus.ALLOCATION, 0x01FF0007, 0x9)
    run.write(60, bus.MODULATION, 0x0000AB01, 0x2)
    run.write(60, bus.MODULATION, 0x0000CD00, 0x1)
    run.write(60, bus.SYMBOLS, 0x3FFF3FFF, 0x5)
    run.write(60, bus.SYMBOLS, 0x00000000, 0xA)
    run.write(60, bus.SCRAMBLING, 0xFFFFFFFF, 0x4)
    run.write(60, bus.NOISE_CONTROL, 0x00000001, 0xE)
    run.write(60, bus.IRQ_ENABLE, 0x00000003, 0xE)
    for address in bus.CONFIG_REGISTERS + (bus.IRQ_ENABLE, bus.ID, bus.ERROR):
        run.read(140, address)
    run.write(150, bus.ERROR, 0x1F)

    # a write and a read of one address issued together, and reads around the write's completion
    run.write(200, bus.IRQ_ENABLE, 0x3)
    for offset in (0, 2, 4, 6, 8):
        run.read(200 + offset, bus.IRQ_ENABLE)
    run.write(240, bus.MODULATION, 0x00002001)
    run.read(240, bus.MODULATION)

    # slot done raises irq, a W1C of IRQ_STATUS clears it
    run.configure(300, slot)
    run.send(420, slot)
    settle(run, lanes, horizon, record=True)
    done = run.recorder.first("done")
    run.expect(done is not None, "the first slot never completed")
    run.read(done + 41, bus.IRQ_STATUS)
    run.write(done + 61, bus.IRQ_STATUS, bus.IRQ_SLOT_DONE)
    run.read(done + 101, bus.IRQ_STATUS)

    # the next slot's done event meets a W1C of IRQ_STATUS
    second = replace(slot, slot_number=13, seed=92)
    run.configure(done + 201, second)
    run.send(done + 401, second)
    done_2 = meet(run, lanes, horizon, "done", done + 201, bus.IRQ_STATUS, bus.IRQ_SLOT_DONE)
    run.read(done_2 + 41, bus.IRQ_STATUS)

    # a missed slot's event meets a W1C of ERROR, and the next one meets a START
    missed_slot = replace(slot, slot_number=14, seed=93)
    run.send(done_2 + 301, missed_slot)
    missed = meet(run, lanes, horizon, "missed", done_2 + 301, bus.ERROR, bus.ERROR_MISSED_SLOT)
    run.read(missed + 41, bus.ERROR)
    run.write(missed + 61, bus.ERROR, 0x1F)
    run.read(missed + 101, bus.ERROR)
    run.send(missed + 301, replace(slot, slot_number=15, seed=94))
    missed_2 = meet(run, lanes, horizon, "missed", missed + 301, bus.CTRL, 1)
    run.read(missed_2 + 41, bus.ERROR)
    run.write(missed_2 + 61, bus.ERROR, 0x1F)
    run.write(missed_2 + 61, bus.IRQ_ENABLE, 0)
    run.read(missed_2 + 101, bus.ERROR)

    # a last slot with irq on the error bit alone, then an error raises it
    last = replace(slot, slot_number=16, qam256=1, seed=95)
    run.write(missed_2 + 121, bus.IRQ_ENABLE, bus.IRQ_ERROR)
    run.configure(missed_2 + 141, last)
    first_5 = run.send(missed_2 + 401, last)
    settle(run, lanes, horizon)
    after = max(cycle for cycle, _, _ in run.result.beats) + 60
    run.write(after, bus.CTRL, 1)
    run.write(after, bus.CTRL, 1)
    run.write(after + 100, bus.ERROR, 0x1F)
    close(run, lanes, horizon)
    run.expect(run.result.taken[first_5] > missed_2, "slot order")
    irq_changes = len(run.result.irq) - 1
    run.expect(irq_changes >= 6, f"irq changed only {irq_changes} times")
    run.expect(len(run.result.beats) == detected([slot, second, last]), "wrong number of beats")
    return run


def contexts(lanes):
    run = Run("contexts", "three short slots with llr_ready low: the third slot waits for its context through a "
              "bus reset, and the next start is written while it waits")
    slots = [
        Slot(n_rb=1, first_rb=110, qam256=0, dmrs=(2,), data=(3,), n_id=1100, slot_number=1,
             llr_scale=16, snr_db=20.0, seed=101),
        Slot(n_rb=1, first_rb=111, qam256=1, dmrs=(2,), data=(3,), n_id=1101, slot_number=2,
             llr_scale=40, snr_db=26.0, seed=102),
        Slot(n_rb=1, first_rb=112, qam256=0, dmrs=(2,), data=(3,), n_id=1102, slot_number=3,
             llr_scale=5, noise_override=30000, noise_override_en=1, snr_db=20.0, seed=103),
    ]
    following = Slot(n_rb=1, first_rb=274, qam256=1, dmrs=(0, 1, 2, 4, 6, 8, 12), data=(3, 5, 7, 9, 11, 13),
                     n_id=1103, slot_number=4, snr_db=26.0, seed=104)
    hold_end = 6000
    run.llr_ready = lambda: Windows([(0, hold_end)])
    prologue(run)
    run.configure(20, slots[0])
    firsts = chain(run, slots, 120, lanes, 30000)
    run.read(hold_end - 200, bus.STATUS)
    run.send(120 + 3 * 14 * 12, following)
    settle(run, lanes, 30000)
    third = run.result.taken[firsts[2]]

    # while the third slot's first RE waits: no start pending, the next start accepted, a bus reset that
    # cancels that start and leaves the third slot alone, and the start written again
    early = third + 10
    early += early % 2
    run.read(early, bus.STATUS)
    run.configure(early + 20, following)
    run.read(early + 100, bus.ERROR)
    run.read(early + 100, bus.STATUS)
    bus_reset = (early + 200, early + 206)
    run.bus_resets.append(bus_reset)
    run.configure(bus_reset[1] + 20, following)
    close(run, lanes, 30000)

    # the elem_first RE and the next wait in the two-entry input buffer, so the port holds the RE after them
    held = run.result.taken[firsts[2] + 2]
    run.expect(held > hold_end, f"the third slot's third RE was taken in cycle {held}, before "
               f"llr_ready rose in cycle {hold_end}")
    status = run.register_reads(bus.STATUS)
    run.expect(status[0] & 1 == 0, f"STATUS read 0x{status[0]:x} while the third slot's taken first RE waited")
    run.expect(status[1] & 1 == 1, "the start written while the first RE waited is not pending")
    run.expect(status[2] & 1 == 1, "the start written after the bus reset is not pending")
    run.expect(len(run.result.beats) == detected(slots + [following]), "not every slot was detected")
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0, 0], f"error register {errors}")
    return run


def realtime(lanes):
    run = Run("realtime", "24 RBs of 256-QAM at the carrier's rate, DMRS in symbols 3 and 10, two slots")
    slot = Slot(n_rb=24, first_rb=0, qam256=1, dmrs=(3, 10), data=(1, 2, 4, 5, 6, 7, 8, 9, 11, 12), n_id=1201,
                slot_number=7, llr_scale=16, snr_db=30.0, seed=111)
    following = replace(slot, slot_number=8, seed=112)
    spacing = SYMBOL_CYCLES / 288
    prologue(run)
    run.configure(20, slot)
    first_index = run.send(200, slot, spacing=spacing)
    run.configure(run.opened(first_index, lanes, 20000) + 20, following)

    # the next slot up to symbol 5 covers the reuse of the bank of DMRS symbol 3; the rest would only add run time
    run.send(200 + 14 * SYMBOL_CYCLES, following, spacing=spacing, count=6 * 288)
    close(run, lanes, 20 * SYMBOL_CYCLES + 300000)
    run.stall_limit = REALTIME_STALL_LIMIT
    return run


def collisions(lanes):
    run = Run("collisions", "an R-queue write meeting a read, grid reads right behind their writes, a gap in symbol 11")
    queued = Slot(n_rb=1, first_rb=140, qam256=0, dmrs=(2,), data=(3, 4, 5, 6, 7, 8), n_id=1300, slot_number=5,
                  llr_scale=16, snr_db=24.0, seed=121)
    # symbol 11 in neither mask, three data symbols before DMRS symbol 12, and one data symbol after it
    paced = Slot(n_rb=1, first_rb=141, qam256=0, dmrs=(2, 12), data=(8, 9, 10, 13), n_id=1301, slot_number=6,
                 llr_scale=16, snr_db=24.0, seed=122)
    horizon = 30000
    run.watch = True
    prologue(run)
    run.configure(20, queued)
    first_queued = run.send(120, queued)

    # the queue fills while llr_ready is low; it rises so that the sequencer's first read after it meets an offer
    hold = 3000
    run.llr_ready = lambda: Windows([(0, hold)])
    settle(run, lanes, horizon)
    read = min(cycle for cycle in run.meetings.reads if cycle >= hold)
    offer = min(cycle for cycle in run.meetings.offers if cycle >= read)
    hold += offer - read
    run.llr_ready = lambda: Windows([(0, hold)])

    # the REs after the last DMRS symbol come slower than the qr unit takes elements, so the reader waits at
    # every grid word for its write
    run.configure(run.opened(first_queued, lanes, horizon) + 20, paced)
    words, points = slot_waveform(paced)
    run.slots.append((paced, points))
    run.send(120 + 14 * 12, paced, count=13 * 12, words=words)
    settle(run, lanes, horizon)
    arrival = run.result.taken[-1] + 4000
    for index, word in enumerate(words[13 * 12:]):
        run.elements.append((arrival + 300 * index, word, 0))
    close(run, lanes, horizon)

    run.expect(run.meetings.queue, "no R-queue write met a read of a queue with room")
    macros = sorted({macro for macro, _ in run.meetings.grid})
    run.expect(macros == [0, 1, 2, 3], f"only grid macros {macros} read a word right after its write")
    errors = run.register_reads(bus.ERROR)
    run.expect(errors == [0], f"error register {errors}")
    run.expect(len(run.result.beats) == detected([queued, paced]), "not every slot was detected")
    return run


# longest wait of an RE offered at the carrier's rate, spread evenly (front end chapter, Longest elem_ready stall)
REALTIME_STALL_LIMIT = 0

RUNS = {
    "workload": workload,
    "modulation": modulation,
    "backpressure": backpressure,
    "resets": resets,
    "config": config,
    "first": first,
    "allocation": allocation,
    "degenerate": degenerate,
    "registers": registers,
    "contexts": contexts,
    "realtime": realtime,
    "collisions": collisions,
}

# runs whose slots all complete in order, so that their beats can be matched to the transmitted bits
CLEAN = ("workload", "modulation", "backpressure", "allocation", "contexts", "realtime", "collisions")


def longest_stall(run):
    """Longest wait of an offered RE, in cycles."""
    longest = 0
    previous = -1
    for (earliest, _, _), taken in zip(run.elements, run.result.taken):
        longest = max(longest, taken - max(earliest, previous + 1))
        previous = taken
    return longest


def main(names):
    lanes = top_lanes()
    for name in names or RUNS:
        run = RUNS[name](lanes)
        run.write_file()
        result = run.result
        summary = f"{name}: {run.end_cycle} cycles, {len(result.taken)} REs taken, {len(result.beats)} beats"
        if name in CLEAN:
            summary += f", bit error rate of the hard decisions {run.bit_errors():.4f}"
        if name == "realtime":
            summary += f", longest wait of an RE {longest_stall(run)} cycles (limit {run.stall_limit})"
        print(summary)


if __name__ == "__main__":
    main(sys.argv[1:])
