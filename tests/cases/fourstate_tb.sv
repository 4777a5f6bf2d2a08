// Four-state check that no control output is unknown after every reset.
`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_PERIOD = 926;
  localparam int CAM_PERIOD  = 1000;
  localparam int REG_PERIOD  = 10000;

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 24;
  localparam int CAM_RESET_CYCLES  = 4;
  localparam int REG_RESET_CYCLES  = 4;

  // The banks clear their 256 words after reset, so the idle run covers
  // that and the staged resets with margin.
  localparam int IDLE_CORE_CYCLES = 600;

  logic         core_clk = 1'b0;
  logic         cam_clk  = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cam_rst_n  = 1'b0;
  logic         reg_rst_n  = 1'b0;

  logic         upd_tready;
  logic         rdq_tready;
  logic         rdo_tvalid;
  logic [255:0] rdo_tdata;
  logic [1:0]   rdo_tuser;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         cam_out_valid;
  logic [511:0] cam_out_data;
  logic [5:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  ilmenite_occ dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .upd_tvalid    (1'b0),
    .upd_tready    (upd_tready),
    .upd_tdata     (256'd0),
    .upd_tkeep     (32'd0),
    .upd_tuser     (1'b0),
    .rdq_tvalid    (1'b0),
    .rdq_tready    (rdq_tready),
    .rdq_tdata     (30'd0),
    .rdo_tvalid    (rdo_tvalid),
    .rdo_tready    (1'b1),
    .rdo_tdata     (rdo_tdata),
    .rdo_tuser     (rdo_tuser),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_ack       (reg_ack),
    .reg_we        (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .cam_clk       (cam_clk),
    .cam_rst_n     (cam_rst_n),
    .cam_in_valid  (1'b0),
    .cam_in_data   (512'd0),
    .cam_out_valid (cam_out_valid),
    .cam_out_data  (cam_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // RESETS
  // Each reset is held for its minimum number of its own clock edges and
  // released between edges.
  logic core_released = 1'b0;
  logic cam_released  = 1'b0;
  logic reg_released  = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (CAM_RESET_CYCLES) @(posedge cam_clk);
    @(negedge cam_clk);
    cam_rst_n = 1'b1;
    cam_released = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
  end

  // CHECKS
  // Outputs are sampled between edges of their own clock from release on.
  int failures = 0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("fourstate: %s is %b at %0t ps", name, value[5:0], $time);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_released) begin
      expect_known("upd_tready", 8'(upd_tready));
      expect_known("rdq_tready", 8'(rdq_tready));
      expect_known("rdo_tvalid", 8'(rdo_tvalid));
      expect_known("rdo_tuser", 8'(rdo_tuser));
      expect_known("scan_out[3:0]", 8'(scan_out[3:0]));
    end
  end

  always @(negedge cam_clk) begin
    if (cam_released) begin
      expect_known("cam_out_valid", 8'(cam_out_valid));
      expect_known("scan_out[4]", 8'(scan_out[4]));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_released) begin
      expect_known("reg_ack", 8'(reg_ack));
      expect_known("scan_out[5]", 8'(scan_out[5]));
    end
  end

  // IDLE RUN
  initial begin
    wait (core_released && cam_released && reg_released);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    repeat (2) @(posedge reg_clk);
    $display("fourstate: after %0d idle core cycles upd_tready %b rdq_tready %b rdo_tvalid %b rdo_tuser %b reg_ack %b cam_out_valid %b scan_out %b",
      IDLE_CORE_CYCLES, upd_tready, rdq_tready, rdo_tvalid, rdo_tuser, reg_ack, cam_out_valid, scan_out);
    if (failures == 0) begin
      $display("fourstate: pass");
      $finish;
    end
    $display("fourstate: FAIL, %0d unknown samples", failures);
    $fatal(1);
  end

endmodule
