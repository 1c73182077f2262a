import argparse
import random
from pathlib import Path

from model import host, packets
from model import slice as slice_model

# the L = 4 classes, as bra and ket shell pairs
CLASSES = {
    "04": ((0, 0), (2, 2)),
    "13": ((1, 0), (2, 1)),
    "22": ((1, 1), (1, 1)),
    "31": ((2, 1), (1, 0)),
    "40": ((2, 2), (0, 0)),
}
SHELLS = [(a, b) for a in range(3) for b in range(3)]

parser = argparse.ArgumentParser()
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--pairs", type=int, default=40)
parser.add_argument("--kets", type=int, default=4)
parser.add_argument("--pairs-per-batch", type=int, default=3)
parser.add_argument("--class", dest="klass", choices=sorted(CLASSES))
parser.add_argument("--lanes", type=int, help="lanes of the slice, by default those of the package")
parser.add_argument("--out", default=".")
arguments = parser.parse_args()

generator = random.Random(arguments.seed)
table = host.boys_table()
images = []
pairs = []

for number in range(arguments.pairs):
    # a batch is shared by several pairs, and batches take the two ket buffers in turn
    if number % arguments.pairs_per_batch == 0:
        if arguments.klass:
            kets = [host.random_ket(generator, *CLASSES[arguments.klass][1]).ket() for _ in range(arguments.kets)]
        else:
            count = generator.choice([0, 1, 2, arguments.kets, arguments.kets])
            kets = [host.random_ket(generator, *generator.choice(SHELLS)).ket() for _ in range(count)]
        image = [0] * 256
        offsets = []
        position = 1
        for ket in kets:
            record = packets.ket_record(ket)
            image[position:position + len(record)] = record
            offsets.append(position + 3)
            position += len(record)
        assert position <= 256
        images.append(image)
    batch = len(images) - 1
    buffer = batch % 2

    if arguments.klass:
        shell = CLASSES[arguments.klass][0]
    else:
        shell = generator.choice([item for item in SHELLS if sum(item) <= 4])
    pair = host.random_bra(generator, shell[0], shell[1], number).pair()
    header = packets.header_word(packets.bra_pair_header(pair))
    e_words = packets.pack_values(pair.e_values)
    result = slice_model.contract_pair(pair, kets, table, arguments.lanes, header=header, e_words=e_words)

    # one record a contracted quartet; a marker closes a pair whose last ket is skipped or that has none
    records = []
    for index, item in enumerate(result.quartets):
        if item is None:
            continue
        seeds = list(item.seeds) + [0] * (5 - len(item.seeds))
        records.append([item.setup.X, item.setup.Y, item.setup.Z] + seeds
                       + [pair.l, kets[index].l, buffer, offsets[index], 0, 0, 1, header])
    if not records or result.quartets[-1] is None:
        records.append([0] * 8 + [pair.l, 0, buffer, 0, 0, 0, 0, header])
    records[0][12] = 1
    records[-1][13] = 1
    pairs.append((number % 2, e_words, records, result.return_words, batch))

out = Path(arguments.out)
with open(out / "kets.hex", "w") as handle:
    for image in images:
        handle.writelines("%016x\n" % word for word in image)

with open(out / "stimulus.txt", "w") as handle:
    handle.write("%d\n" % len(pairs))
    for slot, e_words, records, returns, batch in pairs:
        handle.write("%d %d %d %d %d\n" % (slot, len(e_words), len(records), len(returns), batch))
        handle.writelines("%016x\n" % word for word in e_words)
        handle.writelines(" ".join("%x" % field for field in record) + "\n" for record in records)
        handle.writelines("%016x\n" % word for word in returns)
