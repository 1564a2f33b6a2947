.. ------------------------------------------------------------------
.. integration.rst   notes for chip integration of the tmu macro
.. ------------------------------------------------------------------

==============================
guaviare-tmu Integration Notes
==============================

1 Block
=======

guaviare-tmu is delivered as the flat hard macro ``tmu`` in IHP SG13G2. It is
placed with its south edge against the sampling front end, which sends both
sample streams to it and takes the result bus from it on ``clk``. A host
reaches its registers over the register ring on ``ring_clk``. The function is
specified in the guaviare-tmu Specification, and the behaviour at the ports in
the guaviare-tmu Interface.

The macro is 2,463.36 um wide and 1,553.58 um tall, with its origin at the
south-west corner. Signals are routed on Metal1 to Metal5, and the supply
straps lie on TopMetal1. TopMetal2 holds no shape of the block and is left to
the chip.

The figures in these notes were measured on the layout of release 1.4, in
the run record "Run 61: Whole sign-off of the layout with the mended ring
node", unless a section names another run. That layout has +0.257 ns of
setup slack at the slow corner and +0.117 ns of hold slack at the fast
corner, and holds 141 groups of spare cells (section 10). Release 1.4 adds
clock gates and mends the ring node's output at a ring reset (section 6),
which moved synthesis and placement; the outline, the pins and their order,
the supply grid and the spare cell plan are those of release 1.2.

2 Pins
======

Each signal pin is a 0.30 um by 1.00 um rectangle on Metal4 at the die edge.
The south edge holds 294 pins, the north edge 55, and the east and west edges
none. The ports, their directions and widths are listed in the guaviare-tmu
Specification, section 2, and the exact rectangles are given in the LEF.

The pin groups are listed below from west to east, with the x coordinates of
the centres of their first and last pins.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 8 11 11

   * - Edge
     - Group
     - Ports in pin order
     - Pins
     - First (um)
     - Last (um)
   * - south
     - received
     - ``rx_valid``, ``rx_ready``, ``rx_data[0]`` to ``rx_data[63]``,
       ``rx_ts[0]`` to ``rx_ts[47]``
     - 114
     - 633.12
     - 1,067.04
   * - south
     - result
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[63]``
     - 66
     - 1,106.88
     - 1,356.48
   * - south
     - reference
     - ``ref_valid``, ``ref_ready``, ``ref_data[0]`` to ``ref_data[63]``,
       ``ref_ts[0]`` to ``ref_ts[47]``
     - 114
     - 1,396.32
     - 1,830.24
   * - north
     - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]``
       to ``ring_in_data[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
       ``ring_out_data[7]``
     - 20
     - 1,116.96
     - 1,189.92
   * - north
     - core
     - ``rst_n``, ``clk``
     - 2
     - 1,229.76
     - 1,233.60
   * - north
     - scan
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - 33
     - 1,273.44
     - 1,396.32

Within a group the pins follow the order of the table at a pitch of 3.84 um,
which is eight Metal4 tracks. A bus runs from bit 0 in the west to its highest
bit in the east, which is the front end's bit order. Neighbouring groups are
about 40 um apart, and the middle group of each edge is centred on the die, so
``clk`` enters at the north centre and the result bus leaves at the south
centre. The pin order was frozen with the outline and will not change, and
``make check-views`` compares the LEF with it.

Every pin's centre stands at a multiple of 0.48 um from the block's origin,
on the block's own Metal4 tracks. The chip places the block with its origin
at a multiple of 0.48 um across and 0.42 um up from the origin of its own
tracks, so that each pin lies on a chip track. In the chip route trial of
section 11, the block on the grid routed with no violation; moved 0.16 um
across, off the grid, it left five spacing violations at the pins (run 67).

Each pin carries its antenna data in the LEF: gate area, diffusion area
where the block has a diode or a driver on the net, and the block's own
ratios. On release 1.2's LEF, 250 of the 257 inputs had no diode inside
the block and presented only a gate of 0.11 to 1.93 um2 (200 of them 0.18
um2); seven bits of ``scan_in`` and ``ring_in_data`` carried a diode. The
block's own cumulative ratio reached 195.9 of the kit's 200 on ``ring_clk``
at Metal5, so a chip wire on Metal5 to that pin crossed the limit almost at
once, and in the chip route trial ``rx_ts[17]``, whose wire ran 135 um on
Metal5, 100 um on Metal4 and 117 um on Metal3, reached 99.7% of the limit.
On release 1.4's LEF (run 61), 254 of the 257 inputs have no diode and
present a gate of 0.11 to 1.45 um2 (172 of them 0.18 um2), and three bits of
``ring_in_data`` carry a diode. The highest ratio of an input without a
diode is 195.9 on ``scan_in[12]`` at Metal4, that of ``ring_clk`` is 44.1 at
Metal5, and the trial's worst input reached 99.8% of the limit. That figure
is after the trial's router had cured its antenna violations by moving
stretches of the nets to higher layers and routing some again. Routed
without that cure, the same trial broke the rule on 176 of the 257 inputs,
on Metal5 and some on Metal4, up to 5.4 times the limit (``rx_data[20]``),
most of them bits of ``rx_data``, ``ref_data``, ``ref_ts`` and ``rx_ts``
(run record "Run 67: Chip route trials on release 1.4's LEF"). The chip's
router must therefore repair antennas on the block's input nets, with layer
changes near the pin or diodes: its antenna check and repair read these
figures from the LEF, and a diode beside each input whose chip wire is
longer than a few tens of micrometres, or on Metal5, keeps the ratios in
hand.

3 Supply
========

``VDD`` and ``VSS`` are the block's supply pins. Each is a set of vertical
TopMetal1 straps, 2.2 um wide, which run over the whole core, ``VDD`` from
y = 14.90 um to y = 1,539.09 um and ``VSS`` from y = 14.49 um to
y = 1,538.68 um. The straps of each net stand at a pitch of 37.22 um, with
each VSS strap 18.61 um east of a VDD strap, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Net
     - Straps
     - First centre x (um)
     - Last centre x (um)
     - Pitch (um)
   * - ``VDD``
     - 65
     - 39.19
     - 2,421.27
     - 37.22
   * - ``VSS``
     - 65
     - 57.80
     - 2,439.88
     - 37.22

The pitch is 37.22 um rather than half the plan's 75.6 um, because the grid
puts a VDD strap over the supply pins of both turned reference banks. Release
1.0 had half as many straps, at a pitch of 74.45 um for each net.

The chip connects to the block from TopMetal2, which runs east to west. Its
VDD and VSS straps cross the block and must join every TopMetal1 strap of
their net through TopVia2 cuts at each crossing. The block's drop was judged
with each strap fed along its whole length, so the drop along a strap between
two TopMetal2 crossings belongs to the chip. At the workload's mean current of
about 1.4 mA per strap at the typical corner (run 61) it is about 0.04 mV
for crossings every 200 um, and about 2.5 mV if a strap is joined only at
its two ends (estimates, uniform current).

4 Clocks
========

4.1 Sources and modes
---------------------

The block has two clocks, listed below with their periods in the timing modes
``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Clock
     - ``func``
     - ``shift``
     - Source
     - Registers
   * - ``clk``
     - 6.45 ns
     - 40 ns
     - chip's clock tree, shared with the front end
     - everything but the ring node
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - host side, shared with the ring's other nodes
     - ring node and the ring side of the access handshake

The two clocks are asynchronous, and their phase is not related. Ring
accesses and the reset rules of the guaviare-tmu Interface hold with 6 to 14
``clk`` edges in each ``ring_clk`` cycle, and the ``func`` periods give 6.2.
Outside that range an access may be executed and still be returned refused.
Only ring accesses cross between the clocks. The request, the acknowledge
and the two reset flags pass through two-flop synchronizers, and the access
and its reply are held stable under them. The block's constraints bound each
crossing path to one core period (6.45 ns) without clock latency and remove
the hold check across the clocks, and the crossings pass the sign-off
command's clock-domain check.

4.2 Exceptions at the block's pins
----------------------------------

In ``func`` each port is timed against one clock only, and the timing models
contain no path from one clock to the other. The chip's constraints therefore
need no false path, clock group or maximum delay between ``clk`` and
``ring_clk`` for this block. If the chip declares the clocks asynchronous for
other crossings, the block's timing does not change.

In ``func`` the chip must hold ``scan_en`` at 0 by case analysis. The
``func`` models were written with it at 0 and carry no arc from it, so a
toggling scan enable would go untimed. In ``shift`` the chip leaves
``scan_en`` free and times the block with the ``shift`` models, which carry
setup and hold arcs from ``scan_en`` to ``clk`` and a setup arc from it to
``ring_clk`` for chain 15. That one path crosses between the clocks, and
section 7.2 gives its bound.

5 Port budgets
==============

5.1 Reference edge
------------------

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The front end's registers, and those of the
neighbouring ring nodes, are taken to be clocked at that time. The chip's
clock tree must therefore reach them later than the block's clock pin by the
block's mean insertion delay. The models give the insertion delay of each
clock pin as its clock tree path, and ``views/tmu_wrapper.sdc`` shows the
budgets written at the macro's pins in this form.

The mean arrivals at the registers behind each clock pin are given below,
from the project's clock report in the run record "Run 61: Whole sign-off
of the layout with the mended ring node", with an ``sg13g2_buf_8`` driving
the pin. The registers at the ports lie within 0.125 ns of the mean at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``clk``
     - 1.603
     - 0.696
   * - ``ring_clk``
     - 0.991
     - 0.446

5.2 Budgets
-----------

The external delays that the block was signed off with are listed below. The
minimum external delay is 0 ns at all ports. The block therefore meets hold
for an input that changes at the mean arrival, and the chip must meet hold at
its registers for an output that changes then. The time left inside the
block is derived in the guaviare-tmu Specification, section 16.3.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``rx_valid``, ``rx_data``, ``rx_ts``, ``ref_valid``, ``ref_data``,
       ``ref_ts``, ``res_ready``, ``rst_n``, ``scan_in[0]`` to
       ``scan_in[14]``
     - ``clk``
     - input 2.6 ns
     - input 10 ns
   * - ``rx_ready``, ``ref_ready``, ``res_valid``, ``res_data``,
       ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - output 2.9 ns
     - output 10 ns
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 18 ns
     - input 10 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 18 ns
     - output 10 ns
   * - ``scan_in[15]``
     - ``ring_clk``
     - input 2.6 ns
     - input 10 ns
   * - ``scan_out[15]``
     - ``ring_clk``
     - output 2.9 ns
     - output 10 ns
   * - ``scan_en``
     - ``clk``
     - held at 0
     - input 10 ns (section 7.2)

5.3 Drivers and loads
---------------------

The budgets were met with the drivers and loads listed below. The models
carry no driver at their inputs, so the chip's drivers time them, and
their output arcs are tabled against load.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Assumed driver or load
   * - ``clk``, ``ring_clk``
     - driven by an ``sg13g2_buf_8``
   * - Other inputs
     - each driven by an ``sg13g2_buf_2``
   * - Outputs
     - each loaded with 10 fF

Each port that switches has a buffer next to the pin. The input
capacitance in the slow model is 4.0 fF on most data pins and at most
72 fF on the other inputs, most of it the wire to the port buffer, and
104 fF on ``clk`` and 118 fF on ``ring_clk``, which carry the clock trees'
root wires.

6 Resets
========

Both resets are active low and synchronous. ``rst_n`` must come from a
register on ``clk`` and ``ring_rst_n`` from one on ``ring_clk``, within the
budgets of section 5. Each must be sampled low at one edge at least, with its
clock running, and the two may be asserted and released in any order. At
power-up both are asserted, and the host then commits a configuration, which
opens both streams.

A reset of one domain alone leaves the other running. What the front end and
the host see is listed below. Edge n is the first edge of the domain's clock
at which its reset is sampled low, and edge m the first at which it is
sampled high again. The edge-by-edge behaviour is given in the guaviare-tmu
Interface, section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Front end
     - Host
   * - ``rst_n``
     - A transfer at edge n + 1 is still taken. ``rx_ready``, ``ref_ready``
       and ``res_valid`` are low from after edge n + 1 and stay low after the
       reset until the host commits a configuration. The measurement in
       flight is lost.
     - An access to this node is refused while the core is in reset, and an
       access in flight when it starts is returned refused if its frame
       ended at most five ``ring_clk`` cycles before. After the reset
       an access whose frame ends at the first ``ring_clk`` edge after
       ``clk`` edge m + 2 is refused, one that ends at the eighth such edge
       or later is executed, and one in between may go either way, as its
       flags state. All registers are back at their reset values. Frames for
       other nodes pass unchanged.
   * - ``ring_rst_n``
     - Nothing changes. The measurement in flight completes.
     - ``ring_out_valid`` is low from after edge n + 1, and bytes held or
       arriving are dropped, frames for other nodes included. A frame whose
       first byte arrives at edge m + 1 is dropped, and one that starts at
       edge m + 2 or later, after a low cycle of ``ring_in_valid``, is taken.
       An access in flight is executed once or not at all.

Two core resets close together broke the table above in releases 1.0 to
1.2 (run 40). When a second ``rst_n`` pulse of 1 to 5 ``clk`` cycles began
10 to 15 cycles after the first ended, the core took the ring side's
acknowledge of the first reset flag, still high, as the acknowledge of its
new flag and cleared that flag before the ring had seen it; a write whose
frame ended at the first ``ring_clk`` edge after edge m + 2 was then done,
or executed and returned refused. Those releases asked the chip to hold
``rst_n`` low for at least two ``ring_clk`` periods (80 ns) each time it
resets the core. Release 1.3 holds the core's flag for 16 ``clk`` cycles
after each reset (guaviare-tmu Specification, section 3.2), and needs no
such rule: within the clock range of section 4.1, resets of any length and
spacing keep to the table. ``make reset-proofs`` proves it with 6 to 14
``clk`` edges in each ``ring_clk`` cycle (the ``func`` clocks give 6.2),
and ``make core-reset-twice`` and ``make ring-reset-twice`` sweep two resets
of each domain close together at the block's clocks, with no violation
(run 43). The old rule does no harm, and ``make core-reset-rule`` still
holds the block to the interface under it.

7 Scan
======

7.1 Chains
----------

The block has full scan with 16 chains, listed below. Each chain runs from
``scan_in`` to ``scan_out`` of the same index, and no chain crosses between
the clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Load at 25 MHz
   * - 0 to 14
     - ``clk``
     - 605 or 606
     - 24.2 us
   * - 15
     - ``ring_clk``
     - 247
     - 9.9 us

``scan_en`` is active high and common to all chains. It also opens the
clock gates, so all registers shift. The chip's test controller runs both
clocks at 25 MHz in shift, with the quarter-period budgets of section 5. The
``shift`` mode times ``scan_en`` on ``clk`` from its quarter-period port
budget, an input delay of 10 ns at 40 ns, and reaches the ``ring_clk`` flops
of chain 15 through a bounded crossing.

While ``scan_en`` is high the functional outputs carry no meaning. After any
scan operation both domains must be reset before functional use. The chain
order is written by the layout's scan stitching, and the project's scan shift
simulation passes a pattern through each chain of the routed netlist.

7.2 Shift timing
----------------

The chip times scan shift through the block with ``tmu_shift_slow.lib`` and
``tmu_shift_fast.lib`` (section 9) and the budgets below, which are those of
the ``shift`` constraints. Each budget counts from the mean clock arrival at
the block's registers, as in section 5.1. The slack is that of the routed
block timed flat at the slow corner for setup and at the fast corner for
hold, with the budget fully spent by the chip, as ``make check-views``
measured it on the layout of release 1.4 (the run record "Run 61: Whole
sign-off of the layout with the mended ring node"). A chip that spends less
of a budget gains the difference.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Ports
     - Clock
     - Budget
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``scan_in[0]`` to ``scan_in[14]``
     - ``clk``
     - input 10 ns
     - 28.14
     - 0.16
   * - ``scan_in[15]``
     - ``ring_clk``
     - input 10 ns
     - 28.34
     - 0.28
   * - ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - output 10 ns
     - 27.18
     - 0.25
   * - ``scan_out[15]``
     - ``ring_clk``
     - output 10 ns
     - 27.36
     - 0.62
   * - ``scan_en`` to the ``clk`` flops and clock gates
     - ``clk``
     - input 10 ns
     - 24.89
     - 0.21
   * - ``scan_en`` to the chain 15 flops
     - ``clk``
     - input 10 ns, settled within 40 ns
     - 25.07
     - not timed across the clocks

The minimum external delay is 0 ns at every scan port, as in ``func``. The
path from ``scan_en`` to the ``ring_clk`` flops of chain 15 is bounded to
the 40 ns test period from the core clock's reference edge, with the input
delay included and the ring clock's latency ignored. The ``shift`` model
states this path as a setup arc to ``ring_clk`` from which the block's ring
clock tree is already taken, so at the macro's pins the bound is shorter by
that tree. ``views/tmu_shift_wrapper.sdc`` writes it as 40 ns less the early
ring clock arrival of the reference register (0.97 ns slow, 0.41 ns fast).
The 247 flops of chain 15 see their ring clock within 39 ps of each other
at the slow corner, which bounds the error of taking one register's
arrival for all.

8 Power
=======

8.1 Workload power
------------------

The power on the workload is listed below at the three corners. Its
activity comes from the testbench's sustained workload run, which also
measures the search throughput, run on the final netlist with ``clk`` at
6.45 ns and no cell delays, as the sign-off command measures it (the run
record "Run 61: Whole sign-off of the layout with the mended ring node";
the fast corner from ``make power-fast`` in that run, and the typical
corner from the command's power check on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``slow_1p08V_125C``
     - ``typ_1p20V_25C``
     - ``fast_1p32V_m40C``
   * - Power
     - 89.9 mW
     - 107.6 mW
     - 132.7 mW
   * - Of which the SRAMs
     - 16.2 mW
     - 19.1 mW
     - 25.4 mW
   * - Of which the clock network
     - 10.3 mW
     - 12.8 mW
     - 15.7 mW
   * - Of which leakage
     - 0.11 mW
     - 0.02 mW
     - 0.05 mW
   * - Mean supply current
     - 83 mA
     - 90 mA
     - 101 mA

Without cell delays glitches are not counted. ``make power`` reads the
activity of one search of 512 lags over 512 samples from runs with and
without the routed delays, and of 4,000 idle cycles with both clocks
running and no beat or ring frame offered (the guaviare-tmu Specification,
section 14.5), into the power analysis per net, and ``make
power-timed-fast`` does the same with the fast corner's delays. Their
figures for the same layout are listed below (the run records "Run 63:
Power of the layout with the mended ring node" and "Run 68: Power at the
fast corner with routed delays"). The lanes' nets toggle 2.17 times as
often with the routed delays as without.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``slow_1p08V_125C``
     - ``typ_1p20V_25C``
     - ``fast_1p32V_m40C``
   * - Workload, with routed delays
     - 125.9 mW
     - 150.8 mW
     - 184.9 mW
   * - Workload, without delays
     - 91.2 mW
     - 108.9 mW
     - 134.1 mW
   * - Idle
     - 2.6 mW
     - 3.1 mW
     - 3.7 mW
   * - Energy of one search, with routed delays
     - 6.80 uJ
     - 8.14 uJ
     - 9.98 uJ

The chip's supply should be sized for the workload with routed delays at
the fast corner, 184.9 mW. The spare cells drew 0.4 uW
at the typical corner on release 1.2's layout, all of it leakage (run 33),
and the same cells stand in release 1.4.

8.2 Static IR drop
------------------

The specification's 3% per rail, 32.4 mV at the slow corner's 1.08 V, is the
budget of the whole path from the chip's supply to the cells, so the block's
drop and the chip's add. The drop inside the block, from its TopMetal1
straps to the cell and macro pins, is listed below at the slow corner with
the share of the budget that it uses and what it leaves to the chip (run
61).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 24 28

   * - Rail
     - Drop
     - Of 1.08 V
     - Share of 3%
     - Left to the chip
   * - ``VDD``
     - 2.63 mV
     - 0.24%
     - 8.1%
     - 29.77 mV
   * - ``VSS``
     - 2.61 mV
     - 0.24%
     - 8.1%
     - 29.79 mV

At the fast corner the drop is 3.00 mV on ``VDD`` and 3.05 mV on ``VSS``,
0.23% and 0.23% of 1.32 V, and at the typical corner 2.77 mV and 2.79 mV,
0.23% and 0.23% of 1.2 V. The worst drop on ``VDD`` lies at (347, 1,447) um
at the slow corner and at (1,361, 1,236) um at the fast one, and on ``VSS``
at (879, 1,233) um at both. With the glitch factor of 2.17 that the
specification's power grid section applies, which run 63 measured again as
2.172 on this layout, the grid's current density is at most 44.0% of the
technology LEF's DC limit at the fast corner and 37.8% at the slow one (the
net current of Metal1 rails, on ``VDD`` at (746, 1,251) um and on ``VSS``
at (1,433, 1,247) um; ``make current-density`` in run 61).

9 Views
=======

The views are built from the finished layout by ``make views``, which first
rebuilds the final stage if its inputs have changed. The abstract and the
constraints are written in one session of the layout tool, and each corner's
timing model in a separate session with that corner's parasitics. The
views land in ``build/tmu/views`` and are listed below. The LEF and the four
Liberty models are also committed in ``views/``, so the chip can start without
running the flow. The GDS, the netlist and the SPEF are build products only.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - File
     - Content
   * - GDS
     - ``tmu.gds``
     - full layout with the SRAM macros merged in
   * - LEF
     - ``tmu.lef``
     - outline, signal pins with their antenna data, supply straps, and
       obstructions on Metal1 to TopMetal1
   * - Liberty, slow
     - ``tmu_slow.lib``
     - ``func`` timing model at ``slow_1p08V_125C``
   * - Liberty, fast
     - ``tmu_fast.lib``
     - ``func`` timing model at ``fast_1p32V_m40C`` (SRAMs at their ``m55C``
       view)
   * - Liberty, shift slow
     - ``tmu_shift_slow.lib``
     - ``shift`` timing model at ``slow_1p08V_125C``
   * - Liberty, shift fast
     - ``tmu_shift_fast.lib``
     - ``shift`` timing model at ``fast_1p32V_m40C`` (SRAMs at their ``m55C``
       view)
   * - Netlist
     - ``tmu.v``
     - flat Verilog netlist with the SRAM macros as instances
   * - SPEF
     - ``tmu_slow.spef``, ``tmu_fast.spef``
     - parasitics of the routed block for each corner
   * - SDC
     - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - constraints of each mode as read on the finished layout

Each timing mode has its own pair of models, listed below. The cell is
``tmu`` in all four, so the chip reads the pair of the mode and corner that
it times.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Mode
     - Slow model
     - Fast model
     - Constraints written from
   * - ``func``
     - ``tmu_slow.lib``
     - ``tmu_fast.lib``
     - ``tmu_func.sdc``, ``scan_en`` held at 0
   * - ``shift``
     - ``tmu_shift_slow.lib``
     - ``tmu_shift_fast.lib``
     - ``tmu_shift.sdc``, ``scan_en`` free

The port arcs of the two modes agree where both time a path. The clocks'
minimum periods (6.20 ns for ``clk`` and 3.98 ns for ``ring_clk`` at the
slow corner) are those of the registers' own paths in both modes, so a
``shift`` model does not state the 40 ns test period itself.

``make check-views`` holds the LEF to the outline, pins and straps above. It
times each model in a wrapper with the budgets of its mode,
``views/tmu_wrapper.sdc`` for ``func`` and ``views/tmu_shift_wrapper.sdc``
for ``shift``, against the routed block timed flat with its parasitics, port
by port. It also compares each model's minimum period with the period that
the block's registers need, and its clock tree arcs with the earliest and
latest clock arrival at them. It passes on the views of this layout.

The models carry the block's 5% derates. The writer applies them to the
setup and hold checks at the inputs, and ``make views`` scales the
clock-to-output and clock tree arcs by 1.05 (late) and 0.95 (early). The chip
must therefore not derate the macro's arcs again. The differences, model
slack less block slack, are listed below for the ``func`` models, the worst
over the ports of each group. A positive figure means that the model reads
optimistic.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Port group
     - Slow setup (ps)
     - Slow hold (ps)
     - Fast setup (ps)
     - Fast hold (ps)
   * - Sample stream inputs
     - +14
     - -15
     - +9
     - -10
   * - Handshake inputs
     - +14
     - -15
     - +9
     - -10
   * - Handshake outputs
     - -67
     - -14
     - -21
     - -11
   * - Result bus
     - -44
     - -14
     - -30
     - -11
   * - Core reset
     - +12
     - -14
     - +8
     - -9
   * - Ring inputs
     - +11
     - -12
     - +8
     - -8
   * - Ring outputs
     - -61
     - -26
     - -29
     - -7
   * - Scan inputs
     - +12
     - -11
     - +8
     - -7
   * - Scan outputs
     - -44
     - -14
     - -21
     - -1

At the port groups the model is at most 14 ps optimistic. The output groups read pessimistic at
slow setup, mostly by the clock reconvergence credit that the flat block gets
and a model can't carry.

The ``shift`` models differ from the block by the same figures at the
functional port groups. Their scan ports are listed below, in picoseconds as
above.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Port group
     - Slow setup (ps)
     - Slow hold (ps)
     - Fast setup (ps)
     - Fast hold (ps)
   * - Scan inputs
     - +12
     - -11
     - +8
     - -7
   * - Scan outputs
     - -44
     - -14
     - -21
     - -1
   * - ``scan_en`` to ``clk``
     - +11
     - -13
     - +8
     - -9
   * - ``scan_en`` to ``ring_clk``
     - -358
     - not timed
     - -150
     - not timed

The clock figures of the ``shift`` models are compared below. The period row
is the period that the block's registers need less the model's minimum
period, so that a positive figure is optimistic as above. The early and late
rows compare the earliest and latest register clock arrival that the model's
clock tree arcs give, with an ``sg13g2_buf_8`` driving the pin, against the
block's. A positive figure there means that the model states a narrower
spread than the block has. The ``func`` models give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Clock
     - Figure
     - Slow (ps)
     - Fast (ps)
   * - ``clk``
     - period
     - 0
     - 0
   * - ``clk``
     - early arrival
     - +14
     - +9
   * - ``clk``
     - late arrival
     - -15
     - -10
   * - ``ring_clk``
     - period
     - -1
     - 0
   * - ``ring_clk``
     - early arrival
     - +16
     - +10
   * - ``ring_clk``
     - late arrival
     - -18
     - -12

The ``shift`` models are at most 16 ps optimistic, at the ring clock's
early arrival at the slow corner, within the check's bound of 30 ps. The
figures of this section are those of ``make check-views`` on the layout of
release 1.4 (the run record "Run 61: Whole sign-off of the layout with the
mended ring node").

The LEF closes Metal1 to Metal5 and TopMetal1 over the whole block, except a
band of 1 um along the edges as deep as the signal pins, where the shapes are
kept as drawn and each signal pin is free over its whole shape. TopMetal2
holds no shape.

10 Spare cells
==============

10.1 Groups
-----------

The base layers hold 141 groups of spare cells, 2,256 cells in all, for
metal-only fixes. Each group holds one scan flip-flop
(``sg13g2_sdfrbpq_1``), one clock buffer (``sg13g2_buf_8``), one each of
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4`` and
``sg13g2_a21oi_1``, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and
``sg13g2_inv_2``, and four ``sg13g2_tielo`` cells that hold every input
low. Outputs are open, so the spares draw leakage only. The reasons for the
mix and the pattern are given in the guaviare-tmu Specification, section 17.

Every spare instance is named ``spare_gNNN_ROLE`` with NNN from 000 to 140,
and the roles ``flop``, ``clock``, ``mux``, ``xor``, ``buf``, ``aoi``,
``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1`` and
``tie0`` to ``tie3``. Tie nets are named ``spare_gNNN_low0`` to
``spare_gNNN_low3``. The build writes the lower-left corner of each group
to ``build/tmu/place/spares.txt``, and the map below shows them with the
SRAMs.

.. image:: images/tmu_spares.png
   :width: 100%

The map is drawn by ``flow/tmu/image.tcl`` (``LAYOUT_SPARES=1``) at the
finish stage.

The spare flip-flops are on no scan chain. Their clock pins are tied low,
so a timing tool lists them as unclocked registers (141 at release 1.4,
one fewer in the dry run below). Sign-off's constraint check passes with
them.

10.2 Metal-only fix
-------------------

A fix is made in a copy of the sources first, so that the patched RTL can
be synthesized and proved. The gates are then written in a patch file of
the form of ``tests/eco/patch.tcl``: the existing nets that the fix reads
(by name, by a pin of an existing cell, or as the nearest branch of the
reset or clock tree with room for one more load), the gates with their cell
and connections, and the pins of existing cells that move to a new net.
``make eco-layout`` then runs ``flow/tmu/spare_eco.tcl`` on the finished
release database. The stage maps each gate onto the nearest free spare of
its cell, reconnects only those pins, routes the touched nets again, stops
if any cell differs from the start, and writes the variant into
``build/tmu_eco``. ``signoff/tmu_eco.toml`` judges the variant with a
``[frozen]`` table that keeps the base layers, pins, pin order and outline
of the release, and with the patched RTL, model and netlist as its design.

The stage writes three reports into ``build/tmu_eco/eco/reports``:
``changes.rpt`` lists each gate with its spare and each touched net with
its routed length, and ``layers.rpt`` lists the wire length and vias that
the change added and removed on each routing and cut layer, from the start
and final DEF. ``make eco-layout ECO_PATCH=FILE`` takes another patch file,
and ``make eco-signoff`` builds the release layout and the variant and runs
the whole sign-off command on the variant. A fix that needs a cell type
that no group holds, or more of one than lie within reach of its loads,
needs new base layers.

The dry run used 26 spares for three changes and moved only metal and via
shapes, on release 1.2's layout (the run record "Run 28: ECO dry run on the
spare cells") and again on release 1.3's, with a longest new net of 358.4
um and no slack lost at sign-off (the run record "Run 45: ECO dry run on
release 1.3's layout"). It was rebased on release 1.4's RTL and layout
(the run record "Run 59: Dry run of a metal-only fix on the gated RTL").
On the layout of run 61, CI's ECO step made the three changes on 28
spares, routed 59 nets again with a longest new net of 363.7 um, changed
no base cell, and passed the frozen and equivalence checks. Its layout is
not released. The sign-off command's whole run on that variant (run 64)
ended with:

.. code-block:: text

   SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

11 Chip route trial
===================

``make chip-trial`` runs ``tests/chip/route_trial.tcl`` on the committed
LEF, as a chip would see the block. The block stands in a die with a
margin of about 100 um on every side, its origin on the track grid. Each of
its 349 signal pins is wired to a top pin on the same edge, the top pins
spread evenly along the edge in the pins' order, so that most wires turn in
the margin and reach the pin through a via from a horizontal layer. Eight
feed-throughs cross the die from west to east over the block. A chip grid
of 4 um TopMetal2 straps at a pitch of 100 um joins the block's TopMetal1
straps through a macro grid with ``add_pdn_connect`` alone. The trial
routes globally and in detail on Metal2 to TopMetal2.

The antenna check then reads the abstract's antenna data with the chip's
wires. On the LEF of release 1.4 (run 61) the trial printed:

.. code-block:: text

   route_trial: 130 TopMetal1 straps of the block, 0 without a TopVia2 cut of their net, fewest cuts on one strap 30
   route_trial: 349 pin nets and 8 feed-throughs; 0 unrouted; 0 overflow; 0 router violations; 0 feed-throughs off TopMetal2; 0 of 130 straps unjoined; longest pin net ring_clk 1194.4 um
   route_trial: 0 antenna violations; 257 of 257 block inputs read; worst cumulative area ratio 99.8% of its limit
   route_trial: PASS

Each feed-through ran 2,663 to 2,667 um on TopMetal2, straight over the
block. The trial runs in CI. It shows that the pins are reachable and the
straps joinable from a chip's router; it judges no timing or kit DRC deck
across the boundary, and routes to top pins rather than to
the front end's or the ring's own pins. A pin buried under an obstruction
is not caught by it (the router still reached such a pin in a test with a
damaged LEF); ``make check-views`` catches that case. Its router cures
antenna violations as it routes, so the trial shows that a route within the
antenna rule exists, not that every route keeps to it: ``make chip-trial
CHIP_TRIAL_CURE=0`` routes without the cure and fails on 176 nets.
The run records are "Run 32: Chip route trial over the abstract", "Run 35:
The chip trial's antenna figures and the clock tree with spares" for the
antenna cure, and "Run 67: Chip route trials on release 1.4's LEF" for the
figures on this LEF.

12 Not checked
==============

The following were not checked.

- The block's GDS holds filler cells but no metal or active fill, and the
  kit's density rules were not run on it; the sign-off run notes that
  density was not checked. The chip's fill step must fill the block's area
  to the kit's density rules, over and beside the TopMetal1 straps as on
  the rest of the die.
- The chip route trial of section 11 routes to top pins on a bare die,
  with no timing or kit DRC deck judged across the boundary; its antenna
  check reads the chip's trial wires after its router's antenna cure, not
  a chip's real ones.
- The models' minimum pulse width arcs are not compared with the block. They
  ask for 0.63 ns of high ``clk`` pulse at the slow corner, against 3.2 ns in
  ``func`` and 20 ns in ``shift``.
- Power and IR drop come from activity of a run without cell delays. The
  glitch factor is applied to the current density alone.
- The chip's TopMetal2 grid and its drop along the block's straps are not
  modelled.
- No timing across the boundary was run with the front end or the ring's
  other nodes. The budgets of section 5 are the only link.
