# SRAM I/O budget check on small cases

import os
import subprocess
import sys

import pytest

from conftest import ROOT

SCRIPT = os.path.join(ROOT, "scripts", "release", "sram_budget.py")
CASES = os.path.join(ROOT, "tests", "cases", "sram_budget")


# The routed figures of release 1.1 pass; a slow enable route and an enable
# outside the I/O logic fail
@pytest.mark.parametrize("name, passes, message", [
    ("enable_in_io.log", True, "First write beat after a read or an idle cycle, setup at the SRAM | 4.05 | yes"),
    ("slow_enable.log", False, "miss: First write beat after a read or an idle cycle, setup at the SRAM: -1.30 ns"),
    ("enable_in_fabric.log", False, "no io_delays line for DQ enables to their pads"),
])
def test_budget(name, passes, message):
    path = os.path.join(CASES, name)
    assert os.path.isfile(path), f"case file {path} is missing"
    result = subprocess.run([sys.executable, SCRIPT, "--log", path], capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(output)
    assert (result.returncode == 0) == passes, output
    assert message in output, output


# A log without any io_delays line fails rather than passing on nothing
def test_missing_lines(tmp_path):
    path = tmp_path / "empty.log"
    path.write_text("Info: no post-route script ran\n")
    result = subprocess.run([sys.executable, SCRIPT, "--log", str(path)], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0, result.stdout
    assert "sram_budget: FAIL" in result.stdout
