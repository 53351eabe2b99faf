route_15: release 1.2
=====================

One uninterrupted ``make signoff THREADS=8`` from a fresh clone of commit
e7e28cc on an empty build folder, 08:05 to 09:26 UTC on 2026-12-23, then
``signoff run signoff/cutter_cfr.toml --release`` on that build, started
once the sign-off run had ended and beside ``make checks``, which ended in
SIGNOFF PASS at 09:20 UTC with nothing pending. The run
repeats route_14's flow, whose commit differs only in the views and the
checks' data, and gave byte-identical files to route_14 at every stage:
the synthesised netlist, every stage database and the final netlist, with
the SPEF differing only in its date line.

Sign-off ended in SIGNOFF PASS with 29 checks passed (not applicable:
frozen, antenna, rebuilt, levels, faults), the locked limits, the frozen
outline, the 70 mW power goal (46.9 mW) and the record of
``runs/signoff.csv`` among them. ``make checks`` passed 20 of 20, each
with its bad case refused::

    PASS scan shift: 1699 shifts, 35768 compares, no mismatch
    PASS reset X: 864 samples of dac_valid, apb_pready, apb_pslverr and apb_irq, none X or Z; each was seen high
    PASS stage slack: 22 stages within 30.6 ps of the worst, 10.1 ps, at most 60 ps allowed
    PASS threshold response: a peak at either HB2 output tightens its threshold exactly 4 cycles later, at most 8 allowed
    PASS latency gates: both latency runs pass in gatesim on the final netlist
    PASS views: Liberty within 2.0 ps of the block at the ports at SS and FF, LEF pins as planned
    PASS liberty flat ss setup: 209 registers within the bounds, 3 untimed in both runs
    PASS fanout: 106 registers over 24 sinks, 14 pay to clone and every one is cloned or listed
    PASS tb_hist_gating
    checks: 20 passed, 0 failed

The bench's histogram run was timed with
``signoff run signoff/cutter_cfr.toml --only power,ir -D
power_run=test=histogram`` on route_14's identical database, which gave
68.9 mW and a drop of 1.11% on VDD and 0.69% on VSS.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - route_12
     - route_15
   * - setup at SS (ps)
     - +10.05
     - +10.1
   * - hold at FF, TT, SS (ps)
     - +9.995, +17.0, +29.9
     - +9.99, +15.5, +24.2
   * - stages within (ps of the worst)
     - 37.3
     - 30.6
   * - power, bench's workload (mW)
     - 101.3
     - 46.9
   * - power, histogram run (mW)
     - 102.4
     - 68.9
   * - static drop, workload, VDD / VSS
     - 1.81% / 1.33%
     - 0.49% / 0.70%
   * - cells at synthesis, placed
     - 54,914, 56,270
     - 55,526, 57,586
   * - utilisation at the floorplan
     - 52.63%
     - 52.92%
   * - hold buffers, at the files' inputs
     - 1,718, 221
     - 1,922, 148
   * - SLVT, RVT
     - 0.04%, 74.8%
     - 0.10%, 73.9%
   * - sign-off skew figure, port registers on ``clk`` (ps)
     - 52.9, 9.1
     - 34.9, 14.5
   * - Liberty against flat timing, worst (ps)
     - 1.69
     - 1.94

The views and their checks are the first to take the clock-to-output at
every load of the tables (``runs/route_14.rst``). Sign-off's DRC ran its
default draw only. The layout picture is ``runs/route_15.png``.
