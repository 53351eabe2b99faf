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

![Routed cutter_cfr, registers coloured by unit, register files along the north edge](runs/route_12.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the plan review is in `doc/design_review.rst` and the
notes for chip integration are in `doc/integration.rst`.

## Targets and results

The figures come from the release 1.1 run route_12: one uninterrupted `make
signoff THREADS=8` from a clean checkout of commit 3ab25e9 on an empty
build folder, signed off in full by `signoff run` in both modes at SS, TT
and FF, then `signoff run --release` on the same build. `runs/index.rst`
lists every run with its commit.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.2288 GHz at SS, 0.63 V, 100 C, OCV 5%, 25 ps setup uncertainty | setup slack +10.05 ps, TNS 0 | route_12, sign-off |
| Hold at FF (and SS, TT), 8 ps uncertainty | +9.995 ps at FF, +17.0 ps at TT, +29.9 ps at SS | route_12, sign-off |
| APB clock 100 MHz asynchronous, scan shift 200 MHz | all setup, hold, recovery and removal checks pass in both modes | route_12, sign-off |
| Port budgets 325 ps in, 405 ps out, 4.5 ns on APB | met; `clk` port registers within 9.1 ps and `apb_pclk` ones within 3.5 ps of the mean clock arrival at SS | route_12, sign-off |
| Latency: group delay plus at most 40 cycles, equal on both paths and every run | G + 22 on both paths, spread 0 (77 cycles at 47 taps), on RTL and on both netlists | route_12, sign-off bench and gatesim, `make check-latency-gates` |
| Throughput: one complex sample per path per cycle | 1.0 | route_12, sign-off bench, workload run |
| Threshold changes within 8 cycles of a peak at the second half-band's output | exactly 4 cycles, proved by k-induction | route_12, `make check-threshold` |
| SLVT at most 25% of cells | 0.04% (25 of 56,270 cells); 74.8% RVT after power recovery, the rest LVT | route_12, `make check-physical` |
| Data-net fanout at most 24 | no fanout, slew or capacitance violation; every register over 24 leaf sinks judged from placed timing | route_12, sign-off, `make check-fanout` |
| 1.5:1 rectangle at 53% starting utilisation, outline frozen at RTL freeze | die 170.100 x 113.400 um (1.5000, 19,289.3 um2, the frozen outline), 52.63% at the floorplan | route_12, `make check-physical`, sign-off goals |
| Inputs west, outputs east, APB and test south | all 250 signal pins on their planned edges and layers, in the layout and in the LEF view | route_12, floorplan check, `make check-views` |
| Signal routing M1 to M7, a third of M7 reserved | no block metal in the 14 M7 bands, only supply above M7, bands open in the LEF view | route_12, `make check-physical`, `make check-views` |
| Static IR drop within 2% per rail (2 mW per macro) | VDD 1.81%, VSS 1.33% | route_12, sign-off |
| Every main-chain stage within 60 ps of the worst in routed setup slack | all 22 stages within 37.3 ps of the worst (+10.1 ps) | route_12, `make check-stage-slack` |
| About 50,000 cells | 54,914 standard cells at synthesis (51,505 without buffers and ties) and 8 macros, 56,270 placed | route_12, sign-off |
| DRC and LVS | sign-off's DRC passed on the default draw and on 20 further seeds (2 to 21), 44 of the die's 216 windows each, with 38,643 markers in the default draw in 16 rules that sign-off does not judge (stock blocks break them too); sign-off's LVS passed, tracing the GDS's metal and vias to the cells' pins (the kit has no LVS deck, so no device was extracted) | route_12, sign-off, `runs/route_12.rst` |
| GDS, LEF, netlist, SDC, Liberty at SS and FF | built by `make views` from the routed database; the Liberty models within 2 ps of the block at every clocked port, slew and edge, and within 1.7 ps of flat timing in a top of 212 registers | route_12, `make check-views`, `make check-liberty-flat` |

Both sign-off runs of route_12 ended **SIGNOFF PASS** (29 checks passed,
the locked limits, the outline goal and the record of `runs/signoff.csv`
among them; not applicable: frozen, antenna, rebuilt, levels, faults). The
project's own checks passed, 18 of 18, each also seen to fail on its bad
case. The pending list `signoff/pending` is empty: cutter_cfr is signed off
at its targets within the frozen outline.

Power at SS is 101.3 mW with the bench's activity, 69.9 mW of it in the
register files and 1.34 mW leakage. Power recovery moved 42,082 logic cells
to RVT and leaves every recovered path about 10 ps above sign-off's limit in
setup and at the hold margin (`runs/route_11.rst`). The flow's margins are
derived in `doc/plan.rst` under Timing margins and budgets.

## Status

Closed:

- specification, interface and review table, with the cases of three plan
  reviews, of the review of route_06 and of the review of release 1.0 built
  in;
- bit-exact reference model (`model/`) and the test cases it generates
  (`tests/cases/`);
- full RTL at 47 taps (`rtl/`), one module per file, 22 stages in the main
  chain;
- self-checking top-level bench (`tb/cfr_tb.sv`), 12 runs, with coverage
  and mutants in CI;
- constraints for both modes and the flow from synthesis to GDS, ECO rounds,
  power recovery and views, driven by make, repeating byte for byte at a
  fixed thread count;
- the physical plan in the specification (floorplan, power grid, clocking,
  timing budgets, scan, high-fanout registers) and the flow's margins
  derived from measured correlation with sign-off;
- hand-off views (GDS, LEF, netlist, SDC of both modes, Liberty at SS and
  FF, SPEF), the Liberty models held to the routed block by `make
  check-views` and to flat timing by `make check-liberty-flat`, and the
  integration notes;
- the project's own checks (`scripts/`, `make checks`), each seen to fail on
  its bad case;
- RTL freeze and the frozen outline;
- release 1.0 and release 1.1.

Open and known weaknesses:

- the main-chain paths keep about 10 ps of setup slack at SS after power
  recovery, by design of its 10 ps margin, and sign-off reads FF hold at
  +9.995 ps, 0.005 ps under the flow's own reading at its 10 ps margin; the
  margin's derivation leaves 4 ps for that difference, and the 6 ps kept
  for timing the block flat in the chip stand;
- sign-off's DRC samples 44 of 216 windows a draw; 21 draws passed on
  release 1.1, but the draws are random and no record says which windows
  their union covers;
- the rsqrt's ``clp_s5`` stays light by one adder level before and after
  recovery (+46.9 ps against +10.1 ps), and the reorder's output stage
  likewise (+47.4 ps); a level (about 90 ps) is worth more than the 60 ps
  window, so the cuts cannot even them;
- power is measured by sign-off with the bench's activity; the flow's own
  power reports use default activity and are given only for comparison
  before and after recovery;
- the register files draw most of the block's power, because sign-off
  counts each one's Liberty clock power at 1.2288 GHz and adds the
  specification's 2 mW on top, and every timing figure through them rests
  on a typical-only view;
- one mutant survives: an APB hold register that differs only in its
  power-up state; `doc/verification.rst` explains why no test at the ports
  can catch it;
- each Liberty model carries one side of the clock-to-output (the latest at
  SS, the earliest at FF); above 5 fF of load (10 fF on `dac_*`) its
  clock-to-output is optimistic by 5% of the table's further change (about
  2 ps at 23 fF on `dac_*` at SS); the resets' recovery arcs carry no OCV;
  the flat check's bounds are derived on one top, with `DFFHQNx1` drivers
  and 1.6 fF loads, and its FF hold base of 1 ps has 0.43 ps to spare
  (`doc/integration.rst`);
- the high-fanout check assigns a sink to a unit by the registers placed
  nearest to it, and the hold buffer report follows logic through two gates
  at most, so their classes behind logic are approximate;
- the block meets the specification's 2% static drop alone (VDD 1.81%), so
  a chip that holds the sum at a cell to 2% has 0.19% left for its own grid
  at the block's straps;
- the register files have no layout, and the chip must merge theirs into
  the GDS.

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
(commit 3ab25e9). Its figures are in `runs/route_09.rst`.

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
the bench, coverage and mutants pass as before. Synthesis now gives 54,914
standard cells, 52.63% of the frozen core.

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
high-fanout registers of the placed design (`check-fanout`). Sign-off's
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
the sources with the bench, coverage and mutants, the flow through global placement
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
| `make signoff` | everything from a clean checkout, the full `signoff run`, and `make checks` |
| `tb/run_bench.sh` | the top-level bench in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases |
| `python3 model/coefficients.py rtl/cfr_coeff_pkg.sv` | regenerates the coefficient package |

`build/` is a scratch folder and may be a link to a cache folder. HB1's
length is a make variable (`HB1_TAPS`, default 47).
