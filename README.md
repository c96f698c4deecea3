# vamos_canceller

A four-engine GSM uplink co-channel canceller for VAMOS pairs, in IHP SG13G2 at 140 MHz.
Each of 48 carriers delivers one paired burst per slot: two users on different training
sequences, 156 symbols, two antennas. An engine equalizes the stronger user with a widely
linear MMSE filter and a four-state Viterbi detector, subtracts it, and retrains on the
residual for the weaker user. The top schedules bursts onto four hardened engines, keeps the
training and pairing tables behind an AHB-Lite slave and releases the soft decisions in slot
and carrier order. The design is a port of an 85 MHz sky130 part, whose RTL is shared: the
same sources with the sky130 wrappers give the sky130 reference netlist.

![Routed top: four engines, the band between the rows, the reorder SRAMs in the south pocket and the keep-out in the north-east corner](doc/images/vamos_canceller_final.png)

**Not signed off.** Both levels are routed to GDS and have had whole sign-off runs. The
engine's run passes every check but its size, which is 8% over the specification's limit,
and the top's run stays open on the engine's verdict (see Status). The RTL is frozen at
commit dc880e7.

## Targets and results

Figures are from the run recorded in runs/ as *All-ones start, second whole engine run and
the RTL freeze* and from the `make signoff` run of commit e79ea4d (runs/verdicts.txt), unless a row names another
run.

| Target | Specification | Measured | |
|---|---|---|---|
| core_clk at slow_1p08V_125C | 7.142 ns | sign-off setup slack +0.516 ns (engine), +0.771 ns (top) | met |
| Hold (50 ps, slow and fast) | no negative slack | sign-off +0.075 ns (engine), +0.043 ns (top) | met |
| DRC and LVS | clean, no waiver | engine: DRC with the kit's extra rules and LVS pass; top: DRC with the rule set of a release and LVS pass | met |
| Burst time at 7 lanes | at most 6,200 cycles | 5,008 (bench workload, sign-off's bench check) | met |
| MAC lanes | 7 to 10 | 7 | chosen |
| Engine cells | 18,000 estimated, at most 54,000 in sign-off's size check | 60,899 synthesized, 58,397 without buffers and ties | missed, listed |
| Top cells | 11,000 estimated, at most 33,000 | 15,953 synthesized | met |
| Engine utilization at start | 53% | 53.0% (project's floorplan check) | met |
| Outline | 1.5:1 | 4,485.60 x 2,990.40 um, frozen | met |
| Channel between engines | at most 25 um | 24.96 um | met |
| Keep-out | no cells, no routing below TopMetal1 | clean | met |
| Bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars | 9 of 9 at both levels; coverage and mutants pass at both | met |
| Gate simulation | every run from random and all-ones starts | passes at both levels (synthesized and routed netlists) | met |
| Flat timing, top with four engines | no negative slack | setup +0.385 ns, hold +0.025 ns at fast, over both modes, from the sign-off runs' extraction | met |
| Static IR drop and current density | 1% per level, 2% in all; the LEF's DC limits | stacked drop 0.029% (VDD), 0.026% (VSS); worst grid segment at 11.3% of its DC limit | met |
| sky130 reference at 85 MHz, ss_100C_1v60 | no negative setup slack | +1.515 ns core_clk, +3.212 ns hclk; recovery -415.2 ns | setup met, recovery listed |
| Identical soft-decision streams | sky130 and IHP netlists | 3,248 words equal (synthesized netlists, rerun after the capture fix) | met |

The engine is 1,831.68 x 1,394.82 um and holds 4 SRAMs; the die holds 18. The frozen
outlines are in doc/plan.rst (RTL freeze).

## Status

Closed at this commit: the specification (doc/plan.rst and doc/interface.rst), the model, the
full RTL of both levels, frozen at dc880e7, the top-level testbench, constraints by level
and mode, synthesis of both kits, floorplan, power grid, scan swap and stitching, placement,
clock tree, routing and GDS of both levels, whole sign-off runs of both levels, flat timing,
the project's own checks and `make signoff`. The review cases in doc/design_review.rst are
all built and covered by bench runs.

Open (the first three stand in signoff/pending with their figures):

- the engine's size, 58,397 cells against the specification's 54,000. Synthesis settings do
  not close it, and the engine needs a smaller architecture. The whole design synthesizes
  to about 260,000 cells, three times the 83,000 placed cells that the requirements state;
- the top's levels check, which waits on the engine's PASS;
- the sky130 reference's reset recovery, since synthesis leaves reset nets to layout and the
  reference gets none;
- the weaker user's bit error rate at the specified covariance window (see *Engine
  arithmetic*, recovery), which a training-length window would improve at the cost of a
  plan change;
- four mutants survive that the bench does not catch, two in each level's draw, and one of
  them is not shown unreachable (see the verification plan, Mutants).

## Using it

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
the model's tests, sign-off's lock, design, bench, coverage and mutants checks at both levels, the
engine from synthesis to placement with its floorplan and scan checks, equivalence of the
placed engine with the RTL, sign-off's early checks of both levels, and the faulty-input
cases of the project's own checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, with a pass and fail count |
| `make signoff` | both levels to GDS, the whole sign-off run of each and the project's own checks; verdicts in runs/verdicts.txt (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make engine-place top-place` | both levels to placement (`ENGINE_VIEW_SOURCE=placed` takes the engine's views from its placement) |
| `make engine-final engine-gds top-final top-gds` | clock tree, routing, finish and GDS |
| `make floorplan-check scan-shift` | floorplan targets and the shift simulation through every chain |
| `make layout-pictures` | pictures of both levels, placed and routed, into doc/images |
| `make checks` | the project's own checks (four-state, flat timing, power grid, sky130 slack, netlist identity) |
| `python3 model/scenarios.py` | regenerates the bench vectors in tests/cases |

A stage is redone when the content of one of its sources changes, which stamps under
build/.content track. A dry run (`make -n`) cannot read the stamps and lists more than a
real run does.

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
