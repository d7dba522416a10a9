module secded_decode #(
  parameter int DATA_WIDTH = 7,
  parameter int CHECK_WIDTH = 4
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH:0]   check,
  output logic [DATA_WIDTH-1:0]  corrected,
  output logic                   single_error,
  output logic                   double_error
);

  localparam int CODE_LENGTH = DATA_WIDTH + CHECK_WIDTH;

  function automatic int code_position(input int index);
    int position;
    int seen;
    position = 0;
    seen = 0;
    for (int p = 3; p < 2 ** CHECK_WIDTH; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (seen == index) begin
          position = p;
        end
        seen++;
      end
    end
    return position;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cover_mask(input int check_index);
    logic [DATA_WIDTH-1:0] mask;
    for (int j = 0; j < DATA_WIDTH; j++) begin
      mask[j] = ((code_position(j) >> check_index) & 1) == 1;
    end
    return mask;
  endfunction

  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity_error;
  logic                   outside_code;

  for (genvar b = 0; b < CHECK_WIDTH; b++) begin : hamming
    localparam logic [DATA_WIDTH-1:0] COVER = cover_mask(b);
    assign syndrome[b] = check[b] ^ (^(data & COVER));
  end

  assign parity_error = ^{data, check};

  // a syndrome past the last code position can only come from three or more flips
  assign outside_code = syndrome > CHECK_WIDTH'(CODE_LENGTH);

  for (genvar j = 0; j < DATA_WIDTH; j++) begin : correct
    localparam logic [CHECK_WIDTH-1:0] POSITION = CHECK_WIDTH'(code_position(j));
    assign corrected[j] = data[j] ^ (parity_error && syndrome == POSITION);
  end

  assign single_error = parity_error && !outside_code;
  assign double_error = parity_error ? outside_code : (syndrome != '0);

endmodule
