# ============================================================================
# test_lpm_model.py : checks of the reference model
# ============================================================================

import random

import pytest

import lpm_model as model
from lpm_model import (DONE, ILLEGAL, NO_MATCH, REJECTED, Engine, RouteTable,
                       cell_of, lpm_hash)

SEEDS = (0x123456789, 0x2468ACE13, 0xFEDCBA987)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def engine_with_group(base=32, stride=1, seeds=SEEDS, **options):
    engine = Engine(**options)
    group = engine.groups[0]
    group.base = base
    group.stride = stride
    group.seeds = list(seeds)
    group.enable = True
    return engine


def insert(engine, group, slot, key, bitmap=1, leaf=0):
    return engine.execute(model.beats_entry(model.OP_INSERT, group, slot, key, bitmap, leaf))[0]


def placements_for(keys, seeds, base=32, hash_function=lpm_hash):
    placements = []
    for slot, key in enumerate(keys):
        masked = model.masked_key(key, base)
        hashes = [hash_function(masked, seed) for seed in seeds]
        placements.append((slot, (hashes[0] >> 7) & 3, *(value & 0x7F for value in hashes)))
    return placements


def slot_read(value, placement):
    _, lane, *addresses = placement
    slot = 0
    for table in range(3):
        slot ^= value[table][cell_of(addresses[table], lane)]
    return slot


def group_state(engine, index):
    group = engine.groups[index]
    return (list(group.filter), [list(row) for row in group.value],
            [list(row) for row in group.degree], group.entries, list(group.seeds))


def every_key_found(engine, index, keys):
    group = engine.groups[index]
    return all(group.filter[engine.slot_of(index, key)][0] == key for key in keys)


class PlainLpm:

    def __init__(self):
        self.routes = {}

    def add(self, vrf, prefix, length, nexthop):
        self.routes.setdefault((vrf, length), {})[prefix] = nexthop

    def remove(self, vrf, prefix, length):
        del self.routes[(vrf, length)][prefix]

    def lookup(self, key):
        vrf = key >> 32
        address = key & 0xFFFFFFFF
        for length in range(32, -1, -1):
            table = self.routes.get((vrf, length))
            if not table:
                continue
            prefix = address & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
            if prefix in table:
                return True, length, table[prefix]
        return False, 0, 0


# ----------------------------------------------------------------------------
# Hash, key fields, code and formats
# ----------------------------------------------------------------------------

def test_hash_cross_check():
    assert lpm_hash(0x123456789, 0xABCDEF012) == 0x14B


def test_hash_is_not_linear_in_seed():
    rng = random.Random(11)
    linear = 0
    for _ in range(200):
        key = rng.getrandbits(36)
        seed = rng.getrandbits(36)
        if lpm_hash(key, seed) == lpm_hash(key, 0) ^ lpm_hash(0, seed) ^ lpm_hash(0, 0):
            linear += 1
    assert linear < 10
    for _ in range(50):
        key = rng.getrandbits(36)
        seed = rng.getrandbits(36)
        assert model.linear_hash(key, seed) == model.linear_hash(key, 0) ^ model.linear_hash(seed, 0)


def test_key_fields():
    key = (0x3 << 32) | 0x0A01A001
    assert model.key_mask(16) == 0xFFFFF0000
    assert model.key_mask(0) == 0xF00000000
    assert model.key_mask(32) == 0xFFFFFFFFF
    assert model.masked_key(key, 16) == 0x30A010000
    assert model.leaf_position(key, 16, 4) == 0b101
    assert model.leaf_position(key, 16, 3) == 0b10
    assert model.leaf_position(key, 16, 2) == 0b1
    assert model.leaf_position(key, 16, 1) == 0
    assert model.leaf_position(0xF00000000, 0, 4) == 0b000
    assert model.leaf_position(0xE0000000, 0, 4) == 0b111
    assert model.flag_bit(16, 4) == 1 << 15
    assert model.flag_bit(16, 1) == 0
    assert model.single_flag(0x30A018000, 16, 4)
    assert not model.single_flag(0x30A018000, 16, 1)


@pytest.mark.parametrize("code", [model.INDEX_CODE, model.LEAF_CODE, model.SCRATCH_CODE])
def test_secded(code):
    k, r = code
    rng = random.Random(k)
    width = k + r + 1
    assert model.secded_encode(0, k, r) == 0
    assert model.secded_decode(0, k, r).status == "clean"
    for _ in range(20):
        data = rng.getrandbits(k)
        codeword = model.secded_encode(data, k, r)
        assert codeword >> width == 0
        assert model.secded_decode(codeword, k, r) == model.Decoded(data, 0, "clean")
        for bit in range(width):
            decoded = model.secded_decode(codeword ^ (1 << bit), k, r)
            assert decoded.status == "corrected"
            assert decoded.data == data
            assert decoded.syndrome >> r == 1
        first, second = rng.sample(range(width), 2)
        decoded = model.secded_decode(codeword ^ (1 << first) ^ (1 << second), k, r)
        assert decoded.status == "uncorrectable"


def test_secded_positions_and_range():
    # data bit 0 sits at position 3, so it sets check bits 0 and 1
    assert model.data_positions(57)[:4] == [3, 5, 6, 7]
    assert model.secded_encode(1, 57, 6) == (1 << 63) | (3 << 57) | 1

    # three errors whose syndrome points past the leaf codeword
    k, r = model.LEAF_CODE
    positions = model.data_positions(k)
    first, second = positions.index(33), positions.index(6)
    codeword = model.secded_encode(0, k, r) ^ (1 << first) ^ (1 << second) ^ (1 << (k + r))
    decoded = model.secded_decode(codeword, k, r)
    assert (decoded.syndrome & 0x3F) > k + r
    assert decoded.status == "uncorrectable"


def test_word_formats():
    cells = [(0x3FF, 1), (0, 0), (0x155, 15), (0x2AA, 7)]
    word = model.pack_index_word(cells)
    assert (word >> 28) & 0x3FFF == (0x155 << 4) | 15
    assert word >> 56 == 0
    assert model.unpack_index_word(word) == cells
    entry = model.pack_entry(0xFFFFFFFFF, 0x81, 0x1ABC)
    assert entry >> 57 == 0
    assert (entry >> 13) & 0xFF == 0x81
    assert model.unpack_entry(entry) == (0xFFFFFFFFF, 0x81, 0x1ABC)
    assert model.pack_leaf(3, 0xBEEF) == 0x3BEEF
    assert model.unpack_leaf(0x3BEEF) == (3, 0xBEEF)
    assert model.slot_location(0x2A) == (0, 0x15, 0)
    assert model.slot_location(0x3FF) == (1, 0xFF, 1)


def test_lfsr_is_primitive():
    polynomial = model.LFSR_POLYNOMIAL
    period = (1 << 36) - 1
    primes = [3, 5, 7, 13, 19, 37, 73, 109]
    product = 27 * 5 * 7 * 13 * 19 * 37 * 73 * 109
    assert product == period

    def multiply(a, b):
        result = 0
        while b:
            if b & 1:
                result ^= a
            b >>= 1
            a <<= 1
            if a >> 36:
                a ^= polynomial
        return result

    def power(exponent):
        result, base = 1, 2
        while exponent:
            if exponent & 1:
                result = multiply(result, base)
            base = multiply(base, base)
            exponent >>= 1
        return result

    assert power(period) == 1
    for prime in primes:
        assert power(period // prime) != 1

    # the register steps by multiplying by x
    source = model.SeedSource(1)
    for _ in range(36):
        source.step()
    assert source.state == power(36) == 0x801
    seeds = model.SeedSource().draw()
    assert len(set(seeds)) == 3


# ----------------------------------------------------------------------------
# Rebuild order (design review R2)
# ----------------------------------------------------------------------------

R2_CELLS = {0x101: (1, 5, 9), 0x102: (3, 5, 7), 0x103: (3, 6, 8)}


def r2_placements():
    return [(slot, 0, *R2_CELLS[key]) for slot, key in zip((1, 2, 3), sorted(R2_CELLS))]


def test_r2_peel_order_and_replay():
    placements = r2_placements()
    scratch = model.gather(placements)
    result = model.peel(scratch, 3)
    assert result.reason == "ok"
    assert result.order == [(1, 0, cell_of(1, 0)), (1, 1, cell_of(5, 0)), (1, 1, cell_of(6, 0))]

    # table 0 is read whole, and the table 1 scan stops at the word of cell (6, 0)
    assert result.words_scanned == model.SCRATCH_WORDS + cell_of(6, 0) // 2 + 1

    # replay by round in forward scan order: k1 misses
    value, _ = model.assign(scratch, result.order, rule="round")
    reads = [slot_read(value, placement) for placement in placements]
    assert reads[0] != 1
    assert reads[1:] == [2, 3]

    # exact reverse order
    value, degree = model.assign(scratch, result.order, rule="reverse")
    assert [slot_read(value, placement) for placement in placements] == [1, 2, 3]
    assert degree[0][cell_of(3, 0)] == 2
    assert degree[1][cell_of(5, 0)] == 2


def test_r2_case_needs_zeroed_values():
    # When each cell is overwritten in place, an unassigned partner still holds
    # its own slot, and the faulty replay happens to come out right here.
    scratch = model.gather(r2_placements())
    order = model.peel(scratch, 3).order
    value, _ = model.assign(scratch, order, rule="round", in_place=True)
    assert [slot_read(value, placement) for placement in r2_placements()] == [1, 2, 3]


def test_r2_through_engine_hook():
    engine = engine_with_group()
    engine.placement_hook = lambda group, key, seeds: (0, R2_CELLS[key])
    engine.load_filter(0, {1: (0x101, 1, 11), 2: (0x102, 1, 12), 3: (0x103, 1, 13)})
    for slot, key in zip((1, 2, 3), sorted(R2_CELLS)):
        engine.leaves[10 + slot] = model.pack_leaf(0, 100 + slot)
    assert engine.execute([model.beat_rebuild(0)]) == [DONE]
    attempt = engine.rebuild_log[-1][-1]
    assert [step[1:] for step in attempt.order] == [(0, 4), (1, 20), (1, 24)]
    for slot, key in zip((1, 2, 3), sorted(R2_CELLS)):
        result = engine.lookup(key)
        assert result.hit and result.nexthop == 100 + slot


@pytest.mark.parametrize("rule, lossy", [("round", True), ("reverse", False), ("table", False)])
def test_replay_rules_on_random_lanes(rule, lossy):
    rng = random.Random(21)
    checked = 0
    while checked < 4:
        placements = [(rng.randrange(1, 1024), 0, rng.randrange(128), rng.randrange(128), rng.randrange(128))
                      for _ in range(256)]
        scratch = model.gather(placements)
        result = model.peel(scratch, len(placements))
        if result.reason != "ok":
            continue
        checked += 1
        value, _ = model.assign(scratch, result.order, rule=rule)
        lost = sum(1 for placement in placements if slot_read(value, placement) != placement[0])
        if lossy:
            assert lost > 50
        else:
            assert lost == 0


# ----------------------------------------------------------------------------
# Reseeding (design review R11)
# ----------------------------------------------------------------------------

def test_r11_linear_hash_never_separates_a_pair():
    rng = random.Random(31)
    while True:
        difference = rng.getrandbits(36)
        if difference and model.linear_hash(difference, 0) == 0:
            break
    first = rng.getrandbits(36)
    pair = [first, first ^ difference]
    others = [key for key in rng.sample(range(1 << 36), 200) if key not in pair]

    engine = engine_with_group(hash_function=model.linear_hash)
    engine.load_filter(0, {slot: (key, 1, 0) for slot, key in enumerate(pair + others)})
    before = group_state(engine, 0)
    assert engine.execute([model.beat_rebuild(0)]) == [REJECTED]
    attempts = engine.rebuild_log[-1]
    assert len(attempts) == model.ATTEMPTS_MAX
    assert engine.rebuilds == model.ATTEMPTS_MAX
    for attempt in attempts:
        assert attempt.reason == "stall"
        assert engine.place(0, pair[0], attempt.seeds) == engine.place(0, pair[1], attempt.seeds)
    assert group_state(engine, 0) == before
    assert engine.irq_status & model.IRQ_ABANDON


def test_r11_nonlinear_hash_separates_a_pair_by_reseeding():
    rng = random.Random(32)
    seen = {}
    pair = None
    for _ in range(200000):
        key = rng.getrandbits(36)
        placement = placements_for([key], SEEDS)[0][1:]
        if placement in seen and seen[placement] != key:
            pair = [seen[placement], key]
            break
        seen[placement] = key
    assert pair is not None

    # under these seeds the pair stalls the peel
    attempt = model.rebuild_attempt(placements_for(pair, SEEDS), SEEDS)
    assert attempt.reason == "stall"

    # a rebuild reseeds and separates it
    others = [key for key in rng.sample(range(1 << 36), 500) if key not in pair]
    keys = pair + others
    engine = engine_with_group(seeds=SEEDS)
    engine.load_filter(0, {slot: (key, 1, 0) for slot, key in enumerate(keys)})
    assert engine.execute([model.beat_rebuild(0)]) == [DONE]
    assert engine.groups[0].seeds != list(SEEDS)
    assert engine.place(0, pair[0]) != engine.place(0, pair[1])
    assert every_key_found(engine, 0, keys)


# ----------------------------------------------------------------------------
# Degree limit and failed rebuilds
# ----------------------------------------------------------------------------

def test_gather_fails_on_sixteen_keys_in_a_cell():
    rng = random.Random(41)
    target = None
    keys = []
    while len(keys) < 16:
        key = rng.getrandbits(36)
        address = lpm_hash(key, SEEDS[0])
        if target is None:
            target = address
        if address == target and key not in keys:
            keys.append(key)

    attempt = model.rebuild_attempt(placements_for(keys[:15], SEEDS), SEEDS)
    assert attempt.success
    lane, address = target >> 7, target & 0x7F
    assert attempt.degree[0][cell_of(address, lane)] == 15

    # a four-bit count would wrap to zero and read as a free cell
    attempt = model.rebuild_attempt(placements_for(keys, SEEDS), SEEDS)
    assert not attempt.success
    assert attempt.reason == "count"


def crowded_engine():
    # keys 1 to 16 share cell 5 of table 0 in lane 0 under every seed
    engine = engine_with_group()
    engine.placement_hook = lambda group, key, seeds: (0, (5, key, key + 20))
    return engine


def test_degree_limit_and_failed_insert_rebuild():
    engine = crowded_engine()
    for key in range(1, 16):
        assert insert(engine, 0, key, key) == DONE
    assert engine.groups[0].degree[0][cell_of(5, 0)] == 15
    assert engine.rebuilds == 0
    before = group_state(engine, 0)

    # table 1 and 2 cells are free, but table 0 would pass 15
    assert engine.finds_free_cell(0, 16) is False
    assert insert(engine, 0, 16, 16) == REJECTED
    assert engine.rebuilds == model.ATTEMPTS_MAX
    assert all(attempt.reason == "count" for attempt in engine.rebuild_log[-1])

    # entry emptied, old index and seeds kept
    assert engine.groups[0].filter[16] == model.EMPTY
    assert group_state(engine, 0) == before
    assert engine.apb_read(0x11C) == 15
    assert engine.last_result == REJECTED
    assert engine.rejects == 1
    assert engine.inserts == 15
    assert engine.irq_status == model.IRQ_INSERT | model.IRQ_ABANDON
    assert every_key_found(engine, 0, range(1, 16))
    assert not engine.lookup(16).hit


def test_insert_uses_first_free_cell():
    engine = engine_with_group()
    engine.placement_hook = lambda group, key, seeds: {1: (0, (1, 2, 3)), 2: (0, (1, 4, 3))}[key]
    assert insert(engine, 0, 0x21, 1) == DONE
    assert engine.groups[0].value[0][cell_of(1, 0)] == 0x21
    assert insert(engine, 0, 0x35, 2) == DONE
    assert engine.groups[0].value[1][cell_of(4, 0)] == 0x35 ^ 0x21
    assert engine.groups[0].degree[0][cell_of(1, 0)] == 2
    assert engine.groups[0].degree[2][cell_of(3, 0)] == 2
    assert engine.rebuilds == 0
    assert every_key_found(engine, 0, [1, 2])


# ----------------------------------------------------------------------------
# Command rules
# ----------------------------------------------------------------------------

def test_delete_of_absent_key_changes_nothing():
    engine = engine_with_group()
    keys = random.Random(51).sample(range(1 << 36), 300)
    for slot, key in enumerate(keys):
        assert insert(engine, 0, slot, key) == DONE
    assert engine.execute([model.beat_delete(0, 5, keys[5])]) == [DONE]
    before = group_state(engine, 0)
    leaves = list(engine.leaves)

    commands = [
        model.beat_delete(0, 700, keys[3]),
        model.beat_delete(0, 3, keys[4]),
        model.beat_delete(0, 5, keys[5]),
        model.beat_delete(1, 3, keys[3]),
    ]
    assert engine.execute(commands) == [NO_MATCH] * 4
    assert group_state(engine, 0) == before
    assert engine.leaves == leaves
    assert engine.rejects == 0
    assert every_key_found(engine, 0, keys[:5] + keys[6:])


def test_entry_and_insert_rules():
    engine = engine_with_group()
    assert insert(engine, 0, 9, 0xABC, 1, 40) == DONE
    entry = model.OP_ENTRY
    assert engine.execute(model.beats_entry(entry, 0, 8, 0xABC, 1, 41)) == [REJECTED]
    assert engine.execute(model.beats_entry(entry, 0, 9, 0xABD, 1, 41)) == [REJECTED]
    assert engine.execute(model.beats_entry(entry, 0, 9, 0xABC, 0, 41)) == [REJECTED]
    assert insert(engine, 0, 9, 0xABD) == REJECTED
    assert insert(engine, 0, 10, 0xABD, 0) == REJECTED
    assert engine.groups[0].filter[10] == model.EMPTY
    assert engine.rejects == 5

    engine.leaves[41] = model.pack_leaf(0, 77)
    assert engine.execute(model.beats_entry(entry, 0, 9, 0xABC, 1, 41)) == [DONE]
    assert engine.lookup(0xABC).nexthop == 77


def test_illegal_commands_and_fence():
    engine = engine_with_group()
    results = engine.execute([0x7 << 60, (model.OP_DELETE << 60) | (12 << 56),
                              model.beat_fence(), model.beat_fence()])
    assert results == [ILLEGAL, ILLEGAL, DONE, DONE]
    assert engine.rejects == 2
    assert engine.apb_read(0x010) == 2
    assert engine.apb_read(0x000) == 0x4C504D01


def test_seed_and_stride_writes_on_a_loaded_group_are_refused():
    engine = Engine()
    table = RouteTable(engine)
    table.configure(2, 24, 1, SEEDS)
    base = 0x100 + 0x20 * 2
    assert table.add_route(0, 0x0A000100, 24, 7)
    assert engine.lookup(0x0A000105).hit

    # enabled
    assert engine.apb_write(base + 0x04, 0x11111111) is True
    assert engine.apb_write(base + 0x00, 1 | (20 << 8)) is True
    assert engine.apb_read(base + 0x04) == SEEDS[0] & 0xFFFFFFFF

    # disabled but not empty
    assert engine.apb_write(base + 0x00, 24 << 8) is False
    assert engine.apb_write(base + 0x18, 0x5) is True
    assert engine.apb_write(base + 0x00, 1 << 4 | (24 << 8)) is True
    assert engine.groups[2].seeds == list(SEEDS)
    assert engine.apb_write(base + 0x00, 1 | (24 << 8)) is False
    assert engine.lookup(0x0A000105).nexthop == 7

    # emptied and disabled
    assert engine.apb_write(base + 0x00, 24 << 8) is False
    assert table.remove_route(0, 0x0A000100, 24)
    assert engine.apb_read(base + 0x1C) == 0
    assert engine.apb_write(base + 0x18, 0x5) is False
    assert engine.groups[2].seeds[2] == (0x5 << 32) | (SEEDS[2] & 0xFFFFFFFF)
    assert engine.apb_write(base + 0x00, 1 | (3 << 4) | (29 << 8)) is False
    assert engine.apb_read(base + 0x00) == 1 | (3 << 4) | (29 << 8)

    # stride past length 32
    assert engine.apb_write(base + 0x00, (3 << 4) | (29 << 8)) is False
    assert engine.apb_write(base + 0x00, (3 << 4) | (30 << 8)) is True
    assert engine.apb_read(base + 0x00) == (3 << 4) | (29 << 8)


# ----------------------------------------------------------------------------
# Full groups
# ----------------------------------------------------------------------------

def test_random_full_groups_rebuild():
    rng = random.Random(61)
    engine = engine_with_group()
    for _ in range(4):
        keys = rng.sample(range(1 << 36), model.SLOTS)
        engine.load_filter(0, {slot: (key, 1, slot) for slot, key in enumerate(keys)})
        assert engine.execute([model.beat_rebuild(0)]) == [DONE]
        attempts = engine.rebuild_log[-1]
        assert len(attempts) <= model.ATTEMPTS_MAX
        success = attempts[-1]
        assert success.success and success.rounds <= model.ROUNDS_MAX
        assert success.degree == success.gathered
        assert sum(map(sum, success.degree)) == 3 * model.SLOTS
        assert every_key_found(engine, 0, keys)

    # every key hits through the lookup path too
    for slot, key in enumerate(keys):
        engine.leaves[slot] = model.pack_leaf(0, slot)
    for slot, key in enumerate(keys):
        result = engine.lookup(key)
        assert result.hit and result.nexthop == slot and result.length == 32


def test_consecutive_prefixes_rebuild():
    engine = engine_with_group(base=24)
    attempts = []
    for start in (0x0A0000, 0xC0A800, 0x640400):
        keys = [(start + index) << 8 for index in range(model.SLOTS)]
        for trial in range(12):
            engine.load_filter(0, {slot: (key, 1, 0) for slot, key in enumerate(keys)})
            assert engine.execute([model.beat_rebuild(0)]) == [DONE]
            attempts += engine.rebuild_log[-1]
        assert every_key_found(engine, 0, keys)
    rate = sum(attempt.success for attempt in attempts) / len(attempts)
    assert rate > 0.7


def test_stride_four_group_of_slash_sixteens():
    rng = random.Random(71)
    engine = Engine()
    table = RouteTable(engine)
    table.configure(5, 16, 4, SEEDS)
    prefixes = rng.sample(range(1 << 16), model.SLOTS)
    for index, prefix in enumerate(prefixes):
        assert table.add_route(1, prefix << 16, 16, 2000 + index)
    assert table.leaves.in_use() == model.SLOTS
    assert engine.inserts == model.SLOTS
    assert engine.apb_read(0x100 + 0x20 * 5 + 0x1C) == model.SLOTS
    assert all(installed.key & model.flag_bit(16, 4) for installed in table.installed.values())

    # a full group refuses a new entry
    taken = set(prefixes)
    spare = next(prefix for prefix in range(1 << 16) if prefix not in taken)
    assert not table.add_route(1, spare << 16, 16, 1)
    assert not engine.lookup((1 << 32) | (spare << 16)).hit
    for index, prefix in enumerate(prefixes):
        address = (1 << 32) | (prefix << 16) | rng.getrandbits(16)
        result = engine.lookup(address)
        assert (result.hit, result.length, result.nexthop) == (True, 16, 2000 + index)

    # without the flag every entry takes eight leaves
    eight = sum(bin(installed.bitmap).count("1") for installed in table.installed.values())
    assert eight == model.LEAVES


def test_leaves_run_out_without_the_flag():
    engine = Engine()
    table = RouteTable(engine, single_leaf=False)
    table.configure(0, 16, 4, SEEDS)
    table.configure(1, 8, 4, (7, 8, 9))
    for prefix in range(model.SLOTS):
        assert table.add_route(0, prefix << 16, 16, prefix)
    assert table.leaves.in_use() == model.LEAVES
    before = group_state(engine, 1)
    assert not table.add_route(0, 0x0B000000, 8, 5000)
    assert group_state(engine, 1) == before
    assert (0, 8, 0x0B000000) not in table.routes
    assert not engine.lookup(0x0B010203).hit

    # an identical run is shared even when the leaves are full
    assert table.add_route(0, 0x0C000000, 8, 5)
    assert table.leaves.in_use() == model.LEAVES
    assert engine.lookup(0x0C010203).nexthop == 5

    # freeing one entry's run lets the route in
    assert table.remove_route(0, 0, 16)
    assert table.add_route(0, 0x0B000000, 8, 5000)
    assert engine.lookup(0x0B010203).length == 8


# ----------------------------------------------------------------------------
# Leaf sharing and lookups
# ----------------------------------------------------------------------------

def test_leaf_runs_shared_across_groups():
    engine = Engine()
    table = RouteTable(engine)
    table.configure(0, 8, 4, SEEDS)
    table.configure(4, 16, 4, (0xA, 0xB, 0xC))
    assert table.add_route(0, 0x0A000000, 8, 5)
    assert table.add_route(0, 0x0A010000, 16, 5)
    assert table.leaves.in_use() == 1
    assert engine.lookup(0x0A020304).length == 8
    assert engine.lookup(0x0A010304).length == 16

    # a longer route ends the single leaf and clears the flag by ENTRY
    assert table.add_route(0, 0x0A016000, 19, 6)
    installed = table.installed[(4, 0x00A010000)]
    assert not installed.key & model.flag_bit(16, 4)
    assert installed.bitmap == 0xFF and len(installed.run) == 8
    assert table.leaves.in_use() == 9
    result = engine.lookup(0x0A016001)
    assert (result.length, result.nexthop) == (19, 6)
    assert engine.lookup(0x0A01A001).length == 16
    assert table.remove_route(0, 0x0A016000, 19)
    assert table.leaves.in_use() == 1


def test_lookups_match_plain_longest_prefix():
    rng = random.Random(81)
    engine = Engine()
    table = RouteTable(engine)
    reference = PlainLpm()
    for group, base in enumerate(range(0, 33, 4)):
        seeds = tuple(rng.getrandbits(36) for _ in range(3))
        table.configure(group, base, 1 if base == 32 else 4, seeds)

    routes = []
    for _ in range(3000):
        vrf = rng.randrange(4)
        length = rng.randrange(33)
        prefix = rng.getrandbits(32) & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
        nexthop = rng.getrandbits(16)
        assert table.add_route(vrf, prefix, length, nexthop)
        reference.add(vrf, prefix, length, nexthop)
        routes.append((vrf, prefix, length))

    def check(count):
        for _ in range(count):
            if rng.random() < 0.6:
                vrf, prefix, length = rng.choice(routes)
                key = (vrf << 32) | prefix | (rng.getrandbits(32) & ((1 << (32 - length)) - 1))
            else:
                key = rng.getrandbits(35)
            result = engine.lookup(key)
            assert (result.hit, result.length, result.nexthop) == reference.lookup(key)

    check(3000)

    # withdraw a third, then look up again
    for vrf, prefix, length in rng.sample(sorted(set(routes)), 1000):
        assert table.remove_route(vrf, prefix, length)
        reference.remove(vrf, prefix, length)
        routes.remove((vrf, prefix, length))
    check(2000)


# ----------------------------------------------------------------------------
# Cycle estimate
# ----------------------------------------------------------------------------

def test_cycle_estimate():
    keys = model.SLOTS
    success = model.Attempt((0, 0, 0), keys, True, "ok", 6, 5 * 768 + 100, keys)
    stall = model.Attempt((0, 0, 0), keys, False, "stall", 3, 3 * 768, 900)
    count = model.Attempt((0, 0, 0), keys, False, "count")

    # seeds and clear, then one FLT_READ per filter word, each after the
    # previous word's data, 12 cycles later
    gather_slow = 3 + 256 + 512 * 64
    assert model.attempt_cycles(count, 1 / 64) == gather_slow
    assert model.attempt_cycles(count, 1 / 12) == 3 + 256 + 512 * 12
    assert model.attempt_cycles(count, 1 / 5) == 3 + 256 + 512 * 15
    assert model.attempt_cycles(count, 1 / 2) == 3 + 256 + 512 * 12

    # peel: 1.25 cycles a scanned word and one a peeled key
    assert model.attempt_cycles(stall, 1 / 64) == gather_slow + 1.25 * 3 * 768 + 900

    # replay of six rounds, encode, two idle slots an index address and the switch, settle
    peel = 1.25 * (5 * 768 + 100) + keys
    replay = 1.25 * 6 * 768 + 4 * keys
    full = gather_slow + peel + replay + 2 * 256 + 2 + (2 * 128 + 2) * 64 + 5
    assert model.attempt_cycles(success, 1 / 64) == full
    assert model.rebuild_cycles([stall, success], 1 / 64) > full
    assert model.attempt_cycles(success, 1 / 2) < full / 2
