`timescale 1ns / 1ps

module ilmenite_occ_tb;

  import occ_ref_model::*;

  // CLOCKS AND RESETS
  real  core_period = 0.9259;
  real  cam_period  = 1.0;
  real  reg_period  = 10.0;
  logic core_clk    = 1'b0;
  logic cam_clk     = 1'b0;
  logic reg_clk     = 1'b0;
  logic core_rst_n  = 1'b1;
  logic cam_rst_n   = 1'b1;
  logic reg_rst_n   = 1'b1;

  // PORTS
  logic         upd_tvalid    = 1'b0;
  logic         upd_tready;
  logic [255:0] upd_tdata     = '0;
  logic [31:0]  upd_tkeep     = '0;
  logic         upd_tuser     = 1'b0;
  logic         rdq_tvalid    = 1'b0;
  logic         rdq_tready;
  logic [29:0]  rdq_tdata     = '0;
  logic         rdo_tvalid;
  logic         rdo_tready    = 1'b0;
  logic [255:0] rdo_tdata;
  logic [1:0]   rdo_tuser;
  logic         reg_req       = 1'b0;
  logic         reg_ack;
  logic         reg_we        = 1'b0;
  logic [5:0]   reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic [31:0]  reg_rdata;
  logic         cam_in_valid  = 1'b0;
  logic [511:0] cam_in_data   = '0;
  logic         cam_out_valid;
  logic [511:0] cam_out_data;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [5:0]   scan_in       = '0;
  logic [5:0]   scan_out;

  ilmenite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .upd_tvalid    (upd_tvalid),
    .upd_tready    (upd_tready),
    .upd_tdata     (upd_tdata),
    .upd_tkeep     (upd_tkeep),
    .upd_tuser     (upd_tuser),
    .rdq_tvalid    (rdq_tvalid),
    .rdq_tready    (rdq_tready),
    .rdq_tdata     (rdq_tdata),
    .rdo_tvalid    (rdo_tvalid),
    .rdo_tready    (rdo_tready),
    .rdo_tdata     (rdo_tdata),
    .rdo_tuser     (rdo_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .cam_clk       (cam_clk),
    .cam_rst_n     (cam_rst_n),
    .cam_in_valid  (cam_in_valid),
    .cam_in_data   (cam_in_data),
    .cam_out_valid (cam_out_valid),
    .cam_out_data  (cam_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID        = 6'd0;
  localparam logic [5:0] ADDR_PRIOR     = 6'd1;
  localparam logic [5:0] ADDR_ORIGIN    = 6'd2;
  localparam logic [5:0] ADDR_STATUS    = 6'd3;
  localparam logic [5:0] ADDR_UPDATES   = 6'd4;
  localparam logic [5:0] ADDR_DROPS     = 6'd5;
  localparam logic [5:0] ADDR_MALFORMED = 6'd6;
  localparam logic [5:0] ADDR_SLABS     = 6'd7;
  localparam logic [5:0] ADDR_READS     = 6'd8;

  // Minimum reset lengths of the interface, in cycles of each clock.
  localparam int CORE_RESET_CYCLES = 24;
  localparam int CAM_RESET_CYCLES  = 4;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int INIT_CYCLES       = 256;
  localparam int READ_LATENCY      = 9;
  localparam int OUTPUT_BEATS      = 10;

  longint      core_cycle         = 0;

  // TEST SELECTION
  string       test_name = "workload";
  int unsigned seed      = 1;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(int range);
    return int'(random32() % range);
  endfunction

  function automatic logic [31:0] random_delta();
    return random32();
  endfunction

  // FAILURE
  function automatic void fail(string text);
    $display("[%0t] core cycle %0d, test %s, seed %0d: %s", $realtime, core_cycle, test_name, seed, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  // BEATS
  typedef struct {
    bit           header;
    logic [255:0] data;
    logic [31:0]  keep;
  } beat_t;

  beat_t       upd_queue [$];
  logic [29:0] rdq_queue [$];
  int          upd_rate_pct  = 100;
  int          rdq_rate_pct  = 100;
  int          rdo_ready_pct = 100;
  bit          drivers_on    = 1'b0;
  logic [14:0] stream_ox     = '0;                // origin after the last beat queued
  logic [14:0] stream_oy     = '0;

  function automatic beat_t update_beat(logic [63:0] lane0, logic [63:0] lane1, logic [63:0] lane2, logic [63:0] lane3,
                                        logic [31:0] keep);
    beat_t beat;
    beat.header = 1'b0;
    beat.data = {lane3, lane2, lane1, lane0};
    beat.keep = keep;
    return beat;
  endfunction

  function automatic logic [63:0] window_lane(int col, int row, logic [1:0] z, logic [31:0] delta);
    return lane_of(stream_ox + 15'(col), stream_oy + 15'(row), z, delta);
  endfunction

  function automatic logic [63:0] random_lane();
    return window_lane(pick(WINDOW), pick(WINDOW), 2'(pick(4)), random_delta());
  endfunction

  function automatic void send_updates(logic [63:0] lane0, logic [63:0] lane1, logic [63:0] lane2, logic [63:0] lane3);
    upd_queue.push_back(update_beat(lane0, lane1, lane2, lane3, '1));
  endfunction

  function automatic void send_random_beat();
    send_updates(random_lane(), random_lane(), random_lane(), random_lane());
  endfunction

  function automatic void send_header(logic [14:0] ox, logic [14:0] oy);
    beat_t beat;
    beat.header = 1'b1;
    beat.data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), 2'(random32()), oy, ox};
    beat.keep = random32();
    upd_queue.push_back(beat);
    stream_ox = ox;
    stream_oy = oy;
  endfunction

  function automatic void send_step(int dx, int dy);
    send_header(stream_ox + 15'(dx), stream_oy + 15'(dy));
  endfunction

  function automatic void read_column(logic [14:0] x, logic [14:0] y);
    rdq_queue.push_back({y, x});
  endfunction

  function automatic void read_window(int col, int row);
    read_column(stream_ox + 15'(col), stream_oy + 15'(row));
  endfunction

  // Column of bank b and SRAM s at word address w, near the given world origin.
  function automatic logic [29:0] column_at(int bank, int sram, int address, logic [14:0] ox, logic [14:0] oy);
    logic [6:0] y;
    logic [6:0] x;
    y = 7'(address);
    x[6] = 1'(address >> 7);
    x[5:3] = 3'(sram) ^ y[5:3];
    x[2:0] = 3'(bank) ^ y[2:0];
    return {oy + 15'(7'(y - oy[6:0])), ox + 15'(7'(x - ox[6:0]))};
  endfunction

  // CORE MONITOR STATE
  occ_volume   model;
  int          core_reset_edges   = 0;
  bit          core_checks        = 1'b0;
  longint      core_reset_cycle   = 0;
  longint      core_release_cycle = 0;
  realtime     core_reset_time    = 0;
  bit          core_ready_seen    = 1'b0;
  longint      core_ready_cycle   = 0;
  request_t    outstanding [$];
  logic [31:0] read_count         = '0;
  logic [31:0] read_ring [64];
  counts_t     quiet_ring [64];
  bit          upd_fired          = 1'b0;
  bit          rdq_fired          = 1'b0;
  bit          rdo_hold           = 1'b0;
  logic [255:0] rdo_held_data     = '0;
  logic [1:0]  rdo_held_user      = '0;
  int          rdo_ready_run      = 0;
  int          rdq_low_run        = 0;
  int          buffer_held        = 0;            // beats in the output buffer before this edge
  bit          buffer_entering    = 1'b0;
  longint      lanes_taken        = 0;
  longint      beats_taken        = 0;
  longint      reads_checked      = 0;
  longint      last_upd_cycle     = 0;
  longint      headers_fired      = 0;
  logic [255:0] previous_beat     = '0;
  bit          strict_rdq_ready   = 1'b1;
  bit          no_pause_expected  = 1'b0;         // no clear or update can wait 16 cycles for its SRAM
  longint      header_cycle       = 0;            // transfer of the last header

  initial begin
    for (int i = 0; i < 64; i++) begin
      read_ring[i] = '0;
      quiet_ring[i] = '{default: '0};
    end
  end

  function automatic int present_lanes(logic [31:0] keep);
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < 4; lane++)
      if (keep[8*lane +: 8] == 8'hff)
        lanes++;
    return lanes;
  endfunction

  function automatic void check_response(request_t r);
    string why;
    if ($isunknown({rdo_tdata, rdo_tuser}))
      fail($sformatf("readout (%0d,%0d) has unknown bits", r.x, r.y));
    if (!model.check_readout(r, rdo_tdata, rdo_tuser, why)) begin
      // One driver per OR-bus lane: name a beat that is the OR of two words.
      for (int half = 0; half < 2; half++)
        if (rdo_tdata[128*half +: 128] == (previous_beat[128*half +: 128] | rdo_tdata[128*half +: 128])
            && previous_beat[128*half +: 128] != '0 && rdo_tdata[128*half +: 128] != previous_beat[128*half +: 128])
          $display("half %0d of the beat may hold the OR of two words (previous beat %032h)", half, previous_beat[128*half +: 128]);
      fail(why);
    end
    previous_beat = rdo_tdata;
    reads_checked++;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    upd_fired = 1'b0;
    rdq_fired = 1'b0;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      if (upd_tready !== 1'b0 || rdq_tready !== 1'b0)
        fail($sformatf("reset edge %0d, %0.3f ns after core_rst_n fell: upd_tready %b rdq_tready %b with upd_tvalid %b rdq_tvalid %b, expected 0",
                       core_reset_edges, $realtime - core_reset_time, upd_tready, rdq_tready, upd_tvalid, rdq_tvalid));
      if (core_reset_edges == 1) begin
        core_reset_cycle = core_cycle;
        model.reset();
        outstanding.delete();
        read_count = '0;
        core_ready_seen = 1'b0;
        rdo_hold = 1'b0;
        rdq_low_run = 0;
        previous_beat = '0;
      end else begin
        core_checks = 1'b1;
        if (rdo_tvalid !== 1'b0)
          fail($sformatf("reset edge %0d: rdo_tvalid %b, expected 0", core_reset_edges, rdo_tvalid));
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = core_cycle;
        core_reset_edges = 0;
      end
      if (core_checks)
        core_edge();
    end
  end

  // The readies fall with core_rst_n, before any core_clk edge.
  always @(negedge core_rst_n) begin
    #(0.01);
    if (upd_tready !== 1'b0 || rdq_tready !== 1'b0)
      fail($sformatf("upd_tready %b rdq_tready %b with upd_tvalid %b rdq_tvalid %b 10 ps after core_rst_n fell, expected 0",
                     upd_tready, rdq_tready, upd_tvalid, rdq_tvalid));
  end

  task automatic core_edge();
    model.tick(core_cycle);
    read_ring[core_cycle % 64] = read_count;
    quiet_ring[core_cycle % 64] = model.quiet_counts;

    if ($isunknown({upd_tready, rdq_tready, rdo_tvalid}))
      fail($sformatf("unknown ready or valid: upd_tready %b rdq_tready %b rdo_tvalid %b", upd_tready, rdq_tready, rdo_tvalid));
    if (core_cycle - core_release_cycle < INIT_CYCLES && (upd_tready || rdq_tready))
      fail($sformatf("ready %0d cycles after core reset release, before the initial clear", core_cycle - core_release_cycle));
    if (upd_tready && !core_ready_seen) begin
      core_ready_seen = 1'b1;
      core_ready_cycle = core_cycle;
    end

    // output buffer room
    // A beat enters the buffer at the edge before it can first be valid, and
    // must find at most nine beats held there.
    buffer_held = 0;
    buffer_entering = 1'b0;
    foreach (outstanding[i]) begin
      if (outstanding[i].cycle + READ_LATENCY - 1 < core_cycle)
        buffer_held++;
      else if (outstanding[i].cycle + READ_LATENCY - 1 == core_cycle)
        buffer_entering = 1'b1;
    end
    if (buffer_entering && buffer_held > OUTPUT_BEATS - 1)
      fail($sformatf("a beat enters the output buffer behind %0d held beats", buffer_held));

    // responses
    if (rdo_tvalid) begin
      if (outstanding.size() == 0)
        fail("rdo_tvalid with no readout in flight");
      else if (core_cycle < outstanding[0].cycle + READ_LATENCY)
        fail($sformatf("beat of readout (%0d,%0d) taken at cycle %0d is valid %0d cycles later", outstanding[0].x,
                       outstanding[0].y, outstanding[0].cycle, core_cycle - outstanding[0].cycle));
      if (rdo_hold && (rdo_tdata !== rdo_held_data || rdo_tuser !== rdo_held_user))
        fail("rdo_tdata or rdo_tuser changed while the beat waited for rdo_tready");
      if (rdo_tready) begin
        check_response(outstanding.pop_front());
        rdo_hold = 1'b0;
      end else begin
        rdo_hold = 1'b1;
        rdo_held_data = rdo_tdata;
        rdo_held_user = rdo_tuser;
      end
    end else begin
      if (rdo_hold)
        fail("rdo_tvalid fell before its beat was transferred");
      if (outstanding.size() > 0 && core_cycle >= outstanding[0].cycle + READ_LATENCY)
        fail($sformatf("readout (%0d,%0d) taken at cycle %0d has no beat after %0d cycles", outstanding[0].x, outstanding[0].y,
                       outstanding[0].cycle, core_cycle - outstanding[0].cycle));
    end

    // requests, ahead of updates of the same edge
    if (rdq_tvalid && rdq_tready) begin
      rdq_fired = 1'b1;
      outstanding.push_back(model.request(rdq_tdata[14:0], rdq_tdata[29:15], core_cycle));
      read_count++;
      if (outstanding.size() > OUTPUT_BEATS)
        fail($sformatf("%0d readouts in flight, more than the output buffer holds", outstanding.size()));
    end

    // rdq_tready pauses with rdo_tready held at 1
    rdo_ready_run = rdo_tready ? rdo_ready_run + 1 : 0;
    if (no_pause_expected && core_ready_seen && rdo_ready_run > 20 && !rdq_tready)
      fail("rdq_tready paused although no clear or update could wait for its SRAM");
    if (strict_rdq_ready && core_ready_seen && rdo_ready_run > 20 && !rdq_tready) begin
      rdq_low_run++;
      if (rdq_low_run > 64)
        fail("rdq_tready stays low with rdo_tready held at 1");
    end else begin
      if (rdq_low_run > 16)
        fail($sformatf("rdq_tready low for %0d cycles with rdo_tready held at 1, longer than a starvation pause", rdq_low_run));
      rdq_low_run = 0;
    end

    // updates
    if (upd_tvalid && upd_tready) begin
      upd_fired = 1'b1;
      model.apply_beat(upd_tuser, upd_tdata, upd_tkeep, core_cycle);
      if (model.prior_open)
        fail("a header was transferred while a PRIOR write was in progress, so its prior is open");
      beats_taken++;
      last_upd_cycle = core_cycle;
      if (upd_tuser) begin
        headers_fired++;
        header_cycle = core_cycle;
      end else
        lanes_taken += present_lanes(upd_tkeep);
    end
  endtask

  // CORE DRIVERS
  always @(negedge core_clk) begin
    if (drivers_on) begin
      beat_t beat;
      if (upd_fired) begin
        upd_tvalid = 1'b0;
        upd_fired = 1'b0;
      end
      if (!upd_tvalid && upd_queue.size() > 0 && pick(100) < upd_rate_pct) begin
        beat = upd_queue.pop_front();
        upd_tdata = beat.data;
        upd_tkeep = beat.keep;
        upd_tuser = beat.header;
        upd_tvalid = 1'b1;
      end
      if (rdq_fired) begin
        rdq_tvalid = 1'b0;
        rdq_fired = 1'b0;
      end
      if (!rdq_tvalid && rdq_queue.size() > 0 && pick(100) < rdq_rate_pct) begin
        rdq_tdata = rdq_queue.pop_front();
        rdq_tvalid = 1'b1;
      end
      rdo_tready = pick(100) < rdo_ready_pct;
    end
  end

  // CAMERA BUS
  typedef struct {
    bit           known;
    bit           maybe_idle;                     // taken while the synchronized reset may still hold
    bit           valid;
    logic [511:0] data;
  } cam_expect_t;

  cam_expect_t cam_expect [2];
  int          cam_reset_edges   = 0;
  bit          cam_checks        = 1'b0;
  int          cam_release_edges = 100;
  bit          cam_traffic       = 1'b0;
  int          cam_valid_pct     = 80;
  longint      cam_beats_checked = 0;

  initial begin
    cam_expect[0] = '{default: '0};
    cam_expect[1] = '{default: '0};
  end

  always @(posedge cam_clk) begin
    cam_expect_t next;
    if (cam_expect[1].known) begin
      if (cam_out_valid !== cam_expect[1].valid && !(cam_expect[1].maybe_idle && cam_out_valid === 1'b0))
        fail($sformatf("cam_out_valid %b, expected %b", cam_out_valid, cam_expect[1].valid));
      if (cam_out_valid === 1'b1 && cam_expect[1].valid) begin
        if (cam_out_data !== cam_expect[1].data)
          fail("cam_out_data differs from cam_in_data two cam_clk edges earlier");
        cam_beats_checked++;
      end
    end
    next.known = cam_checks;
    next.valid = cam_in_valid;
    next.data = cam_in_data;
    next.maybe_idle = cam_release_edges < 4;
    cam_expect[1] = cam_expect[0];
    cam_expect[0] = next;
    if (cam_rst_n !== 1'b1) begin
      cam_reset_edges++;
      cam_release_edges = 0;
      cam_expect[0].maybe_idle = 1'b1;
      if (cam_reset_edges == 1) begin
        cam_expect[0].known = 1'b0;
        cam_expect[1].known = 1'b0;
      end else begin
        cam_checks = 1'b1;
        cam_expect[0] = '{known: 1'b1, maybe_idle: 1'b0, valid: 1'b0, data: '0};
        cam_expect[1] = '{known: 1'b1, maybe_idle: 1'b0, valid: 1'b0, data: '0};
      end
    end else begin
      cam_reset_edges = 0;
      if (cam_release_edges < 100)
        cam_release_edges++;
    end
  end

  always @(negedge cam_clk) begin
    if (cam_traffic) begin
      cam_in_valid = cam_rst_n && cam_release_edges == 0 || pick(100) < cam_valid_pct;
      cam_in_data = {cam_in_data[479:0], random32()};
    end
  end

  // REGISTER PORT MONITOR
  int      reg_reset_edges = 0;
  bit      reg_checks      = 1'b0;
  bit      reg_ack_before  = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2)
        reg_checks = 1'b1;
      if (reg_reset_edges >= 3 && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail($sformatf("reg_ack %b reg_rdata %08h during register-port reset", reg_ack, reg_rdata));
    end else begin
      reg_reset_edges = 0;
      if (reg_checks && $isunknown(reg_ack))
        fail("reg_ack unknown");
      // No acknowledge rises while the core is held in reset.
      if (reg_checks && reg_ack === 1'b1 && !reg_ack_before && core_rst_n === 1'b0
          && $realtime - core_reset_time > 3.0 * reg_period)
        fail("reg_ack rose while the core was in reset");
    end
    reg_ack_before = reg_ack === 1'b1;
  end

  // REGISTER HOST
  typedef struct {
    logic [31:0] data;
    longint      request_cycle;
    longint      ack_cycle;
  } access_t;

  task automatic reg_wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 1000)
        fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic reg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata, output access_t result);
    int waited;
    reg_wait_ack_low();
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    model.prior_writing = we && addr == ADDR_PRIOR;
    result.request_cycle = core_cycle;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("no reg_ack for the access to address %0d", addr));
    end while (reg_ack !== 1'b1);
    model.prior_writing = 1'b0;
    result.ack_cycle = core_cycle;
    result.data = reg_rdata;
    @(negedge reg_clk);
    if (!we && reg_rdata !== result.data)
      fail("reg_rdata changed while reg_ack was 1");
    reg_req = 1'b0;
    reg_we = pick(2);
    reg_addr = 6'(pick(64));
    reg_wdata = random32();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 1000)
        fail("reg_ack stays high after reg_req fell");
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [5:0] addr, logic [31:0] value);
    access_t result;
    reg_access(1'b1, addr, value, result);
    if (addr == ADDR_PRIOR)
      model.prior = value;
  endtask

  // Read a register and judge the value against the model.
  task automatic reg_check(logic [5:0] addr, output logic [31:0] value);
    access_t result;
    longint  reset_cycle;
    reset_cycle = core_reset_cycle;
    reg_access(1'b0, addr, '0, result);
    value = result.data;
    if (core_reset_cycle != reset_cycle)
      return;                                     // judged by the reset tests themselves
    judge_register(addr, result);
  endtask

  function automatic void judge_register(logic [5:0] addr, access_t result);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    counts_t     quiet;
    bit          quiet_at_request;
    value = result.data;
    quiet_at_request = result.request_cycle >= model.quiet_deadline();
    if (result.request_cycle - 17 > core_reset_cycle && core_cycle - (result.request_cycle - 17) < 64)
      quiet = quiet_ring[(result.request_cycle - 17) % 64];
    else
      quiet = '{default: '0};
    if ($isunknown(value))
      fail($sformatf("register %0d read has unknown bits %08h", addr, value));
    case (addr)
      ADDR_ID:
        if (value != BLOCK_ID)
          fail($sformatf("ID reads %08h, expected %08h", value, BLOCK_ID));
      ADDR_PRIOR:
        if (value != model.prior)
          fail($sformatf("PRIOR reads %08h, expected %08h", value, model.prior));
      ADDR_ORIGIN: begin
        int first;
        int found;
        first = model.confirmed_header;
        if (quiet_at_request && model.quiet_header > first)
          first = model.quiet_header;
        found = -1;
        for (int h = first; h < model.header_count(); h++)
          if (value[29:0] == {model.headers[h].oy, model.headers[h].ox}) begin
            found = h;
            break;
          end
        if (found < 0)
          fail($sformatf("ORIGIN reads %08h, not the origin of a header from %0d on (last %04h,%04h)", value, first,
                         model.last_header().ox, model.last_header().oy));
      end
      ADDR_STATUS: begin
        if (result.ack_cycle < core_release_cycle + INIT_CYCLES && result.request_cycle > core_reset_cycle && !value[0])
          fail($sformatf("STATUS %08h shows no initial clear %0d cycles after core reset release", value,
                         result.ack_cycle - core_release_cycle));
        if (value[0] && core_ready_seen && core_ready_cycle < result.request_cycle)
          fail($sformatf("STATUS %08h shows the initial clear after upd_tready rose", value));
        if (value[1] && quiet_at_request && core_ready_seen)
          fail($sformatf("STATUS %08h shows a recycle pending in a quiet block", value));
      end
      ADDR_UPDATES, ADDR_DROPS, ADDR_MALFORMED, ADDR_SLABS: begin
        case (addr)
          ADDR_UPDATES: begin
            low = quiet.updates;
            high = model.counts.updates;
          end
          ADDR_DROPS: begin
            low = quiet.drops;
            high = model.counts.drops;
          end
          ADDR_MALFORMED: begin
            low = quiet.malformed;
            high = model.counts.malformed;
          end
          default: begin
            low = quiet.slabs;
            high = model.counts.slabs;
          end
        endcase
        if (value - low > high - low)
          fail($sformatf("counter %0d reads %0d, expected %0d to %0d", addr, value, low, high));
      end
      ADDR_READS: begin
        low = result.request_cycle - 17 > core_reset_cycle ? read_ring[(result.request_cycle - 17) % 64] : '0;
        high = read_count;
        if (value - low > high - low)
          fail($sformatf("READ_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
      default:
        if (value != '0)
          fail($sformatf("unmapped address %0d reads %08h", addr, value));
    endcase
  endfunction

  task automatic reg_read(logic [5:0] addr);
    logic [31:0] value;
    reg_check(addr, value);
  endtask

  task automatic check_all_registers();
    for (int addr = 0; addr < 9; addr++)
      reg_read(6'(addr));
  endtask

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_stream_empty();
    int waited;
    waited = 0;
    while (upd_queue.size() > 0 || upd_tvalid || rdq_queue.size() > 0 || rdq_tvalid || outstanding.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000)
        fail($sformatf("stream does not drain: %0d beats, %0d readouts queued, %0d in flight, upd_tready %b", upd_queue.size(),
                       rdq_queue.size(), outstanding.size(), upd_tready));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!core_ready_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * INIT_CYCLES + 200)
        fail("upd_tready does not rise after the initial clear");
    end
  endtask

  // Wait until the model counts the block as quiet. A pending recycle is
  // proven finished by ORIGIN (the header was taken) and then STATUS.
  task automatic wait_quiet();
    access_t result;
    int      polls;
    wait_stream_empty();
    if (model.needs_confirmation() && model.origin_proves_last()) begin
      polls = 0;
      do begin
        reg_access(1'b0, ADDR_ORIGIN, '0, result);
        polls++;
        if (polls > 200)
          fail("ORIGIN does not show the origin of the last header");
      end while (result.data[29:0] != {model.last_header().oy, model.last_header().ox});
      polls = 0;
      do begin
        reg_access(1'b0, ADDR_STATUS, '0, result);
        polls++;
        if (polls > 400)
          fail("STATUS shows a recycle pending for too long");
      end while (result.data[1]);
      model.recycles_done(result.ack_cycle);
    end
    while (core_cycle <= model.quiet_deadline())
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // SETTLED READBACK
  task automatic read_back(logic [14:0] x, logic [14:0] y);
    read_column(x, y);
  endtask

  task automatic read_back_sample(int count);
    for (int i = 0; i < count; i++)
      read_window(pick(WINDOW + 8) - 4, pick(WINDOW + 8) - 4);
    wait_stream_empty();
  endtask

  task automatic check_counters_settled();
    logic [31:0] value;
    reg_check(ADDR_UPDATES, value);
    if (value != model.counts.updates)
      fail($sformatf("UPD_COUNT %0d, expected %0d", value, model.counts.updates));
    reg_check(ADDR_DROPS, value);
    if (value != model.counts.drops)
      fail($sformatf("DROP_COUNT %0d, expected %0d", value, model.counts.drops));
    reg_check(ADDR_MALFORMED, value);
    if (value != model.counts.malformed)
      fail($sformatf("MALFORMED_COUNT %0d, expected %0d", value, model.counts.malformed));
    reg_check(ADDR_SLABS, value);
    if (value != model.counts.slabs)
      fail($sformatf("SLAB_COUNT %0d, expected %0d", value, model.counts.slabs));
    reg_check(ADDR_READS, value);
    if (value != read_count)
      fail($sformatf("READ_COUNT %0d, expected %0d", value, read_count));
    reg_check(ADDR_ORIGIN, value);
    if (value[29:0] != {model.last_header().oy, model.last_header().ox})
      fail($sformatf("ORIGIN %08h in a quiet block, expected %04h,%04h", value, model.last_header().ox, model.last_header().oy));
    reg_check(ADDR_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATUS %08h in a quiet block", value));
  endtask

  task automatic request_prior_write(logic [31:0] value);
    reg_we = 1'b1;
    reg_addr = ADDR_PRIOR;
    reg_wdata = value;
    reg_req = 1'b1;
  endtask

  // RESETS
  task automatic core_reset_pulse(real cycles);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic cam_reset_pulse(real cycles);
    cam_rst_n = 1'b0;
    #(cycles * cam_period);
    cam_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real cycles);
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    #(cycles * reg_period);
    reg_rst_n = 1'b1;
  endtask

  // A register-port reset of minimum length, in which the host lowers
  // reg_req just after the first reg_clk edge, the latest it may.
  task automatic reg_reset_late_host();
    reg_rst_n = 1'b0;
    fork
      begin
        #(REG_RESET_CYCLES * reg_period);
        reg_rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        #(0.1 * reg_period);
        reg_req = 1'b0;
      end
    join
  endtask

  // Asserted a fraction of a period after a falling edge, so that exactly the minimum number of rising edges is seen.
  task automatic core_reset_minimum();
    @(negedge core_clk);
    #(0.1 * core_period);
    core_reset_pulse(CORE_RESET_CYCLES);
  endtask

  task automatic cam_reset_minimum();
    @(negedge cam_clk);
    #(0.2 * cam_period);
    cam_reset_pulse(CAM_RESET_CYCLES);
  endtask

  task automatic reg_reset_minimum();
    @(negedge reg_clk);
    #(0.3 * reg_period);
    reg_reset_pulse(REG_RESET_CYCLES);
  endtask

  // After a core reset the model starts again from the reset state.
  function automatic void stream_restart();
    upd_queue.delete();
    rdq_queue.delete();
    stream_ox = '0;
    stream_oy = '0;
  endfunction

  // STARTUP
  // Inputs toggle at random before the first reset, so the block starts
  // from whatever state they leave. All three resets then come together
  // at their minimum lengths, and a transfer waits on every port for the
  // first cycle after release.
  task automatic startup();
    access_t result;
    repeat (24) begin
      @(negedge core_clk);
      upd_tvalid = random32();
      upd_tdata = {8{random32()}};
      upd_tkeep = random32();
      upd_tuser = random32();
      rdq_tvalid = random32();
      rdq_tdata = random32();
      rdo_tready = random32();
      cam_in_valid = random32();
      cam_in_data = {16{random32()}};
    end
    upd_tvalid = 1'b0;
    rdq_tvalid = 1'b0;
    stream_restart();
    send_random_beat();
    read_window(pick(WINDOW), pick(WINDOW));
    drivers_on = 1'b1;
    cam_traffic = 1'b1;
    fork
      core_reset_minimum();
      cam_reset_minimum();
      reg_reset_minimum();
    join
    reg_access(1'b0, ADDR_ID, '0, result);
    if (result.data != BLOCK_ID)
      fail($sformatf("ID reads %08h in the first access after reset", result.data));
    wait_ready();
  endtask

  // TESTS
  task automatic set_prior(logic [31:0] value);
    logic [31:0] seen;
    reg_write(ADDR_PRIOR, value);
    reg_check(ADDR_PRIOR, seen);
  endtask

  task automatic test_workload();
    int          cycles;
    longint      lanes_start;
    longint      cycle_start;
    real         rate;
    cycles = 16000;
    void'($value$plusargs("cycles=%d", cycles));
    set_prior(random32());
    cam_valid_pct = 75;
    for (int c = 0; c < cycles; c++) begin
      @(posedge core_clk);
      if (c == 256) begin
        lanes_start = lanes_taken;
        cycle_start = core_cycle;
      end
      if (c % 2048 == 2047) begin
        if ((c / 2048) % 2 == 0)
          send_step(1, 0);
        else
          send_step(0, 1);
      end
      while (upd_queue.size() < 2)
        send_random_beat();
      if (c % 8 == 0)
        read_window(pick(WINDOW), pick(WINDOW));
    end
    rate = real'(lanes_taken - lanes_start) / real'(core_cycle - cycle_start);
    $display("FIGURE sustained_rate %0.4f", rate);
    $display("sustained rate %0.4f updates per cycle over %0d cycles, %0d readouts checked", rate, core_cycle - cycle_start,
             reads_checked);
    wait_quiet();
    read_back_sample(64);
    check_counters_settled();
  endtask

  // Forwarding issues a run of updates to one word at one a cycle in its
  // bank, so the stream takes the run's lanes at that rate once the queue
  // is full. The bound leaves room for the first cycles, in which the queue
  // fills at two entries a cycle.
  localparam real RUN_RATE_BOUND = 0.9;
  logic [29:0] run_columns [$];

  task automatic one_word_run(int bank, int beats);
    logic [29:0] column;
    longint      beats_start;
    longint      first_cycle;
    real         rate;
    column = column_at(bank, pick(8), pick(256), stream_ox, stream_oy);
    run_columns.push_back(column);
    beats_start = beats_taken;
    for (int b = 0; b < beats; b++)
      send_updates(lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta()),
                   lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta()),
                   lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta()),
                   lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta()));
    while (beats_taken == beats_start)
      @(posedge core_clk);
    first_cycle = last_upd_cycle;
    while (beats_taken < beats_start + beats)
      @(posedge core_clk);
    rate = real'(4 * (beats - 1)) / real'(last_upd_cycle - first_cycle);
    $display("run of %0d updates to one word of bank %0d taken at %0.3f a cycle", 4 * beats, bank, rate);
    if (rate < RUN_RATE_BOUND)
      fail($sformatf("a run of %0d updates to one word of bank %0d is taken at %0.3f a cycle, below %0.2f", 4 * beats, bank,
                     rate, RUN_RATE_BOUND));
  endtask

  // R8: runs of updates to one word, and to two words of one SRAM
  task automatic test_same_word();
    longint lanes_start;
    longint beats_start;
    longint cycle_start;
    real    rate;
    set_prior(32'h7777_8888);
    rdq_rate_pct = 8;
    lanes_start = lanes_taken;
    beats_start = beats_taken;
    for (int burst = 0; burst < 24; burst++) begin
      int          col;
      int          row;
      int          other_col;
      int          kind;
      logic [1:0]  z;
      col = pick(WINDOW);
      row = pick(WINDOW);
      other_col = (col + 64) % WINDOW;            // same bank and SRAM, other word
      kind = burst % 4;
      z = 2'(pick(4));
      for (int beat = 0; beat < 24; beat++) begin
        logic [63:0] lanes [4];
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] delta;
          delta = pick(2) ? {8{4'(pick(2) ? 7 : 8)}} : random_delta();
          case (kind)
            0: lanes[lane] = window_lane(col, row, z, delta);
            1: lanes[lane] = window_lane(col, row, 2'(pick(4)), delta);
            2: lanes[lane] = window_lane(lane % 2 ? other_col : col, row, z, delta);
            default: lanes[lane] = window_lane(col, (row + 8 * (lane % 2)) % WINDOW, z, delta);
          endcase
        end
        send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
        if (beat % 3 == 0)
          read_window(col, row);
      end
    end
    while (beats_taken == beats_start)
      @(posedge core_clk);
    cycle_start = core_cycle - 1;
    while (upd_queue.size() > 0 || upd_tvalid)
      @(posedge core_clk);
    rate = real'(lanes_taken - lanes_start) / real'(last_upd_cycle - cycle_start);
    $display("FIGURE same_word_rate %0.4f", rate);
    $display("same-word rate %0.4f updates per cycle over %0d cycles", rate, last_upd_cycle - cycle_start);
    rdq_rate_pct = 100;
    wait_quiet();

    // a run to one word in every bank, without readouts
    for (int bank = 0; bank < 8; bank++)
      one_word_run(bank, 40);
    wait_quiet();
    foreach (run_columns[i])
      read_column(run_columns[i][14:0], run_columns[i][29:15]);
    read_back_sample(64);
    check_counters_settled();
  endtask

  // Updates near the slab edges of the current window, where recycles start and end.
  function automatic void send_edge_updates(int beats);
    int edges [8] = '{0, 1, 2, 63, 64, 125, 126, 127};
    for (int b = 0; b < beats; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++)
        if (pick(2))
          lanes[lane] = window_lane(edges[pick(8)], pick(WINDOW), 2'(pick(4)), random_delta());
        else
          lanes[lane] = window_lane(pick(WINDOW), edges[pick(8)], 2'(pick(4)), random_delta());
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
  endfunction

  function automatic void read_edges(int count);
    int edges [10] = '{-2, -1, 0, 1, 63, 64, 126, 127, 128, 129};
    for (int i = 0; i < count; i++)
      if (pick(2))
        read_window(edges[pick(10)], pick(WINDOW));
      else
        read_window(pick(WINDOW), edges[pick(10)]);
  endfunction

  task automatic recycle_step(int dx, int dy, bit settle);
    send_edge_updates(16);
    read_edges(8);
    send_step(dx, dy);
    send_edge_updates(8);
    read_edges(24);
    wait_stream_empty();
    if (settle) begin
      wait_quiet();
      read_edges(48);
      wait_stream_empty();
    end
  endtask

  task automatic test_recycle();
    logic [31:0] value;
    access_t     result;
    int          taken;
    longint      header_cycle;
    set_prior(32'h1234_5678);

    // step sizes
    recycle_step(0, 0, 1);
    recycle_step(1, 0, 0);
    recycle_step(0, 1, 1);
    recycle_step(-1, 0, 0);
    recycle_step(0, -1, 1);
    recycle_step(1, 1, 0);
    recycle_step(-16, 3, 1);
    recycle_step(127, 0, 1);
    set_prior(32'h8F07_1E2D);
    recycle_step(0, 128, 1);
    recycle_step(200, -3, 1);
    recycle_step(-16384, 0, 1);
    recycle_step(0, -16384, 1);
    recycle_step(-128, 129, 1);
    recycle_step(-200, 1000, 1);

    // steps of 4096 whose magnitude has no other bit above 6
    set_prior(32'h6B2D_94F0);
    recycle_step(4096, 0, 1);
    set_prior(32'hD4F0_2B69);
    recycle_step(0, -4096, 1);
    set_prior(32'h3CA5_0F78);
    recycle_step(-4096, 4096, 1);

    // 15-bit wrap of the origin
    send_header(15'h7FF0, 15'h7FFA);
    wait_quiet();
    recycle_step(40, 20, 1);
    recycle_step(-60, -7, 1);
    recycle_step(5, -30, 1);

    // header while a recycle is pending
    send_edge_updates(8);
    send_step(128, 128);
    send_step(1, 0);
    send_edge_updates(12);
    taken = headers_fired + 2;
    while (headers_fired < taken)
      @(posedge core_clk);
    header_cycle = core_cycle;
    taken = 0;
    repeat (64) begin
      @(posedge core_clk);
      if (upd_tvalid && upd_tready)
        taken++;
    end
    if (taken > 3)
      fail($sformatf("%0d beats taken within 64 cycles of a header behind a recycle of 256 slabs", taken));
    wait_quiet();
    read_edges(48);
    wait_stream_empty();
    check_counters_settled();

    // PRIOR written during a recycle keeps the prior latched at its header
    send_edge_updates(8);
    send_step(0, 128);
    wait_stream_empty();
    do
      reg_access(1'b0, ADDR_ORIGIN, '0, result);
    while (result.data[29:0] != {model.last_header().oy, model.last_header().ox});
    reg_write(ADDR_PRIOR, 32'hC3C3_3C3C);
    reg_access(1'b0, ADDR_STATUS, '0, result);
    $display("STATUS %08h after the PRIOR write behind a 128-slab header", result.data);
    read_edges(16);
    wait_quiet();
    read_edges(32);

    // PRIOR written while a header waits in the input stage behind a long
    // recycle. The header was transferred first, so it keeps the old value.
    set_prior(32'h4B1E_B4E1);
    send_step(0, 128);
    send_step(1, 0);
    taken = headers_fired + 2;
    while (headers_fired < taken)
      @(posedge core_clk);
    reg_write(ADDR_PRIOR, 32'h2DD2_C33C);
    reg_access(1'b0, ADDR_ORIGIN, '0, result);
    if (result.data[29:0] == {model.last_header().oy, model.last_header().ox})
      fail("the header was taken before the PRIOR write was acknowledged, so the write was not tested against it");
    wait_quiet();
    for (int row = 0; row < 24; row++)
      read_window(WINDOW - 1, pick(WINDOW));
    read_edges(24);
    wait_stream_empty();

    recycle_step(3, 0, 1);
    check_all_registers();
    check_counters_settled();
  endtask

  // R4: leaving and entering column read in every cycle around a header
  task automatic around_header(int dx, int dy, int col, int row);
    int          leave_col;
    int          leave_row;
    int          enter_col;
    int          enter_row;
    leave_col = dx > 0 ? col : (dx < 0 ? WINDOW - 1 : col);
    leave_row = dy > 0 ? row : (dy < 0 ? WINDOW - 1 : row);
    enter_col = leave_col + (dx > 0 ? WINDOW : (dx < 0 ? -WINDOW : 0));
    enter_row = leave_row + (dy > 0 ? WINDOW : (dy < 0 ? -WINDOW : 0));
    for (int z = 0; z < 4; z++)
      send_updates(window_lane(leave_col, leave_row, 2'(z), random_delta()), window_lane(leave_col ^ 1, leave_row, 2'(z), random_delta()),
                   window_lane(leave_col, leave_row, 2'(z), random_delta()), random_lane());
    wait_stream_empty();
    rdq_queue.delete();
    for (int i = 0; i < 200; i++) begin
      read_window(leave_col, leave_row);
      read_window(enter_col, enter_row);
    end
    wait_cycles(30);
    send_step(dx, dy);
    for (int i = 0; i < 6; i++)
      send_updates(window_lane(enter_col - dx, enter_row - dy, 2'(pick(4)), random_delta()),
                   window_lane((enter_col - dx) ^ 1, enter_row - dy, 2'(pick(4)), random_delta()), random_lane(), random_lane());
    wait_stream_empty();
  endtask

  // Columns of one bank and SRAM, for readouts that meet updates and clears there.
  task automatic one_sram_readouts(int bank, int sram, int count);
    for (int i = 0; i < count; i++) begin
      logic [29:0] column;
      column = column_at(bank, sram, pick(256), stream_ox, stream_oy);
      read_column(column[14:0], column[29:15]);
    end
  endtask

  function automatic void one_sram_updates(int bank, int sram, int beats);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] column;
        column = column_at(bank, sram, pick(256), stream_ox, stream_oy);
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
  endfunction

  // FULL OUTPUT BUFFER
  localparam int FULL_PAIRS = 16;

  logic [29:0] full_pairs [FULL_PAIRS];

  // Every voxel of both words of each pair takes a delta. An overwritten or
  // repeated slot shows in the data only if the settled beats differ from
  // zero and from the next pair's, so that is checked before any readout.
  task automatic prepare_full_pairs();
    logic [127:0] words [FULL_PAIRS][2];
    bit           marked;

    for (int i = 0; i < FULL_PAIRS; i++) begin
      logic [14:0] x;
      logic [14:0] y;
      bit          repeated;
      do begin
        x = stream_ox + 15'(pick(WINDOW - 2) + 1);
        y = stream_oy + 15'(pick(WINDOW));
        repeated = 1'b0;
        for (int j = 0; j < i; j++)
          if (full_pairs[j] == {y, x} || full_pairs[j] == {y, x ^ 15'd1})
            repeated = 1'b1;
      end while (repeated);
      full_pairs[i] = {y, x};
      for (int half = 0; half < 2; half++)
        send_updates(lane_of(x ^ 15'(half), y, 2'd0, random_delta()), lane_of(x ^ 15'(half), y, 2'd1, random_delta()),
                     lane_of(x ^ 15'(half), y, 2'd2, random_delta()), lane_of(x ^ 15'(half), y, 2'd3, random_delta()));
    end
    wait_quiet();

    foreach (full_pairs[i])
      for (int half = 0; half < 2; half++)
        words[i][half] = model.settled_word(full_pairs[i][14:0] ^ 15'(half), full_pairs[i][29:15], marked);
    foreach (full_pairs[i])
      for (int half = 0; half < 2; half++)
        if (words[i][half] == '0 || words[i][half] == words[(i + 1) % FULL_PAIRS][half])
          fail($sformatf("word %0d of pair %0d reads %032h, zero or as in the next pair, so a lost beat would not show", half,
                         i, words[i][half]));
  endtask

  // The pairs are read in turn with rdo_tready held at 0 until all ten beats
  // are held, then rdo_tready follows the pattern while the readouts go on.
  task automatic full_buffer_round(string pattern, int first, int reads);
    int waited;
    int step;

    rdo_ready_pct = 0;
    for (int i = 0; i < reads; i++) begin
      logic [29:0] column;
      column = full_pairs[(first + i) % FULL_PAIRS];
      read_column(column[14:0], column[29:15]);
    end

    // fill
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("%0d readouts taken with rdo_tready held at 0, fewer than the %0d beats of the output buffer",
                       outstanding.size(), OUTPUT_BEATS));
    end while (outstanding.size() < OUTPUT_BEATS || core_cycle < outstanding[OUTPUT_BEATS - 1].cycle + READ_LATENCY);
    repeat (8)
      @(negedge core_clk);
    if (rdq_tready)
      fail("rdq_tready is 1 with the output buffer full");

    // release
    step = 0;
    while (rdq_queue.size() > 0 || rdq_tvalid || outstanding.size() > 0) begin
      rdo_ready_pct = pattern[step % pattern.len()] == "1" ? 100 : 0;
      @(posedge core_clk);
      step++;
      if (step > 20 * reads)
        fail($sformatf("%0d readouts left after %0d cycles of rdo_tready pattern %s", outstanding.size() + rdq_queue.size(),
                       step, pattern));
    end
    rdo_ready_pct = 100;
  endtask

  task automatic test_readout();
    set_prior(32'h2468_ACE1);

    // isolated and back-to-back readouts, both parities of x
    for (int i = 0; i < 16; i++) begin
      read_window(pick(WINDOW), pick(WINDOW));
      wait_stream_empty();
      wait_cycles(pick(4));
    end
    for (int i = 0; i < 64; i++)
      send_random_beat();
    for (int i = 0; i < 160; i++)
      read_window(pick(WINDOW + 4) - 2, pick(WINDOW + 4) - 2);
    wait_stream_empty();

    // R1: readouts into update bursts on one SRAM, alternating lanes so that an OR of two words shows
    for (int i = 0; i < 40; i++) begin
      one_sram_updates(0, 0, 1);
      one_sram_updates(1, 0, 1);
    end
    for (int i = 0; i < 120; i++) begin
      logic [29:0] column;
      column = column_at(i % 2, 0, pick(256), stream_ox, stream_oy);
      read_column(column[14:0], column[29:15]);
    end
    wait_stream_empty();

    // R3: a readout and an update read on the two SRAMs of one pair
    for (int pair = 0; pair < 4; pair++) begin
      one_sram_updates(pair, 2 * pair + 1, 30);
      one_sram_readouts(pair, 2 * pair, 60);
      wait_stream_empty();
    end

    // backpressure on rdo_tready
    rdo_ready_pct = 40;
    for (int i = 0; i < 32; i++)
      send_random_beat();
    for (int i = 0; i < 150; i++)
      read_window(pick(WINDOW), pick(WINDOW));
    wait_stream_empty();
    // Readouts inside and outside the window alternate while the buffer is
    // full, so a held beat overwritten by the idle response bus shows.
    rdo_ready_pct = 0;
    for (int i = 0; i < 30; i++)
      read_window(pick(WINDOW) + (i % 2) * WINDOW, pick(WINDOW));
    wait_cycles(60);
    if (30 - rdq_queue.size() - rdq_tvalid > OUTPUT_BEATS)
      fail($sformatf("%0d readouts taken while rdo_tready was held at 0", 30 - rdq_queue.size() - rdq_tvalid));
    rdo_ready_pct = 100;

    // full output buffer, then rdo_tready held, toggling and in bursts
    prepare_full_pairs();
    full_buffer_round("1", 0, 24);
    full_buffer_round("10", 5, 40);
    full_buffer_round("1000", 11, 40);
    full_buffer_round("111000000000", 3, 40);

    rdo_ready_pct = 70;
    rdq_rate_pct = 60;
    for (int i = 0; i < 100; i++)
      read_window(pick(WINDOW), pick(WINDOW));
    wait_stream_empty();
    rdo_ready_pct = 100;
    rdq_rate_pct = 100;

    // R2: a readout every cycle to one SRAM while a recycle is pending
    send_edge_updates(8);
    wait_stream_empty();
    one_sram_readouts(3, 5, 400);
    wait_cycles(20);
    send_step(1, 0);
    one_sram_updates(3, 5, 8);
    wait_stream_empty();
    one_sram_readouts(6, 2, 300);
    wait_cycles(10);
    send_step(0, 128);
    wait_stream_empty();
    wait_quiet();

    // R4: leaving and entering column in every cycle around a header
    around_header(1, 0, 0, 37);
    around_header(0, 1, 90, 0);
    around_header(-1, 0, 0, 5);
    around_header(0, -1, 17, 0);
    wait_quiet();
    read_edges(40);
    wait_stream_empty();
    check_counters_settled();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    access_t     result;
    reg_read(ADDR_ID);
    reg_read(ADDR_STATUS);
    check_counters_settled();

    // PRIOR patterns
    set_prior(32'hFFFF_FFFF);
    set_prior(32'h0000_0000);
    set_prior(32'hA5A5_5A5A);
    set_prior(32'h5A5A_A5A5);
    set_prior(random32());

    // counters against known traffic
    for (int i = 0; i < 20; i++)
      send_random_beat();
    upd_queue.push_back(update_beat(random_lane(), lane_of(stream_ox - 1, stream_oy, 0, 1), random_lane(), random_lane(), 32'hFF00_10FF));
    for (int i = 0; i < 10; i++)
      read_window(pick(WINDOW), pick(WINDOW));
    send_step(2, -3);
    for (int i = 0; i < 10; i++)
      send_random_beat();
    wait_stream_empty();
    for (int addr = 4; addr < 9; addr++)
      reg_read(6'(addr));
    wait_quiet();
    check_counters_settled();

    // counters read in mid-traffic
    for (int i = 0; i < 300; i++)
      send_random_beat();
    for (int i = 0; i < 100; i++)
      read_window(pick(WINDOW), pick(WINDOW));
    for (int addr = 2; addr < 9; addr++)
      reg_read(6'(addr));
    wait_quiet();
    check_counters_settled();

    // unmapped addresses read 0 and ignore writes, writes to RO registers are ignored
    for (int addr = 9; addr < 64; addr++) begin
      reg_access(1'b1, 6'(addr), random32(), result);
      reg_read(6'(addr));
    end
    reg_read(ADDR_PRIOR);
    for (int addr = 0; addr < 9; addr++)
      if (addr != ADDR_PRIOR)
        reg_access(1'b1, 6'(addr), random32(), result);
    check_all_registers();
    check_counters_settled();

    // ORIGIN follows headers, STATUS shows a long recycle
    send_step(-300, 77);
    wait_stream_empty();
    reg_access(1'b0, ADDR_STATUS, '0, result);
    $display("STATUS %08h after a header of 256 slabs", result.data);
    wait_quiet();
    check_counters_settled();
    read_back_sample(32);
  endtask

  // Malformed beats: mixed keep bits, absent lanes, lanes outside the window
  function automatic logic [7:0] mixed_keep();
    logic [7:0] keep;
    do
      keep = 8'(random32());
    while (keep == 8'h00 || keep == 8'hff);
    return keep;
  endfunction

  function automatic logic [63:0] outside_lane();
    int col;
    int row;
    case (pick(6))
      0: begin col = -1; row = pick(WINDOW); end
      1: begin col = WINDOW; row = pick(WINDOW); end
      2: begin col = pick(WINDOW); row = -1; end
      3: begin col = pick(WINDOW); row = WINDOW; end
      4: begin col = 16384; row = 16384; end
      default: begin col = WINDOW + pick(32000); row = pick(WINDOW); end
    endcase
    return window_lane(col, row, 2'(pick(4)), random_delta());
  endfunction

  task automatic send_malformed_mix(int beats);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] lanes [4];
      logic [31:0] keep;
      for (int lane = 0; lane < 4; lane++) begin
        case (pick(5))
          0: begin lanes[lane] = random_lane(); keep[8*lane +: 8] = mixed_keep(); end
          1: begin lanes[lane] = random_lane(); keep[8*lane +: 8] = 8'h00; end
          2: begin lanes[lane] = outside_lane(); keep[8*lane +: 8] = 8'hff; end
          3: begin lanes[lane] = outside_lane(); keep[8*lane +: 8] = mixed_keep(); end
          default: begin lanes[lane] = random_lane(); keep[8*lane +: 8] = 8'hff; end
        endcase
      end
      upd_queue.push_back(update_beat(lanes[0], lanes[1], lanes[2], lanes[3], keep));
    end
  endtask

  task automatic test_malformed();
    set_prior(32'h1111_2222);
    send_malformed_mix(200);
    for (int i = 0; i < 60; i++)
      read_window(pick(WINDOW + 4) - 2, pick(WINDOW + 4) - 2);
    wait_quiet();
    check_counters_settled();

    // one kind at a time, every lane position
    for (int lane = 0; lane < 4; lane++) begin
      upd_queue.push_back(update_beat(random_lane(), random_lane(), random_lane(), random_lane(), ~(32'h1 << (8 * lane + pick(8)))));
      upd_queue.push_back(update_beat(random_lane(), random_lane(), random_lane(), random_lane(), ~(32'hFF << (8 * lane))));
      upd_queue.push_back(update_beat(random_lane(), random_lane(), random_lane(), random_lane(), 32'hFF << (8 * lane)));
    end
    upd_queue.push_back(update_beat(random_lane(), random_lane(), random_lane(), random_lane(), 32'h0));
    upd_queue.push_back(update_beat(outside_lane(), outside_lane(), outside_lane(), outside_lane(), '1));
    wait_quiet();
    check_counters_settled();

    // around a header, lanes outside the old window and inside the new one
    send_step(5, -9);
    for (int i = 0; i < 10; i++)
      upd_queue.push_back(update_beat(window_lane(-3, 4, 0, random_delta()), window_lane(130, 2, 1, random_delta()),
                                      random_lane(), outside_lane(), '1));
    send_malformed_mix(60);
    send_step(-70, 40);
    send_malformed_mix(60);
    read_edges(60);
    wait_quiet();
    read_edges(40);
    wait_stream_empty();
    check_counters_settled();
  endtask

  task automatic test_random();
    set_prior(random32());
    for (int round = 0; round < 14; round++) begin
      rdo_ready_pct = pick(3) == 0 ? 50 + pick(50) : 100;
      upd_rate_pct = 60 + pick(41);
      rdq_rate_pct = 30 + pick(71);
      for (int i = 0; i < 80; i++) begin
        case (pick(12))
          0: send_malformed_mix(1);
          1: read_edges(1);
          2, 3: read_window(pick(WINDOW), pick(WINDOW));
          default: send_random_beat();
        endcase
      end
      case (pick(6))
        0: send_step(pick(5) - 2, pick(5) - 2);
        1: send_step(pick(400) - 200, pick(3) - 1);
        2: send_step(pick(3) - 1, pick(65536) - 32768);
        default: ;
      endcase
      send_edge_updates(pick(12));
      read_edges(pick(12));
      wait_stream_empty();
      if (round % 4 == 3) begin
        wait_quiet();
        set_prior(random32());
        read_back_sample(24);
        check_counters_settled();
      end
    end
    rdo_ready_pct = 100;
    upd_rate_pct = 100;
    rdq_rate_pct = 100;
    wait_quiet();
    read_back_sample(48);
    check_counters_settled();
  endtask

  // Traffic on every port of the core while a reset comes.
  task automatic core_traffic(int beats, int reads);
    for (int i = 0; i < beats; i++)
      send_random_beat();
    for (int i = 0; i < reads; i++)
      read_window(pick(WINDOW), pick(WINDOW));
  endtask

  // After a core reset: the readies stay low through the initial clear,
  // every word reads 0, PRIOR and the counters read 0.
  task automatic after_core_reset();
    logic [31:0] value;
    stream_restart();
    send_random_beat();
    read_window(pick(WINDOW), pick(WINDOW));
    wait_ready();
    wait_quiet();
    check_counters_settled();
    reg_check(ADDR_PRIOR, value);
  endtask

  // Columns to read back after a reset, in the banks that queued traffic.
  logic [29:0] touched [$];

  task automatic read_touched();
    foreach (touched[i])
      read_column(touched[i][14:0], touched[i][29:15]);
    touched.delete();
    wait_stream_empty();
  endtask

  // R5: queues full and PRIOR written when the core reset comes
  task automatic fill_one_bank(int bank, int beats);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] column;
        column = column_at(bank, pick(8), pick(256), stream_ox, stream_oy);
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta() | 32'h1111_1111);
        if (touched.size() < 200)
          touched.push_back(column);
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
  endtask

  // Both streams busy, and core_rst_n falls a given time before an edge at
  // which a beat and a request wait with both readies at 1. The monitor
  // fails if either ready is still 1 after the fall.
  task automatic core_reset_before_edge(real lead);
    core_traffic(48, 48);
    wait_cycles(16);
    do begin
      @(posedge core_clk);
      #(0.01);
    end while (!(upd_tready && rdq_tready && upd_tvalid && rdq_tvalid));
    #(core_period - 0.01 - lead);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        @(posedge core_clk);
        if (!(upd_tvalid && rdq_tvalid))
          fail("no beat or request waits at the first edge of the core reset");
      end
    join
    after_core_reset();
  endtask

  task automatic test_reset_alone();
    access_t     result;
    logic [31:0] value;

    // core reset alone in full traffic, at several phases before an edge
    core_reset_before_edge(0.6);
    core_reset_before_edge(0.25 * core_period);
    core_reset_before_edge(0.02 * core_period);

    // R5: core reset alone with queues full, after PRIOR was written
    set_prior(32'h7777_7777);
    fill_one_bank(2, 60);
    core_traffic(0, 40);
    wait_cycles(30);
    core_reset_minimum();
    after_core_reset();
    read_touched();
    send_step(1, 1);
    wait_quiet();
    read_edges(40);
    wait_stream_empty();

    // R7: a core reset in every phase of an accepted beat
    for (int phase = 0; phase < 10; phase++) begin
      core_traffic(40, 20);
      wait_cycles(8 + pick(8));
      @(posedge core_clk);
      while (!(upd_tvalid && upd_tready))
        @(posedge core_clk);
      #((0.05 + 0.1 * phase) * core_period);
      core_reset_pulse(CORE_RESET_CYCLES);
      after_core_reset();
    end

    // camera reset alone, with the core and the register port busy
    core_traffic(200, 60);
    fork
      begin
        wait_cycles(20);
        cam_reset_minimum();
      end
      check_all_registers();
    join
    @(negedge cam_clk);
    cam_in_valid = 1'b1;
    wait_stream_empty();
    check_all_registers();

    // register-port reset alone in the middle of an access
    core_traffic(200, 60);
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    @(negedge reg_clk);
    reg_reset_pulse(REG_RESET_CYCLES);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack is not 0 in the first cycle after register-port reset");
    reg_read(ADDR_ID);
    reg_read(ADDR_READS);
    wait_stream_empty();

    // a PRIOR write cut by a register-port reset lands or not, and nothing else
    wait_quiet();
    @(negedge reg_clk);
    request_prior_write(32'h0F0F_0F0F);
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_reset_pulse(REG_RESET_CYCLES);
    reg_access(1'b0, ADDR_PRIOR, '0, result);
    if (result.data != model.prior && result.data != 32'h0F0F_0F0F)
      fail($sformatf("PRIOR reads %08h after a write cut by register-port reset", result.data));
    model.prior = result.data;
    check_all_registers();
    check_counters_settled();

    // core reset alone in mid-traffic with the camera bus and a register access going on
    core_traffic(300, 80);
    fork
      begin
        wait_cycles(40);
        core_reset_minimum();
      end
      begin
        wait_cycles(20);
        reg_read(ADDR_ID);
      end
    join
    after_core_reset();
  endtask

  // Both resets fall a given time after the register side has registered a
  // PRIOR write, and the host lowers reg_req one reg_clk edge into the reset,
  // as a synchronous host does. Whatever the timing, PRIOR reads 0 after
  // both resets.
  task automatic joint_reset_in_write(real offset);
    access_t     result;
    logic [31:0] written;
    written = 32'h6C39_93C6 ^ 32'($rtoi(offset * 100.0));
    reg_wait_ack_low();
    @(negedge reg_clk);
    request_prior_write(written);
    @(posedge reg_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    fork
      begin
        #(CORE_RESET_CYCLES * core_period);
        core_rst_n = 1'b1;
      end
      reg_reset_late_host();
    join
    stream_restart();
    wait_ready();
    reg_access(1'b0, ADDR_PRIOR, '0, result);
    if (result.data != '0)
      fail($sformatf("PRIOR %08h after both resets at their minimum lengths, %0.2f ns after a PRIOR write was registered, expected 0",
                     result.data, offset));
  endtask

  task automatic test_reset_together();
    for (real offset = 0.3; offset < 14.0; offset += 0.71)
      joint_reset_in_write(offset);
    wait_quiet();
    check_all_registers();

    for (int round = 0; round < 3; round++) begin
      set_prior(random32());
      fill_one_bank(round, 30);
      core_traffic(100, 40);
      send_step(3, -2);
      core_traffic(50, 20);
      wait_cycles(40 + pick(40));
      fork
        core_reset_minimum();
        cam_reset_minimum();
        reg_reset_minimum();
      join
      @(negedge cam_clk);
      cam_in_valid = 1'b1;
      after_core_reset();
      read_touched();
      check_all_registers();
    end
  endtask

  // R6: a core reset in each cycle of a register read and of a register write
  task automatic reset_during_access(bit write, int offset);
    access_t     result;
    logic [31:0] old_value;
    logic [31:0] written;
    realtime     request_time;
    realtime     ack_time;
    realtime     reset_time;
    old_value = 32'h1000_0001 * 32'(offset + 40);
    written = ~old_value;
    reg_write(ADDR_PRIOR, old_value);
    reg_wait_ack_low();
    @(negedge reg_clk);
    reset_time = 0;
    ack_time = 0;
    fork
      begin
        #((offset + 12.37) * core_period);
        reset_time = $realtime;
        core_reset_pulse(CORE_RESET_CYCLES);
      end
      begin
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = ADDR_PRIOR;
        reg_wdata = written;
        reg_req = 1'b1;
        request_time = $realtime;
        do
          @(posedge reg_clk);
        while (reg_ack !== 1'b1);
        ack_time = $realtime;
        result.data = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    reg_wait_ack_low();
    if (!write) begin
      // acknowledged before the reset: the old value; requested during it: the reset value
      if (ack_time < reset_time && result.data != old_value)
        fail($sformatf("PRIOR read acknowledged before a core reset gives %08h, expected %08h", result.data, old_value));
      if (request_time > reset_time && result.data != '0)
        fail($sformatf("PRIOR read requested after a core reset began gives %08h, expected 0", result.data));
      if (result.data != old_value && result.data != '0)
        fail($sformatf("PRIOR read across a core reset gives %08h, expected %08h or 0", result.data, old_value));
      model.prior = '0;
    end else begin
      reg_access(1'b0, ADDR_PRIOR, '0, result);
      if (ack_time < reset_time && result.data != '0)
        fail($sformatf("PRIOR %08h after a write acknowledged before a core reset, expected 0", result.data));
      if (request_time > reset_time && result.data != written)
        fail($sformatf("PRIOR %08h after a write requested after a core reset began, expected %08h", result.data, written));
      if (result.data != '0 && result.data != written)
        fail($sformatf("PRIOR %08h after a write across a core reset, expected 0 or %08h", result.data, written));
      model.prior = result.data;
    end
  endtask

  // A PRIOR write requested during a core reset waits with its request high.
  // The release moves across the arrival of the request in half-cycle
  // steps, so the access meets each stage of the staged release.
  task automatic write_across_release(int step);
    access_t     result;
    logic [31:0] written;
    realtime     release_time;
    realtime     ack_time;
    written = 32'h1E2D_3C4B + 32'h0101_0101 * 32'(step);
    reg_wait_ack_low();
    @(negedge reg_clk);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (3)
      @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_PRIOR;
    reg_wdata = written;
    reg_req = 1'b1;
    fork
      begin
        #((0.5 * step - 2.0) * core_period + 0.5 * reg_period);
        release_time = $realtime;
        core_rst_n = 1'b1;
      end
      begin
        do
          @(posedge reg_clk);
        while (reg_ack !== 1'b1);
        ack_time = $realtime;
      end
    join
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_wait_ack_low();
    if (ack_time < release_time)
      fail("reg_ack rose for a write requested during a core reset before the core left reset");
    model.prior = written;
    reg_access(1'b0, ADDR_PRIOR, '0, result);
    if (result.data != written)
      fail($sformatf("PRIOR %08h after a write requested during a core reset, released %0.1f core cycles after the request was registered, expected %08h",
                     result.data, 0.5 * step - 2.0, written));
  endtask

  localparam real REG_FALLS [3] = '{0.5, 5.0, 9.8};

  // A PRIOR write meets a register-port reset alone. The request rises
  // either before the edge E0 (registered there) or just after it, reg_rst_n
  // falls a given time after E0, and the host lowers reg_req just after the
  // first edge of the reset. A write registered before the fall is made, and
  // one first seen in the reset is not.
  task automatic register_reset_in_write(real fall, bit registered);
    access_t     result;
    logic [31:0] kept;
    logic [31:0] written;
    logic [31:0] expected;
    realtime     edge_time;
    kept = model.prior;
    written = ~kept ^ 32'($rtoi(fall * 1000.0));
    expected = registered ? written : kept;
    reg_wait_ack_low();
    @(negedge reg_clk);
    if (registered)
      request_prior_write(written);
    @(posedge reg_clk);
    edge_time = $realtime;
    if (!registered) begin
      #(0.2);
      request_prior_write(written);
    end
    #(edge_time + fall - $realtime);
    reg_reset_late_host();
    reg_access(1'b0, ADDR_PRIOR, '0, result);
    if (result.data != expected)
      fail($sformatf("PRIOR %08h after a write %s, reg_rst_n falling %0.1f ns after that edge, expected %08h",
                     result.data, registered ? "registered at the edge before the register-port reset"
                                             : "requested just after the last edge before the register-port reset",
                     fall, expected));
    model.prior = result.data;
  endtask

  task automatic test_reset_register();
    access_t result;
    int      steps;

    reg_write(ADDR_PRIOR, 32'h3C5A_A5C3);
    foreach (REG_FALLS[i]) begin
      register_reset_in_write(REG_FALLS[i], 1'b0);
      register_reset_in_write(REG_FALLS[i], 1'b1);
    end
    check_all_registers();

    for (int step = 0; step < 18; step++)
      write_across_release(step);

    steps = int'(5.0 * reg_period / core_period);
    for (int offset = -2; offset < steps; offset++)
      reset_during_access(offset % 2 != 0, offset);
    stream_restart();
    wait_ready();
    wait_quiet();
    check_all_registers();

    // an access requested during a long core reset waits for the release
    reg_write(ADDR_PRIOR, 32'h5555_AAAA);
    fork
      core_reset_pulse(8.0 * reg_period / core_period);
      begin
        #(reg_period);
        reg_access(1'b0, ADDR_PRIOR, '0, result);
        if (result.data != '0)
          fail($sformatf("PRIOR read requested during a core reset gives %08h, expected 0", result.data));
      end
    join
    after_core_reset();
    check_all_registers();
  endtask

  // CLEARS AGAINST UPDATES
  // Column of bank b in the slab at a window offset on one axis. The slab
  // holds 16 columns of each bank, chosen by k.
  function automatic logic [29:0] slab_column(int bank, bit y_axis, int offset, int k);
    logic [14:0] x;
    logic [14:0] y;
    logic [2:0]  shift;
    if (y_axis) begin
      y = stream_oy + 15'(offset);
      shift = (3'(bank) ^ y[2:0]) - stream_ox[2:0];
      x = stream_ox + 15'(8 * k) + 15'(shift);
    end else begin
      x = stream_ox + 15'(offset);
      shift = (3'(bank) ^ x[2:0]) - stream_oy[2:0];
      y = stream_oy + 15'(8 * k) + 15'(shift);
    end
    return {y, x};
  endfunction

  function automatic logic [63:0] slab_lane(int bank, bit y_axis, int offset);
    logic [29:0] column;
    column = slab_column(bank, y_axis, offset, pick(16));
    return lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
  endfunction

  function automatic logic [63:0] bank_lane(int bank);
    logic [29:0] column;
    column = column_at(bank, pick(8), pick(256), stream_ox, stream_oy);
    return lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
  endfunction

  // A backlog in one bank ends on words of the slab that the next header
  // recycles, so some are still in the pipeline when the clear command
  // arrives; those are lost. Updates right behind the header hit the same
  // slab words and must land on the prior.
  task automatic slab_round(int bank, bit y_axis, int backlog);
    for (int b = 0; b < backlog; b++)
      send_updates(bank_lane(bank), bank_lane(bank), bank_lane(bank), bank_lane(bank));
    for (int b = 0; b < 6; b++)
      send_updates(slab_lane(bank, y_axis, 0), slab_lane(bank, y_axis, 0), slab_lane(bank, y_axis, 0),
                   slab_lane(bank, y_axis, 0));

    // Without a backlog, readouts of the leaving slab run up to the header
    // and past it, and those ahead of it must still return the old data.
    if (backlog == 0) begin
      wait_stream_empty();
      for (int i = 0; i < 40; i++) begin
        logic [29:0] column;
        column = slab_column(bank, y_axis, 0, pick(16));
        read_column(column[14:0], column[29:15]);
      end
      wait_cycles(12 + pick(12));
    end
    send_step(y_axis ? 0 : 1, y_axis ? 1 : 0);
    for (int b = 0; b < 6; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = lane % 2 ? bank_lane(bank) : slab_lane(bank, y_axis, WINDOW - 1);
        touched.push_back(lanes[lane][29:0]);
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    for (int k = 0; k < 16; k++)
      touched.push_back(slab_column(bank, y_axis, WINDOW - 1, k));
    wait_stream_empty();
  endtask

  // A one-slab header is done well within this many cycles of its
  // transfer, whatever updates follow it. The command waits for at most a
  // full queue of older updates, for the marker and five edges, and then
  // writes two words per SRAM on free edges. Updates behind it wait for
  // every SRAM with an unwritten word, and no readouts run, so nothing else
  // can take those edges.
  localparam int CLEAR_BOUND = 160;

  // A run of updates to one word keeps every write-back edge of its SRAM
  // busy. The clear must still finish while the run goes on. A backlog on
  // the other SRAMs of the bank makes the command wait for its write-backs,
  // so that the run has started when the clear is ready to write.
  task automatic clear_under_run(int bank);
    access_t     result;
    logic [29:0] column;
    logic [1:0]  z;
    int          taken;
    int          run_sram;
    run_sram = pick(8);
    wait_quiet();
    for (int b = 0; b < 8; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        column = column_at(bank, (run_sram + 1 + pick(7)) % 8, pick(256), stream_ox, stream_oy);
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    taken = headers_fired + 1;
    send_step(1, 0);
    do
      column = column_at(bank, run_sram, pick(256), stream_ox, stream_oy);
    while (column[14:0] - stream_ox == 15'(WINDOW - 1));
    z = 2'(pick(4));
    for (int b = 0; b < 150; b++)
      send_updates(lane_of(column[14:0], column[29:15], z, random_delta()), lane_of(column[14:0], column[29:15], z, random_delta()),
                   lane_of(column[14:0], column[29:15], z, random_delta()), lane_of(column[14:0], column[29:15], z, random_delta()));
    while (headers_fired < taken)
      @(posedge core_clk);
    while (core_cycle < header_cycle + CLEAR_BOUND)
      @(posedge core_clk);
    reg_access(1'b0, ADDR_STATUS, '0, result);
    if (upd_queue.size() == 0)
      fail("the update run ended before STATUS was read, so the clear was not tested under it");
    if (result.data[1])
      fail($sformatf("STATUS %08h: the recycle of one slab in bank %0d is still pending %0d cycles after its header, under a run of updates to one word",
                     result.data, bank, result.request_cycle - header_cycle));
    touched.push_back(column);
    wait_stream_empty();
  endtask

  // A backlog on other SRAMs of the bank ends on one update to a word of the
  // leaving slab in a given SRAM, right ahead of the clear command in the
  // queue. The command is taken while that update is still in the pipeline,
  // with free edges before its write-back, and the clear must wait for it,
  // so the word reads the prior afterwards. The word is in the half that the
  // clear writes first. The previous recycle must be done, so that the
  // command follows the update at once.
  task automatic clear_behind_update(int bank, int sram);
    logic [29:0] word_column;
    int          k;
    k = 0;
    do begin
      word_column = slab_column(bank, 1'b0, 0, k);
      k++;
    end while (word_column[21] || 3'(word_column[5:3] ^ word_column[20:18]) != 3'(sram));
    k--;
    for (int b = 0; b < 5; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] column;
        do
          column = column_at(bank, pick(8), pick(256), stream_ox, stream_oy);
        while (column[14:0] == stream_ox || 3'(column[5:3] ^ column[20:18]) == 3'(sram));
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta() | 32'h1111_1111);
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    upd_queue.push_back(update_beat(lane_of(word_column[14:0], word_column[29:15], 2'(pick(4)), 32'h1111_1111), '0, '0, '0,
                                    32'h0000_00FF));
    send_step(1, 0);
    touched.push_back(slab_column(bank, 1'b0, WINDOW - 1, k));
    wait_stream_empty();
    wait_cycles(150);
  endtask

  // The run of updates to one word is already going when the header comes,
  // so the bank queue is full of it on both sides of the clear command.
  task automatic clear_in_run(int bank);
    access_t     result;
    logic [29:0] column;
    logic [1:0]  z;
    int          taken;
    int          run_sram;
    run_sram = pick(8);
    wait_quiet();
    do
      column = column_at(bank, run_sram, pick(256), stream_ox, stream_oy);
    while (column[14:0] == stream_ox);
    z = 2'(pick(4));
    for (int b = 0; b < 140; b++) begin
      if (b == 40) begin
        taken = headers_fired + 1;
        send_step(1, 0);
      end
      send_updates(lane_of(column[14:0], column[29:15], z, random_delta()), lane_of(column[14:0], column[29:15], z, random_delta()),
                   lane_of(column[14:0], column[29:15], z, random_delta()), lane_of(column[14:0], column[29:15], z, random_delta()));
    end
    while (headers_fired < taken)
      @(posedge core_clk);
    while (core_cycle < header_cycle + CLEAR_BOUND)
      @(posedge core_clk);
    reg_access(1'b0, ADDR_STATUS, '0, result);
    if (upd_queue.size() == 0)
      fail("the update run ended before STATUS was read, so the clear was not tested inside it");
    if (result.data[1])
      fail($sformatf("STATUS %08h: the recycle of one slab in bank %0d is still pending %0d cycles after its header, inside a run of updates to one word",
                     result.data, bank, result.request_cycle - header_cycle));
    touched.push_back(column);
    for (int k = 0; k < 16; k++)
      touched.push_back(slab_column(bank, 1'b0, WINDOW - 1, k));
    wait_stream_empty();
  endtask

  // Readouts of one column pair in every cycle hold off the clear on their
  // SRAM in both banks of the pair until each bank reports starvation. The
  // recycle must end while the readouts go on.
  task automatic clear_under_readouts(int bank, int sram);
    access_t     result;
    logic [29:0] pair;
    int          taken;
    wait_quiet();
    do
      pair = column_at(bank, sram, pick(256), stream_ox, stream_oy);
    while (pair[14:0] - stream_ox < 15'd2 || pair[14:0] - stream_ox > 15'(WINDOW - 3));
    for (int i = 0; i < 600; i++)
      read_column(pair[14:0], pair[29:15]);
    wait_cycles(40);
    taken = headers_fired + 1;
    send_step(1, 0);
    while (headers_fired < taken)
      @(posedge core_clk);
    while (core_cycle < header_cycle + CLEAR_BOUND)
      @(posedge core_clk);
    reg_access(1'b0, ADDR_STATUS, '0, result);
    if (rdq_queue.size() == 0)
      fail("the readouts ended before STATUS was read, so the clear was not tested under them");
    if (result.data[1])
      fail($sformatf("STATUS %08h: the recycle of one slab is still pending %0d cycles after its header, under readouts of one column pair in SRAM %0d of bank %0d",
                     result.data, result.request_cycle - header_cycle, sram, bank));
    wait_stream_empty();
  endtask

  // Longest run of cycles in which a waiting beat was refused.
  bit          stall_watch   = 1'b0;
  int          stall_run     = 0;
  int          longest_stall = 0;

  always @(posedge core_clk) begin
    if (stall_watch && upd_tvalid && upd_tready === 1'b0) begin
      stall_run++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else begin
      stall_run = 0;
    end
  end

  // Readouts in every cycle to one SRAM of a bank hold off the clear there
  // until the bank reports starvation. Updates to another SRAM of the bank
  // wait only for the two clear writes of their own SRAM and the
  // write-backs ahead of them, and the header holds the stream for a few
  // cycles while it is taken. A stall of 16 cycles or more means that they
  // waited for the clear of the busy SRAM.
  localparam int UPD_STALL_BOUND = 15;
  int          worst_stall   = 0;

  task automatic updates_beside_clear(int bank, int busy_sram, int offset);
    int free_sram;
    free_sram = (busy_sram + 1 + offset) % 8;
    wait_quiet();
    one_sram_readouts(bank, busy_sram, 400);
    wait_cycles(30);
    send_step(1, 0);
    for (int b = 0; b < 60; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] column;
        do
          column = column_at(bank, free_sram, pick(256), stream_ox, stream_oy);
        while (column[14:0] - stream_ox == 15'(WINDOW - 1));
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    longest_stall = 0;
    stall_watch = 1'b1;
    while (upd_queue.size() > 0 || upd_tvalid)
      @(posedge core_clk);
    stall_watch = 1'b0;
    if (longest_stall > UPD_STALL_BOUND)
      fail($sformatf("upd_tready low for %0d cycles with a beat waiting, updates to SRAM %0d of bank %0d beside a clear held off on SRAM %0d",
                     longest_stall, free_sram, bank, busy_sram));
    if (longest_stall > worst_stall)
      worst_stall = longest_stall;
    wait_stream_empty();
  endtask

  task automatic test_clears();
    set_prior(32'h9A4C_E317);

    // slab words on both sides of a header, in every bank and on both axes
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 6; round++)
        slab_round(bank, 1'(round), round < 4 ? 6 + pick(8) : 0);
      wait_quiet();
      read_touched();
    end
    check_counters_settled();

    // updates beside a clear that readouts hold off, every bank
    for (int bank = 0; bank < 16; bank++)
      updates_beside_clear(bank % 8, pick(8), pick(7));

    $display("longest upd_tready stall beside a held-off clear: %0d cycles", worst_stall);

    // clear under readouts of one column pair, every bank
    for (int bank = 0; bank < 8; bank++)
      clear_under_readouts(bank, pick(8));

    // clear under a run of forwarded updates, every bank
    set_prior(32'h0123_4567);
    for (int bank = 0; bank < 8; bank++)
      clear_under_run(bank);
    for (int bank = 0; bank < 8; bank++)
      clear_in_run(bank);
    wait_quiet();
    for (int bank = 0; bank < 8; bank++)
      for (int sram = 0; sram < 8; sram++)
        clear_behind_update(bank, sram);
    wait_quiet();
    read_touched();
    read_edges(48);
    wait_stream_empty();
    check_counters_settled();
  endtask

  // READOUT PAUSES
  // Updates in one bank and readouts only in banks of other pairs: no
  // bank can wait 16 cycles for an SRAM, so rdq_tready never pauses.
  task automatic bank_without_pause(int bank);
    wait_quiet();
    rdo_ready_pct = 100;
    wait_cycles(24);
    no_pause_expected = 1'b1;
    for (int b = 0; b < 100; b++)
      send_updates(bank_lane(bank), bank_lane(bank), bank_lane(bank), bank_lane(bank));
    for (int i = 0; i < 400; i++) begin
      int          other;
      logic [29:0] column;
      do
        other = pick(8);
      while (other / 2 == bank / 2);
      column = column_at(other, pick(8), pick(256), stream_ox, stream_oy);
      read_column(column[14:0], column[29:15]);
    end
    wait_stream_empty();
    no_pause_expected = 1'b0;
  endtask

  // Readouts alternate between one SRAM of the bank's pair and one SRAM of
  // another pair, twelve in a row each, while one-slab headers recycle. A
  // clear then waits at most twelve cycles for an SRAM and writes in the
  // next gap, so no bank reports and rdq_tready never pauses. The markers
  // fall at random points of the bursts.
  localparam int BURST_READS = 12;

  task automatic clears_beside_bursts(int bank);
    int other;
    int sram;
    int other_sram;
    int taken;
    wait_quiet();
    rdo_ready_pct = 100;
    do
      other = pick(8);
    while (other / 2 == bank / 2);
    sram = pick(8);
    other_sram = pick(8);
    for (int burst = 0; burst < 40; burst++) begin
      one_sram_readouts(bank, sram, BURST_READS);
      one_sram_readouts(other, other_sram, BURST_READS);
    end
    wait_cycles(24);
    no_pause_expected = 1'b1;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(20 + pick(24));
      taken = headers_fired + 1;
      send_step(step % 2 ? 0 : 1, step % 2 ? 1 : 0);
      while (headers_fired < taken)
        @(posedge core_clk);
    end
    if (rdq_queue.size() == 0)
      fail("the readout bursts ended before the last header was taken, so its clear was not tested beside them");
    wait_stream_empty();
    no_pause_expected = 1'b0;
  endtask

  // Updates under readouts in every cycle to their own SRAM: each update
  // waits 16 cycles, the bank reports, and the two pauses give it its
  // edges. That takes under 24 cycles per update, so with the queue full a
  // beat of four lanes to that SRAM waits well under STARVED_BOUND cycles.
  localparam int STARVED_BOUND = 160;

  task automatic updates_under_readouts(int bank, int sram, bit one_pair);
    logic [29:0] pair;
    wait_quiet();
    pair = column_at(bank, sram, pick(256), stream_ox, stream_oy);
    if (one_pair) begin
      for (int i = 0; i < 1200; i++)
        read_column(pair[14:0], pair[29:15]);
    end else begin
      one_sram_readouts(bank, sram, 1200);
    end
    wait_cycles(40);
    for (int b = 0; b < 10; b++) begin
      logic [63:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        logic [29:0] column;
        do
          column = column_at(bank, sram, pick(256), stream_ox, stream_oy);
        while (one_pair && column == pair);
        lanes[lane] = lane_of(column[14:0], column[29:15], 2'(pick(4)), random_delta());
      end
      send_updates(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    longest_stall = 0;
    stall_watch = 1'b1;
    while (upd_queue.size() > 0 || upd_tvalid)
      @(posedge core_clk);
    stall_watch = 1'b0;
    if (rdq_queue.size() == 0)
      fail("the readouts ended before the updates were taken, so the updates were not tested under them");
    if (longest_stall > STARVED_BOUND)
      fail($sformatf("upd_tready low for %0d cycles with a beat waiting, updates under readouts to SRAM %0d of bank %0d",
                     longest_stall, sram, bank));
    if (one_pair)
      $display("longest upd_tready stall under readouts of one column pair, updates to its SRAM: %0d cycles", longest_stall);
    else
      $display("longest upd_tready stall under readouts to the same SRAM: %0d cycles", longest_stall);
    wait_stream_empty();
  endtask

  task automatic test_pauses();
    set_prior(32'h5E5E_A1A1);
    for (int bank = 0; bank < 8; bank++)
      bank_without_pause(bank);

    // clears between short readout bursts, every bank
    for (int bank = 0; bank < 8; bank++)
      clears_beside_bursts(bank);

    // readouts to one SRAM in every cycle, every bank
    for (int bank = 0; bank < 8; bank++)
      updates_under_readouts(bank, pick(8), 1'b0);

    // one column pair read in every cycle, updates to other words of its SRAM
    for (int bank = 0; bank < 8; bank++)
      updates_under_readouts(bank, pick(8), 1'b1);
    wait_quiet();
    read_back_sample(64);
    check_counters_settled();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
  end

  // CLOCK GENERATION
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.137);
    forever #(cam_period / 2.0) cam_clk = ~cam_clk;
  end

  initial begin
    #(1.31);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Each test runs in its own process, which keeps every process small.
  event test_start;
  bit   test_done = 1'b0;

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "same_word") begin
      test_same_word();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "recycle") begin
      test_recycle();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "readout") begin
      test_readout();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "malformed") begin
      test_malformed();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_together") begin
      test_reset_together();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_register") begin
      test_reset_register();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "clears") begin
      test_clears();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "pauses") begin
      test_pauses();
      test_done = 1'b1;
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++)
      void'(random32());
    model = new();
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
    startup();
    if (!(test_name inside {"workload", "same_word", "recycle", "readout", "registers", "malformed", "random", "reset_alone",
                            "reset_together", "reset_register", "clears", "pauses"}))
      fail($sformatf("unknown test %s", test_name));
    -> test_start;
    wait (test_done);
    wait_stream_empty();
    $display("%0d readouts checked, %0d beats and %0d lanes taken, %0d camera beats checked, %0d core cycles", reads_checked,
             beats_taken, lanes_taken, cam_beats_checked, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
