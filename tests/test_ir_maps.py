import struct
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_maps"
TILE = ["--tile-signoff", str(CASES / "bank_pass")]


def run_maps(case, level, out, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "ir_maps.py"), str(CASES / case), "--level", level,
               "--out", str(out), *extra]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def chunks(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    found, at = {}, 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        assert struct.unpack(">I", data[at + 8 + length:at + 12 + length])[0] == zlib.crc32(kind + body)
        found[kind] = found.get(kind, b"") + body
        at += 12 + length
    return found


def check_indexed(path):
    found = chunks(path)
    width, height, depth, colour_type = struct.unpack(">IIBB", found[b"IHDR"][:10])
    assert (depth, colour_type) == (8, 3)
    palette = found[b"PLTE"]
    assert len(palette) % 3 == 0 and 0 < len(palette) // 3 <= 256
    raw = zlib.decompress(found[b"IDAT"])
    assert len(raw) == height * (width + 1)
    rows = [raw[row * (width + 1):(row + 1) * (width + 1)] for row in range(height)]
    assert all(row[0] == 0 for row in rows)
    assert max(max(row[1:]) for row in rows) < len(palette) // 3


@pytest.mark.parametrize("case, level, extra", [
    ("bank_pass", "rat_bank", []),
    ("top_pass", "rat_top", TILE),
])
def test_maps_written(tmp_path, case, level, extra):
    result = run_maps(case, level, tmp_path, extra)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "IR MAPS WRITTEN"
    for net in ("VDD", "VSS"):
        check_indexed(tmp_path / f"{level}_{net}_ir.png")


def test_unparsed_line_fails(tmp_path):
    result = run_maps("bank_unparsed", "rat_bank", tmp_path)
    assert result.returncode != 0
    lines = result.stdout.splitlines()
    assert lines[-1] == "IR MAPS FAIL"
    assert any(line.startswith("FAIL  VDD") and "line 9: unparsed" in line for line in lines)


def test_whole_drop_over_limit_fails(tmp_path):
    result = run_maps("top_over_limit", "rat_top", tmp_path, TILE)
    assert result.returncode != 0
    lines = result.stdout.splitlines()
    assert lines[-1] == "IR MAPS FAIL"
    over = [line for line in lines if line.startswith("u_bank_1") and " VSS " in line]
    assert over and over[0].endswith("FAIL")
    assert not any(line.startswith("u_bank_0") and line.endswith("FAIL") for line in lines)
