// Four-state check of belluno_cfr outputs after reset
`timescale 1ns/1ps
module reset_x_tb;

    localparam real HCLK_PERIOD = 4.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  RUN_CYCLES   = 400;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;

    logic [31:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic [255:0] obs_out_data;
    logic         obs_out_valid;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic [7:0]   scan_out;

    // clk runs at +period_ns (ns), 0.889 unless given
    real clk_period = 0.889;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.889;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // Inputs known and idle
    belluno_cfr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .obs_in_data   ('0),
        .obs_in_valid  (1'b0),
        .obs_out_data  (obs_out_data),
        .obs_out_valid (obs_out_valid),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (1'b0),
        .haddr         (13'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'b010),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int failures = 0;
    int checked = 0;
    logic compute_armed = 1'b0;
    logic fabric_armed = 1'b0;

    task automatic look(input string name, input logic [255:0] value, input int width);
        logic [255:0] mask;
        mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
        if ($isunknown(value & mask)) begin
            if (failures < 20)
                $display("X/Z  %s = %h at %0t ps", name, value[31:0], $time);
            failures++;
        end
    endtask

    // The internal reset clears the compute side at the third clk edge after
    // rst_n falls, and the slave at the first hclk edge of hresetn.
    always @(negedge clk) begin
        look("scan_out", scan_out, 8);
        if (compute_armed) begin
            look("m_axis_tvalid", m_axis_tvalid, 1);
            look("m_axis_tdata", m_axis_tdata, 32);
            look("obs_out_valid", obs_out_valid, 1);
        end
        if (fabric_armed) begin
            look("hreadyout", hreadyout, 1);
            look("hresp", hresp, 1);
            look("hrdata", hrdata, 32);
        end
        checked++;
    end

    initial begin
        // The check means nothing unless the outputs really start unknown.
        #(0.25 * clk_period);
        if (!$isunknown({m_axis_tvalid, obs_out_valid, hreadyout, hresp})) begin
            $display("RESET X FAIL  outputs known before any reset, the design did not start from X");
            $error("no X at start");
            $finish;
        end

        // Both resets
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                repeat (3) @(posedge clk);
                compute_armed = 1'b1;
            end
            begin
                @(posedge hclk);
                fabric_armed = 1'b1;
            end
        join
        repeat (RESET_CYCLES) @(posedge hclk);

        // Released, idle inputs
        @(negedge clk) rst_n = 1'b1;
        @(negedge hclk) hresetn = 1'b1;
        repeat (RUN_CYCLES) @(negedge clk);

        if (failures == 0)
            $display("RESET X PASS  %0d cycles checked at %0.3f ns, no output unknown", checked, clk_period);
        else begin
            $display("RESET X FAIL  %0d unknown outputs in %0d cycles", failures, checked);
            $error("unknown outputs after reset");
        end
        $finish;
    end

endmodule
