# Cymophane-TSC

Cymophane-TSC is the time-skew correction back end of a 16-way time-interleaved
RF-sampling ADC, in ASAP7 at 1.35 GHz. Every core cycle it takes a vector of 16
samples of 12 bits, corrects each sample with a second-order Taylor correction
built from the channel skews, and sends 16 corrected samples of 16 bits to the
digital downconverter. A background loop estimates the skews from snapshots of
the output and reloads every tile's coefficients at one vector boundary, and
the register `OUT_CLIP` flags every output lane that reaches full scale. The
block is 16 identical hardened reconstruction tiles (`tsc_tile`) and a top
level (`tsc_top`, 409.86 x 204.93 um) with eleven 256x64 SRAMs.

![Routed top level: tiles, SRAMs and the top's cells by unit](doc/tsc_top.png)

The picture (`make picture`) is drawn from release 1.2's routed top (run 22):
the 16 tiles, the capture SRAMs (CAP) on the west edge, the snapshot SRAMs
(SNAP) on the east edge, and the top's cells in the spine and bands coloured
by unit.

## Status

**Release 1.3 is commit `19c643b`, signed off at both levels under the
release bars** (run 25, `make release` from a fresh clone,
4,319 s, with release 1.2's layouts and figures; the hand-off timed alone
within 0.076 ps). It
keeps release 1.2's layouts byte for byte, ties the scan outputs of chains
without tiles low at every `LANES`, judges and reports the tile's stage
balance per stage (thirteen stages within 56.4 to 156.8 ps at SS, a band of
100.4 ps against 150), and states the skew loop's limits and nine interface
rules in the specifications. Release 1.3 differs from the commit that run 25
built (`f8af0d7`) only in documents, run records and the model's
figure script (`model/loop_settling.py`), none of which the build reads.
Main after release 1.3 changes only documents, run records and the model's
scripts, to give the skew loop's wideband limits from runs 26 and 27.

**Release 1.2 is commit `d5401b2`** (run 23). It rebuilt the top from the
merged source, which holds release 1.1's function, ordered the top's scan
chains by clock leaf after the clock tree, and routed the clock trunks on a
rule of their own. The tile, pins, outline, grid, bumps and budgets are
release 1.0's. Every goal of release 1.2 is met: 2,251 hold cells at the top
(48 on scan links) against 4,239 (1,592) in release 1.1, 4,309.2 um2 of
cells, 312.7 mW on the workload (estimate), setup +37.8 ps at SS and hold
+7.1 ps at FF.

**Release 1.1 is commit `2cf6b48`** (run 19): the register `OUT_CLIP` as a
functional ECO on release 1.0's routed top. **Release 1.0 is commit
`603e3c9`** (run 15). Each is rebuilt from its own commit (Building and
testing below). The release notes in `doc/` give the contents, figures and
open items of each release.

## Targets and results

The tile is release 1.0's, byte for byte, and its figures come from run 15
(`make release` at `603e3c9`; rebuilt byte for byte in runs 23 and 25). Release 1.1's top comes from run 18 (its ECO
and whole sign-off, repeated by run 19 at `2cf6b48`). Release 1.2's top comes
from run 22, the whole sign-off of the layout of commit `4cae845`. Release
1.3 has the same layouts (run 25 rebuilt both byte for byte), and its stage
balance figure comes from run 25. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Required | Tile | Top, release 1.1 | Top, releases 1.2 and 1.3 |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 740.7 ps | +56.4 ps | +39.8 ps; +37.5 ps flat | +37.8 ps; +35.8 ps flat |
| Hold at FF | >= 0 | +6.4 ps | +7.1 ps; +6.4 ps flat | +7.1 ps; +3.0 ps flat |
| Stage balance at SS, 13 tile stages | within a 150 ps band | 100.4 ps (56.4 to 156.8 ps) | -- | -- |
| Latency, input to output port register | at most 20, fixed | 16 cycles | 16 cycles | 16 cycles |
| Throughput | 1 vector per cycle | 1.000 | 1.000 | 1.000 |
| Skew update interval | at most 600 cycles | 256 cycles | 256 cycles | 256 cycles |
| Die area | at most 3,860 / 84,000 um2 | 3,859.4 um2 | 83,993 um2, aspect 2.000 | unchanged |
| Utilization (plan's definition) | 62% | 61.2% | 61.3% | 60.8% |
| SLVT share | at most 32% | 22.5% | 8.6% | 10.0% |
| Power on the workload (TT) | | 13.0 mW | 314.0 mW (estimate) | 312.7 mW (estimate) |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% | 1.31% VDD, 2.18% VSS (estimate) | 1.19% VDD, 2.18% VSS (estimate) |
| Router and deck violations | 0 | 0 | 0 | 0 |
| Testbench coverage | 90% lines and branches | 100% / 100% | 99.08% / 98.80% | 99.08% / 98.80% |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 18 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Cells (planned about 18,000 and 27,000) | at most 36,000 / 54,000 synthesized | 12,641 synthesized, 14,204 placed | 16,605 synthesized, 30,231 placed | 16,605 synthesized, 28,069 placed |

Release 1.2's own targets, set before its first layout run:

| Target | Goal | Top, release 1.1 | Top, release 1.2 |
|---|---|---|---|
| Hold cells on scan links | at most 300 | 1,592 | 48 |
| Hold cells at the top | at most 3,000 | 4,239 | 2,251 |
| Top standard-cell area | at most 4,330 um2 | 4,406.7 um2 | 4,309.2 um2 |
| Power on the workload (estimate) | at most 314.0 mW | 314.0 mW | 312.7 mW |
| Setup at SS | at least +34.8 ps | +39.8 ps | +37.8 ps |
| Hold at FF | at least +6 ps | +7.1 ps | +7.1 ps |

Flat figures come from the project's own check across the hierarchy. The
release notes (`doc/release-1.2.rst`) and the run records (`runs/`) give the
derivations and the attempts.

## Closed and open

Closed:
- Specification, interface, design review (three rounds), floorplan note,
  integration notes and release notes (`doc/`), the bit-exact model
  (`model/`) and the RTL, frozen at commit `685cb22`, with release 1.1's
  changes merged (equal to the locked files byte for byte).
- Release 1.2's top, rebuilt from the merged source with the scan chains
  ordered by clock leaf and the clock trunks on their own rule: every goal
  met (hold cells 2,251 with 48 on scan links, cell area 4,309.2 um2, power
  312.7 mW, setup +37.8 ps, hold +7.1 ps), and the whole sign-off of both
  levels passing (run 22, and under the release bars in runs 23 and 25),
  with the scan shift through every chain in the new order, four-state reset,
  flat timing, stage slack, fanout, floorplan and scan (chains of one clock
  domain within 1%), pass-through, hold-cell count and latency checks
  passing.
- Stage balance judged per stage: the thirteen stages of the tile lie within
  56.4 to 156.8 ps of setup slack at SS, a band of 100.4 ps against 150, with
  the coefficient registers (loaded from the ports) reported outside the band
  (run 25).
- Scan outputs tied low in the RTL at every `LANES`; the infrastructure unit
  test checks them at `LANES` 16 and 8 (`make unit-tests`).
- The tile of release 1.0, byte for byte (routed DEF `e5de05e9...`), with the
  same abstract, netlist and Liberty.
- Hand-off (`make handoff`): GDS, LEF, netlist, SPEF, Liberty for SS, TT and FF
  and standalone constraints for both modes, of the tile and the top, the
  stage slack and fanout reports and the top's scan order. Timed alone, it
  gives the sign-off's slacks within 0.076 ps (run 25).
- `make ci` in a fresh clone with an empty home folder at the release commit
  `19c643b`: 32 of 32 steps passed in 943 s, with the routed DEFs equal to
  run 25's and the equivalence of both final netlists proved.
- The route thread setting of the Makefile, which never reached the stage
  commands, is gone: every stage runs on `THREADS`.

Open:
- The double width on the M6 and M7 clock trunks makes the clock later: on one
  netlist and tree the mean arrival at the port registers moved from 366.0 to
  393.0 ps at SS and their spread from 24.7 to 36.1 ps (run 22, attempts 1
  and 2). It is kept as the plan asks.
- The port paths keep more hold padding than the 6 ps margin needs (converter
  inputs at least +32.8 ps, pass-through entries +46.1 ps at the end), since
  the first hold repair runs on global routes; about 730 cells could go by
  the port hold report (an estimate), and no step takes them out.
- The flat check's hold at FF is +3.0 ps (release 1.1: +6.4 ps), on an output
  path whose budget counts there from a register inside a tile. Its bar is 0;
  the sign-off's hold at FF is +7.1 ps.
- The scan order judges crossings on placement estimates.
- The `clip` test cannot pin the cycle rules of `OUT_CLIP` to one edge: the
  core accepts an access at an edge known only within a window of about 65
  clock cycles (found by altering the testbench's own model: 14 of 17 changes
  were caught).
- Mutant draws other than the sign-off's default: with seeds 2 and 3 the
  merged testbench catches 28 and 26 of 30 (run 20). Of the six survivors,
  two Booth-digit mutants are equivalent by arithmetic, one is the correlator
  gate held open (proved in `tests/formal`), and three are argued invisible
  at the ports without a proof.
- The sign-off counts two top mutants as survivors (the correlator's clock
  gate enable held at 1, the coefficient window held at 1). Neither shows at a
  port, and formal proofs (`tests/formal`) show both invisible in the
  functional mode, joined by a written induction.
- The sign-off's RTL check is not a full proof (146 of 6,517 compare points of
  the tile and 35 of 19,577 of the top rest on random cycles); CI's
  equivalence steps prove both final netlists.
- The deck ran on the windows that the sign-off drew (36 of 50 in the tile,
  173 of 861 at the top).
- SRAM timing, power and IR rest on the typical-only model (estimates).
- The skew loop comes near the true skews only for some inputs
  (specification, Limits of the estimate; runs 24, 26 and 27, in the model at
  full scale). A tone prime to 255 between 0.25 and 0.6 of the Nyquist band
  settles within about 900 LSB. A wideband input settles about 600 LSB away
  typically, and within about 950 LSB (1,150 at `LANES` = 8) where no two of
  its components lie within about 0.02 cycles per bank of each other's
  interleaving images; one pair on an image moves the skews about 3,300 LSB
  away, farther than the skews themselves, and several such pairs add up with
  no limit found short of the registers' limits. Lower tones settle
  farther away, a tone or sum of tones on the bank's grid settles on false
  skews, and a tone from about 0.9 of the band or two strong tones on each
  other's images can drive the skews to the registers' limits.

## Building and testing

The sign-off command `signoff` is required, and only SIGNOFF PASS signs off.
The design tools and the steps each one runs are named in `tools/`
(`tools/README.rst`).

    make tsc_tile tsc_top      # synthesis to GDS for each level, under build/
    make ci                    # the test command: model, own checks, formal checks, flow, equivalence, early sign-off, gate-level tests, layout checks, testbench, coverage and mutants
    make signoff               # every level to GDS, the gate-level tests, the layout checks and the whole sign-off of each level, recorded
    make release               # from an empty build folder: make signoff under the release bars, then the hand-off and its timing check
    make handoff               # the hand-off views, reports and scan order of the tile and the top, under build/handoff/
    make unit-tests formal     # unit tests of the tile, loop and infrastructure; formal checks of the surviving mutants
    make paths picture         # worst-path reports; the layout picture above
    make clock-tree port-hold  # the top's clock tree and port hold padding reports

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, in a fresh
clone: `git checkout 603e3c9` (1.0), `git checkout 2cf6b48` (1.1) or
`git checkout d5401b2` (1.2), then `make release`. Release 1.1's ECO patches
and scripts (`eco/eco1`, `flow/eco1`, the ECO scripts in `flow/common`,
`signoff/tsc_top_eco1*.toml`, `designs/tsc_top_eco1.json`, `tests/eco`) stay
in the tree outside the build and CI; they run at commit `2cf6b48`
(`make tsc_top_eco1`).

`make ci` ends with `N passed, M failed`; a failing step listed in
`signoff/pending` counts as open. The run history is in `runs/`.
