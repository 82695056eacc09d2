# Power split by register group

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_groups.py"
TINY = ROOT / "tests" / "power"
BAD = TINY / "bad"

GOOD = {
    "instances": TINY / "instances.tsv",
    "activity": TINY / "activity.tcl",
    "netlist": TINY / "tiny.v",
    "report": TINY / "report.json",
    "groups": TINY / "groups.toml",
}


def run(**changed):
    inputs = GOOD | changed
    command = [sys.executable, str(SCRIPT)]
    for option, path in inputs.items():
        command += [f"--{option}", str(path)]
    print("running", " ".join(f"{option}={path.name}" for option, path in changed.items()) or "the good set")
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(done.stderr)
    return done


def rows(text):
    """First list-table of the output, by group name."""
    table = {}
    cells = None
    for line in text.split("\n\n.. list-table::")[0].splitlines():
        if line.startswith("   * - "):
            cells = [line[7:]]
            table.setdefault(cells[0], cells)
        elif line.startswith("     -") and cells is not None:
            cells.append(line[7:].strip())
    return table


def refused(done, message):
    assert done.returncode == 1
    assert "power_groups: FAIL" in done.stderr and message in done.stderr
    assert "list-table" not in done.stdout


def test_good_set():
    done = run()
    assert done.returncode == 0, done.stderr
    table = rows(done.stdout)
    assert table["alpha counter"] == ["alpha counter", "3", "", "0.018", "0.003", "0.030", "", "0.051", "20.0 %", "0.7500"]
    assert table["beta holder"] == ["beta holder", "1", "1", "0.005", "0.000", "0.005", "", "0.010", "4.0 %", "0.9900"]
    assert table["shared clock tree"][5] == "0.080"
    assert table["macros"][5:8] == ["0.010", "0.101", "0.111"]
    assert table["total"][1] == "4" and table["total"][7] == "0.255"
    assert "PASS tiny" in done.stderr


def test_instances_cut_mid_line():
    refused(run(instances=BAD / "instances.tsv"), "cannot read")


def test_instances_cut_at_line(tmp_path):
    cut = tmp_path / "instances.tsv"
    cut.write_text("".join(GOOD["instances"].read_text().splitlines(keepends=True)[:-4]))
    refused(run(instances=cut), "without sign-off power")


def test_group_left_out():
    refused(run(groups=BAD / "groups.toml"), "registers match no group: u_beta.held$_DFF_P_")


def test_total_off():
    refused(run(report=BAD / "report.json"), "off the sign-off")


def test_activity_cut_short(tmp_path):
    cut = tmp_path / "activity.tcl"
    cut.write_text("".join(line for line in GOOD["activity"].read_text().splitlines(keepends=True)
                           if line.startswith("set ")))
    refused(run(activity=cut), "ends before the loop")


def test_missing_netlist(tmp_path):
    refused(run(netlist=tmp_path / "absent.v"), "is missing")
