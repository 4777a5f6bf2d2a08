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

  localparam int SLOTS = 8;                       // ten beats with the next and output registers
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
  logic                          output_free;
  logic                          next_valid;
  logic                          stored_any;                  // stored is not zero
  logic                          stored_many;
  logic                          load_output;
  logic                          next_valid_free;
  logic                          next_valid_held;
  logic                          store_push;
  logic                          store_push_free;
  logic                          store_push_held;
  logic                          store_pop;
  logic                          store_pop_free;
  logic [SLOTS-1:0]              slot_write;
  logic [SLOTS-1:0]              write_slot;
  logic [SLOTS-1:0]              read_slot;
  logic [COUNT_BITS-1:0]         stored;
  logic [COUNT_BITS-1:0]         stored_up;
  logic [COUNT_BITS-1:0]         stored_down;
  logic [COUNT_BITS-1:0]         stored_free;
  logic [COUNT_BITS-1:0]         stored_held;
  logic                          stored_any_free;
  logic                          stored_any_held;
  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0][257:0]       slot_beat;
  logic [257:0]                  stored_beat;
  logic [257:0]                  incoming_beat;
  logic [257:0]                  next_beat;
  logic                          next_enable;
  logic                          next_hold;
  logic                          next_clk;
  logic [255:0]                  output_data;
  logic [1:0]                    output_user;
  logic                          output_enable;
  logic                          output_clk;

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
  // Beats fill the output register, the next register and then the slots,
  // in that order. A beat enters the output register directly when nothing
  // is queued ahead of it, which keeps the empty-buffer latency at one edge.
  // rdo_tready arrives late, so it reaches only data selects and ungated
  // registers. Every clock-gate enable comes from registered state and opens
  // for each outcome of the cycle, and the register keeps its value through
  // a hold select when the outcome does not load it.
  assign beat_taken  = rdo_tvalid & rdo_tready;
  assign output_free = ~rdo_tvalid | rdo_tready;
  assign stored_many = stored > COUNT_BITS'(1);
  assign stored_up   = stored + COUNT_BITS'(1);
  assign stored_down = stored - COUNT_BITS'(1);

  // Output register free
  assign next_valid_free = next_valid & (stored_any | push);
  assign store_push_free = push & next_valid & stored_any;
  assign store_pop_free  = next_valid & stored_any;
  assign stored_free     = (store_pop_free & ~push) ? stored_down : stored;
  assign stored_any_free = (store_pop_free & ~push) ? stored_many : stored_any;

  // Output register held
  assign next_valid_held = next_valid | push;
  assign store_push_held = push & next_valid;
  assign stored_held     = store_push_held ? stored_up : stored;
  assign stored_any_held = stored_any | store_push_held;

  assign load_output = output_free & (next_valid | push);
  assign store_push  = output_free ? store_push_free : store_push_held;
  assign store_pop   = output_free & store_pop_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      next_valid <= output_free ? next_valid_free : next_valid_held;
      stored     <= output_free ? stored_free : stored_held;
      stored_any <= output_free ? stored_any_free : stored_any_held;
    end
  end

  // The valid register takes its reset one edge ahead of the buffer, so no
  // beat is offered at the edge where the buffer enters reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      rdo_tvalid <= 1'b0;
    end else begin
      rdo_tvalid <= ~output_free | next_valid | push;
    end
  end

  // SLOT POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
    end else if (store_push) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= SLOTS'(1);
    end else if (store_pop) begin
      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
    end
  end

  // SLOTS
  // A beat that arrives behind a full next register is written to the slot
  // at the write pointer whether or not the output is taken. If the output
  // is taken while no slot is in use, the beat moves into the next register
  // instead and the pointer stays, so the written slot remains free.
  assign incoming_beat = {delay_prior_used[DELAY-1], merged_word[1], merged_word[0]};
  assign slot_write    = store_push_held ? write_slot : '0;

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

  // NEXT REGISTER
  // It holds the beat that follows the output register, so a taken beat is
  // replaced without going through the slot select in the same cycle.
  // Slots are in use only behind a full next register.
  assign next_enable = push | stored_any;
  assign next_hold   = next_valid & ~output_free;

  occ_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (next_hold) begin
      next_beat <= next_beat;
    end else if (stored_any) begin
      next_beat <= stored_beat;
    end else begin
      next_beat <= incoming_beat;
    end
  end

  // OUTPUT REGISTER
  assign output_enable = next_valid | push;

  occ_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!output_free) begin
      output_data <= output_data;
    end else if (next_valid) begin
      output_data <= next_beat[255:0];
    end else begin
      output_data <= incoming_beat[255:0];
    end
  end

  // The prior flags come from a delay line without reset, so they are reset
  // here to keep rdo_tuser known from the end of reset. They are not gated,
  // which keeps the reset off the output gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_user <= 2'b00;
    end else if (load_output && next_valid) begin
      output_user <= next_beat[257:256];
    end else if (load_output) begin
      output_user <= incoming_beat[257:256];
    end
  end

  assign rdo_tdata = output_data;
  assign rdo_tuser = output_user;

endmodule
