module dbe_box_coef
  import dbe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall,
  input  logic                enable,
  input  logic                load_params,
  input  logic [12:0]         active_height,

  // from the pixel box and the solver
  input  dbe_token_t          sums_token,
  input  logic [LANES*12-1:0] solver_a,
  input  logic [LANES*16-1:0] solver_b,

  // coefficient stack banks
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

  // box sums of a and b, to the boost
  output dbe_token_t          box_token,
  output logic [1:0][16:0]    box_a,
  output logic [1:0][20:0]    box_b
);

  // stages counted from the solver input
  localparam int GAP = pair_gap(LANES);
  localparam int ARRIVE = stage_coefficients(LANES) - stage_sums(LANES);
  localparam int READ = ARRIVE - 3;
  localparam int NEWEST = ARRIVE + 2;
  localparam int MIDDLE = NEWEST + GAP;
  localparam int OLDEST = NEWEST + 2 * GAP;
  localparam int OUT = stage_box_sums(LANES) - stage_sums(LANES);
  localparam int ROWS = 4;
  localparam int SELECT_COPIES = 4;

  typedef struct packed {
    logic [1:0][15:0] b;
    logic [1:0][11:0] a;
  } coefficients_t;

  typedef struct packed {
    logic [1:0][18:0] b;
    logic [1:0][14:0] a;
  } column_t;

  // stack slot: a and b of the even column, then of the odd column
  function automatic logic [55:0] slot_word(input coefficients_t value);
    return {value.b[1], value.a[1], value.b[0], value.a[0]};
  endfunction

  function automatic coefficients_t slot_value(input logic [55:0] word);
    coefficients_t value;
    value.a[0] = word[11:0];
    value.b[0] = word[27:12];
    value.a[1] = word[39:28];
    value.b[1] = word[55:40];
    return value;
  endfunction

  typedef struct packed {
    logic active;
    logic init;
    logic flush;
  } row_flags_t;

  logic control_clk;
  logic data_clk;
  logic height_clk;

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

  // south-east copy of the strip height, as the bounds of the row flags
  dbe_clock_gate u_height_gate (
    .clk       (clk),
    .enable    (load_params),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  // slot tokens, delayed alongside the solver
  dbe_token_t token_q [1:OUT];

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= OUT; stage++) begin
        token_q[stage] <= '0;
      end
    end else begin
      token_q[1] <= sums_token;
      for (int stage = 2; stage <= OUT; stage++) begin
        token_q[stage] <= token_q[stage-1];
      end
    end
  end

  // Step of the arriving row: coefficients of row t-2, box center row t-4. The flags of
  // the next step are prepared from the current one, against bounds set at the strip
  // start, so that no adder sits in front of the comparisons.
  logic [13:0] step_q;
  logic [13:0] height_plus_1_q;
  logic [13:0] height_plus_2_q;
  row_flags_t  row_flags_q;
  row_flags_t  next_flags_q;
  row_flags_t  flags_q [READ:ARRIVE];
  logic [8:0]  column_q [READ:ARRIVE];
  dbe_token_t  entering;
  row_flags_t  entering_flags;

  always_ff @(posedge height_clk) begin
    height_plus_1_q <= {1'b0, active_height} + 14'd1;
    height_plus_2_q <= {1'b0, active_height} + 14'd2;
  end

  assign entering = token_q[READ-1];

  always_comb begin
    if (entering.strip) begin
      entering_flags = '0;
    end else if (entering.first) begin
      entering_flags = next_flags_q;
    end else begin
      entering_flags = row_flags_q;
    end
  end

  always_ff @(posedge control_clk) begin
    if (entering.valid) begin
      if (entering.strip) begin
        step_q <= '0;
      end else if (entering.first) begin
        step_q <= step_q + 14'd1;
      end
      column_q[READ] <= entering.first ? '0 : column_q[READ] + 9'd1;
      row_flags_q <= entering_flags;
    end
    next_flags_q.active <= (step_q >= 14'd1) && (step_q <= height_plus_2_q);
    next_flags_q.init <= step_q == 14'd1;
    next_flags_q.flush <= step_q >= height_plus_1_q;
    flags_q[READ] <= entering_flags;
    for (int stage = READ + 1; stage <= ARRIVE; stage++) begin
      flags_q[stage] <= flags_q[stage-1];
      column_q[stage] <= column_q[stage-1];
    end
  end

  // coefficient pair from the solver
  coefficients_t solved;

  if (LANES == 1) begin : g_one_lane
    logic [11:0] even_a_q;
    logic [15:0] even_b_q;

    always_ff @(posedge data_clk) begin
      even_a_q <= solver_a;
      even_b_q <= solver_b;
    end

    assign solved.a = {solver_a, even_a_q};
    assign solved.b = {solver_b, even_b_q};
  end else begin : g_two_lanes
    assign solved.a = solver_a;
    assign solved.b = solver_b;
  end

  // stack word: rows t-3 (slot 0) to t-6 (slot 3) when read in step t
  logic [SELECT_COPIES-1:0] odd_bank_q;
  logic [255:0]             stack_word;
  coefficients_t            stack_row [ROWS];
  coefficients_t            row [ROWS];
  coefficients_t            new_row;
  logic [255:0]             write_word;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    localparam int BITS = 256 / SELECT_COPIES;

    (* keep *) always_ff @(posedge control_clk) begin
      odd_bank_q[copy] <= column_q[ARRIVE-1][0];
    end

    assign stack_word[BITS*copy +: BITS] = odd_bank_q[copy] ? odd_read_data[BITS*copy +: BITS]
                                                            : even_read_data[BITS*copy +: BITS];
  end

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    assign stack_row[k] = slot_value(stack_word[56*k +: 56]);
  end

  // Flush rows repeat the last row of the strip, and the first row stands for the four
  // rows above it.
  assign new_row = flags_q[ARRIVE].flush ? stack_row[0] : solved;

  for (genvar k = 0; k < ROWS; k++) begin : g_effective
    assign row[k] = flags_q[ARRIVE].init ? new_row : stack_row[k];
  end

  // rows shift down one slot, the new row enters slot 0
  always_comb begin
    write_word = '0;
    write_word[55:0] = slot_word(new_row);
    for (int k = 1; k < ROWS; k++) begin
      write_word[56*k +: 56] = slot_word(row[k-1]);
    end
  end

  // five-row column sums, in carry-save form and then resolved
  column_t column_sum_q;
  column_t column_carry_q;
  column_t column_sums_q [NEWEST:OLDEST];

  always_ff @(posedge data_clk) begin
    logic [31:0] a_result [2];
    logic [31:0] b_result [2];

    for (int i = 0; i < 2; i++) begin
      {a_result[1], a_result[0]} = carry_save_five({32'(row[0].a[i]), 32'(row[1].a[i]), 32'(row[2].a[i]),
                                                    32'(row[3].a[i]), 32'(new_row.a[i])});
      {b_result[1], b_result[0]} = carry_save_five({32'(row[0].b[i]), 32'(row[1].b[i]), 32'(row[2].b[i]),
                                                    32'(row[3].b[i]), 32'(new_row.b[i])});
      column_sum_q.a[i] <= a_result[0][14:0];
      column_carry_q.a[i] <= a_result[1][14:0];
      column_sum_q.b[i] <= b_result[0][18:0];
      column_carry_q.b[i] <= b_result[1][18:0];
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 2; i++) begin
      column_sums_q[NEWEST].a[i] <= column_sum_q.a[i] + column_carry_q.a[i];
      column_sums_q[NEWEST].b[i] <= column_sum_q.b[i] + column_carry_q.b[i];
    end
    for (int stage = NEWEST + 1; stage <= OLDEST; stage++) begin
      column_sums_q[stage] <= column_sums_q[stage-1];
    end
  end

  // stack banks: read three stages ahead of the solver output, write back on arrival
  logic read_even;
  logic read_odd;
  logic write_even;
  logic write_odd;

  assign read_even = token_q[READ].valid && flags_q[READ].active && !flags_q[READ].init && !column_q[READ][0];
  assign read_odd = token_q[READ].valid && flags_q[READ].active && !flags_q[READ].init && column_q[READ][0];
  assign write_even = token_q[ARRIVE].valid && flags_q[ARRIVE].active && !column_q[ARRIVE][0];
  assign write_odd = token_q[ARRIVE].valid && flags_q[ARRIVE].active && column_q[ARRIVE][0];

  assign even_request = read_even || write_even;
  assign even_write_enable = write_even;
  assign even_address = write_even ? column_q[ARRIVE][8:1] : column_q[READ][8:1];
  assign even_write_data = write_word;
  assign odd_request = read_odd || write_odd;
  assign odd_write_enable = write_odd;
  assign odd_address = write_odd ? column_q[ARRIVE][8:1] : column_q[READ][8:1];
  assign odd_write_data = write_word;

  // horizontal window over three pairs, in carry-save form and then resolved
  column_t          middle;
  column_t          left;
  column_t          right;
  logic [1:0][16:0] window_a_q;
  logic [1:0][16:0] window_a_carry_q;
  logic [1:0][20:0] window_b_q;
  logic [1:0][20:0] window_b_carry_q;

  assign middle = column_sums_q[MIDDLE];

  always_comb begin
    left = column_sums_q[OLDEST];
    right = column_sums_q[NEWEST];
    if (token_q[MIDDLE].first) begin
      left.a = {2{middle.a[0]}};
      left.b = {2{middle.b[0]}};
    end
    if (token_q[MIDDLE].last) begin
      right.a = {2{middle.a[1]}};
      right.b = {2{middle.b[1]}};
    end
  end

  always_ff @(posedge data_clk) begin
    logic [31:0] a_result [2];
    logic [31:0] b_result [2];

    {a_result[1], a_result[0]} = carry_save_five({32'(left.a[0]), 32'(left.a[1]), 32'(middle.a[0]),
                                                  32'(middle.a[1]), 32'(right.a[0])});
    window_a_q[0] <= a_result[0][16:0];
    window_a_carry_q[0] <= a_result[1][16:0];
    {a_result[1], a_result[0]} = carry_save_five({32'(left.a[1]), 32'(middle.a[0]), 32'(middle.a[1]),
                                                  32'(right.a[0]), 32'(right.a[1])});
    window_a_q[1] <= a_result[0][16:0];
    window_a_carry_q[1] <= a_result[1][16:0];
    {b_result[1], b_result[0]} = carry_save_five({32'(left.b[0]), 32'(left.b[1]), 32'(middle.b[0]),
                                                  32'(middle.b[1]), 32'(right.b[0])});
    window_b_q[0] <= b_result[0][20:0];
    window_b_carry_q[0] <= b_result[1][20:0];
    {b_result[1], b_result[0]} = carry_save_five({32'(left.b[1]), 32'(middle.b[0]), 32'(middle.b[1]),
                                                  32'(right.b[0]), 32'(right.b[1])});
    window_b_q[1] <= b_result[0][20:0];
    window_b_carry_q[1] <= b_result[1][20:0];
  end

  logic [1:0][16:0] box_a_q;
  logic [1:0][20:0] box_b_q;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 2; i++) begin
      box_a_q[i] <= window_a_q[i] + window_a_carry_q[i];
      box_b_q[i] <= window_b_q[i] + window_b_carry_q[i];
    end
  end

  assign box_token = token_q[OUT];
  assign box_a = box_a_q;
  assign box_b = box_b_q;

endmodule
