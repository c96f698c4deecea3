`timescale 1ns/1ps

// Gated clock edges of one engine against their enable sources, counted per burst
module gated_edge_engine #(
  parameter int ENGINE = 0,
  parameter int LANES = 7,
  parameter int BURSTS = 64
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input int unsigned      bench_cycle,
  input logic [3:0]       state,
  input logic             status_busy,

  // gated clocks
  input logic             estimator_clock,
  input logic             solver_clock,
  input logic             equalizer_clock,
  input logic             canceller_clock,
  input logic             tap_read_clock,
  input logic             chain_clock,
  input logic [LANES-1:0] product_clock,
  input logic [LANES-1:0] accumulator_clock,

  // enable sources
  input logic [LANES-1:0] operand_valid,
  input logic [LANES-1:0] product_valid,
  input logic             capture,
  input logic             shift,
  input logic             tap_load,
  input logic             tap_reading,
  input logic             coefficient_read,
  input logic [1:0]       tap_arrival
);

  localparam int UNITS = 4;
  localparam int CANCELLER = 3;
  localparam int TAP_READ = 4;
  localparam int CHAIN = 5;
  localparam int PRODUCT = 6;
  localparam int ACCUMULATOR = PRODUCT + LANES;
  localparam int GATES = ACCUMULATOR + LANES;
  localparam int KINDS = 4;
  localparam int SHOWN = 5;

  // engine_control's state codes, one phase a unit in the order of the gates
  localparam logic [3:0] STATE_FINISH = 4'd5;
  localparam logic [3:0] UNIT_PHASE [UNITS] = '{4'd1, 4'd2, 4'd3, 4'd4};

  // A unit's gate passes the edge that ends a cycle of its phase and the four edges after it.
  // The windows come from engine_control's state and not from its enable registers, so that a
  // gate held open anywhere between the sequencer and the gate's pin shows as an edge outside
  // its window. The tail is written here and not taken from engine_control, so that a changed
  // tail there shows as missing edges.
  localparam int UNIT_TAIL = 4;

  // The enables are set while rst_n is low and the first cycle with rst_n high acts as a
  // phase cycle of every unit (engine_control's reset_cycle), so a gate stays open for five
  // cycles after the release.
  localparam int RESET_TAIL = UNIT_TAIL + 1;
  localparam int AGE_LIMIT = 15;

  // fault kinds
  localparam int OUTSIDE = 0;
  localparam int MISSING = 1;
  localparam int BETWEEN = 2;
  localparam int UNKNOWN = 3;
  localparam string KIND_TEXT [KINDS] = '{"gated edge outside its allowed cycles",
                                          "no gated edge in an allowed cycle",
                                          "gated edge between clock edges",
                                          "unknown gated clock or enable source"};

  function automatic string gate_name(input int gate);
    case (gate)
      0: return "estimator";
      1: return "solver";
      2: return "equalizer";
      3: return "canceller";
      TAP_READ: return "tap_read";
      CHAIN: return "chain";
      default: begin
        if (gate < ACCUMULATOR) begin
          return $sformatf("product_%0d", gate - PRODUCT);
        end
        return $sformatf("accumulator_%0d", gate - ACCUMULATOR);
      end
    endcase
  endfunction

  wire [GATES-1:0] gated = {accumulator_clock, product_clock, chain_clock, tap_read_clock,
                            canceller_clock, equalizer_clock, solver_clock, estimator_clock};

  // edges of each gated clock since the last judged cycle
  realtime edge_time [GATES];
  int      window_edges [GATES];
  int      unknown_levels [GATES];
  logic    armed = 1'b0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      edge_time[gate] = -1.0;
      window_edges[gate] = 0;
      unknown_levels[gate] = 0;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_edge
    always @(gated[gate]) begin
      if (gated[gate] === 1'b1) begin
        edge_time[gate] = $realtime;
        window_edges[gate]++;
      end else if (gated[gate] !== 1'b0 && armed) begin
        unknown_levels[gate]++;
      end
    end
  end

  // cycle samples, taken at the edge that ends the cycle before any register moves
  realtime              clock_time = -1.0;
  logic                 sampled = 1'b0;
  int unsigned          sample_cycle;
  logic                 sample_rst_n;
  logic                 sample_scan_en;
  logic [3:0]           sample_state;
  logic                 sample_busy;
  logic [GATES-1:0]     sample_source;

  always @(posedge clk) begin
    clock_time = $realtime;
    sample_cycle = bench_cycle;
    sample_rst_n = rst_n;
    sample_scan_en = scan_en;
    sample_state = state;
    sample_busy = status_busy;
    sample_source[TAP_READ] = tap_load || tap_reading || coefficient_read || (tap_arrival != 2'd0);
    sample_source[CHAIN] = capture || shift;
    for (int lane = 0; lane < LANES; lane++) begin
      sample_source[PRODUCT + lane] = operand_valid[lane];
      sample_source[ACCUMULATOR + lane] = product_valid[lane];
    end
    sampled = 1'b1;
  end

  // bursts
  int   burst = -1;
  int   bursts = 0;
  logic busy_before = 1'b0;
  int   cycle_index = 0;
  int   burst_first [BURSTS];
  int   burst_finish [BURSTS];
  logic burst_complete [BURSTS];
  int   closing_burst = -1;
  int   closing_index = 0;
  int   counts [BURSTS][GATES];
  int   unassigned [GATES];

  // windows
  int   phase_age [UNITS];
  int   phase_burst [UNITS];
  int   reset_age = AGE_LIMIT;

  // faults
  int   faults [GATES][KINDS];
  int   scan_cycles = 0;

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      phase_age[unit] = AGE_LIMIT;
      phase_burst[unit] = -1;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      unassigned[gate] = 0;
      for (int kind = 0; kind < KINDS; kind++) begin
        faults[gate][kind] = 0;
      end
    end
    for (int index = 0; index < BURSTS; index++) begin
      burst_complete[index] = 1'b0;
      for (int gate = 0; gate < GATES; gate++) begin
        counts[index][gate] = 0;
      end
    end
  end

  function automatic int older(input int age);
    return (age >= AGE_LIMIT) ? AGE_LIMIT : age + 1;
  endfunction

  task automatic fault(input int gate, input int kind);
    faults[gate][kind]++;
    if (faults[gate][kind] <= SHOWN) begin
      $display("EDGES ERROR engine %0d %s cycle %0d: %s", ENGINE, gate_name(gate), sample_cycle,
               KIND_TEXT[kind]);
    end
  endtask

  // The cycle that the last clock edge ended is judged at the falling edge after it, once
  // every gated edge of that instant has been seen.
  always @(negedge clk) begin
    logic              in_reset;
    logic [GATES-1:0]  allowed;
    logic [GATES-1:0]  passed;
    logic [UNITS-1:0]  in_phase;

    if (sampled) begin
      in_reset = (sample_rst_n !== 1'b1);
      if (sample_rst_n === 1'b0) begin
        armed = 1'b1;
      end

      // bursts open at status_busy's rise and close four cycles after FINISH
      if (in_reset) begin
        reset_age = 0;
        burst = -1;
        closing_burst = -1;
      end else begin
        reset_age = older(reset_age);
        if (sample_busy === 1'b1 && busy_before !== 1'b1) begin
          if (bursts < BURSTS) begin
            burst = bursts;
            burst_first[burst] = sample_cycle;
          end else begin
            burst = -1;
          end
          bursts++;
        end
        if (sample_state == STATE_FINISH && burst >= 0) begin
          burst_finish[burst] = sample_cycle;
          closing_burst = burst;
          closing_index = cycle_index;
        end
      end
      busy_before = in_reset ? 1'b0 : sample_busy;
      if (closing_burst >= 0 && cycle_index - closing_index >= UNIT_TAIL) begin
        burst_complete[closing_burst] = 1'b1;
        closing_burst = -1;
      end

      // unit windows
      for (int unit = 0; unit < UNITS; unit++) begin
        in_phase[unit] = !in_reset && (sample_state == UNIT_PHASE[unit]);
        if (in_phase[unit]) begin
          phase_age[unit] = 0;
          phase_burst[unit] = burst;
        end else begin
          phase_age[unit] = older(phase_age[unit]);
        end
        allowed[unit] = (phase_age[unit] <= UNIT_TAIL) || (reset_age <= RESET_TAIL);
      end

      // The tap read also opens for the tap load, which comes while the canceller is closed.
      allowed[TAP_READ] = allowed[CANCELLER] || sample_source[TAP_READ];
      allowed[CHAIN] = sample_source[CHAIN];
      for (int gate = PRODUCT; gate < GATES; gate++) begin
        allowed[gate] = sample_source[gate];
      end

      for (int gate = 0; gate < GATES; gate++) begin
        passed[gate] = (window_edges[gate] > 0) && (edge_time[gate] == clock_time);
        if (armed) begin
          if (window_edges[gate] > 1 || (window_edges[gate] == 1 && !passed[gate])) begin
            fault(gate, BETWEEN);
          end
          if (unknown_levels[gate] != 0 || $isunknown(allowed[gate])) begin
            fault(gate, UNKNOWN);
          end else if (passed[gate] && !allowed[gate]) begin
            fault(gate, OUTSIDE);
          end else if (allowed[gate] && !passed[gate]) begin
            fault(gate, MISSING);
          end
          // A unit's tail edges belong to the burst of its phase, since the next job can
          // start before the last tail ends. Every other edge belongs to the job in progress.
          if (passed[gate]) begin
            if (gate < UNITS && phase_age[gate] <= UNIT_TAIL && phase_burst[gate] >= 0) begin
              counts[phase_burst[gate]][gate]++;
            end else if (burst >= 0) begin
              counts[burst][gate]++;
            end else begin
              unassigned[gate]++;
            end
          end
        end
        window_edges[gate] = 0;
        unknown_levels[gate] = 0;
      end

      // scan_en opens every gate, so these windows hold only with it at 0
      if (armed && sample_scan_en !== 1'b0) begin
        scan_cycles++;
        if (scan_cycles <= SHOWN) begin
          $display("EDGES ERROR engine %0d cycle %0d: scan_en is not 0", ENGINE, sample_cycle);
        end
      end

      cycle_index++;
      sampled = 1'b0;
    end
  end

  // report
  // Prints every complete burst's counts and returns the number of faults. With compare set,
  // the engine must complete a burst and each complete burst must give exactly the expected
  // count of every gate.
  function automatic int report(input logic compare, input int expected [GATES],
                                output int complete, output int lowest [GATES],
                                output int highest [GATES]);
    int    total = 0;
    string line;

    complete = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      lowest[gate] = -1;
      highest[gate] = -1;
      for (int kind = 0; kind < KINDS; kind++) begin
        if (faults[gate][kind] != 0) begin
          $display("EDGES FAIL engine %0d %s: %0d cycles with %s", ENGINE, gate_name(gate),
                   faults[gate][kind], KIND_TEXT[kind]);
          total++;
        end
      end
    end
    if (scan_cycles != 0) begin
      $display("EDGES FAIL engine %0d: scan_en not 0 in %0d cycles", ENGINE, scan_cycles);
      total++;
    end
    if (!armed) begin
      $display("EDGES FAIL engine %0d: rst_n never seen low", ENGINE);
      total++;
    end
    if (bursts > BURSTS) begin
      $display("EDGES FAIL engine %0d: %0d bursts, more than the %0d counted", ENGINE, bursts, BURSTS);
      total++;
    end

    for (int index = 0; index < BURSTS && index < bursts; index++) begin
      if (burst_complete[index]) begin
        complete++;
        line = $sformatf("EDGES engine %0d burst %0d cycles %0d to %0d:", ENGINE, index,
                         burst_first[index], burst_finish[index]);
        for (int gate = 0; gate < GATES; gate++) begin
          line = {line, $sformatf(" %s %0d", gate_name(gate), counts[index][gate])};
          if (lowest[gate] < 0 || counts[index][gate] < lowest[gate]) begin
            lowest[gate] = counts[index][gate];
          end
          if (counts[index][gate] > highest[gate]) begin
            highest[gate] = counts[index][gate];
          end
          if (compare && counts[index][gate] != expected[gate]) begin
            $display("EDGES FAIL engine %0d burst %0d %s: %0d edges, expected %0d", ENGINE, index,
                     gate_name(gate), counts[index][gate], expected[gate]);
            total++;
          end
        end
        $display("%s", line);
      end
    end
    $display("EDGES engine %0d: %0d bursts started, %0d complete", ENGINE, bursts, complete);
    line = $sformatf("EDGES engine %0d outside bursts:", ENGINE);
    for (int gate = 0; gate < GATES; gate++) begin
      line = {line, $sformatf(" %s %0d", gate_name(gate), unassigned[gate])};
    end
    $display("%s", line);
    if (compare && complete == 0) begin
      $display("EDGES FAIL engine %0d: no complete burst seen", ENGINE);
      total++;
    end
    return total;
  endfunction

endmodule
