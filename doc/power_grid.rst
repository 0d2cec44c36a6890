=====================
Dornie-TMX power grid
=====================

The chip grid feeds the block only through its ten TopMetal2 taps, three pairs on
the north edge and two on the south. Every milliampere of the block therefore
crosses the TopMetal2 and TopMetal1 straps from one of the two long edges towards
the middle of the die. That path sets most of the drop, while the taps and the
straps right under them carry the highest current. The standard cells draw from
Metal1 rails through via stacks, and the ten SRAMs from Metal5 straps laid over
their Metal4 supply stripes.

The two limits are the specification's. The static drop may be 1.6% of 1.20 V
(19.2 mV) per rail at the peak workload's power, which is 2% at 1.25 times peak.
Current density must stay under 60% of the technology LEF's DC limit in every
segment and via at 1.25 times peak. The LEF gives the via layers' limits as a bare
number, which the limit table of *Dornie-TMX specification*, section Power grid,
reads as milliamperes a cut, and we do the same.


Grid
====

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - part
     - size
     - set by
   * - TopMetal1 main straps, north-south
     - 10 um, one VDD and one VSS every W/36 (71.5 um), VDD 20 um west of VSS
     - the tap current, since one pair lies under each tap
   * - TopMetal1 feeder straps
     - 6 um, halfway between the main pairs
     - current density in the Metal1 rails
   * - TopMetal2 straps, east-west
     - 10 um, 21 pairs at 82.71 um, VDD and VSS 14 um apart, outer pairs on
       the core's north and south edges
     - the kit's 25% minimum density of TopMetal2, since the drop needs less
   * - taps
     - TopMetal2, 10 um by 16.9 um, 40 TopVia2 cuts into the TopMetal1 strap
       under each
     - the tap current
   * - rail via stacks, Metal1 to TopMetal1
     - two cuts on each of Via1 to Via4 and TopVia1, at every crossing of a
       rail and a strap of its net
     - the drop, and the Metal2 and Metal4 tracks under the straps
   * - Metal1 rails
     - 0.44 um, the cells' own
     - fixed by the library
   * - SRAM straps, Metal5, east-west
     - 6 um, VDD 19.4 um from each of the macro's north and south edges, VSS
       10 um north of each, over the macro only
     - current density next to the north taps

A stripe's position is found from the die and core outlines, so the grid follows
the floorplan, and the stage prints the ten tap points that the sign-off
configuration names as sources. The TopMetal1 main pairs sit at multiples of W/36, which puts one
pair exactly under each tap (W/6, W/4, W/2, 3W/4 and 5W/6 are all multiples of
it). A tap lands on the die-edge end of its strap through TopVia2. Each edge's
outer TopMetal2 pairs join its taps through those straps, because the two nets'
taps alternate along the edge and neither net's strap can pass the other's tap on
TopMetal2.

The SRAM pin layout decides the Metal5 positions. VDD! covers the lower third of
a macro in R0 and VDDARRAY! the rest, and the order is reversed in MX, so one VDD
strap 19.4 um from each edge lands on both pins in either orientation. The straps
stay inside the macro outline, which leaves Metal5 in the channels between the
macros to the signals. Over a macro they take about 60 of its 280 Metal5 tracks.

A full-width stack under a 10 um strap would have 24 cuts a level and close about
20 Metal2 and Metal4 tracks under every strap. Two cuts close about two.


Peak power
==========

The peak power is an estimate, since the clock tree, hold repair and routing are
not built yet.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - part
     - mW
     - basis
   * - cells and SRAMs of the placed netlist
     - 116
     - OpenROAD ``report_power`` at the typical corner (1.20 V, 25 C), with
       placement parasitics and the gate-level activity of the ``+test=workload``
       run between 20 us and 45 us, its steady state
   * - clock tree
     - 63
     - a trial tree on the same placement, at the same activity
   * - total, used for sizing
     - 180
     - rounded up from 179

Of the 116 mW, 60 mW is the SRAMs. OpenSTA gives each calendar macro 6.8 mW from
the Liberty's access energies and its pins' duty. Two reads and two writes every
slot at 143 MHz would give 8.1 mW, so the macro part may be 10 mW low. Averaged
over the whole workload run, bring-up and drain included, the power is about a
third lower than in the steady state (89 mW against 134 mW in a register-level
estimate), so the sign-off configuration measures the same 20 to 45 us window.

At 180 mW each rail carries 150 mA at peak and 187.5 mA at 1.25 times peak.


Drop
====

The core's average current density J is 150 mA over 4.26 mm2, 35 mA/mm2. A
uniform sheet fed from both long edges drops J R (H/2)^2 / 2 at its middle. The
TopMetal1 straps give R = 0.021 ohm/sq times 71.5 / 16, 0.094 ohm/sq north-south,
which makes 1.2 mV. Spreading out of the taps into the mesh adds
(I / pi) sqrt(Rx Ry) ln(400 / 10), where TopMetal2 gives Rx = 0.0145 ohm/sq times
82.71 / 10, 0.12 ohm/sq. With I = 36 mA, the busiest tap, that is about 4.5 mV.
The stacks each feed 35.75 um of rail on two rows, 0.02 to 0.06 mA, and 42 ohm
(four levels of two 20 ohm cuts, and TopVia1) turn that into up to 2.7 mV. A rail
loses about 0.1 mV over its 17.9 um to the next stack. The drop alone would allow
a mesh of about twice the sheet resistance. The TopMetal1 main straps are held at
10 um by the tap current, and TopMetal2 near the kit's minimum density.

We then ran OpenROAD's ``analyze_power_grid`` on the placed database with the
trial clock tree and this grid, at 180 mW. Each instance drew the power of the
table above, the layers had the LEF's resistances (the sign-off's), and a voltage
source file held the ten taps as the only sources, one 10 um square at the die
edge end of each.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - rail
     - worst drop
     - average
     - where
   * - VDD
     - 11.2 mV (0.94%)
     - 7.9 mV
     - a clock buffer at (1866.0, 672.3), in the channel under calendar 5,
       halfway between the edges
   * - VSS
     - 10.8 mV (0.90%)
     - 7.5 mV
     - a clock buffer at (1961.0, 494.8), in the channel under calendar 6

Both are within 19.2 mV, with 8 mV to spare. At 1.25 times peak the worst drop
would be 14.1 mV, 1.17%.

That placement has the 2574.18 um by 1716.12 um floorplan. A later one was
2608.2 um by 1738.8 um, with the lower history bank on the south core edge. On
its placed database, without a clock tree, with 180 mW shared out in proportion
to each instance's power under register-level activity of the same window, the
worst drop was 10.5 mV on VDD and 10.4 mV on VSS, both in the channel between the
history banks, and the worst current density 80.5% of the allowed (the SRAM VDD
stripe of calendar 0 beside the north 5W/6 tap). At the worst VDD point the stacks
nearby carried up to 0.064 mA, so about 2.7 mV is in the stack, 0.1 mV in the
rail and about 8.4 mV in the top straps and their vias. The specification's plan
gave each of the three 6.4 mV. The top straps take more than that and the stacks
and rails far less, because with a stack every 35.75 um each stack feeds only a
short length of rail. The calendar column draws about a third of the power from
the east third of the core, so the solver's drop is above the uniform estimate.

R1's layout (2619.54 um by 1746.36 um, the die that P11 kept) dropped 10.14 mV on
VDD and 9.91 mV on VSS in the sign-off's own analysis. P11's floorplan, in which
both history banks stand on the south edge and the 3W/4 south tap lies over bank
1, dropped 9.65 mV (0.80%) on VDD and 9.61 mV on VSS in the sign-off's analysis
of R2's layout, the worst VDD node at a hold buffer in the channel of calendars
6 and 7. R3's layout, on the same floorplan, dropped 9.58 mV (0.80%) on VDD at a
filler at the west edge of the column (1812.2, 718.2 um) and 9.25 mV (0.77%) on
VSS at a diode in the channel of calendars 6 and 7 (2108.4, 487.6 um), read by
``make ir-report`` from its sign-off run. ``make em-check`` on the same run finds
one segment over the current-density budget: a Metal5 VDD strap over history
bank 1 beside the south 3W/4 tap, at 1.254 mA/um against 1.200 mA/um (104.5%).
The Metal4 stripe under it reaches 91.2%, and every via array stays under 30%.
Bank 1's Metal5 straps take that tap's current over a few microns, so they need
more width there (runs/, R3).

At 1.25 times peak, R3's TopVia1 array under the south 3W/4 VDD tap passed
16.3 mA down into bank 1's lower Metal5 VDD strap, and 7.5 mA of it left
westward through the strap's 6 um, 1.254 mA/um. The grid stage now triples the
width of each Metal5 strap of a tap's net over a macro within 100 um of that
tap's edge, for 40 um either side of the tap's strap, growing away from the
other net's strap and staying inside the macro. That covers bank 1 under the
south 3W/4 pair and calendar 0 under the north 5W/6 pair (8 straps). The same
7.5 mA over 18 um is 0.42 mA/um, 35% of the allowed density. The patch also
lowers the path's resistance, so the solver draws somewhat more mesh current
through the macro (the earlier strap widths, 2, 4 and 6 um, gave 96%, 97% and
83%), but over 80 um of a strap about 400 um long that rise is small, and a
result under 60% is expected. Outside the patch the current has spread into the
macro's Metal4 pins and the other straps. The Metal4 stripe under the tap
(91.2% in R3) lies inside the macro and is not changed.

R4 measured it (``make em-check`` on R4's sign-off run). The same Metal5
segment carries 9.69 mA at 1.25 times peak over its 18 um, 0.539 mA/um, 44.9%
of the allowed density. The mesh current through the bank rose by 29% with the
wider strap, as expected. The TopVia1 array above it passes 20.5 mA (36.9%),
and the worst segment of the grid is now the bank's Metal4 VDD stripe under the
tap, 2.43 mA over 2.81 um, 71.9% of the allowed density, down from 91.2%.
Every layer is within 60% of the LEF limit at 1.25 times peak. The drop rose a
little with 2.3 mW more power: 9.72 mV (0.81%) on VDD at the west edge of the
column (1807.9, 718.2 um) and 9.42 mV (0.79%) on VSS (1812.0, 865.6 um).

On R10, the release database (byte for byte R9's), the same Metal4 stripe is the worst segment at
72.1% of the allowed density and the Metal5 strap reaches 45.0%, and the drop
is 9.89 mV (0.82%) on VDD at (1800.0, 861.8 um) and 9.58 mV (0.80%) on VSS at
(1812.0, 865.6 um) (``make em-check`` and ``make ir-report`` on R10's sign-off
run). Each tap's current at peak came out as follows in R10.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (mA)
     - VSS (mA)
   * - north W/6
     - 27.0
     - 29.0
   * - north W/2
     - 29.4
     - 31.5
   * - north 5W/6
     - 37.0
     - 38.5
   * - south W/4
     - 25.2
     - 22.8
   * - south 3W/4
     - 33.5
     - 30.3


Current density
===============

The worst tap, VSS at 5W/6 north, carries 38.5 mA at peak and 48.1 mA at 1.25
times peak (R10). By hand:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - item
     - at 1.25 times peak
     - allowed
     - share
   * - TopMetal2 tap, 10 um
     - 4.81 mA/um
     - 9.6 mA/um
     - 50%
   * - TopVia2 under the tap, 40 cuts
     - 1.20 mA a cut
     - 6 mA
     - 20%
   * - TopMetal1 strap under the tap, 10 um
     - 4.81 mA/um
     - 9 mA/um
     - 53%
   * - worst rail stack, 0.092 mA at peak, 2 cuts
     - 0.058 mA a cut
     - 0.24 mA
     - 24%
   * - Metal1 rail in the channel under calendar 6, 0.178 mA at peak
     - 0.51 mA/um
     - 0.6 mA/um
     - 85%

The project's own check, ``make em-check``, reads every segment and via array of
the sign-off's current files, scales each current by 1.25 (the files hold the
peak workload's currents) and compares it with 60% of the LEF limit, taking each
width and cut count from the layout that the run read. On the currents of the
run above it found:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - layer
     - worst share
     - where
   * - Metal1
     - 84.5%
     - VSS rail at (1870.0, 495.2), in the channel under calendar 6
   * - Via1 to Via4
     - 24.0%
     - VSS stack at (653.5, 41.6), beside the south W/4 tap
   * - Metal4
     - 63.2%
     - an SRAM VDD stripe of calendar 0, beside the north 5W/6 tap
   * - Metal5
     - 83.1%
     - the SRAM VDD strap of calendar 0 beside the north 5W/6 tap
   * - TopVia1
     - 18.2%
     - the same place
   * - TopMetal1
     - 52.8%
     - under the north 5W/6 VSS tap
   * - TopVia2
     - 19.9%
     - a TopMetal1 to TopMetal2 crossing beside the south 3W/4 tap
   * - TopMetal2
     - 30.5%
     - the north 5W/6 VSS tap

The hand figures take a tap's whole current through one cross-section, so they
lie above the check's. Two sizes come from the check. In a first run, on the
placed netlist without a clock tree at 150 mW and with only the main TopMetal1
pairs, each stack fed 71.5 um of rail, and the rails at the east ends of the
calendar channels and in the crossbar strip reached 124%. The feeder straps were
added for that. The SRAM straps reached 96% at 2 um in that run, and 97% at 4 um
and 83% at 6 um in the run above. The solver ties all supply pins of a macro
together without resistance, so mesh current passes through a macro beside a
tap, and its Metal5 and Metal4 figures there are upper bounds.

The check leaves out segments inside a standard cell's own pin shapes, which
the solver also ties together through the cell. It fails on a line that it cannot
read, a missing report or current file, a segment or via that lies on no shape of
its net, and a layout that differs from the one the run read. We saw it fail on a
copy of the run's folder in which one current had been raised: the TopMetal1
segment under the north 5W/6 VDD tap, at 36.1 mA, was set to 80 mA, and the check
ended with exit status 1, naming that segment at 111.1%. A line with a letter in
place of a coordinate, and a folder without current files, each ended it with
exit status 2.


Not yet checked
===============

- Every figure above rests on the estimated power and a trial clock tree. The
  sign-off run on the routed database gives the real drop, and ``make em-check``
  on that run the real current density.
- The grid has not been through DRC. TopMetal2 covers 24% of the core, below
  the kit's 25% minimum density, so it needs fill. TopMetal1 covers 45%.
- The SRAM power is the Liberty's typical view, which may be low by 10 mW (see
  Peak power).
- The sign-off's drop check needs a routed database (on the placed one it stops
  at extraction), so ``make em-check`` has not yet read a sign-off run. It was
  developed on the current file that ``analyze_power_grid`` writes for the run
  above, which is the format that the sign-off's check writes.
- The sign-off configuration names the taps by coordinates, those of the
  present floorplan, so they must be copied from the power grid stage's log when
  the die changes. Its window of 20 to 45 us follows the present workload run.
