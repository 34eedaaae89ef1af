module dbe_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         request,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         pin_clk;
  logic         request_q;
  logic         write_enable_q;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;
  logic         macro_enable;
  logic [255:0] macro_read_data;
  logic         read_q;
  logic         capture_clk;

  // pin registers, frozen by the stall
  dbe_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    request_q <= request;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  // macro
  assign macro_enable = request_q & ~stall;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_read_data)
  );

  // The read capture runs outside the stall, because the macro's output is
  // valid only in the cycle after the read, stalled or not.
  always_ff @(posedge clk) begin
    read_q <= macro_enable & ~write_enable_q;
  end

  dbe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
