eco_14: the ECO from the fixed stage, signed off but for one goal
===================================================================

Run
---

``make eco-views THREADS=8`` on commit e31703e, on eco_13's rebuild of
release 1.2 (final database d10a5f36..., as in ``runs/eco_13.rst``). A
first attempt stopped with the machine in its second repair round
(2026-12-24, 03:27 UTC); the make command started again at 04:28 from the
repair stage, whose inputs were unchanged, and ended at 05:36. The
repeated first round printed the same figures as the stopped one.

The stage moved new inputs only along the start's own buffer trees:

.. code-block:: text

    Cone cells: 882, new registers: 38, cone inputs: 351
    Created 920 cells: 882 in the cones, 38 registers, 0 ties
    Swept 240 dead cells
    ECO: 920 cells added, 240 removed, 1590 nets given new guides

The route stopped once on DRT-1231 at ``u_apb_bridge.req_wdata[9]_reg/SI``,
as since eco_09, and routed clean in its fresh session.

Repair
------

.. code-block:: text

    == ECO repair round 1
    SS setup WNS -349.1 ps, TNS -7526.3 ps, hold WNS -35.1 ps
    ECO repair: flavour pass 1 swapped 110 start cells on paths under the margin, SS setup -6.6 to 10.1 ps
    [INFO RSZ-0032] Inserted 34 hold buffers.
    ECO repair: 198 nets to reroute
    == ECO repair round 2
    FF setup WNS 222.3 ps, TNS 0.0 ps, hold WNS 9.1 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    == ECO repair round 3
    SS setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 23.1 ps
    FF setup WNS 222.3 ps, TNS 0.0 ps, hold WNS 10.0 ps

Round 1 sized the copies (167 resizes) and moved the new loads of six
failing start nets behind buffers, which left -6.6 ps on a start path. One
flavour pass gave 110 start logic cells the faster flavour of their
footprint (99 RVT to LVT, 11 LVT to SLVT), and hold repair added 34
buffers. Round 2 repaired hold only, and round 3 found nothing to repair.
The final stage put 274,791 start fill cells back, left 3,019 out under
new cells and added 1,332; its extraction read SS setup +10.1 ps, FF hold
+10.0 ps and no slew, capacitance or fanout violation. ``runs/eco_14.png``
shows the placement with the new cells in black.

The stage databases have these SHA-256 sums:

.. code-block:: text

    1c7779d225161e2f199e108f861533afb1a6010133667621a807387614915443 synth/synth.v
    9af12083e34f200e8340801b06ac3a67c6692d1714db8147d1b328d6001df103 eco_cells/eco_gr.odb
    29db86b8ae506db2da86343b9bddf89caadceb042784e4b866c983dae365863e eco_route/eco.odb
    8fb2c9ef631fb604d2933b7bf95047216aea026bbb3b3e23f7aefda0e17f21e2 eco_repair/eco.odb
    3dcba465510094cfa5ac1a5f4676ffe418ef6acb65b2b57e4709c213c1b23c2f final/final.odb
    cd514fed354737e8fb0cf4f53b0a31f113f86a00ffbf4c225397afd440fd739c final/final.v
    3659673b33bb3eee53c12db7be4533b03833849f3a85b9955f88ea9a32c380f0 final/final.gds

A second run, ``make eco-final THREADS=8 ECO_BUILD=/var/cache/eco_repeat``
on commit 864283f (07:17 to 08:51 UTC, same start database, scripts
unchanged since e31703e), gave files equal byte for byte at every stage:
``synth.v``, ``eco_gr.odb`` and the stage's five lists, the routed
database after the same DRT-1231 restart, both repair rounds' databases,
``eco_repair/eco.odb``, ``final.odb`` and ``final.v``. The repeat stopped
before the GDS and views, which ``make eco-views`` writes from
``final.odb``.

Sign-off
--------

``signoff run signoff/cutter_cfr_eco.toml -j 6 --record`` (05:37 to 06:10
UTC) ended in SIGNOFF OPEN: 28 checks passed, and the one open item is the
``nets_rerouted`` goal, which ``signoff/pending`` lists.

.. code-block:: text

    PASS  frozen       9 of 9 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  slack        45 of 45 items passed, 485 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  mutants      2 of 2 items passed, 2050 s
            note: survivor 103 (control): ...cfr_apb_bridge.sv:142: u_apb_bridge.apb_write_hold inverted
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 2130 (at most 1550)
    SIGNOFF OPEN cutter_cfr_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them structure, design, bench, coverage,
gatesim, rtl, crossings, electrical, corners, power, ir and lvs. With
``--record`` the run wrote the ECO's 18 main figures to
``runs/signoff.csv`` under ``cutter_cfr_eco``, so its ``record`` check had
nothing to compare yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (rebuilt)
     - eco_14
   * - Setup slack at SS (ns)
     - +0.010095
     - +0.010098
   * - Hold slack at FF (ns)
     - +0.009991
     - +0.010001
   * - Power, workload (mW)
     - 46.9265
     - 47.0693
   * - Signal wire (um)
     - 227,622
     - 246,205
   * - Cell area (um2)
     - 7,991.0
     - 8,050.7
   * - Timed endpoints
     - 35,780
     - 35,933
   * - Cells at synthesis
     - 55,526
     - 56,179

The ``frozen`` check counted 961 cells added, 240 removed, 110 resized (the
flavour swaps), none moved and 2,130 nets rerouted. The DEFs that it
compared hold 961 new nets, 240 nets of removed cells and 934 start nets
with new wires (2,135 by this count of the DEFs' net sections). 693 of
those 934 were given guides by the stage or rerouted by repair; the other
241 were rerouted by the detailed router, 145 of them on a start cell in a
faster flavour, although the repair leaves a swapped cell's wires in
place. The stage's own guides (1,590) already exceed the bound, which
review row H4 had found short. The signal wire grew by 18,583 um (8.2%).

The 110 faster flavours cost 0.002 mW of the workload's power: the same
cells draw 0.0017 mW in release 1.2's sign-off power table and 0.0037 mW
in eco_14's, almost all of it leakage. The whole ECO adds 0.14 mW.

DRC draws
---------

The default draw passed (44 windows, 39,332 markers in 16 rules that stock
blocks break too, not judged). Its windows, as ``scripts/drc_windows.py``
read them, differ from release 1.2's default draw in one window (7,3 in
place of 6,8):

.. code-block:: text

    6,0 10,0 11,0 13,0 6,1 6,2 8,2 12,2 16,2 0,3 1,3 2,3 7,3 9,3 1,4 3,4 5,4
    7,4 11,4 13,4 14,4 17,4 7,5 12,5 3,6 5,6 6,6 8,6 13,6 14,6 4,7 7,7 13,7
    1,8 3,8 7,8 2,9 3,9 4,9 6,9 0,10 13,10 9,11 11,11

Seeds 2 to 11 each ran ``signoff run signoff/cutter_cfr_eco.toml --only drc
--seed N -j 4`` in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers not judged
   * - 2
     - PASS
     - 39,886 in 15 rules
   * - 3
     - PASS
     - 39,745 in 15 rules
   * - 4
     - PASS
     - 41,025 in 15 rules
   * - 5
     - PASS
     - 39,920 in 15 rules
   * - 6
     - PASS
     - 41,563 in 15 rules
   * - 7
     - PASS
     - 39,883 in 15 rules
   * - 8
     - PASS
     - 41,117 in 15 rules
   * - 9
     - PASS
     - 41,899 in 16 rules
   * - 10
     - PASS
     - 41,026 in 16 rules
   * - 11
     - PASS
     - 42,460 in 15 rules

``scripts/drc_windows.py`` listed the windows of the default draw and of
seeds 3 to 6, 8 and 10, 146 of the die's 216 windows between them. In seeds 2,
7, 9 and 11 it stopped on one window each whose centre it read near
x = 96.4 um, beside the register files, off the 9.45 um grid by more than a
quarter pitch, so those draws are not listed. The script reads a window's
centre from its wires and vias, which are few over the macro row.

Project checks
--------------

``make checks-eco`` on this build gave 13 of 15:

.. code-block:: text

    PASS scan shift: 1705 shifts, 35902 compares, no mismatch
    PASS slvt_share: 161 of 58307 standard cells are SLVT (macros, taps, fillers and decaps left out), 0.28%, at most 25%
    PASS stage slack: 22 stages within 30.9 ps of the worst, 10.1 ps, at most 60 ps allowed
    PASS threshold response: a peak at either HB2 output tightens its threshold exactly 4 cycles later, at most 8 allowed; ...
    FAIL latency gates: no gatesim item final/test=latency,offset=0; no gatesim item final/test=latency,offset=3
    PASS views: Liberty within 2.0 ps of the block at the ports at SS and FF, LEF pins as planned
    FAIL liberty flat ss setup: capture_apb_irq (apb_irq) setup slack model 9583.81 flat 9586.99, pessimistic by 3.18 ps, bound 2.50 ps
    PASS lef match: header, 252 pins and the M8 and M9 obstructions equal release 1.2's; obstructions differ on LVTN, LVTP, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
    checks-eco: 13 passed, 2 failed

The latency check looked for release 1.2's run names, where the patched
bench's runs end in ``,cases=``. It now takes the run names from
``LATENCY_RUNS``, which ``check-eco-latency-gates`` sets, and passed alone
on the same report (both latency runs pass in gatesim on the final
netlist). Its bad case in ``make checks`` is still refused. A second
full ``make checks-eco`` at commit 864283f gave 14 of 15, with only the
Liberty check below failing.

The Liberty check against flat timing fails at SS on ``apb_irq``, the
nearest register to its bound in release 1.2 too (1.94 ps). The path runs
from the APB reset synchroniser through a NOR2 with ``test_mode``, an AO21
and an AND2 to the output buffer. The block's own port timing, from which
the model's arcs come, reads 28.5 ps of slew at the NOR2's output where the
flat run reads 17.9 ps, with the same load and the same slew on the
synchroniser's input; the other input is ``test_mode``, held at 0 by case
analysis, whose edge (64.7 ps at SS) sets the output slew in the block's
session. The ECO adds two loads to ``test_mode`` (7 against 5), so the
model's clock-to-output grew 1.6 ps while flat timing grew 0.35 ps. The
model is pessimistic, the safe side for setup. The check's bound stands,
and the miss is listed in ``signoff/pending``.

The LEF comparison is new (``make check-eco-lef``, with a moved-pin bad
case). The specification first asked for a LEF equal to release 1.2's. The
ECO's LEF has the same header, pins and M8 and M9 obstructions, and its M7
obstructions stay out of the bands (38 rectangles in release 1.2, 101
here, all between the bands); the obstructions on M2 to M6 and the Vt
implant layers follow the new wires and flavours.

Power with every histogram counting
-----------------------------------

``signoff run signoff/cutter_cfr_eco.toml --only power -D
power_run=test=histogram,cases=`` read 69.084 mW, against 68.9 mW for
release 1.2's histogram run (route_14). The goal of 70 mW is set on the
bench's workload, which reads 47.07 mW.

Open
----

- ``nets_rerouted`` (2,130 against 1,550) keeps the ECO at SIGNOFF OPEN.
  The new cells' 920 nets, the removed cells' 240 and the 351 start nets
  that feed the new cones come to 1,511 before clock leaves, chain links
  and repair buffers.
- ``check-eco-liberty-flat`` fails on ``apb_irq`` (3.18 ps pessimistic).
- ``signoff run --release`` was not run on the ECO, since the open goal
  bars it.
- The repeat run did not write a GDS, so the GDS's repetition is not
  shown.
