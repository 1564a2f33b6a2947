.. ------------------------------------------------------------------
.. 01_trial_synthesis.rst   first synthesis and the lane count
.. ------------------------------------------------------------------

================================
Run 01: Trial synthesis at size
================================

The whole RTL was synthesized at full size with four lanes, from the commit
that first held it (``98228e7``), to set ``LANES`` before any layout. The
netlist was mapped to the slow-corner cells with the technology LEF and the
registers kept one to one with the RTL.

The counts below are taken from the synthesis report.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells, buffers and ties included
     - 101,828
   * - Registers
     - 9,322
   * - Standard-cell area
     - 1,364,703 um2
   * - SRAM area (eight macros)
     - 700,783 um2
   * - One lane, synthesized alone
     - 11,602 cells, 779 registers

A fifth lane would add about 11,700 cells and give about 113,500, which lies
further from the planned 105,000 than four lanes do. ``LANES`` therefore stays
at 4, and a 512-lag search over 512 samples takes 8,192 cycles.

The units after the lanes came out larger than the plan's estimate. The
interpolator has 19,806 cells against 14,000, and the lag writer with the peak
unit 14,211 against 7,000, because the peak unit squares two lags a cycle.
The total still lies within 3% of the planned size, so no unit was changed.
