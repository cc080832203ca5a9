#!/usr/bin/env python3
"""Write a testbench monitor that counts, per RTL register, the clock edges at which it holds."""

import json
import re
import sys
from collections import defaultdict

FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
GATE_CELL = "sg13g2_slgcp_1"
FREE_CLOCKS = ("clk", "reg_clk")
TOP = "memc_tb.dut"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Wire:
    def __init__(self, name, width, offset, upto, port):
        self.name = name
        self.width = width
        self.offset = offset
        self.upto = upto
        self.port = port

    def index(self, rtlil_index):
        position = rtlil_index - self.offset
        return self.width - 1 - position if self.upto else position


def read_rtlil(path):
    wires = {}
    cells = []
    connects = []
    module = None
    cell = None
    attributes = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1][1:]
                attributes = {}
                continue
            if module != "memc":
                continue
            if words[0] == "attribute":
                attributes[words[1]] = line.split(None, 2)[2].strip()
            elif words[0] == "wire":
                width, offset, upto, port = 1, 0, False, None
                position = 1
                while position < len(words) - 1:
                    if words[position] == "width":
                        width = int(words[position + 1])
                        position += 2
                    elif words[position] == "offset":
                        offset = int(words[position + 1])
                        position += 2
                    elif words[position] in ("input", "output", "inout"):
                        port = words[position]
                        position += 2
                    elif words[position] == "upto":
                        upto = True
                        position += 1
                    elif words[position] == "signed":
                        position += 1
                    else:
                        fail(f"{path}:{number}: unknown wire option {words[position]}")
                wires[words[-1]] = Wire(words[-1], width, offset, upto, port)
                attributes = {}
            elif words[0] == "cell":
                cell = {"type": words[1], "name": words[2], "attributes": attributes, "ports": {}, "line": number}
                attributes = {}
            elif words[0] == "connect" and cell is not None:
                cell["ports"][words[1][1:]] = line.split(None, 2)[2].strip()
            elif words[0] == "connect":
                connects.append((line, number))
            elif words[0] == "end" and cell is not None:
                cells.append(cell)
                cell = None
            elif words[0] == "end":
                module = None
            elif words[0] in ("process", "memory", "switch"):
                fail(f"{path}:{number}: {words[0]} left in the design, run proc and memory_map first")
    if not wires:
        fail(f"{path}: no module memc")
    return wires, cells, connects


def tokens_of(text):
    return text.replace("{", " { ").replace("}", " } ").split()


def parse_signal(tokens, position, wires, where):
    """One RTLIL signal from the tokens, as its bits least significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        chunks = []
        position += 1
        while tokens[position] != "}":
            chunk, position = parse_signal(tokens, position, wires, where)
            chunks.append(chunk)
        merged = []
        for chunk in reversed(chunks):
            merged.extend(chunk)
        return merged, position + 1
    if token[0] in "\\$":
        if token not in wires:
            fail(f"{where}: unknown wire {token}")
        wire = wires[token]
        chunk = [(token, i) for i in range(wire.width)]
        position += 1
        if position < len(tokens) and tokens[position].startswith("["):
            select = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", tokens[position])
            if not select:
                fail(f"{where}: unparsed selection {tokens[position]}")
            high = wire.index(int(select.group(1)))
            low = wire.index(int(select.group(2))) if select.group(2) else high
            high, low = max(high, low), min(high, low)
            chunk = [(token, i) for i in range(low, high + 1)]
            position += 1
        return chunk, position
    constant = re.fullmatch(r"(\d+)'([01xzm-]*)", token)
    if constant:
        return list(reversed(constant.group(2))), position + 1
    if re.fullmatch(r"-?\d+", token):
        return list(reversed(format(int(token) & 0xFFFFFFFF, "032b"))), position + 1
    fail(f"{where}: unparsed signal {token}")


def signal_bits(text, wires, where):
    tokens = tokens_of(text)
    bits, position = parse_signal(tokens, 0, wires, where)
    if position != len(tokens):
        fail(f"{where}: expected one signal in {text}")
    return bits


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def plain(name):
    return name[1:]


def main():
    rtlil, monitor_path, groups_path = sys.argv[1:4]
    enables_path = sys.argv[4] if len(sys.argv) > 4 else None
    wires, cells, connects = read_rtlil(rtlil)

    # nets, so that each clock pin can be traced to its gate or port
    nets = Nets()
    for line, number in connects:
        where = f"{rtlil}:{number}"
        tokens = tokens_of(line)[1:]
        left, position = parse_signal(tokens, 0, wires, where)
        right, position = parse_signal(tokens, position, wires, where)
        if position != len(tokens) or len(left) != len(right):
            fail(f"{where}: unparsed connect")
        for first, second in zip(left, right):
            if isinstance(first, tuple) and isinstance(second, tuple):
                nets.join(first, second)

    # flatten leaves a buffer cell on each port connection
    for cell in cells:
        if cell["type"] == "$buf":
            where = cell["name"]
            for first, second in zip(signal_bits(cell["ports"]["A"], wires, where), signal_bits(cell["ports"]["Y"], wires, where)):
                if isinstance(first, tuple) and isinstance(second, tuple):
                    nets.join(first, second)

    sources = {}
    for name in FREE_CLOCKS:
        wire = wires.get("\\" + name)
        if wire is None or wire.port != "input":
            fail(f"no input port {name}")
        sources[nets.find(("\\" + name, 0))] = ("free", name, f"{TOP}.{name}")
    for cell in cells:
        if cell["type"] == "\\" + GATE_CELL:
            output = signal_bits(cell["ports"]["GCLK"], wires, cell["name"])[0]
            gate = plain(cell["name"]).rsplit(".", 1)[0]
            sources[nets.find(output)] = ("gate", gate, f"{TOP}.{gate}.gated_clk")

    # registers by declared name and clock
    groups = {}
    for cell in cells:
        if cell["type"] not in FLOPS:
            if cell["type"].startswith("$") and "ff" in cell["type"]:
                fail(f"unhandled flop type {cell['type']} in {cell['name']}")
            continue
        where = cell["name"]
        clock_bits = signal_bits(cell["ports"]["CLK"], wires, where)
        source = sources.get(nets.find(clock_bits[0]))
        if source is None:
            fail(f"{where}: clock {cell['ports']['CLK']} reaches no gate and no clock port")
        memory = cell["name"].startswith("$memory")
        for bit in signal_bits(cell["ports"]["Q"], wires, where):
            if not isinstance(bit, tuple):
                fail(f"{where}: constant on a flop output")
            wire_name = plain(bit[0])
            base, word = wire_name, None
            if memory:
                element = re.fullmatch(r"(.*)\[(\d+)\]", wire_name)
                if not element:
                    fail(f"{where}: memory word {wire_name} without an index")
                base, word = element.group(1), int(element.group(2))
            key = (base, source[1])
            group = groups.setdefault(key, {"register": base, "clock_kind": source[0], "clock": source[1],
                                            "clock_path": source[2], "memory": memory, "bits": set(),
                                            "source": cell["attributes"].get("\\src", "").strip('"')})
            if group["memory"] != memory:
                fail(f"{base}: both a memory and a plain register")
            group["bits"].add((wire_name, word, bit[1]))

    # monitor expression of each group
    ordered = sorted(groups.values(), key=lambda group: (group["register"], group["clock"]))
    for number, group in enumerate(ordered):
        group["index"] = number
        group["width"] = len(group["bits"])
        path = f"{TOP}.{group['register']}"
        parts = []
        if group["memory"]:
            words = sorted({word for _, word, _ in group["bits"]})
            group["words"] = words
            for word in words:
                wire = wires["\\" + f"{group['register']}[{word}]"]
                held = [index for name, w, index in group["bits"] if w == word]
                if len(held) != wire.width:
                    fail(f"{group['register']}[{word}]: part of a memory word on this clock")
                parts.append((f"{{>>{{{path}[{word}]}}}}", wire.width))
        else:
            wire = wires["\\" + group["register"]]
            indices = sorted(index for _, _, index in group["bits"])
            if len(indices) == wire.width:
                parts.append((f"{{>>{{{path}}}}}", wire.width))
            else:
                # a packed register split across clocks, as the counters of pix_out
                ranges = []
                for index in indices:
                    if ranges and ranges[-1][1] == index - 1:
                        ranges[-1][1] = index
                    else:
                        ranges.append([index, index])
                for low, high in reversed(ranges):
                    parts.append((f"{path}[{high}:{low}]", high - low + 1))
                group["register"] += "".join(f"[{high}:{low}]" for low, high in reversed(ranges))
        group["parts"] = parts

    clocks = {}
    for group in ordered:
        clocks.setdefault(group["clock_path"], []).append(group)
    for name in FREE_CLOCKS:
        clocks.setdefault(f"{TOP}.{name}", [])

    lines = []
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module register_activity;")
    lines.append("")
    lines.append("  string test_name = \"workload_3d\";")
    lines.append("  real window_start;")
    lines.append("  real window_end;")
    lines.append("")
    lines.append("  initial void'($value$plusargs(\"test=%s\", test_name));")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (test_name)")
    lines.append("      \"passthrough\": begin")
    lines.append("        window_start = memc_tb.window_start_ns;")
    lines.append("        window_end = memc_tb.window_end_ns;")
    lines.append("      end")
    lines.append("      \"blanking\": begin")
    lines.append("        window_start = memc_tb.blanking_start_ns;")
    lines.append("        window_end = memc_tb.blanking_end_ns;")
    lines.append("      end")
    lines.append("      default: begin")
    lines.append("        window_start = memc_tb.workload_start_ns;")
    lines.append("        window_end = memc_tb.workload_end_ns;")
    lines.append("      end")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  // edges after the start time up to and including the end time, as in the activity dump")
    lines.append("  function automatic bit window_open();")
    lines.append("    return window_start != 0.0 && $realtime > window_start && (window_end == 0.0 || $realtime <= window_end);")
    lines.append("  endfunction")
    lines.append("")
    lines.append(f"  longint edges [{len(clocks)}];")
    lines.append(f"  longint held [{len(ordered)}];")
    lines.append(f"  longint toggles [{len(ordered)}];")
    lines.append("")
    for group in ordered:
        number = group["index"]
        names = []
        for part, (expression, width) in enumerate(group["parts"]):
            name = f"value_{number}_{part}"
            lines.append(f"  logic [{width - 1}:0] {name};")
            lines.append(f"  assign {name} = {expression};")
            names.append(name)
        lines.append(f"  logic [{group['width'] - 1}:0] value_{number};")
        lines.append(f"  logic [{group['width'] - 1}:0] last_{number};")
        lines.append(f"  assign value_{number} = {{{', '.join(names)}}};")
    lines.append("")

    # widths against the register list
    lines.append("  initial begin")
    for group in ordered:
        for part, (expression, width) in enumerate(group["parts"]):
            if expression.startswith("{>>"):
                inner = expression[4:-2]
                lines.append(f"    if ($bits({inner}) != {width}) $fatal(1, \"FAIL width of {inner}\");")
    lines.append("  end")
    lines.append("")

    for clock_number, (clock_path, members) in enumerate(sorted(clocks.items())):
        lines.append(f"  bit open_{clock_number};")
        lines.append(f"  always @(posedge {clock_path}) open_{clock_number} = window_open();")
        lines.append(f"  always @(negedge {clock_path}) begin")
        lines.append(f"    if (open_{clock_number}) begin")
        lines.append(f"      edges[{clock_number}]++;")
        for group in members:
            number = group["index"]
            lines.append(f"      if (value_{number} == last_{number}) held[{number}]++;")
            lines.append(f"      toggles[{number}] += longint'($countones(value_{number} ^ last_{number}));")
        lines.append("    end")
        for group in members:
            number = group["index"]
            lines.append(f"    last_{number} = value_{number};")
        lines.append("  end")
        lines.append("")
        for group in members:
            group["clock_number"] = clock_number

    # candidate enables, sampled ahead of each edge of their registers' clock
    candidates = []
    if enables_path:
        by_register = {group["register"]: group for group in ordered}
        for number, line in enumerate(open(enables_path), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|", 4)]
            if len(fields) != 5 or fields[1] not in ("hold", "shared", "load"):
                fail(f"{enables_path}:{number}: expected name, kind, registers, sources and enable")
            name, kind, registers, starts, expression = fields
            # a register group, or one word of an array
            members = []
            values = []
            width = 0
            for register in registers.split():
                word = re.fullmatch(r"(.*)\[(\d+)\]", register)
                if register in by_register:
                    member = by_register[register]
                    values.append(f"value_{member['index']}")
                    width += member["width"]
                elif word and word.group(1) in by_register and by_register[word.group(1)]["memory"]:
                    member = by_register[word.group(1)]
                    if int(word.group(2)) not in member["words"]:
                        fail(f"{enables_path}:{number}: no word {register}")
                    part = member["words"].index(int(word.group(2)))
                    values.append(f"value_{member['index']}_{part}")
                    width += member["parts"][part][1]
                else:
                    fail(f"{enables_path}:{number}: no register group {register}")
                members.append(member)
            clock_paths = {member["clock_path"] for member in members}
            if len(clock_paths) != 1:
                fail(f"{enables_path}:{number}: registers on more than one clock")
            clock_path = clock_paths.pop()
            clock_number = members[0]["clock_number"]
            index = len(candidates)
            candidates.append({"name": name, "kind": kind, "registers": registers.split(), "sources": starts.split(),
                               "enable": expression})
            lines.append(f"  logic enable_{index};")
            lines.append(f"  logic [{width - 1}:0] candidate_{index};")
            lines.append(f"  logic [{width - 1}:0] candidate_last_{index};")
            lines.append(f"  longint candidate_counts_{index} [4];")
            lines.append(f"  assign candidate_{index} = {{{', '.join(values)}}};")
            lines.append(f"  always @(posedge {clock_path}) enable_{index} = {expression.replace('@', TOP + '.')};")
            lines.append(f"  always @(negedge {clock_path}) begin")
            lines.append(f"    if (open_{clock_number}) begin")
            lines.append(f"      candidate_counts_{index}[0]++;")
            lines.append(f"      if (!enable_{index}) candidate_counts_{index}[1]++;")
            lines.append(f"      if (!enable_{index} && candidate_{index} != candidate_last_{index}) candidate_counts_{index}[2]++;")
            lines.append(f"      if (candidate_{index} == candidate_last_{index}) candidate_counts_{index}[3]++;")
            lines.append("    end")
            lines.append(f"    candidate_last_{index} = candidate_{index};")
            lines.append("  end")
            lines.append("")

    lines.append("  final begin")
    lines.append("    $display(\"REGISTERS window %0.3f %0.3f\", window_start, window_end);")
    for clock_number, (clock_path, members) in enumerate(sorted(clocks.items())):
        lines.append(f"    $display(\"REGISTERS clock {clock_path} %0d\", edges[{clock_number}]);")
    lines.append(f"    for (int i = 0; i < {len(ordered)}; i++)")
    lines.append("      $display(\"REGISTERS group %0d %0d %0d\", i, held[i], toggles[i]);")
    for index, candidate in enumerate(candidates):
        lines.append(f"    $display(\"ENABLE count {candidate['name']} %0d %0d %0d %0d\", candidate_counts_{index}[0], "
                     f"candidate_counts_{index}[1], candidate_counts_{index}[2], candidate_counts_{index}[3]);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind memc_tb register_activity u_register_activity ();")

    with open(monitor_path, "w") as target:
        target.write("\n".join(lines) + "\n")

    # other names of each flop's net, since synthesis may name a flop after any of them
    names = defaultdict(list)
    for wire in wires.values():
        if wire.name.startswith("\\"):
            for index in range(wire.width):
                names[nets.find((wire.name, index))].append(f"{plain(wire.name)}[{index}]")
                if wire.width == 1:
                    names[nets.find((wire.name, index))].append(plain(wire.name))

    listing = []
    for group in ordered:
        listing.append({
            "index": group["index"],
            "register": group["register"],
            "width": group["width"],
            "clock_kind": group["clock_kind"],
            "clock": group["clock"],
            "clock_path": group["clock_path"],
            "clock_number": group["clock_number"],
            "memory": group["memory"],
            "source": group["source"],
            "bits": sorted(f"{name}[{index}]" for name, word, index in group["bits"]),
            "aliases": sorted({alias for name, word, index in group["bits"]
                               for alias in names[nets.find(("\\" + name, index))]}),
            "bit_aliases": {f"{name}[{index}]": sorted(names[nets.find(("\\" + name, index))])
                            for name, word, index in sorted(group["bits"])},
        })
    with open(groups_path, "w") as target:
        json.dump({"clocks": sorted(clocks), "groups": listing, "candidates": candidates}, target, indent=1)
    print(f"{len(ordered)} register groups, {sum(g['width'] for g in ordered)} bits, {len(clocks)} clocks")


if __name__ == "__main__":
    main()
