module release_buffer #(
  parameter int         NUM_DOMAINS = 16,
  parameter logic [1:0] DESTINATION = 2'd0,
  localparam int        DOMAIN_BITS = $clog2(NUM_DOMAINS),
  localparam int        LIST_BITS = DOMAIN_BITS + 1,
  localparam int        LISTS = 2 * NUM_DOMAINS
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          append_valid,
  input  logic [DOMAIN_BITS-1:0]        append_domain,
  input  logic [9:0]                    append_stamp,
  input  logic [46:0]                   append_payload,
  output logic                          append_ready,
  input  logic [NUM_DOMAINS-1:0][9:0]   release_base,
  input  logic [NUM_DOMAINS-1:0]        release_advance,
  input  logic                          dn_credit,
  output logic                          dn_valid,
  output logic [63:0]                   dn_flit,
  output logic                          run_request,
  output logic                          busy,
  output logic [8:0]                    used
);

  // list table
  logic [LISTS-1:0]            list_occupied;
  logic [LISTS-1:0]            list_single;
  logic [LISTS-1:0]            list_eligible;
  logic [LISTS-1:0]            list_eligible_next;
  logic [LISTS-1:0][7:0]       list_head;
  logic [LISTS-1:0][8:0]       list_stamp;
  logic [LISTS-1:0][7:0]       list_tail;
  logic [NUM_DOMAINS-1:0]      odd_older_q;
  logic [NUM_DOMAINS-1:0]      odd_older_next;

  // append register
  logic                        append_valid_q;
  logic [DOMAIN_BITS-1:0]      append_domain_q;
  logic [9:0]                  append_stamp_q;
  logic [46:0]                 append_payload_q;
  logic [LIST_BITS-1:0]        append_list;
  logic                        append_take;
  logic                        append_enable;
  logic                        append_clock;

  // allocation
  logic [1:0]                  candidate_valid;
  logic [1:0][6:0]             candidate_address;
  logic [1:0]                  consume;
  logic                        allocate_write_hit;
  logic                        allocate_pop_hit;
  logic                        allocate_occupied;
  logic [7:0]                  allocate_tail;
  logic                        allocate_single;
  logic                        allocate_into_head;
  logic                        tail_ram;
  logic                        other_free;
  logic                        allocate_two;
  logic                        allocate_ram;
  logic [7:0]                  allocate_entry;

  // write stage
  logic                        write_first_q;
  logic                        write_second_q;
  logic [LIST_BITS-1:0]        write_list_q;
  logic [7:0]                  write_entry_q;
  logic [7:0]                  write_tail_q;
  logic                        write_link_q;
  logic                        write_two_q;
  logic                        write_into_head_q;
  logic [63:0]                 write_data_q;
  logic                        write_enable;
  logic                        write_clock;
  logic [1:0][6:0]             ram_address_q;
  logic [1:0]                  ram_payload_q;
  logic [1:0]                  ram_link_q;
  logic [DOMAIN_BITS-1:0]      write_domain;
  logic                        write_parity;
  logic [8:0]                  write_stamp;
  logic                        write_second_next;
  logic                        second_into_head;
  logic                        interlock_a;
  logic                        write_head_load;
  logic                        write_link_append;
  logic                        write_eligible;
  logic [LIST_BITS-1:0]        write_other_list;
  logic [8:0]                  write_other_stamp;
  logic [9:0]                  write_even;
  logic [9:0]                  write_odd;
  logic                        write_odd_older;

  // rule B
  logic [NUM_DOMAINS-1:0]      head_link_domain_q;
  logic                        head_link_parity_q;
  logic                        pick_linked;

  // pick and pop stages
  logic                        pick_valid;
  logic [DOMAIN_BITS-1:0]      pick_domain;
  logic                        pick_parity;
  logic [7:0]                  pick_head;
  logic [8:0]                  pick_stamp;
  logic                        pick_single;
  logic                        pop_valid_q;
  logic [DOMAIN_BITS-1:0]      pop_domain_q;
  logic                        pop_parity_q;
  logic [7:0]                  pop_head_q;
  logic [8:0]                  pop_stamp_q;
  logic                        pop_single_q;
  logic                        pop_linked_q;
  logic [16:0]                 pop_link_q;
  logic [LIST_BITS-1:0]        pop_list;
  logic [1:0]                  ram_write_enable;
  logic [1:0][63:0]            ram_write_mask;
  logic [1:0]                  ram_read_enable;
  logic [1:0][63:0]            ram_read_data;
  logic [63:0]                 read_word;
  logic [16:0]                 read_link;
  logic [7:0]                  next_entry;
  logic [8:0]                  next_stamp;
  logic                        pop_load;
  logic                        pop_clear;
  logic                        next_single;
  logic                        pop_single_value;
  logic                        pop_eligible;
  logic [LIST_BITS-1:0]        pop_other_list;
  logic [8:0]                  pop_other_stamp;
  logic [9:0]                  pop_even;
  logic [9:0]                  pop_odd;
  logic                        pop_odd_older;

  // output register and credits
  logic                        out_valid_q;
  logic [63:0]                 out_flit_q;
  logic                        out_enable;
  logic                        out_clock;
  logic                        credit_in_q;
  logic [3:0]                  credit_count_q;
  logic                        credit_available_q;
  logic                        credit_spent_next;
  logic [8:0]                  used_q;

  // append register
  assign append_list = {append_domain_q, append_stamp_q[0]};
  assign append_take = append_valid_q && !(write_first_q && write_two_q) && (|candidate_valid);
  assign append_ready = !append_valid_q || append_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      append_valid_q <= 1'b0;
    end else if (append_ready) begin
      append_valid_q <= append_valid;
    end
  end

  assign append_enable = !reset_n || (append_ready && append_valid);

  clock_gate u_append_gate (
    .clock       (clock),
    .enable      (append_enable),
    .test_enable (test_enable),
    .gated_clock (append_clock)
  );

  always_ff @(posedge append_clock) begin
    if (!reset_n) begin
      append_domain_q <= '0;
      append_stamp_q <= 10'd0;
      append_payload_q <= 47'd0;
    end else begin
      append_domain_q <= append_domain;
      append_stamp_q <= append_stamp;
      append_payload_q <= append_payload;
    end
  end

  // state of the append's list after the next edge, from the write and pop stages
  assign allocate_write_hit = write_first_q && (write_list_q == append_list);
  assign allocate_pop_hit = pop_valid_q && (pop_list == append_list);
  assign allocate_occupied = allocate_write_hit || (list_occupied[append_list] && !(allocate_pop_hit && pop_single_q));
  assign allocate_tail = allocate_write_hit ? write_entry_q : list_tail[append_list];

  always_comb begin
    if (allocate_write_hit) begin
      allocate_single = write_head_load;
    end else if (allocate_pop_hit) begin
      allocate_single = pop_single_value;
    end else begin
      allocate_single = list_single[append_list];
    end
  end

  assign allocate_into_head = allocate_occupied && allocate_single;

  // SRAM choice: the entry goes to the SRAM without the tail where it has room
  assign tail_ram = allocate_tail[7];
  assign other_free = tail_ram ? candidate_valid[0] : candidate_valid[1];
  assign allocate_two = allocate_occupied && !other_free;
  assign allocate_ram = allocate_occupied ? (tail_ram ^ other_free) : !candidate_valid[0];
  assign allocate_entry = {allocate_ram, candidate_address[allocate_ram]};
  assign consume[0] = append_take && !allocate_ram;
  assign consume[1] = append_take && allocate_ram;

  free_pool u_free0 (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .consume           (consume[0]),
    .release_valid     (pop_valid_q && !pop_head_q[7]),
    .release_address   (pop_head_q[6:0]),
    .candidate_valid   (candidate_valid[0]),
    .candidate_address (candidate_address[0])
  );

  free_pool u_free1 (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .consume           (consume[1]),
    .release_valid     (pop_valid_q && pop_head_q[7]),
    .release_address   (pop_head_q[6:0]),
    .candidate_valid   (candidate_valid[1]),
    .candidate_address (candidate_address[1])
  );

  // write stage
  assign write_domain = write_list_q[LIST_BITS-1:1];
  assign write_parity = write_list_q[0];
  assign write_stamp = write_data_q[63:55];

  // rule A: the old tail is the head whose pop completes at this edge
  assign interlock_a = write_first_q && write_link_q && pop_valid_q && pop_single_q && (pop_list == write_list_q);
  assign write_head_load = write_first_q && (!write_link_q || interlock_a);
  assign write_link_append = write_first_q && write_link_q && !interlock_a;
  assign write_second_next = write_first_q && write_two_q && !interlock_a && !pick_linked;

  // a pop completing now may make the link target the head for the second cycle
  assign second_into_head = write_into_head_q || (pop_load && (pop_list == write_list_q) && (next_entry == write_tail_q));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_first_q <= 1'b0;
      write_second_q <= 1'b0;
    end else begin
      write_first_q <= append_take;
      write_second_q <= write_second_next;
    end
  end

  assign write_enable = !reset_n || append_take;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!reset_n) begin
      write_list_q <= '0;
      write_entry_q <= 8'd0;
      write_tail_q <= 8'd0;
      write_link_q <= 1'b0;
      write_two_q <= 1'b0;
      write_into_head_q <= 1'b0;
      write_data_q <= 64'd0;
    end else begin
      write_list_q <= append_list;
      write_entry_q <= allocate_entry;
      write_tail_q <= allocate_tail;
      write_link_q <= allocate_occupied;
      write_two_q <= allocate_two;
      write_into_head_q <= allocate_into_head;
      write_data_q <= {append_stamp_q[9:1], allocate_entry, append_payload_q};
    end
  end

  // SRAM write registers; payload and link never share an SRAM in one cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_address_q <= '0;
      ram_payload_q <= 2'b00;
      ram_link_q <= 2'b00;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        if (append_take) begin
          ram_payload_q[ram] <= (allocate_ram == ram[0]);
          ram_link_q[ram] <= allocate_occupied && !allocate_two && (tail_ram == ram[0]);
          ram_address_q[ram] <= (allocate_ram == ram[0]) ? candidate_address[ram] : allocate_tail[6:0];
        end else if (write_second_next) begin
          ram_payload_q[ram] <= 1'b0;
          ram_link_q[ram] <= (write_tail_q[7] == ram[0]);
          ram_address_q[ram] <= write_tail_q[6:0];
        end else begin
          ram_payload_q[ram] <= 1'b0;
          ram_link_q[ram] <= 1'b0;
        end
      end
    end
  end

  // rule B: the list whose head has a link write due
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_link_domain_q <= '0;
      head_link_parity_q <= 1'b0;
    end else begin
      for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
        if (append_take) begin
          head_link_domain_q[domain] <= allocate_into_head && (append_domain_q == domain[DOMAIN_BITS-1:0]);
        end else if (write_second_next) begin
          head_link_domain_q[domain] <= second_into_head && (write_domain == domain[DOMAIN_BITS-1:0]);
        end else begin
          head_link_domain_q[domain] <= 1'b0;
        end
      end
      if (append_take) begin
        head_link_parity_q <= append_stamp_q[0];
      end else if (write_second_next) begin
        head_link_parity_q <= write_parity;
      end
    end
  end

  // SRAM pair; rule A, and rule B when that head is picked, cancel the link write
  assign ram_write_enable[0] = ram_payload_q[0] || (ram_link_q[0] && !interlock_a && !pick_linked);
  assign ram_write_enable[1] = ram_payload_q[1] || (ram_link_q[1] && !interlock_a && !pick_linked);
  assign ram_write_mask[0] = {{17{ram_link_q[0]}}, {47{ram_payload_q[0]}}};
  assign ram_write_mask[1] = {{17{ram_link_q[1]}}, {47{ram_payload_q[1]}}};
  assign ram_read_enable[0] = pick_valid && !pick_head[7];
  assign ram_read_enable[1] = pick_valid && pick_head[7];

  sram_1r1w_128x64 u_ram0 (
    .clock         (clock),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_address_q[0]),
    .write_data    (write_data_q),
    .write_mask    (ram_write_mask[0]),
    .read_enable   (ram_read_enable[0]),
    .read_address  (pick_head[6:0]),
    .read_data     (ram_read_data[0])
  );

  sram_1r1w_128x64 u_ram1 (
    .clock         (clock),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_address_q[1]),
    .write_data    (write_data_q),
    .write_mask    (ram_write_mask[1]),
    .read_enable   (ram_read_enable[1]),
    .read_address  (pick_head[6:0]),
    .read_data     (ram_read_data[1])
  );

  // scheduler
  release_scheduler #(
    .NUM_DOMAINS (NUM_DOMAINS)
  ) u_scheduler (
    .clock            (clock),
    .reset_n          (reset_n),
    .eligible_next    (list_eligible_next),
    .odd_older_next   (odd_older_next),
    .head             (list_head),
    .stamp            (list_stamp),
    .single           (list_single),
    .link_domain      (head_link_domain_q),
    .link_parity      (head_link_parity_q),
    .credit_available (credit_available_q),
    .pick_valid       (pick_valid),
    .pick_domain      (pick_domain),
    .pick_parity      (pick_parity),
    .pick_head        (pick_head),
    .pick_stamp       (pick_stamp),
    .pick_single      (pick_single),
    .pick_linked      (pick_linked)
  );

  // pop stage: the SRAM read completes at the next edge; under rule B the link
  // fields come from the write register and the head is not the last entry
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pop_valid_q <= 1'b0;
      pop_linked_q <= 1'b0;
      pop_domain_q <= '0;
      pop_parity_q <= 1'b0;
      pop_head_q <= 8'd0;
      pop_stamp_q <= 9'd0;
      pop_single_q <= 1'b0;
      pop_link_q <= 17'd0;
    end else begin
      pop_valid_q <= pick_valid;
      pop_linked_q <= pick_linked;
      if (pick_valid) begin
        pop_domain_q <= pick_domain;
        pop_parity_q <= pick_parity;
        pop_head_q <= pick_head;
        pop_stamp_q <= pick_stamp;
        pop_single_q <= pick_single && !pick_linked;
        pop_link_q <= write_data_q[63:47];
      end
    end
  end

  assign pop_list = {pop_domain_q, pop_parity_q};
  assign read_word = pop_head_q[7] ? ram_read_data[1] : ram_read_data[0];
  assign read_link = pop_linked_q ? pop_link_q : read_word[63:47];
  assign next_entry = read_link[7:0];
  assign next_stamp = read_link[16:8];

  // a single-entry list empties unless rule A reloads it from the append
  assign pop_load = pop_valid_q && !pop_single_q;
  assign pop_clear = pop_valid_q && pop_single_q && !interlock_a;
  assign next_single = (next_entry == list_tail[pop_list]);
  assign pop_single_value = next_single && !(write_link_append && (write_list_q == pop_list));

  // eligibility of a loading head against V after the edge
  assign write_eligible = ((release_base[write_domain] - {write_stamp, write_parity}) < 10'd512);
  assign pop_eligible = ((release_base[pop_domain_q] - {next_stamp, pop_parity_q}) < 10'd512);

  // older of the two heads of a domain, from the stamps after the edge
  assign write_other_list = {write_domain, !write_parity};
  assign write_other_stamp = (pop_load && (pop_list == write_other_list)) ? next_stamp : list_stamp[write_other_list];
  assign write_even = write_parity ? {write_other_stamp, 1'b0} : {write_stamp, 1'b0};
  assign write_odd = write_parity ? {write_stamp, 1'b1} : {write_other_stamp, 1'b1};
  assign write_odd_older = ((write_even - write_odd) < 10'd512);

  assign pop_other_list = {pop_domain_q, !pop_parity_q};
  assign pop_other_stamp = (write_head_load && (write_list_q == pop_other_list)) ? write_stamp : list_stamp[pop_other_list];
  assign pop_even = pop_parity_q ? {pop_other_stamp, 1'b0} : {next_stamp, 1'b0};
  assign pop_odd = pop_parity_q ? {next_stamp, 1'b1} : {pop_other_stamp, 1'b1};
  assign pop_odd_older = ((pop_even - pop_odd) < 10'd512);

  always_comb begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      if (write_head_load && (write_domain == domain[DOMAIN_BITS-1:0])) begin
        odd_older_next[domain] = write_odd_older;
      end else if (pop_load && (pop_domain_q == domain[DOMAIN_BITS-1:0])) begin
        odd_older_next[domain] = pop_odd_older;
      end else begin
        odd_older_next[domain] = odd_older_q[domain];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      odd_older_q <= '0;
    end else begin
      odd_older_q <= odd_older_next;
    end
  end

  // lists
  for (genvar list = 0; list < LISTS; list++) begin : gen_list
    release_list #(
      .PARITY (list[0])
    ) u_list (
      .clock           (clock),
      .reset_n         (reset_n),
      .test_enable     (test_enable),
      .append_load     (write_head_load && (write_list_q == list[LIST_BITS-1:0])),
      .append_link     (write_link_append && (write_list_q == list[LIST_BITS-1:0])),
      .append_entry    (write_entry_q),
      .append_stamp    (write_stamp),
      .append_eligible (write_eligible),
      .pop_load        (pop_load && (pop_list == list[LIST_BITS-1:0])),
      .pop_clear       (pop_clear && (pop_list == list[LIST_BITS-1:0])),
      .pop_entry       (next_entry),
      .pop_stamp       (next_stamp),
      .pop_eligible    (pop_eligible),
      .pop_single      (pop_single_value),
      .advance         (release_advance[list/2]),
      .release_base    (release_base[list/2]),
      .occupied        (list_occupied[list]),
      .single          (list_single[list]),
      .eligible        (list_eligible[list]),
      .eligible_next   (list_eligible_next[list]),
      .head            (list_head[list]),
      .stamp           (list_stamp[list]),
      .tail            (list_tail[list])
    );
  end

  // output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pop_valid_q;
    end
  end

  assign out_enable = !reset_n || pop_valid_q;

  clock_gate u_out_gate (
    .clock       (clock),
    .enable      (out_enable),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!reset_n) begin
      out_flit_q <= 64'd0;
    end else begin
      out_flit_q <= {DESTINATION, 5'(pop_domain_q), pop_stamp_q, pop_parity_q, read_word[46:0]};
    end
  end

  assign dn_valid = out_valid_q;
  assign dn_flit = out_flit_q;

  // TX queue credits, spent at the pick
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_in_q <= 1'b0;
      credit_count_q <= 4'd8;
      credit_available_q <= 1'b1;
    end else begin
      credit_in_q <= dn_credit;
      if (pick_valid && !credit_in_q) begin
        credit_count_q <= credit_count_q - 4'd1;
        credit_available_q <= (credit_count_q[3:1] != 3'd0);
      end else if (!pick_valid && credit_in_q) begin
        credit_count_q <= credit_count_q + 4'd1;
        credit_available_q <= 1'b1;
      end
    end
  end

  assign credit_spent_next = pick_valid || (credit_in_q ? (credit_count_q != 4'd7) : (credit_count_q != 4'd8));

  // entries in use
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      used_q <= 9'd0;
    end else if (write_first_q && !pop_valid_q) begin
      used_q <= used_q + 9'd1;
    end else if (!write_first_q && pop_valid_q) begin
      used_q <= used_q - 9'd1;
    end
  end

  assign used = used_q;
  assign run_request = (|list_eligible_next) || credit_spent_next;
  assign busy = append_valid_q || write_first_q || write_second_q || pop_valid_q || out_valid_q || (|list_eligible) || (credit_count_q != 4'd8);

endmodule
