#!/usr/bin/env python3
# Port budget table

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
HELD = {"func": {"scan_en", "test_mode"}, "shift": {"test_mode"}}


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def held(name, mode):
    return name in HELD[mode]


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def slice_group(name):
    for pattern, group in [("rx_", "stream"), ("tx_tready", "tx_tready"), ("tx_", "reply"), ("mgmt_req_", "management"),
                           ("mgmt_rsp_", "management"), ("rst_core_n", "reset"), ("scan_in", "scan"),
                           ("scan_out", "scan"), ("scan_en", "test"), ("test_mode", "test"), ("clk_core", "clock")]:
        if name.startswith(pattern):
            return group
    raise ValueError(f"no interface for slice port {name}")


def sdc_shares(slice_sdc, top_sdc):
    """Periods of each mode and the outside shares, as the two SDC files set them."""
    def number(pattern, text, path):
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise ValueError(f"{path}: expected one match of {pattern!r}, found {len(found)}")
        return float(found[0])

    slice_text = slice_sdc.read_text()
    top_text = top_sdc.read_text()
    shares = {
        "slice": number(r"set budget \[expr \{([0-9.]+) \* \$core_period\}\]", slice_text, slice_sdc),
        "core": number(r"set core_budget \[expr \{([0-9.]+) \* \$core_period\}\]", top_text, top_sdc),
        "reg": number(r"set reg_budget \[expr \{([0-9.]+) \* \$reg_period\}\]", top_text, top_sdc),
        "slice_scan_enable": number(r"set_input_delay \{\*\}\$outside -max \[expr \{([0-9.]+) \* \$core_period\}\] "
                                    r"\[get_ports scan_en\]", slice_text, slice_sdc),
        "core_scan_enable": number(r"set_input_delay \{\*\}\$core_outside -max \[expr \{([0-9.]+) \* \$core_period\}\] "
                                   r"\[get_ports scan_en\]", top_text, top_sdc),
    }
    # Inputs that func bounds by a maximum delay of one period, with no input delay, are asynchronous there
    shares["asynchronous"] = set(re.findall(
        r"set_max_delay \$core_period -ignore_clock_latency -from \[get_ports (\w+)\]", top_text))
    periods = {}
    for mode in MODES:
        block = re.search(mode + r"\s*\{([^}]*)\}", top_text)
        if not block:
            raise ValueError(f"{top_sdc}: no {mode} block")
        periods[mode] = {
            "clk_core": number(r"set core_period ([0-9.]+)", block.group(1), top_sdc),
            "clk_reg": number(r"set reg_period ([0-9.]+)", block.group(1), top_sdc),
        }
        slice_block = re.search(mode + r"\s*\{([^}]*)\}", slice_text)
        if not slice_block or number(r"set core_period ([0-9.]+)", slice_block.group(1), slice_sdc) \
                != periods[mode]["clk_core"]:
            raise ValueError(f"{slice_sdc} and {top_sdc} give different core periods in {mode}")
    return shares, periods


def read_session(path):
    """Figures of one flat timing session, or None when the report is missing or cut short."""
    if not path.is_file():
        return None
    session = {"ports": {}, "untimed": {}, "top": {}, "reference": {}, "clock": {}, "entry": {}, "counts": {},
               "fanout": {}}
    complete = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "session":
            session["mode"], session["corner"] = words[2], words[4]
        elif kind == "clocks":
            session["period"] = float(words[3])
        elif kind == "reference":
            session["reference"][words[1]] = float(words[5])
        elif kind == "port" and words[4] == "none":
            session["untimed"][(words[1], words[2])] = words[3]
        elif kind == "port":
            fields = dict(zip(words[4::2], words[5::2]))
            session["ports"][(words[1], words[2])] = {
                "direction": words[3],
                "setup": float(fields["setup_ps"]),
                "hold": None if fields["hold_ps"] == "none" else float(fields["hold_ps"]),
                "arrival": float(fields["split_arrival_ps"]),
                "stage": fields.get("stage", "unknown"),
            }
        elif kind == "top_port":
            fields = dict(zip(words[3::2], words[4::2]))
            session["top"][words[1]] = {
                "direction": words[2],
                "setup": None if fields["setup_ps"] == "none" else float(fields["setup_ps"]),
                "hold": None if fields["hold_ps"] == "none" else float(fields["hold_ps"]),
            }
        elif kind == "fanout":
            fields = dict(zip(words[3::2], words[4::2]))
            session["fanout"][words[1]] = {
                "endpoints": int(fields["endpoints"]), "pins": fields["pins"],
                "latest": None if fields["latest_ps"] == "none" else float(fields["latest_ps"])}
        elif kind == "entry":
            session["entry"][words[1]] = (float(words[5]), float(words[7]))
        elif kind == "clock" and len(words) > 5 and words[4] == "registers":
            fields = dict(zip(words[4::2], words[5::2]))
            if int(fields["registers"]):
                session["clock"][(words[1], words[2], words[3])] = {
                    key: float(fields[key]) for key in ("early_ps", "late_ps", "mean_ps")}
                session["counts"][(words[1], words[2], words[3])] = int(fields["registers"])
        elif kind == "end":
            complete = True
    if not complete or "mode" not in session or "period" not in session or not session["ports"]:
        return None
    return session


def read_routes(path):
    """{(slice, port): route length in um on the top}."""
    routes = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        slice_name, port, length = line.split()
        routes[(slice_name, port)] = float(length)
    return routes


def clock_group(group):
    return {"stream": "stream", "reply": "reply", "tx_tready": "tx_tready", "reset": "reset",
            "scan": None, "management": None}.get(group)


def scan_enable_note(sessions):
    """The table's note on the test controls, with the reach of the slice's scan_en tree at SS."""
    fanouts = sessions[("shift", "SS")]["fanout"]
    arrivals = {slice_name: port["arrival"] for (slice_name, name), port in sessions[("shift", "SS")]["ports"].items()
                if name == "scan_en"}
    spans = [fanouts[slice_name]["latest"] - arrivals[slice_name] for slice_name in SLICES
             if slice_name in fanouts and fanouts[slice_name]["latest"] is not None and slice_name in arrivals]
    if len(spans) != len(SLICES):
        raise ValueError("the shift SS report does not follow scan_en to its pins in every slice")
    reach = sorted({f"{fanouts[slice_name]['endpoints']} endpoints ({fanouts[slice_name]['pins']})"
                    for slice_name in SLICES})
    return ("# test_mode is held by case analysis in both modes and scan_en in func. In shift scan_en is timed. "
            "At the slice, used_outside is its arrival at the first cell inside, and used_inside the rest of its "
            "worst setup path from there, to any endpoint of the slice's scan_en tree, with that endpoint's setup "
            f"time and clock arrival. Each copy's tree reaches {' or '.join(reach)}, and its latest SE or TE "
            f"arrival at SS comes {min(spans):.1f} to {max(spans):.1f} ps after the slice pin. At the top, "
            "used_outside is the tester's share and used_inside the rest of the worst setup path from the pin, "
            "through the top's tree and a slice's.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=Path, help="folder of the flat timing reports")
    parser.add_argument("--routes", required=True, type=Path, help="route lengths of the slice ports on the top")
    parser.add_argument("--slice-sdc", type=Path, default=Path("constraints/hre_slice.sdc"))
    parser.add_argument("--top-sdc", type=Path, default=Path("constraints/hre.sdc"))
    parser.add_argument("--out", required=True, type=Path, help="table to write")
    parser.add_argument("--slice-share", type=float, help="outside share of a slice port, in place of the SDC's")
    parser.add_argument("--scan-enable-share", type=float,
                        help="outside share of the slice's scan_en in shift, in place of the SDC's")
    parser.add_argument("--source", default="", help="runs that the figures come from, for the table's head")
    arguments = parser.parse_args()
    failures = []

    # Read the rules, the layouts and the timing
    try:
        shares, periods = sdc_shares(arguments.slice_sdc, arguments.top_sdc)
    except (OSError, ValueError) as error:
        print(f"budgets: FAIL budget rules unread: {error}")
        return 1
    if arguments.slice_share is not None:
        print(f"budgets: fault: slice ports get {arguments.slice_share:g} of the period outside")
        shares["slice"] = arguments.slice_share
    if arguments.scan_enable_share is not None:
        print(f"budgets: fault: the slice's scan_en gets {arguments.scan_enable_share:g} of the period outside")
        shares["slice_scan_enable"] = arguments.scan_enable_share
    print(f"budgets: slice ports {shares['slice'] * 100:g}% outside, top core ports {shares['core'] * 100:g}%, "
          f"register port {shares['reg'] * 100:g}%; scan_en in shift {shares['slice_scan_enable'] * 100:g}% "
          f"outside the slice, {shares['core_scan_enable'] * 100:g}% outside the top")
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = arguments.flat / f"{mode}_{corner}.txt"
            session = read_session(path)
            if session is None:
                failures.append(f"{path}: flat timing report missing or cut short")
                continue
            if (session["mode"], session["corner"]) != (mode, corner):
                failures.append(f"{path}: holds {session['mode']} {session['corner']}")
                continue
            sessions[(mode, corner)] = session
    print(f"budgets: read {len(sessions)} of {len(MODES) * len(CORNERS)} flat timing sessions from {arguments.flat}")
    try:
        routes = read_routes(arguments.routes)
    except (OSError, ValueError) as error:
        failures.append(f"route lengths unread: {error}")
        routes = {}
    print(f"budgets: read {len(routes)} route lengths from {arguments.routes}")
    if len(sessions) != len(MODES) * len(CORNERS):
        for text in failures:
            print(f"budgets: FAIL {text}")
        print(f"budgets: {len(failures)} failures")
        return 1

    # Find how far the flat run moves the top's budget reference
    # The top's SDC counts its budgets from the mean clock arrival at the registers. Timed flat, that mean
    # takes in the slices' registers too, where the top's own sign-off leaves the slices out, so the top's
    # port slacks are moved back to the mean of the top's own registers.
    shift_of = {}
    for key, session in sessions.items():
        total = 0
        weighted = 0.0
        for level in ["top"] + SLICES:
            count = session["counts"].get((level, "all", "absolute"), 0)
            if not count:
                failures.append(f"{key[0]} {key[1]}: no clock arrivals for {level}")
                continue
            total += count
            weighted += count * session["clock"][(level, "all", "absolute")]["mean_ps"]
        top_mean = session["clock"].get(("top", "all", "absolute"), {}).get("mean_ps")
        shift_of[key] = (top_mean - weighted / total) if total and top_mean is not None else 0.0
    print("budgets: flat reference of the top's budgets moved by "
          + ", ".join(f"{mode} {corner} {shift_of[(mode, corner)]:+.1f} ps" for mode in MODES for corner in CORNERS)
          + " to the mean of the top's own registers")

    # Judge every slice port, over the four copies
    any_session = sessions[("func", "SS")]
    names = sorted({name for (_, name) in list(any_session["ports"]) + list(any_session["untimed"])}, key=bit_key)
    slice_rows = []
    for name in names:
        group = slice_group(name)
        if (SLICES[0], name) in any_session["ports"]:
            direction = any_session["ports"][(SLICES[0], name)]["direction"]
        else:
            direction = any_session["untimed"][(SLICES[0], name)]
        if group in ("clock", "test"):
            latency = {}
            for corner in CORNERS:
                entries = [sessions[("func", corner)]["entry"].get(slice_name) for slice_name in SLICES]
                entries = [entry for entry in entries if entry]
                latency[corner] = (min(entry[0] for entry in entries), max(entry[1] for entry in entries)) \
                    if entries and group == "clock" else None
            held_modes = [mode for mode in MODES if held(name, mode)]
            both = group == "clock" or len(held_modes) == len(MODES)
            result = "clock"
            if group == "test":
                # Check that the held control is untimed in every copy and corner of its modes
                timed = [f"{slice_name} {mode} {corner}" for mode in held_modes for corner in CORNERS
                         for slice_name in SLICES if (slice_name, name) in sessions[(mode, corner)]["ports"]]
                result = "FAIL" if timed else "case analysis"
                if timed:
                    failures.append(f"slice {name}: timed where case analysis should hold it: {', '.join(timed)}")
            slice_rows.append({"port": name, "direction": direction, "interface": group, "clock": "clk_core",
                               "mode": "both" if both else " ".join(held_modes),
                               "outside_ps": None, "inside_ps": None, "stage": "-",
                               "route_um": None, "latency": latency, "used_outside_ps": None,
                               "used_inside_ps": None, "worst_copy": "-", "setup_ss_ps": None, "hold_ss_ps": None,
                               "hold_ff_ps": None, "result": result})
            if both:
                continue
        mode = "shift" if group in ("scan", "test") else "func"
        period = periods[mode]["clk_core"]
        outside_share = (shares["slice_scan_enable"] if name == "scan_en" else shares["slice"]) * period
        inside_share = period - outside_share
        setup = sessions[(mode, "SS")]
        worst = None
        stages = defaultdict(int)
        for slice_name in SLICES:
            port = setup["ports"].get((slice_name, name))
            if port is None:
                failures.append(f"{slice_name}/{name}: no timed path in {mode} SS")
                continue
            # Name the stage once for the four copies, which face ports 0 to 3
            stages[re.sub(r"g_slice\[\d+\]", "g_slice[s]", re.sub(r"g_port\[\d+\]", "g_port[p]", port["stage"]))] += 1
            reference = setup["reference"][slice_name]
            used = period - port["setup"]
            if direction == "input":
                outside = port["arrival"] - reference
                inside = used - outside
            else:
                inside = port["arrival"] - reference
                outside = used - inside
            use = max(outside / outside_share, inside / inside_share)
            if worst is None or use > worst[0]:
                worst = (use, slice_name, outside, inside, port["setup"])
        holds = {}
        for corner in ("SS", "FF"):
            values = [sessions[(mode, corner)]["ports"].get((slice_name, name), {}).get("hold")
                      for slice_name in SLICES]
            values = [value for value in values if value is not None]
            holds[corner] = min(values) if values else None
        lengths = [routes[(slice_name, name)] for slice_name in SLICES if (slice_name, name) in routes]
        latency = {corner: None for corner in CORNERS}
        clock_name = {"stream": "stream", "reply": "reply", "tx_tready": "tx_tready", "reset": "reset",
                      "scan": "scan_in" if direction == "input" else "scan_out",
                      "management": "mgmt_req" if direction == "input" else "mgmt_rsp", "test": None}[group]
        for corner in CORNERS if clock_name else []:
            found = [sessions[("func", corner)]["clock"].get((slice_name, clock_name, "inside"))
                     for slice_name in SLICES]
            found = [entry for entry in found if entry]
            latency[corner] = (min(entry["early_ps"] for entry in found), max(entry["late_ps"] for entry in found)) \
                if found else None
        if worst is None:
            continue
        use, worst_slice, outside, inside, setup_slack = worst
        passed = (setup_slack >= 0 and outside <= outside_share and inside <= inside_share
                  and all(value is None or value >= 0 for value in holds.values()) and len(lengths) == len(SLICES))
        if len(lengths) != len(SLICES):
            failures.append(f"{name}: route length missing for {len(SLICES) - len(lengths)} copies")
        if not passed:
            failures.append(f"slice {name} ({worst_slice}): outside {outside:.1f} of {outside_share:.1f} ps, "
                            f"inside {inside:.1f} of {inside_share:.1f} ps, setup slack {setup_slack:.1f} ps, "
                            f"hold slack {holds['SS']} ps at SS and {holds['FF']} ps at FF")
        slice_rows.append({
            "port": name, "direction": direction, "interface": group, "clock": "clk_core", "mode": mode,
            "outside_ps": outside_share, "inside_ps": inside_share,
            "stage": max(stages, key=stages.get) if stages else "none",
            "route_um": (min(lengths), max(lengths)) if lengths else None, "latency": latency,
            "used_outside_ps": outside, "used_inside_ps": inside, "worst_copy": worst_slice,
            "setup_ss_ps": setup_slack, "hold_ss_ps": holds["SS"], "hold_ff_ps": holds["FF"],
            "result": "pass" if passed else "FAIL"})

    # Judge the top's own ports
    top_rows = []
    top_names = sorted(any_session["top"], key=bit_key)
    for name in top_names:
        base = bus(name)
        index = bit_key(name)[1]
        if name in ("clk_core", "clk_reg"):
            top_rows.append({"port": name, "direction": "input", "interface": "clock", "clock": name,
                             "mode": "both", "outside_ps": None, "result": "clock"})
            continue
        if name in ("scan_en", "test_mode"):
            held_modes = [mode for mode in MODES if held(name, mode)]
            timed = [f"{mode} {corner}" for mode in held_modes for corner in CORNERS
                     if (sessions[(mode, corner)]["top"].get(name) or {}).get("setup") is not None]
            if timed:
                failures.append(f"top {name}: timed where case analysis should hold it: {', '.join(timed)}")
            top_rows.append({"port": name, "direction": "input", "interface": "test", "clock": "clk_core",
                             "mode": "both" if len(held_modes) == len(MODES) else " ".join(held_modes),
                             "outside_ps": None,
                             "result": "FAIL" if timed else "case analysis"})
            if len(held_modes) == len(MODES):
                continue
        register_side = base.startswith("reg_") or name == "rst_reg_n" or (base in ("scan_in", "scan_out")
                                                                           and index == 167)
        clock = "clk_reg" if register_side else "clk_core"
        share = shares["reg"] if register_side else shares["core"]
        if name == "scan_en":
            share = shares["core_scan_enable"]
        interface = ("register" if base.startswith("reg_") else "reset" if name.startswith("rst_")
                     else "test" if name == "scan_en" else "scan" if base.startswith("scan_") else "stream")
        mode = "shift" if interface in ("scan", "test") else "func"
        period = periods[mode][clock]
        direction = any_session["top"][name]["direction"]
        sign = -1.0 if direction == "input" else 1.0
        measured = {}
        for corner in ("SS", "FF"):
            top = sessions[(mode, corner)]["top"].get(name) or {}
            moved = shift_of[(mode, corner)]
            measured[corner] = {
                side: None if top.get(side) is None else top[side] + (sign if side == "setup" else -sign) * moved
                for side in ("setup", "hold")}
            measured[corner]["raw_setup"] = top.get("setup")
            measured[corner]["raw_hold"] = top.get("hold")
        setup_slack = measured["SS"]["setup"]
        holds = {corner: measured[corner]["hold"] for corner in ("SS", "FF")}
        # An asynchronous input has no outside share and no hold check, only its bound
        asynchronous = mode == "func" and name in shares["asynchronous"]
        passed = (setup_slack is not None and setup_slack >= 0
                  and (asynchronous or all(value is not None and value >= 0 for value in holds.values())))
        if not passed:
            failures.append(f"top {name}: setup slack {setup_slack} ps at SS, hold {holds['SS']} ps at SS and "
                            f"{holds['FF']} ps at FF ({mode})")
        # Split the worst scan_en path at the pin, because its outside is the tester's input delay alone
        used_outside = used_inside = None
        if name == "scan_en" and setup_slack is not None:
            used_outside = share * period
            used_inside = period - setup_slack - used_outside
        top_rows.append({"port": name, "direction": any_session["top"][name]["direction"], "interface": interface,
                         "clock": clock, "mode": mode, "outside_ps": None if asynchronous else share * period,
                         "inside_ps": period if asynchronous else period - share * period,
                         "used_outside_ps": used_outside,
                         "used_inside_ps": used_inside, "setup_ss_ps": setup_slack,
                         "hold_ss_ps": holds["SS"], "hold_ff_ps": holds["FF"],
                         "raw": (measured["SS"]["raw_setup"], measured["SS"]["raw_hold"], measured["FF"]["raw_hold"]),
                         "result": "pass" if passed else "FAIL"})

    # Write the table
    def figure(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [f"# Port budgets of hre_slice and hre. Generated by checks/budgets/budget_table.py from "
             f"{arguments.slice_sdc} and {arguments.top_sdc} (shares), the top's layout (route lengths, "
             f"{arguments.routes.name}) and the flat timing run in {arguments.flat}{arguments.source}; do not edit.",
             "# Times in ps, lengths in um. Slice latency is the clock arrival at the slice's registers on that "
             "interface, from the slice's clock entry, earliest early to latest late over the four copies, in func. "
             "For clk_core it is the top's clock arrival at the slice's entry. "
             "Used shares and setup slack are those of the worst copy at SS; hold slack is the worst copy's. "
             "Top ports: setup_SS, hold_SS and hold_FF count from the mean of the top's own registers, as its "
             "sign-off does; flat_* are the flat run's, whose mean takes in the slices' registers.",
             scan_enable_note(sessions)]
    header = ["level", "port", "direction", "interface", "clock", "mode", "outside_share", "inside_share", "stage",
              "route_min", "route_max"] + [f"latency_{corner}_{side}" for corner in CORNERS for side in ("min", "max")] \
        + ["used_outside", "used_inside", "worst_copy", "setup_SS", "hold_SS", "hold_FF", "flat_setup_SS",
           "flat_hold_SS", "flat_hold_FF", "result"]
    lines.append("\t".join(header))
    for row in slice_rows:
        lengths = [routes[(slice_name, row["port"])] for slice_name in SLICES if (slice_name, row["port"]) in routes]
        route = row["route_um"] or ((min(lengths), max(lengths)) if lengths else (None, None))
        cells = ["hre_slice", row["port"], row["direction"], row["interface"], row["clock"], row["mode"],
                 figure(row["outside_ps"]), figure(row["inside_ps"]), row["stage"], figure(route[0]),
                 figure(route[1])]
        for corner in CORNERS:
            cells += [figure(value) for value in (row["latency"][corner] or (None, None))]
        cells += [figure(row["used_outside_ps"]), figure(row["used_inside_ps"]), row["worst_copy"],
                  figure(row["setup_ss_ps"]), figure(row["hold_ss_ps"]), figure(row["hold_ff_ps"]),
                  figure(row["setup_ss_ps"]), figure(row["hold_ss_ps"]), figure(row["hold_ff_ps"]), row["result"]]
        lines.append("\t".join(cells))
    for row in top_rows:
        cells = ["hre", row["port"], row["direction"], row["interface"], row["clock"], row["mode"],
                 figure(row.get("outside_ps")), figure(row.get("inside_ps")), "-", "-", "-"] + ["-"] * 6 \
            + [figure(row.get("used_outside_ps")), figure(row.get("used_inside_ps")), "-",
               figure(row.get("setup_ss_ps")), figure(row.get("hold_ss_ps")),
               figure(row.get("hold_ff_ps"))] + [figure(value) for value in row.get("raw", (None, None, None))] \
            + [row["result"]]
        lines.append("\t".join(cells))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"budgets: wrote {len(slice_rows)} slice ports and {len(top_rows)} top ports to {arguments.out}")

    # Show the worst port of each bus
    by_bus = {}
    for row in slice_rows:
        if row["result"] in ("clock", "case analysis") or row["outside_ps"] is None:
            continue
        key = ("hre_slice", bus(row["port"]))
        use = max(row["used_outside_ps"] / row["outside_ps"], row["used_inside_ps"] / row["inside_ps"])
        rank = (row["result"] == "FAIL", -min(value for value in (row["hold_ss_ps"], row["hold_ff_ps"], 1e9)
                                              if value is not None), use)
        if key not in by_bus or rank > by_bus[key][0]:
            by_bus[key] = (rank, row)
    for row in top_rows:
        if row["result"] in ("clock", "case analysis") or row["outside_ps"] is None:
            continue
        key = ("hre", re.sub(r"\d", "N", bus(row["port"])))
        rank = (row["result"] == "FAIL", -min(value for value in (row["hold_ss_ps"], row["hold_ff_ps"],
                                                                   row["setup_ss_ps"], 1e9) if value is not None))
        if key not in by_bus or rank > by_bus[key][0]:
            by_bus[key] = (rank, row)
    print("budgets: worst bit of each bus (share used most, or least slack):")
    for (level, _), (_, row) in sorted(by_bus.items()):
        used = (f" used {row['used_outside_ps']:.1f}/{row['outside_ps']:.1f} outside "
                f"{row['used_inside_ps']:.1f}/{row['inside_ps']:.1f} inside" if level == "hre_slice" else
                f" share {row['outside_ps']:.1f} outside")
        print(f"budgets:   {row['result']:4s} {level} {row['port']} ({row['mode']}){used}, setup "
              f"{figure(row['setup_ss_ps'])}, hold {figure(row['hold_ss_ps'])} SS {figure(row['hold_ff_ps'])} FF")

    for text in failures[:15]:
        print(f"budgets: FAIL {text}")
    if len(failures) > 15:
        print(f"budgets: ... and {len(failures) - 15} more failures")
    checked = len([row for row in slice_rows + top_rows if row["result"] in ("pass", "FAIL")])
    print(f"budgets: {checked} ports judged, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, OSError) as error:
        print(f"budgets: FAIL the table could not be made: {error!r}")
        sys.exit(2)
