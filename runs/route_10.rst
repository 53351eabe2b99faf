route_10: ECO round stopped on an unrouted net
==============================================

``make final THREADS=8`` on an empty build folder on 2026-12-23, with the
flow of commit 7de6f36 and the changes for release 1.1 up to then: both phase rings
kept, the clock tree stage taking the register files by name, and power
recovery holding hold paths at the margin. The register files were still
clocked at the leaf level. The run reached the ECO and stopped in its second
round::

  [INFO RSZ-0032] Inserted 2 hold buffers.
  ECO: 8 nets to reroute
  [INFO DRT-0199]   Number of violations = 0.
  Error: eco.tcl, 170 nets are left unrouted after the ECO

The same round, run again on the first round's database with a listing of
the nets without wires, left one net unrouted: ``eco_hold_net_2_0``, from a
buffer that the round put in front of ``u_hb2.hb2_s1_row_q[18]_reg/SI`` by
hand. The round put its hand-made buffers in before ``global_route
-start_incremental``, so the incremental global route never saw their nets
as new and gave them no guides, and the detailed router did not route them.
In route_09 the two buffers of the second round routed by chance.

The round now starts the incremental global route before its first edit,
and lists every unrouted net before it stops. With the start moved ahead of
the search for the endpoints, ``find_timing_paths`` stopped with signal 11
in ``sta::Path::vertex``, so the endpoints are found first and the route
starts between the search and the edits. The second round of route_10 then
ran again from its first round's database and routed every net (SS setup
+17.0 ps and FF hold +9.3 ps on estimated wires, 57,070 cells).

Up to the ECO the run gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup, ps
     - FF hold, ps
     - Cells
   * - clock tree
     - +2.9
     - +9.3
     - 56,597
   * - global route
     - +10.4
     - +10.0
     - 56,911
   * - routed, extracted
     - +26.7
     - +4.5
     -
   * - first ECO round, 150 hold buffers, extracted again
     - +26.6
     - +10.0
     -

The second round, which also times the resets' removal checks for shift
mode, read SS hold at -1.5 ps on ``u_core_rst_sync`` and FF hold at
+4.6 ps, put two buffers in by hand and two by ``repair_timing``.

Its stage databases up to detailed placement are byte-identical to
route_11's, which rebuilt them in another folder.
