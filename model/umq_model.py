# =============================================================================
# umq_model.py  Reference model of the match index
# =============================================================================

from collections import Counter, namedtuple
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

SLICES        = 8
ENTRIES       = 256
NODES         = 64
LEVELS        = 4
STAMP_MOD     = 1 << 24
AGE_LIMIT     = 1 << 23
COUNTER_MOD   = 1 << 32

OP_INSERT     = 0
OP_RECEIVE    = 1
OP_CANCEL     = 2
OP_RESERVED   = 3

KIND_STORED    = 0
KIND_REFUSED   = 1
KIND_MATCHED   = 2
KIND_NO_MATCH  = 3
KIND_CANCELLED = 4
KIND_NOT_FOUND = 5
KIND_SPILL     = 6
KIND_ERROR     = 7

KIND_NAMES = {
    KIND_STORED:    "stored",
    KIND_REFUSED:   "refused",
    KIND_MATCHED:   "matched",
    KIND_NO_MATCH:  "no match",
    KIND_CANCELLED: "cancelled",
    KIND_NOT_FOUND: "not found",
    KIND_SPILL:     "aged spill",
    KIND_ERROR:     "error",
}

Header = namedtuple("Header", "slice entry src tag handle len stamp")

# -----------------------------------------------------------------------------
# Event and result words
# -----------------------------------------------------------------------------

Event = namedtuple("Event", "op any_src any_tag src tag handle len")

EVENT_FIELDS = (
    # name      lsb  width
    ("op",      70,  2),
    ("any_src", 69,  1),
    ("any_tag", 68,  1),
    ("src",     56,  12),
    ("tag",     40,  16),
    ("handle",  16,  24),
    ("len",     0,   16),
)

RESULT_FIELDS = (
    ("kind",    61,  3),
    ("src",     40,  12),
    ("handle",  16,  24),
    ("info",    0,   16),
)


def _pack(fields, values):
    word = 0
    for name, lsb, width in fields:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
    return word


def _unpack(fields, word, width):
    if not 0 <= word < (1 << width):
        raise ValueError(f"word {word:#x} does not fit in {width} bits")
    return {name: (word >> lsb) & ((1 << size) - 1) for name, lsb, size in fields}


def encode_event(op, any_src=0, any_tag=0, src=0, tag=0, handle=0, length=0):
    return _pack(EVENT_FIELDS, dict(op=op, any_src=any_src, any_tag=any_tag, src=src,
                                    tag=tag, handle=handle, len=length))


def decode_event(word):
    return Event(**_unpack(EVENT_FIELDS, word, 72))


def encode_result(kind, src, handle, info):
    return _pack(RESULT_FIELDS, dict(kind=kind, src=src, handle=handle, info=info))


def decode_result(word):
    return _unpack(RESULT_FIELDS, word, 64)


# -----------------------------------------------------------------------------
# Stamp order
# -----------------------------------------------------------------------------

def stamp_older(a, b):
    return 0 < (b - a) % STAMP_MOD < AGE_LIMIT


def node_prefix(level, src, tag):
    # Level 1 is the source alone, and each further level adds the next tag nibble.
    return (src, tag >> (20 - 4 * level))


@dataclass
class _Stored:
    entry: int
    src: int
    tag: int
    handle: int
    length: int
    stamp: int
    sequence: int


def _older(a, b):
    # Equal stamps only arise after a count load; arrival order decides then.
    if a.stamp != b.stamp:
        return stamp_older(a.stamp, b.stamp)
    return a.sequence < b.sequence


def _oldest(candidates):
    best = None
    for slice_index, header in candidates:
        if best is None or _older(header, best[1]):
            best = (slice_index, header)
    return best


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class UmqModel:

    def __init__(self):
        self.slice_enable = (1 << SLICES) - 1
        self.reset()

    def reset(self):
        self.slices = [dict() for _ in range(SLICES)]
        self.nodes = [[Counter() for _ in range(LEVELS)] for _ in range(SLICES)]
        self.held = [None for _ in range(SLICES)]
        self.arrival = 0
        self.sequence = 0
        self.count = {name: 0 for name in self._counter_names()}

    @staticmethod
    def _counter_names():
        names = ["EV_INSERT", "EV_RECEIVE", "EV_CANCEL", "EV_RESERVED"]
        return names + [f"RES_KIND{k}" for k in range(8)]

    def set_slice_enable(self, mask):
        self.slice_enable = mask & ((1 << SLICES) - 1)

    def load_count(self, value):
        self.arrival = value % STAMP_MOD

    # events

    def event(self, word):
        event = decode_event(word)
        self._tally(("EV_INSERT", "EV_RECEIVE", "EV_CANCEL", "EV_RESERVED")[event.op])

        spills = []
        flagged = event.any_src or event.any_tag
        if event.op == OP_RESERVED or (event.op != OP_RECEIVE and flagged):
            result = self._answer(KIND_ERROR, event)
        elif event.op == OP_INSERT:
            stamp = self.arrival
            self.arrival = (stamp + 1) % STAMP_MOD
            spills = self._age(stamp)
            result = self._insert(event, stamp)
        elif event.op == OP_RECEIVE:
            if event.any_src:
                self._release_held()
            result = self._receive(event)
        else:
            result = self._cancel(event)

        for word_out in spills + [result]:
            self._tally(f"RES_KIND{word_out >> 61}")
        return spills, result

    def _tally(self, name):
        self.count[name] = (self.count[name] + 1) % COUNTER_MOD

    @staticmethod
    def _answer(kind, event):
        return encode_result(kind, event.src, event.handle, event.len)

    @staticmethod
    def _report(kind, header):
        return encode_result(kind, header.src, header.handle, header.length)

    def _age(self, stamp):
        # Each slice gives up its oldest header while that one is 2^23 or more
        # behind the stamp. The order of spills ahead of one insert is free;
        # here they come by slice, then oldest first.
        spills = []
        for slice_index, headers in enumerate(self.slices):
            while headers:
                oldest = None
                for header in headers.values():
                    if oldest is None or _older(header, oldest):
                        oldest = header
                if (stamp - oldest.stamp) % STAMP_MOD < AGE_LIMIT:
                    break
                self._remove(slice_index, oldest)
                spills.append(self._report(KIND_SPILL, oldest))
        return spills

    def _insert(self, event, stamp):
        slice_index = event.src % SLICES
        headers = self.slices[slice_index]
        nodes = self.nodes[slice_index]
        path = [node_prefix(level, event.src, event.tag) for level in range(1, LEVELS + 1)]

        held = self.held[slice_index]
        held_entry = None if held is None else held[0].entry
        taken = len(headers) + (held is not None)
        refused = not (self.slice_enable >> slice_index) & 1 or taken >= ENTRIES
        for level, (in_use, prefix) in enumerate(zip(nodes, path), start=1):
            if prefix not in in_use and len(in_use) + self._held_nodes(slice_index, level) >= NODES:
                refused = True
        if refused:
            return self._answer(KIND_REFUSED, event)

        entry = next(e for e in range(ENTRIES) if e not in headers and e != held_entry)
        headers[entry] = _Stored(entry, event.src, event.tag, event.handle, event.len,
                                 stamp, self.sequence)
        self.sequence += 1
        for in_use, prefix in zip(nodes, path):
            in_use[prefix] += 1
        return encode_result(KIND_STORED, event.src, event.handle, (entry << 8) | (stamp & 0xFF))

    def _receive(self, event):
        if event.any_src:
            searched = range(SLICES)
        else:
            searched = [event.src % SLICES]

        candidates = []
        for slice_index in searched:
            for header in self.slices[slice_index].values():
                if not event.any_src and header.src != event.src:
                    continue
                if not event.any_tag and header.tag != event.tag:
                    continue
                candidates.append((slice_index, header))

        best = _oldest(candidates)
        if best is None:
            return self._answer(KIND_NO_MATCH, event)
        slice_index, header = best
        if event.any_src:
            self._take(slice_index, header)
        else:
            self._remove(slice_index, header)
        return self._report(KIND_MATCHED, header)

    def _cancel(self, event):
        slice_index = event.src % SLICES
        header = self.slices[slice_index].get(event.len >> 8)
        if (header is None or header.src != event.src or header.tag != event.tag
                or header.handle != event.handle or (header.stamp & 0xFF) != (event.len & 0xFF)):
            return self._answer(KIND_NOT_FOUND, event)
        self._remove(slice_index, header)
        return self._report(KIND_CANCELLED, header)

    def _take(self, slice_index, header):
        # An any-source match leaves its entry, and the nodes that it alone
        # used, taken until the next any-source receive, because the slice
        # learns the verdict late. Those nodes no longer serve any path.
        del self.slices[slice_index][header.entry]
        emptied = self._free_nodes(slice_index, header)
        self.held[slice_index] = (header, emptied)

    def _release_held(self):
        for slice_index in range(SLICES):
            self.held[slice_index] = None

    def _held_nodes(self, slice_index, level):
        held = self.held[slice_index]
        return 0 if held is None else held[1].count(level)

    def _remove(self, slice_index, header):
        del self.slices[slice_index][header.entry]
        self._free_nodes(slice_index, header)

    def _free_nodes(self, slice_index, header):
        emptied = []
        for level, in_use in enumerate(self.nodes[slice_index], start=1):
            prefix = node_prefix(level, header.src, header.tag)
            in_use[prefix] -= 1
            if in_use[prefix] == 0:
                del in_use[prefix]
                emptied.append(level)
        return emptied

    # observation

    def counters(self):
        values = dict(self.count)
        values["ARRIVAL"] = self.arrival
        for slice_index, headers in enumerate(self.slices):
            values[f"OCC{slice_index}"] = len(headers)
        return values

    def live_headers(self):
        return [Header(slice_index, h.entry, h.src, h.tag, h.handle, h.length, h.stamp)
                for slice_index, headers in enumerate(self.slices)
                for h in sorted(headers.values(), key=lambda h: h.entry)]

    def free_nodes(self, slice_index):
        free = [NODES - len(in_use) - self._held_nodes(slice_index, level)
                for level, in_use in enumerate(self.nodes[slice_index], start=1)]
        held = self.held[slice_index] is not None
        return tuple(free) + (ENTRIES - len(self.slices[slice_index]) - held,)
