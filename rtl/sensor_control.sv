module sensor_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        control_write,
  input  logic [2:0]  control_wdata,
  output logic [2:0]  control,
  output logic [15:0] status,
  output logic        sensor_enable,
  output logic        sensor_select,
  output logic        sensor_start,
  input  logic [11:0] sensor_code,
  input  logic        sensor_done
);

  logic [2:0]  control_q;
  logic [11:0] code_q;
  logic        done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= 3'd0;
    end else if (control_write) begin
      control_q <= control_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      code_q <= 12'd0;
      done_q <= 1'b0;
    end else begin
      code_q <= sensor_code;
      done_q <= sensor_done;
    end
  end

  assign control = control_q;
  assign status = {done_q, 3'd0, code_q};
  assign sensor_enable = control_q[0];
  assign sensor_select = control_q[1];
  assign sensor_start = control_q[2];

endmodule
