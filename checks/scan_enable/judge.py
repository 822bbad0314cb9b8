#!/usr/bin/env python3
# Scan enable tree against its limits

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

GROUPS = {"se": "SE pins", "te": "clock gate SE pins", "slice": "slice scan_en pins", "other": "other loads"}


def fields(words):
    """Pairs of key and value after the first word of a report line."""
    return dict(zip(words[1::2], words[2::2]))


def read_report(path):
    """One session's figures, or an error text."""
    if not path.is_file():
        return None, f"no report {path}"
    session = {"cells": Counter(), "sinks": {}, "other": [], "nets": [], "arrival": {}, "paths": [], "slices": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "session":
                session.update(fields(words))
            elif kind == "port":
                session["port"] = {key: float(value) for key, value in fields(words[1:]).items()}
            elif kind == "cell":
                session["cells"][words[1]] = int(words[2])
            elif kind == "buffers":
                session["buffers"] = int(words[1])
            elif kind == "sinks":
                session["sinks"][words[1]] = int(words[2])
            elif kind == "other":
                session["other"].append(" ".join(words[1:]))
            elif kind == "net":
                net = fields(words[1:])
                net["name"] = words[1]
                session["nets"].append(net)
            elif kind == "level":
                session["level_pins"] = {key: int(value) for key, value in fields(words).items()}
            elif kind == "unannotated":
                session["unannotated"] = int(words[1])
            elif kind == "arrival":
                session["arrival"][words[1]] = fields(words[1:])
            elif kind == "path":
                if words[2] == "none":
                    session["paths"].append({"side": words[1], "clock": "none", "slack_ps": None})
                else:
                    path_fields = fields(words[1:])
                    path_fields["side"] = words[1]
                    path_fields["slack_ps"] = float(path_fields["slack_ps"])
                    session["paths"].append(path_fields)
            elif kind == "slice":
                slice_fields = fields(words[1:])
                slice_fields["pin"] = words[1]
                session["slices"].append(slice_fields)
            elif kind == "end":
                ended = True
            else:
                return None, f"{path}:{number}: unknown line {line!r}"
        except (IndexError, ValueError, KeyError) as error:
            return None, f"{path}:{number}: unreadable line {line!r} ({error})"
    if not ended:
        return None, f"{path} ends early"
    for key in ("corner", "port", "buffers", "level_pins", "unannotated"):
        if key not in session:
            return None, f"{path} has no {key} line"
    return session, None


def sdc_limits(path):
    """The SDC's set_max_transition (ps) and set_max_fanout."""
    text = path.read_text()
    slew = re.search(r"^\s*set_max_transition\s+([0-9.]+)\s", text, re.MULTILINE)
    fanout = re.search(r"^\s*set_max_fanout\s+([0-9]+)\s", text, re.MULTILINE)
    if not slew or not fanout:
        raise ValueError(f"{path} sets no max transition or max fanout")
    return float(slew.group(1)), int(fanout.group(1))


def number(value):
    return None if value in (None, "none") else float(value)


def tighter(*limits):
    known = [limit for limit in limits if limit is not None]
    return min(known) if known else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--reports", type=Path, nargs="+", required=True)
    parser.add_argument("--slew-limit-ps", type=float, help="tighter slew limit than the SDC's")
    parser.add_argument("--fanout-limit", type=int, help="tighter fanout limit than the SDC's")
    parser.add_argument("--cap-limit-ff", type=float, help="capacitance limit over Liberty's")
    arguments = parser.parse_args()
    checks = 0
    failures = []

    def judge(passed, text):
        nonlocal checks
        checks += 1
        if not passed:
            failures.append(text)

    # Read the limits and the sessions
    try:
        sdc_slew, sdc_fanout = sdc_limits(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"scan-enable: FAIL {error}")
        print("scan-enable: 1 checks, 1 failed")
        return 1
    slew_cap = tighter(sdc_slew, arguments.slew_limit_ps)
    fanout_cap = tighter(sdc_fanout, arguments.fanout_limit)
    print(f"scan-enable: {arguments.label}: limits slew {slew_cap:g} ps, fanout {fanout_cap},"
          f" capacitance Liberty's{'' if arguments.cap_limit_ff is None else f' or {arguments.cap_limit_ff:g} fF'}"
          f" (SDC: {sdc_slew:g} ps, {sdc_fanout})")
    sessions = []
    for path in arguments.reports:
        session, error = read_report(path)
        judge(session is not None, error or "")
        if session is not None:
            sessions.append(session)
    if not sessions:
        for text in failures:
            print(f"scan-enable: FAIL {text}")
        print(f"scan-enable: {checks} checks, {len(failures)} failed")
        return 1

    rows = []
    notes = []
    for session in sessions:
        corner = session["corner"]
        port_early = session["port"]["early_ps"]
        port_late = session["port"]["late_ps"]

        # Judge the tree's nets
        worst_slew = worst_cap = worst_fanout = None
        for net in session["nets"]:
            slew = float(net["slew_ps"])
            limit = tighter(number(net["slew_limit_ps"]), slew_cap)
            if worst_slew is None or slew - limit > worst_slew[0] - worst_slew[1]:
                worst_slew = (slew, limit, net["slew_pin"])
            cap = number(net["cap_ff"])
            cap_limit = tighter(number(net["cap_limit_ff"]), arguments.cap_limit_ff)
            if cap is not None and cap_limit is not None:
                if worst_cap is None or cap / cap_limit > worst_cap[0] / worst_cap[1]:
                    worst_cap = (cap, cap_limit, net["cap_pin"])
            fanout = int(net["fanout"])
            fanout_limit = tighter(number(net["fanout_limit"]), fanout_cap)
            if worst_fanout is None or fanout - fanout_limit > worst_fanout[0] - worst_fanout[1]:
                worst_fanout = (fanout, int(fanout_limit), net["name"])
        judge(worst_slew is not None and worst_slew[0] <= worst_slew[1],
              f"{corner}: slew {worst_slew[0]:.1f} ps at {worst_slew[2]}, over {worst_slew[1]:g} ps"
              if worst_slew else f"{corner}: no net of the tree was checked")
        judge(worst_cap is not None and worst_cap[0] <= worst_cap[1],
              f"{corner}: capacitance {worst_cap[0]:.2f} fF at {worst_cap[2]}, over {worst_cap[1]:g} fF"
              if worst_cap else f"{corner}: no capacitance of the tree was checked")
        judge(worst_fanout is not None and worst_fanout[0] <= worst_fanout[1],
              f"{corner}: fanout {worst_fanout[0]} on {worst_fanout[2]}, over {worst_fanout[1]}"
              if worst_fanout else f"{corner}: no fanout of the tree was checked")
        judge(session["unannotated"] == 0, f"{corner}: {session['unannotated']} drivers of the tree have no parasitics")

        # Judge the ends of the tree
        for group in ("se", "te"):
            reached = session["sinks"].get(group, 0)
            present = session["level_pins"][group]
            judge(reached > 0 and reached == present,
                  f"{corner}: the tree reaches {reached} of the level's {present} {GROUPS[group]}")
            arrival = session["arrival"].get(group)
            if arrival is None:
                continue
            for side in ("setup", "hold"):
                untimed = int(arrival[f"untimed_{side}"])
                judge(untimed == 0, f"{corner}: {untimed} {GROUPS[group]} have no {side} check")
            crossing = int(arrival["crossing_hold"])
            if crossing:
                notes.append(f"scan-enable: {corner} {crossing} {GROUPS[group]} of other clocks than clk_core have"
                             " no hold check, as crossings")
        for path in session["paths"]:
            side = path["side"]
            if path["slack_ps"] is None:
                judge(False, f"{corner}: scan_en has no {side} path")
                continue
            judge(path["slack_ps"] >= 0, f"{corner}: {side} {path['slack_ps']:.2f} ps from scan_en to"
                  f" {path['endpoint']} ({path['clock']})")
        for side in ("setup", "hold"):
            judge(any(path["side"] == side for path in session["paths"]), f"{corner}: no {side} path read")
        for pin in session["slices"]:
            latest = float(pin["latest_ps"])
            limit = float(pin["limit_ps"])
            judge(latest <= limit, f"{corner}: scan_en reaches {pin['pin']} at {latest:.1f} ps, after the slice's"
                  f" outside share ends at {limit:.1f} ps")

        # Gather the corner's figures
        def group_figures(group):
            arrival = session["arrival"].get(group)
            if arrival is None:
                return "-", "-"
            early = float(arrival["earliest_ps"])
            late = float(arrival["latest_ps"])
            return f"{early - port_early:.1f}", f"{late - port_late:.1f}"

        setup = min((path["slack_ps"] for path in session["paths"]
                     if path["side"] == "setup" and path["slack_ps"] is not None), default=None)
        hold = min((path["slack_ps"] for path in session["paths"]
                    if path["side"] == "hold" and path["slack_ps"] is not None), default=None)
        if worst_slew and worst_cap and worst_fanout:
            notes.append(f"scan-enable: {corner} worst slew {worst_slew[0]:.1f} ps at {worst_slew[2]},"
                         f" capacitance {worst_cap[0]:.2f} fF at {worst_cap[2]}, fanout {worst_fanout[0]}"
                         f" on {worst_fanout[2]}")
        rows.append((corner, str(session["buffers"]),
                     f"{worst_slew[0]:.1f}" if worst_slew else "-",
                     f"{worst_cap[0]:.1f}/{worst_cap[1]:g}" if worst_cap else "-",
                     f"{worst_fanout[0]}" if worst_fanout else "-",
                     *group_figures("se"), *group_figures("te"), *group_figures("slice"),
                     "-" if setup is None else f"{setup:.1f}", "-" if hold is None else f"{hold:.1f}"))

    # Compare the tree at both corners
    if len(sessions) > 1:
        shapes = {(session["buffers"], tuple(sorted(session["sinks"].items()))) for session in sessions}
        judge(len(shapes) == 1, "the tree differs between the corners")

    # Print the table, the tree and the verdict
    first = sessions[0]
    print(f"scan-enable: {arguments.label}: {first['buffers']} cells in the tree: "
          + ", ".join(f"{count} {master}" for master, count in sorted(first["cells"].items())))
    print(f"scan-enable: {arguments.label}: ends: "
          + ", ".join(f"{first['sinks'].get(group, 0)} {text}" for group, text in GROUPS.items()))
    if first["other"]:
        masters = Counter(text.split()[-1] for text in first["other"])
        print(f"scan-enable: {arguments.label}: other loads: "
              + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    header = ("corner", "cells", "slew ps", "cap fF", "fanout", "SE first", "SE last", "TE first", "TE last",
              "slice first", "slice last", "setup ps", "hold ps")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"scan-enable: {arguments.label}: arrivals in ps after the scan_en pin, slack of every scan_en path")
    for row in [header] + rows:
        print("scan-enable: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for line in notes:
        print(line)
    for session in sessions:
        for group, arrival in sorted(session["arrival"].items()):
            print(f"scan-enable: {session['corner']} {GROUPS[group]}: first {arrival['earliest_pin']} at"
                  f" {float(arrival['earliest_ps']):.1f} ps, last {arrival['latest_pin']} at"
                  f" {float(arrival['latest_ps']):.1f} ps after the clk_core edge")
        for path in session["paths"]:
            if path["slack_ps"] is not None:
                print(f"scan-enable: {session['corner']} {path['side']} {path['slack_ps']:.2f} ps to"
                      f" {path['endpoint']} ({path['clock']})")
        for pin in session["slices"]:
            latest = float(pin["latest_ps"])
            limit = float(pin["limit_ps"])
            print(f"scan-enable: {session['corner']} {pin['pin']}: last at {latest:.1f} ps, the slice's outside"
                  f" share ends at {limit:.1f} ps ({limit - latest:.1f} ps to spare)")
    for text in failures:
        print(f"scan-enable: FAIL {text}")
    print(f"scan-enable: {checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
