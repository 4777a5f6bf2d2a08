// Readout response bus and output buffer at the east end.
module occ_read_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,           // reset stage of the ready and valid registers
  input  logic              scan_en,

  input  logic              check_valid,
  input  logic [1:0]        check_prior_used,
  input  logic [occ_pkg::VOXEL_BITS-1:0] check_prior,
  input  logic              check_swap,

  input  logic [7:0][occ_pkg::WORD_BITS-1:0] rsp_data,

  output logic              rdo_tvalid,
  input  logic              rdo_tready,
  output logic [255:0]      rdo_tdata,
  output logic [1:0]        rdo_tuser,
  output logic              beat_taken
);

  localparam int SLOTS = 8;                       // ten beats with the two output registers
  localparam int DELAY = 6;                       // check register to OR bus
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [DELAY-1:0]              delay_valid;
  logic [DELAY-1:0][1:0]         delay_prior_used;
  logic [DELAY-1:0][31:0]        delay_prior;
  logic [DELAY-1:0]              delay_swap;
  logic [DELAY-1:0]              delay_clk;
  logic [DELAY-1:0]              delay_enable;
  logic [DELAY-1:0][1:0]         delay_prior_used_in;
  logic [DELAY-1:0][31:0]        delay_prior_in;
  logic [DELAY-1:0]              delay_swap_in;
  logic [127:0]                  even_word;
  logic [127:0]                  odd_word;
  logic [1:0][127:0]             lane_word;
  logic [1:0][127:0]             merged_word;
  logic                          push;
  logic                          output_select;               // output register shown at the port
  logic                          second_valid;                // the other output register holds the next beat
  logic                          second_valid_kept;
  logic                          shown_load;
  logic                          second_load;
  logic [1:0]                    output_load;
  logic [1:0]                    output_clk;
  logic [1:0][255:0]             output_data;
  logic [1:0][1:0]               output_user;
  logic                          slot_push;
  logic                          slot_pop;
  logic                          stored_any;                  // stored is not zero
  logic                          stored_many;
  logic [SLOTS-1:0]              slot_write;
  logic [SLOTS-1:0]              write_slot;
  logic [SLOTS-1:0]              read_slot;
  logic [COUNT_BITS-1:0]         stored;
  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0][257:0]       slot_beat;
  logic [257:0]                  stored_beat;
  logic [257:0]                  incoming_beat;
  logic [257:0]                  load_beat;

  // CHECK RESULTS ALIGNED WITH THE BANK RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], check_valid};
    end
  end

  assign delay_enable        = {delay_valid[DELAY-2:0], check_valid};
  assign delay_prior_used_in = {delay_prior_used[DELAY-2:0], check_prior_used};
  assign delay_prior_in      = {delay_prior[DELAY-2:0], check_prior};
  assign delay_swap_in       = {delay_swap[DELAY-2:0], check_swap};

  // Gates in front of registers without a reset take no reset, which keeps
  // the late reset, a wide net from the west end, off their enables.
  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    occ_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_enable[stage]),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[stage])
    );

    logic [1:0]  prior_used_stage;
    logic [31:0] prior_stage;
    logic        swap_stage;

    always_ff @(posedge delay_clk[stage]) begin
      prior_used_stage <= delay_prior_used_in[stage];
      prior_stage      <= delay_prior_in[stage];
      swap_stage       <= delay_swap_in[stage];
    end

    assign delay_prior_used[stage] = prior_used_stage;
    assign delay_prior[stage]      = prior_stage;
    assign delay_swap[stage]       = swap_stage;
  end

  // RESPONSE OR BUS
  // A readout reads one even and one odd bank, an idle bank returns zero, and
  // the lane of each bank follows from the request alone. The lanes are
  // therefore ORs of the even and of the odd banks, swapped by the delayed
  // check result. The banks' valid and lane outputs would reach 256 gates
  // each at the end of a spine crossing, which missed setup at the routed
  // top.
  always_comb begin
    even_word = '0;
    odd_word  = '0;
    for (int bank = 0; bank < 8; bank += 2) begin
      even_word = even_word | rsp_data[bank];
      odd_word  = odd_word | rsp_data[bank + 1];
    end
  end

  assign lane_word[0] = delay_swap[DELAY-1] ? odd_word : even_word;
  assign lane_word[1] = delay_swap[DELAY-1] ? even_word : odd_word;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      merged_word[lane] = lane_word[lane] | (delay_prior_used[DELAY-1][lane] ? {4{delay_prior[DELAY-1]}} : 128'd0);
    end
  end

  assign push = delay_valid[DELAY-1];

  // OUTPUT BUFFER
  // Two output registers take turns at the port. rdo_tready arrives late,
  // so it reaches only output_select, second_valid and rdo_tvalid, and every
  // load enable comes from registered state.
  assign beat_taken    = rdo_tvalid & rdo_tready;
  assign incoming_beat = {delay_prior_used[DELAY-1], merged_word[1], merged_word[0]};
  assign load_beat     = stored_any ? stored_beat : incoming_beat;

  // Load decisions
  // The register not shown reads the slots ahead of the OR bus, so the
  // oldest beat is always shown next.
  assign shown_load  = push & ~rdo_tvalid;
  assign second_load = rdo_tvalid & ~second_valid & (stored_any | push);
  assign slot_pop    = rdo_tvalid & ~second_valid & stored_any;
  assign slot_push   = push & rdo_tvalid & (second_valid | stored_any);

  assign output_load[0] = output_select ? second_load : shown_load;
  assign output_load[1] = output_select ? shown_load : second_load;

  // Output state
  // A transfer that empties the buffer leaves the taken register shown, so
  // rdo_tdata keeps the last beat and that register takes the next one.
  assign second_valid_kept = second_valid | second_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_select <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      output_select <= output_select ^ (beat_taken & second_valid_kept);
      second_valid  <= second_valid_kept & ~beat_taken;
    end
  end

  // The valid register takes its reset one edge ahead of the buffer, so no
  // beat is offered at the edge where the buffer enters reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      rdo_tvalid <= 1'b0;
    end else if (beat_taken) begin
      rdo_tvalid <= second_valid_kept;
    end else begin
      rdo_tvalid <= rdo_tvalid | push;
    end
  end

  // OUTPUT REGISTERS
  for (genvar side = 0; side < 2; side++) begin : g_output
    occ_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_load[side]),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (output_clk[side])
    );

    logic [255:0] data;
    logic [1:0]   user;

    always_ff @(posedge output_clk[side]) begin
      data <= load_beat[255:0];
    end

    // The prior flags come from a delay line without reset, so they are
    // reset here to keep rdo_tuser known from the end of reset. They are not
    // gated, which keeps the reset off the output gates.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        user <= 2'b00;
      end else if (output_load[side]) begin
        user <= load_beat[257:256];
      end
    end

    assign output_data[side] = data;
    assign output_user[side] = user;
  end

  assign rdo_tdata = output_select ? output_data[1] : output_data[0];
  assign rdo_tuser = output_select ? output_user[1] : output_user[0];

  // SLOT COUNT
  // A beat for the slots must find one free even when an output register is
  // taken at the same edge, because that register cannot load before the
  // next edge. The read check accepts a request only while fewer than ten
  // are outstanding, and the beat's own request is one of them, so at most
  // nine beats are held when it arrives. A change to that credit or to the
  // latency must keep this bound.
  assign stored_many = stored > COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      stored     <= stored + COUNT_BITS'(slot_push) - COUNT_BITS'(slot_pop);
      stored_any <= slot_push | (slot_pop ? stored_many : stored_any);
    end
  end

  // SLOT POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
    end else if (slot_push) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= SLOTS'(1);
    end else if (slot_pop) begin
      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
    end
  end

  // SLOTS
  assign slot_write = slot_push ? write_slot : '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    occ_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[slot]),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [257:0] beat;

    always_ff @(posedge slot_clk[slot]) begin
      beat <= incoming_beat;
    end

    assign slot_beat[slot] = beat;
  end

  always_comb begin
    stored_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stored_beat = stored_beat | (read_slot[slot] ? slot_beat[slot] : 258'd0);
    end
  end

endmodule
