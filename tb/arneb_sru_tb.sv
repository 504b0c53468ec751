// ============================================================================
// arneb_sru_tb.sv    Top-level testbench of the regenerator
// ============================================================================

module arneb_sru_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real SYMBOL_NS = 1.0e9 / 773333.3333;
  localparam real SAMPLE_NS = 1.0e9 / 3.072e6;

  localparam int REG_ID         = 'h00;
  localparam int REG_RESET      = 'h01;
  localparam int REG_STATUS     = 'h02;
  localparam int REG_EVENTS     = 'h03;
  localparam int REG_FRAME_MAX  = 'h04;
  localparam int REG_VCXO_CFG   = 'h05;
  localparam int REG_VCXO_U     = 'h06;
  localparam int REG_TICK_COUNT = 'h07;

  localparam int LINE_A = 'h10;
  localparam int LINE_B = 'h30;

  localparam int ECHO_STEP      = 'h00;
  localparam int FSE_STEP       = 'h01;
  localparam int DPLL_GAIN      = 'h02;
  localparam int LOCK_THR       = 'h03;
  localparam int MSE            = 'h04;
  localparam int OCCUPANCY      = 'h05;
  localparam int DPLL_FREQ      = 'h06;
  localparam int SLIP_COUNT     = 'h07;
  localparam int RECENTRE_COUNT = 'h08;
  localparam int FORCE          = 'h09;
  localparam int PAYLOAD        = 'h0A;
  localparam int ECHO_CTRL      = 'h0B;
  localparam int PRECODER       = 'h10;

  localparam int VCXO_CFG_RESET  = 'h08A1;
  localparam int ECHO_STEP_RESET = 'h10DF;
  localparam int FSE_STEP_RESET  = 'h0013;
  localparam int DPLL_GAIN_RESET = 'h00A2;
  localparam int LOCK_THR_RESET  = 'h1000;
  localparam int MSE_RESET       = 'h0000;

  localparam int RESET_LINE_A = 'h01;
  localparam int RESET_LINE_B = 'h02;
  localparam int RESET_RX_A   = 'h04;
  localparam int RESET_RX_B   = 'h08;
  localparam int RESET_TX     = 'h10;

  localparam int LOCK_A     = 'h01;
  localparam int LOCK_B     = 'h02;
  localparam int VCXO_HOLD  = 'h04;
  localparam int CLEAR_A    = 'h08;
  localparam int CLEAR_B    = 'h10;
  localparam int RETRAIN_A  = 'h20;
  localparam int RETRAIN_B  = 'h40;

  localparam int SLIP_A     = 'h001;
  localparam int SLIP_B     = 'h002;
  localparam int RECENTRE_A = 'h004;
  localparam int RECENTRE_B = 'h008;
  localparam int OVERRUN_A  = 'h010;
  localparam int OVERRUN_B  = 'h020;
  localparam int RXOVF_A    = 'h040;
  localparam int RXOVF_B    = 'h080;
  localparam int TXUNF_A    = 'h100;
  localparam int TXUNF_B    = 'h200;
  localparam int TXOVF_A    = 'h400;
  localparam int TXOVF_B    = 'h800;

  // A slip breaks the trellis path, so the decoder may miss a few symbols
  // around it before it finds the path again.
  localparam int SLIP_ERRORS = 12;

  // A line acquires from any phase after a power-up, a reset of the line or
  // its receive port and a gap in its samples. Gardner's detector has no pull
  // near half a symbol from the centre, so a hop window of 32 frames must act
  // there first. Near a quarter symbol both samples of a pair are about as
  // good, the windows read either sign, and the line can hop back and forth
  // for several windows before Gardner's pull takes it clear. Eight windows
  // take 256 frames, pull-in over half a symbol at T/256 a frame 128 more, the
  // MSE falls from the level of random decisions to LOCK_THR in about 110
  // frames, and lock is declared 128 frames later. These 622 frames give a
  // bound of 640 symbols, and a run ends at the first lock that is late.
  // Note that a start can need more windows. From the acquire run's start
  // with payload seeds 1 to 1,558, line A locked without a restart after up
  // to 654 symbols (+seed=696), and five seeds took over 600.
  localparam int LOCK_SYMBOLS = 640;

  // A re-centring moves the position by whole symbols, so a line whose
  // samples run on keeps its phase (line A through a stop of tx_clk, both
  // lines through a transmit reset). From near the on-time phase no hop is
  // needed, and 128 + 110 + 128 = 366 frames give a bound of 400 symbols.
  localparam int KEPT_PHASE_SYMBOLS = 400;

  localparam real A0 = 66646044.0;

  // A forward FORCE is made from this occupancy up (Arneb-SRU
  // Specification, section 3.3). FORCEs read within 0.05 sample of it are
  // not judged, because the occupancy moves between the read and the tick.
  localparam real FORCE_FORWARD_FROM = 7.97;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [3:0] scan_in   = 4'h0;
  wire  [3:0] scan_out;
  wire        tx_clk;
  wire        vcxo_ctrl;
  wire        rxa_clk;
  wire  [1:0] rxa_data;
  wire        rxa_frame;
  wire        rxb_clk;
  wire  [1:0] rxb_data;
  wire        rxb_frame;
  wire        txa_clk;
  wire  [1:0] txa_data;
  wire        txa_frame;
  wire        txb_clk;
  wire  [1:0] txb_data;
  wire        txb_frame;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  arneb_sru dut (
    .core_clk  (core_clk),
    .tx_clk    (tx_clk),
    .rst_n     (rst_n),
    .rxa_clk   (rxa_clk),
    .rxa_data  (rxa_data),
    .rxa_frame (rxa_frame),
    .txa_clk   (txa_clk),
    .txa_data  (txa_data),
    .txa_frame (txa_frame),
    .rxb_clk   (rxb_clk),
    .rxb_data  (rxb_data),
    .rxb_frame (rxb_frame),
    .txb_clk   (txb_clk),
    .txb_data  (txb_data),
    .txb_frame (txb_frame),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .vcxo_ctrl (vcxo_ctrl),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic vcxo_sense = 1'b0;

  vcxo_model vcxo (
    .core_clk  (core_clk),
    .vcxo_ctrl (vcxo_ctrl),
    .sense     (vcxo_sense),
    .tx_clk    (tx_clk)
  );

  logic signed [15:0] word_a;
  logic signed [15:0] word_b;
  logic               word_toggle_a;
  logic               word_toggle_b;
  logic               emit_toggle_a;
  logic               emit_toggle_b;
  logic [2:0]         emit_payload_a;
  logic [2:0]         emit_payload_b;
  longint             emit_peak_a;
  longint             emit_peak_b;
  logic               sym_toggle_a;
  logic               sym_toggle_b;
  logic [2:0]         sym_payload_a;
  logic [2:0]         sym_payload_b;
  logic               sym_ok_a;
  logic               sym_ok_b;
  longint             sym_time_a;
  longint             sym_time_b;

  // Line A's far end is the timing master, line B's is loop-timed to tx_clk
  line_model #(.LOOP_TIMED(1'b0), .SEED(32'h2A5C_0F31)) line_a (
    .tx_clk         (tx_clk),
    .tx_word        (word_a),
    .tx_word_toggle (word_toggle_a),
    .rx_clk         (rxa_clk),
    .rx_data        (rxa_data),
    .rx_frame       (rxa_frame),
    .emit_toggle    (emit_toggle_a),
    .emit_payload   (emit_payload_a),
    .emit_peak_ps   (emit_peak_a)
  );

  wire        far_rxb_clk;
  wire  [1:0] far_rxb_data;
  wire        far_rxb_frame;

  line_model #(.LOOP_TIMED(1'b1), .SEED(32'h6B19_7E4D)) line_b (
    .tx_clk         (tx_clk),
    .tx_word        (word_b),
    .tx_word_toggle (word_toggle_b),
    .rx_clk         (far_rxb_clk),
    .rx_data        (far_rxb_data),
    .rx_frame       (far_rxb_frame),
    .emit_toggle    (emit_toggle_b),
    .emit_payload   (emit_payload_b),
    .emit_peak_ps   (emit_peak_b)
  );

  // Twin lines: line B's receive pins copy line A's
  bit twin = 1'b0;

  assign rxb_clk   = twin ? rxa_clk   : far_rxb_clk;
  assign rxb_data  = twin ? rxa_data  : far_rxb_data;
  assign rxb_frame = twin ? rxa_frame : far_rxb_frame;

  tx_monitor monitor_a (
    .tx_fwd_clk  (txa_clk),
    .tx_data     (txa_data),
    .tx_frame    (txa_frame),
    .word        (word_a),
    .word_toggle (word_toggle_a),
    .sym_toggle  (sym_toggle_a),
    .sym_payload (sym_payload_a),
    .sym_ok      (sym_ok_a),
    .sym_time_ps (sym_time_a)
  );

  tx_monitor monitor_b (
    .tx_fwd_clk  (txb_clk),
    .tx_data     (txb_data),
    .tx_frame    (txb_frame),
    .word        (word_b),
    .word_toggle (word_toggle_b),
    .sym_toggle  (sym_toggle_b),
    .sym_payload (sym_payload_b),
    .sym_ok      (sym_ok_b),
    .sym_time_ps (sym_time_b)
  );

  // Line A's payload leaves on line B and line B's on line A
  payload_checker check_ab (
    .emit_toggle  (emit_toggle_a),
    .emit_payload (emit_payload_a),
    .emit_peak_ps (emit_peak_a),
    .sym_toggle   (sym_toggle_b),
    .sym_payload  (sym_payload_b),
    .sym_ok       (sym_ok_b),
    .sym_time_ps  (sym_time_b)
  );

  payload_checker check_ba (
    .emit_toggle  (emit_toggle_b),
    .emit_payload (emit_payload_b),
    .emit_peak_ps (emit_peak_b),
    .sym_toggle   (sym_toggle_a),
    .sym_payload  (sym_payload_a),
    .sym_ok       (sym_ok_a),
    .sym_time_ps  (sym_time_a)
  );

  spi_master spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Core clock
  // ==========================================================================

  real core_period_ns = 7.5;
  bit  clocks_on      = 1'b0;
  bit  core_stopped   = 1'b0;

  // core_stopped holds the clock low after its next falling edge
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clk)
        wait (!core_stopped);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test     = "workload";
  int    errors   = 0;
  real   watchdog_ns = 0.0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f us: %s", test, $realtime / 1000.0, message);
  endtask

  task automatic note(string message);
    $display("[%9.1f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic finish_run();
    shaping_check();
    note($sformatf("run %s ends after %0.2f ms of simulated time, %0d failures",
                   test, $realtime / 1.0e6, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test, errors);
    $finish;
  endtask

  // Every transmitted word, all eight phases, against the shaping filter
  task automatic shaping_check();
    note($sformatf("shaping filter: %0d and %0d symbols checked, %0d and %0d wrong",
                   monitor_a.shape_checked, monitor_b.shape_checked,
                   monitor_a.shape_errors, monitor_b.shape_errors));
    if (monitor_a.shape_errors != 0 || monitor_b.shape_errors != 0)
      fail($sformatf("transmit words differ from the shaping filter in %0d and %0d symbols",
                     monitor_a.shape_errors, monitor_b.shape_errors));
    if (monitor_a.shape_checked == 0 || monitor_b.shape_checked == 0)
      fail("transmit words never checked against the shaping filter");
  endtask

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  task automatic symbols(real count);
    #(count * SYMBOL_NS);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(int address, int data);
    spi.write(7'(address), 16'(data));
  endtask

  task automatic reg_read(int address, output int data);
    logic [15:0] value;
    bit          clean;
    spi.read(7'(address), value, clean);
    data = int'(value);
    if (!clean)
      fail($sformatf("spi_miso not low before D15 in a read of 0x%02h", address));
  endtask

  task automatic reg_expect(int address, int expected, int mask, string what);
    int value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, address, value, expected & mask, mask));
  endtask

  function automatic real q88(int value);
    return real'(signed'(16'(value))) / 256.0;
  endfunction

  task automatic occupancy(int line, output real samples);
    int value;
    reg_read(line + OCCUPANCY, value);
    samples = q88(value);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Reset for the given time, then judge the pins
  // Registers on gated clocks take their reset only from a falling edge of
  // the synchronized reset, so the first reset starts from high with the
  // clocks running. A cold start (+cold) pulls rst_n low before the first
  // clock edge instead, for runs from a random state.
  // With clock_held, the reset is applied in test mode, which bypasses the
  // reset synchronizers, and core_clk stands still from before rst_n falls
  // until after it rises. No clock edge then reaches a register in reset,
  // so each register must take its reset from rst_n alone.
  bit cold = 1'b0;

  task automatic power_up(real hold_ns, bit clock_held = 1'b0);
    if ($realtime < 100.0 && !cold)
      #(100.0 - $realtime);
    vcxo_sense = 1'b0;
    monitor_a.enable = 1'b0;
    monitor_b.enable = 1'b0;
    check_ab.realign();
    check_ba.realign();
    if (clock_held) begin
      test_mode = 1'b1;
      repeat (4)
        @(posedge core_clk);
      core_stopped = 1'b1;
      #(2.0 * core_period_ns);
    end
    rst_n = 1'b0;
    #(100.0);
    monitor_a.quiet = 1'b1;
    monitor_b.quiet = 1'b1;
    #(hold_ns - 100.0);
    rst_n = 1'b1;
    if (clock_held) begin
      #(100.0);
      core_stopped = 1'b0;
      repeat (4)
        @(posedge core_clk);
      test_mode = 1'b0;
    end
    monitor_a.quiet = 1'b0;
    monitor_b.quiet = 1'b0;
    vcxo_sense = 1'b1;
    #(200.0);
    monitor_a.enable = 1'b1;
    monitor_b.enable = 1'b1;
  endtask

  task automatic quiet_check(string what);
    if (monitor_a.quiet_faults != 0 || monitor_b.quiet_faults != 0)
      fail($sformatf("%s: transmit lanes or frame strobe not low in reset (%0d, %0d clocks)",
                     what, monitor_a.quiet_faults, monitor_b.quiet_faults));
    monitor_a.quiet_faults = 0;
    monitor_b.quiet_faults = 0;
  endtask

  task automatic wait_status(int mask, int value, int limit_symbols, string what,
                             output real waited);
    int  status;
    real start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if ($realtime - start > limit_symbols * SYMBOL_NS) begin
        fail($sformatf("%s: STATUS 0x%04h after %0d symbols", what, status, limit_symbols));
        break;
      end
      if ((status & mask) == value)
        break;
    end
    waited = ($realtime - start) / SYMBOL_NS;
  endtask

  task automatic line_states();
    int  mse_a;
    int  mse_b;
    int  freq_a;
    int  freq_b;
    real occupancy_a;
    real occupancy_b;
    reg_read(LINE_A + MSE, mse_a);
    reg_read(LINE_B + MSE, mse_b);
    reg_read(LINE_A + DPLL_FREQ, freq_a);
    reg_read(LINE_B + DPLL_FREQ, freq_b);
    occupancy(LINE_A, occupancy_a);
    occupancy(LINE_B, occupancy_b);
    note($sformatf("MSE %0d and %0d, DPLL_FREQ %0d and %0d (%0.0f and %0.0f ppm), occupancy %0.3f and %0.3f",
                   mse_a, mse_b, 16'(freq_a), 16'(freq_b),
                   real'(16'(freq_a)) * 256.0e6 / A0, real'(16'(freq_b)) * 256.0e6 / A0,
                   occupancy_a, occupancy_b));
  endtask

  // Line A alone first when it is held to a shorter bound
  task automatic wait_lock(int limit_symbols = LOCK_SYMBOLS, int limit_a_symbols = 0);
    real waited_a;
    real waited;
    bit  late;
    waited_a = 0.0;
    if (limit_a_symbols > 0 && limit_a_symbols < limit_symbols) begin
      wait_status(LOCK_A, LOCK_A, limit_a_symbols, "lock", waited_a);
      late = waited_a >= limit_a_symbols;
    end else begin
      late = 1'b0;
    end
    if (!late) begin
      wait_status(LOCK_A | LOCK_B, LOCK_A | LOCK_B, limit_symbols - int'(waited_a), "lock", waited);
      late = waited >= limit_symbols - int'(waited_a);
    end
    if (!late) begin
      note($sformatf("both lines in lock after %0.0f symbols", waited_a + waited));
    end else begin
      line_states();
      finish_run();
    end
  endtask

  task automatic wait_aligned(int limit_symbols, string what);
    real start;
    start = $realtime;
    while (!(check_ab.aligned && check_ba.aligned)
           && $realtime - start < limit_symbols * SYMBOL_NS)
      symbols(4);
    if (!check_ab.aligned)
      fail($sformatf("%s: line A payload not found on line B transmit (%0d words, %0d symbols, %0d invalid, %0d relocks)",
                     what, monitor_b.words, monitor_b.symbols, monitor_b.invalid_levels,
                     monitor_b.relocks));
    if (!check_ba.aligned)
      fail($sformatf("%s: line B payload not found on line A transmit (%0d words, %0d symbols, %0d invalid, %0d relocks)",
                     what, monitor_a.words, monitor_a.symbols, monitor_a.invalid_levels,
                     monitor_a.relocks));
  endtask

  task automatic realign_both(int limit_symbols, string what);
    check_ab.realign();
    check_ba.realign();
    wait_aligned(limit_symbols, what);
    check_ab.clear();
    check_ba.clear();
  endtask

  longint parity_base_a;
  longint parity_base_b;

  task automatic clear_counts();
    reg_write(REG_EVENTS, 'hFFFF);
    reg_write(LINE_A + SLIP_COUNT, 0);
    reg_write(LINE_B + SLIP_COUNT, 0);
    reg_write(LINE_A + RECENTRE_COUNT, 0);
    reg_write(LINE_B + RECENTRE_COUNT, 0);
    reg_write(REG_FRAME_MAX, 0);
    check_ab.clear();
    check_ba.clear();
    parity_base_a = monitor_a.parity_errors;
    parity_base_b = monitor_b.parity_errors;
  endtask

  task automatic start_traffic();
    power_up(1000.0);
    wait_lock();
    realign_both(200, "first alignment");
    clear_counts();
  endtask

  // Payload of one direction, with the slips that its receiving line made
  task automatic check_direction(string what, string name, int checker_side,
                                 longint minimum, longint lost_expected,
                                 longint repeated_expected, longint error_allowance);
    longint checked;
    longint mismatches;
    longint lost;
    longint repeated;
    longint losses;
    bit     aligned;
    real    first_ns;
    real    last_ns;
    if (checker_side == 0) begin
      first_ns = check_ab.first_error_ns;
      last_ns = check_ab.last_error_ns;
      checked = check_ab.checked;
      mismatches = check_ab.mismatches;
      lost = check_ab.lost;
      repeated = check_ab.repeated;
      losses = check_ab.alignment_losses;
      aligned = check_ab.aligned;
    end else begin
      first_ns = check_ba.first_error_ns;
      last_ns = check_ba.last_error_ns;
      checked = check_ba.checked;
      mismatches = check_ba.mismatches;
      lost = check_ba.lost;
      repeated = check_ba.repeated;
      losses = check_ba.alignment_losses;
      aligned = check_ba.aligned;
    end
    note($sformatf("%s, %s: %0d checked, %0d errors, %0d lost, %0d repeated",
                   what, name, checked, mismatches, lost, repeated));
    if (!aligned || losses != 0)
      fail($sformatf("%s: %s payload lost its alignment", what, name));
    if (checked < minimum)
      fail($sformatf("%s: %s payload checked only %0d symbols", what, name, checked));
    if (mismatches > error_allowance)
      fail($sformatf("%s: %s payload has %0d wrong symbols, seen from %0.1f us to %0.1f us",
                     what, name, mismatches, first_ns / 1000.0, last_ns / 1000.0));
    if (lost != lost_expected)
      fail($sformatf("%s: %s payload lost %0d symbols, expected %0d", what, name, lost,
                     lost_expected));
    if (repeated != repeated_expected)
      fail($sformatf("%s: %s payload repeated %0d symbols, expected %0d", what, name,
                     repeated, repeated_expected));
  endtask

  task automatic check_clean(string what, longint minimum);
    check_direction(what, "line A to line B", 0, minimum, 0, 0, 0);
    check_direction(what, "line B to line A", 1, minimum, 0, 0, 0);
    if (monitor_a.parity_errors != parity_base_a || monitor_b.parity_errors != parity_base_b)
      fail($sformatf("%s: transmit trellis parity wrong in %0d and %0d symbols", what,
                     monitor_a.parity_errors - parity_base_a,
                     monitor_b.parity_errors - parity_base_b));
  endtask

  task automatic expect_events(string what, int must, int must_not);
    int events;
    reg_read(REG_EVENTS, events);
    if ((events & must) != must)
      fail($sformatf("%s: EVENTS 0x%04h lacks 0x%04h", what, events, must & ~events));
    if ((events & must_not) != 0)
      fail($sformatf("%s: EVENTS 0x%04h has 0x%04h set", what, events, events & must_not));
  endtask

  task automatic frame_figure(string what, output int cycles);
    reg_read(REG_FRAME_MAX, cycles);
    note($sformatf("%s: FRAME_MAX %0d core cycles", what, cycles));
    if (cycles > 172)
      fail($sformatf("%s: FRAME_MAX %0d is over 172", what, cycles));
    if (cycles < 162)
      fail($sformatf("%s: FRAME_MAX %0d is shorter than the echo pass", what, cycles));
  endtask

  // Move a line's occupancy by shifting its whole path in time
  task automatic place_occupancy(int line, real target);
    real now_samples;
    real shift_ns;
    for (int attempt = 0; attempt < 6; attempt++) begin
      occupancy(line, now_samples);
      if (now_samples > target - 0.06 && now_samples < target + 0.06)
        break;
      shift_ns = (now_samples - target) * SAMPLE_NS;
      if (line == LINE_A) begin
        line_a.path_target_ns = line_a.path_ns + shift_ns;
        wait (line_a.path_ns == line_a.path_target_ns);
      end else begin
        line_b.path_target_ns = line_b.path_ns + shift_ns;
        wait (line_b.path_ns == line_b.path_target_ns);
      end
      symbols(3);
    end
    occupancy(line, now_samples);
    note($sformatf("line %s occupancy placed at %0.3f samples",
                   line == LINE_A ? "A" : "B", now_samples));
    if (now_samples < target - 0.2 || now_samples > target + 0.2)
      fail($sformatf("occupancy %0.3f could not be placed at %0.2f", now_samples, target));
  endtask

  task automatic slip_counts(int line, output int forward, output int back);
    int value;
    reg_read(line + SLIP_COUNT, value);
    forward = value & 'hFF;
    back = (value >> 8) & 'hFF;
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  int workload_symbols = 800;

  task automatic run_workload();
    int  cycles;
    int  ticks_before;
    int  ticks_after;
    real tick_start;
    real expected_ticks;
    int  value;
    real occupancy_a;
    real occupancy_b;
    real regen;
    watchdog_ns = 4.0e6;
    power_up(1000.0);

    // A precoder on line A's transmitter, undone by its monitor
    reg_write(LINE_A + PRECODER + 1, 'h080);
    reg_write(LINE_A + PRECODER + 2, 'hFC0);
    monitor_a.precoder[1] = 128;
    monitor_a.precoder[2] = -64;

    wait_lock();
    realign_both(200, "workload alignment");
    clear_counts();
    check_ab.measure = 1'b1;
    check_ba.measure = 1'b1;
    reg_read(REG_TICK_COUNT, ticks_before);
    tick_start = $realtime;

    for (int chunk = 0; chunk < 10; chunk++) begin
      symbols(workload_symbols / 10.0);
      reg_read(REG_STATUS, value);
      if ((value & (LOCK_A | LOCK_B | VCXO_HOLD)) != (LOCK_A | LOCK_B))
        fail($sformatf("workload: STATUS 0x%04h in traffic", value));
    end

    reg_read(REG_TICK_COUNT, ticks_after);
    expected_ticks = ($realtime - tick_start) / (64.0 * vcxo.period_ns);
    ticks_after = (ticks_after - ticks_before) & 'hFFFF;
    if (ticks_after < expected_ticks - 3.0 || ticks_after > expected_ticks + 3.0)
      fail($sformatf("workload: TICK_COUNT moved %0d for %0.1f symbols", ticks_after,
                     expected_ticks));
    frame_figure("workload", cycles);
    expect_events("workload", 0, 'hFFF);
    reg_expect(LINE_A + SLIP_COUNT, 0, 'hFFFF, "workload slips");
    reg_expect(LINE_B + SLIP_COUNT, 0, 'hFFFF, "workload slips");
    reg_expect(LINE_A + RECENTRE_COUNT, 0, 'hFFFF, "workload re-centring");
    reg_expect(LINE_B + RECENTRE_COUNT, 0, 'hFFFF, "workload re-centring");
    reg_expect(LINE_A + PAYLOAD, 'h8000, 'h8000, "workload payload valid");
    reg_expect(LINE_B + PAYLOAD, 'h8000, 'h8000, "workload payload valid");
    occupancy(LINE_A, occupancy_a);
    occupancy(LINE_B, occupancy_b);
    if (occupancy_a < 5.5 || occupancy_a > 10.5 || occupancy_b < 5.5 || occupancy_b > 10.5)
      fail($sformatf("workload: occupancy %0.2f and %0.2f outside the slip window",
                     occupancy_a, occupancy_b));
    reg_read(LINE_A + MSE, value);
    note($sformatf("workload: occupancy A %0.3f, B %0.3f, MSE A %0d", occupancy_a,
                   occupancy_b, value));
    check_clean("workload", workload_symbols - 60);

    regen = check_ab.latency_symbols();
    if (check_ba.latency_symbols() > regen)
      regen = check_ba.latency_symbols();
    note($sformatf("workload: regeneration latency A to B %0.2f, B to A %0.2f symbols",
                   check_ab.latency_symbols(), check_ba.latency_symbols()));
    if (regen > 36.0)
      fail($sformatf("workload: regeneration latency %0.2f symbols", regen));
    $display("FIGURE symbol_cycles %0d", cycles);
    $display("FIGURE regen_symbols %0.2f", regen);
  endtask

  // ==========================================================================
  // Echo replica lag after a first lock
  // ==========================================================================

  // The offsets run ends with both passes, so that the bench keeps to twelve
  // runs. +test=echolag runs them alone, and +ppm=100 or +ppm=-100 just one.
  localparam int  LAG_FRAMES         = 2400;
  localparam int  LAG_BIN_FRAMES     = 64;
  localparam real LAG_LIMIT_T        = 0.0078;
  localparam real LAG_PASS_NS        = 1.1 * LAG_FRAMES * SYMBOL_NS;
  localparam real SAMPLES_PER_SYMBOL = 3.9724138;

  typedef struct {
    bit  locked;
    real lock_frame;
    real phase;
    real sum;
    real frame_sum;
    int  reads;
    real bin_start;
    bit  bin_retrain;
    bit  following;
    real follower;
    real follower_frame;
    real worst;
    real worst_frame;
  } lag_state_t;

  lag_state_t lag [2];
  int         lag_seed = 1;

  // Payload and far-end phase of both far ends from one seed
  task automatic lag_far_ends(int seed);
    bit [31:0] hash_a;
    bit [31:0] hash_b;
    line_a.lfsr = 31'(seed * 32'h9E37_79B9) | 31'h1;
    line_b.lfsr = 31'(seed * 32'h85EB_CA6B) | 31'h1;
    hash_a = 32'(seed) * 32'h2545_F491;
    hash_b = 32'(seed) * 32'h6C07_8965;
    line_a.far_delay_ns = (6.0 + real'(hash_a[31:16]) / 65536.0) * SYMBOL_NS;
    line_b.far_delay_ns = (6.0 + real'(hash_b[31:16]) / 65536.0) * SYMBOL_NS;
  endtask

  // One bin of reads: the follower steps to its mean
  // The replica is taken to follow the sampling phase as a first-order loop
  // with the canceller's time constant, 385 frames in a retrain and 1,540
  // after it (Arneb-SRU Specification, sections 3.5 and 4.3). The follower
  // starts at the first bin after lock, and only bins without a retrain are
  // judged.
  task automatic lag_bin(int side);
    real phase;
    real frame;
    real behind;
    phase = lag[side].sum / lag[side].reads;
    frame = lag[side].frame_sum / lag[side].reads;
    if (!lag[side].following) begin
      lag[side].follower = phase;
      lag[side].following = 1'b1;
    end else begin
      lag[side].follower += (phase - lag[side].follower) * (frame - lag[side].follower_frame)
                            / (lag[side].bin_retrain ? 385.0 : 1540.0);
    end
    lag[side].follower_frame = frame;
    behind = phase - lag[side].follower;
    if (behind < 0.0)
      behind = -behind;
    if (!lag[side].bin_retrain && behind > lag[side].worst) begin
      lag[side].worst = behind;
      lag[side].worst_frame = frame;
    end
    lag[side].sum = 0.0;
    lag[side].frame_sum = 0.0;
    lag[side].reads = 0;
  endtask

  // One OCCUPANCY read in T, from the line's first lock on
  // From read to read the fraction term jitters the occupancy by about 2.4
  // LSB rms, and one LSB is 0.001 T against a budget of 0.0078 T. The reads
  // are therefore averaged over 64 frames (about 15 reads), which is short
  // against the time constants. A bin also closes where RETRAIN falls, and
  // it counts as a retrain bin if any of its reads shows RETRAIN.
  task automatic lag_take(int side, real frame, int value, bit locked, bit retrain);
    real phase;
    phase = q88(value) / SAMPLES_PER_SYMBOL;
    if (!lag[side].locked) begin
      if (!locked)
        return;
      lag[side].locked = 1'b1;
      lag[side].lock_frame = frame;
    end else begin
      phase -= $floor(phase - lag[side].phase + 0.5);
    end
    lag[side].phase = phase;

    if (lag[side].reads > 0 && (frame - lag[side].bin_start >= LAG_BIN_FRAMES
                                || (lag[side].bin_retrain && !retrain)))
      lag_bin(side);
    if (lag[side].reads == 0) begin
      lag[side].bin_start = frame;
      lag[side].bin_retrain = 1'b0;
    end
    lag[side].bin_retrain |= retrain;
    lag[side].sum += phase;
    lag[side].frame_sum += frame;
    lag[side].reads++;
  endtask

  // First lock from a reset at a line offset of ppm
  // Each AFE lies half the offset from nominal and both far ends the other
  // half, with tx_clk held where a settled VCXO loop would put it. Line B's
  // far end is loop-timed, so it follows tx_clk. The partial bin at the end
  // is not judged.
  task automatic lag_pass(real ppm);
    string name;
    real   sign;
    real   release_ns;
    real   frame_ns;
    real   frame_a;
    real   frame_b;
    int    value_a;
    int    value_b;
    int    status;
    sign = ppm > 0.0 ? 1.0 : -1.0;
    name = $sformatf("echo lag at %s%0.0f ppm", ppm > 0.0 ? "+" : "-", sign * ppm);
    line_a.afe_ppm = 50.0 * sign;
    line_b.afe_ppm = 50.0 * sign;
    vcxo.offset_ppm = -50.0 * sign;
    vcxo.fixed = 1'b1;
    line_a.far_ppm = -50.0 * sign;

    // Plain raised-cosine pulses of 1,024 LSB per level, noise, no echo
    line_a.emphasis = 0.0;
    line_a.postcursor = 0.0;
    line_b.emphasis = 0.0;
    line_b.postcursor = 0.0;
    line_a.shape_pulse();
    line_b.shape_pulse();
    line_a.level_gain = 1.0135;
    line_b.level_gain = 1.0135;
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
    line_a.tap_echo_gain = 0.0;
    line_b.tap_echo_gain = 0.0;
    line_a.noise_rms = 8.0;
    line_b.noise_rms = 8.0;
    lag_far_ends(lag_seed);
    note($sformatf("%s: AFEs at %0.0f ppm, tx_clk and far ends at %0.0f ppm, seed %0d", name,
                   line_a.afe_ppm, vcxo.offset_ppm, lag_seed));

    for (int side = 0; side < 2; side++)
      lag[side] = '{default: 0};
    power_up(1000.0);
    release_ns = $realtime - 200.0;
    frame_ns = 64.0 * vcxo.period_ns;
    while ($realtime - release_ns < LAG_FRAMES * frame_ns) begin
      frame_a = ($realtime - release_ns) / frame_ns;
      reg_read(LINE_A + OCCUPANCY, value_a);
      frame_b = ($realtime - release_ns) / frame_ns;
      reg_read(LINE_B + OCCUPANCY, value_b);
      reg_read(REG_STATUS, status);
      lag_take(0, frame_a, value_a, (status & LOCK_A) != 0, (status & RETRAIN_A) != 0);
      lag_take(1, frame_b, value_b, (status & LOCK_B) != 0, (status & RETRAIN_B) != 0);
    end

    $display("%s, seed %0d: line A locks in frame %0.0f, largest lag %0.4f T in frame %0.0f; line B locks in frame %0.0f, largest lag %0.4f T in frame %0.0f",
             name, lag_seed, lag[0].lock_frame, lag[0].worst, lag[0].worst_frame,
             lag[1].lock_frame, lag[1].worst, lag[1].worst_frame);
    for (int side = 0; side < 2; side++) begin
      if (!lag[side].locked)
        fail($sformatf("%s: line %s not in lock within %0d frames", name, side == 0 ? "A" : "B",
                       LAG_FRAMES));
      else if (lag[side].worst > LAG_LIMIT_T)
        fail($sformatf("%s: line %s replica lags %0.4f T in frame %0.0f, over %0.4f T", name,
                       side == 0 ? "A" : "B", lag[side].worst, lag[side].worst_frame,
                       LAG_LIMIT_T));
    end
  endtask

  task automatic run_echo_lag();
    int ppm;
    watchdog_ns = 2.0 * LAG_PASS_NS;
    if ($value$plusargs("ppm=%d", ppm)) begin
      lag_pass(real'(ppm));
    end else begin
      lag_pass(100.0);
      lag_pass(-100.0);
    end
  endtask

  // ==========================================================================
  // Clock offsets with the VCXO loop
  // ==========================================================================

  int offset_symbols = 360;

  // Density against a held modulator input
  // In lock u moves by thousands a frame, so one VCXO_U read says little
  // about a 1,024-cycle average. A receive port A reset holds u, and the
  // first-order modulator then sends exactly u ones in every 65,536 cycles.
  task automatic held_density(string what, real needed_ppm);
    int  first;
    int  second;
    real error;
    reg_write(REG_RESET, RESET_RX_A);
    reg_read(REG_VCXO_U, first);
    vcxo.settle(1);
    reg_read(REG_VCXO_U, second);
    reg_write(REG_RESET, 0);
    error = vcxo.density - first / 65536.0;
    note($sformatf("%s: VCXO_U held at 0x%04h, vcxo_ctrl density %0.5f", what, first,
                   vcxo.density));
    if (second != first)
      fail($sformatf("%s: VCXO_U moved from 0x%04h to 0x%04h while held", what, first,
                     second));
    if (error > 2.0 / vcxo.WINDOW || error < -2.0 / vcxo.WINDOW)
      fail($sformatf("%s: vcxo_ctrl density %0.5f against a held VCXO_U 0x%04h", what,
                     vcxo.density, first));

    // By then IV carries part of the pull, and the held u is a saved IV, so
    // it must lie on the pull's side of 0x8000 by at least 1/16 of the pull.
    if ((first - 32768) * needed_ppm < needed_ppm * needed_ppm / 200.0 * 65536.0 / 16.0)
      fail($sformatf("%s: held VCXO_U 0x%04h is no saved IV for a pull of %0.1f ppm", what,
                     first, needed_ppm));
  endtask

  task automatic run_offsets();
    real    sign;
    real    lock_occupancy;
    real    end_occupancy;
    real    held;
    real    needed_ppm;
    int     value;
    int     mse_before;
    int     forward;
    int     back;
    watchdog_ns = 4.0e6 + 2.0 * LAG_PASS_NS;
    for (int pass = 0; pass < 2; pass++) begin
      sign = pass == 0 ? 1.0 : -1.0;
      line_a.afe_ppm = 50.0 * sign;
      line_b.afe_ppm = 50.0 * sign;
      vcxo.offset_ppm = -50.0 * sign;
      line_a.far_ppm = 20.0 * sign;
      needed_ppm = line_a.far_ppm - vcxo.offset_ppm;
      note($sformatf("offsets: AFE %0.0f ppm, VCXO %0.0f ppm, line A far end %0.0f ppm",
                     line_a.afe_ppm, vcxo.offset_ppm, line_a.far_ppm));
      power_up(1000.0);
      wait_lock();
      wait_status(VCXO_HOLD, 0, 8, "offsets: modulator still held in lock", held);
      occupancy(LINE_A, lock_occupancy);
      realign_both(200, "offsets alignment");
      clear_counts();
      for (int chunk = 0; chunk < 6; chunk++) begin
        symbols(offset_symbols / 6.0);
        reg_read(REG_STATUS, value);
        if ((value & (LOCK_A | LOCK_B | VCXO_HOLD)) != (LOCK_A | LOCK_B))
          fail($sformatf("offsets: STATUS 0x%04h after lock", value));
      end
      occupancy(LINE_A, end_occupancy);
      reg_read(REG_VCXO_U, value);
      note($sformatf("offsets: occupancy A %0.3f at lock, %0.3f at end, VCXO_U 0x%04h, pull %0.1f of %0.1f ppm",
                     lock_occupancy, end_occupancy, value, vcxo.pull_ppm, needed_ppm));
      slip_counts(LINE_A, forward, back);
      if (forward + back != 0)
        fail($sformatf("offsets: line A slipped %0d forward, %0d back in lock", forward, back));
      slip_counts(LINE_B, forward, back);
      if (forward + back != 0)
        fail($sformatf("offsets: line B slipped %0d forward, %0d back in lock", forward, back));
      expect_events("offsets", 0, 'hFFF);
      check_clean("offsets", offset_symbols - 60);

      // The loop holds the occupancy where it locked, so the VCXO has to
      // pull towards the far end's rate.
      if (end_occupancy - lock_occupancy > 0.3 || end_occupancy - lock_occupancy < -0.3)
        fail($sformatf("offsets: occupancy moved from %0.3f to %0.3f in lock", lock_occupancy,
                       end_occupancy));
      if (vcxo.pull_ppm * needed_ppm < 0.3 * needed_ppm * needed_ppm)
        fail($sformatf("offsets: VCXO pulled %0.1f ppm where %0.1f ppm is needed",
                       vcxo.pull_ppm, needed_ppm));
      held_density("offsets", needed_ppm);
    end

    // Echo training at the largest step, from lock
    // TRAIN updates the canceller from z alone whatever the lock state, and
    // with a retrain MU of zero the coefficients and the replica saturate
    // within a frame or two, so the decisions turn random and line B's MSE,
    // low in lock, must rise above LOCK_THR within 45 frames (it moves
    // 1/64 of the way to that of random decisions each frame).
    reg_read(LINE_B + MSE, mse_before);
    reg_write(LINE_B + ECHO_STEP, 'h100F);
    reg_write(LINE_B + ECHO_CTRL, 1);
    symbols(45);
    reg_read(LINE_B + MSE, value);
    note($sformatf("offsets: TRAIN with MU 0 from lock, line B MSE %0d before, %0d after", mse_before,
                   value));
    if (mse_before >= LOCK_THR_RESET / 4)
      fail($sformatf("offsets: line B MSE %0d in lock before TRAIN", mse_before));
    if (value <= LOCK_THR_RESET)
      fail($sformatf("offsets: TRAIN with MU 0 from lock, line B MSE %0d not above LOCK_THR", value));

    lag_pass(100.0);
    lag_pass(-100.0);
  endtask

  // ==========================================================================
  // Slips, retrains and the slip threshold
  // ==========================================================================

  // A retrain from lock counts only once the DPLL's pull-in has ended, at
  // most 512 frames after the gain (Arneb-SRU Specification, sections 3.5
  // and 4.2).
  localparam int PULL_IN_FRAMES = 512;

  // Phase move against the transmit frame
  // Each line's path moves a quarter sample, which shifts its occupancy
  // without disturbing its DPLL. The occupancy is summed over windows of 128
  // frames, so the window open at the end of the move or the next one must
  // restart the retrain.
  localparam real MOVE_SAMPLES       = 0.25;
  localparam real MOVE_RATE_NS       = 8.0;
  localparam real MOVE_SYMBOLS       = MOVE_SAMPLES * SAMPLE_NS / MOVE_RATE_NS;
  localparam int  MOVE_WINDOW_FRAMES = 128;

  task automatic lock_times(int limit_symbols, output real lock_a_ns, output real lock_b_ns);
    int  status;
    real start;
    start = $realtime;
    lock_a_ns = 0.0;
    lock_b_ns = 0.0;
    while ((lock_a_ns == 0.0 || lock_b_ns == 0.0)
           && $realtime - start < limit_symbols * SYMBOL_NS) begin
      reg_read(REG_STATUS, status);
      if (lock_a_ns == 0.0 && (status & LOCK_A) != 0)
        lock_a_ns = $realtime;
      if (lock_b_ns == 0.0 && (status & LOCK_B) != 0)
        lock_b_ns = $realtime;
    end
    if (lock_a_ns == 0.0 || lock_b_ns == 0.0) begin
      fail($sformatf("slips: no lock within %0d symbols", limit_symbols));
      line_states();
      finish_run();
    end
    note($sformatf("slips: line A locked after %0.0f symbols, line B after %0.0f",
                   (lock_a_ns - start) / SYMBOL_NS, (lock_b_ns - start) / SYMBOL_NS));
  endtask

  // A forced slip must not leave the window, or a re-centring follows
  task automatic safe_slip(int line, output int direction);
    real here;
    occupancy(line, here);
    direction = here >= 8.0 ? 1 : 2;
    reg_write(line + FORCE, direction);
  endtask

  task automatic expect_slips(string what, int line, int forward_expected, int back_expected);
    int forward;
    int back;
    slip_counts(line, forward, back);
    if (forward != forward_expected || back != back_expected)
      fail($sformatf("%s: line %s counts %0d forward and %0d back slips, expected %0d and %0d",
                     what, line == LINE_A ? "A" : "B", forward, back, forward_expected,
                     back_expected));
  endtask

  // Line B's AFE clock, watched while its path sways
  // The lanes change 4.6 to 5.6 ns after a rising edge (Arneb-SRU
  // Interface, section 2.1), so each half period is held to that window.
  localparam real AFE_HALF_MIN_NS = 4.6;
  localparam real AFE_HALF_MAX_NS = 5.6;

  bit  afe_watch       = 1'b0;
  real afe_edge_ns     = 0.0;
  real afe_shortest_ns = 0.0;
  real afe_longest_ns  = 0.0;

  always @(rxb_clk)
    if (afe_watch) begin
      if (afe_edge_ns > 0.0) begin
        if (afe_shortest_ns == 0.0 || $realtime - afe_edge_ns < afe_shortest_ns)
          afe_shortest_ns = $realtime - afe_edge_ns;
        if ($realtime - afe_edge_ns > afe_longest_ns)
          afe_longest_ns = $realtime - afe_edge_ns;
      end
      afe_edge_ns = $realtime;
    end

  task automatic afe_check(string what);
    afe_watch = 1'b0;
    afe_edge_ns = 0.0;
    note($sformatf("%s: line B AFE clock half periods %0.3f to %0.3f ns", what,
                   afe_shortest_ns, afe_longest_ns));
    if (afe_shortest_ns < AFE_HALF_MIN_NS || afe_longest_ns > AFE_HALF_MAX_NS)
      fail($sformatf("%s: line B AFE clock half periods %0.3f to %0.3f ns, outside %0.1f to %0.1f ns",
                     what, afe_shortest_ns, afe_longest_ns, AFE_HALF_MIN_NS, AFE_HALF_MAX_NS));
    afe_shortest_ns = 0.0;
    afe_longest_ns = 0.0;
  endtask

  task automatic run_slips();
    int  forward;
    int  back;
    int  status;
    int  cycles;
    int  direction;
    real lock_a_ns;
    real lock_b_ns;
    real end_a_ns;
    real end_b_ns;
    real slip_b_ns;
    real limit_ns;
    real move_ns;
    real restart_a_ns;
    real restart_b_ns;
    real here_a;
    real here_b;
    real settled;
    bit  stepped;
    bit  locked;
    watchdog_ns = 5.0e6;
    power_up(1000.0);
    reg_write(LINE_A + ECHO_STEP, 'h04DF);
    reg_write(LINE_B + ECHO_STEP, 'h04DF);

    // Slips in training
    symbols(30);
    reg_read(REG_STATUS, status);
    if ((status & (LOCK_A | LOCK_B)) != 0)
      fail($sformatf("slips: STATUS 0x%04h, a line locked before the training slip", status));
    reg_write(LINE_A + FORCE, 1);
    reg_write(LINE_B + FORCE, 2);
    symbols(4);
    slip_counts(LINE_A, forward, back);
    if (forward < 1)
      fail("slips: forced forward slip in training not counted on line A");
    slip_counts(LINE_B, forward, back);
    if (back < 1)
      fail("slips: forced back slip in training not counted on line B");

    // Retrains from lock, a step change in line A's and a slip in line B's
    // The count holds through the pull-in, so line A's retrain must end 64
    // to 576 frames after its gain of lock, and line B's 64 frames after the
    // later of its slip and the end of the pull-in.
    lock_times(LOCK_SYMBOLS, lock_a_ns, lock_b_ns);
    stepped = 1'b0;
    slip_b_ns = 0.0;
    end_a_ns = 0.0;
    end_b_ns = 0.0;
    limit_ns = (lock_a_ns > lock_b_ns ? lock_a_ns : lock_b_ns) + (PULL_IN_FRAMES + 72) * SYMBOL_NS;
    while ((end_a_ns == 0.0 || end_b_ns == 0.0) && $realtime < limit_ns) begin
      if (!stepped && $realtime - lock_a_ns > 20 * SYMBOL_NS) begin
        reg_write(LINE_A + ECHO_STEP, 'h04CE);
        stepped = 1'b1;
      end
      if (slip_b_ns == 0.0 && $realtime - lock_b_ns > 24 * SYMBOL_NS) begin
        safe_slip(LINE_B, direction);
        slip_b_ns = $realtime;
      end
      reg_read(REG_STATUS, status);
      if (end_a_ns == 0.0 && (status & RETRAIN_A) == 0)
        end_a_ns = $realtime;
      if (end_b_ns == 0.0 && slip_b_ns > 0.0 && (status & RETRAIN_B) == 0)
        end_b_ns = $realtime;
    end
    note($sformatf("slips: retrain A %0.1f symbols from lock, B %0.1f from lock and %0.1f from its slip",
                   (end_a_ns - lock_a_ns) / SYMBOL_NS, (end_b_ns - lock_b_ns) / SYMBOL_NS,
                   (end_b_ns - slip_b_ns) / SYMBOL_NS));
    if (end_a_ns == 0.0)
      fail("slips: line A retrain from lock did not end within 576 frames");
    else if ((end_a_ns - lock_a_ns) / SYMBOL_NS < 60.0
             || (end_a_ns - lock_a_ns) / SYMBOL_NS > PULL_IN_FRAMES + 70.0)
      fail("slips: line A retrain from lock did not last 64 to 576 frames across a step change");
    if (end_b_ns == 0.0)
      fail("slips: line B retrain from lock did not end within 576 frames");
    else if ((end_b_ns - slip_b_ns) / SYMBOL_NS < 60.0
             || end_b_ns > (slip_b_ns > lock_b_ns + PULL_IN_FRAMES * SYMBOL_NS
                            ? slip_b_ns : lock_b_ns + PULL_IN_FRAMES * SYMBOL_NS)
                           + 71.0 * SYMBOL_NS)
      fail("slips: line B retrain did not end 64 frames after the later of its slip and the pull-in");

    // Retrains from phase moves, a step change in line A's and a slip in line B's
    // Both pull-ins ended with the retrains from lock, so each of these
    // retrains counts from the frame that judges the move. Each path moves a
    // quarter sample toward the middle of the slip window. Line B's forced
    // slip can land outside the window, and the opposite slip that follows
    // in the next frame restarts the count once more.
    clear_counts();
    occupancy(LINE_A, here_a);
    occupancy(LINE_B, here_b);
    reg_read(REG_STATUS, status);
    if ((status & (LOCK_A | LOCK_B | RETRAIN_A | RETRAIN_B)) != (LOCK_A | LOCK_B))
      fail($sformatf("phase moves: STATUS 0x%04h before the moves", status));
    line_a.path_rate_ns = MOVE_RATE_NS;
    line_b.path_rate_ns = MOVE_RATE_NS;
    line_a.path_target_ns = line_a.path_ns + (here_a >= 8.0 ? 1.0 : -1.0) * MOVE_SAMPLES * SAMPLE_NS;
    line_b.path_target_ns = line_b.path_ns + (here_b >= 8.0 ? 1.0 : -1.0) * MOVE_SAMPLES * SAMPLE_NS;
    move_ns = $realtime;
    limit_ns = move_ns + (MOVE_SYMBOLS + 2 * MOVE_WINDOW_FRAMES + 100) * SYMBOL_NS;
    stepped = 1'b0;
    locked = 1'b1;
    restart_a_ns = 0.0;
    restart_b_ns = 0.0;
    slip_b_ns = 0.0;
    end_a_ns = 0.0;
    end_b_ns = 0.0;
    while ((end_a_ns == 0.0 || end_b_ns == 0.0) && $realtime < limit_ns) begin
      if (restart_a_ns > 0.0 && !stepped && $realtime - restart_a_ns > 20 * SYMBOL_NS) begin
        reg_write(LINE_A + ECHO_STEP, 'h04DF);
        stepped = 1'b1;
      end
      if (restart_b_ns > 0.0 && slip_b_ns == 0.0 && $realtime - restart_b_ns > 24 * SYMBOL_NS) begin
        safe_slip(LINE_B, direction);
        slip_b_ns = $realtime;
      end
      reg_read(REG_STATUS, status);
      if ((status & (LOCK_A | LOCK_B)) != (LOCK_A | LOCK_B))
        locked = 1'b0;
      if (restart_a_ns == 0.0 && (status & RETRAIN_A) != 0) begin
        restart_a_ns = $realtime;
        expect_slips("phase moves", LINE_A, 0, 0);
      end else if (restart_a_ns > 0.0 && end_a_ns == 0.0 && (status & RETRAIN_A) == 0) begin
        end_a_ns = $realtime;
      end
      if (restart_b_ns == 0.0 && (status & RETRAIN_B) != 0) begin
        restart_b_ns = $realtime;
        expect_slips("phase moves", LINE_B, 0, 0);
      end else if (slip_b_ns > 0.0 && end_b_ns == 0.0 && (status & RETRAIN_B) == 0) begin
        end_b_ns = $realtime;
      end
    end
    slip_counts(LINE_B, forward, back);
    note($sformatf("phase moves: occupancy A %0.3f, B %0.3f; retrain A from %0.1f to %0.1f symbols after the move, B from %0.1f, ending %0.1f after its slip (%0d forward, %0d back)",
                   here_a, here_b, (restart_a_ns - move_ns) / SYMBOL_NS,
                   (end_a_ns - move_ns) / SYMBOL_NS, (restart_b_ns - move_ns) / SYMBOL_NS,
                   (end_b_ns - slip_b_ns) / SYMBOL_NS, forward, back));
    if (!locked)
      fail("phase moves: a line lost lock");
    expect_events("phase moves", SLIP_B, SLIP_A | RECENTRE_A | RECENTRE_B | OVERRUN_A | OVERRUN_B);
    if (restart_a_ns == 0.0
        || restart_a_ns - move_ns > (MOVE_SYMBOLS + 2 * MOVE_WINDOW_FRAMES + 2) * SYMBOL_NS)
      fail("phase moves: no line A retrain within two windows of the move's end");
    else if (end_a_ns == 0.0 || (end_a_ns - restart_a_ns) / SYMBOL_NS < 60.0
             || (end_a_ns - restart_a_ns) / SYMBOL_NS > 70.0)
      fail("phase moves: line A retrain did not last 64 frames across a step change");
    if (restart_b_ns == 0.0
        || restart_b_ns - move_ns > (MOVE_SYMBOLS + 2 * MOVE_WINDOW_FRAMES + 2) * SYMBOL_NS)
      fail("phase moves: no line B retrain within two windows of the move's end");
    else if (end_b_ns == 0.0 || (end_b_ns - slip_b_ns) / SYMBOL_NS < 60.0
             || (end_b_ns - slip_b_ns) / SYMBOL_NS > 71.0)
      fail("phase moves: line B retrain did not restart at its slip");
    reg_write(LINE_A + ECHO_STEP, 'h04CE);
    realign_both(200, "slips alignment");

    // One slip each way on both lines, each with room to spare
    line_a.path_rate_ns = 8.0;
    line_b.path_rate_ns = 8.0;
    place_occupancy(LINE_A, 9.7);
    place_occupancy(LINE_B, 9.7);
    symbols(10);
    clear_counts();
    reg_write(LINE_A + FORCE, 1);
    reg_write(LINE_B + FORCE, 1);
    symbols(60);
    expect_slips("forward slips", LINE_A, 1, 0);
    expect_slips("forward slips", LINE_B, 1, 0);
    reg_write(LINE_A + FORCE, 2);
    reg_write(LINE_B + FORCE, 2);
    symbols(60);
    expect_slips("back slips", LINE_A, 1, 1);
    expect_slips("back slips", LINE_B, 1, 1);
    reg_write(LINE_A + FORCE, 3);
    reg_write(LINE_B + FORCE, 3);
    symbols(40);
    expect_slips("FORCE with both bits", LINE_A, 1, 1);
    expect_slips("FORCE with both bits", LINE_B, 1, 1);
    expect_events("slips", SLIP_A | SLIP_B, RECENTRE_A | RECENTRE_B | OVERRUN_A | OVERRUN_B);
    check_direction("slips", "line A to line B", 0, 100, 1, 1, 2 * SLIP_ERRORS);
    check_direction("slips", "line B to line A", 1, 100, 1, 1, 2 * SLIP_ERRORS);
    frame_figure("slips", cycles);
    $display("FIGURE symbol_cycles %0d", cycles);

    // Line B held near the forward threshold with sway and jitter
    place_occupancy(LINE_B, 10.2);
    clear_counts();
    afe_watch = 1'b1;
    line_b.jitter_ns = 3.0;
    line_b.sway_symbols = 80.0;
    line_b.ramp_sway(0.35 * SAMPLE_NS, 20.0);
    symbols(280);
    line_b.ramp_sway(0.0, 20.0);
    symbols(30);
    afe_check("threshold");
    expect_slips("threshold", LINE_B, 1, 0);
    expect_slips("threshold", LINE_A, 0, 0);
    occupancy(LINE_B, settled);
    if (settled > 7.0)
      fail($sformatf("threshold: line B occupancy %0.3f after the slip", settled));
    expect_events("threshold", SLIP_B, SLIP_A | RECENTRE_A | RECENTRE_B);
    check_direction("threshold", "line A to line B", 0, 300, 0, 0, 0);
    check_direction("threshold", "line B to line A", 1, 300, 1, 0, SLIP_ERRORS);
  endtask

  // ==========================================================================
  // Re-centring
  // ==========================================================================

  task automatic recover(string what, int events, int limit_symbols = LOCK_SYMBOLS,
                         int limit_a_symbols = 0);
    expect_events(what, events, OVERRUN_A | OVERRUN_B | RXOVF_A | RXOVF_B);
    wait_lock(limit_symbols, limit_a_symbols);
    realign_both(300, what);
    clear_counts();
    check_ab.measure = 1'b1;
    check_ba.measure = 1'b1;
    symbols(80);
    check_clean(what, 50);
    if (check_ab.latency_symbols() > 36.0 || check_ba.latency_symbols() > 36.0)
      fail($sformatf("%s: regeneration latency %0.2f and %0.2f symbols", what,
                     check_ab.latency_symbols(), check_ba.latency_symbols()));
    note($sformatf("%s: latency %0.2f and %0.2f symbols after re-centring", what,
                   check_ab.latency_symbols(), check_ba.latency_symbols()));
    check_ab.measure = 1'b0;
    check_ba.measure = 1'b0;
  endtask

  task automatic run_recentre();
    real here_a;
    real here_b;
    real after_a;
    real after_b;
    watchdog_ns = 9.0e6;
    start_traffic();

    // Missing ticks
    clear_counts();
    vcxo.stopped = 1'b1;
    #(8000.0);
    vcxo.stopped = 1'b0;
    symbols(4);
    recover("tx_clk stopped", RECENTRE_A | RECENTRE_B, LOCK_SYMBOLS, KEPT_PHASE_SYMBOLS);

    // Missing samples, line A words and line B clock
    clear_counts();
    check_ba.excused = 1'b0;
    line_a.words_off = 1'b1;
    #(4000.0);
    line_a.words_off = 1'b0;
    symbols(4);
    expect_events("line A words stopped", RECENTRE_A, RECENTRE_B);
    recover("line A words stopped", RECENTRE_A);

    clear_counts();
    line_b.clock_off = 1'b1;
    #(4000.0);
    line_b.clock_off = 1'b0;
    symbols(4);
    expect_events("line B clock stopped", RECENTRE_B, RECENTRE_A);
    recover("line B clock stopped", RECENTRE_B);

    // Occupancy above 12, with ticks 3.5 us apart and no tick time-out
    clear_counts();
    vcxo.stopped = 1'b1;
    #(2200.0);
    vcxo.stopped = 1'b0;
    symbols(4);
    recover("occupancy above 12", RECENTRE_A | RECENTRE_B, LOCK_SYMBOLS, KEPT_PHASE_SYMBOLS);

    // Tick time-out alone
    // tx_clk stops for 2.8 us, so the ticks are about 4.1 us apart, past the
    // time-out of 512 core cycles (3.84 us). Both AFEs run at 30% of their
    // rate meanwhile, a sample every 145 core cycles, so no sample goes
    // missing and the occupancy rises by only 2.6 samples, inside the
    // re-centre limits: only the time-out can re-centre the lines.
    clear_counts();
    occupancy(LINE_A, here_a);
    occupancy(LINE_B, here_b);
    line_a.afe_ppm = -700000.0;
    line_b.afe_ppm = -700000.0;
    vcxo.stopped = 1'b1;
    #(2800.0);
    vcxo.stopped = 1'b0;
    line_a.afe_ppm = 0.0;
    line_b.afe_ppm = 0.0;
    symbols(4);
    occupancy(LINE_A, after_a);
    occupancy(LINE_B, after_b);
    note($sformatf("tick time-out: occupancy %0.3f and %0.3f before, %0.3f and %0.3f after",
                   here_a, here_b, after_a, after_b));
    expect_events("tick time-out", RECENTRE_A | RECENTRE_B, RXOVF_A | RXOVF_B);
  endtask

  // ==========================================================================
  // Each reset alone in traffic
  // ==========================================================================

  task automatic soft_reset(int bits, real hold_symbols);
    reg_write(REG_RESET, bits);
    symbols(hold_symbols);
    reg_write(REG_RESET, 0);
    if (hold_symbols > 0.0)
      note($sformatf("RESET 0x%02h held for %0.0f symbols and released", bits, hold_symbols));
  endtask

  // Waits so that a write started now sets its register about offset_ns
  // after the start of a phase-0 word on the transmit lanes. Both ports
  // count from the same reset, so their phase-0 words start together.
  localparam real WRITE_EDGE_NS = 23.0 * 50.0 + 25.0;

  task automatic aim_at_phase0(real offset_ns);
    real symbol_ns;
    real target;
    symbol_ns = 64.0 * vcxo.period_ns;
    if (!monitor_a.locked)
      fail("transmit reset: line A transmit words not locked before the aimed reset");
    target = monitor_a.phase0_ns + offset_ns;
    while (target - $realtime < WRITE_EDGE_NS + 50.0)
      target += symbol_ns;
    #(target - WRITE_EDGE_NS - $realtime);
  endtask

  task automatic run_resets();
    longint cut_a;
    longint cut_b;
    int  ticks_before;
    int  ticks_after;
    real count_start;
    real reset_start;
    real reset_end;
    real allowed;
    int  value;
    int  offset_before;
    real held;
    watchdog_ns = 12.0e6;
    start_traffic();

    // Line A: line B's payload carries on
    reg_write(LINE_A + LOCK_THR, 'h1100);
    clear_counts();
    check_ba.excused = 1'b1;
    offset_before = int'(check_ba.offset);
    reg_write(REG_RESET, RESET_LINE_A);
    note("line A reset asserted");
    reg_expect(LINE_A + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "line A reset: LOCK_THR in reset");
    reg_expect(LINE_A + MSE, MSE_RESET, 'hFFFF, "line A reset: MSE in reset");
    reg_expect(LINE_A + ECHO_STEP, ECHO_STEP_RESET, 'hFFFF, "line A reset: ECHO_STEP in reset");
    reg_write(LINE_A + LOCK_THR, 'h0F00);
    reg_write(LINE_A + FORCE, 1);
    reg_read(REG_STATUS, value);
    if ((value & VCXO_HOLD) == 0)
      fail($sformatf("line A reset: STATUS 0x%04h, modulator not held", value));
    symbols(6);
    reg_write(REG_RESET, 0);
    note("line A reset released");
    reg_write(LINE_A + LOCK_THR, LOCK_THR_RESET);
    reg_expect(LINE_A + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "line A reset: write right after release");
    reg_expect(LINE_A + SLIP_COUNT, 0, 'hFFFF, "line A reset: FORCE in reset");
    symbols(8);
    check_ba.excused = 1'b0;
    expect_events("line A reset", RECENTRE_A | TXUNF_A, RECENTRE_B | SLIP_B | OVERRUN_A | OVERRUN_B);
    reg_read(REG_STATUS, value);
    if ((value & LOCK_B) == 0)
      fail("line A reset: line B lost lock");
    symbols(100);
    if (int'(check_ba.offset) != offset_before)
      fail("line A reset: line B payload moved on line A transmit");
    check_direction("line A reset", "line B to line A", 1, 80, 0, 0, 0);
    reg_expect(LINE_B + SLIP_COUNT, 0, 'hFFFF, "line A reset: line B slips");
    reg_expect(LINE_B + RECENTRE_COUNT, 0, 'hFFFF, "line A reset: line B re-centring");
    recover("line A reset", 0);

    // Line B
    clear_counts();
    check_ab.excused = 1'b1;
    soft_reset(RESET_LINE_B, 6);
    reg_expect(LINE_B + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "line B reset: access after release");
    symbols(8);
    check_ab.excused = 1'b0;
    expect_events("line B reset", RECENTRE_B | TXUNF_B, RECENTRE_A | SLIP_A);
    recover("line B reset", 0);

    // Receive port A: line A's transmitter carries on
    clear_counts();
    soft_reset(RESET_RX_A, 6);
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "receive port A reset: access after release");
    reg_read(REG_STATUS, value);
    if ((value & VCXO_HOLD) == 0)
      fail($sformatf("receive port A reset: STATUS 0x%04h, VCXO loop not frozen", value));
    symbols(30);
    expect_events("receive port A reset", RECENTRE_A, RECENTRE_B | SLIP_B | TXUNF_A | TXUNF_B);
    check_direction("receive port A reset", "line B to line A", 1, 30, 0, 0, 0);
    recover("receive port A reset", 0);

    // Receive port B
    clear_counts();
    soft_reset(RESET_RX_B, 6);
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "receive port B reset: access after release");
    symbols(30);
    expect_events("receive port B reset", RECENTRE_B, RECENTRE_A | SLIP_A | TXUNF_A | TXUNF_B);
    check_direction("receive port B reset", "line A to line B", 0, 30, 0, 0, 0);
    recover("receive port B reset", 0);

    // Transmit ports: lanes low, no false frame tick
    // The reset is aimed into a phase-0 word, which it cuts. Taken as whole,
    // that word would give the shaping check a false x for the symbol two
    // back, and all seven of its other words would fail.
    clear_counts();
    check_ab.excused = 1'b1;
    check_ba.excused = 1'b1;
    cut_a = monitor_a.cut_words;
    cut_b = monitor_b.cut_words;
    reg_read(REG_TICK_COUNT, ticks_before);
    count_start = $realtime;
    aim_at_phase0(20.0);
    reg_write(REG_RESET, RESET_TX);
    reset_start = $realtime;
    #(300.0);
    monitor_a.quiet = 1'b1;
    monitor_b.quiet = 1'b1;
    monitor_a.quiet_clocks = 0;
    symbols(6);
    monitor_a.quiet = 1'b0;
    monitor_b.quiet = 1'b0;
    quiet_check("transmit reset");
    if (monitor_a.quiet_clocks < 6 * 64 - 10)
      fail("transmit reset: forwarded clock stopped in reset");
    reg_write(REG_RESET, 0);
    reset_end = $realtime - 200.0;
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "transmit reset: access after release");
    symbols(4);
    note($sformatf("transmit reset: %0d and %0d words cut, at phase %0d and %0d",
                   monitor_a.cut_words - cut_a, monitor_b.cut_words - cut_b,
                   monitor_a.cut_phase, monitor_b.cut_phase));
    if (monitor_a.cut_words != cut_a + 1 || monitor_b.cut_words != cut_b + 1)
      fail($sformatf("transmit reset: %0d and %0d words cut, where one a line was expected",
                     monitor_a.cut_words - cut_a, monitor_b.cut_words - cut_b));
    if (monitor_a.cut_phase != 0 || monitor_b.cut_phase != 0)
      fail($sformatf("transmit reset: words of phase %0d and %0d cut, not the phase-0 words aimed at",
                     monitor_a.cut_phase, monitor_b.cut_phase));
    reg_read(REG_TICK_COUNT, ticks_after);
    ticks_after = (ticks_after - ticks_before) & 'hFFFF;
    allowed = ($realtime - count_start - (reset_end - reset_start)) / (64.0 * vcxo.period_ns) + 2.0;
    note($sformatf("transmit reset: %0d frames started, at most %0.1f ticks outside reset",
                   ticks_after, allowed));
    if (ticks_after > allowed)
      fail($sformatf("transmit reset: %0d frames started where at most %0.1f ticks came",
                     ticks_after, allowed));
    symbols(4);
    check_ab.excused = 1'b0;
    check_ba.excused = 1'b0;
    expect_events("transmit reset", RECENTRE_A | RECENTRE_B, OVERRUN_A | OVERRUN_B);
    recover("transmit reset", 0, KEPT_PHASE_SYMBOLS);

    // Pad reset in traffic, read in its first cycle after release
    rst_n = 1'b0;
    vcxo_sense = 1'b0;
    monitor_a.enable = 1'b0;
    monitor_b.enable = 1'b0;
    #(1000.0);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "pad reset: read in the first cycle after");
    vcxo_sense = 1'b1;
    monitor_a.enable = 1'b1;
    monitor_b.enable = 1'b1;
    reg_expect(REG_RESET, 0, 'h001F, "pad reset: RESET");
    reg_expect(LINE_A + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "pad reset: LOCK_THR");
    wait_lock();
    check_ab.realign();
    check_ba.realign();
    recover("pad reset", RECENTRE_A | RECENTRE_B);
  endtask

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================

  // A soft reset is held for the shortest time that two SPI writes allow,
  // and each step moves its start by one core cycle against the crossings.
  task automatic run_min_resets();
    int value;
    watchdog_ns = 6.0e6;

    // From the random start, reset of exactly 1 us
    power_up(1000.0);
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "minimum pad reset: ID");
    reg_expect(REG_VCXO_CFG, VCXO_CFG_RESET, 'hFFFF, "minimum pad reset: VCXO_CFG");
    reg_expect(REG_RESET, 0, 'h001F, "minimum pad reset: RESET");
    quiet_check("minimum pad reset");

    // Pad reset across an SPI write crossing into core_clk
    for (int step = 0; step < 12; step++) begin
      fork
        reg_write(LINE_B + LOCK_THR, 'h0123);
        begin
          #(24 * 50.0 - 25.0 + step * 7.5);
          rst_n = 1'b0;
          #(1000.0);
          rst_n = 1'b1;
        end
      join
      #(400.0);
      reg_expect(LINE_B + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "pad reset across a write");
      reg_write(LINE_B + LOCK_THR, 'h0456);
      reg_expect(LINE_B + LOCK_THR, 'h0456, 'hFFFF, "write after a pad reset across a write");
    end

    // Soft resets across the sample, tick and frame crossings
    for (int step = 0; step < 44; step++) begin
      #(step % 2 == 0 ? 7.5 : 15.0);
      soft_reset(RESET_RX_A | RESET_RX_B, 0.0);
    end
    for (int step = 0; step < 24; step++) begin
      #(step * 7.5 + 20.206);
      soft_reset(RESET_TX, 0.0);
    end
    for (int step = 0; step < 24; step++) begin
      #(step * 7.5 * 7.0);
      soft_reset(RESET_LINE_A | RESET_LINE_B, 0.0);
    end
    soft_reset('h1F, 0.0);

    // Pad reset over all soft resets
    reg_write(REG_RESET, 'h1F);
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    @(posedge core_clk);
    reg_expect(REG_RESET, 0, 'h001F, "pad reset over the soft resets");
    reg_read(REG_EVENTS, value);
    if ((value & (RXOVF_A | RXOVF_B | TXOVF_A | TXOVF_B)) != 0)
      fail($sformatf("minimum resets: EVENTS 0x%04h shows a FIFO fault", value));

    // Traffic afterwards
    wait_lock();
    realign_both(200, "after the minimum resets");
    clear_counts();
    symbols(150);
    check_clean("after the minimum resets", 100);
    expect_events("after the minimum resets", 0, 'hFFF);
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Each line's transmit payload while the other line is silent
  // Index 0 counts line A's transmitter (line B's payload), 1 line B's.
  bit silent_watch     = 1'b0;
  int silent_zeros [2] = '{0, 0};
  int silent_fours [2] = '{0, 0};
  int silent_others[2] = '{0, 0};

  task automatic silent_count(int side, bit ok, logic [2:0] payload);
    if (silent_watch) begin
      if (ok && payload == 3'd0 && silent_fours[side] == 0)
        silent_zeros[side]++;
      else if (ok && payload == 3'd4)
        silent_fours[side]++;
      else
        silent_others[side]++;
    end
  endtask

  always @(sym_toggle_a)
    silent_count(0, sym_ok_a, sym_payload_a);

  always @(sym_toggle_b)
    silent_count(1, sym_ok_b, sym_payload_b);

  task automatic line_defaults(int line, string what);
    reg_expect(line + ECHO_STEP, ECHO_STEP_RESET, 'hFFFF, {what, " ECHO_STEP"});
    reg_expect(line + FSE_STEP, FSE_STEP_RESET, 'h001F, {what, " FSE_STEP"});
    reg_expect(line + DPLL_GAIN, DPLL_GAIN_RESET, 'h00FF, {what, " DPLL_GAIN"});
    reg_expect(line + LOCK_THR, LOCK_THR_RESET, 'hFFFF, {what, " LOCK_THR"});
    reg_expect(line + SLIP_COUNT, 0, 'hFFFF, {what, " SLIP_COUNT"});
    reg_expect(line + FORCE, 0, 'hFFFF, {what, " FORCE"});
    reg_expect(line + ECHO_CTRL, 0, 'h0001, {what, " ECHO_CTRL"});
    for (int k = 1; k <= 8; k++)
      reg_expect(line + PRECODER + k, 0, 'h0FFF, {what, " PRECODER"});
  endtask

  // One forward FORCE on line A, judged at the occupancy read before it
  task automatic force_forward(string what, output bit made);
    real here;
    int  value;
    occupancy(LINE_A, here);
    reg_write(LINE_A + FORCE, 1);
    symbols(4);
    reg_read(LINE_A + SLIP_COUNT, value);
    note($sformatf("%s: occupancy %0.3f, SLIP_COUNT 0x%04h", what, here, value));
    made = here >= FORCE_FORWARD_FROM + 0.05;
    if (here < FORCE_FORWARD_FROM - 0.05 && value != 0)
      fail($sformatf("%s from %0.3f samples: SLIP_COUNT 0x%04h, the FORCE was not dropped",
                     what, here, value));
    if (made && (value & 'hFF) != 1)
      fail($sformatf("%s from %0.3f samples: SLIP_COUNT 0x%04h", what, here, value));
    if (made && here - 3.972 >= 4.1 && here - 3.972 < 5.4 && (value >> 8) != 1)
      fail($sformatf("%s to %0.3f samples: no slip back", what, here - 3.972));
    if (made && here - 3.972 >= 5.6 && (value >> 8) != 0)
      fail($sformatf("%s to %0.3f samples: a slip back", what, here - 3.972));
    reg_write(LINE_A + SLIP_COUNT, 0);
  endtask

  task automatic run_regmap();
    real aim;
    bit  made;
    int unlisted [9] = '{'h08, 'h0F, 'h1C, 'h20, 'h29, 'h2F, 'h3C, 'h50, 'h7F};
    int value;
    int first;
    int second;
    watchdog_ns = 3.0e6;
    power_up(1000.0);

    // Values after reset
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "ID");
    reg_expect(REG_RESET, 0, 'h001F, "RESET after reset");
    reg_expect(REG_VCXO_CFG, VCXO_CFG_RESET, 'h0FF1, "VCXO_CFG after reset");
    reg_expect(REG_VCXO_U, 'h8000, 'hFFFF, "VCXO_U held before lock");
    reg_expect(REG_STATUS, VCXO_HOLD, LOCK_A | LOCK_B | VCXO_HOLD, "STATUS before lock");
    line_defaults(LINE_A, "line A");
    line_defaults(LINE_B, "line B");
    reg_expect(LINE_A + PAYLOAD, 0, 'h7FF8, "line A PAYLOAD");

    // Read-only registers ignore writes
    reg_write(REG_ID, 'h1234);
    reg_expect(REG_ID, 'hA5B1, 'hFFFF, "ID after a write");
    reg_read(REG_TICK_COUNT, first);
    reg_write(REG_TICK_COUNT, 0);
    reg_read(REG_TICK_COUNT, second);
    if (((second - first) & 'hFFFF) < 2 || ((second - first) & 'hFFFF) > 6)
      fail($sformatf("TICK_COUNT went from %0d to %0d over two accesses", first, second));
    reg_write(REG_VCXO_U, 'h1234);
    reg_expect(REG_VCXO_U, 'h8000, 'hFFFF, "VCXO_U after a write");
    reg_write(LINE_B + MSE, 0);
    reg_read(LINE_B + MSE, value);
    if (value == 0)
      fail("MSE took a write");

    // Unlisted addresses
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 'hFFFF);
      reg_expect(unlisted[i], 0, 'hFFFF, "unlisted address");
    end

    // Read and write registers, both lines
    reg_write(LINE_A + PRECODER + 3, 'h0A5C);
    reg_write(LINE_B + PRECODER + 8, 'h05A3);
    reg_write(LINE_B + DPLL_GAIN, 'h0071);
    reg_write(LINE_A + FSE_STEP, 'h0011);
    reg_expect(LINE_A + PRECODER + 3, 'h0A5C, 'h0FFF, "PRECODER 3 line A");
    reg_expect(LINE_B + PRECODER + 3, 0, 'h0FFF, "PRECODER 3 line B untouched");
    reg_expect(LINE_B + PRECODER + 8, 'h05A3, 'h0FFF, "PRECODER 8 line B");
    reg_expect(LINE_B + DPLL_GAIN, 'h0071, 'h00FF, "DPLL_GAIN line B");
    reg_expect(LINE_A + DPLL_GAIN, DPLL_GAIN_RESET, 'h00FF, "DPLL_GAIN line A untouched");
    reg_expect(LINE_A + FSE_STEP, 'h0011, 'h001F, "FSE_STEP line A");
    reg_write(LINE_A + PRECODER + 3, 0);
    reg_write(LINE_B + PRECODER + 8, 0);
    reg_write(LINE_B + DPLL_GAIN, DPLL_GAIN_RESET);
    reg_write(LINE_A + FSE_STEP, FSE_STEP_RESET);
    reg_write(REG_VCXO_CFG, 'h0750);
    reg_expect(REG_VCXO_CFG, 'h0750, 'h0FF1, "VCXO_CFG");
    reg_expect(REG_VCXO_U, 'h8000, 'hFFFF, "VCXO_U with the loop off");
    vcxo.settle(1);
    if (vcxo.density > 0.5 + 1.0 / vcxo.WINDOW || vcxo.density < 0.5 - 1.0 / vcxo.WINDOW)
      fail($sformatf("vcxo_ctrl density %0.5f with the loop off", vcxo.density));
    reg_write(REG_VCXO_CFG, VCXO_CFG_RESET);

    // A write cut short writes nothing
    spi.short_write(7'(LINE_A + LOCK_THR), 16'h0777, 23);
    reg_expect(LINE_A + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "write of 23 bits");
    spi.short_write(7'(LINE_A + LOCK_THR), 16'h0777, 8);
    reg_expect(LINE_A + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "write of 8 bits");

    // Events: write one to clear, the re-centring after reset is set
    reg_read(REG_EVENTS, value);
    if ((value & (RECENTRE_A | RECENTRE_B)) != (RECENTRE_A | RECENTRE_B))
      fail($sformatf("EVENTS 0x%04h lacks the re-centring after reset", value));
    reg_write(REG_EVENTS, RECENTRE_A);
    reg_expect(REG_EVENTS, RECENTRE_B, RECENTRE_A | RECENTRE_B, "EVENTS after clearing one bit");
    reg_write(REG_EVENTS, 'hFFFF);

    // Read-clear counters and FRAME_MAX
    reg_read(REG_FRAME_MAX, value);
    if (value < 162 || value > 172)
      fail($sformatf("FRAME_MAX reads %0d", value));
    reg_read(LINE_A + RECENTRE_COUNT, value);
    if (value < 1)
      fail("RECENTRE_COUNT did not count the re-centring after reset");
    reg_write(LINE_A + RECENTRE_COUNT, 'h5555);
    reg_expect(LINE_A + RECENTRE_COUNT, 0, 'hFFFF, "RECENTRE_COUNT after a write");

    // Forced slips: dropped below the limit, counted above it, both bits
    // none, held line none
    // Line A rests below FORCE_FORWARD_FROM, so its first FORCE must be
    // dropped. It is then placed at 8.8 samples, from where the slip lands
    // between 4.0 and 5.5 and the next tick slips back.
    force_forward("FORCE forward at rest", made);
    if (made)
      fail("FORCE forward at rest: line A rests above the forward limit, so no FORCE was dropped");
    line_a.path_rate_ns = 8.0;
    place_occupancy(LINE_A, 8.8);
    line_a.path_rate_ns = 2.0;
    force_forward("FORCE forward", made);
    if (!made)
      fail("FORCE forward: placed occupancy not above the forward limit");
    reg_write(LINE_A + FORCE, 3);
    symbols(4);
    reg_expect(LINE_A + SLIP_COUNT, 0, 'hFFFF, "FORCE with both bits");
    reg_write(LINE_B + ECHO_CTRL, 1);
    reg_expect(LINE_B + ECHO_CTRL, 1, 'h0001, "ECHO_CTRL line B");
    reg_write(REG_RESET, RESET_LINE_B);
    reg_expect(LINE_B + ECHO_CTRL, 0, 'h0001, "ECHO_CTRL in line B reset");
    reg_expect(LINE_B + DPLL_FREQ, 0, 'hFFFF, "DPLL_FREQ in line B reset");
    reg_write(LINE_B + FORCE, 1);
    reg_write(LINE_B + LOCK_THR, 'h0222);
    reg_expect(LINE_B + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "write to a line in reset");
    reg_read(REG_STATUS, value);
    reg_write(REG_RESET, 0);
    symbols(4);
    reg_expect(LINE_B + SLIP_COUNT, 0, 'hFFFF, "FORCE in reset");
    reg_expect(LINE_B + LOCK_THR, LOCK_THR_RESET, 'hFFFF, "write lost in reset");
    reg_expect(LINE_B + PAYLOAD, 0, 'h8000, "PAYLOAD valid before the traceback has filled");

    // Ticks faster than frames
    // The frames fall behind the ticks until each word is written before
    // the previous one is popped. The transmit FIFO then holds two words at
    // most, so TXOVF must stay clear. Ticks 3% fast put the frames some 60
    // core cycles behind in 17 frames; 1.3% fast then move each word's write
    // by 0.8 cycle a frame across the pop of the word before, so that the
    // FIFO is written while it holds a word in about eight frames in a row,
    // at eight read pointers in turn, and again as the frames catch up.
    reg_write(REG_EVENTS, 'hFFFF);
    vcxo.offset_ppm = 30000.0;
    symbols(17);
    vcxo.offset_ppm = 13000.0;
    symbols(25);
    vcxo.offset_ppm = 0.0;
    symbols(10);
    expect_events("ticks faster than frames", OVERRUN_A | OVERRUN_B, TXOVF_A | TXOVF_B);
    reg_write(REG_FRAME_MAX, 0);
    symbols(4);
    reg_read(REG_FRAME_MAX, value);
    if (value < 162 || value > 172)
      fail($sformatf("FRAME_MAX reads %0d after overrun", value));

    // FRAME_MAX cleared in the cycle of a frame end
    // The tick toggles 23.5 tx_clk periods after the forwarded clock takes
    // the frame strobe of a phase-0 word, and the frame ends about 172 core
    // cycles later. Writes two frames apart, whose 24th spi_sck edge comes
    // 1,175 ns after they start, step one core cycle at a time across that
    // point and so meet the frame end once.
    @(sym_toggle_a);
    aim = real'(sym_time_a) / 1000.0 + 23.5 * vcxo.period_ns + 172.0 * core_period_ns - 1175.0;
    while (aim < $realtime + 200.0)
      aim += 64.0 * vcxo.period_ns;
    for (int step = -16; step <= 16; step++) begin
      #(aim + step * core_period_ns - $realtime);
      reg_write(REG_FRAME_MAX, 0);
      aim += 128.0 * vcxo.period_ns;
    end
    symbols(2);
    reg_read(REG_FRAME_MAX, value);
    if (value < 162 || value > 172)
      fail($sformatf("FRAME_MAX reads %0d after clears across the frame", value));

    // Equalizer in saturation
    // With FSE_MU at zero each update outgrows the taps, so taps and output
    // run into their limits and the MSE must rise above LOCK_THR.
    reg_write(LINE_A + FSE_STEP, 0);
    line_a.level_gain = 2.0;
    symbols(40);
    line_a.level_gain = 1.0;
    reg_read(LINE_A + MSE, value);
    if (value <= LOCK_THR_RESET)
      fail($sformatf("FSE_MU 0: line A MSE %0d not above LOCK_THR", value));

    // Echo training at the largest step
    // TRAIN updates every frame whatever the lock state, and with a retrain
    // MU of zero the coefficients and both replicas run into saturation, so
    // the MSE must rise above LOCK_THR. Line B has not locked yet in this
    // run and its MSE rises under TRAIN even without the canceller, so the
    // offsets run checks the same from lock.
    reg_read(LINE_B + MSE, first);
    reg_write(LINE_B + ECHO_STEP, 'h100F);
    reg_write(LINE_B + ECHO_CTRL, 1);
    symbols(30);
    reg_read(LINE_B + MSE, value);
    note($sformatf("TRAIN with MU 0: line B MSE %0d before, %0d after", first, value));
    if (value <= LOCK_THR_RESET)
      fail($sformatf("TRAIN with MU 0: line B MSE %0d not above LOCK_THR", value));
    soft_reset(RESET_LINE_B, 0.0);
    reg_expect(LINE_B + ECHO_CTRL, 0, 'h0001, "ECHO_CTRL after line B reset");

    // Receive FIFO overflow
    // The ring pops nothing during its clearing pass, and line A's AFE at
    // twice its rate delivers about 12 samples in those 256 cycles.
    reg_write(REG_EVENTS, 'hFFFF);
    line_a.afe_ppm = 1.0e6;
    soft_reset(RESET_LINE_A, 0.0);
    symbols(2);
    line_a.afe_ppm = 0.0;
    reg_expect(LINE_A + FSE_STEP, FSE_STEP_RESET, 'h001F, "FSE_STEP after line A reset");
    expect_events("receive FIFO full", RXOVF_A, RXOVF_B | TXOVF_A | TXOVF_B);

    // Clipped AFE samples on line B
    line_b.level_gain = 3.0;
    symbols(12);
    line_b.level_gain = 1.0;

    // Silent lines from a line reset
    // With no far end and no echo every sample is zero, so a delay line
    // cleared by the reset gives y = 0 in every frame, which the decoder
    // turns into payload 4 in every symbol. Each line sends zeros until the
    // other's traceback has filled. y = 0 ties many path metrics, so the
    // decoders' tie rules (section 5.3) decide this payload.
    check_ab.excused = 1'b1;
    check_ba.excused = 1'b1;
    line_a.level_gain = 0.0;
    line_a.echo_gain = 0.0;
    line_b.level_gain = 0.0;
    line_b.echo_gain = 0.0;
    reg_write(REG_RESET, RESET_LINE_A | RESET_LINE_B);
    reg_write(REG_RESET, 0);
    symbols(6);
    silent_zeros = '{0, 0};
    silent_fours = '{0, 0};
    silent_others = '{0, 0};
    silent_watch = 1'b1;
    symbols(40);
    silent_watch = 1'b0;
    for (int side = 0; side < 2; side++) begin
      note($sformatf("silent line %s: line %s sent %0d zeros, then %0d fours and %0d others",
                     side == 0 ? "B" : "A", side == 0 ? "A" : "B", silent_zeros[side],
                     silent_fours[side], silent_others[side]));
      if (silent_zeros[side] < 10 || silent_fours[side] < 10 || silent_others[side] != 0)
        fail($sformatf("silent line %s: %0d zeros, %0d fours and %0d others on line %s",
                       side == 0 ? "B" : "A", silent_zeros[side], silent_fours[side],
                       silent_others[side], side == 0 ? "A" : "B"));
    end
    line_a.level_gain = 1.0;
    line_a.echo_gain = 0.01;
    line_b.level_gain = 1.0;
    line_b.echo_gain = 0.01;

    // Test mode: every clock from the core_clk pad
    reg_write(REG_EVENTS, 'hFFFF);
    monitor_a.enable = 1'b0;
    monitor_b.enable = 1'b0;
    test_mode = 1'b1;
    repeat (4)
      @(posedge core_clk);
    value = 0;
    for (int edge_count = 0; edge_count < 64; edge_count++) begin
      @(core_clk);
      #(core_period_ns / 4.0);
      if (txa_clk !== ~core_clk || txb_clk !== ~core_clk)
        value++;
    end

    // The receive ports run on core_clk too, one word for each frame strobe,
    // so both lines keep their samples and neither re-centres.
    #(3000.0);
    test_mode = 1'b0;
    if (value != 0)
      fail($sformatf("test mode: forwarded clocks off core_clk in %0d of 64 half periods", value));
    symbols(4);
    expect_events("test mode", 0, RECENTRE_A | RECENTRE_B | RXOVF_A | RXOVF_B);

    run_twins();
  endtask

  // ==========================================================================
  // Twin lines
  // ==========================================================================

  // With line B's pins a copy of line A's, both lines run the same
  // arithmetic on the same samples, so every result must agree. Each
  // transmit port carries the other line's payload, and the lanes are
  // compared in every tx_clk cycle. Line registers change at each frame, so
  // they are compared while tx_clk stands still and no frame starts.
  localparam int TWIN_REGISTERS [6] = '{MSE, OCCUPANCY, DPLL_FREQ, SLIP_COUNT, RECENTRE_COUNT,
                                        PAYLOAD};

  bit twin_watch  = 1'b0;
  int twin_faults = 0;

  always @(negedge tx_clk)
    if (twin_watch && (txa_data !== txb_data || txa_frame !== txb_frame))
      twin_faults++;

  function automatic bit pairs_differ(int value, int mask);
    return ((value ^ (value >> 1)) & mask) != 0;
  endfunction

  task automatic twin_freeze();
    vcxo.stopped = 1'b1;
    #(2000.0);
  endtask

  task automatic twin_compare(string what);
    int value_a;
    int value_b;
    int value;
    foreach (TWIN_REGISTERS[i]) begin
      reg_read(LINE_A + TWIN_REGISTERS[i], value_a);
      reg_read(LINE_B + TWIN_REGISTERS[i], value_b);
      if (value_a != value_b)
        fail($sformatf("%s: line register 0x%02h reads 0x%04h on line A, 0x%04h on line B",
                       what, TWIN_REGISTERS[i], value_a, value_b));
    end
    reg_read(REG_STATUS, value);
    if (pairs_differ(value, LOCK_A | CLEAR_A | RETRAIN_A))
      fail($sformatf("%s: STATUS 0x%04h differs between the lines", what, value));
    reg_read(REG_EVENTS, value);
    if (pairs_differ(value, 'h555))
      fail($sformatf("%s: EVENTS 0x%04h differs between the lines", what, value));
    reg_read(LINE_A + MSE, value);
    note($sformatf("%s: MSE %0d on both lines, lanes apart in %0d tx_clk cycles", what, value,
                   twin_faults));
    if (twin_faults != 0)
      fail($sformatf("%s: transmit lanes differ in %0d tx_clk cycles", what, twin_faults));
    twin_faults = 0;
  endtask

  // The first reset of the twins comes from the traffic of this run, in
  // which each line held its own samples. The lanes are compared from the
  // fall of rst_n, which cuts both serializers at once, because until then
  // each port still sends the payload of that traffic. Echo training from z
  // with the far end on then drives the replicas far from the echo, which
  // the twins must follow just the same. TRAIN is written to both lines
  // while tx_clk stands still, so that no frame sees one line training and
  // the other not. The restart of tx_clk comes after the tick time-out with
  // the ring some 80 samples ahead, so both lines re-centre by about 19
  // symbols.
  task automatic run_twins();
    int dc [4] = '{3072, 4096, -512, -2048};
    int value;
    twin = 1'b1;
    twin_faults = 0;
    fork
      begin
        @(negedge rst_n);
        twin_watch = 1'b1;
      end
    join_none

    // Pad reset with core_clk held, then hop windows
    // With LOCK_THR at 0 no window reaches lock, so every 32-pair window is
    // kept. Half a symbol more far-end delay leaves Gardner's detector without
    // pull, so a later window ends in a hop, which both twins must take in the
    // same frame.
    power_up(1000.0, 1'b1);
    twin_freeze();
    reg_write(LINE_A + LOCK_THR, 0);
    reg_write(LINE_B + LOCK_THR, 0);
    vcxo.stopped = 1'b0;
    symbols(34);
    line_a.far_delay_ns += 0.5 * SYMBOL_NS;
    symbols(66);
    twin_freeze();
    twin_compare("twin lines after a pad reset with core_clk held, across hop windows");
    line_a.far_delay_ns -= 0.5 * SYMBOL_NS;

    // Echo training
    reg_write(LINE_A + ECHO_CTRL, 1);
    reg_write(LINE_B + ECHO_CTRL, 1);
    vcxo.stopped = 1'b0;
    symbols(40);
    twin_freeze();
    twin_compare("twin lines in echo training");

    // Lock gained during pull-in
    // With LOCK_THR at its top every frame counts, so both lines gain lock
    // 128 frames after their reset, while Gardner's detector still pulls,
    // and each adds the mean of its proportional terms to its integrator.
    reg_write(REG_RESET, RESET_LINE_A | RESET_LINE_B);
    reg_write(REG_RESET, 0);
    reg_write(LINE_A + LOCK_THR, 'hFFFF);
    reg_write(LINE_B + LOCK_THR, 'hFFFF);
    vcxo.stopped = 1'b0;
    symbols(136);
    twin_freeze();
    reg_read(REG_STATUS, value);
    if ((value & (LOCK_A | LOCK_B)) != (LOCK_A | LOCK_B))
      fail($sformatf("twin lines: STATUS 0x%04h, no lock 136 frames after a reset with LOCK_THR 0xFFFF",
                     value));
    reg_read(LINE_A + DPLL_FREQ, value);
    note($sformatf("twin lines: lock gained, line A DPLL_FREQ %0d", signed'(16'(value))));
    twin_compare("twin lines gaining lock in pull-in");
    vcxo.stopped = 1'b0;

    // Constant samples
    // A constant y away from the levels ties path metrics in the trellis
    // decoder, where its tie rules (section 5.3) choose the payload.
    line_a.level_gain = 0.0;
    line_a.echo_gain = 0.0;
    foreach (dc[i]) begin
      line_a.dc_level = real'(dc[i]);
      reg_write(REG_RESET, RESET_LINE_A | RESET_LINE_B);
      reg_write(REG_RESET, 0);
      symbols(30);
    end
    twin_freeze();
    twin_compare("twin lines on constant samples");
    vcxo.stopped = 1'b0;
    line_a.dc_level = 0.0;
    line_a.level_gain = 1.0;
    line_a.echo_gain = 0.01;
    twin_watch = 1'b0;
    twin = 1'b0;
  endtask

  // ==========================================================================
  // Lock loss, VCXO loop limit and retrain length
  // ==========================================================================

  task automatic run_loops();
    int  value;
    real frame_ns;
    real tick_ns;
    real relock_ns;
    int  direction;
    int  freq_a;
    int  freq_b;
    int  reached;
    real waited;
    real start;
    watchdog_ns = 3.0e6;

    // Line A's channel carries a copy of the far-end signal 1.5 symbols
    // late, 5.5% of its level. It lies in the sample of equalizer tap 7, so
    // tap 7 must adapt to about -0.055 (section 5.1) before the MSE can fall
    // below LOCK_THR: without it the residual keeps the MSE near 6,700.
    line_a.ghost_gain = 0.055;
    power_up(1000.0);
    wait_lock();

    // Retrain cut to zero length while it runs
    // The ECHO_STEP write leaves the running count alone, and the slip then
    // restarts it at RETRAIN_LEN 0, which ends it.
    reg_read(REG_STATUS, value);
    if ((value & RETRAIN_B) == 0)
      fail($sformatf("loops: STATUS 0x%04h, no retrain after line B's lock", value));
    reg_write(LINE_B + ECHO_STEP, ECHO_STEP_RESET & 'h00FF);
    symbols(10);
    reg_read(REG_STATUS, value);
    if ((value & RETRAIN_B) == 0)
      fail("loops: writing RETRAIN_LEN 0 ended line B's retrain");
    safe_slip(LINE_B, direction);
    symbols(4);
    reg_read(REG_STATUS, value);
    if ((value & RETRAIN_B) != 0)
      fail("loops: line B still retrains after a slip with RETRAIN_LEN 0");
    reg_write(LINE_B + ECHO_STEP, ECHO_STEP_RESET);

    // Lock lost and regained on the MSE
    // With LOCK_THR at zero the MSE is above it in every frame, so line A
    // drops lock after 128 frames and the modulator is held until relock.
    reg_write(LINE_A + LOCK_THR, 0);
    wait_status(LOCK_A, 0, 136, "loops: lock kept with LOCK_THR 0", waited);
    note($sformatf("loops: line A lost lock %0.1f symbols after LOCK_THR 0", waited));
    if (waited < 124.0)
      fail($sformatf("loops: line A lost lock after %0.1f symbols", waited));
    reg_read(REG_STATUS, value);
    if ((value & (VCXO_HOLD | LOCK_B)) != (VCXO_HOLD | LOCK_B))
      fail($sformatf("loops: STATUS 0x%04h after line A lost lock", value));

    // Relock in a frame with a missing sample
    // LOCK_THR is written back 100 cycles into a frame, after its decision,
    // so the 128th frame from there gains lock. Line A's words stop for 32
    // AFE words so that a sample goes missing just before that frame's tick
    // and returns inside the frame. Eight samples are 2.014 symbols, so the
    // gap moves the phase by only 0.014 T. The modulator must stay frozen
    // through this lock. tx_clk is stopped after the frame, so that STATUS
    // is read before the re-centring that follows the gap.
    frame_ns = 64.0 * vcxo.period_ns;
    @(sym_toggle_a);
    tick_ns = real'(sym_time_a) / 1000.0 + 23.5 * vcxo.period_ns;
    while (tick_ns + 100.0 * core_period_ns - WRITE_EDGE_NS < $realtime + 20.0)
      tick_ns += frame_ns;
    #(tick_ns + 100.0 * core_period_ns - WRITE_EDGE_NS - $realtime);
    reg_write(LINE_A + LOCK_THR, LOCK_THR_RESET);
    reg_write(REG_EVENTS, 'hFFFF);
    tick_ns += 128.0 * frame_ns;
    #(tick_ns - 4.0 * frame_ns - $realtime);
    @(sym_toggle_a);
    relock_ns = real'(sym_time_a) / 1000.0 + 23.5 * vcxo.period_ns;
    relock_ns += $floor((tick_ns - relock_ns) / frame_ns + 0.5) * frame_ns;
    // Words stop 2150 ns before the tick and resume 454 ns after it. tx_clk
    // stops 650 ns after the tick, ahead of the next one, and the frame ends
    // 1290 ns after it, inside the 800 ns wait.
    #(relock_ns - 2150.0 - $realtime);
    @(posedge rxa_clk);
    line_a.words_off = 1'b1;
    repeat (256)
      @(posedge rxa_clk);
    line_a.words_off = 1'b0;
    #(relock_ns + 650.0 - $realtime);
    vcxo.stopped = 1'b1;
    #(800.0);
    reg_read(REG_STATUS, value);
    vcxo.stopped = 1'b0;
    note($sformatf("loops: STATUS 0x%04h after the 128th frame below LOCK_THR, with a sample missing",
                   value));
    if ((value & LOCK_A) == 0)
      fail($sformatf("loops: STATUS 0x%04h, no lock in the 128th frame below LOCK_THR", value));
    if ((value & VCXO_HOLD) == 0)
      fail($sformatf("loops: STATUS 0x%04h, modulator released by a lock in a frame with a missing sample",
                     value));

    // Relock after the re-centring
    symbols(2);
    wait_status(LOCK_A, LOCK_A, 136, "loops: no relock after the missing sample", waited);
    note($sformatf("loops: line A locked again %0.1f symbols after the missing sample", waited));
    if (waited < 124.0)
      fail($sformatf("loops: line A locked again after %0.1f symbols", waited));
    expect_events("loops: missing sample", RECENTRE_A, 0);
    symbols(2);
    reg_read(REG_STATUS, value);
    if ((value & (RETRAIN_A | VCXO_HOLD)) != RETRAIN_A)
      fail($sformatf("loops: STATUS 0x%04h after line A's relock", value));

    // VCXO loop integrator at its limit
    // KI at 15 and KP at 0, with line A's occupancy raised by a quarter
    // sample, drive IV into its clamp, so u must stay at 0xFFFF.
    reg_write(REG_VCXO_CFG, 'h0F01);
    line_a.path_rate_ns = 8.0;
    line_a.path_target_ns = line_a.path_ns - 0.25 * SAMPLE_NS;
    wait (line_a.path_ns == line_a.path_target_ns);
    symbols(8);
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(REG_VCXO_U, value);
      if (value != 'hFFFF)
        fail($sformatf("loops: VCXO_U 0x%04h with IV at its limit", value));
      symbols(4);
    end
    vcxo.settle(1);
    if (vcxo.density < 1.0 - 1.0 / vcxo.WINDOW)
      fail($sformatf("loops: vcxo_ctrl density %0.5f with VCXO_U at 0xFFFF", vcxo.density));

    // DPLL integrators at their bound
    // Each AFE is moved 300 ppm from its far end's rate, beyond the 122 ppm
    // that an integrator may hold, and KI at 0 makes every step in lock the
    // largest one. DPLL_FREQ must reach 31 on line A and -32 on line B and
    // never pass them. A noisy step can take it one LSB back inside.
    reg_write(LINE_A + DPLL_GAIN, 'h0002);
    reg_write(LINE_B + DPLL_GAIN, 'h0002);
    line_a.afe_ppm = 300.0;
    line_b.afe_ppm = -300.0;
    start = $realtime;
    reached = 0;
    while (reached != 3 && $realtime - start < 200 * SYMBOL_NS) begin
      reg_read(LINE_A + DPLL_FREQ, freq_a);
      reg_read(LINE_B + DPLL_FREQ, freq_b);
      if (freq_a == 31)
        reached |= 1;
      if (freq_b == 'hFFE0)
        reached |= 2;
    end
    note($sformatf("loops: DPLL_FREQ bounds reached (%0d of 3) after %0.0f symbols", reached,
                   ($realtime - start) / SYMBOL_NS));
    if (reached != 3)
      fail($sformatf("loops: DPLL_FREQ reads %0d and %0d after 200 symbols of 300 ppm",
                     signed'(16'(freq_a)), signed'(16'(freq_b))));
    for (int attempt = 0; attempt < 8; attempt++) begin
      reg_read(LINE_A + DPLL_FREQ, freq_a);
      reg_read(LINE_B + DPLL_FREQ, freq_b);
      if (signed'(16'(freq_a)) > 31 || signed'(16'(freq_b)) < -32)
        fail($sformatf("loops: DPLL_FREQ reads %0d and %0d, beyond its bound",
                       signed'(16'(freq_a)), signed'(16'(freq_b))));
    end
  endtask

  // ==========================================================================
  // Forced forward slips near the nominal occupancy
  // ==========================================================================

  // A forward slip from just above the limit brings the interpolator's
  // look-ahead up to the writer in the next frame. FORCEs on both lines with
  // only the MSE reads between keep it there in about every other frame.
  localparam real AHEAD_OCCUPANCY = 8.02;
  localparam int  AHEAD_SPACED    = 6;
  localparam int  AHEAD_RAPID     = 80;

  int ahead_allowed [2];
  int ahead_judged  [2];

  task automatic ahead_force(int line);
    real here;
    int  side;
    side = line == LINE_A ? 0 : 1;
    occupancy(line, here);
    reg_write(line + FORCE, 1);
    if (here >= FORCE_FORWARD_FROM + 0.05 || here < FORCE_FORWARD_FROM - 0.05)
      ahead_judged[side]++;
    if (here >= FORCE_FORWARD_FROM + 0.05)
      ahead_allowed[side]++;
  endtask

  task automatic ahead_slips(int line, output int forward);
    int back;
    int side;
    side = line == LINE_A ? 0 : 1;
    slip_counts(line, forward, back);
    note($sformatf("spaced FORCEs: line %s made %0d forward and %0d back slips, %0d of %0d judged FORCEs allowed",
                   line == LINE_A ? "A" : "B", forward, back, ahead_allowed[side],
                   ahead_judged[side]));
    if (forward < ahead_allowed[side]
        || forward > ahead_allowed[side] + AHEAD_SPACED - ahead_judged[side])
      fail($sformatf("spaced FORCEs: line %s made %0d forward slips where %0d of %0d judged FORCEs were allowed",
                     line == LINE_A ? "A" : "B", forward, ahead_allowed[side], ahead_judged[side]));
  endtask

  task automatic ahead_watch(string what);
    int value;
    reg_read(REG_STATUS, value);
    if ((value & (LOCK_A | LOCK_B)) != (LOCK_A | LOCK_B))
      fail($sformatf("%s: STATUS 0x%04h, lock lost", what, value));
    reg_read(REG_EVENTS, value);
    if ((value & (RECENTRE_A | RECENTRE_B)) != 0)
      fail($sformatf("%s: EVENTS 0x%04h, a line re-centred", what, value));
  endtask

  // A forward slip and the back slip after it skip one symbol and repeat
  // the next, which the checker sees as a lost and a repeated symbol or as
  // one wrong one.
  task automatic ahead_payload(string name, int checker_side, int slips);
    longint mismatches;
    longint lost;
    longint repeated;
    bit     aligned;
    if (checker_side == 0) begin
      mismatches = check_ab.mismatches;
      lost = check_ab.lost;
      repeated = check_ab.repeated;
      aligned = check_ab.aligned && check_ab.alignment_losses == 0;
    end else begin
      mismatches = check_ba.mismatches;
      lost = check_ba.lost;
      repeated = check_ba.repeated;
      aligned = check_ba.aligned && check_ba.alignment_losses == 0;
    end
    note($sformatf("spaced FORCEs, %s: %0d errors, %0d lost, %0d repeated over %0d slip pairs", name,
                   mismatches, lost, repeated, slips));
    if (!aligned)
      fail($sformatf("spaced FORCEs: %s payload lost its alignment", name));
    if (mismatches > slips * SLIP_ERRORS)
      fail($sformatf("spaced FORCEs: %s payload has %0d wrong symbols over %0d slip pairs", name,
                     mismatches, slips));
    if (lost != repeated || lost > slips)
      fail($sformatf("spaced FORCEs: %s payload lost %0d and repeated %0d symbols over %0d slip pairs",
                     name, lost, repeated, slips));
  endtask

  task automatic run_lookahead();
    int  forward_a;
    int  forward_b;
    int  value;
    int  highest [2];
    int  high;
    real here_a;
    real here_b;
    watchdog_ns = 3.0e6;

    // No echo, because each slip pair clears tap 0 of the replica and FORCEs
    // every few frames leave the canceller no frame to update.
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
    start_traffic();
    line_a.path_rate_ns = 8.0;
    line_b.path_rate_ns = 8.0;
    place_occupancy(LINE_B, AHEAD_OCCUPANCY);
    place_occupancy(LINE_A, AHEAD_OCCUPANCY);
    symbols(20);
    realign_both(200, "look-ahead alignment");
    clear_counts();

    // Spaced FORCEs with the payload checked
    ahead_allowed = '{0, 0};
    ahead_judged = '{0, 0};
    for (int count = 0; count < AHEAD_SPACED; count++) begin
      ahead_force(LINE_B);
      ahead_force(LINE_A);
      symbols(30);
    end
    ahead_slips(LINE_A, forward_a);
    ahead_slips(LINE_B, forward_b);
    ahead_watch("spaced FORCEs");
    ahead_payload("line A to line B", 0, forward_a);
    ahead_payload("line B to line A", 1, forward_b);

    // FORCEs every few frames
    check_ab.excused = 1'b1;
    check_ba.excused = 1'b1;
    highest = '{0, 0};
    high = 0;
    for (int count = 0; count < AHEAD_RAPID; count++) begin
      reg_write(LINE_B + FORCE, 1);
      reg_write(LINE_A + FORCE, 1);
      for (int side = 0; side < 2; side++) begin
        reg_read((side == 0 ? LINE_A : LINE_B) + MSE, value);
        if (value > highest[side])
          highest[side] = value;
        if (value >= LOCK_THR_RESET)
          high++;
      end
    end
    note($sformatf("FORCEs every few frames: MSE up to %0d and %0d", highest[0], highest[1]));
    if (high != 0)
      fail($sformatf("FORCEs every few frames: MSE up to %0d and %0d, not below LOCK_THR in %0d of %0d reads",
                     highest[0], highest[1], high, 2 * AHEAD_RAPID));
    ahead_watch("FORCEs every few frames");
    symbols(4);
    occupancy(LINE_A, here_a);
    occupancy(LINE_B, here_b);
    if (here_a < 5.5 || here_a > 10.5 || here_b < 5.5 || here_b > 10.5)
      fail($sformatf("FORCEs every few frames: occupancy %0.3f and %0.3f outside the slip window",
                     here_a, here_b));
    check_ab.excused = 1'b0;
    check_ba.excused = 1'b0;
    realign_both(100, "after FORCEs every few frames");
    symbols(40);
    check_clean("after FORCEs every few frames", 20);
  endtask

  // ==========================================================================
  // A steady transmit word
  // ==========================================================================

  // Line A's decoder gives payload 0 while line A is held in reset or
  // receives payload 0, so line B sends x = -480 in every symbol.
  localparam int STEADY_HOLD_READS  = 60;
  localparam int STEADY_AFTER_READS = 80;
  localparam int STEADY_ZERO_READS  = 200;

  // Line B must hold lock with its MSE below LOCK_THR, read in turn. The
  // first fault ends the watch.
  task automatic steady_watch(string what, int reads, output bit lost);
    int value;
    lost = 1'b0;
    for (int read = 0; read < reads && !lost; read++) begin
      reg_read(read % 2 == 0 ? REG_STATUS : LINE_B + MSE, value);
      if (read % 2 == 0 && (value & LOCK_B) == 0) begin
        fail($sformatf("%s: STATUS 0x%04h, line B lost lock after %0d reads", what, value, read));
        lost = 1'b1;
      end
      if (read % 2 == 1 && value >= LOCK_THR_RESET) begin
        fail($sformatf("%s: line B MSE %0d not below LOCK_THR after %0d reads", what, value, read));
        lost = 1'b1;
      end
    end
    if (lost)
      line_states();
  endtask

  task automatic run_steadyword();
    int  value;
    bit  lost;
    real waited;
    watchdog_ns = 4.0e6;

    // Line A held in reset through line B's retrain
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
    line_a.noise_rms = 8.0;
    line_b.noise_rms = 8.0;
    power_up(1000.0);
    wait_lock();
    for (int read = 0; read < 20; read++)
      reg_read(REG_STATUS, value);
    if ((value & RETRAIN_B) == 0)
      fail($sformatf("line A held: STATUS 0x%04h, line B not retraining", value));
    check_ba.excused = 1'b1;
    reg_write(REG_RESET, RESET_LINE_A);
    steady_watch("line A held in reset", STEADY_HOLD_READS, lost);
    reg_write(REG_RESET, 0);
    check_ba.realign();
    check_ba.excused = 1'b0;
    if (!lost)
      steady_watch("line A released", STEADY_AFTER_READS, lost);
    // Line A acquires again from its reset, which can take up to LOCK_SYMBOLS
    if (!lost) begin
      wait_status(LOCK_A, LOCK_A, LOCK_SYMBOLS, "line A released", waited);
      note($sformatf("line A in lock %0.0f symbols after the watch", waited));
      wait_aligned(100, "line A released");
      check_ba.clear();
      symbols(60);
      check_direction("line A released", "line B to line A", 1, 40, 0, 0, 0);
    end

    // Payload 0 from line A's far end, from lock
    line_a.noise_rms = 0.0;
    line_b.noise_rms = 0.0;
    line_a.echo_gain = 0.01;
    line_b.echo_gain = 0.01;
    power_up(1000.0);
    wait_lock();
    line_a.fixed_payload = 0;
    check_ab.excused = 1'b1;
    check_ba.realign();
    steady_watch("payload 0 on line A", 40, lost);
    check_ba.clear();
    if (!lost)
      steady_watch("payload 0 on line A", STEADY_ZERO_READS - 40, lost);
    if (!lost)
      check_direction("payload 0 on line A", "line B to line A", 1, 100, 0, 0, 0);
    line_a.fixed_payload = -1;
  endtask

  // ==========================================================================
  // Lock after echo training at a moved far-end phase
  // ==========================================================================

  // Each line in turn is trained from frame 13 to frame 712 after the pad
  // reset, with its own far end silent and the other sending. Its far end
  // starts as TRAIN is cleared, 0.60 (line A) or 0.70 symbol (line B) later
  // than the phase at which the replica was trained. The echo is 0.05 of the
  // transmit word through tap_echo at the word spacing (-22.1 dB of the
  // far-end power), which holds the MSE above 3 x LOCK_THR without a
  // replica. The line must lock within 4,000 frames of the far end's start
  // while the other keeps lock, and then regenerate the payload.
  localparam int  PHASE_TRAIN_FRAME = 13;
  localparam int  PHASE_START_FRAME = 712;
  localparam int  PHASE_LOCK_FRAMES = 4000;
  localparam int  PHASE_MEAN_FRAMES = 120;
  localparam int  PHASE_MSE_FRAMES  = 500;
  localparam int  PHASE_PAYLOAD     = 300;
  localparam real PHASE_ECHO        = 0.05;
  localparam real PHASE_MOVE_A      = 0.60;
  localparam real PHASE_MOVE_B      = 0.70;
  localparam real PHASE_TOLERANCE   = 0.05;
  localparam real PHASE_CASE_NS     = (PHASE_START_FRAME + PHASE_LOCK_FRAMES + 800) * SYMBOL_NS;
  localparam real WORD_NS           = SYMBOL_NS / 8.0;
  localparam real SILENT_NS         = 1.0e15;

  real phase_echo   = PHASE_ECHO;
  real phase_move_a = PHASE_MOVE_A;
  real phase_move_b = PHASE_MOVE_B;

  function automatic real phase_near(real phase, real reference);
    return phase - $floor(phase - reference + 0.5);
  endfunction

  // Mean phase of each line in symbols, unwrapped across slips
  task automatic phase_means(int frames, output real phase_a, output real phase_b);
    real start;
    real samples;
    real first_a;
    real first_b;
    real sum_a;
    real sum_b;
    int  reads;
    start = $realtime;
    sum_a = 0.0;
    sum_b = 0.0;
    reads = 0;
    while (reads == 0 || $realtime - start < frames * SYMBOL_NS) begin
      occupancy(LINE_A, samples);
      if (reads == 0)
        first_a = samples / SAMPLES_PER_SYMBOL;
      sum_a += phase_near(samples / SAMPLES_PER_SYMBOL, first_a);
      occupancy(LINE_B, samples);
      if (reads == 0)
        first_b = samples / SAMPLES_PER_SYMBOL;
      sum_b += phase_near(samples / SAMPLES_PER_SYMBOL, first_b);
      reads++;
    end
    phase_a = sum_a / reads;
    phase_b = sum_b / reads;
  endtask

  // DPLL move between two OCCUPANCY reads in symbols, later positive
  // Slips and re-centrings move the position by whole symbols, which are
  // taken off, and a hop by half a symbol, forward from 8.0 samples up.
  task automatic read_move(real previous, real current, output real move, output bit hop);
    real step;
    step = (previous - current) / SAMPLES_PER_SYMBOL;
    hop = int'($floor(2.0 * step + 0.5)) % 2 != 0;
    move = hop ? (previous >= 8.0 ? 0.5 : -0.5) : 0.0;
    move += phase_near(step - move, 0.0);
  endtask

  task automatic phase_case(int line, real move);
    string name;
    string other;
    int    own_lock;
    int    other_lock;
    int    status;
    int    mse;
    int    mse_low;
    int    mse_high;
    int    recentres;
    int    hops;
    bit    hop;
    bit    other_lost;
    real   release_ns;
    real   start_ns;
    real   lock_ns;
    real   phase_a;
    real   phase_b;
    real   trained;
    real   reference;
    real   reference_peak_ns;
    real   target_ns;
    real   sent_ns;
    real   delay_ns;
    real   previous;
    real   current;
    real   step;
    real   moved;
    real   placed;
    name = $sformatf("trainphase line %s", line == LINE_A ? "A" : "B");
    other = line == LINE_A ? "B" : "A";
    own_lock = line == LINE_A ? LOCK_A : LOCK_B;
    other_lock = line == LINE_A ? LOCK_B : LOCK_A;

    // Plain raised-cosine pulses of 1,024 LSB per level, noise, tx_clk nominal
    vcxo.fixed = 1'b1;
    vcxo.offset_ppm = 0.0;
    line_a.emphasis = 0.0;
    line_a.postcursor = 0.0;
    line_b.emphasis = 0.0;
    line_b.postcursor = 0.0;
    line_a.shape_pulse();
    line_b.shape_pulse();
    line_a.level_gain = 1.0135;
    line_b.level_gain = 1.0135;
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
    line_a.noise_rms = 8.0;
    line_b.noise_rms = 8.0;

    // Echo on the trained line only, its far end silent
    // The line model takes a word in at its eighth forwarded-clock edge,
    // seven tx_clk periods after the first, so tap k reaches the word's
    // value (2 + k) words after the word's first edge.
    line_a.tap_echo_gain = line == LINE_A ? phase_echo : 0.0;
    line_b.tap_echo_gain = line == LINE_B ? phase_echo : 0.0;
    line_a.tap_echo_spacing_ns = WORD_NS;
    line_b.tap_echo_spacing_ns = WORD_NS;
    line_a.tap_echo_delay_ns = 2.0 * WORD_NS - 7.0 * vcxo.period_ns;
    line_b.tap_echo_delay_ns = 2.0 * WORD_NS - 7.0 * vcxo.period_ns;
    line_a.quiet_until_ns = line == LINE_A ? SILENT_NS : 0.0;
    line_b.quiet_until_ns = line == LINE_B ? SILENT_NS : 0.0;
    note($sformatf("%s: echo %0.4f of the word, TRAIN in frames %0d to %0d, far end %s then at %0.2f symbol from the trained phase",
                   name, phase_echo, PHASE_TRAIN_FRAME, PHASE_START_FRAME,
                   line == LINE_A ? "A" : "B", move));

    power_up(1000.0);
    release_ns = $realtime - 200.0;
    #(release_ns + PHASE_TRAIN_FRAME * SYMBOL_NS - $realtime);
    reg_write(line + ECHO_CTRL, 1);
    #(release_ns + (PHASE_START_FRAME - PHASE_MEAN_FRAMES - 8) * SYMBOL_NS - $realtime);
    phase_means(PHASE_MEAN_FRAMES, phase_a, phase_b);
    reg_read(REG_STATUS, status);
    if ((status & other_lock) == 0)
      fail($sformatf("%s: line %s not in lock at the end of TRAIN, STATUS 0x%04h", name, other,
                     status));

    // Far end placed from the other line
    // In lock OCCUPANCY gives the time from the far end's symbol peak to the
    // frame tick, less a receive delay that both lines share, in samples
    // modulo one symbol. The other line's lock occupancy and far-end peak
    // therefore give the delay that puts the trained line's far end at the
    // move from the phase that its DPLL held through TRAIN. Run with
    // +trainecho=0, so that each line locks at once, this read the far ends
    // in lock at 0.592 and 0.697 symbol from the trained phases on lines A
    // and B, and with +trainmove=0.1 at 0.089 and 0.101.
    trained = line == LINE_A ? phase_a : phase_b;
    reference = line == LINE_A ? phase_b : phase_a;
    reference_peak_ns = real'(line == LINE_A ? line_b.emit_peak_ps : line_a.emit_peak_ps) / 1000.0;
    target_ns = reference_peak_ns - (trained - move - reference) * SYMBOL_NS;
    if (line == LINE_A) begin
      sent_ns = line_a.peak_ns[int'((line_a.count - 1) % 8192)] - line_a.far_delay_ns;
      delay_ns = start_delay(sent_ns, target_ns);
      line_a.far_delay_ns = delay_ns;
    end else begin
      sent_ns = line_b.peak_ns[int'((line_b.count - 1) % 8192)] - line_b.far_delay_ns;
      delay_ns = start_delay(sent_ns, target_ns);
      line_b.far_delay_ns = delay_ns;
    end
    note($sformatf("%s: TRAIN ends with phases %0.3f and %0.3f symbol, far-end delay %0.4f symbols",
                   name, phase_a, phase_b, delay_ns / SYMBOL_NS));

    // TRAIN cleared and the far end started in frame 712
    if ($realtime < release_ns + PHASE_START_FRAME * SYMBOL_NS)
      #(release_ns + PHASE_START_FRAME * SYMBOL_NS - $realtime);
    reg_write(line + ECHO_CTRL, 0);
    line_a.quiet_until_ns = 0.0;
    line_b.quiet_until_ns = 0.0;
    start_ns = $realtime;
    reg_write(line + RECENTRE_COUNT, 0);

    // Lock within PHASE_LOCK_FRAMES, the other line in lock throughout
    occupancy(line, previous);
    moved = 0.0;
    hops = 0;
    mse = 0;
    mse_low = 'hFFFF;
    mse_high = 0;
    lock_ns = 0.0;
    other_lost = 1'b0;
    while (lock_ns == 0.0 && $realtime - start_ns < PHASE_LOCK_FRAMES * SYMBOL_NS) begin
      reg_read(REG_STATUS, status);
      if ((status & own_lock) != 0)
        lock_ns = $realtime;
      if ((status & other_lock) == 0 && !other_lost) begin
        other_lost = 1'b1;
        fail($sformatf("%s: line %s lost lock %0.0f frames after the far end started, STATUS 0x%04h",
                       name, other, ($realtime - start_ns) / SYMBOL_NS, status));
      end
      reg_read(line + MSE, mse);
      if ($realtime - start_ns >= PHASE_MSE_FRAMES * SYMBOL_NS) begin
        if (mse < mse_low)
          mse_low = mse;
        if (mse > mse_high)
          mse_high = mse;
      end
      occupancy(line, current);
      read_move(previous, current, step, hop);
      moved += step;
      hops += int'(hop);
      previous = current;
    end
    reg_read(line + RECENTRE_COUNT, recentres);
    if (lock_ns == 0.0) begin
      fail($sformatf("%s: no lock in the %0d frames after TRAIN (frames %0d to %0d), far end %0.2f symbol from the trained phase, MSE %0d to %0d from frame %0d on and %0d at the end, DPLL moved %0.2f symbol with %0d hops and %0d re-centrings",
                     name, PHASE_LOCK_FRAMES, PHASE_TRAIN_FRAME, PHASE_START_FRAME, move,
                     mse_low, mse_high, PHASE_MSE_FRAMES, mse, moved, hops, recentres));
      line_states();
      return;
    end
    note($sformatf("%s: lock %0.0f frames after TRAIN, DPLL moved %0.2f symbol with %0d hops and %0d re-centrings",
                   name, (lock_ns - start_ns) / SYMBOL_NS, moved, hops, recentres));

    // Far end's phase as placed
    phase_means(64, phase_a, phase_b);
    placed = phase_near(trained - (line == LINE_A ? phase_a : phase_b), move);
    note($sformatf("%s: far end in lock at %0.3f symbol from the trained phase", name, placed));
    if (placed < move - PHASE_TOLERANCE || placed > move + PHASE_TOLERANCE)
      fail($sformatf("%s: far end placed at %0.3f symbol from the trained phase, not %0.2f",
                     name, placed, move));

    // Regenerated payload
    realign_both(200, name);
    clear_counts();
    for (int chunk = 0; chunk < 6; chunk++) begin
      symbols(PHASE_PAYLOAD / 6.0);
      reg_read(REG_STATUS, status);
      if ((status & (LOCK_A | LOCK_B)) != (LOCK_A | LOCK_B))
        fail($sformatf("%s: STATUS 0x%04h in traffic after lock", name, status));
    end
    check_clean(name, PHASE_PAYLOAD - 60);
  endtask

  // Both cases, with the echo and the move open to +trainecho and
  // +trainmove for probes
  task automatic phase_cases();
    void'($value$plusargs("trainecho=%f", phase_echo));
    if ($value$plusargs("trainmove=%f", phase_move_a))
      phase_move_b = phase_move_a;
    phase_case(LINE_A, phase_move_a);
    phase_case(LINE_B, phase_move_b);
  endtask

  task automatic run_train_phase();
    watchdog_ns = 2.0 * PHASE_CASE_NS;
    phase_cases();
  endtask

  // ==========================================================================
  // Relock after framing faults and after echo training
  // ==========================================================================

  // Symbols to lock from clean input and from the far end's start after
  // training. Loss of lock takes 128 frames above LOCK_THR, acquisition from
  // any phase up to LOCK_SYMBOLS, and the retrain from lock up to
  // PULL_IN_FRAMES of pull-in and RETRAIN_LEN x 16 = 256 frames after it,
  // 1,536 in all. A line that was never in lock needs no loss of lock, which
  // leaves 1,408.
  localparam int RELOCK_SYMBOLS  = 1600;
  localparam int TRAINED_SYMBOLS = 1480;

  localparam int  FRAMING_FAULTS = 60;
  localparam int  TRAIN_READS    = 300;

  // Line B's echo in training is 0.045 of the transmit word through taps one
  // symbol apart. The far end's delay sets its phase against the transmit
  // frame, and so how far the DPLL must move once the far end starts.
  localparam real TRAIN_ECHO     = 0.045;
  localparam real TRAIN_DELAY    = 6.75;

  // Both lines in lock with their MSE below LOCK_THR, judged no earlier than
  // 140 symbols from the call, so that a lock held over from before has had
  // its 128 frames to drop
  task automatic relock_wait(string what, int limit_symbols, int lines);
    int  status;
    int  mse_a;
    int  mse_b;
    real start;
    bit  done;
    start = $realtime;
    done = 1'b0;
    symbols(140);
    while (!done && $realtime - start < limit_symbols * SYMBOL_NS) begin
      reg_read(REG_STATUS, status);
      reg_read(LINE_A + MSE, mse_a);
      reg_read(LINE_B + MSE, mse_b);
      done = (status & lines) == lines
             && ((lines & LOCK_A) == 0 || mse_a < LOCK_THR_RESET)
             && ((lines & LOCK_B) == 0 || mse_b < LOCK_THR_RESET);
    end
    note($sformatf("%s: STATUS 0x%04h, MSE %0d and %0d, %0.0f symbols after the input came clean",
                   what, status, mse_a, mse_b, ($realtime - start) / SYMBOL_NS));
    if (!done) begin
      fail($sformatf("%s: STATUS 0x%04h, MSE %0d and %0d, no lock within %0d symbols", what,
                     status, mse_a, mse_b, limit_symbols));
      line_states();
    end
  endtask

  task automatic run_relock();
    int value;
    int kind;
    watchdog_ns = 8.0e6 + 2.0 * PHASE_CASE_NS;

    // Echo training on line B with its far end silent
    line_b.tap_echo_gain = TRAIN_ECHO;
    line_b.far_delay_ns = TRAIN_DELAY * SYMBOL_NS;
    line_b.level_gain = 0.0;
    power_up(1000.0);
    reg_write(LINE_B + ECHO_CTRL, 1);
    for (int read = 0; read < TRAIN_READS; read++)
      reg_read(LINE_B + MSE, value);
    reg_write(LINE_B + ECHO_CTRL, 0);
    line_b.level_gain = 1.0;
    relock_wait("after echo training", TRAINED_SYMBOLS, LOCK_B);
    line_b.tap_echo_gain = 0.0;

    // Framing faults on random lines in traffic
    // A cut word shifts the line's samples by a fraction of a sample and a
    // word slot without a frame strobe by a quarter sample.
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
    line_a.noise_rms = 8.0;
    line_b.noise_rms = 8.0;
    power_up(1000.0);
    wait_lock();
    check_ab.excused = 1'b1;
    check_ba.excused = 1'b1;
    for (int count = 0; count < FRAMING_FAULTS; count++) begin
      kind = $urandom_range(8);
      if ($urandom_range(1) == 0) begin
        if (kind < 7)
          line_a.cut_after_bit = kind;
        else
          line_a.silent_slots = kind - 6;
      end else begin
        if (kind < 7)
          line_b.cut_after_bit = kind;
        else
          line_b.silent_slots = kind - 6;
      end
      symbols(5);
    end
    reg_read(REG_STATUS, value);
    note($sformatf("framing faults: STATUS 0x%04h after %0d faults", value, FRAMING_FAULTS));
    line_states();
    relock_wait("framing faults", RELOCK_SYMBOLS, LOCK_A | LOCK_B);
    check_ab.excused = 1'b0;
    check_ba.excused = 1'b0;
    realign_both(200, "after the framing faults");
    clear_counts();
    symbols(60);
    check_clean("after the framing faults", 30);

    // The bench holds twelve runs at most, so the relock run ends with the
    // trainphase cases.
    phase_cases();
  endtask

  // ==========================================================================
  // First acquisition from a given power-up
  // ==========================================================================

  // Symbols from the release of the pad reset to lock on both lines. With
  // +seed=531 line A's taps keep the eye closed once its phase is found, and
  // its MSE stays at the level of random decisions until the acquisition
  // restarts. The restart count reaches 2,048 frames, and an acquisition of
  // up to LOCK_SYMBOLS follows, 2,688 frames in all.
  localparam int ACQUIRE_SYMBOLS = 2700;

  // First rising edges and first far-end symbol peaks, from the start's
  // time origin, where core_clk starts (first rising edge half a period
  // later). tx_clk runs from time zero, so the origin is placed
  // START_TX_EDGES periods on, where each far end can send its first symbol
  // ahead of that symbol's peak. The pad reset clears whatever tx_clk did
  // before.
  localparam real START_TX_NS     = 2.7254;
  localparam real START_RXA_NS    = 2.8509;
  localparam real START_RXB_NS    = 1.6861;
  localparam real START_PEAK_A_NS = 3154.6833;
  localparam real START_PEAK_B_NS = 2166.4089;
  localparam int  START_TX_EDGES  = 340;

  real start_origin_ns = 0.0;

  // Far-end delay that puts a symbol peak at peak_ns for a far end whose
  // symbols leave at first_ns + n T (n >= 0), at six to seven symbols
  function automatic real start_delay(real first_ns, real peak_ns);
    real lead;
    lead = peak_ns - first_ns;
    return lead - ($floor(lead / SYMBOL_NS) - 6.0) * SYMBOL_NS;
  endfunction

  // Runs at 1 ns, before the line models start
  task automatic acquire_setup();
    real tx_half_ns;
    real peak_a_ns;
    real peak_b_ns;
    tx_half_ns = 0.5e9 / (773333.3333 * 64.0);
    start_origin_ns = tx_half_ns - START_TX_NS + START_TX_EDGES * 2.0 * tx_half_ns;
    peak_a_ns = start_origin_ns + START_PEAK_A_NS;
    peak_b_ns = start_origin_ns + START_PEAK_B_NS;

    // Line A's far end sends from 1 ns + T on, line B's at every 64th
    // tx_clk rising edge from the first
    line_a.far_delay_ns = start_delay($realtime + SYMBOL_NS, peak_a_ns);
    line_b.far_delay_ns = start_delay(tx_half_ns + 63.0 * 2.0 * tx_half_ns, peak_b_ns);
    if (line_a.far_delay_ns > 7.0 * SYMBOL_NS || line_b.far_delay_ns > 7.0 * SYMBOL_NS)
      fail("acquire: a far end's first symbol peak comes before its first symbol");
    line_a.quiet_until_ns = peak_a_ns - 0.5 * SYMBOL_NS;
    line_b.quiet_until_ns = peak_b_ns - 0.5 * SYMBOL_NS;
    line_a.afe_phase_ns = start_origin_ns + START_RXA_NS - $realtime - line_a.AFE_NS / 2.0;
    line_b.afe_phase_ns = start_origin_ns + START_RXB_NS - $realtime - line_b.AFE_NS / 2.0;

    // Plain raised-cosine pulses of 1,024 LSB per level, no echo
    line_a.emphasis = 0.0;
    line_a.postcursor = 0.0;
    line_b.emphasis = 0.0;
    line_b.postcursor = 0.0;
    line_a.shape_pulse();
    line_b.shape_pulse();
    line_a.level_gain = 1.0135;
    line_b.level_gain = 1.0135;
    line_a.echo_gain = 0.0;
    line_b.echo_gain = 0.0;
  endtask

  task automatic run_acquire();
    int  status;
    real release_ns;
    real lock_a_ns;
    real lock_b_ns;
    watchdog_ns = start_origin_ns + (ACQUIRE_SYMBOLS + 400) * SYMBOL_NS;
    #(start_origin_ns - $realtime);
    clocks_on = 1'b1;
    #(100.0);
    power_up(1200.0);
    release_ns = $realtime - 200.0;
    note($sformatf("acquire: origin at %0.4f ns, far-end delays %0.4f and %0.4f ns",
                   start_origin_ns, line_a.far_delay_ns, line_b.far_delay_ns));

    lock_a_ns = 0.0;
    lock_b_ns = 0.0;
    while ((lock_a_ns == 0.0 || lock_b_ns == 0.0)
           && $realtime - release_ns < ACQUIRE_SYMBOLS * SYMBOL_NS) begin
      reg_read(REG_STATUS, status);
      if (lock_a_ns == 0.0 && (status & LOCK_A) != 0)
        lock_a_ns = $realtime;
      if (lock_b_ns == 0.0 && (status & LOCK_B) != 0)
        lock_b_ns = $realtime;
    end
    note($sformatf("acquire: line A locked after %0.0f symbols, line B after %0.0f (0 for none)",
                   lock_a_ns == 0.0 ? 0.0 : (lock_a_ns - release_ns) / SYMBOL_NS,
                   lock_b_ns == 0.0 ? 0.0 : (lock_b_ns - release_ns) / SYMBOL_NS));
    if (lock_a_ns == 0.0 || lock_b_ns == 0.0) begin
      line_states();
      fail($sformatf("acquire: STATUS 0x%04h, no lock within %0d symbols of the power-up",
                     status, ACQUIRE_SYMBOLS));
      return;
    end
    realign_both(200, "acquire alignment");
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    real period;
    int  seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    cold = $test$plusargs("cold");
    #(0.1);
    if (cold)
      rst_n = 1'b0;
    #(0.9);

    void'($value$plusargs("lag_seed=%d", lag_seed));

    // Payload sequences from +seed, one LFSR start for each far end
    if ($value$plusargs("seed=%d", seed)) begin
      line_a.lfsr = 31'(seed * 32'h9E37_79B9) | 31'h1;
      line_b.lfsr = 31'(seed * 32'h85EB_CA6B) | 31'h1;
    end
    if (test == "acquire")
      acquire_setup();
    line_a.running = 1'b1;
    line_b.running = 1'b1;
    clocks_on = test != "acquire";
    note($sformatf("run %s, core_clk %0.3f ns", test, core_period_ns));
    case (test)
      "workload":   run_workload();
      "offsets":    run_offsets();
      "echolag":    run_echo_lag();
      "slips":      run_slips();
      "recentre":   run_recentre();
      "resets":     run_resets();
      "minresets":  run_min_resets();
      "regmap":     run_regmap();
      "loops":      run_loops();
      "acquire":    run_acquire();
      "lookahead":  run_lookahead();
      "steadyword": run_steadyword();
      "relock":     run_relock();
      "trainphase": run_train_phase();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
