// ============================================================================
// tracker.sv
// Pilot sum, residual angle, common phase and phasor
// ============================================================================

module tracker (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               burst_start,
    input  logic               symbol_start,

    input  logic               pilot0_valid,
    input  logic               pilot0_last,
    input  logic signed [13:0] pilot0_d_i,
    input  logic signed [13:0] pilot0_d_q,
    input  logic [1:0]         pilot0_ref,

    input  logic               pilot1_valid,
    input  logic               pilot1_last,
    input  logic signed [13:0] pilot1_d_i,
    input  logic signed [13:0] pilot1_d_q,
    input  logic [1:0]         pilot1_ref,

    output logic [15:0]        phase,
    output logic signed [13:0] phasor_c,
    output logic signed [13:0] phasor_s,
    output logic               update_done,
    output logic               busy
);

    // ------------------------------------------------------------------------
    // Pilot sum
    // ------------------------------------------------------------------------

    // The lanes never present pilots in the same cycle.
    logic               pilot_valid;
    logic               pilot_last;
    logic signed [13:0] pilot_i;
    logic signed [13:0] pilot_q;
    logic [1:0]         pilot_ref;

    assign pilot_valid = pilot0_valid | pilot1_valid;
    assign pilot_last  = pilot0_last | pilot1_last;
    assign pilot_i     = pilot1_valid ? pilot1_d_i : pilot0_d_i;
    assign pilot_q     = pilot1_valid ? pilot1_d_q : pilot0_d_q;
    assign pilot_ref   = pilot1_valid ? pilot1_ref : pilot0_ref;

    // D conj(X)
    logic signed [14:0] term_i;
    logic signed [14:0] term_q;

    always_comb begin
        case (pilot_ref)
            2'd0: begin
                term_i = 15'(pilot_i);
                term_q = 15'(pilot_q);
            end
            2'd1: begin
                term_i = 15'(pilot_q);
                term_q = -15'(pilot_i);
            end
            2'd2: begin
                term_i = -15'(pilot_i);
                term_q = -15'(pilot_q);
            end
            default: begin
                term_i = -15'(pilot_q);
                term_q = 15'(pilot_i);
            end
        endcase
    end

    // Symbol start at L6
    // The sum restarts when the symbol's first beat reaches L6, because pilot
    // terms of a dropped symbol can still be in the lanes when the next starts.
    logic [6:1] marker_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_start <= '0;
        end else begin
            marker_start <= {marker_start[5:1], symbol_start};
        end
    end

    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;
    logic               summed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i  <= '0;
            sum_q  <= '0;
            summed <= 1'b0;
        end else begin
            if (burst_start || marker_start[6]) begin
                sum_i <= pilot_valid ? 19'(term_i) : 19'sd0;
                sum_q <= pilot_valid ? 19'(term_q) : 19'sd0;
            end else if (pilot_valid) begin
                sum_i <= sum_i + 19'(term_i);
                sum_q <= sum_q + 19'(term_q);
            end
            summed <= pilot_valid & pilot_last & ~burst_start;
        end
    end

    // ------------------------------------------------------------------------
    // Residual angle
    // ------------------------------------------------------------------------

    logic        vector_done;
    logic [15:0] residual;

    cordic_vector u_vector (
        .clk   (clk),
        .rst_n (rst_n),
        .start (summed),
        .in_i  (sum_i),
        .in_q  (sum_q),
        .done  (vector_done),
        .angle (residual)
    );

    // ------------------------------------------------------------------------
    // Phase and phasor
    // ------------------------------------------------------------------------

    // A burst start abandons an update in progress and rotates to phase 0.
    logic        vectoring;
    logic        rotating;
    logic        symbol_update;
    logic [15:0] next_phase;
    logic        rotate_start;
    logic [15:0] rotate_angle;

    assign rotate_start = burst_start | (vector_done & vectoring);
    assign rotate_angle = burst_start ? 16'd0 : phase + residual;

    logic               rotate_done;
    logic signed [13:0] cosine;
    logic signed [13:0] sine;

    cordic_rotate u_rotate (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (rotate_start),
        .angle  (rotate_angle),
        .done   (rotate_done),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vectoring     <= 1'b0;
            rotating      <= 1'b0;
            symbol_update <= 1'b0;
            next_phase    <= '0;
        end else begin
            if (burst_start) begin
                vectoring <= 1'b0;
            end else if (summed) begin
                vectoring <= 1'b1;
            end else if (vector_done) begin
                vectoring <= 1'b0;
            end

            if (rotate_start) begin
                rotating      <= 1'b1;
                symbol_update <= ~burst_start;
                next_phase    <= rotate_angle;
            end else if (rotate_done) begin
                rotating <= 1'b0;
            end
        end
    end

    // Phase and phasor change at one edge. The reset value is the phasor of
    // phase 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            phasor_c    <= 14'sd4097;
            phasor_s    <= 14'sd0;
            update_done <= 1'b0;
        end else begin
            if (rotate_done && rotating) begin
                phase    <= next_phase;
                phasor_c <= cosine;
                phasor_s <= sine;
            end
            update_done <= rotate_done & rotating & symbol_update;
        end
    end

    assign busy = (|marker_start) | summed | vectoring | rotating | update_done;

endmodule
