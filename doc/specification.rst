.. ------------------------------------------------------------------
.. specification.rst   guaviare-tmu block specification
.. ------------------------------------------------------------------

==========================
guaviare-tmu Specification
==========================

1 Design
========

guaviare-tmu is the time-of-flight correlator and peak interpolator of the
UWB test-set measurement ASIC. It is hardened as one flat IHP SG13G2 macro,
named ``tmu`` like its top module, with a 155 MHz core clock, about 105,000
cells and eight single-port SRAMs.

The sampling front end streams a reference frame and a received capture frame
into the block. The block correlates the capture against the conjugate
reference over a programmed range of lags, stores the lags, finds the largest
one and interpolates around it to 1/32 sample. It then removes the cable delay,
applies the calibrated gain and returns one 64-bit result word per measurement.
A host configures the block and reads its status and calibration sums over a
daisy-chained register ring on its own clock.

The number of lag lanes is the localparam ``LANES`` of the package
``tmu_pkg``, which the RTL and the testbench both import. Four lanes are
planned and any value from 1 to 5 is supported. Figures are given for four
lanes unless they are written in terms of ``LANES``.

2 Interfaces and pin groups
===========================

The ports of ``tmu`` are listed below. The module has no parameters. The
protocol of each port is specified in the guaviare-tmu Interface.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1
     - ``clk``
     - south
     - received stream handshake
   * - ``rx_data``
     - in
     - 64
     - ``clk``
     - south
     - four received samples
   * - ``rx_ts``
     - in
     - 48
     - ``clk``
     - south
     - received frame timestamp
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1
     - ``clk``
     - south
     - reference stream handshake
   * - ``ref_data``
     - in
     - 64
     - ``clk``
     - south
     - four reference samples
   * - ``ref_ts``
     - in
     - 48
     - ``clk``
     - south
     - reference frame timestamp
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - ``clk``
     - south
     - result handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - south
     - result word (section 7)
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - north
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - north
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - north
     - chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

The south edge faces the front end and carries three pin groups: 114 pins for
each stream and 66 for the result bus, 294 in all. The north edge carries 55
pins, which are the two clocks and resets, 18 ring pins and 33 scan pins. The
supply pins are described in section 15.

A beat of a stream holds four complex samples. Sample k occupies bits 16k+15
to 16k, with I in the low byte and Q in the high byte, both 8-bit two's
complement. Sample 0 is the earliest. Timestamps count sample periods of the
front end's timebase.

In the RTL ``scan_out`` is tied low. The chains are stitched after the
floorplan (section 14.3).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods in the two timing
modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Registers
   * - ``clk``
     - 6.45 ns
     - 40 ns
     - everything but the ring domain
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node and the ring side of the access handshake

The clock uncertainty is 0.2 ns for setup and 0.05 ns for hold on both clocks
in both modes.

3.2 Resets
----------

Both resets are active low and synchronous. ``rst_n`` is registered at its pin
(``rst_pin_q``) and again (``core_rst_n``), and every core register is reset
by ``core_rst_n``, except the bank read registers and the crossing's reply
registers (section 14.5), which hold their value. ``ring_rst_n`` is registered once in the ring node
(``ring_rst_q_n``). ``rx_ready``, ``ref_ready`` and ``res_valid`` are each
gated at the port with ``core_rst_n``, so no transfer takes place at an edge
at which the logic behind the port is in reset. The edge-by-edge timing is
given in the guaviare-tmu Interface, section 7.

All registers that the host programs live in the core domain. Only ring
accesses cross between the clocks, as a four-phase handshake of a request
level and an acknowledge level with the access held stable under each. Each
domain reports its own reset to the other with a flag that stays set until the
other side has acknowledged it, so a reset of any width is seen.

A reset of one domain alone has the effects listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Returns to idle. Every core register returns to its reset value,
       including the staging and working configuration, the sums, their
       copies and the last result. The measurement in flight is lost. The
       streams stay closed until the host commits a configuration again.
     - Keeps forwarding frames. An access to this node during the core reset
       is returned refused and is not executed. One in flight when it starts
       is returned refused if its frame ended at most five ``ring_clk``
       cycles before, and the reset undoes anything it did.
   * - ``ring_rst_n`` alone
     - Keeps every register and finishes the measurement in flight. An access
       in flight is executed once or not at all.
     - Returns to idle. ``ring_out_valid`` stays low and arriving bytes are
       dropped. After the reset the node takes no frame until it has seen
       ``ring_in_valid`` low for one cycle.

The core executes a request at most once. It executes only a request that it
has seen low since the last acknowledge, and after its own reset only once the
ring has acknowledged the core's reset flag.

The core holds its reset flag for at least 16 ``clk`` cycles after its reset
ends (``FLAG_HOLD`` in ``tmu_cdc``), whatever the acknowledge reads, and only
then clears it on a high acknowledge. After a second core reset in the tail of
the first one's handshake, the ring side's acknowledge of the first flag may
still be high; from the new flag's rise to the first acknowledge sample that
may clear it lie at least 15 cycles, 96.8 ns at the ``func`` period, more than
the two ``ring_clk`` periods in which the ring side samples the new flag and
lets an old acknowledge fall. The hold rests on the clocks' ratio. ``make
reset-proofs`` proves the ring accesses around resets with 6 to 14 ``clk``
edges in each ``ring_clk`` cycle and fails with 15; one-off runs passed
with 4 to 7, and with 3 the hold and the flag handshake no longer fit into
the 8 ring cycles of the guaviare-tmu Interface, section 7.3. At the
``func`` periods of section 3.1 a ring cycle lasts 6.2 ``clk`` cycles.
Releases 1.0 to 1.2 cleared the flag on the first high
acknowledge, and a second reset of 1 to 5 cycles could then be missed by the
ring (guaviare-tmu Release Notes).

3.3 Modes
---------

The timing modes are ``func`` and ``shift``. ``shift`` runs both clocks at
25 MHz. Setup is judged at ``slow_1p08V_125C`` with maximum RC, and hold at the
slow and the fast corner, with 5% OCV.

``scan_en`` drives the scan enable of every scan flip-flop and the test enable
of every clock gate. It changes only in test, between shift and capture, with
both clocks at 25 MHz. Its transitions are therefore timed in ``shift`` at the
test period and not in ``func``, where a tree meeting the 6.45 ns period would
serve no operation. The treatment in each set of constraints is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Constraints
     - ``scan_en``
     - Timing of its transitions
   * - ``func``
     - held at 0 by case analysis
     - Not timed. The functional paths through the data inputs of the scan
       flip-flops are timed instead.
   * - ``shift``
     - free, input delay 10 ns on ``clk``
     - Setup and hold to every core scan flip-flop and clock gate at the 40 ns
       period. A 40 ns bound from the ``clk`` edge to chain 15 and to the test
       enables of the ring node's two clock gates, the input delay included.
   * - Layout
     - free, input delay 2.6 ns on ``clk``
     - Setup over five core periods (32.25 ns) and a 32.25 ns bound to chain
       15 and the ring node's gates. Hold on the launch edge.

Chain 15 is clocked by ``ring_clk``, which the constraints keep asynchronous
to ``clk`` in ``shift`` too, so its paths from ``scan_en`` are a crossing. They
take a maximum delay instead of a setup check and have no hold check. The
bound serves only if the tester runs ``ring_clk`` in phase with ``clk`` in
test, so that the first ``ring_clk`` edge that must capture a new value of
``scan_en`` comes one test period after the ``clk`` edge it changes from.

The layout constraints read ``func`` with ``scan_en`` left free, so the tree
is built and repaired against a timed bound. Five core periods less the 2.6 ns
input delay leave the tree 29.65 ns, which is 0.35 ns less than the 30 ns that
``shift`` leaves after its 10 ns input delay. A tree that meets the layout's
bound therefore meets ``shift`` at the same corner. Hold from the port is
checked alike in both, with a minimum input delay of 0 ns.

4 Memories
==========

The eight SRAMs are the kit's single-port macros with a one-cycle read. Each
sits behind a wrapper that ties the BIST pins low, ``A_DLY`` high and the bit
mask to all ones. A write takes the port over a read in the same cycle. Their
contents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 30

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_cap_bank0`` to ``u_cap_bank3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - capture beat w in bank w mod 4 at address w div 4
   * - ``u_ref_bank0``, ``u_ref_bank1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - reference beat w in bank w mod 2 at address w div 2
   * - ``u_lag_bank0``, ``u_lag_bank1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - lag L in bank L mod 2 at address L div 2, I in bits 47 to 24 and Q in
       bits 23 to 0

The capture banks hold 4,096 samples and the reference banks 2,048. The
macros cover 0.70 mm2. Their signal pins lie on one long edge, with the data
bits spread along it at about 11 um and the address and clock near its middle.
They block Metal1 to Metal4, and their supply pins are upright Metal4 stripes.

5 Measurement sequence
======================

A measurement runs as follows.

1. The host writes the staging registers and then the commit command.
2. Once no measurement is in flight, the core copies the staging set into
   the working set in one cycle (guaviare-tmu Interface, section 6.1) and
   checks it in the next. A set that passes opens both streams. A set that
   fails returns the error result of section 8.7.
3. Each stream accepts the beats of its frame until the programmed length is
   reached. Both may be accepted in the same cycle. The timestamp of a frame
   is the one carried by its first beat.
4. When both frames are complete, the search runs lag group after lag group
   (section 8.1). The lag writer stores every lag, and the peak unit keeps
   the largest.
5. The interpolator finds the fine maximum around the peak, the calibration
   unit forms the calibrated delay and, on a calibration shot, adds to the
   regression sums.
6. The result word is offered on the result bus. When it has been taken,
   both streams open again for the next pair of frames under the same
   working set, unless a commit is pending, which is applied first.

A measurement is in flight from the first accepted beat of either stream
until its result has been taken. One measurement is in flight at a time.

6 Register map and ring frame
=============================

The host reaches 32-bit registers by word address. Addresses 0x00 to 0x02
hold the identity, the status and the command register. Addresses 0x04 to
0x0F hold the staging configuration, which the commit command copies into the
working set. Addresses 0x10 to 0x1F hold copies of the five regression sums
and of the last result word, which the snapshot command takes in one cycle.
The host reads only these copies, so a multi-word sum is never read half
before and half after a shot. The register fields, access types and reset
values are given in the guaviare-tmu Interface, section 5.

Each access is one ring frame of seven bytes: a hop count, a control byte, a
word address and four data bytes, least significant first. A node forwards
every byte with a fixed latency and executes the frame whose hop count reaches
it at 1. The frame format and its timing are given in the guaviare-tmu
Interface, section 4.

7 Result word
=============

The fields of the 64-bit result word on ``res_data`` are listed below. The
flag bit positions are localparams of ``tmu_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - delay
     - calibrated delay, 40-bit two's complement, in 1/32 sample
   * - 55:40
     - level
     - peak level, min(65535, fine_max >> 32)
   * - 56
     - CFG_ERR
     - the applied set failed its checks, no search was made and every other
       bit is 0
   * - 57
     - LAG_SAT
     - at least one stored lag (I or Q) was saturated
   * - 58
     - DELAY_SAT
     - the calibrated delay was saturated to 40 bits
   * - 59
     - CAL_ADDED
     - a calibration shot whose terms were added to the sums
   * - 60
     - CAL_FULL
     - a calibration shot not added because the count had reached 65,535
   * - 61
     - EDGE
     - the peak is the first or the last lag of the search
   * - 62
     - LEVEL_SAT
     - fine_max >> 32 exceeded 65,535
   * - 63
     - RESTART
     - a stream restarted its frame on a timestamp change during this
       measurement

8 Algorithms
============

8.1 Search
----------

For a search of ``lag_count`` lags from capture sample ``lag_first`` over
N = ``sample_count`` samples, the correlation at relative lag L (0 to
``lag_count`` - 1) is ::

    X[L] = sum over n from 0 to N-1 of rx[lag_first + L + n] x conj(ref[n])

With rx = a + jb and ref = c + jd, the products are formed as I = ac + bd and
Q = bc - ad. The sign of ad is taken in the Booth digits, so no operand is
negated and -128 needs no special case. One product component needs 17 bits,
the sum of a lane's eight products 20 bits and a sum over 2,048 samples 28
bits, so the 32-bit accumulators cannot overflow.

The lags are searched in groups of ``LANES``. Group g gives lane l the lag
g x ``LANES`` + l. A group lasts N/8 cycles. In cycle t of group g, with
s = ``lag_first`` + g x ``LANES`` + 8t, capture bank b reads the word among
floor(s/4) to floor(s/4) + 3 that it holds. The four words form a window of
16 samples. A bank whose word was already read in the cycle before keeps it
in its read register and is not read again (section 14.5). The reference
banks read address t, which holds reference samples 8t to 8t+7. Lane l
multiplies window samples o+l to o+l+7, where o = s mod 4, by the conjugate
reference samples. A lane needs at most 8 + ``LANES`` - 1 + 3 samples of the
window, which fits the 16 samples for up to five lanes.

Groups follow without a gap. On the first cycle of a group the accumulator
loads instead of adding and passes its previous value to the lag writer. One
flush step after the last group passes the final values. The lag writer drops
the value passed at group 0 and every lag at or above ``lag_count``.

8.2 Lag storage
---------------

Each of I and Q of a lag is stored as ::

    v = (acc + (shift > 0 ? 2^(shift-1) : 0)) >>> shift

The sum is formed wide enough not to overflow, and v is then saturated to the
range -2^23 to 2^23 - 1. The shift is ``lag_shift`` (0 to 31). The addition rounds
half up. A saturation of either component of any lag sets LAG_SAT. Lags are
written in ascending order, two per cycle at most, one to each lag bank.

8.3 Peak
--------

The peak unit forms m(L) = I^2 + Q^2 (48 bits unsigned) for each stored lag in
ascending order and replaces its maximum only on a strictly larger value. The
peak p is therefore the first lag with the largest m. EDGE is set when p is 0
or ``lag_count`` - 1.

8.4 Interpolation
-----------------

The interpolator reads the stored lags from p-4 to p+5 and takes a lag outside
0 to ``lag_count`` - 1 as zero. It evaluates the 65 positions p - 1 + k/32 for
k from 0 to 64. For position k, with n = p - 1 + (k div 32) and phase
f = k mod 32, each of I and Q is ::

    v(k) = (sum over j from 0 to 7 of h[f][j] x lag[n - 3 + j] + 2^13) >>> 14

v is held as a 26-bit signed value. The table bounds the sum, so ``|v| < 2^25`` and no
saturation is needed. The fine magnitude is fine(k) = vI^2 + vQ^2 (52 bits).
k_best is the first k with the largest fine(k), and fine_max is its value.

The table h holds 32 phases of 8 taps as 16-bit signed values in Q1.14. With
L4(x) = sinc(x) x sinc(x/4) for ``|x| < 4`` and 0 elsewhere, where
sinc(x) = sin(pi x)/(pi x) and sinc(0) = 1, the coefficients are ::

    h[f][j] = round(16384 x L4(j - 3 - f/32))

Each is rounded to nearest, with ties away from zero. Phase 0 is 16384 at tap 3 and
zero elsewhere, so it passes the centre lag unchanged and position k = 32
reproduces the peak lag. The table is generated by
``scripts/gen_interp_table.py``, which also writes the coefficient ROM of the
RTL and the table of the testbench's model.

.. include:: interp_table.rst

8.5 Raw and calibrated delay
----------------------------

The timestamp difference tsdiff is (rx_ts - ref_ts) mod 2^48, read as a signed
48-bit value, so a timestamp wrap does no harm. The raw delay in 1/32 sample is ::

    D = 32 x (tsdiff + lag_first + p) + k_best - 32

D is held as a 54-bit signed value. Its magnitude is below 2^53 because ``|tsdiff|`` is at most
2^47, ``lag_first`` below 2^12 and p below 2^9, so it cannot overflow.

The host programs the cable delay C (54-bit two's complement, 1/32 sample)
and the gain G (Q2.30 two's complement). The calibrated delay is ::

    round_half_up((D - C) x G / 2^30) = ((D - C) x G + 2^29) >>> 30

It is computed exactly from the 87-bit product and saturated to the range -2^39 to
2^39 - 1. A saturation sets DELAY_SAT.

8.6 Regression sums
-------------------

On a calibration shot (working ``CONTROL`` bit 0 set) with a shot count below
65,535, the calibration unit adds 1, x, y, x^2 and xy to the five sums in one
cycle and sets CAL_ADDED. Here x is D and y is the target delay that the host
programmed for the shot (40-bit two's complement, 1/32 sample). At a count of
65,535 the shot adds nothing and sets CAL_FULL. The widths of the sums follow
from ``|x| < 2^53``, ``|y| <= 2^39`` and at most 65,535 < 2^16 terms.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Sum
     - Term bound
     - Bound of the sum
     - Width
   * - N
     - 1
     - 65,535
     - 16 bits unsigned
   * - SX
     - ``|x| < 2^53``
     - < 2^69
     - 70 bits signed
   * - SY
     - ``|y| <= 2^39``
     - < 2^55
     - 56 bits signed
   * - SXX
     - x^2 < 2^106
     - < 2^122
     - 122 bits unsigned
   * - SXY
     - ``|xy| < 2^92``
     - < 2^108
     - 109 bits signed

Each bound of a sum is the term bound times 2^16, so 65,535 shots cannot
overflow any sum.

8.7 Programmed limits and the error result
------------------------------------------

The working set is checked in the cycle after it is applied. It passes when
every limit below holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - Reason
   * - 1 <= ``cap_len`` <= 1,024 beats
     - four capture banks of 256 words
   * - 1 <= ``ref_len`` <= 512 beats
     - two reference banks of 256 words
   * - 1 <= ``lag_count`` <= 512
     - two lag banks of 256 words
   * - ``sample_count`` a multiple of 8, 32 to 2,048
     - one reference word per cycle, and a group long enough for the lag
       writer (section 9)
   * - ``sample_count`` <= 4 x ``ref_len``
     - the reference must hold every sample used
   * - ``lag_first`` + ``lag_count`` - 1 + ``sample_count`` <= 4 x ``cap_len``
     - the capture must hold every sample used

``lag_shift`` is always valid. A set that fails is not searched. The block
offers one result word with only CFG_ERR set, the streams stay closed, and
STATUS shows the configuration error until a commit applies a set that passes.
Bank writes never go beyond the banks' capacity.

9 Pipeline and schedule
=======================

The sequencer's schedule runs from the read address to the accumulator update
in seven cycles, with the register at each edge listed below. No stage stalls.

.. list-table::
   :header-rows: 1
   :widths: 7 23 45 25

   * - Edge
     - Register
     - Work before it
     - Placed
   * - 0
     - read addresses
     - sequencer
     - band centre
   * - 1
     - SRAM input latch
     - address wires
     - bank pins
   * - 2
     - bank read register
     - SRAM access, no logic
     - at each bank's pin edge
   * - 3
     - window register
     - rotation by word address mod 4, transport to the centre, reference
       transport
     - band centre
   * - 4
     - lane operand register
     - per-lane offset select, reference broadcast, Booth recoding of the
       reference
     - each lane
   * - 5
     - partial-sum register
     - Booth selection and the first carry-save levels
     - each lane
   * - 6
     - tree register
     - the remaining levels to one sum and carry pair each for I and Q
     - each lane
   * - 7
     - accumulator
     - one carry-save step and a 32-bit add, a single-cycle loop
     - each lane

The lag writer takes the lags of one group within ceil(``LANES``/2) cycles,
which is three cycles at five lanes. The shortest group, at 32 samples, lasts
four cycles.

10 Throughput
=============

A search takes ceil(``lag_count``/``LANES``) x ``sample_count``/8 cycles,
followed by an overhead of 178 to 180 cycles, which depends on the set, for
the flush, the lag writer, the peak, interpolation, calibration and the
result register. A calibration shot adds 33 cycles, and a clear that acts
while the shot's sums are formed adds up to 32 more. For 512 lags over 512 samples the search part is
32,768/``LANES`` cycles when ``LANES`` divides 512, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``LANES``
     - Groups
     - Search cycles
     - 32,768/``LANES``
   * - 1
     - 512
     - 32,768
     - 32,768
   * - 2
     - 256
     - 16,384
     - 16,384
   * - 3
     - 171
     - 10,944
     - 10,923
   * - 4
     - 128
     - 8,192
     - 8,192
   * - 5
     - 103
     - 6,592
     - 6,554

The testbench's workload run counts from the cycle after the completing beat
of a 512 by 512 measurement is accepted to ``res_valid``. The count less
32,768/``LANES`` must stay within 1,024 cycles, and the design aims below 400.
For the workload's set the overhead is at most 179 cycles, which gives
8,371 cycles at four lanes. ``make interface-edges`` measures the overhead
of six sets at one, four and five lanes and holds it to both bounds (run
62).

11 Units
========

Each unit is one module in one file. The wrappers ``tmu_sram_256x64``,
``tmu_sram_256x48``, ``tmu_clock_gate`` (around ``sg13g2_slgcp_1``) and
``tmu_sync`` hold every kit cell that the RTL names. The units are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Module
     - Instances
     - Function
   * - ``tmu_ingress``
     - ``u_rx_ingress``, ``u_ref_ingress``
     - accepts one stream, counts its frame, keeps its timestamp and writes
       its banks
   * - ``tmu_sequencer``
     - ``u_sequencer``
     - measurement state, commit and checks, fixed read schedule, lag groups
   * - ``tmu_align``
     - ``u_align``
     - bank read registers, window register, each lane's eight samples
   * - ``tmu_lane``
     - ``g_lane[l].u_lane``
     - eight complex multipliers with radix-4 Booth partial products,
       carry-save trees for I and Q, 32-bit accumulators
   * - ``tmu_lag_writer``
     - ``u_lag_writer``
     - shift, round and saturate, lag bank writes in ascending order
   * - ``tmu_peak``
     - ``u_peak``
     - squared magnitude of each written lag and the running maximum
   * - ``tmu_interp``
     - ``u_interp``
     - polyphase interpolation around the peak and the fine maximum
   * - ``tmu_calib``
     - ``u_calib``
     - calibrated delay and regression sums, with their snapshot copies
   * - ``tmu_result``
     - ``u_result``
     - result word register and its handshake, last result copy
   * - ``tmu_ring``
     - ``u_ring``
     - ring node on ``ring_clk``, framing and forwarding
   * - ``tmu_cdc``
     - ``u_cdc``
     - access handshake and reset flags between the domains
   * - ``tmu_regs``
     - ``u_regs``
     - staging and working sets, status, commands, register bus to the units

The SRAM instances are ``u_cap_bank0`` to ``u_cap_bank3``, ``u_ref_bank0``,
``u_ref_bank1``, ``u_lag_bank0`` and ``u_lag_bank1``. The macro inside each
wrapper is ``u_macro``.

12 Size estimate
================

The estimate below is for four lanes. Synthesis sets the real count, and
``LANES`` is then chosen within 1 to 5 to come nearest 105,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Cells
     - Flip-flops
   * - Lanes, 4 x 12,000
     - 48,000
     - 5,000
   * - Bank read, window and lane operand registers, alignment
     - 5,000
     - 800
   * - Ingress, sequencer, result
     - 4,000
     - 600
   * - Lag writer and peak unit
     - 7,000
     - 600
   * - Interpolator with its table
     - 14,000
     - 1,200
   * - Calibration and regression sums
     - 14,000
     - 1,100
   * - Ring node, handshake and register file
     - 6,000
     - 900
   * - SRAM hold delay cells and repair buffers
     - 7,000
     -
   * - Total
     - 105,000
     - 10,200

At about 16 um2 a cell, the logic covers 1.68 mm2. With the 0.70 mm2 of
macros that is 2.38 mm2, and at 56% starting utilization (macros counted with
the cells) the core is about 4.25 mm2. As a 1.6:1 rectangle that is about
2.61 mm by 1.63 mm, the plan size used below. All of these figures are
estimates.

13 Floorplan
============

13.1 Outline
------------

The outline was derived at RTL freeze from the frozen synthesized netlist at
56% starting utilization, as a 1.6:1 landscape rectangle. The netlist holds
1,369,852 um2 of standard cells and the macros 700,783 um2, so the core needs
2,070,635 / 0.56 = 3,697,563 um2. A 1.6:1 rectangle of that area is
2,432.3 um wide. Rounded up to the 0.48 um site and the 3.78 um row, the core
is 2,432.64 um by 1,523.34 um (403 rows), 3,705,738 um2, at 55.9% starting
utilization and an aspect of 1.597.

The core sits four rows, 15.12 um, inside the die at the north and south
edges, and 15.36 um (32 sites) at the east and west edges. No power ring is
built, because the TopMetal1 straps are the block's supply pins, so the
margin only has to keep the signal pins and the first vias of their wires
clear of the rows. The die is therefore 2,463.36 um by 1,553.58 um,
3,827,027 um2. The outline and the pin order were frozen together and are
kept by every later layout. The RTL was frozen at the same time, so a later
change to it needs a reason from a sign-off report, a review finding or a
failing test.

13.2 Bands and macros
---------------------

The four capture banks form two rows of two at the middle of the die, facing
each other across the compute band. The two reference banks stand upright at
the west and east ends of the band with their pins facing in. The lag banks
sit back to back under the south capture row and face the south band, which
holds the post-processing next to the stream and result pins. The bands are
listed below from north to south.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Band
     - Height at plan size
     - Contents
   * - North strip
     - 100 um
     - ring node, handshake, ``tmu_regs``, the reset pin registers, below the
       ring, scan and clock pins
   * - North row
     - 118.8 um
     - ``u_cap_bank0`` and ``u_cap_bank1`` in R0, pins facing south, with an
       80 um channel between them, 16 um east of the centre
   * - Compute band
     - 700 um
     - sequencer and window at the centre, bank read registers along both
       rows and both end columns, lanes as vertical slices from west to east
   * - South row
     - 118.8 um
     - ``u_cap_bank2`` and ``u_cap_bank3`` in MX, pins facing north, with a
       112 um channel between them, 36 um west of the centre
   * - Lag row
     - 118.8 um
     - ``u_lag_bank0`` under ``u_cap_bank2`` and ``u_lag_bank1`` under
       ``u_cap_bank3``, in R0, aligned to the inner edges so that the south
       channel runs through both rows
   * - South band
     - 473 um
     - ingress, lag writer, peak, interpolator, calibration, result, above
       the south pins

The heights add up to the 1,630 um plan height. ``u_ref_bank0`` (R90) and
``u_ref_bank1`` (R270) are 118.8 um wide and 784.5 um tall, centred on the
compute band. Every macro keeps a 20 um halo, and soft blockages keep cells out
of the channel mouths. The channels hold no rows, so no cell, rail or strap
via lies in them. The north strip holds about 6,000 cells (estimate). A
partial placement blockage holds it to 25% density, so that the placer keeps
the lanes in the compute band and their wires out of the north channel.

The layout scripts size the compute and south bands from the synthesized
area of the units placed in each, at equal density, and keep the north strip
at its 100 um. At the first placement this gave a compute band of 607 um and
a south band of 448 um, because the post-processing units hold about as much
logic as the lanes.

13.3 Passages
-------------

Metal5 is the only signal layer over a macro and it runs east to west, so
every north-south wire passes beside the banks or through a centre channel.
Across the width, the capture rows take 2 x 784.5 + 80 = 1,649 um and each
reference column with its halos 118.8 + 2 x 20 = 158.8 um, 317.6 um for both.
The rest forms two open passages, one at each end between the reference
column and the capture rows, which run the full height of the core. At plan
size each is (2,610 - 1,649 - 317.6)/2, about 320 um wide.

The wires that cross the south and lag rows are counted below from the unit
interfaces.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Traffic
     - Wires
   * - Received-stream writes to the capture banks (data 64, address 8,
       enables 4)
     - 76
   * - Reference-stream writes to the reference banks (data 64, address 8,
       enables 2)
     - 74
   * - Lane results to the lag writer (I and Q, 32 bits each)
     - 64 x ``LANES``
   * - Lane pass valid and group
     - 11
   * - Sequencer links to the ingress units, lag writer and result
     - 9
   * - Working configuration to the south band (frame lengths 21,
       ``lag_first`` 12, ``lag_count`` 10, ``lag_shift`` 5, cable delay 54,
       gain 32, target 40, calibration shot 1)
     - 175
   * - Register bus (read strobe, address 8, two read-data words, snapshot,
       clear, result waiting)
     - 76
   * - Resets, scan chains and scan enable (estimate)
     - 40
   * - Total
     - 461 + 64 x ``LANES``

That gives 717 wires at four lanes and 781 at five. Each passage is sized to
carry half of them at no more than 60% of its Metal2 and Metal4 tracks. Both
layers run north to south at a 0.48 um pitch, so a passage of width w carries
2 x 0.6 x w/0.48 = 2.5 wires per um. The remaining 40% of the tracks is left
for the grid's via stacks, pin access and detours.

At five lanes a passage needs 391/2.5 = 156 um, so the arrangement needs a
core at least 1,649 + 317.6 + 2 x 156 = 2,279 um wide. At plan size a passage
of 320 um offers 800 wires against 359 at four lanes, 27% of its tracks.
Because ``LANES`` is chosen to bring the block near 105,000 cells, the outline
stays near plan size. A 1.6:1 core 2,279 um wide holds about 68,000 cells at
56% (estimate). The units other than the lanes are estimated at 57,000 cells,
so five lanes of only 2,200 cells each would still reach that width, and the
arrangement holds over the whole range.

The centre channels were planned 80 um wide, with 333 tracks, 200 wires at
60%. The plan's 60 um channels overflowed at the first global route, when lane
logic spread into the north strip and 703 nets crossed the north row. The
north channel carries the sequencer's configuration and status to ``tmu_regs``
(60 wires) and the clock trunk.

The routed layout showed the crossing of the capture row to be uneven. The
router put 182 wires through the 80 um south channel, which the plan had kept
for the clock trunk, 455 through the east passage and 230 through the west
one, at 89%, 70% and 36% of their derated upright tracks. Across the north
row the west passage carried 354 wires (56%) and the east one 229 (37%). The
south and lag rows therefore lie 36 um west of the centre with a 112 um
channel, and the north row 16 um east of it. At the capture row this gives
the channel 40% more tracks and the east passage 8% more, and takes 68 um
from the west passage.

13.4 Pins
---------

The south pins are grouped by interface, each group in the front end's bit
order. The received stream lies west of the centre, the result bus at the
centre and the reference stream east of it. The ring, scan, clock and reset
pins lie on the north edge, with ``clk`` at the centre. The pin order is
frozen with the outline.

14 Clocking
===========

14.1 Clock entry and tree
-------------------------

``clk`` enters at the north centre and its trunk runs down the north centre
channel to the compute band centre, and on through the south channel to the
south band. The SRAM clock pins are tapped about 0.2 ns ahead of the bank read
registers, which helps the read path and hold at the SRAM inputs (section 16).
The port registers stay at the mean clock arrival. ``ring_clk`` has a small
tree of its own in the north strip. Insertion delay and skew are to be
measured after the clock tree is built.

14.2 Clock gates
----------------

Every register group that holds its value for most of the workload or in
idle sits behind a clock gate of its own. Each gate is a ``tmu_clock_gate``
placed at the root of its branch, with ``scan_en`` as its test enable, so
every register shifts in scan. An enable is formed from registers at the
edge before the one it opens, and a gate whose registers have a reset value
also opens while ``core_rst_n`` (``ring_rst_q_n`` in the ring node) is low.
The data inside a gated group loads as before, so a gate only removes edges
at which its registers would load a value that no later stage reads. The
four capture bank read gates are the exception: a bank that skips a read
keeps its word only because its gate stays closed (section 14.5), so these
gates carry function, and a wrong or late enable corrupts the window.

The twelve gates of release 1.3 are listed below, two in each lane and four
in the post-processing and ingress units.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Gate
     - Registers
     - Enable
   * - ``g_lane[l].u_lane.u_data_gate``
     - operand, partial-sum, tree and accumulator registers
     - a valid or first flag at the lane's input or in its pipeline, reset
   * - ``g_lane[l].u_lane.u_pass_gate``
     - pass registers
     - ``tree_first``, reset
   * - ``u_interp.u_clock_gate``
     - every interpolator register
     - ``peak_valid``, ``busy`` or ``interp_valid``, reset
   * - ``u_calib.u_clock_gate``
     - every calibration register
     - a job in flight, a sum command or a bus read, reset
   * - ``u_rx_ingress.u_beat_gate``, ``u_ref_ingress.u_beat_gate``
     - bank write address and data
     - a beat transfer, reset

Release 1.4 adds the 26 gates listed below, which makes 2 x ``LANES`` + 30
gates, 38 at four lanes. Edges are those of section 9 where the group is on
the search pipeline, and otherwise the unit's own events. A term "reset" is
``core_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 24 14

   * - Gate
     - Registers
     - Flops
     - Enable
     - Formed at
   * - ``u_sequencer.u_schedule_gate``
     - group, cycle and sample counters, plan registers, ``cap_addr``,
       ``ref_addr``, ``issue_group``, ``issue_shift``
     - 144
     - state START, SEARCH or FLUSH, ``plan_valid``, ``plan_first``, reset
     - the state and plan registers
   * - ``u_align.g_cap_gate[b].u_gate``, b = 0 to 3
     - ``cap_word`` of capture bank b
     - 4 x 64
     - ``access_read[b]``, the bank's read of edge 1
     - edge 1
   * - ``u_align.g_ref_gate[k].u_gate``, k = 0, 1
     - ``ref_word`` of reference bank k
     - 2 x 64
     - ``access_valid``
     - edge 1
   * - ``u_align.u_window_gate``
     - ``window``, ``window_offset``
     - 226
     - ``bank_valid``, reset
     - edge 2
   * - ``u_align.u_reference_gate``
     - ``win_ref``
     - 128
     - ``bank_valid``, reset
     - edge 2
   * - ``u_lag_writer.u_hold_gate``
     - ``hold_i``, ``hold_q``, ``hold_group``
     - 266
     - lane 0's ``pass_valid``, reset
     - edge 7 of a group's first cycle
   * - ``u_lag_writer.u_shift_gate``
     - shift stage data and ``shift_addr``
     - 140
     - ``step_active``, ``meas_start``, reset
     - the pass or the previous step
   * - ``u_lag_writer.u_write_gate``
     - ``wr_addr``, ``wr_data``
     - 104
     - ``shift_even_take``, ``shift_odd_take``, ``meas_start``, reset
     - the shift stage
   * - ``u_peak.u_snoop_gate``
     - ``snoop_addr``, ``snoop_data``
     - 104
     - either lag write enable, ``meas_start``, reset
     - the lag write
   * - ``u_peak.u_save_gate``
     - ``save_addr``, ``save_sum``, ``save_carry``
     - 200
     - ``snoop_en``, ``meas_start``, reset
     - the snoop stage
   * - ``u_peak.u_magnitude_gate``
     - ``magnitude_addr``, ``magnitude``
     - 104
     - ``save_en``, ``meas_start``, reset
     - the save stage
   * - ``u_peak.u_maximum_gate``
     - ``pair_index``, ``pair_magnitude``, ``best_magnitude``,
       ``peak_index``
     - 114
     - ``magnitude_en``, ``pair_valid``, ``meas_start``, reset
     - the magnitude and pair stages
   * - ``u_result.u_word_gate``
     - ``res_data``
     - 64
     - ``calib_valid``, ``error_result``, reset
     - the calibrated result or the check
   * - ``u_result.u_copy_gate``
     - ``snap_result``, ``read_addr``, ``bus_rdata``
     - 104
     - ``snapshot``, ``bus_read``, ``read_pending``, reset
     - the command or the bus read
   * - ``u_regs.u_access_gate``
     - staging set, ``bus_addr``, ``acc_rdata``, ``acc_refused``
     - 228
     - ``acc_valid``, ``bus_wait[1]``, reset
     - the access from the crossing
   * - ``u_regs.u_working_gate``
     - working set
     - 187
     - ``commit_apply``, reset
     - the APPLY state
   * - ``u_cdc.u_access_gate``
     - ``c_write``, ``c_addr``, ``c_wdata``
     - 41
     - ``execute``, reset
     - the synchronized request
   * - ``u_cdc.u_reply_gate``
     - ``r_refused``, ``r_rdata``
     - 33
     - ``c_done``
     - the access's reply
   * - ``u_rx_ingress.u_frame_gate``, ``u_ref_ingress.u_frame_gate``
     - ``frame_ts``
     - 48 each
     - a beat transfer, reset
     - the port handshake, in the beat's own cycle
   * - ``u_ring.u_pipe_gate``
     - ``pipe_data``
     - 112
     - ``in_valid`` or a valid byte in stages 1 to 14
     - the input register and the pipeline (``ring_clk``)
   * - ``u_ring.u_access_gate``
     - ``write``, ``addr``, ``wdata``, ``access_rdata``
     - 73
     - ``start``, state ACCESS_REQUEST, ring reset
     - the frame's decision (``ring_clk``)

The sequencer's enable is a decode of its state register and two plan
flags, and the access gate of ``u_cdc`` takes the AND of three of its
registers. The frame gates take the transfer from the stream's port, like
the beat gates, because a gate opened by ``ready`` would stay open while an
open stream waits for its frame. Every other enable is an OR of registers.
The longest enable paths are the frame gates' from the valid pins, the reset
terms, which run from ``core_rst_n`` in the north strip like those of
release 1.3's gates, and lane 0's ``pass_valid``, which crosses the lag row
to the lag writer. At the slow corner an enable launched by a register has
the 6.45 ns period less the uncertainty (0.2 ns), the 5% derate (about
0.32 ns), the register's clock-to-output (about 0.45 ns), the gate's setup
(about 0.15 ns) and the latency below the gate (0.5 to 1 ns), which leaves
4.3 to 4.8 ns. One that starts at a pin has the period less the 2.6 ns
input delay and the same terms but the clock-to-output, about 2.2 to
2.7 ns.

The bank read registers are gated although they end the SRAM read path of
section 16.2, because nothing is added to that path's data side. The gate
replaces a buffer level of the capture clock, so the path gains only the
5% derate of the gate's own delay, a few picoseconds (estimate) against the 0.187 ns
of release 1.3's worst path at the slow corner (run 44, commit 6caa6b8).
The SRAM clock taps of ``flow/tmu/cts.tcl`` are aimed at the mean arrival
of the read registers and follow the gated branches, as they already do for
the interpolator's read register behind its gate.

14.3 Scan chains
----------------

There are 15 scan chains on ``clk`` and one on ``ring_clk``, and no chain
crosses between the clocks. With about 10,200 flip-flops (estimate), a core
chain holds about 670, and a full load takes about 27 us at 25 MHz. The
flip-flops are swapped to scan flip-flops after the floorplan and stitched by
location after the first global placement. No chain ends on the first stage
of a synchronizer. ``scan_en`` is buffered as a tree. Chain lengths are
measured by the project's own script.

14.4 Synchronizers
------------------

The request, the acknowledge and the two reset flags cross the clocks through
two-flop synchronizers (``tmu_sync``, stages ``sync_q1`` and ``sync_q2``). The
access address, data and direction and the read data are held stable under the
request or acknowledge level and are not synchronized.

14.5 Power
----------

The block's power goes to the clock network, the SRAMs, the lanes'
arithmetic and the registers. Release 1.3 clocked the alignment registers, the
peak unit, the lag writer, the sequencer, the register file, the crossing
and the result path at every edge, whether or not their data changed.
Release 1.4 gates them (section 14.2), reads a capture bank only when its
word is new to the window, and holds the SRAM addresses while a bank is not
accessed.

Within a group the sample s steps by 8, so the
window moves by two words each cycle and two of its four words were read in
the cycle before, from the same bank at the same address. On the first
cycle of a group every capture bank reads. On each later cycle only the two
banks whose word is new read, which are the banks (w + 2) mod 4 and
(w + 3) mod 4 for w = floor(s/4) mod 4. The other two banks keep their word
in their read registers, whose gates stay closed, so the window register
gets the same 16 samples as with four reads. This halves the capture reads
of a search. The sequencer forms the four read enables at edge 0 with the
read addresses, and ``u_align`` delays them to edge 1 as the enables of the
bank read registers' gates.

The SRAM address isolation points are listed below. The
wrappers are unchanged, so a bank shows its read address unless it writes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Action
   * - Capture read addresses (``cap_addr``)
     - Each bank's address register loads only at the edge at which its
       bank reads, so a bank that skips a read keeps its address.
   * - Reference read address (``ref_addr``)
     - Behind the sequencer's gate, so it holds outside a search.
   * - Lag bank write address and data
     - Behind the lag writer's write gate, so they change only at a write.
       The address pins still return to the interpolator's read address
       after each write, one change while the bank is disabled.
   * - Ingress bank write address and data
     - Behind the beat gates, as in release 1.3.

In idle every SRAM input holds.

No change is made against the lanes' glitches. They arise in
the Booth selection and the carry-save levels between edges 4 and 6, whose
inputs already come from registers, and a remedy needs more pipeline
stages or a new tree, which the fixed schedule of section 9 does not allow.

The block is idle when ``clk`` and ``ring_clk`` run, no beat is
offered, no ring frame arrives and the last result has been taken. With a
configuration applied, the sequencer then waits in OPEN with both ready
outputs high. In idle every gate of section 14.2 is closed, and no register
group of 32 or more flip-flops is clocked. The registers that stay clocked
are the reset pin registers, the synchronizers and the control, valid and
counter registers, each group under 32 flip-flops, which would cost more in
gate and enable logic than they draw.

The behaviour of the gates when the block changes mode is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - First cycle of a search after idle
     - The sequencer's gate opens in the START state and loads the
       schedule from the working set, which cannot change before the
       search. Each later gate opens
       with the valid flag of the stage in front of it, so the first read
       reaches every register on the schedule of section 9.
   * - Gate closing while a search is in flight
     - An enable falls only when its stage holds no valid data. The
       window, operand and flush stages keep their first flags, which
       open the gates for the flush pass. The lag writer and the peak unit
       open their gates for each write of a pass.
   * - Gate closing while a ring access is in flight
     - The ring's access gate stays open from the decision through the
       REQUEST state, and the byte pipeline's gate while any stage holds
       a byte. In the core, the crossing's gates open on ``execute`` and
       ``c_done``, and the register file's gate on the access and its bus
       reply.
   * - Core reset alone
     - Every core gate with reset values is open while ``core_rst_n`` is
       low, so all its registers take their reset values at each reset
       edge, a single edge included. The bank read registers, ``r_rdata``
       and ``r_refused`` have no reset and hold. The reply stays stable
       under an acknowledge that the reset withdraws.
   * - Ring reset alone
     - The ring's access gate is open while ``ring_rst_q_n`` is low.
       ``in_valid`` reads high through the reset, so the byte pipeline's
       gate is open too. Core gates are not affected.
   * - Access in the first cycle after either reset
     - Its enable is formed from the registers of the access itself, as
       in normal operation, and the registers behind the gate already
       hold their reset values.
   * - Scan entry and exit
     - ``scan_en`` high opens every gate through its test enable, so
       every flip-flop shifts. In capture each gate follows its
       functional enable. A functional test begins with a reset of both
       domains after any scan operation, which opens every gate with a
       reset term.

15 Power grid
=============

The grid uses the layers listed below. No signal is routed above Metal5, and
TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Layer
     - Direction
     - Shape
     - Purpose
   * - Metal1
     - horizontal
     - 0.44 um rails, one per row boundary
     - standard-cell supply, rows 3.78 um tall
   * - Metal5
     - horizontal
     - 2.0 um straps, two per net over each unrotated macro
     - crossing the capture and lag banks' upright Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2 um straps, a VDD and a VSS strap every 37.22 um
     - the block's ``VDD`` and ``VSS`` pins, full core height

The Metal1 rails join the TopMetal1 straps of their net through stacks of
Via1 to TopVia1, at every second strap of their net that crosses them and
alternating from rail to rail, so that each strap column has a stack on
every fourth rail and each rail meets a stack every 74.44 um. The first and
last stack of every rail piece are kept, so that no piece is fed from one end
over more than one strap pitch. Each stack takes about four horizontal tracks
from its gcell row, and a stack at every crossing overflowed the compute
band's strap columns at global route. Each Metal5 strap joins every Metal4
supply stripe of its net that it crosses, and every TopMetal1 strap of its
net above it.

The macros' Metal4 supply stripes repeat at 11.24 um. VSS stripes run the full
height of the macro, while the VDD stripes are split into a periphery part
(the 38.8 um next to the pin edge) and an array part (from 45.5 um). Over each
unrotated bank one VDD strap therefore lies over the periphery part and one
over the array part, with the two VSS straps between. In the rotated
reference banks the Metal4 stripes run east to west, parallel to Metal5, and
the TopMetal1 straps join them through stacked Via4 and TopVia1. The strap
pitch is set so that a VDD strap lies over the middle of the periphery part
of both reference banks, and the next VDD strap then lies over the array
part.

15.1 Limits
-----------

The static drop is at most 3% on each rail from the TopMetal1 pins to every
cell and macro pin, 32.4 mV at the slow corner's 1.08 V. The grid is held to
60% of each DC current limit of the technology LEF, on every layer and cut.
The margin covers the activity, which comes from a simulation without cell
delays, the junction temperature, which the LEF's limits do not state, and the
local accuracy of the drop solver. The grid of release 1.0 used 36.8% of the
Metal1 limit at the zero-delay activity, and 80% with the glitch factor below,
on a rail fed from one end over 145 um.

The drop is judged at the slow corner (1.08 V, 125 C), at which the
specification's targets stand. The current density is judged at the slow
corner and at the fast corner (1.32 V, -40 C), which draws the largest
currents. Both come from the power of each instance on the testbench's
workload (seed 1, four lanes, three measurements of which one is 512 lags over
512 samples), simulated on the routed netlist without cell delays by the
sign-off command. Glitches are measured once by a simulation with the routed
delays over the same workload, and the current-density check raises every
current by the factor found. Over one search of 512 lags the lanes' nets
toggle 2.168 times as often with delays as without, and the whole block's
2.008 times (1.617 and 1.446 weighted by capacitance). The largest of these,
rounded up to 2.17, is applied to every current, although registers, the clock
tree, the SRAMs and leakage do not glitch. The layouts of releases 1.2 and 1.3
gave 2.139 and 2.109 in the lanes.

15.2 Sizing
-----------

A Metal1 rail fed from both ends over a length L, drawing i per um, carries at
most i L / 2 at its stacks. The compute band draws 0.43 uA/um of rail on
average and up to 1.33 uA/um (release 1.0, zero-delay activity), about four
times the south band. At the largest draw a rail fed every 74.44 um carries
0.050 mA, 11% of the 0.44 mA limit of a 0.44 um rail, and the rail pieces
whose load is not uniform carry about 1.3 times that. A stack is not a fixed
end, though. Its two cuts on each of Via1 to TopVia1 are about 42 ohm, more
than the 22.8 ohm of a 74.44 um piece of rail, so a heavily loaded piece also
draws through the stacks beyond its own ends. In release 1.3 the worst piece
carries 0.092 mA at a stack, 1.7 times half its own draw. The shapes are compared
with their limits below, at the zero-delay activity of release 1.1 (run 24)
and raised by the glitch factor.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Shape
     - Worst current
     - Share at 2.17
     - DC limit
   * - Metal1 rail, 0.44 um
     - 0.091 mA
     - 45.1%
     - 0.44 mA (1 mA/um)
   * - Via stack, two cuts on each of Via1 to Via4
     - 0.076 mA
     - 20.5%
     - 0.8 mA (0.4 mA a cut)
   * - TopVia1, two cuts
     - 0.103 mA
     - 8.0%
     - 2.8 mA (1.4 mA a cut)
   * - Metal5 strap, 2.0 um
     - 0.087 mA
     - 4.7%
     - 4.0 mA (2 mA/um)
   * - SRAM Metal4 supply stripe, 2.81 um
     - 0.080 mA
     - 3.1%
     - 5.6 mA (2 mA/um)
   * - TopMetal1 strap, 2.2 um
     - about 2 mA if fed from one end (estimate)
     - about 13%
     - 33 mA (15 mA/um)

The static drop at the same activity and the typical corner is 3.20 mV on
``VDD`` and 3.07 mV on ``VSS``, 0.27% and 0.26% of 1.2 V, or about 0.6% with
the glitch factor.

The drop and the currents are measured by the sign-off run (at the fast
corner by its power and drop checks alone) and by the project's
current-density script, which judges a rail by the current across each of
its cuts at the rail's width and an SRAM's supply pin at the width of its
stripe. The solver joins the shapes of a cell's supply pin without listing
those joins, so where a cell spans a cut part of the rail's current is not
in the cut. The script therefore also judges each rail piece's net current,
what its stacks feed less what its cells draw by the sign-off power, and
fails a piece that does not balance.

16 Timing budgets
=================

The design is flat, so its own timing is the flat timing. All figures below
are taken from the kit's slow Liberty at light load and moderate slew, and
are estimates until the first timing run.

16.1 Core stage
---------------

A register-to-register stage of ``clk`` has the budget listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 6.45
   * - Setup uncertainty
     - -0.20
   * - 5% OCV on a full-cycle path
     - -0.32
   * - Clock to output of ``sg13g2_sdfrbpq_1``
     - -0.45
   * - Setup of ``sg13g2_sdfrbpq_1``
     - -0.20
   * - Left for logic and wire
     - 5.28

The transport hops of the schedule carry capture words up to 0.9 mm to the
window register, reference words about 1.2 mm from the end columns and lane
operands up to 1.2 mm from the centre. Each has a full stage. The accumulator
loop needs about 3 ns for its carry-save step and 32-bit add.

16.2 SRAM paths
---------------

The SRAM read binds hardest. The read path of a 256x64 bank is budgeted below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 6.45
   * - SRAM clock tapped ahead of the read register
     - +0.20
   * - Clock to ``A_DOUT``, 5.46 ns with 5% derate
     - -5.73
   * - Setup uncertainty
     - -0.20
   * - Setup of the read register
     - -0.20
   * - Left for the wire
     - 0.52

No logic fits before the read register, which is placed at the bank's pin
edge. The 256x48 lag banks give ``A_DOUT`` up to 5.57 ns, which leaves
0.40 ns, so the interpolator's read register also sits at their pins.

The SRAM inputs need up to 0.97 ns of setup, and up to 1.38 ns of hold at the
slow corner and 0.64 ns at the fast one. The address path from edge 0 keeps
6.45 - 0.20 - 0.20 - 0.32 - 0.45 - 0.97 = 4.31 ns for the wires and the
wrapper's address select, after the early SRAM clock is taken off. The early
clock adds 0.2 ns to the hold margin, so each of the roughly 570 address,
data and enable inputs still needs about 1.2 ns of minimum path delay at the
slow corner, and is expected to take one or two hold delay cells.

16.3 Ports
----------

The budgets at the ports are listed below, with the time left inside the
block after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Ports
     - Mode
     - External delay
     - Left in the block
   * - Stream inputs, ``res_ready``, ``rst_n``, ``scan_en``, ``scan_in``
     - ``func``
     - input 2.6 ns
     - 3.65 ns to the port register, plus its clock insertion delay
   * - ``rx_ready``, ``ref_ready``, ``res_valid``, ``res_data``,
       ``scan_out``
     - ``func``
     - output 2.9 ns
     - 3.35 ns from the clock pin, insertion delay included
   * - Ring ports
     - ``func``
     - 18 ns each way
     - 21.8 ns
   * - Every port
     - ``shift``
     - 10 ns each way (a quarter of 40 ns)
     - 29.8 ns

The minimum external delay is 0 ns, so each input path must be slower than the
clock's insertion delay at its port register plus 50 ps. The repair adds delay
cells where the wire alone is too short. The path from ``core_rst_n`` to the
gates on the ready and ``res_valid`` pins crosses the die from the north strip
and is the tightest output path, estimated at 2.7 ns of its 3.35 ns. It is to
be measured at the first placement, and the second reset stage is duplicated
next to the south pins if it falls short.

17 Spare cells
==============

The base layers hold groups of unused cells, so that a logic fix found after
the masks are made can be built in the metal and via layers alone. The
groups are placed with the design, tied off, and left out of every repair.

17.1 Group
----------

Each group holds the sixteen cells listed below, two rows tall and 30.7 um
wide (215.9 um\ :sup:`2`).

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_nand2_1``
     - 2
     - any function, with the inverters; the commonest gates of the netlist
   * - ``sg13g2_nor2_1``
     - 2
     - decodes and enables without an inverter in front
   * - ``sg13g2_inv_2``
     - 2
     - polarity fixes; with its input left tied, a constant 1
   * - ``sg13g2_buf_4``
     - 1
     - drives a rerouted net over a few hundred micrometres
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path in one cell, and a late input on its select
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term, such as a read-data bit and its decode
   * - ``sg13g2_xor2_1``
     - 1
     - parity and compare fixes
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register, the design's own scan flip-flop
   * - ``sg13g2_buf_8``
     - 1
     - a clock buffer, the tree's own cell, for a new clock load
   * - ``sg13g2_tielo``
     - 4
     - tie every input low, at most eight inputs each

Every input of a group is tied low through the group's own tie cells, the
flip-flop's clock and reset among them, and every output is left open. No
spare cell switches, and each draws only its leakage. A NAND2, NOR2,
inverter or AOI21 so tied holds its output at 1, and the flip-flop is held
in reset. The cells and their tie nets are fixed in place and marked as not
to be touched, so that no repair resizes, moves or removes them. Instances
are named ``spare_gNNN_ROLE`` (for example ``spare_g043_flop``) and tie nets
``spare_gNNN_lowK``.

17.2 Count and pattern
----------------------

One group stands on every node of a 175 um lattice over the cell rows, and a
second lattice, offset by half a pitch, doubles the density over the south
band and the peak finder's strip. Late fixes are likeliest in the register
block, the sequencer, the result path, the interpolator, the calibration
unit and the peak finder, which are the units that hold the host-visible
behaviour and the flags, while the lanes and the lag path are regular
datapath. The south band holds all of these but the peak finder. A fix can
reach a group within about 90 um in those areas and within about 125 um
elsewhere.

Groups keep 40 um clear of an SRAM's pin edge and 10 um clear of its other
edges, because the pin edges carry the densest wiring and the hold buffers of
the SRAM inputs. They also stay out of the channel blockages and 50 um clear
of the gcells that overflowed at release 1.1's final global route. A node
that falls on a keep-out moves by up to 40 um, and is dropped otherwise.

At release 1.2 this gives 104 groups on the regular lattice and 37 on the
dense one, 141 groups and 2,256 cells, or 1.9% of the placed cells, in
30,444 um\ :sup:`2` of cell area. The share was sized to stay within 1 to
2% of the placed cells.

17.3 Flow
---------

The groups are created and placed after the first global placement and the
scan stitching, before the ports are buffered and the design is legalized.
The design's own cells, repair buffers and the clock tree are then placed
around them. The floorplan check holds every group to its mix, its ties,
its clearance from the SRAMs' pin edges and its place off the scan chains.

17.4 Use in a metal-only fix
----------------------------

A fix is written as a list of gates of the spare cells' kinds with their
connections to existing nets, and the pins of existing cells that move to the
new nets. The ECO stage maps each gate onto the nearest free spare of its
kind, reconnects only the spares' pins and the moved pins, and routes the
touched nets again on the routed database. No cell moves, appears or goes.
An input left tied stays on its tie cell, and a spare inverter with its
input tied gives a constant 1.

The spare flip-flops are not stitched into the scan chains (15 x 605 and
1 x 247 flip-flops), and their scan enable and scan input stay tied low. A
flip-flop brought in by a metal-only fix is therefore not scan tested.
