// Test top that reads the hand-off views back, with a register on one port of each interface.
module handoff_top (
    input         core_clk,
    input         rst_n,
    input         lane0_clk,
    input  [15:0] lane0_data,
    input  [1:0]  lane0_ctrl,
    input         lane0_valid,
    input         lane1_clk,
    input  [15:0] lane1_data,
    input  [1:0]  lane1_ctrl,
    input         lane1_valid,
    input         lane2_clk,
    input  [15:0] lane2_data,
    input  [1:0]  lane2_ctrl,
    input         lane2_valid,
    input         lane3_clk,
    input  [15:0] lane3_data,
    input  [1:0]  lane3_ctrl,
    input         lane3_valid,
    output [31:0] out_data,
    output        out_valid,
    output        out_sof,
    output        out_eol,
    input         out_ready,
    input         hclk,
    input         hresetn,
    input         hsel,
    input  [11:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input  [2:0]  hburst,
    input  [3:0]  hprot,
    input  [31:0] hwdata,
    input         hready,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,
    input         scan_clk,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

  wire lane_launch;   // into lane1_ctrl[1]
  wire ready_launch;  // into out_ready
  wire ahb_launch;    // into haddr[2]
  wire out_pin;       // from out_data[19]
  wire ahb_pin;       // from hrdata[21]

  // LAUNCH REGISTERS
  sky130_fd_sc_hd__dfxtp_1 u_lane_launch (.CLK(lane1_clk), .D(lane1_ctrl[1]), .Q(lane_launch));
  sky130_fd_sc_hd__dfxtp_1 u_ready_launch (.CLK(core_clk), .D(out_ready), .Q(ready_launch));
  sky130_fd_sc_hd__dfxtp_1 u_ahb_launch (.CLK(hclk), .D(haddr[2]), .Q(ahb_launch));

  // CAPTURE REGISTERS
  sky130_fd_sc_hd__dfxtp_1 u_out_capture (.CLK(core_clk), .D(out_pin), .Q(out_data[19]));
  sky130_fd_sc_hd__dfxtp_1 u_ahb_capture (.CLK(hclk), .D(ahb_pin), .Q(hrdata[21]));

  // BLOCK
  vitebsk_csm u_block (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .lane0_clk(lane0_clk),
      .lane0_data(lane0_data),
      .lane0_ctrl(lane0_ctrl),
      .lane0_valid(lane0_valid),
      .lane1_clk(lane1_clk),
      .lane1_data(lane1_data),
      .lane1_ctrl({lane_launch, lane1_ctrl[0]}),
      .lane1_valid(lane1_valid),
      .lane2_clk(lane2_clk),
      .lane2_data(lane2_data),
      .lane2_ctrl(lane2_ctrl),
      .lane2_valid(lane2_valid),
      .lane3_clk(lane3_clk),
      .lane3_data(lane3_data),
      .lane3_ctrl(lane3_ctrl),
      .lane3_valid(lane3_valid),
      .out_data({out_data[31:20], out_pin, out_data[18:0]}),
      .out_valid(out_valid),
      .out_sof(out_sof),
      .out_eol(out_eol),
      .out_ready(ready_launch),
      .hclk(hclk),
      .hresetn(hresetn),
      .hsel(hsel),
      .haddr({haddr[11:3], ahb_launch, haddr[1:0]}),
      .htrans(htrans),
      .hwrite(hwrite),
      .hsize(hsize),
      .hburst(hburst),
      .hprot(hprot),
      .hwdata(hwdata),
      .hready(hready),
      .hreadyout(hreadyout),
      .hresp(hresp),
      .hrdata({hrdata[31:22], ahb_pin, hrdata[20:0]}),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

endmodule
