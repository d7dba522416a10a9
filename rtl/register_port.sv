module register_port (
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,
  output logic [15:0]  cfg_request,
  output logic         cfg_write,
  output logic [7:0]   cfg_address,
  output logic [15:0]  cfg_wdata,
  input  logic [15:0]  cfg_done,
  input  logic [255:0] cfg_rdata,

  output logic         sensor_write,
  output logic [2:0]   sensor_wdata,
  input  logic [2:0]   sensor_control,
  input  logic [15:0]  sensor_status
);

  // reg_clk side
  logic        request_level_q;
  logic        ack_q;
  logic        host_write_q;
  logic [11:0] host_address_q;
  logic [15:0] host_wdata_q;
  logic [15:0] host_rdata_q;
  logic        done_sync;
  logic        host_start;
  logic        host_finish;

  // clk side
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_ARBITER,
    DONE
  } access_state_t;

  access_state_t state_q;
  logic          done_level_q;
  logic          request_sync;
  logic          write_q;
  logic [11:0]   address_q;
  logic [15:0]   wdata_q;
  logic [15:0]   read_data_q;
  logic [15:0]   cfg_request_q;
  logic          sensor_write_q;

  logic          quantum_access;
  logic          status_page;
  logic [3:0]    status_group;
  logic          status_access;
  logic          mask_access;
  logic          arbiter_access;
  logic [3:0]    output_index;
  logic [15:0]   output_select;
  logic [15:0]   local_read;
  logic [15:0]   arbiter_read;

  // handshake toward the host
  sync_cell u_done_sync (
    .clk (reg_clk),
    .d   (done_level_q),
    .q   (done_sync)
  );

  // a new access starts only once the clk side has dropped its done level
  assign host_start = reg_req & ~request_level_q & ~ack_q & ~done_sync;
  assign host_finish = request_level_q & done_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_level_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (host_start) begin
        request_level_q <= 1'b1;
      end else if (host_finish) begin
        request_level_q <= 1'b0;
      end
      if (host_finish) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_start) begin
      host_write_q <= reg_write;
      host_address_q <= reg_addr;
      host_wdata_q <= reg_wdata;
    end
    if (host_finish) begin
      host_rdata_q <= read_data_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = host_rdata_q;

  // request level into the clk domain
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_level_q),
    .q   (request_sync)
  );

  // address decode
  assign quantum_access = ~address_q[11];
  assign status_page = (address_q[11:8] == 4'h8);
  assign status_group = address_q[7:4];
  assign status_access = status_page & (status_group >= 4'd1) & (status_group <= 4'd5);
  assign mask_access = status_page & (status_group == 4'd4);
  assign arbiter_access = quantum_access | (status_access & (~write_q | mask_access));
  assign output_index = quantum_access ? address_q[10:7] : address_q[3:0];

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      output_select[o] = (output_index == o[3:0]);
    end
  end

  always_comb begin
    if (address_q == 12'h800) begin
      local_read = {13'd0, sensor_control};
    end else if (address_q == 12'h801) begin
      local_read = sensor_status;
    end else begin
      local_read = 16'd0;
    end
  end

  always_comb begin
    arbiter_read = 16'd0;
    for (int o = 0; o < 16; o++) begin
      if (output_select[o]) begin
        arbiter_read = arbiter_read | cfg_rdata[16*o +: 16];
      end
    end
  end

  // access sequence on clk
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      done_level_q <= 1'b0;
      cfg_request_q <= 16'd0;
      sensor_write_q <= 1'b0;
    end else begin
      sensor_write_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_sync && init_done && !done_level_q) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (arbiter_access) begin
            cfg_request_q <= output_select;
            state_q <= WAIT_ARBITER;
          end else begin
            sensor_write_q <= write_q & (address_q == 12'h800);
            done_level_q <= 1'b1;
            state_q <= DONE;
          end
        end
        WAIT_ARBITER: begin
          if (|(cfg_done & cfg_request_q)) begin
            cfg_request_q <= 16'd0;
            done_level_q <= 1'b1;
            state_q <= DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            done_level_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // host fields are stable while the request level is high
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      write_q <= host_write_q;
      address_q <= host_address_q;
      wdata_q <= host_wdata_q;
    end
    if (state_q == DECODE) begin
      read_data_q <= local_read;
    end else if (state_q == WAIT_ARBITER && (|(cfg_done & cfg_request_q))) begin
      read_data_q <= arbiter_read;
    end
  end

  assign cfg_request = cfg_request_q;
  assign cfg_write = write_q;
  assign cfg_address = quantum_access ? {1'b0, address_q[6:0]} : {5'd16, status_group[2:0] - 3'd1};
  assign cfg_wdata = wdata_q;
  assign sensor_write = sensor_write_q;
  assign sensor_wdata = wdata_q[2:0];

endmodule
