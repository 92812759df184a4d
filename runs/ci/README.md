# Listed misses in CI

`scripts/run_check.sh` judges every check against `tests/known_misses.txt`. A line there names the check, the exit status of its known miss and the reason. Only that exit status is reported as a listed miss. Before this change a line named the check alone, so any failure of `top-smoke` (both smoke cases, every check of them) and any failure of `fit-check` (a synthesis report that could not be read included) was reported as the listed miss.

The latency bound of `top_smoke` is now judged apart. With `+latency_apart` the harness prints the bound's result on a `LATENCY` line and leaves it out of the case's count, and `scripts/latency_check.py` reads that line from the smoke run's log (exit 1 over the bound, 2 when the log or the line is missing). The listed miss is `top-smoke-latency` with exit 1. `top-smoke` itself, with `top_smoke` and `top_spi_registers`, is no longer listed. CI calls `fit_check.py` and `latency_check.py` directly, because make turns every failure of a recipe into exit 2.

## Runs on commit 5b634b8 plus this change

| Input | Command | Result |
|---|---|---|
| smoke list as committed | `run_check.sh top-smoke make top-smoke` | pass: `top_smoke` 704 checks passed, 0 failed (latency FAIL, 256 fragments over 50 us, worst 96.03 us, reported apart); `top_spi_registers` 42 passed |
| the same log | `run_check.sh top-smoke-latency python3 scripts/latency_check.py build/tbtop/runs/top_smoke.log top_smoke` | LISTED MISS (exit 1) |
| `top_smoke` with `+plant=fragment` (the scoreboard expects a fragment that no board sent, as if the NIC had lost one) | `run_check.sh top-smoke python3 tb/top/run.py ... --cases cases_planted.txt` | FAIL (exit 1): 557 checks passed, 37 failed, among them "6 fragments neither delivered nor counted lost" |
| latency log missing | `run_check.sh top-smoke-latency python3 scripts/latency_check.py /nonexistent/top_smoke.log top_smoke` | FAIL (exit 2, the listed miss is exit 1) |
| synthesis report missing | `run_check.sh fit-check python3 scripts/fit_check.py /nonexistent/stat.txt` | FAIL (exit 2, the listed miss is exit 1) |
| a report over the device | `run_check.sh fit-check python3 scripts/fit_check.py stat_big.txt` | LISTED MISS (exit 1) |

The first try of the smoke chain went through `make top-smoke-latency` and was reported as a failure with exit 2 although the bound was the only miss, which is why CI calls the two scripts directly.

The planted loss shows more than one missing fragment, because the planted fragment takes a place in the scoreboard's order of its link and the age checks of the frames around it fail too. The run was not repeated inside a whole `.ci/run`.

## Fresh-clone runs of `.ci/run` with an empty HOME

| Commit | Time | Result |
|---|---|---|
| 1b17a19 | 17 min 35 s | 22 passed, 0 failed, one listed miss (`fit-check`, 114,304 logic cells, 136.7 %, 47,849 flip-flops, 128 DP16KD); `tmr-check` 10,977 protected bits, 52 paired by source line; `top-smoke-latency` passes (worst 36.22 us); the listed miss's reason still gave the 137.4 % of commit 696c76e, corrected in the next commit |
| 19955e3 | 17 min 57 s | 22 passed, 0 failed, the same listed miss and figures as 696c76e (the commits between change only documents, records and the listed miss's reason, which now reads 137.4 %) |
| 696c76e | 19 min 6 s, beside the top-level full list on the same machine | 22 passed, 0 failed, one listed miss (`fit-check`, 114,881 logic cells, 137.4 %, 47,512 flip-flops, 128 DP16KD); `tmr-check` 10,918 protected bits, 69 paired by source line; `top-smoke-latency` passes (worst 36.22 us); the listed miss's reason still gave the 135.5 % of an older commit, corrected in the next commit |
| 0e0ef38 | 15 min 55 s | 22 passed, 0 failed, the same listed miss and figures as 723d103 (the commits between change only the testbench of cases outside CI and the records) |
| 723d103 | 14 min 29 s | 22 passed, 0 failed, one listed miss (`fit-check`, 114,186 logic cells, 136.5 %, 47,483 flip-flops, 128 DP16KD); `tmr-check` 10,915 protected bits, 47 paired by source line; `top-smoke-latency` passes (worst 36.22 us); seven planted rows, five caught and the others equivalent or not building as before |
| 2a14f4e | 18 min 18 s | 22 passed, 0 failed, one listed miss (`fit-check`, 113,350 logic cells, 135.5 %); `top-smoke-latency` passes (worst 35.31 us) |
| 495fff7 | 13 min 25 s | 22 passed, 0 failed, the same listed miss; the top-level runs of the full list ran beside the first run and not beside this one |
