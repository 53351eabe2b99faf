route_09: release 1.0
=====================

One uninterrupted ``make signoff THREADS=8`` from a fresh clone of commit
d4276ca on an empty build folder, 20:52 to 22:01 UTC on 2026-12-22, then
``signoff run signoff/cutter_cfr.toml --release`` on the same build folder.
The run built synthesis, the flow to GDS with three ECO rounds and power
recovery, every hand-off view, the full sign-off and ``make checks``.

What changed since route_08 is the Liberty step and its check. Nothing
before the views changed, and the stage logs agree with route_08's line for
line up to global route. Detailed routing did not repeat exactly at 8
threads: the first ECO round read SS setup at +19.7 ps against +21.4 ps in
route_08, and the run then went its own way by a few picoseconds.

::

  PASS  slack        45 of 45 items passed, 115 s
  PASS  clocks       16 of 16 items passed, 316 s
  PASS  gatesim      24 of 24 items passed, 500 s
  PASS  drc          3 of 3 items passed, 552 s
          note: the deck ran on 44 of the die's 216 windows; --seed draws others
          note: 39003 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 609 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cutter_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS views: Liberty within 2.0 ps of the block at the ports at SS and FF, LEF pins as planned
  checks: 14 passed, 0 failed

The release run, 22:02 to 22:12 UTC, read the same build folder with the
release bars and an empty pending list::

  PASS  gatesim      24 of 24 items passed, 489 s
  PASS  drc          3 of 3 items passed, 531 s
  PASS  mutants      2 of 2 items passed, 624 s
          note: survivor 102 (control): rtl/cfr_apb_bridge.sv:142: u_apb_bridge.apb_write_hold inverted
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cutter_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed in both runs against route_08's baseline, so
``runs/signoff.csv`` stays as it is. Among the checks, ``make
check-latency-gates`` read both latency runs passing in sign-off's gatesim
on the routed netlist, from three random starts and from all ones.

Liberty models
--------------

``write_timing_model`` ignores ``set_timing_derate``: models written with
the functional derates, without them, and with the clock's derates swapped
came out equal to the last digit. Its setup and hold figures at the inputs
therefore equal the block's timing without OCV, 18 to 20 ps optimistic on
``duc_*`` and up to 39 ps on ``apb_psel`` at SS against the block with its
5% derate. Its clock-to-output tables also counted the external load twice,
since the arrival it starts from was timed with the constraints' 10 fF on
``dac_*`` and the table then adds the driver's delay into each load again.
The ``dac_*`` arcs read 34 ps late at SS, and 18 ps late on the APB outputs.

The models are now written from constraints without driving cell and
loads, which brings them to the block's timing without OCV within 0.3 ps.
The flow then times the routed block at the ports with its derates, one
corner per session, and sets each clocked input's setup and hold and each
output's clock-to-output from it, the latest at SS and the earliest at FF.
``make check-views`` reads both models into OpenSTA through a one-instance
netlist and compares them with a fresh timing of the block:

.. list-table:: Model minus block at the ports, ps
   :header-rows: 1

   * - Figure
     - route_08's views, SS
     - route_09, SS
     - route_09, FF
   * - setup and hold, ``duc_*``
     - +17.7 to +20.1
     - 0.00
     - 0.00
   * - setup and hold, APB inputs
     - +8.2 to +38.7
     - 0.00
     - 0.00
   * - clock-to-output carried, ``dac_*``
     - +7.8 to +13.4
     - 0.00
     - 0.00
   * - clock-to-output not carried
     -
     - +32.4 to +154.9 (earliest)
     - -74.0 to -17.6 (latest)

The first column is the old models against the block with OCV. The last
row is what a single arc cannot hold, and the integration notes give both
sides. The check refused its bad case, a model with one setup 20 ps off
and an abstract with ``dac_valid`` on the west edge.

Stage balance
-------------

The routed table at SS from ``make check-stage-slack``, on the final
database with sign-off's SS parasitics, beside route_08's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - route_08 (ps)
     - route_09 (ps)
     - route_09 to worst (ps)
   * - ``hb1_s1``
     - 639
     - 12.6
     - 11.2
     - 1.1
   * - ``hb1_s2``
     - 87
     - 11.6
     - 11.2
     - 1.1
   * - ``hb1_s3``
     - 32
     - 25.6
     - 26.1
     - 16.1
   * - ``reo_out``
     - 32
     - 43.7
     - 50.3
     - 40.3
   * - ``clp_s1``
     - 139
     - 11.4
     - 10.2
     - 0.1
   * - ``clp_s2``
     - 169
     - 23.5
     - 12.6
     - 2.6
   * - ``clp_s3``
     - 149
     - 23.9
     - 17.1
     - 7.1
   * - ``clp_s4``
     - 190
     - 12.3
     - 12.3
     - 2.3
   * - ``clp_s5``
     - 113
     - 37.3
     - 37.3
     - 27.3
   * - ``clp_s6``
     - 117
     - 15.7
     - 12.0
     - 2.0
   * - ``clp_s7``
     - 186
     - 29.4
     - 29.9
     - 19.8
   * - ``clp_s8``
     - 82
     - 26.7
     - 25.5
     - 15.5
   * - ``clp_s9``
     - 143
     - 11.2
     - 10.0
     - 0.0
   * - ``clp_s10``
     - 52
     - 35.4
     - 26.3
     - 16.3
   * - ``clp_s11``
     - 167
     - 11.2
     - 11.0
     - 0.9
   * - ``clp_s12``
     - 34
     - 14.5
     - 21.0
     - 10.9
   * - ``hb2_s1``
     - 446
     - 12.6
     - 12.2
     - 2.1
   * - ``hb2_s2``
     - 131
     - 14.4
     - 10.8
     - 0.8
   * - ``rgm_s1``
     - 546
     - 23.6
     - 27.7
     - 17.7
   * - ``rgm_s2``
     - 96
     - 14.6
     - 13.7
     - 3.7
   * - ``rgm_s3``
     - 58
     - 13.6
     - 12.0
     - 2.0
   * - ``out_dac``
     - 64
     - 31.6
     - 31.5
     - 21.5
   * - spread
     -
     - 32.5
     - 40.3
     -

``reo_out`` holds only 32 flops behind the held I components, and recovery
leaves it with the most slack because its paths are short. It sets the
spread in both runs, 40.3 ps here against the 60 ps allowed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_08
     - route_09
   * - SS setup (sign-off)
     - +11.17 ps
     - +10.02 ps
   * - FF hold (sign-off)
     - +9.67 ps
     - +9.68 ps
   * - TT and SS hold (sign-off)
     - +16.7, +29.1 ps
     - +16.9, +29.0 ps
   * - placed cells, RVT share (flow)
     - 56,713, 74.4%
     - 56,724, 74.8%
   * - cells moved to RVT by recovery
     - 42,185
     - 42,423
   * - instances named ``hold*`` in the netlist view
     - 2,424
     - 2,435
   * - power at SS (sign-off, bench activity)
     - 101.2 mW
     - 101.2 mW
   * - static drop, VDD and VSS
     - 1.81%, 1.33%
     - 1.81% (11.4 mV), 1.33% (8.4 mV)
   * - clock mean arrival ``clk`` SS, FF; skew (sign-off)
     - 251.2, 156.6 ps; 38.2 ps
     - 251.3, 156.6 ps; 40.1 ps
   * - ``clk`` port registers from the mean, functional, SS (sign-off)
     - 13.7 ps
     - 13.8 ps
   * - wire length
     - 225,722 um
     - 225,754 um
   * - DRC markers in rules not judged
     - 38,990
     - 39,003

Hold at FF stays 0.3 ps under the flow's 10 ps repair margin, as in
route_08, for the same reason: recovery moves the worst path after the last
repair. Sign-off's DRC ran on its sampled windows only, and its LVS traced
metal to the cells' pins, since the kit has no LVS deck.
