Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% OCV derates and 25 ps setup uncertainty, and hold at
FF. Before the clock tree the clocks are ideal and parasitics are estimated
from placement; the routed runs are timed by sign-off on extracted
parasitics. The last column counts cells at synthesis for the placement runs
and placed cells with utilisation for the routed ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - place_01
     - ca426fc
     - detailed placement, 55 taps
     - +58.3
     - 0
     - -5.2 (no hold repair yet)
     - not routed
     - not routed
     - 58,368
     - ``place_01.rst``
   * - place_02
     - 0b4f784
     - detailed placement, 47 taps
     - +4.6
     - 0
     - -0.9 (no hold repair yet)
     - not routed
     - not routed
     - 56,890
     - ``place_02.rst``
   * - place_03
     - 1e8bc3d
     - detailed placement, 47 taps, threshold limits registered
     - +74.0
     - 0
     - -4.9 (no hold repair yet)
     - not routed
     - not routed
     - 57,804
     - ``place_03.rst``
   * - place_04
     - 14ab042
     - detailed placement, stages re-cut (22 in the main chain), margin trials
     - +33.3 before repair, +100.7 after the 150 ps margin
     - 0
     - not measured
     - not routed
     - not routed
     - 55,623
     - ``place_04.rst``
   * - route_01
     - d847c3b
     - detailed route, no ECO
     - +53.1
     - 0
     - -6.9 (scan inputs)
     - 0
     - 3 router markers, 2 M4.W.3
     - 60,704, 54.4%
     - ``route_01.rst``
   * - route_02
     - 153c781
     - ECO, GDS, full sign-off (fails ir, drc, electrical, record)
     - +48.8
     - 0
     - +4.3
     - 0
     - 2 M4.W.3
     - 60,931, 54.5%
     - ``route_02.rst``
   * - route_03
     - 1ea6e11
     - GDS, views, full sign-off (fails ir, record)
     - +48.5
     - 0
     - +4.8
     - 0
     - 0
     - 60,321, 54.2%
     - ``route_03.rst``
   * - route_04
     - c9ef78f
     - GDS, views, full sign-off (fails nothing but the record baseline, then recorded)
     - +36.8
     - 0
     - +4.8
     - 0
     - 0
     - 60,424, 54.3%
     - ``route_04.rst``
   * - route_05
     - cf22270
     - GDS, views, full sign-off of the rebalanced design (fails only the record baseline, then recorded)
     - +139.0
     - 0
     - +1.05
     - 0
     - 0
     - 57,064, 53.06% at the floorplan
     - ``route_05.rst``
   * - route_06
     - 74ca3cf
     - route_05 repeated by one uninterrupted make signoff from a clean checkout (SIGNOFF PASS)
     - +139.0
     - 0
     - +1.05
     - 0
     - 0
     - 57,064, 53.06% at the floorplan
     - ``route_06.rst``
   * - place_05
     - a6a939d
     - detailed placement without setup repair, frozen RTL and three cuts of the regrowth monitor (figures of the kept cut)
     - +72.8 (lowest main-chain stage)
     - 0
     - not repaired
     - not routed
     - not routed
     - 54,695
     - ``place_05.rst``
   * - route_07
     - e1a04fb (setup margin 20 ps)
     - frozen netlist to the ECO and power recovery, stages by hand (flow's extraction)
     - +10.0
     - 0
     - +9.6
     - 0
     - 0
     - 57,604
     - ``route_07.rst``
   * - route_08
     - da2cd3c
     - one uninterrupted make signoff from a clean checkout (SIGNOFF PASS)
     - +11.17
     - 0
     - +9.67
     - 0
     - 0
     - 56,713, 52.55% at the floorplan
     - ``route_08.rst``
   * - route_09
     - d4276ca
     - release 1.0: one uninterrupted make signoff from a clean checkout, then signoff --release (both SIGNOFF PASS)
     - +10.02
     - 0
     - +9.68
     - 0
     - 0
     - 56,724, 52.55% at the floorplan
     - ``route_09.rst``
   * - route_10
     - 7de6f36
     - ECO round 2, stopped on an unrouted net (flow's figures)
     - +26.6
     - 0
     - +10.0
     - 0
     - not run
     - 56,911 at global route
     - ``route_10.rst``
   * - route_11
     - 32d7143
     - make signoff on the rebuilt stages (SIGNOFF PASS, checks 18 of 18)
     - +10.05
     - 0
     - +9.995
     - 0
     - 0
     - 56,270, 52.63% at the floorplan
     - ``route_11.rst``
   * - route_12
     - 3ab25e9
     - release 1.1: one uninterrupted make signoff from a clean checkout, then signoff --release and 20 DRC seeds
     - +10.05
     - 0
     - +9.995
     - 0
     - 0
     - 56,270, 52.63% at the floorplan
     - ``route_12.rst``
   * - route_13
     - 638c375
     - gated register-file clocks: make signoff routed and met timing; sign-off failed in nine checks on a buffer named like its net
     - +10.1
     - 0
     - +9.99
     - 0
     - 0
     - 57,586, 52.92% at the floorplan
     - ``route_13.rst``
   * - route_14
     - ea6d6e9
     - make signoff from a clean checkout (SIGNOFF PASS, checks 18 of 20); runs/signoff.csv recorded; power 46.9 mW, 68.9 mW with every histogram counting
     - +10.1
     - 0
     - +9.99
     - 0
     - 0
     - 57,586, 52.92% at the floorplan
     - ``route_14.rst``
   * - route_15
     - e7e28cc
     - release 1.2: one uninterrupted make signoff from a clean checkout (SIGNOFF PASS, checks 20 of 20), then signoff --release; byte-identical to route_14 at every stage
     - +10.1
     - 0
     - +9.99
     - 0
     - 0
     - 57,586, 52.92% at the floorplan
     - ``route_15.rst``
   * - route_16
     - 73ae06d
     - release 1.2 rebuilt byte for byte on a new machine and signed off again with shift constraints that clock the gated registers in OpenSTA (SIGNOFF PASS, 35,800 timed endpoints)
     - +10.1
     - 0
     - +9.99
     - 0
     - 0
     - 57,586, 52.92% at the floorplan
     - ``route_16.rst``
   * - eco_01
     - 672f001 (scripts uncommitted)
     - release 1.3 ECO trial: cone copy routed clean; flow's extraction -49.1 ps at HB2 from scan links on start registers
     - -49.1
     - -378.5
     - -4.2
     - 0
     - 0
     - +920, -240
     - ``eco_01.rst``
   * - eco_02, eco_03
     - 42eb74d (scripts uncommitted)
     - ECO stage stopped: DRT-0222 (edits before the incremental route), then signal 11 in the incremental route (nets destroyed while tracked)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco_01.rst``
   * - eco_04
     - 25eae18
     - ECO routed clean; reused decode gates slowed start paths, -60.1 ps in the flow's extraction; repair stopped on ODB-0370
     - -60.1
     - -2,846
     - -26.3
     - 0
     - 0
     - +662, -230
     - ``eco_01.rst``
   * - eco_05
     - 4b4b058
     - ECO stage: every cone cell copied; detailed route stalled at 2 shorts after 45 passes and was stopped with the session
     - 
     - 
     - 
     - 
     - 2
     - +920, -240
     - ``eco_01.rst``
   * - eco_06
     - acfc78b (scripts uncommitted)
     - ECO stage, new cells moved to bins within 70%; stopped after 3 routing passes (2,692, 414, 400 violations)
     - 
     - 
     - 
     - 
     - 400
     - +920, -240
     - ``eco_06.rst``
   * - eco_07
     - acfc78b
     - ECO stage, new cells on free sites of bins within 70%: routed clean in 5 passes; extracted SS setup -343.0 ps on the copied read decode at x1 sizes
     - -343.0
     - -6,227
     - -30.2
     - 0
     - 0
     - +920, -240
     - ``eco_06.rst``
   * - eco_08
     - 5f8ab20 (scripts uncommitted)
     - ECO through the first repair round: copies sized with start cells held, new loads moved off failing start paths; SS setup -6.2 ps at a threshold loop path (clock and coupling)
     - -6.2
     - -28.1
     - +23.0
     - 0
     - 0
     - +919, -240
     - ``eco_06.rst``
   * - eco_09, eco_10
     - 5f8ab20 (scripts uncommitted)
     - new cells kept out of the threshold units; route stopped on DRT-1231 at a start scan input, then did not converge in a second route in the same session
     - 
     - 
     - 
     - 
     - 380
     - +919, -240
     - ``eco_06.rst``
   * - eco_11
     - 6f886ea
     - reset bypass copy no longer merged; routed clean after one fresh start on DRT-1231; first repair round -17.8 ps at a histogram clock gate enable (synchroniser output load)
     - -17.8
     - -150.7
     - 
     - 0
     - 0
     - +919, -240
     - ``eco_06.rst``
   * - eco_12
     - 43fcbd6
     - cells placed by their drivers on the nearest free sites; cut off in its first route by a machine restart
     - 
     - 
     - 
     - 
     - 
     - +919, -240
     - ``eco_06.rst``
   * - eco_13
     - 43fcbd6 to abbd45d
     - release 1.2 rebuilt on a new machine (sign-off PASS, record 18 of 18); ECO through three repair rounds, fill and views: start cells on slowed paths in a faster flavour; sign-off stopped on 21 loops from copied buffers joined to their own outputs (equiv and structure failed)
     - +10.1
     - 0
     - +10.0
     - 0
     - 0
     - +920 (+39 repair), -240
     - ``eco_13.rst``
   * - eco_14
     - e31703e
     - eco_13 from the fixed ECO stage, through three repair rounds, fill, GDS and views; ECO sign-off OPEN, 28 checks passed, with nets_rerouted (2,130 against 1,550) the one open goal
     - +10.1
     - 0
     - +10.0
     - 0
     - 0
     - +920 (+41 repair), -240
     - ``eco_14.rst``
   * - eco_15
     - 9d9c0e6 (ECO scripts of e31703e)
     - eco_14 rebuilt byte for byte on route_16's database and signed off with the new shift constraints: OPEN on nets_rerouted alone, 29 checks passed, shift mode clocks every register
     - +10.1
     - 0
     - +10.0
     - 0
     - 0
     - +920 (+41 repair), -240
     - ``route_16.rst``
