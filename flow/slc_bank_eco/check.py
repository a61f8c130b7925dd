#!/usr/bin/env python3
# Patched netlist against the new synthesis

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402
from cones import ConeError, say  # noqa: E402
from plan import EXCLUDED_OUTPUTS, HELD, SPARES  # noqa: E402


# The plan's comparison run again on a written netlist: every endpoint of both must be
# proved equal at the effort of sign-off's equivalence check, with no register left over
def main():
    parser = argparse.ArgumentParser(description="Compare a patched netlist with the new synthesis netlist")
    parser.add_argument("--netlist", required=True, help="netlist written from the patched database")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    cells = cones.load_cells(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    say(f"compare {args.netlist} with {args.new}")
    netlist = cones.Netlist(args.netlist)
    loop = cones.combinational_loop(netlist, cells)
    if loop:
        raise ConeError(f"{args.netlist}: combinational loop through {' '.join(loop)}")
    say("no combinational loop")
    comparison = cones.Comparison(netlist, args.new, cells, args.work, HELD, EXCLUDED_OUTPUTS, SPARES,
                                  retry=False, name="check")
    total = len(comparison.equal) + len(comparison.changed) + len(comparison.undecided)
    lines = [
        f"endpoints {total}",
        f"proved equal {len(comparison.equal)}",
        f"changed {len(comparison.changed)}",
        f"undecided {len(comparison.undecided)}",
        f"only in the new netlist {len(comparison.new)}",
        f"only in the patched netlist {len(comparison.gone)}",
        f"registers paired by function {len(comparison.renames)}",
    ]
    for key in comparison.changed[:20] + comparison.undecided[:20] + comparison.new[:20] + comparison.gone[:20]:
        lines.append(f"open {key}")
    failed = comparison.changed or comparison.undecided or comparison.new or comparison.gone or comparison.renames
    lines.append("check: FAIL" if failed else "check: PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ConeError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
