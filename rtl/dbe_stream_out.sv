module dbe_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  // beats from the resample unit
  input  logic        beat_valid_0,
  input  logic [31:0] beat_data_0,
  input  logic        beat_last_0,
  input  logic        beat_user_0,
  input  logic        beat_end_0,
  input  logic        beat_valid_1,
  input  logic [31:0] beat_data_1,
  input  logic        beat_last_1,
  input  logic        beat_user_1,
  input  logic        beat_end_1,

  output logic [31:0] m0_axis_tdata,
  output logic        m0_axis_tvalid,
  input  logic        m0_axis_tready,
  output logic        m0_axis_tlast,
  output logic        m0_axis_tuser,
  output logic [31:0] m1_axis_tdata,
  output logic        m1_axis_tvalid,
  input  logic        m1_axis_tready,
  output logic        m1_axis_tlast,
  output logic        m1_axis_tuser,

  output logic [1:0]  count_0,
  output logic [1:0]  count_1,
  output logic [1:0]  end_transfer
);

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        user;
    logic        strip_end;
  } beat_t;

  logic [1:0]       beat_valid;
  beat_t [1:0]      beat_in;
  logic [1:0]       tready;
  beat_t [1:0]      head;
  logic [1:0]       head_valid;
  logic [1:0][1:0]  count;

  assign beat_valid = {beat_valid_1, beat_valid_0};
  assign beat_in[0] = {beat_data_0, beat_last_0, beat_user_0, beat_end_0};
  assign beat_in[1] = {beat_data_1, beat_last_1, beat_user_1, beat_end_1};
  assign tready = {m1_axis_tready, m0_axis_tready};

  // output register (entry 0) and two skid entries
  for (genvar i = 0; i < 2; i++) begin : g_output
    beat_t      entry_q [3];
    beat_t      entry_next [3];
    beat_t      entry_popped [2];
    beat_t      entry_kept [3];
    logic [1:0] count_q;
    logic       push;
    logic       pop;
    logic       end_transfer_q;

    assign push = beat_valid[i] && !stall;
    assign pop = (count_q != 2'd0) && tready[i] && rst_n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + {1'b0, push} - {1'b0, pop};
      end
    end

    // Both outcomes of a cycle are prepared from registered state, so that tready only
    // selects between them.
    always_comb begin
      entry_popped[0] = (push && count_q == 2'd1) ? beat_in[i] : entry_q[1];
      entry_popped[1] = (push && count_q == 2'd2) ? beat_in[i] : entry_q[2];
      entry_kept[0] = (push && count_q == 2'd0) ? beat_in[i] : entry_q[0];
      entry_kept[1] = (push && count_q == 2'd1) ? beat_in[i] : entry_q[1];
      entry_kept[2] = (push && count_q == 2'd2) ? beat_in[i] : entry_q[2];
      entry_next[0] = pop ? entry_popped[0] : entry_kept[0];
      entry_next[1] = pop ? entry_popped[1] : entry_kept[1];
      entry_next[2] = entry_kept[2];
    end

    // the framing bits are reset, so that no output is unknown before the first beat
    always_ff @(posedge clk) begin
      for (int k = 0; k < 3; k++) begin
        entry_q[k].data <= entry_next[k].data;
        if (!rst_n) begin
          entry_q[k].last <= 1'b0;
          entry_q[k].user <= 1'b0;
          entry_q[k].strip_end <= 1'b0;
        end else begin
          entry_q[k].last <= entry_next[k].last;
          entry_q[k].user <= entry_next[k].user;
          entry_q[k].strip_end <= entry_next[k].strip_end;
        end
      end
    end

    assign head[i] = entry_q[0];
    assign head_valid[i] = count_q != 2'd0;
    assign count[i] = count_q;

    // registered, so that tready reaches only the registers of this unit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_transfer_q <= 1'b0;
      end else begin
        end_transfer_q <= pop && entry_q[0].strip_end;
      end
    end

    assign end_transfer[i] = end_transfer_q;
  end

  // no beat is offered while the core is in reset
  assign m0_axis_tdata = head[0].data;
  assign m0_axis_tvalid = head_valid[0] & rst_n;
  assign m0_axis_tlast = head[0].last;
  assign m0_axis_tuser = head[0].user;
  assign m1_axis_tdata = head[1].data;
  assign m1_axis_tvalid = head_valid[1] & rst_n;
  assign m1_axis_tlast = head[1].last;
  assign m1_axis_tuser = head[1].user;

  assign count_0 = count[0];
  assign count_1 = count[1];

endmodule
