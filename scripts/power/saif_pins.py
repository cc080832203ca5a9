"""Write a pin-level SAIF for OpenSTA from a Verilator SAIF of the netlist's nets."""

import re
import sys

CONSTANT = re.compile(r"^(\d+)'[bB]([01]+)$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for item in expression[1:-1].split(","):
            result.extend(bits(item))
        return result
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant.group(1))
    return [plain(expression)]


def cell_pins(netlist):
    """Instance name, then pin and net pairs, of every cell in the netlist."""
    with open(netlist) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "assign", "endmodule"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)):
            nets = bits(expression)
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                for index, net in enumerate(reversed(nets)):
                    pins.append((f"{pin}[{index}]", net))
        yield plain(match.group(2)), pins


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    scope, source_path, netlist, target_path = sys.argv[1:5]
    scope_path = scope.split("/")

    # net activity at the scope, and the header lines
    header = []
    activity = {}
    stack = []
    in_net = False
    with open(source_path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif not stack:
                header.append(line)
            elif in_net and stack == scope_path:
                name, values = text[1:].split(None, 1)
                activity[re.sub(r"\\(.)", r"\1", name)] = values[:-1]
    if not activity:
        print(f"no nets at scope {scope}")
        return 1

    ports = 0
    pins = 0
    missing = 0
    with open(target_path, "w") as target:
        target.writelines(header)
        for depth, name in enumerate(scope_path):
            target.write(" " * (depth + 1) + f"(INSTANCE {name}\n")
        indent = " " * (len(scope_path) + 1)
        target.write(f"{indent}(NET\n")
        with open(netlist) as source:
            declarations = source.read().split("endmodule")[0]
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
            for port in (plain(item) for item in names.split(",")):
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    members = [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    members = [port]
                for member in members:
                    if member in activity:
                        target.write(f"{indent} ({saif_name(member)} {activity[member]})\n")
                        ports += 1
        target.write(f"{indent})\n")
        for instance, connections in cell_pins(netlist):
            lines = []
            for pin, net in connections:
                if net is None:
                    continue
                if net in activity:
                    lines.append(f"{indent}  ({saif_name(pin)} {activity[net]})\n")
                    pins += 1
                else:
                    missing += 1
            if lines:
                target.write(f"{indent}(INSTANCE {instance}\n{indent} (NET\n")
                target.writelines(lines)
                target.write(f"{indent} )\n{indent})\n")
        for depth in reversed(range(len(scope_path))):
            target.write(" " * (depth + 1) + ")\n")
        target.write(")\n")
    print(f"{ports} ports, {pins} cell pins with activity, {missing} connected pins without")
    return 0 if pins > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
