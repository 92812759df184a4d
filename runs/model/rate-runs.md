# Transport model rate runs (model_full, model_single, model_small)

Three runs of one simulated second each, with the defaults of the register map (flush time 10 us, timeout 150 us, resend limit 16, credit wait 1,000 us, slot threshold 24) and the fabric at 1 % loss, 0.5 % duplication and 1 % reordering (up to 15 us extra) on top of 20 us latency and 2 us jitter. Fragment sizes are uniform between half and one and a half times the mean. Every run ended with every fragment delivered exactly once with its bytes checked, and with every tag, slot and descriptor free after a 20 ms drain.

Commands, from the repository root after `make -C model`:

    build/model/nic_model_run --scenario full
    build/model/nic_model_run --scenario single
    build/model/nic_model_run --scenario small

| Run | Traffic | Fragments delivered once | Lost | Worst first-send latency (had credit) | Peak tags in flight | Wall time |
|---|---|---|---|---|---|---|
| model_full | 2.4 Gb/s, 8 links, 16 nodes, mean 1,000 bytes, blocks of 4 events | 299,920 of 299,920 | 0 | 47.31 us (mean 27.18) | 125 | 42.0 s |
| model_single (DR-11) | 2.4 Gb/s, every block to node 0 | 299,208 of 299,208 | 0 | 47.55 us (mean 26.93) | 124 | 44.4 s |
| model_small (DR-12) | 2.4 Gb/s, mean 120 bytes, blocks of 2 events | 2,487,720 of 2,487,720 | 0 | 34.98 us (mean 18.08) | 143 | 62.2 s |
| model_full, seed 2 | as model_full | 302,536 of 302,536 | 0 | 47.18 us (mean 27.29) | 123 | 43.4 s |
| model_single, seed 2 | as model_single | 299,872 of 299,872 | 0 | 46.80 us (mean 26.90) | 123 | 41.1 s |
| model_small, seed 2 | as model_small | 2,496,056 of 2,496,056 | 0 | 34.53 us (mean 18.31) | 141 | 63.2 s |

Wall times are on one core with six other runs sharing the machine. Alone, before the sequence and body check of every DATA frame was added, the first three took 35.7, 36.1 and 55.2 s. The seed 2 runs used `--seed 2`.

Lines from the reports:

    model_full:   payload delivered 2.398 Gb/s averaged over the generation time
                  [DATA first sends 1356171] [DATA resends 27465] [stale ACKs 13643] [DATA duplicates 20477]
    model_single: fragments whose slot waited for credit 5362, worst latency 2953.58 us
                  [descriptors to a wait list 28613] [CREDITs applied 11044]
    model_small:  payload delivered 2.389 Gb/s averaged over the generation time
                  [ASSIGNs applied 155739] [DATA first sends 1905501] [DATA resends 38464]

Load over the second of generation, from the busy-time counters:

| Run | SRAM clock cycles in use | Port wire time in use |
|---|---|---|
| model_full | 71 % | 82 % |
| model_small | 77 % | 96 % |

The SRAM figure of model_small matches the 77 % of the specification's Sizing section for 120-byte fragments with blocks of 2 events. The ports are close to full there, but the latency stayed below 35 us because small fragments rarely wait for the flush timer.

## Smallest fragment size

model_small uses the smallest mean fragment size of the Sizing section, 120 bytes with an ASSIGN block of 2 events. The model's own check of that figure: with fragments of 120 bytes (15 payload words and one chunk header word) the SRAM moves 2 x 2.4 Gb/s x 16 / 15 = 5.12 Gb/s of slot words, 80 M words a second plus the scrub, against the 84 M words a second of 70 % of the bus. At 112 bytes (14 + 1 words) it is 85.7 M words a second, which no longer fits. The run shows 2.4 Gb/s delivered at 120 bytes. Smaller sizes were not run.

## Credit waits with one destination

In model_single the farm window of 512 packets is held whenever a packet and its resend are both lost (about one loss in 10,000 at 1 % loss), because the resend leaves up to 241 us after the original and its own resend another 241 us later. The NIC then runs out of credit and the slots of that time go to the wait list and later to the late list. 5,362 fragments (1.8 %) waited in this way, the longest for 2.95 ms (5,417 and 4.05 ms with seed 2), because the late list is served only when the ready list is empty, and with one destination at full rate the ready list is rarely empty. Every one of them was delivered once. The Sizing section excludes such slots from the 50 us bound. Nothing was changed; the late list's starvation under sustained load to one node is reported as a weakness.

## Earlier attempts

| Change | Worst latency (model_full, 100 ms) | Cause |
|---|---|---|
| SRAM as one FIFO server at 70 % of 120 M words/s, no read priority | 94 us | reads waited behind the packetizer's writes at 92 % load |
| bursts of words + 2 clocks at 120 MHz, reads and writes in turn, 32 SENDs between scheduler and ports | 57 us | the SEND path held 11 us of slots that the slot threshold does not count |
| as above with 16 SENDs (alloc and send FIFOs of 16 words, two words a command) | 48.8 us | |

The Sizing section's latency table does not include the SENDs waiting between the scheduler and the ports. With 16 of them the model stays below 50 us, with 32 it does not.

## Not checked

Upsets, clock-domain resets other than the transport restart, link replay, tag engine contention and the destination table walk are not modelled (see doc/model.rst). Seeds 1 and 2 were run at full length.
