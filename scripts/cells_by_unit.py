#!/usr/bin/env python3
"""Cells by unit of one level, from a flat gate-level netlist

Reads the synthesized netlist (build/<level>/synth.v), the placed one
(placed.v) or the routed one (final.v) of pag or pag_bank, and counts its
cells by unit. The units are those of the specification; the table UNITS
below maps the RTL's instance and register names to them.

Each unit's cells are split into registers (DFF* and SDF* cells), clock
gates (ICG*), hold buffers (instances named hold<N>, and budget_hold<N>
for the top's partition budgets) and other logic.
Memories (macros) and, at the top, the bank partitions are counted apart
from the cells. Areas are the SIZE of each cell in the ASAP7 LEF files,
read where they lie ($FLOW_HOME/platforms/asap7/lef), and of the bank
partition in its abstract (build/pag_bank/views/pag_bank.lef).
Physical-only cells (TAPCELL, FILLER, DECAP) are counted apart and left
out of the units.

How each cell finds its unit, in this order:

1. By name. Registers, clock gates and memories keep the RTL hierarchy in
   their names (u_exact.g_total[0].u_update.result_word[40]$_DFF_P_), and
   the table gives the unit of that hierarchy. The cells of scan
   stitching (scan_retime_out_<N>, scan_in_buffer_<N>, scan_out_buffer_<N>)
   form the row "scan chain ends".
2. Clock tree. The cells that clock tree synthesis adds (clkbuf_*,
   clkload<N>, clkleaf<N>, delaybuf_*, and the clock gates' copies
   clkgate_copy_<N>) form the row "clock tree", since
   one tree clocks the registers of many units.
3. Register output. The flip-flops that the flow maps to (DFFHQNx1 after
   synthesis, SDFHx1 after scan insertion) have only an inverted output,
   so synthesis puts an inverter after most registers, and repair adds
   buffers there. A one-input inverter or buffer driven by a register, or
   by such a cell, takes the register's unit. A hold buffer there does so
   only when rule 4 finds no single unit for it.
4. Fan-out. Every other cell has no unit in its name: the gates that
   synthesis made (_<N>_) and the buffers that placement, repair and hold
   fixing added (hold<N>, place<N>, wire<N>, load_slew<N>, input<N>,
   output<N>, the gates that repair cloned (clone<N>), the
   load-splitting buffer that repair named split alone, and the like), and tie cells. Such a cell takes the unit of the named cells
   that its outputs reach through other cells of this kind, when they
   all lie in one unit. A hold buffer thus goes with the registers or
   memory that it delays.
5. Fan-in. A cell whose outputs reach no named cell (only output ports or
   the bank partitions' pins) takes the unit of the named cells that
   reach its inputs the same way, when they all lie in one unit.
6. Any other cell is counted in the row "logic not named by a unit". The
   output lists its largest groups by the units that their outputs reach.

Ports, constants and the bank partitions belong to no unit. Rule 4 counts
a gate with the registers that it feeds, which is where the RTL computes
it, except where one module computes a value and another registers it.
The hub's minimum and decision (pag_hub_collect) has no registers: its
gates end in the result stores' registers, so the table joins the two
into one unit. The per-bank selects that dispatch computes are counted
with the launch registers, and the drain's choice of a returned slot with
the delay line's write registers. Dispatch's lane compare feeds several
units and stays in the row "logic not named by a unit".

A line that the script cannot parse is an error, as are a cell that the
LEF files do not hold, a pin that its cell does not have, a bus pin of
the wrong width, a net with two drivers, a combinational loop, and a name
with RTL hierarchy that the unit table does not map. The units must add
up to the total count of cells, memories, partitions and cell area, which
the script checks; it exits with status 1 if any check fails.

Usage:
    cells_by_unit.py NETLIST [NETLIST ...] [--registers] [--sources]
                     [--lef-dir DIR] [--abstract LEF]

    scripts/cells_by_unit.py build/pag_bank/synth.v build/pag_bank/final.v
    scripts/cells_by_unit.py --registers --sources build/pag/synth.v

--registers lists the register bits of each unit by RTL signal, and
--sources counts each unit's cells by rule and groups those given by
fan-out by the units that feed them.
"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Unit of every RTL instance and register, by level. A pattern is a
# hierarchical path with [*] for any generate index; the longest pattern
# that starts a cell's path gives the unit. The order of the units is the
# order of the rows.
UNITS = {
    "pag": [
        ("core reset register", ["core_reset_n"]),
        ("ingress", ["g_lane[*].u_ingress"]),
        ("hash", ["g_lane[*].u_hash"]),
        ("skid FIFOs", ["g_lane[*].u_skid"]),
        ("dispatch", ["u_dispatch"]),
        ("launch registers", ["g_bank[*].u_launch"]),
        ("tracking", ["u_track"]),
        ("capture registers", ["g_bank[*].u_capture"]),
        # pag_hub_collect has no registers; its gates feed the result stores
        ("minimum, decision and result stores", ["u_collect", "g_lane[*].u_results"]),
        # pag_hub_writer registers the delay line's write port
        ("delay line", ["g_lane[*].u_writer", "g_lane[*].u_line"]),
        ("egress", ["g_lane[*].u_egress"]),
        ("insert", ["u_insert"]),
        ("drain", ["u_drain"]),
        # ended_interval is kept in pag itself for the markers
        ("interval sequencer", ["u_interval", "ended_interval"]),
        ("active settings", ["u_settings"]),
        ("AXI registers", ["u_axi"]),
        ("bank partitions", ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]),
    ],
    "pag_bank": [
        # with the registered select copies
        ("reset and initialization sweep", ["reset_n", "sweep_active", "sweep_address", "rsp_ready",
                                            "sweep_counters", "sweep_exact", "counters_enable",
                                            "scrub_allowed"]),
        ("request registers", ["epoch", "cm_valid", "cm_row", "cm_index", "cm_bytes", "cm_packets",
                               "cm1_merged", "ex_valid", "ex_key", "ex_set", "ex_bytes", "ex_packets",
                               "ex1_merged", "tb_op", "tb_key", "tb_set"]),
        ("count-min update units", ["u_counters.g_macro[*].u_update", "u_counters.g_macro[*].u_ram"]),
        ("scrubber", ["u_counters.g_macro[*].u_scrub_gate", "u_counters.g_macro[*].scrub_address",
                      "u_counters.done", "u_counters.epoch_seen", "u_counters.rsp_swept"]),
        ("count-min response", ["u_counters.track_stage", "u_counters.track_result", "u_counters.rsp_bytes"]),
        ("exact table", ["u_exact"]),
        ("SUM and COUNT update units", ["u_exact.g_total[*].u_update", "u_exact.g_total[*].u_ram"]),
    ],
}

SCAN_UNIT = "scan chain ends"
CLOCK_UNIT = "clock tree"
UNNAMED_UNIT = "logic not named by a unit"

# Names of cells that the tools add, without RTL hierarchy
CLOCK_NAME = re.compile(r"^(clkbuf_\S+|clkload\d+|clkleaf\d+|delaybuf_\S+|clkgate_copy_\d+)$")
SCAN_NAME = re.compile(r"^(scan_retime_out_\d+|scan_in_buffer_\d+|scan_out_buffer_\d+)$")
TOOL_NAME = re.compile(r"^(_\d+_|split|(hold|budget_hold|budget_chain|place|wire|load_slew|rebuffer|eco_slew|patch_slew|input|output|split"
                       r"|fanout|max_cap|max_length|rsz|clone)\d+)$")
HOLD_NAME = re.compile(r"^(budget_)?hold\d+$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"^(INV|BUF|HB)")
PARTITION = "pag_bank"

TOKEN = re.compile(r"""
 (?P<ws>\s+)
|(?P<comment>//[^\n]*|/\*.*?\*/)
|(?P<esc>\\\S+)
|(?P<id>[A-Za-z_][A-Za-z0-9_$]*)
|(?P<num>[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
|(?P<punct>[()\[\]{},;.:=])
|(?P<bad>.)
""", re.S | re.X)

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1",
            "parameter", "defparam", "always", "initial", "tri", "specify"}


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- LEF

def read_lef(path, cells):
    """Add the SIZE, CLASS and pin directions of every MACRO in one LEF file."""
    macro = None
    pin = None
    properties = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": None, "class": None, "pins": {}}
                pin = None
                if name in cells:
                    raise NetlistError(f"{path}:{number}: cell {name} is defined twice")
                cells[name] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if macro["size"] is None:
                        raise NetlistError(f"{path}:{number}: cell {name} has no SIZE")
                    macro = None
            elif pin is None and words[0] == "SIZE":
                try:
                    macro["size"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise NetlistError(f"{path}:{number}: cannot parse the SIZE of {name}") from None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                base = split_index(pin)[0]
                bits = macro["pins"].setdefault(base, [words[1], 0])
                if bits[0] != words[1]:
                    raise NetlistError(f"{path}:{number}: bus pin {base} of {name} has two directions")
                bits[1] += 1


def split_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ---------------------------------------------------------------- Verilog

class Netlist:
    """The one module of a flat structural netlist."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.module = None
        self.ranges = {}          # declared net name -> (msb, lsb) or None
        self.inputs = set()       # net bits of input ports
        self.outputs = set()      # net bits of output ports
        self.instances = []       # (master, name, [(pin, [net bits]), ...], position)
        self.aliases = {}         # net bit -> net bit, from assign statements
        self.constant = set()     # net bits tied to a constant by an assign
        self.ended = False
        self.parse()

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, position, message):
        raise NetlistError(f"{self.path}:{self.line(position)}: {message}")

    def statements(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "ws" or kind == "comment":
                continue
            value = match.group()
            if kind == "bad":
                self.fail(match.start(), f"cannot parse the character {value!r}")
            if kind == "esc" and SIMPLE.match(value[1:]) and value[1:] not in KEYWORDS:
                kind, value = "id", value[1:]
            if kind == "punct" and value == ";":
                if not statement:
                    self.fail(match.start(), "empty statement")
                yield statement
                statement = []
            elif kind == "id" and value == "endmodule" and not statement:
                yield [(kind, value, match.start())]
            else:
                statement.append((kind, value, match.start()))
        if statement:
            self.fail(statement[0][2], "statement without a closing semicolon")

    def parse(self):
        for statement in self.statements():
            kind, word, position = statement[0]
            if self.ended:
                self.fail(position, "text after endmodule; the script reads one flat module")
            if kind == "id" and word == "module":
                if self.module is not None:
                    self.fail(position, "a second module; the script reads one flat module")
                self.parse_module(statement)
            elif self.module is None:
                self.fail(position, f"'{word}' before the module statement")
            elif kind == "id" and word == "endmodule":
                self.ended = True
            elif kind == "id" and word in DECLARATIONS:
                self.parse_declaration(statement)
            elif kind == "id" and word == "assign":
                self.parse_assign(statement)
            elif kind in ("id", "esc"):
                self.parse_instance(statement)
            else:
                self.fail(position, f"cannot parse a statement that starts with {word!r}")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module statement")
        if not self.ended:
            raise NetlistError(f"{self.path}: no endmodule")

    def parse_module(self, statement):
        if len(statement) < 2 or statement[1][0] != "id":
            self.fail(statement[0][2], "module statement without a name")
        self.module = statement[1][1]
        rest = statement[2:]
        if rest:
            if rest[0][1] != "(" or rest[-1][1] != ")":
                self.fail(statement[0][2], "cannot parse the module's port list")
            for kind, value, position in rest[1:-1]:
                if value != "," and kind not in ("id", "esc"):
                    self.fail(position, f"cannot parse {value!r} in the module's port list")

    def parse_declaration(self, statement):
        direction = statement[0][1]
        tokens = statement[1:]
        span = None
        if tokens and tokens[0][1] == "[":
            if (len(tokens) < 5 or tokens[1][0] != "num" or tokens[2][1] != ":" or tokens[3][0] != "num"
                    or tokens[4][1] != "]"):
                self.fail(statement[0][2], "cannot parse the declaration's range")
            span = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        expect_name = True
        if not tokens:
            self.fail(statement[0][2], "declaration without a name")
        for kind, value, position in tokens:
            if expect_name and kind in ("id", "esc"):
                previous = self.ranges.get(value, "none")
                if previous != "none" and previous != span:
                    self.fail(position, f"{value} is declared twice with different ranges")
                self.ranges[value] = span
                if direction in ("input", "inout"):
                    self.inputs.update(self.bits(value, span))
                if direction in ("output", "inout"):
                    self.outputs.update(self.bits(value, span))
            elif not expect_name and value == ",":
                pass
            else:
                self.fail(position, f"cannot parse {value!r} in a declaration")
            expect_name = not expect_name
        if expect_name:
            self.fail(statement[0][2], "declaration ends with a comma")

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        """Net bits of a connection, most significant first; None for a constant bit."""
        result = []
        index = 0
        depth = 0
        while index < len(tokens):
            kind, value, where = tokens[index]
            if value == "{":
                depth += 1
                index += 1
            elif value == "}":
                depth -= 1
                if depth < 0:
                    self.fail(where, "unbalanced braces")
                index += 1
            elif value == ",":
                if depth == 0:
                    self.fail(where, "a comma outside a concatenation")
                index += 1
            elif kind == "num":
                match = re.match(r"^(\d+)'", value)
                if not match:
                    self.fail(where, f"constant {value} without a width")
                result.extend([None] * int(match.group(1)))
                index += 1
            elif kind in ("id", "esc"):
                if value not in self.ranges:
                    self.fail(where, f"net {value} is not declared")
                span = self.ranges[value]
                following = tokens[index + 1][1] if index + 1 < len(tokens) else None
                if following == "[":
                    if span is None:
                        self.fail(where, f"bit select on the scalar net {value}")
                    select = [token[1] for token in tokens[index + 2:index + 6]]
                    if len(select) >= 2 and select[0].isdigit() and select[1] == "]":
                        selected = [int(select[0])]
                        result.append(f"{value}[{selected[0]}]")
                        index += 4
                    elif len(select) == 4 and select[0].isdigit() and select[1] == ":" \
                            and select[2].isdigit() and select[3] == "]":
                        selected = [int(select[0]), int(select[2])]
                        result.extend(self.bits(value, tuple(selected)))
                        index += 6
                    else:
                        self.fail(where, f"cannot parse the select on {value}")
                    low, high = sorted(span)
                    if not all(low <= bit <= high for bit in selected):
                        self.fail(where, f"the select on {value} is outside its range")
                else:
                    result.extend(self.bits(value, span))
                    index += 1
            else:
                self.fail(where, f"cannot parse {value!r} in a connection")
        if depth != 0:
            self.fail(position, "unbalanced braces")
        return result

    def parse_assign(self, statement):
        tokens = statement[1:]
        equals = [i for i, token in enumerate(tokens) if token[1] == "="]
        if len(equals) != 1:
            self.fail(statement[0][2], "cannot parse the assign statement")
        left = self.expression(tokens[:equals[0]], statement[0][2])
        right = self.expression(tokens[equals[0] + 1:], statement[0][2])
        if len(left) != len(right) or None in left:
            self.fail(statement[0][2], "the two sides of the assign differ in width")
        for target, source in zip(left, right):
            if source is None:
                self.constant.add(target)
            else:
                self.aliases[target] = source

    def parse_instance(self, statement):
        master = statement[0][1]
        position = statement[0][2]
        if len(statement) < 4 or statement[1][0] not in ("id", "esc") or statement[2][1] != "(" \
                or statement[-1][1] != ")":
            self.fail(position, f"cannot parse the instance of {master}")
        name = statement[1][1]
        body = statement[3:-1]
        connections = []
        index = 0
        while index < len(body):
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 1][0] != "id" \
                    or body[index + 2][1] != "(":
                self.fail(body[index][2], f"cannot parse the pin list of {name}")
            pin = body[index + 1][1]
            depth = 0
            end = index + 3
            while end < len(body) and not (body[end][1] == ")" and depth == 0):
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                end += 1
            if end >= len(body):
                self.fail(body[index][2], f"pin {pin} of {name} is not closed")
            connections.append((pin, self.expression(body[index + 3:end], body[index][2])))
            index = end + 1
            if index < len(body):
                if body[index][1] != "," or index + 1 >= len(body):
                    self.fail(body[index][2], f"cannot parse the pin list of {name}")
                index += 1
        self.instances.append((master, name, connections, position))


# ---------------------------------------------------------------- units

def normalize(name):
    """Scope components with [*] for generate indices, then the base signal or instance name."""
    parts = name.split(".")
    scope = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    last = re.sub(r"(\[\d+\])+$", "", parts[-1].split("$")[0])
    return scope + [last]


class UnitTable:
    def __init__(self, level):
        if level not in UNITS:
            raise NetlistError(f"no unit table for module {level}; the tables cover {', '.join(UNITS)}")
        self.names = [unit for unit, _ in UNITS[level]] + [SCAN_UNIT, CLOCK_UNIT, UNNAMED_UNIT]
        self.patterns = []
        for unit, patterns in UNITS[level]:
            for pattern in patterns:
                self.patterns.append((pattern.split("."), unit))
        self.patterns.sort(key=lambda item: -len(item[0]))

    def lookup(self, name):
        path = normalize(name)
        for pattern, unit in self.patterns:
            if path[:len(pattern)] == pattern:
                return unit
        return None


# ---------------------------------------------------------------- counting

class Where:
    """File and line of a statement, worked out only when an error is shown."""

    def __init__(self, netlist, position):
        self.netlist = netlist
        self.position = position

    def __str__(self):
        return f"{self.netlist.path}:{self.netlist.line(self.position)}"


RULES = ("name", "register output", "fan-out", "fan-in", "clock tree", "none")


class Count:
    """Cells of one netlist, each with its kind, unit, area and the rule that gave its unit."""

    def __init__(self, path, cells):
        self.path = path
        netlist = Netlist(path)
        self.module = netlist.module
        table = UnitTable(netlist.module)
        self.unit_names = table.names
        unit_index = {unit: index for index, unit in enumerate(table.names)}

        # Totals tallied as the instances are read, apart from the units
        self.totals = {"instances": len(netlist.instances), "cells": 0, "cell area": 0.0, "memories": 0,
                       "partitions": 0}
        self.physical = {}
        self.kinds = []
        self.units = []
        self.rules = []
        self.areas = []
        self.names = []
        self.masters = []
        self.register_bits = {}
        drivers = {}
        loads = {}
        outputs_of = []
        inputs_of = []

        def root(bit):
            steps = 0
            while bit in netlist.aliases:
                bit = netlist.aliases[bit]
                steps += 1
                if steps > len(netlist.aliases):
                    raise NetlistError(f"{path}: the assign statements form a loop at {bit}")
            return bit

        for bit in netlist.inputs:
            drivers[root(bit)] = "port"
        for bit in netlist.outputs:
            loads.setdefault(root(bit), []).append("port")

        for master, name, connections, position in netlist.instances:
            where = Where(netlist, position)
            cell = cells.get(master)
            if cell is None:
                hint = " (give the bank's abstract with --abstract)" if master == PARTITION else ""
                raise NetlistError(f"{where}: cell {master} is in no LEF file that was read{hint}")
            if master.startswith(PHYSICAL):
                if any(nets for _, nets in connections):
                    raise NetlistError(f"{where}: the physical-only cell {name} has connections")
                kind = next(prefix for prefix in PHYSICAL if master.startswith(prefix))
                entry = self.physical.setdefault(kind, [0, 0.0])
                entry[0] += 1
                entry[1] += cell["size"]
                continue
            index = len(self.kinds)
            plain = name[1:] if name.startswith("\\") else name
            self.names.append(plain)
            self.masters.append(master)
            self.areas.append(cell["size"])
            if master == PARTITION:
                kind = "partition"
                self.totals["partitions"] += 1
            elif cell["class"] == "BLOCK":
                kind = "memory"
                self.totals["memories"] += 1
            elif REGISTER.match(master):
                kind = "register"
            elif CLOCK_GATE.match(master):
                kind = "clock gate"
            elif HOLD_NAME.match(plain):
                kind = "hold"
            else:
                kind = "other"
            if kind not in ("partition", "memory"):
                self.totals["cells"] += 1
                self.totals["cell area"] += cell["size"]
            self.kinds.append(kind)

            if CLOCK_NAME.match(plain):
                unit, rule = unit_index[CLOCK_UNIT], "clock tree"
            elif SCAN_NAME.match(plain):
                unit, rule = unit_index[SCAN_UNIT], "name"
            elif TOOL_NAME.match(plain) or (TIE.match(master) and "." not in plain and "$" not in plain):
                unit, rule = None, None
            else:
                found = table.lookup(plain)
                if found is None:
                    raise NetlistError(f"{where}: the unit table has no unit for {plain}")
                unit, rule = unit_index[found], "name"
            self.units.append(unit)
            self.rules.append(rule)
            if kind == "register" and rule == "name":
                key = (unit, ".".join(normalize(plain)))
                self.register_bits[key] = self.register_bits.get(key, 0) + 1

            outs, ins = [], []
            for pin, nets in connections:
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise NetlistError(f"{where}: cell {master} has no pin {pin}")
                if nets and len(nets) != direction[1]:
                    raise NetlistError(f"{where}: pin {pin} of {plain} has {direction[1]} bits, "
                                       f"the netlist connects {len(nets)}")
                for bit in nets:
                    if bit is None:
                        continue
                    bit = root(bit)
                    if direction[0] in ("OUTPUT", "INOUT"):
                        if bit in drivers:
                            raise NetlistError(f"{where}: net {bit} has a second driver, {plain}")
                        drivers[bit] = index
                        outs.append(bit)
                    if direction[0] in ("INPUT", "INOUT"):
                        loads.setdefault(bit, []).append(index)
                        ins.append(bit)
            outputs_of.append(outs)
            inputs_of.append(ins)

        for bit in netlist.constant:
            if root(bit) in drivers:
                raise NetlistError(f"{path}: net {bit} is tied to a constant and driven as well")

        # Inverters and buffers on a register's output take the register's
        # unit, since the kit's flops have only an inverted output. Hold
        # buffers on that output do so only when their fan-out reaches more
        # than one unit; otherwise they go with the endpoint that they delay.
        self.register_output = {}
        pending = [index for index, kind in enumerate(self.kinds)
                   if kind == "register" and self.rules[index] == "name"]
        while pending:
            source = pending.pop()
            unit = self.units[source] if self.kinds[source] == "register" else self.register_output[source]
            for bit in outputs_of[source]:
                for load in loads.get(bit, ()):
                    if load == "port" or self.rules[load] is not None or load in self.register_output \
                            or self.kinds[load] not in ("other", "hold") \
                            or not DRIVE.match(self.masters[load]) or len(inputs_of[load]) != 1:
                        continue
                    self.register_output[load] = unit
                    if self.kinds[load] == "other":
                        self.units[load], self.rules[load] = unit, "register output"
                    pending.append(load)

        self.unnamed_groups = self.attribute(outputs_of, inputs_of, drivers, loads, unit_index[UNNAMED_UNIT])

    def attribute(self, outputs_of, inputs_of, drivers, loads, unnamed):
        """Give each cell without a unit in its name the unit that its connections reach."""
        open_cells = [index for index, unit in enumerate(self.units) if unit is None]

        def reach(neighbours):
            """Bit set of the named units reached from each open cell through open cells."""
            memo = {}
            for first in open_cells:
                if first in memo:
                    continue
                stack = [(first, iter(neighbours(first)))]
                active = {first}
                found = {first: 0}
                while stack:
                    cell, walk = stack[-1]
                    advanced = False
                    for other in walk:
                        if other == "port" or self.kinds[other] == "partition":
                            continue
                        if self.rules[other] is not None:
                            found[cell] |= 1 << self.units[other]
                        elif other in memo:
                            found[cell] |= memo[other]
                        elif other in active:
                            raise NetlistError(f"{self.path}: combinational loop through {self.names[other]}")
                        else:
                            active.add(other)
                            found[other] = 0
                            stack.append((other, iter(neighbours(other))))
                            advanced = True
                            break
                    if not advanced:
                        stack.pop()
                        active.discard(cell)
                        memo[cell] = found.pop(cell)
                        if stack:
                            found[stack[-1][0]] |= memo[cell]
            return memo

        def fanout(cell):
            for bit in outputs_of[cell]:
                yield from loads.get(bit, ())

        def fanin(cell):
            for bit in inputs_of[cell]:
                driver = drivers.get(bit)
                if driver is not None:
                    yield driver

        def single(units):
            return units != 0 and units & (units - 1) == 0

        forward = reach(fanout)
        backward = reach(fanin)
        self.sources = {}
        groups = {}
        for cell in open_cells:
            if single(forward[cell]):
                self.units[cell], self.rules[cell] = forward[cell].bit_length() - 1, "fan-out"
                key = (self.units[cell], backward[cell])
                self.sources[key] = self.sources.get(key, 0) + 1
            elif cell in self.register_output:
                self.units[cell], self.rules[cell] = self.register_output[cell], "register output"
            elif forward[cell] == 0 and single(backward[cell]):
                self.units[cell], self.rules[cell] = backward[cell].bit_length() - 1, "fan-in"
            else:
                self.units[cell], self.rules[cell] = unnamed, "none"
                groups[forward[cell]] = groups.get(forward[cell], 0) + 1
        return groups


# ---------------------------------------------------------------- report

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def plural(value, word):
    return f"{number(value)} {word}{'' if value == 1 else 's'}"


def unit_list(count, units):
    names = [count.unit_names[unit] for unit in range(len(count.unit_names)) if units >> unit & 1]
    return ", ".join(names) if names else "no unit (ports, partitions or constants)"


def report(count, lef_note, registers, sources):
    """Print the table and the checks; return True when the units add up to the totals."""
    rows = []
    partitions = any(kind == "partition" for kind in count.kinds)
    for unit in range(len(count.unit_names)):
        rows.append({"cells": 0, "register": 0, "clock gate": 0, "hold": 0, "other": 0, "area": 0.0,
                     "memory": 0, "memory area": 0.0, "partition": 0, "partition area": 0.0})
    for kind, unit, area in zip(count.kinds, count.units, count.areas):
        row = rows[unit]
        if kind in ("memory", "partition"):
            row[kind] += 1
            row[kind + " area"] += area
        else:
            row["cells"] += 1
            row[kind] += 1
            row["area"] += area

    print(f"Cells by unit of {count.module}, from {count.path}")
    print(f"Cell sizes from {lef_note}")
    print()
    header = (f"{'unit':<38} {'cells':>7} {'registers':>9} {'clock gates':>11} {'hold':>6} {'other':>7} "
              f"{'cell area um2':>13} {'memories':>8} {'memory um2':>10}")
    if partitions:
        header += f" {'partitions':>10} {'partition um2':>13}"
    print(header)
    print("-" * len(header))

    def line(label, row):
        text = (f"{label:<38} {number(row['cells']):>7} {number(row['register']):>9} "
                f"{number(row['clock gate']):>11} {number(row['hold']):>6} {number(row['other']):>7} "
                f"{number(row['area'], 1):>13} {number(row['memory']):>8} {number(row['memory area'], 1):>10}")
        if partitions:
            text += f" {number(row['partition']):>10} {number(row['partition area'], 1):>13}"
        print(text)

    for name, row in zip(count.unit_names, rows):
        line(name, row)
    total = {key: sum(row[key] for row in rows) for key in rows[0]}
    print("-" * len(header))
    line("total", total)

    print()
    if count.physical:
        print("Physical-only cells, left out of the units:")
        for kind in PHYSICAL:
            if kind in count.physical:
                entry = count.physical[kind]
                print(f"  {kind:<8} {plural(entry[0], 'cell'):>15}, {number(entry[1], 1):>10} um2")
    else:
        print("Physical-only cells: none in this netlist.")

    print()
    print("How each cell found its unit:")
    explanations = {
        "name": "by name, from the RTL hierarchy in the unit table",
        "register output": "inverters and buffers on a register's output, with that register",
        "fan-out": "by fan-out: one unit among the named cells that its outputs reach",
        "fan-in": "by fan-in: its outputs reach no unit, its inputs come from one",
        "clock tree": "clock tree cells, in the row \"clock tree\"",
        "none": f"no single unit either way, in the row \"{UNNAMED_UNIT}\"",
    }
    for rule in RULES:
        print(f"  {number(count.rules.count(rule)):>7}  {explanations[rule]}")

    if count.unnamed_groups:
        print()
        print(f"Largest groups of {UNNAMED_UNIT}, by the units that their outputs reach:")
        for units, cells_in_group in sorted(count.unnamed_groups.items(), key=lambda item: -item[1])[:5]:
            text = unit_list(count, units) if units else "no unit (output ports only)"
            print(f"  {number(cells_in_group):>7}  {text}")

    if sources:
        print()
        print("Cells of each unit by the rule that gave their unit, and the largest groups of those")
        print("given by fan-out, by the units that their inputs come from:")
        for unit, name in enumerate(count.unit_names):
            by_rule = {rule: 0 for rule in RULES}
            for where, rule, kind in zip(count.units, count.rules, count.kinds):
                if where == unit and kind not in ("memory", "partition"):
                    by_rule[rule] += 1
            if not any(by_rule.values()):
                continue
            listed = ", ".join(f"{number(cells_by_rule)} {rule}" for rule, cells_by_rule in by_rule.items()
                               if cells_by_rule)
            print(f"  {name}: {plural(sum(by_rule.values()), 'cell')}: {listed}")
            groups = sorted(((cells_in_group, units) for (where, units), cells_in_group in count.sources.items()
                             if where == unit), key=lambda item: -item[0])
            for cells_in_group, units in groups[:3]:
                print(f"    {number(cells_in_group):>7}  by fan-out, fed from {unit_list(count, units)}")

    if registers:
        print()
        print("Register bits by unit and RTL signal (generate indices as [*]):")
        for unit, name in enumerate(count.unit_names):
            signals = [(bits, signal) for (where, signal), bits in count.register_bits.items() if where == unit]
            if not signals:
                continue
            print(f"  {name}: {plural(sum(bits for bits, _ in signals), 'bit')}")
            for bits, signal in sorted(signals, key=lambda item: (-item[0], item[1])):
                print(f"    {number(bits):>7}  {signal}")

    totals = count.totals
    physical = sum(entry[0] for entry in count.physical.values())
    checks = [
        ("cells", total["cells"], totals["cells"]),
        ("registers, clock gates, hold buffers and other logic",
         total["register"] + total["clock gate"] + total["hold"] + total["other"], totals["cells"]),
        ("memories", total["memory"], totals["memories"]),
        ("partitions", total["partition"], totals["partitions"]),
        ("instances less physical-only cells", total["cells"] + total["memory"] + total["partition"],
         totals["instances"] - physical),
        ("cell area um2", round(total["area"], 3), round(totals["cell area"], 3)),
    ]
    print()
    failed = [label for label, units_sum, whole in checks if units_sum != whole]
    for label, units_sum, whole in checks:
        print(f"Check: the units add up to the total {label}: {units_sum:,} against {whole:,}: "
              f"{'pass' if units_sum == whole else 'FAIL'}")
    return not failed


def lef_files(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise NetlistError(f"no LEF files in {lef_dir}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="flat gate-level netlists of pag or pag_bank")
    parser.add_argument("--lef-dir", help="the ASAP7 LEF directory (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--abstract", default=str(ROOT / "build" / "pag_bank" / "views" / "pag_bank.lef"),
                        help="the bank partition's abstract, read when a netlist holds pag_bank instances")
    parser.add_argument("--registers", action="store_true", help="also list register bits by RTL signal")
    parser.add_argument("--sources", action="store_true",
                        help="also count each unit's cells by rule, and group those given by fan-out "
                             "by the units that feed them")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            print("cells_by_unit: set FLOW_HOME or give --lef-dir", file=sys.stderr)
            return 2
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    passed = True
    try:
        cells = {}
        files = lef_files(lef_dir)
        for path in files:
            read_lef(path, cells)
        lef_note = f"{plural(len(files), 'LEF file')} in {lef_dir}"
        abstract_read = False
        for number_, path in enumerate(args.netlists):
            if number_:
                print()
                print()
            if not abstract_read and Path(args.abstract).exists():
                read_lef(args.abstract, cells)
                abstract_read = True
            note = lef_note + (f", and {args.abstract}" if abstract_read else "")
            count = Count(path, cells)
            if not any(kind == "partition" for kind in count.kinds):
                note = lef_note
            passed = report(count, note, args.registers, args.sources) and passed
    except (NetlistError, OSError) as error:
        print(f"cells_by_unit: {error}", file=sys.stderr)
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
