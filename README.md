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

The layout picture is made by `flow/common/picture.py` from the routed top's
GDS (run 7).

**Not signed off.** The tile passes every layout, timing and deck check of the
sign-off command; the testbench-based checks and the whole top-level run are
open (see below).

## Targets and results

Figures come from commit `021efb6` (flow and RTL as committed there) and the
runs named; runs/ holds their records. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | setup slack >= 0 at 740.7 ps | +53.4 ps (sign-off) | +34.8 ps (flow, extracted) | 6, 7 |
| Hold at SS and FF | >= 0 | +5.8 ps (sign-off) | +7.3 ps (flow, FF) | 6, 7 |
| Latency, input to output port register | at most 20, fixed | 16 cycles (testbench) | | bench |
| Throughput | 1 vector per cycle | 1.000 (testbench, sustained window) | | bench |
| Skew update interval | at most 600 cycles | 256 cycles (testbench) | | bench |
| Utilization | 62% | 60.4% | 58.9% at placement | 6, 5 |
| SLVT share | at most 32% | 21.6% | 11.8% at placement | 6, 5 |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% (sign-off) | 1.7% / 1.9% (estimate, flow) | 6, 2 |
| Channels between tiles | at most 10 um | | 1.728 um | 5 |
| Fanout, distribution and coefficient registers | at most 24 | 8 | 5 at placement | 6, 5 |
| Stage balance at SS | 150 ps band | 70 ps | | 6 |
| Router DRC | 0 | 0 | 116 | 6, 7 |
| Cells | about 18,000 tile, 27,000 top (plan) | 14,168 placed | 26,386 placed | 6, 5 |

## What is closed and what is open

Closed:
- Specification, interface, design review (both rounds), floorplan note and
  integration notes in `doc/`.
- Bit-exact reference model (`model/`) and its test cases (`tests/cases/`).
- RTL at full size (`rtl/`), with unit tests of the tile, the loop and the
  infrastructure against the model.
- Tile: placed, clock tree, routed, filled, GDS and views; the sign-off
  command passes all its layout, timing, equivalence, LVS, DRC, power and IR
  checks.
- Top: placed and routed with setup and hold met in the flow.

Open (each row is in `signoff/pending`):
- Ten of the eleven testbench runs pass in Verilator; `override` fails on its
  own schedule (the update it aims a collision at does not happen), so
  `gatesim`, `coverage` and `mutants` are not judged yet.
- The top's equivalence check is undecided: the checker asks for the reset to
  be named. The tile's passes.
- The top has 116 router violations and 14 slew misses on the pass-through
  legs; its whole sign-off has not run, and it still uses the placed tile's
  timing views.
- `runs/signoff.csv` is not recorded; the per-stage slack check reads
  constraints before the clock tree (run 6).
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).
- RTL freeze is not declared.

## Building and testing

The tools are named in `tools/` (`tools/README.rst` gives each tool and step).
The sign-off command `signoff` is required; only SIGNOFF PASS signs off.

    make tsc_tile tsc_top      # synthesis to GDS for each level, under build/
    make ci                    # the test command: model, checks, flow, equivalence, early sign-off, testbench
    make unit-tests            # tile, loop and infrastructure unit tests
    signoff run signoff/tsc_tile.toml --out build/signoff/tsc_tile_full

`make ci` ends with a line `N passed, M failed`. Steps that fail and are listed
in `signoff/pending` count as open.
