#!/usr/bin/env python3
# Loop checks of the bank ECO's plan and patched-netlist check, on small cases
#
#   FLOW_HOME=... /opt/eda/bin/python3 tests/bank_eco_plan.py [--work DIR]
#
# Each case must give the stated result; a check that passes a bad case fails the run.

import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "flow", "slc_bank_eco")
CASES = os.path.join(ROOT, "tests", "cases", "bank_eco")
sys.path.insert(0, SCRIPTS)
import cones  # noqa: E402
import plan  # noqa: E402

failures = []


def report(name, good, detail):
    print(f"bank-eco-plan: {name}: {'as expected' if good else 'NOT as expected'} ({detail})", flush=True)
    if not good:
        failures.append(name)


# Patched-netlist check on the test design
def check_case(work, case, expect_pass, text):
    command = [sys.executable, os.path.join(SCRIPTS, "check.py"), "--netlist", os.path.join(CASES, f"{case}.v"),
               "--new", os.path.join(CASES, "new.v"), "--work", os.path.join(work, case),
               "--report", os.path.join(work, f"{case}.txt")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = result.returncode == 0
    found = text in result.stdout
    line = next((line for line in result.stdout.splitlines() if text in line), result.stdout.strip()[-120:])
    report(f"check {case}", passed == expect_pass and found, line)


def netlist_of(text, name):
    path = os.path.join(WORK, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return cones.Netlist(path)


# Two fixes of a small database: F moves the load g2 of n1, G the load h2 of m1. The
# new netlist's cone of F's target reads x_f, that of G's target x_g.
DATABASE = """module loops (a, b, y1, y2);
  input a;
  input b;
  output y1;
  output y2;
  wire n1, n2, m1, m2;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R g3 (.A(n2), .Y(y1));
  OR2x2_ASAP7_75t_R h1 (.A(a), .B(b), .Y(m1));
  INVx2_ASAP7_75t_R h2 (.A(m1), .Y(m2));
  INVx2_ASAP7_75t_R h3 (.A(m2), .Y(y2));
endmodule
"""
NEW = """module loops (a, b, x_f, x_g, t_f, t_g);
  input a;
  input b;
  input x_f;
  input x_g;
  output t_f;
  output t_g;
  NAND2x2_ASAP7_75t_R f1 (.A(x_f), .B(a), .Y(t_f));
  NOR2x2_ASAP7_75t_R f2 (.A(x_g), .B(b), .Y(t_g));
endmodule
"""


def fix_loops_case(cells, f_source, g_source):
    graph = cones.Graph()
    database = cones.Design(netlist_of(DATABASE, "loops_database"), cells, graph)
    new = cones.Design(netlist_of(NEW, "loops_new"), cells, graph)
    planner = plan.Planner.__new__(plan.Planner)
    planner.a, planner.b, planner.cells = database, new, cells
    planner.fanout = {}
    for name, (master, connections) in database.netlist.instances.items():
        for pin in cells[master].inputs:
            for bit in connections.get(pin, []):
                planner.fanout.setdefault(bit, []).append(name)
    planner.fix_targets = [("n1", frozenset(["g2"]), "t_f"), ("m1", frozenset(["h2"]), "t_g")]
    planner.patched_literal = {"n2": 0, "y1": 0, "m2": 0, "y2": 0}
    planner.looping = set()
    boundary = {"x_f": ("net", f_source), "x_g": ("net", g_source), "a": ("cut", ("port", "a")),
                "b": ("cut", ("port", "b"))}
    planner.fix_taken = {net for net in (f_source, g_source) if net in planner.patched_literal}
    return planner.fix_loops(boundary, {"f1": "NAND2x2_ASAP7_75t_R", "f2": "NOR2x2_ASAP7_75t_R"})


def main():
    global WORK
    parser = argparse.ArgumentParser(description="Loop checks of the bank ECO's plan")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "slc_bank_eco", "plan_tests"))
    args = parser.parse_args()
    WORK = args.work
    os.makedirs(WORK, exist_ok=True)
    cells = cones.load_cells(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    print("bank-eco-plan: patched-netlist check", flush=True)
    check_case(WORK, "patched_equal", True, "check: PASS")
    check_case(WORK, "patched_loop", False, "combinational loop through n1 m0")

    print("bank-eco-plan: loop finder", flush=True)
    loop = cones.combinational_loop(cones.Netlist(os.path.join(CASES, "patched_loop.v")), cells)
    report("loop of patched_loop", loop == ["n1", "m0"], f"loop {loop}")
    loop = cones.combinational_loop(cones.Netlist(os.path.join(CASES, "patched_equal.v")), cells)
    report("no loop in patched_equal", loop is None, f"loop {loop}")

    print("bank-eco-plan: strongly connected components", flush=True)
    components = sorted(sorted(component) for component in plan.strongly_connected({1: {2}, 2: {3}, 3: {1}, 4: {4},
                                                                                    5: {1}}))
    report("components", components == [[1, 2, 3], [4], [5]], f"components {components}")

    print("bank-eco-plan: loops through the fixes' cones", flush=True)
    looping = fix_loops_case(cells, "m2", "n2")
    report("each fix's cone after the other's loads", looping == {"m2", "n2"}, f"looping {sorted(looping)}")
    looping = fix_loops_case(cells, "m2", "a")
    report("one fix's cone after the other's loads", looping == set(), f"looping {sorted(looping)}")
    looping = fix_loops_case(cells, "a", "b")
    report("no changed net in either cone", looping == set(), f"looping {sorted(looping)}")

    if failures:
        print(f"bank-eco-plan: FAIL, {len(failures)} cases not as expected: {', '.join(failures)}", flush=True)
        return 1
    print("bank-eco-plan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
