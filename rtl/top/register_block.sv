module register_block #(
  parameter int  NUM_DOMAINS = 16,
  localparam int DOMAIN_BITS = $clog2(NUM_DOMAINS)
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic                         request,
  input  logic [11:2]                  address,
  input  logic                         write,
  input  logic [31:0]                  write_data,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,
  output logic                         pending,
  output logic [3:0]                   cfg_rx_train,
  output logic [3:0]                   cfg_tx_train,
  output logic [NUM_DOMAINS-1:0][15:0] numerator,
  output logic [NUM_DOMAINS-1:0][15:0] denominator,
  output logic [NUM_DOMAINS-1:0]       ratio_write,
  input  logic [3:0]                   flit_drop,
  input  logic [3:0]                   st_rx_locked,
  input  logic [3:0][3:0]              st_rx_error,
  input  logic [3:0][65:0]             st_lane_offset,
  input  logic                         halted,
  input  logic [3:0][8:0]              used,
  input  logic [NUM_DOMAINS-1:0][9:0]  release_base,
  input  logic [NUM_DOMAINS-1:0][15:0] accumulator
);

  logic                          acknowledge_q;
  logic [31:0]                   read_data_q;
  logic [3:0]                    rx_train_q;
  logic [3:0]                    tx_train_q;
  logic [3:0]                    flit_error_q;
  logic [NUM_DOMAINS-1:0][15:0]  numerator_q;
  logic [NUM_DOMAINS-1:0][15:0]  denominator_q;
  logic [NUM_DOMAINS-1:0]        ratio_enable;
  logic [NUM_DOMAINS-1:0]        ratio_clock;

  logic                          perform;
  logic                          page_base;
  logic                          page_ratio;
  logic                          page_vtime;
  logic [DOMAIN_BITS-1:0]        domain;
  logic [1:0]                    port;
  logic [9:0]                    vtime;
  logic [31:0]                   read_value;
  logic [1:0]                    offset_port;
  logic [65:0]                   offset_word;

  // four-phase handshake: perform once per request, drop the acknowledge after the request
  assign perform = request && !acknowledge_q;
  assign pending = request ^ acknowledge_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
    end else if (perform) begin
      acknowledge_q <= 1'b1;
    end else if (!request) begin
      acknowledge_q <= 1'b0;
    end
  end

  // address decode; the AHB side lets only mapped addresses and legal writes through
  assign page_base = (address[11:8] == 4'h0);
  assign page_ratio = (address[11:8] == 4'h1);
  assign page_vtime = (address[11:8] == 4'h2);
  assign domain = address[2 +: DOMAIN_BITS];
  assign port = address[3:2];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rx_train_q <= 4'd0;
      tx_train_q <= 4'd0;
      flit_error_q <= 4'd0;
    end else begin
      if (perform && write && page_base && (address[7:2] == 6'd1)) begin
        rx_train_q <= write_data[3:0];
        tx_train_q <= write_data[11:8];
      end
      if (perform && write && page_base && (address[7:2] == 6'd3)) begin
        flit_error_q <= (flit_error_q & ~write_data[3:0]) | flit_drop;
      end else begin
        flit_error_q <= flit_error_q | flit_drop;
      end
    end
  end

  for (genvar index = 0; index < NUM_DOMAINS; index++) begin : gen_ratio
    assign ratio_write[index] = perform && write && page_ratio && (domain == index[DOMAIN_BITS-1:0]);
    assign ratio_enable[index] = !reset_n || ratio_write[index];

    clock_gate u_gate (
      .clock       (clock),
      .enable      (ratio_enable[index]),
      .test_enable (test_enable),
      .gated_clock (ratio_clock[index])
    );

    always_ff @(posedge ratio_clock[index]) begin
      if (!reset_n) begin
        numerator_q[index] <= 16'd0;
        denominator_q[index] <= 16'd1;
      end else begin
        numerator_q[index] <= write_data[15:0];
        denominator_q[index] <= write_data[31:16];
      end
    end
  end

  // read multiplexer
  assign vtime = release_base[domain] + 10'd2;

  // lane offsets of the port that address bits 6 and 4 select
  assign offset_port = {address[6], address[4]};
  assign offset_word = st_lane_offset[offset_port];

  always_comb begin
    read_value = 32'd0;
    if (page_ratio) begin
      read_value = {denominator_q[domain], numerator_q[domain]};
    end else if (page_vtime) begin
      read_value = {accumulator[domain], 6'd0, vtime};
    end else begin
      case (address[7:2])
        6'd0: read_value = {16'h4c42, 8'h01, 8'(NUM_DOMAINS)};
        6'd1: read_value = {20'd0, tx_train_q, 4'd0, rx_train_q};
        6'd2: read_value = {28'd0, st_rx_locked};
        6'd3: read_value = {28'd0, flit_error_q};
        6'd4, 6'd5, 6'd6, 6'd7: read_value = {27'd0, st_rx_locked[port], st_rx_error[port]};
        6'd8, 6'd12, 6'd16, 6'd20: read_value = offset_word[31:0];
        6'd9, 6'd13, 6'd17, 6'd21: read_value = offset_word[63:32];
        6'd10, 6'd14, 6'd18, 6'd22: read_value = {30'd0, offset_word[65:64]};
        6'd32: read_value = {31'd0, halted};
        6'd36, 6'd37, 6'd38, 6'd39: read_value = {23'd0, used[port]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // kept through a core reset, because the AHB side loads it after the acknowledge has crossed to hclk and can
  // still end the read with OKAY after this domain has taken the reset
  always_ff @(posedge clock) begin
    if (reset_n && perform && !write) begin
      read_data_q <= read_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign cfg_rx_train = rx_train_q;
  assign cfg_tx_train = tx_train_q;
  assign numerator = numerator_q;
  assign denominator = denominator_q;

endmodule
