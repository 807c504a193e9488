`timescale 1ns/1ps

module dmt_loopback
  import dmt_tb_pkg::*;
(
  input  logic        sample_clock,
  input  logic [15:0] dac,
  input  logic [15:0] extra,
  input  logic        shift,
  input  int          word_delay,
  input  logic [2:0]  channel,
  input  int          delay,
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
  int          sent_newest = 0;

  initial begin
    for (int index = 0; index < 64; index++) begin
      sent[index] = '0;
    end
  end

  // channel delay line, in samples of the sending converter clock
  logic [7:0]  history [DELAY_SAMPLES];
  int          newest = 1;
  logic [15:0] channel_out;
  logic [15:0] delayed = '0;

  initial begin
    foreach (history[index]) begin
      history[index] = '0;
    end
  end

  // The converter clock of the sending lane's PHY times the channel, so a
  // lane whose PHY runs on the other PLL sees samples repeated or lost. The
  // samples are taken 0.2 ns after its rising edge, inside the input budget
  // and clear of the falling edge that captures them. The extra values are
  // added at the DAC, ahead of the channel, which first delays the words by
  // word_delay cycles of that clock, up to 63, and then its output by delay
  // samples.
  always @(posedge sample_clock) begin
    logic [15:0] word;
    #0.2;
    sent_newest = (sent_newest + 1) % 64;
    sent[sent_newest] = {saturate8(int'($signed(dac[15:8])) + int'($signed(extra[15:8]))),
                    saturate8(int'($signed(dac[7:0])) + int'($signed(extra[7:0])))};
    word = sent[(sent_newest + 64 - word_delay) % 64];
    first = word[7:0];
    second = word[15:8];
    direct = {channel_sample(channel, second), channel_sample(channel, first)};

    // one sample of delay, so that symbol timing lands on an odd offset
    shifted = {channel_sample(channel, first), channel_sample(channel, held)};
    dispersed = {dispersed_sample(second, first, held), dispersed_sample(first, held, older)};
    older = first;
    held = second;

    channel_out = (channel == CHANNEL_DISPERSIVE) ? dispersed : (shift ? shifted : direct);
    newest = (newest + 2) % DELAY_SAMPLES;
    history[(newest + DELAY_SAMPLES - 1) % DELAY_SAMPLES] = channel_out[7:0];
    history[newest] = channel_out[15:8];
    delayed = {history[(newest + DELAY_SAMPLES - delay) % DELAY_SAMPLES],
               history[(newest + DELAY_SAMPLES - 1 - delay) % DELAY_SAMPLES]};
  end

  // with no delay the channel's output is passed on as it changes
  assign adc = (delay == 0) ? ((channel == CHANNEL_DISPERSIVE) ? dispersed : (shift ? shifted : direct)) : delayed;

endmodule
