module release_scheduler #(
  parameter int NUM_DOMAINS = 16,
  localparam int DOMAIN_BITS = $clog2(NUM_DOMAINS),
  localparam int LISTS = 2 * NUM_DOMAINS
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic [LISTS-1:0]             eligible_next,
  input  logic [NUM_DOMAINS-1:0]       odd_older_next,
  input  logic [LISTS-1:0][7:0]        head,
  input  logic [LISTS-1:0][8:0]        stamp,
  input  logic [LISTS-1:0]             single,
  input  logic [NUM_DOMAINS-1:0]       link_domain,
  input  logic                         link_parity,
  input  logic                         credit_available,
  output logic                         pick_valid,
  output logic [DOMAIN_BITS-1:0]       pick_domain,
  output logic                         pick_parity,
  output logic [7:0]                   pick_head,
  output logic [8:0]                   pick_stamp,
  output logic                         pick_single,
  output logic                         pick_linked
);

  logic                         recent_q;
  logic [NUM_DOMAINS-1:0]       any_q;
  logic [NUM_DOMAINS-1:0]       choose_odd_q;
  logic                         allowed;
  logic [NUM_DOMAINS-1:0]       linked;
  logic [NUM_DOMAINS-1:0]       request;
  logic [NUM_DOMAINS-1:0]       grant;
  logic [NUM_DOMAINS-1:0][7:0]  domain_head;
  logic [NUM_DOMAINS-1:0][8:0]  domain_stamp;
  logic [NUM_DOMAINS-1:0]       domain_single;

  // per domain, whether a head is eligible and which parity list goes first are
  // registered from the values the list registers take at the same edge
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      any_q <= '0;
      choose_odd_q <= '0;
    end else begin
      for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
        any_q[domain] <= eligible_next[2*domain] || eligible_next[2*domain+1];
        choose_odd_q[domain] <= eligible_next[2*domain+1] && (!eligible_next[2*domain] || odd_older_next[domain]);
      end
    end
  end

  // older head first between the parity lists
  for (genvar domain = 0; domain < NUM_DOMAINS; domain++) begin : gen_domain
    assign linked[domain] = link_domain[domain] && (link_parity == choose_odd_q[domain]);
    assign request[domain] = any_q[domain];
    assign domain_head[domain] = choose_odd_q[domain] ? head[2*domain+1] : head[2*domain];
    assign domain_stamp[domain] = choose_odd_q[domain] ? stamp[2*domain+1] : stamp[2*domain];
    assign domain_single[domain] = choose_odd_q[domain] ? single[2*domain+1] : single[2*domain];
  end

  // one pick per link cycle: nothing is picked in the cycle after a pick, which
  // also keeps rule C and covers the list whose pop is in flight
  assign allowed = credit_available && !recent_q;

  round_robin_arbiter #(
    .WIDTH (NUM_DOMAINS)
  ) u_arbiter (
    .clock   (clock),
    .reset_n (reset_n),
    .request (request),
    .advance (allowed),
    .grant   (grant)
  );

  assign pick_valid = (|request) && allowed;

  // one-hot grant selects the head, stamp and domain number
  always_comb begin
    pick_head = 8'd0;
    pick_stamp = 9'd0;
    pick_domain = '0;
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      pick_head = pick_head | ({8{grant[domain]}} & domain_head[domain]);
      pick_stamp = pick_stamp | ({9{grant[domain]}} & domain_stamp[domain]);
      pick_domain = pick_domain | ({DOMAIN_BITS{grant[domain]}} & DOMAIN_BITS'(domain));
    end
  end

  assign pick_parity = |(grant & choose_odd_q);
  assign pick_single = |(grant & domain_single);

  // the picked head has a link write due
  assign pick_linked = allowed && (|(grant & linked));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      recent_q <= 1'b0;
    end else begin
      recent_q <= pick_valid;
    end
  end

endmodule
