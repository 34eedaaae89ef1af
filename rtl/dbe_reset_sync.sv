module dbe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic reset_copy_n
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

  // The stretch count clears from the synchronized stage, so a reset pulse
  // shorter than a clk cycle still holds the core in reset for 34 edges after
  // it ends, long enough for the fabric side to see it.
  always_ff @(posedge clk) begin
    if (!stage_1) begin
      stretch_count <= '0;
    end else if (!(&stretch_count)) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  // The release flop also clears with rst_n at once, so the fabric side's copy
  // asserts while clk is stopped, as the core reset does.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_q <= 1'b0;
    end else if (!stage_1) begin
      release_q <= 1'b0;
    end else begin
      release_q <= &stretch_count;
    end
  end

  // The copy for the fabric side is the release flop alone, so its
  // synchronizer sees one flop and no logic.
  assign reset_out_n = test_mode ? reset_in_n : (release_q & stage_1);
  assign reset_copy_n = test_mode ? reset_in_n : release_q;

endmodule
