.. ------------------------------------------------------------------
.. 32_chip_route_trial.rst   a chip's route around and over the abstract
.. ------------------------------------------------------------------

=============================================
Run 32: Chip route trial over the abstract
=============================================

1. What ran
===========

``make chip-trial`` ran ``tests/chip/route_trial.tcl`` in the layout tool on
the committed abstract ``views/tmu.lef`` of release 1.2, first at commit
``b944a2e`` and, with the antenna part of section 4, at ``234dfb5``. The script builds a top of the abstract alone: a die of
2,664.00 um by 1,754.34 um with the block in the middle, its origin at
(100.32, 100.38) um, on the chip's track grid. Each of the 349 signal pins
gets a net to a top pin on the same die edge, 0.30 um by 1.00 um on Metal4.
The top pins spread evenly along the edge in the pins' order (every 8.38 um
on the south edge and every 44.79 um on the north), so most nets turn in the
margin and reach the block's pin through a via from Metal3 or Metal5. Eight
feed-through nets join a TopMetal2 pin on the west edge to one on the east,
between the chip's straps. The chip's grid is one pair of 4 um TopMetal2
straps every 100 um, and a macro grid over the block with ``add_pdn_connect``
between TopMetal1 and TopMetal2 alone. The trial routes globally and in
detail on Metal2 to TopMetal2.

2. Result
=========

.. code-block:: text

   route_trial: 55 pins on the north edge, top pins every 44.79 um
   route_trial: 294 pins on the south edge, top pins every 8.38 um
   route_trial: 130 TopMetal1 straps of the block, 0 without a TopVia2 cut of their net, fewest cuts on one strap 30
   route_trial: 349 pin nets and 8 feed-throughs; 0 unrouted; 0 overflow; 0 router violations; 0 feed-throughs off TopMetal2; 0 of 130 straps unjoined; longest pin net ring_clk 1194.4 um
   route_trial: 0 antenna violations; 257 of 257 block inputs read; worst cumulative area ratio 99.7% of its limit
   route_trial: PASS

The antenna line was added after run 34, whose trial printed the others
alike.

Six feed-throughs have 2,663.24 um of TopMetal2 and nothing else; two have
2,667.24 um and a 4 um piece of TopMetal1 in the margin. The target
took 0.5 s on eight threads, the detailed route 0.17 s.

3. The track grid
=================

The first version of the script put the block at (100, 100) um, 0.16 um
off the chip's 0.48 um Metal4 grid. The router then left one spacing
violation at ``clk``: its track at x = 1,333.92 um missed the pin's
centre at 1,333.60 um, so it reached the pin with a short Metal4 jog,
which came 0.18 um from an obstruction beside the pin (the block's own
``clk`` via to Metal5, at y = 1,552.58 to 1,552.84 um in the block), where
Metal4 needs 0.21 um. The pins' centres stand at multiples of 0.48 um from
the block's origin, so the script now places the origin on the grid, and
``CHIP_TRIAL_SHIFT`` moves it across. The outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Origin across
     - Router violations
     - Target
   * - 100.32 um, on the grid
     - 0
     - PASS
   * - 100.48 um, 0.16 um off
     - 3
     - FAIL
   * - 100.56 um, 0.24 um off
     - 0
     - PASS

The integration notes, section 2, ask for an origin on the grid.

4. Antennas
===========

After routing, the trial runs the antenna check, which adds the chip's
wires to each block pin's antenna data from the LEF. It found no violation
and read all 257 block inputs. The worst was ``rx_ts[17]``, at 199.45 of the
cumulative area limit of 200 on Metal5 (99.7%), with 135 um of Metal5, 100
um of Metal4 and 117 um of Metal3 on its net; 16 inputs stood above 97%.
250 of the 257 inputs have no diode inside the block (gates of 0.11 to
1.93 um2), and ``ring_clk``'s own cumulative ratio at Metal5 is 195.9 of
200. The trial fails on an antenna violation or on a block input that the
check does not read.

5. Damaged abstracts
====================

Two damaged copies of the LEF were given to the trial and to the LEF part
of ``scripts/check_views.py``. Neither copy was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Damage
     - Route trial
     - Views check
   * - an obstruction on TopMetal2 over the whole block
     - FAIL (the grid stops with PDN-0006: TopMetal1 blocked)
     - FAIL (``TopMetal2 free``: 1 shape)
   * - an obstruction on Metal4 over the whole ``clk`` pin
     - PASS
     - FAIL (``pin access``: ``clk`` covered)
   * - ``rx_ts[17]``'s gate area cut from 0.1807 to 0.0001 um2
     - FAIL (1 antenna violation, 3,416% of the limit)
     - not run

The router reached the buried pin through the obstruction, so the trial does
not catch a pin covered by the abstract; the views check does, and both run
in CI. A gate area cut to 0.02 um2 gave no violation: the net was
routed otherwise (less Metal5) and its worst ratio read 34% of the limit.
Run 35 traced why: the router cures antenna violations at the end of
detailed routing, and routed that net again on other layers. The trial's
antenna figures are therefore those of a cured route; without the cure, 164
of the 257 inputs break the rule (``runs/35_traces_1_2.rst``, section 1).

6. Not checked
==============

The trial judges no timing or kit DRC deck across the boundary, its antenna
figures are those of its own wires, it merges no GDS, and it routes to top
pins on a bare die rather than to the front end's or the ring's own pins.
