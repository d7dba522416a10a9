module request_link (
  input  logic        clk,
  input  logic        reset,
  input  logic        req_valid,
  input  logic [7:0]  req_msg,
  output logic        req_ready,
  output logic [1:0]  entry_valid,
  output logic [15:0] entry_msg,
  input  logic [1:0]  take
);

  logic [1:0] valid_q;
  logic [7:0] older_q;
  logic [7:0] younger_q;
  logic       ready_q;

  logic       push;
  logic       older_left;
  logic       younger_left;
  logic       older_kept;
  logic [1:0] valid_next;

  assign push = req_valid & ready_q;

  // what survives the crossbar this cycle
  assign older_left = valid_q[0] & ~take[0];
  assign younger_left = valid_q[1] & ~take[1];

  // the survivor becomes the older entry
  assign older_kept = older_left | younger_left;

  assign valid_next[0] = older_kept | push;
  assign valid_next[1] = (older_left & younger_left) | (older_kept & push);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= ~valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!older_left) begin
      older_q <= younger_left ? younger_q : req_msg;
    end
    if (!(older_left & younger_left)) begin
      younger_q <= req_msg;
    end
  end

  assign req_ready = ready_q;
  assign entry_valid = valid_q;
  assign entry_msg = {younger_q, older_q};

endmodule
