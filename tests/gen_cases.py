#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Case files of the umq_top testbench
# =============================================================================

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from umq_model import UmqModel, encode_event, decode_result  # noqa: E402

CASES = ROOT / "tests" / "cases"

# -----------------------------------------------------------------------------
# Codes and register map
# -----------------------------------------------------------------------------

INSERT, RECEIVE, CANCEL, RESERVED = 0, 1, 2, 3

STORED, REFUSED, MATCHED, NO_MATCH, CANCELLED, NOT_FOUND, SPILL, ERROR = range(8)

REG_ID          = 0x000
REG_SLICE_EN    = 0x004
REG_COUNT_LOAD  = 0x008
REG_STATUS      = 0x00C
REG_ARRIVAL     = 0x010
REG_EV_INSERT   = 0x020
REG_EV_RECEIVE  = 0x024
REG_EV_CANCEL   = 0x028
REG_EV_RESERVED = 0x02C
REG_RES_KIND0   = 0x030
REG_OCC0        = 0x050

ID_VALUE   = 0x554D5101
AGE_LIMIT  = 1 << 23
STAMP_MOD  = 1 << 24

# Latencies in clock edges, from event capture to the first cycle of
# res_valid. The spine's stations add seven edges to the slice's own count.
SPINE_EDGES   = 7
SLICE_EDGES   = 8
ERROR_EDGES   = 3
SEARCH_EDGES  = 18
SEARCH_NODE   = 16
UNCONTENDED   = SPINE_EDGES + SLICE_EDGES

# Any-source loop in a slice that keeps winning: verdict through the CMT
# station to the port, verdict to the next reply, RSP to the south reply
# queue, and the reduction
ANY_LOOP = 2 + 10 + 2 + 1

# Copies of the counters may be up to 2 us old; the margin covers the
# synchronizers and the last result leaving.
COPY_WAIT_NS = 2300
ENABLE_WAIT_NS = 2300

COUNTER_REGS = (
    [("EV_INSERT", REG_EV_INSERT, 0xFFFFFFFF),
     ("EV_RECEIVE", REG_EV_RECEIVE, 0xFFFFFFFF),
     ("EV_CANCEL", REG_EV_CANCEL, 0xFFFFFFFF),
     ("EV_RESERVED", REG_EV_RESERVED, 0xFFFFFFFF)]
    + [(f"RES_KIND{k}", REG_RES_KIND0 + 4 * k, 0xFFFFFFFF) for k in range(8)]
    + [("ARRIVAL", REG_ARRIVAL, 0x00FFFFFF)]
    + [(f"OCC{k}", REG_OCC0 + 4 * k, 0x000001FF) for k in range(8)]
)


def key_slice(src):
    return src & 7


# -----------------------------------------------------------------------------
# Case writer
# -----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        # Fields that the event ignores draw from a stream of their own, so
        # the traffic itself does not change with them
        self.ignored = random.Random(seed + 5000)
        self.model = UmqModel()
        self.lines = []
        self.next_handle = 1
        # live headers by handle: (src, tag, slice, entry, check)
        self.live = {}
        self.live_list = []
        self.enable = 0xFF
        self.count_load_value = 0
        self.events = 0

    # tracking of stored headers

    def _track_add(self, handle, src, tag, info):
        self.live[handle] = (src, tag, key_slice(src), info >> 8, info & 0xFF)
        self.live_list.append(handle)

    def _track_remove(self, handle):
        if handle in self.live:
            del self.live[handle]
            self.live_list.remove(handle)

    def _track_reset(self):
        self.live.clear()
        self.live_list.clear()

    def live_in_slice(self, slice_index):
        return [h for h in self.live_list if self.live[h][2] == slice_index]

    # events

    def event(self, word):
        spills, result = self.model.event(word)
        for spill in spills:
            self.lines.append(f"S {spill:016x}")
            self._track_remove(decode_result(spill)["handle"])
        self.lines.append(f"E {word:018x} {result:016x}")
        self.events += 1
        fields = decode_result(result)
        op = word >> 70
        if fields["kind"] == STORED:
            src = (word >> 56) & 0xFFF
            tag = (word >> 40) & 0xFFFF
            self._track_add(fields["handle"], src, tag, fields["info"])
        elif fields["kind"] in (MATCHED, CANCELLED):
            self._track_remove(fields["handle"])
        assert op in (0, 1, 2, 3)
        return result

    def new_handle(self):
        handle = self.next_handle
        self.next_handle = (self.next_handle + 1) % (1 << 24) or 1
        return handle

    def insert(self, src, tag, handle=None, length=None, any_src=0, any_tag=0):
        if handle is None:
            handle = self.new_handle()
        if length is None:
            length = self.rng.randrange(1 << 16)
        return self.event(encode_event(INSERT, any_src, any_tag, src, tag, handle, length))

    def receive(self, src=0, tag=0, any_src=0, any_tag=0, handle=None, length=None):
        if handle is None:
            handle = self.rng.randrange(1 << 24)
        if length is None:
            length = self.rng.randrange(1 << 16)
        if any_src and src is None:
            src = self.rng.randrange(1 << 12)
        # The source of an any-source receive and the tag of an any-tag
        # receive take no part in matching, so any value must do
        if any_src:
            src = self.ignored.randrange(1 << 12)
        if any_tag:
            tag = self.ignored.randrange(1 << 16)
        return self.event(encode_event(RECEIVE, any_src, any_tag, src, tag, handle, length))

    def cancel_handle(self, handle, check_delta=0, entry_delta=0, handle_delta=0, tag_delta=0):
        src, tag, slice_index, entry, check = self.live[handle]
        length = (((entry + entry_delta) & 0xFF) << 8) | ((check + check_delta) & 0xFF)
        return self.event(encode_event(CANCEL, 0, 0, src, (tag + tag_delta) & 0xFFFF,
                                       (handle + handle_delta) & 0xFFFFFF, length))

    def cancel_raw(self, src, tag, handle, entry, check, any_src=0, any_tag=0):
        return self.event(encode_event(CANCEL, any_src, any_tag, src, tag, handle,
                                       ((entry & 0xFF) << 8) | (check & 0xFF)))

    def reserved(self, any_src=0, any_tag=0):
        return self.event(encode_event(RESERVED, any_src, any_tag, self.rng.randrange(1 << 12),
                                       self.rng.randrange(1 << 16), self.rng.randrange(1 << 24),
                                       self.rng.randrange(1 << 16)))

    def stored_info(self, handle):
        return self.live[handle]

    # directives

    def comment(self, text):
        self.lines.append(f"# {text}")

    def section(self, name):
        self.lines.append(f"C {name}")

    def gap(self, cycles):
        self.lines.append(f"G {cycles}")

    def gaps(self, percent):
        self.lines.append(f"V {percent}")

    def ready(self, mode, a=0, b=0):
        self.lines.append(f"Y {mode} {a} {b}")

    def drain(self):
        self.lines.append("D")

    def wait_ns(self, ns):
        self.lines.append(f"T {ns}")

    def apb_write(self, addr, data, err=0):
        self.lines.append(f"W {addr:03x} {data:08x} {err}")

    def apb_read(self, addr, data, mask=0xFFFFFFFF, err=0):
        self.lines.append(f"A {addr:03x} {data & mask:08x} {mask:08x} {err}")

    def apb_read_background(self, addr, data, mask):
        self.lines.append(f"B {addr:03x} {data & mask:08x} {mask:08x}")

    def apb_read_bounded(self, addr):
        self.lines.append(f"U {addr:03x}")

    def count_load(self, value):
        self.drain()
        self.lines.append(f"L {value:06x}")
        self.model.load_count(value)
        self.count_load_value = value

    def count_load_now(self, value):
        # Written with events still outstanding; the intake holds every event
        # while the load waits, so later inserts take the loaded count
        self.apb_write(REG_COUNT_LOAD, value)
        self.model.load_count(value)
        self.count_load_value = value

    def slice_enable(self, mask):
        self.drain()
        self.apb_write(REG_SLICE_EN, mask)
        self.wait_ns(ENABLE_WAIT_NS)
        self.model.set_slice_enable(mask)
        self.enable = mask

    def core_reset(self, delay, hold, load=None, status=False):
        flag = 0 if load is None else 1
        self.lines.append(f"X {delay} {hold} {flag} {0 if load is None else load:06x} {int(status)}")
        self.model.reset()
        self._track_reset()
        if load is not None:
            self.model.load_count(load)
            self.count_load_value = load

    def apb_reset(self, delay_ns, hold_pclk, addr, data, mask):
        self.lines.append(f"P {delay_ns} {hold_pclk} {addr:03x} {data & mask:08x} {mask:08x}")

    def latency(self, name, counted=1, expected=None):
        line = f"K {name} {counted}"
        if expected is not None:
            line += f" {expected}"
        self.lines.append(line)

    def measure(self, name, events, mode, window="-", spacing=None):
        line = f"M {name} {events} {mode} {window}"
        if spacing is not None:
            line += f" {spacing}"
        self.lines.append(line)

    def search_latency(self):
        # A fixed-tag search probes every valid SRC node of its slice, and
        # the slowest slice sets the result.
        nodes = [set() for _ in range(8)]
        for header in self.model.live_headers():
            nodes[header.slice].add(header.src >> 6)
        most = max(len(used) for used in nodes)
        assert most > 0
        return SPINE_EDGES + SEARCH_EDGES + SEARCH_NODE * most

    def stamp_of(self, handle):
        return next(h.stamp for h in self.model.live_headers() if h.handle == handle)

    def idle(self, ns):
        self.lines.append(f"I {ns}")

    def check_counters(self):
        self.drain()
        self.wait_ns(COPY_WAIT_NS)
        values = self.model.counters()
        for name, addr, mask in COUNTER_REGS:
            self.apb_read(addr, values[name], mask)

    def check_occupancy(self):
        self.drain()
        self.wait_ns(COPY_WAIT_NS)
        values = self.model.counters()
        for k in range(8):
            self.apb_read(REG_OCC0 + 4 * k, values[f"OCC{k}"], 0x1FF)

    # traffic

    def pick_live(self, slice_mask=0xFF):
        if not self.live_list:
            return None
        for _ in range(8):
            handle = self.rng.choice(self.live_list)
            if (slice_mask >> self.live[handle][2]) & 1:
                return handle
        candidates = [h for h in self.live_list if (slice_mask >> self.live[h][2]) & 1]
        return self.rng.choice(candidates) if candidates else None

    def mixed(self, count, sources, tags, insert=50, fixed=40, any_any=5, cancel=5,
              any_fixed=0, error=0, hit=90, insert_mask=0xFF, bad_cancel=0,
              background_reads=0):
        weights = [insert, fixed, any_any, cancel, any_fixed, error]
        kinds = ["insert", "fixed", "any_any", "cancel", "any_fixed", "error"]
        allowed_sources = [s for s in sources if (insert_mask >> key_slice(s)) & 1]
        slice_mask = 0xFF
        for _ in range(count):
            kind = self.rng.choices(kinds, weights)[0]
            if kind == "insert":
                if not allowed_sources:
                    kind = "fixed"
                else:
                    self.insert(self.rng.choice(allowed_sources), self.rng.choice(tags))
            if kind == "fixed":
                handle = self.pick_live(slice_mask)
                any_tag = self.rng.randrange(4) == 0
                if handle is not None and self.rng.randrange(100) < hit:
                    src, tag = self.live[handle][0], self.live[handle][1]
                else:
                    src, tag = self.rng.choice(sources), self.rng.choice(tags)
                self.receive(src, tag, 0, int(any_tag))
            elif kind == "any_any":
                self.receive(self.rng.randrange(1 << 12), self.rng.randrange(1 << 16), 1, 1)
            elif kind == "any_fixed":
                handle = self.pick_live()
                if handle is not None and self.rng.randrange(100) < hit:
                    tag = self.live[handle][1]
                else:
                    tag = self.rng.choice(tags)
                self.receive(self.rng.randrange(1 << 12), tag, 1, 0)
            elif kind == "cancel":
                handle = self.pick_live()
                if handle is None:
                    self.cancel_raw(self.rng.choice(sources), self.rng.choice(tags),
                                    self.rng.randrange(1 << 24), self.rng.randrange(256),
                                    self.rng.randrange(256))
                elif self.rng.randrange(100) < bad_cancel:
                    damage = self.rng.randrange(4)
                    self.cancel_handle(handle, check_delta=int(damage == 0),
                                       entry_delta=int(damage == 1), handle_delta=int(damage == 2),
                                       tag_delta=int(damage == 3))
                else:
                    self.cancel_handle(handle)
            elif kind == "error":
                choice = self.rng.randrange(5)
                if choice == 0:
                    self.reserved(self.rng.randrange(2), self.rng.randrange(2))
                elif choice in (1, 2):
                    self.insert(self.rng.choice(sources), self.rng.choice(tags),
                                any_src=int(choice == 1), any_tag=int(choice == 2))
                else:
                    self.cancel_raw(self.rng.choice(sources), self.rng.choice(tags),
                                    self.rng.randrange(1 << 24), 0, 0,
                                    any_src=int(choice == 3), any_tag=int(choice == 4))
            if background_reads and self.rng.randrange(1000) < background_reads:
                self.apb_read_bounded(self.rng.choice([a for _, a, _ in COUNTER_REGS]))

    def drain_all(self, any_source=False):
        # Fixed receives of every stored key, so the block ends empty.
        while self.live_list:
            handle = self.live_list[0]
            src, tag = self.live[handle][0], self.live[handle][1]
            if any_source:
                self.receive(0, 0, 1, 1)
            else:
                self.receive(src, tag)

    # output

    def write(self):
        CASES.mkdir(parents=True, exist_ok=True)
        path = CASES / f"{self.name}.txt"
        header = [f"# tests/gen_cases.py generates this file (seed {self.seed}); do not edit",
                  "# S spill, E event and result, G gap, V gap percent, Y res_ready pattern,",
                  "# D drain, T wait ns, W and A APB write and read, B and U background reads,",
                  "# L count load, X core reset, P APB reset, K latency, M measure, I idle window"]
        path.write_text("\n".join(header + self.lines) + "\n")
        return path


def spread_sources(rng, count):
    # Sources spread evenly over the slices, with random upper bits.
    per_slice = count // 8
    sources = []
    for slice_index in range(8):
        picks = rng.sample(range(512), per_slice)
        sources += [(p << 3) | slice_index for p in picks]
    rng.shuffle(sources)
    return sources


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def case_sustained():
    case = Case("sustained", 101)
    sources = spread_sources(case.rng, 256)
    tags = list(range(16))
    case.section("warm-up")
    case.gaps(0)
    case.ready(0)
    for _ in range(600):
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.mixed(1000, sources, tags)
    case.section("measured window")
    case.measure("events_per_cycle", 10000, 0, "sustained")
    case.mixed(10000, sources, tags)
    case.mixed(200, sources, tags)
    case.check_counters()
    return case


def case_idle():
    case = Case("idle", 102)
    sources = spread_sources(case.rng, 64)
    tags = list(range(16))
    case.gaps(0)
    case.ready(0)
    for _ in range(200):
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.mixed(600, sources, tags)
    case.check_counters()
    case.idle(5000)
    case.section("after idle")
    case.mixed(100, sources, tags)
    case.drain_all()
    case.check_occupancy()
    return case


def case_latency():
    case = Case("latency", 103)
    case.gaps(0)
    case.ready(0)
    for slice_index in (0, 7):
        src = 0x120 | slice_index
        other = 0x2A8 | slice_index
        case.section(f"slice {slice_index}")
        for n in range(3):
            case.insert(other, 0x40 + n)
        case.drain()
        case.latency(f"insert_s{slice_index}", 1, UNCONTENDED)
        case.insert(src, 0x1234)
        case.latency(f"receive_fixed_tag_s{slice_index}", 1, UNCONTENDED)
        case.receive(src, 0x1234)
        case.insert(src, 0x0777)
        case.insert(src, 0x0778)
        case.drain()
        case.latency(f"receive_any_tag_s{slice_index}", 1, UNCONTENDED)
        case.receive(src, 0, 0, 1)
        case.latency(f"receive_any_source_s{slice_index}", 1, UNCONTENDED)
        case.receive(0xFFF, 0, 1, 1)
        case.drain_all()
        case.drain()
        handles = []
        for n in range(8):
            handles.append(case.new_handle())
            case.insert(src, 0x0505, handle=handles[-1])
        case.drain()
        case.latency(f"cancel_seventh_s{slice_index}", 1, UNCONTENDED)
        case.cancel_handle(handles[6])
        case.latency(f"no_match_s{slice_index}", 1, UNCONTENDED)
        case.receive(src, 0x0999)
        case.latency(f"error_s{slice_index}", 1, ERROR_EDGES)
        case.reserved()
        case.drain_all()
        case.drain()
    case.slice_enable(0x7E)
    for slice_index in (0, 7):
        case.latency(f"refused_s{slice_index}", 1, UNCONTENDED)
        case.insert(0x350 | slice_index, 0x0001)
    case.slice_enable(0xFF)
    case.section("exempt kinds")
    case.insert(0x018, 0x0042)
    case.insert(0x121, 0x0042)
    case.drain()
    case.latency("receive_any_source_fixed_tag", 0, case.search_latency())
    case.receive(0, 0x0042, 1, 0)
    case.drain_all()
    case.drain()

    # Searches whose lowest valid SRC node lies above node 1, and with
    # several valid nodes in one slice
    case.section("fixed-tag searches over several SRC nodes")
    for nodes in ([2], [0, 5], [1, 2, 3], [63], [9, 40]):
        for node in nodes:
            case.insert((node << 6) | (3 << 3), 0x0042)
        case.drain()
        name = "_".join(str(node) for node in nodes)
        case.latency(f"search_nodes_{name}", 0, case.search_latency())
        case.receive(0, 0x0042, 1, 0)
        case.drain_all()
        case.drain()
    arrival = case.model.counters()["ARRIVAL"]
    case.insert(0x0F2, 0x0042)
    case.count_load((arrival + AGE_LIMIT) % STAMP_MOD)
    case.latency("insert_behind_spill", 0)
    case.insert(0x0F5, 0x0042)
    case.drain_all()
    case.drain()
    case.check_counters()
    return case


def case_hazards():
    case = Case("hazards", 104)
    case.gaps(0)
    case.ready(0)

    case.section("insert then receive of one key")
    for n in range(6):
        src = 0x008 + 8 * n + (n % 8)
        case.insert(src, 5)
        case.receive(src, 5)
    for n in range(4):
        src = 0x200 + n
        case.insert(src, 9)
        case.receive(src, 0, 0, 1)
        case.insert(src, 10)
        case.receive(0, 0, 1, 1)
        case.insert(src, 11)
        case.receive(0, 11, 1, 0)
    case.section("insert then cancel of it")
    for n in range(4):
        src = 0x310 + n
        handle = case.new_handle()
        case.insert(src, 0x77, handle=handle)
        case.cancel_handle(handle)
    case.drain()
    case.check_occupancy()

    case.section("inserts under one new source")
    for n in range(4):
        src = 0x400 + 8 * n + 3
        for tag in (0x0001, 0x0002, 0x1001, 0x1101, 0x1111, 0xF00F):
            case.insert(src, tag)
    case.check_occupancy()
    case.drain_all()
    case.check_occupancy()
    case.section("capacity after drain")
    case.receive(0, 0x7777, 1, 0)
    for n in range(64):
        case.insert((n << 3) | 3, 0)
    case.insert((64 << 3) | 3, 0)
    case.insert(3, 0x0010)
    case.insert(3, 0x0003)
    case.drain_all()
    case.check_occupancy()

    case.section("two any-source receives")
    case.insert(8, 5)
    case.insert(512, 2)
    for n in range(6):
        case.insert(0x101 + n, 1)
    case.insert(8, 5)
    case.drain()
    case.receive(0, 0, 1, 1)
    case.receive(0, 0, 1, 1)
    case.receive(0, 0, 1, 1)
    case.drain_all()
    case.drain()
    sources = [0x010, 0x021, 0x032, 0x043, 0x054, 0x065, 0x076, 0x087, 0x098, 0x0A1]
    for n in range(40):
        case.insert(case.rng.choice(sources), case.rng.randrange(4) * 0x111)
    case.drain()
    for n in range(44):
        case.receive(0, 0, 1, 1)
    case.drain()

    case.section("any tag behind fixed receive of one source")
    for n in range(3):
        case.insert(0x040, 5)
        case.insert(0x040, 7)
        case.insert(0x040, 5)
        case.insert(0x240, 0x3000 + n)
    case.drain()
    for n in range(3):
        case.receive(0x040, 5)
        case.receive(0x040, 0, 0, 1)
    case.receive(0x240, 0x3000)
    case.receive(0x240, 0, 0, 1)
    case.receive(0, 0, 1, 1)
    case.drain_all()
    case.drain()

    case.section("fixed receives then any-tag receive")
    for variant in range(3):
        src = 0x0C5 + 0x100 * variant
        for tag in (1, 2, 3):
            case.insert(src, tag)
        case.drain()
        case.receive(src, 1)
        case.receive(src, 2)
        if variant == 2:
            case.receive(0, 0, 1, 1)
        else:
            case.receive(src, 0, 0, 1)
        case.drain()

    case.section("fixed, any-source, fixed")
    for variant in range(4):
        a, b, c = 0x111 + variant, 0x222 + variant, 0x333 + variant
        case.insert(a, 0x10)
        case.insert(b, 0x20)
        case.insert(c, 0x30)
        case.insert(b, 0x20)
        case.drain()
        case.receive(a, 0x10)
        case.receive(0, 0, 1, 1)
        case.receive(b if variant % 2 else c, 0x20 if variant % 2 else 0x30)
        case.drain_all()
        case.drain()

    # The any-source walk must wait for a fixed receive of its own source,
    # whichever walk context the receive holds, so a burst of appends to
    # other keys of the slice takes the lower contexts first.
    case.section("any-source walk behind a fixed receive, every slice and context")
    for busy in range(6):
        for slice_index in range(8):
            oldest = (0x30 << 3) | slice_index
            others = [((0x31 + n) << 3) | slice_index for n in range(busy)]
            case.insert(oldest, 0x0101)
            for src in others:
                case.insert(src, 0x0202)
            case.drain()
            for src in others:
                case.insert(src, 0x0202)
            case.receive(oldest, 0x0101)
            case.receive(0, 0, 1, 1)
            case.drain_all()
            case.drain()

    case.section("mixed traffic with collisions")
    sources = [0x005, 0x00D, 0x015, 0x006, 0x00E, 0x007]
    case.mixed(800, sources, [0, 1, 0x10, 0x100], insert=45, fixed=30, any_any=10,
               cancel=10, any_fixed=5)
    case.drain_all()

    # The oldest header of a source is received, so its slice's new oldest
    # is the runner-up at one child of one tag level. A header of another
    # source, one insert younger, then decides whether the stamp written up
    # the path is exact: an any-source receive must still take the
    # runner-up. Stamp bit 11 is clear throughout, so a set bit shows.
    case.section("runner-up stamp at every child of every tag level")
    case.count_load(0x200000)
    for level in range(1, 5):
        shift = 16 - 4 * level
        for child in range(1, 16):
            src = ((level << 4) | child) << 3
            case.insert(src, 0)
            case.insert(src, child << shift)
            case.insert(src ^ 0x800, 0x1234)
            case.receive(src, 0)
            case.receive(0, 0, 1, 1)
            case.drain_all()
    case.drain()

    # The results stall while a slice holds the winning any-source
    # candidate, and an insert of a new source writes that slice's SRC level
    # before the commit arrives. The root must then be recomputed after the
    # removal, so the next any-source receive takes the slice's next oldest
    # header, in the candidate's SRC node or in another one.
    case.section("commit after another SRC write during the hold, every slice")
    for slice_index in range(8):
        for other_node in (4, 5):
            candidate = (0x22 << 3) | slice_index
            case.insert(candidate, 0x0011)
            case.insert((other_node << 6) | (3 << 3) | slice_index, 0x0012)
            case.drain()
            case.ready(2, 400, 3000)
            for _ in range(3):
                case.reserved()
            case.receive(0, 0, 1, 1)
            case.insert((0x3A << 3) | slice_index, 0x0013)
            case.receive(0, 0, 1, 1)
            case.drain()
            case.ready(0)
            case.drain_all()
            case.drain()
    case.check_counters()
    return case


def case_backpressure():
    case = Case("backpressure", 105)
    sources = spread_sources(case.rng, 128)
    tags = list(range(16))
    case.gaps(0)
    case.ready(0)
    for _ in range(200):
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.section("long stalls")
    case.ready(2, 300, 40)
    case.mixed(1200, sources, tags)
    case.section("random ready")
    case.ready(1, 30)
    case.mixed(800, sources, tags)
    case.section("random stalls")
    case.ready(3, 120, 20)
    case.mixed(800, sources, tags, any_any=10, cancel=10, insert=45, fixed=35)
    case.section("stall during any-source receives")
    case.ready(2, 500, 10)
    for _ in range(30):
        case.receive(0, 0, 1, 1)
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.ready(0)
    case.drain_all()

    # While res_ready is low, three errors fill the result registers and a
    # fourth waits at the head of the order queue, so eight any-source
    # receives are answered by every slice and get no verdict. The first
    # verdict then arrives with each slice's verdict queue full, and the next
    # receive, a match in slice 0, reuses that entry. Nine receives a round
    # move the first one through all eight entries.
    case.section("verdict queue full while results stall")
    case.drain()
    for _ in range(8):
        case.ready(2, 300, 3000)
        for _ in range(4):
            case.reserved()
        for _ in range(8):
            case.receive(0, 0, 1, 1)
        case.insert(0x0C0, 0x0042)
        case.receive(0, 0, 1, 1)
        case.receive(0x0C0, 0x0042)
        case.drain()
        case.ready(0)
    case.check_counters()
    return case


def case_capacity():
    case = Case("capacity", 106)
    case.gaps(0)
    case.ready(0)

    # Each free-list encoder is a tree over 256 entries, so every slice is
    # filled from empty in entry order and then refilled at scattered holes.
    case.section("every slice filled to 256 headers")
    for tag in range(16):
        for n in range(16):
            for slice_index in range(8):
                case.insert((n << 3) | slice_index, tag)
    for slice_index in range(8):
        case.insert((40 << 3) | slice_index, 3)
        case.insert((3 << 3) | slice_index, 3)
    case.check_occupancy()
    case.section("holes in every slice")
    for hole in (255, 128, 200, 64, 1, 100, 37, 160, 230, 12):
        for slice_index in range(8):
            victims = [h for h in case.live_in_slice(slice_index) if case.live[h][3] == hole]
            if victims:
                case.cancel_handle(victims[0])
        for slice_index in range(8):
            case.insert((17 << 3) | slice_index, hole & 0xF)
        for slice_index in range(8):
            case.insert((18 << 3) | slice_index, 1)
    for lowest in range(0, 256, 7):
        for slice_index in range(8):
            victims = [h for h in case.live_in_slice(slice_index) if case.live[h][3] >= lowest]
            if victims:
                case.cancel_handle(min(victims, key=lambda h: case.live[h][3]))
    for slice_index in range(8):
        case.insert((19 << 3) | slice_index, 2)
    case.check_occupancy()
    case.drain_all()
    case.check_occupancy()

    case.section("source level full in every slice")
    for n in range(64):
        for slice_index in range(8):
            case.insert((n << 3) | slice_index, 0x0321)
    for slice_index in range(8):
        case.insert((64 << 3) | slice_index, 0x0321)
        case.insert((5 << 3) | slice_index, 0x0321)
    for slice_index in range(8):
        case.receive((9 << 3) | slice_index, 0x0321)
        case.insert((70 << 3) | slice_index, 0x4321)
        case.insert((71 << 3) | slice_index, 0x4321)
    case.check_occupancy()
    case.drain_all()

    case.section("header store full")
    sources = [(n << 3) | 3 for n in range(16)]
    for src in sources:
        for tag in range(16):
            case.insert(src, tag)
    case.insert(sources[0], 0)
    case.insert((99 << 3) | 3, 0)
    case.insert(sources[5], 7)
    case.insert(0x004, 0)
    case.check_occupancy()
    case.section("partial drain and refill")
    for tag in (3, 4, 9):
        case.receive(sources[2], tag)
    case.insert(sources[7], 1)
    case.insert(sources[7], 2)
    case.insert(sources[7], 3)
    case.insert(sources[7], 4)
    case.drain_all()
    case.check_occupancy()
    for src in sources:
        for tag in range(16):
            case.insert(src, tag)
    case.insert(sources[1], 1)
    case.receive(0, 0, 1, 1)
    case.insert(sources[1], 1)
    case.receive(0, 0x0999, 1, 0)
    case.insert(sources[1], 1)
    case.insert(sources[1], 1)
    case.drain_all()

    case.section("level full")
    sources = [(n << 3) | 5 for n in range(64)]
    for src in sources:
        case.insert(src, 0x1234)
    case.insert((64 << 3) | 5, 0x1234)
    case.insert(sources[0], 0x2234)
    case.insert(sources[0], 0x1334)
    case.insert(sources[0], 0x1244)
    case.insert(sources[0], 0x1235)
    case.insert(sources[9], 0x1234)
    case.insert(0x006, 0x2234)
    case.check_occupancy()
    case.receive(sources[10], 0x1234)
    case.receive(sources[11], 0x1234)
    case.insert((64 << 3) | 5, 0x1234)
    case.insert((65 << 3) | 5, 0x9999)
    case.insert((66 << 3) | 5, 0x9999)
    case.insert(sources[0], 0x1235)
    case.section("full levels, existing keys until the store is full")
    for n in range(256):
        case.insert(sources[n % 20], 0x1234)
    case.check_occupancy()
    case.drain_all()
    case.check_occupancy()

    case.section("tag levels full under few sources")
    sources = [(n << 3) | 1 for n in range(4)]
    for src in sources:
        for prefix in range(16):
            case.insert(src, prefix << 12)
    case.insert(sources[0], 0x0100)
    case.insert(sources[0], 0x0010)
    case.insert(sources[0], 0x0001)
    case.insert(sources[3], 0xF000)
    case.insert((4 << 3) | 1, 0)
    case.drain_all()
    for src in sources:
        for prefix in range(16):
            case.insert(src, prefix << 8)
    case.insert(sources[1], 0x1000)
    case.drain_all(any_source=True)
    case.check_counters()
    return case


def case_ageing():
    case = Case("ageing", 107)
    case.gaps(0)
    case.ready(0)

    case.section("burst of inserts to the ageing slice")
    for n in range(10):
        case.insert(0x102, n)
    base = 0
    case.count_load((base + AGE_LIMIT - 3) % STAMP_MOD)
    for n in range(16):
        case.insert(0x10A, 0x100 + n)
    case.drain()
    for n in range(4):
        case.receive(0x102, 6 + n)
    case.drain_all()
    case.check_occupancy()

    for quiet in range(8):
        case.section(f"old header in quiet slice {quiet}")
        quiet_stamp = case.model.counters()["ARRIVAL"]
        case.insert(0x040 | quiet, 0x55)
        case.insert(0x048 | quiet, 0x56)
        case.count_load((quiet_stamp + AGE_LIMIT - 40) % STAMP_MOD)
        sources = [0x010 | k for k in range(8) if k != quiet]
        case.mixed(100, sources, list(range(8)), insert=60, fixed=40, any_any=0, cancel=0)
        case.drain_all()
    case.check_occupancy()

    case.section("spill against a receive of the same header")
    arrival = case.model.counters()["ARRIVAL"]
    case.insert(0x0A3, 1)
    case.insert(0x0A3, 1)
    case.insert(0x0B3, 2)
    case.count_load((arrival + AGE_LIMIT) % STAMP_MOD)
    case.receive(0x0A3, 1)
    case.insert(0x011, 3)
    case.insert(0x011, 3)
    case.insert(0x011, 3)
    case.drain_all()
    arrival = case.model.counters()["ARRIVAL"]
    case.insert(0x0A3, 1)
    case.insert(0x0A3, 1)
    case.insert(0x0B3, 2)
    case.count_load((arrival + AGE_LIMIT) % STAMP_MOD)
    case.insert(0x011, 3)
    case.receive(0x0A3, 1)
    case.receive(0, 0, 1, 1)
    case.insert(0x011, 3)
    case.receive(0x0A3, 1)
    case.drain_all()

    case.section("many old headers ahead of one insert")
    arrival = case.model.counters()["ARRIVAL"]
    for n in range(24):
        case.insert(0x300 + n, n & 3)
    case.count_load((arrival + AGE_LIMIT + 12) % STAMP_MOD)
    case.receive(0x305, 1)
    case.insert(0x777, 9)
    case.insert(0x777, 9)
    case.drain_all()

    case.section("wrap of the arrival count")
    case.count_load(STAMP_MOD - 20)
    sources = [0x021, 0x022, 0x023, 0x029]
    for n in range(40):
        case.insert(case.rng.choice(sources), n % 3)
    for n in range(10):
        case.receive(0, 0, 1, 1)
    for src in sources:
        case.receive(src, 0, 0, 1)
        case.receive(0, 1, 1, 0)
    case.drain_all()

    case.section("disabled slice still ages")
    arrival = case.model.counters()["ARRIVAL"]
    case.insert(0x0C6, 4)
    case.insert(0x0C6, 5)
    case.slice_enable(0xBF)
    case.count_load((arrival + AGE_LIMIT) % STAMP_MOD)
    case.insert(0x0C6, 6)
    case.insert(0x0C1, 6)
    case.insert(0x0C1, 6)
    case.slice_enable(0xFF)
    case.drain_all()

    case.section("random traffic across the ageing bound")
    arrival = case.model.counters()["ARRIVAL"]
    sources = spread_sources(case.rng, 32)
    for _ in range(40):
        case.insert(case.rng.choice(sources), case.rng.randrange(4))
    case.count_load((arrival + AGE_LIMIT - 30) % STAMP_MOD)
    case.mixed(300, sources, list(range(4)), insert=70, fixed=25, any_any=5, cancel=0)
    case.drain_all()

    # The removal empties the slice while an insert of the same source is
    # still walking, and the next insert meets the stale report of the removed
    # header, so a spill reaches a slice that holds nothing old.
    case.section("spill behind a removal and an insert of the same source")
    variant = 0
    for removal in ("receive", "any_tag", "cancel"):
        for follower_tag in (0x55, 0x66):
            for trigger_here in (0, 1):
                slice_index = variant % 8
                source = 0x0A0 | slice_index
                handle = case.new_handle()
                arrival = case.model.counters()["ARRIVAL"]
                case.insert(source, 0x55, handle=handle)
                case.count_load((arrival + AGE_LIMIT - 1) % STAMP_MOD)
                if removal == "receive":
                    case.receive(source, 0x55)
                elif removal == "any_tag":
                    case.receive(source, 0, 0, 1)
                else:
                    case.cancel_handle(handle)
                case.insert(source, follower_tag)
                if trigger_here:
                    case.insert(0x1A0 | slice_index, 0x77)
                else:
                    case.insert(0x010 | ((slice_index + 3) % 8), 0x77)
                case.drain_all()
                variant += 1

    # A fixed-tag candidate is held while results stall, and removals and a
    # receive of the slice's oldest header start behind it. The insert after
    # them spills that header's slice, so the spill walk meets the receive's
    # lock. More removals ahead put the receive in a higher walk context.
    case.section("spill walk against the lock of a receive in each context")
    sources = [((0x20 + n) << 6) | ((n % 8) << 3) for n in range(8)]
    for pattern in ("", "r", "rr", "rrr", "rrrr", "rrrrr", "rrrrrr", "rrrrrrr", "crrr",
                    "crrc", "mrcrc"):
        oldest = case.new_handle()
        case.insert(0x3C0, 0x0052, handle=oldest)
        case.insert(0x380, 0x00A5)
        chains = {}
        for src in sources:
            chains[src] = []
            for _ in range(4):
                chains[src].append(case.new_handle())
                case.insert(src, 0x0033, handle=chains[src][-1])
        case.count_load((case.stamp_of(oldest) + AGE_LIMIT) % STAMP_MOD)
        case.ready(2, 400, 3000)
        for _ in range(3):
            case.reserved()
        case.receive(0, 0x00A5, 1, 0)
        for step, src in zip(pattern, sources):
            if step == "r":
                case.receive(src, 0x0033)
            elif step == "c":
                case.cancel_handle(chains[src][1])
            else:
                case.receive(src, 0x0099)
        case.receive(0x3C0, 0x0052)
        case.insert(0x012, 0x0077)
        case.drain()
        case.ready(0)
        case.drain_all()
    case.check_occupancy()
    case.check_counters()

    # The first any-source receive takes the slice-1 header and cancels the
    # slice-0 candidate, which the insert behind it spills. The slice must not
    # answer the spilled header again to the second any-source receive. The
    # gap moves the spill walk across the cancel verdict.
    case.section("spill of a cancelled any-source candidate after each gap")
    for gap in range(24):
        case.insert(0x001, 0x0051)
        aged = case.new_handle()
        case.insert(0x0C0, 0x0052, handle=aged)
        case.insert(0x0A3, 0x0054)
        case.count_load((case.stamp_of(aged) + AGE_LIMIT) % STAMP_MOD)
        first = decode_result(case.receive(0, 0, 1, 1))
        case.gap(gap)
        case.insert(0x012, 0x0077)
        second = decode_result(case.receive(0, 0, 1, 1))
        assert (first["kind"], first["src"]) == (MATCHED, 0x001)
        assert (second["kind"], second["src"]) == (MATCHED, 0x0A3)
        case.drain_all()
        case.drain()
    case.check_occupancy()

    # An insert of a key whose only header an any-source receive takes waits
    # for the verdict, which stalled results hold back. A count load written
    # meanwhile makes that insert old, and the insert offered after the
    # write must find it reported and spill it first, although its slice has
    # only just stored it.
    case.section("insert still in flight when a count load makes it old")
    for slice_index in range(8):
        source = (0x2D << 3) | slice_index
        case.insert(source, 0x0099)
        case.drain()
        case.ready(2, 400, 3000)
        for _ in range(3):
            case.reserved()
        case.receive(0, 0, 1, 1)
        arrival = case.model.counters()["ARRIVAL"]
        case.insert(source, 0x0099)
        case.count_load_now((arrival + AGE_LIMIT) % STAMP_MOD)
        case.wait_ns(100)
        case.insert((0x2E << 3) | ((slice_index + 1) % 8), 0x0098)
        case.drain()
        case.ready(0)
        case.apb_read(REG_STATUS, 0, 0x1)
        case.drain_all()
        case.drain()
    case.check_occupancy()
    case.check_counters()
    return case


def case_cancel():
    case = Case("cancel", 108)
    case.gaps(0)
    case.ready(0)

    for slice_index in range(8):
        case.section(f"positions in a chain, slice {slice_index}")
        src, tag = (0x0A0 | slice_index), 0x4242
        handles = []
        for n in range(10):
            handles.append(case.new_handle())
            case.insert(src, tag, handle=handles[-1])
        case.drain()
        for index in (6, 0, 9, 4):
            case.cancel_handle(handles[index])
        case.drain()
        case.receive(src, tag)
        case.receive(src, 0, 0, 1)
        case.insert(src, tag)
        case.cancel_handle(handles[8])
        case.receive(src, tag)
        case.drain_all()
        case.drain()

        case.section("neighbours back to back")
        handles = []
        for n in range(6):
            handles.append(case.new_handle())
            case.insert((0x1A0 | slice_index), 7, handle=handles[-1])
        case.cancel_handle(handles[2])
        case.cancel_handle(handles[3])
        case.cancel_handle(handles[5])
        case.cancel_handle(handles[0])
        handle = case.new_handle()
        case.insert((0x1A0 | slice_index), 7, handle=handle)
        case.cancel_handle(handle)
        case.receive((0x1A0 | slice_index), 7)
        case.receive((0x1A0 | slice_index), 7)
        case.receive((0x1A0 | slice_index), 7)
        case.drain()

        case.section("cancel of a matched header")
        handle = case.new_handle()
        case.insert((0x2B0 | slice_index), 1, handle=handle)
        case.insert((0x2B0 | slice_index), 1)
        case.drain()
        saved = case.live[handle]
        case.receive((0x2B0 | slice_index), 1)
        case.cancel_raw(saved[0], saved[1], handle, saved[3], saved[4])
        case.drain()
        case.cancel_raw(saved[0], saved[1], handle, saved[3], saved[4])
        case.insert((0x2B0 | slice_index), 1)
        case.cancel_raw(saved[0], saved[1], handle, saved[3], saved[4])
        case.receive((0x2B0 | slice_index), 1)
        case.receive((0x2B0 | slice_index), 1)
        case.receive((0x2B0 | slice_index), 1)

        case.section("cancel and receive of one header")
        for order in range(4):
            first = case.new_handle()
            case.insert((0x3C0 | slice_index), 2, handle=first)
            case.insert((0x3C0 | slice_index), 2)
            case.drain()
            saved = case.live[first]
            if order == 0:
                case.cancel_handle(first)
                case.receive((0x3C0 | slice_index), 2)
            elif order == 1:
                case.receive((0x3C0 | slice_index), 2)
                case.cancel_raw(saved[0], saved[1], first, saved[3], saved[4])
            elif order == 2:
                case.receive(0, 0, 1, 1)
                case.cancel_raw(saved[0], saved[1], first, saved[3], saved[4])
            else:
                case.cancel_handle(first)
                case.receive((0x3C0 | slice_index), 0, 0, 1)
            case.drain_all()
            case.drain()

        case.section("wrong fields")
        handle = case.new_handle()
        case.insert((0x5E0 | slice_index), 0x0F0F, handle=handle)
        case.drain()
        case.cancel_handle(handle, check_delta=1)
        case.cancel_handle(handle, check_delta=0x80)
        case.cancel_handle(handle, entry_delta=1)
        case.cancel_handle(handle, handle_delta=1)
        case.cancel_handle(handle, tag_delta=1)
        src, tag, _, entry, check = case.live[handle]
        case.cancel_raw(src ^ 0x008, tag, handle, entry, check)
        case.cancel_raw(src, tag, handle, 200, check)
        case.receive((0x5E0 | slice_index), 0x0F0F)
        case.cancel_raw(src, tag, handle, entry, check)

        case.section("cancel of a reused entry")
        handle = case.new_handle()
        case.insert((0x6F0 | slice_index), 3, handle=handle)
        case.drain()
        saved = case.live[handle]
        case.receive((0x6F0 | slice_index), 3)
        case.insert((0x6F0 | slice_index), 3, handle=handle)
        case.cancel_raw(saved[0], saved[1], handle, saved[3], saved[4])
        case.drain_all()
        case.drain()

    case.section("cancel-heavy traffic")
    sources = [0x004, 0x00C, 0x014, 0x01C, 0x005, 0x00D]
    case.mixed(700, sources, [0, 1, 2, 0x20], insert=45, fixed=20, any_any=5, cancel=30,
               bad_cancel=15)
    case.drain_all()
    case.check_counters()
    return case


def case_resets():
    case = Case("resets", 109)
    sources = spread_sources(case.rng, 64)
    tags = list(range(8))
    case.gaps(0)
    case.ready(0)

    case.section("core reset in mid-traffic")
    case.count_load(0x000100)
    case.mixed(300, sources, tags)
    case.core_reset(2, 40)
    case.section("after the core reset")
    case.apb_read(REG_COUNT_LOAD, 0x000100, 0x00FFFFFF)
    case.mixed(40, sources, tags, insert=80, fixed=20, any_any=0, cancel=0)
    case.mixed(200, sources, tags)
    case.check_counters()

    case.section("core reset with results stalled")
    case.slice_enable(0x7F)
    case.ready(2, 60, 5)
    case.mixed(200, sources, tags, insert_mask=0x7F)
    case.core_reset(4, 30)
    case.ready(0)
    case.apb_read(REG_SLICE_EN, 0x7F)
    case.mixed(200, sources, tags, insert_mask=0x7F)
    case.slice_enable(0xFF)
    case.check_counters()

    case.section("count load written during a long core reset")
    case.mixed(100, sources, tags)
    case.core_reset(1, 3100, load=0x7FFFF0, status=True)
    case.mixed(60, sources, tags)
    case.apb_read(REG_STATUS, 0, 0x3)
    case.check_counters()

    case.section("APB reset in mid-traffic")
    case.slice_enable(0xFB)
    case.count_load((case.model.counters()["ARRIVAL"] + 0x1000) % STAMP_MOD)
    case.ready(1, 70)
    case.apb_reset(150, 6, REG_SLICE_EN, 0xFF, 0xFFFFFFFF)
    case.mixed(400, sources, tags, insert_mask=0xFB)
    case.drain()
    case.wait_ns(ENABLE_WAIT_NS)
    case.model.set_slice_enable(0xFF)
    case.enable = 0xFF
    case.apb_read(REG_SLICE_EN, 0xFF)
    case.apb_read(REG_COUNT_LOAD, 0)
    case.ready(0)
    case.mixed(200, sources, tags)
    case.check_counters()

    # Core resets at many moments after a burst that holds any-source
    # receives of both kinds and inserts in every slice, then an event in the
    # first cycle that ev_ready allows.
    case.section("core resets while any-source receives are in flight")
    for delay in (0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 17, 20, 24, 30, 40):
        for slice_index in range(8):
            case.insert(((delay + 3 * slice_index) << 3 | slice_index) & 0xFFF, 0x0030 + (slice_index & 3))
        case.drain()
        case.receive(0, 0x0031, 1, 0)
        case.insert(0x0A5, 0x0031)
        case.receive(0, 0, 1, 1)
        case.insert(0x1A6, 0x0030)
        case.receive(0, 0x0033, 1, 0)
        case.receive(0x0A5, 0x0031)
        case.receive(0, 0, 1, 1)
        case.core_reset(delay, 12)
        case.insert(0x0A5, 0x0031)
        case.receive(0, 0x0031, 1, 0)
        case.receive(0, 0, 1, 1)
        if delay % 10 == 0:
            case.check_occupancy()
    case.check_counters()

    # Every slice holds headers in SRC nodes across the whole range when the
    # core reset arrives, some events still in flight and the root still
    # settling from the last inserts. No old key may match afterwards, no old
    # entry may be cancelled, and each slice refills from entry 0.
    case.section("core reset with headers in every slice, then the old keys")
    for delay in (0, 1, 2, 3, 5, 8, 13):
        keys = []
        for slice_index in range(8):
            for node in (0, 17, 41, 57, 63):
                src = (node << 6) | ((node % 8) << 3) | slice_index
                tag = 0x0100 | node
                case.insert(src, tag)
                keys.append((src, tag))
        case.drain()
        saved = [case.live[h] + (h,) for h in case.live_list]
        for slice_index in range(8):
            case.insert((0x39 << 6) | (slice_index << 3) | slice_index, 0x0222)
        case.receive(keys[delay][0], keys[delay][1])
        case.core_reset(delay, 12)
        for src, tag in keys[::3]:
            case.receive(src, tag)
            case.receive(src, 0, 0, 1)
        case.receive(0, 0, 1, 1)
        case.receive(0, 0x0111, 1, 0)
        for src, tag, _, entry, check, handle in saved[::4]:
            case.cancel_raw(src, tag, handle, entry, check)
        case.check_occupancy()
        for src, tag in keys[:16]:
            case.insert(src, tag)
        case.receive(0, 0, 1, 1)
        case.drain_all()
        case.drain()
    case.check_counters()

    case.section("APB reset with a read of ID first")
    case.apb_reset(10, 3, REG_ID, ID_VALUE, 0xFFFFFFFF)
    case.mixed(300, sources, tags)
    case.drain_all()
    case.check_counters()
    return case


def case_anysource():
    case = Case("anysource", 110)
    case.gaps(0)
    case.ready(0)
    sources = spread_sources(case.rng, 96)
    tags = [0, 1, 2, 3, 0x10, 0x111]

    case.section("fill")
    for _ in range(400):
        case.insert(case.rng.choice(sources), case.rng.choice(tags))
    case.section("any-source receives, any tag")
    for _ in range(60):
        case.receive(case.rng.randrange(1 << 12), case.rng.randrange(1 << 16), 1, 1)
    case.section("any-source receives, fixed tag")
    for _ in range(60):
        case.receive(case.rng.randrange(1 << 12), case.rng.choice(tags + [0x999]), 1, 0)
    case.section("mixed")
    case.mixed(1200, sources, tags, insert=45, fixed=20, any_any=15, cancel=5, any_fixed=15)
    case.drain_all(any_source=True)
    case.drain()

    case.section("entry of an any-source match held until the next one")
    for n in range(3):
        case.insert(0x0A2, 0x0C0 + n)
    case.drain()
    case.receive(0, 0, 1, 1)
    case.insert(0x0A2, 0x0C0)
    case.insert(0x1A2, 0x0C0)
    case.receive(0x0A2, 0x0C0)
    case.receive(0, 0x0C1, 1, 0)
    case.insert(0x0A2, 0x0C0)
    case.receive(0, 0x0999, 1, 0)
    case.insert(0x0A2, 0x0C5)
    case.insert(0x0A2, 0x0C6)
    case.drain_all()
    case.drain()

    # The search steps from one valid SRC node to the next, so each node in
    # turn holds the oldest match of every slice, behind a valid node 0.
    case.section("any-source fixed-tag search over every SRC node")
    for slice_index in range(8):
        case.insert((2 << 3) | slice_index, 0x0E0E)
    for node in range(1, 64):
        child = node % 8
        for slice_index in range(8):
            case.insert((node << 6) | (child << 3) | slice_index, 0x0ACE)
        for slice_index in range(8):
            case.receive(case.rng.randrange(1 << 12), 0x0ACE, 1, 0)
    case.receive(0, 0x0ACE, 1, 0)
    case.drain_all()
    case.drain()

    case.section("loop of any-source receives won by one slice")
    for n in range(48):
        case.insert(0x013 + 8 * (n % 6), n % 4)
    for n in range(48):
        case.insert(0x104 + 8 * (n % 5) + (n % 3), n % 4)
    case.drain()
    case.measure("anysource_loop_cycles", 40, 1, "-", ANY_LOOP)
    for n in range(40):
        case.receive(0, 0, 1, 1)
    case.drain()
    case.drain_all(any_source=True)

    # Each slice holds one match, at one SRC node, and the nodes are taken in
    # falling order, so a search that does not start at the lowest node that
    # holds headers finds nothing in that slice.
    case.section("any-source fixed-tag search from the lowest SRC node")
    for node in [63] + list(range(62, -1, -2)):
        for slice_index in range(8):
            case.insert((node << 6) | ((node % 8) << 3) | slice_index, 0x0B0B)
        for slice_index in range(8):
            case.receive(case.rng.randrange(1 << 12), 0x0B0B, 1, 0)
    case.drain()
    case.drain_all()
    case.drain()

    # The second oldest header loses the first receive and is the oldest for
    # the second one, which its slice answers as soon as the cancel arrives.
    case.section("candidate that lost wins the next any-source receive, every slice")
    for slice_index in range(8):
        winner = (slice_index + 3) % 8
        case.insert((0x15 << 3) | winner, 0x0061)
        case.insert((0x16 << 3) | slice_index, 0x0062)
        case.insert((0x17 << 3) | slice_index | 0x800, 0x0063)
        case.insert((0x15 << 3) | winner, 0x0061)
        case.drain()
        for _ in range(4):
            case.receive(0, 0, 1, 1)
        case.drain()

    # Slice 0 wins every receive. Each loser holds one cancelled candidate,
    # and in turn gets three inserts of new sources, offered two or three
    # cycles behind a receive, so their walks are still running when its
    # cancel arrives. Their write passes and SRC writes then keep the loser
    # busy, but once the walks have replied it answers the next receive from
    # the cancelled candidate without a walk of its own. Receives are offered
    # once per winner's loop, which alone sets their spacing.
    case.section("losing slices busy with inserts during a loop of any-source receives")
    for n in range(48):
        case.insert(0x000 + 8 * (n % 6), n % 4)
    for slice_index in range(1, 8):
        case.insert((0x30 << 3) | slice_index, 5)
    case.drain()
    case.measure("anysource_busy_loser_cycles", 21, 2, "-", ANY_LOOP)
    for n in range(21):
        case.receive(0, 0, 1, 1)
        behind = 2 + n % 2
        case.gap(behind)
        loser = n % 7 + 1
        for step in range(3):
            case.insert(((0x40 + 3 * n + step) << 3) | loser, 7)
        case.gap(ANY_LOOP - 4 - behind)
    case.drain()
    case.drain_all()
    case.drain()
    case.check_counters()
    return case


def case_errors_apb():
    case = Case("errors_apb", 111)
    case.gaps(0)
    case.ready(0)

    case.section("reset values")
    case.apb_read(REG_ID, ID_VALUE)
    case.apb_read(REG_SLICE_EN, 0xFF)
    case.apb_read(REG_COUNT_LOAD, 0)
    case.apb_read(REG_STATUS, 0, 0x3)
    case.apb_read(REG_ARRIVAL, 0)
    for name, addr, mask in COUNTER_REGS:
        case.apb_read(addr, 0, mask)

    case.section("unmapped addresses and read-only writes")
    for addr in (0x014, 0x018, 0x01C, 0x070, 0x074, 0x100, 0x800, 0xFFC):
        case.apb_read(addr, 0, 0, 1)
        case.apb_write(addr, 0xFFFFFFFF, 1)
    for addr in (REG_ID, REG_STATUS, REG_ARRIVAL, REG_EV_INSERT, REG_RES_KIND0 + 8,
                 REG_OCC0 + 12):
        case.apb_write(addr, 0x00A5A5A5, 1)
    case.apb_read(REG_ID, ID_VALUE)
    case.apb_read(REG_SLICE_EN, 0xFF)
    case.apb_read(REG_COUNT_LOAD, 0)

    # Aliases of the two writable registers in the upper and lower address
    # bits, with values that would show in SLICE_EN, COUNT_LOAD and STATUS.
    case.section("writes beside the writable registers")
    for addr in (0x104, 0x108, 0x804, 0x808, 0x404, 0x044, 0x048, 0x005, 0x006, 0x009,
                 0x00B, 0x014, 0x7FC):
        case.apb_write(addr, 0x00010000 | (addr & 0xFF), 1)
        case.apb_read(REG_SLICE_EN, 0xFF)
        case.apb_read(REG_COUNT_LOAD, 0)
        case.apb_read(REG_STATUS, 0, 0x3)
    for addr in (REG_ID, REG_STATUS, REG_ARRIVAL, REG_OCC0 + 28, REG_RES_KIND0 + 28):
        case.apb_write(addr, 0x00000003, 1)
        case.apb_read(REG_SLICE_EN, 0xFF)
        case.apb_read(REG_COUNT_LOAD, 0)
        case.apb_read(REG_STATUS, 0, 0x3)
    case.apb_read(REG_ID, ID_VALUE)
    for slice_index in range(8):
        case.insert(0x0F0 | slice_index, 0x0042)
    case.drain_all()
    case.check_counters()

    case.section("read and write registers")
    case.apb_write(REG_SLICE_EN, 0x5A)
    case.apb_read(REG_SLICE_EN, 0x5A)
    case.apb_write(REG_SLICE_EN, 0xFF)
    case.apb_read(REG_SLICE_EN, 0xFF)
    case.count_load(0x123456)
    case.apb_read(REG_COUNT_LOAD, 0x123456, 0x00FFFFFF)
    case.apb_read(REG_STATUS, 0, 0x3)
    case.insert(0x001, 1)
    case.drain()
    case.wait_ns(2300)
    case.apb_read(REG_ARRIVAL, 0x123457, 0x00FFFFFF)
    case.apb_write(REG_ARRIVAL, 0, 1)
    case.insert(0x001, 1)

    case.section("error events")
    for _ in range(4):
        case.reserved(0, 0)
    case.reserved(1, 0)
    case.reserved(0, 1)
    case.reserved(1, 1)
    case.insert(0x001, 1, any_src=1)
    case.insert(0x001, 1, any_tag=1)
    case.insert(0x001, 1, any_src=1, any_tag=1)
    handle = case.live_list[0]
    src, tag, _, entry, check = case.live[handle]
    case.cancel_raw(src, tag, handle, entry, check, any_src=1)
    case.cancel_raw(src, tag, handle, entry, check, any_tag=1)
    case.receive(0x001, 1)
    case.insert(0x002, 2)
    case.reserved()
    case.receive(0x002, 2)
    case.reserved()
    case.reserved()

    case.section("disabled slice")
    sources = [0x009, 0x011, 0x00A, 0x012, 0x00B]
    for n in range(12):
        case.insert(sources[n % 5], n % 3)
    case.slice_enable(0xFD)
    for n in range(12):
        case.insert(sources[n % 5], n % 3)
    handle = next(h for h in case.live_list if case.live[h][2] == 1)
    case.cancel_handle(handle)
    case.receive(0x009, 1)
    case.receive(0x011, 0, 0, 1)
    case.receive(0, 0, 1, 1)
    case.drain()
    case.apb_read(REG_SLICE_EN, 0xFD)
    case.slice_enable(0x00)
    case.insert(0x00A, 0)
    case.insert(0x00F, 0)
    case.slice_enable(0xFF)
    case.insert(0x009, 9)
    case.mixed(200, sources, [0, 1, 2], error=10)
    case.drain_all()
    case.check_counters()
    case.apb_read(REG_STATUS, 0, 0x3)
    return case


def case_random():
    case = Case("random", 112)
    case.gaps(20)
    case.ready(1, 75)
    sources = spread_sources(case.rng, 48) + [0x000, 0xFFF, 0x800, 0x007]
    tags = [0, 1, 2, 0xFFFF, 0x8000, 0x0F00, 0x1234, 0x00F0]
    case.mixed(1200, sources, tags, insert=45, fixed=25, any_any=8, cancel=10, any_fixed=6,
               error=6, bad_cancel=20, background_reads=40)
    case.ready(3, 40, 30)
    case.gaps(5)
    case.mixed(1200, sources, tags, insert=42, fixed=28, any_any=8, cancel=10, any_fixed=6,
               error=6, bad_cancel=20, background_reads=40)
    case.ready(0)
    case.gaps(0)
    case.apb_read_background(REG_ID, ID_VALUE, 0xFFFFFFFF)
    case.apb_read_background(REG_SLICE_EN, 0xFF, 0xFFFFFFFF)
    case.mixed(400, sources, tags, background_reads=20)
    case.drain_all()
    case.check_counters()
    return case


RUNS = [case_sustained, case_idle, case_latency, case_hazards, case_backpressure,
        case_capacity, case_ageing, case_cancel, case_resets, case_anysource,
        case_errors_apb, case_random]


# -----------------------------------------------------------------------------
# Any-source order cases
# -----------------------------------------------------------------------------
# The hazards run reads this file after its own (+also=anyorder). Sources 0
# and 8 lie in slice 0, source 1 in slice 1, and every event of a sequence
# follows the one before in the next cycle.

ORDER_BURST_SOURCE = 7
ORDER_BURST_TAG    = 0x0077
ORDER_BURST        = 6


def order_handle(result):
    return decode_result(result)["handle"]


def order_expect(result, kind, handle=None, entry=None):
    fields = decode_result(result)
    assert fields["kind"] == kind, f"kind {fields['kind']}, expected {kind}"
    if handle is not None:
        assert fields["handle"] == handle, f"handle {fields['handle']:x}, expected {handle:x}"
    if entry is not None:
        assert fields["info"] >> 8 == entry, f"entry {fields['info'] >> 8}, expected {entry}"


def order_live(case):
    return [header.handle for header in case.model.live_headers()]


def order_any(case):
    return case.receive(0, 0, 1, 1)


def order_clean(case):
    # Fixed receives empty the block, and an any-source receive that finds
    # nothing frees the entry that the last any-source match still holds.
    case.drain()
    case.drain_all()
    order_expect(order_any(case), NO_MATCH)
    case.drain()
    assert not case.model.live_headers()


def order_burst_fill(case, burst):
    # Headers of one key in slice 7, received just ahead of the first
    # any-source receive. Each receive waits for the one before, so slice 7
    # replies to the any-source receive late and its verdict reaches the
    # other slices long after their own replies.
    if burst:
        for _ in range(ORDER_BURST):
            case.insert(ORDER_BURST_SOURCE, ORDER_BURST_TAG)
        case.drain()


def order_burst(case, burst):
    if burst:
        for _ in range(ORDER_BURST):
            order_expect(case.receive(ORDER_BURST_SOURCE, ORDER_BURST_TAG), MATCHED)


def order_b8(case, burst):
    order_burst_fill(case, burst)
    a = order_handle(case.insert(0, 0))
    b = order_handle(case.insert(0, 1))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, a)
    order_expect(order_any(case), MATCHED, b)
    c = order_handle(case.insert(0, 1))
    order_expect(case.receive(0, 0, 0, 1), MATCHED, c)


def order_b9(case, burst):
    order_burst_fill(case, burst)
    a = order_handle(case.insert(0, 1))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, a)
    order_expect(order_any(case), NO_MATCH)
    order_expect(case.insert(8, 0), STORED, entry=0)


def order_b10(case, burst):
    order_burst_fill(case, burst)
    a = order_handle(case.insert(0, 0))
    x = order_handle(case.insert(1, 0))
    order_expect(case.insert(8, 0), STORED, entry=1)
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, a)
    order_expect(order_any(case), MATCHED, x)
    order_expect(case.insert(0, 1), STORED, entry=0)


def order_b11(case, burst):
    order_burst_fill(case, burst)
    z = order_handle(case.insert(1, 0))
    a = order_handle(case.insert(0, 0))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, z)
    a2 = order_handle(case.insert(0, 0))
    order_expect(order_any(case), MATCHED, a)
    order_expect(order_any(case), MATCHED, a2)


def order_b12(case, burst):
    order_burst_fill(case, burst)
    z = order_handle(case.insert(1, 0))
    a = order_handle(case.insert(0, 1))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, z)
    b = order_handle(case.insert(8, 0))
    order_expect(order_any(case), MATCHED, a)
    order_expect(case.receive(8, 0), MATCHED, b)


# Two headers in every slice, the second placed where the next oldest can
# lie: the same key, a tag that leaves the path at each tag level, another
# source of the same SRC node or of another node, or nothing.
ORDER_PAIRS = [
    (0x000, 0x1234, 0x000, 0x1234),
    (0x009, 0x1234, 0x009, 0x2234),
    (0x012, 0x1234, 0x012, 0x1334),
    (0x01B, 0x1234, 0x01B, 0x1244),
    (0x024, 0x1234, 0x024, 0x1235),
    (0x02D, 0x0005, 0x03D, 0x0005),
    (0x036, 0x0006, 0x9F6, 0x0006),
    (0x03F, 0x0007, None, None),
]


def order_next_oldest(case, burst):
    rng = case.rng
    headers = []
    for src, tag, second_src, second_tag in ORDER_PAIRS:
        headers.append((src, tag))
        if second_src is not None:
            headers.append((second_src, second_tag))
    # The shuffled order moves winners between slices, and the reversed
    # list keeps each slice's pair together, so one slice wins twice in a row
    shuffled = list(range(len(headers)))
    rng.shuffle(shuffled)
    for order in (shuffled, list(reversed(range(len(headers))))):
        order_burst_fill(case, burst)
        for index in order:
            case.insert(*headers[index])
        order_burst(case, burst)
        for _ in range(len(headers)):
            order_expect(order_any(case), MATCHED)
        order_expect(order_any(case), NO_MATCH)
        case.drain()


def order_second_removed(case, burst):
    # A wins, then B, its successor or the next oldest of its source, wins
    # the second receive. B is then gone for every later event, and its
    # entry stays taken until the third receive.
    for second_tag in (0x0040, 0x0041, 0x1040):
        order_burst_fill(case, burst)
        a = order_handle(case.insert(0, 0x0040))
        b = order_handle(case.insert(0, second_tag))
        b2 = order_handle(case.insert(0, second_tag))
        d = order_handle(case.insert(1, 0x0040))
        b_info = case.stored_info(b)
        order_burst(case, burst)
        order_expect(order_any(case), MATCHED, a)
        order_expect(order_any(case), MATCHED, b)
        order_expect(case.cancel_raw(0, second_tag, b, b_info[3], b_info[4]), NOT_FOUND)
        order_expect(case.insert(0, second_tag), STORED, entry=0)
        order_expect(case.receive(0, second_tag), MATCHED, b2)
        order_expect(order_any(case), MATCHED, d)
        order_expect(case.insert(0, 0x0777), STORED, entry=1)
        order_clean(case)
    # A loses to an older header of slice 1, so A stays and B does not
    # leave before it.
    order_burst_fill(case, burst)
    c = order_handle(case.insert(1, 0x0040))
    a = order_handle(case.insert(0, 0x0040))
    b = order_handle(case.insert(0, 0x0040))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, c)
    order_expect(order_any(case), MATCHED, a)
    order_expect(case.receive(0, 0x0040), MATCHED, b)


def order_cancel_held(case, burst):
    # A is the oldest of slice 0 and B the next. C in slice 1 is older in
    # the variants where A loses.
    for variant in range(5):
        order_burst_fill(case, burst)
        c = order_handle(case.insert(1, 0x0050)) if variant in (2, 3) else None
        a = order_handle(case.insert(0, 0x0050))
        b = order_handle(case.insert(0, 0x0051))
        b2 = order_handle(case.insert(8, 0x0050))
        a_info = case.stored_info(a)
        b_info = case.stored_info(b)
        order_burst(case, burst)
        if variant == 0:
            order_expect(order_any(case), MATCHED, a)
            order_expect(order_any(case), MATCHED, b)
            order_expect(case.cancel_raw(0, 0x0050, a, a_info[3], a_info[4]), NOT_FOUND)
        elif variant == 1:
            order_expect(order_any(case), MATCHED, a)
            order_expect(case.cancel_raw(0, 0x0050, a, a_info[3], a_info[4]), NOT_FOUND)
            order_expect(order_any(case), MATCHED, b)
        elif variant == 2:
            order_expect(order_any(case), MATCHED, c)
            order_expect(case.cancel_raw(0, 0x0050, a, a_info[3], a_info[4]), CANCELLED, a)
            order_expect(order_any(case), MATCHED, b)
        elif variant == 3:
            order_expect(order_any(case), MATCHED, c)
            order_expect(order_any(case), MATCHED, a)
            order_expect(case.cancel_raw(0, 0x0050, a, a_info[3], a_info[4]), NOT_FOUND)
        else:
            order_expect(order_any(case), MATCHED, a)
            order_expect(case.cancel_raw(0, 0x0051, b, b_info[3], b_info[4]), CANCELLED, b)
            order_expect(order_any(case), MATCHED, b2)
        order_any(case)
        order_clean(case)


def order_insert_between(case, burst):
    # An insert between two any-source receives: to the held candidate's
    # key, to a new source of its slice, and into a slice left empty.
    for target in ((0, 0x0060), (0x048, 0x0060), (0x002, 0x0061)):
        order_burst_fill(case, burst)
        a = order_handle(case.insert(0, 0x0060))
        d = order_handle(case.insert(1, 0x0060))
        order_burst(case, burst)
        order_expect(order_any(case), MATCHED, a)
        order_expect(case.insert(*target), STORED, entry=0 if target[0] & 7 else 1)
        order_expect(order_any(case), MATCHED, d)
        order_any(case)
        order_clean(case)
    # The held candidate is the only header: the second receive must find
    # the insert that follows the first.
    order_burst_fill(case, burst)
    a = order_handle(case.insert(0, 0x0062))
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, a)
    x = order_handle(case.insert(0, 0x0062))
    order_expect(order_any(case), MATCHED, x)


def order_spill_between(case, burst):
    # After a count load, an insert between two any-source receives spills
    # the headers 2^23 inserts older than its stamp, which may include the
    # next oldest of the held candidate's slice.
    for aged in (1, 2):
        order_burst_fill(case, burst)
        h1 = order_handle(case.insert(0, 0x0070))
        h2 = order_handle(case.insert(1, 0x0070))
        h3 = order_handle(case.insert(8, 0x0070))
        h4 = order_handle(case.insert(2, 0x0070))
        case.count_load((case.stamp_of(h1) + aged + AGE_LIMIT) % STAMP_MOD)
        order_burst(case, burst)
        order_expect(order_any(case), MATCHED, h1)
        case.insert(0x0A3, 0x0071)
        assert h2 not in order_live(case)
        order_expect(order_any(case), MATCHED, h3 if aged == 1 else h4)
        order_clean(case)


def order_fixed_behind(case, burst):
    # Fixed-source requests of the held candidate's source, of another
    # source of its slice and of another slice, just behind the any-source
    # receives or between them.
    for variant in range(2):
        order_burst_fill(case, burst)
        a = order_handle(case.insert(0, 0x0080))
        d = order_handle(case.insert(1, 0x0080))
        b = order_handle(case.insert(0, 0x0080))
        c = order_handle(case.insert(8, 0x0081))
        e = order_handle(case.insert(0, 0x0082))
        f = order_handle(case.insert(0, 0x0080))
        g = order_handle(case.insert(1, 0x0080))
        order_burst(case, burst)
        order_expect(order_any(case), MATCHED, a)
        if variant == 0:
            order_expect(order_any(case), MATCHED, d)
            order_expect(case.receive(0, 0x0080), MATCHED, b)
        else:
            order_expect(case.receive(0, 0x0080), MATCHED, b)
            order_expect(order_any(case), MATCHED, d)
        order_expect(case.receive(0, 0, 0, 1), MATCHED, e)
        order_expect(case.receive(8, 0x0081), MATCHED, c)
        order_expect(case.receive(1, 0x0080), MATCHED, g)
        order_expect(case.cancel_raw(0, 0x0080, f, *case.stored_info(f)[3:5]), CANCELLED, f)
        order_expect(order_any(case), NO_MATCH)
        case.drain()


def order_back_to_back(case, burst):
    # Headers spread over every slice, then as many any-source receives in
    # a row, and one more that finds nothing.
    rng = case.rng
    for count in (12, 24):
        order_burst_fill(case, burst)
        for _ in range(count):
            slice_index = rng.randrange(8)
            src = (rng.randrange(64) << 3) | slice_index
            case.insert(src, rng.choice([0x0000, 0x0001, 0x0010, 0x0100, 0x1000]))
        order_burst(case, burst)
        for _ in range(count):
            order_expect(order_any(case), MATCHED)
        order_expect(order_any(case), NO_MATCH)
        case.drain()


def order_stalled_results(case, burst):
    # The results stall while older fixed receives and inserts wait ahead of
    # the any-source receives, so the receives' winners are known long
    # before their results may leave.
    order_burst_fill(case, burst)
    case.ready(2, 80, 4000)
    case.reserved()
    for n in range(3):
        case.insert(0x0C0 + n, 0x0090)
    a = order_handle(case.insert(0x010, 0x0090))
    b = order_handle(case.insert(0x018, 0x0090))
    order_burst(case, burst)
    for n in range(3):
        case.receive(0x0C0 + n, 0x0090)
    order_expect(order_any(case), MATCHED, a)
    case.insert(0x0D5, 0x0091)
    order_expect(order_any(case), MATCHED, b)
    case.receive(0x0D5, 0x0091)
    order_expect(order_any(case), NO_MATCH)
    case.drain()
    case.ready(0)


def order_stamp_wrap(case, burst):
    # Stamps run through 2^24 - 1 to 0 while the headers are stored, with
    # the younger stamps in the lower slices, so an unsigned compare picks
    # the wrong one. Then, while the oldest is the held candidate, an insert
    # exactly 2^23 past the second oldest spills it between two any-source
    # receives and keeps the third.
    fill = ORDER_BURST if burst else 0
    case.count_load(STAMP_MOD - 5 - fill)
    order_burst_fill(case, burst)
    handles = []
    for n in range(10):
        handles.append(order_handle(case.insert((n << 3) | ((9 - n) % 8), 0x00A0)))
    order_burst(case, burst)
    for n in range(4):
        order_expect(order_any(case), MATCHED, handles[n])
    order_expect(case.cancel_handle(handles[5]), CANCELLED, handles[5])
    order_expect(order_any(case), MATCHED, handles[4])
    order_expect(order_any(case), MATCHED, handles[6])
    order_clean(case)
    case.count_load(STAMP_MOD - 3 - fill)
    order_burst_fill(case, burst)
    old = order_handle(case.insert(0x003, 0x00A1))
    young = order_handle(case.insert(0x00B, 0x00A1))
    keep = order_handle(case.insert(0x004, 0x00A1))
    case.count_load((case.stamp_of(old) + 1 + AGE_LIMIT) % STAMP_MOD)
    order_burst(case, burst)
    order_expect(order_any(case), MATCHED, old)
    order_expect(case.insert(0x013, 0x00A1), STORED)
    assert young not in order_live(case)
    order_expect(order_any(case), MATCHED, keep)
    order_clean(case)


ORDER_CASES = [
    ("B8", order_b8),
    ("B9", order_b9),
    ("B10", order_b10),
    ("B11", order_b11),
    ("B12", order_b12),
    ("held candidate and next oldest in every slice", order_next_oldest),
    ("commit of the second offer's header", order_second_removed),
    ("cancel of the held candidate's header", order_cancel_held),
    ("insert between two any-source receives", order_insert_between),
    ("spill between two any-source receives", order_spill_between),
    ("fixed-source requests behind any-source receives", order_fixed_behind),
    ("any-source receives back to back", order_back_to_back),
    ("winners known while older results wait", order_stalled_results),
    ("stamps across the wrap", order_stamp_wrap),
]


def case_anyorder():
    case = Case("anyorder", 113)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    for name, build in ORDER_CASES:
        for burst in (False, True):
            case.section(f"{name}{', slice 7 busy' if burst else ''}")
            build(case, burst)
            order_clean(case)
    case.check_counters()
    return case


RUNS.append(case_anyorder)


# -----------------------------------------------------------------------------
# Inserts in flight at a count load
# -----------------------------------------------------------------------------
# The ageing run reads this file after its own (+also=ageing_inflight).

INFLIGHT_RECEIVES = 7

# The second insert must come after the load request has reached the core
# and before the first insert's result leaves, between about 10 and 60 ns
# after the write ends.
INFLIGHT_WAIT_NS = 30


def case_ageing_inflight():
    case = Case("ageing_inflight", 114)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)

    # Receives of one key, each waiting for the lock of the one before, hold
    # back an insert of the same source, which is then a new source again.
    # With the insert they take the slice's eight credits, so all of them
    # are issued before the load request reaches the core. The count load,
    # written behind the insert, waits for the insert's result and takes
    # effect as soon as it leaves, while the slice is still writing the new
    # source into its root. The next insert, offered while the load waits,
    # must find the first one reported and spill it.
    case.section("insert of a new source behind its receives when a count load makes it old")
    for slice_index in range(8):
        source = (0x35 << 3) | slice_index
        for _ in range(INFLIGHT_RECEIVES):
            case.insert(source, 0x0044)
        case.drain()
        for _ in range(INFLIGHT_RECEIVES):
            case.receive(source, 0x0044)
        handle = case.new_handle()
        case.insert(source, 0x0044, handle=handle)
        case.count_load_now((case.stamp_of(handle) + AGE_LIMIT) % STAMP_MOD)
        case.wait_ns(INFLIGHT_WAIT_NS)
        case.insert((0x36 << 3) | ((slice_index + 1) % 8), 0x0045)
        assert handle not in order_live(case)
        case.drain()
        case.apb_read(REG_STATUS, 0, 0x1)
        case.drain_all()
        case.drain()
    case.check_occupancy()
    case.check_counters()
    return case


RUNS.append(case_ageing_inflight)


# -----------------------------------------------------------------------------
# Walk context cases
# -----------------------------------------------------------------------------
# The cancel run reads this file after its own (+also=contexts). Every
# sequence runs in slice 0 (sources 0x008 to 0x040), with slice 7 given a
# few inserts just ahead, so that its reply, and with it slice 0's verdict,
# arrives a few cycles later.

CONTEXT_OLDEST = (0x030, 0x0044)
CONTEXT_KEY    = (0x008, 0x0011)
CONTEXT_OTHERS = [0x010, 0x018, 0x020, 0x028, 0x038, 0x040]
CONTEXT_TAG    = 0x0022


def context_lock_sequence(case, busy, cancels, pause):
    # An any-source receive wins with the oldest header and waits for its
    # verdict, cancels of other sources take the next walk contexts, and a
    # fixed receive of the next oldest header takes the sixth. The second
    # any-source receive starts behind that receive, after the commit, and
    # must not find the header again.
    held = order_handle(case.insert(*CONTEXT_OLDEST))
    first = order_handle(case.insert(*CONTEXT_KEY))
    second = order_handle(case.insert(*CONTEXT_KEY))
    for src in CONTEXT_OTHERS:
        case.insert(src, CONTEXT_TAG)
        case.insert(src, CONTEXT_TAG)
    loser = order_handle(case.insert(0x007, 0x0077))
    case.drain()
    for n in range(busy):
        case.insert(0x007 + 8 * n, 0x0078)
    order_expect(order_any(case), MATCHED, held)
    if pause:
        case.gap(pause)
    for src in CONTEXT_OTHERS[:cancels]:
        tail = [h for h in case.live_list if case.live[h][0] == src][-1]
        order_expect(case.cancel_handle(tail), CANCELLED, tail)
    order_expect(case.receive(*CONTEXT_KEY), MATCHED, first)
    order_expect(order_any(case), MATCHED, second)
    order_expect(case.receive(0x007, 0x0077), MATCHED, loser)
    order_clean(case)


def case_contexts():
    case = Case("contexts", 114)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    case.section("any-source receive behind a fixed receive on the sixth walk context")
    # The verdict must arrive while the fixed receive holds its lock, so
    # the slice 7 inserts and a pause before the cancels move it across
    # that window
    for busy in range(3):
        for pause in range(8):
            context_lock_sequence(case, busy, 4, pause)
    case.check_counters()
    return case


RUNS.append(case_contexts)


# -----------------------------------------------------------------------------
# Pass issue cases
# -----------------------------------------------------------------------------
# The random run reads this file after its own (+also=passes). Every
# sequence runs in slice 0. An event offered PASS_FILE cycles after another
# of the same slice issues its walk in the cycle in which the first walk
# files its pass descriptor, so that pass can issue in the next cycle.

PASS_KEY   = 0x0010
PASS_OTHER = 0x0020
PASS_MISS  = 0x0999
PASS_FILE  = 10

# Walk of the first request, then two walks that find nothing. A pass that
# reads no HDR issues in the cycle after the second walk, so the third walk
# issues in the second cycle after that pass (3 apart). A pass that reads
# HDR cannot follow the walk, and the third walk, which takes the slot
# ahead of queued passes, issues two cycles after the second (2 apart).
PASS_AFTER_WALK = [
    ("new chain under a stored T4 node", "new_chain", 3),
    ("new source", "new_source", 3),
    ("new T4 node", "new_node", 3),
    ("removal without successor", "removal", 3),
    ("insert into a stored chain", "chain_insert", 2),
    ("removal with a successor", "successor_removal", 2),
    ("cancel of a chain's tail", "tail_cancel", 2),
]


def pass_fill(case, sources):
    # Per source one header of PASS_KEY and a chain of two of PASS_OTHER
    for src in sources:
        case.insert(src, PASS_KEY)
    for src in sources:
        case.insert(src, PASS_OTHER)
        case.insert(src, PASS_OTHER)
    case.drain()


def pass_first(case, name, src):
    if name == "new chain under a stored T4 node":
        case.insert(src, PASS_KEY + 1)
    elif name == "new source":
        case.insert(src | 0x800, PASS_KEY)
    elif name == "new T4 node":
        case.insert(src, PASS_KEY + 0x0100)
    elif name == "removal without successor":
        order_expect(case.receive(src, PASS_KEY), MATCHED)
    elif name == "insert into a stored chain":
        case.insert(src, PASS_KEY)
    elif name == "removal with a successor":
        order_expect(case.receive(src, PASS_OTHER), MATCHED)
    else:
        tail = [h for h in case.live_list if case.live[h][:2] == (src, PASS_OTHER)][-1]
        order_expect(case.cancel_handle(tail), CANCELLED, tail)


def pass_after_walk(case):
    sources = [0x008 * n for n in range(1, 5)]
    for name, label, spacing in PASS_AFTER_WALK:
        case.comment(name)
        pass_fill(case, sources)
        pass_first(case, name, sources[0])
        case.gap(PASS_FILE - 1)
        case.measure(f"walk_after_{label}_cycles", 2, 1, "-", spacing)
        order_expect(case.receive(sources[1], PASS_MISS), NO_MATCH)
        order_expect(case.receive(sources[2], PASS_MISS), NO_MATCH)
        order_expect(case.receive(sources[3], PASS_MISS), NO_MATCH)
        order_clean(case)


def pass_root_check(case):
    # H, the oldest header of slice 0, is alone in its chain, so the rewrite
    # of its removal reads no HDR and issues in the cycle after the walk of
    # the any-source receive that follows. That walk starts from the root,
    # which still names H's source, and reaches its lock check while the
    # rewrite, which has released the lock, is in stage 1. The next oldest
    # lies in another source, or in H's source, which may also hold a
    # younger header, and in the last variant an insert of a new key to H's
    # source takes the place of the removal. An insert behind the receive
    # must wait for the retried walk.
    for variant in range(4):
        for lag in range(PASS_FILE - 1, PASS_FILE + 2):
            case.comment(f"variant {variant}, lag {lag}")
            held = order_handle(case.insert(0x008, 0x0031))
            if variant == 1:
                next_oldest = order_handle(case.insert(0x008, 0x0032))
            younger = order_handle(case.insert(0x010, 0x0031))
            if variant != 1:
                next_oldest = younger
            if variant == 2:
                case.insert(0x008, 0x0032)
            case.insert(0x001, 0x0031)
            case.insert(0x018, 0x0031)
            case.drain()
            if variant == 3:
                # An insert of a new key to H's source in place of the removal
                case.insert(0x008, 0x0033)
                expected = held
            else:
                order_expect(case.receive(0x008, 0x0031), MATCHED, held)
                expected = next_oldest
            case.gap(lag - 1)
            order_expect(order_any(case), MATCHED, expected)
            case.insert(0x020, 0x0031)
            order_clean(case)


def pass_spill_check(case):
    # The same against a spill. The count is loaded 2^23 past H, and the
    # insert behind the removal of H finds slice 0 still reporting H, so a
    # spill is sent that must find H gone and remove nothing.
    for lag in range(PASS_FILE - 2, PASS_FILE + 3):
        case.comment(f"lag {lag}")
        held = order_handle(case.insert(0x008, 0x0041))
        second = order_handle(case.insert(0x010, 0x0041))
        case.insert(0x018, 0x0042)
        case.count_load((case.stamp_of(held) + AGE_LIMIT) % STAMP_MOD)
        order_expect(case.receive(0x008, 0x0041), MATCHED, held)
        case.gap(lag - 1)
        order_expect(case.insert(0x001, 0x0041), STORED)
        assert second in order_live(case)
        order_clean(case)


# Requests on a filled source, by the passes that they leave: tail (two
# HDR passes), head (HDR), leaf (T4), node4 (T3, then T3 and T4), node3 (T2,
# then T2 to T4), source (SRC, then SRC to T4), single and chain (removals
# without and with a successor) and middle (a cancel inside a chain, two HDR
# passes).
def pass_request(case, kind, src):
    if kind == "tail":
        case.insert(src, PASS_OTHER)
    elif kind == "head":
        case.insert(src, PASS_KEY)
    elif kind == "leaf":
        case.insert(src, PASS_KEY + 1)
    elif kind == "node4":
        case.insert(src, 0x0030)
    elif kind == "node3":
        case.insert(src, 0x0100)
    elif kind == "source":
        case.insert(src | 0x800, PASS_KEY)
    elif kind == "single":
        order_expect(case.receive(src, PASS_KEY), MATCHED)
    elif kind == "chain":
        order_expect(case.receive(src, PASS_OTHER), MATCHED)
    else:
        chain = [h for h in case.live_list if case.live[h][:2] == (src, PASS_OTHER)]
        order_expect(case.cancel_handle(chain[1]), CANCELLED, chain[1])


# Groups of requests in consecutive cycles. The first has two passes and
# holds the queue, and each pair that follows shares a macro (T4, HDR, T3,
# T2 or SRC) or shares none.
PASS_GROUPS = [
    ["tail", "leaf", "leaf", "head", "head"],
    ["middle", "node4", "node4", "source", "source"],
    ["tail", "node3", "node3", "single", "single"],
    ["middle", "head", "leaf", "chain", "node3"],
    ["tail", "chain", "chain", "node4", "head"],
    ["middle", "source", "leaf", "single", "node4"],
]


def pass_collisions(case):
    # Passes behind the first issue back to back where they use no common
    # macro, and a cycle apart where they do. The any-source receives that
    # empty the slice then read every rewritten stamp and chain.
    sources = [0x008 * n for n in range(1, 7)]
    for kinds in PASS_GROUPS:
        case.comment(" ".join(kinds))
        pass_fill(case, sources)
        case.insert(sources[0], PASS_OTHER)
        for kind, src in zip(kinds, sources):
            pass_request(case, kind, src)
        case.drain()
        while case.live_list:
            order_expect(order_any(case), MATCHED)
        order_expect(order_any(case), NO_MATCH)
        case.drain()


# -----------------------------------------------------------------------------
# Contexts in use
# -----------------------------------------------------------------------------
# An any-source receive holds its candidate in slice 0 while slice 7 answers
# late, and seven requests of other sources follow at the offsets listed,
# counted from the receive. A miss is a receive that finds nothing, and the
# other kinds are those of pass_request. Each list keeps seven contexts in
# use at its peak, the held one included, which it reaches only because a
# pass can issue in the cycle after a walk. The eight credits of slice 0 are
# all taken then, since no result passes the held receive's.

CONTEXT_PEAKS = [
    (["miss", "leaf", "source", "leaf", "leaf", "leaf", "leaf"], [1, 2, 8, 9, 10, 11, 12]),
    (["leaf", "leaf", "head", "leaf", "leaf", "head", "miss"], [3, 6, 9, 10, 11, 12, 13]),
    (["single", "head", "single", "leaf", "leaf", "head", "leaf"], [3, 6, 7, 8, 9, 10, 11]),
]


def context_peak(case, kinds, offsets):
    held = order_handle(case.insert(0x100, 0x0001))
    sources = [0x008 * n for n in range(1, 8)]
    for src in sources:
        case.insert(src, PASS_KEY)
    order_burst_fill(case, True)
    order_burst(case, True)
    order_expect(order_any(case), MATCHED, held)
    offered = 0
    for kind, offset, src in zip(kinds, offsets, sources):
        if offset - offered > 1:
            case.gap(offset - offered - 1)
        offered = offset
        if kind == "miss":
            order_expect(case.receive(src, PASS_MISS), NO_MATCH)
        else:
            pass_request(case, kind, src)
    order_clean(case)


def context_room(case):
    # Five walks in a row, each finding nothing or leaving a pass. With the
    # eight-entry pass queue none of them waits for room, so only the results
    # are checked here; the walks case shows the bound at the ports.
    sources = [0x008 * n for n in range(1, 6)]
    for kind in ("miss", "single"):
        case.comment(kind)
        for src in sources:
            case.insert(src, PASS_KEY)
        case.drain()
        for src in sources:
            if kind == "miss":
                order_expect(case.receive(src, PASS_MISS), NO_MATCH)
            else:
                order_expect(case.receive(src, PASS_KEY), MATCHED)
        order_clean(case)


def case_passes():
    case = Case("passes", 115)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    case.section("pass in the cycle after a walk")
    pass_after_walk(case)
    case.section("any-source walk against the last pass of its source")
    pass_root_check(case)
    case.section("spill against the last pass of its source")
    pass_spill_check(case)
    case.section("passes that share a macro")
    pass_collisions(case)
    case.section("most contexts in use")
    for kinds, offsets in CONTEXT_PEAKS:
        case.comment(" ".join(kinds))
        context_peak(case, kinds, offsets)
    case.section("walks in flight")
    context_room(case)
    return case


RUNS.append(case_passes)


# -----------------------------------------------------------------------------
# Two-offer cases
# -----------------------------------------------------------------------------
# The anysource run reads this file after its own (+also=offers). Each
# sequence of slices 0 and 1 runs with slice 7 idle, with a few inserts to
# slice 7 just ahead of the first any-source receive, so that its verdict
# comes a few cycles later, and behind the six serialized receives of the
# order cases, so that it comes after the next receive has been answered.

OFFER_DELAYS = [(0, False), (1, False), (2, False), (3, False), (0, True)]


def offer_fill(case, delay):
    order_burst_fill(case, delay[1])


def offer_ahead(case, delay):
    inserts, burst = delay
    for n in range(inserts):
        case.insert(0x007 + 8 * n, 0x0078)
    order_burst(case, burst)


def offer_fixed_tag(case, delay, gap):
    # A comes from a fixed-tag search, so Z, older and of another tag, is
    # still the oldest of slice 0 whatever A's verdict is.
    for variant in range(3):
        offer_fill(case, delay)
        w = order_handle(case.insert(1, 5)) if variant == 0 else None
        z = order_handle(case.insert(0, 1))
        a = order_handle(case.insert(8, 5))
        w = order_handle(case.insert(1, 5)) if variant == 2 else w
        offer_ahead(case, delay)
        order_expect(case.receive(0, 5, 1, 0), MATCHED, w if variant == 0 else a)
        if gap:
            case.gap(gap)
        order_expect(order_any(case), MATCHED, z)
        if variant != 1:
            order_expect(order_any(case), MATCHED, a if variant == 0 else w)
        order_clean(case)


def offer_masked_root(case, delay, gap):
    # A, B and C lie at SRC nodes 0, 1 and 2 of slice 0, and X in slice 1
    # lies after A, after B or nowhere. The second receive's offer for A's
    # commit is B, and the root must name B, or C once B is gone.
    for variant in range(3):
        offer_fill(case, delay)
        order = [(0x000, 0x0005), (0x040, 0x0005), (0x080, 0x0005)]
        if variant:
            order.insert(variant, (0x001, 0x0005))
        handles = [order_handle(case.insert(*key)) for key in order]
        offer_ahead(case, delay)
        order_expect(order_any(case), MATCHED, handles[0])
        if gap:
            case.gap(gap)
        for handle in handles[1:]:
            order_expect(order_any(case), MATCHED, handle)
        case.insert(0x0C0, 0x0005)
        order_clean(case)


def offer_branch_six(case, delay, gap):
    # A in entry 0 is the only header of slice 0, so the second receive
    # finds nothing more there, and A's entry and nodes are free for every
    # event after it: an insert of another key, of A's key, behind a
    # second receive that a header of slice 1 wins, or two inserts in a row.
    for variant in range(4):
        offer_fill(case, delay)
        a = order_handle(case.insert(0, 0x0001))
        x = order_handle(case.insert(1, 0x0001)) if variant == 2 else None
        offer_ahead(case, delay)
        order_expect(order_any(case), MATCHED, a)
        second = decode_result(order_any(case))
        if x is not None:
            assert second["kind"] == MATCHED and second["handle"] == x
        assert second["kind"] == NO_MATCH or key_slice(second["src"]) != 0
        if gap:
            case.gap(gap)
        key = (0, 0x0001) if variant == 1 else (8, 0x0000)
        order_expect(case.insert(*key), STORED, entry=0)
        if variant == 3:
            order_expect(case.insert(0x010, 0x0000), STORED, entry=1)
        order_clean(case)


# Each sequence runs at every delay with no gap between the any-source
# receives, and with slice 7 idle at the gaps listed.
OFFER_CASES = [
    ("any-tag receive after a fixed-tag candidate", offer_fixed_tag, (3,)),
    ("second offer at another SRC node", offer_masked_root, (1, 2)),
    ("second receive with no other header in the slice", offer_branch_six, (1,)),
]


def case_offers():
    case = Case("offers", 116)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    for name, build, gaps in OFFER_CASES:
        case.section(name)
        runs = [(delay, 0) for delay in OFFER_DELAYS] + [(OFFER_DELAYS[0], gap) for gap in gaps]
        for delay, gap in runs:
            case.comment(f"slice 7 inserts {delay[0]}, burst {int(delay[1])}, gap {gap}")
            build(case, delay, gap)
    return case


RUNS.append(case_offers)


# -----------------------------------------------------------------------------
# Walk contexts beyond eight
# -----------------------------------------------------------------------------
# The latency run reads this file after its own (+also=walks). Ten requests
# of one kind reach a slice in consecutive cycles, each on a source of its
# own, and each leaves one pass that reads and writes HDR. No issue can then
# follow another in the next cycle, so the walks issue every second cycle,
# in cycles 0 to 14 counted from the first. In cycle 16 five walks in flight
# and three queued descriptors reach the bound of eight, so the first pass
# issues, then the ninth walk in cycle 18, the second pass in cycle 20 and
# the tenth walk in cycle 22. The first pass reaches stage 7 in cycle 23, so
# the ninth and tenth walks take contexts 8 and 9 and ten are in use. The
# results of the eighth to tenth requests leave four cycles apart, and a
# slice that could not hand out contexts 8 to 11 would hold the ninth walk
# until cycle 24.

WALK_TAG     = 0x0050
WALK_STREAM  = 10
WALK_FIRST   = 8
WALK_SPACING = 4


def walk_sources(slice_index):
    return [(n << 3) | slice_index for n in range(1, WALK_STREAM + 1)]


def walk_stream(case, name, sources, request):
    for count, src in enumerate(sources, 1):
        if count == WALK_FIRST:
            case.measure(name, WALK_STREAM - WALK_FIRST + 1, 1, "-", WALK_SPACING)
        request(src)
    order_clean(case)


def walk_inserts(case, slice_index):
    # Each source holds one header of the key, so an insert writes only
    # the chain's head
    sources = walk_sources(slice_index)
    for src in sources:
        case.insert(src, WALK_TAG)
    case.drain()
    walk_stream(case, f"walk_inserts_s{slice_index}_cycles", sources,
                lambda src: order_expect(case.insert(src, WALK_TAG), STORED))


def walk_removals(case, slice_index):
    # Each source holds two headers of the key, so a receive's rewrite
    # reads the successor in HDR
    sources = walk_sources(slice_index)
    for src in sources:
        case.insert(src, WALK_TAG)
        case.insert(src, WALK_TAG)
    case.drain()
    walk_stream(case, f"walk_removals_s{slice_index}_cycles", sources,
                lambda src: order_expect(case.receive(src, WALK_TAG), MATCHED))


def case_walks():
    case = Case("walks", 117)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    for slice_index in (0, 7):
        case.section(f"ten walks with a pass each, slice {slice_index}")
        walk_inserts(case, slice_index)
        walk_removals(case, slice_index)
    return case


RUNS.append(case_walks)


# -----------------------------------------------------------------------------
# Pipeline model counterexamples
# -----------------------------------------------------------------------------
# The capacity run reads this file after its own (+also=model_cases). Sources
# 0 and 8 lie in slice 0 and source 1 in slice 1, and a gap counts the cycles
# from one event's capture to the next. A walk issued in cycle I files its
# descriptor in I+10, and its last pass issues in I+11.

MODEL_KEY = (0x008, 0x0001)

# A receive offered 14 cycles after the insert of its key issues on arrival,
# three cycles after the insert's write pass, so it waits on no lock.
MODEL_RECEIVE_GAP = 14


def model_settle(case):
    order_clean(case)
    case.gap(20)


def model_b13(case):
    # The any-source walk issues in I+10 of the receive's walk, and the
    # rewrite follows it in I+11 with the lock released. In the walk's stage
    # 2 the rewrite is in stage 1 on the same source, and only that check
    # keeps the walk from taking A a second time.
    a = order_handle(case.insert(*MODEL_KEY))
    case.gap(MODEL_RECEIVE_GAP - 1)
    order_expect(case.receive(*MODEL_KEY), MATCHED, a)
    case.gap(9)
    order_expect(order_any(case), NO_MATCH)
    model_settle(case)


def model_b14(case):
    # B waits on A's lock, which clears as A's write pass issues. In the
    # next cycle that pass writes every level of the new source, so B's
    # walk must wait one more cycle to find A's chain.
    a = order_handle(case.insert(*MODEL_KEY))
    case.gap(5)
    b = case.new_handle()
    order_expect(case.insert(*MODEL_KEY, handle=b), STORED, b, entry=1)
    case.drain()
    order_expect(case.receive(*MODEL_KEY), MATCHED, a)
    order_expect(case.receive(*MODEL_KEY), MATCHED, b)
    model_settle(case)


def model_b15(case, delay):
    # C is a new source in the SRC word of A and W. X in slice 1, inserted
    # DELAY cycles after A, replies last and so sets the cycle of A's
    # commit. With a delay of 3 the commit comes in the cycle after C's walk
    # files, A's rewrite issues and C's write pass waits a cycle; with 4 the
    # write pass issues first and the rewrite waits. W must survive both
    # writes of the shared word.
    a = order_handle(case.insert(*MODEL_KEY))
    w = order_handle(case.insert(0x010, 0x0001))
    case.gap(delay - 2)
    x = order_handle(case.insert(0x001, 0x0001))
    case.gap(7 - delay)
    order_expect(order_any(case), MATCHED, a)
    case.gap(2)
    c = case.new_handle()
    order_expect(case.insert(0x000, 0x0001, handle=c), STORED, c, entry=2)
    case.drain()
    for handle in (w, x, c):
        order_expect(order_any(case), MATCHED, handle)
    model_settle(case)


def model_b16(case):
    # The any-source walk issues in I+9 of the receive's walk, so its stage
    # 2 falls in the cycle in which the rewrite issues, while the receive
    # still holds the lock.
    a = order_handle(case.insert(*MODEL_KEY))
    case.gap(MODEL_RECEIVE_GAP - 1)
    order_expect(case.receive(*MODEL_KEY), MATCHED, a)
    case.gap(8)
    order_expect(order_any(case), NO_MATCH)
    model_settle(case)


def case_model_cases():
    case = Case("model_cases", 118)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    case.section("B13 any-source walk against a rewrite in stage 1")
    model_b13(case)
    case.section("B14 walk behind a write pass of a new source")
    model_b14(case)
    for delay in (3, 4):
        case.section(f"B15 rewrite and insert write on one SRC word, X {delay} after A")
        model_b15(case, delay)
    case.section("B16 any-source walk in the cycle of the last pass's issue")
    model_b16(case)
    return case


RUNS.append(case_model_cases)


# -----------------------------------------------------------------------------
# Runner-up, cache, reply queue and context lock cases
# -----------------------------------------------------------------------------
# The resets run reads this file after its own (+also=mutant_cases).

# Three children of one tag-level node, as offsets within one half of its
# sixteen, in stamp order: the oldest, which a fixed receive removes, then
# the next two. The runner-up pick pairs the children and picks the oldest
# of four pairs (a to d), so each triple leaves the outcome to one compare
# of that pick: b against a, a against d, and b against d.
RUNNER_TRIPLES = [(6, 2, 0), (2, 0, 6), (0, 2, 6)]

# An any-source receive that offers the cached candidate waits at the head
# while an older walk of its slice is in stages 1 to 7, and walks instead
# when it can issue first. Offered seven idle cycles after a fixed receive
# that misses, it reaches the head in the cycle after that walk has left
# stage 7 and released its context; six and eight keep the sequence
# covered if the pipeline moves by a cycle.
CACHE_GAPS = (6, 7, 8)

# With res_ready low the output, skid and result registers hold three
# results, so a slice's twelve-entry reply queue is full after fifteen
# events. A lead of nine leaves its body pointers at entry 5 before the fill.
QUEUE_SLICE = 3
QUEUE_LEAD  = 9
QUEUE_FILL  = 15


def runner_tag(level, child):
    return child << (4 * (4 - level))


def runner_picks(case):
    # One source per level, half and triple in every slice. Removing the
    # oldest header leaves each node's oldest index to the runner-up, which
    # the any-tag receive of the same source then follows.
    keys = []
    for level in range(1, 5):
        for half in (0, 8):
            for triple in RUNNER_TRIPLES:
                keys.append([runner_tag(level, half + child) for child in triple])
    sources = [((n + 1) << 3) | slice_index for n in range(len(keys)) for slice_index in range(8)]
    tags = [key for key in keys for _ in range(8)]
    handles = [[order_handle(case.insert(src, key[rank])) for src, key in zip(sources, tags)]
               for rank in range(3)]
    for src, key, handle in zip(sources, tags, handles[0]):
        order_expect(case.receive(src, key[0]), MATCHED, handle)
    for rank in (1, 2):
        for src, handle in zip(sources, handles[rank]):
            order_expect(case.receive(src, 0, 0, 1), MATCHED, handle)
    case.drain()
    assert not case.model.live_headers()


def cache_after_walk(case, slice_index, gap):
    # X of slice k loses to W of the next slice and is cached. A fixed
    # receive of an empty key in slice k takes the lowest walk context, and
    # the next any-source receive answers from the cache when that walk has
    # freed it. The cached candidate must lock its source again in that
    # context, so the receive of X's key behind it waits for the verdict.
    src = (0x11 << 3) | slice_index
    winner = order_handle(case.insert((0x12 << 3) | ((slice_index + 1) % 8), 0x0031))
    first = order_handle(case.insert(src, 0x0032))
    second = order_handle(case.insert(src, 0x0032))
    case.drain()
    order_expect(order_any(case), MATCHED, winner)
    case.drain()
    case.gap(2)
    order_expect(case.receive((0x13 << 3) | slice_index, 0x0033), NO_MATCH)
    case.gap(gap)
    order_expect(order_any(case), MATCHED, first)
    order_expect(case.receive(src, 0x0032), MATCHED, second)
    order_clean(case)


def reply_queue_fill(case, slice_index, count):
    # Receives of absent keys echo their own fields, so every reply differs
    case.ready(1, 0)
    for n in range(count):
        order_expect(case.receive(((0x20 + n) << 3) | slice_index, 0x0044), NO_MATCH)
    case.gap(40)
    case.ready(0)
    case.drain()


# Walk context 11 of slice 1 is handed out only while the other eleven are
# in use: A and B, the slice's two oldest headers, held for two any-source
# receives, and ten requests that reach the slice in consecutive cycles as in
# the walks case. Slice 7 answers the first receive late, behind three
# receives of one key, so A's verdict comes after the tenth request has
# issued. That request, a fixed receive of X, the third oldest header, takes
# context 11, and its rewrite queues behind the two HDR fix passes of each of
# seven cancels. The third any-source receive walks from the root, which
# still names X, and must wait on that lock rather than take X again. The
# pause before the first receive moves A's verdict across the lock.
LOCK_SLICE    = 1
LOCK_HELD     = ((1, 0x0001), (2, 0x0002))
LOCK_TARGET   = (3, 0x0003)
LOCK_REMOVALS = (4, 5)
LOCK_CANCELS  = range(6, 13)
LOCK_TAG      = 0x0010
LOCK_BURST    = 3
LOCK_PAUSES   = range(9)


def lock_source(n):
    return (n << 3) | LOCK_SLICE


def context_eleven(case, pause):
    held = [order_handle(case.insert(lock_source(n), tag)) for n, tag in LOCK_HELD]
    target_src = lock_source(LOCK_TARGET[0])
    target = order_handle(case.insert(target_src, LOCK_TARGET[1]))
    successors = []
    for n in LOCK_REMOVALS:
        case.insert(lock_source(n), LOCK_TAG)
        successors.append(order_handle(case.insert(lock_source(n), LOCK_TAG)))
    middles = []
    for n in LOCK_CANCELS:
        case.insert(lock_source(n), LOCK_TAG)
        middles.append(order_handle(case.insert(lock_source(n), LOCK_TAG)))
        case.insert(lock_source(n), LOCK_TAG)
    for _ in range(LOCK_BURST):
        case.insert(ORDER_BURST_SOURCE, ORDER_BURST_TAG)
    case.drain()

    for _ in range(LOCK_BURST):
        order_expect(case.receive(ORDER_BURST_SOURCE, ORDER_BURST_TAG), MATCHED)
    if pause:
        case.gap(pause)
    for handle in held:
        order_expect(order_any(case), MATCHED, handle)
    for n in LOCK_REMOVALS:
        order_expect(case.receive(lock_source(n), LOCK_TAG), MATCHED)
    for handle in middles:
        order_expect(case.cancel_handle(handle), CANCELLED, handle)
    order_expect(case.receive(target_src, LOCK_TARGET[1]), MATCHED, target)
    order_expect(order_any(case), MATCHED, successors[0])
    order_clean(case)


def case_mutant_cases():
    case = Case("mutant_cases", 118)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    case.section("runner-up of every tag level and half, every slice")
    runner_picks(case)
    case.section("cached candidate answered as a walk frees its context, every slice")
    for slice_index in range(8):
        for gap in CACHE_GAPS:
            cache_after_walk(case, slice_index, gap)
    case.section(f"reply queue of slice {QUEUE_SLICE} full with its body pointers at entry 5")
    reply_queue_fill(case, QUEUE_SLICE, QUEUE_LEAD)
    reply_queue_fill(case, QUEUE_SLICE, QUEUE_FILL)
    case.section(f"lock of walk context 11 against a walk from the root, slice {LOCK_SLICE}")
    for pause in LOCK_PAUSES:
        case.comment(f"pause {pause}")
        context_eleven(case, pause)
    return case


RUNS.append(case_mutant_cases)


# -----------------------------------------------------------------------------
# Any-source receives behind an insert in flight
# -----------------------------------------------------------------------------
# The anysource run reads this file after its own (+also=anysource_inflight).
# A, the only header of its slice, is held for the verdict of the receive
# that took it, and B, a new source of the same slice, is inserted. The next
# any-source receive is answered with two offers while A's verdict is due,
# and must offer B although B's walk and write pass are still in flight.
# A busy slice answers the receive that took A late, behind fixed receives
# of one key that each wait for the lock of the one before, so that A's
# verdict comes after the next receive has started.

INFLIGHT_SEQUENCE = [
    (INSERT,  0x008, 0x0001, 0x000100, 0x0000),
    (RECEIVE, 0x000, 0x0000, 0x000200, 0x0000),
    (INSERT,  0x011, 0x0001, 0x000103, 0x0003),
    (RECEIVE, 0x000, 0x0000, 0x000201, 0x0000),
    (INSERT,  0x019, 0x0002, 0x000105, 0x0005),
    (RECEIVE, 0x000, 0x0000, 0x000202, 0x0000),
]

INFLIGHT_BUSY_TAG = 0x0077

# A is written before the receive that takes it arrives, so that receive
# walks at once rather than waiting for A's insert.
INFLIGHT_SETTLE = 20

# B's insert walk issues in cycle I. The next receive can be answered with
# two offers from I+1, and until I+10 the branch registered for A predates
# B's write pass.
INFLIGHT_GAPS = range(15)
INFLIGHT_PAUSES = range(11)
INFLIGHT_OFFSETS = (3, 6, 9)


def inflight_busy_slice(slice_index):
    return 3 if slice_index == 7 else 7


def inflight_busy_source(slice_index):
    return (0x3E << 3) | inflight_busy_slice(slice_index)


def inflight_busy(case, slice_index, busy):
    source = inflight_busy_source(slice_index)
    for _ in range(busy):
        case.insert(source, INFLIGHT_BUSY_TAG)
    case.drain()
    for _ in range(busy):
        order_expect(case.receive(source, INFLIGHT_BUSY_TAG), MATCHED)


def inflight_sequence(case):
    kinds = []
    for op, src, tag, handle, length in INFLIGHT_SEQUENCE:
        flag = int(op == RECEIVE)
        result = decode_result(case.event(encode_event(op, flag, flag, src, tag, handle, length)))
        kinds.append((result["kind"], result["src"]))
    assert kinds == [(STORED, 0x008), (MATCHED, 0x008), (STORED, 0x011), (MATCHED, 0x011),
                     (STORED, 0x019), (MATCHED, 0x019)]
    assert (result["handle"], result["info"]) == (0x000105, 0x0005)
    order_clean(case)


def inflight_shape(case, slice_index, position, gap):
    # The six events with their last two inserts in SLICE_INDEX, the first
    # in the slice below, and GAP idle cycles before event POSITION
    keys = [((0x01 << 3) | ((slice_index + 7) % 8), 0x0001), None,
            ((0x02 << 3) | slice_index, 0x0001), None,
            ((0x03 << 3) | slice_index, 0x0002), None]
    handles = []
    for index, key in enumerate(keys):
        if index == position and gap:
            case.gap(gap)
        if key is None:
            order_expect(order_any(case), MATCHED, handles[-1])
        else:
            handles.append(order_handle(case.insert(*key)))
    order_clean(case)


def inflight_between(case, slice_index, busy, pause, gap_insert, gap_receive, node=0,
                     younger=None):
    # B is inserted after the receive that takes A. A header of another
    # slice, inserted after B, is younger and must not win.
    inflight_busy(case, slice_index, busy)
    a = order_handle(case.insert((0x02 << 3) | slice_index, 0x0001))
    case.gap(INFLIGHT_SETTLE + pause)
    order_expect(order_any(case), MATCHED, a)
    if gap_insert:
        case.gap(gap_insert)
    b = order_handle(case.insert((node << 6) | (0x04 << 3) | slice_index, 0x0003))
    if younger is not None:
        case.insert((0x05 << 3) | younger, 0x0004)
    if gap_receive:
        case.gap(gap_receive)
    order_expect(order_any(case), MATCHED, b)
    order_clean(case)


def inflight_ahead(case, slice_index, busy, pause, gap):
    # B is inserted ahead of the receive that takes A. That receive holds A
    # at once only when A is still held from an earlier receive: G, the
    # oldest header, lies in the busy slice, and A is cancelled only when
    # G's late reply beats it. The receive that takes A is then answered
    # with two offers, and the next one starts as soon as A's cancel has
    # been taken, with B still in flight.
    g = order_handle(case.insert((0x06 << 3) | inflight_busy_slice(slice_index), 0x0001))
    a = order_handle(case.insert((0x02 << 3) | slice_index, 0x0001))
    inflight_busy(case, slice_index, busy)
    if pause:
        case.gap(pause)
    order_expect(order_any(case), MATCHED, g)
    if gap:
        case.gap(gap)
    b = order_handle(case.insert((0x04 << 3) | slice_index, 0x0003))
    order_expect(order_any(case), MATCHED, a)
    order_expect(order_any(case), MATCHED, b)
    order_clean(case)


def case_anysource_inflight():
    case = Case("anysource_inflight", 119)
    case.gaps(0)
    case.ready(0)
    case.drain()
    case.core_reset(2, 12)
    case.section("insert and any-source receive, three times in consecutive cycles")
    inflight_sequence(case)

    case.section("the same with a gap before one event")
    count = 0
    for position in range(1, 6):
        for gap in (1, 3, 6, 9, 12, 15):
            inflight_shape(case, (count + 1) % 8, position, gap)
            count += 1

    case.section("the same with results stalled")
    for slice_index, (low, high) in zip((2, 5, 6), ((4, 1), (12, 3), (40, 5))):
        case.ready(2, low, high)
        inflight_shape(case, slice_index, 0, 0)
        case.ready(0)

    # Every gap before B moves the cycle in which the second receive can
    # start, relative to B's walk, as does every gap before that receive.
    case.section("insert after the receive that takes the held header, gap before the insert")
    for gap in INFLIGHT_GAPS:
        inflight_between(case, gap % 8, 3, 0, gap, 0, node=9 * (gap % 2))
    case.section("insert after the receive that takes the held header, gap before the next receive")
    for gap in INFLIGHT_GAPS:
        inflight_between(case, (gap + 3) % 8, 3, 0, 4, gap, node=9 * (gap % 2))

    # A pause before the receive that takes A brings A's verdict earlier,
    # from after B's write pass to before the next receive can start.
    case.section("verdict of the held header moved across the next receive")
    count = 0
    for offset in INFLIGHT_OFFSETS:
        for pause in INFLIGHT_PAUSES:
            inflight_between(case, count % 8, 2, pause, offset, 0)
            count += 1

    case.section("younger header in another slice")
    for slice_index in range(8):
        inflight_between(case, slice_index, 3, 0, INFLIGHT_OFFSETS[slice_index % 3], 0,
                         younger=(slice_index + 1 + slice_index % 3) % 8)

    case.section("insert ahead of the receive that takes the held header")
    count = 0
    for busy, pause in ((1, 0), (2, 0), (2, 4), (2, 8), (2, 12)):
        for gap in range(8, 15):
            inflight_ahead(case, count % 8, busy, pause, gap)
            count += 1
    case.check_counters()
    return case


RUNS.append(case_anysource_inflight)


def main():
    global CASES
    if len(sys.argv) > 1:
        CASES = Path(sys.argv[1]).resolve()
    for run in RUNS:
        case = run()
        path = case.write()
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {case.events} events")


if __name__ == "__main__":
    main()
