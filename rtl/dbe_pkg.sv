package dbe_pkg;

  // Fields added after release 1.4 go at the most significant end, so that the
  // bits of the older fields keep their positions and their registers' names.
  typedef struct packed {
    logic        split;
    logic [11:0] negative_gain;
    logic        mode;
    logic [10:0] width;
    logic [12:0] height;
    logic [19:0] eps;
    logic [11:0] gain;
    logic [11:0] coring;
  } dbe_params_t;

  localparam int WIDTH_MIN = 16;
  localparam int WIDTH_MAX = 1024;
  localparam int HEIGHT_MIN = 4;

  // coefficient solver latency in unstalled cycles
  localparam int SOLVER_LATENCY = 16;

  // slot token, one per cycle, that travels with a column pair through the pipeline
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic strip;
  } dbe_token_t;

  // shortest row in cycles, so that every stack read-modify-write ends before the next row
  localparam int ROW_CYCLES_MIN = 24;

  // pipeline stages of decompose, counted from the stage that takes the input beat (1)
  localparam int STAGE_CENTER = 5;

  function automatic int pair_gap(int lanes);
    return lanes == 1 ? 2 : 1;
  endfunction

  function automatic int stage_sums(int lanes);
    return 9 + pair_gap(lanes);
  endfunction

  function automatic int stage_coefficients(int lanes);
    return stage_sums(lanes) + SOLVER_LATENCY + (lanes == 1 ? 1 : 0);
  endfunction

  function automatic int stage_box_sums(int lanes);
    return stage_coefficients(lanes) + 4 + pair_gap(lanes);
  endfunction

  function automatic int stage_base(int lanes);
    return stage_box_sums(lanes) + 4 + (lanes == 1 ? 1 : 0);
  endfunction

  function automatic int stage_band(int lanes);
    return stage_base(lanes) + 5;
  endfunction

  // five operands to a sum and a carry in three carry-save levels, modulo 2^32
  function automatic logic [1:0][31:0] carry_save_five(input logic [4:0][31:0] operand);
    logic [31:0] sum_1;
    logic [31:0] carry_1;
    logic [31:0] sum_2;
    logic [31:0] carry_2;
    logic [31:0] sum_3;
    logic [31:0] carry_3;
    sum_1 = operand[0] ^ operand[1] ^ operand[2];
    carry_1 = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    sum_2 = operand[3] ^ operand[4] ^ sum_1;
    carry_2 = ((operand[3] & operand[4]) | (operand[3] & sum_1) | (operand[4] & sum_1)) << 1;
    sum_3 = sum_2 ^ carry_2 ^ carry_1;
    carry_3 = ((sum_2 & carry_2) | (sum_2 & carry_1) | (carry_2 & carry_1)) << 1;
    return {carry_3, sum_3};
  endfunction

  // carry-save trees take three rows to two per level
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

endpackage
