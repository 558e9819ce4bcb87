# ----------------------------------------------------------------------
# gpac_model.py    Transaction-level reference model of Gorse-PAC
# ----------------------------------------------------------------------

import bisect
from collections import deque
from dataclasses import dataclass

# ======================================================================
# Sizes
# ======================================================================
SENDERS        = 1024
DESCRIPTORS    = 1024
SLOTS          = 1024
SLOT_BANKS     = 4
SAMPLE_DEPTH   = 8
LIST_DEPTH     = 32
CALENDAR_SLOTS = 512
CALENDAR_SHIFT = 14
SWEEP_PERIOD   = 4096
LATE_LINKS     = 4

TAG_MASK       = 0x3F
ISSUE_MASK     = 0x1FFFF
WORD_MASK      = 0xFFFF
FINISH_MASK    = 0xFFFFFF
FINISH_SIGN    = 0x800000
COUNTER_MASK   = 0xFFFFFFFF
NO_SAMPLE      = 0xFFFF
UNIT_TOKENS    = 256 * 64
ID_VALUE       = 0x47504143

# ======================================================================
# Register map
# ======================================================================
ADDR_ID            = 0x0000
ADDR_STATUS        = 0x0004
ADDR_TARGET_DELAY  = 0x0008
ADDR_INCREASE_STEP = 0x000C
ADDR_CUT_GAIN      = 0x0010
ADDR_EWMA_GAIN     = 0x0014
ADDR_RATE_MIN      = 0x0018
ADDR_RATE_MAX      = 0x001C
ADDR_BUCKET_DEPTH  = 0x0020
ADDR_MAX_PULL      = 0x0024
ADDR_TIMEOUT       = 0x0028
ADDR_RATE          = 0x002C
ADDR_COUNTER_BASE  = 0x0040
ADDR_WEIGHT_BASE   = 0x1000
ADDR_DELAY_BASE    = 0x2000

CONFIG_ADDRESSES = {
    ADDR_TARGET_DELAY:  "TARGET_DELAY",
    ADDR_INCREASE_STEP: "INCREASE_STEP",
    ADDR_CUT_GAIN:      "CUT_GAIN",
    ADDR_EWMA_GAIN:     "EWMA_GAIN",
    ADDR_RATE_MIN:      "RATE_MIN",
    ADDR_RATE_MAX:      "RATE_MAX",
    ADDR_BUCKET_DEPTH:  "BUCKET_DEPTH",
    ADDR_MAX_PULL:      "MAX_PULL",
    ADDR_TIMEOUT:       "TIMEOUT",
}

CONFIG_RESET = {
    "TARGET_DELAY":  1024,
    "INCREASE_STEP": 0x0100,
    "CUT_GAIN":      0x10,
    "EWMA_GAIN":     0x20,
    "RATE_MIN":      0x0100,
    "RATE_MAX":      0xFFFF,
    "BUCKET_DEPTH":  4096,
    "MAX_PULL":      4,
    "TIMEOUT":       0x8000,
}

COUNTERS = (
    "REQ_ACCEPTED",
    "REQ_ZERO",
    "CPL_ACCEPTED",
    "CPL_STALE",
    "CPL_LATE",
    "TIMEOUT_FREED",
    "GRANTS",
    "RATE_INCREASE",
    "RATE_CUT",
)

WEIGHT_RESET = 256

OKAY  = 0
ERROR = 1

# ======================================================================
# Arithmetic helpers
# ======================================================================


def signed24(value):
    value &= FINISH_MASK
    return value - (1 << 24) if value & FINISH_SIGN else value


def delay_of(arrival, issue):
    return min(WORD_MASK, (arrival - issue) & ISSUE_MASK)


def age_of(now, issue):
    return (now - issue) & ISSUE_MASK


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def calendar_slot(finish):
    return (finish >> CALENDAR_SHIFT) & (CALENDAR_SLOTS - 1)


def pull_id(tag, slot):
    return ((tag & TAG_MASK) << 10) | slot


def split_pull_id(value):
    return (value >> 10) & TAG_MASK, value & 0x3FF


def request_data(sender, handle, length):
    return (length << 32) | (handle << 10) | sender


# ======================================================================
# Pulls and descriptors
# ======================================================================


@dataclass(frozen=True)
class Pull:
    sender: int
    handle: int
    offset: int
    size: int
    last: bool = False

    @property
    def units(self):
        return self.size or 64

    def grant_data(self, identifier=0):
        return ((self.size << 58)
                | (self.offset << 48)
                | (self.handle << 26)
                | (self.sender << 16)
                | identifier)


def message_pulls(sender, handle, length, max_pull):
    step = 64 * max_pull
    count = ceil_div(length, step)
    pulls = []
    for index in range(count):
        size = ceil_div(min(step, length - index * step), 64) % 64
        pulls.append(Pull(sender, handle, index * max_pull, size,
                          index == count - 1))
    return pulls


class Descriptor:
    __slots__ = ("handle", "length", "offset", "read", "known")

    def __init__(self, handle, length):
        self.handle = handle
        self.length = length
        self.offset = 0
        self.read = False
        self.known = False

    # The offset is kept in 64-byte units, so a MAX_PULL write takes
    # effect at the next pull of a message already in progress.
    def next_pull(self, sender, max_pull):
        start = 64 * self.offset
        count = min(64 * max_pull, self.length - start)
        self.offset += max_pull
        return Pull(sender, self.handle, start // 64, ceil_div(count, 64) % 64,
                    start + count >= self.length)


# ======================================================================
# Scheduling core: request queue and weighted fair queuing
# ======================================================================


class SchedulingCore:
    """Per-sender queues and the finish-time scheduler.

    list_depth=None gives the exact order (one unbounded list).
    late_links=None takes every next message as known in time; a number
    applies the rules for next messages with a table of that many late
    links. A sender that leaves with a next message queued is stamped
    again after reactivation_serves further serves.
    """

    def __init__(self, list_depth=LIST_DEPTH, late_links=LATE_LINKS,
                 reactivation_serves=0):
        self.list_depth = list_depth
        self.late_links = late_links
        self.reactivation_serves = reactivation_serves
        self.max_pull = CONFIG_RESET["MAX_PULL"]
        self.reset()

    def reset(self):
        self.weight = [WEIGHT_RESET] * SENDERS
        self.fifo = [deque() for _ in range(SENDERS)]
        self.free_descriptors = DESCRIPTORS
        self.head = [None] * SENDERS
        self.finish = [0] * SENDERS
        self.entry = [0] * SENDERS
        self.virtual_time = 0
        self.entries = 0
        self.list = []
        self.calendar = [[] for _ in range(CALENDAR_SLOTS)]
        self.occupied = set()
        self.calendar_count = 0
        self.evictions = 0
        self.refills = 0
        self.links = []
        self.waiting = []
        self.chained = 0
        self.late_chained = 0
        self.dropped = 0
        self.reactivations = 0

    # ------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------
    @property
    def request_ready(self):
        return self.free_descriptors > 0

    def request(self, sender, handle, length):
        if not self.request_ready:
            return "blocked"
        if length == 0:
            return "zero"
        self.free_descriptors -= 1
        queue = self.fifo[sender]
        descriptor = Descriptor(handle, length)
        if queue:
            self._link(sender, queue[-1], descriptor)
        queue.append(descriptor)
        if len(queue) == 1 and self.head[sender] is None:
            self._activate(sender)
        return "accepted"

    def backlogged(self, sender):
        return self.head[sender] is not None

    # ------------------------------------------------------------------
    # Next messages
    # ------------------------------------------------------------------
    # A link is known once its predecessor's word is read. A link to a
    # word already read takes a late link, or is dropped when the table
    # is full.
    def _link(self, sender, previous, descriptor):
        if self.late_links is None or not previous.read:
            return
        if len(self.links) < self.late_links:
            self.links.append((sender, previous, descriptor))
        else:
            self.dropped += 1

    def _successor(self, sender, descriptor):
        queue = self.fifo[sender]
        for index, item in enumerate(queue):
            if item is descriptor:
                return queue[index + 1] if index + 1 < len(queue) else None
        return None

    def _read(self, sender, descriptor):
        if descriptor is None:
            return
        descriptor.read = True
        successor = self._successor(sender, descriptor)
        if successor is not None:
            successor.known = True

    # The current descriptor's word is read with the activation or refill,
    # and the word of its successor ahead of the next change
    def _activate(self, sender):
        current = self.fifo[sender][0]
        self._read(sender, current)
        self._read(sender, self._successor(sender, current))
        self._stamp(sender, self.virtual_time)

    def _late_link(self, sender, current, last):
        kept = []
        for link in self.links:
            link_sender, previous, descriptor = link
            if link_sender == sender and previous is current:
                if not last:
                    descriptor.known = True
                    self.late_chained += 1
                    self._read(sender, descriptor)
            else:
                kept.append(link)
        self.links = kept

    def _chains(self, sender):
        queue = self.fifo[sender]
        return self.late_links is None or queue[0].known

    # A sender that left with a next message is stamped again from V
    def _count_down(self):
        due = [sender for sender, left in self.waiting if left <= 1]
        self.waiting = [(sender, left - 1) for sender, left in self.waiting if left > 1]
        for sender in due:
            self._reactivate(sender)

    def _reactivate(self, sender):
        self.reactivations += 1
        self._activate(sender)

    # ------------------------------------------------------------------
    # Service
    # ------------------------------------------------------------------
    def service(self):
        if not self.list:
            if not self.waiting:
                return None
            for sender, _ in self.waiting:
                self._reactivate(sender)
            self.waiting = []
            return self.service()
        sender = self.list.pop(0)
        pull = self.head[sender]
        finish = self.finish[sender]

        if signed24(finish - self.virtual_time) > 0:
            self.virtual_time = finish

        queue = self.fifo[sender]
        self._late_link(sender, queue[0], pull.last)
        leaves = False
        if pull.last:
            queue.popleft()
            self.free_descriptors += 1
            if queue and self._chains(sender):
                self.chained += 1
                self._read(sender, self._successor(sender, queue[0]))
            elif queue:
                leaves = True

        if queue and not leaves:
            self._stamp(sender, finish)
        else:
            self.head[sender] = None
        self._count_down()
        if leaves and self.reactivation_serves == 0:
            self._reactivate(sender)
        elif leaves:
            self.waiting.append((sender, self.reactivation_serves))
        self._refill()
        return pull

    # ------------------------------------------------------------------
    # Stamps, list and calendar
    # ------------------------------------------------------------------
    def _key(self, sender):
        return (signed24(self.finish[sender] - self.virtual_time),
                self.entry[sender])

    def _stamp(self, sender, base):
        pull = self.fifo[sender][0].next_pull(sender, self.max_pull)
        self.head[sender] = pull
        self.finish[sender] = (base + pull.units * self.weight[sender]) & FINISH_MASK
        self.entry[sender] = self.entries
        self.entries += 1
        self._insert(sender)

    def _insert(self, sender):
        depth = self.list_depth
        if depth is None:
            bisect.insort(self.list, sender, key=self._key)
        elif self.list and self._key(sender) < self._key(self.list[-1]):
            bisect.insort(self.list, sender, key=self._key)
            if len(self.list) > depth:
                self._push_calendar(self.list.pop())
                self.evictions += 1
        elif len(self.list) < depth and self.calendar_count == 0:
            self.list.append(sender)
        else:
            self._push_calendar(sender)
        self._refill()

    def _push_calendar(self, sender):
        slot = calendar_slot(self.finish[sender])
        self.calendar[slot].append(sender)
        self.occupied.add(slot)
        self.calendar_count += 1

    def _earliest_slot(self):
        start = calendar_slot(self.virtual_time)
        return min(self.occupied, key=lambda slot: (slot - start) % CALENDAR_SLOTS)

    def _refill(self):
        if self.list_depth is None:
            return
        while len(self.list) < self.list_depth and self.calendar_count:
            slot = self._earliest_slot()
            sender = self.calendar[slot].pop()
            if not self.calendar[slot]:
                self.occupied.discard(slot)
            self.calendar_count -= 1
            current = self.fifo[sender][0]
            self._read(sender, current)
            self._read(sender, self._successor(sender, current))
            bisect.insort(self.list, sender, key=self._key)
            self.refills += 1


# ======================================================================
# Outstanding table and pull ids
# ======================================================================


class PullIdTable:
    """Tags, free lists and outstanding entries of the 1,024 pull ids."""

    def __init__(self):
        self.tag = [0] * SLOTS
        self.outstanding = {}
        self._clear()

    def _clear(self):
        self.outstanding.clear()
        self.free = [deque(range(bank, SLOTS, SLOT_BANKS))
                     for bank in range(SLOT_BANKS)]
        self.next_bank = 0

    def core_reset(self):
        self.tag = [(tag + 1) & TAG_MASK for tag in self.tag]
        self._clear()

    @property
    def free_count(self):
        return sum(len(bank) for bank in self.free)

    def allocate(self):
        for step in range(SLOT_BANKS):
            bank = (self.next_bank + step) % SLOT_BANKS
            if self.free[bank]:
                self.next_bank = (bank + 1) % SLOT_BANKS
                slot = self.free[bank].popleft()
                return pull_id(self.tag[slot], slot)
        return None

    def write(self, identifier, sender, issue):
        _, slot = split_pull_id(identifier)
        self.outstanding[slot] = (sender, issue)

    def release(self, slot):
        del self.outstanding[slot]
        self.tag[slot] = (self.tag[slot] + 1) & TAG_MASK
        self.free[slot % SLOT_BANKS].appendleft(slot)

    # Slot k is examined at every cycle t with t = 4k mod 4096.
    @staticmethod
    def sweep_time(slot, issue, timeout):
        earliest = issue + timeout + 1
        return earliest + (4 * slot - earliest) % SWEEP_PERIOD


# ======================================================================
# Delay filter
# ======================================================================


class DelayFilter:
    """Last eight samples, average A and base B of every sender."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.samples = [[NO_SAMPLE] * SAMPLE_DEPTH for _ in range(SENDERS)]
        self.average = [0] * SENDERS
        self.base = [NO_SAMPLE] * SENDERS

    def update(self, sender, delay, gain):
        first = self.base[sender] == NO_SAMPLE
        row = [delay] + self.samples[sender][:SAMPLE_DEPTH - 1]
        self.samples[sender] = row
        self.base[sender] = min(row)

        if first:
            self.average[sender] = delay
        else:
            average = self.average[sender]
            self.average[sender] = average + ((gain * (delay - average)) >> 8)
        return self.average[sender]


# ======================================================================
# Token bucket
# ======================================================================


class TokenBucket:
    def __init__(self):
        self.tokens = 0

    def step(self, rate, depth, units=None):
        self.tokens = min(self.tokens + rate, 256 * depth)
        if units is not None and self.tokens >= UNIT_TOKENS * units:
            self.tokens -= UNIT_TOKENS * units
            return True
        return False


# ======================================================================
# Block
# ======================================================================


@dataclass
class Grant:
    pull: Pull
    identifier: int
    time: int

    @property
    def data(self):
        return self.pull.grant_data(self.identifier)


class GorsePac:
    """Queues, scheduler, pacer, completions, filter, rate and registers."""

    def __init__(self, list_depth=LIST_DEPTH, late_links=LATE_LINKS):
        self.scheduler = SchedulingCore(list_depth, late_links)
        self.ids = PullIdTable()
        self.filter = DelayFilter()
        self.bucket = TokenBucket()
        self.core_ready = True
        self._reset_core()

    def _reset_core(self):
        self.config = dict(CONFIG_RESET)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.scheduler.reset()
        self.scheduler.max_pull = self.config["MAX_PULL"]
        self.filter.reset()
        self.bucket.tokens = 0
        self.rate = self.config["RATE_MAX"]
        self.cut_allowed_at = 0
        self.time = 0
        self.last_grant = None
        self.pending = None

    def core_reset(self):
        self.ids.core_reset()
        self._reset_core()

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    # ------------------------------------------------------------------
    # Requests and pulls
    # ------------------------------------------------------------------
    def request(self, sender, handle, length):
        result = self.scheduler.request(sender, handle, length)
        if result == "accepted":
            self._count("REQ_ACCEPTED")
        elif result == "zero":
            self._count("REQ_ZERO")
        return result

    def next_pull(self):
        return self.scheduler.service()

    # ------------------------------------------------------------------
    # Grants
    # ------------------------------------------------------------------
    def grant(self, pull, now=None):
        if now is not None:
            self.advance(now)
        identifier = self.ids.allocate()
        if identifier is None:
            return None
        self.ids.write(identifier, pull.sender, self.time)
        self._count("GRANTS")
        self.last_grant = self.time
        return Grant(pull, identifier, self.time)

    def step(self, grant_ready=True):
        """One core cycle of the pacer. Returns the grant or None."""
        self.advance(self.time + 1)
        if self.pending is None:
            self.pending = self.scheduler.service()
        units = None
        spaced = self.last_grant is None or self.time - self.last_grant >= 2
        if (self.pending is not None and spaced and grant_ready
                and self.ids.free_count):
            units = self.pending.units
        if not self.bucket.step(self.rate, self.config["BUCKET_DEPTH"], units):
            return None
        granted = self.grant(self.pending)
        self.pending = None
        return granted

    def run(self, cycles, grant_ready=True):
        grants = []
        for _ in range(cycles):
            granted = self.step(grant_ready)
            if granted is not None:
                grants.append(granted)
        return grants

    # ------------------------------------------------------------------
    # Completions and the timeout sweep
    # ------------------------------------------------------------------
    def advance(self, now):
        if now < self.time:
            raise ValueError("time runs backwards")
        timeout = self.config["TIMEOUT"]
        expired = []
        for slot, (_, issue) in self.ids.outstanding.items():
            swept = PullIdTable.sweep_time(slot, issue, timeout)
            if swept <= now:
                expired.append((swept, slot))
        for _, slot in sorted(expired):
            self.ids.release(slot)
            self._count("TIMEOUT_FREED")
        self.time = now

    def completion(self, identifier, arrival, now=None):
        if now is not None:
            self.advance(now)
        tag, slot = split_pull_id(identifier)
        entry = self.ids.outstanding.get(slot)
        if entry is None or self.ids.tag[slot] != tag:
            self._count("CPL_STALE")
            return "stale"

        sender, issue = entry
        delay = delay_of(arrival, issue)
        self.ids.release(slot)
        if delay > self.config["TIMEOUT"]:
            self._count("CPL_LATE")
            return "late"

        self._count("CPL_ACCEPTED")
        self.sample(sender, delay)
        return "accepted"

    # ------------------------------------------------------------------
    # Delay filter and rate controller
    # ------------------------------------------------------------------
    def sample(self, sender, delay, now=None):
        if now is not None:
            self.advance(now)
        average = self.filter.update(sender, delay, self.config["EWMA_GAIN"])
        target = self.config["TARGET_DELAY"]

        if average < target:
            self.rate = min(self.config["RATE_MAX"],
                            self.rate + self.config["INCREASE_STEP"])
            self._count("RATE_INCREASE")
        elif average > target and self.time >= self.cut_allowed_at:
            excess = average - target
            factor = min(255, (self.config["CUT_GAIN"] * excess) >> 8)
            self.rate = max(self.config["RATE_MIN"],
                            self.rate - ((self.rate * factor) >> 8))
            self._count("RATE_CUT")
            self.cut_allowed_at = self.time + delay
        return average

    # ------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------
    @staticmethod
    def mapped(address):
        return (address <= ADDR_RATE
                or ADDR_COUNTER_BASE <= address < ADDR_COUNTER_BASE + 4 * len(COUNTERS)
                or ADDR_WEIGHT_BASE <= address < ADDR_WEIGHT_BASE + 4 * SENDERS
                or ADDR_DELAY_BASE <= address < ADDR_DELAY_BASE + 4 * SENDERS)

    def ahb(self, address, write=False, data=0, size=2):
        """One AHB transfer. Returns (hresp, hrdata)."""
        if (size != 2 or address & 3 or address < 0 or not self.mapped(address)
                or not self.core_ready):
            return ERROR, 0
        if write:
            self._write(address, data & COUNTER_MASK)
            return OKAY, 0
        return OKAY, self._read(address)

    def read(self, address):
        response, data = self.ahb(address)
        if response != OKAY:
            raise ValueError(f"read of {address:#06x} answered ERROR")
        return data

    def write(self, address, data):
        response, _ = self.ahb(address, True, data)
        if response != OKAY:
            raise ValueError(f"write of {address:#06x} answered ERROR")

    def _read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return int(self.core_ready)
        if address in CONFIG_ADDRESSES:
            return self.config[CONFIG_ADDRESSES[address]]
        if address == ADDR_RATE:
            return self.rate
        if address < ADDR_WEIGHT_BASE:
            return self.counters[COUNTERS[(address - ADDR_COUNTER_BASE) // 4]]
        if address < ADDR_DELAY_BASE:
            return self.scheduler.weight[(address - ADDR_WEIGHT_BASE) // 4]
        sender = (address - ADDR_DELAY_BASE) // 4
        return (self.filter.average[sender] << 16) | self.filter.base[sender]

    def _write(self, address, data):
        if address in CONFIG_ADDRESSES:
            self._write_config(CONFIG_ADDRESSES[address], data)
        elif ADDR_COUNTER_BASE <= address < ADDR_WEIGHT_BASE:
            self.counters[COUNTERS[(address - ADDR_COUNTER_BASE) // 4]] = 0
        elif ADDR_WEIGHT_BASE <= address < ADDR_DELAY_BASE:
            sender = (address - ADDR_WEIGHT_BASE) // 4
            self.scheduler.weight[sender] = max(1, data & WORD_MASK)

    def _write_config(self, name, data):
        config = self.config
        if name in ("CUT_GAIN", "EWMA_GAIN"):
            config[name] = data & 0xFF
        elif name == "RATE_MIN":
            config[name] = max(1, data & WORD_MASK)
            config["RATE_MAX"] = max(config["RATE_MAX"], config[name])
        elif name == "RATE_MAX":
            config[name] = max(data & WORD_MASK, config["RATE_MIN"])
        elif name == "BUCKET_DEPTH":
            config[name] = max(data & WORD_MASK, 64 * config["MAX_PULL"])
        elif name == "MAX_PULL":
            config[name] = min(64, max(1, data & 0x7F))
            config["BUCKET_DEPTH"] = max(config["BUCKET_DEPTH"], 64 * config[name])
            self.scheduler.max_pull = config[name]
        else:
            config[name] = data & WORD_MASK

        # Bound writes
        self.rate = min(config["RATE_MAX"], max(config["RATE_MIN"], self.rate))


# ======================================================================
# Backlogged workloads
# ======================================================================


def backlogged_grants(weights, grants, list_depth=None, max_pull=4,
                      message_bytes=4096, queued_messages=2, staggered=False,
                      late_links=None):
    """Pull order with every sender backlogged from the start.

    weights is a list of (sender, reciprocal weight) in activation order.
    staggered serves one pull after every initial request. By default
    every next message is taken as known in time.
    """
    model = GorsePac(list_depth, late_links)
    model.write(ADDR_MAX_PULL, max_pull)
    for sender, weight in weights:
        model.write(ADDR_WEIGHT_BASE + 4 * sender, weight)

    handles = {sender: 0 for sender, _ in weights}

    def top_up(sender):
        while len(model.scheduler.fifo[sender]) < queued_messages:
            handle = (sender << 12) | (handles[sender] & 0xFFF)
            handles[sender] += 1
            if model.request(sender, handle, message_bytes) != "accepted":
                raise RuntimeError("descriptors exhausted")

    order = []

    def serve():
        pull = model.next_pull()
        order.append(pull.sender)
        top_up(pull.sender)

    for sender, _ in weights * queued_messages:
        handle = (sender << 12) | (handles[sender] & 0xFFF)
        handles[sender] += 1
        if model.request(sender, handle, message_bytes) != "accepted":
            raise RuntimeError("descriptors exhausted")
        if staggered:
            serve()

    while len(order) < grants:
        serve()
    return order[:grants], model


def window_counts(weights, skip, window, list_depth=None, **options):
    order, _ = backlogged_grants(weights, skip + window, list_depth, **options)
    counts = {sender: 0 for sender, _ in weights}
    for sender in order[skip:]:
        counts[sender] += 1
    return counts


def ideal_counts(weights, window):
    total = sum(1 / weight for _, weight in weights)
    return {sender: window * (1 / weight) / total for sender, weight in weights}
