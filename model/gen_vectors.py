#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from atcam_model import (  # noqa: E402
    BANK_FULL, BANKS, BASE, BUCKETS, ECO, EMPTY_ID, KEY_BITS, KEY_MASK, OCCUPIED, OK, POSITIONS,
    REGION_ENTRIES, RESERVED_ID, REVISIONS, STASH_ENTRIES, STASH_RESERVE, Atcam, Rule, bit,
)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
DEFAULT_SEED = 1
KEY_TOTAL = 1000
GROUPS = 60

FILES = {
    "counts": "vectors_counts.hex",
    "positions": "vectors_positions.hex",
    "rules": "vectors_rules.hex",
    "expect": "vectors_rules_expect.hex",
    "keys": "vectors_keys.hex",
}
DIGITS = {"counts": 8, "positions": 2, "rules": 71, "expect": 3, "keys": 37}


def file_names(revision):
    # the ECO set sits beside the base set, as vectors_eco_*.hex
    if revision == BASE:
        return FILES
    return {name: file_name.replace("vectors_", f"vectors_{revision}_", 1) for name, file_name in FILES.items()}


# RULE SHAPES

def random_mask(rng, ones_in_eight):
    mask = 0
    for _ in range(ones_in_eight):
        mask |= rng.getrandbits(KEY_BITS) & rng.getrandbits(KEY_BITS) & rng.getrandbits(KEY_BITS)
    return mask


def position_bits(positions):
    return sum(1 << position for position in positions)


def fitting_mask(rng, positions):
    return random_mask(rng, rng.choice([1, 2, 4, 6])) | position_bits(positions)


def loose_mask(rng, positions):
    # Clear one position, or all of them, so the rule fits no bank position set.
    if rng.random() < 0.5:
        mask = fitting_mask(rng, positions)
        return mask & ~(1 << rng.choice(positions))
    return random_mask(rng, 1) & ~position_bits(positions)


def value_in_bucket(rng, positions, bucket):
    value = rng.getrandbits(KEY_BITS)
    for i in range(7):
        wanted = ((bucket >> i) & 1) ^ bit(value, positions[i + 7])
        value = (value & ~(1 << positions[i])) | (wanted << positions[i])
    return value


def around(rng, base, mask):
    return (base & mask) | (rng.getrandbits(KEY_BITS) & ~mask)


# RULE SET

class RuleSet:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.positions = [self.rng.sample(range(KEY_BITS), POSITIONS) for _ in range(BANKS)]
        self.ids = self.rng.sample(range(1, EMPTY_ID - 1), 4000)
        self.free_entries = [self.rng.sample(range(REGION_ENTRIES), REGION_ENTRIES) for _ in range(3)]
        self.sequences = [[] for _ in range(3)]
        self.group_keys = []

    def next_id(self):
        return self.ids.pop()

    def next_entry(self, region):
        return region * REGION_ENTRIES + self.free_entries[region].pop()

    def add(self, region, value, mask, rule_id=None, entry=None):
        if rule_id is None:
            rule_id = self.next_id()
        if entry is None:
            entry = self.next_entry(region)
        self.sequences[region].append((entry, Rule(value, mask, rule_id)))
        return entry

    def add_fitting(self, region, base=None, bucket=None, rule_id=None):
        positions = self.positions[region]
        mask = fitting_mask(self.rng, positions)
        if bucket is not None:
            base = value_in_bucket(self.rng, positions, bucket)
        if base is None:
            base = self.rng.getrandbits(KEY_BITS)
        return self.add(region, around(self.rng, base, mask), mask, rule_id)

    def add_loose(self, region, base=None):
        mask = loose_mask(self.rng, self.positions[region])
        if base is None:
            base = self.rng.getrandbits(KEY_BITS)
        return self.add(region, around(self.rng, base, mask), mask)

    def fill_bank_zero(self):
        # Buckets A and B overflow into the stash and the loose rules fill it
        # exactly, so the next rule for A, B or the stash is refused.
        rng = self.rng
        hot = rng.sample(range(BUCKETS), 2)
        base = value_in_bucket(rng, self.positions[0], hot[0])
        self.hot_base = base
        plan = ["a_common"] * 7 + ["a"] * 7 + ["b"] * 12 + ["loose"] * (STASH_ENTRIES - 18)
        rng.shuffle(plan)
        for kind in plan:
            if kind == "a_common":
                self.add_fitting(0, base=base)
            elif kind == "a":
                self.add_fitting(0, bucket=hot[0])
            elif kind == "b":
                self.add_fitting(0, bucket=hot[1])
            else:
                self.add_loose(0)

        refused = self.add_fitting(0, base=base)
        self.add_loose(0)
        self.add_fitting(0, bucket=hot[1])

        # a refused entry stays empty and takes a rule for a free bucket
        spare_bucket = next(bucket for bucket in range(BUCKETS) if bucket not in hot)
        mask = fitting_mask(rng, self.positions[0])
        value = value_in_bucket(rng, self.positions[0], spare_bucket)
        self.add(0, around(rng, value, mask), mask, entry=refused)

    def fill_spread(self):
        for _ in range(45):
            self.add_fitting(0)
        bucket = self.rng.randrange(BUCKETS)
        for _ in range(7):
            self.add_fitting(1, bucket=bucket)
        for _ in range(65):
            self.add_fitting(1)
        for _ in range(8):
            self.add_loose(1)
        for _ in range(60):
            self.add_fitting(2)
        for _ in range(18):
            self.add_loose(2)
        self.add_fitting(2, rule_id=0)
        self.add_fitting(1, rule_id=EMPTY_ID - 1)

    def fill_groups(self):
        # Each group holds rules of two or three banks around one base key,
        # so that its keys hit several banks and the lowest id must win.
        rng = self.rng
        loose_in_bank_two = 0
        for _ in range(GROUPS):
            base = rng.getrandbits(KEY_BITS)
            union = 0
            for region in rng.sample(range(3), rng.choice([2, 2, 3])):
                count = 2 if rng.random() < 0.2 else 1
                for _ in range(count):
                    loose = region != 0 and rng.random() < 0.3
                    if loose and region == 2:
                        loose = loose_in_bank_two < 8
                        loose_in_bank_two += int(loose)
                    if loose:
                        mask = loose_mask(rng, self.positions[region])
                    else:
                        mask = fitting_mask(rng, self.positions[region])
                    self.add(region, around(rng, base, mask), mask)
                    union |= mask
            self.group_keys.append((base, union))

    def fill_refusals(self):
        used = self.sequences[1][3][0]
        self.add(1, self.rng.getrandbits(KEY_BITS), KEY_MASK, entry=used)
        self.add(2, self.rng.getrandbits(KEY_BITS), KEY_MASK, rule_id=EMPTY_ID)
        used = self.sequences[2][5][0]
        self.add(2, self.rng.getrandbits(KEY_BITS), KEY_MASK, rule_id=EMPTY_ID, entry=used)

    def interleave(self):
        rng = self.rng
        pending = [list(sequence) for sequence in self.sequences]
        order = []
        while any(pending):
            weights = [len(sequence) for sequence in pending]
            region = rng.choices(range(3), weights)[0]
            order.append(pending[region].pop(0))
        return order


# ECO RESERVE
# Appended to the ECO set once the base rules are in. Region 1's stash is
# topped up to 35 with rules that do not fit, then a full bucket overflows
# twice (slot 35, then bank-full at 36), a non-fitting rule takes slot 36,
# the bucket overflows again, and non-fitting rules take slots 37 to 39
# before the last of them meets a full stash.

def reserve_rules(rules, bank):
    last_open = bank.stash_entries - STASH_RESERVE
    if bank.stash_count >= last_open:
        raise ValueError(f"region 1 stash already at {bank.stash_count}, the reserve test needs less than {last_open}")
    full_bucket = next(index for index, ways in enumerate(bank.ways) if all(ways))
    plan = ["loose"] * (last_open - 1 - bank.stash_count)
    plan += ["overflow", "overflow", "loose", "overflow"] + ["loose"] * (STASH_RESERVE - 1) + ["loose"]
    tail = []
    for kind in plan:
        if kind == "overflow":
            rules.add_fitting(1, bucket=full_bucket)
        else:
            rules.add_loose(1)
        tail.append(rules.sequences[1][-1])
    return tail


def build_rules(seed):
    rules = RuleSet(seed)
    rules.fill_bank_zero()
    rules.fill_spread()
    rules.fill_groups()
    rules.fill_refusals()
    return rules, rules.interleave()


# KEYS

def build_keys(rules, order, expect):
    rng = rules.rng
    keys = []

    for base, union in rules.group_keys:
        for _ in range(3):
            keys.append(around(rng, base, union))

    keys.append(rules.hot_base)
    hot_mask = position_bits(rules.positions[0])
    for _ in range(9):
        keys.append(around(rng, rules.hot_base, hot_mask | random_mask(rng, 6)))

    for _, rule in order:
        keys.append(around(rng, rule.value, rule.mask))

    accepted = [rule for (_, rule), value in zip(order, expect) if (value >> 1) & 0x7 == OK]
    for rule in rng.sample(accepted, 100):
        care = [position for position in range(KEY_BITS) if bit(rule.mask, position)]
        keys.append(around(rng, rule.value, rule.mask) ^ (1 << rng.choice(care)))

    while len(keys) < KEY_TOTAL:
        keys.append(rng.getrandbits(KEY_BITS))

    rng.shuffle(keys)
    return keys


# FILES

def rule_word(entry, rule):
    return (entry << 272) | (rule.id << 256) | (rule.mask << 128) | rule.value


def key_word(key, hit, rule_id):
    return (hit << 144) | (rule_id << 128) | key


def generate(seed, revision=BASE):
    rules, order = build_rules(seed)

    top = Atcam(revision=revision)
    for bank in range(BANKS):
        for index in range(POSITIONS):
            assert top.write_position(bank, index, rules.positions[bank][index])

    expect = []
    for entry, rule in order:
        top.insert_rule(entry, rule)
        expect.append(top.result() & 0xFFF)

    if revision == ECO:
        tail = reserve_rules(rules, top.banks[1])
        for entry, rule in tail:
            top.insert_rule(entry, rule)
            expect.append(top.result() & 0xFFF)
        order = order + tail

    keys = build_keys(rules, order, expect)
    results = [top.search(key) for key in keys]

    lines = {
        "counts": [len(order), len(keys)],
        "positions": [position for bank in rules.positions for position in bank],
        "rules": [rule_word(entry, rule) for entry, rule in order],
        "expect": expect,
        "keys": [key_word(key, hit, rule_id) for key, (hit, rule_id) in zip(keys, results)],
    }
    return lines, top


def write_files(lines, directory, revision=BASE):
    directory.mkdir(parents=True, exist_ok=True)
    names = file_names(revision)
    for name, values in lines.items():
        digits = DIGITS[name]
        text = "".join(f"{value:0{digits}x}\n" for value in values)
        (directory / names[name]).write_text(text)


def read_files(directory, revision=BASE):
    lines = {}
    for name, file_name in file_names(revision).items():
        values = []
        for number, text in enumerate((directory / file_name).read_text().splitlines()):
            if len(text) != DIGITS[name]:
                raise ValueError(f"{file_name} line {number}: {len(text)} digits, not {DIGITS[name]}")
            values.append(int(text, 16))
        lines[name] = values
    return lines


# CHECK

def check(directory, revision=BASE):
    try:
        lines = read_files(directory, revision)
    except (OSError, ValueError) as error:
        return [str(error)]

    if len(lines["counts"]) != 2:
        return ["counts file must have 2 lines"]

    errors = []
    rule_count, key_count = lines["counts"]
    if len(lines["positions"]) != 4 * POSITIONS:
        errors.append(f"{len(lines['positions'])} positions, not {4 * POSITIONS}")
    if len(lines["rules"]) != rule_count or len(lines["expect"]) != rule_count:
        errors.append("rule count does not match rules and expect files")
    if len(lines["keys"]) != key_count:
        errors.append("key count does not match keys file")
    if errors:
        return errors

    top = Atcam(revision=revision)
    for offset, position in enumerate(lines["positions"]):
        if position > 0x7F or not top.write_position(offset // POSITIONS, offset % POSITIONS, position):
            errors.append(f"position line {offset} refused")

    for number, (word, expected) in enumerate(zip(lines["rules"], lines["expect"])):
        entry = word >> 272
        rule = Rule(word & KEY_MASK, (word >> 128) & KEY_MASK, (word >> 256) & 0xFFFF)
        top.insert_rule(entry, rule)
        if top.result() & 0xFFF != expected:
            errors.append(f"rule {number}: RESULT {top.result():03x}, file {expected:03x}")

    for number, word in enumerate(lines["keys"]):
        key = word & KEY_MASK
        if top.search(key) != (word >> 144, (word >> 128) & 0xFFFF):
            errors.append(f"key {number}: model {top.search(key)}, file {word >> 144}, {(word >> 128) & 0xFFFF:04x}")
    return errors


# STATISTICS

def statistics(lines, top):
    expect = lines["expect"]
    codes = Counter((value >> 1) & 0x7 for value in expect)
    accepted = [value for value in expect if (value >> 1) & 0x7 == OK]
    stash = sum((value >> 4) & 1 for value in accepted)

    keys = [word & KEY_MASK for word in lines["keys"]]
    hits = sum(word >> 144 for word in lines["keys"])
    rules = [rule for bank in top.banks for rule in bank.rules()]
    multi_rule = 0
    multi_bank = 0
    winners = Counter()
    for key in keys:
        if sum(rule.matches(key) for rule in rules) > 1:
            multi_rule += 1
        banks = top.hit_banks(key)
        if len(banks) > 1:
            multi_bank += 1
            winning_id = top.search(key)[1]
            winners[next(bank for bank in banks if top.banks[bank].search(key) == winning_id)] += 1

    loose = sum(not top.banks[bank].fits(rule.mask) for bank in range(3) for rule in top.banks[bank].rules())
    ways = sorted({value >> 5 for value in accepted if not (value >> 4) & 1})
    stash_slots = sorted({value >> 5 for value in accepted if (value >> 4) & 1})
    id_zero = sum(1 for word in lines["keys"] if word >> 128 == 0x10000)
    report = [
        f"rules {len(expect)}: accepted {len(accepted)} (ways {len(accepted) - stash}, stash {stash}), "
        f"non-fitting placed {loose}, ways used {ways}, stash slots {stash_slots[0]} to {stash_slots[-1]}",
        "results by code: " + ", ".join(f"{code}: {codes[code]}" for code in sorted(codes)),
        f"keys {len(keys)}: hits {hits}, misses {len(keys) - hits}, "
        f"more than one rule {multi_rule}, more than one bank {multi_bank}, hits on id 0 {id_zero}",
        "multi-bank winner by bank: " + ", ".join(f"{bank}: {winners[bank]}" for bank in sorted(winners)),
        "stash count by bank: " + ", ".join(str(bank.stash_count) for bank in top.banks),
        "overflow by bank: " + ", ".join(str(int(bank.overflow)) for bank in top.banks),
        f"STATUS {top.status():08x}",
    ]
    return report, codes, multi_bank


def reserve_events(lines):
    # Replays the rules and counts the outcomes that only the ECO revision gives.
    top = Atcam(revision=ECO)
    for offset, position in enumerate(lines["positions"]):
        top.write_position(offset // POSITIONS, offset % POSITIONS, position)
    refused_with_room = 0
    reserved_slots = set()
    for word in lines["rules"]:
        entry = word >> 272
        rule = Rule(word & KEY_MASK, (word >> 128) & KEY_MASK, (word >> 256) & 0xFFFF)
        bank = top.banks[top.region_map[entry // REGION_ENTRIES]]
        count = bank.stash_count
        code = top.insert_rule(entry, rule)
        if code == BANK_FULL and count < bank.stash_entries:
            refused_with_room += 1
        if code == OK and not bank.fits(rule.mask) and count >= bank.stash_entries - STASH_RESERVE:
            reserved_slots.add(count)
    return refused_with_room, reserved_slots


def coverage_errors(codes, multi_bank, top, lines=None):
    errors = []
    for code in (OK, BANK_FULL, OCCUPIED, RESERVED_ID):
        if codes[code] == 0:
            errors.append(f"no insert with result code {code}")
    if top.revision == BASE and top.banks[0].stash_count != top.banks[0].stash_entries:
        errors.append("bank 0 stash is not full")
    if top.revision == ECO:
        if top.banks[1].stash_count != top.banks[1].stash_entries:
            errors.append("bank 1 stash is not full")
        refused_with_room, reserved_slots = reserve_events(lines)
        if refused_with_room < 2:
            errors.append(f"only {refused_with_room} fitting rules refused with stash slots free")
        if len(reserved_slots) < STASH_RESERVE:
            errors.append(f"non-fitting rules took only reserved slots {sorted(reserved_slots)}")
    if multi_bank < 100:
        errors.append(f"only {multi_bank} keys hit more than one bank")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Write or check the search and insert vectors.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--revision", choices=REVISIONS, default=BASE,
                        help="allocator revision of the model; eco writes vectors_eco_*.hex")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="check the files in --out against the model")
    arguments = parser.parse_args()

    if arguments.check:
        errors = check(arguments.out, arguments.revision)
        for error in errors[:20]:
            print(f"error: {error}")
        print(f"{len(errors)} errors in {arguments.out}")
        return 1 if errors else 0

    lines, top = generate(arguments.seed, arguments.revision)
    report, codes, multi_bank = statistics(lines, top)
    errors = coverage_errors(codes, multi_bank, top, lines)
    for line in report:
        print(line)
    for error in errors:
        print(f"error: {error}")
    if errors:
        return 1

    write_files(lines, arguments.out, arguments.revision)
    print(f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
