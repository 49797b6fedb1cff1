// Subtracts the rounded, filtered noise of both carriers from the delayed sample
module cfr_subtract (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_strobe,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [33:0] f0_i,
    input  logic [33:0] f0_q,
    input  logic [33:0] f1_i,
    input  logic [33:0] f1_q,

    output logic        out_strobe,
    output logic        out_valid,
    output logic [31:0] out_data
);

    // Divide by 2^10, round half to even
    function automatic logic signed [24:0] round_even(input logic signed [34:0] value);
        logic signed [24:0] truncated;
        logic               round_up;

        truncated = value[34:10];
        round_up  = value[9] & ((|value[8:0]) | truncated[0]);
        return truncated + 25'(round_up);
    endfunction

    function automatic logic [15:0] subtract_saturate(
        input logic signed [15:0] sample,
        input logic signed [24:0] noise
    );
        logic signed [25:0] difference;

        difference = 26'(sample) - 26'(noise);
        if (difference > 26'sd32767) begin
            return 16'h7fff;
        end else if (difference < -26'sd32768) begin
            return 16'h8000;
        end else begin
            return difference[15:0];
        end
    endfunction

    // Strobes
    logic sub1_strobe_q;
    logic sub2_strobe_q;
    logic sub3_strobe_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            sub1_strobe_q <= 1'b0;
            sub2_strobe_q <= 1'b0;
            sub3_strobe_q <= 1'b0;
        end else begin
            sub1_strobe_q <= in_strobe;
            sub2_strobe_q <= sub1_strobe_q;
            sub3_strobe_q <= sub2_strobe_q;
        end
    end

    // Stage 1, carrier sums
    logic gated_clk1;

    cfr_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (in_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk1)
    );

    logic signed [34:0] sub1_sum_i_q;
    logic signed [34:0] sub1_sum_q_q;
    logic [31:0]        sub1_data_q;
    logic               sub1_valid_q;

    always_ff @(posedge gated_clk1) begin
        sub1_sum_i_q <= 35'(signed'(f0_i)) + 35'(signed'(f1_i));
        sub1_sum_q_q <= 35'(signed'(f0_q)) + 35'(signed'(f1_q));
        sub1_data_q  <= in_data;
        if (rst) begin
            sub1_valid_q <= 1'b0;
        end else begin
            sub1_valid_q <= in_valid;
        end
    end

    // Stage 2, rounding
    logic gated_clk2;

    cfr_clock_gate u_gate2 (
        .clk         (clk),
        .enable      (sub1_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk2)
    );

    logic signed [24:0] sub2_round_i_q;
    logic signed [24:0] sub2_round_q_q;
    logic [31:0]        sub2_data_q;
    logic               sub2_valid_q;

    always_ff @(posedge gated_clk2) begin
        sub2_round_i_q <= round_even(sub1_sum_i_q);
        sub2_round_q_q <= round_even(sub1_sum_q_q);
        sub2_data_q    <= sub1_data_q;
        if (rst) begin
            sub2_valid_q <= 1'b0;
        end else begin
            sub2_valid_q <= sub1_valid_q;
        end
    end

    // Stage 3, subtraction and saturation
    logic gated_clk3;

    cfr_clock_gate u_gate3 (
        .clk         (clk),
        .enable      (sub2_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk3)
    );

    logic [31:0] sub3_data_q;
    logic        sub3_valid_q;

    always_ff @(posedge gated_clk3) begin
        sub3_data_q[15:0]  <= subtract_saturate(sub2_data_q[15:0], sub2_round_i_q);
        sub3_data_q[31:16] <= subtract_saturate(sub2_data_q[31:16], sub2_round_q_q);
        if (rst) begin
            sub3_valid_q <= 1'b0;
        end else begin
            sub3_valid_q <= sub2_valid_q;
        end
    end

    assign out_strobe = sub3_strobe_q;
    assign out_valid  = sub3_valid_q;
    assign out_data   = sub3_data_q;

endmodule
