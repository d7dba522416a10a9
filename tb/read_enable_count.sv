package read_enable_tally;
  longint total = 0;
  longint window [16];
  longint window_cells [16];
  int cell_most = 0;
  // each output's turns, grants and quanta on the edge that closes the window, since the
  // workload's later fills restart the bench's counts and their clk resets return the quanta to 1
  longint window_turns [16];
  longint window_grants [16];
  longint window_quanta [16];
  bit window_closed [16];
endpackage

// The bench opens the steady window of the workload with measure_on, so the reads are counted
// against its grant and turn counts, taken when the window closes. A cell time runs from the edge
// that ends p0 to the one that ends p3, which is the loop's read edge.
module read_enable_count #(
  parameter int OUTPUT_INDEX = 0
) (
  input logic       clk,
  input logic [1:0] cell_phase,
  input logic       read_enable
);
  import read_enable_tally::*;

  real per_turn_expected = 1.0;
  int cell_reads = 0;
  bit window_opened = 1'b0;

  initial
    void'($value$plusargs("read_enables_per_turn=%f", per_turn_expected));

  always @(posedge clk) begin
    if (cell_phase == 2'd0)
      cell_reads = 0;
    if (read_enable === 1'b1) begin
      total++;
      cell_reads++;
      if (lerici_sch_tb.measure_on) begin
        window[OUTPUT_INDEX]++;
        if (cell_reads > cell_most)
          cell_most = cell_reads;
      end
    end
    if (cell_phase == 2'd0 && lerici_sch_tb.measure_on)
      window_cells[OUTPUT_INDEX]++;
    if (lerici_sch_tb.measure_on)
      window_opened = 1'b1;
    else if (window_opened && !window_closed[OUTPUT_INDEX]) begin
      window_closed[OUTPUT_INDEX] = 1'b1;
      window_turns[OUTPUT_INDEX] = lerici_sch_tb.round_turns[OUTPUT_INDEX] + 1;
      window_grants[OUTPUT_INDEX] = lerici_sch_tb.window_grants_out[OUTPUT_INDEX];
      window_quanta[OUTPUT_INDEX] = 0;
      for (int q = 128 * OUTPUT_INDEX; q < 128 * (OUTPUT_INDEX + 1); q++)
        window_quanta[OUTPUT_INDEX] += lerici_sch_tb.quantum[q];
    end
  end

  final
    if (OUTPUT_INDEX == 0) begin
      longint reads;
      longint cells;
      longint turns;
      longint grants;
      longint quanta;
      real per_cell;
      real per_cell_max;
      real per_cell_expected;
      real per_turn;
      reads = 0;
      cells = 0;
      turns = 0;
      grants = 0;
      per_cell_max = 0.0;
      per_cell_expected = 0.0;

      // one turn per queue in a round, so the turns in a cell time are the grants over the quanta
      for (int o = 0; o < 16; o++) begin
        quanta = window_quanta[o];
        reads += window[o];
        cells += window_cells[o];
        turns += window_turns[o];
        grants += window_grants[o];
        if (window_cells[o] > 0 && quanta > 0) begin
          per_cell_max = real'(window[o]) / window_cells[o] > per_cell_max ? real'(window[o]) / window_cells[o] : per_cell_max;
          per_cell_expected += 128.0 * window_grants[o] / quanta / window_cells[o] / 16.0;
        end
      end
      if (cells == 0 || turns <= 0) begin
        $display("READ ENABLES FAIL, no steady window was measured");
      end else begin
        per_cell = real'(reads) / cells;
        per_turn = real'(reads) / turns;
        $display("read enables: %0d in the window of %0d cell times per output, %0d turns and %0d accepted grants, %0d over the run",
                 reads, cells / 16, turns, grants, total);
        $display("read enables: %0.4f per output and cell time, %0.4f expected from the grants and quanta, %0.4f per turn, %0.4f expected",
                 per_cell, per_cell_expected, per_turn, per_turn_expected);
        $display("FIGURE sram_read_enables_per_cell_time %0.4f", per_cell);
        $display("FIGURE sram_read_enables_per_cell_time_max %0.4f", per_cell_max);
        $display("FIGURE sram_read_enables_per_turn %0.4f", per_turn);
        $display("FIGURE sram_read_enables_cell_most %0d", cell_most);
        $display("FIGURE sram_read_enables_window %0d", reads);
        $display("FIGURE sram_read_enables_total %0d", total);
        // the bench has given its verdict by now, so this check prints its own
        if (per_turn > per_turn_expected * 1.01 || per_turn < per_turn_expected * 0.99
            || per_cell > per_cell_expected * 1.01 || per_cell < per_cell_expected * 0.99 || cell_most > 1)
          $display("READ ENABLES FAIL");
        else
          $display("READ ENABLES PASS");
      end
    end
endmodule

bind output_arbiter read_enable_count #(
  .OUTPUT_INDEX (OUTPUT_INDEX)
) u_read_enable_count (
  .clk         (clk),
  .cell_phase  (cell_phase),
  .read_enable (u_sram.read_enable)
);
