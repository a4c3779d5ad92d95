"""The netlist order script (flow/scripts/canonical_netlist.py) on small netlists.

Each netlist here is written by the test in the form that synthesis writes: numbered
cells, one tiehi and one tielo cell, the feed-through buffers numbered on from them,
then the named registers. Two netlists that differ only in which buffer name drives
which net must give one file, with every buffer's input and output kept; netlists of
any other form must stop the script with no file written.
"""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "scripts" / "canonical_netlist.py"

HEAD = """module top (a, y, z, w);
  input a;
  output y;
  output z;
  output w;
  wire _0001_;
  wire _0002_;
  sg13g2_inv_1 _0010_ (
    .A(a),
    .Y(_0001_)
  );
  sg13g2_tiehi _0011_ (
    .L_HI(_0001_)
  );
  sg13g2_tielo _0012_ (
    .L_LO(_0002_)
  );
"""

TAIL = """  sg13g2_dfrbpq_1 \\u_reg.q$_DFF_P_  (
    .CLK(a),
    .D(_0001_),
    .Q(w),
    .RESET_B(_0001_)
  );
endmodule
"""


def buffer(number, a, x):
    return "  sg13g2_buf_1 _%04d_ (\n    .A(%s),\n    .X(%s)\n  );\n" % (number, a, x)


def run(tmp_path, text, name="in.v"):
    source = tmp_path / name
    source.write_text(text)
    target = tmp_path / (name + ".out")
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    return result, target


def test_orders_agree(tmp_path):
    first = HEAD + buffer(13, "_0001_", "y") + buffer(14, "_0002_", "z") + buffer(15, "a", "\\u_x.b[0] ") + TAIL
    second = HEAD + buffer(13, "a", "\\u_x.b[0] ") + buffer(14, "_0002_", "z") + buffer(15, "_0001_", "y") + TAIL
    one, out_one = run(tmp_path, first, "one.v")
    two, out_two = run(tmp_path, second, "two.v")
    assert one.returncode == 0, one.stderr
    assert two.returncode == 0, two.stderr
    assert out_one.read_text() == out_two.read_text()
    text = out_one.read_text()
    assert text.startswith(HEAD) and text.endswith(TAIL)
    assert text == HEAD + buffer(13, "a", "\\u_x.b[0] ") + buffer(14, "_0001_", "y") + buffer(15, "_0002_", "z") + TAIL


@pytest.mark.parametrize("bad, message", [
    (HEAD.replace("sg13g2_tielo", "sg13g2_tiehi"), "expected one"),
    (HEAD + buffer(13, "_0001_", "y") + "  sg13g2_inv_1 _0014_ (\n    .A(a),\n    .Y(z)\n  );\n" + TAIL,
     "not a two-pin"),
    (HEAD + buffer(13, "_0001_", "y") + buffer(15, "_0002_", "z") + TAIL, "not numbered on"),
    (HEAD + buffer(13, "_0001_", "y") + buffer(14, "_0002_", "y") + TAIL, "drive one net"),
    (HEAD + buffer(13, "_0001_", "y") + TAIL.replace("endmodule", buffer(14, "_0002_", "z") + "endmodule"),
     "outside the buffers"),
    (HEAD + TAIL, "no sg13g2_buf_1 follows"),
])
def test_bad_netlist_stops(tmp_path, bad, message):
    result, target = run(tmp_path, bad)
    assert result.returncode != 0
    assert message in result.stderr
    assert not target.exists()
