// Delays the iteration's input sample by M + 5 slots to meet the filtered noise
module cfr_delay_line #(
    parameter int TAPS = 31
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_strobe,
    input  logic        in_valid,
    input  logic [31:0] in_data,

    output logic        out_strobe,
    output logic        out_valid,
    output logic [31:0] out_data
);

    // With a strobe every 8 cycles the last entry holds a sample from
    // 8 * (M + 4) + 1 = 33 + 8M cycles after it was presented.
    localparam int M = (TAPS - 1) / 2;
    localparam int DEPTH = M + 5;

    logic gated_clk;

    cfr_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Entries
    logic [31:0] entry_data_q  [DEPTH];
    logic        entry_valid_q [DEPTH];

    always_ff @(posedge gated_clk) begin
        entry_data_q[0] <= in_data;
        for (int k = 1; k < DEPTH; k++) begin
            entry_data_q[k] <= entry_data_q[k-1];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            for (int k = 0; k < DEPTH; k++) begin
                entry_valid_q[k] <= 1'b0;
            end
        end else begin
            entry_valid_q[0] <= in_valid;
            for (int k = 1; k < DEPTH; k++) begin
                entry_valid_q[k] <= entry_valid_q[k-1];
            end
        end
    end

    // Output strobe, one cycle after the shift
    logic strobe_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= in_strobe;
        end
    end

    assign out_strobe = strobe_q;
    assign out_valid  = entry_valid_q[DEPTH-1];
    assign out_data   = entry_data_q[DEPTH-1];

endmodule
