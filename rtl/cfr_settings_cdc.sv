// Settings transfer from hclk to clk.
// The fabric side copies the staging registers into the committed set, then
// runs a four-phase req/ack handshake through two-flop synchronizers. The
// compute side takes the whole set in the cycle after it sees req, raises ack
// 16 cycles later and drops it when req falls. A compute reset raises need,
// which makes the fabric side send the committed set again unchanged.
module cfr_settings_cdc (
    // fabric side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic [15:0] stage_thresh1,
    input  logic [15:0] stage_thresh2,
    input  logic [7:0]  stage_profile,
    input  logic        commit,
    input  logic        commit_clear_error,
    output logic        busy,
    output logic [15:0] active_thresh1,
    output logic [15:0] active_thresh2,
    output logic [7:0]  active_profile,

    // compute side
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    output logic [18:0] kt1,
    output logic [18:0] kt2,
    output logic [3:0]  profile0,
    output logic [3:0]  profile1,
    output logic        ready,
    output logic        clear_error
);

    localparam logic [17:0] K_Q17      = 18'd215844;
    localparam logic [18:0] KT_DEFAULT = 19'd431681;

    typedef enum logic [1:0] {
        FABRIC_IDLE,
        FABRIC_LOAD,
        FABRIC_REQUEST,
        FABRIC_RELEASE
    } fabric_state_t;

    typedef enum logic [1:0] {
        COMPUTE_WAIT,
        COMPUTE_TAKE,
        COMPUTE_COUNT,
        COMPUTE_ACK
    } compute_state_t;

    // Handshake levels
    logic req_q;
    logic ack_q;
    logic need_q;
    logic req_seen;
    logic ack_seen;
    logic need_seen;

    // Fabric side
    fabric_state_t fabric_state_q;
    logic          pending_q;
    logic          pending_clear_q;
    logic [2:0]    settle_count_q;

    logic [15:0] active_thresh1_q;
    logic [15:0] active_thresh2_q;
    logic [7:0]  active_profile_q;
    logic [18:0] active_kt1_q;
    logic [18:0] active_kt2_q;
    logic        active_clear_q;

    // ack starts high in the synchronizer so that the fabric side, after its
    // own reset, waits until it has really seen ack low before a new request.
    cfr_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk (hclk),
        .rst (~hresetn),
        .d   (ack_q),
        .q   (ack_seen)
    );

    cfr_sync u_need_sync (
        .clk (hclk),
        .rst (~hresetn),
        .d   (need_q),
        .q   (need_seen)
    );

    // Automatic commit after the fabric reset
    logic auto_commit;
    logic settled;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle_count_q <= 3'd0;
        end else if (settle_count_q != 3'd4) begin
            settle_count_q <= settle_count_q + 3'd1;
        end
    end

    assign auto_commit = (settle_count_q == 3'd3);
    assign settled     = (settle_count_q >= 3'd3);

    // Transfer start
    // Nothing starts before the automatic commit is due. After power-up the
    // committed set holds no value yet, and a refresh asked for by need would
    // otherwise send it ahead of the defaults.
    logic start_commit;
    logic start_refresh;

    assign start_commit  = (fabric_state_q == FABRIC_IDLE) & settled &
                           (commit | auto_commit | pending_q);
    assign start_refresh = (fabric_state_q == FABRIC_IDLE) & settled &
                           need_seen & ~start_commit;

    // Remembered commit
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            pending_q       <= 1'b0;
            pending_clear_q <= 1'b0;
        end else if (start_commit) begin
            pending_q       <= 1'b0;
            pending_clear_q <= 1'b0;
        end else begin
            pending_q       <= pending_q | commit | auto_commit;
            pending_clear_q <= pending_clear_q | (commit & commit_clear_error);
        end
    end

    // K*T, rounded half to even
    function automatic logic [18:0] scale_threshold(input logic [15:0] threshold);
        logic [33:0] product;
        logic        round_up;
        product  = threshold * K_Q17;
        round_up = product[14] & ((product[13:0] != 14'd0) | product[15]);
        return product[33:15] + {18'd0, round_up};
    endfunction

    // Committed set, never reset
    always_ff @(posedge hclk) begin
        if (start_commit) begin
            active_thresh1_q <= stage_thresh1;
            active_thresh2_q <= stage_thresh2;
            active_profile_q <= stage_profile;
            active_kt1_q     <= scale_threshold(stage_thresh1);
            active_kt2_q     <= scale_threshold(stage_thresh2);
            active_clear_q   <= pending_clear_q | (commit & commit_clear_error);
        end
    end

    // Fabric state machine
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            fabric_state_q <= FABRIC_RELEASE;
            req_q          <= 1'b0;
        end else begin
            case (fabric_state_q)
                FABRIC_IDLE: begin
                    if (start_commit | start_refresh) begin
                        fabric_state_q <= FABRIC_LOAD;
                    end
                end
                FABRIC_LOAD: begin
                    fabric_state_q <= FABRIC_REQUEST;
                    req_q          <= 1'b1;
                end
                FABRIC_REQUEST: begin
                    if (ack_seen) begin
                        fabric_state_q <= FABRIC_RELEASE;
                        req_q          <= 1'b0;
                    end
                end
                FABRIC_RELEASE: begin
                    if (!ack_seen) begin
                        fabric_state_q <= FABRIC_IDLE;
                    end
                end
            endcase
        end
    end

    assign busy = (fabric_state_q != FABRIC_IDLE) | pending_q | (settle_count_q != 3'd4);

    assign active_thresh1 = active_thresh1_q;
    assign active_thresh2 = active_thresh2_q;
    assign active_profile = active_profile_q;

    // Compute side
    compute_state_t compute_state_q;
    logic [3:0]     hold_count_q;
    logic           take;

    cfr_sync u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req_q),
        .q   (req_seen)
    );

    // Compute state machine
    // req falling before ack has risen means the fabric side was reset after
    // the take. The set is already taken, so we go back to waiting with ack
    // low, which is what the reset fabric side expects to see.
    always_ff @(posedge clk) begin
        if (rst) begin
            compute_state_q <= COMPUTE_WAIT;
            hold_count_q    <= 4'd0;
            ack_q           <= 1'b0;
        end else begin
            case (compute_state_q)
                COMPUTE_WAIT: begin
                    hold_count_q <= 4'd0;
                    if (req_seen) begin
                        compute_state_q <= COMPUTE_TAKE;
                    end
                end
                COMPUTE_TAKE: begin
                    hold_count_q    <= hold_count_q + 4'd1;
                    compute_state_q <= COMPUTE_COUNT;
                end
                COMPUTE_COUNT: begin
                    hold_count_q <= hold_count_q + 4'd1;
                    if (!req_seen) begin
                        compute_state_q <= COMPUTE_WAIT;
                    end else if (hold_count_q == 4'd15) begin
                        compute_state_q <= COMPUTE_ACK;
                        ack_q           <= 1'b1;
                    end
                end
                COMPUTE_ACK: begin
                    if (!req_seen) begin
                        compute_state_q <= COMPUTE_WAIT;
                        ack_q           <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign take = (compute_state_q == COMPUTE_TAKE);

    // Request for the committed set after reset
    always_ff @(posedge clk) begin
        if (rst) begin
            need_q <= 1'b1;
        end else if (take) begin
            need_q <= 1'b0;
        end
    end

    // Compute-side settings
    logic settings_clk;
    logic [18:0] kt1_q;
    logic [18:0] kt2_q;
    logic [3:0]  profile0_q;
    logic [3:0]  profile1_q;

    cfr_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (take | rst),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (rst) begin
            kt1_q      <= KT_DEFAULT;
            kt2_q      <= KT_DEFAULT;
            profile0_q <= 4'd0;
            profile1_q <= 4'd0;
        end else begin
            kt1_q      <= active_kt1_q;
            kt2_q      <= active_kt2_q;
            profile0_q <= active_profile_q[3:0];
            profile1_q <= active_profile_q[7:4];
        end
    end

    assign kt1         = kt1_q;
    assign kt2         = kt2_q;
    assign profile0    = profile0_q;
    assign profile1    = profile1_q;
    assign ready       = ~need_q;
    assign clear_error = take & active_clear_q;

    // Checks
    committed_set_stable: assert property (
        @(posedge hclk) disable iff (!hresetn)
        (fabric_state_q != FABRIC_IDLE) |=> $stable({active_kt1_q, active_kt2_q, active_profile_q, active_clear_q})
    );

endmodule
