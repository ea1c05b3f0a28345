"""Tests of flow/hold_trim.py on small hand-written lists."""

import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import hold_trim  # noqa: E402

SCRIPT = pathlib.Path(__file__).parent / "hold_trim.py"


def write(path, lines):
    path.write_text("# test list\n" + "\n".join(lines) + "\n")
    return str(path)


def run(tmp_path, hold_lists, setup_lines, hold_margin=0.1, setup_margin=0.1):
    paths = [write(tmp_path / f"hold{index}.txt", lines) for index, lines in enumerate(hold_lists)]
    setup = write(tmp_path / "setup.txt", setup_lines)
    output = tmp_path / "chosen.txt"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--hold", *paths, "--setup", setup,
         "--hold-margin", str(hold_margin), "--setup-margin", str(setup_margin), "--output", str(output)],
        capture_output=True, text=True)
    chosen = None
    if result.returncode == 0:
        chosen = [line for line in output.read_text().splitlines() if not line.startswith("#")]
    return result, chosen


SETUP_FREE = ["driver hold1 a/Q none", "driver hold2 hold1/X 1.0"]


def test_chain_takes_out_only_what_the_slack_pays_for(tmp_path):
    # hold1 feeds hold2, which feeds one pin with 0.45 ns; each cell is 0.25 ns
    chain = ["cell hold1 0.25", "feeds hold1 hold2", "cell hold2 0.25", "pin hold2 r/SCD 0.45"]
    result, chosen = run(tmp_path, [chain], SETUP_FREE)
    assert result.returncode == 0, result.stderr
    assert chosen == ["hold1"]


def test_every_list_must_leave_the_margin(tmp_path):
    fast = ["cell hold1 0.25", "pin hold1 r/D 0.60"]
    slow = ["cell hold1 0.60", "pin hold1 r/D 0.65"]
    result, chosen = run(tmp_path, [fast, slow], ["driver hold1 a/Q none"])
    assert result.returncode == 0, result.stderr
    assert chosen == []


def test_a_pin_a_list_does_not_time_is_free_there(tmp_path):
    fast = ["cell hold1 0.25", "pin hold1 r/SCD none", "pin hold1 s/A 0.40"]
    result, chosen = run(tmp_path, [fast], ["driver hold1 a/Q none"])
    assert result.returncode == 0, result.stderr
    assert chosen == ["hold1"]


def test_ports_setup_and_input_ports_keep_their_cells(tmp_path):
    lines = ["cell hold1 0.1", "port hold1 apb_prdata[0]",
             "cell hold2 0.1", "pin hold2 r/D 1.0",
             "cell hold3 0.1", "pin hold3 s/D 1.0"]
    setup = ["driver hold1 a/Q none", "driver hold2 b/Q 0.05", "driver hold3 - none"]
    result, chosen = run(tmp_path, [lines], setup)
    assert result.returncode == 0, result.stderr
    assert chosen == []


def test_an_unread_line_fails(tmp_path):
    result, chosen = run(tmp_path, [["cell hold1 0.25", "pin hold1 r/D"]], ["driver hold1 a/Q none"])
    assert result.returncode == 1
    assert "can't read" in result.stderr


def test_lists_that_name_other_cells_fail(tmp_path):
    first = ["cell hold1 0.25", "pin hold1 r/D 1.0"]
    second = ["cell hold2 0.25", "pin hold2 r/D 1.0"]
    result, chosen = run(tmp_path, [first, second], ["driver hold1 a/Q none"])
    assert result.returncode == 1


def test_a_list_without_cells_fails(tmp_path):
    result, chosen = run(tmp_path, [[]], [])
    assert result.returncode == 1
    assert "no delay cells" in result.stderr


def test_a_loop_fails():
    cells = {"hold1": {"delay": 0.1, "feeds": ["hold2"], "pins": {}, "ports": []},
             "hold2": {"delay": 0.1, "feeds": ["hold1"], "pins": {}, "ports": []}}
    with pytest.raises(hold_trim.ListError):
        hold_trim.choose([("list", cells)], {"hold1": ("a/Q", None), "hold2": ("hold1/X", None)}, 0.1, 0.1)
