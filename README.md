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

Release 1.1's changes to this layout are drawn in `runs/18-eco1.png`.

## Status

The main line now holds release 1.1's function in its source: the patches of
release 1.1's ECO are merged into `rtl/`, `tb/` and `model/`, and the ECO
level is retired. The top is rebuilt from this source for release 1.2, which
is open. The figures below are those of releases 1.0 and 1.1. Either release
is rebuilt from its own commit, in a fresh clone, by `git checkout 603e3c9`
(1.0) or `git checkout 2cf6b48` (1.1) followed by `make release`.

**Release 1.1 is commit `2cf6b48`, signed off at all three levels under the
release bars** (run 19, `make release` from a fresh clone, 6,445 s). It adds
the register `OUT_CLIP`, one sticky full-scale flag per output lane, as a
functional ECO on the routed top of release 1.0 (`tsc_top_eco1`, patches in
`eco/eco1/`). The ECO meets every goal of its sign-off: 427 cells added, 59
removed, none moved or resized and 1,315 nets rerouted, against at most 1,200,
560, 0, 0 and 2,600. Its hand-off, timed alone, gives the sign-off's slacks
within 0.30 ps. The first cut of release 1.1, commit `06c62e6`, missed two of
those goals (runs 16 and 17) and is superseded.

**Release 1.0 is commit `603e3c9`, signed off at both levels under the
release bars** (run 15, `make release` from a fresh clone, 4,107 s). Its RTL,
testbench and layouts are unchanged: `make` still rebuilds its routed DEFs
byte for byte (runs 17 and 19). The release notes in `doc/` give the contents, figures and open
items of each release.

## Targets and results

The tile and release 1.0's top come from run 15 (`make release` at
`603e3c9`), whose routed layouts are those of runs 12 to 14 byte for byte.
Release 1.1's top comes from run 18, the ECO's second attempt and whole
sign-off (with the files of commits `0e6133e` and `0107ef4`), which run 19 repeats at
`2cf6b48` with the same layout and figures. Figures that rest on the
SRAMs' typical-only model are estimates.

| Target | Required | Tile | Top, release 1.0 | Top, release 1.1 |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 at 740.7 ps | +56.4 ps | +43.2 ps (tiles by their Liberty); +40.3 ps flat | +39.8 ps; +37.5 ps flat |
| Hold at FF | >= 0 | +6.4 ps | +6.8 ps; +6.3 ps flat | +7.1 ps; +6.4 ps flat |
| Latency, input to output port register | at most 20, fixed | 16 cycles | | 16 cycles |
| Throughput | 1 vector per cycle | 1.000 | | 1.000 |
| Skew update interval | at most 600 cycles | 256 cycles | | 256 cycles |
| Die area | at most 3,860 / 84,000 um2 | 3,859.4 um2 | 83,993 um2, aspect 2.000 | unchanged |
| Utilization (plan's definition) | 62% | 61.2% | 61.1% | 61.3% |
| SLVT share | at most 32% | 22.5% | 8.6% | |
| Power on the workload (TT) | | 13.0 mW | 313.6 mW (estimate) | 314.0 mW (estimate) |
| Static IR drop | 0.5% tile, 2.5% top | 0.13% | 1.31% VDD, 2.18% VSS (estimate) | 1.31% VDD, 2.18% VSS (estimate) |
| Router and deck violations | 0 | 0 | 0 | 0 |
| Testbench coverage | 90% lines and branches | 100% / 100% | 99.06% / 98.70% | 99.08% / 98.80% |
| Mutants caught | 85% all, 70% control | 30 of 30, 18 of 18 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Cells (planned about 18,000 and 27,000) | at most 36,000 / 54,000 synthesized | 12,641 synthesized, 14,204 placed | 16,704 synthesized, 29,863 placed (tiles as macros) | 16,605 synthesized, 30,231 placed |
| ECO: cells added, removed, moved, resized | goals at most 1,200, 560, 0, 0 | | | 427, 59, 0, 0 |
| ECO: nets rerouted | goal at most 2,600 | | | 1,315 |

Flat figures come from the project's own check across the hierarchy. The
worst paths of both levels and what limits their margins are in the run
records (Worst paths of the final layouts, and the ECO of release 1.1).

## Closed and open

Closed:
- Specification, interface, design review (both releases), floorplan note,
  integration notes and release notes (`doc/`), the bit-exact model
  (`model/`) and the RTL, frozen at commit `685cb22`, with release 1.1's
  changes merged.
- Both levels of release 1.0 routed, streamed and signed off under the release
  bars (run 15), with the scan shift, four-state reset, flat timing, stage
  slack, fanout, floorplan, pass-through and latency checks passing, and the
  SLVT share checked in CI.
- Release 1.1's ECO on the routed top: every check and goal of its sign-off
  passes (run 18), with the frozen pins, pin order, outline and placement
  held, the equivalence with the patched RTL proved, and the scan shift,
  four-state reset, flat timing, fanout, floorplan and latency checks passing
  on the ECO top. The netlist edit reuses start logic that an SMT solver
  proves equal, and the route holds every unchanged wire.
- Release 1.1 signed off under the release bars at all three levels (run 19),
  with every own check passing and the DEFs of runs 15 and 18 rebuilt byte
  for byte.
- Hand-off (`make handoff`): GDS, LEF, netlist, SPEF, Liberty for SS, TT and FF
  and standalone constraints for both modes, of the tile and of release 1.1's
  top. Timed alone, it gives the sign-off's slacks within 0.30 ps (run 19).
- `make ci` in a fresh clone with an empty home folder at commit `2cf6b48`,
  beside run 19: all 36 steps passed in 1,323 s.

Open:
- The clock reaches release 1.1's sinks about 7 ps later at SS than release
  1.0's (mean at the port registers 382.0 ps against 374.0), since new wires
  run beside the held clock trunks. Every check passes with it; keeping those
  tracks free during the route was not tried.
- The `clip` test cannot pin the cycle rules of `OUT_CLIP` to one edge. The
  core accepts an access at an edge known only within a window of about 65
  clock cycles, so the test judges reads and clears across that window. A
  set one edge early, a read that returns the value after its edge, or a
  clear that wins over a set at the same edge would pass it (found by
  altering the testbench's own model: 14 of 17 changes were caught).
- Mutant draws other than the sign-off's default. With seeds 2 and 3,
  release 1.1's testbench at release commit `2cf6b48` left 7 and 8 survivors
  of 30 (76.7% and 73.3%, under the 85% bar), as release 1.0's does. After
  release 1.1, the ECO's testbench patch drives rounding ties on every lane
  under a second set of skews (test `clip`) and reads back every `CORR`
  register (test `clipped`): the same draws then catch 28 and 26 of 30
  (93.3% and 86.7%), and the default draw stays at 29 of 30 and 19 of 20.
  Of the six survivors left, two Booth-digit mutants are equivalent by
  arithmetic, one is the correlator gate held open (proved invisible in
  `tests/formal` as the same fault), and three (the coefficient window opening
  at phase 1, `u_apb.req_wdata` loading at every edge, the correlator gate
  without `rst | loop_en`) are argued invisible at the ports without a proof.
  Release 1.0's testbench is locked and keeps its 73 to 77% on these draws.
- The sign-off command counts two top mutants as survivors (the correlator's
  clock gate enable held at 1, the coefficient window held at 1), in both
  releases. Neither shows at a port of the top, so no test of the testbench can
  catch them. Formal proofs (`tests/formal`) show both invisible in the
  functional mode; they are joined by a written induction, and the SRAM
  contents and the clock gate's latch lie outside them.
- The sign-off's RTL check is not a full proof (146 of 6,517 compare points
  of the tile, 34 of 19,481 of release 1.0's top and 35 of 19,577 of release
  1.1's rest on 20,000 random cycles). The equivalence steps of `make ci`
  prove the final netlists equal to the RTL and to the patched RTL.
- The deck ran on the windows that the sign-off command drew (36 of 50 in the
  tile, 173 of 861 at the top), not on the whole die.
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).
- The stage commands run on `THREADS` (4) throughout: the Makefile's
  `ROUTE_THREADS` never reached them, which the release 1.0 notes did not say.

## Building and testing

The sign-off command `signoff` is required, and only SIGNOFF PASS signs off.
The design tools and the steps each one runs are named in `tools/`
(`tools/README.rst`).

    make tsc_tile tsc_top      # synthesis to GDS for each level, under build/
    make ci                    # the test command: model, own checks, formal checks, flow, equivalence, early sign-off, gate-level tests, layout checks, testbench and mutants
    make signoff               # every level to GDS, the gate-level tests, the layout checks and the whole sign-off of each level, recorded
    make release               # from an empty build folder: make signoff under the release bars, then the hand-off and its timing check
    make handoff               # the hand-off views and reports of the tile and the top, under build/handoff/
    make unit-tests formal     # unit tests of the tile, loop and infrastructure; formal checks of the surviving mutants
    make paths picture         # worst-path reports; the layout picture above

`make ci` ends with `N passed, M failed`; a failing step listed in
`signoff/pending` counts as open. The run history is in `runs/`.
