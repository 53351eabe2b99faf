route_11: register files clocked ahead, rehearsal of release 1.1
=================================================================

``make final THREADS=8`` from route_10's placed stages, then ``make signoff
THREADS=8`` on the same build, 01:17 to 02:43 UTC on 2026-12-23, with the
flow of commit 32d7143. Against route_10 it adds one change: each register
file's clock buffer hangs two levels above the nearest register leaf
instead of one. The ECO was started twice more while its round was mended
(``runs/route_10.rst``), each time from the same routed database. The run
ended in SIGNOFF PASS (29 checks) and ``make checks`` passed 18 of 18.

Hold buffers
------------

Route_09's 2,437 hold buffers were broken down by endpoint class with
``make hold-buffers`` (``scripts/hold_buffers.tcl``), which follows each
buffer to the endpoints behind it and times both ends at FF. A buffer that
feeds several endpoints is shared among them, and a buffer ahead of logic is
followed through up to two gates, so the classes behind logic are
approximate. Launch and capture are the clock arrivals at FF as the hold
check uses them, and skew is capture minus launch.

.. list-table:: Hold buffers by endpoint class, route_09 and route_11
   :header-rows: 1

   * - Class
     - Buffers, route_09
     - Mean skew, route_09 (ps)
     - Buffers, route_11
     - Mean skew, route_11 (ps)
     - Library hold (ps)
   * - scan input from the previous flop
     - 919
     - -5.4
     - 935
     - -4.6
     - 6.4
   * - flop data input
     - 568
     - -0.9
     - 468
     - +4.2
     - 5.3
   * - register file write data
     - 473
     - +5.1
     - 95
     - -11.2
     - 50.0
   * - register file read address
     - 222
     - -0.1
     - 112
     - -21.8
     - 50.0
   * - register file enables and write address
     - 58
     -
     - 14
     -
     - 50.0
   * - scan input from a ``scan_in`` port
     - 52
     - +20.6
     - 50
     - +19.8
     - 5.7
   * - ahead of logic, beyond two gates
     - 139
     -
     - 40
     -
     -
   * - synchronisers
     - 5
     -
     - 4
     -
     -
   * - all
     - 2,437
     -
     - 1,718
     -
     -

The register files' inputs need 50 ps of hold each, against about 6 ps for
a flop, and a flop's clock-to-output at FF covers about 20 ps of it. Clocked
level with the flops that launch into them, their address and data bits took
one to four buffers each, 753 in all. Clocked about 20 ps ahead they take
221. The scan links need about one buffer each at any skew: a bare wire
from ``QN`` to ``SI`` is shorter than the flop's hold time, the 8 ps
uncertainty and the 10 ps margin together, and the mean skew along the
chains already helps by 5 ps. The ``scan_in`` ports' budget of 0 ps minimum
delay at the mean clock arrival leaves their first flops 20 ps short. The
functional flop inputs spread over -15 to +24 ps of skew with no single
structure behind them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route_09 SS setup (ps)
     - route_09 FF hold (ps)
     - route_09 hold buffers
     - route_11 SS setup (ps)
     - route_11 FF hold (ps)
     - route_11 hold buffers
   * - clock tree
     - +4.3
     - +9.1
     - 2,181
     - +13.3
     - +9.7
     - 1,272
   * - global route
     - +10.1
     - +10.0
     - 83
     - +11.1
     - +10.0
     - 262
   * - ECO, three rounds
     - +19.8
     - +10.0
     - 173
     - +25.3
     - +10.0
     - 157
   * - power recovery
     - +10.0
     - +9.7
     -
     - +10.1
     - +10.0
     -
   * - sign-off
     - +10.02
     - +9.68
     -
     - +10.05
     - +9.995
     -

Global route repairs more hold than before (262 buffers against 83),
mostly at the register files' read addresses, whose estimate at the clock
tree stage reads better than the routed result. The placed cells fell from
56,724 to 56,270. The register files' clock pins arrive at 249 to 270 ps at
SS (late arrival on sign-off's parasitics) against 285 to 297 ps in
route_09, so sign-off's clock skew over every register clock pin rose from
40.1 to 52.9 ps, the register files now being the earliest pins. The port
registers stay within 9.1 ps (``clk``) and 3.5 ps (``apb_pclk``) of the mean
arrival.

Power recovery now keeps the hold floor: every round ended at +10.0 ps at
FF, and 42,082 cells moved to RVT (42,423 in route_09). Sign-off reads FF
hold at +9.995 ps on its own extraction, 0.005 ps under the flow's reading
at the margin. The margin's derivation gives 4 ps to the difference between
the flow and sign-off, and 6 ps for timing the block flat in the chip, which
stands.

Sign-off
--------

::

  PASS  slack        45 of 45 items passed, 116 s
  PASS  clocks       16 of 16 items passed, 364 s
  PASS  ir           2 of 2 items passed, 473 s
  PASS  drc          3 of 3 items passed, 547 s
          note: the deck ran on 44 of the die's 216 windows; --seed draws others
          note: 38643 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PASS cutter_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS fanout: 102 registers over 24 sinks, 18 pay to clone and every one is cloned or listed
  PASS liberty flat ss setup: 209 registers within the bounds, 3 untimed in both runs
  PASS liberty flat ff hold: 209 registers within the bounds, 3 untimed in both runs
  checks: 18 passed, 0 failed
