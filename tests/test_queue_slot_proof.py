import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "tests" / "formal"
RTL = Path(os.environ.get("STAG_PROOF_RTL", ROOT / "rtl"))
LOW_POWER_PATCHES = ("eco/rtl.patch", "eco/lp_rtl.patch")


def release_rtl(folder, patches):
    source = folder / "src"
    shutil.copytree(ROOT / "rtl", source / "rtl")
    for patch in patches:
        with open(ROOT / patch) as stream:
            applied = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(source)],
                                     stdin=stream, capture_output=True, text=True)
        assert applied.returncode == 0, applied.stdout + applied.stderr
    return source / "rtl"


def ungate(text):
    """Clock every flop from clk, with its unit gate's enable as a clock enable.

    The gate latch passes the enable register during the low phase, so a
    gated edge comes exactly when the register holds 1 before the edge.
    """
    enable = {}
    for cell in re.finditer(r"cell \\ICGx2_ASAP7_75t_L \S+\n(.*?)\n  end", text, re.S):
        body = cell.group(1)
        clock = re.search(r"connect \\GCLK (\S+)", body).group(1)
        enable[clock] = re.search(r"connect \\ENA (\S+)", body).group(1)
    for alias in re.finditer(r"^  connect (\\\S+) (\\\S+)$", text, re.M):
        left, right = alias.groups()
        if right in enable:
            enable[left] = enable[right]
        elif left in enable:
            enable[right] = enable[left]

    lines = text.split("\n")
    result = []
    gated = 0
    index = 0
    while index < len(lines):
        header = re.match(r"  cell \$dff (\S+)$", lines[index])
        if not header:
            result.append(lines[index])
            index += 1
            continue
        end = lines.index("  end", index)
        body = lines[index + 1:end]
        clock = next(line.split()[2] for line in body if line.startswith("    connect \\CLK "))
        if clock in ("\\clk", "\\clk_cfg"):
            result.append(lines[index])
        else:
            result.append("  cell $dffe " + header.group(1))
            result.append("    parameter \\EN_POLARITY 1")
            result.append("    connect \\EN " + enable[clock])
            gated += 1
        result.extend("    connect \\CLK \\clk" if line.startswith("    connect \\CLK ") else line for line in body)
        result.append("  end")
        index = end + 1
    return "\n".join(result), gated


# the low-power copy keeps the slot choice and write room, so its mutant 2
# (slot 0's dirty flag read from slot 4) is unreachable for the same reason
@pytest.mark.parametrize("patches", [(), LOW_POWER_PATCHES], ids=["rtl", "low-power"])
def test_queue_slot_zero_never_takes_a_fill(tmp_path, patches):
    rtl = release_rtl(tmp_path, patches) if patches else RTL
    files = [rtl / Path(name).name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    files = [str(path) for path in files if path.name != "stag_cfg_port.sv"]
    files += [str(FORMAL / "macro_stubs.sv"), str(FORMAL / "queue_slot_check.sv")]

    # the register port's clk_cfg flops are cut off with the port; the two
    # of the clk_cfg reset synchronizer drive nothing else and run on clk
    script = ("read_slang " + " ".join(files) + " --top gully_stag; hierarchy -top gully_stag; proc; flatten; "
              "memory -nomap; memory_map; opt -keepdc; async2sync; dffunmap; opt_clean; "
              f"write_rtlil {tmp_path / 'flat.il'}")
    prep = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    assert prep.returncode == 0, prep.stdout + prep.stderr

    text, gated = ungate((tmp_path / "flat.il").read_text())
    assert gated > 4000
    (tmp_path / "ungated.il").write_text(text)
    shutil.copy(FORMAL / "queue_slot.sby", tmp_path)

    proof = subprocess.run(["sby", "-f", "queue_slot.sby"], cwd=tmp_path, capture_output=True, text=True, timeout=600)
    assert proof.returncode == 0, proof.stdout[-3000:] + proof.stderr
    assert "successful proof by k-induction" in proof.stdout
    assert "DONE (PASS, rc=0)" in proof.stdout
