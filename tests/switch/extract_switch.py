#!/usr/bin/env python3
# ============================================================================
# extract_switch.py
# Clock switch cut from the routed netlist
# ============================================================================

import argparse
import gzip
import os
import re
import sys

SEED_PREFIX = "u_clk_pipe/"
CELL_LIMIT = 400

# Bench inputs: ports of the block, and pclk register outputs into u_clk_pipe
PORTS = ("pll_a", "pll_b", "pipe_rst_n", "scan_clk", "scan_mode", "scan_en")
BOUNDARY = ("clksel", "pipe_hold")

# The switch's pclk flops sit at a leaf of the pclk tree, far from the switch.
# The cut ends at their clock net, which the bench drives as pclk.
PCLK_ROOT = "u_clk_apb/u_scan_mux/u_mux"
PCLK_INPUT = "pclk"
TREE_CELLS = ("BUF", "HB", "INV")

# The bench holds these low, so the SDF's conditional arcs can be resolved
CONSTANTS = {"scan_clk": 0, "scan_mode": 0, "scan_en": 0, "pipe_hold": 0}

# Observed nets: output name, instance, pin. The names carry a prefix that
# no net of the block has, since the block already has a net named pipe_clk.
NODES = (
    ("probe_switch_clk", "u_clk_pipe/u_switch/u_or", "Y"),
    ("probe_pipe_clk",   "u_clk_pipe/u_scan_mux/u_mux", "Y"),
    ("probe_gclk_a",     "u_clk_pipe/u_switch/u_cg_a/u_icg", "GCLK"),
    ("probe_gclk_b",     "u_clk_pipe/u_switch/u_cg_b/u_icg", "GCLK"),
    ("probe_enable_a",   "u_clk_pipe/u_switch/u_cg_a/u_icg", "ENA"),
    ("probe_enable_b",   "u_clk_pipe/u_switch/u_cg_b/u_icg", "ENA"),
    ("probe_force_n_a",  "u_clk_pipe/u_switch/u_force_a", "B"),
    ("probe_force_n_b",  "u_clk_pipe/u_switch/u_force_b", "B"),
)
NAMED_NODES = ("pipe_rst_n_s", "pipe_rst_seen")

# Clock nodes whose insertion from each source the bench checks
TIMED_NODES = ("probe_switch_clk", "probe_pipe_clk")
SOURCES = ("pll_a", "pll_b")

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LIBRARIES = ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz",
             "OA_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib",
             "SIMPLE_%s_%s_nldm_211120.lib.gz")
SEQUENTIAL = ("ICG", "DFF", "SDF", "DHL", "DLL")
TIES = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------


def plain(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escaped(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def sdf_plain(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_split(text):
    """Instance and pin of an SDF port path; a block port has no instance."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        return None, text
    return sdf_plain(match.group(1)), match.group(2)


def family(cell):
    return SUFFIX.sub("", cell)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){},]*)\s*\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        statement = []
        for line in open(path):
            statement.append(line)
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                self.parse("".join(statement))
                statement = []

    def parse(self, text):
        words = text.split(None, 1)
        if not words:
            return
        head = words[0]
        if head in ("input", "output"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*[,;]", words[1]):
                (self.inputs if head == "input" else self.outputs).add(plain(name))
            return
        if head in ("module", "wire", "assign", "endmodule", "inout"):
            return
        match = INSTANCE.match(text)
        if not match:
            return
        inst = plain(match.group(2))
        self.cells[inst] = match.group(1)
        self.pins[inst] = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class Liberty:
    """Pin directions, functions and timing arcs of the cells asked for."""

    def __init__(self, lib_dir, corner, cells):
        self.cells = {}
        wanted = set(cells)
        paths = [os.path.join(lib_dir, "asap7sc7p5t_" + pattern % (flavor + "VT", corner))
                 for flavor in ("L", "R", "SL") for pattern in LIBRARIES]
        self.missing = [path for path in paths if not os.path.exists(path)]
        for path in paths:
            if not os.path.exists(path):
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            for name in list(wanted):
                start = text.find("cell (%s)" % name)
                if start < 0:
                    continue
                self.cells[name] = self.read_cell(text, text.index("{", start))
                wanted.discard(name)

    @staticmethod
    def group_end(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return index
        raise ValueError("unbalanced Liberty group")

    def read_cell(self, text, start):
        body = text[start:self.group_end(text, start) + 1]
        pins = {}
        for match in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
            pin_start = match.end() - 1
            pin_body = body[pin_start:self.group_end(body, pin_start)]
            direction = re.search(r"direction : (\w+);", pin_body).group(1)
            function = re.search(r'\n\s*function : "([^"]*)";', pin_body)
            arcs = {}
            for timing in re.finditer(r"timing \(\) \{", pin_body):
                timing_body = pin_body[timing.end():self.group_end(pin_body, timing.end() - 1)]
                related = re.search(r'related_pin : "(\w+)";', timing_body).group(1)
                sense = re.search(r"timing_sense : (\w+);", timing_body)
                kind = re.search(r"timing_type : (\w+);", timing_body)
                arcs.setdefault(related, set()).add(
                    (sense.group(1) if sense else "", kind.group(1) if kind else "combinational"))
            pins[match.group(1)] = {"direction": direction,
                                    "function": function.group(1) if function else None,
                                    "arcs": arcs}
        return pins

    def outputs(self, cell):
        return [pin for pin, data in self.cells[cell].items() if data["direction"] == "output"]

    def inputs(self, cell):
        return [pin for pin, data in self.cells[cell].items() if data["direction"] == "input"]


def verilog_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def evaluate(expression, values):
    """Value of a Liberty or SDF expression, or None if an input is unknown."""
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if any(values.get(name) is None for name in names):
        return None
    python = expression.replace("!", " not ").replace("~", " not ")
    python = python.replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    python = python.replace("^", " != ")
    return int(bool(eval(python, {}, {name: bool(values[name]) for name in names})))

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------


def is_sequential(cell):
    return family(cell).startswith(SEQUENTIAL)


def pclk_tree_net(netlist, driver, net, problems):
    """True if buffers and inverters alone lead from the pclk root to the net."""
    inversions = 0
    for _ in range(64):
        if net not in driver:
            return False
        inst, _ = driver[net]
        if inst == PCLK_ROOT:
            if inversions % 2:
                problems.append("pclk tree net %s is inverted" % net)
            return True
        cell = family(netlist.cells[inst])
        if not cell.startswith(TREE_CELLS):
            return False
        if cell.startswith("INV"):
            inversions += 1
        net = netlist.pins[inst].get("A")
    return False


def trace(netlist, liberty_outputs, kept, problems):
    """Adds the combinational drivers of every input, up to ports, boundary and pclk nets."""
    driver = {}
    for inst, pins in netlist.pins.items():
        for pin in liberty_outputs(netlist.cells[inst]):
            if pins.get(pin):
                driver[pins[pin]] = (inst, pin)

    chosen = set(kept)
    queue = list(kept)
    tied_scan_inputs = []
    pclk_flops = {}
    while queue:
        inst = queue.pop()
        cell = netlist.cells[inst]
        outputs = liberty_outputs(cell)
        for pin, net in netlist.pins[inst].items():
            if pin in outputs or not net:
                continue
            if net in ("1'b0", "1'b1"):
                continue
            if family(cell).startswith("SDF") and pin == "SI":
                tied_scan_inputs.append(inst)
                continue
            if net in BOUNDARY or net in PORTS:
                continue
            if (pin == "CLK" and is_sequential(cell) and inst.startswith(SEED_PREFIX)
                    and pclk_tree_net(netlist, driver, net, problems)):
                pclk_flops[inst] = net
                continue
            if net in netlist.inputs:
                problems.append("%s/%s is driven by port %s, which the bench does not drive"
                                % (inst, pin, net))
                continue
            if net not in driver:
                problems.append("%s/%s: net %s has no driver" % (inst, pin, net))
                continue
            source, _ = driver[net]
            if source in chosen:
                continue
            if is_sequential(netlist.cells[source]):
                problems.append("%s/%s: net %s comes from register %s outside the cut"
                                % (inst, pin, net, source))
                continue
            chosen.add(source)
            queue.append(source)
        if len(chosen) > CELL_LIMIT:
            problems.append("cut exceeds %d cells" % CELL_LIMIT)
            break
    return chosen, driver, tied_scan_inputs, pclk_flops

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------


def constant_values(netlist, liberty, chosen):
    """Net values fixed by ties and by the inputs that the bench holds."""
    values = dict(CONSTANTS)
    changed = True
    while changed:
        changed = False
        for inst in chosen:
            cell = netlist.cells[inst]
            pins = netlist.pins[inst]
            if family(cell).split("x")[0] in TIES:
                pin, value = TIES[family(cell).split("x")[0]]
                if values.get(pins[pin]) is None:
                    values[pins[pin]] = value
                    changed = True
                continue
            if is_sequential(cell):
                continue
            for output in liberty.outputs(cell):
                function = liberty.cells[cell][output]["function"]
                net = pins.get(output)
                if not function or not net or values.get(net) is not None:
                    continue
                value = evaluate(function, {pin: values.get(pins.get(pin)) for pin in liberty.inputs(cell)})
                if value is not None:
                    values[net] = value
                    changed = True
    return values

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------


TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)|\(([-0-9.]+)\)|\(\)")


def delays(text, choice):
    """Rise and fall delays in ps from the value list of an SDF entry."""
    values = []
    for match in TRIPLE.finditer(text):
        if match.group(0) == "()":
            values.append(None)
        elif match.group(4) is not None:
            values.append(float(match.group(4)))
        else:
            low, typical, high = match.group(1), match.group(2), match.group(3)
            picked = {"min": low, "max": high}[choice] or typical or high or low
            values.append(float(picked) if picked else None)
    if len(values) == 1:
        values.append(values[0])
    return values[:2]


def sdf_value(value):
    if value is None:
        return "()"
    nanoseconds = "%.6f" % (value / 1000.0)
    return "(%s:%s:%s)" % (nanoseconds, nanoseconds, nanoseconds)


def read_sdf(path, chosen, choice):
    """IOPATH entries of the kept instances and the INTERCONNECT entries between them."""
    iopaths = {}
    interconnects = []
    cell_lines = []
    depth = 0
    for line in open(path):
        if depth == 1 and line.strip() == "(CELL":
            cell_lines = []
        if depth >= 1:
            cell_lines.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 1 and cell_lines and cell_lines[0].strip() == "(CELL":
            read_cell(cell_lines, chosen, choice, iopaths, interconnects)
            cell_lines = []
    return iopaths, interconnects


def read_cell(lines, chosen, choice, iopaths, interconnects):
    text = "".join(lines)
    instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text).group(1).strip()
    if not instance:
        for match in re.finditer(r"\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$", text, re.M):
            source, load = sdf_split(match.group(1)), sdf_split(match.group(2))
            if (source[0] is None or source[0] in chosen) and load[0] in chosen:
                interconnects.append((source, load, delays(match.group(3), choice)))
        return
    instance = sdf_plain(instance)
    if instance not in chosen:
        return
    condition = None
    entries = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("(TIMINGCHECK"):
            break
        match = re.match(r"\(COND (.*)$", stripped)
        if match:
            condition = match.group(1)
            continue
        match = re.match(r"\(IOPATH (\S+) (\S+) (.*)$", stripped)
        if match:
            entries.append((match.group(1), match.group(2), condition, delays(match.group(3), choice)))
            condition = None
    iopaths[instance] = entries


def resolve_conditions(netlist, iopaths, values, log):
    """One rise and fall delay per arc; a condition set by constant inputs picks its entry."""
    resolved = {}
    for inst, entries in iopaths.items():
        pins = netlist.pins[inst]
        arcs = {}
        for source, target, condition, value in entries:
            arcs.setdefault((source, target), [None, []])
            if condition is None:
                arcs[(source, target)][0] = value
            else:
                arcs[(source, target)][1].append((condition, value))
        resolved[inst] = {}
        for (source, target), (plain_value, conditional) in arcs.items():
            known = {pin: values.get(net) for pin, net in pins.items() if pin != source}
            matches = [value for condition, value in conditional if evaluate(condition, known) == 1]
            if len(matches) == 1:
                picked = [matches[0][0] if matches[0][0] is not None else plain_value[0],
                          matches[0][1] if matches[0][1] is not None else plain_value[1]]
                if picked != plain_value:
                    log.append("condition %s %s->%s: %s instead of %s" % (
                        inst, source, target, format_pair(picked), format_pair(plain_value)))
                resolved[inst][(source, target)] = picked
            elif plain_value is not None:
                resolved[inst][(source, target)] = plain_value
    return resolved


def format_pair(pair):
    return "/".join("-" if value is None else "%.3f" % value for value in pair)


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_sdf(path, resolved, interconnects, netlist, drop_arcs):
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "dpu")', " (DIVIDER /)",
             " (TIMESCALE 1ns)"]
    lines += [" (CELL", '  (CELLTYPE "dpu")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    for (source_inst, source_pin), (load_inst, load_pin), value in interconnects:
        source = source_pin if source_inst is None else "%s/%s" % (sdf_name(source_inst), source_pin)
        load = "%s/%s" % (sdf_name(load_inst), load_pin)
        lines.append("    (INTERCONNECT %s %s %s %s)" % (source, load, sdf_value(value[0]),
                                                          sdf_value(value[1])))
    lines += ["   )", "  )", " )"]
    for inst in sorted(resolved):
        arcs = [(arc, value) for arc, value in sorted(resolved[inst].items())
                if (inst, arc) not in drop_arcs and value != [None, None]]
        if not arcs:
            continue
        lines += [" (CELL", '  (CELLTYPE "%s")' % netlist.cells[inst],
                  "  (INSTANCE %s)" % sdf_name(inst), "  (DELAY", "   (ABSOLUTE"]
        for (source, target), value in arcs:
            lines.append("    (IOPATH %s %s %s %s)" % (source, target, sdf_value(value[0]),
                                                       sdf_value(value[1])))
        lines += ["   )", "  )", " )"]
    lines.append(")")
    open(path, "w").write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Insertion delays
# ----------------------------------------------------------------------------


def insertion(netlist, liberty, driver, chosen, resolved, interconnects, node_net, port, problems):
    """Rise and fall delay from a port to a node net along its one clock path."""
    wire = {}
    for source, load, value in interconnects:
        wire[(load[0], load[1])] = (source, value)

    paths = []

    def walk(net, hops):
        if net == port:
            paths.append(list(reversed(hops)))
            return
        if net not in driver or driver[net][0] not in chosen:
            return
        inst, output = driver[net]
        cell = netlist.cells[inst]
        for pin in liberty.inputs(cell):
            if family(cell).startswith("ICG") and pin != "CLK":
                continue
            if is_sequential(cell) and not family(cell).startswith("ICG"):
                continue
            if pin in liberty.cells[cell][output]["arcs"] and len(hops) < 64:
                walk(netlist.pins[inst].get(pin), hops + [(inst, pin, output)])

    walk(node_net, [])
    if len(paths) != 1:
        problems.append("%d paths from %s to %s" % (len(paths), port, node_net))
        return None
    total = [0.0, 0.0]
    for edge in (0, 1):
        current = edge
        for inst, pin, output in paths[0]:
            cell = netlist.cells[inst]
            if (inst, pin) in wire:
                total[edge] += wire[(inst, pin)][1][current] or 0.0
            senses = {sense for sense, _ in liberty.cells[cell][output]["arcs"][pin]}
            if senses == {"negative_unate"}:
                current = 1 - current
            elif senses != {"positive_unate"}:
                problems.append("%s %s->%s is not unate" % (inst, pin, output))
                return None
            arc = resolved.get(inst, {}).get((pin, output))
            if arc is None or arc[current] is None:
                problems.append("no SDF delay on %s %s->%s" % (inst, pin, output))
                return None
            total[edge] += arc[current]
        if current != edge:
            problems.append("%s reaches %s inverted" % (port, node_net))
            return None
    return total, paths[0]

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------


def combinational_model(cell, liberty):
    inputs = liberty.inputs(cell)
    outputs = liberty.outputs(cell)
    lines = ["module %s (%s);" % (cell, ", ".join(inputs + outputs))]
    lines += ["    input  %s;" % pin for pin in inputs]
    lines += ["    output %s;" % pin for pin in outputs]
    lines.append("")
    for pin in outputs:
        function = liberty.cells[cell][pin]["function"]
        lines.append("    assign %s = %s;" % (pin, verilog_function(function)))
    arcs = [(related, pin) for pin in outputs for related in liberty.cells[cell][pin]["arcs"]]
    if arcs:
        lines += ["", "    specify"]
        lines += ["        (%s => %s) = (0, 0);" % arc for arc in arcs]
        lines.append("    endspecify")
    lines.append("endmodule")
    return "\n".join(lines)

# ----------------------------------------------------------------------------
# Netlist writing
# ----------------------------------------------------------------------------


def write_netlist(path, netlist, chosen, tied_scan_inputs, node_nets, rewired):
    ports_in = list(PORTS) + list(BOUNDARY) + [PCLK_INPUT]
    ports_out = [name for name, _ in node_nets]
    nets = set()
    lines = ["`timescale 1ns/1fs", "",
             "module dpu (%s);" % ", ".join(ports_in + ports_out)]
    lines += ["    input  %s;" % name for name in ports_in]
    lines += ["    output %s;" % name for name in ports_out]
    body = []
    for inst in sorted(chosen):
        connections = []
        for pin, net in sorted(netlist.pins[inst].items()):
            net = rewired.get((inst, pin), net)
            if inst in tied_scan_inputs and pin == "SI":
                net = "1'b0"
            if net and net not in ("1'b0", "1'b1"):
                nets.add(net)
                connections.append(".%s(%s)" % (pin, escaped(net)))
            else:
                connections.append(".%s(%s)" % (pin, net))
        body.append("    %s %s (%s);" % (netlist.cells[inst], escaped(inst), ", ".join(connections)))
    for name, net in node_nets:
        nets.add(net)
    lines += ["    wire %s;" % escaped(net) for net in sorted(nets - set(ports_in) - set(ports_out))]
    lines.append("")
    lines += body
    lines.append("")
    for name, net in node_nets:
        if name != net:
            lines.append("    assign %s = %s;" % (name, escaped(net)))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------


def find_flop(netlist, prefix, problems):
    found = [inst for inst in netlist.cells
             if inst.startswith(prefix) and family(netlist.cells[inst]).startswith("DFF")]
    if len(found) != 1:
        problems.append("%d flops named %s*" % (len(found), prefix))
        return None
    return found[0]


def bypass_handshake(netlist, problems):
    """Feeds each enable flop from its first select stage, skipping the other side's enable."""
    switch = SEED_PREFIX + "u_switch/"
    names = {key: find_flop(netlist, switch + key + "$", problems)
             for key in ("enable_a", "enable_b", "sel_a_stage1", "sel_b_stage2")}
    if None in names.values():
        return {}
    # sel_a_stage1's QN is the inverted select the pll_a side wants, and
    # sel_b_stage2's D is the true select the pll_b side wants.
    return {(names["enable_a"], "D"): netlist.pins[names["sel_a_stage1"]]["QN"],
            (names["enable_b"], "D"): netlist.pins[names["sel_b_stage2"]]["D"]}


def force_tied_off():
    """Ties both force inputs of the AND2 gates inactive, as in release 1.0."""
    return {(inst, pin): "1'b1" for name, inst, pin in NODES if name.startswith("probe_force_n_")}


def force_at_once(netlist, driver, problems):
    """Sets each force flop straight from pipe_rst_n, without the pclk stages."""
    switch = SEED_PREFIX + "u_switch/"
    rewired = {}
    for key in ("force_a", "force_a_stage1_n", "force_b", "force_b_stage1_n"):
        inst = find_flop(netlist, switch + key + "$", problems)
        if inst is None:
            continue
        for pin in ("SETN", "RESETN"):
            net = netlist.pins[inst].get(pin)
            if net in driver and not family(netlist.cells[driver[net][0]]).startswith("TIE"):
                rewired[(inst, pin)] = "pipe_rst_n"
    if len(rewired) != 4:
        problems.append("%d force flop set or reset pins found, not 4" % len(rewired))
    return rewired

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True, choices=("SS", "FF"))
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--sequential-models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="max", choices=("min", "max"))
    parser.add_argument("--bad", default="", choices=("", "handshake", "sdf", "force", "noforce"))
    arguments = parser.parse_args()

    problems = []
    log = []
    netlist = Netlist(arguments.netlist)
    for port in PORTS:
        if port not in netlist.inputs:
            problems.append("no input port %s" % port)

    # Cell data for every cell type the cut can meet
    kept = [inst for inst in netlist.cells if inst.startswith(SEED_PREFIX)]
    if not kept:
        problems.append("no instance under %s" % SEED_PREFIX)
    liberty = Liberty(arguments.lib_dir, arguments.corner, set(netlist.cells.values()))
    for path in liberty.missing:
        problems.append("no Liberty file %s" % path)

    def outputs_of(cell):
        if cell in liberty.cells:
            return liberty.outputs(cell)
        return ()

    chosen, driver, tied_scan_inputs, pclk_flops = trace(netlist, outputs_of, kept, problems)
    if not pclk_flops:
        problems.append("no flop under %s is clocked from the pclk tree" % SEED_PREFIX)
    for cell in sorted({netlist.cells[inst] for inst in chosen}):
        if cell not in liberty.cells:
            problems.append("no Liberty cell %s" % cell)
    for net in BOUNDARY:
        if net not in driver:
            problems.append("boundary net %s not found" % net)
    if problems:
        return finish(problems, log)

    # Models: sequential cells written by hand, the rest from the Liberty
    sequential_text = open(arguments.sequential_models).read()
    models = []
    for cell in sorted({netlist.cells[inst] for inst in chosen}):
        if is_sequential(cell):
            template = SUFFIX.sub("_ASAP7_75t_L", cell)
            if not re.search(r"^module %s\b" % re.escape(template), sequential_text, re.M):
                problems.append("no sequential model %s in %s" % (template, arguments.sequential_models))
        else:
            models.append(combinational_model(cell, liberty))

    # Observed nets
    node_nets = []
    for name, inst, pin in NODES:
        if inst not in netlist.pins or not netlist.pins[inst].get(pin):
            problems.append("no net on %s/%s" % (inst, pin))
            continue
        node_nets.append((name, netlist.pins[inst][pin]))
    for name in NAMED_NODES:
        if name not in driver or driver[name][0] not in chosen:
            problems.append("net %s is not driven inside the cut" % name)
            continue
        node_nets.append(("probe_" + name, name))
    for name, _ in node_nets:
        if name in driver or name in netlist.inputs or name in netlist.outputs:
            problems.append("probe name %s is a net of the block" % name)
    if problems:
        return finish(problems, log)

    # Delays
    values = constant_values(netlist, liberty, chosen)
    iopaths, interconnects = read_sdf(arguments.sdf, chosen, arguments.delay)
    resolved = resolve_conditions(netlist, iopaths, values, log)
    unannotated = sorted(inst for inst in chosen
                         if inst not in iopaths and not family(netlist.cells[inst]).startswith("TIE"))
    if unannotated:
        problems.append("%d cells without SDF entry, first %s" % (len(unannotated), unannotated[0]))

    timing = {}
    nets_of = dict(node_nets)
    for node in TIMED_NODES:
        for port in SOURCES:
            found = insertion(netlist, liberty, driver, chosen, resolved, interconnects,
                              nets_of[node], port, problems)
            if found:
                timing[(node, port)] = found

    # Broken copies
    rewired = {}
    drop_arcs = set()
    if arguments.bad in ("handshake", "force", "noforce"):
        if arguments.bad == "handshake":
            rewired = bypass_handshake(netlist, problems)
        elif arguments.bad == "force":
            rewired = force_at_once(netlist, driver, problems)
        else:
            rewired = force_tied_off()
        interconnects = [entry for entry in interconnects if entry[1] not in rewired]
        for (inst, pin), net in rewired.items():
            log.append("broken: %s/%s now on %s" % (inst, pin, net))
    elif arguments.bad == "sdf":
        for inst, arcs in resolved.items():
            for arc in arcs:
                if family(netlist.cells[inst]).startswith(("ICG", "OR", "AO", "AND2")):
                    drop_arcs.add((inst, arc))
        log.append("broken: %d gate arcs left out of the SDF" % len(drop_arcs))

    if problems:
        return finish(problems, log)

    # pclk flops clocked straight from the bench
    for inst in pclk_flops:
        rewired[(inst, "CLK")] = PCLK_INPUT

    os.makedirs(arguments.out, exist_ok=True)
    write_netlist(os.path.join(arguments.out, "switch_netlist.v"), netlist, chosen,
                  tied_scan_inputs, node_nets, rewired)
    write_sdf(os.path.join(arguments.out, "switch.sdf"), resolved, interconnects, netlist, drop_arcs)
    with open(os.path.join(arguments.out, "cells.v"), "w") as file:
        file.write("`timescale 1ns/1fs\n\n")
        file.write("\n\n".join(models) + "\n\n")
        for flavor in sorted({SUFFIX.search(netlist.cells[inst]).group(1) for inst in chosen
                              if is_sequential(netlist.cells[inst])}):
            file.write(re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_" + flavor, sequential_text) + "\n")
    with open(os.path.join(arguments.out, "insertion.vh"), "w") as file:
        for (node, port), (total, _) in sorted(timing.items()):
            name = "%s_%s" % (node.replace("probe_", "").upper(), port.upper())
            file.write("localparam real %s_RISE_NS = %.6f;\n" % (name, total[0] / 1000.0))
            file.write("localparam real %s_FALL_NS = %.6f;\n" % (name, total[1] / 1000.0))

    # Report
    counts = {}
    for inst in chosen:
        counts[netlist.cells[inst]] = counts.get(netlist.cells[inst], 0) + 1
    print("cut      %d cells (%d under %s), %d SDF interconnects" % (
        len(chosen), len(kept), SEED_PREFIX, len(interconnects)))
    print("inputs   %s" % ", ".join(list(PORTS) + list(BOUNDARY) + [PCLK_INPUT]))
    for inst, net in sorted(pclk_flops.items()):
        print("pclk     %s/CLK, cut from pclk tree net %s" % (inst, net))
    for inst in sorted(tied_scan_inputs):
        print("tied     %s/SI low (scan_en is held low)" % inst)
    for cell in sorted(counts):
        print("cell     %-26s %d" % (cell, counts[cell]))
    for (node, port), (total, path) in sorted(timing.items()):
        print("path     %-10s from %-5s rise %7.3f ps  fall %7.3f ps  via %s" % (
            node, port, total[0], total[1], " ".join("%s/%s" % (inst, pin) for inst, pin, _ in path)))
    return finish(problems, log)


def finish(problems, log):
    for line in log:
        print("note     %s" % line)
    for problem in problems:
        print("EXTRACT FAIL %s" % problem)
    if problems:
        return 1
    print("EXTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
