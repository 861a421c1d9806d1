// Configuration hub. Each word of cfg_req is held in the input register until it is decoded,
// and one packet at a time is decoded: hop 0 reaches the top registers here, hops 1 to 8 are
// sent around the partition ring, and hops 9 to 15 reach nothing. A read waits for its data,
// from here or from the ring, and leaves on cfg_rsp before the next packet is taken.
module cfg_hub
  import tcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        scan_en,

  input  logic [31:0]                 cfg_req_data,
  input  logic                        cfg_req_valid,
  output logic                        cfg_req_ready,
  output logic [31:0]                 cfg_rsp_data,
  output logic                        cfg_rsp_valid,
  input  logic                        cfg_rsp_ready,

  output logic [31:0]                 ring_out_data,
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  input  logic [31:0]                 ring_in_data,
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,

  output logic [OFFSET_BITS-1:0]      release_offset,
  output logic                        release_offset_write,
  output logic [BX_BITS-1:0]          bx_load,
  output logic                        bx_load_write,
  output logic [BX_BITS-1:0]          bx_last,
  input  logic [BX_BITS-1:0]          bx_count,
  input  logic [COUNTER_BITS-1:0]     bx_skipped,
  input  logic [COUNTER_BITS-1:0]     strobe_errors,

  input  logic [BANKS-1:0][4:0]       drop_count,
  input  logic [BANKS-1:0]            drop_active
);

  localparam int LAST_HOP = PARTITIONS;

  // Handshake clock, for the input register and its flags. A word comes with no warning,
  // so the gate takes cfg_req_valid and rst straight from the ports. Ready is low from
  // the word's move until the hub can take the next one, which keeps the gate open
  // while a word is held.
  logic handshake_enable;
  logic handshake_clk;

  assign handshake_enable = cfg_req_valid || !cfg_req_ready || rst_early;

  clock_gate u_handshake_gate (
    .clk        (clk),
    .enable     (handshake_enable),
    .test_enable(scan_en),
    .gated_clk  (handshake_clk)
  );

  // Reset spread. The hub sees rst one register after the port, the ring nodes and the
  // crossbar's drop path up to three. Ready and the DROPS counters take rst straight from
  // the port and wait here until it has reached all of them.
  logic [3:0] reset_spread;

  always_ff @(posedge handshake_clk) begin
    if (rst_early) begin
      reset_spread <= '1;
    end else begin
      reset_spread <= reset_spread << 1;
    end
  end

  // Input register. It samples cfg_req_data when a word moves and then holds it until the
  // decode has read it. Ready only rises once the word is read, so a word moves at most
  // every other cycle, which is plenty here. A word that moves at the edge that first
  // samples rst is lost, because the hub resets one cycle later.
  logic [31:0] request_word;
  logic        request_taken;
  logic        word_ready;
  logic        word_read;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk        (handshake_clk),
    .enable     (cfg_req_valid && cfg_req_ready),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word <= cfg_req_data;
  end

  always_ff @(posedge handshake_clk) begin
    if (rst) begin
      request_taken <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      request_taken <= cfg_req_valid && cfg_req_ready;
      word_ready <= request_taken || (word_ready && !word_read);
    end
  end

  always_ff @(posedge handshake_clk) begin
    if (rst_early) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= !(cfg_req_valid && cfg_req_ready) && !request_taken
                       && !(word_ready && !word_read) && reset_spread == '0;
    end
  end

  logic [31:0] word;

  assign word = request_word;

  // Packet decode
  typedef enum logic [2:0] {
    HEADER,
    BODY,
    TOP_READ,
    RING_SEND,
    RING_WAIT,
    RESPOND
  } state_t;

  state_t                   state;
  logic                     request_write;
  logic [CFG_HOP_BITS-1:0]  request_hop;
  logic [CFG_ADDR_BITS-1:0] request_address;
  logic [CFG_DATA_BITS-1:0] request_data;
  logic                     ring_body_next;
  logic                     response_header_seen;
  logic                     response_body_next;

  logic                     top_hop;
  logic                     ring_hop;

  assign top_hop = request_hop == 4'd0;
  assign ring_hop = request_hop != 4'd0 && request_hop <= 4'(LAST_HOP);

  logic        word_header;
  logic        top_write;

  assign word_header = word[CFG_HEADER_BIT];
  assign word_read = word_ready && (state == HEADER || state == BODY);
  assign top_write = word_read && state == BODY && !word_header && top_hop;

  // Ring transfers
  logic ring_out_taken;
  logic response_taken;
  logic ring_in_taken;

  assign ring_out_taken = ring_out_valid && ring_out_ready;
  assign response_taken = cfg_rsp_valid && cfg_rsp_ready;
  assign ring_in_taken = ring_in_valid && ring_in_ready;

  // Packet clock, for the decode, the packet fields and the top registers. Its gate sits
  // at the clock's entry, so its enable is a register. A word is decoded at the earliest
  // in the cycle after request_taken, so the enable opens a cycle ahead from that flag,
  // a held word, a packet in progress or rst, and the hub takes no edges between packets.
  // The register holds the enable inverted, since the kit's flops have an inverting
  // output only.
  logic config_root_enable_inverted;
  logic config_root_enable;
  logic packet_clk;

  always_ff @(posedge clk) begin
    config_root_enable_inverted <= !(rst_early || rst || request_taken || word_ready || state != HEADER);
  end

  assign config_root_enable = !config_root_enable_inverted;

  clock_gate u_config_root_gate (
    .clk        (clk),
    .enable     (config_root_enable),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  // Outgoing words are selected from the packet registers, so that cfg_rsp_ready only
  // reaches the select and the state
  assign cfg_rsp_data = response_body_next ? {1'b0, request_data}
                                           : {1'b1, 1'b0, request_hop, 14'd0, request_address};
  assign ring_out_data = ring_body_next ? {1'b0, request_data}
                                        : {1'b1, request_write, request_hop, 14'd0, request_address};

  logic                     ring_response_header;
  logic [CFG_DATA_BITS-1:0] top_read_data;

  assign ring_response_header = ring_in_data[CFG_HEADER_BIT] && !ring_in_data[CFG_WRITE_BIT]
                                && ring_in_data[CFG_HOP_LSB+:CFG_HOP_BITS] == 4'd0
                                && ring_in_data[CFG_ADDR_BITS-1:0] == request_address;

  always_ff @(posedge packet_clk) begin
    if (rst) begin
      state <= HEADER;
      ring_out_valid <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      ring_in_ready <= 1'b0;
      response_header_seen <= 1'b0;
    end else begin
      ring_in_ready <= 1'b1;

      case (state)
        HEADER, BODY: begin
          if (word_read) begin
            if (word_header) begin
              if (word[CFG_WRITE_BIT]) begin
                state <= BODY;
              end else if (word[CFG_HOP_LSB+:CFG_HOP_BITS] == 4'd0) begin
                state <= TOP_READ;
              end else if (word[CFG_HOP_LSB+:CFG_HOP_BITS] <= 4'(LAST_HOP)) begin
                state <= RING_SEND;
                ring_out_valid <= 1'b1;
              end else begin
                state <= RESPOND;
                cfg_rsp_valid <= 1'b1;
              end
            end else if (state == BODY) begin
              if (ring_hop) begin
                state <= RING_SEND;
                ring_out_valid <= 1'b1;
              end else begin
                state <= HEADER;
              end
            end
          end
        end

        TOP_READ: begin
          state <= RESPOND;
          cfg_rsp_valid <= 1'b1;
        end

        RING_SEND: begin
          if (ring_out_taken && !(request_write && !ring_body_next)) begin
            ring_out_valid <= 1'b0;
            state <= request_write ? HEADER : RING_WAIT;
          end
          response_header_seen <= 1'b0;
        end

        RING_WAIT: begin
          if (ring_in_taken) begin
            if (ring_in_data[CFG_HEADER_BIT]) begin
              response_header_seen <= ring_response_header;
            end else if (response_header_seen) begin
              state <= RESPOND;
              cfg_rsp_valid <= 1'b1;
            end
          end
        end

        RESPOND: begin
          if (response_taken && response_body_next) begin
            cfg_rsp_valid <= 1'b0;
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Packet fields and outgoing words
  always_ff @(posedge packet_clk) begin
    if (word_read && word_header) begin
      request_write <= word[CFG_WRITE_BIT];
      request_hop <= word[CFG_HOP_LSB+:CFG_HOP_BITS];
      request_address <= word[CFG_ADDR_BITS-1:0];
      request_data <= '0;
    end
    if (word_read && !word_header && state == BODY) begin
      request_data <= word[CFG_DATA_BITS-1:0];
    end
    if (state == TOP_READ) begin
      request_data <= top_read_data;
    end
    if (state == RING_WAIT && ring_in_taken && !ring_in_data[CFG_HEADER_BIT] && response_header_seen) begin
      request_data <= ring_in_data[CFG_DATA_BITS-1:0];
    end

    if (state != RING_SEND) begin
      ring_body_next <= 1'b0;
    end else if (ring_out_taken) begin
      ring_body_next <= 1'b1;
    end

    if (state != RESPOND) begin
      response_body_next <= 1'b0;
    end else if (response_taken) begin
      response_body_next <= 1'b1;
    end
  end

  // Top registers
  always_ff @(posedge packet_clk) begin
    if (rst) begin
      release_offset <= '0;
      bx_load <= '0;
      bx_last <= BX_LAST_RESET;
      release_offset_write <= 1'b0;
      bx_load_write <= 1'b0;
    end else begin
      release_offset_write <= top_write && request_address == ADDRESS_RELEASE_OFFSET;
      bx_load_write <= top_write && request_address == ADDRESS_BX_LOAD;
      if (top_write && request_address == ADDRESS_RELEASE_OFFSET) begin
        release_offset <= word[OFFSET_BITS-1:0];
      end
      if (top_write && request_address == ADDRESS_BX_LOAD) begin
        bx_load <= word[BX_BITS-1:0];
      end
      if (top_write && request_address == ADDRESS_BX_LAST) begin
        bx_last <= word[BX_BITS-1:0];
      end
    end
  end

  // Drop counters, clocked only in cycles with drops. They stay cleared until rst has passed
  // the drop path, which still carries the drops of cells offered before the reset.
  logic                               drops_clear;
  logic [BANKS-1:0][COUNTER_BITS-1:0] drops;

  assign drops_clear = reset_spread[3];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_drops
    logic                    counter_clk;
    logic [COUNTER_BITS-1:0] count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (drop_active[bank] || drops_clear),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (drops_clear) begin
        count <= '0;
      end else begin
        count <= count + COUNTER_BITS'(drop_count[bank]);
      end
    end

    assign drops[bank] = count;
  end

  always_comb begin
    top_read_data = '0;
    case (request_address)
      ADDRESS_ID: top_read_data = TOP_ID[CFG_DATA_BITS-1:0];
      ADDRESS_RELEASE_OFFSET: top_read_data = CFG_DATA_BITS'(release_offset);
      ADDRESS_BX_LOAD: top_read_data = CFG_DATA_BITS'(bx_load);
      ADDRESS_BX_LAST: top_read_data = CFG_DATA_BITS'(bx_last);
      ADDRESS_BX_COUNT: top_read_data = CFG_DATA_BITS'(bx_count);
      ADDRESS_BX_SKIPPED: top_read_data = CFG_DATA_BITS'(bx_skipped);
      ADDRESS_STROBE_ERRORS: top_read_data = CFG_DATA_BITS'(strobe_errors);
      default: begin
        if (request_address[CFG_ADDR_BITS-1:4] == ADDRESS_DROPS[CFG_ADDR_BITS-1:4]) begin
          top_read_data = CFG_DATA_BITS'(drops[request_address[3:0]]);
        end
      end
    endcase
  end

  // Checks, armed once rst has been high at two edges in a row. A random start can show rst
  // at one edge before the reset from the port arrives, and must not arm them.
  logic rst_previous = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
    if (rst && rst_previous) begin
      reset_seen <= 1'b1;
    end
  end

  drops_counted : assert property (@(posedge clk) disable iff (!reset_seen || rst)
    drop_active[0] && !drops_clear |=> drops[0] == $past(drops[0]) + COUNTER_BITS'($past(drop_count[0])));

  // Both gates are closed only where no register behind them would change
  handshake_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !handshake_enable |-> !request_taken && !word_ready && reset_spread == '0);

  packet_held : assert property (@(posedge clk) disable iff (!reset_seen)
    !config_root_enable |-> !rst && !word_ready && state == HEADER && ring_in_ready
                            && !release_offset_write && !bx_load_write && !ring_body_next
                            && !response_body_next);

endmodule
