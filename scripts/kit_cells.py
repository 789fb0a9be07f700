import glob
import gzip
import itertools
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILY = re.compile(r"(AOI|OAI)\d+xp33_ASAP7_75t_(R|L|SL)$")
STACK_LIMIT = 3

netlist_dir = os.environ.get("KIT_NETLIST_DIR", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "netlist"))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
out = os.environ.get("KIT_UPDATE_DIR", "build/kit_update")


def stop(message):
    print(f"kit_cells: {message}", file=sys.stderr)
    sys.exit(1)


# NETLISTS
# The stack of a network is its longest chain of series devices from the
# output to the rail, through internal nodes only.
def read_netlist(path):
    cells = {}
    lines = []
    for line in open(path):
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line.strip())
    name = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            cells[name] = {"ports": words[2:], "devices": []}
        elif keyword == ".ENDS":
            name = None
        elif name and keyword.startswith("M"):
            if len(words) < 6:
                stop(f"{path}: cannot read device line in {name}: {line}")
            drain, gate, source, bulk, model = words[1:6]
            kind = "n" if "nmos" in model else "p" if "pmos" in model else None
            if kind is None:
                stop(f"{path}: device of unknown model {model} in {name}")
            cells[name]["devices"].append((kind, drain, gate, source))
        elif name:
            stop(f"{path}: cannot read line in {name}: {line}")
    return cells


def longest_chain(devices, kind, output, rail, ports):
    edges = {}
    for device_kind, drain, _, source in devices:
        if device_kind == kind:
            edges.setdefault(drain, []).append(source)
            edges.setdefault(source, []).append(drain)

    def walk(node, seen):
        best = 0
        for neighbour in edges.get(node, []):
            if neighbour == rail:
                best = max(best, 1)
            elif neighbour not in seen and neighbour not in ports:
                depth = walk(neighbour, seen | {neighbour})
                if depth:
                    best = max(best, depth + 1)
        return best

    return walk(output, {output})


def netlist_stacks():
    stacks = {}
    others = {}
    for flavour in FLAVOURS:
        path = f"{netlist_dir}/asap7sc7p5t_28_{flavour}.cdl"
        if not os.path.isfile(path):
            stop(f"no cell netlist {path}")
        for name, cell in read_netlist(path).items():
            if "xp33_" not in name or not name.endswith(f"_{flavour}"):
                continue
            ports = set(cell["ports"])
            if not {"VDD", "VSS", "Y"} <= ports:
                if FAMILY.match(name):
                    stop(f"{path}: {name} has no VDD, VSS or Y port")
                continue
            down = longest_chain(cell["devices"], "n", "Y", "VSS", ports)
            up = longest_chain(cell["devices"], "p", "Y", "VDD", ports)
            inputs = sorted(ports - {"VDD", "VSS", "Y"})
            if FAMILY.match(name):
                if not down or not up:
                    stop(f"{path}: {name} has no device path from Y to both rails")
                stacks[name] = (down, up, inputs)
            else:
                others[name] = max(down, up)
    return stacks, others


# LIBERTY
# The kit writes each function as a sum of products of inverted inputs. Its
# complement is positive unate, so its minimal true sets are the conduction
# paths of the pull-down network and its minimal false sets those of the
# pull-up network.
def liberty_files():
    files = []
    for flavour in FLAVOURS.values():
        pattern = f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavour}_[STF][STF]_nldm_*.lib*"
        files += [path for path in sorted(glob.glob(pattern)) if "250407" not in path]
    if not files:
        stop(f"no Liberty under {flow_home}/platforms/asap7/lib/NLDM")
    return files


def liberty_functions():
    functions = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if not FAMILY.match(name):
                continue
            found = re.findall(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if len(found) != 1:
                stop(f"{path}: {name} has {len(found)} output functions, not one")
            if functions.setdefault(name, found[0]) != found[0]:
                stop(f"{path}: {name} has another function than in an earlier file")
    return functions


def minimal_sets(inputs, test):
    found = []
    for size in range(1, len(inputs) + 1):
        for subset in itertools.combinations(inputs, size):
            if test(set(subset)) and not any(set(smaller) <= set(subset) for smaller in found):
                found.append(subset)
    return found


def liberty_stacks(name, function):
    if not re.fullmatch(r"[\w\s()!*+]+", function):
        stop(f"{name}: cannot read the function {function!r}")
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    try:
        output = eval(compile(f"lambda {', '.join(inputs)}: {expression}", name, "eval"))
    except SyntaxError:
        stop(f"{name}: cannot read the function {function!r}")

    def complement(ones):
        return not output(*[pin in ones for pin in inputs])

    for values in itertools.product([False, True], repeat=len(inputs)):
        ones = {pin for pin, value in zip(inputs, values) if value}
        if complement(ones) and any(not complement(ones | {pin}) for pin in inputs):
            stop(f"{name}: the function {function!r} is no AND-OR or OR-AND inversion")
    products = minimal_sets(inputs, complement)
    sums = minimal_sets(inputs, lambda zeros: not complement(set(inputs) - zeros))
    return max(map(len, products)), max(map(len, sums)), inputs


# COMPARE
netlist, others = netlist_stacks()
functions = liberty_functions()
if set(netlist) != set(functions):
    stop(f"cells in one view only: netlist {sorted(set(netlist) - set(functions))}, Liberty {sorted(set(functions) - set(netlist))}")

rows = []
for name in sorted(netlist):
    down, up, pins = netlist[name]
    liberty = liberty_stacks(name, functions[name])
    if pins != liberty[2]:
        stop(f"{name}: the netlist's inputs {' '.join(pins)} differ from Liberty's {' '.join(liberty[2])}")
    if (down, up) != liberty[:2]:
        stop(f"{name}: the netlist gives a pull-down stack of {down} and a pull-up stack of {up}, Liberty {liberty[0]} and {liberty[1]}")
    rows.append((name, down, up, max(down, up) >= STACK_LIMIT))

banned = [name for name, _, _, ban in rows if ban]
for required in ("AOI33xp33_ASAP7_75t_R", "AOI222xp33_ASAP7_75t_R"):
    if required not in banned:
        stop(f"{required} is not in the list")
if "AOI22xp33_ASAP7_75t_R" in banned:
    stop("AOI22xp33_ASAP7_75t_R is in the list")

# OUTPUT
os.makedirs(out, exist_ok=True)
with open(f"{out}/banned_cells.txt", "w") as handle:
    handle.write("# Generated by scripts/kit_cells.py (make kit-update) from the kit's cell netlists and Liberty.\n")
    handle.write(f"# xp33 AOI and OAI cells with a series stack of {STACK_LIMIT} or more transistors, in the R, L and SL flavours.\n")
    handle.writelines(f"{name}\n" for name in banned)
with open(f"{out}/cell_stacks.txt", "w") as handle:
    handle.write("# cell  pull-down  pull-up  banned (netlist and Liberty agree)\n")
    handle.writelines(f"{name} {down} {up} {'yes' if ban else 'no'}\n" for name, down, up, ban in rows)

for name, stack in sorted(others.items()):
    if stack >= STACK_LIMIT and name.endswith("_R"):
        print(f"note: {name} has a stack of {stack} but is no AOI or OAI cell, so it stays allowed")
families = {}
for name in banned:
    family = name.split("xp33_")[0]
    families[family] = families.get(family, 0) + 1
print(f"kit_cells: {len(rows)} AOI and OAI xp33 cells, netlist and Liberty agree on every stack")
print(f"kit_cells: {len(banned)} banned: " + ", ".join(f"{family} x{count}" for family, count in sorted(families.items())))
print(f"kit_cells: wrote {out}/banned_cells.txt")
