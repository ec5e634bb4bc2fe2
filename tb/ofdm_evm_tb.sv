// =============================================================================
// ofdm_evm_tb.sv
// Self-checking top-level testbench of ofdm_evm
// =============================================================================

module ofdm_evm_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h000C;
  localparam logic [15:0] COMMAND_ADDRESS    = 16'h0010;
  localparam logic [15:0] PILOTS_ADDRESS     = 16'h0014;
  localparam logic [15:0] MODULATION_ADDRESS = 16'h0018;
  localparam logic [15:0] CLASS1_ADDRESS     = 16'h001C;
  localparam logic [15:0] WINDOW_I_ADDRESS   = 16'h0020;
  localparam logic [15:0] WINDOW_Q_ADDRESS   = 16'h0024;
  localparam logic [15:0] STEP_ADDRESS       = 16'h0028;
  localparam logic [15:0] SYMBOLS_ADDRESS    = 16'h002C;
  localparam logic [15:0] UNMAPPED_ADDRESS   = 16'h0040;
  localparam logic [15:0] GAP_ADDRESS        = 16'h6000;
  localparam logic [15:0] ERROR_SUM_BASE     = 16'h4000;
  localparam logic [15:0] COEFFICIENT_BASE   = 16'h5000;
  localparam logic [15:0] HISTOGRAM0_BASE    = 16'h8000;
  localparam logic [15:0] HISTOGRAM1_BASE    = 16'h9000;

  localparam logic [31:0] ID_VALUE         = 32'h0E5A_0001;
  localparam logic [31:0] CLASS1_RESET     = 32'h0000_03FF;
  localparam logic [31:0] WINDOW_RESET     = 32'h0000_3000;
  localparam logic [31:0] STEP_RESET       = 32'h0000_0008;

  localparam int BURST_END_BIT   = 1;
  localparam int REFS_SHORT_BIT  = 2;
  localparam int CLEAR_DONE_BIT  = 5;
  localparam int READY_BIT       = 6;
  localparam int CORE_READY_BIT  = 8;
  localparam int CLEARING_BIT    = 10;
  localparam logic [31:0] EVENT_BITS = 32'h0000_007F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam int PASS_LIMIT   = 1100;
  // TREADY low cycles of every coefficient pass (specification, section 4.4)
  localparam int PASS_CYCLES  = 1050;
  localparam int CLEAR_CYCLES = 512;
  localparam int PILOT_GAP    = 40;
  localparam int FIFO_RECORDS = 4;
  localparam int HOST_TIMEOUT = 4000;
  localparam int READ_LIMIT   = 1700;
  // a read waits for the data symbol's last bin (interface datasheet, section 3.1), then its path
  localparam int SYMBOL_WAIT  = 520;
  localparam int READ_PATH    = 16;
  localparam int SUBCARRIERS  = 1024;
  localparam int PIXELS       = 1024;
  localparam int MAX_BEATS    = 1 << 17;
  localparam int MAX_RECORDS  = 4096;
  localparam int MAX_WRITES   = 64;
  localparam int MAX_SYMBOLS  = 4096;
  localparam int SHOWN        = 6;

  // beat word {idle[15:0], 3'b000, tlast, tuser[15:0], tdata[47:0]}
  localparam int TUSER_REFERENCE = 48 + 9;
  localparam int TUSER_PILOT     = 48 + 10;
  localparam int TLAST_BIT       = 64;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns = 8.333;
  real  high_ns   = 4.166;
  real  low_ns    = 4.167;
  logic clk       = 1'b0;
  logic aclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic aresetn   = 1'b0;
  logic test_mode = 1'b0;

  // aclk toggles in the same step as each rising clk edge, so both edges coincide
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;

    forever begin
      #(low_ns);
      clk  = 1'b1;
      aclk = !aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [47:0] s_axis_tdata   = '0;
  logic [15:0] s_axis_tuser   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tlast   = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready  = 1'b0;
  logic [15:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [15:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  wire         irq;
  wire  [7:0]  scan_out;

  ofdm_evm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name      = "";
  int    error_count    = 0;
  int    stall_errors   = 0;
  longint watchdog_limit = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not shown");
    end
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [31:0] case_meta         [0:7];
  logic [47:0] case_config       [0:MAX_WRITES-1];
  logic [83:0] case_stim         [0:MAX_BEATS-1];
  logic [63:0] case_records      [0:MAX_RECORDS-1];
  logic [31:0] case_coefficients [0:SUBCARRIERS-1];
  logic [31:0] case_error_sums   [0:SUBCARRIERS-1];
  logic [31:0] case_histogram0   [0:PIXELS-1];
  logic [31:0] case_histogram1   [0:PIXELS-1];

  int          case_beats        = 0;
  int          case_record_count = 0;
  int          case_writes       = 0;
  logic [31:0] case_flags        = '0;
  int          case_used_bins    = 0;
  int          case_seed         = 0;
  logic [31:0] case_status       = '0;
  logic [31:0] case_control      = '0;
  int          case_references   = 1;
  int          case_pilots       = 0;
  int          case_symbols      = 0;
  int          symbol_first      [0:MAX_SYMBOLS-1];
  int          symbol_last       [0:MAX_SYMBOLS-1];
  bit          symbol_reference  [0:MAX_SYMBOLS-1];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    foreach (case_meta[index]) case_meta[index] = '0;
    if (!file_exists({folder, "meta.hex"})) begin
      fail($sformatf("case %s is missing", name));
      finish_run();
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    case_beats        = case_meta[0];
    case_record_count = case_meta[1];
    case_writes       = case_meta[2];
    case_flags        = case_meta[3];
    case_used_bins    = case_meta[4];
    case_seed         = case_meta[5];
    case_status       = case_meta[6] & 32'h3F;
    if (case_beats > MAX_BEATS || case_record_count > MAX_RECORDS || case_writes > MAX_WRITES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end

    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "stim.hex"}, case_stim);
    if (case_record_count > 0) begin
      $readmemh({folder, "records.hex"}, case_records);
    end
    if (case_flags[0]) begin
      $readmemh({folder, "coef.hex"}, case_coefficients);
    end
    if (case_flags[1]) begin
      $readmemh({folder, "errsum.hex"}, case_error_sums);
    end
    if (case_flags[2]) begin
      $readmemh({folder, "hist0.hex"}, case_histogram0);
      $readmemh({folder, "hist1.hex"}, case_histogram1);
    end

    // burst settings
    case_control = '0;
    case_pilots  = 0;
    for (int index = 0; index < case_writes; index++) begin
      if (case_config[index][47:32] == CONTROL_ADDRESS) begin
        case_control = case_config[index][31:0];
      end
      if (case_config[index][47:32] == PILOTS_ADDRESS) begin
        case_pilots = (case_config[index][4:0] > 16) ? 16 : int'(case_config[index][4:0]);
      end
    end
    case (case_control[2:1])
      2'd0:    case_references = 1;
      2'd1:    case_references = 2;
      default: case_references = 4;
    endcase

    // symbol table
    case_symbols = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (beat == 0 || case_stim[beat - 1][TLAST_BIT]) begin
        symbol_first[case_symbols]     = beat;
        symbol_reference[case_symbols] = case_stim[beat][TUSER_REFERENCE];
        case_symbols++;
      end
      symbol_last[case_symbols - 1] = beat;
    end

    note($sformatf("case %s: %0d beats, %0d symbols, %0d records, N %0d, P %0d", name, case_beats,
                   case_symbols, case_record_count, case_references, case_pilots));
  endtask

  function automatic int first_data_beat(input int symbol);
    for (int beat = symbol_first[symbol]; beat <= symbol_last[symbol]; beat++) begin
      if (!case_stim[beat][TUSER_PILOT]) begin
        return beat;
      end
    end
    return symbol_last[symbol];
  endfunction

  function automatic int last_data_symbol();
    for (int symbol = case_symbols - 1; symbol >= 0; symbol--) begin
      if (!symbol_reference[symbol]) begin
        return symbol;
      end
    end
    return case_symbols - 1;
  endfunction

  function automatic int first_data_symbol();
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      if (!symbol_reference[symbol]) begin
        return symbol;
      end
    end
    return 0;
  endfunction

  function automatic longint stream_cycles(input int first, input int last);
    longint cycles;
    cycles = 0;
    for (int beat = first; beat <= last; beat++) begin
      cycles += 1 + case_stim[beat][83:68];
      if (case_stim[beat][TLAST_BIT] && case_stim[beat][TUSER_REFERENCE]) begin
        cycles += PASS_LIMIT;
      end
    end
    return cycles;
  endfunction

  // ===========================================================================
  // Cycle count, watchdog and reset windows
  // ===========================================================================

  longint cycle               = 0;
  longint core_reset_fall     = -1;
  longint core_reset_rise     = -1;
  bit     core_reset_watch    = 0;

  always @(posedge clk) begin
    cycle++;

    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

    // stream ports quiet in core reset and in the clear after it
    if (core_reset_watch && core_reset_fall >= 0 && cycle >= core_reset_fall + 8) begin
      if (!rst_n || cycle <= core_reset_rise + CLEAR_CYCLES - 2) begin
        if (s_axis_tready) begin
          fail($sformatf("s_axis_tready high %0d cycles after core reset release, before the clear ended",
                         rst_n ? cycle - core_reset_rise : 0));
          core_reset_watch = 0;
        end
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high during core reset or the clear after it");
          core_reset_watch = 0;
        end
      end
    end
  end

  // ===========================================================================
  // Bin stream source
  // ===========================================================================

  logic [83:0] source_queue [$];
  logic [83:0] source_beat          = '0;
  bit          source_holding       = 0;
  int          source_idle_left     = 0;
  int          source_beat_idle     = 0;
  bit          source_fire          = 0;
  bit          source_flush         = 0;
  bit          source_at_start      = 1;
  bit          source_after_pilot   = 0;
  int          source_symbol_pilots = 0;
  int          gap_beats            = 0;
  longint      source_accepted      = 0;
  int          data_symbol_starts   = 0;
  int          data_symbol_ends     = 0;
  longint      source_stalled       = 0;

  bit          stall_checks         = 0;
  bit          stall_resume         = 0;
  bit          pass_checks          = 0;
  bit          run_watch            = 0;
  bit          run_after_reference  = 0;
  int          run_low              = 0;
  int          run_delay            = 0;
  int          run_result           = 0;
  int          run_results          = 0;
  int          pass_longest         = 0;
  int          pass_count           = 0;

  bit          throughput_on        = 0;
  longint      offered_cycles       = 0;
  longint      accepted_bins        = 0;

  // drive on the falling edge, so the design samples stable inputs
  always @(negedge clk) begin
    if (source_flush) begin
      source_queue.delete();
      source_holding  = 0;
      s_axis_tvalid   = 1'b0;
      source_flush    = 0;
      source_at_start = 1;
      source_after_pilot = 0;
      source_symbol_pilots = 0;
    end

    if (source_fire) begin
      s_axis_tvalid  = 1'b0;
      source_holding = 0;
    end

    if (!source_holding && source_queue.size() != 0) begin
      source_beat      = source_queue.pop_front();
      source_holding   = 1;
      source_idle_left = int'(source_beat[83:68]);
      source_beat_idle = source_idle_left;
    end

    if (source_holding && !s_axis_tvalid) begin
      if (source_idle_left == 0) begin
        s_axis_tdata  = source_beat[47:0];
        s_axis_tuser  = source_beat[63:48];
        s_axis_tlast  = source_beat[TLAST_BIT];
        s_axis_tvalid = 1'b1;
      end else begin
        source_idle_left--;
      end
    end
  end

  // sample on the rising edge
  always @(posedge clk) begin
    source_fire = s_axis_tvalid && s_axis_tready;

    // inside a symbol TREADY may only wait for the phasor, after the Pth pilot and a short gap
    if (stall_checks && s_axis_tvalid && !s_axis_tready && !source_at_start) begin
      if (!(source_after_pilot && case_pilots > 0 && source_symbol_pilots >= case_pilots)) begin
        stall_errors++;
        if (stall_errors <= 3) begin
          fail($sformatf("TREADY low inside a symbol (pair %0d, tuser %h)", s_axis_tuser[8:0], s_axis_tuser));
        end
      end else if (source_beat_idle >= PILOT_GAP) begin
        stall_errors++;
        if (stall_errors <= 3) begin
          fail($sformatf("first beat after a %0d-cycle pilot gap not accepted when first offered (tuser %h)",
                         source_beat_idle, s_axis_tuser));
        end
      end
    end

    if (s_axis_tvalid && !s_axis_tready) begin
      source_stalled++;
    end else begin
      source_stalled = 0;
    end

    // throughput over the used data beats
    if (throughput_on && s_axis_tvalid && !s_axis_tuser[9] && !s_axis_tuser[10]
        && (s_axis_tuser[12] || s_axis_tuser[14])) begin
      offered_cycles++;
      if (s_axis_tready) begin
        accepted_bins += s_axis_tuser[12] + s_axis_tuser[14];
      end
    end

    // TREADY low run after each TLAST; after a reference it bounds the coefficient pass
    if (run_watch) begin
      if (!s_axis_tready) begin
        run_low++;
      end
      if (s_axis_tready && run_low > 0) begin
        run_watch = 0;
        run_result = run_low;
        run_results++;
        if (run_after_reference && run_low > 100) begin
          pass_count++;
          if (pass_checks && run_low != PASS_CYCLES) begin
            fail($sformatf("TREADY low %0d cycles after a reference symbol, not %0d",
                           run_low, PASS_CYCLES));
          end
          if (run_low > pass_longest) begin
            pass_longest = run_low;
          end
        end
      end else if (run_low == 0) begin
        run_delay++;
        if (run_delay > 4) begin
          run_watch = 0;
          run_result = 0;
          run_results++;
        end
      end
      if (run_watch && run_after_reference && pass_checks && run_low == PASS_LIMIT + 1) begin
        fail($sformatf("TREADY low over %0d cycles after a reference symbol", PASS_LIMIT));
      end
    end

    if (source_fire) begin
      if (source_after_pilot && !s_axis_tuser[10] && source_beat_idle == PILOT_GAP) begin
        gap_beats++;
      end
      if (source_at_start && !s_axis_tuser[9]) begin
        data_symbol_starts++;
      end
      if (s_axis_tlast && !s_axis_tuser[9]) begin
        data_symbol_ends++;
      end
      if (s_axis_tlast) begin
        run_watch           = 1;
        run_after_reference = s_axis_tuser[9];
        run_low             = 0;
        run_delay           = 0;
      end
      source_at_start    = s_axis_tlast;
      source_after_pilot = s_axis_tuser[10] && !s_axis_tlast;
      if (s_axis_tlast) begin
        source_symbol_pilots = 0;
      end else if (s_axis_tuser[10]) begin
        source_symbol_pilots++;
      end
      source_accepted++;
      if (stall_resume) begin
        stall_checks = 1;
        stall_resume = 0;
      end
    end
  end

  task automatic push_beats(input int first, input int last);
    for (int beat = first; beat <= last; beat++) begin
      source_queue.push_back(case_stim[beat]);
    end
  endtask

  task automatic push_case();
    push_beats(0, case_beats - 1);
  endtask

  // pilot gaps shorter than 40 cycles change no result
  task automatic push_case_short_gaps();
    for (int beat = 0; beat < case_beats; beat++) begin
      logic [83:0] word;
      word = case_stim[beat];
      if (beat > 0 && case_stim[beat - 1][TUSER_PILOT] && !word[TUSER_PILOT]) begin
        word[83:68] = 16'($urandom_range(0, PILOT_GAP - 1));
      end
      source_queue.push_back(word);
    end
  endtask

  task automatic wait_accepted(input longint count, input longint limit, input string what);
    longint waited;
    waited = 0;
    while (source_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out waiting for %s (%0d of %0d beats accepted)", what, source_accepted, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_stream(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (source_queue.size() != 0 || source_holding) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: %s not accepted, %0d beats left, TREADY %0d", what,
                       source_queue.size() + source_holding, s_axis_tready));
        finish_run();
      end
    end
  endtask

  // ===========================================================================
  // Record sink
  // ===========================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_HOLD   = 1;
  localparam int SINK_RANDOM = 2;

  logic [63:0] expected_records [$];
  int          sink_mode        = SINK_READY;
  int          sink_percent     = 100;
  bit          record_checks    = 0;
  bit          sink_was_waiting = 0;
  logic [63:0] sink_waiting_data = '0;
  int          records_received = 0;
  int          record_errors    = 0;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_HOLD:   m_axis_tready = 1'b0;
      SINK_RANDOM: m_axis_tready = ($urandom_range(0, 99) < sink_percent);
      default:     m_axis_tready = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (record_checks) begin
      if (sink_was_waiting && (!m_axis_tvalid || m_axis_tdata != sink_waiting_data)) begin
        fail("record withdrawn or changed before m_axis_tready");
      end

      if (m_axis_tvalid && m_axis_tready) begin
        records_received++;
        if (expected_records.size() == 0) begin
          record_errors++;
          fail($sformatf("unexpected record %h", m_axis_tdata));
        end else begin
          logic [63:0] expected;
          expected = expected_records.pop_front();
          if (m_axis_tdata != expected) begin
            record_errors++;
            if (record_errors <= SHOWN) begin
              fail($sformatf("record mismatch: got %h expected %h (index %0d, phase %0d, error sum %0d)",
                             m_axis_tdata, expected, expected[63:48], expected[47:32], expected[31:0]));
            end
          end
        end
      end
    end
    sink_was_waiting  = record_checks && m_axis_tvalid && !m_axis_tready;
    sink_waiting_data = m_axis_tdata;
  end

  task automatic push_records();
    for (int index = 0; index < case_record_count; index++) begin
      expected_records.push_back(case_records[index]);
    end
  endtask

  task automatic wait_records(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (expected_records.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d records of %s missing", expected_records.size(), what));
        expected_records.delete();
        return;
      end
    end
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  bit          read_claimed      = 0;
  bit          read_request      = 0;
  bit          read_immediate    = 0;
  logic [15:0] read_address      = '0;
  logic [31:0] read_data         = '0;
  logic [1:0]  read_response     = NO_RESPONSE;
  bit          write_claimed     = 0;
  bit          write_request     = 0;
  logic [15:0] write_address     = '0;
  logic [31:0] write_data        = '0;
  logic [1:0]  write_response    = NO_RESPONSE;
  bit          read_outstanding  = 0;
  bit          write_outstanding = 0;
  bit          host_abort        = 0;
  bit          host_checks       = 0;
  bit          host_backpressure = 0;
  bit          write_skew        = 0;
  int          write_count       = 0;
  int          read_longest      = 0;

  // read channel server; callers post one request at a time. Each wait on a flag also
  // wakes at the next falling edge, because Verilator can miss a flag's change.
  initial begin
    forever begin
      int waited;
      int delay;
      bit taken;
      bit held;

      while (!read_request) begin
        @(read_request or negedge clk);
      end
      read_data     = '0;
      read_response = NO_RESPONSE;
      if (!read_immediate) begin
        @(negedge clk);
      end

      if (!host_abort) begin
        s_axil_araddr  = read_address;
        s_axil_arvalid = 1'b1;
        waited = 0;
        taken  = 0;
        while (!taken && !host_abort && waited <= HOST_TIMEOUT) begin
          @(posedge aclk);
          taken = s_axil_arready && !host_abort;
          waited++;
        end
        @(negedge clk);
        if (!host_abort) begin
          s_axil_arvalid = 1'b0;
          if (!taken) begin
            fail($sformatf("time-out on the read address channel at %h", read_address));
          end
        end

        // with back-pressure the response must hold still until RREADY
        if (taken && !host_abort) begin
          read_outstanding = 1;
          s_axil_rready    = !host_backpressure;
          delay  = host_backpressure ? $urandom_range(1, 3) : 0;
          held   = 0;
          waited = 0;
          taken  = 0;
          while (!taken && !host_abort && waited <= HOST_TIMEOUT) begin
            @(posedge aclk);
            if (s_axil_rvalid && !host_abort) begin
              if (held && {s_axil_rdata, s_axil_rresp} != {read_data, read_response}) begin
                fail("read response changed while RREADY was low");
              end
              taken         = s_axil_rready;
              held          = 1;
              read_data     = s_axil_rdata;
              read_response = s_axil_rresp;
            end else if (held && !host_abort) begin
              fail("RVALID withdrawn before RREADY");
            end
            waited++;
            if (held && !taken) begin
              @(negedge clk);
              delay--;
              s_axil_rready = (delay <= 0);
            end
          end
          @(negedge clk);
          if (!host_abort) begin
            s_axil_rready    = 1'b0;
            read_outstanding = 0;
            if (!taken) begin
              fail($sformatf("time-out on the read data channel at %h", read_address));
            end
            if (waited > read_longest) begin
              read_longest = waited;
            end

            // a read waits at most for a coefficient pass or a data symbol
            if (taken && waited > READ_LIMIT) begin
              fail($sformatf("read of %h answered after %0d aclk cycles", read_address, waited));
            end
          end
        end
      end
      read_request = 0;
    end
  end

  // write channel server
  initial begin
    forever begin
      int waited;
      int delay;
      bit address_taken;
      bit data_taken;
      bit taken;
      bit held;

      while (!write_request) begin
        @(write_request or negedge clk);
      end
      write_response = NO_RESPONSE;
      @(negedge clk);

      if (!host_abort) begin
        int order;

        // with skew on, writes rotate through together, data first and address first
        order = write_skew ? write_count % 3 : 0;
        write_count++;
        s_axil_awaddr  = write_address;
        s_axil_awvalid = (order != 1);
        s_axil_wdata   = write_data;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = (order != 2);

        // address and data, in either order
        waited        = 0;
        address_taken = 0;
        data_taken    = 0;
        while (!(address_taken && data_taken) && !host_abort && waited <= HOST_TIMEOUT) begin
          @(posedge aclk);
          if (s_axil_awvalid && s_axil_awready) begin
            address_taken = 1;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            data_taken = 1;
          end
          @(negedge clk);
          if (!host_abort) begin
            if (address_taken) begin
              s_axil_awvalid = 1'b0;
            end
            if (data_taken) begin
              s_axil_wvalid = 1'b0;
            end
            if (waited == 2 && order == 1) begin
              s_axil_awvalid = 1'b1;
            end
            if (waited == 2 && order == 2) begin
              s_axil_wvalid = 1'b1;
            end
          end
          waited++;
        end
        if (!host_abort && !(address_taken && data_taken)) begin
          fail($sformatf("time-out on the write address or data channel at %h", write_address));
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
        end

        if (address_taken && data_taken && !host_abort) begin
          write_outstanding = 1;
          s_axil_bready     = !host_backpressure;
          delay  = host_backpressure ? $urandom_range(1, 3) : 0;
          held   = 0;
          waited = 0;
          taken  = 0;
          while (!taken && !host_abort && waited <= HOST_TIMEOUT) begin
            @(posedge aclk);
            if (s_axil_bvalid && !host_abort) begin
              if (held && s_axil_bresp != write_response) begin
                fail("write response changed while BREADY was low");
              end
              taken          = s_axil_bready;
              held           = 1;
              write_response = s_axil_bresp;
            end else if (held && !host_abort) begin
              fail("BVALID withdrawn before BREADY");
            end
            waited++;
            if (held && !taken) begin
              @(negedge clk);
              delay--;
              s_axil_bready = (delay <= 0);
            end
          end
          @(negedge clk);
          if (!host_abort) begin
            s_axil_bready     = 1'b0;
            write_outstanding = 0;
            if (!taken) begin
              fail($sformatf("time-out on the write response channel at %h", write_address));
            end
          end
        end
      end
      write_request = 0;
    end
  end

  task automatic host_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response, input bit immediate = 0);
    while (read_claimed) begin
      @(negedge clk);
    end
    read_claimed   = 1;
    read_address   = address;
    read_immediate = immediate;
    read_request   = 1;
    while (read_request) begin
      @(read_request or negedge clk);
    end
    data         = read_data;
    response     = read_response;
    read_claimed = 0;
  endtask

  task automatic host_write_response(input logic [15:0] address, input logic [31:0] data,
                                     output logic [1:0] response);
    while (write_claimed) begin
      @(negedge clk);
    end
    write_claimed = 1;
    write_address = address;
    write_data    = data;
    write_request = 1;
    while (write_request) begin
      @(write_request or negedge clk);
    end
    response      = write_response;
    write_claimed = 0;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] expected = OKAY);
    logic [1:0] response;
    host_write_response(address, data, response);
    if (!host_abort && response != expected) begin
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic host_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_response, input string what,
                            input bit immediate = 0);
    logic [31:0] data;
    logic [1:0]  response;
    host_read(address, data, response, immediate);
    if (response != expected_response) begin
      fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected_response));
    end else if (data != expected) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    host_read(STATUS_ADDRESS, status, response);
    if (response != OKAY) begin
      fail($sformatf("STATUS read answered %0d", response));
    end
  endtask

  // a read left in flight while the caller goes on
  bit          probe_answered = 0;
  logic [1:0]  probe_response = NO_RESPONSE;
  logic [31:0] probe_data     = '0;

  task automatic start_probe_read(input logic [15:0] address);
    probe_answered = 0;
    probe_response = NO_RESPONSE;
    fork
      begin
        logic [31:0] data;
        logic [1:0]  response;
        host_read(address, data, response);
        probe_data     = data;
        probe_response = response;
        probe_answered = 1;
      end
    join_none
    while (!read_outstanding && !probe_answered) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_probe(input longint limit, input string what);
    longint waited;
    waited = 0;
    while (!probe_answered) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s was never answered", what));
        return;
      end
    end
  endtask

  // responses only to accesses in flight, and only OKAY or SLVERR
  always @(posedge aclk) begin
    if (host_checks && aresetn && !host_abort) begin
      if (s_axil_rvalid && !read_outstanding) begin
        fail("read response without a read in flight");
      end
      if (s_axil_bvalid && !write_outstanding) begin
        fail("write response without a write in flight");
      end
      if (s_axil_rvalid && s_axil_rresp[0]) begin
        fail($sformatf("read response code %0d", s_axil_rresp));
      end
      if (s_axil_bvalid && s_axil_bresp[0]) begin
        fail($sformatf("write response code %0d", s_axil_bresp));
      end
    end
  end

  // ===========================================================================
  // Host sequences
  // ===========================================================================

  task automatic write_config(input bit arm);
    for (int index = 0; index < case_writes; index++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = case_config[index][47:32];
      data    = case_config[index][31:0];
      if (address == CONTROL_ADDRESS && !arm) begin
        data[0] = 1'b0;
      end
      host_write(address, data);
    end
  endtask

  task automatic wait_status_bit(input int bit_index, input bit value, input longint limit,
                                 input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    read_status(status);
    while (status[bit_index] != value) begin
      if (cycle - start > limit) begin
        fail($sformatf("time-out waiting for %s (STATUS %h)", what, status));
        return;
      end
      repeat (8) @(posedge clk);
      read_status(status);
    end
  endtask

  task automatic clear_histograms();
    host_write(STATUS_ADDRESS, 32'h1 << CLEAR_DONE_BIT);
    host_write(COMMAND_ADDRESS, 32'h1);
    wait_status_bit(CLEAR_DONE_BIT, 1, 4 * CLEAR_CYCLES + PASS_LIMIT, "CLEAR_DONE");
    wait_status_bit(CLEARING_BIT, 0, 1000, "CLEARING low");
    host_write(STATUS_ADDRESS, 32'h1 << CLEAR_DONE_BIT);
  endtask

  task automatic check_irq();
    logic [31:0] enable;
    logic [31:0] status;
    logic [1:0]  response;
    host_read(IRQ_ENABLE_ADDRESS, enable, response);
    read_status(status);
    @(posedge aclk);
    if (irq != |(status[6:0] & enable[6:0])) begin
      fail($sformatf("irq %0d with STATUS %h and IRQ_ENABLE %h", irq, status, enable));
    end
  endtask

  task automatic check_status(input logic [31:0] extra, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    read_status(status);
    expected = case_status | extra;
    if (status[5:0] != expected[5:0]) begin
      fail($sformatf("%s: STATUS[5:0] %h, expected %h", what, status[5:0], expected[5:0]));
    end
    if (!status[CORE_READY_BIT]) begin
      fail($sformatf("%s: CORE_READY low after the stream", what));
    end
  endtask

  task automatic check_symbols_register();
    logic [31:0] expected;
    if (case_record_count == 0) begin
      return;
    end
    expected = {16'h0, case_records[case_record_count - 1][63:48]} + 1;
    host_check(SYMBOLS_ADDRESS, expected, OKAY, "SYMBOLS after the stream");
  endtask

  // ===========================================================================
  // Memory comparison
  // ===========================================================================

  task automatic compare_word(input logic [15:0] address, input logic [31:0] expected,
                              input string what, input int index, inout int mismatches);
    logic [31:0] data;
    logic [1:0]  response;
    host_read(address, data, response);
    if (response != OKAY || data != expected) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("mismatch %s %0d: read %h (response %0d), expected %h", what, index, data, response, expected);
      end
    end
  endtask

  bit    memory_request = 0;
  int    memory_stride  = 1;
  string memory_what    = "";

  // stride 1 reads every word; otherwise one word in stride plus the busiest pixels
  initial begin
    forever begin
      int          stride;
      string       what;
      int          offset;
      int          mismatches;
      int          reads;
      logic [31:0] busiest;

      while (!memory_request) begin
        @(memory_request or negedge clk);
      end
      stride = memory_stride;
      what   = memory_what;
      offset = case_seed % stride;
      reads  = 0;

      if (case_flags[0]) begin
        mismatches = 0;
        for (int n = 0; n < SUBCARRIERS; n++) begin
          if (n % stride == offset) begin
            compare_word(COEFFICIENT_BASE + 16'(4 * n), case_coefficients[n], "coefficient", n, mismatches);
            reads++;
          end
        end
        if (mismatches != 0) begin
          fail($sformatf("%s: %0d coefficient words differ", what, mismatches));
        end
      end

      if (case_flags[1]) begin
        mismatches = 0;
        for (int n = 0; n < SUBCARRIERS; n++) begin
          if (n % stride == offset) begin
            compare_word(ERROR_SUM_BASE + 16'(4 * n), case_error_sums[n], "error sum", n, mismatches);
            reads++;
          end
        end
        if (mismatches != 0) begin
          fail($sformatf("%s: %0d error sums differ", what, mismatches));
        end
      end

      if (case_flags[2]) begin
        busiest = 0;
        for (int p = 0; p < PIXELS; p++) begin
          if (case_histogram0[p] > busiest) busiest = case_histogram0[p];
          if (case_histogram1[p] > busiest) busiest = case_histogram1[p];
        end
        mismatches = 0;
        for (int p = 0; p < PIXELS; p++) begin
          if (p % stride == offset || 4 * case_histogram0[p] > busiest) begin
            compare_word(HISTOGRAM0_BASE + 16'(4 * p), case_histogram0[p], "class 0 pixel", p, mismatches);
            reads++;
          end
          if (p % stride == offset || 4 * case_histogram1[p] > busiest) begin
            compare_word(HISTOGRAM1_BASE + 16'(4 * p), case_histogram1[p], "class 1 pixel", p, mismatches);
            reads++;
          end
        end
        if (mismatches != 0) begin
          fail($sformatf("%s: %0d pixel counts differ", what, mismatches));
        end
      end

      note($sformatf("%s: %0d memory words read", what, reads));
      memory_request = 0;
    end
  end

  task automatic check_memories(input int stride, input string what);
    memory_stride  = stride;
    memory_what    = what;
    memory_request = 1;
    while (memory_request) begin
      @(memory_request or negedge clk);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_on_reset();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    core_reset_fall  = 0;
    core_reset_watch = 1;
    repeat (24) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    core_reset_rise = cycle;

    // first access after release
    host_check(ID_ADDRESS, ID_VALUE, OKAY, "ID after power-on reset", 1);
    host_checks = 1;
    wait_status_bit(CORE_READY_BIT, 1, 4 * CLEAR_CYCLES, "CORE_READY after power-on reset");
    wait_status_bit(READY_BIT, 1, 200, "READY after power-on reset");
    host_write(STATUS_ADDRESS, EVENT_BITS);
    core_reset_watch = 0;
    stall_checks  = 1;
    pass_checks   = 1;
    record_checks = 1;
  endtask

  task automatic core_reset_assert(input bit flush);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall  = cycle;
    core_reset_rise  = -1;
    core_reset_watch = 1;
    stall_checks     = 0;
    stall_resume     = 0;
    pass_checks      = 0;
    run_watch        = 0;
    if (flush) begin
      source_flush = 1;
    end

    // records in the FIFO are lost
    repeat (4) @(negedge clk);
    record_checks = 0;
    expected_records.delete();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_reset_rise = cycle;
  endtask

  task automatic core_reset_settled();
    core_reset_watch = 0;
    stall_resume     = 1;
    pass_checks      = 1;
    record_checks    = 1;
  endtask

  task automatic host_reset_assert();
    @(negedge clk);
    aresetn    = 1'b0;
    host_abort = 1;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    read_outstanding  = 0;
    write_outstanding = 0;
  endtask

  task automatic host_reset_release();
    aresetn    = 1'b1;
    host_abort = 0;
  endtask

  // ===========================================================================
  // Case runs
  // ===========================================================================

  task automatic finish_stream(input int first, input int last, input string what);
    longint limit;
    limit = 4 * stream_cycles(first, last) + 20000;
    wait_stream(limit, what);
    wait_records(limit, what);
    repeat (200) @(posedge clk);
    if (expected_records.size() != 0) begin
      fail($sformatf("%s: %0d records missing", what, expected_records.size()));
    end
  endtask

  task automatic check_case(input int stride, input logic [31:0] extra_status, input string what);
    check_status(extra_status, what);
    check_symbols_register();
    check_irq();
    check_memories(stride, what);
  endtask

  // first case of a run, from the power-on state
  task automatic run_case(input string name, input int stride);
    load_case(name);
    write_config(1);
    push_records();
    push_case();
    finish_stream(0, case_beats - 1, name);
    check_case(stride, 0, name);
  endtask

  // re-arm with cleared histograms; the previous burst ends at this case's first symbol
  task automatic start_next_case(input string name);
    host_write(CONTROL_ADDRESS, 32'h0);
    clear_histograms();
    load_case(name);
    write_config(1);
    push_records();
  endtask

  task automatic clear_burst_end_after(input longint base);
    wait_accepted(base + 1, 100000, "the first beat of the next case");
    repeat (32) @(posedge clk);
    host_write(STATUS_ADDRESS, 32'h1 << BURST_END_BIT);
  endtask

  task automatic run_next_case(input string name, input int stride);
    longint base;
    start_next_case(name);
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);
    finish_stream(0, case_beats - 1, name);
    check_case(stride, 0, name);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // sustained workload: throughput, then the armed idle window for power
  task automatic test_workload();
    real mbins;
    watchdog_limit = 400000;
    power_on_reset();
    load_case("workload");
    write_config(1);
    push_records();

    $display("FIGURE workload_start_ns %0.1f", $realtime);
    offered_cycles = 0;
    accepted_bins  = 0;
    throughput_on  = 1;
    push_case();
    wait_stream(4 * stream_cycles(0, case_beats - 1) + 20000, "workload");
    throughput_on = 0;
    wait_records(20000, "workload");
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    mbins = (offered_cycles == 0) ? 0.0 : 1000.0 * real'(accepted_bins) / (real'(offered_cycles) * period_ns);
    note($sformatf("%0d used data bins accepted in %0d offered cycles (case states %0d bins)",
                   accepted_bins, offered_cycles, case_used_bins));
    if (accepted_bins != case_used_bins) begin
      fail($sformatf("workload: %0d used data bins accepted, case states %0d", accepted_bins, case_used_bins));
    end
    $display("FIGURE data_mbins_per_s %0.2f", mbins);

    // armed, no bursts, host quiet, clocks running
    repeat (200) @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (4000) @(posedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    check_case(1, 0, "workload");
  endtask

  // averaging over 1, 2 and 4 references, and data after one of two references
  task automatic test_averaging();
    longint base;
    int     short_data;
    watchdog_limit = 300000;
    power_on_reset();
    run_case("avg1", 4);

    // reference 1 and the first data symbol, then the whole case
    start_next_case("avg2");
    base       = source_accepted;
    short_data = first_data_symbol();
    push_beats(symbol_first[0], symbol_last[0]);
    push_beats(symbol_first[short_data], symbol_last[short_data]);
    push_case();
    clear_burst_end_after(base);
    finish_stream(0, case_beats - 1, "avg2 after a short burst");
    check_case(1, (32'h1 << REFS_SHORT_BIT) | (32'h1 << BURST_END_BIT), "avg2 after a short burst");

    // REF_LOG2 = 3 acts as 2
    start_next_case("avg4");
    host_write(CONTROL_ADDRESS, 32'h7);
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);
    finish_stream(0, case_beats - 1, "avg4 with REF_LOG2 3");
    check_case(4, 0, "avg4 with REF_LOG2 3");
  endtask

  // all 1,024 subcarriers with 16 pilots
  task automatic test_full();
    watchdog_limit = 300000;
    power_on_reset();
    load_case("full");
    write_config(1);

    // a pilot count above 16 acts as 16, a step above 8 as 8
    host_write(PILOTS_ADDRESS, 32'h1F);
    for (int index = 0; index < case_writes; index++) begin
      if (case_config[index][47:32] == STEP_ADDRESS && case_config[index][3:0] != 4'd8) begin
        fail("the full case's STEP is not 8; the step above 8 is not tested");
      end
    end
    host_write(STEP_ADDRESS, 32'hF);
    push_records();
    push_case();
    finish_stream(0, case_beats - 1, "full");
    check_case(1, 0, "full");
  endtask

  // core reset with the source idle, then the whole case, whose records and results are checked
  task automatic reset_and_run_case(input string what);
    int errors;
    int received;
    core_reset_assert(1);
    sink_mode = SINK_READY;
    host_write(STATUS_ADDRESS, EVENT_BITS);
    @(negedge clk);
    core_reset_release();
    wait_status_bit(CORE_READY_BIT, 1, 4 * CLEAR_CYCLES, {"CORE_READY before ", what});
    wait_status_bit(READY_BIT, 1, 200, {"READY before ", what});
    core_reset_settled();

    errors   = record_errors;
    received = records_received;
    push_records();
    push_case();
    finish_stream(0, case_beats - 1, what);
    if (record_errors != errors || records_received - received != case_record_count) begin
      fail($sformatf("%s: %0d records received, %0d of them wrong, expected the case's %0d in order",
                     what, records_received - received, record_errors - errors, case_record_count));
    end
    check_case(8, 0, what);
  endtask

  // core reset alone: pending read, reads after release, mid-reference reset, record FIFO part read or held
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] status;
    longint      release_cycle;
    longint      base;
    int          passes;
    int          symbol;
    bit          pending;
    logic [31:0] busiest;
    int          hottest;
    longint      poll_start;

    watchdog_limit = 300000;
    power_on_reset();
    load_case("avg1");
    write_config(1);
    push_records();

    // a coefficient read waits for the coefficient pass
    push_case();
    wait_accepted(symbol_last[case_references - 1] + 1, 100000, "the last reference of avg1");
    passes = run_results;

    // the pass leaves the histogram memories free for the host
    for (int class_index = 0; class_index < 2; class_index++) begin
      start_probe_read((class_index ? HISTOGRAM1_BASE : HISTOGRAM0_BASE) + 16'(4 * 700));
      wait_probe(200, "a histogram read during the coefficient pass");
      if (run_results != passes || probe_response != OKAY || probe_data != 0) begin
        fail($sformatf("class %0d histogram read during the coefficient pass: response %0d, data %0d, %s",
                       class_index, probe_response, probe_data,
                       run_results != passes ? "answered after the pass" : "wrong answer"));
      end
    end
    start_probe_read(COEFFICIENT_BASE + 16'(4 * 200));
    wait_probe(4 * PASS_LIMIT, "a coefficient read during the coefficient pass");
    if (run_results == passes) begin
      fail($sformatf("coefficient read answered during the coefficient pass (response %0d, data %h, expected %h)",
                     probe_response, probe_data, case_coefficients[200]));
    end else if (probe_response != OKAY || probe_data != case_coefficients[200]) begin
      fail($sformatf("coefficient read after the pass: response %0d, data %h, expected %h",
                     probe_response, probe_data, case_coefficients[200]));
    end

    // an error-sum read waits behind the data bins when the reset comes
    symbol = first_data_symbol();
    wait_accepted(first_data_beat(symbol) + 8, 100000, "the data phase of avg1");
    start_probe_read(ERROR_SUM_BASE + 16'(4 * 220));
    repeat (8) @(posedge clk);
    pending = !probe_answered;
    if (!pending) begin
      note($sformatf("the error-sum read was answered (response %0d) before the core reset; it was not in flight",
                     probe_response));
    end
    core_reset_assert(1);
    wait_probe(4 * HOST_TIMEOUT, "the read in flight at the core reset");
    if (pending && probe_response != SLVERR) begin
      fail($sformatf("read in flight at the core reset answered %0d, expected SLVERR", probe_response));
    end

    // register accesses continue while the core is in reset
    host_check(ID_ADDRESS, ID_VALUE, OKAY, "ID during core reset");
    host_write(IRQ_ENABLE_ADDRESS, 32'h55);
    host_check(IRQ_ENABLE_ADDRESS, 32'h55, OKAY, "IRQ_ENABLE during core reset");
    host_write(IRQ_ENABLE_ADDRESS, 32'h0);
    host_write(STATUS_ADDRESS, EVENT_BITS);
    read_status(status);
    if (status[CORE_READY_BIT]) begin
      fail("CORE_READY high during core reset");
    end

    // a histogram read in the first cycle after release, and during the clear
    @(negedge clk);
    core_reset_release();
    release_cycle = cycle;
    host_check(HISTOGRAM0_BASE + 16'd1200, 32'h0, SLVERR, "histogram read in the first cycle after core reset", 1);
    repeat (100) @(posedge clk);
    host_check(HISTOGRAM1_BASE + 16'd2400, 32'h0, SLVERR, "histogram read during the post-reset clear");
    host_check(ERROR_SUM_BASE + 16'd800, 32'h0, SLVERR, "error sum read during the post-reset clear");
    repeat (200) @(posedge clk);
    host_check(HISTOGRAM0_BASE + 16'd1200, 32'h0, SLVERR, "histogram read late in the post-reset clear");
    wait_status_bit(CORE_READY_BIT, 1, 4 * CLEAR_CYCLES, "CORE_READY after core reset");
    if (cycle - release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("CORE_READY %0d cycles after core reset release, before a 512-cycle clear", cycle - release_cycle));
    end
    wait_status_bit(READY_BIT, 1, 200, "READY after core reset");
    core_reset_settled();
    host_check(HISTOGRAM0_BASE + 16'd1200, 32'h0, OKAY, "histogram read after the post-reset clear");
    host_check(HISTOGRAM1_BASE + 16'd2400, 32'h0, OKAY, "histogram read after the post-reset clear");
    host_check(ID_ADDRESS, ID_VALUE, OKAY, "ID after core reset");

    // first complete burst after the reset, source idle when the clear ended
    write_config(1);
    push_records();
    push_case();
    finish_stream(0, case_beats - 1, "avg1 after core reset");
    check_case(2, 0, "avg1 after core reset");

    // reset in mid reference symbol with the source holding its beat
    base = source_accepted;
    push_beats(symbol_first[0], symbol_last[0]);
    push_case();
    wait_accepted(base + 200, 100000, "pair 200 of a reference symbol");
    core_reset_assert(0);
    host_check(CONTROL_ADDRESS, case_control, OKAY, "CONTROL during core reset");
    repeat (16) @(negedge clk);
    core_reset_release();
    host_check(ID_ADDRESS, ID_VALUE, OKAY, "ID in the first cycle after core reset", 1);
    host_write(STATUS_ADDRESS, EVENT_BITS);
    wait_status_bit(CORE_READY_BIT, 1, 4 * CLEAR_CYCLES, "CORE_READY after the second core reset");
    core_reset_settled();
    push_records();
    finish_stream(0, case_beats - 1, "avg1 after a reset in mid reference symbol");
    check_case(3, 0, "avg1 after a reset in mid reference symbol");

    // test mode bypasses the reset synchronizer, and the reset still clears the histograms
    busiest = 0;
    hottest = 0;
    for (int p = 0; p < PIXELS; p++) begin
      if (case_histogram0[p] > busiest) begin
        busiest = case_histogram0[p];
        hottest = p;
      end
    end
    @(negedge clk);
    test_mode = 1'b1;
    core_reset_assert(1);
    host_write(STATUS_ADDRESS, EVENT_BITS);
    read_status(status);
    if (status[CORE_READY_BIT]) begin
      fail("CORE_READY high during a core reset in test mode");
    end
    @(negedge clk);
    core_reset_release();
    wait_status_bit(CORE_READY_BIT, 1, 4 * CLEAR_CYCLES, "CORE_READY after a core reset in test mode");
    wait_status_bit(READY_BIT, 1, 200, "READY after a core reset in test mode");
    core_reset_settled();
    @(negedge clk);
    test_mode = 1'b0;
    host_check(HISTOGRAM0_BASE + 16'(4 * hottest), 32'h0, OKAY, "busiest pixel after a core reset in test mode");

    // the case up to its first data symbol gives its first record
    symbol = first_data_symbol();
    expected_records.push_back(case_records[0]);
    push_beats(0, symbol_last[symbol]);
    finish_stream(0, symbol_last[symbol], "a burst of one data symbol");

    // FIFO read position 1 at the reset
    reset_and_run_case("avg1 after a core reset with one record read");

    // one record read, then two held with m_axis_tready low
    expected_records.push_back(case_records[0]);
    push_beats(0, symbol_last[symbol + 2]);
    wait_records(4 * stream_cycles(0, symbol_last[symbol]) + 20000,
                 "the first record of a burst of three data symbols");
    sink_mode = SINK_HOLD;
    wait_stream(4 * stream_cycles(0, symbol_last[symbol + 2]) + 20000, "a burst of three data symbols");
    poll_start = cycle;
    host_read(SYMBOLS_ADDRESS, data, response);
    while (data != 32'd3 && cycle - poll_start < 4000) begin
      repeat (8) @(posedge clk);
      host_read(SYMBOLS_ADDRESS, data, response);
    end
    if (data != 32'd3 || !m_axis_tvalid) begin
      fail($sformatf("%0d records produced and m_axis_tvalid %0d before the core reset, expected 3 and 1",
                     data, m_axis_tvalid));
    end

    // The reset withdraws the waiting record, which the sink would report as a handshake error.
    record_checks = 0;
    reset_and_run_case("avg1 after a core reset with two records waiting");
  endtask

  // host reset alone, with a CLEAR and a histogram read pending
  task automatic test_host_reset();
    logic [31:0] status;
    int          last_symbol;
    bit          pending;
    longint      fall;
    int          results;

    watchdog_limit = 300000;
    power_on_reset();
    load_case("full");
    write_config(1);
    host_write(IRQ_ENABLE_ADDRESS, EVENT_BITS);
    push_records();

    // mid data phase of the last symbol
    push_case();
    last_symbol = last_data_symbol();
    wait_accepted(first_data_beat(last_symbol) + 64, 100000, "the data phase of the last symbol");
    host_write(COMMAND_ADDRESS, 32'h1);
    read_status(status);
    if (!status[CLEARING_BIT]) begin
      fail("CLEARING low with a CLEAR waiting for the symbol boundary");
    end
    start_probe_read(ERROR_SUM_BASE + 16'(4 * 1000));
    repeat (4) @(posedge clk);
    pending = !probe_answered;
    if (!pending) begin
      note($sformatf("the error-sum read was answered (response %0d) before the host reset; it was not in flight",
                     probe_response));
    end
    if (source_queue.size() == 0 && !source_holding) begin
      fail("the stream ended before the host reset; the symbol in hand is not tested");
    end

    host_reset_assert();
    fall = cycle;
    while (cycle - fall < 20) begin
      @(posedge aclk);
      if (cycle - fall >= 8) begin
        if (s_axil_arready || s_axil_awready || s_axil_wready) begin
          fail("an AXI4-Lite channel is ready during host reset");
        end
        if (s_axil_rvalid || s_axil_bvalid) begin
          fail("an AXI4-Lite response is valid during host reset");
        end
        if (irq) begin
          fail("irq high during host reset");
        end
      end
    end

    // the first access after release, then every register at its reset value
    @(negedge clk);
    host_reset_release();
    host_check(ID_ADDRESS, ID_VALUE, OKAY, "ID in the first cycle after host reset", 1);
    host_check(CONTROL_ADDRESS, 32'h0, OKAY, "CONTROL after host reset");
    host_check(IRQ_ENABLE_ADDRESS, 32'h0, OKAY, "IRQ_ENABLE after host reset");
    host_check(COMMAND_ADDRESS, 32'h0, OKAY, "COMMAND after host reset");
    host_check(PILOTS_ADDRESS, 32'h0, OKAY, "PILOTS after host reset");
    host_check(MODULATION_ADDRESS, 32'h0, OKAY, "MODULATION after host reset");
    host_check(CLASS1_ADDRESS, CLASS1_RESET, OKAY, "CLASS1 after host reset");
    host_check(WINDOW_I_ADDRESS, WINDOW_RESET, OKAY, "WINDOW_I after host reset");
    host_check(WINDOW_Q_ADDRESS, WINDOW_RESET, OKAY, "WINDOW_Q after host reset");
    host_check(STEP_ADDRESS, STEP_RESET, OKAY, "STEP after host reset");
    read_status(status);
    if (status[CLEARING_BIT] || status[6:2] != 0 || !status[CORE_READY_BIT]) begin
      fail($sformatf("STATUS %h after host reset: CLEARING and bits 6..2 low, CORE_READY high expected", status));
    end
    if (irq) begin
      fail("irq high after host reset with IRQ_ENABLE cleared");
    end

    // the symbol in hand finishes with its record; the CLEAR was dropped
    finish_stream(0, case_beats - 1, "full across a host reset");
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    read_status(status);
    if (status[CLEARING_BIT] || status[CLEAR_DONE_BIT]) begin
      fail($sformatf("STATUS %h: a histogram clear ran after the host reset", status));
    end
    check_memories(2, "full across a host reset");

    // disarmed now: the next reference ends the burst, with no pass
    results = run_results;
    push_beats(symbol_first[0], symbol_last[0]);
    wait_stream(4 * stream_cycles(symbol_first[0], symbol_last[0]), "a reference while disarmed");
    repeat (200) @(posedge clk);
    if (run_results == results || run_result != 0) begin
      fail($sformatf("TREADY low %0d cycles after a reference while disarmed", run_result));
    end
    read_status(status);
    if (!status[BURST_END_BIT]) begin
      fail("BURST_END not set by the first symbol start after the host reset disarmed the block");
    end
    check_memories(8, "full after a reference while disarmed");

    // test mode bypasses the host reset synchronizer
    host_write(STEP_ADDRESS, 32'h3);
    @(negedge clk);
    test_mode = 1'b1;
    host_reset_assert();
    repeat (8) @(negedge clk);
    host_reset_release();
    host_check(STEP_ADDRESS, STEP_RESET, OKAY, "STEP after a host reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // record back-pressure fills the FIFO and stalls the input at a symbol start
  task automatic test_backpressure();
    longint waited;
    int     starts;

    watchdog_limit = 400000;
    power_on_reset();
    load_case("workload");
    write_config(1);
    push_records();

    sink_mode = SINK_HOLD;
    starts    = data_symbol_starts;
    push_case();
    waited = 0;
    while (source_stalled < 3000) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("the input never stalled with m_axis_tready held low");
        break;
      end
    end
    if (!source_at_start || s_axis_tuser[9]) begin
      fail($sformatf("input stalled at tuser %h, not at the start of a data symbol", s_axis_tuser));
    end
    if (data_symbol_starts - starts != FIFO_RECORDS) begin
      fail($sformatf("%0d data symbols accepted with m_axis_tready low, expected %0d",
                     data_symbol_starts - starts, FIFO_RECORDS));
    end
    if (records_received != 0) begin
      fail("a record was taken with m_axis_tready low");
    end

    // random back-pressure, a second fill, then random again
    sink_mode    = SINK_RANDOM;
    sink_percent = 30;
    repeat (6000) @(posedge clk);
    sink_mode = SINK_HOLD;
    waited = 0;
    while (source_stalled < 2000 && (source_queue.size() != 0 || source_holding)) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        break;
      end
    end
    if (source_queue.size() != 0 && !source_at_start) begin
      fail("second fill: the input stalled inside a symbol");
    end
    sink_mode    = SINK_RANDOM;
    sink_percent = 50;
    finish_stream(0, case_beats - 1, "workload under back-pressure");
    sink_mode = SINK_READY;
    check_case(8, 0, "workload under back-pressure");
  endtask

  // background reads during data symbols: coefficients are fixed, sums and counts only grow
  bit          reader_on    = 0;
  bit          reader_clear = 0;
  int          reader_reads = 0;
  logic [31:0] seen_sums   [0:SUBCARRIERS-1];
  logic [31:0] seen_pixels [0:2*PIXELS-1];

  initial begin
    forever begin
      int          index;
      int          kind;
      logic [31:0] data;
      logic [1:0]  response;

      // mostly pixels, which are often served in mid symbol
      while (!reader_on) begin
        @(reader_on or negedge clk);
      end
      kind  = $urandom_range(0, 7);
      kind  = (kind < 2) ? kind : 2;
      index = $urandom_range(0, 2 * PIXELS - 1);
      if (kind == 0) begin
        index = index % SUBCARRIERS;
        host_read(COEFFICIENT_BASE + 16'(4 * index), data, response);
        if (response != OKAY || data != case_coefficients[index]) begin
          fail($sformatf("coefficient %0d read %h (response %0d) during traffic, expected %h",
                         index, data, response, case_coefficients[index]));
        end
      end else if (kind == 1) begin
        index = index % SUBCARRIERS;
        host_read(ERROR_SUM_BASE + 16'(4 * index), data, response);
        if (response != OKAY || data < seen_sums[index] || data > case_error_sums[index]) begin
          fail($sformatf("error sum %0d read %0d (response %0d) during traffic, previous %0d, final %0d",
                         index, data, response, seen_sums[index], case_error_sums[index]));
        end else begin
          seen_sums[index] = data;
        end
      end else begin
        logic [31:0] final_count;
        final_count = (index < PIXELS) ? case_histogram0[index] : case_histogram1[index - PIXELS];
        host_read(HISTOGRAM0_BASE + 16'(4 * index), data, response);
        if (response == SLVERR && reader_clear) begin
          data = seen_pixels[index];
        end else if (response != OKAY || data < seen_pixels[index] || data > final_count) begin
          fail($sformatf("pixel %0d of class %0d read %0d (response %0d) during traffic, previous %0d, final %0d",
                         index % PIXELS, index / PIXELS, data, response, seen_pixels[index], final_count));
        end else begin
          seen_pixels[index] = data;
        end
      end
      reader_reads++;

      // a pause lets the polls in between
      repeat ($urandom_range(2, 8)) @(posedge clk);
    end
  end

  task automatic forget_seen();
    foreach (seen_sums[index]) seen_sums[index] = 0;
    foreach (seen_pixels[index]) seen_pixels[index] = 0;
  endtask

  // first beat of the stream copy that holds data symbol number symbol, counted from 1
  function automatic longint copy_first(input int symbol);
    int per_copy;
    per_copy = 0;
    for (int index = 0; index < case_symbols; index++) begin
      per_copy += !symbol_reference[index];
    end
    return (symbol > per_copy) ? case_beats : 0;
  endfunction

  task automatic poll_pixel(input logic [15:0] address, input int symbol, input logic [31:0] final_count,
                           inout logic [31:0] previous);
    logic [31:0] data;
    logic [1:0]  response;
    host_read(address, data, response);
    if (response == SLVERR && reader_clear) begin
      return;
    end
    if (response != OKAY || data < previous || data > final_count) begin
      fail($sformatf("poll after data symbol %0d: pixel at %h read %0d (response %0d), previous %0d, final %0d",
                     symbol, address, data, response, previous, final_count));
    end else begin
      previous = data;
    end
  endtask

  // a read issued in mid data symbol
  task automatic symbol_read(input logic [15:0] address, output logic [31:0] data,
                             output logic [1:0] response, input string what);
    longint start;
    start = cycle;
    host_read(address, data, response);
    note($sformatf("%s: read of %h answered after %0d cycles", what, address, cycle - start));
    if (cycle - start > SYMBOL_WAIT + READ_PATH) begin
      fail($sformatf("%s: read of %h answered after %0d cycles, limit %0d", what, address, cycle - start,
                     SYMBOL_WAIT + READ_PATH));
    end
  endtask

  // A CLEAR written during a coefficient pass starts at once, because no symbol is in
  // progress (interface datasheet, section 3.2). The stall stays within the pass's limit.
  task automatic clear_during_pass();
    longint      base;
    longint      waited;
    int          runs;
    logic [31:0] status;

    host_backpressure = 0;
    write_skew        = 0;
    host_write(CONTROL_ADDRESS, 32'h0);
    host_write(STATUS_ADDRESS, EVENT_BITS);
    load_case("pass_clear");
    write_config(1);
    push_records();
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);

    // CLEAR 20 cycles into the pass, data symbol offered
    wait_accepted(base + symbol_last[0] + 1, 100000, "the reference symbol of pass_clear");
    runs = run_results;
    repeat (20) @(posedge clk);
    host_write(COMMAND_ADDRESS, 32'h1);

    waited = 0;
    while (run_results == runs) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * PASS_LIMIT) begin
        fail("TREADY never rose after the reference symbol of pass_clear");
        finish_run();
      end
    end
    if (run_result > PASS_LIMIT) begin
      fail($sformatf("TREADY low %0d cycles after a reference symbol with a CLEAR written during the pass, limit %0d",
                     run_result, PASS_LIMIT));
    end
    read_status(status);
    if (!status[CLEAR_DONE_BIT] || status[CLEARING_BIT]) begin
      fail($sformatf("STATUS %h after a coefficient pass with a CLEAR: CLEAR_DONE high and CLEARING low expected",
                     status));
    end

    // counts of the earlier bursts are gone
    finish_stream(0, case_beats - 1, "pass_clear");
    check_case(1, 32'h1 << CLEAR_DONE_BIT, "pass_clear with a CLEAR during the coefficient pass");
  endtask

  // data symbols that follow each other with no idle cycle
  task automatic reads_in_gapless_symbols();
    longint      base;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] busiest;
    int          hottest;
    int          symbol;

    start_next_case("gapless");
    if (case_error_sums[100] % 8 != 0) begin
      fail("the gapless case's error sums are not eight equal parts");
    end
    busiest = 0;
    hottest = 0;
    for (int p = 0; p < PIXELS; p++) begin
      if (case_histogram0[p] > busiest) begin
        busiest = case_histogram0[p];
        hottest = p;
      end
    end
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);

    // The data symbols are eight copies of one, so the first adds an eighth of each final
    // sum. The read is answered before the second copy's bin of subcarrier 100 is written.
    symbol = first_data_symbol();
    wait_accepted(base + symbol_first[symbol] + 100, 100000, "cycle 100 of the first data symbol");
    symbol_read(ERROR_SUM_BASE + 16'(4 * 100), data, response, "error sum in the first gapless data symbol");
    if (response != OKAY || data != case_error_sums[100] / 8) begin
      fail($sformatf("error sum 100 read %0d (response %0d) in the first gapless data symbol, expected %0d",
                     data, response, case_error_sums[100] / 8));
    end

    // coefficient and pixel reads in later symbols
    wait_accepted(base + symbol_first[symbol + 2] + 100, 100000, "cycle 100 of the third data symbol");
    symbol_read(COEFFICIENT_BASE + 16'(4 * 300), data, response, "coefficient in the third gapless data symbol");
    if (response != OKAY || data != case_coefficients[300]) begin
      fail($sformatf("coefficient 300 read %h (response %0d) in the third gapless data symbol, expected %h",
                     data, response, case_coefficients[300]));
    end
    wait_accepted(base + symbol_first[symbol + 4] + 100, 100000, "cycle 100 of the fifth data symbol");
    symbol_read(HISTOGRAM0_BASE + 16'(4 * hottest), data, response, "pixel in the fifth gapless data symbol");
    if (response != OKAY || data > busiest) begin
      fail($sformatf("pixel %0d read %0d (response %0d) in the fifth gapless data symbol, final %0d",
                     hottest, data, response, busiest));
    end

    finish_stream(0, case_beats - 1, "gapless");
    check_case(4, 0, "gapless");
  endtask

  // host reads against traffic, a CLEAR meeting a burst, reads while idle
  task automatic test_host_traffic();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] status;
    logic [31:0] busiest;
    int          hottest;
    int          last_pair;
    int          data_symbols;
    logic [31:0] previous_pixel;
    logic [31:0] previous_sum;
    logic [15:0] pixel_address;
    int          clear_runs;
    bit          reader_allowed;
    int          behind;
    int          data_symbol_last [0:MAX_SYMBOLS-1];

    watchdog_limit = 400000;
    power_on_reset();
    load_case("workload");
    write_config(1);
    host_write(IRQ_ENABLE_ADDRESS, 32'h1 << CLEAR_DONE_BIT);
    host_backpressure = 1;
    write_skew        = 1;

    // map edges
    host_check(UNMAPPED_ADDRESS, 32'h0, SLVERR, "read of an unmapped register address");
    host_check(GAP_ADDRESS, 32'h0, SLVERR, "read of an unmapped memory address");
    host_write(HISTOGRAM0_BASE, 32'h1234, SLVERR);
    host_write(ERROR_SUM_BASE, 32'h1234, SLVERR);
    host_write(UNMAPPED_ADDRESS, 32'h1234, SLVERR);
    host_check(COMMAND_ADDRESS, 32'h0, OKAY, "COMMAND read");
    host_check(HISTOGRAM0_BASE, 32'h0, OKAY, "pixel 0 after a refused write");

    // the busiest pixel of either class, and the last data pair
    busiest = 0;
    hottest = 0;
    for (int index = 0; index < 2 * PIXELS; index++) begin
      logic [31:0] count;
      count = (index < PIXELS) ? case_histogram0[index] : case_histogram1[index - PIXELS];
      if (count > busiest) begin
        busiest = count;
        hottest = index;
      end
    end
    pixel_address = HISTOGRAM0_BASE + 16'(4 * hottest);
    last_pair = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (!case_stim[beat][TUSER_REFERENCE] && !case_stim[beat][TUSER_PILOT]
          && int'(case_stim[beat][56:48]) > last_pair) begin
        last_pair = case_stim[beat][56:48];
      end
    end
    data_symbols = 0;
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      if (!symbol_reference[symbol]) begin
        data_symbol_last[data_symbols] = symbol_last[symbol];
        data_symbols++;
      end
    end

    // two copies of the stream; a CLEAR is issued early in the last data symbol of the first
    push_records();
    push_records();
    push_case();
    push_case();
    fork
      begin
        wait_accepted(symbol_first[last_data_symbol()] + 1, 100000, "the last data symbol of the first copy");
        reader_clear = 1;
        host_write(COMMAND_ADDRESS, 32'h1);
        host_write(COMMAND_ADDRESS, 32'h1);
      end
    join_none

    forget_seen();
    while (data_symbol_starts < 1) begin
      @(posedge clk);
    end
    reader_allowed = 1;

    // the reader runs in even symbols only, so nothing of it is in flight when an odd symbol ends
    previous_pixel = 0;
    previous_sum   = 0;
    behind         = 0;
    for (int symbol = 1; symbol <= 2 * data_symbols; symbol++) begin
      longint waited;
      waited    = 0;
      reader_on = reader_allowed && symbol % 2 == 0;

      // before odd symbols end a read waits behind the last bins and meets their writes
      // A read is taken only when no write to its word is in flight, so the read just
      // after it returns the same sum.
      if (symbol % 2 == 1) begin
        logic [31:0] again;
        logic [1:0]  response_again;
        int          subcarrier;
        wait_accepted(copy_first(symbol) + data_symbol_last[(symbol - 1) % data_symbols] - 20, 100000,
                      "the end of a data symbol");
        host_backpressure = 0;
        if (symbol % 4 == 1) begin
          subcarrier = 2 * last_pair + int'(symbol % 8 == 1);
          host_read(ERROR_SUM_BASE + 16'(4 * subcarrier), data, response);
          host_read(ERROR_SUM_BASE + 16'(4 * subcarrier), again, response_again);
          if (response != OKAY || response_again != OKAY || again != data
              || again > case_error_sums[subcarrier]) begin
            fail($sformatf("error sum of subcarrier %0d read %0d as data symbol %0d ended and %0d just after, final %0d",
                           subcarrier, data, symbol, again, case_error_sums[subcarrier]));
          end
        end else begin
          poll_pixel(pixel_address, symbol, busiest, previous_pixel);
        end
        host_backpressure = 1;
      end

      while (data_symbol_ends < symbol) begin
        @(posedge clk);
        waited++;
        if (waited > 100000) begin
          fail("time-out waiting for a data symbol's end");
          finish_run();
        end
      end
      reader_on = 0;

      // the CLEAR starts at this boundary
      if (symbol == data_symbols) begin
        reader_allowed = 0;
        clear_runs     = run_results;
        repeat (100) @(posedge clk);
        read_status(status);
        if (!status[CLEARING_BIT]) begin
          fail("CLEARING low during a histogram clear");
        end
        host_check(pixel_address, 32'h0, SLVERR, "histogram read during a host clear");
        host_check(ERROR_SUM_BASE + 16'(8 * last_pair), case_error_sums[2 * last_pair], OKAY,
                   "error sum read during a host clear");
        while (run_results == clear_runs) begin
          @(posedge clk);
        end
        if (run_result < CLEAR_CYCLES || run_result > CLEAR_CYCLES + 64) begin
          fail($sformatf("TREADY low %0d cycles for one merged CLEAR, expected 512 to 576", run_result));
        end
        reader_clear   = 0;
        previous_pixel = 0;
        previous_sum   = 0;
        repeat (20) @(posedge clk);
        if (!irq) begin
          fail("irq low after CLEAR_DONE with its enable set");
        end
        host_write(STATUS_ADDRESS, EVENT_BITS);
        repeat (4) @(posedge clk);
        if (irq) begin
          fail("irq high after CLEAR_DONE was cleared");
        end

        // in the second reference symbol only the estimate memories are busy
        wait_accepted(case_beats + symbol_first[1] + 16, 100000, "the second copy's second reference symbol");
        host_check(COEFFICIENT_BASE + 16'(8 * last_pair + 4), case_coefficients[2 * last_pair + 1], OKAY,
                   "coefficient read during a reference symbol");
        host_check(HISTOGRAM0_BASE + 16'(4 * 300), 32'h0, OKAY, "class 0 pixel read during a reference symbol");
        host_check(HISTOGRAM1_BASE + 16'(4 * 300), 32'h0, OKAY, "class 1 pixel read during a reference symbol");
        if (source_accepted >= case_beats + symbol_last[1]) begin
          fail("reads of free memories waited for the end of a reference symbol");
        end

        // sums restart with the second burst's coefficient pass
        while (data_symbol_starts <= data_symbols) begin
          @(posedge clk);
        end
        forget_seen();
        reader_allowed = 1;
        continue;
      end

      // after even symbols two reads, since a third would wait for the next data phase
      if (symbol % 2 == 0) begin
        if (data_symbol_ends != symbol) begin
          behind++;
        end
        repeat ((symbol / 2) % 6) @(negedge clk);
        poll_pixel(pixel_address, symbol, busiest, previous_pixel);
        host_read(ERROR_SUM_BASE + 16'(8 * last_pair), data, response);
        if (response != OKAY || data < previous_sum || data > case_error_sums[2 * last_pair]) begin
          fail($sformatf("poll after data symbol %0d: error sum %0d read %0d (response %0d), previous %0d, final %0d",
                         symbol, 2 * last_pair, data, response, previous_sum, case_error_sums[2 * last_pair]));
        end
        previous_sum = data;
      end
    end
    reader_on = 0;
    note($sformatf("%0d background reads during traffic; polls behind the stream after %0d symbols",
                   reader_reads, behind));

    // armed and idle after the burst, clock gates closed
    finish_stream(0, case_beats - 1, "two copies of the workload");
    repeat (3000) @(posedge clk);
    check_case(2, 0, "workload after a CLEAR at a burst boundary");

    clear_during_pass();
    reads_in_gapless_symbols();
  endtask

  // format errors, extra references, REFS_SHORT and PILOT_ERROR
  task automatic test_format();
    watchdog_limit = 200000;
    power_on_reset();
    run_case("format", 1);

    // Too few pilots leave phi alone, and the next symbol tracks from its own pilots
    // (specification, section 2.5). The short symbol ends on its last pilot in the first
    // burst and on a data beat in the second.
    run_next_case("short_pilots", 1);
  endtask

  // back-to-back bursts, armed in mid reference symbol
  task automatic test_back_to_back();
    longint armed_at;
    longint base;
    int     second;
    int     first_records;
    watchdog_limit = 200000;
    power_on_reset();
    load_case("b2b");
    write_config(0);
    push_records();
    push_beats(symbol_first[0], symbol_last[0]);
    push_case();
    wait_accepted(256, 100000, "mid reference symbol");
    host_write(CONTROL_ADDRESS, case_control);
    armed_at = source_accepted;
    if (armed_at >= symbol_last[0] + 1) begin
      fail("ARM was written after the first reference symbol ended; not a mid-symbol test");
    end
    finish_stream(0, case_beats - 1, "b2b armed in mid symbol");
    check_case(1, 0, "b2b armed in mid symbol");

    // first burst of burst_count and its records
    host_write(CONTROL_ADDRESS, 32'h0);
    clear_histograms();
    load_case("burst_count");
    write_config(1);
    second = 0;
    first_records = 0;
    for (int symbol = 1; symbol < case_symbols && second == 0; symbol++) begin
      if (symbol_reference[symbol] && !symbol_reference[symbol - 1]) begin
        second = symbol;
      end
    end
    for (int symbol = 0; symbol < second; symbol++) begin
      first_records += !symbol_reference[symbol];
    end
    for (int index = 0; index < first_records; index++) begin
      expected_records.push_back(case_records[index]);
    end
    base = source_accepted;
    push_beats(symbol_first[0], symbol_last[second - 1]);
    clear_burst_end_after(base);
    finish_stream(0, symbol_last[second - 1], "the first burst of burst_count");
    host_check(SYMBOLS_ADDRESS, first_records, OKAY, "SYMBOLS after the first burst of burst_count");

    // SYMBOLS counts from 0 again once the next burst's first reference symbol starts
    // (interface datasheet, section 2.3, and specification, section 2.2)
    for (int index = first_records; index < case_record_count; index++) begin
      expected_records.push_back(case_records[index]);
    end
    push_beats(symbol_first[second], case_beats - 1);
    wait_accepted(base + symbol_first[second] + 100, 100000, "cycle 100 of the second burst's first reference");
    host_check(SYMBOLS_ADDRESS, 32'h0, OKAY, "SYMBOLS in the first reference symbol of a new burst");
    if (source_accepted > base + symbol_last[second]) begin
      fail("SYMBOLS was read after the new burst's first reference symbol; not a mid-symbol test");
    end
    finish_stream(0, case_beats - 1, "burst_count");
    check_case(1, 0, "burst_count");
  endtask

  // pairs with one used slot
  task automatic test_nulls();
    watchdog_limit = 200000;
    power_on_reset();
    run_case("nulls", 1);
  endtask

  // saturating error sums and histogram counts
  task automatic test_saturation();
    logic [31:0] window;
    longint      base;

    watchdog_limit = 600000;
    power_on_reset();
    run_case("saturation", 1);

    // the window one unit further right moves the saturated count into the low half of its word
    start_next_case("saturation");
    window = 0;
    for (int index = 0; index < case_writes; index++) begin
      if (case_config[index][47:32] == WINDOW_I_ADDRESS) begin
        window = case_config[index][31:0];
      end
    end

    // no point lies beyond the old right edge only because it is the top of the 14-bit range
    if (window != 32'd8160) begin
      fail($sformatf("the saturation case's WINDOW_I is %0d; the shifted pass expects 8160", window));
    end
    host_write(WINDOW_I_ADDRESS, window + 1);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 31; x++) begin
        case_histogram0[32 * y + x] = case_histogram0[32 * y + x + 1];
        case_histogram1[32 * y + x] = case_histogram1[32 * y + x + 1];
      end
      case_histogram0[32 * y + 31] = 0;
      case_histogram1[32 * y + 31] = 0;
    end
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);
    finish_stream(0, case_beats - 1, "saturation with the window shifted");
    check_case(4, 0, "saturation with the window shifted");
  endtask

  // modulations in sequence
  task automatic test_modulation();
    logic [31:0] status;
    longint      base;
    int          results;

    watchdog_limit = 200000;
    power_on_reset();
    load_case("qpsk");
    write_config(1);
    push_records();
    push_case_short_gaps();
    finish_stream(0, case_beats - 1, "qpsk with short pilot gaps");
    check_case(2, 0, "qpsk with short pilot gaps");
    run_next_case("bpsk", 2);

    // disarmed in the last data symbol, which still finishes with its record
    start_next_case("qam16");
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);
    wait_accepted(base + first_data_beat(last_data_symbol()) + 4, 100000, "the last data symbol of qam16");
    host_write(CONTROL_ADDRESS, case_control & ~32'h1);
    if (source_accepted >= base + symbol_last[last_data_symbol()]) begin
      fail("the disarm landed after the last data symbol; not a mid-symbol test");
    end
    finish_stream(0, case_beats - 1, "qam16 disarmed in mid symbol");
    check_case(2, 0, "qam16 disarmed in mid symbol");

    // the next symbol start ends the burst, and no coefficient pass follows
    results = run_results;
    push_beats(symbol_first[0], symbol_last[0]);
    wait_stream(4 * stream_cycles(symbol_first[0], symbol_last[0]), "a reference while disarmed");
    repeat (200) @(posedge clk);
    if (run_results == results || run_result != 0) begin
      fail($sformatf("TREADY low %0d cycles after a reference while disarmed", run_result));
    end
    read_status(status);
    if (!status[BURST_END_BIT]) begin
      fail("BURST_END not set at the first symbol start after disarming");
    end
    check_memories(4, "qam16 after a reference while disarmed");

    // MODULATION written in the first reference symbol applies from the next burst
    // (specification, section 2.2). Class 1 holds every subcarrier.
    start_next_case("settings_latch");
    base = source_accepted;
    push_case();
    clear_burst_end_after(base);
    wait_accepted(base + 100, 100000, "pair 100 of the first reference symbol");
    host_write(MODULATION_ADDRESS, 32'h05);
    if (source_accepted > base + symbol_last[0]) begin
      fail("the MODULATION write landed after the first reference symbol; not a mid-burst test");
    end
    finish_stream(0, case_beats - 1, "settings_latch");
    check_case(2, 0, "settings_latch with MODULATION written in the first reference symbol");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic finish_run();
    note($sformatf("%0d first data beats after a 40-cycle pilot gap, %0d coefficient passes, %0d records",
                   gap_beats, pass_count, records_received));
    note($sformatf("longest read %0d aclk cycles", read_longest));
    if (pass_count > 0) begin
      $display("FIGURE coefficient_pass_cycles %0d", pass_longest);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // one process per test keeps each generated coroutine small
  bit test_selected = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"workload", "averaging", "full", "core_reset", "host_reset", "backpressure",
                            "host_traffic", "format", "b2b", "nulls", "saturation", "modulation"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_selected = 1;
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "averaging") begin
      test_averaging();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "full") begin
      test_full();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "host_reset") begin
      test_host_reset();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "host_traffic") begin
      test_host_traffic();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "format") begin
      test_format();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "b2b") begin
      test_back_to_back();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "nulls") begin
      test_nulls();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "saturation") begin
      test_saturation();
      finish_run();
    end
  end

  initial begin
    while (!test_selected) begin
      @(negedge clk);
    end
    if (test_name == "modulation") begin
      test_modulation();
      finish_run();
    end
  end

endmodule
