#!/usr/bin/env python3
# IR-drop split between the levels

import argparse
import json
import sys
import tomllib
from pathlib import Path


def level_limit(path):
    """The level's ir_drop_pct from its limits file."""
    limits = tomllib.loads(path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def drop(path, name):
    """The ir_drop_pct figure of a sign-off report, with where it was found."""
    report = json.loads(path.read_text())
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {name}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check was not run")
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        figures = ((report.get("checks") or {}).get("ir") or {}).get("figures") or {}
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ValueError(f"{path} holds no ir_drop_pct figure")
    return float(value), report.get("verdict", "unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-slice", type=Path, required=True)
    parser.add_argument("--report-top", type=Path, required=True)
    parser.add_argument("--limits-slice", type=Path, default=Path("signoff/hre_slice.limits.toml"))
    parser.add_argument("--limits-top", type=Path, default=Path("signoff/hre.limits.toml"))
    parser.add_argument("--total", type=float, required=True)
    parser.add_argument("--name-slice", default="hre_slice", help="configuration name in the slice report")
    parser.add_argument("--name-top", default="hre", help="configuration name in the top report")
    arguments = parser.parse_args()
    checks = 0
    failures = []
    drops = {}

    # Read each level's figure and limit
    rows = []
    levels = (("hre_slice", arguments.name_slice, arguments.report_slice, arguments.limits_slice),
              ("hre", arguments.name_top, arguments.report_top, arguments.limits_top))
    for name, configuration, report, limits in levels:
        checks += 1
        try:
            limit = level_limit(limits)
            value, verdict = drop(report, configuration)
        except (OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{name}: {error}")
            rows.append((name, str(report), "none", "", "FAIL"))
            continue
        drops[name] = value
        passed = value <= limit
        if not passed:
            failures.append(f"{name}: {value:.3f}% over its {limit:g}%")
        rows.append((name, f"{report} ({verdict})", f"{value:.3f}%", f"{limit:g}%", "pass" if passed else "FAIL"))

    # Add the drops of both levels
    checks += 1
    if len(drops) == 2:
        total = drops["hre_slice"] + drops["hre"]
        passed = total <= arguments.total
        if not passed:
            failures.append(f"slice and top together {total:.3f}%, over {arguments.total:g}%")
        rows.append(("both levels", "sum", f"{total:.3f}%", f"{arguments.total:g}%", "pass" if passed else "FAIL"))
    else:
        failures.append("the sum needs both figures")
        rows.append(("both levels", "sum", "none", f"{arguments.total:g}%", "FAIL"))

    header = ("level", "report", "ir_drop_pct", "limit", "result")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("ir-split: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for text in failures:
        print(f"ir-split: FAIL {text}")
    print(f"ir-split: {checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
