Trial netlist, both levels placed
=================================

Both levels from the full RTL at seven lanes, commit 8e09f01 (RTL and flow as at 3b415f8),
with ``make synth-engine engine-place engine-views synth-top top-place
ENGINE_VIEW_SOURCE=placed`` on 4 threads. Timing is at slow_1p08V_125C with the committed
functional SDC, scan flops swapped in and stitched, clock gates, 5% derates and the
uncertainty, ideal clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Outline (um)
     - Utilization
     - Setup WNS
     - TNS
     - Hold (ideal clocks)
     - Placement overflow
   * - vamos_engine
     - 60,899
     - 1,831.68 x 1,394.82
     - 53.0% at start, 61.6% placed
     - +0.018 ns
     - 0
     - -0.465 ns
     - 0.0996
   * - vamos_canceller
     - 15,923
     - 4,485.60 x 2,990.40
     - 
     - +0.962 ns
     - 0
     - -0.550 ns
     - 0.0986

Both levels meet setup at placement, within the 5% (0.36 ns) that the trial allows. The hold
misses are all into the SRAMs, whose hold time at the slow corner is 0.84 ns, and are left to
hold repair after the clock tree.

The floorplan check passed every item at both levels: engine utilization 53.0%, macro
orientations MX, MX, R90 and R270, 40 um channels and 20 um halos, pins on their edges,
routing and grid layers, a 1.5000:1 outline, a 24.96 um channel between u_engine_1 and
u_engine_2, and the keep-out free of cells, rows and wires below TopMetal1 with its blockages
present. Sign-off's early run of the engine on its placed DEF passed sdc, constrained and
exceptions (50,236 timed endpoints).

Flat timing of the top with four engine netlists on these placed databases (estimated wires,
so estimates) matched each level alone: setup +0.018 ns at slow, hold -0.550 ns at slow and
-0.224 ns at fast, the same SRAM paths.

Not run here: clock trees, routing, extraction, the whole sign-off run.
