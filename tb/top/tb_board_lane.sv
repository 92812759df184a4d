`timescale 1ps / 1fs

// front-end board lane: a serializer locked to the forwarded clock and the credit lane receiver
module tb_board_lane #(
  parameter int LINK = 0
) (
  input  logic forwarded_clock,
  input  logic edge_clock,
  input  logic credit_lane,
  output logic data_lane
);
  import tb_dpi::*;

  localparam real NOMINAL_PERIOD = 6666.667;
  localparam real PI = 3.14159265358979;

  real last_edge = -1.0;
  real period = NOMINAL_PERIOD;
  real unit = NOMINAL_PERIOD / 4.0;
  real phase, wander, wander_period, jitter, spread;
  bit  random_jitter;
  int  cycle = 0;

  // Unless every edge is given its own random jitter, all lanes share one jitter sequence, so their edges
  // fall in the same time slots, which keeps the simulation fast while the eye stays closed at its edges.
  localparam real JITTER_PATTERN [16] = '{0.9, -0.7, 0.2, -1.0, 0.6, -0.3, 1.0, -0.8,
                                          0.1, -0.5, 0.8, -0.1, 0.4, -0.9, 0.7, -0.4};
  int  refresh = 0;
  bit  last_bit = 1'b0;

  initial data_lane = 1'b0;

  // four bits per forwarded clock period; the phase wanders slowly and every edge jitters
  always @(posedge forwarded_clock) begin
    real now, offset;
    int value;

    now = $realtime;
    if (last_edge >= 0.0 && now - last_edge < 1.5 * NOMINAL_PERIOD) period = now - last_edge;
    else period = NOMINAL_PERIOD;
    last_edge = now;
    unit = period / 4.0;

    // settings are read again every 1,024 periods, so a case can change them
    if (refresh == 0) begin
      phase = tb_get($sformatf("lane_phase_ps %0d", LINK));
      wander = tb_get("lane_wander_ps");
      wander_period = tb_get("lane_wander_period_ps");
      spread = tb_get("lane_wander_spread");
      random_jitter = tb_get("lane_random_jitter") != 0.0;
      jitter = tb_get("lane_jitter_ps");
    end
    refresh = (refresh + 1) % 1024;
    cycle = int'(now / NOMINAL_PERIOD) % 16;
    offset = phase + wander * $sin(2.0 * PI * now / wander_period + spread * LINK);

    for (int k = 0; k < 4; k++) begin
      automatic bit  lane_bit;
      automatic real delay;
      value = board_bit(LINK, now);
      lane_bit = value[0];

      // only a change needs an event, which keeps the simulation fast
      if (lane_bit != last_bit) begin
        delay = offset + k * unit;
        if (jitter > 0.0 && random_jitter) delay += jitter * (2.0 * ($urandom % 1000) / 999.0 - 1.0);
        else if (jitter > 0.0) delay += jitter * JITTER_PATTERN[(cycle * 4 + k) % 16];
        if (delay < 0.0) delay = 0.0;
        fork
          begin
            #(delay) data_lane = lane_bit;
          end
        join_none
      end
      last_bit = lane_bit;
    end
  end

  // credit lane: each bit starts at an edge of the edge clock that sends it, and is taken as that edge
  // is seen, so the receiver adds no events of its own
  always @(posedge edge_clock or negedge edge_clock) board_credit_bit(LINK, int'(credit_lane), $realtime);

endmodule
