#!/usr/bin/env python3
"""Held clock edges and clock-pin power of every RTL register group, ranked by what a gate of its own would save."""

import argparse
import gzip
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from monitor import read_rtlil, signal_bits  # noqa: E402

RUNS = ("workload_3d", "passthrough", "blanking")
UNITS = ("u_search", "u_comp", "u_vec_post", "u_pix_in", "u_pix_out", "u_regs", "u_win_write")
WRAPPERS = ("u_luma_prev_even", "u_luma_prev_odd", "u_luma_next_even", "u_luma_next_odd", "u_chroma_prev",
            "u_chroma_next", "u_vectors")
VOLTAGE = 1.2
SINKS_PER_BUFFER = 8
AND_DELAY = 0.15


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unit_of(register):
    top = register.split(".")[0]
    if top in UNITS:
        return top
    if top in WRAPPERS:
        return "sram wrappers"
    return "stall and top"


# liberty tables

def cell_text(library, cell):
    with open(library) as source:
        text = source.read()
    start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        fail(f"no cell {cell} in {library}")
    depth = 0
    position = text.index("{", start.end())
    for end in range(position, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():end]
    fail(f"unterminated cell {cell}")


def groups_of(text, kind):
    """(header, body) of each group of this kind at any depth."""
    result = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    result.append((match.group(1).strip().strip('"'), text[match.end():end]))
                    break
    return result


def pin_body(cell, pin):
    for name, body in groups_of(cell, "pin"):
        if name == pin:
            return body
    fail(f"no pin {pin}")


def table(body, kind):
    group = groups_of(body, kind)
    if not group:
        return None
    content = group[0][1]
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', content.split("values", 1)[1])]
    first = re.search(r'index_1\s*\(\s*"([^"]+)"', content)
    second = re.search(r'index_2\s*\(\s*"([^"]+)"', content)
    return {"index_1": [float(v) for v in first.group(1).split(",")] if first else [0.0],
            "index_2": [float(v) for v in second.group(1).split(",")] if second else None,
            "values": values}


def lookup(data, first, second=None):
    """Linear interpolation in a table of one or two indices."""
    def position(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = next((k for k in range(len(axis) - 2) if value <= axis[k + 1]), len(axis) - 2)
        return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])

    rows = data["values"]
    i0, i1, fi = position(data["index_1"], first)
    if data["index_2"] is None:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + (row[i1] - row[i0]) * fi
    j0, j1, fj = position(data["index_2"], second)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def internal_energy(cell, pin, when=None, related=None, slew=0.1, load=None):
    """Rise plus fall internal energy of one internal_power group of a pin, in pJ."""
    body = pin_body(cell, pin)
    for _, power in groups_of(body, "internal_power"):
        condition = re.search(r'when\s*:\s*"([^"]*)"', power)
        related_pin = re.search(r'related_pin\s*:\s*"([^"]*)"', power)
        if (condition.group(1) if condition else None) != when:
            continue
        if (related_pin.group(1) if related_pin else None) != related:
            continue
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            data = table(power, kind)
            total += lookup(data, slew, load) if data["index_2"] is not None else lookup(data, slew)
        return total
    fail(f"no internal power on pin {pin} when {when} related to {related}")


def capacitance(cell, pin):
    return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body(cell, pin)).group(1))


# netlist

def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"no cells in {path}")
    return instances


def feedback(instances):
    """Cells of each flop's fanout-free input cone, three levels deep, that read the flop's own output or its inverse."""
    outputs = {"X", "Y", "Q", "GCLK", "Z"}
    driver = {}
    fanout = defaultdict(int)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = name
            else:
                fanout[net] += 1
    # buffered and inverted copies of a net
    copies = defaultdict(set)
    for name, (cell, pins) in instances.items():
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            copies[pins.get("A")].add(pins.get("X"))
        elif cell.startswith("sg13g2_inv_"):
            copies[pins.get("A")].add(pins.get("Y"))
    result = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith("sg13g2_sdfrbpq"):
            continue
        own = {pins.get("Q")}
        pending = [pins.get("Q")]
        while pending:
            for copy in copies.get(pending.pop(), ()):
                if copy not in own:
                    own.add(copy)
                    pending.append(copy)
        found = []
        frontier = [(pins.get("D"), 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            source = driver.get(net)
            if source is None or source in seen or not instances[source][0].startswith("sg13g2_"):
                continue
            seen.add(source)
            kind, source_pins = instances[source]
            if kind.startswith("sg13g2_sdfrbpq") or kind.startswith("sg13g2_tie"):
                continue
            buffer = kind.startswith(("sg13g2_buf_", "sg13g2_dlygate"))
            inputs = [n for p, n in source_pins.items() if p not in outputs]
            if not buffer and any(n in own for n in inputs):
                found.append(kind)
            next_depth = depth if buffer else depth + 1
            if next_depth < 3:
                frontier.extend((n, next_depth) for n in inputs if fanout[n] == 1)
        if found:
            result[name] = found
    return result


# activity of the gate-level runs

def saif_flops(path):
    """Clock and output toggle counts of every flop instance in a pin-level SAIF."""
    counts = {}
    current = None
    with gzip.open(path, "rt") as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                name = stripped[10:].strip()
                current = name.replace("\\", "") if "$_" in name else None
                continue
            if current is None:
                continue
            match = re.match(r"\((CLK|Q) .*\(TC (\d+)\)", stripped)
            if match:
                counts.setdefault(current, {})[match.group(1)] = int(match.group(2))
    return counts


def write_report(path, result):
    groups = result["groups"]
    runs = result["runs"]
    energies = result["energies_pJ"]
    short = {"workload_3d": "full", "passthrough": "pass", "blanking": "blank"}
    lines = []
    lines.append("Windows: " + ", ".join(f"{run} {runs[run]['seconds'] * 1e6:.1f} us ({runs[run]['clk_edges']} clk edges)"
                                         for run in RUNS) + ".")
    lines.append("")
    lines.append("Energy per clock cycle at the typical corner, pJ: " + ", ".join(f"{key} {value:.4f}"
                                                                             for key, value in energies.items()) + ".")
    lines.append("")
    totals = {run: sum(group[run]["pins_uW"] for group in groups) for run in RUNS}
    held = {run: sum(group[run]["held_uW"] for group in groups) for run in RUNS}
    lines.append("Clock pins of all groups, uW: " + ", ".join(f"{short[run]} {totals[run]:.0f} (held edges {held[run]:.0f})"
                                                             for run in RUNS) + ".")
    lines.append("")

    def triple(item, key, form):
        return " / ".join(form.format(item[run][key]) for run in RUNS)

    def share(data):
        return 100.0 * data["held"] / data["edges"] if data["edges"] else 0.0

    lines.append("| rank | group | unit | bits | clock | edges full / pass / blank | held % full / pass / blank "
                 "| clock pins uW full / pass / blank | net saving uW full / pass / blank | hold muxes / cells |")
    lines.append("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    ranked = sorted(groups, key=lambda group: -group["workload_3d"]["net_uW"])
    for rank, group in enumerate(ranked[:30], 1):
        lines.append(
            f"| {rank} | `{group['register']}` | {unit_of(group['register'])} | {group['width']} / {group['netlist_width']} "
            f"| {group['clock'] if group['clock_kind'] == 'free' else '`' + group['clock'] + '`'} "
            f"| {triple(group, 'edges', '{:d}')} | {' / '.join(f'{share(group[run]):.1f}' for run in RUNS)} "
            f"| {triple(group, 'pins_uW', '{:.1f}')} | {triple(group, 'net_uW', '{:.1f}')} | {group['hold_bits']} / {group['feedback']} |")
    lines.append("")

    lines.append("| unit | flops | clock pins uW full / pass / blank | held bit-edges % full / pass / blank "
                 "| held edges uW full / pass / blank | groups with a positive saving at full load, uW |")
    lines.append("| --- | --- | --- | --- | --- | --- |")
    units = {}
    for group in groups:
        units.setdefault(unit_of(group["register"]), []).append(group)
    order = list(UNITS) + ["sram wrappers", "stall and top"]
    for unit in order:
        members = units.get(unit, [])
        flops = sum(group["netlist_width"] for group in members)
        pins = [sum(group[run]["pins_uW"] for group in members) for run in RUNS]
        kept = [sum(group[run]["held_uW"] for group in members) for run in RUNS]
        bit_share = []
        for run in RUNS:
            edges = sum(group[run]["edges"] * group["netlist_width"] for group in members)
            bits = sum(group[run]["held"] * group["netlist_width"] for group in members)
            bit_share.append(100.0 * bits / edges if edges else 0.0)
        positive = sum(group["workload_3d"]["net_uW"] for group in members if group["workload_3d"]["net_uW"] > 0)
        lines.append(f"| {unit} | {flops} | {' / '.join(f'{v:.0f}' for v in pins)} | {' / '.join(f'{v:.0f}' for v in bit_share)} "
                     f"| {' / '.join(f'{v:.0f}' for v in kept)} | {positive:.0f} |")
    lines.append(f"| all | {sum(g['netlist_width'] for g in groups)} | {' / '.join(f'{totals[r]:.0f}' for r in RUNS)} | "
                 f"| {' / '.join(f'{held[r]:.0f}' for r in RUNS)} | "
                 f"{sum(g['workload_3d']['net_uW'] for g in groups if g['workload_3d']['net_uW'] > 0):.0f} |")
    lines.append("")

    lines.append("| candidate | kind | bits | muxes / cells freed (um2) | edges removed full / pass / blank | net saving uW full / pass / blank "
                 "| enable levels (buffers) | worst enable start | required at D / at a bank gate, ns | arrival, ns "
                 "| slack at a bank gate, ns | start to bank, um |")
    lines.append("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for candidate in sorted(result["candidates"], key=lambda c: -c["workload_3d"]["net_uW"]):
        timing = candidate.get("timing")
        removed = " / ".join("{} of {}".format(candidate[run]["closed"], candidate[run]["edges"]) for run in RUNS)
        net = triple(candidate, "net_uW", "{:.1f}")
        if timing:
            timed = (f"{timing['levels']} ({timing['buffers']}) | `{timing['start']}` | {timing['required']:.2f} / "
                     f"{timing['gate_required']:.2f} | {timing['arrival']:.2f} | {timing['gate_slack']:.2f} | {timing['distance_um']:.0f}")
        else:
            timed = "| | | | |"
        lines.append(f"| {candidate['name']} | {candidate['kind']} | {candidate['width']} | {candidate['freed_muxes']} / {candidate['freed_cells']} ({candidate['freed_area']:.0f}) | {removed} "
                     f"| {net} | {timed} |")
    lines.append("")

    # every group, by unit
    lines.append("| group | unit | bits | clock | edges full / pass / blank | held full / pass / blank "
                 "| clock pins uW full / pass / blank | net saving uW full / pass / blank | hold muxes / cells |")
    lines.append("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for group in sorted(groups, key=lambda group: (order.index(unit_of(group["register"])), group["register"])):
        lines.append(f"| `{group['register']}` | {unit_of(group['register'])} | {group['width']} / {group['netlist_width']} "
                     f"| {group['clock']} | {triple(group, 'edges', '{:d}')} | {triple(group, 'held', '{:d}')} "
                     f"| {triple(group, 'pins_uW', '{:.1f}')} | {triple(group, 'net_uW', '{:.1f}')} "
                     f"| {group['hold_bits']} / {group['feedback']} |")
    lines.append("")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="folder of the gate-level runs' activity")
    parser.add_argument("--sink-slew", type=float, required=True)
    parser.add_argument("--gate-slew", type=float, required=True)
    parser.add_argument("--leaf-load", type=float, required=True, help="pF on a buffer driving 8 sinks")
    parser.add_argument("--branch-load", type=float, required=True, help="pF on the strong buffer of a branch")
    parser.add_argument("--gate-load", type=float, required=True, help="pF on a gate output")
    parser.add_argument("--holds", required=True, help="register list after opt_dff, with hold enables as flop enables")
    parser.add_argument("--timing-request", required=True)
    parser.add_argument("--timing", help="enable timing of the candidates at the slow corner")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.groups) as source:
        listing = json.load(source)
    groups = listing["groups"]

    # counts of the three runs
    counts = {}
    for run in RUNS:
        path = f"{arguments.logs}/{run}.log"
        try:
            lines = open(path).read().splitlines()
        except OSError:
            fail(f"no log {path}")
        if "BENCH PASS" not in lines:
            fail(f"{run}: the bench did not pass")
        window = [line.split() for line in lines if line.startswith("REGISTERS window")]
        clock_edges = dict(line.split()[2:4] for line in lines if line.startswith("REGISTERS clock"))
        group_counts = {int(f[2]): (int(f[3]), int(f[4])) for f in (line.split() for line in lines)
                        if len(f) == 5 and f[0] == "REGISTERS" and f[1] == "group"}
        if len(window) != 1 or len(group_counts) != len(groups) or len(clock_edges) != len(listing["clocks"]):
            fail(f"{run}: counts incomplete in {path}")
        start, end = float(window[0][2]), float(window[0][3])
        if start <= 0 or end <= start:
            fail(f"{run}: no window")
        counts[run] = {"seconds": (end - start) * 1e-9, "clocks": {k: int(v) for k, v in clock_edges.items()},
                       "groups": group_counts}

    # energies, pJ per clock cycle
    flop = cell_text(arguments.library, "sg13g2_sdfrbpq_1")
    gate = cell_text(arguments.library, "sg13g2_slgcp_1")
    leaf = cell_text(arguments.library, "sg13g2_buf_8")
    strong = cell_text(arguments.library, "sg13g2_buf_16")
    held_energy = 0.5 * (internal_energy(flop, "CLK", "(D * RESET_B * !SCE * Q)", slew=arguments.sink_slew)
                         + internal_energy(flop, "CLK", "(!D * RESET_B * !SCE * !Q)", slew=arguments.sink_slew))
    pin_energy = capacitance(flop, "CLK") * VOLTAGE ** 2
    gate_idle = internal_energy(gate, "CLK", slew=arguments.gate_slew) + capacitance(gate, "CLK") * VOLTAGE ** 2
    gate_pass = internal_energy(gate, "GCLK", related="CLK", slew=arguments.gate_slew, load=arguments.gate_load) \
        + arguments.gate_load * VOLTAGE ** 2
    strong_pass = internal_energy(strong, "X", related="A", slew=arguments.gate_slew, load=arguments.branch_load) \
        + arguments.branch_load * VOLTAGE ** 2
    leaf_pass = internal_energy(leaf, "X", related="A", slew=arguments.sink_slew, load=arguments.leaf_load)
    energies = {"held_edge": held_energy, "sink_pin_switching": pin_energy, "gate_every_edge": gate_idle,
                "gate_passed_edge": gate_pass, "strong_buffer_passed_edge": strong_pass,
                "leaf_buffer_passed_edge": leaf_pass}

    # netlist flops of each group, their feedback at D, and the gate-level activity
    instances = read_netlist(arguments.netlist)
    flops = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_sdfrbpq"):
            flops[re.sub(r"\$_\w+$", "", name)] = name
    loops = feedback(instances)
    areas = {}

    def area_of(kind):
        if kind not in areas:
            areas[kind] = float(re.search(r"\barea\s*:\s*([0-9.]+)", cell_text(arguments.library, kind)).group(1))
        return areas[kind]

    saif = {run: saif_flops(f"{arguments.saif}/{run}.saif.gz") for run in RUNS}
    claimed = set()
    checks = []
    compared = {"edges": 0, "toggles": 0}
    owner = {}
    for group in groups:
        for alias in group["aliases"]:
            if alias in flops:
                owner.setdefault(flops[alias], set()).add(group["index"])
    shared = {name for name, owners in owner.items() if len(owners) > 1}
    if shared:
        fail(f"netlist flops named after two groups: {sorted(shared)[:5]}")
    for group in groups:
        present = sorted({flops[alias] for alias in group["aliases"] if alias in flops})
        claimed.update(present)
        group["flops"] = present
        group["netlist_width"] = len(present)
        group["feedback_flops"] = {name: len(loops[name]) for name in present if name in loops}
        group["feedback_area"] = {name: sum(area_of(kind) for kind in loops[name]) for name in present if name in loops}
        group["feedback"] = sum(group["feedback_flops"].values())
        group["feedback_cells"] = sorted({kind for name in present if name in loops for kind in loops[name]})
        for run in RUNS:
            edges = counts[run]["clocks"][group["clock_path"]]
            held, toggles = counts[run]["groups"][group["index"]]
            group[run] = {"edges": edges, "held": held, "toggles": toggles}
            if not present:
                continue
            clock_counts = {saif[run].get(name, {}).get("CLK") for name in present}
            if None in clock_counts:
                checks.append(f"{run} {group['register']}: flop without activity")
                continue
            compared["edges"] += 1
            gate_edges = [count // 2 for count in clock_counts]
            if max(abs(e - edges) for e in gate_edges) > 1:
                checks.append(f"{run} {group['register']}: {edges} edges in RTL, {min(gate_edges)} to {max(gate_edges)} in the netlist")
            output_toggles = sum(saif[run][name].get("Q", 0) for name in present)
            group[run]["netlist_toggles"] = output_toggles
            if len(present) == group["width"]:
                compared["toggles"] += 1
            if len(present) == group["width"] and abs(output_toggles - toggles) > len(present):
                checks.append(f"{run} {group['register']}: {toggles} bit changes in RTL, {output_toggles} in the netlist")
            if toggles < max(saif[run][name].get("Q", 0) for name in present) - 1:
                checks.append(f"{run} {group['register']}: fewer changes than one flop's toggles")
    unclaimed = sorted(set(flops.values()) - claimed)

    # bits whose hold synthesis maps to a flop enable, that is to a multiplexer at D
    wires, cells, _ = read_rtlil(arguments.holds)
    alias_group = {}
    for group in groups:
        for alias in group["aliases"]:
            alias_group[alias] = group["index"]
    hold_flops = defaultdict(set)
    unmatched = 0
    for cell in cells:
        if cell["type"] not in ("$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsre"):
            continue
        for bit in signal_bits(cell["ports"]["Q"], wires, cell["name"]):
            name = f"{bit[0][1:]}[{bit[1]}]"
            if name not in alias_group:
                unmatched += 1
                continue
            group = groups[alias_group[name]]
            instance = next((flops[alias] for aliases in group["bit_aliases"].values() if name in aliases
                             for alias in aliases if alias in flops), None)
            if instance:
                hold_flops[group["index"]].add(instance)
    if unmatched:
        checks.append(f"{unmatched} enable flop bits after opt_dff match no group")
    for group in groups:
        group["hold_flops"] = sorted(hold_flops[group["index"]])
        group["hold_bits"] = len(hold_flops[group["index"]])

    # enables of the candidates, counted like the registers
    enables = {}
    for run in RUNS:
        for line in open(f"{arguments.logs}/{run}.log"):
            fields = line.split()
            if len(fields) == 7 and fields[:2] == ["ENABLE", "count"]:
                enables.setdefault(fields[2], {})[run] = {
                    "edges": int(fields[3]), "closed": int(fields[4]), "closed_changed": int(fields[5]),
                    "held": int(fields[6])}
    candidates = listing.get("candidates", [])
    by_register = {group["register"]: group for group in groups}
    for candidate in candidates:
        if set(enables.get(candidate["name"], {})) != set(RUNS):
            fail(f"no enable counts of {candidate['name']}")
        if candidate["kind"] != "load" and any(enables[candidate["name"]][run]["closed_changed"] for run in RUNS):
            checks.append(f"{candidate['name']}: a register changed at an edge where its hold enable was low")
        # whole groups, or single words of an array
        member_flops = []
        hold = 0
        for register in candidate["registers"]:
            if register in by_register:
                member_flops.extend(by_register[register]["flops"])
                hold += by_register[register]["hold_bits"]
                continue
            base = register.rsplit("[", 1)[0]
            group = by_register[base]
            names = {flops[alias] for bit, aliases in group["bit_aliases"].items() if bit.startswith(register + "[")
                     for alias in aliases if alias in flops}
            member_flops.extend(sorted(names))
            hold += sum(1 for name in names if name in group["hold_flops"])
        members = [by_register[register if register in by_register else register.rsplit("[", 1)[0]]
                   for register in candidate["registers"]]
        candidate["flops"] = sorted(set(member_flops))
        candidate["width"] = len(candidate["flops"])
        candidate["hold_bits"] = hold
        cones = {}
        cone_areas = {}
        for member in members:
            cones.update(member["feedback_flops"])
            cone_areas.update(member["feedback_area"])
        candidate["freed_area"] = 0.0 if candidate["kind"] == "shared" else sum(cone_areas.get(name, 0.0) for name in candidate["flops"])
        candidate["gate_area"] = area_of("sg13g2_slgcp_1") + area_of("sg13g2_buf_16")
        candidate["freed_cells"] = 0 if candidate["kind"] == "shared" else sum(cones.get(name, 0) for name in candidate["flops"])
        candidate["freed_muxes"] = 0 if candidate["kind"] == "shared" else hold
        # a source is a register group or one bit of it; a target marked to: times a register that takes the enable
        targets = [token[3:] for token in candidate["sources"] if token.startswith("to:")]
        sources = [token for token in candidate["sources"] if not token.startswith("to:")]
        candidate["targets"] = sorted(name for register in targets for name in by_register[register]["flops"]) \
            if targets else candidate["flops"]
        candidate["source_flops"] = []
        for token in sources:
            if token in by_register:
                candidate["source_flops"].extend(by_register[token]["flops"])
            else:
                found = {flops[alias] for group in groups for alias in group["bit_aliases"].get(token, []) if alias in flops}
                if len(found) != 1:
                    fail(f"{candidate['name']}: no single flop for {token}")
                candidate["source_flops"].extend(found)
        if not candidate["targets"] or not candidate["source_flops"]:
            fail(f"{candidate['name']}: nothing to time")
        first = members[0]
        candidate["parent"] = first["clock_kind"] == "gate"
        if candidate["parent"]:
            candidate["reference"] = f"{first['clock']}.u_cell"
        else:
            candidate["reference"] = f"{first['register'].split('.')[0]}.u_capture_gate.u_cell"
        for run in RUNS:
            candidate[run] = dict(enables[candidate["name"]][run])

    # power and saving, in microwatts
    for group in groups:
        width = group["netlist_width"]
        free = "memc_tb.dut.reg_clk" if group["clock"] == "reg_clk" or group["register"].startswith("u_regs.") \
            else "memc_tb.dut.clk"
        leaves = math.ceil(width / SINKS_PER_BUFFER)
        for run in RUNS:
            seconds = counts[run]["seconds"]
            data = group[run]
            passed = data["edges"] - data["held"]
            free_edges = counts[run]["clocks"][free]
            data["pins_uW"] = data["edges"] * width * held_energy * 1e-12 / seconds * 1e6
            data["held_uW"] = data["held"] * width * held_energy * 1e-12 / seconds * 1e6
            data["gate_uW"] = (free_edges * gate_idle + passed * (gate_pass + strong_pass + leaves * leaf_pass)) \
                * 1e-12 / seconds * 1e6
            data["net_uW"] = data["held_uW"] - data["gate_uW"]
        group["net_total_uW"] = sum(group[run]["net_uW"] for run in RUNS)

    for candidate in candidates:
        width = candidate["width"]
        leaves = math.ceil(width / SINKS_PER_BUFFER)
        free = "memc_tb.dut.clk"
        for run in RUNS:
            seconds = counts[run]["seconds"]
            data = candidate[run]
            passed = data["edges"] - data["closed"]
            data["saved_uW"] = data["closed"] * width * held_energy * 1e-12 / seconds * 1e6
            data["gate_uW"] = (counts[run]["clocks"][free] * gate_idle
                               + passed * (gate_pass + strong_pass + leaves * leaf_pass)) * 1e-12 / seconds * 1e6
            data["net_uW"] = data["saved_uW"] - data["gate_uW"]

    with open(arguments.timing_request, "w") as target:
        for candidate in candidates:
            target.write("|".join([candidate["name"], candidate["reference"], " ".join(candidate["source_flops"]),
                                   " ".join(candidate["targets"])]) + "\n")
    timing = {}
    if arguments.timing:
        for line in open(arguments.timing):
            fields = line.split()
            if fields and fields[0] == "TIMING" and len(fields) == 11:
                timing[fields[1]] = {"slack": float(fields[2]), "arrival": float(fields[3]),
                                     "required": float(fields[4]), "gate_required": float(fields[5]),
                                     "parent_arrival": float(fields[6]), "levels": int(fields[7]),
                                     "buffers": int(fields[8]), "distance_um": float(fields[9]), "start": fields[10]}
        for candidate in candidates:
            if candidate["name"] not in timing:
                fail(f"no enable timing of {candidate['name']}")
            # a gate below a unit's gate folds that gate's enable into its own, one AND later
            entry = timing[candidate["name"]]
            arrival = entry["arrival"]
            if candidate["parent"]:
                arrival = max(arrival, entry["parent_arrival"] + AND_DELAY)
            entry["gate_slack"] = entry["gate_required"] - arrival
            candidate["timing"] = entry

    result = {"energies_pJ": energies, "runs": {run: {"seconds": counts[run]["seconds"],
                                                       "clk_edges": counts[run]["clocks"]["memc_tb.dut.clk"]}
                                                 for run in RUNS},
              "groups": groups, "candidates": candidates, "checks": checks, "unclaimed_flops": unclaimed}
    with open(arguments.output, "w") as target:
        json.dump(result, target, indent=1)

    write_report(arguments.report, result)

    # summary
    print("energy per clock cycle, pJ: " + ", ".join(f"{key} {value:.5f}" for key, value in energies.items()))
    print(f"{len(groups)} groups, {sum(g['width'] for g in groups)} RTL bits, {sum(g['netlist_width'] for g in groups)} "
          f"netlist flops, {len(unclaimed)} netlist flops outside the groups")
    print(f"edge counts of {compared['edges']} and bit changes of {compared['toggles']} group runs compared with the "
          f"gate-level activity, {len(checks)} disagreements")
    for line in checks[:20]:
        print("  " + line)
    if checks or unclaimed:
        print("REGISTERS CHECK FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
