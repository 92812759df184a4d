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
