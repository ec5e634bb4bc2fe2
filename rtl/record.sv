// ============================================================================
// record.sv
// Symbol error sums, record FIFO and result stream
// ============================================================================

module record (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        symbol_start,

    // First reference beat of a burst and lane error powers at L9
    input  logic        burst_start,
    input  logic        err0_valid,
    input  logic [28:0] err0_power,
    input  logic        err1_valid,
    input  logic [28:0] err1_power,
    input  logic        err_end,
    input  logic        err_abort,
    input  logic [15:0] phase,

    // Result stream
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    output logic [2:0]  credit,
    output logic        push,
    output logic [15:0] symbols,
    output logic        busy
);

    // ------------------------------------------------------------------------
    // Symbol sum
    // ------------------------------------------------------------------------

    // The lanes sit at the north and south edges, so their powers and the
    // symbol markers are registered here before they are added.
    logic [28:0] power0;
    logic [28:0] power1;
    logic        power_valid;
    logic        end_held;
    logic        abort_held;
    logic        burst_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power0      <= '0;
            power1      <= '0;
            power_valid <= 1'b0;
            end_held    <= 1'b0;
            abort_held  <= 1'b0;
            burst_held  <= 1'b0;
        end else begin
            power0      <= err0_valid ? err0_power : 29'd0;
            power1      <= err1_valid ? err1_power : 29'd0;
            power_valid <= err0_valid | err1_valid;
            end_held    <= err_end;
            abort_held  <= err_abort;
            burst_held  <= burst_start;
        end
    end

    logic [31:0] sum;
    logic [33:0] total;
    logic [31:0] sum_next;

    assign total = {2'b00, sum} + {5'd0, power0} + {5'd0, power1};
    assign sum_next = (total[33:32] != 2'b00) ? 32'hFFFF_FFFF : total[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (end_held | abort_held) begin
            sum <= '0;
        end else if (power_valid) begin
            sum <= sum_next;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic [63:0] entry [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic        pop;
    logic [1:0]  read_next;
    logic [2:0]  count_next;

    assign push = end_held;
    assign pop = m_axis_tvalid & m_axis_tready;
    assign read_next = read_pointer + {1'b0, pop};
    assign count_next = count + {2'b00, push} - {2'b00, pop};

    // m_axis_tdata is decoded from the entries by the read pointer. The
    // entries have no reset and the read pointer is cleared synchronously,
    // so the core reset reaches m_axis_tdata only at a clock edge, through
    // the read multiplexer. The read pointer is cleared one edge after the
    // write pointer and count, while m_axis_tvalid is held low, so no pop
    // meets the difference.
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= {symbols, phase, sum_next};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    // Stream outputs
    // TVALID comes from a register, so a core reset reaches the port through
    // one clear pin. TDATA is read only while TVALID is high.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else begin
            m_axis_tvalid <= count_next != 3'd0;
        end
    end

    assign m_axis_tdata = entry[read_pointer];

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------

    // Symbols started and not yet pushed or discarded
    logic [2:0] open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= '0;
        end else begin
            open <= open + {2'b00, symbol_start} - {2'b00, end_held | abort_held};
        end
    end

    assign credit = 3'd4 - count - open;

    // ------------------------------------------------------------------------
    // Records of the burst
    // ------------------------------------------------------------------------

    // The count restarts when the burst's first reference beat reaches L10,
    // the stage of the push. Records of the previous burst still in the
    // lanes then keep their index and are not counted in the new burst.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols <= '0;
        end else if (burst_held) begin
            symbols <= '0;
        end else if (push) begin
            symbols <= symbols + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------------

    // The clock also runs during a core reset, which clears the read pointer
    // synchronously.
    assign busy = ~rst_n | symbol_start | burst_start | burst_held | (count != 3'd0) | (open != 3'd0);

endmodule
