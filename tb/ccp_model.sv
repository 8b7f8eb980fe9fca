// Foglia-CCP reference model

`timescale 1ns/1ps

package ccp_model_pkg;

  localparam int     FLOWS      = 1024;
  localparam longint TIME_LIMIT = 64'd1 << 24;
  localparam int     MAX_PEND   = 127;

  // Pipeline offsets from admission
  localparam int NS_STAGE   = 22;

  typedef enum int {REGION_LOW, REGION_MID, REGION_HIGH} region_e;

  typedef struct packed {
    logic        enable;
    logic [19:0] t_low;
    logic [19:0] t_high;
    logic [2:0]  ewma_shift;
    logic [15:0] beta;
    logic [15:0] add_step;
    logic [3:0]  hai_factor;
    logic [2:0]  hai_run;
    logic [19:0] min_rate;
    logic [19:0] max_rate;
    logic [19:0] init_rate;
    logic [3:0]  slot_shift;
    logic [3:0]  scrub_shift;
  } config_t;

  typedef struct packed {
    logic [19:0]        prev_rtt;
    logic signed [19:0] rtt_diff;
    logic [19:0]        min_rtt;
    logic [2:0]         neg_count;
    logic               valid;
  } filter_t;

  typedef struct packed {
    logic [19:0] rtt;
    logic        first;
    logic [1:0]  region;
    logic [1:0]  gradient;   // 0 zero, 1 positive, 2 negative
    logic [16:0] m;
    logic [16:0] d;
    logic [19:0] rate;
    logic [23:0] gap;
    filter_t     filter;
  } result_t;

  // One undropped completion waiting for its descriptor
  typedef struct packed {
    longint      seq;
    longint      accepted;
    longint      admit_lo;
    longint      admit_hi;
    logic [19:0] rate;
    longint      ns_lo;
    longint      ns_hi;
  } segment_t;

  // Deferred port event
  typedef struct packed {
    logic         is_desc;
    logic [127:0] data;
    longint       edge_a;
    longint       edge_b;
  } event_t;

  function automatic config_t reset_config();
    config_t c;
    c.enable      = 1'b1;
    c.t_low       = 20'd50000;
    c.t_high      = 20'd500000;
    c.ewma_shift  = 3'd3;
    c.beta        = 16'd52429;
    c.add_step    = 16'd25;
    c.hai_factor  = 4'd5;
    c.hai_run     = 3'd5;
    c.min_rate    = 20'd25;
    c.max_rate    = 20'd986900;
    c.init_rate   = 20'd986900;
    c.slot_shift  = 4'd4;
    c.scrub_shift = 4'd12;
    return c;
  endfunction

  // Completion word fields
  function automatic int flow_of(logic [127:0] w);
    return int'(w[9:0]);
  endfunction

  function automatic logic [19:0] rtt_of(logic [127:0] w);
    logic [47:0] diff;
    diff = w[127:80] - w[79:32];
    return (diff > 48'hFFFFF) ? 20'hFFFFF : diff[19:0];
  endfunction

  // Leading one and reciprocal table
  function automatic int lead_one(logic [19:0] v);
    for (int b = 19; b >= 0; b--)
      if (v[b]) return b;
    return 0;
  endfunction

  function automatic longint recip(logic [19:0] v);
    int p;
    int i;
    p = lead_one(v);
    if (p >= 7)
      i = int'(v >> (p - 7)) & 127;
    else
      i = int'(v << (7 - p)) & 127;
    return (64'd1 << 23) / (128 + i);
  endfunction

  function automatic region_e region_of(logic [19:0] rtt, config_t c);
    if (rtt < c.t_low) return REGION_LOW;
    if (rtt > c.t_high) return REGION_HIGH;
    return REGION_MID;
  endfunction

  // Filter, rate and gap of one completion
  function automatic result_t compute(logic [127:0] w, filter_t f, logic [19:0] rate_in, config_t c);
    result_t r;
    int      diff;
    int      x;
    int      old_diff;
    int      new_diff;
    longint  m;
    longint  d;
    longint  rate;
    longint  gap;
    int      step;
    region_e region;

    r = '0;
    r.rtt = rtt_of(w);

    // Update the filter
    if (!f.valid) begin
      r.first            = 1'b1;
      r.filter.prev_rtt  = r.rtt;
      r.filter.rtt_diff  = '0;
      r.filter.min_rtt   = (r.rtt == 0) ? 20'd1 : r.rtt;
      r.filter.neg_count = '0;
      r.filter.valid     = 1'b1;
      new_diff           = 0;
    end else begin
      diff     = int'(r.rtt) - int'(f.prev_rtt);
      x        = diff * 16;
      old_diff = int'(f.rtt_diff);
      new_diff = old_diff + ((x - old_diff) >>> c.ewma_shift);
      if (new_diff > 524287) new_diff = 524287;
      if (new_diff < -524288) new_diff = -524288;
      r.filter.prev_rtt = r.rtt;
      r.filter.rtt_diff = 20'(new_diff);
      r.filter.min_rtt  = (r.rtt < f.min_rtt) ? r.rtt : f.min_rtt;
      if (r.filter.min_rtt == 0) r.filter.min_rtt = 20'd1;
      r.filter.valid    = 1'b1;
    end

    // Take the gradient sign
    if (new_diff >= 16) r.gradient = 2'd1;
    else if (new_diff <= -16) r.gradient = 2'd2;
    else r.gradient = 2'd0;
    if (f.valid) begin
      if (r.gradient == 2'd2)
        r.filter.neg_count = (f.neg_count == 3'd7) ? 3'd7 : f.neg_count + 3'd1;
      else
        r.filter.neg_count = '0;
    end

    // Form the region and term m
    region   = region_of(r.rtt, c);
    r.region = 2'(region);
    m = 0;
    if (region == REGION_HIGH)
      m = (longint'(c.t_high) * recip(r.rtt)) >> lead_one(r.rtt);
    else if (region == REGION_MID && r.gradient == 2'd1)
      m = (longint'(new_diff) * recip(r.filter.min_rtt)) >> (4 + lead_one(r.filter.min_rtt));
    if (m > 65535) m = 65535;
    r.m = 17'(m);

    // Form the decrease term
    d = 0;
    if (region == REGION_HIGH)
      d = (longint'(c.beta) * (65536 - m)) >> 16;
    else if (region == REGION_MID && r.gradient == 2'd1)
      d = (longint'(c.beta) * m) >> 16;
    r.d = 17'(d);

    // Update the rate
    if (r.first) begin
      rate = c.init_rate;
    end else if (region == REGION_LOW) begin
      rate = longint'(rate_in) + c.add_step;
    end else if (region == REGION_MID && r.gradient != 2'd1) begin
      step = (r.filter.neg_count >= c.hai_run) ? int'(c.hai_factor) : 1;
      rate = longint'(rate_in) + longint'(step) * c.add_step;
    end else begin
      rate = (longint'(rate_in) * (65536 - d)) >> 16;
    end
    if (rate > 1048575) rate = 1048575;
    if (rate < c.min_rate) rate = c.min_rate;
    if (rate > c.max_rate) rate = c.max_rate;
    r.rate = 20'(rate);

    // Divide for the gap
    gap = (longint'(w[31:16]) << 14) / rate;
    if (gap > 16777215) gap = 16777215;
    r.gap = 24'(gap);
    return r;
  endfunction

  // Value of a 26-bit time nearest to a reference time
  function automatic longint unwrap26(logic [25:0] v, longint near);
    logic [25:0] delta;
    delta = v - near[25:0];
    return near + longint'($signed(delta));
  endfunction

  function automatic longint max_time(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min_time(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  class ccp_model;
    config_t  cfg;
    logic [3:0] slot_shift;
    filter_t  filter    [FLOWS];
    logic [19:0] rate   [FLOWS];
    longint   stored_lo [FLOWS];
    longint   stored_hi [FLOWS];
    longint   newest    [FLOWS];
    segment_t pending   [FLOWS][$];

    // Time base of the current core epoch
    bit     deferring;
    longint offset;
    int     phase0;
    event_t deferred [$];

    // Intake state
    longint last_lo;
    longint last_hi;
    int     last_flow;
    int     admit_slack;

    // Release checks
    bit     late_check;
    bit     last_raised;
    longint last_expected;
    longint worst_late;
    longint worst_first_late;
    int     errors;
    bit     verbose;

    // Epoch counts
    longint seq;
    longint accepted;
    longint descriptors;
    longint drops;
    longint holds_min;
    longint holds_max;
    longint merges;
    longint raised;
    longint exact_admissions;
    int     group_sizes [256];

    function new();
      errors  = 0;
      verbose = 0;
      core_reset();
    endfunction

    function void core_reset();
      cfg        = reset_config();
      slot_shift = cfg.slot_shift;
      for (int f = 0; f < FLOWS; f++) begin
        filter[f]    = '0;
        rate[f]      = '0;
        stored_lo[f] = 0;
        stored_hi[f] = 0;
        newest[f]    = -1;
        pending[f].delete();
      end
      deferring   = 1;
      offset      = 0;
      phase0      = 0;
      deferred.delete();
      last_lo     = -100;
      last_hi     = -100;
      last_flow   = -1;
      admit_slack = 0;
      late_check  = 0;
      seq         = 0;
      accepted    = 0;
      descriptors = 0;
      drops       = 0;
      holds_min   = 0;
      holds_max   = 0;
      merges      = 0;
      raised      = 0;
      exact_admissions = 0;
      last_raised = 0;
      worst_late  = 0;
      worst_first_late = 0;
      foreach (group_sizes[i]) group_sizes[i] = 0;
    endfunction

    // Only the first 200 errors are printed, every one is counted
    function void error(longint at, int flow, string what, string expected, string got);
      errors++;
      if (errors <= 200)
        $display("ERROR cycle %0d flow %0d: %s, expected %s, got %s", at, flow, what, expected, got);
    endfunction

    // Configuration at a commit marker
    function void commit(config_t c);
      cfg       = c;
      last_flow = -1;
    endfunction

    function longint now_of(longint at);
      return at - offset;
    endfunction

    function longint first_phase0(longint at);
      return (((at % 2) + 2) % 2 == phase0) ? at : at + 1;
    endfunction

    // Completion accepted on edge at
    function void accept(logic [127:0] w, longint at);
      event_t e;
      if (deferring) begin
        e.is_desc = 1'b0;
        e.data    = w;
        e.edge_a  = at;
        e.edge_b  = at;
        deferred.push_back(e);
        return;
      end
      process_completion(w, at);
    endfunction

    function void process_completion(logic [127:0] w, longint at);
      int       f;
      longint   candidate;
      longint   lo;
      longint   hi;
      longint   now_lo;
      longint   now_hi;
      longint   base_lo;
      longint   base_hi;
      result_t  r;
      segment_t s;

      f = flow_of(w);
      accepted++;
      seq++;

      // Find the admission frame
      candidate = first_phase0(at);
      if (f == last_flow) begin
        lo = max_time(candidate, last_lo + 4);
        hi = max_time(candidate, last_hi + 4);
        if (candidate <= last_lo + 2) holds_min++;
        if (candidate <= last_hi + 2) holds_max++;
      end else begin
        lo = max_time(candidate, last_lo + 2);
        hi = max_time(candidate, last_hi + 2);
      end
      hi = max_time(hi, lo + admit_slack);
      if (lo == hi) exact_admissions++;
      last_lo   = lo;
      last_hi   = hi;
      last_flow = f;

      // Compute filter, rate and gap
      r = compute(w, filter[f], rate[f], cfg);
      filter[f] = r.filter;
      rate[f]   = r.rate;

      if (verbose)
        $display("MODEL cycle %0d flow %0d rtt %0d region %0d grad %0d m %0d d %0d rate %0d gap %0d admit %0d..%0d",
                 at, f, r.rtt, r.region, r.gradient, r.m, r.d, r.rate, r.gap, lo, hi);

      // A completion counts as dropped when 127 of its flow's segments have
      // not been seen released. That equals the pending count only while the
      // flow cannot be popped, which the drop tests ensure. The dropped rate
      // still reaches the flow word, so the descriptor carries it.
      if (pending[f].size() >= MAX_PEND) begin
        drops++;
        pending[f][MAX_PEND - 1].rate = r.rate;
        return;
      end

      // Form the next-send time
      now_lo = now_of(lo + NS_STAGE);
      now_hi = now_of(hi + NS_STAGE);
      if (r.first) begin
        base_lo = now_lo;
        base_hi = now_hi;
      end else begin
        base_lo = max_time(stored_lo[f], now_lo);
        base_hi = max_time(stored_hi[f], now_hi);
      end
      stored_lo[f] = min_time(base_lo + r.gap, now_lo + TIME_LIMIT);
      stored_hi[f] = min_time(base_hi + r.gap, now_hi + TIME_LIMIT);
      newest[f]    = seq;

      s.seq      = seq;
      s.accepted = at;
      s.admit_lo = lo;
      s.admit_hi = hi;
      s.rate     = r.rate;
      s.ns_lo    = stored_lo[f];
      s.ns_hi    = stored_hi[f];
      pending[f].push_back(s);
    endfunction

    // Descriptor shown from cycle shown, taken on edge taken
    function void descriptor(logic [63:0] w, longint shown, longint taken);
      event_t e;
      if (deferring) begin
        e.is_desc = 1'b1;
        e.data    = {64'd0, w};
        e.edge_a  = shown;
        e.edge_b  = taken;
        deferred.push_back(e);
        return;
      end
      check_descriptor(w, shown, taken);
    endfunction

    function void check_descriptor(logic [63:0] w, longint shown, longint taken);
      int       f;
      int       count;
      int       available;
      longint   now_shown;
      longint   got_ns;
      longint   slot_cycles;
      longint   due_time;
      segment_t last;
      segment_t head;

      f           = int'(w[63:54]);
      count       = int'(w[53:46]);
      available   = pending[f].size();
      now_shown   = now_of(shown);
      slot_cycles = 64'd1 << slot_shift;
      last_raised = 0;
      descriptors++;

      if (available == 0) begin
        error(shown, f, "descriptor for a flow with no pending segments", "none", $sformatf("count %0d", count));
        return;
      end
      if (count == 0 || count > available) begin
        error(shown, f, "descriptor count", $sformatf("1 to %0d", available), $sformatf("%0d", count));
        if (count == 0) return;
        count = available;
      end
      group_sizes[count]++;
      merges += count - 1;

      head = pending[f][0];
      last = pending[f][count - 1];
      for (int i = 0; i < count; i++)
        if (shown < pending[f][i].admit_lo + NS_STAGE + 1)
          error(shown, f, "segment released before its next-send time was formed",
                $sformatf("cycle %0d or later", pending[f][i].admit_lo + NS_STAGE + 1), $sformatf("cycle %0d", shown));

      // Compare with the group's last completion
      if (w[45:26] != last.rate)
        error(shown, f, $sformatf("descriptor rate (count %0d)", count), $sformatf("%0d", last.rate), $sformatf("%0d", w[45:26]));
      got_ns = unwrap26(w[25:0], now_shown);
      last_expected = last.ns_lo;
      if (got_ns >= last.ns_lo && got_ns <= last.ns_hi) begin
        if (newest[f] == last.seq) begin
          stored_lo[f] = got_ns;
          stored_hi[f] = got_ns;
        end
        due_time = got_ns;
      end else if (got_ns > last.ns_hi && got_ns <= now_shown) begin
        raised++;
        last_raised = 1;
        due_time = last.ns_hi;
      end else begin
        if (last.ns_lo == last.ns_hi)
          error(shown, f, $sformatf("descriptor next_send (count %0d)", count), $sformatf("%0d", last.ns_lo[25:0]),
                $sformatf("%0d", w[25:0]));
        else
          error(shown, f, $sformatf("descriptor next_send (count %0d)", count),
                $sformatf("%0d..%0d", last.ns_lo[25:0], last.ns_hi[25:0]), $sformatf("%0d", w[25:0]));
        due_time = last.ns_hi;
      end

      // Check the release window
      // No descriptor leaves more than a slot before its first segment is due. A
      // deferred flow is released at the slot of its last segment, so the late
      // bound is taken from the descriptor's own time for every count.
      if (now_shown < head.ns_lo - slot_cycles)
        error(shown, f, $sformatf("released before its first segment is due (count %0d)", count),
              $sformatf("now %0d or later", head.ns_lo - slot_cycles), $sformatf("now %0d", now_shown));
      if (count == 1 && now_shown < got_ns - slot_cycles)
        error(shown, f, "single segment released early", $sformatf("now %0d or later", got_ns - slot_cycles),
              $sformatf("now %0d", now_shown));
      if (late_check && now_shown > due_time + 2 * slot_cycles + 16)
        error(shown, f, $sformatf("released late (count %0d)", count), $sformatf("now %0d or earlier", due_time + 2 * slot_cycles + 16),
              $sformatf("now %0d", now_shown));
      if (now_shown - due_time > worst_late) worst_late = now_shown - due_time;
      if (now_shown - head.ns_hi > worst_first_late) worst_first_late = now_shown - head.ns_hi;

      for (int i = 0; i < count; i++) void'(pending[f].pop_front());
    endfunction

    // Set the time base
    function void set_time_base(longint new_offset, int new_phase0);
      offset     = new_offset;
      phase0     = new_phase0;
    endfunction

    function void defer();
      deferring = 1;
    endfunction

    function void resume();
      event_t e;
      deferring = 0;
      while (deferred.size() > 0) begin
        e = deferred.pop_front();
        if (e.is_desc)
          check_descriptor(e.data[63:0], e.edge_a, e.edge_b);
        else
          process_completion(e.data, e.edge_a);
      end
    endfunction

    function int outstanding();
      int n;
      n = 0;
      for (int f = 0; f < FLOWS; f++) n += pending[f].size();
      return n;
    endfunction

    function int outstanding_flows();
      int n;
      n = 0;
      for (int f = 0; f < FLOWS; f++) if (pending[f].size() > 0) n++;
      return n;
    endfunction
  endclass

endpackage
