# ============================================================================
# lpm_model.py : transaction-level reference model of the engine
# ============================================================================

import heapq
import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

KEY_BITS      = 36
KEY_MASK      = (1 << KEY_BITS) - 1
GROUPS        = 12
TABLES        = 3
WORDS         = 128
LANES         = 4
CELLS         = WORDS * LANES
SCRATCH_WORDS = CELLS // 2
SLOTS         = 1024
FILTER_WORDS  = 512
LEAVES        = 8192
DEGREE_MAX    = 15
ROUNDS_MAX    = 15
ATTEMPTS_MAX  = 8
CLOCK_HZ      = 1.06e9

# partner tables of each table, lower one first
OTHERS = ((1, 2), (0, 2), (0, 1))

# command results (STATUS last_result)
DONE     = 0
REJECTED = 1
NO_MATCH = 2
ILLEGAL  = 3

# IRQ_STATUS bits
IRQ_ECC      = 1
IRQ_INSERT   = 2
IRQ_ABANDON  = 4

# opcodes
OP_NOP     = 0x0
OP_LEAF    = 0x1
OP_ENTRY   = 0x2
OP_INSERT  = 0x3
OP_DELETE  = 0x4
OP_REBUILD = 0x5
OP_FENCE   = 0x6

ENGINE_ID = 0x4C504D01


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def rotl(value, amount):
    return ((value << amount) | (value >> (KEY_BITS - amount))) & KEY_MASK


def fold(value):
    return (value ^ (value >> 10) ^ (value >> 20) ^ (value >> 30)) & 0x1FF


def lpm_hash(key, seed):
    x = key ^ seed
    a = x ^ (~rotl(x, 1) & rotl(x, 2))
    b = a ^ rotl(a, 7) ^ rotl(a, 17)
    c = b ^ rotl(seed, 13)
    d = c ^ (~rotl(c, 1) & rotl(c, 2))
    e = d ^ rotl(d, 5) ^ rotl(d, 23)
    return fold(e)


def linear_hash(key, seed):
    # The hash without its nonlinear steps, so h(k ^ s) = h(k) ^ h(s).  It
    # exists only to show why reseeding needs the nonlinear rounds.
    x = key ^ seed
    b = x ^ rotl(x, 7) ^ rotl(x, 17)
    e = b ^ rotl(b, 5) ^ rotl(b, 23)
    return fold(e)


# ----------------------------------------------------------------------------
# Key fields
# ----------------------------------------------------------------------------

def key_mask(base):
    return (0xF << 32) | (((1 << base) - 1) << (32 - base))


def masked_key(key, base):
    return key & key_mask(base)


def leaf_position(key, base, stride):
    if stride == 1:
        return 0
    return (key >> (33 - base - stride)) & ((1 << (stride - 1)) - 1)


def flag_bit(base, stride):
    if stride == 1:
        return 0
    return 1 << (31 - base)


def single_flag(entry_key, base, stride):
    return (entry_key & flag_bit(base, stride)) != 0


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# SEC-DED code
# ----------------------------------------------------------------------------

INDEX_CODE   = (57, 6)
FILTER_CODE  = (57, 6)
LEAF_CODE    = (32, 6)
SCRATCH_CODE = (14, 5)

_positions = {}


def data_positions(k):
    if k not in _positions:
        positions = []
        position = 0
        while len(positions) < k:
            position += 1
            if position & (position - 1):
                positions.append(position)
        _positions[k] = positions
    return _positions[k]


def hamming_bits(data, k):
    check = 0
    for index, position in enumerate(data_positions(k)):
        if (data >> index) & 1:
            check ^= position
    return check


def parity(value):
    return popcount(value) & 1


def secded_encode(data, k, r):
    check = hamming_bits(data, k)
    overall = parity(data) ^ parity(check)
    return (overall << (k + r)) | (check << k) | data


@dataclass
class Decoded:
    data: int
    syndrome: int
    status: str


def secded_decode(code, k, r):
    data = code & ((1 << k) - 1)
    stored = (code >> k) & ((1 << r) - 1)
    syndrome = stored ^ hamming_bits(data, k)
    q = parity(code)
    logged = (q << r) | syndrome
    if q == 0 and syndrome == 0:
        return Decoded(data, logged, "clean")
    if q == 0 or syndrome > k + r:
        return Decoded(data, logged, "uncorrectable")
    if syndrome & (syndrome - 1):
        data ^= 1 << data_positions(k).index(syndrome)
    return Decoded(data, logged, "corrected")


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def pack_cell(slot, degree):
    return (slot << 4) | degree


def pack_index_word(cells):
    word = 0
    for lane, (slot, degree) in enumerate(cells):
        word |= pack_cell(slot, degree) << (14 * lane)
    return word


def unpack_index_word(word):
    cells = []
    for lane in range(LANES):
        cell = (word >> (14 * lane)) & 0x3FFF
        cells.append((cell >> 4, cell & 0xF))
    return cells


def pack_entry(key, bitmap, leaf):
    return (key << 21) | (bitmap << 13) | leaf


def unpack_entry(word):
    return (word >> 21) & KEY_MASK, (word >> 13) & 0xFF, word & 0x1FFF


def pack_leaf(offset, nexthop):
    return (offset << 16) | nexthop


def unpack_leaf(word):
    return (word >> 16) & 0x3F, word & 0xFFFF


def slot_location(slot):
    # memory, word, half
    return slot >> 9, (slot >> 1) & 0xFF, slot & 1


# ----------------------------------------------------------------------------
# Seed LFSR
# ----------------------------------------------------------------------------

# Galois LFSR: each step multiplies the state by x modulo
# x^36 + x^11 + 1, a primitive trinomial (period 2^36 - 1).  Seed t of an
# attempt is the state after 36 further steps, for t = 0, 1, 2 in turn.
LFSR_POLYNOMIAL = (1 << 36) | (1 << 11) | 1
LFSR_TAPS       = LFSR_POLYNOMIAL & KEY_MASK
LFSR_RESET      = 0x9E3779B97


class SeedSource:

    def __init__(self, state=LFSR_RESET):
        self.state = state

    def step(self):
        carry = self.state >> 35
        self.state = (self.state << 1) & KEY_MASK
        if carry:
            self.state ^= LFSR_TAPS

    def draw(self):
        seeds = []
        for _ in range(TABLES):
            for _ in range(KEY_BITS):
                self.step()
            seeds.append(self.state)
        return tuple(seeds)


# ----------------------------------------------------------------------------
# Rebuild: gather, peel, assign
# ----------------------------------------------------------------------------

# A placement is (slot, lane, a0, a1, a2).  Cell c of a table is
# address * 4 + lane, which is also its scan order: scratch word c / 2,
# half c % 2.

def cell_of(address, lane):
    return address * LANES + lane


def partners(table, addresses):
    low, high = OTHERS[table]
    return addresses[low] | (addresses[high] << 7)


class Scratch:

    def __init__(self):
        self.count   = [[0] * CELLS for _ in range(TABLES)]
        self.slot    = [[0] * CELLS for _ in range(TABLES)]
        self.partner = [[0] * CELLS for _ in range(TABLES)]
        self.round   = [[0] * CELLS for _ in range(TABLES)]

    def key_at(self, table, cell):
        lane = cell & 3
        addresses = [0, 0, 0]
        addresses[table] = cell >> 2
        low, high = OTHERS[table]
        addresses[low] = self.partner[table][cell] & 0x7F
        addresses[high] = self.partner[table][cell] >> 7
        return self.slot[table][cell], lane, addresses


def gather(placements):
    scratch = Scratch()
    for slot, lane, *addresses in placements:
        for table in range(TABLES):
            cell = cell_of(addresses[table], lane)
            if scratch.count[table][cell] == DEGREE_MAX:
                return None
            scratch.count[table][cell] += 1
            scratch.slot[table][cell] ^= slot
            scratch.partner[table][cell] ^= partners(table, addresses)
    return scratch


@dataclass
class PeelResult:
    order: list
    reason: str
    rounds: int
    words_scanned: int


def peel(scratch, keys):
    order = []
    remaining = keys
    words = 0
    if remaining == 0:
        return PeelResult(order, "ok", 0, 0)

    for round_number in range(1, ROUNDS_MAX + 1):
        peeled_in_round = 0
        for table in range(TABLES):
            count = scratch.count[table]
            tag = scratch.round[table]

            # Peels in this scan only change the other two tables, so the
            # cells of count one at the start of the scan are exactly the
            # ones that it peels, in address order.
            ready = [cell for cell in range(CELLS) if count[cell] == 1 and tag[cell] == 0]
            for cell in ready:
                tag[cell] = round_number
                order.append((round_number, table, cell))
                slot, lane, addresses = scratch.key_at(table, cell)
                for other in OTHERS[table]:
                    other_cell = cell_of(addresses[other], lane)
                    scratch.count[other][other_cell] -= 1
                    scratch.slot[other][other_cell] ^= slot
                    scratch.partner[other][other_cell] ^= partners(other, addresses)

            peeled_in_round += len(ready)
            remaining -= len(ready)

            # the scan stops at the word of the last key
            if remaining == 0:
                words += ready[-1] // 2 + 1
                return PeelResult(order, "ok", round_number, words)
            words += SCRATCH_WORDS

        if peeled_in_round == 0:
            return PeelResult(order, "stall", round_number, words)

    return PeelResult(order, "rounds", ROUNDS_MAX, words)


def replay_order(order, rule="reverse"):
    # reverse: exact reverse of the peel, as specified
    # table:   rounds and tables reversed, addresses in forward order
    # round:   rounds reversed, tables and addresses forward (faulty)
    if rule == "reverse":
        return list(reversed(order))
    if rule == "table":
        return sorted(order, key=lambda step: (-step[0], -step[1], step[2]))
    if rule == "round":
        return sorted(order, key=lambda step: (-step[0], step[1], step[2]))
    raise ValueError(rule)


def assign(scratch, order, rule="reverse", in_place=False):
    # Values start at zero.  With in_place they start as the slot fields that
    # the scratch holds, as when each cell is overwritten where it lies.
    if in_place:
        value = [list(row) for row in scratch.slot]
    else:
        value = [[0] * CELLS for _ in range(TABLES)]
    degree = [[0] * CELLS for _ in range(TABLES)]
    for _, table, cell in replay_order(order, rule):
        slot, lane, addresses = scratch.key_at(table, cell)
        result = slot
        for other in OTHERS[table]:
            result ^= value[other][cell_of(addresses[other], lane)]
        value[table][cell] = result
        for each in range(TABLES):
            degree[each][cell_of(addresses[each], lane)] += 1
    return value, degree


@dataclass
class Attempt:
    seeds: tuple
    keys: int
    success: bool
    reason: str
    rounds: int = 0
    words_scanned: int = 0
    peeled: int = 0
    order: list = field(default_factory=list, repr=False)
    value: list = field(default=None, repr=False)
    degree: list = field(default=None, repr=False)
    gathered: list = field(default=None, repr=False)


def rebuild_attempt(placements, seeds=(0, 0, 0)):
    scratch = gather(placements)
    if scratch is None:
        return Attempt(seeds, len(placements), False, "count")

    gathered = [list(row) for row in scratch.count]
    result = peel(scratch, len(placements))
    attempt = Attempt(seeds, len(placements), result.reason == "ok", result.reason,
                      result.rounds, result.words_scanned, len(result.order),
                      result.order, gathered=gathered)
    if attempt.success:
        attempt.value, attempt.degree = assign(scratch, result.order)
    return attempt


# ----------------------------------------------------------------------------
# Cycle estimate
# ----------------------------------------------------------------------------

# RTL costs of the rebuild phases, in cycles
SEED_CYCLES   = 3
CLEAR_CYCLES  = 256
SCAN_CYCLES   = 1.25
PEEL_KEY      = 1
REPLAY_KEY    = 4
ENCODE_CYCLES = 2 * SCRATCH_WORDS + 2
SETTLE_CYCLES = 5
READ_RETURN   = 12


def insert_cycles(idle_rate):
    """Cycles of an insert that finds a free cell.

    One leaf write, a filter read-modify-write and an index read-modify-write
    take five idle slots, and each read waits about 12 cycles for its data.
    """
    return 5 / idle_rate + 24


def attempt_cycles(attempt, idle_rate):
    """Cycle account of one rebuild attempt at a given idle-slot rate.

    The terms follow the setup unit's rebuild phases:

    * Three seed draws, then the three scratch SRAMs zeroed in 256 cycles.
    * Gather reads the 512 filter words of the group with one FLT_READ each,
      in idle slots.  One read is in flight at a time, and the next goes out
      in the first idle slot after the data has returned, about 12 cycles
      later.  An attempt that fails on a cell count stops after its gather.
    * Peel scans one table at a time.  The scan streams four scratch reads
      in five cycles (1.25 a word) and stops at the word of its last key, and
      each peeled key holds it for one cycle more.  A failed peel costs its
      scans up to the failure.
    * Assign replays every scan of every round in reverse, 768 words a round,
      at 1.25 cycles a word and 4 cycles a key (the cell write and the wait
      for the two partner values).
    * Encode rewrites the three scratch SRAMs side by side, two cycles for
      each of their 256 words.
    * Write-back reads the two scratch words of each index address in two
      idle slots, and the IDX_WRITE of the address goes out in the slot of
      the next read, so 128 addresses and the seed switch take 258 slots.
    * Five cycles let the last shadow reads drain.
    * Other commands wait, and nothing else uses the idle slots.
    """
    slot = 1 / idle_rate
    cycles = SEED_CYCLES + CLEAR_CYCLES + FILTER_WORDS * slot * math.ceil(READ_RETURN / slot)
    if attempt.reason == "count":
        return cycles
    cycles += SCAN_CYCLES * attempt.words_scanned + PEEL_KEY * attempt.peeled
    if attempt.success:
        cycles += SCAN_CYCLES * TABLES * SCRATCH_WORDS * attempt.rounds + REPLAY_KEY * attempt.keys
        cycles += ENCODE_CYCLES
        cycles += (2 * WORDS + 2) * slot
        cycles += SETTLE_CYCLES
    return cycles


def rebuild_cycles(attempts, idle_rate):
    return sum(attempt_cycles(attempt, idle_rate) for attempt in attempts)


# ----------------------------------------------------------------------------
# Command beats
# ----------------------------------------------------------------------------

def beat_leaf(address, data):
    return (OP_LEAF << 60) | (address << 32) | data


def beats_entry(opcode, group, slot, key, bitmap, leaf):
    first = (opcode << 60) | (group << 56) | (slot << 40) | key
    second = (bitmap << 13) | leaf
    return [first, second]


def beat_delete(group, slot, key):
    return (OP_DELETE << 60) | (group << 56) | (slot << 40) | key


def beat_rebuild(group):
    return (OP_REBUILD << 60) | (group << 56)


def beat_fence():
    return OP_FENCE << 60


COMMAND_BEATS = {OP_ENTRY: 2, OP_INSERT: 2}


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

EMPTY = (0, 0, 0)


class Group:

    def __init__(self):
        self.enable = False
        self.base = 0
        self.stride = 1
        self.seeds = [0, 0, 0]
        self.filter = [EMPTY] * SLOTS
        self.value = [[0] * CELLS for _ in range(TABLES)]
        self.degree = [[0] * CELLS for _ in range(TABLES)]
        self.entries = 0


@dataclass
class LookupResult:
    hit: bool
    length: int
    nexthop: int
    group: int = -1


class Engine:

    def __init__(self, hash_function=lpm_hash, lfsr_state=LFSR_RESET):
        self.groups = [Group() for _ in range(GROUPS)]
        self.leaves = [0] * LEAVES
        self.seed_source = SeedSource(lfsr_state)
        self.hash_function = hash_function

        # test hook: (group, masked key, seeds) -> (lane, (a0, a1, a2)) or None
        self.placement_hook = None

        self.fence_count = 0
        self.inserts = 0
        self.rejects = 0
        self.rebuilds = 0
        self.lookups = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.last_result = DONE
        self.rebuild_log = []

    # key placement
    def place(self, group_index, key, seeds=None):
        group = self.groups[group_index]
        if seeds is None:
            seeds = group.seeds
        masked = masked_key(key, group.base)
        if self.placement_hook is not None:
            placed = self.placement_hook(group_index, masked, tuple(seeds))
            if placed is not None:
                return placed
        hashes = [self.hash_function(masked, seed) for seed in seeds]
        lane = (hashes[0] >> 7) & 3
        return lane, tuple(value & 0x7F for value in hashes)

    def cells(self, group_index, key):
        lane, addresses = self.place(group_index, key)
        return [(table, cell_of(addresses[table], lane)) for table in range(TABLES)]

    def slot_of(self, group_index, key):
        group = self.groups[group_index]
        slot = 0
        for table, cell in self.cells(group_index, key):
            slot ^= group.value[table][cell]
        return slot

    def holds(self, group, entry, key):
        mask = key_mask(group.base)
        return entry[1] != 0 and (entry[0] & mask) == (key & mask)

    # lookup
    def lookup(self, key):
        self.lookups += 1
        best = None
        for index, group in enumerate(self.groups):
            if not group.enable:
                continue
            if best is not None and group.base < best[1].base:
                continue
            entry = group.filter[self.slot_of(index, key)]
            if not self.holds(group, entry, key):
                continue
            position = leaf_position(key, group.base, group.stride)
            if not (entry[1] >> position) & 1:
                continue
            if single_flag(entry[0], group.base, group.stride):
                leaf = entry[2]
            else:
                leaf = (entry[2] + popcount(entry[1] & ((1 << position) - 1))) % LEAVES
            best = (index, group, leaf)

        if best is None:
            return LookupResult(False, 0, 0)
        index, group, leaf = best
        offset, nexthop = unpack_leaf(self.leaves[leaf])
        return LookupResult(True, (group.base + offset) & 0x3F, nexthop, index)

    # command stream
    def execute(self, beats):
        results = []
        position = 0
        while position < len(beats):
            first = beats[position]
            opcode = first >> 60
            count = COMMAND_BEATS.get(opcode, 1)
            command = beats[position:position + count]
            position += count
            results.append(self.command(command))
        return results

    def command(self, beats):
        first = beats[0]
        opcode = first >> 60
        group = (first >> 56) & 0xF
        slot = (first >> 40) & 0x3FF
        key = first & KEY_MASK
        if opcode == OP_NOP:
            return self.finish(DONE)
        if opcode == OP_LEAF:
            return self.leaf_write((first >> 32) & 0x1FFF, first & 0xFFFFFFFF)
        if opcode == OP_FENCE:
            self.fence_count += 1
            return self.finish(DONE)
        if opcode not in (OP_ENTRY, OP_INSERT, OP_DELETE, OP_REBUILD) or group >= GROUPS:
            return self.finish(ILLEGAL)
        if opcode == OP_DELETE:
            return self.delete(group, slot, key)
        if opcode == OP_REBUILD:
            return self.forced_rebuild(group)
        bitmap = (beats[1] >> 13) & 0xFF
        leaf = beats[1] & 0x1FFF
        if opcode == OP_ENTRY:
            return self.entry(group, slot, key, bitmap, leaf)
        return self.insert(group, slot, key, bitmap, leaf)

    def finish(self, result):
        self.last_result = result
        if result in (REJECTED, ILLEGAL):
            self.rejects += 1
        return result

    def leaf_write(self, address, data):
        self.leaves[address] = data & 0xFFFFFFFF
        return self.finish(DONE)

    def entry(self, group_index, slot, key, bitmap, leaf):
        group = self.groups[group_index]
        current = group.filter[slot]

        # A zero bitmap would empty the entry without its degrees, so it is
        # refused like a change of key.
        if bitmap == 0 or not self.holds(group, current, key):
            return self.finish(REJECTED)
        group.filter[slot] = (key, bitmap, leaf)
        return self.finish(DONE)

    def insert(self, group_index, slot, key, bitmap, leaf):
        group = self.groups[group_index]
        # A zero bitmap would index an empty entry, so it is refused.
        if group.filter[slot][1] != 0 or bitmap == 0:
            return self.finish(REJECTED)

        # entry first
        group.filter[slot] = (key, bitmap, leaf)
        group.entries += 1

        # free cell rule
        cells = self.cells(group_index, key)
        degrees = [group.degree[table][cell] for table, cell in cells]
        if 0 in degrees and max(degrees) < DEGREE_MAX:
            free = degrees.index(0)
            value = slot
            for table, cell in cells:
                if table != free:
                    value ^= group.value[table][cell]
            group.value[free][cells[free][1]] = value
            for table, cell in cells:
                group.degree[table][cell] += 1
            self.inserts += 1
            return self.finish(DONE)

        # no free cell: rebuild with the entry in place
        if self.rebuild(group_index):
            self.inserts += 1
            return self.finish(DONE)
        group.filter[slot] = EMPTY
        group.entries -= 1
        self.irq_status |= IRQ_INSERT
        return self.finish(REJECTED)

    def delete(self, group_index, slot, key):
        group = self.groups[group_index]
        current = group.filter[slot]
        if not self.holds(group, current, key):
            return self.finish(NO_MATCH)
        for table, cell in self.cells(group_index, current[0]):
            group.degree[table][cell] -= 1
        group.filter[slot] = EMPTY
        group.entries -= 1
        return self.finish(DONE)

    def forced_rebuild(self, group_index):
        if self.rebuild(group_index):
            return self.finish(DONE)
        return self.finish(REJECTED)

    # rebuild with new seeds
    def rebuild(self, group_index):
        group = self.groups[group_index]
        keys = [(slot, entry[0]) for slot, entry in enumerate(group.filter) if entry[1]]
        attempts = []
        for _ in range(ATTEMPTS_MAX):
            seeds = self.seed_source.draw()
            self.rebuilds += 1
            placements = []
            for slot, key in keys:
                lane, addresses = self.place(group_index, key, seeds)
                placements.append((slot, lane, *addresses))
            attempt = rebuild_attempt(placements, seeds)
            attempts.append(attempt)
            if attempt.success:
                group.value = attempt.value
                group.degree = attempt.degree
                group.seeds = list(seeds)
                self.rebuild_log.append(attempts)
                return True
        self.rebuild_log.append(attempts)
        self.irq_status |= IRQ_ABANDON
        return False

    # can an insert of this key use the free cell rule
    def finds_free_cell(self, group_index, key):
        group = self.groups[group_index]
        degrees = [group.degree[table][cell] for table, cell in self.cells(group_index, key)]
        return 0 in degrees and max(degrees) < DEGREE_MAX

    # test hook: fill a group's filter without touching its index
    def load_filter(self, group_index, entries):
        group = self.groups[group_index]
        group.filter = [EMPTY] * SLOTS
        for slot, entry in entries.items():
            group.filter[slot] = entry
        group.entries = sum(1 for entry in group.filter if entry[1])

    # memory images
    def index_codeword(self, group_index, table, address):
        group = self.groups[group_index]
        cells = []
        for lane in range(LANES):
            cell = cell_of(address, lane)
            cells.append((group.value[table][cell], group.degree[table][cell]))
        return secded_encode(pack_index_word(cells), *INDEX_CODE)

    def filter_codeword(self, group_index, memory, word):
        group = self.groups[group_index]
        # half 0 in bits 63:0
        codeword = 0
        for half in range(2):
            entry = group.filter[(memory << 9) | (word << 1) | half]
            codeword |= secded_encode(pack_entry(*entry), *FILTER_CODE) << (64 * half)
        return codeword

    def leaf_codeword(self, address):
        return secded_encode(self.leaves[address], *LEAF_CODE)

    # APB registers
    def apb_write(self, address, data):
        address &= 0xFFC
        if address == 0x008:
            self.irq_status &= ~data
            return False
        if address == 0x00C:
            self.irq_enable = data & 7
            return False
        if not 0x100 <= address < 0x100 + 0x20 * GROUPS:
            return False

        group = self.groups[(address - 0x100) >> 5]
        register = address & 0x1F
        loaded = group.enable or group.entries > 0
        if register == 0x00:
            enable = data & 1
            stride = ((data >> 4) & 3) + 1
            base = (data >> 8) & 0x3F
            changed = base != group.base or stride != group.stride
            if changed and loaded:
                return True
            if base + stride - 1 > 32:
                return True
            group.enable = bool(enable)
            group.base = base
            group.stride = stride
            return False
        if 0x04 <= register <= 0x18:
            if loaded:
                return True
            table = (register - 0x04) >> 3
            if register & 0x4:
                value = (group.seeds[table] & ~0xFFFFFFFF) | data
            else:
                value = (group.seeds[table] & 0xFFFFFFFF) | ((data & 0xF) << 32)
            group.seeds[table] = value & KEY_MASK
            return False
        return False

    def apb_read(self, address):
        address &= 0xFFC
        simple = {
            0x000: ENGINE_ID,
            0x004: 1 | (self.last_result << 8),
            0x008: self.irq_status,
            0x00C: self.irq_enable,
            0x010: self.fence_count,
            0x014: self.inserts,
            0x018: self.rejects,
            0x01C: self.rebuilds,
            0x024: self.lookups & 0xFFFFFFFF,
        }
        if address in simple:
            return simple[address]
        if 0x100 <= address < 0x100 + 0x20 * GROUPS:
            group = self.groups[(address - 0x100) >> 5]
            register = address & 0x1F
            if register == 0x00:
                return int(group.enable) | ((group.stride - 1) << 4) | (group.base << 8)
            if register == 0x1C:
                return group.entries
            table = (register - 0x04) >> 3
            if register & 0x4:
                return group.seeds[table] & 0xFFFFFFFF
            return group.seeds[table] >> 32
        return 0


# ----------------------------------------------------------------------------
# Software: routes, leaf runs and slots
# ----------------------------------------------------------------------------

class LeafAllocator:

    def __init__(self, size=LEAVES):
        self.size = size
        self.used = bytearray(size)
        self.runs = {}

    def acquire(self, words):
        # identical runs are shared
        if words in self.runs:
            self.runs[words][1] += 1
            return self.runs[words][0], False

        # first fit, wrapping like the leaf address
        length = len(words)
        search = self.used + self.used[:length - 1]
        start = search.find(bytes(length))
        if start < 0 or start >= self.size:
            return None, False
        for offset in range(length):
            self.used[(start + offset) % self.size] = 1
        self.runs[words] = [start, 1]
        return start, True

    def release(self, words):
        run = self.runs[words]
        run[1] -= 1
        if run[1] == 0:
            for offset in range(len(words)):
                self.used[(run[0] + offset) % self.size] = 0
            del self.runs[words]

    def in_use(self):
        return sum(self.used)


@dataclass
class Installed:
    slot: int
    key: int
    bitmap: int
    run: tuple
    leaf: int


class RouteTable:

    def __init__(self, engine, single_leaf=True):
        self.engine = engine
        self.single_leaf = single_leaf
        self.leaves = LeafAllocator()
        self.groups = {}
        self.routes = {}
        self.entry_routes = {}
        self.installed = {}
        self.free_slots = {}

    def configure(self, group_index, base, stride, seeds):
        engine = self.engine
        register = 0x100 + 0x20 * group_index
        errors = engine.apb_write(register, ((stride - 1) << 4) | (base << 8))
        for table, seed in enumerate(seeds):
            errors |= engine.apb_write(register + 0x04 + 8 * table, seed & 0xFFFFFFFF)
            errors |= engine.apb_write(register + 0x08 + 8 * table, seed >> 32)
        errors |= engine.apb_write(register, 1 | ((stride - 1) << 4) | (base << 8))
        if errors:
            raise ValueError("group %d refused its configuration" % group_index)
        self.groups[group_index] = (base, stride)
        self.free_slots[group_index] = list(range(SLOTS))

    def group_for(self, length):
        for index, (base, stride) in self.groups.items():
            if base <= length < base + stride:
                return index
        return None

    def leaf_vector(self, group_index, masked):
        base, stride = self.groups[group_index]
        routes = self.entry_routes.get((group_index, masked), {})
        vector = []
        for position in range(1 << (stride - 1)):
            best = None
            for (length, prefix), nexthop in routes.items():
                extra = length - base
                bits = (prefix >> (32 - length)) & ((1 << extra) - 1) if length else 0
                if position >> (stride - 1 - extra) != bits:
                    continue
                if best is None or length > best[0]:
                    best = (length, nexthop)
            vector.append(None if best is None else pack_leaf(best[0] - base, best[1]))
        return vector

    def add_route(self, vrf, prefix, length, nexthop):
        group_index = self.group_for(length)
        if group_index is None:
            return False
        prefix &= ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
        base, _ = self.groups[group_index]
        masked = masked_key((vrf << 32) | prefix, base)
        routes = self.entry_routes.setdefault((group_index, masked), {})
        previous = routes.get((length, prefix))
        routes[(length, prefix)] = nexthop
        if self.sync(group_index, masked):
            self.routes[(vrf, length, prefix)] = nexthop
            return True
        if previous is None:
            del routes[(length, prefix)]
        else:
            routes[(length, prefix)] = previous
        if not routes:
            del self.entry_routes[(group_index, masked)]
        return False

    def remove_route(self, vrf, prefix, length):
        group_index = self.group_for(length)
        if group_index is None or (vrf, length, prefix) not in self.routes:
            return False
        base, _ = self.groups[group_index]
        masked = masked_key((vrf << 32) | prefix, base)
        routes = self.entry_routes[(group_index, masked)]
        nexthop = routes.pop((length, prefix))
        if not self.sync(group_index, masked):
            routes[(length, prefix)] = nexthop
            return False
        if not routes:
            del self.entry_routes[(group_index, masked)]
        del self.routes[(vrf, length, prefix)]
        return True

    def sync(self, group_index, masked):
        engine = self.engine
        base, stride = self.groups[group_index]
        vector = self.leaf_vector(group_index, masked)
        old = self.installed.get((group_index, masked))

        # empty entry
        bitmap = sum(1 << position for position, word in enumerate(vector) if word is not None)
        if bitmap == 0:
            if old is not None:
                engine.execute([beat_delete(group_index, old.slot, old.key)])
                self.leaves.release(old.run)
                heapq.heappush(self.free_slots[group_index], old.slot)
                del self.installed[(group_index, masked)]
            return True

        # leaf run, one leaf when every set position holds the same leaf
        run = tuple(word for word in vector if word is not None)
        key = masked
        if self.single_leaf and stride > 1 and len(set(run)) == 1:
            run = run[:1]
            key |= flag_bit(base, stride)
        if old is not None and old.run == run and old.bitmap == bitmap and old.key == key:
            return True

        leaf, fresh = self.leaves.acquire(run)
        if leaf is None:
            return False
        if fresh:
            engine.execute([beat_leaf((leaf + offset) % LEAVES, word) for offset, word in enumerate(run)])

        # rewrite a present entry
        if old is not None:
            engine.execute(beats_entry(OP_ENTRY, group_index, old.slot, key, bitmap, leaf))
            if engine.last_result != DONE:
                self.leaves.release(run)
                return False
            self.leaves.release(old.run)
            self.installed[(group_index, masked)] = Installed(old.slot, key, bitmap, run, leaf)
            return True

        # insert a new entry
        if not self.free_slots[group_index]:
            self.leaves.release(run)
            return False
        slot = heapq.heappop(self.free_slots[group_index])
        engine.execute(beats_entry(OP_INSERT, group_index, slot, key, bitmap, leaf))
        if engine.last_result != DONE:
            heapq.heappush(self.free_slots[group_index], slot)
            self.leaves.release(run)
            return False
        self.installed[(group_index, masked)] = Installed(slot, key, bitmap, run, leaf)
        return True
