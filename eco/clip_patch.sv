// Release 1.1 logic as a difference against the 1.0 netlist. Every input is a
// net of the 1.0 database, register inputs and outputs are taken as they are
// there (scan flops give QN only), and every output replaces the net on one
// 1.0 pin. The counters themselves are the patched RTL's own module.
module clip_patch #(
    // hrdata bits that 1.0 ties low, and that the counts now drive alone
    parameter logic [31:0] TIED_READ_BITS = 32'hBCB9_0000
) (
    input  logic        clk,
    input  logic        hclk,

    // compute reset, rst_pipe_q[1]
    input  logic        rst_qn,

    // clipper stage 10 of each iteration
    input  logic        iter1_strobe_qn,
    input  logic        iter1_valid_qn,
    input  logic [19:0] iter1_excess_qn,
    input  logic        iter2_strobe_qn,
    input  logic        iter2_valid_qn,
    input  logic [19:0] iter2_excess_qn,

    // settings transfer
    input  logic [1:0]  compute_state_qn,
    input  logic [3:0]  hold_count_qn,
    input  logic [1:0]  fabric_state_qn,
    input  logic        ack_seen_qn,

    // AHB-Lite inputs, after the port buffers
    input  logic        hresetn,
    input  logic        hsel,
    input  logic        hready,
    input  logic        htrans_1,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [12:0] haddr,

    // AHB-Lite data phase
    input  logic        data_valid_qn,
    input  logic        data_write_qn,
    input  logic [5:2]  data_addr_qn,

    // 1.0 nets that the change replaces
    input  logic        data_valid_d_old,
    input  logic        error_first_d_old,
    input  logic [31:0] hrdata_old,
    output logic        data_valid_d,
    output logic        error_first_d,
    output logic [31:0] hrdata_new
);

    // Clip events and transfer points
    logic       clip1;
    logic       clip2;
    logic       swap;
    logic       capture;
    logic [1:0] compute_state;
    logic [1:0] fabric_state;

    assign clip1 = ~iter1_strobe_qn & ~iter1_valid_qn & (iter1_excess_qn != '1);
    assign clip2 = ~iter2_strobe_qn & ~iter2_valid_qn & (iter2_excess_qn != '1);

    assign compute_state = ~compute_state_qn;
    assign fabric_state  = ~fabric_state_qn;
    assign swap    = (compute_state == 2'd2) & (~hold_count_qn == 4'd1);
    assign capture = (fabric_state == 2'd2) & ~ack_seen_qn;

    // Counters
    logic [31:0] clip_count;

    cfr_clip_count u_clip_count (
        .clk        (clk),
        .rst        (~rst_qn),
        .clip1      (clip1),
        .clip2      (clip2),
        .swap       (swap),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .capture    (capture),
        .clip_count (clip_count)
    );

    // Address phase: a word read of 0x028 is now legal
    logic take;
    logic read_count;

    assign take = hsel & hready & htrans_1;
    assign read_count = ~hwrite & (hsize == 3'b010) & (haddr[1:0] == 2'b00) & ~haddr[12] &
                        (haddr[11:6] == 6'd0) & (haddr[5:2] == 4'd10);

    // The 1.0 next state already holds the synchronous reset, so the new
    // term needs it too.
    assign data_valid_d  = data_valid_d_old | (hresetn & take & read_count);
    assign error_first_d = error_first_d_old & ~read_count;

    // Data phase: word 10 reads the counts
    logic count_read;

    assign count_read = ~data_valid_qn & data_write_qn & (~data_addr_qn == 4'd10);

    always_comb begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (TIED_READ_BITS[bit_index]) begin
                hrdata_new[bit_index] = count_read & clip_count[bit_index];
            end else begin
                hrdata_new[bit_index] = hrdata_old[bit_index] | (count_read & clip_count[bit_index]);
            end
        end
    end

endmodule
