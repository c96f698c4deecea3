First route and whole sign-off of both levels
=============================================

Both levels were taken from placement through clock tree, routing, finish and the GDS merge
(``make engine-final engine-gds top-final top-gds``, 4 threads), RTL as at commit 8e09f01
and flow as at 735be38, and a whole ``signoff run`` was made of each level. The top's run was
stopped before its DRC ended, so its DRC is not judged here.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - TNS
     - Hold slow / fast
     - Overflow (full, adjusted)
     - DRC (router)
     - Antennas
   * - vamos_engine
     - routed
     - +0.468 ns
     - 0
     - +0.173 / +0.076 ns
     - 0, 717
     - 0
     - 0
   * - vamos_canceller
     - routed
     - +0.401 ns
     - 0
     - +0.204 / +0.067 ns
     - 0, 162
     - 0
     - 0

Sign-off of the engine passed 24 checks, among them slack (setup +0.516 ns, hold +0.075 ns
over every mode and corner), clocks, electrical, sdc, routing, antenna, grid, ir, power
(63.1 mW on the workload), equiv, structure, crossings, coverage, mutants, DRC and LVS. It
failed:

* size: 58,397 cells against 54,000, listed;
* rtl: the engine's reset was declared synchronous in its design file, though its flops use
  it asynchronously. The declaration was corrected, and a rerun of rtl passed;
* gatesim: the top's job handshake assertion fired at power-up from random starts, before
  the raw reset had reached the synchronized one. The assertion is now guarded by the raw
  reset, and a rerun passes from every random start. From the all-ones start the collision
  assertion in dual_256x32 still fires before reset acts, since the wrapper has no reset to
  qualify it. Listed;
* record: no recorded figures yet.

The top's run passed slack, clocks, electrical, sdc, constrained, exceptions, parasitics,
corners, placement, grid, antenna, routing, ir, power, macros, equiv, rtl, bench, coverage
and mutants. structure failed on seven unused AHB inputs (htrans[0], hwdata[31:26]) and
crossings on the unlisted hclk and core_clk crossings. Both now have entries in the
configuration, and a rerun of both checks on the same routed top passed. lvs could not take
the engine as clean while the engine's own run fails, and gatesim failed as at the engine.

Not yet run: the top's DRC to its end, flat timing and the power-grid check on the routed
levels.
