#!/usr/bin/env python3
"""Compare the logic cones of two flat gate-level netlists register by register.

For every flip-flop, latch and output port of each netlist, the cone that drives it is traced back
to register outputs, macro outputs and input ports, and summed up as a structural hash: a cell's
hash is made of its type and, pin by pin, the hashes of what drives its inputs; a cone's leaves are
named by register instance and pin, or by port. Two cones with the same hash are the same cells in
the same connection, whatever their nets and made-up instances are called. Buffers and pairs of
inverters are looked through, since synthesis buffers nets of high fan-out, such as resets, anew
after any change; all other cells count with their size and flavour.

    compare_cones.py REFERENCE.v OTHER.v [--only TEXT] [--detail NAME] [--table REGEX [--count REGEX]]

prints one line for each endpoint whose cone differs, or that only one netlist has, and a summary
line at the end. --only restricts the endpoints to names that contain TEXT. --detail prints the
cell counts by type of the cone of one endpoint in both netlists. --table prints, for each endpoint
whose name matches REGEX, the size of its cone in both netlists, the number of cells in it whose
type matches the --count REGEX, and whether the cones are the same. The exit code is 0 if no cone
differs, 1 if some do, and 2 if a netlist can't be read.
"""
import argparse
import collections
import hashlib
import re
import sys

# output pins of the kit's cells and of the SRAM macro
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
# cells whose outputs end a cone
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG|fakeram)")

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^INVx")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


def read_netlist(path):
    """Return (cells, drivers, inputs, outputs): cells maps an instance to (type, {pin: net})."""
    cells = {}
    drivers = {}
    inputs = set()
    outputs = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not any(line.strip() == "endmodule" for line in lines):
        raise ValueError("%s: no endmodule, the netlist is incomplete" % path)
    index = 0
    width = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")
    assigns = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;$")
    while index < len(lines):
        line = lines[index]
        match = width.match(line)
        if match:
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = ["%s[%d]" % (match.group(5), bit) for bit in range(min(high, low), max(high, low) + 1)]
            for name in names:
                if match.group(1) == "input":
                    inputs.add(name)
                else:
                    outputs[name] = name
            index += 1
            continue
        match = assigns.match(line)
        if match:
            drivers[match.group(1)] = ("assign", match.group(2))
            index += 1
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            cell_type, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            index += 1
            while index < len(lines) and lines[index].strip() != ");":
                pin = PIN.match(lines[index])
                if not pin:
                    raise ValueError("%s:%d: unparsed pin line: %s" % (path, index + 1, lines[index]))
                pins[pin.group(1)] = pin.group(2).strip()
                index += 1
            cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    drivers[net] = ("cell", name, pin)
            index += 1
            continue
        index += 1
    return cells, drivers, inputs, outputs


class Cones:
    def __init__(self, path):
        self.cells, self.drivers, self.inputs, self.outputs = read_netlist(path)
        self.memo = {}

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [n for n in self.fanin(current) if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.hash_of(current)
            stack.pop()
        return self.memo[net]

    def fanin(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return []
        if driver[0] == "assign":
            value = driver[1]
            return [] if re.match(r"^\d+'[bhd]", value) else [value]
        cell_type, pins = self.cells[driver[1]]
        if SEQUENTIAL.match(cell_type):
            return []
        return [n for p, n in sorted(pins.items()) if p not in OUTPUT_PINS and n]

    def hash_of(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            text = "port " + net if net in self.inputs else "open " + net
        elif driver[0] == "assign":
            value = driver[1]
            text = "const " + value if re.match(r"^\d+'[bhd]", value) else "wire " + self.memo[value]
        else:
            cell_type, pins = self.cells[driver[1]]
            if SEQUENTIAL.match(cell_type):
                text = "reg %s %s" % (driver[1], driver[2])
            elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
                inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS and n]
                if len(inputs) != 1:
                    raise ValueError("%s %s has %d inputs" % (cell_type, driver[1], len(inputs)))
                value = self.memo[inputs[0]]
                if BUFFER.match(cell_type):
                    return value
                return value[1:] if value.startswith("~") else "~" + value
            else:
                parts = ["%s=%s" % (p, self.memo[n]) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS and n]
                text = "%s.%s(%s)" % (cell_type, driver[2], ",".join(parts))
        return hashlib.sha1(text.encode()).hexdigest()[:16]

    def endpoints(self):
        """Map an endpoint name to the nets that its cone ends at."""
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if SEQUENTIAL.match(cell_type):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and net:
                        result["%s/%s" % (name, pin)] = net
        for name in self.outputs:
            result["port " + name] = name
        return result

    def cone_cells(self, net):
        seen = set()
        counts = collections.Counter()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver and driver[0] == "cell":
                cell_type = self.cells[driver[1]][0]
                if not SEQUENTIAL.match(cell_type):
                    counts[cell_type] += 1
            stack.extend(self.fanin(current))
        return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--only", default="")
    parser.add_argument("--detail")
    parser.add_argument("--table")
    parser.add_argument("--count", default="^FAx")
    args = parser.parse_args()
    try:
        return compare(args)
    except (OSError, ValueError, KeyError) as error:
        print("error: %s" % error)
        return 2


def compare(args):
    first, second = Cones(args.reference), Cones(args.other)
    if args.table:
        ends_first, ends_second = first.endpoints(), second.endpoints()
        pattern, count = re.compile(args.table), re.compile(args.count)
        print("%-48s %17s %17s  %s" % ("endpoint", "cells", "counted cells", "cone"))
        differ = 0
        for name in sorted(n for n in ends_first if pattern.search(n) and n in ends_second):
            sizes, counted = [], []
            for cones, ends in ((first, ends_first), (second, ends_second)):
                cells = cones.cone_cells(ends[name])
                sizes.append(sum(cells.values()))
                counted.append(sum(n for t, n in cells.items() if count.search(t)))
            same = first.net_hash(ends_first[name]) == second.net_hash(ends_second[name])
            differ += not same
            print("%-48s %8d %8d %8d %8d  %s" % (name, sizes[0], sizes[1], counted[0], counted[1],
                  "same" if same else "differs"))
        return 1 if differ else 0
    if args.detail:
        for label, cones in (("reference", first), ("other", second)):
            net = cones.endpoints().get(args.detail)
            if net is None:
                print("%s: no endpoint %s" % (label, args.detail))
                continue
            counts = cones.cone_cells(net)
            print("%s: %d cells, hash %s: %s" % (label, sum(counts.values()), cones.net_hash(net),
                  " ".join("%s*%d" % item for item in sorted(counts.items()))))
        return 0
    ends_first = {k: v for k, v in first.endpoints().items() if args.only in k}
    ends_second = {k: v for k, v in second.endpoints().items() if args.only in k}
    differ = 0
    for name in sorted(set(ends_first) | set(ends_second)):
        if name not in ends_second:
            print("only in %s: %s" % (args.reference, name))
            differ += 1
        elif name not in ends_first:
            print("only in %s: %s" % (args.other, name))
            differ += 1
        elif first.net_hash(ends_first[name]) != second.net_hash(ends_second[name]):
            print("differs: %s" % name)
            differ += 1
    same = len(set(ends_first) & set(ends_second)) - sum(
        1 for n in set(ends_first) & set(ends_second) if first.net_hash(ends_first[n]) != second.net_hash(ends_second[n]))
    print("%d endpoints compared, %d with the same cone, %d differ or are missing" %
          (len(set(ends_first) | set(ends_second)), same, differ))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
