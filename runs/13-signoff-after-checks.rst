Sign-off after the flow check's endpoint list
=============================================

Run 13 repeats run 12 at commit ``e235dbb``: one ``make signoff`` from a fresh clone, beside the
locked limits, with an empty build folder. Between the two runs only checks and records changed.
Commit ``e235dbb`` makes the flow results check name every unconstrained endpoint and accept it only
with a row and its reason in ``signoff/unconstrained``. Run 12's report of the top named 11 such
endpoints in the functional mode, which stood as an open row in ``signoff/pending``:

.. code-block:: text

    == Unconstrained endpoints
    Warning: There are 11 unconstrained endpoints.
      paddr[0]
      paddr[1]
      g_lane[0].u_tile/scan_in[0]
      ...
      u_prst_sync.sync1$_DFF_P_/SI

Nine are the first scan stage of chains 0 to 8, whose only driver is a ``scan_in`` port. The
functional constraints declare a false path from the scan inputs, because the chains carry data
only while ``scan_en`` is high, and the shift mode times these pins. The routed netlist was read
to confirm the chain order: tile 2k takes ``scan_in[k]`` for k from 0 to 7, and ``scan_in[8]`` reaches
the APB reset synchronizer's first flop through buffers. The other two are ``paddr[1:0]``, which
the interface ignores and which have no load. The sign-off command's own constraint check counts
none of them. The row in ``signoff/pending`` was removed with the change.

How it ran
----------

- ``make signoff`` at four jobs, as in run 12. The tile's sign-off ended at 18:30 and the top's at
  19:33 (its mutant run took 3,239 s). The whole run ended with exit status 0 after 6,614 s.
- ``make ci`` ran beside it in a second fresh clone of ``e235dbb`` with an empty home folder:
  30 steps passed, 0 failed, 2,486 s. Its flow results step printed::

    unconstrained  pass  11 endpoints, each with a row in unconstrained

- Both clones built the routed DEFs of run 12 byte for byte (sha256 ``e5de05e9...`` for the
  tile's ``finish.def``, ``dc284325...`` for the top's ``eco.def``).

Results
-------

Every figure of both sign-off reports equals run 12's, except the time the RTL simulation took.
The verdicts and the top's figures line::

    SIGNOFF PASS tsc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_latency_cycles=16 bench_skew_update_cycles=256 bench_vectors_per_cycle=1 synth_cells=16704
    die_area_um2=83993 core_area_um2=83993 cell_area_um2=4362.5 wire_length_um=7.2354e+05 power_mw=313.59
    period_ns=0.7407 setup_slack_ns=0.043238 hold_slack_ns=0.00677 timed_endpoints=29188 exceptions=18
    excepted_endpoints=1406 max_delays_ns=12.222

Every own check of ``make signoff`` passed with run 12's figures (flat SS setup +40.3 ps, FF hold
+6.3 ps, shift-mode SS setup +360.5 ps, stage slack band 68.6 ps, fanout 8 and 5 loads, utilization
61.2% and 61.1%, latency 16 cycles).

What stays as it was
--------------------

- The sign-off command still counts the two top mutants as survivors (``tsc_loop.v:49`` and
  ``tsc_loop_scheduler.v:145``). Commit ``16e04d9``, after this run, adds the tile and top proofs
  that carry the window mutant's equal tile loads to every port of the top (``tests/formal``). It
  changes no input of the sign-off command.
- The RTL check, the deck's sampled windows and the estimates of power and IR drop are as in run 12.
  No further deck draws were made.
