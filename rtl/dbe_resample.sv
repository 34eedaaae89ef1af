module dbe_resample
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
  input  logic             active_mode,
  input  logic [12:0]      active_height,

  // slots: from the boost in decompose, from the strip control in reconstruct
  input  dbe_token_t       base_token,
  input  dbe_token_t       reconstruct_token,

  // decompose operands: base pair at stage 3, partial band pair at stage 8
  input  logic [1:0][13:0] base,
  input  logic [1:0][15:0] partial_band,

  // reconstruct operands: heads of the input buffers
  input  logic [31:0]      band_beat,
  input  logic [31:0]      coarse_beat,
  output logic [1:0]       take_pre,
  output logic [1:0]       take_now,

  // reduced-row memories
  output logic [1:0]       reduced_request,
  output logic [1:0]       reduced_write_enable,
  output logic [1:0][7:0]  reduced_address,
  output logic [31:0]      reduced_write_data,
  input  logic [31:0]      reduced_read_data_0,
  input  logic [31:0]      reduced_read_data_1,

  // band delay banks
  output logic             even_request,
  output logic             even_write_enable,
  output logic [7:0]       even_address,
  output logic [63:0]      even_write_data,
  input  logic [63:0]      even_read_data,
  output logic             odd_request,
  output logic             odd_write_enable,
  output logic [7:0]       odd_address,
  output logic [63:0]      odd_write_data,
  input  logic [63:0]      odd_read_data,

  // output beats: band or reconstruction on output 0, reduced rows on output 1
  output logic             beat_valid_0,
  output logic [31:0]      beat_data_0,
  output logic             beat_last_0,
  output logic             beat_user_0,
  output logic             beat_end_0,
  output logic             beat_valid_1,
  output logic [31:0]      beat_data_1,
  output logic             beat_last_1,
  output logic             beat_user_1,
  output logic             beat_end_1
);

  // Stages: 0 reads both reduced rows (even pairs), 3 has the read words and the base
  // pair, 5 has the reduced pixel, 6 the column term 3*Q(qy) + Q(ny), and the expand
  // window ends in the band stage, where the band delay is written back and the output
  // is formed. Each reduced-row memory is read by even pairs and written by odd pairs
  // (decompose) or even pairs at stage 7 (reconstruct), always in the cycles between
  // its reads.
  localparam int GAP = pair_gap(LANES);
  localparam int DATA = 3;
  localparam int NEWEST = 6;
  localparam int MIDDLE = NEWEST + GAP;
  localparam int OLDEST = NEWEST + 2 * GAP;
  localparam int BAND = NEWEST + GAP + 1;
  localparam int DELAY_READ = BAND - 3;
  localparam int REDUCED_WRITE = 5 + GAP;
  localparam int COARSE = 7;
  localparam int OUTPUT = BAND + 1;
  localparam int LAST_STAGE = OUTPUT;
  localparam int PARTIAL_BAND_DELAY = BAND - (stage_band(LANES) - stage_base(LANES) + DATA);

  typedef struct packed {
    logic expand;
    logic q_memory;
    logic clamp;
    logic bypass;
    logic read_q;
    logic read_other;
    logic reduce;
    logic pair_write;
    logic band_delay;
    logic coarse;
    logic first_row;
    logic last_row;
    logic first_reduced;
    logic last_reduced;
  } row_flags_t;

  typedef struct packed {
    logic signed [13:0] last_row;
    logic signed [13:0] last_reduced;
    logic signed [13:0] last_pair_write;
  } bounds_t;

  // The row counter is the output row y of the step: decompose starts at -6 (the band
  // trails the input by six rows), reconstruct at -1 (the priming row).
  function automatic row_flags_t row_flags(input logic signed [13:0] y, input logic mode,
                                           input bounds_t bounds);
    row_flags_t flags;
    logic       odd;
    odd = y[0];
    flags.expand = y >= 0;
    flags.q_memory = y[1];
    flags.clamp = odd ? (y == bounds.last_row) : (y < 14'sd2);
    flags.bypass = !mode && odd && !flags.clamp;
    flags.reduce = !mode && odd && (y >= -14'sd1) && (y <= bounds.last_reduced);
    flags.pair_write = !mode && !odd && (y >= -14'sd2) && (y <= bounds.last_pair_write);
    flags.band_delay = !mode && (y >= -14'sd2);
    flags.coarse = mode && ((y == -14'sd1) || (!odd && (y >= 0) && (y <= bounds.last_pair_write)));
    flags.read_q = flags.expand;
    flags.read_other = (flags.expand && !flags.clamp && (mode || !odd)) || flags.reduce;
    flags.first_row = y == 0;
    flags.last_row = y == bounds.last_row;
    flags.first_reduced = y == -14'sd1;
    flags.last_reduced = y == bounds.last_reduced;
    return flags;
  endfunction

  logic control_clk;
  logic data_clk;
  logic params_clk;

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

  // north-east copy of the mode and the row bounds
  logic    mode_q;
  bounds_t bounds_q;

  dbe_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (load_params),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    mode_q <= active_mode;
    bounds_q.last_row <= $signed({1'b0, active_height}) - 14'sd1;
    bounds_q.last_reduced <= $signed({1'b0, active_height}) - 14'sd3;
    bounds_q.last_pair_write <= $signed({1'b0, active_height}) - 14'sd4;
  end

  // slot tokens, row flags and columns; the flags of the next row are prepared ahead
  // from its number, so that no adder sits in front of the comparisons
  dbe_token_t         entering;
  logic signed [13:0] next_row_q;
  logic signed [13:0] row_start;
  row_flags_t         row_flags_q;
  row_flags_t         next_flags_q;
  row_flags_t         start_flags_q;
  row_flags_t         entering_flags;
  dbe_token_t         token_q [0:LAST_STAGE];
  row_flags_t         flags_q [0:LAST_STAGE];
  logic [8:0]         column_q [0:LAST_STAGE];

  assign entering = mode_q ? reconstruct_token : base_token;
  assign row_start = mode_q ? -14'sd1 : -14'sd6;

  always_comb begin
    if (entering.strip) begin
      entering_flags = start_flags_q;
    end else if (entering.first) begin
      entering_flags = next_flags_q;
    end else begin
      entering_flags = row_flags_q;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        token_q[stage] <= '0;
      end
    end else begin
      token_q[0] <= entering;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        token_q[stage] <= token_q[stage-1];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (entering.valid) begin
      if (entering.strip) begin
        next_row_q <= row_start + 14'sd1;
      end else if (entering.first) begin
        next_row_q <= next_row_q + 14'sd1;
      end
      column_q[0] <= entering.first ? '0 : column_q[0] + 9'd1;
      row_flags_q <= entering_flags;
    end
    start_flags_q <= row_flags(row_start, mode_q, bounds_q);
    next_flags_q <= row_flags(next_row_q, mode_q, bounds_q);
    flags_q[0] <= entering_flags;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      flags_q[stage] <= flags_q[stage-1];
      column_q[stage] <= column_q[stage-1];
    end
  end

  // stage 0: read the reduced rows, one word of two reduced pixels per two pairs
  logic [1:0] read_memory;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      read_memory[i] = token_q[0].valid && !column_q[0][0]
                    && ((flags_q[0].read_q && flags_q[0].q_memory == 1'(i))
                     || (flags_q[0].read_other && flags_q[0].q_memory != 1'(i)));
    end
  end

  // stage 3: reduced pixels of rows qy and ny, or the even row's pair sums. The odd pair
  // takes the word read for the even pair from a copy, because a read captured during a
  // stall may replace the wrapper's read data before the odd pair comes.
  logic [31:0] word_q [2];
  logic [31:0] word [2];
  logic [31:0] near_word;
  logic [31:0] far_word;

  always_ff @(posedge data_clk) begin
    if (token_q[DATA].valid && !column_q[DATA][0]) begin
      word_q[0] <= reduced_read_data_0;
      word_q[1] <= reduced_read_data_1;
    end
  end

  assign word[0] = column_q[DATA][0] ? word_q[0] : reduced_read_data_0;
  assign word[1] = column_q[DATA][0] ? word_q[1] : reduced_read_data_1;
  assign near_word = flags_q[DATA].q_memory ? word[1] : word[0];
  assign far_word = flags_q[DATA].q_memory ? word[0] : word[1];

  logic [11:0] near_q [4:5];
  logic [11:0] far_q [4:5];
  logic [14:0] even_pair_sum_4;
  logic [14:0] pair_sum_q [4:REDUCED_WRITE+GAP];

  always_ff @(posedge data_clk) begin
    near_q[4] <= column_q[DATA][0] ? near_word[27:16] : near_word[11:0];
    far_q[4] <= column_q[DATA][0] ? far_word[27:16] : far_word[11:0];
    even_pair_sum_4 <= column_q[DATA][0] ? far_word[30:16] : far_word[14:0];
    pair_sum_q[4] <= 15'(base[0]) + 15'(base[1]);
    near_q[5] <= near_q[4];
    far_q[5] <= far_q[4];
    for (int stage = 5; stage <= REDUCED_WRITE + GAP; stage++) begin
      pair_sum_q[stage] <= pair_sum_q[stage-1];
    end
  end

  // stage 4: reduced pixel min(4095, (even pair sum + odd pair sum + 8) / 16)
  logic [16:0] reduce_total;
  logic [11:0] reduced_q [5:REDUCED_WRITE+GAP];

  assign reduce_total = 17'(even_pair_sum_4) + 17'(pair_sum_q[4]) + 17'd8;

  always_ff @(posedge data_clk) begin
    reduced_q[5] <= reduce_total[16] ? 12'hfff : reduce_total[15:4];
    for (int stage = 6; stage <= REDUCED_WRITE + GAP; stage++) begin
      reduced_q[stage] <= reduced_q[stage-1];
    end
  end

  // stage 5: column term 3*Q(qy) + Q(ny); ny is row qy when clamped, and in decompose
  // the reduced row being formed when y is odd
  logic [11:0] neighbour;
  logic [13:0] column_term_q [NEWEST:OLDEST];

  always_comb begin
    if (flags_q[5].clamp) begin
      neighbour = near_q[5];
    end else if (flags_q[5].bypass) begin
      neighbour = reduced_q[5];
    end else begin
      neighbour = far_q[5];
    end
  end

  always_ff @(posedge data_clk) begin
    column_term_q[NEWEST] <= {1'b0, near_q[5], 1'b0} + 14'(near_q[5]) + 14'(neighbour);
    for (int stage = NEWEST + 1; stage <= OLDEST; stage++) begin
      column_term_q[stage] <= column_term_q[stage-1];
    end
  end

  // pair sums of an even base row, or a reduced pair, into the older row's memory;
  // coarse pairs of reconstruct likewise
  logic       reduced_write;
  logic       coarse_write;
  logic [1:0] write_memory;
  logic [7:0] write_address;

  assign reduced_write = token_q[REDUCED_WRITE].valid && column_q[REDUCED_WRITE][0]
                      && (flags_q[REDUCED_WRITE].pair_write || flags_q[REDUCED_WRITE].reduce);
  assign coarse_write = token_q[COARSE].valid && !column_q[COARSE][0] && flags_q[COARSE].coarse;

  always_comb begin
    if (mode_q) begin
      write_memory[0] = coarse_write && flags_q[COARSE].q_memory;
      write_memory[1] = coarse_write && !flags_q[COARSE].q_memory;
      write_address = column_q[COARSE][8:1];
      reduced_write_data = {4'h0, coarse_beat[27:16], 4'h0, coarse_beat[11:0]};
    end else begin
      write_memory[0] = reduced_write && flags_q[REDUCED_WRITE].q_memory;
      write_memory[1] = reduced_write && !flags_q[REDUCED_WRITE].q_memory;
      write_address = column_q[REDUCED_WRITE][8:1];
      if (flags_q[REDUCED_WRITE].pair_write) begin
        reduced_write_data = {1'b0, pair_sum_q[REDUCED_WRITE], 1'b0, pair_sum_q[REDUCED_WRITE+GAP]};
      end else begin
        reduced_write_data = {4'h0, reduced_q[REDUCED_WRITE], 4'h0, reduced_q[REDUCED_WRITE+GAP]};
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_reduced
    assign reduced_request[i] = read_memory[i] || write_memory[i];
    assign reduced_write_enable[i] = write_memory[i];
    assign reduced_address[i] = write_memory[i] ? write_address : column_q[0][8:1];
  end

  // output 1: reduced pairs of decompose
  assign beat_valid_1 = token_q[REDUCED_WRITE].valid && column_q[REDUCED_WRITE][0]
                     && flags_q[REDUCED_WRITE].reduce;
  assign beat_data_1 = {4'h0, reduced_q[REDUCED_WRITE], 4'h0, reduced_q[REDUCED_WRITE+GAP]};
  assign beat_last_1 = token_q[REDUCED_WRITE].last;
  assign beat_user_1 = flags_q[REDUCED_WRITE].first_reduced && column_q[REDUCED_WRITE] == 9'd1;
  assign beat_end_1 = flags_q[REDUCED_WRITE].last_reduced && token_q[REDUCED_WRITE].last;

  // horizontal expand: (3V(c) + V(c-1) + 8) / 16 and (3V(c) + V(c+1) + 8) / 16, with
  // 3V + V' + 8 added in carry-save form first
  logic [13:0]      middle;
  logic [1:0][13:0] neighbours;
  logic [1:0][11:0] up;

  assign middle = column_term_q[MIDDLE];
  assign neighbours[0] = token_q[MIDDLE].first ? middle : column_term_q[OLDEST];
  assign neighbours[1] = token_q[MIDDLE].last ? middle : column_term_q[NEWEST];

  for (genvar i = 0; i < 2; i++) begin : g_up
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    logic [15:0] sum;
    logic [15:0] carry;
    logic [15:0] total;
    logic [11:0] up_q;

    assign first = {2'b00, middle};
    assign second = {1'b0, middle, 1'b0};
    assign third = {2'b00, neighbours[i]} + 16'd8;
    assign sum = first ^ second ^ third;
    assign carry = ((first & second) | (first & third) | (second & third)) << 1;
    assign total = sum + carry;

    always_ff @(posedge data_clk) begin
      up_q <= total[15:4];
    end

    assign up[i] = up_q;
  end

  // band delay banks: read three stages ahead of the band stage, write back there,
  // two rows per word (older row in the upper half)
  logic [1:0][15:0] partial_band_delayed;
  logic             delay_read;
  logic             delay_write;
  logic [63:0]      delay_word;
  logic [63:0]      delay_write_word;

  if (PARTIAL_BAND_DELAY > 0) begin : g_partial_band
    logic [1:0][15:0] partial_band_q [1:PARTIAL_BAND_DELAY];

    always_ff @(posedge data_clk) begin
      partial_band_q[1] <= partial_band;
      for (int stage = 2; stage <= PARTIAL_BAND_DELAY; stage++) begin
        partial_band_q[stage] <= partial_band_q[stage-1];
      end
    end

    assign partial_band_delayed = partial_band_q[PARTIAL_BAND_DELAY];
  end else begin : g_partial_band_direct
    assign partial_band_delayed = partial_band;
  end

  assign delay_read = token_q[DELAY_READ].valid && flags_q[DELAY_READ].band_delay;
  assign delay_write = token_q[BAND].valid && flags_q[BAND].band_delay;
  // bank select copies, one for each half of the word
  logic [1:0] odd_bank_q;

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    (* keep *) always_ff @(posedge control_clk) begin
      odd_bank_q[copy] <= column_q[BAND-1][0];
    end

    assign delay_word[32*copy +: 32] = odd_bank_q[copy] ? odd_read_data[32*copy +: 32]
                                                        : even_read_data[32*copy +: 32];
  end
  assign delay_write_word = {delay_word[31:0], partial_band_delayed};

  assign even_request = (delay_read && !column_q[DELAY_READ][0]) || (delay_write && !column_q[BAND][0]);
  assign even_write_enable = delay_write && !column_q[BAND][0];
  assign even_address = even_write_enable ? column_q[BAND][8:1] : column_q[DELAY_READ][8:1];
  assign even_write_data = delay_write_word;
  assign odd_request = (delay_read && column_q[DELAY_READ][0]) || (delay_write && column_q[BAND][0]);
  assign odd_write_enable = delay_write && column_q[BAND][0];
  assign odd_address = odd_write_enable ? column_q[BAND][8:1] : column_q[DELAY_READ][8:1];
  assign odd_write_data = delay_write_word;

  // reconstruct takes: the band pair just ahead of the band stage, the coarse pair at
  // the coarse write
  assign take_pre[0] = token_q[BAND-2].valid && mode_q && flags_q[BAND-2].expand;
  assign take_now[0] = token_q[BAND-1].valid && mode_q && flags_q[BAND-1].expand;
  assign take_pre[1] = token_q[COARSE-1].valid && !column_q[COARSE-1][0] && flags_q[COARSE-1].coarse;
  assign take_now[1] = coarse_write;

  logic [31:0] band_q;

  always_ff @(posedge data_clk) begin
    band_q <= band_beat;
  end

  // band stage: band = sat13(Pb - up), or reconstruction = clamp(B + up, 0, 4095)
  logic [1:0][15:0] result;
  logic [31:0]      result_q;

  for (genvar i = 0; i < 2; i++) begin : g_result
    logic signed [16:0] difference;
    logic signed [13:0] total;

    assign difference = 17'($signed(delay_word[32 + 16*i +: 16])) - 17'($signed({1'b0, up[i]}));
    assign total = 14'($signed(band_q[16*i +: 13])) + 14'($signed({1'b0, up[i]}));

    always_comb begin
      if (mode_q) begin
        if (total < 0) begin
          result[i] = '0;
        end else if (total > 14'sd4095) begin
          result[i] = 16'd4095;
        end else begin
          result[i] = 16'(total);
        end
      end else begin
        if (difference < -17'sd4096) begin
          result[i] = 16'hf000;
        end else if (difference > 17'sd4095) begin
          result[i] = 16'h0fff;
        end else begin
          result[i] = 16'(difference);
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    result_q <= result;
  end

  // output 0
  assign beat_valid_0 = token_q[OUTPUT].valid && flags_q[OUTPUT].expand;
  assign beat_data_0 = result_q;
  assign beat_last_0 = token_q[OUTPUT].last;
  assign beat_user_0 = flags_q[OUTPUT].first_row && token_q[OUTPUT].first;
  assign beat_end_0 = flags_q[OUTPUT].last_row && token_q[OUTPUT].last;

endmodule
