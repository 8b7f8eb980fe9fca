// Calendar and release engine

module ccp_calendar #(
  parameter int RELEASE_QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,

  input  logic        adm_valid,
  input  logic [9:0]  adm_flow,
  output logic [19:0] held_rate,

  input  logic        ns_valid,
  input  logic [9:0]  ns_flow,
  input  logic [19:0] ns_rate,
  input  logic        ns_first,
  input  logic [23:0] ns_gap,

  input  logic [3:0]  cfg_slot_shift,
  input  logic        cfg_slot_shift_load,
  input  logic [3:0]  cfg_scrub_shift,

  output logic        cal_room,
  output logic        cal_empty,
  output logic [31:0] now,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  output logic        ev_desc,
  output logic        ev_merge,
  output logic        ev_drop
);

  localparam int ENTRIES = 21;
  localparam int EW = $clog2(ENTRIES);
  localparam int QW = $clog2(RELEASE_QUEUE_DEPTH);
  localparam logic [3:0] SLOT_SHIFT_RESET = 4'd4;
  localparam logic [10:0] LAG_MAX = 11'h7ff;

  typedef struct packed {
    logic [19:0] rate;
    logic [25:0] next_send;
    logic [9:0]  link;
    logic        deferred;
    logic [6:0]  pending;
  } flow_word_t;

  typedef struct packed {
    logic [9:0] head;
    logic [9:0] tail;
    logic       busy;
  } slot_word_t;

  typedef enum logic [1:0] {
    SLOT_WAIT,
    SLOT_WALK,
    SLOT_DONE
  } slot_state_t;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_LOAD,
    SCRUB_WRITE
  } scrub_state_t;

  // Time and slot width
  logic [25:0] time_next;
  logic [3:0]  slot_shift;
  logic [25:0] slot_mask;
  logic        slot_tick;
  logic [25:0] now_offset;
  logic [25:0] now_start;
  logic [25:0] next_offset;
  logic [25:0] next_start;
  logic [25:0] now_plus_slot;

  // Frame pipeline
  logic [11:0]   frame_valid;
  logic [EW-1:0] frame_entry [12];
  logic [9:0]    frame_flow;
  logic          read_go;
  logic          load_go;
  logic          rate_go;
  logic          fetch_go;
  logic          base_go;
  logic          ns_go;
  logic          place_go;

  // Set B and set C banks
  logic [3:0]  b_ce;
  logic [3:0]  b_we;
  logic [7:0]  b_addr  [4];
  logic [63:0] b_wdata [4];
  logic [63:0] b_rdata [4];
  logic [3:0]  c_ce;
  logic [3:0]  c_we;
  logic [7:0]  c_addr  [4];
  logic [31:0] c_wdata [4];
  logic [31:0] c_rdata [4];

  // Updates to held flow words
  logic        update_ns;
  logic [9:0]  update_ns_flow;
  logic        update_ns_drop;
  logic [25:0] update_ns_time;
  logic [6:0]  update_ns_pending;
  logic        update_place;
  logic [9:0]  update_place_flow;
  logic        update_place_deferred;
  logic        update_rein;
  logic [9:0]  update_rein_flow;
  logic        update_rein_deferred;
  logic        update_link;
  logic [9:0]  update_link_flow;
  logic [9:0]  update_link_head;
  logic        update_scrub;
  logic [9:0]  update_scrub_flow;

  // Entry table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_loaded;
  logic [ENTRIES-1:0] entry_post;
  logic [ENTRIES-1:0] entry_insert;
  logic [ENTRIES-1:0] entry_placed;
  logic [ENTRIES-1:0] entry_issued;
  logic [ENTRIES-1:0] entry_slotted;
  logic [ENTRIES-1:0] entry_at_ptr;
  logic [9:0]         entry_flow   [ENTRIES];
  flow_word_t         entry_word   [ENTRIES];
  logic [9:0]         entry_target [ENTRIES];
  logic [EW:0]        entry_free;
  logic [EW-1:0]      alloc_low;
  logic [EW-1:0]      rein_next;
  logic [EW-1:0]      rein_entry;
  logic [ENTRIES-1:0] entry_retire;

  // Completion load
  logic [ENTRIES-1:0] load_hit;
  flow_word_t         load_snoop;
  flow_word_t         load_word;

  // Next-send stage
  logic [9:0]  base_flow;
  logic [25:0] base_room;
  logic [25:0] base_offset;
  logic [25:0] base_time;
  logic [6:0]  base_pending;
  logic        base_linked;
  logic        ns_insert;
  logic        ns_drop;
  logic [25:0] ns_time;
  logic [25:0] place_offset;
  logic        place_insert;
  logic [9:0]  place_target;
  logic        place_deferred;

  // Slot insertion

  // Read the slot word in phase 0 and write the new head in phase 1, one insertion a frame, so that every
  // insertion read comes after the write of the one before.
  logic          slot_read_valid;
  logic [EW-1:0] slot_read_entry;
  logic [9:0]    slot_read_slot;
  logic [9:0]    slot_read_flow;
  logic [EW-1:0] slot_read_next;
  logic          slot_read_take;
  logic          slot_write_valid;
  logic [EW-1:0] slot_write_entry;
  logic [9:0]    slot_write_slot;
  logic [9:0]    slot_write_flow;
  slot_word_t    slot_old;
  slot_word_t    slot_new;

  // Flow word write-back

  // Every held word of a flow is the same, so write-backs of one flow may go in any order and each writes
  // the newest word. An insertion may write back only once its link is known.
  logic          writeback_valid;
  logic [EW-1:0] writeback_entry;
  logic [9:0]    writeback_flow;
  logic [EW-1:0] writeback_next;
  logic          writeback_go;
  flow_word_t    writeback_word;

  // Linked flags

  // A release clears the flag only. The next insertion writes pending 1, so the stored count of an unlinked
  // flow is never read.
  logic [1023:0] linked;
  logic [10:0]   linked_count;

  // Release pointer and read-ahead
  logic [9:0]   slot_ptr;
  logic [10:0]  lag;
  logic [9:0]   place_now;
  logic [10:0]  place_limit;
  logic         place_over;
  logic         place_on_time;
  logic         advance;
  logic         jump;
  logic [3:0]   ahead_valid;
  logic [3:0]   ahead_load;
  slot_word_t   ahead_word [4];
  logic [9:0]   ahead_slot [4];
  slot_word_t   current;
  logic         current_valid;
  logic         next_valid;
  logic         insert_at_ptr;
  slot_state_t  walk_state;
  logic [9:0]   walk_tail;
  logic         walk_clear;

  // Chain walk
  logic        retry_valid;
  logic [9:0]  retry_flow;
  logic        retry_tail;
  logic        walk_chain;
  logic        walk_start;
  logic        walk_req;
  logic [9:0]  walk_flow;
  logic        walk_is_tail;
  logic        walk_hold;
  logic        walk_issue;
  logic        w1_valid;
  logic [9:0]  w1_flow;
  logic        w1_tail;
  logic        w2_valid;
  logic [9:0]  w2_flow;
  flow_word_t  w2_word;
  logic        w2_reinsert;
  logic        w2_release;
  logic        w3_valid;
  logic        w3_reinsert;
  logic [9:0]  w3_flow;
  flow_word_t  w3_word;
  logic [10:0] w3_slots;
  logic        reinsert_go;
  logic [9:0]  reinsert_target;
  logic        reinsert_deferred;
  logic        credit_ok;

  // Walk and scrub loader
  logic [9:0]         shared_flow;
  logic [ENTRIES-1:0] shared_hit;
  flow_word_t         shared_snoop;
  flow_word_t         shared_word;

  // Scrub
  scrub_state_t scrub_state;
  logic [9:0]   scrub_flow;
  flow_word_t   scrub_word;
  logic         scrub_pending;
  logic [3:0]   scrub_wait;
  logic         scrub_urgent;
  logic         scrub_stale;
  logic         scrub_read_req;
  logic         scrub_write_req;
  logic         scrub_go;

  // Release queue
  logic [63:0]   queue_data [RELEASE_QUEUE_DEPTH];
  logic [QW-1:0] queue_write;
  logic [QW-1:0] queue_read;
  logic [QW:0]   queue_count;
  logic          queue_push;
  logic          queue_pop;

  // Output stage
  logic          spare_valid;
  logic [63:0]   spare_data;
  logic          desc_load;

  // Bank arbitration
  logic [3:0]  b_completion;
  logic [3:0]  b_walk;
  logic [3:0]  b_writeback;
  logic [3:0]  b_scrub;
  logic [3:0]  c_insert_read;
  logic [3:0]  c_insert_write;
  logic [3:0]  c_clear;
  logic [3:0]  c_ahead;
  logic [3:0]  ahead_req;
  logic        clear_need;
  logic        clear_grant;
  logic [1:0]  scrub_bank;
  logic [1:0]  writeback_bank;
  logic        scrub_free;
  logic        writeback_free;
  logic        scrub_write_own;
  logic        scrub_read_own;
  logic        writeback_own;
  logic [63:0] scrub_data;

  // Apply the updates of this edge
  function automatic flow_word_t updated(input flow_word_t word, input logic [9:0] flow);
    flow_word_t result;
    result = word;
    if (update_scrub && flow == update_scrub_flow) result.next_send = now[25:0];
    if (update_ns && flow == update_ns_flow) begin
      result.rate = ns_rate;
      if (!update_ns_drop) begin
        result.next_send = update_ns_time;
        result.pending = update_ns_pending;
      end
    end
    if (update_place && flow == update_place_flow) result.deferred = update_place_deferred;
    if (update_rein && flow == update_rein_flow) result.deferred = update_rein_deferred;
    if (update_link && flow == update_link_flow) result.link = update_link_head;
    return result;
  endfunction

  // Compare 26-bit times
  function automatic logic is_before(input logic [25:0] a, input logic [25:0] b);
    return (a - b) >= 26'h2000000;
  endfunction

  // Count whole slots, saturated
  function automatic logic [10:0] slot_distance(input logic [25:0] offset, input logic [3:0] shift);
    logic [25:0] slots;
    slots = offset >> shift;
    return (|slots[25:11]) ? LAG_MAX : slots[10:0];
  endfunction

  // Give slot P + clamp(ahead + lag, 1, 1023). P + lag and 1023 - lag are registered a cycle before.
  function automatic logic [9:0] place_slot(input logic [10:0] ahead, input logic [9:0] now_slot,
                                             input logic [10:0] limit, input logic on_time,
                                             input logic [9:0] pointer);
    if (ahead == 11'd0 && on_time) return pointer + 10'd1;
    if (ahead >= limit) return pointer - 10'd1;
    return now_slot + ahead[9:0];
  endfunction

  // Tell whether ahead + lag is above 1023
  function automatic logic place_beyond(input logic [10:0] ahead, input logic [10:0] limit, input logic over);
    return over | (ahead > limit);
  endfunction

  // Pick round robin from start
  function automatic logic [EW:0] pick_from(input logic [ENTRIES-1:0] request, input logic [EW-1:0] start);
    logic [ENTRIES-1:0] upper;
    logic               found_upper;
    logic               found_any;
    logic [EW-1:0]      index_upper;
    logic [EW-1:0]      index_any;
    upper = request & ~((ENTRIES'(1) << start) - ENTRIES'(1));
    found_upper = 1'b0;
    found_any = 1'b0;
    index_upper = '0;
    index_any = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (upper[i]) begin
        found_upper = 1'b1;
        index_upper = EW'(i);
      end
      if (request[i]) begin
        found_any = 1'b1;
        index_any = EW'(i);
      end
    end
    return found_upper ? {1'b1, index_upper} : {found_any, index_any};
  endfunction

  // Time count and slot width

  always_ff @(posedge clk) begin
    if (core_rst) begin
      now <= '0;
      time_next <= 26'd1;
    end else begin
      now <= now + 32'd1;
      time_next <= time_next + 26'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_shift <= SLOT_SHIFT_RESET;
    end else if (cfg_slot_shift_load) begin
      slot_shift <= cfg_slot_shift;
    end
  end

  assign slot_mask = ~(26'h3ffffff << slot_shift);
  assign slot_tick = &(now[25:0] | ~slot_mask);
  assign now_offset = now[25:0] & slot_mask;
  assign now_start = now[25:0] & ~slot_mask;
  assign next_offset = time_next & slot_mask;
  assign next_start = time_next & ~slot_mask;

  // Keep now plus one slot for the release check
  always_ff @(posedge clk) begin
    if (core_rst) begin
      now_plus_slot <= 26'd1 << SLOT_SHIFT_RESET;
    end else begin
      now_plus_slot <= time_next + (26'd1 << (cfg_slot_shift_load ? cfg_slot_shift : slot_shift));
    end
  end

  // Frame pipeline

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_valid <= '0;
    end else if (!phase) begin
      frame_valid <= {frame_valid[10:0], adm_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      frame_entry[0] <= alloc_low;
      for (int j = 1; j < 12; j++) begin
        frame_entry[j] <= frame_entry[j-1];
      end
      frame_flow <= adm_flow;
    end
  end

  // Stage strobes by k
  assign read_go = frame_valid[0] & phase;
  assign load_go = frame_valid[0] & ~phase;
  assign rate_go = frame_valid[4] & ~phase;
  assign fetch_go = frame_valid[9] & ~phase;
  assign base_go = frame_valid[10] & phase;
  assign ns_go = frame_valid[10] & ~phase;
  assign place_go = frame_valid[11] & phase;

  // Entry table

  // Find the lowest free entry for an admission, and the highest free entry that stays free for a
  // reinsertion in the next cycle. The reinsertion's entry is chosen a cycle ahead, because a free-entry
  // search in front of the word select of every entry is too long, and admission leaves it alone.
  logic [ENTRIES-1:0] rein_keep;
  logic [ENTRIES-1:0] rein_avail;

  assign rein_keep = ENTRIES'(1) << rein_entry;

  always_comb begin
    alloc_low = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i] && !rein_keep[i]) alloc_low = EW'(i);
    end
    rein_avail = ~entry_valid & ~(adm_valid ? ENTRIES'(1) << alloc_low : '0) & ~(reinsert_go ? rein_keep : '0);
    rein_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rein_avail[i]) rein_next = EW'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rein_entry <= EW'(ENTRIES - 1);
    end else begin
      rein_entry <= rein_next;
    end
  end

  // Take the word from the table while the flow is held there, because the macro may still miss its last
  // update. Every held word of one flow is the same, so an OR of the matches is enough.
  always_comb begin
    load_snoop = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      load_hit[i] = entry_valid[i] & entry_loaded[i] & (entry_flow[i] == frame_flow);
      if (load_hit[i]) load_snoop = load_snoop | entry_word[i];
    end
    load_word = updated((|load_hit) ? load_snoop : flow_word_t'(b_rdata[frame_flow[1:0]]), frame_flow);
  end

  // Retire an entry with its write-back
  assign entry_retire = (writeback_go ? (ENTRIES'(1) << writeback_entry) : '0);

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic hit_ns;
    logic hit_place;
    logic hit_rein;
    logic hit_link;
    logic hit_scrub;
    logic alloc_admit;
    logic load_admit;
    logic load_reinsert;
    logic place;
    logic write_en;
    logic gclk;
    logic [9:0] flow_q;
    flow_word_t word_q;
    logic [9:0] target_q;

    assign hit_ns = update_ns & entry_valid[i] & entry_loaded[i] & (entry_flow[i] == update_ns_flow);
    assign hit_place = update_place & entry_valid[i] & entry_loaded[i] & (entry_flow[i] == update_place_flow);
    assign hit_rein = update_rein & entry_valid[i] & entry_loaded[i] & (entry_flow[i] == update_rein_flow);
    assign hit_link = update_link & entry_valid[i] & entry_loaded[i] & (entry_flow[i] == update_link_flow);
    assign hit_scrub = update_scrub & entry_valid[i] & entry_loaded[i] & (entry_flow[i] == update_scrub_flow);
    assign alloc_admit = adm_valid & (alloc_low == EW'(i));
    assign load_admit = load_go & (frame_entry[0] == EW'(i));
    assign load_reinsert = reinsert_go & (rein_entry == EW'(i));
    assign place = place_go & place_insert & (frame_entry[11] == EW'(i));
    assign write_en = alloc_admit | load_admit | load_reinsert | place | hit_ns | hit_place | hit_rein | hit_link
                    | hit_scrub;

    ccp_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_en),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (alloc_admit) begin
        flow_q <= adm_flow;
      end else if (load_reinsert) begin
        flow_q <= w3_flow;
      end

      if (load_admit) begin
        word_q <= load_word;
      end else if (load_reinsert) begin
        word_q <= updated(w3_word, w3_flow);
      end else begin
        word_q <= updated(word_q, flow_q);
      end

      if (place) begin
        target_q <= place_target;
      end else if (load_reinsert) begin
        target_q <= reinsert_target;
      end
    end

    assign entry_flow[i] = flow_q;
    assign entry_word[i] = word_q;
    assign entry_target[i] = target_q;
  end

  // Track entry state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_loaded <= '0;
      entry_post <= '0;
      entry_insert <= '0;
      entry_placed <= '0;
      entry_issued <= '0;
      entry_slotted <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (adm_valid && alloc_low == EW'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_loaded[i] <= 1'b0;
          entry_post[i] <= 1'b0;
          entry_insert[i] <= 1'b0;
          entry_placed[i] <= 1'b0;
          entry_issued[i] <= 1'b0;
          entry_slotted[i] <= 1'b0;
        end else if (reinsert_go && rein_entry == EW'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_loaded[i] <= 1'b1;
          entry_post[i] <= 1'b1;
          entry_insert[i] <= 1'b1;
          entry_placed[i] <= 1'b1;
          entry_issued[i] <= 1'b0;
          entry_slotted[i] <= 1'b0;
        end else begin
          if (load_go && frame_entry[0] == EW'(i)) entry_loaded[i] <= 1'b1;
          if (ns_go && frame_entry[10] == EW'(i)) begin
            entry_post[i] <= 1'b1;
            entry_insert[i] <= ns_insert;
          end
          if (place_go && place_insert && frame_entry[11] == EW'(i)) entry_placed[i] <= 1'b1;
          if (slot_read_take && slot_read_next == EW'(i)) entry_issued[i] <= 1'b1;
          if (slot_write_valid && slot_write_entry == EW'(i)) entry_slotted[i] <= 1'b1;
          if (entry_retire[i]) entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Count free entries
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_free <= (EW+1)'(ENTRIES);
    end else begin
      entry_free <= entry_free - (EW+1)'(adm_valid) - (EW+1)'(reinsert_go) + (EW+1)'(writeback_go);
    end
  end

  // Held rate, cycle X + 11

  logic rate_gclk;

  ccp_clock_gate u_rate_gate (
    .clk     (clk),
    .enable  (rate_go),
    .scan_en (scan_en),
    .gclk    (rate_gclk)
  );

  // Include a completion of the flow that is at NS in this same cycle.
  always_ff @(posedge rate_gclk) begin
    if (update_ns && update_ns_flow == entry_flow[frame_entry[4]]) begin
      held_rate <= ns_rate;
    end else begin
      held_rate <= entry_word[frame_entry[4]].rate;
    end
  end

  // Next-send time

  logic [25:0] stored_time;
  logic [6:0]  stored_pending;
  logic [9:0]  stored_flow;
  logic [25:0] stored_ahead;
  logic [25:0] stored_offset;
  logic [25:0] stored_room;
  logic        stored_later;
  logic        fetch_gclk;
  logic        base_gclk;

  ccp_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch_go),
    .scan_en (scan_en),
    .gclk    (fetch_gclk)
  );

  // Fetch time and count at X + 20. Both are final from X + 19, because the previous completion of the flow
  // is at least four cycles ahead.
  always_ff @(posedge fetch_gclk) begin
    stored_time <= entry_word[frame_entry[9]].next_send;
    stored_pending <= entry_word[frame_entry[9]].pending;
    stored_flow <= entry_flow[frame_entry[9]];
  end

  assign stored_ahead = stored_time - time_next;
  assign stored_offset = stored_time - next_start;
  assign stored_later = ~stored_ahead[25] & (|stored_ahead);
  assign stored_room = (time_next + 26'h1000000) - stored_time;

  ccp_clock_gate u_pre_gate (
    .clk     (clk),
    .enable  (base_go),
    .scan_en (scan_en),
    .gclk    (base_gclk)
  );

  // Compare the stored time with now of cycle X + 22. A scrub write in between cannot change the result,
  // because it only raises a time that has already passed.
  always_ff @(posedge base_gclk) begin
    base_flow <= stored_flow;
    base_room <= stored_later ? stored_room : 26'h1000000;
    base_offset <= stored_later ? stored_offset : next_offset;
    base_time <= stored_later ? stored_time : time_next;
    base_pending <= stored_pending;
    base_linked <= linked[stored_flow] & ~(w2_release & w2_flow == stored_flow);
  end

  logic [25:0] gap_time;
  logic        ns_clamp;
  logic [25:0] ns_later_time;
  logic [25:0] ns_later_offset;
  logic [25:0] ns_offset;

  // Sum both cases before ns_first picks one. The clamp compares the gap with the room left below
  // now + 2^24, which keeps it off the carry chain of the sum.
  assign gap_time = {2'b00, ns_gap};
  assign ns_clamp = gap_time > base_room;
  assign ns_later_time = ns_clamp ? (now[25:0] + 26'h1000000) : (base_time + gap_time);
  assign ns_later_offset = ns_clamp ? (now_offset + 26'h1000000) : (base_offset + gap_time);
  assign ns_time = ns_first ? (now[25:0] + gap_time) : ns_later_time;
  assign ns_offset = ns_first ? (now_offset + gap_time) : ns_later_offset;
  assign ns_insert = ~base_linked;
  assign ns_drop = base_linked & (base_pending == 7'h7f);

  assign update_ns = ns_go;
  assign update_ns_flow = base_flow;
  assign update_ns_drop = ns_drop;
  assign update_ns_time = ns_time;
  assign update_ns_pending = ns_insert ? 7'd1 : (ns_drop ? base_pending : base_pending + 7'd1);

  logic place_gclk;

  ccp_clock_gate u_place_gate (
    .clk     (clk),
    .enable  (ns_go),
    .scan_en (scan_en),
    .gclk    (place_gclk)
  );

  always_ff @(posedge place_gclk) begin
    place_offset <= ns_offset;
    place_insert <= ns_insert;
  end

  // Place relative to the pointer of cycle X + 23 and the lag of cycle X + 22, which give the slot of now
  // of cycle X + 22 between them.
  logic [10:0] place_ahead;

  assign place_ahead = slot_distance(place_offset, slot_shift);
  assign place_target = place_slot(place_ahead, place_now, place_limit, place_on_time, slot_ptr);
  assign place_deferred = place_beyond(place_ahead, place_limit, place_over);

  // Mark every held word of the flow in the cycle of its slot. The flow of X + 22 stays in base_flow until
  // the end of X + 23.
  assign update_place = place_go & place_insert;
  assign update_place_flow = base_flow;
  assign update_place_deferred = place_deferred;

  // Count merges and drops
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_merge <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_merge <= ns_go & ~ns_insert & ~ns_drop;
      ev_drop <= ns_go & ns_drop;
    end
  end

  // Slot insertion

  logic [ENTRIES-1:0] slot_read_req;
  logic [EW:0]        slot_read_pick;
  logic [EW-1:0]      slot_read_rr;

  // Serve insertions into the slot at the pointer first, because its walk waits for their head writes
  logic [ENTRIES-1:0] slot_read_urgent;

  assign slot_read_req = entry_valid & entry_insert & entry_placed & ~entry_issued;
  assign slot_read_urgent = slot_read_req & entry_at_ptr;
  assign slot_read_pick = pick_from((|slot_read_urgent) ? slot_read_urgent : slot_read_req, slot_read_rr);
  assign slot_read_next = slot_read_pick[EW] ? slot_read_pick[EW-1:0] : frame_entry[11];
  assign slot_read_take = phase & (slot_read_pick[EW] | (place_go & place_insert));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_read_valid <= 1'b0;
      slot_read_rr <= '0;
      slot_write_valid <= 1'b0;
    end else begin
      slot_read_valid <= slot_read_take;
      if (phase && slot_read_pick[EW]) begin
        slot_read_rr <= (slot_read_pick[EW-1:0] == EW'(ENTRIES - 1)) ? '0 : slot_read_pick[EW-1:0] + EW'(1);
      end
      slot_write_valid <= slot_read_valid;
    end
  end

  // Pass the read on to the write cycle
  always_ff @(posedge clk) begin
    if (phase) begin
      slot_read_entry <= slot_read_next;
      slot_read_slot <= slot_read_pick[EW] ? entry_target[slot_read_pick[EW-1:0]] : place_target;
      slot_read_flow <= entry_flow[slot_read_next];
    end
    if (!phase) begin
      slot_write_entry <= slot_read_entry;
      slot_write_slot <= slot_read_slot;
      slot_write_flow <= slot_read_flow;
    end
  end

  assign slot_old = slot_word_t'(c_rdata[slot_write_slot[1:0]][31:11]);
  assign slot_new = '{head: slot_write_flow, tail: slot_old.busy ? slot_old.tail : slot_write_flow, busy: 1'b1};

  assign update_link = slot_write_valid;
  assign update_link_flow = slot_write_flow;
  assign update_link_head = slot_old.head;

  // Flow word write-back

  logic [ENTRIES-1:0] writeback_req;
  logic [EW:0]        writeback_pick;
  logic [EW-1:0]      writeback_rr;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      writeback_req[i] = entry_valid[i] & ~(writeback_valid & writeback_entry == EW'(i))
                & ((entry_post[i] & (~entry_insert[i] | entry_slotted[i]
                                   | (slot_write_valid & slot_write_entry == EW'(i))
                                   | (slot_read_valid & slot_read_entry == EW'(i))))
                   | (ns_go & ~ns_insert & frame_entry[10] == EW'(i)));
    end
  end

  // Pick the next write without the current one, which keeps its place if it loses its edge.
  assign writeback_pick = pick_from(writeback_req, writeback_rr);
  assign writeback_next = writeback_pick[EW-1:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      writeback_valid <= 1'b0;
      writeback_rr <= '0;
    end else if (!writeback_valid || writeback_go) begin
      writeback_valid <= writeback_pick[EW];
      if (writeback_pick[EW]) begin
        writeback_rr <= (writeback_next == EW'(ENTRIES - 1)) ? '0 : writeback_next + EW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!writeback_valid || writeback_go) begin
      writeback_entry <= writeback_next;
      writeback_flow <= entry_flow[writeback_next];
    end
  end

  // Take the link of an insertion from the slot word read in this cycle
  always_comb begin
    writeback_word = entry_word[writeback_entry];
    if (slot_write_valid && slot_write_entry == writeback_entry) writeback_word.link = slot_old.head;
  end

  // Linked flags

  always_ff @(posedge clk) begin
    if (core_rst) begin
      linked <= '0;
      linked_count <= '0;
    end else begin
      if (ns_go && ns_insert) linked[base_flow] <= 1'b1;
      if (w2_release) linked[w2_flow] <= 1'b0;
      linked_count <= linked_count + 11'(ns_go & ns_insert) - 11'(w2_release);
    end
  end

  // Release pointer

  assign current = ahead_word[slot_ptr[1:0]];
  assign current_valid = ahead_valid[slot_ptr[1:0]];
  assign next_valid = ahead_valid[slot_ptr[1:0] + 2'd1];

  // Entry b holds the slot of bank b within P .. P + 3
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ahead_slot[b] = slot_ptr + {8'd0, 2'(b) - slot_ptr[1:0]};
    end
  end

  // Hold the walk of P until the head write of every insertion into P is taken. The flow word of
  // such an insertion may still wait for its write-back, so the walk takes it from the entry.
  logic [9:0] ptr_next;

  assign ptr_next = slot_ptr + 10'd1;
  assign insert_at_ptr = |(entry_valid & entry_insert & entry_placed & ~entry_slotted & entry_at_ptr);

  // Match each target against the pointer of the next cycle, so that the walk start sees a flip-flop.
  always_ff @(posedge clk) begin
    if (core_rst || jump) begin
      entry_at_ptr <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (place_go && place_insert && frame_entry[11] == EW'(i)) begin
          entry_at_ptr[i] <= advance & (place_target == ptr_next);
        end else if (reinsert_go && rein_entry == EW'(i)) begin
          entry_at_ptr[i] <= advance & (reinsert_target == ptr_next);
        end else if (advance) begin
          entry_at_ptr[i] <= (entry_target[i] == ptr_next);
        end
      end
    end
  end

  logic slot_ready;
  logic slot_empty;
  logic tail_out;
  logic drained;
  logic clear_ok;
  logic jump_ok;

  assign slot_ready = (walk_state == SLOT_WAIT) & current_valid & ~insert_at_ptr;
  assign walk_start = slot_ready & current.busy & ~retry_valid;
  assign slot_empty = slot_ready & ~current.busy;
  assign tail_out = walk_issue & walk_is_tail;
  assign drained = (walk_state == SLOT_DONE) | slot_empty | (((walk_state == SLOT_WALK) | walk_start) & tail_out);
  // Clear a walked slot before the pointer leaves it, because the next insertion into its index comes
  // from the slot 1,024 ahead.
  assign clear_need = walk_clear | walk_start;
  assign clear_ok = ~clear_need | clear_grant;

  // Let the pointer follow the slot of now while nothing is linked or placed, so that an idle calendar
  // never lags.
  assign jump_ok = (linked_count == 11'd0) & ~(|(entry_valid & entry_insert)) & ~(place_go & place_insert)
                 & ~w1_valid & ~w2_valid & ~w3_valid & ~retry_valid & (walk_state != SLOT_WALK) & ~walk_clear;
  assign jump = jump_ok | cfg_slot_shift_load;
  assign advance = ~jump & drained & clear_ok & (lag != 11'd0) & next_valid;
  // Saturate the lag. Any lag of 1,023 or more places a flow at P + 1023, and a smaller count only
  // releases late flows sooner. A lag of 1,024 or more also marks every placed flow deferred. Derive
  // every candidate from the lag alone, so that the late advance only picks one.
  logic [10:0] lag_down;
  logic [10:0] lag_up;
  logic [10:0] limit_now;
  logic [10:0] limit_down;

  assign lag_down = lag - 11'd1;
  assign lag_up = (lag == LAG_MAX) ? LAG_MAX : lag + 11'd1;
  assign limit_now = (lag >= 11'd1023) ? 11'd0 : 11'd1023 - lag;
  assign limit_down = (lag >= 11'd1024) ? 11'd0 : 11'd1024 - lag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_ptr <= '0;
      lag <= '0;
      place_now <= '0;
      place_limit <= 11'd1023;
      place_over <= 1'b0;
      place_on_time <= 1'b1;
    end else begin
      place_now <= slot_ptr + lag[9:0];
      if (jump) begin
        slot_ptr <= slot_ptr + lag[9:0];
        lag <= (slot_tick && !cfg_slot_shift_load) ? 11'd1 : 11'd0;
        place_limit <= 11'd1023;
        place_over <= 1'b0;
        place_on_time <= 1'b1;
      end else if (advance) begin
        slot_ptr <= slot_ptr + 10'd1;
        lag <= slot_tick ? lag : lag_down;
        place_limit <= limit_down;
        place_over <= (lag >= 11'd1025);
        place_on_time <= (lag == 11'd1);
      end else begin
        lag <= slot_tick ? lag_up : lag;
        place_limit <= limit_now;
        place_over <= (lag >= 11'd1024);
        place_on_time <= (lag == 11'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_state <= SLOT_WAIT;
      walk_clear <= 1'b0;
    end else if (jump || advance) begin
      walk_state <= SLOT_WAIT;
      walk_clear <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_state <= tail_out ? SLOT_DONE : SLOT_WALK;
      end else if (slot_empty) begin
        walk_state <= SLOT_DONE;
      end else if (walk_state == SLOT_WALK && tail_out) begin
        walk_state <= SLOT_DONE;
      end
      walk_clear <= clear_need & ~clear_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) walk_tail <= current.tail;
  end

  // Read slot words ahead and follow every insertion into them
  always_ff @(posedge clk) begin
    if (core_rst || jump) begin
      ahead_valid <= 4'hf;
      ahead_load <= 4'h0;
      for (int b = 0; b < 4; b++) ahead_word[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        ahead_load[b] <= c_ahead[b];
        if (ahead_load[b]) begin
          ahead_valid[b] <= 1'b1;
          ahead_word[b] <= slot_word_t'(c_rdata[b][31:11]);
        end else if (slot_write_valid && slot_write_slot == ahead_slot[b] && ahead_valid[b]) begin
          ahead_word[b] <= slot_new;
        end
        if (advance && slot_ptr[1:0] == 2'(b)) ahead_valid[b] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ahead_req[b] = ~ahead_valid[b] & ~ahead_load[b] & (slot_ptr[1:0] != 2'(b));
    end
  end

  // Chain walk

  logic [9:0] chain_link;
  logic [1:0] entry_reserve;
  logic [1:0] queue_reserve;

  // Take the link from a held word of the flow when there is one, because the macro is stale until
  // the word's write-back
  logic [ENTRIES-1:0] chain_hit;
  logic [9:0]         chain_snoop;

  always_comb begin
    chain_snoop = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      chain_hit[i] = entry_valid[i] & entry_loaded[i] & (entry_flow[i] == w1_flow);
      if (chain_hit[i]) chain_snoop = chain_snoop | entry_word[i].link;
    end
  end

  assign chain_link = (|chain_hit) ? chain_snoop : b_rdata[w1_flow[1:0]][17:8];
  // Drive the next address from the link in the read data, or from the slot head, or from a retry
  assign walk_chain = w1_valid & ~w1_tail;
  assign walk_req = retry_valid | walk_chain | walk_start;
  assign walk_flow = retry_valid ? retry_flow : (walk_chain ? chain_link : current.head);
  assign walk_is_tail = retry_valid ? retry_tail : (walk_flow == (walk_start ? current.tail : walk_tail));

  assign entry_reserve = 2'(w1_valid) + 2'(w2_valid) + 2'(w3_valid & w3_reinsert);
  assign queue_reserve = 2'(w1_valid) + 2'(w2_valid) + 2'(queue_push);
  // Issue only with room for every pop in flight, in both the entry table and the release queue
  assign credit_ok = (entry_free >= (EW+1)'(entry_reserve) + (EW+1)'(2))
                   & ((QW+1)'(RELEASE_QUEUE_DEPTH) - queue_count > (QW+1)'(queue_reserve));
  assign walk_hold = ~credit_ok | ((scrub_state == SCRUB_READ) & scrub_urgent);

  // The set B read of a completion owns its bank on a phase-1 edge, and the walk retries.
  assign walk_issue = walk_req & ~walk_hold & ~(read_go & (frame_flow[1:0] == walk_flow[1:0]));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      retry_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
    end else begin
      retry_valid <= walk_req & ~walk_issue;
      w1_valid <= walk_issue;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    retry_flow <= walk_flow;
    retry_tail <= walk_is_tail;
    w1_flow <= walk_flow;
    w1_tail <= walk_is_tail;
  end

  // Load for W2 or the scrub
  assign shared_flow = w1_valid ? w1_flow : scrub_flow;

  always_comb begin
    shared_snoop = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      shared_hit[i] = entry_valid[i] & entry_loaded[i] & (entry_flow[i] == shared_flow);
      if (shared_hit[i]) shared_snoop = shared_snoop | entry_word[i];
    end
    shared_word = updated((|shared_hit) ? shared_snoop : flow_word_t'(b_rdata[shared_flow[1:0]]), shared_flow);
  end

  logic w2_gclk;

  ccp_clock_gate u_w2_gate (
    .clk     (clk),
    .enable  (w1_valid),
    .scan_en (scan_en),
    .gclk    (w2_gclk)
  );

  always_ff @(posedge w2_gclk) begin
    w2_flow <= w1_flow;
    w2_word <= shared_word;
  end

  logic [25:0] w2_far_diff;
  logic [25:0] w2_lead;

  // Decide release or reinsertion
  assign w2_far_diff = w2_word.next_send - now_plus_slot;
  assign w2_lead = w2_word.next_send - now_start;

  // A merge of this flow at NS in this cycle reaches W3 as an update, so the pop counts it either way.
  // Only a deferred flow can be popped ahead of its time, because every other flow sits in its own slot.
  assign w2_reinsert = w2_valid & w2_word.deferred & ~w2_far_diff[25] & (|w2_far_diff);
  assign w2_release = w2_valid & ~w2_reinsert;

  logic w3_gclk;

  ccp_clock_gate u_w3_gate (
    .clk     (clk),
    .enable  (w2_valid),
    .scan_en (scan_en),
    .gclk    (w3_gclk)
  );

  always_ff @(posedge w3_gclk) begin
    w3_reinsert <= w2_reinsert;
    w3_flow <= w2_flow;
    w3_word <= updated(w2_word, w2_flow);
    w3_slots <= slot_distance(w2_lead, slot_shift);
  end

  // Push the descriptor or place the flow again
  assign reinsert_go = w3_valid & w3_reinsert;
  assign reinsert_target = place_slot(w3_slots, place_now, place_limit, place_on_time, slot_ptr);
  assign reinsert_deferred = place_beyond(w3_slots, place_limit, place_over);
  assign queue_push = w3_valid & ~w3_reinsert;

  assign update_rein = reinsert_go;
  assign update_rein_flow = w3_flow;
  assign update_rein_deferred = reinsert_deferred;

  // Scrub

  logic [13:0] scrub_mask;
  logic        scrub_fire;
  logic        scrub_gclk;
  logic        scrub_hit;

  assign scrub_mask = ~(14'h3fff << cfg_scrub_shift);
  assign scrub_fire = &(now[13:0] | ~scrub_mask);
  assign scrub_stale = is_before(scrub_word.next_send, now[25:0]);
  // A scrub that has waited 15 cycles goes ahead of the write-back and holds the walk until its read
  // is taken, so that it never starves.
  assign scrub_urgent = &scrub_wait;
  assign scrub_read_req = (scrub_state == SCRUB_READ) & (~walk_req | ~credit_ok | scrub_urgent);
  assign scrub_write_req = (scrub_state == SCRUB_WRITE) & scrub_stale;
  assign scrub_hit = (update_ns & update_ns_flow == scrub_flow) | (update_link & update_link_flow == scrub_flow)
                   | (update_place & update_place_flow == scrub_flow) | (update_rein & update_rein_flow == scrub_flow);

  // Read, check and write one flow a visit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      scrub_state <= SCRUB_IDLE;
      scrub_flow <= '0;
      scrub_pending <= 1'b0;
      scrub_wait <= '0;
    end else begin
      if (scrub_fire && !sweep) scrub_pending <= 1'b1;
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_wait <= '0;
          if (scrub_pending && !sweep) begin
            scrub_state <= SCRUB_READ;
            scrub_pending <= 1'b0;
          end
        end
        SCRUB_READ: begin
          if (scrub_go) begin
            scrub_state <= SCRUB_LOAD;
            scrub_wait <= '0;
          end else if (!scrub_urgent) begin
            scrub_wait <= scrub_wait + 4'd1;
          end
        end
        SCRUB_LOAD: begin
          scrub_state <= SCRUB_WRITE;
        end
        default: begin
          if (!scrub_stale || scrub_go) begin
            scrub_state <= SCRUB_IDLE;
            scrub_flow <= scrub_flow + 10'd1;
          end else if (!scrub_urgent) begin
            scrub_wait <= scrub_wait + 4'd1;
          end
        end
      endcase
    end
  end

  ccp_clock_gate u_sc_gate (
    .clk     (clk),
    .enable  ((scrub_state == SCRUB_LOAD) | scrub_hit),
    .scan_en (scan_en),
    .gclk    (scrub_gclk)
  );

  always_ff @(posedge scrub_gclk) begin
    if (scrub_state == SCRUB_LOAD) begin
      scrub_word <= shared_word;
    end else begin
      scrub_word <= updated(scrub_word, scrub_flow);
    end
  end

  assign update_scrub = scrub_go & scrub_write_own;
  assign update_scrub_flow = scrub_flow;

  // Release queue and descriptor port

  for (genvar i = 0; i < RELEASE_QUEUE_DEPTH; i++) begin : gen_rq
    logic        gclk;
    logic [63:0] data_q;

    ccp_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push & (queue_write == QW'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= {w3_flow, 1'b0, w3_word.pending, w3_word.rate, w3_word.next_send};
    end

    assign queue_data[i] = data_q;
  end

  // Refill the output stage from registered state, so that desc_ready only steers the stage
  assign queue_pop = (queue_count != '0) & ~(desc_valid & spare_valid);
  assign desc_load = (~desc_valid | desc_ready) & (spare_valid | queue_pop);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      desc_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (queue_push) queue_write <= (queue_write == QW'(RELEASE_QUEUE_DEPTH - 1)) ? '0 : queue_write + QW'(1);
      if (queue_pop) queue_read <= (queue_read == QW'(RELEASE_QUEUE_DEPTH - 1)) ? '0 : queue_read + QW'(1);
      queue_count <= queue_count + (QW+1)'(queue_push) - (QW+1)'(queue_pop);
      if (!desc_valid || desc_ready) desc_valid <= spare_valid | queue_pop;
      spare_valid <= desc_valid & ~desc_ready & (spare_valid | queue_pop);
    end
  end

  logic spare_gclk;
  logic desc_gclk;

  // Fill the spare behind a valid descriptor. On a transfer it is loaded too but stays empty.
  ccp_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (queue_pop & desc_valid),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_data <= queue_data[queue_read];
  end

  ccp_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (desc_load),
    .scan_en (scan_en),
    .gclk    (desc_gclk)
  );

  always_ff @(posedge desc_gclk) begin
    desc_data <= spare_valid ? spare_data : queue_data[queue_read];
  end

  // Count a descriptor one cycle after its transfer, so that desc_ready
  // drives only the output stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_desc <= 1'b0;
    end else begin
      ev_desc <= desc_valid & desc_ready;
    end
  end

  // Status

  // Leave the walk the two entries that its read needs, so that admission can never starve it
  assign cal_room = entry_free > (EW+1)'(entry_reserve) + (EW+1)'(1);
  assign cal_empty = (entry_free == (EW+1)'(ENTRIES)) & (linked_count == 11'd0)
                   & ~w1_valid & ~w2_valid & ~w3_valid & (queue_count == '0) & ~desc_valid & ~spare_valid;

  // Set B port

  assign scrub_bank = scrub_flow[1:0];
  assign writeback_bank = writeback_flow[1:0];

  // The walk's bank arrives late from the macro, so it drives only the last level of each port mux.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      b_completion[b] = read_go & (frame_flow[1:0] == 2'(b));
      b_walk[b] = walk_req & ~walk_hold & (walk_flow[1:0] == 2'(b)) & ~b_completion[b];
    end
  end

  assign scrub_free = ~b_completion[scrub_bank] & ~b_walk[scrub_bank];
  assign writeback_free = ~b_completion[writeback_bank] & ~b_walk[writeback_bank];

  // Choose owners from registered state, so that the walk's late bank only gates the enables. The scrub and
  // the write-back can write two different banks on one edge.
  assign scrub_write_own = scrub_write_req & (scrub_urgent | ~writeback_valid | (writeback_bank != scrub_bank));
  assign scrub_read_own = scrub_read_req & (scrub_urgent | ~writeback_valid | (writeback_bank != scrub_bank));
  assign writeback_own = writeback_valid & ~((scrub_write_own | scrub_read_own) & (writeback_bank == scrub_bank));
  assign writeback_go = writeback_own & writeback_free;
  assign scrub_go = (scrub_write_own | scrub_read_own) & scrub_free;
  assign scrub_data = {scrub_word.rate, now[25:0], scrub_word.link, scrub_word.deferred, scrub_word.pending};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      b_writeback[b] = writeback_go & (writeback_bank == 2'(b));
      b_scrub[b] = scrub_go & (scrub_bank == 2'(b));
      b_ce[b] = sweep | b_completion[b] | b_walk[b] | b_writeback[b] | b_scrub[b];
      b_we[b] = sweep | b_writeback[b] | (b_scrub[b] & scrub_write_own);
      if (b_walk[b]) begin
        b_addr[b] = walk_flow[9:2];
      end else if (sweep) begin
        b_addr[b] = sweep_addr;
      end else if (b_completion[b]) begin
        b_addr[b] = frame_flow[9:2];
      end else if (writeback_own && writeback_bank == 2'(b)) begin
        b_addr[b] = writeback_flow[9:2];
      end else begin
        b_addr[b] = scrub_flow[9:2];
      end
      if (sweep) begin
        b_wdata[b] = '0;
      end else if (scrub_write_own && scrub_bank == 2'(b)) begin
        b_wdata[b] = scrub_data;
      end else begin
        b_wdata[b] = writeback_word;
      end
    end
  end

  // Set C port

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      c_insert_read[b] = slot_read_valid & (slot_read_slot[1:0] == 2'(b));
      c_insert_write[b] = slot_write_valid & (slot_write_slot[1:0] == 2'(b));
      c_clear[b] = clear_need & (slot_ptr[1:0] == 2'(b)) & ~c_insert_read[b] & ~c_insert_write[b] & ~sweep;
      c_ahead[b] = ahead_req[b] & ~c_insert_read[b] & ~c_insert_write[b] & ~sweep & ~jump;
      c_ce[b] = sweep | c_insert_read[b] | c_insert_write[b] | c_clear[b] | c_ahead[b];
      c_we[b] = sweep | c_insert_write[b] | c_clear[b];
      if (sweep) begin
        c_addr[b] = sweep_addr;
      end else if (c_insert_read[b]) begin
        c_addr[b] = slot_read_slot[9:2];
      end else if (c_insert_write[b]) begin
        c_addr[b] = slot_write_slot[9:2];
      end else begin
        c_addr[b] = ahead_slot[b][9:2];
      end
      c_wdata[b] = c_insert_write[b] & ~sweep ? {slot_new, 11'd0} : 32'd0;
    end
  end

  assign clear_grant = |c_clear;

  // Macros

  ccp_sram_256x64 u_bank_b0 (.clk(clk), .ce(b_ce[0]), .we(b_we[0]), .addr(b_addr[0]), .wdata(b_wdata[0]), .rdata(b_rdata[0]));
  ccp_sram_256x64 u_bank_b1 (.clk(clk), .ce(b_ce[1]), .we(b_we[1]), .addr(b_addr[1]), .wdata(b_wdata[1]), .rdata(b_rdata[1]));
  ccp_sram_256x64 u_bank_b2 (.clk(clk), .ce(b_ce[2]), .we(b_we[2]), .addr(b_addr[2]), .wdata(b_wdata[2]), .rdata(b_rdata[2]));
  ccp_sram_256x64 u_bank_b3 (.clk(clk), .ce(b_ce[3]), .we(b_we[3]), .addr(b_addr[3]), .wdata(b_wdata[3]), .rdata(b_rdata[3]));

  ccp_sram_256x32 u_bank_c0 (.clk(clk), .ce(c_ce[0]), .we(c_we[0]), .addr(c_addr[0]), .wdata(c_wdata[0]), .rdata(c_rdata[0]));
  ccp_sram_256x32 u_bank_c1 (.clk(clk), .ce(c_ce[1]), .we(c_we[1]), .addr(c_addr[1]), .wdata(c_wdata[1]), .rdata(c_rdata[1]));
  ccp_sram_256x32 u_bank_c2 (.clk(clk), .ce(c_ce[2]), .we(c_we[2]), .addr(c_addr[2]), .wdata(c_wdata[2]), .rdata(c_rdata[2]));
  ccp_sram_256x32 u_bank_c3 (.clk(clk), .ce(c_ce[3]), .we(c_we[3]), .addr(c_addr[3]), .wdata(c_wdata[3]), .rdata(c_rdata[3]));

  // Assertions
  // Hold the checks off until the first reset, because the state is arbitrary
  // before it. The flag feeds only assertions, so synthesis removes it.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      checks_on <= 1'b1;
    end
  end

  // Count the cycles that the walk waits for head writes into P or for its read. A wait for room in the
  // entry table or the release queue is left out, because it lasts only while admission or the port waits.
  logic       walk_waiting;
  logic [5:0] walk_wait;
  logic [4:0] walk_open;
  logic [4:0] open_count;

  assign walk_waiting = (walk_req & ~walk_issue & credit_ok)
                      | ((walk_state == SLOT_WAIT) & current_valid & insert_at_ptr & ~jump);
  assign open_count = 5'($countones(entry_valid & entry_insert & entry_placed & ~entry_slotted & entry_at_ptr));

  always_ff @(posedge clk) begin
    if (core_rst || !walk_waiting) begin
      walk_wait <= '0;
      walk_open <= '0;
    end else begin
      if (walk_wait != 6'd63) walk_wait <= walk_wait + 6'd1;
      if (open_count > walk_open) walk_open <= open_count;
    end
  end

  function automatic logic insert_open_at(input logic [9:0] slot);
    logic open;
    open = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_insert[i] && entry_placed[i] && !entry_slotted[i] && entry_target[i] == slot)
        open = 1'b1;
    end
    return open;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : gen_port_check
    always_ff @(posedge clk) begin
      if (checks_on && !core_rst) begin
        a_b_port: assert ($countones({sweep, b_completion[b], b_walk[b], b_writeback[b], b_scrub[b]}) <= 1)
          else $error("set B bank %0d takes two accesses on one edge", b);
        a_c_port: assert ($countones({sweep, c_insert_read[b], c_insert_write[b], c_clear[b], c_ahead[b]}) <= 1)
          else $error("set C bank %0d takes two accesses on one edge", b);
        a_ahead_copy: assert (!(slot_write_valid && slot_write_slot == ahead_slot[b] && ahead_valid[b])
                              || (!ahead_load[b] && ahead_word[b] == slot_old))
          else $error("read-ahead word of slot %0d differs from the macro", slot_write_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !core_rst) begin
      a_adm_phase: assert (!adm_valid || !phase) else $error("admission in phase 1");
      a_adm_room: assert (!adm_valid || (cal_room && !sweep)) else $error("admission without room");
      a_ns_valid: assert (ns_valid == ns_go) else $error("ns_valid not in cycle X + 22");
      a_ns_flow: assert (!ns_go || ns_flow == base_flow) else $error("ns_flow %0d, expected %0d", ns_flow, base_flow);

      a_alloc_free: assert (!adm_valid || !entry_valid[alloc_low]) else $error("admission into a used entry");
      a_rein_free: assert (!reinsert_go || (!entry_valid[rein_entry] && !(adm_valid && alloc_low == rein_entry)))
        else $error("reinsertion without a free entry");
      a_free_count: assert (entry_free == (EW+1)'($countones(~entry_valid))) else $error("free entry count wrong");

      a_linked_count: assert (linked_count == 11'($countones(linked))) else $error("linked count wrong");
      a_insert_unlinked: assert (!(ns_go && ns_insert) || !linked[base_flow])
        else $error("insertion of linked flow %0d", base_flow);
      a_merge_linked: assert (!(ns_go && !ns_insert) || linked[base_flow])
        else $error("merge into unlinked flow %0d", base_flow);
      a_pop_linked: assert (!w2_valid || (linked[w2_flow] && w2_word.pending != 7'd0))
        else $error("pop of unlinked or empty flow %0d", w2_flow);
      a_slot_linked: assert (!slot_write_valid || linked[slot_write_flow])
        else $error("slot write of unlinked flow %0d", slot_write_flow);
      a_pop_merge: assert (!(w2_valid && ns_go && base_flow == w2_flow) || !ns_insert)
        else $error("insertion of flow %0d while it is popped", w2_flow);

      a_place_ahead: assert (!(place_go && place_insert) || place_target != slot_ptr)
        else $error("insertion placed at the pointer");
      a_rein_ahead: assert (!reinsert_go || reinsert_target != slot_ptr) else $error("reinsertion placed at the pointer");
      a_place_deferred: assert (!(update_place && place_deferred) || place_target == slot_ptr - 10'd1)
        else $error("deferred insertion of flow %0d placed short of the limit", base_flow);
      a_rein_deferred: assert (!(reinsert_go && reinsert_deferred) || reinsert_target == slot_ptr - 10'd1)
        else $error("deferred reinsertion of flow %0d placed short of the limit", w3_flow);
      a_pop_due: assert (!(w2_release && w2_word.pending == 7'd1 && !w2_word.deferred)
                         || w2_far_diff[25] || w2_far_diff == '0)
        else $error("flow %0d released more than a slot ahead of its time", w2_flow);
      a_walk_wait: assert (walk_wait <= 6'd3 + (walk_open == '0 ? 6'd0 : 6'd2 + 6'(walk_open) * 6'd2))
        else $error("walk waits %0d cycles with %0d open insertions", walk_wait, walk_open);
      a_stage_order: assert (!spare_valid || desc_valid) else $error("spare descriptor without a descriptor");
      a_at_ptr: assert (insert_at_ptr == insert_open_at(slot_ptr)) else $error("open insertion at the pointer missed");
      a_walked_closed: assert (!slot_write_valid || !(slot_write_slot == slot_ptr && walk_state != SLOT_WAIT))
        else $error("insertion into slot %0d while it is walked", slot_ptr);
      a_loader_shared: assert (!(w1_valid && scrub_state == SCRUB_LOAD)) else $error("walk and scrub load together");
      a_release_room: assert (!queue_push || queue_count < (QW+1)'(RELEASE_QUEUE_DEPTH) || queue_pop)
        else $error("release queue overflow");
      a_shift_load_empty: assert (!cfg_slot_shift_load || cal_empty) else $error("slot width change while not empty");
    end
  end

endmodule
