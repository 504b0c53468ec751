// ============================================================================
// sru_echo.sv         Echo canceller pass control and two engines
// ============================================================================

module sru_echo (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic signed [9:0]  x_new,
  input  logic signed [15:0] s0,
  input  logic signed [15:0] s1,
  input  logic               samp_valid,
  input  logic               slip_fwd,
  input  logic               slip_back,
  input  logic               recentre,
  input  logic signed [15:0] occupancy,
  input  logic [3:0]         mu,
  input  logic               lock,
  input  logic               train,
  input  logic [15:0]        mse,
  input  logic [15:0]        lock_thr,
  input  logic               dec_valid,
  input  logic signed [7:0]  d_ext,
  output logic               ph0_rd_en,
  output logic [7:0]         ph0_rd_addr,
  input  logic [31:0]        ph0_rd_data,
  output logic               ph0_wr_en,
  output logic [7:0]         ph0_wr_addr,
  output logic [31:0]        ph0_wr_data,
  output logic               ph1_rd_en,
  output logic [7:0]         ph1_rd_addr,
  input  logic [31:0]        ph1_rd_data,
  output logic               ph1_wr_en,
  output logic [7:0]         ph1_wr_addr,
  output logic [31:0]        ph1_wr_data,
  output logic signed [15:0] z0,
  output logic signed [15:0] z1,
  output logic               z_valid,
  output logic               echo_done,
  output logic               clearing
);

  // --------------------------------------------------------------------------
  // Pass schedule
  // --------------------------------------------------------------------------
  // Cycle 0 is the frame_start cycle. Word k is read in cycle k+1 and sits on
  // rd_data in cycle k+3. Its update meets the x of word k+4 in cycle k+7,
  // where it is written, and word 163 is written in cycle 170. A back slip
  // writes one cycle earlier, so that it takes c[k-1] from the stage that
  // holds c[k] otherwise. The next pass's error is loaded in cycle 166, in
  // the cycle of the last coefficient write.
  localparam logic [7:0]  LAST_TAP      = 8'(sru_pkg::ECHO_TAPS - 1);
  localparam logic [7:0]  LAST_WORD     = LAST_TAP + 8'd4;
  localparam logic [7:0]  FIRST_FETCH   = 8'd3;
  localparam logic [7:0]  FIRST_SUM     = 8'd4;
  localparam logic [7:0]  LAST_SUM      = FIRST_SUM + LAST_TAP;
  localparam logic [7:0]  SETUP         = 8'd5;
  localparam logic [7:0]  ERROR_CYCLE   = LAST_SUM + 8'd3;
  localparam logic [2:0]  SETTLE        = 3'd6;
  localparam logic [7:0]  FAR_TAKE_LAST = 8'd101;
  localparam int          FAR_END_SHIFT = 10;
  localparam logic [63:0] FAR_RESET_PH0 = {16'sd0, 16'sd512, 16'sd512, 16'sd0};
  localparam logic [63:0] FAR_RESET_PH1 = {16'sd0, 16'sd0, 16'sd1024, 16'sd0};
  localparam logic [7:0]  MSE_SETTLE    = 8'd128;
  localparam logic [9:0]  CLEAR_AFTER   = 10'd1023;
  localparam int          LAGS          = 5;
  localparam int          LAG_SHIFT     = 8;
  localparam logic [7:0]  LAG_FIRST     = 8'd6;
  localparam logic [7:0]  LAG_LAST      = LAG_FIRST + LAST_TAP;
  localparam logic [7:0]  TAIL_FIRST    = ERROR_CYCLE + 8'd1;
  localparam logic [7:0]  STREAM_END    = TAIL_FIRST + 8'd3;
  localparam logic [7:0]  CORR_FIRST    = SETUP + 8'd1;
  localparam logic [7:0]  CORR_LAST     = CORR_FIRST + 8'(2 * LAGS - 1);

  // Re-phase window and limits, occupancies in Q8.8 samples
  localparam logic [4:0]          REPHASE_LAST   = 5'd31;
  localparam logic signed [16:0]  REPHASE_MIN    = 17'sd64;
  localparam logic signed [16:0]  REPHASE_STEADY = 17'sd32;
  localparam logic signed [16:0]  REPHASE_MAX    = 17'sd1008;
  localparam logic signed [15:0]  OCC_SYMBOL     = 16'sd1017;

  typedef enum logic [2:0] {
    FAR_IDLE,
    FAR_ESTIMATE,
    FAR_ERROR,
    FAR_TAKE,
    FAR_UPDATE,
    FAR_STORE
  } far_state_t;

  logic               start;
  logic [7:0]         cycle;
  logic               rd_en;
  logic [7:0]         rd_addr;
  logic               wr_en;
  logic [7:0]         wr_addr;
  logic [7:0]         write_lead;
  logic               shift_forward;
  logic               shift_back;
  logic [2:0]         settle;

  logic               accumulate;
  logic               take_error;
  logic               scale_error;
  logic               update_off;
  logic               coef_zero;

  logic signed [9:0]  x_carry;
  logic signed [9:0]  x_next;
  logic [14:0]        pair_digits;
  logic [14:0]        ph0_update_digits;
  logic [14:0]        ph1_update_digits;
  logic signed [9:0]  x_line [LAGS];
  logic signed [9:0]  x_write;
  logic [7:0]         stream;
  logic               tail_feed;
  logic signed [9:0]  tail [3];
  logic signed [19:0] lag_product [LAGS];
  logic [LAGS-1:0]    lag_take;
  logic signed [26:0] lag_sum [LAGS];
  logic signed [18:0] lag [LAGS];

  logic               near_lock;
  logic [21:0]        z_level;
  logic [15:0]        z1_size;
  logic               silent;
  logic               trained;
  logic [7:0]         mse_settle;
  logic [9:0]         far_count;
  logic               wipe;
  logic               clear_due;
  logic signed [15:0] applied [2][LAGS];
  logic [3:0]         applied_step [LAGS];
  logic [3:0]         corr_index;
  logic               corr_load;
  logic               corr_phase;
  logic signed [15:0] corr_error;
  logic signed [18:0] corr_lag;
  logic [4:0]         corr_shift;
  logic               corr_valid;
  logic               product_phase;
  logic [4:0]         product_shift;
  logic               product_valid;
  logic signed [34:0] corr_product;
  logic signed [33:0] corr_term;
  logic signed [33:0] term_held;
  logic               term_phase;
  logic               term_valid;
  logic signed [33:0] correction [2];
  logic signed [15:0] ph0_error_word;
  logic signed [15:0] ph1_error_word;

  far_state_t          far_state;
  logic [4:0]         far_step;
  logic               far_phase;
  logic               far_train;
  logic               error_fresh;
  logic signed [7:0]  decisions [4];
  logic signed [15:0] far_taps [2][4];
  logic [2:0]         bit_index;
  logic               decision_bit;
  logic               far_clear;
  logic               far_double;
  logic               far_init;
  logic               far_add_tap;
  logic               far_add_oldest;
  logic               far_add_error;
  logic               far_negate;
  logic               far_rotate;
  logic               far_store;
  logic               far_take;
  logic signed [15:0] tap_head;
  logic signed [15:0] z_oldest;
  logic signed [15:0] phase_error;
  logic signed [26:0] far_acc;
  logic signed [26:0] far_base;
  logic signed [26:0] far_term;
  logic signed [26:0] far_sum;
  logic signed [15:0] far_error;
  logic signed [16:0] far_scaled;
  logic signed [15:0] far_tap_next;
  logic signed [15:0] ph0_z_oldest;
  logic signed [15:0] ph1_z_oldest;

  logic signed [21:0] ph0_coef;
  logic signed [21:0] ph1_coef;
  logic signed [21:0] ph0_ahead;
  logic signed [21:0] ph0_here;
  logic signed [21:0] ph0_behind;
  logic signed [21:0] ph1_ahead;
  logic signed [21:0] ph1_here;
  logic signed [21:0] ph1_behind;

  logic               centred;
  logic signed [15:0] reference;
  logic               reference_valid;
  logic signed [15:0] mark;
  logic               mark_valid;
  logic [4:0]         window;
  logic               closing;
  logic signed [16:0] reference_gap;
  logic signed [16:0] mark_gap;
  logic               steady;
  logic               rephase_now;
  logic               rephasing;
  logic signed [10:0] rephase_shift;
  logic signed [18:0] shift_scaled;
  logic signed [1:0]  whole;
  logic [7:0]         fraction;
  logic [8:0]         bend_weight;
  logic               late_word;
  logic signed [21:0] upcoming [8];
  logic signed [21:0] staged [5];
  logic signed [21:0] pick [5];
  logic signed [21:0] rephase_base [2];
  logic signed [22:0] rephase_step [2];
  logic signed [23:0] rephase_bend [2];
  logic signed [21:0] rephase_held [2];
  logic signed [30:0] step_product [2];
  logic signed [33:0] bend_product [2];
  logic signed [35:0] rephase_sum [2];
  logic [23:0]        bend_sum [2];
  logic [23:0]        bend_carry [2];
  logic [35:0]        total_sum [2];
  logic [35:0]        total_carry [2];
  logic               first_ahead;
  logic               early_ahead;
  logic signed [21:0] rephase_coef [2];
  logic               rephase_write;

  // Frame ticks are ignored while the clearing pass or a frame pass runs.
  assign start = frame_start && echo_done;

  // --------------------------------------------------------------------------
  // Frame cycle counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (start) begin
      cycle <= 8'd1;
    end else if (cycle == ERROR_CYCLE) begin
      cycle <= '0;
    end else if (cycle != '0) begin
      cycle <= cycle + 8'd1;
    end
  end

  assign accumulate  = cycle >= FIRST_SUM && cycle <= LAST_SUM;
  assign take_error  = cycle == ERROR_CYCLE;
  assign scale_error = cycle == SETUP;
  assign update_off  = settle != '0 || !(lock || train || (near_lock && mse_settle == '0));

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= 1'b0;
      rd_addr <= '0;
    end else if (start) begin
      rd_en <= 1'b1;
    end else if (rd_en) begin
      if (rd_addr == LAST_WORD) begin
        rd_en   <= 1'b0;
        rd_addr <= '0;
      end else begin
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write port and clearing pass
  // --------------------------------------------------------------------------
  // The write enable resets to one, so the clearing pass starts by itself when
  // the reset releases. echo_done rises with the last write, because the next
  // pass reads nothing before cycle 1 of its frame. A re-phase pass writes one
  // cycle later than an update pass, in cycles 8 to 171, since its step takes
  // three cycles.
  always_comb begin
    if (shift_back) begin
      write_lead = SETUP;
    end else if (rephasing) begin
      write_lead = SETUP + 8'd2;
    end else begin
      write_lead = SETUP + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en     <= 1'b1;
      wr_addr   <= '0;
      clearing  <= 1'b1;
      echo_done <= 1'b0;
    end else begin
      if (wr_en) begin
        if (wr_addr == LAST_WORD) begin
          wr_en    <= 1'b0;
          wr_addr  <= '0;
          clearing <= 1'b0;
        end else begin
          wr_addr <= wr_addr + 8'd1;
        end
      end else if (cycle == write_lead) begin
        wr_en <= 1'b1;
      end
      if (start) begin
        echo_done <= 1'b0;
      end else if (wr_en && wr_addr == LAST_WORD - 8'd1) begin
        echo_done <= 1'b1;
      end
    end
  end

  // Words 160 to 163 hold no coefficient, and a back slip clears tap 0.
  assign coef_zero = clearing || wipe || wr_addr > LAST_TAP || (shift_back && wr_addr == '0);

  // --------------------------------------------------------------------------
  // Frame settings
  // --------------------------------------------------------------------------
  // The step size and the update gate are taken at SETUP, after the slip and
  // re-centre pulses of the frame. No update is made in the frame of a slip
  // or re-centre nor in the five frames after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_forward <= 1'b0;
      shift_back    <= 1'b0;
      settle        <= '0;
      z_valid       <= 1'b0;
    end else begin
      if (slip_fwd) begin
        shift_forward <= 1'b1;
      end else if (start) begin
        shift_forward <= 1'b0;
      end
      if (slip_back) begin
        shift_back <= 1'b1;
      end else if (start) begin
        shift_back <= 1'b0;
      end
      if (slip_fwd || slip_back || recentre || clear_due || rephase_now) begin
        settle <= SETTLE;
      end else if (take_error && settle != '0) begin
        settle <= settle - 3'd1;
      end
      z_valid <= take_error;
    end
  end

  // --------------------------------------------------------------------------
  // Update out of lock
  // --------------------------------------------------------------------------
  // Out of lock the pass updates while the MSE of the last frame lies below
  // 3 x LOCK_THR, where the decisions are sound. The MSE needs 128 frames
  // after a reset or a re-centring to leave the value that it held in lock
  // or from reset, so no such update is made before. Out of lock a count
  // rises in each frame far from LOCK_THR and falls in each near it, and the
  // replica is cleared when far frames lead by 1,024.
  //
  // The count holds while the mean |z1| lies below one level, where the far
  // end is silent and the replica cannot be judged. It stays at zero from
  // TRAIN to the next lock, because a strong echo keeps the MSE far from
  // LOCK_THR until the trained replica has brought the line into lock.
  assign clear_due = scale_error && far_count == CLEAR_AFTER
                     && !(lock || train || trained || near_lock || silent);
  assign z1_size   = z1[15] ? 16'(-z1) : z1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_lock  <= 1'b0;
      z_level    <= '0;
      silent     <= 1'b1;
      trained    <= 1'b0;
      mse_settle <= MSE_SETTLE;
      far_count  <= '0;
      wipe       <= 1'b0;
    end else begin
      if (start) begin
        near_lock <= {2'b00, mse} < {2'b00, lock_thr} + {1'b0, lock_thr, 1'b0};
        silent    <= z_level[21:16] == '0;
      end
      if (z_valid) begin
        z_level <= z_level + 22'(z1_size) - 22'(z_level[21:6]);
      end
      if (recentre) begin
        mse_settle <= MSE_SETTLE;
      end else if (take_error && mse_settle != '0) begin
        mse_settle <= mse_settle - 8'd1;
      end
      if (start) begin
        wipe <= 1'b0;
      end else if (scale_error) begin
        if (train) begin
          trained <= 1'b1;
        end else if (lock) begin
          trained <= 1'b0;
        end
        if (lock || train || trained || clear_due) begin
          far_count <= '0;
        end else if (silent) begin
          far_count <= far_count;
        end else if (near_lock) begin
          far_count <= (far_count != '0) ? far_count - 10'd1 : '0;
        end else begin
          far_count <= far_count + 10'd1;
        end
        wipe <= clear_due;
      end
    end
  end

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

  // A back slip moves the first write to cycle 6 and the update gate is
  // taken in cycle 5, so slips and re-centres must come by cycle 4.
  a_event_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(slip_fwd || slip_back || recentre) || (cycle <= 8'd4 && (cycle != '0 || start)));

  // --------------------------------------------------------------------------
  // Replica phase against the DPLL
  // --------------------------------------------------------------------------
  // The reference is the occupancy at which the replica fits. It follows the
  // occupancy in every frame whose pass may update, moves by a symbol with
  // the taps in a slip frame, and is lost at a re-centring, which moves the
  // samples by whole symbols and leaves the taps. From TRAIN to the next
  // lock the DPLL can move the phase far from the replica with no update to
  // follow it, so each 32nd frame compares the occupancy with that of the
  // 32nd frame before, and once it holds steady, 0.25 sample or more from
  // the reference, the pass rewrites every coefficient at the new phase
  // instead of updating it.
  assign closing       = window == '0;
  assign reference_gap = 17'(reference) - 17'(occupancy);
  assign mark_gap      = 17'(occupancy) - 17'(mark);
  assign steady        = mark_gap < REPHASE_STEADY && mark_gap > -REPHASE_STEADY;
  assign rephase_now   = scale_error && closing && update_off && !clear_due
                         && (train || (trained && !lock))
                         && !centred && !shift_forward && !shift_back
                         && reference_valid && mark_valid && steady
                         && (17'(rephase_shift) >= REPHASE_MIN || 17'(rephase_shift) <= -REPHASE_MIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centred         <= 1'b0;
      reference       <= '0;
      reference_valid <= 1'b0;
      mark            <= '0;
      mark_valid      <= 1'b0;
      window          <= REPHASE_LAST;
      rephasing       <= 1'b0;
      rephase_shift   <= '0;
      whole           <= '0;
      fraction        <= '0;
      bend_weight     <= '0;
      late_word       <= 1'b0;
    end else begin
      if (recentre) begin
        centred <= 1'b1;
      end else if (start) begin
        centred <= 1'b0;
      end

      if (start) begin
        rephasing <= 1'b0;
      end else if (rephase_now) begin
        rephasing <= 1'b1;
      end

      // The shift in T/2 is the sample shift x 129/256, which is within 0.1%
      // of 256/508.47, so whole + fraction/256 T/2.
      if (cycle == 8'd1) begin
        if (reference_gap > REPHASE_MAX) begin
          rephase_shift <= 11'(REPHASE_MAX);
        end else if (reference_gap < -REPHASE_MAX) begin
          rephase_shift <= 11'(-REPHASE_MAX);
        end else begin
          rephase_shift <= 11'(reference_gap);
        end
      end
      if (cycle == 8'd2) begin
        {whole, fraction} <= 10'(shift_scaled >>> 8);
      end
      if (cycle == 8'd3) begin
        bend_weight <= 9'((17'(fraction) * (17'd256 - 17'(fraction))) >> 6);
        late_word   <= whole == 2'sd1;
      end

      if (scale_error) begin
        if (centred) begin
          reference_valid <= 1'b0;
          mark_valid      <= 1'b0;
          window          <= REPHASE_LAST;
        end else if (shift_forward || shift_back) begin
          reference  <= shift_forward ? reference - OCC_SYMBOL : reference + OCC_SYMBOL;
          mark_valid <= 1'b0;
          window     <= REPHASE_LAST;
        end else begin
          if (!update_off) begin
            reference       <= occupancy;
            reference_valid <= 1'b1;
          end else if (rephase_now) begin
            reference <= reference - 16'(rephase_shift);
          end
          if (closing) begin
            mark       <= occupancy;
            mark_valid <= 1'b1;
          end
          window <= closing ? REPHASE_LAST : window - 5'd1;
        end
      end
    end
  end

  assign shift_scaled = (19'(rephase_shift) <<< 7) + 19'(rephase_shift);

  // The T/2 response h[2k-3..2k+3] around word k is selected in cycle k+4,
  // from the registers that hold it one cycle later, and staged. Word k+2,
  // h[2k+4], reaches the SRAM register only in cycle k+5 and is picked there.
  // Words -2 and -1 hold no coefficient.
  always_ff @(posedge clk) begin
    first_ahead <= cycle == SETUP - 8'd2;
    early_ahead <= cycle == SETUP - 8'd2 || cycle == SETUP - 8'd1;
  end

  assign upcoming[0] = early_ahead ? 22'sd0 : ph1_behind;
  assign upcoming[1] = first_ahead ? 22'sd0 : ph0_here;
  assign upcoming[2] = first_ahead ? 22'sd0 : ph1_here;
  assign upcoming[3] = ph0_ahead;
  assign upcoming[4] = ph1_ahead;
  assign upcoming[5] = ph0_rd_data[31:10];
  assign upcoming[6] = ph1_rd_data[31:10];
  assign upcoming[7] = 22'sd0;

  // The staging and step registers also load in cycles 4 and 5 of every
  // pass, so that their enable comes from registers and not from the
  // re-phase decision in cycle 5. Those loads are flushed before the first
  // write in cycle 8.
  always_ff @(posedge clk) begin
    if (early_ahead || rephasing) begin
      for (int i = 0; i < 5; i++) begin
        staged[i] <= upcoming[3'(2 + int'(whole) + i)];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = staged[i];
    end
    pick[4] = late_word ? ph0_rd_data[31:10] : staged[4];
  end

  // With a, b, c, d = h[2k+p+n-1 .. 2k+p+n+2], c_p'[k] is b + f (c - b) plus
  // f (1 - f) / 4 of the bend (b + c) - (a + d), which takes the linear
  // step's error at the band edge from about -18 dB of the echo to -28 dB.
  // The step and bend are in cycle k+5, the products in cycle k+6, the sum
  // in cycle k+7 and the write in cycle k+8.
  always_ff @(posedge clk) begin
    if (early_ahead || rephasing) begin
      for (int p = 0; p < 2; p++) begin
        rephase_base[p] <= pick[p + 1];
        rephase_step[p] <= 23'(pick[p + 2]) - 23'(pick[p + 1]);
        rephase_bend[p] <= 24'(bend_sum[p] + bend_carry[p] + 24'd2);
        rephase_held[p] <= rephase_base[p];
        step_product[p] <= 31'(rephase_step[p]) * 31'($signed({1'b0, fraction}));
        bend_product[p] <= 34'(rephase_bend[p]) * 34'($signed({1'b0, bend_weight}));
        rephase_coef[p] <= sat22(25'(rephase_sum[p] >>> 12));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      {total_carry[p], total_sum[p]} = compress36((36'(rephase_held[p]) <<< 12) | 36'd2048,
                                                  36'(step_product[p]) <<< 4, 36'(bend_product[p]));
      rephase_sum[p] = 36'(total_sum[p] + total_carry[p]);
    end
  end

  // b + c - a - d as b + c + ~a + ~d + 2, carry-saved ahead of one adder
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [23:0] first_sum;
      logic [23:0] first_carry;
      {first_carry, first_sum} = compress24(24'(pick[p + 1]), 24'(pick[p + 2]), ~24'(pick[p]));
      {bend_carry[p], bend_sum[p]} = compress24(first_sum, first_carry, ~24'(pick[p + 3]));
    end
  end

  function automatic logic [47:0] compress24(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return {24'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [71:0] compress36(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    return {36'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic signed [21:0] sat22(logic signed [24:0] value);
    if (value[24:21] != {4{value[24]}}) begin
      return {value[24], {21{!value[24]}}};
    end
    return value[21:0];
  endfunction

  assign rephase_write = rephasing && !coef_zero;

  // --------------------------------------------------------------------------
  // Transmit history
  // --------------------------------------------------------------------------
  // Both SRAMs hold the same x in every word, because they are cleared
  // together and written with the same x each pass. The x read from ph0
  // serves the replica of both engines and the history. Each engine's update
  // takes x from its own SRAM, which halves the load on that late path.
  always_comb begin
    if (start) begin
      x_next = x_new;
    end else if (tail_feed) begin
      x_next = tail[2'(stream - TAIL_FIRST)];
    end else begin
      x_next = ph0_rd_data[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start || cycle >= FIRST_FETCH || tail_feed) begin
      x_carry     <= x_next;
      pair_digits <= booth_digits(x_next);
    end
  end

  assign ph0_update_digits = booth_digits(ph0_rd_data[9:0]);
  assign ph1_update_digits = booth_digits(ph1_rd_data[9:0]);

  always_ff @(posedge clk) begin
    x_line[0] <= x_carry;
    for (int i = 1; i < LAGS; i++) begin
      x_line[i] <= x_line[i-1];
    end
  end

  always_comb begin
    if (clearing) begin
      x_write = '0;
    end else if (shift_back) begin
      x_write = x_line[2];
    end else if (rephasing) begin
      x_write = x_line[4];
    end else begin
      x_write = x_line[3];
    end
  end

  // Radix-4 digits of x, as {negate, double, single}, for all four multipliers
  function automatic logic [14:0] booth_digits(logic [9:0] word);
    logic [14:0] digits;
    for (int i = 0; i < 5; i++) begin
      logic [2:0] group;
      group         = {word[2*i+1], word[2*i], (i == 0) ? 1'b0 : word[2*i-1]};
      digits[3*i]   = group[1] ^ group[0];
      digits[3*i+1] = group == 3'b011 || group == 3'b100;
      digits[3*i+2] = group[2];
    end
    return digits;
  endfunction

  // --------------------------------------------------------------------------
  // Lag sums of the transmit history
  // --------------------------------------------------------------------------
  // x_carry walks the history from xcur[0] in cycle 1 to xcur[164] in cycle
  // 167, and the three words that left it in earlier passes follow as
  // xcur[165..167]. Lag l pairs xcur[i] with xcur[i+l] for i = 3..162, the
  // history of three frames back against the frames before it.
  assign tail_feed = stream >= TAIL_FIRST && stream < STREAM_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream   <= '0;
      lag_take <= '0;
      for (int i = 0; i < 3; i++) begin
        tail[i] <= '0;
      end
    end else begin
      if (start) begin
        stream <= 8'd1;
      end else if (stream == STREAM_END) begin
        stream <= '0;
      end else if (stream != '0) begin
        stream <= stream + 8'd1;
      end
      for (int l = 0; l < LAGS; l++) begin
        lag_take[l] <= stream >= LAG_FIRST + 8'(l + 1) && stream <= LAG_LAST + 8'(l + 1);
      end
      if (stream == STREAM_END - 8'd1) begin
        tail[0] <= x_line[1];
        tail[1] <= tail[0];
        tail[2] <= tail[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream != '0) begin
      for (int l = 0; l < LAGS; l++) begin
        lag_product[l] <= 20'(x_carry) * 20'(x_line[l]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LAGS; l++) begin
        lag_sum[l] <= '0;
        lag[l]     <= '0;
      end
    end else begin
      for (int l = 0; l < LAGS; l++) begin
        if (scale_error) begin
          lag_sum[l] <= '0;
          lag[l]     <= 19'(lag_sum[l] >>> LAG_SHIFT);
        end else if (lag_take[l]) begin
          lag_sum[l] <= lag_sum[l] + 27'(lag_product[l]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay correction
  // --------------------------------------------------------------------------
  // The error of the next pass belongs to samples of five frames back, and
  // the five updates made since have moved the replica at those samples by
  // sum over l of e * lag[l] >> (MU + 4), with e and MU of the update l
  // passes back. The next error has that taken off, so the loop updates as
  // an LMS without delay and stays stable for any payload at MU >= 13.
  // Ten terms, one a cycle from cycle 6, leave both corrections in place by
  // cycle 19. The rounded shift of each term has a register of its own
  // before the sum, because the two adders and the shifter in series would
  // be twice as deep as the engines' update path.
  assign corr_load = cycle >= CORR_FIRST && cycle <= CORR_LAST;
  assign corr_index = 4'(cycle - CORR_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LAGS; l++) begin
        applied[0][l]   <= '0;
        applied[1][l]   <= '0;
        applied_step[l] <= '0;
      end
    end else if (scale_error) begin
      applied[0][0]   <= update_off ? 16'sd0 : ph0_error_word;
      applied[1][0]   <= update_off ? 16'sd0 : ph1_error_word;
      applied_step[0] <= mu;
      for (int l = 1; l < LAGS; l++) begin
        applied[0][l]   <= applied[0][l-1];
        applied[1][l]   <= applied[1][l-1];
        applied_step[l] <= applied_step[l-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_load) begin
      corr_phase <= corr_index[0];
      corr_error <= applied[corr_index[0]][corr_index[3:1]];
      corr_lag   <= lag[corr_index[3:1]];
      corr_shift <= 5'(applied_step[corr_index[3:1]]) + 5'd4;
    end
    if (corr_valid) begin
      corr_product  <= 35'(corr_error) * 35'(corr_lag);
      product_phase <= corr_phase;
      product_shift <= corr_shift;
    end
    if (product_valid) begin
      term_held  <= corr_term;
      term_phase <= product_phase;
    end
  end

  assign corr_term = 34'((corr_product + (35'sd1 <<< (product_shift - 5'd1))) >>> product_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid    <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      correction[0] <= '0;
      correction[1] <= '0;
    end else begin
      corr_valid    <= corr_load;
      product_valid <= corr_valid;
      term_valid    <= product_valid;
      if (scale_error) begin
        correction[0] <= '0;
        correction[1] <= '0;
      end else if (term_valid) begin
        correction[term_phase] <= correction[term_phase] + term_held;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Far-end estimate sequencer
  // --------------------------------------------------------------------------
  // One datapath serves both phases in turn. For each phase a decision runs
  // 32 estimate steps (bit planes of d, four taps each), an error step, a
  // take step, 32 update steps (eight bits for each tap) and a store. The
  // decisions and the phase's taps rotate together and end in order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_state   <= FAR_IDLE;
      far_step    <= '0;
      far_phase   <= 1'b0;
      far_train   <= 1'b0;
      error_fresh <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        decisions[j] <= '0;
      end
    end else begin
      case (far_state)
        FAR_IDLE: begin
          if (dec_valid) begin
            far_state <= FAR_ESTIMATE;
          end
        end
        FAR_ESTIMATE: begin
          far_step <= far_step + 5'd1;
          if (far_step == 5'd31) begin
            far_state <= FAR_ERROR;
          end
        end
        FAR_ERROR: begin
          far_state <= FAR_TAKE;
        end
        FAR_TAKE: begin
          far_state <= FAR_UPDATE;
        end
        FAR_UPDATE: begin
          far_step <= far_step + 5'd1;
          if (far_step == 5'd31) begin
            far_state <= FAR_STORE;
          end
        end
        default: begin
          far_state <= far_state_t'(far_phase ? FAR_IDLE : FAR_ESTIMATE);
          far_phase <= !far_phase;
        end
      endcase

      if (far_state == FAR_IDLE && dec_valid) begin
        far_train    <= train;
        decisions[0] <= d_ext;
        decisions[1] <= decisions[0];
        decisions[2] <= decisions[1];
        decisions[3] <= decisions[2];
      end else if (far_rotate) begin
        decisions[0] <= decisions[1];
        decisions[1] <= decisions[2];
        decisions[2] <= decisions[3];
        decisions[3] <= decisions[0];
      end

      if (take_error) begin
        error_fresh <= 1'b0;
      end else if (far_take) begin
        error_fresh <= 1'b1;
      end
    end
  end

  // In TRAIN, as set at the decision, the estimate is held at zero, so the
  // error is z itself, and the taps are not stored.
  always_comb begin
    far_clear      = 1'b0;
    far_double     = 1'b0;
    far_init       = 1'b0;
    far_add_tap    = 1'b0;
    far_add_oldest = 1'b0;
    far_add_error  = 1'b0;
    far_negate     = 1'b0;
    far_rotate     = 1'b0;
    far_store      = 1'b0;
    far_take       = 1'b0;
    bit_index      = ~far_step[2:0];
    case (far_state)
      FAR_ESTIMATE: begin
        bit_index   = ~far_step[4:2];
        far_clear   = far_step == '0;
        far_double  = far_step[1:0] == 2'd0;
        far_add_tap = decision_bit && !far_train;
        far_negate  = far_step[4:2] != 3'd0;
        far_rotate  = 1'b1;
      end
      FAR_ERROR: begin
        far_add_oldest = 1'b1;
      end
      FAR_TAKE: begin
        far_take = 1'b1;
      end
      FAR_UPDATE: begin
        far_init      = far_step[2:0] == 3'd0;
        far_double    = 1'b1;
        far_add_error = decision_bit;
        far_negate    = far_step[2:0] == 3'd0;
        far_rotate    = far_step[2:0] == 3'd7;
        far_store     = far_step[2:0] == 3'd0 && far_step[4:3] != 2'd0 && !far_train;
      end
      FAR_STORE: begin
        far_store = !far_train;
      end
      default: begin
      end
    endcase
  end

  assign decision_bit = decisions[0][bit_index];

  // The second phase's error is taken 101 cycles after the decision, and it
  // must be in place before the end of the pass.
  a_decision_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !dec_valid || (far_state == FAR_IDLE && cycle != '0 && cycle < ERROR_CYCLE - FAR_TAKE_LAST));

  // --------------------------------------------------------------------------
  // Far-end estimate datapath
  // --------------------------------------------------------------------------
  // One decision bit a cycle, most significant first. The estimate walks the
  // bit planes over the four taps and sums -est, and the error step adds z.
  // A tap update is a Horner product started from 2^(FE_MU-8) f + 2^(FE_MU-9),
  // which leaves 2^FE_MU f + 2^(FE_MU-1) + e d after eight bits, so
  // FAR_END_SHIFT (FE_MU) must be 9 or more.
  assign tap_head = far_taps[far_phase][0];
  assign z_oldest = far_phase ? ph1_z_oldest : ph0_z_oldest;

  always_comb begin
    if (far_init) begin
      far_base = (27'(tap_head) <<< (FAR_END_SHIFT - 7)) | 27'(1 << (FAR_END_SHIFT - 8));
    end else if (far_clear) begin
      far_base = '0;
    end else if (far_double) begin
      far_base = far_acc <<< 1;
    end else begin
      far_base = far_acc;
    end
  end

  always_comb begin
    if (far_add_tap) begin
      far_term = 27'(tap_head);
    end else if (far_add_oldest) begin
      far_term = 27'(z_oldest);
    end else if (far_add_error) begin
      far_term = 27'(phase_error);
    end else begin
      far_term = '0;
    end
  end

  assign far_sum = 27'(({far_base, 1'b1} + {far_term ^ {27{far_negate}}, far_negate}) >> 1);

  always_ff @(posedge clk) begin
    far_acc <= far_sum;
  end

  always_comb begin
    if (far_acc[26:15] != {12{far_acc[26]}}) begin
      far_error = {far_acc[26], {15{!far_acc[26]}}};
    end else begin
      far_error = far_acc[15:0];
    end
  end

  assign far_scaled = 17'(far_acc >>> FAR_END_SHIFT);

  always_comb begin
    if (far_scaled[16] != far_scaled[15]) begin
      far_tap_next = {far_scaled[16], {15{!far_scaled[16]}}};
    end else begin
      far_tap_next = far_scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (far_take) begin
      phase_error <= far_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        far_taps[0][j] <= FAR_RESET_PH0[16*j +: 16];
        far_taps[1][j] <= FAR_RESET_PH1[16*j +: 16];
      end
    end else if (far_rotate) begin
      far_taps[far_phase][0] <= far_taps[far_phase][1];
      far_taps[far_phase][1] <= far_taps[far_phase][2];
      far_taps[far_phase][2] <= far_taps[far_phase][3];
      far_taps[far_phase][3] <= far_taps[far_phase][0];
    end else if (far_store) begin
      far_taps[far_phase][3] <= far_tap_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  assign ph0_rd_en   = rd_en;
  assign ph0_rd_addr = rd_addr;
  assign ph0_wr_en   = wr_en;
  assign ph0_wr_addr = wr_addr;
  assign ph0_wr_data = {rephase_write ? rephase_coef[0] : ph0_coef, x_write};
  assign ph1_rd_en   = rd_en;
  assign ph1_rd_addr = rd_addr;
  assign ph1_wr_en   = wr_en;
  assign ph1_wr_addr = wr_addr;
  assign ph1_wr_data = {rephase_write ? rephase_coef[1] : ph1_coef, x_write};

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  sru_echo_engine u_engine_ph0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .accumulate    (accumulate),
    .take_error    (take_error),
    .scale_error   (scale_error),
    .update_off    (update_off),
    .error_fresh   (error_fresh),
    .coef_zero     (coef_zero),
    .shift_forward (shift_forward),
    .step          (mu),
    .pair_digits   (pair_digits),
    .update_digits (ph0_update_digits),
    .sample        (s0),
    .sample_valid  (samp_valid),
    .coef_read     (ph0_rd_data[31:10]),
    .coef_write    (ph0_coef),
    .coef_ahead    (ph0_ahead),
    .coef_here     (ph0_here),
    .coef_behind   (ph0_behind),
    .z             (z0),
    .z_oldest      (ph0_z_oldest),
    .far_error     (far_error),
    .far_take      (far_take && !far_phase),
    .correction    (correction[0]),
    .error_word    (ph0_error_word)
  );

  sru_echo_engine u_engine_ph1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .accumulate    (accumulate),
    .take_error    (take_error),
    .scale_error   (scale_error),
    .update_off    (update_off),
    .error_fresh   (error_fresh),
    .coef_zero     (coef_zero),
    .shift_forward (shift_forward),
    .step          (mu),
    .pair_digits   (pair_digits),
    .update_digits (ph1_update_digits),
    .sample        (s1),
    .sample_valid  (samp_valid),
    .coef_read     (ph1_rd_data[31:10]),
    .coef_write    (ph1_coef),
    .coef_ahead    (ph1_ahead),
    .coef_here     (ph1_here),
    .coef_behind   (ph1_behind),
    .z             (z1),
    .z_oldest      (ph1_z_oldest),
    .far_error     (far_error),
    .far_take      (far_take && far_phase),
    .correction    (correction[1]),
    .error_word    (ph1_error_word)
  );

endmodule
