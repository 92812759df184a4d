package tb_dpi;

  // case control and checks
  import "DPI-C" function void tb_begin(input string case_name, input int seed);
  import "DPI-C" function void tb_tick(input real now_ps);
  import "DPI-C" function void tb_check(input int ok, input string what);
  import "DPI-C" function void tb_note(input string what);
  import "DPI-C" function void tb_set(input string key, input real value);
  import "DPI-C" function real tb_get(input string key);
  import "DPI-C" function int tb_finish();
  import "DPI-C" function void tb_plant(input string name);
  import "DPI-C" function void tb_configure(input string changes);
  import "DPI-C" function void tb_trace(input int stage, input int link, input int number, input int slot,
                                        input real now_ps);

  // front-end boards
  import "DPI-C" function int board_bit(input int link, input real now_ps);
  import "DPI-C" function void board_credit_bit(input int link, input int value, input real now_ps);

  // phys
  import "DPI-C" function void phy_rx_cycle(input int port, input real now_ps, output byte data, output bit valid,
                                            output bit error);
  import "DPI-C" function void phy_tx_cycle(input int port, input real now_ps, input byte data, input bit enable,
                                            input bit error);
  import "DPI-C" function int phy_rx_running(input int port);

  // sram contents
  import "DPI-C" function void sram_write(input int address, input bit [71:0] data);
  import "DPI-C" function void sram_read(input int address, output bit [71:0] data);

endpackage
