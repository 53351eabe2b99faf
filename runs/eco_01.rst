eco_01 to eco_05: first runs of the release 1.3 ECO
===================================================

Each run starts from release 1.2's routed database, which ``make`` rebuilt
byte for byte as route_15's (the stages' input stamps matched, so no stage
ran again), and runs ``eco/peak_irq/eco.tcl`` at 8 threads. The patched
copy's synthesis gave 56,187 cells (55,534 for release 1.2), with 882 cells
in the cones of the 63 changed and new registers and 38 new flops. The
ECO's bounds were written into the specification from that synthesis
before any ECO run had ended, and are not moved.

.. list-table::
   :header-rows: 1

   * - Run
     - Change tried
     - Result
     - Decision
   * - eco_01
     - cone copy, new flops after the nearest chain member, edits before
       the incremental global route
     - 920 cells added, 240 removed, 1,577 nets routed again, routed clean
       in 8 minutes. Extracted: SS setup -49.1 ps at ``u_hb2.hb2_s1_row_i``,
       FF hold -4.2 ps, 52 slew, capacitance and fanout violations
     - the chain links put about 60 um of scan wire on start registers'
       outputs (review row H2): new flops go to the chains' heads
   * - eco_02
     - chain heads, cells fed from start nets placed by their drivers,
       cone inputs moved to the nearest net of their buffer tree, matching
       gates taken from the database (258 of 882)
     - ``[ERROR DRT-0222] Pin input4581/Y is not visited by any guide``:
       edits made before ``global_route -start_incremental`` get no guides
     - the incremental global route starts before the first edit
   * - eco_03
     - as eco_02, incremental route started first
     - ``Signal 11`` in ``grt::GlobalRouter::updateDirtyRoutes``: nets
       destroyed by the sweep while the router tracked them
     - nets left without pins are destroyed after the incremental route
   * - eco_04
     - as eco_03
     - 662 cells added, 230 removed, 1,094 nets routed again, routed clean.
       Extracted: SS setup -60.1 ps (TNS -2,846 ps, 94 endpoints) at
       ``u_regs.thresh_base0[*]``, FF hold -26.3 ps; the repair stopped on
       ``ODB-0370`` (start cells were held by dont_touch)
     - the reused decode gates took the new cones' loads and slowed the
       configuration writes, a start path: every cone cell is copied again,
       start cells are no longer dont_touch, and the ECO makes no setup
       repair
   * - eco_05
     - every cone cell copied, chain heads, placement by drivers, inputs
       on buffer trees, repair of slew, fanout and hold only
     - see below
     -

eco_05
------

eco_05 ran ``make eco-final THREADS=8`` on commit 25eae18 with the scripts
of 4b4b058, from 14:47 UTC. The stage copied all 882 cone cells and the 38
flops, swept 240 dead gates and moved 69 new inputs onto nearer nets of
their buffer trees, and the incremental route took far longer
than in eco_04: 4,999 violations after the first pass against 892, 236
after 40 minutes, and 2 shorts (one on M2, one on M3) from the 33rd
optimisation pass on, still being worked at the 45th pass at 15:56. The run
was stopped with the session, before the repair, fill, views or sign-off.

The likely cause is the density of new cells in the register block: 920
cells legalised within 6.3 um of their start places, among the block's own,
with the copied read mux's 18 output cones and the decode they repeat. That
has not been checked against the congestion map yet.

Open
----

- No ECO run has reached sign-off, so ``signoff run
  signoff/cutter_cfr_eco.toml`` has not been run, and none of the ECO's
  goals, its ``[frozen]`` table, its DRC draws or its LEF comparison with
  release 1.2 has been judged.
- ``make checks-eco``: the threshold, reset-X and histogram-gating checks
  pass on the patched sources; the others wait for the ECO's final
  database, views and sign-off report.
- The ``nets_rerouted`` bound (1,550) is below its own worst case (review
  row H4), and eco_01 already routed 1,577 nets again. If sign-off's figure
  misses, the item goes to ``signoff/pending``.
- The ECO's fanout check runs on the final database; release 1.2's final
  database already fails it on three histogram registers
  (``hist_s2_sel_s3``, ``hist_s2_sel_bank1``, ``rd_s1_bin[0]``), because the
  check's rules were set on the placed database.
