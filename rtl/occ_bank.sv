// Bank partition with eight voxel SRAMs, update queue, fuse pipeline and clear engine.
module occ_bank #(
  parameter int QUEUE_DEPTH = occ_pkg::QUEUE_DEPTH
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [1:0]    qin_valid,
  input  logic [91:0]   qin_data,
  output logic          qcr_valid,

  input  logic          rdq_valid,
  input  logic [occ_pkg::RDQ_ADDR_BITS-1:0] rdq_addr,
  input  logic          rdq_lane,
  input  logic          rdq_marker,
  input  logic          rdq_epoch,

  output logic          rsp_valid,
  output logic          rsp_lane,
  output logic [127:0]  rsp_data,
  output logic          rsp_starved,

  output logic          rcy_done,
  output logic          rcy_busy,

  input  logic          scan_en,
  input  logic          test_mode,          // no reset synchronizer in the bank, so unused
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET STAGE
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // INPUT REGISTERS
  logic [1:0]                               queue_push;
  logic [1:0][occ_pkg::ENTRY_BITS-1:0]      queue_entry;
  logic                                     request_valid;
  logic [10:0]                              request_address;
  logic                                     request_lane;
  logic                                     marker;
  logic                                     marker_epoch;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      queue_push <= '0;
      request_valid <= 1'b0;
      marker <= 1'b0;
    end else begin
      queue_push <= qin_valid;
      request_valid <= rdq_valid;
      marker <= rdq_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    queue_entry <= qin_data;
    request_address <= rdq_addr;
    request_lane <= rdq_lane;
    marker_epoch <= rdq_epoch;
  end

  // UPDATE QUEUE
  logic                             head_valid;
  logic [occ_pkg::ENTRY_BITS-1:0]   head_entry;
  logic                             issue;
  logic                             accept;
  logic                             pop;

  occ_bank_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_entry (queue_entry),
    .take       (issue | accept),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      qcr_valid <= 1'b0;
    end else begin
      qcr_valid <= pop;
    end
  end

  // READOUT
  logic [7:0][127:0]  read_data;
  logic [7:0]         readout_now;
  logic [7:0]         readout_word;

  occ_bank_readout u_readout (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_lane    (request_lane),
    .read_data       (read_data),
    .readout_now     (readout_now),
    .readout_word    (readout_word),
    .rsp_valid       (rsp_valid),
    .rsp_lane        (rsp_lane),
    .rsp_data        (rsp_data)
  );

  // READ-MODIFY-WRITE
  logic           hold;
  logic [7:0]     update_read;
  logic [7:0]     update_word;
  logic [7:0]     write_back;
  logic [7:0]     write_word;
  logic [127:0]   fuse_word;
  logic           read_valid;
  logic           capture_valid;
  logic           update_starve;

  occ_bank_rmw u_rmw (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .hold               (hold),
    .issue              (issue),
    .readout_now        (readout_now),
    .readout_late_valid (request_valid),
    .readout_late_sram  (request_address[10:8]),
    .read_data          (read_data),
    .update_read        (update_read),
    .update_word        (update_word),
    .write_back         (write_back),
    .write_word         (write_word),
    .fuse_word          (fuse_word),
    .capture_valid      (capture_valid),
    .read_valid         (read_valid),
    .starve             (update_starve)
  );

  // CLEAR ENGINE
  logic [7:0]       clear_write;
  logic [7:0][7:0]  clear_word;
  logic [31:0]      prior;
  logic             clear_starve;
  logic             init_busy;

  occ_bank_clear u_clear (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .accept        (accept),
    .hold          (hold),
    .marker        (marker),
    .marker_epoch  (marker_epoch),
    .read_valid    (read_valid),
    .capture_valid (capture_valid),
    .readout_now   (readout_now),
    .write_back    (write_back),
    .clear_write   (clear_write),
    .clear_word    (clear_word),
    .prior         (prior),
    .init_busy     (init_busy),
    .done          (rcy_done),
    .starve        (clear_starve)
  );

  // BUSY PORT REGISTER
  // The clear engine's busy register also drives its own loads, so the port
  // gets a copy that is placed beside the pin.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rcy_busy <= 1'b1;
    end else begin
      rcy_busy <= init_busy;
    end
  end

  // STARVATION FLAG
  // The flag pulses twice, three cycles apart. The two readout pauses then
  // leave free edges three apart, which an update that reads needs for its
  // read and its write-back.
  logic [2:0] starve_delay;
  logic       starve_trigger;

  assign starve_trigger = update_starve | clear_starve;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      starve_delay <= '0;
      rsp_starved <= 1'b0;
    end else begin
      starve_delay <= {starve_delay[1:0], starve_trigger};
      rsp_starved <= starve_trigger | starve_delay[2];
    end
  end

  // SRAMS
  for (genvar s = 0; s < 8; s++) begin : g_sram
    logic         ce;
    logic         we;
    logic [7:0]   address;
    logic [127:0] write_data;

    occ_bank_port u_port (
      .readout      (readout_now[s]),
      .write_back   (write_back[s]),
      .clear_write  (clear_write[s]),
      .update_read  (update_read[s]),
      .readout_word (readout_word),
      .write_word   (write_word),
      .clear_word   (clear_word[s]),
      .update_word  (update_word),
      .fuse_word    (fuse_word),
      .prior        (prior),
      .ce           (ce),
      .we           (we),
      .address      (address),
      .write_data   (write_data)
    );

    occ_sram u_sram (
      .clk   (core_clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data[s])
    );
  end

endmodule
