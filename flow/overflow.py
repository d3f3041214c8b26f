# ============================================================================
# overflow.py : global route overflow check from the stage log
# ============================================================================

import os
import re
import sys


def last_congestion_table(lines):
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        return None
    table = []
    for line in lines[starts[-1] + 1:]:
        table.append(line.rstrip("\n"))
        if line.startswith("Total"):
            return table
    return None


def main():
    log_file, report_file = sys.argv[1], sys.argv[2]
    with open(log_file) as source:
        lines = source.readlines()

    table = last_congestion_table(lines)
    if table is None:
        sys.exit(f"overflow: no complete congestion report in {log_file}")

    # Layer rows end in "max H / max V / total" overflow counts.
    overflow = {}
    for line in table:
        match = re.match(r"^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            overflow[match.group(1)] = int(match.group(4))
    if "Total" not in overflow:
        sys.exit(f"overflow: the total line of the congestion report in {log_file} does not parse")

    verdict = "PASS" if overflow["Total"] == 0 else "FAIL"
    with open(report_file + ".tmp", "w") as report:
        report.write("\n".join(table) + "\n")
        report.write(f"global route overflow: {overflow['Total']} ({verdict})\n")
    print("\n".join(table))
    print(f"global route overflow: {overflow['Total']} ({verdict})")
    if verdict == "FAIL":
        sys.exit(1)
    os.replace(report_file + ".tmp", report_file)


if __name__ == "__main__":
    main()
