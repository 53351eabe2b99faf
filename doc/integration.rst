Cutter-CFR integration notes
============================

``cutter_cfr`` is delivered as a hard ASAP7 block of 170.100 x 113.400 um,
the outline frozen at RTL freeze, with its eight register file macros in a
row along the north edge. The chip carries four instances. Port functions
and registers are in the interface specification. Every figure below comes
from the release run route_12 (release 1.1) unless another run is named.

Placement
---------

The views describe the block in R0, and the pin edges below assume it.

Signal pins lie on the die edge, horizontal edges on M5 and vertical edges on
M4, each 0.240 um deep and on the layer's track grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``clk`` at the centre (y = 56.700 um), ``duc_*`` and ``rst_n`` above
       and below it
   * - east
     - M4
     - ``dac_*`` and ``dac_valid``, below the macro row
   * - south
     - M5
     - ``apb_*``, ``test_mode``, ``scan_in``, ``scan_out`` and ``scan_en``
   * - north
     -
     - none, as the macro row lies along this edge

The up-converter is meant to abut the west edge. The DAC interpolators sit
farther east, which is why the outputs have the larger budget.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps M8 and M9 for supply.
Over the block the chip may use:

* the M7 bands, 4.032 um wide on a 12.096 um pitch, the first starting at
  x = 4.032 um and each running the full height of the die. The block has no
  metal in them, and the abstract has no obstruction there. The block's own
  M7 supply straps lie between the bands;
* nothing on M8 and M9 apart from its own supply connection.

Every other layer is taken by the block, as its abstract shows.

Power
-----

VDD and VSS are the block's M9 straps, fourteen of each, 1.6 um wide,
running north to south on a 12.096 um pitch; the LEF abstract gives their
places. The chip's grid above M9, or its bumps, must land on every strap.
Below them the block has M8 straps on a 5.4 um pitch, M7 straps between
the keep-out bands, M6 straps on a 2.7 um pitch and M5 straps down to the M1
and M2 rails. The register files draw their current through M5 straps on
a 1.08 um pitch over their M4 supply stripes.

Each register file is clocked only on the edges that read or write it, so
the block's power depends on whether its histograms count. The figures are
sign-off's at SS with extracted parasitics, each register file counted with
the specification's 2 mW estimate on top of its typical-only Liberty
power, so they are estimates.

.. list-table:: Power per instance at SS (release 1.2, route_15, the histogram run on route_14's identical database)
   :header-rows: 1

   * - Use
     - Power
     - Register files
     - Static drop, VDD
     - Static drop, VSS
   * - Histograms counting (``HIST_CTRL.ENABLE`` set), the figure to plan with
     - 68.9 mW
     - 36.9 mW
     - 1.11%
     - 0.69%
   * - Histograms off (the reset value)
     - 46.9 mW
     - 17.0 mW
     - 0.49%
     - 0.70%
   * - Bound: every file clocked on every edge (release 1.1)
     - 101.3 mW
     - 69.9 mW
     - 1.81%
     - 1.33%

A filling bank draws its full power for a whole window (0.1 to 6.8 ms),
which the grid sees as a steady load under the two filling banks of each
kind, and the banks change roles at every window. The drop that the chip
should budget for the block is therefore the bound in the last row, 1.81%
on VDD (11.4 mV) and 1.33% on VSS, worst at the register files. Sign-off
holds each figure to 2% with the block fed at every point of its M9
straps. The chip's drop down to the M9 straps adds to this, so a chip that
holds the sum at a cell to the specification's 2% has 0.19% of the supply
(1.2 mV) left for its own grid at the block's straps, as in release 1.1.
The 1.11% of the histogram run is an average over banks that change roles
within the run, and a static budget should not count on it. Where the chip
has its own budget for the drop to a block's pins, the two add.

Clocks
------

``clk`` enters at the west centre. A buffer just inside the pin and a
repeater carry it east along the centre line to the root of the tree,
whose leaves serve at most 22 registers each. The trunk has double spacing,
and three times the minimum width on M6 and M7, since the DRC deck refuses
wires of an even multiple. Each of the four clock gates has its own subtree,
and the register files hang on leaf buffers of their own, two levels above
the nearest register leaf, so they are clocked about 20 ps ahead of the
registers that launch into them. ``apb_pclk`` has a buffered trunk from its south
pin and a small tree.

The mean arrival at the registers, from the clock pin, on the routed and
extracted block, is sign-off's figure:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 257
     - 195
     - 160
   * - ``apb_pclk``
     - 110
     - 83
     - 69

The registers on port paths lie within 9.1 ps of the mean on ``clk`` and
3.5 ps on ``apb_pclk`` at SS. The chip's tree must allow for this insertion
delay at each instance's clock pin, and the Liberty models carry it in their
arcs. Hold inside the block is met by at least 9.995 ps at FF. The block's
hold repair keeps 6 ps of its margin for timing the block flat in the chip,
with other parasitics and clock arrivals, and the rest for the difference
between the flow's reading and sign-off's.

Most logic cells are RVT (74.8% of cells) after power recovery, and
main-chain paths keep about 10 ps of setup slack at SS. Those paths lie
wholly inside the block, so the chip's own timing does not change them.

Modes and constraints
---------------------

The block has two modes, and the SDC views hold both as read on the routed
block.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 813.8 ps, ``apb_pclk`` at 10 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - both at 5 ns

Port budgets count from the mean clock arrival at the block's registers, not
from its clock pin. At the chip, each budget therefore starts from the clock
at the pin plus the latency above. The SDC views use a driving cell of
``BUFx4_ASAP7_75t_R`` and loads of 5 fF, 10 fF on ``dac_*``.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, ps (min, max)
     - Output delay, ps (min, max)
   * - ``duc_*``, ``scan_in[0:14]``
     - ``clk``, 813.8 ps
     - 0, 325
     -
   * - ``dac_*``, ``scan_out[0:14]``
     - ``clk``
     -
     - 0, 405
   * - ``apb_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``apb_pclk``, 10 ns
     - 0, 4500
     - 0, 4500
   * - ``rst_n``, ``apb_presetn``
     - asynchronous
     - at most 813.8 ps to every reset synchroniser
     -

In shift mode every port has 0 and 1000 ps against the clock of its chain or
interface, ``scan_en`` included. The shift-mode constraints hold ``scan_en``
at 1 at the scan flops and the gates that it reaches through its buffers,
and leave the test enables of the clock gates free, because OpenSTA passes no
rising edge through an ``ICG`` whose test enable is held at 1. A chip that
times the block flat in shift needs the same, or the registers behind the
gates go untimed.

The crossings between ``clk`` and ``apb_pclk`` are handshakes, bounded at one
core cycle and free of hold checks, so the two clocks may come from unrelated
sources, within the ratio that the interface specification gives.

Test
----

``test_mode`` and ``scan_en`` are static in functional use and must be tied
low there. In test, ``test_mode`` high bypasses the three reset synchronisers
so that ``rst_n`` and ``apb_presetn`` reach their flops directly, and
``scan_en`` high turns every flop into its chain's shift register and opens
the four clock gates through their test enable. The chains use ``SDFHx1``
flops, which have only an inverted output, so a bit inverts at every link: a
pattern shifted through a chain of n flops arrives inverted n times.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops each
   * - 0 to 6, 8 to 13
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 565
   * - 7, 14
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 566
   * - 15
     - ``apb_pclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 89

The reset synchroniser flops have an asynchronous clear, which no scan flop
of the library has, and stay out of the chains. ``make check-scan`` shifts a
pattern through all 16 chains of the routed netlist at the shift clock.

Resets
------

Each clock domain has its own reset synchroniser, asserted at once and
released after two clock edges. Either reset takes full effect from a pulse of any
width. Datapath registers have no reset, and the
outputs are forced to zero with ``dac_valid`` low until every stage holds
post-reset data.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The datapath, histograms, thresholds and registers return to their
       reset values, the outputs go to zero and ``dac_valid`` low within 3
       ``clk`` cycles. APB transfers waiting or started during the reset
       end with ``apb_pslverr`` and no effect. The sample frame locks on the
       first ``duc_strobe`` after the release.
   * - ``apb_presetn`` alone
     - The core keeps running with its configuration. A transfer in flight
       may or may not take effect. ``apb_pready``, ``apb_pslverr`` and
       ``apb_irq`` behave during the reset as the interface specification
       gives.

The interface specification gives the cycle counts and the first transfer
after each reset.

Register files
--------------

The register files are the platform's ``fakeregfile_128x64`` and
``fakeregfile_64x64``, four of each. They have no layout, so they are empty
cells in the block's GDS, and the chip must merge their layout when it
streams out. Their Liberty view is typical-only and stands in at SS and FF
with a 10% derate, so every timing figure of a path through them, inside the
block and in its Liberty models, is an estimate. The histogram read paths
through them stay inside the block and reach no port.

Views
-----

``make views`` builds every view from the routed database of the release
run into ``build/views/``. Each Liberty model is written in a session with
only its own corner loaded, from constraints without the driving cell and
without output loads, so that the chip's driver and load are not counted a
second time. ``write_timing_model`` leaves out the derates, so the flow then
sets each clocked input's setup and hold and each output's clock-to-output
from the routed block's own timing with its 5% OCV. Setup and hold are
tables over the slew at the input pin (template ``input_slew_constraint``
on ``constrained_pin_transition``, 10 to 320 ps, up to the library's
transition limit), one for each data edge. The clock-to-output tables of
the rising and the falling output are moved each by its own edge's figure.
The resets' recovery arcs keep the block's delays without OCV. The instance must therefore take
no further derate at the chip (for example ``set_timing_derate -cell_delay
-late 1.0`` on it after the chip's own derates).

A model's arc has one value for both sides of the analysis, so each model
carries one side of the clock-to-output. The SS model carries the latest
arrival, for setup, and the FF model the earliest, for hold. The other side
differs as below, measured by ``make check-views``:

.. list-table:: Clock-to-output of the routed block, from the clock pin, ps
   :header-rows: 1

   * - Outputs
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - ``dac_*``
     - 368.3 to 483.6
     - 425.8 to 556.6
     - 211.9 to 264.1
     - 244.1 to 303.7
   * - ``apb_*``
     - 203.4 to 310.4
     - 235.9 to 422.8
     - 115.5 to 162.7
     - 133.4 to 226.6
   * - ``scan_out``
     - 256.3 to 467.0
     - 293.1 to 531.2
     - 142.2 to 281.6
     - 162.6 to 319.3

A chip timed with the SS model for hold at SS reads the outputs up to 165 ps
late (``apb_irq``, 89 ps on ``dac_valid``), which is optimistic. Hold at the
chip must be judged with the FF model, or flat.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Checked on it
     - Not checked
   * - ``cutter_cfr.gds``
     - layout, register files as empty cells
     - sign-off's DRC on 21 draws of 44 sampled windows each (the default
       draw and seeds 2 to 21), and LVS tracing of metal to the cells' pins
     - DRC beyond the sampled windows, whose union no record gives;
       device-level LVS, which the kit has no deck for
   * - ``cutter_cfr.lef``
     - abstract, M7 bands free
     - ``make check-views``: every port has a pin on its planned edge and
       layer, supply pins on M9, no M7 shape in the bands
     - use in a chip floorplan
   * - ``cutter_cfr.v``
     - netlist with scan chains, without taps and fill
     - ``make check-scan`` (all chains) and sign-off's gate-level
       simulation and latency runs on the routed netlist
     -
   * - ``cutter_cfr_func.sdc``, ``cutter_cfr_shift.sdc``
     - constraints of both modes as read on the routed block
     - written from the constraints that sign-off timed the block with
     - reading in a chip's own constraints
   * - ``cutter_cfr_ss.lib``, ``cutter_cfr_ff.lib``
     - timing models at SS and FF
     - ``make check-views``: setup and hold at every clocked input for
       both data edges at each of the six slews, and the carried
       clock-to-output of both edges at every output, scan ports included,
       within 2 ps of the routed block at that corner
     - power; the recovery arcs of ``rst_n`` and ``apb_presetn``, which
       keep the block's delays without OCV; ``apb_penable`` and
       ``apb_paddr[1:0]``, which have no arc
   * - ``cutter_cfr.spef``
     - parasitics of the routed block
     - read by the Liberty step and ``make check-views``
     - sign-off extracts its own

The Liberty check sets each model's checks from the same block timing that
it compares them with, so on the inputs it shows that the models carry
those figures and that OpenSTA reads them as meant, not a second,
independent timing of the block. The flat check below is the independent
one.

Checking the models against flat timing
---------------------------------------

``make check-liberty-flat`` places the block in a small top of its own and
times that top twice at each corner, once with the block as its Liberty
model and once flat, with the routed netlist and ``cutter_cfr.spef`` read
on the block instance. One ``DFFHQNx1_ASAP7_75t_L`` launches into every
``duc_*`` and APB input and one captures every ``dac_*`` and APB output, 212
registers in all, each on the clock port that the block uses for that port.
Every register net and every clock branch is a short wire, 50 ohm between
two halves of 1 fF, the same in both runs. Both runs take only the top's
clocks, propagated and asynchronous to each other, the functional case
analysis, no uncertainty and the 5% OCV derates. The flat run adds the 10%
derate on the register files, and the model instance is held at a derate
of 1.0 because its arcs carry the block's derated timing already. The check
compares each register's worst setup slack at SS and worst hold slack at FF.

The flat run reads the hand-off SPEF, which is what a chip reads. The
per-corner SPEF of sign-off comes from the same rule set, and in release
1.0 all three files are identical to the hand-off one below the header.

At the boundary the two runs differ in the following:

- Input slew. The model's setup and hold follow the launching register's
  own slew (33 to 107 ps at SS with this top) through their slew tables,
  which are interpolated linearly between the index points. Timed at the
  midpoints (15 to 240 ps), the block differs from the interpolated table
  by at most 0.5 ps, mostly with setup read low and hold read high.
- Input load. The model lumps the port net into its pin capacitance C,
  while flat the register drives the real RC net. Into the lumped load the
  register switches later and with a slower edge, so the model is
  pessimistic for setup and optimistic for hold. This measured 0.21 ps per
  fF at SS. At FF it measured 0.6 to 0.8 ps on the smallest pins and
  0.13 ps per fF beyond that, up to 1.7 ps on ``apb_paddr[4]`` (6.9 fF).
- Output load. Each clock-to-output table holds the block's own figure at
  each of its seven loads (1.44 to 92.16 fF), each edge timed apart, so at
  the 1.6 fF of this top only the linear interpolation between 1.44 and
  2.88 fF differs, which is pessimistic and well under 1 ps. Until
  release 1.1 the tables were moved by one figure per edge taken at 5 fF
  (10 fF on ``dac_*``), which held only while the output cell's slope
  matched the model's. On route_14 it did not for ``apb_irq``, whose output
  buffer is driven with a 103 ps slew, and that model read 2.73 ps
  pessimistic at SS, over the check's 2.5 ps bound. Both edges carry their
  own figures, so the earliest edge of ``apb_irq`` at FF, its fall, is
  carried as the block times it.
- Clock pins. The model's checks stand against its clock pin with the
  block's tree inside, as the flat run sees it. The top wire and the slew
  at the clock pin (under 1 ps) add well under 1 ps, and no cell is common
  to the top and block clock paths, so no reconvergence credit differs.

The views of route_15 give the following differences, model slack minus
flat slack in ps, positive where the model is optimistic:

.. list-table:: Model against flat timing, route_15
   :header-rows: 1

   * - Ports
     - Registers
     - SS setup, max
     - SS setup, mean
     - FF hold, max
     - FF hold, mean
   * - ``duc_i0`` to ``duc_q1``
     - 64
     - -0.29
     - -0.12
     - +0.86
     - +0.79
   * - ``duc_strobe``
     - 1
     - -0.06
     - -0.06
     - +0.78
     - +0.78
   * - ``apb_psel``, ``apb_pwrite``
     - 2
     - -0.51
     - -0.30
     - +0.96
     - +0.83
   * - ``apb_paddr[11:2]``
     - 10
     - -1.18
     - -0.68
     - +1.53
     - +1.09
   * - ``apb_pwdata``
     - 32
     - -0.18
     - -0.08
     - +0.79
     - +0.77
   * - ``dac_*``, ``dac_valid``
     - 65
     - +0.30
     - +0.21
     - -0.11
     - -0.07
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 34
     - +0.38
     - +0.25
     - -0.12
     - -0.09
   * - ``apb_irq``
     - 1
     - -1.94
     - -1.94
     - -0.08
     - -0.08

With the clock-to-output taken at each load, the outputs now read within
0.4 ps either way, against 1.69 ps pessimistic on ``dac_*`` in route_12.
``apb_irq`` at SS stays 1.94 ps pessimistic. Its model is within 0.03 ps
of the block at every load (``make check-views``), so the difference comes
from the block's own port timing. There the path's NOR2 of the APB reset
synchroniser and ``test_mode`` takes its output slew from the ``test_mode``
input, which case analysis holds at 0 (28.5 ps at its output against
17.9 ps in the flat run, on the ECO'd block), and the AO21 after it is
slower by that much. The ECO adds two loads to ``test_mode``, and its
model reads 3.18 ps pessimistic, over the check's bound, which
``signoff/pending`` lists. The model errs on the safe side for setup.

The max column gives the difference of largest size with its sign.
``apb_penable`` and ``apb_paddr[1:0]`` are not read and have no timing in
either run. The release 1.0 models, with one figure for each input taken
with an ideal edge, read up to 28.3 ps optimistic at SS on the same top.

The check allows each register 1 ps either way, and more on the side that
the model's lumped loads move it (C in fF, the input's pin capacitance in
the model of that corner):

.. list-table:: Bounds on model slack minus flat slack, ps
   :header-rows: 1

   * - Ports
     - SS setup, optimistic
     - SS setup, pessimistic
     - FF hold, optimistic
     - FF hold, pessimistic
   * - inputs
     - 1
     - 1 + 0.3 C
     - 1 + 0.3 C
     - 1
   * - outputs
     - 1
     - 2.5
     - 1
     - 1.6

The factor of 0.3 ps per fF lies above the 0.21 ps per fF measured at SS
and the 0.13 ps per fF at FF. The 1 ps covers the interpolation (0.5 ps),
the part of the input load error at FF that does not grow with C (0.6 to
0.8 ps) and the clock pins. The output allowance is the output load error
from the tables of release 1.1 (1.4 and 0.6 ps), rounded up to 1.5 and
0.6 ps, and it was kept when the tables took a figure at every load. The
nearest results are ``capture_apb_irq`` at SS (1.94 ps pessimistic
against 2.5 ps) and ``launch_apb_pwdata_22`` at FF (0.78 ps optimistic
against 1.20 ps) in route_15, against ``capture_dac_i0_11`` (1.69 ps) and
``launch_duc_i1_3`` (0.79 ps) in route_12. A register that is timed in one run and not the other
fails. An edited SS model with the clock-to-output of ``dac_valid`` 5 ps
short reads 5.2 ps optimistic and is refused, as is an FF model with the
hold of ``duc_i1[3]`` 4 ps low (4.8 ps optimistic). The release 1.0 models
are refused at 109 registers at SS and 110 at FF.

For the chip this means:

- Setup and hold with the models follow the slew at each block input. The
  tables end at 320 ps, and beyond that they are extrapolated.
- The clock-to-output carries the block's derated timing exactly at each
  of the tables' seven loads, 1.44 to 92.16 fF, and is interpolated
  between them.
- The model instance must take no derate at the chip on either side. If
  the chip's 5% is left on it, the outputs read 12 to 28 ps pessimistic at
  SS and 5.8 to 12.9 ps at FF, and the check refuses such a run.
- The check covers setup at SS and hold at FF only. Paths between ``clk``
  and ``apb_pclk`` through the ports, which the block constrains with its
  own maximum delay, are not compared, and neither are the scan ports and
  the reset recovery arcs.
