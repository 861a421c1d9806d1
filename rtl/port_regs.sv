// Configuration ring node and the partition's registers.
// Every header that passes has its hop decremented, and hop 0 passes
// unchanged. The node takes a packet of hop 1: a write applies its body word,
// and a read is answered with a hop-0 header and a data word. After rst, and
// after a taken packet, body words are dropped until the next header.
module port_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,
  input  logic                  scan_en,
  output logic                  config_clk,

  input  logic [31:0]           cfg_in_data,
  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  output logic [31:0]           cfg_out_data,
  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,

  output logic [3:0]            lane_enable,
  output logic [3:0]            lane_soft_reset,
  output logic [3:0]            table_lane_write,
  output logic [3:0]            table_group_select,
  output logic [15:0]           table_column_select,
  output logic [3:0]            gain_write,
  output logic [9:0]            write_data,
  output logic [6:0]            table_read_address,

  input  logic [3:0]            lane_locked,
  input  logic [3:0]            lane_in_run,
  input  logic [3:0]            lane_in_reset,
  input  logic [3:0][3:0][15:0] counters,
  input  logic [3:0][7:0]       module_sum,
  input  logic [1:0][8:0]       table_read_data,
  input  logic [3:0][9:0]       gain
);

  import tcb_pkg::*;

  localparam logic [11:0] GAIN_BASE = 12'h100;
  localparam logic [11:0] LANE_CONTROL = 12'h104;
  localparam logic [11:0] LANE_STATUS = 12'h105;
  localparam logic [11:0] COUNTER_BASE = 12'h110;
  localparam logic [11:0] MODULE_SUM_BASE = 12'h120;

  typedef enum logic [1:0] {
    DISCARD    = 2'd0,
    FORWARD    = 2'd1,
    WRITE_BODY = 2'd2,
    READ_REPLY = 2'd3
  } mode_t;

  // Input stage: one word, so ready can be registered. Ready rises only in
  // the cycle after a valid word is offered, so that the input register is
  // clocked only for a transfer, and it stays low from the cycle in which rst
  // reaches the pin, so that no word is accepted into the reset.
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_consume;
  logic        in_transfer;
  logic        in_valid_next;

  logic        in_valid_d;
  logic        cfg_in_ready_d;

  assign in_transfer = cfg_in_valid && cfg_in_ready;
  assign in_valid_next = in_transfer || (in_valid && !in_consume);
  assign in_valid_d = !rst && in_valid_next;
  assign cfg_in_ready_d = !rst && cfg_in_valid && !in_valid_next && !rst_early;

  logic input_clk;

  clock_gate u_input_gate (
    .clk        (config_clk),
    .enable     (cfg_in_ready),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= cfg_in_data;
  end

  // Header fields
  logic                     is_header;
  logic                     is_write;
  logic [CFG_HOP_BITS-1:0]  hop;
  logic [CFG_ADDR_BITS-1:0] address;
  logic [31:0]              forwarded_header;

  assign is_header = in_data[CFG_HEADER_BIT];
  assign is_write = in_data[CFG_WRITE_BIT];
  assign hop = in_data[CFG_HOP_LSB +: CFG_HOP_BITS];
  assign address = in_data[CFG_ADDR_BITS-1:0];

  always_comb begin
    forwarded_header = in_data;
    if (hop != '0) begin
      forwarded_header[CFG_HOP_LSB +: CFG_HOP_BITS] = hop - 1'b1;
    end
  end

  // Packet handling
  mode_t                    mode;
  logic [CFG_ADDR_BITS-1:0] packet_address;
  logic [1:0]               reply_step;
  logic                     reply_ready;
  logic [15:0]              read_data;
  logic                     out_free;
  logic                     apply_write;

  assign out_free = !cfg_out_valid || cfg_out_ready;

  // Root gate of the ring registers, the tables and the gains. Each of their
  // gates opens only in the cycle after a word is offered or held, during a
  // read reply, or at rst, so those give the enable a cycle ahead. The
  // register holds the enable inverted, because the kit's flops have an
  // inverting output only.
  logic config_root_enable_inverted;
  logic config_root_enable;

  always_ff @(posedge clk) begin
    config_root_enable_inverted <= !(rst_early || cfg_in_valid || in_valid || (mode == READ_REPLY));
  end

  assign config_root_enable = !config_root_enable_inverted;

  clock_gate u_config_root_gate (
    .clk        (clk),
    .enable     (config_root_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  // The packet registers are clocked only while a word waits or a reply is
  // built, because the ring is idle almost all the time. rst opens the gate
  // too, for the lane control bits.
  logic packet_enable;
  logic packet_clk;

  assign packet_enable = in_valid || (mode == READ_REPLY) || rst;

  clock_gate u_packet_gate (
    .clk        (config_clk),
    .enable     (packet_enable),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  // Control gate of the ring's handshake and packet state. Each of these
  // registers moves only while a word is offered or held, a reply or an
  // outgoing word waits, a write strobe is up, or at rst, which the ring's
  // idle almost never shows.
  mode_t      mode_d;
  logic       cfg_out_valid_d;
  logic [1:0] reply_step_d;
  logic [3:0] table_lane_write_d;
  logic [3:0] gain_write_d;
  logic       control_enable;
  logic       control_clk;

  assign control_enable = rst || cfg_in_valid || cfg_in_ready || in_valid || cfg_out_valid
    || (mode == READ_REPLY) || (reply_step != 2'd0) || (|table_lane_write) || (|gain_write);

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    in_valid <= in_valid_d;
    cfg_in_ready <= cfg_in_ready_d;
    mode <= mode_d;
    cfg_out_valid <= cfg_out_valid_d;
    reply_step <= reply_step_d;
    table_lane_write <= table_lane_write_d;
    gain_write <= gain_write_d;
  end

  // Reply data: read in the first step, selected in the second
  always_comb begin
    if (rst || (mode != READ_REPLY)) begin
      reply_step_d = 2'd0;
    end else if (reply_step != 2'd2) begin
      reply_step_d = reply_step + 2'd1;
    end else begin
      reply_step_d = reply_step;
    end
  end

  assign reply_ready = (reply_step == 2'd2);

  always_comb begin
    in_consume = 1'b0;
    apply_write = 1'b0;
    if (in_valid && (mode != READ_REPLY)) begin
      if (is_header) begin
        in_consume = out_free || ((hop == 4'd1) && is_write);
      end else if (mode == FORWARD) begin
        in_consume = out_free;
      end else begin
        in_consume = 1'b1;
        apply_write = (mode == WRITE_BODY);
      end
    end
  end

  always_comb begin
    mode_d = mode;
    cfg_out_valid_d = cfg_out_valid;
    if (rst) begin
      mode_d = DISCARD;
      cfg_out_valid_d = 1'b0;
    end else begin
      if (cfg_out_valid && cfg_out_ready) begin
        cfg_out_valid_d = 1'b0;
      end
      if (mode == READ_REPLY) begin
        if (reply_ready && out_free) begin
          cfg_out_valid_d = 1'b1;
          mode_d = DISCARD;
        end
      end else if (in_consume) begin
        if (is_header) begin
          if (hop != 4'd1) begin
            cfg_out_valid_d = 1'b1;
            mode_d = FORWARD;
          end else if (is_write) begin
            mode_d = WRITE_BODY;
          end else begin
            cfg_out_valid_d = 1'b1;
            mode_d = READ_REPLY;
          end
        end else if (mode == FORWARD) begin
          cfg_out_valid_d = 1'b1;
        end else begin
          mode_d = DISCARD;
        end
      end
    end
  end

  always_ff @(posedge packet_clk) begin
    if (mode == READ_REPLY) begin
      if (reply_ready && out_free) begin
        cfg_out_data <= {16'd0, read_data};
      end
    end else if (in_consume) begin
      if (is_header) begin
        if (hop != 4'd1) begin
          cfg_out_data <= forwarded_header;
        end else if (!is_write) begin
          cfg_out_data <= {2'b10, 4'd0, 14'd0, address};
        end
      end else if (mode == FORWARD) begin
        cfg_out_data <= in_data;
      end
    end
  end

  always_ff @(posedge packet_clk) begin
    if (in_consume && is_header) begin
      packet_address <= address;
    end
  end

  // Register writes
  logic [3:0] lane_of_write;
  logic [5:0] index_of_write;

  assign lane_of_write = 4'd1 << packet_address[7:6];
  assign index_of_write = packet_address[5:0];

  always_comb begin
    table_lane_write_d = 4'd0;
    gain_write_d = 4'd0;
    if (!rst && apply_write) begin
      if (packet_address < GAIN_BASE) begin
        table_lane_write_d = lane_of_write;
      end else if (packet_address < LANE_CONTROL) begin
        gain_write_d = 4'd1 << packet_address[1:0];
      end
    end
  end

  always_ff @(posedge packet_clk) begin
    if (rst) begin
      lane_enable <= 4'd0;
      lane_soft_reset <= 4'd0;
    end else if (apply_write && (packet_address == LANE_CONTROL)) begin
      lane_enable <= in_data[3:0];
      lane_soft_reset <= in_data[7:4];
    end
  end

  always_ff @(posedge packet_clk) begin
    if (apply_write) begin
      table_group_select <= 4'd1 << index_of_write[5:4];
      table_column_select <= 16'd1 << index_of_write[3:0];
      write_data <= in_data[9:0];
    end
  end

  // Register reads, in two steps while the reply header waits
  logic [8:0]  table_word;
  logic [9:0]  gain_word;
  logic [15:0] counter_word;
  logic [7:0]  sum_word;
  logic [15:0] read_value;

  assign table_read_address = packet_address[6:0];

  always_ff @(posedge packet_clk) begin
    if ((mode == READ_REPLY) && (reply_step == 2'd0)) begin
      table_word <= table_read_data[packet_address[7]];
      gain_word <= gain[packet_address[1:0]];
      counter_word <= counters[packet_address[3:2]][packet_address[1:0]];
      sum_word <= module_sum[packet_address[1:0]];
    end
  end

  always_comb begin
    read_value = '0;
    if (packet_address < GAIN_BASE) begin
      read_value[8:0] = table_word;
    end else if (packet_address < LANE_CONTROL) begin
      read_value[9:0] = gain_word;
    end else if (packet_address == LANE_CONTROL) begin
      read_value[7:0] = {lane_soft_reset, lane_enable};
    end else if (packet_address == LANE_STATUS) begin
      read_value[11:0] = {lane_in_reset, lane_in_run, lane_locked};
    end else if (packet_address[11:4] == COUNTER_BASE[11:4]) begin
      read_value = counter_word;
    end else if (packet_address[11:2] == MODULE_SUM_BASE[11:2]) begin
      read_value[7:0] = sum_word;
    end
  end

  always_ff @(posedge packet_clk) begin
    if ((mode == READ_REPLY) && (reply_step == 2'd1)) begin
      read_data <= read_value;
    end
  end

  // Checks

  // Armed once rst has been seen at two edges in a row, since the enable
  // register starts unknown
  logic reset_previous = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_previous <= rst;
    if (rst && reset_previous) begin
      checks_armed <= 1'b1;
    end
  end

  // No gate below the root gate, here or at the tables and gains, is enabled
  // while the root gate is closed
  config_root_open : assert property (
    @(posedge clk) disable iff (!checks_armed)
    (cfg_in_ready || packet_enable || (|table_lane_write) || (|gain_write)) |-> config_root_enable
  );

  // No control register would change while its gate is closed
  control_held : assert property (
    @(posedge clk) disable iff (!checks_armed)
    !control_enable |-> (in_valid_d == in_valid) && (cfg_in_ready_d == cfg_in_ready) && (mode_d == mode)
      && (cfg_out_valid_d == cfg_out_valid) && (reply_step_d == reply_step)
      && (table_lane_write_d == table_lane_write) && (gain_write_d == gain_write)
  );

endmodule
