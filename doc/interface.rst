==============================
Arneb-SRU Interface
==============================

1. Ports
========

Every signal passes through a kit I/O cell. Outputs drive 10 pF, except
spi_miso, whose tri-state pad is characterized up to 10 pF on its pin. The pad
itself adds 0.25 pF there, so spi_miso drives a board load of at most 9.74 pF.
vcxo_ctrl changes 2.0 ns to 9.5 ns after each rising edge of core_clk at its
pin. The board's loop filter samples no bit, and the clock tree's latency of
2.3 to 2.6 ns at slow is common to every bit, so this is about one period from
the launch register's own clock. The ports are given in the following table.

=============  =====  ====  ==============================================================
Port           Dir    Edge  Function
=============  =====  ====  ==============================================================
core_clk       in     S     core clock, 133.33 MHz; 25 MHz scan clock in shift mode
tx_clk         in     S     VCXO clock, 49.49 MHz (64 x symbol rate)
rst_n          in     S     asynchronous reset, active low, at least 1 us
rxa_clk        in     W     line A AFE forwarded clock, 98.304 MHz
rxa_data[1:0]  in     W     line A receive lanes
rxa_frame      in     W     line A receive frame strobe
txa_clk        out    W     line A forwarded transmit clock, tx_clk inverted
txa_data[1:0]  out    W     line A transmit lanes
txa_frame      out    W     line A transmit frame strobe
rxb_*, txb_*          E     line B, as line A
spi_sck        in     S     SPI clock, 20 MHz at most, mode 0
spi_cs_n       in     S     SPI chip select, active low
spi_mosi       in     S     SPI data in, sampled on the rising edge of spi_sck
spi_miso       out    S     SPI data out, changes after the rising edge; high impedance
                            while spi_cs_n is high
vcxo_ctrl      out    S     VCXO control, density stream at core_clk
test_mode      in     N     0 in operation; 1 selects the core_clk pad for every clock and
                            bypasses the reset synchronizers
scan_en        in     N     scan shift enable, 0 in operation
scan_in[3:0]   in     N     scan chain inputs
scan_out[3:0]  out    N     scan chain outputs
=============  =====  ====  ==============================================================

2. AFE ports
============

2.1 Receive word
----------------

The receive lanes and frame strobe change 4.6 to 5.6 ns after the rising edge
of rxa_clk (rxb_clk) at the pins and are captured on its next rising edge. A
word is a 16-bit two's complement sample sent over 8 clocks, MSB first, lane 0
carrying bits 15 to 8 and lane 1 bits 7 to 0, with the frame strobe high in the
first bit only. Words follow back to back at 12.288 MS/s. A frame strobe inside
a word restarts the word, and a word without a frame strobe is not started.

2.2 Transmit word
-----------------

The transmit word uses the same format at 6.187 MS/s, one bit each tx_clk. The
lanes and the frame strobe are launched on the rising edge of tx_clk and change
within 1.5 ns of the forwarded clock's falling edge; the AFE samples them on
the forwarded clock's rising edge. Output delay is 8.0 ns max and -3.0 ns min
against the forwarded clock at its pin. While the TX reset is asserted the
lanes and the frame strobe are low and the forwarded clock keeps running.

The TX reset and rst_n clear the serializer as they assert, so the word on the
lanes at that moment is cut. Its remaining bits are sent as 0, and no frame
strobe follows it until the port has left reset. A word is therefore whole
only when the next frame strobe comes eight clocks after its own, and the AFE
must discard the last word before a gap in the frame strobes.

The receive samples must carry about 1,024 LSB per constellation level at the
on-time sample (within 10%), because the equalizer starts from a unit cursor
tap and decides from the first frame.

The transmit word's value is the shaped transmit signal of section 6.2 of the
specification: at phase 0 of each symbol it is 1024 times the precoded level
(for zero precoder coefficients, the level -15..15 itself).

3. SPI
======

3.1 Transactions
----------------

SPI is mode 0, MSB first. A transaction starts with spi_cs_n falling and ends
with it rising. The first byte is {R, A[6:0]}: R = 1 reads and R = 0 writes
register A.

* A write sends two data bytes (D[15:8], then D[7:0]) after the first byte. The
  register is written once the 24th bit has been sampled, within 8 core_clk
  cycles of that rising edge. A transaction that ends before the 24th bit
  writes nothing. Further bits in the same transaction are ignored.
* A read sends one dummy byte after the first byte, during which the register
  is read in core_clk. spi_miso then carries D15 after the 16th rising edge of
  spi_sck, and each next bit after each next rising edge, so the host samples
  D15 on the 17th rising edge and D0 on the 32nd. spi_miso is 0 from the
  second rising edge of spi_sck to D15 and after D0, and high impedance while
  spi_cs_n is high. Its value at the first rising edge is undefined, because
  the output is enabled within two spi_sck periods of spi_cs_n falling, and
  it is released within two periods of spi_cs_n rising.

spi_cs_n must stay high for at least 4 spi_sck periods (200 ns) between
transactions, and spi_sck must be low when spi_cs_n falls.

3.2 Registers
-------------

The registers are 16 bits. Unlisted addresses read 0 and ignore writes, as do
the bits of a register that no field lists. Line A
registers are at 0x10 to 0x2F and line B registers at 0x30 to 0x4F at the same
offsets. Reset values apply after rst_n, and a line's registers marked L also
return to them on that line's reset. The registers are given in the following
table.

=======  ==============  ====  =======  ===============================================================
Address  Name            Type  Reset    Fields
=======  ==============  ====  =======  ===============================================================
0x00     ID              RO    0xA5B1   identification
0x01     RESET           RW    0x0000   [0] LINE_A, [1] LINE_B, [2] RX_A, [3] RX_B, [4] TX; 1 holds
                                        the domain in reset
0x02     STATUS          RO    0x0000   [0] LOCK_A, [1] LOCK_B, [2] VCXO_HOLD (set while the loop is
                                        enabled and u is not the closed loop's: line A in reset, out
                                        of lock, or frozen after a fault),
                                        [3] CLEAR_A, [4] CLEAR_B (echo or ring clearing pass running),
                                        [5] RETRAIN_A, [6] RETRAIN_B
0x03     EVENTS          W1C   0x0000   sticky: [0] SLIP_A, [1] SLIP_B, [2] RECENTRE_A, [3] RECENTRE_B,
                                        [4] OVERRUN_A, [5] OVERRUN_B, [6] RXOVF_A, [7] RXOVF_B,
                                        [8] TXUNF_A, [9] TXUNF_B, [10] TXOVF_A, [11] TXOVF_B
0x04     FRAME_MAX       RC    0x0000   longest frame in core_clk cycles since the last write; a
                                        write clears it
0x05     VCXO_CFG        RW    0x08A1   [0] ENABLE, [7:4] KP (default 10), [11:8] KI (default 8)
0x06     VCXO_U          RO    0x8000   modulator input u
0x07     TICK_COUNT      RO    0x0000   frame starts of the core, one for each tick taken (none in
                                        the TX reset and the 3 cycles after it), whether or not a
                                        line runs its frame, modulo 2^16
0x10     ECHO_STEP       RW L  0x10DF   [3:0] tracking MU (15), [7:4] retrain MU (13), each at
                                        least 13 for a stable update on every payload,
                                        [15:8] RETRAIN_LEN in units of 16 frames (16)
0x11     FSE_STEP        RW L  0x0013   [4:0] FSE_MU (19); FSE_MU + 4, at most 31, in the DPLL's
                                        pull-in phase (specification section 3.5)
0x12     DPLL_GAIN       RW L  0x00A2   [3:0] KP (2), [7:4] KI (10), the DPLL's gains in lock
0x13     LOCK_THR        RW L  0x1000   MSE threshold for lock, Q.16 levels squared; out of lock the
                                        echo canceller updates while the MSE is below 3 x LOCK_THR,
                                        which keeps it off random decisions (an MSE of 1/3 level
                                        squared, specification section 5.2) for LOCK_THR up to 7,281
0x14     MSE             RO L  0x0000   slicer mean square error, Q.16 levels squared
0x15     OCCUPANCY       RO L  0x0000   ring occupancy at the last tick, Q8.8 samples
0x16     DPLL_FREQ       RO L  0x0000   integrator I >>> 8, signed, -32 to 31
0x17     SLIP_COUNT      RC L  0x0000   [7:0] forward slips, [15:8] back slips, saturating; a write
                                        clears it
0x18     RECENTRE_COUNT  RC L  0x0000   re-centrings, saturating; a write clears it
0x19     FORCE           WO L  0x0000   [0] force a forward slip, [1] force a back slip, at the next
                                        tick; self-clearing, reads 0
0x1A     PAYLOAD         RO L  0x0000   [2:0] last decoded payload symbol, [15] valid
0x1B     ECHO_CTRL       RW L  0x0000   [0] TRAIN: update the echo canceller from z alone, for
                                        activation while the far end is silent (the DPLL makes no
                                        half-symbol hop and no acquisition restart while it is set);
                                        from TRAIN to the next lock the replica is moved to the
                                        DPLL's phase (specification, section 4.5)
0x20+k   PRECODER k      RW L  0x0000   k = 1..8 at 0x21..0x28: [11:0] p[k], signed Q3.8
=======  ==============  ====  =======  ===============================================================

Type RO is read only, RW read and write, W1C read, and write 1 to clear a bit,
RC read, and any write clears, WO write only.

4. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table.

============================================================  =================================================================
Case                                                          Outcome
============================================================  =================================================================
EVENTS: SPI clear and a hardware event on one bit, one cycle  The bit stays set: the event wins.
FRAME_MAX: SPI clear and a frame end in one cycle             The register holds that frame's length.
SLIP_COUNT, RECENTRE_COUNT: clear and count in one cycle      The register holds 1 in that field: the count follows the clear.
SPI write to a RW register that hardware also reads           Hardware uses the new value from the next core_clk cycle; a
                                                              frame in progress uses the new step sizes from its next update.
SPI change of ECHO_STEP during a retrain                      The retrain keeps its count and its length; the new MU applies
                                                              from the next frame, a new RETRAIN_LEN from the next retrain.
Slip during a retrain                                         The retrain count restarts from the RETRAIN_LEN set then; MU stays
                                                              at the retrain value.
Re-centre during a retrain                                    The retrain count restarts from the RETRAIN_LEN set then and runs
                                                              on out of lock, where the tracking MU applies; the relock starts
                                                              a new retrain.
Phase move at a window's end outside a retrain                The retrain starts in that frame from the RETRAIN_LEN set then, as
                                                              at a slip inside a retrain.
Gain of lock                                                  The retrain count holds through the DPLL's pull-in phase, which
                                                              no register shows, so STATUS.RETRAIN falls between RETRAIN_LEN
                                                              x 16 + 1 and RETRAIN_LEN x 16 + 512 frames after the gain when
                                                              no slip, re-centring or phase move restarts it. A slip in the
                                                              pull-in phase leaves the same bounds, less one frame.
FORCE with both bits set                                      No forced slip is made; the occupancy rules apply as usual.
FORCE at a tick that re-centres                               The re-centring is made and the FORCE is dropped.
FORCE at a tick where an automatic slip is due                The forced slip is made instead of the automatic one.
FORCE while the ring flags a missing sample                   The FORCE is dropped and no slip is made.
FORCE whose slip would leave 4.0 to 13.0 samples              The FORCE is dropped; the occupancy rules apply as usual.
FORCE during a line's clearing pass or reset                  Ignored.
Soft reset asserted during an SPI transaction                 The transaction completes; a read of the reset line's registers
                                                              returns their reset values; a write to an L register of a line
                                                              held in reset is lost.
RESET write releasing a domain                                The domain leaves reset within 3 cycles of its own clock after
                                                              the write; the next frame tick re-centres the line.
Receive FIFO full                                             The new sample is dropped and RXOVF is set.
Receive FIFO empty                                            The ring reads nothing. Once it flags a missing sample
                                                              (specification section 3.3), the line re-centres when samples
                                                              resume.
Transmit FIFO full                                            The new word is dropped and TXOVF is set.
Transmit FIFO empty at the pop                                The port sends x = 0 for that symbol and sets TXUNF.
Frame tick before the previous frame ended                    OVERRUN is set, and the frame starts once the previous ends.
Frame tick during the TX reset or 3 cycles after it           Ignored.
============================================================  =================================================================
