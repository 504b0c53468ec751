// ============================================================================
// sru_fse.sv          T/2 LMS equalizer on shared multipliers
// ============================================================================

module sru_fse #(
  parameter int EQ_TAPS = sru_pkg::EQ_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic signed [15:0] z0,
  input  logic signed [15:0] z1,
  input  logic [4:0]         mu,
  input  logic signed [10:0] err,
  input  logic               err_valid,
  input  logic               restart,
  input  logic               slow,
  output logic signed [17:0] y,
  output logic               y_valid,
  output logic               fse_done
);

  localparam int STEP_WIDTH = $clog2(EQ_TAPS + 4);
  localparam int SUM_WIDTH  = 32 + $clog2(EQ_TAPS);
  localparam int CURSOR     = 4;

  // Both passes walk the taps with one step counter. Operands are read at
  // step k, the filter product lands at k+2 and the sum at k+3, and an
  // updated tap is written back at k+3.
  localparam logic [STEP_WIDTH-1:0] FIRST_SUM   = STEP_WIDTH'(3);
  localparam logic [STEP_WIDTH-1:0] LAST_SUM    = STEP_WIDTH'(EQ_TAPS + 2);
  localparam logic [STEP_WIDTH-1:0] FILTER_END  = STEP_WIDTH'(EQ_TAPS + 3);
  localparam logic [STEP_WIDTH-1:0] FIRST_WRITE = STEP_WIDTH'(3);
  localparam logic [STEP_WIDTH-1:0] UPDATE_END  = STEP_WIDTH'(EQ_TAPS + 2);

  logic signed [15:0]           line [EQ_TAPS];
  logic signed [15:0]           taps [EQ_TAPS];

  logic                         filter_busy;
  logic                         update_busy;
  logic [STEP_WIDTH-1:0]        step;

  logic signed [15:0]           sample_operand;
  logic signed [15:0]           tap_operand;
  logic signed [23:0]           filter_high;
  logic signed [23:0]           filter_low;
  logic signed [31:0]           filter_product;
  logic signed [SUM_WIDTH-1:0]  sum;
  logic signed [SUM_WIDTH-15:0] sum_scaled;

  logic signed [10:0]           error;
  logic [4:0]                   update_mu;
  logic [4:0]                   slow_mu;
  logic                         restart_held;
  logic signed [26:0]           update_product;
  logic [31:0]                  rounding;
  logic signed [26:0]           delta;
  logic signed [15:0]           tap_staged;
  logic signed [15:0]           tap_held;
  logic signed [27:0]           tap_sum;
  logic signed [15:0]           tap_next;
  logic [STEP_WIDTH-1:0]        write_index;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_busy <= 1'b0;
      update_busy <= 1'b0;
      step        <= '0;
      y_valid     <= 1'b0;
      fse_done    <= 1'b1;
    end else begin
      y_valid <= filter_busy && step == FILTER_END;

      if (frame_start) begin
        filter_busy <= 1'b1;
        update_busy <= 1'b0;
        step        <= '0;
        fse_done    <= 1'b0;
      end else if (err_valid) begin
        update_busy <= 1'b1;
        step        <= '0;
      end else if (filter_busy) begin
        step <= step + 1'b1;
        if (step == FILTER_END) begin
          filter_busy <= 1'b0;
        end
      end else if (update_busy) begin
        step <= step + 1'b1;
        if (step == UPDATE_END) begin
          update_busy <= 1'b0;
          fse_done    <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  // The line moves once a frame, so its clock runs only in the start cycle.
  // Every gate here is also open during reset, so that a reset held from
  // power-up, which has no falling edge, still reaches the gated registers.
  logic line_clk;

  sru_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (frame_start || !rst_n),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= z1;
      line[1] <= z0;
      for (int i = 2; i < EQ_TAPS; i++) begin
        line[i] <= line[i-2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shared operand registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (step < STEP_WIDTH'(EQ_TAPS)) begin
      sample_operand <= line[step];
      tap_operand    <= taps[step];
    end
  end

  // --------------------------------------------------------------------------
  // Filter multiply and sum
  // --------------------------------------------------------------------------
  // Split the sample into a signed high byte and an unsigned low byte to keep
  // each partial product and the final add within one cycle.
  always_ff @(posedge clk) begin
    filter_high <= tap_operand * $signed(sample_operand[15:8]);
    filter_low  <= tap_operand * $signed({1'b0, sample_operand[7:0]});
  end

  always_ff @(posedge clk) begin
    filter_product <= (32'(filter_high) <<< 8) + 32'(filter_low);
  end

  always_ff @(posedge clk) begin
    if (filter_busy && step == FIRST_SUM) begin
      sum <= SUM_WIDTH'(filter_product);
    end else if (filter_busy && step > FIRST_SUM && step <= LAST_SUM) begin
      sum <= sum + SUM_WIDTH'(filter_product);
    end
  end

  assign sum_scaled = sum[SUM_WIDTH-1:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (filter_busy && step == FILTER_END) begin
      if (sum_scaled > (SUM_WIDTH-14)'(131071)) begin
        y <= 18'sd131071;
      end else if (sum_scaled < -(SUM_WIDTH-14)'(131072)) begin
        y <= -18'sd131072;
      end else begin
        y <= 18'(sum_scaled);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap update
  // --------------------------------------------------------------------------
  // The step size is taken with the error at the start of the update pass.
  // The controller's register is then only a start point of this one local
  // register, and a pass never mixes two step sizes. A restart pass writes
  // the reset taps. It takes a zero error, so every delta is zero and the
  // reset value needs no multiplexer in the write cycle. While the DPLL pulls
  // in, the step is 16 times smaller, so that the equalizer takes up the
  // phase error far more slowly than the loop removes it.
  assign slow_mu = (mu > 5'd27) ? 5'd31 : mu + 5'd4;

  always_ff @(posedge clk) begin
    if (err_valid) begin
      error        <= restart ? '0 : err;
      update_mu    <= slow ? slow_mu : mu;
      restart_held <= restart;
    end
  end

  // Half an LSB of the shifted step rounds it to nearest, and none is added
  // for a shift of zero.
  assign rounding = (32'd1 << update_mu) >> 1;

  always_ff @(posedge clk) begin
    update_product <= 27'(error) * 27'(sample_operand);
    tap_staged     <= tap_operand;
  end

  // The shift shares a cycle with the rounding add, so that the tap write
  // cycle holds only the subtract and the clamp.
  always_ff @(posedge clk) begin
    delta <= 27'((32'(update_product) + $signed(rounding)) >>> update_mu);
    if (!restart_held) begin
      tap_held <= tap_staged;
    end else if (step == STEP_WIDTH'(CURSOR + 2)) begin
      tap_held <= 16'sd16384;
    end else begin
      tap_held <= '0;
    end
  end

  always_comb begin
    tap_sum = 28'(tap_held) - 28'(delta);
    if (tap_sum > 28'sd32767) begin
      tap_next = 16'sd32767;
    end else if (tap_sum < -28'sd32768) begin
      tap_next = -16'sd32768;
    end else begin
      tap_next = 16'(tap_sum);
    end
  end

  assign write_index = step - FIRST_WRITE;

  // Each tap has its own gate, so a tap is clocked once a frame and needs no
  // load multiplexer.
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
    logic tap_clk;

    sru_clock_gate u_tap_gate (
      .clk     (clk),
      .enable  ((update_busy && step >= FIRST_WRITE && write_index == STEP_WIDTH'(i)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    logic signed [15:0] tap;

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= (i == CURSOR) ? 16'sd16384 : 16'sd0;
      end else begin
        tap <= tap_next;
      end
    end

    assign taps[i] = tap;
  end

endmodule
