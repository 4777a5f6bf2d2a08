// Read-modify-write pipeline of the bank with same-word forwarding.
module occ_bank_rmw (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // queue head
  input  logic                            head_valid,
  input  logic [occ_pkg::ENTRY_BITS-1:0]  head_entry,
  input  logic                            hold,            // initial clear or clear engine stall
  output logic                            issue,

  // port reservations
  input  logic [7:0]                      readout_now,     // readout owns this edge
  input  logic                            readout_late_valid,
  input  logic [2:0]                      readout_late_sram,   // readout three edges later

  // SRAM side
  input  logic [7:0][127:0]               read_data,
  output logic [7:0]                      update_read,
  output logic [7:0]                      update_word,
  output logic [7:0]                      write_back,
  output logic [7:0]                      write_word,
  output logic [127:0]                    fuse_word,

  // state for the clear engine and starvation
  output logic                            capture_valid,
  output logic                            read_valid,
  output logic                            starve
);

  // HEAD FIELDS
  logic        head_update;
  logic [2:0]  head_sram;
  logic [7:0]  head_word;
  logic [3:0]  head_voxel;
  logic [31:0] head_delta;
  logic [7:0]  head_select;

  assign head_update = head_valid & ~head_entry[occ_pkg::ENTRY_KIND];
  assign head_sram = head_entry[44:42];
  assign head_word = head_entry[41:34];
  assign head_delta = head_entry[31:0];

  always_comb begin
    head_voxel = '0;
    head_voxel[head_entry[33:32]] = 1'b1;
    head_select = '0;
    head_select[head_sram] = 1'b1;
  end

  // PIPELINE STATE
  logic          read_forward;
  logic [2:0]    read_source;            // fuse register, history 1, history 2
  logic [7:0]    read_select;
  logic [2:0]    read_sram;
  logic [7:0]    read_word;
  logic [3:0]    read_voxel;
  logic [31:0]   read_delta;

  logic [3:0]    capture_source;         // the three forwarding sources, then the SRAM
  logic [7:0]    capture_select;
  logic [2:0]    capture_sram;
  logic [7:0]    capture_word;
  logic [3:0]    capture_voxel;
  logic [31:0]   capture_delta;
  logic [127:0]  capture_data;

  logic          fuse_valid;
  logic [2:0]    fuse_sram;
  logic [7:0]    fuse_address;

  logic          history_valid;
  logic [127:0]  history_1;
  logic [127:0]  history_2;

  // ADDRESS MATCH
  // The match against the three older updates is registered with the issue,
  // which keeps the compare out of the one-cycle fuse loop.
  logic match_read;
  logic match_capture;
  logic match_fuse;
  logic forward;

  assign match_read = read_valid & (read_sram == head_sram) & (read_word == head_word);
  assign match_capture = capture_valid & (capture_sram == head_sram) & (capture_word == head_word);
  assign match_fuse = fuse_valid & (fuse_sram == head_sram) & (fuse_address == head_word);
  assign forward = match_read | match_capture | match_fuse;

  // ISSUE
  // A forwarded update needs only its write-back edge. An update that reads
  // needs the read edge free of readouts and write-backs as well.
  logic late_busy;
  logic now_busy;
  logic port_free;
  logic port_wait;

  assign late_busy = readout_late_valid & (readout_late_sram == head_sram);
  assign now_busy = |((readout_now | write_back) & head_select);
  assign port_free = ~late_busy & (forward | ~now_busy);
  assign issue = head_update & ~hold & port_free;
  assign port_wait = head_update & ~hold & ~port_free;

  assign update_read = head_select & {8{issue & ~forward}};
  assign update_word = head_word;

  // STARVATION COUNT
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (port_wait) begin
      wait_count <= wait_count + 4'd1;
    end else begin
      wait_count <= '0;
    end
  end

  assign starve = port_wait & (wait_count == 4'd15);

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      fuse_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      capture_valid <= read_valid;
      fuse_valid <= capture_valid;
      history_valid <= fuse_valid;
    end
  end

  // READ STAGE
  logic read_clk;

  occ_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_forward <= forward;
    read_source[0] <= match_read;
    read_source[1] <= match_capture & ~match_read;
    read_source[2] <= match_fuse & ~match_capture & ~match_read;
    read_select <= head_select;
    read_sram <= head_sram;
    read_word <= head_word;
    read_voxel <= head_voxel;
    read_delta <= head_delta;
  end

  // CAPTURE STAGE
  logic capture_clk;
  logic data_clk;
  logic [127:0] read_mux;

  occ_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_source <= {~read_forward, read_source};
    capture_select <= read_select;
    capture_sram <= read_sram;
    capture_word <= read_word;
    capture_voxel <= read_voxel;
    capture_delta <= read_delta;
  end

  always_comb begin
    read_mux = '0;
    for (int s = 0; s < 8; s++) begin
      read_mux = read_mux | (read_data[s] & {128{read_select[s]}});
    end
  end

  // SRAM data is captured only after a real read, because the outputs are
  // unknown after an edge without chip enable.
  occ_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid & ~read_forward),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    capture_data <= read_mux;
  end

  // FUSE STAGE
  logic [127:0] base_word;
  logic [127:0] fused_word;
  logic fuse_clk;

  assign base_word = (fuse_word & {128{capture_source[0]}})
                   | (history_1 & {128{capture_source[1]}})
                   | (history_2 & {128{capture_source[2]}})
                   | (capture_data & {128{capture_source[3]}});

  occ_bank_fuse u_fuse (
    .base_word    (base_word),
    .voxel_select (capture_voxel),
    .delta        (capture_delta),
    .fused_word   (fused_word)
  );

  occ_clock_gate u_fuse_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (fuse_clk)
  );

  always_ff @(posedge fuse_clk) begin
    fuse_sram <= capture_sram;
    fuse_address <= capture_word;
    fuse_word <= fused_word;
  end

  // One-hot write-back straight from a register, since it steers the
  // write data of its SRAM and the issue check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back <= '0;
    end else begin
      write_back <= capture_select & {8{capture_valid}};
    end
  end
  assign write_word = fuse_address;

  // WRITE HISTORY
  logic history_1_clk;
  logic history_2_clk;

  occ_clock_gate u_history_1_gate (
    .clk       (clk),
    .enable    (fuse_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (history_1_clk)
  );

  always_ff @(posedge history_1_clk) begin
    history_1 <= fuse_word;
  end

  occ_clock_gate u_history_2_gate (
    .clk       (clk),
    .enable    (history_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (history_2_clk)
  );

  always_ff @(posedge history_2_clk) begin
    history_2 <= history_1;
  end

endmodule
