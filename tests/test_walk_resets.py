# Sessions whose reset the testbench places inside a walk

import os
import sys

import pytest

from conftest import ROOT
from gmd_model import generator, reference
import test_walk_sessions as walks

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import run_sessions  # noqa: E402

# The testbench aims the pulse at 130 records in the block, so the walk needs room past that
WALK_RECORDS = 200
# Traffic must not reach the engine between the walk and the end of the reset's flush
QUIET_AFTER_NS = 20_000


def problems(name, domain, first_us, last_us):
    """What keeps the session from holding one long walk in the window with the venues
    quiet around it, and the model's reset after the walk (state) or just before it (tx)."""
    definition = generator.load_definition(name)
    resets = [reset for reset in definition["resets"] if reset["domain"] == domain]
    if len(resets) != 1:
        return [f"{len(resets)} {domain} resets in the definition, expected 1"]
    model, prediction = walks.trace(name)
    if prediction.violations:
        return [f"{len(prediction.violations)} guard violations"]
    found = []
    in_window = [row for row in model.rows if first_us * 1000 <= row["time"] <= last_us * 1000
                 and row["outputs"]]
    runs = [row for row in in_window if row["deferred"] >= WALK_RECORDS]
    if len(runs) != 1 or len(in_window) != 1:
        return [f"{len(runs)} walks of {WALK_RECORDS} records or more and {len(in_window)} "
                "operations with output in the window, expected one walk alone"]
    walk = runs[0]
    reset = walks.resets(model, domain)[0]
    if domain == "state":
        quiet = (walk["time"], reset["end"] + reference.FLUSH_NS + QUIET_AFTER_NS)
        if reset["time"] <= walk["time"]:
            found.append("the model's state reset comes before the walk")
    else:
        quiet = (reset["time"], walk["time"] + QUIET_AFTER_NS)
        if walk["time"] < reset["end"] + reference.FLUSH_NS:
            found.append("the walk starts before the model's tx flush ends")
    others = [row for row in model.rows if row is not walk and row["outputs"] and
              quiet[0] <= row["time"] <= quiet[1]]
    if others:
        found.append(f"{len(others)} other operations send records from {quiet[0] / 1000:.1f} "
                     f"to {quiet[1] / 1000:.1f} us")
    arrivals = [start for frames in model.session.frames for start, _ in frames
                if quiet[0] <= start <= quiet[1]]
    if arrivals:
        found.append(f"{len(arrivals)} frames arrive from {quiet[0] / 1000:.1f} to "
                     f"{quiet[1] / 1000:.1f} us")
    return found


@pytest.mark.parametrize("name", sorted(run_sessions.WALK_RESETS))
def test_session_holds_its_walk(name):
    assert problems(name, *run_sessions.WALK_RESETS[name]) == []


# The sessions that come closest without the testbench's help lack the case
@pytest.mark.parametrize("name,other", [("reset_state_in_walk", "walk_reset_state"),
                                        ("reset_tx_in_walk", "walk_reset_tx")])
def test_walk_check_fails_elsewhere(name, other):
    domain, _, _ = run_sessions.WALK_RESETS[name]
    reset = generator.load_definition(other)["resets"][0]["at_us"]
    window = (reset - 150, reset) if domain == "state" else (reset, reset + 10)
    found = problems(other, domain, *window)
    print(f"{name} check on {other}: {found}")
    assert found
