module dbe_boost
  import dbe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             enable,
  input  logic             load_params,
  input  logic [11:0]      active_gain,
  input  logic [11:0]      active_coring,
  input  logic [11:0]      active_negative_gain,
  input  logic             active_split,

  // box sums of a and b, and the center pixels from the pixel box
  input  dbe_token_t       box_token,
  input  logic [1:0][16:0] box_a,
  input  logic [1:0][20:0] box_b,
  input  logic [23:0]      center,

  // base and partial band pairs, to the resample unit
  output dbe_token_t       base_token,
  output logic [1:0][13:0] base,
  output logic [1:0][15:0] partial_band
);

  localparam int CENTER_DELAY = stage_box_sums(LANES) - STAGE_CENTER;

  // floor(q / 100) is (q * 671089) >> 26 for every q below 1638400
  localparam logic [21:0] BASE_LIMIT = 22'd1638400;

  logic data_clk;
  logic params_clk;

  dbe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (~stall & enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // south-east copy of gain, coring, negative gain and split
  logic [11:0] gain_q;
  logic [11:0] coring_q;
  logic [11:0] negative_gain_q;
  logic        split_q;

  dbe_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (load_params),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    gain_q <= active_gain;
    coring_q <= active_coring;
    negative_gain_q <= active_negative_gain;
    split_q <= active_split;
  end

  // center pixels, delayed to the box sums
  logic [23:0] center_q [1:CENTER_DELAY];

  always_ff @(posedge data_clk) begin
    center_q[1] <= center;
    for (int stage = 2; stage <= CENTER_DELAY; stage++) begin
      center_q[stage] <= center_q[stage-1];
    end
  end

  // lane operands: both pixels at once, or the even pixel and then the odd one
  logic [LANES-1:0][16:0] lane_a;
  logic [LANES-1:0][20:0] lane_b;
  logic [LANES-1:0][11:0] lane_x;
  logic [LANES-1:0][13:0] lane_base;
  logic [LANES-1:0][15:0] lane_band;

  if (LANES == 1) begin : g_one_lane
    logic [16:0] odd_a_q;
    logic [20:0] odd_b_q;
    logic [11:0] odd_x_q;
    logic [13:0] even_base_q;
    logic [15:0] even_band_q;
    dbe_token_t  token_q;
    logic        control_clk;

    always_ff @(posedge data_clk) begin
      odd_a_q <= box_a[1];
      odd_b_q <= box_b[1];
      odd_x_q <= center_q[CENTER_DELAY][23:12];
      even_base_q <= lane_base;
      even_band_q <= lane_band;
    end

    dbe_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (~stall),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        token_q <= '0;
      end else begin
        token_q <= box_token;
      end
    end

    assign lane_a = box_token.valid ? box_a[0] : odd_a_q;
    assign lane_b = box_token.valid ? box_b[0] : odd_b_q;
    assign lane_x = box_token.valid ? center_q[CENTER_DELAY][11:0] : odd_x_q;
    assign base = {lane_base, even_base_q};
    assign partial_band = {lane_band, even_band_q};
    assign base_token = token_q;
  end else begin : g_two_lanes
    assign lane_a = box_a;
    assign lane_b = box_b;
    assign lane_x = center_q[CENTER_DELAY];
    assign base = lane_base;
    assign partial_band = lane_band;
    assign base_token = box_token;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // stage 1: Sa * X + 256 * Sb + 12800 in carry-save form
    localparam int PRODUCT_ROWS = 14;
    localparam int PRODUCT_LEVELS = tree_levels(PRODUCT_ROWS);

    logic [29:0] product_sum_1;
    logic [29:0] product_carry_1;
    logic [11:0] x_1;

    for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_product
      localparam int COUNT = rows_after(PRODUCT_ROWS, level);

      logic [29:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar j = 0; j < 12; j++) begin : g_bit
          assign row[j] = lane_x[lane][j] ? 30'(lane_a[lane]) << j : '0;
        end
        assign row[12] = 30'(lane_b[lane]) << 8;
        assign row[13] = 30'd12800;
      end else begin : g_reduce
        localparam int ABOVE = rows_after(PRODUCT_ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [29:0] first;
          logic [29:0] second;
          logic [29:0] third;

          assign first = g_product[level-1].row[3*group];
          assign second = g_product[level-1].row[3*group+1];
          assign third = g_product[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : g_pass
          assign row[k-GROUPS] = g_product[level-1].row[k];
        end
      end
    end

    always_ff @(posedge data_clk) begin
      product_sum_1 <= g_product[PRODUCT_LEVELS].row[0];
      product_carry_1 <= g_product[PRODUCT_LEVELS].row[1];
      x_1 <= lane_x[lane];
    end

    // stage 2: q = (Sa*X + 256*Sb + 12800) / 256
    logic [29:0] numerator;
    logic [21:0] quotient_2;
    logic [11:0] x_2;

    assign numerator = product_sum_1 + product_carry_1;

    always_ff @(posedge data_clk) begin
      quotient_2 <= numerator[29:8];
      x_2 <= x_1;
    end

    // stage 3: q * 671089 in carry-save form, as 2^19 + 2^17 + 2^14 + 1 - 2^9 - 2^7 - 2^4.
    // Each subtracted row is its complement plus one, the three ones in the last row.
    localparam int HUNDREDTH_ROWS = 8;
    localparam int HUNDREDTH_LEVELS = tree_levels(HUNDREDTH_ROWS);

    logic [40:0] hundredth_sum_3;
    logic [40:0] hundredth_carry_3;
    logic        saturate_3;
    logic [11:0] x_3;
    logic [40:0] quotient;

    assign quotient = 41'(quotient_2[20:0]);

    for (genvar level = 0; level <= HUNDREDTH_LEVELS; level++) begin : g_hundredth
      localparam int COUNT = rows_after(HUNDREDTH_ROWS, level);

      logic [40:0] row [COUNT];

      if (level == 0) begin : g_input
        assign row[0] = quotient << 19;
        assign row[1] = quotient << 17;
        assign row[2] = quotient << 14;
        assign row[3] = quotient;
        assign row[4] = ~(quotient << 9);
        assign row[5] = ~(quotient << 7);
        assign row[6] = ~(quotient << 4);
        assign row[7] = 41'd3;
      end else begin : g_reduce
        localparam int ABOVE = rows_after(HUNDREDTH_ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [40:0] first;
          logic [40:0] second;
          logic [40:0] third;

          assign first = g_hundredth[level-1].row[3*group];
          assign second = g_hundredth[level-1].row[3*group+1];
          assign third = g_hundredth[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : g_pass
          assign row[k-GROUPS] = g_hundredth[level-1].row[k];
        end
      end
    end

    always_ff @(posedge data_clk) begin
      hundredth_sum_3 <= g_hundredth[HUNDREDTH_LEVELS].row[0];
      hundredth_carry_3 <= g_hundredth[HUNDREDTH_LEVELS].row[1];
      saturate_3 <= quotient_2 >= BASE_LIMIT;
      x_3 <= x_2;
    end

    // stage 4: base in quarter pixels, at most 16383
    logic [40:0] hundredth;
    logic [13:0] base_4;
    logic [11:0] x_4;

    assign hundredth = hundredth_sum_3 + hundredth_carry_3;

    always_ff @(posedge data_clk) begin
      base_4 <= saturate_3 ? 14'd16383 : hundredth[39:26];
      x_4 <= x_3;
    end

    assign lane_base[lane] = base_4;

    // stage 5: max(|4X - base| - coring, 0) for both signs of the detail, and the
    // gain for its sign, registered here so that the multiply below is not lengthened
    logic signed [15:0] detail;
    logic signed [15:0] above;
    logic signed [15:0] below;
    logic               negative_5;
    logic [13:0]        above_5;
    logic [13:0]        below_5;
    logic [13:0]        base_5;
    logic [11:0]        gain_5;

    assign detail = $signed({2'b00, x_4, 2'b00}) - $signed({2'b00, base_4});
    assign above = $signed({2'b00, x_4, 2'b00}) - $signed({2'b00, base_4}) - $signed({4'h0, coring_q});
    assign below = $signed({2'b00, base_4}) - $signed({2'b00, x_4, 2'b00}) - $signed({4'h0, coring_q});

    always_ff @(posedge data_clk) begin
      negative_5 <= detail < 0;
      above_5 <= above[15] ? '0 : 14'(above);
      below_5 <= below[15] ? '0 : 14'(below);
      base_5 <= base_4;
      gain_5 <= (split_q && detail < 0) ? negative_gain_q : gain_q;
    end

    // stage 6: cored detail max(|d4| - coring, 0) times gain plus the rounding term,
    // reduced to three rows; floor((-m + 128) / 256) is -((m + 127) >> 8)
    localparam int GAIN_ROWS = 13;
    localparam int GAIN_LEVELS = tree_levels(GAIN_ROWS) - 1;
    localparam int GAIN_LEFT = rows_after(GAIN_ROWS, GAIN_LEVELS);

    logic [13:0]        cored_5;
    logic [25:0]        gained_6 [GAIN_LEFT];
    logic               negative_6;
    logic [13:0]        base_6;

    assign cored_5 = negative_5 ? below_5 : above_5;

    for (genvar level = 0; level <= GAIN_LEVELS; level++) begin : g_gain
      localparam int COUNT = rows_after(GAIN_ROWS, level);

      logic [25:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar j = 0; j < 12; j++) begin : g_bit
          assign row[j] = gain_5[j] ? 26'(cored_5) << j : '0;
        end
        assign row[12] = negative_5 ? 26'd127 : 26'd128;
      end else begin : g_reduce
        localparam int ABOVE = rows_after(GAIN_ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [25:0] first;
          logic [25:0] second;
          logic [25:0] third;

          assign first = g_gain[level-1].row[3*group];
          assign second = g_gain[level-1].row[3*group+1];
          assign third = g_gain[level-1].row[3*group+2];
          assign row[2*group] = first ^ second ^ third;
          assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : g_pass
          assign row[k-GROUPS] = g_gain[level-1].row[k];
        end
      end
    end

    always_ff @(posedge data_clk) begin
      for (int k = 0; k < GAIN_LEFT; k++) begin
        gained_6[k] <= g_gain[GAIN_LEVELS].row[k];
      end
      negative_6 <= negative_5;
      base_6 <= base_5;
    end

    // stage 7: gained detail magnitude, from the last carry-save level, and base + 2
    // with the one that negates the detail below
    logic [25:0] gained_sum;
    logic [25:0] gained_carry;
    logic [25:0] gained;
    logic        negative_7;
    logic [17:0] gained_7;
    logic [14:0] bias_7;

    assign gained_sum = gained_6[0] ^ gained_6[1] ^ gained_6[2];
    assign gained_carry = ((gained_6[0] & gained_6[1]) | (gained_6[0] & gained_6[2])
                         | (gained_6[1] & gained_6[2])) << 1;
    assign gained = gained_sum + gained_carry;

    always_ff @(posedge data_clk) begin
      negative_7 <= negative_6;
      gained_7 <= gained[25:8];
      bias_7 <= 15'(base_6) + 15'd2 + 15'(negative_6);
    end

    // stage 8: base + gd + 2, with -gd as its complement plus one
    logic [19:0] boosted_8;

    always_ff @(posedge data_clk) begin
      boosted_8 <= 20'(bias_7) + (20'(gained_7) ^ {20{negative_7}});
    end

    // stage 9: partial band, floor(v / 4) saturated to 16 bits
    logic signed [17:0] quarter;
    logic [15:0]        band_9;

    assign quarter = 18'($signed(boosted_8) >>> 2);

    always_ff @(posedge data_clk) begin
      if (quarter > 18'sd32767) begin
        band_9 <= 16'h7fff;
      end else if (quarter < -18'sd32768) begin
        band_9 <= 16'h8000;
      end else begin
        band_9 <= 16'(quarter);
      end
    end

    assign lane_band[lane] = band_9;
  end

endmodule
