// Shifts a pattern through all eight scan chains of the stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int    CHAINS        = 8;
  localparam real   HALF_PERIOD   = 20.0;  // 25 MHz scan clock
  localparam int    CHAIN_OFFSET  = 1000;  // each chain takes the pattern from its own start
  localparam int    SHOWN_ERRORS  = 5;

  // PORTS

  logic        lane0_clk = 1'b0;
  logic [15:0] lane0_data = '0;
  logic [1:0]  lane0_ctrl = '0;
  logic        lane0_valid = 1'b0;
  logic        lane1_clk = 1'b0;
  logic [15:0] lane1_data = '0;
  logic [1:0]  lane1_ctrl = '0;
  logic        lane1_valid = 1'b0;
  logic        lane2_clk = 1'b0;
  logic [15:0] lane2_data = '0;
  logic [1:0]  lane2_ctrl = '0;
  logic        lane2_valid = 1'b0;
  logic        lane3_clk = 1'b0;
  logic [15:0] lane3_data = '0;
  logic [1:0]  lane3_ctrl = '0;
  logic        lane3_valid = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_sof;
  logic        out_eol;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;  // the bridge flops must not be held in reset while shifting
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;  // test mode passes it straight to every flop
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vitebsk_csm dut (.*);

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // PATTERN
  // The Thue-Morse sequence (0110 1001 ...) has no stretch that repeats back to back, so a chain
  // that is shorter or longer than expected cannot line up with it by chance.
  function automatic logic pattern(int chain, int index);
    return ^(index + CHAIN_OFFSET * chain);
  endfunction

  // CHAIN LENGTHS
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no +length%0d or +inverted%0d given", chain, chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge, and scan_out is sampled there before the change, so the bit
  // driven in cycle c leaves a chain of length L at the falling edge of cycle c + L.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  initial begin
    logic expected;
    #1;
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_ERRORS)
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
    if (mismatches.sum() != 0)
      $error("SCAN SHIFT FAIL: %0d mismatches", mismatches.sum());
    else
      $display("SCAN SHIFT PASS: %0d cycles through 8 chains", cycles);
    $finish;
  end

endmodule
