# Tag pipeline model: passing configurations and planted faults

Command, from the repository root:

    make -f murphi/tag_pipeline.mk tag-pipeline-configs tag-pipeline-planted

Each run is `rumur --deadlock-detection off`, the C compiled with `gcc -std=c11 -O2 -mcx16 -lpthread`, and the verifier under a 300 s time-out, on a 15-core host shared with other jobs. Times are the verifier's exploration time. The liveness pass of `live` and `retire` adds a few seconds.

The tables below are from the model of the current pipeline. Two rules were added to it. An operation whose read shows an upset only corrects the word, and an EXPIRE that does so during a sweep restarts the sweep's count (fault 10 removes the restart). The arbiter grants only the requester that it picked in the cycle before, and the pick in cycle 5 of a resend needs two tags in the prefetch queue (fault 11 drops that test). The configurations took 9 min 14 s of wall time and the planted faults 4 min 13 s, with four place-and-route jobs running beside them.

## Verdicts

| Run | Tags | Packets | Upsets | Retires | Progress | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| ops | 4 | 3 | 0 | 0 | no | 7,126,229 | 13,848,004 | 118 s | no error |
| live | 3 | 3 | 0 | 0 | yes | 843,786 | 1,526,249 | 57 s | no error, liveness proved |
| retire | 3 | 2 | 0 | 1 | yes | 959,415 | 1,749,185 | 37 s | no error, liveness proved |
| scrub | 3 | 2 | 1 | 1 | no | 35,909,523 | 81,475,568 | 277 s | no error |

Before the two rules the counts were 10,864,936 (ops), 909,336 (live), 668,266 (retire) and 28,198,033 (scrub) states. The `scrub` run now comes within 23 s of the five-minute limit on a loaded host, so it is the first configuration to cut down if the model grows. An intermediate model with the correction-only rule alone passed `scrub` with 29,106,531 states in 232 s, and one run of it timed out at 300 s under a heavier load.

## Planted faults

Each fault is the constant `PLANT` set in a copy of the model, checked in the configuration named. All eleven were caught by the check expected.

| Fault | Name | Run | States | Time | Failed check |
|---|---|---|---|---|---|
| 1 | CE-ACK-STALE | live | 4,115 | 0 s | invariant "each tag has exactly one owner" |
| 2 | CE-ACK-OTHER | live | 64,732 | 1 s | "slot freed without delivery" |
| 3 | CE-SCAN-COLLIDE | scrub | 12,295,817 | 72 s | "retired session still holds a tag" |
| 4 | CE-SWEEP-STALE | retire | 9,667 | 0 s | "retired session still holds a tag" |
| 5 | CE-RETIRE-RESEND | retire | 937 | 0 s | "retired session still holds a tag" |
| 6 | CE-EXPIRE-STALE | live | 3,909 | 1 s | invariant "each tag has exactly one owner" |
| 7 | CE-RESERVE | live | 97 | 0 s | invariant "reserve kept for resends" |
| 8 | CE-RETIRE-OVERTAKE | retire | 13,599 | 0 s | "retired session still holds a tag" |
| 9 | CE-SWEEP-SKIP | scrub | 4,152,760 | 23 s | "retired session still holds a tag" |
| 10 | CE-SWEEP-UPSET | scrub | 1,122,218 | 10 s | "retired session still holds a tag" |
| 11 | CE-PICK-POP | ops | 9,451 | 0 s | "picked requester no longer ready" |

The state counts at which a fault is found depend on the thread schedule, so they differ from run to run.

## Counterexamples

CE-ACK-STALE. A packet is acknowledged twice (the farm acknowledges a duplicate again). The first ACK frees the tag. Without the state test the second ACK finds the free entry's fields intact and frees it again, so the tag is pushed onto the free list twice.

CE-SCAN-COLLIDE. A packet is outstanding when a RETIRE for its session is granted. A timer upset on its entry is found, and the SCRUB writes the corrected word back in the very cycle in which the scanner reads that address on port B. The colliding read returns undefined data that shows the entry as free, the read is used, the sweep counts the address as seen, and the sweep ends with the entry still outstanding. With the discard the read is repeated two cycles later and finds the entry.

CE-SWEEP-STALE. A scanner read is issued, then the RETIRE is granted before the read's result reaches the scanner. Counting that read lets the sweep end one address short, and the entry that the read saw before the session's last ALLOC stays outstanding.

CE-RETIRE-RESEND. During a sweep an entry of the retired session times out and is resent under a fresh tag behind the scanner's position, so the sweep never sees it.

CE-RETIRE-OVERTAKE. An ALLOC of the session waits on the request stream when a RETIRE that travels on its own stream is granted first. The ALLOC is then granted during the sweep, behind the scanner, and survives it. This is why RETIRE travels on the request stream.

CE-EXPIRE-STALE. The scanner proposes an entry that an ACK frees before the EXPIRE reads it. Acting on the proposal frees the free entry again.

CE-RESERVE. With ALLOC allowed to take the last free tag, every tag is outstanding and an EXPIRE can never get a fresh tag.

CE-SWEEP-SKIP. As CE-SCAN-COLLIDE, but the discarded read is not repeated and the scanner moves on.

CE-SWEEP-UPSET. During a sweep the scanner reads an entry of the retired session that has a timer upset and proposes it. The EXPIRE finds the error and only corrects the word, and the sweep, which has already counted the address, ends a pass later with the entry still outstanding. Restarting the count after the correction makes the scanner see the entry again, clean, and the next EXPIRE frees it. The testbench case "an upset found during a sweep restarts its count" covers the same sequence in the RTL.

CE-PICK-POP. A resend is in its cycle 5 with one tag in the prefetch queue, and the scanner holds another proposal. The arbiter picks the proposal, the resend pops the last tag at the end of the cycle, and the EXPIRE is granted at the end of cycle 6 with no fresh tag for it.

## Not checked

The liveness pass is not run in `ops` and `scrub`, because it takes longer than five minutes there. Deadlock freedom is therefore shown at three tags without upsets only. What the model leaves out is listed in the Murphi models README.
