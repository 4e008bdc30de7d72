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
routed top's GDS of run 9 (run 10 rebuilt it unchanged).

**Signed off at both levels.** The whole sign-off runs of the tile and the
top end SIGNOFF PASS (run 10). See "What is closed and what is open" below
for what stays open.

## Targets and results

Layout figures come from run 9's flow and RTL, rebuilt from an empty build
folder at commit `5def5a2` with identical results (run 10), and from the
sign-off command's whole runs on those layouts with the testbench of commit
`73a2f0f`, to which `8f70d54` adds only a comment
(`runs/10-rebuild-and-signoff.rst`, `runs/signoff.csv`). Figures
that rest on the SRAMs' typical-only model are estimates.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | setup slack >= 0 at 740.7 ps | +56.4 ps (sign-off) | +43.2 ps (sign-off, tiles by their Liberty); +40.3 ps (flat check) | 10 |
| Hold at SS and FF | >= 0 | +6.4 ps (sign-off, FF) | +6.8 ps (sign-off, FF); +6.3 ps (flat check, FF) | 10 |
| Latency, input to output port register | at most 20, fixed | 16 cycles (testbench) | | 10 |
| Throughput | 1 vector per cycle | 1.000 (testbench, sustained window) | | 10 |
| Skew update interval | at most 600 cycles | 256 cycles (testbench) | | 10 |
| Utilization (plan's definition) | 62% | 61.2% | 61.1% | 10 |
| SLVT share | at most 32% | 22.5% | 8.6% | 9 |
| Power on the workload (TT) | | 13.0 mW (sign-off) | 313.6 mW with the 16 tiles at 13.0 mW each (sign-off; estimate, SRAMs at 3 mW each) | 10 |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% (sign-off) | 1.31% VDD, 2.18% VSS (sign-off; estimate) | 10 |
| Channels between tiles | at most 10 um | | 1.728 um | 9 |
| Router and deck violations | 0 | 0, deck passes (sign-off, 36 of 50 windows) | 0, deck passes (sign-off, 173 of 861 windows) | 10 |
| Slew at every pin | at most 250 ps | passes (sign-off) | passes (sign-off) | 10 |
| Coverage of the testbench | 90% lines and branches | 100% / 100% (tile RTL) | 99.06% / 98.70% | 10 |
| Mutants caught | 85% all, 70% control | 100% / 100% (30 of 30, 18 of 18) | 96.7% / 95% (29 of 30, 19 of 20) | 10 |
| Cells | about 18,000 tile, 27,000 top (plan) | 14,204 placed | 29,744 placed (tiles as macros) | 9 |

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
  empty build folder with identical figures (run 10, and CI at four threads).
- The top is signed off: its second whole run ends SIGNOFF PASS (run 10).
- The tile is signed off: its whole run ends SIGNOFF PASS (run 10, testbench
  of `73a2f0f`).
- Own checks, each seen to fail on bad inputs (`tests/checks`,
  `tests/gates`): floorplan and scan targets, SLVT share, fanout, stage slack
  (52.6 to 121.2 ps, a 68.6 ps band), latency, flow results, flat timing
  across the hierarchy (SS setup +40.3 ps, FF hold +6.3 ps), the
  pass-through's three registers on all 257 bits, a scan shift through every
  chain at both levels and a four-state reset simulation with no unknown
  control output. All pass on run 10.
- `make ci` passes (26 steps, 0 failed) in a fresh clone with an empty home
  folder, at commit `42e44d1` (2080 s).

Open (`signoff/pending` lists the unconstrained endpoints and the cell
limits):
- Two mutants of the top survive (the correlator's clock gate enable held at
  1, the coefficient window held at 1). The reasoning in
  `runs/09-testbench-mutants.rst` says why no output shows them; it is not a
  proof, and no test catches them.
- The flow's own report counts 11 endpoints that only scan inputs and the
  unread `paddr[1:0]` feed as unconstrained.
- The locked cell limits (36,000 tile, 54,000 top) are twice the
  requirements' estimates (18,000 and 27,000).
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).
- The deck ran on the windows the sign-off command drew (36 of 50 at the
  tile, 173 of 861 at the top), not on the whole die.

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
    make picture               # the layout picture above

`make ci` ends with a line `N passed, M failed`. Steps that fail and are listed
in `signoff/pending` count as open.
