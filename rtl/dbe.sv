module dbe
  import dbe_pkg::*;
#(
  parameter int LANES = 2
) (
  // stream input 0
  input  logic [31:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  input  logic        s0_axis_tlast,
  input  logic        s0_axis_tuser,

  // stream input 1
  input  logic [31:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  input  logic        s1_axis_tlast,
  input  logic        s1_axis_tuser,

  // stream output 0
  output logic [31:0] m0_axis_tdata,
  output logic        m0_axis_tvalid,
  input  logic        m0_axis_tready,
  output logic        m0_axis_tlast,
  output logic        m0_axis_tuser,

  // stream output 1
  output logic [31:0] m1_axis_tdata,
  output logic        m1_axis_tvalid,
  input  logic        m1_axis_tready,
  output logic        m1_axis_tlast,
  output logic        m1_axis_tuser,

  // AHB-Lite slave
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

  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_reset_n;
  logic core_reset_copy_n;

  dbe_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .reset_out_n  (core_reset_n),
    .reset_copy_n (core_reset_copy_n)
  );

  // registers and crossings
  logic        swap_request;
  dbe_params_t shadow_params;
  logic        swap_acknowledge;
  logic        done_event;
  logic        core_busy;
  logic        core_in_reset;
  logic        pending_valid;
  dbe_params_t pending_params;
  logic        activate;
  logic        strip_done;
  logic        busy;
  logic        fabric_in_reset;

  dbe_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq_done         (irq_done),
    .swap_request     (swap_request),
    .shadow_params    (shadow_params),
    .swap_acknowledge (swap_acknowledge),
    .done_event       (done_event),
    .core_busy        (core_busy),
    .core_in_reset    (core_in_reset)
  );

  dbe_cdc u_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .swap_request      (swap_request),
    .shadow_params     (shadow_params),
    .swap_acknowledge  (swap_acknowledge),
    .done_event        (done_event),
    .core_busy         (core_busy),
    .core_in_reset     (core_in_reset),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_reset_copy_n (core_reset_copy_n),
    .pending_valid     (pending_valid),
    .pending_params    (pending_params),
    .activate          (activate),
    .strip_done        (strip_done),
    .busy              (busy),
    .fabric_in_reset   (fabric_in_reset)
  );

  // stall, one copy per region
  logic       stall_west;
  logic       stall_centre;
  logic       stall_south_east;
  logic       stall_north_east;
  logic [1:0] input_count_0;
  logic [1:0] input_count_1;
  logic [1:0] output_count_0;
  logic [1:0] output_count_1;
  logic [1:0] take_pre;
  logic [1:0] take_now;
  logic       control_take_pre;
  logic       control_take_now;
  logic [1:0] resample_take_pre;
  logic [1:0] resample_take_now;

  assign take_pre = {resample_take_pre[1], resample_take_pre[0] | control_take_pre};
  assign take_now = {resample_take_now[1], resample_take_now[0] | control_take_now};

  dbe_stall u_stall (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .input_count_0    (input_count_0),
    .input_count_1    (input_count_1),
    .take_pre         (take_pre),
    .take_now         (take_now),
    .output_count_0   (output_count_0),
    .output_count_1   (output_count_1),
    .stall_west       (stall_west),
    .stall_centre     (stall_centre),
    .stall_south_east (stall_south_east),
    .stall_north_east (stall_north_east)
  );

  // stream inputs
  logic        input_idle;
  logic [1:0]  input_strip;
  logic [1:0]  input_user;
  logic [31:0] head_0;
  logic [31:0] head_1;

  dbe_stream_in u_in (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .stall          (stall_west),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .s1_axis_tuser  (s1_axis_tuser),
    .input_idle     (input_idle),
    .input_strip    (input_strip),
    .take           (take_now),
    .input_user     (input_user),
    .head_0         (head_0),
    .head_1         (head_1),
    .count_0        (input_count_0),
    .count_1        (input_count_1)
  );

  // strip control
  dbe_params_t active_params;
  logic        load_params;
  logic [19:0] solver_eps;
  logic [1:0]  output_end;
  logic        decompose_on;
  logic        resample_on;
  dbe_token_t  pixel_token;
  logic [8:0]  pixel_column;
  logic        pixel_init;
  logic        pixel_flush;
  logic        pixel_read;
  logic        pixel_write;
  logic        pixel_solve;
  dbe_token_t  reconstruct_token;

  dbe_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .stall             (stall_west),
    .pending_valid     (pending_valid),
    .pending_params    (pending_params),
    .activate          (activate),
    .strip_done        (strip_done),
    .busy              (busy),
    .active_params     (active_params),
    .load_params       (load_params),
    .solver_eps        (solver_eps),
    .input_user        (input_user),
    .input_idle        (input_idle),
    .input_strip       (input_strip),
    .output_end        (output_end),
    .take_pre          (control_take_pre),
    .take_now          (control_take_now),
    .decompose_on      (decompose_on),
    .resample_on       (resample_on),
    .pixel_token       (pixel_token),
    .pixel_column      (pixel_column),
    .pixel_init        (pixel_init),
    .pixel_flush       (pixel_flush),
    .pixel_read        (pixel_read),
    .pixel_write       (pixel_write),
    .pixel_solve       (pixel_solve),
    .reconstruct_token (reconstruct_token)
  );

  // box statistics of the pixels, in the pixel stack
  logic                ps_even_request;
  logic                ps_even_write_enable;
  logic [7:0]          ps_even_address;
  logic [255:0]        ps_even_write_data;
  logic [255:0]        ps_even_read_data;
  logic                ps_odd_request;
  logic                ps_odd_write_enable;
  logic [7:0]          ps_odd_address;
  logic [255:0]        ps_odd_write_data;
  logic [255:0]        ps_odd_read_data;
  logic                solver_valid;
  logic [LANES*17-1:0] solver_sum;
  logic [LANES*29-1:0] solver_sum_sq;
  dbe_token_t          sums_token;
  logic [23:0]         center;

  dbe_box_pixel #(
    .LANES (LANES)
  ) u_box_pixel (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .stall             (stall_west),
    .enable            (decompose_on),
    .slot_token        (pixel_token),
    .slot_column       (pixel_column),
    .slot_init         (pixel_init),
    .slot_flush        (pixel_flush),
    .slot_read         (pixel_read),
    .slot_write        (pixel_write),
    .slot_solve        (pixel_solve),
    .beat              (head_0),
    .even_request      (ps_even_request),
    .even_write_enable (ps_even_write_enable),
    .even_address      (ps_even_address),
    .even_write_data   (ps_even_write_data),
    .even_read_data    (ps_even_read_data),
    .odd_request       (ps_odd_request),
    .odd_write_enable  (ps_odd_write_enable),
    .odd_address       (ps_odd_address),
    .odd_write_data    (ps_odd_write_data),
    .odd_read_data     (ps_odd_read_data),
    .solver_valid      (solver_valid),
    .solver_sum        (solver_sum),
    .solver_sum_sq     (solver_sum_sq),
    .sums_token        (sums_token),
    .center            (center)
  );

  dbe_sram_256x256 u_ps_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_west),
    .request      (ps_even_request),
    .write_enable (ps_even_write_enable),
    .address      (ps_even_address),
    .write_data   (ps_even_write_data),
    .read_data    (ps_even_read_data)
  );

  dbe_sram_256x256 u_ps_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_west),
    .request      (ps_odd_request),
    .write_enable (ps_odd_write_enable),
    .address      (ps_odd_address),
    .write_data   (ps_odd_write_data),
    .read_data    (ps_odd_read_data)
  );

  // coefficient solver
  logic [LANES*12-1:0] solver_a;
  logic [LANES*16-1:0] solver_b;

  dbe_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk       (clk),
    .scan_en   (scan_en),
    .stall     (stall_centre),
    .eps       (solver_eps),
    .in_valid  (solver_valid),
    .sum       (solver_sum),
    .sum_sq    (solver_sum_sq),
    .out_valid (),
    .a         (solver_a),
    .b         (solver_b)
  );

  // box statistics of a and b, in the coefficient stack
  logic             ab_even_request;
  logic             ab_even_write_enable;
  logic [7:0]       ab_even_address;
  logic [255:0]     ab_even_write_data;
  logic [255:0]     ab_even_read_data;
  logic             ab_odd_request;
  logic             ab_odd_write_enable;
  logic [7:0]       ab_odd_address;
  logic [255:0]     ab_odd_write_data;
  logic [255:0]     ab_odd_read_data;
  dbe_token_t       box_token;
  logic [1:0][16:0] box_a;
  logic [1:0][20:0] box_b;

  dbe_box_coef #(
    .LANES (LANES)
  ) u_box_coef (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .stall             (stall_south_east),
    .enable            (decompose_on),
    .load_params       (load_params),
    .active_height     (active_params.height),
    .sums_token        (sums_token),
    .solver_a          (solver_a),
    .solver_b          (solver_b),
    .even_request      (ab_even_request),
    .even_write_enable (ab_even_write_enable),
    .even_address      (ab_even_address),
    .even_write_data   (ab_even_write_data),
    .even_read_data    (ab_even_read_data),
    .odd_request       (ab_odd_request),
    .odd_write_enable  (ab_odd_write_enable),
    .odd_address       (ab_odd_address),
    .odd_write_data    (ab_odd_write_data),
    .odd_read_data     (ab_odd_read_data),
    .box_token         (box_token),
    .box_a             (box_a),
    .box_b             (box_b)
  );

  dbe_sram_256x256 u_ab_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_south_east),
    .request      (ab_even_request),
    .write_enable (ab_even_write_enable),
    .address      (ab_even_address),
    .write_data   (ab_even_write_data),
    .read_data    (ab_even_read_data)
  );

  dbe_sram_256x256 u_ab_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_south_east),
    .request      (ab_odd_request),
    .write_enable (ab_odd_write_enable),
    .address      (ab_odd_address),
    .write_data   (ab_odd_write_data),
    .read_data    (ab_odd_read_data)
  );

  // boost and blend
  dbe_token_t       base_token;
  logic [1:0][13:0] base;
  logic [1:0][15:0] partial_band;

  dbe_boost #(
    .LANES (LANES)
  ) u_boost (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .stall         (stall_south_east),
    .enable        (decompose_on),
    .load_params   (load_params),
    .active_gain   (active_params.gain),
    .active_coring (active_params.coring),
    .active_negative_gain (active_params.negative_gain),
    .active_split  (active_params.split),
    .box_token     (box_token),
    .box_a         (box_a),
    .box_b         (box_b),
    .center        (center),
    .base_token    (base_token),
    .base          (base),
    .partial_band  (partial_band)
  );

  // reduce and expand
  logic [1:0]       rd_request;
  logic [1:0]       rd_write_enable;
  logic [1:0][7:0]  rd_address;
  logic [31:0]      rd_write_data;
  logic [31:0]      rd_read_data_0;
  logic [31:0]      rd_read_data_1;
  logic             bd_even_request;
  logic             bd_even_write_enable;
  logic [7:0]       bd_even_address;
  logic [63:0]      bd_even_write_data;
  logic [63:0]      bd_even_read_data;
  logic             bd_odd_request;
  logic             bd_odd_write_enable;
  logic [7:0]       bd_odd_address;
  logic [63:0]      bd_odd_write_data;
  logic [63:0]      bd_odd_read_data;
  logic             beat_valid_0;
  logic [31:0]      beat_data_0;
  logic             beat_last_0;
  logic             beat_user_0;
  logic             beat_end_0;
  logic             beat_valid_1;
  logic [31:0]      beat_data_1;
  logic             beat_last_1;
  logic             beat_user_1;
  logic             beat_end_1;

  dbe_resample #(
    .LANES (LANES)
  ) u_resample (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .stall                (stall_north_east),
    .enable               (resample_on),
    .load_params          (load_params),
    .active_mode          (active_params.mode),
    .active_height        (active_params.height),
    .base_token           (base_token),
    .reconstruct_token    (reconstruct_token),
    .base                 (base),
    .partial_band         (partial_band),
    .band_beat            (head_0),
    .coarse_beat          (head_1),
    .take_pre             (resample_take_pre),
    .take_now             (resample_take_now),
    .reduced_request      (rd_request),
    .reduced_write_enable (rd_write_enable),
    .reduced_address      (rd_address),
    .reduced_write_data   (rd_write_data),
    .reduced_read_data_0  (rd_read_data_0),
    .reduced_read_data_1  (rd_read_data_1),
    .even_request         (bd_even_request),
    .even_write_enable    (bd_even_write_enable),
    .even_address         (bd_even_address),
    .even_write_data      (bd_even_write_data),
    .even_read_data       (bd_even_read_data),
    .odd_request          (bd_odd_request),
    .odd_write_enable     (bd_odd_write_enable),
    .odd_address          (bd_odd_address),
    .odd_write_data       (bd_odd_write_data),
    .odd_read_data        (bd_odd_read_data),
    .beat_valid_0         (beat_valid_0),
    .beat_data_0          (beat_data_0),
    .beat_last_0          (beat_last_0),
    .beat_user_0          (beat_user_0),
    .beat_end_0           (beat_end_0),
    .beat_valid_1         (beat_valid_1),
    .beat_data_1          (beat_data_1),
    .beat_last_1          (beat_last_1),
    .beat_user_1          (beat_user_1),
    .beat_end_1           (beat_end_1)
  );

  dbe_sram_256x64 u_bd_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_north_east),
    .request      (bd_even_request),
    .write_enable (bd_even_write_enable),
    .address      (bd_even_address),
    .write_data   (bd_even_write_data),
    .read_data    (bd_even_read_data)
  );

  dbe_sram_256x64 u_bd_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_north_east),
    .request      (bd_odd_request),
    .write_enable (bd_odd_write_enable),
    .address      (bd_odd_address),
    .write_data   (bd_odd_write_data),
    .read_data    (bd_odd_read_data)
  );

  dbe_sram_256x32 u_rd_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_north_east),
    .request      (rd_request[0]),
    .write_enable (rd_write_enable[0]),
    .address      (rd_address[0]),
    .write_data   (rd_write_data),
    .read_data    (rd_read_data_0)
  );

  dbe_sram_256x32 u_rd_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall_north_east),
    .request      (rd_request[1]),
    .write_enable (rd_write_enable[1]),
    .address      (rd_address[1]),
    .write_data   (rd_write_data),
    .read_data    (rd_read_data_1)
  );

  // stream outputs
  dbe_stream_out u_out (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .stall          (stall_north_east),
    .beat_valid_0   (beat_valid_0),
    .beat_data_0    (beat_data_0),
    .beat_last_0    (beat_last_0),
    .beat_user_0    (beat_user_0),
    .beat_end_0     (beat_end_0),
    .beat_valid_1   (beat_valid_1),
    .beat_data_1    (beat_data_1),
    .beat_last_1    (beat_last_1),
    .beat_user_1    (beat_user_1),
    .beat_end_1     (beat_end_1),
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
    .count_0        (output_count_0),
    .count_1        (output_count_1),
    .end_transfer   (output_end)
  );

endmodule
