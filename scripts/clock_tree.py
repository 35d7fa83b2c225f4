#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree.py  Stages and arrivals of the clk tree, summarized
# ----------------------------------------------------------------------------
import collections
import statistics
import sys


def kind(name, master):
    if name.startswith("delaybuf_"):
        return "delay"
    if name.startswith("clkbuf_early_"):
        return "early"
    if name.startswith("clkbuf_eco_"):
        return "eco"
    if name.startswith("clkbuf_balance_"):
        return "balance"
    if name.startswith("clkbuf_cross_"):
        return "cross"
    if "gcp" in master:
        return "gate"
    return "tree"


def main(path):
    pins = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"clock tree: {path}:{number}: unparsed line")
            stages = []
            for stage in fields[4].split():
                name, master, arrival, x, y = stage.rsplit(":", 4)
                stages.append((name, master, float(arrival), float(x), float(y)))
            pins.append((fields[0], float(fields[1]), stages))
    if not pins:
        sys.exit(f"clock tree: {path} holds no clock pin")

    arrivals = [arrival for _, arrival, _ in pins]
    print(f"clk pins {len(pins)}, arrival at slow {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
          f"mean {statistics.mean(arrivals):.3f}, spread {max(arrivals) - min(arrivals):.3f}")

    levels = collections.Counter(len(stages) for _, _, stages in pins)
    print("stages per pin: " + ", ".join(f"{n}: {levels[n]}" for n in sorted(levels)))
    for label in ("delay", "early", "eco", "balance", "cross", "gate"):
        counts = collections.Counter(sum(kind(s[0], s[1]) == label for s in stages) for _, _, stages in pins)
        print(f"{label} stages per pin: " + ", ".join(f"{n}: {counts[n]}" for n in sorted(counts)))

    # Registers by the clock gate above them, or the free tree
    groups = collections.defaultdict(list)
    for name, arrival, stages in pins:
        if ".u_macro/" in name:
            continue
        gates = [stage[0] for stage in stages if kind(stage[0], stage[1]) == "gate"]
        groups[gates[-1].replace("\\", "") if gates else "free"].append(arrival)
    registers = [arrival for values in groups.values() for arrival in values]
    mean = statistics.mean(registers)
    print(f"registers {len(registers)}, mean {mean:.3f} ns; groups by clock gate, offset of their mean from it:")
    for group, values in sorted(groups.items(), key=lambda item: statistics.mean(item[1])):
        print(f"  {statistics.mean(values) - mean:+.3f}  {len(values):5d}  {min(values):.3f} to {max(values):.3f}  {group}")

    for title, chosen in (("latest", max(pins, key=lambda p: p[1])), ("earliest", min(pins, key=lambda p: p[1]))):
        name, arrival, stages = chosen
        print(f"{title} pin {name} at {arrival:.3f} ns")
        previous = 0.0
        for stage in stages:
            print(f"  {stage[2]:6.3f} (+{stage[2] - previous:5.3f})  {kind(stage[0], stage[1]):5s} "
                  f"{stage[1]:15s} ({stage[3]:5.0f}, {stage[4]:4.0f})  {stage[0]}")
            previous = stage[2]
        print(f"  {arrival:6.3f} (+{arrival - previous:5.3f})  pin")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_tree.py ARRIVALS.tsv")
    main(sys.argv[1])
