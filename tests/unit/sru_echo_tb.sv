// ============================================================================
// sru_echo_tb.sv      Echo canceller unit testbench against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module sru_echo_tb;

  localparam int FRAME    = 172;
  localparam int EVENT    = 2;
  localparam int DECISION = 20;
  localparam int FIELDS   = 15;
  localparam int ROWS     = 5420;

  // --------------------------------------------------------------------------
  // Design and SRAMs
  // --------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               frame_start = 1'b0;
  logic signed [9:0]  x_new = '0;
  logic signed [15:0] s0 = '0;
  logic signed [15:0] s1 = '0;
  logic               samp_valid = 1'b0;
  logic               slip_fwd = 1'b0;
  logic               slip_back = 1'b0;
  logic               recentre = 1'b0;
  logic signed [15:0] occupancy = 16'sd2048;
  logic [3:0]         mu = 4'd13;
  logic               lock = 1'b0;
  logic               train = 1'b0;
  logic [15:0]        mse = '0;
  logic [15:0]        lock_thr = 16'h1000;
  logic               dec_valid = 1'b0;
  logic signed [7:0]  d_ext = 8'sd1;
  logic               ph0_rd_en;
  logic [7:0]         ph0_rd_addr;
  logic [31:0]        ph0_rd_data;
  logic               ph0_wr_en;
  logic [7:0]         ph0_wr_addr;
  logic [31:0]        ph0_wr_data;
  logic               ph1_rd_en;
  logic [7:0]         ph1_rd_addr;
  logic [31:0]        ph1_rd_data;
  logic               ph1_wr_en;
  logic [7:0]         ph1_wr_addr;
  logic [31:0]        ph1_wr_data;
  logic signed [15:0] z0;
  logic signed [15:0] z1;
  logic               z_valid;
  logic               echo_done;
  logic               clearing;

  sru_echo dut (.*);

  always #3.75 clk = ~clk;

  // The macro registers its read, and sru_sram_2p registers the macro's
  // output again, so a word reaches rd_data two cycles after its address.
  logic [31:0] ph0_words [256];
  logic [31:0] ph1_words [256];
  logic [31:0] ph0_dout;
  logic [31:0] ph1_dout;

  initial begin
    for (int k = 0; k < 256; k++) begin
      ph0_words[k] = $urandom;
      ph1_words[k] = $urandom;
    end
  end

  always @(posedge clk) begin
    ph0_rd_data <= ph0_dout;
    ph1_rd_data <= ph1_dout;
    if (ph0_rd_en)
      ph0_dout <= ph0_words[ph0_rd_addr];
    if (ph1_rd_en)
      ph1_dout <= ph1_words[ph1_rd_addr];
    if (ph0_wr_en)
      ph0_words[ph0_wr_addr] <= ph0_wr_data;
    if (ph1_wr_en)
      ph1_words[ph1_wr_addr] <= ph1_wr_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int frame = 0;
  int pairs_seen = 0;
  logic signed [15:0] z0_seen;
  logic signed [15:0] z1_seen;

  task automatic check(string what, longint got, longint expected);
    if (got != expected) begin
      errors++;
      if (errors <= 20)
        $display("FAIL frame %0d: %s is %0d, expected %0d", frame, what, got, expected);
    end
  endtask

  function automatic longint signed_field(longint value, int bits);
    return (value >= (longint'(1) << (bits - 1))) ? value - (longint'(1) << bits) : value;
  endfunction

  always @(negedge clk) begin
    if (z_valid) begin
      z0_seen = z0;
      z1_seen = z1;
      pairs_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Model vectors
  // --------------------------------------------------------------------------
  // Each row of the case file gives one frame's transmit word, samples, step,
  // event, lock, TRAIN, MSE, LOCK_THR, decision and occupancy, and the
  // model's z0, z1, replica clear and re-phase (model/gen_cases.py).
  logic [31:0] vectors [ROWS * FIELDS];

  function automatic longint field_of(int row, int index);
    return longint'(vectors[row * FIELDS + index]);
  endfunction

  task automatic run_frame(int row);
    logic [1:0] event_code;
    event_code = 2'(field_of(row, 4));
    x_new = 10'(field_of(row, 0));
    mu = 4'(field_of(row, 3));
    lock = field_of(row, 5) != 0;
    train = field_of(row, 6) != 0;
    mse = 16'(field_of(row, 7));
    lock_thr = 16'(field_of(row, 8));
`ifdef LAG_OCCUPANCY
    // Bad input: the occupancy of the frame before
    occupancy = 16'(field_of((row == 0) ? 0 : row - 1, 13));
`else
    occupancy = 16'(field_of(row, 13));
`endif
    frame_start = 1'b1;
    for (int c = 0; c < FRAME; c++) begin
      if (c == 1)
        frame_start = 1'b0;
      slip_fwd = (c == EVENT) && event_code == 2'd1;
      slip_back = (c == EVENT) && event_code == 2'd2;
      recentre = (c == EVENT) && event_code == 2'd3;
      samp_valid = (c == DECISION);
      dec_valid = (c == DECISION);
      if (c == DECISION) begin
        s0 = 16'(field_of(row, 1));
        s1 = 16'(field_of(row, 2));
        d_ext = 8'(field_of(row, 9));
      end
      @(posedge clk);
      #1;
    end
    samp_valid = 1'b0;
    dec_valid = 1'b0;
  endtask

  task automatic run_vectors();
    $readmemh("tests/cases/echo_line.hex", vectors);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait (echo_done === 1'b1);
    @(posedge clk);
    #1;
    for (int row = 0; row < ROWS; row++) begin
      frame = row;
      run_frame(row);
      check("pairs", pairs_seen, row + 1);
      check("z0", z0_seen, signed_field(field_of(row, 10), 16));
      check("z1", z1_seen, signed_field(field_of(row, 11), 16));
      check("clear", longint'(dut.wipe), field_of(row, 12));
      check("rephase", longint'(dut.rephasing), field_of(row, 14));
    end
    $display("vectors: %0d frames", ROWS);
  endtask

  // --------------------------------------------------------------------------
  // Sequence and watchdog
  // --------------------------------------------------------------------------
  initial begin
    repeat (2) @(posedge clk);
    run_vectors();
    if (errors == 0)
      $display("PASS sru_echo_tb");
    else
      $display("FAIL sru_echo_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0e7);
    $display("FAIL sru_echo_tb: watchdog");
    $finish;
  end

endmodule
