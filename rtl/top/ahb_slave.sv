module ahb_slave #(
  parameter int NUM_DOMAINS = 16
) (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [11:2] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] ERROR_FIRST = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  // Kept in this binary encoding through synthesis. Re-encoded one-hot, with the synchronous reset folded into
  // the transitions, the all-zero code had no way out, not even through hresetn, and the slave answered every
  // transfer after one wait state with zero data; scan flops have no set or reset, so that code can come up.
  (* fsm_encoding = "none" *) logic [2:0] state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        request_q;
  logic [11:2] address_q;
  logic        write_q;
  logic        ratio_q;
  logic [31:0] write_data_q;
  logic [1:0]  settled_q;
  logic        acknowledge_sync;


  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock    (hclk),
    .reset_n  (reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // address map
  function automatic logic [1:0] map_entry(input logic [11:2] word_address);
    logic [5:0] word;
    logic       base_writable;
    logic       base_mapped;
    logic       domain_mapped;
    word = word_address[7:2];
    base_writable = (word == 6'd1) || (word == 6'd3);
    base_mapped = base_writable || (word == 6'd0) || (word == 6'd2) || (word[5:2] == 4'd1) || (word == 6'd32) || (word[5:2] == 4'd9);
    base_mapped = base_mapped || ((word >= 6'd8) && (word <= 6'd23) && (word[1:0] != 2'b11));
    domain_mapped = (word < 6'(NUM_DOMAINS));
    case (word_address[11:8])
      4'h0: return {base_mapped, base_writable};
      4'h1: return {domain_mapped, 1'b1};
      4'h2: return {domain_mapped, 1'b0};
      default: return 2'b00;
    endcase
  endfunction

  function automatic logic address_bad(input logic [11:0] byte_address, input logic [2:0] size, input logic write_access);
    logic [1:0] entry;
    entry = map_entry(byte_address[11:2]);
    return (size != 3'b010) || (byte_address[1:0] != 2'b00) || !entry[1] || (write_access && !entry[0]);
  endfunction

  function automatic logic ratio_bad(input logic [31:0] data);
    return (data[31:16] == 16'd0) || (data[15:0] > data[31:16]);
  endfunction

  function automatic logic transfer_start(input logic select, input logic ready, input logic active, input logic ready_out);
    return select && ready && active && ready_out;
  endfunction

  // the AHB inputs are decoded inside the clocked processes, at the edge that samples them
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      settled_q <= 2'b00;
      // the synchronized reset ends two edges after hresetn, so a transfer that
      // starts in between is refused with ERROR rather than lost
      if (state_q == ERROR_FIRST) begin
        state_q <= ERROR_SECOND;
      end else if (transfer_start(hsel, hready, htrans[1], hreadyout_q)) begin
        state_q <= ERROR_FIRST;
      end else begin
        state_q <= IDLE;
      end
    end else begin
      settled_q <= {settled_q[0], 1'b1};
      case (state_q)
        CHECK: begin
          if (!core_reset_n || (ratio_q && ratio_bad(hwdata))) begin
            state_q <= ERROR_FIRST;
          end else begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_reset_n) begin
            state_q <= ERROR_FIRST;
          end else if (request_q && acknowledge_sync) begin
            state_q <= IDLE;
          end
        end
        ERROR_FIRST: state_q <= ERROR_SECOND;
        default: begin
          if (transfer_start(hsel, hready, htrans[1], hreadyout_q)) begin
            if (!core_reset_n || address_bad(haddr, hsize, hwrite)) begin
              state_q <= ERROR_FIRST;
            end else begin
              state_q <= CHECK;
            end
          end else begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // outputs follow the state register
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      hreadyout_q <= !transfer_start(hsel, hready, htrans[1], hreadyout_q) || (state_q == ERROR_FIRST);
      hresp_q <= transfer_start(hsel, hready, htrans[1], hreadyout_q) || (state_q == ERROR_FIRST);
    end else begin
      case (state_q)
        CHECK: begin
          hreadyout_q <= 1'b0;
          hresp_q <= !core_reset_n || (ratio_q && ratio_bad(hwdata));
        end
        REQUEST: begin
          hreadyout_q <= core_reset_n && request_q && acknowledge_sync;
          hresp_q <= !core_reset_n;
        end
        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
        end
        default: begin
          hreadyout_q <= !transfer_start(hsel, hready, htrans[1], hreadyout_q);
          hresp_q <= transfer_start(hsel, hready, htrans[1], hreadyout_q) && (!core_reset_n || address_bad(haddr, hsize, hwrite));
        end
      endcase
    end
  end

  // transfer registers, without reset because the core side can still perform a request that hresetn cut short
  // after the slave has taken the reset
  always_ff @(posedge hclk) begin
    if (reset_n && transfer_start(hsel, hready, htrans[1], hreadyout_q)) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
      ratio_q <= hwrite && (haddr[11:8] == 4'h1);
    end
    if (reset_n && (state_q == CHECK) && write_q) begin
      write_data_q <= hwdata;
    end
  end

  // request and read data
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      hrdata_q <= 32'd0;
    end else begin
      if (state_q == REQUEST) begin
        if (!core_reset_n) begin
          request_q <= 1'b0;
        end else if (request_q && acknowledge_sync) begin
          request_q <= 1'b0;
          if (!write_q) begin
            hrdata_q <= read_data;
          end
        end else if (!request_q && !acknowledge_sync && settled_q[1]) begin
          // a new request waits until the previous handshake has fully returned
          request_q <= 1'b1;
        end
      end
    end
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign request = request_q;
  assign address = address_q;
  assign write = write_q;
  assign write_data = write_data_q;

endmodule
