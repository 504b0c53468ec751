// ============================================================================
// sru_dpll.sv         Timing recovery loop, NCO and ring occupancy
// ============================================================================

module sru_dpll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic [7:0]         wr_index,
  input  logic [10:0]        wr_frac,
  input  logic               recentre_req,
  input  logic               sample_missing,
  input  logic               force_fwd,
  input  logic               force_back,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [15:0]        lock_thr,
  input  logic               train,
  input  logic               retrain,
  input  logic               dec_valid,
  input  logic signed [17:0] y,
  input  logic signed [7:0]  d_ext,
  input  logic [15:0]        mse,
  input  logic signed [15:0] z0,
  input  logic signed [15:0] z1,
  input  logic               z_valid,
  output logic               pos_valid,
  output logic [31:0]        pos_s0,
  output logic [31:0]        pos_s1,
  output logic               slip_fwd,
  output logic               slip_back,
  output logic               recentre,
  output logic [15:0]        occupancy,
  output logic               occ_valid,
  output logic               lock,
  output logic               restart,
  output logic               pull_in,
  output logic               phase_moved,
  output logic [15:0]        freq,
  output logic               dpll_done
);

  localparam logic [31:0]        A0             = sru_pkg::A0;
  localparam logic [7:0]         NOMINAL        = 8'(sru_pkg::RING_NOMINAL);

  // Occupancy window and slip thresholds, Q8.8 samples
  localparam logic signed [15:0] OCC_MIN        = 16'sd896;
  localparam logic signed [15:0] OCC_NOMINAL    = 16'sd2048;
  localparam logic signed [15:0] OCC_SLIP_BACK  = 16'sd1408;
  localparam logic signed [15:0] OCC_SLIP_FWD   = 16'sd2688;
  localparam logic signed [15:0] OCC_MAX        = 16'sd3456;

  // A forced slip must land within 4.0 to 13.0 samples, half a sample inside
  // the re-centre limits, so that the occupancy's movement over the next frame
  // never turns it into a re-centring.
  localparam logic signed [15:0] FORCE_FWD_MIN  = 16'sd2041;
  localparam logic signed [15:0] FORCE_BACK_MAX = 16'sd2311;

  // Phase step limits, T/256 until tracking and T/262144 after
  localparam logic signed [18:0] LIMIT_ACQUIRE  = 19'(A0 >> 8);
  localparam logic signed [18:0] LIMIT_TRACK    = 19'(A0 >> 18);

  // Integrator step limit while pulling in
  localparam logic signed [12:0] LIMIT_PULL     = 13'(A0 >> 14);

  // Pull-in window mean within the tracking limit, as a bound on its sum
  localparam logic signed [25:0] SETTLE_LOW     = -26'sd32512;
  localparam logic signed [25:0] SETTLE_HIGH    = 26'sd32639;

  // Integrator bound, 122 ppm of A0, and twice it for the step at lock
  localparam logic signed [14:0] INTEGRAL_MAX   = 15'(A0 >> 13);
  localparam logic signed [15:0] TRANSFER_MAX   = 16'(A0 >> 12);

  // Half a symbol, for the hop to the other T/2 phase
  localparam logic [31:0]        HALF_SYMBOL    = A0 >> 1;
  localparam logic [5:0]         HOP_PAIRS      = 6'd32;

  // Phase move against the transmit frame that restarts the echo retrain,
  // 3/256 of a sample in the mean occupancy of 128 frames, as a bound on the
  // difference of two sums
  localparam logic [19:0]        MOVE_LIMIT     = 20'd384;

  localparam logic [6:0]         LOCK_LAST      = 7'd127;
  localparam logic [10:0]        RESTART_LAST   = 11'd2047;

  // Update steps after a decision
  localparam logic [4:0]         IDLE           = 5'd0;
  localparam logic [4:0]         FIRST_BIT      = 5'd1;
  localparam logic [4:0]         LAST_BIT       = 5'd8;
  localparam logic [4:0]         DIFFERENCE     = 5'd9;
  localparam logic [4:0]         AVERAGE        = 5'd10;
  localparam logic [4:0]         CLAMP          = 5'd11;
  localparam logic [4:0]         INTEGRATE      = 5'd12;
  localparam logic [4:0]         ADVANCE        = 5'd13;
  localparam logic [4:0]         STRIDE         = 5'd14;
  localparam logic [4:0]         MOVE           = 5'd15;
  localparam logic [4:0]         CARRY          = 5'd16;

  logic [31:0]        position;
  logic [31:0]        advance;
  logic [31:0]        stride;
  logic signed [13:0] integral;
  logic signed [16:0] integral_sum;

  logic [7:0]         centre_index;
  logic               first_centre;
  logic signed [23:0] centre_scaled;
  logic signed [6:0]  centre_symbols;
  logic               decided;
  logic               starved;
  logic               fwd_frame;
  logic               back_frame;
  logic               fwd_held;
  logic               back_held;
  logic               centre_wanted;
  logic               fwd_forced;
  logic               back_forced;
  logic               fwd_wanted;
  logic               back_wanted;

  logic [31:0]        low_multiple;
  logic [31:0]        high_multiple;
  logic [31:0]        origin;
  logic [31:0]        slip_offset;
  logic               hop_up;
  logic               hop_down;
  logic [31:0]        centre_offset;
  logic               centring;
  logic               centring_high;
  logic [31:0]        sum_base;
  logic [31:0]        sum_step;
  logic [16:0]        low_sum;
  logic [15:0]        high_sum;
  logic               position_carry;
  logic [2:0]         settling;

  logic [1:0]         pair_step;
  logic signed [16:0] pair_sum;
  logic signed [16:0] predicted;
  logic signed [17:0] middle_full;
  logic signed [15:0] middle;
  logic signed [17:0] level_gap;
  logic [5:0]         hop_count;
  logic signed [22:0] balance;
  logic signed [22:0] balance_next;
  logic               hop_due;

  logic signed [17:0] y_now;
  logic signed [17:0] y_last;
  logic signed [7:0]  d_now;
  logic signed [7:0]  d_last;
  logic [4:0]         update;
  logic               first_step;
  logic               later_step;
  logic [2:0]         bit_index;
  logic signed [17:0] gained;
  logic signed [17:0] taken;
  logic signed [15:0] z1_last;
  logic signed [16:0] swing;
  logic [2:0]         next_bit;
  logic               pick_now;
  logic               pick_last;
  logic [2:0]         booth;
  logic signed [18:0] multiple;
  logic signed [18:0] plus;
  logic signed [18:0] minus;
  logic signed [31:0] error_sum;
  logic signed [25:0] error;
  logic               frame_lock;
  logic signed [25:0] average;
  logic signed [25:0] average_step;
  logic signed [29:0] error_kp;
  logic signed [29:0] error_ki;
  logic signed [18:0] step_limit;
  logic signed [18:0] proportional;
  logic signed [15:0] integral_step;
  logic signed [12:0] integral_limit;

  logic [6:0]         lock_count;
  logic               lock_counts;
  logic               gaining;
  logic               tracking;
  logic [6:0]         settle_count;
  logic signed [25:0] pull_sum;
  logic signed [18:0] pull_mean;
  logic signed [15:0] transfer;
  logic               discard;
  logic [10:0]        restart_count;
  logic [9:0]         pull_frames;
  logic               move_frame;
  logic [19:0]        move_sum;
  logic [19:0]        move_next;
  logic [19:0]        move_ref;
  logic [19:0]        move_gap;
  logic [6:0]         move_count;
  logic               move_ref_valid;

  // The NCO position itself is pos_s0, valid with pos_valid.
  assign pos_s0 = position;
  assign freq   = 16'(integral >>> 8);

  // --------------------------------------------------------------------------
  // Occupancy at the tick
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy    <= '0;
      centre_index <= '0;
      starved      <= 1'b0;
      occ_valid    <= 1'b0;
    end else begin
      occ_valid <= frame_start;
      if (frame_start) begin
        occupancy    <= {wr_index, 8'd0} + 16'(wr_frac) - position[31:16];
        centre_index <= wr_index - NOMINAL;
        starved      <= sample_missing;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slip and re-centre decision
  // --------------------------------------------------------------------------
  // A force request waits for the decision cycle of the next tick. Both
  // requests together cancel, and the occupancy then decides as usual. The
  // occupancy also decides when the forced slip would leave the window,
  // because the re-centre that follows would move the position back
  // without moving the echo taps.
  // Slips stop while the ring is starved of samples, because the occupancy
  // then falls every frame until the re-centre on their return. A force
  // request taken at such a tick is dropped.
  assign centre_wanted = recentre_req
                      || $signed(occupancy) < OCC_MIN
                      || $signed(occupancy) > OCC_MAX;

  assign fwd_forced  = fwd_held && !back_held && $signed(occupancy) >= FORCE_FWD_MIN;
  assign back_forced = back_held && !fwd_held && $signed(occupancy) <= FORCE_BACK_MAX;

  always_comb begin
    if (fwd_forced || back_forced) begin
      fwd_wanted  = fwd_forced;
      back_wanted = back_forced;
    end else begin
      fwd_wanted  = $signed(occupancy) > OCC_SLIP_FWD;
      back_wanted = $signed(occupancy) < OCC_SLIP_BACK;
    end
  end

  // Whole symbols that bring the occupancy nearest to nominal
  assign centre_scaled = (24'($signed(occupancy)) - 24'sd2048) * 24'sd129 + 24'sd65536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_held       <= 1'b0;
      back_held      <= 1'b0;
      decided        <= 1'b0;
      recentre       <= 1'b0;
      centre_symbols <= '0;
      fwd_frame      <= 1'b0;
      back_frame     <= 1'b0;
    end else begin
      decided <= occ_valid;
      if (occ_valid) begin
        fwd_held  <= force_fwd;
        back_held <= force_back;
      end else begin
        fwd_held  <= fwd_held  | force_fwd;
        back_held <= back_held | force_back;
      end
      recentre <= occ_valid && centre_wanted;
      if (occ_valid) begin
        centre_symbols <= first_centre ? '0 : 7'(centre_scaled >>> 17);
      end
      if (occ_valid) begin
        fwd_frame  <= !centre_wanted && !starved && fwd_wanted;
        back_frame <= !centre_wanted && !starved && back_wanted;
      end else if (update == MOVE) begin
        fwd_frame  <= 1'b0;
        back_frame <= 1'b0;
      end
    end
  end

  assign slip_fwd  = decided && fwd_frame;
  assign slip_back = decided && back_frame;

  // --------------------------------------------------------------------------
  // Frame positions
  // --------------------------------------------------------------------------
  // A re-centre moves the position of this frame by whole symbols, which
  // keeps the phase. Only the first one after a line reset places it
  // behind the writer, because the position then holds no phase. A slip
  // leaves this frame alone and moves the next one, because the echo taps
  // of a slip frame only shift on their way back to the SRAM.
  //
  // The symbol count is split into two small tables of multiples of A0,
  // whose sum is registered in the re-centre cycle and added to the origin
  // over the next two, a half at a time, as the update adds the stride.
  always_comb begin
    low_multiple  = '0;
    high_multiple = '0;
    for (int k = 0; k < 8; k++) begin
      if (centre_symbols[2:0] == 3'(k)) begin
        low_multiple = 32'(k) * A0;
      end
    end
    for (int k = -8; k < 8; k++) begin
      if (centre_symbols[6:3] == 4'(k)) begin
        high_multiple = 32'(8 * k) * A0;
      end
    end
  end

  assign origin = first_centre ? {centre_index, 24'd0} : position;

  always_ff @(posedge clk) begin
    if (recentre) begin
      centre_offset <= low_multiple + high_multiple;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centring      <= 1'b0;
      centring_high <= 1'b0;
      first_centre  <= 1'b1;
    end else begin
      centring      <= recentre;
      centring_high <= centring;
      if (centring_high) begin
        first_centre <= 1'b0;
      end
    end
  end

  // pos_s1 is registered once a re-centre has placed the position, so the
  // interpolator sees flops on both positions. It takes the advance of the
  // last update, which brought the position to this frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling  <= '0;
      pos_valid <= 1'b0;
    end else begin
      settling  <= {settling[1:0], decided};
      pos_valid <= settling[2];
    end
  end

  always_ff @(posedge clk) begin
    if (settling[2]) begin
      pos_s1 <= position + {1'b0, advance[31:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Pair preparation
  // --------------------------------------------------------------------------
  // Gardner's middle sample has 19/32 of its two neighbours taken off. That
  // part carries no timing and is most of the detector's pattern noise. The
  // middle sample is formed over three cycles after the pair, long before
  // the next decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_step  <= '0;
      z1_last    <= '0;
      swing      <= '0;
      pair_sum   <= '0;
      predicted  <= '0;
      middle     <= '0;
      level_gap  <= '0;
    end else begin
      pair_step <= {pair_step[0], z_valid};
      if (z_valid) begin
        z1_last    <= z1;
        swing      <= 17'(z1_last) - 17'(z1);
        pair_sum   <= 17'(z1_last) + 17'(z1);
        level_gap  <= (z1[15] ? -18'(z1) : 18'(z1)) - (z0[15] ? -18'(z0) : 18'(z0));
      end
      if (pair_step[0]) begin
        predicted <= 17'(((22'(pair_sum) <<< 4) + (22'(pair_sum) <<< 1) + 22'(pair_sum)) >>> 5);
      end
      if (pair_step[1]) begin
        if (middle_full > 18'sd32767) begin
          middle <= 16'sd32767;
        end else if (middle_full < -18'sd32768) begin
          middle <= -16'sd32768;
        end else begin
          middle <= 16'(middle_full);
        end
      end
    end
  end

  assign middle_full = 18'(z0) - 18'(predicted);

  // --------------------------------------------------------------------------
  // Half-symbol hop
  // --------------------------------------------------------------------------
  // Out of lock the DPLL sums |z1| - |z0| over windows of 32 pairs, one
  // pair a frame at the tick, and a re-centring starts a new window. A
  // negative sum means that s0 lies nearer the symbol centre than s1, so the
  // position hops by half a symbol towards the nominal occupancy. Gardner's
  // detector has no pull near half a symbol from the centre, where a
  // re-centring can leave the phase.
  assign balance_next = balance + 23'(level_gap);

  // The window and any hop due are dropped in a frame whose count runs, or
  // while TRAIN is set. A window that closes at the centre can read
  // negative, and a hop then would throw a line that is about to lock.
  assign discard = update == FIRST_BIT && (train || (!lock && lock_count != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= HOP_PAIRS;
      balance   <= '0;
      hop_due   <= 1'b0;
    end else if (occ_valid && centre_wanted) begin
      hop_count <= HOP_PAIRS;
      balance   <= '0;
      hop_due   <= 1'b0;
    end else if (occ_valid && lock) begin
      hop_count <= HOP_PAIRS;
      balance   <= '0;
    end else if (occ_valid && (hop_count == 6'd1)) begin
      hop_count <= HOP_PAIRS;
      balance   <= '0;
      hop_due   <= balance_next[22];
    end else if (occ_valid) begin
      hop_count <= hop_count - 6'd1;
      balance   <= balance_next;
    end else if (discard) begin
      hop_count <= HOP_PAIRS;
      balance   <= '0;
      hop_due   <= 1'b0;
    end else if (update == MOVE && !fwd_frame && !back_frame) begin
      hop_due <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Timing error detectors
  // --------------------------------------------------------------------------
  // In lock the Mueller and Muller products are formed serially over the
  // decision bits, most significant first. The sign bit weighs -128, so its
  // terms swap sides. Out of lock the same steps form Gardner's product over
  // radix-4 Booth digits of the middle sample. The lock state after the
  // frame's count chooses the detector, as it chooses the limit. The first
  // and later steps are flagged by flops, to keep the step decode out of the
  // accumulator's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_now      <= '0;
      y_last     <= '0;
      d_now      <= '0;
      d_last     <= '0;
      update     <= IDLE;
      first_step <= 1'b0;
      later_step <= 1'b0;
    end else begin
      first_step <= dec_valid;
      later_step <= !dec_valid && update >= FIRST_BIT && update < LAST_BIT;
      if (dec_valid) begin
        y_now  <= y;
        y_last <= y_now;
        d_now  <= d_ext;
        d_last <= d_now;
        update <= FIRST_BIT;
      end else if (update == CARRY) begin
        update <= IDLE;
      end else if (update != IDLE) begin
        update <= update + 5'd1;
      end
    end
  end

  assign bit_index = 3'(LAST_BIT - update);
  assign next_bit  = bit_index - 3'd1;

  // Both detectors take the bits of each step a cycle ahead.
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      pick_now  <= d_now[7];
      pick_last <= d_ext[7];
      booth     <= middle[15:13];
    end else if (update >= FIRST_BIT && update < LAST_BIT) begin
      pick_now  <= d_last[next_bit];
      pick_last <= d_now[next_bit];
      booth     <= 3'({middle, 1'b0} >> {next_bit, 1'b0});
    end
  end

  always_comb begin
    if (first_step) begin
      gained = pick_last ? y_last : '0;
      taken  = pick_now  ? y_now  : '0;
    end else begin
      gained = pick_now  ? y_now  : '0;
      taken  = pick_last ? y_last : '0;
    end
  end

  always_comb begin
    if (booth == 3'b011 || booth == 3'b100) begin
      multiple = 19'(swing) <<< 1;
    end else if (booth[1] != booth[0]) begin
      multiple = 19'(swing);
    end else begin
      multiple = '0;
    end
  end

  always_comb begin
    if (lock) begin
      plus  = 19'(gained);
      minus = 19'(taken);
    end else if (booth[2]) begin
      plus  = '0;
      minus = multiple;
    end else begin
      plus  = multiple;
      minus = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_step) begin
      error_sum <= 32'(plus) - 32'(minus);
    end else if (later_step) begin
      error_sum <= (lock ? error_sum <<< 1 : error_sum <<< 2) + 32'(plus) - 32'(minus);
    end
  end

  // The steps after the products take the lock state from a copy made at
  // the first step, which keeps the load on the lock flop small.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lock <= 1'b0;
    end else if (update == FIRST_BIT) begin
      frame_lock <= lock;
    end
  end

  assign error = frame_lock ? error_sum[25:0] : 26'($signed(error_sum[31:10]));

  // The checks wait for the first reset, because a random start leaves the
  // frame state random until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // The steps read the middle sample and the swing without a copy, so no
  // new pair may arrive between the decision and the last step.
  a_pair_steady: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((z_valid || pair_step != '0) && (dec_valid || (update >= FIRST_BIT && update <= LAST_BIT))));

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------
  // Both gains act on 16 e, so each spans 2^4 down to 2^-11. Out of lock
  // the proportional term is 16 times the average of Gardner's error, and
  // the integrator holds, because that error is too noisy to integrate.
  // Tracking is only ever set in lock.
  assign step_limit     = tracking ? LIMIT_TRACK : LIMIT_ACQUIRE;
  assign integral_limit = tracking ? 13'(LIMIT_TRACK) : LIMIT_PULL;
  assign error_kp       = frame_lock ? $signed({error, 4'd0}) >>> kp : $signed({average, 4'd0});
  assign error_ki       = $signed({error, 4'd0}) >>> ki;

  // Gardner's error is averaged over about four frames before the limit,
  // which would otherwise clip its noise and with it most of the pull. The
  // step takes Gardner's scaling whatever the lock state, because in lock
  // the average is cleared.
  always_ff @(posedge clk) begin
    if (update == DIFFERENCE) begin
      average_step <= (26'($signed(error_sum[31:10])) - average) >>> 2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average <= '0;
    end else if (update == AVERAGE) begin
      if (frame_lock) begin
        average <= '0;
      end else begin
        average <= average + average_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update == CLAMP) begin
      if (error_kp > 30'(step_limit)) begin
        proportional <= step_limit;
      end else if (error_kp < -30'(step_limit)) begin
        proportional <= -step_limit;
      end else begin
        proportional <= 19'(error_kp);
      end
      if (!frame_lock) begin
        integral_step <= '0;
      end else if (gaining) begin
        integral_step <= transfer;
      end else if (error_ki > 30'(integral_limit)) begin
        integral_step <= 16'(integral_limit);
      end else if (error_ki < -30'(integral_limit)) begin
        integral_step <= -16'(integral_limit);
      end else begin
        integral_step <= 16'(error_ki);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Integrator, advance and NCO
  // --------------------------------------------------------------------------
  assign integral_sum = 17'(integral) + 17'(integral_step);

  // The hop's direction is registered ahead of the stride's adder, to keep
  // the lock state and the occupancy out of its carry path.
  always_ff @(posedge clk) begin
    if (update == CLAMP) begin
      hop_up   <= hop_due && !frame_lock && $signed(occupancy) >= OCC_NOMINAL;
      hop_down <= hop_due && !frame_lock && $signed(occupancy) < OCC_NOMINAL;
    end
  end

  always_comb begin
    if (fwd_frame) begin
      slip_offset = A0;
    end else if (back_frame) begin
      slip_offset = -A0;
    end else if (hop_up) begin
      slip_offset = HALF_SYMBOL;
    end else if (hop_down) begin
      slip_offset = -HALF_SYMBOL;
    end else begin
      slip_offset = '0;
    end
  end

  // The position takes its sum a half at a time, low half first, in the
  // re-centre's two cycles or the update's last two. A 32-bit carry in one
  // cycle does not fit the period.
  assign sum_base = (centring || centring_high) ? origin : position;
  assign sum_step = (centring || centring_high) ? centre_offset : stride;
  assign low_sum  = {1'b0, sum_base[15:0]} + {1'b0, sum_step[15:0]};
  assign high_sum = sum_base[31:16] + sum_step[31:16] + 16'(position_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral       <= '0;
      advance        <= A0;
      stride         <= A0;
      position       <= '0;
      position_carry <= 1'b0;
      dpll_done      <= 1'b1;
    end else begin
      if (update == INTEGRATE) begin
        if (integral_sum > 17'(INTEGRAL_MAX)) begin
          integral <= 14'(INTEGRAL_MAX);
        end else if (integral_sum < -17'(INTEGRAL_MAX)) begin
          integral <= -14'(INTEGRAL_MAX);
        end else begin
          integral <= 14'(integral_sum);
        end
      end
      if (update == ADVANCE) begin
        advance <= A0 + 32'(integral) + 32'(proportional);
      end
      if (update == STRIDE) begin
        stride <= advance + slip_offset;
      end
      if (centring || update == MOVE) begin
        position[15:0] <= low_sum[15:0];
        position_carry <= low_sum[16];
      end
      if (centring_high || update == CARRY) begin
        position[31:16] <= high_sum;
      end
      if (frame_start) begin
        dpll_done <= 1'b0;
      end else if (update == CARRY) begin
        dpll_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lock detector
  // --------------------------------------------------------------------------
  // Out of lock the count runs while the error is below the threshold, in
  // lock while it is above. A re-centre drops lock at once.
  assign lock_counts = lock ? mse > lock_thr : mse < lock_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gaining <= 1'b0;
    end else if (dec_valid) begin
      gaining <= !lock && lock_counts && lock_count == LOCK_LAST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock       <= 1'b0;
      lock_count <= '0;
    end else if (occ_valid && centre_wanted) begin
      lock       <= 1'b0;
      lock_count <= '0;
    end else if (dec_valid) begin
      if (!lock_counts) begin
        lock_count <= '0;
      end else if (lock_count == LOCK_LAST) begin
        lock       <= !lock;
        lock_count <= '0;
      end else begin
        lock_count <= lock_count + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acquisition restart
  // --------------------------------------------------------------------------
  // The count runs in the frames that keep their hop window, and a
  // re-centring clears it. The frame that completes 2048 of them raises
  // restart, and the equalizer loads its reset taps in the next frame's
  // update. Taps adapted on the decisions of a closed eye can keep the
  // decisions random once the phase is found, and no detector moves them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
      restart       <= 1'b0;
    end else if (occ_valid && centre_wanted) begin
      restart_count <= '0;
    end else if (update == FIRST_BIT) begin
      if (train || lock || lock_count != '0) begin
        restart_count <= '0;
        restart       <= 1'b0;
      end else if (restart_count == RESTART_LAST) begin
        restart_count <= '0;
        restart       <= 1'b1;
      end else begin
        restart_count <= restart_count + 11'd1;
        restart       <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frequency transfer and pull-in
  // --------------------------------------------------------------------------
  // The step at lock is limited to twice the bound, which leaves the
  // bounded integrator as the full mean would. It is registered well ahead
  // of its use to keep the 26-bit sum out of the integrator's path.
  assign pull_mean = 19'(pull_sum >>> 7);

  always_ff @(posedge clk) begin
    if (update == DIFFERENCE) begin
      if (pull_mean > 19'(TRANSFER_MAX)) begin
        transfer <= TRANSFER_MAX;
      end else if (pull_mean < -19'(TRANSFER_MAX)) begin
        transfer <= -TRANSFER_MAX;
      end else begin
        transfer <= 16'(pull_mean);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_sum     <= '0;
      settle_count <= '0;
      tracking     <= 1'b0;
    end else if (occ_valid && centre_wanted) begin
      pull_sum     <= '0;
      settle_count <= '0;
      tracking     <= 1'b0;
    end else if (!lock) begin
      settle_count <= '0;
      tracking     <= 1'b0;
      if (update == ADVANCE) begin
        pull_sum <= (lock_count != '0) ? pull_sum + 26'(proportional) : '0;
      end
    end else if (update == ADVANCE) begin
      if (gaining) begin
        pull_sum <= '0;
      end else if (!tracking) begin
        pull_sum     <= pull_sum + 26'(proportional);
        settle_count <= settle_count + 7'd1;
      end
    end else if (update == STRIDE && !tracking && settle_count == '0 && !gaining) begin
      tracking <= pull_sum >= SETTLE_LOW && pull_sum <= SETTLE_HIGH;
      pull_sum <= '0;
    end
  end


  // The equalizer's smaller step and the retrain's held count last for at
  // most 512 frames after the gain, because a pull-in can run for thousands
  // of frames while line B's far end follows the VCXO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_frames <= '0;
    end else if (update == ADVANCE) begin
      if (!lock || gaining) begin
        pull_frames <= '0;
      end else if (!pull_frames[9]) begin
        pull_frames <= pull_frames + 10'd1;
      end
    end
  end

  assign pull_in = lock && !tracking && !pull_frames[9];

  // --------------------------------------------------------------------------
  // Phase move against the transmit frame
  // --------------------------------------------------------------------------
  // The occupancy at the tick is the sampling phase against the transmit
  // frame, so its mean over windows of 128 frames in lock shows a phase move
  // that the replica would lag behind. The reference is the last window
  // that closed during a retrain, and a window that closes outside one more
  // than MOVE_LIMIT away restarts the retrain. A slip, a re-centring and a
  // frame out of lock drop the window and the reference.
  assign move_frame = decided && lock && !fwd_frame && !back_frame && !recentre;
  assign move_next  = move_sum + 20'(occupancy);
  assign move_gap   = (move_next >= move_ref) ? move_next - move_ref : move_ref - move_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_sum       <= '0;
      move_count     <= '0;
      move_ref       <= '0;
      move_ref_valid <= 1'b0;
      phase_moved    <= 1'b0;
    end else begin
      phase_moved <= 1'b0;
      if (decided && !move_frame) begin
        move_sum       <= '0;
        move_count     <= '0;
        move_ref_valid <= 1'b0;
      end else if (move_frame && move_count == LOCK_LAST) begin
        move_sum   <= '0;
        move_count <= '0;
        if (retrain || !move_ref_valid) begin
          move_ref       <= move_next;
          move_ref_valid <= 1'b1;
        end else if (move_gap > MOVE_LIMIT) begin
          move_ref    <= move_next;
          phase_moved <= 1'b1;
        end
      end else if (move_frame) begin
        move_sum   <= move_next;
        move_count <= move_count + 7'd1;
      end
    end
  end

endmodule
