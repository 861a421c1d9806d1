`timescale 1ps/1fs
// Reset test of the whole block in four states, from an unknown start
module reset_x_tb;

  localparam realtime CORE_PERIOD = 831.6;
  localparam realtime LANE_PERIOD = 3118.8;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // Clocks, the lanes on phases of their own
  logic        core_clk = 1'b0;
  logic [31:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_clock
    initial begin
      #(lane * 97.0);
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Idle inputs
  logic         rst = 1'b1;
  logic [31:0]  lane_data = '0;
  logic         lane_frame = 1'b0;
  logic         cfg_rsp_ready = 1'b1;

  logic         cfg_req_ready;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_valid;
  logic [255:0] hist_data;
  logic [11:0]  hist_bx;
  logic         hist_valid;
  logic [35:0]  scan_out;

  bassoon_tcb dut (
    .core_clk(core_clk),
    .scan_clk(1'b0),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_clk_8(rx_clk[8]),
    .rx_clk_9(rx_clk[9]),
    .rx_clk_10(rx_clk[10]),
    .rx_clk_11(rx_clk[11]),
    .rx_clk_12(rx_clk[12]),
    .rx_clk_13(rx_clk[13]),
    .rx_clk_14(rx_clk[14]),
    .rx_clk_15(rx_clk[15]),
    .rx_clk_16(rx_clk[16]),
    .rx_clk_17(rx_clk[17]),
    .rx_clk_18(rx_clk[18]),
    .rx_clk_19(rx_clk[19]),
    .rx_clk_20(rx_clk[20]),
    .rx_clk_21(rx_clk[21]),
    .rx_clk_22(rx_clk[22]),
    .rx_clk_23(rx_clk[23]),
    .rx_clk_24(rx_clk[24]),
    .rx_clk_25(rx_clk[25]),
    .rx_clk_26(rx_clk[26]),
    .rx_clk_27(rx_clk[27]),
    .rx_clk_28(rx_clk[28]),
    .rx_clk_29(rx_clk[29]),
    .rx_clk_30(rx_clk[30]),
    .rx_clk_31(rx_clk[31]),
    .lane_data_0(lane_data),
    .lane_frame_0(lane_frame),
    .lane_data_1(lane_data),
    .lane_frame_1(lane_frame),
    .lane_data_2(lane_data),
    .lane_frame_2(lane_frame),
    .lane_data_3(lane_data),
    .lane_frame_3(lane_frame),
    .lane_data_4(lane_data),
    .lane_frame_4(lane_frame),
    .lane_data_5(lane_data),
    .lane_frame_5(lane_frame),
    .lane_data_6(lane_data),
    .lane_frame_6(lane_frame),
    .lane_data_7(lane_data),
    .lane_frame_7(lane_frame),
    .lane_data_8(lane_data),
    .lane_frame_8(lane_frame),
    .lane_data_9(lane_data),
    .lane_frame_9(lane_frame),
    .lane_data_10(lane_data),
    .lane_frame_10(lane_frame),
    .lane_data_11(lane_data),
    .lane_frame_11(lane_frame),
    .lane_data_12(lane_data),
    .lane_frame_12(lane_frame),
    .lane_data_13(lane_data),
    .lane_frame_13(lane_frame),
    .lane_data_14(lane_data),
    .lane_frame_14(lane_frame),
    .lane_data_15(lane_data),
    .lane_frame_15(lane_frame),
    .lane_data_16(lane_data),
    .lane_frame_16(lane_frame),
    .lane_data_17(lane_data),
    .lane_frame_17(lane_frame),
    .lane_data_18(lane_data),
    .lane_frame_18(lane_frame),
    .lane_data_19(lane_data),
    .lane_frame_19(lane_frame),
    .lane_data_20(lane_data),
    .lane_frame_20(lane_frame),
    .lane_data_21(lane_data),
    .lane_frame_21(lane_frame),
    .lane_data_22(lane_data),
    .lane_frame_22(lane_frame),
    .lane_data_23(lane_data),
    .lane_frame_23(lane_frame),
    .lane_data_24(lane_data),
    .lane_frame_24(lane_frame),
    .lane_data_25(lane_data),
    .lane_frame_25(lane_frame),
    .lane_data_26(lane_data),
    .lane_frame_26(lane_frame),
    .lane_data_27(lane_data),
    .lane_frame_27(lane_frame),
    .lane_data_28(lane_data),
    .lane_frame_28(lane_frame),
    .lane_data_29(lane_data),
    .lane_frame_29(lane_frame),
    .lane_data_30(lane_data),
    .lane_frame_30(lane_frame),
    .lane_data_31(lane_data),
    .lane_frame_31(lane_frame),
    .rst(rst),
    .bx_strobe(1'b0),
    .cfg_req_data('0),
    .cfg_req_valid(1'b0),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .hist_data(hist_data),
    .hist_bx(hist_bx),
    .hist_valid(hist_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Outputs are read at the falling edge, from the last cycle of rst on
  int unknown_ready = 0;
  int unknown_response = 0;
  int unknown_valid = 0;
  int unknown_response_data = 0;
  int nonzero_data = 0;
  int unknown_number = 0;
  int first_bad = -1;

  task automatic count(input bit bad, inout int total, input int cycle);
    if (bad) begin
      total++;
      if (first_bad < 0) begin
        first_bad = cycle;
      end
    end
  endtask

  function automatic string verdict(input int total);
    return total == 0 ? "PASS" : "FAIL";
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst <= 1'b0;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      count($isunknown(cfg_req_ready), unknown_ready, cycle);
      count($isunknown(cfg_rsp_valid), unknown_response, cycle);
      count($isunknown(hist_valid), unknown_valid, cycle);
      count(cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data), unknown_response_data, cycle);
      count(hist_valid !== 1'b1 && hist_data !== '0, nonzero_data, cycle);
      count(hist_valid === 1'b1 && $isunknown(hist_data), nonzero_data, cycle);
      if ($isunknown(hist_bx)) begin
        unknown_number++;
      end
      @(posedge core_clk);
    end

    $display("reset_x cfg_req_ready unknown in %0d of %0d cycles: %s", unknown_ready, IDLE_CYCLES, verdict(unknown_ready));
    $display("reset_x cfg_rsp_valid unknown in %0d of %0d cycles: %s", unknown_response, IDLE_CYCLES, verdict(unknown_response));
    $display("reset_x hist_valid unknown in %0d of %0d cycles: %s", unknown_valid, IDLE_CYCLES, verdict(unknown_valid));
    $display("reset_x cfg_rsp_data unknown while cfg_rsp_valid is high in %0d cycles: %s", unknown_response_data,
             verdict(unknown_response_data));
    $display("reset_x hist_data not zero while hist_valid is low, or unknown while high, in %0d of %0d cycles: %s",
             nonzero_data, IDLE_CYCLES, verdict(nonzero_data));
    $display("reset_x hist_bx unknown in %0d of %0d cycles, not checked before the first valid row", unknown_number,
             IDLE_CYCLES);

    if (unknown_ready + unknown_response + unknown_valid + unknown_response_data + nonzero_data == 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL, first at cycle %0d after rst", first_bad);
    end
    $finish;
  end

endmodule
