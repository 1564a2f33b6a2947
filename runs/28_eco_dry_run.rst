.. ------------------------------------------------------------------
.. 28_eco_dry_run.rst   ECO dry run on the spare cells of release 1.2
.. ------------------------------------------------------------------

=======================================
Run 28: ECO dry run on the spare cells
=======================================

1. Run
======

The dry run of ``tests/eco`` (the changes, files and gates are described in
``tests/eco/README.rst``) was built and judged on a fresh clone of commit
``6a1be8f`` with an empty build folder. ``make eco-signoff THREADS=4``
built the release layout through the finish stage, synthesized the patched
RTL, ran the metal-only stage ``flow/tmu/spare_eco.tcl`` on the finished
release database, wrote the variant's final database, DEF, netlist,
parasitics and GDS into ``build/tmu_eco``, and ran the whole sign-off command with
``signoff/tmu_eco.toml``. The target took 4,130 s (68.8 min) and ended in
the verdict below.

.. code-block:: text

   SIGNOFF FAIL tmu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tmu_eco: run once with --record, and commit it

Every check but ``record`` passed. The command then ran again on the same
build folder with ``--record`` and six threads, to write the variant's row
of figures:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0158e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6591e+06 wire_length_um=6.1651e+06 power_mw=143.73
            period_ns=6.45 setup_slack_ns=0.23607 hold_slack_ns=0.12282 timed_endpoints=47808
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

That run took 2,906 s (48.4 min) with a peak of 10.7 GB. Every check
passed, drc last after 2,890 s, and its figures are committed as the
``tmu_eco`` rows of ``runs/signoff.csv``. The record check has nothing to
judge in the run that writes the record. The checks of the patched design
read as follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         base_layers  0 changes
         pins         0 changes
         pin_order    0 changes
         outline      0 changes
         (cells added 0, removed 0, resized 0, moved 0; nets rerouted 56)
   PASS  equiv        6 of 6 items passed
         9323 of 9323 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
         9319 of 9319 registers' next states proved equal to the RTL
   PASS  bench        16 of 16 items passed (the patched bench and model, 12 runs)

``equiv`` proves the layout's netlist, with the 26 spares wired in and the
other 2,230 still tied, equal to the patched RTL's synthesized netlist
(101,581 cells, 9,323 registers, the new ``u_regs.lag_sat_seen`` among
them), and ``rtl`` proves that netlist equal to the patched RTL.

Last, ``make eco-signoff THREADS=4`` ran again on a fresh clone of the
release commit ``bfa3566``, which holds those rows, with an empty build
folder. It rebuilt the release layout and the variant, whose layer report
equals the one in section 4, and ran the whole command, the record check
now comparing the figures. It ended with exit status 0 after 3,871 s
(64.5 min) and a peak of 10.1 GB:

.. code-block:: text

   SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults

2. Checks left out
==================

- ``rebuilt``: the configuration lists no ``[[rebuilt]]`` view, because the
  dry run's layout is not released and has no committed views.
- ``levels`` and ``faults``: not applicable, as for the release (no
  hardened block, no listed fault).
- ``record``: failed in the first run for want of a row, had nothing to
  judge in the run that wrote the row, and passed in the last run
  (section 1).

3. Metal-only stage
===================

The stage read the finished release database and mapped the 26 gates of
``tests/eco/patch.tcl`` onto the nearest free spare of each cell, 21 to
169 um from the gate's aim, the mean place of the block's nets that the gate
joins. It used the spares below, from eight groups in the south band
(``spare_g015`` to ``spare_g017`` and ``spare_g042`` to ``spare_g046``,
between x = 1,245 and 1,599 um and y = 36 and 301 um).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Spare cell
     - Used
     - Gates
   * - ``sg13g2_nor2_1``
     - 10
     - address decode, read strobe, sticky bit, ``level_or``
   * - ``sg13g2_nand2_1``
     - 5
     - address decode, read data bit 5, sticky bit
   * - ``sg13g2_inv_2``
     - 8
     - polarity, the reset's constant 1 (``tie_high``), ``level_or_p``
   * - ``sg13g2_a21oi_1``
     - 1
     - read data bit 5
   * - ``sg13g2_mux2_1``
     - 1
     - read data bit 5
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``u_regs.lag_sat_seen`` on ``spare_g043_flop``, clocked from the
       nearest leaf of the core clock tree (``clknet_leaf_195_clk``) and reset
       from ``core_rst_n``

It moved three pins of existing cells to new nets: the D inputs of
``u_regs.acc_rdata[4]`` and ``[5]``, and the input ``A2`` of ``_113368_`` in
the cone of ``u_result.res_data[62]``, whose new OR of ``level_sat`` and
``lag_sat`` is change c (gates ``level_or`` and ``level_or_p``). The stage
destroyed the wires of the 56 nets whose pins changed (26 new nets, 16
nets of the block, 13 tie nets of the spares whose inputs were taken and
the clock leaf net), routed them incrementally and detailed-routed them with 0 violations, and
found 0 cells that differ from the start database. Its report
(``build/tmu_eco/eco/reports/changes.rpt``) ends:

.. code-block:: text

   slack setup_slow      0.238 ->    0.237 ns
   slack hold_slow       0.405 ->    0.405 ns
   slack hold_fast       0.131 ->    0.131 ns
   longest new net  eco_id_read, 281.5 um
   cells changed    0

The stage's own run time, from reading the database to writing it, was
12 s on four threads (the flow's ``runtime_s``); with the variant's finish
stage, GDS merge and picture, ``make eco-layout`` took about 40 s by the
times of its files.

4. Layers changed
=================

``scripts/eco_layers.py`` compares the routing of every net and the special
nets between the start DEF (``build/tmu/final/tmu.def``) and the variant's
(``build/tmu_eco/final/tmu.def``). Its report
(``build/tmu_eco/eco/reports/layers.rpt``, written by ``make eco-layout``)
reads:

.. code-block:: text

   nets: 117335 in the changed layout, 56 with changed routing, 26 new, 0 gone
   special nets with changed routing: 0

   layer       wire added um  wire removed um  vias added  vias removed  patches +/-
   Via1                 0.00             0.00          80            56     0/0
   Metal2             410.76           162.90           0             0    37/36
   Via2                 0.00             0.00         118            70     0/0
   Metal3            1023.62           459.85           0             0    13/2
   Via3                 0.00             0.00          63             7     0/0
   Metal4            2182.32           320.40           0             0     6/1
   Via4                 0.00             0.00          62             7     0/0
   Metal5            2136.00           755.64           0             0     0/0

   layers changed: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5

The change added 5,753 um of wire and 323 vias and removed 1,699 um and 140
vias, on Via1 to Metal5. No Metal1 wire, contact, supply net or TopMetal1
shape changed; the frozen check holds the base layers. Both the script and
the stage count 56 nets. Fed a copy of the variant's DEF with an unreadable token in one net's
routing, it stopped with ``eco_layers: FAIL, ... net _000001_: cannot read
'12x'`` and exit status 1.

5. Timing
=========

The worst slack of each mode and corner of the changed layout is listed
below with the release layout's (run 29), from sign-off's reports over all
path groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release (ns)
     - Setup, dry run (ns)
     - Hold, release (ns)
     - Hold, dry run (ns)
   * - ``func``
     - slow
     - +0.2357
     - +0.2361
     - +0.4009
     - +0.4009
   * - ``func``
     - typical
     - +1.6890
     - +1.6896
     - +0.2353
     - +0.2353
   * - ``func``
     - fast
     - +2.3768
     - +2.3772
     - +0.1228
     - +0.1228
   * - ``shift``
     - slow
     - +5.3891
     - +5.3890
     - +0.4009
     - +0.4009
   * - ``shift``
     - typical
     - +5.8161
     - +5.8154
     - +0.2353
     - +0.2353
   * - ``shift``
     - fast
     - +6.0388
     - +6.0387
     - +0.1228
     - +0.1228

The change cost no worst slack: setup moved by less than 1 ps either way
and hold not at all, and every check of the slack, corners and electrical
groups passed. The flow's own timer read setup at slow from +0.238 to
+0.237 ns. The slack of the changed paths themselves was not listed apart;
none of them is among the 15 setup and 10 hold paths that each mode's and
corner's reports list.

6. Guard of the stage
=====================

The stage stops when a cell differs from the start database. A copy of the
stage that moved ``spare_g000_nand0`` by 0.48 um before that check, run on
the same start database into a scratch folder, stopped with:

.. code-block:: text

   Error: spare_eco_probe.tcl, 378 eco: 1 cells differ from the start database

7. Later fix
============

After these runs, the dry run's database was found to hold 13 tie nets of
the spares whose inputs the change took (551 of the 564 tie nets) without
their ``dont_touch`` mark: the stage lifted it to disconnect a pin and did
not set it again. Commit ``278fb3b`` sets it again; on the rebuilt dry run
all 564 tie nets keep the mark and the final DEF equals this run's byte for
byte. The DEF holds no such mark.

The whole ``make eco-signoff THREADS=4`` was then run again on a fresh
clone of commit ``e2d1908``, which holds that fix and the shared snapshot
script of ``7f13f98``, with an empty build folder and beside another run of
eight threads. It rebuilt the release layout and the variant, both final
DEFs equal to this run's byte for byte, and the layer report equal to
section 4. It ended with exit status 0 after 3,472 s (57.9 min):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 377 s
   SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` again read 0 changes in ``base_layers``, ``pins``, ``pin_order``
and ``outline``, 0 cells added, removed, resized or moved, and 56 nets
rerouted.

8. Power corner
===============

After release 1.2 the dry run's configuration, as the release's, judges
power and the static drop at the slow corner (run 38). Its recorded power
was written again by the command's power check alone with ``--record``
(``6f9fb29``: 119.71 mW), and the whole ``make eco-signoff THREADS=8`` ran on
a clone of that commit, on a build folder whose release layout and variant
had been built from the commit before, with the same stage inputs. It
ended with exit status 0 after 52.9 min:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 409 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` read 0 changes again, the final DEF equals this run's, and the
drop at the slow corner is 2.99 mV (0.28%), as the release's.

9. Not checked
==============

The variant's timing views were not written or checked, since its layout
is not released. The patched bench, model and RTL change nothing of the
release, whose own bench and sign-off runs are runs 29 to 31.
