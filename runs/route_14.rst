route_14: gated register-file clocks, signed off, baseline recorded
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ea6d6e9 on an empty build folder, 06:14 to 07:50 UTC on
2026-12-23. It repeats route_13 with the feed buffers named apart from
their nets. Sign-off passed in full (27 checks; the clone sat outside the
project's parent folder, so lock did not apply) and wrote its main figures
to ``runs/signoff.csv``, which commit b8c1b44 holds. ``make checks`` passed
18 of 20 and failed two, both fixed in e7e28cc, whose flow is unchanged.

Power
-----

Sign-off's power fell from 101.3 to 46.9 mW with the testbench's workload,
which leaves the histograms off. The same database timed with the bench's
histogram run (``signoff run ... --only power,ir -D
power_run=test=histogram``) gives 68.9 mW, under the 70 mW goal, against
102.4 mW for route_12. The breakdown is ``make power-breakdown`` on each
run's ``power/instances.tsv``.

.. list-table:: Sign-off power, mW
   :header-rows: 1

   * - Part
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
   * - Static drop, VDD / VSS
     - 1.81% / 1.33%
     - 0.49% / 0.70%
     - not run
     - 1.11% / 0.69%

.. list-table:: Sign-off power by unit without the files' estimate, mW
   :header-rows: 1

   * - Unit
     - route_12, workload
     - route_14, workload
     - route_12, histogram run
     - route_14, histogram run
   * - ``u_histograms``
     - 57.24
     - 3.40
     - 58.04
     - 24.42
   * - ``u_hb1``
     - 7.23
     - 7.25
     - 7.48
     - 7.50
   * - ``u_clipper``
     - 6.75
     - 6.73
     - 7.53
     - 7.50
   * - clock tree and gates
     - 5.24
     - 4.71
     - 5.24
     - 5.36
   * - ``u_hb2``
     - 4.39
     - 4.39
     - 4.51
     - 4.51
   * - ``u_regrowth``
     - 2.96
     - 3.00
     - 2.21
     - 2.24
   * - u_regs, u_apb_bridge
     - 0.53
     - 0.53
     - 0.53
     - 0.53
   * - u_threshold0 and 1
     - 0.50
     - 0.50
     - 0.46
     - 0.46
   * - u_input, u_output
     - 0.42
     - 0.42
     - 0.41
     - 0.42
   * - block
     - 85.26
     - 30.93
     - 86.42
     - 52.95

In the histogram run each post-interpolation fill bank takes 6.62 mW of
Liberty power and each pre-clip fill bank 3.34 mW, against 6.61 and
3.31 mW derived in the specification. The valid-vector gates took the
histograms' registers from 2.61 to 1.64 mW in the workload.

Clocks and hold
---------------

``make macro-clocks`` on route_12 and route_14, late arrivals, the lead
against the flops' mean late arrival:

.. list-table:: Register-file clock pins
   :header-rows: 1

   * - Figure
     - route_12
     - route_14
   * - files' pins at SS (ps)
     - 249.4 to 269.7
     - 268.8 to 291.7
   * - lead over the flops at SS (ps)
     - 7.2 to 27.5
     - 8.0 to 30.9
   * - lead over the flops at FF (ps)
     - -4.9 to 14.4
     - 0.7 to 20.4
   * - worst gate enable setup, SS (ps)
     - 373.6 (filter gates)
     - 10.5 (valid-vector gate of pre-clip path 1)
   * - worst gate enable hold, FF (ps)
     - 241.7
     - 90.4
   * - sign-off skew figure (ps)
     - 52.9
     - 34.9

Sign-off's mean ``clk`` arrival is 277.8, 210.0 and 172.2 ps at SS, TT and
FF (route_12: 257.2, 194.9, 160.0), because the tree's root moved east and
its trunk now has three buffers over 95.4 um. The port registers sit
within 14.5 ps of that mean on ``clk`` and 2.6 ps on ``apb_pclk`` at SS
(route_12: 9.1 and 3.5 ps), inside sign-off's 40.7 ps and 500 ps.

The valid-vector gates' enables sit at 10.5 ps because power recovery moves
every path with slack to RVT down to its 10 ps margin, and these have a
clock about 100 ps early. The file gates' enables have 417 ps or more.

``make hold-buffers`` (classes with 10 buffers or more):

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - Class
     - route_12
     - route_14
   * - shift SI
     - 935
     - 1,200
   * - flop D
     - 468
     - 494
   * - register-file read address
     - 112
     - 94
   * - register-file write data
     - 95
     - 50
   * - register-file enables
     - 14
     - 4
   * - SI from port
     - 50
     - 54
   * - logic input
     - 40
     - 21
   * - all
     - 1,718
     - 1,922

The files' inputs took 148 hold buffers against 221. The shift links grew
by 265. A count of the buffers by the flops at their ends gives the cause:
401 buffers sit on scan links into or out of a valid-vector flop, against
105 in route_12. The vector flops now hang under gates and subtrees of
their own, so on a chain stitched by location their neighbours' clocks
differ from theirs by more than before. Each shift link's data change only
when its launching flop changes, and 348 of the 401 are launched by a
vector flop, which seldom changes. They add area (about 22 um2, 0.12% of
the core) more than power. Stitching each vector's flops next to one
another would likely remove most of them, and was not tried.

Checks
------

``make checks`` failed in two checks, both on route_14's changed layout:

- ``check-fanout``: ``u_clipper.clp_s10_sample[5]`` (27 sinks) fell within
  26.7 ps of its stage's worst, which the rule counts as paying to clone.
  It is the sample operand of the I and Q scaling, each bit selecting a row
  of the gain, and is now listed with that reason.
- ``check-liberty-flat``: the SS model of ``apb_irq`` read 2.73 ps
  pessimistic against flat timing, over the 2.5 ps bound. The model's
  clock-to-output was one figure at 5 fF moved along the table, and the
  block's path now drives the output buffer with a 103 ps slew, so the
  slope differed. The models now take the block's figure at every load of
  the table. On route_14's database the views then agree with the block
  within 0.07 ps and ``apb_irq`` reads 1.94 ps pessimistic.

Everything else matched route_13: setup +10.1 ps at SS, hold +9.99 ps at
FF, 22 stages within 30.6 ps of the worst (+10.1 ps), 57,586 placed cells,
SLVT 0.10%, utilisation 52.92% at the floorplan.
