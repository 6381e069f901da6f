#!/usr/bin/env python3
# the model and netlist copies are generated into a build folder at build time and never committed
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\b", re.S | re.M)
STATE_TABLE = re.compile(r"^(\s*)(altos_(?:dff|latch)\w*)\s*\(\s*(\w+)\s*,([^;]*)\);[ \t]*$", re.M)
INSTANCE = re.compile(r"^([ \t]+)([A-Za-z_]\w*)([ \t]+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

SPARE_PREFIX = "spare_"
SPARE_SUFFIX = "_spare"


def fail(message):
    print(f"gate_xcheck_models: {message}", file=sys.stderr)
    sys.exit(1)


def start_primitive(text, name, value):
    text = re.sub(rf"^primitive\s+{name}\b", f"primitive {name}_start{value}", text, count=1, flags=re.M)
    if not re.search(r"^\s*reg\s+q\s*;", text, re.M):
        fail(f"primitive {name} has no state register q")
    text, count = re.subn(r"^([ \t]*)table\b", rf"\1initial q = 1'b{value};\n\n\g<0>", text, count=1, flags=re.M)
    if count != 1:
        fail(f"primitive {name} has no table")
    return text


def random_start_module(text, table):
    # Both copies of the kit's table see the same inputs, so after the first capture they agree,
    # and until then the instance's drawn bit picks one of their start values. Their inputs are
    # held low for the first 10 ps, because a table turns unknown when its data input settles at
    # time 0 while its clock net is still unknown.
    indent, primitive, output = table.group(1), table.group(2), table.group(3)
    arguments = [argument.strip() for argument in table.group(4).split(",")]
    held = [argument if index == 0 or argument.startswith("xcr") else f"start_held_{argument}"
            for index, argument in enumerate(arguments)]
    lines = [f"{indent}reg start_value;",
             f"{indent}reg start_hold = 1'b1;",
             f"{indent}wire start0_q, start1_q;",
             f"{indent}initial start_value = gate_xcheck::start_bit($sformatf(\"%m\"));",
             f"{indent}initial #0.01 start_hold = 1'b0;"]
    lines += [f"{indent}wire {name} = start_hold ? 1'b0 : {argument};"
              for argument, name in zip(arguments, held) if name != argument]
    lines += [f"{indent}{primitive}_start{value} (start{value}_q, {', '.join(held)});" for value in (0, 1)]
    lines += [f"{indent}assign {output} = start_value ? start1_q : start0_q;",
              f"{indent}always @(gate_xcheck::sample) gate_xcheck::answer($sformatf(\"%m\"), {output});"]
    return text[:table.start()] + "\n".join(lines) + text[table.end():]


def spare_module(text, name, table):
    flop = int(table.group(2).startswith("altos_dff"))
    text = re.sub(rf"^module\s+{name}\b", f"module {name}{SPARE_SUFFIX}", text, count=1, flags=re.M)
    end = text.rindex("endmodule")
    return (text[:end] + f"\talways @(gate_xcheck::sample) gate_xcheck::answer_spare($sformatf(\"%m\"), "
            f"{table.group(3)}, {flop});\n" + text[end:])


def cell_models(paths):
    texts = [Path(path).read_text() for path in paths]
    primitives = {}
    storage = {}
    for text in texts:
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            tables = [table for table in STATE_TABLE.finditer(match.group(0))
                      if not table.group(2).endswith("_err")]
            if len(tables) > 1:
                fail(f"module {match.group(1)} holds {len(tables)} state tables")
            if tables:
                storage[match.group(1)] = (match.group(0), tables[0])

    # the kit's storage models keep their unknown start under the spare names
    def rename(match):
        if match.group(1) not in storage:
            return match.group(0)
        return spare_module(match.group(0), match.group(1), storage[match.group(1)][1])

    out = [MODULE.sub(rename, text) for text in texts]

    used = sorted({table.group(2) for _, table in storage.values()})
    for name in used:
        if name not in primitives:
            fail(f"primitive {name} is not defined in the cell models")
        out.append(start_primitive(primitives[name], name, 0))
        out.append(start_primitive(primitives[name], name, 1))

    for name, (text, table) in sorted(storage.items()):
        out.append("`timescale 1ns/10ps\n`celldefine\n"
                   + random_start_module(text, table)
                   + "\n`endcelldefine\n")
    return "\n".join(out), set(storage)


def sram_model(path):
    text = Path(path).read_text()
    text, arrays = re.subn(r"^([ \t]*)logic \[63:0\] mem \[0:255\];[ \t]*$", lambda match: "\n".join([
        match.group(0),
        "",
        f"{match.group(1)}// random known start of the array and the read port",
        f"{match.group(1)}initial begin",
        f"{match.group(1)}  for (int word = 0; word < 256; word++) begin",
        f"{match.group(1)}    mem[word] = gate_xcheck::start_word($sformatf(\"%m\"), word);",
        f"{match.group(1)}  end",
        f"{match.group(1)}  rd_out = gate_xcheck::start_word($sformatf(\"%m\"), 256);",
        f"{match.group(1)}end",
        "",
        f"{match.group(1)}int unknown_words;",
        f"{match.group(1)}always @(gate_xcheck::sample) begin",
        f"{match.group(1)}  unknown_words = 0;",
        f"{match.group(1)}  foreach (mem[word]) begin",
        f"{match.group(1)}    unknown_words += $isunknown(mem[word]);",
        f"{match.group(1)}  end",
        f"{match.group(1)}  gate_xcheck::answer_sram($sformatf(\"%m\"), unknown_words, rd_out);",
        f"{match.group(1)}end",
        f"{match.group(1)}always @(gate_xcheck::sample_read) gate_xcheck::answer_read(rd_out);",
    ]), text, flags=re.M)
    text, processes = re.subn(r"\balways_ff\b", "always", text)
    if arrays != 1 or processes != 1:
        fail(f"{path} no longer has the array and the single clocked process this copy expects")
    return text


def netlist_copy(path, storage):
    counts = {"registers": 0, "srams": 0, "spare_cells": 0}
    clusters = set()

    def rename(match):
        master, name = match.group(2), match.group(4)
        if name.startswith(SPARE_PREFIX):
            cluster = re.match(r"spare_(\d+)_", name)
            if not cluster:
                fail(f"spare instance {name} carries no cluster number")
            clusters.add(int(cluster.group(1)))
            if master in storage:
                counts["spare_cells"] += 1
                return f"{match.group(1)}{master}{SPARE_SUFFIX}{match.group(3)}{name}{match.group(5)}"
        elif master in storage:
            counts["registers"] += 1
        elif master.startswith("fakeram_"):
            counts["srams"] += 1
        return match.group(0)

    text = INSTANCE.sub(rename, Path(path).read_text())
    if counts["registers"] == 0:
        fail(f"no storage cell found in {path}")
    return text, counts, len(clusters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells, storage = cell_models(args.cells)
    (out / "cells.v").write_text(cells)
    (out / "fakeram_256x64.sv").write_text(sram_model(args.sram))
    netlist, counts, clusters = netlist_copy(args.netlist, storage)
    (out / "netlist.v").write_text(netlist)

    (out / "plusargs").write_text(f"+registers={counts['registers']} +srams={counts['srams']} "
                                  f"+spare_cells={counts['spare_cells']}\n")
    print(f"{len(storage)} storage models; {counts['registers']} registers and {counts['srams']} SRAMs "
          f"start known, {counts['spare_cells']} spare storage cells in {clusters} clusters start unknown")


if __name__ == "__main__":
    main()
