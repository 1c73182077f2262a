import argparse
import random
from pathlib import Path

from model import host, packets
from model import slice as slice_model

parser = argparse.ArgumentParser()
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--batches", type=int, default=4)
parser.add_argument("--reset", action="store_true")
parser.add_argument("--rate", choices=["near", "far"])
parser.add_argument("--lanes", type=int, help="lanes of the slice, by default those of the package")
parser.add_argument("--out", default=".")
arguments = parser.parse_args()

generator = random.Random(arguments.seed)
table = host.boys_table()
commands = []
records = []
returns = []
pair_number = 0

KET_SHELLS = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 1), (0, 1)]
BRA_SHELLS = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (0, 2), (3, 1)]
RATE_CLASSES = [((0, 0), (2, 2)), ((1, 0), (2, 1)), ((1, 1), (1, 1)), ((2, 1), (1, 0)), ((2, 2), (0, 0))]


def send_packet(kind, buffer, beats):
    for number, beat in enumerate(beats):
        commands.append("beat %d %d %d %d %064x" % (kind, buffer, int(number == 0), int(number == len(beats) - 1), beat.data))


def random_kets(count, shells, **options):
    kets = []
    for _ in range(count):
        placement = dict(options)
        # far kets take the asymptotic Boys branch
        if not placement and generator.random() < 0.4:
            placement["origin"] = (generator.choice([4.0, 6.0, 9.0]), 0.0, 0.0)
        kets.append(host.random_ket(generator, *generator.choice(shells), **placement).ket())
    return kets


def send_pair(pair, kets, buffer, expect=True):
    global pair_number
    slot = pair_number % 2
    pair_number += 1
    words = [packets.header_word(packets.bra_pair_header(pair))] + packets.bra_pair_words(pair)
    commands.append("credit")
    for index, word in enumerate(words):
        commands.append("bra %d %d %d %016x" % (int(index == 0), int(index == len(words) - 1), buffer, word))
    if not expect:
        return
    # X, Y, Z, seeds 0 to 4, l_bra, l_ket, buffer, density address, slot, first, last, contract, L
    pair_records = []
    base = 1
    for ket in kets:
        item = slice_model.quartet(pair, ket, table)
        if item is not None:
            seeds = list(item.seeds) + [0] * (5 - len(item.seeds))
            pair_records.append([item.setup.X, item.setup.Y, item.setup.Z] + seeds
                                + [pair.l, ket.l, buffer, base + 3, slot, 0, 0, 1, item.l_total])
        base += packets.ket_record_length(ket.l)
    if not pair_records:
        pair_records.append([0] * 8 + [pair.l, 0, buffer, 0, slot, 1, 1, 0, 0])
    pair_records[0][13] = 1
    pair_records[-1][14] = 1
    records.extend(pair_records)
    result = slice_model.contract_pair(pair, kets, table, arguments.lanes)
    returns.append(result.return_words)


def send_batch(buffer, kets, first):
    if not first:
        commands.append("close %d" % (1 - buffer))
        commands.append("wait_free %d" % buffer)
    send_packet(1, buffer, packets.ket_batch_packet(kets))


send_packet(0, 0, packets.boys_table_packet(table))

# traffic cut short by a core reset, the table stays loaded
if arguments.reset:
    prelude = random_kets(6, KET_SHELLS)
    send_packet(1, 0, packets.ket_batch_packet(prelude))
    for _ in range(3):
        send_pair(host.random_bra(generator, *generator.choice(BRA_SHELLS), 7).pair(), prelude, 0, expect=False)
    commands.append("idle %d" % generator.randint(1, 300))
    commands.append("reset")
    pair_number = 0

counted = 0
buffer = 0
# every class of L = 4 with two pairs a batch, all kets near or all far
if arguments.rate:
    options = {"origin": (9.0, 0.0, 0.0)} if arguments.rate == "far" else {"spread": 0.3}
    for number, (bra_shell, ket_shell) in enumerate(RATE_CLASSES):
        kets = random_kets(12 if sum(ket_shell) >= 3 else 20, [ket_shell], **options)
        send_batch(buffer, kets, number == 0)
        for _ in range(2):
            send_pair(host.random_bra(generator, *bra_shell, 1).pair(), kets, buffer)
        buffer = 1 - buffer
else:
    for number in range(arguments.batches):
        # the quartet counter is cleared while the slice is idle, and counts from there
        if number == 3:
            commands.append("quiet")
            commands.append("clear")
            counted = len(records)
        kets = [] if number == 2 else random_kets(generator.randint(1, 8), KET_SHELLS)
        send_batch(buffer, kets, number == 0)
        for _ in range(generator.randint(1, 4)):
            send_pair(host.random_bra(generator, *generator.choice(BRA_SHELLS), generator.randint(0, 0xFFFF)).pair(), kets, buffer)
        buffer = 1 - buffer
commands.append("close %d" % (1 - buffer))
commands.append("end")

out = Path(arguments.out)
(out / "stimulus.txt").write_text("\n".join(commands) + "\n")
(out / "records.txt").write_text("".join(" ".join("%x" % value for value in record) + "\n" for record in records))
(out / "counter.txt").write_text("%x\n" % sum(record[15] for record in records[counted:]))
(out / "returns.txt").write_text("".join(" ".join("%x" % value for value in words) + "\n" for words in returns))
print("%d commands, %d records, %d returns" % (len(commands), len(records), len(returns)))
