`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int LONGEST = 4096;
  localparam int PATTERN = LONGEST + 256;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [15:0] req_ready;
  wire [255:0] gnt_link;
  wire [79:0] xbar_setting;
  wire reg_ack;
  wire [15:0] reg_rdata;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int flops = 0;
  int length [CHAINS];
  logic parity [CHAINS];
  logic [CHAINS-1:0] sent [PATTERN];
  int failures = 0;

  // both clocks pulse together in shift mode; no chain mixes them
  task automatic pulse();
    #5 clk = 1'b1;
    reg_clk = 1'b1;
    #5 clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  initial begin
    int total;
    int chain;
    logic [CHAINS-1:0] settled;
    logic [CHAINS-1:0] found;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan_shift_tb: +flops=N (scan flops in the netlist) is required");
    end

    // resets pulsed once, then released for shifting
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pulse();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // flush with zeros
    scan_in = '0;
    repeat (LONGEST) pulse();
    #1 settled = scan_out;
    if ($isunknown(settled)) begin
      $error("scan_shift_tb: scan_out is %b after %0d zeros", settled, LONGEST);
      $finish;
    end

    // chain lengths from a step of ones
    scan_in = '1;
    found = '0;
    for (int cycle = 1; cycle <= LONGEST && found != '1; cycle++) begin
      pulse();
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && scan_out[chain] !== settled[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycle;
          parity[chain] = settled[chain];
        end
      end
    end
    total = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $error("scan_shift_tb: chain %0d never passed the step", chain);
        failures++;
      end
      $display("chain %0d: %0d flops, %0s", chain, length[chain], parity[chain] ? "inverting" : "not inverting");
      total += length[chain];
    end
    if (total != flops) begin
      $error("scan_shift_tb: chains hold %0d flops, the netlist has %0d", total, flops);
      failures++;
    end

    // random pattern through every flop
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      pulse();
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (found[chain] && cycle >= length[chain] - 1 &&
            scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ parity[chain])) begin
          if (failures < 20) begin
            $error("scan_shift_tb: chain %0d shift %0d gave %b", chain, cycle, scan_out[chain]);
          end
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d flops in %0d chains", total, CHAINS);
    end else begin
      $error("SCAN FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
