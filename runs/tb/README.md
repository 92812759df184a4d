# Top-level testbench: state at this commit

The harness in `tb/top/` drives the pins of `nic_top` in Verilator with the project's models of the front-end boards (8b/10b lanes with phase wander and replay on the credit count), the RGMII PHYs with the farm side taken from the C++ transport model through `model/nic_model_api.h`, a pipelined no-turnaround SRAM with bit flips, and an SPI master. `tests/cases/tb/cases.txt` names the cases and the lists they belong to (`models`, `placeholder`, `smoke`, `full`). `tb/icarus/` holds the four-state run of the whole top.

No run of these against the integrated `nic_core` is recorded at this commit, so none of the cases is counted as passing anywhere. The top-level smoke test is a listed miss in `tests/known_misses.txt`, and the test plan's top-level rows stay "written" or "not built yet". The integrated core has not been simulated as a whole; the units have, each in its own testbench.

Commands: `make -f tb/top/Makefile models`, `smoke`, `full`, and `bash tb/icarus/run.sh`.
