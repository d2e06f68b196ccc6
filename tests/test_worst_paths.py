# Worst routed paths

import os
import subprocess
import sys

from conftest import ROOT

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import worst_paths  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "worst_paths.py")
EXCERPT = os.path.join(ROOT, "tests", "cases", "timing", "routed_excerpt.txt")


def excerpt():
    with open(EXCERPT) as handle:
        return handle.read()


def test_routed_path_is_read():
    paths, errors = worst_paths.worst_paths(excerpt())
    assert errors == []
    path = paths["tx_clk"]
    assert (path["fmax"], path["logic"], path["routing"]) == (129.45, 0.92, 6.80)
    assert path["start"] == "u_formatter.queue[1].fifo.step.Q"
    assert path["end"] == "u_formatter.queue[1].fifo.count.M"


def test_missing_clock_report_fails():
    result = subprocess.run([sys.executable, SCRIPT, f"2={EXCERPT}", "--clock", "state_clk"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no routed path report or Fmax for state_clk" in result.stderr


def test_cut_report_fails():
    text = excerpt().replace("Info: 0.92 ns logic, 6.80 ns routing\n", "")
    paths, errors = worst_paths.worst_paths(text)
    assert "tx_clk" not in paths
    assert errors


def test_unrouted_log_fails():
    paths, errors = worst_paths.worst_paths(excerpt().replace("Info: Routing complete.\n", ""))
    assert paths == {} and errors
