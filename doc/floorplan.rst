Floorplan and power grid
========================

The engine is hardened once and placed four times. Its outline is sized from the synthesized
netlist and shaped so that four copies, the band between them and the process monitor's
keep-out fill a 1.5:1 die with nothing left over. The top's outline is then computed from
the engine's real size. Both levels are built by the scripts in ``flow/``, one a stage, and
each stage saves a database and a DEF under ``build/vamos_engine`` or
``build/vamos_canceller``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine
     - Top
     - Saves
   * - floorplan
     - ``flow/engine/floorplan.tcl``
     - ``flow/top/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * - scan flop swap
     - ``flow/scan.tcl``
     - ``flow/scan.tcl``
     - ``scan.odb``, ``scan.def``
   * - power grid
     - ``flow/engine/pdn.tcl``
     - ``flow/top/pdn.tcl``
     - ``grid.odb``, ``grid.def``
   * - placement
     - ``flow/engine/place.tcl``
     - ``flow/top/place.tcl``
     - ``placed.odb``, ``placed.def``, ``reports/place_timing.rpt``
   * - engine views
     - ``flow/engine/views.tcl``
     -
     - ``vamos_engine.lef``, ``vamos_engine_{slow,typ,fast}.lib``

``make engine-place``, ``make top-place`` and ``make engine-views`` run them, and
``make floorplan-check`` holds the results to the targets below.

Engine outline
--------------

Utilization at start is the area of the cells and macros of the synthesized netlist over
the core area, and the specification sets it at 53%. The core area is therefore the netlist
area divided by 0.53. Until the RTL freeze the floorplan script summed the netlist on every
run, so the outline followed the netlist. Since the freeze the outline is fixed in the
script, and the script still prints the utilization that the netlist gives. With
``ENGINE_OUTLINE=derive`` in the environment or on the make command line, the script derives
the outline from the netlist again and prints the derived die and core. This is how the
outline of a new netlist is found before it is frozen in the script, and how the smaller
engine of release 1.1 got its outline.

The shape comes from the top. With engines of width W and height H, the north row needs
10 um of edge margin, two engines, the 10 um channel between them and another 10 um before
the keep-out, which takes the east sixth of the die. That gives a die width of at least
1.2 (2 W + 30). The west side needs two engines, two edge margins and a band of at least
160 um, and at 1.5:1 that gives a die width of at least 1.5 (2 H + 180). Neither side wastes
area when the two are equal, which is W = 1.25 H + 97.5. The script solves this with the core
area for H, rounds the core to whole rows (3.78 um) and sites (0.48 um), and adds a margin of
eight sites and one row around the core to keep the rails inside the outline.

Release 1.0 had 20 um edge margins and 25 um for the channel and for the gap, which gave
W = 1.25 H + 90, and the first three outlines below were derived that way. *Area without
cells* gives the reason for the change.

.. list-table::
   :header-rows: 1

   * - Cells (um2)
     - Macros (um2)
     - Core (um)
     - Outline (um)
     - Die (um)
   * - 400,000 (the plan's estimate)
     - 308,816
     - 1,340.16 x 997.92
     - 1,347.84 x 1,005.48
     - 3,319.20 x 2,212.80
   * - 530,000 (with the solver's row registers)
     - 308,816
     - 1,453.92 x 1,088.64
     - 1,461.60 x 1,096.20
     - 3,592.80 x 2,395.20
   * - 1,032,295 (first synthesis at seven lanes, commit 8e09f01)
     - 308,816
     - 1,824.00 x 1,387.26
     - 1,831.68 x 1,394.82
     - 4,485.60 x 2,990.40
   * - 693,611 (release 1.1, solver in the coefficient store)
     - 308,816
     - 1,588.32 x 1,190.70
     - 1,596.00 x 1,198.26
     - 3,866.40 x 2,577.60

The first synthesis of the full RTL gave about twice the plan's cell area (see *Run
records*, first synthesis), so the engine and the die of release 1.0 are larger than the
first outline. The third row is the frozen floorplan of release 1.0. Its engine core runs
from (3.84, 3.78) to (1,827.84, 1,391.04) um.

The last row is the frozen floorplan of release 1.1. The script derived it with
``ENGINE_OUTLINE=derive`` from the synthesized 1.1 netlist, 1,002,427 um2 with the macros,
which it holds at 53.0%, and the outline was then fixed in the script. The engine core runs
from (3.84, 3.78) to (1,592.16, 1,194.48) um, 3,309 sites by 315 rows. The plan expected
700,000 to 820,000 um2 of cells for release 1.1, and the netlist came in just below that
range. The die of 9,966,033 um2 is under the release's goal of 11,800,000 um2. With the 1.0
margins the same netlist would have given an engine of 1,591.20 x 1,202.04 um and a die of
3,906.72 x 2,604.48 um, 208,941 um2 more (computed by the rule, not built).

Release 1.4's clock gating took the engine from 47,083 to 45,429 cells by sign-off's count,
so its netlist of 988,157 um2 with the macros filled only 52.25% of the 1.1 outline. The top's
die stays frozen, so ``ENGINE_OUTLINE=derive`` now keeps the shape of the 1.1 outline
(1,596.00 x 1,198.26 um, 1.332:1) and solves the core area at 53% for the height, rounded to
whole rows and sites, with the same margins. It gives 3,283 sites by 313 rows, a core from
(3.84, 3.78) to (1,579.68, 1,186.92) um and an outline of 1,583.52 x 1,190.70 um, which is
frozen in the script. ``make floorplan-check`` reports 53.00% at start, and the burst stores,
the turned stores, their 40 um channels and 20 um halos and the north pins all pass on the
placed engine. The figures come from ``make engine-outline`` and ``make floorplan-check`` on
the tree of commit b45adf7 with this outline.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (um2)
     - Macros (um2)
     - Core (um)
     - Outline (um)
     - Utilization at start
   * - release 1.4, 1.1 outline
     - 679,341
     - 308,816
     - 1,588.32 x 1,190.70
     - 1,596.00 x 1,198.26
     - 52.25%
   * - release 1.4, derived outline
     - 679,341
     - 308,816
     - 1,575.84 x 1,183.14
     - 1,583.52 x 1,190.70
     - 53.00%

The table below gives both levels as built, from the final databases of the signed-off 1.0
build at commit 98c9b6d and of the 1.1 build at commit a4002af. Cells are the standard
cells without fill and decap cells. The top's macros are its two reorder memories, and the
four engines (10.22 mm2 in 1.0 and 7.65 mm2 in 1.1) are left out of its cells and macros.
Utilization is cells and macros over the core, which is the extent of the rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um2)
     - Core (um2)
     - Cells (um2)
     - Macros (um2)
     - Utilization
   * - engine, 1.0
     - 2,554,864
     - 2,530,362
     - 1,284,102
     - 308,816
     - 63.0%
   * - engine, 1.1
     - 1,912,423
     - 1,891,213
     - 833,573
     - 308,816
     - 60.4%
   * - top, 1.0
     - 13,413,738
     - 13,355,038
     - 526,894
     - 192,533
     -
   * - top, 1.1
     - 9,966,033
     - 9,903,868
     - 536,315
     - 192,533
     -

The engine's utilization at start is 53.0% in both releases. After detailed placement,
before the clock tree, it is 61.4% in 1.0 and 59.2% in 1.1, and the clock tree and the
repairs after it add the rest. The top's utilization is left blank because most of its core
is the engines.

The macros are three RM_IHPSG13_1P_256x48 (596.48 x 118.78 um) and one RM_IHPSG13_2P_256x32
(702.83 x 136.97 um). They need at least 1,233 um of core width for the two burst stores and
their channel, and 902 um of core height for a burst store, the coefficient store and two
channels. The script stops with a message if the outline cannot hold them. The smallest
outline that holds them is 1,240.80 x 910.98 um, a core of 2,569 sites by 239 rows. On the
line W = 1.25 H + 97.5 it is 1,240.80 x 914.76 um, which at 53% takes a netlist of about
593,000 um2, or 284,000 um2 of cells, far below the 1.1 engine. Note that placement shifts
the burst row by 0.42 um onto the pin grid, so at exactly this width the row ends 0.26 um
past the core's east edge, and one more site is the practical limit.

Engine macros
-------------

The macros are found by name (``burst_store_0``, ``burst_store_1``, ``residual_store``,
``coefficient_store``) and placed from the data flow. The memories' pins all lie on one long
edge, so the orientation sets which way they face.

.. list-table::
   :header-rows: 1

   * - Memory
     - Place
     - Orientation
     - Pins face
     - Reason
   * - burst store 0 and 1
     - south edge, side by side, 40 um apart
     - MX
     - north
     - samples arrive from the north edge and are read by the estimator and canceller above
   * - residual store
     - west edge, 40 um above burst store 0
     - R90
     - east
     - the canceller sits between it and the burst stores
   * - coefficient store
     - east edge, 40 um above the burst row
     - R270
     - west
     - the MAC lanes stand in a row along its pins, and the write-back chain ends at its
       write port

Every macro has a 20 um halo. The rows are cut back 20 um from each macro, so no cell lands
in a halo, and two halos make the 40 um channels. The channels carry wires only. The
equalizer and the soft-decision output are left to the placer in the northern part, next to
the pins.

In release 1.1 the solver keeps its working matrix in the coefficient store. It reads and
writes the store on every cycle of a solve and feeds the MAC lanes from the read port, while
the estimator still writes the covariance into the store and the equalizer reads its weights
from it. Every one of these accesses goes between the store and the lanes, so the lane row
along the store's pins still suits the schedule, and the placement is kept. The store's data pins of both ports are spread over its whole 703 um
edge, with the address and control pins near the middle, so the whole lane row is close to
both ports.

Engine pins
-----------

Every signal pin is on the north edge, which faces the top's band in all four placements
(u_engine_1 and u_engine_2 are mirrored). Pins are on Metal4 with at least 2 um between them.
The placer orders them by wire length. The supply pins are the TopMetal1 straps of the grid,
which run the full height of the engine.

Top outline
-----------

The die width is the larger of 1.2 (2 W + 30) and 1.5 (2 H + 180) for the engine's outline,
rounded up to 1.44 um, and the height is two thirds of it. The script reads the engine's
outline from its LEF on every run and prints both terms, and an engine whose shape sets the
die from one side alone shows at once. The die is frozen in the script at the size below,
and an engine that needs a wider die stops the run.
The engines stand 10 um from the die edges. For the 1.1 engine the north row needs
3,866.40 um and the west side 3,864.78 um, so the die is 3,866.40 x 2,577.60 um, and its
rows run from (3.84, 3.78) to (3,862.56, 2,570.40) um. Release 1.0, with 20 um edge margins
and 25 um for the channel and for the gap, had a die of 4,485.60 x 2,990.40 um with its rows
from (3.84, 3.78) to (4,481.76, 2,986.20) um. *Area without cells* gives the reason for the
change.

.. list-table::
   :header-rows: 1

   * - Engine
     - Lower left
     - Lower left in 1.1 (um)
     - Orientation
     - Interface edge
   * - u_engine_0
     - (10, 10)
     - (9.60, 9.66)
     - R0
     - north
   * - u_engine_1
     - (10, H - 10 - engine height)
     - (9.60, 1,369.62)
     - MX
     - south
   * - u_engine_2
     - (20 + engine width, H - 10 - engine height)
     - (1,615.68, 1,369.62)
     - MX
     - south
   * - u_engine_3
     - (W - 10 - engine width, 10)
     - (2,260.32, 9.66)
     - R0
     - north

Each position is rounded down to the placement grid (0.48 um across, 0.42 um up), except the
north row's, which is rounded up so that the band keeps its full height.

u_engine_1 and u_engine_2 are 10 um apart. The keep-out is the north-east corner from
x = 5 W / 6 and y = 3 H / 4, which in 1.1 is a square of 644.40 um from (3,222.00,
1,933.20) um. It holds a hard placement blockage and routing blockages on
Metal1 to Metal5, and its rows are removed so that no rail is drawn there. TopMetal1 and
TopMetal2 may cross it. The south pocket between u_engine_0 and u_engine_3 holds both reorder
macros at its north end, 40 um from the engines and the band. The west one is turned R90 and
the east one R270, so both face the pocket's centre, where the reorder logic is placed.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Pin centres in 1.1 (um)
   * - ingress_*
     - west
     - the band, less 5 um at each end (58 pins at two tracks each)
     - y 1,215.48 to 1,335.18
   * - egress_*
     - east
     - between the band and the keep-out, less 20 um at each end
     - y 1,389.78 to 1,459.08
   * - AHB-Lite, slot_strobe, clocks, resets, scan
     - south
     - the south pocket, less 20 um at each end
     - x 1,626.72 to 2,238.72

Area without cells
------------------

Most of the top holds no cells. The table gives the regions of the routed top in both
releases, measured the same way on the final database of each build. The 1.0 figures come
from its signed-off build at commit 98c9b6d, and the 1.1 figures from the build of commit
a4002af. Each region's area is given with the area of the top's own cells in it, fill and
decap cells left out. The south pocket also holds both reorder macros, 192,533 um2 in both
releases, which the columns without cells leave out, and its free area includes the
macros' halos, 70,384 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Area, 1.0 (um2)
     - Area, 1.1 (um2)
     - Cells, 1.0 (um2)
     - Cells, 1.1 (um2)
     - No cells, 1.0 (um2)
     - No cells, 1.1 (um2)
   * - band, 4,485.60 x 160.86 um in 1.0, 3,866.40 x 161.70 um in 1.1
     - 721,554
     - 625,197
     - 205,250
     - 250,438
     - 516,304
     - 374,759
   * - south pocket, 782.40 x 1,414.56 um in 1.0, 654.72 x 1,207.92 um in 1.1
     - 1,106,752
     - 790,849
     - 319,316
     - 249,563
     - 594,903
     - 348,753
   * - east pocket, 777.60 x 667.38 um in 1.0, 654.72 x 563.58 um in 1.1
     - 518,955
     - 368,987
     - 2,328
     - 36,314
     - 516,627
     - 332,673
   * - keep-out, 747.60 x 747.60 um in 1.0, 644.40 x 644.40 um in 1.1
     - 558,906
     - 415,251
     - 0
     - 0
     - 558,906
     - 415,251
   * - edge margins, engine channel and gap before the keep-out
     - 288,116
     - 116,057
     - 0
     - 0
     - 288,116
     - 116,057
   * - all
     - 3,194,283
     - 2,316,341
     - 526,894
     - 536,315
     - 2,474,856
     - 1,587,493

The area without cells falls by 887,363 um2 (36%) while the die falls by 3,447,705 um2
(26%). The margins, the channel and the gap give 172,059 um2 of it, and the rest follows
the smaller engine. The top's own cells grow by 9,421 um2, and more of them sit in the band
and the east pocket, since the south pocket is smaller.

The band stays at 160 um. In the routed 1.0 top, 473 nets cross it at the west edge of
u_engine_3 on Metal3 and Metal5, 224 and 250 of the 383 tracks that each layer has there,
and 178 of the 223 hot spots that global routing reported lie within 170 um of it. They are
the reorder buffer's path to the egress pins, the tables and the scheduler feeding
u_engine_3, and the logic that placement spread from the south pocket into the band. A
narrower band would put them on fewer tracks. The engine's port budgets also assume this
band (see *vamos_canceller plan*, Engine budgets). In the routed 1.1 top the band is
161.70 um tall, since the north row is rounded up to the placement grid. 470 nets cross it
at the west edge of u_engine_3, on 235 and 234 of the 385 tracks of Metal3 and Metal5, and
897 of the 911 hot spots in the congestion report of global routing lie within 170 um of it.
The router's log notes that these markers come from a global route before its last repair,
which ends with no overflow. Even so, the band is more crowded in 1.1 than in 1.0, and
nothing argues for a narrower one.

The pockets come from the keep-out. The north row must end short of it and so loses the
east sixth of the die, while the south row does not. The south pocket is therefore about
0.4 W wide, and the east pocket fills the column below the keep-out. At a 1.5:1 outline both
shrink only with the die.

The edge margins, the channel between u_engine_1 and u_engine_2 and the gap before the
keep-out carry no wire at all in the routed 1.0 top, so they are cut from 20, 25 and 25 um
to 10 um each. We keep 10 um rather than none so that the engines' edge shapes stay clear
of each other and of the die edge whatever the placement grid rounds to. In the routed 1.1
top no cell lies in them, and six nets of the top's own logic pass through them on Metal4 to
TopMetal1, four along the south edge of u_engine_3 and two through the channel, north of
u_engine_2 and through the gap.

The next table compares the two rules for the 1.0 engine and for an engine of
1,600 x 1,220 um, a size in the range expected for release 1.1, and ends with the routed 1.1
top. The first row is the routed 1.0 top and the last row the routed 1.1 top, each with its
own cells and macros. The other rows at 10 um were measured on floorplans of the new script,
with a LEF of that size standing in for the engine, and the third row is computed by the
1.0 rule. Their area without cells takes the 1.0 top's cells and macros, whose RTL the
release keeps.

.. list-table::
   :header-rows: 1

   * - Engine (um)
     - Edge, channel, gap (um)
     - Die (um)
     - Band (um2)
     - Pockets (um2)
     - Keep-out (um2)
     - Margins (um2)
     - No cells (um2)
   * - 1,831.68 x 1,394.82
     - 20, 25, 25
     - 4,485.60 x 2,990.40
     - 721,554
     - 1,625,707
     - 558,906
     - 288,116
     - 2,474,856
   * - 1,831.68 x 1,394.82
     - 10, 10, 10
     - 4,455.36 x 2,970.24
     - 718,560
     - 1,595,922
     - 551,395
     - 148,155
     - 2,294,606
   * - 1,600 x 1,220
     - 20, 25, 25
     - 3,960.00 x 2,640.00
     - 634,075
     - 1,307,833
     - 435,600
     - 268,892
     - 1,926,973
   * - 1,600 x 1,220
     - 10, 10, 10
     - 3,931.20 x 2,620.80
     - 634,417
     - 1,283,161
     - 429,287
     - 148,024
     - 1,775,462
   * - 1,596.00 x 1,198.26 (1.1)
     - 10, 10, 10
     - 3,866.40 x 2,577.60
     - 625,197
     - 1,159,836
     - 415,251
     - 116,057
     - 1,587,493

An engine of 1,600 x 1,220 um is not on either rule's line, so its die is set by the west
side and gains only from the margins. The 1.1 engine was derived by the new rule, which
balances the two sides again (its north row needs 3,866.40 um and its west side 3,864.78 um),
and this gives the larger saving of the outline table above.

Area freed by the 1.4 outline
-----------------------------

Each engine is 12.48 um narrower and 7.56 um lower than in 1.1, so the frozen die has
107,703 um2 more outside the engines. We built the top three ways on the new engine, each
through routing with ``flow/top`` (global route markers are the congestion report's, nets are
counted where the band passes the west edge of u_engine_3).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Band (um)
     - Nets, Metal3 and Metal5 tracks
     - Cells in band, east pocket (um2)
     - Markers
     - Setup slack (ns)
   * - release 1.4 as routed
     - 161.70
     - 361, 163 and 199 of 385
     - 240,159, 29,872
     - 165
     - +0.819
   * - band takes the height, north row at the die edge
     - 176.82
     - 523, 269 and 259 of 421
     - 245,445, 10,059
     - 1,035
     - +0.672
   * - band kept, channel 25 um
     - 161.70
     - 426, 204 and 225 of 385
     - 228,524, 23,074
     - 747
     - +0.460
   * - band kept, channel 10 um (chosen)
     - 161.70
     - 406, 182 and 226 of 385
     - 226,170, 29,252
     - 121
     - +0.806

The taller band did not relieve its crossing nets. The placer filled it at the same density
and drew the egress stage of the reorder buffer out of the east pocket into it, so more nets
crossed it. The marker counts move by hundreds with small changes (the 25 um channel, which
no routed wire crossed, gave 747), so we rest the choice on the cells and the crossing nets.
The band therefore keeps 161.70 um, the north row stands that far above the south row, and
the channel between u_engine_1 and u_engine_2 stays 10.08 um. The engines' lower-left corners
are (9.60, 9.66), (9.60, 1,362.06), (1,603.20, 1,362.06) and (2,272.80, 9.66) um.

.. list-table::
   :header-rows: 1

   * - Region
     - 1.4 (um2)
     - 1.4 outline (um2)
     - Cells (um2)
     - No cells (um2)
   * - band, 3,866.40 x 161.70 um
     - 625,197
     - 625,197
     - 226,170
     - 399,027
   * - south pocket, 679.68 x 1,200.36 um
     - 790,849
     - 815,861
     - 284,494
     - 338,834
   * - east pocket, 679.68 x 571.14 um
     - 368,987
     - 388,192
     - 29,252
     - 358,940
   * - keep-out
     - 415,251
     - 415,251
     - 0
     - 415,251
   * - edge margins, channel and gap before the keep-out
     - 116,057
     - 179,543
     - 0
     - 179,543
   * - all
     - 2,316,341
     - 2,424,044
     - 539,916
     - 1,691,595

The south pocket gains 25,012 um2 of width, where the 1.4 top had all its vertical hot spots,
and the east pocket 19,205 um2 of width and height. The rest, 63,486 um2, lies in a 25 um
strip north of the north row and a 35 um gap beside the keep-out, which carry no logic. The
south pocket's area includes both reorder macros (192,533 um2). Figures are from
``make engine-final top-final`` on the tree of commit b45adf7 with this outline.

Power grid
----------

The engine's grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps.
Metal1 and Metal5 run the same way, so the rails reach TopMetal1 through via stacks. The
Metal5 straps sit midway between two rails, since a strap over a rail of the other net
blocks that rail's via stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each net (um)
     - Role
   * - Metal1
     - 0.44
     - 7.56
     - rails
   * - Metal5
     - 2.2
     - 37.8
     - horizontal straps, and crossings over the upright memories' bars
   * - TopMetal1
     - 4.0
     - 33.6
     - vertical straps and supply pins
   * - TopMetal2 (top only)
     - 10.0
     - 60.0
     - horizontal straps across the die, joining the engines' TopMetal1 pins

The memories' supply pins are vertical Metal4 bars when upright (R0, MX). The burst stores
get a macro grid of horizontal Metal5 straps every 14 um of each net, which crosses every bar
in both the supply half and the array half. Turned a quarter (the residual and coefficient
stores, and both reorder macros at the top), the bars lie parallel to Metal5 and split into a
supply half 38.8 um wide and an array half 73.3 um wide. There the TopMetal1 straps of the
core grid cross them, and a macro grid adds via stacks from TopMetal1 down to each bar. The
TopMetal1 pitch of 33.6 um is chosen so that at least one strap of each net lies over the
narrower half whatever the memory's position. A macro grid with its own TopMetal1 straps was
tried first, but the core's straps were then cut around the memory and its grid had no path
to the rest. The power stage stops if check_power_grid finds any shape cut off or any supply
pin without a net.

At the top the same rails and TopMetal1 straps serve the top's cells and the turned reorder
macros, but the TopMetal1 straps are kept off the engines, whose own TopMetal1 straps are
their supply pins. The TopMetal2 straps cross everything, join the engines' pins with
TopVia2 and end on the die edge as the top's supply pins.

The specification allows 2% static drop per rail, shared as 1% inside the engine, fed at its
TopMetal1 pins, and 1% at the top, fed at the TopMetal2 strap ends. The figures below are
estimates from a placed engine before the clock tree, at 20% input activity. They stand in
for the workload's activity until sign-off measures it.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (estimate)
     - Worst drop (estimate)
     - Current against the technology LEF's limit
   * - engine
     - 50 mW
     - 1.2 mV (0.11%), from analyze_power_grid
     - about 1.2 mA a TopMetal1 strap against 60 mA
   * - top
     - 220 mW (four engines and the top's own logic)
     - 3.4 mV (0.32%) at the middle of a TopMetal2 strap fed from both ends
     - about 2.9 mA at each strap end against 160 mA

The top's figure is worked by hand: 204 mA over 36 straps of each net is 5.7 mA a strap,
spread over 3,320 um at 1.45 mohm/um (TopMetal2 at 14.5 mohm a square, 10 um wide), and a
uniformly loaded strap fed at both ends drops i L^2 r / 8 at its middle.

Scan
----

After the floorplan, ``flow/scan.tcl`` swaps every register for its scan twin
(sg13g2_dfrbp to sg13g2_sdfrbp, sg13g2_dfrbpq to sg13g2_sdfrbpq), ties the test enable to
scan_en and feeds the scan data input from the register's own output, so that shift mode
holds each register until the chains are stitched. It runs before the power grid is built.
Utilization at start is measured before the swap, which adds about a third to each
register's area. Chains are stitched by location after global placement, by the script that
``ENGINE_SCAN_STITCH`` or ``TOP_SCAN_STITCH`` names, which the placement stage sources.

Placement
---------

Global placement is timing-driven at a target density of 0.65, since the memory outputs, the
lane accumulators and, at the top, the band buses have little slack to spend on wire. The
placement stage first runs check_setup and stops on an unconstrained endpoint, an unclocked
register, a loop or an unconnected generated clock. After detailed placement it reports
setup and hold at slow_1p08V_125C with the committed functional SDC into
``reports/place_timing.rpt``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a level's DEF in OpenROAD and prints PASS or FAIL for
each item, and exits with 1 on any failure.

.. list-table::
   :header-rows: 1

   * - Level
     - Items
   * - engine, floorplan DEF
     - utilization at start, 53% within 0.5 points
   * - engine, placed DEF
     - signal pins on the north edge, signal pins and the flow's routing layers up to Metal5,
       supply pins on TopMetal1, grid no higher than TopMetal1, memory orientations, 40 um
       channels between memories, no cell within 20 um of a memory
   * - top, placed DEF
     - 1.5:1 outline, engine orientations, at most 25 um between u_engine_1 and u_engine_2,
       keep-out free of cells, rows and wires below TopMetal1 with its placement and routing
       blockages present, reorder macros in the south pocket facing its centre, pin edges,
       signal pins and the flow's routing layers up to TopMetal1, supply pins on TopMetal2

``make floorplan-check-fails`` runs it on ``tests/cases/floorplan_faults/engine.def``, an
engine with a burst store in R0, a cell inside a halo, a 17 um channel, a pin on the west
edge and a core at 23% utilization, and passes only if the check fails on it.
