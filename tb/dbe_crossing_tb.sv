`timescale 1ns / 1ps

module dbe_crossing_tb;

  localparam int  CLK_PERIOD_PS = 889;
  localparam int  HCLK_PERIOD_PS = 4000;
  localparam real CLK_PERIOD_NS = 0.889;
  localparam real CLK_HIGH_NS = 0.444;
  localparam real CLK_LOW_NS = 0.445;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real CROSSING_DELAY_NS = 0.889;
  localparam int  CROSSING_DELAY_PS = 889;
  localparam int  STALL_LIMIT = 20000;

  // The core's hold of its fabric reset copy covers a request toggle that reaches its first
  // stage up to two clk periods after hresetn does, one for the crossing's bound and one for the
  // hclk insertion delay at the toggle.
  localparam int TOGGLE_LATE_PERIODS_MAX = 2;

  // The port hold trials drive hresetn this long after an hclk edge, so that a clk edge can be
  // placed just before or after its change.
  localparam real FABRIC_RESET_DRIVE_NS = 0.005;
  localparam int  FABRIC_RESET_DRIVE_PS = 5;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_STRIP_COUNT = 12'h014;
  localparam logic [11:0] REG_MODE = 12'h020;
  localparam logic [11:0] REG_WIDTH = 12'h024;
  localparam logic [11:0] REG_HEIGHT = 12'h028;
  localparam logic [11:0] REG_EPS = 12'h02C;
  localparam logic [11:0] REG_GAIN = 12'h030;
  localparam logic [11:0] REG_CORING = 12'h034;
  localparam logic [11:0] REG_NEG_GAIN = 12'h038;

  // parameter sets
  typedef struct packed {
    int mode;
    int width;
    int height;
    int eps;
    int gain;
    int coring;
    int negative_gain;
    int split;
  } parameter_set_t;

  // Sets A and B differ in every field. Each differs from the shadow's reset values in every
  // field that changes its outputs, since a reconstruct strip does not use eps, gain, coring or
  // the negative gain, and MODE and SPLIT have one bit each.
  localparam parameter_set_t RESET_SET = '{mode: 0, width: 1024, height: 16, eps: 1, gain: 256, coring: 0,
                                           negative_gain: 256, split: 0};
  localparam parameter_set_t SET_A_VALUES = '{mode: 0, width: 64, height: 8, eps: 3000, gain: 640, coring: 12,
                                              negative_gain: 96, split: 1};
  localparam parameter_set_t SET_B_VALUES = '{mode: 1, width: 32, height: 12, eps: 200, gain: 384, coring: 5,
                                              negative_gain: 1024, split: 0};

  // set A with one field of the reset values or of set B, each run as a reference strip to show
  // that every field of set A changes its outputs
  localparam int FIELD_EPS = 0;
  localparam int FIELD_GAIN = 1;
  localparam int FIELD_CORING = 2;
  localparam int FIELD_NEGATIVE_GAIN = 3;
  localparam int FIELD_SPLIT = 4;
  localparam int FIELDS = 5;

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_MIXED_FIRST = 2;
  localparam int SETS = SET_MIXED_FIRST + 2 * FIELDS - 1;
  localparam int MAX_BEATS = 256;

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
  int    trials = 0;
  int    observed_trials = 0;
  string trial_name = "";

  // Past the documented bound a check only reports what it sees, on a line that the pass
  // line's test skips.
  bit observing = 1'b0;
  int observations = 0;

  function automatic void fail(string message);
    if (observing) begin
      observations++;
      $display("- observed: %s [%s, %0.3f ns]", message, trial_name, $realtime);
      return;
    end
    errors++;
    $display("BENCH FAIL: %s [%s, %0.3f ns]", message, trial_name, $realtime);
  endfunction

  // set table
  parameter_set_t sets [SETS];
  string          set_names [SETS];

  function automatic parameter_set_t with_field(parameter_set_t base, int field, parameter_set_t source);
    parameter_set_t mixed;
    mixed = base;
    case (field)
      FIELD_EPS: mixed.eps = source.eps;
      FIELD_GAIN: mixed.gain = source.gain;
      FIELD_CORING: mixed.coring = source.coring;
      FIELD_NEGATIVE_GAIN: mixed.negative_gain = source.negative_gain;
      default: mixed.split = source.split;
    endcase
    return mixed;
  endfunction

  function automatic string field_name(int field);
    case (field)
      FIELD_EPS: return "EPS";
      FIELD_GAIN: return "GAIN";
      FIELD_CORING: return "CORING";
      FIELD_NEGATIVE_GAIN: return "NEG_GAIN";
      default: return "SPLIT";
    endcase
  endfunction

  // The split bit of set B equals its reset value, so that mix is listed once.
  initial begin
    int index;
    sets[SET_A] = SET_A_VALUES;
    set_names[SET_A] = "set A";
    sets[SET_B] = SET_B_VALUES;
    set_names[SET_B] = "set B";
    index = SET_MIXED_FIRST;
    for (int field = 0; field < FIELDS; field++) begin
      sets[index] = with_field(SET_A_VALUES, field, RESET_SET);
      set_names[index] = field == FIELD_SPLIT ? "set A with SPLIT 0" : $sformatf("set A with the reset %s", field_name(field));
      index++;
      if (field != FIELD_SPLIT) begin
        sets[index] = with_field(SET_A_VALUES, field, SET_B_VALUES);
        set_names[index] = $sformatf("set A with the %s of set B", field_name(field));
        index++;
      end
    end
  end

  // beats of one strip
  function automatic int input_beats(int set_index, int stream);
    if (stream == 0) begin
      return sets[set_index].width / 2 * sets[set_index].height;
    end
    return sets[set_index].mode == 1 ? sets[set_index].width / 4 * sets[set_index].height / 2 : 0;
  endfunction

  function automatic int output_beats(int set_index, int stream);
    if (stream == 0) begin
      return sets[set_index].width / 2 * sets[set_index].height;
    end
    return sets[set_index].mode == 0 ? sets[set_index].width / 4 * sets[set_index].height / 2 : 0;
  endfunction

  function automatic int row_beats(int set_index, int stream);
    return stream == 0 ? sets[set_index].width / 2 : sets[set_index].width / 4;
  endfunction

  // input pictures
  // A decompose strip sees a ramp with one edge and noise of two strengths, so that eps, gain,
  // coring and the negative gain each change its bands and eps changes its reduced pixels. A
  // reconstruct strip sees noisy bands and a noisy coarse ramp.
  function automatic logic [31:0] scramble(int index, logic [31:0] offset);
    logic [31:0] value;
    value = 32'(index);
    return value * 32'd2654435761 + offset;
  endfunction

  function automatic logic [15:0] input_value(int set_index, int stream, int row, int column);
    logic [31:0] hash;
    int          value;
    int          width;
    width = stream == 0 ? sets[set_index].width : sets[set_index].width / 2;
    if (sets[set_index].mode == 0) begin
      hash = scramble(row * width + column, 32'd12345);
      value = 1000 + 20 * column + (column >= 40 ? 900 : 0)
            + (column < 24 ? int'(hash[31:24]) - 128 : int'(hash[31:26]) - 32);
    end else if (stream == 0) begin
      hash = scramble(row * width + column, 32'd777);
      value = int'(hash[31:23]) - 256;
    end else begin
      hash = scramble(row * width + column, 32'd4242);
      value = 1200 + 30 * column + int'(hash[31:24]);
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] input_beat(int set_index, int stream, int beat);
    int row;
    int column;
    row = beat / row_beats(set_index, stream);
    column = 2 * (beat % row_beats(set_index, stream));
    return {input_value(set_index, stream, row, column + 1), input_value(set_index, stream, row, column)};
  endfunction

  // clocks
  // A stretch request lengthens one low phase of clk, which moves its edges against hclk.
  int clk_stretch_ps = 0;
  longint clk_cycle = 0;
  longint clk_rise_ps = 0;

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
      clk_rise_ps = now_ps();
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
    #1500us;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // crossing delays
  // After the reference strips the request toggle and hresetn reach the core's synchronizers one
  // clk period late, within the bounds of the constraints, and every other path keeps zero delay.
  // The forces reach inside dut, which the sign-off bench may not do, so this bench runs outside
  // sign-off. A hold trial defers the toggle's change and places it itself, and the port hold
  // trials release hresetn's force so that it reaches the core from its port.
  bit       crossing_on = 1'b0;
  bit       hresetn_forced = 1'b0;
  bit       request_deferred = 1'b0;
  logic     request_late = 1'b0;
  logic     hresetn_late = 1'b0;
  realtime  request_due = 0;
  realtime  hresetn_change = 0;
  int       request_changes = 0;
  int       request_arrivals = 0;

  always @(dut.u_cdc.request_toggle) begin
    request_changes++;
    if (!request_deferred) begin
      request_due = $realtime + CROSSING_DELAY_NS;
      request_late <= #(CROSSING_DELAY_NS) dut.u_cdc.request_toggle;
    end
  end

  always @(hresetn) hresetn_late <= #(CROSSING_DELAY_NS) hresetn;

  task automatic apply_crossing_delays();
    crossing_on = 1'b1;
    hresetn_forced = 1'b1;
    force dut.u_cdc.u_request_sync.data_in = request_late;
    force dut.u_cdc.u_fabric_reset_sync.data_in = hresetn_late;
  endtask

  // only while hresetn and its late copy agree
  task automatic release_fabric_reset_delay();
    if (hresetn !== 1'b1 || hresetn_late !== 1'b1) begin
      fail("hresetn's force released while hresetn or its late copy is low");
    end
    hresetn_forced = 1'b0;
    release dut.u_cdc.u_fabric_reset_sync.data_in;
  endtask

  // A forced value is taken up in Verilator only when the net's own driver changes, so each change
  // of a late copy forces again.
  always @(request_late) begin
    if (crossing_on) begin
      force dut.u_cdc.u_request_sync.data_in = request_late;
    end
  end

  always @(hresetn_late) begin
    if (hresetn_forced) begin
      force dut.u_cdc.u_fabric_reset_sync.data_in = hresetn_late;
    end
  end

  // each synchronizer input follows its source one delay later, and nothing else moves
  always @(hresetn) begin
    hresetn_change = $realtime;
    #0.001;
    if (dut.u_cdc.hresetn !== hresetn) begin
      fail("the forced synchronizer input delays hresetn at the port of u_cdc too");
    end
    if (!hresetn_forced && dut.u_cdc.u_fabric_reset_sync.data_in !== hresetn) begin
      fail("hresetn does not reach its synchronizer from the port once its force is released");
    end
  end

  always @(dut.u_cdc.u_request_sync.data_in) begin
    if (crossing_on) begin
      request_arrivals++;
      if ($realtime - request_due > 0.0015 || $realtime - request_due < -0.0015) begin
        fail($sformatf("the request toggle reached its synchronizer at %0.3f ns, expected at %0.3f ns", $realtime,
                       request_due));
      end
    end
  end

  always @(dut.u_cdc.u_fabric_reset_sync.data_in) begin
    if (hresetn_forced) begin
      if ($realtime - hresetn_change - CROSSING_DELAY_NS > 0.0015
          || $realtime - hresetn_change - CROSSING_DELAY_NS < -0.0015) begin
        fail($sformatf("hresetn reached its synchronizer %0.3f ns after it changed", $realtime - hresetn_change));
      end
    end
  end

  // first-stage edges
  // the clk edge at which each synchronizer's first stage took its last change
  longint fabric_release_edge = 0;
  longint request_sample_edge = 0;
  logic   fabric_stage_q = 1'b0;
  logic   request_stage_q = 1'b0;

  always @(negedge clk) begin
    if (dut.u_cdc.u_fabric_reset_sync.stage_0 === 1'b1 && fabric_stage_q !== 1'b1) begin
      fabric_release_edge = clk_cycle;
    end
    if (dut.u_cdc.u_request_sync.stage_0 !== request_stage_q) begin
      request_sample_edge = clk_cycle;
    end
    fabric_stage_q = dut.u_cdc.u_fabric_reset_sync.stage_0;
    request_stage_q = dut.u_cdc.u_request_sync.stage_0;
  end

  // sources: the input beats of one set's strip, TUSER on the first beat of each input
  bit     source_on = 1'b0;
  int     source_set = SET_A;
  int     source_sent [2] = '{0, 0};
  longint last_transfer_cycle = 0;

  always @(posedge clk) begin
    int next [2];
    next[0] = source_sent[0] + (s0_axis_tvalid && s0_axis_tready ? 1 : 0);
    next[1] = source_sent[1] + (s1_axis_tvalid && s1_axis_tready ? 1 : 0);
    if ((s0_axis_tvalid && s0_axis_tready) || (s1_axis_tvalid && s1_axis_tready)) begin
      last_transfer_cycle = clk_cycle;
    end
    source_sent = next;
    if (source_on && next[0] < input_beats(source_set, 0)) begin
      s0_axis_tvalid <= 1'b1;
      s0_axis_tdata <= input_beat(source_set, 0, next[0]);
      s0_axis_tuser <= next[0] == 0;
      s0_axis_tlast <= next[0] % row_beats(source_set, 0) == row_beats(source_set, 0) - 1;
    end else begin
      s0_axis_tvalid <= 1'b0;
      s0_axis_tdata <= 32'h0;
      s0_axis_tuser <= 1'b0;
      s0_axis_tlast <= 1'b0;
    end
    if (source_on && next[1] < input_beats(source_set, 1)) begin
      s1_axis_tvalid <= 1'b1;
      s1_axis_tdata <= input_beat(source_set, 1, next[1]);
      s1_axis_tuser <= next[1] == 0;
      s1_axis_tlast <= next[1] % row_beats(source_set, 1) == row_beats(source_set, 1) - 1;
    end else begin
      s1_axis_tvalid <= 1'b0;
      s1_axis_tdata <= 32'h0;
      s1_axis_tuser <= 1'b0;
      s1_axis_tlast <= 1'b0;
    end
  end

  // sinks: every beat kept, TLAST and TUSER checked against the rows of the due set
  int          due_set = SET_A;
  int          out0_got = 0;
  int          out1_got = 0;
  bit          format_failed = 1'b0;
  logic [31:0] out0_beats [MAX_BEATS];
  logic [31:0] out1_beats [MAX_BEATS];
  logic [31:0] reference_out0 [SETS][MAX_BEATS];
  logic [31:0] reference_out1 [SETS][MAX_BEATS];

  assign m0_axis_tready = 1'b1;
  assign m1_axis_tready = 1'b1;

  always @(posedge clk) begin
    if (m0_axis_tvalid && m0_axis_tready) begin
      last_transfer_cycle = clk_cycle;
      if (!format_failed && (out0_got >= output_beats(due_set, 0) || m0_axis_tuser !== (out0_got == 0)
                             || m0_axis_tlast !== (out0_got % row_beats(due_set, 0) == row_beats(due_set, 0) - 1))) begin
        format_failed = 1'b1;
        fail($sformatf("output 0 beat %0d: last %b user %b, not that of a strip of %s", out0_got, m0_axis_tlast,
                       m0_axis_tuser, set_names[due_set]));
      end
      if (out0_got < MAX_BEATS) begin
        out0_beats[out0_got] = m0_axis_tdata;
      end
      out0_got++;
    end
    if (m1_axis_tvalid && m1_axis_tready) begin
      last_transfer_cycle = clk_cycle;
      if (!format_failed && (out1_got >= output_beats(due_set, 1) || m1_axis_tuser !== (out1_got == 0)
                             || m1_axis_tlast !== (out1_got % row_beats(due_set, 1) == row_beats(due_set, 1) - 1))) begin
        format_failed = 1'b1;
        fail($sformatf("output 1 beat %0d: last %b user %b, not that of a strip of %s", out1_got, m1_axis_tlast,
                       m1_axis_tuser, set_names[due_set]));
      end
      if (out1_got < MAX_BEATS) begin
        out1_beats[out1_got] = m1_axis_tdata;
      end
      out1_got++;
    end
  end

  // input beats as the inputs take them, for the reference dump
  int          in0_taken = 0;
  int          in1_taken = 0;
  logic [31:0] in0_beats [MAX_BEATS];
  logic [31:0] in1_beats [MAX_BEATS];

  always @(posedge clk) begin
    if (s0_axis_tvalid && s0_axis_tready) begin
      if (in0_taken < MAX_BEATS) begin
        in0_beats[in0_taken] = s0_axis_tdata;
      end
      in0_taken++;
    end
    if (s1_axis_tvalid && s1_axis_tready) begin
      if (in1_taken < MAX_BEATS) begin
        in1_beats[in1_taken] = s1_axis_tdata;
      end
      in1_taken++;
    end
  end

  // outputs against a reference strip
  function automatic int first_difference(int set_index, output int stream);
    stream = 0;
    for (int i = 0; i < output_beats(set_index, 0); i++) begin
      if (out0_beats[i] !== reference_out0[set_index][i]) begin
        return i;
      end
    end
    stream = 1;
    for (int i = 0; i < output_beats(set_index, 1); i++) begin
      if (out1_beats[i] !== reference_out1[set_index][i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit outputs_equal(int set_index);
    int stream;
    return out0_got == output_beats(set_index, 0) && out1_got == output_beats(set_index, 1)
           && first_difference(set_index, stream) < 0;
  endfunction

  function automatic string matching_set();
    for (int i = 0; i < SETS; i++) begin
      if (outputs_equal(i)) begin
        return $sformatf("they equal those of %s", set_names[i]);
      end
    end
    return "they equal those of no reference strip";
  endfunction

  // Every beat must equal that of the whole set that is due.
  task automatic check_outputs(int set_index);
    int stream;
    int beat;
    if (out0_got != output_beats(set_index, 0) || out1_got != output_beats(set_index, 1)) begin
      fail($sformatf("%0d and %0d output beats, %0d and %0d in a strip of %s", out0_got, out1_got,
                     output_beats(set_index, 0), output_beats(set_index, 1), set_names[set_index]));
      return;
    end
    beat = first_difference(set_index, stream);
    if (beat >= 0) begin
      fail($sformatf("output %0d beat %0d is %h, %h in the reference strip of %s, so %s", stream, beat,
                     stream == 0 ? out0_beats[beat] : out1_beats[beat],
                     stream == 0 ? reference_out0[set_index][beat] : reference_out1[set_index][beat],
                     set_names[set_index], matching_set()));
    end
  endtask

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

  task automatic write_set(int set_index);
    bus_write(REG_MODE, sets[set_index].mode);
    bus_write(REG_WIDTH, sets[set_index].width);
    bus_write(REG_HEIGHT, sets[set_index].height);
    bus_write(REG_EPS, sets[set_index].eps);
    bus_write(REG_GAIN, sets[set_index].gain);
    bus_write(REG_CORING, sets[set_index].coring);
    bus_write(REG_NEG_GAIN, sets[set_index].negative_gain | sets[set_index].split << 16);
  endtask

  // both resets, with the sources off and every count cleared
  task automatic reset_both();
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
    source_sent = '{0, 0};
    out0_got = 0;
    out1_got = 0;
    format_failed = 1'b0;
  endtask

  // the inputs offer the strip of a set and hold their TUSER beats with no set in the core
  task automatic start_trial(int set_index);
    reset_both();
    source_set = set_index;
    due_set = set_index;
    source_on = 1'b1;
    repeat (30) @(posedge clk);
    if (source_sent[0] > 2 || source_sent[1] > 2) begin
      fail($sformatf("the inputs took %0d and %0d beats with no set committed", source_sent[0], source_sent[1]));
    end
    hclk_wait(1);
    write_set(set_index);
  endtask

  // until every output beat of the due set has been transferred, or the streams stop
  task automatic wait_strip_end(string what);
    last_transfer_cycle = clk_cycle;
    while (!(out0_got >= output_beats(due_set, 0) && out1_got >= output_beats(due_set, 1))
           && clk_cycle - last_transfer_cycle < STALL_LIMIT) begin
      @(posedge clk);
    end
    if (!(out0_got >= output_beats(due_set, 0) && out1_got >= output_beats(due_set, 1))) begin
      fail($sformatf("no stream transfer for %0d clk cycles, after %0d and %0d input beats, %0d and %0d output beats; %s with another set than %s",
                     STALL_LIMIT, source_sent[0], source_sent[1], out0_got, out1_got, what, set_names[due_set]));
    end
    repeat (200) @(posedge clk);
  endtask

  // the end of a trial's only strip since both resets
  task automatic check_strip_end();
    hclk_wait(1);
    bus_expect(REG_STATUS, 32'h0, "idle after the strip");
    bus_expect(REG_IRQ_STATUS, 32'h1, "DONE after the strip");
    bus_expect(REG_STRIP_COUNT, 32'h1, "one strip counted after the fabric reset");
    if (source_sent[0] != input_beats(due_set, 0) || source_sent[1] != input_beats(due_set, 1)) begin
      fail($sformatf("%0d and %0d input beats, %0d and %0d in a strip of %s", source_sent[0], source_sent[1],
                     input_beats(due_set, 0), input_beats(due_set, 1), set_names[due_set]));
    end
    check_outputs(due_set);
  endtask

  // reference strips
  // Each set runs once, committed well ahead of its strip and with no delay forced, and its
  // outputs are kept as the expected outputs of that whole set.
  task automatic run_reference(int set_index, int strip_number);
    trial_name = $sformatf("reference strip of %s", set_names[set_index]);
    hclk_wait(1);
    write_set(set_index);
    bus_write(REG_CONTROL, 32'h1);
    hclk_wait(12);
    @(posedge clk);
    source_sent = '{0, 0};
    in0_taken = 0;
    in1_taken = 0;
    out0_got = 0;
    out1_got = 0;
    format_failed = 1'b0;
    source_set = set_index;
    due_set = set_index;
    source_on = 1'b1;
    wait_strip_end("the strip ran");
    source_on = 1'b0;
    hclk_wait(1);
    bus_expect(REG_STRIP_COUNT, strip_number, "every reference strip counted");
    if (out0_got != output_beats(set_index, 0) || out1_got != output_beats(set_index, 1)
        || source_sent[0] != input_beats(set_index, 0) || source_sent[1] != input_beats(set_index, 1)) begin
      fail($sformatf("%0d and %0d input beats, %0d and %0d output beats", source_sent[0], source_sent[1], out0_got,
                     out1_got));
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      reference_out0[set_index][i] = out0_beats[i];
      reference_out1[set_index][i] = out1_beats[i];
    end
    $display("%0.3f ns: %s: %0d and %0d output beats", $realtime, trial_name, out0_got, out1_got);
    dump_reference(set_index, strip_number);
  endtask

  // reference dump
  // Each reference strip is written with its set, the input beats that the inputs took and its
  // output beats, one beat a line, for scripts/crossing_reference to compare with the model. The
  // file is named by +reference_dump, and without it nothing is written.
  int reference_dump = 0;

  task automatic open_reference_dump();
    string path;
    if (!$value$plusargs("reference_dump=%s", path)) begin
      return;
    end
    trial_name = "reference dump";
    reference_dump = $fopen(path, "w");
    if (reference_dump == 0) begin
      fail($sformatf("the reference dump %s cannot be written", path));
    end
  endtask

  task automatic dump_reference(int set_index, int strip_number);
    if (reference_dump == 0) begin
      return;
    end
    $fdisplay(reference_dump, "strip %0d %s", strip_number, set_names[set_index]);
    $fdisplay(reference_dump, "set mode %0d width %0d height %0d eps %0d gain %0d coring %0d negative_gain %0d split %0d",
              sets[set_index].mode, sets[set_index].width, sets[set_index].height, sets[set_index].eps,
              sets[set_index].gain, sets[set_index].coring, sets[set_index].negative_gain, sets[set_index].split);
    for (int i = 0; i < in0_taken && i < MAX_BEATS; i++) begin
      $fdisplay(reference_dump, "in0 %h", in0_beats[i]);
    end
    for (int i = 0; i < in1_taken && i < MAX_BEATS; i++) begin
      $fdisplay(reference_dump, "in1 %h", in1_beats[i]);
    end
    for (int i = 0; i < out0_got && i < MAX_BEATS; i++) begin
      $fdisplay(reference_dump, "out0 %h", out0_beats[i]);
    end
    for (int i = 0; i < out1_got && i < MAX_BEATS; i++) begin
      $fdisplay(reference_dump, "out1 %h", out1_beats[i]);
    end
    $fdisplay(reference_dump, "end in0 %0d in1 %0d out0 %0d out1 %0d", in0_taken, in1_taken, out0_got, out1_got);
  endtask

  // the closing line, which a bench stopped early never writes
  task automatic close_reference_dump(int strips);
    if (reference_dump == 0) begin
      return;
    end
    $fdisplay(reference_dump, "strips %0d", strips);
    $fclose(reference_dump);
    reference_dump = 0;
  endtask

  // A mixed set whose outputs equal those of set A would let that mix pass unseen.
  task automatic check_fields_seen();
    trial_name = "reference strips";
    for (int i = SET_MIXED_FIRST; i < SETS; i++) begin
      for (int j = 0; j < MAX_BEATS; j++) begin
        out0_beats[j] = reference_out0[i][j];
        out1_beats[j] = reference_out1[i][j];
      end
      out0_got = output_beats(i, 0);
      out1_got = output_beats(i, 1);
      if (outputs_equal(SET_A)) begin
        fail($sformatf("the outputs of %s equal those of set A, so the input hides that field", set_names[i]));
      end
    end
  endtask

  // the time in ps, through a variable, since a cast of $realtime itself loses the ps in Verilator
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Stretch the next low phase of clk so that a rising edge falls at target_ps, modulo the period.
  task automatic place_clk_edge(longint target_ps);
    longint rise_ps;
    longint stretch_ps;
    @(posedge clk);
    rise_ps = now_ps();
    stretch_ps = (target_ps - rise_ps) % CLK_PERIOD_PS;
    if (stretch_ps < 0) begin
      stretch_ps += CLK_PERIOD_PS;
    end
    clk_stretch_ps = int'(stretch_ps);
  endtask

  // Commit so that its data phase ends at hclk edge E1 and a rising clk edge comes clk_lead_ps
  // before E1, so the late toggle arrives just after a clk edge. hresetn falls reset_ns after E1
  // and rises after three hclk edges that sample it low.
  task automatic commit_before_fabric_reset(int clk_lead_ps, real reset_ns);
    longint e1_ps;
    hclk_wait(1);
    e1_ps = now_ps() - 200 + 3 * HCLK_PERIOD_PS;
    place_clk_edge(e1_ps - clk_lead_ps);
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
  // with the set committed again after the fabric reset, in either case with the outputs of
  // that whole set.
  task automatic run_trial(int set_index, int clk_lead_ps, real reset_ns);
    logic [31:0] status;
    logic [31:0] width;
    bit          started;
    string       outcome;
    int          errors_before;
    errors_before = errors;
    trials++;
    trial_name = $sformatf("%s, clk edge %0d ps before E1, hresetn falls at E1 + %0.1f ns", set_names[set_index],
                           clk_lead_ps, reset_ns);
    $display("%0.3f ns: trial, %s", $realtime, trial_name);
    start_trial(set_index);
    commit_before_fabric_reset(clk_lead_ps, reset_ns);

    // the fabric reset returned the shadow set to its reset values
    hclk_wait(12);
    bus_read(REG_WIDTH, width);
    if (width !== RESET_SET.width) begin
      fail($sformatf("WIDTH reads %0d after the fabric reset, not its reset value %0d", width, RESET_SET.width));
    end
    bus_read(REG_STATUS, status);
    started = source_sent[0] > 2 || source_sent[1] > 2 || status[1];
    if (started) begin
      outcome = "the strip started at once";
    end else begin
      outcome = "the set was dropped, and the strip ran with the next commit";
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %h with no strip started after the fabric reset, expected 0", status));
      end
      write_set(set_index);
      bus_write(REG_CONTROL, 32'h1);
    end

    // the strip ends with the outputs of the committed set, or stops with another set
    wait_strip_end(started ? "the strip started" : "a strip ran");
    check_strip_end();
    $display("%0.3f ns: %s: %s, %s", $realtime, trial_name, outcome, errors == errors_before ? "passed" : "FAILED");
  endtask

  // the start of a hold trial, set A pending in the core with no TUSER beat offered
  task automatic start_hold_trial();
    $display("%0.3f ns: trial, %s", $realtime, trial_name);
    reset_both();
    source_set = SET_A;
    due_set = SET_A;
    hclk_wait(1);
    write_set(SET_A);
    bus_write(REG_CONTROL, 32'h1);
    hclk_wait(12);
    bus_expect(REG_STATUS, 32'h1, "SWAP_PENDING with the set committed and no strip");
  endtask

  // The end of a hold trial, with set A dropped by the fabric reset and a TUSER beat now offered.
  // Within the bound the hold must mask the toggle's change, so no set is available and the beat
  // waits for a new commit. Past the bound a port trial only observes the outcome, which depends
  // on the phase. The forced trial one period past the bound must see the change as a swap
  // request, since doc/spec.rst gives the hold as four clk cycles and no longer.
  task automatic finish_hold_trial(bit within_bound, bit past_bound_checked, string lateness, int errors_before);
    bit    started;
    string outcome;
    int    misses_before;
    @(posedge clk);
    source_on = 1'b1;
    repeat (40) @(posedge clk);
    started = source_sent[0] > 2;
    if (started && within_bound) begin
      fail($sformatf("a strip started with no commit after the fabric reset, so the toggle's change %s read as a swap request",
                     lateness));
    end
    if (!started && !within_bound && past_bound_checked) begin
      fail($sformatf("no strip started, so the hold masked the toggle's change %s, more than its four cycles cover",
                     lateness));
    end
    if (started) begin
      outcome = "the change read as a swap request, and a strip started at once";
    end else begin
      outcome = "the change was masked, and the strip ran with the next commit";
      write_set(SET_A);
      bus_write(REG_CONTROL, 32'h1);
    end
    misses_before = errors + observations;
    observing = started && !within_bound && !past_bound_checked;
    wait_strip_end(started ? "the strip started" : "a strip ran");
    check_strip_end();
    observing = 1'b0;
    if (started) begin
      outcome = {outcome, errors + observations == misses_before ? " with the request's copy of set A" : " with another set"};
    end
    if (within_bound || past_bound_checked) begin
      $display("%0.3f ns: %s: %s, %s", $realtime, trial_name, outcome, errors == errors_before ? "passed" : "FAILED");
    end else begin
      observed_trials++;
      $display("- %s: %s, past the documented bound", trial_name, outcome);
      $display("%0.3f ns: %s: observed past the bound, %s", $realtime, trial_name,
               errors == errors_before ? "passed" : "FAILED");
    end
  endtask

  // A fabric reset one hclk cycle long drops the core's pending set, and clears the request
  // toggle at the edge where hresetn rises. The bench delivers that change to the core's first
  // stage a whole number of clk periods after the rise of hresetn, 100 ps ahead of the clk edge
  // that takes it. Up to the bound the core's hold masks it, so the TUSER beat waits for a new
  // commit. One period past the bound it reads as a swap request, and the strip starts with the
  // request's copy.
  task automatic run_hold_trial(int periods);
    longint low_edge_ps;
    realtime release_arrival;
    bit      within_bound;
    int      errors_before;
    errors_before = errors;
    trials++;
    within_bound = periods <= TOGGLE_LATE_PERIODS_MAX;
    trial_name = $sformatf("toggle reset %0d clk periods after hresetn at the core", periods);
    if (periods == 1) begin
      trial_name = "toggle reset 1 clk period after hresetn at the core";
    end
    start_hold_trial();
    // internal: the pending set and the toggle have no port
    if (dut.u_cdc.pending_valid !== 1'b1 || dut.u_cdc.request_toggle !== 1'b1) begin
      fail("the core holds no pending set before the fabric reset");
    end

    // one hclk edge samples hresetn low, and the first clk edge to sample its rise at the core
    // comes 100 ps after it arrives
    request_deferred = 1'b1;
    hclk_wait(1);
    low_edge_ps = now_ps() - 200 + 2 * HCLK_PERIOD_PS;
    place_clk_edge(low_edge_ps + 200 + CROSSING_DELAY_PS + 100);
    hclk_wait(1);
    hresetn = 1'b0;
    hclk_wait(1);
    hresetn = 1'b1;
    if (now_ps() != low_edge_ps + 200) begin
      fail("the hclk edge that samples hresetn low is not where the bench placed it");
    end
    // internal: the toggle has no port
    if (dut.u_cdc.request_toggle !== 1'b0) begin
      fail("the one-cycle fabric reset left the request toggle set");
    end

    // the toggle's change, held back past the rise of hresetn
    @(posedge hresetn_late);
    release_arrival = $realtime;
    request_due = release_arrival + periods * CLK_PERIOD_NS;
    #(periods * CLK_PERIOD_NS);
    // internal: the delayed toggle is a copy of the toggle in u_cdc
    request_late = dut.u_cdc.request_toggle;
    request_deferred = 1'b0;

    // past the fabric side's own hold, so the acknowledge of a spurious swap is taken
    hclk_wait(8);
    // internal: the edges are counted at the first stages of u_cdc's synchronizers
    if (request_sample_edge - fabric_release_edge != periods) begin
      fail($sformatf("the toggle's change reached the first stage %0d clk edges after the rise of hresetn, not %0d",
                     request_sample_edge - fabric_release_edge, periods));
    end
    bus_expect(REG_STATUS, 32'h0, "no swap pending, busy or core reset after the fabric reset");
    finish_hold_trial(within_bound, 1'b1, $sformatf("%0d clk periods after hresetn", periods), errors_before);
  endtask

  // the first clk edge after R + time_ps, counted from the first after R
  function automatic int first_edge_after(int phase_ps, int time_ps);
    int edge_index;
    edge_index = 0;
    while (phase_ps + edge_index * CLK_PERIOD_PS <= time_ps) begin
      edge_index++;
    end
    return edge_index;
  endfunction

  // Port hold trials. hresetn reaches the core from its port, driven 5 ps after an hclk edge and
  // sampled low by low_edges hclk edges. Its rise follows hclk edge R, and the first clk edge
  // after R comes phase_ps later. Only the request toggle is delayed inside dut, so that its
  // reset reaches the core late_ps after the rise of hresetn. The bound is that of the core's
  // hold, two clk periods after hresetn itself. After three low edges the toggle clears two hclk
  // cycles before the rise, so these trials hold its change back past the rise, which that bound,
  // counted from hresetn, still covers.
  task automatic run_port_hold_trial(int phase_ps, int low_edges, int late_tenths);
    int     late_ps;
    longint rise_edge_ps;
    longint rise_cycle;
    longint toggle_cycle;
    int     reset_edge;
    int     toggle_edge;
    bit     within_bound;
    string  lateness;
    int     errors_before;
    errors_before = errors;
    trials++;
    late_ps = late_tenths * CLK_PERIOD_PS / 10;
    within_bound = late_ps <= TOGGLE_LATE_PERIODS_MAX * CLK_PERIOD_PS;
    lateness = $sformatf("%0d.%0d clk periods after hresetn", late_tenths / 10, late_tenths % 10);
    trial_name = $sformatf("hresetn low for %0d hclk edges, clk edge %0d ps after R, toggle reset %s", low_edges,
                           phase_ps, lateness);
    if (low_edges == 1) begin
      trial_name = $sformatf("hresetn low for 1 hclk edge, clk edge %0d ps after R, toggle reset %s", phase_ps, lateness);
    end
    start_hold_trial();

    // clk placed against R, then hresetn low for low_edges hclk edges
    request_deferred = 1'b1;
    hclk_wait(1);
    rise_edge_ps = now_ps() - 200 + (1 + low_edges) * HCLK_PERIOD_PS;
    place_clk_edge(rise_edge_ps + phase_ps);
    @(posedge hclk);
    #(FABRIC_RESET_DRIVE_NS);
    hresetn = 1'b0;
    repeat (low_edges) @(posedge hclk);
    #(FABRIC_RESET_DRIVE_NS);
    hresetn = 1'b1;
    rise_cycle = clk_cycle;
    if (now_ps() != rise_edge_ps + FABRIC_RESET_DRIVE_PS) begin
      fail("hresetn does not rise where the bench placed it");
    end

    fork
      // internal: the toggle has no port, so its reset is delayed at the synchronizer's input
      begin
        request_due = $realtime + late_ps / 1000.0;
        #(late_ps / 1000.0);
        request_late = dut.u_cdc.request_toggle;
        request_deferred = 1'b0;
        toggle_cycle = clk_cycle;
      end

      // an access in the first hclk cycle after the reset
      begin
        #(0.2 - FABRIC_RESET_DRIVE_NS);
        bus_expect(REG_WIDTH, RESET_SET.width, "WIDTH read in the first hclk cycle after the fabric reset");
        bus_expect(REG_STATUS, 32'h0, "STATUS read in the third hclk cycle after the fabric reset");
      end
    join

    // clk edges as placed, counted at the clk port
    if ((clk_rise_ps - rise_edge_ps - phase_ps) % CLK_PERIOD_PS != 0) begin
      fail($sformatf("a clk edge at %0d ps is off the grid placed at R + %0d ps", clk_rise_ps, phase_ps));
    end
    reset_edge = first_edge_after(phase_ps, FABRIC_RESET_DRIVE_PS);
    toggle_edge = first_edge_after(phase_ps, FABRIC_RESET_DRIVE_PS + late_ps);
    if (toggle_cycle - rise_cycle != toggle_edge - reset_edge) begin
      fail($sformatf("the toggle's reset is taken %0d clk edges after hresetn's rise, the bench placed %0d",
                     toggle_cycle - rise_cycle, toggle_edge - reset_edge));
    end
    $display("%0.3f ns: %s: the clk edge that takes the toggle's reset is %0d after the one that takes hresetn's rise",
             $realtime, trial_name, toggle_cycle - rise_cycle);

    // past the fabric side's own hold, so the acknowledge of a spurious swap is taken
    hclk_wait(8);
    bus_expect(REG_STATUS, 32'h0, "no swap pending, busy or core reset after the fabric reset");
    finish_hold_trial(within_bound, 1'b0, lateness, errors_before);
  endtask

  // main
  // In the first trials the late toggle arrives 20 ps after a clk edge, and hresetn falls at the
  // end of its input budget. The trials alternate sets A and B, so the request's copy from the
  // previous trial differs from the committed set in every field.
  int  clk_leads_ps [7] = '{20, 100, 200, 300, 420, 600, 800};
  real reset_delays_ns [3] = '{2.0, 1.6, 1.0};
  int  trial_sets [2] = '{SET_A, SET_B};
  int  hold_periods [3] = '{TOGGLE_LATE_PERIODS_MAX - 1, TOGGLE_LATE_PERIODS_MAX, TOGGLE_LATE_PERIODS_MAX + 1};

  // In the port hold trials a clk edge comes 2 ps before or 3 ps after hresetn rises, or 3 ps
  // before hclk edge R, or well clear of both. The toggle's reset is late by whole and partial
  // clk periods up to the bound, and by 2.5 and 3 periods past it.
  int  hold_phases_ps [5] = '{3, 8, 250, 600, 886};
  int  hold_low_edges [2] = '{1, 3};
  int  hold_late_tenths [8] = '{0, 3, 10, 15, 19, 20, 25, 30};

  initial begin
    int strips;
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
    s1_axis_tvalid = 1'b0;
    s1_axis_tdata = 32'h0;
    s1_axis_tuser = 1'b0;
    s1_axis_tlast = 1'b0;

    // reference strips, set B last so that the first trial's request copy is set B
    reset_both();
    open_reference_dump();
    strips = 0;
    for (int i = SET_MIXED_FIRST; i < SETS; i++) begin
      strips++;
      run_reference(i, strips);
    end
    strips++;
    run_reference(SET_A, strips);
    strips++;
    run_reference(SET_B, strips);
    close_reference_dump(strips);
    check_fields_seen();

    apply_crossing_delays();
    foreach (reset_delays_ns[j]) begin
      foreach (clk_leads_ps[i]) begin
        foreach (trial_sets[k]) begin
          run_trial(trial_sets[k], clk_leads_ps[i], reset_delays_ns[j]);
        end
      end
    end
    foreach (hold_periods[i]) begin
      run_hold_trial(hold_periods[i]);
    end

    release_fabric_reset_delay();
    foreach (hold_low_edges[j]) begin
      foreach (hold_phases_ps[i]) begin
        foreach (hold_late_tenths[k]) begin
          run_port_hold_trial(hold_phases_ps[i], hold_low_edges[j], hold_late_tenths[k]);
        end
      end
    end

    if (request_arrivals == 0) begin
      fail("the request toggle never reached its synchronizer");
    end
    if (trials != $size(clk_leads_ps) * $size(reset_delays_ns) * $size(trial_sets) + $size(hold_periods)
                  + $size(hold_phases_ps) * $size(hold_low_edges) * $size(hold_late_tenths)) begin
      fail($sformatf("%0d trials ran, fewer or more than planned", trials));
    end
    $display("dbe_crossing_tb: %0d reference strips, %0d trials (%0d observed past the documented bound), %0d request toggles, %0d clk cycles",
             SETS, trials, observed_trials, request_changes, clk_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
