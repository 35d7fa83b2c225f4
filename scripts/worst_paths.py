#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Worst setup and hold paths of a sign-off run
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

# Mode, corner, side, number of endpoints
SELECTIONS = [
    ("func",  "slow", "max", 10),
    ("func",  "fast", "min", 5),
    ("shift", "slow", "max", 1),
    ("shift", "fast", "min", 1),
]

REPORT_OF_SIDE = {"max": "setup.rpt", "min": "hold.rpt"}
CHECK_OF_SIDE  = {"max": "setup", "min": "hold"}

# Row kinds of sta.tsv
FACT_KINDS = {
    "sdc", "warning", "included", "call", "pin_latency", "no_view", "cell_arc", "cell",
    "unannotated", "loaded", "slack", "worst", "derived", "clock", "sink", "register",
    "nearest", "width", "reference", "port", "macro_pin", "pad", "diode", "end",
}

SCRIPT = "scripts/worst_paths.py"


class Failure(Exception):
    pass


# ============================================================================
# Sign-off reports
# ============================================================================
def corner_folder(level, mode, corner):
    mode_folder = level / "timing" / mode
    if not mode_folder.is_dir():
        raise Failure(f"missing {mode_folder}")
    found = [folder for folder in sorted(mode_folder.iterdir())
             if folder.is_dir() and folder.name.startswith(corner + "_")]
    if len(found) != 1:
        raise Failure(f"{mode_folder}: {len(found)} folders of corner {corner}, expected 1")
    return found[0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


def read_slacks(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    slacks = {"max": [], "min": []}
    ended = False
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if ended:
            raise Failure(f"{where}: line after the end row")
        fields = line.split("\t")
        if fields[0] not in FACT_KINDS:
            raise Failure(f"{where}: unparsed line: {line[:120]!r}")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks or fields[3] not in ("0", "1"):
                raise Failure(f"{where}: unparsed slack row: {line[:120]!r}")
            slacks[fields[1]].append({
                "role": fields[2], "port": fields[3] == "1", "slack": number(fields[4], where),
                "end": fields[5], "start": fields[6],
            })
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path}: no end row")
    for side in slacks:
        if not slacks[side]:
            raise Failure(f"{path}: no 'slack {side}' rows")
    return slacks


# ============================================================================
# Timing report reader
# ============================================================================
DECIMAL = r"-?\d+\.\d+"
PIN_LINE = re.compile(
    rf"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>{DECIMAL})\s+)?(?P<slew>{DECIMAL})\s+(?P<delay>{DECIMAL})\s+"
    rf"(?P<time>{DECIMAL})\s+(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^()\s]+)\)$")
STEP_LINE = re.compile(rf"^\s*(?P<delay>{DECIMAL})\s+(?P<time>{DECIMAL})\s+(?:[v^]\s+)?(?P<what>\S.*?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*(?P<time>{DECIMAL})\s+(?P<what>data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*(?P<time>{DECIMAL})\s+slack \((MET|VIOLATED)\)$")
POINT_LINE = re.compile(r"^(?P<kind>Startpoint|Endpoint): (?P<name>\S+)(?: \((?P<note>.*)\))?$")
NOTE_LINE = re.compile(r"^\s+\((?P<note>.*)\)$")
TABLE_HEAD = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
WARNING_LINE = re.compile(r"^\[WARNING STA-\d+\] ")

STEPS = [
    ("edge",        re.compile(r"^clock \S+ \((rise|fall) edge\)$")),
    ("exception",   re.compile(r"^(max_delay|min_delay)$")),
    ("source",      re.compile(r"^clock source latency$")),
    ("network",     re.compile(r"^clock network delay \((propagated|ideal)\)$")),
    ("input",       re.compile(r"^input external delay$")),
    ("output",      re.compile(r"^output external delay$")),
    ("uncertainty", re.compile(r"^clock uncertainty$")),
    ("pessimism",   re.compile(r"^clock reconvergence pessimism$")),
    ("library",     re.compile(r"^(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time)$")),
]


def step_kind(what, where):
    for kind, pattern in STEPS:
        if pattern.match(what):
            return kind
    raise Failure(f"{where}: unparsed line: {what!r}")


def read_report(path, text=None):
    """Every path of an OpenSTA full_clock_expanded report. Any other line fails."""
    if text is None:
        if not path.is_file():
            raise Failure(f"missing {path}")
        text = path.read_text()
    paths = []
    warnings = []
    current = None
    state = "between"
    last_point = None

    def finish():
        for key in ("start", "end", "group", "type", "arrival", "required", "slack"):
            if key not in current:
                raise Failure(f"{path}:{current['line']}: path without its {key} section")

    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if WARNING_LINE.match(line):
            warnings.append(line)
            continue

        point = POINT_LINE.match(line)
        if point and point.group("kind") == "Startpoint":
            if state not in ("between", "done"):
                raise Failure(f"{where}: path starts inside another")
            current = {"line": index, "launch": [], "capture": [], "start": point.group("name"),
                       "start_note": point.group("note") or ""}
            paths.append(current)
            state = "header"
            last_point = "start_note"
            continue
        if state == "header":
            if point:
                current["end"] = point.group("name")
                current["end_note"] = point.group("note") or ""
                last_point = "end_note"
                continue
            note = NOTE_LINE.match(line)
            if note and last_point and not current[last_point]:
                current[last_point] = note.group("note")
                continue
            last_point = None
            if line.startswith("Path Group: "):
                current["group"] = line[len("Path Group: "):]
                continue
            if re.match(r"^Path Type: (max|min)$", line):
                current["type"] = line.split()[-1]
                continue
            if line.strip() == "" or TABLE_HEAD.match(line):
                continue
            if re.match(r"^-+$", line):
                state = "launch"
                continue
            raise Failure(f"{where}: unparsed line: {line!r}")

        if state in ("launch", "capture"):
            items = current[state]
            pin = PIN_LINE.match(line)
            if pin:
                items.append({
                    "kind": "pin", "driver": pin.group("fanout") is not None, "pin": pin.group("pin"),
                    "cell": pin.group("cell"), "delay": float(pin.group("delay")),
                    "time": float(pin.group("time")), "edge": pin.group("edge"),
                    "fanout": int(pin.group("fanout")) if pin.group("fanout") else None,
                    "cap": float(pin.group("cap")) if pin.group("cap") else None,
                    "slew": float(pin.group("slew")),
                })
                continue
            total = TOTAL_LINE.match(line)
            if total:
                expected = "data arrival time" if state == "launch" else "data required time"
                if total.group("what") != expected:
                    raise Failure(f"{where}: {total.group('what')} where {expected} was expected")
                current["arrival" if state == "launch" else "required"] = float(total.group("time"))
                state = "gap" if state == "launch" else "summary"
                continue
            step = STEP_LINE.match(line)
            if step:
                items.append({"kind": step_kind(step.group("what"), where), "delay": float(step.group("delay")),
                              "time": float(step.group("time"))})
                continue
            raise Failure(f"{where}: unparsed line: {line!r}")

        if state == "gap":
            if line.strip() == "":
                continue
            state = "capture"
            step = STEP_LINE.match(line)
            if not step:
                raise Failure(f"{where}: unparsed line: {line!r}")
            current["capture"].append({"kind": step_kind(step.group("what"), where),
                                       "delay": float(step.group("delay")), "time": float(step.group("time"))})
            continue

        if state == "summary":
            if re.match(r"^-+$", line) or TOTAL_LINE.match(line):
                continue
            slack = SLACK_LINE.match(line)
            if slack:
                current["slack"] = float(slack.group("time"))
                finish()
                state = "done"
                continue
            raise Failure(f"{where}: unparsed line: {line!r}")

        if line.strip() == "":
            continue
        raise Failure(f"{where}: unparsed line: {line!r}")

    if state not in ("between", "done"):
        raise Failure(f"{path}: ends inside a path")
    return paths, warnings


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def end_pin(path):
    pins = [item for item in path["launch"] if item["kind"] == "pin"]
    if not pins:
        raise Failure(f"path to {path['end']} has no pins")
    return pins[-1]["pin"]


def data_start(path, where):
    """Index of the first data step: the input delay of a port, or the startpoint's output pin."""
    launch = path["launch"]
    for index, item in enumerate(launch):
        if item["kind"] == "input":
            return index
    for index, item in enumerate(launch):
        if item["kind"] == "pin" and item["driver"] and instance_of(item["pin"]) == path["start"]:
            return index
    raise Failure(f"{where}: cannot find the output of startpoint {path['start']}")


def detail(path, buffers, inverters, where):
    """Cells, clock arrivals and capture terms of one path, as its report lists them."""
    launch = path["launch"]
    edges = [item for item in launch if item["kind"] == "edge"]
    launch_edge = edges[0]["time"] if edges else 0.0
    first = data_start(path, where)
    clock_part = launch[:first]
    data_part = launch[first:]
    launch_latency = (clock_part[-1]["time"] - launch_edge) if clock_part else 0.0

    external_in = 0.0
    cells = []
    for item in data_part:
        if item["kind"] == "input":
            external_in += item["delay"]
        elif item["kind"] != "pin":
            raise Failure(f"{where}: {item['kind']} step inside the data path")
        elif item["driver"] and item["cell"] not in ("in", "out") and instance_of(item["pin"]) != path["start"]:
            cells.append(item)

    capture = path["capture"]
    if not capture or capture[0]["kind"] not in ("edge", "exception"):
        raise Failure(f"{where}: capture side does not start with a clock edge or a path delay")
    clock_end = 0
    for index, item in enumerate(capture):
        if item["kind"] in ("pin", "source", "network"):
            clock_end = index
    capture_latency = (capture[clock_end]["time"] - capture[0]["time"]) if clock_end else None
    terms = {"uncertainty": 0.0, "pessimism": 0.0, "library": 0.0, "output": 0.0}
    for item in capture[clock_end + 1:]:
        if item["kind"] not in terms:
            raise Failure(f"{where}: {item['kind']} after the capture clock")
        terms[item["kind"]] += item["delay"]

    exception = capture[0]["kind"] == "exception"
    return {
        "start": path["start"], "end": end_pin(path), "group": path["group"], "slack": path["slack"],
        "depth": len(cells),
        "buffers": sum(1 for item in cells if item["cell"] in buffers),
        "inverters": sum(1 for item in cells if item["cell"] in inverters),
        "external": external_in - terms["output"],
        "launch": None if exception else launch_latency,
        "capture": capture_latency,
        "skew": None if exception or capture_latency is None else capture_latency - launch_latency,
        "uncertainty": terms["uncertainty"], "pessimism": terms["pessimism"], "library": terms["library"],
        "drivers": [item["pin"] for item in cells],
    }


def split(path, where):
    """Cell and wire delay of a path that lists its input pins."""
    cell = wire = 0.0
    for item in path["launch"][data_start(path, where):]:
        if item["kind"] != "pin":
            continue
        if item["driver"]:
            cell += item["delay"]
        else:
            wire += item["delay"]
    return cell, wire


# ============================================================================
# Re-timing
# ============================================================================
def retime_paths(jobs, openroad, output, timeout, threads):
    """One openroad session per mode and corner, at most 'threads' at a time."""
    script = Path(__file__).resolve().with_name("worst_paths.tcl")
    if not script.is_file():
        raise Failure(f"missing {script}")
    waiting = list(jobs)
    running = []
    while waiting or running:
        while waiting and len(running) < threads:
            job = waiting.pop(0)
            folder = output / "retime" / f"{job['mode']}_{job['corner']}"
            folder.mkdir(parents=True, exist_ok=True)
            endpoints = folder / "endpoints.tsv"
            endpoints.write_text("".join(f"{side}\t{'port' if row['port'] else 'pin'}\t{row['end']}\t{row['start']}\n"
                                         for side, row in job["endpoints"]))
            job["paths"] = folder / "paths.txt"
            job["log"] = folder / "openroad.log"
            if job["paths"].exists():
                job["paths"].unlink()
            environment = {"WORST_PATHS_MODE": job["mode"], "WORST_PATHS_CORNER": job["corner"],
                           "WORST_PATHS_DB": str(job["db"]), "WORST_PATHS_SPEF": str(job["spef"]),
                           "WORST_PATHS_ENDPOINTS": str(endpoints), "WORST_PATHS_OUT": str(job["paths"])}
            command = [openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)]
            try:
                process = subprocess.Popen(command, stdout=job["log"].open("w"), stderr=subprocess.STDOUT,
                                           env={**os.environ, **environment})
            except OSError as error:
                raise Failure(f"cannot run {openroad}: {error}")
            running.append((job, process, time.monotonic()))
        time.sleep(1)
        for entry in list(running):
            job, process, started = entry
            if process.poll() is None:
                if time.monotonic() - started > timeout:
                    for other, other_process, _ in running:
                        other_process.kill()
                    raise Failure(f"openroad for {job['mode']} {job['corner']} timed out after {timeout} s")
                continue
            running.remove(entry)
            text = job["log"].read_text()
            if process.returncode != 0 or f"WORST PATHS DONE {len(job['endpoints'])}" not in text:
                for other, other_process, _ in running:
                    other_process.kill()
                tail = " | ".join(text.strip().split("\n")[-3:])
                raise Failure(f"openroad for {job['mode']} {job['corner']} failed "
                              f"(exit {process.returncode}): {tail}")


def read_retimed(job):
    text = job["paths"].read_text()
    if not text.rstrip().endswith("#### end"):
        raise Failure(f"{job['paths']}: incomplete")
    buffers, inverters = set(), set()
    results = {}
    for chunk in re.split(r"^#### ", text, flags=re.M)[1:]:
        head, _, body = chunk.partition("\n")
        fields = head.split("\t")
        if fields[0] == "path" and len(fields) == 4:
            side, name = fields[1], fields[2]
            if "No paths found." in body:
                raise Failure(f"{job['paths']}: the re-time found no path to {name} from {fields[3]}")
            paths, _ = read_report(job["paths"], body)
            if len(paths) != 1:
                raise Failure(f"{job['paths']}: {len(paths)} re-timed paths to {name} from {fields[3]}")
            results[(side, name)] = paths[0]
        elif fields[0] == "buffer" and len(fields) == 2:
            buffers.add(fields[1])
        elif fields[0] == "inverter" and len(fields) == 2:
            inverters.add(fields[1])
        elif fields[0] != "end":
            raise Failure(f"{job['paths']}: unparsed line: {head!r}")
    if not buffers or not inverters:
        raise Failure(f"{job['paths']}: no buffer or inverter cells listed")
    return results, buffers, inverters


# ============================================================================
# Output
# ============================================================================
def nanoseconds(value):
    return "n/a" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run. "
                                     "Run it from the design checkout, whose flow/ and constraints/ it reads.")
    parser.add_argument("level", type=Path, nargs="?", default=Path("build/signoff/sld"),
                        help="sign-off folder of the level (default build/signoff/sld)")
    parser.add_argument("--db", type=Path, default=Path("build/flow/final.odb"))
    parser.add_argument("--spef-slow", type=Path, help="default: the database's name with _slow.spef")
    parser.add_argument("--spef-fast", type=Path, help="default: the database's name with _fast.spef")
    parser.add_argument("--out", type=Path, default=Path("build/worst_paths"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    log_path = arguments.out / "worst_paths.log"
    rst_path = arguments.out / "worst_paths.rst"
    for stale in (log_path, rst_path):
        if stale.exists():
            stale.unlink()
    log = []

    try:
        level = arguments.level.resolve()
        spef = {"slow": arguments.spef_slow, "fast": arguments.spef_fast}
        for corner in spef:
            if spef[corner] is None:
                spef[corner] = arguments.db.with_name(f"{arguments.db.stem}_{corner}.spef")
        log.append(f"sign-off folder {level}")
        log.append(f"re-time in {Path.cwd()} on {arguments.db}, {spef['slow']} and {spef['fast']}")
        for path in (Path("flow/lib.tcl"), arguments.db, *spef.values()):
            if not path.is_file():
                raise Failure(f"missing {path.resolve()}")
        if not (level / "timing").is_dir():
            raise Failure(f"missing {level / 'timing'}")

        # Endpoints from sta.tsv
        selections = []
        jobs = {}
        for mode, corner, side, count in SELECTIONS:
            folder = corner_folder(level, mode, corner)
            slacks = read_slacks(folder / "sta.tsv")
            report_paths, warnings = read_report(folder / REPORT_OF_SIDE[side])
            if not report_paths:
                raise Failure(f"{folder / REPORT_OF_SIDE[side]}: no paths")

            endpoint_worst = {}
            for row in slacks[side]:
                known = endpoint_worst.get(row["end"])
                if known is None or row["slack"] < known["slack"]:
                    endpoint_worst[row["end"]] = row
            ranked = sorted(endpoint_worst.values(), key=lambda row: row["slack"])
            chosen = ranked[:count]

            log.append("")
            log.append(f"{mode} {corner} {CHECK_OF_SIDE[side]}: {folder}")
            log.append(f"  sta.tsv: {len(slacks[side])} 'slack {side}' rows on {len(endpoint_worst)} endpoints, "
                       f"worst {ranked[0]['slack']:.6f} ns")
            roles = sorted({row["role"] for row in slacks[side]})
            for role in roles:
                rows = [row for row in ranked if row["role"] == role]
                rank = ranked.index(rows[0]) + 1
                log.append(f"  worst {role}: {rows[0]['slack']:.6f} ns at {rows[0]['end']}, rank {rank} "
                           f"({'selected' if rank <= count else 'not selected'})")
            groups = {}
            for path in report_paths:
                groups.setdefault(path["group"], []).append(path["slack"])
            log.append(f"  {REPORT_OF_SIDE[side]}: {len(report_paths)} paths, groups "
                       + ", ".join(f"{name} (worst {min(values):.4f})" for name, values in groups.items()))
            for warning in sorted(set(warnings)):
                log.append(f"  {REPORT_OF_SIDE[side]}: {warning}")

            key = (mode, corner)
            if key not in jobs:
                jobs[key] = {"mode": mode, "corner": corner, "db": arguments.db.resolve(),
                             "spef": spef[corner].resolve(), "endpoints": []}
            for row in chosen:
                jobs[key]["endpoints"].append((side, row))
            selections.append({"mode": mode, "corner": corner, "folder": folder, "side": side, "count": count,
                               "rows": chosen, "report": report_paths, "roles": roles, "job": key})

        # Re-time every chosen endpoint through its startpoint
        retime_paths(list(jobs.values()), arguments.openroad, arguments.out, arguments.timeout,
                     max(1, min(arguments.threads, 4)))
        retimed = {}
        libraries = {}
        for key, job in jobs.items():
            retimed[key], buffers, inverters = read_retimed(job)
            libraries[key] = (buffers, inverters)

        # Detail from the report where it lists the path, from the re-time otherwise
        largest = None
        for selection in selections:
            buffers, inverters = libraries[selection["job"]]
            selection["results"] = []
            log.append("")
            log.append(f"{selection['mode']} {selection['corner']} {CHECK_OF_SIDE[selection['side']]} paths")
            for index, row in enumerate(selection["rows"], 1):
                where = f"{selection['mode']} {selection['corner']} {row['end']}"
                path = retimed[selection["job"]].get((selection["side"], row["end"]))
                if path is None:
                    raise Failure(f"{where}: the re-time found no path")
                own = detail(path, buffers, inverters, where + " (re-time)")
                cell, wire = split(path, where + " (re-time)")

                listed = [candidate for candidate in selection["report"]
                          if end_pin(candidate) == row["end"]
                          and candidate["start"] in (row["start"], instance_of(row["start"]))]
                if listed:
                    result = detail(min(listed, key=lambda candidate: candidate["slack"]), buffers, inverters,
                                    f"{where} ({REPORT_OF_SIDE[selection['side']]})")
                    result["source"] = REPORT_OF_SIDE[selection["side"]]
                    result["same_cells"] = result["drivers"] == own["drivers"]
                else:
                    result = own
                    result["source"] = "re-time"
                    result["same_cells"] = True
                difference = path["slack"] - row["slack"]
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, where, index, selection)
                result.update({"role": row["role"], "signoff": row["slack"], "retimed": path["slack"],
                               "begin": row["start"], "cell": cell, "wire": wire})
                selection["results"].append(result)

                log.append(f"  {index:2d}  {row['start']} -> {row['end']}  {row['role']}, group {result['group']}")
                log.append(f"      slack sign-off {row['slack']:.6f}, re-timed {path['slack']:.6f} "
                           f"({difference * 1000:+.1f} ps), detail from {result['source']}")
                if not result["same_cells"]:
                    log.append(f"      the re-timed path runs through other cells than the report's "
                               f"({own['depth']} against {result['depth']}), so Cell and Wire are of the re-timed path")
                log.append(f"      cells {result['depth']} (buffers {result['buffers']}, inverters "
                           f"{result['inverters']}), cell {cell:.3f}, wire {wire:.3f}, "
                           f"launch {nanoseconds(result['launch'])}, capture {nanoseconds(result['capture'])}, "
                           f"skew {nanoseconds(result['skew'])}, uncertainty {result['uncertainty']:.3f}, "
                           f"pessimism {result['pessimism']:.3f}, library {result['library']:.3f}")
                wire_before = 0.0
                steps = path["launch"][data_start(path, where):]
                for item in steps:
                    if item["kind"] != "pin":
                        log.append(f"        {item['kind']} delay {item['delay']:8.4f}")
                    elif not item["driver"]:
                        wire_before = item["delay"]
                        if item is steps[-1]:
                            log.append(f"        wire {wire_before:7.4f}  {item['pin']} ({item['cell']})")
                    else:
                        log.append(f"        wire {wire_before:7.4f}  cell {item['delay']:7.4f}  "
                                   f"at {item['time']:8.4f}  fanout {item['fanout']:3d}  {item['cap']:8.2f} fF  "
                                   f"slew {item['slew']:.3f}  {item['pin']} ({item['cell']})")
                        wire_before = 0.0
        if largest is None:
            raise Failure("no paths selected")

        # Run record fragment
        rst = [f".. Written by {SCRIPT} from the sign-off folder {level}.",
               f"   Re-timed on {arguments.db.resolve()},",
               f"   {spef['slow'].resolve()} and {spef['fast'].resolve()}.", ""]
        marked = False
        for selection in selections:
            side = selection["side"]
            what = CHECK_OF_SIDE[side]
            roles = selection["roles"]
            checks = roles[0] if len(roles) == 1 else ", ".join(roles[:-1]) + " and " + roles[-1]
            count_word = {5: "five", 10: "ten"}.get(selection["count"], str(selection["count"]))
            if selection["count"] == 1:
                sentence = (f"The worst {what} path of mode {selection['mode']} at {selection['corner']} "
                            f"(over the {checks} checks of every path group) is this one.")
            else:
                sentence = (f"The {count_word} worst {what} endpoints of mode {selection['mode']} at "
                            f"{selection['corner']}, over the {checks} checks of every path group, are these.")
            rst += textwrap.wrap(sentence, 100, break_on_hyphens=False)
            rst.append("")
            rows = [[str(index), literal(result["begin"]), literal(result["end"]), result["role"],
                     f"{result['signoff']:.3f}", f"{result['retimed']:.3f}", result["source"]]
                    for index, result in enumerate(selection["results"], 1)]
            rst += table(["No.", "Startpoint", "Endpoint", "Check", "Slack (ns)", "Re-timed (ns)", "Detail from"],
                         rows)
            rst.append("")
            rst.append("The same paths are split into their delays (ns) below.")
            rst.append("")
            rows = []
            for index, result in enumerate(selection["results"], 1):
                mark = "" if result["same_cells"] else " *"
                marked = marked or bool(mark)
                rows.append([str(index), str(result["depth"]), f"{result['buffers']}/{result['inverters']}",
                             f"{result['cell']:.3f}{mark}", f"{result['wire']:.3f}{mark}",
                             nanoseconds(result["external"]) if result["external"] else "",
                             nanoseconds(result["launch"]), nanoseconds(result["capture"]),
                             nanoseconds(result["skew"]), f"{result['uncertainty']:.3f}",
                             f"{result['pessimism']:.3f}", f"{result['library']:.3f}"])
            rst += table(["No.", "Cells", "Buf/inv", "Cell", "Wire", "External", "Launch", "Capture", "Skew",
                          "Uncertainty", "CRPR", "Library"], rows)
            rst.append("")

        rst += textwrap.wrap(
            "The columns of the tables above come from these sources. The sign-off files are those of the "
            "path's mode and corner under timing/ in the sign-off folder. The re-time is an OpenROAD session "
            "per mode and corner on the flow's routed database and its extraction of that corner, with only "
            "that corner's views and with the constraints read by read_timing of flow/lib.tcl as the flow "
            "reads them, pointed at sld_shift.sdc for mode shift. It times each endpoint through the "
            "startpoint that the sign-off names.",
            100, break_on_hyphens=False)
        rst.append("")
        rst += table(["Column", "Source"], [
            ["Startpoint, Endpoint, Check, Slack", "sta.tsv of the sign-off"],
            ["Re-timed", "the re-time"],
            ["Detail from", "setup.rpt or hold.rpt of the sign-off where it lists the path, the re-time otherwise"],
            ["Cells, Buf/inv, External", "the source named under Detail from"],
            ["Launch, Capture, Skew", "the source named under Detail from"],
            ["Uncertainty, CRPR, Library", "the source named under Detail from"],
            ["Cell, Wire", "the re-time, because the sign-off reports list no input pins"],
        ])
        rst.append("")
        note = (
            "Re-timed is shown for information only, and its difference from Slack is not checked. The re-time "
            "reads the flow's extraction rather than the sign-off's parasitics, chooses the registers that the "
            "port delays refer to before its parasitics are read, and in mode func leaves scan_en free as the "
            "flow does. Cells counts the cells between the launching register and the capturing pin, and "
            "Buf/inv how many of them are buffers (delay cells included) and inverters by their Liberty "
            "function. Cell delay includes the clock to output of the launching register. Wire is the delay "
            "from each driver output to the next input pin, so the load of a long net shows in its driver's "
            "cell delay. Launch and Capture are the clock arrivals at the two registers after the clock edge, "
            "and Skew is Capture minus Launch. Uncertainty, CRPR (clock reconvergence pessimism removal) and "
            "Library (setup, hold, recovery or removal time) are signed as they enter the required time, and "
            "External is the port's input and output delay. All figures include the 5% derates of the "
            "constraints.")
        note += (f" The largest difference of Re-timed from Slack is {largest[0] * 1000:+.0f} ps, on path "
                 f"{largest[2]} of the {CHECK_OF_SIDE[largest[3]['side']]} paths of mode {largest[3]['mode']} "
                 f"at {largest[3]['corner']}.")
        if marked:
            note += (" Cell and Wire marked with an asterisk are of a re-timed path that runs through other "
                     "cells than the one in the sign-off report.")
        rst += textwrap.wrap(note, 100, break_on_hyphens=False)
        rst.append("")
        rst_path.write_text("\n".join(rst))

        count = sum(len(selection["results"]) for selection in selections)
        log.append("")
        log.append(f"largest difference, re-timed less sign-off slack: {largest[0] * 1000:+.1f} ps at {largest[1]}")
        log.append(f"WORST PATHS DONE: {count} paths, {rst_path}")
        log_path.write_text("\n".join(log) + "\n")
        print("\n".join(log))
        return 0

    except Failure as failure:
        log.append(f"WORST PATHS FAIL: {failure}")
        log_path.write_text("\n".join(log) + "\n")
        print(f"WORST PATHS FAIL: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
