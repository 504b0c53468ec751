// ============================================================================
// vcxo_model.sv    Board VCXO steered by the density stream
// ============================================================================

module vcxo_model (
  input  logic core_clk,
  input  logic vcxo_ctrl,
  input  logic sense,
  output logic tx_clk
);

  localparam real NOMINAL_NS = 1.0e9 / (773333.3333 * 64.0);
  localparam int  WINDOW     = 1024;
  localparam real PULL_PPM   = 100.0;

  real offset_ppm;
  real pull_ppm;
  bit  fixed;
  real density;
  bit  stopped;
  real period_ns;
  real edge_ns;
  int  ones;
  int  samples;
  longint edges;
  longint windows;

  initial begin
    offset_ppm = 0.0;
    pull_ppm   = 0.0;
    fixed      = 1'b0;
    density    = 0.5;
    stopped    = 1'b0;
    ones       = 0;
    samples    = 0;
    edges      = 0;
    windows    = 0;
    period_ns  = NOMINAL_NS;
    tx_clk     = 1'b0;
  end

  // Density over a window of core cycles
  // The stream is judged only once sense is set, because the pin means
  // nothing before reset has acted. A fixed VCXO keeps offset_ppm and
  // ignores the density.
  always @(posedge core_clk) begin
    if (sense) begin
      ones <= ones + (vcxo_ctrl === 1'b1 ? 1 : 0);
      samples <= samples + 1;
      if (samples == WINDOW - 1) begin
        density  = real'(ones + (vcxo_ctrl === 1'b1 ? 1 : 0)) / real'(WINDOW);
        pull_ppm = fixed ? 0.0 : (density - 0.5) * 2.0 * PULL_PPM;
        windows++;
        ones    <= 0;
        samples <= 0;
      end
    end else begin
      ones    <= 0;
      samples <= 0;
      pull_ppm = 0.0;
    end
  end

  // Wait until the given number of whole windows has passed
  task automatic settle(int count);
    longint target;
    target = windows + count + 1;
    wait (windows >= target);
  endtask

  // Edges from an exact time base
  // Delays round to the 1 ps precision, so each edge is placed from the
  // ideal time instead of adding rounded half periods.
  initial begin
    edge_ns = 0.0;
    forever begin
      period_ns = NOMINAL_NS / (1.0 + (offset_ppm + pull_ppm) * 1.0e-6);
      edge_ns = edge_ns + period_ns / 2.0;
      if (edge_ns > $realtime)
        #(edge_ns - $realtime);
      if (!tx_clk && stopped) begin
        wait (!stopped);
        edge_ns = $realtime + period_ns / 2.0;
        #(period_ns / 2.0);
      end
      tx_clk = ~tx_clk;
      edges++;
    end
  end

endmodule
