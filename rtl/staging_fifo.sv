module staging_fifo #(
  parameter int STAGING_DEPTH = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       push_valid,
  input  logic [7:0] push_data,
  output logic       ready,
  output logic       head_valid,
  output logic [7:0] head_data,
  input  logic       pop
);

  // entries shift toward 0, so the head comes straight from a register
  logic [STAGING_DEPTH-1:0] valid_q;
  logic [7:0]               entry_q [STAGING_DEPTH];

  logic                     push;
  logic                     shift;
  logic [STAGING_DEPTH-1:0] valid_shifted;
  logic [STAGING_DEPTH-1:0] push_slot;

  assign push = push_valid & ~valid_q[STAGING_DEPTH-1];
  assign shift = pop & valid_q[0];

  assign valid_shifted = shift ? (valid_q >> 1) : valid_q;

  // occupancy is a thermometer code, so the free slot is its first zero
  always_comb begin
    for (int k = 0; k < STAGING_DEPTH; k++) begin
      if (k == 0) begin
        push_slot[k] = push & ~valid_shifted[0];
      end else begin
        push_slot[k] = push & ~valid_shifted[k] & valid_shifted[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_shifted | push_slot;
    end
  end

  for (genvar k = 0; k < STAGING_DEPTH - 1; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push_slot[k]) begin
        entry_q[k] <= push_data;
      end else if (shift) begin
        entry_q[k] <= entry_q[k+1];
      end
    end
  end

  // the last entry is never shifted into
  always_ff @(posedge clk) begin
    if (push_slot[STAGING_DEPTH-1]) begin
      entry_q[STAGING_DEPTH-1] <= push_data;
    end
  end

  assign ready = ~valid_q[STAGING_DEPTH-1];
  assign head_valid = valid_q[0];
  assign head_data = entry_q[0];

endmodule
