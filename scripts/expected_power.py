"""Expected power of release 1.3 from the macro clock edges of a gated bench run."""

import argparse
import re
import sys

MACROS = {(half, macro) for half in range(2) for macro in range(4)}
MACRO_LINE = re.compile(r"gated edges macro (\d+)\.(\d+): (\d+) of (\d+) cycles")
TOTAL_LINE = re.compile(
    r"gated edges total: (\d+) over (\d+) macros, (\d+) cycles, ([0-9.]+) edges per cycle")


def read_counts(path):
    edges = {}
    totals = []
    cycles = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith("gated edges "):
                continue
            macro = MACRO_LINE.fullmatch(line)
            total = TOTAL_LINE.fullmatch(line)
            if macro:
                key = (int(macro[1]), int(macro[2]))
                if key in edges:
                    raise ValueError(f"line {number}: macro {key[0]}.{key[1]} counted twice")
                edges[key] = int(macro[3])
                cycles.add(int(macro[4]))
            elif total:
                totals.append((int(total[1]), int(total[2]), int(total[3])))
                cycles.add(int(total[3]))
            else:
                raise ValueError(f"line {number}: cannot read {line!r}")

    if set(edges) != MACROS:
        found = ", ".join(f"{half}.{macro}" for half, macro in sorted(edges)) or "none"
        raise ValueError(f"{len(edges)} macros counted ({found}), 8 expected (0.0 to 1.3)")
    if len(totals) != 1:
        raise ValueError(f"{len(totals)} total lines, 1 expected")
    total_edges, total_macros, _ = totals[0]
    if total_macros != 8 or total_edges != sum(edges.values()):
        raise ValueError(f"total line gives {total_edges} edges over {total_macros} macros, "
                         f"the macro lines {sum(edges.values())} over {len(edges)}")
    if len(cycles) != 1:
        raise ValueError(f"the lines disagree on the cycles: {sorted(cycles)}")
    cycle_count = cycles.pop()
    if cycle_count == 0:
        raise ValueError("no cycles counted")
    for (half, macro), count in edges.items():
        if count > cycle_count:
            raise ValueError(f"macro {half}.{macro} has {count} edges in {cycle_count} cycles")
    return edges, cycle_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run with the gating check")
    parser.add_argument("--release-power", type=float, default=55.433,
                        help="release 1.2 power at TT on the workload, mW (default %(default)s)")
    parser.add_argument("--pin-power", type=float, default=2.69,
                        help="power of one macro clock pin clocked in every cycle, mW "
                             "(default %(default)s)")
    args = parser.parse_args()

    try:
        edges, cycles = read_counts(args.log)
    except (OSError, ValueError) as error:
        sys.exit(f"EXPECTED POWER FAIL: {args.log}: {error}")

    rate_sum = 0.0
    for (half, macro), count in sorted(edges.items()):
        rate = count / cycles
        rate_sum += rate
        print(f"macro {half}.{macro}: {count} edges in {cycles} cycles, {rate:.6f} edges per cycle")

    ungated = len(MACROS) * args.pin_power
    power = args.release_power - ungated + args.pin_power * rate_sum
    print(f"edges per cycle over {len(MACROS)} macros: {rate_sum:.6f}")
    print(f"expected power: {power:.3f} mW = {args.release_power:.3f} - {ungated:.2f} "
          f"+ {args.pin_power:.2f} x {rate_sum:.6f}")


if __name__ == "__main__":
    main()
