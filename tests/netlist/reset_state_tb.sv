`timescale 1ns/1ps

module reset_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire [15:0] req_ready;
  wire [255:0] gnt_link;
  wire [79:0] xbar_setting;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [8:0] scan_out;

  lerici_sch dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .req_valid(16'b0),
    .req_msg(128'b0),
    .req_ready(req_ready),
    .gnt_link(gnt_link),
    .xbar_setting(xbar_setting),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(16'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  always #0.588 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // valid bits of both grant slots, of every crossbar field, ready and acknowledge
  function automatic logic [16+32+16:0] controls();
    logic [16+32+16:0] bits;
    for (int port = 0; port < 16; port++) begin
      bits[2 * port] = gnt_link[16 * port + 7];
      bits[2 * port + 1] = gnt_link[16 * port + 15];
      bits[32 + port] = xbar_setting[5 * port + 4];
    end
    bits[48 +: 16] = req_ready;
    bits[64] = reg_ack;
    return bits;
  endfunction

  initial begin
    int unknown = 0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls())) begin
        if (unknown < 10) begin
          $error("reset_state_tb: unknown control output %b in cycle %0d", controls(), cycle);
        end
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("RESET PASS no control output unknown in %0d cycles", WATCH_CYCLES);
    end else begin
      $error("RESET FAIL %0d cycles with unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
