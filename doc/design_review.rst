=============
Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and worked only from the requirements and the plan. A second round
on the plan followed. Each finding below has the failing case in short, its
severity, the fix and the test or run that covers it. Test names are runs of the
top-level testbench (``tb/tsc_top_tb.sv``, ``+test=NAME``) unless stated.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The tile has no reset, so after reset its active coefficients hold stale
       or unknown values while ``ddc_valid`` is 1, and in a four-state run X
       spreads into outputs, snapshots and skews.
     - serious
     - In core reset the top drives ``coef_data = 0`` with every
       ``coef_load`` and ``coef_commit`` high; the tile stays free of reset.
     - gate-level runs from random starts; four-state simulation after reset;
       first valid outputs equal the model's with zero skews (``reset_core``,
       ``golden``)
   * - A core reset of 30 cycles with ``adc_valid = 1`` lets ``in_reg`` keep
       loading, so the first valid window after reset and the snapshot hold
       samples the model never saw.
     - serious
     - ``in_reg`` loads zeros in reset; a bank with any invalid vector is not
       used.
     - ``reset_core`` (random data offered throughout, compared from the
       first cycle after reset)
   * - A 20-cycle core reset ends before the APB side sees it; the access ends
       with ``pslverr = 1`` but the core, out of reset, still sees the request
       and performs it.
     - serious
     - ``rst_n`` at least 64 core cycles and 4 ``pclk`` periods; after reset the
       core acts only on a new rising request.
     - ``apb_cut`` (minimum-length core reset in each ``pclk`` cycle of a
       transfer)
   * - The die height minus two tile rows and the spine left about 1 um for the
       north and south bands.
     - serious
     - Heights are budgeted first and the tile shape follows; SRAM columns
       flush with the die edge; explicit taps in short rows.
     - floorplan script states the derived heights; placement passes the tap
       rule (sign-off ``placement``)
   * - At a stream start, samples 0 to 4 of the first vector use zero-filled
       neighbours, about 60 LSB of error, while ``ddc_valid = 1``.
     - moderate
     - ``ddc_valid`` for vector ``n`` is the AND of the valid bits of vectors
       ``n-1``, ``n`` and ``n+1``.
     - ``stream`` (start, one-cycle gap, long gap)
   * - The commit landed inside a bank, so each bank mixed two coefficient sets
       and the loop's stability bound depended on the coefficient unit's cycle
       count.
     - moderate
     - The commit takes effect at ``out_reg`` exactly at a bank boundary; one
       update every 256 cycles with a fixed delay of two updates, stated edge
       by edge in the specification.
     - ``workload`` figure ``skew_update_cycles``; outputs bit-exact across
       commits in every run with the loop on; ``gates``
   * - Negative full-scale input for a whole snapshot gives products of +32768
       and a sum of 2^23, which wraps a 24-bit accumulator.
     - moderate
     - 25-bit accumulators.
     - ``clipped``
   * - With capture idle or the loop disabled, registers behind a closed clock
       gate see no edge in reset and keep random values, so the first bank swap
       lands at a random vector.
     - moderate
     - The gate wrapper is enabled while the synchronized reset is asserted.
     - ``gates``; gate-level runs from random starts; four-state simulation
   * - At ``LANES = 8`` a two-register window cannot supply ``x(m-5)`` to
       ``x(m-1)`` for tile 0.
     - moderate
     - Each tile gets an 11-sample window from ``dist_a``, ``dist_b`` and
       ``dist_c``, so the tile does not depend on ``LANES``.
     - ``tests/lanes8`` (top at ``LANES = 8`` against the model)
   * - A tile outline sized at 62% of the pre-scan synthesized area ends at 71
       to 81% after scan and repair.
     - moderate
     - The outline is derived at RTL freeze from a scan-inserted, placed and
       repaired run.
     - the trial run's record in ``runs/``
   * - An IR-drop split of 1% tile and 2% top fails over the snapshot SRAM
       columns (estimate, 24 mW in two columns).
     - moderate
     - 0.5% in the tile and 2.5% at the top; bumps on a pitch of 40 um or less,
       modelled as pad-sized feed points.
     - sign-off ``ir`` at both levels
   * - The sign-off command's utilization counts the 16 tiles as macros (about
       91% at the top), so a goal on it cannot express the requirement.
     - moderate
     - The project's own script measures the plan's formula; the command's
       figure is recorded only.
     - utilization script on the final database, seen to fail on a bad input
   * - Channels of 1 to 2 um between tiles cannot hold rows with taps, which made
       the real density 73%.
     - moderate
     - Channels are blocked and left out of the denominator.
     - utilization script

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Pair 15 of the correlator needs sample 0 of the next vector, which for
       the bank's last vector lies in the other bank, so it got 255 products
       against 256 for the others. The loop then settles where all results are
       equal and moves the boundary pair by about 0.045 periods.
     - moderate
     - Every pair accumulates over the same 255 positions; pairs 0 to 14 leave
       out the bank's last vector.
     - ``workload`` and ``golden`` (skews bit-exact with the model); model
       self-test: correct skews stay in place with a low-frequency tone
   * - With both neighbours of a peak skewed by the same amount, ``D1`` moves by
       an amount proportional to the neighbours' skew sum and the second
       derivative, so the correction is not second order and can add about 13
       LSB of error. Bit-exact tests cannot show it.
     - moderate
     - ``c2`` includes ``2 s_K (s_{K+1} + s_{K-1})`` beside ``-s_K^2``, from
       products the coefficient unit already forms; no multiplier is added.
     - model accuracy run with unequal neighbour skews
       (``model/tsc_model.py --accuracy``)
   * - A core reset during an APB read, with the acknowledge already on its way,
       lets the access complete with ``pslverr = 0`` and cleared or mixed read
       data.
     - moderate
     - The core's read-data register is not reset and loads only for an
       accepted request; an access acknowledged before the reset may complete
       without error with data from before the reset.
     - ``apb_cut``
   * - Port registers balanced with the flops inside the tiles carry the top
       tree plus the tile tree, which leaves little of the 330 and 370 ps
       output budgets, and inputs with a minimum delay of 0 need hold padding.
     - moderate
     - Port budgets count from the mean clock arrival at the port registers,
       which must lie within 30 ps of the mean, so the insertion delay is not
       charged to the 330 and 370 ps. One balanced tree serves the port
       registers and the rest; the insertion delay and any hold padding go into
       the integration notes.
     - sign-off ``clocks`` and ``slack`` on the routed top of run 9 (port
       register arrivals within 17 ps, setup and hold met at SS, TT and FF in
       both modes); the run after the ECO stage has not repeated them

Release 1.1 review
==================

The plan for release 1.1 (output full-scale flags as a functional ECO on the
routed top) was reviewed in the same way, from the requirements, the plan's
section on the change, the interface specification, the floorplan note, the top
RTL, the worst paths and the scan chains. Release 1.1's testbench changes,
a patch at the time, are merged into ``tb/tsc_top_tb.sv`` from release 1.2, and
``clip`` is their new test. The ECO's goals and ``[frozen]`` table named below
belong to release 1.1's commit ``2cf6b48``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``OUT_CLIP`` at 0x01C could not be reached. The APB side forwarded only
       words 4 to 6 and 8 to 10 to the core, so a read of word 7 completed at
       the setup edge with ``pslverr = 1`` and the request never rose.
     - serious
     - The APB decode forwards word 7; its changed cones count in the ECO's
       goals and its ``[frozen]`` exceptions.
     - ``clip`` (reads and clears of ``OUT_CLIP`` with ``pslverr = 0``); the
       ECO's sign-off (``frozen``, ``goals``, ``equiv``)
   * - At zero skew the output is 16 times the input, so a legal input of
       -2048 gave -32768 and set the flag, while an input clipped at +2047 gave
       +32752 and never reached +32767.
     - serious
     - The flag is set at or beyond +-32752 (16 x 2047, symmetric), as the
       specification states.
     - ``clip`` (every lane at +2047, -2048, +2046 and -2047 at zero skew, and
       saturating outputs at non-zero skews, against the testbench's model);
       the model's self-test
   * - The ECO stage neither buffered nor repaired hold on the 300 to 460 um
       nets between the north band and the east region (a 200 um leg was seen
       at 444 ps slew against 250 ps), and new scan links on other clock
       leaves could fail hold.
     - serious
     - The ECO stage buffers the new and changed nets and repairs setup and
       hold on them, with the buffers in the bands and channels and counted in
       the ECO's goals.
     - the ECO's sign-off (``electrical``, ``slack`` at SS and FF in both
       modes) and the flat timing check on the ECO top

Release 1.2 review
==================

One reviewer read the requirements and the whole plan, the release 1.2 section (scan order and clock
routing at the top) against the rest. It found one conditional serious fault and three minor ones, and
the plan was fixed where they held.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Removing about 1,400 LVT hold cells raises the SLVT share by about 5%,
       so a top at 30.4% or more would pass the 32% limit.
     - serious if the share were high; release 1.1's top has 8.6%
     - None needed beyond naming the limit among the release's targets.
     - the SLVT check in CI and in the release run (10.0% on release 1.2's
       top, run 22)
   * - Chain 8 holds only the ``pclk`` flops (98), so a 1% balance rule over
       all nine chains would fail every layout.
     - minor
     - The rule covers the chains of one clock domain (chains 0 to 7); chain
       8 is stated on its own.
     - the floorplan and scan check, now at 1% per clock domain (chains of
       4,931 to 4,933 flops, run 22); the scan chain table
   * - The hold-cell target had no margin and two baselines (1,470 scan-link
       cells at an earlier stage, 1,779 backward from ``SI`` with buffers).
     - minor
     - Targets derived row by row from release 1.0's final top: at most 300
       on scan links and 3,000 in all.
     - the project's hold-cell count on release 1.1's final top (run 21) and
       on release 1.2's (runs 22 and 23), bounded in ``make signoff``
   * - A hold bar equal to the flow's repair margin leaves nothing for the
       difference between the layout tool's parasitics and the sign-off's.
     - minor
     - The last hold repair runs on the routed and extracted database (the
       ``eco`` stage), and the bar stays at +6 ps.
     - hold at FF in the release run (run 23)
