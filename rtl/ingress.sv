// ============================================================================
// ingress.sv
// Bin stream slave, burst sequencer and stream interlocks
// ============================================================================

module ingress (
    input  logic        clk,
    input  logic        rst_n,

    // Bin stream
    input  logic [47:0] s_axis_tdata,
    input  logic [15:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,

    // Host registers
    input  logic        host_arm,
    input  logic [1:0]  host_ref_log2,
    input  logic [4:0]  host_pilots,
    input  logic [2:0]  host_mod0,
    input  logic [2:0]  host_mod1,
    input  logic [9:0]  host_class1_first,
    input  logic [9:0]  host_class1_last,
    input  logic [13:0] host_window_i,
    input  logic [13:0] host_window_q,
    input  logic [3:0]  host_step,

    // Handshake with the host side
    input  logic        aclk_toggle,
    output logic        aclk_first,
    input  logic        host_rst_n,
    input  logic        clear_command,
    output logic [6:0]  events,
    input  logic [6:0]  event_ack,
    output logic        core_ready,
    output logic        burst_open,
    output logic        clearing,
    output logic        clear_active,

    // Beat at L0
    output logic        ref_valid,
    output logic        ref_first,
    output logic [1:0]  lane_valid,
    output logic        beat_pilot,
    output logic        beat_last_pilot,
    output logic [8:0]  beat_pair,
    output logic [47:0] beat_data,
    output logic [3:0]  beat_ref,
    output logic [1:0]  beat_used,
    output logic        symbol_end,
    output logic        symbol_abort,

    // Configuration latched for the units
    output logic [1:0]  ref_log2,
    output logic [2:0]  mod0,
    output logic [2:0]  mod1,
    output logic [9:0]  class1_first,
    output logic [9:0]  class1_last,
    output logic [13:0] window_i,
    output logic [13:0] window_q,
    output logic [3:0]  step,

    // Unit control
    output logic        symbol_start,
    output logic        pass_start,
    output logic        pass_active,
    input  logic        pass_done,
    input  logic        update_done,
    output logic        clear_start,
    input  logic        clear_done,
    input  logic [2:0]  credit,
    input  logic        record_push,

    // Host memory read waiting for a unit
    input  logic        read_waiting
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    // Stream interlocks, with s_axis_tready high only in STAGE_RUN
    typedef enum logic [2:0] {
        STAGE_POWER_CLEAR,
        STAGE_RUN,
        STAGE_PILOT_WAIT,
        STAGE_PASS_DRAIN,
        STAGE_PASS,
        STAGE_CLEAR_DRAIN,
        STAGE_CLEAR
    } stage_t;

    // Use of the beats of the symbol in hand
    typedef enum logic [1:0] {
        MODE_DROP,
        MODE_REFERENCE,
        MODE_PILOTS,
        MODE_DATA
    } mode_t;

    // A burst that saw data before its estimate was complete waits in
    // BURST_SHORT for the reference symbol that restarts it
    typedef enum logic [2:0] {
        BURST_NONE,
        BURST_ESTIMATE,
        BURST_SHORT,
        BURST_READY,
        BURST_DATA
    } burst_t;

    // Status event bits
    localparam int EVENT_RECORD      = 0;
    localparam int EVENT_BURST_END   = 1;
    localparam int EVENT_REFS_SHORT  = 2;
    localparam int EVENT_PILOT_ERROR = 3;
    localparam int EVENT_COEF_DONE   = 4;
    localparam int EVENT_CLEAR_DONE  = 5;
    localparam int EVENT_READY       = 6;

    // Cycles from a beat at L0 to its estimate or histogram write at L12
    localparam logic [3:0] DRAIN_CYCLES = 4'd12;

    // The state registers keep their encoding, so that the netlist's
    // registers match the RTL's one for one in the equivalence proofs.
    (* fsm_encoding = "none" *) stage_t stage;
    (* fsm_encoding = "none" *) mode_t  mode;
    (* fsm_encoding = "none" *) burst_t burst;
    logic       in_symbol;
    logic [1:0] ref_count;
    logic [4:0] pilot_total;
    logic [4:0] pilot_count;
    logic       end_after_update;
    logic [3:0] drain;
    logic       clear_pending;
    logic       pass_running;

    // ------------------------------------------------------------------------
    // Beat fields
    // ------------------------------------------------------------------------

    logic accept;
    logic beat_reference;
    logic beat_is_pilot;
    logic beat_slot;
    logic symbol_first;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign beat_reference = s_axis_tuser[9];
    assign beat_is_pilot = s_axis_tuser[10];
    assign beat_slot = s_axis_tuser[11];
    assign symbol_first = accept & ~in_symbol;

    // ------------------------------------------------------------------------
    // Burst decision at a symbol start
    // ------------------------------------------------------------------------

    // A burst continues while armed, until a reference symbol follows a data
    // symbol. That reference symbol opens the next burst.
    logic       burst_continues;
    logic       burst_opens;
    burst_t     start_burst;
    logic [1:0] start_ref_count;
    logic [1:0] clamped_ref_log2;
    logic [4:0] clamped_pilots;
    logic [1:0] ref_log2_latched;

    assign clamped_ref_log2 = (host_ref_log2 == 2'd3) ? 2'd2 : host_ref_log2;
    assign clamped_pilots = (host_pilots > 5'd16) ? 5'd16 : host_pilots;

    assign burst_continues = burst_open & host_arm & ~(beat_reference & ((burst == BURST_DATA) | (burst == BURST_SHORT)));
    assign burst_opens = host_arm & beat_reference & ~burst_continues;

    always_comb begin
        if (burst_continues) begin
            start_burst = burst;
        end else if (burst_opens) begin
            start_burst = BURST_ESTIMATE;
        end else begin
            start_burst = BURST_NONE;
        end
    end

    assign start_ref_count = burst_opens ? 2'd0 : ref_count;

    logic       data_start;
    logic       refs_short;

    assign data_start = symbol_first & ~beat_reference & ((start_burst == BURST_READY) | (start_burst == BURST_DATA));
    assign refs_short = symbol_first & ~beat_reference & ((start_burst == BURST_ESTIMATE) | (start_burst == BURST_SHORT));

    // ------------------------------------------------------------------------
    // Beat use
    // ------------------------------------------------------------------------

    mode_t beat_mode;

    always_comb begin
        if (!symbol_first) begin
            beat_mode = mode;
        end else if (data_start & (pilot_total != 5'd0)) begin
            beat_mode = MODE_PILOTS;
        end else if (data_start) begin
            beat_mode = MODE_DATA;
        end else if (beat_reference & (start_burst == BURST_ESTIMATE)) begin
            beat_mode = MODE_REFERENCE;
        end else begin
            beat_mode = MODE_DROP;
        end
    end

    // Reference symbols of the estimate
    // Both outcomes of the last-symbol compare come from registers, and the
    // beat only selects one, to keep the stream inputs' path to TREADY short.
    logic [1:0] ref_index;
    logic       ref_last_latched;
    logic       ref_last_symbol;
    logic       ref_forward;

    assign ref_index = symbol_first ? start_ref_count : ref_count;
    assign ref_last_latched = {1'b0, ref_count} == ((3'd1 << ref_log2_latched) - 3'd1);
    assign ref_last_symbol = burst_opens ? (clamped_ref_log2 == 2'd0) : ref_last_latched;
    assign ref_forward = accept & (beat_mode == MODE_REFERENCE);

    // Pilot count check
    logic [4:0] pilot_index;
    logic [4:0] pilot_count_next;
    logic       pilot_is_last;
    logic       pilot_ok;
    logic       pilot_forward;
    logic       data_forward;
    logic       pilot_error;

    assign pilot_index = data_start ? 5'd0 : pilot_count;
    assign pilot_count_next = pilot_count + 5'd1;
    assign pilot_is_last = data_start ? (pilot_total == 5'd1) : (pilot_count_next == pilot_total);
    assign pilot_ok = beat_is_pilot & (pilot_is_last | ~s_axis_tlast);
    assign pilot_forward = accept & (beat_mode == MODE_PILOTS) & pilot_ok;
    assign data_forward = accept & (beat_mode == MODE_DATA) & ~beat_is_pilot;
    assign pilot_error = accept & (((beat_mode == MODE_PILOTS) & ~pilot_ok) | ((beat_mode == MODE_DATA) & beat_is_pilot));

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic   drain_done;
    logic   clear_take;
    logic   clear_enter;
    logic   pass_begin;
    logic   clear_begin;
    logic   update_end;
    stage_t stage_next;

    assign drain_done = drain == 4'd0;
    assign clear_take = clear_command & aclk_first;
    assign pass_begin = (stage == STAGE_PASS_DRAIN) & drain_done;
    assign clear_begin = (stage == STAGE_CLEAR_DRAIN) & drain_done;
    assign update_end = (stage == STAGE_PILOT_WAIT) & update_done;

    // A clear also enters during the pass, which leaves the histograms idle.
    // A histogram read decoded before clear_active rises is still granted
    // before the raster starts clearing, because no point holds its port.
    assign clear_enter = ((stage == STAGE_RUN) | (stage == STAGE_PASS)) & ~in_symbol & clear_pending;

    always_comb begin
        stage_next = stage;
        case (stage)
            STAGE_POWER_CLEAR: begin
                if (clear_done) begin
                    stage_next = STAGE_RUN;
                end
            end
            STAGE_RUN: begin
                if (pilot_forward & pilot_is_last) begin
                    stage_next = STAGE_PILOT_WAIT;
                end else if (ref_forward & s_axis_tlast & ref_last_symbol) begin
                    stage_next = STAGE_PASS_DRAIN;
                end else if (clear_enter) begin
                    stage_next = STAGE_CLEAR_DRAIN;
                end
            end
            STAGE_PILOT_WAIT: begin
                if (update_done) begin
                    stage_next = STAGE_RUN;
                end
            end
            STAGE_PASS_DRAIN: begin
                if (drain_done) begin
                    stage_next = STAGE_PASS;
                end
            end
            STAGE_PASS: begin
                if (clear_enter) begin
                    stage_next = STAGE_CLEAR_DRAIN;
                end else if (pass_done) begin
                    stage_next = STAGE_RUN;
                end
            end
            STAGE_CLEAR_DRAIN: begin
                if (drain_done) begin
                    stage_next = STAGE_CLEAR;
                end
            end
            default: begin
                if (clear_done & pass_running & ~pass_done) begin
                    stage_next = STAGE_PASS;
                end else if (clear_done) begin
                    stage_next = STAGE_RUN;
                end
            end
        endcase
    end

    // Symbol boundary, followed on every accepted beat. After the post-reset
    // clear a low TVALID means the source is between symbols.
    logic in_symbol_next;

    always_comb begin
        if ((stage == STAGE_POWER_CLEAR) & clear_done) begin
            in_symbol_next = s_axis_tvalid;
        end else if (accept) begin
            in_symbol_next = ~s_axis_tlast;
        end else begin
            in_symbol_next = in_symbol;
        end
    end

    // Burst progress
    burst_t     burst_next;
    logic [1:0] ref_count_next;

    always_comb begin
        burst_next = burst;
        ref_count_next = ref_count;
        if (symbol_first) begin
            burst_next = start_burst;
            ref_count_next = start_ref_count;
        end
        if (data_start) begin
            burst_next = BURST_DATA;
        end
        if (refs_short) begin
            burst_next = BURST_SHORT;
        end
        if (ref_forward & s_axis_tlast) begin
            ref_count_next = ref_index + 2'd1;
            if (ref_last_symbol) begin
                burst_next = BURST_READY;
            end
        end
    end

    // Mode for the rest of the symbol
    mode_t mode_next;

    always_comb begin
        if (pilot_error) begin
            mode_next = MODE_DROP;
        end else if (pilot_forward & pilot_is_last) begin
            mode_next = MODE_DATA;
        end else begin
            mode_next = beat_mode;
        end
    end

    // Host clear: merged with a clear that is pending or running, and dropped
    // while the host side is in reset unless it holds the stream already
    logic clear_running;
    logic clear_pending_next;

    assign clear_running = (stage == STAGE_POWER_CLEAR) | (stage == STAGE_CLEAR_DRAIN) | (stage == STAGE_CLEAR);
    assign clear_pending_next = host_rst_n & ~clear_enter & (clear_pending | (clear_take & ~clear_running));

    // ------------------------------------------------------------------------
    // Stream ready
    // ------------------------------------------------------------------------

    // At a symbol start the stream waits for a pending clear, for a held
    // host read, and while armed for record credit. The credit seen here
    // does not yet count the symbol started in the last cycle or in this one.
    logic       symbol_start_next;
    logic       at_start_next;
    logic [2:0] credit_needed;
    logic       credit_short;
    logic       read_hold;
    logic       tready_next;

    assign symbol_start_next = data_start;
    assign at_start_next = ~in_symbol_next;
    assign credit_needed = {2'b00, symbol_start} + {2'b00, symbol_start_next};
    assign credit_short = credit <= credit_needed;
    assign tready_next = (stage_next == STAGE_RUN) & ~(at_start_next & (clear_pending_next | (host_arm & credit_short) | read_hold));

    // Host read hold
    // With P = 0 a data symbol can follow the last one at once, and its bins
    // leave a waiting host read no free cycle on the unit ports. The stream
    // then waits after the TLAST until the read is issued or the last bins
    // have been written, whichever is first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hold <= 1'b0;
        end else begin
            read_hold <= read_waiting & (pilot_total == 5'd0) & (burst == BURST_DATA) & (drain > 4'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= STAGE_POWER_CLEAR;
            s_axis_tready <= 1'b0;
            in_symbol <= 1'b1;
            mode <= MODE_DROP;
            burst <= BURST_NONE;
            ref_count <= '0;
            clear_pending <= 1'b0;
        end else begin
            stage <= stage_next;
            s_axis_tready <= tready_next;
            in_symbol <= in_symbol_next;
            if (accept) begin
                mode <= mode_next;
            end
            burst <= burst_next;
            ref_count <= ref_count_next;
            clear_pending <= clear_pending_next;
        end
    end

    // Burst parameters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_log2_latched <= '0;
            pilot_total <= '0;
        end else if (symbol_first & burst_opens) begin
            ref_log2_latched <= clamped_ref_log2;
            pilot_total <= clamped_pilots;
        end
    end

    assign ref_log2 = ref_log2_latched;

    // pixel width above 2^8 acts as 2^8
    logic [3:0] step_limited;

    assign step_limited = (host_step > 4'd8) ? 4'd8 : host_step;

    // Lane, raster and pass settings of the burst
    // They are taken in the cycle after the burst's first beat, which keeps
    // the stream inputs off the enables of these registers.
    logic        burst_opened;
    logic [2:0]  burst_mod0;
    logic [2:0]  burst_mod1;
    logic [9:0]  burst_class1_first;
    logic [9:0]  burst_class1_last;
    logic [13:0] burst_window_i;
    logic [13:0] burst_window_q;
    logic [3:0]  burst_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_opened <= 1'b0;
        end else begin
            burst_opened <= symbol_first & burst_opens;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_mod0 <= '0;
            burst_mod1 <= '0;
            burst_class1_first <= '0;
            burst_class1_last <= '0;
            burst_window_i <= '0;
            burst_window_q <= '0;
            burst_step <= '0;
        end else if (burst_opened) begin
            burst_mod0 <= host_mod0;
            burst_mod1 <= host_mod1;
            burst_class1_first <= host_class1_first;
            burst_class1_last <= host_class1_last;
            burst_window_i <= host_window_i;
            burst_window_q <= host_window_q;
            burst_step <= step_limited;
        end
    end

    // Pilot count and a symbol that ends on its last pilot. Such a symbol
    // gets its end marker after the phase update, so that its record
    // carries the updated phase.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_count <= '0;
            end_after_update <= 1'b0;
        end else begin
            if (pilot_forward) begin
                pilot_count <= pilot_index + 5'd1;
            end
            if (pilot_forward & pilot_is_last) begin
                end_after_update <= s_axis_tlast;
            end
        end
    end

    // Drain count since the last item entered the pipeline
    logic pipe_load;

    assign pipe_load = ref_forward | pilot_forward | data_forward | pilot_error | (update_end & end_after_update);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (pipe_load) begin
            drain <= DRAIN_CYCLES;
        end else if (!drain_done) begin
            drain <= drain - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Beat registers, L0
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            lane_valid <= '0;
            symbol_end <= 1'b0;
            symbol_abort <= 1'b0;
            symbol_start <= 1'b0;
        end else begin
            ref_valid <= ref_forward;
            lane_valid[0] <= data_forward | (pilot_forward & ~beat_slot);
            lane_valid[1] <= data_forward | (pilot_forward & beat_slot);
            symbol_end <= (data_forward & s_axis_tlast) | (update_end & end_after_update);
            symbol_abort <= pilot_error;
            symbol_start <= symbol_start_next;
        end
    end

    // Beat kind loads only with a beat that enters the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_first <= 1'b0;
            beat_pilot <= 1'b0;
            beat_last_pilot <= 1'b0;
        end else if (ref_forward | pilot_forward | data_forward) begin
            ref_first <= ref_index == 2'd0;
            beat_pilot <= pilot_forward;
            beat_last_pilot <= pilot_forward & pilot_is_last;
        end
    end

    // Beat fields load with every accepted beat, dropped ones too, and are
    // read only under the valids. Their enable then skips the decode of
    // TUSER, which left no time after the 3.3 ns input budget.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_pair <= '0;
            beat_data <= '0;
            beat_ref <= '0;
            beat_used <= '0;
        end else if (accept) begin
            beat_pair <= s_axis_tuser[8:0];
            beat_data <= s_axis_tdata;
            beat_ref <= s_axis_tuser[15:12];
            beat_used <= {s_axis_tuser[14], s_axis_tuser[12]};
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient pass and histogram clear
    // ------------------------------------------------------------------------

    // clear_start resets high, so the histograms are cleared in the first
    // cycle after every core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
            clear_start <= 1'b1;
        end else begin
            pass_start <= pass_begin;
            clear_start <= clear_begin;
        end
    end

    // The burst's settings reach the lanes, rasters and pass when the pass
    // starts, because the last bins of the previous burst may still be in
    // the lanes when the first reference symbol of the next one arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mod0 <= '0;
            mod1 <= '0;
            class1_first <= '0;
            class1_last <= '0;
            window_i <= '0;
            window_q <= '0;
            step <= '0;
        end else if (pass_begin) begin
            mod0 <= burst_mod0;
            mod1 <= burst_mod1;
            class1_first <= burst_class1_first;
            class1_last <= burst_class1_last;
            window_i <= burst_window_i;
            window_q <= burst_window_q;
            step <= burst_step;
        end
    end

    // A host clear can run alongside the pass, so the pass keeps its own flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_running <= 1'b0;
        end else if (pass_begin) begin
            pass_running <= 1'b1;
        end else if (pass_done) begin
            pass_running <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Host handshake
    // ------------------------------------------------------------------------

    // Copy of the aclk toggle; they differ in the first clk cycle of each
    // aclk cycle
    logic aclk_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aclk_phase <= 1'b0;
        end else begin
            aclk_phase <= aclk_toggle;
        end
    end

    assign aclk_first = aclk_toggle ^ aclk_phase;

    // Event levels, held until the host side acknowledges them
    logic [6:0] event_now;

    always_comb begin
        event_now = '0;
        event_now[EVENT_RECORD] = record_push;
        event_now[EVENT_BURST_END] = symbol_first & burst_open & ~burst_continues;
        event_now[EVENT_REFS_SHORT] = refs_short;
        event_now[EVENT_PILOT_ERROR] = pilot_error;
        event_now[EVENT_COEF_DONE] = pass_done;
        event_now[EVENT_CLEAR_DONE] = (stage == STAGE_CLEAR) & clear_done;
        event_now[EVENT_READY] = (stage == STAGE_POWER_CLEAR) & clear_done;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= '0;
        end else if (!host_rst_n) begin
            events <= '0;
        end else begin
            events <= event_now | (events & ~(event_ack & {7{aclk_first}}));
        end
    end

    // Status levels
    assign core_ready = stage != STAGE_POWER_CLEAR;
    assign burst_open = burst != BURST_NONE;
    assign clear_active = (stage == STAGE_CLEAR_DRAIN) | (stage == STAGE_CLEAR);
    assign clearing = clear_pending | clear_active;

    // Host reads of coefficients and error sums wait from the last reference
    // beat to the end of the pass
    assign pass_active = (stage == STAGE_PASS_DRAIN) | pass_running;

endmodule
