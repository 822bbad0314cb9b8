#!/usr/bin/env python3
# Run table of the final databases

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "runs" / "final_databases.tsv"
COLUMNS = ["level", "run", "slice_run", "netlist_sha256", "layout_sha256", "source"]
HEADER = """\
# Final databases by run, read by make handoff to name the run of every database that it packs.
# The netlist checksum is that of final.v, and the layout checksum that of final.gds with its dates
# zeroed by handoff/gds_copy.py, as the hand-off folder holds them. A top run names the slice run that
# it is handed off with. Rows are written by handoff/run_table.py add; do not edit.
"""


class Refusal(Exception):
    pass


def say(message):
    print(f"run-table: {message}", file=sys.stderr)


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(Path.cwd())) if path.is_relative_to(Path.cwd()) else str(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise Refusal(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def zero_dated_digest(gds, folder):
    copy = Path(folder) / (Path(gds).stem + "_zero_dates.gds")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    result = subprocess.run([python, str(ROOT / "handoff" / "gds_copy.py"), str(gds), str(copy)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Refusal(f"could not zero the dates of {gds}: {(result.stdout + result.stderr).strip()}")
    value = digest(copy)
    copy.unlink()
    return value


def match(rows, level, netlist, layout):
    netlist_sum = digest(netlist)
    found = [row for row in rows if row["level"] == level and row["netlist_sha256"] == netlist_sum]
    if not found:
        raise Refusal(f"{level} netlist {netlist} (sha256 {netlist_sum[:16]}) matches no recorded run; "
                      "a run is recorded after its sign-off with handoff/run_table.py add")
    runs = sorted({row["run"] for row in found})
    if layout:
        layout_sum = digest(layout)
        found = [row for row in found if row["layout_sha256"] == layout_sum]
        if not found:
            raise Refusal(f"{level} layout {layout} (sha256 {layout_sum[:16]}) is not the recorded layout of "
                          f"run {', '.join(runs)}, whose netlist it comes with")
    elif len(runs) > 1:
        raise Refusal(f"{level} netlist {netlist} is that of runs {', '.join(runs)}, "
                      "which only their layouts tell apart")
    return found


def find(arguments):
    rows = read_table(arguments.table)

    # Name the slice database
    slice_rows = match(rows, "hre_slice", arguments.slice_netlist, arguments.slice_layout)
    slice_run = slice_rows[0]["run"]
    if arguments.slice_run and arguments.slice_run != slice_run:
        raise Refusal(f"SLICE_RUN is {arguments.slice_run}, but the slice database is run {slice_run}")

    # Name the top database and check its slice
    top_rows = match(rows, "hre", arguments.top_netlist, arguments.top_layout)
    paired = [row for row in top_rows if row["slice_run"] == slice_run]
    if not paired:
        partners = ", ".join(f"{row['run']} with {row['slice_run']}" for row in top_rows)
        raise Refusal(f"the top database is recorded as run {partners}, not with slice run {slice_run}")
    top_run = paired[0]["run"]
    if arguments.top_run and arguments.top_run != top_run:
        raise Refusal(f"TOP_RUN is {arguments.top_run}, but the top database is run {top_run}")

    checked = "netlists and layouts" if arguments.top_layout and arguments.slice_layout else "netlists"
    say(f"top run {top_run}, slice run {slice_run}, by the checksums of their {checked} "
        f"in {shown(arguments.table)}")
    print(top_run, slice_run)


def add_row(rows, new, table):
    # Refuse a second name for one database, and a second database under one name
    for row in rows:
        if row["level"] != new["level"]:
            continue
        same_database = (row["netlist_sha256"], row["layout_sha256"]) == (new["netlist_sha256"], new["layout_sha256"])
        if same_database and row["run"] != new["run"]:
            raise Refusal(f"this {new['level']} database is already recorded as run {row['run']}")
        if not same_database and row["run"] == new["run"]:
            raise Refusal(f"{new['level']} run {new['run']} is already recorded with other checksums")
        if same_database and row["slice_run"] == new["slice_run"]:
            say(f"{new['level']} run {new['run']} is already recorded")
            return

    if not Path(table).exists():
        Path(table).write_text(HEADER + "\t".join(COLUMNS) + "\n")
    with open(table, "a") as handle:
        handle.write("\t".join(new[column] for column in COLUMNS) + "\n")
    rows.append(new)
    say(f"added {new['level']} run {new['run']} to {shown(table)}")


def from_manifest(arguments, rows):
    runs = {}
    files = {}
    commit = "unknown commit"
    for line in Path(arguments.manifest).read_text().splitlines():
        if line.startswith("# Commit: "):
            commit = line.split()[2][:7]
        elif line.startswith("# Runs: "):
            runs = dict(entry.split() for entry in line[len("# Runs: "):].split(", "))
        elif line and not line.startswith("#"):
            path, _size, checksum, run = line.split()[:4]
            files[path] = (checksum, run)

    source = f"handoff/run_table.py add from {arguments.manifest} of commit {commit}"
    for level, slice_run in (("hre_slice", "-"), ("hre", runs.get("hre_slice"))):
        netlist, layout = files.get(f"{level}/{level}.v"), files.get(f"{level}/{level}.gds")
        if level not in runs or not netlist or not layout:
            raise Refusal(f"{arguments.manifest} has no run, netlist or layout line for {level}")
        if {netlist[1], layout[1]} != {runs[level]}:
            raise Refusal(f"{arguments.manifest} gives {level}'s netlist and layout another run than {runs[level]}")
        add_row(rows, {"level": level, "run": runs[level], "slice_run": slice_run, "netlist_sha256": netlist[0],
                       "layout_sha256": layout[0], "source": source}, arguments.table)


def from_databases(arguments, rows):
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=7", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown commit"
    with tempfile.TemporaryDirectory() as folder:
        # Record the slice first, so that a top run can name it
        if arguments.slice:
            say(f"reading the slice database in {arguments.slice_dir}")
            add_row(rows, {"level": "hre_slice", "run": arguments.slice, "slice_run": "-",
                           "netlist_sha256": digest(Path(arguments.slice_dir) / "final.v"),
                           "layout_sha256": zero_dated_digest(Path(arguments.slice_dir) / "final.gds", folder),
                           "source": f"handoff/run_table.py add from {arguments.slice_dir} at commit {commit}"},
                    arguments.table)

        # Pair the top with the slice database that it was built on
        if arguments.top:
            slice_run = match(rows, "hre_slice", Path(arguments.slice_dir) / "final.v", None)[0]["run"]
            say(f"reading the top database in {arguments.top_dir}, built on slice run {slice_run}")
            add_row(rows, {"level": "hre", "run": arguments.top, "slice_run": slice_run,
                           "netlist_sha256": digest(Path(arguments.top_dir) / "final.v"),
                           "layout_sha256": zero_dated_digest(Path(arguments.top_dir) / "final.gds", folder),
                           "source": f"handoff/run_table.py add from {arguments.top_dir} at commit {commit}"},
                    arguments.table)


def add(arguments):
    rows = read_table(arguments.table) if Path(arguments.table).exists() else []
    if arguments.manifest:
        from_manifest(arguments, rows)
    elif arguments.slice or arguments.top:
        from_databases(arguments, rows)
    else:
        raise Refusal("give --slice RUN, --top RUN or --manifest FILE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.environ.get("RUN_TABLE") or str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    lookup = commands.add_parser("find", help="print the top and slice runs of two final databases")
    lookup.add_argument("--top-netlist", required=True)
    lookup.add_argument("--slice-netlist", required=True)
    lookup.add_argument("--top-layout", help="the top's layout with its dates zeroed")
    lookup.add_argument("--slice-layout", help="the slice's layout with its dates zeroed")
    lookup.add_argument("--top-run", help="refuse the databases unless the top is this run")
    lookup.add_argument("--slice-run", help="refuse the databases unless the slice is this run")

    record = commands.add_parser("add", help="record a run from its final database or from a hand-off manifest")
    record.add_argument("--slice", metavar="RUN", help="name of the run in the slice folder")
    record.add_argument("--top", metavar="RUN", help="name of the run in the top folder")
    record.add_argument("--slice-dir", default="build/flow/hre_slice")
    record.add_argument("--top-dir", default="build/flow/hre")
    record.add_argument("--manifest", help="a committed hand-off manifest, whose runs are recorded instead")

    arguments = parser.parse_args()
    try:
        if arguments.command == "find":
            find(arguments)
        else:
            add(arguments)
    except (Refusal, OSError) as problem:
        say(f"FAIL {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
