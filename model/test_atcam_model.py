import pytest

from atcam_model import (
    ABORTED, ADDR_COMMAND, ADDR_POSITION, ADDR_RESULT, ADDR_STASH_COUNT, ADDR_STATUS,
    ADDR_THRESHOLD, ADDR_VERSION, BANK_FULL, BUSY, EMPTY_ID, KEY_MASK, OCCUPIED, OK,
    RESERVED_ID, SPARE_REGION, STASH_ENTRIES, Ack, Atcam, Bank, Rule, bucket_index, fits, reset_positions,
)

ALL_CARE = KEY_MASK
SCATTERED = [127, 0, 64, 5, 6, 7, 8, 100, 1, 2, 3, 4, 9, 10]


def rule_in_bucket_zero(number, rule_id):
    # bits 20 and up are no reset position, so the bucket stays 0
    return Rule(value=number << 20, mask=ALL_CARE, id=rule_id)


def loose_rule(number, rule_id):
    # no care bit at any reset position, so the rule fits no bank
    return Rule(value=number << 20, mask=0xFFFF << 20, id=rule_id)


def command_word(op, entry):
    return (entry << 16) | op


# BUCKET INDEX AND FIT

@pytest.mark.parametrize("x, index", [
    (0, 0),
    (1 << 0, 0x01),
    (1 << 7, 0x01),
    ((1 << 0) | (1 << 7), 0x00),
    (1 << 6, 0x40),
    (1 << 13, 0x40),
    (1 << 14, 0x00),
    ((1 << 1) | (1 << 3) | (1 << 12), 0x2A),
    (KEY_MASK, 0x00),
])
def test_index_reset_positions(x, index):
    assert bucket_index(x, reset_positions()) == index


@pytest.mark.parametrize("x, index", [
    (1 << 127, 0x01),
    (1 << 100, 0x01),
    ((1 << 127) | (1 << 100), 0x00),
    (1 << 64, 0x04),
    (1 << 4, 0x10),
    ((1 << 64) | (1 << 10), 0x44),
    ((1 << 8) | (1 << 10), 0x00),
    (1 << 11, 0x00),
])
def test_index_scattered_positions(x, index):
    assert bucket_index(x, SCATTERED) == index


def test_fit():
    assert fits((1 << 14) - 1, reset_positions())
    assert not fits(((1 << 14) - 1) & ~(1 << 13), reset_positions())
    scattered_mask = sum(1 << position for position in SCATTERED)
    assert fits(scattered_mask, SCATTERED)
    assert not fits(scattered_mask & ~(1 << 127), SCATTERED)
    assert not fits((1 << 14) - 1, SCATTERED)


def test_rule_match_ignores_dont_care_value_bits():
    rule = Rule(value=0xF0, mask=0x0F, id=1)
    assert rule.matches(0x00)
    assert rule.matches(0xA0)
    assert not rule.matches(0x01)


# BANK ALLOCATION

def test_same_bucket_back_to_back():
    bank = Bank()
    acks = [bank.insert(rule_in_bucket_zero(n, n)) for n in range(7)]
    assert acks == [
        Ack(False, False, 0),
        Ack(False, False, 1),
        Ack(False, False, 2),
        Ack(False, False, 3),
        Ack(False, True, 0),
        Ack(False, True, 1),
        Ack(False, True, 2),
    ]
    assert bank.stash_count == 3


def test_other_bucket_keeps_ways():
    bank = Bank()
    for n in range(5):
        bank.insert(rule_in_bucket_zero(n, n))
    assert bank.insert(Rule(value=1 << 3, mask=ALL_CARE, id=10)) == Ack(False, False, 0)
    assert bank.ways[0x08][0].id == 10


def test_loose_rule_goes_to_stash_even_with_free_way():
    bank = Bank()
    assert bank.insert(loose_rule(1, 1)) == Ack(False, True, 0)
    assert bank.insert(rule_in_bucket_zero(2, 2)) == Ack(False, False, 0)
    assert bank.insert(loose_rule(3, 3)) == Ack(False, True, 1)
    assert [entry.id for entry in bank.stash[:2]] == [1, 3]


def test_bank_full():
    bank = Bank()
    for n in range(4):
        bank.insert(rule_in_bucket_zero(n, n))
    for n in range(STASH_ENTRIES):
        assert bank.insert(loose_rule(n, 100 + n)) == Ack(False, True, n)
    assert not bank.overflow

    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(True, False, 0)
    assert bank.overflow
    assert bank.insert(loose_rule(51, 51)) == Ack(True, False, 0)

    # a bucket with a free way still takes a fitting rule
    assert bank.insert(Rule(value=1, mask=ALL_CARE, id=52)) == Ack(False, False, 0)
    assert bank.overflow
    assert bank.search(50 << 20) is None
    assert bank.search(51 << 20) is None
    assert bank.search(31 << 20) == 131


def test_small_stash():
    bank = Bank(stash_entries=12)
    acks = [bank.insert(loose_rule(n, n)) for n in range(13)]
    assert acks[11] == Ack(False, True, 11)
    assert acks[12] == Ack(True, False, 0)
    with pytest.raises(ValueError):
        Bank(stash_entries=41)


def test_clear_and_reset():
    bank = Bank()
    for index, position in enumerate(SCATTERED):
        bank.write_position(index, position)
    for n in range(4):
        bank.insert(Rule(value=0, mask=ALL_CARE, id=n))
    for n in range(STASH_ENTRIES + 1):
        bank.insert(loose_rule(n, 100 + n))
    assert bank.overflow and bank.stash_count == STASH_ENTRIES and not bank.empty

    bank.clear()
    assert bank.empty
    assert bank.stash_count == 0
    assert not bank.overflow
    assert bank.positions == SCATTERED
    assert bank.insert(Rule(value=0, mask=ALL_CARE, id=9)) == Ack(False, False, 0)

    bank.reset()
    assert bank.empty
    assert bank.positions == reset_positions()


def test_position_write_ignores_addresses_14_and_15():
    bank = Bank()
    bank.write_position(14, 99)
    bank.write_position(15, 99)
    bank.write_position(13, 0xFF)
    assert bank.positions == list(range(13)) + [0x7F]


# SEARCH

def test_lowest_id_across_banks():
    top = Atcam()
    key = 0x1234 << 40
    assert top.insert_rule(0, Rule(value=key, mask=ALL_CARE, id=9)) == OK
    assert top.insert_rule(512, Rule(value=key, mask=0xFFFF << 40, id=5)) == OK
    assert top.insert_rule(1024, Rule(value=key, mask=ALL_CARE, id=7)) == OK
    assert top.result_stash is False
    assert top.hit_banks(key) == [0, 1, 2]
    assert top.search(key) == (1, 5)
    assert top.search(key ^ (1 << 100)) == (1, 5)
    assert top.search(key ^ (1 << 40)) == (0, 0)


def test_lowest_id_way_against_stash():
    bank = Bank()
    bank.insert(Rule(value=0, mask=ALL_CARE, id=30))
    bank.insert(loose_rule(0, 20))
    bank.insert(Rule(value=0, mask=ALL_CARE, id=40))
    assert bank.search(0) == 20


def test_hit_on_id_zero_and_miss():
    top = Atcam()
    top.insert_rule(3, Rule(value=0xABC, mask=0xFFF, id=0))
    assert top.search(0xABC) == (1, 0)
    assert top.search(0xABD) == (0, 0)


# SINGLE INSERT AND REFUSALS (S2)

def test_insert_result_register():
    top = Atcam()
    assert top.result() == 0
    for n in range(5):
        top.insert_rule(n, rule_in_bucket_zero(n, n))
    assert top.result() == (0 << 5) | (1 << 4) | (OK << 1) | 1
    top.insert_rule(7, rule_in_bucket_zero(7, 7))
    assert top.read(ADDR_RESULT) == 0x31


def test_occupied_entry():
    top = Atcam()
    assert top.insert_rule(5, Rule(value=1, mask=ALL_CARE, id=1)) == OK
    assert top.insert_rule(5, Rule(value=2, mask=ALL_CARE, id=2)) == OCCUPIED
    assert top.insert_rule(5, Rule(value=3, mask=ALL_CARE, id=EMPTY_ID)) == OCCUPIED
    assert top.store.read(5) == Rule(value=1, mask=ALL_CARE, id=1)
    assert top.search(2) == (0, 0)
    assert sum(1 for _ in top.banks[0].rules()) == 1
    assert top.result() == (OCCUPIED << 1) | 1


def test_reserved_id():
    top = Atcam()
    assert top.insert_rule(6, Rule(value=1, mask=ALL_CARE, id=EMPTY_ID)) == RESERVED_ID
    assert not top.store.occupied(6)
    assert top.banks[0].empty
    assert top.result() == (RESERVED_ID << 1) | 1


def test_refusal_keeps_last_slot():
    top = Atcam()
    for n in range(6):
        top.insert_rule(n, rule_in_bucket_zero(n, n))
    assert top.result() == (1 << 5) | (1 << 4) | 1
    top.insert_rule(0, rule_in_bucket_zero(9, 9))
    assert top.result() == (1 << 5) | (1 << 4) | (OCCUPIED << 1) | 1


def test_bank_full_leaves_mirror_untouched():
    top = Atcam()
    for n in range(4):
        top.insert_rule(n, rule_in_bucket_zero(n, n))
    for n in range(STASH_ENTRIES):
        top.insert_rule(100 + n, loose_rule(n, 100 + n))
    assert top.insert_rule(200, rule_in_bucket_zero(60, 60)) == BANK_FULL
    assert not top.store.occupied(200)
    assert top.result() == ((STASH_ENTRIES - 1) << 5) | (1 << 4) | (BANK_FULL << 1) | 1
    assert top.banks[0].overflow
    assert top.trigger(0)

    # the refused entry is free for a rule that does fit
    assert top.insert_rule(200, Rule(value=1, mask=ALL_CARE, id=61)) == OK


# MIGRATION

def fill_region_zero(top):
    # entries out of order on purpose: the rehash walks entry order
    top.insert_rule(5, rule_in_bucket_zero(1, 11))
    top.insert_rule(0, rule_in_bucket_zero(2, 12))
    top.insert_rule(511, loose_rule(3, 13))
    top.insert_rule(7, Rule(value=1 << 4, mask=ALL_CARE, id=14))


def test_migration_success_and_map_swap():
    top = Atcam()
    fill_region_zero(top)
    keys = [1 << 20, 2 << 20, 3 << 20, 1 << 4, 0]
    before = [top.search(key) for key in keys]
    assert [rule.id for rule in top.banks[0].ways[0] if rule] == [11, 12]

    # bank 3 keeps its reset positions except p[4], moving bit 4 out of the index
    assert top.write_position(3, 4, 40)
    assert top.migrate(0) == OK
    assert top.region_map == [3, 1, 2, 0]
    assert top.spare == 0
    assert top.banks[0].empty
    assert [rule.id if rule else None for rule in top.banks[3].ways[0]] == [12, 11, 14, None]
    assert top.banks[3].stash[0].id == 13
    assert [top.search(key) for key in keys] == before
    assert top.result() == (OK << 1) | 1
    assert top.status() & 0xFF3000 == (0b00_10_01_11 << 16) | (0 << 12)


def test_second_migration_into_old_bank():
    top = Atcam()
    fill_region_zero(top)
    top.insert_rule(512, Rule(value=9, mask=ALL_CARE, id=21))
    assert top.migrate(0) == OK
    assert top.migrate(1) == OK
    assert top.region_map == [3, 0, 2, 1]
    assert top.spare == 1
    assert top.banks[1].empty
    assert top.banks[0].ways[9][0].id == 21
    assert top.search(9) == (1, 21)


def test_migration_skips_empty_and_keeps_order():
    top = Atcam()
    for n, entry in enumerate([300, 20, 511, 2]):
        top.insert_rule(entry, rule_in_bucket_zero(n, 40 + n))
    assert top.migrate(0) == OK
    assert [rule.id for rule in top.banks[3].ways[0]] == [43, 41, 40, 42]


SPREAD_RULES = STASH_ENTRIES + 8


def spread_region_zero(top):
    # values n << 4 give different buckets at the reset positions, and there
    # are more of them than one bucket and the stash can hold
    for n in range(SPREAD_RULES):
        top.insert_rule(n, Rule(value=n << 4, mask=ALL_CARE, id=n))


def test_migration_abort():
    top = Atcam()
    spread_region_zero(top)
    before = list(top.banks[0].rules())

    # positions 20 to 33 are zero in every value, so all rules share bucket 0
    for index in range(14):
        top.write_position(3, index, 20 + index)
    assert top.migrate(0) == ABORTED
    assert top.region_map == [0, 1, 2, 3]
    assert top.spare == 3
    assert top.banks[3].empty
    assert not top.banks[3].overflow
    assert list(top.banks[0].rules()) == before
    assert top.result() == (ABORTED << 1) | 1


def test_abort_then_retry():
    top = Atcam()
    spread_region_zero(top)
    for index in range(14):
        top.write_position(3, index, 20 + index)
    assert top.migrate(0) == ABORTED

    for index in range(14):
        assert top.write_position(3, index, index)
    assert top.migrate(0) == OK
    assert top.region_map == [3, 1, 2, 0]
    assert top.banks[3].stash_count == 0
    assert sum(1 for _ in top.banks[3].rules()) == SPREAD_RULES


def test_refused_rule_missing_after_rehash():
    top = Atcam()
    for n in range(4):
        top.insert_rule(n, rule_in_bucket_zero(n, n))
    for n in range(STASH_ENTRIES):
        top.insert_rule(100 + n, loose_rule(n, 100 + n))
    assert top.insert_rule(300, rule_in_bucket_zero(60, 60)) == BANK_FULL
    for index in range(14):
        top.write_position(3, index, 40 + index)
    assert top.migrate(0) == OK
    assert top.search(60 << 20) == (0, 0)
    assert sum(1 for _ in top.banks[3].rules()) == 4 + STASH_ENTRIES


# REVIEW CASES S1 TO S4

def test_s1_migration_after_insert():
    top = Atcam()
    top.write(0x028, 77)
    top.write(0x020, 0x5)
    for number in range(4):
        top.write(0x024 + number, 0xFFFFFFFF)
    top.write(ADDR_COMMAND, command_word(1, 12))
    top.write(ADDR_COMMAND, command_word(2, 0))
    assert top.read(ADDR_STATUS) & 0x3 == 0x3
    assert top.read(ADDR_RESULT) & 1 == 0
    top.finish_migration()
    assert top.banks[3].ways[0x05][0].id == 77
    assert top.search(0x5) == (1, 77)


def test_s1_command_during_migration_is_busy():
    top = Atcam()
    top.insert_rule(1, Rule(value=1, mask=ALL_CARE, id=1))
    assert top.begin_migration(0) is None
    assert top.insert_rule(600, Rule(value=2, mask=ALL_CARE, id=2)) == BUSY
    assert top.migrate(1) == BUSY
    assert top.result() == (BUSY << 1) | 1
    assert not top.store.occupied(600)
    assert top.finish_migration() == OK
    assert top.region_map == [3, 1, 2, 0]


def test_s3_spare_region():
    top = Atcam()
    assert top.insert_rule(1536, Rule(value=1, mask=ALL_CARE, id=1)) == SPARE_REGION
    assert top.migrate(3) == SPARE_REGION
    assert top.result() == (SPARE_REGION << 1) | 1

    top.insert_rule(0, Rule(value=1, mask=ALL_CARE, id=1))
    assert top.migrate(0) == OK
    assert top.insert_rule(1536, Rule(value=2, mask=ALL_CARE, id=2)) == SPARE_REGION
    assert top.insert_rule(1, Rule(value=3, mask=ALL_CARE, id=3)) == OK
    assert top.banks[3].ways[3][0].id == 3


def test_s4_position_writes_during_migration():
    top = Atcam()
    top.insert_rule(0, Rule(value=1, mask=ALL_CARE, id=1))
    top.write(ADDR_COMMAND, command_word(2, 0))
    for bank in range(4):
        top.write(ADDR_POSITION + 16 * bank, 50)
        assert top.read(ADDR_POSITION + 16 * bank) == 0
    assert top.banks[3].positions[0] == 0
    assert top.read(ADDR_STATUS) & 0x4

    top.finish_migration()
    top.write(ADDR_STATUS, 0x4)
    assert not top.read(ADDR_STATUS) & 0x4
    top.write(ADDR_POSITION + 16 * 0 + 2, 50)
    assert top.read(ADDR_POSITION + 2) == 50
    top.write(ADDR_POSITION + 16 * 3 + 2, 50)
    assert top.read(ADDR_POSITION + 16 * 3 + 2) == 2
    assert top.read(ADDR_STATUS) & 0x4


def test_position_write_to_empty_bank():
    top = Atcam()
    assert top.write_position(1, 0, 99)
    top.insert_rule(0, Rule(value=1, mask=ALL_CARE, id=1))
    assert not top.write_position(0, 0, 99)
    assert top.position_refused
    assert top.banks[0].positions[0] == 0


# REGISTERS AND TRIGGER

def test_reset_registers():
    top = Atcam()
    assert top.read(ADDR_VERSION) == 0x41540001
    assert top.read(ADDR_STATUS) == 0x00E43000
    assert top.read(ADDR_THRESHOLD) == 24
    assert top.read(ADDR_RESULT) == 0
    assert top.read(ADDR_POSITION + 16 * 2 + 13) == 13
    assert top.read(ADDR_POSITION + 14) == 0
    assert top.read(0x006) == 0
    top.write(ADDR_THRESHOLD, 0xFFFF)
    assert top.read(ADDR_THRESHOLD) == 0x3F


def test_stash_count_and_trigger():
    top = Atcam()
    for n in range(25):
        top.insert_rule(n, loose_rule(n, n))
    for n in range(24):
        top.insert_rule(512 + n, loose_rule(n, 512 + n))
    assert top.read(ADDR_STASH_COUNT) == (24 << 8) | 25
    assert top.read(ADDR_STATUS) >> 4 & 0xF == 0b0001
    top.write(ADDR_THRESHOLD, 23)
    assert top.read(ADDR_STATUS) >> 4 & 0xF == 0b0011

    # the spare never raises the trigger
    top.write(ADDR_THRESHOLD, 0)
    top.banks[3].insert(loose_rule(1, 1))
    assert top.read(ADDR_STATUS) >> 4 & 0xF == 0b0011


def test_overflow_raises_trigger():
    top = Atcam()
    top.write(ADDR_THRESHOLD, 63)
    for n in range(4):
        top.insert_rule(1024 + n, rule_in_bucket_zero(n, n))
    for n in range(STASH_ENTRIES):
        top.insert_rule(1100 + n, loose_rule(n, 100 + n))
    assert top.read(ADDR_STATUS) >> 4 & 0xF == 0
    top.insert_rule(1200, loose_rule(99, 99))
    status = top.read(ADDR_STATUS)
    assert status >> 4 & 0xF == 0b0100
    assert status >> 8 & 0xF == 0b0100


def test_read_entry():
    top = Atcam()
    rule = Rule(value=(0xDEADBEEF << 96) | 0x12, mask=ALL_CARE, id=0x1234)
    top.insert_rule(1027, rule)
    top.write(ADDR_COMMAND, command_word(3, 1027))
    assert top.read(0x033) == 0xDEADBEEF
    assert top.read(0x030) == 0x12
    assert top.read(0x034) == 0xFFFFFFFF
    assert top.read(0x038) == 0x1234
    top.write(ADDR_COMMAND, command_word(3, 1028))
    assert top.read(0x038) == EMPTY_ID
