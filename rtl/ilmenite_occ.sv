// Ilmenite-OCC top level around the eight bank partitions.
module ilmenite_occ (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         upd_tvalid,
  output logic         upd_tready,
  input  logic [255:0] upd_tdata,
  input  logic [31:0]  upd_tkeep,
  input  logic         upd_tuser,

  input  logic         rdq_tvalid,
  output logic         rdq_tready,
  input  logic [29:0]  rdq_tdata,

  output logic         rdo_tvalid,
  input  logic         rdo_tready,
  output logic [255:0] rdo_tdata,
  output logic [1:0]   rdo_tuser,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         cam_clk,
  input  logic         cam_rst_n,
  input  logic         cam_in_valid,
  input  logic [511:0] cam_in_data,
  output logic         cam_out_valid,
  output logic [511:0] cam_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // RESETS
  logic core_rst_early_n;
  logic core_rst_late_n;
  logic reg_rst_early_n;
  logic reg_rst_late_n;
  logic cam_rst_sync_n;
  logic bank_rst_n;

  // INPUT STAGE AND ADDRESS UNIT
  logic              accept_enable;
  logic              init_busy;
  logic              head_valid;
  logic [255:0]      head_data;
  logic [3:0]        head_present;
  logic [3:0]        head_malformed;
  logic              head_header;
  logic              head_pop;
  logic [3:0]        lane_pending;
  logic [3:0][2:0]   lane_bank;
  logic [3:0][44:0]  lane_entry;
  logic [3:0]        lane_grant;
  logic [2:0]        applied_count;
  logic [2:0]        dropped_count;
  logic [2:0]        malformed_count;

  // SCHEDULER
  logic              header_take;
  logic              stream_open;
  logic [29:0]       origin;
  logic              recycle_pending;
  logic              done_epoch;
  logic              command_valid;
  logic [45:0]       command_entry;
  logic              command_grant;
  logic              header_valid;
  logic [29:0]       header_origin;
  logic [6:0]        header_x_start;
  logic [7:0]        header_x_count;
  logic [6:0]        header_y_start;
  logic [7:0]        header_y_count;
  logic [31:0]       header_prior;
  logic              header_epoch;

  // LANE BUS AND BANK QUEUES
  logic [3:0][45:0]  bus_entry;
  logic [7:0][1:0]   bus_valid;
  logic [7:0][1:0]   bus_select_first;
  logic [7:0][1:0]   bus_select_second;
  logic [7:0][1:0]   slice_valid;
  logic [7:0][91:0]  slice_data;
  logic [7:0][1:0]   qin_valid;
  logic [7:0][91:0]  qin_data;
  logic [7:0]        qcr_valid;

  // READOUT
  logic [7:0]        bank_rdq_valid;
  logic [7:0]        bank_rdq_lane;
  logic [occ_pkg::RDQ_ADDR_BITS-1:0] bank_rdq_addr;
  logic              bank_rdq_marker;
  logic              bank_rdq_epoch;
  // The read gather takes each bank's lane from its own delay line, so the
  // banks' rsp_valid and rsp_lane outputs are left open.
  logic [7:0][127:0] rsp_data;
  logic [7:0]        rsp_starved;
  logic [7:0]        rcy_done;
  logic [occ_pkg::BANKS-1:0] rcy_busy;
  logic              check_valid;
  logic [1:0]        check_prior_used;
  logic [31:0]       check_prior;
  logic              check_swap;
  logic              beat_taken;
  logic              read_taken;

  // REGISTER PORT
  logic              reg_request;
  logic              reg_held_we;
  logic [5:0]        reg_held_addr;
  logic [31:0]       reg_held_wdata;
  logic              core_ack;
  logic [31:0]       core_rdata;
  logic [31:0]       prior;

  // SCAN
  logic [7:0][3:0]   bank_scan;

  // RESET SYNCHRONIZERS
  occ_reset_stage u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_late_n  (core_rst_late_n)
  );

  occ_reset_stage u_reg_reset (
    .clk         (reg_clk),
    .rst_n_in    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (reg_rst_early_n),
    .rst_late_n  (reg_rst_late_n)
  );

  occ_reset_sync u_cam_reset (
    .clk       (cam_clk),
    .rst_n_in  (cam_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cam_rst_sync_n)
  );

  // The banks enter reset one edge after the top's own logic, and leave it
  // one edge later too.
  always_ff @(posedge core_clk) begin
    bank_rst_n <= core_rst_late_n;
  end

  occ_init_wait u_init_wait (
    .clk           (core_clk),
    .rst_n         (core_rst_late_n),
    .rcy_busy      (rcy_busy),
    .init_busy     (init_busy),
    .accept_enable (accept_enable)
  );

  // UPDATE PATH
  occ_upd_skid u_upd_skid (
    .clk            (core_clk),
    .rst_early_n    (core_rst_early_n),
    .rst_late_n     (core_rst_late_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .prior          (prior),
    .upd_tvalid     (upd_tvalid),
    .upd_tready     (upd_tready),
    .upd_tdata      (upd_tdata),
    .upd_tkeep      (upd_tkeep),
    .upd_tuser      (upd_tuser),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_present   (head_present),
    .head_malformed (head_malformed),
    .head_header    (head_header),
    .head_pop       (head_pop)
  );

  occ_addr_unit u_addr_unit (
    .clk             (core_clk),
    .rst_n           (core_rst_late_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_present    (head_present),
    .head_malformed  (head_malformed),
    .head_header     (head_header),
    .head_pop        (head_pop),
    .origin          (origin),
    .stream_open     (stream_open),
    .header_take     (header_take),
    .lane_pending    (lane_pending),
    .lane_bank       (lane_bank),
    .lane_entry      (lane_entry),
    .lane_grant      (lane_grant),
    .applied_count   (applied_count),
    .dropped_count   (dropped_count),
    .malformed_count (malformed_count)
  );

  occ_recycle_sched u_recycle_sched (
    .clk             (core_clk),
    .rst_n           (core_rst_late_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_header     (head_header),
    .head_origin     (head_data[29:0]),
    .head_prior      (head_data[63:32]),
    .header_take     (header_take),
    .stream_open     (stream_open),
    .done_epoch      (done_epoch),
    .origin          (origin),
    .recycle_pending (recycle_pending),
    .command_valid   (command_valid),
    .command_entry   (command_entry),
    .command_grant   (command_grant),
    .header_valid    (header_valid),
    .header_origin   (header_origin),
    .header_x_start  (header_x_start),
    .header_x_count  (header_x_count),
    .header_y_start  (header_y_start),
    .header_y_count  (header_y_count),
    .header_prior    (header_prior),
    .header_epoch    (header_epoch)
  );

  occ_alloc u_alloc (
    .clk               (core_clk),
    .rst_n             (core_rst_late_n),
    .scan_en           (scan_en),
    .lane_pending      (lane_pending),
    .lane_bank         (lane_bank),
    .lane_entry        (lane_entry),
    .lane_grant        (lane_grant),
    .command_valid     (command_valid),
    .command_entry     (command_entry),
    .command_grant     (command_grant),
    .credit_return     (qcr_valid),
    .bus_entry         (bus_entry),
    .bus_valid         (bus_valid),
    .bus_select_first  (bus_select_first),
    .bus_select_second (bus_select_second)
  );

  // CROSSBAR SLICES
  for (genvar bank = 0; bank < 8; bank++) begin : g_slice
    occ_xbar_slice #(
      .BANK (3'(bank))
    ) u_slice (
      .bus_entry         (bus_entry),
      .bus_valid         (bus_valid[bank]),
      .bus_select_first  (bus_select_first[bank]),
      .bus_select_second (bus_select_second[bank]),
      .qin_valid         (slice_valid[bank]),
      .qin_data          (slice_data[bank])
    );

    // The lane bus spends its cycle on the spine and in the slice's select,
    // so each slice output is registered beside its bank before the bank's
    // own input register. The data register has no reset, so its gate takes
    // none, which keeps the late reset off the gates along the spine.
    logic slice_clk;

    occ_clock_gate u_slice_gate (
      .clk       (core_clk),
      .enable    (slice_valid[bank][0]),
      .rst_n     (1'b1),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge core_clk) begin
      if (!core_rst_late_n) begin
        qin_valid[bank] <= 2'b00;
      end else begin
        qin_valid[bank] <= slice_valid[bank];
      end
    end

    always_ff @(posedge slice_clk) begin
      qin_data[bank] <= slice_data[bank];
    end
  end

  // READOUT PATH
  occ_read_check u_read_check (
    .clk                (core_clk),
    .rst_early_n        (core_rst_early_n),
    .rst_late_n         (core_rst_late_n),
    .scan_en            (scan_en),
    .accept_enable_west (accept_enable),
    .rdq_tvalid         (rdq_tvalid),
    .rdq_tready         (rdq_tready),
    .rdq_tdata          (rdq_tdata),
    .header_valid       (header_valid),
    .header_origin      (header_origin),
    .header_x_start     (header_x_start),
    .header_x_count     (header_x_count),
    .header_y_start     (header_y_start),
    .header_y_count     (header_y_count),
    .header_prior       (header_prior),
    .header_epoch       (header_epoch),
    .done_epoch         (done_epoch),
    .rcy_done           (rcy_done),
    .rsp_starved        (rsp_starved),
    .beat_taken         (beat_taken),
    .bank_valid         (bank_rdq_valid),
    .bank_lane          (bank_rdq_lane),
    .bank_addr          (bank_rdq_addr),
    .bank_marker        (bank_rdq_marker),
    .bank_epoch         (bank_rdq_epoch),
    .check_valid        (check_valid),
    .check_prior_used   (check_prior_used),
    .check_prior        (check_prior),
    .check_swap         (check_swap),
    .read_taken         (read_taken)
  );

  occ_read_gather u_read_gather (
    .clk              (core_clk),
    .rst_n            (core_rst_late_n),
    .early_rst_n      (core_rst_early_n),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_prior_used (check_prior_used),
    .check_prior      (check_prior),
    .check_swap       (check_swap),
    .rsp_data         (rsp_data),
    .rdo_tvalid       (rdo_tvalid),
    .rdo_tready       (rdo_tready),
    .rdo_tdata        (rdo_tdata),
    .rdo_tuser        (rdo_tuser),
    .beat_taken       (beat_taken)
  );

  // REGISTER PORT
  occ_reg_bridge u_reg_bridge (
    .reg_clk     (reg_clk),
    .rst_early_n (reg_rst_early_n),
    .rst_late_n  (reg_rst_late_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (reg_request),
    .held_we     (reg_held_we),
    .held_addr   (reg_held_addr),
    .held_wdata  (reg_held_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  occ_reg_file u_reg_file (
    .clk             (core_clk),
    .rst_early_n     (core_rst_early_n),
    .rst_late_n      (core_rst_late_n),
    .scan_en         (scan_en),
    .request         (reg_request),
    .held_we         (reg_held_we),
    .held_addr       (reg_held_addr),
    .held_wdata      (reg_held_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .prior           (prior),
    .origin          (origin),
    .init_busy       (init_busy),
    .recycle_pending (recycle_pending),
    .applied_count   (applied_count),
    .dropped_count   (dropped_count),
    .malformed_count (malformed_count),
    .slab_issued     (command_grant),
    .read_taken      (read_taken)
  );

  // CAMERA FEATURE BUS
  occ_cam_stage u_cam_stage (
    .cam_clk   (cam_clk),
    .rst_n     (cam_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (cam_in_valid),
    .in_data   (cam_in_data),
    .out_valid (cam_out_valid),
    .out_data  (cam_out_data)
  );

  // BANKS
  // The bank chains run east along the upper row (banks 0, 2, 4, 6) and
  // back west along the lower row (7, 5, 3, 1), so that each chain leaves
  // the last bank beside the west edge and its scan_out pin. Ending at bank
  // 7 put an 800 um run to the pin into one cycle, which missed by 371 ps
  // in the functional mode (top-clock-3). The top's own registers are
  // stitched into chains 0 to 3, and the cam and reg chains 4 and 5, after
  // synthesis, so those two pass straight through in the RTL.
  occ_bank u_bank_0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[0]),
    .qin_data    (qin_data[0]),
    .qcr_valid   (qcr_valid[0]),
    .rdq_valid   (bank_rdq_valid[0]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[0]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[0]),
    .rsp_starved (rsp_starved[0]),
    .rcy_done    (rcy_done[0]),
    .rcy_busy    (rcy_busy[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (bank_scan[0])
  );

  occ_bank u_bank_1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[1]),
    .qin_data    (qin_data[1]),
    .qcr_valid   (qcr_valid[1]),
    .rdq_valid   (bank_rdq_valid[1]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[1]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[1]),
    .rsp_starved (rsp_starved[1]),
    .rcy_done    (rcy_done[1]),
    .rcy_busy    (rcy_busy[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[3]),
    .scan_out    (bank_scan[1])
  );

  occ_bank u_bank_2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[2]),
    .qin_data    (qin_data[2]),
    .qcr_valid   (qcr_valid[2]),
    .rdq_valid   (bank_rdq_valid[2]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[2]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[2]),
    .rsp_starved (rsp_starved[2]),
    .rcy_done    (rcy_done[2]),
    .rcy_busy    (rcy_busy[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[0]),
    .scan_out    (bank_scan[2])
  );

  occ_bank u_bank_3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[3]),
    .qin_data    (qin_data[3]),
    .qcr_valid   (qcr_valid[3]),
    .rdq_valid   (bank_rdq_valid[3]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[3]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[3]),
    .rsp_starved (rsp_starved[3]),
    .rcy_done    (rcy_done[3]),
    .rcy_busy    (rcy_busy[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[5]),
    .scan_out    (bank_scan[3])
  );

  occ_bank u_bank_4 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[4]),
    .qin_data    (qin_data[4]),
    .qcr_valid   (qcr_valid[4]),
    .rdq_valid   (bank_rdq_valid[4]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[4]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[4]),
    .rsp_starved (rsp_starved[4]),
    .rcy_done    (rcy_done[4]),
    .rcy_busy    (rcy_busy[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[2]),
    .scan_out    (bank_scan[4])
  );

  occ_bank u_bank_5 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[5]),
    .qin_data    (qin_data[5]),
    .qcr_valid   (qcr_valid[5]),
    .rdq_valid   (bank_rdq_valid[5]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[5]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[5]),
    .rsp_starved (rsp_starved[5]),
    .rcy_done    (rcy_done[5]),
    .rcy_busy    (rcy_busy[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[7]),
    .scan_out    (bank_scan[5])
  );

  occ_bank u_bank_6 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[6]),
    .qin_data    (qin_data[6]),
    .qcr_valid   (qcr_valid[6]),
    .rdq_valid   (bank_rdq_valid[6]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[6]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[6]),
    .rsp_starved (rsp_starved[6]),
    .rcy_done    (rcy_done[6]),
    .rcy_busy    (rcy_busy[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[4]),
    .scan_out    (bank_scan[6])
  );

  occ_bank u_bank_7 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n),
    .qin_valid   (qin_valid[7]),
    .qin_data    (qin_data[7]),
    .qcr_valid   (qcr_valid[7]),
    .rdq_valid   (bank_rdq_valid[7]),
    .rdq_addr    (bank_rdq_addr),
    .rdq_lane    (bank_rdq_lane[7]),
    .rdq_marker  (bank_rdq_marker),
    .rdq_epoch   (bank_rdq_epoch),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_data    (rsp_data[7]),
    .rsp_starved (rsp_starved[7]),
    .rcy_done    (rcy_done[7]),
    .rcy_busy    (rcy_busy[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (bank_scan[6]),
    .scan_out    (bank_scan[7])
  );

  assign scan_out = {scan_in[5:4], bank_scan[1]};

endmodule
