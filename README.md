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

**Release 1.0, at commit 98c9b6d. Signed off.** One `make signoff` run from a clean
checkout at commit 98c9b6d built both levels from the RTL to GDS, gave SIGNOFF PASS at
vamos_engine and vamos_canceller and passed every project check, 18 steps of 18
(runs/verdicts.txt). `make release` then passed sign-off's release bars at both levels on
that build and wrote the hand-off views. The commits after 98c9b6d add tests, checks and
documents and change no RTL, constraint, flow or sign-off file.

## Targets and results

Figures are from the `make signoff` run at commit 98c9b6d (runs/verdicts.txt and
runs/signoff.csv, record *make signoff at 98c9b6d and release 1.0*) unless a row names
another run. runs/signoff.csv came out of that run unchanged from the earlier run at commit
cef1011, which built the same layout, and the release runs on the same build at 98c9b6d
gave the same figures (sign-off's record check compares them with runs/signoff.csv).

| Target | Specification | Measured | |
|---|---|---|---|
| core_clk at slow_1p08V_125C | 7.142 ns | sign-off setup slack +0.582 ns (engine), +0.978 ns (top) | met |
| Hold (50 ps, slow and fast) | no negative slack | sign-off +0.077 ns (engine), +0.058 ns (top) | met |
| DRC and LVS | clean, no waiver | engine: DRC with the kit's extra rules and LVS pass; top: DRC with the rule set of a release and LVS pass | met |
| Burst time at 7 lanes | at most 6,200 cycles | 4,392 (bench workload, sign-off's bench check) | met |
| MAC lanes | 7 to 10 | 7 | chosen |
| Engine cells | 60,000 estimated (corrected from 18,000), at most 120,000 | 60,848 synthesized, 58,326 without buffers and ties | met |
| Top cells | 11,000 estimated, at most 22,000 | 15,947 synthesized | met |
| Engine utilization at start | 53% | 53.01% (project's floorplan check) | met |
| Outline | 1.5:1, frozen outlines as die-area goals | 4,485.60 x 2,990.40 um; engine 1,831.68 x 1,394.82 um | met |
| Channel between engines | at most 25 um | 24.96 um | met |
| Keep-out | no cells, no routing below TopMetal1 | clean | met |
| Bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars | 9 of 9; lines 99.4% (engine), 99.6% (top); mutants 28 of 30 (engine), 29 of 30 (top) | met |
| Gate simulation | every run from random and all-ones starts | passes at both levels | met |
| Flat timing, top with four engines | no negative slack | setup +0.368 ns, hold +0.040 ns at fast (project's flat check) | met |
| Static IR drop, sign-off | 1% per level | engine 0.020% (VDD), 0.022% (VSS) fed at its pins; top 0.193% (VDD), 0.170% (VSS) fed at the strap ends | met |
| Static IR drop, stacked, and current density | 2% in all; the LEF's DC limits | 0.213% (VDD), 0.193% (VSS); worst grid segment at 16.1% of its limit (project's power check) | met |
| sky130 reference at 85 MHz, ss_100C_1v60 | no negative setup slack | setup +1.359 ns (core_clk), +3.453 ns (hclk); recovery +5.971 ns, removal +0.096 ns, with buffer trees | met |
| Identical soft-decision streams | sky130 and IHP netlists | 3,248 words equal | met |
| Recovery at 25 dB SNR, partner 4 dB below | bounds of the specification: 0.5% and 2% | 0.00% (stronger), 0.99% (weaker), model | met |

The engine's planned size was corrected from the first synthesis at seven lanes: 18,000
cells were planned and about 60,000 came out, so the estimate is 60,000 and sign-off's
ceiling twice that. With four engines and the top the whole design is about 256,000 cells,
against the 83,000 of the first plan. Nothing was padded or cut. A synthesis that keeps the
hierarchy gives the count by unit (the specification, section *Levels*):

| Unit | Cells | Contents |
|---|---|---|
| solver | 25,228 | lanes' row registers and read multiplexers 15,769, controller 8,174, reciprocal square root 1,285 |
| estimator | 11,316 | lane configuration walkers, sample window, edge register, write-back |
| equalizer | 11,206 | filter control and soft output 6,746, Viterbi detector 3,121, traceback 1,339 |
| mac_array | 8,137 | seven 12 x 12 multipliers with 32-bit accumulators |
| canceller | 2,865 | taps, decisions, cancellation pipeline |
| burst_bank, engine_control, memory wrappers | 1,047 | |
| vamos_engine itself | 2,990 | port registers and glue |
| total | 60,989 | 58,333 without buffers and tie cells |

The engine holds 4 SRAMs and the die 18. Power on the sustained workload at the typical
corner is 262.4 mW for the whole block and 60.8 mW an engine.

![Routed engine: burst stores along the south edge, the residual store on the west, the coefficient store on the east](doc/images/vamos_engine_final.png)

## Status

Closed at this commit: the specification (doc/plan.rst and doc/interface.rst), the model,
the RTL of both levels with the covariance over the training positions, the top-level
testbench, the unit benches and the mutant proofs, constraints by level and mode, synthesis
of both kits, floorplan, power grid, scan, placement, clock tree, routing and GDS of both
levels, whole sign-off runs of both levels and the release runs, the project's own checks,
the buffered sky130 reference, the hand-off views and their checks, the port change table
(doc/port_changes.rst) and the integration notes (doc/integration.rst). signoff/pending is
empty. A stricter antenna check of the top's merged GDS, which counts a diode only from the
layer that joins it (`make antenna-strict`), found no marker on the signed-off layout.

Open:

- one mutant of the top's draw, `job_take` stuck at 0 in engine 3's burst bank, is caught
  by a unit bench at the burst bank's ports but not shown either way at the top's ports. An
  argument from the scheduler's reservations and the fixed burst time says that no input
  reaches it there, and simulations of the top with the mutation agree (`make mutant-trace`:
  every top output equal to the RTL's at every clock edge of 72 bench runs at commit
  42c3b2a, run record *Burst bank mutant traced at the top's ports*), but no tool proved
  it. Sign-off counts it as a survivor within its bar. The other three survivors are proved
  to change no port of their level (`make mutant-proofs`); see the verification plan,
  Mutants;
- the known weaknesses listed in the integration notes, among them typical-only power, thin
  hold margins (+0.040 ns flat at fast) and an estimated sky130 timing without layout.

## Using it

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
the model's tests, sign-off's lock, design, bench, coverage and mutants checks at both levels,
the engine from synthesis to placement with its floorplan and scan checks, equivalence of the
placed engine with the RTL, sign-off's early checks of both levels, and the faulty-input
cases of the project's own checks, and the unit benches.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, with a pass and fail count |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the project's own checks, the hand-off views and the sky130 reference; verdicts in runs/verdicts.txt (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make release` | sign-off's release bars at both levels, then the hand-off views |
| `make handoff handoff-check` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of both levels into build/handoff, and their read-back checks |
| `make sky130-reference` | the buffered sky130 netlist with its timing report and the identity run, into build/handoff/sky130 |
| `make engine-final engine-gds top-final top-gds` | both levels through clock tree, routing, finish and GDS |
| `make floorplan-check scan-shift` | floorplan targets and the shift simulation through every chain |
| `make checks` | the project's own checks (four-state, flat timing, power grid, sky130 slack, netlist identity, mutant proofs, unit benches, mutant trace, strict antennas) |
| `make unit-benches mutant-proofs mutant-trace` | the unit benches of the store wrapper and the burst bank, the proofs that three surviving mutants change no port of their level, and the fourth compared with the RTL at the top's ports |
| `make layout-pictures` | pictures of both levels, placed and routed, into doc/images |
| `python3 model/scenarios.py` | regenerates the bench vectors in tests/cases |
| `python3 model/recovery.py` | the bit error rates of both users for both covariance windows |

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
| doc/plan.rst | the specification: units, sizes, memories, cycle budget, clocks, resets, floorplan, power, scan |
| doc/interface.rst | ports, word formats, registers and every collision case |
| doc/engine.rst, doc/solver.rst, doc/equalizer.rst | the engine's arithmetic, schedules and recovery |
| doc/floorplan.rst | outline derivation, macro and pin plan, power grid |
| doc/verification.rst | the bench runs and what each covers |
| doc/design_review.rst | review findings, fixes and covering runs |
| doc/port_changes.rst | every macro, clock-cell and constraint change from sky130, with its reason |
| doc/integration.rst | outline, pins, keep-out, power, clocks, resets, scan, views and known weaknesses for the chip team |
| runs/ | the run table and a record of each run that decided something |
