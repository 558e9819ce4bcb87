#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py    Expected-result files for the top-level testbench
# ----------------------------------------------------------------------

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gpac_model as gm  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

RULE = "// " + "-" * 70

GATE_MARGIN = 4
GATE_SPACING = 8

# ======================================================================
# Rate case
# ======================================================================
RATE_CONFIG = (
    ("TARGET_DELAY",  1000),
    ("INCREASE_STEP", 0x0600),
    ("CUT_GAIN",      0x08),
    ("EWMA_GAIN",     0x10),
    ("RATE_MIN",      0x0100),
    ("RATE_MAX",      0x2000),
    ("TIMEOUT",       0xFFFF),
)

RATE_SEED = 1701
RANDOM_SEED = 2029


def rate_script():
    # First samples, increases at RATE_MAX
    script = [
        (12, 64, 400),
        (13, 80, 700),
        (14, 100, 40),
    ]

    # Small excesses and the round-trip gate
    script += [
        (300, 200, 1100),
        (300, 300, 1500),
        (12, 150, 420),
        (300, 700, 2600),
        (13, 500, 650),
        (300, 400, 4000),
        (300, 1800, 900),
    ]

    # Full cuts and the RATE_MIN clamp
    script += [
        (513, 3000, 25000),
        (514, 2000, 9000),
        (12, 500, 380),
        (14, 600, 60),
        (300, 5000, 3000),
        (513, 17000, 20000),
    ]

    # Increases back to RATE_MAX
    script += [
        (13, 64, 500),
        (14, 70, 90),
        (12, 64, 410),
        (13, 90, 520),
        (14, 64, 75),
        (12, 120, 400),
        (13, 64, 480),
    ]

    # Lasting congestion: settled at 2,000, then 10,000 for good
    script += [
        (15, 21000, 2000),
        (15, 700, 2000),
        (15, 700, 2000),
        (15, 700, 2000),
    ]
    script += [(15, 2600, 10000)] * 16

    # Random tail
    generator = random.Random(RATE_SEED)
    senders = (12, 13, 14, 15, 300, 513, 514, 1023)
    for _ in range(16):
        delay = int(round(40 * (750 ** generator.random())))
        script.append((generator.choice(senders), generator.randint(64, 4000), delay))
    script.append((1023, 3000, 800))
    return script


def rate_case():
    model = gm.GorsePac()
    for name, value in RATE_CONFIG:
        address = next(a for a, n in gm.CONFIG_ADDRESSES.items() if n == name)
        model.write(address, value)

    records = []
    now = 0
    for sender, gap, delay in rate_script():
        # Keep the sample clear of the gate boundary
        average = probe_average(model, sender, delay)
        if (average > model.config["TARGET_DELAY"]
                and abs(now + gap - model.cut_allowed_at) < GATE_MARGIN):
            gap = model.cut_allowed_at + GATE_SPACING - now
        now += gap

        first = model.filter.base[sender] == gm.NO_SAMPLE
        rate_before = model.rate
        gated = (now < model.cut_allowed_at)
        model.sample(sender, delay, now)
        records.append({
            "sender":        sender,
            "gap":           gap,
            "delay":         delay,
            "average":       model.filter.average[sender],
            "base":          model.filter.base[sender],
            "rate":          model.rate,
            "rate_before":   rate_before,
            "cuts":          model.counters["RATE_CUT"],
            "increases":     model.counters["RATE_INCREASE"],
            "first":         first,
            "gated":         gated and average > model.config["TARGET_DELAY"],
            "time":          now,
        })
    return [value for _, value in RATE_CONFIG] + [len(records)], records


def probe_average(model, sender, delay):
    probe = gm.DelayFilter()
    probe.samples[sender] = list(model.filter.samples[sender])
    probe.average[sender] = model.filter.average[sender]
    probe.base[sender] = model.filter.base[sender]
    return probe.update(sender, delay, model.config["EWMA_GAIN"])


def rate_record_word(record):
    return ((record["sender"] << 118)
            | (record["gap"] << 96)
            | (record["delay"] << 80)
            | (record["average"] << 64)
            | (record["base"] << 48)
            | (record["rate"] << 32)
            | (record["cuts"] << 16)
            | record["increases"])


# ======================================================================
# Share phases
# ======================================================================
SHARE_MAX_PULL = 4
SHARE_MESSAGE = 4096


def share_senders():
    return {
        "workload2": [(5, 256), (9, 768)],
        "workload3": [(2 * i, 256 * (1 + i % 4)) for i in range(64)],
        "fairness":  [(4, 200), (5, 300), (6, 600), (7, 200),
                      (64, 300), (65, 600), (517, 200), (1023, 600)],
        "calendar":  [(4 * i + i % 4, (256, 1024, 4096, 16384)[i % 4])
                      for i in range(256)],
    }


SHARE_WINDOWS = {
    "workload2": (2000, None),
    "workload3": (2000, None),
    "fairness":  (2000, None),
    "calendar":  (65536, gm.LIST_DEPTH),
}


def share_phase(phase):
    weights = share_senders()[phase]
    window, depth = SHARE_WINDOWS[phase]
    counts = gm.window_counts(weights, 2 * len(weights), window, depth,
                              max_pull=SHARE_MAX_PULL,
                              message_bytes=SHARE_MESSAGE)
    return weights, window, depth, counts


# ======================================================================
# Random case
# ======================================================================
RANDOM_REQUESTS = 300
RANDOM_SENDERS = 40
ROW_MATES = (40, 41, 42, 43)


def random_case():
    generator = random.Random(RANDOM_SEED)
    others = [s for s in range(gm.SENDERS) if s not in ROW_MATES]
    senders = sorted(list(ROW_MATES) + generator.sample(others, RANDOM_SENDERS - len(ROW_MATES)))
    weights = {s: generator.randint(1, 4096) for s in senders}
    weights[senders[0]] = 1
    weights[senders[-1]] = 0xFFFF
    max_pull = generator.randint(2, 8)

    handles = generator.sample(range(1 << 22), RANDOM_REQUESTS)
    requests = []
    for handle in handles:
        sender = generator.choice(senders)
        pick = generator.random()
        if pick < 0.1:
            length = 0
        elif pick < 0.2:
            length = generator.randint(1, 64)
        elif pick < 0.3:
            length = 64 * max_pull * generator.randint(1, 8192 // (64 * max_pull))
        elif pick < 0.35:
            length = 8192
        else:
            length = generator.randint(1, 8192)
        requests.append((sender, handle, length))

    model = gm.GorsePac()
    model.write(gm.ADDR_MAX_PULL, max_pull)
    for sender in senders:
        model.write(gm.ADDR_WEIGHT_BASE + 4 * sender, weights[sender])

    pulls = {s: [] for s in senders}
    for sender, handle, length in requests:
        if model.request(sender, handle, length) == "blocked":
            raise RuntimeError("descriptors exhausted")
    while (pull := model.next_pull()) is not None:
        pulls[pull.sender].append(pull)

    return {
        "senders":   senders,
        "weights":   weights,
        "max_pull":  max_pull,
        "requests":  requests,
        "pulls":     pulls,
        "accepted":  model.counters["REQ_ACCEPTED"],
        "zero":      model.counters["REQ_ZERO"],
    }


def random_case_words(case):
    senders = case["senders"]
    pulls = case["pulls"]
    total = sum(len(pulls[s]) for s in senders)
    words = [len(case["requests"]), len(senders), total, case["max_pull"],
             case["accepted"], case["zero"]]

    start = 0
    for sender in senders:
        count = len(pulls[sender])
        words.append((sender << 48) | (case["weights"][sender] << 32) | (count << 16) | start)
        start += count

    for sender, handle, length in case["requests"]:
        words.append(gm.request_data(sender, handle, length))

    for sender in senders:
        for pull in pulls[sender]:
            words.append(pull.grant_data() >> 16)
    return words


# ======================================================================
# Files
# ======================================================================


def banner(name):
    return [RULE, f"// {name}    Generated by model/gen_vectors.py", RULE]


def write_lines(folder, name, lines):
    text = "\n".join(banner(name) + lines) + "\n"
    (folder / name).write_text(text)
    return name


def write_all(folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []

    config, records = rate_case()
    written.append(write_lines(folder, "rate_case_config.hex",
                               [f"{value:04x}" for value in config]))
    written.append(write_lines(folder, "rate_case.hex",
                               [f"{rate_record_word(r):032x}" for r in records]))

    for phase in share_senders():
        weights, window, _, counts = share_phase(phase)
        lines = [f"{window:08x}"]
        lines += [f"{(s << 32) | (w << 16) | counts[s]:011x}" for s, w in weights]
        written.append(write_lines(folder, f"shares_{phase}.hex", lines))

    words = random_case_words(random_case())
    written.append(write_lines(folder, "random_case.hex",
                               [f"{word:016x}" for word in words]))
    return written


def check():
    with tempfile.TemporaryDirectory() as temporary:
        fresh = Path(temporary)
        names = write_all(fresh)
        stale = [n for n in names
                 if not (CASES / n).is_file()
                 or not filecmp.cmp(fresh / n, CASES / n, shallow=False)]
    for name in stale:
        print(f"differs from the generator: tests/cases/{name}")
    if stale:
        print("run python3 model/gen_vectors.py and commit the result")
        return 1
    print(f"{len(names)} files match the generator")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the expected-result files")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", type=Path, default=CASES,
                        help="output folder (default tests/cases)")
    options = parser.parse_args(argv)
    if options.check:
        return check()
    for name in write_all(options.out):
        print(f"wrote {options.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
