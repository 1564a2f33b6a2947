.. ------------------------------------------------------------------
.. 03_first_global_route.rst   channel congestion and the north strip
.. ------------------------------------------------------------------

==============================
Run 03: First global route
==============================

The first global route of the floorplan as planned overflowed by 2,153
tracks, 1,740 of them on Metal2, nearly all in the 60 um channel between
``u_cap_bank0`` and ``u_cap_bank1``. Setup after repair was -2.5 ns there.

The placer had spread lane and alignment logic over the north strip, so 703
nets crossed the north capture row, 441 of them driven from the lanes. The
north strip is meant for the ring node, the handshake and the register file,
which need a fraction of its area.

Two changes to the floorplan script followed. A partial placement blockage
holds the north strip to 25% density, which leaves room for its own units and
keeps the lanes in the compute band. The centre channel was widened from 60 to
80 um. The outline is unchanged, and the least width that the macro
arrangement needs rose to 2,162 um against a core width of 2,429 um.

The tries below were each judged at global route on the same netlist.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
   * - 60 um channel, no density cap (as planned)
     - 2,153
   * - fence region for the compute band
     - 69,766
   * - 60 um channel, north strip capped at 30%
     - 139
   * - 80 um channel, cap 30%
     - 41
   * - 80 um channel, cap 30%, placement density 0.60
     - 412
   * - 100 um channel, cap 30%
     - 48
   * - 80 um channel, cap 25%
     - 53 (9 to 25 over six seeds, by wire length)
   * - 100 um channel, cap 25%
     - 14

The 80 um channel with the 25% cap was kept, because a wider channel pushes
the capture rows into the end passages. The remaining overflow is one or two
tracks on about 50 gcell edges at macro corners and channel mouths, which the
detailed router clears. It stands in the pending list until a change removes
it.
