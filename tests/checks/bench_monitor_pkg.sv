// State that the bound monitors share. Each monitor finds its engine and its memory or gate
// from its own instance path, which the RTL, the netlists and the mutants all keep.
package bench_monitor_pkg;

  localparam int ENGINES = 4;
  localparam int MEMORIES = 4;
  localparam int GATES = 20;
  localparam int LANES = 7;

  // memories of one engine
  localparam int BURST_STORE_0 = 0;
  localparam int BURST_STORE_1 = 1;
  localparam int RESIDUAL_STORE = 2;
  localparam int COEFFICIENT_STORE = 3;
  localparam string MEMORY_NAME [MEMORIES] = '{"burst_store_0", "burst_store_1", "residual_store",
                                              "coefficient_store"};

  // gates of one engine, in the order of the edge table
  localparam int TAP_READ = 4;
  localparam int CHAIN = 5;
  localparam int PRODUCT = 6;
  localparam int ACCUMULATOR = PRODUCT + LANES;

  // instances found
  int memory_found [ENGINES][MEMORIES] = '{default: '{default: 0}};
  int gate_found [ENGINES][GATES] = '{default: '{default: 0}};
  int reorder_found = 0;

  // enables of each memory port at the last clock edge, {MEN, WEN, REN}
  logic [2:0] port_a [ENGINES][MEMORIES] = '{default: '{default: 3'b000}};
  logic [2:0] port_b [ENGINES][MEMORIES] = '{default: '{default: 3'b000}};

  // gated edges since the engine's monitor last judged a cycle
  int gate_edges [ENGINES][GATES] = '{default: '{default: 0}};
  int gate_glitches [ENGINES][GATES] = '{default: '{default: 0}};
  int gate_unknown [ENGINES][GATES] = '{default: '{default: 0}};

  // faults seen by the cell monitors outside an engine's judgement
  int cell_faults = 0;

  function automatic int find(input string text, input string pattern);
    for (int index = 0; index + pattern.len() <= text.len(); index++) begin
      if (text.substr(index, index + pattern.len() - 1) == pattern) begin
        return index;
      end
    end
    return -1;
  endfunction

  // engine of an instance path, or -1 outside the engines
  function automatic int engine_of(input string path);
    int at;
    int digit;
    at = find(path, "u_engine_");
    if (at < 0 || at + 9 >= path.len()) begin
      return -1;
    end
    digit = int'(path.getc(at + 9)) - int'("0");
    if (digit < 0 || digit >= ENGINES) begin
      return -1;
    end
    return digit;
  endfunction

  function automatic int memory_of(input string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (find(path, {MEMORY_NAME[memory], "."}) >= 0) begin
        return memory;
      end
    end
    return -1;
  endfunction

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

  // instance path of each gate below the engine
  function automatic string gate_path(input int gate);
    case (gate)
      0: return "u_estimator.u_clock_gate.";
      1: return "u_solver.u_clock_gate.";
      2: return "u_equalizer.u_clock_gate.";
      3: return "u_canceller.u_clock_gate.";
      TAP_READ: return "u_canceller.u_tap_read_gate.";
      CHAIN: return "u_mac_array.u_chain_gate.";
      default: begin
        if (gate < ACCUMULATOR) begin
          return $sformatf("u_mac_array.g_lane[%0d].u_product_gate.", gate - PRODUCT);
        end
        return $sformatf("u_mac_array.g_lane[%0d].u_accumulator_gate.", gate - ACCUMULATOR);
      end
    endcase
  endfunction

  // gate of an instance path, or -1 for a gate that the table does not hold
  function automatic int gate_of(input string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if (find(path, gate_path(gate)) >= 0) begin
        return gate;
      end
    end
    return -1;
  endfunction

endpackage
