#!/bin/bash
# Scan chain flush check
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST TOP [BLOCK_NETLIST...]"
  echo "SCAN SHIFT FAIL: wrong arguments"
  exit 2
fi
netlist=$1
top=$2
shift 2
blocks="$*"
out=${OUT_DIR:-build/own_checks/scan_shift_$top}
clocks=${CLOCKS:-clk s_axi_aclk}
pattern_bits=${PATTERN_BITS:-256}
time_limit=${TIME_LIMIT:-3600}
bench=${BENCH:-tests/scan_shift_tb.sv}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
macros="macros/fakeregfile_32x46.sv macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_files="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in "$netlist" $blocks; do
  [ -f "$file" ] || fail "not built: $file does not exist"
done
for file in $bench $macros $kit_files; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $top from $netlist${blocks:+ with $blocks}, in $out"

# Trace every chain from scan_in to scan_out through the netlists
# A chain passes buffers, inverters, scan flops (SI to QN, which inverts) and
# the chains of blocks whose netlist is given. The wrapper for the bench and
# the plusargs with each chain's length and inversion are written beside.
python3 - "$out" "$top" "$clocks" "$netlist" $blocks <<'PYTHON' || fail "could not trace the chains of $top"
import re
import sys

out, top, clocks, paths = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4:]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(path).read()), flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match[1])
        for statement in match[3].split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                for name in re.split(r"\s*,\s*", declaration[5].strip()):
                    if declaration[2]:
                        module.ranges[name] = (int(declaration[3]), int(declaration[4]))
                    if declaration[1] != "wire":
                        module.ports.append(name)
                        module.direction[name] = declaration[1]
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                module.aliases.append((assignment[1], assignment[2]))
                continue
            instance = re.match(r"(\S+)\s+" + IDENTIFIER + r"\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", instance[3], re.S)
                module.instances.append((instance[1], instance[2], pins))
        found[module.name] = module
    if not found:
        sys.exit(f"{path}: no module found")
    return found


def split_top_level(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def bits(expression, module):
    """Net bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top_level(expression[1:-1]):
            result += bits(part, module)
        return result
    constant = re.match(r"(\d+)'[bBhHdD]", expression)
    if constant:
        return ["<constant>"] * int(constant[1])
    selected = re.match(IDENTIFIER + r"\s*(\[\s*(\d+)\s*(:\s*(\d+)\s*)?\])?$", expression)
    if not selected:
        raise SystemExit(f"{module.name}: cannot read the connection {expression!r}")
    name = selected[1]
    if selected[2] is None:
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    high = int(selected[3])
    low = int(selected[5]) if selected[5] is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, port):
    return bits(port, module)


modules = {}
for path in paths:
    modules.update(parse(path))
if top not in modules:
    sys.exit(f"no module {top} in {paths[0]}")


class Graph:
    """Sinks of every net bit in one module."""

    def __init__(self, module):
        self.module = module
        self.sinks = {}
        self.drivers = {}
        self.flops = []
        self.blocks = []
        for master, name, pins in module.instances:
            if master in modules:
                block = modules[master]
                self.blocks.append((name, master))
                for pin, expression in pins:
                    for port_bit, net in zip(port_bits(block, pin), bits(expression, module)):
                        if block.direction.get(pin) == "input":
                            self.sinks.setdefault(net, []).append(("block", name, master, port_bit))
                        else:
                            self.drivers[(name, port_bit)] = net
                continue
            if not re.search(r"_ASAP7_75t_(L|R|SL)$", master):
                continue
            connections = {pin: (bits(expression, module) or [None])[0] for pin, expression in pins}
            if master.startswith("SDF"):
                self.flops.append(name)
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS and net:
                    self.sinks.setdefault(net, []).append(("cell", name, master, pin, connections))
        for left, right in module.aliases:
            for target, source in zip(bits(left, module), bits(right, module)):
                self.sinks.setdefault(source, []).append(("alias", target))
        self.outputs = set()
        for port in module.ports:
            if module.direction[port] == "output":
                self.outputs.update(port_bits(module, port))

    def ends(self, start):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        queue = [(start, 0)]
        visited = set()
        while queue:
            net, parity = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.outputs and net.startswith("scan_out"):
                found.append((("out", net), parity))
            for sink in self.sinks.get(net, []):
                if sink[0] == "alias":
                    queue.append((sink[1], parity))
                elif sink[0] == "block":
                    if sink[3].startswith("scan_in"):
                        found.append((sink, parity))
                else:
                    _, name, master, pin, connections = sink
                    if master.startswith(("BUF", "HB")) and pin == "A":
                        queue.append((connections.get("Y"), parity))
                    elif master.startswith("INV") and pin == "A":
                        queue.append((connections.get("Y"), parity ^ 1))
                    elif master.startswith("SDF") and pin == "SI":
                        found.append((("flop", name, connections), parity))
        return found


chain_cache = {}


def chains_of(name):
    """(length, parity, scan_out bit, flop count) of each scan_in bit of a module."""
    if name in chain_cache:
        return chain_cache[name]
    module = modules[name]
    graph = Graph(module)
    total = len(graph.flops) + sum(chains_of(master)[1] for _, master in graph.blocks)
    result = {}
    inputs = [bit for port in module.ports if port.startswith("scan_in") for bit in port_bits(module, port)]
    if not inputs:
        raise SystemExit(f"{name} has no scan_in port")
    for start in inputs:
        net, length, parity = start, 0, 0
        while True:
            ends = graph.ends(net)
            if len(ends) != 1:
                raise SystemExit(f"{name}: {start} reaches {len(ends)} scan inputs or outputs after {length} flops")
            end, inversions = ends[0]
            parity ^= inversions
            if end[0] == "out":
                result[start] = (length, parity, end[1])
                break
            if end[0] == "flop":
                length += 1
                connections = end[2]
                parity ^= 1 if "QN" in connections else 0
                net = connections.get("QN") or connections.get("Q")
            else:
                _, instance, master, port_bit = end
                inner_length, inner_parity, inner_out = chains_of(master)[0][port_bit]
                length += inner_length
                parity ^= inner_parity
                net = graph.drivers.get((instance, inner_out))
            if net is None or length > total + 1:
                raise SystemExit(f"{name}: {start} is broken or loops after {length} flops")
    chain_cache[name] = (result, total)
    return chain_cache[name]


chains, total = chains_of(top)
module = modules[top]
order = [bit for port in module.ports if port.startswith("scan_in") for bit in port_bits(module, port)][::-1]
plusargs = []
covered = 0
for index, start in enumerate(order):
    length, parity, end = chains[start]
    covered += length
    expected = start.replace("scan_in", "scan_out")
    print(f"scan_shift: {start} to {end}: {length} flops, {'inverting' if parity else 'not inverting'}")
    if end != expected:
        sys.exit(f"{start} ends at {end}, not {expected}")
    plusargs += [f"+length{index}={length}", f"+invert{index}={parity}"]
print(f"scan_shift: {covered} of {total} scan flops on the chains")
if covered != total:
    sys.exit(f"{total - covered} scan flops are on no chain")

# Write the wrapper that ties every other input low
connections = []
for port in module.ports:
    if port in clocks:
        connections.append(f".{port}(clock)")
    elif port in ("scan_en", "scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    elif module.direction[port] == "input":
        connections.append(f".{port}('0)")
width = len(order)
with open(f"{out}/scan_dut.sv", "w") as wrapper:
    wrapper.write(f"module scan_dut (input logic clock, input logic scan_en, input logic [{width - 1}:0] scan_in,\n"
                  f"                 output logic [{width - 1}:0] scan_out);\n"
                  f"  {top} dut ({', '.join(connections)});\nendmodule\n")
open(f"{out}/chains", "w").write(f"{width}\n" + " ".join(plusargs) + "\n")
PYTHON

# Write LVT and SLVT twins of the kit's RVT cell models
# A flop's output waits 10 ps, so that in a zero-delay simulation no flop
# behind a clock buffer or gate takes its neighbour's new value.
awk -f "$(dirname "$0")/cell_twins.awk" $kit_files > "$out/cell_twins.body" || fail "could not write the cell twins"
{ echo '`timescale 1ns / 1ps'; cat "$out/cell_twins.body"; } > "$out/cell_twins.v"
rm "$out/cell_twins.body"
twins=$(grep -c '^module' "$out/cell_twins.v")
[ "$twins" -gt 300 ] || fail "only $twins cell twins written"

# Refuse RVT flops, whose kit models switch with no delay
if grep -qE '^\s*(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R\s' "$netlist" $blocks; then
  fail "RVT flops found, which the twins cannot delay"
fi

# Compile the bench, the netlists, the macro models and the kit's cells
chains=$(head -n 1 "$out/chains")
library=""
for file in $kit_files; do
  library="$library -l $file"
done
echo "scan_shift: compiling with Icarus Verilog"
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains $bench "$out/scan_dut.sv" \
  "$netlist" $blocks "$out/cell_twins.v" $macros $library > "$out/compile.log" 2>&1
status=$?
grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "Icarus could not compile $netlist, see $out/compile.log"

# Shift with a time limit
echo "scan_shift: running, at most $time_limit s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$out/sim.vvp" $(tail -n 1 "$out/chains") +bits=$pattern_bits > "$out/sim.log" 2>&1
status=$?
grep '^scan_shift:' "$out/sim.log"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  grep -v '^scan_shift:' "$out/sim.log" | tail -n 5
  fail "$top, see $out/sim.log"
fi
echo "$(grep '^SCAN SHIFT PASS' "$out/sim.log") ($top)"
