# ============================================================================
# check_eco_setup.py : setup that a level's ECO rounds cost
# ============================================================================
# Reads each 9_eco.setup.rpt that flow/eco_route.tcl writes after the last
# route of a level's ECO rounds: functional setup at SS on the routed
# extraction before and after the rounds, their difference and the level's
# eco_setup_loss, all in ps, and the route's verdict. A report passes where
# the loss is no more than the limit. A missing report, a missing or
# unparsed line, a loss that does not follow from the two figures, or a
# verdict that disagrees with them fails. Exits 1 if any report fails.

import math
import sys

FIELDS = ("before_ps", "after_ps", "loss_ps", "limit_ps", "result")


def judge(path):
    try:
        with open(path) as source:
            lines = source.readlines()
    except OSError as error:
        return f"FAIL: no report ({error.strerror})"
    values = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split()
        if len(parts) != 2 or parts[0] not in FIELDS or parts[0] in values:
            return f"FAIL: line {number} does not parse: {text}"
        values[parts[0]] = parts[1]
    missing = [field for field in FIELDS if field not in values]
    if missing:
        return f"FAIL: no {', '.join(missing)}"
    try:
        before, after, loss, limit = (float(values[field]) for field in FIELDS[:4])
    except ValueError:
        return "FAIL: a figure is not a number"
    if not all(math.isfinite(value) for value in (before, after, loss, limit)):
        return "FAIL: a figure is not finite"
    if values["result"] not in ("PASS", "FAIL"):
        return f"FAIL: result {values['result']} is neither PASS nor FAIL"
    if abs((before - after) - loss) > 0.15:
        return f"FAIL: loss {loss:.1f} ps does not follow from {before:.1f} and {after:.1f} ps"
    verdict = "FAIL" if loss > limit else "PASS"
    if verdict != values["result"]:
        return f"FAIL: the report says {values['result']} for a loss of {loss:.1f} ps against {limit:g} ps"
    return (f"{verdict}: setup at SS {before:.1f} ps before the rounds, {after:.1f} ps after, "
            f"{loss:.1f} ps lost, limit {limit:g} ps")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_eco_setup.py REPORT...")
    failed = 0
    for path in sys.argv[1:]:
        line = judge(path)
        print(f"eco setup check {path}: {line}")
        if not line.startswith("PASS"):
            failed += 1
    print(f"eco setup check: {len(sys.argv) - 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
