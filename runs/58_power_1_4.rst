.. ------------------------------------------------------------------
.. 58_power_1_4.rst   power of release 1.4's layout against the baseline
.. ------------------------------------------------------------------

=================================================
Run 58: Power of release 1.4's layout
=================================================

The targets of ``mk/power.mk`` ran on the layout of run 57 (commit
``2175465``'s flow, final DEF MD5 ``55d82be2c29555164db8fdba0c55ef76``)
with ``make -j3 power POWER_SIM_THREADS=2 POWER_THREADS=2`` in 2,066 s. The
window is found by the bench as in run 53, ``search 3, cycles 19107 to
27478``, and the SDF annotated all 117,675 cells with no timing check
violation in the timed runs. The table below compares the block's power
with release 1.3's baseline of run 53, in mW. Release 1.3's figures use the
sign-off command's extraction and release 1.4's the flow's own final
extraction (``final/tmu.spef``), since release 1.4's sign-off extraction
was not yet written when the run started.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Workload, with delays, typical
     - 182.06
     - 150.96
     - -17.1%
   * - Workload, with delays, slow
     - 152.01
     - 126.16
     - -17.0%
   * - Workload, without delays, typical
     - 141.50
     - 109.53
     - -22.6%
   * - Workload, without delays, slow
     - 118.38
     - 91.79
     - -22.5%
   * - Idle, typical
     - 19.60
     - 2.99
     - -84.7%
   * - Idle, slow
     - 15.90
     - 2.54
     - -84.0%
   * - Energy per search, with delays, typical (uJ)
     - 9.830
     - 8.151
     - -17.1%
   * - Energy per search, with delays, slow (uJ)
     - 8.208
     - 6.812
     - -17.0%

The groups of the workload with delays at typical show where it comes
from.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Group
     - Release 1.3
     - Release 1.4
     - Change
   * - SRAMs
     - 44.43
     - 22.51
     - -21.92
   * - Clock network
     - 18.20
     - 13.63
     - -4.57
   * - Registers
     - 43.24
     - 36.72
     - -6.52
   * - Repair buffers
     - 12.55
     - 12.18
     - -0.37
   * - Logic
     - 63.63
     - 65.92
     - +2.29

Half the capture reads and the reference addresses held outside the search
give the SRAMs' saving: each capture bank is enabled at 4,160 or 4,161 of
the window's 8,371 edges, against 8,192. The gates give the clock network's
and the registers' savings. In idle every register group of 32 or more
flip-flops is clocked at no edge of the 4,000 idle cycles, against 32 such
groups (2,306 flip-flops) clocked at every edge on release 1.3; the clock
network draws 2.13 mW and the registers 0.65 mW at typical. Logic rises by
2.3 mW: the lanes' glitch factor is 2.141 (1.618 weighted by capacitance),
against 2.128 on release 1.3, and the plan made no change against glitch.

The sign-off command's own power check of release 1.4's layout, at slow
without delays, reads 90.1 mW against release 1.3's 118.6 mW (the
instance table of run 60's power check, summed).

Not measured here: the fast corner; the capture banks 1 and 2 show 7,999
and 7,495 address toggles while disabled on the workload (banks 0 and 3:
186 and 2,017), so the address isolation of section 14.5 of the
Specification does not hold for every bank, and its cause was not traced.
