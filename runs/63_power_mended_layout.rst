.. ------------------------------------------------------------------
.. 63_power_mended_layout.rst   power of the mended layout
.. ------------------------------------------------------------------

=====================================================
Run 63: Power of the layout with the mended ring node
=====================================================

The targets of ``mk/power.mk`` ran in a checkout of commit ``58d2f1c`` on
the layout of run 61 (final DEF MD5 ``44d67bddc28df132618695264ee5c5d7``,
commit ``2c43bd7``'s flow, which ``58d2f1c`` leaves unchanged) with the
sign-off command's extraction of the typical and slow corners from run 61,
as the baseline of run 53 used it:

.. code-block:: text

   make -j3 power POWER_SIM_THREADS=2 POWER_THREADS=2 POWER_DIR=<own folder> \
        POWER_SPEF_TYP=<run 61>/typ_1p20V_25C.spef POWER_SPEF_SLOW=<run 61>/slow_1p08V_125C.spef

It took 1,807 s. The bench found the window as in run 53 (``search 3,
cycles 19107 to 27478``), and the timed runs reported no timing check
violation. The table below compares the block with release 1.3's baseline
of run 53 and with the layout before the ring node's mend (run 58, which
used the flow's own extraction), in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Figure
     - Release 1.3 (run 53)
     - Run 58
     - Run 63
     - Against 1.3
   * - Workload, with delays, typical
     - 182.06
     - 150.96
     - 150.79
     - -17.2%
   * - Workload, with delays, slow
     - 152.01
     - 126.16
     - 125.87
     - -17.2%
   * - Workload, without delays, typical
     - 141.50
     - 109.53
     - 108.89
     - -23.0%
   * - Workload, without delays, slow
     - 118.38
     - 91.79
     - 91.17
     - -23.0%
   * - Idle, typical
     - 19.60
     - 2.99
     - 3.07
     - -84.3%
   * - Idle, slow
     - 15.90
     - 2.54
     - 2.61
     - -83.6%
   * - Energy per search, with delays, typical (uJ)
     - 9.830
     - 8.151
     - 8.141
     - -17.2%
   * - Energy per search, with delays, slow (uJ)
     - 8.208
     - 6.812
     - 6.796
     - -17.2%

By group, the workload with delays at typical reads SRAMs 22.53, clock
network 13.64, registers 36.25, repair buffers 13.20 and logic 65.17 mW
(release 1.3: 44.43, 18.20, 43.24, 12.55 and 63.63). The repair group is
1.0 mW above run 58's: the repair round of run 61's layout added 732 hold
buffers. In idle the clock network draws 2.19 mW and the registers
0.65 mW.

The lanes' nets toggle 2.172 times as often with routed delays as without
(1.637 weighted by capacitance), against 2.141 on run 58's layout and the
factor 2.17 that the current-density check applies. The stages with the
highest factors are compressor levels 2 and 3 (4.3 and 5.5).

Not measured here: the fast corner of the workload with delays, and the
address toggles of disabled capture banks that run 58 reported, whose
cause is still not traced.
