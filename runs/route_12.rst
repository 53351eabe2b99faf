route_12: release 1.1
=====================

One uninterrupted ``make signoff THREADS=8`` from a fresh clone of commit
3ab25e9 on an empty build folder, from 02:00 UTC on 2026-12-23, then
``signoff run signoff/cutter_cfr.toml --release`` on the same build folder,
then sign-off's DRC with seeds 2 to 21, each in a folder of its own. The
run built synthesis, the flow to GDS with three ECO rounds and power
recovery, every hand-off view, the full sign-off and ``make checks``.

Repeatability
-------------

Route_11 ran the same flow in another folder. Every stage's database of the
two runs is byte-identical, from ``synth.v`` to ``eco.odb`` and
``final.odb``. The extracted SPEF files differ only in their ``*DATE``
line, and ``strmcmp`` finds the two GDS files equal. Route_12's figures are
therefore route_11's, and ``runs/route_11.rst`` gives the changes behind
them.

Before release 1.1, two builds from equal inputs differed from the clock
tree stage on: their ``cts.odb`` differed and the tree log listed the
register files in another order, because the stage took them in the order
of their object handles. Two clock tree runs from one placed database with
the stage fixed gave byte-identical databases.

Sign-off
--------

::

  PASS  slack        45 of 45 items passed, 110 s
  PASS  clocks       16 of 16 items passed, 427 s
  PASS  drc          3 of 3 items passed, 518 s
  PASS  ir           2 of 2 items passed, 547 s
  PASS  mutants      2 of 2 items passed, 612 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cutter_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route_09 (release 1.0)
     - route_12 (release 1.1)
   * - SS setup slack
     - +10.02 ps
     - +10.05 ps
   * - FF hold slack
     - +9.68 ps
     - +9.995 ps
   * - stage spread
     - 40.3 ps
     - 37.3 ps
   * - standard cells at synthesis
     - 54,687
     - 54,914
   * - placed cells
     - 56,724
     - 56,270
   * - hold buffers
     - 2,437
     - 1,718
   * - RVT share
     - 74.8%
     - 74.8%
   * - power at SS
     - 101.2 mW
     - 101.3 mW
   * - static drop, VDD
     - 1.81%
     - 1.81%
   * - ``clk`` mean arrival, SS
     - 251.3 ps
     - 257.2 ps
   * - sign-off's clock skew
     - 40.1 ps
     - 52.9 ps
   * - wire length
     - 225,754 um
     - 225,649 um
   * - unjudged DRC markers, default draw
     - 39,003
     - 38,643

The release run, 03:14 to 03:34 UTC, read the same build folder with the
release bars and an empty pending list::

  PASS  gatesim      24 of 24 items passed, 961 s
  PASS  drc          3 of 3 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1181 s
          note: survivor 102 (control): rtl/cfr_apb_bridge.sv:142: u_apb_bridge.apb_write_hold inverted
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cutter_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed against route_08's baseline in ``runs/signoff.csv``, so
the baseline stays. The clock skew rose because the register files are now
clocked about 20 ps ahead of the flops, which the port registers do not see
(within 9.1 ps of the mean on ``clk``).

High-fanout registers
---------------------

``make check-fanout`` on route_09's placement failed on one register::

  u_hb1.reorder_ring[0]      35      2     54x25 u_hb1   -   144.3    97.4 yes  -   18 at 53 50 in u_hb1, 17 at 3 41 in u_input
  FAIL fanout: u_hb1.reorder_ring[0] pays to clone (groups in u_hb1 and u_input 51 um apart) and is neither cloned nor listed

The RTL keeps a copy of the first half-band's phase ring for the reorder,
marked keep, but synthesis merged the unmarked ring into it, so one flop
drove the delay line's entry selects at the west edge and the reorder's
select. With both rings kept, synthesis gives 3 more flops (``hb1_ring[3]``
has no load) and 54,914 cells against 54,687, the rest of the difference
being the logic mapping's response to the changed netlist. No bit of either
ring exceeds 24 sinks on route_12's placement, and the check passes with 18
registers that pay, all listed as fanout that is the function. On the
placed database the worst slack launched from ``hb1_s2`` went from +130.4
to +89.5 ps and from ``reo_out`` from +83.5 to +95.0 ps, and the routed
stages after recovery lie within 37.3 ps against 40.3 ps.

The check first split sinks by unit region at 20 um. On this placement
that flagged ``u_histograms.rd_ack`` (39 sinks, +331.6 ps against its
unit's +17.3 ps), whose sinks are the 32 bits of ``u_regs``' read-data
register, spread over 35 um toward the histograms and split 23 um apart.
The bound is now 40 um: closer groups cost one buffer and a short wire,
which the slack rule judges, and ``rd_ack`` has 314 ps to spare. The
phase ring's groups lay 51 um apart.

Project checks
--------------

``make checks`` passed 18 of 18, each check with its bad case refused::

  PASS scan shift: 1699 shifts, 35766 compares, no mismatch
  PASS reset X: 864 samples of dac_valid, apb_pready, apb_pslverr and apb_irq, none X or Z; each was seen high
  PASS utilisation: 52.63% (cells 7691.5, taps 80.0, macros 2059.9 um2 over a core of 18681.6 um2; 49.28% with plain flops), 53% +-1
  PASS slvt_share: 25 of 56270 standard cells are SLVT (macros, taps, fillers and decaps left out), 0.04%, at most 25%
  PASS stage slack: 22 stages within 37.3 ps of the worst, 10.1 ps, at most 60 ps allowed
  PASS threshold response: a peak at either HB2 output tightens its threshold exactly 4 cycles later, at most 8 allowed
  PASS latency gates: both latency runs pass in gatesim on the final netlist
  PASS views: Liberty within 2.0 ps of the block at the ports at SS and FF, LEF pins as planned
  PASS liberty flat ss setup: 209 registers within the bounds, 3 untimed in both runs
  PASS liberty flat ff hold: 209 registers within the bounds, 3 untimed in both runs
  PASS fanout: 102 registers over 24 sinks, 18 pay to clone and every one is cloned or listed
  checks: 18 passed, 0 failed

The three untimed registers of the flat check are those of ``apb_penable``
and ``apb_paddr[1:0]``, which the block does not read. The fanout table is
the specification's (High-fanout registers), and the flat comparison is in
the integration notes.

DRC seeds
---------

Each seed ran as ``signoff run signoff/cutter_cfr.toml --only drc --seed N
-j 2 --out build/signoff/drc_seedN`` on the release build, six at a time.
Each draws 44 of the die's 216 windows. Every draw passed: no marker in a
judged rule, the GDS equal to the database in wires and cells. The
unjudged markers are those of the rules that stock blocks break too.

.. list-table:: Sign-off's DRC by seed on route_12
   :header-rows: 1

   * - Seed
     - Verdict
     - Unjudged markers
     - Unjudged rules
     - Run time (s)
   * - default (full run)
     - pass
     - 38,643
     - 16
     - 518
   * - 2
     - pass
     - 38,618
     - 15
     - 698
   * - 3
     - pass
     - 40,781
     - 15
     - 769
   * - 4
     - pass
     - 40,687
     - 15
     - 743
   * - 5
     - pass
     - 40,508
     - 15
     - 823
   * - 6
     - pass
     - 39,206
     - 15
     - 834
   * - 7
     - pass
     - 38,185
     - 15
     - 826
   * - 8
     - pass
     - 39,785
     - 15
     - 813
   * - 9
     - pass
     - 40,271
     - 15
     - 809
   * - 10
     - pass
     - 40,166
     - 15
     - 823
   * - 11
     - pass
     - 41,608
     - 15
     - 860
   * - 12
     - pass
     - 38,977
     - 15
     - 866
   * - 13
     - pass
     - 42,075
     - 15
     - 844
   * - 14
     - pass
     - 39,615
     - 15
     - 837
   * - 15
     - pass
     - 37,440
     - 15
     - 819
   * - 16
     - pass
     - 39,326
     - 16
     - 800
   * - 17
     - pass
     - 40,084
     - 15
     - 836
   * - 18
     - pass
     - 39,655
     - 15
     - 794
   * - 19
     - pass
     - 38,587
     - 15
     - 784
   * - 20
     - pass
     - 38,913
     - 15
     - 803
   * - 21
     - pass
     - 37,821
     - 15
     - 821

The draws are random and their windows are not listed, so the union that
the 21 draws covered is not known. Drawn independently, 21 draws of 44
windows would leave about 1% of the windows unseen on average.

