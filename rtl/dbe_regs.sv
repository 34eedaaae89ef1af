module dbe_regs
  import dbe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq_done,

  output logic        swap_request,
  output dbe_params_t shadow_params,
  input  logic        swap_acknowledge,
  input  logic        done_event,
  input  logic        core_busy,
  input  logic        core_in_reset
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [9:0] STRIP_COUNT_WORD = 10'h005;
  localparam logic [9:0] REVISION_WORD = 10'h006;
  localparam logic [9:0] MODE_WORD = 10'h008;
  localparam logic [9:0] WIDTH_WORD = 10'h009;
  localparam logic [9:0] HEIGHT_WORD = 10'h00A;
  localparam logic [9:0] EPS_WORD = 10'h00B;
  localparam logic [9:0] GAIN_WORD = 10'h00C;
  localparam logic [9:0] CORING_WORD = 10'h00D;
  localparam logic [9:0] NEGATIVE_GAIN_WORD = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h4442_4531;
  localparam logic [15:0] REVISION_VALUE = 16'h0105;

  logic        transfer;
  logic [9:0]  address_word;
  logic        size_error;
  logic        locked_address;
  logic        error_start;

  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_word;
  logic        write_access;

  logic [2:0]  settle_left;
  logic        settling;

  logic        commit;
  logic        request_hold;
  logic        swap_pending;
  logic        swap_pending_next;
  logic        swap_held;
  logic        swap_held_next;

  logic        done_taken;
  logic        done;
  logic        done_next;
  logic        done_enable;
  logic        done_enable_next;
  logic [15:0] strip_count;

  logic [10:0] width_written;
  logic [12:0] height_written;
  logic [19:0] eps_written;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign address_word = haddr[11:2];
  assign size_error = hsize != 3'd2;

  always_comb begin
    case (address_word)
      CONTROL_WORD,
      MODE_WORD,
      WIDTH_WORD,
      HEIGHT_WORD,
      EPS_WORD,
      GAIN_WORD,
      CORING_WORD,
      NEGATIVE_GAIN_WORD: locked_address = 1'b1;
      default: locked_address = 1'b0;
    endcase
  end

  // The lock is judged on the swap-pending state of the data phase, so a
  // shadow write right behind a commit is refused.
  assign error_start = transfer & (size_error | (hwrite & locked_address & swap_pending_next));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
    end else if (hready) begin
      data_valid <= transfer & ~error_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_write <= hwrite;
      data_word <= address_word;
    end
  end

  // error response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (error_start) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      hresp <= 1'b0;
    end
  end

  // An acknowledge or done that the core sent just before it saw hresetn can reach the
  // crossing's output up to five cycles after hresetn rises. Done events are dropped for
  // those five cycles, and a commit is held until they end, since an acknowledge does not
  // clear a held commit.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_left <= 3'd5;
    end else if (settling) begin
      settle_left <= settle_left - 3'd1;
    end
  end

  assign settling = settle_left != '0;

  // data phase
  assign write_access = data_valid & data_write & hready;
  assign commit = write_access & (data_word == CONTROL_WORD) & hwdata[0];

  // swap request, held while the core is in reset or the crossings settle
  assign request_hold = core_in_reset | settling;

  always_comb begin
    swap_pending_next = swap_pending;
    swap_held_next = swap_held;
    if (commit) begin
      swap_pending_next = 1'b1;
      swap_held_next = request_hold;
    end else if (swap_held) begin
      swap_held_next = request_hold;
    end else if (core_in_reset || swap_acknowledge) begin
      swap_pending_next = 1'b0;
    end
  end

  assign swap_request = (commit | swap_held) & ~request_hold;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      swap_pending <= 1'b0;
      swap_held <= 1'b0;
    end else begin
      swap_pending <= swap_pending_next;
      swap_held <= swap_held_next;
    end
  end

  // done flag and interrupt
  assign done_taken = done_event & ~settling;

  always_comb begin
    done_next = done;
    if (done_taken) begin
      done_next = 1'b1;
    end else if (write_access && data_word == IRQ_STATUS_WORD && hwdata[0]) begin
      done_next = 1'b0;
    end
  end

  always_comb begin
    done_enable_next = done_enable;
    if (write_access && data_word == IRQ_ENABLE_WORD) begin
      done_enable_next = hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done <= 1'b0;
      done_enable <= 1'b0;
      irq_done <= 1'b0;
    end else begin
      done <= done_next;
      done_enable <= done_enable_next;
      irq_done <= done_next & done_enable_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      strip_count <= '0;
    end else if (done_taken) begin
      strip_count <= strip_count + 16'd1;
    end
  end

  // shadow set, stored within its limits
  always_comb begin
    width_written = hwdata[10:0];
    if (hwdata[10:0] < 11'(WIDTH_MIN)) begin
      width_written = 11'(WIDTH_MIN);
    end else if (hwdata[10:0] > 11'(WIDTH_MAX)) begin
      width_written = 11'(WIDTH_MAX);
    end
    width_written[1:0] = 2'b00;
  end

  always_comb begin
    height_written = hwdata[12:0];
    if (hwdata[12:0] < 13'(HEIGHT_MIN)) begin
      height_written = 13'(HEIGHT_MIN);
    end
    height_written[0] = 1'b0;
  end

  always_comb begin
    eps_written = hwdata[19:0];
    if (hwdata[19:0] == '0) begin
      eps_written = 20'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_params.mode <= 1'b0;
      shadow_params.width <= 11'd1024;
      shadow_params.height <= 13'd16;
      shadow_params.eps <= 20'd1;
      shadow_params.gain <= 12'd256;
      shadow_params.coring <= 12'd0;
      shadow_params.negative_gain <= 12'd256;
      shadow_params.split <= 1'b0;
    end else if (write_access) begin
      case (data_word)
        MODE_WORD: shadow_params.mode <= hwdata[0];
        WIDTH_WORD: shadow_params.width <= width_written;
        HEIGHT_WORD: shadow_params.height <= height_written;
        EPS_WORD: shadow_params.eps <= eps_written;
        GAIN_WORD: shadow_params.gain <= hwdata[11:0];
        CORING_WORD: shadow_params.coring <= hwdata[11:0];
        NEGATIVE_GAIN_WORD: begin
          shadow_params.negative_gain <= hwdata[11:0];
          shadow_params.split <= hwdata[16];
        end
        default: ;
      endcase
    end
  end

  // read data, zero outside the data phase of a read
  always_comb begin
    hrdata = '0;
    if (data_valid && !data_write) begin
      case (data_word)
        ID_WORD: hrdata = ID_VALUE;
        STATUS_WORD: hrdata[2:0] = {core_in_reset, core_busy & ~core_in_reset, swap_pending};
        IRQ_STATUS_WORD: hrdata[0] = done;
        IRQ_ENABLE_WORD: hrdata[0] = done_enable;
        STRIP_COUNT_WORD: hrdata[15:0] = strip_count;
        REVISION_WORD: hrdata[15:0] = REVISION_VALUE;
        MODE_WORD: hrdata[0] = shadow_params.mode;
        WIDTH_WORD: hrdata[10:0] = shadow_params.width;
        HEIGHT_WORD: hrdata[12:0] = shadow_params.height;
        EPS_WORD: hrdata[19:0] = shadow_params.eps;
        GAIN_WORD: hrdata[11:0] = shadow_params.gain;
        CORING_WORD: hrdata[11:0] = shadow_params.coring;
        NEGATIVE_GAIN_WORD: {hrdata[16], hrdata[11:0]} = {shadow_params.split, shadow_params.negative_gain};
        default: ;
      endcase
    end
  end

endmodule
