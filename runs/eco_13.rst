eco_13: the first ECO run through repair, fill and views
=========================================================

Start
-----

A new machine had an empty ``/var/cache``, so ``make eco-views THREADS=8``
on commit 43fcbd6 rebuilt release 1.2 from synthesis on an empty build
folder (21:49 to 23:40 UTC on 2026-12-23) and ran the ECO on it. The
release's files of route_15 were not on this machine, so the start is shown
equal to route_15's by its figures: ``signoff run signoff/cutter_cfr.toml``
on the rebuilt release gave SIGNOFF PASS with 29 checks passed and its
``record`` check passed 18 of 18 items against ``runs/signoff.csv``, which
route_15 wrote (setup +0.010095 ns, hold +0.009991 ns, 227,622 um of wire,
46.9265 mW, 55,526 cells at synthesis: equal in every digit recorded).
``make checks`` passed 20 of 20. The rebuilt stage databases have these
SHA-256 sums, so later rebuilds can be compared by file:

.. code-block:: text

    5aca464e7a2339ae11f1719419926f5bd59b8ba71f0237e25c3d95c6edbd0672 synth/synth.v
    9a8f275b3fbe9e2d10e341c47957cb67b8d213bc21761def14599452e3182b6a detail_route/detail_route.odb
    2b212cae8a2fdd2951c04afeb95896e7492ab815a91f4f6b3974cb37852f798e eco/eco.odb
    d10a5f36bed7773d3e7558cce79f0169ff9850bf2154b49ae496f98850801428 final/final.odb
    ada2112eb703598bb91bcb4db0108d3b6ff687404997bce835f15fc46560643b final/final.v

DRC windows of release 1.2's default draw
-----------------------------------------

The rebuilt release's sign-off DRC (default draw, no violation, 38,640
markers in the 16 rules that stock blocks break too) ran on these windows,
as ``scripts/drc_windows.py`` read them from its window GDS files:

.. code-block:: text

    44 of 216 windows (18 columns by 12 rows of 9.45 um), column,row:
    6,0 10,0 11,0 13,0 6,1 6,2 8,2 12,2 16,2 0,3 1,3 2,3 9,3 1,4 3,4 5,4 7,4
    11,4 13,4 14,4 17,4 7,5 12,5 3,6 5,6 6,6 8,6 13,6 14,6 4,7 7,7 13,7 1,8
    3,8 6,8 7,8 2,9 3,9 4,9 6,9 0,10 13,10 9,11 11,11

ECO stage and route
-------------------

The ECO stage (43fcbd6's ``eco/peak_irq/eco.tcl``, the placement of eco_12)
copied 882 cone cells and 38 registers, swept 240 dead cells and gave 1,569
nets new guides. The detailed route stopped once on DRT-1231 at
``u_apb_bridge.req_wdata[9]_reg/SI``, as in eco_09 to eco_11, and routed
clean in its fresh session (20 passes allowed).

Sign-off's ``frozen`` check, run alone on this routed database, counted
1,919 nets rerouted against the specification's bound of 1,550: the
detailed router also rerouted about 350 neighbouring nets that the stage
did not touch.

Repair
------

Round 1 read SS setup -336.1 ps (TNS -6,786 ps) and FF hold -31.4 ps on the
flow's extraction. Sizing the copies (122 resizes, 91 of them flavour)
took setup to -9.4 ps, and four passes of moving new loads off failing start
nets behind buffers (6 buffers) to -6.1 ps at
``u_histograms.u_pre_hist1.g_valid[1].u_valid_gate.u_icg/ENA``, the reset
tree path of eco_10 and eco_11, which the synchroniser's nearer copy had cut
from -17.8 ps. No repair of new cells can speed such a path. The new rule
gives the start logic cells on a path under the 10 ps margin the faster
flavour of their footprint: one pass swapped 67 start cells and took SS
setup to +10.1 ps. Hold repair then added 30 buffers (FF hold +10.0 ps).

A first try of this round was stopped in its route: the repair had kept
every copied cell locked through legalisation, so a NOR2 sized to x2
overlapped its neighbour by 0.216 um, and three cleanup rounds could not
clear the M1 spacing between their pins. Resized copies now legalise with
the round's new cells, and ``check_placement`` follows.

Round 2 read SS setup +9.6 ps and FF hold +8.7 ps after the reroute; 10 more
start cells took a faster flavour (+10.1 ps) and 3 hold buffers went in
(+10.0 ps).

Round 3 read SS setup +10.1 ps and FF hold +10.0 ps and repaired nothing.
The final stage put 274,810 start fill cells back in place, left 3,000
under new cells and added 1,339, and its extraction read SS setup +10.1 ps,
FF hold +10.0 ps and no slew, capacitance or fanout violation. The GDS and
the views were written. ``runs/eco_13.png`` shows the placement, new cells
in black.

Sign-off of eco_13
------------------

``signoff run signoff/cutter_cfr_eco.toml -j 6`` was stopped at 02:15 UTC
after these results:

- passed: lock, size, placement, design, grid, crossings, ``frozen`` (9 of
  9 items, with ``clock_tree`` kept and the generated ``except`` list: 240
  placement changes and 38 clock sinks allowed), parasitics, electrical,
  slack (45 of 45), corners and lvs;
- failed: ``structure`` (21 combinational loops through copied cells) and
  ``equiv`` (62 of 8,620 registers' next states differ from the patched
  synthesis: every ``irq_mask``, ``irq_status`` and ``peak_count`` bit
  among them, and the same 21 loops);
- errors: ``power`` and ``ir``, because the configuration named the
  workload run ``test=workload`` where the patched bench's runs carry a
  ``cases=`` argument.

Each loop was one copied buffer whose input had been joined to its own
output. The ECO stage moves each new input on a start net to the nearest net
of that net's buffer tree, and its walk down the tree also went through the
copied buffers fed from that net, whose own output nets were then the
nearest. The timing figures above are therefore those of a wrong netlist.
The walk now stays on the start's own buffers, and the stage stops if a new
cell reads its own output. On the fixed stage's database (before routing),
``signoff run --only structure,equiv`` passed both (7 of 7 and 6 of 6
items), where the broken one had failed both. The run was stopped and the
ECO restarted from the stage as eco_14.

eco_14
------

The same run from the fixed stage is eco_14, recorded in
``runs/eco_14.rst``.
