#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_antennas.py  Markers of the stricter antenna deck, read and judged
# ----------------------------------------------------------------------------
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each metal's marker is judged on
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
KIT_LIMIT = 200.0
STAND_LIMIT = 220.0


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section in %s" % path)
    markers = []
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        shape = None
        properties = {}
        values = item.find("values")
        if values is None:
            raise ValueError("marker without values in %s" % category)
        for value in values.findall("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] (?:float|int): (\S+)$", text)
            if tagged:
                properties[tagged[1]] = float(tagged[2])
                continue
            kind = re.match(r"(polygon|box|edge-pair|edge): \((.*)\)$", text)
            if not kind:
                raise ValueError("value not read: %s" % text)
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", kind[2])]
            xs, ys = numbers[0::2], numbers[1::2]
            shape = (min(xs), min(ys), max(xs), max(ys))
        if shape is None:
            raise ValueError("marker without a shape in %s" % category)
        ratio = None
        rule = re.match(r"Ant\.b_(\w+)$", category)
        if rule:
            name = METAL_RATIOS.get(rule[1])
            if name is None or name not in properties:
                raise ValueError("marker of %s without its ratio" % category)
            ratio = properties[name]
        markers.append((category, ratio, cell, shape))
    return markers


def list_markers(path):
    for index, (category, ratio, cell, shape) in enumerate(read_markers(path)):
        ratio_text = "-" if ratio is None else "%.1f" % ratio
        print("%d %s %s %s %.3f %.3f %.3f %.3f" % ((index, category, ratio_text, cell) + shape))


# GDS layers that carry a net from a gate up to Metal5
GATE_POLY = (5, 0)
ACTIVE = (1, 0)
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
PIN_METAL = (10, 0)


def trace(gds_path, markers_path, located_path, pins_path):
    """Names each marker inside a macro by the macro input whose Metal2 pin
    the gate's net reaches, on the GDS clipped to the macro's outline."""
    import klayout.db as kdb

    markers = {}
    for line in open(markers_path):
        words = line.split()
        markers[int(words[0])] = [float(value) for value in words[4:8]]
    boxes = {}
    pins = {}
    for line in open(pins_path):
        words = line.split()
        if words[0] == "box":
            boxes[words[1]] = [float(value) for value in words[2:6]]
        elif words[0] == "pin":
            pins.setdefault(words[1], []).append((words[2], words[3], [float(value) for value in words[4:8]]))
        else:
            raise ValueError("pin file line not read: %s" % line.strip())

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell("sld")
    if top is None:
        raise ValueError("no cell sld in %s" % gds_path)
    extractors = {}
    for line in open(located_path):
        words = line.split(maxsplit=2)
        if len(words) < 2 or not words[0].isdigit():
            continue
        index = int(words[0])
        if words[1] != "macro":
            print(line.rstrip())
            continue
        macro = words[2].strip()
        if macro not in extractors:
            x0, y0, x1, y1 = boxes[macro]
            window = kdb.DBox(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5).to_itype(layout.dbu)
            clip = layout.clip(top.cell_index(), window)
            extractor = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, layout.cell(clip), []))
            layers = {pair: extractor.make_layer(layout.layer(*pair), "%d_%d" % pair) for pair in set(CONDUCTORS + [ACTIVE])}
            gate = layers[GATE_POLY] & layers[ACTIVE]
            extractor.register(gate, "gate")
            extractor.connect(gate)
            extractor.connect(gate, layers[GATE_POLY])
            for lower, upper in zip(CONDUCTORS, CONDUCTORS[1:]):
                extractor.connect(layers[lower])
                extractor.connect(layers[lower], layers[upper])
            extractor.connect(layers[CONDUCTORS[-1]])
            extractor.extract_netlist()
            extractors[macro] = (extractor, gate, layers[PIN_METAL])
        extractor, gate, metal = extractors[macro]
        x0, y0, x1, y1 = markers[index]
        net = extractor.probe_net(gate, kdb.DPoint((x0 + x1) / 2, (y0 + y1) / 2))
        if net is None:
            raise ValueError("marker %d: no gate at its centre in %s" % (index, macro))
        shapes = extractor.shapes_of_net(net, metal, True)
        reached = []
        for pin, net_name, (px0, py0, px1, py1) in pins.get(macro, []):
            pin_region = kdb.Region(kdb.DBox(px0, py0, px1, py1).to_itype(layout.dbu))
            if not (shapes & pin_region).is_empty():
                reached.append("%s (net %s)" % (pin, net_name))
        if reached:
            print("%d inside %s, gate on input %s" % (index, macro, ", ".join(reached)))
        else:
            print("%d inside %s, gate on a net of the macro's own" % (index, macro))


def judge(markers_path, located_path):
    names = {}
    for line in open(located_path):
        words = line.split(maxsplit=1)
        if len(words) == 2 and words[0].isdigit():
            names[int(words[0])] = words[1].strip()

    # One gate gives a marker at each metal from the first over the limit
    # upward, and a gate pair gives two, so markers of one cell input, or
    # within 5 um of each other inside one macro, form one group.
    groups = []
    for line in open(markers_path):
        index, category, ratio, cell, x0, y0, x1, y1 = line.split()
        index = int(index)
        if index not in names:
            raise ValueError("marker %d was not located" % index)
        value = None if ratio == "-" else float(ratio)
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        name = names[index]
        group = None
        for other in groups:
            if other["name"] == name and (not name.startswith("inside")
                                          or abs(other["at"][0] - x) + abs(other["at"][1] - y) <= 5.0):
                group = other
                break
        if group is None:
            group = {"name": name, "rules": [], "ratio": 0.0, "over": False, "at": (x, y)}
            groups.append(group)
        group["rules"].append(category)
        if value is None or value > STAND_LIMIT:
            group["over"] = True
        if value is not None:
            group["ratio"] = max(group["ratio"], value)

    failed = 0
    for group in sorted(groups, key=lambda group: -group["ratio"]):
        failed += group["over"]
        print("%-6s ratio %6.1f from %s, %d markers, at (%.1f, %.1f) %s" % (
            "FAILS" if group["over"] else "stands", group["ratio"], group["rules"][0], len(group["rules"]),
            group["at"][0], group["at"][1], group["name"]))
    summary = "%d gates over the kit's limit of %g, %d of them up to %g, %d over" % (
        len(groups), KIT_LIMIT, len(groups) - failed, STAND_LIMIT, failed)
    if failed:
        print("MACRO ANTENNAS FAIL: " + summary)
        return 1
    print("MACRO ANTENNAS PASS: " + summary)
    return 0


def main():
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "list":
            list_markers(sys.argv[2])
            return 0
        if len(sys.argv) == 4 and sys.argv[1] == "judge":
            return judge(sys.argv[2], sys.argv[3])
        if len(sys.argv) == 6 and sys.argv[1] == "trace":
            trace(*sys.argv[2:6])
            return 0
    except (OSError, ValueError, KeyError, ElementTree.ParseError) as error:
        print("MACRO ANTENNAS FAIL: %s" % error)
        return 1
    print("usage: macro_antennas.py list LYRDB | trace GDS MARKERS LOCATED PINS | judge MARKERS NAMED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
