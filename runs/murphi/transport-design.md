# Transport model: runs that decided the rules and the cut

These runs were made while `murphi/transport.m` was written, on the 15-core host shared with other jobs. Each verifier was generated with `rumur --deadlock-detection off` and compiled with `gcc -std=c11 -O2 -mcx16 -lpthread`. The runs used copies of the model with the constants of the table below set by `sed`.

## CE-INC-COLLIDE, found by the first run

The first run had both restarts, one down, three packets and three messages a direction in the fabric.

    invariant "credit stays inside the receive window" failed
    17468722 states, 134522578 rules fired in 245s.

The trace has 21 steps. The NIC restarts and probes. The farm node restarts its direction as the HELLO rules ask and raises its incarnation for the pair from 1 to 2, while its incarnation register stays at 1. The farm node then restarts itself and takes the register plus one, which is 2 again. Its probe reaches the NIC, which holds 2 for the farm from the pair restart and answers so. The farm node reads the answer as a confirmation of its new session and goes UP, although the NIC has not restarted its direction. The NIC's next DATA, still carrying SYN, then opens a window at 0 under a credit limit that the farm node of the old incarnation had granted, and the credit exceeds the window.

The fix is the rule that the incarnation register follows every raise of a pair's incarnation, so that a restart starts above every session that a peer may hold. The planted bug `inc-collide` removes that rule and is caught in the `restarts` configuration (see `transport-checks.md`).

## Goal of the deadlock check

The first run with the `settle` rule stopped at 477 states with "traffic does not drain over a fabric that delivers". The trace declares the destination down, and the answer to the probe raises the NIC's incarnation. With every packet already dropped, the new session carries nothing, so the farm node never learns it, and the goal asked for both sides to hold each other's current session. That is the intended behaviour, because the first DATA of the session carries SYN. The goal now accepts a session that has carried nothing.

## Progress check and size

| Run | Packets | Fabric | Downs | Restarts | Result |
|---|---|---|---|---|---|
| first run | 3 | 3 | 1 | NIC and farm | CE-INC-COLLIDE after 245 s |
| after the fix | 3 | 2 | 1 | NIC and farm | no verdict after 900 s, 64.6 M states explored |
| base, Rumur liveness | 3 | 2 | 1 | none | 5.5 M states explored in 77 s, then 2,696,503 liveness constraints left at 300 s |
| NIC restart, Rumur liveness | 3 | 2 | 0 | NIC | 7.6 M states in 113 s, 5,014,923 constraints left at 300 s |
| farm restart, Rumur liveness | 3 | 2 | 0 | farm | 8.7 M states in 143 s, 7,092,654 constraints left at 300 s |
| base, `settle` rule | 3 | 2 | 1 | none | no error, 5,553,967 states in 91 s |
| NIC restart, `settle` | 3 | 2 | 1 | NIC | no verdict at 300 s, 14.7 M states explored |
| farm restart, `settle` | 3 | 2 | 1 | farm | no verdict at 300 s, 16.7 M states explored |
| NIC restart, `settle`, 4 threads | 2 | 2 | 1 | NIC | no error, 1,323,356 states in 130 s |
| farm restart, `settle`, 3 threads | 2 | 2 | 1 | farm | no error, 2,306,082 states in 251 s |

Rumur's final liveness pass runs on one thread and re-expands every state that is not yet proved, and it proved a few thousand states a second. The deadlock check was therefore written as the `settle` rule, which runs a delivering fabric from every state and restores the state. The restart configurations were cut to two packets, which keeps the tag reuse and the window of two, and the NIC restart with three packets and no down was stopped after about 10 minutes on four threads, unfinished. Symmetry reduction stays on: without it the base configuration explored 30.7 M states in 300 s without a verdict, against 5.55 M states in total with it.

## First planted-bug run

Seven of the eleven planted bugs were caught as expected at the first attempt. The other four led to changes.

| Bug | First result | Change |
|---|---|---|
| ack-stale | the verifier stopped on a read of an undefined slot | the edit also keeps the data of a freed slot, as SRAM does; caught as free list overflow |
| syn-at-seq | no error in nic-restart | a restarted side learns the peer's session from the HELLO answer, so the window is already at 0 before any DATA. The bug needs a session that is learnt from DATA, after a down. Checked in base, caught |
| inc-collide | no error in farm-restart | the collision needs both restarts. Checked in restarts, caught |
| reserve | no error in base | with one destination and a window of two, at most two of the three tags are ever outstanding, so the reserve never binds. The configuration `reserve` (window 3, three slots) was added, passes, and catches the bug |

The reserve finding means that the base configuration does not check the fresh-tag reserve at all. Only the `reserve` configuration does, and it has no down and no restart.

## Cut for time under load

With the ownership checks added to `settle`, the full set of configurations was run again at a load average between 29 and 37.

    transport-base: wall 300.26 s, peak memory 306924 kB
    transport-base: FAIL, no verdict within 300 s
    transport-restarts: 5769108 states, 52596931 rules fired in 280s.

| Run | Resend limit | States | Time | Verdict |
|---|---|---|---|---|
| base | 2 | 4.92 M explored of 5.55 M | 300 s | time-out |
| base | 1 | 3,538,152 | 139 s | no error |
| restarts | 2 | 5,769,108 | 280 s | no error |
| restarts | 1 | 4,302,049 | 223 s | no error |

A resend limit of one still declares a destination down after a resend without an ACK, and the other configurations keep a limit of two. Base had taken 91 to 121 s on a quieter host, so the time-out came from the load, but the margin was too small to keep.
