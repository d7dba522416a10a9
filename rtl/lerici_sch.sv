module lerici_sch #(
  parameter int STAGING_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic [15:0]  req_valid,
  input  logic [127:0] req_msg,
  output logic [15:0]  req_ready,

  output logic [255:0] gnt_link,
  output logic [79:0]  xbar_setting,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic        clk_reset_n;
  logic        reg_reset_n;
  logic        reset;
  logic        reg_reset;
  logic [1:0]  cell_phase;
  logic        init_done_q;
  logic        port_open;

  logic [15:0]  link_ready;
  logic [31:0]  entry_valid;
  logic [255:0] entry_msg;
  logic [31:0]  take;

  logic [15:0]  fifo_ready;
  logic [15:0]  push_valid;
  logic [127:0] push_msg;
  logic [15:0]  head_valid;
  logic [7:0]   head_data [16];
  logic [15:0]  head_pop;

  logic [15:0]  grant_onehot [16];
  logic [3:0]   grant_input [16];
  logic [2:0]   grant_class [16];
  logic [15:0]  grant_last;
  logic [15:0]  grant_first;
  logic [15:0]  grant_short;
  logic [47:0]  grant_class_flat;
  logic [15:0]  arbiter_init_done;

  logic [15:0]  picker_grant [16];
  logic [15:0]  accept [16];
  logic [7:0]   slot_low [16];
  logic [7:0]   slot_high [16];
  logic [15:0]  accepted;

  logic [15:0]  cfg_request;
  logic         cfg_write;
  logic [7:0]   cfg_address;
  logic [15:0]  cfg_wdata;
  logic [15:0]  cfg_done;
  logic [255:0] cfg_rdata;

  logic         sensor_write;
  logic [2:0]   sensor_wdata;
  logic [2:0]   sensor_control_bits;
  logic [15:0]  sensor_status;
  logic         sensor_enable;
  logic         sensor_select;
  logic         sensor_start;
  logic [11:0]  sensor_code;
  logic         sensor_done;

  logic [255:0] gnt_link_q;
  logic [79:0]  xbar_setting_q;

  // resets
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (clk_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (reg_reset_n)
  );

  assign reset = ~clk_reset_n;
  assign reg_reset = ~reg_reset_n;

  // cell phase
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_phase <= 2'd0;
    end else begin
      cell_phase <= cell_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= &arbiter_init_done;
    end
  end

  // clk_reset_n falls with rst_n, so no port transfers on the edge after the reset is asserted
  assign port_open = clk_reset_n & init_done_q;

  // request links
  for (genvar i = 0; i < 16; i++) begin : g_link
    request_link u_link (
      .clk         (clk),
      .reset       (reset),
      .req_valid   (req_valid[i] & port_open),
      .req_msg     (req_msg[8*i +: 8]),
      .req_ready   (link_ready[i]),
      .entry_valid (entry_valid[2*i +: 2]),
      .entry_msg   (entry_msg[16*i +: 16]),
      .take        (take[2*i +: 2])
    );
  end

  assign req_ready = link_ready & {16{port_open}};

  request_crossbar u_crossbar (
    .clk         (clk),
    .reset       (reset),
    .entry_valid (entry_valid),
    .entry_msg   (entry_msg),
    .fifo_ready  (fifo_ready),
    .take        (take),
    .push_valid  (push_valid),
    .push_msg    (push_msg)
  );

  // per output: staging fifo and arbiter
  for (genvar o = 0; o < 16; o++) begin : g_output
    staging_fifo #(
      .STAGING_DEPTH (STAGING_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .reset      (reset),
      .push_valid (push_valid[o]),
      .push_data  (push_msg[8*o +: 8]),
      .ready      (fifo_ready[o]),
      .head_valid (head_valid[o]),
      .head_data  (head_data[o]),
      .pop        (head_pop[o])
    );

    output_arbiter #(
      .OUTPUT_INDEX (o)
    ) u_arbiter (
      .clk          (clk),
      .reset        (reset),
      .cell_phase   (cell_phase),
      .msg_valid    (head_valid[o]),
      .msg_data     (head_data[o]),
      .msg_pop      (head_pop[o]),
      .grant_onehot (grant_onehot[o]),
      .grant_input  (grant_input[o]),
      .grant_class  (grant_class[o]),
      .grant_last   (grant_last[o]),
      .grant_first  (grant_first[o]),
      .grant_short  (grant_short[o]),
      .accepted     (accepted[o]),
      .init_done    (arbiter_init_done[o]),
      .cfg_request  (cfg_request[o]),
      .cfg_write    (cfg_write),
      .cfg_address  (cfg_address),
      .cfg_wdata    (cfg_wdata),
      .cfg_done     (cfg_done[o]),
      .cfg_rdata    (cfg_rdata[16*o +: 16]),
      .scan_en      (scan_en)
    );

    assign grant_class_flat[3*o +: 3] = grant_class[o];
  end

  // grant wires to the pickers
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int o = 0; o < 16; o++) begin
        picker_grant[i][o] = grant_onehot[o][i];
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_input
    accept_picker #(
      .INPUT_INDEX (i)
    ) u_picker (
      .clk         (clk),
      .reset       (reset),
      .cell_phase  (cell_phase),
      .grant_valid (picker_grant[i]),
      .grant_class (grant_class_flat),
      .grant_last  (grant_last),
      .grant_first (grant_first),
      .grant_short (grant_short),
      .accept      (accept[i]),
      .slot_low    (slot_low[i]),
      .slot_high   (slot_high[i])
    );
  end

  // accept wires back to the arbiters
  always_comb begin
    accepted = 16'd0;
    for (int i = 0; i < 16; i++) begin
      accepted = accepted | accept[i];
    end
  end

  // output registers, loaded at the end of p2
  always_ff @(posedge clk) begin
    if (reset) begin
      gnt_link_q <= 256'd0;
    end else if (cell_phase == 2'd2) begin
      for (int i = 0; i < 16; i++) begin
        gnt_link_q[16*i +: 16] <= {slot_high[i], slot_low[i]};
      end
    end else if (cell_phase == 2'd3) begin
      gnt_link_q <= 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_setting_q <= 80'd0;
    end else if (cell_phase == 2'd2) begin
      for (int o = 0; o < 16; o++) begin
        xbar_setting_q[5*o +: 5] <= {accepted[o], grant_input[o]};
      end
    end
  end

  always_comb begin
    gnt_link = gnt_link_q;
    xbar_setting = xbar_setting_q;
    for (int i = 0; i < 16; i++) begin
      gnt_link[16*i+15] = gnt_link_q[16*i+15] & port_open;
      gnt_link[16*i+7] = gnt_link_q[16*i+7] & port_open;
      xbar_setting[5*i+4] = xbar_setting_q[5*i+4] & port_open;
    end
  end

  // register port and sensor
  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .init_done      (init_done_q),
    .cfg_request    (cfg_request),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .sensor_write   (sensor_write),
    .sensor_wdata   (sensor_wdata),
    .sensor_control (sensor_control_bits),
    .sensor_status  (sensor_status)
  );

  sensor_control u_sensor_control (
    .clk           (clk),
    .reset         (reset),
    .control_write (sensor_write),
    .control_wdata (sensor_wdata),
    .control       (sensor_control_bits),
    .status        (sensor_status),
    .sensor_enable (sensor_enable),
    .sensor_select (sensor_select),
    .sensor_start  (sensor_start),
    .sensor_code   (sensor_code),
    .sensor_done   (sensor_done)
  );

  thermal_sensor u_sensor (
    .clk    (clk),
    .enable (sensor_enable),
    .select (sensor_select),
    .start  (sensor_start),
    .code   (sensor_code),
    .done   (sensor_done)
  );

  // chains are stitched after placement
  assign scan_out = 9'd0;

endmodule
