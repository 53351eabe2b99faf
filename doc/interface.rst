Cutter-CFR interface
====================

This note specifies what is seen at the ports and in the registers of
``cutter_cfr``, fully enough to verify the block from. Numerical behaviour,
the schedule and the latency are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 1.2288 GHz
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - west
     - core reset, active low
   * - ``duc_strobe``
     - 1
     - in
     - ``clk``
     - west
     - marks the cycle of each input sample, every fourth cycle
   * - ``duc_i0``, ``duc_q0``, ``duc_i1``, ``duc_q1``
     - 16 each
     - in
     - ``clk``
     - west
     - path 0 and path 1 samples, valid with ``duc_strobe``
   * - ``dac_i0``, ``dac_q0``, ``dac_i1``, ``dac_q1``
     - 16 each
     - out
     - ``clk``
     - east
     - one complex sample per path per cycle
   * - ``dac_valid``
     - 1
     - out
     - ``clk``
     - east
     - the samples at the ``dac_`` ports are valid
   * - ``apb_pclk``
     - 1
     - in
     -
     - south
     - APB clock, asynchronous to ``clk``, with a period of at least 12
       ``clk`` periods (100 MHz against 1.2288 GHz)
   * - ``apb_presetn``
     - 1
     - in
     - asynchronous
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - south
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - south
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - south
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - south
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - ``apb_pclk``
     - south
     - APB3 completion and error
   * - ``apb_irq``
     - 1
     - out
     - ``apb_pclk``
     - south
     - interrupt, high while ``IRQ_STATUS & IRQ_MASK`` is not zero
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - bypasses the reset synchronisers; 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - static in ``func``
     - south
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - shift clock
     - south
     - scan chains; chains 0 to 14 on ``clk``, chain 15 on ``apb_pclk``

``scan_out`` is driven low until the chains are stitched in the layout flow.

Samples
-------

Inputs are captured in the cycles of frame phase 0, as the specification
describes under Frame and strobe. After reset the outputs are zero and ``dac_valid`` is low until the
first valid output, ``y2[110]`` at 47 taps, reaches the ports in cycle
``S0 + 132``, where ``S0`` is the cycle of the locking strobe. From then on
every cycle carries one valid output per path and ``dac_valid`` stays high.
Both paths have the same latency, ``G + 22`` cycles.

APB transfers
-------------

The slave follows APB3. Every transfer has wait states: the access is passed
to the core domain by a four-phase request and acknowledge handshake and
completes in seven ``apb_pclk`` cycles, setup phase included. A
histogram word takes seven as well, and up to nine when the read meets a
bank swap and waits for the drain. ``apb_pready`` is high for one
cycle at the end of each transfer, with ``apb_prdata`` and ``apb_pslverr``.

A transfer ends with ``apb_pslverr`` set and has no effect when:

* it writes a ``WINDOW`` value outside 17 to 23 to ``HIST_CTRL``;
* it writes to a histogram bank address;
* the core is in reset when it starts, or ``rst_n`` asserts while it waits.

Reads of unmapped register addresses return zero, and writes to them or to
read-only registers are ignored, all without an error. A write to
``PEAK_COUNT0`` or ``PEAK_COUNT1`` clears it, whatever the value written.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low, ``apb_presetn`` high
     - The datapath, histograms, thresholds and registers return to their
       reset values. The outputs go to zero and ``dac_valid`` low within 3
       cycles of ``rst_n`` falling. The APB side sees the reset two to
       three ``apb_pclk`` cycles after the fall. A transfer waiting when
       ``rst_n`` falls ends with ``apb_pslverr`` and no effect, unless the
       core had already answered it and the answer reaches the APB side
       before the reset does. Such a transfer completes normally, and a
       write completed so is then cleared by the reset with every other
       register. A transfer that starts while the APB side sees the core in
       reset ends with ``apb_pslverr`` and no effect.
       Such a transfer takes three ``apb_pclk`` cycles when it starts while
       the APB side sees the core in reset, and one waiting when ``rst_n``
       falls ends by the fourth rising ``apb_pclk`` edge after the fall.
   * - ``rst_n`` rises
     - The APB side sees the core leave reset at the fourth ``apb_pclk``
       edge after the rise. A transfer whose setup phase is in the first or
       second ``apb_pclk`` cycle after the rise ends with ``apb_pslverr`` and
       no effect. From the third cycle on, transfers are carried out. The core accepts no request until the
       APB side has seen the reset and dropped its request. The frame
       locks on the first strobe after the core's reset synchroniser
       releases, 2 to 3 ``clk`` cycles after ``rst_n`` rises.
   * - ``apb_presetn`` low, ``rst_n`` high
     - The core keeps running with its configuration. A transfer in flight
       when ``apb_presetn`` falls may or may not take effect, and the
       master sees no completion for it. ``apb_irq`` is low during the
       reset, and ``apb_pready`` and ``apb_pslverr`` are low from the first
       rising ``apb_pclk`` edge in it.
   * - ``apb_presetn`` rises
     - The APB side leaves its reset at the second rising ``apb_pclk``
       edge after the rise. A transfer whose setup phase is in the first
       cycle after the rise therefore takes eight cycles, and later ones
       take seven. The first transfer also waits until the handshake of any
       abandoned transfer has ended, and then completes normally.

Register map
------------

Registers are 32 bits wide at 0x000 to 0x0FF. Addresses 0x100 to 0x3FF
are unmapped register addresses. Configuration writes take effect in the
core cycle in which the request is seen. Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xCF02_2F13 at 47 taps
     - [31:16] revision, 0xCF02 from release 1.3 (0xCF01 before), [15:8] HB1 length, [7:0] HB2 length
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``STROBE_ERR`` sticky, write 1 to clear; [1] ``LOCKED``; [2] ``OUT_VALID`` (``dac_valid``)
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``PRE_SWAP``, [1] ``POST_SWAP``, [2] ``STROBE_ERR`` (set with the sticky bit), [3] ``PEAK0`` and [4] ``PEAK1`` (new in release 1.3)
   * - 0x00C
     - ``IRQ_MASK``
     - RW
     - 0
     - [4:0] enables for the causes of ``IRQ_STATUS`` ([4:3] new in release 1.3)
   * - 0x010
     - ``HIST_CTRL``
     - RW
     - 0x0000_1700
     - [0] ``ENABLE``; [12:8] ``WINDOW`` (``W``), 17 to 23
   * - 0x014
     - ``HIST_SEQ``
     - RO
     - 0
     - [15:0] pre-clip windows completed, [31:16] post-interpolation windows completed, each modulo 2^16
   * - 0x020, 0x040
     - ``THRESH_BASE0``, ``THRESH_BASE1``
     - RW
     - 0x00FF_FFFF
     - [23:0] relaxed threshold, 8 fraction bits
   * - 0x024, 0x044
     - ``THRESH_MIN0``, ``THRESH_MIN1``
     - RW
     - 0
     - [23:0] lowest threshold
   * - 0x028, 0x048
     - ``TIGHTEN0``, ``TIGHTEN1``
     - RW
     - 0
     - [23:0] step down per peak
   * - 0x02C, 0x04C
     - ``RELAX0``, ``RELAX1``
     - RW
     - 0
     - [23:0] step up per cycle without a peak
   * - 0x030, 0x050
     - ``LIMIT_SQ0``, ``LIMIT_SQ1``
     - RW
     - 0xFFFF_FFFF
     - [31:0] peak limit on ``I*I + Q*Q`` of an output
   * - 0x034, 0x054
     - ``THRESH0``, ``THRESH1``
     - RO
     - 0x00FF_FFFF
     - [23:0] the threshold register ``T`` at the cycle of the read
   * - 0x038, 0x058
     - ``PEAK_COUNT0``, ``PEAK_COUNT1``
     - RW, a write clears
     - 0
     - [15:0] valid peaks of the path since reset or the last write, saturating at 0xFFFF (new in release 1.3)

A ``HIST_CTRL`` write whose ``WINDOW`` lies outside 17 to 23 is refused as a
whole: neither field changes and the transfer ends with ``apb_pslverr``.
``HIST_CTRL`` is read by each histogram when a window starts.

Peak events
-----------

New in release 1.3. A valid peak of path ``k`` is a cycle ``c`` in which
that path's regrowth monitor flags a peak on a valid sample, the same event
that tightens ``THRESHk`` at the end of ``c``. The register block registers
the event once, so it sees the peak in cycle ``c + 1``, and on the edge that
ends ``c + 1`` it sets ``IRQ_STATUS.PEAKk`` and counts the peak in
``PEAK_COUNTk``. A read whose request is seen in cycle ``c + 2`` or later
returns both, one cycle after the tightened threshold can be read. In the
cases below, "the same cycle" means the register block's cycle ``c + 1`` and
the core cycle in which the APB request is seen.

``apb_irq`` is the OR of the ``IRQ_STATUS`` bits enabled by ``IRQ_MASK``,
registered in the core domain and passed to ``apb_pclk`` by a two-flop
synchroniser, as for the older causes. ``PEAK_COUNTk`` counts every valid
peak of its path, one a cycle at most, and holds 0xFFFF once it gets there.
A write of any value to it clears it, and the write completes without an
error. Release 1.2 (``ID`` 0xCF01) has none of these bits or registers:
there ``IRQ_STATUS`` and ``IRQ_MASK`` bits [4:3] read zero and offsets 0x038
and 0x058 are unmapped.

Histogram banks
---------------

Only the frozen bank of each histogram is mapped. Each entry takes two words.

.. list-table::
   :header-rows: 1

   * - Range
     - Histogram
     - Entry ``b`` at
   * - 0x400 to 0x5FF
     - pre-clip, path 0
     - 0x400 + 8b
   * - 0x600 to 0x7FF
     - pre-clip, path 1
     - 0x600 + 8b
   * - 0x800 to 0xBFF
     - post-interpolation, path 0
     - 0x800 + 8b
   * - 0xC00 to 0xFFF
     - post-interpolation, path 1
     - 0xC00 + 8b

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - entry + 0
     - [23:0] count, [31:24] sum [7:0]
   * - entry + 4
     - [30:0] sum [38:8], [31] zero

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back samples in one bin, any number in a row
     - Each is counted and summed exactly.
   * - Samples of both paths in the same cycle
     - Each path has its own banks and pipeline; both are counted.
   * - A window ends while software reads a frozen bank
     - The reads after the swap return the newly frozen bank. Software
       compares ``HIST_SEQ`` before and after its reads and reads again
       when it has moved. At ``W = 17`` a full readout of all four frozen
       banks (768 words, about 60 us) fits within one window.
   * - An APB read arrives as the bank swaps
     - It is held until the updates in flight have drained, then reads the
       newly frozen bank.
   * - An APB read reaches the histogram just before the window's last
       sample
     - It reads the bank frozen until then, complete, ahead of the first
       update of the new window into that bank.
   * - A configuration write during traffic
     - ``THRESH_*``, ``TIGHTEN``, ``RELAX`` and ``LIMIT_SQ`` take effect in
       the threshold update of the cycle after the write; ``HIST_CTRL`` at
       the start of the next window of each kind.
   * - A register written by APB in the same cycle as hardware sets it
     - A set of ``STROBE_ERR`` or an interrupt cause wins over a W1C clear
       in the same cycle.
   * - A W1C of ``IRQ_STATUS.PEAKk`` in the same cycle as a peak of path ``k``
     - The bit stays set, as for every cause (new in release 1.3).
   * - A write to ``PEAK_COUNTk`` in the same cycle as a peak of path ``k``
     - The count is cleared and the peak counted after the clear, so the
       register then reads 1 (new in release 1.3).
   * - A read of ``PEAK_COUNTk`` in the same cycle as a peak of path ``k``
     - The read returns the count before that peak. A read seen in cycle
       ``c + 2`` or later includes it (new in release 1.3).
   * - A peak while ``PEAK_COUNTk`` holds 0xFFFF
     - The count stays at 0xFFFF and ``IRQ_STATUS.PEAKk`` is set as usual
       (new in release 1.3).
   * - ``rst_n`` alone in mid-count
     - Both counts, ``IRQ_STATUS`` and ``IRQ_MASK`` return to zero with the
       other registers; peaks are counted again from the first valid
       output after the reset, as the thresholds tighten again (new in
       release 1.3).
   * - ``apb_presetn`` alone in mid-count
     - The counts and ``IRQ_STATUS`` keep counting and setting in the core
       domain, and ``apb_irq`` is low while the APB side is in reset (new in
       release 1.3).
   * - A strobe in the wrong phase
     - It is ignored and sets ``STATUS.STROBE_ERR`` and ``IRQ_STATUS.STROBE_ERR``.
   * - A missing strobe in phase 0
     - The inputs are captured anyway and the same error bits are set.
       In both cases ``STATUS.STROBE_ERR`` and ``IRQ_STATUS.STROBE_ERR`` are
       set two cycles after the cycle of the wrong or missing strobe.

Histogram unit
--------------

The histograms are one unit, ``cfr_histograms``, in the core clock domain.
Its ports are listed below so that the unit can be tested alone. Binning,
windows, swaps and the bank layout are as the specification gives them
under Histograms. Every input is sampled on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``rst_n``
     - 1
     - in
     - synchronous core reset, active low
   * - ``scan_en``
     - 1
     - in
     - scan shift; low in normal operation
   * - ``pre_valid``, ``pre_path``
     - 1, 1
     - in
     - one pre-clip sample of path ``pre_path`` in this cycle
   * - ``pre_exp``, ``pre_mant``
     - 5, 16
     - in
     - its exponent ``e`` and mantissa ``m``
   * - ``post_valid0``, ``post_exp0``, ``post_mant0``
     - 1, 5, 16
     - in
     - one post-interpolation sample of path 0 (the same for path 1)
   * - ``hist_enable``, ``hist_window``
     - 1, 5
     - in
     - ``HIST_CTRL.ENABLE`` and ``WINDOW``, read when a window starts
   * - ``pre_swap``, ``post_swap``
     - 1
     - out
     - one-cycle pulse when a bank of that kind has swapped and drained
   * - ``pre_seq``, ``post_seq``
     - 16
     - out
     - windows completed of each kind (``HIST_SEQ``)
   * - ``rd_req``, ``rd_addr``
     - 1, 12
     - in
     - one-cycle request to read the word at ``rd_addr`` (0x400 to 0xFFF)
   * - ``rd_ack``, ``rd_data``
     - 1, 32
     - out
     - one-cycle acknowledge with the word

The pre-clip stream carries a path 0 sample at most every other cycle,
with its path 1 partner in the next cycle. Each post-interpolation port
carries at most one sample per cycle, and path 1's sample of an index
arrives one cycle after path 0's. Windows are counted on path 0's samples
and a path 1 sample goes to the bank of its partner.

Only one read may be outstanding. ``rd_ack`` follows ``rd_req`` after five
cycles when no swap is draining, and up to four cycles later when the
request meets a swap of its kind. A read during ``rst_n`` is dropped.

Each of the eight register files is clocked through its own clock gate.
The file of bank ``b`` of histogram ``H`` (``u_pre_hist0``, ``u_pre_hist1``,
``u_post_hist0``, ``u_post_hist1``) is ``H.g_bank[b].u_ram``. Its clock
pins are on ``gated_clk``, and its read and write enables are ``ren`` and
``wen`` there. With ``scan_en`` low, a rising edge reaches a file exactly
when its ``ren`` or ``wen`` is high at that edge, and the file's contents
and read data are as they would be with an ungated clock. With ``scan_en``
high every edge reaches every file and ``ren`` and ``wen`` are low. From
the second edge of ``rst_n`` on, no edge reaches any file until a read or
an update is made after reset. The first edge in reset may still write a
file, but every entry reads zero after reset.
