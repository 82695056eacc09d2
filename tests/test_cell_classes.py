# Placed cells by class and step

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_classes.py"
TINY = ROOT / "tests" / "classes"
BAD = TINY / "bad"
FINAL = TINY / "final.def"


def run(tmp_path, final=FINAL, stages=None, limits=()):
    stages = stages or {"1_synth": TINY / "synth.def", "2_1_floorplan": TINY / "start.def", "3_place": TINY / "place.def"}
    out = tmp_path / "classes.rst"
    command = [sys.executable, str(SCRIPT), str(final), "--level", "tiny", "--start", str(TINY / "start.def"),
               "--liberty", str(TINY / "tiny.lib"), "--lef", str(TINY / "tiny.lef"), "--out", str(out)]
    for label, path in stages.items():
        command += ["--stage", f"{label}={path}"]
    for limit in limits:
        command += ["--max", limit]
    print("running", final.name, "with", ", ".join(stages))
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(done.stderr)
    done.tables = tables(out.read_text()) if done.returncode == 0 else {}
    return done


def tables(text):
    """Each list-table of the output, by title and then by first cell."""
    found = {}
    for block in text.split(".. list-table:: ")[1:]:
        title, _, body = block.partition("\n")
        rows = found.setdefault(title, {})
        cells = None
        for line in body.splitlines():
            if line.startswith("   * - "):
                cells = [line[7:]]
                rows.setdefault(cells[0], cells)
            elif line.startswith("     -") and cells is not None:
                cells.append(line[7:].strip())
    return found


def edited(tmp_path, extra, count=19):
    text = FINAL.read_text().replace("COMPONENTS 18 ;", f"COMPONENTS {count} ;")
    text = text.replace("END COMPONENTS", f"{extra}\nEND COMPONENTS")
    path = tmp_path / "final.def"
    path.write_text(text)
    return path


def refused(done, message):
    assert done.returncode == 1
    assert "cell classes: " in done.stderr and message in done.stderr
    assert not done.tables


def test_good_set(tmp_path):
    done = run(tmp_path)
    assert done.returncode == 0, done.stderr
    classes = done.tables["Cells of tiny by class"]
    assert classes["flops"][1:3] == ["2", "109"]
    assert classes["tie cells"][1] == "2"
    assert classes["clock tree cells"][1] == "1"
    assert classes["clock gates of the RTL"][1] == "1"
    assert classes["clock gate copies"][1] == "2"
    assert classes["antenna diodes"][1] == "1"
    assert classes["repair buffers"][1:3] == ["4", "29"]
    assert classes["logic rebuilt by repair"][1] == "1"
    assert classes["mapped logic"][1:3] == ["2", "13"]
    assert classes["standard cells"][1:3] == ["16", "234"]
    assert classes["SRAM macros"][1:3] == ["1", "200"]
    assert classes["fill and tap cells"][1] == "1"

    ties = done.tables["Tie cells of tiny"]
    assert ties["start of placement"][1:] == ["3", "3", "1.00", "1"]
    assert ties["final"][1:] == ["2", "5", "2.50", "3"]

    steps = done.tables["Cells of tiny by the stage that first has them"]
    assert steps["class"][1:5] == ["1_synth", "2_1_floorplan", "3_place", "final"]
    assert steps["repair buffers, setup"][1:6] == ["", "", "1", "", "1"]
    assert steps["repair buffers, hold"][1:6] == ["", "", "", "1", "1"]
    assert steps["repair buffers, port buffers"][3] == "1"
    assert steps["clock gate copies"][3:5] == ["1", "1"]
    assert "repair buffers, slew" not in steps

    start = done.tables["Start of placement of tiny"]
    assert start["tie cells"][1] == "3"
    assert start["all"][1:4] == ["9", "356", "98.1 %"]
    assert start["core (rows)"][2] == "363"
    assert start["die"][2] == "756"
    assert "PASS tiny" in done.stderr


def test_unknown_prefix(tmp_path):
    refused(run(tmp_path, BAD / "unknown_prefix.def"), "resize12 (sg13g2_buf_1) has the unknown prefix 'resize'")


def test_cell_of_no_class(tmp_path):
    final = edited(tmp_path, "    - extra_nand sg13g2_nand2_1 + PLACED ( 31000 7560 ) FS ;")
    refused(run(tmp_path, final), "extra_nand (sg13g2_nand2_1) fits no class")


def test_spare_cell_classed(tmp_path):
    final = edited(tmp_path, "    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 31000 7560 ) FS ;")
    done = run(tmp_path, final)
    assert done.returncode == 0, done.stderr
    classes = done.tables["Cells of tiny by class"]
    assert classes["spare cells"][1] == "1"
    assert classes["mapped logic"][1:3] == ["2", "13"]


def test_repair_name_on_logic(tmp_path):
    final = edited(tmp_path, "    - hold12 sg13g2_nand2_1 + PLACED ( 31000 7560 ) FS ;")
    refused(run(tmp_path, final), "hold12 has a repair name but sg13g2_nand2_1 is no buffer")


def test_gate_without_rtl_gate(tmp_path):
    final = edited(tmp_path, "    - u_core.u_spare_3 sg13g2_slgcp_1 + PLACED ( 31000 7560 ) FS ;")
    refused(run(tmp_path, final), "clock gate u_core.u_spare_3 is neither in 1_synth nor a copy of a gate there")


def test_unplaced_component(tmp_path):
    final = edited(tmp_path, "    - _12_ sg13g2_inv_1 ;")
    refused(run(tmp_path, final), "1 components are not placed")


def test_components_cut_short(tmp_path):
    stage = tmp_path / "place.def"
    stage.write_text("".join(line for line in (TINY / "place.def").read_text().splitlines(keepends=True)
                             if "fanout7" not in line))
    stages = {"1_synth": TINY / "synth.def", "2_1_floorplan": TINY / "start.def", "3_place": stage}
    refused(run(tmp_path, stages=stages), "declares 12 components and holds 11")


def test_missing_stage(tmp_path):
    stages = {"1_synth": TINY / "synth.def", "3_place": tmp_path / "absent.def"}
    refused(run(tmp_path, stages=stages), "can't read")


def test_hold_limit(tmp_path):
    done = run(tmp_path, limits=["hold=1"])
    assert done.returncode == 0, done.stderr
    assert "tiny hold buffers: PASS (1, at most 1)" in done.stdout


def test_hold_over_limit(tmp_path):
    done = run(tmp_path, limits=["hold=0"])
    assert done.returncode == 1
    assert "tiny hold buffers: FAIL (1, at most 0)" in done.stdout
    assert "more hold buffers than allowed" in done.stderr


def test_limit_of_unknown_reason(tmp_path):
    done = run(tmp_path, limits=["resize=3"])
    refused(done, "--max takes REASON=COUNT")
