Top through routing
===================

The top was routed with the tile's views from the placed tile (ideal clock), so
its clock tree did not yet allow for the routed tile's insertion delay of 127 to
143 ps at SS. After extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +34.8
     - +20.9
   * - FF
     - +187.8
     - +7.3

Detailed routing ended with violations on the pass-through legs, which run
unbuffered on M6 over the tile rows::

    Violations left: 42 Lef58EolKeepOut on M6, 28 Metal Spacing on M6,
    14 Lef58SpacingEndOfLine on M6, 10 Min Area on M6, 8 Metal Spacing on M4,
    3 Metal Spacing on M5, 3 Short on M5, 2 Corner Spacing on M4.

Thirteen pins on the pass-through legs and one in the APB logic end above the
250 ps slew limit (the worst ``pass_exit_data[120]`` at 260.9 ps). Both point at
the same cause: 512 long legs packed onto M6 at minimum spacing. The next run
spreads the legs over M6 and M7 tracks with a repeater at the spine, rebuilds
the top with the routed tile's views, and runs the whole sign-off. The
crossings check alone passed on this layout. Nothing else of the top's
sign-off has been run.
