// ============================================================================
// ofdm_evm.sv
// OFDM equalizer and constellation/EVM rasterizer top
// ============================================================================

module ofdm_evm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk,
    input  logic        aresetn,

    // Bin stream
    input  logic [47:0] s_axis_tdata,
    input  logic [15:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,

    // Records
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // Host
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    // Every write is a full word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  s_axil_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched by the flow after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_rst_n;

    // The host reset also clears the core's handshake registers, as a
    // synchronous signal, so that a host reset never replays a command
    /* verilator lint_off SYNCASYNCNET */
    logic host_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    reset_sync u_host_reset (
        .clk        (aclk),
        .rst_n      (aresetn),
        .test_mode  (test_mode),
        .sync_rst_n (host_rst_n)
    );

    // ========================================================================
    // Signals
    // ========================================================================

    // Host registers
    logic        host_arm;
    logic [1:0]  host_ref_log2;
    logic [4:0]  host_pilots;
    logic [2:0]  host_mod0;
    logic [2:0]  host_mod1;
    logic [9:0]  host_class1_first;
    logic [9:0]  host_class1_last;
    logic [13:0] host_window_i;
    logic [13:0] host_window_q;
    logic [3:0]  host_step;
    logic        register_enable;

    // Handshake
    logic        aclk_toggle;
    logic        aclk_first;
    logic        clear_command;
    logic [6:0]  events;
    logic [6:0]  event_ack;
    logic        core_ready;
    logic        burst_open;
    logic        clearing;
    logic        clear_active;
    logic        access_req;
    logic [1:0]  access_region;
    logic [9:0]  access_index;
    logic        response_valid;
    logic [31:0] response_data;
    logic        response_ack;

    // Beat at L0
    logic        ref_valid;
    logic        ref_first;
    logic [1:0]  lane_valid;
    logic        beat_pilot;
    logic        beat_last_pilot;
    logic [8:0]  beat_pair;
    logic [47:0] beat_data;
    logic [3:0]  beat_ref;
    logic [1:0]  beat_used;
    logic        symbol_end;
    logic        symbol_abort;
    logic        symbol_start;

    // Latched configuration
    logic [1:0]  ref_log2;
    logic [2:0]  mod0;
    logic [2:0]  mod1;
    logic [9:0]  class1_first;
    logic [9:0]  class1_last;
    logic [13:0] window_i;
    logic [13:0] window_q;
    logic [3:0]  step;

    // Coefficient pass
    logic        pass_start;
    logic        pass_active;
    logic        pass_busy;
    logic        pass_done;
    logic [1:0]  pass_est_rd;
    logic [8:0]  pass_est_addr;
    logic [1:0]  pass_est_clr;
    logic [8:0]  pass_est_clr_addr;
    logic [1:0]  pass_coef_wr;
    logic [8:0]  pass_coef_addr;
    logic [31:0] pass_coef_data;

    // Tracker
    logic [15:0] phase;
    logic [13:0] phasor_c;
    logic [13:0] phasor_s;
    logic        update_done;
    logic        tracker_busy;

    // Estimator terms at L8
    logic        term0_valid;
    logic        term0_first;
    logic [8:0]  term0_pair;
    logic [31:0] term0_value;
    logic        term1_valid;
    logic        term1_first;
    logic [8:0]  term1_pair;
    logic [31:0] term1_value;
    logic        estimator_busy;

    // Lanes
    logic [1:0]  pilot_valid;
    logic [1:0]  pilot_last;
    logic [13:0] pilot0_d_i;
    logic [13:0] pilot0_d_q;
    logic [1:0]  pilot0_ref;
    logic [13:0] pilot1_d_i;
    logic [13:0] pilot1_d_q;
    logic [1:0]  pilot1_ref;
    logic [1:0]  pix_valid;
    logic [1:0]  pix_class;
    logic [13:0] pix0_d_i;
    logic [13:0] pix0_d_q;
    logic [13:0] pix1_d_i;
    logic [13:0] pix1_d_q;
    logic [1:0]  err_valid;
    logic [8:0]  err0_pair;
    logic [28:0] err0_power;
    logic [8:0]  err1_pair;
    logic [28:0] err1_power;
    logic        err_end;
    logic        err_abort;
    logic [1:0]  lane_busy;

    // Host reads
    logic [8:0]  host_addr;
    logic        host_class;
    logic        access_busy;
    logic [1:0]  est_req;
    logic [1:0]  est_grant;
    logic [1:0]  est_rvalid;
    logic [31:0] est_rdata0;
    logic [31:0] est_rdata1;
    logic [1:0]  coef_req;
    logic [1:0]  coef_grant;
    logic [1:0]  coef_rvalid;
    logic [31:0] coef_rdata0;
    logic [31:0] coef_rdata1;
    logic [1:0]  hist_req;
    logic [1:0]  hist_grant;
    logic [1:0]  hist_rvalid;
    logic [31:0] hist_rdata0;
    logic [31:0] hist_rdata1;

    // Rasters and record
    logic        clear_start;
    logic [1:0]  clear_done;
    logic [1:0]  raster_busy;
    logic [2:0]  credit;
    logic        record_push;
    logic [15:0] symbols;
    logic        record_busy;

    // Estimate read-modify-write units
    logic [1:0]  estimate_rmw_busy;

    // Memory ports
    logic        est_even_a_men;
    logic [8:0]  est_even_a_addr;
    logic [31:0] est_even_a_dout;
    logic        est_even_b_men;
    logic [8:0]  est_even_b_addr;
    logic [31:0] est_even_b_din;
    logic        est_odd_a_men;
    logic [8:0]  est_odd_a_addr;
    logic [31:0] est_odd_a_dout;
    logic        est_odd_b_men;
    logic [8:0]  est_odd_b_addr;
    logic [31:0] est_odd_b_din;

    logic        coef_even_men;
    logic        coef_even_wen;
    logic [8:0]  coef_even_addr;
    logic [31:0] coef_even_din;
    logic [31:0] coef_even_dout;
    logic        coef_odd_men;
    logic        coef_odd_wen;
    logic [8:0]  coef_odd_addr;
    logic [31:0] coef_odd_din;
    logic [31:0] coef_odd_dout;

    logic        hist_l0_c0_a_men;
    logic [8:0]  hist_l0_c0_a_addr;
    logic [31:0] hist_l0_c0_a_dout;
    logic        hist_l0_c0_b_men;
    logic [8:0]  hist_l0_c0_b_addr;
    logic [31:0] hist_l0_c0_b_din;
    logic        hist_l0_c1_a_men;
    logic [8:0]  hist_l0_c1_a_addr;
    logic [31:0] hist_l0_c1_a_dout;
    logic        hist_l0_c1_b_men;
    logic [8:0]  hist_l0_c1_b_addr;
    logic [31:0] hist_l0_c1_b_din;
    logic        hist_l1_c0_a_men;
    logic [8:0]  hist_l1_c0_a_addr;
    logic [31:0] hist_l1_c0_a_dout;
    logic        hist_l1_c0_b_men;
    logic [8:0]  hist_l1_c0_b_addr;
    logic [31:0] hist_l1_c0_b_din;
    logic        hist_l1_c1_a_men;
    logic [8:0]  hist_l1_c1_a_addr;
    logic [31:0] hist_l1_c1_a_dout;
    logic        hist_l1_c1_b_men;
    logic [8:0]  hist_l1_c1_b_addr;
    logic [31:0] hist_l1_c1_b_din;

    // ========================================================================
    // Clock gates
    // ========================================================================

    logic clk_estimator;
    logic clk_pass;
    logic clk_tracker;
    logic clk_lane0;
    logic clk_lane1;
    logic clk_raster0;
    logic clk_raster1;
    logic clk_est0;
    logic clk_est1;
    logic clk_record;
    logic clk_access;
    logic register_clock;

    logic clk_est_even;
    logic clk_est_odd;
    logic clk_coef_even;
    logic clk_coef_odd;
    logic clk_hist_l0_c0;
    logic clk_hist_l0_c1;
    logic clk_hist_l1_c0;
    logic clk_hist_l1_c1;

    // Units
    clock_gate g_estimator (
        .clk         (clk),
        .enable      (estimator_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_estimator)
    );

    clock_gate g_pass (
        .clk         (clk),
        .enable      (pass_start | pass_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_pass)
    );

    clock_gate g_tracker (
        .clk         (clk),
        .enable      (pass_start | symbol_start | (pilot_valid != 2'b00) | tracker_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_tracker)
    );

    clock_gate g_lane0 (
        .clk         (clk),
        .enable      (lane_valid[0] | symbol_end | symbol_abort | coef_req[0] | lane_busy[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_lane0)
    );

    clock_gate g_lane1 (
        .clk         (clk),
        .enable      (lane_valid[1] | coef_req[1] | lane_busy[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_lane1)
    );

    clock_gate g_raster0 (
        .clk         (clk),
        .enable      (raster_busy[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_raster0)
    );

    clock_gate g_raster1 (
        .clk         (clk),
        .enable      (raster_busy[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_raster1)
    );

    clock_gate g_est0 (
        .clk         (clk),
        .enable      (estimate_rmw_busy[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_est0)
    );

    clock_gate g_est1 (
        .clk         (clk),
        .enable      (estimate_rmw_busy[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_est1)
    );

    clock_gate g_record (
        .clk         (clk),
        .enable      (record_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_record)
    );

    clock_gate g_access (
        .clk         (clk),
        .enable      (access_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_access)
    );

    clock_gate g_regs (
        .clk         (aclk),
        .enable      (register_enable),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    // Memories, open while either port is enabled
    clock_gate g_mem_est_even (
        .clk         (clk),
        .enable      (est_even_a_men | est_even_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_est_even)
    );

    clock_gate g_mem_est_odd (
        .clk         (clk),
        .enable      (est_odd_a_men | est_odd_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_est_odd)
    );

    clock_gate g_mem_coef_even (
        .clk         (clk),
        .enable      (coef_even_men),
        .test_enable (scan_en),
        .gated_clk   (clk_coef_even)
    );

    clock_gate g_mem_coef_odd (
        .clk         (clk),
        .enable      (coef_odd_men),
        .test_enable (scan_en),
        .gated_clk   (clk_coef_odd)
    );

    clock_gate g_mem_hist_l0_c0 (
        .clk         (clk),
        .enable      (hist_l0_c0_a_men | hist_l0_c0_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_hist_l0_c0)
    );

    clock_gate g_mem_hist_l0_c1 (
        .clk         (clk),
        .enable      (hist_l0_c1_a_men | hist_l0_c1_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_hist_l0_c1)
    );

    clock_gate g_mem_hist_l1_c0 (
        .clk         (clk),
        .enable      (hist_l1_c0_a_men | hist_l1_c0_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_hist_l1_c0)
    );

    clock_gate g_mem_hist_l1_c1 (
        .clk         (clk),
        .enable      (hist_l1_c1_a_men | hist_l1_c1_b_men),
        .test_enable (scan_en),
        .gated_clk   (clk_hist_l1_c1)
    );

    // ========================================================================
    // Host interface
    // ========================================================================

    host u_host (
        .aclk            (aclk),
        .register_clock  (register_clock),
        .aresetn         (host_rst_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .irq             (irq),
        .register_enable (register_enable),
        .arm             (host_arm),
        .ref_log2        (host_ref_log2),
        .pilots          (host_pilots),
        .mod0            (host_mod0),
        .mod1            (host_mod1),
        .class1_first    (host_class1_first),
        .class1_last     (host_class1_last),
        .window_i        (host_window_i),
        .window_q        (host_window_q),
        .step            (host_step),
        .aclk_toggle     (aclk_toggle),
        .clear_command   (clear_command),
        .events          (events),
        .event_ack       (event_ack),
        .core_ready      (core_ready),
        .burst_open      (burst_open),
        .clearing        (clearing),
        .clear_active    (clear_active),
        .symbols         (symbols),
        .access_req      (access_req),
        .access_region   (access_region),
        .access_index    (access_index),
        .response_valid  (response_valid),
        .response_data   (response_data),
        .response_ack    (response_ack)
    );

    host_access u_host_access (
        .clk            (clk_access),
        .rst_n          (core_rst_n),
        .access_req     (access_req),
        .access_region  (access_region),
        .access_index   (access_index),
        .aclk_first     (aclk_first),
        .host_rst_n     (host_rst_n),
        .response_valid (response_valid),
        .response_data  (response_data),
        .response_ack   (response_ack),
        .host_addr      (host_addr),
        .host_class     (host_class),
        .est_req        (est_req),
        .est_grant      (est_grant),
        .est_rvalid     (est_rvalid),
        .est_rdata0     (est_rdata0),
        .est_rdata1     (est_rdata1),
        .coef_req       (coef_req),
        .coef_grant     (coef_grant),
        .coef_rvalid    (coef_rvalid),
        .coef_rdata0    (coef_rdata0),
        .coef_rdata1    (coef_rdata1),
        .hist_req       (hist_req),
        .hist_grant     (hist_grant),
        .hist_rvalid    (hist_rvalid),
        .hist_rdata0    (hist_rdata0),
        .hist_rdata1    (hist_rdata1),
        .busy           (access_busy)
    );

    // ========================================================================
    // Ingress
    // ========================================================================

    ingress u_ingress (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .host_arm          (host_arm),
        .host_ref_log2     (host_ref_log2),
        .host_pilots       (host_pilots),
        .host_mod0         (host_mod0),
        .host_mod1         (host_mod1),
        .host_class1_first (host_class1_first),
        .host_class1_last  (host_class1_last),
        .host_window_i     (host_window_i),
        .host_window_q     (host_window_q),
        .host_step         (host_step),
        .aclk_toggle       (aclk_toggle),
        .aclk_first        (aclk_first),
        .host_rst_n        (host_rst_n),
        .clear_command     (clear_command),
        .events            (events),
        .event_ack         (event_ack),
        .core_ready        (core_ready),
        .burst_open        (burst_open),
        .clearing          (clearing),
        .clear_active      (clear_active),
        .ref_valid         (ref_valid),
        .ref_first         (ref_first),
        .lane_valid        (lane_valid),
        .beat_pilot        (beat_pilot),
        .beat_last_pilot   (beat_last_pilot),
        .beat_pair         (beat_pair),
        .beat_data         (beat_data),
        .beat_ref          (beat_ref),
        .beat_used         (beat_used),
        .symbol_end        (symbol_end),
        .symbol_abort      (symbol_abort),
        .ref_log2          (ref_log2),
        .mod0              (mod0),
        .mod1              (mod1),
        .class1_first      (class1_first),
        .class1_last       (class1_last),
        .window_i          (window_i),
        .window_q          (window_q),
        .step              (step),
        .symbol_start      (symbol_start),
        .pass_start        (pass_start),
        .pass_active       (pass_active),
        .pass_done         (pass_done),
        .update_done       (update_done),
        .clear_start       (clear_start),
        .clear_done        (clear_done != 2'b00),
        .credit            (credit),
        .record_push       (record_push),
        .read_waiting      ((est_req | coef_req | hist_req) != 2'b00)
    );

    // ========================================================================
    // Channel estimate and coefficients
    // ========================================================================

    estimator u_estimator (
        .clk         (clk_estimator),
        .rst_n       (core_rst_n),
        .ref_valid   (ref_valid),
        .ref_first   (ref_first),
        .beat_pair   (beat_pair),
        .beat_data   (beat_data),
        .beat_ref    (beat_ref),
        .term0_valid (term0_valid),
        .term0_first (term0_first),
        .term0_pair  (term0_pair),
        .term0_value (term0_value),
        .term1_valid (term1_valid),
        .term1_first (term1_first),
        .term1_pair  (term1_pair),
        .term1_value (term1_value),
        .busy        (estimator_busy)
    );

    estimate_rmw u_estimate_rmw0 (
        .clk          (clk_est0),
        .rst_n        (core_rst_n),
        .term_valid   (term0_valid),
        .term_first   (term0_first),
        .term_pair    (term0_pair),
        .term_value   (term0_value),
        .err_valid    (err_valid[0]),
        .err_pair     (err0_pair),
        .err_power    (err0_power),
        .est_rd       (pass_est_rd[0]),
        .est_addr     (pass_est_addr),
        .est_clr      (pass_est_clr[0]),
        .est_clr_addr (pass_est_clr_addr),
        .pass_busy    (pass_active),
        .host_req     (est_req[0]),
        .host_addr    (host_addr),
        .host_grant   (est_grant[0]),
        .host_rdata   (est_rdata0),
        .host_rvalid  (est_rvalid[0]),
        .mem_a_men    (est_even_a_men),
        .mem_a_addr   (est_even_a_addr),
        .mem_a_dout   (est_even_a_dout),
        .mem_b_men    (est_even_b_men),
        .mem_b_addr   (est_even_b_addr),
        .mem_b_din    (est_even_b_din),
        .busy         (estimate_rmw_busy[0])
    );

    estimate_rmw u_estimate_rmw1 (
        .clk          (clk_est1),
        .rst_n        (core_rst_n),
        .term_valid   (term1_valid),
        .term_first   (term1_first),
        .term_pair    (term1_pair),
        .term_value   (term1_value),
        .err_valid    (err_valid[1]),
        .err_pair     (err1_pair),
        .err_power    (err1_power),
        .est_rd       (pass_est_rd[1]),
        .est_addr     (pass_est_addr),
        .est_clr      (pass_est_clr[1]),
        .est_clr_addr (pass_est_clr_addr),
        .pass_busy    (pass_active),
        .host_req     (est_req[1]),
        .host_addr    (host_addr),
        .host_grant   (est_grant[1]),
        .host_rdata   (est_rdata1),
        .host_rvalid  (est_rvalid[1]),
        .mem_a_men    (est_odd_a_men),
        .mem_a_addr   (est_odd_a_addr),
        .mem_a_dout   (est_odd_a_dout),
        .mem_b_men    (est_odd_b_men),
        .mem_b_addr   (est_odd_b_addr),
        .mem_b_din    (est_odd_b_din),
        .busy         (estimate_rmw_busy[1])
    );

    coefficient_pass u_coefficient_pass (
        .clk          (clk_pass),
        .rst_n        (core_rst_n),
        .start        (pass_start),
        .ref_log2     (ref_log2),
        .class1_first (class1_first),
        .class1_last  (class1_last),
        .est_rd       (pass_est_rd),
        .est_addr     (pass_est_addr),
        .est_dout0    (est_even_a_dout),
        .est_dout1    (est_odd_a_dout),
        .est_clr      (pass_est_clr),
        .est_clr_addr (pass_est_clr_addr),
        .coef_wr      (pass_coef_wr),
        .coef_addr    (pass_coef_addr),
        .coef_data    (pass_coef_data),
        .busy         (pass_busy),
        .done         (pass_done)
    );

    // ========================================================================
    // Phase tracking
    // ========================================================================

    tracker u_tracker (
        .clk          (clk_tracker),
        .rst_n        (core_rst_n),
        .burst_start  (pass_start),
        .symbol_start (symbol_start),
        .pilot0_valid (pilot_valid[0]),
        .pilot0_last  (pilot_last[0]),
        .pilot0_d_i   (pilot0_d_i),
        .pilot0_d_q   (pilot0_d_q),
        .pilot0_ref   (pilot0_ref),
        .pilot1_valid (pilot_valid[1]),
        .pilot1_last  (pilot_last[1]),
        .pilot1_d_i   (pilot1_d_i),
        .pilot1_d_q   (pilot1_d_q),
        .pilot1_ref   (pilot1_ref),
        .phase        (phase),
        .phasor_c     (phasor_c),
        .phasor_s     (phasor_s),
        .update_done  (update_done),
        .busy         (tracker_busy)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    lane #(
        .SLOT (0)
    ) u_lane0 (
        .clk           (clk_lane0),
        .rst_n         (core_rst_n),
        .in_valid      (lane_valid[0]),
        .in_pilot      (beat_pilot),
        .in_last_pilot (beat_last_pilot),
        .in_pair       (beat_pair),
        .in_i          (beat_data[11:0]),
        .in_q          (beat_data[23:12]),
        .in_ref        (beat_ref[1:0]),
        .in_used       (beat_used[0]),
        .in_end        (symbol_end),
        .in_abort      (symbol_abort),
        .mod0          (mod0),
        .mod1          (mod1),
        .phasor_c      (phasor_c),
        .phasor_s      (phasor_s),
        .coef_men      (coef_even_men),
        .coef_wen      (coef_even_wen),
        .coef_addr     (coef_even_addr),
        .coef_din      (coef_even_din),
        .coef_dout     (coef_even_dout),
        .pass_wr       (pass_coef_wr[0]),
        .pass_addr     (pass_coef_addr),
        .pass_data     (pass_coef_data),
        .pass_busy     (pass_active),
        .host_req      (coef_req[0]),
        .host_addr     (host_addr),
        .host_grant    (coef_grant[0]),
        .host_rdata    (coef_rdata0),
        .host_rvalid   (coef_rvalid[0]),
        .pilot_valid   (pilot_valid[0]),
        .pilot_last    (pilot_last[0]),
        .pilot_d_i     (pilot0_d_i),
        .pilot_d_q     (pilot0_d_q),
        .pilot_ref     (pilot0_ref),
        .pix_valid     (pix_valid[0]),
        .pix_class     (pix_class[0]),
        .pix_d_i       (pix0_d_i),
        .pix_d_q       (pix0_d_q),
        .err_valid     (err_valid[0]),
        .err_pair      (err0_pair),
        .err_power     (err0_power),
        .err_end       (err_end),
        .err_abort     (err_abort),
        .busy          (lane_busy[0])
    );

    // The record takes the symbol markers from lane 0 alone
    lane #(
        .SLOT (1)
    ) u_lane1 (
        .clk           (clk_lane1),
        .rst_n         (core_rst_n),
        .in_valid      (lane_valid[1]),
        .in_pilot      (beat_pilot),
        .in_last_pilot (beat_last_pilot),
        .in_pair       (beat_pair),
        .in_i          (beat_data[35:24]),
        .in_q          (beat_data[47:36]),
        .in_ref        (beat_ref[3:2]),
        .in_used       (beat_used[1]),
        .in_end        (1'b0),
        .in_abort      (1'b0),
        .mod0          (mod0),
        .mod1          (mod1),
        .phasor_c      (phasor_c),
        .phasor_s      (phasor_s),
        .coef_men      (coef_odd_men),
        .coef_wen      (coef_odd_wen),
        .coef_addr     (coef_odd_addr),
        .coef_din      (coef_odd_din),
        .coef_dout     (coef_odd_dout),
        .pass_wr       (pass_coef_wr[1]),
        .pass_addr     (pass_coef_addr),
        .pass_data     (pass_coef_data),
        .pass_busy     (pass_active),
        .host_req      (coef_req[1]),
        .host_addr     (host_addr),
        .host_grant    (coef_grant[1]),
        .host_rdata    (coef_rdata1),
        .host_rvalid   (coef_rvalid[1]),
        .pilot_valid   (pilot_valid[1]),
        .pilot_last    (pilot_last[1]),
        .pilot_d_i     (pilot1_d_i),
        .pilot_d_q     (pilot1_d_q),
        .pilot_ref     (pilot1_ref),
        .pix_valid     (pix_valid[1]),
        .pix_class     (pix_class[1]),
        .pix_d_i       (pix1_d_i),
        .pix_d_q       (pix1_d_q),
        .err_valid     (err_valid[1]),
        .err_pair      (err1_pair),
        .err_power     (err1_power),
        /* verilator lint_off PINCONNECTEMPTY */
        .err_end       (),
        .err_abort     (),
        /* verilator lint_on PINCONNECTEMPTY */
        .busy          (lane_busy[1])
    );

    // ========================================================================
    // Rasters
    // ========================================================================

    raster u_raster0 (
        .clk          (clk_raster0),
        .rst_n        (core_rst_n),
        .pix_valid    (pix_valid[0]),
        .pix_class    (pix_class[0]),
        .pix_d_i      (pix0_d_i),
        .pix_d_q      (pix0_d_q),
        .window_i     (window_i),
        .window_q     (window_q),
        .step         (step),
        .clear_start  (clear_start),
        .clear_done   (clear_done[0]),
        .host_req     (hist_req[0]),
        .host_class   (host_class),
        .host_addr    (host_addr),
        .host_grant   (hist_grant[0]),
        .host_rdata   (hist_rdata0),
        .host_rvalid  (hist_rvalid[0]),
        .hist0_a_men  (hist_l0_c0_a_men),
        .hist0_a_addr (hist_l0_c0_a_addr),
        .hist0_a_dout (hist_l0_c0_a_dout),
        .hist0_b_men  (hist_l0_c0_b_men),
        .hist0_b_addr (hist_l0_c0_b_addr),
        .hist0_b_din  (hist_l0_c0_b_din),
        .hist1_a_men  (hist_l0_c1_a_men),
        .hist1_a_addr (hist_l0_c1_a_addr),
        .hist1_a_dout (hist_l0_c1_a_dout),
        .hist1_b_men  (hist_l0_c1_b_men),
        .hist1_b_addr (hist_l0_c1_b_addr),
        .hist1_b_din  (hist_l0_c1_b_din),
        .busy         (raster_busy[0])
    );

    raster u_raster1 (
        .clk          (clk_raster1),
        .rst_n        (core_rst_n),
        .pix_valid    (pix_valid[1]),
        .pix_class    (pix_class[1]),
        .pix_d_i      (pix1_d_i),
        .pix_d_q      (pix1_d_q),
        .window_i     (window_i),
        .window_q     (window_q),
        .step         (step),
        .clear_start  (clear_start),
        .clear_done   (clear_done[1]),
        .host_req     (hist_req[1]),
        .host_class   (host_class),
        .host_addr    (host_addr),
        .host_grant   (hist_grant[1]),
        .host_rdata   (hist_rdata1),
        .host_rvalid  (hist_rvalid[1]),
        .hist0_a_men  (hist_l1_c0_a_men),
        .hist0_a_addr (hist_l1_c0_a_addr),
        .hist0_a_dout (hist_l1_c0_a_dout),
        .hist0_b_men  (hist_l1_c0_b_men),
        .hist0_b_addr (hist_l1_c0_b_addr),
        .hist0_b_din  (hist_l1_c0_b_din),
        .hist1_a_men  (hist_l1_c1_a_men),
        .hist1_a_addr (hist_l1_c1_a_addr),
        .hist1_a_dout (hist_l1_c1_a_dout),
        .hist1_b_men  (hist_l1_c1_b_men),
        .hist1_b_addr (hist_l1_c1_b_addr),
        .hist1_b_din  (hist_l1_c1_b_din),
        .busy         (raster_busy[1])
    );

    // ========================================================================
    // Records
    // ========================================================================

    record u_record (
        .clk           (clk_record),
        .rst_n         (core_rst_n),
        .symbol_start  (symbol_start),
        .burst_start   (term0_valid & term0_first),
        .err0_valid    (err_valid[0]),
        .err0_power    (err0_power),
        .err1_valid    (err_valid[1]),
        .err1_power    (err1_power),
        .err_end       (err_end),
        .err_abort     (err_abort),
        .phase         (phase),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .credit        (credit),
        .push          (record_push),
        .symbols       (symbols),
        .busy          (record_busy)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    sram_2p est_even (
        .clk     (clk_est_even),
        .scan_en (scan_en),
        .a_men   (est_even_a_men),
        .a_addr  (est_even_a_addr),
        .a_dout  (est_even_a_dout),
        .b_men   (est_even_b_men),
        .b_addr  (est_even_b_addr),
        .b_din   (est_even_b_din)
    );

    sram_2p est_odd (
        .clk     (clk_est_odd),
        .scan_en (scan_en),
        .a_men   (est_odd_a_men),
        .a_addr  (est_odd_a_addr),
        .a_dout  (est_odd_a_dout),
        .b_men   (est_odd_b_men),
        .b_addr  (est_odd_b_addr),
        .b_din   (est_odd_b_din)
    );

    sram_1p coef_even (
        .clk     (clk_coef_even),
        .scan_en (scan_en),
        .men     (coef_even_men),
        .wen     (coef_even_wen),
        .addr    (coef_even_addr),
        .din     (coef_even_din),
        .dout    (coef_even_dout)
    );

    sram_1p coef_odd (
        .clk     (clk_coef_odd),
        .scan_en (scan_en),
        .men     (coef_odd_men),
        .wen     (coef_odd_wen),
        .addr    (coef_odd_addr),
        .din     (coef_odd_din),
        .dout    (coef_odd_dout)
    );

    sram_2p hist_l0_c0 (
        .clk     (clk_hist_l0_c0),
        .scan_en (scan_en),
        .a_men   (hist_l0_c0_a_men),
        .a_addr  (hist_l0_c0_a_addr),
        .a_dout  (hist_l0_c0_a_dout),
        .b_men   (hist_l0_c0_b_men),
        .b_addr  (hist_l0_c0_b_addr),
        .b_din   (hist_l0_c0_b_din)
    );

    sram_2p hist_l0_c1 (
        .clk     (clk_hist_l0_c1),
        .scan_en (scan_en),
        .a_men   (hist_l0_c1_a_men),
        .a_addr  (hist_l0_c1_a_addr),
        .a_dout  (hist_l0_c1_a_dout),
        .b_men   (hist_l0_c1_b_men),
        .b_addr  (hist_l0_c1_b_addr),
        .b_din   (hist_l0_c1_b_din)
    );

    sram_2p hist_l1_c0 (
        .clk     (clk_hist_l1_c0),
        .scan_en (scan_en),
        .a_men   (hist_l1_c0_a_men),
        .a_addr  (hist_l1_c0_a_addr),
        .a_dout  (hist_l1_c0_a_dout),
        .b_men   (hist_l1_c0_b_men),
        .b_addr  (hist_l1_c0_b_addr),
        .b_din   (hist_l1_c0_b_din)
    );

    sram_2p hist_l1_c1 (
        .clk     (clk_hist_l1_c1),
        .scan_en (scan_en),
        .a_men   (hist_l1_c1_a_men),
        .a_addr  (hist_l1_c1_a_addr),
        .a_dout  (hist_l1_c1_a_dout),
        .b_men   (hist_l1_c1_b_men),
        .b_addr  (hist_l1_c1_b_addr),
        .b_din   (hist_l1_c1_b_din)
    );

endmodule
