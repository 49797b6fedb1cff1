// One carrier's filter: the coefficient SRAM and the MACs that fold the
// symmetric pairs over the eight cycles of a slot. The read address runs two
// cycles ahead of the pre-add registers, so the registered SRAM word lines up
// with the pre-add outputs of the same phase. Each MAC keeps its four products
// in carry-save form for one cycle and merges them into the accumulators in a
// single carry-propagate add, then the two MACs are summed and registered.
module cfr_filter_bank #(
    parameter int TAPS = 31
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        pre_strobe,
    input  logic [3:0]  profile,
    input  logic [12:0] preadd_sum_i  [2],
    input  logic [12:0] preadd_sum_q  [2],
    input  logic [12:0] preadd_diff_i [2],
    input  logic [12:0] preadd_diff_q [2],
    input  logic        acc_clear,
    output logic [33:0] out_i,
    output logic [33:0] out_q,

    input  logic        hclk,
    input  logic        ram_wen,
    input  logic [6:0]  ram_waddr,
    input  logic [63:0] ram_wdata,
    input  logic [63:0] ram_wmask
);

    localparam int MACS = (TAPS <= 15) ? 1 : 2;
    localparam int PRODUCT_WIDTH = 29;
    localparam int ACC_WIDTH = 34;

    typedef struct packed {
        logic [PRODUCT_WIDTH-1:0] carry;
        logic [PRODUCT_WIDTH-1:0] sum;
    } carry_save_t;

    typedef struct packed {
        logic [ACC_WIDTH-1:0] carry;
        logic [ACC_WIDTH-1:0] sum;
    } acc_carry_save_t;

    // Full adders on whole vectors
    function automatic carry_save_t compress(
        input logic [PRODUCT_WIDTH-1:0] x,
        input logic [PRODUCT_WIDTH-1:0] y,
        input logic [PRODUCT_WIDTH-1:0] z
    );
        compress.sum   = x ^ y ^ z;
        compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    function automatic acc_carry_save_t compress_acc(
        input logic [ACC_WIDTH-1:0] x,
        input logic [ACC_WIDTH-1:0] y,
        input logic [ACC_WIDTH-1:0] z
    );
        compress_acc.sum   = x ^ y ^ z;
        compress_acc.carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // Baugh-Wooley 16 x 13 multiply, reduced to two vectors. Leaving out the
    // usual correction constant makes sum + carry equal the product plus
    // 2^28 - 2^15 - 2^12 exactly, as an integer in 0 .. 2^29 - 1. No carry is lost
    // at the top of the 29-bit vectors, and the accumulate stage cancels the
    // biases by subtracting one product from another. With negate set, every
    // partial-product bit is inverted and the pair sums to one more than the
    // bias minus the product instead.
    function automatic carry_save_t multiply(
        input logic [15:0] coef,
        input logic [12:0] operand,
        input logic        negate
    );
        logic [PRODUCT_WIDTH-1:0] rows [13];
        carry_save_t level1 [4];
        carry_save_t level2 [3];
        carry_save_t level3 [2];
        carry_save_t level4;

        // partial products
        for (int j = 0; j < 12; j++) begin
            rows[j] = '0;
            for (int i = 0; i < 15; i++) begin
                rows[j][i+j] = (coef[i] & operand[j]) ^ negate;
            end
            rows[j][15+j] = ~(coef[15] & operand[j]) ^ negate;
        end
        rows[12] = '0;
        for (int i = 0; i < 15; i++) begin
            rows[12][12+i] = ~(coef[i] & operand[12]) ^ negate;
        end
        rows[12][27] = (coef[15] & operand[12]) ^ negate;

        // 13 rows to 9
        for (int k = 0; k < 4; k++) begin
            level1[k] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
        end

        // 9 to 6
        level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
        level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
        level2[2] = compress(level1[3].sum, level1[3].carry, rows[12]);

        // 6 to 4
        level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
        level3[1] = compress(level2[1].carry, level2[2].sum, level2[2].carry);

        // 4 to 3 to 2
        level4 = compress(level3[0].sum, level3[0].carry, level3[1].sum);
        multiply = compress(level4.sum, level4.carry, level3[1].carry);
    endfunction

    // Read address, {profile, word}
    logic [3:0] address_profile_q;
    logic [2:0] address_phase_q;
    logic [6:0] read_address;

    always_ff @(posedge clk) begin
        if (rst) begin
            address_profile_q <= '0;
            address_phase_q   <= '0;
        end else if (pre_strobe) begin
            address_profile_q <= profile;
            address_phase_q   <= '0;
        end else begin
            address_phase_q   <= address_phase_q + 3'd1;
        end
    end

    // With one MAC each word serves two phases
    if (MACS == 1) begin : one_mac_address
        assign read_address = {address_profile_q, 1'b0, address_phase_q[2:1]};
    end else begin : two_mac_address
        assign read_address = {address_profile_q, address_phase_q};
    end

    // Words past the profile's last pair are not read. The coefficient register
    // then keeps the last word, which meets zero pre-adds in those phases.
    localparam int PHASES_USED = (MACS == 1) ? 8 : (TAPS + 3) / 4;
    logic read_enable;

    assign read_enable = ~rst & (32'(address_phase_q) < PHASES_USED);

    // Coefficient SRAM
    logic [63:0] read_data;

    cfr_coeff_ram u_ram (
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data),
        .wclk  (hclk),
        .wen   (ram_wen),
        .waddr (ram_waddr),
        .wdata (ram_wdata),
        .wmask (ram_wmask)
    );

    // Registered coefficients
    logic [32*MACS-1:0] bcast_coef_q;

    if (MACS == 1) begin : one_mac_coef
        logic coef_half_q;

        always_ff @(posedge clk) begin
            coef_half_q  <= address_phase_q[0];
            bcast_coef_q <= coef_half_q ? read_data[63:32] : read_data[31:0];
        end
    end else begin : two_mac_coef
        always_ff @(posedge clk) begin
            bcast_coef_q <= read_data;
        end
    end

    // Multiply and accumulate
    logic [ACC_WIDTH-1:0] acc_i_q [MACS];
    logic [ACC_WIDTH-1:0] acc_q_q [MACS];

    for (genvar u = 0; u < MACS; u++) begin : mac
        logic [15:0] coef_a;
        logic [15:0] coef_b;

        assign coef_a = bcast_coef_q[32*u +: 16];
        assign coef_b = bcast_coef_q[32*u + 16 +: 16];

        // b*dI is held negated, so both sums subtract one product from another
        carry_save_t mult_a_sum_i_q;
        carry_save_t mult_b_diff_q_q;
        carry_save_t mult_a_sum_q_q;
        carry_save_t mult_minus_b_diff_i_q;

        always_ff @(posedge clk) begin
            mult_a_sum_i_q        <= multiply(coef_a, preadd_sum_i[u], 1'b0);
            mult_b_diff_q_q       <= multiply(coef_b, preadd_diff_q[u], 1'b0);
            mult_a_sum_q_q        <= multiply(coef_a, preadd_sum_q[u], 1'b0);
            mult_minus_b_diff_i_q <= multiply(coef_b, preadd_diff_i[u], 1'b1);
        end

        // The clear loads phase 0 in place of the running sum
        logic [ACC_WIDTH-1:0] base_i;
        logic [ACC_WIDTH-1:0] base_q;

        assign base_i = acc_clear ? '0 : acc_i_q[u];
        assign base_q = acc_clear ? '0 : acc_q_q[u];

        // Products first, the running sum joins at the last level. The +1s of
        // the two's complements (and the +1 of the negated product) go into
        // bit 0 of the carry vectors, which is otherwise always zero.
        acc_carry_save_t merge_i1;
        acc_carry_save_t merge_i2;
        acc_carry_save_t merge_i3;
        acc_carry_save_t merge_q1;
        acc_carry_save_t merge_q2;
        acc_carry_save_t merge_q3;

        // I: base + a*sI - b*dQ
        always_comb begin
            merge_i1 = compress_acc(ACC_WIDTH'(mult_a_sum_i_q.sum),
                                    ACC_WIDTH'(mult_a_sum_i_q.carry),
                                    ~ACC_WIDTH'(mult_b_diff_q_q.sum));
            merge_i1.carry[0] = 1'b1;
            merge_i2 = compress_acc(merge_i1.sum, merge_i1.carry,
                                    ~ACC_WIDTH'(mult_b_diff_q_q.carry));
            merge_i2.carry[0] = 1'b1;
            merge_i3 = compress_acc(merge_i2.sum, merge_i2.carry, base_i);
        end

        // Q: base + a*sQ - (-b*dI)
        always_comb begin
            merge_q1 = compress_acc(ACC_WIDTH'(mult_a_sum_q_q.sum),
                                    ACC_WIDTH'(mult_a_sum_q_q.carry),
                                    ~ACC_WIDTH'(mult_minus_b_diff_i_q.sum));
            merge_q1.carry[0] = 1'b1;
            merge_q2 = compress_acc(merge_q1.sum, merge_q1.carry,
                                    ~ACC_WIDTH'(mult_minus_b_diff_i_q.carry));
            merge_q2.carry[0] = 1'b1;
            merge_q3 = compress_acc(merge_q2.sum, merge_q2.carry, base_q);
            merge_q3.carry[0] = 1'b1;
        end

        always_ff @(posedge clk) begin
            acc_i_q[u] <= merge_i3.sum + merge_i3.carry;
            acc_q_q[u] <= merge_q3.sum + merge_q3.carry;
        end
    end

    // Both MACs summed
    logic [ACC_WIDTH-1:0] sum_i_q;
    logic [ACC_WIDTH-1:0] sum_q_q;

    if (MACS == 1) begin : one_mac_sum
        always_ff @(posedge clk) begin
            sum_i_q <= acc_i_q[0];
            sum_q_q <= acc_q_q[0];
        end
    end else begin : two_mac_sum
        always_ff @(posedge clk) begin
            sum_i_q <= acc_i_q[0] + acc_i_q[1];
            sum_q_q <= acc_q_q[0] + acc_q_q[1];
        end
    end

    // Output
    logic [ACC_WIDTH-1:0] out_i_q;
    logic [ACC_WIDTH-1:0] out_q_q;

    always_ff @(posedge clk) begin
        out_i_q <= sum_i_q;
        out_q_q <= sum_q_q;
    end

    assign out_i = out_i_q;
    assign out_q = out_q_q;

endmodule
