`timescale 1ns / 1ps

module dbe_crossing_tb;

  localparam int  CLK_PERIOD_PS = 889;
  localparam int  HCLK_PERIOD_PS = 4000;
  localparam real CLK_HIGH_NS = 0.444;
  localparam real CLK_LOW_NS = 0.445;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real CROSSING_DELAY_NS = 0.889;
  localparam int  STALL_LIMIT = 20000;

  // committed set, and the beats of its strip
  localparam int WIDTH = 64;
  localparam int HEIGHT = 8;
  localparam int IN_BEATS = WIDTH / 2 * HEIGHT;
  localparam int OUT0_BEATS = WIDTH / 2 * HEIGHT;
  localparam int OUT1_BEATS = WIDTH / 4 * HEIGHT / 2;

  // A flat strip has a variance of 0, so every band is 0 and every reduced pixel equals the
  // input at any eps, gain and coring.
  localparam logic [31:0] FLAT_BEAT = 32'h05A5_05A5;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_STRIP_COUNT = 12'h014;
  localparam logic [11:0] REG_WIDTH = 12'h024;
  localparam logic [11:0] REG_HEIGHT = 12'h028;

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic [31:0] s0_axis_tdata;
  logic        s0_axis_tvalid;
  logic        s0_axis_tready;
  logic        s0_axis_tlast;
  logic        s0_axis_tuser;
  logic [31:0] s1_axis_tdata;
  logic        s1_axis_tvalid;
  logic        s1_axis_tready;
  logic        s1_axis_tlast;
  logic        s1_axis_tuser;
  logic [31:0] m0_axis_tdata;
  logic        m0_axis_tvalid;
  logic        m0_axis_tready;
  logic        m0_axis_tlast;
  logic        m0_axis_tuser;
  logic [31:0] m1_axis_tdata;
  logic        m1_axis_tvalid;
  logic        m1_axis_tready;
  logic        m1_axis_tlast;
  logic        m1_axis_tuser;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq_done;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dbe dut (.*);

  int    errors = 0;
  string trial_name = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s [%s, %0.3f ns]", message, trial_name, $realtime);
  endfunction

  // clocks
  // A stretch request lengthens one low phase of clk, which moves its edges against hclk.
  int clk_stretch_ps = 0;
  longint clk_cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS);
      if (clk_stretch_ps > 0) begin
        #(clk_stretch_ps / 1000.0);
        clk_stretch_ps = 0;
      end
      clk = 1'b1;
      clk_cycle++;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #500us;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // crossing delays
  // The request toggle and hresetn reach the core's synchronizers one clk period late, within
  // the bounds of the constraints, and every other path keeps zero delay. The forces reach inside
  // dut, which the sign-off bench may not do, so this bench runs outside sign-off.
  logic request_late = 1'b0;
  logic hresetn_late = 1'b0;

  always @(dut.u_cdc.request_toggle) request_late <= #(CROSSING_DELAY_NS) dut.u_cdc.request_toggle;
  always @(hresetn) hresetn_late <= #(CROSSING_DELAY_NS) hresetn;

  initial begin
    force dut.u_cdc.u_request_sync.data_in = request_late;
    force dut.u_cdc.u_fabric_reset_sync.data_in = hresetn_late;
  end

  // A forced value is taken up in Verilator only when the net's own driver changes, so each change
  // of a late copy forces again.
  always @(request_late) force dut.u_cdc.u_request_sync.data_in = request_late;
  always @(hresetn_late) force dut.u_cdc.u_fabric_reset_sync.data_in = hresetn_late;

  // each synchronizer input follows its source one delay later, and nothing else moves
  realtime request_change = 0;
  realtime hresetn_change = 0;
  int      request_changes = 0;
  int      request_arrivals = 0;

  always @(dut.u_cdc.request_toggle) begin
    request_change = $realtime;
    request_changes++;
  end

  always @(hresetn) begin
    hresetn_change = $realtime;
    #0.001;
    if (dut.u_cdc.hresetn !== hresetn) begin
      fail("the forced synchronizer input delays hresetn at the port of u_cdc too");
    end
  end

  always @(dut.u_cdc.u_request_sync.data_in) begin
    request_arrivals++;
    if ($realtime > 1.0 && ($realtime - request_change - CROSSING_DELAY_NS > 0.0015
                            || $realtime - request_change - CROSSING_DELAY_NS < -0.0015)) begin
      fail($sformatf("the request toggle reached its synchronizer %0.3f ns after it changed",
                     $realtime - request_change));
    end
  end

  always @(dut.u_cdc.u_fabric_reset_sync.data_in) begin
    if ($realtime > 1.0 && ($realtime - hresetn_change - CROSSING_DELAY_NS > 0.0015
                            || $realtime - hresetn_change - CROSSING_DELAY_NS < -0.0015)) begin
      fail($sformatf("hresetn reached its synchronizer %0.3f ns after it changed", $realtime - hresetn_change));
    end
  end

  // source: one flat strip of WIDTH x HEIGHT on input 0, TUSER on its first beat
  bit source_on = 1'b0;
  int source_sent = 0;
  longint last_transfer_cycle = 0;

  assign s1_axis_tdata = 32'h0;
  assign s1_axis_tvalid = 1'b0;
  assign s1_axis_tlast = 1'b0;
  assign s1_axis_tuser = 1'b0;
  assign m0_axis_tready = 1'b1;
  assign m1_axis_tready = 1'b1;

  always @(posedge clk) begin
    int next;
    next = source_sent + (s0_axis_tvalid && s0_axis_tready ? 1 : 0);
    if (s0_axis_tvalid && s0_axis_tready) begin
      last_transfer_cycle = clk_cycle;
    end
    source_sent = next;
    if (source_on && next < IN_BEATS) begin
      s0_axis_tvalid <= 1'b1;
      s0_axis_tdata <= FLAT_BEAT;
      s0_axis_tuser <= next == 0;
      s0_axis_tlast <= next % (WIDTH / 2) == WIDTH / 2 - 1;
    end else begin
      s0_axis_tvalid <= 1'b0;
      s0_axis_tdata <= 32'h0;
      s0_axis_tuser <= 1'b0;
      s0_axis_tlast <= 1'b0;
    end
  end

  // sinks: row lengths and counts of the committed set, and the flat strip's values
  int out0_got = 0;
  int out1_got = 0;
  bit format_failed = 1'b0;

  always @(posedge clk) begin
    if (m0_axis_tvalid && m0_axis_tready) begin
      last_transfer_cycle = clk_cycle;
      if (!format_failed && (out0_got >= OUT0_BEATS || m0_axis_tdata !== 32'h0 || m0_axis_tuser !== (out0_got == 0)
                             || m0_axis_tlast !== (out0_got % (WIDTH / 2) == WIDTH / 2 - 1))) begin
        format_failed = 1'b1;
        fail($sformatf("output 0 beat %0d: %h last %b user %b, not that of a %0d x %0d strip", out0_got, m0_axis_tdata,
                       m0_axis_tlast, m0_axis_tuser, WIDTH, HEIGHT));
      end
      out0_got++;
    end
    if (m1_axis_tvalid && m1_axis_tready) begin
      last_transfer_cycle = clk_cycle;
      if (!format_failed && (out1_got >= OUT1_BEATS || m1_axis_tdata !== FLAT_BEAT || m1_axis_tuser !== (out1_got == 0)
                             || m1_axis_tlast !== (out1_got % (WIDTH / 4) == WIDTH / 4 - 1))) begin
        format_failed = 1'b1;
        fail($sformatf("output 1 beat %0d: %h last %b user %b, not that of a %0d x %0d strip", out1_got, m1_axis_tdata,
                       m1_axis_tlast, m1_axis_tuser, WIDTH, HEIGHT));
      end
      out1_got++;
    end
  end

  // AHB-Lite master, alone on the bus
  // The bench drives 0.2 ns after an hclk edge, since Verilator lets a drive made at the edge
  // itself reach the design's flops at that edge.
  logic [31:0] bus_hrdata;
  logic        bus_hresp;

  assign hready = hreadyout;

  always @(posedge hclk) begin
    bus_hrdata = hrdata;
    bus_hresp = hresp;
  end

  task automatic hclk_wait(int n);
    repeat (n) begin
      @(posedge hclk);
      #0.2;
    end
  endtask

  task automatic bus_address(logic [11:0] addr, bit write);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    bus_address(addr, 1'b1);
    hclk_wait(1);
    bus_idle();
    hwdata = data;
    hclk_wait(1);
    if (bus_hresp) begin
      fail($sformatf("write of %h to offset %03h got ERROR", data, addr));
    end
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    bus_address(addr, 1'b0);
    hclk_wait(1);
    bus_idle();
    hclk_wait(1);
    data = bus_hrdata;
    if (bus_hresp) begin
      fail($sformatf("read of offset %03h got ERROR", addr));
    end
  endtask

  task automatic bus_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("read of offset %03h: %h, expected %h, %s", addr, data, expected, what));
    end
  endtask

  // both resets, then input 0 offers the strip and holds its TUSER beat with no set in the core
  task automatic start_trial();
    rst_n = 1'b0;
    source_on = 1'b0;
    hclk_wait(1);
    hresetn = 1'b0;
    hclk_wait(4);
    hresetn = 1'b1;
    hclk_wait(1);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (60) @(posedge clk);
    hclk_wait(1);
    bus_expect(REG_STATUS, 32'h0, "idle after both resets");
    @(posedge clk);
    source_sent = 0;
    out0_got = 0;
    out1_got = 0;
    format_failed = 1'b0;
    source_on = 1'b1;
    repeat (30) @(posedge clk);
    if (source_sent > 2) begin
      fail($sformatf("input 0 took %0d beats with no set committed", source_sent));
    end
    hclk_wait(1);
    bus_write(REG_WIDTH, WIDTH);
    bus_write(REG_HEIGHT, HEIGHT);
  endtask

  // the time in ps, through a variable, since a cast of $realtime itself loses the ps in Verilator
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Commit so that its data phase ends at hclk edge E1 and a rising clk edge comes clk_lead_ps
  // before E1, so the late toggle arrives just after a clk edge. hresetn falls reset_ns after E1
  // and rises after three hclk edges that sample it low.
  task automatic commit_before_fabric_reset(int clk_lead_ps, real reset_ns);
    longint e1_ps;
    longint rise_ps;
    longint stretch_ps;
    hclk_wait(1);
    e1_ps = now_ps() - 200 + 3 * HCLK_PERIOD_PS;
    @(posedge clk);
    rise_ps = now_ps();
    stretch_ps = (e1_ps - clk_lead_ps - rise_ps) % CLK_PERIOD_PS;
    if (stretch_ps < 0) begin
      stretch_ps += CLK_PERIOD_PS;
    end
    clk_stretch_ps = int'(stretch_ps);
    hclk_wait(1);
    bus_address(REG_CONTROL, 1'b1);
    hclk_wait(1);
    bus_idle();
    hwdata = 32'h1;
    @(posedge hclk);
    if (now_ps() != e1_ps) begin
      fail("hclk edge E1 is not where the bench placed it");
    end
    #(reset_ns);
    hresetn = 1'b0;
    if (bus_hresp) begin
      fail("the commit got ERROR");
    end
    hclk_wait(3);
    hresetn = 1'b1;
  endtask

  // Passes if the strip runs with the committed set, or the set is dropped and the strip runs
  // with the set committed again after the fabric reset.
  task automatic run_trial(int clk_lead_ps, real reset_ns);
    logic [31:0] status;
    logic [31:0] width;
    bit          started;
    string       outcome;
    int          errors_before;
    errors_before = errors;
    trial_name = $sformatf("clk edge %0d ps before E1, hresetn falls at E1 + %0.1f ns", clk_lead_ps, reset_ns);
    $display("%0.3f ns: trial, %s", $realtime, trial_name);
    start_trial();
    commit_before_fabric_reset(clk_lead_ps, reset_ns);

    // the fabric reset returned the shadow set to its reset values
    hclk_wait(12);
    bus_read(REG_WIDTH, width);
    if (width !== 32'd1024) begin
      fail($sformatf("WIDTH reads %0d after the fabric reset, not its reset value 1024", width));
    end
    bus_read(REG_STATUS, status);
    started = source_sent > 2 || status[1];
    if (started) begin
      outcome = "the strip started at once";
    end else begin
      outcome = "the set was dropped, and the strip ran with the next commit";
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %h with no strip started after the fabric reset, expected 0", status));
      end
      bus_write(REG_WIDTH, WIDTH);
      bus_write(REG_HEIGHT, HEIGHT);
      bus_write(REG_CONTROL, 32'h1);
    end

    // the strip ends with its full count of beats, or stops with the wrong set
    last_transfer_cycle = clk_cycle;
    while (!(out0_got >= OUT0_BEATS && out1_got >= OUT1_BEATS) && clk_cycle - last_transfer_cycle < STALL_LIMIT) begin
      @(posedge clk);
    end
    if (!(out0_got >= OUT0_BEATS && out1_got >= OUT1_BEATS)) begin
      fail($sformatf("no stream transfer for %0d clk cycles, after %0d input beats, %0d and %0d output beats; %s with another set than %0d x %0d",
                     STALL_LIMIT, source_sent, out0_got, out1_got, started ? "the strip started" : "a strip ran",
                     WIDTH, HEIGHT));
    end else begin
      repeat (200) @(posedge clk);
      hclk_wait(1);
      bus_expect(REG_STATUS, 32'h0, "idle after the strip");
      bus_expect(REG_IRQ_STATUS, 32'h1, "DONE after the strip");
      bus_expect(REG_STRIP_COUNT, 32'h1, "one strip counted after the fabric reset");
      if (out0_got != OUT0_BEATS || out1_got != OUT1_BEATS || source_sent != IN_BEATS) begin
        fail($sformatf("%0d input beats, %0d and %0d output beats, expected %0d, %0d and %0d", source_sent, out0_got,
                       out1_got, IN_BEATS, OUT0_BEATS, OUT1_BEATS));
      end
    end
    $display("%0.3f ns: %s: %s, %s", $realtime, trial_name, outcome, errors == errors_before ? "passed" : "FAILED");
  endtask

  // main
  // The first pair is the case of the issue: the late toggle arrives 20 ps after a clk edge, and
  // hresetn falls at the end of its input budget.
  int  clk_leads_ps [7] = '{20, 100, 200, 300, 420, 600, 800};
  real reset_delays_ns [3] = '{2.0, 1.6, 1.0};

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    bus_idle();
    haddr = 12'h0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    s0_axis_tvalid = 1'b0;
    s0_axis_tdata = 32'h0;
    s0_axis_tuser = 1'b0;
    s0_axis_tlast = 1'b0;
    foreach (reset_delays_ns[j]) begin
      foreach (clk_leads_ps[i]) begin
        run_trial(clk_leads_ps[i], reset_delays_ns[j]);
      end
    end
    if (request_arrivals == 0) begin
      fail("the request toggle never reached its synchronizer");
    end
    $display("dbe_crossing_tb: %0d trials, %0d request toggles, %0d clk cycles", $size(clk_leads_ps) * $size(reset_delays_ns),
             request_changes, clk_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

// behaviour of the ASAP7 clock gate that dbe_clock_gate instantiates: the enable latch is open
// while CLK is low
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;
endmodule
