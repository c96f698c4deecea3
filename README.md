# vamos_canceller

A four-engine GSM uplink co-channel canceller for VAMOS pairs, in IHP SG13G2 at 140 MHz.
Each of 48 carriers delivers one paired burst per slot: two users on different training
sequences, 156 symbols, two antennas. An engine equalizes the stronger user with a widely
linear MMSE filter and a four-state Viterbi detector, subtracts it, and retrains on the
residual for the weaker user. The top schedules bursts onto four hardened engines, keeps the
training and pairing tables behind an AHB-Lite slave and releases the soft decisions in slot
and carrier order. The design is a port of an 85 MHz sky130 part, whose RTL is shared: the
same sources with the sky130 wrappers give the sky130 reference netlist.

![Routed top: four engines, the band between the rows, the reorder SRAMs in the south pocket and the keep-out in the north-east corner](doc/images/vamos_canceller_eco_final.png)

**Release 1.3, at commit 44ad14e. Signed off.** Release 1.3 adds the register
ENGINE_STATUS at 0x060, which shows the four engines' overflow flags through the counter
snapshot, reads ID as version 2, and makes the core take a snapshot request only with its
tables ready. It is a functional ECO on release 1.2's routed top: rtl/ and tb/ hold release
1.2's sources, the RTL and bench changes are patches in eco/ that make applies to a copy,
and `make eco-top` edits 1.2's final database with 65 cells and reroutes the 129 nets whose
pins changed (plan, *Release 1.3 ECO*, and run record *ENGINE_STATUS ECO and release 1.3*). One
`make signoff` run from a clean checkout at commit 44ad14e with an empty build folder built
the engine, release 1.2's top and the ECO's top to GDS, gave SIGNOFF PASS at vamos_engine,
vamos_canceller and vamos_canceller-eco, and passed every project check on the ECO's top,
29 steps of 29 (runs/verdicts.txt). `make release` then passed the release bars at every
level and wrote the hand-off views from the ECO's top. The pins, outline, abstract LEF and
engine views are release 1.2's, and the top's GDS, netlist, Liberty, SPEF and SDC are new
(doc/port_changes.rst, Release 1.3). The commits after 44ad14e change only documents, run
records and the layout picture.

Release 1.2, at commit 8cc7b14, release 1.1, at commit f98e06e, and release 1.0, at commit
98c9b6d, were signed off the same way. Each is rebuilt from its own commit with `git
checkout` and `make signoff` in an empty build folder, and their figures are in the table
beside 1.3's. Release 1.2 moved sign-off to the kit's own Liberty (revision 0.1.4), and 1.1
and 1.0 were signed off on the flow platform's older copy.

## Targets and results

Release 1.3's figures are from the `make signoff` run at commit 44ad14e (runs/verdicts.txt
and runs/signoff.csv), release 1.2's from its run at 8cc7b14 and release 1.1's from its run
at f98e06e, unless a row names another run. Release 1.1's slacks on the kit's Liberty come
from sign-off's timing check on its layout (run record *Kit revision and release 1.2*).
Release 1.0's figures are in its run records.

| Target | Specification | Release 1.3 | Release 1.2 | Release 1.1 | |
|---|---|---|---|---|---|
| core_clk at slow_1p08V_125C | 7.142 ns; release goal +0.10 ns at both levels | setup slack +0.239 ns (engine), +0.944 ns (ECO top) | setup slack +0.239 ns (engine), +0.943 ns (top) | +0.205, +0.903 ns; on the kit's Liberty +0.019, +0.885 ns | met |
| Hold (50 ps, slow and fast) | no negative slack | +0.127 ns (engine), +0.124 ns (ECO top) | +0.127 ns (engine), +0.124 ns (top) | +0.052, +0.111 ns; kit's +0.041, +0.087 ns | met |
| Kit views in sign-off | one revision | the kit's Liberty 0.1.4 at all three corners | the kit's Liberty 0.1.4 at all three corners, cells and memories | the platform's 0.1.3 | met |
| DRC and LVS | clean, no waiver | engine as in 1.2; ECO top: DRC with the release rule set and LVS pass | engine: DRC with the kit's extra rules and LVS pass; top: DRC with the rule set of a release and LVS pass | the same | met |
| Burst time at 7 lanes | at most 6,200 cycles | 5,658 | 5,658 (bench workload, sign-off's bench check) | 5,658 | met |
| MAC lanes | 7 to 10 | 7 | 7; 9 and 10 would miss their budgets | 7 | chosen |
| Engine cells | at most 120,000; release goal at most 48,000 | release 1.2's engine, not rebuilt | 47,083 synthesized, 44,642 without buffers and ties, 55,826 placed | 47,083, 53,153 placed | met |
| Top cells | 11,000 estimated, at most 22,000 | 15,936 synthesized from the patched RTL; the layout is 1.2's with 65 cells added (24,079 placed) | 15,947 synthesized | 15,947 | met |
| Engine utilization at start | 53% | 53.0% | 53.0% (project's floorplan check) | 53.0% | met |
| Outline | 1.5:1; release goal at most 11,800,000 um2 | the same (9,966,033 um2) | 3,866.40 x 2,577.60 um (9,966,033 um2); engine 1,596.00 x 1,198.26 um | the same | met |
| Channel between engines | at most 25 um | 10.08 um | 10.08 um | 10.08 um | met |
| Keep-out | no cells, no routing below TopMetal1 | clean | clean | clean | met |
| Bench runs, coverage, mutants | all pass, 90% lines and branches, mutant bars | 11 of 11 on the patched copy; lines 99.5% (top); mutants 30 of 30 and 18 of 20 (top); 64 of 67 mutants of the ECO's lines caught (project's check) | 10 of 10; lines 99.3% (engine), 99.5% (top); mutants 26 of 30 (engine), 30 of 30 (top) | 10 of 10; lines 99.3%, 99.5%; mutants 26 of 30, 30 of 30 | met |
| Gate simulation | every run from random and all-ones starts | passes on the ECO top | passes at both levels | passes | met |
| Flat timing, top with four engines | no negative slack; release goal +0.10 ns setup | setup +0.239 ns at slow, hold +0.124 ns at fast, with the ECO top | setup +0.239 ns at slow, hold +0.124 ns at fast (project's flat check) | +0.019, +0.041 ns | met |
| Static IR drop, sign-off, typical | 1% per level | top 0.157% | engine 0.024%, top 0.157% | 0.021%, 0.153% | met |
| Static IR drop, stacked, and current density | 2% in all; the LEF's DC limits | typical 0.177%, 0.171%, 15.8%; fast 0.179%, 0.173%, 17.6% | typical 0.177% (VDD), 0.171% (VSS), worst grid segment at 15.8% of its limit; fast 0.179%, 0.173%, 17.6% (project's power check) | 0.172%, 0.165%; 16.3%, typical only | met |
| Power on the workload | release goal at most 262.4 mW at typical | 219.96 mW at typical; 179.12 and 270.47 mW at slow and fast | 219.95 mW block, 50.20 mW an engine at typical; 179.12 and 270.47 mW at slow and fast (sign-off at each corner) | 215.3, 49.1 mW, typical only | met |
| sky130 reference at 85 MHz, ss_100C_1v60 | no negative setup slack | from the patched RTL: setup +1.104 ns; recovery +5.971 ns, removal +0.096 ns | setup +1.439 ns; recovery +5.971 ns, removal +0.096 ns, with buffer trees | the same | met |
| Identical soft-decision streams | sky130 and IHP netlists | 3,248 words equal (the patched RTL's IHP netlist) | 3,248 words equal | the same | met |
| Recovery at 25 dB SNR, partner 4 dB below | 0.5% and 2% | the same | 0.00% (stronger), 0.99% (weaker), model | the same | met |
| ENGINE_STATUS at 0x060, ID version 2 | the register reads each engine's flag through the snapshot | every engine's flag alone, on the patched RTL and the ECO's netlist (project's force check) | not present | not present | met |
| ECO goals | no start cell moved; cells added and removed within twice the plan's 65 and 0; rerouted nets at most 260 | 0 moved, 61 added, 0 removed, 167 nets rerouted (sign-off's frozen check) | | | met |

The engine's planned size was corrected from the first synthesis at seven lanes: 18,000
cells were planned and about 60,000 came out, so the specification's ceiling is 120,000.
Release 1.1 brings the engine to 47,083 cells, and the whole design to about 193,000 cells
against the 83,000 of the first plan and the 248,000 of release 1.0. Nothing was padded or
cut. A synthesis that keeps the hierarchy (`make synth-engine-units`) gives the count by unit
(the specification, section *Levels*):

| Unit | 1.0 | 1.1 | Contents in 1.1 |
|---|---|---|---|
| solver | 25,228 | 11,557 | controller, 21 row registers, the two-element pipeline on the store, reciprocal square root 1,321 |
| estimator | 11,316 | 11,287 | lane configuration walkers, sample window, edge register, write-back |
| equalizer | 11,206 | 11,468 | filter control and soft output 6,909, Viterbi detector 3,187, traceback 1,372 |
| mac_array | 8,137 | 8,492 | seven 12 x 12 multipliers with 32-bit accumulators |
| canceller | 2,865 | 2,902 | taps, decisions, cancellation pipeline |
| burst_bank, engine_control, memory and clock gate wrappers | 1,047 | 1,057 | |
| vamos_engine itself | 2,990 | 1,247 | port registers and glue |
| total | 60,989 | 48,010 | 47,083 in the flow's flat synthesis |

The engine holds 4 SRAMs and the die 18. Power on the sustained workload at the slow, typical
and fast corners, each rail's current and the drop at each corner are in the integration
notes (`make signoff-power`, sign-off's own power check at each corner).

![Routed engine: burst stores along the south edge, the residual store on the west, the coefficient store on the east](doc/images/vamos_engine_final.png)

## Status

Closed at this commit: release 1.3's ENGINE_STATUS, reviewed before its RTL
(doc/design_review.rst, Review of the overflow register), as patches in eco/, an ECO stage
on release 1.2's routed top and the sign-off configuration vamos_canceller-eco with its
frozen table and goals; the force check, reset sweep and mutants of the new logic; the
specification (doc/plan.rst and doc/interface.rst) with the
solver in the coefficient store and its review (doc/design_review.rst, Review of the area
recovery), the model with the solver's cycle-level schedule, the RTL of both levels, the
locked top-level testbench, the unit benches, constraints by level and mode, synthesis of
both kits, floorplan with the outlines frozen, power grid, scan, placement, clock tree,
routing and GDS of both levels, whole sign-off runs of both levels on the kit's Liberty and
the release runs, the project's own checks with the strict antenna check of the top's
merged GDS (no marker on release 1.3's GDS), the buffered sky130 reference, the hand-off views
and their checks, sign-off's power, currents and drop at three corners, the record of which
views each step reads (doc/kit_views.rst), the port change table (doc/port_changes.rst) and
the integration notes (doc/integration.rst). signoff/pending is empty.

Open:

- ENGINE_STATUS can be seen at 1 only by forcing an engine's sample_valid, which sign-off's
  bench may not do, so 13 of the 67 mutants of the ECO's lines are caught by the project's
  force check alone (`make eco-mutants`), and three are argued and listed, not proved. The
  second capture of release 1.2's snapshot handshake, which release 1.3 removes, was not
  reproduced in simulation;
- mutants: the draws left nine survivors, all within sign-off's bars (engine 26 of 30,
  top 30 of 30), the same as in release 1.1. Two have better tests at a module's ports, a
  tenth is caught by the `spare_bank` run in sign-off's own draw, the two store read
  enables are proved to change no port of the engine (`make mutant-proofs`, with every
  memory write and address compared), and five are argued and simulated but not proved:
  `job_take` in engine 3's burst bank (`make mutant-trace`), the solver's row registers 20
  and 14, whose only difference is the solver's weight port while weight_valid is 0 (`make
  mutant-trace-survivors`), the estimator's write walker tap without reset, and `walks_left`
  toggling in engine 2. The equalizer's sample read enable stuck at 1 is caught at its own
  ports but not proved at the engine's. See the verification plan, Mutants;
- the solver in the store takes 1,247 cycles at any lane count, so 9 and 10 lanes would not
  meet their burst budgets; the engine uses 7;
- power: sign-off and the router read the flip-flops' clock-pin power 11 mW an engine apart
  at typical, and no circuit simulation settles which is right; sign-off's figure is the
  release's. `make power-corners`, the router's corner power, fails its own comparison with
  sign-off on the kit's Liberty (switching power 4.6% lower, since it takes the pins'
  nominal capacitance where sign-off takes their ranges), so it is a listed miss and no
  longer a step of `make signoff`. The block draws 270.47 mW at the fast corner, above the
  262.4 mW that the release's goal allows at typical. Peak current and dynamic drop are not
  computed;
- the layout uses the flow platform's technology LEF for the kit's TopVia1 rule; the five
  rules that differ from the kit's are listed in doc/kit_views.rst and none binds the layout;
- the sky130 timing is estimated without layout; the other known weaknesses are listed in the
  integration notes.

## Using it

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
the model's tests, sign-off's lock, design, bench, coverage and mutants checks at both levels,
sign-off's lock, design and bench checks of release 1.3's top on the patched copy, the force
check of ENGINE_STATUS on the patched RTL,
the engine from synthesis to placement with its floorplan and scan checks, equivalence of the
placed engine with the RTL, sign-off's early checks of both levels, and the faulty-input
cases of the project's own checks, and the unit benches.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, with a pass and fail count |
| `make signoff` | the engine, release 1.2's top and the ECO's top to GDS, the whole sign-off run of each, sign-off's power and drop at three corners, the project's own checks, the hand-off views, the sky130 reference and the unit benches; verdicts in runs/verdicts.txt (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make release` | sign-off's release bars at every level, then the hand-off views from the ECO's top |
| `make eco-source eco-synth eco-top eco-top-gds` | the patched copy of rtl/ and tb/, its top resynthesized, and the ECO on release 1.2's routed top with its GDS |
| `make eco-status-rtl eco-status-netlist eco-mutants` | ENGINE_STATUS with stray words forced into each engine, on the patched RTL and on the ECO's netlist, and the mutants of the ECO's lines |
| `make handoff handoff-check` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of both levels into build/handoff, and their read-back checks |
| `make sky130-reference` | the buffered sky130 netlist with its timing report and the identity run, into build/handoff/sky130 |
| `make engine-final engine-gds top-final top-gds` | both levels through clock tree, routing, finish and GDS |
| `make floorplan-check scan-shift` | floorplan targets and the shift simulation through every chain |
| `make checks` | the project's own checks (four-state, flat timing, power grid, sky130 slack, netlist identity, mutant proofs, unit benches, mutant trace, strict antennas) |
| `make unit-benches mutant-proofs mutant-trace` | the unit benches of the store wrapper, the burst bank, the solver and the equalizer, the proofs that surviving mutants change no port of their level, and the burst bank's survivor compared with the RTL at the top's ports |
| `make signoff-power signoff-power-check` | sign-off's power and drop of both levels at the slow, typical and fast corners, with the rail currents, and the project's stacked drop and current check at typical and at the corner of highest power |
| `make power-corners` | the router's power of both levels at the three corners, a cross-check of sign-off's (fails on release 1.2, see Open) |
| `make worst-endpoints` | the ten worst setup and hold endpoints of each level from sign-off's timing rows |
| `make engine-outline synth-engine-units` | the engine's outline derived from its netlist, and its count by unit with the hierarchy kept |
| `make layout-pictures` | pictures of both levels, placed and routed, into doc/images |
| `python3 model/scenarios.py` | regenerates the bench vectors in tests/cases |
| `python3 model/solver_schedule.py`, `python3 model/solver_cases.py` | the solver's cycle-level schedule on the store, and the solver unit bench's cases in tests/cases/solver |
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
| doc/kit_views.rst | the Liberty, LEF, GDS and extraction rules that each step reads, and what differs between the kit's views and the flow platform's copies |
| doc/integration.rst | outline, pins, keep-out, power, clocks, resets, scan, views and known weaknesses for the chip team |
| runs/ | the run table and a record of each run that decided something |
