#!/usr/bin/env python3
import argparse
import json

from check_common import Failure, main_guard, need

# Static drop scales with current, so the 3% at 1.25 times full load is 2.4%
# at the full load that sign-off simulates.
FULL_LOAD_LIMIT_PCT = 2.4
SCALE = 1.25


def level_drop(path):
    try:
        report = json.loads(need(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot read ({error})")
    if "ir" in report.get("not_run", []):
        raise Failure(f"{path}: the run left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: ir check ended as {check.get('status')}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure ir_drop_pct")
    return float(value), report.get("name", path)


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level, top first")
    args = parser.parse_args()

    total = 0.0
    for path in args.reports:
        value, name = level_drop(path)
        results.figure(f"ir_drop_pct_{name}", value)
        total += value
    results.figure("ir_drop_pct_sum", total)
    results.figure("ir_drop_pct_sum_at_1p25", SCALE * total)
    results.check(total <= FULL_LOAD_LIMIT_PCT,
                  f"sum of the levels' static drops {total:.3f}% at full load (at most {FULL_LOAD_LIMIT_PCT}%, "
                  f"{SCALE * total:.3f}% of 3% at {SCALE} times)")


if __name__ == "__main__":
    main_guard("check_ir_sum", body)
