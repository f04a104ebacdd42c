// Checks that no control output of the RTL is unknown once reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_HALF  = 11.574 / 2;
  localparam real LANE_HALF  = 13.329 / 2;
  localparam real FABRIC_HALF = 10.0;
  localparam real SCAN_HALF  = 20.0;
  localparam int  RESET_CYCLES = 10;     // hclk cycles with both resets low
  localparam int  IDLE_CYCLES  = 300;    // core cycles after the release
  localparam int  WAIT_LIMIT   = 200;    // hclk cycles for one transfer
  localparam int  SHOWN_ERRORS = 10;
  localparam logic [11:0] PIC_WIDTH_ADDRESS = 12'h010;
  localparam logic [31:0] PIC_WIDTH_VALUE   = 32'h0000_1234;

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
  logic        out_ready = 1'b1;
  logic        out_sof;
  logic        out_eol;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vitebsk_csm dut (.*);

  // CLOCKS
  // The lanes start a little apart, as independent recovered clocks do.
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin #1.3 forever #(LANE_HALF) lane0_clk = ~lane0_clk; end
  initial begin #2.9 forever #(LANE_HALF) lane1_clk = ~lane1_clk; end
  initial begin #4.1 forever #(LANE_HALF) lane2_clk = ~lane2_clk; end
  initial begin #5.7 forever #(LANE_HALF) lane3_clk = ~lane3_clk; end
  always #(FABRIC_HALF) hclk = ~hclk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // OUTPUT CHECKS
  // Armed once both resets have been low for a while, and kept on to the end.
  bit checking = 1'b0;
  int errors = 0;

  function automatic void unknown(string name, string value);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("%t: %s is %s after reset has acted", $realtime, name, value);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_sof)) unknown("out_sof", $sformatf("%b", out_sof));
      if ($isunknown(out_eol)) unknown("out_eol", $sformatf("%b", out_eol));
      if (out_valid === 1'b1 && $isunknown(out_data)) unknown("out_data", $sformatf("%h", out_data));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) unknown("hresp", $sformatf("%b", hresp));
    end
  end

  // AHB-LITE
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= address;
    hwrite <= write;
    @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? data : '0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (hreadyout !== 1'b1) begin
      errors++;
      $display("%t: the transfer to %h was not completed in %0d hclk cycles", $realtime, address, WAIT_LIMIT);
    end
    read_data = hrdata;
  endtask

  // SEQUENCE
  // Both resets go low before the first clock edge, because the RTL's assertions are only disabled
  // by a known reset. +no_reset keeps them high instead, which must leave the outputs unknown.
  initial begin
    logic [31:0] read_data;
    bit no_reset;
    no_reset = $test$plusargs("no_reset");

    if (!no_reset) begin
      rst_n   = 1'b0;
      hresetn = 1'b0;
    end
    repeat (RESET_CYCLES) @(posedge hclk);
    checking = 1'b1;
    @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    transfer(1'b1, PIC_WIDTH_ADDRESS, PIC_WIDTH_VALUE, read_data);
    transfer(1'b0, PIC_WIDTH_ADDRESS, '0, read_data);
    if (read_data !== PIC_WIDTH_VALUE) begin
      errors++;
      $display("PIC_WIDTH reads %h, expected %h", read_data, PIC_WIDTH_VALUE);
    end
    repeat (20) @(posedge core_clk);

    if (errors != 0)
      $error("FOUR-STATE FAIL: %0d unknown or wrong values", errors);
    else
      $display("FOUR-STATE PASS: outputs known for %0d core cycles and one AHB-Lite write and read", IDLE_CYCLES);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FOUR-STATE FAIL: the bench did not finish");
  end

endmodule
