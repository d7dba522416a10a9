module request_crossbar (
  input  logic         clk,
  input  logic         reset,
  input  logic [31:0]  entry_valid,
  input  logic [255:0] entry_msg,
  input  logic [15:0]  fifo_ready,
  output logic [31:0]  take,
  output logic [15:0]  push_valid,
  output logic [127:0] push_msg
);

  // sklansky prefix, so the choice stays five levels deep
  function automatic logic [31:0] prefix_or(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 32; k++) begin
        if (((k >> level) & 1) == 1) begin
          result[k] = result[k] | result[((k >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] pick_from(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] at_or_above;
    logic [31:0] ordered;
    logic [31:0] seen;
    logic [31:0] first;
    at_or_above = request & ~((16'd1 << pointer) - 16'd1);
    ordered = {request, at_or_above};
    seen = prefix_or(ordered) << 1;
    first = ordered & ~seen;
    return first[15:0] | first[31:16];
  endfunction

  logic [15:0] older_hits [16];
  logic [15:0] younger_hits [16];
  logic [15:0] winner [16];
  logic [3:0]  pointer_q [16];
  logic [31:0] take_by_output [16];

  // decode the output field of every entry
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      for (int i = 0; i < 16; i++) begin
        older_hits[o][i] = entry_valid[2*i] & (entry_msg[16*i+3 +: 4] == o[3:0]);
        younger_hits[o][i] = entry_valid[2*i+1] & (entry_msg[16*i+11 +: 4] == o[3:0]) & (entry_msg[16*i+3 +: 4] != o[3:0]);
      end
    end
  end

  // one round-robin choice per output
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      winner[o] = pick_from(older_hits[o] | younger_hits[o], pointer_q[o]);
    end
  end

  always_comb begin
    for (int o = 0; o < 16; o++) begin
      logic [3:0] input_index;
      logic [3:0] message;
      input_index = 4'd0;
      message = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (winner[o][i]) begin
          input_index = input_index | i[3:0];
        end
        if (winner[o][i] & older_hits[o][i]) begin
          message = message | {entry_msg[16*i+7], entry_msg[16*i +: 3]};
        end
        if (winner[o][i] & younger_hits[o][i]) begin
          message = message | {entry_msg[16*i+15], entry_msg[16*i+8 +: 3]};
        end
        take_by_output[o][2*i] = winner[o][i] & older_hits[o][i] & fifo_ready[o];
        take_by_output[o][2*i+1] = winner[o][i] & younger_hits[o][i] & fifo_ready[o];
      end
      push_valid[o] = (|winner[o]) & fifo_ready[o];
      push_msg[8*o +: 8] = {message[3], input_index, message[2:0]};
    end
  end

  always_comb begin
    take = 32'd0;
    for (int o = 0; o < 16; o++) begin
      take = take | take_by_output[o];
    end
  end

  // pointer moves one past the winner
  always_ff @(posedge clk) begin
    for (int o = 0; o < 16; o++) begin
      if (reset) begin
        pointer_q[o] <= 4'd0;
      end else if (push_valid[o]) begin
        pointer_q[o] <= push_msg[8*o+3 +: 4] + 4'd1;
      end
    end
  end

endmodule
