// Polar clipper of one iteration. We fold the sample into the right half plane,
// measure it with a vectoring CORDIC that keeps its 16 direction bits, and rotate
// the excess over K*T back along those directions. The result is scaled by 1/K^2,
// rounded to Q2.10 and unfolded. Each of the 20 stages sits behind its own clock
// gate, opened by the slot strobe one stage ahead.
module cfr_clipper (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_strobe,
    input  logic        in_valid,
    input  logic [31:0] in_data,

    input  logic [18:0] kt,

    output logic        pre_strobe,
    output logic        out_strobe,
    output logic [11:0] noise_i,
    output logic [11:0] noise_q
);

    typedef struct packed {
        logic signed [19:0] x;
        logic signed [19:0] y;
    } vector_t;

    // One CORDIC micro-rotation on 20-bit words. The vectoring turns clockwise
    // where d = 1, and the rotation replays each d the other way.
    function automatic vector_t micro_rotate(
        input logic signed [19:0] x,
        input logic signed [19:0] y,
        input logic               clockwise,
        input int                 shift
    );
        vector_t result;
        if (clockwise) begin
            result.x = x + (y >>> shift);
            result.y = y - (x >>> shift);
        end else begin
            result.x = x - (y >>> shift);
            result.y = y + (x >>> shift);
        end
        return result;
    endfunction

    // x * 48334 in canonical signed digits: 2^16 - 2^14 - 2^10 + 2^8 - 2^6 + 2^4 - 2^1
    function automatic logic signed [35:0] gain_product(input logic signed [19:0] value);
        logic signed [35:0] wide;
        wide = 36'(value);
        return (wide <<< 16) - (wide <<< 14) - (wide <<< 10) + (wide <<< 8)
             - (wide <<< 6) + (wide <<< 4) - (wide <<< 1);
    endfunction

    // Round half to even by 2^24, then negate if folded
    function automatic logic [11:0] round_unfold(input logic [35:0] product, input logic fold);
        logic        round_up;
        logic [11:0] rounded;
        round_up = product[23] & (product[24] | (|product[22:0]));
        rounded = product[35:24] + 12'(round_up);
        return fold ? -rounded : rounded;
    endfunction

    // Slot strobe, one bit per stage
    logic s01_strobe_q;
    logic s02_strobe_q;
    logic s03_strobe_q;
    logic s04_strobe_q;
    logic s05_strobe_q;
    logic s06_strobe_q;
    logic s07_strobe_q;
    logic s08_strobe_q;
    logic s09_strobe_q;
    logic s10_strobe_q;
    logic s11_strobe_q;
    logic s12_strobe_q;
    logic s13_strobe_q;
    logic s14_strobe_q;
    logic s15_strobe_q;
    logic s16_strobe_q;
    logic s17_strobe_q;
    logic s18_strobe_q;
    logic s19_strobe_q;
    logic s20_strobe_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            s01_strobe_q <= 1'b0;
            s02_strobe_q <= 1'b0;
            s03_strobe_q <= 1'b0;
            s04_strobe_q <= 1'b0;
            s05_strobe_q <= 1'b0;
            s06_strobe_q <= 1'b0;
            s07_strobe_q <= 1'b0;
            s08_strobe_q <= 1'b0;
            s09_strobe_q <= 1'b0;
            s10_strobe_q <= 1'b0;
            s11_strobe_q <= 1'b0;
            s12_strobe_q <= 1'b0;
            s13_strobe_q <= 1'b0;
            s14_strobe_q <= 1'b0;
            s15_strobe_q <= 1'b0;
            s16_strobe_q <= 1'b0;
            s17_strobe_q <= 1'b0;
            s18_strobe_q <= 1'b0;
            s19_strobe_q <= 1'b0;
            s20_strobe_q <= 1'b0;
        end else begin
            s01_strobe_q <= in_strobe;
            s02_strobe_q <= s01_strobe_q;
            s03_strobe_q <= s02_strobe_q;
            s04_strobe_q <= s03_strobe_q;
            s05_strobe_q <= s04_strobe_q;
            s06_strobe_q <= s05_strobe_q;
            s07_strobe_q <= s06_strobe_q;
            s08_strobe_q <= s07_strobe_q;
            s09_strobe_q <= s08_strobe_q;
            s10_strobe_q <= s09_strobe_q;
            s11_strobe_q <= s10_strobe_q;
            s12_strobe_q <= s11_strobe_q;
            s13_strobe_q <= s12_strobe_q;
            s14_strobe_q <= s13_strobe_q;
            s15_strobe_q <= s14_strobe_q;
            s16_strobe_q <= s15_strobe_q;
            s17_strobe_q <= s16_strobe_q;
            s18_strobe_q <= s17_strobe_q;
            s19_strobe_q <= s18_strobe_q;
            s20_strobe_q <= s19_strobe_q;
        end
    end

    // Stage 01: fold into I >= 0
    logic               s01_valid_q;
    logic               s01_fold_q;
    logic signed [19:0] s01_x_q;
    logic signed [19:0] s01_y_q;
    logic               s01_gclk;
    logic               in_fold;
    logic signed [16:0] in_i;
    logic signed [16:0] in_q;

    // Negate on 17 bits, since -(-32768) does not fit in 16
    assign in_fold = in_data[15];
    assign in_i = in_fold ? -{in_data[15], in_data[15:0]} : {in_data[15], in_data[15:0]};
    assign in_q = in_fold ? -{in_data[31], in_data[31:16]} : {in_data[31], in_data[31:16]};

    cfr_clock_gate u_gate_s01 (
        .clk         (clk),
        .enable      (in_strobe | rst),
        .test_enable (scan_en),
        .gated_clk   (s01_gclk)
    );

    always_ff @(posedge s01_gclk) begin
        if (rst)
            s01_valid_q <= 1'b0;
        else
            s01_valid_q <= in_valid;
        s01_fold_q <= in_fold;
        s01_x_q <= {in_i[16], in_i, 2'b00};
        s01_y_q <= {in_q[16], in_q, 2'b00};
    end

    // Stage 02: vectoring, i = 0 and 1
    logic               s02_valid_q;
    logic               s02_fold_q;
    logic signed [19:0] s02_x_q;
    logic signed [19:0] s02_y_q;
    logic [1:0]         s02_dir_q;
    logic               s02_gclk;
    vector_t            s02_mid;
    vector_t            s02_next;

    assign s02_mid = micro_rotate(s01_x_q, s01_y_q, !s01_y_q[19], 0);
    assign s02_next = micro_rotate(s02_mid.x, s02_mid.y, !s02_mid.y[19], 1);

    cfr_clock_gate u_gate_s02 (
        .clk         (clk),
        .enable      (s01_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s02_gclk)
    );

    always_ff @(posedge s02_gclk) begin
        if (rst)
            s02_valid_q <= 1'b0;
        else
            s02_valid_q <= s01_valid_q;
        s02_fold_q <= s01_fold_q;
        s02_x_q <= s02_next.x;
        s02_y_q <= s02_next.y;
        s02_dir_q <= {!s02_mid.y[19], !s01_y_q[19]};
    end

    // Stage 03: vectoring, i = 2 and 3
    logic               s03_valid_q;
    logic               s03_fold_q;
    logic signed [19:0] s03_x_q;
    logic signed [19:0] s03_y_q;
    logic [3:0]         s03_dir_q;
    logic               s03_gclk;
    vector_t            s03_mid;
    vector_t            s03_next;

    assign s03_mid = micro_rotate(s02_x_q, s02_y_q, !s02_y_q[19], 2);
    assign s03_next = micro_rotate(s03_mid.x, s03_mid.y, !s03_mid.y[19], 3);

    cfr_clock_gate u_gate_s03 (
        .clk         (clk),
        .enable      (s02_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s03_gclk)
    );

    always_ff @(posedge s03_gclk) begin
        if (rst)
            s03_valid_q <= 1'b0;
        else
            s03_valid_q <= s02_valid_q;
        s03_fold_q <= s02_fold_q;
        s03_x_q <= s03_next.x;
        s03_y_q <= s03_next.y;
        s03_dir_q <= {!s03_mid.y[19], !s02_y_q[19], s02_dir_q};
    end

    // Stage 04: vectoring, i = 4 and 5
    logic               s04_valid_q;
    logic               s04_fold_q;
    logic signed [19:0] s04_x_q;
    logic signed [19:0] s04_y_q;
    logic [5:0]         s04_dir_q;
    logic               s04_gclk;
    vector_t            s04_mid;
    vector_t            s04_next;

    assign s04_mid = micro_rotate(s03_x_q, s03_y_q, !s03_y_q[19], 4);
    assign s04_next = micro_rotate(s04_mid.x, s04_mid.y, !s04_mid.y[19], 5);

    cfr_clock_gate u_gate_s04 (
        .clk         (clk),
        .enable      (s03_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s04_gclk)
    );

    always_ff @(posedge s04_gclk) begin
        if (rst)
            s04_valid_q <= 1'b0;
        else
            s04_valid_q <= s03_valid_q;
        s04_fold_q <= s03_fold_q;
        s04_x_q <= s04_next.x;
        s04_y_q <= s04_next.y;
        s04_dir_q <= {!s04_mid.y[19], !s03_y_q[19], s03_dir_q};
    end

    // Stage 05: vectoring, i = 6 and 7
    logic               s05_valid_q;
    logic               s05_fold_q;
    logic signed [19:0] s05_x_q;
    logic signed [19:0] s05_y_q;
    logic [7:0]         s05_dir_q;
    logic               s05_gclk;
    vector_t            s05_mid;
    vector_t            s05_next;

    assign s05_mid = micro_rotate(s04_x_q, s04_y_q, !s04_y_q[19], 6);
    assign s05_next = micro_rotate(s05_mid.x, s05_mid.y, !s05_mid.y[19], 7);

    cfr_clock_gate u_gate_s05 (
        .clk         (clk),
        .enable      (s04_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s05_gclk)
    );

    always_ff @(posedge s05_gclk) begin
        if (rst)
            s05_valid_q <= 1'b0;
        else
            s05_valid_q <= s04_valid_q;
        s05_fold_q <= s04_fold_q;
        s05_x_q <= s05_next.x;
        s05_y_q <= s05_next.y;
        s05_dir_q <= {!s05_mid.y[19], !s04_y_q[19], s04_dir_q};
    end

    // Stage 06: vectoring, i = 8 and 9
    logic               s06_valid_q;
    logic               s06_fold_q;
    logic signed [19:0] s06_x_q;
    logic signed [19:0] s06_y_q;
    logic [9:0]         s06_dir_q;
    logic               s06_gclk;
    vector_t            s06_mid;
    vector_t            s06_next;

    assign s06_mid = micro_rotate(s05_x_q, s05_y_q, !s05_y_q[19], 8);
    assign s06_next = micro_rotate(s06_mid.x, s06_mid.y, !s06_mid.y[19], 9);

    cfr_clock_gate u_gate_s06 (
        .clk         (clk),
        .enable      (s05_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s06_gclk)
    );

    always_ff @(posedge s06_gclk) begin
        if (rst)
            s06_valid_q <= 1'b0;
        else
            s06_valid_q <= s05_valid_q;
        s06_fold_q <= s05_fold_q;
        s06_x_q <= s06_next.x;
        s06_y_q <= s06_next.y;
        s06_dir_q <= {!s06_mid.y[19], !s05_y_q[19], s05_dir_q};
    end

    // Stage 07: vectoring, i = 10 and 11
    logic               s07_valid_q;
    logic               s07_fold_q;
    logic signed [19:0] s07_x_q;
    logic signed [19:0] s07_y_q;
    logic [11:0]        s07_dir_q;
    logic               s07_gclk;
    vector_t            s07_mid;
    vector_t            s07_next;

    assign s07_mid = micro_rotate(s06_x_q, s06_y_q, !s06_y_q[19], 10);
    assign s07_next = micro_rotate(s07_mid.x, s07_mid.y, !s07_mid.y[19], 11);

    cfr_clock_gate u_gate_s07 (
        .clk         (clk),
        .enable      (s06_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s07_gclk)
    );

    always_ff @(posedge s07_gclk) begin
        if (rst)
            s07_valid_q <= 1'b0;
        else
            s07_valid_q <= s06_valid_q;
        s07_fold_q <= s06_fold_q;
        s07_x_q <= s07_next.x;
        s07_y_q <= s07_next.y;
        s07_dir_q <= {!s07_mid.y[19], !s06_y_q[19], s06_dir_q};
    end

    // Stage 08: vectoring, i = 12 and 13
    logic               s08_valid_q;
    logic               s08_fold_q;
    logic signed [19:0] s08_x_q;
    logic signed [19:0] s08_y_q;
    logic [13:0]        s08_dir_q;
    logic               s08_gclk;
    vector_t            s08_mid;
    vector_t            s08_next;

    assign s08_mid = micro_rotate(s07_x_q, s07_y_q, !s07_y_q[19], 12);
    assign s08_next = micro_rotate(s08_mid.x, s08_mid.y, !s08_mid.y[19], 13);

    cfr_clock_gate u_gate_s08 (
        .clk         (clk),
        .enable      (s07_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s08_gclk)
    );

    always_ff @(posedge s08_gclk) begin
        if (rst)
            s08_valid_q <= 1'b0;
        else
            s08_valid_q <= s07_valid_q;
        s08_fold_q <= s07_fold_q;
        s08_x_q <= s08_next.x;
        s08_y_q <= s08_next.y;
        s08_dir_q <= {!s08_mid.y[19], !s07_y_q[19], s07_dir_q};
    end

    // Stage 09: vectoring, i = 14 and 15
    logic               s09_valid_q;
    logic               s09_fold_q;
    logic signed [19:0] s09_x_q;
    logic [15:0]        s09_dir_q;
    logic               s09_gclk;
    vector_t            s09_mid;
    // The last vectoring step needs no y
    /* verilator lint_off UNUSEDSIGNAL */
    vector_t            s09_next;
    /* verilator lint_on UNUSEDSIGNAL */

    assign s09_mid = micro_rotate(s08_x_q, s08_y_q, !s08_y_q[19], 14);
    assign s09_next = micro_rotate(s09_mid.x, s09_mid.y, !s09_mid.y[19], 15);

    cfr_clock_gate u_gate_s09 (
        .clk         (clk),
        .enable      (s08_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s09_gclk)
    );

    always_ff @(posedge s09_gclk) begin
        if (rst)
            s09_valid_q <= 1'b0;
        else
            s09_valid_q <= s08_valid_q;
        s09_fold_q <= s08_fold_q;
        s09_x_q <= s09_next.x;
        s09_dir_q <= {!s09_mid.y[19], !s08_y_q[19], s08_dir_q};
    end

    // Stage 10: compare with K*T
    logic               s10_valid_q;
    logic               s10_fold_q;
    logic signed [19:0] s10_excess_q;
    logic [15:0]        s10_dir_q;
    logic               s10_gclk;
    logic signed [20:0] s10_diff;

    assign s10_diff = {s09_x_q[19], s09_x_q} - {2'b00, kt};

    cfr_clock_gate u_gate_s10 (
        .clk         (clk),
        .enable      (s09_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s10_gclk)
    );

    always_ff @(posedge s10_gclk) begin
        if (rst)
            s10_valid_q <= 1'b0;
        else
            s10_valid_q <= s09_valid_q;
        s10_fold_q <= s09_fold_q;
        s10_excess_q <= (s10_diff > 0) ? s10_diff[19:0] : '0;
        s10_dir_q <= s09_dir_q;
    end

    // Stage 11: rotation, i = 0 and 1
    logic               s11_valid_q;
    logic               s11_fold_q;
    logic signed [19:0] s11_x_q;
    logic signed [19:0] s11_y_q;
    logic [15:2]        s11_dir_q;
    logic               s11_gclk;
    vector_t            s11_mid;
    vector_t            s11_next;

    assign s11_mid = micro_rotate(s10_excess_q, '0, !s10_dir_q[0], 0);
    assign s11_next = micro_rotate(s11_mid.x, s11_mid.y, !s10_dir_q[1], 1);

    cfr_clock_gate u_gate_s11 (
        .clk         (clk),
        .enable      (s10_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s11_gclk)
    );

    always_ff @(posedge s11_gclk) begin
        if (rst)
            s11_valid_q <= 1'b0;
        else
            s11_valid_q <= s10_valid_q;
        s11_fold_q <= s10_fold_q;
        s11_x_q <= s11_next.x;
        s11_y_q <= s11_next.y;
        s11_dir_q <= s10_dir_q[15:2];
    end

    // Stage 12: rotation, i = 2 and 3
    logic               s12_valid_q;
    logic               s12_fold_q;
    logic signed [19:0] s12_x_q;
    logic signed [19:0] s12_y_q;
    logic [15:4]        s12_dir_q;
    logic               s12_gclk;
    vector_t            s12_mid;
    vector_t            s12_next;

    assign s12_mid = micro_rotate(s11_x_q, s11_y_q, !s11_dir_q[2], 2);
    assign s12_next = micro_rotate(s12_mid.x, s12_mid.y, !s11_dir_q[3], 3);

    cfr_clock_gate u_gate_s12 (
        .clk         (clk),
        .enable      (s11_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s12_gclk)
    );

    always_ff @(posedge s12_gclk) begin
        if (rst)
            s12_valid_q <= 1'b0;
        else
            s12_valid_q <= s11_valid_q;
        s12_fold_q <= s11_fold_q;
        s12_x_q <= s12_next.x;
        s12_y_q <= s12_next.y;
        s12_dir_q <= s11_dir_q[15:4];
    end

    // Stage 13: rotation, i = 4 and 5
    logic               s13_valid_q;
    logic               s13_fold_q;
    logic signed [19:0] s13_x_q;
    logic signed [19:0] s13_y_q;
    logic [15:6]        s13_dir_q;
    logic               s13_gclk;
    vector_t            s13_mid;
    vector_t            s13_next;

    assign s13_mid = micro_rotate(s12_x_q, s12_y_q, !s12_dir_q[4], 4);
    assign s13_next = micro_rotate(s13_mid.x, s13_mid.y, !s12_dir_q[5], 5);

    cfr_clock_gate u_gate_s13 (
        .clk         (clk),
        .enable      (s12_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s13_gclk)
    );

    always_ff @(posedge s13_gclk) begin
        if (rst)
            s13_valid_q <= 1'b0;
        else
            s13_valid_q <= s12_valid_q;
        s13_fold_q <= s12_fold_q;
        s13_x_q <= s13_next.x;
        s13_y_q <= s13_next.y;
        s13_dir_q <= s12_dir_q[15:6];
    end

    // Stage 14: rotation, i = 6 and 7
    logic               s14_valid_q;
    logic               s14_fold_q;
    logic signed [19:0] s14_x_q;
    logic signed [19:0] s14_y_q;
    logic [15:8]        s14_dir_q;
    logic               s14_gclk;
    vector_t            s14_mid;
    vector_t            s14_next;

    assign s14_mid = micro_rotate(s13_x_q, s13_y_q, !s13_dir_q[6], 6);
    assign s14_next = micro_rotate(s14_mid.x, s14_mid.y, !s13_dir_q[7], 7);

    cfr_clock_gate u_gate_s14 (
        .clk         (clk),
        .enable      (s13_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s14_gclk)
    );

    always_ff @(posedge s14_gclk) begin
        if (rst)
            s14_valid_q <= 1'b0;
        else
            s14_valid_q <= s13_valid_q;
        s14_fold_q <= s13_fold_q;
        s14_x_q <= s14_next.x;
        s14_y_q <= s14_next.y;
        s14_dir_q <= s13_dir_q[15:8];
    end

    // Stage 15: rotation, i = 8 and 9
    logic               s15_valid_q;
    logic               s15_fold_q;
    logic signed [19:0] s15_x_q;
    logic signed [19:0] s15_y_q;
    logic [15:10]       s15_dir_q;
    logic               s15_gclk;
    vector_t            s15_mid;
    vector_t            s15_next;

    assign s15_mid = micro_rotate(s14_x_q, s14_y_q, !s14_dir_q[8], 8);
    assign s15_next = micro_rotate(s15_mid.x, s15_mid.y, !s14_dir_q[9], 9);

    cfr_clock_gate u_gate_s15 (
        .clk         (clk),
        .enable      (s14_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s15_gclk)
    );

    always_ff @(posedge s15_gclk) begin
        if (rst)
            s15_valid_q <= 1'b0;
        else
            s15_valid_q <= s14_valid_q;
        s15_fold_q <= s14_fold_q;
        s15_x_q <= s15_next.x;
        s15_y_q <= s15_next.y;
        s15_dir_q <= s14_dir_q[15:10];
    end

    // Stage 16: rotation, i = 10 and 11
    logic               s16_valid_q;
    logic               s16_fold_q;
    logic signed [19:0] s16_x_q;
    logic signed [19:0] s16_y_q;
    logic [15:12]       s16_dir_q;
    logic               s16_gclk;
    vector_t            s16_mid;
    vector_t            s16_next;

    assign s16_mid = micro_rotate(s15_x_q, s15_y_q, !s15_dir_q[10], 10);
    assign s16_next = micro_rotate(s16_mid.x, s16_mid.y, !s15_dir_q[11], 11);

    cfr_clock_gate u_gate_s16 (
        .clk         (clk),
        .enable      (s15_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s16_gclk)
    );

    always_ff @(posedge s16_gclk) begin
        if (rst)
            s16_valid_q <= 1'b0;
        else
            s16_valid_q <= s15_valid_q;
        s16_fold_q <= s15_fold_q;
        s16_x_q <= s16_next.x;
        s16_y_q <= s16_next.y;
        s16_dir_q <= s15_dir_q[15:12];
    end

    // Stage 17: rotation, i = 12 and 13
    logic               s17_valid_q;
    logic               s17_fold_q;
    logic signed [19:0] s17_x_q;
    logic signed [19:0] s17_y_q;
    logic [15:14]       s17_dir_q;
    logic               s17_gclk;
    vector_t            s17_mid;
    vector_t            s17_next;

    assign s17_mid = micro_rotate(s16_x_q, s16_y_q, !s16_dir_q[12], 12);
    assign s17_next = micro_rotate(s17_mid.x, s17_mid.y, !s16_dir_q[13], 13);

    cfr_clock_gate u_gate_s17 (
        .clk         (clk),
        .enable      (s16_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s17_gclk)
    );

    always_ff @(posedge s17_gclk) begin
        if (rst)
            s17_valid_q <= 1'b0;
        else
            s17_valid_q <= s16_valid_q;
        s17_fold_q <= s16_fold_q;
        s17_x_q <= s17_next.x;
        s17_y_q <= s17_next.y;
        s17_dir_q <= s16_dir_q[15:14];
    end

    // Stage 18: rotation, i = 14 and 15
    logic               s18_valid_q;
    logic               s18_fold_q;
    logic signed [19:0] s18_x_q;
    logic signed [19:0] s18_y_q;
    logic               s18_gclk;
    vector_t            s18_mid;
    vector_t            s18_next;

    assign s18_mid = micro_rotate(s17_x_q, s17_y_q, !s17_dir_q[14], 14);
    assign s18_next = micro_rotate(s18_mid.x, s18_mid.y, !s17_dir_q[15], 15);

    cfr_clock_gate u_gate_s18 (
        .clk         (clk),
        .enable      (s17_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s18_gclk)
    );

    always_ff @(posedge s18_gclk) begin
        if (rst)
            s18_valid_q <= 1'b0;
        else
            s18_valid_q <= s17_valid_q;
        s18_fold_q <= s17_fold_q;
        s18_x_q <= s18_next.x;
        s18_y_q <= s18_next.y;
    end

    // Stage 19: gain correction
    logic               s19_valid_q;
    logic               s19_fold_q;
    logic signed [35:0] s19_prod_i_q;
    logic signed [35:0] s19_prod_q_q;
    logic               s19_gclk;

    cfr_clock_gate u_gate_s19 (
        .clk         (clk),
        .enable      (s18_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s19_gclk)
    );

    always_ff @(posedge s19_gclk) begin
        if (rst)
            s19_valid_q <= 1'b0;
        else
            s19_valid_q <= s18_valid_q;
        s19_fold_q <= s18_fold_q;
        s19_prod_i_q <= gain_product(s18_x_q);
        s19_prod_q_q <= gain_product(s18_y_q);
    end

    // Stage 20: rounding and unfold
    logic [11:0] s20_noise_i_q;
    logic [11:0] s20_noise_q_q;
    logic        s20_gclk;

    cfr_clock_gate u_gate_s20 (
        .clk         (clk),
        .enable      (s19_strobe_q | rst),
        .test_enable (scan_en),
        .gated_clk   (s20_gclk)
    );

    // An empty slot gives zero noise, and so does a reset
    always_ff @(posedge s20_gclk) begin
        if (rst || !s19_valid_q) begin
            s20_noise_i_q <= '0;
            s20_noise_q_q <= '0;
        end else begin
            s20_noise_i_q <= round_unfold(s19_prod_i_q, s19_fold_q);
            s20_noise_q_q <= round_unfold(s19_prod_q_q, s19_fold_q);
        end
    end

    assign pre_strobe = s19_strobe_q;
    assign out_strobe = s20_strobe_q;
    assign noise_i = s20_noise_i_q;
    assign noise_q = s20_noise_q_q;

endmodule
