.. ------------------------------------------------------------------
.. 16_handoff_views.rst   hand-off views that pass their own check
.. ------------------------------------------------------------------

=======================================
Run 16: Hand-off views fit for hand-off
=======================================

1. Starting point
=================

``make views`` and ``make check-views`` were run on a copy of the layout of
commit ``452ade3`` with four threads. Before any change the check failed
with the same 30 misses as run 11 (worst +99 ps at slow setup), and the
obstructions covered 67.70% (Metal5) to 93.74% (Metal1) of the core.

2. Timing models
================

The model writer was first run twice on the same session, once with the
functional 5% derates and once with every derate at 1.0. The setup, hold,
pulse width and period checks differ between the two files, by about
0.1 ns on a sample input at slow. The clock to output arcs and the clock
tree arcs are equal to the last digit, and the arc of ``res_data[2]`` stays
at 3.222 ns even with derates of 0.5 and 2.0. The writer therefore derates
the checks and leaves every delay arc plain.

The old wrapper made up for the delay arcs by derating the macro instance,
and that part agreed with the block. The input optimism of run 11 had
another cause. The block's port budgets count from a reference register,
whose late arrival launches an input for setup and whose early arrival
launches it for hold. The wrapper counted both from the mean arrival, which
lies 0.086 ns from either at slow (1.627 and 1.799 ns against 1.713 ns),
and that difference was the optimism.

The views are now written as follows:

- ``constraints/tmu_views.sdc`` keeps the design-wide derates that the
  functional constraints set and stops on any derate of only some
  transitions, paths or objects.
- ``flow/tmu/views.tcl`` scales the clock to output and clock tree tables
  of the written model, the late ones by 1.05 and the early ones (the timing
  groups with an ``sdf_cond``) by 0.95. Cells and wires take the same factor
  and slews take none, so each scaled arc equals the derated sum exactly.
- The block run of ``scripts/view_timing.tcl`` records the early and late
  arrival of the reference register. The wrapper constraints count inputs
  from the late arrival for setup and the early one for hold, and outputs
  from the early arrival for setup and the late one for hold, as the block
  does.
- The wrapper derates its own cells and wires by 5% and sets the macro
  instance to 1.0.

Every arc of both models now carries the 5% derates, so the chip must not
derate the macro instance again.

3. Model against the block
==========================

The table below gives model slack less block slack in ns, worst path of
each port group. A positive figure is optimism of the model.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Sample inputs
     - +0.014
     - -0.015
     - +0.009
     - -0.011
   * - Handshake inputs
     - +0.011
     - -0.015
     - +0.007
     - -0.011
   * - Handshake outputs
     - -0.045
     - -0.012
     - -0.021
     - -0.000
   * - Result bus
     - -0.154
     - -0.012
     - -0.037
     - -0.000
   * - Core reset
     - +0.012
     - -0.014
     - +0.008
     - -0.009
   * - Ring inputs
     - +0.011
     - -0.013
     - +0.007
     - -0.009
   * - Ring outputs
     - -0.077
     - -0.043
     - -0.031
     - -0.009
   * - Scan inputs
     - +0.009
     - -0.013
     - +0.007
     - -0.009
   * - Scan outputs
     - -0.043
     - -0.012
     - -0.021
     - -0.001

The worst optimism is +14 ps, at slow setup of the sample inputs. About
10 ps of it is the clock port's driver, which the wrapper times at 0.061 ns
and the block at 0.051 ns on the early clock.

The output groups are pessimistic at slow setup, by up to 0.154 ns on the
result bus. The flat block credits clock reconvergence pessimism between the
launching register and the reference register, which share most of the
clock tree (0.137 ns on ``res_data[2]``, whose register parts from the
reference register only at the last two levels, and 0.058 ns on
``ring_out_data[7]``). A model can carry no such credit, and in the chip the
front end's registers share none of the block's tree, so the model's figure
is the one the chip will see. The rest, 17 to 19 ps, is mostly the clock
port's driver (0.067 ns in the wrapper against 0.056 ns in the block on the
late clock of ``res_data[2]``).

The summary below compares the worst optimism of each check before and after.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 method
     - This run
   * - Slow setup
     - +99 ps
     - +14 ps
   * - Slow hold
     - +74 ps
     - -12 ps
   * - Fast setup
     - +44 ps
     - +9 ps
   * - Fast hold
     - +35 ps
     - -0 ps

4. Abstract
===========

The abstract is written with ``-edge_detail`` set to the depth of the
deepest signal pin, which ``views.tcl`` reads from the database (1 um here).
Every occupied layer is closed over the die except that band, where the
shapes are kept as drawn. A whole-layer cover was tried first and put an
obstruction over every pin, which the new pin access item fails (349 pins
covered). The check now measures cover over the die inside the pin band,
not over the core, and gives the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Size
     - 2,463.36 um by 1,553.58 um, as frozen
   * - South edge
     - 294 of 294 pins on Metal4 at y = 0, in the pin script's order
   * - North edge
     - 55 of 55 pins on Metal4 at y = 1,553.58, in the pin script's order
   * - Other signal pins
     - none (349 signal pins)
   * - Pin access
     - every signal pin free at the die edge over at least 70% of its shape
   * - Obstruction, Metal1 to Metal5
     - 100.00% of the die inside the 1 um pin band, on each layer
   * - Obstruction, TopMetal1
     - 100.0% inside the pin band, straps included
   * - Supply pins
     - ``VDD`` 33 and ``VSS`` 32 TopMetal1 straps at a pitch of 74.45 um
   * - TopMetal2
     - no shape

5. Constraints and committed views
==================================

``views.tcl`` writes the constraints of each mode in a session of its own,
``tmu_func.sdc`` and ``tmu_shift.sdc`` in the views folder, in place of the
single ``tmu.sdc``. Every written view now opens with the project's banner
in place of the writer's own line. The LEF and both Liberty files are
committed in ``views/`` and listed under ``[[rebuilt]]`` in the sign-off
configuration, which ``signoff validate`` accepts. A second ``make views``
rebuilt all three byte for byte.

6. Runs and checks
==================

``make views`` took 14 s and ``make check-views`` 4 s. The check ends as
follows::

    PASS  slow setup models      worst optimism +14 ps
    PASS  slow hold models       worst optimism -12 ps
    PASS  fast setup models      worst optimism +9 ps
    PASS  fast hold models       worst optimism -0 ps
    check_views: PASS, 0 failed

It was seen to fail on two bad inputs. With the largest Metal3 obstruction
removed from the LEF it reports ``FAIL  obstruction Metal3  74.32% inside
the 1 um pin band``. With the writer's own slow model, whose delay arcs are
not derated, the output groups read up to 146 ps optimistic and the check
fails with 9 misses.

7. Not checked
==============

The sign-off command's ``rebuilt`` check was not run, and it needs ``make
views`` on the build folder that sign-off reads. No chip-level route or grid
connection was tried on the abstract, so access to the TopMetal1 straps under
the TopMetal1 obstruction is not shown. The shift mode still has no timing
model, and the models were compared with the block in the functional mode
only.

8. On the released layout
=========================

The layout changed twice after this run (run 18 and the clock tap fix). On
the layout of commit ``adb51bd`` the writer kept three pins' own wires as
obstructions over most of the pin, and ``make check-views`` failed with
``FAIL pin access, 3 pins covered, first ['ref_ts[38]', 'ring_out_valid',
'scan_out[4]']``. The abstract now cuts every signal pin's shape out of the
obstructions on its layer. ``make check-views`` on that layout then ended:

.. code-block:: text

   PASS  pin access             every signal pin free at the edge, at least 100% of its shape
   PASS  obstruction Metal1     100.00% inside the 1 um pin band
   PASS  obstruction Metal5     100.00% inside the 1 um pin band
   PASS  TopMetal2 free         0 shapes
   PASS  slow setup models      worst optimism +14 ps
   PASS  slow hold models       worst optimism -9 ps
   PASS  fast setup models      worst optimism +10 ps
   PASS  fast hold models       worst optimism -0 ps
   check_views: PASS, 0 failed

The per-group differences of this layout are given in the guaviare-tmu
Integration Notes, section 9. The committed views are those of this layout,
and run 20's ``rebuilt`` check held them to the ones it built.
