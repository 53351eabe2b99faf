route_13: gated register-file clocks, first full run
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 638c375 on an empty build folder, 05:29 to 06:50 UTC on
2026-12-23, the ECO and sign-off at low priority beside route_14. The
commit clocks each register file and each bank's valid vector through a
gate of its own and hangs the files' gates by measured arrival. The run
routed clean and met timing, but sign-off failed in nine checks, all on
one cause. The clone sat outside the project's parent folder, so the lock
check did not apply.

Cause
-----

The clock tree stage gave each feed buffer of a register-file gate and its
output net one name, ``clkfeed_<gate>``. The netlist then declares a wire
and an instance of the same name, which Yosys refuses, and every check
that reads the final netlist stopped on it::

    ERROR rtl          0 of 1 items passed, 13 s
            error run: yosys exited with 1: .../layout/final.v:200913: ERROR: Cannot add cell
            `\clkfeed_u_histograms_u_post_hist0_g_bank_0_u_ram_u_clock_gate_u_icg' because a
            signal with the same name was already created at .../layout/final.v:10546.7-10546.74!

The same collision made the SPEF reader take the four nets' nodes
(``name:N``) for the buffers' pins, so their parasitics were lost: the ECO
printed 2,032 STA-1652 warnings, and sign-off's parasitics check failed::

    FAIL  parasitics   0 of 3 items passed, 212 s
            fail SS: 4 of 58094 loaded nets have no or partial parasitics (unrouted or open?):
            clkfeed_u_histograms_u_post_hist0_g_bank_0_u_ram_u_clock_gate_u_icg, ...

rtl, structure, crossings, equiv, gatesim (final netlist), power, ir and
the ``power_mw`` goal failed on the netlist, parasitics on the SPEF. The
scan flush and the four-state reset check of ``make checks`` could not
build their benches on the same netlist.

Fix
---

Commit ea6d6e9 names the buffers ``clkfeedbuf_<gate>`` and keeps
``clkfeed_<gate>`` for the nets. route_14 repeats the run with it.

What passed
-----------

Every check that does not read the final netlist passed: slack (45 items,
setup +10.1 ps at SS, hold +9.99 ps at FF), clocks, constrained, sdc,
exceptions, electrical, corners, routing, drc, lvs, grid, placement,
macros, bench, coverage and mutants (the known survivor
``u_apb_bridge.apb_write_hold`` inverted). The four register-file gates
that took a buffer of their own brought the files' clock error, summed
over the eight files, from 113.7 to 59.1 ps at the clock tree stage.

.. list-table:: route_12 and route_13
   :header-rows: 1

   * - Figure
     - route_12
     - route_13
   * - cells at synthesis
     - 54,914
     - 55,526
   * - standard cells placed
     - 56,270
     - 57,586
   * - utilisation at the floorplan
     - 52.63%
     - 52.92%
   * - setup at SS, sign-off (ps)
     - +10.05
     - +10.1
   * - hold at FF, sign-off (ps)
     - +9.995
     - +9.99
   * - SLVT share
     - 0.04%
     - 0.10%
