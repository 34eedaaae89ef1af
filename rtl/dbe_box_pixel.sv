module dbe_box_pixel
  import dbe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall,
  input  logic                enable,

  // slot at the take stage, with the input beat
  input  dbe_token_t          slot_token,
  input  logic [8:0]          slot_column,
  input  logic                slot_init,
  input  logic                slot_flush,
  input  logic                slot_read,
  input  logic                slot_write,
  input  logic                slot_solve,
  input  logic [31:0]         beat,

  // pixel stack banks
  output logic                even_request,
  output logic                even_write_enable,
  output logic [7:0]          even_address,
  output logic [255:0]        even_write_data,
  input  logic [255:0]        even_read_data,
  output logic                odd_request,
  output logic                odd_write_enable,
  output logic [7:0]          odd_address,
  output logic [255:0]        odd_write_data,
  input  logic [255:0]        odd_read_data,

  // box sums to the solver
  output logic                solver_valid,
  output logic [LANES*17-1:0] solver_sum,
  output logic [LANES*29-1:0] solver_sum_sq,
  output dbe_token_t          sums_token,

  // center pixel pair of the coefficient box (row t-4), to the boost
  output logic [23:0]         center
);

  // stages: 1 reads the stack, 4 has the word, 5 multiplies, 6 writes back, 7 has the
  // column sums, then two adding stages of the horizontal window
  localparam int GAP = pair_gap(LANES);
  localparam int READ_DATA = 4;
  localparam int WRITE = 6;
  localparam int NEWEST = 7;
  localparam int MIDDLE = NEWEST + GAP;
  localparam int OLDEST = NEWEST + 2 * GAP;
  localparam int SUMS = stage_sums(LANES);
  localparam int LAST_STAGE = LANES == 1 ? SUMS + 1 : SUMS;

  // stack word: rows t-1 (slot 0) to t-5 (slot 4) when read in step t, then the column
  // sums of p and of p^2
  localparam int ROWS = 5;
  localparam int SUM_BASE = 24 * ROWS;
  localparam int SQUARE_BASE = SUM_BASE + 2 * 15;

  // p^2 update: 15 partial products of (new - old) * (new + old) and the old sum
  localparam int PRODUCT_ROWS = 15;
  localparam int TREE_INPUTS = PRODUCT_ROWS + 1;
  localparam int LEVELS = tree_levels(TREE_INPUTS);

  // bank select copies, so that no select drives more than 64 multiplexers
  localparam int SELECT_COPIES = 4;

  typedef struct packed {
    logic [1:0][26:0] square;
    logic [1:0][14:0] sum;
  } column_t;

  logic control_clk;
  logic data_clk;

  dbe_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  dbe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (~stall & enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // slot tokens and row flags
  dbe_token_t token_q [2:LAST_STAGE];
  logic [8:0] column_q [2:WRITE];
  logic       init_q [2:READ_DATA];
  logic       flush_q [2:READ_DATA];
  logic       write_q [2:WRITE];
  logic       solve_q [2:LAST_STAGE];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        token_q[stage] <= '0;
      end
    end else begin
      token_q[2] <= slot_token;
      for (int stage = 3; stage <= LAST_STAGE; stage++) begin
        token_q[stage] <= token_q[stage-1];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    column_q[2] <= slot_column;
    init_q[2] <= slot_init;
    flush_q[2] <= slot_flush;
    write_q[2] <= slot_write;
    solve_q[2] <= slot_solve;
    for (int stage = 3; stage <= WRITE; stage++) begin
      column_q[stage] <= column_q[stage-1];
      write_q[stage] <= write_q[stage-1];
    end
    for (int stage = 3; stage <= READ_DATA; stage++) begin
      init_q[stage] <= init_q[stage-1];
      flush_q[stage] <= flush_q[stage-1];
    end
    for (int stage = 3; stage <= LAST_STAGE; stage++) begin
      solve_q[stage] <= solve_q[stage-1];
    end
  end

  logic [SELECT_COPIES-1:0] odd_bank_q;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    (* keep *) always_ff @(posedge control_clk) begin
      odd_bank_q[copy] <= column_q[READ_DATA-1][0];
    end
  end

  // input pixels, waiting for the stack word
  logic [23:0] pixel_q [2:READ_DATA];

  always_ff @(posedge data_clk) begin
    pixel_q[2] <= {beat[27:16], beat[11:0]};
    for (int stage = 3; stage <= READ_DATA; stage++) begin
      pixel_q[stage] <= pixel_q[stage-1];
    end
  end

  // stage 4: new row, and the operands of the column sum updates
  logic [255:0]     stack_word;
  logic [23:0]      stack_row [ROWS];
  logic [1:0][11:0] new_pixel;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_bank
    localparam int BITS = 256 / SELECT_COPIES;

    assign stack_word[BITS*copy +: BITS] = odd_bank_q[copy] ? odd_read_data[BITS*copy +: BITS]
                                                            : even_read_data[BITS*copy +: BITS];
  end

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    assign stack_row[k] = stack_word[24*k +: 24];
  end

  // a flush row repeats the last row of the strip
  assign new_pixel = flush_q[READ_DATA] ? stack_row[0] : pixel_q[READ_DATA];

  logic [23:0]      rows_5 [ROWS];
  logic [1:0][14:0] sum_5;
  logic [1:0][14:0] sum_carry_5;
  logic [1:0][12:0] difference_5;
  logic [1:0][14:0] total_5;
  logic [1:0][26:0] square_5;

  // The top of a strip starts with five copies of its first row: the sums are then
  // 4*new + new and 0 + new * 5new.
  for (genvar i = 0; i < 2; i++) begin : g_update
    logic [11:0] new_value;
    logic [11:0] old_value;
    logic [14:0] base;
    logic [14:0] removed;
    logic [14:0] half_sum;
    logic [14:0] half_carry;

    assign new_value = new_pixel[i];
    assign old_value = stack_row[ROWS-1][12*i +: 12];
    assign base = init_q[READ_DATA] ? {1'b0, new_value, 2'b00} : stack_word[SUM_BASE + 15*i +: 15];
    assign removed = init_q[READ_DATA] ? 15'h7fff : ~15'(old_value);
    assign half_sum = base ^ removed ^ 15'(new_value);
    assign half_carry = ((base & removed) | (base & 15'(new_value)) | (removed & 15'(new_value))) << 1;

    always_ff @(posedge data_clk) begin
      sum_5[i] <= half_sum;
      sum_carry_5[i] <= half_carry | 15'd1;
      if (init_q[READ_DATA]) begin
        difference_5[i] <= {1'b0, new_value};
        total_5[i] <= 15'(new_value) + {1'b0, new_value, 2'b00};
        square_5[i] <= '0;
      end else begin
        difference_5[i] <= {1'b0, new_value} - {1'b0, old_value};
        total_5[i] <= 15'(new_value) + 15'(old_value);
        square_5[i] <= stack_word[SQUARE_BASE + 27*i +: 27];
      end
    end
  end

  // rows shift down one slot, the new row enters slot 0
  always_ff @(posedge data_clk) begin
    rows_5[0] <= new_pixel;
    for (int k = 1; k < ROWS; k++) begin
      rows_5[k] <= init_q[READ_DATA] ? new_pixel : stack_row[k-1];
    end
  end

  assign center = rows_5[ROWS-1];

  // stage 5: column sums of p^2 in carry-save form
  logic [23:0]      rows_6 [ROWS];
  logic [1:0][14:0] sum_6;
  logic [1:0][26:0] square_sum_6;
  logic [1:0][26:0] square_carry_6;
  logic [1:0][26:0] square_6;

  for (genvar i = 0; i < 2; i++) begin : g_square
    logic [26:0] difference;

    assign difference = 27'($signed(difference_5[i]));

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(TREE_INPUTS, level);

      logic [26:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar j = 0; j < PRODUCT_ROWS; j++) begin : g_product
          assign row[j] = total_5[i][j] ? difference << j : '0;
        end
        assign row[PRODUCT_ROWS] = square_5[i];
      end else begin : g_reduce
        localparam int ABOVE = rows_after(TREE_INPUTS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [26:0] first;
          logic [26:0] second;
          logic [26:0] third;

          assign first = g_level[level-1].row[3*group];
          assign second = g_level[level-1].row[3*group+1];
          assign third = g_level[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : g_pass
          assign row[k-GROUPS] = g_level[level-1].row[k];
        end
      end
    end

    always_ff @(posedge data_clk) begin
      square_sum_6[i] <= g_level[LEVELS].row[0];
      square_carry_6[i] <= g_level[LEVELS].row[1];
    end

    // stage 6: resolved in front of the wrapper's write registers and the window
    assign square_6[i] = square_sum_6[i] + square_carry_6[i];
  end

  always_ff @(posedge data_clk) begin
    for (int k = 0; k < ROWS; k++) begin
      rows_6[k] <= rows_5[k];
    end
    for (int i = 0; i < 2; i++) begin
      sum_6[i] <= sum_5[i] + sum_carry_5[i];
    end
  end

  // stack banks: read at the take stage, write back at stage 6. The write is an odd
  // number of stages after the read, so it falls in the other bank's read cycle.
  logic         read_even;
  logic         read_odd;
  logic         write_even;
  logic         write_odd;
  logic [255:0] write_word;

  assign read_even = slot_token.valid && slot_read && !slot_column[0];
  assign read_odd = slot_token.valid && slot_read && slot_column[0];
  assign write_even = token_q[WRITE].valid && write_q[WRITE] && !column_q[WRITE][0];
  assign write_odd = token_q[WRITE].valid && write_q[WRITE] && column_q[WRITE][0];

  always_comb begin
    write_word = '0;
    for (int k = 0; k < ROWS; k++) begin
      write_word[24*k +: 24] = rows_6[k];
    end
    write_word[SUM_BASE +: 30] = sum_6;
    write_word[SQUARE_BASE +: 54] = square_6;
  end

  assign even_request = read_even || write_even;
  assign even_write_enable = write_even;
  assign even_address = write_even ? column_q[WRITE][8:1] : slot_column[8:1];
  assign even_write_data = write_word;
  assign odd_request = read_odd || write_odd;
  assign odd_write_enable = write_odd;
  assign odd_address = write_odd ? column_q[WRITE][8:1] : slot_column[8:1];
  assign odd_write_data = write_word;

  // column sums of the window
  column_t tap_q [NEWEST:OLDEST];

  always_ff @(posedge data_clk) begin
    tap_q[NEWEST].sum <= sum_6;
    tap_q[NEWEST].square <= square_6;
    for (int stage = NEWEST + 1; stage <= OLDEST; stage++) begin
      tap_q[stage] <= tap_q[stage-1];
    end
  end

  // Horizontal window over three pairs: five columns added in carry-save form, then
  // resolved. The outer columns repeat at the row ends.
  column_t          middle;
  column_t          left;
  column_t          right;
  logic [1:0][16:0] window_sum_q;
  logic [1:0][16:0] window_carry_q;
  logic [1:0][28:0] window_square_q;
  logic [1:0][28:0] window_square_carry_q;

  assign middle = tap_q[MIDDLE];

  always_comb begin
    left = tap_q[OLDEST];
    right = tap_q[NEWEST];
    if (token_q[MIDDLE].first) begin
      left.sum = {2{middle.sum[0]}};
      left.square = {2{middle.square[0]}};
    end
    if (token_q[MIDDLE].last) begin
      right.sum = {2{middle.sum[1]}};
      right.square = {2{middle.square[1]}};
    end
  end

  always_ff @(posedge data_clk) begin
    logic [1:0][4:0][31:0] sum_operand;
    logic [1:0][4:0][31:0] square_operand;
    logic [1:0][31:0]      sum_result;
    logic [1:0][31:0]      square_result;

    sum_operand[0] = {32'(left.sum[0]), 32'(left.sum[1]), 32'(middle.sum[0]), 32'(middle.sum[1]),
                      32'(right.sum[0])};
    sum_operand[1] = {32'(left.sum[1]), 32'(middle.sum[0]), 32'(middle.sum[1]), 32'(right.sum[0]),
                      32'(right.sum[1])};
    square_operand[0] = {32'(left.square[0]), 32'(left.square[1]), 32'(middle.square[0]),
                         32'(middle.square[1]), 32'(right.square[0])};
    square_operand[1] = {32'(left.square[1]), 32'(middle.square[0]), 32'(middle.square[1]),
                         32'(right.square[0]), 32'(right.square[1])};
    for (int i = 0; i < 2; i++) begin
      sum_result = carry_save_five(sum_operand[i]);
      square_result = carry_save_five(square_operand[i]);
      window_sum_q[i] <= sum_result[0][16:0];
      window_carry_q[i] <= sum_result[1][16:0];
      window_square_q[i] <= square_result[0][28:0];
      window_square_carry_q[i] <= square_result[1][28:0];
    end
  end

  logic [1:0][16:0] sum_q;
  logic [1:0][28:0] sum_sq_q;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 2; i++) begin
      sum_q[i] <= window_sum_q[i] + window_carry_q[i];
      sum_sq_q[i] <= window_square_q[i] + window_square_carry_q[i];
    end
  end

  // to the solver, both lanes at once or the even pixel first
  assign sums_token = token_q[SUMS];

  if (LANES == 1) begin : g_one_lane
    logic [16:0] odd_sum_q;
    logic [28:0] odd_sum_sq_q;

    always_ff @(posedge data_clk) begin
      odd_sum_q <= sum_q[1];
      odd_sum_sq_q <= sum_sq_q[1];
    end

    assign solver_valid = (token_q[SUMS].valid && solve_q[SUMS])
                       || (token_q[SUMS+1].valid && solve_q[SUMS+1]);
    assign solver_sum = token_q[SUMS].valid ? sum_q[0] : odd_sum_q;
    assign solver_sum_sq = token_q[SUMS].valid ? sum_sq_q[0] : odd_sum_sq_q;
  end else begin : g_two_lanes
    assign solver_valid = token_q[SUMS].valid && solve_q[SUMS];
    assign solver_sum = sum_q;
    assign solver_sum_sq = sum_sq_q;
  end

endmodule
