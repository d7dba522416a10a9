module thermal_sensor (
    input  wire        clk,
    input  wire        enable,
    input  wire        select,
    input  wire        start,
    output reg  [11:0] code,
    output reg         done
);

    localparam [4:0]  CONVERSION_CYCLES = 5'd20;
    localparam [11:0] TEMPERATURE_CODE = 12'h5a3;
    localparam [11:0] SUPPLY_CODE = 12'ha5c;

    reg       start_seen;
    reg       busy;
    reg       source;
    reg [4:0] remaining;

    always @(posedge clk) begin
        start_seen <= enable & start;
        if (!enable) begin
            busy <= 1'b0;
            source <= 1'b0;
            remaining <= 5'd0;
            code <= 12'd0;
            done <= 1'b0;
        end else if (start && !start_seen) begin
            busy <= 1'b1;
            source <= select;
            remaining <= CONVERSION_CYCLES - 5'd1;
            done <= 1'b0;
        end else if (busy) begin
            if (remaining == 5'd0) begin
                busy <= 1'b0;
                code <= source ? SUPPLY_CODE : TEMPERATURE_CODE;
                done <= 1'b1;
            end else begin
                remaining <= remaining - 5'd1;
            end
        end
    end

endmodule
