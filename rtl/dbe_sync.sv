module dbe_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_0;
  logic [STAGES-1:1][WIDTH-1:0] stage_later;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_0 <= '0;
      stage_later <= '0;
    end else begin
      stage_0 <= data_in;
      stage_later[1] <= stage_0;
      for (int i = 2; i < STAGES; i++) begin
        stage_later[i] <= stage_later[i-1];
      end
    end
  end

  assign data_out = stage_later[STAGES-1];

endmodule
