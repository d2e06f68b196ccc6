"""scripts/faults.py plants a row only in the line it was drawn from, word for word."""

import importlib.util
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("faults", os.path.join(HERE, "..", "scripts", "faults.py"))
faults = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(faults)

LINES = [
    "  always_ff @(posedge clk)",
    "    if (count == 4'd9 && enable) // wrap",
    "      count <= '0;",
]


def test_exact_line_found_with_its_comment_stripped():
    index, hint = faults.locate(LINES, "if (count == 4'd9 && enable)")
    assert index == 1
    assert hint is None


def test_rewritten_line_is_not_planted_in_its_look_alike():
    # The row was drawn when the line read 4'd8; the file now says 4'd9
    index, hint = faults.locate(LINES, "if (count == 4'd8 && enable)")
    assert index is None
    assert hint == "if (count == 4'd9 && enable)"


def test_missing_line_has_no_hint():
    index, hint = faults.locate(LINES, "assign ready = !full;")
    assert index is None
    assert hint is None
