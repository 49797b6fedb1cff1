// Belluno-CFR top: reset pipe, two clip-and-filter iterations, output register,
// settings path and observation pipe.
module belluno_cfr #(
    parameter int TAPS = 31
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [31:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tvalid,

    input  logic [255:0] obs_in_data,
    input  logic         obs_in_valid,
    output logic [255:0] obs_out_data,
    output logic         obs_out_valid,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [12:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Compute reset
    logic       rst_sync_n;
    logic [1:0] rst_pipe_q;
    logic       rst;

    cfr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    always_ff @(posedge clk) begin
        rst_pipe_q[0] <= ~rst_sync_n;
        rst_pipe_q[1] <= rst_pipe_q[0];
    end

    assign rst = rst_pipe_q[1];

    // Settings on the compute side
    logic [18:0] kt1;
    logic [18:0] kt2;
    logic [3:0]  profile0;
    logic [3:0]  profile1;
    logic        ready;
    logic        clear_error;

    // Stream input
    logic        in_strobe;
    logic        in_valid;
    logic [31:0] in_data;
    logic        grid_error;
    logic        out_valid_q;
    logic [31:0] out_data_q;

    cfr_stream_in u_stream_in (
        .clk           (clk),
        .rst           (rst),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .ready         (ready),
        .out_valid     (out_valid_q),
        .clear_error   (clear_error),
        .strobe        (in_strobe),
        .valid         (in_valid),
        .data          (in_data),
        .grid_error    (grid_error)
    );

    // Coefficient write port
    logic [3:0]  ram_wen;
    logic [6:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_wmask;

    // Iterations
    logic        mid_strobe;
    logic        mid_valid;
    logic [31:0] mid_data;
    logic        last_strobe;
    logic        last_valid;
    logic [31:0] last_data;

    cfr_iteration #(
        .TAPS (TAPS)
    ) u_iter1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_strobe  (in_strobe),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .kt         (kt1),
        .profile0   (profile0),
        .profile1   (profile1),
        .out_strobe (mid_strobe),
        .out_valid  (mid_valid),
        .out_data   (mid_data),
        .hclk       (hclk),
        .ram_wen    (ram_wen[1:0]),
        .ram_waddr  (ram_waddr),
        .ram_wdata  (ram_wdata),
        .ram_wmask  (ram_wmask)
    );

    cfr_iteration #(
        .TAPS (TAPS)
    ) u_iter2 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_strobe  (mid_strobe),
        .in_valid   (mid_valid),
        .in_data    (mid_data),
        .kt         (kt2),
        .profile0   (profile0),
        .profile1   (profile1),
        .out_strobe (last_strobe),
        .out_valid  (last_valid),
        .out_data   (last_data),
        .hclk       (hclk),
        .ram_wen    (ram_wen[3:2]),
        .ram_waddr  (ram_waddr),
        .ram_wdata  (ram_wdata),
        .ram_wmask  (ram_wmask)
    );

    // Output port register
    // The subtractor holds its result for a whole slot, so only the strobe
    // cycle is passed on.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_data_q  <= '0;
        end else begin
            out_valid_q <= last_strobe & last_valid;
            out_data_q  <= (last_strobe & last_valid) ? last_data : '0;
        end
    end

    assign m_axis_tvalid = out_valid_q;
    assign m_axis_tdata  = out_data_q;

    // Settings registers and transfer
    logic [15:0] stage_thresh1;
    logic [15:0] stage_thresh2;
    logic [7:0]  stage_profile;
    logic        commit;
    logic        commit_clear_error;
    logic        busy;
    logic [15:0] active_thresh1;
    logic [15:0] active_thresh2;
    logic [7:0]  active_profile;
    logic        ready_sync;
    logic        grid_error_sync;

    cfr_ahb_regs #(
        .TAPS (TAPS)
    ) u_ahb_regs (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .scan_en            (scan_en),
        .stage_thresh1      (stage_thresh1),
        .stage_thresh2      (stage_thresh2),
        .stage_profile      (stage_profile),
        .commit             (commit),
        .commit_clear_error (commit_clear_error),
        .busy               (busy),
        .ready_sync         (ready_sync),
        .grid_error_sync    (grid_error_sync),
        .active_thresh1     (active_thresh1),
        .active_thresh2     (active_thresh2),
        .active_profile     (active_profile),
        .ram_wen            (ram_wen),
        .ram_waddr          (ram_waddr),
        .ram_wdata          (ram_wdata),
        .ram_wmask          (ram_wmask)
    );

    cfr_settings_cdc u_settings_cdc (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .stage_thresh1      (stage_thresh1),
        .stage_thresh2      (stage_thresh2),
        .stage_profile      (stage_profile),
        .commit             (commit),
        .commit_clear_error (commit_clear_error),
        .busy               (busy),
        .active_thresh1     (active_thresh1),
        .active_thresh2     (active_thresh2),
        .active_profile     (active_profile),
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .kt1                (kt1),
        .kt2                (kt2),
        .profile0           (profile0),
        .profile1           (profile1),
        .ready              (ready),
        .clear_error        (clear_error)
    );

    // Status into hclk
    cfr_sync u_ready_sync (
        .clk (hclk),
        .rst (~hresetn),
        .d   (ready),
        .q   (ready_sync)
    );

    cfr_sync u_grid_error_sync (
        .clk (hclk),
        .rst (~hresetn),
        .d   (grid_error),
        .q   (grid_error_sync)
    );

    // Observation pipe
    cfr_obs_pipe u_obs_pipe (
        .clk            (clk),
        .rst            (rst),
        .obs_in_data    (obs_in_data),
        .obs_in_valid   (obs_in_valid),
        .obs_out_data   (obs_out_data),
        .obs_out_valid  (obs_out_valid)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
