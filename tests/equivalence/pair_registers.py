import re
import sys

# Each register of the changed unit reads the release's register that it stands for, and its own flop runs on as a
# shadow that must match it, so the solver meets each cone once. A register keeps its partner by name, and a copy
# takes the release's bits named in the unit's copies file.

STORAGE = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}

path = sys.argv[1]
copies_path = sys.argv[2] if len(sys.argv) > 2 else "-"
text = open(path).read()
module = re.search(r"^module \\harness\n(.*?)^end\n", text, re.S | re.M)
body = module.group(1)

# name, then width and offset of every wire
widths = {}
for line in re.findall(r"^  wire (.*)$", body, re.M):
    words = line.split()
    width = int(words[words.index("width") + 1]) if "width" in words else 1
    offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
    widths[words[-1]] = (width, offset, "upto" in words)


def bits(spec):
    # a wire, or one slice of it, as single bits from the lowest
    match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", spec.strip())
    if not match or match.group(1) not in widths or widths[match.group(1)][2]:
        sys.exit(f"unparsed signal: {spec}")
    name = match.group(1)
    width, offset, _ = widths[name]
    if match.group(2) is None:
        low, high = offset, offset + width - 1
    elif match.group(3) is None:
        low = high = int(match.group(2))
    else:
        high, low = int(match.group(2)), int(match.group(3))
    return [f"{name} [{i}]" for i in range(low, high + 1)]


def concat(bit_list):
    return "{ " + " ".join(reversed(bit_list)) + " }"


# A rule ending in "when" and a signal of the release holds the pair apart: both flops run on, and they must match
# only while that signal is high.
copies = []
if copies_path != "-":
    for line in open(copies_path):
        if line.strip() and not line.startswith("#"):
            pattern, spec = line.split(None, 1)
            spec, _, when = spec.partition(" when ")
            copies.append((re.compile(pattern), spec.strip(), when.strip()))

# flops of both copies by their outputs
gold = {}
gate = {}
for cell in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", body, re.S | re.M):
    if cell.group(1) not in STORAGE:
        continue
    q = re.search(r"^    connect \\Q (.+)$", cell.group(3), re.M).group(1)
    if q.startswith("\\u_miter.gold."):
        gold[q] = cell
    elif q.startswith("\\u_miter.gate."):
        gate[q] = cell
if not gold or not gate:
    sys.exit("no registers found")

held = []
apart = []
unpaired = []
used = set()
for q, cell in gate.items():
    wire = q.split(" ")[0][len("\\u_miter.gate."):]
    rule = next(((spec, when) for pattern, spec, when in copies if pattern.fullmatch(wire)), None)
    if rule is not None and rule[1]:
        source = bits("\\u_miter.gold." + rule[0])
        if len(source) != len(bits(q)):
            sys.exit(f"widths differ: {q}")
        apart.append((q, source, bits("\\u_miter.gold." + rule[1])))
        used.update(source)
        continue
    partner = "\\u_miter.gold." + q[len("\\u_miter.gate."):]
    if partner in gold and len(bits(partner)) == len(bits(q)):
        held.append((q, bits(partner)))
        used.update(bits(partner))
        continue
    if rule is None:
        unpaired.append(q)
        continue
    source = bits("\\u_miter.gold." + rule[0])
    held.append((q, [source[i % len(source)] for i in range(len(bits(q)))]))
    used.update(source)

declared = ""
added = ""
edits = []
equalities = []
for index, (gate_q, gold_bits) in enumerate(held):
    shadow = f"$shadow_{index}"
    width = len(gold_bits)
    cell = gate[gate_q]
    edits.append((cell.start(), cell.end(), cell.group(0).replace(f"    connect \\Q {gate_q}\n", f"    connect \\Q {shadow}\n")))
    declared += f"  wire width {width} {shadow}\n"
    added += f"  connect {gate_q} {concat(gold_bits)}\n"
    result = f"$match_{index}"
    declared += f"  wire {result}\n"
    added += f"""  cell $eq {result}_cell
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {width}
    parameter \\B_WIDTH {width}
    parameter \\Y_WIDTH 1
    connect \\A {shadow}
    connect \\B {concat(gold_bits)}
    connect \\Y {result}
  end
"""
    equalities.append(result)
for start, end, replacement in sorted(edits, reverse=True):
    body = body[:start] + replacement + body[end:]

for index, (gate_q, gold_bits, when) in enumerate(apart):
    width = len(gold_bits)
    result = f"$apart_{index}"
    declared += f"  wire {result}_equal\n  wire {result}_idle\n  wire {result}\n"
    added += f"""  cell $eq {result}_equal_cell
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {width}
    parameter \\B_WIDTH {width}
    parameter \\Y_WIDTH 1
    connect \\A {gate_q}
    connect \\B {concat(gold_bits)}
    connect \\Y {result}_equal
  end
  cell $logic_not {result}_idle_cell
    parameter \\A_SIGNED 0
    parameter \\A_WIDTH {len(when)}
    parameter \\Y_WIDTH 1
    connect \\A {concat(when)}
    connect \\Y {result}_idle
  end
  cell $logic_or {result}_cell
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A {result}_equal
    connect \\B {result}_idle
    connect \\Y {result}
  end
"""
    equalities.append(result)

# a tree of logical ands, so that the solver sees each equality alone
terms = equalities
counter = 0
while len(terms) > 1:
    joined = []
    for i in range(0, len(terms) - 1, 2):
        counter += 1
        result = f"$both_{counter}"
        declared += f"  wire {result}\n"
        added += f"""  cell $logic_and {result}_cell
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A {terms[i]}
    connect \\B {terms[i + 1]}
    connect \\Y {result}
  end
"""
        joined.append(result)
    terms = joined + terms[len(terms) & ~1:]
added += f"  connect \\initial_equal {terms[0]}\n"
added += f"  connect \\registers_equal {terms[0]}\n"
open(path, "w").write(text[:module.start(1)] + declared + body + added + text[module.end(1):])

print(f"{len(held)} registers of the changed unit held to the release's, {len(apart)} apart, {len(unpaired)} free")
for q, _, _ in apart:
    print(f"apart: {q}")
for q in unpaired:
    print(f"free: {q}")
for q in gold:
    if not set(bits(q)) <= used:
        print(f"release only: {q}")
