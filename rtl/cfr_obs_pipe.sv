// Observation capture bus, two register banks
module cfr_obs_pipe (
    input  logic         clk,
    input  logic         rst,
    input  logic [255:0] obs_in_data,
    input  logic         obs_in_valid,
    output logic [255:0] obs_out_data,
    output logic         obs_out_valid
);

    logic [255:0] obs_in_data_q;
    logic         obs_in_valid_q;
    logic [255:0] obs_out_data_q;
    logic         obs_out_valid_q;

    // Data banks, no reset
    always_ff @(posedge clk) begin
        obs_in_data_q  <= obs_in_data;
        obs_out_data_q <= obs_in_data_q;
    end

    // Valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            obs_in_valid_q  <= 1'b0;
            obs_out_valid_q <= 1'b0;
        end else begin
            obs_in_valid_q  <= obs_in_valid;
            obs_out_valid_q <= obs_in_valid_q;
        end
    end

    assign obs_out_data  = obs_out_data_q;
    assign obs_out_valid = obs_out_valid_q;

endmodule
