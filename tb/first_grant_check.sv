package first_grant_tally;
  int meet_edge = -1;
  int first_grants [16];
  int meet_cells = 0;
  int most_at_input = 0;
  int messages = 0;
  int worst = 0;
  int worst_start = -1;
  int worst_output = -1;
endpackage

// The bench decides which messages qualify and when each entered (the transfer edge on the
// request link). This module only watches the arbiter's own grant registers, which are loaded
// on the edge that ends p0, so it samples them at the falling edge while the phase reads 1.
module first_grant_check #(
  parameter int OUTPUT_INDEX = 0
) (
  input logic        clk,
  input logic [1:0]  cell_phase,
  input logic [15:0] grant_onehot,
  input logic [3:0]  grant_input,
  input logic [2:0]  grant_class,
  input logic        grant_first
);
  import first_grant_tally::*;

  int bound = 12;
  int measured_start = -1;
  int grant_edge;
  int start;
  int latency;
  bit waiting;

  initial
    void'($value$plusargs("first_grant_limit=%d", bound));

  always @(negedge clk) begin
    grant_edge = lerici_sch_tb.cycle;
    start = lerici_sch_tb.latency_start[OUTPUT_INDEX];
    waiting = lerici_sch_tb.latency_active[OUTPUT_INDEX] && start != measured_start;

    // first grants that meet at one input
    if (cell_phase == 2'd1 && grant_onehot != 16'd0 && grant_first) begin
      if (meet_edge != grant_edge) begin
        meet_edge = grant_edge;
        first_grants = '{default: 0};
      end
      first_grants[grant_input]++;
      if (first_grants[grant_input] == 3)
        meet_cells++;
      if (first_grants[grant_input] > most_at_input)
        most_at_input = first_grants[grant_input];
    end

    // grant of a waiting message
    if (waiting && cell_phase == 2'd1 && grant_onehot != 16'd0
        && lerici_sch_tb.latency_queue[OUTPUT_INDEX] == OUTPUT_INDEX * 128 + grant_input * 8 + grant_class) begin
      latency = grant_edge - start;
      measured_start = start;
      messages++;
      if (latency > worst) begin
        worst = latency;
        worst_start = start;
        worst_output = OUTPUT_INDEX;
      end
      if (latency > bound)
        lerici_sch_tb.fail($sformatf("arbiter %0d granted the message for its empty list, transferred at cycle %0d, after %0d cycles (limit %0d)",
                                     OUTPUT_INDEX, start, latency, bound));
      waiting = 1'b0;
    end

    if (waiting && grant_edge - start > bound) begin
      lerici_sch_tb.fail($sformatf("arbiter %0d did not grant the message for its empty list, transferred at cycle %0d, within %0d cycles",
                                   OUTPUT_INDEX, start, bound));
      measured_start = start;
      messages++;
      worst = bound + 1 > worst ? bound + 1 : worst;
    end
  end

  final
    if (OUTPUT_INDEX == 0) begin
      $display("first grant: %0d qualifying messages granted by their arbiter, worst %0d cycles (output %0d, transferred at cycle %0d), %0d messages counted at the grant link",
               messages, worst, worst_output, worst_start, lerici_sch_tb.latency_count);
      $display("first grant: %0d cell times with three or more first grants at one input, at most %0d at one input", meet_cells, most_at_input);
      $display("FIGURE first_grant_arbiter_cycles %0d", worst);
      if (lerici_sch_tb.latency_count > 0 && messages == 0)
        $error("first grant: no qualifying message was seen at an arbiter");
    end
endmodule

bind output_arbiter first_grant_check #(
  .OUTPUT_INDEX (OUTPUT_INDEX)
) u_first_grant_check (
  .clk          (clk),
  .cell_phase   (cell_phase),
  .grant_onehot (grant_onehot),
  .grant_input  (grant_input),
  .grant_class  (grant_class),
  .grant_first  (grant_first)
);
