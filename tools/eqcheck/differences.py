"""Registers whose data differ, from the equivalence checker's report of two netlists.

Usage: differences.py REPORT.json OUT [--none]

Writes one register a line. Fails unless every comparable point was compared and each
difference is a register's data; with --none, fails unless the netlists were equivalent.
"""

import json
import sys


def main():
    report_path, out_path = sys.argv[1:3]
    expect_none = "--none" in sys.argv[3:]
    report = json.load(open(report_path))
    verdict = report["verdict"]
    comparison = report["comparison"]
    if expect_none:
        if verdict != "EQUIVALENT":
            raise SystemExit(f"{report_path}: {verdict}, expected EQUIVALENT: {report.get('why')}")
        open(out_path, "w").close()
        return
    if verdict not in ("NOT-EQUIVALENT", "EQUIVALENT"):
        raise SystemExit(f"{report_path}: {verdict}: {report.get('why')}")
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        raise SystemExit(f"{report_path}: only {comparison['compare_points_compared']} of "
                         f"{comparison['compare_points_comparable']} points compared")
    if comparison.get("differences_truncated"):
        raise SystemExit(f"{report_path}: the list of differences is truncated")
    registers = []
    for difference in comparison.get("differences", []):
        point = difference["candidate"]
        if not point.endswith(":data"):
            raise SystemExit(f"{report_path}: difference at {point}, not at a register's data")
        registers.append(point[:-len(":data")])
    if len(registers) != comparison.get("differences_found", len(registers)):
        raise SystemExit(f"{report_path}: {comparison['differences_found']} differences found, {len(registers)} listed")
    with open(out_path, "w") as out:
        for register in sorted(set(registers)):
            out.write(register + "\n")


if __name__ == "__main__":
    main()
