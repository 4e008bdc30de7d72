# Cymophane-TSC

Cymophane-TSC is the time-skew correction back end of a 16-way time-interleaved
RF-sampling ADC, in ASAP7 at 1.35 GHz. Every core cycle it takes a vector of 16
samples of 12 bits, corrects each sample with a second-order Taylor correction
built from the channel skews, and sends 16 corrected samples of 16 bits to the
digital downconverter. A background loop estimates the skews from snapshots of
the output and reloads every tile's coefficients at one vector boundary. The
block is 16 identical hardened reconstruction tiles (`tsc_tile`) and a top
level (`tsc_top`) with eleven 256x64 SRAMs.

![Routed top level: cell outlines, M6 in blue, M7 in red](doc/tsc_top.png)

The picture is made by `make picture` (`flow/common/picture.py`) from the
routed top's GDS of run 9 (runs 10, 12 and 13 rebuilt the same layout).

**Signed off at both levels.** One `make signoff` from a fresh clone at
commit `e235dbb` rebuilt both levels, passed every own check and ended
SIGNOFF PASS for the tile and for the top (run 13, as run 12 did at
`17184ac`). See "What is closed and what is open" below for what stays
open.

## Targets and results

Figures come from run 13, one `make signoff` at commit `e235dbb`
(`runs/13-signoff-after-checks.rst`). Its figures equal those of run 12 at
`17184ac` (`runs/12-clean-signoff.rst`, `runs/signoff.csv`) and of run 10,
whose routed layouts were byte for byte those of run 9. Rows
marked 9 are layout measurements of run 9 that no later run changed. Figures
that rest on the SRAMs' typical-only model are estimates.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | setup slack >= 0 at 740.7 ps | +56.4 ps (sign-off) | +43.2 ps (sign-off, tiles by their Liberty); +40.3 ps (flat check) | 13 |
| Hold at SS and FF | >= 0 | +6.4 ps (sign-off, FF) | +6.8 ps (sign-off, FF); +6.3 ps (flat check, FF) | 13 |
| Latency, input to output port register | at most 20, fixed | 16 cycles (testbench) | | 13 |
| Throughput | 1 vector per cycle | 1.000 (testbench, sustained window) | | 13 |
| Skew update interval | at most 600 cycles | 256 cycles (testbench) | | 13 |
| Utilization (plan's definition) | 62% | 61.2% | 61.1% | 13 |
| SLVT share | at most 32% | 22.5% | 8.6% | 9 |
| Power on the workload (TT) | | 13.0 mW (sign-off) | 313.6 mW with the 16 tiles at 13.0 mW each (sign-off; estimate, SRAMs at 3 mW each) | 13 |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% (sign-off) | 1.31% VDD, 2.18% VSS (sign-off; estimate) | 13 |
| Channels between tiles | at most 10 um | | 1.728 um | 9 |
| Router and deck violations | 0 | 0, deck passes (sign-off, 36 of 50 windows) | 0, deck passes (sign-off, 173 of 861 windows) | 13 |
| Slew at every pin | at most 250 ps | passes (sign-off) | passes (sign-off) | 13 |
| Coverage of the testbench | 90% lines and branches | 100% / 100% (tile RTL) | 99.06% / 98.70% | 13 |
| Mutants caught | 85% all, 70% control | 100% / 100% (30 of 30, 18 of 18) | 96.7% / 95% (29 of 30, 19 of 20) | 13 |
| Cells | about 18,000 tile, 27,000 top (plan) | 14,204 placed | 29,744 placed (tiles as macros) | 9 |

The block is built at `LANES = 16`, the top of the accepted range of 8 to
16, which comes nearest the plan's 315,000 cells: 16 x 14,204 + 29,744 =
257,008 placed cells in run 9. The specification's planned sizes were
corrected to the measured ones rather than padding the logic (floorplan
note, Cell and area estimate).

## What is closed and what is open

Closed:
- Specification, interface, design review (both rounds), floorplan note and
  integration notes in `doc/`; the outline is derived from the routed run 8
  (floorplan note, Tile outline and Top outline).
- Bit-exact reference model (`model/`) and its test cases (`tests/cases/`).
- RTL at full size (`rtl/`), frozen (see below), with unit tests of the tile,
  the loop and the infrastructure against the model.
- Testbench: all runs pass in the simulator and in the sign-off command's
  Verilator runs, at RTL and at gate level (synthesized and final netlists of
  both levels, from three random start states and from all ones).
- Both levels routed with no router violation, GDS and views, rebuilt from an
  empty build folder with identical layouts (run 10; runs 12 and 13 and CI
  at commits `17184ac` and `e235dbb` built byte-identical routed DEFs with
  run 10's figures).
- Both levels are signed off: one `make signoff` at commit `e235dbb` ends
  SIGNOFF PASS for the tile (26 checks) and the top (29 checks), with every
  own check passing (run 13, 6,614 s; run 12 at `17184ac` alike, 6,049 s).
- Hand-off: `make handoff` collects GDS, LEF, Liberty for SS, TT and FF in
  the functional and the shift mode, netlist, SPEF and constraints of both
  levels, with the stage slack and fanout reports of the routed databases
  (integration notes, Hand-off views).
- Own checks, each seen to fail on bad inputs (`tests/checks`,
  `tests/gates`, `tests/formal`): floorplan and scan targets, SLVT share,
  register fanout (8 loads at most in the tile, 5 at the top), stage slack
  (52.6 to 121.2 ps, a 68.6 ps band), latency (16 cycles), flow results, flat
  timing across the hierarchy (SS setup +40.3 ps, FF hold +6.3 ps), the
  pass-through's three registers on all 257 bits, a scan shift through every
  chain at both levels and a four-state reset simulation with no unknown
  control output all pass in run 13. The flat check also runs with the
  shift constraints, which times the scan chains across the tile edge (run
  13: SS setup +360.5 ps, FF hold +6.3 ps). The SLVT share is checked by
  `make ci` (22.5% and 8.6% at commits `17184ac` and `e235dbb`, on the
  layouts of runs 12 and 13).
- The flow results check accepts an unconstrained endpoint only with a row
  and its reason in `signoff/unconstrained`. The top's functional mode has
  11: the first scan stage of chains 0 to 8, which its false path from the
  scan inputs leaves untimed (the shift mode times them), and the unread
  `paddr[1:0]`. The sign-off command's own constraint check counts none.
- Formal checks of the two surviving top mutants (`make formal`,
  `tests/formal/README.rst`). The correlator's clock gate enable held at 1 is
  proved equivalent at the loop's ports by k-induction. The coefficient window
  held at 1 is proved equal at every tile load. Two more proofs show that a
  tile ignores its coefficient bus unless its own load is high, and that the
  top hands every tile and port equal values when the loop's tile loads are
  equal. Five bad cases, three of them new, end in counterexamples.
- `make ci` passes (30 steps, 0 failed, formal checks included) in a fresh
  clone with an empty home folder, at commit `e235dbb` (2,486 s, beside run
  13) and at `16e04d9` with the tile and top proofs (2,558 s); the commits
  after it change only records. Earlier passes: `17184ac` and `f54a91e`.

Open (`signoff/pending` lists the cell limits):
- The sign-off command still counts the two top mutants as survivors (29 of
  30 and 19 of 20 caught). The coefficient window mutant changes the
  coefficient bus between tile loads, which no port of the top shows, and the
  testbench may not look inside the design, so no test can catch it. Its
  proofs cover the loop, the tile and the top one by one in the functional
  mode. They are joined by a written induction over cycles, not by a tool,
  and the SRAM contents, the clock gates' latch and the netlists lie outside
  them.
- The sign-off command's RTL check is not a full proof: 146 of 6,517 compare
  points of the tile and 34 of 19,481 of the top rest on 20,000 random
  cycles. The equivalence step of `make ci` proves both final netlists equal
  to the RTL.
- The locked cell limits (36,000 tile, 54,000 top) are twice the
  requirements' estimates (18,000 and 27,000).
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).
- The deck ran on the windows the sign-off command drew (36 of 50 at the
  tile, 173 of 861 at the top), not on the whole die. Further draws passed
  too (seeds 2 to 4 at the tile, 2 and 3 at the top, run 12), but their
  union is not reported.

## RTL freeze

The RTL is frozen at commit `685cb22`, whose last change gave the capture
SRAMs a clock gate of their own, called for by the undecided equivalence check
of the top. The outline was derived from the routed run 8 and set at commit
`9377de5` (tile 40.608 x 95.04 um, top 409.86 x 204.93 um; floorplan note,
Tile outline and Top outline). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

## Building and testing

The tools are named in `tools/` (`tools/README.rst` gives each tool and step).
The sign-off command `signoff` is required; only SIGNOFF PASS signs off.

    make tsc_tile tsc_top      # synthesis to GDS for each level, under build/
    make ci                    # the test command: model, checks, flow, equivalence, early sign-off, gate-level tests, layout checks, testbench and mutants
    make signoff               # every level to GDS, the gate-level tests, the layout checks and the whole sign-off of each level, recorded
    make unit-tests            # tile, loop and infrastructure unit tests
    make formal                # formal checks of the two surviving mutants of the top
    make handoff               # GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the fanout and stage slack reports of both levels, under build/handoff/
    make picture               # the layout picture above

`make ci` ends with a line `N passed, M failed`. Steps that fail and are listed
in `signoff/pending` count as open.
