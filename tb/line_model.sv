// ============================================================================
// line_model.sv    Far end, line, echo and AFE receive port
// ============================================================================

module line_model #(
  parameter bit LOOP_TIMED = 1'b0,
  parameter int SEED       = 1
) (
  input  logic               tx_clk,
  input  logic signed [15:0] tx_word,
  input  logic               tx_word_toggle,
  output logic               rx_clk,
  output logic [1:0]         rx_data,
  output logic               rx_frame,
  output logic               emit_toggle,
  output logic [2:0]         emit_payload,
  output longint             emit_peak_ps
);

  // ---------------------------------------------------------------- constants
  localparam real SYMBOL_NS  = 1.0e9 / 773333.3333;
  localparam real AFE_NS     = 1.0e9 / 98.304e6;
  localparam real PI         = 3.14159265358979;
  localparam int  STEPS      = 128;
  localparam int  SPAN       = 4;
  localparam int  TABLE      = 2 * SPAN * STEPS + 1;
  localparam int  BUFFER     = 8192;
  localparam int  HISTORY    = 64;
  localparam int  ECHO_TAPS  = 7;

  // Cursor of the pulse after the CIC is 1.0135, so one level is 1024 in the
  // decimated samples.
  localparam real LEVEL_SCALE = 1024.0 / 1.0135;

  // ---------------------------------------------------------------- controls
  // The far end adds a small T/2 pre-emphasis and the line a T/2 post-echo
  // of the same size. Together with the CIC droop this leaves about 3% peak
  // distortion, which keeps every decision right before the equalizer trains.
  // A change takes effect at the next shape_pulse().
  real emphasis     = 0.03;
  real postcursor   = 0.03;

  real afe_ppm      = 0.0;
  real afe_phase_ns = 0.0;
  real far_ppm      = 0.0;
  real far_delay_ns = 6.0 * SYMBOL_NS;
  real jitter_ns    = 0.0;
  real echo_gain    = 0.01;
  real level_gain   = 1.0;
  real dc_level     = 0.0;

  // A copy of the far-end signal, delayed by ghost_delay_ns, for a channel
  // whose equalizer needs a tap away from the cursor
  real ghost_gain     = 0.0;
  real ghost_delay_ns = 1.5 * SYMBOL_NS;

  // Echo through tap_echo, added to echo_gain's, one symbol a tap by default
  real tap_echo_gain        = 0.0;
  real tap_echo [ECHO_TAPS] = '{0.0, 0.3, 1.0, 0.6, -0.2, 0.1, 0.05};
  real tap_echo_spacing_ns  = SYMBOL_NS;
  real tap_echo_delay_ns    = 0.0;

  // White Gaussian noise on every AFE word, in LSB rms
  real noise_rms      = 0.0;

  // Far end payload: fixed_payload >= 0 sends that payload in every symbol.
  // A symbol whose peak comes before quiet_until_ns is sent at level 0 and
  // takes nothing from the payload sequence.
  int  fixed_payload  = -1;
  real quiet_until_ns = 0.0;

  // Framing faults, taken by the next word: a frame strobe straight after
  // bit cut_after_bit, or silent_slots word slots without a frame strobe
  int  cut_after_bit = -1;
  int  silent_slots  = 0;

  bit  words_off    = 1'b0;
  bit  clock_off    = 1'b0;
  bit  running      = 1'b0;

  // Delay of the whole line path, far end and AFE clock together. It moves
  // the arrival of samples against the frame tick without changing the
  // samples themselves, so it shifts the ring occupancy directly.
  // sway_ns is changed only through ramp_sway(). A step of it near the
  // sine's peak moves the delay at once and squeezes the AFE clock.
  real path_ns        = 0.0;
  real path_target_ns = 0.0;
  real path_rate_ns   = 2.0;
  real sway_ns        = 0.0;
  real sway_symbols   = 60.0;

  // ---------------------------------------------------------------- state
  real    pulse [TABLE];
  real    peak_ns [BUFFER];
  int     level [BUFFER];
  bit [2:0] payload [BUFFER];
  longint count;
  bit [30:0] lfsr;
  bit [3:0]  state;
  int     tick_count;
  real    next_emit_ns;
  real    word_ns [HISTORY];
  real    word_value [HISTORY];
  int     word_head;
  logic signed [15:0] sample;
  logic [15:0] shift;
  bit     slot_silent;
  int     bit_index;
  real    edge_ns;
  real    delay_ns;
  longint words_sent;
  int     peak_sample;

  // ---------------------------------------------------------------- pulse
  function automatic real raised_cosine(real x);
    real d;
    if (x > -1.0e-9 && x < 1.0e-9)
      return 1.0;
    d = 1.0 - x * x;
    if (d > -1.0e-9 && d < 1.0e-9)
      return 0.0;
    return $sin(PI * x) / (PI * x) * $cos(PI * 0.5 * x) / d;
  endfunction

  function automatic real shaped(real x);
    return (1.0 + 2.0 * emphasis) * raised_cosine(x)
           - emphasis * raised_cosine(x + 0.5)
           - emphasis * raised_cosine(x - 0.5)
           + postcursor * raised_cosine(x - 0.5);
  endfunction

  task automatic shape_pulse();
    for (int i = 0; i < TABLE; i++)
      pulse[i] = shaped(real'(i - SPAN * STEPS) / STEPS);
  endtask

  function automatic real pulse_at(real dt_ns);
    real position;
    int  index;
    real fraction;
    position = (dt_ns / SYMBOL_NS + SPAN) * STEPS;
    if (position <= 0.0 || position >= TABLE - 1)
      return 0.0;
    index = $rtoi(position);
    fraction = position - index;
    return pulse[index] + fraction * (pulse[index + 1] - pulse[index]);
  endfunction

  // ---------------------------------------------------------------- echo
  function automatic real transmit_at(real t_ns);
    int newest;
    int older;
    for (int m = 0; m < HISTORY - 1; m++) begin
      newest = (word_head - 1 - m + 2 * HISTORY) % HISTORY;
      older  = (word_head - 2 - m + 2 * HISTORY) % HISTORY;
      if (word_ns[older] <= t_ns && word_ns[newest] > word_ns[older]) begin
        if (t_ns >= word_ns[newest])
          return word_value[newest];
        return word_value[older] + (word_value[newest] - word_value[older])
               * (t_ns - word_ns[older]) / (word_ns[newest] - word_ns[older]);
      end
    end
    return 0.0;
  endfunction

  function automatic real echo_at(real t_ns);
    real acc;
    acc = echo_gain * (0.8 * transmit_at(t_ns - 120.0)
                       - 0.4 * transmit_at(t_ns - 500.0)
                       + 0.2 * transmit_at(t_ns - 1500.0));
    if (tap_echo_gain != 0.0)
      for (int k = 0; k < ECHO_TAPS; k++)
        if (tap_echo[k] != 0.0)
          acc += tap_echo_gain * tap_echo[k]
                 * transmit_at(t_ns - tap_echo_delay_ns - k * tap_echo_spacing_ns);
    return acc;
  endfunction

  // Box-Muller, one normal deviate
  function automatic real gaussian();
    real radius;
    real angle;
    radius = (real'($urandom_range(999999)) + 1.0) / 1.0e6;
    angle  = real'($urandom_range(999999)) / 1.0e6;
    return $sqrt(-2.0 * $ln(radius)) * $cos(2.0 * PI * angle);
  endfunction

  always @(tx_word_toggle) begin
    word_ns[word_head]    = $realtime;
    word_value[word_head] = real'(tx_word);
    word_head = (word_head + 1) % HISTORY;
  end

  // ---------------------------------------------------------------- far end
  // Trellis encoder and level map of the far end, with no precoder
  task automatic emit(real emit_ns);
    bit [2:0] bits;
    bit       u;
    bit       y0;
    bit [3:0] label;
    int       slot;
    slot = int'(count % BUFFER);
    peak_ns[slot] = emit_ns + far_delay_ns
                    + jitter_ns * (real'($urandom_range(2000)) / 1000.0 - 1.0);
    count++;
    if (peak_ns[slot] < quiet_until_ns) begin
      payload[slot] = 3'd0;
      level[slot]   = 0;
      return;
    end
    if (fixed_payload >= 0) begin
      bits = 3'(fixed_payload);
    end else begin
      for (int i = 0; i < 3; i++) begin
        bits = {bits[1:0], lfsr[30]};
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
    u = bits[0];
    y0 = u ^ state[3] ^ state[1] ^ state[0];
    label = {bits[2], bits[1], u, y0};
    state = {u, state[3:1]};
    payload[slot] = bits;
    level[slot]   = 2 * int'(label) - 15;
    emit_payload = bits;
    emit_peak_ps = longint'((peak_ns[slot] + path_delay(peak_ns[slot])) * 1000.0);
    emit_toggle  = ~emit_toggle;
  endtask

  // Timing master with its own symbol clock
  initial begin
    wait (running);
    if (!LOOP_TIMED) begin
      next_emit_ns = $realtime;
      forever begin
        next_emit_ns = next_emit_ns + SYMBOL_NS / (1.0 + far_ppm * 1.0e-6);
        #(next_emit_ns - $realtime);
        emit($realtime);
      end
    end
  end

  // Loop-timed far end, one symbol for every 64 tx_clk
  always @(posedge tx_clk) begin
    if (LOOP_TIMED && running) begin
      tick_count = tick_count + 1;
      if (tick_count == 64) begin
        tick_count = 0;
        emit($realtime);
      end
    end
  end

  // ---------------------------------------------------------------- AFE
  function automatic real path_delay(real t_ns);
    if (sway_ns == 0.0)
      return path_ns;
    return path_ns + sway_ns * $sin(2.0 * PI * t_ns / (sway_symbols * SYMBOL_NS));
  endfunction

  // Sway amplitude ramp, one step each AFE period
  task automatic ramp_sway(real target_ns, real length_symbols);
    real start_ns;
    int  steps;
    start_ns = sway_ns;
    steps = int'(length_symbols * SYMBOL_NS / AFE_NS);
    for (int step = 1; step <= steps; step++) begin
      #(AFE_NS);
      sway_ns = start_ns + (target_ns - start_ns) * step / steps;
    end
  endtask

  // Path delay moves toward its target at a bounded rate
  // The delay moves in steps of 1/64 of the rate, each far below half an AFE
  // clock period, so that no clock edge is lost or doubled on the way.
  initial begin
    real step;
    wait (running);
    forever begin
      wait (path_target_ns != path_ns);
      #(SYMBOL_NS / 64.0);
      step = path_rate_ns / 64.0;
      if (path_target_ns > path_ns + step)
        path_ns = path_ns + step;
      else if (path_target_ns < path_ns - step)
        path_ns = path_ns - step;
      else
        path_ns = path_target_ns;
    end
  end

  function automatic logic signed [15:0] line_sample(real t_ns, real delay_ns);
    real acc;
    longint j;
    int slot;
    real dt;
    acc = 0.0;
    for (int m = 0; m < 24; m++) begin
      j = count - 1 - m;
      if (j >= 0) begin
        slot = int'(j % BUFFER);
        dt = t_ns - delay_ns - peak_ns[slot];
        if (dt > -SPAN * SYMBOL_NS && dt < SPAN * SYMBOL_NS)
          acc += real'(level[slot]) * pulse_at(dt);
        if (ghost_gain != 0.0)
          acc += ghost_gain * real'(level[slot]) * pulse_at(dt - ghost_delay_ns);
      end
    end
    acc = acc * LEVEL_SCALE * level_gain + echo_at(t_ns) + dc_level;
    if (noise_rms != 0.0)
      acc += noise_rms * gaussian();
    if (acc > 32767.0)
      acc = 32767.0;
    if (acc < -32768.0)
      acc = -32768.0;
    return 16'($rtoi(acc + (acc >= 0.0 ? 0.5 : -0.5)));
  endfunction

  // Words start on the rising edge and the lanes change on the falling edge,
  // 5.09 ns later, inside the AFE's 4.6 to 5.6 ns window.
  initial begin
    rx_clk   = 1'b0;
    wait (running);
    edge_ns  = $realtime + afe_phase_ns;
    forever begin
      edge_ns = edge_ns + AFE_NS / 2.0 / (1.0 + afe_ppm * 1.0e-6);
      delay_ns = path_delay(edge_ns);
      if (edge_ns + delay_ns > $realtime)
        #(edge_ns + delay_ns - $realtime);
      if (!rx_clk && clock_off) begin
        wait (!clock_off);
        edge_ns = $realtime - delay_ns;
      end else begin
        rx_clk = ~rx_clk;
        if (rx_clk) begin
          if (bit_index == 0) begin
            sample = line_sample($realtime, delay_ns);
            slot_silent = silent_slots > 0;
            if (slot_silent)
              silent_slots--;
            shift = words_off || slot_silent ? 16'h0000 : sample;
          end
        end else begin
          rx_frame = (bit_index == 0) && !words_off && !slot_silent;
          rx_data  = {shift[7 - bit_index], shift[15 - bit_index]};
          if (cut_after_bit == bit_index && !slot_silent) begin
            cut_after_bit = -1;
            bit_index = 0;
          end else begin
            bit_index = (bit_index + 1) % 8;
          end
          if (bit_index == 0 && !words_off && !slot_silent)
            words_sent++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- start
  initial begin
    count        = 0;
    lfsr         = 31'(SEED) | 31'h1;
    state        = 4'h0;
    tick_count   = 0;
    word_head    = 0;
    shift        = '0;
    sample       = '0;
    slot_silent  = 1'b0;
    bit_index    = 0;
    words_sent   = 0;
    rx_data      = 2'b00;
    rx_frame     = 1'b0;
    emit_toggle  = 1'b0;
    emit_payload = 3'd0;
    emit_peak_ps = 0;
    for (int i = 0; i < HISTORY; i++) begin
      word_ns[i]    = 0.0;
      word_value[i] = 0.0;
    end
    shape_pulse();
  end

endmodule
