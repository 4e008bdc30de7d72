Second ECO of release 1.1
=========================

Run 18 is the second attempt at release 1.1's ECO (``make tsc_top_eco1`` on release 1.0's routed top,
``build/tsc_top/eco.odb``) and the whole sign-off of its result (``signoff run signoff/tsc_top_eco1.toml
--record``, 1,652 s at 12 jobs), with the files of commits ``0e6133e`` and ``0107ef4``. Commit ``df8c91b``
copies the routing sessions' logs into the stage log and gives the same routed DEF byte for byte. The goals of
``signoff/tsc_top_eco1.toml`` are those of run 16, unchanged. Every check passes, the goals included. The run
ended SIGNOFF FAIL only because ``signoff/pending`` still listed the two goals that run 16 missed, and the
sign-off asks for such rows to go once nothing fails under them.

What changed since run 16
-------------------------

Run 16 copied the whole new fan-in cone of each changed register. For ``u_core_regs.ack_rdata[15:0]`` that
was the complete read multiplexer (410 gates), while the old one (most of the 467 swept gates) died, and
the new cells crowded the full east region. Four changes address the causes that run 16's record named.

- Reuse of start logic. The cone copier simulates the patched synthesis and the start database on one
  draw of register, port and macro values, and where a cone net has the value of a start net, an SMT solver
  is asked to prove the two functions equal. A proved net is joined instead of copied. Of 1,480
  candidates, 1,432 were proved and 48 refuted (their values agreed on the draw only). None was undecided.
  The RTL patch keeps release 1.0's next read data as one kept word and merges the flags after it, so that
  the solver finds the old multiplexer's output in the database.
- Seeds. A gate that drives a register's data input is seeded at that register. In the first try of this
  round the sixteen read-path gates were pulled 60 um south by their shared select gate, and the read path
  missed setup by 28 ps after routing.
- Hold repair on the ECO's nets only. A start net that gained an ECO load had become repairable, and the
  repair put 111 delay cells on old paths to the output ports, which met hold with less than the 6 ps
  margin. These cells crowded the top edge of the north band.
- Held wires. The changed nets are routed in a session of their own, read from the DEF, where every
  other net is a special net with its wires as fixed shapes. The routed wiring is replayed into the
  stage's database. A pin that held wires shut in frees the nets on its two freest M2 tracks, and the
  violations left after the route get clean-up passes. The second repair round routes the same way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 16
     - Run 18
   * - cells added
     - at most 1,200
     - 1,351
     - 427 (252 gates, 32 registers, 143 buffers and delay cells)
   * - cells removed
     - at most 560
     - 467
     - 59
   * - start cells resized
     - 0
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
     - 0
   * - nets rerouted (sign-off's count)
     - at most 2,600
     - 6,133
     - 1,315
   * - router violations, antenna, open nets
     - 0
     - 0, 0, 0
     - 0, 0, 0

The repair added 61 slew buffers, 62 setup buffers (after taking out 16 of its own) and 30 hold cells, and
the second round 6 more. The stage's own count is 1,256 nets rerouted (1,085 with other pins, 427 of
them new), and the sign-off's 1,315 adds the 59 nets of the swept gates. The first held route took 1,249 nets
(1,079 listed, 125 freed for 132 shut pins, 45 more in one clean-up pass on 68 violations) in 265 s, and
the whole route stage 299 s at 4 threads.

.. list-table:: Timing and power (sign-off, tiles by their Liberty)
   :header-rows: 1

   * - Check
     - Release 1.0 (run 15)
     - Run 16
     - Run 18
   * - setup at SS, func
     - +43.2 ps
     - +34.2 ps
     - +39.8 ps
   * - hold at FF, func and shift
     - +6.8 ps
     - +6.7 ps
     - +7.1 ps
   * - setup at SS, shift
     - +377.7 ps
     - +583.0 ps
     - +315.4 ps
   * - power on the workload, TT
     - 313.6 mW
     - 314.4 mW (estimate)
     - 314.0 mW (estimate)
   * - static IR drop, VDD and VSS
     - 1.31%, 2.18%
     - 1.33%, 2.18% (estimates)
     - 1.31%, 2.18% (estimates)
   * - coverage, lines and branches
     - 99.06%, 98.70%
     - 99.08%, 98.74%
     - 99.08%, 98.80%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path of the top is an old one, ``u_loop.u_coef.u_multiplier.high[1]`` to ``product[26]``.
The worst paths through the new cells, from the route stage's report on its own extraction:

.. code-block:: text

    setup SS  +38.6 ps  u_capture.read_data[12]  -> u_core_regs.ack_rdata[12]       (read path, kept word)
    hold  SS  +39.1 ps  u_core_regs.out_clip[0]  -> u_loop.u_coef.u_multiplier.low[21]  (new scan link)
    hold  FF  +14.2 ps  u_core_regs.out_clip[8]  -> u_loop.u_lms.g_skew[14].value[7]  (new scan link)

The equivalence of the final netlist with the patched RTL is proved by the sign-off's ``equiv`` and by CI's
equivalence step (8 s). The picture ``18-eco1.png`` (``make eco1-picture``) shows the added cells and
registers and the places of the removed ones on release 1.0's top.

.. image:: 18-eco1.png

The project's own checks pass on the ECO top: scan shift through all nine chains (longest 4,942 flops), the
four-state reset simulation, flat timing (setup +37.5 ps at SS, hold +6.4 ps at FF, in both modes), fanout,
floorplan (61.3%) and the latency of the workload run (16 cycles).

The clock reaches every sink about 7 ps later at SS than in release 1.0: the mean arrival at the port
registers is 382.0 ps (374.0 in release 1.0, 374.8 in run 16), and at the APB registers 343.7 ps (332.6).
The clock nets of ``pclk`` keep their wires byte for byte, but the extracted load of their trunk buffers
grew (``clkbuf_3_0_0_pclk`` from 18.5 to 22.4 fF), since new wires now run on the tracks beside the held
trunks, where run 16's router had moved the trunks instead. The port skew check passes (18.2 ps of at most
37.0), and the port budgets and the hand-off views count from the new arrivals.

Attempts in this round
----------------------

- A first form of the RTL patch wrote the flags into the kept word without a load enable. Its read-path
  gate was a single AO21, but synthesis then named the 32 ``ack_rdata`` flops as plain flops, the database
  kept their old names, and the equivalence step ended undecided after about 450 s. It was not kept.
- Routed without held wires, that first form gave 3,379 nets rerouted by the sign-off's count (998 nets
  with other pins), which still missed the goal. The router spent up to 12 minutes at the top edge of the
  north band, near ``u_apb``, on the new comparators.

Not checked
-----------

The random draw only picks the pairs that go to the solver. Equal functions always agree on it, and the
solver refused the 48 pairs that agreed by chance. Nets equal to the complement of a start net are not
looked for. The replay of non-default-rule
paths, wire-end extensions and generated vias in the held route did not run, since none of the routed nets
had them.
