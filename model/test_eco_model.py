import pytest

from atcam_model import (
    ABORTED, ADDR_COMMAND, ADDR_RESULT, ADDR_STASH_COUNT, ADDR_STATUS, ADDR_THRESHOLD, BANK_FULL, BASE,
    ECO, EMPTY_ID, KEY_MASK, OK, OP_INSERT, STASH_ENTRIES, STASH_RESERVE, Ack, Atcam, Bank, Rule,
)

ALL_CARE = KEY_MASK
LAST_OPEN = STASH_ENTRIES - STASH_RESERVE      # 36, the first count that closes the stash to a full bucket


def rule_in_bucket_zero(number, rule_id):
    # bits 20 and up are no reset position, so the bucket stays 0
    return Rule(value=number << 20, mask=ALL_CARE, id=rule_id)


def loose_rule(number, rule_id):
    # no care bit at any reset position, so the rule fits no bank
    return Rule(value=number << 20, mask=0xFFFF << 20, id=rule_id)


def full_bucket_with_stash(bank, count):
    for n in range(4):
        assert bank.insert(rule_in_bucket_zero(n, n)) == Ack(False, False, n)
    for n in range(count):
        assert bank.insert(loose_rule(n, 100 + n)) == Ack(False, True, n)


# REVISION SWITCH

def test_base_is_the_default():
    assert Bank().revision == BASE
    assert Atcam().revision == BASE
    assert all(bank.revision == BASE for bank in Atcam().banks)
    assert all(bank.revision == ECO for bank in Atcam(revision=ECO).banks)


def test_unknown_revision():
    with pytest.raises(ValueError):
        Bank(revision="eco2")
    with pytest.raises(ValueError):
        Atcam(revision="")


# ALLOCATION AT THE RESERVE

def test_overflow_with_five_free_slots_takes_the_stash():
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, LAST_OPEN - 1)
    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(False, True, LAST_OPEN - 1)
    assert bank.stash_count == LAST_OPEN
    assert not bank.overflow


@pytest.mark.parametrize("count", range(LAST_OPEN, STASH_ENTRIES))
def test_overflow_with_four_or_fewer_free_slots_is_refused(count):
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, count)
    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(True, False, 0)
    assert bank.overflow
    assert bank.stash_count == count
    assert bank.search(50 << 20) is None


@pytest.mark.parametrize("count", range(LAST_OPEN, STASH_ENTRIES))
def test_base_overflow_takes_a_reserved_slot(count):
    bank = Bank(revision=BASE)
    full_bucket_with_stash(bank, count)
    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(False, True, count)
    assert not bank.overflow


def test_loose_rules_take_the_reserved_slots():
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, LAST_OPEN)
    for slot in range(LAST_OPEN, STASH_ENTRIES):
        assert bank.insert(loose_rule(slot, 200 + slot)) == Ack(False, True, slot)
    assert not bank.overflow
    assert bank.insert(loose_rule(60, 60)) == Ack(True, False, 0)
    assert bank.overflow


def test_free_way_is_taken_inside_the_reserve():
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, STASH_ENTRIES)
    assert bank.insert(Rule(value=1, mask=ALL_CARE, id=7)) == Ack(False, False, 0)
    assert not bank.overflow


def test_back_to_back_overflows_across_the_boundary():
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, LAST_OPEN - 1)
    acks = [bank.insert(rule_in_bucket_zero(50 + n, 50 + n)) for n in range(2)]
    assert acks == [Ack(False, True, LAST_OPEN - 1), Ack(True, False, 0)]


def test_reserve_of_a_small_stash():
    bank = Bank(stash_entries=12, revision=ECO)
    full_bucket_with_stash(bank, 8)
    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(True, False, 0)
    assert bank.insert(loose_rule(51, 51)) == Ack(False, True, 8)


def test_clear_ends_the_refusals():
    bank = Bank(revision=ECO)
    full_bucket_with_stash(bank, LAST_OPEN)
    assert bank.insert(rule_in_bucket_zero(50, 50)).full
    bank.clear()
    assert not bank.overflow
    full_bucket_with_stash(bank, 0)
    assert bank.insert(rule_in_bucket_zero(50, 50)) == Ack(False, True, 0)


# TOP

def fill_bank_one(top, count):
    for n in range(4):
        assert top.insert_rule(512 + n, rule_in_bucket_zero(n, n)) == OK
    for n in range(count):
        assert top.insert_rule(600 + n, loose_rule(n, 100 + n)) == OK


def test_bank_full_with_free_slots_over_the_registers():
    top = Atcam(revision=ECO)
    top.write(ADDR_THRESHOLD, 63)
    fill_bank_one(top, LAST_OPEN)
    assert top.read(ADDR_STATUS) >> 4 & 0xFF == 0
    top.insert_rule(700, rule_in_bucket_zero(50, 50))
    assert top.read(ADDR_RESULT) & 0xF == (BANK_FULL << 1) | 1
    status = top.read(ADDR_STATUS)
    assert status >> 4 & 0xF == 0b0010
    assert status >> 8 & 0xF == 0b0010
    assert top.read(ADDR_STASH_COUNT) >> 8 & 0x3F == LAST_OPEN
    assert not top.store.occupied(700)
    assert top.search(50 << 20) == (0, 0)


def test_result_slot_kept_after_the_refusal():
    top = Atcam(revision=ECO)
    fill_bank_one(top, LAST_OPEN - 1)
    top.insert_rule(700, rule_in_bucket_zero(50, 50))
    assert top.read(ADDR_RESULT) == (LAST_OPEN - 1) << 5 | 1 << 4 | (OK << 1) | 1
    top.write(ADDR_COMMAND, 701 << 16 | OP_INSERT)
    assert top.read(ADDR_RESULT) == (LAST_OPEN - 1) << 5 | 1 << 4 | (BANK_FULL << 1) | 1
    assert top.read(ADDR_STASH_COUNT) >> 8 & 0x3F == LAST_OPEN


def test_same_rules_in_base_are_accepted():
    top = Atcam(revision=BASE)
    fill_bank_one(top, LAST_OPEN)
    assert top.insert_rule(700, rule_in_bucket_zero(50, 50)) == OK
    assert top.read(ADDR_RESULT) == LAST_OPEN << 5 | 1 << 4 | (OK << 1) | 1
    assert top.read(ADDR_STATUS) >> 8 & 0xF == 0


# MIGRATION AT THE RESERVE

def crowded_region_zero(top, loose_after):
    # 4 ways and 36 stash slots of bucket 0 at positions 20 to 33, one more
    # overflow, then rules that fit neither position set
    for n in range(4 + LAST_OPEN + 1):
        top.insert_rule(n, Rule(value=n << 40, mask=ALL_CARE, id=n))
    for n in range(loose_after):
        top.insert_rule(100 + n, Rule(value=n << 100, mask=0xFF << 100, id=300 + n))


def test_rehash_meets_the_reserve_and_aborts():
    top = Atcam(revision=ECO)
    # the rules spread over bank 0's buckets at bits 40 and up
    for index in range(14):
        assert top.write_position(0, index, 40 + index)
    for index in range(14):
        assert top.write_position(3, index, 20 + index)
    crowded_region_zero(top, loose_after=2)
    before = list(top.banks[0].rules())
    assert top.migrate(0) == ABORTED
    assert top.region_map == [0, 1, 2, 3]
    assert top.spare == 3
    assert top.banks[3].empty
    assert not top.banks[3].overflow
    assert list(top.banks[0].rules()) == before
    assert top.read(ADDR_RESULT) & 0xF == (ABORTED << 1) | 1


def test_same_rehash_in_base_succeeds():
    top = Atcam(revision=BASE)
    for index in range(14):
        assert top.write_position(0, index, 40 + index)
    for index in range(14):
        assert top.write_position(3, index, 20 + index)
    crowded_region_zero(top, loose_after=2)
    assert top.migrate(0) == OK
    assert top.banks[0].stash_count == 0
    assert top.banks[3].stash_count == LAST_OPEN + 1 + 2


def test_retry_after_the_reserve_abort():
    top = Atcam(revision=ECO)
    for index in range(14):
        assert top.write_position(0, index, 40 + index)
    for index in range(14):
        assert top.write_position(3, index, 20 + index)
    crowded_region_zero(top, loose_after=2)
    assert top.migrate(0) == ABORTED
    for index in range(14):
        assert top.write_position(3, index, 40 + index)
    assert top.migrate(0) == OK
    assert top.region_map == [3, 1, 2, 0]
    assert top.search(3 << 40) == (1, 3)
    assert top.read(ADDR_STATUS) >> 8 & 0xF == 0


def test_empty_entry_after_the_refusal_reads_empty():
    top = Atcam(revision=ECO)
    fill_bank_one(top, LAST_OPEN)
    top.insert_rule(700, rule_in_bucket_zero(50, 50))
    top.read_entry(700)
    assert top.read_id == EMPTY_ID
