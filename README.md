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

**Release 1.5, at commit 24b0cf3. Not signed off: one listed miss.** Release 1.5 mends
three faults of release 1.4's RTL and rebuilds both levels by a new run. The AHB-Lite slave
now refuses CONTROL_COMMIT and CONTROL_SNAPSHOT, and STATUS.tables_ready reads 0, from the
moment core_rst_n is asserted, however short the reset: a commit in the first cycle after a
four-cycle reset got OKAY and was then dropped. The core no longer numbers slots, which
drifted from the strobes after empty slots and after a core reset and then split slots.
The ingress port judges each burst's first word at the pins, a commit switches banks only
at a burst that begins a slot of its strobe or later, and the interface states the
neighbor's rules, the inputs that cannot be resolved and the core reset outcomes
(*Slots and commits*). The engine's RTL, the floorplans, pins and die are release 1.4's
(run record *Release 1.5*). One `make signoff` run from a clean checkout at commit 24b0cf3
with an empty build folder built both levels to GDS and ran every check (runs/verdicts.txt).
The top passes every sign-off check but levels, and the engine every check but its main
mutant draw, which catches 25 of 30 against the bar of 26, as in release 1.4. Two of its
survivors change only the memories' pins: the project's schedule monitors, bound to the
macros and gate cells, catch both, but sign-off's bench may not bind into the design and its
own analysis of such mutants stops at its time limit, so the row stands in signoff/pending
as a limit of the command, and the engine's run is SIGNOFF OPEN, the top's with it. `make
release` therefore stops at the engine's release bars. The commits after 24b0cf3 change
documents and run records only.

Release 1.4, at commit cef735a, was not signed off for the same mutant row.
Release 1.3, at commit 44ad14e, release 1.2, at commit 8cc7b14, release 1.1, at commit
f98e06e, and release 1.0, at commit 98c9b6d, were signed off. Each is rebuilt from its own
commit with `git checkout` and `make signoff` in an empty build folder. Release 1.3 was a
functional ECO on release 1.2's routed top, whose RTL and bench changes stood as patches in
eco/ at that commit, and `make signoff` there builds 1.2's top and the ECO's top. Release 1.2
moved sign-off to the kit's own Liberty (revision 0.1.4), and 1.1 and 1.0 were signed off on
the flow platform's older copy.

## Targets and results

Release 1.5's figures are from the `make signoff` run at commit 24b0cf3 (runs/verdicts.txt
and runs/signoff.csv) and release 1.4's from its run at cef735a, unless a row names another
run. The figures of earlier releases are in their own commits' READMEs and run records.

| Target | Specification | Release 1.5 | Release 1.4 | |
|---|---|---|---|---|
| core_clk at slow_1p08V_125C | 7.142 ns; release goal +0.10 ns at both levels | setup slack +0.206 ns (engine), +0.859 ns (top) | +0.206 ns, +0.815 ns | met |
| Hold (50 ps, slow and fast) | no negative slack | +0.118 ns (engine), +0.119 ns (top) | +0.118, +0.111 ns | met |
| Power on the workload, typical | release goals 40.0 mW an engine, 180.0 mW the block | 28.15 mW an engine, 132.04 mW the block | 28.15 mW, 132.60 mW | met |
| Power at slow and fast | release goal 262.4 mW at fast | 109.24 and 163.02 mW | 109.69 and 163.70 mW | met |
| Kit views in sign-off | one revision | the kit's Liberty 0.1.4 at all three corners | the same | met |
| DRC and LVS | clean, no waiver | engine: DRC with the kit's extra rules and LVS pass; top: DRC with the rule set of a release and LVS pass | the same | met |
| Burst time at 7 lanes | at most 6,200 cycles | 5,658 | 5,658 | met |
| MAC lanes | 7 to 10 | 7 | 7 | chosen |
| Engine cells | at most 120,000; release goal at most 48,000 | 45,429 synthesized (sign-off's count, without the memories), unchanged | 45,429 | met |
| Top cells | 11,000 estimated, at most 22,000 | 15,930 synthesized | 15,936 | met |
| Engine utilization at start | 53% | 53.00% (project's floorplan check) | 53.00% | met |
| Outline | 1.5:1; release goal at most 11,800,000 um2 | 3,866.40 x 2,577.60 um (9,966,033 um2), as frozen; engine 1,583.52 x 1,190.70 um | the same | met |
| Channel between engines | at most 25 um | 10.08 um | 10.08 um | met |
| Keep-out | no cells, no routing below TopMetal1 | clean | clean | met |
| Bench runs, coverage | all pass, 90% lines and branches | 12 of 12 on the RTL and both levels' netlists; lines 99.4% (engine), 99.6% (top) | 11 of 11; 99.3%, 99.5% | met |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20; engine 25 of 30 and 20 of 20 | top 28 of 30 and 18 of 20; engine 25 of 30 and 20 of 20 | engine missed, listed as a limit of the command |
| Gate simulation | every run from random and all-ones starts | passes at both levels | passes | met |
| Flat timing, top with four engines | no negative slack; release goal +0.10 ns setup | setup +0.205 ns at slow, hold +0.115 ns at fast | +0.205, +0.103 ns | met |
| Static IR drop, sign-off, typical | 1% per level | engine 0.019%, top 0.113% | engine 0.019%, top 0.098% | met |
| Static IR drop, stacked, and current density | 2% in all; the LEF's DC limits | typical 0.106% (VDD), 0.099% (VSS), worst grid segment at 13.4% of its limit; fast 0.108%, 0.101%, 14.9% | typical 0.107%, 0.099%, 13.4%; fast 0.109%, 0.101%, 15.1% | met |
| sky130 reference at 85 MHz, ss_100C_1v60 | no negative setup slack | setup +1.123 ns; removal +0.107 ns | +1.139 ns; +0.096 ns | met |
| Identical soft-decision streams | sky130 and IHP netlists | equal over the workload (3,248 words) | equal | met |
| Recovery at 25 dB SNR, partner 4 dB below | 0.5% and 2% | the same RTL arithmetic | 0.00% (stronger), 0.99% (weaker), model | met |
| ENGINE_STATUS at 0x060, ID version 2 | the register reads each engine's flag through the snapshot | every engine's flag alone, on the RTL and the top's netlist (project's force check) | the same | met |
| Clock gates | every gate open only in its unit's phases, checked | the plan's edge counts in every burst of the workload (project's edge monitor), and every memory access as the access table says on the RTL and the engine's netlists (project's schedule monitors) | the same | met |
| One table version a slot | every burst of one slot on one version, however late | the bank changes only where a slot begins; the `slots` run (core reset mid-slot, 3 and 150 empty slots) passes, and fails on release 1.4 | split after a core reset or empty slots | met, with the listed unresolved inputs |
| No transfer accepted while the core is in reset | ERROR from the moment core_rst_n is asserted | 300 four-cycle pulses across the hclk phase (unit bench `core_pulse_tb`) | OKAY in the first address phases | met |

The engine's planned size was corrected from the first synthesis at seven lanes: 18,000
cells were planned and about 60,000 came out, so the specification's ceiling is 120,000.
Release 1.4 brings the engine to 45,429 cells, and the whole design to about 198,000 cells
against the 83,000 of the first plan. Nothing was padded or cut. A synthesis that keeps the
hierarchy (`make synth-engine-units`) gives the count by unit (the specification, section
*Levels*):

| Unit | 1.1 | 1.4 | Contents in 1.4 |
|---|---|---|---|
| solver | 11,557 | 11,398 | controller, 21 row registers, the pipeline on the store, reciprocal square root 1,325 |
| estimator | 11,287 | 11,210 | lane configuration walkers, sample window, edge register, write-back |
| equalizer | 11,468 | 11,322 | filter control and soft output 6,867, Viterbi detector 3,120, traceback 1,335 |
| mac_array | 8,492 | 6,899 | seven 12 x 12 multipliers with 32-bit accumulators, behind 15 gates |
| canceller | 2,902 | 2,901 | taps, decisions, cancellation pipeline |
| burst_bank, engine_control, memory and clock gate wrappers | 1,057 | 1,119 | the sequencer with its four clock enables |
| vamos_engine itself | 1,247 | 1,196 | port registers and glue |
| total | 48,010 | 46,045 | 45,429 in the flow's flat synthesis |

The engine holds 4 SRAMs and the die 18. Power at each corner, each rail's current and the
drop at each corner are in the integration notes (`make signoff-power`, sign-off's own power
check at each corner), and power by unit in the run record (`make power-units`).

![Routed engine: burst stores along the south edge, the residual store on the west, the coefficient store on the east](doc/images/vamos_engine_final.png)

## Status

Closed at this commit: the bus side's refusal of core-side requests from the moment
core_rst_n is asserted, with the unit bench `core_pulse_tb` that fails on release 1.4's
slave; the slot rules judged at the ingress pins, with the bank changed only where a slot
begins, the bench run `slots` that fails on release 1.4's RTL, and two readings of the rules
before sign-off (doc/design_review.rst, Review of the slot rules); the interface's corrections
of tables_ready after hresetn, snapshot requests after hresetn, BURSTS_PADDED,
WORDS_MISMATCHED, BURST_CYCLES_MAX, the recovery after hresetn and its bound, the order of a
strobe and a first word, the commit window's clocks, the recovery request's timing and the
slave's idle response, and the plan's strobe load of 30 fF; the engine's outline at 53% from
the gated netlist (doc/floorplan.rst); the schedule monitors, which judge every engine's
memory accesses and gated edges per burst against the plan's access table (plan, *Memory
accesses*) and edge table on the RTL and on the engine's netlists; the eight clock gate
test-enable mutants caught by the scan shift simulation;
release 1.4's clock gating, with its plan (doc/plan.rst, Clock gating) reviewed before
sign-off (doc/design_review.rst, Review of the power recovery); the power goals in sign-off's
configurations at both levels and corners, all met; release 1.3's ENGINE_STATUS in rtl/ and
tb/, with the ECO stage retired and the force check on the RTL and the top's netlist; the
gate checks (assertions, the gated edge monitor, 94 mutants of the new lines), the gate
placement beside its registers and the clock groups report, the router's power after
placement and after the tree, the power tables by unit and the memory access count; the
specification, model, RTL of both levels, the locked testbench and unit benches,
constraints, synthesis of both kits, floorplan, power grid, scan, placement, clock tree,
routing and GDS of both levels, whole sign-off runs of both levels on the kit's Liberty, the
project's own checks, the hand-off views and their checks, sign-off's power, currents and
drop at three corners, and the integration notes.

Open:

- the slot rules rest on the neighbor's rules in the interface (*Slots and commits*). The
  inputs listed there as unresolved (a slot after empty slots that shows no start, slots
  pushed past strobes by long egress backpressure) give a commit one slot late or early but
  never split a slot. A core reset can split one: between a commit's acknowledge and its
  switch the recovery reloads the new tables, and the first burst after the reset may be a
  late one of the cut slot and take a commit of the first strobe. After hresetn a core reset
  reloads empty tables (design review findings 43 and 44). The bench cannot put a strobe
  inside a core reset, and the model does not see bursts that wait for an engine;
- the slave's core-running flag is cleared by the raw core_rst_n and feeds the address
  decode, so a fall within a setup window of an hclk edge can upset that edge's response, as
  any asynchronous assertion can; sign-off's crossing check passes the structure. In shift
  mode core_rst_n is held by case analysis, so its paths through the scan_en bypass are not
  timed there. The top's new mutant survivor 20 (the flag's first stage never reset) is
  argued to change no port, not proved;
- sign-off's engine mutant draw catches 25 of 30 against 26 (signoff/pending, a limit of the
  command), again with the same draw at this tree. Survivors 6 and 12, the coefficient
  store's and burst store 0's read enables stuck at 1, change only the memories' pins. The
  project's schedule monitors catch both (`make schedule-monitors-fails`) and `make
  mutant-proofs` shows that neither changes a port, but sign-off's bench may not bind a
  monitor into the design (its design check `bench/inside` failed on each bind) and its own
  analysis of such mutants stops at its 20 s CPU limit, so no run of sign-off sees them.
  Survivor 28, the estimator's mode bit swapped, leaves every top output equal over 72 runs
  (`make mutant-trace-survivors`) and is argued, not proved. The engine's whole run is
  SIGNOFF OPEN, the top's levels check with it, and `make release` stops;
- the schedule monitors stand beside sign-off's bench, not in it, and sign-off's gate
  simulation writes kit cells as logic, so in its runs a gate held open is seen by no check;
  the project runs the monitors on the RTL, on the engine's synthesized and final netlists
  and from a random start, and the top's draw still leaves two such survivors. 92 of the 94
  gate mutants are caught, the eight test enables tied to 0 by the scan shift simulation of
  the placed engine, the tap read gate's only from a random register state with chain 0
  filled with ones, and two redundant tap read terms are listed, argued and not proved;
- the engine at 53% draws 1.39 mW more than release 1.4's first run at 8f70cac (28.15
  against 26.76 mW at typical), 1.35 mW of it in its clock tree, and the cause was not traced;
- the clock groups report puts the largest gated group 52 ps after the ungated registers'
  mean arrival (116 ps at 8f70cac), within the tree's skew bound of 150 ps;
- the mutant survivors of release 1.3 stand (see the verification plan, Mutants), and the
  second capture of release 1.2's snapshot handshake was not reproduced in simulation;
- the solver in the store takes 1,247 cycles at any lane count, so 9 and 10 lanes would not
  meet their burst budgets; the engine uses 7;
- power: sign-off and the router read the flip-flops' clock-pin power differently, and no
  circuit simulation settles which is right; sign-off's figure is the release's. `make
  power-corners`, the router's corner power, fails its own comparison with sign-off on the
  kit's Liberty (switching power 4.6% lower in release 1.2), so it is a listed miss and not a
  step of `make signoff`. Peak current, dynamic drop, glitch power and power in scan shift
  are not computed;
- the layout uses the flow platform's technology LEF for the kit's TopVia1 rule; the five
  rules that differ from the kit's are listed in doc/kit_views.rst and none binds the layout;
- the sky130 timing is estimated without layout; the other known weaknesses are listed in the
  integration notes.

## Using it

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
the model's tests, sign-off's lock, design, bench, coverage and mutants checks at both levels,
the engine from synthesis to placement with its floorplan and scan checks, equivalence of the
placed engine with the RTL, sign-off's early checks of both levels, the unit benches, the
force check of ENGINE_STATUS on the RTL, the gated edge monitor, the schedule monitors on the
RTL, and the faulty-input cases of the project's own checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps, with a pass and fail count |
| `make signoff` | both levels to GDS, the whole sign-off run of each, sign-off's power and drop at three corners, the project's own checks, the hand-off views, the sky130 reference and the unit benches; verdicts in runs/verdicts.txt (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make release` | sign-off's release bars at every level, then the hand-off views |
| `make status-rtl status-netlist status-mutants` | ENGINE_STATUS with stray words forced into each engine, on the RTL and on the top's netlist, and the mutants of release 1.3's lines |
| `make gated-edges clock-gate-mutants` | every gated clock's edges against its enable's source, with the counts a burst, and the mutants of release 1.4's enable and gate lines |
| `make schedule-monitors schedule-monitors-netlist` | every engine's memory accesses and gated edges per burst against the access and edge tables, on the RTL and with the engine's synthesized and final netlists; `schedule-monitors-fails` gives the fault cases |
| `make clock-groups stage-power` | clock arrival by gated group with the gates' enable timing, and the router's power of the engine after placement and after the tree |
| `make power-units memory-access` | power by unit and cell class from sign-off's instance tables, and every memory's accesses on the workload |
| `make handoff handoff-check` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of both levels into build/handoff, and their read-back checks |
| `make sky130-reference` | the buffered sky130 netlist with its timing report and the identity run, into build/handoff/sky130 |
| `make engine-final engine-gds top-final top-gds` | both levels through clock tree, routing, finish and GDS |
| `make floorplan-check scan-shift` | floorplan targets and the shift simulation through every chain |
| `make checks` | the project's own checks (four-state, flat timing, power grid, sky130 slack, netlist identity, mutant proofs, unit benches, mutant trace, strict antennas) |
| `make unit-benches mutant-proofs mutant-trace` | the unit benches of the store wrapper, the burst bank, the solver, the equalizer and the slave after a short core reset, the proofs that surviving mutants change no port of their level, and the burst bank's survivor compared with the RTL at the top's ports |
| `make signoff-power signoff-power-check` | sign-off's power and drop of both levels at the slow, typical and fast corners, with the rail currents, and the project's stacked drop and current check at typical and at the corner of highest power |
| `make power-corners` | the router's power of both levels at the three corners, a cross-check of sign-off's (a listed miss, see Open) |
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
