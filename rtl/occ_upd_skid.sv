// Two-entry input buffer of the update stream.
module occ_upd_skid (
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_late_n,
  input  logic         scan_en,
  input  logic         accept_enable,    // banks ready after their initial clear
  input  logic [31:0]  prior,

  input  logic         upd_tvalid,
  output logic         upd_tready,
  input  logic [255:0] upd_tdata,
  input  logic [31:0]  upd_tkeep,
  input  logic         upd_tuser,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [3:0]   head_present,
  output logic [3:0]   head_malformed,
  output logic         head_header,
  input  logic         head_pop
);

  localparam int ENTRY_BITS = 265;

  logic [ENTRY_BITS-1:0] in_entry;
  logic [255:0]          in_data;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic [3:0]            in_present;
  logic [3:0]            in_malformed;
  logic                  tail_valid;
  logic                  ready;            // upd_tready before the reset gate
  logic                  push;
  logic                  pop;
  logic                  kept_one;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_valid_next;
  logic                  tail_valid_next;
  logic                  head_clk;
  logic                  tail_clk;

  // LANE KEEP SUMMARY
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_present[lane]   = &upd_tkeep[8*lane +: 8];
      in_malformed[lane] = |upd_tkeep[8*lane +: 8] & ~in_present[lane];
    end
  end

  // A header takes PRIOR at its transfer, in lane bits that a header
  // leaves unused, so a PRIOR write while it waits cannot reach its recycle.
  assign in_data = {upd_tdata[255:64], upd_tuser ? prior : upd_tdata[63:32], upd_tdata[31:0]};
  assign in_entry = {upd_tuser, in_malformed, in_present, in_data};

  // OCCUPANCY
  assign push = upd_tvalid & upd_tready;
  assign pop  = head_valid & head_pop;

  // One entry stays after this edge when exactly one is held and none leaves,
  // or two are held and one leaves.
  assign kept_one = (head_valid & ~tail_valid & ~pop) | (tail_valid & pop);

  assign head_valid_next = kept_one | (tail_valid & ~pop) | push;
  assign tail_valid_next = (tail_valid & ~pop) | (kept_one & push);

  // upd_tvalid arrives late, so the entry registers load whenever a beat
  // could arrive or leave, and a load that no transfer follows leaves an
  // entry that is not valid.
  assign head_load = pop | (~head_valid & upd_tready);
  assign tail_load = kept_one & upd_tready;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready <= 1'b0;
    end else begin
      ready <= accept_enable & ~tail_valid_next;
    end
  end

  // The synchronizer's output falls with core_rst_n, so gating ready with it
  // stops transfers from the fall of the reset rather than from the next edge.
  assign upd_tready = ready & rst_early_n;

  // ENTRY STORAGE
  // The entries have no reset, so their gates take none, which keeps the
  // late reset off the gate enables.
  occ_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  occ_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_entry <= tail_entry;
    end else begin
      head_entry <= in_entry;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= in_entry;
  end

  assign head_data      = head_entry[255:0];
  assign head_present   = head_entry[259:256];
  assign head_malformed = head_entry[263:260];
  assign head_header    = head_entry[264];

endmodule
