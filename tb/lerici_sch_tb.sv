`timescale 1ns/1ps

module lerici_sch_tb;

  localparam int PORTS = 16;
  localparam int CLASSES = 8;
  localparam int QUEUES = 2048;
  localparam int PENDING_DEPTH = 1024;
  localparam int LATENCY_LIMIT = 12;
  localparam int CELL_CYCLES = 4;
  localparam int EARLIEST_GRANT = 6;
  localparam int INIT_CYCLES = 128;
  localparam int FOREVER = 32'h3fff_ffff;
  localparam int NEVER = -32'h3fff_ffff;

  real clk_period = 1.176;
  string test_name = "random";
  int seed = 1;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [15:0] req_valid = '0;
  logic [127:0] req_msg = '0;
  wire [15:0] req_ready;
  wire [255:0] gnt_link;
  wire [79:0] xbar_setting;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  lerici_sch dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .req_valid(req_valid),
    .req_msg(req_msg),
    .req_ready(req_ready),
    .gnt_link(gnt_link),
    .xbar_setting(xbar_setting),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // the register clock starts at an odd offset so that its edges drift against clk
  initial begin
    #3.713;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // error reporting
  int cycle = 0;
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int queue_index(int output_port, int input_port, int class_id);
    return output_port * 128 + input_port * 8 + class_id;
  endfunction

  function automatic string queue_name(int q);
    return $sformatf("(out %0d, in %0d, class %0d)", q / 128, (q / 8) % 16, q % 8);
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // input-port model
  int cells [QUEUES];
  int total_cells = 0;
  logic [8:0] pending [PORTS][PENDING_DEPTH];
  int pending_head [PORTS];
  int pending_count [PORTS];
  bit announce_wait [PORTS];
  int empty_grants = 0;
  int cells_sent = 0;

  // protocol history of each queue, as transferred on its link
  bit has_last [QUEUES];
  bit last_nonempty [QUEUES];
  int last_time [QUEUES];
  int last_done [QUEUES];
  bit has_prev [QUEUES];
  bit prev_nonempty [QUEUES];
  int prev_time [QUEUES];
  int prev_done [QUEUES];
  int listed_count [PORTS];
  int pend_until [PORTS];
  int stall_until [PORTS];
  int disturb_until [PORTS];
  int messages_sent = 0;
  int edge_messages [PORTS];
  int link_hold [PORTS];

  // credit model
  int quantum [QUEUES];
  int credit [QUEUES];
  bit credit_known [QUEUES];
  int uncertain_until [QUEUES];
  int window_grants [QUEUES];
  int last_accept [QUEUES];
  int grant_count [QUEUES];
  bit starved [QUEUES];
  int turn_queue [PORTS];
  bit turn_was_last [PORTS];
  bit turn_checkable [PORTS];
  int turn_time [PORTS];

  // link and crossbar observation
  bit link_up = 1'b0;
  int release_cycle = 0;
  bit phase_known = 1'b0;
  int grant_phase = 0;
  logic [79:0] xbar_held = '0;
  int total_grants = 0;
  int backpressure_seen = 0;
  int last_grant_edge [PORTS];

  // latency
  bit latency_active [PORTS];
  bit latency_late [PORTS];
  int latency_queue [PORTS];
  int latency_start [PORTS];
  int latency_shared [PORTS];
  int latency_bound = LATENCY_LIMIT;
  int latency_max = 0;
  int latency_shared_max = 0;
  int recent_output [PORTS][8];
  int recent_edge [PORTS][8];
  int recent_next [PORTS];
  int latency_count = 0;
  int latency_clear_count = 0;
  int latency_shared_count = 0;

  // traffic generator
  bit traffic_on = 1'b0;
  int traffic_rate = 0;
  int traffic_burst = 1;
  int traffic_cap = 8;
  int hot_output = -1;
  int hot_share = 0;
  int starve_limit = 20000;

  // workload measurement
  bit measure_on = 1'b0;
  int round_start_queue [PORTS];
  int round_turns [PORTS];
  int rounds_done [PORTS];
  longint class_running [PORTS][CLASSES];
  longint class_rounds [PORTS][CLASSES];
  int window_grants_out [PORTS];
  bit announce_by_output = 1'b0;
  // the later fills of the workload count their grants and rounds with this flag; measure_on, which
  // the read-enable counter follows, stays the first measurement's alone
  bit fill_on = 1'b0;
  int span_grants [PORTS];
  int span_cycle [PORTS];
  real span_pct_min = 100.0;

  // sequence hooks for directed cases
  int watch_queue = -1;
  int watch_grants = 0;
  int watch_first = 0;
  int watch_last = 0;
  int idle_output = -1;
  int idle_cells = 0;

  // grant of one output in every cell, -1 for an idle cell
  localparam int TRACE_DEPTH = 64;
  int trace_output = -1;
  int trace_count = 0;
  int trace_queue [TRACE_DEPTH];
  int trace_edge [TRACE_DEPTH];

  // accept picker model
  // Used where every output of an input carries only that input's queues, so the grants reaching
  // its picker follow from the bench's own lists and credits. The edge on which a list starts or
  // stops granting is only bounded, so each input keeps every picker state that fits what it showed.
  localparam int HYPOTHESES = 64;
  localparam int SHORT_CREDIT = 64;
  localparam int OUTPUT_IDLE = 0;
  localparam int OUTPUT_STARTING = 1;
  localparam int OUTPUT_ACTIVE = 2;
  localparam int OUTPUT_STOPPING = 3;

  localparam int BEHIND_COUNT = 32;
  localparam int SHORT_COUNT_MAX = 63;
  localparam int STARVED_COUNT = 8192;
  localparam int LONG_COUNT_MAX = 16383;

  // Each state holds the picker's held and newer bits and LFSR, which outputs grant, and the loss
  // counts of the outputs that carry this input's queues (Accept picker, Loss counts).
  bit model_on [PORTS];
  int model_count [PORTS];
  logic [15:0] model_held [PORTS][HYPOTHESES];
  logic [15:0] model_newer [PORTS][HYPOTHESES];
  logic [15:0] model_lfsr [PORTS][HYPOTHESES];
  logic [15:0] model_granting [PORTS][HYPOTHESES];
  int model_short [PORTS][HYPOTHESES][PORTS];
  int model_long [PORTS][HYPOTHESES][PORTS];
  int model_takeovers = 0;
  int model_behind_accepts = 0;

  // The levels built before release 1.8 have the picker of release 1.7 (five tiers, a pointer one
  // past the last free output accepted, no loss counts), which their runs ask for with +picker_1_7.
  bit picker_1_7 = 1'b0;

  initial
    picker_1_7 = $test$plusargs("picker_1_7");
  int model_cells = 0;
  int model_contested = 0;
  int model_credit [QUEUES];
  int track_input [PORTS];
  int track_mode [PORTS];
  int track_list [PORTS][2];
  int track_size [PORTS];
  bit track_first [PORTS];
  bit track_wait [PORTS];
  int track_from [PORTS];
  int track_until [PORTS];
  int track_free_at [PORTS];

  // rebuild observation
  bit rebuild_watch [PORTS];
  int rebuild_seen [PORTS];
  int rebuild_gap [PORTS];
  int rebuild_turns [PORTS];
  int rebuild_order [PORTS][8];

  // message queue of an input
  function automatic void push_message(int input_port, logic [8:0] entry);
    if (pending_count[input_port] == PENDING_DEPTH) begin
      fail($sformatf("input %0d message queue overflow", input_port));
      return;
    end
    pending[input_port][(pending_head[input_port] + pending_count[input_port]) % PENDING_DEPTH] = entry;
    pending_count[input_port]++;
  endfunction

  function automatic void add_cells(int output_port, int input_port, int class_id, int count);
    int q;
    q = queue_index(output_port, input_port, class_id);
    if (count <= 0)
      return;
    if (cells[q] == 0 && !announce_wait[input_port])
      push_message(input_port, {1'b0, 1'b1, output_port[3:0], class_id[2:0]});
    cells[q] += count;
    total_cells += count;
  endfunction

  // a message that breaks the protocol on purpose, kept out of the history
  function automatic void push_raw(int output_port, int input_port, int class_id, bit nonempty);
    push_message(input_port, {1'b1, nonempty, output_port[3:0], class_id[2:0]});
  endfunction

  function automatic void announce_input(int input_port);
    int order [128];
    int swap;
    int k;
    int q;
    for (int n = 0; n < 128; n++)
      order[n] = n;
    for (int n = 127; n > 0; n--) begin
      k = $urandom_range(n, 0);
      swap = order[n];
      order[n] = order[k];
      order[k] = swap;
    end

    // output by output, each output's classes in a random order
    if (announce_by_output) begin
      for (int n = 0; n < 128; n++)
        order[n] = n;
      for (int o = 0; o < PORTS; o++)
        for (int n = 7; n > 0; n--) begin
          k = $urandom_range(n, 0);
          swap = order[8 * o + n];
          order[8 * o + n] = order[8 * o + k];
          order[8 * o + k] = swap;
        end
    end
    for (int n = 0; n < 128; n++) begin
      q = queue_index(order[n] / 8, input_port, order[n] % 8);
      if (cells[q] > 0)
        push_message(input_port, {1'b0, 1'b1, order[n][6:3], order[n][2:0]});
    end
  endfunction

  // model state lost with a clk-domain reset
  function automatic void forget_clk_domain();
    link_up = 1'b0;
    phase_known = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      pending_head[i] = 0;
      pending_count[i] = 0;
      announce_wait[i] = 1'b1;
      listed_count[i] = 0;
      pend_until[i] = 0;
      link_hold[i] = 0;
      stall_until[i] = NEVER;
      disturb_until[i] = NEVER;
      turn_queue[i] = -1;
      turn_was_last[i] = 1'b0;
      turn_checkable[i] = 1'b0;
      turn_time[i] = 0;
      latency_active[i] = 1'b0;
      latency_late[i] = 1'b0;
      latency_shared[i] = 0;
      last_grant_edge[i] = NEVER;
      recent_next[i] = 0;
      for (int k = 0; k < 8; k++)
        recent_edge[i][k] = NEVER;
    end
    for (int q = 0; q < QUEUES; q++) begin
      has_last[q] = 1'b0;
      has_prev[q] = 1'b0;
      last_nonempty[q] = 1'b0;
      quantum[q] = 1;
      credit[q] = 1;
      credit_known[q] = 1'b1;
      uncertain_until[q] = NEVER;
      last_accept[q] = NEVER;
      starved[q] = 1'b0;
    end
  endfunction

  // a grant must name a queue whose state at the p0 check can be LISTED
  function automatic bit grant_legit(int q, int put_edge);
    if (!has_last[q])
      return 1'b0;
    if (last_nonempty[q]) begin
      if (last_time[q] <= put_edge - 5)
        return 1'b1;
      return has_prev[q] && !prev_nonempty[q] && prev_done[q] >= put_edge - 4;
    end
    return last_done[q] >= put_edge - 4 && has_prev[q] && prev_nonempty[q] && prev_time[q] <= put_edge - 5;
  endfunction

  function automatic bit queue_quiet(int q, int since);
    return has_last[q] && last_nonempty[q] && last_done[q] < since - 4
           && uncertain_until[q] < since && disturb_until[q / 128] < since;
  endfunction

  // a queue that was granted after its last message was handled is still LISTED
  function automatic bit other_listed(int output_port, int q);
    int r;
    for (int k = 0; k < 128; k++) begin
      r = output_port * 128 + k;
      if (r != q && last_accept[r] != NEVER && has_last[r] && last_nonempty[r] && last_done[r] < last_accept[r] - 4)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // transfer on a request link
  function automatic void take_message(int input_port);
    logic [8:0] entry;
    int output_port;
    int class_id;
    int q;
    int done;
    bit qualifies;
    entry = pending[input_port][pending_head[input_port]];
    pending_head[input_port] = (pending_head[input_port] + 1) % PENDING_DEPTH;
    pending_count[input_port]--;
    messages_sent++;
    if (req_msg[8 * input_port +: 8] !== entry[7:0])
      fail($sformatf("bench drove input %0d with a stale message", input_port));
    output_port = entry[6:3];
    class_id = entry[2:0];
    q = queue_index(output_port, input_port, class_id);
    qualifies = entry[7] && !entry[8] && listed_count[output_port] == 0 && !latency_active[output_port]
                && edge_messages[output_port] == 1
                && cycle >= pend_until[output_port] && cycle >= stall_until[output_port];
    done = max2(max2(pend_until[output_port], stall_until[output_port]) + 3, cycle + 7);
    pend_until[output_port] = done;
    if (entry[8])
      return;
    picker_message(input_port, output_port, q, entry[7]);
    if (has_last[q] && last_nonempty[q] == entry[7])
      fail($sformatf("bench sent two %s messages for %s", entry[7] ? "non-empty" : "empty", queue_name(q)));
    has_prev[q] = has_last[q];
    prev_nonempty[q] = last_nonempty[q];
    prev_time[q] = last_time[q];
    prev_done[q] = last_done[q];
    has_last[q] = 1'b1;
    last_nonempty[q] = entry[7];
    last_time[q] = cycle;
    last_done[q] = done;
    if (entry[7])
      listed_count[output_port]++;
    else
      listed_count[output_port]--;
    if (qualifies) begin
      latency_active[output_port] = 1'b1;
      latency_late[output_port] = 1'b0;
      latency_queue[output_port] = q;
      latency_start[output_port] = cycle;
      latency_shared[output_port] = 0;
    end
  endfunction

  // an input takes two grants a cell, so each full grant link it showed before the grant allows one more cell
  function automatic int latency_limit(int output_port);
    return latency_bound + CELL_CYCLES * latency_shared[output_port];
  endfunction

  function automatic void record_latency(int output_port, int latency);
    if (latency_shared[output_port] == 0) begin
      latency_max = max2(latency_max, latency);
      latency_clear_count++;
    end else begin
      latency_shared_max = max2(latency_shared_max, latency);
      latency_shared_count++;
    end
  endfunction

  // accepted grant of one slot
  function automatic void take_grant(int input_port, int output_port, int class_id, int put_edge);
    int q;
    int previous;
    int latency;
    bit is_last;
    q = queue_index(output_port, input_port, class_id);
    total_grants++;
    grant_count[q]++;
    window_grants[q]++;
    if (!grant_legit(q, put_edge))
      fail($sformatf("grant names %s, which is not listed", queue_name(q)));

    if (latency_active[output_port] && latency_queue[output_port] == q) begin
      latency = put_edge - latency_start[output_port];
      if (!latency_late[output_port]) begin
        if (latency > latency_limit(output_port))
          fail($sformatf("message for empty list of output %0d, %s, transferred at cycle %0d, granted after %0d cycles (limit %0d, %0d full grant link cells)",
                         output_port, queue_name(q), latency_start[output_port], latency,
                         latency_limit(output_port), latency_shared[output_port]));
        record_latency(output_port, latency);
      end
      latency_count++;
      latency_active[output_port] = 1'b0;
    end

    // turn boundaries
    previous = turn_queue[output_port];
    if (rebuild_watch[output_port] && last_grant_edge[output_port] != NEVER
        && put_edge - last_grant_edge[output_port] > 64) begin
      rebuild_seen[output_port]++;
      rebuild_gap[output_port] = put_edge - last_grant_edge[output_port];
      rebuild_turns[output_port] = 0;
    end
    if (rebuild_watch[output_port] && rebuild_seen[output_port] > 0 && rebuild_turns[output_port] < 8
        && (rebuild_turns[output_port] == 0 || previous != q)) begin
      rebuild_order[output_port][rebuild_turns[output_port]] = q;
      rebuild_turns[output_port]++;
    end
    if (previous >= 0 && previous != q) begin
      if (!turn_was_last[output_port] && turn_checkable[output_port] && queue_quiet(previous, turn_time[output_port]))
        fail($sformatf("turn of %s ended before its credit ran out (credit %0d of quantum %0d)",
                       queue_name(previous), credit[previous] + 1, quantum[previous]));
      if (!credit_known[previous] && queue_quiet(previous, turn_time[output_port])) begin
        credit_known[previous] = 1'b1;
        credit[previous] = quantum[previous];
      end
    end
    if (previous == q && turn_was_last[output_port] && turn_checkable[output_port]
        && queue_quiet(q, turn_time[output_port]) && other_listed(output_port, q))
      fail($sformatf("%s granted again after its last cell while another queue is listed (quantum %0d)",
                     queue_name(q), quantum[q]));

    // credit charge
    is_last = 1'b0;
    if (credit_known[q]) begin
      is_last = credit[q] <= 1;
      credit[q] = is_last ? quantum[q] : credit[q] - 1;
    end
    turn_queue[output_port] = q;
    turn_was_last[output_port] = is_last;
    turn_checkable[output_port] = credit_known[q] && put_edge > uncertain_until[q];
    turn_time[output_port] = put_edge;
    last_accept[q] = put_edge;
    last_grant_edge[output_port] = put_edge;
    recent_output[input_port][recent_next[input_port]] = output_port;
    recent_edge[input_port][recent_next[input_port]] = put_edge;
    recent_next[input_port] = (recent_next[input_port] + 1) % 8;

    if (q == watch_queue) begin
      if (watch_grants == 0)
        watch_first = put_edge;
      watch_grants++;
      watch_last = put_edge;
    end

    if (measure_on || fill_on) begin
      window_grants_out[output_port]++;
      if (previous != q) begin
        if (round_turns[output_port] < 0) begin
          round_start_queue[output_port] = q;
          round_turns[output_port] = 0;
          span_grants[output_port] = window_grants_out[output_port];
          span_cycle[output_port] = cycle;
          for (int c = 0; c < CLASSES; c++)
            class_running[output_port][c] = 0;
        end else begin
          round_turns[output_port]++;
          if (round_turns[output_port] % 128 == 0) begin
            if (q != round_start_queue[output_port])
              fail($sformatf("output %0d list order changed: round starts with %s instead of %s",
                             output_port, queue_name(q), queue_name(round_start_queue[output_port])));
            rounds_done[output_port]++;
            for (int c = 0; c < CLASSES; c++)
              class_rounds[output_port][c] = class_running[output_port][c];

            // share of cell times over each span of 8 whole list rounds
            if (rounds_done[output_port] % 8 == 0) begin
              real span_pct;
              span_pct = 100.0 * (window_grants_out[output_port] - span_grants[output_port]) / ((cycle - span_cycle[output_port]) / 4.0);
              if (span_pct < span_pct_min)
                span_pct_min = span_pct;
              span_grants[output_port] = window_grants_out[output_port];
              span_cycle[output_port] = cycle;
            end
          end
        end
      end
      if (round_turns[output_port] >= 0)
        class_running[output_port][class_id]++;
    end

    // the input pops a cell if it has one
    if (cells[q] > 0) begin
      cells[q]--;
      total_cells--;
      cells_sent++;
      if (cells[q] == 0)
        push_message(input_port, {1'b0, 1'b0, output_port[3:0], class_id[2:0]});
    end else begin
      empty_grants++;
    end
  endfunction

  // picker tiers for one cell, from the held and newer bits and the LFSR before it, and the updates
  // at the end of p2 (Accept picker)
  function automatic void picker_step(input logic [15:0] held_in, input logic [15:0] newer_in,
                                      input logic [15:0] lfsr_in, input logic [15:0] valid,
                                      input logic [15:0] last, input logic [15:0] first,
                                      input logic [15:0] short_grant, input logic [15:0] behind,
                                      input logic [15:0] starved, output logic [15:0] accept,
                                      output logic [15:0] held_out, output logic [15:0] newer_out,
                                      output logic [15:0] lfsr_out, output bit takeover);
    int taken [2];
    int count;
    int early;
    int room;
    int o;
    logic [3:0] pointer;
    logic [15:0] held;
    logic [15:0] was_held;
    logic [15:0] newer;
    accept = '0;
    held_out = held_in;
    newer_out = newer_in;
    lfsr_out = lfsr_in;
    takeover = 1'b0;
    if (valid == '0)
      return;
    pointer = lfsr_in[3:0];
    held = held_in & valid;
    count = 0;
    early = 0;
    if (picker_1_7) begin
      picker_step_1_7(held, pointer, valid, last, first, short_grant, accept, held_out, pointer);
      lfsr_out = {12'd0, pointer};
      return;
    end
    for (int tier = 1; tier <= 8; tier++) begin
      // tier 5 takes only the slots left over by tiers 1 to 3 and by every held output that grants
      room = tier == 5 ? 2 - early - $countones(held) : 2;
      if (tier == 4)
        early = count;
      for (int k = 0; k < PORTS; k++) begin
        bit take;
        o = (pointer + k) % PORTS;
        if (count == 2 || room <= 0 || !valid[o] || accept[o])
          continue;
        case (tier)
          1: take = !held[o] && first[o];
          2: take = !held[o] && last[o] && behind[o];
          3: take = !held[o] && last[o];
          4: take = held[o] && short_grant[o];
          5: take = !held[o] && behind[o] && !short_grant[o] && !first[o];
          6: take = !held[o] && short_grant[o];
          7: take = held[o];
          default: take = !held[o];
        endcase
        if (take) begin
          taken[count] = o;
          count++;
          room--;
          accept[o] = 1'b1;
        end
      end
    end

    // holds, in the order of the accepts
    was_held = held;
    newer = newer_in;
    for (int n = 0; n < count; n++) begin
      o = taken[n];
      if (last[o])
        held[o] = 1'b0;
      else if (!was_held[o] && $countones(held) < 2) begin
        held[o] = 1'b1;
        newer = '0;
        newer[o] = 1'b1;
      end
    end

    // the first starved free output from the pointer takes over a newer hold that is not starved
    if ($countones(held) == 2 && (held & newer) != '0 && (starved & newer) == '0)
      for (int k = 0; k < PORTS; k++) begin
        o = (pointer + k) % PORTS;
        if (valid[o] && !held[o] && starved[o]) begin
          held = (held & ~newer);
          held[o] = 1'b1;
          newer = '0;
          newer[o] = 1'b1;
          takeover = 1'b1;
          break;
        end
      end
    held_out = held;
    newer_out = newer;
    lfsr_out = {lfsr_in[0] ^ lfsr_in[2] ^ lfsr_in[3] ^ lfsr_in[5], lfsr_in[15:1]};
  endfunction

  // the picker of release 1.7, from the held bits after the drop and the pointer before the cell
  function automatic void picker_step_1_7(input logic [15:0] held_in, input logic [3:0] pointer_in,
                                          input logic [15:0] valid, input logic [15:0] last,
                                          input logic [15:0] first, input logic [15:0] short_grant,
                                          output logic [15:0] accept, output logic [15:0] held_out,
                                          output logic [3:0] pointer_out);
    int taken [2];
    int count;
    int fresh_last;
    int o;
    logic [15:0] held;
    logic [15:0] was_held;
    accept = '0;
    held = held_in;
    pointer_out = pointer_in;
    count = 0;
    fresh_last = -1;
    for (int tier = 1; tier <= 5; tier++)
      for (int k = 0; k < PORTS; k++) begin
        bit take;
        o = (pointer_in + k) % PORTS;
        if (count == 2 || !valid[o] || accept[o])
          continue;
        case (tier)
          1: take = !held[o] && (last[o] || first[o]);
          2: take = held[o] && short_grant[o];
          3: take = !held[o] && short_grant[o];
          4: take = held[o];
          default: take = !held[o];
        endcase
        if (take) begin
          taken[count] = o;
          count++;
          accept[o] = 1'b1;
          if (!held[o])
            fresh_last = o;
        end
      end

    // holds, in the order of the accepts
    was_held = held;
    for (int n = 0; n < count; n++) begin
      o = taken[n];
      if (last[o])
        held[o] = 1'b0;
      else if (!was_held[o] && $countones(held) < 2)
        held[o] = 1'b1;
    end
    held_out = held;
    if (fresh_last >= 0)
      pointer_out = 4'((fresh_last + 1) % PORTS);
  endfunction

  function automatic void picker_message(int input_port, int output_port, int q, bit nonempty);
    int o;
    o = output_port;
    if (track_input[o] != input_port || !model_on[input_port])
      return;
    track_wait[o] = 1'b0;
    if (nonempty && track_mode[o] == OUTPUT_IDLE) begin
      track_list[o][0] = q;
      track_size[o] = 1;
      track_first[o] = 1'b1;
      track_mode[o] = OUTPUT_STARTING;
      track_from[o] = cycle + 3;
      track_until[o] = cycle + LATENCY_LIMIT;
    end else if (nonempty && track_mode[o] == OUTPUT_ACTIVE && track_size[o] == 1) begin
      track_list[o][1] = q;
      track_size[o] = 2;
    end else if (!nonempty && track_mode[o] == OUTPUT_ACTIVE && track_size[o] == 1 && track_list[o][0] == q) begin
      track_mode[o] = OUTPUT_STOPPING;
      track_from[o] = cycle;
      track_until[o] = cycle + 8;
    end else begin
      fail($sformatf("picker model lost track of output %0d at %s", o, queue_name(q)));
      model_on[input_port] = 1'b0;
    end
  endfunction

  function automatic void picker_input(int input_port, int put_edge);
    logic [15:0] observed;
    logic [15:0] last;
    logic [15:0] first;
    logic [15:0] short_grant;
    logic [15:0] fixed;
    logic [15:0] open;
    logic [15:0] granting;
    logic [15:0] accept;
    logic [15:0] held;
    logic [15:0] newer;
    logic [15:0] lfsr;
    logic [15:0] behind;
    logic [15:0] starved;
    logic [15:0] mine;
    bit takeover;
    int short_next [PORTS];
    int long_next [PORTS];
    logic [15:0] next_held [HYPOTHESES];
    logic [15:0] next_newer [HYPOTHESES];
    logic [15:0] next_lfsr [HYPOTHESES];
    logic [15:0] next_granting [HYPOTHESES];
    int next_short [HYPOTHESES][PORTS];
    int next_long [HYPOTHESES][PORTS];
    logic [7:0] slot;
    int choices [4];
    int choice_count;
    int count;
    int q;
    bit known;
    logic [15:0] expected;

    observed = '0;
    for (int s = 0; s < 2; s++) begin
      slot = gnt_link[16 * input_port + 8 * s +: 8];
      if (slot[7]) begin
        observed[slot[6:3]] = 1'b1;
        q = track_list[slot[6:3]][0];
        if (track_input[slot[6:3]] != input_port || track_mode[slot[6:3]] == OUTPUT_IDLE)
          fail($sformatf("input %0d accepted output %0d, which has none of its queues listed", input_port, slot[6:3]));
        else if (slot[2:0] != q % 8)
          fail($sformatf("input %0d accepted class %0d from output %0d, whose head is %s",
                         input_port, slot[2:0], slot[6:3], queue_name(q)));
      end
    end

    // grant flags of the heads, and which outputs surely grant
    last = '0;
    first = '0;
    short_grant = '0;
    fixed = '0;
    open = '0;
    for (int o = 0; o < PORTS; o++)
      if (track_input[o] == input_port && track_mode[o] != OUTPUT_IDLE) begin
        q = track_list[o][0];
        last[o] = model_credit[q] == 1;
        short_grant[o] = model_credit[q] <= SHORT_CREDIT;
        first[o] = track_first[o];
        case (track_mode[o])
          OUTPUT_ACTIVE: fixed[o] = 1'b1;
          OUTPUT_STARTING: begin
            if (put_edge >= track_until[o])
              fixed[o] = 1'b1;
            else if (put_edge >= track_from[o])
              open[o] = 1'b1;
          end
          default: begin
            if (put_edge <= track_from[o])
              fixed[o] = 1'b1;
            else if (put_edge < track_until[o])
              open[o] = 1'b1;
          end
        endcase
      end

    mine = '0;
    for (int o = 0; o < PORTS; o++)
      if (track_input[o] == input_port)
        mine[o] = 1'b1;
    count = 0;
    for (int h = 0; h < model_count[input_port]; h++) begin
      // the loss flags that the grants of this cell carry
      for (int o = 0; o < PORTS; o++) begin
        behind[o] = model_short[input_port][h][o] >= BEHIND_COUNT;
        starved[o] = model_long[input_port][h][o] >= STARVED_COUNT;
      end
      // an output starts or stops once, so a hypothesis past the change keeps it
      choice_count = 0;
      granting = fixed;
      for (int o = 0; o < PORTS; o++)
        if (open[o]) begin
          if (model_granting[input_port][h][o] == (track_mode[o] == OUTPUT_STARTING)) begin
            granting[o] = model_granting[input_port][h][o];
          end else begin
            choices[choice_count] = o;
            choice_count++;
          end
        end
      for (int pick = 0; pick < (1 << choice_count); pick++) begin
        logic [15:0] trial;
        trial = granting;
        for (int n = 0; n < choice_count; n++)
          trial[choices[n]] = pick[n] ^ (track_mode[choices[n]] == OUTPUT_STOPPING);
        picker_step(model_held[input_port][h], model_newer[input_port][h], model_lfsr[input_port][h], trial, last,
                    first, short_grant, behind, starved, accept, held, newer, lfsr, takeover);
        if (h == 0 && pick == 0)
          expected = accept;
        if (accept != observed)
          continue;
        // loss counts at the end of p2: a refused grant adds 7, an accepted one takes 1
        for (int o = 0; o < PORTS; o++) begin
          short_next[o] = model_short[input_port][h][o];
          long_next[o] = model_long[input_port][h][o];
          if (picker_1_7) begin
            short_next[o] = 0;
            long_next[o] = 0;
          end else if (trial[o] && accept[o]) begin
            short_next[o] = max2(short_next[o] - 1, 0);
            long_next[o] = max2(long_next[o] - 1, 0);
          end else if (trial[o]) begin
            short_next[o] = short_next[o] + 7 > SHORT_COUNT_MAX ? SHORT_COUNT_MAX : short_next[o] + 7;
            long_next[o] = long_next[o] + 7 > LONG_COUNT_MAX ? LONG_COUNT_MAX : long_next[o] + 7;
          end
        end
        known = 1'b0;
        for (int n = 0; n < count && !known; n++)
          if (next_held[n] == held && next_newer[n] == newer && next_lfsr[n] == lfsr && next_granting[n] == trial) begin
            known = 1'b1;
            for (int o = 0; o < PORTS; o++)
              if (mine[o] && (next_short[n][o] != short_next[o] || next_long[n][o] != long_next[o]))
                known = 1'b0;
          end
        if (!known && count == HYPOTHESES) begin
          fail($sformatf("picker model of input %0d needs more than %0d states", input_port, HYPOTHESES));
        end else if (!known) begin
          next_held[count] = held;
          next_newer[count] = newer;
          next_lfsr[count] = lfsr;
          next_granting[count] = trial;
          for (int o = 0; o < PORTS; o++) begin
            next_short[count][o] = short_next[o];
            next_long[count][o] = long_next[o];
          end
          if (takeover && h == 0)
            model_takeovers++;
          if (h == 0)
            for (int o = 0; o < PORTS; o++)
              if (accept[o] && behind[o])
                model_behind_accepts++;
          count++;
        end
      end
    end
    model_cells++;
    if ($countones(fixed | open) > 2)
      model_contested++;
    if (count == 0) begin
      for (int o = 0; o < PORTS; o++) begin
        behind[o] = model_short[input_port][0][o] >= BEHIND_COUNT;
        starved[o] = model_long[input_port][0][o] >= STARVED_COUNT;
      end
      fail($sformatf("input %0d accepted outputs %h at edge %0d, its picker should take %h (held %h, newer %h, pointer %0d, last %h, first %h, short %h, behind %h, starved %h)",
                     input_port, observed, put_edge, expected, model_held[input_port][0], model_newer[input_port][0],
                     model_lfsr[input_port][0][3:0], last, first, short_grant, behind, starved));
      model_on[input_port] = 1'b0;
      return;
    end
    model_count[input_port] = count;
    for (int n = 0; n < count; n++) begin
      model_held[input_port][n] = next_held[n];
      model_newer[input_port][n] = next_newer[n];
      model_lfsr[input_port][n] = next_lfsr[n];
      model_granting[input_port][n] = next_granting[n];
      for (int o = 0; o < PORTS; o++) begin
        model_short[input_port][n][o] = next_short[n][o];
        model_long[input_port][n][o] = next_long[n][o];
      end
    end

    // charges and list moves of the accepted grants
    for (int o = 0; o < PORTS; o++) begin
      if (track_input[o] != input_port)
        continue;
      if (observed[o]) begin
        q = track_list[o][0];
        track_first[o] = 1'b0;
        if (track_mode[o] == OUTPUT_STARTING)
          track_mode[o] = OUTPUT_ACTIVE;
        if (model_credit[q] <= 1) begin
          model_credit[q] = quantum[q];
          if (track_size[o] == 2) begin
            track_list[o][0] = track_list[o][1];
            track_list[o][1] = q;
          end
        end else begin
          model_credit[q]--;
        end
      end
      if (track_mode[o] == OUTPUT_STARTING && put_edge >= track_until[o])
        track_mode[o] = OUTPUT_ACTIVE;
      if (track_mode[o] == OUTPUT_STOPPING && put_edge >= track_until[o]) begin
        track_mode[o] = OUTPUT_IDLE;
        track_size[o] = 0;
        track_free_at[o] = cycle + 16;
      end
    end
  endfunction

  // a full link is counted only where this grant could have been refused, from the shortest path to a grant
  // (link, crossbar, append, read and accept) up to the deadline, so it cannot excuse a grant that was already late.
  function automatic void count_full_links(int put_edge);
    int input_port;
    logic [7:0] own;
    logic [7:0] low;
    logic [7:0] high;
    for (int o = 0; o < PORTS; o++)
      if (latency_active[o] && !latency_late[o] && put_edge - latency_start[o] >= EARLIEST_GRANT
          && put_edge - latency_start[o] <= latency_limit(o)) begin
        input_port = (latency_queue[o] / 8) % 16;
        own = {1'b1, 4'(o), 3'(latency_queue[o] % 8)};
        low = gnt_link[16 * input_port +: 8];
        high = gnt_link[16 * input_port + 8 +: 8];
        if (low[7] && high[7] && low != own && high != own)
          latency_shared[o]++;
      end
  endfunction

  function automatic void observe_grants();
    int put_edge;
    logic [7:0] low;
    logic [7:0] high;
    logic [15:0] granted;
    int grant_input [PORTS];
    int grant_class [PORTS];
    bit grant_slot;
    put_edge = cycle - 1;
    if ($isunknown(gnt_link) || $isunknown(xbar_setting) || $isunknown(req_ready)) begin
      fail("unknown value on a grant link, crossbar setting or request ready");
      return;
    end
    if (!phase_known) begin
      if (gnt_link == '0) begin
        for (int o = 0; o < PORTS; o++)
          if (xbar_setting[5 * o + 4])
            fail($sformatf("crossbar setting of output %0d valid before any grant", o));
        xbar_held = xbar_setting;
        return;
      end
      phase_known = 1'b1;
      grant_phase = put_edge % 4;
      // p0 is the first cycle after the second synchronizer edge, so links load on edges 4k + 5 from the release
      if (grant_phase != (release_cycle + 5) % 4)
        fail($sformatf("grant links load on edges %0d mod 4, reset was released after edge %0d", grant_phase, release_cycle));
    end
    if (put_edge % 4 != grant_phase) begin
      if (gnt_link != '0)
        fail($sformatf("grant link non-zero outside its cycle of the cell (%h)", gnt_link));
      if (xbar_setting != xbar_held)
        fail("crossbar setting changed within a cell time");
      return;
    end
    xbar_held = xbar_setting;
    granted = '0;
    for (int i = 0; i < PORTS; i++) begin
      low = gnt_link[16 * i +: 8];
      high = gnt_link[16 * i + 8 +: 8];
      if (high[7] && !low[7])
        fail($sformatf("input %0d: grant in slot A with slot B empty", i));
      if (high[7] && low[7] && high[6:3] <= low[6:3])
        fail($sformatf("input %0d: slot order wrong (A output %0d, B output %0d)", i, high[6:3], low[6:3]));
      for (int s = 0; s < 2; s++) begin
        grant_slot = s == 0 ? low[7] : high[7];
        if (grant_slot) begin
          int o;
          o = s == 0 ? low[6:3] : high[6:3];
          if (granted[o])
            fail($sformatf("output %0d accepted by two inputs in one cell", o));
          granted[o] = 1'b1;
          grant_input[o] = i;
          grant_class[o] = s == 0 ? low[2:0] : high[2:0];
        end
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      if (xbar_setting[5 * o + 4] != granted[o])
        fail($sformatf("crossbar setting of output %0d valid=%0b, grant link says %0b", o, xbar_setting[5 * o + 4], granted[o]));
      else if (granted[o] && xbar_setting[5 * o +: 4] != grant_input[o][3:0])
        fail($sformatf("crossbar setting of output %0d names input %0d, grant went to %0d", o, xbar_setting[5 * o +: 4], grant_input[o]));
    end
    count_full_links(put_edge);

    // idle cells between the first two grants of the watched queue
    if (idle_output >= 0 && watch_queue >= 0 && watch_grants == 1 && cells[watch_queue] > 0
        && !xbar_setting[5 * idle_output + 4])
      idle_cells++;

    if (trace_output >= 0 && trace_count < TRACE_DEPTH) begin
      trace_edge[trace_count] = put_edge;
      trace_queue[trace_count] = granted[trace_output]
                                 ? queue_index(trace_output, grant_input[trace_output], grant_class[trace_output]) : -1;
      trace_count++;
    end

    for (int i = 0; i < PORTS; i++)
      if (model_on[i])
        picker_input(i, put_edge);
    for (int o = 0; o < PORTS; o++)
      if (granted[o])
        take_grant(grant_input[o], o, grant_class[o], put_edge);
  endfunction

  function automatic void check_deadlines();
    int input_port;
    string accepted;
    for (int o = 0; o < PORTS; o++)
      if (latency_active[o] && !latency_late[o] && cycle - 1 - latency_start[o] > latency_limit(o)) begin
        input_port = (latency_queue[o] / 8) % 16;
        accepted = "";
        for (int k = 0; k < 8; k++)
          if (recent_edge[input_port][k] > latency_start[o])
            accepted = {accepted, $sformatf(" %0d@%0d", recent_output[input_port][k], recent_edge[input_port][k])};
        fail($sformatf("message for empty list of output %0d, %s, transferred at cycle %0d, not granted within %0d cycles (%0d full grant link cells, input %0d accepted output@cycle:%s)",
                       o, queue_name(latency_queue[o]), latency_start[o], latency_limit(o), latency_shared[o], input_port, accepted));
        latency_late[o] = 1'b1;
        record_latency(o, latency_limit(o) + 1);
      end
  endfunction

  function automatic void check_starvation();
    int waited;
    for (int q = 0; q < QUEUES; q++)
      if (cells[q] > 0 && has_last[q] && last_nonempty[q] && !starved[q]) begin
        waited = cycle - max2(last_accept[q], last_time[q]);
        if (waited > starve_limit) begin
          fail($sformatf("%s backlogged with %0d cells, not granted for %0d cycles", queue_name(q), cells[q], waited));
          starved[q] = 1'b1;
        end
      end
  endfunction

  function automatic void generate_traffic();
    int output_port;
    int class_id;
    int q;
    int count;
    if (!traffic_on)
      return;
    for (int i = 0; i < PORTS; i++) begin
      if ($urandom_range(999, 0) < traffic_rate) begin
        if (hot_output >= 0 && $urandom_range(99, 0) < hot_share)
          output_port = hot_output;
        else
          output_port = $urandom_range(15, 0);
        class_id = $urandom_range(7, 0);
        q = queue_index(output_port, i, class_id);
        count = $urandom_range(traffic_burst, 1);
        if (cells[q] + count <= traffic_cap)
          add_cells(output_port, i, class_id, count);
      end
    end
  endfunction

  // reset state of the clk-domain outputs
  function automatic void check_gated(string when);
    logic [15:0] grant_valid;
    logic [15:0] xbar_valid;
    for (int n = 0; n < PORTS; n++) begin
      grant_valid[n] = gnt_link[16 * n + 15] | gnt_link[16 * n + 7];
      xbar_valid[n] = xbar_setting[5 * n + 4];
    end
    if (req_ready !== 16'h0)
      fail($sformatf("req_ready %h %s", req_ready, when));
    if (grant_valid !== 16'h0)
      fail($sformatf("grant valid bits %h %s", grant_valid, when));
    if (xbar_valid !== 16'h0)
      fail($sformatf("crossbar valid bits %h %s", xbar_valid, when));
  endfunction

  // per-cycle monitor and link driver
  bit ready_late_reported = 1'b0;
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!monitor_on) begin
    end else if (!rst_n) begin
      check_gated("while rst_n is asserted");
    end else if (!link_up) begin
      if (req_ready !== 16'h0 && !$isunknown(req_ready)) begin
        if (cycle - release_cycle < INIT_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after reset release, before initialization could end", cycle - release_cycle));
        link_up = 1'b1;
      end else begin
        check_gated("before initialization ended");
        if (cycle - release_cycle > 3 * INIT_CYCLES && !ready_late_reported) begin
          fail("req_ready still low long after reset release");
          ready_late_reported = 1'b1;
        end
      end
    end

    if (link_up && rst_n) begin
      for (int o = 0; o < PORTS; o++)
        edge_messages[o] = 0;
      for (int i = 0; i < PORTS; i++)
        if (req_valid[i] && req_ready[i])
          edge_messages[pending[i][pending_head[i]][6:3]]++;
      for (int i = 0; i < PORTS; i++) begin
        if (req_valid[i] && req_ready[i])
          take_message(i);
        else if (req_valid[i])
          backpressure_seen++;
      end
      observe_grants();
      check_deadlines();
      for (int i = 0; i < PORTS; i++)
        if (announce_wait[i] && req_ready[i]) begin
          announce_wait[i] = 1'b0;
          announce_input(i);
        end
      if (cycle % 512 == 0)
        check_starvation();
    end

    generate_traffic();

    // a held link starts no transfer before its hold edge, but keeps a message it already offers
    for (int i = 0; i < PORTS; i++) begin
      if (rst_n && link_up && pending_count[i] > 0 && ((req_valid[i] && !req_ready[i]) || cycle + 1 >= link_hold[i])) begin
        req_valid[i] <= 1'b1;
        req_msg[8 * i +: 8] <= pending[i][pending_head[i]][7:0];
      end else begin
        req_valid[i] <= 1'b0;
        req_msg[8 * i +: 8] <= 8'($urandom);
      end
    end
  end

  // register host
  always @(negedge reg_rst_n)
    reg_req <= 1'b0;

  always @(posedge reg_ack)
    if (monitor_on && (!link_up || !rst_n))
      fail("reg_ack rose while the clk domain is in reset or initializing");

  task automatic register_access(input bit write, input int address, input int data, output int read_data);
    int waited;
    read_data = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address[11:0];
    reg_wdata <= data[15:0];
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        return;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
      reg_req <= 1'b0;
      return;
    end
    if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata unknown on access to %h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        return;
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after access to %h", address));
  endtask

  task automatic register_write(input int address, input int data);
    int unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input int address, output int data);
    register_access(1'b0, address, 0, data);
  endtask

  task automatic expect_register(input int address, input int expected, input string what);
    int data;
    register_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_quantum(input int q, input int value);
    uncertain_until[q] = FOREVER;
    credit_known[q] = 1'b0;
    window_grants[q] = 0;
    register_write(q, value);
    quantum[q] = (value & 12'hfff) == 0 ? 1 : (value & 12'hfff);
    uncertain_until[q] = cycle + 8;
    repeat (10) @(posedge clk);
    if (window_grants[q] == 0) begin
      credit_known[q] = 1'b1;
      credit[q] = quantum[q];
    end
  endtask

  // reset sequences
  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!link_up && waited < 4 * INIT_CYCLES + 50) begin
      @(posedge clk);
      waited++;
    end
    if (!link_up)
      fail("links never became ready after reset");
  endtask

  task automatic clk_reset_assert(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b0;
    forget_clk_domain();
    #0.002;
    check_gated("just after rst_n fell");
  endtask

  task automatic clk_reset_release(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic start_up();
    forget_clk_domain();
    #1.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    monitor_on = 1'b1;
    repeat (6) @(posedge clk);
    #0.2;
    reg_rst_n = 1'b1;
    clk_reset_release(0.41);
    wait_link_up();
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    bit busy;
    traffic_on = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = total_cells > 0;
      for (int i = 0; i < PORTS; i++)
        if (pending_count[i] > 0)
          busy = 1'b1;
    end while (busy && waited < limit);
    if (busy) begin
      int shown;
      shown = 0;
      fail($sformatf("traffic did not drain in %0d cycles, %0d cells left", limit, total_cells));
      for (int q = 0; q < QUEUES && shown < 8; q++)
        if (cells[q] > 0) begin
          $display("  left: %s %0d cells, last grant cycle %0d, last message cycle %0d",
                   queue_name(q), cells[q], last_accept[q], last_time[q]);
          shown++;
        end
    end
    run_cycles(200);
  endtask

  task automatic expect_counters_clear(input string what);
    for (int o = 0; o < PORTS; o++) begin
      expect_register(12'h810 + o, 0, $sformatf("%s, corrected errors of output %0d", what, o));
      expect_register(12'h820 + o, 0, $sformatf("%s, uncorrectable errors of output %0d", what, o));
      expect_register(12'h850 + o, 0, $sformatf("%s, protocol errors of output %0d", what, o));
    end
  endtask

  task automatic wait_grants(input int q, input int count, input int limit);
    int waited;
    waited = 0;
    watch_queue = q;
    watch_grants = 0;
    while (watch_grants < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (watch_grants < count)
      fail($sformatf("%s: %0d of %0d grants in %0d cycles", queue_name(q), watch_grants, count, limit));
  endtask

  // cell trace of one output
  task automatic trace_start(input int output_port);
    trace_output = output_port;
    trace_count = 0;
  endtask

  task automatic trace_wait(input int count);
    int waited;
    waited = 0;
    while (trace_count < count && waited < CELL_CYCLES * (count + 4)) begin
      @(negedge clk);
      waited++;
    end
    trace_output = -1;
  endtask

  function automatic string trace_text(int from, int count);
    string text;
    text = "";
    for (int n = from < 0 ? 0 : from; n < trace_count && n < from + count; n++)
      text = {text, trace_queue[n] < 0 ? $sformatf(" idle@%0d", trace_edge[n])
                                        : $sformatf(" %0d.%0d@%0d", (trace_queue[n] / 8) % 16, trace_queue[n] % 8, trace_edge[n])};
    return text;
  endfunction

  function automatic int trace_find(int q, int from);
    for (int n = from; n < trace_count; n++)
      if (trace_queue[n] == q)
        return n;
    return -1;
  endfunction

  // The cells from trace index start on: q is never granted, only the cell at idle_at is idle, and
  // the grants of the others alternate between two queues (or repeat one queue).
  function automatic void check_cells(string what, int q, int start, int count, int idle_at, bit alternate);
    int previous;
    string problem;
    if (start < 0 || start + count > trace_count) begin
      fail($sformatf("%s: %0d cells traced, %0d needed", what, trace_count, start + count));
      return;
    end
    previous = -1;
    problem = "";
    for (int n = start; n < start + count && problem == ""; n++) begin
      if (q >= 0 && trace_queue[n] == q)
        problem = $sformatf("%s granted again at cycle %0d", queue_name(q), trace_edge[n]);
      else if (trace_queue[n] < 0 && n - start != idle_at)
        problem = $sformatf("idle cell at cycle %0d", trace_edge[n]);
      else if (trace_queue[n] >= 0 && n - start == idle_at)
        problem = $sformatf("%s granted at cycle %0d, expected an idle cell", queue_name(trace_queue[n]), trace_edge[n]);
      else if (trace_queue[n] >= 0 && previous >= 0 && (trace_queue[n] == previous) == alternate)
        problem = $sformatf("%s granted at cycle %0d after %s", queue_name(trace_queue[n]), trace_edge[n], queue_name(previous));
      if (trace_queue[n] >= 0)
        previous = trace_queue[n];
    end
    if (problem != "")
      fail($sformatf("%s: %s (input.class@cycle:%s)", what, problem, trace_text(start - 1, count + 1)));
  endfunction

  // The cells from trace index start on: q is never granted, no cell is idle, and the others are
  // granted in a fixed order of the given number of queues.
  function automatic void check_rotation(string what, int q, int start, int count, int period);
    string problem;
    if (start < 0 || start + count > trace_count) begin
      fail($sformatf("%s: %0d cells traced, %0d needed", what, trace_count, start + count));
      return;
    end
    problem = "";
    for (int n = start; n < start + count && problem == ""; n++) begin
      if (trace_queue[n] < 0)
        problem = $sformatf("idle cell at cycle %0d", trace_edge[n]);
      else if (trace_queue[n] == q)
        problem = $sformatf("%s granted again at cycle %0d", queue_name(q), trace_edge[n]);
      else if (n - start >= period && trace_queue[n] != trace_queue[n - period])
        problem = $sformatf("%s granted at cycle %0d, expected %s", queue_name(trace_queue[n]), trace_edge[n],
                            queue_name(trace_queue[n - period]));
      else
        for (int k = 1; k < period && n - k >= start; k++)
          if (trace_queue[n - k] == trace_queue[n])
            problem = $sformatf("%s granted again at cycle %0d within %0d cells", queue_name(trace_queue[n]), trace_edge[n], period);
    end
    if (problem != "")
      fail($sformatf("%s: %s (input.class@cycle:%s)", what, problem, trace_text(start - 1, count + 1)));
  endfunction

  // One cell for q, whose empty message is then handled the given number of cycles after the grant.
  // A message is handled at the earliest two edges after its transfer, four after the grant.
  task automatic drain_late(input int q, input int delay, output int put);
    int input_port;
    int count;
    int waited;
    input_port = (q / 8) % 16;
    count = grant_count[q];
    @(negedge clk);
    add_cells(q / 128, input_port, q % 8, 1);
    while (!last_nonempty[q])
      @(negedge clk);
    if (delay > 4)
      link_hold[input_port] = FOREVER;
    waited = 0;
    while (grant_count[q] == count && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    put = last_accept[q];
    link_hold[input_port] = put + delay - 2;
    if (grant_count[q] == count) begin
      fail($sformatf("%s not granted within 200 cycles", queue_name(q)));
      link_hold[input_port] = 0;
      return;
    end
    while (last_nonempty[q] && cycle < put + delay)
      @(negedge clk);
    link_hold[input_port] = 0;
    if (last_nonempty[q] || last_time[q] != put + delay - 2)
      fail($sformatf("empty message of %s transferred at cycle %0d, expected %0d", queue_name(q), last_time[q], put + delay - 2));
  endtask

  // Two queues of one cell each, sent on one edge so that they are appended in p1 and p2 of one cell
  // time and are granted in consecutive cells. Both empty messages are held on their links and handled
  // on the same edges, delay and delay + 1 cycles after the first of the two grants.
  task automatic adjacent_leaving(input int output_port, input int a, input int b, input int delay);
    int input_a;
    int input_b;
    int count_a;
    int count_b;
    int transfer;
    int waited;
    int put;
    int first;
    int x;
    int y;
    int count;
    int granted [12];
    string what;
    string problem;
    input_a = (a / 8) % 16;
    input_b = (b / 8) % 16;
    what = $sformatf("output %0d, adjacent LEAVING entries, empty messages handled %0d cycles after the first grant", output_port, delay);
    count_a = grant_count[a];
    count_b = grant_count[b];
    do
      @(negedge clk);
    while ((cycle + 2 - grant_phase + 8) % 4 != 0);
    transfer = cycle + 2;
    trace_start(output_port);
    add_cells(output_port, input_a, a % 8, 1);
    add_cells(output_port, input_b, b % 8, 1);
    repeat (3) @(negedge clk);
    link_hold[input_a] = FOREVER;
    link_hold[input_b] = FOREVER;
    if (last_time[a] != transfer || last_time[b] != transfer)
      fail($sformatf("%s: messages transferred at cycles %0d and %0d, expected %0d", what, last_time[a], last_time[b], transfer));

    waited = 0;
    while ((grant_count[a] == count_a || grant_count[b] == count_b) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (grant_count[a] == count_a || grant_count[b] == count_b) begin
      fail($sformatf("%s: %s and %s not both granted within 200 cycles", what, queue_name(a), queue_name(b)));
      link_hold[input_a] = 0;
      link_hold[input_b] = 0;
      return;
    end
    x = last_accept[a] < last_accept[b] ? a : b;
    y = x == a ? b : a;
    put = last_accept[x];
    if (last_accept[y] != put + CELL_CYCLES)
      fail($sformatf("%s: %s granted at cycle %0d, %s at cycle %0d, expected consecutive cells",
                     what, queue_name(x), put, queue_name(y), last_accept[y]));
    link_hold[input_a] = put + delay - 2;
    link_hold[input_b] = put + delay - 2;
    while ((last_nonempty[a] || last_nonempty[b]) && cycle < put + delay + 4)
      @(negedge clk);
    link_hold[input_a] = 0;
    link_hold[input_b] = 0;
    if (last_nonempty[a] || last_nonempty[b] || last_time[a] != put + delay - 2 || last_time[b] != put + delay - 2)
      fail($sformatf("%s: empty messages transferred at cycles %0d and %0d, expected %0d", what, last_time[a], last_time[b], put + delay - 2));

    trace_wait(trace_count + 16);
    first = trace_find(x, 0);
    if (first < 0 || trace_edge[first] != put || first + 14 > trace_count || trace_queue[first + 1] != y) begin
      fail($sformatf("%s: grants of %s at cycle %0d and %s after it not traced (input.class@cycle:%s)",
                     what, queue_name(x), put, queue_name(y), trace_text(first, 6)));
      return;
    end

    // three backlogged queues in turn, then the idle cell of the first LEAVING head, then the same turns
    count = 0;
    problem = "";
    for (int n = first + 2; n < first + 14 && problem == ""; n++) begin
      if (n == first + 5) begin
        if (trace_queue[n] >= 0)
          problem = $sformatf("%s granted at cycle %0d, expected an idle cell", queue_name(trace_queue[n]), trace_edge[n]);
      end else if (trace_queue[n] < 0) begin
        problem = $sformatf("idle cell at cycle %0d", trace_edge[n]);
      end else if (trace_queue[n] == x || trace_queue[n] == y) begin
        problem = $sformatf("%s granted again at cycle %0d", queue_name(trace_queue[n]), trace_edge[n]);
      end else begin
        if (count >= 3 && trace_queue[n] != granted[count - 3])
          problem = $sformatf("%s granted at cycle %0d, expected %s", queue_name(trace_queue[n]), trace_edge[n], queue_name(granted[count - 3]));
        else if ((count >= 1 && trace_queue[n] == granted[count - 1]) || (count >= 2 && trace_queue[n] == granted[count - 2]))
          problem = $sformatf("%s granted again at cycle %0d within three cells", queue_name(trace_queue[n]), trace_edge[n]);
        granted[count] = trace_queue[n];
        count++;
      end
    end
    if (problem != "")
      fail($sformatf("%s: %s (input.class@cycle:%s)", what, problem, trace_text(first, 14)));
    run_cycles(40);
  endtask

  // workload
  task automatic test_workload();
    int window;
    int start_cycle;
    longint expected_weight [PORTS][CLASSES];
    longint expected_total [PORTS];
    longint measured_total;
    real minimum_pct;
    real worst_error;
    real pct;
    real error_pct;
    int minimum_rounds;
    int special [CLASSES];
    longint smallest;
    int sent_before;
    int fill_start;
    bit fill_done;
    special = '{2, 3, 5, 4, 2, 3, 5, 6};

    // quanta of one queue per class and output
    for (int o = 0; o < PORTS; o++)
      for (int c = 0; c < CLASSES; c++)
        write_quantum(queue_index(o, (o + 3 * c + 1) % 16, c), special[c]);
    for (int o = 0; o < PORTS; o++) begin
      expected_total[o] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        expected_weight[o][c] = 0;
        for (int i = 0; i < PORTS; i++)
          expected_weight[o][c] += quantum[queue_index(o, i, c)];
        expected_total[o] += expected_weight[o][c];
      end
    end

    @(negedge clk);
    for (int i = 0; i < PORTS; i++) begin
      for (int q = 0; q < QUEUES; q++)
        if ((q / 8) % 16 == i) begin
          cells[q] = 1000000;
          total_cells += 1000000;
        end
      announce_input(i);
    end

    // the input-port blocks announce at random moments, so the lists take their inputs in random orders
    while (messages_sent < QUEUES) begin
      @(posedge clk);
      for (int i = 0; i < PORTS; i++)
        if ($urandom_range(1, 0) == 1)
          link_hold[i] = cycle + 1 + $urandom_range(8, 0);
    end
    for (int i = 0; i < PORTS; i++)
      link_hold[i] = 0;
    run_cycles(2000);

    for (int o = 0; o < PORTS; o++) begin
      round_turns[o] = -1;
      rounds_done[o] = 0;
      window_grants_out[o] = 0;
      for (int c = 0; c < CLASSES; c++)
        class_rounds[o][c] = 0;
    end
    start_cycle = cycle;
    measure_on = 1'b1;

    // one grant must stay within 0.1% of the smallest class count
    do begin
      run_cycles(2000);
      smallest = class_rounds[0][0];
      for (int o = 0; o < PORTS; o++)
        for (int c = 0; c < CLASSES; c++)
          if (class_rounds[o][c] < smallest)
            smallest = class_rounds[o][c];
    end while (smallest < 1000 && cycle - start_cycle < 150000);
    measure_on = 1'b0;
    window = cycle - start_cycle;

    minimum_pct = 100.0;
    worst_error = 0.0;
    minimum_rounds = 1000000;
    for (int o = 0; o < PORTS; o++) begin
      pct = 100.0 * window_grants_out[o] / (window / 4.0);
      if (pct < minimum_pct)
        minimum_pct = pct;
      if (rounds_done[o] < minimum_rounds)
        minimum_rounds = rounds_done[o];
      measured_total = 0;
      for (int c = 0; c < CLASSES; c++)
        measured_total += class_rounds[o][c];
      if (rounds_done[o] == 0 || measured_total == 0) begin
        fail($sformatf("output %0d completed no list round", o));
        continue;
      end
      for (int c = 0; c < CLASSES; c++) begin
        real expected_share;
        real measured_share;
        expected_share = real'(expected_weight[o][c]) / real'(expected_total[o]);
        measured_share = real'(class_rounds[o][c]) / real'(measured_total);
        error_pct = 100.0 * (measured_share > expected_share ? measured_share - expected_share : expected_share - measured_share) / expected_share;
        if (error_pct > worst_error)
          worst_error = error_pct;
      end
    end
    $display("FIGURE workload_steady_end_ns %0d", int'($realtime));

    // Six more fills in random orders, each judged over its first 8 whole list rounds. A clk reset
    // returns every quantum to 1, and every input-port block then announces its queues again, in
    // a random order or output by output.
    for (int fill = 0; fill < 6; fill++) begin
      announce_by_output = fill % 2 == 0;
      clk_reset_assert(0.37);
      repeat (4) @(posedge clk);
      clk_reset_release(0.53);
      wait_link_up();
      sent_before = messages_sent;
      while (messages_sent < sent_before + QUEUES && cycle - release_cycle < 20000) begin
        @(posedge clk);
        for (int i = 0; i < PORTS; i++)
          if ($urandom_range(1, 0) == 1)
            link_hold[i] = cycle + 1 + $urandom_range(8, 0);
      end
      for (int i = 0; i < PORTS; i++)
        link_hold[i] = 0;
      run_cycles(2000);
      for (int o = 0; o < PORTS; o++) begin
        round_turns[o] = -1;
        rounds_done[o] = 0;
      end
      fill_start = cycle;
      fill_on = 1'b1;
      do begin
        run_cycles(500);
        fill_done = 1'b1;
        for (int o = 0; o < PORTS; o++)
          if (rounds_done[o] < 8)
            fill_done = 1'b0;
      end while (!fill_done && cycle - fill_start < 40000);
      fill_on = 1'b0;
      if (!fill_done)
        fail($sformatf("fill %0d: an output completed fewer than 8 list rounds", fill + 1));
    end
    announce_by_output = 1'b0;

    $display("workload: %0d cycles measured, %0d full list rounds at least per output, %0d empty grants",
             window, minimum_rounds, empty_grants);
    $display("workload: worst output share %0.2f%% over the whole first window, %0.2f%% over 8 whole list rounds of any fill", minimum_pct, span_pct_min);
    if (minimum_rounds < 8)
      fail($sformatf("only %0d full list rounds, fewer than 8", minimum_rounds));
    if (span_pct_min < minimum_pct)
      minimum_pct = span_pct_min;
    if (smallest < 1000)
      fail($sformatf("smallest class count %0d is too few to resolve 0.1%%", smallest));
    $display("FIGURE output_grant_pct_min %0.2f", minimum_pct);
    $display("FIGURE class_share_error_pct %0.3f", worst_error);
    // The 85% target is judged by sign-off from this figure (goal bench_output_grant_pct_min), so
    // that a shortfall fails that goal and leaves the run's other checks, and the power and gate-level
    // checks that take this run, to be judged.
    if (minimum_pct < 85.0)
      $display("workload: output grant rate %0.2f%% below the 85%% target, which the goal bench_output_grant_pct_min judges", minimum_pct);
    if (worst_error > 1.0)
      fail($sformatf("class share error %0.3f%% above 1%%", worst_error));
  endtask

  // latency
  task automatic test_latency();
    int o;
    int checked;
    int shared;
    int transfer;

    // stale LEAVING entries ahead of a new message
    // The ten queues can drain before their last empty messages are handled, so the new message is
    // timed from the last of them. It is transferred in the first cycle in which every other message
    // for the output may have been handled, or one or two cycles later.
    for (int round = 0; round < 3; round++) begin
      bit busy;
      o = 7 + round;
      @(negedge clk);
      for (int i = 0; i < 10; i++)
        add_cells(o, i, round, 1);
      while (total_cells > 0)
        @(posedge clk);
      do begin
        @(negedge clk);
        busy = 1'b0;
        for (int i = 0; i < 10; i++)
          if (pending_count[i] > 0 || req_valid[i])
            busy = 1'b1;
      end while (busy || cycle + 2 < pend_until[o] + round);
      checked = latency_clear_count;
      add_cells(o, 12, 7, 2);
      transfer = cycle + 2;
      repeat (3) @(negedge clk);
      if (last_time[queue_index(o, 12, 7)] != transfer)
        fail($sformatf("message behind stale entries of output %0d transferred at cycle %0d instead of %0d",
                       o, last_time[queue_index(o, 12, 7)], transfer));
      run_cycles(200);
      if (latency_clear_count != checked + 1)
        fail($sformatf("message behind stale entries of output %0d was not measured", o));
    end

    // congested output on the same link
    for (int round = 0; round < 4; round++) begin
      @(negedge clk);
      for (int i = 0; i < PORTS; i++)
        add_cells(5, i, round, 3);
      @(negedge clk);
      checked = latency_clear_count;
      add_cells(9 + round, 3 + 2 * round, 6, 1);
      run_cycles(3);
      @(negedge clk);
      add_cells(14, 11 - round, 5, 1);
      drain(4000);
      if (latency_clear_count != checked + 2)
        fail($sformatf("messages behind a congested output were not measured (%0d of 2)", latency_clear_count - checked));
    end

    // three first grants meet at one input, sent at each offset from the grant cycle
    shared = latency_shared_count;
    for (int round = 0; round < 4; round++) begin
      do
        @(negedge clk);
      while (cycle % 4 != (grant_phase + round) % 4);
      checked = latency_count;
      for (int n = 0; n < 3; n++)
        add_cells(2 + 2 * n, 13, round, 1);
      drain(600);
      if (latency_count != checked + 3)
        fail($sformatf("messages of three to one input were not measured (%0d of 3)", latency_count - checked));
    end
    if (latency_shared_count == shared)
      fail("no first grant met a full grant link in the runs of three to one input");

    // sparse random traffic
    traffic_rate = 4;
    traffic_burst = 3;
    traffic_cap = 6;
    traffic_on = 1'b1;
    run_cycles(16000);
    drain(4000);
    $display("latency: %0d qualifying messages checked, %0d of them met a full grant link", latency_count, latency_shared_count);
    if (latency_count < 100)
      fail($sformatf("only %0d messages met the latency condition", latency_count));
    $display("FIGURE empty_list_latency_cycles %0d", latency_max);
    $display("FIGURE empty_list_latency_shared_input_cycles %0d", latency_shared_max);
  endtask

  // random traffic
  task automatic test_random();
    int q;
    int value;
    for (int n = 0; n < 96; n++) begin
      q = $urandom_range(QUEUES - 1, 0);
      write_quantum(q, $urandom_range(6, 0));
    end
    traffic_rate = 30;
    traffic_burst = 4;
    traffic_cap = 12;
    hot_output = seed % 16;
    hot_share = 12;
    traffic_on = 1'b1;
    for (int n = 0; n < 12; n++) begin
      run_cycles(1500);
      q = $urandom_range(QUEUES - 1, 0);
      value = $urandom_range(5, 1);
      write_quantum(q, value);
      expect_register(q, value, "quantum read-back under traffic");
    end
    drain(20000);
    run_cycles(300);
    for (int n = 0; n < 16; n++) begin
      q = $urandom_range(QUEUES - 1, 0);
      expect_register(q, quantum[q], "quantum read-back after traffic");
    end
    expect_counters_clear("random traffic");
    $display("random: %0d messages, %0d cells sent, %0d grants, %0d empty grants", messages_sent, cells_sent, total_grants, empty_grants);
    $display("random: %0d messages to empty lists, longest %0d cycles, %0d met a full grant link, longest %0d cycles",
             latency_count, latency_max, latency_shared_count, latency_shared_max);
    if (cells_sent < 5000)
      fail("random traffic too light");
  endtask

  // burst to one output
  task automatic test_burst();
    int held_before;
    write_quantum(queue_index(6, 4, 2), 3);
    write_quantum(queue_index(6, 9, 0), 2);
    for (int round = 0; round < 2; round++) begin
      held_before = backpressure_seen;
      @(negedge clk);
      for (int i = 0; i < PORTS; i++) begin
        for (int c = 0; c < CLASSES; c++)
          add_cells(6, i, c, 1 + (i + c) % 3);
        add_cells((i + 1) % 16 == 6 ? 7 : (i + 1) % 16, i, 1, 2);
      end
      run_cycles(100);
      if (backpressure_seen == held_before)
        fail("burst to one output never back-pressured a request link");
      drain(12000);
    end
    traffic_rate = 60;
    traffic_burst = 2;
    traffic_cap = 4;
    hot_output = 6;
    hot_share = 70;
    traffic_on = 1'b1;
    run_cycles(4000);
    drain(20000);
    full_lists();
    expect_counters_clear("burst");
    $display("burst: %0d cycles with a valid request held back", backpressure_seen);
  endtask

  // Every output lists all 128 of its queues while nothing is parked. The first queue of each output,
  // on an input of its own, has a turn that outlasts the fill, so no head is parked before the last
  // append. The head must keep its turn and every queue must then be served.
  task automatic full_lists();
    int heads [PORTS];
    int granted_before [PORTS];
    int waited;
    int settle;
    bit busy;
    for (int o = 0; o < PORTS; o++) begin
      heads[o] = queue_index(o, o, 0);
      write_quantum(heads[o], 300);
      granted_before[o] = grant_count[heads[o]];
    end
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      add_cells(o, o, 0, 400);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 1'b0;
      for (int o = 0; o < PORTS; o++)
        if (grant_count[heads[o]] == granted_before[o])
          busy = 1'b1;
    end while (busy && waited < 200);
    for (int o = 0; o < PORTS; o++) begin
      if (grant_count[heads[o]] == granted_before[o])
        fail($sformatf("full lists: %s not granted within 200 cycles", queue_name(heads[o])));
      granted_before[o] = grant_count[heads[o]];
    end

    // 127 appends per output, the inputs sending to different outputs on each edge
    @(negedge clk);
    for (int i = 0; i < PORTS; i++)
      for (int c = 0; c < CLASSES; c++)
        for (int k = 0; k < PORTS; k++)
          if (queue_index((i + k) % PORTS, i, c) != heads[(i + k) % PORTS])
            add_cells((i + k) % PORTS, i, c, 2);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 1'b0;
      settle = 0;
      for (int i = 0; i < PORTS; i++)
        if (pending_count[i] > 0)
          busy = 1'b1;
      for (int o = 0; o < PORTS; o++)
        settle = max2(settle, pend_until[o]);
    end while ((busy || cycle < settle) && waited < 1000);
    for (int o = 0; o < PORTS; o++)
      if (listed_count[o] != 128)
        fail($sformatf("full lists: output %0d has %0d queues listed after %0d cycles, expected 128", o, listed_count[o], waited));
    $display("full lists: 2048 queues listed %0d cycles after the appends were sent", waited);

    // the heads keep their turns for ten more cells
    for (int o = 0; o < PORTS; o++)
      if (grant_count[heads[o]] - granted_before[o] > 250)
        fail($sformatf("full lists: the fill took %0d grants of %s, too close to its quantum of 300",
                       grant_count[heads[o]] - granted_before[o], queue_name(heads[o])));
    for (int o = 0; o < PORTS; o++)
      granted_before[o] = grant_count[heads[o]];
    repeat (10 * CELL_CYCLES) @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      if (grant_count[heads[o]] - granted_before[o] != 10)
        fail($sformatf("full lists: output %0d granted %s %0d times in the 10 cells after its 128th queue was listed, expected 10",
                       o, queue_name(heads[o]), grant_count[heads[o]] - granted_before[o]));
    drain(20000);
  endtask

  // error injection
  task automatic trim_cells(input int limit);
    for (int q = 0; q < QUEUES; q++)
      if (cells[q] > limit) begin
        total_cells -= cells[q] - limit;
        cells[q] = limit;
      end
  endtask

  function automatic void trim_queue(int q);
    if (cells[q] > 1) begin
      total_cells -= cells[q] - 1;
      cells[q] = 1;
    end
  endfunction

  task automatic wait_granted(input int queues [PORTS], input int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int o = 0; o < PORTS; o++)
        if (grant_count[queues[o]] == 0)
          done = 1'b0;
    end while (!done && waited < limit);
    for (int o = 0; o < PORTS; o++)
      if (grant_count[queues[o]] == 0)
        fail($sformatf("%s not granted within %0d cycles", queue_name(queues[o]), limit));
  endtask

  // An error in the word of the queue behind a LEAVING head. The head drained, rejoined behind a
  // queue of quantum 100 and turned LEAVING there, so the list stays still while the mask is set and
  // the follower is not read. The follower's word is read on the p3 edge where the head takes over
  // and decides the pass at the p0 check that follows.
  task automatic follower_error(input int o, input int mask, input bit link_field);
    int inputs [5];
    int h;
    int y;
    int f;
    int z;
    int g;
    int corrected;
    int uncorrectable;
    int count;
    int waited;
    int gap;
    bit double_error;
    string what;
    for (int n = 0; n < 5; n++)
      inputs[n] = (o + 3 + 2 * n) % PORTS;
    h = queue_index(o, inputs[0], 1);
    y = queue_index(o, inputs[1], 2);
    f = queue_index(o, inputs[2], 3);
    z = queue_index(o, inputs[3], 4);
    g = queue_index(o, inputs[4], 5);
    double_error = $countones(mask) == 2;
    what = $sformatf("output %0d, %s error in the %s field of the follower's word", o,
                     double_error ? "double" : "single", link_field ? "link" : "credit");
    register_read(12'h810 + o, corrected);
    register_read(12'h820 + o, uncorrectable);
    write_quantum(g, 100);
    if (double_error && link_field) begin
      stall_until[o] = FOREVER;
      disturb_until[o] = FOREVER;
    end

    // H drains with its first grant and keeps its empty message, Y parks and H rejoins behind G
    @(negedge clk);
    add_cells(o, inputs[0], 1, 1);
    while (!last_nonempty[h])
      @(negedge clk);
    link_hold[inputs[0]] = FOREVER;
    add_cells(o, inputs[1], 2, 100000);
    while (!last_nonempty[y])
      @(negedge clk);
    add_cells(o, inputs[4], 5, 100000);
    count = grant_count[g];
    waited = 0;
    while (grant_count[g] == count && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (grant_count[h] != 1 || grant_count[g] == count) begin
      fail($sformatf("%s: %s and %s not granted in turn", what, queue_name(h), queue_name(g)));
      link_hold[inputs[0]] = 0;
      return;
    end

    // H turns LEAVING in the list, F joins behind it and Z behind F
    link_hold[inputs[0]] = 0;
    while (last_nonempty[h])
      @(negedge clk);
    add_cells(o, inputs[2], 3, 100000);
    while (!last_nonempty[f])
      @(negedge clk);
    run_cycles(8);
    register_write(12'h840 + o, mask);
    if (!link_field) begin
      if (double_error) begin
        uncertain_until[f] = FOREVER;
        credit_known[f] = 1'b0;
      end
      write_quantum(f, 3);
    end
    @(negedge clk);
    add_cells(o, inputs[3], 4, 100000);
    while (!last_nonempty[z])
      @(negedge clk);
    run_cycles(8);
    expect_register(12'h840 + o, 0, $sformatf("%s, mask after use", what));
    if (turn_queue[o] != g || turn_was_last[o] || grant_count[g] - count > 90)
      fail($sformatf("%s: the turn of %s ended before the error was set", what, queue_name(g)));

    // F keeps a single cell, so it leaves after its grant and a link error left in its word is not read again
    trim_queue(f);

    // the cell after G's last grant
    waited = 0;
    while (!(last_grant_edge[o] == cycle - 1 && turn_queue[o] == g && turn_was_last[o]) && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    trace_start(o);
    trace_wait(double_error && link_field ? 48 : 6);
    if (trace_find(h, 0) >= 0)
      fail($sformatf("%s: LEAVING %s granted (input.class@cycle:%s)", what, queue_name(h), trace_text(0, 6)));
    if (!double_error) begin
      if (trace_queue[0] != f)
        fail($sformatf("%s: %s not passed in the cell after the last grant of %s (input.class@cycle:%s)",
                       what, queue_name(f), queue_name(g), trace_text(0, 6)));
      for (int n = 1; n < 6; n++)
        if (trace_queue[n] < 0) begin
          fail($sformatf("%s: idle cell at cycle %0d after the pass (input.class@cycle:%s)", what, trace_edge[n], trace_text(0, 6)));
          break;
        end
    end else if (!link_field) begin
      if (trace_queue[0] >= 0 || trace_queue[1] != f)
        fail($sformatf("%s: expected one idle cell for the removal of %s, then %s read and granted as head (input.class@cycle:%s)",
                       what, queue_name(h), queue_name(f), trace_text(0, 6)));
    end else begin
      gap = 0;
      while (gap < trace_count && trace_queue[gap] < 0)
        gap++;
      // the removal's idle cell, the cancelled grant of F and the 129-cycle rebuild
      if (gap < 34 || gap > 37)
        fail($sformatf("%s: %0d idle cells after the last grant of %s, expected the removal, F's cancelled grant and a list rebuild (input.class@cycle:%s)",
                       what, gap, queue_name(g), trace_text(0, 40)));
      stall_until[o] = cycle;
      disturb_until[o] = cycle;
    end

    expect_register(12'h810 + o, corrected + (double_error ? 0 : 1), $sformatf("%s, corrected count", what));
    expect_register(12'h820 + o, uncorrectable + (double_error ? 1 : 0), $sformatf("%s, uncorrectable count", what));
    expect_register(12'h830 + o, (link_field ? 12'h080 : 0) + f % 128, $sformatf("%s, last error address", what));
    if (!link_field) begin
      expect_register(f, double_error ? 1 : 3, $sformatf("%s, quantum", what));
      if (double_error) begin
        quantum[f] = 1;
        uncertain_until[f] = cycle + 8;
      end
    end
    trim_queue(y);
    trim_queue(f);
    trim_queue(z);
    trim_queue(g);
    drain(2000);
  endtask

  task automatic test_ecc();
    int q;
    int address;
    int probe [PORTS];
    int single_one [PORTS];
    int single_two [PORTS];
    int double_credit [PORTS];
    int order [6];

    // A probe word per output whose credit has bit 10 set. It is read once as a head and must
    // not count, which checks the parity of the upper credit bits.
    for (int o = 0; o < PORTS; o++) begin
      probe[o] = queue_index(o, o, 3);
      write_quantum(probe[o], 1100);
    end
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      add_cells(o, o, 3, 2);
    wait_granted(probe, 400);
    drain(1000);

    // every output lists six queues of two inputs, so no grant is ever refused
    for (int o = 0; o < PORTS; o++)
      write_quantum(queue_index(o, o, 1), 3);
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      for (int c = 0; c < 3; c++) begin
        add_cells(o, o, c, 200000);
        add_cells(o, (o + 1) % PORTS, c, 200000);
      end
    run_cycles(300);

    // single link error, written by the next move at each output
    for (int o = 0; o < PORTS; o++)
      register_write(12'h840 + o, 16'h0040);
    run_cycles(200);
    for (int o = 0; o < PORTS; o++) begin
      expect_register(12'h810 + o, 1, $sformatf("corrected count of output %0d after one link error", o));
      register_read(12'h830 + o, address);
      if (address[15:7] != 9'h001 || (address[6:3] != o && address[6:3] != (o + 1) % PORTS))
        fail($sformatf("last error address of output %0d is %h, expected a link error of a listed queue", o, address));
    end

    // Two single credit errors per output, on idle queues. The head's own word would be
    // rewritten by the loop before any read saw the error.
    for (int o = 0; o < PORTS; o++) begin
      single_one[o] = queue_index(o, o, 5);
      single_two[o] = queue_index(o, (o + 1) % PORTS, 6);
      double_credit[o] = queue_index(o, o, 7);
    end
    for (int o = 0; o < PORTS; o++) begin
      register_write(12'h840 + o, 16'h0001);
      write_quantum(single_one[o], 4);
    end
    expect_register(12'h840, 0, "credit part of the mask after use");
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      add_cells(o, o, 5, 6);
    wait_granted(single_one, 600);
    for (int o = 0; o < PORTS; o++) begin
      register_write(12'h840 + o, 16'h0020);
      write_quantum(single_two[o], 6);
    end
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      add_cells(o, (o + 1) % PORTS, 6, 8);
    wait_granted(single_two, 600);
    for (int o = 0; o < PORTS; o++) begin
      expect_register(12'h810 + o, 3, $sformatf("corrected count of output %0d after three single errors", o));
      expect_register(12'h830 + o, single_two[o] % 128, $sformatf("last error address of output %0d, credit field", o));
      expect_register(single_one[o], 4, "quantum after a corrected credit error");
      expect_register(single_two[o], 6, "quantum after a corrected parity error");
    end

    // double error, credit field
    for (int o = 0; o < PORTS; o++) begin
      register_write(12'h840 + o, 16'h0006);
      write_quantum(double_credit[o], 5);
      uncertain_until[double_credit[o]] = FOREVER;
      credit_known[double_credit[o]] = 1'b0;
    end
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      add_cells(o, o, 7, 4);
    wait_granted(double_credit, 600);
    for (int o = 0; o < PORTS; o++) begin
      quantum[double_credit[o]] = 1;
      uncertain_until[double_credit[o]] = cycle + 8;
      expect_register(12'h820 + o, 1, $sformatf("uncorrectable count of output %0d after a credit error", o));
      expect_register(double_credit[o], 1, "quantum after an uncorrectable credit error");
    end
    run_cycles(400);

    // Double link errors rebuild every list. Odd outputs also take new queues meanwhile,
    // which wait in their staging FIFOs.
    for (int o = 0; o < PORTS; o++) begin
      stall_until[o] = FOREVER;
      disturb_until[o] = FOREVER;
      rebuild_watch[o] = 1'b1;
      rebuild_seen[o] = 0;
    end
    for (int o = 0; o < PORTS; o++) begin
      register_write(12'h840 + o, 16'h0180);
      if (o % 2 == 1) begin
        run_cycles(10 + 3 * o);
        @(negedge clk);
        add_cells(o, o, 4, 3);
        run_cycles(25);
        @(negedge clk);
        add_cells(o, (o + 1) % PORTS, 4, 3);
      end
    end
    run_cycles(600);
    for (int o = 0; o < PORTS; o++) begin
      stall_until[o] = cycle;
      disturb_until[o] = cycle;
      rebuild_watch[o] = 1'b0;
      if (rebuild_seen[o] != 1) begin
        fail($sformatf("output %0d showed %0d long grant gaps, expected one list rebuild", o, rebuild_seen[o]));
        continue;
      end
      // the grant of the faulty read is cancelled and the 129-cycle rebuild grants nothing
      if (rebuild_gap[o] < 133 || rebuild_gap[o] > 145)
        fail($sformatf("output %0d granted nothing for %0d cycles around its rebuild, expected 133 to 145", o, rebuild_gap[o]));
      if (o % 2 == 0) begin
        for (int n = 0; n < 6; n++)
          order[n] = queue_index(o, n < 3 ? o : o + 1, n % 3);
        for (int n = 0; n < 6; n++)
          if (rebuild_turns[o] <= n || rebuild_order[o][n] != order[n]) begin
            fail($sformatf("output %0d turn %0d after its rebuild is %s, expected %s in index order",
                           o, n, rebuild_turns[o] <= n ? "missing" : queue_name(rebuild_order[o][n]), queue_name(order[n])));
            break;
          end
      end
    end
    for (int o = 0; o < PORTS; o++)
      for (int i = 0; i < PORTS; i++)
        for (int c = 0; c < CLASSES; c++) begin
          q = queue_index(o, i, c);
          if (cells[q] > 0 && last_accept[q] < cycle - 300)
            fail($sformatf("%s not granted since the list rebuild", queue_name(q)));
        end

    trim_cells(30);
    drain(20000);
    for (int o = 0; o < PORTS; o++) begin
      expect_register(12'h810 + o, 3, $sformatf("corrected errors of output %0d", o));
      expect_register(12'h820 + o, 2, $sformatf("uncorrectable errors of output %0d", o));
      register_read(12'h830 + o, address);
      if (address[15:7] != 9'h001 || (address[6:3] != o && address[6:3] != (o + 1) % PORTS))
        fail($sformatf("last error address of output %0d is %h, expected a link error of a listed queue", o, address));
      expect_register(12'h840 + o, 0, $sformatf("diagnostic mask of output %0d after use", o));
      expect_register(12'h850 + o, 0, $sformatf("protocol errors of output %0d", o));
    end

    // errors in the follower's word
    follower_error(2, 16'h0001, 1'b0);
    follower_error(5, 16'h0006, 1'b0);
    follower_error(9, 16'h0040, 1'b1);
    follower_error(12, 16'h0180, 1'b1);
  endtask

  // registers
  task automatic test_registers();
    int q;
    int value;
    int data;
    int head;
    int other;
    int turns;
    int length;
    int waited;
    int expected;
    int tries;

    // quanta read-back
    for (int n = 0; n < 40; n++) begin
      q = $urandom_range(QUEUES - 1, 0);
      value = n < 4 ? 0 : $urandom_range(4095, 1);
      write_quantum(q, value);
      expect_register(q, value == 0 ? 1 : value, "quantum read-back");
    end
    expect_register(12'h000, quantum[0], "quantum read-back, first address");
    write_quantum(12'h7ff, 12'hfff);
    expect_register(12'h7ff, 12'hfff, "quantum read-back, last address");

    // unused and read-only addresses
    register_write(12'h810, 16'h1234);
    register_write(12'h85f, 16'h00ff);
    register_write(12'h801, 16'h8fff);
    expect_register(12'h810, 0, "write to a read-only counter");
    expect_register(12'h85f, 0, "write to a read-only counter");
    expect_register(12'h802, 0, "unused address");
    expect_register(12'h80f, 0, "unused address");
    expect_register(12'h860, 0, "unused address");
    expect_register(12'h8ff, 0, "unused address");
    expect_register(12'ha00, 0, "unused address");
    expect_register(12'hfff, 0, "unused address");
    register_write(12'hc00, 16'hffff);
    expect_register(12'hc00, 0, "write to an unused address");

    // diagnostic masks
    for (int o = 0; o < PORTS; o += 5) begin
      register_write(12'h840 + o, 16'h07ff);
      expect_register(12'h840 + o, 16'h07ff, "diagnostic mask read-back");
      register_write(12'h840 + o, 0);
      expect_register(12'h840 + o, 0, "diagnostic mask cleared");
    end
    expect_counters_clear("idle");
    for (int o = 0; o < PORTS; o++)
      expect_register(12'h830 + o, 0, "last error address without errors");

    // sensor control and status
    for (int source = 0; source < 2; source++) begin
      register_write(12'h800, 1 + 2 * source);
      expect_register(12'h800, 1 + 2 * source, "sensor control read-back");
      register_write(12'h800, 5 + 2 * source);
      expect_register(12'h800, 5 + 2 * source, "sensor control read-back with start");
      expected = source == 0 ? 16'h85a3 : 16'h8a5c;
      tries = 0;
      do begin
        register_read(12'h801, data);
        tries++;
      end while (data != expected && tries < 20);
      if (data != expected)
        fail($sformatf("sensor status %h after a conversion, expected %h", data, expected));
      expect_register(12'h801, expected, "sensor status held");
    end
    register_write(12'h800, 0);
    expect_register(12'h800, 0, "sensor control cleared");
    expect_register(12'h801, 0, "sensor status while disabled");

    // a quantum write to the head while it is granted every cell
    head = queue_index(2, 6, 4);
    other = queue_index(2, 8, 1);
    write_quantum(head, 40);
    write_quantum(other, 1);
    @(negedge clk);
    add_cells(2, 6, 4, 100000);
    add_cells(2, 8, 1, 100000);
    wait_grants(head, 3, 400);
    write_quantum(head, 3);
    expect_register(head, 3, "head quantum read-back");
    turns = 0;
    length = 0;
    waited = 0;
    watch_queue = -1;
    while (turns < 6 && waited < 3000) begin
      @(negedge clk);
      waited++;
      if (last_grant_edge[2] == cycle - 1) begin
        if (turn_queue[2] == head)
          length++;
        else if (length > 0) begin
          if (turns > 0 && length != 3)
            fail($sformatf("head turn of %0d cells after its quantum was written to 3", length));
          turns++;
          length = 0;
        end
      end
    end
    if (turns < 6)
      fail($sformatf("only %0d turns of the head seen after its quantum write", turns));
    trim_cells(2);
    drain(2000);
    expect_counters_clear("register test");
  endtask

  // clk-domain reset in mid-traffic
  task automatic test_reset_clk();
    int q;
    int data;
    int grants_before;
    int grants_after;
    int written [4];

    for (int n = 0; n < 4; n++) begin
      written[n] = queue_index(4 * n + 1, n + 3, n);
      write_quantum(written[n], 3 + n);
    end
    @(negedge clk);
    for (int o = 0; o < PORTS; o++)
      for (int c = 0; c < 2; c++) begin
        add_cells(o, (o + 1) % 16, c, 100000);
        add_cells(o, (o + 2) % 16, c, 100000);
      end
    traffic_rate = 20;
    traffic_burst = 3;
    traffic_cap = 6;
    traffic_on = 1'b1;
    run_cycles(3000);
    grants_before = total_grants;
    run_cycles(2000);
    grants_before = total_grants - grants_before;

    // reset while a quantum write is in flight
    fork
      register_write(written[0], 9);
      begin
        #12.0;
        clk_reset_assert(0.37);
        uncertain_until[written[0]] = FOREVER;
        credit_known[written[0]] = 1'b0;
        repeat (7) @(posedge clk);
        clk_reset_release(0.53);
      end
    join
    quantum[written[0]] = 9;
    uncertain_until[written[0]] = cycle + 8;
    wait_link_up();
    expect_register(written[0], 9, "quantum written across a clk reset");
    for (int n = 1; n < 4; n++)
      expect_register(written[n], 1, "quantum after clk reset");
    run_cycles(1500);
    grants_after = total_grants;
    run_cycles(2000);
    grants_after = total_grants - grants_after;
    $display("reset_clk: %0d grants in 2000 cycles before reset, %0d after", grants_before, grants_after);
    if (grants_after < grants_before * 9 / 10)
      fail($sformatf("throughput did not recover after clk reset (%0d grants, %0d before)", grants_after, grants_before));

    // access in the first register cycle after the reset ends
    for (int round = 0; round < 2; round++) begin
      q = written[1 + round];
      write_quantum(q, 6);
      run_cycles(300);
      clk_reset_assert(0.23 + 0.3 * round);
      repeat (4 + round) @(posedge clk);
      clk_reset_release(0.71);
      if (round == 0) begin
        register_read(q, data);
        if (data != 1)
          fail($sformatf("read in the first cycle after clk reset returned %h, expected 1", data));
      end else begin
        write_quantum(q, 5);
        expect_register(q, 5, "write in the first cycle after clk reset");
      end
      if (!link_up)
        fail("register access completed before initialization ended");
      run_cycles(2000);
    end
    trim_cells(20);
    drain(30000);
    expect_counters_clear("clk reset");
  endtask

  // reg_clk-domain reset in mid-traffic
  task automatic test_reset_reg();
    int q;
    int other;
    int data;
    int grants_before;

    q = queue_index(3, 5, 2);
    other = queue_index(3, 7, 0);
    write_quantum(q, 5);
    write_quantum(other, 2);
    @(negedge clk);
    add_cells(3, 5, 2, 100000);
    add_cells(3, 7, 0, 100000);
    for (int o = 0; o < PORTS; o++)
      if (o != 3)
        add_cells(o, (o + 1) % 16, 3, 100000);
    traffic_rate = 20;
    traffic_burst = 3;
    traffic_cap = 6;
    traffic_on = 1'b1;
    run_cycles(2000);

    for (int round = 0; round < 3; round++) begin
      grants_before = total_grants;
      if (round == 1) begin
        uncertain_until[queue_index(9, 1, 1)] = FOREVER;
        credit_known[queue_index(9, 1, 1)] = 1'b0;
      end
      fork
        begin
          if (round == 1)
            register_write(queue_index(9, 1, 1), 7);
          else
            register_read(round == 0 ? q : 12'h801, data);
        end
        begin
          #(13.0 + 9.0 * round);
          @(posedge reg_clk);
          #(3.1 + round);
          reg_rst_n = 1'b0;
        end
      join
      repeat (2) @(posedge reg_clk);
      #0.5;
      for (int n = 0; n < 6; n++) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high while reg_rst_n is asserted");
        @(posedge reg_clk);
        #0.5;
      end
      #(2.7 + round);
      reg_rst_n = 1'b1;
      if (round == 2) begin
        write_quantum(q, 4);
      end else begin
        register_read(q, data);
        if (data != quantum[q])
          fail($sformatf("read in the first cycle after reg reset returned %h, expected %h", data, quantum[q]));
      end
      if (total_grants - grants_before < 50)
        fail("grants stopped during a register-port reset");
      run_cycles(1500);
    end
    expect_register(q, 4, "quantum written after reg reset");
    expect_register(other, 2, "quantum kept through reg reset");
    register_read(queue_index(9, 1, 1), data);
    if (data != 1 && data != 7)
      fail($sformatf("quantum of an aborted write is %h, neither old nor new", data));
    quantum[queue_index(9, 1, 1)] = data;
    uncertain_until[queue_index(9, 1, 1)] = cycle;
    trim_cells(20);
    drain(20000);
    expect_counters_clear("reg reset");
  endtask

  // reg_clk reset while an access waits for a list rebuild
  task automatic test_reset_reg_rebuild();
    int inputs [4];
    int listed [3];
    int output_port;
    int target;
    int value;
    int data;
    int waited;
    int lost;
    bit held;

    lost = 0;
    for (int round = 0; round < 2; round++) begin
      output_port = round == 0 ? 6 : 11;
      for (int n = 0; n < 4; n++)
        inputs[n] = (output_port + 3 + 2 * n) % PORTS;
      for (int n = 0; n < 3; n++) begin
        listed[n] = queue_index(output_port, inputs[n], n + 1);
        write_quantum(listed[n], 100);
      end
      stall_until[output_port] = FOREVER;
      disturb_until[output_port] = FOREVER;

      // three long turns, so the list holds still while the link error is written
      @(negedge clk);
      for (int n = 0; n < 3; n++)
        add_cells(output_port, inputs[n], n + 1, 100000);
      waited = 0;
      while (!(last_nonempty[listed[0]] && last_nonempty[listed[1]] && last_nonempty[listed[2]]) && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      run_cycles(40);

      // double error in the tail's link, read when that word becomes head
      register_write(12'h840 + output_port, 16'h0180);
      @(negedge clk);
      add_cells(output_port, inputs[3], 4, 100000);
      waited = 0;
      while (cycle - last_grant_edge[output_port] < 16 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (cycle - last_grant_edge[output_port] < 16) begin
        fail($sformatf("output %0d: no list rebuild after a double link error", output_port));
        return;
      end

      // A quantum read of the rebuilding output waits until the rebuild ends, and the reset cuts
      // it off. The write presented right after the reset must still be performed.
      fork
        register_read(listed[0], data);
        begin
          repeat (3) @(posedge reg_clk);
          #2.0;
          held = reg_ack !== 1'b1;
          reg_rst_n = 1'b0;
        end
      join
      if (!held) begin
        fail($sformatf("output %0d: quantum read completed before the reset, the rebuild was over", output_port));
        return;
      end
      repeat (2) @(posedge reg_clk);
      #1.0;
      reg_rst_n = 1'b1;
      if (round == 0) begin
        target = 12'h800;
        value = 3;
      end else begin
        target = queue_index((output_port + 5) % PORTS, 0, 7);
        value = 12'h2a5;
      end
      register_write(target, value);
      register_read(target, data);
      $display("reset_reg_rebuild: output %0d rebuilding, %0h written to %0h after the reset, read back %0h",
               output_port, value, target, data);
      if (data != value)
        lost++;

      stall_until[output_port] = cycle;
      disturb_until[output_port] = cycle;
      trim_cells(20);
      drain(5000);
    end

    $display("FIGURE reg_reset_lost_writes %0d", lost);
    if (lost > 0)
      fail($sformatf("%0d register writes acknowledged after a reg_clk reset and not performed", lost));
  endtask

  // protocol errors
  task automatic test_protocol();
    int q [3];
    int counts [3];
    int expected [PORTS];
    int start;
    int head;
    int other;
    int put;
    int parked;
    int stale;
    int fresh;
    int checked;
    int first;

    for (int o = 0; o < PORTS; o++)
      expected[o] = 0;
    for (int n = 0; n < 3; n++) begin
      q[n] = queue_index(10, 4 + 3 * n, n);
      write_quantum(q[n], 2);
      add_cells(10, 4 + 3 * n, n, 100000);
    end
    run_cycles(400);

    // non-empty to a LISTED queue
    @(negedge clk);
    push_raw(10, 4, 0, 1'b1);
    expected[10]++;
    run_cycles(20);
    push_raw(10, 7, 1, 1'b1);
    expected[10]++;
    // empty to IDLE queues
    push_raw(11, 0, 3, 1'b0);
    expected[11]++;
    push_raw(0, 15, 7, 1'b0);
    expected[0]++;
    push_raw(10, 1, 6, 1'b0);
    expected[10]++;
    run_cycles(200);
    for (int n = 0; n < 3; n++)
      counts[n] = grant_count[q[n]];
    start = cycle;
    run_cycles(3000);
    for (int n = 0; n < 3; n++) begin
      counts[n] = grant_count[q[n]] - counts[n];
      if (counts[n] < counts[0] - 2 || counts[n] > counts[0] + 2)
        fail($sformatf("grants after protocol errors are unequal: %0d %0d %0d", counts[0], counts[1], counts[2]));
    end

    // empty right behind a queue's own empty message
    @(negedge clk);
    add_cells(12, 2, 2, 1);
    add_cells(12, 3, 3, 100000);
    while (cells[queue_index(12, 2, 2)] != 0)
      @(posedge clk);
    push_raw(12, 2, 2, 1'b0);
    expected[12]++;
    run_cycles(400);

    for (int o = 0; o < PORTS; o++)
      expect_register(12'h850 + o, expected[o], $sformatf("protocol errors of output %0d", o));
    for (int n = 0; n < 3; n++) begin
      total_cells -= cells[q[n]];
      cells[q[n]] = 1;
      total_cells += 1;
    end
    total_cells -= cells[queue_index(12, 3, 3)] - 1;
    cells[queue_index(12, 3, 3)] = 1;
    drain(4000);

    // Non-empty to the parked one of two queues of quantum 1, handled while it is parked, on the edge
    // where it rejoins as head, and after. It stays LISTED and the two keep alternating.
    head = queue_index(13, 2, 0);
    other = queue_index(13, 6, 1);
    @(negedge clk);
    add_cells(13, 2, 0, 100000);
    add_cells(13, 6, 1, 100000);
    run_cycles(100);
    trace_start(13);
    for (int offset = 0; offset < 5; offset++) begin
      do
        @(negedge clk);
      while (last_grant_edge[13] != cycle - 1);
      parked = turn_queue[13] == head ? other : head;
      repeat (offset) @(negedge clk);
      push_raw(13, (parked / 8) % 16, parked % 8, 1'b1);
      expected[13]++;
      run_cycles(24);
    end
    trace_wait(trace_count + 4);
    check_cells("non-empty messages to a parked queue", -1, 0, trace_count, -1, 1'b1);
    for (int n = 0; n < 2; n++) begin
      total_cells -= cells[n == 0 ? head : other] - 1;
      cells[n == 0 ? head : other] = 1;
    end
    drain(600);

    // The stale queue turns LEAVING while the drained queue is parked, so the list is emptied and the
    // parked queue becomes head. It is granted once more without a cell, its late empty message then
    // empties the list, and a new queue reaches an empty list.
    parked = queue_index(13, 9, 4);
    stale = queue_index(13, 2, 0);
    for (int delay = 9; delay <= 11; delay++) begin
      fresh = queue_index(13, 11, delay - 9);
      write_quantum(stale, 3);
      trace_start(13);
      @(negedge clk);
      add_cells(13, 9, 4, 1);
      @(negedge clk);
      add_cells(13, 2, 0, 1);
      while (!last_nonempty[parked])
        @(negedge clk);
      link_hold[9] = FOREVER;
      while (cells[parked] != 0 && trace_count < 20)
        @(negedge clk);
      put = last_accept[parked];
      link_hold[9] = put + delay - 2;
      while (cycle < put + delay || cycle < pend_until[13])
        @(negedge clk);
      link_hold[9] = 0;
      if (last_nonempty[parked] || last_time[parked] != put + delay - 2)
        fail($sformatf("empty message of %s transferred at cycle %0d, expected %0d", queue_name(parked), last_time[parked], put + delay - 2));
      checked = latency_count;
      add_cells(13, 11, delay - 9, 1);
      run_cycles(40);
      trace_wait(trace_count + 1);
      first = trace_find(parked, 0);
      if (first < 0 || first + 3 >= trace_count || trace_edge[first] != put
          || trace_queue[first + 1] != stale || trace_queue[first + 2] != stale || trace_queue[first + 3] != parked) begin
        fail($sformatf("parked queue made head of an emptied list: expected grants of %s at cycle %0d, of %s twice after and of %s again (input.class@cycle:%s)",
                       queue_name(parked), put, queue_name(stale), queue_name(parked), trace_text(first - 2, 8)));
      end else begin
        for (int n = first + 4; n < trace_count && trace_queue[n] != fresh; n++)
          if (trace_queue[n] >= 0)
            fail($sformatf("parked queue made head of an emptied list: %s granted at cycle %0d (input.class@cycle:%s)",
                           queue_name(trace_queue[n]), trace_edge[n], trace_text(first, n - first + 1)));
      end
      if (latency_count != checked + 1)
        fail($sformatf("parked queue made head of an emptied list: message for %s was not measured as one to an empty list", queue_name(fresh)));
      drain(200);
    end

    for (int o = 0; o < PORTS; o++)
      expect_register(12'h850 + o, expected[o], $sformatf("protocol errors of output %0d after drain", o));
  endtask

  // lists of one and two queues, and the hazards around removal
  task automatic test_small_lists();
    int a;
    int b;
    int c;
    int d;
    int order [24];
    int edges [24];
    int count;
    int run;
    int expected;
    int put;
    int first;
    int transfer;
    int empty_before;
    int checked;

    // list of one queue: granted every cell
    a = queue_index(1, 3, 0);
    @(negedge clk);
    add_cells(1, 3, 0, 12);
    wait_grants(a, 12, 400);
    if (watch_last - watch_first != 44)
      fail($sformatf("list of one queue: 12 grants took %0d cycles, expected 44", watch_last - watch_first));
    watch_queue = -1;
    run_cycles(100);

    // stale entries ahead of a backlogged queue
    // The crossbar serves the inputs in turn from input 0, so the queue that input 15 sends after its
    // other seven is the last of the 128 appends. Each short queue is parked by its grant. Its empty
    // message drops it from the parking, unless announcements ahead of it in the staging FIFO delay
    // the message past the rejoin, and the queue then costs an idle cell as a LEAVING entry.
    a = queue_index(0, 15, 7);
    @(negedge clk);
    for (int i = 0; i < PORTS; i++)
      for (int c = 0; c < CLASSES; c++)
        if (queue_index(0, i, c) != a)
          add_cells(0, i, c, 1);
    add_cells(0, 15, 7, 8);
    idle_output = 0;
    idle_cells = 0;
    empty_before = empty_grants;
    wait_grants(a, 2, 4000);
    idle_output = -1;
    watch_queue = -1;
    drain(2000);
    $display("small_lists: second grant of %s %0d cells after its first, %0d of them idle, %0d grants without a cell",
             queue_name(a), (watch_last - watch_first) / CELL_CYCLES, idle_cells, empty_grants - empty_before);
    $display("FIGURE stale_entry_idle_cells %0d", idle_cells);
    $display("FIGURE small_lists_empty_grants %0d", empty_grants - empty_before);

    // list of two queues after initialization
    a = queue_index(0, 0, 5);
    b = queue_index(0, 1, 1);
    for (int round = 0; round < 3; round++) begin
      write_quantum(a, 1 + round);
      write_quantum(b, 1 + 2 * round);
      @(negedge clk);
      add_cells(0, 0, 5, 30);
      add_cells(0, 1, 1, 30);
      count = 0;
      while (count < 24) begin
        @(negedge clk);
        if (last_grant_edge[0] == cycle - 1) begin
          order[count] = turn_queue[0];
          edges[count] = cycle - 1;
          count++;
        end
      end
      run = 1;
      for (int n = 1; n < 24; n++) begin
        if (edges[n] != edges[n - 1] + CELL_CYCLES)
          fail($sformatf("list of two: no grant for %0d cells before cycle %0d", (edges[n] - edges[n - 1]) / CELL_CYCLES - 1, edges[n]));
        if (order[n] == order[n - 1]) begin
          run++;
        end else begin
          expected = quantum[order[n - 1]];
          if (run != expected)
            fail($sformatf("list of two: turn of %s lasted %0d cells, quantum %0d", queue_name(order[n - 1]), run, expected));
          if (order[n] != a && order[n] != b)
            fail($sformatf("list of two: %s granted", queue_name(order[n])));
          run = 1;
        end
      end
      drain(2000);
    end

    // parked queues on output 13, all three queues of quantum 1 on inputs of their own
    a = queue_index(13, 9, 4);
    b = queue_index(13, 2, 0);
    c = queue_index(13, 6, 1);
    @(negedge clk);
    add_cells(13, 2, 0, 100000);
    run_cycles(20);
    @(negedge clk);
    add_cells(13, 6, 1, 100000);
    run_cycles(60);

    // list of two: the head whose turn ends hands over to the parked queue
    trace_start(13);
    trace_wait(12);
    check_cells("list of two, quantum 1", a, 0, 12, -1, 1'b1);

    // A third queue appended in p1 goes ahead of the queue parked then, so the three run in turn.
    do
      @(negedge clk);
    while ((cycle + 2 - grant_phase + 8) % 4 != 0);
    transfer = cycle + 2;
    trace_start(13);
    add_cells(13, 9, 4, 100000);
    trace_wait(20);
    if (last_time[a] != transfer)
      fail($sformatf("message for %s transferred at %0d instead of %0d", queue_name(a), last_time[a], transfer));
    if (trace_count < 20 || trace_edge[0] != transfer || trace_queue[2] != a || trace_queue[0] == trace_queue[1]
        || (trace_queue[1] != b && trace_queue[1] != c)) begin
      fail($sformatf("list of three: %s appended at cycle %0d is not granted two cells later, ahead of the parked queue (input.class@cycle:%s)",
                     queue_name(a), transfer + 3, trace_text(0, 6)));
    end else begin
      for (int n = 3; n < 20; n++)
        if (trace_queue[n] != trace_queue[n - 3]) begin
          fail($sformatf("list of three, quantum 1: %s granted at cycle %0d, expected %s (input.class@cycle:%s)",
                         trace_queue[n] < 0 ? "nothing" : queue_name(trace_queue[n]), trace_edge[n],
                         queue_name(trace_queue[n - 3]), trace_text(n - 3, 6)));
          break;
        end
    end
    total_cells -= cells[a] - 1;
    cells[a] = 1;
    run_cycles(80);

    // A queue drained beside two others. An empty message handled before the rejoin six cycles after
    // the last grant drops it from the parking. One handled later turns the rejoined queue LEAVING.
    // Until it is head that leaves the other two parked, so the list is emptied and the older parked
    // queue becomes head. Handled once it is head, which is also the tail, it costs one idle cell.
    for (int delay = 4; delay <= 9; delay++) begin
      trace_start(13);
      drain_late(a, delay, put);
      trace_wait(trace_count + 8);
      first = trace_find(a, 0);
      if (first < 0 || trace_edge[first] != put)
        fail($sformatf("parked queue, message %0d cycles after the last grant: grant of %s at cycle %0d not traced", delay, queue_name(a), put));
      else
        check_cells($sformatf("parked queue, empty message handled %0d cycles after its last grant", delay), a, first + 1, 6,
                    delay < 9 ? -1 : 2, 1'b1);
      run_cycles(40);
    end

    // an empty message and at once a non-empty one: the queue leaves the parking and is appended ahead of it
    trace_start(13);
    count = grant_count[a];
    @(negedge clk);
    add_cells(13, 9, 4, 1);
    while (grant_count[a] == count && trace_count < 50)
      @(negedge clk);
    put = last_accept[a];
    add_cells(13, 9, 4, 1);
    while (cycle < put + 3)
      @(negedge clk);
    if (last_time[a] != put + 3 || !last_nonempty[a])
      fail($sformatf("non-empty message of %s transferred at cycle %0d, expected %0d", queue_name(a), last_time[a], put + 3));
    trace_wait(trace_count + 8);
    first = trace_find(a, 0);
    if (first < 0 || trace_edge[first] != put) begin
      fail($sformatf("parked queue appended again: grant of %s at cycle %0d not traced", queue_name(a), put));
    end else begin
      check_cells("parked queue appended again", a, first + 1, 2, -1, 1'b1);
      if (trace_queue[first + 3] != a)
        fail($sformatf("parked queue appended again: %s not granted at cycle %0d, ahead of the parked queue",
                       queue_name(a), put + 3 * CELL_CYCLES));
      check_cells("parked queue appended again", a, first + 4, 3, -1, 1'b1);
    end
    run_cycles(40);

    // Beside a queue of quantum 2 the drained queue rejoins only when that turn ends, eight cycles
    // after the last grant. A message on that edge waits a cycle and turns the new head LEAVING.
    total_cells -= cells[c] - 1;
    cells[c] = 1;
    run_cycles(40);
    write_quantum(b, 2);
    for (int delay = 4; delay <= 9; delay++) begin
      trace_start(13);
      drain_late(a, delay, put);
      trace_wait(trace_count + 8);
      first = trace_find(a, 0);
      if (first < 0 || trace_edge[first] != put)
        fail($sformatf("early rejoin, message %0d cycles after the last grant: grant of %s at cycle %0d not traced", delay, queue_name(a), put));
      else
        check_cells($sformatf("early rejoin, empty message handled %0d cycles after the last grant", delay), a, first + 1, 6,
                    delay < 8 ? -1 : 2, 1'b0);
      run_cycles(40);
    end
    total_cells -= cells[b] - 1;
    cells[b] = 1;
    drain(600);

    // a LEAVING head receives a non-empty message in every phase
    a = queue_index(4, 2, 3);
    for (int size = 1; size <= 2; size++) begin
      write_quantum(a, size);
      for (int offset = 0; offset < 12; offset++) begin
        @(negedge clk);
        add_cells(4, 2, 3, size);
        if (size == 2)
          add_cells(4, 9, 1, 4);
        while (cells[a] != 0)
          @(negedge clk);
        while (last_nonempty[a])
          @(negedge clk);
        repeat (offset) @(negedge clk);
        add_cells(4, 2, 3, 1);
        drain(600);
      end
    end

    // list emptied while a grant is in flight, then reused at once
    a = queue_index(8, 5, 6);
    b = queue_index(8, 10, 2);
    for (int size = 1; size <= 4; size++)
      for (int value = 1; value <= 4; value++) begin
        write_quantum(a, value);
        @(negedge clk);
        add_cells(8, 5, 6, size);
        while (cells[a] != 0)
          @(negedge clk);
        repeat (2 + size) @(negedge clk);
        add_cells(8, 10, 2, 2);
        run_cycles(30);
        @(negedge clk);
        add_cells(8, 5, 6, 2 * value + 1);
        drain(600);
      end

    // An append that lands in the cell where the only queue ends its turn goes ahead of it.
    // The cell of each append is taken from the first grant of the same message to an empty list.
    for (int o = 0; o < PORTS; o++) begin
      int other;
      int delay [4];
      int transfer;
      int put;
      int last_edge;
      int offset;
      bit ahead;
      a = queue_index(o, o, 1);
      other = (o + 5) % PORTS;
      b = queue_index(o, other, 2);
      for (int phase = 0; phase < 4; phase++) begin
        do
          @(negedge clk);
        while ((cycle + 2 - grant_phase + 8) % 4 != phase);
        add_cells(o, other, 2, 1);
        transfer = cycle + 2;
        watch_queue = b;
        watch_grants = 0;
        repeat (3) @(negedge clk);
        if (last_time[b] != transfer)
          fail($sformatf("message for %s transferred at %0d instead of %0d", queue_name(b), last_time[b], transfer));
        wait_grants(b, 1, 100);
        watch_queue = -1;
        delay[phase] = watch_first - transfer;
        run_cycles(40);
      end
      write_quantum(a, 3);
      @(negedge clk);
      add_cells(o, o, 1, 100000);
      run_cycles(60);
      for (int d = 0; d < 4; d++) begin
        // the grant that leaves a credit of 2 puts the last one two cells later
        do
          @(negedge clk);
        while (!(last_grant_edge[o] == cycle - 1 && turn_queue[o] == a && credit_known[a] && credit[a] == 2));
        put = cycle - 1;
        last_edge = put + 8;
        transfer = put + 4 + d;
        while (cycle < transfer - 2)
          @(negedge clk);
        add_cells(o, other, 2, 1);
        repeat (3) @(negedge clk);
        if (last_time[b] != transfer) begin
          fail($sformatf("message for %s transferred at %0d instead of %0d", queue_name(b), last_time[b], transfer));
          continue;
        end
        while (cycle < last_edge + 6)
          @(negedge clk);
        offset = (transfer - grant_phase + 8) % 4;
        ahead = transfer + delay[offset] - 3 <= last_edge + 1;
        if (last_accept[a] < last_edge || (ahead ? last_accept[b] != last_edge + 4 : last_accept[a] != last_edge + 4))
          fail($sformatf("output %0d: message sent %0d cycles before the last grant of a turn of %s should %0s (grants at %0d and %0d)",
                         o, last_edge - transfer, queue_name(a), ahead ? "go first" : "wait a turn",
                         last_accept[a], last_accept[b]));
        run_cycles(80);
      end
      total_cells -= cells[a] - 1;
      cells[a] = 1;
      drain(600);
    end
    // Four queues of quantum 1 on every output, one of them drained with a late empty message. It
    // rejoins, turns LEAVING and reaches the head with a LISTED follower, which is granted in its place
    // in the cell after the last grant of the queue ahead. The follower's turn ends there, the queue
    // behind it is granted next, and the three keep their order. Output 6 uses inputs 1, 4, 7 and 12.
    for (int o = 0; o < PORTS; o++) begin
      int input_a;
      int input_b;
      int input_c;
      int input_d;
      int input_e;
      int e;
      input_a = (o + 11) % PORTS;
      input_b = (o + 14) % PORTS;
      input_c = (o + 1) % PORTS;
      input_d = (o + 6) % PORTS;
      input_e = (o + 9) % PORTS;
      a = queue_index(o, input_a, 0);
      b = queue_index(o, input_b, 2);
      c = queue_index(o, input_c, 5);
      d = queue_index(o, input_d, 3);
      e = queue_index(o, input_e, 6);
      @(negedge clk);
      add_cells(o, input_b, 2, 100000);
      @(negedge clk);
      add_cells(o, input_c, 5, 100000);
      @(negedge clk);
      add_cells(o, input_d, 3, 100000);
      run_cycles(80);
      for (int delay = 4; delay <= 13; delay++) begin
        trace_start(o);
        drain_late(a, delay, put);
        trace_wait(trace_count + 12);
        first = trace_find(a, 0);
        if (first < 0 || trace_edge[first] != put)
          fail($sformatf("output %0d, leaving head passed, message %0d cycles after the last grant: grant of %s at cycle %0d not traced",
                         o, delay, queue_name(a), put));
        else
          check_rotation($sformatf("output %0d, leaving head passed, empty message handled %0d cycles after the last grant", o, delay),
                         a, first + 1, 12, 3);
        run_cycles(40);
      end

      // The same list with a non-empty message for the LEAVING queue, transferred 10 to 13 cycles after
      // its last grant and so handled on the edges that end p2, p3, p0 and p1 before its turn. Handled
      // before the p0 check, it keeps its place and is granted. On the p0 edge it waits for the pass,
      // and on the p1 edge it finds the queue IDLE, so it is appended behind the follower's successor.
      for (int offset = 10; offset <= 13; offset++) begin
        int next;
        trace_start(o);
        drain_late(a, 8, put);
        while (cycle < put + offset - 2)
          @(negedge clk);
        add_cells(o, input_a, 0, 1);
        repeat (3) @(negedge clk);
        if (last_time[a] != put + offset || !last_nonempty[a])
          fail($sformatf("non-empty message of %s transferred at cycle %0d, expected %0d", queue_name(a), last_time[a], put + offset));
        trace_wait(trace_count + 10);
        first = trace_find(a, 0);
        next = first < 0 ? -1 : trace_find(a, first + 1);
        expected = put + (offset < 12 ? 4 : 6) * CELL_CYCLES;
        if (first < 0 || trace_edge[first] != put || next < 0 || trace_edge[next] != expected)
          fail($sformatf("output %0d, non-empty message for a LEAVING head transferred %0d cycles after its last grant: %s granted at cycle %0d, expected %0d (input.class@cycle:%s)",
                         o, offset, queue_name(a), next < 0 ? -1 : trace_edge[next], expected, trace_text(first, 8)));
        else
          for (int n = first + 1; n < next; n++)
            if (trace_queue[n] < 0)
              fail($sformatf("output %0d, non-empty message for a LEAVING head transferred %0d cycles after its last grant: idle cell at cycle %0d (input.class@cycle:%s)",
                             o, offset, trace_edge[n], trace_text(first, 8)));
        run_cycles(40);
      end

      // Two queues of one cell each beside three backlogged ones, appended in one cell time, so they
      // stay adjacent through the parking. Both empty messages are handled after the second rejoins
      // (10 cycles after the first grant) and before the first is head again (18). That head is
      // LEAVING with a LEAVING follower, so it gets no grant and is removed in p2, and the next is
      // passed in the following cell. Exactly one cell is idle.
      trim_queue(b);
      trim_queue(c);
      trim_queue(d);
      drain(600);
      @(negedge clk);
      add_cells(o, input_c, 5, 100000);
      @(negedge clk);
      add_cells(o, input_d, 3, 100000);
      @(negedge clk);
      add_cells(o, input_e, 6, 100000);
      run_cycles(80);
      for (int delay = 11; delay <= 14; delay++)
        adjacent_leaving(o, a, b, delay);
      trim_queue(c);
      trim_queue(d);
      trim_queue(e);
      drain(600);
    end

    // G of quantum 4 ends its turn ahead of a LEAVING entry with nothing parked. The p2 edge parks G,
    // the list is emptied on the p3 edge and G becomes head again, read on the edge that writes its
    // refilled credit. A queue appended meanwhile is granted only after G's next full turn.
    a = queue_index(6, 1, 0);
    b = queue_index(6, 4, 2);
    c = queue_index(6, 9, 6);
    d = queue_index(6, 13, 4);
    write_quantum(c, 4);
    trace_start(6);
    count = grant_count[a];
    @(negedge clk);
    add_cells(6, 1, 0, 1);
    @(negedge clk);
    add_cells(6, 4, 2, 1);
    @(negedge clk);
    add_cells(6, 9, 6, 100000);
    while (!last_nonempty[a])
      @(negedge clk);
    link_hold[1] = FOREVER;
    while (grant_count[a] == count && trace_count < 40)
      @(negedge clk);
    put = last_accept[a];
    link_hold[1] = put + 8;
    while (cycle < put + 21)
      @(negedge clk);
    link_hold[1] = 0;
    if (last_nonempty[a] || last_time[a] != put + 8)
      fail($sformatf("empty message of %s transferred at cycle %0d, expected %0d", queue_name(a), last_time[a], put + 8));
    add_cells(6, 13, 4, 2);
    trace_wait(trace_count + 12);
    first = trace_find(a, 0);
    if (first < 0 || first + 10 >= trace_count || trace_edge[first] != put || trace_queue[first + 1] != b) begin
      fail($sformatf("turn ahead of a LEAVING entry: expected grants of %s at cycle %0d and of %s after it (input.class@cycle:%s)",
                     queue_name(a), put, queue_name(b), trace_text(first, 6)));
    end else begin
      for (int n = first + 2; n < first + 10; n++)
        if (trace_queue[n] != c) begin
          fail($sformatf("turn ahead of a LEAVING entry: %s granted at cycle %0d, expected two turns of %s of quantum 4 (input.class@cycle:%s)",
                         trace_queue[n] < 0 ? "nothing" : queue_name(trace_queue[n]), trace_edge[n], queue_name(c), trace_text(first, 12)));
          break;
        end
      if (trace_queue[first + 10] != d)
        fail($sformatf("turn ahead of a LEAVING entry: %s sent at cycle %0d not granted at cycle %0d (input.class@cycle:%s)",
                       queue_name(d), put + 21, put + 10 * CELL_CYCLES, trace_text(first, 12)));
    end
    total_cells -= cells[c] - 1;
    cells[c] = 1;
    drain(600);

    // The only queue drains with its first grant and its empty message is handled on the edge that
    // ends p0 two cells later, which loads its third grant. The list is emptied on the edge that ends
    // p1, so that grant's accept only charges the credit, refilling it for quantum 3, and the queue is
    // neither parked nor kept. A message sent after it reaches an empty list, and the queue's next
    // turn lasts the credit left.
    a = queue_index(11, 7, 2);
    b = queue_index(11, 12, 6);
    for (int value = 3; value <= 5; value += 2) begin
      int left;
      write_quantum(a, value);
      left = value;
      for (int n = 0; n < 3; n++)
        left = left == 1 ? value : left - 1;
      trace_start(11);
      drain_late(a, 6, put);
      run_cycles(12);
      checked = latency_count;
      @(negedge clk);
      add_cells(11, 12, 6, 1);
      drain(100);
      if (latency_count != checked + 1)
        fail($sformatf("emptying in p1, quantum %0d: message for %s was not measured as one to an empty list", value, queue_name(b)));
      first = trace_find(a, 0);
      if (first < 0 || first + 3 >= trace_count || trace_edge[first] != put || trace_queue[first + 1] != a
          || trace_queue[first + 2] != a || trace_queue[first + 3] >= 0)
        fail($sformatf("emptying in p1, quantum %0d: expected grants of %s at cycles %0d, %0d and %0d and none after (input.class@cycle:%s)",
                       value, queue_name(a), put, put + CELL_CYCLES, put + 2 * CELL_CYCLES, trace_text(first, 6)));

      // a turn of the credit left, then one of b and a full turn
      trace_start(11);
      @(negedge clk);
      add_cells(11, 7, 2, 100000);
      while (!last_nonempty[a])
        @(negedge clk);
      add_cells(11, 12, 6, 100000);
      trace_wait(left + value + 8);
      first = trace_find(a, 0);
      count = 0;
      while (first >= 0 && first + count < trace_count && trace_queue[first + count] == a)
        count++;
      first = first + count;
      if (count != left || trace_queue[first] != b || trace_find(a, first) != first + 1 || trace_find(b, first + 1) != first + 1 + value)
        fail($sformatf("emptying in p1, quantum %0d: %s expected a turn of %0d cells, then %s and a turn of %0d (input.class@cycle:%s)",
                       value, queue_name(a), left, queue_name(b), value, trace_text(0, left + value + 3)));
      trim_queue(a);
      trim_queue(b);
      drain(600);
    end

    expect_counters_clear("small lists");
  endtask

  // accept pickers against their tiers
  int picker_output [PORTS][4];

  function automatic void picker_add(int epoch, int k, int class_id, int count);
    for (int m = 0; m < 4; m++)
      add_cells(picker_output[epoch + 4 * m][k], epoch + 4 * m, class_id, count);
  endfunction

  function automatic void picker_trim(int epoch, int k, int class_id);
    int q;
    for (int m = 0; m < 4; m++) begin
      q = queue_index(picker_output[epoch + 4 * m][k], epoch + 4 * m, class_id);
      if (cells[q] > 1) begin
        total_cells -= cells[q] - 1;
        cells[q] = 1;
      end
    end
  endfunction

  // until the model credit of class_id at the lowest output of every input reaches value
  task automatic wait_credit(input int epoch, input int class_id, input int value, input int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int m = 0; m < 4; m++)
        if (model_on[epoch + 4 * m] && model_credit[queue_index(picker_output[epoch + 4 * m][0], epoch + 4 * m, class_id)] != value)
          done = 1'b0;
    end while (!done && waited < limit);
  endtask

  task automatic test_picker();
    int offsets [4];
    int quanta [10];
    int input_port;
    int o;
    int q;
    int head;
    int class_id;
    int count;
    quanta = '{1, 2, 3, 5, 40, 64, 65, 70, 90, 1100};

    // Four inputs at a time, each on four outputs of its own. The second pass gives every
    // input four other outputs. A clk reset starts every epoch, so that the pickers' holds and
    // LFSRs and the arbiters' loss counts, which follow an output from one input to the next, are
    // known.
    for (int pass = 0; pass < 2; pass++)
    for (int epoch = 0; epoch < 4; epoch++) begin
      clk_reset_assert(0.37);
      run_cycles(4);
      clk_reset_release(0.53);
      wait_link_up();
      if (pass == 0)
        offsets = '{15, 8, 5, 2};
      else
        offsets = '{0, 1, 6, 11};
      for (int i = 0; i < PORTS; i++)
        for (int k = 0; k < 4; k++) begin
          picker_output[i][k] = (i + offsets[k]) % PORTS;
          for (int n = k; n > 0 && picker_output[i][n] < picker_output[i][n - 1]; n--) begin
            o = picker_output[i][n];
            picker_output[i][n] = picker_output[i][n - 1];
            picker_output[i][n - 1] = o;
          end
        end
      for (int m = 0; m < 4; m++) begin
        input_port = epoch + 4 * m;
        for (int k = 0; k < 4; k++) begin
          o = picker_output[input_port][k];
          for (int c = 1; c < 3; c++)
            write_quantum(queue_index(o, input_port, c), quanta[$urandom_range(9, 0)]);
          write_quantum(queue_index(o, input_port, 4), 65);
          if (k == 0)
            write_quantum(queue_index(o, input_port, 3), 70);
          write_quantum(queue_index(o, input_port, 7), k < 2 ? 1100 : 5 - k);
        end
      end
      for (int m = 0; m < 4; m++) begin
        input_port = epoch + 4 * m;
        for (int k = 0; k < 4; k++) begin
          o = picker_output[input_port][k];
          track_input[o] = input_port;
          track_mode[o] = OUTPUT_IDLE;
          track_size[o] = 0;
          track_wait[o] = 1'b0;
          track_free_at[o] = 0;
          for (int c = 0; c < CLASSES; c++) begin
            q = queue_index(o, input_port, c);
            model_credit[q] = credit_known[q] ? credit[q] : quantum[q];
          end
        end
        // the state that the clk reset leaves; the 1.7 picker's pointer after a reset is not
        // specified, so there every value starts as a candidate
        model_on[input_port] = 1'b1;
        model_count[input_port] = picker_1_7 ? PORTS : 1;
        for (int h = 0; h < model_count[input_port]; h++) begin
          model_held[input_port][h] = '0;
          model_newer[input_port][h] = '0;
          model_lfsr[input_port][h] = picker_1_7 ? 16'(h) : 16'(input_port + 1);
          model_granting[input_port][h] = '0;
          for (int o = 0; o < PORTS; o++) begin
            model_short[input_port][h][o] = 0;
            model_long[input_port][h][o] = 0;
          end
        end
      end

      // a long turn ends with no other grant, the pointer left below it
      @(negedge clk);
      picker_add(epoch, 3, 4, 1000000);
      picker_add(epoch, 0, 5, 12);
      run_cycles(340);
      picker_trim(epoch, 3, 4);
      run_cycles(100);

      // a long turn ends beside a queue that ends a turn every cell
      @(negedge clk);
      picker_add(epoch, 0, 4, 1000000);
      picker_add(epoch, 3, 5, 1000000);
      run_cycles(340);
      picker_trim(epoch, 0, 4);
      picker_trim(epoch, 3, 5);
      run_cycles(100);

      // Two long turns that start in one cell end in one cell, then three one-cell turns
      // meet the pointer they left. The start cell is only likely, the model covers either case.
      do
        @(negedge clk);
      while ((cycle + 2 - grant_phase + 8) % 4 != 0);
      picker_add(epoch, 1, 4, 1000000);
      picker_add(epoch, 2, 4, 1000000);
      run_cycles(340);
      picker_trim(epoch, 1, 4);
      picker_trim(epoch, 2, 4);
      run_cycles(100);
      @(negedge clk);
      for (int k = 0; k < 3; k++)
        picker_add(epoch, k, 6, 6);
      run_cycles(120);

      // short turns beside two held long ones
      @(negedge clk);
      picker_add(epoch, 0, 7, 1000000);
      picker_add(epoch, 1, 7, 1000000);
      run_cycles(40);
      @(negedge clk);
      picker_add(epoch, 2, 7, 1000000);
      run_cycles(200);
      @(negedge clk);
      picker_add(epoch, 3, 7, 1000000);
      run_cycles(200);
      for (int k = 0; k < 4; k++)
        picker_trim(epoch, k, 7);
      run_cycles(100);

      // a long turn that ends beside a held one, then a short one
      @(negedge clk);
      picker_add(epoch, 0, 3, 1000000);
      picker_add(epoch, 1, 7, 1000000);
      wait_credit(epoch, 3, 1, 600);
      wait_credit(epoch, 3, 68, 100);
      @(negedge clk);
      picker_add(epoch, 2, 7, 1000000);
      run_cycles(200);
      picker_trim(epoch, 0, 3);
      for (int k = 1; k < 3; k++)
        picker_trim(epoch, k, 7);
      run_cycles(100);

      // In the first pass a long turn beside two held long ones is refused until its long loss
      // count makes it starved, about 1,170 cell times, and then takes over the newer hold; the
      // output that lost the hold does the same later.
      if (pass == 0) begin
        for (int m = 0; m < 4; m++) begin
          input_port = epoch + 4 * m;
          for (int k = 0; k < 3; k++) begin
            q = queue_index(picker_output[input_port][k], input_port, 6);
            write_quantum(q, 4095);
            model_credit[q] = credit_known[q] ? credit[q] : quantum[q];
          end
        end
        @(negedge clk);
        picker_add(epoch, 0, 6, 1000000);
        picker_add(epoch, 1, 6, 1000000);
        run_cycles(40);
        @(negedge clk);
        picker_add(epoch, 2, 6, 1000000);
        run_cycles(12000);
        for (int k = 0; k < 3; k++)
          picker_trim(epoch, k, 6);
        run_cycles(100);
      end

      // random lists
      repeat (1600) begin
        @(negedge clk);
        for (int m = 0; m < 4; m++) begin
          input_port = epoch + 4 * m;
          if (!model_on[input_port] || $urandom_range(15, 0) != 0)
            continue;
          o = picker_output[input_port][$urandom_range(3, 0)];
          if (track_wait[o])
            continue;
          head = track_list[o][0];

          // a new list, with a few cells or backlogged
          if (track_mode[o] == OUTPUT_IDLE && cycle >= track_free_at[o]) begin
            class_id = $urandom_range(3, 0);
            case ($urandom_range(3, 0))
              0: count = $urandom_range(3, 1);
              1: count = $urandom_range(40, 4);
              default: count = 1000000;
            endcase
            track_wait[o] = 1'b1;
            add_cells(o, input_port, class_id, count);

          // a second queue behind a backlogged head, or the head runs dry
          end else if (track_mode[o] == OUTPUT_ACTIVE && track_size[o] == 1 && cells[head] >= 1000000
                       && model_credit[head] >= 4) begin
            track_wait[o] = 1'b1;
            if ($urandom_range(1, 0) == 0) begin
              class_id = (head % 8 + $urandom_range(3, 1)) % 4;
              add_cells(o, input_port, class_id, 1000000);
            end else begin
              count = $urandom_range(6, 1);
              total_cells -= cells[head] - count;
              cells[head] = count;
            end
          end
        end
      end

      for (int m = 0; m < 4; m++)
        model_on[epoch + 4 * m] = 1'b0;
      trim_cells(1);
      drain(3000);
      for (int n = 0; n < PORTS; n++)
        track_input[n] = -1;
    end
    $display("picker: %0d input cells checked against the tiers, %0d with more than two grants, %0d takeovers of a hold, %0d accepts of behind outputs",
             model_cells, model_contested, model_takeovers, model_behind_accepts);
    if (model_contested < 1000)
      fail($sformatf("only %0d cells offered an input more than two grants", model_contested));
    if (!picker_1_7 && model_takeovers < 32)
      fail($sformatf("only %0d takeovers of a hold by a starved output", model_takeovers));
    if (!picker_1_7 && model_behind_accepts < 100)
      fail($sformatf("only %0d accepts of outputs with behind set", model_behind_accepts));
    expect_counters_clear("picker");
  endtask

  // watchdog
  initial begin
    string name;
    int limit;
    limit = 400000;
    if ($value$plusargs("test=%s", name) && name == "workload")
      limit = 300000;
    #(limit * 1.0);
    fail($sformatf("watchdog expired at %0d ns", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_limit=%d", latency_bound));
    void'($urandom(seed));
    for (int q = 0; q < QUEUES; q++) begin
      cells[q] = 0;
      grant_count[q] = 0;
      window_grants[q] = 0;
    end
    for (int o = 0; o < PORTS; o++)
      track_input[o] = -1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "burst": test_burst();
      "ecc": test_ecc();
      "registers": test_registers();
      "reset_clk": test_reset_clk();
      "reset_reg": test_reset_reg();
      "reset_reg_rebuild": test_reset_reg_rebuild();
      "protocol": test_protocol();
      "small_lists": test_small_lists();
      "picker": test_picker();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_starvation();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d cycles, %0d grants, %0d errors", test_name, cycle, total_grants, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
