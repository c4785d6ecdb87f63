import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from test_queue_slot_proof import FORMAL, LOW_POWER_PATCHES, ROOT, release_rtl, ungate


def flatten(rtl, checks, folder, defines=()):
    files = [rtl / Path(name).name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    files = [str(path) for path in files if path.name != "stag_cfg_port.sv"]
    files += [str(FORMAL / name) for name in ("macro_stubs.sv", "proof_reset.sv", *checks)]

    script = ("read_slang " + " ".join(files) + " --top gully_stag " + " ".join("-D" + name for name in defines)
              + "; hierarchy -top gully_stag; proc; flatten; memory -nomap; memory_map; opt -keepdc; "
              f"async2sync; dffunmap; opt_clean; write_rtlil {folder / 'flat.il'}")
    prep = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    assert prep.returncode == 0, prep.stdout + prep.stderr

    text, gated = ungate((folder / "flat.il").read_text())
    assert gated > 4000
    (folder / "ungated.il").write_text(text)


def prove(folder, sby, timeout=None):
    shutil.copy(FORMAL / sby, folder)
    proof = subprocess.run(["sby", "-f", sby], cwd=folder, capture_output=True, text=True, timeout=timeout)
    assert proof.returncode == 0, proof.stdout[-3000:] + proof.stderr
    assert "successful proof by k-induction" in proof.stdout
    assert "DONE (PASS, rc=0)" in proof.stdout


@pytest.mark.parametrize("patches", [(), ("eco/rtl.patch",)], ids=["1.0", "1.1"])
def test_tracking_flag_mutant_reads_the_same_drop_masks_given_the_lookup_order(tmp_path, patches):
    """Mutant 22 sets the tracking flag of a closing entry instead of clearing it.

    The checker runs the mutant's flags and drop masks beside the engine's.
    Only the drop masks read the flags, and a mask is read only for the
    entry's picked way while invalidations are pending. The proof shows the
    mutant's mask equals the engine's whenever pending is nonzero, so every
    pick, and with it every output, is the same. It assumes the lookup order
    (each entry waits for its lookup in one place, is open and not looked up
    until its result). The same checker asserts that order when built
    with LOOKUP_ONLY, which lookup_order below runs outside pytest because
    it takes far longer.
    """
    rtl = release_rtl(tmp_path, patches)
    flatten(rtl, ["victim_tracking_check.sv"], tmp_path, ["LOOKUP_ASSUMED"])
    prove(tmp_path, "victim_tracking.sby", 300)


def test_bank_loads_change_only_at_the_first_reset_edge(tmp_path):
    """Mutants 96 and 97 of the low-power level hold a bank load enable at 1.

    Mutant 96 holds queue_load, mutant 97 the pick term of entry 13's state
    bank load. Such a mutant differs from the design only at an engine edge
    where the enable is 0 and the bank's load value differs from its value.
    The proof shows that this happens only at the first edge of a reset
    (rst_n low, reset_seen low), and that the next edge loads the bank with
    zero in both designs, because reset_seen is high, rst_n low and the
    victim clock runs. It does not show that the other state loaded in that
    one cycle is the same.
    """
    rtl = release_rtl(tmp_path, LOW_POWER_PATCHES)
    flatten(rtl, ["bank_reload_check.sv"], tmp_path)
    prove(tmp_path, "bank_reload.sby", 300)


def lookup_order(folder, patches=()):
    rtl = release_rtl(folder, patches)
    flatten(rtl, ["victim_tracking_check.sv"], folder, ["LOOKUP_ONLY"])
    prove(folder, "victim_tracking.sby")


if __name__ == "__main__":
    lookup_order(Path(sys.argv[1]).resolve(), sys.argv[2:])
