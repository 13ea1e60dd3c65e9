import shutil

import gen_vectors
from gen_vectors import CASES, DEFAULT_SEED, FILES, check, generate, write_files


def test_committed_vectors_pass_check():
    assert check(CASES) == []


def test_committed_vectors_match_generator(tmp_path):
    lines, _ = generate(DEFAULT_SEED)
    write_files(lines, tmp_path)
    for file_name in FILES.values():
        assert (tmp_path / file_name).read_text() == (CASES / file_name).read_text(), file_name


def test_generator_is_deterministic():
    assert generate(7)[0] == generate(7)[0]
    assert generate(7)[0]["rules"] != generate(8)[0]["rules"]


def copy_cases(tmp_path):
    for file_name in FILES.values():
        shutil.copy(CASES / file_name, tmp_path / file_name)
    return tmp_path


def replace_line(path, number, text):
    lines = path.read_text().splitlines()
    lines[number] = text
    path.write_text("\n".join(lines) + "\n")


def test_check_fails_on_wrong_result(tmp_path):
    copy_cases(tmp_path)
    path = tmp_path / FILES["expect"]
    first = path.read_text().splitlines()[0]
    replace_line(path, 0, f"{int(first, 16) ^ 0x2:03x}")
    assert check(tmp_path)


def test_check_fails_on_wrong_search(tmp_path):
    copy_cases(tmp_path)
    path = tmp_path / FILES["keys"]
    first = path.read_text().splitlines()[0]
    replace_line(path, 0, f"{int(first, 16) ^ (1 << 128):037x}")
    assert check(tmp_path)


def test_check_fails_on_short_line(tmp_path):
    copy_cases(tmp_path)
    replace_line(tmp_path / FILES["positions"], 3, "7")
    assert check(tmp_path)


def test_check_fails_on_missing_file(tmp_path):
    copy_cases(tmp_path)
    (tmp_path / FILES["keys"]).unlink()
    assert check(tmp_path)


def test_coverage_goals_met():
    lines, top = generate(DEFAULT_SEED)
    _, codes, multi_bank = gen_vectors.statistics(lines, top)
    assert gen_vectors.coverage_errors(codes, multi_bank, top) == []
