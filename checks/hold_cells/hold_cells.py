#!/usr/bin/env python3
# Hold cells by stage and cause

import argparse
import sys
from collections import Counter
from pathlib import Path

CAUSES = ("scan shift link", "macro input", "port input", "stream input", "functional path", "mixed")


def read_stage(path):
    """Hold cell names and masters of one stage database."""
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        cells[words[0]] = words[1]
    return cells


def read_causes(path):
    """Start and end kinds of every final hold cell, and the hold cells on each stream input's chain."""
    cells = {}
    chains = {}
    delays = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words == ["end"]:
            ended = True
        elif len(words) == 3 and words[0] == "chain":
            chains[words[1]] = int(words[2])
        elif len(words) == 3 and words[0] == "delay":
            delays[words[1]] = words[2]
        elif len(words) == 6:
            name, master, starts, ends, first_start, first_end = words
            cells[name] = {"master": master, "starts": set(starts.split("+")), "ends": set(ends.split("+")),
                           "first_start": first_start, "first_end": first_end}
        else:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
    if not ended:
        raise ValueError(f"{path} ends early")
    return cells, chains, delays


def cause(starts, ends):
    """One cause for a hold cell, from the kinds of its start and end points."""
    if "stream" in starts:
        return "stream input"
    if "port" in starts:
        return "port input"
    if ends == {"scan"}:
        return "scan shift link"
    if ends and ends <= {"macro", "slice"}:
        return "macro input"
    if ends == {"data"}:
        return "functional path"
    return "mixed"


def table(header, rows):
    """Lines of a table with aligned columns."""
    rows = [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--stream-limit", required=True, help="a count, or none at a level without stream inputs")
    parser.add_argument("--stages", nargs="+", required=True, help="STAGE=FILE, in flow order, final last")
    parser.add_argument("--causes", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="table of every final hold cell to write")
    arguments = parser.parse_args()
    label = f"hold-cells: {arguments.level}"

    def stop(text):
        print(f"hold-cells: FAIL {text}")
        print("hold-cells: 1 checks, 1 failed")
        return 1

    # Read the stages and the final cells' paths
    stages = []
    try:
        for entry in arguments.stages:
            stage, _, path = entry.partition("=")
            stages.append((stage, read_stage(Path(path))))
        causes, chains, delays = read_causes(arguments.causes)
    except (OSError, ValueError) as error:
        return stop(error)
    final = stages[-1][1]
    if set(causes) != set(final):
        return stop(f"the final database holds {len(final)} hold cells and the path session followed {len(causes)}")
    if "stream" in [kind for cell in causes.values() for kind in cell["starts"]] and not chains:
        return stop("stream inputs start some paths, but no stream input chain was read")

    # Find the stage that placed each final hold cell
    # A cell belongs to the first stage from which its name stays in every later database, so a name that a
    # later repair gave again to a new cell counts at that later stage.
    placed = {}
    reused = 0
    for name in final:
        first = len(stages) - 1
        while first > 0 and name in stages[first - 1][1]:
            first -= 1
        placed[name] = stages[first][0]
        if any(name in cells for _, cells in stages[:first]):
            reused += 1
    stage_rows = []
    previous = {}
    for stage, cells in stages:
        new = set(cells) - set(previous)
        kept = sum(1 for name in final if placed[name] == stage)
        stage_rows.append((stage, len(cells), len(new), len(set(previous) - set(cells)), kept))
        previous = cells
    print(f"{label}: {len(final)} hold cells in the final database, by the stage that placed them")
    for line in table(("stage", "in the database", "new", "gone since the stage before", "in final"), stage_rows):
        print(f"{label}:   {line}")
    if reused:
        print(f"{label}: {reused} final names were also used by earlier cells that a later stage removed")

    # Sort the final cells by cause and by their kinds of start and end points
    kinds = Counter()
    by_cause = Counter()
    by_stage_cause = Counter()
    masters = Counter()
    rows = []
    for name in sorted(final, key=lambda text: (len(text), text)):
        cell = causes[name]
        kind = "+".join(sorted(cell["starts"])) + "->" + "+".join(sorted(cell["ends"]))
        reason = cause(cell["starts"], cell["ends"])
        kinds[kind] += 1
        by_cause[reason] += 1
        by_stage_cause[placed[name], reason] += 1
        masters[cell["master"]] += 1
        rows.append((name, cell["master"], placed[name], kind, reason, cell["first_start"], cell["first_end"]))
    stage_names = [stage for stage, _ in stages if any(placed[name] == stage for name in final)]
    cause_rows = []
    for reason in CAUSES:
        if by_cause[reason]:
            cause_rows.append((reason, by_cause[reason], f"{100.0 * by_cause[reason] / len(final):.1f}%",
                               *[by_stage_cause[stage, reason] for stage in stage_names]))
    print(f"{label}: by cause and stage")
    for line in table(("cause", "cells", "share", *stage_names), cause_rows):
        print(f"{label}:   {line}")
    print(f"{label}: by start and end points (start -> end)")
    for line in table(("points", "cells"), kinds.most_common()):
        print(f"{label}:   {line}")
    print(f"{label}: masters: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if delays:
        print(f"{label}: {len(delays)} delay cells under other names are not counted, such as "
              + ", ".join(sorted(delays)[:5]))
    arguments.cells.write_text("name\tmaster\tstage\tpoints\tcause\tfirst start\tfirst end\n"
                               + "".join("\t".join(row) + "\n" for row in rows))

    # Judge the counts against the targets
    checks = 1
    failures = []
    verdict = [f"{len(final)} hold cells"]
    if len(final) > arguments.limit:
        failures.append(f"{len(final)} hold cells, over {arguments.limit}")
        verdict[-1] += f", over {arguments.limit}"
    else:
        verdict[-1] += f" (at most {arguments.limit})"
    if arguments.stream_limit != "none":
        checks += 1
        stream_limit = int(arguments.stream_limit)
        on_chains = sum(chains.values())
        inputs = sum(1 for count in chains.values() if count)
        print(f"{label}: {on_chains} hold cells on the chains of {inputs} of {len(chains)} stream inputs,"
              f" {by_cause['stream input']} with a stream input among their start points")
        verdict.append(f"{on_chains} on the stream inputs")
        if on_chains > stream_limit:
            failures.append(f"{on_chains} hold cells on the stream inputs, over {stream_limit}")
            verdict[-1] += f", over {stream_limit}"
        else:
            verdict[-1] += f" (at most {stream_limit})"
    print(f"{label}: {'FAIL' if failures else 'pass'}, " + "; ".join(verdict))
    for text in failures:
        print(f"hold-cells: FAIL {arguments.level}: {text}")
    print(f"hold-cells: {checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
