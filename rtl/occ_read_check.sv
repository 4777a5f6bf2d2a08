// Readout check at the east end of the spine.
module occ_read_check (
  input  logic             clk,
  input  logic             rst_early_n,
  input  logic             rst_late_n,
  input  logic             scan_en,
  input  logic             accept_enable_west,   // banks ready, registered at the west end

  input  logic             rdq_tvalid,
  output logic             rdq_tready,
  input  logic [29:0]      rdq_tdata,

  input  logic             header_valid,
  input  logic [29:0]      header_origin,
  input  logic [6:0]       header_x_start,
  input  logic [7:0]       header_x_count,
  input  logic [6:0]       header_y_start,
  input  logic [7:0]       header_y_count,
  input  logic [31:0]      header_prior,
  input  logic             header_epoch,
  output logic             done_epoch,

  input  logic [7:0]       rcy_done,
  input  logic [7:0]       rsp_starved,
  input  logic             beat_taken,           // rdo transfer

  output logic [7:0]       bank_valid,
  output logic [7:0]       bank_lane,
  output logic [occ_pkg::RDQ_ADDR_BITS-1:0] bank_addr,
  output logic             bank_marker,
  output logic             bank_epoch,

  output logic             check_valid,
  output logic [1:0]       check_prior_used,
  output logic [31:0]      check_prior,
  output logic             check_swap,           // odd banks return the lower word
  output logic             read_taken
);

  localparam int DONE_BITS = 9;
  localparam int SRAM_BITS = $clog2(occ_pkg::SRAMS);
  localparam int WORD_ADDR_BITS = $clog2(occ_pkg::WORDS);

  logic                      accept_enable;
  logic                      request_valid;
  logic [14:0]               request_x;
  logic [14:0]               request_y;
  logic                      request_clk;
  logic                      header_clk;
  logic                      header_arrived;
  logic [29:0]               origin;
  logic [31:0]               prior;
  logic                      epoch;
  logic [6:0]                pending_x_index;
  logic [7:0]                pending_x_left;
  logic [6:0]                pending_y_index;
  logic [7:0]                pending_y_left;
  logic [7:0]                done_seen;
  logic [7:0][DONE_BITS-1:0] done_ahead;
  logic                      command_done;
  logic                      starved_seen;
  logic                      starved_before;
  logic [3:0]                outstanding;
  logic [3:0]                outstanding_up;
  logic [3:0]                outstanding_down;
  logic [3:0]                outstanding_taken;
  logic [3:0]                outstanding_kept;
  logic                      ready_base;
  logic                      ready_same;
  logic                      ready_up;
  logic                      ready_down;
  logic                      ready_taken;
  logic                      ready_kept;
  logic                      ready;                // rdq_tready before the reset gate
  logic                      accept;
  logic [14:0]               partner_x;
  logic                      inside_y;
  logic                      inside_first;
  logic                      inside_second;
  logic                      pending_y;
  logic                      pending_first;
  logic                      pending_second;
  logic [1:0]                prior_used;
  logic [2:0]                first_bank;
  logic                      check_clk;

  // REQUEST REGISTER
  assign accept     = rdq_tvalid & rdq_tready;
  assign read_taken = request_valid;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  // rdq_tvalid arrives late, so the request register loads whenever ready
  // is high. A cycle without a transfer leaves request_valid at 0, and
  // nothing reads the coordinates then. Gates of registers without a reset
  // take none, which keeps the late reset off their enables.
  occ_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (rdq_tready),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_x <= rdq_tdata[14:0];
    request_y <= rdq_tdata[29:15];
  end

  // READY
  // Ten beats fit in the output buffer, so a request is taken only while
  // fewer than ten are accepted and not yet sent. A starved bank stops
  // acceptance for two cycles.
  // The count and ready are precomputed from registered state for each
  // outcome of the cycle, because rdq_tvalid and rdo_tready arrive late
  // from the east pins. The output transfer is the last select.
  assign outstanding_up   = outstanding + 4'd1;
  assign outstanding_down = outstanding - 4'd1;
  assign ready_base       = accept_enable & ~starved_seen & ~starved_before;
  assign ready_same       = ready_base & (outstanding < 4'd10);
  assign ready_up         = ready_base & (outstanding_up < 4'd10);
  assign ready_down       = ready_base & (outstanding_down < 4'd10);

  assign outstanding_taken = accept ? outstanding : outstanding_down;
  assign outstanding_kept  = accept ? outstanding_up : outstanding;
  assign ready_taken       = accept ? ready_same : ready_down;
  assign ready_kept        = accept ? ready_up : ready_same;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      outstanding    <= 4'd0;
      accept_enable  <= 1'b0;
      starved_seen   <= 1'b0;
      starved_before <= 1'b0;
    end else begin
      outstanding    <= beat_taken ? outstanding_taken : outstanding_kept;
      accept_enable  <= accept_enable_west;
      starved_seen   <= |rsp_starved;
      starved_before <= starved_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready <= 1'b0;
    end else begin
      ready <= beat_taken ? ready_taken : ready_kept;
    end
  end

  // The synchronizer's output falls with core_rst_n, so gating ready with it
  // stops transfers from the fall of the reset rather than from the next edge.
  assign rdq_tready = ready & rst_early_n;

  // WINDOW STATE
  // Origin, prior and pending range change at the same edge. The marker
  // leaves with the first check made against them.
  occ_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_valid),
    .rst_n     (rst_late_n),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_late_n) begin
      origin <= 30'd0;
      epoch  <= 1'b0;
    end else begin
      origin <= header_origin;
      epoch  <= header_epoch;
    end
  end

  // The prior substituted for unread words is that of the last header
  // that recycled any slab.
  always_ff @(posedge header_clk) begin
    if (!rst_late_n) begin
      prior <= 32'd0;
    end else if (header_x_count != 8'd0 || header_y_count != 8'd0) begin
      prior <= header_prior;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      header_arrived <= 1'b0;
      bank_marker    <= 1'b0;
    end else begin
      header_arrived <= header_valid;
      bank_marker    <= header_arrived;
    end
  end

  assign bank_epoch = epoch;

  // PENDING RANGE
  // A clear command is done once all eight banks have reported it. Banks
  // finish commands in order, so a count per bank of reports not yet
  // matched by the others is enough.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      done_seen <= 8'd0;
    end else begin
      done_seen <= rcy_done;
    end
  end

  always_comb begin
    command_done = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      command_done = command_done & ((done_ahead[bank] != '0) | done_seen[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      done_ahead <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        done_ahead[bank] <= done_ahead[bank] + DONE_BITS'(done_seen[bank]) - DONE_BITS'(command_done);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      pending_x_index <= 7'd0;
      pending_x_left  <= 8'd0;
      pending_y_index <= 7'd0;
      pending_y_left  <= 8'd0;
    end else if (header_valid) begin
      pending_x_index <= header_x_start;
      pending_x_left  <= header_x_count;
      pending_y_index <= header_y_start;
      pending_y_left  <= header_y_count;
    end else if (command_done && pending_x_left != 8'd0) begin
      pending_x_index <= pending_x_index + 7'd1;
      pending_x_left  <= pending_x_left - 8'd1;
    end else if (command_done && pending_y_left != 8'd0) begin
      pending_y_index <= pending_y_index + 7'd1;
      pending_y_left  <= pending_y_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      done_epoch <= 1'b0;
    end else if (pending_x_left == 8'd0 && pending_y_left == 8'd0) begin
      done_epoch <= epoch;
    end
  end

  // WINDOW AND PENDING TEST
  assign partner_x = {request_x[14:1], ~request_x[0]};

  occ_window_test u_first (
    .x          (request_x),
    .origin_x   (origin[14:0]),
    .index      (pending_x_index),
    .left       (pending_x_left),
    .in_window  (inside_first),
    .pending    (pending_first)
  );

  occ_window_test u_second (
    .x          (partner_x),
    .origin_x   (origin[14:0]),
    .index      (pending_x_index),
    .left       (pending_x_left),
    .in_window  (inside_second),
    .pending    (pending_second)
  );

  occ_window_test u_row (
    .x          (request_y),
    .origin_x   (origin[29:15]),
    .index      (pending_y_index),
    .left       (pending_y_left),
    .in_window  (inside_y),
    .pending    (pending_y)
  );

  assign prior_used[0] = ~inside_first | ~inside_y | pending_first | pending_y;
  assign prior_used[1] = ~inside_second | ~inside_y | pending_second | pending_y;
  assign first_bank    = request_x[2:0] ^ request_y[2:0];

  // BANK REQUESTS
  // Words that read as the prior are not fetched, so their bank returns
  // nothing and the prior is merged in at the output buffer.
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      bank_valid <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_valid[bank] <= request_valid & (((3'(bank) == first_bank) & ~prior_used[0]) | ((3'(bank) == (first_bank ^ 3'd1)) & ~prior_used[1]));
      end
    end
  end

  occ_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (request_valid),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_lane[bank] <= 1'(bank) ^ first_bank[0];
    end
    bank_addr        <= {SRAM_BITS'(request_x[5:3] ^ request_y[5:3]), WORD_ADDR_BITS'({request_x[6], request_y[6:0]})};
    check_prior_used <= prior_used;
    check_prior      <= prior;
    check_swap       <= first_bank[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= request_valid;
    end
  end

endmodule
