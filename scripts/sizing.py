"""Rate check of slot packing, used for the partial-slot table of the sizing section.

Fragments of a mean size F (uniform between F/2 and 3F/2 bytes) arrive on a link in runs of B
fragments to one destination (the ASSIGN block size). They are packed by the packetizer's rules
and the resulting network, SRAM and core loads at 2.4 Gb/s of fragment data are printed.
"""
import math, random, sys

FRAMING = 62          # bytes of framing per frame
MIN_WIRE = 84         # minimum frame on the wire
PORT_RATE = 4e9       # four gigabit ports
DATA_RATE = 2.4e9     # fragment payload
RETRY = 1.01          # resends
ACK_PER_DATA = 1 / 16 # farm requests (each acknowledged) per DATA frame
SCRUB_WORDS = 1.0e6   # SRAM scrub reads a second
SRAM_LINE = 0.7 * 120e6
CORE_LINE = 80e6


def frame_bytes(words):
    return max(MIN_WIRE, FRAMING + 8 * words)


def pack(mean, block, count=40000, seed=1):
    rnd = random.Random(seed)
    slots, chunks, fill, data, packer = [], 0, 0, 0, 0
    for _ in range(count // block + 1):
        for _ in range(block):
            size = rnd.randint(max(1, mean // 2), mean + mean // 2)
            data += size
            words = math.ceil(size / 8)
            packer += words + 1
            if words <= 31 and 32 - fill < words + 1 and fill > 0:
                slots.append(fill)
                fill = 0
            while words > 0:
                if 32 - fill < 2:
                    slots.append(fill)
                    fill = 0
                take = min(words, 31, 32 - fill - 1)
                fill += take + 1
                words -= take
                chunks += 1
            if fill == 32:
                slots.append(fill)
                fill = 0
        if fill > 0:
            slots.append(fill)
            fill = 0
    scale = DATA_RATE / 8 / data
    wire = scale * RETRY * len(slots) * (sum(frame_bytes(w) for w in slots) / len(slots) + ACK_PER_DATA * MIN_WIRE) * 8
    sram = scale * sum(slots) * (1 + RETRY) + SCRUB_WORDS
    core = scale * (packer + chunks)
    return wire, sram, core, sum(slots) / len(slots)


def holds(mean, block):
    wire, sram, core, _ = pack(mean, block)
    return wire <= PORT_RATE and sram <= SRAM_LINE and core <= CORE_LINE


if __name__ == "__main__":
    blocks = [1, 2, 4, 16]
    print("mean_bytes " + " ".join("B=%d(wire_Gbps/sram_Mwords)" % b for b in blocks))
    for mean in [112, 120, 128, 136, 160, 256, 512, 2040]:
        cells = []
        for b in blocks:
            wire, sram, core, fill = pack(mean, b)
            cells.append("%s%.2f/%.1f" % ("+" if holds(mean, b) else "-", wire / 1e9, sram / 1e6))
        print(mean, " ".join(cells))
    for b in blocks:
        smallest = next(m for m in range(16, 2041, 8) if all(holds(x, b) for x in range(m, min(m + 64, 2041), 8)))
        print("block %d smallest mean %d" % (b, smallest))
    sys.exit(0)
