// Configuration hub. Words of cfg_req pass a two-word input buffer, and one packet at a time
// is decoded: hop 0 reaches the top registers here, hops 1 to 8 are sent around the
// partition ring, and hops 9 to 15 reach nothing. A read waits for its data, from here or
// from the ring, and leaves on cfg_rsp before the next packet is taken.
module cfg_hub
  import tcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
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

  output logic [4:0]                  release_offset,
  output logic                        release_offset_write,
  output logic [11:0]                 bx_load,
  output logic                        bx_load_write,
  output logic [11:0]                 bx_last,
  input  logic [11:0]                 bx_count,
  input  logic [15:0]                 bx_skipped,
  input  logic [15:0]                 strobe_errors,

  input  logic [BANKS-1:0][4:0]       drop_count,
  input  logic [BANKS-1:0]            drop_active
);

  localparam logic [31:0] BLOCK_ID = 32'h5443_4201;
  localparam logic [11:0] BX_LAST_RESET = 12'd3563;
  localparam int LAST_HOP = PARTITIONS;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_RELEASE_OFFSET = 12'h001;
  localparam logic [11:0] ADDRESS_BX_LOAD = 12'h002;
  localparam logic [11:0] ADDRESS_BX_LAST = 12'h003;
  localparam logic [11:0] ADDRESS_BX_COUNT = 12'h004;
  localparam logic [11:0] ADDRESS_BX_SKIPPED = 12'h005;
  localparam logic [11:0] ADDRESS_STROBE_ERRORS = 12'h006;
  localparam logic [11:0] ADDRESS_DROPS = 12'h010;

  // Input register and a one-word buffer. Ready is registered and only rises when neither
  // holds a word, so a word moves at most every other cycle, which is plenty here.
  logic [31:0] request_word;
  logic        request_taken;
  logic [31:0] buffer_word;
  logic        buffer_full;
  logic        buffer_read;

  // The ring nodes see rst two registers after the hub, so ready waits for them
  logic [2:0] ring_settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken <= 1'b0;
      buffer_full <= 1'b0;
      cfg_req_ready <= 1'b0;
      ring_settle <= '1;
    end else begin
      request_taken <= cfg_req_valid && cfg_req_ready;
      buffer_full <= request_taken || (buffer_full && !buffer_read);
      cfg_req_ready <= !(cfg_req_valid && cfg_req_ready) && !request_taken
                       && !(buffer_full && !buffer_read) && ring_settle == 3'd0;
      ring_settle <= ring_settle << 1;
    end
  end

  always_ff @(posedge clk) begin
    request_word <= cfg_req_data;
    if (request_taken) begin
      buffer_word <= request_word;
    end
  end

  logic        word_ready;
  logic [31:0] word;

  assign word_ready = buffer_full;
  assign word = buffer_word;

  // Packet decode
  typedef enum logic [2:0] {
    HEADER,
    BODY,
    TOP_READ,
    RING_SEND,
    RING_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_write;
  logic [3:0]  request_hop;
  logic [11:0] request_address;
  logic [30:0] request_data;
  logic        ring_body_next;
  logic        response_header_seen;
  logic        response_body_next;

  logic        top_hop;
  logic        ring_hop;

  assign top_hop = request_hop == 4'd0;
  assign ring_hop = request_hop != 4'd0 && request_hop <= 4'(LAST_HOP);

  logic        word_header;
  logic        top_write;

  assign word_header = word[CFG_HEADER_BIT];
  assign buffer_read = word_ready && (state == HEADER || state == BODY);
  assign top_write = buffer_read && state == BODY && !word_header && top_hop;

  // Ring transfers
  logic ring_out_taken;
  logic response_taken;
  logic ring_in_taken;

  assign ring_out_taken = ring_out_valid && ring_out_ready;
  assign response_taken = cfg_rsp_valid && cfg_rsp_ready;
  assign ring_in_taken = ring_in_valid && ring_in_ready;

  // Outgoing words are selected from the packet registers, so that cfg_rsp_ready only
  // reaches the select and the state
  assign cfg_rsp_data = response_body_next ? {1'b0, request_data}
                                           : {1'b1, 1'b0, request_hop, 14'd0, request_address};
  assign ring_out_data = ring_body_next ? {1'b0, request_data}
                                        : {1'b1, request_write, request_hop, 14'd0, request_address};

  logic        ring_response_header;
  logic [30:0] top_read_data;

  assign ring_response_header = ring_in_data[CFG_HEADER_BIT] && !ring_in_data[CFG_WRITE_BIT]
                                && ring_in_data[CFG_HOP_LSB+:CFG_HOP_BITS] == 4'd0
                                && ring_in_data[CFG_ADDR_BITS-1:0] == request_address;

  always_ff @(posedge clk) begin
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
          if (buffer_read) begin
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
  always_ff @(posedge clk) begin
    if (buffer_read && word_header) begin
      request_write <= word[CFG_WRITE_BIT];
      request_hop <= word[CFG_HOP_LSB+:CFG_HOP_BITS];
      request_address <= word[CFG_ADDR_BITS-1:0];
      request_data <= '0;
    end
    if (buffer_read && !word_header && state == BODY) begin
      request_data <= word[30:0];
    end
    if (state == TOP_READ) begin
      request_data <= top_read_data;
    end
    if (state == RING_WAIT && ring_in_taken && !ring_in_data[CFG_HEADER_BIT] && response_header_seen) begin
      request_data <= ring_in_data[30:0];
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
  always_ff @(posedge clk) begin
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
        release_offset <= word[4:0];
      end
      if (top_write && request_address == ADDRESS_BX_LOAD) begin
        bx_load <= word[11:0];
      end
      if (top_write && request_address == ADDRESS_BX_LAST) begin
        bx_last <= word[11:0];
      end
    end
  end

  // Drop counters, clocked only in cycles with drops
  logic [BANKS-1:0][15:0] drops;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_drops
    logic        counter_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (drop_active[bank] || rst),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 16'(drop_count[bank]);
      end
    end

    assign drops[bank] = count;
  end

  always_comb begin
    top_read_data = '0;
    case (request_address)
      ADDRESS_ID: top_read_data = BLOCK_ID[30:0];
      ADDRESS_RELEASE_OFFSET: top_read_data = 31'(release_offset);
      ADDRESS_BX_LOAD: top_read_data = 31'(bx_load);
      ADDRESS_BX_LAST: top_read_data = 31'(bx_last);
      ADDRESS_BX_COUNT: top_read_data = 31'(bx_count);
      ADDRESS_BX_SKIPPED: top_read_data = 31'(bx_skipped);
      ADDRESS_STROBE_ERRORS: top_read_data = 31'(strobe_errors);
      default: begin
        if (request_address[11:4] == ADDRESS_DROPS[11:4]) begin
          top_read_data = 31'(drops[request_address[3:0]]);
        end
      end
    endcase
  end

  drops_counted : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    drop_active[0] |=> drops[0] == $past(drops[0]) + 16'($past(drop_count[0])));

endmodule
