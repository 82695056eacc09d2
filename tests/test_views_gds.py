# Hand-off GDS record checks

import struct
import sys
from argparse import Namespace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests" / "views"))

import check_views  # noqa: E402
from repeat_structure import repeat_structure  # noqa: E402


def record(kind, payload=b"", datatype=0):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def name_record(kind, name):
    text = name.encode("ascii")
    return record(kind, text + b"\0" * (len(text) % 2), 6)


def rectangle(layer, x, y):
    points = [(x, y), (x + 10, y), (x + 10, y + 10), (x, y + 10), (x, y)]
    return (record(0x08) + record(0x0D, struct.pack(">h", layer), 2) + record(0x0E, struct.pack(">h", 0), 2)
            + record(0x10, b"".join(struct.pack(">ii", *point) for point in points), 3) + record(0x11))


def placement(name, x, y):
    return record(0x0A) + name_record(0x12, name) + record(0x10, struct.pack(">ii", x, y), 3) + record(0x11)


def structure(name, *elements):
    return record(0x05, bytes(24), 2) + name_record(0x06, name) + b"".join(elements) + record(0x07)


def library(*structures):
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    return (record(0x00, struct.pack(">h", 600), 2) + record(0x01, bytes(24), 2) + name_record(0x02, "LIB")
            + record(0x03, units, 5) + b"".join(structures) + record(0x04))


LEAF = structure("leaf", rectangle(8, 0, 0), rectangle(10, 0, 0))
TOP = structure("top", placement("leaf", 0, 0), placement("leaf", 100, 0))


def write(folder, name, data):
    path = folder / name
    path.write_bytes(data)
    return str(path)


def check(folder, merged, alone):
    arguments = Namespace(gds=write(folder, "merged.gds", merged), partition_gds=write(folder, "alone.gds", alone))
    return check_views.check_gds_records(arguments)


def test_names_once(tmp_path, capsys):
    print("good library: two structures, each defined once")
    assert all(check(tmp_path, library(LEAF, TOP), library(LEAF)))
    assert "structure names defined once: PASS" in capsys.readouterr().out


def test_name_twice(tmp_path, capsys):
    print("bad library: leaf defined twice")
    data = repeat_structure(library(LEAF, TOP), "leaf")
    assert check_views.repeated_names(check_views.gds_structures(write(tmp_path, "twice.gds", data))) == {"leaf": 2}
    assert not all(check(tmp_path, data, library(LEAF)))
    output = capsys.readouterr().out
    assert "structure names defined once: FAIL  leaf 2 times" in output
    assert "shared cells hold each shape once: FAIL" in output


def test_doubled_shapes(tmp_path, capsys):
    print("bad library: leaf holds its shapes twice")
    doubled = structure("leaf", rectangle(8, 0, 0), rectangle(10, 0, 0), rectangle(8, 0, 0), rectangle(10, 0, 0))
    assert not all(check(tmp_path, library(doubled, TOP), library(LEAF)))
    output = capsys.readouterr().out
    assert "structure names defined once: PASS" in output
    assert "shared cells hold each shape once: FAIL" in output


@pytest.mark.parametrize("damage", ["truncated", "unknown record", "no ENDLIB"])
def test_unreadable(tmp_path, capsys, damage):
    print(f"bad library: {damage}")
    good = library(LEAF, TOP)
    data = {"truncated": good[:-6],
            "unknown record": good.replace(record(0x07), record(0x55) + record(0x07), 1),
            "no ENDLIB": good[:-4]}[damage]
    with pytest.raises(ValueError):
        check_views.gds_structures(write(tmp_path, "damaged.gds", data))
    assert not all(check(tmp_path, data, library(LEAF)))
    assert "structure names defined once: FAIL  cannot read" in capsys.readouterr().out


def test_missing_file(tmp_path, capsys):
    print("bad library: no file")
    arguments = Namespace(gds=str(tmp_path / "none.gds"), partition_gds=write(tmp_path, "alone.gds", library(LEAF)))
    assert not all(check_views.check_gds_records(arguments))
    assert "structure names defined once: FAIL" in capsys.readouterr().out
