.. ------------------------------------------------------------------
.. 45_eco_dry_run_1_3.rst   the metal-only dry run on release 1.3's layout
.. ------------------------------------------------------------------

================================================
Run 45: ECO dry run on release 1.3's layout
================================================

The dry run of a metal-only fix (``tests/eco/README.rst``; run 28 on
release 1.2's layout) was made again on the routed layout of release 1.3,
with the patches of the RTL, the model and the bench unchanged but for the
bench patch's rebase in ``ed69267``.

1. Run
======

On a fresh clone of commit ``adbc614`` with an empty build folder and five
threads, ``make finish``, then ``make eco-synth eco-layout``, then ``signoff
run signoff/tmu_eco.toml -j 5 --record``, the commands of ``make
eco-signoff`` with the record written (its ``tmu_eco`` rows were committed
in ``cd89ddc``). Run 44 shared the machine. The whole took 4,158 s (69.3
min) and ended with:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0248e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6582e+06 wire_length_um=6.1871e+06 power_mw=118.59
            period_ns=6.45 setup_slack_ns=0.18717 hold_slack_ns=0.11908 timed_endpoints=47833
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``rebuilt`` has nothing to judge, since the dry run's layout writes no
committed view, and ``record`` nothing in a run that writes the record. The
``frozen`` check, against release 1.3's final DEF of the same clone:

.. code-block:: text

   base_layers  0 changes
   pins         0 changes
   pin_order    0 changes
   outline      0 changes

``equiv`` proved the changed layout's netlist equal to the patched RTL's
synthesized netlist: 76 of 76 outputs and 9,328 of 9,328 registers, one
more than the release (the sticky copy of LAG_SAT).

2. The change
=============

The metal-only stage mapped the three changes onto 26 spares, as in run 28:
the identity register's revision field, the sticky copy of LAG_SAT in the
status register with its clear on the snapshot command, and the change of
the result path near the south edge. It used spares of groups 015, 042
to 046 and 063 to 066, in the south band (``build/tmu_eco/eco/reports/
changes.rpt``):

.. code-block:: text

   nets: 117091 in the changed layout, 59 with changed routing, 26 new, 0 gone
   slack setup_slow      0.185 ->    0.185 ns
   slack hold_slow       0.407 ->    0.407 ns
   slack hold_fast       0.104 ->    0.103 ns
   longest new net  eco_snapshot_n, 358.4 um
   cells changed    0

The slack lines are the flow's own timer; sign-off read +0.187 ns of setup
and +0.119 ns of hold in both the release and the dry run, so the change
cost no slack at sign-off. The stage's own run time, from reading the
database to writing it, was 15 s on five threads (the flow's
``runtime_s``). The layers report:

.. code-block:: text

   layer       wire added um  wire removed um  vias added  vias removed
   Via1                 0.00             0.00          81            57
   Metal2             478.74           172.26           0             0
   Via2                 0.00             0.00         137            80
   Metal3            1004.35           352.14           0             0
   Via3                 0.00             0.00          68            13
   Metal4            2257.02           406.80           0             0
   Via4                 0.00             0.00          67             9
   Metal5            3057.24           917.52           0             0
   layers changed: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

No base layer and no special net changed. Against run 28, the longest new
net grew from 281.5 um to 358.4 um, since the spares nearest the changed
registers lie farther from them on the new placement.
