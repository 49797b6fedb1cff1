// Noise tap line of one iteration with the pre-adders that both carriers share.
// A new noise sample shifts in at each strobe, and the slot phase then walks
// through the symmetric pairs, two per cycle (one at 15 taps). For each pair we
// register the sum and difference of the two taps, so the MACs see one pair
// per phase. The phase and the accumulator clear are broadcast from here too.
module cfr_tap_line #(
    parameter int TAPS = 31
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_strobe,
    input  logic [11:0] noise_i,
    input  logic [11:0] noise_q,

    output logic [12:0] preadd_sum_i  [2],
    output logic [12:0] preadd_sum_q  [2],
    output logic [12:0] preadd_diff_i [2],
    output logic [12:0] preadd_diff_q [2],
    output logic        acc_clear
);

    localparam int M = (TAPS - 1) / 2;
    localparam int MACS = (TAPS <= 15) ? 1 : 2;

    // Taps, {Q, I}, newest first
    logic gated_clk;

    cfr_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    logic [23:0] tap_q [TAPS];

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            for (int k = 0; k < TAPS; k++) begin
                tap_q[k] <= '0;
            end
        end else begin
            tap_q[0] <= {noise_q, noise_i};
            for (int k = 1; k < TAPS; k++) begin
                tap_q[k] <= tap_q[k-1];
            end
        end
    end

    // Slot phase and accumulator clear
    logic [2:0] bcast_phase_q;
    logic       bcast_clear_q;

    always_ff @(posedge clk) begin
        if (rst || in_strobe) begin
            bcast_phase_q <= '0;
        end else begin
            bcast_phase_q <= bcast_phase_q + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bcast_clear_q <= 1'b0;
        end else begin
            bcast_clear_q <= (bcast_phase_q == 3'd1);
        end
    end

    assign acc_clear = bcast_clear_q;

    // Pair selection and pre-add
    logic [12:0] bcast_preadd_sum_i_q  [MACS];
    logic [12:0] bcast_preadd_sum_q_q  [MACS];
    logic [12:0] bcast_preadd_diff_i_q [MACS];
    logic [12:0] bcast_preadd_diff_q_q [MACS];

    for (genvar u = 0; u < MACS; u++) begin : mac
        logic [4:0]  pair;
        logic [23:0] newer;
        logic [23:0] older;
        logic        symmetric;

        // Pairs above M select nothing, and the centre pair has no partner
        always_comb begin
            pair      = 5'(MACS * bcast_phase_q + u);
            newer     = '0;
            older     = '0;
            symmetric = 1'b0;
            for (int p = 0; p <= M; p++) begin
                if (int'(pair) == p) begin
                    newer = tap_q[p];
                    if (p < M) begin
                        older     = tap_q[TAPS-1-p];
                        symmetric = 1'b1;
                    end
                end
            end
        end

        logic signed [12:0] newer_i;
        logic signed [12:0] newer_q;
        logic signed [12:0] older_i;
        logic signed [12:0] older_q;

        assign newer_i = 13'(signed'(newer[11:0]));
        assign newer_q = 13'(signed'(newer[23:12]));
        assign older_i = 13'(signed'(older[11:0]));
        assign older_q = 13'(signed'(older[23:12]));

        always_ff @(posedge clk) begin
            bcast_preadd_sum_i_q[u]  <= newer_i + older_i;
            bcast_preadd_sum_q_q[u]  <= newer_q + older_q;
            bcast_preadd_diff_i_q[u] <= symmetric ? newer_i - older_i : '0;
            bcast_preadd_diff_q_q[u] <= symmetric ? newer_q - older_q : '0;
        end

        assign preadd_sum_i[u]  = bcast_preadd_sum_i_q[u];
        assign preadd_sum_q[u]  = bcast_preadd_sum_q_q[u];
        assign preadd_diff_i[u] = bcast_preadd_diff_i_q[u];
        assign preadd_diff_q[u] = bcast_preadd_diff_q_q[u];
    end

    // A single MAC leaves the second outputs unused
    for (genvar u = MACS; u < 2; u++) begin : no_mac
        assign preadd_sum_i[u]  = '0;
        assign preadd_sum_q[u]  = '0;
        assign preadd_diff_i[u] = '0;
        assign preadd_diff_q[u] = '0;
    end

endmodule
