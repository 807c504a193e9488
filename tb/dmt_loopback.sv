`timescale 1ns/1ps

module dmt_loopback
  import dmt_tb_pkg::*;
(
  input  logic        sample_clock,
  input  logic [15:0] dac,
  input  logic        shift,
  input  logic [2:0]  channel,
  output logic [15:0] adc
);

  logic [15:0] direct;
  logic [15:0] shifted = '0;
  logic [15:0] dispersed = '0;
  logic [7:0]  held = '0;
  logic [7:0]  older = '0;

  // the converter input settles 0.2 ns after the far lane's rising edge,
  // inside the input budget and clear of the falling edge that captures it
  assign #0.2 direct = {channel_sample(channel, dac[15:8]), channel_sample(channel, dac[7:0])};

  // one sample of delay, so that symbol timing lands on an odd offset, and the
  // filtered channel; both are timed by pll_a and serve only lanes at full rate
  always @(posedge sample_clock) begin
    #0.2;
    shifted = {channel_sample(channel, dac[7:0]), channel_sample(channel, held)};
    dispersed = {dispersed_sample(dac[15:8], dac[7:0], held), dispersed_sample(dac[7:0], held, older)};
    older = dac[7:0];
    held = dac[15:8];
  end

  assign adc = (channel == CHANNEL_DISPERSIVE) ? dispersed : (shift ? shifted : direct);

endmodule
