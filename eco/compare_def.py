# ----------------------------------------------------------------------------
# compare_def.py  ECO DEF against the base DEF, net by net
# ----------------------------------------------------------------------------
# $PYTHON_EXE eco/compare_def.py BASE ECO --changed NET ... [--held NET ...]
import argparse
import re
import sys

UPPER = re.compile(r"^(Metal[4-9]|TopMetal\d|Via[3-9]\w*|TopVia\d\w*)$")


def read_def(path):
    """Text outside NETS, and the NETS entries by name."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.index("\nEND NETS", start.end())
    outside = text[:start.start()] + text[end:]
    nets = {}
    for entry in re.split(r"\n(?=    - )", text[start.end():end].strip("\n")):
        name = entry.split()[1]
        nets[name] = entry
    return outside, nets


def sections(outside):
    """Each section from its keyword to its END line, and the header."""
    found = {}
    header = []
    current = None
    for line in outside.split("\n"):
        words = line.split()
        if current is None and words and words[0] in (
                "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
            current = words[0]
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
            if line.strip() == "END " + current:
                current = None
        else:
            header.append(line)
    found["HEADER"] = header
    return found


def upper_shapes(entry):
    """Routing statements of an entry that touch Via3, Metal4 or above."""
    shapes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = statement.replace(";", "").split()
        if any(UPPER.match(word) for word in words):
            shapes.append(" ".join(words))
    return sorted(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--changed", nargs="+", default=[])
    parser.add_argument("--held", nargs="*", default=[])
    options = parser.parse_args()

    base_outside, base_nets = read_def(options.base)
    eco_outside, eco_nets = read_def(options.eco)
    base_sections = sections(base_outside)
    eco_sections = sections(eco_outside)
    changed = set(options.changed)
    failures = []

    for name in sorted(set(base_sections) | set(eco_sections)):
        if base_sections.get(name) != eco_sections.get(name):
            failures.append("section %s differs" % name)

    same = 0
    for name, entry in base_nets.items():
        if name in changed:
            continue
        if name not in eco_nets:
            failures.append("net %s is missing" % name)
        elif eco_nets[name] != entry:
            failures.append("net %s differs" % name)
        else:
            same += 1
    for name in eco_nets:
        if name not in base_nets and name not in changed:
            failures.append("net %s is new but not listed as changed" % name)
    for name in changed:
        if name not in eco_nets:
            failures.append("changed net %s is missing" % name)

    # Changed nets may not add or drop wiring on Via3 and above. Nets kept
    # with their upper layers must hold them exactly.
    for name in sorted(changed & set(eco_nets)):
        before = upper_shapes(base_nets.get(name, ""))
        after = upper_shapes(eco_nets[name])
        if before != after:
            failures.append("net %s: wiring on Via3 and above differs (%d statements before, %d after)"
                            % (name, len(before), len(after)))
        elif name in options.held and not before:
            failures.append("net %s is listed as held but has no upper wiring" % name)

    components = len([line for line in base_sections.get("COMPONENTS", []) if line.startswith("    - ")])
    special = len([line for line in base_sections.get("SPECIALNETS", []) if line.startswith("    - ")])
    print("compare_def: %s against %s" % (options.eco, options.base))
    print("compare_def: %d components, %d special nets and every other section identical" % (components, special)
          if not any(failure.startswith("section") for failure in failures) else
          "compare_def: sections differ")
    print("compare_def: %d of %d base nets identical, %d changed (%d new), upper layers of changed nets %s"
          % (same, len(base_nets), len(changed), len(changed - set(base_nets)),
             "kept" if not any("Via3" in failure for failure in failures) else "altered"))
    for failure in failures[:20]:
        print("compare_def: FAIL " + failure)
    if len(failures) > 20:
        print("compare_def: FAIL and %d more" % (len(failures) - 20))
    print("compare_def: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
