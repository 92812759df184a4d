# Transport model unit tests (model_unit_tests)

    make -C model test
    514 passed, 0 failed

The vectors in tests/cases/model/vectors.txt were written by tests/cases/model/gen_vectors.py (zlib.crc32, a bitwise CRC-16/CCITT-FALSE, a direct product with the H matrix columns of model/secded_tables.h, struct.pack from the field tables of the Formats section). They hold 5 CRC-32 and 3 CRC-16 cases, 16 Hsiao encodings, 288 single-bit errors (every bit of four words), 144 double errors, 6 frames (DATA with two chunks and SYN, a full DATA resend, ACK, CREDIT, ASSIGN, HELLO), 3 credit words and 3 fragments on the data lane. Each frame is also parsed back and checked to be refused with one bit flipped. The other tests cover the chunk header and descriptor bit layouts, serial order of sequences and incarnations, wire time, the receive window, the ACK matching rule (a directed DR-01 case: an ACK with another sequence, source or incarnation, and a second ACK for a freed tag, must leave the table alone), the C interface (including a repeated first send of one sequence, which must be reported) and two 4 ms transport runs (clean, and 2 % loss with duplication and reordering). The whole set takes 0.5 s.

## Planted bugs

`sh model/planted_bugs.sh` copies the model into build/model/planted, plants one bug in each copy with sed, builds it and runs the unit tests. The script fails if a pattern is not found, a copy does not build, or a copy passes.

| Bug | Planted in | Result |
|---|---|---|
| CRC-16 preset 0xFFFE instead of 0xFFFF | codec.cpp | caught, 508 passed, 6 failed |
| Hsiao check bits from the 48-bit code | codec.cpp | caught, 500 passed, 14 failed |
| chunk header last flag in bit 60 | codec.cpp | caught, 506 passed, 8 failed |
| ACK frees a tag without comparing the sequence number | nic.cpp | caught, 511 passed, 3 failed |
| ACK frees a tag that is not outstanding (DR-01) | nic.cpp | caught, the test run crashed (exit status 139) on a double free of a slot |
| receive window never reports a duplicate | world.cpp | caught, 512 passed, 2 failed |

The first version of the ACK sequence bug was not caught: the two 4 ms runs never reuse a tag for the same destination before a late ACK arrives, because the free list is a FIFO of 4,096 tags. The directed ACK rule test was added for it, and the bug is now caught by that test.

## Incarnation rules

The model's NIC started every pair at the INCARNATION value and left INCARNATION alone when a pair was raised, and a farm node rebooted at one above the incarnation it was created with, whatever its pair had been raised to since. Both now follow the transport section (Sessions, Transport restart): the pairs take INCARNATION + 1 when a restart ends (at once, because the model has no quiet time), every raise of a pair moves INCARNATION to it when it is later, and a farm node's own register follows its raises in the same way. With the farm node's old rule, node 2 of the top-level testbench rebooted at incarnation 4, which the NIC already held from the node's raise at power-on, so the NIC never restarted the pair (`runs/tb/README.md`, `top_incarnation_raise`).

After a restart of the NIC, a farm node of the top-level testbench repeated its ASSIGNs only from two blocks below the newest event that any link had committed, because the testbench's boards are outside the model. One link can run 64 events ahead of the others, so the slower links kept fragments whose blocks were never assigned again. In that mode the oldest event now also takes, for each link, its oldest fragment that is neither delivered nor lost, or one past its newest.

    make -C model test
    523 passed, 0 failed

| Test | Old rule | Now |
|---|---|---|
| INCARNATION 93: every pair at 94 and INCARNATION 94 | FAIL, 0 pairs at 94, INCARNATION 93 | pass |
| a farm restart raises node 3's pair to 95, INCARNATION 95 | FAIL, pair 94, INCARNATION 93 | pass |
| a transport restart after that raise starts every pair at 97 | FAIL, 0 pairs at 97, INCARNATION 94 | pass |
| every node resynchronises after the restart and every fragment is delivered or counted lost | FAIL, 12 missing | pass |
| a node rebooted after a NIC restart is taken as a restart by the NIC | FAIL, node 3 reboots at 5, the session that the NIC holds | pass |
| after a restart of the NIC, node 1 assigns event 5 again while link 1 is at event 400 | FAIL | pass |

The old rule was put back in a copy of `nic.cpp`, of `farm.cpp` and of `world.cpp` in turn for these runs. Four rows of `model/planted_bugs.sh` now plant the old rules, and all ten rows are caught:

    pairs_at_register: caught (520 passed, 3 failed)
    register_follow: caught (521 passed, 2 failed)
    farm_register_follow: caught (522 passed, 1 failed)
    oldest_held: caught (522 passed, 1 failed)

`make -C model runs` passes all seven scenarios with the same figures as the model before the change: worst first-send latency 47.31, 47.55 and 34.98 us in the rate runs, and 18, 8, 110 and 96 fragments lost and counted in the recovery runs.
