module output_arbiter #(
  parameter int OUTPUT_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  cell_phase,
  input  logic        msg_valid,
  input  logic [7:0]  msg_data,
  output logic        msg_pop,
  output logic [15:0] grant_onehot,
  output logic [3:0]  grant_input,
  output logic [2:0]  grant_class,
  output logic        grant_last,
  output logic        grant_first,
  output logic        grant_short,
  input  logic        accepted,
  output logic        init_done,
  input  logic        cfg_request,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_done,
  output logic [15:0] cfg_rdata,
  input  logic        scan_en
);

  // phases
  logic phase0;
  logic phase1;
  logic phase2;
  logic phase3;

  assign phase0 = cell_phase == 2'd0;
  assign phase1 = cell_phase == 2'd1;
  assign phase2 = cell_phase == 2'd2;
  assign phase3 = cell_phase == 2'd3;

  // queues parked after their turn, oldest at index 0
  localparam int PARK_DEPTH = 2;
  localparam int PARK_COUNT_WIDTH = $clog2(PARK_DEPTH + 1);

  // queue states
  logic [127:0] listed;
  logic [127:0] leaving;
  logic [127:0] apply_select;
  logic [127:0] remove_select;

  // list and head word
  logic        list_valid;
  logic [6:0]  head;
  logic [6:0]  tail;
  logic        first_pending;
  logic        word_valid;
  logic [6:0]  word_address;
  logic [6:0]  head_next;
  logic [11:0] head_credit;
  logic [11:0] head_quantum;

  // word of the queue behind the head
  logic        follower_valid;
  logic [6:0]  follower_address;
  logic [6:0]  follower_next;
  logic [11:0] follower_credit;
  logic [11:0] follower_quantum;
  logic        follower_fresh;
  logic        follower_spoiled;
  logic        follower_poison;

  // loop control
  logic        read_issued;
  logic        read_follower;
  logic        follower_read_late;
  logic        pass_candidate;
  logic        pass;
  logic        granted_cell;
  logic        grant_live;
  logic        removal_pending;
  logic        write_back;

  // parking
  logic [6:0]                  parked_queue [PARK_DEPTH];
  logic [PARK_DEPTH-1:0]       parked_valid;
  logic [PARK_DEPTH-1:0]       parked_match;
  logic [PARK_DEPTH-1:0]       parked_keep;
  logic [6:0]                  next_queue [PARK_DEPTH];
  logic [PARK_DEPTH-1:0]       next_valid;
  logic [PARK_COUNT_WIDTH-1:0] kept_count;
  logic                        oldest_valid;
  logic                        msg_parked;
  logic                        parked_take;
  logic                        rejoin_now;
  logic                        early_rejoin;
  logic                        park_now;
  logic                        park_leave;
  logic [PARK_COUNT_WIDTH-1:0] parked_count;
  logic                        unpark_now;

  // rebuild and initialization
  logic        rebuild_active;
  logic [7:0]  rebuild_count;
  logic        rebuild_found;
  logic [6:0]  init_count;

  // register access
  logic        cfg_served;
  logic        cfg_read_wait;
  logic [10:0] diagnostic_mask;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] protocol_count;
  logic        event_follower;
  logic        last_error_link;
  logic [6:0]  last_error_index;

  // error events
  logic        link_single_event;
  logic        link_double_event;
  logic        credit_single_event;
  logic        credit_double_event;
  logic        protocol_event;

  // sram ports
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // message decode
  logic       msg_nonempty;
  logic [6:0] msg_queue;
  logic [6:0] lookup_index;
  logic       lookup_listed;
  logic       lookup_leaving;
  logic       head_listed;
  logic       head_leaving;
  logic       follower_listed;
  logic [7:0] listed_count;
  logic       emptying;

  assign msg_nonempty = msg_data[7];
  assign msg_queue = msg_data[6:0];

  // the rebuild scan borrows the message lookup, since the staging fifo is stopped meanwhile
  assign lookup_index = rebuild_active ? rebuild_count[6:0] : msg_queue;
  assign lookup_listed = listed[lookup_index];
  assign lookup_leaving = leaving[lookup_index];
  assign head_listed = listed[head];

  // every queue in the list is LISTED or LEAVING, so one lookup serves the head
  assign head_leaving = !head_listed;
  assign follower_listed = listed[head_next];

  assign oldest_valid = parked_valid[0];

  always_comb begin
    for (int k = 0; k < PARK_DEPTH; k++) begin
      parked_match[k] = parked_valid[k] && parked_queue[k] == msg_queue;
    end
  end

  assign msg_parked = |parked_match;

  always_comb begin
    parked_count = '0;
    for (int k = 0; k < PARK_DEPTH; k++) begin
      parked_count = parked_count + PARK_COUNT_WIDTH'(parked_valid[k]);
    end
  end

  // parked queues are LISTED outside the list, so equal counts mean no LISTED queue in it
  assign emptying = list_valid && !rebuild_active && listed_count == 8'(parked_count);
  assign unpark_now = emptying && oldest_valid;

  // register access decode
  logic        cfg_start;
  logic        cfg_quantum_write;
  logic        cfg_quantum_read;
  logic        cfg_status_access;
  logic [11:0] cfg_quantum;
  logic        cfg_word_hit;

  assign cfg_start = cfg_request && !cfg_served && !cfg_read_wait && init_done && !rebuild_active;
  assign cfg_quantum_write = cfg_start && cfg_write && !cfg_address[7] && phase2;
  assign cfg_quantum_read = cfg_start && !cfg_write && !cfg_address[7] && !phase3 && !follower_read_late;
  assign cfg_status_access = cfg_start && cfg_address[7];
  assign cfg_quantum = (cfg_wdata[11:0] == 12'd0) ? 12'd1 : cfg_wdata[11:0];
  assign cfg_word_hit = cfg_quantum_write && word_valid && cfg_address[6:0] == word_address;

  // message rules
  logic msg_protocol_error;
  logic needs_append;
  logic append_slot;
  logic hold_for_removal;
  logic hold_for_rejoin;
  logic hold_for_pass;
  logic msg_apply;
  logic append_now;

  assign msg_protocol_error = msg_nonempty ? lookup_listed : !lookup_listed;
  assign needs_append = msg_nonempty && !lookup_listed && !lookup_leaving;
  assign append_slot = phase1 || (phase2 && !cfg_quantum_write);

  // a head that may be removed or parked at this p2 edge keeps its message waiting one cycle
  assign hold_for_removal = phase2 && msg_queue == head && (removal_pending || (grant_live && grant_last));

  // so does the oldest parked queue while it may leave the parking on this edge
  assign hold_for_rejoin = oldest_valid && msg_queue == parked_queue[0] && (rejoin_now || (phase2 && head == tail && (removal_pending || (grant_live && grant_last))));

  // a head that may be passed on this p0 edge keeps its message waiting one cycle as well
  assign hold_for_pass = msg_queue == head && pass_candidate;

  assign msg_pop = msg_valid && init_done && !rebuild_active && !emptying && !hold_for_removal && !hold_for_rejoin && !hold_for_pass && (!needs_append || append_slot);
  assign msg_apply = msg_pop && !msg_protocol_error;
  assign append_now = msg_pop && needs_append;

  // an empty message takes a parked queue straight to IDLE
  assign parked_take = msg_apply && !msg_nonempty && msg_parked;

  // head word check
  logic [6:0]  link_corrected;
  logic        link_single;
  logic        link_double;
  logic [23:0] credit_corrected;
  logic        credit_single;
  logic        credit_double;
  logic        head_kept;
  logic        word_present;
  logic        link_fault;
  logic        follower_held;
  logic        follower_clean;
  logic        use_follower;
  logic        sram_select;
  logic [11:0] register_credit;
  logic        credit_one;
  logic        credit_short;
  logic        loop_active;
  logic        head_grant;
  logic        grant_valid;
  logic        removal_check;
  logic        rebuild_start;
  logic        word_load;

  secded_decode #(
    .DATA_WIDTH  (7),
    .CHECK_WIDTH (4)
  ) u_link_decode (
    .data         (read_data[6:0]),
    .check        (read_data[11:7]),
    .corrected    (link_corrected),
    .single_error (link_single),
    .double_error (link_double)
  );

  secded_decode #(
    .DATA_WIDTH  (24),
    .CHECK_WIDTH (5)
  ) u_credit_decode (
    .data         (read_data[35:12]),
    .check        (read_data[41:36]),
    .corrected    (credit_corrected),
    .single_error (credit_single),
    .double_error (credit_double)
  );

  assign head_kept = word_valid && word_address == head;
  assign word_present = read_issued || head_kept;
  assign link_fault = read_issued && link_double;
  assign follower_held = follower_valid && follower_address == head_next;
  assign follower_clean = !link_double && !credit_double;

  // A leaving head grants from the follower word. Both selects come from flops, so the decoded
  // SRAM data still meet a single mux before the grant registers.
  assign use_follower = head_leaving;
  assign sram_select = use_follower ? read_follower : read_issued;
  assign register_credit = use_follower ? follower_credit : head_credit;
  assign credit_one = sram_select ? (credit_double || credit_corrected[11:0] == 12'd1) : register_credit == 12'd1;
  assign credit_short = sram_select ? (credit_double || credit_corrected[11:0] <= 12'd64) : register_credit <= 12'd64;

  assign loop_active = phase0 && list_valid && !rebuild_active && word_present;
  assign pass_candidate = phase0 && list_valid && !rebuild_active && head_kept && head_leaving && head != tail && follower_listed && (read_follower || follower_held)
                          && !(rejoin_now && tail == head_next && diagnostic_mask[10:6] != 5'd0);
  assign pass = pass_candidate && (!read_follower || follower_clean);
  assign head_grant = loop_active && head_listed && !link_fault;
  assign grant_valid = head_grant || pass;
  assign removal_check = loop_active && head_leaving && !link_fault && !pass;
  assign rebuild_start = loop_active && link_fault;
  assign word_load = loop_active && read_issued && !link_fault;

  // p2 list update
  logic       list_update;
  logic       accepted_last;
  logic       remove_now;
  logic       append_to_head;
  logic       turn_end_alone;
  logic       remove_alone;
  logic [6:0] effective_next;

  assign list_update = phase2 && list_valid;
  assign accepted_last = grant_live && accepted && grant_last;
  assign remove_now = list_update && head_leaving && (removal_pending || accepted_last);
  assign append_to_head = append_now && tail == head;
  assign turn_end_alone = list_update && head_listed && accepted_last && head == tail && !append_now;
  assign remove_alone = remove_now && head == tail && !append_now;
  assign effective_next = append_to_head ? msg_queue : head_next;

  // a head whose turn ends is parked instead of linked at the tail
  assign park_now = list_update && head_listed && accepted_last && (head != tail || append_now || oldest_valid);

  // the oldest parked queue joins at the tail when the parking is full, or becomes head where the list would keep or lose its only queue
  assign rejoin_now = phase0 && parked_valid[PARK_DEPTH-1] && !emptying;
  assign early_rejoin = (turn_end_alone || remove_alone) && oldest_valid;
  assign park_leave = rejoin_now || early_rejoin || unpark_now;

  // rebuild scan
  logic rebuild_scan;
  logic rebuild_hit;
  logic rebuild_end;

  assign rebuild_scan = rebuild_active && !rebuild_count[7];
  assign rebuild_hit = rebuild_scan && (lookup_listed || lookup_leaving);
  assign rebuild_end = rebuild_active && rebuild_count[7];

  // write port schedule
  logic        init_write;
  logic        rebuild_write;
  logic        rejoin_write;
  logic        append_write;
  logic        credit_write;
  logic        link_write;
  logic [6:0]  link_value;
  logic [23:0] credit_value;
  logic [4:0]  link_check;
  logic [5:0]  credit_check;

  assign init_write = !init_done && !reset;
  assign rebuild_write = rebuild_found && (rebuild_hit || rebuild_end);
  assign rejoin_write = rejoin_now;
  assign append_write = append_now && list_valid;
  assign credit_write = init_write || cfg_quantum_write || (phase3 && write_back);
  assign link_write = init_write || rebuild_write || rejoin_write || append_write;

  always_comb begin
    if (init_write) begin
      write_address = init_count;
    end else if (rebuild_active) begin
      write_address = tail;
    end else if (rejoin_write || append_write) begin
      write_address = tail;
    end else if (cfg_quantum_write) begin
      write_address = cfg_address[6:0];
    end else begin
      write_address = word_address;
    end
  end

  always_comb begin
    if (init_write || rebuild_end) begin
      link_value = 7'd0;
    end else if (rebuild_active) begin
      link_value = rebuild_count[6:0];
    end else if (rejoin_write) begin
      link_value = parked_queue[0];
    end else begin
      link_value = msg_queue;
    end
  end

  always_comb begin
    if (init_write) begin
      credit_value = {12'd1, 12'd1};
    end else if (cfg_quantum_write) begin
      credit_value = {cfg_quantum, cfg_quantum};
    end else begin
      credit_value = {head_quantum, head_credit};
    end
  end

  secded_encode #(
    .DATA_WIDTH  (7),
    .CHECK_WIDTH (4)
  ) u_link_encode (
    .data  (link_value),
    .check (link_check)
  );

  secded_encode #(
    .DATA_WIDTH  (24),
    .CHECK_WIDTH (5)
  ) u_credit_encode (
    .data  (credit_value),
    .check (credit_check)
  );

  assign write_enable = link_write || credit_write;
  assign write_data[6:0] = link_value;
  assign write_data[11:7] = link_check ^ (init_write ? 5'd0 : diagnostic_mask[10:6]);
  assign write_data[35:12] = credit_value;
  assign write_data[41:36] = credit_check ^ (cfg_quantum_write ? diagnostic_mask[5:0] : 6'd0);
  assign write_data[63:42] = '0;
  assign write_mask = {{22{init_write}}, {30{credit_write}}, {12{link_write}}};

  // read port
  logic       loop_turn;
  logic [6:0] target_head;
  logic       target_kept;
  logic       head_transfer;
  logic [6:0] target_next;
  logic       loop_read;
  logic       follower_read_early;
  logic       follower_read;
  logic [6:0] follower_fill;

  // the head for the next cell, which is the oldest parked queue when the list is emptied on this edge
  assign loop_turn = phase3 && list_valid && !rebuild_active && (!emptying || unpark_now);
  assign target_head = unpark_now ? parked_queue[0] : head;
  assign target_kept = word_valid && word_address == target_head;
  assign head_transfer = loop_turn && !target_kept && follower_valid && follower_address == target_head;
  assign target_next = target_kept ? head_next : follower_next;

  // the follower is read on the p3 edge when the head word is held, and otherwise on the p1 edge
  assign loop_read = loop_turn && !target_kept && !head_transfer;
  assign follower_read_early = loop_turn && (target_kept || head_transfer) && !unpark_now && head != tail
                               && !(follower_valid && follower_address == target_next);
  assign follower_read_late = phase1 && list_valid && !rebuild_active && !emptying && head_kept && head != tail && !follower_held;
  assign follower_read = follower_read_early || follower_read_late;
  assign follower_fill = phase3 ? target_next : head_next;

  assign read_enable = loop_read || follower_read || cfg_quantum_read;
  assign read_address = loop_read ? target_head : (follower_read ? follower_fill : cfg_address[6:0]);

  sram_2p_128x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // queue state update
  always_comb begin
    apply_select = '0;
    remove_select = '0;
    apply_select[msg_queue] = msg_apply;
    remove_select[head] = remove_now || pass;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      listed <= '0;
      leaving <= '0;
    end else begin
      listed <= (listed & ~apply_select) | (apply_select & {128{msg_nonempty}});
      leaving <= (leaving & ~apply_select & ~remove_select & ~{128{emptying}}) | (apply_select & {128{!msg_nonempty && !msg_parked}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      listed_count <= 8'd0;
    end else if (msg_apply) begin
      listed_count <= msg_nonempty ? listed_count + 8'd1 : listed_count - 8'd1;
    end
  end

  // list registers
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
      head <= 7'd0;
      tail <= 7'd0;
    end else if (rebuild_start) begin
      list_valid <= 1'b0;
    end else if (rebuild_active) begin
      if (rebuild_hit && !rebuild_found) begin
        head <= rebuild_count[6:0];
      end
      if (rebuild_hit) begin
        tail <= rebuild_count[6:0];
      end
      if (rebuild_end) begin
        list_valid <= rebuild_found;
      end
    end else if (unpark_now) begin
      head <= parked_queue[0];
      tail <= parked_queue[0];
    end else if (emptying) begin
      list_valid <= 1'b0;
    end else if (append_now && !list_valid) begin
      list_valid <= 1'b1;
      head <= msg_queue;
      tail <= msg_queue;
    end else if (early_rejoin) begin
      head <= parked_queue[0];
      tail <= parked_queue[0];
    end else begin
      if (remove_alone) begin
        list_valid <= 1'b0;
      end
      if (remove_now || park_now || pass) begin
        head <= effective_next;
      end
      if (append_now) begin
        tail <= msg_queue;
      end else if (rejoin_now) begin
        tail <= parked_queue[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
    end else if (append_now && !list_valid && !rebuild_active) begin
      first_pending <= 1'b1;
    end else if (rebuild_start || emptying || remove_now || park_now || pass || (phase2 && grant_live && accepted)) begin
      first_pending <= 1'b0;
    end
  end

  // parking order, after a leave and an empty message, with the parked head last
  always_comb begin
    for (int k = 0; k < PARK_DEPTH; k++) begin
      parked_keep[k] = parked_valid[k] && !(parked_take && parked_match[k]);
    end
    parked_keep[0] = parked_keep[0] && !park_leave;
  end

  always_comb begin
    kept_count = '0;
    for (int k = 0; k < PARK_DEPTH; k++) begin
      next_queue[k] = parked_queue[k];
      next_valid[k] = 1'b0;
    end
    for (int k = 0; k < PARK_DEPTH; k++) begin
      for (int j = 0; j <= k; j++) begin
        if (parked_keep[k] && kept_count == PARK_COUNT_WIDTH'(j)) begin
          next_queue[j] = parked_queue[k];
          next_valid[j] = 1'b1;
        end
      end
      kept_count = kept_count + PARK_COUNT_WIDTH'(parked_keep[k]);
    end
    for (int j = 0; j < PARK_DEPTH; j++) begin
      if (park_now && kept_count == PARK_COUNT_WIDTH'(j)) begin
        next_queue[j] = head;
        next_valid[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked_valid <= '0;
      for (int k = 0; k < PARK_DEPTH; k++) begin
        parked_queue[k] <= 7'd0;
      end
    end else if (rebuild_start) begin
      parked_valid <= '0;
    end else begin
      parked_valid <= next_valid;
      for (int k = 0; k < PARK_DEPTH; k++) begin
        parked_queue[k] <= next_queue[k];
      end
    end
  end

  // head word registers, kept current by every write to their address
  logic       head_from_sram;
  logic       head_from_follower;
  logic       link_hit;

  assign head_from_sram = word_load || (pass && read_follower);
  assign head_from_follower = head_transfer || (pass && !read_follower);

  // the address compares come from flops, and the late pass and load only pick among them
  logic link_to_word;
  logic link_to_head;
  logic link_to_follower;
  logic link_to_target;

  assign link_to_word = word_valid && write_address == word_address;
  assign link_to_head = write_address == head;
  assign link_to_follower = write_address == head_next;
  assign link_to_target = write_address == target_head;

  always_comb begin
    if (pass) begin
      link_hit = link_to_follower;
    end else if (word_load) begin
      link_hit = link_to_head;
    end else if (head_transfer) begin
      link_hit = link_to_target;
    end else begin
      link_hit = link_to_word;
    end
    link_hit = link_hit && link_write && !rebuild_active;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (rebuild_start || !init_done) begin
      word_valid <= 1'b0;
    end else if (word_load || pass || head_transfer) begin
      word_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_active && read_issued) begin
      word_address <= head;
    end else if (pass) begin
      word_address <= head_next;
    end else if (head_transfer) begin
      word_address <= target_head;
    end
  end

  // reset, since a leaving head's grant fields come from head_next before any read
  always_ff @(posedge clk) begin
    if (reset) begin
      head_next <= 7'd0;
    end else if (link_hit) begin
      head_next <= link_value;
    end else if (head_from_sram) begin
      head_next <= link_corrected;
    end else if (head_from_follower) begin
      head_next <= follower_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_sram) begin
      head_credit <= credit_double ? 12'd1 : credit_corrected[11:0];
      head_quantum <= credit_double ? 12'd1 : credit_corrected[23:12];
    end else if (head_from_follower) begin
      head_credit <= follower_credit;
      head_quantum <= follower_quantum;
    end else if (cfg_word_hit) begin
      head_credit <= cfg_quantum;
      head_quantum <= cfg_quantum;
    end else if (phase2 && granted_cell && accepted) begin
      head_credit <= grant_last ? head_quantum : head_credit - 12'd1;
    end
  end

  // follower word registers, filled the cycle after their read
  // A link write that meets the read on its edge is kept over the old word that the SRAM returns.
  // A write that carries diagnostic check bits drops the word instead, so that the error is read.
  logic [6:0] follower_write_address;
  logic       follower_link_hit;
  logic       follower_credit_hit;

  assign follower_write_address = follower_read ? follower_fill : follower_address;
  assign follower_link_hit = link_write && !rebuild_active && write_address == follower_write_address;
  assign follower_credit_hit = credit_write && !init_write && write_address == follower_write_address;
  assign follower_poison = (follower_link_hit && !init_write && diagnostic_mask[10:6] != 5'd0)
                           || (follower_credit_hit && cfg_quantum_write && diagnostic_mask[5:0] != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      follower_valid <= 1'b0;
    end else if (!init_done || rebuild_start || emptying || pass || head_transfer || follower_read || follower_poison) begin
      follower_valid <= 1'b0;
    end else if (read_follower) begin
      follower_valid <= follower_clean && !follower_spoiled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follower_fresh <= 1'b0;
      follower_spoiled <= 1'b0;
    end else if (follower_read) begin
      follower_fresh <= follower_link_hit;
      follower_spoiled <= follower_poison;
    end else if (read_follower) begin
      follower_fresh <= 1'b0;
      follower_spoiled <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (follower_read) begin
      follower_address <= follower_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (follower_link_hit) begin
      follower_next <= link_value;
    end else if (read_follower && !follower_fresh) begin
      follower_next <= link_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (follower_credit_hit) begin
      follower_credit <= credit_value[11:0];
      follower_quantum <= credit_value[23:12];
    end else if (read_follower) begin
      follower_credit <= credit_corrected[11:0];
      follower_quantum <= credit_corrected[23:12];
    end
  end

  // loop flags
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_follower <= 1'b0;
      granted_cell <= 1'b0;
      grant_live <= 1'b0;
      removal_pending <= 1'b0;
      write_back <= 1'b0;
    end else begin
      read_issued <= loop_read;
      read_follower <= follower_read;
      if (phase0) begin
        granted_cell <= grant_valid;
        grant_live <= grant_valid;
        removal_pending <= removal_check;
        write_back <= loop_active && !link_fault;
      end else begin
        if (phase2) begin
          granted_cell <= 1'b0;
        end
        if (phase2 || emptying) begin
          grant_live <= 1'b0;
          removal_pending <= 1'b0;
        end
        if (phase3) begin
          write_back <= 1'b0;
        end
      end
    end
  end

  // grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_onehot <= 16'd0;
      grant_input <= 4'd0;
      grant_class <= 3'd0;
      grant_last <= 1'b0;
      grant_first <= 1'b0;
      grant_short <= 1'b0;
    end else if (phase0) begin
      grant_onehot <= ({16{head_grant}} & (16'd1 << head[6:3])) | ({16{pass}} & (16'd1 << head_next[6:3]));
      grant_input <= use_follower ? head_next[6:3] : head[6:3];
      grant_class <= use_follower ? head_next[2:0] : head[2:0];
      grant_last <= credit_one;
      grant_first <= first_pending && !use_follower;
      grant_short <= credit_short;
    end
  end

  // initialization and rebuild
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
      init_done <= init_count == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_active <= 1'b0;
      rebuild_count <= 8'd0;
      rebuild_found <= 1'b0;
    end else if (rebuild_start) begin
      rebuild_active <= 1'b1;
      rebuild_count <= 8'd0;
      rebuild_found <= 1'b0;
    end else if (rebuild_active) begin
      rebuild_count <= rebuild_count + 8'd1;
      rebuild_found <= rebuild_found || rebuild_hit;
      rebuild_active <= !rebuild_end;
    end
  end

  // error events
  // a follower word counts only its corrected errors, since one that cannot be used is read again as the head
  logic head_checked;
  logic follower_checked;

  assign head_checked = loop_active && read_issued;
  assign follower_checked = read_follower && follower_clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_single_event <= 1'b0;
      link_double_event <= 1'b0;
      credit_single_event <= 1'b0;
      credit_double_event <= 1'b0;
      protocol_event <= 1'b0;
      event_follower <= 1'b0;
    end else begin
      link_single_event <= (head_checked || follower_checked) && link_single;
      link_double_event <= head_checked && link_double;
      credit_single_event <= (head_checked || follower_checked) && credit_single;
      credit_double_event <= head_checked && credit_double;
      protocol_event <= msg_pop && msg_protocol_error;
      event_follower <= follower_checked;
    end
  end

  // status counters
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  assign corrected_sum = {1'b0, corrected_count} + 17'(link_single_event) + 17'(credit_single_event);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(link_double_event) + 17'(credit_double_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      protocol_count <= 16'd0;
      last_error_link <= 1'b0;
      last_error_index <= 7'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
      if (protocol_event && protocol_count != 16'hffff) begin
        protocol_count <= protocol_count + 16'd1;
      end
      if (link_single_event || link_double_event) begin
        last_error_link <= 1'b1;
        last_error_index <= event_follower ? follower_address : word_address;
      end else if (credit_single_event || credit_double_event) begin
        last_error_link <= 1'b0;
        last_error_index <= event_follower ? follower_address : word_address;
      end
    end
  end

  // diagnostic mask, each part cleared once used
  always_ff @(posedge clk) begin
    if (reset) begin
      diagnostic_mask <= 11'd0;
    end else if (cfg_status_access && cfg_write && cfg_address[2:0] == 3'd3) begin
      diagnostic_mask <= cfg_wdata[10:0];
    end else begin
      if (cfg_quantum_write) begin
        diagnostic_mask[5:0] <= 6'd0;
      end
      if (link_write && !init_write) begin
        diagnostic_mask[10:6] <= 5'd0;
      end
    end
  end

  // register access handshake
  logic [15:0] status_value;

  always_comb begin
    case (cfg_address[2:0])
      3'd0: status_value = corrected_count;
      3'd1: status_value = uncorrectable_count;
      3'd2: status_value = {8'd0, last_error_link, last_error_index};
      3'd3: status_value = {5'd0, diagnostic_mask};
      3'd4: status_value = protocol_count;
      default: status_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_served <= 1'b0;
      cfg_read_wait <= 1'b0;
      cfg_done <= 1'b0;
      cfg_rdata <= 16'd0;
    end else begin
      cfg_read_wait <= cfg_quantum_read;
      cfg_done <= cfg_quantum_write || cfg_read_wait || cfg_status_access;
      cfg_served <= cfg_request && (cfg_served || cfg_quantum_write || cfg_read_wait || cfg_status_access);
      if (cfg_read_wait) begin
        cfg_rdata <= {4'd0, credit_double ? 12'd1 : credit_corrected[23:12]};
      end else if (cfg_status_access) begin
        cfg_rdata <= status_value;
      end else if (cfg_quantum_write) begin
        cfg_rdata <= 16'd0;
      end
    end
  end

endmodule
