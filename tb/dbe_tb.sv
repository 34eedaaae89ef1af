`timescale 1ns / 1ps

module dbe_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_STRIPS = 32;
  localparam int MAX_RUNS = 128;
  localparam int MAX_ITEMS = 160;
  localparam int MAX_TESTS = 8;
  localparam int MAX_OPS = 128;
  localparam int ERROR_LIMIT = 10;
  localparam int ROW_BUDGET = 528;
  localparam int ROW_BUDGET_ONE_LANE = 1040;
  localparam logic [31:0] FILL = 32'hA5A5_A5A5;
  localparam logic [31:0] ID_VALUE = 32'h4442_4531;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0105;
  localparam logic [31:0] NEG_GAIN_RESET = 32'h0000_0100;
  localparam logic [31:0] NEG_GAIN_BITS = 32'h0001_0FFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_STRIP_COUNT = 12'h014;
  localparam logic [11:0] REG_REVISION = 12'h018;
  localparam logic [11:0] REG_MODE = 12'h020;
  localparam logic [11:0] REG_WIDTH = 12'h024;
  localparam logic [11:0] REG_HEIGHT = 12'h028;
  localparam logic [11:0] REG_EPS = 12'h02C;
  localparam logic [11:0] REG_GAIN = 12'h030;
  localparam logic [11:0] REG_CORING = 12'h034;
  localparam logic [11:0] REG_NEG_GAIN = 12'h038;

  localparam logic [31:0] STATUS_SWAP_PENDING = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  // operation kinds of the AHB-Lite master
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_OTHER = 3;

  // ports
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

  dbe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s0_axis_tlast  (s0_axis_tlast),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s1_axis_tlast  (s1_axis_tlast),
    .s1_axis_tuser  (s1_axis_tuser),
    .m0_axis_tdata  (m0_axis_tdata),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tready (m0_axis_tready),
    .m0_axis_tlast  (m0_axis_tlast),
    .m0_axis_tuser  (m0_axis_tuser),
    .m1_axis_tdata  (m1_axis_tdata),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tready (m1_axis_tready),
    .m1_axis_tlast  (m1_axis_tlast),
    .m1_axis_tuser  (m1_axis_tuser),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq_done       (irq_done),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string  test_name = "";
  string  case_name = "";
  string  stage = "start";
  string  waiting = "";
  int     errors = 0;
  int     seed = 1;
  int     lanes = 2;
  real    period_ns = 0.889;
  real    watchdog_ns = 200000.0;
  real    watchdog_deadline_ns = 200000.0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  bit     stream_checks_on = 1'b0;
  bit     bus_checks_on = 1'b0;

  function automatic void enter_stage(string name);
    stage = name;
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s [test %s, stage '%s', clk cycle %0d, hclk cycle %0d, %0.3f ns]",
             message, test_name, stage, clk_cycle, hclk_cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  // A stop request holds clk at the level it names, from the edge at which that level would end.
  bit  clk_stop_request = 1'b0;
  bit  clk_stop_high = 1'b0;
  bit  clk_stopped = 1'b0;
  real clk_stop_ns = 0.0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      if (clk_stop_request && !clk_stop_high) begin
        clk_stopped = 1'b1;
        clk_stop_ns = $realtime;
        wait (!clk_stop_request);
        clk_stopped = 1'b0;
      end
      clk = 1'b1;
      clk_cycle = clk_cycle + 1;
      #(high_ns);
      if (clk_stop_request && clk_stop_high) begin
        clk_stopped = 1'b1;
        clk_stop_ns = $realtime;
        wait (!clk_stop_request);
        clk_stopped = 1'b0;
      end
      clk = 1'b0;
    end
  end

  // hclk is asynchronous, so its edges drift across the clk period
  initial begin
    hclk = 1'b0;
    #1.37;
    forever begin
      hclk = 1'b1;
      hclk_cycle = hclk_cycle + 1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  // watchdog, moved on by each test of the run
  initial begin
    #1;
    while ($realtime < watchdog_deadline_ns) begin
      #(watchdog_deadline_ns - $realtime);
    end
    fail($sformatf("watchdog: no result %0.0f ns into test %s, waiting for %s", watchdog_ns, test_name, waiting));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // case data

  logic [31:0] strips_mem [MAX_STRIPS * 6 + 1];
  logic [31:0] split_mem [MAX_STRIPS + 1];
  logic [31:0] in0_mem [MAX_BEATS];
  logic [31:0] in1_mem [MAX_BEATS];
  logic [31:0] out0_mem [MAX_BEATS];
  logic [31:0] out1_mem [MAX_BEATS];
  logic [31:0] capture0 [MAX_BEATS];

  int strip_total = 0;
  int strip_mode [MAX_STRIPS];
  int strip_width [MAX_STRIPS];
  int strip_height [MAX_STRIPS];
  int strip_eps [MAX_STRIPS];
  int strip_gain [MAX_STRIPS];
  int strip_coring [MAX_STRIPS];
  logic [31:0] strip_split [MAX_STRIPS];
  bit case_split = 1'b0;
  int strip_in0_first [MAX_STRIPS];
  int strip_in1_first [MAX_STRIPS];
  int strip_out0_first [MAX_STRIPS];
  int strip_out1_first [MAX_STRIPS];

  // a beat holds two 16-bit halves, each a 13-bit value sign-extended
  function automatic bit beat_is_legal(logic [31:0] beat);
    return beat[15:12] == {4{beat[12]}} && beat[31:28] == {4{beat[28]}};
  endfunction

  task automatic load_beats(string name, int count, int which);
    string path;
    logic [31:0] word;
    path = {"tests/cases/", case_name, "/", name};
    for (int i = 0; i < MAX_BEATS; i++) begin
      case (which)
        0: in0_mem[i] = FILL;
        1: in1_mem[i] = FILL;
        2: out0_mem[i] = FILL;
        default: out1_mem[i] = FILL;
      endcase
    end
    case (which)
      0: $readmemh(path, in0_mem);
      1: $readmemh(path, in1_mem);
      2: $readmemh(path, out0_mem);
      default: $readmemh(path, out1_mem);
    endcase

    // the file holds exactly the beats that strips.hex implies
    for (int i = 0; i <= count && i < MAX_BEATS; i++) begin
      case (which)
        0: word = in0_mem[i];
        1: word = in1_mem[i];
        2: word = out0_mem[i];
        default: word = out1_mem[i];
      endcase
      if (i == count && count > 0 && word !== FILL) begin
        fail($sformatf("%s holds more than the %0d beats of strips.hex", path, count));
      end
      if (i == count && count == 0 && word !== 32'h0) begin
        fail($sformatf("%s should hold the single word 00000000", path));
      end
      if (i == 0 && word === FILL) begin
        fail($sformatf("%s is missing or empty", path));
        return;
      end
      if (i < count && (word === FILL || !beat_is_legal(word))) begin
        fail($sformatf("%s: beat %0d (%h) is missing or not a legal beat", path, i, word));
        return;
      end
    end
    if (count >= MAX_BEATS) begin
      fail($sformatf("%s: %0d beats exceed the bench's memory", path, count));
    end
  endtask

  task automatic load_case();
    string path;
    int in0_total;
    int in1_total;
    int out0_total;
    int out1_total;
    int pairs;
    path = {"tests/cases/", case_name, "/strips.hex"};
    for (int i = 0; i < MAX_STRIPS * 6 + 1; i++) begin
      strips_mem[i] = FILL;
    end
    $readmemh(path, strips_mem);
    if (strips_mem[0] === FILL) begin
      fail({path, " is missing or empty"});
      return;
    end
    strip_total = int'(strips_mem[0]);
    if (strip_total < 1 || strip_total > MAX_STRIPS) begin
      fail($sformatf("%s: bad strip count %h", path, strips_mem[0]));
      strip_total = 0;
      return;
    end
    in0_total = 0;
    in1_total = 0;
    out0_total = 0;
    out1_total = 0;
    for (int k = 0; k < strip_total; k++) begin
      strip_mode[k] = int'(strips_mem[1 + 6 * k]);
      strip_width[k] = int'(strips_mem[2 + 6 * k]);
      strip_height[k] = int'(strips_mem[3 + 6 * k]);
      strip_eps[k] = int'(strips_mem[4 + 6 * k]);
      strip_gain[k] = int'(strips_mem[5 + 6 * k]);
      strip_coring[k] = int'(strips_mem[6 + 6 * k]);
      if (strip_mode[k] > 1 || strip_width[k] < 16 || strip_width[k] > 1024 || strip_width[k] % 4 != 0
          || strip_height[k] < 4 || strip_height[k] > 8190 || strip_height[k] % 2 != 0
          || strip_eps[k] < 1 || strip_eps[k] > 32'hFFFFF || strip_gain[k] > 32'hFFF
          || strip_coring[k] > 32'hFFF) begin
        fail($sformatf("%s: strip %0d has an illegal parameter set", path, k));
      end
      pairs = strip_width[k] / 2 * strip_height[k];
      strip_in0_first[k] = in0_total;
      strip_out0_first[k] = out0_total;
      strip_in1_first[k] = in1_total;
      strip_out1_first[k] = out1_total;
      in0_total += pairs;
      out0_total += pairs;
      if (strip_mode[k] == 0) begin
        out1_total += pairs / 4;
      end else begin
        in1_total += pairs / 4;
      end
    end
    load_split();
    load_beats("in0.hex", in0_total, 0);
    load_beats("in1.hex", in1_total, 1);
    load_beats("out0.hex", out0_total, 2);
    load_beats("out1.hex", out1_total, 3);
    $display("case %s: %0d strips, %0d input beats, %0d output beats", case_name, strip_total,
             in0_total + in1_total, out0_total + out1_total);
    if (case_split) begin
      $display("case %s: NEG_GAIN and SPLIT from split.hex", case_name);
    end else begin
      $display("case %s: no split.hex, so SPLIT 0 and no write to NEG_GAIN", case_name);
    end
  endtask

  // A case folder without split.hex runs at the register's reset value. The file is opened for
  // reading first, because the simulators warn when $readmemh misses a file.
  task automatic load_split();
    string path;
    int    file;
    path = {"tests/cases/", case_name, "/split.hex"};
    for (int i = 0; i < MAX_STRIPS + 1; i++) begin
      split_mem[i] = FILL;
    end
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, split_mem);
      if (split_mem[0] === FILL) begin
        fail({path, " is empty"});
      end
    end
    case_split = file != 0;
    for (int k = 0; k < strip_total; k++) begin
      strip_split[k] = case_split ? split_mem[1 + k] : NEG_GAIN_RESET;
    end
    if (!case_split) begin
      return;
    end
    if (split_mem[0] !== 32'(strip_total)) begin
      fail($sformatf("%s: strip count %h differs from the %0d strips of strips.hex", path, split_mem[0], strip_total));
    end
    if (split_mem[1 + strip_total] !== FILL) begin
      fail($sformatf("%s holds more than one word per strip", path));
    end
    for (int k = 0; k < strip_total; k++) begin
      if ($isunknown(strip_split[k]) || strip_split[k] === FILL || (strip_split[k] & ~NEG_GAIN_BITS) != 0) begin
        fail($sformatf("%s: strip %0d has no legal NEG_GAIN word (%h)", path, k, strip_split[k]));
      end
    end
  endtask

  // A flat strip with the register reset values (decompose, W 1024, R 16, eps 1, gain 256, coring
  // 0), which the bench builds itself. Its outputs follow from the arithmetic of the specification:
  // D is 0, so a12 is 0 and the base equals the pixel, every band is 0 and every reduced pixel
  // equals the input.
  localparam int FLAT_FIRST = MAX_BEATS / 2;
  localparam logic [31:0] FLAT_BEAT = 32'h05A5_05A5;

  function automatic int add_flat_strip();
    int k;
    int pairs;
    k = strip_total;
    pairs = 1024 / 2 * 16;
    if (k >= MAX_STRIPS || (k > 0 && strip_in0_first[k - 1] + strip_width[k - 1] / 2 * strip_height[k - 1] > FLAT_FIRST)) begin
      fail("no room for the flat strip");
      return 0;
    end
    strip_mode[k] = 0;
    strip_width[k] = 1024;
    strip_height[k] = 16;
    strip_eps[k] = 1;
    strip_gain[k] = 256;
    strip_coring[k] = 0;
    strip_split[k] = NEG_GAIN_RESET;
    strip_in0_first[k] = FLAT_FIRST;
    strip_in1_first[k] = FLAT_FIRST;
    strip_out0_first[k] = FLAT_FIRST;
    strip_out1_first[k] = FLAT_FIRST;
    for (int n = 0; n < pairs; n++) begin
      in0_mem[FLAT_FIRST + n] = FLAT_BEAT;
      out0_mem[FLAT_FIRST + n] = 32'h0;
    end
    for (int n = 0; n < pairs / 4; n++) begin
      out1_mem[FLAT_FIRST + n] = FLAT_BEAT;
    end
    return k;
  endfunction

  // random patterns, from a generator that does not depend on the seeding of $urandom

  logic [31:0] random_state [4];
  int          burst_left [4];
  bit          burst_on [4];
  int          burst_percent [4];
  int          burst_age [4];

  function automatic logic [31:0] random_next(int j);
    logic [31:0] x;
    x = random_state[j];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[j] = x;
    return x;
  endfunction

  // bursts of on and off cycles, j 0 and 1 for the inputs and 2 and 3 for the outputs. Pattern 0
  // changes the on share every 200 cycles or so, 1 starves the outputs, 2 the inputs, and 3 flips
  // every stream at random each cycle, which starts and ends the stall most often.
  int random_pattern = 0;

  function automatic bit burst_next(int j);
    bit output_side;
    output_side = j >= 2;
    if (random_pattern == 3) begin
      return random_next(j) % 2 == 0;
    end
    if (random_pattern == 1 || random_pattern == 2) begin
      if (output_side == (random_pattern == 2)) begin
        return 1'b1;
      end
      if (burst_left[j] == 0) begin
        burst_on[j] = random_next(j) % 100 < 35;
        burst_left[j] = 1 + int'(random_next(j) % 8);
      end
      burst_left[j]--;
      return burst_on[j];
    end
    if (burst_age[j] == 0) begin
      case (random_next(j) % 5)
        0: burst_percent[j] = 15;
        1: burst_percent[j] = 50;
        2: burst_percent[j] = 75;
        3: burst_percent[j] = 90;
        default: burst_percent[j] = 100;
      endcase
      burst_age[j] = 100 + int'(random_next(j) % 200);
    end
    burst_age[j]--;
    if (burst_left[j] == 0) begin
      burst_on[j] = int'(random_next(j) % 100) < burst_percent[j];
      burst_left[j] = 1 + int'(random_next(j) % (burst_on[j] ? 12 : 5));
    end
    burst_left[j]--;
    return burst_on[j];
  endfunction

  // strips in flight

  int     run_total = 0;
  int     run_strip [MAX_RUNS];
  int     run_mode [MAX_RUNS];
  int     run_height [MAX_RUNS];
  bit     run_out_done [MAX_RUNS][2];
  bit     run_complete [MAX_RUNS];
  longint run_first_input_cycle [MAX_RUNS];
  longint run_last_output_cycle [MAX_RUNS];
  longint run_last_row_cycle [MAX_RUNS];
  longint run_end_hclk [MAX_RUNS];
  int     run_row_cycles [MAX_RUNS];
  int     runs_completed = 0;
  int     strips_counted = 0;
  int     done_acknowledged = 0;
  int     beats_checked = 0;
  int     output_wait_cycles = 0;
  int     input_wait_cycles = 0;

  // sources: queues of items, each a run of beats from an input file
  logic [31:0] source_data [2];
  logic        source_valid [2];
  logic        source_last [2];
  logic        source_user [2];
  logic        input_ready [2];
  int          item_first [2][MAX_ITEMS];
  int          item_count [2][MAX_ITEMS];
  int          item_row [2][MAX_ITEMS];
  bit          item_user [2][MAX_ITEMS];
  int          item_run [2][MAX_ITEMS];
  int          item_head [2];
  int          item_tail [2];
  int          item_sent [2];
  int          source_transfers [2];
  bit          source_random [2];
  int          source_limit [2];
  bit          source_mark [2];
  longint      source_mark_cycle [2];

  assign s0_axis_tdata = source_data[0];
  assign s0_axis_tvalid = source_valid[0];
  assign s0_axis_tlast = source_last[0];
  assign s0_axis_tuser = source_user[0];
  assign s1_axis_tdata = source_data[1];
  assign s1_axis_tvalid = source_valid[1];
  assign s1_axis_tlast = source_last[1];
  assign s1_axis_tuser = source_user[1];
  assign input_ready[0] = s0_axis_tready;
  assign input_ready[1] = s1_axis_tready;

  // sinks: queues of expected segments
  logic        output_ready [2];
  logic [31:0] output_data [2];
  logic        output_valid [2];
  logic        output_last [2];
  logic        output_user [2];
  int          segment_first [2][MAX_ITEMS];
  int          segment_count [2][MAX_ITEMS];
  int          segment_row [2][MAX_ITEMS];
  int          segment_run [2][MAX_ITEMS];
  int          segment_head [2];
  int          segment_tail [2];
  int          segment_got [2];
  bit          sink_random [2];
  longint      sink_hold_until [2];
  int          sink_transfers [2];
  int          sink_limit [2];
  bit          output_pending [2];
  logic [33:0] output_held [2];
  bit          reset_fell [2];
  int          window_mode = -1;

  assign m0_axis_tready = output_ready[0];
  assign m1_axis_tready = output_ready[1];
  assign output_data[0] = m0_axis_tdata;
  assign output_valid[0] = m0_axis_tvalid;
  assign output_last[0] = m0_axis_tlast;
  assign output_user[0] = m0_axis_tuser;
  assign output_data[1] = m1_axis_tdata;
  assign output_valid[1] = m1_axis_tvalid;
  assign output_last[1] = m1_axis_tlast;
  assign output_user[1] = m1_axis_tuser;

  function automatic logic [31:0] input_word(int i, int index);
    return i == 0 ? in0_mem[index] : in1_mem[index];
  endfunction

  function automatic logic [31:0] output_word(int o, int index);
    return o == 0 ? out0_mem[index] : out1_mem[index];
  endfunction

  function automatic void post_item(int i, int first, int count, int row, bit user, int run);
    int tail;
    tail = item_tail[i];
    if (tail >= MAX_ITEMS) begin
      fail("too many source items");
      return;
    end
    item_first[i][tail] = first;
    item_count[i][tail] = count;
    item_row[i][tail] = row;
    item_user[i][tail] = user;
    item_run[i][tail] = run;
    item_tail[i] = tail + 1;
  endfunction

  function automatic void post_segment(int o, int first, int count, int row, int run);
    int tail;
    tail = segment_tail[o];
    if (tail >= MAX_ITEMS) begin
      fail("too many output segments");
      return;
    end
    segment_first[o][tail] = first;
    segment_count[o][tail] = count;
    segment_row[o][tail] = row;
    segment_run[o][tail] = run;
    segment_tail[o] = tail + 1;
  endfunction

  function automatic int new_run(int k);
    int r;
    r = run_total;
    if (r >= MAX_RUNS) begin
      fail("too many strips");
      return 0;
    end
    run_total++;
    run_strip[r] = k;
    run_mode[r] = strip_mode[k];
    run_height[r] = strip_height[k];
    run_out_done[r][0] = 1'b0;
    run_out_done[r][1] = 1'b0;
    run_complete[r] = 1'b0;
    run_first_input_cycle[r] = -1;
    run_last_output_cycle[r] = -1;
    run_last_row_cycle[r] = -1;
    run_row_cycles[r] = 0;
    return r;
  endfunction

  function automatic void post_inputs(int k, int r);
    int pairs;
    pairs = strip_width[k] / 2 * strip_height[k];
    post_item(0, strip_in0_first[k], pairs, strip_width[k] / 2, 1'b1, r);
    if (strip_mode[k] == 1) begin
      post_item(1, strip_in1_first[k], pairs / 4, strip_width[k] / 4, 1'b1, r);
    end
  endfunction

  function automatic void post_outputs(int k, int r);
    int pairs;
    pairs = strip_width[k] / 2 * strip_height[k];
    post_segment(0, strip_out0_first[k], pairs, strip_width[k] / 2, r);
    if (strip_mode[k] == 0) begin
      post_segment(1, strip_out1_first[k], pairs / 4, strip_width[k] / 4, r);
    end
  endfunction

  function automatic int post_strip(int k);
    int r;
    r = new_run(k);
    post_outputs(k, r);
    post_inputs(k, r);
    return r;
  endfunction

  function automatic bit sources_empty();
    return item_head[0] == item_tail[0] && item_head[1] == item_tail[1];
  endfunction

  // a core reset ends the strip in flight, and nothing more is expected of it
  function automatic void abort_outputs();
    for (int o = 0; o < 2; o++) begin
      segment_head[o] = segment_tail[o];
      segment_got[o] = 0;
    end
    window_mode = -1;
  endfunction

  function automatic void reset_gating_check(string where);
    if (s0_axis_tready || s1_axis_tready || m0_axis_tvalid || m1_axis_tvalid) begin
      fail($sformatf("%s: a stream port offers or accepts a transfer (tready %b %b, tvalid %b %b)", where,
                     s0_axis_tready, s1_axis_tready, m0_axis_tvalid, m1_axis_tvalid));
    end
  endfunction

  // source step: a beat stays valid and stable until it is taken
  task automatic source_step(int i);
    bit taken;
    bit present;
    int head;
    int index;
    int run;
    logic [31:0] word;
    logic [31:0] ignored;
    bit last;
    bit user;
    taken = source_valid[i] && input_ready[i];
    present = source_random[i] ? burst_next(i) : 1'b1;
    present &= source_transfers[i] + (source_valid[i] && input_ready[i] ? 1 : 0) < source_limit[i];
    if (taken) begin
      head = item_head[i];
      run = item_run[i][head];
      source_transfers[i]++;
      if (item_sent[i] == 0 && run >= 0 && i == 0) begin
        run_first_input_cycle[run] = clk_cycle;
      end
      if (source_mark[i]) begin
        source_mark[i] = 1'b0;
        source_mark_cycle[i] = clk_cycle;
      end
      item_sent[i]++;
      if (item_sent[i] == item_count[i][head]) begin
        item_head[i] = head + 1;
        item_sent[i] = 0;
      end
    end
    if (!source_valid[i] || taken) begin
      if (item_head[i] != item_tail[i] && present) begin
        head = item_head[i];
        index = item_first[i][head] + item_sent[i];
        word = input_word(i, index);
        last = (item_sent[i] + 1) % item_row[i][head] == 0;
        user = item_user[i][head] && item_sent[i] == 0;

        // random runs fill what the engine ignores: the bits above a pixel or band, tlast, and
        // tuser inside a strip (from the third beat, as the second may enter the buffer early)
        if (source_random[i]) begin
          run = item_run[i][head];
          ignored = run >= 0 && run_mode[run] == 1 && i == 0 ? 32'hE000_E000 : 32'hF000_F000;
          word = (word & ~ignored) | (random_next(i) & ignored);
          last = random_next(i) % 2 == 1;
          if (item_user[i][head] && item_sent[i] >= 2) begin
            user = random_next(i) % 4 == 0;
          end
        end
        source_data[i] <= word;
        source_user[i] <= user;
        source_last[i] <= last;
        source_valid[i] <= 1'b1;
      end else begin
        // idle sideband carries junk that must be ignored without tvalid
        source_data[i] <= 32'hDEAD_BEEF;
        source_user[i] <= 1'b1;
        source_last[i] <= 1'b1;
        source_valid[i] <= 1'b0;
      end
    end
  endtask

  task automatic sink_step(int o);
    bit ready;
    ready = sink_random[o] ? burst_next(2 + o) : 1'b1;
    if (clk_cycle < sink_hold_until[o] || sink_transfers[o] >= sink_limit[o]) begin
      ready = 1'b0;
    end
    output_ready[o] <= ready;
  endtask

  task automatic output_beat(int o, logic [31:0] data, logic last, logic user);
    int head;
    int got;
    int index;
    int run;
    int row;
    logic [31:0] expected;
    bit expected_last;
    bit expected_user;
    if (segment_head[o] == segment_tail[o]) begin
      fail($sformatf("output %0d: beat %h (last %b user %b) while no beat is expected", o, data, last, user));
      return;
    end
    head = segment_head[o];
    got = segment_got[o];
    run = segment_run[o][head];
    row = segment_row[o][head];
    index = segment_first[o][head] + got;
    expected = output_word(o, index);
    beats_checked++;
    expected_last = (got + 1) % row == 0;
    expected_user = got == 0;
    if (data !== expected || last !== expected_last || user !== expected_user) begin
      fail($sformatf("output %0d, strip %0d (run %0d), row %0d, beat %0d: got %h last %b user %b, expected %h last %b user %b",
                     o, run_strip[run], run, got / row, got % row, data, last, user, expected, expected_last,
                     expected_user));
    end
    if (o == 0) begin
      capture0[index] = data;
      if (got == 0) begin
        window_mode = run_mode[run];
      end
      if (last) begin
        if (run_last_row_cycle[run] >= 0 && int'(clk_cycle - run_last_row_cycle[run]) > run_row_cycles[run]) begin
          run_row_cycles[run] = int'(clk_cycle - run_last_row_cycle[run]);
        end
        run_last_row_cycle[run] = clk_cycle;
      end
      run_last_output_cycle[run] = clk_cycle;
    end
    segment_got[o] = got + 1;
    if (segment_got[o] == segment_count[o][head]) begin
      segment_head[o] = head + 1;
      segment_got[o] = 0;
      run_out_done[run][o] = 1'b1;
      if (o == 0) begin
        window_mode = -1;
      end
      if (run_out_done[run][0] && (run_mode[run] == 1 || run_out_done[run][1])) begin
        run_complete[run] = 1'b1;
        run_end_hclk[run] = hclk_cycle;
        runs_completed++;
        strips_counted++;
      end
    end
  endtask

  task automatic output_step(int o);
    bit taken;
    taken = output_valid[o] && output_ready[o];
    sink_transfers[o] += taken ? 1 : 0;
    if (stream_checks_on) begin
      if (output_pending[o] && !reset_fell[o] && rst_n
          && (!output_valid[o] || {output_last[o], output_user[o], output_data[o]} !== output_held[o])) begin
        fail($sformatf("output %0d: tvalid fell or the beat changed before it was taken", o));
      end
      if (taken) begin
        output_beat(o, output_data[o], output_last[o], output_user[o]);
      end
    end
    output_pending[o] = output_valid[o] && !taken;
    output_held[o] = {output_last[o], output_user[o], output_data[o]};
    reset_fell[o] = 1'b0;
  endtask

  // The internal core reset ends at the 34th clk edge that samples rst_n high, so every stream
  // handshake output stays low at each of those 34 edges, also after a pulse that no edge sees.
  localparam int RELEASE_EDGE = 34;
  int edges_since_release = 0;
  bit release_reported = 1'b0;

  always @(negedge rst_n) begin
    reset_fell[0] = 1'b1;
    reset_fell[1] = 1'b1;
    edges_since_release = 0;
    release_reported = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
      release_reported = 1'b0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    if (stream_checks_on && rst_n && edges_since_release > 0 && !release_reported) begin
      if (s0_axis_tready || s1_axis_tready || m0_axis_tvalid || m1_axis_tvalid) begin
        release_reported = 1'b1;
        if (edges_since_release <= RELEASE_EDGE) begin
          fail($sformatf("a stream port offers or accepts a transfer at clk edge %0d after rst_n rose, while the core reset lasts to edge %0d (tready %b %b, tvalid %b %b)",
                         edges_since_release, RELEASE_EDGE, s0_axis_tready, s1_axis_tready, m0_axis_tvalid,
                         m1_axis_tvalid));
        end else begin
          $display("%0.3f ns: first stream handshake output high at clk edge %0d after rst_n rose", $realtime,
                   edges_since_release);
        end
      end
    end
  end

  // stream side, once per clk cycle on the values that the design samples
  always @(posedge clk) begin
    if (stream_checks_on) begin
      if (!rst_n) begin
        reset_gating_check("during rst_n");
      end
      if (window_mode == 0 && s1_axis_tready) begin
        fail("s1_axis_tready is high during a decompose strip");
      end
      if (window_mode == 1 && m1_axis_tvalid) begin
        fail("m1_axis_tvalid is high during a reconstruct strip");
      end
      // The RTL ties scan_out low, but the stitched netlist runs the same bench and drives
      // it from the last flop of each chain, so only a known level is checked.
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b, not a known level", scan_out));
      end
    end
    for (int o = 0; o < 2; o++) begin
      output_wait_cycles += output_valid[o] && !output_ready[o] ? 1 : 0;
      input_wait_cycles += input_ready[o] && !source_valid[o] && item_head[o] != item_tail[o] ? 1 : 0;
      output_step(o);
      sink_step(o);
    end
    for (int i = 0; i < 2; i++) begin
      source_step(i);
    end
  end

  // AHB-Lite master, with another slave on the bus for wait states

  int          op_total = 0;
  int          op_kind [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  int          op_wait [MAX_OPS];
  bit          op_error_expected [MAX_OPS];
  bit          op_response_free [MAX_OPS];
  bit          op_compare [MAX_OPS];
  logic [31:0] op_expected [MAX_OPS];
  logic [31:0] op_mask [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  bit          op_error [MAX_OPS];
  logic        other_data_phase;
  logic        other_ready;
  bit          error_first_cycle = 1'b0;
  logic        own_data_phase;
  logic        own_read_phase;
  bit          fabric_reset_acted = 1'b0;
  bit          hrdata_failed = 1'b0;
  logic        bus_hready = 1'b1;
  logic [31:0] bus_hrdata = 32'h0;
  logic        bus_hresp = 1'b0;

  assign hready = other_data_phase ? other_ready : hreadyout;

  function automatic void op_clear();
    op_total = 0;
  endfunction

  function automatic int op_add(int kind, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                                bit error_expected);
    int n;
    n = op_total;
    if (n >= MAX_OPS) begin
      fail("too many bus operations");
      return 0;
    end
    op_total++;
    op_kind[n] = kind;
    op_addr[n] = addr;
    op_size[n] = size;
    op_wdata[n] = wdata;
    op_wait[n] = 0;
    op_error_expected[n] = error_expected;
    op_response_free[n] = 1'b0;
    op_compare[n] = 1'b0;
    op_expected[n] = 32'h0;
    op_mask[n] = 32'hFFFF_FFFF;
    op_rdata[n] = 32'h0;
    op_error[n] = 1'b0;
    return n;
  endfunction

  function automatic void op_write(logic [11:0] addr, logic [31:0] data);
    void'(op_add(OP_WRITE, addr, 3'd2, data, 1'b0));
  endfunction

  function automatic void op_write_error(logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    void'(op_add(OP_WRITE, addr, size, data, 1'b1));
  endfunction

  // a write whose response depends on when an event from the core arrives
  function automatic int op_write_free(logic [11:0] addr, logic [31:0] data);
    int n;
    n = op_add(OP_WRITE, addr, 3'd2, data, 1'b0);
    op_response_free[n] = 1'b1;
    return n;
  endfunction

  function automatic int op_read(logic [11:0] addr);
    return op_add(OP_READ, addr, 3'd2, 32'h0, 1'b0);
  endfunction

  function automatic void op_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    int n;
    n = op_add(OP_READ, addr, 3'd2, 32'h0, 1'b0);
    op_compare[n] = 1'b1;
    op_expected[n] = expected;
    op_mask[n] = mask;
  endfunction

  function automatic void op_read_error(logic [11:0] addr, logic [2:0] size);
    void'(op_add(OP_READ, addr, size, 32'h0, 1'b1));
  endfunction

  // another slave's transfer: hsel low, and hready low for the given wait states
  function automatic void op_other(logic [11:0] addr, bit write, int wait_states);
    int n;
    n = op_add(OP_OTHER, addr, 3'd2, 32'hFFFF_FFFF, 1'b0);
    op_wait[n] = wait_states;
    op_compare[n] = write;
  endfunction

  // an IDLE transfer with hsel high, which must be ignored
  function automatic void op_idle(logic [11:0] addr);
    void'(op_add(OP_IDLE, addr, 3'd2, 32'hFFFF_FFFF, 1'b0));
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_STRIP_COUNT: return "STRIP_COUNT";
      REG_REVISION: return "REVISION";
      REG_MODE: return "MODE";
      REG_WIDTH: return "WIDTH";
      REG_HEIGHT: return "HEIGHT";
      REG_EPS: return "EPS";
      REG_GAIN: return "GAIN";
      REG_CORING: return "CORING";
      REG_NEG_GAIN: return "NEG_GAIN";
      default: return $sformatf("offset %03h", addr);
    endcase
  endfunction

  task automatic drive_address(int n);
    if (n < op_total) begin
      hsel = op_kind[n] != OP_OTHER;
      haddr = op_addr[n];
      htrans = op_kind[n] == OP_IDLE ? 2'b00 : 2'b10;
      hwrite = op_kind[n] != OP_READ && !(op_kind[n] == OP_OTHER && !op_compare[n]);
      hsize = op_size[n];
    end else begin
      hsel = 1'b0;
      haddr = 12'h0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hsize = 3'd2;
    end
  endtask

  function automatic logic [31:0] readable_bits(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID: return 32'hFFFF_FFFF;
      REG_STATUS: return 32'h7;
      REG_IRQ_STATUS: return 32'h1;
      REG_IRQ_ENABLE: return 32'h1;
      REG_STRIP_COUNT: return 32'hFFFF;
      REG_REVISION: return 32'hFFFF;
      REG_MODE: return 32'h1;
      REG_WIDTH: return 32'h7FF;
      REG_HEIGHT: return 32'h1FFF;
      REG_EPS: return 32'hF_FFFF;
      REG_GAIN: return 32'hFFF;
      REG_CORING: return 32'hFFF;
      REG_NEG_GAIN: return NEG_GAIN_BITS;
      default: return 32'h0;
    endcase
  endfunction

  task automatic finish_op(int n);
    if (op_kind[n] == OP_OTHER) begin
      return;
    end
    op_rdata[n] = bus_hrdata;
    op_error[n] = bus_hresp;
    if (op_error[n] != op_error_expected[n] && !op_response_free[n]) begin
      fail($sformatf("%s %s (hsize %0d): response %s, expected %s", op_kind[n] == OP_READ ? "read of" : "write to",
                     register_name(op_addr[n]), op_size[n], op_error[n] ? "ERROR" : "OKAY",
                     op_error_expected[n] ? "ERROR" : "OKAY"));
    end else if (op_compare[n] && !op_error[n] && ((op_rdata[n] ^ op_expected[n]) & op_mask[n]) != 0) begin
      fail($sformatf("read of %s: %h, expected %h (mask %h)", register_name(op_addr[n]), op_rdata[n],
                     op_expected[n], op_mask[n]));
    end else if (op_kind[n] == OP_READ && !op_error[n] && (op_rdata[n] & ~readable_bits(op_addr[n])) != 0) begin
      fail($sformatf("read of %s: %h sets bits that read 0", register_name(op_addr[n]), op_rdata[n]));
    end else if (op_kind[n] == OP_READ && !op_error[n] && {op_addr[n][11:2], 2'b00} == REG_STATUS
                 && op_rdata[n][2] && op_rdata[n][1]) begin
      fail("STATUS shows BUSY while CORE_RESET is 1");
    end
  endtask

  // runs the operation list back to back, starting and ending just after an hclk edge like every bus task
  task automatic ahb_run();
    int address_index;
    int data_index;
    int wait_left;
    int stalled;
    address_index = 0;
    data_index = -1;
    wait_left = 0;
    stalled = 0;
    drive_address(0);
    while (address_index < op_total || data_index >= 0) begin
      hclk_idle(1);
      if (bus_hready) begin
        stalled = 0;
        if (data_index >= 0) begin
          finish_op(data_index);
        end
        data_index = -1;
        other_data_phase = 1'b0;
        other_ready = 1'b1;
        hwdata = 32'hBAD0_BAD0;
        if (address_index < op_total) begin
          if (op_kind[address_index] != OP_IDLE) begin
            data_index = address_index;
          end
          if (op_kind[address_index] == OP_WRITE || op_kind[address_index] == OP_OTHER) begin
            hwdata = op_wdata[address_index];
          end
          if (op_kind[address_index] == OP_OTHER) begin
            other_data_phase = 1'b1;
            other_ready = op_wait[address_index] == 0;
            wait_left = op_wait[address_index];
          end
          address_index++;
        end
        drive_address(address_index);
      end else begin
        stalled++;
        if (wait_left > 0) begin
          wait_left--;
          if (wait_left == 0) begin
            other_ready = 1'b1;
          end
        end
        if (stalled > 16) begin
          fail("hready held low for more than 16 cycles");
          drive_address(op_total);
          other_data_phase = 1'b0;
          return;
        end
      end
    end
  endtask

  // the bench drives the bus 0.2 ns after an edge: Verilator would let a drive made at the
  // edge itself reach the design's flops at that same edge
  task automatic hclk_idle(int n);
    repeat (n) begin
      @(posedge hclk);
      #0.2;
    end
  endtask

  task automatic ahb_read_word(logic [11:0] addr, output logic [31:0] data);
    int n;
    op_clear();
    n = op_read(addr);
    ahb_run();
    data = op_rdata[n];
  endtask

  task automatic ahb_write_word(logic [11:0] addr, logic [31:0] data);
    op_clear();
    op_write(addr, data);
    ahb_run();
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    op_clear();
    op_check(addr, expected, mask);
    ahb_run();
  endtask

  // bus protocol: hreadyout is low only in the first cycle of a two-cycle ERROR response, and
  // hrdata is 0 outside the data phase of a read, fabric reset included
  always @(posedge hclk) begin
    bus_hready = hready;
    bus_hrdata = hrdata;
    bus_hresp = hresp;
    if (bus_checks_on) begin
      if (!hreadyout && !hresp) begin
        fail("hreadyout low with an OKAY response");
      end
      if (!hreadyout && !own_data_phase) begin
        fail("hreadyout low outside a data phase of this slave");
      end
      if (!hreadyout && error_first_cycle) begin
        fail("ERROR response with more than one wait state");
      end
      if (error_first_cycle && !(hreadyout && hresp)) begin
        fail("ERROR response without its second cycle");
      end
      if (hreadyout && hresp && !error_first_cycle) begin
        fail("hresp high without the first cycle of an ERROR response");
      end
      if (!own_read_phase && hrdata !== 32'h0) begin
        if (!hrdata_failed) begin
          fail($sformatf("hrdata %h outside the data phase of a read (reported once)", hrdata));
        end
        hrdata_failed = 1'b1;
      end
      if (irq_done && (runs_completed <= done_acknowledged || fabric_reset_acted)) begin
        fail("irq_done is high with no strip done");
      end
    end
    error_first_cycle = !hreadyout && hresetn;
    fabric_reset_acted = !hresetn;
    if (!hresetn) begin
      own_data_phase <= 1'b0;
      own_read_phase <= 1'b0;
    end else if (hready) begin
      own_data_phase <= hsel && htrans[1];
      own_read_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  // register helpers

  // writes to every word that the register map leaves unmapped, with each value of haddr[1:0]
  task automatic unmapped_writes(logic [31:0] data);
    for (int word = 0; word < 1024; word++) begin
      if (word % 64 == 0) begin
        op_clear();
      end
      if (readable_bits({word[9:0], 2'b00}) == 32'h0 && word != int'(REG_CONTROL >> 2)) begin
        op_write({word[9:0], 2'(word)}, data);
      end
      if (word % 64 == 63) begin
        ahb_run();
      end
    end
  endtask

  function automatic logic [31:0] width_stored(logic [31:0] value);
    int v;
    v = int'(value[10:0]);
    v = v < 16 ? 16 : v > 1024 ? 1024 : v;
    return 32'(v & ~3);
  endfunction

  function automatic logic [31:0] height_stored(logic [31:0] value);
    int v;
    v = int'(value[12:0]);
    v = v < 4 ? 4 : v;
    return 32'(v & ~1);
  endfunction

  function automatic logic [31:0] eps_stored(logic [31:0] value);
    return value[19:0] == 20'h0 ? 32'h1 : {12'h0, value[19:0]};
  endfunction

  // NEG_GAIN as the shadow holds it, and the strip whose set the shadow holds (-1 for none)
  logic [31:0] neg_gain_stored = NEG_GAIN_RESET;
  int          last_programmed = -1;
  int          neg_gain_alone_commits = 0;

  always @(negedge hresetn) begin
    neg_gain_stored = NEG_GAIN_RESET;
    last_programmed = -1;
  end

  function automatic void op_neg_gain_write(logic [31:0] value, logic [1:0] low = 2'b00);
    op_write(REG_NEG_GAIN | 12'(low), value);
    neg_gain_stored = value & NEG_GAIN_BITS;
  endfunction

  function automatic void op_parameter_writes(int k);
    op_write(REG_MODE, strip_mode[k]);
    op_write(REG_WIDTH, strip_width[k]);
    op_write(REG_HEIGHT, strip_height[k]);
    op_write(REG_EPS, strip_eps[k]);
    op_write(REG_GAIN, strip_gain[k]);
    op_write(REG_CORING, strip_coring[k]);
  endfunction

  function automatic void op_shadow_writes(int k);
    op_parameter_writes(k);
    if (case_split) begin
      op_neg_gain_write(strip_split[k]);
    end
  endfunction

  // the words of strip k that differ from those of strip previous, and the count written
  function automatic int op_changed_writes(int k, int previous);
    int written;
    written = 0;
    if (strip_mode[k] != strip_mode[previous]) begin
      op_write(REG_MODE, strip_mode[k]);
      written++;
    end
    if (strip_width[k] != strip_width[previous]) begin
      op_write(REG_WIDTH, strip_width[k]);
      written++;
    end
    if (strip_height[k] != strip_height[previous]) begin
      op_write(REG_HEIGHT, strip_height[k]);
      written++;
    end
    if (strip_eps[k] != strip_eps[previous]) begin
      op_write(REG_EPS, strip_eps[k]);
      written++;
    end
    if (strip_gain[k] != strip_gain[previous]) begin
      op_write(REG_GAIN, strip_gain[k]);
      written++;
    end
    if (strip_coring[k] != strip_coring[previous]) begin
      op_write(REG_CORING, strip_coring[k]);
      written++;
    end
    if (written == 0 && strip_split[k] != strip_split[previous]) begin
      neg_gain_alone_commits++;
    end
    if (strip_split[k] != strip_split[previous]) begin
      op_neg_gain_write(strip_split[k]);
      written++;
    end
    return written;
  endfunction

  function automatic void op_shadow_checks(int k);
    op_check(REG_MODE, strip_mode[k]);
    op_check(REG_WIDTH, strip_width[k]);
    op_check(REG_HEIGHT, strip_height[k]);
    op_check(REG_EPS, strip_eps[k]);
    op_check(REG_GAIN, strip_gain[k]);
    op_check(REG_CORING, strip_coring[k]);
    op_check(REG_NEG_GAIN, neg_gain_stored);
  endfunction

  // Write the shadow set of strip k, read it back, commit, see the swap pending. With changed_only
  // set, only the words that differ from the set the shadow holds are written. A case with
  // split.hex also writes NEG_GAIN right behind the commit, which must get ERROR and no effect.
  task automatic program_words(int k, bit changed_only);
    int written;
    op_clear();
    if (changed_only && last_programmed >= 0) begin
      written = op_changed_writes(k, last_programmed);
      $display("strip %0d: %0d changed words written before the commit", k, written);
    end else begin
      op_shadow_writes(k);
    end
    op_shadow_checks(k);
    op_write(REG_CONTROL, 32'h1);
    if (case_split) begin
      op_write_error(REG_NEG_GAIN, ~strip_split[k] & NEG_GAIN_BITS, 3'd2);
      op_check(REG_NEG_GAIN, neg_gain_stored);
    end
    op_check(REG_STATUS, STATUS_SWAP_PENDING, STATUS_SWAP_PENDING);
    ahb_run();
    last_programmed = k;

    // the request reaches the core before any beat of the strip is offered
    hclk_idle(4);
  endtask

  task automatic program_set(int k);
    program_words(k, 1'b0);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    int n;
    waiting = {"STATUS to show ", what};
    n = 0;
    ahb_read_word(REG_STATUS, data);
    while ((data & mask) != value && n < limit) begin
      ahb_read_word(REG_STATUS, data);
      n++;
    end
    if ((data & mask) != value) begin
      fail($sformatf("STATUS %h never showed %s", data, what));
    end
  endtask

  task automatic wait_swap_clear();
    wait_status(STATUS_SWAP_PENDING, 32'h0, 20000, "the swap taken");
  endtask

  task automatic wait_run_complete(int r, string what);
    int n;
    waiting = $sformatf("strip %0d to complete", run_strip[r]);
    n = 0;
    while (!run_complete[r] && n < 200000) begin
      hclk_idle(1);
      n++;
    end
    if (!run_complete[r]) begin
      fail($sformatf("strip %0d (run %0d) did not complete: %s", run_strip[r], r, what));
    end
  endtask

  // wait for the done interrupt of run r
  task automatic wait_irq(int r);
    int n;
    waiting = $sformatf("irq_done for strip %0d", run_strip[r]);
    n = 0;
    while (!irq_done && n < 200000) begin
      // DONE follows the strip end within five hclk cycles, and irq_done one cycle later
      if (run_complete[r] && hclk_cycle - run_end_hclk[r] > 7) begin
        fail($sformatf("irq_done not set 7 hclk cycles after the end of strip %0d", run_strip[r]));
        return;
      end
      hclk_idle(1);
      n++;
    end
    if (!irq_done) begin
      fail($sformatf("no irq_done for strip %0d (run %0d)", run_strip[r], r));
      return;
    end
    if (!run_complete[r]) begin
      fail($sformatf("irq_done before the last output beat of strip %0d", run_strip[r]));
    end
  endtask

  // clear DONE and check the strip count
  task automatic clear_done();
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h1);
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
    ahb_run();
    hclk_idle(1);
    if (irq_done) begin
      fail("irq_done still high after DONE was cleared");
    end
    done_acknowledged = runs_completed;
  endtask

  // wait for the done interrupt of run r, clear it, and check the strip count
  task automatic wait_done(int r);
    wait_irq(r);
    clear_done();
  endtask

  // wait for DONE by polling, with the interrupt disabled
  task automatic wait_done_polled(int r);
    logic [31:0] data;
    int n;
    waiting = $sformatf("DONE for strip %0d", run_strip[r]);
    n = 0;
    ahb_read_word(REG_IRQ_STATUS, data);
    while (data[0] == 1'b0 && n < 50000) begin
      ahb_read_word(REG_IRQ_STATUS, data);
      n++;
    end
    if (data[0] == 1'b0) begin
      fail($sformatf("DONE never set for strip %0d (run %0d)", run_strip[r], r));
    end
    if (!run_complete[r]) begin
      fail($sformatf("DONE before the last output beat of strip %0d", run_strip[r]));
    end
    if (irq_done) begin
      fail("irq_done high with DONE_ENABLE 0");
    end
  endtask

  task automatic wait_sources_empty(string what);
    int n;
    waiting = {"inputs to take every beat, ", what};
    n = 0;
    while (!sources_empty() && n < 200000) begin
      hclk_idle(1);
      n++;
    end
    if (!sources_empty()) begin
      fail($sformatf("inputs stopped taking beats: %s", what));
    end
  endtask

  // with both outputs held, output 1 can fill its skid and stall the strip before output 0 has a beat
  task automatic wait_output_offered(string what);
    int n;
    waiting = {"a beat on an output, ", what};
    n = 0;
    while (!m0_axis_tvalid && !m1_axis_tvalid && n < 200000) begin
      hclk_idle(1);
      n++;
    end
    if (!m0_axis_tvalid && !m1_axis_tvalid) begin
      fail($sformatf("no output offered a beat: %s", what));
    end
  endtask

  function automatic void hold_outputs(bit hold);
    sink_hold_until[0] = hold ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
    sink_hold_until[1] = hold ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
  endfunction

  task automatic wait_input_beats(int r, int beats);
    int n;
    waiting = $sformatf("%0d input beats of strip %0d", beats, run_strip[r]);
    n = 0;
    while (!(item_head[0] < item_tail[0] && item_run[0][item_head[0]] == r && item_sent[0] >= beats) && n < 200000) begin
      hclk_idle(1);
      n++;
    end
    if (n >= 200000) begin
      fail($sformatf("strip %0d took fewer than %0d input beats", run_strip[r], beats));
    end
  endtask

  longint core_reset_fall_hclk = 0;

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_reset_fall_hclk = hclk_cycle;
    abort_outputs();
    #0.001;
    reset_gating_check("at the fall of rst_n");
  endtask

  // a 1 ns pulse, shorter than an hclk period; input 0 marks its first beat after the fall
  longint core_reset_fall_cycle = 0;

  task automatic core_reset_pulse();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_fall_hclk = hclk_cycle;
    core_reset_fall_cycle = clk_cycle;
    source_mark[0] = 1'b1;
    abort_outputs();
    #0.001;
    reset_gating_check("at the fall of a 1 ns rst_n pulse");
    #0.999;
    rst_n = 1'b1;
  endtask

  // a pulse of half a clk period that falls and rises between two rising edges
  task automatic core_reset_pulse_between_edges();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    core_reset_fall_hclk = hclk_cycle;
    abort_outputs();
    #0.001;
    reset_gating_check("at the fall of an rst_n pulse between clk edges");
    #(period_ns * 0.5 - 0.001);
    rst_n = 1'b1;
  endtask

  // CORE_RESET follows the core within three hclk cycles, and polled reads see it two cycles later at most
  task automatic wait_core_reset_shown();
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 20, "CORE_RESET");
    if (hclk_cycle - core_reset_fall_hclk > 6) begin
      fail($sformatf("STATUS.CORE_RESET read 1 only %0d hclk cycles after rst_n fell",
                     hclk_cycle - core_reset_fall_hclk));
    end
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic clk_stop(bit high);
    clk_stop_high = high;
    clk_stop_request = 1'b1;
    wait (clk_stopped);
  endtask

  task automatic clk_start();
    clk_stop_request = 1'b0;
    wait (!clk_stopped);
  endtask

  // STATUS read every few hclk cycles, each read showing value; the first miss ends the reads
  task automatic status_reads(logic [31:0] value, int reads, string what);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      ahb_read_word(REG_STATUS, data);
      if ((data & 32'h7) != value) begin
        fail($sformatf("STATUS read %h %0d hclk cycles after rst_n fell, %s, expected %h", data & 32'h7,
                       hclk_cycle - core_reset_fall_hclk, what, value));
        return;
      end
      hclk_idle(2);
    end
  endtask

  // runs

  function automatic bit random_test();
    return test_name == "stress" || test_name == "split_stress";
  endfunction

  // The bench cannot see LANES, so +lanes names the design's value.
  function automatic int row_budget();
    return lanes == 1 ? ROW_BUDGET_ONE_LANE : ROW_BUDGET;
  endfunction

  // Strips in stream order, each set committed once the previous one is active. A case with
  // split.hex writes only the words that changed since the set before.
  task automatic run_case_flow();
    int previous;
    int r;
    previous = -1;
    op_clear();
    op_write(REG_IRQ_ENABLE, 32'h1);
    op_check(REG_IRQ_ENABLE, 32'h1);
    ahb_run();
    for (int k = 0; k < strip_total; k++) begin
      enter_stage($sformatf("strip %0d", k));
      wait_swap_clear();
      program_words(k, case_split);
      r = post_strip(k);
      if (random_test() && k + 1 < strip_total && strip_mode[k] == 0 && strip_mode[k + 1] == 1) begin
        // junk on input 1 waits out the decompose strip and is discarded after it
        post_item(1, 0, 5, 4, 1'b0, -1);
      end
      if (previous >= 0) begin
        wait_done(previous);
      end
      previous = r;
    end
    enter_stage("last strip");
    wait_done(previous);
    wait_status(32'h7, 32'h0, 20, "idle after the last strip");
  endtask

  task automatic check_roundtrip();
    int pairs;
    int found;
    for (int k = 0; k < strip_total; k++) begin
      if (strip_mode[k] == 1) begin
        found = -1;
        for (int j = 0; j < strip_total; j++) begin
          if (strip_mode[j] == 0 && strip_width[j] == strip_width[k] && strip_height[j] == strip_height[k]) begin
            found = j;
          end
        end
        if (found < 0) begin
          fail($sformatf("reconstruct strip %0d has no decompose strip of its level", k));
        end else begin
          // the reconstruct inputs are the decompose outputs of the level
          pairs = strip_width[k] / 2 * strip_height[k];
          for (int n = 0; n < pairs; n++) begin
            if (in0_mem[strip_in0_first[k] + n] !== capture0[strip_out0_first[found] + n]) begin
              fail($sformatf("round trip, level %0d x %0d, beat %0d: the band fed back differs from output 0",
                             strip_width[k], strip_height[k], n));
              break;
            end
          end
          for (int n = 0; n < pairs / 4; n++) begin
            if (in1_mem[strip_in1_first[k] + n] !== out1_mem[strip_out1_first[found] + n]) begin
              fail($sformatf("round trip, level %0d x %0d, beat %0d: the coarse row fed back differs from output 1",
                             strip_width[k], strip_height[k], n));
              break;
            end
          end
          for (int n = 0; n < pairs; n++) begin
            if (capture0[strip_out0_first[k] + n] !== in0_mem[strip_in0_first[found] + n]) begin
              fail($sformatf("round trip, level %0d x %0d, beat %0d: reconstruct gave %h, decompose input was %h",
                             strip_width[k], strip_height[k], n, capture0[strip_out0_first[k] + n],
                             in0_mem[strip_in0_first[found] + n]));
              break;
            end
          end
          $display("round trip %0d x %0d: reconstruct output equals the decompose input", strip_width[k],
                   strip_height[k]);
        end
      end
    end
  endtask

  task automatic run_workload();
    int decompose_row;
    int reconstruct_row;
    int overhead;
    longint strip_cycles;
    run_case_flow();
    decompose_row = 0;
    reconstruct_row = 0;
    overhead = 0;
    for (int r = 0; r < run_total; r++) begin
      if (run_mode[r] == 0) begin
        decompose_row = run_row_cycles[r] > decompose_row ? run_row_cycles[r] : decompose_row;
      end else begin
        reconstruct_row = run_row_cycles[r] > reconstruct_row ? run_row_cycles[r] : reconstruct_row;
      end
    end
    for (int r = 0; r < run_total; r++) begin
      if (run_mode[r] == 0) begin
        strip_cycles = run_last_output_cycle[r] - run_first_input_cycle[r];
        if (int'(strip_cycles) - run_height[r] * decompose_row > overhead) begin
          overhead = int'(strip_cycles) - run_height[r] * decompose_row;
        end
      end
    end
    $display("FIGURE decompose_row_cycles %0d", decompose_row);
    $display("FIGURE reconstruct_row_cycles %0d", reconstruct_row);
    $display("FIGURE decompose_strip_overhead_cycles %0d", overhead);
    if (decompose_row == 0 || reconstruct_row == 0) begin
      fail("the workload measured no row");
    end
    if (decompose_row > row_budget()) begin
      fail($sformatf("decompose row takes %0d cycles, over the budget of %0d", decompose_row, row_budget()));
    end
    if (reconstruct_row > row_budget()) begin
      fail($sformatf("reconstruct row takes %0d cycles, over the budget of %0d", reconstruct_row, row_budget()));
    end
  endtask

  // Each strip of the case runs alone at full rate, so its flush rows find both inputs empty
  // and no strip behind it. Every row step, flush rows included, must still meet the budget.
  task automatic run_row_budget();
    int r;
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    for (int k = 0; k < strip_total; k++) begin
      enter_stage($sformatf("strip %0d alone at full rate", k));
      program_set(k);
      r = post_strip(k);
      wait_done(r);
      wait_status(32'h7, 32'h0, 20, "idle after the strip");
      $display("strip %0d alone: longest row %0d cycles on output 0, budget %0d", k, run_row_cycles[r], row_budget());
      if (run_row_cycles[r] == 0) begin
        fail($sformatf("strip %0d alone: no row measured", k));
      end else if (run_row_cycles[r] > row_budget()) begin
        fail($sformatf("strip %0d alone: a row takes %0d cycles, over the budget of %0d", k, run_row_cycles[r],
                       row_budget()));
      end
    end
  endtask

  // each strip alone: inputs stop after its last beat, outputs stall at its end
  task automatic run_last_strip();
    int r;
    int following;
    int outputs;
    int beats;
    int taken [2];
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    for (int k = 0; k < strip_total; k++) begin
      enter_stage($sformatf("strip %0d alone", k));
      program_set(k);
      r = post_strip(k);
      wait_sources_empty("before the last beat of the strip");
      sink_hold_until[0] = clk_cycle + 60;
      sink_hold_until[1] = clk_cycle + 60;
      wait_done(r);
      wait_status(32'h7, 32'h0, 20, "idle after the strip");

      // The sink stops three beats before the end of the strip, so the strip's last beats wait in
      // the output register and its skid. The strip has not ended until they are transferred, and
      // the next strip, which reuses the active set, may only have its TUSER beat and one more taken.
      outputs = strip_mode[k] == 0 ? 2 : 1;
      for (int o = 0; o < outputs; o++) begin
        enter_stage($sformatf("strip %0d with its last three beats held on output %0d", k, o));
        beats = strip_width[k] / 2 * strip_height[k] / (o == 0 ? 1 : 4);
        sink_limit[o] = sink_transfers[o] + beats - 3;
        r = post_strip(k);
        waiting = $sformatf("output %0d to hold the last three beats of strip %0d", o, k);
        while (sink_transfers[o] < sink_limit[o]) begin
          hclk_idle(1);
        end
        hclk_idle(20);
        if (!output_valid[o]) begin
          fail($sformatf("output %0d offers no beat while it owes the last beats of the strip", o));
        end
        if (run_complete[r]) begin
          fail($sformatf("strip %0d ended with three beats of output %0d untaken", k, o));
        end
        op_clear();
        op_check(REG_STATUS, STATUS_BUSY);
        op_check(REG_IRQ_STATUS, 32'h0);
        op_check(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
        ahb_run();

        // next strip offered while the last beats wait
        taken[0] = source_transfers[0];
        taken[1] = source_transfers[1];
        following = post_strip(k);
        hclk_idle(40);
        for (int i = 0; i < 2; i++) begin
          if (source_transfers[i] - taken[i] > 2) begin
            fail($sformatf("input %0d took %0d beats of the next strip before strip %0d ended", i,
                           source_transfers[i] - taken[i], k));
          end
        end
        op_clear();
        op_check(REG_STATUS, STATUS_BUSY);
        op_check(REG_IRQ_STATUS, 32'h0);
        op_check(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
        ahb_run();

        // release, then DONE within its bound of the last transfer
        sink_limit[o] = 32'h7FFF_FFFF;
        wait_done(r);
        wait_done(following);
        wait_status(32'h7, 32'h0, 20, "idle after the strip");
      end
    end
  endtask

  task automatic run_swap();
    logic [31:0] data;
    int n;
    int r0;
    int r1;
    int r2;
    int r3;
    bit busy_seen;

    enter_stage("commit");
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    program_set(0);

    enter_stage("writes while the swap is pending");
    op_clear();
    op_write_error(REG_MODE, 32'h1, 3'd2);
    op_write_error(REG_WIDTH, 32'd32, 3'd2);
    op_write_error(REG_HEIGHT, 32'd12, 3'd2);
    op_write_error(REG_EPS, 32'd7, 3'd2);
    op_write_error(REG_GAIN, 32'h0, 3'd2);
    op_write_error(REG_CORING, 32'h3FF, 3'd2);
    op_write_error(REG_NEG_GAIN, 32'h0001_0FFF, 3'd2);
    op_write_error(REG_NEG_GAIN, 32'h0001_0000, 3'd2);
    op_write_error(REG_CONTROL, 32'h1, 3'd2);
    op_write_error(REG_CONTROL, 32'h0, 3'd2);
    op_write(REG_IRQ_ENABLE, 32'h1);
    op_write(REG_REVISION, 32'h0);
    op_write(REG_REVISION, 32'hFFFF_FFFF);
    op_check(REG_REVISION, REVISION_VALUE);
    op_shadow_checks(0);
    op_check(REG_STATUS, STATUS_SWAP_PENDING);
    ahb_run();

    // no strip can start, so the swap stays pending
    for (n = 0; n < 20; n++) begin
      ahb_expect(REG_STATUS, STATUS_SWAP_PENDING);
    end

    enter_stage("swap at the first strip start");
    r0 = post_strip(0);
    wait_swap_clear();
    if (run_first_input_cycle[r0] < 0) begin
      fail("the swap was taken before the strip's first beat");
    end
    if (run_complete[r0]) begin
      fail("strip 0 ended before the next set could be committed, too soon for this run");
    end

    enter_stage("commit while a strip runs");
    program_set(1);
    r1 = post_strip(1);
    busy_seen = 1'b0;
    n = 0;
    ahb_read_word(REG_STATUS, data);
    while (data[0] && n < 20000) begin
      busy_seen |= data[1];
      ahb_read_word(REG_STATUS, data);
      n++;
    end
    if (data[0]) begin
      fail("the second swap was never taken");
    end
    if (!run_complete[r0]) begin
      fail("the second swap was taken before the first strip ended");
    end
    if (run_first_input_cycle[r1] < 0) begin
      fail("the second swap was taken before the second strip's first beat");
    end
    if (!busy_seen) begin
      fail("STATUS.BUSY never read 1 while the first strip ran");
    end
    wait_done(r0);

    enter_stage("third set, committed twice back to back");
    op_clear();
    op_shadow_writes(2);
    op_write(REG_CONTROL, 32'h1);
    op_write_error(REG_CONTROL, 32'h1, 3'd2);
    op_write_error(REG_GAIN, 32'h0, 3'd2);
    op_write_error(REG_NEG_GAIN, 32'h0001_0000, 3'd2);
    op_check(REG_STATUS, STATUS_SWAP_PENDING, STATUS_SWAP_PENDING);
    op_shadow_checks(2);
    ahb_run();
    hclk_idle(4);
    r2 = post_strip(2);
    wait_done(r1);
    wait_swap_clear();
    wait_done(r2);

    enter_stage("active set reused");
    r3 = post_strip(2);
    wait_done(r3);
    wait_status(32'h7, 32'h0, 20, "idle at the end");
  endtask

  // Input 0 stops halfway through each strip, so the strip holds rows in its pipeline and has rows
  // still to take while the set of the next strip is written and committed. Every row of the strip
  // must keep the active NEG_GAIN and SPLIT, and the next strip must use the new ones.
  task automatic run_split_swap();
    int r;
    int last;
    int chosen;
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    if (!case_split) begin
      fail("split_swap runs a case with split.hex");
    end
    program_set(0);
    for (int k = 0; k < strip_total; k++) begin
      enter_stage($sformatf("strip %0d", k));
      if (k + 1 < strip_total) begin
        source_limit[0] = source_transfers[0] + strip_width[k] / 2 * strip_height[k] / 2;
      end
      r = post_strip(k);
      wait_swap_clear();
      if (k + 1 < strip_total) begin
        waiting = $sformatf("input 0 to stop halfway through strip %0d", k);
        while (source_transfers[0] < source_limit[0]) begin
          hclk_idle(1);
        end
        hclk_idle(10);
        enter_stage($sformatf("set of strip %0d committed while strip %0d waits halfway", k + 1, k));
        ahb_expect(REG_STATUS, STATUS_BUSY);
        program_set(k + 1);
        ahb_expect(REG_STATUS, STATUS_BUSY | STATUS_SWAP_PENDING);

        // the request has long reached the core
        hclk_idle(20);
        if (run_complete[r] || segment_head[0] == segment_tail[0]) begin
          fail($sformatf("strip %0d ended while input 0 was held halfway", k));
        end
        source_limit[0] = 32'h7FFF_FFFF;
      end
      wait_done(r);
    end

    // the shadow keeps NEG_GAIN and SPLIT over a core reset, and a commit sends them again
    last = strip_total - 1;
    enter_stage($sformatf("core reset after strip %0d, then a commit of the shadow alone", last));
    core_reset_assert();
    wait_core_reset_shown();
    hclk_idle(2);
    core_reset_release();
    wait_status(32'h7, 32'h0, 40, "idle after the core reset");
    op_clear();
    op_shadow_checks(last);
    op_write(REG_CONTROL, 32'h1);
    op_check(REG_STATUS, STATUS_SWAP_PENDING);
    ahb_run();
    hclk_idle(4);
    r = post_strip(last);
    wait_swap_clear();
    wait_done(r);

    // The shadow holds the word of the last strip, at SPLIT 1. After a fabric reset, a strip at
    // SPLIT 0 with that NEG_GAIN, which differs from its GAIN, is committed without a write to
    // NEG_GAIN. Kept shadow fields would flip its SPLIT, which the case guarantees to show.
    enter_stage("fabric reset, then a commit without a write to NEG_GAIN");
    chosen = -1;
    for (int k = 0; k < strip_total; k++) begin
      if (!strip_split[k][16] && strip_split[last][16] && strip_split[k][11:0] == strip_split[last][11:0]
          && 32'(strip_split[k][11:0]) != 32'(strip_gain[k])) begin
        chosen = k;
      end
    end
    if (chosen < 0) begin
      fail("the case has no strip at SPLIT 0 with the last strip's NEG_GAIN and another GAIN");
    end else begin
      hresetn = 1'b0;
      hclk_idle(3);
      hresetn = 1'b1;
      strips_counted = 0;
      done_acknowledged = runs_completed;
      hclk_idle(8);
      op_clear();
      op_check(REG_NEG_GAIN, NEG_GAIN_RESET);
      op_write(REG_IRQ_ENABLE, 32'h1);
      op_parameter_writes(chosen);
      op_shadow_checks(chosen);
      op_write(REG_CONTROL, 32'h1);
      op_check(REG_STATUS, STATUS_SWAP_PENDING);
      ahb_run();
      hclk_idle(4);
      r = post_strip(chosen);
      wait_swap_clear();
      wait_done(r);
    end
    wait_status(32'h7, 32'h0, 20, "idle at the end");
  endtask

  task automatic run_split_commit();
    if (!case_split) begin
      fail("split_commit runs a case with split.hex");
    end
    run_case_flow();
    if (neg_gain_alone_commits == 0) begin
      fail("no strip was committed after a write of NEG_GAIN alone");
    end else begin
      $display("%0d strips committed after a write of NEG_GAIN alone", neg_gain_alone_commits);
    end
  endtask

  // Commits and STATUS reads alternate back to back while a strip start acknowledges the pending
  // set, so the acknowledge falls in the data phase of a commit or of a read. The strip is offered
  // a few cycles into the burst. Exactly one commit, the first whose data phase sees SWAP_PENDING
  // 0, is taken, and its set waits for the next strip.
  task automatic commits_across_acknowledge(int delay, inout bit in_commit, inout bit in_read);
    int r;
    int following;
    int taken;
    int okay;
    program_set(0);
    op_clear();
    for (int i = 0; i < 16; i++) begin
      void'(op_write_free(REG_CONTROL, 32'h1));
      void'(op_read(REG_STATUS));
    end
    fork
      ahb_run();
      begin
        hclk_idle(4 + delay);
        r = post_strip(0);
      end
    join
    taken = -1;
    okay = 0;
    for (int i = 0; i < op_total; i += 2) begin
      if (!op_error[i]) begin
        okay++;
        taken = taken < 0 ? i : taken;
      end
    end
    if (okay != 1 || taken == 0) begin
      fail($sformatf("%0d commits of the burst were taken, the first at operation %0d, expected exactly one after the acknowledge",
                     okay, taken));
    end else begin
      for (int i = 1; i < op_total; i += 2) begin
        if (i < taken - 1 && !op_rdata[i][0]) begin
          fail($sformatf("STATUS read SWAP_PENDING 0 at operation %0d, but the commit behind it got ERROR", i));
        end
        if (i > taken && !op_rdata[i][0]) begin
          fail($sformatf("STATUS read SWAP_PENDING 0 at operation %0d, after the commit at operation %0d was taken", i, taken));
        end
      end
      if (op_rdata[taken - 1][0]) begin
        in_read = 1'b1;
        $display("acknowledge in the data phase of the STATUS read at operation %0d, which returned SWAP_PENDING 1", taken - 1);
      end else begin
        in_commit = 1'b1;
        $display("acknowledge in the data phase of the commit at operation %0d, which got ERROR", taken - 2);
      end
    end

    // the set committed in the burst is taken by the next strip
    following = post_strip(0);
    wait_done(r);
    wait_swap_clear();
    wait_done(following);
    wait_status(32'h7, 32'h0, 20, "idle after the burst");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    int r;
    bit busy_seen;

    enter_stage("reset values");
    op_clear();
    op_check(REG_ID, ID_VALUE);
    op_check(REG_CONTROL, 32'h0);
    op_check(REG_STATUS, 32'h0);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_IRQ_ENABLE, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h0);
    op_check(REG_MODE, 32'h0);
    op_check(REG_WIDTH, 32'd1024);
    op_check(REG_HEIGHT, 32'd16);
    op_check(REG_EPS, 32'd1);
    op_check(REG_GAIN, 32'd256);
    op_check(REG_CORING, 32'h0);
    op_check(REG_REVISION, REVISION_VALUE);
    op_check(REG_NEG_GAIN, NEG_GAIN_RESET);
    op_check(12'h01C, 32'h0);
    op_check(12'h03C, 32'h0);
    op_check(12'h100, 32'h0);
    op_check(12'h424, 32'h0);
    op_check(12'h7FC, 32'h0);
    op_check(12'h800, 32'h0);
    op_check(12'hFFC, 32'h0);
    ahb_run();

    enter_stage("back-to-back");
    op_clear();
    op_write(REG_GAIN, 32'h155);
    op_check(REG_GAIN, 32'h155);
    op_write(REG_CORING, 32'hABC);
    op_write(REG_EPS, 32'h12345);
    op_check(REG_CORING, 32'hABC);
    op_check(REG_EPS, 32'h12345);
    op_write(REG_MODE, 32'h1);
    op_check(REG_MODE, 32'h1);
    op_write(REG_MODE, 32'h0);
    op_check(REG_MODE, 32'h0);
    op_write(REG_GAIN, 32'h0AA);
    op_write(REG_GAIN, 32'h0AB);
    op_check(REG_GAIN, 32'h0AB);
    op_write(REG_IRQ_ENABLE, 32'h1);
    op_check(REG_IRQ_ENABLE, 32'h1);
    op_write(REG_IRQ_ENABLE, 32'h0);
    op_check(REG_IRQ_ENABLE, 32'h0);
    op_write(REG_HEIGHT, 32'd100);
    op_write(REG_WIDTH, 32'd512);
    op_check(REG_HEIGHT, 32'd100);
    op_check(REG_WIDTH, 32'd512);
    op_check(REG_GAIN, 32'h0AB);
    op_write(REG_GAIN, 32'h0AC);
    op_check(REG_GAIN, 32'h0AC);
    op_write(REG_GAIN | 12'h3, 32'h0AD);
    op_check(REG_GAIN | 12'h2, 32'h0AD);
    op_check(REG_ID | 12'h1, ID_VALUE);
    op_neg_gain_write(32'h0001_0ABC);
    op_check(REG_NEG_GAIN, 32'h0001_0ABC);
    op_check(REG_REVISION, REVISION_VALUE);
    op_check(REG_NEG_GAIN, 32'h0001_0ABC);
    op_neg_gain_write(32'h0000_0123);
    op_check(REG_NEG_GAIN, 32'h0000_0123);
    op_neg_gain_write(32'h0001_0456);
    op_neg_gain_write(32'h0000_0789);
    op_check(REG_NEG_GAIN, 32'h0000_0789);
    op_neg_gain_write(32'h0001_0F0F, 2'd3);
    op_check(REG_NEG_GAIN | 12'h1, 32'h0001_0F0F);
    op_check(REG_REVISION | 12'h3, REVISION_VALUE);
    op_check(REG_GAIN, 32'h0AD);
    ahb_run();

    enter_stage("clamping");
    begin
      logic [31:0] values [12];
      values = '{32'h0, 32'd3, 32'd5, 32'd15, 32'd17, 32'd18, 32'd19, 32'd1023, 32'd1025, 32'd2047, 32'h810,
                 32'hFFFF_FFFF};
      op_clear();
      foreach (values[i]) begin
        op_write(REG_WIDTH, values[i]);
        op_check(REG_WIDTH, width_stored(values[i]));
        op_write(REG_HEIGHT, values[i]);
        op_check(REG_HEIGHT, height_stored(values[i]));
      end
      ahb_run();
      values = '{32'h0, 32'd1, 32'd2, 32'd6, 32'd7, 32'd8190, 32'd8191, 32'h2000, 32'h2006, 32'hF_FFFF,
                 32'h10_0000, 32'hFFFF_FFFF};
      op_clear();
      foreach (values[i]) begin
        op_write(REG_HEIGHT, values[i]);
        op_check(REG_HEIGHT, height_stored(values[i]));
        op_write(REG_EPS, values[i]);
        op_check(REG_EPS, eps_stored(values[i]));
      end
      op_write(REG_GAIN, 32'hFFFF_FFFF);
      op_check(REG_GAIN, 32'hFFF);
      op_write(REG_CORING, 32'hFFFF_F000);
      op_check(REG_CORING, 32'h0);
      op_write(REG_CORING, 32'hFFFF_FFFF);
      op_check(REG_CORING, 32'hFFF);
      op_neg_gain_write(32'hFFFF_FFFF);
      op_check(REG_NEG_GAIN, 32'h0001_0FFF);
      op_neg_gain_write(32'hFFFE_F000);
      op_check(REG_NEG_GAIN, 32'h0);
      op_neg_gain_write(32'h0001_0000);
      op_check(REG_NEG_GAIN, 32'h0001_0000);
      op_neg_gain_write(32'h0000_0FFF);
      op_check(REG_NEG_GAIN, 32'h0000_0FFF);
      op_neg_gain_write(32'h5555_AAAA);
      op_check(REG_NEG_GAIN, 32'h0001_0AAA);
      op_neg_gain_write(32'hAAAA_5555);
      op_check(REG_NEG_GAIN, 32'h0000_0555);
      op_write(REG_MODE, 32'hFFFF_FFFE);
      op_check(REG_MODE, 32'h0);
      op_write(REG_MODE, 32'hFFFF_FFFF);
      op_check(REG_MODE, 32'h1);
      op_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      op_check(REG_IRQ_ENABLE, 32'h0);
      op_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      op_check(REG_IRQ_ENABLE, 32'h1);
      op_write(REG_IRQ_ENABLE, 32'h0);
      ahb_run();
    end

    enter_stage("read-only and unmapped");
    op_clear();
    op_write(REG_CORING, 32'h0);
    op_write(REG_WIDTH, 32'd512);
    op_write(REG_MODE, 32'h0);
    op_write(REG_GAIN, 32'h100);
    op_neg_gain_write(32'h0000_0ABC);
    op_write(REG_ID, 32'h0);
    op_write(REG_STATUS, 32'h7);
    op_write(REG_STRIP_COUNT, 32'hFFFF);
    op_write(REG_CONTROL, 32'hFFFF_FFFE);
    op_write(REG_REVISION, 32'hFFFF_FFFF);
    op_check(REG_REVISION, REVISION_VALUE);
    op_write(REG_REVISION, 32'h0);
    op_write(REG_REVISION | 12'h2, 32'h0000_0104);
    op_write(12'h424, 32'h10);
    op_write(12'h820, 32'h1);
    op_write(12'h830, 32'h7);
    op_write(12'h01C, 32'hFFFF_FFFF);
    op_write(12'h03C, 32'hFFFF_FFFF);
    op_write(12'hFFC, 32'hFFFF_FFFF);
    op_check(REG_ID, ID_VALUE);
    op_check(REG_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h0);
    op_check(REG_CONTROL, 32'h0);
    op_check(REG_REVISION, REVISION_VALUE);
    op_check(REG_WIDTH, 32'd512);
    op_check(REG_MODE, 32'h0);
    op_check(REG_GAIN, 32'h100);
    op_check(REG_NEG_GAIN, 32'h0000_0ABC);
    op_check(12'h424, 32'h0);
    op_check(12'h820, 32'h0);
    op_check(12'h01C, 32'h0);
    op_check(12'h03C, 32'h0);
    op_check(12'hFFC, 32'h0);
    ahb_run();

    enter_stage("error responses");
    op_clear();
    op_write_error(REG_GAIN, 32'h0FF, 3'd0);
    op_check(REG_GAIN, 32'h100);
    op_write_error(REG_GAIN, 32'h0FF, 3'd1);
    op_write_error(REG_CORING, 32'h0FF, 3'd1);
    op_read_error(REG_ID, 3'd0);
    op_read_error(REG_ID, 3'd1);
    op_write_error(REG_CONTROL, 32'h1, 3'd0);
    op_write_error(REG_CONTROL, 32'h1, 3'd1);
    op_write_error(REG_IRQ_ENABLE, 32'h1, 3'd0);
    op_read_error(REG_REVISION, 3'd1);
    op_read_error(REG_REVISION, 3'd0);
    op_write_error(REG_REVISION, 32'h1, 3'd0);
    op_write_error(REG_NEG_GAIN, 32'h0001_0000, 3'd0);
    op_write_error(REG_NEG_GAIN, 32'h0001_0FFF, 3'd1);
    op_read_error(REG_NEG_GAIN, 3'd1);
    op_read_error(12'h03C, 3'd0);
    op_check(REG_GAIN, 32'h100);
    op_check(REG_NEG_GAIN, 32'h0000_0ABC);
    op_check(REG_CORING, 32'h0);
    op_check(REG_IRQ_ENABLE, 32'h0);
    op_check(REG_STATUS, 32'h0);
    ahb_run();

    enter_stage("wait states from another slave");
    op_clear();
    op_other(REG_GAIN, 1'b1, 2);
    op_write(REG_GAIN, 32'h0A5);
    op_other(REG_GAIN, 1'b0, 1);
    op_check(REG_GAIN, 32'h0A5);
    op_other(REG_CORING, 1'b1, 3);
    op_write(REG_CORING, 32'h003);
    op_other(REG_CORING, 1'b1, 1);
    op_check(REG_CORING, 32'h003);
    op_idle(REG_GAIN);
    op_check(REG_GAIN, 32'h0A5);
    op_other(REG_ID, 1'b0, 0);
    op_check(REG_ID, ID_VALUE);
    op_other(REG_STATUS, 1'b0, 4);
    op_write_error(REG_GAIN, 32'h001, 3'd0);
    op_other(REG_GAIN, 1'b1, 2);
    op_check(REG_GAIN, 32'h0A5);
    ahb_run();

    enter_stage("commit behind wait states");
    op_clear();
    op_shadow_writes(0);
    op_other(REG_CONTROL, 1'b1, 3);
    op_write(REG_CONTROL, 32'h1);
    op_write_error(REG_GAIN, 32'h0, 3'd2);
    op_other(REG_CONTROL, 1'b1, 2);
    op_check(REG_STATUS, STATUS_SWAP_PENDING);
    op_write_error(REG_NEG_GAIN, 32'h0001_0000, 3'd2);
    op_write(REG_REVISION, 32'h0);
    op_check(REG_REVISION, REVISION_VALUE);
    op_check(REG_STATUS, STATUS_SWAP_PENDING);
    op_shadow_checks(0);
    ahb_run();
    hclk_idle(4);

    enter_stage("DONE with the interrupt disabled");
    r = post_strip(0);
    busy_seen = 1'b0;
    while (!run_complete[r] && !busy_seen) begin
      ahb_read_word(REG_STATUS, data);
      busy_seen = data[1];
    end
    if (!busy_seen) begin
      fail("STATUS.BUSY never read 1 during the strip");
    end
    wait_done_polled(r);

    // every unmapped word, written with all ones and then all zeros, while DONE is set
    enter_stage("writes to every unmapped word");
    unmapped_writes(32'hFFFF_FFFF);
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_ENABLE, 32'h0);
    op_check(REG_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h1);
    op_shadow_checks(0);
    op_write(REG_IRQ_ENABLE, 32'h1);
    op_write(REG_MODE, 32'h1);
    op_write(REG_WIDTH, 32'd512);
    op_write(REG_HEIGHT, 32'd100);
    op_write(REG_EPS, 32'h1_2345);
    op_write(REG_GAIN, 32'h0AB);
    op_write(REG_CORING, 32'hABC);
    op_neg_gain_write(32'h0001_0123);
    ahb_run();
    unmapped_writes(32'h0);
    if (!irq_done) begin
      fail("irq_done fell during writes to unmapped words");
    end
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_ENABLE, 32'h1);
    op_check(REG_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h1);
    op_check(REG_MODE, 32'h1);
    op_check(REG_WIDTH, 32'd512);
    op_check(REG_HEIGHT, 32'd100);
    op_check(REG_EPS, 32'h1_2345);
    op_check(REG_GAIN, 32'h0AB);
    op_check(REG_CORING, 32'hABC);
    op_check(REG_NEG_GAIN, 32'h0001_0123);
    op_check(REG_REVISION, REVISION_VALUE);
    op_write(REG_IRQ_ENABLE, 32'h0);
    ahb_run();

    enter_stage("reads of every unmapped word");
    for (int word = 0; word < 1024; word++) begin
      if (word % 64 == 0) begin
        op_clear();
      end
      if (readable_bits({word[9:0], 2'b00}) == 32'h0 && word != int'(REG_CONTROL >> 2)) begin
        op_check({word[9:0], 2'(word)}, 32'h0);
      end
      if (word % 64 == 63) begin
        ahb_run();
      end
    end

    enter_stage("IRQ_STATUS write-one-to-clear");
    op_clear();
    op_check(REG_STRIP_COUNT, 32'h1);
    op_check(REG_STATUS, 32'h0);
    op_write(REG_IRQ_STATUS, 32'h0);
    op_check(REG_IRQ_STATUS, 32'h1);
    op_write(REG_IRQ_STATUS, 32'hFFFF_FFFE);
    op_check(REG_IRQ_STATUS, 32'h1);
    ahb_run();
    hclk_idle(1);
    if (irq_done) begin
      fail("irq_done high with DONE_ENABLE 0");
    end
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    hclk_idle(1);
    if (!irq_done) begin
      fail("irq_done low with DONE and DONE_ENABLE set");
    end
    ahb_write_word(REG_IRQ_ENABLE, 32'h0);
    hclk_idle(1);
    if (irq_done) begin
      fail("irq_done stays high after DONE_ENABLE was cleared");
    end
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    hclk_idle(1);
    if (!irq_done) begin
      fail("irq_done low with DONE and DONE_ENABLE set");
    end
    op_clear();
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h1);
    ahb_run();
    hclk_idle(1);
    if (irq_done) begin
      fail("irq_done stays high after DONE was cleared");
    end
    done_acknowledged = runs_completed;

    enter_stage("shadow writes while a strip runs");
    op_clear();
    op_neg_gain_write(32'h0);
    ahb_run();
    program_set(1);
    r = post_strip(1);
    wait_swap_clear();
    op_clear();
    op_write(REG_MODE, 32'h1);
    op_write(REG_WIDTH, 32'd1024);
    op_write(REG_HEIGHT, 32'd64);
    op_write(REG_EPS, 32'h0);
    op_write(REG_GAIN, 32'h0);
    op_write(REG_CORING, 32'hFFF);
    op_neg_gain_write(32'h0001_0000);
    op_write(REG_STRIP_COUNT, 32'h0);
    op_check(REG_EPS, 32'h1);
    op_check(REG_NEG_GAIN, 32'h0001_0000);
    op_check(REG_STRIP_COUNT, 32'h1);
    ahb_run();
    wait_done(r);
    ahb_expect(REG_STRIP_COUNT, 32'h2);

    // back to the reset value, as the case has no split.hex
    op_clear();
    op_neg_gain_write(NEG_GAIN_RESET);
    ahb_run();

    // An ERROR takes two cycles and a read one, so offering the strip one and two cycles later moves
    // the acknowledge through all three cycles of the pattern.
    enter_stage("commits that meet the swap acknowledge");
    begin
      bit in_commit;
      bit in_read;
      in_commit = 1'b0;
      in_read = 1'b0;
      for (int delay = 0; delay < 3; delay++) begin
        commits_across_acknowledge(delay, in_commit, in_read);
      end
      if (!in_commit || !in_read) begin
        fail($sformatf("the acknowledge met %s, but not %s", in_commit ? "a commit" : "a read",
                       in_commit ? "a read" : "a commit"));
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int r;
    int following;
    int taken;
    int beats;
    int reads;
    bit core_reset_seen;
    bit status_dirty;
    longint fall_cycle;
    longint release_cycle;
    real fall_time;
    int gaps [2] = '{1, 12};
    int row_step;

    ahb_write_word(REG_IRQ_ENABLE, 32'h1);

    // input 0 stops half a row before the end of the strip, which stalls it until the reset
    enter_stage("core reset in the middle of a strip");
    program_set(0);
    source_limit[0] = source_transfers[0] + strip_width[0] / 2 * strip_height[0] - strip_width[0] / 4;
    r = post_strip(0);
    wait_swap_clear();
    program_set(1);
    wait_input_beats(r, strip_width[0] / 2 * strip_height[0] - strip_width[0] / 4);
    hclk_idle(10);
    core_reset_assert();
    source_limit[0] = 32'h7FFF_FFFF;
    wait_core_reset_shown();
    wait_status(32'h7, STATUS_CORE_RESET, 8, "CORE_RESET alone, with BUSY and SWAP_PENDING cleared");
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_IRQ_ENABLE, 32'h1);
    op_check(REG_STRIP_COUNT, 32'h0);
    op_check(REG_REVISION, REVISION_VALUE);
    op_shadow_checks(1);
    ahb_run();
    hclk_idle(20);
    core_reset_release();
    wait_status(32'h7, 32'h0, 40, "idle after the core reset");

    // the rest of the strip has no TUSER and is dropped
    wait_sources_empty("leftover beats after the core reset");

    // with no set committed since the reset, input 0 holds the TUSER beat until the next core reset
    // drops it, and then discards the rest of that strip
    enter_stage("core reset while input 0 holds a TUSER beat");
    beats = strip_width[0] / 2 * strip_height[0];
    taken = source_transfers[0];
    post_item(0, strip_in0_first[0], beats, strip_width[0] / 2, 1'b1, -1);
    hclk_idle(40);
    if (source_transfers[0] - taken < 1 || source_transfers[0] - taken > 2) begin
      fail($sformatf("input 0 took %0d beats while it held a TUSER beat, expected one or two",
                     source_transfers[0] - taken));
    end
    ahb_expect(REG_STATUS, 32'h0);
    core_reset_assert();
    wait_core_reset_shown();
    hclk_idle(2);
    core_reset_release();
    wait_status(32'h7, 32'h0, 40, "idle after the core reset");
    wait_sources_empty("the rest of a strip whose TUSER beat a core reset dropped");

    enter_stage("no strip before a commit");
    r = new_run(0);
    post_inputs(0, r);
    hclk_idle(120);
    ahb_expect(REG_STATUS, 32'h0);
    post_outputs(0, r);
    program_set(0);
    wait_irq(r);

    // a commit sent just after rst_n fell, before CORE_RESET reads 1, is dropped with the core's sets,
    // and DONE, its interrupt and STRIP_COUNT stay as they were
    enter_stage("commit as rst_n falls");
    hclk_idle(1);
    core_reset_assert();
    ahb_write_word(REG_CONTROL, 32'h1);
    wait_core_reset_shown();
    wait_status(32'h7, STATUS_CORE_RESET, 8, "CORE_RESET alone, with the commit dropped");
    if (!irq_done) begin
      fail("irq_done fell with the core reset");
    end
    op_clear();
    op_check(REG_IRQ_ENABLE, 32'h1);
    op_shadow_checks(0);
    ahb_run();
    clear_done();

    enter_stage("commit during a core reset");
    op_clear();
    op_shadow_writes(1);
    op_write(REG_CONTROL, 32'h1);
    op_check(REG_STATUS, STATUS_SWAP_PENDING | STATUS_CORE_RESET);
    ahb_run();
    r = post_strip(1);

    // the held commit reads as pending in every cycle until the core reset ends
    op_clear();
    for (int i = 0; i < 20; i++) begin
      op_check(REG_STATUS, STATUS_SWAP_PENDING | STATUS_CORE_RESET);
    end
    ahb_run();
    core_reset_release();
    release_cycle = clk_cycle;
    wait_input_beats(r, 1);
    $display("first input beat taken %0d cycles after rst_n rose", run_first_input_cycle[r] - release_cycle);
    if (run_first_input_cycle[r] - release_cycle > 64) begin
      fail("the first beat after a core reset waited more than 64 cycles");
    end
    wait_swap_clear();
    wait_done(r);

    // rst_n falls 1.2 or 3.6 ns after clk stops high or low in the middle of a strip. With no clk
    // edge, STATUS must still show CORE_RESET alone, a commit must be held, and the first strip
    // after the release must use its set.
    for (int high = 1; high >= 0; high--) begin
      if (high) begin
        enter_stage("core reset with clk stopped high during a strip");
      end else begin
        enter_stage("core reset with clk stopped low during a strip");
      end
      program_set(0);
      source_limit[0] = source_transfers[0] + strip_width[0] / 2 * strip_height[0] / 2;
      r = post_strip(0);
      wait_swap_clear();
      wait_input_beats(r, strip_width[0] / 2 * strip_height[0] / 2);
      ahb_expect(REG_STATUS, STATUS_BUSY);
      clk_stop(high);
      #(high ? 1.2 : 3.6);
      rst_n = 1'b0;
      core_reset_fall_hclk = hclk_cycle;
      abort_outputs();
      #0.001;
      reset_gating_check("at the fall of rst_n with clk stopped");
      $display("%0.3f ns: rst_n fell %0.3f ns after clk stopped", $realtime, $realtime - clk_stop_ns);
      source_limit[0] = 32'h7FFF_FFFF;
      hclk_idle(high ? 16 : 10);
      status_reads(STATUS_CORE_RESET, 4, "clk stopped");
      op_clear();
      op_shadow_writes(1);
      op_write(REG_CONTROL, 32'h1);
      op_check(REG_STATUS, STATUS_SWAP_PENDING | STATUS_CORE_RESET);
      ahb_run();
      status_reads(STATUS_SWAP_PENDING | STATUS_CORE_RESET, 4, "clk stopped, commit held");
      clk_start();
      r = post_strip(1);
      status_reads(STATUS_SWAP_PENDING | STATUS_CORE_RESET, 4, "clk running, commit held");
      core_reset_release();
      waiting = "the strip with the set committed while clk was stopped";
      for (int n = 0; n < 1000 && !run_complete[r]; n++) begin
        hclk_idle(1);
      end
      if (!run_complete[r]) begin
        fail("no strip ran with the set committed while clk was stopped, so it was not held");
        program_set(1);
      end
      wait_done(r);
      wait_status(32'h7, 32'h0, 20, "idle after the strip");
    end

    // a pulse shorter than an hclk period, with a sent swap pending and input 0 discarding
    enter_stage("1 ns pulse on rst_n with a swap pending");
    program_set(0);
    post_item(0, 0, 400, 8, 1'b0, -1);
    hclk_idle(10);
    op_clear();
    for (int i = 0; i < 30; i++) begin
      void'(op_read(REG_STATUS));
    end
    fall_cycle = 0;
    fork
      ahb_run();
      begin
        hclk_idle(4);
        core_reset_pulse();
        fall_cycle = core_reset_fall_cycle;
      end
    join
    core_reset_seen = 1'b0;
    status_dirty = 1'b0;
    for (int i = 0; i < 30; i++) begin
      core_reset_seen |= op_rdata[i][2];
      status_dirty |= op_rdata[i][1];
    end
    if (!core_reset_seen) begin
      fail("the 1 ns rst_n pulse never showed as STATUS.CORE_RESET");
    end
    if (status_dirty) begin
      fail("STATUS showed BUSY around the rst_n pulse with no strip");
    end
    wait_status(32'h7, 32'h0, 40, "idle after the pulse, with the pending swap dropped");
    hclk_idle(100);
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'(strips_counted));
    ahb_run();
    wait_sources_empty("beats without TUSER after the pulse");
    if (source_mark[0] || source_mark_cycle[0] - fall_cycle - 1 < 31) begin
      fail($sformatf("after the 1 ns rst_n pulse, input 0 took a beat after only %0d cycles",
                     source_mark_cycle[0] - fall_cycle - 1));
    end

    // the same pulse inside a strip ends it without a done event and clears BUSY
    enter_stage("1 ns pulse on rst_n during a strip");
    program_set(0);
    source_limit[0] = source_transfers[0] + strip_width[0] / 2 * strip_height[0] / 2;
    r = post_strip(0);
    wait_swap_clear();
    wait_input_beats(r, strip_width[0] / 2 * strip_height[0] / 2);
    ahb_expect(REG_STATUS, STATUS_BUSY);
    core_reset_pulse();
    source_limit[0] = 32'h7FFF_FFFF;
    wait_core_reset_shown();
    wait_status(32'h7, 32'h0, 40, "idle after the pulse, with BUSY cleared");
    wait_sources_empty("leftover beats after the pulse");
    hclk_idle(40);
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'(strips_counted));
    ahb_run();

    // a pulse that no clk edge samples still holds the core in reset up to the 34th edge after it
    enter_stage("rst_n pulse between two clk edges");
    post_item(0, 0, 200, 8, 1'b0, -1);
    hclk_idle(10);
    core_reset_pulse_between_edges();
    wait_core_reset_shown();
    wait_status(32'h7, 32'h0, 40, "idle after the pulse between edges");
    wait_sources_empty("beats without TUSER after the pulse between edges");

    // Output 0 keeps the last one, two or three beats of the strip when rst_n falls, and output 1
    // has ended. The strip ends without a done event, and the next strip ends with exactly one.
    for (int held = 1; held <= 3; held++) begin
      enter_stage($sformatf("core reset while output 0 holds the last %0d beats of a strip", held));
      program_set(0);
      sink_limit[0] = sink_transfers[0] + strip_width[0] / 2 * strip_height[0] - held;
      r = post_strip(0);
      wait_swap_clear();
      wait_sources_empty("before the strip's last beats are held");
      waiting = "output 1 to end and output 0 to hold the strip's last beats";
      while (!(run_out_done[r][1] && sink_transfers[0] >= sink_limit[0])) begin
        hclk_idle(1);
      end
      hclk_idle(20);
      if (!m0_axis_tvalid) begin
        fail("output 0 offers no beat while it owes the last beats of the strip");
      end
      ahb_expect(REG_STATUS, STATUS_BUSY);
      core_reset_assert();
      sink_limit[0] = 32'h7FFF_FFFF;
      wait_core_reset_shown();
      hclk_idle(2);
      core_reset_release();
      wait_status(32'h7, 32'h0, 40, "idle after the core reset");
      hclk_idle(40);
      op_clear();
      op_check(REG_IRQ_STATUS, 32'h0);
      op_check(REG_STRIP_COUNT, 32'(strips_counted));
      ahb_run();
      if (irq_done) begin
        fail("irq_done set by a strip that a core reset ended");
      end

      // The next strip starts into a held output 0, so its first beats fill the skid, and its last
      // beat is held too. A strip-end mark that the reset left in the skid would end it early.
      program_set(0);
      beats = strip_width[0] / 2 * strip_height[0];
      sink_hold_until[0] = 64'h7FFF_FFFF_FFFF_FFFF;
      sink_limit[0] = sink_transfers[0] + beats - 1;
      r = post_strip(0);
      waiting = "output 0 to offer the first beat of the strip after the core reset";
      while (!m0_axis_tvalid) begin
        hclk_idle(1);
      end
      hclk_idle(20);
      sink_hold_until[0] = 0;
      waiting = "output 1 to end and output 0 to hold the last beat of the strip after the core reset";
      while (!(run_out_done[r][1] && sink_transfers[0] >= sink_limit[0])) begin
        hclk_idle(1);
      end
      hclk_idle(20);
      if (!m0_axis_tvalid || !m0_axis_tlast) begin
        fail("output 0 does not offer the strip's last beat with TLAST while it is held");
      end
      op_clear();
      op_check(REG_STATUS, STATUS_BUSY);
      op_check(REG_IRQ_STATUS, 32'h0);
      op_check(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
      ahb_run();
      sink_limit[0] = 32'h7FFF_FFFF;
      wait_done(r);
      wait_status(32'h7, 32'h0, 20, "idle after the strip");
    end

    // A core reset right after a strip's last output beat can catch the done event before it
    // reaches the fabric side. DONE and STRIP_COUNT then agree, and 13 cycles after the beat the
    // event has always arrived.
    foreach (gaps[g]) begin
      enter_stage($sformatf("core reset %0d clk cycles after a strip's last beat", gaps[g] + 1));
      program_set(0);
      beats = strip_width[0] / 2 * strip_height[0];
      sink_limit[0] = sink_transfers[0] + beats - 1;
      r = post_strip(0);
      wait_swap_clear();
      waiting = "output 1 to end and output 0 to hold the last beat of the strip";
      while (!(run_out_done[r][1] && sink_transfers[0] >= sink_limit[0])) begin
        hclk_idle(1);
      end
      hclk_idle(20);
      sink_limit[0] = 32'h7FFF_FFFF;
      while (!run_complete[r]) begin
        @(posedge clk);
      end
      repeat (gaps[g]) @(posedge clk);
      core_reset_assert();
      wait_core_reset_shown();
      hclk_idle(2);
      core_reset_release();
      wait_status(32'h7, 32'h0, 40, "idle after the core reset");
      op_clear();
      void'(op_read(REG_IRQ_STATUS));
      void'(op_read(REG_STRIP_COUNT));
      ahb_run();
      if (op_rdata[0][0]) begin
        $display("the done event arrived before the core reset");
        clear_done();
      end else begin
        $display("the core reset dropped the done event");
        if (gaps[g] >= 12) begin
          fail("a core reset 13 clk cycles after a strip's last beat dropped its done event");
        end
        strips_counted--;
        done_acknowledged = runs_completed;
        ahb_expect(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
      end
    end

    // rst_n falls while a strip runs at full rate, one clk cycle later each time over a whole row
    // step from a take of input 0, so that every pipeline stage holds a valid slot at some fall.
    // Nothing of the ended strip may leave after the release, and the next strip must be exact.
    // A row step takes one cycle a column pair, two at LANES = 1, and at least 24.
    row_step = strip_width[0] / 2 * (lanes == 1 ? 2 : 1);
    row_step = row_step < 24 ? 24 : row_step;
    for (int phase = 0; phase < row_step; phase++) begin
      enter_stage($sformatf("core reset in a running strip, %0d clk cycles after a take", phase));
      program_set(0);
      taken = source_transfers[0] + strip_width[0] / 2 * 3;
      r = post_strip(0);
      waiting = "input 0 to take the first beats of the strip";
      while (source_transfers[0] < taken) begin
        @(posedge clk);
      end
      repeat (phase) @(posedge clk);
      core_reset_assert();
      wait_core_reset_shown();
      hclk_idle(2);
      core_reset_release();
      wait_status(32'h7, 32'h0, 40, "idle after the core reset");
      wait_sources_empty("leftover beats after the core reset");
      hclk_idle(20);
      op_clear();
      op_check(REG_IRQ_STATUS, 32'h0);
      op_check(REG_STRIP_COUNT, 32'(strips_counted & 16'hFFFF));
      ahb_run();
      program_set(0);
      r = post_strip(0);
      wait_done(r);
      wait_status(32'h7, 32'h0, 20, "idle after the strip");
    end

    // held outputs keep the strip in flight over the fabric reset, and the pending set has SPLIT 1
    enter_stage("fabric reset in the middle of a strip");
    hold_outputs(1'b1);
    program_set(0);
    r = post_strip(0);
    wait_swap_clear();
    op_clear();
    op_neg_gain_write(32'h0001_0000);
    ahb_run();
    program_set(1);
    hclk_idle(8);
    wait_output_offered("before the fabric reset");

    // hresetn falls in the data phase of a CORING write, which then has no effect
    hsel = 1'b1;
    haddr = REG_CORING;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    hclk_idle(1);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h123;
    hresetn = 1'b0;
    hclk_idle(5);

    // the first access in the first cycle after the release
    hresetn = 1'b1;
    strips_counted = 0;
    op_clear();
    op_write(REG_GAIN, 32'h0C3);
    op_check(REG_GAIN, 32'h0C3);
    op_check(REG_REVISION, REVISION_VALUE);
    op_check(REG_ID, ID_VALUE);
    op_check(REG_NEG_GAIN, NEG_GAIN_RESET);
    op_check(REG_MODE, 32'h0);
    op_check(REG_WIDTH, 32'd1024);
    op_check(REG_HEIGHT, 32'd16);
    op_check(REG_EPS, 32'd1);
    op_check(REG_CORING, 32'h0);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_IRQ_ENABLE, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h0);
    op_check(REG_STATUS, 32'h0, STATUS_SWAP_PENDING | STATUS_CORE_RESET);
    ahb_run();
    wait_status(32'h7, STATUS_BUSY, 10, "BUSY for the strip in flight");
    hold_outputs(1'b0);
    wait_run_complete(r, "after a fabric reset");
    wait_done_polled(r);
    op_clear();
    op_check(REG_STRIP_COUNT, 32'h1);
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    ahb_run();
    wait_status(32'h7, 32'h0, 10, "idle after the strip");
    done_acknowledged = runs_completed;

    // The set pending at the fabric reset was dropped, so the active set is used again, by a strip
    // that starts while hresetn is still 0 and ends after it rises. Its done event counts.
    enter_stage("fabric reset over the end of a strip");
    hold_outputs(1'b1);
    r = post_strip(0);
    wait_output_offered("before the fabric reset");
    hresetn = 1'b0;
    hclk_idle(2);
    hold_outputs(1'b0);
    wait_run_complete(r, "during a fabric reset");
    taken = source_transfers[0];
    following = post_strip(0);
    hclk_idle(12);
    if (source_transfers[0] - taken <= 2) begin
      fail("no strip started during the fabric reset, although the core keeps its active set");
    end
    hresetn = 1'b1;
    hclk_idle(1);
    strips_counted = 0;
    done_acknowledged = runs_completed;
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h0);
    op_check(REG_STATUS, 32'h0, STATUS_SWAP_PENDING | STATUS_CORE_RESET);
    ahb_run();
    wait_run_complete(following, "started during a fabric reset");
    wait_done_polled(following);
    op_clear();
    op_check(REG_STRIP_COUNT, 32'h1);
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    ahb_run();
    wait_status(32'h7, 32'h0, 10, "idle after the strip");
    done_acknowledged = runs_completed;
    hclk_idle(40);
    op_clear();
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h1);
    ahb_run();

    // A fabric reset of one hclk cycle while the done event of one strip and the acknowledge of the
    // next strip's start travel to the fabric side. The last beat of the first strip is taken 1.3 to
    // 2.2 ns before hresetn falls, so the core sends both events just before its two-stage copy of
    // the fabric reset rises, and the fabric side samples hresetn low while they are inside its
    // three-stage synchronizers. No event from before the reset may act after it.
    enter_stage("one-cycle fabric reset with a done event and an acknowledge in flight");
    beats = strip_width[0] / 2 * strip_height[0];
    program_set(0);
    sink_limit[0] = sink_transfers[0] + beats - 1;
    r = post_strip(0);
    wait_swap_clear();
    program_set(1);
    following = post_strip(1);
    waiting = "output 1 to end and output 0 to hold the last beat before the one-cycle fabric reset";
    while (!(run_out_done[r][1] && sink_transfers[0] >= sink_limit[0])) begin
      hclk_idle(1);
    end
    hclk_idle(20);
    op_clear();
    op_check(REG_STATUS, STATUS_BUSY | STATUS_SWAP_PENDING);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STRIP_COUNT, 32'h1);
    ahb_run();
    hclk_idle(1);
    fall_time = $realtime + 4.0;
    @(posedge clk);
    while ($realtime + 3.0 * period_ns <= fall_time - 1.3) begin
      @(posedge clk);
    end
    #0.1;
    sink_limit[0] = 32'h7FFF_FFFF;
    hclk_idle(1);
    hresetn = 1'b0;
    fall_cycle = clk_cycle;
    hclk_idle(1);
    hresetn = 1'b1;
    strips_counted = 0;
    done_acknowledged = runs_completed;
    if (!run_complete[r]) begin
      fail("the strip's last beat was not taken before hresetn fell");
    end
    $display("last beat of the strip taken %0d clk edges before hresetn fell", fall_cycle - run_last_output_cycle[r]);

    // a commit in the first cycle after the release, then STATUS, DONE and STRIP_COUNT for 15 cycles
    op_clear();
    op_write(REG_CONTROL, 32'h1);
    for (int i = 0; i < 5; i++) begin
      void'(op_read(REG_STATUS));
      void'(op_read(REG_IRQ_STATUS));
      void'(op_read(REG_STRIP_COUNT));
    end
    ahb_run();
    begin
      bit pending_reported;
      bit done_reported;
      bit count_reported;
      pending_reported = 1'b0;
      done_reported = 1'b0;
      count_reported = 1'b0;
      for (int i = 1; i < op_total; i++) begin
        if (op_addr[i] == REG_STATUS && !op_rdata[i][0] && !pending_reported) begin
          pending_reported = 1'b1;
          fail($sformatf("after a one-cycle fabric reset, SWAP_PENDING of the commit written in the first cycle read 0 in hclk cycle %0d after hresetn rose, before a strip took the set",
                         i + 2));
        end
        if (op_addr[i] == REG_IRQ_STATUS && op_rdata[i][0] && !done_reported) begin
          done_reported = 1'b1;
          fail($sformatf("after a one-cycle fabric reset, DONE read 1 in hclk cycle %0d after hresetn rose, set by a done event from before the reset",
                         i + 2));
        end
        if (op_addr[i] == REG_STRIP_COUNT && op_rdata[i] != 32'h0 && !count_reported) begin
          count_reported = 1'b1;
          fail($sformatf("after a one-cycle fabric reset, STRIP_COUNT read %0d in hclk cycle %0d after hresetn rose, counting a done event from before the reset",
                         op_rdata[i], i + 2));
        end
      end
    end

    // the strip in flight ends with the set that it took before the reset, and counts once
    wait_run_complete(following, "in flight over a one-cycle fabric reset");
    wait_done_polled(following);
    op_clear();
    op_check(REG_STRIP_COUNT, 32'h1);
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    op_check(REG_STATUS, STATUS_SWAP_PENDING);
    ahb_run();
    done_acknowledged = runs_completed;

    // the set committed after the reset holds the reset values and is taken by the next strip
    enter_stage("strip with the set committed after the one-cycle fabric reset");
    hclk_idle(40);
    ahb_expect(REG_STATUS, STATUS_SWAP_PENDING);
    r = post_strip(add_flat_strip());
    wait_swap_clear();
    wait_done_polled(r);
    op_clear();
    op_check(REG_STRIP_COUNT, 32'h2);
    op_write(REG_IRQ_STATUS, 32'h1);
    op_check(REG_IRQ_STATUS, 32'h0);
    ahb_run();
    wait_status(32'h7, 32'h0, 10, "idle after the strip");
    done_acknowledged = runs_completed;

    enter_stage("strip after the resets");
    ahb_write_word(REG_IRQ_ENABLE, 32'h1);
    program_set(1);
    r = post_strip(1);
    wait_done(r);
    wait_status(32'h7, 32'h0, 20, "idle at the end");
  endtask

  // tests

  string test_list = "";
  string test_names [MAX_TESTS];
  int    test_total = 0;
  int    errors_before = 0;

  task automatic select_case();
    if (test_name == "resets" || test_name == "ahb") begin
      case_name = "dec_small";
    end else if (test_name == "last_strip") begin
      case_name = "stress";
    end else if (test_name == "row_budget") begin
      case_name = "workload";
    end else begin
      case_name = test_name;
    end
    for (int i = 0; i < 2; i++) begin
      source_random[i] = random_test();
      sink_random[i] = random_test();
    end
    random_pattern = 0;
    neg_gain_alone_commits = 0;
  endtask

  // The next test of a run starts from both resets, as the first does. Every queue is empty by
  // then, so the bench's own state starts over too.
  task automatic restart_design();
    enter_stage("both resets before the next test");
    hresetn = 1'b0;
    core_reset_assert();
    hclk_idle(12);
    hresetn = 1'b1;
    hclk_idle(1);
    strips_counted = 0;
    done_acknowledged = runs_completed;
    for (int i = 0; i < 2; i++) begin
      item_head[i] = 0;
      item_tail[i] = 0;
      item_sent[i] = 0;
      segment_head[i] = 0;
      segment_tail[i] = 0;
      segment_got[i] = 0;
      source_limit[i] = 32'h7FFF_FFFF;
      sink_limit[i] = 32'h7FFF_FFFF;
      sink_hold_until[i] = 0;
    end
    run_total = 0;
    core_reset_release();
    wait_status(32'h7, 32'h0, 40, "idle after both resets");
  endtask

  task automatic run_test();
    if (random_test()) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        random_pattern = pattern;
        $display("random pattern %0d", pattern);
        run_case_flow();
      end
    end else if (test_name == "dec_small" || test_name == "rec_small" || test_name == "eps_limits"
                 || test_name == "corners" || test_name == "split_signs" || test_name == "split_coring") begin
      run_case_flow();
    end else if (test_name == "roundtrip" || test_name == "split_roundtrip") begin
      run_case_flow();
      check_roundtrip();
    end else if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "last_strip") begin
      run_last_strip();
    end else if (test_name == "row_budget") begin
      run_row_budget();
    end else if (test_name == "swap") begin
      run_swap();
    end else if (test_name == "split_swap") begin
      run_split_swap();
    end else if (test_name == "split_commit") begin
      run_split_commit();
    end else if (test_name == "ahb") begin
      run_ahb();
    end else if (test_name == "resets") begin
      run_resets();
    end else begin
      fail({"unknown test ", test_name});
    end
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    other_data_phase = 1'b0;
    other_ready = 1'b1;
    own_data_phase = 1'b0;
    own_read_phase = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    for (int i = 0; i < 2; i++) begin
      source_data[i] = 32'h0;
      source_valid[i] = 1'b0;
      source_last[i] = 1'b0;
      source_user[i] = 1'b0;
      item_head[i] = 0;
      item_tail[i] = 0;
      item_sent[i] = 0;
      source_transfers[i] = 0;
      source_random[i] = 1'b0;
      source_limit[i] = 32'h7FFF_FFFF;
      source_mark[i] = 1'b0;
      source_mark_cycle[i] = 0;
      output_ready[i] = 1'b0;
      segment_head[i] = 0;
      segment_tail[i] = 0;
      segment_got[i] = 0;
      sink_random[i] = 1'b0;
      sink_hold_until[i] = 0;
      sink_transfers[i] = 0;
      sink_limit[i] = 32'h7FFF_FFFF;
      output_pending[i] = 1'b0;
      output_held[i] = 34'h0;
      reset_fell[i] = 1'b0;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "dec_small";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("+lanes=%0d, where LANES is 1 or 2", lanes));
    end
    for (int j = 0; j < 4; j++) begin
      random_state[j] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(j + 1) << 20) ^ 32'(j * 7919 + 1);
      burst_left[j] = 0;
      burst_on[j] = 1'b1;
      burst_percent[j] = 100;
      burst_age[j] = 0;
    end
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("clk period %0.3f ns is out of range", period_ns));
    end

    // +test takes one test or several separated by commas, run in order with both resets between
    test_total = 0;
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          if (test_total < MAX_TESTS) begin
            test_names[test_total] = test_list.substr(first, i - 1);
          end
          test_total++;
          first = i + 1;
        end
      end
    end
    if (test_total > MAX_TESTS) begin
      fail($sformatf("%0d tests in one run, at most %0d", test_total, MAX_TESTS));
      test_total = MAX_TESTS;
    end

    for (int t = 0; t < test_total; t++) begin
      test_name = test_names[t];
      select_case();
      $display("dbe_tb: test %s (%0d of %0d), case %s, clk period %0.3f ns, seed %0d", test_name, t + 1, test_total,
               case_name, period_ns, seed);
      errors_before = errors;
      load_case();

      // watchdog from the strip sizes: far above a healthy run, far below a hang's cost
      begin
        real cycles;
        cycles = 0.0;
        for (int k = 0; k < strip_total; k++) begin
          cycles += (strip_height[k] + 8) * (strip_width[k] / 2 + 48);
        end
        if (test_name == "resets") begin
          cycles += (16 + 8) * (1024 / 2 + 48) + 48 * (strip_height[0] + 8) * (strip_width[0] / 2 + 48);
        end
        watchdog_ns = 40000.0 + period_ns * cycles * (random_test() ? 40.0 : 8.0);
        watchdog_deadline_ns = $realtime + watchdog_ns;
      end
      if (errors > errors_before) begin
        $display("BENCH FAIL: case files unusable");

        // $finish ends the run only once this process waits
        $finish;
        #1;
      end

      if (t == 0) begin
        // both resets, then the core leaves its reset
        enter_stage("reset");
        hclk_idle(12);
        stream_checks_on = 1'b1;
        hresetn = 1'b1;
        hclk_idle(1);
        bus_checks_on = 1'b1;
        core_reset_release();
        wait_status(32'h7, 32'h0, 40, "idle after reset");
      end else begin
        restart_design();
      end

      run_test();

      // nothing left over
      enter_stage("end");
      hclk_idle(4);
      for (int o = 0; o < 2; o++) begin
        if (segment_head[o] != segment_tail[o]) begin
          fail($sformatf("output %0d still owes %0d segments", o, segment_tail[o] - segment_head[o]));
        end
      end
      if (!sources_empty()) begin
        fail("input beats left untaken");
      end
    end

    $display("dbe_tb: %0d strips done, %0d input beats taken, %0d output beats checked, %0d clk cycles",
             runs_completed, source_transfers[0] + source_transfers[1], beats_checked, clk_cycle);
    $display("dbe_tb: %0d cycles of beats waiting on an output, %0d of an input waiting for a beat",
             output_wait_cycles, input_wait_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
