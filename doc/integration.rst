.. ------------------------------------------------------------------
.. integration.rst   notes for chip integration of the tmu macro
.. ------------------------------------------------------------------

==============================
guaviare-tmu Integration Notes
==============================

1 Block
=======

guaviare-tmu is delivered as the flat hard macro ``tmu``, placed beside the
sampling front end with its south edge against the front end. Its function,
floorplan and budgets are given in the guaviare-tmu Specification, and what
is seen at its ports and registers in the guaviare-tmu Interface. The outline
is a 1.6:1 rectangle of 2,463.36 um by 1,553.58 um, frozen with the RTL.

2 Pins and sides
================

The south edge carries the front end's three pin groups. From west to east
they are the received stream, the result bus and the reference stream, with
the result bus at the centre. Within each group the pins follow the front
end's bit order, listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Order from west to east
   * - Received stream
     - ``rx_valid``, ``rx_ready``, ``rx_data[0]`` to ``rx_data[63]``,
       ``rx_ts[0]`` to ``rx_ts[47]``
   * - Result bus
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[63]``
   * - Reference stream
     - ``ref_valid``, ``ref_ready``, ``ref_data[0]`` to ``ref_data[63]``,
       ``ref_ts[0]`` to ``ref_ts[47]``

The north edge carries ``clk`` at its centre, ``rst_n`` beside it, the ring
pins and ``ring_clk`` to one side and the scan pins to the other. The east and
west edges carry no pins. Signal pins lie on the vertical routing layers,
Metal2 and Metal4. The pin order is frozen with the outline and does not
change after RTL freeze.

3 Clocks
========

``clk`` is the 155 MHz core clock. It comes from the chip's clock tree and is
the clock on which the front end launches the streams and samples the result
bus, so the port budgets assume that the two are balanced at the block's
pins. ``ring_clk`` is the 25 MHz ring clock from the host side and is
asynchronous to ``clk``. The block synchronizes every crossing itself, so the
chip declares the two clocks as asynchronous groups and needs no other
exception at this block. In scan shift both clocks run at 25 MHz.

4 Reset sequencing
==================

``rst_n`` and ``ring_rst_n`` are synchronous to their own clocks and may be
asserted and released in any order. Each must be sampled low at one edge at
least, with its clock running. Either may be asserted alone at any time, with
the effects given in the guaviare-tmu Specification, section 3.2.

After a core reset the block holds no configuration, so the host commits one
before the streams open. Ring accesses made shortly after a core reset can be
refused, as the guaviare-tmu Interface, section 7.3, gives, and the host
repeats a refused access. After any scan operation both domains are reset
before functional use.

5 Power
=======

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the whole height of the
block, and they are its supply pins. The chip connects to them from TopMetal2,
which the block leaves free and which belongs to the chip. The block routes no
signal above Metal5.

The block keeps its static drop within 3% on each rail from its TopMetal1
pins. The chip's own drop to those pins adds to it and is held by the chip's
grid. The current drawn is estimated in the guaviare-tmu Specification,
section 15, and is measured with the workload's activity at sign-off.

6 Hand-off views
================

The repository's Makefile builds the views below from the routed database of
the level ``tmu``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - full layout of the block, with the SRAM macros merged in
   * - LEF
     - abstract with the outline, pins, supply straps and routing
       obstructions up to TopMetal1
   * - Liberty, slow
     - block timing at ``slow_1p08V_125C``
   * - Liberty, fast
     - block timing at the fast corner
   * - Netlist
     - flat Verilog netlist with the SRAM macros as instances
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the modes ``func`` and ``shift``

7 Timing budgets
================

The budgets at the ports, and the time that they leave inside the block, are
given in the guaviare-tmu Specification, section 16.3. The Liberty views are
characterized under the following assumptions about the chip's side, which the
chip must keep.

- Each input is driven through an ``sg13g2_buf_2`` and each output loaded with
  10 fF.
- Each clock arrives through an ``sg13g2_buf_8``.
- The minimum input and output delay is 0 ns.
- The stream, result and ring delays are taken from the clock at the block's
  pin.

8 Test
======

The block has full scan with 16 chains. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``ring_clk``, each from ``scan_in`` to ``scan_out`` of the same
index, with ``scan_en`` common to all. The chip's test controller drives them
at 25 MHz.
