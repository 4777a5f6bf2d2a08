// Scan shift test that flushes a pseudo-random pattern through every chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS  = 1;                  // scan flops in the netlist

  localparam int PERIOD = 10;                // shift at 100 MHz
  localparam int MARGIN = 64;                // compared bits beyond the longest chain
  localparam int CYCLES = FLOPS + MARGIN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are left open, since shift mode ignores them.
`ifdef SCAN_TOP
  ilmenite_occ dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .cam_clk    (clk),
    .cam_rst_n  (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  occ_bank dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // scan_out is sampled at the falling edge after n rising edges, so a bit
  // driven in cycle k leaves a chain of length L in cycle k + L.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9BDF + 32'h9E37_79B9 * chain;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        scan_in[chain] = pattern[chain][0];
      end
      sent[cycle] = scan_in;
    end

    check_chains();
  end

  // CHAIN LENGTH AND PARITY
  // The shortest delay at which every later bit equals the sent bit, or its
  // complement throughout, is the chain's length.
  task automatic measure_chain(input int chain, output int length, output logic inverting);
    for (int delay = 1; delay <= CYCLES - MARGIN; delay++) begin
      logic parity;
      logic match;
      parity = seen[delay][chain] ^ sent[0][chain];
      match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        match = seen[cycle][chain] === (sent[cycle - delay][chain] ^ parity);
      end
      if (match) begin
        length = delay;
        inverting = parity;
        return;
      end
    end
    length = 0;
    inverting = 1'bx;
  endtask

  task automatic check_chains();
    int failures;
    int total;
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      logic inverting;
      measure_chain(chain, length, inverting);
      if (length == 0) begin
        failures++;
        $display("scan: FAIL chain %0d, the pattern does not come out at any delay up to %0d cycles", chain, CYCLES - MARGIN);
      end else begin
        total += length;
        $display("scan: pass chain %0d, %0d flops, %s", chain, length, inverting ? "inverting" : "not inverting");
      end
    end

    if (failures == 0 && total != FLOPS) begin
      failures++;
      $display("scan: FAIL chains hold %0d flops, the netlist has %0d scan flops", total, FLOPS);
    end
    if (failures != 0) begin
      $display("scan: FAIL");
      $fatal(1);
    end
    $display("scan: pass, %0d flops in %0d chains", total, CHAINS);
    $finish;
  endtask

endmodule
