// ============================================================================
// sru_dpll_tb.sv      DPLL unit testbench against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module sru_dpll_tb;

  localparam int  FRAME      = 172;
  localparam int  DECISION   = 20;
  localparam int  PAIR       = 160;
  localparam int  FIELDS     = 19;
  localparam int  ROWS       = 5350;
  localparam int  RESTART    = 2048;
  localparam int  A0         = 66646044;
  localparam int  TRACK      = A0 >> 18;
  localparam int  PULL       = A0 >> 14;
  localparam int  ACQUIRE    = A0 >> 8;
  localparam int  GAIN       = 127;
  localparam int  PULL_LAST  = 511;
  localparam int  WINDOW     = 128;
  localparam int  NOMINAL    = 2048;

  // +define+BREAK_BOUND expects the integrator one step past its bound,
  // +define+CLIP_FRACTION clips the write fraction at one sample as the ring
  // did before, and +define+NO_TRANSFER expects the integrator to start from
  // zero at lock. +define+EARLY_EVENTS expects every edge of pull_in, every
  // phase move and the lock edges of the pull-in and phase move cases one
  // frame early, +define+BREAK_MOVE_LIMIT expects a phase move at a gap of
  // exactly MOVE_LIMIT, +define+KEEP_REFERENCE expects a retrain, a slip and
  // a re-centring to leave the move reference in place,
  // +define+SHIFT_OCCUPANCY expects the phase move case's occupancy 1/256
  // sample high, and +define+INVERT_EVENTS reads pull_in and phase_moved
  // inverted. Each must make the testbench fail.
`ifdef BREAK_BOUND
  localparam int  BOUND      = (A0 >> 13) + 1;
`else
  localparam int  BOUND      = A0 >> 13;
`endif
`ifdef EARLY_EVENTS
  localparam int  LEAD       = 1;
`else
  localparam int  LEAD       = 0;
`endif
`ifdef BREAK_MOVE_LIMIT
  localparam int  MOVE_LIMIT = 383;
`else
  localparam int  MOVE_LIMIT = 384;
`endif
`ifdef KEEP_REFERENCE
  localparam bit  KEEP       = 1'b1;
`else
  localparam bit  KEEP       = 1'b0;
`endif
`ifdef SHIFT_OCCUPANCY
  localparam int  OCC_SHIFT  = 1;
`else
  localparam int  OCC_SHIFT  = 0;
`endif
`ifdef INVERT_EVENTS
  localparam bit  INVERT     = 1'b1;
`else
  localparam bit  INVERT     = 1'b0;
`endif

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               frame_start = 1'b0;
  logic [7:0]         wr_index = '0;
  logic [10:0]        wr_frac = '0;
  logic               recentre_req = 1'b0;
  logic               sample_missing = 1'b0;
  logic               force_fwd = 1'b0;
  logic               force_back = 1'b0;
  logic [3:0]         kp = 4'd2;
  logic [3:0]         ki = 4'd10;
  logic [15:0]        lock_thr = 16'h0400;
  logic               train = 1'b0;
  logic               retrain = 1'b0;
  logic               dec_valid = 1'b0;
  logic signed [17:0] y = '0;
  logic signed [7:0]  d_ext = 8'sd1;
  logic [15:0]        mse = '0;
  logic signed [15:0] z0 = '0;
  logic signed [15:0] z1 = '0;
  logic               z_valid = 1'b0;
  logic               pos_valid;
  logic [31:0]        pos_s0;
  logic [31:0]        pos_s1;
  logic               slip_fwd;
  logic               slip_back;
  logic               recentre;
  logic [15:0]        occupancy;
  logic               occ_valid;
  logic               lock;
  logic               restart;
  logic               pull_in;
  logic               pull_in_port;
  logic               phase_moved;
  logic               phase_moved_port;
  logic [15:0]        freq;
  logic               dpll_done;

  sru_dpll dut (.*, .pull_in(pull_in_port), .phase_moved(phase_moved_port));

  assign pull_in     = pull_in_port ^ INVERT;
  assign phase_moved = phase_moved_port ^ INVERT;

  always #3.75 clk = ~clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int frame = 0;
  int cycle = 0;
  bit failed [string];

  // The first 20 failures are printed, and the first of every other check.
  task automatic check(string what, longint got, longint expected);
    if (got != expected) begin
      errors++;
      if (errors <= 20 || !failed.exists(what))
        $display("FAIL frame %0d: %s is %0d, expected %0d", frame, what, got, expected);
      failed[what] = 1'b1;
    end
  endtask

  function automatic longint signed_field(longint value, int bits);
    return (value >= (longint'(1) << (bits - 1))) ? value - (longint'(1) << bits) : value;
  endfunction

  // Frame events, sampled on the falling edge
  int  decision_seen;
  int  occupancy_seen;
  int  moved_cycles;
  int  done_cycle;
  int  latency;
  int  latency_max = 0;
  int  decision_cycle_abs = -1;
  int  cycle_abs = 0;
  logic done_last = 1'b1;
  logic [31:0] s0_seen;
  logic [31:0] s1_seen;
  int  pos_cycle;

  always @(negedge clk) begin
    cycle_abs++;
    if (occ_valid) begin
      occupancy_seen = int'(signed_field(occupancy, 16));
      if (cycle != 1)
        check("occ_valid cycle", cycle, 1);
    end
    if (slip_fwd || slip_back || recentre) begin
      decision_seen = recentre ? 1 : slip_fwd ? 2 : 3;
      if (cycle != 2)
        check("decision cycle", cycle, 2);
    end
    if (pos_valid) begin
      s0_seen = pos_s0;
      s1_seen = pos_s1;
      pos_cycle = cycle;
      if (decision_cycle_abs >= 0) begin
        latency = cycle_abs - decision_cycle_abs;
        if (latency > latency_max)
          latency_max = latency;
        decision_cycle_abs = -1;
      end
    end
    if (phase_moved)
      moved_cycles++;
    if (dec_valid)
      decision_cycle_abs = cycle_abs;
    if (dpll_done && !done_last)
      done_cycle = cycle;
    if (cycle == 0 && dpll_done !== 1'b1)
      check("dpll_done at the tick", dpll_done, 1);
    done_last = dpll_done;
  end

  // --------------------------------------------------------------------------
  // Frame driver
  // --------------------------------------------------------------------------
  // One frame from its tick: the pair for the next frame is latched at cycle
  // PAIR, force pulses follow it, and the decision comes at cycle DECISION.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic run_frame(input logic [7:0] index, input logic [10:0] fraction,
                           input logic centre, input logic starved,
                           input logic signed [17:0] y_in, input logic signed [7:0] d_in,
                           input logic [15:0] mse_in,
                           input logic has_next, input logic signed [15:0] z0_next,
                           input logic signed [15:0] z1_next,
                           input logic fwd_next, input logic back_next);
    decision_seen = 0;
    moved_cycles = 0;
    occupancy_seen = 32'h7FFF_FFFF;
    done_cycle = -1;
    pos_cycle = -1;
    wr_index = index;
    wr_frac = fraction;
    recentre_req = centre;
    sample_missing = starved;
    frame_start = 1'b1;
    cycle = 0;
    for (int c = 0; c < FRAME; c++) begin
      if (c == 1)
        frame_start = 1'b0;
      if (c == 4)
        recentre_req = 1'b0;
      dec_valid = (c == DECISION);
      if (c == DECISION) begin
        y = y_in;
        d_ext = d_in;
        mse = mse_in;
      end
      z_valid = has_next && (c == PAIR);
      if (c == PAIR) begin
        z0 = z0_next;
        z1 = z1_next;
      end
      force_fwd = has_next && fwd_next && (c == PAIR + 2);
      force_back = has_next && back_next && (c == PAIR + 2);
      @(posedge clk);
      #1;
      cycle++;
    end
    dec_valid = 1'b0;
    z_valid = 1'b0;
    force_fwd = 1'b0;
    force_back = 1'b0;
  endtask

  task automatic line_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
  endtask

  // Latches a pair outside the frame loop, before the first tick
  task automatic latch_pair(input logic signed [15:0] z0_in, input logic signed [15:0] z1_in,
                            input logic fwd, input logic back);
    z0 = z0_in;
    z1 = z1_in;
    z_valid = 1'b1;
    @(posedge clk);
    #1;
    z_valid = 1'b0;
    force_fwd = fwd;
    force_back = back;
    @(posedge clk);
    #1;
    force_fwd = 1'b0;
    force_back = 1'b0;
    repeat (4) @(posedge clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Model vectors
  // --------------------------------------------------------------------------
  // Each row of the case file gives one frame's inputs and the model's
  // occupancy, decision, positions, frequency, lock, tracking, restart,
  // pull-in and phase move (model/gen_cases.py).
  logic [31:0] vectors [ROWS * FIELDS];

  function automatic longint field_of(int row, int index);
    return longint'(vectors[row * FIELDS + index]);
  endfunction

  task automatic run_vectors();
    logic [5:0] request;
    logic [5:0] request_next;
    longint     expected_position;
    int         event_row;
    $readmemh("tests/cases/dpll.hex", vectors);
    kp = 4'd2;
    ki = 4'd10;
    lock_thr = 16'h0400;
    line_reset();
    latch_pair(16'(field_of(0, 5)), 16'(field_of(0, 6)),
               field_of(0, 2) >> 1 & 1, field_of(0, 2) >> 2 & 1);
    for (int row = 0; row < ROWS; row++) begin
      frame = row;
      event_row = (row + LEAD < ROWS) ? row + LEAD : row;
      request = 6'(field_of(row, 2));
      train = request[5];
      if (request[4]) begin
        // The model resets before the tick; the pair of the row follows it.
        line_reset();
        latch_pair(16'(field_of(row, 5)), 16'(field_of(row, 6)), 1'b0, 1'b0);
      end
      request_next = (row + 1 < ROWS) ? 6'(field_of(row + 1, 2)) : 6'd0;
      run_frame(8'(field_of(row, 0)), 11'(field_of(row, 1)), request[0], request[3],
                18'(field_of(row, 3)), 8'(field_of(row, 4)), 16'(field_of(row, 7)),
                (row + 1 < ROWS) && !request_next[4],
                16'(field_of(row + 1 < ROWS ? row + 1 : row, 5)),
                16'(field_of(row + 1 < ROWS ? row + 1 : row, 6)),
                request_next[1], request_next[2]);
      check("occupancy", occupancy_seen, signed_field(field_of(row, 8), 16));
      check("decision", decision_seen, field_of(row, 9));
      check("pos_valid cycle", pos_cycle, 6);
      check("pos_s0", s0_seen, field_of(row, 10));
      check("pos_s1", s1_seen, field_of(row, 11));
      check("update cycles", done_cycle - DECISION, 17);
      expected_position = field_of(row, 12);
      check("next position", pos_s0, expected_position);
      check("freq", freq, field_of(row, 13));
      check("lock", lock, field_of(row, 14));
      check("tracking", dut.tracking, field_of(row, 15));
      check("restart", restart, field_of(row, 16));
      check("pull_in", pull_in, field_of(event_row, 17));
      check("phase_moved cycles", moved_cycles, field_of(event_row, 18));
    end
    train = 1'b0;
    $display("vectors: %0d frames, decision to position at most %0d cycles", ROWS, latency_max);
    check("decision to next position within the loop budget", latency_max <= 344, 1);
  endtask

  // --------------------------------------------------------------------------
  // Integrator: held, loaded at lock, pulled in, then tracking
  // --------------------------------------------------------------------------
  // The write index follows the position, so the occupancy stays at 8.0 and
  // no slip interferes. Decisions in the pattern ++-- with a tail of b on the
  // last decision give a Mueller and Muller error of 225 (b + b') in every
  // frame, where b' is the tail of the frame before.
  logic signed [7:0]  pattern [4] = '{8'sd15, 8'sd15, -8'sd15, -8'sd15};

  task automatic tracking_frame(input int k, input int tail, input logic [15:0] mse_in,
                                input logic signed [15:0] z0_in, input logic signed [15:0] z1_in);
    logic signed [7:0]  d_now;
    logic signed [7:0]  d_before;
    logic signed [17:0] y_now;
    d_now = pattern[k % 4];
    d_before = pattern[(k + 3) % 4];
    y_now = 18'(1024 * d_now + tail * d_before);
    run_frame(pos_s0[31:24] + 8'd8, {3'd0, pos_s0[23:16]}, 1'b0, 1'b0, y_now, d_now, mse_in,
              1'b1, z0_in, z1_in, 1'b0, 1'b0);
  endtask

  function automatic longint clamp(longint value, longint limit);
    return (value > limit) ? limit : (value < -limit) ? -limit : value;
  endfunction

  // One frame in lock with ki = 0 and kp = 2: the integrator steps by 16 e
  // within its limit and the proportional term is 4 e within its own.
  task automatic lock_frame(input int k, input int tail, inout int tail_last,
                            inout longint integral, input longint limit,
                            input longint step_limit, input string what);
    longint position_before;
    longint step;
    longint error;
    position_before = pos_s0;
    tracking_frame(k, tail, 16'd0, 16'sd0, 16'sd0);
    step = (longint'(pos_s0) - position_before) & 64'hFFFF_FFFF;
    error = 225 * (tail + tail_last);
    tail_last = tail;
    integral = clamp(integral + clamp(16 * error, step_limit), BOUND);
    check(what, step, longint'(A0) + integral + clamp(4 * error, limit));
  endtask

  task automatic run_integrator();
    longint position_before;
    longint step;
    longint integral;
    longint sum;
    int     tail_last;
    kp = 4'd2;
    ki = 4'd0;
    lock_thr = 16'h1000;
    frame = 5000;
    line_reset();
    latch_pair(16'sd30000, -16'sd20000, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd30000, 16'sd20000,
              1'b0, 1'b0);

    // Out of lock Gardner's error is large, the proportional term sits at
    // T/256 and the integrator holds.
    for (int k = 0; k < 20; k++) begin
      frame = 5001 + k;
      position_before = pos_s0;
      tracking_frame(k, 0, 16'hFFFF, 16'sd30000, (k % 2) ? 16'sd20000 : -16'sd20000);
      step = (longint'(pos_s0) - position_before) & 64'hFFFF_FFFF;
      check("integrator out of lock", freq, 0);
      check("step out of lock within T/256", (step - A0 <= ACQUIRE) && (A0 - step <= ACQUIRE), 1);
      check("no pull-in out of lock", pull_in, 0);
    end

    // Quiet pairs let the average decay. Then 128 frames below LOCK_THR,
    // with a small steady Gardner error, gain lock. The proportional terms
    // of the first 127, read from the steps, load the integrator in the
    // 128th.
    for (int k = 0; k < 60; k++) begin
      frame = 5030 + k;
      tracking_frame(k, 0, 16'hFFFF, 16'sd0, 16'sd0);
      check("no pull-in out of lock", pull_in, 0);
    end
    sum = 0;
    for (int k = 0; k < 128; k++) begin
      frame = 5100 + k;
      position_before = pos_s0;
      tracking_frame(k, 0, 16'd0, (k % 2) ? -16'sd100 : 16'sd100, (k % 2) ? 16'sd1024 : -16'sd1024);
      step = (longint'(pos_s0) - position_before) & 64'hFFFF_FFFF;
      if (k < 127)
        sum += step - A0;
      check("pull-in from the frame that gains lock", pull_in, k >= GAIN - LEAD);
    end
    check("lock after 128 frames", lock, 1);
`ifdef NO_TRANSFER
    integral = 0;
`else
    integral = clamp(sum >>> 7, BOUND);
`endif
    check("integrator loaded at lock", step, longint'(A0) + integral);
    check("integrator loaded inside its bound", integral != BOUND && integral != -BOUND, 1);
    check("integrator loaded with a non-zero mean", integral != 0, 1);

    // Pulling in, each integrator step is held to A0 >> 14 and the sum to
    // the bound, and the proportional term keeps T/256.
    tail_last = 0;
    for (int k = 0; k < 12; k++) begin
      frame = 5300 + k;
      lock_frame(k, 100, tail_last, integral, ACQUIRE, PULL, "advance pulling in");
      check("pull-in until the loop tracks", pull_in, 1);
    end
    check("DPLL_FREQ at the upper bound", signed_field(freq, 16), BOUND >>> 8);
    check("still pulling in", dut.tracking, 0);

    // The first window's mean is far outside the tracking limit, and a
    // quiet second window ends the pull-in.
    for (int k = 12; k < 256; k++) begin
      frame = 5300 + k;
      lock_frame(k, 0, tail_last, integral, ACQUIRE, PULL, "advance pulling in, quiet");
      if (k == 127)
        check("pulling in after a window with a large mean", dut.tracking, 0);
      check("pull-in until the loop tracks", pull_in, k < 255 - LEAD);
    end
    check("tracking after a quiet window", dut.tracking, 1);

    // Tracking holds each integrator step and the proportional term to the
    // tracking limit.
    for (int k = 256; k < 336; k++) begin
      frame = 5300 + k;
      lock_frame(k, -100, tail_last, integral, TRACK, TRACK, "advance tracking");
      check("no pull-in while tracking", pull_in, 0);
    end
    check("DPLL_FREQ at the lower bound", signed_field(freq, 16), (-BOUND) >>> 8);
  endtask

  // --------------------------------------------------------------------------
  // Pull-in phase
  // --------------------------------------------------------------------------
  // A steady Mueller and Muller error keeps every pull-in window's mean far
  // outside the tracking limit, so only a loss of lock or the frame count
  // ends the pull-in.
  task automatic gain_lock(input string what);
    for (int k = 0; k < 128; k++) begin
      frame++;
      tracking_frame(k, 0, 16'd0, 16'sd0, 16'sd0);
      check("lock in the 128th frame below LOCK_THR", lock, k >= GAIN - LEAD);
      check(what, pull_in, k >= GAIN - LEAD);
    end
  endtask

  task automatic run_pull_in();
    frame = 9000;
    kp = 4'd2;
    ki = 4'd10;
    lock_thr = 16'h0400;
    line_reset();
    latch_pair(16'sd0, 16'sd0, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd0, 16'sd0,
              1'b0, 1'b0);
    gain_lock("pull-in from the frame that gains lock");

    for (int k = 0; k < 200; k++) begin
      frame++;
      tracking_frame(k, 100, 16'd0, 16'sd0, 16'sd0);
      check("pull-in before the loss of lock", pull_in, 1);
    end

    // Loss of lock
    for (int k = 0; k < 128; k++) begin
      frame++;
      tracking_frame(k, 100, 16'hFFFF, 16'sd0, 16'sd0);
      check("lock until the 128th frame above LOCK_THR", lock, k < GAIN - LEAD);
      check("pull-in until the loss of lock", pull_in, k < GAIN - LEAD);
    end
    for (int k = 0; k < 20; k++) begin
      frame++;
      tracking_frame(k, 100, 16'hFFFF, 16'sd0, 16'sd0);
      check("no pull-in after a loss of lock", pull_in, 0);
    end

    // The second gain starts a full count of its own.
    gain_lock("pull-in from a new gain of lock");
    for (int k = 0; k < PULL_LAST + 16; k++) begin
      frame++;
      tracking_frame(k, 100, 16'd0, 16'sd0, 16'sd0);
      check("pull-in for 512 frames from the gain", pull_in, k < PULL_LAST - LEAD);
    end
  endtask

  // --------------------------------------------------------------------------
  // Phase move against the transmit frame
  // --------------------------------------------------------------------------
  // The write index follows the position, so the bench sets the occupancy of
  // each frame exactly. A window spreads its offset from 8.0 samples evenly
  // over its 128 frames, and its sum lies that offset from a quiet window's.
  // Only the frame and the width of each pulse are checked, because the
  // specification gives no cycle for it.
  task automatic move_frame(input int k, input int offset, input logic centre,
                            input logic [15:0] mse_in);
    longint writer;
    logic signed [7:0] d_now;
    d_now = pattern[k % 4];
    writer = (longint'(pos_s0) >> 16) + NOMINAL + offset;
    run_frame(8'(writer >> 8), 11'(writer & 255), centre, 1'b0, 18'(1024 * d_now), d_now,
              mse_in, 1'b1, 16'sd0, 16'sd0, 1'b0, 1'b0);
    check("occupancy set by the bench", occupancy_seen, NOMINAL + offset + OCC_SHIFT);
  endtask

  task automatic move_window(input int total, input logic in_retrain, input logic moved,
                             input string what, input logic [15:0] mse_in = 16'd0);
    int offset;
    retrain = in_retrain;
    for (int k = 0; k < WINDOW; k++) begin
      frame++;
      offset = (total * (k + 1)) / WINDOW - (total * k) / WINDOW;
      move_frame(k, offset, 1'b0, mse_in);
      check(what, moved_cycles, (k == WINDOW - 1 - LEAD) ? moved : 1'b0);
    end
    retrain = 1'b0;
  endtask

  // Lock is gained in the last of these frames.
  task automatic move_lock(input int frames);
    for (int k = 0; k < frames; k++) begin
      frame++;
      move_frame(k, 0, 1'b0, 16'd0);
      check("lock for the phase move windows", lock, k >= frames - 1 - LEAD);
      check("no phase move out of lock", moved_cycles, 0);
    end
  endtask

  // A window broken off in its 51st frame by a slip or a re-centring
  task automatic broken_window(input int offset, input logic centre, input string what);
    for (int k = 0; k <= 50; k++) begin
      frame++;
      move_frame(k, (k == 50) ? offset : 0, centre && k == 50, 16'd0);
      check(what, moved_cycles, 0);
    end
  endtask

  task automatic run_phase_move();
    frame = 10000;
    kp = 4'd2;
    ki = 4'd10;
    lock_thr = 16'h0400;
    line_reset();
    latch_pair(16'sd0, 16'sd0, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd0, 16'sd0,
              1'b0, 1'b0);
    move_lock(128);

    // Limit, both ways
    move_window(0, 1'b0, 1'b0, "first window sets the reference");
    move_window(384, 1'b0, 384 > MOVE_LIMIT, "no phase move at 384");
    move_window(385, 1'b0, 1'b1, "phase move at 385");
    move_window(1, 1'b0, 384 > MOVE_LIMIT, "no phase move at 384 from the new reference");
    move_window(0, 1'b0, 1'b1, "phase move at -385");

    // Retrain
    move_window(1000, 1'b1, KEEP, "no phase move in a retrain");
    move_window(1000, 1'b0, 1'b0, "retrain window is the reference");

    // Forward slip
    broken_window(700, 1'b0, "no phase move in a window with a slip");
    move_window(0, 1'b0, KEEP, "no phase move in the first window after a slip");
    move_window(385, 1'b0, 1'b1, "phase move from the reference after a slip");

    // Re-centring, which also clears lock. Its frame's MSE already counts
    // towards the new lock, so lock returns after 127 more frames.
    broken_window(0, 1'b1, "no phase move in a window with a re-centring");
    move_lock(127);
    move_window(1000, 1'b0, KEEP, "no phase move in the first window after a re-centring");
    move_window(1385, 1'b0, 1'b1, "phase move from the reference after a re-centring");

    // Loss of lock. The 128 frames above LOCK_THR all start in lock, so they
    // close a window of their own, which is held at the reference.
    move_window(1385, 1'b0, 1'b0, "no phase move in the frames that lose lock", 16'hFFFF);
    move_lock(128);
    move_window(0, 1'b0, KEEP, "no phase move in the first window after a loss of lock");
    move_window(385, 1'b0, 1'b1, "phase move from the reference after a loss of lock");
  endtask

  // --------------------------------------------------------------------------
  // Late samples
  // --------------------------------------------------------------------------
  // A tick that falls 152 to 255 cycles after the last sample sees W short by
  // the samples still to come and the fraction running on past one sample,
  // so the occupancy stays near 8.0 and no slip is made.
  task automatic run_late_samples();
    longint writer;
    int     late [6] = '{44, 100, 152, 200, 240, 254};
    int     fraction;
    frame = 6000;
    kp = 4'd2;
    ki = 4'd10;
    line_reset();
    latch_pair(16'sd0, 16'sd0, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd0, 16'sd0,
              1'b0, 1'b0);
    for (int k = 0; k < 6; k++) begin
      frame = 6001 + k;
      fraction = (late[k] * 189) >> 5;
`ifdef CLIP_FRACTION
      fraction = (fraction > 255) ? 255 : fraction;
`endif
      writer = (longint'(pos_s0) >> 16) + 2048 - ((late[k] * 189) >> 5);
      run_frame(8'(writer >> 8), 11'(fraction), 1'b0, 1'b0, 18'sd0, 8'sd1, 16'hFFFF,
                1'b1, 16'sd0, 16'sd0, 1'b0, 1'b0);
      check($sformatf("slip or re-centre %0d cycles after the last sample", late[k]),
            decision_seen, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Hop windows
  // --------------------------------------------------------------------------
  // Out of lock every window is kept. With abs(z1) below abs(z0) in every
  // pair each window sums negative, so frames 32, 64 and 96 after the
  // re-centring hop half a symbol and the others move P by A0 alone.
  task automatic run_hop_windows();
    longint position_before;
    longint step;
    longint expected;
    bit     hop;
    frame = 7000;
    kp = 4'd2;
    ki = 4'd10;
    lock_thr = 16'h0400;
    line_reset();
    latch_pair(16'sd2000, 16'sd1000, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd2000, 16'sd1000,
              1'b0, 1'b0);
    for (int k = 1; k <= 100; k++) begin
      frame = 7000 + k;
      position_before = pos_s0;
      tracking_frame(k, 0, 16'hFFFF, 16'sd2000, 16'sd1000);
      step = (longint'(pos_s0) - position_before) & 64'hFFFF_FFFF;
      hop = (k % 32 == 0);
      expected = longint'(A0) + (hop ? longint'(A0 >> 1) : 0);
      check(hop ? "half-symbol hop at the close of a window" : "no hop inside a window",
            (step - expected <= ACQUIRE) && (expected - step <= ACQUIRE), 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Acquisition restart
  // --------------------------------------------------------------------------
  // With the MSE above LOCK_THR every frame counts, and restart rises in the
  // 2048th frame after the re-centring and in that frame alone. Each later
  // count meets one clearing event in its tenth frame (a re-centring, TRAIN,
  // one frame below LOCK_THR), so restart follows 2048 frames after the
  // event and not 10 frames earlier.
  task automatic restart_frame(input logic centre, input logic [15:0] mse_in);
    run_frame(pos_s0[31:24] + 8'd8, {3'd0, pos_s0[23:16]}, centre, 1'b0, 18'sd0, 8'sd1, mse_in,
              1'b1, 16'sd0, 16'sd0, 1'b0, 1'b0);
  endtask

  task automatic restart_count(input int first, input string what);
    for (int k = first; k <= RESTART; k++) begin
      frame++;
      restart_frame(1'b0, 16'hFFFF);
      check(what, restart, k == RESTART);
    end
  endtask

  task automatic run_restart();
    frame = 8000;
    kp = 4'd2;
    ki = 4'd10;
    lock_thr = 16'h0400;
    line_reset();
    latch_pair(16'sd0, 16'sd0, 1'b0, 1'b0);
    run_frame(8'd108, 11'd0, 1'b1, 1'b0, 18'sd0, 8'sd1, 16'hFFFF, 1'b1, 16'sd0, 16'sd0,
              1'b0, 1'b0);
    check("restart in the re-centring frame", restart, 0);
    restart_count(2, "restart after 2048 frames without a lock count");
    restart_count(1, "restart count runs again");

    for (int k = 1; k < 10; k++) begin
      frame++;
      restart_frame(1'b0, 16'hFFFF);
    end
    frame++;
    restart_frame(1'b1, 16'hFFFF);
    check("re-centre in a restart count", decision_seen, 1);
    restart_count(2, "restart count cleared by a re-centring");

    for (int k = 1; k < 10; k++) begin
      frame++;
      restart_frame(1'b0, 16'hFFFF);
    end
    frame++;
    train = 1'b1;
    restart_frame(1'b0, 16'hFFFF);
    train = 1'b0;
    restart_count(1, "restart count cleared by TRAIN");

    for (int k = 1; k < 10; k++) begin
      frame++;
      restart_frame(1'b0, 16'hFFFF);
    end
    frame++;
    restart_frame(1'b0, 16'h0000);
    restart_count(1, "restart count cleared by a running lock count");
    check("no lock in the restart frames", lock, 0);

    // A line in lock with its MSE below LOCK_THR has a lock count of zero
    // too, and must never restart.
    for (int k = 1; k <= 128 + RESTART + 16; k++) begin
      frame++;
      restart_frame(1'b0, 16'h0000);
      check("no restart below LOCK_THR", restart, 0);
    end
    check("lock held through a restart count's length", lock, 1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence and watchdog
  // --------------------------------------------------------------------------
  initial begin
    repeat (2) @(posedge clk);
    run_vectors();
    run_integrator();
    run_pull_in();
    run_phase_move();
    run_late_samples();
    run_hop_windows();
    run_restart();
    if (errors == 0)
      $display("PASS sru_dpll_tb");
    else
      $display("FAIL sru_dpll_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(4.0e7);
    $display("FAIL sru_dpll_tb: watchdog");
    $finish;
  end

endmodule
