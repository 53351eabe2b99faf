Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three passes: ordinary operation, limits and mode changes, and the
budgets. A second review of the plan added four cases (C1 to C4), and a
third review, of the rebalanced pipeline, added six (D1 to D6). A review of
the routed block of route_06 added five more (E1 to E5). Review of the
gated register-file clocks of release 1.2, from the requirements and the
specification's Histograms, Power and Clocking sections alone, added six
(G1 to G6), and a review of the gated valid vectors and the choice of the
files' clock feeds added seven (G7 to G13). The release 1.3 ECO was
reviewed from the requirements and the interface's register sections and
the specification's Release 1.3 ECO section alone, which added ten (H1 to
H10). Each row
gives the failing case, its severity, the fix and the test or run in this
repository that covers it. Bench runs are named by their plusargs in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset, unreset delay lines feed stale or unknown samples to the
       regrowth monitor and the histograms, so the threshold becomes unknown
       or is tightened by old data.
     - serious
     - A valid bit travels with the data and qualifies the peak flag, the
       threshold update and both histogram updates.
     - Bench ``core_reset`` (bit-exact from the restart); gate-level runs of
       sign-off from random and all-ones starts; the four-state reset check
       (planned with the full sign-off pass).
   * - R2
     - A ``rst_n`` pulse of about 1 ns during a waiting APB read is missed by
       the APB side, which then waits forever, or the core executes a
       request that the APB side already ended.
     - serious
     - ``rst_n`` has its own synchroniser in the ``apb_pclk`` domain; the
       transfer ends with ``apb_pslverr``; the core's request synchroniser
       has no reset and the core arms only after the APB side has seen the
       reset and the request is low.
     - Bench ``core_reset`` (short pulses at several phases during reads and
       writes, and an access in the first cycle after reset).
   * - R3
     - The stage budget counted a full adder's carry delay; its sum output
       costs about 90 ps at SS, so a nine-level compressor tree does not fit
       one stage.
     - serious
     - About six carry-save levels per stage; each product and each filter
       tree takes two stages; the schedule was recut to 37 cycles beyond
       ``G``, and later to 22 when the stages were balanced.
     - Placed timing at SS with scan, OCV and uncertainty (``runs/``); the
       routed per-stage slack table (planned with the full pass).
   * - R4
     - With a window below ``2^17`` samples a bank swaps before software can
       read all four frozen banks, so software retries forever.
     - minor
     - ``W`` from 17 to 23; other values are refused with ``apb_pslverr``.
     - Bench ``registers`` (refused values) and ``histogram`` (full readout
       at ``W = 17`` within one window).
   * - R5
     - Counted in output cycles, a pre-clip window could hold at most
       ``2^22`` samples.
     - minor
     - Each window counts ``2^W`` samples of its own stream.
     - Bench ``histogram`` (window totals of each kind).
   * - R6
     - A macro row placed from a fixed west offset leaves under 1 um of
       margin when the die shrinks.
     - minor
     - The row is anchored at the north-east corner.
     - Floorplan check in CI.
   * - R7
     - Flush with the north edge, the 64x64 macros' M4 pins fall off the
       track grid.
     - minor
     - Each macro's origin y is a multiple of 0.048 um.
     - Floorplan check in CI; pin access at detailed route (planned).
   * - R8
     - The utilisation estimate left out the tap cells that sign-off counts.
     - minor
     - The core is sized with taps included.
     - Floorplan check in CI.
   * - R9
     - Path 1 reaches the clipper one cycle after path 0, so the latencies of
       the two paths would differ.
     - minor
     - Path 0 takes one more register before the ports.
     - Bench ``latency`` runs measure both paths.
   * - C1
     - The core reset is asserted asynchronously into running APB-side
       logic, so ``apb_pready`` and ``apb_pslverr`` can be captured
       inconsistently.
     - serious
     - The APB-side copy of the core reset passes two plain ``apb_pclk``
       flops before any logic uses it, and the core arms only after the
       APB side reports that it has seen the reset.
     - Bench ``core_reset``; the crossing check of sign-off.
   * - C2
     - The clip compare and the gain could read the threshold in different
       cycles, so a sample marked for clipping can grow.
     - serious
     - Each sample takes one threshold value when it enters the clipper and
       carries it to the gain multiplier.
     - Bench ``clip_loop`` (threshold moving every cycle, bit-exact); the
       clipper's unit bench.
   * - C3
     - After reset the delay lines still hold old samples when the first
       new sample arrives, so old data reaches the histograms and the
       threshold.
     - serious
     - A filter output is valid only when all its taps hold post-reset
       samples; the first valid output is defined in the specification.
     - Bench ``core_reset`` and ``workload`` (``dac_valid`` at the first
       valid index).
   * - C4
     - A ``THRESH_BASE`` written before traffic was not applied to the first
       samples, which passed unclipped.
     - serious
     - While the monitor's sample is not valid, ``T`` copies
       ``THRESH_BASE`` in every cycle.
     - Bench ``config_order``.
   * - D1
     - ``clp_s8`` was estimated at six or seven adder levels of ``Y0*D``
       and a 37-bit add, 840 to 930 ps against about 720 ps.
     - serious
     - None needed: the levels are split between ``clp_s7`` and ``clp_s8``
       as listed, and ``clp_s8`` placed with +192.7 ps of setup slack.
     - Stage table of place_04 and of the routed run.
   * - D2
     - ``rgm_s2`` was estimated at six adder levels and a 16-bit add, over
       the stage budget.
     - serious
     - None needed: it placed with +121.6 ps.
     - Stage table of place_04 and of the routed run.
   * - D3
     - ``hb2_s2`` was estimated at five adder levels and a 20-bit add, over
       the budget once setup and OCV are counted.
     - serious
     - None needed in the RTL: it placed with +59.8 ps, the lowest stage.
       The repair that lifted it with the others was withdrawn (E1).
     - Stage table of place_04 and of the routed run.
   * - D4
     - Stages cut by adder levels alone still differ by far more than
       60 ps (estimated 230 to 930 ps of logic), so the stage balance cannot
       be met.
     - serious
     - The placed stages spread from +59.8 to +206.3 ps. The lifting of the
       lower stages by a 150 ps repair margin was withdrawn (E1); the cuts
       and power recovery now balance them, and the routed table is the
       measure.
     - ``make check-stage-slack`` on the routed database.
   * - D5
     - The specification said both paths reach the histograms in the same
       cycle, but path 1 comes one cycle after path 0, so a window ended
       by path 0's last sample would leave path 1's last sample to the
       next bank.
     - serious
     - The window unit already puts each path 1 sample into the bank of its
       path 0 partner; the specification now says so.
     - Bench ``histogram`` (whole banks of both paths, bit-exact).
   * - D6
     - The plan did not say how the clock gates behave in scan shift, so
       gated registers would shift only when a shifted enable bit is set.
     - minor
     - Every gate takes ``scan_en`` as its test enable; the specification
       now says so.
     - ``make check-scan`` (shift through every chain of the final
       netlist).
   * - E1
     - The routed stage table was met by repairing every path to a 150 ps
       margin: 270 buffers, 603 resized cells and larger scan flops whose
       only purpose was to lift the lightest stages. The block went all LVT
       and its power rose from 100.0 to 103.7 mW, and the table said nothing
       about the balance of the pipeline.
     - serious
     - The setup repair margin is 10 ps, derived from the measured
       estimate-to-extraction difference. The regrowth monitor's cut moved
       two sum bits into ``rgm_s2``. Power recovery slows the stages with
       slack to spare, down to its 10 ps margin.
     - Stage table of route_08 before and after recovery, with the count of
       cells that setup repair added; ``make check-stage-slack``.
   * - E2
     - Power recovery compared the smaller of the SS and FF slacks with a
       threshold, did not time again after putting cells back, and undid
       every swap when one path fell 0.5 ps under it, so route_06 ended
       with no RVT cell.
     - serious
     - Recovery judges every swap at SS on the extracted parasitics, which
       a swap by ``replace_cell`` keeps, puts back only the cells of the
       round on paths under the margin and the drivers past a slew or
       capacitance limit, and times again after every round.
     - route_08: Vt shares, leakage and setup before and after recovery.
   * - E3
     - Hold at FF was met by 1.05 ps, on a post-clip histogram read address
       into its register file, in a block that the chip may time flat.
     - moderate
     - Hold margin 10 ps, derived in the specification; the ECO repairs in
       rounds on fresh extraction until nothing is left under the margin.
     - Sign-off's FF hold slack and the hold buffer counts in route_08.
   * - E4
     - No margin of the flow was derived, so a reader could not tell a
       requirement from a flow choice.
     - moderate
     - The specification derives each margin and budget of the flow from
       the clock, the uncertainty, the derate and measured correlation.
     - Timing margins and budgets in the specification.
   * - E5
     - The integration notes gave the die of route_04.
     - minor
     - Every figure in ``doc/`` and the README names its run and was
       brought to route_08.
     - route_08.
   * - F1
     - Nothing showed which registers drive wide fanouts from placed
       timing. On route_09's placement 56 registers reached 40 sinks or
       more, and the reorder's kept copy of the first half-band's phase
       ring was gone: synthesis merged the unmarked ring into the kept one,
       so one flop drove the entry muxes in the west and the reorder 51 um
       away.
     - moderate
     - ``make check-fanout`` tables every register over 24 leaf sinks on
       the placed database against its stage's worst slack and its sinks'
       unit regions, and fails on one that pays to clone and is neither
       cloned nor listed as fanout that is the function. Both phase rings
       carry keep. The table and the decision for each class are in the
       specification.
     - ``make check-fanout`` and its bad case; the table of route_12.
   * - F2
     - Each sign-off run draws 44 of the die's 216 DRC windows, so macro
       edges, band edges and strap vias elsewhere had never been checked.
     - moderate
     - Sign-off's DRC ran with 20 further seeds on the release 1.1 build,
       each in its own folder.
     - route_12: the seeds and their verdicts.
   * - F3
     - ``make check-views`` compared the Liberty models with the same block
       timing that set them. Timed flat in a top, the release 1.0 models
       read up to 28.3 ps optimistic for setup at SS on the inputs, since
       their scalar checks assumed an ideal edge, and 3.9 ps optimistic for
       hold on ``apb_irq``.
     - moderate
     - Setup and hold are tables over six input slews for each data edge,
       and each output edge takes its own shift. ``make check-liberty-flat``
       times a top of 212 registers with each model and flat, within
       bounds derived in the integration notes.
     - ``make check-liberty-flat`` and its bad case; route_12.
   * - F4
     - FF hold ended at +9.68 ps, under the flow's 10 ps margin: a swap to
       RVT lightens its driver's load, which sped up launching flops on
       scan links beside the swapped gates.
     - minor
     - Recovery puts back every swapped cell on a net of a path under the
       hold floor and stops with an error if hold ends under it.
     - Power recovery's log and sign-off's FF hold in route_12 (+9.995 ps,
       the flow reading +10.0 ps).
   * - F5
     - 2,435 hold buffers (4.3% of the cells) with no record of where they
       sit. The register files were clocked level with the flops that
       launch into them, so their 50 ps input hold took one to four buffers
       on each address and data bit.
     - minor
     - The register files' clock buffers hang two levels above the nearest
       register leaf. ``scripts/hold_buffers.tcl`` breaks the buffers down
       by endpoint class and clock arrival.
     - Hold buffer tables of route_09 and route_11 (``runs/route_11.rst``), ``make hold-buffers``.
   * - F6
     - The routed result did not repeat at a fixed thread count.
     - minor
     - The clock tree stage took the register files in the order of their
       object handles; it now takes them by name. Every stage's database
       repeats byte for byte.
     - Stage databases of route_11 and route_12 compared.
   * - G1
     - The testbench's workload leaves the histograms off, so with gated
       register files sign-off's power figure (about 47 mW expected) leaves
       out the files' clock power and the histogram logic of a block whose
       histograms count, about 30% of the block.
     - serious
     - Sign-off's power is also run with the bench's histogram run as the
       workload (``-D power_run=test=histogram``, every histogram counting
       with swaps and read-out), and the specification and integration
       notes give both figures. The workload run stays the locked one.
     - Sign-off power with both workloads on the release 1.2 database
       (runs/route_14.rst).
   * - G2
     - A fill bank draws its full power for a whole window (0.1 to 6.8 ms),
       a steady load to the grid, but static drop taken with the workload's
       activity counts every file at its 2 mW estimate alone.
     - serious
     - The chip's drop budget keeps the figure with every file clocked on
       every edge, which is release 1.1's measured drop (1.81% VDD, 1.33%
       VSS). Sign-off's drop with each workload is given beside it.
     - Sign-off ir on route_12 and on the release 1.2 database with both
       workloads.
   * - G3
     - The outcome of an APB read whose macro access falls just before a
       swap was not specified, nor whether it can meet an update on the
       file's one read port.
     - serious
     - Specified: a read issued before the window's last sample reads the
       bank frozen until then, complete, and its macro read falls before
       the first update of the new window reaches that file. A read issued
       from the last sample on waits for the drain and reads the newly
       frozen bank.
     - Unit bench ``tb_hist_gating``, reads at offsets around each kind's
       swap with back-to-back hits on the read bin.
   * - G4
     - A histogram read dropped by ``rst_n`` would leave the APB transfer
       without an acknowledge.
     - none
     - Not a fault of the change. The APB side has ``rst_n``'s own
       synchroniser and ends any access during or across a core reset with
       ``apb_pslverr`` (R2).
     - Bench ``core_reset``.
   * - G5
     - The first edge in reset still reaches a file that had an update in
       flight, and writes it, against the text "closed from the first edge
       in reset".
     - minor
     - Text corrected: edges up to and including the first edge in reset
       may reach a file. The valid vectors' reset wins over a write's
       valid bit in the same cycle, so every entry reads zero after reset.
     - Unit bench ``tb_hist_gating``, reset in mid-window with back-to-back
       hits.
   * - G6
     - The Clocking section said OpenSTA passes no edge through a gate
       whose test enable is held at 1 and also that the gated pins are
       timed in shift.
     - minor
     - Text states what each timer does. The flow leaves ``scan_en`` free
       and times the gated pins. The shift-mode constraints hold
       ``scan_en`` at 1 at its loads but the gates' test enables, so shift
       mode times the gated pins in OpenSTA as well.
     - ``make check-shift-clocks``; sign-off clocks, constrained and slack
       in shift.
   * - G7
     - The specification did not say when ``clear_soon`` is set. Read as
       set from a count one short of the last sample, it rises a cycle after
       the clear, the gate blocks the clear and the next window adds onto
       data two windows old.
     - none
     - Not a fault of the RTL, which loads ``clear_soon`` from a count of
       at least ``2^W - 2`` and holds it high in the clear's cycle. The
       specification now gives the rule and the cycle, for both paths.
     - Unit bench ``tb_hist_gating`` (every bank of both kinds and paths
       exact over two to four windows); bench ``histogram``.
   * - G8
     - An APB read whose macro read falls on the clear's edge could read
       its valid bit after the clear and return zero for a complete bank.
     - none
     - Not a fault of the RTL: the valid bit is looked up while the read's
       ``port_ren`` is high and registered on the macro-read edge, before
       the clear takes effect. Now stated.
     - Unit bench ``read_after_swap``, reads raised two and one cycles
       before the last sample.
   * - G9
     - The text gave the valid-vector gates no test enable, which would
       stop every chain through the vectors in shift.
     - none
     - The gates take ``scan_en`` on their test enable, as every gate does.
       Now stated.
     - Scan shift check through every chain (``make check-scan``).
   * - G10
     - The clock tree description still counted four gates and gave the
       vector gates no subtree or arrival figures.
     - minor
     - The description and the arrival figures are taken from the release
       1.2 run.
     - runs/route_14.rst.
   * - G11
     - The files' lead is judged against the block's mean arrival, summed
       over the files, so one file can stay level with its own launching
       flops while another leads by 30 ps, and the lead was shown at SS
       alone.
     - minor
     - Kept as a target on the mean, because the setup and hold of every
       path into and out of each file are signed off at SS and FF whatever
       the lead. The run record gives each file's lead at SS and FF.
     - ``make macro-clocks``; sign-off timing at SS and FF.
   * - G12
     - The arrival table was measured on route_09 and not since.
     - minor
     - The run record of release 1.2 gives sign-off's mean arrivals and
       port figures; the per-pin table was not measured again.
     - Sign-off port budgets and skew (runs/route_14.rst).
   * - G13
     - The text did not say which registers decode a valid bit's write; if
       they acted an edge before ``port_wen``, the gate would block it.
     - none
     - The decode uses ``port_wen`` and ``hist_s3_bin``, the registers of
       the macro's own write. Now stated.
     - Unit bench ``tb_hist_gating``.
   * - H1
     - The copied cones join each input at the start register's own pin,
       the root of its buffer tree. The core reset reaches about 45 new
       gates, and the copy of the reset bypass mux would drive them all
       from one unbuffered net, past the fanout limit of 24 and slowing
       the reset tree under the histograms' valid gates.
     - serious
     - After legalisation each new input on a start net moves to the
       nearest net of that net's buffer tree with room under the fanout
       limit, and the copied reset mux's own output net is repaired for
       fanout and slew by the ECO's repair rounds. Taking matching gates
       from the database instead of copying them was tried and dropped: it
       loaded the address decode and slowed start paths by 60 ps.
     - ECO sign-off: electrical and slack on the ECO'd database;
       ``make checks-eco`` fanout.
   * - H2
     - New flops inserted after the nearest chain member put about 60 um of
       scan wire on a main-chain register's output, a start path that the
       ECO may not repair. The first trial run read -49 ps of setup at
       ``hb2_s1_row_i`` for this reason.
     - serious
     - The new flops go to the head of each chain, where the scan input's
       buffer drives the link, so no start register's output takes a new
       load. The long link lands on a new flop's own output.
     - ECO sign-off slack in both modes; ``make checks-eco`` scan flush
       through every chain.
   * - H3
     - Two new sinks on a clock leaf delay its 22 start flops by a few ps,
       which can take a start path that hold repair left just above the
       10 ps margin below it, with no repair allowed on start cells.
     - serious
     - At most two new flops per leaf, as before. The risk is measured,
       not removed: sign-off's FF hold on the ECO'd database is compared
       with release 1.2's, and any start path below the margin is listed.
     - ECO sign-off slack at FF; runs/ record of the ECO. In eco_14 it
       read +10.001 ps against release 1.2's +9.991 ps, with no start path
       below the margin.
   * - H4
     - The bound on ``nets_rerouted`` (1,550) is below its own worst case:
       232 hold-buffer nets alone exceed the 226 allowed together with the
       removed cells' inputs, and the new scan-enable pins were not counted.
     - serious
     - The bounds stay as written before the first ECO run. If a bound is
       missed, the item goes to ``signoff/pending`` with its figure and
       this cause.
     - ECO sign-off goals. eco_14 measured 2,130 and the item is listed in
       ``signoff/pending`` (``runs/eco_14.rst``).
   * - H5
     - The start place of cells whose pins all go to other new cells was
       undefined, and the AND of ``peak`` and ``peak_valid`` could be
       pulled toward the register block, putting tens of um of wire on the
       one-cycle threshold loop.
     - serious
     - A cell fed only from start nets stands at the mean of its drivers,
       so the AND sits by the monitor's flops and its long wire is its own
       output. Other cells start at the mean of their placed neighbours,
       taken three times.
     - ``make checks-eco`` threshold response and stage table; sign-off
       slack.
   * - H6
     - "The next read returns it one higher" is false when more peaks,
       saturation or a clear come within the 86 core cycles to the next
       read.
     - minor
     - Now: a read seen in cycle ``c + 2`` or later includes that peak.
     - Bench run ``peak_clear``.
   * - H7
     - The bound on removed cells does not follow from the functions, since
       the routed cones hold repair buffers; ``irq_status[2:0]`` and
       ``irq_mask[2:0]`` keep their next state and need no copy.
     - minor
     - The bound stands as written. The six registers are copied with the
       rest; their cones cost a few cells.
     - ECO sign-off goals.
   * - H8
     - The chain lengths quoted (565 and 566) disagree with the scan
       table (564 and 565).
     - minor
     - The table is route_09's. Release 1.2's chain list (route_15) has
       eleven chains of 565 and four of 566; the text says so.
     - ``make checks-eco`` scan flush.
   * - H9
     - The reroute named no layer range, and a router left to itself could
       use M8 or M9.
     - minor
     - The stage sets the flow's own routing layers (M2 to M7 for signals)
       before routing, and ``[frozen]`` holds M8 and M9.
     - ECO sign-off ``frozen`` and ``routing``.
   * - H10
     - ``PEAK_COUNT`` was "RO, write clears", against the rule that writes
       to read-only registers are ignored.
     - minor
     - The access is now "RW, a write clears", and the rule names the
       exception.
     - Bench run ``peak_clear``.
