Status before release 1.0
=========================

This is the state that the README gave at run 13 (commit ``e235dbb``), kept here with the run history.
Later runs are recorded beside this file.

Closed and open at run 13
-------------------------

Closed:
- Specification, interface, design review (both rounds), floorplan note and
  integration notes in ``doc/``; the outline is derived from the routed run 8
  (floorplan note, Tile outline and Top outline).
- Bit-exact reference model (``model/``) and its test cases (``tests/cases/``).
- RTL at full size (``rtl/``), frozen (see below), with unit tests of the tile,
  the loop and the infrastructure against the model.
- Testbench: all runs pass in the simulator and in the sign-off command's
  Verilator runs, at RTL and at gate level (synthesized and final netlists of
  both levels, from three random start states and from all ones).
- Both levels routed with no router violation, GDS and views, rebuilt from an
  empty build folder with identical layouts (run 10; runs 12 and 13 and CI
  at commits ``17184ac`` and ``e235dbb`` built byte-identical routed DEFs with
  run 10's figures).
- Both levels are signed off: one ``make signoff`` at commit ``e235dbb`` ends
  SIGNOFF PASS for the tile (26 checks) and the top (29 checks), with every
  own check passing (run 13, 6,614 s; run 12 at ``17184ac`` alike, 6,049 s).
- Hand-off: ``make handoff`` collects GDS, LEF, Liberty for SS, TT and FF in
  the functional and the shift mode, netlist, SPEF and constraints of both
  levels, with the stage slack and fanout reports of the routed databases
  (integration notes, Hand-off views).
- Own checks, each seen to fail on bad inputs (``tests/checks``,
  ``tests/gates``, ``tests/formal``): floorplan and scan targets, SLVT share,
  register fanout (8 loads at most in the tile, 5 at the top), stage slack
  (52.6 to 121.2 ps, a 68.6 ps band), latency (16 cycles), flow results, flat
  timing across the hierarchy (SS setup +40.3 ps, FF hold +6.3 ps), the
  pass-through's three registers on all 257 bits, a scan shift through every
  chain at both levels and a four-state reset simulation with no unknown
  control output all pass in run 13. The flat check also runs with the
  shift constraints, which times the scan chains across the tile edge (run
  13: SS setup +360.5 ps, FF hold +6.3 ps). The SLVT share is checked by
  ``make ci`` (22.5% and 8.6% at commits ``17184ac`` and ``e235dbb``, on the
  layouts of runs 12 and 13).
- The flow results check accepts an unconstrained endpoint only with a row
  and its reason in ``signoff/unconstrained``. The top's functional mode has
  11: the first scan stage of chains 0 to 8, which its false path from the
  scan inputs leaves untimed (the shift mode times them), and the unread
  ``paddr[1:0]``. The sign-off command's own constraint check counts none.
- Formal checks of the two surviving top mutants (``make formal``,
  ``tests/formal/README.rst``). The correlator's clock gate enable held at 1 is
  proved equivalent at the loop's ports by k-induction. The coefficient window
  held at 1 is proved equal at every tile load. Two more proofs show that a
  tile ignores its coefficient bus unless its own load is high, and that the
  top hands every tile and port equal values when the loop's tile loads are
  equal. Five bad cases, three of them new, end in counterexamples.
- ``make ci`` passes (30 steps, 0 failed, formal checks included) in a fresh
  clone with an empty home folder, at commit ``e235dbb`` (2,486 s, beside run
  13) and at ``16e04d9`` with the tile and top proofs (2,558 s); the commits
  after it change only records. Earlier passes: ``17184ac`` and ``f54a91e``.

Open (``signoff/pending`` lists the cell limits):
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
  cycles. The equivalence step of ``make ci`` proves both final netlists equal
  to the RTL.
- The locked cell limits (36,000 tile, 54,000 top) are twice the
  requirements' estimates (18,000 and 27,000).
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).
- The deck ran on the windows the sign-off command drew (36 of 50 at the
  tile, 173 of 861 at the top), not on the whole die. Further draws passed
  too (seeds 2 to 4 at the tile, 2 and 3 at the top, run 12), but their
  union is not reported.

RTL freeze
----------

The RTL is frozen at commit ``685cb22``, whose last change gave the capture
SRAMs a clock gate of their own, called for by the undecided equivalence check
of the top. The outline was derived from the routed run 8 and set at commit
``9377de5`` (tile 40.608 x 95.04 um, top 409.86 x 204.93 um; floorplan note,
Tile outline and Top outline). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

