package read_enable_window_tally;
  longint reads [16];
  longint cells [16];
  longint turns [16];
  longint grants [16];
  longint quanta [16];
  bit closed [16];
  int cell_most = 0;
endpackage

// Reads are counted in the workload's first measurement only. The later fills open the bench's
// window again after a clk reset, and the bench restarts its turn count with each of them, so
// each output takes the bench's turns, grants and quanta on the edge that closes the first window.
module read_enable_window #(
  parameter int OUTPUT_INDEX = 0
) (
  input logic       clk,
  input logic [1:0] cell_phase,
  input logic       read_enable
);
  import read_enable_window_tally::*;

  real per_turn_expected = 1.0;
  int cell_reads = 0;
  bit opened = 1'b0;

  initial
    void'($value$plusargs("read_enables_per_turn=%f", per_turn_expected));

  always @(posedge clk) begin
    if (cell_phase == 2'd0)
      cell_reads = 0;
    if (lerici_sch_tb.measure_on && !closed[OUTPUT_INDEX]) begin
      opened = 1'b1;
      if (read_enable === 1'b1) begin
        reads[OUTPUT_INDEX]++;
        cell_reads++;
        if (cell_reads > cell_most)
          cell_most = cell_reads;
      end
      if (cell_phase == 2'd0)
        cells[OUTPUT_INDEX]++;
    end

    // first window closed
    if (opened && !lerici_sch_tb.measure_on && !closed[OUTPUT_INDEX]) begin
      closed[OUTPUT_INDEX] = 1'b1;
      turns[OUTPUT_INDEX] = lerici_sch_tb.round_turns[OUTPUT_INDEX] + 1;
      grants[OUTPUT_INDEX] = lerici_sch_tb.window_grants_out[OUTPUT_INDEX];
      quanta[OUTPUT_INDEX] = 0;
      for (int q = 128 * OUTPUT_INDEX; q < 128 * (OUTPUT_INDEX + 1); q++)
        quanta[OUTPUT_INDEX] += lerici_sch_tb.quantum[q];
    end
  end

  final
    if (OUTPUT_INDEX == 0) begin
      longint all_reads;
      longint all_cells;
      longint all_turns;
      real per_cell;
      real per_cell_expected;
      real per_turn;
      bit complete;
      all_reads = 0;
      all_cells = 0;
      all_turns = 0;
      per_cell_expected = 0.0;
      complete = 1'b1;

      // one turn per queue in a round, so the turns in a cell time are the grants over the quanta
      for (int o = 0; o < 16; o++) begin
        if (!closed[o] || cells[o] == 0 || quanta[o] == 0)
          complete = 1'b0;
        else begin
          all_reads += reads[o];
          all_cells += cells[o];
          all_turns += turns[o];
          per_cell_expected += 128.0 * grants[o] / quanta[o] / cells[o] / 16.0;
        end
      end
      if (!complete || all_turns <= 0) begin
        $display("READ ENABLES FAIL, the first window of the workload was not measured on every output");
      end else begin
        per_cell = real'(all_reads) / all_cells;
        per_turn = real'(all_reads) / all_turns;
        $display("read enables: %0d in the first window of %0d cell times per output, %0d turns",
                 all_reads, all_cells / 16, all_turns);
        $display("read enables: %0.4f per output and cell time, %0.4f expected from the grants and quanta, %0.4f per turn, %0.4f expected",
                 per_cell, per_cell_expected, per_turn, per_turn_expected);
        $display("FIGURE sram_read_enables_per_cell_time %0.4f", per_cell);
        $display("FIGURE sram_read_enables_per_turn %0.4f", per_turn);
        $display("FIGURE sram_read_enables_cell_most %0d", cell_most);
        if (per_turn > per_turn_expected * 1.01 || per_turn < per_turn_expected * 0.99
            || per_cell > per_cell_expected * 1.01 || per_cell < per_cell_expected * 0.99 || cell_most > 1)
          $display("READ ENABLES FAIL");
        else
          $display("READ ENABLES PASS");
      end
    end
endmodule

bind output_arbiter read_enable_window #(
  .OUTPUT_INDEX (OUTPUT_INDEX)
) u_read_enable_window (
  .clk         (clk),
  .cell_phase  (cell_phase),
  .read_enable (u_sram.read_enable)
);
