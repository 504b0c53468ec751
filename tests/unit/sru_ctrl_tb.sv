// ============================================================================
// sru_ctrl_tb.sv      Controller unit testbench: registers, FORCE, VCXO loop
// ============================================================================

`timescale 1ns/1ps

module sru_ctrl_tb;
  import sru_pkg::*;
  logic core_clk=0, tx_clk=0, spi_sck=0, rst_n=0, test_mode=0;
  logic spi_cs_n=1, spi_mosi=0;
  always #3.75 core_clk = ~core_clk;
  always #10.103 tx_clk = ~tx_clk;
  logic rxa_clk=0; always #5.086 rxa_clk=~rxa_clk;

  logic rxa_clk_g, rxb_clk_g, tx_clk_g, spi_sck_g, core_rst_n, line_a_rst_n, line_b_rst_n, rxa_rst_n, rxb_rst_n, tx_rst_n;
  logic rxa_chip_rst_n, rxb_chip_rst_n, tx_chip_rst_n, tick;
  logic soft_line_a, soft_line_b, soft_rx_a, soft_rx_b, soft_tx;
  sru_clk_rst u_clk_rst (.core_clk, .rxa_clk(rxa_clk), .rxb_clk(rxa_clk), .tx_clk, .spi_sck, .rst_n, .test_mode,
    .soft_line_a, .soft_line_b, .soft_rx_a, .soft_rx_b, .soft_tx,
    .rxa_clk_g, .rxb_clk_g, .tx_clk_g, .spi_sck_g, .core_rst_n, .line_a_rst_n, .line_b_rst_n, .rxa_rst_n, .rxb_rst_n, .tx_rst_n,
    .rxa_chip_rst_n, .rxb_chip_rst_n, .tx_chip_rst_n, .tick);

  logic req_toggle, req_write, ack_toggle; logic [6:0] req_addr; logic [15:0] req_wdata, rd_data;
  logic spi_miso, spi_miso_oe;
  sru_spi u_spi (.spi_sck(spi_sck_g), .rst_n, .spi_cs_n, .spi_mosi, .test_mode, .rd_data, .ack_toggle,
    .spi_miso, .spi_miso_oe, .req_toggle, .req_write, .req_addr, .req_wdata);

  logic frame_start, frame_done_a=0, frame_done_b=0, vcxo_ctrl;
  logic [15:0] echo_step_a, lock_thr_a, echo_step_b, lock_thr_b; logic [4:0] fse_step_a, fse_step_b; logic [7:0] dpll_gain_a, dpll_gain_b;
  logic [95:0] precoder_a, precoder_b; logic force_fwd_a, force_back_a, recentre_req_a, force_fwd_b, force_back_b, recentre_req_b, echo_train_a, echo_train_b;
  logic lock_a=0, lock_b=0, occ_valid_a=0, retrain_a=0, retrain_b=0, clearing_a=0, clearing_b=0;
  logic [15:0] mse_a=16'hFFFF, mse_b=16'hFFFF, occupancy_a=0, occupancy_b=0, freq_a=0, freq_b=0;
  logic ev_slip_fwd_a=0, ev_slip_back_a=0, ev_recentre_a=0, ev_rxovf_a=0, ev_txunf_a=0, ev_txovf_a=0;
  logic ev_slip_fwd_b=0, ev_slip_back_b=0, ev_recentre_b=0, ev_rxovf_b=0, ev_txunf_b=0, ev_txovf_b=0;
  logic sample_missing_a=0, sample_missing_b=0, rx_in_reset_a=0, rx_in_reset_b=0;
  logic [2:0] payload_out_a=0, payload_out_b=0; logic payload_out_valid_a=0, payload_out_valid_b=0;
  logic inject_slip=0;
  logic slip_fwd_gen=0, slip_back_gen=0;
  wire ev_slip_fwd_a_w = ev_slip_fwd_a | slip_fwd_gen | (inject_slip & u_ctrl.write_events);
  wire ev_slip_back_a_w = ev_slip_back_a | slip_back_gen;

  sru_ctrl u_ctrl (.clk(core_clk), .rst_n(core_rst_n), .line_a_rst_n, .line_b_rst_n, .tick,
    .req_toggle, .req_write, .req_addr, .req_wdata, .rd_data, .ack_toggle, .frame_start, .frame_done_a, .frame_done_b,
    .soft_line_a, .soft_line_b, .soft_rx_a, .soft_rx_b, .soft_tx, .vcxo_ctrl,
    .echo_step_a, .fse_step_a, .dpll_gain_a, .lock_thr_a, .precoder_a, .force_fwd_a, .force_back_a, .recentre_req_a, .echo_train_a,
    .lock_a, .mse_a, .occupancy_a, .occ_valid_a, .freq_a, .retrain_a, .clearing_a, .ev_slip_fwd_a(ev_slip_fwd_a_w), .ev_slip_back_a(ev_slip_back_a_w),
    .ev_recentre_a, .ev_rxovf_a, .ev_txunf_a, .ev_txovf_a, .sample_missing_a, .rx_in_reset_a, .payload_out_a, .payload_out_valid_a,
    .echo_step_b, .fse_step_b, .dpll_gain_b, .lock_thr_b, .precoder_b, .force_fwd_b, .force_back_b, .recentre_req_b, .echo_train_b,
    .lock_b, .mse_b, .occupancy_b, .freq_b, .retrain_b, .clearing_b, .ev_slip_fwd_b, .ev_slip_back_b,
    .ev_recentre_b, .ev_rxovf_b, .ev_txunf_b, .ev_txovf_b, .sample_missing_b, .rx_in_reset_b, .payload_out_b, .payload_out_valid_b);

  int errors = 0;
  task automatic check(string what, logic [31:0] got, logic [31:0] exp);
    if (got !== exp) begin errors++; $display("FAIL %s got %h exp %h", what, got, exp); end
  endtask

  // SPI host, 20 MHz
  task automatic spi_write(input logic [6:0] a, input logic [15:0] d, input int bits = 24);
    logic [23:0] w; w = {1'b0, a, d};
    spi_cs_n = 0; #25;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = w[23-i]; #25; spi_sck = 1; #25; spi_sck = 0;
      if (spi_miso !== 1'b0) begin errors++; $display("FAIL miso not 0 during write"); end
    end
    #25; spi_cs_n = 1; #200;
  endtask
  task automatic spi_read(input logic [6:0] a, output logic [15:0] d);
    logic [15:0] w; w = {1'b1, a, 8'h5A};
    if (spi_miso_oe !== 1'b0) begin errors++; $display("FAIL oe high while cs_n high"); end
    spi_cs_n = 0; #25;
    for (int i = 1; i <= 33; i++) begin
      spi_mosi = (i <= 16) ? w[16-i] : 1'b1;
      #25;
      if (i >= 17 && i <= 32) d[32-i] = spi_miso;
      else if (spi_miso !== 1'b0) begin errors++; $display("FAIL miso %b before edge %0d", spi_miso, i); end
      spi_sck = 1; #25; spi_sck = 0;
    end
    if (spi_miso_oe !== 1'b1) begin errors++; $display("FAIL oe low while cs_n low"); end
    #25; spi_cs_n = 1; #200;
  endtask

  // line frames: done after frame_len cycles
  int frame_len_a = 150, frame_len_b = 120, ticks = 0, starts = 0;
  always @(posedge core_clk) begin
    if (tick) ticks++;
    if (frame_start) starts++;
  end
  realtime last_tick = 0; bit tx_reset_seen = 1; int spacing_checked = 0; bit spacing_off = 0;
  always @(posedge core_clk) begin
    if (soft_tx) tx_reset_seen = 1;
    if (tick) begin
      if (!tx_reset_seen) begin
        spacing_checked++;
        if (!spacing_off && ($realtime - last_tick < 1285 || $realtime - last_tick > 1302)) begin errors++; $display("FAIL tick spacing %0t", $realtime - last_tick); end
      end
      last_tick = $realtime; tx_reset_seen = 0;
    end
  end
  int cnt_a = -1, cnt_b = -1;
  always @(posedge core_clk) begin
    frame_done_a <= 0; frame_done_b <= 0;
    if (frame_start && !clearing_a) cnt_a <= 1; else if (cnt_a > 0) cnt_a <= cnt_a + 1;
    if (frame_start && !clearing_b) cnt_b <= 1; else if (cnt_b > 0) cnt_b <= cnt_b + 1;
    if (cnt_a >= frame_len_a - 1) begin frame_done_a <= 1; cnt_a <= -1; end
    if (cnt_b >= frame_len_b - 1) begin frame_done_b <= 1; cnt_b <= -1; end
  end

  logic [15:0] v;
  int vcxo_phase = 0;
  logic [31:0] lfsr = 32'h1234567;
  int occ_cycle = -1;
  // slips: pulse in cycle 3 of the next frame, occupancy moves from the following tick
  int slip_plan = 0, slip_delay = 0, occ_offset = 0, occ_bias = 3;
  int slips_checked = 0;
  initial void'($value$plusargs("bias=%d", occ_bias));
  always @(posedge core_clk) begin
    slip_fwd_gen <= 0; slip_back_gen <= 0;
    if (frame_start && slip_plan != 0 && slip_delay == 0) slip_delay <= 2;
    else if (slip_delay == 1) begin
      if (slip_plan == 1) begin slip_fwd_gen <= 1; occ_offset <= occ_offset - 1017; end
      else begin slip_back_gen <= 1; occ_offset <= occ_offset + 1017; end
      slip_plan <= 0; slip_delay <= 0;
    end else if (slip_delay > 0) slip_delay <= slip_delay - 1;
  end
  // A slip of line A moves the VCXO target with the occupancy by one symbol
  // in the slip's own step (less for a forward slip, more for a back slip),
  // and a step of 1/256 sample may fall in the same frame.
`ifdef BREAK_SLIP_TARGET
  localparam int SLIP_TARGET = 1016;
`else
  localparam int SLIP_TARGET = 1017;
`endif

  task automatic slip(input int dir, input bit follows = 1'b1);
    int target_before;
    int moved;
    slip_plan = dir;
    wait (slip_plan == 0);
    target_before = u_ctrl.target;
    @(posedge frame_done_a);
    repeat (2) @(posedge core_clk);
    moved = u_ctrl.target - target_before;
    if (follows) begin
      slips_checked++;
      if (moved - ((dir == 1) ? -SLIP_TARGET : SLIP_TARGET) > 1
          || moved - ((dir == 1) ? -SLIP_TARGET : SLIP_TARGET) < -1) begin
        errors++;
        $display("FAIL target moved by %0d in a %s slip", moved, (dir == 1) ? "forward" : "back");
      end
    end
    @(posedge core_clk);
  endtask
  always @(posedge core_clk) begin
    occ_valid_a <= 0;
    if (vcxo_phase && frame_start) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      occupancy_a <= (lfsr[7:0] == 0) ? 16'(lfsr[31:16]) : 16'(2048 + $signed(lfsr[15:11]) + occ_bias + occ_offset);
      occ_valid_a <= 1;
    end
  end
  initial begin
    #1000 rst_n = 1;
    #2000;
    spi_read(ADDR_ID, v); check("ID", v, 16'hA5B1);
    spi_read(ADDR_VCXO_CFG, v); check("VCXO_CFG", v, 16'h08A1);
    spi_read(ADDR_VCXO_U, v); check("VCXO_U", v, 16'h8000);
    spi_read(7'h10, v); check("ECHO_STEP_A", v, 16'h10DF);
    spi_read(7'h30, v); check("ECHO_STEP_B", v, 16'h10DF);
    spi_read(7'h11, v); check("FSE_STEP_A", v, 16'h0013);
    spi_read(7'h32, v); check("DPLL_GAIN_B", v, 16'h00A2);
    spi_read(7'h13, v); check("LOCK_THR_A", v, 16'h1000);
    spi_read(7'h14, v); check("MSE_A", v, 16'hFFFF);
    spi_write(7'h10, 16'h1234); spi_read(7'h10, v); check("ECHO_STEP_A wr", v, 16'h1234);
    spi_read(7'h30, v); check("ECHO_STEP_B untouched", v, 16'h10DF);
    check("echo_step_a out", echo_step_a, 16'h1234);
    spi_write(7'h21, 16'hFFFF); spi_write(7'h48, 16'h0123);
    spi_read(7'h21, v); check("PRECODER_A1", v, 16'h0FFF);
    check("precoder_a", precoder_a[11:0], 12'hFFF);
    check("precoder_b[8]", precoder_b[95:84], 12'h123);
    spi_write(7'h08, 16'hFFFF); spi_read(7'h08, v); check("unlisted 08", v, 0);
    spi_read(7'h20, v); check("unlisted 20", v, 0);
    spi_read(7'h50, v); check("unlisted 50", v, 0);
    spi_read(7'h7F, v); check("unlisted 7F", v, 0);
    // short write does nothing
    spi_write(7'h11, 16'h0005, 23); spi_read(7'h11, v); check("short write", v, 16'h0013);
    // write with extra bits
    spi_write(7'h11, 16'h0005, 30); spi_read(7'h11, v); check("long write", v, 16'h0005);
    // events
    @(posedge core_clk); ev_slip_back_a <= 1; ev_txovf_b <= 1; @(posedge core_clk); ev_slip_back_a <= 0; ev_txovf_b <= 0;
    spi_read(ADDR_EVENTS, v); check("EVENTS", v, 16'h0801);
    spi_write(ADDR_EVENTS, 16'h0001); spi_read(ADDR_EVENTS, v); check("EVENTS w1c", v, 16'h0800);
    inject_slip = 1; spi_write(ADDR_EVENTS, 16'h0801); inject_slip = 0;
    spi_read(ADDR_EVENTS, v); check("EVENTS event wins", v, 16'h0001);
    // slip counts
    repeat (3) begin @(posedge core_clk); ev_slip_fwd_a <= 1; @(posedge core_clk); ev_slip_fwd_a <= 0; end
    @(posedge core_clk); ev_slip_back_a <= 1; @(posedge core_clk); ev_slip_back_a <= 0;
    spi_read(7'h17, v); check("SLIP_COUNT", v, 16'h0204);
    spi_write(7'h17, 0); spi_read(7'h17, v); check("SLIP_COUNT clr", v, 0);
    // frames
    check("ticks>0", ticks > 10, 1);
    spi_read(ADDR_FRAME_MAX, v); check("FRAME_MAX", v, 151);
    spi_read(ADDR_TICK_COUNT, v); check("TICK_COUNT", (16'(starts) - v) <= 1, 1);
    frame_len_a = 190; #4000;
    spi_read(ADDR_EVENTS, v); check("OVERRUN_A", v & 16'h0030, 16'h0010);
    spi_read(ADDR_FRAME_MAX, v); check("FRAME_MAX 190", v, 191);
    frame_len_a = 160;
    spi_write(ADDR_FRAME_MAX, 0);
    #3000;
    spi_read(ADDR_FRAME_MAX, v);
    check("FRAME_MAX after clear", v, 161);
    // soft tx: no ticks
    spi_write(ADDR_RESET, 16'h0010);
    begin int t0; t0 = ticks; #5000; check("no ticks in TX reset", ticks - t0, 0); end
    check("recentre_req_a low in tx reset", recentre_req_a, 0);
    spi_write(ADDR_RESET, 16'h0000);
    begin int t0; t0 = ticks; #5000; check("ticks after TX reset", (ticks - t0) >= 3, 1); end
    spi_read(ADDR_RESET, v); check("RESET", v, 0);
    // line reset returns L regs
    spi_write(ADDR_RESET, 16'h0001); spi_read(7'h10, v); check("ECHO_STEP_A in reset", v, 16'h10DF);
    spi_write(7'h10, 16'h5555); spi_read(7'h10, v); check("write lost in reset", v, 16'h10DF);
    spi_write(ADDR_RESET, 16'h0000);
    spi_read(7'h11, v); check("FSE_STEP_A after reset", v, 16'h0013);
    // force
    begin
      int nf = 0, nb = 0;
      fork
        repeat (4000) begin @(posedge core_clk); nf += force_fwd_a; nb += force_back_a; end
        begin spi_write(7'h19, 16'h0001); spi_write(7'h19, 16'h0003); spi_write(7'h19, 16'h0002); clearing_a = 1; spi_write(7'h19, 16'h0001); clearing_a = 0; end
      join
      check("force fwd count", nf, 1); check("force back count", nb, 1);
    end
    spi_read(7'h19, v); check("FORCE reads 0", v, 0);
    spi_write(7'h3B, 16'hFFFF); spi_read(7'h3B, v); check("ECHO_CTRL_B", v, 1); check("echo_train_b", echo_train_b, 1); check("echo_train_a", echo_train_a, 0);
    spi_read(7'h1B, v); check("ECHO_CTRL_A", v, 0);
    // payload
    @(posedge core_clk); payload_out_valid_b <= 1; payload_out_b <= 5; @(posedge core_clk); payload_out_valid_b <= 0;
    spi_read(7'h3A, v); check("PAYLOAD_B", v, 16'h8005);
    spi_read(7'h1A, v); check("PAYLOAD_A", v, 16'h0000);
    // VCXO loop
    spi_write(ADDR_VCXO_CFG, 16'h07A1);
    vcxo_phase = 1;
    #5us;
    lock_a = 1;
    #200us;
    // forced forward slip, then the automatic back slip in the next frame
    slip(1); slip(2);
    #100us;
    slip(2);
    #100us;
    slip(1);
    #50us;
    // slip in a frame whose step also moves the target by 1/256 sample
    wait (u_ctrl.target_count == 8'd255);
    slip(1); slip(2);
    #150us;
    wait (u_ctrl.target_count == 8'd255);
    slip(2); slip(1);
    #100us;
    begin
      logic signed [23:0] iv_before;
      @(posedge frame_done_a); repeat (4) @(posedge core_clk);
      iv_before = u_ctrl.iv;
      slip(1);
      check("IV unchanged by a slip step", u_ctrl.iv, iv_before);
      slip(2);
    end
    #100us;
    @(posedge core_clk); sample_missing_a <= 1; repeat (500) @(posedge core_clk); sample_missing_a <= 0;
    // slips while frozen
    slip(1, 1'b0); slip(2, 1'b0);
    #100us;
    @(posedge core_clk); ev_recentre_a <= 1; @(posedge core_clk); ev_recentre_a <= 0;
    #100us;
    lock_a = 0; #20us; lock_a = 1;
    #50us;
    // slip in the frame in which lock rises
    lock_a = 0; #20us;
    slip(2, 1'b0); lock_a = 1;
    #30us;
    slip(1, 1'b0);
    #20us;
    lock_a = 0; #3us; @(posedge core_clk); ev_recentre_a <= 1; @(posedge core_clk); ev_recentre_a <= 0; #30us; lock_a = 1;
    #50us;
    lock_a = 0; #3us; @(posedge core_clk); sample_missing_a <= 1; #30us; sample_missing_a <= 0; #10us; lock_a = 1;
    #300us;
    // line A reset: IV held, the reset's own re-centring is no fault
    lock_a = 0; #2us;
    spi_write(ADDR_RESET, 16'h0001);
    spi_read(ADDR_STATUS, v); check("VCXO_HOLD in line A reset", v & 16'h0004, 16'h0004);
    check("u in line A reset", u_ctrl.u, {16'd0, 16'(32768 + (u_ctrl.iv >>> 8))});
    #10us; spi_write(ADDR_RESET, 16'h0000); #3us;
    @(posedge core_clk); ev_recentre_a <= 1; @(posedge core_clk); ev_recentre_a <= 0;
    #20us;
    check("u after line A reset and its re-centring", u_ctrl.u, {16'd0, 16'(32768 + (u_ctrl.iv >>> 8))});
    check("not frozen after line A reset", u_ctrl.frozen, 0);
    lock_a = 1; #100us;
    // a later re-centring is a fault again
    @(posedge core_clk); ev_recentre_a <= 1; @(posedge core_clk); ev_recentre_a <= 0;
    #5us; check("frozen after a later re-centring", u_ctrl.frozen, 1);
    #20us; lock_a = 0; #5us; lock_a = 1;
    #100us; check("running after relock", u_ctrl.frozen, 0);
    vcxo_phase = 0;
    spi_read(ADDR_STATUS, v); check("STATUS", v, 16'h0001);
    spi_write(ADDR_VCXO_CFG, 16'h07A0); spi_read(ADDR_VCXO_U, v); check("VCXO_U disabled", v, 16'h8000);
    $display("tick spacings checked %0d, slips checked %0d", spacing_checked, slips_checked);
    check("slips checked", slips_checked >= 10, 1);
    spacing_off = 1;
    // pad reset, read started in the first core cycle after release
    rst_n = 0; #1000; @(negedge core_clk); rst_n = 1; @(posedge core_clk);
    spi_read(ADDR_ID, v); check("ID first cycle after rst_n", v, 16'hA5B1);
    // write whose frame began in reset with bits clocked in reset: ignored
    spi_write(7'h33, 16'h0777); spi_read(7'h33, v); check("LOCK_THR_B before", v, 16'h0777);
    rst_n = 0; #1000; spi_cs_n = 0; #25;
    repeat (8) begin spi_mosi = 1; #25; spi_sck = 1; #25; spi_sck = 0; end
    rst_n = 1; #100;
    begin
      logic [23:0] w; w = {1'b0, 7'h33, 16'h0456};
      for (int i = 0; i < 24; i++) begin spi_mosi = w[23-i]; #25; spi_sck = 1; #25; spi_sck = 0; end
    end
    #25; spi_cs_n = 1; #200;
    spi_read(7'h33, v); check("write begun in reset ignored", v, 16'h1000);
    // a frame that began in reset but clocked no bit there is served
    rst_n = 0; #1000; spi_cs_n = 0; #500; rst_n = 1; #100;
    begin
      logic [23:0] w; w = {1'b0, 7'h33, 16'h0456};
      for (int i = 0; i < 24; i++) begin spi_mosi = w[23-i]; #25; spi_sck = 1; #25; spi_sck = 0; end
    end
    #25; spi_cs_n = 1; #200;
    spi_read(7'h33, v); check("write with no bit in reset served", v, 16'h0456);
    // next frame after an ignored one is served
    rst_n = 0; #1000; spi_cs_n = 0; #25;
    repeat (3) begin spi_mosi = 0; #25; spi_sck = 1; #25; spi_sck = 0; end
    rst_n = 1; #100;
    repeat (29) begin spi_mosi = 0; #25; spi_sck = 1; #25; spi_sck = 0; end
    #25; spi_cs_n = 1; #200;
    spi_write(7'h33, 16'h0321); spi_read(7'h33, v); check("write after ignored frame", v, 16'h0321);
    spi_write(7'h33, 16'h1000);

    if (errors == 0) $display("PASS sru_ctrl_tb"); else $display("FAIL sru_ctrl_tb: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin #5ms; $display("FAIL sru_ctrl_tb: watchdog"); $finish; end
endmodule
