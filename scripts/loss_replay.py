#!/usr/bin/env python3
# ===========================================================================
# loss_replay.py  Pass counts and issue replays of the sustained run
# ===========================================================================

import argparse
import collections

WALK, PROBE, REWRITE, INSERT, FIX, REFRESH = 1, 2, 3, 4, 5, 6
PASS_NAMES = {WALK: "walk", PROBE: "probe", REWRITE: "rewrite", INSERT: "insert", FIX: "fix",
              REFRESH: "refresh"}
OP_INSERT, OP_RECEIVE, OP_ANY, OP_CANCEL, OP_SPILL = 0, 1, 2, 3, 4

SET_ALL = 0b111111
SET_HEADER = 0b100000
MACRO_NAMES = ["SRC", "T1", "T2", "T3", "T4", "HDR"]
SLICES = 8
FIRST_EVENT = 1601
LAST_EVENT = 11600
REQUEST_DELAY = 3
REPLY_DELAY = 2
ORDER = 64
CREDITS = 8
UNREDUCED = 4
WALKS = 12
QUEUE = 4


def set_name(bits):
    if bits == 0:
        return "none"
    return "+".join(name for index, name in enumerate(MACRO_NAMES) if bits >> index & 1)


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

class Request:
    def __init__(self, slice_index, arrival, op, src):
        self.slice_index = slice_index
        self.arrival = arrival
        self.op = op
        self.source = src >> 3
        self.walks = []
        self.passes = []
        self.cached = None
        self.kind = None
        self.hold = 0
        self.reply = None
        self.commit = None
        self.any_number = None
        self.candidate_source = None
        self.lowest_free = None
        self.hold_entry = None
        self.event = None
        self.advance = None
        self.kept = False

    def offered(self):
        """Answered with two offers (release 1.1 traces only)."""
        return self.cached is None and bool(self.walks) and self.walks[-1]["offer"] == 1


class Trace:
    def __init__(self, path):
        self.window = [0, 0]
        self.requests = [[] for _ in range(SLICES)]
        self.any_requests = [[] for _ in range(SLICES)]
        self.offers = [[] for _ in range(SLICES)]
        self.events = []
        events = [[] for _ in range(SLICES)]
        order = {"A": 0, "N": 1, "I": 2, "C": 3, "D": 4, "X": 5, "H": 6, "R": 7, "V": 8, "S": 9, "O": 10,
                 "K": 11}
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                tag = fields[0]
                cycle = int(fields[1])
                if tag == "W":
                    self.window[0 if fields[2] == "start" else 1] = cycle
                elif tag == "E":
                    self.events.append((cycle, int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
                elif tag not in "FUGMT":
                    events[int(fields[2])].append((cycle, order[tag], tag, [int(x) for x in fields[3:]]))
        for k in range(SLICES):
            events[k].sort(key=lambda event: (event[0], event[1]))
            self.extract(k, events[k])
        self.event_requests = []
        taken = [0] * SLICES
        for cycle, target, insert, any_source, spill in self.events:
            if spill:
                raise SystemExit("loss_replay: the run issues spills, which the replay does not model")
            chosen = []
            for k in (range(SLICES) if any_source else [target]):
                request = self.requests[k][taken[k]]
                request.event = len(self.event_requests)
                taken[k] += 1
                chosen.append(request)
            self.event_requests.append(chosen)

    def extract(self, k, events):
        requests = self.requests[k]
        owner = {}
        advanced = 0
        replied = 0
        verdicts = 0
        arrivals_any = 0
        issued_at = {}
        last_candidate = None
        for cycle, _, tag, values in events:
            if tag == "A":
                request = Request(k, cycle, values[0], values[2])
                if request.op == OP_ANY:
                    request.any_number = arrivals_any
                    arrivals_any += 1
                    self.any_requests[k].append(request)
                requests.append(request)
            elif tag == "N":
                requests[advanced].lowest_free = values[0] if values[1] else -1
            elif tag == "I":
                kind, op, context, source, head, first, second, source_write, last, new_from, chain, urgent = \
                    values[:12]
                record = {"cycle": cycle, "pass": kind, "op": op, "context": context, "source": source,
                          "first": first, "second": second, "source_write": source_write, "last": last,
                          "new_from": new_from, "chain": chain, "urgent": urgent, "silent": 0,
                          "offer": values[12] if len(values) > 12 else 0}
                issued_at[cycle] = record
                if kind == WALK and head:
                    request = requests[advanced]
                    request.walks.append(record)
                    owner[context] = request
                    if op == OP_ANY:
                        request.candidate_source = source
                else:
                    owner[context].passes.append(record)
            elif tag == "C":
                request = requests[advanced]
                request.cached = cycle
                request.candidate_source = last_candidate
                owner[values[0]] = request
            elif tag == "D":
                requests[advanced].advance = cycle
                advanced += 1
            elif tag == "H":
                request = owner[values[0]]
                if values[1]:
                    request.hold_entry = values[2]
                    last_candidate = request.candidate_source
            elif tag == "R":
                request = requests[replied]
                request.kind = values[0]
                request.hold = values[1]
                request.reply = cycle
                replied += 1
            elif tag == "V":
                request = self.any_requests[k][verdicts]
                request.commit = values[1] if values[0] else None
                verdicts += 1
            elif tag == "S":
                record = issued_at.get(cycle - 2)
                if record is not None:
                    record["silent"] = values[0]
            elif tag == "O":
                self.offers[k].append((cycle, values[0], values[1]))
            elif tag == "K":
                # The held candidate lost while the next receive had two
                # offers, and now stands for that receive
                request = self.any_requests[k][verdicts]
                request.kept = True
                owner[values[0]] = request

    def in_window(self, request):
        return FIRST_EVENT <= request.event + 1 <= LAST_EVENT

    def any_in_window(self):
        return sum(1 for request in self.any_requests[0] if self.in_window(request))



# ---------------------------------------------------------------------------
# Spine verdicts
# ---------------------------------------------------------------------------

UP_DELAY = 2
DOWN_DELAY = 2


def beats(a, b):
    """Stamp a is older than b, or equal, as the spine compares them."""
    return not ((b - a) & 0xFFFFFF) >> 23


class SpineVerdicts:
    """Candidate queues, early cancels and the reduction, cycle by cycle,
    on the offers of the measured run placed at replayed reply times."""

    def __init__(self, offers):
        self.offers = offers
        self.arrival = [dict() for _ in range(SLICES)]
        self.receive = 0
        self.sent = [False] * SLICES
        self.fires = []

    def offer(self, k, number, cycle):
        self.arrival[k][number] = cycle + UP_DELAY

    def step(self, cycle):
        """Verdicts decided in this cycle, as (slice, number, cycle at the
        slice, commit)."""
        j = self.receive
        present = [self.arrival[k].get(j, cycle) < cycle for k in range(SLICES)]
        if self.fires:
            present = [ready and cycle > self.fires[-1] for ready in present]
        offer = [j < len(self.offers[k]) and self.offers[k][j][1] for k in range(SLICES)]
        stamp = [self.offers[k][j][2] if j < len(self.offers[k]) else 0 for k in range(SLICES)]
        candidate = [present[k] and offer[k] for k in range(SLICES)]
        beaten = [any(candidate[i] and not beats(stamp[k], stamp[i]) for i in range(SLICES) if i != k)
                  for k in range(SLICES)]
        results = []
        if all(present):
            for k in range(SLICES):
                if not self.sent[k]:
                    results.append((k, j, cycle + 1 + DOWN_DELAY, int(candidate[k] and not beaten[k])))
            self.sent = [False] * SLICES
            self.fires.append(cycle)
            self.receive += 1
            return results
        for k in range(SLICES):
            if present[k] and not self.sent[k] and (not offer[k] or beaten[k]):
                results.append((k, j, cycle + 1 + DOWN_DELAY, 0))
                self.sent[k] = True
        return results


# ---------------------------------------------------------------------------
# Passes by request kind and by macros
# ---------------------------------------------------------------------------

KINDS = [
    ("insert, new source", lambda r: r.op == OP_INSERT and r.kind == 0 and r.passes[0]["new_from"] == 1),
    ("insert, new chain", lambda r: r.op == OP_INSERT and r.kind == 0 and r.passes[0]["new_from"] > 1
     and not r.passes[0]["chain"]),
    ("insert, existing chain", lambda r: r.op == OP_INSERT and r.kind == 0 and r.passes[0]["chain"]),
    ("insert refused", lambda r: r.op == OP_INSERT and r.kind == 1),
    ("fixed receive matched", lambda r: r.op == OP_RECEIVE and r.kind == 2),
    ("fixed receive no match", lambda r: r.op == OP_RECEIVE and r.kind == 3),
    ("any-source walk won", lambda r: r.op == OP_ANY and r.cached is None and not r.offered() and r.commit == 1),
    ("any-source walk lost", lambda r: r.op == OP_ANY and r.cached is None and not r.offered() and r.commit == 0),
    ("any-source two offers, B won", lambda r: r.op == OP_ANY and r.offered() and not r.kept and r.commit == 1),
    ("any-source two offers, B lost", lambda r: r.op == OP_ANY and r.offered() and not r.kept and r.commit == 0),
    ("any-source two offers, A won", lambda r: r.op == OP_ANY and r.offered() and r.kept and r.commit == 1),
    ("any-source two offers, A lost", lambda r: r.op == OP_ANY and r.offered() and r.kept and r.commit == 0),
    ("any-source cache won", lambda r: r.op == OP_ANY and r.cached is not None and r.commit == 1),
    ("any-source cache lost", lambda r: r.op == OP_ANY and r.cached is not None and r.commit == 0),
    ("any-source no match", lambda r: r.op == OP_ANY and r.kind == 3 and not r.kept),
    ("cancel found", lambda r: r.op == OP_CANCEL and r.kind == 4),
    ("cancel not found", lambda r: r.op == OP_CANCEL and r.kind == 5),
    ("spill removed", lambda r: r.op == OP_SPILL and r.kind == 6),
    ("spill kept", lambda r: r.op == OP_SPILL and r.kind != 6),
]


def pass_counts(requests):
    counts = collections.Counter()
    for request in requests:
        for record in request.walks:
            counts[WALK] += 1
        for record in request.passes:
            # A walk issued for a context's later pass is the refresh walk
            # of a promoted second offer
            counts[REFRESH if record["pass"] == WALK else record["pass"]] += 1
    return counts


def report_passes(trace):
    window = [[r for r in trace.requests[k] if trace.in_window(r)] for k in range(SLICES)]
    for name, test in KINDS:
        for k in list(range(SLICES)) + ["all"]:
            chosen = [r for r in (sum(window, []) if k == "all" else window[k]) if test(r)]
            if not chosen:
                continue
            counts = pass_counts(chosen)
            line = "LOSS passes %-24s slice %-3s requests %5d" % (name, k, len(chosen))
            for kind in (WALK, PROBE, REWRITE, INSERT, FIX, REFRESH):
                line += " %s %.3f" % (PASS_NAMES[kind], counts[kind] / len(chosen))
            line += " all %.3f" % (sum(counts.values()) / len(chosen))
            print(line)
    for k in list(range(SLICES)) + ["all"]:
        chosen = sum(window, []) if k == "all" else window[k]
        counts = pass_counts(chosen)
        print("LOSS passes %-24s slice %-3s requests %5d passes %6d per request %.3f per any-source receive %.2f"
              % ("every request", k, len(chosen), sum(counts.values()),
                 sum(counts.values()) / len(chosen), sum(counts.values()) / trace.any_in_window()))


def report_macros(trace):
    shares = collections.Counter()
    total = 0
    reads_header = 0
    uses_header = 0
    for k in range(SLICES):
        for request in trace.requests[k]:
            if not trace.in_window(request):
                continue
            for record in request.walks + request.passes:
                shares[(record["pass"], record["first"], record["second"])] += 1
                total += 1
                reads_header += bool(record["first"] & SET_HEADER)
                uses_header += bool(record["second"] & SET_HEADER)
    for (kind, first, second), count in sorted(shares.items(), key=lambda item: -item[1]):
        print("LOSS macros %-8s first %-22s second %-22s %6d passes %5.1f%%"
              % (PASS_NAMES[kind], set_name(first), set_name(second), count, 100.0 * count / total))
    print("LOSS macros HDR read in the first cycle %.1f%%, HDR in the second cycle %.1f%% of %d passes"
          % (100.0 * reads_header / total, 100.0 * uses_header / total, total))




# ---------------------------------------------------------------------------
# Issue replay
# ---------------------------------------------------------------------------

class Options:
    def __init__(self, name, rule="now", priority="fifo", insert_in_walk=False, two_offers=False,
                 credits=CREDITS, header_free=False, unreduced=UNREDUCED, queue=QUEUE):
        self.name = name
        self.queue = queue
        self.unreduced = unreduced
        self.credits = credits
        self.header_free = header_free
        self.rule = rule
        self.priority = priority
        self.insert_in_walk = insert_in_walk
        self.two_offers = two_offers


class Context:
    def __init__(self, request, source, passes):
        self.request = request
        self.source = source
        self.locked = True
        self.passes = [dict(record) for record in passes]


class Walk:
    def __init__(self, cycle, request, context, second, root):
        self.cycle = cycle
        self.request = request
        self.context = context
        self.second = second
        self.root = root
        self.source = context.source
        self.dropped = False
        self.second_offer = False


class SliceReplay:
    def __init__(self, k, requests, options, spine):
        self.k = k
        self.requests = requests
        self.options = options
        self.spine = spine
        self.head = 0
        self.walks = {}
        self.last_cycle = -10
        self.last_second = 0
        self.last_walk = -10
        self.contexts = []
        self.queue = []
        self.hold = None
        self.hold_commit = False
        self.hold_source = None
        self.cache_valid = False
        self.cache_change = []
        self.retry_source = None
        self.unsettled = set()
        self.pending = collections.defaultdict(list)
        self.verdict_queue = collections.deque()
        self.verdict_arrival = {}
        self.start = {}
        self.attempts = collections.Counter()
        self.head_time = {}
        self.head_wait = collections.Counter()
        self.issue_count = collections.Counter()
        self.verdict_taken = False
        self.head_now = None
        self.arrival = {}
        self.reply = {}
        self.second = None
        self.refresh_due = False
        self.insert_wait_entry = None
        self.second_issues = 0
        self.refresh_issues = 0

    def later(self, cycle, action):
        self.pending[cycle].append(action)

    def locked(self, source, own=None):
        return any(context.locked and context.source == source and context is not own
                   for context in self.contexts)

    def walks_between(self, first, last):
        """Walks issued in cycles first to last; a walk dropped in stage 2
        leaves the pipeline there."""
        now = last + 1
        return [self.walks[c] for c in range(first, last + 1)
                if c in self.walks and not (self.walks[c].dropped and now - c > 2)]

    def collides(self, cycle, first):
        if self.last_cycle != cycle - 1:
            return False
        if self.options.rule == "now":
            return True
        second = self.last_second
        if self.options.header_free and self.last_walk == cycle - 1:
            second &= ~SET_HEADER
        return bool(second & first)

    def unsettle(self, first, last):
        self.unsettled.update(range(first, last + 1))

    def plan(self, request):
        """Passes that follow the walk and the walk's second-cycle set. An
        insert that writes its nodes in its own walk keeps only the HDR
        passes of an existing chain, and may write every macro."""
        passes = request.passes
        second = SET_HEADER
        source_write = False
        if self.options.insert_in_walk and request.op == OP_INSERT:
            second = SET_ALL
            if passes and passes[0]["pass"] == INSERT and not passes[0]["chain"]:
                source_write = bool(passes[0]["source_write"])
                passes = passes[1:]
        return passes, second, source_write

    # ------------------------------------------------------------------
    # Issue of walks and passes
    # ------------------------------------------------------------------

    def issue_walk(self, cycle, request):
        root = request.op == OP_ANY
        passes, second, source_write = self.plan(request)
        source = request.source
        if root:
            # Each attempt of a walk from the root reads the source that the
            # measured attempt of the same number read; the one that passes
            # its lock check holds the measured candidate.
            attempt = self.attempts[request]
            self.attempts[request] += 1
            if attempt < len(request.walks):
                source = request.walks[attempt]["source"]
            else:
                source = request.candidate_source
        context = Context(request, source, passes)
        self.later(cycle + 1, lambda: self.contexts.append(context))
        walk = Walk(cycle, request, context, SET_HEADER if root else second, root)
        self.walks[cycle] = walk
        self.last_cycle = cycle
        self.last_walk = cycle
        self.last_second = walk.second
        self.issue_count[WALK] += 1
        if walk.source == self.hold_source:
            self.cache_change.append((2, False))
        if root:
            self.retry_source = None
            return
        self.start[request] = cycle
        self.head += 1
        if source_write:
            self.unsettle(cycle + 2, cycle + 5)
        self.later(cycle + 7, lambda: self.walk_reply(cycle + 7, walk))

    def issue_pass(self, cycle, context, urgent):
        record = context.passes.pop(0)
        self.last_cycle = cycle
        self.last_second = record["second"]
        self.issue_count[record["pass"]] += 1
        if record["source_write"] and not record["silent"]:
            self.unsettle(cycle + 2, cycle + 5)
        if context.passes:
            return

        def unlock():
            context.locked = False
            if urgent:
                self.hold = None
                self.hold_commit = False
                if self.second is not None and self.second["promote"] and self.second["filed"]:
                    self.promote()
            else:
                self.queue.remove(context)
        self.later(cycle + 1, unlock)
        self.later(cycle + 8, lambda: self.contexts.remove(context))

    def stage_two(self, cycle):
        """Lock check of a walk from the root; returns the walk when it
        passes, so that its request leaves the head at the edge."""
        walk = self.walks.get(cycle - 2)
        if walk is None:
            return None
        if walk.source == self.hold_source:
            self.cache_change.append((0, False))
        if not walk.root:
            return None
        if walk.second_offer:
            return self.second_check(cycle, walk)
        if self.locked(walk.source, walk.context):
            walk.dropped = True
            self.later(cycle + 1, lambda: self.contexts.remove(walk.context))
            self.retry_source = walk.source
            return None
        self.start[walk.request] = walk.cycle
        walk.context.source = walk.request.candidate_source
        walk.source = walk.context.source

        def advance():
            self.head += 1
        self.later(cycle + 1, advance)
        self.unsettle(cycle + 1, cycle + 3)
        self.later(walk.cycle + 7, lambda: self.walk_reply(walk.cycle + 7, walk))
        return walk

    def walk_reply(self, cycle, walk):
        request = walk.request
        context = walk.context
        self.reply[request] = cycle
        if request.op == OP_ANY:
            self.verdict_queue.append(request)
            self.spine.offer(self.k, request.any_number, cycle)
            if not request.hold:
                self.later(cycle + 1, lambda: self.contexts.remove(context))
                return

            def file():
                self.hold = context
                self.hold_commit = False
                self.hold_source = context.source
            self.later(cycle + 4, file)
            return
        if context.passes:
            self.later(cycle + 4, lambda: self.queue.append(context))
        else:
            def finish():
                context.locked = False
                self.contexts.remove(context)
            self.later(cycle + 1, finish)

    def cache_reply(self, cycle, request):
        self.reply[request] = cycle
        context = Context(request, self.hold_source, request.passes)
        self.start[request] = cycle
        self.head += 1
        self.verdict_queue.append(request)
        self.spine.offer(self.k, request.any_number, cycle)
        self.cache_change.append((2, False))

        def take():
            self.contexts.append(context)
            self.hold = context
            self.hold_commit = False
        self.later(cycle + 1, take)

    def take_verdict(self, cycle):
        """Verdict at the head of the queue, taken once it has arrived and
        its candidate is filed; True for a commit taken in this cycle."""
        if not self.verdict_queue:
            return False
        request = self.verdict_queue[0]
        arrival = self.verdict_arrival.get(request.any_number)
        if arrival is None or arrival[0] > cycle:
            return False
        if not request.hold:
            self.verdict_queue.popleft()
            self.verdict_taken = True
            return False
        if self.hold is None or self.hold.request is not request or self.refresh_due is not False:
            return False
        self.verdict_queue.popleft()
        self.verdict_taken = True
        second = self.second
        if second is not None:
            self.insert_wait_entry = None
        if arrival[1]:
            self.hold_commit = True
            if second is not None:
                second["promote"] = True
            return True
        context = self.hold
        if second is not None:
            # The held candidate stays, now for the receive that got two
            # offers, and the second offer is dropped
            context.request = second["request"]
            context.passes = [dict(record) for record in second["request"].passes]
            second["drop"] = True
            self.later(cycle + 1, lambda: self.second_filed(None))
            return False

        def cancel():
            self.hold = None
            context.locked = False
            self.contexts.remove(context)
        self.later(cycle + 1, cancel)
        self.cache_change.append((1, True))
        return False

    # ------------------------------------------------------------------
    # Two offers
    # ------------------------------------------------------------------

    def can_offer_two(self):
        return (self.options.two_offers and self.hold is not None and not self.hold_commit
                and not self.verdict_taken and self.second is None and self.refresh_due is False
                and self.hold.request.op == OP_ANY)

    def issue_second(self, cycle, request):
        """Second-offer walk of an any-source receive while the held
        candidate's verdict is due. The second offer is the receive's
        measured candidate where the held one wins, and is not known where
        it loses."""
        held = self.hold.request
        wins = held.commit == 1
        source = request.candidate_source if wins else None
        context = Context(request, source, request.passes if wins else [])
        self.later(cycle + 1, lambda: self.contexts.append(context))
        walk = Walk(cycle, request, context, SET_HEADER, True)
        walk.second_offer = True
        self.walks[cycle] = walk
        self.last_cycle = cycle
        self.last_walk = cycle
        self.last_second = walk.second
        self.issue_count[WALK] += 1
        self.second_issues += 1
        self.retry_source = None
        self.second = {"context": context, "request": request, "held": self.hold, "filed": False,
                       "promote": False, "drop": False, "same": wins and source == self.hold.source}
        self.insert_wait_entry = held.hold_entry

    def second_check(self, cycle, walk):
        second = self.second
        if second is None or second["context"] is not walk.context:
            return None
        # The held candidate's own lock does not count
        if any(context.locked and context.source == walk.source and context is not walk.context
               and context is not second["held"] for context in self.contexts):
            walk.dropped = True
            self.later(cycle + 1, lambda: self.contexts.remove(walk.context))
            self.retry_source = walk.source
            self.second = None
            self.insert_wait_entry = None
            return None
        self.start[walk.request] = walk.cycle

        def advance():
            self.head += 1
        self.later(cycle + 1, advance)

        def reply():
            self.reply[walk.request] = walk.cycle + 7
            self.verdict_queue.append(walk.request)
            self.spine.offer(self.k, walk.request.any_number, walk.cycle + 7)
        self.later(walk.cycle + 7, reply)
        self.later(walk.cycle + 11, lambda: self.second_filed(walk.context))
        return walk

    def second_filed(self, context):
        second = self.second
        if second is None:
            return
        if context is not None:
            second["filed"] = True
        if not second["filed"]:
            return
        if second["drop"]:
            second["context"].locked = False
            if second["context"] in self.contexts:
                self.contexts.remove(second["context"])
            self.second = None
        elif second["promote"] and self.hold is None:
            self.promote()

    def promote(self):
        second = self.second
        self.second = None
        self.hold = second["context"]
        self.hold_commit = False
        self.hold_source = second["context"].source
        if second["same"]:
            self.refresh_due = True

    def issue_refresh(self, cycle):
        context = self.hold
        walk = Walk(cycle, context.request, context, SET_HEADER, False)
        self.walks[cycle] = walk
        self.last_cycle = cycle
        self.last_walk = cycle
        self.last_second = walk.second
        self.issue_count[WALK] += 1
        self.refresh_issues += 1
        self.refresh_due = None

        def filed():
            self.refresh_due = False
        self.later(cycle + 11, filed)

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------

    def step(self, cycle, record):
        for action in self.pending.pop(cycle, []):
            action()
        self.cache_change = []
        self.verdict_taken = False
        self.stage_two(cycle)
        commit_now = self.take_verdict(cycle)

        request = self.requests[self.head] if self.head < len(self.requests) else None
        if request is not None and (self.arrival.get(request, cycle + 1) > cycle or request in self.start):
            request = None
        if request is not None and request not in self.head_time:
            self.head_time[request] = cycle

        walks_in_flight = len(self.walks_between(cycle - 10, cycle - 1))
        queue_room = len(self.queue) + walks_in_flight < self.options.queue
        root_checking = any(walk.root for walk in self.walks_between(cycle - 2, cycle - 2))
        context_free = len(self.contexts) < WALKS
        replies_due = bool(self.walks_between(cycle - 7, cycle - 1))
        any_in_flight = any(walk.root for walk in self.walks_between(cycle - 10, cycle - 1))
        hold_source_walk = any(walk.source == self.hold_source for walk in self.walks_between(cycle - 2, cycle - 1))
        settled = cycle not in self.unsettled

        cached = (request is not None and request.op == OP_ANY and self.cache_valid
                  and not hold_source_walk and not replies_due and context_free)

        # Conditions of the head other than the issue slot
        cause = None
        if request is not None and not cached:
            if root_checking:
                cause = "stages 1 and 2 held"
            elif not queue_room:
                cause = "pass queue room"
            elif request.op == OP_ANY:
                if self.can_offer_two():
                    if not settled:
                        cause = "root settling"
                    elif self.retry_source is not None and self.locked(self.retry_source):
                        cause = "root walk retry behind a lock"
                    elif not context_free:
                        cause = "walk contexts"
                elif self.hold is not None or self.second is not None or self.refresh_due is not False:
                    cause = "verdict wait"
                elif any_in_flight:
                    cause = "previous any-source walk in flight"
                elif not settled:
                    cause = "root settling"
                elif self.retry_source is not None and self.locked(self.retry_source):
                    cause = "root walk retry behind a lock"
                elif not context_free:
                    cause = "walk contexts"
                if cause is not None and self.cache_valid and not hold_source_walk and replies_due:
                    cause = "cached reply waiting for older replies"
            elif self.locked(request.source):
                if self.hold is not None and self.hold_source == request.source:
                    cause = "source lock of the held candidate"
                else:
                    cause = "source lock of another walk"
            elif not context_free:
                cause = "walk contexts"
            elif request.op == OP_INSERT and self.insert_wait_entry is not None \
                    and (request.lowest_free is None or request.lowest_free < 0
                         or self.insert_wait_entry < request.lowest_free):
                cause = "insert wait behind two offers"

        # Candidates for the issue slot in priority order
        candidates = []
        if self.hold is not None and (self.hold_commit or commit_now) and self.hold.passes \
                and self.refresh_due is False:
            candidates.append(("pass", self.hold, True))
        if self.refresh_due is True and self.hold is not None:
            candidates.append(("refresh", self.hold, True))
        queued = [context for context in self.queue if context.passes]
        if self.options.priority == "fifo":
            queued = queued[:1]
        candidates += [("pass", context, False) for context in queued]
        if request is not None and not cached and cause is None:
            head = ("second" if request.op == OP_ANY and self.can_offer_two() else "walk", request, False)
            if self.options.priority == "walk":
                candidates.insert(1 if candidates and candidates[0][2] else 0, head)
            else:
                candidates.append(head)

        issued = None
        for kind, item, urgent in candidates:
            first = item.passes[0]["first"] if kind == "pass" else SET_ALL
            if self.collides(cycle, first):
                if self.options.rule == "now":
                    break
                continue
            issued = kind
            if kind == "walk":
                self.issue_walk(cycle, item)
            elif kind == "second":
                self.issue_second(cycle, item)
            elif kind == "refresh":
                self.issue_refresh(cycle)
            else:
                self.issue_pass(cycle, item, urgent)
            break

        if cached:
            self.cache_reply(cycle, request)

        self.head_now = None
        if request is not None and not cached and issued not in ("walk", "second"):
            if root_checking:
                cause = "stages 1 and 2 held"
            elif issued in ("pass", "refresh") or self.collides(cycle, SET_ALL):
                cause = "issue slot"
            elif cause is None:
                cause = "other"
            self.head_now = cause
            if record:
                self.head_wait[cause] += 1

        # Cached candidate: a stage-2 walk of its source clears it first,
        # then a lost verdict sets it, then any other use clears it
        if self.cache_change:
            value = sorted(self.cache_change, key=lambda change: change[0])[0][1]
            self.later(cycle + 1, lambda: setattr(self, "cache_valid", value))


class SpineIntake:
    """Event intake with credits, order queue and the limit on unreduced
    receives, and the result stage that pops replies in order."""

    def __init__(self, trace, slices, first_cycle):
        self.trace = trace
        self.slices = slices
        self.next = 0
        self.first_cycle = first_cycle
        self.credit = [slices[0].options.credits] * SLICES
        self.order = collections.deque()
        self.order_count = 0
        self.unreduced = 0
        self.changes = collections.defaultdict(list)
        self.issues = []
        self.stall = None
        self.waiting_replies = []
        self.lost = collections.Counter()

    def later(self, cycle, action):
        self.changes[cycle].append(action)

    def step(self, cycle):
        for action in self.changes.pop(cycle, []):
            action()
        self.stall = None
        self.waiting_replies = []

        # Result stage: the order queue's head, once its replies are placed
        if self.order and self.order[0][1] < cycle:
            number, _ = self.order[0]
            requests = self.trace.event_requests[number]
            ready = True
            for request in requests:
                reply = self.slices[request.slice_index].reply.get(request)
                if reply is None or reply + REPLY_DELAY + 1 > cycle:
                    ready = False
                    self.waiting_replies.append(request.slice_index)
            if ready:
                self.order.popleft()
                popped = [request.slice_index for request in requests]

                def pop():
                    self.order_count -= 1
                    for k in popped:
                        self.credit[k] += 1
                self.later(cycle + 1, pop)

        # Intake
        if cycle < self.first_cycle or self.next >= len(self.trace.event_requests):
            return
        requests = self.trace.event_requests[self.next]
        any_source = len(requests) > 1
        if self.order_count >= ORDER:
            self.stall = ("order queue full", None)
            return
        short = [request.slice_index for request in requests if self.credit[request.slice_index] == 0]
        if short:
            self.stall = ("credit", min(short))
            return
        if any_source and self.unreduced >= self.slices[0].options.unreduced:
            self.stall = ("four any-source receives unreduced", None)
            return
        number = self.next
        self.next += 1
        self.issues.append(cycle)
        self.order.append((number, cycle))
        for request in requests:
            self.slices[request.slice_index].arrival[request] = cycle + REQUEST_DELAY
        targets = [request.slice_index for request in requests]

        def push():
            self.order_count += 1
            if any_source:
                self.unreduced += 1
            for k in targets:
                self.credit[k] -= 1
        self.later(cycle + 1, push)

    def charge(self, record):
        """Cause of a cycle without issue, as the loss monitor charges it."""
        if self.stall is None:
            return
        kind, blocker = self.stall
        if kind == "credit":
            if self.slices[blocker].head_now is not None:
                kind = ("own", self.slices[blocker].head_now)
            elif self.waiting_replies:
                kind = ("order", CREDITS_CAUSE)
                for k in sorted(self.waiting_replies):
                    if self.slices[k].head_now is not None:
                        kind = ("order", self.slices[k].head_now)
                        break
            else:
                kind = ("own", CREDITS_CAUSE)
        else:
            kind = ("own", kind)
        if record:
            self.lost[kind] += 1

    def reduced(self, cycle):
        def down():
            self.unreduced -= 1
        self.later(cycle + 1, down)


def replay(trace, options, closed=False):
    spine = SpineVerdicts(trace.offers)
    slices = [SliceReplay(k, trace.requests[k], options, spine) for k in range(SLICES)]
    intake = None
    if closed:
        intake = SpineIntake(trace, slices, trace.events[0][0])
    else:
        for replica in slices:
            for request in replica.requests:
                replica.arrival[request] = request.arrival
    window = list(trace.window) if not closed else [None, None]
    last = trace.events[-1][0] + 3000
    for cycle in range(last):
        if intake is not None:
            intake.step(cycle)
            issued = len(intake.issues)
            if issued == FIRST_EVENT and window[0] is None:
                window[0] = intake.issues[-1]
            if issued == LAST_EVENT and window[1] is None:
                window[1] = intake.issues[-1]
        record = window[0] is not None and cycle >= window[0] and (window[1] is None or cycle < window[1])
        for replica in slices:
            replica.step(cycle, record)
        if intake is not None:
            intake.charge(window[0] is not None and window[1] is None)
        fires = len(spine.fires)
        for k, j, arrival, commit in spine.step(cycle):
            slices[k].verdict_arrival[j] = (arrival, commit)
        if intake is not None and len(spine.fires) > fires:
            intake.reduced(cycle)
        if intake is not None and intake.next >= len(trace.event_requests) and cycle > window[1] + 500:
            break
    return slices, intake, window


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

HEAD_CAUSES = {
    "verdict wait": "verdict wait (any-source head, candidate held)",
    "previous any-source walk in flight": "previous any-source walk in flight",
    "root settling": "root settling",
    "stages 1 and 2 held": "stages 1 and 2 held (root walk lock check)",
    "root walk retry behind a lock": "root walk retry behind a lock",
    "source lock of the held candidate": "source lock of the held candidate",
    "source lock of another walk": "source lock of another walk",
    "issue slot": "issue slot (pass issue or every second cycle)",
    "pass queue room": "pass queue room",
    "walk contexts": "walk contexts",
    "cached reply waiting for older replies": "cached reply waiting for older replies",
    "insert wait behind two offers": "insert wait behind two offers",
    "other": "slice head other",
}
CREDITS_CAUSE = "credits held by requests in flight"


def loss_table(path):
    """Lost cycles by cause from the monitor's lines, own and behind the
    result order together."""
    lost = collections.Counter()
    with open(path) as stream:
        for line in stream:
            if (line.startswith("LOSS   own ") or line.startswith("LOSS order ")) and line.rstrip().endswith("per any-source"):
                body = line[11:].rstrip()
                fields = body.rsplit(None, 4)
                lost[fields[0].strip()] += int(fields[1])
    return lost


def summary(trace, slices):
    """Arrival to start and head waits of the window, per any-source receive."""
    receives = trace.any_in_window()
    wait = 0
    head_any = 0
    heads = collections.Counter()
    issues = collections.Counter()
    for replica in slices:
        heads.update(replica.head_wait)
        issues.update(replica.issue_count)
        for request in replica.requests:
            if not trace.in_window(request):
                continue
            wait += replica.start[request] - replica.arrival[request]
            if request.op == OP_ANY:
                head_any += replica.start[request] - replica.head_time[request]
    return {"wait": wait / receives, "head_any": head_any / receives,
            "heads": {cause: heads[cause] / receives for cause in HEAD_CAUSES},
            "issues": issues}


def estimate(trace, lost, base, result):
    """Lost cycles per any-source receive: each head cause scales with its
    own head wait, the credits in flight with the sum of the head waits,
    and the rest stays."""
    receives = trace.any_in_window()
    total_base = sum(base["heads"].values())
    total = sum(result["heads"].values())
    shares = {}
    for cause, name in HEAD_CAUSES.items():
        measured = lost[name] / receives
        if base["heads"][cause] > 0:
            shares[cause] = measured * result["heads"][cause] / base["heads"][cause]
        else:
            shares[cause] = measured
    shares["credits"] = lost[CREDITS_CAUSE] / receives * total / total_base
    fixed = sum(lost.values()) - lost[CREDITS_CAUSE] - sum(lost[name] for name in HEAD_CAUSES.values())
    shares["rest"] = fixed / receives
    return shares


VARIANTS = [
    (Options("present rule"), True),
    (Options("A, queue order", rule="A"), True),
    (Options("A, any queued pass", rule="A", priority="any"), False),
    (Options("walk first", priority="walk"), False),
    (Options("A, walk first", rule="A", priority="walk"), True),
    (Options("B", insert_in_walk=True), True),
    (Options("B, walk first", priority="walk", insert_in_walk=True), False),
    (Options("A and B", rule="A", priority="walk", insert_in_walk=True), True),
    (Options("C", two_offers=True), True),
    (Options("C, walk first", priority="walk", two_offers=True), False),
    (Options("C and A", rule="A", priority="walk", two_offers=True), True),
    (Options("C and B", insert_in_walk=True, two_offers=True), True),
    (Options("C, B, walk first", priority="walk", insert_in_walk=True, two_offers=True), False),
    (Options("C, A and B", rule="A", priority="walk", insert_in_walk=True, two_offers=True), True),
    (Options("C, A, B, HDR free", rule="A", priority="walk", insert_in_walk=True, two_offers=True,
             header_free=True), False),
    (Options("10 credits", credits=10), False),
    (Options("12 credits", credits=12), False),
    (Options("C, 12 credits", two_offers=True, credits=12), False),
    (Options("C, B, walk first, 10 credits", priority="walk", insert_in_walk=True, two_offers=True,
             credits=10), False),
    (Options("C, A, B, 10 credits", rule="A", priority="walk", insert_in_walk=True, two_offers=True,
             credits=10), False),
    (Options("C, B, walk first, 12 credits", priority="walk", insert_in_walk=True, two_offers=True,
             credits=12), False),
    (Options("C, A, B, 12 credits", rule="A", priority="walk", insert_in_walk=True, two_offers=True,
             credits=12), False),
    (Options("C, A, queue order", rule="A", two_offers=True), False),
    (Options("C, A, walk first, 12 credits", rule="A", priority="walk", two_offers=True, credits=12), False),
    (Options("C, A, walk first, 12 credits, queue 8", rule="A", priority="walk", two_offers=True, credits=12,
             queue=8), False),
]


def run(trace, log):
    report_passes(trace)
    report_macros(trace)

    lost = loss_table(log) if log else None
    receives = trace.any_in_window()
    base = None
    for options, open_loop in VARIANTS:
        name = options.name

        # Measured arrivals, head waits scaled by cause
        if open_loop:
            slices, _, _ = replay(trace, options)
            result = summary(trace, slices)
            if base is None:
                base = result
                same = sum(1 for k in range(SLICES) for request in trace.requests[k]
                           if slices[k].start.get(request) == measured_start(request))
                print("LOSS replay check, measured arrivals: %d of %d requests start in their measured cycle"
                      % (same, sum(len(requests) for requests in trace.requests)))
            line = "LOSS replay %-30s measured arrivals: arrival to start %6.2f, any-source head to issue %5.2f" \
                   % (name, result["wait"], result["head_any"])
            if lost is not None:
                shares = estimate(trace, lost, base, result)
                line += ", scaled %.2f lost cycles" % sum(shares.values())
            print(line + " per any-source receive")

        # Intake, credits and result stage replayed as well
        slices, intake, window = replay(trace, options, closed=True)
        if base is not None and name == "present rule":
            same = sum(1 for issue, event in zip(intake.issues, trace.events) if issue == event[0])
            print("LOSS replay check, closed loop: %d of %d events issue in their measured cycle"
                  % (same, len(trace.events)))
        result = summary(trace, slices)
        cycles = window[1] - window[0] + 1
        events = LAST_EVENT - FIRST_EVENT + 1
        causes = collections.Counter()
        for (_, cause), count in intake.lost.items():
            causes[cause] += count
        passes = collections.Counter()
        seconds = 0
        refreshes = 0
        for replica in slices:
            passes.update(replica.issue_count)
            seconds += replica.second_issues
            refreshes += replica.refresh_issues
        print("LOSS replay %-30s closed loop: window %d cycles, %.3f events per cycle, %.2f lost cycles, "
              "any-source head to issue %.2f slice-cycles per any-source receive"
              % (name, cycles, events / cycles, (cycles - events) / receives, result["head_any"]))
        print("LOSS replay %-30s lost cycles by cause: %s" % (name, ", ".join(
            "%s %.2f" % (cause, count / receives) for cause, count in causes.most_common())))
        print("LOSS replay %-30s passes in the run: %s, second-offer walks %d, refresh walks %d"
              % (name, " ".join("%s %d" % (PASS_NAMES[kind], count) for kind, count in sorted(passes.items())),
                 seconds, refreshes))


def report_heads(trace):
    """Measured wait of the any-source requests from their first cycle at
    the head to their issue, counted as the replay counts it."""
    wait = 0
    for k in range(SLICES):
        previous = None
        for request in trace.requests[k]:
            head = request.arrival
            if previous is not None and previous.advance is not None:
                head = max(head, previous.advance + 1)
            if request.op == OP_ANY and trace.in_window(request):
                wait += measured_start(request) - head
            previous = request
    print("LOSS measured any-source head to issue %.2f slice-cycles per any-source receive"
          % (wait / trace.any_in_window()))


def measured_start(request):
    if request.cached is not None:
        return request.cached
    return request.walks[-1]["cycle"]



if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--measure", action="store_true",
                        help="pass counts and head waits of the trace only, without the replays")
    arguments = parser.parse_args()
    trace = Trace(arguments.trace)
    if arguments.measure:
        report_passes(trace)
        report_macros(trace)
        report_heads(trace)
    else:
        run(trace, arguments.log)
