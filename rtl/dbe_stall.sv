module dbe_stall (
  input  logic       clk,
  input  logic       rst_n,

  // registered state only: input buffers, takes at and ahead of the take stages, outputs
  input  logic [1:0] input_count_0,
  input  logic [1:0] input_count_1,
  input  logic [1:0] take_pre,
  input  logic [1:0] take_now,
  input  logic [1:0] output_count_0,
  input  logic [1:0] output_count_1,

  output logic       stall_west,
  output logic       stall_centre,
  output logic       stall_south_east,
  output logic       stall_north_east
);

  localparam int REGIONS = 4;

  logic output_full;

  // an output holding two or more beats can take at most one more
  assign output_full = output_count_0[1] || output_count_1[1];

  // One logical stall, one copy per floorplan region. Each copy computes the next state
  // from its own value, so that no copy drives logic outside its region.
  (* keep *) logic [REGIONS-1:0] stall_q;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic [1:0] take_next;
    logic [1:0] pop;
    logic [1:0] starved;
    logic [1:0][1:0] count;

    assign count = {input_count_1, input_count_0};

    for (genvar i = 0; i < 2; i++) begin : g_input
      assign take_next[i] = stall_q[region] ? take_now[i] : take_pre[i];
      assign pop[i] = take_now[i] && !stall_q[region];
      // the buffer may be empty next cycle, since a beat arriving now is not counted
      assign starved[i] = take_next[i] && (count[i] == 2'd0 || (count[i] == 2'd1 && pop[i]));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_q[region] <= 1'b0;
      end else begin
        stall_q[region] <= output_full || (|starved);
      end
    end
  end

  assign stall_west = stall_q[0];
  assign stall_centre = stall_q[1];
  assign stall_south_east = stall_q[2];
  assign stall_north_east = stall_q[3];

endmodule
