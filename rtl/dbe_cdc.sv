module dbe_cdc
  import dbe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        swap_request,
  input  dbe_params_t shadow_params,
  output logic        swap_acknowledge,
  output logic        done_event,
  output logic        core_busy,
  output logic        core_in_reset,

  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_reset_copy_n,
  output logic        pending_valid,
  output dbe_params_t pending_params,
  input  logic        activate,
  input  logic        strip_done,
  input  logic        busy,
  output logic        fabric_in_reset
);

  logic request_toggle;
  dbe_params_t request_params;
  logic core_reset_seen_n;
  logic fabric_side_reset;
  logic acknowledge_seen;
  logic acknowledge_reference;
  logic done_seen;
  logic done_reference;

  logic fabric_reset_seen_n;
  logic [3:0] fabric_reset_hold;
  logic core_side_reset;
  logic request_seen;
  logic request_reference;
  logic request_event;
  logic acknowledge_toggle;
  logic done_toggle;
  logic busy_q;

  // Reset copies take two stages and toggles three, so a reset that changes
  // a sending toggle is always seen by the receiver first, and the change
  // arrives while the receiver still drops events.

  // fabric side: swap request toggle
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
    end else if (swap_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // fabric side: the set sent with the request
  // hresetn clears the shadow set while a request may still be crossing, so
  // the request carries a copy of its own. The copy has no reset and changes
  // only when a request is sent, so it is held still while the request and
  // its capture below cross.
  always_ff @(posedge hclk) begin
    if (swap_request) begin
      request_params <= shadow_params;
    end
  end

  // fabric side: core reset copy
  dbe_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (core_reset_copy_n),
    .data_out (core_reset_seen_n)
  );

  assign core_in_reset = ~core_reset_seen_n;
  assign fabric_side_reset = ~hresetn | core_in_reset;

  // fabric side: swap acknowledge
  dbe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge hclk) begin
    acknowledge_reference <= acknowledge_seen;
  end

  assign swap_acknowledge = (acknowledge_seen ^ acknowledge_reference) & ~fabric_side_reset;

  // fabric side: strip done
  dbe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_done_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (done_toggle),
    .data_out (done_seen)
  );

  always_ff @(posedge hclk) begin
    done_reference <= done_seen;
  end

  assign done_event = (done_seen ^ done_reference) & ~fabric_side_reset;

  // fabric side: busy level
  dbe_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_busy_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (busy_q),
    .data_out (core_busy)
  );

  // core side: fabric reset copy
  dbe_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (hresetn),
    .data_out (fabric_reset_seen_n)
  );

  // A one-cycle hresetn clears the request toggle at the edge where it ends,
  // and that change needs three stages here. It may also arrive up to one clk
  // period after the rise of hresetn, within the crossing's bound, and be
  // sampled one edge late. The copy is held four more cycles so that it
  // still masks the change.
  always_ff @(posedge clk) begin
    fabric_reset_hold <= {fabric_reset_hold[2:0], fabric_reset_seen_n};
  end

  assign fabric_in_reset = ~(fabric_reset_seen_n & (&fabric_reset_hold));
  assign core_side_reset = ~core_reset_n | fabric_in_reset;

  // core side: swap request
  dbe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  always_ff @(posedge clk) begin
    request_reference <= request_seen;
  end

  assign request_event = request_seen ^ request_reference;

  // pending set, with the resets first so that a request seen in reset is dropped
  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      pending_valid <= 1'b0;
    end else if (request_event) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  // The request's set is held still while its request is out, so it is taken
  // here as qualified data on the synchronized request alone.
  always_ff @(posedge clk) begin
    if (request_event) begin
      pending_params <= request_params;
    end
  end

  // core side: acknowledge, done and busy
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (activate) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // A strip that ends while the fabric is seen in reset sends no done, so
  // its event cannot reach the fabric after hresetn has risen.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_toggle <= 1'b0;
    end else if (strip_done && !fabric_in_reset) begin
      done_toggle <= ~done_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

endmodule
