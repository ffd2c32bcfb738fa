# ============================================================================
# figures.py : rebuild, insert rate and leaf figures
# ============================================================================

import collections
import random

import lpm_model as model

FULL_REBUILDS       = 250
PARTIAL_REBUILDS    = 150
SMALL_REBUILDS      = 50
SMALL_KEYS          = 108
STRUCTURED_REBUILDS = 150
PROBE_GROUPS        = 20
PROBES_PER_GROUP    = 500
IDLE_RATES          = (("1 in 64", 1 / 64), ("1 in 2", 1 / 2))
SEEDS               = (0x123456789, 0x2468ACE13, 0xFEDCBA987)


def rebuild_group(engine, base, keys):
    group = engine.groups[0]
    group.base = base
    engine.load_filter(0, {slot: (key, 1, 0) for slot, key in enumerate(keys)})
    engine.execute([model.beat_rebuild(0)])
    return engine.rebuild_log[-1]


def summary(title, logs):
    attempts = [attempt for log in logs for attempt in log]
    successes = sum(attempt.success for attempt in attempts)
    failures = collections.Counter(attempt.reason for attempt in attempts if not attempt.success)
    abandoned = sum(1 for log in logs if not log[-1].success)
    rounds = [attempt.rounds for attempt in attempts if attempt.success]
    print("%s" % title)
    print("  rebuilds                    %d (%d abandoned)" % (len(logs), abandoned))
    print("  attempts                    %d" % len(attempts))
    print("  attempt success rate        %.3f" % (successes / len(attempts)))
    print("  mean attempts per rebuild   %.3f" % (len(attempts) / len(logs)))
    print("  failed attempts by cause    %s" % (dict(failures) or "none"))
    print("  peel rounds, mean and max   %.1f, %d" % (sum(rounds) / len(rounds), max(rounds)))
    return attempts


def main():
    rng = random.Random(2024)
    engine = model.Engine()
    engine.groups[0].stride = 1
    engine.groups[0].enable = True

    print("Seed LFSR: Galois, x^36 + x^11 + 1, reset state 0x%09X" % model.LFSR_RESET)
    print()

    # random groups
    full = [rebuild_group(engine, 32, rng.sample(range(1 << 36), 1024)) for _ in range(FULL_REBUILDS)]
    summary("Random keys, 1,024 per group", full)
    partial = [rebuild_group(engine, 32, rng.sample(range(1 << 36), 900)) for _ in range(PARTIAL_REBUILDS)]
    summary("Random keys, 900 per group", partial)

    # consecutive /24 prefixes
    structured = []
    for _ in range(STRUCTURED_REBUILDS):
        vrf = rng.randrange(16)
        start = rng.randrange(1 << 14) << 10
        keys = [(vrf << 32) | ((start + index) << 8) for index in range(1024)]
        structured.append(rebuild_group(engine, 24, keys))
    summary("Consecutive /24 prefixes, 1,024 per group", structured)
    print()

    # free cell at 1,023 entries
    found = 0
    for _ in range(PROBE_GROUPS):
        keys = rng.sample(range(1 << 36), 1023 + PROBES_PER_GROUP)
        log = rebuild_group(engine, 32, keys[:1023])
        if not log[-1].success:
            continue
        found += sum(engine.finds_free_cell(0, key) for key in keys[1023:])
    free = found / (PROBE_GROUPS * PROBES_PER_GROUP)
    print("Insert at 1,023 entries finds a free cell: %.3f" % free)
    print()

    # cycles and insert rate
    print("Idle slots   rebuild cycles   attempt cycles   insert cycles   inserts/s at 1,023 entries")
    for name, rate in IDLE_RATES:
        cycles = sum(model.rebuild_cycles(log, rate) for log in full) / len(full)
        successes = [attempt for log in full for attempt in log if attempt.success]
        attempt = sum(model.attempt_cycles(each, rate) for each in successes) / len(successes)
        fast = model.insert_cycles(rate)
        per_insert = fast + (1 - free) * cycles
        print("%-12s %14.0f   %14.0f   %13.0f   %26.0f" % (name, cycles, attempt, fast, model.CLOCK_HZ / per_insert))
    print()

    # a small group, as in the top's workload run
    small = [rebuild_group(engine, 32, rng.sample(range(1 << 36), SMALL_KEYS)) for _ in range(SMALL_REBUILDS)]
    cycles = sum(model.rebuild_cycles(log, 1 / 64) for log in small) / len(small)
    print("Random keys, %d per group: %.0f cycles per rebuild at 1 in 64" % (SMALL_KEYS, cycles))
    print()

    # stride-4 group of /16 routes with distinct next hops
    engine = model.Engine()
    table = model.RouteTable(engine)
    table.configure(0, 16, 4, SEEDS)
    for index, prefix in enumerate(rng.sample(range(1 << 16), 1024)):
        assert table.add_route(0, prefix << 16, 16, index)
    flagless = sum(bin(installed.bitmap).count("1") for installed in table.installed.values())
    print("Stride-4 group, 1,024 /16 routes, distinct next hops")
    print("  leaves used                 %d (%d without the single-leaf flag)" % (table.leaves.in_use(), flagless))
    print("  rebuilds while filling      %d (%d attempts)" % (len(engine.rebuild_log), engine.rebuilds))
    for name, rate in IDLE_RATES:
        cycles = sum(model.rebuild_cycles(log, rate) for log in engine.rebuild_log)
        cycles += 1024 * model.insert_cycles(rate)
        print("  fill time at %-8s       %.2f ms" % (name, 1e3 * cycles / model.CLOCK_HZ))


if __name__ == "__main__":
    main()
