"""Clock gate copies merged back for the equivalence check"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / 'scripts' / 'merge_gate_copies.py'
NETLIST = ROOT / 'tests' / 'equiv' / 'gate_copies.v'


def run(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                          capture_output=True, text=True)


def test_copy_merged(tmp_path):
    target = tmp_path / 'merged.v'
    result = run(NETLIST, target)
    assert result.returncode == 0, result.stdout + result.stderr
    text = target.read_text()
    assert 'u_cell_1' not in text
    assert 'gclk_1' not in text
    assert text.count('.CLK(gclk)') == 2


def test_other_enable_refused(tmp_path):
    source = tmp_path / 'bad.v'
    source.write_text(NETLIST.read_text().replace('.GATE(enable_buffered)', '.GATE(scan_en)'))
    result = run(source, tmp_path / 'merged.v')
    assert result.returncode != 0
    assert 'takes GATE from' in result.stdout + result.stderr


def test_no_copy_refused(tmp_path):
    source = tmp_path / 'none.v'
    source.write_text(NETLIST.read_text().replace('u_cell_1', 'u_other'))
    result = run(source, tmp_path / 'merged.v')
    assert result.returncode != 0


def test_open_spare_buffer_kept(tmp_path):
    source = tmp_path / 'spare.v'
    spare = '  sg13g2_buf_4 spare_0_buf_0 (.A(tie_low), .X());\nendmodule'
    source.write_text(NETLIST.read_text().replace('endmodule', spare, 1))
    target = tmp_path / 'merged.v'
    result = run(source, target)
    assert result.returncode == 0, result.stdout + result.stderr
    assert 'spare_0_buf_0' in target.read_text()


def test_open_buffer_refused(tmp_path):
    source = tmp_path / 'open.v'
    other = '  sg13g2_buf_4 u_open (.A(tie_low), .X());\nendmodule'
    source.write_text(NETLIST.read_text().replace('endmodule', other, 1))
    result = run(source, tmp_path / 'merged.v')
    assert result.returncode != 0
    assert 'without A or X' in result.stdout + result.stderr
