// AHB-Lite slave with the control registers and the coefficient write port.
// Every transfer is decoded in its address phase. Legal ones complete with
// zero wait states and write at the end of the data phase, while illegal ones
// get the two-cycle ERROR response and change nothing. Coefficient writes go
// straight to the SRAM write port during the data phase.
module cfr_ahb_regs #(
    parameter int TAPS = 31
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [12:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        scan_en,

    output logic [15:0] stage_thresh1,
    output logic [15:0] stage_thresh2,
    output logic [7:0]  stage_profile,
    output logic        commit,
    output logic        commit_clear_error,
    input  logic        busy,
    input  logic        ready_sync,
    input  logic        grid_error_sync,
    input  logic [15:0] active_thresh1,
    input  logic [15:0] active_thresh2,
    input  logic [7:0]  active_profile,

    output logic [3:0]  ram_wen,
    output logic [6:0]  ram_waddr,
    output logic [63:0] ram_wdata,
    output logic [63:0] ram_wmask
);

    localparam logic [31:0] ID_VALUE = 32'h4346_5231;

    // Register word index, haddr[5:2]
    localparam logic [3:0] REG_ID             = 4'd0;
    localparam logic [3:0] REG_THRESH1        = 4'd1;
    localparam logic [3:0] REG_THRESH2        = 4'd2;
    localparam logic [3:0] REG_PROFILE        = 4'd3;
    localparam logic [3:0] REG_COMMIT         = 4'd4;
    localparam logic [3:0] REG_STATUS         = 4'd5;
    localparam logic [3:0] REG_ACTIVE_THRESH1 = 4'd6;
    localparam logic [3:0] REG_ACTIVE_THRESH2 = 4'd7;
    localparam logic [3:0] REG_ACTIVE_PROFILE = 4'd8;
    localparam logic [3:0] REG_CONFIG         = 4'd9;

    // Address phase decode
    logic       take;
    logic       coefficient;
    logic [3:0] index;
    logic       in_map;
    logic       writable;
    logic       illegal;

    assign take        = hsel & hready & htrans[1];
    assign coefficient = haddr[12];
    assign index       = haddr[5:2];
    assign in_map      = (haddr[11:6] == 6'd0) & (index <= REG_CONFIG);
    assign writable    = (index == REG_THRESH1) | (index == REG_THRESH2) |
                         (index == REG_PROFILE) | (index == REG_COMMIT);

    always_comb begin
        if (hsize != 3'b010 || haddr[1:0] != 2'b00) begin
            illegal = 1'b1;
        end else if (coefficient) begin
            illegal = ~hwrite;
        end else begin
            illegal = ~in_map | (hwrite & ~writable);
        end
    end

    // Data phase
    logic        data_valid_q;
    logic        data_write_q;
    logic [12:2] data_addr_q;
    logic        error_first_q;
    logic        error_second_q;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_valid_q   <= 1'b0;
            data_write_q   <= 1'b0;
            data_addr_q    <= '0;
            error_first_q  <= 1'b0;
            error_second_q <= 1'b0;
        end else begin
            data_valid_q   <= take & ~illegal;
            error_first_q  <= take & illegal;
            error_second_q <= error_first_q;
            if (take) begin
                data_write_q <= hwrite;
                data_addr_q  <= haddr[12:2];
            end
        end
    end

    logic data_register_write;
    logic data_coefficient_write;
    logic data_read;

    assign data_register_write    = data_valid_q & data_write_q & ~data_addr_q[12];
    assign data_coefficient_write = data_valid_q & data_write_q & data_addr_q[12];
    assign data_read              = data_valid_q & ~data_write_q;

    // Staging registers
    logic [15:0] stage_thresh1_q;
    logic [15:0] stage_thresh2_q;
    logic [7:0]  stage_profile_q;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            stage_thresh1_q <= 16'hFFFF;
            stage_thresh2_q <= 16'hFFFF;
            stage_profile_q <= 8'd0;
        end else if (data_register_write) begin
            case (data_addr_q[5:2])
                REG_THRESH1: stage_thresh1_q <= hwdata[15:0];
                REG_THRESH2: stage_thresh2_q <= hwdata[15:0];
                REG_PROFILE: stage_profile_q <= hwdata[7:0];
                default: ;
            endcase
        end
    end

    assign stage_thresh1 = stage_thresh1_q;
    assign stage_thresh2 = stage_thresh2_q;
    assign stage_profile = stage_profile_q;

    // Commit pulses, taken by the settings transfer at the end of the data phase
    logic commit_write;

    assign commit_write       = hresetn & data_register_write & (data_addr_q[5:2] == REG_COMMIT);
    assign commit             = commit_write & hwdata[0];
    assign commit_clear_error = commit_write & hwdata[1];

    // Read data
    logic [31:0] read_value;

    always_comb begin
        case (data_addr_q[5:2])
            REG_ID:             read_value = ID_VALUE;
            REG_THRESH1:        read_value = {16'd0, stage_thresh1_q};
            REG_THRESH2:        read_value = {16'd0, stage_thresh2_q};
            REG_PROFILE:        read_value = {24'd0, stage_profile_q};
            REG_STATUS:         read_value = {29'd0, grid_error_sync, ready_sync, busy};
            REG_ACTIVE_THRESH1: read_value = {16'd0, active_thresh1};
            REG_ACTIVE_THRESH2: read_value = {16'd0, active_thresh2};
            REG_ACTIVE_PROFILE: read_value = {24'd0, active_profile};
            REG_CONFIG:         read_value = {26'd0, 6'(TAPS)};
            default:            read_value = 32'd0;
        endcase
    end

    // Bus outputs from registered state alone. Gating them with hresetn would
    // put the port-to-port path hresetn to hresp inside two port budgets that
    // together exceed the hclk period; the synchronous reset clears the state
    // at the first edge of the reset instead.
    assign hrdata    = data_read ? read_value : 32'd0;
    assign hreadyout = ~error_first_q;
    assign hresp     = error_first_q | error_second_q;

    // Coefficient write port
    logic write_allowed;

    assign write_allowed = hresetn & ~scan_en & data_coefficient_write;

    always_comb begin
        ram_wen = 4'd0;
        ram_wen[data_addr_q[11:10]] = write_allowed;
    end

    assign ram_waddr = data_addr_q[9:3];
    assign ram_wdata = {hwdata, hwdata};
    assign ram_wmask = data_addr_q[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // Checks
    wait_only_in_error: assert property (
        @(posedge hclk) disable iff (!hresetn)
        !hreadyout |-> hresp
    );
    error_two_cycles: assert property (
        @(posedge hclk) disable iff (!hresetn)
        !hreadyout |=> (hreadyout & hresp)
    );

endmodule
