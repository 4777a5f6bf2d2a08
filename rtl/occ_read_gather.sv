// Readout response bus and output buffer at the east end.
module occ_read_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,           // reset stage of the ready and valid registers
  input  logic              scan_en,

  input  logic              check_valid,
  input  logic [1:0]        check_prior_used,
  input  logic [occ_pkg::VOXEL_BITS-1:0] check_prior,

  input  logic [7:0]        rsp_valid,
  input  logic [7:0]        rsp_lane,
  input  logic [7:0][occ_pkg::WORD_BITS-1:0] rsp_data,

  output logic              rdo_tvalid,
  input  logic              rdo_tready,
  output logic [255:0]      rdo_tdata,
  output logic [1:0]        rdo_tuser,
  output logic              beat_taken
);

  localparam int SLOTS = 9;                       // ten beats with the output register
  localparam int DELAY = 6;                       // check register to OR bus
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [DELAY-1:0]              delay_valid;
  logic [DELAY-1:0][1:0]         delay_prior_used;
  logic [DELAY-1:0][31:0]        delay_prior;
  logic [DELAY-1:0]              delay_clk;
  logic [DELAY-1:0]              delay_enable;
  logic [DELAY-1:0][1:0]         delay_prior_used_in;
  logic [DELAY-1:0][31:0]        delay_prior_in;
  logic [1:0][127:0]             lane_word;
  logic [1:0][127:0]             merged_word;
  logic                          push;
  logic                          output_free;
  logic                          stored_any;
  logic                          bypass;
  logic                          store_pop;
  logic                          store_push;
  logic [SLOTS-1:0]              write_slot;
  logic [SLOTS-1:0]              read_slot;
  logic [COUNT_BITS-1:0]         stored;
  logic [COUNT_BITS-1:0]         stored_next;
  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0][257:0]       slot_beat;
  logic [257:0]                  stored_beat;
  logic [257:0]                  incoming_beat;
  logic [255:0]                  output_data;
  logic [1:0]                    output_user;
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

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    occ_clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_enable[stage]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[stage])
    );

    logic [1:0]  prior_used_stage;
    logic [31:0] prior_stage;

    always_ff @(posedge delay_clk[stage]) begin
      prior_used_stage <= delay_prior_used_in[stage];
      prior_stage      <= delay_prior_in[stage];
    end

    assign delay_prior_used[stage] = prior_used_stage;
    assign delay_prior[stage]      = prior_stage;
  end

  // RESPONSE OR BUS
  // Each lane has at most one bank driving it in a cycle, and an idle bank
  // returns zero, so the lanes are plain ORs.
  always_comb begin
    lane_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rsp_valid[bank] && rsp_lane[bank] == 1'(lane)) begin
          lane_word[lane] = lane_word[lane] | rsp_data[bank];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      merged_word[lane] = lane_word[lane] | (delay_prior_used[DELAY-1][lane] ? {4{delay_prior[DELAY-1]}} : 128'd0);
    end
  end

  assign push = delay_valid[DELAY-1];

  // OUTPUT BUFFER
  // The output register is the buffer's last place, so rdo_tdata leaves
  // straight from a flop. A beat goes into it directly when nothing is stored
  // ahead of it, which keeps the empty-buffer latency at one edge.
  assign beat_taken  = rdo_tvalid & rdo_tready;
  assign output_free = ~rdo_tvalid | beat_taken;
  assign stored_any  = stored != '0;
  assign bypass      = push & ~stored_any & output_free;
  assign store_pop   = stored_any & output_free;
  assign store_push  = push & ~bypass;
  assign stored_next = stored + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot  <= SLOTS'(1);
      stored     <= '0;
    end else begin
      if (store_push) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (store_pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      stored     <= stored_next;
    end
  end

  // The valid register takes its reset one edge ahead of the buffer, so no
  // beat is offered at the edge where the buffer enters reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      rdo_tvalid <= 1'b0;
    end else begin
      rdo_tvalid <= bypass | store_pop | ~output_free;
    end
  end

  assign incoming_beat = {delay_prior_used[DELAY-1], merged_word[1], merged_word[0]};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    occ_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (store_push & write_slot[slot]),
      .rst_n     (rst_n),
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

  // OUTPUT REGISTER
  occ_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (bypass | store_pop),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (store_pop) begin
      output_data <= stored_beat[255:0];
    end else begin
      output_data <= incoming_beat[255:0];
    end
  end

  // The prior flags come from a delay line without reset, so they are reset
  // here to keep rdo_tuser known from the end of reset.
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_user <= 2'b00;
    end else if (store_pop) begin
      output_user <= stored_beat[257:256];
    end else begin
      output_user <= incoming_beat[257:256];
    end
  end

  assign rdo_tdata = output_data;
  assign rdo_tuser = output_user;

endmodule
