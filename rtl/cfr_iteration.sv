// One clip-and-filter iteration: clipper, tap line, two carrier filters, delay line and subtractor
module cfr_iteration #(
    parameter int TAPS = 31
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_strobe,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [18:0] kt,
    input  logic [3:0]  profile0,
    input  logic [3:0]  profile1,

    output logic        out_strobe,
    output logic        out_valid,
    output logic [31:0] out_data,

    input  logic        hclk,
    input  logic [1:0]  ram_wen,
    input  logic [6:0]  ram_waddr,
    input  logic [63:0] ram_wdata,
    input  logic [63:0] ram_wmask
);

    // An empty slot carries a zero sample
    logic [31:0] sample;

    assign sample = in_valid ? in_data : '0;

    // Clipper
    logic        pre_strobe;
    logic        noise_strobe;
    logic [11:0] noise_i;
    logic [11:0] noise_q;

    cfr_clipper u_clipper (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_strobe  (in_strobe),
        .in_valid   (in_valid),
        .in_data    (sample),
        .kt         (kt),
        .pre_strobe (pre_strobe),
        .out_strobe (noise_strobe),
        .noise_i    (noise_i),
        .noise_q    (noise_q)
    );

    // Tap line
    logic [12:0] preadd_sum_i  [2];
    logic [12:0] preadd_sum_q  [2];
    logic [12:0] preadd_diff_i [2];
    logic [12:0] preadd_diff_q [2];
    logic        acc_clear;

    cfr_tap_line #(
        .TAPS (TAPS)
    ) u_tap_line (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .in_strobe     (noise_strobe),
        .noise_i       (noise_i),
        .noise_q       (noise_q),
        .preadd_sum_i  (preadd_sum_i),
        .preadd_sum_q  (preadd_sum_q),
        .preadd_diff_i (preadd_diff_i),
        .preadd_diff_q (preadd_diff_q),
        .acc_clear     (acc_clear)
    );

    // Carrier filters
    logic [33:0] filtered0_i;
    logic [33:0] filtered0_q;
    logic [33:0] filtered1_i;
    logic [33:0] filtered1_q;

    cfr_filter_bank #(
        .TAPS (TAPS)
    ) u_bank0 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pre_strobe    (pre_strobe),
        .profile       (profile0),
        .preadd_sum_i  (preadd_sum_i),
        .preadd_sum_q  (preadd_sum_q),
        .preadd_diff_i (preadd_diff_i),
        .preadd_diff_q (preadd_diff_q),
        .acc_clear     (acc_clear),
        .out_i         (filtered0_i),
        .out_q         (filtered0_q),
        .hclk          (hclk),
        .ram_wen       (ram_wen[0]),
        .ram_waddr     (ram_waddr),
        .ram_wdata     (ram_wdata),
        .ram_wmask     (ram_wmask)
    );

    cfr_filter_bank #(
        .TAPS (TAPS)
    ) u_bank1 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pre_strobe    (pre_strobe),
        .profile       (profile1),
        .preadd_sum_i  (preadd_sum_i),
        .preadd_sum_q  (preadd_sum_q),
        .preadd_diff_i (preadd_diff_i),
        .preadd_diff_q (preadd_diff_q),
        .acc_clear     (acc_clear),
        .out_i         (filtered1_i),
        .out_q         (filtered1_q),
        .hclk          (hclk),
        .ram_wen       (ram_wen[1]),
        .ram_waddr     (ram_waddr),
        .ram_wdata     (ram_wdata),
        .ram_wmask     (ram_wmask)
    );

    // Delay line
    logic        delayed_strobe;
    logic        delayed_valid;
    logic [31:0] delayed_data;

    cfr_delay_line #(
        .TAPS (TAPS)
    ) u_delay_line (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_strobe  (in_strobe),
        .in_valid   (in_valid),
        .in_data    (sample),
        .out_strobe (delayed_strobe),
        .out_valid  (delayed_valid),
        .out_data   (delayed_data)
    );

    // Subtractor
    cfr_subtract u_subtract (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_strobe  (delayed_strobe),
        .in_valid   (delayed_valid),
        .in_data    (delayed_data),
        .f0_i       (filtered0_i),
        .f0_q       (filtered0_q),
        .f1_i       (filtered1_i),
        .f1_q       (filtered1_q),
        .out_strobe (out_strobe),
        .out_valid  (out_valid),
        .out_data   (out_data)
    );

endmodule
