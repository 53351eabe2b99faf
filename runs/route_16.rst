route_16: shift-mode constraints that clock the gated registers
==================================================================

Cause
-----

The shift-mode constraints held ``scan_en`` at 1 on its port. In OpenSTA
that disables the unconditioned CLK to GCLK rise arc of ``ICGx1`` (and of
the ``ICGx8DC`` that the tree stage puts in front of the register files),
because one of the cell's conditioned fall arcs is then always true. No
rising edge passes the 20 clock gates, so a plain OpenSTA session with the
shift SDC left the registers and register files behind them unclocked and
the scan links out of them unconstrained. On release 1.2's routed database
with its extracted SPEF at SS (``scripts/check_shift_clocks.tcl`` with the
SDC of commit cda1f4a):

.. code-block:: text

    register clock pins: 8582
    without a clock arrival: 936
      no arrival: u_hb1.g_held[0].hb1_s3_i[0]_reg/CLK
    Warning: There are 928 unconstrained endpoints.

Sign-off's own shift-mode timing did clock them. ``signoff run
signoff/cutter_cfr.toml --only timing`` on the same database, once with the
old SDC and once with the new, gave the same slack at every one of the
35,755 endpoints that the old run timed, in both modes and at SS, TT and
FF, with ``constrained`` reading no unclocked register and no unconstrained
endpoint both times. The gap was therefore in what plain OpenSTA makes of
the SDC: the project's own scripts (``make macro-clocks`` left the gated
flops out of its shift-mode mean) and the shift SDC view that the chip
reads.

Fix
---

``constraints/shift.sdc`` now walks ``scan_en``'s buffer tree, holds every
load at 1 but the 20 gates' test enables, and gives ``scan_en`` the shift
ports' 0 and 1000 ps. An error stops the SDC when ``scan_en`` does not
reach every gate through buffers alone. The gate then passes the clock
whatever its enable holds, as it does with ``scan_en`` high, and each test
enable adds a setup and a hold check against ``scan_en``. With the new SDC
the same session reads:

.. code-block:: text

    register clock pins: 8582
    clock gates on scan_en: 20
    without a clock arrival: 0
    PASS shift clocks: 8582 register clock pins clocked through 20 clock gates, no unconstrained endpoint in shift

``make check-shift-clocks`` holds the routed block to this, and refuses
its two bad cases: the gates' test enables held at 1 as well (936 clock
pins without arrival, 928 unconstrained endpoints) and one gate cut off
``scan_en`` (the SDC's error, "scan_en reaches 19 of the 20 clock gates").
``scripts/macro_clocks.tcl`` now stops on a flop without a clock arrival.

Release 1.2 signed off again
----------------------------

``make final views eco-views THREADS=8`` from an empty build folder on a
new machine, at commit cda1f4a with the new SDC in the working tree
(committed unchanged as 73ae06d), 19:27 to 21:27 UTC on 2026-12-24 for
release 1.2. Every stage equalled route_15's: ``synth.v`` 5aca464e...,
``final.odb`` d10a5f36..., ``final.v`` ada2112e..., as in
``runs/eco_13.rst``.

``signoff run signoff/cutter_cfr.toml -j 6`` at 73ae06d ended in **SIGNOFF
PASS**, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels,
faults), ``record`` 18 of 18. Every main figure equals route_15's but the
timed endpoints, 35,800 against 35,780, which are the 20 test enables'
setup and hold checks.

.. list-table:: Shift mode, sign-off
   :header-rows: 1

   * - Figure
     - Old SDC (cda1f4a)
     - New SDC (73ae06d)
   * - setup at SS (ns)
     - +3.0064
     - +3.0064
   * - hold at FF (ps)
     - +9.991
     - +9.991
   * - removal at FF (ps)
     - +19.5
     - +19.5
   * - slack rows at FF
     - 35,755
     - 35,795
   * - worst test-enable check (hold at FF, setup at SS)
     - not timed
     - +148.0 ps, +3.124 ns
   * - register clock pins without arrival, plain OpenSTA at SS
     - 936
     - 0

``make checks THREADS=4`` at 5669a7d (scripts as at 73ae06d) passed 22 of 22, the new
``check-shift-clocks`` and its two bad cases among them::

    PASS scan shift: 1699 shifts, 35768 compares, no mismatch
    PASS stage slack: 22 stages within 30.6 ps of the worst, 10.1 ps, at most 60 ps allowed
    PASS shift clocks: 8582 register clock pins clocked through 20 clock gates, no unconstrained endpoint in shift
    checks: 22 passed, 0 failed

The shift SDC view (``build/views/cutter_cfr_shift.sdc``) now holds 8,584
pins of ``scan_en``'s tree at 1 by name, where it held the port before.
Sign-off's DRC ran its default draw only, as in route_15.

``make macro-clocks THREADS=8`` now counts 8,481 flops on ``clk`` in both
modes at SS and FF (mean late arrival 299.8 ps at SS, 185.1 ps at FF), the
gated flops included in shift as in the functional mode.

Release 1.3 ECO on it (eco_15)
------------------------------

The same ``make`` command carried on into the ECO, 21:27 to 23:26 UTC, with
the ECO scripts of e31703e. Every stage equalled eco_14's byte for byte:
``synth.v`` 1c7779d2..., ``eco_gr.odb`` 9af12083..., ``eco_route/eco.odb``
29db86b8... (after the same DRT-1231 restart), ``eco_repair/eco.odb``
8fb2c9ef..., ``final.odb`` 3dcba465... and ``final.v`` cd514fed...; the GDS
differs from eco_14's (8e6925f1... against 3659673b...), as a newly
written stream does.

``signoff run signoff/cutter_cfr_eco.toml -j 6`` at 9d9c0e6 (constraints
as at 73ae06d) ended in **SIGNOFF OPEN** on the one goal that
``signoff/pending`` already lists, ``nets_rerouted`` 2,130 against 1,550:
29 checks passed, ``record`` 20 of 20 among them. Setup +0.010098 ns at
SS and hold +0.010001 ns at FF as in eco_14; in shift, setup +3.0184 ns at
SS and hold +0.010001 ns at FF, with no register clock pin unclocked and no
endpoint unconstrained; power 47.069 mW; 35,953 timed endpoints against
35,933, the 20 test-enable checks again.

``make checks-eco THREADS=8`` at 9d9c0e6 passed 15 of 16 targets. The one
miss is the listed one, ``check-eco-liberty-flat`` (``apb_irq`` 3.18 ps
pessimistic against the 2.5 ps bound, as in eco_14)::

    PASS scan shift: 1705 shifts, 35902 compares, no mismatch
    PASS stage slack: 22 stages within 30.9 ps of the worst, 10.1 ps, at most 60 ps allowed
    PASS shift clocks: 8620 register clock pins clocked through 20 clock gates, no unconstrained endpoint in shift
    FAIL liberty flat ss setup: capture_apb_irq (apb_irq) setup slack model 9583.81 flat 9586.99, pessimistic by 3.18 ps, bound 2.50 ps
    checks-eco: 15 passed, 1 failed

``make eco-bench-bad`` then refused its bad case as before ("wrapping count
refused by peak_saturate").

Not run: sign-off's DRC seeds beyond the default draw, ``signoff run
--release`` (the ECO's open goal bars it for release 1.3, and release 1.2's
release run is route_15's), and the histogram power run.

A slip on the way: a ``make macro-clocks THREADS=2`` restamped the flow's
stages with the other thread count and rebuilt floorplan to detailed
placement before it was stopped in the tree stage. ``make detail_place
THREADS=8`` gave back the original placed database (eb2d9c52...), the
tree stage's input stamp was written back by hand with its original content
so that the tree is not redone, and the routed database and everything
signed off had not been touched.
