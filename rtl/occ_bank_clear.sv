// Clear engine of the bank for slab recycles and the initial clear.
module occ_bank_clear (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // queue head
  input  logic                            head_valid,
  input  logic [occ_pkg::ENTRY_BITS-1:0]  head_entry,
  output logic                            accept,
  output logic                            hold,            // head update must not issue

  // window marker from the request input register
  input  logic                            marker,
  input  logic                            marker_epoch,

  // pipeline and port state
  input  logic                            read_valid,
  input  logic                            capture_valid,
  input  logic [7:0]                      readout_now,
  input  logic [7:0]                      write_back,

  // SRAM writes
  output logic [7:0]                      clear_write,
  output logic [7:0][7:0]                 clear_word,
  output logic [31:0]                     prior,

  output logic                            init_busy,
  output logic                            done,
  output logic                            starve
);

  // COMMAND REGISTER
  logic        active;
  logic        axis;                     // 0 x-slab, 1 y-slab
  logic [6:0]  slab;
  logic [2:0]  low;
  logic        epoch;
  logic        command_clk;

  assign accept = head_valid & head_entry[occ_pkg::ENTRY_KIND] & ~active & ~init_busy;

  occ_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // The prior resets to zero, which is the value of the initial clear.
  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      prior <= '0;
    end else begin
      prior <= head_entry[31:0];
    end
  end

  always_ff @(posedge command_clk) begin
    axis <= head_entry[44];
    slab <= head_entry[43:37];
    low <= head_entry[36:34];
    epoch <= head_entry[33];
  end

  // WINDOW MARKER
  logic       marker_seen;
  logic       last_epoch;
  logic [2:0] marker_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      last_epoch <= 1'b0;
      marker_age <= '0;
    end else if (marker) begin
      marker_seen <= 1'b1;
      last_epoch <= marker_epoch;
      marker_age <= 3'd1;
    end else if (!marker_age[2]) begin
      marker_age <= marker_age + 3'd1;
    end
  end

  // OLDER UPDATES
  // Updates issued up to two edges before the command was taken still have
  // to write back, so the first clear write waits for them.
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (accept) begin
      drain <= read_valid ? 2'd2 : {1'b0, capture_valid};
    end else if (drain != '0) begin
      drain <= drain - 2'd1;
    end
  end

  // INITIAL CLEAR
  logic [7:0] init_address;
  logic       init_step;

  // No readout is accepted before the initial clear ends, so a reserved
  // edge here only holds the sweep for that edge.
  assign init_step = init_busy & ~(|readout_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_step) begin
      init_address <= init_address + 8'd1;
      init_busy <= (init_address != 8'hFF);
    end
  end

  // WRITE PHASE
  logic       ready;
  logic [7:0] written_0;
  logic [7:0] written_1;
  logic       finish;
  logic [7:0] slab_write;

  assign ready = active & (drain == '0) & marker_seen & (last_epoch == epoch) & marker_age[2];
  assign finish = active & (&written_1);

  // Readouts and write-backs own their edges, so a clear write takes only
  // the edges that they leave free.
  for (genvar s = 0; s < 8; s++) begin : g_sram
    logic [2:0] column;
    logic [7:0] slab_word;

    assign column = slab[5:3] ^ 3'(s);
    assign slab_word = axis ? {written_0[s], slab} : {slab[6], written_0[s], column, low};
    assign clear_word[s] = init_busy ? init_address : slab_word;
    assign slab_write[s] = ready & ~written_1[s] & ~readout_now[s] & ~write_back[s];
    assign clear_write[s] = init_step | slab_write[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      written_0 <= '0;
      written_1 <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (accept) begin
        active <= 1'b1;
        written_0 <= '0;
        written_1 <= '0;
      end else if (finish) begin
        active <= 1'b0;
      end else begin
        written_0 <= written_0 | slab_write;
        written_1 <= written_1 | (slab_write & written_0);
      end
    end
  end

  // HEAD STALL
  // A head update waits for an unwritten word of the slab, and while the
  // command writes, for every SRAM that still has a word to write.
  logic [2:0] head_sram;
  logic [7:0] head_word;
  logic [7:0] head_select;
  logic       in_slab;
  logic       half;
  logic       word_written;
  logic       sram_pending;

  assign head_sram = head_entry[44:42];
  assign head_word = head_entry[41:34];

  always_comb begin
    head_select = '0;
    head_select[head_sram] = 1'b1;
  end

  assign in_slab = axis ? (head_word[6:0] == slab)
                        : ((head_word[7] == slab[6]) & (head_word[5:3] == (slab[5:3] ^ head_sram)) & (head_word[2:0] == low));
  assign half = axis ? head_word[7] : head_word[6];
  assign word_written = |(head_select & (half ? written_1 : written_0));
  assign sram_pending = |(head_select & ~written_1);
  assign hold = init_busy | (active & ((in_slab & ~word_written) | (ready & sram_pending)));

  // STARVATION COUNT
  logic [3:0] wait_count;
  logic       clear_wait;

  assign clear_wait = ready & ~(&written_1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (clear_wait) begin
      wait_count <= wait_count + 4'd1;
    end else begin
      wait_count <= '0;
    end
  end

  assign starve = clear_wait & (wait_count == 4'd15);

endmodule
