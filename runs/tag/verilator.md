# Tag engine testbenches under Verilator

`tb_tag_engine` passed in Icarus (35 checks) and failed 12 of 35 in the Verilator 5.046 build of `scripts/coverage.py --only tag_engine`, from "FREE carries the slot" at 46.8 us on. The RTL was not at fault. Two constructs of the testbench behaved differently in the two simulators.

The request and ACK tasks raised valid and waited with `do @(posedge clk_tag); while (!request_ready[0])`, where ready is combinational from the voted state. Verilator resumed the task after a rising edge sometimes before and sometimes after the state update of that edge. At 46,745 ns the task read `request_staged` as 1 while a monitor on the same edge read 0, so the task missed the edge that took the first request, kept valid high, and the engine took the request again at 46,768 ns. Three SENDs went out for two requests (sequence 1000 twice), and the third SEND was then read as the FREE of the first ACK. The tasks now drive on the falling edge, read ready 1 ns later and drop valid on the next falling edge once ready was seen, so the word is taken on exactly the rising edge where ready was high. The waits of the main sequence end on falling edges too. `tb_tag_unit` passed in both simulators but had the same request task, which was changed the same way.

One check then still failed in Verilator, "sweep FREE carries the slot". The line `command = commands.size() == 1 ? commands.pop_front() : '0` gave zero with one command in the queue. Verilator 5.046 pops a queue element wider than 64 bits ahead of the condition that guards the pop (`COMMAND_W` is 109), in a conditional expression and in an if-else alike. A ten-line example gives zero in Verilator and the word in Icarus, and the same code with a 64-bit queue works. The testbench now reads the element in place.

| Run | Icarus 13 | Verilator 5.046 |
|---|---|---|
| testbenches of 51a97eb | 35 and 11 passed | 23 passed, 12 failed, and 11 passed |
| handshake fixed | 35 and 11 passed | 34 passed, 1 failed, and 11 passed |
| both fixed | 35 and 11 passed | 35 and 11 passed |

The five planted faults of `tb/unit/tag/run.sh` are caught in Icarus by the run script (4, 3, 9, 4 and 7 failed checks) and in Verilator builds of the same planted copies (4, 3, 9, 4 and 6 failed checks). `scripts/coverage.py --only tag_engine,tag_unit,link` passes every run, with 283 of 292 lines of `tag_control_copy.sv` and 55 of 55 of `tag_datapath.sv` hit. The full coverage run and the top-level cases were not run again.
