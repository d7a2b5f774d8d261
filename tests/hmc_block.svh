// The block in an own bench: clocks at their functional periods, resets
// asserted at the start, every port on a signal of the including bench, and
// the matrix bus, the AHB-Lite bus and scan idle until the bench drives them

// Clocks
logic core_clk = 1'b0;
logic word_clk = 1'b0;
logic hclk = 1'b0;

always #0.45045 core_clk = ~core_clk;
always #1.25 word_clk = ~word_clk;
always #2.0 hclk = ~hclk;

// Resets start asserted
logic core_rst_n = 1'b0;
logic word_rst_n = 1'b0;
logic hresetn = 1'b0;

// Matrix bus
logic         mx_valid = 1'b0;
logic         mx_ready;
logic [63:0]  mx_hitmap = '0;
logic [255:0] mx_tot = '0;
logic [13:0]  mx_addr = '0;
logic [7:0]   mx_tag = '0;
logic         mx_first = 1'b0;
logic         mx_last = 1'b0;

// Output lanes, always ready
logic [3:0]   ol_valid;
logic [3:0]   ol_ready = 4'hF;
logic [255:0] ol_data;

// AHB-Lite, a single slave
logic         hsel = 1'b0;
logic [11:0]  haddr = '0;
logic [1:0]   htrans = 2'b00;
logic         hwrite = 1'b0;
logic [31:0]  hwdata = '0;
logic         hreadyout;
logic         hresp;
logic [31:0]  hrdata;
logic [15:0]  scan_out;

hmc dut (
  .core_clk   (core_clk),
  .word_clk   (word_clk),
  .hclk       (hclk),
  .core_rst_n (core_rst_n),
  .word_rst_n (word_rst_n),
  .hresetn    (hresetn),
  .mx_valid   (mx_valid),
  .mx_ready   (mx_ready),
  .mx_hitmap  (mx_hitmap),
  .mx_tot     (mx_tot),
  .mx_addr    (mx_addr),
  .mx_tag     (mx_tag),
  .mx_first   (mx_first),
  .mx_last    (mx_last),
  .ol_valid   (ol_valid),
  .ol_ready   (ol_ready),
  .ol_data    (ol_data),
  .hsel       (hsel),
  .haddr      (haddr),
  .htrans     (htrans),
  .hwrite     (hwrite),
  .hsize      (3'd2),
  .hwdata     (hwdata),
  .hready     (hreadyout),
  .hreadyout  (hreadyout),
  .hresp      (hresp),
  .hrdata     (hrdata),
  .scan_en    (1'b0),
  .test_mode  (1'b0),
  .scan_in    (16'h0000),
  .scan_out   (scan_out)
);
