Views
-----

``make handoff`` builds both levels from the RTL where needed and collects the views in
``build/handoff``. The folder ``vamos_canceller`` holds what the chip reads. The folder
``vamos_engine`` holds the engine's views exactly as the top was built and timed with them,
so that the top's netlist and parasitics can be read down to the engines' cells.
``build/handoff/SHA256SUMS`` lists every file's checksum. Nothing in the folder is kept in
the repository.

Every view comes from the routed database of its level. The timing models are written one
corner per session, from the extracted parasitics and from the functional SDC without its
``set_driving_cell`` lines, because the chip drives the ports with its own cells. As in the
engine's views, ``scan_en`` is left free there, so the models also hold the shift arcs.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - View
     - File
     - Corner or mode
     - How it was checked
   * - layout
     - ``vamos_canceller.gds``, the engines merged in, no timestamps
     - none
     - one top cell and no dated records. Every shape on Metal1 to TopMetal2 lies inside
       the abstract's pins or obstructions, and only TopMetal1, TopVia2 and TopMetal2 enter
       the keep-out (``handoff-gds-LEVEL``)
   * - abstract
     - ``vamos_canceller.lef``
     - none
     - read into the router with the slow model, under a top that holds one instance.
       Checked there: pins against the model's ports and their edges, the supply pins'
       layer, and the obstructions, with the keep-out left open (``handoff-abstract-LEVEL``)
   * - timing model
     - ``vamos_canceller_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - each corner
     - read into the timing tool under a top of one instance. The setup and hold slack
       from every input and the late and early slack to every output must agree, within
       20 ps, with the routed database timed with the hand-off SPEF
       (``handoff-timing-LEVEL-CORNER``)
   * - netlist
     - ``vamos_canceller.v``
     - none
     - read into the timing tool. Every cell, its master and every connected pin must
       match the routed database (``handoff-netlist-LEVEL``)
   * - parasitics
     - ``vamos_canceller_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - each corner
     - read with the routed database in the timing check and with the netlist in the
       SDC check. Every driver with a load must be annotated
   * - constraints
     - ``vamos_canceller.func.sdc``, ``vamos_canceller.shift.sdc``
     - func, shift
     - read with the netlist and the slow SPEF. Every object they name must be found, and
       every endpoint constrained (``handoff-sdc-LEVEL-MODE``)

The engine's folder has the same files under its own name, and the same checks run on
them. Its pins all face the band on its north edge, and its supply pins are its TopMetal1
straps.

The abstract of the top has its 58 ingress pins on the west edge, its 34 egress pins on
the east edge and the other 110 signal pins on the south edge. The supply pins VDD and VSS
are the TopMetal2 straps, which end on the east and west edges. Metal1 to Metal5 are
obstructed over the outline except in the keep-out (x at least 3,738.00 um, y at least
2,242.80 um), so the chip can place and wire its process monitor there. TopMetal1 is
obstructed over the whole outline, because the top's signals and straps cross the
keep-out on it. The OVERLAP layer gives the outline without the keep-out. TopMetal2 holds
only the supply pins.

Integration should note the following:

- The models' setup and hold arcs include the block's 5% on-chip variation, which the SDC
  sets. Their delay arcs do not, and take the chip's derate.
- The top's SDC bounds the raw ``core_rst_n`` with ``set_max_delay -ignore_clock_latency``.
  The model's arc for that port includes the clock latency to the reset synchronizer
  (0.62 ns at the slow corner), so the same bound applied to the model gives 0.62 ns more
  slack than the block has. The comparison leaves such bounds out and times the path as a
  plain setup check.
- The model leaves out the block's exceptions between ``hclk`` and ``core_clk``, which lie
  inside the block. Only ``scan_en`` has arcs to registers of both clocks.
- The three SPEF files hold one extraction, because the kit's extraction rules hold a
  single RC model.
- The SDC files source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``)
  for ``at_mean_arrival``, which picks the register nearest the mean clock arrival as the
  reference of the port budgets. A chip flow without them needs those reference pins
  written out.

``make handoff-check`` runs all 16 checks. ``make handoff-check-fails`` damages a copy of
one of the top's views in each case of ``tests/cases/handoff_faults/cases.txt`` and
requires the check that reads it to fail with the named fault. The cases cover a pin moved
off its edge, an obstruction in the keep-out, a missing TopMetal1 obstruction, a setup arc
moved by 0.1 ns, the slow model used at the fast corner, two swapped pins in the netlist, a
net without parasitics and a misspelt port in the SDC. Every case failed as expected.

The last run of both targets, on the routed databases before whole sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - vamos_canceller
     - vamos_engine
   * - timing, slow
     - 385 port checks, largest difference 9.6 ps
     - 332 port checks, largest difference 5.7 ps
   * - timing, typ
     - 385 port checks, largest 7.7 ps
     - 332 port checks, largest 2.6 ps
   * - timing, fast
     - 385 port checks, largest 5.7 ps
     - 332 port checks, largest 2.0 ps
   * - netlist
     - 22,590 cells, 86,099 connected pins
     - 72,236 cells, 266,219 connected pins
   * - SDC, slow SPEF
     - func setup slack 0.786 ns, shift 1.325 ns
     - func setup slack 0.468 ns, shift 17.449 ns

Some things were not checked. No chip-level route reached the abstract's pins. The models
were compared with ideal input slews and the SDC's output loads only, so their tables at
other slews and loads are untested. The hand-off GDS gets DRC and LVS only through the
sign-off run of the same ``final.gds``. The top's figures rest on the engines' timing
models, not on their netlists, and are estimates.
