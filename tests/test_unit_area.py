# Area by unit and stage

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = {"unit": ROOT / "scripts" / "unit_area.py", "stage": ROOT / "scripts" / "stage_area.py"}
TINY = ROOT / "tests" / "area"
NETLIST = TINY / "tiny.v"
REPORT = TINY / "synth_area.txt"


def run(script, netlist=NETLIST, report=REPORT, extra=()):
    command = [sys.executable, str(SCRIPTS[script]), str(netlist), "--liberty", str(TINY / "tiny.lib"),
               "--liberty", str(TINY / "tinyram.lib"), *extra]
    if report:
        command += ["--area-report", str(report)]
    print("running", script, "area on", Path(netlist).name, *extra)
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(done.stderr)
    done.rows = rows(done.stdout) if done.returncode == 0 else {}
    return done


def rows(text):
    """Cells of the printed table by their first column."""
    found = {}
    for line in text.splitlines()[1:]:
        cells = re.split(r"\s{2,}", line.strip())
        found[cells[0]] = cells[1:]
    return found


def edited(tmp_path, old, new):
    text = NETLIST.read_text()
    assert old in text
    path = tmp_path / "tiny.v"
    path.write_text(text.replace(old, new, 1))
    return path


def refused(done, message):
    assert done.returncode == 1
    assert message in done.stderr
    assert not done.rows


EXTRA_CELL = "  sg13g2_inv_1 _50_ (\n    .Y(_51_),\n    .A(_5_)\n  );\nendmodule"


def test_units_of_good_netlist():
    done = run("unit")
    assert done.returncode == 0, done.stderr
    table = done.rows
    assert table["corr_lane, 2 together"] == ["5", "3", "162", "9.0 %"]
    assert table["corr_lane, one on average"][:3] == ["2.5", "1.5", "81"]
    assert table["corr_dump"][:3] == ["5", "3", "159"]
    assert table["corr_detect with corr_square"][:3] == ["13", "5", "322"]
    assert table["acq_sram, own logic"][:3] == ["2", "1", "54"]
    assert table["acq_corr, own logic"][:3] == ["6", "1", "103"]
    assert table["logic of several units"][:3] == ["1", "0", "8"]
    assert table["SRAM macros"][:3] == ["1", "0", "1,000"]
    assert table["total"] == ["33", "13", "1,808"]
    assert "15 cells by the unit they feed, 1 by the unit that drives them, 1 shared" in done.stderr
    assert "PASS" in done.stderr


def test_stages_of_good_netlist():
    done = run("stage", extra=["--product-bits", "square=120+16"])
    assert done.returncode == 0, done.stderr
    table = done.rows
    assert table["square"] == ["2", "2", "12", "98", "120 + 16 = 136"]
    assert table["mag"] == ["2", "2", "14", "98"]
    assert table["peak and runner-up"] == ["1", "1", "8", "49"]
    assert table["clock gates"] == ["0", "2", "38", "0"]
    assert table["shared"] == ["0", "1", "5", "0"]
    assert table["corr_detect"] == ["5", "8", "78", "245"]
    assert "product" not in table
    assert "PASS" in done.stderr


@pytest.mark.parametrize("script", ["unit", "stage"])
def test_unparsed_line(tmp_path, script):
    netlist = edited(tmp_path, "  wire _36_;", "  wire _36_;\n  sg13g2_inv_1 _50_ (.A(_5_), .Y(_51_));")
    refused(run(script, netlist), "unparsed line")


@pytest.mark.parametrize("script", ["unit", "stage"])
def test_total_mismatch(tmp_path, script):
    report = tmp_path / "synth_area.txt"
    report.write_text("area 1808.000\n")
    refused(run(script, report=report), "disagrees with 1808.000 um2")


@pytest.mark.parametrize("script", ["unit", "stage"])
def test_logic_that_reaches_nothing(tmp_path, script):
    refused(run(script, edited(tmp_path, "endmodule", EXTRA_CELL)), "_50_ (sg13g2_inv_1) reaches no register")


def test_cell_of_no_unit(tmp_path):
    cell = EXTRA_CELL.replace("_50_", "\\u_spare.keep ")
    netlist = edited(tmp_path, "endmodule", cell)
    refused(run("unit", netlist, report=None), "u_spare.keep (sg13g2_inv_1) lies in no unit")


def test_register_of_no_stage(tmp_path):
    cell = "  sg13g2_dfrbpq_1 \\u_detect.spare[0]$_DFF_P_  (\n    .D(\\u_detect.mag[0][0] )\n  );\nendmodule"
    netlist = edited(tmp_path, "endmodule", cell)
    refused(run("stage", netlist, report=None), "u_detect.spare[0]$_DFF_P_ (sg13g2_dfrbpq_1) fits no stage")


def test_register_without_name(tmp_path):
    cell = "  sg13g2_dfrbpq_1 _50_ (\n    .D(_5_)\n  );\nendmodule"
    refused(run("unit", edited(tmp_path, "endmodule", cell)), "register _50_ (sg13g2_dfrbpq_1) has no name")


def test_pin_missing_from_liberty(tmp_path):
    netlist = edited(tmp_path, "    .Y(_6_),\n    .A(_5_)", "    .Y(_6_),\n    .Z(_5_)")
    refused(run("unit", netlist), "_16_ (sg13g2_inv_1) has no pin Z")


def test_missing_netlist(tmp_path):
    refused(run("unit", tmp_path / "absent.v"), "can't read")


def test_stage_without_registers():
    refused(run("stage", extra=["--product-bits", "product=64+72+64"]), "names product, which has no register")
