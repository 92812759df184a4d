# Tag pipeline model: passing configurations and planted faults

Command, from the repository root:

    make -f murphi/tag_pipeline.mk tag-pipeline-configs tag-pipeline-planted

Each run is `rumur --deadlock-detection off`, the C compiled with `gcc -std=c11 -O2 -mcx16 -lpthread`, and the verifier under a 300 s time-out, on a 15-core host shared with other jobs. Times are the verifier's exploration time. The liveness pass of `live` and `retire` adds a few seconds. The whole command took 7 min 22 s of wall time.

## Verdicts

| Run | Tags | Packets | Upsets | Retires | Progress | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| ops | 4 | 3 | 0 | 0 | no | 10,864,936 | 19,707,133 | 57 s | no error |
| live | 3 | 3 | 0 | 0 | yes | 909,336 | 1,500,078 | 21 s | no error, liveness proved |
| retire | 3 | 2 | 0 | 1 | yes | 668,266 | 1,078,489 | 13 s | no error, liveness proved |
| scrub | 3 | 2 | 1 | 1 | no | 28,198,033 | 55,420,214 | 164 s | no error |

An earlier run of `scrub` alone on a quieter host took 122 s for the same state count, so the margin to the 300 s limit depends on the load of the host.

## Planted faults

Each fault is the constant `PLANT` set in a copy of the model, checked in the configuration named. All nine were caught by the check expected.

| Fault | Name | Run | States | Time | Failed check |
|---|---|---|---|---|---|
| 1 | CE-ACK-STALE | live | 2,068 | 0 s | invariant "each tag has exactly one owner" |
| 2 | CE-ACK-OTHER | live | 62,090 | 0 s | "slot freed without delivery" |
| 3 | CE-SCAN-COLLIDE | scrub | 5,583,440 | 33 s | "retired session still holds a tag" |
| 4 | CE-SWEEP-STALE | retire | 20,776 | 0 s | "retired session still holds a tag" |
| 5 | CE-RETIRE-RESEND | retire | 2,734 | 0 s | "retired session still holds a tag" |
| 6 | CE-EXPIRE-STALE | live | 1,508 | 0 s | invariant "each tag has exactly one owner" |
| 7 | CE-RESERVE | live | 86 | 0 s | invariant "reserve kept for resends" |
| 8 | CE-RETIRE-OVERTAKE | retire | 9,798 | 0 s | "retired session still holds a slot" |
| 9 | CE-SWEEP-SKIP | scrub | 9,740,859 | 42 s | "retired session still holds a tag" |

## Counterexamples

CE-ACK-STALE. A packet is acknowledged twice (the farm acknowledges a duplicate again). The first ACK frees the tag. Without the state test the second ACK finds the free entry's fields intact and frees it again, so the tag is pushed onto the free list twice.

CE-SCAN-COLLIDE. A packet is outstanding when a RETIRE for its session is granted. A timer upset on its entry is found, and the SCRUB writes the corrected word back in the very cycle in which the scanner reads that address on port B. The colliding read returns undefined data that shows the entry as free, the read is used, the sweep counts the address as seen, and the sweep ends with the entry still outstanding. With the discard the read is repeated two cycles later and finds the entry.

CE-SWEEP-STALE. A scanner read is issued, then the RETIRE is granted before the read's result reaches the scanner. Counting that read lets the sweep end one address short, and the entry that the read saw before the session's last ALLOC stays outstanding.

CE-RETIRE-RESEND. During a sweep an entry of the retired session times out and is resent under a fresh tag behind the scanner's position, so the sweep never sees it.

CE-RETIRE-OVERTAKE. An ALLOC of the session waits on the request stream when a RETIRE that travels on its own stream is granted first. The ALLOC is then granted during the sweep, behind the scanner, and survives it. This is why RETIRE travels on the request stream.

CE-EXPIRE-STALE. The scanner proposes an entry that an ACK frees before the EXPIRE reads it. Acting on the proposal frees the free entry again.

CE-RESERVE. With ALLOC allowed to take the last free tag, every tag is outstanding and an EXPIRE can never get a fresh tag.

CE-SWEEP-SKIP. As CE-SCAN-COLLIDE, but the discarded read is not repeated and the scanner moves on.

## Not checked

The liveness pass is not run in `ops` and `scrub`, because it takes longer than five minutes there. Deadlock freedom is therefore shown at three tags without upsets only. What the model leaves out is listed in the Murphi models README.
