# Transport model recovery runs (model_farm_restart, model_nic_restart, model_credit_stop, model_path_loss)

Four runs of 60 ms of traffic at 2.4 Gb/s (16 nodes, mean fragment 1,000 bytes, blocks of 4 events, 1 % loss, 0.5 % duplication, 1 % reordering) followed by a 20 ms drain, with register defaults (timeout 150 us, resend limit 16, credit wait 1,000 us, HELLO period 1,000 us). Each run compares the delivered payload rate of every node between a window before the disturbance and one after it. All four ended with no fragment missing, none delivered twice, every payload byte checked and every tag, slot and descriptor free. Wall time was 2 to 3 s each.

Commands, from the repository root after `make -C model`:

    build/model/nic_model_run --scenario farm-restart
    build/model/nic_model_run --scenario nic-restart
    build/model/nic_model_run --scenario credit-stop
    build/model/nic_model_run --scenario path-loss

| Run | Disturbance | What the NIC did | Fragments lost and counted | Rate windows (Mb/s, before / after) | Verdict |
|---|---|---|---|---|---|
| model_farm_restart | node 3 restarts at 21.075 ms with 20 packets outstanding | HELLO probe from node 3 restarted the pair: 55 outstanding and 24 queued slots dropped and counted, new session at sequence 0 | 18 | node 3: 146.3 / 142.6 | pass |
| model_nic_restart | transport restart at 20.078 ms with 42 tags outstanding and 5 slots open | every session to SYNC, 16 probes answered, 16 destinations resynchronised, assignments repeated by the farm | 8 (2 of them delivered before the restart) | every node above 80 % of its rate before | pass |
| model_credit_stop | node 5 sends no CREDIT from 10 ms | node 5 declared down after the credit wait 7 times, 437 queued slots dropped, each time back up after its probe answer | 110 | node 5: 158.9 / 136.5, others within 80 % | pass |
| model_path_loss | frames to and from node 7 dropped from 10 to 16 ms | node 7 declared down at the resend limit, 150 outstanding packets and 93 later fragments dropped, back up after the first probe answered when the path returned | 125 | node 7: 155.5 / 153.7 | pass |

Lines from the reports:

    transport restart at 20.078 ms with 42 tags outstanding and 5 slots open
    fragments accepted 17624, delivered once 17616, lost and counted 8 (of which delivered 2)
    first-send latency of slots that had credit: worst 152.82 us, mean 27.08 us, over 50 us 13 of 17614
    check: node 5 is declared down after the credit wait and the other nodes keep their rate: yes
    peak tags in flight 258   (model_path_loss, tags held by node 7 until it was declared down)

The transport restart pushed 13 fragments past 50 us, the worst to 152.8 us, because fragments waited for their destination's resynchronisation and for the repeated assignments. The latency bound is not claimed across a restart.

## Observations

A node that stops granting credit keeps receiving most of its traffic (136.5 of 158.9 Mb/s here). Each pair restart after a probe answer starts the session with an implicit credit of one window (512 packets), which the NIC sends before it waits again for the credit wait time. The farm's window therefore still bounds what the node receives, but a node that withholds credit as a way to stop traffic does not stop it.

The first version of model_farm_restart restarted node 3 at a fixed 20 ms, when it had no packet outstanding, so nothing was dropped and the drop path was not exercised. The first model_nic_restart found no open slot at 20 ms. Both runs now wait for outstanding packets (and, for the transport restart, open slots) before restarting.

## Not checked

Restarts of single clock domains other than the transport restart, a restart during another restart, and a node that stays silent for longer than 60 ms were not run. Only seed 1 was run.
