.. ------------------------------------------------------------------
.. release.rst   release 1.0 of the tmu macro
.. ------------------------------------------------------------------

========================
guaviare-tmu Release 1.0
========================

1 Release
=========

Release 1.0 delivers guaviare-tmu, the time-of-flight correlator and peak
interpolator, as the flat hard macro ``tmu`` in IHP SG13G2. The block runs at
155 MHz with four lanes, holds 114,984 placed cells and eight single-port
SRAMs, and fits the frozen die of 2,463.36 um by 1,553.58 um.

The layout of the release is that of commit ``adb51bd``, whose full
sign-off run from a clean checkout (the run record "Run 20: Full sign-off of
the closed layout") ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The release is commit ``7edff43``, which changes documents only against
``adb51bd``. Its release run from a clean checkout, with the release bars
under which nothing may stand open (the run record "Run 21: Release run"),
ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off. The project's own flow
target of zero global route overflow is not met, and stands open (section 5).

2 Contents
==========

The repository holds the whole implementation, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Content
   * - ``rtl/``
     - RTL, one module per file, with ``LANES`` at 4 in ``tmu_pkg``
   * - ``model/``, ``tb/``
     - reference model and self-checking testbench
   * - ``constraints/``
     - constraints of the modes ``func`` and ``shift``, of the layout flow
       and of the timing views
   * - ``flow/tmu/``
     - floorplan, pins, power grid, scan, placement, clock tree, routing,
       ECO, finish and view scripts
   * - ``tools/``
     - synthesis script and the commands of each tool, with their versions
   * - ``signoff/``
     - sign-off configuration, limits and the list of open items
   * - ``doc/``
     - specification, interface, integration notes, design review and this
       note
   * - ``runs/``
     - table of the runs and a record of each run that decided something
   * - ``views/``
     - committed LEF and Liberty views, and the wrapper constraints at the
       macro's pins

3 Views
=======

The views for chip integration are the GDS, the LEF, the slow and fast
Liberty models, the netlist, the SPEF of each corner and the SDC of each
mode. Their content and the rules for using them are given in the
guaviare-tmu Integration Notes, section 9. The LEF and the Liberty models are
committed under ``views/``, and the sign-off run holds them equal to the ones
built from the layout. The rest are build products, which the commands below
rebuild from a checkout on a machine with the tools named in the README.

.. code-block:: text

   make finish        # synthesis to the finished layout, ECO round included
   make views         # views in build/tmu/views
   make check-views   # LEF and models against the routed block
   make signoff       # views, sign-off command and the project's own checks

4 Results
=========

The main figures of the released layout, from run 20, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup slack, ``func``, slow corner
     - +0.273 ns
   * - Hold slack, both modes, fast corner
     - +0.083 ns
   * - ``scan_en`` setup slack in ``shift``, slow corner
     - +25.929 ns
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
   * - Power on the workload, typical corner
     - 141.6 mW
   * - Static IR drop, VDD and VSS, typical corner
     - 8.62 mV, 7.72 mV
   * - Search of 512 lags over 512 samples
     - 8,371 cycles
   * - Timing models against the block
     - at most 14 ps optimistic

5 Known limitations
===================

The following limitations are known at this release.

- The global route overflows by 15 tracks on 14 gcell edges, one or two
  tracks each, in the compute band's strap columns, at the east passage's
  corner and at the south channel's mouth. Fifteen floorplan, grid and
  placement changes judged at global route brought it from 15 to 37 tracks
  down to 1 to 15 between netlists, but not to zero. The detailed router clears it with no
  violation, and it stays on the list of open items.
- The ``shift`` mode has no timing model.
- Four mutants survive, each because no port can show it. Directed cases
  aimed at two of them (7 and 109) pass on the RTL and do not kill them.
- The CAL_FULL case runs outside CI, by ``make cal-full``, because it takes
  longer than the bench's time limit.
- Power and IR drop were judged at the typical corner only, with activity
  from a run without cell delays, so glitch power is not counted.
- No route of the chip over the abstract was tried.
- The release run left out the kit's extra DRC rules, which run 20 ran on the
  same layout without a finding.
- The worst DC current density is 94.6% of the technology LEF's limit, on a
  VSS Metal1 rail.
