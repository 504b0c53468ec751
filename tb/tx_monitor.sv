// ============================================================================
// tx_monitor.sv    AFE transmit port model and level decoder
// ============================================================================

module tx_monitor (
  input  logic               tx_fwd_clk,
  input  logic [1:0]         tx_data,
  input  logic               tx_frame,
  output logic signed [15:0] word,
  output logic               word_toggle,
  output logic               sym_toggle,
  output logic [2:0]         sym_payload,
  output logic               sym_ok,
  output longint             sym_time_ps
);

  localparam int LOCK_RUN = 24;

  // ---------------------------------------------------------------- controls
  bit enable = 1'b0;
  bit quiet  = 1'b0;
  int precoder [1:8];

  // ---------------------------------------------------------------- results
  longint words          = 0;
  longint symbols        = 0;
  longint invalid_levels = 0;
  longint parity_errors  = 0;
  longint quiet_faults   = 0;
  longint quiet_clocks   = 0;
  longint shape_checked  = 0;
  longint shape_errors   = 0;
  longint cut_words      = 0;
  int     cut_phase      = -1;
  real    phase0_ns      = 0.0;
  int     relocks        = 0;
  bit     locked         = 1'b0;

  // ---------------------------------------------------------------- state
  logic [7:0] high_lane;
  logic [7:0] low_lane;
  int      bit_count   = 0;
  longint  clocks      = 0;
  longint  word_clock  = 0;
  longint  last_start  = -100;
  real     word_ns     = 0.0;
  int      slot        = 0;
  int      phase       = 0;
  int      runs [8];
  int      misses      = 0;
  int      x_history [1:8];
  int      history_fill = 0;
  bit [3:0] u_history  = 4'h0;
  int      valid_run   = 0;
  int      shape_x [4];
  int      shape_words [3][8];
  int      shape_fill  = 0;
  int      shape_q     = 0;
  bit      held        = 1'b0;
  logic signed [15:0] held_word;
  longint  held_clock  = 0;

  initial begin
    word        = '0;
    word_toggle = 1'b0;
    sym_toggle  = 1'b0;
    sym_payload = 3'd0;
    sym_ok      = 1'b0;
    sym_time_ps = 0;
    for (int k = 1; k <= 8; k++) begin
      precoder[k]  = 0;
      x_history[k] = 0;
    end
    for (int q = 0; q < 8; q++)
      runs[q] = 0;
  end

  // ---------------------------------------------------------------- shaping
  // Every word of symbol j is the filter over x[j] .. x[j-3]. The phase-0
  // word gives x[j-2], so a symbol is judged two symbols after it is sent.
  localparam int SHAPE [32] = '{
        0,  -415,  -944, -1503, -1967, -2186, -2007, -1303,
        0,  1899,  4301,  7028,  9834, 12431, 14536, 15908,
    16384, 15908, 14536, 12431,  9834,  7028,  4301,  1899,
        0, -1303, -2007, -2186, -1967, -1503,  -944,     0};

  function automatic int shaped_word(int q);
    int sum;
    sum = 0;
    for (int m = 0; m < 4; m++)
      sum += SHAPE[8 * m + q] * shape_x[m];
    sum = sum >>> 9;
    if (sum > 32767)
      sum = 32767;
    if (sum < -32768)
      sum = -32768;
    return sum;
  endfunction

  task automatic shape_restart();
    shape_fill = 0;
    shape_q = 0;
  endtask

  task automatic shape_word(logic signed [15:0] value, bit first);
    int expected;
    if (first) begin
      for (int k = 2; k > 0; k--)
        shape_words[k] = shape_words[k - 1];
      for (int m = 3; m > 0; m--)
        shape_x[m] = shape_x[m - 1];
      shape_x[0] = int'(value) >>> 5;
      shape_q = 0;
      if (shape_fill < 8)
        shape_fill++;
    end
    shape_words[0][shape_q] = int'(value);
    shape_q = (shape_q + 1) % 8;

    // Symbol j - 2 has all four of its x once the phase-0 word of j is in
    if (first && shape_fill >= 7) begin
      for (int q = 0; q < 8; q++) begin
        expected = shaped_word(q);
        if (shape_words[2][q] != expected) begin
          if (shape_errors < 5)
            $display("[%9.1f us] %m: phase %0d word %0d, shaping filter gives %0d",
                     $realtime / 1000.0, q, shape_words[2][q], expected);
          shape_errors++;
        end
      end
      shape_checked++;
    end
  endtask

  // ---------------------------------------------------------------- decoder
  // The phase-0 word is 32 times the precoder output, and the precoder is
  // undone here so that any PRECODER setting can be checked.
  task automatic decode(logic signed [15:0] value);
    int  x;
    int  sum;
    int  folded;
    int  v;
    int  label;
    bit  legal;
    bit  u;
    bit  y0;
    x = int'(value) >>> 5;
    sum = x;
    for (int k = 1; k <= 8; k++)
      sum += (precoder[k] * x_history[k]) >>> 8;
    folded = ((sum % 1024) + 1024) % 1024;
    if (folded >= 512)
      folded -= 1024;
    legal = (value % 32 == 0) && (folded % 32 == 0) && history_fill >= 8;
    v = folded / 32;
    legal = legal && (v % 2 != 0) && v >= -15 && v <= 15;
    for (int k = 8; k > 1; k--)
      x_history[k] = x_history[k - 1];
    x_history[1] = x;
    if (history_fill < 8)
      history_fill++;
    symbols++;
    if (!legal) begin
      invalid_levels++;
      valid_run = 0;
      sym_ok = 1'b0;
      sym_payload = 3'd0;
    end else begin
      label = (v + 15) / 2;
      u  = label[1];
      y0 = label[0];
      if (valid_run >= 4 && y0 != (u ^ u_history[3] ^ u_history[1] ^ u_history[0]))
        parity_errors++;
      u_history = {u, u_history[3:1]};
      valid_run++;
      sym_ok = 1'b1;
      sym_payload = 3'(label >> 1);
    end
    sym_time_ps = longint'(word_ns * 1000.0);
    sym_toggle = ~sym_toggle;
  endtask

  // ---------------------------------------------------------------- phase
  task automatic word_done(logic signed [15:0] value, longint start);
    int winners;
    int winner;
    if (start - last_start != 8) begin
      slot = 0;
      if (locked)
        relocks++;
      locked = 1'b0;
      for (int q = 0; q < 8; q++)
        runs[q] = 0;
    end
    last_start = start;
    if (!locked) begin
      if (value % 32 != 0)
        runs[slot] = 0;
      else if (value != 0)
        runs[slot]++;
      winners = 0;
      winner = 0;
      for (int q = 0; q < 8; q++)
        if (runs[q] >= LOCK_RUN) begin
          winners++;
          winner = q;
        end
      if (winners == 1 && enable) begin
        locked = 1'b1;
        phase = winner;
        misses = 0;
        history_fill = 0;
        valid_run = 0;
      end
    end else if (slot == phase && enable) begin
      phase0_ns = word_ns;
      if (value % 32 != 0)
        misses++;
      else
        misses = 0;
      if (misses >= 3) begin
        locked = 1'b0;
        relocks++;
        for (int q = 0; q < 8; q++)
          runs[q] = 0;
      end else begin
        decode(value);
      end
    end
    if (locked && enable)
      shape_word(value, slot == phase);
    else
      shape_restart();
    slot = (slot + 1) % 8;
  endtask

  // A reset clears the lanes as it asserts, and the word in flight has no
  // frame strobe after it. It is counted with its phase and never judged.
  task automatic word_cut();
    cut_words++;
    cut_phase = locked ? (slot - phase + 8) % 8 : -1;
    shape_restart();
  endtask

  // ---------------------------------------------------------------- capture
  // Lanes are taken on the forwarded clock's rising edge, as the AFE does.
  // A word is judged only once the next frame strobe follows it.
  always @(posedge tx_fwd_clk) begin
    clocks++;
    if (quiet) begin
      quiet_clocks++;
      if (tx_frame !== 1'b0 || tx_data !== 2'b00)
        quiet_faults++;
    end
    if (held) begin
      held = 1'b0;
      if (tx_frame === 1'b1)
        word_done(held_word, held_clock);
      else
        word_cut();
    end
    if (tx_frame === 1'b1) begin
      high_lane = {7'd0, tx_data[0] === 1'b1};
      low_lane  = {7'd0, tx_data[1] === 1'b1};
      bit_count = 1;
      word_clock = clocks;
      word_ns = $realtime;
    end else if (bit_count > 0) begin
      high_lane = {high_lane[6:0], tx_data[0] === 1'b1};
      low_lane  = {low_lane[6:0], tx_data[1] === 1'b1};
      bit_count++;
    end
    if (bit_count == 8) begin
      bit_count = 0;
      words++;
      word = {high_lane, low_lane};
      word_toggle = ~word_toggle;
      held = 1'b1;
      held_word = {high_lane, low_lane};
      held_clock = word_clock;
    end
  end

endmodule
