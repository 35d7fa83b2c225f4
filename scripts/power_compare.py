#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_compare.py  Power split of two runs side by side
# ----------------------------------------------------------------------------
import csv
import os
import sys

TABLES = {
    "by_unit": ("Unit", "Total mW"),
    "by_class": ("Class", "Total mW"),
    "clock_gates": ("Group", "Total mW"),
}


def read_table(folder, name):
    path = os.path.join(folder, name + ".csv")
    if not os.path.isfile(path):
        sys.exit(f"power compare: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"power compare: {path} holds no rows")
    return rows


def figure(row, key, path):
    text = row.get(key, "").strip()
    try:
        return float(text)
    except ValueError:
        sys.exit(f"power compare: {path}: unparsed {key} '{text}' in row {row}")


def table(before_dir, after_dir, name, extra=None):
    label, total = TABLES[name]
    before = {row[label]: row for row in read_table(before_dir, name)}
    after = {row[label]: row for row in read_table(after_dir, name)}
    names = list(before) + [key for key in after if key not in before]
    columns = [label, "Before", "After", "Change"] + ([f"{extra} before", f"{extra} after"] if extra else [])
    lines = []
    for key in names:
        old = figure(before[key], total, before_dir) if key in before else 0.0
        new = figure(after[key], total, after_dir) if key in after else 0.0
        if old == 0.0 and new == 0.0:
            continue
        cells = [key, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"]
        if extra:
            cells += [before.get(key, {}).get(extra, "").strip() or "-", after.get(key, {}).get(extra, "").strip() or "-"]
        lines.append(cells)
    widths = [max(len(column), *(len(cells[index]) for cells in lines)) for index, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    for cells in lines:
        row = [cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        out.append(" ".join(row))
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_compare.py BEFORE_SPLIT_DIR AFTER_SPLIT_DIR")
    before_dir, after_dir = sys.argv[1:]
    print(table(before_dir, after_dir, "by_unit"))
    print()
    print(table(before_dir, after_dir, "by_class", extra="Cells"))
    print()
    print(table(before_dir, after_dir, "clock_gates", extra="Open %"))


if __name__ == "__main__":
    main()
