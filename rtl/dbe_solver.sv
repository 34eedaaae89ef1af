module dbe_solver #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                stall,
  input  logic [19:0]         eps,
  input  logic                in_valid,
  input  logic [LANES*17-1:0] sum,
  input  logic [LANES*29-1:0] sum_sq,
  output logic                out_valid,
  output logic [LANES*12-1:0] a,
  output logic [LANES*16-1:0] b
);

  function automatic int count_ones(input logic [21:0] value);
    int count;
    count = 0;
    for (int position = 0; position < 22; position++) begin
      count += int'(value[position]);
    end
    return count;
  endfunction

  function automatic int set_bit_position(input logic [21:0] value, input int rank);
    int found;
    int position;
    found = 0;
    position = 0;
    for (int candidate = 0; candidate < 22; candidate++) begin
      if (value[candidate]) begin
        if (found == rank) begin
          position = candidate;
        end
        found += 1;
      end
    end
    return position;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic logic [63:0][15:0] seed_values();
    logic [63:0][15:0] seeds;
    for (int index = 0; index < 64; index++) begin
      seeds[index] = 16'((2 ** 24 + 129 + 2 * index) / (258 + 4 * index));
    end
    return seeds;
  endfunction

  // reciprocal seeds, round(2^23 / (129 + 2i))
  localparam logic [63:0][15:0] SEED = seed_values();

  // (16*S + 12) / 25 is exact as a multiply by ceil(2^26 / 25) for every 17-bit S
  localparam logic [21:0] MEAN_RECIPROCAL = 22'd2684355;
  localparam int MEAN_SHIFT = 26;
  localparam int MEAN_TERMS = count_ones(MEAN_RECIPROCAL);

  // carry-save trees
  localparam int TREE_BITS = 44;
  localparam int TREE_ROWS = 17;
  localparam int TREE_LEVELS = 6;
  localparam int TREES = 6;
  localparam int VARIANCE_TREE = 0;
  localparam int MEAN_TREE = 1;
  localparam int ERROR_TREE = 2;
  localparam int RECIPROCAL_TREE = 3;
  localparam int RATIO_TREE = 4;
  localparam int OFFSET_TREE = 5;
  localparam int TREE_INPUT_ROWS [TREES] = '{13, MEAN_TERMS, 17, 16, 17, 13};

  logic pipeline_enable;
  logic gated_clk;

  assign pipeline_enable = ~stall;

  dbe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // valid and the eps term, shared by the lanes
  // The eps term passes three registers like the variance, so every beat meets the eps it entered with.
  logic [16:1] valid_q;
  logic [19:0] eps_q;
  logic [24:0] eps_times_25_q;
  logic [29:0] eps_term_q;

  always_ff @(posedge gated_clk) begin
    valid_q[1] <= in_valid;
    for (int stage = 2; stage <= 16; stage++) begin
      valid_q[stage] <= valid_q[stage - 1];
    end
    eps_q <= eps;
    eps_times_25_q <= {eps_q, 4'b0000} + 25'({eps_q, 3'b000}) + 25'(eps_q);
    eps_term_q <= {eps_times_25_q, 4'b0000} + 30'({eps_times_25_q, 3'b000}) + 30'(eps_times_25_q);
  end

  assign out_valid = valid_q[16];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TREE_BITS-1:0] tree_input [TREES][TREE_ROWS];
    logic [TREE_BITS-1:0] tree_output [TREES][2];

    // three rows to two per level, so 13 rows take 5 levels and 17 rows take 6
    for (genvar t = 0; t < TREES; t++) begin : g_tree
      for (genvar index = TREE_INPUT_ROWS[t]; index < TREE_ROWS; index++) begin : g_idle
        assign tree_input[t][index] = '0;
      end

      for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(TREE_INPUT_ROWS[t], level);

        logic [TREE_BITS-1:0] row [COUNT];

        if (level == 0) begin : g_input
          for (genvar index = 0; index < COUNT; index++) begin : g_row
            assign row[index] = tree_input[t][index];
          end
        end else begin : g_reduce
          localparam int ABOVE = rows_after(TREE_INPUT_ROWS[t], level - 1);
          localparam int GROUPS = ABOVE / 3;

          for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [TREE_BITS-1:0] first;
            logic [TREE_BITS-1:0] second;
            logic [TREE_BITS-1:0] third;

            assign first = g_level[level-1].row[3*group];
            assign second = g_level[level-1].row[3*group+1];
            assign third = g_level[level-1].row[3*group+2];
            assign row[2*group] = first ^ second ^ third;
            assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
          end

          for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : g_pass
            assign row[index-GROUPS] = g_level[level-1].row[index];
          end
        end
      end

      assign tree_output[t][0] = g_level[TREE_LEVELS].row[0];
      assign tree_output[t][1] = g_level[TREE_LEVELS].row[1];
    end

    // stage 1: inputs
    logic [16:0] sum_q;
    logic [28:0] sum_sq_q;

    // stage 2: variance and mean in carry-save form
    logic [TREE_BITS-1:0] square_row [9];
    logic [TREE_BITS-1:0] square_diagonal;
    logic [20:0]          mean_numerator;
    logic [1:0][34:0]     variance_row_q;
    logic [1:0][41:0]     mean_row_q;

    // square as the diagonal plus doubled cross products, rows i and i + 8 side by side
    for (genvar i = 0; i < 8; i++) begin : g_square
      logic [TREE_BITS-1:0] low_cross;
      logic [TREE_BITS-1:0] high_cross;

      assign low_cross = (TREE_BITS'(sum_q >> (i + 1)) << (2 * i + 2)) & {TREE_BITS{sum_q[i]}};
      assign high_cross = (TREE_BITS'(sum_q >> (i + 9)) << (2 * i + 18)) & {TREE_BITS{sum_q[i+8]}};
      assign square_row[i] = low_cross | high_cross;
    end

    always_comb begin
      square_diagonal = '0;
      for (int i = 0; i < 17; i++) begin
        square_diagonal[2*i] = sum_q[i];
      end
    end

    assign square_row[8] = square_diagonal;

    // 25*SS - S*S, each square row negated as its complement plus one
    assign tree_input[VARIANCE_TREE][0] = TREE_BITS'(sum_sq_q) << 4;
    assign tree_input[VARIANCE_TREE][1] = TREE_BITS'(sum_sq_q) << 3;
    assign tree_input[VARIANCE_TREE][2] = TREE_BITS'(sum_sq_q);
    for (genvar i = 0; i < 9; i++) begin : g_variance
      assign tree_input[VARIANCE_TREE][3+i] = ~square_row[i];
    end
    assign tree_input[VARIANCE_TREE][12] = TREE_BITS'(9);

    // (16*S + 12) times the reciprocal, one row per set bit
    assign mean_numerator = {sum_q, 4'b1100};
    for (genvar term = 0; term < MEAN_TERMS; term++) begin : g_mean
      assign tree_input[MEAN_TREE][term] = TREE_BITS'(mean_numerator) << set_bit_position(MEAN_RECIPROCAL, term);
    end

    // stage 3: variance and mean16
    logic [34:0] variance_sum;
    logic [41:0] mean_sum;
    logic [34:0] variance_q;
    logic [14:3][15:0] mean_q;

    assign variance_sum = variance_row_q[0] + variance_row_q[1];
    assign mean_sum = mean_row_q[0] + mean_row_q[1];

    // stage 4: clamp at zero, divisor Y = D + E
    // D of a real window is at most 2,615,967,900 and Y at most 3,271,327,275, so both fit in 32 bits.
    logic [31:0] dividend;
    logic [31:0] divisor_q;
    logic [31:0] dividend_q;

    assign dividend = variance_q[31:0] & {32{~variance_q[34]}};

    // stage 5: normalize by 16 and 8
    logic        shift_16;
    logic        shift_8;
    logic [31:0] divisor_coarse;
    logic [31:0] dividend_coarse;
    logic [31:0] divisor_middle;
    logic [31:0] dividend_middle;
    logic [31:0] divisor_middle_q;
    logic [31:0] dividend_middle_q;

    assign shift_16 = divisor_q[31:16] == '0;
    assign divisor_coarse = divisor_q << {shift_16, 4'b0000};
    assign dividend_coarse = dividend_q << {shift_16, 4'b0000};
    assign shift_8 = divisor_coarse[31:24] == '0;
    assign divisor_middle = divisor_coarse << {shift_8, 3'b000};
    assign dividend_middle = dividend_coarse << {shift_8, 3'b000};

    // stage 6: normalize by 4, 2 and 1, keep the upper halves
    logic        shift_4;
    logic        shift_2;
    logic        shift_1;
    logic [31:0] divisor_fine;
    logic [31:0] dividend_fine;
    logic [31:0] divisor_last;
    logic [31:0] dividend_last;
    logic [31:0] divisor_normal;
    logic [31:0] dividend_normal;
    logic [15:0] divisor_normal_q;
    logic [15:0] dividend_normal_q;

    assign shift_4 = divisor_middle_q[31:28] == '0;
    assign divisor_fine = divisor_middle_q << {shift_4, 2'b00};
    assign dividend_fine = dividend_middle_q << {shift_4, 2'b00};
    assign shift_2 = divisor_fine[31:30] == '0;
    assign divisor_last = divisor_fine << {shift_2, 1'b0};
    assign dividend_last = dividend_fine << {shift_2, 1'b0};
    assign shift_1 = ~divisor_last[31];
    assign divisor_normal = divisor_last << shift_1;
    assign dividend_normal = dividend_last << shift_1;

    // stage 7: seed from Yn[30:25]
    logic [9:7][15:0] seed_q;
    logic [15:0] divisor_top_q;
    logic [11:7][15:0] dividend_top_q;

    // stage 8: 2^32 - mt*R0 in carry-save form, as complemented rows plus 16
    logic [1:0][31:0] error_row_q;

    for (genvar j = 0; j < 16; j++) begin : g_error
      assign tree_input[ERROR_TREE][j] = ~((TREE_BITS'(divisor_top_q) << j) & {TREE_BITS{seed_q[7][j]}});
    end
    assign tree_input[ERROR_TREE][16] = TREE_BITS'(16);

    // stage 9: Tt = T >> 15
    logic [31:0] error_sum;
    logic [16:0] error_q;

    assign error_sum = error_row_q[0] + error_row_q[1];

    // stage 10: R0*Tt in carry-save form
    logic [1:0][32:0] reciprocal_row_q;

    for (genvar j = 0; j < 16; j++) begin : g_reciprocal
      assign tree_input[RECIPROCAL_TREE][j] = (TREE_BITS'(error_q) << j) & {TREE_BITS{seed_q[9][j]}};
    end

    // stage 11: R1 = (R0*Tt) >> 16
    logic [32:0] reciprocal_sum;
    logic [16:0] reciprocal_q;

    assign reciprocal_sum = reciprocal_row_q[0] + reciprocal_row_q[1];

    // stage 12: Dt*R1 + 2^18 in carry-save form
    logic [1:0][32:0] ratio_row_q;

    for (genvar j = 0; j < 16; j++) begin : g_ratio
      assign tree_input[RATIO_TREE][j] = (TREE_BITS'(reciprocal_q) << j) & {TREE_BITS{dividend_top_q[11][j]}};
    end
    assign tree_input[RATIO_TREE][16] = TREE_BITS'(1) << 18;

    // stage 13: a12, saturated at 4095
    logic [32:0] ratio_sum;
    logic [13:0] quotient;
    logic [16:13][11:0] ratio_q;

    assign ratio_sum = ratio_row_q[0] + ratio_row_q[1];
    assign quotient = ratio_sum[32:19];

    // stage 14: weight 4096 - a12
    logic [12:0] weight_q;

    // stage 15: mean16*weight + 2048 in carry-save form
    logic [TREE_BITS-1:0] offset_top;
    logic [1:0][27:0]     offset_row_q;

    // the weight is at most 4096, so its bit 12 and bit 0 are never set together
    assign offset_top = (TREE_BITS'(mean_q[14]) << 12) & {TREE_BITS{weight_q[12]}};
    assign tree_input[OFFSET_TREE][0] = (TREE_BITS'(mean_q[14]) & {TREE_BITS{weight_q[0]}}) | offset_top;
    for (genvar j = 1; j < 12; j++) begin : g_offset
      assign tree_input[OFFSET_TREE][j] = (TREE_BITS'(mean_q[14]) << j) & {TREE_BITS{weight_q[j]}};
    end
    assign tree_input[OFFSET_TREE][12] = TREE_BITS'(2048);

    // stage 16: b16
    logic [27:0] offset_sum;
    logic [15:0] offset_q;

    assign offset_sum = offset_row_q[0] + offset_row_q[1];

    always_ff @(posedge gated_clk) begin
      sum_q <= sum[lane*17 +: 17];
      sum_sq_q <= sum_sq[lane*29 +: 29];

      for (int k = 0; k < 2; k++) begin
        variance_row_q[k] <= tree_output[VARIANCE_TREE][k][34:0];
        mean_row_q[k] <= tree_output[MEAN_TREE][k][41:0];
      end

      variance_q <= variance_sum;
      mean_q[3] <= mean_sum[41:MEAN_SHIFT];
      for (int stage = 4; stage <= 14; stage++) begin
        mean_q[stage] <= mean_q[stage - 1];
      end

      dividend_q <= dividend;
      divisor_q <= dividend + 32'(eps_term_q);

      divisor_middle_q <= divisor_middle;
      dividend_middle_q <= dividend_middle;

      divisor_normal_q <= divisor_normal[31:16];
      dividend_normal_q <= dividend_normal[31:16];

      seed_q[7] <= SEED[divisor_normal_q[14:9]];
      seed_q[8] <= seed_q[7];
      seed_q[9] <= seed_q[8];
      divisor_top_q <= divisor_normal_q;
      dividend_top_q[7] <= dividend_normal_q;
      for (int stage = 8; stage <= 11; stage++) begin
        dividend_top_q[stage] <= dividend_top_q[stage - 1];
      end

      for (int k = 0; k < 2; k++) begin
        error_row_q[k] <= tree_output[ERROR_TREE][k][31:0];
      end

      error_q <= error_sum[31:15];

      for (int k = 0; k < 2; k++) begin
        reciprocal_row_q[k] <= tree_output[RECIPROCAL_TREE][k][32:0];
      end

      reciprocal_q <= reciprocal_sum[32:16];

      for (int k = 0; k < 2; k++) begin
        ratio_row_q[k] <= tree_output[RATIO_TREE][k][32:0];
      end

      ratio_q[13] <= quotient[11:0] | {12{|quotient[13:12]}};
      for (int stage = 14; stage <= 16; stage++) begin
        ratio_q[stage] <= ratio_q[stage - 1];
      end

      weight_q <= 13'd4096 - 13'(ratio_q[13]);

      for (int k = 0; k < 2; k++) begin
        offset_row_q[k] <= tree_output[OFFSET_TREE][k][27:0];
      end

      offset_q <= offset_sum[27:12];
    end

    assign a[lane*12 +: 12] = ratio_q[16];
    assign b[lane*16 +: 16] = offset_q;
  end

endmodule
