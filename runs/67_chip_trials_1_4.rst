.. ------------------------------------------------------------------
.. 67_chip_trials_1_4.rst   chip route trials on release 1.4's LEF
.. ------------------------------------------------------------------

==================================================================
Run 67: Chip route trials on release 1.4's LEF
==================================================================

The Integration Notes gave two figures of the chip route trial from
release 1.2's LEF: the spacing violations left when the block stands off
the chip's track grid (run 32), and the inputs that break the antenna rule
when the trial's router does not cure antennas (run 35). Release 1.4 has a
new layout and LEF (``views/tmu.lef``, md5 ``d903008e``, unchanged since
``2c43bd7``), so both trials ran again on it, at commit ``19b9e54``, beside
the trial as CI runs it. Each ran with ``THREADS=4`` into a folder of its
own and took under a minute.

1. Results
==========

The table lists the three trials.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Router violations
     - Inputs over the antenna limit, worst ratio
     - Verdict
   * - ``make chip-trial``
     - 0
     - 0 (176 before the cure), 99.8%
     - PASS
   * - ``make chip-trial CHIP_TRIAL_CURE=0``
     - 0
     - 176, 537.0% (``rx_data[20]``, Metal5)
     - FAIL
   * - ``make chip-trial CHIP_TRIAL_SHIFT=0.16``
     - 5
     - 114, 533.7% (``ring_in_data[3]``, Metal5)
     - FAIL

The trial without the cure printed:

.. code-block:: text

   route_trial: 349 pin nets and 8 feed-throughs; 0 unrouted; 0 overflow; 0 router violations; 0 feed-throughs off TopMetal2; 0 of 130 straps unjoined; longest pin net ring_clk 1194.4 um
   route_trial: 176 antenna violations; 257 of 257 block inputs read; worst cumulative area ratio 537.0% of its limit
   route_trial: FAIL

The 176 inputs are 47 bits of ``rx_data``, 49 of ``ref_data``, 34 of
``ref_ts``, 27 of ``rx_ts``, 11 of ``scan_in``, 5 of ``ring_in_data``, and
``rst_n``, ``rx_valid`` and ``ref_valid``. 170 break the rule on Metal5
and 18 on Metal4 (some on both). The five worst stand at 537.0%
(``rx_data[20]``), 533.1% (``ring_in_data[3]``), 505.6%
(``ring_in_data[0]``), 468.9% and 457.8% of the limit of 200. The trial
with the cure found the same 176 nets before it, as its log shows
(``GRT-0012 Found 176 antenna violations``), and none after. Release 1.2's
LEF gave 164 inputs and 531.9% (run 35).

Moved 0.16 um across, off the chip's track grid, the router left five
Metal4 spacing violations, one at each of the pins ``rx_data[31]``,
``res_data[14]`` and ``ref_ts[47]`` on the south edge and
``ring_out_data[6]`` and ``scan_in[15]`` on the north edge, each 0.175 um
long at the block's edge. The route did not close, the cure did not run,
and 114 inputs were left over the antenna limit. Release 1.2's LEF left
three violations off the grid (run 32).

2. What follows
===============

The Integration Notes now give these figures. The chip must place the
block on its track grid and repair antennas on the block's inputs, as they
said before. Nothing in the block, its views or its checks changed.
