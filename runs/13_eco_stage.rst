.. ------------------------------------------------------------------
.. 13_eco_stage.rst   ECO stage between routing and finish
.. ------------------------------------------------------------------

=============================================
Run 13: ECO stage between routing and finish
=============================================

1. Stage
========

The checked repair round of ``flow/tmu/eco.tcl`` is now a stage of the
flow. It loads the routed database, extracts, and repairs only the checks
that fail (setup at slow, hold at slow and fast, slew, capacitance and
fanout). When nothing fails, the routed database and DEF are copied into
``eco/`` unchanged. The finish stage loads the ECO database and takes its
router DRC and antenna counts from the ECO summary.

The ECO stamp holds the route stamp followed by the checksums of the common
layout inputs and ``eco.tcl``, and the finish stamp holds the ECO stamp. A
new route or a changed ECO script therefore reruns both stages, and a new
date alone reruns nothing. After both scripts were touched, ``make finish``
returned in 0.3 s without running a stage.

``reports/changes.rpt`` opens with the failing checks before and after the
repair and the number of changes, followed by one line for each added,
removed, resized or moved cell and each added, removed, rerouted or
reshaped net. ``scripts/check_flow.py`` judges the ECO summary as a stage
between route and final. Before this change, an ECO summary with 3 unrouted
nets passed ``--through final``, because the stage was left out. It now
fails with ``FAIL flow.eco.unrouted_nets 3``, and an ECO database without
its summary fails with ``flow.eco.summary missing``.

2. Clean run
============

A copy of the current routed build (flow inputs of commit ``452ade3``) was
run with ``make finish`` on 4 threads and ``MAX_OVERFLOW=100``. Both stamps
changed, so the ECO and finish stages ran. The run took 34 s (ECO 7 s,
finish 7 s, the rest the GDS merge and the picture). The log reads
``eco: before, nothing fails`` and ``eco: no change``, and
``changes.rpt`` holds these lines:

.. code-block:: text

   before    nothing fails
   after     nothing fails
   changes   none, the routed database passes on unchanged

The results of the earlier build's finish stage and of this run are
compared in the following table (SHA-256, first and last eight digits).

.. list-table::
   :header-rows: 1

   * - File
     - Earlier build
     - This run
   * - ``eco/tmu.odb`` against ``route/tmu.odb``
     - ``9ba496c2...6b1fcc03``
     - ``9ba496c2...6b1fcc03``
   * - ``final/tmu.odb``
     - ``f25ea656...1edf6ff3``
     - ``f25ea656...1edf6ff3``
   * - ``final/tmu.def``
     - ``4932f19d...a76f54b4``
     - ``4932f19d...a76f54b4``
   * - ``final/tmu.v``
     - ``bb04e660...d9c963c7``
     - ``bb04e660...d9c963c7``
   * - ``final/tmu.spef``
     - ``d183cd0d...86513ed5``
     - ``d183cd0d...86513ed5``
   * - ``final/tmu.gds``
     - ``715d68f2...6c2d7160``
     - ``1eea03b0...0ed151ff``

The GDS files have the same size and differ only in the date fields of
their library and structure headers (1 BGNLIB and 276 BGNSTR records).
KLayout's ``strmcmp`` finds no difference between them. The final summary
is the same as before apart from its run time, with setup +0.274 ns at
slow, hold +0.131 ns at slow and +0.005 ns at fast, 116,017 cells, no
router violation and no antenna violation.

3. Injected faults
==================

Each fault was made in a scratch copy of the build folder by a script kept
outside the repository, which changed the master of a few cells in
``route/tmu.odb`` and wrote the database back. The copies' ``eco/`` and
``final/`` folders were removed first, since the stamps follow the inputs
and not the database, and ``make finish`` then ran on each copy.

- Fault A (hold): ``hold41348``, the delay cell on the worst hold path at
  fast (``u_rx_ingress.wr_data[16]`` to ``u_cap_bank2.u_macro/A_DIN[16]``),
  became ``sg13g2_buf_1`` instead of ``sg13g2_dlygate4sd2_1``. The two
  ``sg13g2_buf_16`` with the longest output wires (``rebuffer12844`` and
  ``rebuffer37305``, about 100 um each) became ``sg13g2_buf_1`` as well.
- Fault B (setup): ``rebuffer32978``, an ``sg13g2_buf_8`` on a core clock
  path in ``u_interp`` (``digits_q`` to ``tap_saved[0][10]``), became
  ``sg13g2_dlygate4sd3_1``.

The head of fault A's ``changes.rpt`` and one line of each kind are shown
below. The report holds 3,750 lines.

.. code-block:: text

   before    hold_slow -0.041, hold_fast -0.071
   after     nothing fails
   changes   3747
   cell  resized   rebuffer2714                             sg13g2_buf_2 -> sg13g2_buf_1
   cell  resized   rebuffer2719                             sg13g2_buf_2 -> sg13g2_dlygate4sd1_1
   cell  added     hold41789                                sg13g2_dlygate4sd3_1
   net   added     net35732
   net   reshaped  _000005_
   net   rerouted  _001456_

Fault B's ``changes.rpt`` is complete as follows:

.. code-block:: text

   before    setup_slow -0.327
   after     nothing fails
   changes   3
   cell  resized   rebuffer32978                            sg13g2_dlygate4sd3_1 -> sg13g2_buf_1
   net   rerouted  net22740
   net   rerouted  net30249

The figures before the ECO (its first extraction) and after it (the final
stage) are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route
     - A before
     - A after
     - B before
     - B after
   * - Setup WNS at slow (ns)
     - +0.274
     - +0.274
     - +0.277
     - -0.327
     - +0.177
   * - Hold WNS at slow (ns)
     - +0.131
     - -0.041
     - +0.399
     - +0.131
     - +0.131
   * - Hold WNS at fast (ns)
     - +0.005
     - -0.071
     - +0.135
     - +0.005
     - +0.005
   * - Electrical violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cells
     - 116,017
     - 116,017
     - 116,906
     - 116,017
     - 116,017
   * - Cell area (um2)
     - 1,630,331
     - n/a
     - 1,636,859
     - n/a
     - 1,630,315
   * - Added, resized cells
     - n/a
     - n/a
     - 889, 54
     - n/a
     - 0, 1
   * - Rerouted, reshaped nets
     - n/a
     - n/a
     - 1,685, 230
     - n/a
     - 2, 0
   * - Router DRC, antenna violations
     - 0, 0
     - n/a
     - 0, 0
     - n/a
     - 0, 0
   * - Run time of ``make finish``
     - n/a
     - n/a
     - 47 s
     - n/a
     - 42 s

Both faults were cleared in one round with no router violation. Note that
the hold repair works to its 0.10 ns margin on every endpoint and not only
on the failing ones. The routed layout has 43 endpoints below 0.10 ns of
hold slack at fast, and fault A's report shows a single failing path among
them. The round nevertheless added 889 cells (881 ``sg13g2_buf_1`` and 8
delay cells), raised the utilization from 62.9% to 63.1%, and moved the
wires of 230 nets that it did not touch. Any hold fault will bring all 43
endpoints into the repair. Fault B shows the other branch. Only setup was
repaired, hold stayed as routed, and the delay cell became ``sg13g2_buf_1``
rather than its original ``sg13g2_buf_8``, which leaves setup 97 ps below
the route's.

4. Flow check
=============

``make ci_flow`` with ``CI_FLOW_STAGE=finish`` had nothing left to run on
the clean copy (0.8 s), and ``make ci_flow_results`` passed in 0.5 s:

.. code-block:: text

   flow.eco                                 setup_wns_slow_ns 0.274, hold_wns_slow_ns 0.131, hold_wns_fast_ns 0.005, utilization_pct 62.9, cells 116017, overflow 10, router_drc 0
   flow.final                               setup_wns_slow_ns 0.274, hold_wns_slow_ns 0.131, hold_wns_fast_ns 0.005, utilization_pct 62.9, cells 116017, overflow 10, router_drc 0
   check_flow: stages floorplan pdn place cts grt route eco final: 0 failed, 1 pending

The pending row is the global route overflow of 10 tracks, which stays
listed at the final stage.

5. Not run
==========

No sign-off run was made on any of these layouts, and the fault layouts
were not kept. The electrical branch of the repair was not exercised,
because the two downsized ``sg13g2_buf_16`` stayed within every slew,
capacitance and fanout limit. In fault A the ECO's own extraction gave
setup +0.276 ns and the finish stage +0.277 ns on the same database, and
the 1 ps difference was not traced.
