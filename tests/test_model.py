# ----------------------------------------------------------------------
# test_model.py    Unit tests of the Gorse-PAC reference model
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_vectors  # noqa: E402
import gpac_model as gm  # noqa: E402


# ======================================================================
# Helpers
# ======================================================================


def make_model(list_depth=None, weights=(), **config):
    model = gm.GorsePac(list_depth)
    address = {name: a for a, name in gm.CONFIG_ADDRESSES.items()}
    for name, value in config.items():
        model.write(address[name], value)
    for sender, weight in weights:
        model.write(gm.ADDR_WEIGHT_BASE + 4 * sender, weight)
    return model


def drain(model):
    pulls = []
    while (pull := model.next_pull()) is not None:
        pulls.append(pull)
    return pulls


def by_sender(pulls):
    grouped = {}
    for pull in pulls:
        grouped.setdefault(pull.sender, []).append(pull)
    return grouped


def expected_pulls(requests, max_pull):
    grouped = {}
    for sender, handle, length in requests:
        grouped.setdefault(sender, []).extend(
            gm.message_pulls(sender, handle, length, max_pull))
    return {s: p for s, p in grouped.items() if p}


def tolerance(expected):
    return max(2, expected / 20)


def unwrap(previous, value):
    return previous + gm.signed24(value - previous)


# ======================================================================
# Requests and pull formation
# ======================================================================


@pytest.mark.parametrize("length, max_pull, sizes, offsets", [
    (1,     4,  [1],                [0]),
    (1000,  4,  [4, 4, 4, 4],       [0, 4, 8, 12]),
    (700,   3,  [3, 3, 3, 2],       [0, 3, 6, 9]),
    (4096,  64, [0],                [0]),
    (4097,  64, [0, 1],             [0, 64]),
    (65535, 64, [0] * 16,           [64 * k for k in range(16)]),
    (129,   1,  [1, 1, 1],          [0, 1, 2]),
])
def test_pull_formation(length, max_pull, sizes, offsets):
    pulls = gm.message_pulls(7, 0x155, length, max_pull)
    assert [p.size for p in pulls] == sizes
    assert [p.offset for p in pulls] == offsets
    assert [p.last for p in pulls] == [False] * (len(pulls) - 1) + [True]
    assert sum(min(64 * max_pull, length - 64 * p.offset) for p in pulls) == length


def test_grant_data_layout():
    pull = gm.Pull(sender=0x2A5, handle=0x3ABCDE, offset=0x155, size=0x3F)
    data = pull.grant_data(gm.pull_id(0x15, 0x1C3))
    assert (data >> 58) & 0x3F == 0x3F
    assert (data >> 48) & 0x3FF == 0x155
    assert (data >> 26) & 0x3FFFFF == 0x3ABCDE
    assert (data >> 16) & 0x3FF == 0x2A5
    assert data & 0xFFFF == (0x15 << 10) | 0x1C3


def test_message_order_within_sender():
    model = make_model(MAX_PULL=2)
    requests = [(3, 10, 300), (3, 11, 1), (3, 12, 520), (4, 13, 130)]
    for request in requests:
        assert model.request(*request) == "accepted"
    assert by_sender(drain(model)) == expected_pulls(requests, 2)


def test_zero_length_requests():
    model = make_model()
    assert model.request(5, 1, 0) == "zero"
    assert model.counters["REQ_ZERO"] == 1
    assert model.counters["REQ_ACCEPTED"] == 0
    assert model.scheduler.free_descriptors == gm.DESCRIPTORS
    assert not model.scheduler.backlogged(5)
    assert model.next_pull() is None

    # Ready is low for every request while no descriptor is free
    for index in range(gm.DESCRIPTORS):
        assert model.request(index, index, 64) == "accepted"
    assert model.request(5, 2, 0) == "blocked"
    assert model.counters["REQ_ZERO"] == 1

    model.next_pull()
    assert model.request(5, 3, 0) == "zero"
    assert model.counters["REQ_ZERO"] == 2


def test_descriptor_capacity():
    model = make_model(MAX_PULL=1)
    for index in range(gm.DESCRIPTORS):
        assert model.request(index % 7, index, 128) == "accepted"
    assert model.request(9, 5000, 64) == "blocked"

    # First pull of a two-pull message frees nothing
    pull = model.next_pull()
    assert not pull.last
    assert model.request(9, 5000, 64) == "blocked"

    while not model.next_pull().last:
        pass
    assert model.request(9, 5000, 64) == "accepted"
    assert model.request(9, 5001, 64) == "blocked"


def test_1024_sender_run():
    generator = random.Random(11)
    model = make_model(MAX_PULL=3)
    requests = []
    for round_index in range(3):
        for sender in range(gm.SENDERS):
            length = generator.choice([0, 1, 64, 192, 193, 1000, 4096])
            requests.append((sender, (round_index << 10) | sender, length))

    released = []
    blocked = 0
    pending = list(requests)
    while pending:
        if model.request(*pending[0]) == "blocked":
            blocked += 1
            released.append(model.next_pull())
        else:
            pending.pop(0)
        queued = sum(len(queue) for queue in model.scheduler.fifo)
        assert queued + model.scheduler.free_descriptors == gm.DESCRIPTORS
    released += drain(model)

    assert blocked > 0
    assert model.scheduler.free_descriptors == gm.DESCRIPTORS
    assert not any(model.scheduler.fifo)
    assert not model.scheduler.list and model.scheduler.calendar_count == 0
    assert model.counters["REQ_ZERO"] == sum(1 for r in requests if r[2] == 0)
    assert model.counters["REQ_ACCEPTED"] == sum(1 for r in requests if r[2])
    assert by_sender(released) == expected_pulls(requests, 3)


# ======================================================================
# Weighted fair queuing
# ======================================================================


def test_activation_and_restamp():
    model = make_model(weights=[(1, 300), (2, 100)], MAX_PULL=4)
    model.request(1, 1, 256 + 128)
    scheduler = model.scheduler
    assert scheduler.finish[1] == 4 * 300

    assert model.next_pull().sender == 1
    assert scheduler.virtual_time == 1200
    assert scheduler.finish[1] == 1200 + 2 * 300

    model.request(2, 2, 64)
    assert scheduler.finish[2] == 1200 + 100
    assert [model.next_pull().sender for _ in range(2)] == [2, 1]
    assert scheduler.virtual_time == 1800


def test_ties_in_order_of_entry():
    model = make_model(MAX_PULL=1)
    for sender in (30, 10, 20):
        model.request(sender, sender, 64 * 4)
    order = [p.sender for p in drain(model)]
    assert order == [30, 10, 20] * 4


def test_exact_finish_order():
    generator = random.Random(5)
    weights = [(s, generator.randint(1, 3000)) for s in range(0, 200, 7)]
    model = make_model(weights=weights, MAX_PULL=2)
    for sender, _ in weights:
        model.request(sender, sender, generator.randint(1, 4000))

    scheduler = model.scheduler
    last = None
    while scheduler.list:
        head = scheduler.list[0]
        pending = [(gm.signed24(scheduler.finish[s] - scheduler.virtual_time), scheduler.entry[s])
                   for s in scheduler.list]
        assert min(pending) == (gm.signed24(scheduler.finish[head] - scheduler.virtual_time),
                                scheduler.entry[head])
        virtual_time = scheduler.virtual_time
        model.next_pull()
        assert gm.signed24(scheduler.virtual_time - virtual_time) >= 0
        if last is not None:
            assert gm.signed24(scheduler.virtual_time - last) >= 0
        last = scheduler.virtual_time


def test_shares_follow_reciprocal_weight():
    weights = [(5, 256), (9, 768)]
    counts = gm.window_counts(weights, 4, 2000)
    assert counts == {5: 1500, 9: 500}


def test_deep_list_matches_exact_order():
    weights = [(4 * i + 1, 100 + 37 * i) for i in range(60)]
    exact, _ = gm.backlogged_grants(weights, 3000, None)
    deep, model = gm.backlogged_grants(weights, 3000, 64)
    assert deep == exact
    assert model.scheduler.calendar_count == 0


def test_calendar_slot_coarse_order():
    weights = gen_vectors.share_senders()["calendar"]
    model = make_model(gm.LIST_DEPTH, weights, MAX_PULL=4)
    for sender, _ in weights:
        model.request(sender, sender, 65472)

    scheduler = model.scheduler
    served = []
    virtual_time = 0
    for _ in range(4000):
        head = scheduler.list[0]
        served.append(unwrap(virtual_time, scheduler.finish[head]))
        model.next_pull()
        assert gm.signed24(scheduler.virtual_time - virtual_time) >= 0
        virtual_time = unwrap(virtual_time, scheduler.virtual_time)

    # Finish times are served out of order, but never by a slot or more
    latest = served[0]
    worst = 0
    for finish in served:
        worst = max(worst, latest - finish)
        latest = max(latest, finish)
    assert 0 < worst < 1 << gm.CALENDAR_SHIFT


def test_list_and_calendar_sharing_one_slot():
    # The case of the design review, with a list of 48 entries
    weights = [(100 + i, 20001 + i) for i in range(48)]
    model = make_model(48, weights + [(200, 20000)], MAX_PULL=1)
    scheduler = model.scheduler
    for sender, _ in weights:
        model.request(sender, sender, 65472)
    assert [scheduler.finish[s] for s in scheduler.list] == list(range(20001, 20049))
    assert scheduler.calendar_count == 0

    # Arrival at 20,000 evicts 20,048 and nothing comes back
    model.request(200, 200, 65472)
    assert scheduler.finish[200] == 20000
    assert gm.calendar_slot(20000) == gm.calendar_slot(20048)
    assert (scheduler.evictions, scheduler.refills) == (1, 0)
    assert scheduler.calendar_count == 1
    assert len(scheduler.list) == 48
    assert scheduler.finish[scheduler.list[-1]] == 20047

    # Heavier senders join and keep their share
    heavy = [(300, 2000), (301, 5000), (302, 10000)]
    for sender, weight in heavy:
        model.write(gm.ADDR_WEIGHT_BASE + 4 * sender, weight)
        model.request(sender, sender, 65472)

    counts = dict.fromkeys([s for s, _ in weights + heavy] + [200], 0)
    for _ in range(5000):
        moves = scheduler.evictions + scheduler.refills
        counts[model.next_pull().sender] += 1
        assert scheduler.evictions + scheduler.refills - moves <= 1
        assert len(scheduler.list) == 48

    ideal = gm.ideal_counts(weights + heavy + [(200, 20000)], 5000)
    for sender, expected in ideal.items():
        assert abs(counts[sender] - expected) <= tolerance(expected)


def test_sender_idle_beyond_half_finish_range():
    model = make_model(weights=[(1, 0xFFFF), (2, 0xFFFF)], MAX_PULL=64)
    scheduler = model.scheduler
    model.request(1, 1, 65535)
    model.request(2, 2, 4096)
    assert [model.next_pull().sender for _ in range(2)] == [1, 2]
    stale = scheduler.finish[2]

    for _ in range(3):
        assert model.next_pull().sender == 1
    assert gm.signed24(scheduler.virtual_time - stale) < 0
    assert (scheduler.virtual_time - stale) % (1 << 24) > gm.FINISH_SIGN

    virtual_time = scheduler.virtual_time
    model.request(2, 3, 4096)
    assert scheduler.finish[2] == (virtual_time + 64 * 0xFFFF) & gm.FINISH_MASK
    assert [model.next_pull().sender for _ in range(3)] == [1, 2, 1]


# ======================================================================
# Next messages
# ======================================================================


def next_message_model(reactivation_serves=0):
    model = make_model(weights=[(1, 100), (2, 300), (3, 300)], MAX_PULL=1)
    model.scheduler.reactivation_serves = reactivation_serves
    model.request(2, 0x200, 64 * 200)
    model.request(3, 0x300, 64 * 200)
    return model


def serve_sender(model, sender, count):
    pulls = []
    while sum(1 for p in pulls if p.sender == sender) < count:
        pulls.append(model.next_pull())
    return pulls


def test_next_message_read_ahead():
    model = next_message_model()
    scheduler = model.scheduler

    # The second message comes after the activation has read the first
    for handle in range(3):
        model.request(1, handle, 64 * 3)
    serve_sender(model, 1, 2)
    assert scheduler.late_chained == 1

    # Linked before the last pull of the message three ahead is served
    model.request(1, 3, 64 * 3)
    pulls = serve_sender(model, 1, 10)
    assert [p.handle for p in pulls if p.sender == 1] == [0, 1, 1, 1, 2, 2, 2, 3, 3, 3]
    assert (scheduler.late_chained, scheduler.dropped, scheduler.reactivations) == (1, 0, 0)
    assert scheduler.chained == 3


def test_next_message_late_link():
    model = next_message_model()
    scheduler = model.scheduler
    model.request(1, 0, 64 * 3)
    serve_sender(model, 1, 1)
    model.request(1, 1, 64 * 2)
    finish = scheduler.finish[1]
    serve_sender(model, 1, 2)
    assert scheduler.finish[1] == finish + 2 * 100
    assert (scheduler.late_chained, scheduler.reactivations) == (1, 0)


def test_next_message_after_last_but_one_serve():
    model = next_message_model(reactivation_serves=2)
    scheduler = model.scheduler
    model.request(1, 0, 64 * 3)
    serve_sender(model, 1, 2)
    model.request(1, 1, 64 * 2)
    chained = scheduler.finish[1] + 100
    serve_sender(model, 1, 2)
    assert (scheduler.late_chained, scheduler.reactivations) == (0, 1)

    # Stamped again from V after two more serves, behind its chained place
    assert scheduler.finish[1] > chained
    assert by_sender(drain(model))[1] == gm.message_pulls(1, 1, 128, 1)[1:]


def test_next_message_one_pull_predecessor():
    model = next_message_model()
    scheduler = model.scheduler
    model.request(1, 0, 64 * 2)
    model.request(1, 1, 64)
    serve_sender(model, 1, 1)
    assert scheduler.late_chained == 1

    # The one-pull predecessor was read when its own late link was taken
    model.request(1, 2, 64)
    pulls = serve_sender(model, 1, 3)
    assert [p.handle for p in pulls if p.sender == 1] == [0, 1, 2]
    assert (scheduler.late_chained, scheduler.reactivations) == (1, 1)


def test_late_link_table_full():
    senders = (10, 11, 12, 13, 14)
    model = make_model(weights=[(s, 100) for s in senders], MAX_PULL=1)
    scheduler = model.scheduler
    for sender in senders:
        model.request(sender, sender, 64 * 4)
    first = [model.next_pull() for _ in senders]
    for sender in senders:
        model.request(sender, 0x100 + sender, 64 * 2)
    assert scheduler.dropped == 1
    pulls = by_sender(first + drain(model))
    assert (scheduler.late_chained, scheduler.reactivations) == (4, 1)
    for sender in senders:
        assert pulls[sender] == (gm.message_pulls(sender, sender, 256, 1)
                                 + gm.message_pulls(sender, 0x100 + sender, 128, 1))
    assert scheduler.free_descriptors == gm.DESCRIPTORS


def test_next_messages_lose_nothing():
    generator = random.Random(23)
    requests = [(generator.choice((5, 6, 7, 8, 40, 41)), index, generator.randint(1, 900))
                for index in range(400)]
    released = {}
    for late_links, serves in ((None, 0), (gm.LATE_LINKS, 0), (gm.LATE_LINKS, 3), (1, 5)):
        model = make_model(MAX_PULL=2)
        model.scheduler.late_links = late_links
        model.scheduler.reactivation_serves = serves
        pulls = []
        for request in requests:
            model.request(*request)
            for _ in range(generator.randint(0, 2)):
                pull = model.next_pull()
                if pull is not None:
                    pulls.append(pull)
        pulls += drain(model)
        released[(late_links, serves)] = by_sender(pulls)
        assert model.scheduler.free_descriptors == gm.DESCRIPTORS
        if late_links is not None:
            assert model.scheduler.reactivations > 0
    expected = expected_pulls(requests, 2)
    assert all(result == expected for result in released.values())


def test_row_mates():
    row = (8, 9, 10, 11)
    assert len({s >> 2 for s in row}) == 1

    # Filter rows
    generator = random.Random(3)
    samples = [(generator.choice(row), generator.randint(40, 30000)) for _ in range(80)]
    shared = gm.DelayFilter()
    for sender, delay in samples:
        shared.update(sender, delay, 0x20)
    for sender in row:
        alone = gm.DelayFilter()
        for other, delay in samples:
            if other == sender:
                alone.update(sender, delay, 0x20)
        assert alone.samples[sender] == shared.samples[sender]
        assert (alone.average[sender], alone.base[sender]) == (shared.average[sender], shared.base[sender])

    # Queues and shares
    weights = [(8, 200), (9, 300), (10, 600), (11, 200)]
    counts = gm.window_counts(weights, 8, 2000)
    ideal = gm.ideal_counts(weights, 2000)
    for sender in row:
        assert abs(counts[sender] - ideal[sender]) <= 1

    model = make_model(MAX_PULL=2)
    requests = [(row[i % 4], i, 100 + 61 * i) for i in range(24)]
    for request in requests:
        model.request(*request)
    assert by_sender(drain(model)) == expected_pulls(requests, 2)


# ======================================================================
# Delay filter and rate controller
# ======================================================================


def test_delay_arithmetic():
    assert gm.delay_of(1000, 400) == 600
    assert gm.delay_of(0x20005, 0x1FFF0) == 0x15
    assert gm.delay_of(0x10000, 0) == 0xFFFF
    assert gm.delay_of(0x1FFFF, 0) == 0xFFFF
    assert gm.delay_of(0x20000 + 7, 0) == 7


def test_first_sample_and_ewma_shift():
    flt = gm.DelayFilter()
    assert flt.update(3, 1000, 16) == 1000
    assert flt.base[3] == 1000
    assert flt.samples[3] == [1000] + [gm.NO_SAMPLE] * 7

    # Arithmetic shift rounds down in both directions
    assert flt.update(3, 999, 16) == 999
    assert flt.update(3, 1000, 16) == 999
    assert flt.update(3, 1014, 16) == 999
    assert flt.update(3, 1015, 16) == 1000
    assert flt.update(3, 0, 255) == 3
    assert flt.update(3, 0xFFFF, 255) == 65279
    assert flt.base[3] == 0


def test_base_is_minimum_of_eight():
    flt = gm.DelayFilter()
    for delay in (50, 900, 800, 700, 600, 500, 400, 300):
        flt.update(1, delay, 32)
    assert flt.base[1] == 50
    flt.update(1, 350, 32)
    assert flt.base[1] == 300


def test_saturated_samples_count_as_first():
    flt = gm.DelayFilter()
    flt.update(2, 0xFFFF, 32)
    assert flt.base[2] == gm.NO_SAMPLE
    assert flt.update(2, 500, 32) == 500


def test_rate_increase_and_saturation():
    model = make_model(RATE_MAX=0x1000, INCREASE_STEP=0x0300, RATE_MIN=0x0100)
    assert model.rate == 0x1000
    model.sample(1, 100, 10)
    assert model.rate == 0x1000
    assert model.counters["RATE_INCREASE"] == 1

    model.rate = 0x0E00
    model.sample(1, 100, 20)
    assert model.rate == 0x1000


@pytest.mark.parametrize("average, cut_gain, rate, expected", [
    (1100,  8,    0x2000, 0x2000 - ((0x2000 * 3) >> 8)),
    (2000,  8,    0x1C20, 0x1C20 - ((0x1C20 * 31) >> 8)),
    (25000, 8,    0x1EA0, 0x0100),
    (1001,  255,  0x8000, 0x8000),
    (3000,  0x80, 0xFFFF, 0xFFFF - ((0xFFFF * 255) >> 8)),
])
def test_cut_arithmetic(average, cut_gain, rate, expected):
    model = make_model(TARGET_DELAY=1000, CUT_GAIN=cut_gain, RATE_MIN=0x0100)
    model.rate = rate
    model.sample(4, average, 100)
    assert model.rate == expected
    assert model.counters["RATE_CUT"] == 1
    assert model.cut_allowed_at == 100 + average


def test_average_at_target_changes_nothing():
    model = make_model(TARGET_DELAY=1000)
    model.sample(4, 1000, 100)
    assert model.rate == 0xFFFF
    assert model.counters["RATE_CUT"] == model.counters["RATE_INCREASE"] == 0


def test_round_trip_gate():
    model = make_model(TARGET_DELAY=1000, CUT_GAIN=8, EWMA_GAIN=0)
    model.sample(1, 3000, 100)
    rate = model.rate
    assert model.counters["RATE_CUT"] == 1

    # Inside the gate, another sender's cut waits
    model.sample(2, 5000, 100 + 3000 - 4)
    assert (model.rate, model.counters["RATE_CUT"]) == (rate, 1)

    # Increases are not gated
    model.sample(3, 200, 100 + 3000 - 2)
    assert model.counters["RATE_INCREASE"] == 1

    model.sample(1, 3000, 100 + 3000 + 4)
    assert model.counters["RATE_CUT"] == 2


def test_lasting_congestion():
    model = make_model(TARGET_DELAY=1000, EWMA_GAIN=16, CUT_GAIN=8,
                       RATE_MIN=1, RATE_MAX=0xFFFF)
    now = 0
    for _ in range(8):
        now += 100
        model.sample(7, 2000, now)
    assert model.filter.average[7] == 2000

    rates = [model.rate]
    cut_times = []
    below_target = False
    for _ in range(600):
        now += 100
        cuts = model.counters["RATE_CUT"]
        model.sample(7, 10000, now)
        if model.counters["RATE_CUT"] > cuts:
            cut_times.append(now)
        rates.append(model.rate)
        average, base = model.filter.average[7], model.filter.base[7]
        below_target |= average - base < 1000

    assert model.counters["RATE_INCREASE"] == 0
    assert all(b <= a for a, b in zip(rates, rates[1:]))
    assert [b - a for a, b in zip(cut_times, cut_times[1:])] == [10000] * (len(cut_times) - 1)
    assert len(cut_times) == 6
    assert model.rate == 1

    # Average minus base drops under the target, so comparing it would raise
    assert below_target


# ======================================================================
# Token bucket and pacing
# ======================================================================


def test_token_bucket():
    bucket = gm.TokenBucket()
    assert not bucket.step(0x0100, 4096, 1)
    for _ in range(62):
        assert not bucket.step(0x0100, 4096, 1)
    assert bucket.tokens == 63 * 256
    assert bucket.step(0x0100, 4096, 1)
    assert bucket.tokens == 0

    for _ in range(10000):
        bucket.step(0xFFFF, 4096)
    assert bucket.tokens == 256 * 4096
    assert bucket.step(0, 4096, 64)
    assert bucket.tokens == 0
    assert bucket.tokens < 1 << 24


def test_pacing_rate():
    model = make_model(MAX_PULL=1, RATE_MIN=0x0100, RATE_MAX=0x0100)
    model.request(1, 1, 64 * 200)
    grants = model.run(64 * 100)
    assert len(grants) == 100
    assert all(b.time - a.time == 64 for a, b in zip(grants, grants[1:]))

    model = make_model(MAX_PULL=4)
    model.request(1, 1, 256 * 200)
    grants = model.run(1000)
    assert all(b.time - a.time == 2 for a, b in zip(grants, grants[1:]))
    assert grants[0].data == grants[0].pull.grant_data(grants[0].identifier)
    assert (grants[0].data >> 16) & 0x3FF == 1
    assert model.counters["GRANTS"] == len(grants)


# ======================================================================
# Pull ids and completions
# ======================================================================


def grant_one(model, sender=1, now=None):
    model.request(sender, sender, 64)
    return model.grant(model.next_pull(), now)


def test_accepted_completion():
    model = make_model(TIMEOUT=5000)
    granted = grant_one(model, 6, 100)
    assert model.completion(granted.identifier, 100 + 700, 800) == "accepted"
    assert model.counters["CPL_ACCEPTED"] == 1
    assert model.read(gm.ADDR_DELAY_BASE + 4 * 6) == (700 << 16) | 700
    assert model.ids.free_count == gm.SLOTS


def test_stale_completions():
    model = make_model()
    granted = grant_one(model, 6, 100)
    tag, slot = gm.split_pull_id(granted.identifier)
    assert model.completion(gm.pull_id(tag + 1, slot), 300, 300) == "stale"
    assert model.completion(gm.pull_id(tag, slot ^ 4), 300, 300) == "stale"
    assert model.completion(granted.identifier, 400, 400) == "accepted"
    assert model.completion(granted.identifier, 500, 500) == "stale"
    assert model.counters["CPL_STALE"] == 3
    assert model.ids.tag[slot] == (tag + 1) & gm.TAG_MASK


def test_late_completion():
    model = make_model(TIMEOUT=1000)
    granted = grant_one(model, 6, 100)
    tag, slot = gm.split_pull_id(granted.identifier)
    assert model.completion(granted.identifier, 100 + 1001, 1101) == "late"
    assert model.counters["CPL_LATE"] == 1
    assert model.counters["CPL_ACCEPTED"] == 0
    assert model.filter.base[6] == gm.NO_SAMPLE
    assert model.ids.tag[slot] == (tag + 1) & gm.TAG_MASK
    assert slot not in model.ids.outstanding


def test_timeout_sweep_recovers_every_pull_id():
    model = make_model(TIMEOUT=2000, MAX_PULL=1)
    for sender in range(gm.SLOTS):
        model.request(sender, sender, 64)
    grants = [model.grant(model.next_pull(), 10 + index) for index in range(gm.SLOTS)]
    assert model.ids.free_count == 0
    assert len({g.identifier & 0x3FF for g in grants}) == gm.SLOTS
    assert model.grant(gm.Pull(1, 1, 0, 1)) is None

    model.advance(10 + gm.SLOTS + 2000 + gm.SWEEP_PERIOD)
    assert model.counters["TIMEOUT_FREED"] == gm.SLOTS
    assert model.ids.free_count == gm.SLOTS

    for granted in grants:
        assert model.completion(granted.identifier, model.time) == "stale"
    assert model.counters["CPL_STALE"] == gm.SLOTS


@pytest.mark.parametrize("timeout", [0, 1000, 0x8000, 0xFFFF])
def test_sweep_bound(timeout):
    for slot in (0, 1, 513, 1023):
        for issue in (0, 77, 4095, 100000):
            swept = gm.PullIdTable.sweep_time(slot, issue, timeout)
            assert timeout < swept - issue <= timeout + gm.SWEEP_PERIOD
            assert gm.age_of(swept, issue) > timeout


def test_core_reset_makes_old_completions_stale():
    model = make_model(TIMEOUT=3000, TARGET_DELAY=77)
    granted = grant_one(model, 6, 100)
    model.write(gm.ADDR_COUNTER_BASE, 5)
    model.core_reset()
    assert model.config == gm.CONFIG_RESET
    assert model.counters == dict.fromkeys(gm.COUNTERS, 0)
    assert model.rate == 0xFFFF
    assert model.completion(granted.identifier, 300, 300) == "stale"


# ======================================================================
# Registers
# ======================================================================


def test_register_reset_values():
    model = gm.GorsePac()
    assert model.read(gm.ADDR_ID) == 0x47504143
    assert model.read(gm.ADDR_STATUS) == 1
    for address, name in gm.CONFIG_ADDRESSES.items():
        assert model.read(address) == gm.CONFIG_RESET[name]
    assert model.read(gm.ADDR_RATE) == 0xFFFF
    assert model.read(gm.ADDR_WEIGHT_BASE + 4 * 1023) == 256
    assert model.read(gm.ADDR_DELAY_BASE + 4 * 17) == 0x0000FFFF


def test_register_clamps():
    model = gm.GorsePac()
    model.write(gm.ADDR_RATE_MIN, 0)
    assert model.read(gm.ADDR_RATE_MIN) == 1
    model.write(gm.ADDR_RATE_MIN, 0x0200)
    model.write(gm.ADDR_RATE_MAX, 0x0100)
    assert model.read(gm.ADDR_RATE_MAX) == 0x0200
    assert model.read(gm.ADDR_RATE) == 0x0200
    model.write(gm.ADDR_RATE_MIN, 0x0300)
    assert model.read(gm.ADDR_RATE_MIN) == 0x0300
    assert model.read(gm.ADDR_RATE_MAX) == 0x0300

    model.write(gm.ADDR_RATE_MAX, 0x5000)
    model.write(gm.ADDR_RATE_MIN, 0x4000)
    assert model.read(gm.ADDR_RATE) == 0x4000

    model.write(gm.ADDR_MAX_PULL, 0)
    assert model.read(gm.ADDR_MAX_PULL) == 1
    model.write(gm.ADDR_MAX_PULL, 100)
    assert model.read(gm.ADDR_MAX_PULL) == 64
    assert model.read(gm.ADDR_BUCKET_DEPTH) == 4096
    model.write(gm.ADDR_MAX_PULL, 0x85)
    assert model.read(gm.ADDR_MAX_PULL) == 5

    model.write(gm.ADDR_BUCKET_DEPTH, 100)
    assert model.read(gm.ADDR_BUCKET_DEPTH) == 320
    model.write(gm.ADDR_MAX_PULL, 10)
    assert model.read(gm.ADDR_BUCKET_DEPTH) == 640
    model.write(gm.ADDR_BUCKET_DEPTH, 0x1FFFF)
    assert model.read(gm.ADDR_BUCKET_DEPTH) == 0xFFFF

    model.write(gm.ADDR_CUT_GAIN, 0x1234)
    assert model.read(gm.ADDR_CUT_GAIN) == 0x34
    model.write(gm.ADDR_TIMEOUT, 0xABCDE)
    assert model.read(gm.ADDR_TIMEOUT) == 0xBCDE

    model.write(gm.ADDR_WEIGHT_BASE + 4 * 9, 0)
    assert model.read(gm.ADDR_WEIGHT_BASE + 4 * 9) == 1
    model.write(gm.ADDR_WEIGHT_BASE + 4 * 9, 0x12345)
    assert model.read(gm.ADDR_WEIGHT_BASE + 4 * 9) == 0x2345


def test_read_only_and_counters():
    model = gm.GorsePac()
    for address in (gm.ADDR_ID, gm.ADDR_STATUS, gm.ADDR_RATE, gm.ADDR_DELAY_BASE + 8):
        before = model.read(address)
        assert model.ahb(address, True, 0x5A5A5A5A) == (gm.OKAY, 0)
        assert model.read(address) == before

    model.request(1, 1, 0)
    model.counters["GRANTS"] = 0xFFFFFFFF
    model._count("GRANTS")
    assert model.read(gm.ADDR_COUNTER_BASE + 0x18) == 0
    assert model.read(gm.ADDR_COUNTER_BASE + 4) == 1
    model.write(gm.ADDR_COUNTER_BASE + 4, 0x1234)
    assert model.read(gm.ADDR_COUNTER_BASE + 4) == 0


@pytest.mark.parametrize("address, size", [
    (0x0002, 2), (0x0008, 1), (0x0008, 3), (0x0030, 2), (0x003C, 2),
    (0x0064, 2), (0x0FFC, 2), (0x3000, 2), (0x4000, 2),
])
def test_ahb_errors(address, size):
    model = gm.GorsePac()
    assert model.ahb(address, False, 0, size) == (gm.ERROR, 0)
    assert model.ahb(address, True, 7, size) == (gm.ERROR, 0)


def test_ahb_error_while_initializing():
    model = gm.GorsePac()
    model.core_ready = False
    assert model.ahb(gm.ADDR_ID)[0] == gm.ERROR
    model.core_ready = True
    assert model.ahb(gm.ADDR_ID) == (gm.OKAY, 0x47504143)


# ======================================================================
# Expected-result files
# ======================================================================


def test_vectors_match_generator():
    assert gen_vectors.check() == 0


def test_rate_case_coverage():
    config, records = gen_vectors.rate_case()
    target, _, cut_gain, _, rate_min, rate_max, timeout, count = config
    assert count == len(records) and 50 <= count <= 70
    assert timeout == 0xFFFF

    for record in records:
        assert record["gap"] >= 64
        assert 40 <= record["delay"] <= 30000
    cuts = [r for a, r in zip([None] + records, records)
            if r["cuts"] > (a["cuts"] if a else 0)]
    increases = [r for a, r in zip([None] + records, records)
                 if r["increases"] > (a["increases"] if a else 0)]

    assert any(r["rate_before"] == rate_max for r in increases)
    assert any(r["rate"] == rate_min for r in cuts)
    assert any(r["gated"] for r in records)
    assert sum(r["first"] for r in records) >= 5
    factors = {min(255, (cut_gain * (r["average"] - target)) >> 8) for r in cuts}
    assert len(factors) >= 5 and 255 in factors
    assert {12, 13, 14, 15} <= {r["sender"] for r in records}


def test_rate_case_gate_margin():
    config, records = gen_vectors.rate_case()
    target = config[0]
    allowed = 0
    for record in records:
        if record["average"] > target:
            assert abs(record["time"] - allowed) >= gen_vectors.GATE_MARGIN
        if record["cuts"] and record["time"] >= allowed and record["average"] > target:
            allowed = record["time"] + record["delay"]


def test_rate_case_lasting_congestion():
    _, records = gen_vectors.rate_case()
    run = [r for r in records if r["sender"] == 15 and r["delay"] == 10000]
    assert len(run) >= 12
    assert run[-1]["increases"] == run[0]["increases"]
    assert run[-1]["base"] == 10000 and run[-1]["average"] < 10000
    assert run[-1]["cuts"] - run[0]["cuts"] >= 3


def test_share_phases():
    for phase, weights in gen_vectors.share_senders().items():
        _, window, depth, counts = gen_vectors.share_phase(phase)
        assert sum(counts.values()) == window
        assert len({s for s, _ in weights}) == len(weights)
        exact = gm.window_counts(weights, 2 * len(weights), window, None,
                                 max_pull=4, message_bytes=4096)
        ideal = gm.ideal_counts(weights, window)
        staggered = gm.window_counts(weights, 2 * len(weights), window, depth,
                                     max_pull=4, message_bytes=4096, staggered=True)
        for sender, _ in weights:
            assert abs(counts[sender] - exact[sender]) <= tolerance(exact[sender]) / 2
            assert abs(counts[sender] - ideal[sender]) <= tolerance(ideal[sender])
            assert abs(counts[sender] - staggered[sender]) <= tolerance(counts[sender]) / 2
            if depth is None:
                assert staggered[sender] == counts[sender]

        # Queued messages as the testbench keeps them, under the block's
        # rules for next messages
        messages = min(5, gm.DESCRIPTORS // len(weights))
        queued = gm.window_counts(weights, 2 * len(weights), window, depth, max_pull=4,
                                  message_bytes=4096, queued_messages=messages,
                                  late_links=gm.LATE_LINKS)
        for sender, _ in weights:
            assert abs(counts[sender] - queued[sender]) <= tolerance(counts[sender]) / 2
    assert all(s % 2 == 0 for s, _ in gen_vectors.share_senders()["workload3"])


def test_random_case():
    case = gen_vectors.random_case()
    requests = case["requests"]
    assert len(case["senders"]) == 40
    assert case["zero"] == sum(1 for r in requests if r[2] == 0) > 0
    assert case["accepted"] == len(requests) - case["zero"]
    assert max(r[2] for r in requests) == 8192
    assert set(expected_pulls(requests, case["max_pull"])) == \
        {s for s in case["senders"] if case["pulls"][s]}
    for sender, pulls in expected_pulls(requests, case["max_pull"]).items():
        assert case["pulls"][sender] == pulls

    # Order between senders does not matter to the sequences
    model = make_model(MAX_PULL=case["max_pull"])
    released = []
    for index, request in enumerate(requests):
        model.request(*request)
        if index % 3 == 0:
            pull = model.next_pull()
            if pull is not None:
                released.append(pull)
    released += drain(model)
    assert by_sender(released) == expected_pulls(requests, case["max_pull"])
