// ============================================================================
// spi_master.sv    SPI host for register access, mode 0
// ============================================================================

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam real HALF_NS   = 25.0;
  localparam real GAP_NS    = 200.0;
  localparam int  READ_DATA = 17;

  int  transactions;
  int  miso_faults;
  bit  busy;
  bit  take_miso;
  int  rising_edges;

  // spi_cs_n starts low for 1 ns. Simulation applies the slave's
  // asynchronous frame reset only on a falling edge, which a select held
  // high from time zero never gives, while the flops take it on the level.
  initial begin
    spi_sck      = 1'b0;
    spi_cs_n     = 1'b0;
    spi_mosi     = 1'b0;
    transactions = 0;
    miso_faults  = 0;
    busy         = 1'b0;
    take_miso    = 1'b0;
    rising_edges = 0;
    #(1.0);
    spi_cs_n     = 1'b1;
  end

  // ==========================================================================
  // Sampling rule
  // ==========================================================================
  // The constraints give spi_miso's output enable two spi_sck periods from
  // spi_cs_n, so the host takes no bit before the second rising edge of a
  // transaction and none while deselected.
  always @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n)
      rising_edges <= 0;
    else
      rising_edges <= rising_edges + 1;
  end

  a_miso_take: assert property (@(posedge spi_sck)
    take_miso |-> !spi_cs_n && rising_edges >= 1)
    else $error("spi_miso taken at rising edge %0d with spi_cs_n %b", rising_edges + 1,
                spi_cs_n);

  // ==========================================================================
  // Transactions
  // ==========================================================================

  // One transaction of up to 32 bits
  // The host launches on the falling edge and samples spi_miso on the rising
  // edge, so bit n of the reply is the value seen at rising edge n. Bits from
  // rising edge first_take on are the data that the host takes. The earlier
  // ones are only checked to be low.
  task automatic transfer(input logic [31:0] out_bits, input int bits, input int first_take,
                          output logic [31:0] in_bits);
    wait (!busy);
    busy = 1'b1;
    in_bits = '0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[bits - 1 - i];
      take_miso = (i + 1 >= first_take);
      #(HALF_NS);
      spi_sck = 1'b1;
      in_bits = {in_bits[30:0], spi_miso === 1'b1};
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        miso_faults++;
      #(HALF_NS);
      spi_sck = 1'b0;
    end
    take_miso = 1'b0;
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    transactions++;
    #(GAP_NS);
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] reply;
    transfer({8'h00, 1'b0, address, data}, 24, 25, reply);
  endtask

  // Bits 1 to 16 of the reply must be zero, D15 comes at edge 17
  task automatic read(input logic [6:0] address, output logic [15:0] data,
                      output bit lead_clean);
    logic [31:0] reply;
    transfer({1'b1, address, 8'h00, 16'h0000}, 32, READ_DATA, reply);
    data = reply[15:0];
    lead_clean = (reply[31:16] == 16'h0000);
  endtask

  // Write cut short before the 24th bit
  task automatic short_write(input logic [6:0] address, input logic [15:0] data,
                             input int bits);
    logic [31:0] reply;
    logic [23:0] word;
    word = {1'b0, address, data};
    transfer({8'h00, word} >> (24 - bits), bits, bits + 1, reply);
  endtask

endmodule
