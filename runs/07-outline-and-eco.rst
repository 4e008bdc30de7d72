Derived outline and the routed-database ECO
===========================================

Run 8 ended at 60.4% utilization in the tile and 59.5% at the top, against
the plan's 62%. The outline was derived again from the routed databases (see
the floorplan note, Tile outline and Top outline). Three outlines were built
side by side from the same commit, each to the end of routing:

.. list-table::
   :header-rows: 1

   * - Outline
     - Tile die (um)
     - Tile util.
     - Top die (um)
     - Top util.
     - Result
   * - 9a
     - 40.176 x 92.88
     - 63.8%
     - 404.46 x 202.23
     - 62.6%
     - over the 62% bound at both levels
   * - 9b
     - 41.04 x 92.88
     - --
     - 408.78 x 204.39
     - --
     - the east channel fell to 9.5 um and the loop region could not be
       legalized (DPL-0036, 8,283 sites short)
   * - 9c
     - 40.608 x 95.04
     - 61.2%
     - 409.86 x 204.93
     - 61.0%
     - routed with no violation, kept

Utilization is the own floorplan check's figure (cells with taps over the
core, and at the top over the core less the tile footprints and channels).

ECO stage
---------

Sign-off on 9c failed three slew items (worst 310 ps on a pass-through half
leg inside the spine, and a 107 um spine net at 310 ps) and nothing else of
its layout and timing checks. The routed database now goes through an ECO
stage (``flow/top/eco.tcl``): port buffers that the timing repair absorbed are
restored, the legs are opened to the design repair, and slew is repaired with a
20% margin in two rounds, each followed by an incremental detailed route.

The first version of the stage let the layout tool's repair buffer every net
that crosses the tiles against crosstalk, which no limit asks for: 2,994
buffers, a reroute of most of the die and a setup WNS of -22.1 ps. With that
part switched off (``tools/repair_settings.tcl``) the repair inserted 166 and
then 14 buffers, and the router ended with no violation::

    eco SS: setup WNS 40.3 TNS 0.0, hold WNS 13.4 TNS 0.0 ps
    eco FF: setup WNS 197.2 TNS 0.0, hold WNS 6.3 TNS 0.0 ps
    pass_exit_leg_buffer_255/A            250.00  246.79    3.21 (MET)
