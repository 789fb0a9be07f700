import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

LIST_INSTANCES = """
read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
puts "MODULE [$block getName]"
foreach inst [$block getInsts] {
  puts "INST [$inst getName] [[$inst getMaster] getName]"
}
"""


def stop(message):
    print(f"count_banned: {message}", file=sys.stderr)
    sys.exit(2)


def read_verilog(path):
    modules = {}
    order = []
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            name = re.match(r"[^\s(;]+", words[1])[0].lstrip("\\")
            modules[name] = []
            order.append(name)
        elif words[0] == "endmodule":
            name = None
        elif name and (match := INSTANCE.match(line)) and match[1] not in KEYWORDS:
            modules[name].append((match[2].lstrip("\\"), match[1].lstrip("\\")))
    return modules, order


# A database holds one level, and a block of a lower level is a master in it.
def read_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIST_INSTANCES)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                                env=dict(os.environ, COUNT_ODB=path))
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    names = [line.split()[1] for line in lines if line.startswith("MODULE ")]
    if result.returncode or len(names) != 1:
        stop(f"openroad could not list the instances of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    instances = [tuple(line.split()[1:3]) for line in lines if line.startswith("INST ")]
    return {names[0]: instances}, names


def leaf(cell):
    return bool(STANDARD_CELL.search(cell)) or os.path.isfile(f"{flow_home}/platforms/asap7/lef/{cell}.lef")


parser = argparse.ArgumentParser(description="Counts instances of banned cells over the flat design.")
parser.add_argument("--banned", default="build/kit_update/banned_cells.txt")
parser.add_argument("--top", help="top module (default: the first one of the first file)")
parser.add_argument("files", nargs="+", help="Verilog netlists or databases (.odb), the top's first")
arguments = parser.parse_args()

if not os.path.isfile(arguments.banned):
    stop(f"no banned list {arguments.banned} (make kit-update writes it)")
banned = {line.strip() for line in open(arguments.banned) if line.strip() and not line.startswith("#")}
if not banned:
    stop(f"{arguments.banned} names no cell")

modules = {}
top = arguments.top
for path in arguments.files:
    if not os.path.isfile(path):
        stop(f"no file {path}")
    found, order = read_database(path) if path.endswith(".odb") else read_verilog(path)
    if not order:
        stop(f"{path} defines no module")
    top = top or order[0]
    modules.update(found)
if top not in modules:
    stop(f"no module {top} in the files given")

# FLATTEN
found = []
counts = collections.Counter()
blocks = collections.Counter()
cells = 0
pending = [(top, "")]
while pending:
    module, prefix = pending.pop()
    for instance, cell in modules[module]:
        if cell in modules:
            pending.append((cell, f"{prefix}{instance}/"))
            blocks[cell] += 1
            continue
        cells += 1
        if cell in banned:
            found.append((f"{prefix}{instance}", cell))
            counts[cell] += 1
        elif not leaf(cell):
            stop(f"{prefix}{instance} is a {cell}, which is no kit cell, and no file given defines it")

for instance, cell in sorted(found):
    print(f"{instance} {cell}")
for cell, count in sorted(counts.items()):
    print(f"{cell}: {count}")
within = "".join(f", {count} x {cell}" for cell, count in sorted(blocks.items()))
print(f"count_banned {top}: {len(found)} banned instances among {cells} cell instances{within}")
sys.exit(1 if found else 0)
