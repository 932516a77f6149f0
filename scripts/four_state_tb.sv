`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime RX_PERIOD = 2.0;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime RESET_TIME = 40.3;
  localparam int IDLE_CYCLES = 600;

  logic       core_clk = 1'b0;
  logic       hclk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       core_rst_n;
  logic       hresetn;
  logic [3:0] rx_rst_n;

  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [3:0]  tx_clk;
  wire  [31:0] tx_data [4];
  wire  [3:0]  tx_frame;
  wire  [7:0]  scan_out;

  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;

  // clocks at their periods, each rx clock at its own phase
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;
  for (genvar port = 0; port < 4; port++) begin : gen_rx_clock
    initial begin
      #(0.13 + 0.31 * port);
      forever #(RX_PERIOD / 2) rx_clk[port] = !rx_clk[port];
    end
  end

  // idle inputs but one register write, scan off
  link_bridge dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .run_tick   (1'b0),
    .run_halt   (1'b0),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (32'd0),
    .rx_frame0  (1'b0),
    .tx_clk0    (tx_clk[0]),
    .tx_data0   (tx_data[0]),
    .tx_frame0  (tx_frame[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (32'd0),
    .rx_frame1  (1'b0),
    .tx_clk1    (tx_clk[1]),
    .tx_data1   (tx_data[1]),
    .tx_frame1  (tx_frame[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (32'd0),
    .rx_frame2  (1'b0),
    .tx_clk2    (tx_clk[2]),
    .tx_data2   (tx_data[2]),
    .tx_frame2  (tx_frame[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (32'd0),
    .rx_frame3  (1'b0),
    .tx_clk3    (tx_clk[3]),
    .tx_data3   (tx_data[3]),
    .tx_frame3  (tx_frame[3]),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // every output of the top, one entry per port
  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return {31'd0, hreadyout};
      1: return {31'd0, hresp};
      2: return hrdata;
      3, 4, 5, 6: return {31'd0, tx_clk[index - 3]};
      7, 8, 9, 10: return {31'd0, tx_frame[index - 7]};
      11, 12, 13, 14: return tx_data[index - 11];
      15: return {24'd0, scan_out};
      default: return 'x;
    endcase
  endfunction

  function automatic string output_name(int index);
    case (index)
      0: return "hreadyout";
      1: return "hresp";
      2: return "hrdata[31:0]";
      3, 4, 5, 6: return $sformatf("tx_clk%0d", index - 3);
      7, 8, 9, 10: return $sformatf("tx_frame%0d", index - 7);
      11, 12, 13, 14: return $sformatf("tx_data%0d[31:0]", index - 11);
      15: return "scan_out[7:0]";
      default: return "";
    endcase
  endfunction

  localparam int PORTS_CHECKED = 16;

  realtime last_unknown [PORTS_CHECKED];
  int      unknown_after [PORTS_CHECKED];
  realtime release_time;
  bit      released = 1'b0;

  // every output sampled at both core_clk edges
  always @(core_clk) begin
    #0.001;
    for (int index = 0; index < PORTS_CHECKED; index++) begin
      if ($isunknown(output_value(index))) begin
        last_unknown[index] = $realtime;
        if (released) begin
          unknown_after[index]++;
        end
      end
    end
  end

  // all resets asserted at time 0 for at least 8 cycles of every clock (10 of hclk), then released;
  // +skip_reset=NAME leaves one reset high from the start
  initial begin
    string skip;
    int failed;
    if (!$value$plusargs("skip_reset=%s", skip)) begin
      skip = "";
    end
    for (int index = 0; index < PORTS_CHECKED; index++) begin
      last_unknown[index] = -1.0;
      unknown_after[index] = 0;
    end
    core_rst_n = (skip == "core_rst_n");
    hresetn = (skip == "hresetn");
    for (int port = 0; port < 4; port++) begin
      rx_rst_n[port] = (skip == $sformatf("rx_rst_n%0d", port));
    end
    if (skip != "") begin
      $display("NOTE %s is never asserted", skip);
    end
    #(RESET_TIME);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = '1;
    release_time = $realtime;
    released = 1'b1;

    // a write as the first transfer, which must leave hrdata known
    #(100 * CORE_PERIOD);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h004;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'd0;
    @(negedge hclk);
    if (hreadyout !== 1'b0) begin
      $display("error: the register write had no wait state");
    end
    repeat (20) begin
      if (hreadyout !== 1'b0) begin
        break;
      end
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("error: the register write did not end with OKAY");
    end
    #(release_time + IDLE_CYCLES * CORE_PERIOD - $realtime);

    failed = 0;
    for (int index = 0; index < PORTS_CHECKED; index++) begin
      if (unknown_after[index] != 0) begin
        failed++;
      end
      $display("OUTPUT %-16s last_unknown_ns %8.3f unknown_samples_after_release %0d %s", output_name(index),
        last_unknown[index], unknown_after[index], (unknown_after[index] == 0) ? "PASS" : "FAIL");
    end
    $display("FOUR_STATE %s %0d of %0d outputs unknown after the release at %0.3f ns, %0d core cycles with one register write",
      (failed == 0) ? "PASS" : "FAIL", failed, PORTS_CHECKED, release_time, IDLE_CYCLES);
    $finish;
  end

endmodule
