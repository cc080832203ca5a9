import argparse
import os
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units", "group_path",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "all_inputs", "all_outputs",
               "all_clocks", "all_registers", "list"}


class ViewError(Exception):
    pass


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return "%.3f" % (value / 1000.0)


# LEF

def lef_tokens(path):
    found = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                found.append((word, number))
    return found


def parse_lef(path):
    tokens = lef_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("%s: ends inside a statement" % path)
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word, _ = take()
            if word == ";":
                return words
            words.append(word)

    def unparsed(word, line):
        raise ViewError("%s:%d: %s is not handled here" % (path, line, word))

    def rect(words, line):
        if words and words[0] == "MASK":
            words = words[2:]
        if len(words) != 4:
            raise ViewError("%s:%d: RECT needs 4 numbers" % (path, line))
        x1, y1, x2, y2 = (nm(word) for word in words)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def shapes(end_word):
        # LAYER and RECT statements up to END, by layer
        found = {}
        layer = None
        while True:
            word, line = take()
            if word == "END":
                if end_word is not None:
                    name, _ = take()
                    if name != end_word:
                        unparsed("END " + name, line)
                return found
            if word == "LAYER":
                words = statement()
                layer = words[0]
                found.setdefault(layer, [])
            elif word == "RECT":
                if layer is None:
                    raise ViewError("%s:%d: RECT before LAYER" % (path, line))
                found[layer].append(rect(statement(), line))
            elif word == "CLASS":
                statement()
            else:
                unparsed(word, line)

    macro = None
    while position < len(tokens):
        word, line = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            words = []
            while True:
                item, line = take()
                if item == "END":
                    take()
                    break
                words.append(item)
            if words[:2] != ["DATABASE", "MICRONS"]:
                unparsed("UNITS " + " ".join(words), line)
        elif word == "MACRO":
            if macro is not None:
                raise ViewError("%s:%d: a second MACRO" % (path, line))
            name, _ = take()
            macro = {"name": name, "pins": {}, "obs": {}, "size": None, "line": line}
            while True:
                item, line = take()
                if item == "END":
                    if take()[0] != name:
                        unparsed("END", line)
                    break
                if item == "CLASS":
                    macro["class"] = statement()
                elif item == "FOREIGN":
                    words = statement()
                    if len(words) > 1 and any(nm(value) != 0 for value in words[1:3]):
                        raise ViewError("%s:%d: FOREIGN with an offset is not handled" % (path, line))
                elif item == "ORIGIN":
                    words = statement()
                    if any(nm(value) != 0 for value in words):
                        raise ViewError("%s:%d: ORIGIN other than 0 0 is not handled" % (path, line))
                elif item == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        unparsed("SIZE " + " ".join(words), line)
                    macro["size"] = (nm(words[0]), nm(words[2]))
                elif item in ("SYMMETRY", "SITE", "PROPERTY"):
                    statement()
                elif item == "PIN":
                    pin_name, _ = take()
                    pin = {"use": "SIGNAL", "direction": None, "ports": {}}
                    while True:
                        key, line = take()
                        if key == "END":
                            if take()[0] != pin_name:
                                unparsed("END", line)
                            break
                        if key == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif key == "USE":
                            pin["use"] = statement()[0]
                        elif key in ("SHAPE", "PROPERTY", "MUSTJOIN", "TAPERRULE") or key.startswith("ANTENNA"):
                            statement()
                        elif key == "PORT":
                            for layer, rects in shapes(None).items():
                                pin["ports"].setdefault(layer, []).extend(rects)
                        else:
                            unparsed(key, line)
                    if pin_name in macro["pins"]:
                        raise ViewError("%s: pin %s twice" % (path, pin_name))
                    if not any(pin["ports"].values()):
                        raise ViewError("%s: pin %s has no RECT" % (path, pin_name))
                    macro["pins"][pin_name] = pin
                elif item == "OBS":
                    for layer, rects in shapes(None).items():
                        macro["obs"].setdefault(layer, []).extend(rects)
                else:
                    unparsed(item, line)
        elif word == "END":
            if take()[0] != "LIBRARY":
                unparsed("END", line)
        else:
            unparsed(word, line)
    if macro is None:
        raise ViewError("%s: no MACRO" % path)
    if macro["size"] is None:
        raise ViewError("%s: MACRO %s has no SIZE" % (path, macro["name"]))
    return macro


# drawn, pin and label layers of each metal and the outline layer, from the kit map

def parse_map(path):
    drawn, pins, labels = {}, {}, {}
    outline = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, kind, number, datatype = words[0], words[1], int(words[2]), int(words[3])
            if name == "DIEAREA":
                outline = (number, datatype)
            elif name == "NAME" and kind.endswith("/PIN"):
                labels[kind.split("/")[0]] = (number, datatype)
            elif kind == "PIN,LEFPIN":
                pins[name] = (number, datatype)
            elif kind.startswith("NET,"):
                drawn[name] = (number, datatype)
    if outline is None or not pins or not labels:
        raise ViewError("%s: no outline, pin or label layers found" % path)
    return drawn, pins, labels, outline


# GDS

def check_gds(macro, gds_path, map_path, failures):
    import klayout.db as db

    drawn, pin_layers, label_layers, outline_layer = parse_map(map_path)
    layout = db.Layout()
    layout.read(gds_path)
    scale = layout.dbu * 1000.0
    tops = [cell for cell in layout.top_cells() if cell.name == macro["name"]]
    if len(tops) != 1:
        raise ViewError("%s: %d top cells named %s (top cells %s)" % (
            gds_path, len(tops), macro["name"], [cell.name for cell in layout.top_cells()]))
    top = tops[0]

    def index(layer):
        return layout.find_layer(layer[0], layer[1])

    def box_nm(box):
        return (int(round(box.left * scale)), int(round(box.bottom * scale)),
                int(round(box.right * scale)), int(round(box.top * scale)))

    def boxes(layer, what):
        found = []
        layer_index = index(layer)
        if layer_index is None:
            return found
        for shape in top.shapes(layer_index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                found.append(box_nm(shape.bbox()))
            elif not shape.is_text():
                raise ViewError("%s: %s shape on %d/%d is no rectangle" % (gds_path, what, layer[0], layer[1]))
        return found

    # die size
    width, height = macro["size"]
    outlines = boxes(outline_layer, "outline")
    if len(outlines) != 1:
        raise ViewError("%s: %d outline shapes on %d/%d, not 1" % (gds_path, len(outlines), *outline_layer))
    die = outlines[0]
    print("die: LEF %s x %s um, GDS outline (%s %s) to (%s %s) um" % (
        um(width), um(height), um(die[0]), um(die[1]), um(die[2]), um(die[3])))
    if die != (0, 0, width, height):
        failures.append("die: GDS outline (%s %s %s %s) is not the LEF SIZE %s BY %s" % (
            um(die[0]), um(die[1]), um(die[2]), um(die[3]), um(width), um(height)))
    extent = box_nm(top.bbox())
    if extent[0] < 0 or extent[1] < 0 or extent[2] > width or extent[3] > height:
        failures.append("die: GDS shapes reach (%s %s %s %s), outside the LEF SIZE" % tuple(um(v) for v in extent))

    # pins against pin shapes and labels, layer by layer
    used_layers = set()
    for pin in macro["pins"].values():
        used_layers.update(pin["ports"])
    for layer in used_layers:
        if layer not in pin_layers or layer not in label_layers:
            raise ViewError("%s: LEF pin layer %s has no pin or label layer in the kit map" % (map_path, layer))

    matched = 0
    for layer in sorted(set(pin_layers) & set(label_layers)):
        shapes = boxes(pin_layers[layer], "pin")
        unused = set(shapes)
        labels = []
        label_index = index(label_layers[layer])
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if not shape.is_text():
                    continue
                text = shape.text
                labels.append((text.string, int(round(text.x * scale)), int(round(text.y * scale))))
        labelled = set()
        for name, pin in macro["pins"].items():
            for rect in pin["ports"].get(layer, []):
                if rect in unused:
                    unused.discard(rect)
                    matched += 1
                elif rect not in shapes:
                    failures.append("pin %s: LEF RECT %s on %s has no GDS pin shape there" % (
                        name, " ".join(um(v) for v in rect), layer))
        for text, x, y in labels:
            pin = macro["pins"].get(text)
            if pin is None:
                failures.append("GDS label %s on %s at (%s %s) is no LEF pin" % (text, layer, um(x), um(y)))
                continue
            if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in pin["ports"].get(layer, [])):
                labelled.add(text)
            else:
                failures.append("pin %s: GDS label on %s at (%s %s) lies on none of its LEF RECTs on that layer" % (
                    text, layer, um(x), um(y)))
        for rect in sorted(unused):
            failures.append("GDS pin shape on %s at (%s) belongs to no LEF pin" % (layer, " ".join(um(v) for v in rect)))
        for name in labelled:
            macro["pins"][name].setdefault("labels", set()).add(layer)
    for name, pin in macro["pins"].items():
        if not pin.get("labels"):
            failures.append("pin %s: no GDS label on any of its layers %s" % (name, sorted(pin["ports"])))
    print("pins: %d LEF pins, %d LEF RECTs matched by GDS pin shapes" % (len(macro["pins"]), matched))

    # obstructions cover what the GDS draws on their layers
    for layer in OBS_LAYERS:
        rects = macro["obs"].get(layer, [])
        if not rects:
            failures.append("OBS: none on %s" % layer)
            continue
        for rect in rects:
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                failures.append("OBS: %s RECT %s lies outside the die" % (layer, " ".join(um(v) for v in rect)))
        if layer not in drawn:
            raise ViewError("%s: no drawn layer for %s" % (map_path, layer))
        layer_index = index(drawn[layer])
        covered = rects + [rect for pin in macro["pins"].values() for rect in pin["ports"].get(layer, [])]

        # the chip may not route over any part of the block on these layers
        open_area = db.Region(db.Box(0, 0, width, height)) - db.Region([db.Box(*rect) for rect in covered])
        if not open_area.is_empty():
            failures.append("OBS: %s leaves %s um2 of the outline open, within (%s) um" % (
                layer, "%.2f" % (open_area.area() / 1e6), " ".join(um(v) for v in (lambda b: (b.left, b.bottom, b.right, b.top))(open_area.bbox()))))
        reach = (min(r[0] for r in covered), min(r[1] for r in covered),
                 max(r[2] for r in covered), max(r[3] for r in covered))
        if layer_index is None or top.bbox_per_layer(layer_index).empty():
            print("OBS %s: %d RECTs, nothing drawn on the layer" % (layer, len(rects)))
            continue
        drawn_box = box_nm(top.bbox_per_layer(layer_index))
        print("OBS %s: %d RECTs, with the pins (%s), GDS drawn (%s) um" % (
            layer, len(rects), " ".join(um(v) for v in reach), " ".join(um(v) for v in drawn_box)))
        if drawn_box[0] < reach[0] or drawn_box[1] < reach[1] or drawn_box[2] > reach[2] or drawn_box[3] > reach[3]:
            failures.append("OBS: %s drawn in the GDS at (%s), beyond the LEF OBS and pins (%s)" % (
                layer, " ".join(um(v) for v in drawn_box), " ".join(um(v) for v in reach)))


# pins by edge, as the integration notes give them

def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def report_edges(macro, failures):
    width, height = macro["size"]
    groups = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        for layer, rects in pin["ports"].items():
            for rect in rects:
                edges = [edge for edge, on in (("west", rect[0] == 0), ("east", rect[2] == width),
                                               ("south", rect[1] == 0), ("north", rect[3] == height)) if on]
                if len(edges) != 1:
                    failures.append("pin %s: RECT on %s touches %s of the die's edges" % (
                        name, layer, ", ".join(edges) if edges else "none"))
                    continue
                along = ((rect[1] + rect[3]) / 2.0) if edges[0] in ("west", "east") else ((rect[0] + rect[2]) / 2.0)
                base, bit = bus_key(name)
                entry = groups.setdefault((edges[0], layer, base), {"bits": [], "along": []})
                entry["bits"].append(bit)
                entry["along"].append(along)
    print("signal pins by edge (position along the edge in um, from the south or west corner):")
    for (edge, layer, base), entry in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["along"]))):
        bits = [bit for bit in entry["bits"] if bit is not None]
        label = "%s[%d:%d]" % (base, max(bits), min(bits)) if bits else base
        low, high = min(entry["along"]), max(entry["along"])
        span = um(low) if low == high else "%s to %s" % (um(low), um(high))
        print("  %-5s  %-9s  %-22s %4d  %s" % (edge, layer, label, len(entry["bits"]), span))
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer, rects in pin["ports"].items():
            widths = sorted({r[2] - r[0] for r in rects})
            vertical = all(r[3] - r[1] > r[2] - r[0] for r in rects)
            centres = sorted((r[0] + r[2]) / 2.0 for r in rects)
            pitches = sorted({int(round(b - a)) for a, b in zip(centres, centres[1:])})
            print("supply %s (%s) on %s: %d %s straps, width %s um, pitch %s um, x %s to %s um, y %s to %s um" % (
                name, pin["use"].lower(), layer, len(rects), "vertical" if vertical else "mixed",
                "/".join(um(w) for w in widths), "/".join(um(p) for p in pitches) if pitches else "n/a",
                um(centres[0]), um(centres[-1]), um(min(r[1] for r in rects)), um(max(r[3] for r in rects))))


# Liberty and netlist ports against the LEF's signal pins

def expand(names, buses):
    found = set()
    for name in names:
        if name in buses:
            low, high = buses[name]
            found.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
        else:
            found.add(name)
    return found


def liberty_pins(path, cell_name):
    text = open(path).read()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        body = match.group(2)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        if not low or not high:
            raise ViewError("%s: type %s without bit_from and bit_to" % (path, match.group(1)))
        types[match.group(1)] = sorted((int(low.group(1)), int(high.group(1))))
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell_name), text)
    if not cell:
        raise ViewError("%s: no cell %s" % (path, cell_name))
    body = text[cell.end():]
    buses = {}
    for match in re.finditer(r'bus\s*\(\s*"?([\w]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', body):
        if match.group(2) not in types:
            raise ViewError("%s: bus %s of unknown type %s" % (path, match.group(1), match.group(2)))
        buses[match.group(1)] = types[match.group(2)]
    scalars = set(re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', body))
    bus_bits = {name for name in scalars if bus_key(name)[0] in buses}
    if not scalars and not buses:
        raise ViewError("%s: cell %s has no pins" % (path, cell_name))
    return expand(buses, buses) | (scalars - bus_bits)


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(module), text)
    if not start:
        raise ViewError("%s: no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    header = text[start.end():end]
    buses, names = {}, set()
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", header):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\").strip()
            names.add(name)
            if match.group(2):
                buses[name] = sorted((int(match.group(3)), int(match.group(4))))
    if not names:
        raise ViewError("%s: module %s declares no ports" % (path, module))
    return expand(names, buses)


def compare_ports(what, path, found, macro, supplies, failures):
    expected = {name for name, pin in macro["pins"].items() if supplies or pin["use"] not in SUPPLY_USES}
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    print("%s %s: %d ports, %d LEF pins%s" % (what, os.path.basename(path), len(found), len(expected),
                                            "" if supplies else " without the supplies"))
    if missing:
        failures.append("%s %s: no port for LEF pins %s" % (what, path, ", ".join(missing[:8])))
    if extra:
        failures.append("%s %s: ports %s are no LEF pins" % (what, path, ", ".join(extra[:8])))


# SDC that stands alone, with literal values only

def sdc_commands(path):
    # commands with their first line number, continuations joined
    found = []
    pending, first = "", 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not pending:
                first = number
            if line.rstrip("\n").endswith("\\"):
                pending += line.rstrip("\n")[:-1] + " "
                continue
            command = (pending + line).strip()
            pending = ""
            if command and not command.startswith("#"):
                found.append((first, command))
    if pending:
        raise ViewError("%s: ends in a continuation line" % path)
    return found


def check_sdc(path, failures):
    commands = sdc_commands(path)
    if not commands:
        raise ViewError("%s: no commands" % path)
    for number, command in commands:
        where = "%s:%d" % (path, number)
        if command.split()[0] not in SDC_COMMANDS:
            failures.append("%s: %s is no plain SDC command" % (where, command.split()[0]))
        depth = 0
        variable = False
        for position, char in enumerate(command):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth < 0:
                    raise ViewError("%s: unbalanced braces" % where)
            elif depth == 0 and char == "$":
                if not variable:
                    failures.append("%s: variable in %s" % (where, command[:80]))
                variable = True
            elif depth == 0 and char == ";":
                failures.append("%s: two commands on one line" % where)
            elif depth == 0 and char == "[":
                query = re.match(r"[^\s\]]*", command[position + 1:]).group(0)
                if query not in SDC_QUERIES:
                    failures.append("%s: [%s is no plain SDC query" % (where, query))
        if depth != 0:
            raise ViewError("%s: unbalanced braces" % where)
    print("sdc %s: %d commands" % (os.path.basename(path), len(commands)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--sdc", nargs="*", default=[])
    arguments = parser.parse_args()

    failures = []
    try:
        for path in [arguments.lef, arguments.gds, arguments.map] + arguments.lib + arguments.sdc + \
                [arguments.netlist] * bool(arguments.netlist):
            if not os.path.isfile(path):
                raise ViewError("no file %s" % path)
        macro = parse_lef(arguments.lef)
        print("lef %s: macro %s, SIZE %s BY %s, %d pins, OBS on %s" % (
            arguments.lef, macro["name"], um(macro["size"][0]), um(macro["size"][1]), len(macro["pins"]),
            " ".join(sorted(macro["obs"]))))
        check_gds(macro, arguments.gds, arguments.map, failures)
        report_edges(macro, failures)
        for path in arguments.lib:
            compare_ports("liberty", path, liberty_pins(path, macro["name"]), macro, True, failures)
        if arguments.netlist:
            compare_ports("netlist", arguments.netlist, netlist_ports(arguments.netlist, macro["name"]), macro,
                          False, failures)
        for path in arguments.sdc:
            check_sdc(path, failures)
    except ViewError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append("stopped: %s: %s" % (type(error).__name__, error))

    for failure in failures:
        print("FAIL " + failure)
    print("CHECK VIEWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
