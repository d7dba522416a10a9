module trial_top (
    input clk,
    input plane0_req_valid,
    input [7:0] plane0_req_msg,
    output plane0_req_ready,
    output [15:0] plane0_gnt_link,
    output [4:0] plane0_xbar_setting,
    input plane1_req_valid,
    input [7:0] plane1_req_msg,
    output plane1_req_ready,
    output [15:0] plane1_gnt_link,
    output [4:0] plane1_xbar_setting
);

    wire [14:0] plane0_other_valid;
    wire [119:0] plane0_other_msg;
    wire [14:0] plane0_other_ready;
    wire [239:0] plane0_other_gnt;
    wire [74:0] plane0_other_xbar;
    wire [14:0] plane1_other_valid;
    wire [119:0] plane1_other_msg;
    wire [14:0] plane1_other_ready;
    wire [239:0] plane1_other_gnt;
    wire [74:0] plane1_other_xbar;

    lerici_sch u_plane0 (
        .clk(clk),
        .req_valid({plane0_other_valid, plane0_req_valid}),
        .req_msg({plane0_other_msg, plane0_req_msg}),
        .req_ready({plane0_other_ready, plane0_req_ready}),
        .gnt_link({plane0_other_gnt, plane0_gnt_link}),
        .xbar_setting({plane0_other_xbar, plane0_xbar_setting})
    );

    lerici_sch u_plane1 (
        .clk(clk),
        .req_valid({plane1_other_valid, plane1_req_valid}),
        .req_msg({plane1_other_msg, plane1_req_msg}),
        .req_ready({plane1_other_ready, plane1_req_ready}),
        .gnt_link({plane1_other_gnt, plane1_gnt_link}),
        .xbar_setting({plane1_other_xbar, plane1_xbar_setting})
    );

endmodule
