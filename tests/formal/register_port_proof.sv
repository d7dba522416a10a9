module register_port_proof (
  input logic          reg_clk,
  input logic          reg_reset,
`ifdef CLK_RESET_COPY
  input logic          clk_reset_copy_n,
`endif
  input logic          reg_req,
  input logic          reg_write,
  input logic [11:0]   reg_addr,
  input logic [15:0]   reg_wdata,
  input logic          clk,
  input logic          reset,
  input logic          init_done,
  input logic [15:0]   cfg_done,
  input logic [255:0]  cfg_rdata,
  input logic [2:0]    sensor_control,
  input logic [15:0]   sensor_status
);

  localparam logic [1:0] WAIT_ARBITER = 2'd2;

  logic [1:0]  state;
  logic [15:0] request;

  miter u_miter (
    .in_reg_clk         (reg_clk),
    .in_reg_reset       (reg_reset),
`ifdef CLK_RESET_COPY
    .in_clk_reset_copy_n (clk_reset_copy_n),
`endif
    .in_reg_req         (reg_req),
    .in_reg_write       (reg_write),
    .in_reg_addr        (reg_addr),
    .in_reg_wdata       (reg_wdata),
    .in_clk             (clk),
    .in_reset           (reset),
    .in_init_done       (init_done),
    .in_cfg_done        (cfg_done),
    .in_cfg_rdata       (cfg_rdata),
    .in_sensor_control  (sensor_control),
    .in_sensor_status   (sensor_status),
    .gold_state_q       (state),
    .gold_cfg_request_q (request),
    .trigger            ()
  );

  // an arbiter request is held only while its access waits
  always @* begin
    if (state != WAIT_ARBITER) begin
      assert (request == 16'd0);
    end
  end

endmodule
