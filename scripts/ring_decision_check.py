#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ring_decision_check.py  Core reset fan-out into the control ring
# ----------------------------------------------------------------------------
import json
import re
import sys

CORE_RESET = "rst_n"
RING_CLOCK = "ring_clk"
SHOWN      = 4

# Flattening names each update stage after the top-level net that it drives,
# as in the qualified crossing of the sign-off configuration. The expected
# counts keep a renamed ring from passing with empty groups. The ring holds
# 74 bits and 8 per column, and every bit but the three status flags has an
# update stage, so 327 at 32 columns.
GUARDED = {
    "update stages": (327, r"(ring_threshold|ring_clear_status|ring_width_low|ring_width_high|ring_margin"
                           r"|penalty_same|penalty_skip1|penalty_skip2|u_back_end\.unresolved_limit"
                           r"|u_back_end\.gen_column\[\d+\]\.u_column\.window_setting)(\[\d+\])?_reg"),
    "request toggle": (1, r"request_reg|u_ring\.request_q_reg"),
    "lost-update flag": (1, r"u_ring\.lost_q_reg"),
}


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
def read_liberty(path):
    text = open(path).read()
    starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    if not starts:
        raise CheckError(f"no cells in {path}")

    kinds = {}
    for this, following in zip(starts, starts[1:] + [None]):
        body = text[this.end():following.start() if following else len(text)]
        asynchronous = " ".join(re.findall(r'\b(?:clear|preset)\s*:\s*"([^"]*)"', body))
        functions = set(re.findall(r'\bfunction\s*:\s*"([^"]*)"', body))
        kinds[this.group(1)] = {
            "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body)),
            "flip_flop": bool(re.search(r"\bff\s*\(", body)),
            "asynchronous": set(re.findall(r"\w+", asynchronous)),
            "clock": set(re.findall(r'\bclocked_on\s*:\s*"(\w+)"', body)),
            "buffer": len(functions) == 1 and re.fullmatch(r"\w+", next(iter(functions))) is not None,
        }
    return kinds


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, kinds):
        modules = json.load(open(path))["modules"]
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path} holds {len(tops)} top modules, expected one")
        top = tops[0]

        self.kinds = kinds
        self.cells = top["cells"]
        self.ports = {name: port["bits"] for name, port in top["ports"].items()}
        # Every pin of a macro, whose Liberty is not read, counts as a load
        self.loads = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def kind(self, name):
        return self.kinds.get(self.cells[name]["type"])

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(pin) == "output"
                for bit in bits if not isinstance(bit, str)]

    # Registers reached through logic, and registers whose reset is reached
    def fan_out(self, name):
        return self.fan_out_bits(self.outputs(name))

    def fan_out_bits(self, bits):
        seen = set(bits)
        queue = list(seen)
        registers = set()
        resets = set()
        while queue:
            for load, pin in self.loads.get(queue.pop(), ()):
                kind = self.kind(load)
                if kind is None or kind["sequential"]:
                    (resets if kind and pin in kind["asynchronous"] else registers).add(load)
                    continue
                for bit in self.outputs(load):
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
        return registers, resets

    # Clock port of a flip-flop, back through buffers
    def clock_port(self, name):
        kind = self.kind(name)
        if not kind or not kind["flip_flop"] or len(kind["clock"]) != 1:
            return None
        bits = self.cells[name]["connections"][next(iter(kind["clock"]))]
        while bits[0] in self.driver:
            source, _ = self.driver[bits[0]]
            source_kind = self.kind(source)
            if not source_kind or not source_kind["buffer"]:
                return None
            inputs = [pin for pin, direction in self.cells[source]["port_directions"].items()
                      if direction == "input"]
            bits = self.cells[source]["connections"][inputs[0]]
        ports = [port for port, port_bits in self.ports.items() if port_bits == bits]
        return ports[0] if ports else None


def registers(count):
    return f"{count} register" + ("" if count == 1 else "s")


def listed(names, guarded):
    names = sorted(names, key=lambda name: (name in guarded, name))
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# ============================================================================
# Check
# ============================================================================
def check(netlist_json, liberty):
    netlist = Netlist(netlist_json, read_liberty(liberty))
    failures = []
    summary = ""

    # Guarded groups
    groups = {}
    for group, (expected, pattern) in GUARDED.items():
        members = {name for name in netlist.cells if re.fullmatch(pattern, name)}
        if len(members) != expected:
            raise CheckError(f"{len(members)} {group} found in the netlist, expected {expected}")
        groups[group] = members
    guarded = set().union(*groups.values())

    # Ring registers that the core reset clears asynchronously, and the
    # registers that they reach through logic
    if CORE_RESET not in netlist.ports:
        raise CheckError(f"no port {CORE_RESET} in the netlist")
    _, cleared = netlist.fan_out_bits(netlist.ports[CORE_RESET])
    sources = {name for name in cleared if netlist.clock_port(name) == RING_CLOCK}
    if not sources:
        raise CheckError(f"{CORE_RESET} clears no register on {RING_CLOCK}")
    print(f"{CORE_RESET} clears {registers(len(sources))} on {RING_CLOCK}: {listed(sources, guarded)}")
    reached = set()
    for source in sources:
        reached |= netlist.fan_out(source)[0]
    reached -= sources
    hit = [f"{len(reached & members)} {group}" for group, members in groups.items() if reached & members]
    print(f"they reach {registers(len(reached))} through logic: {listed(reached, guarded) or 'none'}")
    print(f"guarded among them: {', '.join(hit) or 'none'}")

    if len(reached) != 1:
        failures.append(f"the asynchronously cleared core reset reaches {registers(len(reached))}, "
                        f"expected exactly one")
    if reached & guarded:
        failures.append(f"the core reset reaches {', '.join(hit)} without a register between")
    if sources & guarded:
        failures.append(f"{CORE_RESET} clears {registers(len(sources & guarded))} of the guarded groups")

    # Decision register
    if len(reached) == 1 and not reached & guarded:
        decision = next(iter(reached))
        clock = netlist.clock_port(decision)
        if clock != RING_CLOCK:
            failures.append(f"{decision} is not a flip-flop on {RING_CLOCK}")
        decided, _ = netlist.fan_out(decision)
        covered = [f"{len(decided & members)} of {len(members)} {group}" for group, members in groups.items()]
        summary = f"{decision} on {clock or 'no clock port'} reaches {', '.join(covered)}"
        print(summary)
        for group, members in groups.items():
            if members - decided:
                failures.append(f"{decision} misses {len(members - decided)} {group}")

    return failures, summary


def main():
    netlist_json, liberty, source = sys.argv[1:4]
    try:
        failures, summary = check(netlist_json, liberty)
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures = [f"cannot check {source}: {error}"]
    if failures:
        print(f"RING DECISION FAIL: {'; '.join(failures)}")
        return 1
    print(f"RING DECISION PASS: the core reset reaches 1 register through logic, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
