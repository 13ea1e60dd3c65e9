from atcam_model import BANK_FULL, BASE, ECO, OK
from gen_vectors import CASES, DEFAULT_SEED, check, coverage_errors, file_names, generate, statistics, write_files


def test_committed_eco_vectors_pass_check():
    assert check(CASES, ECO) == []


def test_committed_eco_vectors_match_generator(tmp_path):
    lines, _ = generate(DEFAULT_SEED, ECO)
    write_files(lines, tmp_path, ECO)
    for file_name in file_names(ECO).values():
        assert (tmp_path / file_name).read_text() == (CASES / file_name).read_text(), file_name


def test_eco_names_do_not_touch_the_base_set():
    assert set(file_names(ECO).values()).isdisjoint(file_names("base").values())
    assert all(name.startswith("vectors_eco_") for name in file_names(ECO).values())


def test_base_model_rejects_the_eco_vectors(tmp_path):
    for name, file_name in file_names(ECO).items():
        (tmp_path / file_names(BASE)[name]).write_text((CASES / file_name).read_text())
    assert check(tmp_path, BASE)


def test_eco_model_rejects_the_base_vectors(tmp_path):
    lines, _ = generate(DEFAULT_SEED)
    write_files(lines, tmp_path, ECO)
    assert check(tmp_path, ECO)


def test_eco_coverage_goals_met():
    lines, top = generate(DEFAULT_SEED, ECO)
    _, codes, multi_bank = statistics(lines, top)
    assert coverage_errors(codes, multi_bank, top, lines) == []


def test_reserve_tail_outcomes():
    lines, _ = generate(DEFAULT_SEED, ECO)
    tail = [((value >> 1) & 0x7, (value >> 4) & 1, value >> 5) for value in lines["expect"][-8:]]
    assert tail == [
        (OK, 1, 35), (BANK_FULL, 1, 35), (OK, 1, 36), (BANK_FULL, 1, 36),
        (OK, 1, 37), (OK, 1, 38), (OK, 1, 39), (BANK_FULL, 1, 39),
    ]
