// Steps through the estimator's entries in batch order: stream energies and channel taps,
// then the covariance base entries and the cross-correlation, then the derived covariance
// entries by level. A base entry has k = 0 or k' = 0 in its 5x5 block. A derived entry of
// level a = min(k, k') is its base entry at (k - a, k' - a) plus a edge corrections.
module entry_walker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [1:0] first,
  input  logic       energy_only,
  input  logic       step,
  output logic [2:0] kind,
  output logic [4:0] row,
  output logic [4:0] column,
  output logic [2:0] level,
  output logic [5:0] tap,
  output logic [7:0] index,
  output logic [7:0] base_index
);

  localparam logic [1:0] FIRST_ENERGY = 2'd0;
  localparam logic [1:0] FIRST_BASE = 2'd1;

  localparam logic [2:0] KIND_ENERGY = 3'd0;
  localparam logic [2:0] KIND_TAP = 3'd1;
  localparam logic [2:0] KIND_BASE = 3'd2;
  localparam logic [2:0] KIND_CROSS = 3'd3;
  localparam logic [2:0] KIND_DERIVED = 3'd4;
  localparam logic [2:0] KIND_NONE = 3'd7;

  // position inside a 5x5 block: rows (stream m, tap k), columns (stream m2, tap k2)
  logic [1:0] stream;
  logic [1:0] stream_2;
  logic [2:0] tap_k;
  logic [2:0] tap_k2;

  logic diagonal_block;
  logic last_block;

  assign diagonal_block = (stream == stream_2);
  assign last_block = (stream == 2'd3) && diagonal_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_NONE;
      stream <= '0;
      stream_2 <= '0;
      tap_k <= '0;
      tap_k2 <= '0;
      level <= '0;
      tap <= '0;
    end else if (restart) begin
      kind <= (first == FIRST_ENERGY) ? KIND_ENERGY : ((first == FIRST_BASE) ? KIND_BASE : KIND_DERIVED);
      stream <= '0;
      stream_2 <= '0;
      tap_k <= (first == FIRST_ENERGY || first == FIRST_BASE) ? 3'd0 : 3'd1;
      tap_k2 <= (first == FIRST_ENERGY || first == FIRST_BASE) ? 3'd0 : 3'd1;
      level <= (first == FIRST_ENERGY || first == FIRST_BASE) ? 3'd0 : 3'd1;
      tap <= '0;
    end else if (step) begin
      case (kind)
        KIND_ENERGY: begin
          stream <= stream + 2'd1;
          if (stream == 2'd3) begin
            kind <= energy_only ? KIND_NONE : KIND_TAP;
            stream <= '0;
          end
        end

        KIND_TAP: begin
          tap <= tap + 6'd1;
          if (tap == 6'd39) begin
            kind <= KIND_NONE;
          end
        end

        // (k, 0) for k = 0 to 4, then (0, k2) for k2 = 1 to 4 off the diagonal blocks
        KIND_BASE: begin
          if (tap_k2 == 3'd0 && tap_k != 3'd4) begin
            tap_k <= tap_k + 3'd1;
          end else if (tap_k2 == 3'd0 && !diagonal_block) begin
            tap_k <= 3'd0;
            tap_k2 <= 3'd1;
          end else if (tap_k2 != 3'd0 && tap_k2 != 3'd4) begin
            tap_k2 <= tap_k2 + 3'd1;
          end else begin
            tap_k <= '0;
            tap_k2 <= '0;
            if (last_block) begin
              kind <= KIND_CROSS;
              stream <= '0;
              stream_2 <= '0;
              tap <= '0;
            end else if (diagonal_block) begin
              stream <= stream + 2'd1;
              stream_2 <= '0;
            end else begin
              stream_2 <= stream_2 + 2'd1;
            end
          end
        end

        KIND_CROSS: begin
          tap <= tap + 6'd1;
          if (tap == 6'd19) begin
            kind <= KIND_NONE;
          end
        end

        // (k, a) for k = a to 4, then (a, k2) for k2 = a + 1 to 4 off the diagonal blocks
        KIND_DERIVED: begin
          if (tap_k2 == level && tap_k != 3'd4) begin
            tap_k <= tap_k + 3'd1;
          end else if (tap_k2 == level && !diagonal_block && level != 3'd4) begin
            tap_k <= level;
            tap_k2 <= level + 3'd1;
          end else if (tap_k2 != level && tap_k2 != 3'd4) begin
            tap_k2 <= tap_k2 + 3'd1;
          end else begin
            if (last_block) begin
              stream <= '0;
              stream_2 <= '0;
              tap_k <= level + 3'd1;
              tap_k2 <= level + 3'd1;
              level <= level + 3'd1;
              if (level == 3'd4) begin
                kind <= KIND_NONE;
              end
            end else if (diagonal_block) begin
              stream <= stream + 2'd1;
              stream_2 <= '0;
              tap_k <= level;
              tap_k2 <= level;
            end else begin
              stream_2 <= stream_2 + 2'd1;
              tap_k <= level;
              tap_k2 <= level;
            end
          end
        end

        default: begin
          kind <= KIND_NONE;
        end
      endcase
    end
  end

  // element numbers and entry index
  function automatic logic [7:0] triangle(input logic [4:0] value);
    return 8'((9'(value) * (9'(value) + 9'd1)) >> 1);
  endfunction

  logic [4:0] base_row;
  logic [4:0] base_column;

  always_comb begin
    row = 5'(5 * stream) + 5'(tap_k);
    column = 5'(5 * stream_2) + 5'(tap_k2);
    base_row = row - 5'(level);
    base_column = column - 5'(level);
    if (kind == KIND_ENERGY) begin
      row = 5'(5 * stream) + 5'd4;
      column = row;
    end else if (kind == KIND_CROSS) begin
      row = 5'(tap);
      column = '0;
    end
    index = (kind == KIND_CROSS) ? 8'd210 + 8'(tap) : triangle(row) + 8'(column);
    base_index = triangle(base_row) + 8'(base_column);
  end

endmodule
