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
routed top's GDS of run 9.

**Not signed off.** See "What is closed and what is open" below.

## Targets and results

Figures come from the flow and RTL at commit `89bfd1e` and the runs named;
`runs/` holds their records and `runs/signoff.csv` the sign-off figures.
Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | setup slack >= 0 at 740.7 ps | +56.4 ps (sign-off) | +43.2 ps (sign-off, before the ECO); +40.3 ps (flow and flat check, after it) | 9 |
| Hold at SS and FF | >= 0 | +6.4 ps (sign-off, FF) | +6.8 ps (sign-off, FF, before the ECO); +6.3 ps (flat check, after it) | 9 |
| Latency, input to output port register | at most 20, fixed | 16 cycles (testbench) | | bench |
| Throughput | 1 vector per cycle | 1.000 (testbench, sustained window) | | bench |
| Skew update interval | at most 600 cycles | 256 cycles (testbench) | | bench |
| Utilization (plan's definition) | 62% | 61.2% | 61.0% | 9 |
| SLVT share | at most 32% | 22.5% | 8.6% | 9 |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% (sign-off, run 6 outline) | 1.45% VDD, 2.53% VSS (sign-off, run 8, before the bump map was centred); not measured on run 9 | 6, 8 |
| Channels between tiles | at most 10 um | | 1.728 um | 9 |
| Router and deck violations | 0 | 0, deck passes (sign-off) | 0, deck passes (sign-off, after the ECO) | 9 |
| Slew at every pin | at most 250 ps | passes (sign-off) | passes (sign-off, after the ECO) | 9 |
| Coverage of the testbench | 90% lines and branches | 100% / 100% (tile RTL) | 99.1% / 98.7% | bench |
| Mutants caught | 85% all, 70% control | | 90% / 95% (three survivors listed) | bench |
| Cells | about 18,000 tile, 27,000 top (plan) | 14,204 placed | 29,744 placed (tiles as macros) | 9 |

## What is closed and what is open

Closed:
- Specification, interface, design review (both rounds), floorplan note and
  integration notes in `doc/`; the outline is derived from the routed run 8
  (floorplan note, Tile outline and Top outline).
- Bit-exact reference model (`model/`) and its test cases (`tests/cases/`).
- RTL at full size (`rtl/`), frozen (see below), with unit tests of the tile,
  the loop and the infrastructure against the model.
- Testbench: all eleven runs pass in the simulator and in the sign-off
  command's Verilator runs, with 99.1% line and 98.7% branch coverage of the
  top and 90% of mutants caught (95% of control mutants), run on the RTL
  before the capture SRAM gate (commit `22d0bed`).
- Both levels routed with no router violation, GDS and views. The whole-run
  results of the tile (run 9) pass every layout, timing, equivalence, LVS,
  DRC, electrical, coverage and constraint check.
- The top's sign-off on run 9 passes structure, placement, grid, equivalence,
  LVS, routing, parasitics, slack, clocks, corners, RTL, crossings and
  constraint checks; after the ECO stage its electrical check passes too.
- Own checks, each seen to fail on bad inputs (`tests/checks`,
  `tests/gates`): floorplan and scan targets, SLVT share, fanout, stage slack
  (52.6 to 121.2 ps, a 68.6 ps band), latency, flow results, flat timing
  across the hierarchy (SS setup +40.3 ps, FF hold +6.3 ps), the
  pass-through's three registers on all 257 bits, a scan shift through every
  chain at both levels and a four-state reset simulation with no unknown
  control output. All pass on run 9.

Open (each row is in `signoff/pending`):
- The tile's whole run of run 9 could not judge mutants, gate-level
  simulation, power and IR: two gate-level Verilator builds of about 32 GB
  ran at once and were killed for memory. `make signoff` now runs with one
  job. Until then the tile is not signed off, and the top's `levels` check
  fails with it.
- The top's testbench group, power and IR have not run on the layout after
  the ECO stage; IR was 2.53% on VSS (limit 2.5%) on run 8, before the bump
  arrays were centred on the die. The top's deck run on the layout after the ECO stage passes (173 of 861 windows, drawn by the sign-off command).
- `runs/signoff.csv` is not recorded: the recording whole run of the tile had not ended when this commit was made.
- Three mutants survive (two Booth digit cases in the tile multipliers, the
  correlator enable held at 1, the coefficient window held at 1); better
  tests for them are not finished.
- The flow's own report counts 11 endpoints that only scan inputs and the
  unread `paddr[1:0]` feed as unconstrained.
- The locked cell limits (36,000 tile, 54,000 top) are twice the
  requirements' estimates (18,000 and 27,000).
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).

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
