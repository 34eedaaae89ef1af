module stream_out_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        stall,
  input logic        beat_valid_0,
  input logic [31:0] beat_data_0,
  input logic        beat_last_0,
  input logic        beat_user_0,
  input logic        beat_end_0,
  input logic        beat_valid_1,
  input logic [31:0] beat_data_1,
  input logic        beat_last_1,
  input logic        beat_user_1,
  input logic        beat_end_1,
  input logic        m0_axis_tready,
  input logic        m1_axis_tready,
  input logic [5:0]  reset_strip_end
);

  // the unit as built, and a copy whose strip-end bits take any value in reset
  typedef struct packed {
    logic [31:0] data_0;
    logic        valid_0;
    logic        last_0;
    logic        user_0;
    logic [31:0] data_1;
    logic        valid_1;
    logic        last_1;
    logic        user_1;
    logic [1:0]  count_0;
    logic [1:0]  count_1;
    logic [1:0]  end_transfer;
  } ports_t;

  ports_t built;
  ports_t free;

  dbe_stream_out u_built (
    .clk, .rst_n, .stall,
    .beat_valid_0, .beat_data_0, .beat_last_0, .beat_user_0, .beat_end_0,
    .beat_valid_1, .beat_data_1, .beat_last_1, .beat_user_1, .beat_end_1,
    .m0_axis_tdata(built.data_0), .m0_axis_tvalid(built.valid_0), .m0_axis_tready,
    .m0_axis_tlast(built.last_0), .m0_axis_tuser(built.user_0),
    .m1_axis_tdata(built.data_1), .m1_axis_tvalid(built.valid_1), .m1_axis_tready,
    .m1_axis_tlast(built.last_1), .m1_axis_tuser(built.user_1),
    .count_0(built.count_0), .count_1(built.count_1), .end_transfer(built.end_transfer)
  );

  dbe_stream_out_free u_free (
    .reset_strip_end,
    .clk, .rst_n, .stall,
    .beat_valid_0, .beat_data_0, .beat_last_0, .beat_user_0, .beat_end_0,
    .beat_valid_1, .beat_data_1, .beat_last_1, .beat_user_1, .beat_end_1,
    .m0_axis_tdata(free.data_0), .m0_axis_tvalid(free.valid_0), .m0_axis_tready,
    .m0_axis_tlast(free.last_0), .m0_axis_tuser(free.user_0),
    .m1_axis_tdata(free.data_1), .m1_axis_tvalid(free.valid_1), .m1_axis_tready,
    .m1_axis_tlast(free.last_1), .m1_axis_tuser(free.user_1),
    .count_0(free.count_0), .count_1(free.count_1), .end_transfer(free.end_transfer)
  );

  // both start in reset
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // Data registers are not reset, so tdata is compared only with tvalid high.
  always_comb begin
    if (first) assume (!rst_n);
    if (!first) begin
      assert (built.valid_0 == free.valid_0 && built.valid_1 == free.valid_1);
      assert (built.count_0 == free.count_0 && built.count_1 == free.count_1);
      assert (built.end_transfer == free.end_transfer);
      assert (built.last_0 == free.last_0 && built.user_0 == free.user_0);
      assert (built.last_1 == free.last_1 && built.user_1 == free.user_1);
      if (built.valid_0) assert (built.data_0 == free.data_0);
      if (built.valid_1) assert (built.data_1 == free.data_1);
    end
  end

endmodule
