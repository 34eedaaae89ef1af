module dbe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_0;
  logic stage_1;
  logic [4:0] stretch_count;
  logic release_q;

  // two-stage release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // The count restarts on every assertion, so a reset pulse shorter than a
  // clk cycle still holds the core in reset for 34 edges after it ends. The
  // fabric side needs that long to see it.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stretch_count <= '0;
    end else if (stage_1 && !(&stretch_count)) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= &stretch_count;
    end
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : release_q;

endmodule
