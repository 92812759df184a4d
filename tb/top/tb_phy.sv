`timescale 1ps / 1fs

// gigabit phy at the rgmii pins; the phy delays its receive clock by a quarter period (rgmii-id)
module tb_phy #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  import tb_dpi::*;

  localparam real PI = 3.14159265358979;

  byte data;
  bit  valid, error;
  real ppm, quarter;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'hD;
    forever begin
      if (phy_rx_running(PORT) == 0) begin
        rxc = 1'b0;
        #(100000.0);
      end else begin
        // with no spread every phy runs on the same drifting clock, which shares its time slots
        ppm = tb_get("rx_ppm") * $sin(2.0 * PI * $realtime / tb_get("rx_drift_period_ps") +
                                      tb_get("rx_drift_spread") * PORT * PI / 2.0);
        quarter = 2000.0 * (1.0 + ppm * 1.0e-6);
        // between frames the byte is the in-band status on both edges, link down while phy_link is cleared
        phy_rx_cycle(PORT, $realtime, data, valid, error);
        rxd = data[3:0];
        rx_ctl = valid;
        #(quarter) rxc = 1'b1;
        #(quarter);
        rxd = data[7:4];
        rx_ctl = valid ^ error;
        #(quarter) rxc = 1'b0;
        #(quarter);
      end
    end
  end

  // transmit, low nibble and TX_EN at the rising TXC edge
  byte tx_byte;
  bit  tx_enable;

  always @(posedge txc) begin
    tx_byte[3:0] = txd;
    tx_enable = tx_ctl;
  end

  always @(negedge txc) begin
    tx_byte[7:4] = txd;
    phy_tx_cycle(PORT, $realtime, tx_byte, tx_enable, tx_enable ^ tx_ctl);
  end

endmodule
