module secded_encode #(
  parameter int DATA_WIDTH = 7,
  parameter int CHECK_WIDTH = 4
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH:0]   check
);

  // hamming position of each data bit, skipping the powers of two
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

  for (genvar b = 0; b < CHECK_WIDTH; b++) begin : hamming
    localparam logic [DATA_WIDTH-1:0] COVER = cover_mask(b);
    assign check[b] = ^(data & COVER);
  end

  assign check[CHECK_WIDTH] = ^{data, check[CHECK_WIDTH-1:0]};

endmodule
