#!/usr/bin/env python3
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "common"))
from eco_cones import Netlist  # noqa: E402
from eco_signatures import CellFunctions, Prover, Simulation  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBRARIES = [os.path.join(KIT, name) for name in (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz")]
DIRECTIONS = {
    "AND5x1_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "C": "INPUT", "D": "INPUT", "E": "INPUT", "Y": "OUTPUT"},
    "NAND5xp2_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "C": "INPUT", "D": "INPUT", "E": "INPUT", "Y": "OUTPUT"},
    "NOR2xp33_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "OR3x1_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "C": "INPUT", "Y": "OUTPUT"},
    "INVx1_ASAP7_75t_L": {"A": "INPUT", "Y": "OUTPUT"},
}

# Both netlists compute top = a10 | (a0 & ... & a9). The start netlist also has near = the same with a9
# inverted, which differs from top on 2 of 2,048 inputs and so shares its value on a short draw.
START = """module t (a, top, near);
  input [10:0] a;
  output top, near;
  wire x, y, n9, z;
  AND5x1_ASAP7_75t_L g0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .E(a[4]), .Y(x));
  AND5x1_ASAP7_75t_L g1 (.A(a[5]), .B(a[6]), .C(a[7]), .D(a[8]), .E(a[9]), .Y(y));
  OR3x1_ASAP7_75t_L g2 (.A(a[10]), .B(a[10]), .C(w), .Y(top));
  AND5x1_ASAP7_75t_L g3 (.A(x), .B(y), .C(y), .D(y), .E(y), .Y(w));
  INVx1_ASAP7_75t_L g4 (.A(a[9]), .Y(n9));
  AND5x1_ASAP7_75t_L g5 (.A(a[5]), .B(a[6]), .C(a[7]), .D(a[8]), .E(n9), .Y(z));
  AND5x1_ASAP7_75t_L g6 (.A(x), .B(z), .C(z), .D(z), .E(z), .Y(v));
  OR3x1_ASAP7_75t_L g7 (.A(a[10]), .B(v), .C(v), .Y(near));
endmodule
"""
NEW = """module t (a, out);
  input [10:0] a;
  output out;
  wire p, q, r;
  NAND5xp2_ASAP7_75t_L h0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .E(a[4]), .Y(p));
  NAND5xp2_ASAP7_75t_L h1 (.A(a[5]), .B(a[6]), .C(a[7]), .D(a[8]), .E(a[9]), .Y(q));
  NOR2xp33_ASAP7_75t_L h2 (.A(p), .B(q), .Y(r));
  OR3x1_ASAP7_75t_L h3 (.A(r), .B(a[10]), .C(a[10]), .Y(out));
endmodule
"""


def netlist(text):
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(text)
    try:
        return Netlist(handle.name, DIRECTIONS)
    finally:
        os.unlink(handle.name)


def main():
    cells = CellFunctions(LIBRARIES)
    start = Simulation(netlist(START), cells, 64, 1, lambda name, cell: None)
    new = Simulation(netlist(NEW), cells, 64, 1, lambda name, cell: None)
    failures = []
    if new.value("out") != start.value("near"):
        failures.append("the short draw already tells near from out; the test needs a near miss")
    prover = Prover(5000)
    if not prover.equal(new, "out", start, "top"):
        failures.append("out and top are equal, but were not proved so")
    if prover.equal(new, "out", start, "near"):
        failures.append("out and near differ, but were proved equal")
    prover.close()
    for failure in failures:
        print(f"FAIL {failure}")
    print("cone reuse proof:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
