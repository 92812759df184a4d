# Transport model: configurations and planted bugs

Commands, from the repository root:

    make -f murphi/model.mk model-transport
    make -f murphi/model.mk model-transport-planted

Each run is `rumur --deadlock-detection off`, the C compiled with `gcc -std=c11 -O2 -mcx16 -lpthread`, and the verifier under a 300 s time-out. The host has 15 cores and was shared with place-and-route and simulation jobs at a load average between 18 and 46 during these runs, so the times below are up to about 2.5 times those of a quiet host. The planted bugs took 455 s of wall time together, compiles included.

## Configurations

| Run | Packets | Resend limit | Downs | Restarts | Other | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| base | 3 | 1 | 1 | none | | 3,538,152 | 31,237,004 | 139 s | no error |
| nic-restart | 2 | 2 | 1 | NIC | | 1,323,356 | 11,818,587 | 90 s | no error |
| farm-restart | 2 | 2 | 1 | farm node | | 2,306,082 | 20,373,237 | 157 s | no error |
| restarts | 2 | 1 | 0 | NIC and farm node | | 4,302,049 | 39,133,110 | 223 s | no error |
| reserve | 3 | 2 | 0 | none | window 3, three slots | 2,037,801 | 18,557,470 | 133 s | no error |

All runs have three tags with a reserve of one, two slots unless stated, a window of two and at most two messages a direction in the fabric. The same model with a resend limit of two in base and restarts timed out in base (4.92 M of 5.55 M states after 287 s, load average 35) and took 280 s in restarts, so both were cut to a resend limit of one (see `transport-design.md`). A down still needs a resend without an ACK. Restarts keeps the least margin to the time-out.

## Planted bugs

Each bug is a `sed` edit of a copy of the model, run in the configuration named. All sixteen were caught by the check expected. inc-collide was run again after restarts was cut, and the other plants of restarts and base were run with the cut configurations.

| Bug | Name | Run | States | Time | Failed check |
|---|---|---|---|---|---|
| ack-stale | CE-ACK-STALE | base | 18 | 0 s | "free list overflow" |
| ack-old-session | CE-ACK-OLD-SESSION | nic-restart | 7,421 | 0 s | "ACK freed a packet that was never delivered" |
| syn-at-seq | CE-SYN-AT-SEQ | base | 11,228 | 0 s | "ACK freed a packet that was never delivered" |
| syn-rollback | CE-SYN-ROLLBACK | nic-restart | 835,251 | 37 s | "traffic does not drain over a fabric that delivers" |
| reserve | CE-RESERVE | reserve | 1,688 | 0 s | "no free tag" |
| credit-old-session | CE-CREDIT-OLD-SESSION | base | 48,324 | 1 s | invariant "credit stays inside the receive window" |
| session-reuse | CE-SESSION-REUSE | farm-restart | 157 | 0 s | "ACK freed a packet that was never delivered" |
| restart-credit | CE-RESTART-CREDIT | nic-restart | 922 | 0 s | "traffic does not drain over a fabric that delivers" |
| inc-collide | CE-INC-COLLIDE | restarts | 2,929 | 1 s | "traffic does not drain over a fabric that delivers" |
| hello-storm | CE-HELLO-STORM | base | 76 | 0 s | "traffic does not drain over a fabric that delivers" |
| restart-quiet | CE-RESTART-QUIET | nic-restart | 33 | 0 s | "ACK at NIC while resynchronising" |
| tag-twice | | base | 2 | 0 s | "every tag owned exactly once" |
| slot-twice | | base | 5 | 0 s | invariant "every slot owned exactly once" |
| entry-seq | | base | 2 | 0 s | "outstanding tag holds its packet" |
| payload | | base | 2 | 0 s | "DATA delivered with another packet's payload" |
| rollback | | nic-restart | 662,960 | 25 s | "window rolled back to an earlier incarnation" |

The verifier runs on several threads, so the state count at which a bug is found, and for syn-rollback the check, change from run to run. An earlier run of syn-rollback stopped on "DATA delivered twice", and the make target accepts both.

Every check has now been seen to fail. The ownership checks fail inside the `settle` run (an assertion with the invariant's text) when the bad state is reached there first. The first planted run showed that otherwise a later assertion of the same run hides them, so `settle` checks ownership after every step.

## Not checked

The NIC restart and the farm node restart are checked together only without a down, and each with a down only at two packets. The reserve is checked only in the reserve configuration, which has no down and no restart. The rest of what the model leaves out is listed in the Murphi models README.
