# ------------------------------------------------------------------
# ir_total.py
# Static IR drop of both levels added per rail
# ------------------------------------------------------------------
#
# python3 ir_total.py TOP_REPORT TOP_ODB PARTITION_REPORT PARTITION_ODB
# Each REPORT is the report.json of that level's sign-off run, whose ir
# check gives the worst drop of each supply net. The run must have judged
# the ODB given here.

import hashlib
import json
import re
import sys

LIMIT_PCT = 2.5


def level_drops(report_path, odb_path):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_total: cannot read {report_path}: {error}")

    try:
        digest = hashlib.sha256(open(odb_path, "rb").read()).hexdigest()
    except OSError as error:
        raise SystemExit(f"ir_total: cannot read {odb_path}: {error}")
    judged = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
    if digest not in judged.values():
        raise SystemExit(f"ir_total: {report_path} was not made from {odb_path} (it judged {', '.join(judged) or 'no database'})")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"ir_total: {report_path} has no ir check; run signoff with the layout group")
    drops = {}
    for item in check["items"]:
        found = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not found or not value:
            raise SystemExit(f"ir_total: {report_path} ir item {item['name']}: {item['text']}")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit(f"ir_total: {report_path} gives no drop ({check['status']})")
    return report["name"], drops


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: ir_total.py TOP_REPORT TOP_ODB PARTITION_REPORT PARTITION_ODB")
    top_name, top = level_drops(sys.argv[1], sys.argv[2])
    partition_name, partition = level_drops(sys.argv[3], sys.argv[4])
    if set(top) != set(partition):
        raise SystemExit(f"ir_total: supply nets differ, {top_name} {sorted(top)}, {partition_name} {sorted(partition)}")

    failed = 0
    for net in sorted(top):
        total = top[net] + partition[net]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"FIGURE ir_total_{net}_pct {total:.3f}")
        print(f"{verdict:5} {net:6} {top_name} {top[net]:.3f}% + {partition_name} {partition[net]:.3f}% "
              f"= {total:.3f}% (at most {LIMIT_PCT}%)")
    print(f"IR TOTAL {'FAIL' if failed else 'PASS'}: {failed} of {len(top)} rails over {LIMIT_PCT}%")
    sys.exit(1 if failed else 0)


main()
