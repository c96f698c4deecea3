`timescale 1ns/1ps

// Accesses of one memory wrapper, counted per burst of its engine
module memory_probe #(
  parameter string NAME = "memory",
  parameter int    ENGINE = 0,
  parameter int    BURSTS = 64,
  parameter int    UNITS = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       burst_start,
  input logic [1:0] enabled,
  input logic       read,
  input logic [7:0] read_address,
  input logic [2:0] read_unit,
  input logic [2:0] read_issuers,
  input logic       write,
  input logic [7:0] write_address,
  input logic [2:0] write_unit,
  input logic       consume
);

  // unit codes
  localparam string UNIT_NAME [UNITS] = '{"none", "ingress", "estimator", "solver", "equalizer",
                                          "traceback", "canceller", "reorder"};

  int burst = -1;
  int enabled_count [BURSTS];
  int write_count [BURSTS];
  int read_count [BURSTS];
  int repeated_count [BURSTS];
  int reread_count [BURSTS];
  int unconsumed_count [BURSTS];
  int refetch_count [BURSTS];
  int unit_reads [UNITS];
  int unit_writes [UNITS];
  int unit_repeated [UNITS];
  int unit_reread [UNITS];
  int unit_unconsumed [UNITS];
  int unit_refetch [UNITS];
  int conflicts = 0;
  int unknown = 0;

  // last read, its successor two cycles on, and the word now in the output register
  logic       previous_read = 1'b0;
  logic [7:0] previous_address;
  logic [7:0] last_address;
  logic       last_valid = 1'b0;
  logic [1:0] issue_valid = '0;
  int         issue_burst [2];
  int         issue_unit [2];
  logic       held_valid = 1'b0;
  logic       held_consumed;
  int         held_burst;
  int         held_unit;
  logic [255:0] written_since = '0;
  // words read in this burst and not written since
  logic [255:0] fetched = '0;
  int total_enabled = 0;
  int total_accesses = 0;

  function automatic int slot();
    return (burst < 0) ? 0 : ((burst < BURSTS) ? burst : BURSTS - 1);
  endfunction

  task automatic close_held();
    if (held_valid && !held_consumed) begin
      unconsumed_count[held_burst]++;
      unit_unconsumed[held_unit]++;
    end
    held_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      previous_read = 1'b0;
      last_valid = 1'b0;
      issue_valid = '0;
      held_valid = 1'b0;
    end else begin
      if (burst_start) begin
        burst++;
        fetched = '0;
      end

      if ($isunknown({enabled, read, write}) || (read && $isunknown(read_address))
          || (write && $isunknown(write_address))) begin
        unknown++;
      end

      // the word read two cycles ago is now in the output register
      if (issue_valid[1]) begin
        close_held();
        held_valid = 1'b1;
        held_consumed = 1'b0;
        held_burst = issue_burst[1];
        held_unit = issue_unit[1];
      end
      if (consume && held_valid) begin
        held_consumed = 1'b1;
      end

      enabled_count[slot()] += enabled;
      total_enabled += enabled;
      total_accesses += int'(read) + int'(write);
      if (read) begin
        read_count[slot()]++;
        unit_reads[read_unit]++;
        if (read_issuers > 1) begin
          conflicts++;
        end
        // a write in the previous read's cycle to its address changes the word
        if (previous_read && previous_address == read_address && !written_since[read_address]) begin
          repeated_count[slot()]++;
          unit_repeated[read_unit]++;
        end
        if (last_valid && last_address == read_address && !written_since[read_address]) begin
          reread_count[slot()]++;
          unit_reread[read_unit]++;
        end
        if (fetched[read_address]) begin
          refetch_count[slot()]++;
          unit_refetch[read_unit]++;
        end
        fetched[read_address] = 1'b1;
        last_valid = 1'b1;
        last_address = read_address;
        written_since = '0;
      end
      if (write) begin
        write_count[slot()]++;
        unit_writes[write_unit]++;
        written_since[write_address] = 1'b1;
        fetched[write_address] = 1'b0;
      end
      previous_read = read;
      previous_address = read_address;
      issue_valid = {issue_valid[0], read};
      issue_burst[1] = issue_burst[0];
      issue_unit[1] = issue_unit[0];
      issue_burst[0] = slot();
      issue_unit[0] = read_unit;
    end
  end

  // The bench's end closes the last word, so every read is judged.
  final begin
    if (issue_valid[1]) begin
      close_held();
      held_valid = 1'b1;
      held_consumed = 1'b0;
      held_burst = issue_burst[1];
      held_unit = issue_unit[1];
    end
    close_held();
    if (issue_valid[0]) begin
      unconsumed_count[issue_burst[0]]++;
      unit_unconsumed[issue_unit[0]]++;
    end
    for (int index = 0; index <= slot(); index++) begin
      $display("MEMORY engine %0d %s burst %0d enabled %0d writes %0d reads %0d repeated %0d reread %0d refetch %0d unconsumed %0d",
               ENGINE, NAME, index, enabled_count[index], write_count[index], read_count[index],
               repeated_count[index], reread_count[index], refetch_count[index], unconsumed_count[index]);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_reads[unit] != 0 || unit_writes[unit] != 0) begin
        $display("MEMORY engine %0d %s unit %s writes %0d reads %0d repeated %0d reread %0d refetch %0d unconsumed %0d",
                 ENGINE, NAME, UNIT_NAME[unit], unit_writes[unit], unit_reads[unit], unit_repeated[unit],
                 unit_reread[unit], unit_refetch[unit], unit_unconsumed[unit]);
      end
    end
    $display("MEMORY engine %0d %s conflicts %0d unknown %0d", ENGINE, NAME, conflicts, unknown);
  end

endmodule
