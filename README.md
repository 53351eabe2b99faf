# Cutter-CFR

Cutter-CFR is the crest factor reduction datapath for one transmit channel
pair of an RF-sampling transmitter. It takes two complex 16-bit streams at
307.2 MS/s from the digital up-converter, interpolates each by four through
a 47-tap and a 19-tap half-band, clips peaks in polar form against a
threshold that a regrowth monitor tightens and relaxes, and hands
1228.8 MS/s to the DAC interpolators. Log-spaced histograms of the pre-clip
and output magnitudes fill ping-pong register files that software reads over
APB. The block, `cutter_cfr`, is hardened in ASAP7 at 1.2288 GHz with eight
register-file macros.

![Routed cutter_cfr, registers coloured by unit, register files along the north edge](runs/route_15.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is in `doc/design_review.rst` and the
notes for chip integration are in `doc/integration.rst`.

## Targets and results

The figures come from the release 1.2 run route_15: one uninterrupted `make
signoff THREADS=8` from a clean checkout of commit e7e28cc on an empty
build folder, signed off in full by `signoff run` in both modes at SS, TT
and FF, then `signoff run --release` on the same build. Run route_16
rebuilt the same database byte for byte on 2026-12-24 and signed it off
again with the shift-mode constraints of commit 73ae06d, which clock the
registers behind the clock gates in OpenSTA too: SIGNOFF PASS with every
figure equal but the timed endpoints (35,800 against 35,780, the gates'
test-enable checks). `runs/index.rst` lists every run with its commit.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.2288 GHz at SS, 0.63 V, 100 C, OCV 5%, 25 ps setup uncertainty | setup slack +10.1 ps, TNS 0 | route_15, sign-off |
| Hold at FF (and SS, TT), 8 ps uncertainty | +9.99 ps at FF, +15.5 ps at TT, +24.2 ps at SS | route_15, sign-off |
| APB clock 100 MHz asynchronous, scan shift 200 MHz | all setup, hold, recovery and removal checks pass in both modes; shift mode times every register, the 936 clock pins behind the 20 clock gates included (worst +3.006 ns setup at SS, +9.99 ps hold at FF) | route_16, sign-off, `make check-shift-clocks` |
| Port budgets 325 ps in, 405 ps out, 4.5 ns on APB | met; `clk` port registers within 14.5 ps and `apb_pclk` ones within 2.6 ps of the mean clock arrival at SS | route_15, sign-off |
| Latency: group delay plus at most 40 cycles, equal on both paths and every run | G + 22 on both paths, spread 0 (77 cycles at 47 taps), on RTL and on both netlists | route_15, sign-off bench and gatesim, `make check-latency-gates` |
| Throughput: one complex sample per path per cycle | 1.0 | route_15, sign-off bench, workload run |
| Threshold changes within 8 cycles of a peak at the second half-band's output | exactly 4 cycles, proved by k-induction | route_15, `make check-threshold` |
| SLVT at most 25% of cells | 0.10% (59 of 57,586 cells); 73.9% RVT after power recovery, the rest LVT | route_15, `make check-physical` |
| Data-net fanout at most 24 | no fanout, slew or capacitance violation; every register over 24 leaf sinks judged from placed timing | route_15, sign-off, `make check-fanout` |
| 1.5:1 rectangle at 53% starting utilisation, outline frozen at RTL freeze | die 170.100 x 113.400 um (1.5000, 19,289.3 um2, the frozen outline), 52.92% at the floorplan | route_15, `make check-physical`, sign-off goals |
| Inputs west, outputs east, APB and test south | all 250 signal pins on their planned edges and layers, in the layout and in the LEF view | route_15, floorplan check, `make check-views` |
| Signal routing M1 to M7, a third of M7 reserved | no block metal in the 14 M7 bands, only supply above M7, bands open in the LEF view | route_15, `make check-physical`, `make check-views` |
| Static IR drop within 2% per rail (2 mW per macro) | VDD 0.49%, VSS 0.70% with the bench's workload; 1.11% and 0.69% with every histogram counting; 1.81% and 1.33% in release 1.1 with every register file clocked on every edge, the chip's bound | route_15 and route_12, sign-off |
| Every main-chain stage within 60 ps of the worst in routed setup slack | all 22 stages within 30.6 ps of the worst (+10.1 ps) | route_15, `make check-stage-slack` |
| About 50,000 cells | 55,526 standard cells at synthesis (52,427 without buffers and ties) and 8 macros, 57,586 placed | route_15, sign-off |
| DRC and LVS | sign-off's DRC passed on its default draw, 44 of the die's 216 windows, with 38,640 markers in 16 rules that sign-off does not judge (stock blocks break them too); sign-off's LVS passed, tracing the GDS's metal and vias to the cells' pins (the kit has no LVS deck, so no device was extracted) | route_15, sign-off |
| GDS, LEF, netlist, SDC, Liberty at SS and FF | built by `make views` from the routed database; the Liberty models within 0.1 ps of the block at every clocked port, slew, load and edge, and within 1.94 ps of flat timing in a top of 212 registers | route_15, `make check-views`, `make check-liberty-flat` |

Power is not a target of the specification. Release 1.2 set the project's
own goal of 70 mW with the bench's workload in `signoff/cutter_cfr.toml`.
All power figures rest on the register files' typical-only model and the
specification's 2 mW per file, so they are estimates.

| Power at SS, sign-off | Release 1.1 (route_12) | Release 1.2 (route_15) |
|---|---|---|
| bench's workload (histograms off), the goal's figure | 101.3 mW | 46.9 mW |
| bench's histogram run (every histogram counting) | 102.4 mW | 68.9 mW |
| register files in the histogram run | 70.0 mW | 36.9 mW |

The histogram run is sign-off's power and drop with `-D
power_run=test=histogram`, timed on route_14's database, which route_15
repeats byte for byte at every stage.

Both sign-off runs of route_15, and route_16's, ended **SIGNOFF PASS** (29 checks passed,
the locked limits, the outline and power goals and the record of
`runs/signoff.csv` among them; not applicable: frozen, antenna, rebuilt,
levels, faults). The project's own checks passed, 20 of 20 in route_15 and
22 of 22 in route_16 (`make checks` at 5669a7d, with `check-shift-clocks`
and its bad cases), each also seen to fail on its bad case. `signoff/pending` holds no row of cutter_cfr
(its two rows are release 1.3's): cutter_cfr is signed off at its targets
within the frozen outline.

Power recovery moved 42,407 logic cells to RVT and leaves every recovered
path about 10 ps above sign-off's limit in setup and at the hold margin
(`runs/route_11.rst`). The flow's margins are derived in `doc/plan.rst`
under Timing margins and budgets.

## Status

Closed:

- specification, interface and review table, with the cases of three plan
  reviews, of the review of route_06, of the review of release 1.0 and of
  the two reviews of the gated clocks built in;
- bit-exact reference model (`model/`) and the test cases it generates
  (`tests/cases/`);
- full RTL at 47 taps (`rtl/`), one module per file, 22 stages in the main
  chain, each register file and each bank's valid vector clocked only on
  the edges that use it;
- self-checking top-level bench (`tb/cfr_tb.sv`), 12 runs, with coverage
  and mutants in CI, and the unit bench of the gated register-file clocks
  (`tb/unit/histograms/`), also in CI;
- constraints for both modes and the flow from synthesis to GDS, ECO rounds,
  power recovery and views, driven by make, repeating byte for byte at a
  fixed thread count;
- the physical plan in the specification (floorplan, power grid, clocking,
  timing budgets, scan, high-fanout registers, power) and the flow's
  margins derived from measured correlation with sign-off;
- hand-off views (GDS, LEF, netlist, SDC of both modes, Liberty at SS and
  FF, SPEF), the Liberty models held to the routed block by `make
  check-views` and to flat timing by `make check-liberty-flat`, and the
  integration notes with the power and drop per instance;
- the project's own checks (`scripts/`, `make checks`), each seen to fail on
  its bad case, and the power breakdown by unit and kind (`make
  power-breakdown`);
- shift-mode constraints that clock the registers behind the clock gates in
  plain OpenSTA as well as in sign-off, held by `make check-shift-clocks`
  (`runs/route_16.rst`);
- RTL freeze and the frozen outline;
- release 1.0, release 1.1 and release 1.2.

Open and known weaknesses:

- release 1.3, the peak interrupts and counts as an ECO, went to GDS and
  views but is not signed off: its sign-off is OPEN on the ECO's own
  `nets_rerouted` goal, and one project check misses its bound (see
  Release 1.3 below);
- the main-chain paths keep about 10 ps of setup slack at SS after power
  recovery, by design of its 10 ps margin, and sign-off reads FF hold at
  +9.99 ps, 0.01 ps under the flow's own reading at its 10 ps margin; the
  margin's derivation leaves 4 ps for that difference, and the 6 ps kept
  for timing the block flat in the chip stand;
- sign-off's DRC samples 44 of 216 windows a draw; release 1.1 passed 21
  draws and release 1.2 its default draw; `runs/eco_13.rst` lists the
  default draw's windows (`scripts/drc_windows.py`), and no record says
  which windows release 1.1's draws covered;
- the shift-mode constraints find `scan_en`'s loads through its buffers
  only: a clock gate reached through other logic stops them with an error,
  and a load behind an inverter would be held at the wrong value (this
  netlist has none; the held loads are the scan flops and the register
  files' enable gates);
- the rsqrt's ``clp_s5`` stays light by one adder level before and after
  recovery, and the reorder's output stage likewise; a level (about 90 ps)
  is worth more than the 60 ps window, so the cuts cannot even them;
- sign-off's power with the bench's workload leaves the histograms off (the
  reset value of `HIST_CTRL.ENABLE`), so it omits their register files'
  clock power and their logic; the histogram run gives the block with every
  histogram counting, and the chip should plan with that figure and with
  release 1.1's drop;
- the valid-vector gates added about 300 hold buffers on scan links into
  and out of the vector flops (1,922 hold buffers in all against 1,718 in
  release 1.1, while those at the register files' inputs fell from 221 to
  148); stitching each vector's flops together was not tried;
- the register files' clocks lead the flops' mean arrival by 8.0 to
  30.9 ps at SS and 0.7 to 20.4 ps at FF, judged against the mean and not
  against each file's own launching flops; every path into and out of them
  is signed off at both corners;
- a mutant that keeps a gate enabled changes only power, so the top-level
  bench cannot see it; sign-off replaces such a mutant when its proof shows
  no output change, and the unit bench of the gated clocks catches it;
  none was drawn in release 1.2;
- one mutant survives: an APB hold register that differs only in its
  power-up state; `doc/verification.rst` explains why no test at the ports
  can catch it;
- each Liberty model carries one side of the clock-to-output (the latest at
  SS, the earliest at FF); the resets' recovery arcs carry no OCV; the flat
  check's bounds are derived on one top, with `DFFHQNx1` drivers and
  1.6 fF loads (`doc/integration.rst`);
- the high-fanout check assigns a sink to a unit by the registers placed
  nearest to it, and the hold buffer report follows logic through two gates
  at most, so their classes behind logic are approximate;
- the register files have no layout, and the chip must merge theirs into
  the GDS.

## Release 1.3, not signed off

Release 1.3 adds peak interrupts (`IRQ_STATUS` [4:3]) and saturating peak
counts per path (`PEAK_COUNT0` at 0x038, `PEAK_COUNT1` at 0x058), with `ID`
0xCF02, as a functional ECO on release 1.2's routed database
(`doc/interface.rst`, Peak events; `doc/plan.rst`, Release 1.3 ECO). The
frozen RTL, bench, cases, constraints and flow stay as they are, and `make`
still builds and signs off release 1.2. The ECO lives in `eco/peak_irq/`:

- `rtl.patch` and `tests.patch`, which `make eco-src` applies to a copy of
  the sources in `build/peak_irq/src`;
- `eco.tcl` (cone copy, sweep, placement of each new cell on free sites of a
  bin kept within 70% with every start cell locked, clock leaves, scan chain heads, incremental
  global route), `route.tcl` with `route.sh` (detailed route with capped
  passes, cleanup rounds and a fresh session after DRT-1231), `repair.tcl`
  with `repair_rounds.sh` (sizing of the new cells with start cells held,
  buffers between start nets and new loads on failing start paths, faster
  flavours for start cells on slowed paths, hold),
  and `finish.tcl` (fill), run by `make eco-final`; `make eco-views` writes
  the hand-off views of the ECO'd block;
- `run_bench.sh`: the patched bench, 12 runs in which the 7 new cases join
  release 1.2's runs (sign-off allows 12), in CI as `make ci-eco`; `make
  eco-bench-bad` shows the saturation case failing on a count that wraps;
- `signoff/cutter_cfr_eco.toml`, the ECO's sign-off configuration, with the
  locked limits, a `[frozen]` table and the ECO's goals; `make signoff` runs
  release 1.2, the ECO, both sign-offs, `make checks` and `make checks-eco`.

Run eco_14 (the ECO scripts of commit e31703e, on release 1.2 rebuilt from
synthesis, 2026-12-24) took the ECO to GDS and views. Its sign-off,
`signoff run signoff/cutter_cfr_eco.toml`, ended in **SIGNOFF OPEN**: 28
checks passed and one goal of the ECO's own, `nets_rerouted`, is open in
`signoff/pending`. Release 1.3 is therefore not signed off; the tag
`v1.3` marks the commit whose scripts and records give this state. Its views
(`make eco-views`, in `build/peak_irq/views`) are the hand-off for a chip
that needs the peak interrupts and counts; release 1.2 (below) stays the
last signed-off hand-off, and the targets table above gives its figures.
Run eco_15 rebuilt the ECO byte for byte (through `final.odb` and
`final.v`) on route_16's database and signed it off with the shift-mode
constraints of 73ae06d: SIGNOFF OPEN on the same goal alone, 29 checks
passed, every figure as in eco_14 but 35,953 timed endpoints (35,933), and
shift mode clocks every register (setup +3.018 ns at SS, hold +10.0 ps at
FF). The ECO's runs are in `runs/eco_01.rst`, `runs/eco_06.rst`,
`runs/eco_13.rst`, `runs/eco_14.rst` and `runs/route_16.rst`.

| Figure (sign-off unless named) | Release 1.2 (rebuilt) | Release 1.3 (eco_14) |
|---|---|---|
| Setup slack at SS | +10.095 ps | +10.098 ps |
| Hold slack at FF | +9.991 ps | +10.001 ps |
| Power, bench's workload (goal 70 mW) | 46.93 mW | 47.07 mW |
| Power, histogram run | 68.9 mW (route_14) | 69.08 mW |
| Cells moved, added, removed, resized | | 0, 961 (bound 1,152), 240 (bound 882), 110 |
| Nets rerouted (bound 1,550) | | 2,130, open |
| Main-chain stages, `make checks-eco` | 22 within 30.6 ps of the worst | 22 within 30.9 ps of the worst |
| SLVT share, `make checks-eco` | 0.10% | 0.28% (161 of 58,307) |
| DRC | default draw | default draw and seeds 2 to 11, every draw passed |

Done for release 1.3 (figures from eco_14; scripts of commit e31703e,
checks of the commits after it):

- sign-off of the ECO: lock, size, structure, design, placement, grid,
  `frozen` (9 of 9 items: ports, pins, pin order, outline, placement,
  clock tree, M8 and M9, with the generated `except` list), parasitics,
  equiv, electrical, slack (45 of 45), corners, crossings, lvs,
  exceptions, constrained, clocks, sdc, routing, bench, macros, coverage,
  rtl, power, ir, gatesim, drc and mutants passed; the one mutant that
  survives is release 1.2's APB hold register;
- a second ECO run from the same start at 8 threads gave every stage's
  database and the final netlist byte for byte equal (it stopped before
  the GDS);
- the ECO's goals `cells_moved`, `cells_added`, `cells_removed` and
  `power_mw` are met, and its 18 main figures are recorded in
  `runs/signoff.csv` under `cutter_cfr_eco`;
- the start cells on paths that the change slowed take the faster flavour
  of their footprint (99 RVT to LVT, 11 LVT to SLVT); by sign-off's power
  table they cost 0.002 mW, and the whole ECO 0.14 mW;
- `make checks-eco` passes 14 of its 15 targets (12 checks and 3 bad
  cases, each refused): scan flush through all 16 chains, four-state
  reset, floorplan and physical rules, stage slack, threshold response,
  latency on the final netlist, views, fanout, gated clocks, the `except`
  list and the LEF; the ECO'd LEF keeps release 1.2's outline, 252 pins
  and M8 and M9 obstructions (`make check-eco-lef`, new), and its M7
  bands are open. The latency target first failed on the patched bench's
  run names; with them read, a second full `make checks-eco` at 864283f
  gave 14 of 15. In eco_15 (`make checks-eco` at 9d9c0e6) it passes 15 of
  16 targets, `check-eco-shift-clocks` (8,620 register clock pins clocked
  in shift through the 20 gates) among them, with the same one miss;
- sign-off's DRC passed on its default draw and on seeds 2 to 11, drawn
  one run each; the default draw and seeds 3 to 6, 8 and 10 covered 146 of
  the die's 216 windows between them (`runs/eco_14.rst`).

Open for release 1.3:

- `nets_rerouted` measured 2,130 against the bound of 1,550 that the
  specification set before the first ECO run (review row H4), listed in
  `signoff/pending`. The 920 new cells' nets, the 240 removed cells' nets
  and the 351 start nets that feed the new cones come to 1,511, which
  leaves 39 nets of the bound for the clock leaves (at least 19 for 38
  flops at two a leaf), the 15 chain links and every repair buffer, where
  eco_14's repair added 41 cells. Of the 934 start nets with new wires in
  the compared DEFs, 241 were rerouted by the detailed router without new
  guides, 145 of them on a start cell in a faster flavour;
- `make check-eco-liberty-flat` fails: the ECO'd SS model of `apb_irq`
  reads 3.18 ps pessimistic against flat timing, over the 2.5 ps bound
  (1.94 ps in release 1.2); the cause, a slew that the block's own port
  timing takes from the constant `test_mode` input, is in
  `doc/integration.rst`, and the row is in `signoff/pending`;
- `scripts/drc_windows.py` cannot place one window a draw in seeds 2, 7, 9
  and 11 (a centre near x = 96.4 um, by the register files, off the grid by
  more than a quarter pitch), so those draws' windows are not listed;
- `signoff run --release` was not run on the ECO, since the open goal
  bars it;
- the ECO's fanout check judges only the registers that the ECO changes or
  adds; the start registers, which the ECO may not clone, are tabled with
  status `start`. On release 1.2's final database it passes (106 registers
  over 24 sinks, 27 pay to clone, all cloned or listed), where judging every
  register fails three histogram registers, because the rules were set on
  the placed database;
- CI passed 6 of 6 steps on a clean clone of 5669a7d with an empty HOME in
  50 minutes (52 at 864283f, 63 at ee5cddf), each time beside flow or ECO
  runs at 8 threads, over its 20-minute aim; most of the excess was the patched
  bench's Verilator build on a loaded machine.

## Release 1.2

Release 1.2 is commit e7e28cc (tag `v1.2`), built and signed off by run
route_15 on 2026-12-23. One uninterrupted `make signoff THREADS=8` from a
clean checkout on an empty build folder ran 08:05 to 09:26 UTC and ended in
SIGNOFF PASS with `make checks` passing 20 of 20; `signoff run
signoff/cutter_cfr.toml --release` on that build ended in SIGNOFF PASS at
09:20 UTC with nothing pending. The latency runs passed on the routed
netlist, and `make views` built every hand-off view. route_15 repeats
route_14 byte for byte at every stage. The commits after the release
change only documents and run records.

Changes since release 1.1:

- each register file is clocked through a gate of its own, enabled by its
  registered read and write enables, with `scan_en` as test enable; the
  clock tree stage hangs each gate where release 1.1's leaf buffer stood
  and moves four of them onto a buffer one level up, by measured arrival;
- each bank's valid vector is clocked only when it is reset, cleared or
  written, through a gate whose clear term is a flop set one cycle ahead
  of any clear;
- power with the bench's workload fell from 101.3 to 46.9 mW, and with
  every histogram counting from 102.4 to 68.9 mW (`runs/route_14.rst`);
  the specification derives the power of each register file, and
  `make power-breakdown` splits sign-off's power by unit and kind;
- `make macro-clocks` gives the register files' clock arrivals and every
  clock gate's enable slack at SS and FF in both modes, `make
  check-hist-gating` runs the unit bench of the gated clocks, and CI runs
  it;
- the Liberty models carry the block's clock-to-output at each of their
  tables' seven loads, so they hold above 5 fF as well as at it;
- `runs/signoff.csv` was renewed with `signoff run --record` on route_14,
  since power moved the main figures.

## Release 1.1

Release 1.1 is commit 3ab25e9 (tag `v1.1`), built and signed off by run
route_12 on 2026-12-23. One uninterrupted `make signoff THREADS=8` from a
clean checkout on an empty build folder ran 02:00 to 03:12 UTC and ended in
SIGNOFF PASS with `make checks` passing 18 of 18; `signoff run
signoff/cutter_cfr.toml --release` on that build then ended in SIGNOFF PASS
at 03:34 UTC with nothing pending, and sign-off's DRC passed on 20 further
seeds. The
latency runs passed on the routed netlist, and `make views` built every
hand-off view. The commits after the release change only documents and run
records.

Changes since release 1.0:

- the first half-band's phase ring and the reorder's copy of it both carry
  the synthesis keep attribute, so synthesis no longer merges them into one
  flop that drove sinks 51 um apart; `make check-fanout` tables every
  register over 24 leaf sinks from placed timing and the specification
  gives the decision for each class;
- the Liberty models' setup and hold are tables over six input slews for
  each data edge, and each output edge carries its own clock-to-output;
  the release 1.0 models read up to 28.3 ps optimistic at SS against flat
  timing, the release 1.1 models within 1.7 ps (`make check-liberty-flat`);
- the register files are clocked about 20 ps ahead of the flops that
  launch into them, which cut their hold buffers from 753 to 221 and all
  hold buffers from 2,437 to 1,718 (`make hold-buffers`);
- power recovery keeps every hold path at the margin (FF hold +9.68 ps in
  release 1.0, +9.995 ps now);
- the clock tree stage takes the register files in name order, so the flow
  repeats byte for byte: route_11 and route_12 gave identical databases
  at every stage;
- an ECO round starts its incremental global route before its first edit,
  so its hand-made hold buffers get guides and are routed.

The main figures moved by a few picoseconds and cells, so `runs/signoff.csv`
keeps route_08's baseline, which `record` passed against.

## Release 1.0

Release 1.0 is commit d4276ca (tag `v1.0`), built and signed off by run
route_09 on 2026-12-22 (setup +10.02 ps, FF hold +9.68 ps, 56,724 placed
cells). It stays buildable from its tag: check out `v1.0` (commit d4276ca)
in a fresh clone, make `build/` empty (or a link to an empty folder), and
run `make signoff THREADS=8`. Release 1.1 builds the same way from `v1.1`
(commit 3ab25e9), and release 1.2 from `v1.2` (commit e7e28cc). Its figures are in `runs/route_09.rst`.

## RTL freeze

The RTL was frozen at commit 14ab042 (HB1 at 47 taps, 55,615 standard cells
and 8 register-file macros), and its outline, 170.100 x 113.400 um, is a
locked goal that the floorplan takes as given. One change followed, at
a6a939d, for the stage balance found missing in route_06's review: the
regrowth monitor adds 18 low sum bits in `rgm_s2` instead of 16, which evens
`rgm_s2` against `rgm_s3` (`runs/place_05.rst`). A second followed at
7de6f36, for the high-fanout review of release 1.0: the first half-band's
phase ring carries the synthesis keep attribute like the reorder's copy of
it, so that synthesis keeps both. Latency and function are unchanged, and
the bench, coverage and mutants pass as before. Release 1.2 changed the
histograms for power, after sign-off's power report of release 1.1: the
register files and the valid vectors are clocked only on the edges that use
them (commits 00211d5 and 638c375). The ports, registers, latency and
contents are unchanged, and the top-level bench
passes unchanged. Synthesis now gives 55,526 standard cells, 52.92% of the
frozen core.

## The project's own checks

`make checks` runs only what sign-off does not measure, each beside a bad
case that must fail: scan flush through all 16 chains of the final netlist
at the shift clock (`check-scan`), a four-state reset run in Icarus
(`check-reset-x`), SLVT share, utilisation, aspect ratio, the frozen
outline and the M7 bands (`check-physical`), the per-stage slack table of
the main chain from the routed database at SS (`check-stage-slack`), the
threshold response by a SymbiYosys proof (`check-threshold`), the latency
runs on the routed netlist (`check-latency-gates`), the hand-off views
(`check-views`: the Liberty models against the routed block's own timing at
every clocked port, slew and edge at SS and FF within 2 ps, and the LEF's
pins, supply pins and M7 bands against the plan), the Liberty models against
flat timing of the routed netlist in a top of 212 registers
(`check-liberty-flat`, the flat timing across a hierarchy), and the
high-fanout registers of the placed design (`check-fanout`), and the unit
bench of the gated register-file clocks under Verilator and Icarus
(`check-hist-gating`, whose bad cases are a gate enabled one cycle late and
a gate always enabled), and the shift-mode constraints read in plain
OpenSTA on the routed block (`check-shift-clocks`: every register clock pin
clocked and no endpoint unconstrained, the view that the chip reads;
sign-off clocks the gated registers by itself, so its own shift result does
not show the difference; the bad cases hold the gates' test enables as well
and cut one gate off `scan_en`). Sign-off's
gatesim already runs both latency runs on the synthesized and on the final
netlist, so that check reads gatesim's result from the sign-off report
rather than simulating a second time.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, and OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator,
Icarus Verilog, SymbiYosys, KLayout with its Python module, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Build and test

The test command is `make ci`. It runs the model's self-checks, sign-off of
the sources with the bench, coverage and mutants, the unit bench of the
gated register-file clocks, the flow through global placement
with its checks (unconstrained endpoints, unmatched constraints, macro
legality, supply connections, the floorplan rules), and sign-off's early
check of the stitched database. `.ci/run` calls it.

Other targets:

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, ..., `make detail_place` | one stage of the flow into `build/flow/<stage>/`, redone when its inputs' content changes |
| `make timing` | placed timing at SS |
| `make check` | floorplan rules on the stitched database |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make final` | the back end: tree, routing, ECO rounds on fresh extraction and power recovery, to the routed database, netlist and GDS in `build/flow/final/` |
| `make views` | GDS, LEF, netlist, SDC of both modes, Liberty at SS and FF (each in a session of its own corner, without the driving cell, carrying the block's derated port timing), SPEF in `build/views/` |
| `make checks` | the project's own checks and their bad cases |
| `make hold-buffers` | the routed database's hold buffers by endpoint class and clock arrival at FF |
| `make macro-clocks` | the register files' clock arrivals and every clock gate's enable slack, at SS and FF in both modes |
| `make power-breakdown` | sign-off's power by unit and by kind, from `power/instances.tsv` |
| `make signoff` | everything from a clean checkout, the full `signoff run`, and `make checks` |
| `tb/run_bench.sh` | the top-level bench in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases |
| `python3 model/coefficients.py rtl/cfr_coeff_pkg.sv` | regenerates the coefficient package |

`build/` is a scratch folder and may be a link to a cache folder. HB1's
length is a make variable (`HB1_TAPS`, default 47).
