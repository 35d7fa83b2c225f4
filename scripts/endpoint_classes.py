# ----------------------------------------------------------------------------
# endpoint_classes.py  Timing endpoints of a sign-off run by path class
# ----------------------------------------------------------------------------
# python3 scripts/endpoint_classes.py SIGNOFF_OUT [--mode func] [--rst]
import argparse
import glob
import os
import re
import sys

# First match wins, so the order matters.
CLASSES = [
    ("clock-gate enables", lambda check, end, start: end.endswith("/GATE")),
    ("reset", lambda check, end, start: check in ("recovery", "removal")
        or "u_core_reset" in start or "u_ring_reset" in start),
    ("stall enable", lambda check, end, start: start.startswith("ready_q")),
    ("ports", lambda check, end, start: "/" not in end or "/" not in start),
    ("SRAM read data", lambda check, end, start: "u_macro/" in start),
    ("SRAM address and write", lambda check, end, start: "u_macro/" in end),
    ("edge unit", lambda check, end, start: end.startswith("u_edge_unit.")),
    ("code unit", lambda check, end, start: end.startswith("u_code_unit.")),
    ("add-compare-select", lambda check, end, start: re.match(r"u_back_end\.(costs|pointers?)\[", end) is not None
        or re.search(r"u_column\.(cost|pointer|mismatch)", end) is not None),
    ("penalty broadcast", lambda check, end, start: "u_broadcast." in end
        or re.search(r"u_column\.(penalty|observed)", end) is not None),
    ("argmin", lambda check, end, start: "u_argmin." in end),
    ("traceback", lambda check, end, start: "u_traceback." in end),
    ("other", lambda check, end, start: True),
]

ORDER = [name for name, _ in CLASSES]


def classify(check, end, start):
    for name, rule in CLASSES:
        if rule(check, end, start):
            return name
    raise AssertionError("no class")


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"unparsed slack line in {path}: {line.strip()}")
            side, check, _, slack, end, start = fields[1:7]
            rows.append((side, check, float(slack), end, start))
    if not rows:
        sys.exit(f"no slack lines in {path}")
    return rows


def corner_dir(out, mode, role):
    found = sorted(glob.glob(os.path.join(out, "timing", mode, f"{role}_*", "sta.tsv")))
    if len(found) != 1:
        sys.exit(f"expected one {role} corner under {out}/timing/{mode}, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    table = {name: {"setup": [0, None], "hold": [0, None]} for name in ORDER}
    for role, side in (("slow", "max"), ("fast", "min")):
        for row_side, check, slack, end, start in read_slacks(corner_dir(args.out, args.mode, role)):
            if row_side != side:
                continue
            name = classify(check, end, start)
            entry = table[name]["setup" if side == "max" else "hold"]
            if slack < 0:
                entry[0] += 1
            if entry[1] is None or slack < entry[1][0]:
                entry[1] = (slack, end)

    def cell(entry):
        if entry[1] is None:
            return "-", "-"
        return str(entry[0]), "%+.3f" % entry[1][0]

    header = ("class", "setup misses", "worst setup, slow", "hold misses", "worst hold, fast")
    lines = []
    for name in ORDER:
        setup_count, setup_worst = cell(table[name]["setup"])
        hold_count, hold_worst = cell(table[name]["hold"])
        lines.append((name, setup_count, setup_worst, hold_count, hold_worst))
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    if args.rst:
        print(rule)
    print(" ".join(str(value).ljust(width) for value, width in zip(header, widths)))
    if args.rst:
        print(rule)
    for row in lines:
        print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    if args.rst:
        print(rule)
    print()
    for name in ORDER:
        for check in ("setup", "hold"):
            worst = table[name][check][1]
            if worst is not None and worst[0] < 0.25:
                print(f"{name:24s} {check:5s} {worst[0]:+.3f} ns at {worst[1]}")


if __name__ == "__main__":
    main()
