Cutter-CFR specification
========================

Cutter-CFR is the crest factor reduction datapath for one transmit channel
pair. It takes two complex 16-bit streams at 307.2 MS/s from the digital
up-converter, interpolates each by four, clips its peaks in polar form and
hands 1228.8 MS/s to the DAC interpolators. The block is hardened in ASAP7 as
one flat level, ``cutter_cfr``, clocked at 1.2288 GHz (0.8138 ns). The chip
carries four instances.

This document is the specification. The reference model in ``model/`` follows
it bit for bit, and the ports and registers are specified in the
interface specification.

Data flow
---------

One chain serves both paths and is time-shared where the rate allows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Rate and sharing
   * - Input capture and frame phase
     - ``cfr_input``
     - one sample per path every 4 cycles
   * - First half-band, 47 taps
     - ``cfr_hb1``
     - one real filtered output per cycle, 4 contexts
   * - Polar clipper
     - ``cfr_clipper``, ``cfr_rsqrt``
     - one complex sample per cycle, paths alternate
   * - Second half-band, 19 taps
     - ``cfr_hb2``
     - one filtered complex output per cycle, 2 contexts
   * - Regrowth monitor and threshold loop
     - ``cfr_regrowth``, ``cfr_threshold``
     - every output of each path
   * - Histograms
     - ``cfr_hist`` (4 copies), ``cfr_hist_ram``
     - pre-clip one update per 2 cycles per path, post-interpolation one per cycle per path
   * - Registers and APB
     - ``cfr_regs``, ``cfr_apb_bridge``
     - APB at 100 MHz, registers in the core domain
   * - Wrappers
     - ``cfr_clock_gate``, ``cfr_sync``, ``cfr_reset_sync``, ``cfr_hist_ram``
     -

The four contexts of the first half-band are path 0 I, path 1 I, path 0 Q and
path 1 Q, computed in that order. The two contexts of the second half-band are the
paths, with I and Q computed side by side.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input and output samples
     - signed 16 bits, two's complement, integer units
   * - Filter coefficients
     - signed 18 bits, 17 fraction bits
   * - Squared magnitude ``p``
     - unsigned 32 bits, ``p = I*I + Q*Q``
   * - Threshold ``T`` and its limits
     - unsigned 24 bits, 16 integer and 8 fraction bits
   * - Clipper gain ``G``
     - unsigned 17 bits, 16 fraction bits
   * - Peak limit ``LIMIT_SQ``
     - unsigned 32 bits, compared with ``p`` of an output

Round half up means adding one half of the last kept bit and then shifting
right arithmetically, so ``round(v / 2^n) = (v + 2^(n-1)) >> n``. Saturation
clamps to the range -32768 to 32767. Both happen at the output of each filter
and of the clipper, and nowhere else. Intermediate values that the text
truncates are shifted right without rounding.

Half-band interpolators
-----------------------

Both filters are half-band interpolators by two in polyphase form. With input
``x[m]`` and output ``y[j]`` at twice the rate, and ``K = (N + 1) / 2``
folded taps for an ``N``-tap filter:

* the filtered phase is ``y[2m] = sat(round(S / 2^17))`` with
  ``S = sum(a[k] * x[m-k], k = 0 .. K-1)``;
* the delay phase is ``y[2m+1] = x[m - (K-2)/2]``, which is the centre tap
  of gain exactly 1 and needs no rounding.

The coefficients are symmetric, ``a[k] = a[K-1-k]``, so the hardware adds
``x[m-k] + x[m-K+1+k]`` first and multiplies each of the ``K/2`` sums once.
The coefficients carry the interpolation gain of two, and each set has been
adjusted so that its taps add up to exactly ``2^17``, which passes a constant
input unchanged. Coefficients come from a Kaiser-windowed sinc (beta 7),
rounded to 17 fraction bits. The table lists ``a[0] .. a[K/2-1]``.

.. list-table::
   :header-rows: 1

   * - Filter
     - Taps
     - Folded coefficients ``a[0]`` onward
   * - HB1
     - 47
     - -22, 102, -281, 615, -1183, 2085, -3462, 5541, -8772, 14295, -26317, 82935
   * - HB1
     - 51
     - 20, -86, 224, -476, 893, -1542, 2512, -3929, 6013, -9203, 14643, -26543, 83010
   * - HB1
     - 55
     - -18, 73, -183, 377, -693, 1176, -1884, 2896, -4334, 6407, -9555, 14921, -26721, 83074
   * - HB1
     - 59
     - 17, -63, 152, -306, 551, -919, 1451, -2200, 3239, -4682, 6738, -9845, 15146, -26864, 83121
   * - HB1
     - 63
     - -16, 55, -129, 252, -446, 734, -1144, 1713, -2489, 3541, -4982, 7018, -10086, 15332, -26981, 83164
   * - HB2
     - 19
     - 55, -1132, 5651, -19220, 80182

At 47 taps the first half-band has 24 folded taps and 12 constant
multipliers, and its delay is 11 input samples. The second half-band has 10
folded taps, 5 multipliers per component, and a delay of 4 input samples.
``model/coefficients.py`` computes every table here, and writes the RTL
package ``rtl/cfr_coeff_pkg.sv``.

The first half-band's length is 47 taps. The specification allows 47 to 63,
and the length was set from the synthesised cell count of the whole block,
which is nearest the planned 50,000 cells at the shortest length:

.. list-table::
   :header-rows: 1

   * - HB1 taps
     - Synthesised cells
   * - 47
     - 56,890
   * - 55
     - 58,368
   * - 63
     - 59,399

The counts include buffers, inverters and ties, and come from the synthesis
step of the flow in ``Makefile`` at the commit that chose the length.

The group delay of the chain is ``G = (N1 - 1) + 9`` output samples, where
``N1`` is the first half-band's length. ``G`` is 55 at 47 taps.

Polar clipper
-------------

For each complex sample ``(I, Q)`` of one path the clipper computes:

#. ``p = I*I + Q*Q``.
#. The exponent ``e`` and mantissa ``m``. For ``p = 0``, ``e = 0`` and
   ``m = 0``. Otherwise ``e = floor(log2(p))`` (0 to 31) and
   ``m = p >> (e - 15)`` for ``e >= 15``, or ``m = p << (15 - e)`` for
   ``e < 15``, so that ``m`` lies in ``[2^15, 2^16)``.
#. The clip decision ``clip = p > Tq * Tq``, where ``Tq = T[23:8]`` is the
   integer part of the sample's threshold.
#. The reciprocal square root of ``u = U / 2^15`` with ``U = m << (e & 1)``.
   The seed ``Y0 = RSQRT_SEED[{e & 1, m[14:9]}]`` (16 fraction bits) is the
   rounded value of ``1 / sqrt(u)`` at the middle of the seed's interval.
   One Newton step follows::

     SQ = (Y0 * Y0) >> 16
     P  = (U * SQ) >> 13
     D  = 3 * 2^18 - P
     Y1 = (Y0 * D) >> 19

#. The gain ``G = min((Tq * Y1) >> (e >> 1), 2^17 - 1)``.
#. When ``clip`` is set, each component becomes
   ``sat(round(I * G / 2^16))``. Otherwise the sample passes unchanged.

Over the whole input range ``Y1`` lies within 2^-14 of ``1 / sqrt(u)`` and
``G`` within 17 bits, so the clipped magnitude exceeds ``Tq`` by at most
1.4 LSB from rounding. The seed table has 128 entries and is printed by
``model/coefficients.py``.

Each sample takes one value of ``T`` for its path, once, when it enters the
clipper, and that value travels with it to the gain multiplier. The compare
and the gain of one sample therefore use the same ``Tq``. The sampling cycle
is given in the schedule below.

The same ``e`` and ``m`` feed the pre-clip histogram of the sample's path.

Threshold loop
--------------

Each path has a threshold register ``T`` (24 bits, 8 fraction bits). Its
regrowth monitor squares every output of that path's second half-band,
``p2 = I*I + Q*Q``, and flags a peak when ``p2 > LIMIT_SQ``. In each cycle
``c`` the register takes a new value:

.. list-table::
   :header-rows: 1

   * - Condition in cycle ``c``
     - ``T`` in cycle ``c + 1``
   * - the monitor's sample is not valid
     - ``THRESH_BASE``
   * - valid and peak
     - ``max(T - TIGHTEN, THRESH_MIN)``
   * - valid and no peak
     - ``min(T + RELAX, THRESH_BASE)``

Subtraction and addition are done at full precision (25 bits) before the
clamp. The threshold unit keeps a registered copy of the limits next to
``T``, because the register block sits across the die. Each update
therefore uses the limits of the cycle before, and a register write reaches
the update one cycle after the register block takes it. Writing ``THRESH_BASE`` before traffic starts
therefore applies it to the very first samples, because ``T`` copies it in
every cycle until valid samples reach the monitor.

The monitor's sample in cycle ``c`` is the output that left the second
half-band in cycle ``c - 3``. A peak leaving the second half-band in cycle
``L`` is therefore seen in ``T`` from cycle ``L + 4``, which meets the bound
of 8 cycles in the requirements. In terms of the DAC ports, an output of path
0 at the port in cycle ``P`` changes ``T`` of path 0 from cycle ``P + 2``,
and an output of path 1 changes ``T`` of path 1 from cycle ``P + 3``.

Histograms
----------

Each path has a pre-clip and a post-interpolation histogram. A pre-clip
histogram counts each valid clipper input of its path; a post-interpolation
histogram counts each valid output of its path.

.. list-table::
   :header-rows: 1

   * - Histogram
     - Samples
     - Bin
     - Bins
   * - Pre-clip
     - one per 2 cycles per path
     - ``2e + m[14]``
     - 64
   * - Post-interpolation
     - one per cycle per path
     - ``4e + m[14:13]``
     - 128

A bin entry holds the count of its samples (24 bits) and the sum of their
mantissas ``m`` (39 bits). All samples in a bin share ``e``, so each sum is
exact and the bin's mean squared magnitude is ``sum * 2^(e-15) / count``.
``p = 0`` and ``p = 1`` both fall in bin 0, and ``p = 0`` adds 0 to the sum.

Samples are counted in windows of ``2^W`` samples of the histogram's own
stream, with ``W`` from 17 to 23 (``HIST_CTRL.WINDOW``). Every window of a
kind therefore holds exactly ``2^W`` counts per path, and no count or sum can
overflow. Both paths of a kind share one window counter, which counts the
valid samples of path 0. The sample of path 1 with the same index reaches
the histogram one cycle after its path 0 partner and is counted into the
same window, so each path 1 sample takes the bank of the path 0 sample one
cycle earlier. The first
window of each kind starts with that kind's first valid sample after reset.
Each later window starts with the sample after the last of the previous one.
``HIST_CTRL.ENABLE`` and ``WINDOW`` are read when a window's first sample is
counted and hold for that window. A window reads ``HIST_CTRL`` in the cycle
in which its first path 0 sample reaches the histogram, 2 cycles after that
sample enters the clipper (pre-clip) or is at the ports
(post-interpolation). A write seen before that cycle applies to the
window. A window with ``ENABLE`` clear counts nothing, and its bank still
swaps at its end.

Each histogram has two banks. One fills while the other is frozen and can be
read over APB. At the end of each window the roles swap: the filled bank
becomes frozen, the other bank is cleared in one cycle by a per-entry valid
vector, and ``HIST_SEQ`` of that kind counts up with its interrupt cause set.
``HIST_SEQ`` counts up 4 cycles after the window's last path 0 sample
reaches the histogram, and the cause in ``IRQ_STATUS`` is set one cycle
later. Updates already in flight finish into the bank they started in, and APB
reads of a newly frozen bank wait until they have drained. An entry that has
not been written since its bank was cleared reads as zero. After reset both
banks read as zero, and bank 0 fills first.

Each update is a read-modify-write at one update per cycle. The pipeline
compares the updates in flight with each new read and forwards the youngest
matching result, so back-to-back samples in one bin are counted exactly and
nothing relies on the macro's behaviour for a read of the address being
written.

Each register file is clocked through a clock gate of its own
(``cfr_clock_gate`` inside ``cfr_hist_ram``), which passes only the edges on
which the file reads or writes. The gate's enable is the OR of the file's
``port_ren`` and ``port_wen``, the flops that drive its ``ren`` and ``wen``
pins one edge later. The gate is therefore open on exactly the edges that
carry ``ren`` or ``wen``, and no macro sees either on a blocked edge. Both
clock pins (``rclk`` and ``wclk``) stay on the one gated net, so a read and a
write of one address still meet on one edge, as the macro model assumes.
The cases that decide when a gate opens are listed below.

.. list-table:: Edges that reach a register file
   :header-rows: 1

   * - Case
     - Edges that reach the file
   * - Filling, post-interpolation
     - Every edge while its histogram counts, since each update reads in
       stage 1 and writes back in stage 3.
   * - Filling, pre-clip
     - Every other edge, because one sample arrives every 2 cycles and its
       read and write-back fall on edges of the same parity.
   * - Frozen
     - Only the edge of each APB read of its entries.
   * - Bank swap with updates in flight
     - Up to two updates that started before the swap still write into the
       newly frozen bank. They raise that bank's ``port_wen``, so its gate
       stays open for their write-backs, and the new fill bank's gate opens
       with its first read. A hit on one bin on either side of the swap goes
       to its own bank and is forwarded only within that bank.
   * - APB read of the frozen bank
     - The read raises ``port_ren`` of that bank one edge ahead of the macro
       read, so the gate passes exactly that edge. A read issued before the
       window's last sample reads the bank frozen until then, complete, and
       its macro read falls at least two edges before the first update of
       the new window reads that file. A read issued from the last sample
       on is held until the drain has ended, as above, and then reads the
       newly frozen bank.
   * - Histograms disabled (``HIST_CTRL.ENABLE`` clear)
     - No update is made, so a file sees edges only for APB reads.
   * - ``rst_n``
     - ``port_ren`` and ``port_wen`` reset synchronously, so every gate is
       closed after the first edge in reset. That edge can still reach a
       file with a write-back in flight and write it, but the valid vectors'
       reset wins over the write's valid bit, so every entry reads zero.
       The first read or update after reset opens its gate one edge ahead,
       as in normal operation, which includes an APB read in the first
       cycle after reset.
   * - ``apb_presetn`` alone
     - No change, since the gates sit in the core domain.
   * - Scan shift (``scan_en`` high)
     - ``scan_en`` is each gate's test enable, as on the filter gates, so
       every edge reaches every file. ``ren`` and ``wen`` are held low by
       ``scan_en``, and no file is read or written.

Each bank's valid vector (one flop per entry) changes only when it is
reset, cleared at a swap or written by an update, and is clocked through a
gate of its own on those edges, with ``scan_en`` as its test enable like
every other gate. Its enable is the OR of the core reset, the bank's
``port_wen`` and ``clear_soon``. A write's valid bit is decoded from
``port_wen`` and the write-back bin (``hist_s3_bin``), the same registers
that drive the macro's write, so the gate is open on that edge.

``clear_soon`` is a flop of the window logic, loaded on every edge with
``window_open`` and a window count of at least ``2^W - 2`` (the count of
samples already counted, against the ``W`` latched at the window's first
sample). Let cycle T carry the window's last path 0 sample. The count is
``2^W - 1`` in T and at least ``2^W - 2`` in T - 1, so ``clear_soon`` is
high in T, the one cycle whose closing edge clears the new fill bank. The
clear is the same for both paths' histograms, since each clears the bank
that is not filling, and path 1's last sample, in T + 1, goes to the old
bank. ``clear_soon`` opens both banks' vector gates for the two or three
cycles around the swap, which costs nothing. Taking the clear from the
window's 23-bit compare directly put that compare in front of the gate,
whose clock comes about 100 ps ahead of the flops, and the enable missed
by 161 ps before repair. The valid bit of an APB read is looked up in the
cycle in which its ``port_ren`` is high and registered on the edge of the
macro read. A read issued before the last sample therefore sees the bits
before the clear, on that same edge at the latest.

The write's valid bit is decoded by one compare per entry, because an
indexed write of the vector became a shifter in synthesis.

Valid samples
-------------

A valid bit travels down the chain. A filter output is valid only when every
tap it reads holds a sample that entered after the last reset:

* input ``x[n]`` counts from the frame-locking strobe, ``n = 0``;
* first half-band outputs ``y[2m]`` and ``y[2m+1]`` are valid for ``m >= K1 - 1``
  (23 at 47 taps);
* second half-band outputs ``y2[2j]`` and ``y2[2j+1]`` are valid when
  ``y[j - 9]`` is valid, that is for ``j >= 2(K1 - 1) + 9``.

The first valid output is ``y2[4(K1 - 1) + 18]`` (110 at 47 taps) on both
paths. The valid bit qualifies the peak flag, the threshold update and both
histogram updates. ``dac_valid`` is the valid bit of the sample at the ports,
and the ports hold zero while it is low. Once set, ``dac_valid`` stays high
until the next reset.

Frame and strobe
----------------

The 4-cycle frame is locked to the first ``duc_strobe`` after ``rst_n`` is
released. From then on the block captures ``duc_i0``, ``duc_q0``, ``duc_i1``
and ``duc_q1`` every fourth cycle, in the cycles of phase 0, whatever
``duc_strobe`` does. A strobe in any other phase, or phase 0 without a
strobe, sets the sticky ``STATUS.STROBE_ERR`` and changes nothing else. Before
the lock, nothing is captured and ``STATUS.LOCKED`` is clear.

Schedule and latency
--------------------

Cycles are counted from the cycle ``S`` in which the strobe of input ``x[m]``
is at the pins. The same schedule holds for every frame and both paths.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``S``
     - ``x[m]`` at the ``duc_`` pins
   * - ``S + 1`` to ``S + 4``
     - the contexts of frame ``m`` enter the HB1 delay line, one per cycle, in
       the order I0, I1, Q0, Q1
   * - ``S + 7``
     - path 0 sample ``y0[2m]`` enters the clipper with ``T0`` of cycle ``S + 6``
   * - ``S + 8``
     - path 1 sample ``y1[2m]`` enters the clipper with ``T1`` of cycle ``S + 7``
   * - ``S + 9``
     - path 0 sample ``y0[2m+1]`` enters the clipper with ``T0`` of cycle ``S + 8``
   * - ``S + 10``
     - path 1 sample ``y1[2m+1]`` enters the clipper with ``T1`` of cycle ``S + 9``
   * - ``S + 18`` to ``S + 21``
     - the same four samples leave the clipper
   * - ``S + 20 + p + r``
     - output ``y2p[4m + r]`` of path ``p`` leaves HB2, ``r`` = 0 to 3
   * - ``S + 22 + r``
     - output ``y2p[4m + r]`` of both paths at the ``dac_`` ports

In general, the HB1 output ``yp[j]`` of path ``p`` takes the threshold value
of cycle ``S0 + 2j + 6 + p``, and output ``y2p[k]`` is at the ports in cycle
``S0 + k + 22``, where ``S0`` is the locking strobe's cycle.

An input impulse at ``x[m]`` leaves as ``y2[4m + G]`` in cycle
``S + G + 22``. The port-to-port latency is therefore ``G + 22`` cycles, 77
at 47 taps, on both paths and on every run, 18 cycles inside the limit of
``G + 40``.

.. list-table:: Latency by section (cycles)
   :header-rows: 1

   * - Section
     - Cycles
   * - input register
     - 1
   * - HB1 arithmetic (pre-add and rows, tree, carry-propagate add, round and saturate)
     - 3
   * - pairing each I with its Q, and the reorder into alternating complex samples
     - 2
   * - clipper
     - 12
   * - HB2 arithmetic
     - 2
   * - path 0 waits for path 1
     - 1
   * - top sum bits, saturation and the DAC port register
     - 1
   * - total beyond ``G``
     - 22

Pipeline stages
---------------

Every register stage of the main chain carries about the same depth of
logic, so that no stage holds slack that another one lacks, and no stage is
a pure delay. The delay lines hold the filters' taps and are not pipeline
stages. The first half-band's contexts share one delay line
that shifts every cycle, with the newest sample of each context at its
entry, so that no context mux stands in front of the pre-add. The I
components wait for their Q partners in registers loaded by the carry-propagate
add, each behind its own clock gate. In the second half-band each path's
result registers load every other cycle behind a clock gate, and path 0
waits there for path 1, so both reach the ports together. The last sum bits,
saturation and the select between the phases sit in front of the DAC port
registers. Every clock gate takes ``scan_en`` as its test enable, so that
the gated registers shift with their chains, and HB2's load enables come
from the path bit registered in ``hb2_s1``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage
     - Work
   * - HB1
     - ``hb1_s1``
     - pre-add straight from the line, coefficient rows, one adder level
   * -
     - ``hb1_s2``
     - seven adder levels
   * -
     - ``hb1_s3``
     - last level, carry-propagate add, round, saturate (I components held)
   * -
     - ``reo_out``
     - the same for the Q components, joined with the held I, or the delay phase
   * - Clipper
     - ``clp_s1`` to ``clp_s12``
     - see below
   * - HB2
     - ``hb2_s1``
     - pre-add, coefficient rows, two adder levels
   * -
     - ``hb2_s2``
     - five adder levels and the low 20 sum bits, into per-path registers
   * - Output
     - ``dac_*``
     - top sum bits, saturation, phase select, zero while invalid
   * - Regrowth monitor
     - ``rgm_s1``
     - HB2's top sum bits, saturation and select, then the rows of ``I*I + Q*Q``
   * -
     - ``rgm_s2``
     - six adder levels and the low 18 sum bits
   * -
     - ``rgm_s3``
     - high sum bits, peak compare, exponent and coarse normalising shift

Clipper stages
--------------

The clipper has 12 register stages, ``clp_s1_`` to ``clp_s12_``. Products
are kept in carry-save form across stage boundaries wherever that evens out
the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - s1
     - square rows and five of six adder levels of ``I*I + Q*Q`` straight from
       the input registers; sample, path and ``Tq`` registered
   * - s2
     - last adder level and the add giving ``p``, first normalising step;
       ``Tq*Tq`` in carry-save form beside it
   * - s3
     - remaining normalising steps to ``e`` and ``m``, seed index, ``U``;
       ``Tq*Tq`` added
   * - s4
     - seed table read, rows of ``Y0*Y0``; clip decision, ``Tq`` shifted by ``e >> 1``
   * - s5
     - rest of ``Y0*Y0`` and its add, giving ``SQ``
   * - s6
     - ``U*SQ`` in carry-save form
   * - s7
     - add giving ``P``, rows of ``Y0*D`` with ``D`` folded in
   * - s8
     - rest of ``Y0*D`` and its add, giving ``Y1``
   * - s9
     - rows and five of six levels of the shifted ``Tq`` times ``Y1``
   * - s10
     - last level, add and clamp, giving ``G``
   * - s11
     - rows and five of six levels of ``I*G`` and ``Q*G``
   * - s12
     - last level, add with rounding, saturate, select

The shift by ``e >> 1`` is applied to ``Tq`` ahead of the gain product,
keeping 15 fraction bits, which gives exactly ``(Tq * Y1) >> (e >> 1)``.

High-fanout registers
---------------------

Wide fanouts are judged on the detailed placement, before the clock tree,
at SS with ideal clocks and wires estimated from placement.
``make check-fanout`` (``scripts/fanout_table.tcl``) counts each register's
leaf sinks through buffers and inverters and lists every register with more
than 24, with its buffer levels, the extent of its sinks, its unit and
stage, the worst setup slack of the paths it launches and the worst slack of
its stage (of its unit outside the main chain). It splits the sinks into
two groups by position and names the unit region of each, a point belonging
to the unit that owns most of the eight registers nearest to it.

A register pays to clone when its slack lies within 30 ps of its stage's
worst, so that its buffer tree can limit the stage, or when its sinks form
two groups at least 40 um apart in two units' regions with a quarter of the
sinks or more in each. Closer groups cost one buffer and a short wire, which
the slack rule already judges. The check fails when a register that pays is
neither cloned nor listed in ``scripts/fanout_function.txt``, which gives
for each fanout that is the function itself the reason it cannot be split.

On the release 1.1 placement (route_12) 102 registers exceed 24 sinks and
18 of them pay, all by the slack rule and all listed as function:

.. list-table:: Registers over 24 sinks by class (route_12, placed, SS)
   :header-rows: 1

   * - Class
     - Largest
     - Sinks
     - Slack, ps
     - Group worst, ps
     - Decision
   * - histogram read-out bin (``rd_s1_bin``), bank and word selects
     - ``u_post_hist1.rd_s1_bin[0]``
     - 769
     - +140.2
     - +17.3
     - no clone, 123 ps to spare
   * - histogram update mantissa and bin bits (``hist_s1_mant``,
       ``hist_s1_bin``), bank selects ``hist_s2_sel_*``, write enables
     - ``u_pre_hist1.hist_s1_mant[14]``
     - 261
     - +88 to +446
     - +17.3
     - no clone, 70 ps or more to spare
   * - HB2 path select
     - ``u_hb2.hb2_s2_path``
     - 167
     - +233.3
     - +65.4
     - no clone
   * - seed table address
     - ``u_rsqrt.clp_s3_seed_index[4]``
     - 85
     - +131.8
     - +127.4
     - function, one table
   * - multiplier operands ``clp_s8_y1``, ``clp_s10_gain``
     - ``u_rsqrt.clp_s8_y1[4]``
     - 42
     - +137.7
     - +137.7
     - function, one product
   * - reorder sign bits ``sample_out[15]``, ``[31]``
     - ``u_reorder.sample_out[31]``
     - 35
     - +105.2
     - +95.0
     - function, one squarer
   * - regrowth shift amount, valid and peak
     - ``u_monitor0.rgm_s3_valid``
     - 50
     - +329.8 to +425.6
     - +204.0 to +329.8
     - function for ``rgm_s3_exp[0]`` and ``post_valid``, otherwise no
       clone

The four histograms take their read-out bin from one register block, so
synthesis merges their equal read-out registers, and the kept copy of
``rd_s1_bin[0]`` reads the valid bit of all eight banks (513 sinks at the
post-interpolation banks and 256 at the pre-clip ones). Reading the valid
bits in two levels would shorten the 128-to-1 select, but the lowest bin
bit would still reach 64 two-input selects per bank, and the read would
take one more cycle, for a path that has 123 ps to spare. We keep one
level.

The first half-band's phase ring reaches the delay line's entry selects in
the west, and the reorder's select 51 um east of them. The reorder has its
own copy of the ring, and both copies carry the synthesis keep attribute,
because synthesis merged the unmarked ring into the marked one in release
1.0, which left one flop for both groups (route_09's placement). With both
kept, no ring bit exceeds 24 sinks. The context selects of the first
half-band and the threshold registers, which the requirements name as
risks, stay at 24 sinks or fewer.

Floorplan
---------

The die is the outline frozen at RTL freeze, 170.100 x 113.400 um, a 1.5:1
rectangle. At the freeze the floorplan sized the core so that the standard
cells with their scan flops, the tap cells and the register files filled
53% of it, counting the taps as one 0.108 um cell per 25 um of row (0.43%),
and took the die around it at 1.5:1. The outline is now fixed, and the
floorplan check holds the utilisation to 53% within one point and the
aspect ratio to 1.5 within 1% (set in the flow).

The core keeps 1.08 um to each die edge. Its top lies at 112.320 um, a
multiple of 2.16 um, which puts it on both the 0.27 um row pitch and the
0.048 um M4 grid of the register files, and 412 rows fill it down to
1.080 um. Scan flops are swapped in after the floorplan, and the floorplan
counts each flop at the width of ``SDFHx1`` (1.35 um against 1.08 um).

.. list-table:: Utilisation at the floorplan (route_09)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, with 8,563 flops at the scan flop's size
     - 7,678.0
   * - taps and end caps, 2,745 cells of 0.108 x 0.27 um
     - 80.0
   * - register files, four of 8.36 x 28.0 um and four of 8.36 x 33.6 um
     - 2,059.9
   * - total, over a core of 167.940 x 111.240 um (18,681.6 um2)
     - 9,817.9 (52.55%)

The eight register files form one row along the north edge. From west to
east it holds the pre-clip banks (``fakeregfile_64x64``), then the
post-interpolation banks (``fakeregfile_128x64``), path 0 before path 1, in
the order of the data flow. The two banks of each histogram are a pair. A
file has its signal pins on M4 along its west edge in R0, so the west file
of a pair is mirrored (MY) and the east one placed in R0, and both face
their pins into a shared 14 um channel. No file is rotated. A pair is
2 x 8.36 + 14.0 = 30.72 um wide, and the row of four, 122.88 um, is
anchored at the core's north-east corner and runs from x = 46.14 um to
169.02 um. Each origin's y lies on the 0.048 um grid, which puts the pins on
the M4 tracks. The 128x64 files sit flush with the core top
(y = 78.720 um) and the 64x64 files at y = 84.288 um, 0.032 um below flush.
Tap cells keep a 2 um halo around them.

No region, fence or guide places the units. Timing-driven global placement
at a density of 0.65 takes its order from the fixed pins and the macro row.
In route_09 the registers' mean x runs from 5.8 um for the input capture
through HB1 (25.3 um), the clipper (75.3 um), the path 0 regrowth monitor
(108.6 um) and HB2 (142.3 um) to the outputs (166.8 um), with the path 1
monitor beside HB2 (143.3 um). The clipper spreads widest, 24.0 to 115.7 um
for the middle 80% of its registers. The histograms lie under the macro row
and the APB bridge along the south edge by its pins, with the registers and
thresholds just north of it.

Signal pins are 0.240 um deep and 0.024 um wide, on the tracks of their
layer and spread evenly along their edge in name order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``clk`` at the centre (y = 56.700 um), ``duc_*`` and ``rst_n`` in two
       halves below and above it, 67 pins
   * - east
     - M4
     - ``dac_*`` and ``dac_valid`` from the core bottom to y = 76.72 um,
       below the macro row and its halo, 65 pins
   * - south
     - M5
     - ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
       across the core width, 118 pins

Signals route on M2 to M7. M7 carries 14 keep-out bands for the chip's
wiring as routing obstructions, each 4.032 um wide and the full die height,
the first from x = 4.032 um and the rest on a 12.096 um pitch. The bands
take a third of M7, and each 8.064 um gap between them holds one VDD and one
VSS M7 strap. The block needs little M7 for signals. Of route_09's
225,754 um of signal wire, 57,471 um lie on M2, 83,425 um on M3, 67,599 um
on M4, 7,880 um on M5, 9,338 um on M6 and 42.0 um on M7. The longer runs
take M5 and M6, where the supply straps cover 2 x 0.12 um of every 5.4 um
(M5) and 2 x 0.288 um of every 2.7 um (M6) outside the macro row.

Power
-----

Sign-off measures power on the routed netlist with the activity of the
testbench's workload run, at SS with extracted parasitics, and adds 2 mW to
each register file as the specification's estimate. In release 1.1
(route_12) it read 101.3 mW, 69.9 mW of it in the eight register files.
Their Liberty view (typical only) charges 1.345 pJ for each rising and each
falling edge at each clock pin, or 5.38 pJ for a cycle on the two pins, and
nothing for an idle cycle. Tied to ``clk``, every file therefore took
6.61 mW of clock-pin power whether it was read or not, 0.13 mW in its data
pins and the 2 mW estimate, 8.74 mW in all.

With the gated clocks a file takes 6.61 mW times the share of edges that
reach it, plus its data pins and the estimate. The table derives the
expected power per file and gives sign-off's figure with each workload in
route_14. All figures of the files rest on their typical-only model and
are estimates.

.. list-table:: Register-file power, mW, estimates
   :header-rows: 1

   * - File
     - Edges that reach it
     - Derived, histograms counting
     - route_14, histogram run
     - Derived, testbench workload
     - route_14, workload
   * - Post-interpolation fill bank (one per path)
     - every edge
     - 8.74
     - 8.75
     - 2.0
     - 2.13
   * - Pre-clip fill bank (one per path)
     - every other edge
     - 5.4
     - 5.47
     - 2.0
     - 2.13
   * - Frozen bank, either kind (four)
     - APB reads only
     - 2.0
     - 2.13
     - 2.0
     - 2.13
   * - Eight files
     -
     - 36.3
     - 36.9
     - 16.0
     - 17.0

The measured figures add each file's 0.13 mW of leakage, which the
derivation counts only in a file clocked on every edge. The testbench's
workload leaves ``HIST_CTRL.ENABLE`` at its reset value, so no histogram
counts in it and every file sees only the 2 mW estimate and its leakage.
That figure leaves out the files' clock power and the histogram logic of a
block whose histograms count. Sign-off's power is therefore also run with
the bench's histogram run as the workload (``-D power_run=test=histogram``),
in which every histogram counts, banks swap and frozen banks are read out.
The chip plans with that second figure.

Beyond the files, ``make power-breakdown`` splits sign-off's power by unit
and by kind. In route_12 it found 2,682 flops whose data seldom change,
3.4 mW of clock-pin power in all, the largest group being the histograms'
valid vectors (768 flops, 1.0 mW), which change only at a swap and on a
write. Those vectors are now gated as well (Histograms), and the table
shows the result. The next groups were the histogram pipeline's word
registers (about 0.5 mW, busy whenever a histogram counts) and the
configuration registers (315 flops, 0.4 mW), which were not gated because
their gain is below 1% of the block.

.. list-table:: Sign-off power by kind, mW (route_12 and route_14)
   :header-rows: 1

   * - Kind
     - route_12, workload
     - route_14, workload
     - route_12, histogram run
     - route_14, histogram run
   * - Register files, Liberty
     - 53.9
     - 1.0
     - 54.0
     - 20.9
   * - Register files, estimate
     - 16.0
     - 16.0
     - 16.0
     - 16.0
   * - Clock tree and gates
     - 5.2
     - 4.7
     - 5.2
     - 5.4
   * - Registers
     - 15.5
     - 14.5
     - 15.8
     - 15.2
   * - Logic
     - 10.6
     - 10.6
     - 11.4
     - 11.4
   * - Block
     - 101.3
     - 46.9
     - 102.4
     - 68.9

Leakage (1.34 to 1.37 mW, 1.03 mW of it in the files) is counted within
each kind. By unit, the histograms fell from 57.2 to 3.4 mW of Liberty
power in the workload and from 58.0 to 24.4 mW in the histogram run, their
registers from 2.6 to 1.6 mW and from 2.7 to 2.2 mW. The filters, the
clipper and the regrowth monitor are unchanged within 0.05 mW.

A fill bank draws its full power for a whole window, 0.1 to 6.8 ms, which
is a steady load to the grid. Static drop taken from either workload's
average understates the drop under the two fill banks of each kind, so the
chip's drop budget keeps the figure with every file clocked on every
edge. That is release 1.1's measured drop (route_12), and the drop of each
workload is given beside it in the integration notes.

Power grid
----------

The grid is set in the flow as below. Each pitch is per net, with the VDD
and VSS straps side by side in each step.

* M1 and M2 carry rails of 0.018 um along every row, joined to M5 by via
  stacks.
* M5 has vertical straps of 0.12 um on a 5.4 um pitch, and on a 1.08 um
  pitch over the register files, where they land on the files' M4 supply
  stripes.
* M6 has horizontal straps of 0.288 um on a 2.7 um pitch over the whole
  core, the macro row included.
* M7 has vertical straps of 0.544 um on a 12.096 um pitch, the full height
  between the keep-out bands, joined to every M6 and M8 strap they cross.
* M8 has horizontal straps of 1.6 um on a 5.4 um pitch.
* M9 has vertical straps of 1.6 um on a 12.096 um pitch, 14 of each net,
  which are the block's supply pins.

The specification's limit is a static drop of 2% per rail at SS, 0.63 V,
so 12.6 mV, with the block fed at its M9 straps alone and 2 mW counted in
each register file. Sign-off adds those 2 mW to each file's Liberty power,
which put 8.74 mW in each file and 101.2 mW in the block in route_09. The
currents follow:

* per rail, 101.2 mW / 0.63 V = 161 mA, or 11.5 mA for each M9 strap;
* into the register files, 69.9 mW / 0.63 V = 111 mA, 13.9 mA each, which
  is 69% of the block's current drawn in the macro row;
* over one file, 8.36 um wide and 28 or 33.6 um tall, eight M5 straps of
  each net take about 1.7 mA each, and 10 to 12 M6 straps 1.2 to 1.4 mA
  each.

The bands allow one M7 strap of each net per 12.096 um. A file's current
therefore runs up to about 6 um along M6 from the nearest M7 strap, and the
drop maps of route_03 pointed at this link. The grid was sized against it
in steps. With M7 only as landings under the M8 straps, the files dropped
16.4% at placement. Whole M7 straps,
M8 at 10.8 um, M6 at 2.7 um and file M5 at 1.08 um brought this to 3.5%
(route_03), and halving the M8 and M9 pitches, which costs no signal
routing, gave 1.21% and 1.37% in sign-off (route_04).

.. list-table:: Static drop at SS (route_08, sign-off)
   :header-rows: 1

   * - Rail
     - Worst
     - At
     - Other register files
     - Logic below the files
   * - VDD
     - 1.81% (11.4 mV)
     - post-interpolation path 1, bank 1
     - 3.9 to 8.8 mV
     - at most 2.7 mV
   * - VSS
     - 1.33% (8.4 mV)
     - pre-clip path 1, bank 1
     - 4.2 to 7.3 mV
     - at most 2.7 mV

route_09 reads the same worst drops as route_12, 1.81% (11.4 mV) and 1.33% (8.4 mV).
VDD keeps 1.2 mV of the 12.6 mV. Its worst file is the easternmost, which
lies east of the last VDD M7 strap (x = 157.5 um) with a keep-out band over
its middle. The next strap on the pitch would fall outside the core, and
this file is fed along M6 from the west. The analysis is static, with ideal
sources on the M9 straps, and the chip's own drop comes on top.

With the gated files of release 1.2 (route_14) the drop follows the
workload, as the table below shows. The every-edge figures of route_12 stay
the chip's bound, for the reason given under Power.

.. list-table:: Static drop at SS in release 1.2 (route_14, sign-off)
   :header-rows: 1

   * - Workload
     - Block power
     - VDD
     - VSS
   * - Testbench workload, histograms off
     - 46.9 mW
     - 0.49% (3.1 mV) at a clock buffer
     - 0.70% (4.4 mV) at a clock buffer
   * - Histogram run, every histogram counting
     - 68.9 mW
     - 1.11% (7.0 mV), post-interpolation path 1, bank 1
     - 0.69% (4.4 mV) at a clock buffer
   * - Every file on every edge (route_12)
     - 101.3 mW
     - 1.81% (11.4 mV)
     - 1.33% (8.4 mV)

Clocking
--------

``clk`` enters at the west centre and ``apb_pclk`` on the south edge at
x = 20.8 um. The clock tree stage builds both trees from LVT ``BUFx8`` and
``BUFx12`` under a ``BUFx16f`` root, with at most 22 sinks to a leaf and
30 um across a cluster (set in the flow), and routes them on M4 to M7.

The tree builder roots each tree in the middle of its sinks. A ``BUFx16f``
just inside each clock pin and repeaters at most 45 um apart carry the clock
from the pin to that root. In route_09 the ``clk`` trunk has two buffers
over 70.4 um, at x = 2.1 and 35.0 um by the centre line, and the
``apb_pclk`` trunk two over 63.3 um. The trunk nets and the roots' own
outputs take the non-default rule ``clock_trunk``, with double spacing on
M4 to M7 and three times the width on M6 and M7. The width is an odd
multiple because the DRC deck refuses wires of an even multiple of the
minimum width (M4.W.3 to M7.W.3). Below M6 wide wires broke the
rectangle-only rule at the cells' pins, and the trunk keeps the default
width there. The pin's own short net keeps the default rule for the same
reason.

Below the root, ``clk``'s 8,316 ungated registers hang in 379 leaves under
up to five levels of buffers (422 buffers in route_09). Each of the four clock
gates has a subtree of its own, with 3 buffers for each HB1 gate
(16 registers) and 9 for each HB2 gate (64 registers). The ``apb_pclk`` tree has 9 buffers
for its 93 registers, the 89 of chain 15 and the four flops of its two
reset synchronisers.

Release 1.2 has 20 gates on ``clk``. The eight valid-vector gates each have
a subtree of 31 or 32 buffers for 128 flops (post-interpolation) and 14 to
16 for 64 (pre-clip), including the tree builder's delay buffers that bring
their flops level with the rest. The eight register-file gates drive their
files' pins directly. In route_14 the tree has 699 cells in all, gates
included, against 528 in route_12.

Each register file takes its clock from its own gate, which drives both of
its clock pins (``rclk`` and ``wclk``, 25 fF each). Left to itself, the tree
builder would put those gates on a tree of their own, clocked well ahead of
the flops. The gates' clock inputs are therefore disconnected while the
tree is built. Each gate is then fed from the net two levels above the
nearest register leaf and placed 3 um from its file's clock pins in the
channel. That feed's driver can stand 50 um or more from the macro row, and
the wire puts the file's clock anywhere from level with the flops to 25 ps
ahead of them. Each gate in turn is therefore tried on a ``BUFx16f`` of its
own beside the driver of the net one level higher, which arrives about
30 ps earlier. The move is measured with the other gates in place and kept
when it brings the eight files nearer to 20 ps ahead of the flops' mean
arrival, summed over the files. Connected to the higher net directly, the
gates' long wires loaded it and delayed the flops below it as well, so no
such move helped. The RTL's ``ICGx1`` is swapped there for an LVT ``ICGx8DC``, whose
delay into 50 fF is within 7 ps of the ``BUFx16f`` leaf buffer that
release 1.1 used in its place. The files thus clock about 20 ps ahead of
the flops that launch into them. Every input of a file needs 50 ps of
hold, against about 6 ps for a flop, and clocked level with the flops
(release 1.0) their address and data bits took 753 hold buffers, against
221 in release 1.1. The read path out of the files gains the same 20 ps.
In route_12 the files' clock pins arrive at 249 to 270 ps at SS (late
arrival), against 285 to 297 ps in route_09. In route_14, with the gates,
they arrive at 268.8 to 291.7 ps at SS, 8.0 to 30.9 ps ahead of the flops'
mean late arrival (299.8 ps), and 0.7 to 20.4 ps ahead at FF
(``make macro-clocks``). Four gates took a buffer one level up. At FF the
lead of each file is smaller, because the wire-heavy feeds scale less
between corners than the buffer-heavy tree. Their hold buffers fell from
221 to 148.

The gate's enable is launched by ``port_ren`` or ``port_wen`` at the flops'
arrival and passes one OR gate into the gate's latch, which closes at the
gate's own rising edge about 65 ps earlier (20 ps at the file's pins plus
the gate's delay). At SS that leaves about 814 - 25 - 65 - 71 - 30 ps, or
about 620 ps less the latch's setup, so the enable is far from critical.
It is timed as a clock-gating check in both modes at SS and FF, by the flow
and by sign-off. OpenSTA passes no rising
edge through an ``ICG`` cell whose test enable is held at 1. The shift-mode
constraints therefore hold ``scan_en`` at 1 only at the scan flops and the
gates that it reaches through its buffers, and leave the test enables of the
20 clock gates free, with the 0 and 1000 ps of a shift-mode input. Shift
mode then times the registers and register files behind every gate, the scan
links into and out of them and the gates' enables, like every other
register. The flow leaves ``scan_en`` free, so it times the same pins with
the gates in either state.

During ``rst_n`` the enables are low from the first edge in reset, so the
files see no edges until the first read or update after it.

We measured the arrival at every register clock pin on route_09's routed
database with the flow's extraction, one corner per session, taking each
pin's arrival midway between its early and late arrival, as sign-off does
for its mean. The means are sign-off's (route_09), and ours agree with them
to 0.03 ps.

.. list-table:: Clock arrival at the registers, ps, skew in parentheses (route_09)
   :header-rows: 1

   * - Clock
     - Mean, SS
     - Earliest to latest, SS
     - Mean, FF
     - Earliest to latest, FF
   * - ``clk``
     - 251.3
     - 235.2 to 275.3 (40.1)
     - 156.7
     - 145.0 to 179.3 (34.3)
   * - ``apb_pclk``
     - 107.3
     - 105.9 to 109.5 (3.6)
     - 67.1
     - 65.6 to 69.2 (3.5)

On late-derated arrivals alone the ``clk`` skew is 41.1 ps at SS and
36.4 ps at FF, and sign-off's skew figure is also 40.1 ps. The table was not
measured again for release 1.1. In route_12 sign-off's mean arrivals are
257.2, 194.9 and 160.0 ps for ``clk`` and 109.6, 83.5 and 69.3 ps for
``apb_pclk`` at SS, TT and FF, and its skew figure is 52.9 ps, because the
register files are now the earliest clock pins. In route_14 they are
277.8, 210.0 and 172.2 ps for ``clk`` and 110.6, 84.0 and 69.5 ps for
``apb_pclk``, and the skew figure is 34.9 ps. The mean moved 20.6 ps later at
SS because the tree builder put the root of ``clk`` further east, and the
trunk now has three buffers over 95.4 um against two over 70.6 um. The
port budgets count from the mean and are met. Note that
``report_clock_skew`` counts the clock gates' own clock pins, which sit
about 100 ps higher in the tree, and read 155.7 ps on ``clk`` at SS in
route_08.

In shift mode both clocks run at 5 ns from one tester source and in phase,
and paths between them are timed as synchronous. The trees are the same, and
sign-off reads the same mean arrivals as in functional mode.

Timing margins and budgets
--------------------------

The flow and sign-off read the same constraints, so the clock uncertainty
(25 ps for setup, 8 ps for hold) and the 5% derate (0.95 early and 1.05
late on every cell and wire delay) are counted once, in the constraints, and
never again in a margin. A margin of the flow covers only what its own
parasitics or the chip can add. Every figure below comes from a named run
in ``runs/``.

Stage budget
  At SS a stage of 813.8 ps loses 25 ps of uncertainty, about 75 ps of
  ``SDFHx1`` clock-to-output at its usual load and about 35 ps of setup
  time, which leaves about 680 ps of late-derated logic and wire, or about
  650 ps of library delay. A carry-save level costs about 90 ps and a
  carry-propagate add of 16 to 20 bits about 300 ps as mapped here, so a
  stage holds about six levels, or three levels and an add. The cuts were made against this budget. Since one
  adder level is worth more than the 60 ps that the stages may differ by,
  the cuts alone leave the stages spread by one or two levels: placed
  without setup repair the stages spread from +72.8 to +209.0 ps (place_05,
  route_08). Power recovery then slows the stages that have slack to spare,
  which brought them within 32.5 ps (route_08).

Setup repair margin, 10 ps
  Repair before routing works on estimated wires. On the same routed
  database, the estimate from placement with the built tree read each
  main-chain stage between 3.7 ps better and 27.3 ps worse than extraction
  (route_07), and between 0.1 and 24.9 ps worse than sign-off (route_08).
  At global route the worst path read 16.6 ps worse (route_07). The margin
  covers the largest optimistic reading with room to spare and adds no
  repair where the estimate is pessimistic. In route_08 setup repair added
  no cell and resized 21.

Recovery margin, 10 ps
  Power recovery judges its swaps on the extracted routed database. The
  flow's extraction and sign-off's agreed to 0.2 ps in setup and 0.05 ps in
  hold on the worst paths (route_06), and gave every main-chain stage the
  same slack to 0.1 ps (route_08). Nothing after recovery slows a path, so
  the margin keeps every recovered path about 10 ps above sign-off's limit
  (+11.17 ps in route_08, +10.02 ps in route_09, +10.05 ps in route_12).

Recovery step, 10 ps
  One LVT to RVT swap costs about 5 to 15 ps at SS (an ``XOR2x2`` 14.4 ps
  in route_07). A cell is offered only with at least one such step of slack
  above the margin, and a round offers one cell in four, so that a path
  loses its slack over several rounds instead of at once.

Hold margin, 10 ps
  The block is placed four times in the chip and may be timed flat there,
  with other parasitics and clock arrivals at its pins, and we allow 6 ps
  for that. The remaining 4 ps covers the flow's reading against sign-off's
  and the reroute of the nets that the last hold repair touched. Hold is
  repaired at this margin at the clock tree and at global route on estimated
  wires, and again by the ECO on each fresh extraction, because the
  estimate read up to 11.7 ps better than extraction at FF (route_07).
  Power recovery holds the same floor. A swap to RVT lightens the load on
  its driver, which can speed up a launching flop and shorten a path that
  holds no swapped cell (a scan link beside the swapped gate), so recovery
  puts back every swapped cell on a net of a path under the margin. In
  route_09, before this rule, recovery took FF hold from +10.0 to +9.7 ps.
  In route_12 the flow reads +10.0 ps at FF at the end of recovery and
  sign-off reads +9.995 ps, which leaves the 6 ps for flat timing whole.

Repeatability
  Every stage repeats byte for byte at a fixed thread count. Route_11 and
  route_12 were built in different folders from the same flow and gave
  identical databases from synthesis to the recovered ECO database, and
  extracted parasitics that differ only in their date line. Before release
  1.1 the clock tree stage took the register files in the order of their
  object handles, which changes from run to run, so two builds from equal
  inputs differed from the clock tree on, by up to 0.1 ps in FF hold and
  6.5 ps in the stage spread. No margin is kept for repeatability.

Register file derate, 10%
  The register files have a typical view only, which stands in at SS and
  FF. Their cell delays take 10% late and early, twice the standard cells'
  OCV, because the view carries no process or voltage corner at all. The
  read data path into the histogram's update adder was the block's worst
  setup path before recovery (+36.8 ps in route_07), so every timing figure
  of a path through the register files, setup or hold, is an estimate.

Port budgets
  The constraints count each port budget from the mean clock arrival at the
  registers, not from the clock pin. Each delay is referenced to the clock
  pin of the register whose arrival lies closest to the mean across the
  corners. The chip sees the budget from its clock at the pin plus the
  insertion delay given under Clocking. Before the tree is built the same
  constraints count from the ideal clock. A scan port takes the budget of
  the functional ports of its chain's clock, and in shift mode every port
  has 0 and 1000 ps against its own clock. The worst slacks below were
  measured on route_09's routed database with the flow's extraction.

  .. list-table::
     :header-rows: 1

     * - Ports
       - Delay, min and max
       - Left in the block
       - Setup slack, SS
       - Hold slack, FF
     * - ``duc_*``, input
       - 0, 325 ps
       - 488.8 ps
       - +11.1 ps
       - +18.7 ps
     * - ``dac_*``, output
       - 0, 405 ps
       - 408.8 ps
       - +93.8 ps
       - +63.1 ps
     * - ``apb_*``, input
       - 0, 4.5 ns
       - 5.5 ns
       - +4,721 ps
       - +17.3 ps
     * - ``apb_*``, output
       - 0, 4.5 ns
       - 5.5 ns
       - +5,143 ps
       - +50.9 ps

  The closest port path is ``duc_strobe`` into the input sample registers.

Per-stage setup slack
  The specification requires every register-to-register stage of the main
  chain to end within 60 ps of the worst one in routed setup slack. The
  table is the release run's (route_12), on the routed database with
  sign-off's extracted SS parasitics and propagated clocks, as printed by
  ``make check-stage-slack`` (``scripts/check_stage_slack.sh``, which runs
  ``scripts/stage_slack.tcl``). A stage is found by its registers' name
  prefix, and its slack is the worst setup slack at those registers' data
  pins. The stages lie within 37.3 ps of the worst, ``hb1_s2`` and ``hb2_s2`` at
  +10.1 ps. In route_09 they lay within 40.3 ps.

.. list-table:: Setup slack by stage at SS (route_12)
   :header-rows: 1

   * - Stage
     - Flops
     - Slack (ps)
     - To the worst (ps)
   * - ``hb1_s1``
     - 639
     - +11.8
     - 1.7
   * - ``hb1_s2``
     - 87
     - +10.1
     - 0.0
   * - ``hb1_s3``
     - 32
     - +22.6
     - 12.5
   * - ``reo_out``
     - 32
     - +47.4
     - 37.3
   * - ``clp_s1``
     - 139
     - +10.5
     - 0.5
   * - ``clp_s2``
     - 169
     - +19.1
     - 9.1
   * - ``clp_s3``
     - 149
     - +10.8
     - 0.7
   * - ``clp_s4``
     - 190
     - +14.5
     - 4.4
   * - ``clp_s5``
     - 113
     - +46.9
     - 36.8
   * - ``clp_s6``
     - 117
     - +11.1
     - 1.0
   * - ``clp_s7``
     - 186
     - +11.9
     - 1.8
   * - ``clp_s8``
     - 82
     - +11.0
     - 0.9
   * - ``clp_s9``
     - 143
     - +10.8
     - 0.8
   * - ``clp_s10``
     - 52
     - +12.8
     - 2.8
   * - ``clp_s11``
     - 167
     - +10.3
     - 0.3
   * - ``clp_s12``
     - 34
     - +17.1
     - 7.0
   * - ``hb2_s1``
     - 446
     - +12.8
     - 2.8
   * - ``hb2_s2``
     - 131
     - +10.1
     - 0.0
   * - ``rgm_s1``
     - 546
     - +11.2
     - 1.2
   * - ``rgm_s2``
     - 96
     - +11.9
     - 1.9
   * - ``rgm_s3``
     - 58
     - +11.5
     - 1.5
   * - ``out_dac``
     - 64
     - +16.2
     - 6.1

Scan test
---------

Every flop except the six in the reset synchronisers is a scan flop. The
flow swaps each ``DFFHQNx1`` for the ``SDFHx1`` of its own Vt after the
floorplan, with SE on ``scan_en`` and SI on the flop's own QN until the
chains are stitched after global placement, which keeps scan nets out of the
placer's view. Each ``scan_out`` pin then takes the place of its tie cell.
``SDFHx1`` has QN only, and every link inverts. A bit shifted through ``n``
flops arrives inverted ``n`` times. Repair may size a scan flop up, and six
are ``SDFHx2`` in route_09.

The ``clk`` flops are sorted west to east into 15 columns of equal count.
Each chain runs north in the west half of its column and back south in the
east half, which brings both of its ends to the scan pins on the south edge.
Chain 15 takes every ``apb_pclk`` flop. No chain ends on the first stage of
a synchroniser, since the stitch moves such a flop away from the end.

.. list-table:: Scan chains (route_09)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0
     - ``clk``
     - 564
   * - 1 to 14
     - ``clk``
     - 565 each
   * - 15
     - ``apb_pclk``
     - 89

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The 8,563 flops
take 565 shift cycles to load, 2.825 us at 5 ns.

Each of the four clock gates is a ``cfr_clock_gate``, an ``ICGx1`` whose SE
takes ``scan_en``. The 160 gated registers therefore see every shift clock
whatever their enables hold.

When ``test_mode`` is 1, each reset synchroniser (``cfr_reset_sync``) passes
its reset input straight to its output, and the tester drives the resets of
both domains from ``rst_n`` and ``apb_presetn``. There are three
synchronisers, ``u_core_rst_sync`` on ``clk`` and ``u_apb_rst_sync`` and
``u_apb_core_rst_sync`` on ``apb_pclk``. Their six flops stay outside the
chains. They need an asynchronous clear, which no ASAP7 scan flop has, and
with the bypass in place their outputs reach no logic in test. Leaving them
out costs only the test of the six flops themselves.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0. Hold
repair at the clock tree leaves ``scan_en`` free, and the shift paths are
repaired to the same 10 ps margin as the functional ones.

Release 1.3 ECO
---------------

Release 1.3 adds the peak interrupts and peak counters of the interface
specification (Peak events) to the signed-off release 1.2 as a functional
ECO. The release 1.2 RTL, bench, cases, constraints and flow scripts stay as
they are, so ``make`` still rebuilds release 1.2's routed database, and the
ECO starts from that database. Everything the ECO adds lives in
``eco/peak_irq``: the RTL change and the bench, model and case changes as
patches that ``make`` applies to a copy in ``build/peak_irq/src``, and the
ECO stage script.

The change is confined to the register block. ``cfr_regs`` takes each path's
``peak`` and ``peak_valid`` from the regrowth monitor and registers their AND
in ``peak_event``. The threshold loop therefore gains the load of one AND
gate input on each ``peak`` flop, and nothing of the new logic sits in the
loop. The event sets ``IRQ_STATUS`` bits [4:3] and counts in the saturating
``peak_count`` one cycle later, one cycle behind the threshold update.

.. list-table:: Registers of the change
   :header-rows: 1

   * - Registers
     - Flops
     - Change
   * - ``u_regs.peak_event[1:0]``
     - 2
     - new
   * - ``u_regs.peak_count[31:0]`` (path 1 in [31:16])
     - 32
     - new
   * - ``u_regs.irq_status[4:3]``, ``u_regs.irq_mask[4:3]``
     - 4
     - new
   * - ``u_regs.irq``
     - 1
     - next state changed (five causes in the OR)
   * - ``u_regs.irq_status[2:0]``, ``u_regs.irq_mask[2:0]``
     - 6
     - next state unchanged, copied with the new bits of their registers
   * - ``u_regs.resp_rdata[17:0]``
     - 18
     - next state changed (read mux: ``ID`` bits 17 and 16, the new bits and registers)

``resp_rdata[31:18]`` keep their next state: ``ID`` differs from release 1.2
only in bits 16 and 17, and no new field reaches bit 18. The ECO keeps their
cones.

Physical plan
~~~~~~~~~~~~~

The stage (``eco/peak_irq/eco.tcl``) works on the routed release 1.2
database in these steps.

- The patched copy is synthesised by the release's own synthesis script.
  For each register of the table the stage walks the patched netlist back
  from its D pin to registers, ports and constants, and copies the cells in
  between into the database under new names. A cone input is joined to the
  net on the same pin of the same-named register in the database. The 25
  changed registers' D pins move to the copied cones, and every gate left
  without a load behind their old D nets is removed, repeatedly, until none
  is dead.
- New registers are ``SDFHx1`` scan flops, like every register of the block.
- A new cell fed only from start nets starts at the mean position of its
  drivers, so that its long wire, if any, is its own output. This keeps the
  AND of ``peak`` and ``peak_valid`` beside the monitor's flops. Every other
  new cell starts at the mean position of the placed pins it connects to,
  taken three times, which puts most of them among the register block's
  cells, south of the centre between x = 70 and 100 um.
- Fill is taken out and every start cell is locked. Each new cell then takes
  the nearest free run of sites to its first place, inside a bin ten rows
  (2.7 um) square whose cells stay within 70% of its area with it. Left to
  the legaliser alone, the first places filled 5 um bins of the register
  block to 99% and the router did not converge there. Fill goes back where
  no new cell stands, and the remaining gaps take new fill. The stage stops
  if a start cell has moved.
- Each new input on a start net then moves to the nearest net of that net's
  buffer tree that has room under the fanout limit of 24. The tree is made
  of the start's own buffers only, and the stage stops if a new cell reads
  its own output: in eco_13 the walk also went through copied buffers, and
  21 of them were joined to their own outputs. Every cone
  cell is copied, so no start gate takes new loads. Taking matching gates
  from the database instead (258 of the 882) loaded the address decode and
  slowed the configuration writes by 60 ps, a start path that the ECO may
  not mend.
- Each new flop is clocked from the nearest leaf of the ungated ``clk`` tree
  (the tree of ``u_regs.irq_reg``), at most two new flops on a leaf, so that
  no leaf grows by more than two sinks over the 22 of the tree builder.
- The new flops join the shortest ``clk`` chains, in order of name, so the
  15 chains end within one flop of each other (567 or 568, from release
  1.2's eleven chains of 565 and four of 566). They are inserted at the
  chain's head, where the scan input's buffer drives the link, so that no
  start register's output takes the load of a new scan wire. The chain list
  is written again for the scan check.
- The nets on new cells, the changed registers' D nets and every net that
  lost a pin get new global routes (incremental mode) on the flow's own
  layers, M2 to M7 for signals. Detailed routing is a stage of its own
  (``eco/peak_irq/route.tcl``) with 20 passes; any violation left is cleared
  in up to three rounds in which the nets that it names, and the signal
  nets of cells within 1 um of it, lose their wires and are routed again.
  All other wires, the power grid and the supply layers M8 and M9 stay as
  they are.
- The routed result is extracted and repaired in rounds
  (``eco/peak_irq/repair.tcl``). The cones come from synthesis at x1 sizes,
  so the resizer sizes the new cells for setup, with every start cell, every
  net with a start load and every port net held ``dont_touch``. Where a
  start path still misses setup, the new loads on its start nets move
  behind a new buffer at the net's driver, so the start net carries one
  buffer input, and the new cells are sized again, up to four times. A
  start path still under the flow's 10 ps margin was slowed by the change,
  since release 1.2 holds every path above it; its start logic cells may
  then take the faster flavour of the same footprint and pins, RVT to LVT
  (undoing power recovery) and LVT to SLVT, so that no start cell moves and
  no wire is rerouted. Flops, clock gates and clock nets keep their flavour.
  Slew, capacitance, fanout and hold are repaired last. A round repairs
  while setup or hold is under its 10 ps margin, at most three rounds. A
  repair that resizes a start cell to another footprint, or removes one,
  stops the stage.

ECO targets
~~~~~~~~~~~

The bounds come from the patch's own synthesis (the frozen synthesis
script on the patched copy): 882 cells in the cones of the 63 registers of
the table, 38 new flops, no constant input, and 351 cone inputs (349
register outputs and 2 ports).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_added``
     - 1,152
     - 882 cone cells and 38 flops, and up to two hold buffers at each of
       the 116 new endpoints (63 D pins, 38 new scan inputs and the 15 scan
       inputs that follow an insertion)
   * - ``cells_removed``
     - 882
     - the old cones of the changed registers compute a subset of the new
       cones' functions, so they hold no more cells than the new cones
   * - ``nets_rerouted``
     - 1,550
     - 882 cone outputs, 38 flop outputs, 351 cone inputs, up to 38 clock
       leaves and 15 chain links, and up to 226 nets of hold buffers and of
       removed cells' inputs
   * - ``power_mw``
     - 70
     - the project's power goal of release 1.2

Sign-off's ``[frozen]`` table compares the ECO's final database with
release 1.2's. It keeps the ports, the pins and their order, the outline,
the placement of every start cell and the clock tree (its cells, their
places and their sinks), and the supply layers M8 and M9. The changes that
it allows are named under ``except``: the 38 new registers by pattern, as
new sinks on existing leaves of the core clock, and the 240 gates that the
sweep removed, one by one, since they carry the numbers synthesis gave
them. That list is generated from the stage's ``removed_cells.txt`` by
``eco/peak_irq/frozen_except.py``, and ``make checks-eco`` fails if it no
longer equals the stage's removals. New cells are not changes of the start,
so they need no entry.

Release 1.2's figures are held on the ECO'd database as well: setup and FF
hold at the flow's 10 ps margin, every main-chain stage within 60 ps of the
worst, latency ``G + 22``, drop within 2%, the SLVT share and fanout limits,
and the project's own checks. The chip must keep its floorplan, so the
block's LEF view keeps release 1.2's outline, pins and M8 and M9
obstructions, and its M7 obstructions stay out of the keep-out bands
(``make check-eco-lef`` and ``check-eco-views``). Its other obstructions
follow the block's own wires and Vt implants, which the ECO changes. This
section first asked for a LEF equal to release 1.2's in full; eco_13's LEF
differed in those inner obstructions, which the chip does not route over.
