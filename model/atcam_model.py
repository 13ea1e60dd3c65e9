from dataclasses import dataclass

# SIZES
STASH_ENTRIES = 40
WAYS = 4
BUCKETS = 128
POSITIONS = 14
BANKS = 4
ENTRIES = 2048
REGIONS = 4
REGION_ENTRIES = ENTRIES // REGIONS
EMPTY_ID = 0xFFFF
KEY_BITS = 128
KEY_MASK = (1 << KEY_BITS) - 1

# REVISIONS
# The ECO revision keeps the last STASH_RESERVE stash slots for rules that
# fit no bucket of the bank's positions.
BASE = "base"
ECO = "eco"
REVISIONS = (BASE, ECO)
STASH_RESERVE = 4

# RESULT CODES
OK = 0
BUSY = 1
BANK_FULL = 2
OCCUPIED = 3
RESERVED_ID = 4
SPARE_REGION = 5
ABORTED = 6

# COMMAND OPS
OP_INSERT = 1
OP_MIGRATE = 2
OP_READ_ENTRY = 3

# REGISTER MAP
ADDR_VERSION = 0x000
ADDR_STATUS = 0x001
ADDR_COMMAND = 0x002
ADDR_RESULT = 0x003
ADDR_THRESHOLD = 0x004
ADDR_STASH_COUNT = 0x005
ADDR_RSTORE_FIRST = 0x020
ADDR_RSTORE_LAST = 0x03F
ADDR_POSITION = 0x100

VERSION = 0x41540001
RESET_THRESHOLD = 24

# rule store local registers
LOCAL_STAGED_VALUE = 0x00
LOCAL_STAGED_MASK = 0x04
LOCAL_STAGED_ID = 0x08
LOCAL_READ_VALUE = 0x10
LOCAL_READ_MASK = 0x14
LOCAL_READ_ID = 0x18


# RULES

@dataclass(frozen=True)
class Rule:
    value: int
    mask: int
    id: int

    def matches(self, key):
        return ((key ^ self.value) & self.mask) == 0


@dataclass(frozen=True)
class Ack:
    full: bool
    stash: bool
    slot: int


def reset_positions():
    return list(range(POSITIONS))


def bit(x, position):
    return (x >> position) & 1


def bucket_index(x, positions):
    index = 0
    for i in range(7):
        index |= (bit(x, positions[i]) ^ bit(x, positions[i + 7])) << i
    return index


def fits(mask, positions):
    return all(bit(mask, position) for position in positions)


def word(x, number):
    return (x >> (32 * number)) & 0xFFFFFFFF


def set_word(x, number, data):
    shift = 32 * number
    return (x & ~(0xFFFFFFFF << shift)) | ((data & 0xFFFFFFFF) << shift)


# BANK

class Bank:
    def __init__(self, stash_entries=STASH_ENTRIES, revision=BASE):
        if not 12 <= stash_entries <= 40:
            raise ValueError(f"STASH_ENTRIES {stash_entries} outside 12..40")
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
        self.stash_entries = stash_entries
        self.revision = revision
        self.reset()

    def reset(self):
        self.positions = reset_positions()
        self.clear()

    def clear(self):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]
        self.stash = [None] * self.stash_entries
        self.overflow = False

    def write_position(self, index, value):
        # cfg_addr 14 and 15 have no register behind them
        if index < POSITIONS:
            self.positions[index] = value & 0x7F

    def index(self, x):
        return bucket_index(x, self.positions)

    def fits(self, mask):
        return fits(mask, self.positions)

    def insert(self, rule):
        if self.fits(rule.mask):
            bucket = self.ways[self.index(rule.value)]
            for way in range(WAYS):
                if bucket[way] is None:
                    bucket[way] = rule
                    return Ack(full=False, stash=False, slot=way)

            if self.revision == ECO and self.stash_count >= self.stash_entries - STASH_RESERVE:
                self.overflow = True
                return Ack(full=True, stash=False, slot=0)

        for slot in range(self.stash_entries):
            if self.stash[slot] is None:
                self.stash[slot] = rule
                return Ack(full=False, stash=True, slot=slot)

        self.overflow = True
        return Ack(full=True, stash=False, slot=0)

    @property
    def stash_count(self):
        return sum(entry is not None for entry in self.stash)

    @property
    def empty(self):
        return next(self.rules(), None) is None

    def rules(self):
        for bucket in self.ways:
            for rule in bucket:
                if rule is not None:
                    yield rule
        for rule in self.stash:
            if rule is not None:
                yield rule

    def search(self, key):
        ids = [rule.id for rule in self.rules() if rule.matches(key)]
        return min(ids) if ids else None


# RULE STORE

class RuleStore:
    def __init__(self):
        self.reset()

    def reset(self):
        # Value and mask macros are not initialized by the hardware, so an
        # empty entry's value and mask read back as 0 here but are unknown there.
        self.values = [0] * ENTRIES
        self.masks = [0] * ENTRIES
        self.ids = [EMPTY_ID] * ENTRIES

    def occupied(self, entry):
        return self.ids[entry] != EMPTY_ID

    def write(self, entry, rule):
        self.values[entry] = rule.value
        self.masks[entry] = rule.mask
        self.ids[entry] = rule.id

    def read(self, entry):
        return Rule(self.values[entry], self.masks[entry], self.ids[entry])

    def region_rules(self, region):
        first = region * REGION_ENTRIES
        for entry in range(first, first + REGION_ENTRIES):
            if self.occupied(entry):
                yield self.read(entry)


# TOP

class Atcam:
    def __init__(self, stash_entries=STASH_ENTRIES, revision=BASE):
        self.revision = revision
        self.banks = [Bank(stash_entries, revision) for _ in range(BANKS)]
        self.store = RuleStore()
        self.reset()

    def reset(self):
        for bank in self.banks:
            bank.reset()
        self.store.reset()

        self.region_map = list(range(REGIONS))
        self.spare = 3
        self.threshold = RESET_THRESHOLD
        self.position_copy = [reset_positions() for _ in range(BANKS)]
        self.position_refused = False
        self.migration_region = None

        self.staged_value = 0
        self.staged_mask = 0
        self.staged_id = 0
        self.read_value = 0
        self.read_mask = 0
        self.read_id = 0

        self.result_done = False
        self.result_code = OK
        self.result_stash = False
        self.result_slot = 0

    # status

    @property
    def migration_running(self):
        return self.migration_region is not None

    @property
    def busy(self):
        return self.migration_running

    def trigger(self, bank):
        if bank == self.spare:
            return False
        return self.banks[bank].stash_count > self.threshold or self.banks[bank].overflow

    def status(self):
        value = int(self.busy)
        value |= int(self.migration_running) << 1
        value |= int(self.position_refused) << 2
        for bank in range(BANKS):
            value |= int(self.trigger(bank)) << (4 + bank)
            value |= int(self.banks[bank].overflow) << (8 + bank)
        value |= self.spare << 12
        for region in range(REGIONS):
            value |= self.region_map[region] << (16 + 2 * region)
        return value

    def result(self):
        value = int(self.result_done)
        value |= self.result_code << 1
        value |= int(self.result_stash) << 4
        value |= self.result_slot << 5
        return value

    def stash_counts(self):
        value = 0
        for bank in range(BANKS):
            value |= self.banks[bank].stash_count << (8 * bank)
        return value

    # search

    def search(self, key):
        found = [bank.search(key & KEY_MASK) for bank in self.banks]
        found = [rule_id for rule_id in found if rule_id is not None]
        if not found:
            return 0, 0
        return 1, min(found)

    def hit_banks(self, key):
        return [bank for bank in range(BANKS) if self.banks[bank].search(key) is not None]

    # positions

    def write_position(self, bank, index, value):
        accepted = not self.migration_running and (bank == self.spare or self.banks[bank].empty)
        if not accepted:
            self.position_refused = True
            return False
        self.banks[bank].write_position(index, value)
        self.position_copy[bank][index] = value & 0x7F
        return True

    # commands

    def finish(self, code):
        self.result_done = True
        self.result_code = code
        return code

    def stage(self, rule):
        self.staged_value = rule.value & KEY_MASK
        self.staged_mask = rule.mask & KEY_MASK
        self.staged_id = rule.id & 0xFFFF

    def insert(self, entry):
        if self.busy:
            return self.finish(BUSY)

        bank = self.region_map[entry >> 9]
        if bank == self.spare:
            return self.finish(SPARE_REGION)
        if self.store.occupied(entry):
            return self.finish(OCCUPIED)
        if self.staged_id == EMPTY_ID:
            return self.finish(RESERVED_ID)

        rule = Rule(self.staged_value, self.staged_mask, self.staged_id)
        ack = self.banks[bank].insert(rule)
        if ack.full:
            return self.finish(BANK_FULL)

        # the mirror is written only after the bank has accepted the rule
        self.store.write(entry, rule)
        self.result_stash = ack.stash
        self.result_slot = ack.slot
        return self.finish(OK)

    def insert_rule(self, entry, rule):
        self.stage(rule)
        return self.insert(entry)

    def read_entry(self, entry):
        if self.busy:
            return self.finish(BUSY)
        rule = self.store.read(entry)
        self.read_value = rule.value
        self.read_mask = rule.mask
        self.read_id = rule.id
        return self.finish(OK)

    def begin_migration(self, region):
        if self.busy:
            return self.finish(BUSY)
        if self.region_map[region] == self.spare:
            return self.finish(SPARE_REGION)
        self.migration_region = region
        self.result_done = False
        return None

    def finish_migration(self):
        region = self.migration_region
        source = self.region_map[region]
        target = self.banks[self.spare]
        self.migration_region = None

        # Rules still in flight after the first bank-full also land in the
        # spare, but the spare is cleared afterwards, so they are not modelled.
        for rule in self.store.region_rules(region):
            if target.insert(rule).full:
                target.clear()
                return self.finish(ABORTED)

        self.banks[source].clear()
        spare_region = self.region_map.index(self.spare)
        self.region_map[region] = self.spare
        self.region_map[spare_region] = source
        self.spare = source
        return self.finish(OK)

    def migrate(self, region):
        code = self.begin_migration(region)
        if code is not None:
            return code
        return self.finish_migration()

    def command(self, op, entry):
        if op == OP_INSERT:
            return self.insert(entry)
        if op == OP_MIGRATE:
            return self.begin_migration(entry >> 9)
        if op == OP_READ_ENTRY:
            return self.read_entry(entry)
        return None

    # register access

    def read_local(self, local):
        if LOCAL_STAGED_VALUE <= local < LOCAL_STAGED_VALUE + 4:
            return word(self.staged_value, local - LOCAL_STAGED_VALUE)
        if LOCAL_STAGED_MASK <= local < LOCAL_STAGED_MASK + 4:
            return word(self.staged_mask, local - LOCAL_STAGED_MASK)
        if local == LOCAL_STAGED_ID:
            return self.staged_id
        if LOCAL_READ_VALUE <= local < LOCAL_READ_VALUE + 4:
            return word(self.read_value, local - LOCAL_READ_VALUE)
        if LOCAL_READ_MASK <= local < LOCAL_READ_MASK + 4:
            return word(self.read_mask, local - LOCAL_READ_MASK)
        if local == LOCAL_READ_ID:
            return self.read_id
        return 0

    def write_local(self, local, data):
        if LOCAL_STAGED_VALUE <= local < LOCAL_STAGED_VALUE + 4:
            self.staged_value = set_word(self.staged_value, local - LOCAL_STAGED_VALUE, data)
        elif LOCAL_STAGED_MASK <= local < LOCAL_STAGED_MASK + 4:
            self.staged_mask = set_word(self.staged_mask, local - LOCAL_STAGED_MASK, data)
        elif local == LOCAL_STAGED_ID:
            self.staged_id = data & 0xFFFF

    def position_address(self, address):
        offset = address - ADDR_POSITION
        if 0 <= offset < 16 * BANKS and offset % 16 < POSITIONS:
            return offset // 16, offset % 16
        return None

    def read(self, address):
        if address == ADDR_VERSION:
            return VERSION
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_RESULT:
            return self.result()
        if address == ADDR_THRESHOLD:
            return self.threshold
        if address == ADDR_STASH_COUNT:
            return self.stash_counts()
        if ADDR_RSTORE_FIRST <= address <= ADDR_RSTORE_LAST:
            return self.read_local(address & 0x1F)
        position = self.position_address(address)
        if position is not None:
            bank, index = position
            return self.position_copy[bank][index]
        return 0

    def write(self, address, data):
        if address == ADDR_STATUS:
            if data & 0x4:
                self.position_refused = False
        elif address == ADDR_COMMAND:
            self.command(data & 0x3, (data >> 16) & 0x7FF)
        elif address == ADDR_THRESHOLD:
            self.threshold = data & 0x3F
        elif ADDR_RSTORE_FIRST <= address <= ADDR_RSTORE_LAST:
            self.write_local(address & 0x1F, data)
        else:
            position = self.position_address(address)
            if position is not None:
                bank, index = position
                self.write_position(bank, index, data & 0x7F)
