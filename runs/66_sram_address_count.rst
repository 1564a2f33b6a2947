.. ------------------------------------------------------------------
.. 66_sram_address_count.rst   SRAM address toggles while disabled
.. ------------------------------------------------------------------

================================================
Run 66: SRAM address toggles counted at the edge
================================================

Runs 58 and 63 reported capture banks whose address pins toggled while the
bank was disabled, which the address hold of the guaviare-tmu
Specification, section 14.5, does not allow. Run 63 read, for the four
capture banks on the workload:

.. code-block:: text

   SRAM          run         edges  enabled  writes  reads  addr_en addr_dis
   u_cap_bank0   workload     8371     4160       0   4160      250     8000
   u_cap_bank1   workload     8371     4160       0   4160     4283     3967
   u_cap_bank2   workload     8371     4161       1   4160      251     7999
   u_cap_bank3   workload     8371     4161       1   4160     8250        0

Each bank's two counts add up to 8,250 bit toggles, two for each of its
4,160 reads, as an incrementing row address gives. The sequencer loads a
bank's read address only at the edge that also raises its read enable, so
the address changes once for each read. ``scripts/net_activity.py``
counted the toggles since the last clock edge of the bank at that edge,
but in the zero-delay run the address changes in the same time step as the
edge that loads it, and whether the dump lists the change before or after
the SRAM's clock decided which edge took it. A bank whose changes came
first had them counted at the edge that loads them, at which the bank is
still disabled.

The script now counts a change in the time step of a clock edge at the
next edge, which is the one that samples it. ``make power-workload-zero
power-idle-zero`` and ``make power-report`` ran again on run 61's layout
with run 63's settings (323 s), and read:

.. code-block:: text

   u_cap_bank0   workload     8371     4160       0   4160     8250        0
   u_cap_bank1   workload     8371     4160       0   4160     8250        0
   u_cap_bank2   workload     8371     4161       1   4160     8250        0
   u_cap_bank3   workload     8371     4161       1   4160     8250        0
   u_lag_bank0   workload     8371      261     256      5      588      578
   u_lag_bank1   workload     8371      261     256      5      715      449
   u_ref_bank0   workload     8371     8192       0   8192    16122        6
   u_ref_bank1   workload     8371     8192       0   8192    16122        6

No capture bank's address toggles while it is disabled, and in idle no
bank's address toggles. The lag banks' address pins still toggle while
disabled, 578 and 449 times, where the wrapper's multiplexer switches
between the write and read addresses as the lag writer's write enable
changes. The Specification, section 14.5, holds the SRAM addresses while a
bank is not accessed, so for the two lag banks it is not met, and that
stays open.
The power figures of run 63 are unchanged to the last digit, because the
count changes no toggle, only the edge it is booked at. The timed run was
not repeated, and its table is not read for the SRAMs.
