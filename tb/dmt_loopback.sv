`timescale 1ns/1ps

module dmt_loopback
  import dmt_tb_pkg::*;
(
  input  logic        sample_clock,
  input  logic [15:0] dac,
  input  logic [15:0] extra,
  input  logic        shift,
  input  int          delay,
  input  logic [2:0]  channel,
  output logic [15:0] adc
);

  logic [15:0] direct = '0;
  logic [15:0] shifted = '0;
  logic [15:0] dispersed = '0;
  logic [7:0]  held = '0;
  logic [7:0]  older = '0;
  logic [7:0]  first;
  logic [7:0]  second;
  logic [15:0] sent [64];
  int          newest = 0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      sent[index] = '0;
    end
  end

  // The converter clock of the sending lane's PHY times the channel, so a
  // lane whose PHY runs on the other PLL sees samples repeated or lost. The
  // samples are taken 0.2 ns after its rising edge, inside the input budget
  // and clear of the falling edge that captures them. The extra values are
  // added at the DAC, ahead of the channel, and the channel delays the
  // words by delay cycles of that clock, up to 63.
  always @(posedge sample_clock) begin
    logic [15:0] word;
    #0.2;
    newest = (newest + 1) % 64;
    sent[newest] = {saturate8(int'($signed(dac[15:8])) + int'($signed(extra[15:8]))),
                    saturate8(int'($signed(dac[7:0])) + int'($signed(extra[7:0])))};
    word = sent[(newest + 64 - delay) % 64];
    first = word[7:0];
    second = word[15:8];
    direct = {channel_sample(channel, second), channel_sample(channel, first)};

    // one sample of delay, so that symbol timing lands on an odd offset
    shifted = {channel_sample(channel, first), channel_sample(channel, held)};
    dispersed = {dispersed_sample(second, first, held), dispersed_sample(first, held, older)};
    older = first;
    held = second;
  end

  assign adc = (channel == CHANNEL_DISPERSIVE) ? dispersed : (shift ? shifted : direct);

endmodule
