// Stream input: port register, slot timer and accept rule.
// A valid in the port register is accepted when the block is empty (the slot
// timer then restarts at this cycle) or when the timer reads 0, and is dropped
// with a sticky grid error otherwise. Valids are ignored until the compute side
// has taken its first set after reset. The in-flight count tracks accepted
// samples that have not yet left on m_axis.
module cfr_stream_in (
    input  logic        clk,
    input  logic        rst,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        ready,
    input  logic        out_valid,
    input  logic        clear_error,
    output logic        strobe,
    output logic        valid,
    output logic [31:0] data,
    output logic        grid_error
);

    logic [31:0] in_data_q;
    logic        in_valid_q;
    logic [2:0]  slot_timer_q;
    logic [5:0]  in_flight_q;
    logic        grid_error_q;

    // Port register
    always_ff @(posedge clk) begin
        in_data_q <= s_axis_tdata;
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= s_axis_tvalid;
        end
    end

    // Accept rule
    logic candidate;
    logic empty;
    logic on_grid;
    logic accept;
    logic realign;
    logic drop;

    assign candidate = in_valid_q & ready;
    assign empty     = (in_flight_q == {5'd0, out_valid});
    assign on_grid   = (slot_timer_q == 3'd0);
    assign accept    = candidate & (empty | on_grid);
    assign realign   = candidate & empty & ~on_grid;
    assign drop      = candidate & ~empty & ~on_grid;

    // Slot timer
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_timer_q <= 3'd0;
        end else if (realign) begin
            slot_timer_q <= 3'd1;
        end else begin
            slot_timer_q <= slot_timer_q + 3'd1;
        end
    end

    // In-flight count
    // At most 40 samples are in flight at 31 taps (L - 1 = 313 cycles at one
    // sample per 8), so 6 bits hold the count with margin.
    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight_q <= 6'd0;
        end else begin
            in_flight_q <= in_flight_q + {5'd0, accept} - {5'd0, out_valid};
        end
    end

    // Grid error, a new drop wins over a clear
    always_ff @(posedge clk) begin
        if (rst) begin
            grid_error_q <= 1'b0;
        end else if (drop) begin
            grid_error_q <= 1'b1;
        end else if (clear_error) begin
            grid_error_q <= 1'b0;
        end
    end

    assign strobe     = ~rst & (on_grid | realign);
    assign valid      = accept;
    assign data       = accept ? in_data_q : 32'd0;
    assign grid_error = grid_error_q;

    // Checks
    no_count_underflow: assert property (
        @(posedge clk) disable iff (rst) out_valid |-> (in_flight_q != 6'd0)
    );
    no_count_overflow: assert property (
        @(posedge clk) disable iff (rst) accept |-> (in_flight_q != 6'd63)
    );

endmodule
