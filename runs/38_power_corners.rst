.. ------------------------------------------------------------------
.. 38_power_corners.rst   power and drop at the slow and fast corners
.. ------------------------------------------------------------------

==========================================================
Run 38: Power and static drop at the slow and fast corners
==========================================================

The specification's targets stand at the slow corner (1.08 V, 125 C), but
the sign-off command judged power and the static drop at its default, the
typical corner, and the current-density check read the typical currents.
Commit ``8d66094`` sets the command's power corner to ``slow_1p08V_125C``
through the variable ``power_corner`` of ``signoff/tmu.toml``. ``make
signoff`` then also runs the command's power and drop checks alone with
``-D power_corner=fast_1p32V_m40C`` into ``build/signoff/tmu_fast``
(``make power-fast``), since the fast corner draws the largest currents,
and the current-density check judges the current files of both runs.
Neither the layout nor the RTL changes.

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of ``8d66094`` with an empty
build folder. It took 61.2 min, more than run 37's 44.8 min, because other
runs shared the machine's cores. The final DEF, the LEF and the ``func``
models equal the release's byte for byte. The command's last lines were:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 119.7, recorded as 143.72 (within 2.87)
   SIGNOFF FAIL tmu (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every other check passed, the lock check among them. The record check
compares the run's figures with ``runs/signoff.csv``, which held the
typical corner's power. The figure was written again by the command
itself, from its power check alone on the same layout (``signoff run
signoff/tmu.toml --only power,record --record``), and committed in
``fae71e5``: ``tmu,power_mw,119.702``. A whole run after that commit must
show the record check passing; run 41 is that run.

The project's checks all passed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   SIGNOFF PARTIAL tmu (not signed off): 2 passed; not run: lock, design, ...
   current_density: worst 32.4% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   current_density: worst 37.0% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: PASS
   check_floorplan: 0 failed, 0 pending

The partial verdict is that of ``make power-fast``, whose power and drop
checks passed; the target fails unless both print PASS. Given a corner
that the kit does not have, the command stops with ``power.corner must be
one of slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C``, and the target
fails. The current-density check fails on a missing current file.

2. Figures
==========

The following table gives the workload's power, the worst static drop of
each rail and the largest share of a DC current limit with the glitch
factor of 2.17, at each corner. The typical corner's figures come from run
30 on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow, 1.08 V, 125 C
     - Typical, 1.2 V, 25 C
     - Fast, 1.32 V, -40 C
   * - Power on the workload
     - 119.7 mW
     - 143.7 mW
     - 178.2 mW
   * - Drop on ``VDD``
     - 2.73 mV, 0.25%
     - 2.94 mV, 0.25%
     - 3.22 mV, 0.24%
   * - Drop on ``VSS``
     - 2.99 mV, 0.28%
     - 3.18 mV, 0.26%
     - 3.41 mV, 0.26%
   * - Current density, share of the limit
     - 32.4%
     - 34.2%
     - 37.0%

The drop as a share of the supply is largest at the slow corner (0.28% on
``VSS`` against a limit of 3%), where the supply is lowest. The currents
are largest at the fast corner, where the cells switch at 1.32 V, so the
current density is judged there too. At every corner the worst drop and
the worst current stand at the same places: the drop in the centre of the
compute band on ``VDD`` and at ``clkbuf_4_0__f_clk`` on ``VSS``, the
current on a Metal1 rail cut at (2,039, 1,289) um.

3. Not checked
==============

The activity has no cell delays at any corner. The glitch factor is
applied to the current density and not to the command's power and drop.
The typical corner was not run again here.
