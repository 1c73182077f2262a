import argparse
import json
import sys
from pathlib import Path

from model.engine import Engine
from model.packets import read_stream_lines

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--engine", action="store_true", help="expect the whole model's results, for real slices")
arguments = parser.parse_args()
folder = Path(arguments.folder)
plan = json.loads((folder / "expect.json").read_text())


def stream(name):
    return read_stream_lines((folder / name).read_text().split("\n"))


# expected beats by (phase, pair); phase 2 is cut by a core reset and not compared
expected = {}
if arguments.engine:
    engine = Engine()
    for phase, names in ((1, ["stream_a.hex"]), (3, ["stream_b.hex", "stream_t.hex"])):
        if phase == 3:
            engine.reset()
        start = len(engine.result.pairs)
        for name in names:
            engine.run(stream(name))
        for pair in engine.result.pairs[start:]:
            number = 4 if pair.pair_id in plan["ids"]["4"] else phase
            expected[(number, pair.pair_id)] = [[beat.data, int(beat.last)] for beat in pair.beats]
else:
    for phase, ids in plan["ids"].items():
        for pair_id in ids:
            expected[(int(phase), pair_id)] = plan["expected"][str(pair_id)]

got = {}
open_pairs = {}
for line in (folder / "out.txt").read_text().split("\n"):
    if not line:
        continue
    phase, data, last = line.split()
    phase = int(phase)
    if phase == 2:
        continue
    open_pairs.setdefault(phase, []).append([int(data, 16), int(last)])
    if int(last):
        group = open_pairs.pop(phase)
        key = (phase, (group[0][0] >> 64) & 0xFFFF)
        if key in got:
            print("pair %s left the output twice" % (key,))
            got[key] = None
        else:
            got[key] = group

failed = 0
for key, beats in expected.items():
    if got.get(key) != beats:
        failed += 1
        print("pair %s: %s" % (key, "missing" if key not in got else "differs from the model"))
for key in set(got) - set(expected):
    failed += 1
    print("pair %s was not expected" % (key,))
for phase in open_pairs:
    failed += 1
    print("phase %d ends inside a pair" % phase)
print("%d passed, %d failed" % (len(expected) - min(failed, len(expected)), failed))
sys.exit(1 if failed else 0)
