"""The build digest masks write dates and nothing else (scripts/build_digest.py).

Each GDS here is written by the test: a library with one structure holding one
rectangle. Two writes that differ only in their dates must give one digest; a moved
corner of the rectangle, or a cut file, must not.
"""
import importlib.util
import pathlib
import struct

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "build_digest.py"
spec = importlib.util.spec_from_file_location("build_digest", SCRIPT)
build_digest = importlib.util.module_from_spec(spec)
spec.loader.exec_module(build_digest)


def record(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload


def date(year, month, day, hour):
    words = (year, month, day, hour, 0, 0) * 2
    return struct.pack(">12H", *words)


def gds(year, corner_x=100):
    body = record(0x00, 0x02, struct.pack(">H", 600))
    body += record(0x01, 0x02, date(year, 12, 21, 22))
    body += record(0x02, 0x06, b"LIB\x00")
    body += record(0x03, 0x05, bytes(16))
    body += record(0x05, 0x02, date(year, 12, 21, 23))
    body += record(0x06, 0x06, b"TOP\x00")
    body += record(0x08, 0x00)
    body += record(0x0D, 0x02, struct.pack(">H", 8))
    body += record(0x0E, 0x02, struct.pack(">H", 0))
    points = (0, 0, corner_x, 0, corner_x, 50, 0, 50, 0, 0)
    body += record(0x10, 0x03, struct.pack(">10i", *points))
    body += record(0x11, 0x00)
    body += record(0x07, 0x00)
    body += record(0x04, 0x00)
    return body


def write(tmp_path, name, data):
    path = tmp_path / name
    path.write_bytes(data)
    return str(path)


def test_gds_dates_masked(tmp_path):
    first = write(tmp_path, "a.gds", gds(2026))
    second = write(tmp_path, "b.gds", gds(2027))
    assert pathlib.Path(first).read_bytes() != pathlib.Path(second).read_bytes()
    assert build_digest.file_digest(first) == build_digest.file_digest(second)


def test_gds_geometry_counts(tmp_path):
    first = write(tmp_path, "a.gds", gds(2026))
    moved = write(tmp_path, "b.gds", gds(2026, corner_x=101))
    assert build_digest.file_digest(first) != build_digest.file_digest(moved)


def test_gds_cut_file_fails(tmp_path):
    data = gds(2026)
    cut = write(tmp_path, "cut.gds", data[:-4])
    with pytest.raises(ValueError):
        build_digest.file_digest(cut)
    assert build_digest.main(["build_digest.py", cut]) == 1


def test_spef_date_masked_other_lines_count(tmp_path):
    header = '*SPEF "ieee 1481-1999"\n*DESIGN "vdsp"\n'
    net = "*D_NET n1 0.5\n*END\n"
    first = write(tmp_path, "a.spef", (header + '*DATE "22:59:13 Monday December 21, 2026"\n' + net).encode())
    second = write(tmp_path, "b.spef", (header + '*DATE "01:00:00 Tuesday December 22, 2026"\n' + net).encode())
    changed = write(tmp_path, "c.spef", (header + '*DATE "01:00:00 Tuesday December 22, 2026"\n'
                                         + net.replace("0.5", "0.6")).encode())
    assert build_digest.file_digest(first) == build_digest.file_digest(second)
    assert build_digest.file_digest(first) != build_digest.file_digest(changed)


def test_missing_file_fails(tmp_path):
    assert build_digest.main(["build_digest.py", str(tmp_path / "none.v")]) == 1
