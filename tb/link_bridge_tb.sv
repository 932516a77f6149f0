`timescale 1ns/1ps

module link_bridge_tb;

  import link_bridge_tb_pkg::*;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  link_bridge_tb_if bench_if (
    .core_clk (core_clk),
    .hclk     (hclk)
  );

  // pins: every input of the design is a register of this module, loaded from the sequences'
  // interface on the edge opposite to the one the design samples; Verilator 5.046 does not
  // reliably re-evaluate logic fed straight from members written through a virtual interface
  logic             core_rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic             run_tick = 1'b0;
  logic             run_halt = 1'b0;
  logic             hsel = 1'b0;
  logic [11:0]      haddr = '0;
  logic [1:0]       htrans = 2'b00;
  logic             hwrite = 1'b0;
  logic [2:0]       hsize = 3'd2;
  logic [31:0]      hwdata = '0;
  logic             hready_override = 1'b0;
  logic             hready;
  logic [PORTS-1:0] rx_clk;
  logic [31:0]      rx_data [PORTS];
  logic [PORTS-1:0] rx_frame;
  logic [31:0]      tx_data [PORTS];
  logic [PORTS-1:0] tx_frame;
  logic [7:0]       scan_out;

  assign hready = bench_if.hreadyout && !hready_override;

  always @(negedge hclk) begin
    hsel <= bench_if.hsel;
    haddr <= bench_if.haddr;
    htrans <= bench_if.htrans;
    hwrite <= bench_if.hwrite;
    hsize <= bench_if.hsize;
    hwdata <= bench_if.hwdata;
    hready_override <= bench_if.hready_override;
    hresetn <= bench_if.hresetn;
  end

  always @(negedge core_clk) begin
    run_tick <= bench_if.run_tick;
    run_halt <= bench_if.run_halt;
    rx_rst_n <= bench_if.rx_rst_n;
  end

  // a core reset may be placed between the edges, core_reset_delay after this falling edge
  always @(negedge core_clk) begin
    if (core_rst_n && !bench_if.core_rst_n) begin
      if (core_reset_delay > 0.0) begin
        #(core_reset_delay);
      end
      core_reset_time = $realtime;
    end
    if (!core_rst_n && bench_if.core_rst_n) begin
      core_release_time = $realtime;
    end
    core_rst_n <= bench_if.core_rst_n;
  end

  link_bridge dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (bench_if.hrdata),
    .hreadyout  (bench_if.hreadyout),
    .hresp      (bench_if.hresp),
    .run_tick   (run_tick),
    .run_halt   (run_halt),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_data[0]),
    .rx_frame0  (rx_frame[0]),
    .tx_clk0    (bench_if.tx_clk[0]),
    .tx_data0   (tx_data[0]),
    .tx_frame0  (tx_frame[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_data[1]),
    .rx_frame1  (rx_frame[1]),
    .tx_clk1    (bench_if.tx_clk[1]),
    .tx_data1   (tx_data[1]),
    .tx_frame1  (tx_frame[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_data[2]),
    .rx_frame2  (rx_frame[2]),
    .tx_clk2    (bench_if.tx_clk[2]),
    .tx_data2   (tx_data[2]),
    .tx_frame2  (tx_frame[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_data[3]),
    .rx_frame3  (rx_frame[3]),
    .tx_clk3    (bench_if.tx_clk[3]),
    .tx_data3   (tx_data[3]),
    .tx_frame3  (tx_frame[3]),
    .scan_clk   (scan_clk),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  fpga_link #(.PORT(0)) u_fpga0 (
    .rx_clk     (rx_clk[0]),
    .rx_data    (rx_data[0]),
    .rx_frame   (rx_frame[0]),
    .rx_rst_n   (rx_rst_n[0]),
    .tx_clk     (bench_if.tx_clk[0]),
    .tx_data    (tx_data[0]),
    .tx_frame   (tx_frame[0]),
    .core_rst_n (core_rst_n)
  );

  fpga_link #(.PORT(1)) u_fpga1 (
    .rx_clk     (rx_clk[1]),
    .rx_data    (rx_data[1]),
    .rx_frame   (rx_frame[1]),
    .rx_rst_n   (rx_rst_n[1]),
    .tx_clk     (bench_if.tx_clk[1]),
    .tx_data    (tx_data[1]),
    .tx_frame   (tx_frame[1]),
    .core_rst_n (core_rst_n)
  );

  fpga_link #(.PORT(2)) u_fpga2 (
    .rx_clk     (rx_clk[2]),
    .rx_data    (rx_data[2]),
    .rx_frame   (rx_frame[2]),
    .rx_rst_n   (rx_rst_n[2]),
    .tx_clk     (bench_if.tx_clk[2]),
    .tx_data    (tx_data[2]),
    .tx_frame   (tx_frame[2]),
    .core_rst_n (core_rst_n)
  );

  fpga_link #(.PORT(3)) u_fpga3 (
    .rx_clk     (rx_clk[3]),
    .rx_data    (rx_data[3]),
    .rx_frame   (rx_frame[3]),
    .rx_rst_n   (rx_rst_n[3]),
    .tx_clk     (bench_if.tx_clk[3]),
    .tx_data    (tx_data[3]),
    .tx_frame   (tx_frame[3]),
    .core_rst_n (core_rst_n)
  );

  // clocks: core_clk takes the period that the run names

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.0;
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // the reference model samples tick, halt and reset where the design does
  always @(posedge core_clk) begin
    core_cycles++;
    release_model::sample(run_tick, run_halt, core_rst_n, $realtime);
  end

  initial begin
    link_bridge_bench::sequences bench;
    bench = new(bench_if);
    bench.run();
  end

endmodule
