# vamos_canceller

A four-engine GSM uplink co-channel canceller for VAMOS pairs, in IHP SG13G2 at 140 MHz.
Each of 48 carriers delivers one paired burst per slot: two users on different training
sequences, 156 symbols, two antennas. An engine equalizes the stronger user with a widely
linear MMSE filter and a four-state Viterbi detector, subtracts it, and retrains on the
residual for the weaker user. The top schedules bursts onto four hardened engines, keeps the
training and pairing tables behind an AHB-Lite slave and releases the soft decisions in slot
and carrier order. The design is a port of an 85 MHz sky130 part, whose RTL is shared: the
same sources with the sky130 wrappers give the sky130 reference netlist.

![Placed top: four engines, the band between the rows, the reorder SRAMs in the south pocket and the keep-out in the north-east corner](doc/images/vamos_canceller_placed.png)

**Not signed off.** Both levels are routed to GDS with clean routing and positive setup
and hold slack, and a first whole sign-off run of each level is recorded. The engine's size,
gate simulation from the all-ones start and the items that follow from them stay open in
signoff/pending (see Status).

## Targets and results

Figures are from the runs recorded in runs/ (*Trial netlist, both levels placed* and *First
route and whole sign-off*, RTL as at commit 8e09f01, flow as at 735be38) unless a row names
another run.


| Target | Specification | Measured | |
|---|---|---|---|
| core_clk at slow_1p08V_125C | 7.142 ns | sign-off setup slack +0.516 ns (engine, record *First route and whole sign-off*); routed +0.401 ns (top) | met |
| Hold (50 ps, slow and fast) | no negative slack | sign-off +0.075 ns (engine); routed +0.067 ns at fast (top) | met |
| Routing, antennas (router's checker) | clean | 0 and 0 at both levels; engine DRC and LVS pass in sign-off | met at the engine; top DRC not run to its end |
| Burst time at 7 lanes | at most 6,200 cycles | 5,008 (bench workload, sign-off's bench check) | met |
| MAC lanes | 7 to 10 | 7 | chosen |
| Engine cells | 18,000 estimated, at most 54,000 in sign-off's size check | 60,899 synthesized, 58,397 without buffers and ties | missed, listed |
| Top cells | 11,000 estimated, at most 33,000 | 15,923 synthesized | met |
| Engine utilization at start | 53% | 53.0% (61.6% after placement repair) | met |
| Outline | 1.5:1 | 4,485.60 x 2,990.40 um | met |
| Channel between engines | at most 25 um | 24.96 um | met |
| Keep-out | no cells, no routing below TopMetal1 | clean | met |
| Bench runs | all pass | 9 of 9 at both levels, mutants pass | met |
| sky130 reference at 85 MHz, ss_100C_1v60 | no negative setup slack | +1.415 ns core_clk, +3.672 ns hclk; recovery -458.7 ns | setup met, recovery listed |
| Identical soft-decision streams | sky130 and IHP netlists | 3,248 words equal (synthesized netlists) | met |
| Static IR drop | 1% per level, 2% in all | sign-off's ir check passes at both levels; the project's combined check not yet run | open |

The engine is 1,831.68 x 1,394.82 um and holds 4 SRAMs; the die holds 18.

## Status

Closed at this commit: the specification (doc/plan.rst and doc/interface.rst), the model, the
full RTL of both levels, the top-level testbench, constraints by level and mode, synthesis of
both kits, floorplan, power grid, scan swap and stitching, placement, clock tree, routing
and GDS of both levels, and a first whole sign-off run of each.
The review cases in doc/design_review.rst are all built and covered by bench runs.

Open:

- sign-off's gatesim from the all-ones start (the memory wrapper's collision assertion), the
  top's DRC run to its end, the record of figures, then the RTL freeze;
- the project's flat timing and power-grid checks on the routed levels;
- the engine's size, over sign-off's bar by 8% (signoff/pending);
- the sky130 reference's reset recovery, which needs a buffered reset net in synthesis;
- the weaker user's bit error rate at the specified covariance window (see *Engine
  arithmetic*, recovery), which a training-length window would improve at the cost of a
  plan change;
- two mutants survive that no port-level test can reach (reasons in the verification plan).

## Using it

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
the model's tests, sign-off's lock, design, bench and mutants checks at both levels, the
engine from synthesis to placement with its floorplan and scan checks, equivalence of the
placed engine with the RTL, sign-off's early checks of both levels, and the faulty-input
cases of the project's own checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, with a pass and fail count |
| `make engine-place top-place` | both levels to placement (`ENGINE_VIEW_SOURCE=placed` takes the engine's views from its placement) |
| `make engine-final engine-gds top-final top-gds` | clock tree, routing, finish and GDS |
| `make floorplan-check scan-shift` | floorplan targets and the shift simulation through every chain |
| `make checks` | the project's own checks (four-state, flat timing, power grid, sky130 slack, netlist identity) |
| `python3 model/scenarios.py` | regenerates the bench vectors in tests/cases |

Sign-off is the machine's `signoff` command, configured in signoff/ for each level; only
SIGNOFF PASS counts as signed off. The other tools the project needs (synthesis, place and
route, simulation, equivalence), their versions and the step each runs are in
tools/README.rst. Build output goes to build/, which is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, memories, cycle budget, clocks, resets, floorplan, power, scan |
| doc/interface.rst | ports, word formats, registers and every collision case |
| doc/engine.rst, doc/solver.rst, doc/equalizer.rst | the engine's arithmetic and schedules |
| doc/floorplan.rst | outline derivation, macro and pin plan, power grid |
| doc/verification.rst | the bench runs and what each covers |
| doc/design_review.rst | review findings, fixes and covering runs |
| runs/ | the run table and a record of each run that decided something |
