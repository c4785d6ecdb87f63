import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import compare_builds  # noqa: E402


def record(kind, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + kind.to_bytes(2, "big") + payload


def shorts(*values):
    return b"".join(value.to_bytes(2, "big", signed=True) for value in values)


def gds(date, x=0):
    """A one-structure library with one box; date fills both dated headers."""
    stamp = shorts(*([2026, 12, 24, 10, 0, date] * 2))
    box = [x, 0, x + 100, 0, x + 100, 100, x, 100, x, 0]
    xy = b"".join(value.to_bytes(4, "big", signed=True) for value in box)
    return b"".join([
        record(0x0002, shorts(600)),
        record(0x0102, stamp),
        record(0x0206, b"LIB\x00"),
        record(0x0305, bytes(16)),
        record(0x0502, stamp),
        record(0x0606, b"TOP\x00"),
        record(0x0800), record(0x0D02, shorts(19)), record(0x0E02, shorts(0)), record(0x1003, xy), record(0x1100),
        record(0x0700),
        record(0x0400),
    ]) + bytes(6)


def folders(tmp_path, first, second, text=("a\n", "a\n")):
    one = tmp_path / "one"
    two = tmp_path / "two"
    for folder, layout, def_text in ((one, first, text[0]), (two, second, text[1])):
        folder.mkdir()
        (folder / "final.gds").write_bytes(layout)
        (folder / "final.def").write_text(def_text)
    return str(one), str(two)


def test_dates_alone_do_not_differ(tmp_path):
    one, two = folders(tmp_path, gds(1), gds(59))
    assert compare_builds.main(["--first", one, "--second", two, "--files", "final.def", "final.gds"]) == 0


def test_moved_shape_fails(tmp_path, capsys):
    one, two = folders(tmp_path, gds(1), gds(1, x=4))
    assert compare_builds.main(["--first", one, "--second", two, "--files", "final.def", "final.gds"]) == 1
    assert "DIFFER  final.gds" in capsys.readouterr().out


def test_changed_text_fails(tmp_path):
    one, two = folders(tmp_path, gds(1), gds(1), text=("a\n", "b\n"))
    assert compare_builds.main(["--first", one, "--second", two, "--files", "final.def"]) == 1


def test_missing_file_fails(tmp_path, capsys):
    one, two = folders(tmp_path, gds(1), gds(1))
    assert compare_builds.main(["--first", one, "--second", two, "--files", "final.v"]) == 1
    assert "MISSING final.v" in capsys.readouterr().out


def test_cut_gds_fails(tmp_path, capsys):
    one, two = folders(tmp_path, gds(1), gds(1)[:-20])
    assert compare_builds.main(["--first", one, "--second", two, "--files", "final.gds"]) == 1
    assert "UNREAD" in capsys.readouterr().out
