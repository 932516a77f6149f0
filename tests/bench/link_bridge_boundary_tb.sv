`timescale 1ns/1ps

module link_bridge_boundary_tb;

  localparam int PORTS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LINK_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RUN_STATUS = 12'h080;
  localparam logic [11:0] ADDR_RATIO = 12'h100;
  localparam logic [11:0] ADDR_VTIME = 12'h200;

  localparam logic [31:0] RATIO_RESET = 32'h0001_0000;

  logic             core_clk = 1'b0;
  logic             hclk = 1'b0;
  logic             scan_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;

  logic             core_rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic             run_tick = 1'b0;
  logic             run_halt = 1'b1;

  logic             hsel = 1'b0;
  logic [11:0]      haddr = '0;
  logic [1:0]       htrans = 2'b00;
  logic             hwrite = 1'b0;
  logic [2:0]       hsize = 3'd2;
  logic [31:0]      hwdata = '0;
  logic [31:0]      hrdata;
  logic             hreadyout;
  logic             hresp;

  logic [31:0]      rx_data [PORTS];
  logic [PORTS-1:0] rx_frame = '0;
  logic [PORTS-1:0] tx_clk;
  logic [31:0]      tx_data [PORTS];
  logic [PORTS-1:0] tx_frame;
  logic [7:0]       scan_out;

  string            run_name = "ratio_bits";
  string            phase = "power-up";
  int               failures = 0;
  int               num_domains = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      rx_data[p] = '0;
    end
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
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .run_tick   (run_tick),
    .run_halt   (run_halt),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_data[0]),
    .rx_frame0  (rx_frame[0]),
    .tx_clk0    (tx_clk[0]),
    .tx_data0   (tx_data[0]),
    .tx_frame0  (tx_frame[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_data[1]),
    .rx_frame1  (rx_frame[1]),
    .tx_clk1    (tx_clk[1]),
    .tx_data1   (tx_data[1]),
    .tx_frame1  (tx_frame[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_data[2]),
    .rx_frame2  (rx_frame[2]),
    .tx_clk2    (tx_clk[2]),
    .tx_data2   (tx_data[2]),
    .tx_frame2  (tx_frame[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_data[3]),
    .rx_frame3  (rx_frame[3]),
    .tx_clk3    (tx_clk[3]),
    .tx_data3   (tx_data[3]),
    .tx_frame3  (tx_frame[3]),
    .scan_clk   (scan_clk),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // clocks
  real core_period = 1.0;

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

  real rx_half [PORTS] = '{1.0, 1.0, 1.0, 1.0};

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_clock
    initial begin
      #(0.29 * (p + 1));
      forever begin
        #(rx_half[p]);
        rx_clk[p] = ~rx_clk[p];
      end
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  function automatic string access(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("CHECK FAIL t=%0.3f ns %s: %s", $realtime, run_name, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %0d checks failed, run stopped", failures);
      $finish;
    end
  endfunction

  // ahb master, driven and sampled on the falling edge of hclk
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int data_cycles);
    bit error_first;
    int waits;
    @(negedge hclk);
    waits = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 100) begin
        fail("hreadyout stuck low before a transfer");
        break;
      end
    end
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    error_first = 1'b0;
    data_cycles = 1;
    while (!hreadyout) begin
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("hresp fell inside the ERROR response to %03h", address));
      end
      @(negedge hclk);
      data_cycles++;
      if (data_cycles > 40) begin
        fail($sformatf("transfer to %03h never completed", address));
        break;
      end
    end
    read_data = hrdata;
    error = hresp;
    if (error && !error_first) begin
      fail($sformatf("ERROR to %03h without its first cycle", address));
    end
    if (!error && error_first) begin
      fail($sformatf("transfer to %03h ended OKAY after hresp 1", address));
    end
  endtask

  task automatic expect_okay(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    bit error;
    int data_cycles;
    ahb_transfer(write, address, data, 3'd2, read_data, error, data_cycles);
    if (error) begin
      fail($sformatf("%s %03h got ERROR", access(write), address));
    end else if (data_cycles < 6 || data_cycles > 9) begin
      fail($sformatf("%s %03h took %0d wait states", access(write), address, data_cycles - 1));
    end
  endtask

  // address errors answer from the cycle after the address phase, bad ratios one wait state later
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int wait_states);
    logic [31:0] read_data;
    bit error;
    int data_cycles;
    ahb_transfer(write, address, data, size, read_data, error, data_cycles);
    if (!error) begin
      fail($sformatf("%s %03h size %0d got OKAY, expected ERROR", access(write), address, size));
    end else if (data_cycles != wait_states + 2) begin
      fail($sformatf("ERROR to %s %03h after %0d wait states, expected %0d", access(write), address,
                     data_cycles - 2, wait_states));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    expect_okay(1'b1, address, data, unused);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    expect_okay(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("%03h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  // power-up, rx resets released after the core reset
  task automatic release_resets();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    #50.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #20.0;
    @(negedge core_clk);
    rx_rst_n = '1;
    #10.0;
  endtask

  task automatic power_up();
    logic [31:0] id;
    release_resets();
    expect_okay(1'b0, ADDR_ID, '0, id);
    if (id[31:8] != 24'h4C42_01 || id[7:0] < 8'd8 || id[7:0] > 8'd24) begin
      fail($sformatf("ID reads %08h", id));
    end
    num_domains = int'(id[7:0]);
  endtask

  // ratio registers, every bit both ways

  function automatic logic [11:0] ratio_address(int domain);
    return ADDR_RATIO + 12'(4 * domain);
  endfunction

  task automatic run_ratio_bits();
    logic [31:0] patterns [5];
    patterns = '{32'hFFFF_FFFF, 32'hAAAA_2AAA, 32'h5555_5555, 32'hFFFF_0000, 32'h8000_7FFF};
    power_up();
    for (int x = 0; x < num_domains; x++) begin
      reg_check(ratio_address(x), RATIO_RESET);
    end
    foreach (patterns[k]) begin
      for (int x = 0; x < num_domains; x++) begin
        reg_write(ratio_address(x), patterns[k]);
      end
      for (int x = 0; x < num_domains; x++) begin
        reg_check(ratio_address(x), patterns[k]);
      end
    end

    // one value per domain
    for (int x = 0; x < num_domains; x++) begin
      reg_write(ratio_address(x), {16'h7F00 | (16'(x) << 1), 16'h0100 + 16'(x)});
    end
    for (int x = 0; x < num_domains; x++) begin
      reg_check(ratio_address(x), {16'h7F00 | (16'(x) << 1), 16'h0100 + 16'(x)});
    end

    // bad ratios and bad sizes leave the register as it was
    for (int x = 0; x < num_domains; x++) begin
      expect_error(1'b1, ratio_address(x), 32'h0000_0000, 3'd2, 1);
      expect_error(1'b1, ratio_address(x), 32'h0000_0001, 3'd2, 1);
      expect_error(1'b1, ratio_address(x), 32'h7FFF_8000, 3'd2, 1);
      expect_error(1'b1, ratio_address(x), 32'h0001_0002, 3'd2, 1);
      expect_error(1'b1, ratio_address(x), 32'h0001_0001, 3'd1, 0);
      expect_error(1'b1, ratio_address(x) | 12'h2, 32'h0001_0001, 3'd2, 0);
      reg_check(ratio_address(x), {16'h7F00 | (16'(x) << 1), 16'h0100 + 16'(x)});
    end

    // boundary values, and the reset value back
    for (int x = 0; x < num_domains; x++) begin
      reg_write(ratio_address(x), 32'h0001_0001);
      reg_check(ratio_address(x), 32'h0001_0001);
      reg_write(ratio_address(x), RATIO_RESET);
      reg_check(ratio_address(x), RATIO_RESET);
    end
  endtask

  // address map

  function automatic bit base_mapped(int word);
    return word <= 7 || (word >= 8 && word <= 23 && word % 4 != 3) || word == 32 || (word >= 36 && word <= 39);
  endfunction

  function automatic logic [31:0] base_value(int word);
    case (word)
      0: return {24'h4C42_01, 8'(num_domains)};
      32: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  task automatic run_address_map();
    int edge_words [4] = '{0, 10, 11, 63};
    power_up();

    // idle and busy transfers get a zero-wait okay
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      hsel <= 1'b1;
      haddr <= ADDR_LINK_CTRL;
      htrans <= 2'(kind);
      hwrite <= 1'b1;
      @(negedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      hwdata <= 32'h0000_0F0F;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("htrans %0d: no zero-wait OKAY", kind));
      end
    end
    reg_check(ADDR_LINK_CTRL, 32'h0);

    // base page
    for (int word = 0; word < 64; word++) begin
      if (base_mapped(word)) begin
        reg_check(12'(4 * word), base_value(word));
      end else begin
        expect_error(1'b0, 12'(4 * word), '0, 3'd2, 0);
      end
    end
    for (int word = 0; word < 64; word++) begin
      if (word == 1 || word == 3) begin
        reg_write(12'(4 * word), 32'h0);
      end else begin
        expect_error(1'b1, 12'(4 * word), 32'hFFFF_FFFF, 3'd2, 0);
      end
    end
    reg_check(ADDR_LINK_CTRL, 32'h0);
    reg_check(ADDR_RUN_STATUS, 32'h1);

    // ratio page: words at and above NUM_DOMAINS are unmapped, whatever their low bits select
    for (int word = 0; word < 64; word++) begin
      if (word < num_domains) begin
        reg_check(ADDR_RATIO + 12'(4 * word), RATIO_RESET);
      end else begin
        expect_error(1'b0, ADDR_RATIO + 12'(4 * word), '0, 3'd2, 0);
        expect_error(1'b1, ADDR_RATIO + 12'(4 * word), 32'h0007_0005, 3'd2, 0);
      end
    end
    for (int x = 0; x < num_domains; x++) begin
      reg_check(ratio_address(x), RATIO_RESET);
    end

    // vtime page is read only
    for (int word = 0; word < 64; word++) begin
      if (word < num_domains) begin
        reg_check(ADDR_VTIME + 12'(4 * word), 32'h0);
        expect_error(1'b1, ADDR_VTIME + 12'(4 * word), 32'h0, 3'd2, 0);
      end else begin
        expect_error(1'b0, ADDR_VTIME + 12'(4 * word), '0, 3'd2, 0);
        expect_error(1'b1, ADDR_VTIME + 12'(4 * word), 32'h0, 3'd2, 0);
      end
    end

    // pages 3 to 15
    for (int page = 3; page < 16; page++) begin
      foreach (edge_words[k]) begin
        expect_error(1'b0, 12'(page * 256 + 4 * edge_words[k]), '0, 3'd2, 0);
        expect_error(1'b1, 12'(page * 256 + 4 * edge_words[k]), 32'h0001_0001, 3'd2, 0);
      end
    end

    // unaligned and narrow transfers to mapped registers
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, ADDR_ID | 12'(offset), '0, 3'd2, 0);
      expect_error(1'b1, ADDR_LINK_CTRL | 12'(offset), 32'h0000_0F0F, 3'd2, 0);
      expect_error(1'b0, ratio_address(num_domains - 1) | 12'(offset), '0, 3'd2, 0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, ADDR_ID, '0, 3'(size), 0);
        expect_error(1'b1, ADDR_LINK_CTRL, 32'h0000_0F0F, 3'(size), 0);
      end
    end
    reg_check(ADDR_LINK_CTRL, 32'h0);

    // core domain in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #12.0;
    expect_error(1'b0, ADDR_ID, '0, 3'd2, 0);
    expect_error(1'b1, ADDR_LINK_CTRL, 32'h0000_0F0F, 3'd2, 0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #20.0;
    reg_check(ADDR_LINK_CTRL, 32'h0);
    reg_check(ADDR_ID, {24'h4C42_01, 8'(num_domains)});
  endtask

  // tx pattern phase: link cycle n counts from the first tx_clk rising edge after the link
  // starts, and every link cycle with n mod 4 = 0 carries a marker

  bit               monitor_on = 1'b0;
  bit [PORTS-1:0]   pattern_expected = '0;
  real              last_rise [PORTS];
  int               link_cycle [PORTS];
  int               markers [PORTS];
  logic [32:0]      rise_ui [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_monitor
    initial begin
      last_rise[p] = -1.0e9;
      link_cycle[p] = 0;
      markers[p] = 0;
    end

    always @(posedge tx_clk[p]) begin
      if (monitor_on) begin
        if ($realtime - last_rise[p] > 5.0) begin
          link_cycle[p] = 0;
        end else begin
          link_cycle[p]++;
        end
        last_rise[p] = $realtime;
        rise_ui[p] = {tx_frame[p], tx_data[p]};
      end
    end

    always @(negedge tx_clk[p]) begin
      if (monitor_on) begin
        check_link_cycle(p, link_cycle[p], rise_ui[p], {tx_frame[p], tx_data[p]});
      end
    end
  end

  function automatic void check_link_cycle(int p, int n, logic [32:0] rise, logic [32:0] fall);
    bit marker;
    bit idle;
    marker = (rise === '1) && (fall === '0);
    idle = (rise === '0) && (fall === '0);
    if (!marker && !idle) begin
      fail($sformatf("%s: port %0d link cycle %0d carries %09h %09h, neither idle nor pattern", phase, p, n, rise,
                     fall));
    end
    if (marker && n % 4 != 0) begin
      fail($sformatf("%s: port %0d marker in link cycle %0d after the link start", phase, p, n));
    end
    if (pattern_expected[p] && n % 4 == 0 && !marker) begin
      fail($sformatf("%s: port %0d no marker in link cycle %0d", phase, p, n));
    end
    if (marker) begin
      markers[p]++;
    end
  endfunction

  task automatic check_pattern(string what);
    int start_count [PORTS];
    phase = what;
    reg_write(ADDR_LINK_CTRL, 32'h0000_0F00);
    #200.0;
    foreach (markers[p]) begin
      start_count[p] = markers[p];
    end
    pattern_expected = '1;
    #400.0;
    pattern_expected = '0;
    foreach (markers[p]) begin
      if (markers[p] - start_count[p] < 45) begin
        fail($sformatf("%s: port %0d sent %0d markers in 200 link cycles", what, p, markers[p] - start_count[p]));
      end
    end
  endtask

  task automatic core_reset(bit [PORTS-1:0] rx_overlap);
    phase = "core reset";
    @(negedge core_clk);
    rx_rst_n = ~rx_overlap;
    #20.0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #20.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #20.0;
    @(negedge core_clk);
    rx_rst_n = '1;
    #10.0;
  endtask

  task automatic run_tx_restart();
    fork
      begin
        #30.0;
        monitor_on = 1'b1;
      end
    join_none
    power_up();
    check_pattern("after power-up");

    // core reset in mid-pattern, port 3 still in rx reset when it ends
    core_reset(4'b1000);
    reg_check(ADDR_LINK_CTRL, 32'h0);
    check_pattern("core reset with rx reset 3");

    core_reset(4'b1111);
    check_pattern("core reset with every rx reset");

    core_reset(4'b0000);
    check_pattern("core reset alone");

    reg_write(ADDR_LINK_CTRL, 32'h0);
    #100.0;
  endtask

  // fpga links: transmitters with unskewed lanes that hold link active, receivers that count credits and
  // record the link cycle of every flit

  localparam int FPGA_CREDITS = 16;

  bit               fpga_on = 1'b0;
  bit [PORTS-1:0]   fpga_pattern = '0;
  int               fpga_credits [PORTS];
  logic [63:0]      fpga_queue [PORTS][$];
  real              fpga_last_edge [PORTS];
  logic [63:0]      received_flit [$];
  real              received_time [$];
  int               received_port [$];

  for (genvar p = 0; p < PORTS; p++) begin : g_fpga
    logic [32:0] rise_lanes;
    logic [32:0] fall_lanes;
    logic [32:0] tx_rise;
    int          link_number = 0;
    int          active_run = 0;

    initial begin
      fpga_credits[p] = FPGA_CREDITS;
      fpga_last_edge[p] = -100.0;
      rise_lanes = '0;
      fall_lanes = '0;
    end

    // lanes change half-way between rx_clk edges, so they are centred on them
    always @(negedge rx_clk[p]) begin
      #(rx_half[p] / 2.0);
      rise_lanes = '0;
      fall_lanes = '0;
      link_number++;
      if (!rx_rst_n[p] || $realtime - fpga_last_edge[p] > 6.0) begin
        fpga_credits[p] = FPGA_CREDITS;
      end
      if (fpga_pattern[p]) begin
        active_run = 0;
        if (link_number % 4 == 0) begin
          rise_lanes = '1;
        end
      end else if (fpga_on) begin
        if (fpga_queue[p].size() > 0 && fpga_credits[p] > 0 && active_run >= 4 && rx_rst_n[p]) begin
          rise_lanes = {1'b1, fpga_queue[p][0][63:32]};
          fall_lanes = {1'b1, fpga_queue[p][0][31:0]};
          void'(fpga_queue[p].pop_front());
          fpga_credits[p]--;
        end else begin
          fall_lanes[32] = 1'b1;
        end
        active_run++;
      end else begin
        active_run = 0;
      end
      {rx_frame[p], rx_data[p]} = rise_lanes;
    end

    always @(posedge rx_clk[p]) begin
      #(rx_half[p] / 2.0);
      {rx_frame[p], rx_data[p]} = fall_lanes;
    end

    always @(posedge tx_clk[p]) begin
      fpga_last_edge[p] = $realtime;
      tx_rise = {tx_frame[p], tx_data[p]};
    end

    always @(negedge tx_clk[p]) begin
      fpga_last_edge[p] = $realtime;
      if (fpga_on && tx_rise[32]) begin
        received_flit.push_back({tx_rise[31:0], tx_data[p]});
        received_time.push_back($realtime);
        received_port.push_back(p);
      end
      if (fpga_on && tx_frame[p]) begin
        fpga_credits[p]++;
        if (fpga_credits[p] > FPGA_CREDITS) begin
          fail($sformatf("fpga %0d holds %0d credits", p, fpga_credits[p]));
        end
      end
    end
  end

  task automatic wait_status(logic [3:0] locked, real timeout);
    logic [31:0] value;
    real limit;
    limit = $realtime + timeout;
    value = '0;
    while (value[3:0] != locked && $realtime < limit) begin
      expect_okay(1'b0, ADDR_LINK_STATUS, '0, value);
    end
    if (value[3:0] != locked) begin
      fail($sformatf("LINK_STATUS reads %08h after %0.0f ns of training", value, timeout));
    end
  endtask

  // rx training of the source ports; the pattern stops 8 link cycles before training ends
  task automatic train_sources(logic [3:0] ports);
    phase = "rx training";
    reg_write(ADDR_LINK_CTRL, {28'd0, ports});
    #20.0;
    fpga_pattern = ports;
    wait_status(ports, 4000.0);
    fpga_pattern = '0;
    #40.0;
    reg_write(ADDR_LINK_CTRL, 32'h0);
  endtask

  task automatic tick();
    @(negedge core_clk);
    run_tick = 1'b1;
    @(negedge core_clk);
    run_tick = 1'b0;
    #4.0;
  endtask

  function automatic logic [63:0] slot_flit(int destination, int domain, int stamp, int source, int number);
    return {2'(destination), 5'(domain), 10'(stamp), 2'(source), 25'(number), 20'h5A5A5};
  endfunction

  task automatic wait_queues_empty();
    real limit;
    limit = $realtime + 2000.0;
    while ((fpga_queue[0].size() != 0 || fpga_queue[1].size() != 0 || fpga_queue[2].size() != 0) &&
           $realtime < limit) begin
      @(negedge core_clk);
    end
    if ($realtime >= limit) begin
      fail("source fpgas could not send their flits");
    end
  endtask

  // one destination and one domain. A drain releases the flits stamped s while other sources append flits stamped
  // s + 2 to the same list, which then wait and begin the next drain. Every flit of a drain must leave in the link
  // cycle after the one before it, since one list is picked every two core cycles.
  localparam int SLOT_DESTINATION = 3;
  localparam int SLOT_DOMAIN = 1;

  int slot_gaps = 0;
  bit appends_pushed = 1'b0;

  task automatic run_release_slot();
    int drains;
    int stamp;
    int appended;
    int count;
    int sent_number;
    int start_ps;
    int gap_ps;
    int got;
    real previous;
    real limit;
    logic [63:0] expected [$];
    logic [63:0] appends [$];
    logic [63:0] flit;
    int place;

    drains = 300;
    void'($value$plusargs("drains=%d", drains));
    rx_half = '{0.9997, 1.0004, 0.9991, 1.0};
    power_up();
    fpga_on = 1'b1;
    #200.0;
    train_sources(4'b0111);
    reg_write(ratio_address(SLOT_DOMAIN), 32'h0001_0001);
    @(negedge core_clk);
    run_halt = 1'b0;
    #20.0;

    stamp = 0;
    appended = 0;
    sent_number = 0;
    expected.delete();
    tick();
    for (int drain = 0; drain < drains; drain++) begin
      phase = $sformatf("drain %0d, stamp %0d", drain, stamp);

      // top up the list to 4 to 19 flits stamped s, from sources 0 and 1
      count = $urandom_range(4, 19);
      if (count < appended) begin
        count = appended;
      end
      for (int k = appended; k < count; k++) begin
        flit = slot_flit(SLOT_DESTINATION, SLOT_DOMAIN, stamp, k % 2, sent_number++);
        fpga_queue[k % 2].push_back(flit);
        expected.push_back(flit);
      end
      wait_queues_empty();
      #40.0;
      received_flit.delete();
      received_time.delete();
      received_port.delete();

      // the tick makes them eligible; 2 to 11 appends stamped s + 2 start at a random point of the drain
      appended = $urandom_range(2, 11);
      appends.delete();
      for (int k = 0; k < appended; k++) begin
        appends.push_back(slot_flit(SLOT_DESTINATION, SLOT_DOMAIN, (stamp + 2) % 1024, (k % 2 == 0) ? 2 : 0,
                                    sent_number++));
      end
      // An append reaches the buffer some 15 core cycles after it is queued here, and the picks begin some 7 after
      // this point, so the first append is allocated within a few cycles of the last pick but one.
      start_ps = $urandom_range(2000 * count - 16000 > 0 ? 2000 * count - 16000 : 0, 2000 * count - 5000);
      gap_ps = $urandom_range(1, 3) * 1000 - 37 * (drain % 5);
      appends_pushed = 1'b0;
      fork
        begin
          #(start_ps / 1000.0);
          foreach (appends[k]) begin
            fpga_queue[int'(appends[k][46:45])].push_back(appends[k]);
            #(gap_ps / 1000.0);
          end
          appends_pushed = 1'b1;
        end
      join_none
      tick();

      // every flit of the drain, each one link cycle after the one before
      limit = $realtime + 400.0;
      got = 0;
      while (got < count && $realtime < limit) begin
        @(negedge core_clk);
        while (received_flit.size() > 0) begin
          flit = received_flit.pop_front();
          if (received_port[0] != SLOT_DESTINATION) begin
            fail($sformatf("flit %016h left on port %0d", flit, received_port[0]));
          end
          place = -1;
          foreach (expected[k]) begin
            if (place < 0 && expected[k] == flit) begin
              place = k;
            end
          end
          if (place < 0) begin
            fail($sformatf("flit %016h is not one of the %0d eligible flits", flit, count));
          end else begin
            for (int k = 0; k < place; k++) begin
              if (expected[k][46:45] == flit[46:45]) begin
                fail($sformatf("flit %016h left before %016h of the same source", flit, expected[k]));
              end
            end
            expected.delete(place);
          end
          if (got > 0 && received_time[0] - previous > 2.001) begin
            slot_gaps++;
            fail($sformatf("flit %0d of %0d left %0.1f core cycles after the one before, expected 2", got + 1, count,
                           (received_time[0] - previous) / core_period));
          end
          previous = received_time[0];
          void'(received_time.pop_front());
          void'(received_port.pop_front());
          got++;
        end
      end
      if (got < count) begin
        fail($sformatf("%0d of %0d eligible flits left within 400 ns", got, count));
      end
      wait (appends_pushed);

      // the appends are stored before the next virtual edge
      expected = appends;
      stamp = (stamp + 2) % 1024;
      tick();
    end
    $display("note: %0d release gaps in %0d drains", slot_gaps, drains);
  endtask

  // core and ahb resets asserted and released at random phases, then register access
  task automatic run_reset_edges();
    int delay_ps;
    power_up();
    phase = "resets at random phases";
    for (int trial = 0; trial < 16; trial++) begin
      delay_ps = $urandom_range(1, 7999);
      #(delay_ps / 1000.0);
      if (trial % 3 != 1) begin
        core_rst_n = 1'b0;
      end
      if (trial % 3 != 0) begin
        hresetn = 1'b0;
      end
      delay_ps = $urandom_range(3000, 30000);
      #(delay_ps / 1000.0);
      core_rst_n = 1'b1;
      delay_ps = $urandom_range(1, 7999);
      #(delay_ps / 1000.0);
      hresetn = 1'b1;
      #100.0;
    end
    #200.0;
    reg_check(ADDR_ID, {24'h4C42_01, 8'(num_domains)});
    reg_write(ADDR_LINK_CTRL, 32'h0000_0A05);
    reg_check(ADDR_LINK_CTRL, 32'h0000_0A05);
    reg_write(ADDR_LINK_CTRL, 32'h0);
  endtask

  // single reads meeting a core reset at every half nanosecond of the data phase. A read that ends OKAY returns
  // the value the register held before the reset or its reset value, never a value it did not hold.
  localparam int READ_DOMAIN = 1;
  localparam logic [31:0] READ_RATIO = 32'h0005_0003;

  int read_errors = 0;
  int read_okays = 0;
  int read_reset_values = 0;

  task automatic read_meeting_reset(input logic [11:0] address, input int offset_steps, input logic [31:0] held,
                                    input logic [31:0] reset_value);
    logic [31:0] value;
    bit error;
    int data_cycles;
    string expected;
    fork
      ahb_transfer(1'b0, address, '0, 3'd2, value, error, data_cycles);
      begin
        wait (hsel);
        @(posedge hclk);
        #(offset_steps * 0.5);
        core_rst_n = 1'b0;
        #10.0;
        core_rst_n = 1'b1;
      end
    join
    #40.0;
    if (error) begin
      read_errors++;
    end else begin
      read_okays++;
      if (value === reset_value && value !== held) begin
        read_reset_values++;
      end
      if (value !== held && value !== reset_value) begin
        expected = $sformatf("expected %08h", held);
        if (reset_value !== held) begin
          expected = $sformatf("%s or %08h", expected, reset_value);
        end
        fail($sformatf("read %03h with core_rst_n low %0.1f ns after its address was sampled: OKAY with %08h, %s",
                       address, offset_steps * 0.5, value, expected));
      end
    end
  endtask

  task automatic run_reset_read();
    logic [31:0] id;
    power_up();
    phase = "reads meeting a core reset";
    id = {24'h4C42_01, 8'(num_domains)};
    for (int step = 0; step < 52; step++) begin
      read_meeting_reset(ADDR_ID, step, id, id);
      reg_write(ratio_address(READ_DOMAIN), READ_RATIO);
      read_meeting_reset(ratio_address(READ_DOMAIN), step, READ_RATIO, RATIO_RESET);
    end
    $display("note: reset_read: %0d ERROR, %0d OKAY of which %0d with the reset value", read_errors, read_okays,
             read_reset_values);

    // undisturbed access afterwards
    reg_check(ADDR_ID, id);
    reg_write(ratio_address(READ_DOMAIN), READ_RATIO);
    reg_check(ratio_address(READ_DOMAIN), READ_RATIO);
  endtask

  // a write as the first transfer after power-up; hrdata stays known through writes, an ERROR response and reads
  bit hrdata_watch = 1'b0;
  int hrdata_unknown = 0;

  always @(negedge hclk) begin
    if (hrdata_watch && $isunknown(hrdata)) begin
      if (hrdata_unknown == 0) begin
        fail($sformatf("%s: hrdata is %08h", phase, hrdata));
      end
      hrdata_unknown++;
    end
  end

  task automatic run_write_first();
    logic [31:0] id;
    release_resets();
    hrdata_watch = 1'b1;

    phase = "first write";
    reg_write(ratio_address(0), 32'h0003_0001);
    phase = "writes";
    reg_write(ratio_address(1), 32'h0007_0005);
    reg_write(ADDR_LINK_CTRL, 32'h0);
    phase = "ERROR response";
    expect_error(1'b1, ratio_address(1), 32'h0000_0001, 3'd2, 1);
    expect_error(1'b0, 12'h300, '0, 3'd2, 0);

    phase = "reads";
    expect_okay(1'b0, ADDR_ID, '0, id);
    if (id[31:8] != 24'h4C42_01) begin
      fail($sformatf("ID reads %08h", id));
    end
    reg_check(ratio_address(0), 32'h0003_0001);
    reg_check(ratio_address(1), 32'h0007_0005);
    reg_check(ADDR_LINK_CTRL, 32'h0);
    reg_check(ratio_address(2), RATIO_RESET);
    if (hrdata_unknown > 0) begin
      $display("note: write_first: hrdata unknown in %0d hclk cycles", hrdata_unknown);
    end
  endtask

  // RATIO writes meeting hresetn at every quarter nanosecond of the data phase, with the top gate shut. The slave
  // raises its request 2 hclk cycles after the address phase and takes hresetn at the second hclk edge after it
  // falls, so a write must take effect if hresetn falls after the first hclk edge of its data phase and must not if
  // it falls before.
  localparam int WRITE_DOMAIN = 2;
  localparam int OTHER_DOMAIN = 3;
  localparam logic [31:0] WRITE_OLD = 32'h5555_1555;
  localparam logic [31:0] WRITE_NEW = 32'hAAAA_2AAA;
  localparam logic [31:0] OTHER_RATIO = 32'h0009_0004;
  localparam real REQUEST_LEAD = 0.03;

  int writes_taken = 0;
  int writes_lost = 0;

  // stretches one low half of core_clk so that a rising edge comes lead ns ahead of time target
  task automatic core_edge_ahead(input real target, input real lead);
    int period_ps;
    int shift_ps;
    period_ps = int'(core_period * 1000.0);
    @(posedge core_clk);
    shift_ps = int'((target - lead - $realtime - core_period) * 1000.0) % period_ps;
    #(core_period / 4.0);
    core_period = (period_ps + 2 * shift_ps) / 1000.0;
    #(period_ps / 2000.0);
    core_period = period_ps / 1000.0;
  endtask

  task automatic write_meeting_reset(input real offset, output bit ended_first);
    logic [31:0] value;
    bit error;
    bit ended;
    int data_cycles;
    real address_edge;
    reg_write(ratio_address(WRITE_DOMAIN), WRITE_OLD);
    #40.0;
    ended = 1'b0;
    ended_first = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, ratio_address(WRITE_DOMAIN), WRITE_NEW, 3'd2, value, error, data_cycles);
        ended = 1'b1;
      end
      begin
        wait (hsel);
        @(posedge hclk);
        address_edge = $realtime;
        fork
          core_edge_ahead(address_edge + 8.0, REQUEST_LEAD);
          begin
            #(offset);
            if (ended) begin
              ended_first = 1'b1;
            end else begin
              hresetn = 1'b0;
              #33.0;
              hresetn = 1'b1;
            end
          end
        join
      end
    join
    if (ended_first) begin
      return;
    end
    #40.0;

    expect_okay(1'b0, ratio_address(WRITE_DOMAIN), '0, value);
    if (value === WRITE_NEW) begin
      writes_taken++;
    end else if (value === WRITE_OLD) begin
      writes_lost++;
    end
    if (value !== WRITE_NEW && value !== WRITE_OLD) begin
      fail($sformatf("hresetn fell %0.3f ns into the data phase: RATIO%0d reads %08h, expected %08h or %08h", offset,
                     WRITE_DOMAIN, value, WRITE_OLD, WRITE_NEW));
    end else if (offset > 4.0 && value !== WRITE_NEW) begin
      fail($sformatf("hresetn fell %0.3f ns into the data phase, with the request raised before the slave took it: %s",
                     offset, $sformatf("RATIO%0d reads %08h, expected %08h", WRITE_DOMAIN, value, WRITE_NEW)));
    end else if (offset < 4.0 && value !== WRITE_OLD) begin
      fail($sformatf("hresetn fell %0.3f ns into the data phase, with no request raised: %s", offset,
                     $sformatf("RATIO%0d reads %08h, expected %08h", WRITE_DOMAIN, value, WRITE_OLD)));
    end
    reg_check(ratio_address(OTHER_DOMAIN), OTHER_RATIO);
  endtask

  task automatic run_reset_write();
    bit ended_first;
    int steps;
    power_up();
    phase = "writes meeting hresetn";
    // A core clock 2 % slow, with a rising edge 30 ps ahead of the hclk edge that raises the request, stands in for the
    // request path delay that a zero-delay simulation lacks.
    core_period = 1.02;
    reg_write(ratio_address(OTHER_DOMAIN), OTHER_RATIO);
    steps = 0;
    ended_first = 1'b0;
    while (!ended_first) begin
      write_meeting_reset(0.125 + 0.25 * steps, ended_first);
      steps++;
    end
    $display("note: reset_write: %0d of %0d writes took effect, %0d kept the old value", writes_taken, steps - 1,
             writes_lost);

    // undisturbed access afterwards
    reg_write(ratio_address(WRITE_DOMAIN), WRITE_NEW);
    reg_check(ratio_address(WRITE_DOMAIN), WRITE_NEW);
    reg_check(ratio_address(OTHER_DOMAIN), OTHER_RATIO);
  endtask

`ifdef INTERNAL_NETS
  // every synchronized reset copy changes only in the time step of a rising edge of its own clock
  real core_root_edge = -1.0;
  real hclk_root_edge = -1.0;

  always @(posedge dut.core_root) begin
    core_root_edge = $realtime;
  end

  always @(posedge dut.hclk_root) begin
    hclk_root_edge = $realtime;
  end

  function automatic void check_copy(string name, real clock_edge, logic value);
    if (value === 1'bx || $realtime == 0.0) begin
      return;
    end
    if ($realtime != clock_edge) begin
      fail($sformatf("%s changed to %0d %0.3f ns after the last rising edge of its clock", name, value,
                     $realtime - clock_edge));
    end
  endfunction

  always @(dut.u_core_reset_sync.reset_n_sync) begin
    check_copy("u_core_reset_sync.reset_n_sync", core_root_edge, dut.u_core_reset_sync.reset_n_sync);
  end

  always @(dut.u_ahb_reset_sync.reset_n_sync) begin
    check_copy("u_ahb_reset_sync.reset_n_sync", hclk_root_edge, dut.u_ahb_reset_sync.reset_n_sync);
  end

  always @(dut.u_ahb_core_reset_sync.reset_n_sync) begin
    check_copy("u_ahb_core_reset_sync.reset_n_sync", hclk_root_edge, dut.u_ahb_core_reset_sync.reset_n_sync);
  end
`endif

  initial begin
    void'($value$plusargs("test=%s", run_name));
    fork
      begin
        #30000.0;
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    case (run_name)
      "ratio_bits": run_ratio_bits();
      "address_map": run_address_map();
      "tx_restart": run_tx_restart();
      "release_slot": run_release_slot();
      "reset_edges": run_reset_edges();
      "reset_read": run_reset_read();
      "write_first": run_write_first();
      "reset_write": run_reset_write();
      default: fail($sformatf("unknown test %s", run_name));
    endcase
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
