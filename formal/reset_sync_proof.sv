module reset_sync_proof (
  input logic clk,
  input logic reset_in_n
);

  logic reset_out_n;
  logic reset_copy_n;

  dbe_reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .test_mode(1'b0),
    .reset_out_n(reset_out_n),
    .reset_copy_n(reset_copy_n)
  );

  // clk and reset_in_n change freely between steps of the global clock
  (* gclk *) logic global_clock;

  logic       first = 1'b1;
  logic       clk_past;
  logic [5:0] edges;

  // rising clk edges before this step since reset_in_n was last low
  always @(posedge global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    if (!reset_in_n) begin
      edges <= '0;
    end else if (clk && !clk_past && edges != 6'd63) begin
      edges <= edges + 6'd1;
    end
  end

  // Both resets assert with rst_n at once and hold through the 33rd edge that samples it high,
  // so the release flop's clear ends while its D is 0 at any phase of clk.
  always_comb begin
    if (first) assume (!reset_in_n);
    if (!first) begin
      if (!reset_in_n) assert (!reset_out_n && !reset_copy_n);
      if (edges < 6'd33) assert (!reset_out_n && !reset_copy_n);
      cover (edges == 6'd33 && reset_out_n && reset_copy_n);
    end
  end

endmodule
