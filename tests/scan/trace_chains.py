#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chains traced through the written netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 16

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def cell_class(cell):
    base = SUFFIX.sub("", cell)
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("DLL"):
        return "lockup"
    return "other"


PASS_PINS = {
    "buffer":   ("A", "Y"),
    "inverter": ("A", "Y"),
    "lockup":   ("D", "Q"),
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){},]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")
DECLARATION = ("module", "input", "output", "wire", "endmodule", "inout")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.cells = {}
        self.pins = {}
        self.raw = {}
        self.start = {}
        self.alias = {}
        statement = []
        first = 0
        for number, line in enumerate(self.lines):
            if not statement:
                first = number
            statement.append(line)
            if not line.rstrip().endswith(";") and not line.strip().startswith("endmodule"):
                continue
            self.parse("\n".join(statement), first)
            statement = []

        self.loads = {}
        self.driver = {}
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in ("QN", "Y", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def parse(self, text, first):
        head = text.split(None, 1)[0] if text.strip() else ""
        if head in DECLARATION or not head:
            return
        if head == "assign":
            match = ASSIGN.match(text)
            if match:
                self.union(net_name(match.group(1)), net_name(match.group(2)))
            return
        match = INSTANCE.match(text)
        if not match:
            return
        cell, inst, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell.startswith("fake"):
            return
        self.cells[inst] = cell
        self.start[inst] = first
        self.pins[inst] = {}
        self.raw[inst] = {}
        for pin, net in PIN.findall(body):
            self.pins[inst][pin] = net_name(net)
            self.raw[inst][pin] = net

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def successors(self, net, outputs):
        """Shift targets that a net reaches through buffers, inverters and lockups."""
        found = []
        stack = [(self.find(net), 0, 0)]
        seen = set()
        while stack:
            net, inversions, lockups = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], inversions, lockups))
            for inst, pin in self.loads.get(net, ()):
                kind = cell_class(self.cells[inst])
                if kind == "flop" and pin == "SI":
                    found.append(("flop", inst, inversions, lockups))
                elif kind in PASS_PINS and pin == PASS_PINS[kind][0]:
                    output = self.pins[inst].get(PASS_PINS[kind][1])
                    if output is not None:
                        stack.append((self.find(output), inversions + (kind == "inverter"),
                                      lockups + (kind == "lockup")))
        return found

    def source(self, net):
        """Port that drives a net through buffers and inverters, and its inversions.
        The repair's fanout chains can be many buffers deep, so the walk has no
        depth limit; a net met twice is a loop and is named as the source."""
        inversions = 0
        seen = set()
        while True:
            net = self.find(net)
            if net in seen:
                return "a buffer loop at " + net, inversions
            seen.add(net)
            if net not in self.driver:
                return net, inversions
            inst, pin = self.driver[net]
            kind = cell_class(self.cells[inst])
            if kind not in ("buffer", "inverter"):
                return inst, inversions
            inversions += kind == "inverter"
            net = self.pins[inst]["A"]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------


def trace(netlist):
    outputs = {}
    for chain in range(CHAINS):
        outputs[netlist.find("scan_out[%d]" % chain)] = chain

    problems = []
    chains = []
    visited = set()
    for chain in range(CHAINS):
        members = []
        inversions = 0
        lockups = 0
        net = "scan_in[%d]" % chain
        status = None
        while status is None:
            targets = netlist.successors(net, outputs)
            if len(targets) != 1:
                names = ", ".join(str(target[1]) for target in targets) or "nothing"
                status = "reaches %s after %d flops" % (names, len(members))
                break
            kind, name, step_inversions, step_lockups = targets[0]
            inversions += step_inversions
            lockups += step_lockups
            if kind == "out":
                if name != chain:
                    status = "ends at scan_out[%d]" % name
                else:
                    status = "ok"
                break
            if name in visited:
                status = "loops back to %s" % name
                break
            visited.add(name)
            members.append(name)
            inversions += 1
            net = netlist.pins[name]["QN"]
        if status != "ok":
            problems.append("chain %d %s" % (chain, status))
        chains.append({"members": members, "inverted": inversions % 2,
                       "lockups": lockups, "status": status})

    flops = [inst for inst, cell in netlist.cells.items() if cell_class(cell) == "flop"]
    missing = [inst for inst in flops if inst not in visited]
    if missing:
        problems.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    enables = {}
    for inst in flops:
        net = netlist.find(netlist.pins[inst].get("SE", ""))
        if net not in enables:
            enables[net] = netlist.source(net)
        port, inversions = enables[net]
        if port != "scan_en" or inversions % 2:
            problems.append("%s: SE comes from %s%s" % (inst, "inverted " * (inversions % 2), port))
            break
    return chains, problems, len(flops)

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------


def read_report(path):
    report = {}
    try:
        lines = open(path).read().split("\n")
    except OSError:
        return None
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit():
            report[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                      "lockups": int(fields[3]),
                                      "inverted": int(fields[4] == "inverted")}
    return report

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------


def swap_shift_inputs(netlist, first, second, path):
    """Writes the netlist with the SI nets of two flops exchanged."""
    lines = list(netlist.lines)
    for inst, other in ((first, second), (second, first)):
        old = ".SI(%s)" % netlist.raw[inst]["SI"]
        new = ".SI(%s)" % netlist.raw[other]["SI"]
        number = netlist.start[inst]
        while old not in lines[number]:
            number += 1
        lines[number] = lines[number].replace(old, new, 1)
    open(path, "w").write("\n".join(lines))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains, problems, flop_count = trace(netlist)
    report = read_report(arguments.report)
    if report is None:
        problems.append("no chain report at %s" % arguments.report)
        report = {}

    # Traced length and parity are expected; the report is only compared
    print("trace  %d scan flops, %d on chains" % (flop_count,
                                                  sum(len(chain["members"]) for chain in chains)))
    print("%-6s %7s %9s %8s   %-22s %s" % ("chain", "length", "output", "lockups",
                                          "report", "trace"))
    expected = []
    for index, chain in enumerate(chains):
        length = len(chain["members"])
        output = "inverted" if chain["inverted"] else "true"
        entry = report.get(index)
        if entry is None:
            summary = "missing"
            problems.append("chain %d not in the report" % index)
        else:
            summary = "%d %s %d" % (entry["length"], "inverted" if entry["inverted"] else "true",
                                    entry["lockups"])
            if (entry["length"], entry["inverted"], entry["lockups"]) != \
                    (length, chain["inverted"], chain["lockups"]):
                problems.append("chain %d: report %s, trace %d %s %d" % (
                    index, summary, length, output, chain["lockups"]))
        print("%-6d %7d %9s %8d   %-22s %s" % (index, length, output, chain["lockups"],
                                               summary, chain["status"]))
        expected.append("%x %x" % (length, chain["inverted"]))

    with open(arguments.expected, "w") as file:
        file.write("\n".join(expected) + "\n")

    if arguments.break_chain is not None:
        members = chains[arguments.break_chain]["members"]
        middle = len(members) // 2
        swap_shift_inputs(netlist, members[middle], members[middle + 1], arguments.broken)
        print("broken chain %d: SI of %s and %s exchanged" % (
            arguments.break_chain, members[middle], members[middle + 1]))

    for problem in problems:
        print("TRACE FAIL %s" % problem)
    if problems:
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
