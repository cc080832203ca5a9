import re
import sys

# A mutant register held equal reads the original's value, and its own flop runs on as a shadow that must match it,
# so the solver meets each cone once. Registers held apart keep both copies and must match only under their condition.

STORAGE = {
    "$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}

ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr"}

arguments = sys.argv[1:]
zero = "--zero" in arguments
if zero:
    arguments.remove("--zero")
path = arguments[0]
text = open(path).read()
module = re.search(r"^module \\harness\n(.*?)^end\n", text, re.S | re.M)
body = module.group(1)
wires = {line.split()[-1] for line in re.findall(r"^  wire .*$", body, re.M)}

# apart file: a pattern of the original's register names, then the condition under which the pair must match
rules = []
if len(arguments) > 1:
    for line in open(arguments[1]):
        if line.strip() and not line.startswith("#"):
            pattern, condition = line.split(None, 1)
            rules.append((re.compile(pattern), condition.strip()))

# flops of both copies by their outputs
gold = {}
gate = {}
for cell in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", body, re.S | re.M):
    if cell.group(1) not in STORAGE:
        continue
    fields = cell.group(3)
    q = re.search(r"^    connect \\Q (.+)$", fields, re.M).group(1)
    bits = int(re.search(r"^    parameter \\WIDTH (\d+)$", fields, re.M).group(1))
    if "u_miter.gold." in q:
        gold[q] = (bits, cell.group(1))
    elif "u_miter.gate." in q:
        gate[q] = (cell.span(), cell.group(1))

held = []
apart = []
starting = []
for q, (bits, kind) in gold.items():
    partner = q.replace("\\u_miter.gold.", "\\u_miter.gate.").replace("$flatten\\u_miter.\\gold.", "$flatten\\u_miter.\\gate.")
    rule = next((condition for pattern, condition in rules if pattern.search(q)), None)
    if partner not in gate:
        print(f"no partner for {q}")
    elif rule is None:
        held.append((q, partner, bits))
    else:
        apart.append((q, partner, bits, rule))
        # A flop that lost its reset is compared at its output, which shows the reset value from the first step,
        # so it starts free.
        if gate[partner][1] == kind:
            starting.append((q, partner, bits))
for q in gate:
    if q.replace("u_miter.gate.", "u_miter.gold.").replace("\\gate.", "\\gold.") not in gold:
        print(f"no partner for {q}")
if not held and not apart:
    sys.exit(1)

declared = ""
added = ""
counter = 0


def fresh():
    global declared, counter
    counter += 1
    declared += f"  wire $pair_{counter}\n"
    return f"$pair_{counter}"


def operator(kind, first, second=None):
    global added
    result = fresh()
    ports = f"    connect \\A {first}\n"
    sizes = "    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
    if second is not None:
        ports += f"    connect \\B {second}\n"
        sizes += "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n"
    added += f"  cell {kind} {result}_cell\n{sizes}    parameter \\Y_WIDTH 1\n{ports}    connect \\Y {result}\n  end\n"
    return result


def equal(first, second, bits):
    global added
    result = fresh()
    added += f"""  cell $eq {result}_cell
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH {bits}
    parameter \\B_WIDTH {bits}
    parameter \\Y_WIDTH 1
    connect \\A {first}
    connect \\B {second}
    connect \\Y {result}
  end
"""
    return result


def all_of(terms):
    # a tree of logical ands, so that the solver sees each equality alone
    if not terms:
        return "1'1"
    while len(terms) > 1:
        terms = [operator("$logic_and", terms[i], terms[i + 1]) for i in range(0, len(terms) - 1, 2)] + terms[len(terms) & ~1:]
    return terms[0]


def signal(name):
    for candidate in (f"\\{name}", f"\\u_miter.gold.{name}"):
        if candidate in wires:
            return candidate
    sys.exit(f"no signal {name} for a condition")


def condition(rule):
    terms = []
    for term in rule.split("|"):
        term = term.strip()
        if term == "0":
            continue
        if term.startswith("!"):
            terms.append(operator("$logic_not", signal(term[1:].strip())))
        else:
            terms.append(signal(term))
    while len(terms) > 1:
        terms = [operator("$logic_or", terms[0], terms[1])] + terms[2:]
    return terms[0] if terms else None


# held registers: the mutant reads the original, its own flop becomes the shadow
edits = []
shadows = []
for index, (gold_q, gate_q, bits) in enumerate(held):
    shadow = f"$shadow_{index}"
    start, end = gate[gate_q][0]
    edits.append((start, end, body[start:end].replace(f"    connect \\Q {gate_q}\n", f"    connect \\Q {shadow}\n")))
    declared += f"  wire width {bits} {shadow}\n"
    added += f"  connect {gate_q} {gold_q}\n"
    shadows.append(equal(shadow, gold_q, bits))
for start, end, replacement in sorted(edits, reverse=True):
    body = body[:start] + replacement + body[end:]

# registers held apart match only under their condition
matched = []
for gold_q, gate_q, bits, rule in apart:
    when = condition(rule)
    if when is not None:
        matched.append(operator("$logic_or", equal(gold_q, gate_q, bits), operator("$logic_not", when)))

first_step = shadows + [equal(gold_q, gate_q, bits) for gold_q, gate_q, bits in starting]

# A start of zeros, for every flop that its reset does not already set in the first step. Latches are open
# in the first step, so they show their input.
if zero:
    for q, (bits, kind) in gold.items():
        if kind not in ASYNCHRONOUS and "latch" not in kind:
            first_step.append(equal(q, f"{bits}'" + "0" * bits, bits))
    for gold_q, gate_q, bits, rule in apart:
        if gate[gate_q][1] not in ASYNCHRONOUS and "latch" not in gate[gate_q][1]:
            first_step.append(equal(gate_q, f"{bits}'" + "0" * bits, bits))
roots = [("initial_equal", all_of(first_step)), ("registers_equal", all_of(shadows)), ("excluded_equal", all_of(matched))]
for name, root in roots:
    added += f"  connect \\{name} {root}\n"
open(path, "w").write(text[:module.start(1)] + declared + body + added + text[module.end(1):])

print(f"{len(held)} registers of {sum(p[2] for p in held)} bits shared, {len(apart)} held apart")
for gold_q, gate_q, bits, rule in apart:
    print(f"held apart: {gold_q}, matching when {rule}")
