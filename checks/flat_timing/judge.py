#!/usr/bin/env python3
# Flat timing verdict

import argparse
import re
import sys
import tomllib
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
HELD = {"func": {"scan_en": "0", "test_mode": "0"}, "shift": {"test_mode": "1"}}
SCAN_PORT = re.compile(r"^scan_(in|out)\[")


class Verdict:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def judge(self, passed, text):
        self.checks += 1
        if not passed:
            self.failures.append(text)
        return passed


def configured_share(config, mode, port):
    """Outside share, in percent, of the sign-off configuration's entries that name the port in the mode."""
    shares = set()
    for entry in tomllib.loads(config.read_text()).get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if port in names and mode in entry.get("modes", [mode]):
            for key in ("input_pct", "output_pct"):
                if key in entry:
                    shares.add(float(entry[key][1]))
    if len(shares) != 1:
        raise ValueError(f"{config} gives {sorted(shares) or 'no'} outside shares for {port} in {mode}")
    return shares.pop()


def outside_share(config, sdc, mode):
    """Outside share of the period, in percent, from the sign-off configuration and the SDC."""
    share = configured_share(config, mode, "*")
    factors = re.findall(r"set budget \[expr \{([0-9.]+) \* \$core_period\}\]", sdc.read_text())
    if len(factors) != 1:
        raise ValueError(f"{sdc} has no single 'set budget [expr {{F * $core_period}}]' line")
    if abs(float(factors[0]) * 100.0 - share) > 1e-6:
        raise ValueError(f"{sdc} gives {float(factors[0]) * 100.0:g}% outside, {config} {share:g}%")
    return share


def scan_enable_share(config, sdc):
    """Outside share of the slice's scan_en in shift, in percent, from the SDC and the sign-off configuration."""
    factors = re.findall(r"set_input_delay \{\*\}\$outside -max \[expr \{([0-9.]+) \* \$core_period\}\] "
                         r"\[get_ports scan_en\]", sdc.read_text())
    if len(factors) != 1:
        raise ValueError(f"{sdc} has {len(factors)} lines 'set_input_delay {{*}}$outside -max "
                         "[expr {F * $core_period}] [get_ports scan_en]', not one")
    share = configured_share(config, "shift", "scan_en")
    if abs(float(factors[0]) * 100.0 - share) > 1e-6:
        raise ValueError(f"{sdc} gives scan_en {float(factors[0]) * 100.0:g}% outside, {config} {share:g}%")
    return share


def read_session(path):
    """The figures of one session report, or None when it is missing or cut short."""
    if not path.is_file():
        return None
    session = {"link": {}, "reference": {}, "ports": [], "case": {}, "fanout": {}}
    complete = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "session":
            session["mode"] = words[2]
            session["corner"] = words[4]
        elif words[0] == "link":
            session["link"][words[1]] = (words[2], int(words[3]))
        elif words[0] == "clocks":
            session["clocks"] = words[1]
            session["period"] = float(words[3])
        elif words[0] == "unannotated":
            session["unannotated"] = int(words[1])
        elif words[0] == "scan_in_cut":
            session["scan_in_cut"] = (int(words[2]), int(words[4]))
        elif words[0] in ("setup", "hold"):
            session[words[0]] = (float(words[2]), float(words[4]))
        elif words[0] == "unconstrained":
            session["unconstrained"] = int(words[1])
        elif words[0] == "bounded_asynchronous":
            session["bounded"] = words[2:]
        elif words[0] == "case":
            session["case"][(words[1], words[2])] = words[3]
        elif words[0] == "fanout":
            fields = dict(zip(words[3::2], words[4::2]))
            session["fanout"][words[1]] = {
                "endpoints": int(fields["endpoints"]), "pins": fields["pins"],
                "latest": None if fields["latest_ps"] == "none" else float(fields["latest_ps"]),
                "latest_pin": fields["latest_pin"]}
        elif words[0] == "reference":
            session["reference"][words[1]] = float(words[5])
        elif words[0] == "port":
            port = {"slice": words[1], "name": words[2], "direction": words[3]}
            if words[4] != "none":
                fields = dict(zip(words[4::2], words[5::2]))
                port["setup"] = float(fields["setup_ps"])
                port["hold"] = None if fields["hold_ps"] == "none" else float(fields["hold_ps"])
                port["arrival"] = float(fields["split_arrival_ps"])
                port["split"] = fields["split_pin"]
            session["ports"].append(port)
        elif words[0] == "end":
            complete = True
    needed = ("mode", "corner", "clocks", "period", "unannotated", "scan_in_cut", "setup", "hold",
              "unconstrained")
    if not complete or any(key not in session for key in needed):
        return None
    return session


def port_budget(port, period, reference, share):
    """Delay outside and inside the slice on the worst setup path through the port, and both budgets."""
    used = period - port["setup"]
    if port["direction"] == "input":
        outside = port["arrival"] - reference
        inside = used - outside
    else:
        inside = port["arrival"] - reference
        outside = used - inside
    return outside, period * share / 100.0, inside, period * (100.0 - share) / 100.0


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True, type=Path)
    parser.add_argument("--config", type=Path, default=Path("signoff/hre_slice.toml"))
    parser.add_argument("--sdc", type=Path, default=Path("constraints/hre_slice.sdc"))
    parser.add_argument("--budget-pct", type=float, default=None)
    parser.add_argument("--scan-enable-pct", type=float, default=None)
    parser.add_argument("--ports-out", type=Path, required=True)
    parser.add_argument("--shown-failures", type=int, default=12)
    parser.add_argument("--label", default="clean case")
    arguments = parser.parse_args()
    verdict = Verdict()
    port_lines = []
    table = []
    budget_lines = []
    notes = []

    if arguments.budget_pct is not None:
        print(f"flat-timing: fault: the outside share is set to {arguments.budget_pct:g}% of the period")
    if arguments.scan_enable_pct is not None:
        print(f"flat-timing: fault: the outside share of the slices' scan_en in shift is set to "
              f"{arguments.scan_enable_pct:g}% of the period")
    for path in arguments.reports:
        session = read_session(path)
        if not verdict.judge(session is not None, f"{path}: report missing or cut short"):
            table.append((path.stem.replace("_", " "), "no report", "", "", "", "", "", "FAIL"))
            continue
        mode = session["mode"]
        corner = session["corner"]
        label = f"{mode} {corner}"
        failures_before = len(verdict.failures)

        # Find the budget rule of the mode
        try:
            share = outside_share(arguments.config, arguments.sdc, mode)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            verdict.judge(False, f"{label}: budget rule unread: {error}")
            share = None
        if share is not None and arguments.budget_pct is not None:
            share = arguments.budget_pct
        scan_share = None
        if mode == "shift":
            try:
                scan_share = scan_enable_share(arguments.config, arguments.sdc)
            except (OSError, ValueError) as error:
                verdict.judge(False, f"{label}: scan_en budget rule unread: {error}")
            if scan_share is not None and arguments.scan_enable_pct is not None:
                scan_share = arguments.scan_enable_pct

        # Judge the session as a whole
        links = session["link"]
        counts = {links[slice][1] for slice in SLICES if slice in links}
        linked = all(slice in links and links[slice][0] == "hre_slice" for slice in SLICES)
        verdict.judge(linked and len(counts) == 1 and counts.pop() > 0,
                      f"{label}: the four slices are not all linked to one hre_slice netlist: {links}")
        verdict.judge(session["unannotated"] == 0,
                      f"{label}: {session['unannotated']} drivers of loaded nets without parasitics")
        cut_ports, cut_pins = session["scan_in_cut"]
        verdict.judge(mode == "func" or cut_ports == 0,
                      f"{label}: {cut_ports} scan inputs cut outside func")
        if cut_ports:
            notes.append(f"{label}: {cut_ports} scan inputs cut from the {cut_pins} SI pins they reach, "
                         "each SE held at 0")
        verdict.judge(session["unconstrained"] == 0,
                      f"{label}: {session['unconstrained']} unconstrained endpoints")
        if session.get("bounded"):
            notes.append(f"{label}: {len(session['bounded'])} endpoints reached only from an asynchronous input, "
                         f"each within its maximum delay: {', '.join(session['bounded'])}")
        setup_wns, setup_tns = session["setup"]
        hold_wns, hold_tns = session["hold"]
        verdict.judge(setup_wns >= 0.0, f"{label}: setup WNS {setup_wns:.2f} ps, TNS {setup_tns:.2f} ps")
        verdict.judge(hold_wns >= 0.0, f"{label}: hold WNS {hold_wns:.2f} ps, TNS {hold_tns:.2f} ps")

        # Check which test controls the mode holds
        # A held control must carry its value to every cell that it drives, at the top and in each slice, and a
        # released one must be free wherever it has a load. The slice leaves test_mode without a load.
        held = HELD.get(mode, {})
        for name in ("scan_en", "test_mode"):
            expected = held.get(name, "X")
            for level in ["top"] + SLICES:
                value = session["case"].get((level, name), "missing")
                allowed = {expected} if level == "top" or name == "scan_en" else {expected, "none"}
                verdict.judge(value in allowed, f"{label}: {level} {name} is {value} under case analysis, "
                              f"not {expected}")

        # Check that the scan enable reaches its pins in every slice
        if mode == "shift":
            for slice_name in SLICES:
                fanout = session["fanout"].get(slice_name)
                reached = fanout is not None and fanout["latest"] is not None and fanout["endpoints"] > 0
                verdict.judge(reached, f"{label}: {slice_name}/scan_en reaches no timed SE or TE pin "
                              f"({'no record' if fanout is None else fanout['pins']})")
            arrivals = {port["slice"]: port["arrival"] for port in session["ports"]
                        if port["name"] == "scan_en" and "arrival" in port}
            spans = [(fanout["latest"] - arrivals[slice_name], slice_name, fanout)
                     for slice_name, fanout in session["fanout"].items()
                     if fanout["latest"] is not None and slice_name in arrivals]
            if spans:
                span, slice_name, fanout = max(spans, key=lambda item: item[0])
                notes.append(f"{label}: {slice_name}/scan_en reaches {fanout['endpoints']} endpoints "
                             f"({fanout['pins']}), the latest SE or TE pin {span:.1f} ps after the slice pin "
                             f"({fanout['latest_pin']})")

        # Judge every slice port of the mode
        judged = [port for port in session["ports"]
                  if port["name"] != "clk_core" and port["name"] not in held
                  and (mode == "shift" or not SCAN_PORT.match(port["name"]))]
        verdict.judge(len(judged) > 0, f"{label}: no slice port found")
        worst_slack = None
        worst_by_bus = {}
        for port in judged:
            name = f"{port['slice']}/{port['name']}"
            if "setup" not in port:
                verdict.judge(False, f"{label}: port {name}: no timed path")
                port_lines.append(f"{label} {name}: no timed path")
                continue
            port_share = scan_share if port["name"] == "scan_en" else share
            if port_share is None:
                verdict.judge(False, f"{label}: port {name}: no budget rule")
                continue
            if port["slice"] not in session["reference"]:
                verdict.judge(False, f"{label}: port {name}: no clock reference for {port['slice']}")
                continue
            reference = session["reference"][port["slice"]]
            outside, outside_budget, inside, inside_budget = port_budget(port, session["period"], reference,
                                                                         port_share)
            hold = port["hold"]
            line = (f"port budget: {name} outside {outside:.1f} ps of {outside_budget:.1f}, "
                    f"inside {inside:.1f} ps of {inside_budget:.1f}, "
                    f"setup slack {port['setup']:.1f} ps, hold slack "
                    + ("none" if hold is None else f"{hold:.1f} ps"))
            passed = (port["setup"] >= 0.0 and (hold is None or hold >= 0.0)
                      and outside <= outside_budget and inside <= inside_budget)
            verdict.judge(passed, f"{label}: {line}")
            port_lines.append(f"{label} {line}" + ("" if passed else "  FAIL"))
            worst_slack = port["setup"] if worst_slack is None else min(worst_slack, port["setup"])
            use = (not passed, max(outside / max(outside_budget, 1e-9), inside / max(inside_budget, 1e-9)))
            group = bus(port["name"])
            if group not in worst_by_bus or use > worst_by_bus[group][0]:
                worst_by_bus[group] = (use, line, passed)
        for group in sorted(worst_by_bus):
            use, line, passed = worst_by_bus[group]
            budget_lines.append(f"  {label} {'pass' if passed else 'FAIL'} {line}")

        result = "pass" if len(verdict.failures) == failures_before else "FAIL"
        table.append((label, f"{setup_wns:.2f}", f"{setup_tns:.2f}", f"{hold_wns:.2f}", f"{hold_tns:.2f}",
                      str(len(judged)), "none" if worst_slack is None else f"{worst_slack:.2f}", result))

    # Print the table and the worst bit of every bus
    header = ("mode corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "slice ports",
              "worst port setup ps", "result")
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    for row in [header] + table:
        print("flat-timing: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for note in notes:
        print(f"flat-timing: note: {note}")
    print("flat-timing: worst bit of each slice bus, over the four copies (the share used most):")
    for line in budget_lines:
        print("flat-timing:" + line)
    arguments.ports_out.write_text("\n".join(port_lines) + "\n")
    print(f"flat-timing: every port's line is in {arguments.ports_out}")

    # Show the failures
    for text in verdict.failures[:arguments.shown_failures]:
        print(f"flat-timing: FAIL {text}")
    if len(verdict.failures) > arguments.shown_failures:
        print(f"flat-timing: ... and {len(verdict.failures) - arguments.shown_failures} more failures")
    print(f"flat-timing: {arguments.label}: {verdict.checks} checks, {len(verdict.failures)} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
