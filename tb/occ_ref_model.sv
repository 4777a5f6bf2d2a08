package occ_ref_model;

  localparam int          WORDS    = 16384;
  localparam int          WINDOW   = 128;
  localparam logic [31:0] BLOCK_ID = 32'h494C4D01;

  // Time after its transfer by which an update is surely applied, and the
  // extra time allowed per recycled slab. The interface gives no bound, so
  // these are generous and only set when the block counts as quiet.
  localparam longint UPDATE_ALLOWANCE = 600;
  localparam longint SLAB_ALLOWANCE   = 60;

  // VALUE HISTORY
  typedef struct {
    int unsigned  seq;                            // stream event that made this value
    logic [127:0] value;
  } version_t;

  // ORIGIN HISTORY
  typedef struct {
    int unsigned seq;
    logic [14:0] ox;
    logic [14:0] oy;
    logic [31:0] prior;
    logic [6:0]  x_start;
    int          x_count;
    logic [6:0]  y_start;
    int          y_count;
  } header_t;

  typedef struct {
    longint      cycle;
    logic [14:0] x;
    logic [14:0] y;
    int unsigned seq_limit;                       // last event transferred before the request
    int          header_limit;
    int unsigned quiet_seq;                       // last event applied when the block was last quiet
    int          quiet_header;
  } request_t;

  typedef struct {
    logic [31:0] updates;
    logic [31:0] drops;
    logic [31:0] malformed;
    logic [31:0] slabs;
  } counts_t;

  // ARITHMETIC AND MAPPING
  function automatic logic [3:0] saturate(logic [3:0] value, logic [3:0] delta);
    int sum;
    sum = int'($signed(value)) + int'($signed(delta));
    if (sum > 7)
      sum = 7;
    if (sum < -8)
      sum = -8;
    return 4'(sum);
  endfunction

  function automatic logic [31:0] fuse(logic [31:0] voxel, logic [31:0] delta);
    logic [31:0] result;
    for (int c = 0; c < 8; c++)
      result[4*c +: 4] = saturate(voxel[4*c +: 4], delta[4*c +: 4]);
    return result;
  endfunction

  function automatic logic [127:0] prior_word(logic [31:0] prior);
    return {4{prior}};
  endfunction

  function automatic int word_of(logic [14:0] x, logic [14:0] y);
    return int'({x[6:0], y[6:0]});
  endfunction

  function automatic int bank_of(logic [14:0] x, logic [14:0] y);
    return int'(x[2:0] ^ y[2:0]);
  endfunction

  function automatic int sram_of(logic [14:0] x, logic [14:0] y);
    return int'(x[5:3] ^ y[5:3]);
  endfunction

  function automatic bit inside_window(logic [14:0] x, logic [14:0] y, logic [14:0] ox, logic [14:0] oy);
    logic [14:0] dx;
    logic [14:0] dy;
    dx = x - ox;
    dy = y - oy;
    return dx < 15'(WINDOW) && dy < 15'(WINDOW);
  endfunction

  function automatic int slab_count(logic [14:0] from, logic [14:0] to);
    logic signed [14:0] step;
    int                 size;
    step = $signed(to - from);
    size = step < 0 ? -int'(step) : int'(step);
    return size > WINDOW ? WINDOW : size;
  endfunction

  function automatic logic [6:0] slab_start(logic [14:0] from, logic [14:0] to);
    logic signed [14:0] step;
    step = $signed(to - from);
    return step > 0 ? from[6:0] : to[6:0];
  endfunction

  function automatic logic [63:0] lane_of(logic [14:0] x, logic [14:0] y, logic [1:0] z, logic [31:0] delta);
    return {delta, z, y, x};
  endfunction

  class occ_volume;

    version_t    history [WORDS][$];
    int          floor_version [WORDS];          // lowest version a readout may still return
    header_t     headers [$];
    int unsigned seq;
    logic [31:0] prior;                           // PRIOR as the host last wrote it
    bit          prior_writing;                   // a PRIOR write is between request and acknowledge
    bit          prior_open;                      // a header was transferred during such a write
    counts_t     counts;

    // quiet tracking
    longint      update_deadline;
    longint      header_deadline;
    int unsigned quiet_seq;
    int          quiet_header;
    counts_t     quiet_counts;
    int          origin_floor;
    int          confirmed_header;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < WORDS; p++) begin
        history[p].delete();
        history[p].push_back('{seq: 0, value: '0});
        floor_version[p] = 0;
      end
      headers.delete();
      headers.push_back('{seq: 0, ox: '0, oy: '0, prior: '0, x_start: '0, x_count: 0, y_start: '0, y_count: 0});
      seq = 0;
      prior = '0;
      prior_writing = 1'b0;
      prior_open = 1'b0;
      counts = '{default: '0};
      update_deadline = 0;
      header_deadline = 0;
      quiet_seq = 0;
      quiet_header = 0;
      quiet_counts = '{default: '0};
      origin_floor = 0;
      confirmed_header = 0;
    endfunction

    function header_t last_header();
      return headers[headers.size() - 1];
    endfunction

    function int header_count();
      return headers.size();
    endfunction

    // STREAM
    function void apply_beat(bit is_header, logic [255:0] data, logic [31:0] keep, longint cycle);
      if (is_header) begin
        apply_header(data[14:0], data[29:15]);
        if (last_header().x_count + last_header().y_count > 0) begin
          longint finish_by;
          finish_by = cycle + UPDATE_ALLOWANCE + SLAB_ALLOWANCE * (last_header().x_count + last_header().y_count);
          if (finish_by > header_deadline)
            header_deadline = finish_by;
        end
      end else begin
        for (int lane = 0; lane < 4; lane++)
          apply_lane(data[64*lane +: 64], keep[8*lane +: 8]);
      end
      if (cycle + UPDATE_ALLOWANCE > update_deadline)
        update_deadline = cycle + UPDATE_ALLOWANCE;
    endfunction

    function void apply_lane(logic [63:0] lane, logic [7:0] keep);
      header_t      now;
      logic [14:0]  x;
      logic [14:0]  y;
      logic [1:0]   z;
      logic [127:0] value;
      int           p;
      now = last_header();
      x = lane[14:0];
      y = lane[29:15];
      z = lane[31:30];
      if (keep == 8'h00)
        return;
      if (keep != 8'hff) begin
        counts.malformed++;
        return;
      end
      if (!inside_window(x, y, now.ox, now.oy)) begin
        counts.drops++;
        return;
      end
      counts.updates++;
      p = word_of(x, y);
      value = history[p][history[p].size() - 1].value;
      value[32*z +: 32] = fuse(value[32*z +: 32], lane[63:32]);
      seq++;
      history[p].push_back('{seq: seq, value: value});
    endfunction

    // A header takes PRIOR as it stands in the cycle of its transfer. A write
    // in progress at that edge may land on either side, which the model
    // cannot follow, so it only flags the case for the bench.
    function void apply_header(logic [14:0] new_ox, logic [14:0] new_oy);
      header_t old;
      header_t next;
      old = last_header();
      if (prior_writing)
        prior_open = 1'b1;
      next.ox = new_ox;
      next.oy = new_oy;
      next.prior = prior;
      next.x_count = slab_count(old.ox, new_ox);
      next.x_start = slab_start(old.ox, new_ox);
      next.y_count = slab_count(old.oy, new_oy);
      next.y_start = slab_start(old.oy, new_oy);
      seq++;
      next.seq = seq;
      headers.push_back(next);
      counts.slabs += 32'(next.x_count + next.y_count);
      if (next.x_count + next.y_count == 0)
        return;
      for (int p = 0; p < WORDS; p++)
        if (touches(headers.size() - 1, p))
          history[p].push_back('{seq: seq, value: prior_word(prior)});
    endfunction

    function bit touches(int h, int p);
      logic [6:0] px;
      logic [6:0] py;
      logic [6:0] rx;
      logic [6:0] ry;
      px = 7'(p >> 7);
      py = 7'(p);
      rx = px - headers[h].x_start;
      ry = py - headers[h].y_start;
      return int'(rx) < headers[h].x_count || int'(ry) < headers[h].y_count;
    endfunction

    function int version_at(int p, int unsigned limit);
      int v;
      v = history[p].size() - 1;
      while (v > 0 && history[p][v].seq > limit)
        v--;
      return v;
    endfunction

    function logic [31:0] recent_prior(int h);
      for (int k = h; k > 0; k--)
        if (headers[k].x_count + headers[k].y_count > 0)
          return headers[k].prior;
      return headers[0].prior;
    endfunction

    // QUIET POINTS
    function longint quiet_deadline();
      return update_deadline > header_deadline ? update_deadline : header_deadline;
    endfunction

    function void tick(longint cycle);
      if (cycle >= quiet_deadline()) begin
        quiet_seq = seq;
        quiet_header = headers.size() - 1;
        quiet_counts = counts;
      end
    endfunction

    // STATUS showed no recycle pending after ORIGIN showed the last header taken.
    function void recycles_done(longint cycle);
      header_deadline = cycle + UPDATE_ALLOWANCE;
      confirmed_header = headers.size() - 1;
    endfunction

    function bit needs_confirmation();
      for (int h = confirmed_header + 1; h < headers.size(); h++)
        if (headers[h].x_count + headers[h].y_count > 0)
          return 1;
      return 0;
    endfunction

    // ORIGIN of the last header can prove it taken only when no earlier unconfirmed one had that origin.
    function bit origin_proves_last();
      header_t last;
      last = last_header();
      for (int h = confirmed_header; h < headers.size() - 1; h++)
        if (headers[h].ox == last.ox && headers[h].oy == last.oy)
          return 0;
      return 1;
    endfunction

    // READOUT
    function request_t request(logic [14:0] x, logic [14:0] y, longint cycle);
      request_t r;
      r.cycle = cycle;
      r.x = x;
      r.y = y;
      r.seq_limit = seq;
      r.header_limit = headers.size() - 1;
      r.quiet_seq = quiet_seq;
      r.quiet_header = quiet_header;
      return r;
    endfunction

    // One word against origin h. matched is the version returned, or -1 for a prior word.
    function bit word_fits(request_t r, int h, logic [14:0] x, logic [14:0] y, logic [127:0] data, bit marked, output int matched);
      header_t at;
      int      p;
      int      low;
      int      high;
      int      recycled;
      int      done;
      matched = -1;
      at = headers[h];
      p = word_of(x, y);
      if (!inside_window(x, y, at.ox, at.oy))
        return marked && (data == prior_word(at.prior) || data == prior_word(recent_prior(h)));

      high = version_at(p, r.seq_limit);
      for (int later = h + 1; later <= r.header_limit; later++)
        if (touches(later, p)) begin
          int earlier_version;
          earlier_version = version_at(p, headers[later].seq - 1);
          if (earlier_version < high)
            high = earlier_version;
          break;
        end

      low = floor_version[p];
      if (version_at(p, r.quiet_seq) > low)
        low = version_at(p, r.quiet_seq);
      recycled = -1;
      for (int earlier = h; earlier > 0; earlier--)
        if (touches(earlier, p)) begin
          recycled = earlier;
          break;
        end
      if (recycled > 0 && recycled < h && version_at(p, headers[recycled].seq) > low)
        low = version_at(p, headers[recycled].seq);
      if (recycled == h) begin
        done = version_at(p, at.seq);
        if (marked)
          return low < done && data == prior_word(at.prior);
        if (done > low)
          low = done;
      end
      if (marked)
        return 0;
      for (int v = low; v <= high; v++)
        if (history[p][v].value == data) begin
          matched = v;
          return 1;
        end
      return 0;
    endfunction

    // The latest value a readout could return for one word, for messages.
    function string expected_text(request_t r, logic [14:0] x, logic [14:0] y);
      header_t at;
      int      p;
      at = headers[r.header_limit];
      p = word_of(x, y);
      if (!inside_window(x, y, at.ox, at.oy))
        return $sformatf("outside, prior %08h", at.prior);
      return $sformatf("%032h (version %0d of %0d, floor %0d)", history[p][version_at(p, r.seq_limit)].value,
                       version_at(p, r.seq_limit), history[p].size() - 1, floor_version[p]);
    endfunction

    function bit check_readout(request_t r, logic [255:0] data, logic [1:0] marked, output string why);
      int first;
      int chosen;
      int low_match [2];
      int match     [2];
      int p         [2];
      first = origin_floor > r.quiet_header ? origin_floor : r.quiet_header;
      chosen = -1;
      low_match[0] = WORDS * 64;
      low_match[1] = WORDS * 64;
      p[0] = word_of(r.x, r.y);
      p[1] = word_of(r.x ^ 15'd1, r.y);
      for (int h = first; h <= r.header_limit; h++) begin
        bit fit0;
        bit fit1;
        fit0 = word_fits(r, h, r.x, r.y, data[127:0], marked[0], match[0]);
        fit1 = word_fits(r, h, r.x ^ 15'd1, r.y, data[255:128], marked[1], match[1]);
        if (fit0 && fit1) begin
          if (chosen < 0)
            chosen = h;
          for (int i = 0; i < 2; i++)
            if (match[i] < low_match[i])
              low_match[i] = match[i];
        end
      end
      if (chosen < 0) begin
        why = $sformatf("readout (%0d,%0d) at cycle %0d: got tuser %b low %032h high %032h; newest expectation low %s, high %s; origins %0d to %0d",
                        r.x, r.y, r.cycle, marked, data[127:0], data[255:128], expected_text(r, r.x, r.y),
                        expected_text(r, r.x ^ 15'd1, r.y), first, r.header_limit);
        return 0;
      end
      origin_floor = chosen;
      for (int i = 0; i < 2; i++)
        if (low_match[i] > floor_version[p[i]] && low_match[i] < WORDS * 64)
          floor_version[p[i]] = low_match[i];
      why = "";
      return 1;
    endfunction

    // The value a readout returns for one word when the block is quiet.
    function logic [127:0] settled_word(logic [14:0] x, logic [14:0] y, output bit marked);
      header_t at;
      int      p;
      at = last_header();
      p = word_of(x, y);
      marked = !inside_window(x, y, at.ox, at.oy);
      if (marked)
        return prior_word(recent_prior(headers.size() - 1));
      return history[p][history[p].size() - 1].value;
    endfunction

  endclass

endpackage
