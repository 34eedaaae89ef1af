module dbe_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic [31:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  input  logic        s0_axis_tuser,
  input  logic [31:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  input  logic        s1_axis_tuser,

  // strip control
  input  logic        input_idle,
  input  logic [1:0]  input_strip,
  input  logic [1:0]  take,
  output logic [1:0]  input_user,

  // buffer heads and occupancy
  output logic [31:0] head_0,
  output logic [31:0] head_1,
  output logic [1:0]  count_0,
  output logic [1:0]  count_1
);

  logic [1:0][31:0] port_data;
  logic [1:0]       port_valid;
  logic [1:0]       port_user;
  logic [1:0]       ready;
  logic [1:0][1:0]  count;
  logic [1:0][31:0] head;

  assign port_data = {s1_axis_tdata, s0_axis_tdata};
  assign port_valid = {s1_axis_tvalid, s0_axis_tvalid};
  assign port_user = {s1_axis_tuser, s0_axis_tuser};

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic [1:0]  count_q;
    logic [31:0] data_q [2];
    logic        user_q [2];
    logic        head_valid;
    logic        held;
    logic        discard;
    logic        pop;
    logic        push;

    // Between strips a head without TUSER is dropped and a head with TUSER waits for
    // the strip start. During a strip every beat is data and leaves when taken.
    assign head_valid = count_q != 2'd0;
    assign held = head_valid && user_q[0];
    assign discard = input_idle && head_valid && !user_q[0];
    assign pop = discard || (input_strip[i] && take[i] && !stall);

    always_comb begin
      if (input_idle) begin
        ready[i] = !held && (count_q != 2'd2 || discard);
      end else if (input_strip[i]) begin
        ready[i] = count_q != 2'd2 || pop;
      end else begin
        ready[i] = 1'b0;
      end
    end

    assign push = port_valid[i] && ready[i] && rst_n;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + {1'b0, push} - {1'b0, pop};
      end
    end

    // two entries, entry 0 is the head
    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && count_q == 2'd1) begin
          data_q[0] <= port_data[i];
          user_q[0] <= port_user[i];
        end else begin
          data_q[0] <= data_q[1];
          user_q[0] <= user_q[1];
        end
        if (push && count_q == 2'd2) begin
          data_q[1] <= port_data[i];
          user_q[1] <= port_user[i];
        end
      end else if (push) begin
        if (count_q == 2'd0) begin
          data_q[0] <= port_data[i];
          user_q[0] <= port_user[i];
        end else begin
          data_q[1] <= port_data[i];
          user_q[1] <= port_user[i];
        end
      end
    end

    assign count[i] = count_q;
    assign head[i] = data_q[0];
    assign input_user[i] = held;
  end

  // no beat is accepted while the core is in reset
  assign s0_axis_tready = ready[0] & rst_n;
  assign s1_axis_tready = ready[1] & rst_n;

  assign head_0 = head[0];
  assign head_1 = head[1];
  assign count_0 = count[0];
  assign count_1 = count[1];

endmodule
