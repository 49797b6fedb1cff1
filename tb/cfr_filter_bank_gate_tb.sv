// Unit test of the filter bank's product clock gates (release 1.6)
//
// The product registers start with garbage while every pre-add operand is
// zero, as they can after power-up, and must be set right by the reset: the
// outputs must be zero while the operands stay zero. The operands are then
// mostly zero, with lone nonzero values that include the corners of the
// 13-bit range. The filter bank's own assertions judge every cycle in which a
// gate holds a register; this bench adds checks that the outputs are known and
// that the corner operands were driven.
`timescale 1ns/1ps

module filter_bank_gate_tb;

    localparam int TAPS = 31;
    localparam int CYCLES = 4000;
    localparam int QUIET = 40;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst = 1'b1;
    logic        scan_en = 1'b0;
    logic        pre_strobe = 1'b0;
    logic        acc_clear = 1'b0;
    logic [12:0] preadd_sum_i  [2] = '{default: '0};
    logic [12:0] preadd_sum_q  [2] = '{default: '0};
    logic [12:0] preadd_diff_i [2] = '{default: '0};
    logic [12:0] preadd_diff_q [2] = '{default: '0};
    logic [33:0] out_i;
    logic [33:0] out_q;
    logic        ram_wen = 1'b0;
    logic [6:0]  ram_waddr = '0;
    logic [63:0] ram_wdata = '0;

    always #0.4445 clk = ~clk;
    always #2.0 hclk = ~hclk;

    cfr_filter_bank #(.TAPS(TAPS)) dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .pre_strobe    (pre_strobe),
        .profile       (4'd0),
        .preadd_sum_i  (preadd_sum_i),
        .preadd_sum_q  (preadd_sum_q),
        .preadd_diff_i (preadd_diff_i),
        .preadd_diff_q (preadd_diff_q),
        .acc_clear     (acc_clear),
        .out_i         (out_i),
        .out_q         (out_q),
        .hclk          (hclk),
        .ram_wen       (ram_wen),
        .ram_waddr     (ram_waddr),
        .ram_wdata     (ram_wdata),
        .ram_wmask     ('1)
    );

    // Operands, one register of the tap line's kind
    logic [12:0] operand [8];
    int          corners_seen = 0;
    int          errors = 0;

    // Cycles in which each gate holds its register
    logic [7:0] loads;
    int         held [8];

    assign loads = {dut.mac[1].b_diff_i_load, dut.mac[1].a_sum_q_load, dut.mac[1].b_diff_q_load,
                    dut.mac[1].a_sum_i_load, dut.mac[0].b_diff_i_load, dut.mac[0].a_sum_q_load,
                    dut.mac[0].b_diff_q_load, dut.mac[0].a_sum_i_load};

    initial begin
        for (int k = 0; k < 8; k++) begin
            held[k] = 0;
        end
    end

    always @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (!rst && !scan_en && loads[k] === 1'b0) begin
                held[k]++;
            end
        end
    end

    always_ff @(posedge clk) begin
        preadd_sum_i[0]  <= operand[0];
        preadd_sum_i[1]  <= operand[1];
        preadd_sum_q[0]  <= operand[2];
        preadd_sum_q[1]  <= operand[3];
        preadd_diff_i[0] <= operand[4];
        preadd_diff_i[1] <= operand[5];
        preadd_diff_q[0] <= operand[6];
        preadd_diff_q[1] <= operand[7];
    end

    // Garbage in every product register. A released variable keeps its forced
    // value until it is next loaded.
    task automatic garble_products();
        force dut.mac[0].mult_a_sum_i_q        = '1;
        force dut.mac[0].mult_b_diff_q_q       = '1;
        force dut.mac[0].mult_a_sum_q_q        = '1;
        force dut.mac[0].mult_minus_b_diff_i_q = '1;
        force dut.mac[1].mult_a_sum_i_q        = '1;
        force dut.mac[1].mult_b_diff_q_q       = '1;
        force dut.mac[1].mult_a_sum_q_q        = '1;
        force dut.mac[1].mult_minus_b_diff_i_q = '1;
        #0.1;
        release dut.mac[0].mult_a_sum_i_q;
        release dut.mac[0].mult_b_diff_q_q;
        release dut.mac[0].mult_a_sum_q_q;
        release dut.mac[0].mult_minus_b_diff_i_q;
        release dut.mac[1].mult_a_sum_i_q;
        release dut.mac[1].mult_b_diff_q_q;
        release dut.mac[1].mult_a_sum_q_q;
        release dut.mac[1].mult_minus_b_diff_i_q;
    endtask

    function automatic logic [12:0] pick(input int draw);
        case (draw % 6)
            0: pick = 13'h1000;
            1: pick = 13'h0001;
            2: pick = 13'h1fff;
            3: pick = 13'h0fff;
            default: pick = 13'($urandom());
        endcase
    endfunction

    initial begin
        for (int k = 0; k < 8; k++) begin
            operand[k] = '0;
        end

        // Garbage in the products, zero operands before and during reset
        force dut.mac[0].a_sum_i_live_q  = 1'b0;
        force dut.mac[0].b_diff_q_live_q = 1'b0;
        force dut.mac[0].a_sum_q_live_q  = 1'b0;
        force dut.mac[0].b_diff_i_live_q = 1'b0;
        force dut.mac[1].a_sum_i_live_q  = 1'b0;
        force dut.mac[1].b_diff_q_live_q = 1'b0;
        force dut.mac[1].a_sum_q_live_q  = 1'b0;
        force dut.mac[1].b_diff_i_live_q = 1'b0;
        garble_products();
        release dut.mac[0].a_sum_i_live_q;
        release dut.mac[0].b_diff_q_live_q;
        release dut.mac[0].a_sum_q_live_q;
        release dut.mac[0].b_diff_i_live_q;
        release dut.mac[1].a_sum_i_live_q;
        release dut.mac[1].b_diff_q_live_q;
        release dut.mac[1].a_sum_q_live_q;
        release dut.mac[1].b_diff_i_live_q;

        // Coefficients of profile 0
        for (int word = 0; word < 8; word++) begin
            @(negedge hclk);
            ram_wen   = 1'b1;
            ram_waddr = 7'(word);
            ram_wdata = {$urandom(), $urandom()};
        end
        @(negedge hclk);
        ram_wen = 1'b0;

        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Lone operands among zeros, slots of 8 cycles
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            pre_strobe = (cycle % 8 == 6);
            acc_clear  = (cycle % 8 == 0);
            for (int k = 0; k < 8; k++) begin
                operand[k] = '0;
                if (cycle >= QUIET && $urandom_range(0, 19) == 0) begin
                    operand[k] = pick($urandom());
                    if (operand[k] inside {13'h1000, 13'h0001, 13'h1fff}) begin
                        corners_seen++;
                    end
                end
            end
            if (cycle > 16 && ($isunknown(out_i) || $isunknown(out_q))) begin
                $error("unknown filter output in cycle %0d", cycle);
                errors++;
            end
            if (cycle > 24 && cycle < QUIET && (out_i != '0 || out_q != '0)) begin
                $error("filter output %h %h with zero operands in cycle %0d", out_i, out_q, cycle);
                errors++;
            end
        end

        // Scan shift with zero operands: the test enable must open every gate
        @(negedge clk);
        for (int k = 0; k < 8; k++) begin
            operand[k] = '0;
        end
        repeat (4) @(negedge clk);
        garble_products();
        scan_en = 1'b1;
        @(negedge clk);
        scan_en = 1'b0;
        if (dut.mac[0].mult_a_sum_i_q !== dut.mac[0].mult_a_sum_i_d
                || dut.mac[0].mult_b_diff_q_q !== dut.mac[0].mult_b_diff_q_d
                || dut.mac[0].mult_a_sum_q_q !== dut.mac[0].mult_a_sum_q_d
                || dut.mac[0].mult_minus_b_diff_i_q !== dut.mac[0].mult_minus_b_diff_i_d
                || dut.mac[1].mult_a_sum_i_q !== dut.mac[1].mult_a_sum_i_d
                || dut.mac[1].mult_b_diff_q_q !== dut.mac[1].mult_b_diff_q_d
                || dut.mac[1].mult_a_sum_q_q !== dut.mac[1].mult_a_sum_q_d
                || dut.mac[1].mult_minus_b_diff_i_q !== dut.mac[1].mult_minus_b_diff_i_d) begin
            $error("a product register did not load in a scan shift cycle");
            errors++;
        end

        for (int k = 0; k < 8; k++) begin
            if (held[k] < CYCLES / 2) begin
                $error("gate %0d held its register in only %0d cycles", k, held[k]);
                errors++;
            end
        end
        if (corners_seen < 30) begin
            $error("only %0d corner operands were driven", corners_seen);
            errors++;
        end
        $display("run gate: %0d cycles, %0d corner operands", CYCLES, corners_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
