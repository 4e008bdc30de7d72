# Cymophane-TSC

Cymophane-TSC is the time-skew correction back end of a 16-way time-interleaved
RF-sampling ADC, in ASAP7 at 1.35 GHz. Every core cycle it takes a vector of 16
samples of 12 bits, corrects each sample with a second-order Taylor correction
built from the channel skews, and sends 16 corrected samples of 16 bits to the
digital downconverter. A background loop estimates the skews from snapshots of
the output and reloads every tile's coefficients at one vector boundary. The
block is 16 identical hardened reconstruction tiles (`tsc_tile`) and a top
level (`tsc_top`, 409.86 x 204.93 um) with eleven 256x64 SRAMs.

![Routed top level: tiles, SRAMs and the top's cells by unit](doc/tsc_top.png)

The picture (`make picture`) is drawn from the routed top of runs 12 to 15
(one layout): the 16
tiles, the capture SRAMs (CAP) on the west edge, the snapshot SRAMs (SNAP) on
the east edge, and the top's cells in the spine and bands coloured by unit.

## Status

**Release 1.0 is commit `603e3c9`, signed off at both levels under the
release bars.** One `make release` from a fresh clone at that commit rebuilt
both levels from an empty build folder and ended SIGNOFF PASS for the tile
and for the top with `signoff run --release`, with every own check, the latency
check and the hand-off timing check passing (run 15, 4,107 s). The release
notes in `doc/` give its contents, figures and open items. Nothing is listed
in `signoff/pending`.

## Targets and results

Figures come from run 15 (`make release` at `603e3c9`), whose routed layouts
are those of runs 12 to 14 byte for byte. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Required | Tile | Top |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 740.7 ps | +56.4 ps | +43.2 ps (tiles by their Liberty); +40.3 ps flat |
| Hold at FF | >= 0 | +6.4 ps | +6.8 ps; +6.3 ps flat |
| Latency, input to output port register | at most 20, fixed | 16 cycles | |
| Throughput | 1 vector per cycle | 1.000 | |
| Skew update interval | at most 600 cycles | 256 cycles | |
| Die area | at most 3,860 / 84,000 um2 | 3,859.4 um2 | 83,993 um2, aspect 2.000 |
| Utilization (plan's definition) | 62% | 61.2% | 61.1% |
| SLVT share | at most 32% | 22.5% | 8.6% |
| Power on the workload (TT) | | 13.0 mW | 313.6 mW (estimate) |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% | 1.31% VDD, 2.18% VSS (estimate) |
| Router and deck violations | 0 | 0 | 0 |
| Testbench coverage | 90% lines and branches | 100% / 100% | 99.06% / 98.70% |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 18 | 29 of 30, 19 of 20 |
| Cells (planned about 18,000 and 27,000) | at most 36,000 / 54,000 synthesized | 12,641 synthesized, 14,204 placed | 16,704 synthesized, 29,863 placed (tiles as macros) |

Flat figures come from the project's own check across the hierarchy. The
worst paths of both levels and what limits their margins are in the run
records (Worst paths of the final layouts).

## Closed and open

Closed:
- Specification, interface, design review, floorplan note, integration notes
  and release notes (`doc/`), the bit-exact model (`model/`) and the RTL,
  frozen at commit `685cb22`.
- Both levels routed, streamed and signed off under the release bars (run 15),
  with the scan shift, four-state reset, flat timing, stage slack, fanout,
  floorplan, pass-through and latency checks passing, and the SLVT share
  checked in CI.
- Hand-off (`make handoff`): GDS, LEF, netlist, SPEF, Liberty for SS, TT and FF
  and standalone constraints for both modes at both levels. Timed alone, it
  gives the sign-off's slacks within 0.26 ps (`make handoff-timing`).
- `make ci` passes in a fresh clone with an empty home folder, its steps side
  by side: 31 steps in 1,212 s at commit `5a087a2` (and 1,293 s at
  `31be84a`, beside run 14).

Open:
- The sign-off command counts two top mutants as survivors (the correlator's
  clock gate enable held at 1, the coefficient window held at 1). Neither
  shows at a port of the top, so no test of the testbench can catch them.
  Formal proofs (`tests/formal`) show both invisible in the functional mode;
  they are joined by a written induction, and the SRAM contents and the clock
  gate's latch lie outside them.
- The sign-off's RTL check is not a full proof (146 of 6,517 compare points
  of the tile and 34 of 19,481 of the top rest on 20,000 random cycles). The
  equivalence step of `make ci` proves both final netlists equal to the RTL.
- The deck ran on the windows that the sign-off command drew (36 of 50 in the
  tile, 173 of 861 at the top), not on the whole die.
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).

## Building and testing

The sign-off command `signoff` is required, and only SIGNOFF PASS signs off.
The design tools and the steps each one runs are named in `tools/`
(`tools/README.rst`).

    make tsc_tile tsc_top      # synthesis to GDS for each level, under build/
    make ci                    # the test command: model, own checks, formal checks, flow, equivalence, early sign-off, gate-level tests, layout checks, testbench and mutants
    make signoff               # every level to GDS, the gate-level tests, the layout checks and the whole sign-off of each level, recorded
    make release               # from an empty build folder: make signoff under the release bars, then the hand-off and its timing check
    make handoff               # the hand-off views and reports of both levels, under build/handoff/
    make unit-tests formal     # unit tests of the tile, loop and infrastructure; formal checks of the surviving mutants
    make paths picture         # worst-path reports; the layout picture above

`make ci` ends with `N passed, M failed`; a failing step listed in
`signoff/pending` counts as open. The run history is in `runs/`.
