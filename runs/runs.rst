Runs
====

One row per run that decided something. Slacks are at slow_1p08V_125C in func unless
stated; hold before the clock tree is with ideal clocks. Each run has a record beside this
file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - First synthesis, 7 lanes
     - vamos_engine
     - synthesis
     - +0.10 (estimate)
     - 
     - 
     - 
     - 
     - 1,289,035
   * - First synthesis, 8 lanes
     - vamos_engine
     - synthesis
     - +0.04 (estimate)
     - 
     - 
     - 
     - 
     - 1,338,143
   * - First synthesis, 10 lanes
     - vamos_engine
     - synthesis
     - +0.10 (estimate)
     - 
     - 
     - 
     - 
     - 1,438,811
   * - First placement
     - vamos_engine
     - placement
     - -0.222
     - 
     - 
     - 0.098
     - 
     - 1,289,380
   * - First placement
     - vamos_canceller
     - placement
     - -0.594
     - 
     - -0.534
     - 
     - 
     - 
   * - Trial netlist, both levels placed
     - vamos_engine
     - placement
     - +0.018
     - 0
     - -0.465
     - 0.0996
     - 
     - 1,341,112
   * - Trial netlist, both levels placed
     - vamos_canceller
     - placement
     - +0.962
     - 0
     - -0.550
     - 0.0986
     - 
     - 6,800,336 (engines at their outline)
   * - First route and sign-off
     - vamos_engine
     - routed, GDS, whole sign-off
     - +0.468
     - 0
     - +0.173 / +0.076
     - 0
     - 0
     - 1,294,000 cells, 2,555,000 die
   * - First route and sign-off
     - vamos_canceller
     - routed, GDS, sign-off without DRC
     - +0.401
     - 0
     - +0.204 / +0.067
     - 0
     - 0
     - 
   * - All-ones start and freeze
     - vamos_engine
     - routed, GDS, whole sign-off (open on size)
     - +0.516 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,294,000 cells, 2,555,000 die
   * - make signoff at e79ea4d
     - vamos_engine
     - routed, GDS, whole sign-off (open on size)
     - +0.516 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0
     - 1,294,000 cells, 2,555,000 die
   * - make signoff at e79ea4d
     - vamos_canceller
     - routed, GDS, whole sign-off (open on levels)
     - +0.771 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 530,000 cells, 13,414,000 die
   * - sky130 reference as synthesized (ss_100C_1v60, 85 MHz)
     - vamos_canceller, sky130
     - synthesis
     - +1.515 (recovery -415.199)
     - -2,797,238.5 (recovery)
     - +0.162 (removal -0.323)
     - 
     - 
     - 
   * - sky130 reference with buffer trees (ss_100C_1v60, 85 MHz)
     - vamos_canceller, sky130
     - synthesis, buffer trees unplaced
     - +1.515 (recovery +5.971)
     - 0
     - +0.162 (removal +0.096)
     - 
     - 
     - 7,899,000 cells and macros
   * - Covariance window, closure run (2f56745)
     - vamos_engine
     - routed, GDS, whole sign-off, PASS
     - +0.582 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 1,284,100 cells, 2,554,900 die
   * - Covariance window, closure run (dac82f5)
     - vamos_canceller
     - routed, GDS, whole sign-off (failed only on a stale pending row)
     - +0.978 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0
     - 526,890 cells, 13,414,000 die
   * - make signoff at cef1011
     - vamos_engine
     - routed, GDS, whole sign-off, PASS
     - +0.582 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 1,284,100 cells, 2,554,900 die
   * - make signoff at cef1011
     - vamos_canceller
     - routed, GDS, whole sign-off, PASS (flat-timing script failed before its fix)
     - +0.978 (sign-off), +0.368 flat
     - 0
     - +0.058 (sign-off), +0.040 flat at fast after the fix
     - 0
     - 0
     - 526,890 cells, 13,414,000 die
   * - Release 1.0 at aa0da36
     - both levels
     - sign-off --release, PASS at both
     - +0.582 and +0.978
     - 0
     - +0.077 and +0.058
     - 0
     - 0
     - as above
   * - make signoff at 98c9b6d
     - both levels
     - routed, GDS, whole sign-off, PASS at both, every project check passed
     - +0.582 and +0.978 (sign-off), +0.368 flat
     - 0
     - +0.077 and +0.058 (sign-off), +0.040 flat at fast
     - 0
     - 0
     - as above
   * - Release 1.0 at 98c9b6d
     - both levels
     - sign-off --release, PASS at both
     - +0.582 and +0.978
     - 0
     - +0.077 and +0.058
     - 0
     - 0
     - as above
   * - Mutant proofs at 81a162a
     - vamos_engine
     - burst store 0's survivor proved at the engine's ports, no layout run
     - 
     - 
     - 
     - 
     - 
     - 
   * - Mutant trace at 42c3b2a
     - vamos_canceller
     - engine 3's burst bank survivor traced at the top's ports in 72 RTL runs, no layout run
     - 
     - 
     - 
     - 
     - 
     - 
   * - Synthesis with the solver in the coefficient store at 95352ca
     - vamos_engine
     - synthesis
     - +0.07 (estimate)
     - 
     - 
     - 
     - 
     - 1,002,138
   * - make signoff at 6c057e0 and f98e06e (release 1.1)
     - vamos_engine
     - GDS, SIGNOFF PASS
     - +0.205
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,142,390
   * - make signoff at 6c057e0 and f98e06e (release 1.1)
     - vamos_canceller
     - GDS, SIGNOFF PASS
     - +0.904
     - 0.000
     - +0.111
     - 0
     - 0
     - 8,378,540
   * - Release 1.1 timed on the kit's Liberty at f98e06e's layout
     - vamos_engine
     - GDS, sign-off's timing check
     - +0.019
     - 0.000
     - +0.041
     - 0
     - 0
     - 1,142,390
   * - Release 1.1 timed on the kit's Liberty at f98e06e's layout
     - vamos_canceller
     - GDS, sign-off's timing check
     - +0.885
     - 0.000
     - +0.087
     - 0
     - 0
     - 8,378,540
   * - make signoff at 8cc7b14 (release 1.2, kit's Liberty)
     - vamos_engine
     - GDS, SIGNOFF PASS
     - +0.239
     - 0.000
     - +0.127
     - 0
     - 0
     - 1,169,176
   * - make signoff at 8cc7b14 (release 1.2, kit's Liberty)
     - vamos_canceller
     - GDS, SIGNOFF PASS
     - +0.943
     - 0.000
     - +0.124
     - 0
     - 0
     - 8,375,740
   * - ENGINE_STATUS ECO on 1.2's final top, working build (release 1.3)
     - vamos_canceller-eco
     - ECO stage, routed
     - +0.911 (flow)
     - 0.000
     - +0.124 (flow)
     - 588 at the adjusted capacity, as in 1.2's route
     - 0
     - 8,376,582
   * - make signoff at 44ad14e (release 1.3)
     - vamos_canceller-eco
     - GDS, SIGNOFF PASS
     - +0.944
     - 0.000
     - +0.124
     - as above
     - 0
     - 8,376,582
   * - First gated engine at 3a07310, working build (release 1.4)
     - vamos_engine
     - routed, flow's figures
     - +0.204 (flow)
     - 0.000
     - +0.125 (flow)
     - 0 (1,102 at the adjusted capacity)
     - 0
     - 
   * - make signoff at 0ce6d0d, gates placed (release 1.4)
     - vamos_engine
     - GDS, SIGNOFF FAIL (mutants 25 of 30)
     - +0.211
     - 0.000
     - +0.052
     - 0 (1,050 at the adjusted capacity)
     - 0
     - 1,157,421
   * - make signoff at 0ce6d0d (release 1.4)
     - vamos_canceller
     - GDS, SIGNOFF FAIL (levels)
     - +0.920
     - 0.000
     - +0.126
     - 0 (810 at the adjusted capacity)
     - 0
     - 8,385,146
   * - make signoff at 172ac8f, top pins as in 1.3 (release 1.4)
     - vamos_canceller
     - GDS, SIGNOFF FAIL (gate simulation from a random start, an assertion)
     - +0.847
     - 0.000
     - +0.116
     - 0 (165 at the adjusted capacity)
     - 0
     - 8,381,619
   * - make signoff at 8f70cac (release 1.4)
     - vamos_engine
     - GDS, SIGNOFF OPEN (mutants 25 of 30, pending)
     - +0.211
     - 0.000
     - +0.052
     - 0 (1,050 at the adjusted capacity)
     - 0
     - 1,157,421
   * - make signoff at 8f70cac (release 1.4)
     - vamos_canceller
     - GDS, SIGNOFF OPEN (levels, pending)
     - +0.847
     - 0.000
     - +0.116
     - as above
     - 0
     - 8,381,619
   * - make signoff at cef735a, engine outline at 53% (release 1.4)
     - vamos_engine
     - GDS, SIGNOFF OPEN (mutants 25 of 30, pending)
     - +0.206
     - 0.000
     - +0.118
     - 0 (1,591 at the adjusted capacity)
     - 0
     - 1,168,918
   * - make signoff at cef735a, engine outline at 53% (release 1.4)
     - vamos_canceller
     - GDS, SIGNOFF OPEN (levels, pending)
     - +0.815
     - 0.000
     - +0.111
     - 0 (121 at the adjusted capacity)
     - 0
     - 8,275,442
   * - make signoff at 24b0cf3, slot rules at the pins (release 1.5)
     - vamos_engine
     - GDS, SIGNOFF OPEN (mutants 25 of 30, pending)
     - +0.206
     - 0.000
     - +0.118
     - 0 (1,591 at the adjusted capacity)
     - 0
     - 1,168,918
   * - make signoff at 24b0cf3, slot rules at the pins (release 1.5)
     - vamos_canceller
     - GDS, SIGNOFF OPEN (levels, pending)
     - +0.859
     - 0.000
     - +0.119
     - 0 (541 at the adjusted capacity)
     - 0
     - 8,275,748
