First synthesis and the lane count
==================================

The first synthesis of the full engine RTL, at the slow corner with the technology LEF's
wire model and registers kept, was run at 7, 8 and 10 lanes to choose LANES.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell and macro area (um2)
     - Slack by the synthesis estimate
   * - 7
     - 58,007
     - 10,829
     - 1,289,035
     - +0.10 ns
   * - 8
     - 61,145
     - 11,244
     - 1,338,143
     - +0.04 ns
   * - 10
     - 68,369
     - 12,143
     - 1,438,811
     - +0.10 ns

At 8 lanes the solver holds 6,574 of the registers, the equalizer 1,949, the estimator
1,014, the MAC array 720 and the canceller 680. The solver's lane-local row registers
alone are 3,680 bits (230 entries of 16 bits, the covariance and the right side), and
their read multiplexers give most of the 9,957 AOI22 cells.

Seven lanes gives the count nearest the 18,000-cell estimate, so LANES is 7. The burst
budget at 7 lanes is 6,200 cycles. The engine is still more than three times the estimate
and its cell area (about 0.98 mm2 without macros) is about twice the plan's 0.53 mm2, so the
engine and the die are larger than the first outline. The floorplan was recomputed from
this netlist (see *Floorplan*).

The specification's size check allows 1.5 times its planned 36,000 cells, that is 54,000
cells without buffers and ties. The engine at 7 lanes has about 55,400 such cells, so the
size check is expected to fail by about 3% until the engine's registers are reduced. This
stands as a miss in the pending list.

Commands: ``make synth-engine`` with the lane count set in the RTL package, 4 threads.
