Reset timing of the sky130 reference
====================================

The sky130 reference netlist met setup at 85 MHz, ss_100C_1v60, but missed recovery by
415 ns. Synthesis leaves clock and asynchronous reset nets to layout whatever the fanout
limit, and a port held by a case analysis keeps all its loads, while the reference gets no
layout of its own. The synchronized core reset therefore left the scan multiplexer (one
mux2_1) as a single net into 7,539 RESET_B and 33 SET_B pins, 24.7 pF against the cell's
0.11 pF limit, with a slew of 335 ns at the registers. scan_en drove 1,306 clock gates
unbuffered in the same way, and hresetn 56 reset pins straight from its port. The timing
check then read only the setup groups, so removal was never reported. It missed too, by
0.323 ns at hclk: hresetn has no minimum input delay, and under ideal clocks it reached the
AHB slave's reset pins before their removal time of 0.70 ns.

.. code-block:: text

   recovery  core_clk -415.199 ns  u_engine_1.u_canceller.sample_valid$_DFF_PP0_/RESET_B
   removal   hclk       -0.323 ns  u_ahb_slave.committed_valid$_DFFE_PN0P_/RESET_B
   limits    max fanout 15, max capacitance 1, max slew 8881 and 288 at memory pins

Fix
---

A step of the router now takes the synthesized netlist, unplaced, and repairs it against
the reference constraints (flow/sky130/buffer.tcl). Only the nets over a fanout, load or
slew limit get buffer trees, 616 buffers in 16 nets, and 186 drivers are resized. The
constraints hold scan_en at 0 in functional mode, so the step lifts that case before the
repair, because shift mode needs the same tree. Hold repair then adds four buffers to the
hresetn tree for removal, and each tied pin gets its own tie cell (671 in place of 2).
Clock nets stay ideal for the clock tree of a later layout. The netlist grows from 203,601
to 204,890 cells, and its area by 0.1%.

The timing check (scripts/sky130_slack) now reports setup, set_max_delay paths, recovery,
removal and hold for each clock on its own line, and fails on negative slack in any of
them, on a report line it cannot read and on a check that is missing. It also counts the
pins over the slew, capacitance and fanout limits, without judging them. A second stand-in
netlist, whose core reset passes 16 delay cells, fails it on recovery alone, beside the
slow-path stand-in, which fails on setup alone.

Figures
-------

ss_100C_1v60, 85 MHz, reference constraints, ideal clocks, the Liberty's wire load, timed
in sta.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Synthesized (ns)
     - Buffered (ns)
   * - setup
     - core_clk
     - +1.515
     - +1.515
   * - setup
     - hclk
     - +3.212
     - +3.212
   * - recovery
     - core_clk
     - -415.199
     - +9.495
   * - recovery
     - hclk
     - +6.195
     - +5.971
   * - removal
     - core_clk
     - +147.403
     - +0.958
   * - removal
     - hclk
     - -0.323
     - +0.096
   * - hold
     - core_clk
     - +0.162
     - +0.162
   * - hold
     - hclk
     - +0.222
     - +0.222

After the repair no pin is over its fanout or capacitance limit. The 288 pins still over the
slew limit are all memory address pins, whose 0.04 ns limit no cell of the kit meets.

What was run
------------

``make sky130-reference`` ran from commit bfe1cc7 with the sky130, engine and top netlists
removed, at four threads, and passed in 2 min 36 s. It synthesized the sky130 netlist
(about 1.5 min), added the buffer trees (7 s), proved the buffered netlist equal to the
synthesized one register by register (10 s), synthesized both IHP levels (about 30 s), ran
the workload on the IHP netlists and on the buffered sky130 netlist (0.2 and 0.4 min) and
timed the reference (about 20 s). Both kits gave the expected 3,248 soft-decision words.
The netlist and its report are in build/handoff/sky130 (vamos_canceller.sky130.v and
vamos_canceller.sky130.timing.txt). A second run gave the same netlist, byte for byte.
``make sky130-slack-fails`` failed each stand-in on its own check as intended, and the
equivalence rule failed on a copy of the buffered netlist with one AND gate changed to OR.

Not checked: the reference still gets no layout, so its wires are the Liberty's wire load
and its clocks ideal, and a clock tree will change the 0.096 ns of removal at hclk. Hold and
removal were timed at ss_100C_1v60 only, the memory has a typical view that the constraints
derate, shift mode was not timed, and no sign-off run covers this netlist.
