// Judges one engine's memory accesses and gated clock edges against the burst schedule,
// bound to the engine so that it sees only the engine's ports and, through the bound cell
// monitors, its macros' and clock gates' pins. A burst opens when status_busy rises and
// closes TAIL cycles after it falls. Each complete burst must give the access table's counts
// and, with soft_ready high throughout, the edge table's; an access or gated edge outside
// every burst fails at once.
module engine_burst_monitor (
  input logic clk,
  input logic rst_n,
  input logic busy,
  input logic soft_ready,
  input logic scan_en
);

  import bench_monitor_pkg::*;

  localparam string ACCESS_TABLE = "tests/cases/memory_access/schedule.txt";
  localparam string EDGE_TABLE = "tests/cases/gated_edges/expected.txt";
  localparam int BURSTS = 64;
  // the units' gates stay open four cycles after their phase
  localparam int TAIL = 8;
  // a gate's enable is set in reset and holds five cycles after it
  localparam int RESET_TAIL = 5;
  localparam int NONE = -1;
  localparam int RESET_RUN = -2;

  // access table kinds
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int INGRESS = 2;
  localparam int KINDS = 3;
  localparam int CLASSES = 3;
  localparam string CLASS_NAME [CLASSES] = '{"burst_store", "residual_store", "coefficient_store"};
  localparam string KIND_NAME [KINDS] = '{"read", "write", "ingress"};

  string path;
  int    engine = NONE;
  logic  report = 1'b0;

  // tables
  int expected_access [CLASSES][KINDS];
  int expected_edges [GATES];

  function automatic int class_of(input int memory);
    return (memory <= BURST_STORE_1) ? 0 : memory - 1;
  endfunction

  function automatic void read_access_table();
    int    file;
    int    line_number = 0;
    int    found;
    int    count;
    string text;
    string name;
    string kind;
    logic  matched;

    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int kind_index = 0; kind_index < KINDS; kind_index++) begin
        expected_access[class_index][kind_index] = NONE;
      end
    end
    file = $fopen(ACCESS_TABLE, "r");
    if (file == 0) begin
      $error("MEMORY engine %0d: no access table %s", engine, ACCESS_TABLE);
      return;
    end
    while ($fgets(text, file) > 0) begin
      line_number++;
      found = $sscanf(text, "%s %s %d", name, kind, count);
      if (found <= 0 || name.substr(0, 0) == "#") begin
        continue;
      end
      matched = 1'b0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        for (int kind_index = 0; kind_index < KINDS; kind_index++) begin
          if (found == 3 && count >= 0 && name == CLASS_NAME[class_index] && kind == KIND_NAME[kind_index]) begin
            if (expected_access[class_index][kind_index] != NONE) begin
              $error("MEMORY %s line %0d: %s %s given twice", ACCESS_TABLE, line_number, name, kind);
            end
            expected_access[class_index][kind_index] = count;
            matched = 1'b1;
          end
        end
      end
      if (!matched) begin
        $error("MEMORY %s line %0d: not a memory, a kind and a count", ACCESS_TABLE, line_number);
      end
    end
    $fclose(file);
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int kind_index = 0; kind_index < KINDS; kind_index++) begin
        if (expected_access[class_index][kind_index] == NONE && (class_index == 0 || kind_index != INGRESS)) begin
          $error("MEMORY %s: no count for %s %s", ACCESS_TABLE, CLASS_NAME[class_index], KIND_NAME[kind_index]);
        end
      end
    end
  endfunction

  function automatic void read_edge_table();
    int    file;
    int    line_number = 0;
    int    found;
    int    count;
    string text;
    string name;
    logic  matched;

    for (int gate = 0; gate < GATES; gate++) begin
      expected_edges[gate] = NONE;
    end
    file = $fopen(EDGE_TABLE, "r");
    if (file == 0) begin
      $error("EDGES engine %0d: no edge table %s", engine, EDGE_TABLE);
      return;
    end
    while ($fgets(text, file) > 0) begin
      line_number++;
      found = $sscanf(text, "%s %d", name, count);
      if (found <= 0 || name.substr(0, 0) == "#") begin
        continue;
      end
      matched = 1'b0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (found == 2 && count >= 0 && name == gate_name(gate)) begin
          if (expected_edges[gate] != NONE) begin
            $error("EDGES %s line %0d: %s given twice", EDGE_TABLE, line_number, name);
          end
          expected_edges[gate] = count;
          matched = 1'b1;
        end
      end
      if (!matched) begin
        $error("EDGES %s line %0d: not a gate and a count", EDGE_TABLE, line_number);
      end
    end
    $fclose(file);
    for (int gate = 0; gate < GATES; gate++) begin
      if (expected_edges[gate] == NONE) begin
        $error("EDGES %s: no count for %s", EDGE_TABLE, gate_name(gate));
      end
    end
  endfunction

  initial begin
    path = $sformatf("%m");
    engine = engine_of(path);
    report = $test$plusargs("monitor_report");
    if (engine < 0) begin
      $error("MEMORY %s: an engine that the bench does not name", path);
    end
    read_access_table();
    read_edge_table();
  end

  // cycle samples
  logic sampled = 1'b0;
  logic sample_rst_n;
  logic sample_busy;
  logic sample_soft_ready;
  logic sample_scan_en;

  always @(posedge clk) begin
    sample_rst_n = rst_n;
    sample_busy = busy;
    sample_soft_ready = soft_ready;
    sample_scan_en = scan_en;
    sampled = 1'b1;
  end

  // bursts
  int   bursts = 0;
  int   current = NONE;
  int   closing = NONE;
  int   tail_left = 0;
  int   cycle = 0;
  int   first_cycle [BURSTS];
  int   last_busy [BURSTS];
  logic judged [BURSTS];
  logic held [BURSTS];
  int   reads [BURSTS][MEMORIES];
  int   writes [BURSTS][MEMORIES];
  int   edges [BURSTS][GATES];
  int   last_edge [BURSTS][GATES];
  int   ingress [MEMORIES];
  logic busy_before = 1'b0;
  logic armed = 1'b0;
  logic checked = 1'b0;
  logic gates_judged = 1'b0;
  int   reset_age = 0;
  logic edge_before [GATES];
  int   run_burst [GATES];

  initial begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      ingress[memory] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      edge_before[gate] = 1'b0;
      run_burst[gate] = NONE;
    end
  end

  function automatic void clear_cycle();
    if (engine < 0) begin
      return;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      gate_edges[engine][gate] = 0;
      gate_glitches[engine][gate] = 0;
      gate_unknown[engine][gate] = 0;
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      port_a[engine][memory] = 3'b000;
      port_b[engine][memory] = 3'b000;
    end
  endfunction

  function automatic void check_instances();
    int gates = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_found[engine][memory] != 1) begin
        $error("MEMORY engine %0d: %0d macros of %s found, not 1", engine, memory_found[engine][memory],
               MEMORY_NAME[memory]);
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      gates += gate_found[engine][gate];
    end
    // Sign-off's gate simulations write kit cells as logic, so no gate cell stands there.
    if (gates == 0) begin
      $display("EDGES NOTE engine %0d: no clock gate cell stands as an instance here, so gated edges are not judged",
               engine);
      gates_judged = 1'b0;
    end else begin
      gates_judged = 1'b1;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_found[engine][gate] != 1) begin
          $error("EDGES engine %0d: %0d gate cells of %s found, not 1", engine, gate_found[engine][gate],
                 gate_name(gate));
        end
      end
    end
  endfunction

  function automatic void open_burst();
    if (bursts >= BURSTS) begin
      $error("MEMORY engine %0d: more than %0d bursts", engine, BURSTS);
      current = NONE;
      return;
    end
    current = bursts;
    bursts++;
    first_cycle[current] = cycle;
    last_busy[current] = cycle;
    judged[current] = 1'b0;
    held[current] = 1'b0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      reads[current][memory] = 0;
      writes[current][memory] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      edges[current][gate] = 0;
      last_edge[current][gate] = NONE;
    end
  endfunction

  function automatic void check_count(input int burst, input string name, input string kind,
                                      input int count, input int expected);
    if (count != expected) begin
      $error("MEMORY engine %0d burst %0d %s: %0d %s, the schedule has %0d", engine, burst, name, count,
             kind, expected);
    end
  endfunction

  function automatic void judge_burst(input int burst);
    int    processed = NONE;
    int    stores_read = 0;
    string line;

    judged[burst] = 1'b1;
    for (int memory = BURST_STORE_0; memory <= BURST_STORE_1; memory++) begin
      if (reads[burst][memory] != 0) begin
        processed = memory;
        stores_read++;
      end
    end
    if (stores_read != 1) begin
      $error("MEMORY engine %0d burst %0d: %0d burst stores read, not 1", engine, burst, stores_read);
    end
    for (int memory = BURST_STORE_0; memory <= BURST_STORE_1; memory++) begin
      if (memory == processed) begin
        check_count(burst, MEMORY_NAME[memory], "reads", reads[burst][memory], expected_access[0][READ]);
        check_count(burst, MEMORY_NAME[memory], "writes", writes[burst][memory], expected_access[0][WRITE]);
        check_count(burst, MEMORY_NAME[memory], "ingress writes", ingress[memory], expected_access[0][INGRESS]);
        ingress[memory] = 0;
      end else begin
        ingress[memory] += writes[burst][memory];
      end
    end
    for (int memory = RESIDUAL_STORE; memory <= COEFFICIENT_STORE; memory++) begin
      check_count(burst, MEMORY_NAME[memory], "reads", reads[burst][memory], expected_access[class_of(memory)][READ]);
      check_count(burst, MEMORY_NAME[memory], "writes", writes[burst][memory], expected_access[class_of(memory)][WRITE]);
    end
    if (gates_judged && !held[burst]) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (edges[burst][gate] != expected_edges[gate]) begin
          $error("EDGES engine %0d burst %0d %s: %0d edges, the table has %0d", engine, burst, gate_name(gate),
                 edges[burst][gate], expected_edges[gate]);
        end
      end
    end
    if (report) begin
      line = $sformatf("MONITOR engine %0d burst %0d cycles %0d to %0d%s:", engine, burst, first_cycle[burst],
                       last_busy[burst], held[burst] ? " held" : "");
      for (int memory = 0; memory < MEMORIES; memory++) begin
        line = {line, $sformatf(" %s %0d/%0d", MEMORY_NAME[memory], reads[burst][memory], writes[burst][memory])};
      end
      for (int gate = 0; gate < GATES; gate++) begin
        line = {line, $sformatf(" %s %0d+%0d", gate_name(gate), edges[burst][gate],
                                last_edge[burst][gate] == NONE ? 0 : last_edge[burst][gate] - last_busy[burst])};
      end
      $display("%s", line);
    end
  endfunction

  // Bursts that a reset cuts are not judged, and ingress starts again after it.
  function automatic void cut_bursts();
    current = NONE;
    closing = NONE;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      ingress[memory] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      run_burst[gate] = RESET_RUN;
      edge_before[gate] = 1'b0;
    end
  endfunction

  // The cycle that the last clock edge ended is judged at the falling edge after it, once the
  // cell monitors have seen that edge.
  always @(negedge clk) begin
    logic [2:0] a;
    logic [2:0] b;
    logic       read;
    logic       write;
    int         target;
    int         count;

    if (sampled && engine >= 0) begin
      sampled = 1'b0;
      if (sample_rst_n !== 1'b1) begin
        if (sample_rst_n === 1'b0) begin
          armed = 1'b1;
        end
        if (armed) begin
          cut_bursts();
        end
        reset_age = 0;
        busy_before = 1'b0;
        clear_cycle();
      end else if (!armed) begin
        clear_cycle();
      end else begin
        cycle++;
        if (!checked) begin
          check_instances();
          checked = 1'b1;
        end
        if (reset_age <= RESET_TAIL) begin
          reset_age++;
        end
        if (sample_scan_en !== 1'b0) begin
          $error("EDGES engine %0d cycle %0d: scan_en is not 0", engine, cycle);
        end
        if ($isunknown(sample_busy)) begin
          $error("MEMORY engine %0d cycle %0d: status_busy unknown", engine, cycle);
        end

        // burst windows
        if (sample_busy === 1'b1 && busy_before !== 1'b1) begin
          open_burst();
        end
        if (sample_busy !== 1'b1 && busy_before === 1'b1 && current != NONE) begin
          if (closing != NONE) begin
            judge_burst(closing);
          end
          closing = current;
          current = NONE;
          tail_left = TAIL;
        end
        busy_before = sample_busy;
        if (current != NONE) begin
          last_busy[current] = cycle;
          if (sample_soft_ready !== 1'b1) begin
            held[current] = 1'b1;
          end
        end

        // memory accesses
        for (int memory = 0; memory < MEMORIES; memory++) begin
          a = port_a[engine][memory];
          b = port_b[engine][memory];
          if (memory == COEFFICIENT_STORE) begin
            write = a[2] && a[1];
            read = b[2] && b[0];
          end else begin
            write = a[2] && a[1];
            read = a[2] && a[0];
          end
          if ($isunknown({read, write})) begin
            $error("MEMORY engine %0d cycle %0d %s: unknown enable", engine, cycle, MEMORY_NAME[memory]);
            continue;
          end
          target = (current != NONE) ? current : closing;
          if (target != NONE) begin
            reads[target][memory] += int'(read);
            writes[target][memory] += int'(write);
          end else if (read) begin
            $error("MEMORY engine %0d cycle %0d %s: read outside every burst", engine, cycle, MEMORY_NAME[memory]);
          end else if (write && memory >= RESIDUAL_STORE) begin
            $error("MEMORY engine %0d cycle %0d %s: write outside every burst", engine, cycle, MEMORY_NAME[memory]);
          end else if (write) begin
            ingress[memory]++;
          end
        end

        // gated edges
        // A run of edges belongs to the burst in which it began, since a unit's tail can reach
        // into the next burst.
        if (gates_judged) begin
          for (int gate = 0; gate < GATES; gate++) begin
            count = gate_edges[engine][gate];
            if (gate_glitches[engine][gate] != 0 || count > 1) begin
              $error("EDGES engine %0d cycle %0d %s: gated edge between clock edges", engine, cycle, gate_name(gate));
            end
            if (gate_unknown[engine][gate] != 0) begin
              $error("EDGES engine %0d cycle %0d %s: unknown gated clock", engine, cycle, gate_name(gate));
            end
            if (count == 0) begin
              edge_before[gate] = 1'b0;
              continue;
            end
            if (!(edge_before[gate] && (run_burst[gate] == RESET_RUN
                                        || (run_burst[gate] >= 0 && !judged[run_burst[gate]])))) begin
              if (current != NONE) begin
                run_burst[gate] = current;
              end else if (closing != NONE) begin
                run_burst[gate] = closing;
              end else if (reset_age <= RESET_TAIL) begin
                run_burst[gate] = RESET_RUN;
              end else begin
                run_burst[gate] = NONE;
              end
            end
            if (run_burst[gate] == RESET_RUN && reset_age > RESET_TAIL) begin
              run_burst[gate] = NONE;
            end
            if (run_burst[gate] >= 0 && !judged[run_burst[gate]]) begin
              edges[run_burst[gate]][gate]++;
              last_edge[run_burst[gate]][gate] = cycle;
            end else if (run_burst[gate] != RESET_RUN) begin
              $error("EDGES engine %0d cycle %0d %s: gated edge outside every burst", engine, cycle, gate_name(gate));
            end
            edge_before[gate] = 1'b1;
          end
        end

        if (closing != NONE) begin
          tail_left--;
          if (tail_left <= 0) begin
            judge_burst(closing);
            closing = NONE;
          end
        end
        clear_cycle();
      end
    end
  end

  final begin
    if (engine >= 0 && !armed) begin
      $error("MEMORY engine %0d: rst_n never seen low, nothing judged", engine);
    end
  end

endmodule
