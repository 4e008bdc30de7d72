ECO of release 1.1
==================

Run 16 is the first run of the ECO stages (``make tsc_top_eco1``) on release 1.0's routed top
(``build/tsc_top/eco.odb``, the layout of runs 12 to 15), and the whole sign-off of the result
(``signoff run signoff/tsc_top_eco1.toml --record``), with the files of commit ``ef8268c``. The change is release 1.1's
``OUT_CLIP`` register (specification, Output full-scale flags). The goals of the ECO's configuration
come from the plan's netlist comparison, made before the ECO stages first ran, and were written into the
configuration before any count of that first run was read. They are not changed by it.

Plan and goals
--------------

The plan compared the synthesis of the patched RTL with the start database. The fan-in cones of the
32 new registers (``clip_hit`` in the north band, ``u_core_regs.out_clip`` in the east region) and of
the 44 changed ones (``u_apb`` transfer control and held request, ``u_core_regs.ack_rdata[15:0]``) hold
879 gates, and the old cones of the changed registers leave 534 gates dead. We allowed 250 repair cells
for the 300 to 460 um nets between the bands and for hold, and counted 911 new nets, about 950 start
nets that gain or lose pins, up to 250 repair nets and a fifth more for neighbours that the router
moves. No start cell may move or change size.

The stages
----------

``edit`` copies the cones from the patched netlist by register name and sweeps the dead gates
(5 to 7 s), places the new cells at the centroid of their pins with every start cell locked, hangs each
new flop on the nearest ungated clock leaf of its kind, and inserts it in the middle of the nearest
core-domain chain. ``repair`` buffers and repairs setup and hold on the ECO's nets only (13 s).
``route`` reroutes the nets without wires, repairs what the route pushed over a limit, routes again,
fills and counts the changes against the start (454 s at 4 threads; the DEF was the same at 8).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells added
     - at most 1,200
     - 1,351 (911 ECO logic, 440 buffers and delay cells): missed
   * - cells removed
     - at most 560
     - 467
   * - start cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted (sign-off's count)
     - at most 2,600
     - 6,133: missed
   * - router violations, antenna, open nets
     - 0
     - 0, 0, 0

.. list-table:: Timing before and after (sign-off, tiles by their Liberty)
   :header-rows: 1

   * - Check
     - Release 1.0 (run 15)
     - ECO (run 16)
   * - setup at SS, func
     - +43.2 ps
     - +34.2 ps
   * - hold at FF, func and shift
     - +6.8 ps
     - +6.7 ps
   * - setup at SS, shift
     - +377.7 ps
     - +583.0 ps
   * - flat check, setup SS and hold FF (func)
     - +40.3 ps, +6.3 ps
     - +32.1 ps, +6.4 ps
   * - power on the workload, TT
     - 313.6 mW
     - 314.4 mW (estimate)
   * - static IR drop, VDD and VSS
     - 1.31%, 2.18%
     - 1.33%, 2.18% (estimates)

The worst paths through the new cells, from the route stage's own report on its extraction (the
sign-off's figures above are lower by up to 2 ps):

.. code-block:: text

    setup SS  +40.2 ps  u_capture.read_data[15]        -> u_core_regs.ack_rdata[15]  (read multiplexer)
    setup SS +560.2 ps  u_apb.req_addr[1]              -> u_core_regs.ack_rdata[10]  (held request)     
    hold  FF  +13.3 ps  clip_hit[0]                    -> out_reg_data[7]            (new scan link)
    hold  FF  +34.8 ps  u_apb.req_write                -> u_apb.req_wdata[2]         (functional)

The worst path of the whole top after the ECO is an old one, ``u_loop.u_coef.u_multiplier.high[1]`` to
``product[26]``: its launch leaf gained an ``out_clip`` flop (about 3 ps) and the rerouted neighbours
added about 7 ps. The hit nets from the north band to the flags, 300 to 460 um, were buffered and are
not among the worst. The picture ``16-eco1.png`` (``make eco1-picture``) shows the added cells and
registers, and the places of the removed ones, on release 1.0's top.

.. image:: 16-eco1.png

Misses
------

Both misses stay open in ``signoff/pending`` with their figures, so the ECO's sign-off ends OPEN and
fails under the release bars.

- Cells added, 1,351 against 1,200. The repair added 440 cells where the plan allowed 250: 183 slew
  buffers, 163 setup rebuffers toward the flow's 40 ps repair margin and 94 hold cells. The east region
  around ``u_core_regs`` and the loop was already full, so 425 of the 911 new cells were legalized more
  than 12 rows from their seeds (up to 220 um), which lengthened their nets. A second attempt seeded
  the cells at the nearest point outside the tiles and SRAMs: it left 406 cells more than 12 rows away
  and came out of the repair at -1.2 ps of setup at SS, so it was stopped before routing and not kept.
  Crowding, not the seeds, is the cause.
- Nets rerouted, 6,133 against 2,600. 2,494 nets changed pins, about what the plan counted, but the
  router moved about 3,600 untouched neighbours while it cleared the 1,300 violations that the new cells
  in the east region first left. The plan's fifth for neighbours was far short.

No further attempt was made in this release. A smaller cone (a patch of the old read multiplexer instead of a copy
of the new one) or holding the untouched wires during the route would be the next attempts.

Not checked
-----------

The layout tool's router warned at four places of metal near the top edge of the die (``DRT-9970``),
which the start did not have; the sign-off's routing and deck checks passed on them.
