module dbe_ctrl
  import dbe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,

  // parameter sets
  input  logic        pending_valid,
  input  dbe_params_t pending_params,
  output logic        activate,
  output logic        strip_done,
  output logic        busy,
  output dbe_params_t active_params,
  output logic        load_params,
  output logic [19:0] solver_eps,

  // streams
  input  logic [1:0]  input_user,
  output logic        input_idle,
  output logic [1:0]  input_strip,
  input  logic [1:0]  output_end,
  output logic        take_pre,
  output logic        take_now,

  // unit clock enables
  output logic        decompose_on,
  output logic        resample_on,

  // slots for the pixel box, at the take stage
  output dbe_token_t  pixel_token,
  output logic [8:0]  pixel_column,
  output logic        pixel_init,
  output logic        pixel_flush,
  output logic        pixel_read,
  output logic        pixel_write,
  output logic        pixel_solve,

  // slots for the resample unit in reconstruct, one stage ahead of the take stage
  output dbe_token_t  reconstruct_token
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  typedef struct packed {
    logic take;
    logic init;
    logic flush;
    logic read;
    logic write;
    logic solver;
  } row_flags_t;

  // Pixel-box flags of step s + 1, from bounds set at the strip start, so that no adder
  // sits in front of the comparisons. A step t takes a row while t < R, reads the stack
  // for 1 <= t <= R+3 and feeds the solver for 2 <= t <= R+1.
  function automatic row_flags_t following_flags(input logic [13:0] step, input logic [13:0] height_less_1,
                                                 input logic [13:0] height_plus_2, input logic [13:0] height);
    row_flags_t flags;
    flags.take = step < height_less_1;
    flags.init = 1'b0;
    flags.flush = step >= height_less_1;
    flags.read = step <= height_plus_2;
    flags.write = step <= height_plus_2;
    flags.solver = (step != '0) && (step <= height);
    return flags;
  endfunction

  state_t      state_q;
  logic        active_valid_q;
  logic        next_mode;
  logic        start;
  logic        pipeline_clk;
  logic        active_clk;
  logic        eps_clk;

  // strip start
  assign next_mode = pending_valid ? pending_params.mode : active_params.mode;
  assign start = (state_q == IDLE) && !stall && (pending_valid || active_valid_q)
               && input_user[0] && (!next_mode || input_user[1]);

  // active set, loaded from the pending set at a strip start
  dbe_clock_gate u_active_gate (
    .clk       (clk),
    .enable    ((start & pending_valid) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // The mode selects the resampler's token source, so it resets to decompose.
  always_ff @(posedge active_clk) begin
    active_params <= pending_params;
    if (!rst_n) begin
      active_params.mode <= 1'b0;
    end
  end

  // centre copy for the solver
  assign load_params = state_q == LOAD;

  dbe_clock_gate u_eps_gate (
    .clk       (clk),
    .enable    (load_params),
    .scan_en   (scan_en),
    .gated_clk (eps_clk)
  );

  always_ff @(posedge eps_clk) begin
    solver_eps <= active_params.eps;
  end

  // strip status, outside the stall so that the end of a strip is seen while stalled
  logic [1:0] end_seen_q;
  logic [1:0] seen;
  logic       finished;

  assign seen = end_seen_q | output_end;
  assign finished = busy && seen[0] && (seen[1] || active_params.mode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid_q <= 1'b0;
      activate <= 1'b0;
      busy <= 1'b0;
      strip_done <= 1'b0;
      end_seen_q <= '0;
    end else begin
      activate <= start && pending_valid;
      strip_done <= finished;
      if (start) begin
        active_valid_q <= 1'b1;
        busy <= 1'b1;
        end_seen_q <= '0;
      end else if (finished) begin
        busy <= 1'b0;
        end_seen_q <= '0;
      end else begin
        end_seen_q <= seen;
      end
    end
  end

  // slot counters and tokens, frozen by the stall
  dbe_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  logic [13:0] height_q;
  logic [13:0] height_less_1_q;
  logic [13:0] height_plus_2_q;
  logic [9:0]  pairs_q;
  logic [8:0]  last_column_q;
  logic [10:0] last_slot_q;
  logic [13:0] last_step_q;
  logic [13:0] step_q;
  logic [10:0] slot_q;
  row_flags_t  row_q;

  logic        slot_valid;
  logic [8:0]  slot_column;
  logic        row_end;
  logic        strip_end;
  logic [10:0] row_slots;

  always_comb begin
    if (LANES == 1) begin
      slot_valid = !slot_q[0] && (slot_q[10:1] < pairs_q);
      slot_column = slot_q[9:1];
      row_slots = {active_params.width[10:1], 1'b0};
    end else begin
      slot_valid = slot_q < {1'b0, pairs_q};
      slot_column = slot_q[8:0];
      row_slots = {1'b0, active_params.width[10:1]};
    end
    if (row_slots < 11'(ROW_CYCLES_MIN)) begin
      row_slots = 11'(ROW_CYCLES_MIN);
    end
  end

  assign row_end = slot_q == last_slot_q;
  assign strip_end = row_end && (step_q == last_step_q);

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          state_q <= RUN;
        end
        RUN: begin
          if (strip_end) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          if (!busy) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (state_q == LOAD) begin
      height_q <= {1'b0, active_params.height};
      height_less_1_q <= {1'b0, active_params.height} - 14'd1;
      height_plus_2_q <= {1'b0, active_params.height} + 14'd2;
      pairs_q <= active_params.width[10:1];
      last_column_q <= 9'(active_params.width[10:1] - 10'd1);
      last_slot_q <= row_slots - 11'd1;
      last_step_q <= active_params.mode ? {1'b0, active_params.height}
                                        : {1'b0, active_params.height} + 14'd5;
      step_q <= '0;
      slot_q <= '0;
      row_q.take <= 1'b1;
      row_q.init <= 1'b1;
      row_q.flush <= 1'b0;
      row_q.read <= 1'b0;
      row_q.write <= 1'b1;
      row_q.solver <= 1'b0;
    end else if (state_q == RUN) begin
      if (row_end) begin
        slot_q <= '0;
        step_q <= step_q + 14'd1;
        row_q <= following_flags(step_q, height_less_1_q, height_plus_2_q, height_q);
      end else begin
        slot_q <= slot_q + 11'd1;
      end
    end
  end

  // stage 0 and the take stage 1
  dbe_token_t token_0_q;
  logic [8:0] column_0_q;
  row_flags_t flags_0_q;
  dbe_token_t token_1_q;
  logic [8:0] column_1_q;
  row_flags_t flags_1_q;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      token_0_q <= '0;
      token_1_q <= '0;
    end else begin
      token_0_q.valid <= (state_q == RUN) && slot_valid;
      token_0_q.first <= (state_q == RUN) && slot_valid && (slot_column == '0);
      token_0_q.last <= (state_q == RUN) && slot_valid && (slot_column == last_column_q);
      token_0_q.strip <= (state_q == RUN) && slot_valid && (slot_column == '0) && (step_q == '0);
      token_1_q <= token_0_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    column_0_q <= slot_column;
    flags_0_q <= row_q;
    column_1_q <= column_0_q;
    flags_1_q <= flags_0_q;
  end

  // outputs
  assign input_idle = state_q == IDLE;
  assign input_strip[0] = state_q != IDLE;
  assign input_strip[1] = (state_q != IDLE) && active_params.mode;

  assign take_pre = token_0_q.valid && flags_0_q.take && !active_params.mode;
  assign take_now = token_1_q.valid && flags_1_q.take && !active_params.mode;

  assign pixel_token.valid = token_1_q.valid && !active_params.mode;
  assign pixel_token.first = token_1_q.first;
  assign pixel_token.last = token_1_q.last;
  assign pixel_token.strip = token_1_q.strip;
  assign pixel_column = column_1_q;
  assign pixel_init = flags_1_q.init;
  assign pixel_flush = flags_1_q.flush;
  assign pixel_read = flags_1_q.read;
  assign pixel_write = flags_1_q.write;
  assign pixel_solve = flags_1_q.solver;

  assign reconstruct_token.valid = token_0_q.valid && active_params.mode;
  assign reconstruct_token.first = token_0_q.first;
  assign reconstruct_token.last = token_0_q.last;
  assign reconstruct_token.strip = token_0_q.strip;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      decompose_on <= 1'b0;
      resample_on <= 1'b0;
    end else begin
      decompose_on <= (state_q != IDLE || start) && !(state_q == IDLE ? next_mode : active_params.mode);
      resample_on <= state_q != IDLE || start;
    end
  end

endmodule
